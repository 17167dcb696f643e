beas-rre integration notes
==========================

beas-rre is delivered as a hard block for the anchor SoC. The chip team gets
the GDS, a LEF abstract, Liberty views at the slow, typical and fast corners,
the routed netlist, SPEF and the SDC for both modes, all rebuilt by ``make``
from this repository. This page says what the SoC must provide around the
block. Ports and registers are in *beas-rre interface*.

Clocks
------

================ ========== ============================================================
clock            period     what the SoC provides
================ ========== ============================================================
``clk_core``     13.333 ns  PLL output, north edge
``clk_cfg``      26.667 ns  divide-by-2 of ``clk_core``, rising edges aligned with
                            ``clk_core`` at the block's pins within the block's skew
                            budget (0.6 ns), north edge
``clk_rx``       16.026 ns  radio baseband clock, any phase, south edge
``clk_fab``      20.000 ns  fabric clock, any phase, west edge at mid-height
================ ========== ============================================================

Paths between ``clk_core`` and ``clk_cfg`` are timed inside the block as one
synchronous pair, so the SoC must deliver ``clk_cfg`` as a divided copy of
the same ``clk_core`` edge and not as a separate PLL output. ``clk_rx`` and
``clk_fab`` may have any frequency up to their stated one.

Resets
------

Each domain has an active-low reset that may be asserted at any time and
released at any time. Release is synchronized inside. A domain may be reset
alone; the specification's table *Reset of one domain alone* gives the
effect. A port is ready at the earliest on the third rising edge of its clock
after its reset input rises.

Test
----

``test_mode`` bypasses the reset synchronizers and must be 0 in use.
``scan_en`` shifts the eight chains and must be 0 in use. In shift every clock
port runs at 25 MHz. Chains 0 to 4 are on ``clk_core``, chain 5 on
``clk_cfg``, chain 6 on ``clk_rx`` and chain 7 on ``clk_fab``. The SRAMs are
not accessed while ``scan_en`` is 1.

Port timing
-----------

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the block's port registers.

================= ========= ============ ============
ports             clock     min (ns)     max (ns)
================= ========= ============ ============
``s_cir_*``       clk_rx    0.5          7.2
``s_raw_*``       clk_fab   0.4          8.0
``m_raw_*``       clk_fab   0.4          8.0
``s_axil_*``      clk_cfg   0.0          13.3
``irq``           clk_cfg   0.0          13.3
``m_res_*``       clk_core  0.0          6.0
================= ========= ============ ============

Every port is modelled as driven by sky130_fd_sc_hd__buf_4 and loaded with
20 fF.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.8 V. The supply
pins are the met5 strap ends on the west and east edges, and the SoC grid
must feed both edges. Signals use met1 to met4, and met5 carries power only,
so the SoC may route its own met5 over the block only as power. The static
drop inside the block is held to 3% of the supply per rail; the SoC's own
drop adds to it.

SRAM caveats
------------

The eight SRAM macros have a typical-corner timing view only. Every timing
figure that involves them is an estimate at the slow and fast corners, and
is derated by 10% for that reason.
