eco-r9: both ECOs on route-r9
=============================

``make eco1`` and ``make eco2`` with eight threads on the final route-r9
(commit ``45e0191``), then ``make eco1-equiv eco2-equiv eco1-scan-shift
eco2-scan-shift eco1-slack eco2-slack`` on the same build. ECO 1 is the
patch of the hold queue's input (see ``eco/README.rst``), with its hunks
moved to the hold queue of the registered group decode; ECO 2's patch and
substitutions are those of ``eco-r7``. Neither uses a kept list. Bench
builds and sign-off's function checks ran beside the logic patches, whose
solver limits are wall-clock time.

========================================= ============== ==============
Figure                                    ECO 1          ECO 2
========================================= ============== ==============
Pins that read something new              27             19
Logic patch, cells (new flops among them) 33 (1)         150 (4)
Solver: proved / told apart               30,895 / 4     24,925 / 12
Swept cells that drive nothing            6              36
Added / removed / resized / moved         40/6/18/0      160/36/49/0
Counted against 600                       58             209
Setup WNS at SS after routing             -311.98 ps     -162.77 ps
after sizing round 1                      0              0
Hold WNS                                  0              0
Equivalence to the patched RTL            proved, 66 s   proved, 74 s
Scan shift                                17 of 17       17 of 17
========================================= ============== ==============

.. code-block:: text

   layout: clock: u_hold.after_open_q$_SDFFE_PP1P_ joins clknet_leaf_170_core_clk of port:core_clk, beside u_align.out_valid\[2\]$_SDFFE_PP0P_
   layout: route: sizing round 1: 30 cells sized on the routed wires, 96 nets to route again
   eco_count: 58 instances added, moved or replaced (added 40 + moved 0 + resized 18), limit 600
   layout: route: sizing round 1: 66 cells sized on the routed wires, 195 nets to route again
   eco_count: 209 instances added, moved or replaced (added 160 + moved 0 + resized 49), limit 600

Both revisions meet setup and hold in the own timing after one sizing
round on the routed wires. ECO 1's patch adds one register, the record of
whether the last token taken opened a scope, and turns the separator fields
of the hold queue's entries. Its routed patch first missed setup by
312 ps and ECO 2's by 163 ps; the paths behind those misses were not
read, since the sizing round closed both.

The [frozen] except lists of ``signoff/cyanite_enc_eco1.toml`` and
``_eco2.toml`` were written again from the layouts by
``scripts/frozen_changes.py``: ECO 1 removes 6 cells, moves 3 sized cells
and adds one register; ECO 2 removes 36, moves 9 and adds 4 registers.
