bench-r4: the throughput bound summed over 64-byte stretches
============================================================

The interface now states the throughput bound as a sum over 64-byte
stretches of the JSON text, each stretch taking the largest of its counts
(Interface, Throughput), and the bench computes each document's bound that
way: it walks the expected BSON along the tokens to give each token its
bytes, and fails where the walk and the tokens disagree. Every figure is
from ``make rate``'s five runs at commit ``2389692``, built with Verilator,
in cycles a document on ``m_axis`` (``s_axis`` within 0.6 cycles), for the
base and, with each ECO's patch applied to the RTL and ``+eco=1`` or
``+eco=2``, for both ECO revisions. The three revisions gave the same
cycles, to within 0.6 cycles on the long-integer shape, and the same
bounds. The RTL is that of ``bench-r3``.

Before the shapes run starts the engine, it bounds a 105-byte document
worked by hand (14 cycles, 13 over the whole text) and, with
``+cut_bson=2``, fails in the BSON walk, as it must.

Shapes
------

========================================================= ===== ===== =======
Shape                                                     Whole Bound Cycles
========================================================= ===== ===== =======
``[[1.5,2.5,3.5],...]`` x100                              308   308   301.0
``[1.5,2.5,[],...]`` x100                                 209   215   201.9
``[{"a":1.5},...]`` x100                                  209   215   202.0
``[[12345678901234567890,2.5],...]`` x60                  129   135   122.0
``[1.5,1.5,1.5,[],...]`` x80                              248   248   241.0
``[1.5,2.5,3.5,...]`` x100                                308   308   300.0
``[[],...]`` x100                                         208   208   103.0
``[[1,2,3],...]`` x100                                    259   259   252.0
``["<40 a>",1,1,1,1,1,1,1,1,...]`` x60                    279   279   302.0
``["<60 a>",1,1,1,1,1,1,1,1,...]`` x60                    279   302   331.9
``[{"name":"<60 n>"},...]`` x100                          258   258   257.7
``[{"name":"<60 n>","a":1,"b":2,"c":3},...]`` x60         309   332   335.0
``["\n\t\n\t",1,1,1,1,1,1,1,1,...]`` x60                  308   322   391.5
``["\u00e9\n\t",1,2,3,4,5,6,...]`` x80                    328   341   361.4
========================================================= ===== ===== =======

Whole is the bound with every count taken over the whole document, as
before. Five shapes still miss, for the causes in ``bench-r3``: a token of
more than 32 raw bytes takes a lane of its own for each further 32 bytes
while the stages move two pieces a cycle, the packer splits two slots of
more than 64 bytes over two cycles, and the aligner stops its input behind
the escape decoder.

Random and uneven documents
---------------------------

- Steady run (``+seed=11``): all 20 documents within their bounds, 117 to
  185 cycles against bounds of 132 to 200, at 86% to 95% of them; the
  escape count leads the most stretches in 15 of the 20. Over the whole
  document, the same documents missed by 2% to 51% (``bench-r3``).
- Uneven run (``+seed=12``): all five within their bounds: 96 against 103
  and 96 against 102 for 100 integers and a 1,400-byte string in either
  order, 423.9 against 431, 420.4 against 426 and 508.0 against 512.
- Mixed (``+test=rate``): worst document at 97% of its bound; deep: worst
  at 98%. The workload's documents are bounded at 137 cycles (136 over the
  whole document) and take 130.

The steady and uneven runs' open items were removed from the pending list;
the shapes' item stays, with these figures.
