signoff-r1: first sign-off of the routed layout
===============================================

The routed layout of route-r1 (commit ``131b100``, 156,606 synthesized cells,
186,327 placed) was signed off in groups, one group at a time with four
threads, because a whole run of this size does not fit the machine's memory.
Each group wrote to an out folder of its own, named ``$OUT`` below. The timing
group (slack, electrical, clocks) ran separately and is not recorded here.

.. code-block:: text

   signoff run signoff/cyanite_enc.toml --only crossings -j 4 --out $OUT/crossings
   signoff run signoff/cyanite_enc.toml --only layout -j 4 --out $OUT/layout
   signoff run signoff/cyanite_enc.toml --only decks -j 4 --out $OUT/decks
   signoff run signoff/cyanite_enc.toml --only size,structure,equiv,rtl -j 4 --out $OUT/logic

The configuration gained its crossing entries and the power settings for
this run. IR drop is judged at SS with the testbench's workload run, and each
rail is fed at 40 points on its own M9 straps, 50 um apart in both directions,
with the VSS points offset from the VDD points by 25 um. The strap positions
were read from the final DEF (VDD straps at x = 4.952 + 4.8 k um, VSS at
2.552 + 4.8 k um, all running the full core height).

Crossings
---------

The crossings check passed on the first run with these entries:

================================ ============ ==================================================
Entry                            Scheme       Crossings found
================================ ============ ==================================================
Reset ports, test modes          other        1,403 in capture (core_rst_n, taken on its reason)
Reset ports                      reset        2 in func
Resets into the other domain     synchroniser 2 in func
Write queue Gray pointers        synchroniser 6 in func, 6 in capture
Write queue entries              qualified    180 in func, 180 in capture
Snapshot request and acknowledge synchroniser 2 in func, 2 in capture
Snapshot data                    qualified    203 in func, 203 in capture
================================ ============ ==================================================

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 330 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/core_rst_n

Shift mode was not searched. No crossing was left without an entry
(``unlisted.toml`` stayed empty). Test mode bypasses the reset synchronizers,
so the reset ports reach 1,403 registers directly in capture mode. The entry
for the test modes comes first in those modes and covers them. The functional
entry keeps the reset scheme, under which each port reaches only the first
stage of its synchronizer.

Layout
------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 380 s
   FAIL  grid         6 of 7 items passed, 771 s
           fail pins: 452 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_en_buffer/VDD, scan_en_buffer/VSS, scan_enable_leaf_0/VDD, scan_enable_leaf_0/VSS, scan_enable_leaf_1/VDD and 447 more
   PASS  macros       15 of 15 items passed, 1163 s
   ERROR power        0 of 1 items passed, 1259 s
           error run: the parasitics do not fit the layout (instance scan_out\[8\]_gate:B not found)
   ERROR ir           0 of 1 items passed, 1259 s
           error run: the parasitics do not fit the layout (instance scan_out\[8\]_gate:B not found)
   PASS  routing      6 of 6 items passed, 2000 s
   SIGNOFF FAIL cyanite_enc (not signed off): 3 passed; failed: grid, power, ir; not applicable: antenna

================================ ==============================
Figure                           Value
================================ ==============================
Die                              410.238 x 258.660 um (106,112 um2)
Core                             406.134 x 254.340 um (103,296 um2)
Placed cells                     186,327
Cell area                        29,322 um2
Macro area                       30,005 um2
Utilization                      57.9%
Signal wire length               2,071,569 um (M2 to M7)
Vias                             2,431,454
Router violations                0
Farthest cell from a tap         12.987 um (limit 30)
Signal nets open                 0 of 195,920
================================ ==============================

The grid fails on 226 cells whose supply pins are on no net: 185 buffers of
the scan-enable tree (``scan_enable_leaf_*``, ``scan_enable_trunk_*``,
``scan_en_buffer``), 24 SRAM clock buffers (``sram_clock_buffer_*``) and the
17 scan output gates. The flow creates them in placement and in the clock tree
step, after the only ``global_connect``, which stands in ``flow/pdn.tcl``.
A ``global_connect`` after each script that inserts cells should mend it.

Power and IR drop did not run. Sign-off extracts the parasitics itself, and
its SPEF names the scan output gates ``scan_out\[N\]_gate``, which its own
read of the final netlist does not match (170 STA-1648 and STA-1650
warnings). The check then stops, so neither a power figure nor a drop was
measured and the feed points are untried. Both are listed as open with a
``tool:`` reason. Gate names without brackets in the scan script (for
example ``scan_out_8_gate``) would avoid the fault.

Decks
-----

Logic
-----

Open items
----------

Each item that failed is listed in ``signoff/pending``:

========================== ====================================================
Key                        Figure
========================== ====================================================
cyanite_enc:grid:pins      452 supply pins on 226 cells
cyanite_enc:power          no figure (tool fault on its own SPEF)
cyanite_enc:ir             not run (depends on power)
========================== ====================================================
