Run 003: synthesis margin and setup repair at placement
=======================================================

Run 002 showed that synthesis met the clock by its own estimate and left the lanes' sums as
ripple chains. Synthesis now times with a late derate 5% over the layout's and 0.3 ns more
setup uncertainty on each clock, to cover the scan flops and the placed wires. Placement now
reports timing before repair, to judge the RTL, and then runs setup repair by sizing and
buffering.

=====================================  =========  =========  ===================
figure                                 run 002    run 003    run 003 after repair
=====================================  =========  =========  ===================
synthesized cells                      35,207     36,288
clk_core worst slack                   -0.878 ns  -0.529 ns  +0.318 ns
clk_core total negative slack          -30.5 ns   -4.0 ns    0
failing endpoints                      108        16         0
placed cells (without taps)            37,534     38,342     39,032
=====================================  =========  =========  ===================

The lanes' final sums became faster adders, for 1.4% more cells. What missed before repair was
the first multiplier stage of the lanes, ``operand_t_i``/``operand_t_q`` to ``partial`` (a 9 x 8
signed product), where the operand flop drives four multipliers over a long wire::

    Startpoint: g_lane[0].u_lane.operand_t_i[8]$_DFF_P_
    Endpoint: g_lane[0].u_lane.partial[180]$_DFF_P_
         1.433 ^ ...operand_t_i[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1), 0.079 pF, slew 1.148
         ...
        -0.529   slack (VIOLATED)

Repair sized the drivers and buffered the fan-out, and every group met. Equivalence of the
placed and stitched netlist with the RTL was proved (scan_en held at 0, scan outputs taken
off), in 30 s.
