route-r6: the base after the throughput and table-word mends
============================================================

``make gds THREADS=8`` on the RTL of commit ``75a4d31``, with the flow,
settings, outline, grid and constraints of route-r5. It is the layout that
netlist freeze now holds for both ECO revisions, and the one signed off by
``signoff-w11`` at ``b7cb4d1``, which changes only the open items.

Changes
-------

The RTL takes four mends of rules that the specification states (see
``bench-r2``):

* The number converter's binary64 lane takes a number in every cycle in
  which one waits. A number that finds the lane taken waits in one of two
  wait entries, and the input pauses only when one more pair of binary64
  numbers could overfill them.
* The hold queue holds 26 entries instead of 22.
* The scope stack holds a close that comes behind a held name and its value
  instead of stalling a cycle.
* A ring reset no longer clears the table words that the core assembles.

The capture and shift constraints changed only in their comments.

Results
-------

=================================== ============ ============
Figure                              route-r5     route-r6
=================================== ============ ============
Synthesized cells (registers)       161,308      164,364
                                    (39,074)     (40,450)
Die area                            106,112 um2  106,112 um2
Utilization, placed / final         57.5 / 58.8% 58.4 / 59.4%
Final logic cells                   187,836      191,062
SLVT share                          11.1%        11.0%
Global-route overflow (edges)       123          134
Routed setup / hold WNS             0 / 0        0 / 0
Router violations                   0            0
Scan shift                          17 of 17     17 of 17
Equivalence to the RTL              proved       proved (52 s)
Core clock skew, SS / FF (own)      131.2 / 78.4 101.9 / 62.9
Latest clock arrival at SS (own)    506.2 ps     494.0 ps
=================================== ============ ============

.. code-block:: text

   cts: port registers round 0, 53 leaves lifted or registers delayed, arrival 414.4 to 444.8 ps about the clock's mean of 412.2
   cts: port registers round 3, 2 leaves lifted or registers delayed, arrival 393.9 to 428.1 ps about the clock's mean of 413.4
   cts: 878 port registers, 89 leaf lifts, 0 registers behind a delay buffer
   [INFO GRT-9010] 134 gcell edges exceed the adjusted capacity by 134 tracks; all have free tracks.
   FAIL: core_clk ss skew 101.9 ps (limit 75.0)
   pass: core_clk ss insertion delay 409.9 ps mean, 494.0 max (limit 500.0)
   pass: core_clk ff skew 62.9 ps (limit 75.0)

The own clock tree check still misses at SS (``clock_tree_skew``), now by
26.9 ps, and the latest arrival is back within 500 ps, since no port
register needed a delay buffer this time. The global-route overflow stays
on M6 in the band where the backfill banks' read buses cross, and detailed
routing is clean.

First build
-----------

A first build on the RTL of ``67574fc`` (converter and ring mends only)
gave 162,313 synthesized cells, 143 overflow edges, 100.2 ps of skew at SS
and met setup and hold. Both ECOs were made on it (ECO 1 29 counted
instances, ECO 2 220) and met timing. The shapes run then found the two
other causes, so the layout was built again and that build was not signed
off.
