signoff-r2: sign-off of route-r3
================================

The layout of ``route-r3`` (commit ``bb2ff9f``) was signed off check by
check, in groups that each ran alone or beside one other with three or four
threads and an output folder of their own (``$OUT`` below). A whole run does
not fit: the command's own notes give 36 GB at 90,000 cells and an
out-of-memory stop at 150,000, and this design has 187,094 final cells. The
function group and gate-level simulation ran on commit ``70e51c0``, which
adds testbench checks and no design change. Power and IR drop ran again on
commit ``dc634e0`` (see below).

.. code-block:: text

   signoff run signoff/cyanite_enc.toml --only lock,design,bench,coverage,mutants -j 3 --out $OUT/function
   signoff run signoff/cyanite_enc.toml --only gatesim -j 3 --out $OUT/gatesim
   signoff run signoff/cyanite_enc.toml --only size,structure,equiv,crossings,frozen,rtl,record --record -j 4 --out $OUT/logic
   signoff run signoff/cyanite_enc.toml --only placement,macros,grid,routing,antenna,power,ir,record --record -j 3 --out $OUT/layout
   signoff run signoff/cyanite_enc.toml --only power,ir,record --record -j 4 --out $OUT/power
   signoff run signoff/cyanite_enc.toml --only drc,lvs -j 4 --out $OUT/decks
   signoff run signoff/cyanite_enc.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out $OUT/timing
   signoff run signoff/cyanite_enc.toml --only rebuilt,levels,goals,faults,record -j 2 --out $OUT/project

Every group read the ``signoff/pending`` of ``route-r2``, so each open row
that nothing failed under was reported as "remove the row". Those rows are
gone now; the lines below leave them out.

Function and logic
------------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        12 of 12 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 1194 s
   figures: bench_doc_cycles=134 lines_percent=99.18 branches_percent=98.36
            mutants_percent=93.33 control_mutants_percent=90.0
   PASS  gatesim      16 of 16 items passed, 998 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  crossings    11 of 11 items passed, 202 s
   PASS  rtl          7 of 7 items passed, 1089 s
           note: not a full proof: 12 of 117057 compare points rest on 20000 random cycles
           (u_scan.a_count[0], u_scan.a_count[1], u_scan.a_count[2] and 9 more)
   N/A   frozen       the configuration freezes nothing

The lock check gave N/A in the snapshot that these groups ran from, which
had no locked limits beside it; CI runs it on the repository. The goals
check needs the bench's figure in the same run, so ``make signoff`` now runs
it with the function group. Alone, it stopped with "this run measured no
figure bench_doc_cycles".

