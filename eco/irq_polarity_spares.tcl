# release 1.3 on the spares of release 1.2: CONTROL[5] irq_active_low

# the changed endpoints and new registers that the cones of the patched
# synthesis give, which the stage holds to the cones' own list
set plan_endpoints {
    {u_core.u_host_regs.host_irq$_DFF_PN0_/D}
    {u_core.u_host_regs.ret_data[5]$_DFFE_PN0P_/D}
}
set plan_registers {u_core.u_host_regs.irq_active_low}

# spare, and what it takes
set plan_spares {
    spare_c14_dff0 irq_active_low
    spare_c14_mux irq_active_low_enable
    spare_c18_mux host_irq_polarity
    spare_c14_inv control_read_other
    spare_c14_aoi control_read_bit5
}

# new nets and their drivers
set plan_nets {
    irq_active_low {spare_c14_dff0 Q}
    irq_active_low_next {spare_c14_mux X}
    irq_polarity_level {spare_c18_mux X}
    irq_polarity_read_other {spare_c14_inv Y}
    irq_polarity_read_n {spare_c14_aoi Y}
}

# instance, pin and the net that it joins; the pin leaves its old net
set plan_connections {
    spare_c14_dff0 CLK clknet_6_22__f__00494_
    spare_c14_dff0 RESET_B net10220
    spare_c14_dff0 D irq_active_low_next
    spare_c14_mux S _35051_
    spare_c14_mux A0 irq_active_low
    spare_c14_mux A1 {u_core.u_host_regs.cmd_wdata\[5\]}
    spare_c18_mux S irq_active_low
    spare_c18_mux A0 eco_ovr_irq_net_25
    spare_c18_mux A1 eco_ovr_irq_net_26
    {u_core.u_host_regs.host_irq$_DFF_PN0_} D irq_polarity_level
    spare_c14_inv A _02261_
    spare_c14_aoi A1 _02105_
    spare_c14_aoi A2 irq_active_low
    spare_c14_aoi B1 irq_polarity_read_other
    spare_c14_aoi B2 irq_polarity_read_other
    _37274_ A2 irq_polarity_read_n
}

# 17 nets change: the five above, eight of the layout and four tie nets
set plan_changed_nets 17
