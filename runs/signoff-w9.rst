signoff-w9: whole sign-off run of ECO 1 at commit 9ca0e4b
==========================================================

ECO 1 ran second in the ``make signoff SIGNOFF_REVISIONS="base eco1"`` call
of ``signoff-w8``, in the same checkout of commit ``9ca0e4b``. Make found
ECO 1 of ``eco-r4`` up to date. Its own checks passed: layout and count
(73 instances: 31 added, 42 resized, none moved), the count's failing twin
on a limit of one, the equivalence tool's proof of the routed netlist
against the patched RTL, scan shift through 17 chains and routed slack. The
whole run of the sign-off command went from 22:25 to 00:53, 2 hours 28 minutes at
``-j 5``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN cyanite_enc-eco1 (not signed off): 27 passed; open: clocks;
   not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  clocks       21 of 24 items passed, 8840 s
           fail port_skew/func/SS/core_clk: 0.046833 ns (at most 0.037035),
           u_ingress.main_data[238]$_DFF_P_/CLK at 0.3436, mean 0.3905;
           200 of 878 port registers over [open: ...]
           fail port_skew/func/TT/core_clk: 0.039945 ns (at most 0.037035)
           fail port_skew/func/FF/core_clk: 0.038836 ns (at most 0.037035)
   PASS  frozen       11 of 11 items passed, 561 s
   PASS  goals        4 of 4 items passed
           pass eco_cells 81 (at most 600)
           pass cells_added 31 (at most 600)

The port skew is the base's, since ECO 1 keeps the frozen clock tree, and it
counted as open under ECO 1's row, which carries the configuration's name.
``signoff-w5`` had failed on the same figures, because that row was then
keyed by the file's name. The lock check compared nothing in this checkout;
the limits of the same commit passed it in the working checkout (see
``signoff-w8``).

Results
-------

Every figure equals ``signoff-w5``'s:

=================== ===================================================
Figure              Value
=================== ===================================================
Setup slack         +11.0 ps at SS (func); shift and capture +199.0 ps
Hold slack          +4.2 ps at FF
Static IR drop      2.42% on VDD, 2.62% on VSS, at
                    ``u_scope.u_stack_odd.u_macro``
Power               165.6 mW
Coverage            98.72% of lines, 98.36% of branches
Mutants             93.3% of all (28 of 30), 90% of control (18 of 20)
Bench               8 of 8 runs with ``+eco=1``, 132 cycles for the
                    benchmark document
Gate-level runs     16 of 16 from four start states
Frozen              0 changes to ports, pins, outline, macro placement,
                    clock tree and the M8 and M9 grid
ECO size            81 counted by the sign-off command (31 added, 42
                    resized, 8 moved), against 600
DRC, LVS            pass, 0 router violations
=================== ===================================================

The project's own count is 73, since it takes the 8 moved cells as
resized.

Memory and time
---------------

The used memory, sampled every 30 s, peaked at 34.8 GiB at 23:18: the
sign-off command held 18.9 GiB, and timing audits of the func mode at TT
and the capture mode at SS and TT 5.5, 5.4 and 4.1 GiB.

=========== ========= =========== =========
Check       Ended (s) Check       Ended (s)
=========== ========= =========== =========
size        71        electrical  4047
structure   137       parasitics  4051
placement   184       slack       4068
design      371       corners     4070
equiv       390       power       4589
frozen      561       ir          5241
bench       2660      macros      5321
coverage    2694      mutants     6211
crossings   2732      drc         6270
grid        2784      routing     7775
gatesim     3107      exceptions  8836
lvs         3372      clocks      8840
rtl         3775      constrained 8840
\           \         sdc         8841
=========== ========= =========== =========

What was not run
----------------

Nothing was left out with ``--only``. The run used the ECO 1 database that
earlier runs had built, so it does not show a rebuild from a clean checkout.
