Run 036: spares placed after the placement's repair
===================================================

The tree builder's result changed by a whole level with the small shifts of registers that the
spares caused when they joined ahead of the placement's repair. Here the spares join after that
repair, just before legalization, so that every other cell stands where global placement and
repair left it in the 83.2 MHz grade, and the trees keep the grade's settings (a mix of
``clkbuf_8`` and ``clkbuf_16``). The lattice still reaches 130 um.

The tree builder reported depths of 6 to 8 and 2.496 to 2.860 ns, and global routing had no
overflow at the first or the last route, with the tightest area at 104% and 103%. The run was
stopped during detailed routing: the spare report (``scripts/spare_report.py``) on its placement
found the registers of the input slice, in their region at the die's west edge, 214 um from the
nearest whole cluster, since legalization had moved that cluster out of the region. The settings
were not committed and no picture is kept.
