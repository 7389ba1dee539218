route-r1: clock trees, routing and GDS
======================================

The flow ran from synthesis to GDS on commit ``131b100`` with the clock tree,
global route, detailed route and GDS scripts of ``65ab32e``, six threads.
From floorplan to GDS it took 6 minutes 15 seconds.

Clock trees
-----------

The first tree left the SRAM clock pins on leaf nets of their own, 168 ps
apart from the registers they talk to, and hold repair at FF added 25,964
cells. Two causes were fixed. Each SRAM clock pin now has its own buffer,
tuned to the mean arrival of the registers it reads from and writes to, which
brought the SRAMs to within -14.8 to +6.4 ps of those registers at SS and FF.
Then 6,560 of the hold misses were on scan inputs between chain neighbours on
different clock leaves, so the middle of each chain is stitched again by
clock leaf after the tree, with its ends and length kept.

============================== =========================================
Figure                         Value
============================== =========================================
Standard cells, routed         186,327 without taps and fill (156,606 synthesized)
core_clk insertion, routed, TT 289.8 to 328.4 ps (mean 302.1) over 37,358 registers
ring_clk insertion, routed, TT 101.1 to 104.9 ps over 497 registers
Clock-pin slew, routed, TT     55.5 ps worst (limit 60)
Hold cells added at FF         4,842 (25,964 before the two fixes)
Setup cells added              1,993
============================== =========================================

Hold cells that remain come from 600 data pins (worst -40 ps, many behind
input ports with a minimum delay of 0), 462 scan inputs and 81 SRAM pins,
and setup repair's threshold-voltage swaps nearly double them.

Routing
-------

Global routing used M2 to M7 for signals, with layer adjustments of 0.05 to
0.15 (0.3 gave 7,654 overflowed edges). It ended with 489 edges one track
over their adjusted capacity, the worst at the mouth of bank 6's channel
around (335, 81) um at 118%. Detailed routing was started on that, because
the router counted free tracks on every such edge, and finished clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The first detailed route left 115 violations on the scan and core_clk pins,
which stood off the M5 track grid. The floorplan now snaps them to tracks.
The router also reports eight markers among cells and supplies that it does
not count (the first an end-of-line keep-out on M2); sign-off's routing check
may count them.

============================== =========================================
Stage                          Setup WNS / TNS at SS      Hold at FF
============================== =========================================
After the clock tree           0 / 0                      -1.88 ps, one endpoint
Global route, before repair    -125.9 ps / -18.9 ns
Global route, after repair     -9.75 ps / -21.9 ps        0
Detailed route                 -7.04 ps / -14.4 ps        0
============================== =========================================

The routed miss stands open in ``signoff/pending`` as ``routed_setup_slack``.
The GDS merges the cells' layouts; the SRAMs have no layout and stay black
boxes. Sign-off's own timing, DRC and LVS were not run on this layout in this
record.
