route-p: layout trials between route-r3 and route-r4
====================================================

These layouts were built from the netlist of ``route-r3`` (the last trial,
p10, from the scope stack change alone), with eight threads except where
noted, in folders of their own, to judge one change of the flow at a time.
Figures are the flow's own, after the post-route repair unless a stage is
named.

================= ================================================ =========== ============ ============
Trial             Change                                           GR overflow Setup, hold  Clock skew SS
================= ================================================ =========== ============ ============
route-r3          (reference)                                      230         0, 0         72.2 ps
b1                crossing-mesh grid                               170         -54.8, 0     \\-
b2                reset ports timed through the bypass, test_mode  333         0, -14.7     134.5 ps
                  free; port registers moved (first version)
b3                port registers moved to near leaves only;        425         0, 0         68.7 ps
                  routability-driven placement
p4                rail stacks thinned, large macros on core straps 270         0, 0         \\-
p7                read band marked for the placer                  257         \\-          \\-
p8                patch table west of the scope stack              150         0, 0         105.5 ps
p10               SRAM clocks tapped near their pins; scope fix    218         0, 0         53.1 ps
================= ================================================ =========== ============ ============

Grid
----

b1 read 2.35% and 2.44% of static drop in sign-off (see ``grid-r1``). Its
routed setup of -54.8 ps came from the reset ports, which the layout
constraints of b1 timed from the mean clock arrival through the freed
bypass, 365 ps later than the test modes do; b2 gives them the tester's
clock edge, as shift and capture do, and drops their hold check, which no
mode asks for.

Port registers
--------------

b2's first version moved a register far from the mean to any port register
near the mean under the same gate; one such move hung
``u_egress.in_ready`` on a leaf far away (648 ps of slew) and broke hold on
the ``m_axis_tready`` paths by 14.7 ps. From b3 on a move reaches at most
20 um, and otherwise the register goes up a level or behind a delay buffer.
In b3 the port registers lay within 373 to 410 ps about a mean of 391 ps at
the tree step, and sign-off's slack check on b3 passed shift and capture at
SS (the three ``ring_rst_n`` paths met) and failed hold at FF by 0.4 ps on
one SRAM write-data pin.

Global route overflow
---------------------

Most edges over their capacity held four tracks and five wires, in the band
between the backfill rows where the banks' read data (banks 0, 1, 4 and 5,
each bit to two multiplexer trees) crossed it, and the tightest gcell sat at
the north-east corner of the patch table macro in the middle of that band.
Three changes were made for it:

1. Routability-driven placement (b3): no gain, 425 edges against 333.
2. The band marked for the placer with a 30% capacity cut on M6 (p7): no
   gain, 257 against 270.
3. The patch table moved west of the scope stack, out of the crossing (p8):
   150 edges, and the tightest gcell fell from 119% to 106% of what detailed
   routing can fill.

Every overflowing edge has free tracks, and detailed routing is clean in
every trial. The overflow stays open in ``signoff/pending``.

Clock tree
----------

p8 missed the own skew check at SS (105.5 ps): the patch table's clock
buffer, at its new place, tapped a branch 140 um away, and that long wire
slowed every register on the branch. From p10 each SRAM's clock buffer taps
the branch of the register nearest its clock pin. A trial that put the
buffer at its tap instead left 240 to 364 ps of slew at the macros' clock
pins and was dropped.
