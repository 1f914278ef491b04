source [file dirname [info script]]/../../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHAIN_DEF)

# the flop before the first lockup latch of chain 0 drives what the latch drove,
# so the chain crosses from clk_adc to clk_core without it
set latch [[block] findInst scan_lockup_0_0]
set tie [[block] findInst scan_lockup_0_0_tie]
if {$latch eq "NULL" || $tie eq "NULL"} {
    puts "error: no lockup latch scan_lockup_0_0 with its tie"
    exit 1
}
set from [[$latch findITerm D] getNet]
set to [[$latch findITerm Q] getNet]
set high [[$latch findITerm RESET_B] getNet]
foreach iterm [$to getITerms] {
    if {[$iterm getInst] ne $latch} {
        $iterm disconnect
        $iterm connect $from
    }
}
odb::dbInst_destroy $latch
odb::dbInst_destroy $tie
odb::dbNet_destroy $to
odb::dbNet_destroy $high
write_def $::env(BAD_DEF)
