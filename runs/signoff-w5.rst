signoff-w5: whole sign-off run of ECO 1
=======================================

``make signoff SIGNOFF_REVISIONS=eco1 THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_RECORD=--record`` ran in the working checkout at commit ``e3d329a``
(ECO 1 of ``eco-r4`` on route-r5), whose build held the base and ECO 1 as
``eco-r4`` made them, so no stage was rebuilt. The own checks of ECO 1
passed (layout and count, the count's failing twin, equivalence, scan shift
through 17 chains, routed slack). The whole run of the sign-off command
started at 11:53 at ``-j 5`` and ended at 14:18, after 2 hours 25 minutes.

.. code-block:: text

   SIGNOFF FAIL cyanite_enc-eco1 (not signed off): 28 passed; failed: clocks;
   not applicable: antenna, rebuilt, levels, faults, record
   FAIL  clocks       21 of 24 items passed, 8726 s
           fail port_skew/func/SS/core_clk: 0.046833 ns (at most 0.037035),
           u_ingress.main_data[238]$_DFF_P_/CLK at 0.3436, mean 0.3905;
           200 of 878 port registers over
           (TT 0.039945 ns, 136 over; FF 0.038836 ns, 68 over)
   PASS  frozen       11 of 11 items passed
   PASS  goals        4 of 4 items passed

The port skew is the base's (``signoff-w4``), since ECO 1 keeps the frozen
clock tree. Its row for ECO 1 was added to ``signoff/pending`` after the run
had started, and the run's verdict does not count it. Every other check
passed: frozen, equiv, bench, coverage (98.72% of lines, 98.36% of
branches), mutants (93.3%, control 90%), gatesim, drc, lvs, ir, slack in
every mode (setup +11.0 ps, hold +4.2 ps), electrical and the audits. The
sign-off command counts 31 cells added, 42 resized and 8 moved (81 against
600; the project's own count takes the 8 moved cells as resized), and 167
nets routed again. Peak used memory 33.1 GiB at 13:55, the run alone (the
sign-off command 16.3 GiB, a routing tile 11.6 GiB, a timing audit 4.6 GiB).
