signoff-w1: first whole sign-off run
====================================

The first whole run of ``signoff run signoff/cyanite_enc.toml`` ran on the
layout of ``route-r3`` (commit ``bb2ff9f``), from a checkout of commit
``7ef9a23`` with the locked limits copied in, at ``-j 3`` and patience 3.
``scripts/memory_sample.sh`` sampled the machine's used memory every 30 s.
Layout trials and group runs of other layouts ran beside it.

.. code-block:: text

   signoff run signoff/cyanite_enc.toml -j 3 --out $OUT/whole

The kernel's out-of-memory killer stopped the command's own process after
85 minutes, at 22:38, with 44.5 GB of the machine's 47 GB in use. The
largest processes at the last sample were:

.. code-block:: text

   13.2 GB  the sign-off command's own process
    4.5 GB  timing/func/SS audit (this run)
    4.4 GB  timing/func/SS audit of a group run of another layout
    3.9 GB  routing tile check (this run, three threads)
    3.5 GB  clock tree step of a layout trial

The run's own share was about 26 GB: its own process, which grew from 2 GB
to 13.5 GB over the run, and two or three tools at a time of 1 to 5 GB each.
The earlier peak of 45.3 GB came at 21:53 with the timing checks of this run
and of the group run beside it.

Checks finished before the stop, with the time from the start at which each
ended:

========== ======= ======== ============================================
Check      Status  Ended    Note
========== ======= ======== ============================================
lock       pass    0 s
size       pass    39 s
structure  pass    98 s
design     pass    174 s
placement  pass    262 s
equiv      pass    341 s
grid       pass    426 s
crossings  pass    1024 s
coverage   pass    2124 s
bench      pass    2147 s
power      pass    2698 s     167 mW
macros     pass    3442 s
rtl        pass    3510 s     12 of 117,057 points on random cycles
lvs        pass    3841 s
electrical pass    3907 s
parasitics pass    3911 s
slack      open    3925 s     shift and capture setup -25.2 ps at SS
corners    pass    3927 s
ir         open    4120 s     28.0% on VDD, 34.2% on VSS
gatesim    pass    4186 s
========== ======= ======== ============================================

Not finished: mutants, routing, drc, clocks, sdc, constrained, exceptions,
goals, levels, faults and record. The run gave no verdict.

A whole run needs the machine to itself: about 26 GB at ``-j 3``, with its
own process still growing at the end. ``make signoff`` runs it at ``-j 3``
and runs nothing else beside it.
