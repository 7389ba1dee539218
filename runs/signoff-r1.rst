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

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 442 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeram_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

LVS passed, so the 226 cells that the grid check faults are joined to the
rails in metal. Their fault is in the database's connections alone.

The drc check had finished 58 of its 219 windows when it was stopped for
lack of time, so it gave no verdict. Those windows already hold markers in
rules that stock blocks do not break. The counts below are the raw markers of
the finished windows, before sign-off drops those outside each window:

================= ========= ==================
Rule              Markers   Windows with any
================= ========= ==================
V6.S.1-2-3        59,753    54
M7.W.2            5,426     54
GCUT.AUX.1        102       19
M4.W.5            76        20
V1.M2.EN.2        16        7
M2.A.1            9         7
M5.W.5            8         4
M3.A.1            3         3
M6.W.5            2         1
M3.W.1            1         1
================= ========= ==================

Nearly all are likely in the supply grid. ``flow/pdn.tcl`` joins the M2
rails to the M9 straps, and the SRAM grid from M4 to M9, with
``add_pdn_connect`` and no ``-cut_pitch``, so the V6 cuts of each stack stand
closer than the deck allows. The M7.W.2 markers equal those of M5.W.2 in
number (5,426 each), which the stock grids also break. A cut pitch on
those two connections, as the M8 to M9 connection already has, is the likely
fix. The few cell-level markers (GCUT, M2.A.1, M4.W.5) were not looked at.

Logic
-----

Size, structure and equivalence passed. The crossings check ran on its own
first (above).

.. code-block:: text

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 128 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_ring_out, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 12 more

The rtl check was still running after 13 minutes when the run was
stopped for lack of time, so it gave no verdict and is not listed as open.

Open items
----------

Each item that failed is listed in ``signoff/pending``:

========================== ====================================================
Key                        Figure
========================== ====================================================
cyanite_enc:grid:pins      452 supply pins on 226 cells
cyanite_enc:power          no figure (tool fault on its own SPEF)
cyanite_enc:ir             not run (depends on power)
cyanite_enc:drc            no verdict, 58 of 219 windows (V6.S.1-2-3 59,753, M7.W.2 5,426, 217 in eight more rules)
========================== ====================================================

Not run or not finished
-----------------------

- drc stopped after 58 of 219 windows, and rtl after 13 minutes of its
  proof. Neither gave a verdict.
- power and ir stopped on the parasitics, so the feed points and the
  workload setting are untried, and no power or drop figure exists yet.
- The function and project groups were not run on this layout.
