eco-r7: both ECOs on the final route-r7
=======================================

``make eco1`` and ``make eco2`` with eight threads on the final route-r7
(RTL of ``b7508e7``), with the scripts, patches and kept list of ``eco-r6``.
Bench builds ran beside both logic patches, whose solver limits are
wall-clock time.

========================================= ============ ============
Figure                                    ECO 1        ECO 2
========================================= ============ ============
Logic patch, cells (new flops among them) 20 (6)       139 (4)
Solver runs out of time / told apart      1 / 1        1 / 4
Pins kept by the list                     none needed  \-
Added / removed / resized / moved         29/0/67/0    152/38/40/0
Counted against 600                       96           192
Setup WNS at SS after routing             -1.06 ps     -176.96 ps
after sizing round 1                      0            0
Hold WNS                                  0            0
Router violations                         0            0
Equivalence to the patched RTL            proved, 98 s proved, 93 s
Scan shift                                17 of 17     17 of 17
========================================= ============ ============

.. code-block:: text

   eco_patch: kept register u_scan.a_count* was not needed: every pin of it was proved or told apart
   layout: route: sizing round 1: 69 cells sized on the routed wires, 244 nets to route again
   eco_count: 96 instances added, moved or replaced (added 29 + moved 0 + resized 67), limit 600
   layout: route: sizing round 1: 60 cells sized on the routed wires, 175 nets to route again
   eco_count: 192 instances added, moved or replaced (added 152 + moved 0 + resized 40), limit 600

Both revisions meet setup and hold in the own timing after one sizing
round. On route-r7 the patch solver decided every pin of the scanner's
count, so ECO 1 rebuilds none and keeps none. ECO 2's patch is larger than
on route-r6 (139 cells against 103), and its routed wires first missed setup by
177 ps, which the sizing round closed.

The [frozen] except lists of ``signoff/cyanite_enc_eco1.toml`` and
``_eco2.toml`` were written again from the two layouts by
``scripts/frozen_changes.py``: ECO 1 moves 10 sized cells and adds 6
registers, ECO 2 removes 38 cells, moves 10 and adds 5 registers (one of
them ``u_align.slow_token``, renamed in place). Neither revision has had a
sign-off run on route-r7.
