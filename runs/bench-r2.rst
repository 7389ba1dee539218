bench-r2: throughput shapes and table words after a ring reset
==============================================================

Two runs of the top-level testbench were added for rules that the base and
both ECO revisions broke at commit ``fb35fcd``: ``+test=shapes``, a third
run of ``make rate``, and a ring reset check at the end of the resets run.
Both failed there in all three revisions and pass from commit ``31d2a43``
on. Every figure is from ``scripts/run_bench.sh`` with Verilator.

Shapes
------

Each shape is streamed as 25 identical packets with ``s_axis_tvalid`` and
``m_axis_tready`` high in every cycle. The run holds every document from the
ninth on to its own bound on ``m_axis``, and the input side to the bound as
an average over the same documents, because the input store takes packets
ahead and its first beats come unevenly.

Cycles a document on ``m_axis``:

========================================== ===== ========= ========= =========
Shape                                      Bound fb35fcd   67574fc   31d2a43
========================================== ===== ========= ========= =========
``[[1.5,2.5,3.5],...]`` x100               308   351.5     301.0     301.0
``[1.5,2.5,[],...]`` x100                  209   252.0     211.5     201.9
``[{"a":1.5},...]`` x100                   209   252.0     255.3     202.0
``[[12345678901234567890,2.5],...]`` x60   129   151.5     122.0     122.0
``[1.5,1.5,1.5,[],...]`` x80               248   281.4     241.0     241.0
fractions alone, 300 a document            308   300.9     300.0     300.0
``[]`` x100                                208   103       103       103.0
``[1,2,3]`` x100                           259   252       252       252.0
========================================== ===== ========= ========= =========

The ``67574fc`` column is from the same run on that commit's RTL with an
earlier form of the bench, which also checked the input side document by
document.

Three causes were found and mended:

* The binary64 lane took one number a cycle, but two binary64 numbers taken
  together paused the input for a cycle whatever came next, so a pair like
  ``(2.5, 3.5)`` cost two cycles even when the next pair held no number
  (``67574fc``: two wait entries and a backlog count at the input).
* With that mended, a number that waits holds its hold queue entry up to 12
  cycles, and the queue of 22 filled behind it (``[1.5,2.5,[],...]`` at
  211.5). The queue now holds 26 entries (``75a4d31``).
* In an object of one member, the pairs run (open, name) and (value, close)
  once a number at the queue's head has set them so. The scope stack's
  second stage held the name, and a close behind the name and its value then
  waited a cycle in the first stage, half a cycle an object on average. The
  close is now held in the name's place (``75a4d31``).

Ring reset
----------

On an engine with entries 337 to 347 loaded and ENABLE clear, TABLE_DATA0 to
TABLE_DATA2 are written, ``ring_rst_n`` is held low for 40 ns, STATUS is read
until it answers, TABLE_INDEX = 339 and TABLE_DATA3 are written, ENABLE is
set and ``[15e-3, 1e-3, 987654321e-3, 2.5e-2, 0.007, 123.456e-0]`` is sent.
At ``fb35fcd`` all six values were wrong, for example::

   ERROR ... entry 339 after a ring reset: 15e-3 gave 3f8eb851eb640000, expected 3f8eb851eb851eb8
   ERROR ... entry 339 after a ring reset: 1e-3 gave 3f50624dd2e00000, expected 3f50624dd2f1a9fc

The ring's core side cleared the assembled words on its crossing reset,
which a ring reset also drives. It now clears them on the core reset alone
(``2649032``), and the resets run passes with ``+eco=1`` and ``+eco=2`` too.

Runs at 31d2a43
---------------

========================= ======== ======== ========
Runs                      Base     ECO 1    ECO 2
========================= ======== ======== ========
design.json's eight runs  8 of 8   8 of 8   8 of 8
rate, deep, shapes        3 of 3   3 of 3   3 of 3
eco2_status               \-       \-       1 of 1
========================= ======== ======== ========

The benchmark document now takes 130 cycles (132 before), in every
revision. The ECO columns are from a copy of the tree with each patch
applied and ``+eco=N`` added to every run.
