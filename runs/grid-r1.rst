grid-r1: the cause of the static drop, and the crossing mesh
============================================================

``signoff-r2`` read a static drop of 28.0% on VDD and 34.2% on VSS on the
layout of ``route-r3``, against 3%. A trial with twice the strap metal on M8
and M9 gave 22.8% and 21.2%, so strap cover was not the cause.

Cause
-----

Sign-off's current table for VDD on ``route-r3`` has 27,028 M9 segments and
only 64 M8 segments, and 566,061 M2 and 575,382 M1 rail segments that carry
6.6 A and 4.4 A between them, summed over segments:

.. code-block:: text

   layers   segments   current summed (A)   largest (mA)
   M1-M1     575382         4.353              0.19
   M2-M2     566061         6.554              0.28
   M8-M8         64         0.010              1.61
   M9-M9      27028        12.277             15.11

The final DEF holds nine 0.88 um M8 straps, all beside the keep-out, of
about 106 planned. The grid script built the rails and their stacks to M9
first and the M8 and M9 straps in a second pass. In that pass the generator
dropped every M8 strap that met the M8 pads of the other supply's stacks,
which stood at every rail under every M9 strap, and gave no warning. The
bumps' current therefore left each feed point along one M9 strap and spread
sideways through the standard-cell rails. The floorplan check read the strap
widths from the settings, not from the layout, so it passed.

Fix
---

The grid is now a crossing mesh: the M1 and M2 rails run east to west, thin
M7 straps (0.16 um) run north to south under the M9 straps and take the rail
stacks, M8 straps (1.4 um) run east to west and M9 straps (1.4 um) north to
south, each every 4.8 um for each supply. Every connection lies where two
layers cross, so no stack passes through a strap of the other supply. The
straps are as wide as the deck's 1 um spacing for long wires allows at this
pitch. The floorplan check now measures each supply's cover of M8 and M9
from the layout. On the grid of ``route-r3`` it fails:

.. code-block:: text

   FAIL: M8 VDD straps cover 0.1% of the core (planned 33.3%)
   FAIL: M8 VSS straps cover 0.1% of the core (planned 33.3%)

Later layouts thin the rail stacks to a checkerboard and take the large
macros' stacks from the core straps (see ``route-p``), which gives back
tracks on M2 to M6 for 0.05 to 0.16 points of drop.

Make-up of the drop
-------------------

The flow's own grid analysis (``flow/ir.tcl``) split the drop into its
parts: each part was made nearly ideal in turn (a thousandth of its
resistance), and its share is the drop that went away. The parts do not add
up, because the current finds other paths when one part is made ideal; the
last column is the remainder. The own analysis reads higher than sign-off's
(34.7% against 28.0% on ``route-r3``, 2.92% against 2.35% on the first
mesh), so its shares are read as proportions. Straps are M8, V8 and M9,
with the spreading from the feed point; stacks are V2 to V7 and M3 to M7,
down to the rail or the macro pin; rails are M1, V1 and M2. Drops in mV,
power taken from sign-off's table for the first mesh (163.7 and 166.3 mW
with 2.5 mW added to each SRAM macro):

.. code-block:: text

   route-r3 (no M8 straps)           total  straps  stacks  rails   rest
   VDD worst macro (bank 1, lo)      218.6   130.1    39.8  103.4  -54.7
   VDD worst cell                    151.6    64.9    33.5  117.9  -64.7
   VDD average cell                   36.0    17.0     8.6   11.5   -1.1
   VSS worst macro (scope stack)     244.6   148.1    73.4  110.3  -87.2
   VSS worst cell                    145.4    83.3    14.4  122.6  -74.8
   VSS average cell                   34.9    20.0    11.1   14.2  -10.4

   first mesh                        total  straps  stacks  rails   rest
   VDD worst macro (scope stack)      14.7     7.5    10.5    1.3   -4.7
   VDD worst cell (north-east edge)   18.4     8.3    11.6    4.9   -6.5
   VDD average cell                    2.4     2.3     0.9   -0.3   -0.5
   VSS worst macro (scope stack)      16.2    10.1    10.9    2.1   -6.9
   VSS worst cell                     14.2     4.4     8.8    4.2   -3.1
   VSS average cell                    2.9     2.8     1.5   -0.1   -1.3

On ``route-r3`` the rails carried a third of the worst drop; on the mesh
they carry a tenth, and the worst drop sits at the small scope stack macros,
whose supply current of 10 mA each rises through their own M7 straps, and at
the north-east corner, furthest from the last row of VDD bumps.

Results
-------

=================================== =========== =========== ============
Layout                              VDD         VSS         Power
=================================== =========== =========== ============
``route-r3`` (sign-off)             28.03%      34.20%      167.1 mW
first mesh (sign-off)               2.35%       2.44%       166.3 mW
thinned stacks, patch table west    2.40%       2.60%       165.5 mW
=================================== =========== =========== ============

Each row is sign-off's ``power`` and ``ir`` checks run alone on that layout
(``--only power,ir``); the limit is 3% on each supply.
