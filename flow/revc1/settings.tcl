# Settings of revision C1, the metal-only change on revision C

source [file join [file dirname [info script]] .. revc metal_settings.tcl]

# The mend as spare gates, each a name, the spare's kind and its inputs by pin. An input names a
# net of the design or the output of an earlier gate. write_closed is high from the assertion of
# rst_cfg_n until the synchronous copy has released.
set revc1(gates) {
    write_closed    sky130_fd_sc_hd__nand2_1 {A sync B copy}
    start_n         sky130_fd_sc_hd__inv_2   {A start}
    start_open      sky130_fd_sc_hd__nor2_1  {A start_n B write_closed}
    response_n      sky130_fd_sc_hd__nand2_1 {A response B response}
    response_open   sky130_fd_sc_hd__nor2_1  {A response_n B write_closed}
}

# design nets, each found from an instance pin
set revc1(nets) {
    sync     {u_cfg_reset_copy.first_stage* D}
    copy     {u_cfg_reset_copy.second_stage* Q}
    start    {u_regs.u_write_capture_gate.u_cell GATE}
    response {u_regs.s_axil_bvalid* Q}
}

# loads moved to a gate's output: every load of a net, or the output buffer of a port
set revc1(moves) {
    start_open    {net start}
    response_open {port s_axil_bvalid}
}

set revc1(net_prefix) eco_
