signoff-w3: whole sign-off run of route-r4
==========================================

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record`` ran from a
clean checkout of commit ``21bee4f`` (route-r4's RTL, flow and settings). It
rebuilt the layout in about six minutes, ran the own checks, and started the
whole run of the sign-off command at ``-j 3`` and patience 3 at 03:39. The
run ended at 06:40, after 3 hours 2 minutes, with a verdict.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL cyanite_enc (not signed off): 26 passed; failed: clocks, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       23 of 24 items passed, 10907 s
           fail port_skew/func/SS/core_clk: 0.049593 ns (at most 0.037035),
           u_egress.m_tdata[177]$_DFF_P_/CLK at 0.4327, mean 0.3831;
           288 of 878 port registers over
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.0761e+05 (at most 1.0611e+05)

Every other check passed, among them those that ``signoff-w2`` had not
reached: drc (3 of 3, 227 of the die's 1,134 windows), mutants (2 of 2),
sdc (33 of 33), constrained (26 of 26) and exceptions (3 of 3). The figures
went into ``runs/signoff.csv``: 132 bench cycles, 161,280 synthesized cells,
166.25 mW, setup slack +27.6 ps and hold slack +6.3 ps.

Diagnosis
---------

Port skew. The tree step tuned the 878 stream port registers to the mean of
their own arrivals, 434 to 448 ps at SS, while the budgets count from the
mean arrival of all the clock's registers, 383.1 ps in this run. The port
registers thus sat 40 to 50 ps late as a group. TT and FF passed. The tree
step now centres them on the clock's mean that the constraints' own helper
gives (``mean_clock_arrival core_clk ss``), and moves a late one up a level
of the tree.

Die area. The floorplan still sized the core from the synthesized area, so
the cells that the three throughput changes added grew the die from the
outline that RTL freeze fixed (410.238 x 258.660 um, 106,112 um2) to
413.424 x 260.280 um (107,606 um2). The core is now fixed at 406.134 x
254.340 um in the settings, and the floorplan only reports the utilization.

Both fixes change the layout, so they go into the next base (route-r5),
which needs a whole run of its own.

Memory and time
---------------

The used memory, sampled every 30 s, peaked at 44.5 GiB at 04:28. That
figure holds 14.4 GiB of a second sign-off run of ECO 1 that a make call
started in the working checkout by mistake, from 04:17 for about half an
hour, besides the ECO work of that time. Without the working checkout's
processes among the five largest, the peak was 34.5 GiB, and the run alone
stayed under 30 GiB in the samples where nothing else was large.

=========== ========= =========== =========
Check       Ended (s) Check       Ended (s)
=========== ========= =========== =========
lock        0         lvs         4600
size        42        gatesim     4815
structure   107       parasitics  4900
design      183       electrical  4901
equiv       588       slack       4910
placement   691       corners     4910
crossings   710       routing     6422
grid        2012      mutants     9095
rtl         3008      drc         9310
coverage    3255      exceptions  10905
power       3598      clocks      10907
bench       3864      constrained 10907
ir          4506      sdc         10908
macros      4537      goals       end
=========== ========= =========== =========

The times are when each check ended, counted from the start. The drc check
and the mutants set the length of the run, and the audits of the
constraints waited behind them.
