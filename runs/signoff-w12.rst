signoff-w12: whole sign-off run of ECO 1 on route-r6
====================================================

``make signoff SIGNOFF_REVISIONS=eco1 SIGNOFF_JOBS=5 THREADS=8
SIGNOFF_RECORD=--record`` at commit ``f732edd``, in a second checkout of
that commit whose ``build`` is the working build, so that the ECO 1 layout
of ``eco-r6`` was read as it stood. Make found it up to date. The own checks
passed: the count (162 instances against 600) and its failing twin, the
proof against the patched RTL, the scan shift of 17 chains and the slack
gate, which reports the listed -4.58 ps. The run of the sign-off command
went from 19:09 to 21:42, 2 hours 33 minutes at ``-j 5``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN cyanite_enc-eco1 (not signed off): 26 passed; open: equiv, clocks;
   not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 760 s
           error registers: 4 of 40456 registers' next states are undecided:
           u_scan.a_count[1], u_scan.a_count[2], u_scan.a_count[3], u_scan.a_count[4] [open: tool: ...]
   OPEN  clocks       ...
           fail port_skew/func/SS/core_clk: 0.052139 ns (at most 0.037035),
           u_ingress.spare_data[119]$_DFF_P_/CLK at 0.3325, mean 0.3846; 400 of 878 port registers over
           fail port_skew/func/TT/core_clk: 0.043081 ns (at most 0.037035)
           fail port_skew/func/FF/core_clk: 0.037361 ns (at most 0.037035)

Both open checks are under their rows, so no check failed. The port skew is
the base's (``signoff-w11``: 52.1 ps at SS), since ECO 1 keeps the clock
tree. The equivalence check leaves the token scanner's count undecided
against ECO 1's synthesized netlist, because the layout keeps the base's
adder tree for it (``eco/eco1.kept``). The equivalence tool proves the
routed netlist equal to the patched RTL, and sign-off's ``rtl`` check
passed.

The lock check found no locked limits beside the second checkout and
compared nothing. ``signoff lock`` in the working checkout at the same
commit passed (``LOCK PASS``, 0 of 1 locked files missing or changed).

Results
-------

=================== ============================== ==============================
Figure              signoff-w9 (ECO 1, route-r5)   signoff-w12 (ECO 1, route-r6)
=================== ============================== ==============================
Setup slack         +11.0 ps at SS (func)          +2.2 ps at SS (func)
Hold slack          +4.2 ps at FF                  +5.9 ps at FF
Shift and capture   setup +199.0 ps at SS          setup +214.5 ps at SS
Static IR drop      2.42% VDD, 2.62% VSS           2.42% VDD, 2.61% VSS
Power               165.6 mW                       165.7 mW
Coverage            98.72% lines, 98.36% branches  99.22% lines, 98.82% branches
Mutants             93.3% all, 90% control         86.7% all, 85% control
Bench               8 of 8, 132 cycles             8 of 8, 130 cycles
Gate-level runs     16 of 16                       16 of 16
DRC, LVS            pass                           pass, 0 router violations
ECO cells (goal)    81 of 600                      193 of 600 (25 added, 31
                                                   moved, 137 resized)
Frozen              pass                           pass (31 moved cells and 6
                                                   registers listed)
Port skew at SS     46.8 ps (open)                 52.1 ps (open)
=================== ============================== ==============================

The worst setup path at SS is the one that the own timing misses by
4.58 ps, from ``u_hold.out_piece[265]`` to ``u_scope.entry[3][34]``
through the patch's one gate on the separator bit. Sign-off's count of ECO
cells (193) takes the 31 sized cells that moved as moved, where the
project's count takes them as resized (162).

Mutant survivors are 2, 24, 25 and 29 (all) and 91, 104 and 105 (control).
Mutant 25, the backfill dispatch's ``head_open`` inverted in
``head_open && !(end_valid && !end_drop)`` for bank 0's ``load_open``,
survives here and is caught by the base's vectors in ``signoff-w11``, since
ECO 1 plays its own expectations for the mixed and drops sets. Mutants 2
and 104 are the hold queue survivors of ``signoff-w11``. The numbers set
now steps a converter syntax fault, a faulty long number and a long integer
through every hold queue entry (commit ``b543954``), after this run's
commit. This run does not show that change.

Memory and time
---------------

The used memory peaked at 35.4 GiB at 20:45: the sign-off command held
16.7 GiB and two timing audits at SS 4.7 GiB each. A sign-off run of ECO 2's
frozen check alone (``--only frozen``, 5.8 GiB and a netlist reader of
2.2 GiB) ran beside it at that time, so the run alone peaked lower. No
routing tile was running at the peak.

=========== ========= =========== =========
Check       Ended (s) Check       Ended (s)
=========== ========= =========== =========
size        75        corners     4495
placement   117       macros      4536
structure   156       power       4743
grid        262       rtl         5109
design      339       drc         6729
frozen      450       mutants     6926
equiv       760       lvs         7141
bench       3631      ir          7508
coverage    3679      routing     8516
gatesim     4234      exceptions  9202
crossings   4458      clocks      9203
parasitics  4479      constrained 9203
electrical  4479      sdc         9204
slack       4492      \           \
=========== ========= =========== =========

What was not run
----------------

Nothing was left out with ``--only``. ECO 2 has no whole run on route-r6.
