bench-r3: throughput beside long strings, escapes and object members
====================================================================

The full-rate runs of ``make rate`` gained six shapes and two runs, written
from the specification's bound: strings of 40 and 60 bytes among integers,
objects around a 60-byte string, strings of escapes among integers
(``+test=shapes``), 20 random documents of 2 to 3.3 KB each repeated in its
own steady state (``+test=steady +seed=11``), and five documents that join a
stretch of one-digit integers and a stretch of a long string
(``+test=uneven +seed=12``). Each document is streamed as 25 identical
packets and held from the ninth on to its own bound, as in ``bench-r2``.
Every figure is from ``scripts/run_bench.sh`` with Verilator, in cycles a
document on ``m_axis``. ``s_axis`` gave the same to within 0.2 cycles.

At ``62d045c`` (the RTL of ``route-r6``) every new case failed in all three
revisions, and the eight shapes of ``bench-r2`` still met their bounds. The
expected BSON and the counters matched in every case and revision.

Shapes
------

The last column is a build with two more mends, of the aligner and of the
packer, which met these figures but missed setup after layout and were not
kept (see ``route-r7``).

================================================= ===== ======= ======= ============
Shape                                             Bound 62d045c fcf6522 not kept
================================================= ===== ======= ======= ============
``["<40 a>",1,1,1,1,1,1,1,1,...]`` x60            279   302.0   302.0   302.0
``["<60 a>",1,1,1,1,1,1,1,1,...]`` x60            279   331.9   331.9   301.9
``[{"name":"<60 n>"},...]`` x100                  258   302.5   257.7   257.7
``[{"name":"<60 n>","a":1,"b":2,"c":3},...]`` x60 309   362.0   335.0   335.0
``["\n\t\n\t",1,1,1,1,1,1,1,1,...]`` x60          308   391.5   391.5   272.0
``["\u00e9\n\t",1,2,3,4,5,6,...]`` x80            328   361.4   361.4   282.0
================================================= ===== ======= ======= ============

Four causes were found by counting transfers and stalls at the unit
interfaces. One is mended in the RTL:

* Object members (``b7508e7``). The scope stack's emit stage left lane b
  for the next cycle whenever a held piece and lane a filled both slots, 50
  times a document in ``[{"name":"<60 n>"},...]``. Any piece can now be
  held, and a close, whose bytes are only its 0x00, joins the slot ahead of
  it, so that the two slots of an emit stay within the packer's 64 bytes.

Three stay open (``bench_rate_shapes``):

* Escapes. The aligner queues the plain pieces around the escape decoder's
  piece in four entries and stops its input once they are full, so the
  decoder's cycles add to the tokens' cycles (the scanner is held 120
  cycles a document in the first escape shape). A ring of 12 entries in
  which the decoder's piece reserves its place met both escape shapes, but
  put the decoder's hand-off on a path that synthesis could not bring
  within the clock.
* Tokens of more than 32 raw bytes. Such a token is one piece for each 32
  raw bytes, and the scanner, aligner, hold queue, scope stack and packer
  move two pieces a cycle. The first shape passes 603 pieces for 542
  tokens, in 302 cycles with no stall at any interface.
* Two slots of more than 64 bytes. The packer takes both slots of an emit
  in one cycle only when they fit 64 bytes, 31 times a document in the
  second shape. An 88-byte chunk and an eight-word staging ring took them
  in one cycle, for 10,700 more cells, and gained nothing while the token
  cause stays.

Random and uneven documents
---------------------------

================ ===== ======= ======= ======== ==============================================
Document         Bound 62d045c fcf6522 not kept Largest term
================ ===== ======= ======= ======== ==============================================
random 0         125   164     164.0   152.9    escapes
random 1         109   145     145.0   138.9    escapes
random 2         118   160     160.0   157.0    escapes
random 3         99    146     145.8   138.8    beats
random 4         135   159     159.0   154.0    escapes
random 5         153   185     185.0   184.0    escapes
random 6         142   159     159.0   157.0    escapes
random 7         108   163     163.0   163.0    beats
random 8         113   137     137.0   138.0    escapes
random 9         154   184     184.0   182.0    escapes
random 10        124   176     176.0   173.0    escapes
random 11        144   147     147.0   145.0    escapes
random 12        130   176.8   176.8   175.0    escapes
random 13        129   161     161.0   158.0    escapes
random 14        88    120     120.0   117.0    escapes
random 15        91    117     117.0   117.0    escapes
random 16        153   170     170.0   169.0    escapes
random 17        94    125     125.0   124.9    beats
random 18        89    131.8   131.8   127.8    escapes
random 19        91    122     122.0   120.0    escapes
uneven 1         77    96.0    96.0    96.0     words (100 integers, then 1,400 bytes)
uneven 2         77    96.0    96.0    96.0     words (1,400 bytes, then 100 integers)
uneven 3         385   423.9   423.9   423.9    tokens (1,500 bytes of each)
uneven 4         387   420.4   420.4   418.0    tokens (five times 300 bytes of each)
uneven 5         460   508.0   508.0   507.0    tokens (300, 1,500, 1,500, 300 bytes)
================ ===== ======= ======= ======== ==============================================

Every random and uneven document misses (``bench_rate_steady``,
``bench_rate_uneven``). The random documents hold strings and names of up
to 100 bytes, up to four pieces each, and gained little even from the
mends that were not kept. Their stalls were not counted unit by unit.

The uneven documents show a limit that no queue of a few entries removes.
The scanner takes one 32-byte word and two pieces a cycle. In
``[1,1,...,1,"<1400 a>"]`` the 100 integers take 50 cycles for 7 words, and
the string takes 44 cycles for its 44 words, so the document takes 96
cycles where the bound, the larger of each resource's total plus 8, is 77.
To overlap the two stretches, the scanner would have to run ahead of the
pieces by the whole string, or take two words a cycle, which is a window
of 64 bytes.

Runs at fcf6522
---------------

==================================== ======== ======== ========
Runs                                 Base     ECO 1    ECO 2
==================================== ======== ======== ========
design.json's eight runs             8 of 8   8 of 8   8 of 8
rate, deep                           2 of 2   2 of 2   2 of 2
shapes, steady, uneven               0 of 3   0 of 3   0 of 3
==================================== ======== ======== ========

The benchmark document takes 130 cycles, as before. The ECO columns are
from a copy of the tree with each patch applied and ``+eco=N`` added to
every run. The shapes, steady and uneven runs fail on bounds alone.
