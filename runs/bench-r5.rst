bench-r5: three lanes of pieces against the throughput bound
============================================================

``make rate``'s five runs and the sign-off bench list at commit
``45e0191``, built with Verilator, for the base and, with each ECO's patch
applied to the RTL and ``+eco=1`` or ``+eco=2``, for both ECO revisions.
The RTL moves three pieces a cycle through the scanner, aligner, hold
queue, scope stack and packer, at most two of them first pieces; the
aligner's plain pieces pass the escape decoder through a queue of their
own; the packer takes every slot of an emit in one cycle; and the hold
queue registers the decode of each group for the scope stack. The bounds
are summed over 64-byte stretches, as in ``bench-r4``. Figures are cycles a
document on ``m_axis`` (``s_axis`` within 0.8 cycles). The three revisions
gave the same bounds and the same cycles, to within 0.1 cycle on one
random document.

The sign-off bench list passes in every revision: 8 of 8 runs in the base
and ECO 1, 9 of 9 in ECO 2 with ``+test=eco2_status``. The benchmark
document takes 130 cycles in each.

Shapes
------

========================================================= ===== ===== ======= =========
Shape                                                     Whole Bound Cycles  bench-r4
========================================================= ===== ===== ======= =========
``[[1.5,2.5,3.5],...]`` x100                              308   308   301.0   301.0
``[1.5,2.5,[],...]`` x100                                 209   215   201.9   201.9
``[{"a":1.5},...]`` x100                                  209   215   202.0   202.0
``[[12345678901234567890,2.5],...]`` x60                  129   135   122.0   122.0
``[1.5,1.5,1.5,[],...]`` x80                              248   248   241.0   241.0
``[1.5,2.5,3.5,...]`` x100                                308   308   300.0   300.0
``[[],...]`` x100                                         208   208   103.0   103.0
``[[1,2,3],...]`` x100                                    259   259   252.0   252.0
``["<40 a>",1,1,1,1,1,1,1,1,...]`` x60                    279   279   272.0   302.0
``["<60 a>",1,1,1,1,1,1,1,1,...]`` x60                    279   302   272.0   331.9
``[{"name":"<60 n>"},...]`` x100                          258   258   252.0   257.7
``[{"name":"<60 n>","a":1,"b":2,"c":3},...]`` x60         309   332   302.0   335.0
``["\n\t\n\t",1,1,1,1,1,1,1,1,...]`` x60                  308   322   301.0   391.5
``["\u00e9\n\t",1,2,3,4,5,6,...]`` x80                    328   341   282.0   361.4
========================================================= ===== ===== ======= =========

Every shape meets its bound; the worst is the arrays of three fractions at
98%. The five that missed in ``bench-r4`` (last column) now pass, and all
fourteen also meet the bound taken over the whole document (Whole).

Random and uneven documents
---------------------------

- Steady run (``+seed=11``): all 20 documents within their bounds, 99 to
  164 cycles against bounds of 132 to 200, at 72% to 82% of them (86% to
  95% in ``bench-r4``).
- Uneven run (``+seed=12``): all five within their bounds: 94.5 against
  103 and 93.9 against 102 for 100 integers and a 1,400-byte string in
  either order, 423.0 against 431, 411.9 against 426 and 505.0 against 512
  (99%).
- Mixed (``+test=rate``): worst document at 96% of its bound; deep: worst
  at 98%.

The shapes' open item was removed from the pending list.
