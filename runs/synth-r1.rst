synth-r1: trial synthesis and the window width
==============================================

The whole RTL was synthesized twice at the slow corner with the functional
constraints, once with ``WINDOW_BYTES`` at 32 and once at 16, from the same
copy of ``rtl/`` (the tree of commit ``909fae2`` with the scope stack and
packer as they stood while their first version was being finished).

============= ========= ========= =========== ===========================
WINDOW_BYTES  Cells     Registers Area (um2)  Clock estimate
============= ========= ========= =========== ===========================
32            176,736   46,998    56,588      missed by 102 ps
16            176,258   46,998    56,591      missed by 80 ps
============= ========= ========= =========== ===========================

The window width moves the size by 0.3%, because only the token scanner's
event count follows it: every unit carries 256-bit words whatever the window.
At 16 the scanner takes one token a cycle, so the benchmark document would
need about 256 cycles against the specification's 136. ``WINDOW_BYTES``
therefore stays at 32. Neither width comes near the planned 80,000
instances, so the size has to come from the units themselves (see
``place-r3``).

Per unit, the registers at 32 were: hold queue 9,090, backfill buffer 7,611,
number converter 7,183, token scanner 5,126, packer 4,800, scope stack 3,918,
aligner 3,720, classifier 2,928, ingress 1,480, ring node 1,108, egress 588.
