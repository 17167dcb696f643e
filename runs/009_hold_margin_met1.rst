Run 009: hold margin for sign-off's extraction, and less of met1 kept back
=========================================================================

Two changes, each from a reading of run 008.

Hold. Sign-off's worst hold at the fast corner was +0.060 ns, on the commit path from clk_cfg's
configuration registers into clk_core's shadow registers, where the flow read +0.111 ns. The
launch clocks agreed within 3 ps; the capture clock arrived 50 ps later at sign-off. Sign-off's
extraction puts 10 to 20% more capacitance on the clock nets of that branch than the flow's, which
uses the same rule file::

    flow       5    0.2336    0.1891    0.1973    0.2194 ^ clk_core_trunk_0/X
    sign-off   5  256.9084    0.2067    0.2050    0.2271 ^ clk_core_trunk_0/X

A path between two clocks has no common clock path to give the difference back. The hold margin
after the tree and on the global routes went from 0.12 to 0.15 ns, the top of the range we aim
for. It pads the clk_cfg to clk_core paths to about +0.15 ns on the flow's wires, and with them
many clk_core paths that did not need it: 779 hold buffers in place of 64, still 0.6% of the
cell area.

Overflow. Of the 21 gcell edges over the kept-back capacity, 10 were on met1. The global router
already counts the met1 rails as blockages, a quarter of met1's tracks, and the 45% kept back
came on top of them. The global-route stage now keeps back 30% of met1 (``grt(adjustments)``);
the placement's estimate (``make congestion``) still uses 45%. Five edges remain, each one track
over with free tracks left::

    Horizontal 1469.7 2097.6   net:m_res_tdata[0] net:m_res_tdata[1] ...     north-centre pins
    Vertical     82.8 1635.3   net:u_slice_out.skid_data[126] ...              north slice region
    Vertical    103.5 1635.3   net:u_slice_out.skid_data[11] ...               north slice region
    Horizontal 1469.7 1414.5   net:u_peak.abs_i[15] ...                        peak unit
    Vertical   1580.1 1421.4   net:u_peak.abs_q[95] ...                        peak unit

Their causes lie in the floorplan and placement: the result pins' pitch at the north edge, the
width of the north slice region, and the density of the peak unit. With 45% of met1 kept back,
padding every cell by one site before global routing gave 30 edges against 28 without, so the
peak unit is crowded by wires rather than by cells.

=======================================  ===========  ===========
figure                                   run 008      run 009
=======================================  ===========  ===========
setup, flow (ss and ff)                  +0.820 ns    +0.728 ns
hold, flow (ss and ff)                   +0.101 ns    +0.111 ns
hold, sign-off ff                        +0.060 ns    not run
hold buffers                             64           779
hold buffers, share of cell area         0.05%        0.59%
clk_core insertion, ss                   3.146 ns     3.164 ns
clk_core and clk_cfg spread, ss          0.245 ns     0.286 ns
overflow over kept-back capacity         21 edges     5 edges
router violations                        0            0
cells (no fill, decap or tap)            40,135       40,836
=======================================  ===========  ===========

Sign-off was not run on this layout: its timing checks take about 14 GB, over what this work may
use while others run theirs. Whether the wider margin brings sign-off's hold to +0.1 ns is
therefore open.

.. image:: 009_hold_margin_met1.png
