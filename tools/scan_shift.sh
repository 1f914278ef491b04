#!/bin/sh
set -u

netlist=${1:-build/pnr/place.v}
chains=${2:-build/pnr/scan_chains.txt}
build=${SCAN_BUILD:-build/scan}
seed=${SCAN_SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
name=$(basename "$netlist" .v)
log=$build/$name.log

# one tester clock of 40 ns; inputs change 16 ns after its rising edge and
# outputs are read 16 ns before the next, as the shift constraints budget them
period_ns=40
drive_ns=16
strobe_ns=24

for file in "$netlist" "$chains"; do
    [ -f "$file" ] || {
        echo "scan shift: $file is missing"
        exit 2
    }
done
mkdir -p "$build"
start=$(date +%s)

# the flop and latch outputs get 100 ps, since a zero-delay clock tree would
# let a bit race through the next flop behind it
sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), int_fwire_\(IQ\|IQN\));/\1buf #0.1 (\2, int_fwire_\3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$build/cells.v"
delayed=$(grep -c 'buf #0.1 (Q' "$build/cells.v")
[ "$delayed" -eq 21 ] || {
    echo "scan shift: $delayed flop and latch outputs delayed in the cell models, expected 21"
    exit 2
}

python3 tests/scan/chain_latency.py "$chains" "$netlist" --period $period_ns --drive $drive_ns \
    --strobe $strobe_ns --plusargs "$build/$name.latency.f" || {
    echo "scan shift: no latency for the chains of $netlist"
    exit 2
}

sh tests/bench/run.sh --pads-only >/dev/null || exit 2
{
    echo build/tb/verilator/pads.v
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$build/cells.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for size in 256x16 256x32 256x64 64x64; do
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    echo "$netlist"
    echo tests/scan/scan_shift_tb.sv
} >"$build/$name.f"

timeout 900 poppy sim -f "$build/$name.f" -f "$build/$name.latency.f" +define+FUNCTIONAL -nospecify \
    --timescale 1ns/1ps --top scan_shift_tb --threads 4 --build-threads 4 --cache "$build/cache" \
    +period_ns=$period_ns +drive_ns=$drive_ns +strobe_ns=$strobe_ns +seed="$seed" >"$log" 2>&1
status=$?

grep '^chain' "$log" | head -40
last=$(grep 'SCAN' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
    echo "scan shift: fail (exit $status) after $(($(date +%s) - start)) s, see $log"
    exit 1
fi
echo "scan shift: pass after $(($(date +%s) - start)) s"
