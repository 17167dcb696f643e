Run 004: congestion at placement
================================

We routed the placed design globally (``make congestion``), with 45%, 35%, 20% and 15% of the
tracks on met1 to met4 kept back, to see where it would overflow. At a placement density of
0.6 the engine sat in a tight block under the north pins, and at 0.35 it spread over the
centre column but lost 0.3 ns before repair. We kept 0.5.

The overflow lay in three places: at the north-centre pins, where 169 register, result and
clock pins stood on every other met2 track; inside the two slice regions, 150 x 300 um each;
and at a few points in the engine::

    violation type: Vertical congestion
        srcs: ... net:u_slice_in.skid_data\[107\] net:u_slice_in.skid_data\[123\] ...
        comment: capacity:11 usage:13 congestion:2

Pins now stand every third met2 track (the pass-through pins, which must stay within the
corridor, keep the closer pitch), and the slice regions are 450 um tall.

=====================  ==============  ==============
figure                 before          after
=====================  ==============  ==============
overflow, gcell edges  29 (met2 20)    10 (met2 9)
north-centre pins      165 um          243 um
clk_core before repair -0.181 ns       -0.305 ns
clk_core after repair  +0.262 ns       +0.273 ns
=====================  ==============  ==============

The slack before repair moves by about 0.3 ns from one placement to the next, so the two runs
differ by less than that. Detailed routing, the clock tree and IR drop were not run.
