signoff-w4: whole sign-off run of route-r5
==========================================

``make signoff SIGNOFF_REVISIONS=base THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_RECORD=--record`` ran from a clean checkout of commit ``badfaf5``
(route-r5's RTL, flow and settings, the layout of netlist freeze). It
rebuilt the layout with eight threads to the same figures as route-r5, ran
the own checks, and started the whole run of the sign-off command at
``-j 4`` and patience 3 at 09:28. The run ended at 11:48, after 2 hours 28
minutes, with a verdict.

Own checks
----------

Every own check passed but the clock tree check, which is listed:
floorplan and final checks, scan shift (17 of 17 chains), the four-state
reset check, placed and routed slack, the router's violations (none). The
clock tree check gave the figures of route-r5: core clock skew 131.2 ps at SS
and 78.4 ps at FF against 75 ps, latest arrival 506.2 ps against 500 ps.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL cyanite_enc (not signed off): 27 passed; failed: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       21 of 24 items passed, 8888 s
           fail port_skew/func/SS/core_clk: 0.046832 ns (at most 0.037035),
           u_ingress.main_data[238]$_DFF_P_/CLK at 0.3436, mean 0.3905;
           200 of 878 port registers over
           fail port_skew/func/TT/core_clk: 0.039944 ns (at most 0.037035),
           u_ingress.spare_data[3]$_DFF_P_/CLK at 0.2558, mean 0.2957;
           136 of 878 port registers over
           fail port_skew/func/FF/core_clk: 0.038835 ns (at most 0.037035),
           u_ingress.spare_keep[25]$_DFF_P_/CLK at 0.2033, mean 0.2421;
           68 of 878 port registers over
   PASS  goals        2 of 2 items passed
           pass bench_doc_cycles 132 (at most 136)
           pass die_area_um2 1.0611e+05 (at most 1.0611e+05)

Every other check passed, drc (258 rules on 219 of the die's 1,092
windows), lvs, mutants (93.3% of all, 90% of control), coverage (98.72%
of lines, 98.35% of branches), slack (54 of 54 items), electrical, ir,
gatesim (16 of 16), the audits of the constraints among them. The figures
went into ``runs/signoff.csv``: 161,284 synthesized cells, die 106,112 um2,
58.7% utilization, 165.6 mW, setup slack +14.1 ps, hold slack +4.2 ps,
static drop 2.42% on VDD and 2.62% on VSS (both at the scope stack's odd
macro, ``u_scope.u_stack_odd.u_macro``), no router violation.

Diagnosis
---------

Die area. route-r5's fixed core gives 106,112 um2 against the limit of
106,113: the goal passes.

Port skew. route-r4 had failed with its port registers 40 to 50 ps late,
because the tree step centred them on their own mean. route-r5's tree step
centred them on the mean of all the clock's registers, by lifting their
leaves and clock gates a buffer higher and putting delay buffers on those
that then came early, and left them within 13 ps of that mean. But it tuned
on the tree step's estimated clock wires, on which the clock's mean was
417.2 ps at SS. On the routed and extracted clock nets, sign-off's mean is
390.5 ps, and the lifted input port registers of the ingress come up to
47 ps early (343.6 ps). At TT and FF the same registers miss by 3 and 2 ps.
So a tuning at the tree step cannot hold a budget of 37 ps, when the routed
clock wires move the arrivals by more than that. The cure is to tune the
port registers' leaves after routing, on the extracted clock nets. The clock
tree is frozen at netlist freeze, so this stays open, listed in
``signoff/pending`` with the three attempts and their figures: route-r3
(47.5 ps late, two registers), route-r4 (49.6 ps late, 288 registers) and
route-r5 (46.8 ps early, 200 registers).

Memory and time
---------------

The used memory, sampled every 30 s, peaked at 33.5 GiB at 10:14, with
5.2 GiB of an ECO layout run in another folder among it. With nothing else
large on the machine, the run alone peaked at 31.5 GiB at 11:23, when the
sign-off command itself held 14.4 GiB, a routing tile 11.8 GiB and a timing
audit 4.7 GiB.

=========== ========= =========== =========
Check       Ended (s) Check       Ended (s)
=========== ========= =========== =========
lock        0         lvs         4301
size        53        rtl         4625
structure   145       gatesim     4822
placement   146       ir          5142
design      211       routing     8027
equiv       670       mutants     8351
crossings   730       drc         8398
grid        1108      exceptions  8886
bench       2202      constrained 8888
coverage    2817      clocks      8888
power       4101      sdc         8889
macros      4101      goals       end
electrical  4165
parasitics  4166
slack       4181
corners     4185
=========== ========= =========== =========

The times are when each check ended, counted from the start. At ``-j 4``
the run took 34 minutes less than ``signoff-w3`` at ``-j 3``; drc, mutants
and the routing check set its length.
