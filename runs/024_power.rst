Run 024: where the power goes in releases 1.0 and 1.1
=====================================================

Release 1.2 (revision B) must bring the workload's power from release 1.1's 117.99 mW to
110.0 mW or less. Before its layout we measured where the power of the two signed-off releases
goes. The figures come from a ``make signoff`` at commit ``4ecbb2d`` on a new machine, which
rebuilt both releases from their committed files and ended in SIGNOFF PASS on both, with every
own check passing (the power figures equal runs 016 and 022). The tables come from ``make
revb-measure`` (``scripts/power_breakdown.py`` on the sign-off runs' ``power/instances.tsv``
and final DEF, ``scripts/clock_tree.tcl`` on the final layouts with the views' typical SPEF).

By class
--------

========================= =========== ===========
class (mW, typical)       release 1.0 release 1.1
========================= =========== ===========
clock                     8.65        9.96
sequential                13.84       15.56
combinational             18.03       19.19
macro                     73.29       73.29
of which stated for IR    40.00       40.00
leakage                   0.14        0.14
total                     113.80      117.99
========================= =========== ===========

The macro class holds the eight SRAMs' Liberty power (33.29 mW) and the 5 mW a macro that the
limits state for the drop analysis (40.00 mW), which the total counts too. Leakage is negligible
at the typical corner. Only 77.99 mW of release 1.1 can move at all, so the goal asks for a
tenth of it.

By unit
-------

========================= ======== ======== ========= ========
unit                      1.0 (mW) 1.1 (mW) 1.0 wire  1.1 wire
========================= ======== ======== ========= ========
SRAM macros (Liberty)     33.29    33.29    -         -
lanes                     23.81    24.75    959 mm    1,062 mm
clock tree                8.32     8.41     236 mm    236 mm
peak                      1.01     3.91     316 mm    505 mm
pass-through              2.56     2.56     271 mm    271 mm
tap fetch                 1.93     1.99     210 mm    217 mm
store logic               0.82     0.85     286 mm    286 mm
sequencer and record FIFO 0.75     0.80     119 mm    131 mm
ingest and CIR FIFO       0.45     0.45     84 mm     85 mm
timestamp, registers,     0.86     0.95     672 mm    781 mm
ports, other
========================= ======== ======== ========= ========

Synthesis names only registers and clock gates by their unit, so every other cell counts with
the unit that reads its outputs most. Wire is the routed length of the nets each unit drives.
Release 1.1's 4.2 mW over 1.0 sits in the peak unit (+2.9 mW: the zone registers and their
logic) and the lanes (+0.9 mW: the rebuilt products, placed around the released cells, with 11%
more wire).

The SRAM macros
---------------

Each macro's Liberty charges 13.8 pJ at every edge of each port clock, whether the port is
selected or not, so each macro draws 4.14 mW at 75 MHz in any workload. A count in the RTL
workload (56,433 clk_core cycles) found the read port selected in 7.9% of cycles on banks 0 to
3 and 3.9% on banks 4 to 7, and the write port in 2.2% and 1.1%. About 30 of the 33 mW are
drawn in cycles in which the macro does nothing.

Clock trees
-----------

=============================== ================ ================
clk_core                        release 1.0      release 1.1
=============================== ================ ================
buffers (clkbuf_16, clkbuf_8)   703 (224, 479)   737 (258, 479)
clock gates, levels             60, 8            60, 8
register sinks                  7,168            7,657
wire                            194 mm           206 mm
pin and wire capacitance        16.2, 27.9 pF    17.3, 31.0 pF
registers under no gate         483              972
above every gate: buffers, cap  94, 7.3 pF       128, 10.3 pF
=============================== ================ ================

The gates already stand within 10 to 90 um of the centroid of the registers they switch, at the
root of their groups, so the buffers below them stop with them. The tree spends its levels on
balance: the tree builder held the ungated registers back to the gated branches with buffers
of fanout one. Release 1.1's ECO added 489 zone registers in the peak unit under no gate
(u_peak: 31 ungated in 1.0, 520 in 1.1), each clocked in every cycle at about 3 uW.

Cell sizes and repair
---------------------

82% of release 1.1's logic cells have the smallest drive and 11% twice it. The repair steps
added 5,071 buffers (``rebuffer*`` and ``load_slew*``), most of them for slew and capacitance
limits on wide fanouts, which sign-off's ``electrical`` check holds. The 525 hold buffers draw
0.04 mW, since their paths seldom switch.

Causes and estimated savings
----------------------------

================================================ ============ ===========================
cause                                            estimate     taken in revision B
================================================ ============ ===========================
SRAM read port clocked in idle cycles            15 mW        RTL: read port gate
SRAM write port clocked in idle cycles           16 mW        no (review row P2)
clock tree levels and buffers of balance         1 to 1.5 mW  skew budget, gate drive
ECO 1's zone registers under no gate             1.4 mW       no
denser placement (wire)                          about 1 mW   density 0.38
cells larger than their slack needs              under 1 mW   power recovery, found none
hold buffers                                     0.04 mW      hold repair on extracted wires
================================================ ============ ===========================

The implementation causes together were estimated at 3 to 4 mW, short of the 8 mW the goal
asks. A first layout of revision B with release 1.0's flow on release 1.1's RTL gave 115.37 mW,
and one with the implementation fixes (density 0.5, leaves of 40 registers with 8x and 16x
drivers, hold repair only on extracted wires, power recovery) gave 113.76 mW, with the clock
class down from 9.38 to 8.06 mW (sign-off ``--only power``). The goal was out of reach with
the implementation's causes fixed, so revision B adds the RTL change for the largest cause
named above, the SRAM read port's clock (``revb/rtl.patch``, review rows P1 to P5). The layout
and sign-off of revision B are run 025.
