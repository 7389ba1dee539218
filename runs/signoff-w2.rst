signoff-w2: whole sign-off run of route-r4
==========================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` ran from a clean checkout of
commit ``a649c04``: it built the layout of ``route-r4`` (about seven
minutes), ran the own checks, then one whole run of the sign-off command at
``-j 3`` and patience 3, starting at 00:16. CI of a later commit, with the
same design, ran beside it until 01:10, and an ECO trial's equivalence proof
for a while.

Own checks
----------

Scan shift (17 of 17 chains), four-state reset, placed and routed slack,
router violations and the clock tree check passed. The final-layout check
failed on two items: it found 7 of the 8 store pairs, and then judged the
unpaired macro's orientation alone. A hold buffer in front of one macro of
bank 7's pair had hidden the address that both share. The check now traces
the address through buffers and hold buffers (commit ``12299a1``) and passes
on this layout.

Sign-off checks
---------------

The run had not ended when the session's landing came, after 2 hours 30
minutes, so it gave no verdict. These checks had ended, each with the time
from the start at which it did:

========== ======= ======== =================================================
Check      Status  Ended    Figure or note
========== ======= ======== =================================================
lock       pass    0 s
size       pass    40 s
structure  pass    102 s
design     pass    180 s
equiv      pass    443 s
placement  pass    927 s
grid       pass    1665 s
coverage   pass    2287 s
bench      pass    3205 s     132 cycles
crossings  pass    3318 s
rtl        pass    3966 s     12 of 120,714 points on 20,000 random cycles
macros     pass    4399 s
power      pass    4832 s     166 mW
electrical pass    4980 s
parasitics pass    4983 s
slack      pass    4993 s     54 of 54 items
corners    pass    4993 s
gatesim    pass    5182 s     16 of 16
lvs        pass    5247 s
ir         pass    5587 s     2.55% on VDD and on VSS
routing    pass    7274 s
========== ======= ======== =================================================

Still running at the landing: drc (about 90 of its windows done), mutants,
clocks, sdc, constrained and exceptions (their audits), then goals, levels,
faults and record. The slack reports give, at the slow corner SS and the
fast corner FF:

.. code-block:: text

   mode     setup SS   setup FF   hold SS   hold FF
   func     +27.6 ps   +180.5 ps  +22.1 ps  +6.3 ps
   shift    +175.6 ps  +427.9 ps  +22.1 ps  +6.3 ps
   capture  +175.6 ps  +427.9 ps  +22.1 ps  +6.3 ps

The reset ports' three test-mode paths of ``signoff-r2`` now meet. The
checks that had not ended ran in CI at commit ``6274d81``, which holds the
same RTL and testbench, on CI's own build of the layout: coverage 98.72% of
lines and 98.36% of branches, mutants 93.3% (28 of 30) and 90% in control
(18 of 20), and sign-off's early check (sdc, constrained, exceptions) on the
placed design passed.

Memory and time
---------------

The machine's used memory, sampled every 30 s, peaked at 37.3 GB at 00:43,
with CI and an ECO proof beside the run:

.. code-block:: text

   10.0 GB  the sign-off command's own process
    5.5 GB  an ECO trial's equivalence proof (not this run)
    3.5 GB  timing of func at FF (this run)
    2.5 GB  the simulator's build for the mutants (this run)
    1.8 GB  CI's early timing check (not this run)

The command's own process grew to 14.1 GB by 02:40, and its tools took 1 to
5 GB each, three at a time, so the run alone needs about 26 GB at ``-j 3``.
With CI beside it for its first hour, it reached the checks of the second
hour about half as fast as ``signoff-w1``, which ran beside layout trials.
On its own it should end in about three hours.
