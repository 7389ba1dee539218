signoff-w11: whole sign-off run of the base on route-r6
=======================================================

``make signoff SIGNOFF_REVISIONS=base SIGNOFF_JOBS=5 THREADS=8
SIGNOFF_RECORD=--record`` at commit ``b7cb4d1``, in the working checkout
beside the locked limits. Make found route-r6 up to date. The own checks
passed (floorplan and final-layout checks, scan shift, four-state reset,
placed and routed slack, router violations), except the own clock tree
check, which misses at SS and is listed. The whole run of the sign-off
command went from 14:14 to 17:00, 2 hours 46 minutes at ``-j 5``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN cyanite_enc (not signed off): 27 passed; open: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  clocks       21 of 24 items passed, 9938 s
           fail port_skew/func/SS/core_clk: 0.052104 ns (at most 0.037035),
           u_ingress.spare_data[119]$_DFF_P_/CLK at 0.3325, mean 0.3846;
           397 of 878 port registers over [open: ...]
           fail port_skew/func/TT/core_clk: 0.043054 ns (at most 0.037035)
           fail port_skew/func/FF/core_clk: 0.037338 ns (at most 0.037035)

The port skew is open under its row, so no check failed. It is worse than
on route-r5 (46.8 ps at SS, 200 registers over): the tree step tuned the
port registers to within 15 ps of its estimated mean (413.4 ps), and the
routed mean is 384.6 ps, so the registers it lifted came early. The run read
the row's earlier text, which named route-r5's figure; the row now gives
route-r6's.

Results
-------

=================== ============================== ==============================
Figure              signoff-w8 (route-r5)          signoff-w11 (route-r6)
=================== ============================== ==============================
Setup slack         +14.1 ps at SS (func)          +27.3 ps at SS (func)
Hold slack          +4.2 ps at FF                  +5.9 ps at FF
Shift and capture   setup +199.0 ps at SS          setup +215.3 ps at SS, hold
                                                   +5.9 ps at FF
Static IR drop      2.42% VDD, 2.62% VSS           2.42% VDD, 2.61% VSS
Power               165.6 mW                       165.6 mW
Coverage            98.72% lines, 98.35% branches  99.21% lines, 98.82% branches
Mutants             93.3% all, 90% control         90% all, 85% control
Bench               8 of 8, 132 cycles             8 of 8, 130 cycles
Gate-level runs     16 of 16                       16 of 16
DRC, LVS            pass                           pass, 0 router violations
Die area            106,112 um2                    106,112 um2
Port skew at SS     46.8 ps (open)                 52.1 ps (open)
=================== ============================== ==============================

The sign-off command's equivalence check passed. It notes that 12 of
124,842 compare points (the token scanner's count) rest on 20,000 random
cycles rather than a proof; the equivalence tool proves the routed netlist
equal to the RTL (route-r6).

Mutants 2 (all) and 104 (control) are new survivors, both in the hold
queue, whose entries grew from 11 to 13 a bank: a converter's syntax fault
for bank 1's entry 5 stuck at 0, and the long-number load of bank 0's
entry 1 stuck at 0. The vectors no longer reach those entries with those
cases. They need a better test. The other survivors (24, 29, 91, 105) are
those of earlier runs.

Memory and time
---------------

The used memory peaked at 35.3 GiB at 16:28, during the routing check: the
sign-off command held 13.9 GiB, a routing tile 10.6 GiB and a timing audit
of capture mode at SS 4.7 GiB. ECO 1's logic patch ran beside the run for
most of it (about 2.2 GiB), against the advice to run nothing large beside
a whole run. The drc, routing and timing checks ended later than in
``signoff-w8`` (routing at 9,028 s against 6,596 s), partly because of that
load.

What was not run
----------------

Nothing was left out with ``--only``. The run used the build that made
route-r6 earlier the same day, not a clean checkout.
