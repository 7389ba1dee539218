route-r7: the base after the scope stack's emit mend
====================================================

``make gds THREADS=8`` at commit ``fcf6522``, on the RTL of route-r6 with one
change: the scope stack's emit stage takes lane b in every cycle in which
both lanes wait (``b7508e7``, see ``bench-r3``). Flow, settings, outline,
grid and constraints are those of route-r6. It is the layout that netlist
freeze now holds for both ECO revisions.

Results
-------

=================================== ============ ============
Figure                              route-r6     route-r7
=================================== ============ ============
Synthesized cells (registers)       164,364      164,181
                                    (40,450)     (40,450)
Die area                            106,112 um2  106,112 um2
Utilization, placed / final         58.4 / 59.4% 58 / 59.6%
Final logic cells                   191,062      192,683
SLVT share                          11.0%        10.0%
Placed setup WNS                    \-           -18.31 ps
Global-route overflow (edges)       134          151
Routed setup / hold WNS             0 / 0        0 / 0
Router violations                   0            0
Core clock skew, SS / FF (own)      101.9 / 62.9 121.0 / 67.8
Latest clock arrival at SS (own)    494.0 ps     468.9 ps
=================================== ============ ============

.. code-block:: text

   cts: port registers round 3, 1 leaves lifted or registers delayed, arrival 347.5 to 404.7 ps about the clock's mean of 383.1
   cts: 878 port registers, 70 leaf lifts, 0 registers behind a delay buffer
   [INFO GRT-9010] 151 gcell edges exceed the adjusted capacity by 151 tracks; all have free tracks.
   FAIL: core_clk ss skew 121.0 ps (limit 75.0)
   pass: core_clk ss insertion delay 379.8 ps mean, 468.9 max (limit 500.0)
   pass: core_clk ff skew 67.8 ps (limit 75.0)

The own clock tree check still misses at SS (``clock_tree_skew``), now by
46 ps. The global-route overflow stays on M6, its tightest gcell at
(334, 121) um between the two rows of backfill banks, and detailed routing
is clean. Route-r7 has had no whole sign-off run. Sign-off's slack and
electrical checks, run alone, pass (``signoff-r3``: setup +12.9 ps at SS,
hold +7.1 ps at FF).

Builds that were not kept
-------------------------

Two other forms of the RTL were laid out the same way and missed setup, so
they were not committed:

============================================ =========== ========= ========= ========
RTL                                          Synthesized Placed    Routed    Overflow
============================================ =========== ========= ========= ========
emit, aligner and packer mends               179,564     -120.96   -135.69   290
emit and aligner mends                       172,952     -124.59   -164.67   291
emit mend alone (route-r7)                   164,181     -18.31    0         151
============================================ =========== ========= ========= ========

With the aligner's output ring, synthesis puts the escape decoder's
hand-off (its output take, its ready and the aligner's take of the next
escaped piece) on a path that it cannot bring within the clock, and then
relaxes the whole clock. Its estimate of the layout's miss grows from
194 ps to 498 ps, and the routed layout misses on about 2,000 endpoints in
every unit, the scope stack, the number converter and the backfill banks
among them, which that change does not touch. Registering the decoder's
room flags and its output brought the estimate to 394 ps, not enough. The
packer's 88-byte chunk and eight-word staging ring add 10,700 cells and
gain nothing on any case while tokens of more than 32 raw bytes stay two
pieces. Neither mend is in the RTL, and both causes stay open.
