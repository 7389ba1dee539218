signoff-w10: whole sign-off run of ECO 2 at commit 9ca0e4b
===========================================================

``make signoff SIGNOFF_REVISIONS=eco2 THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_RECORD=--record`` ran in a checkout of commit ``9ca0e4b``, the same
commit as ``signoff-w8`` (base) and ``signoff-w9`` (ECO 1). Its build folder
held route-r5 and ECO 2 of ``eco-r3`` from earlier runs. Make found the base
and ECO 2's layout up to date (ECO 2's final DEF kept its date), and wrote
the GDS, the routed netlist and the instance count again. The checkout lay
beside the locked limits, so the lock check compared them in this run.

The own checks of ECO 2 passed: layout and count (191 instances: 89 added,
102 resized, none moved, against 600), the count's failing twin on a limit
of one, the equivalence tool's proof of the routed netlist against the
patched RTL (EQUIVALENT, 93 s), scan shift through 17 of 17 chains, and
routed slack (0 ps worst). The whole run of the sign-off command went from
01:54 to 04:32, 2 hours 38 minutes at ``-j 5``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN cyanite_enc-eco2 (not signed off): 27 passed; open: equiv,
   clocks; not applicable: antenna, rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed, 0 s
   OPEN  equiv        5 of 6 items passed, 2608 s
           error registers: 4 of 39078 registers' next states are undecided:
           u_scan.a_count[1], u_scan.a_count[2], u_scan.a_count[3],
           u_scan.a_count[4] [open: tool: the sign-off command's equivalence
           check of the routed ECO 2 netlist ...]
   OPEN  clocks       21 of 24 items passed, 9476 s
           fail port_skew/func/SS/core_clk: 0.046896 ns (at most 0.037035),
           u_ingress.main_data[238]$_DFF_P_/CLK at 0.3436, mean 0.3905;
           201 of 878 port registers over [open: ECO 2 keeps route-r5's
           clock tree, ...]
           fail port_skew/func/TT/core_clk: 0.03999 ns (at most 0.037035)
           fail port_skew/func/FF/core_clk: 0.038869 ns (at most 0.037035)
   PASS  frozen       11 of 11 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 6313 s
   PASS  goals        4 of 4 items passed
           pass eco_cells 206 (at most 600)
           pass cells_added 89 (at most 600)

This is ECO 2's first whole run that fails no check. ``signoff-w6`` had
failed on the four undecided registers, before the ``tool:`` row listed
them; they count as open under that row here. The port skew is the base's,
which ECO 2 keeps with the frozen clock tree, and it counts as open under
ECO 2's row.

Results
-------

=================== ===================================================
Figure              Value
=================== ===================================================
Setup slack         +16.6 ps at SS (func); shift and capture +184.7 ps
Hold slack          +4.2 ps at FF in each mode
Static IR drop      2.42% on VDD, 2.62% on VSS, at
                    ``u_scope.u_stack_odd.u_macro``
Power               165.6 mW
Coverage            98.72% of lines (3,250 of 3,292), 98.37% of branches
                    (1,325 of 1,347)
Mutants             93.3% of all (28 of 30), 90% of control (18 of 20);
                    survivors 24 and 29 (all) and 91 and 105 (control),
                    the base's
Bench               9 of 9 runs with ``+eco=2``, 132 cycles for the
                    benchmark document
Gate-level runs     18 of 18, the synthesized and the final netlist
Frozen              0 changes to ports, pins, outline, macro placement,
                    clock tree and the M8 and M9 grid
ECO size            206 counted by the sign-off command (89 added, 102
                    resized, 15 moved), against 600
DRC, LVS            pass
Die area            106,112 um2 (goal at most 106,113)
=================== ===================================================

Every figure but the mutants' equals ``signoff-w6``'s. The mutants rose
from 86.7% (26 of 30) to 93.3%, because the vectors of ``66c0057`` catch
ECO 2's two survivors, as the group run ``func-e2`` had shown. The
project's own count is 191, since it takes moved cells that were also
resized once. ``runs/signoff.csv`` came out unchanged, as the recorded
figures are the same.

Memory and time
---------------

The used memory, sampled every 30 s, peaked at 32.3 GiB at 03:59: the
sign-off command held 15.5 GiB, a tile of the routing check 11.6 GiB and a
timing audit of the capture mode at SS 4.6 GiB.

=========== ========= =========== =========
Check       Ended (s) Check       Ended (s)
=========== ========= =========== =========
lock        0         ir          4128
size        71        macros      4136
structure   151       parasitics  4464
placement   198       electrical  4464
design      326       slack       4482
frozen      585       corners     4482
crossings   1068      lvs         4605
grid        2166      drc         6174
equiv       2608      mutants     6313
coverage    3094      routing     7994
bench       3168      exceptions  9474
power       3592      clocks      9476
gatesim     3656      constrained 9476
rtl         4030      sdc         9478
=========== ========= =========== =========

What was not run
----------------

Nothing was left out with ``--only``. The run used the ECO 2 database that
earlier runs had built, so it does not show a rebuild from a clean
checkout; the layout stages are redone when their inputs' content changes,
and none had changed since ``eco-r3``.

Hand-off views after the run
----------------------------

``make views views-eco1 views-eco2 THREADS=8`` then ran in the same
checkout. It wrote every view of the three revisions again from their
databases (abstract and netlist in one session, each corner's SPEF and
Liberty in a session of its own, 15 to 20 s and 2.3 GB each), and the views
check passed for each revision (``views check: all passed``, 1,300
clock-to-output tables, each arc slower at SS than TT than FF).
