eco-r8: both ECOs on route-r8
=============================

``make eco1`` and ``make eco2`` with four threads on the routed base of
``route-r8`` (commit ``ce4c0bb``), to try the ECO flow on the three-lane
design before its timing closes. The base misses setup by 44.47 ps, so
every figure below carries that miss.

========================== =============================== ======================= =======================
Figure                     ECO 1, ``close_allowed`` patch  ECO 1, hold queue input ECO 2
========================== =============================== ======================= =======================
Pins with a new cone       254                             27                      \-
Cells the patch adds       1,174                           28 (1 register)         \-
Counted instances          1,265 (limit 600): FAIL         32: pass                228: pass
Setup WNS after sizing     -446.11 ps                      -44.47 ps (the base's)  -46.26 ps
========================== =============================== ======================= =======================

A patch of the scope stack's close check, ``close_allowed``, reaches the
cone of the grammar loop: 254 register pins (``t0_index``, ``t1_index``,
the states and types of the top levels, the window's write data) read
something new, the patch adds 1,174 cells and the routed sizing rounds stop
at -446 ps. Counted instances are those added, moved or resized. The same change made at the hold queue's input, where a close
with one comma after a token that opened no scope is written with no
separator, turns 27 pins (the queue's separator fields and one new
register) and leaves the base's timing as it was. Both forms pass every
top-level run with ``+eco=1``. The second is the ECO 1 patch from commit
``9399113`` on. ECO 2's patch and substitutions apply to the new base
unchanged.
