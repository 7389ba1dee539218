place-r3: placement after the size cuts
=======================================

The units were cut for size (backfill buffer by half, hold queue and number
converter by a quarter of their registers, the classifier by a stage), the
escape decoder was rebuilt to take one escape a cycle, and the reset bypass
was rebuilt from kit gates. The flow then ran on the RTL of commit
``1f2e3b7`` with five threads.

============================= =====================
Figure                        Value
============================= =====================
Synthesized cells             158,480 (37,806 registers)
Core                          406.62 x 254.34 um (1.599)
WNS / TNS at SS               -145.1 ps / -116.0 ns
============================= =====================

Synthesis reported that one path missed the clock by far:

.. code-block:: text

   [FLOW-040] 158480 cells, 37806 of them registers, area 53460.5; the clock of 741 ps
   is missed by 442 ps, at core_clk

When one path misses by that much, synthesis relaxes the whole clock and
spends the rest of the design's slack on area. The placed design then failed
in every unit, on paths that are simple when built for speed:

========== ========== ==============================================================
Unit       Worst (ps) Path
========== ========== ==============================================================
u_align    -150.3     escape decoder work buffer, one escape decoded and moved a cycle
u_packer   -142.6     end queue into the late slot bytes
u_scan     -131.8     pending end into the token count (full-adder chain)
u_number   -123.4     product's high row into the lower sum
u_scope    -121.1     input pair into the stack window
u_hold     -115.6     early result into the input ready
u_backfill -100.3     queue fetch stage into the fetch pointer
u_ring     -14.8      32-bit drop counter, built as a ripple of OR gates
========== ========== ==============================================================

The cause is the escape decoder's single-cycle decode and move, which is being
split into two stages. Its fix has to come first, since the other paths were
built slow by the relaxed clock rather than being too deep.