Layout and decks
----------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 86 s
   PASS  grid         (every supply pin on its net; the late cells now join the rails)
   PASS  macros       15 of 15 items passed, 901 s
   PASS  routing      6 of 6 items passed, 1688 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  drc          (no rule beyond a stock block's)
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
           note: 136339 markers lie in 14 rules that stock blocks break too, and are not judged

The grid's single-cut stacks removed the V6 spacing and M7 width markers of
``signoff-r1``. The deck ran on the 219 windows that the command samples, a
fifth of the die, so four fifths of the die were not checked.

The first power run stopped because the workload ran the ring clock at 2 ns,
where the functional mode signs it off at 10 ns. The testbench now takes
``+ring_period_ns`` and the ``[power]`` workload passes 10. The check then
read its own parasitics, which the bracket-free names of the scan gates
made possible, and measured the power. IR drop fails by far:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1046 s
   FAIL  ir           0 of 2 items passed, 1504 s
           fail drop/VDD: 28.032 % (at most 3), 177 mV at u_scope.u_stack_odd.u_macro (233.188, 135.6)
           fail drop/VSS: 34.2 % (at most 3), 215 mV at u_scope.u_stack_odd.u_macro (233.188, 135.6)
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 40 points of power.sources
   figures: power_mw=167.14

From the check's voltage table (``ir/VDD.voltage.csv``):

================================== ===============
Place                              VDD drop
================================== ===============
Cells within 1.5 um of a feed      4 to 6 mV
Cells midway between feeds         25 to 40 mV
Average over all instances         37 mV
Worst standard cell                140 mV (north edge, 252.9, 256.2 um)
Worst macro                        177 mV (scope stack)
================================== ===============

Cells right under a feed point drop only a few mV, so the single-cut stacks
from the straps to the rails add little. The drop builds up in the M8 and
M9 straps between the feed points, 50 um apart, and is worst at the macros,
which draw 2.5 mW each through the few stacks that land on their M4 pins,
and at the north edge, 31 um from the nearest row of VDD feeds. The plan's
density (each rail on at least 16% of M8 and M9) does not hold the drop
under 3% at 1.57 W/mm2.

A trial layout (not committed) with 1.2 um straps every 3.2 um on M8 and M9,
37.5% of each layer for each rail, with the feed points moved onto its
straps, gave 22.8% on VDD and 21.2% on VSS at 165 mW, with the worst
standard cell at 105 mV and 29.7 mV on average. Twice the strap metal
lowered the drop by a fifth only, so the straps are not the main cause. What
remains to be found is how much comes from the single-cut stacks into the
macros' pins, the model of one feed point for each bump, and the rails
between stacks. Both drops stand open in ``signoff/pending``.

Timing
------

.. code-block:: text

   PASS  corners      14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        (every mode and corner)
   PASS  electrical   (slew, capacitance and port buffers)

=========== ============ ============ ============
Mode        Corner       Setup (ps)   Hold (ps)
=========== ============ ============ ============
func        SS           +11.1        +21.5
func        TT           +152.6       +13.0
func        FF           +199.5       +7.3
shift       SS           +464.1       +21.5
shift       TT           +560.4       +13.0
shift       FF           +610.7       +7.3
=========== ============ ============ ============

Setup and hold are the worst of each mode and corner, under the first
test-mode constraints; capture matches shift. Slew, capacitance and port buffers pass at every corner, and so do
the clock-pin slew (27.2 ps at TT, limit 60) and the ring clock's port
registers.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5621 s
   PASS  sdc          33 of 33 items passed, 5623 s
   FAIL  constrained  24 of 26 items passed, 5622 s
           fail crossings/shift: core_clk to ring_clk: no bound on the paths to
           u_ring.u_core_down_sync.stage[0]$_DFF_P_/D, ... and 41 more; ring_clk to core_clk: ...
           fail crossings/capture: (the same)
   FAIL  clocks       23 of 24 items passed, 5623 s
           fail port_skew/func/SS/core_clk: 0.047512 ns (at most 0.037035),
           u_egress.doc_out$_SDFF_PP0_/CLK at 0.4127, mean 0.3652; 2 of 878 port registers over
   figures: setup_slack_ns=0.011087 hold_slack_ns=0.007318 timed_endpoints=233810

The test modes' constraints gave the reset ports the tester's 3 ns budget
on both clocks and cut each clock's launch into the other domain, so the
crossings behind the reset ports lost their bound. They now take no budget
and the functional one-period bound (commit ``4dcc70f``), which the early
check on the placed design passes:

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 327 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
   PASS  exceptions   3 of 3 items passed, 327 s
   PASS  sdc          33 of 33 items passed, 327 s

Two port registers of the core clock, ``u_egress.doc_out`` first, hang on
a leaf that arrives 47.5 ps after the mean at SS, against 37.0 ps (5% of the
period); TT (32.5 ps) and FF (24.3 ps) pass. Clocking such registers from
the net above their leaf in the routed repair is the fix; it changes the
layout, so it was left for the next round, and the miss stands open.

Bounded so, the resets' arrival still counted from the mean clock arrival
(their input delay took the reference pin of the port budgets), which added
the tree's 392 ps of insertion to the bound, and setup in shift and capture
at SS missed on 1,339 reset paths by up to 259 ps. The reset ports now take
their zero input delay on the plain clock, and no hold check, as the
tester changes them with both clocks stopped. A slack run on the same
layout then left three paths:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1449 s
   FAIL  slack        52 of 54 items passed, 1452 s
           fail setup/shift/SS: -0.025197 ns (at least 0), ring_rst_n to u_ring.u_node.sent[5]$_SDFFE_PP0P_/D;
           3 of 77611 endpoints miss, by 0.04573 ns in all
           fail setup/capture/SS: (the same)

The layout steps time the resets only through their synchronizers, so
repair never saw the bypassed reset's tree. Timing the test-mode reset in
the layout constraints is the fix; it changes the layout, and the three
paths stand open.

The own audits of the timing group (constrained, exceptions, clocks, sdc)
took about 90 minutes on this layout, single-threaded in each mode.
