Run 013: the lane count
=======================

The lane count sets most of the cell count. We synthesized the whole design at three, four and
five lanes and placed it at four (runs 002 to 004).

=====  ==================  ================  ==========================
lanes  cells, synthesized  cells, placed     slot of four passes
=====  ==================  ================  ==========================
3      29,736              about 35,600      about 1,421 cycles
4      35,362              39,530            1,078 cycles (bench)
5      41,491              about 46,000      about 882 cycles
=====  ==================  ================  ==========================

The three- and five-lane figures are estimates: synthesized counts from a check build, placed
counts scaled by the four-lane ratio, slot cycles from the engine's own harness on the review
case. The four-lane counts come from the flow (``make synth`` and ``make place``) and the slot
cycles from the bench's ``workload`` run.

Three lanes would place nearest 37,000 cells, but a slot would then take about 1,421 cycles and a
round about 22,700, against the specification's limits of 1,100 and 17,600. Those limits are
locked, so three lanes would leave a throughput target open in order to meet a cell estimate.
Four lanes meet both throughput limits with 2% and 2% to spare, and place at 39,530 cells, 7%
above the estimate. ``LANES`` stays at 4.
