signoff-w8: whole sign-off run of the base at commit 9ca0e4b
============================================================

``make signoff SIGNOFF_REVISIONS="base eco1" THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_RECORD=--record`` ran in a checkout of commit ``9ca0e4b``, which
holds the vectors of ``66c0057`` that catch ECO 2's two surviving mutants
(``func-e2``). Its build folder held route-r5 and both ECO revisions from
earlier runs. Make found every layout stage up to date, streamed the GDS
again and ran no layout stage. This record covers the base. ECO 1
ran next in the same call (``signoff-w9``).

The whole run of the sign-off command went from 20:17 to 22:23, 2 hours 6
minutes at ``-j 5``.

Own checks
----------

Every own check passed but the clock tree check, which is listed:
floorplan and final-layout checks, scan shift (17 of 17 chains), the
four-state reset check, placed and routed slack (0 ps worst), and the
router's violations (none). The clock tree check gave route-r5's figures
again:

.. code-block:: text

   FAIL: core_clk ss skew 131.2 ps (limit 75.0)
   FAIL: core_clk ss insertion delay 418.3 ps mean, 506.2 max (limit 500.0)
   FAIL: core_clk ff skew 78.4 ps (limit 75.0)
   open_item: clock_tree_skew failed and is listed in signoff/pending

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN cyanite_enc (not signed off): 26 passed; open: clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  clocks       21 of 24 items passed, 7570 s
           fail port_skew/func/SS/core_clk: 0.046832 ns (at most 0.037035),
           u_ingress.main_data[238]$_DFF_P_/CLK at 0.3436, mean 0.3905;
           200 of 878 port registers over [open: ...]
           fail port_skew/func/TT/core_clk: 0.039944 ns (at most 0.037035)
           fail port_skew/func/FF/core_clk: 0.038835 ns (at most 0.037035)

The port skew counted as open under its row, so no check failed. This is
the base's first whole run that reads the row, since ``signoff-w4``
predates the rows keyed by the configuration's name.

The lock check was not applicable in this checkout, which has no locked
copy beside it to compare. The same commit's limits were compared in the
working checkout by ``signoff run --only lock`` for each of the three
configurations, and all three passed (``LOCK PASS``, 0 of 1 locked files
missing or changed).

Results
-------

Every figure equals ``signoff-w4``'s, as it must with the same layout:

=================== ===================================================
Figure              Value
=================== ===================================================
Setup slack         +14.1 ps at SS (func); every mode and corner met
Hold slack          +4.2 ps at FF
Static IR drop      2.42% on VDD, 2.62% on VSS (15.2 and 16.5 mV), both
                    at ``u_scope.u_stack_odd.u_macro``
Power               165.6 mW
Coverage            98.72% of lines, 98.35% of branches
Mutants             93.3% of all (28 of 30), 90% of control (18 of 20)
Bench               8 of 8 runs, 132 cycles for the benchmark document
Gate-level runs     16 of 16 from four start states
DRC, LVS            pass, 0 router violations
Die area            106,112 um2 (goal at most 106,113)
=================== ===================================================

The mutants' survivors are 24, 29, 91 and 105, explained in the README.

Memory and time
---------------

The used memory, sampled every 30 s, peaked at 29.0 GiB at 22:03, during
the routing check: the sign-off command held 13.1 GiB, a routing tile
10.6 GiB and a timing audit of the capture mode at SS 4.6 GiB.

=========== ========= =========== =========
Check       Ended (s) Check       Ended (s)
=========== ========= =========== =========
size        39        macros      3478
structure   103       ir          3560
placement   110       lvs         3659
design      165       parasitics  3763
equiv       402       electrical  3764
grid        479       slack       3774
coverage    643       corners     3774
crossings   2257      drc         5310
bench       2285      mutants     5343
gatesim     2833      routing     6596
power       2920      exceptions  7569
rtl         3376      clocks      7570
\           \         constrained 7570
\           \         sdc         7570
=========== ========= =========== =========

What was not run
----------------

Nothing was left out with ``--only``. The lock check compared nothing in
this checkout, as above. The run used the build that earlier runs had made,
so it does not show a rebuild from a clean checkout; ``signoff-w4`` did
that for the same RTL, flow and settings and came to the same figures.
