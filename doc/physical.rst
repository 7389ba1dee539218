Clocks, modes and floorplan
===========================

Clocks
------

=========== ========= ================================ ===========================
Clock       Period    Source                           Units
=========== ========= ================================ ===========================
core_clk    0.7407 ns port, middle of the north edge   all but the ring node
ring_clk    10 ns     port, north edge                 ring node
=========== ========= ================================ ===========================

The two clocks are asynchronous. Every signal that crosses between them goes
through a two-flop synchronizer (``sync_bit``), as a Gray-coded FIFO pointer,
or as data held stable under a synchronized handshake. The constraints bound
each crossing to one core period by ``set_max_delay -ignore_clock_latency``,
with no hold check, and never cut it. The core clock tree reaches the SRAM
clock pins and the registers alike, so the macros are timed as registers of
the same tree.

Modes
-----

======= ======= ========= ============================================
Mode    scan_en test_mode Clocks
======= ======= ========= ============================================
func    0       0         as above
shift   1       1         both at 10 ns, scan chains shifting
capture 0       1         both at 10 ns, reset synchronizers bypassed
======= ======= ========= ============================================

Setup uncertainty is 22 ps and hold uncertainty 10 ps in every mode. Cells and
nets are derated by 5% early and late, and the SRAM macros, which have only a
typical timing view, by 10%. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF.

Resets
------

Both resets are active low at the port and asynchronous. Each is sampled by
a three-flop synchronizer (``reset_sync``) in its own domain and used as a
synchronous reset, because the kit's scan flops have no asynchronous reset.
In test mode the synchronizers are bypassed, so the ports act directly. The
tester changes a reset port only while both clocks are stopped, so in the
test modes the resets are timed like the functional ones: bounded to one core
period from the port, with no hold check. The crossing logic in both domains
is reset by either reset. The minimum lengths and what each reset alone does
are given in :doc:`interface`.

Scan
----

Every flop is a scan flop. The sixteen core chains (``scan_in[15:0]`` to
``scan_out[15:0]``) and the ring chain (``scan_ring_in`` to
``scan_ring_out``) are stitched by placement after the first global
placement, and no chain ends on a synchronizer's first stage. Every clock
gate takes ``scan_en`` as its test enable, so the gated registers shift.

Timing budget at SS
-------------------

================================ =====================================================
Path                             Budget
================================ =====================================================
register to register             about 557 ps of logic and wire (about 14 LVT levels)
                                 after 90 ps scan-flop clock-to-Q, setup, 22 ps of
                                 uncertainty and 5% derate
SRAM read to register            about 418 ps after the macro's 240 ps clock-to-Q
                                 with its 10% derate
register to SRAM input           about 528 ps before the macro's 55 ps setup with
                                 derate, and one or two hold buffers at FF
s_axis inputs                    300 ps outside, so they meet a register near the pins
s_axis_tready                    300 ps outside, so it comes from a register
m_axis outputs                   370 ps outside, so they come from registers near the
                                 pins
m_axis_tready                    370 ps outside, so it feeds only the egress skid buffer
ring ports                       4 ns outside on a 10 ns clock
crossings and reset inputs       at most 0.7407 ns by set_max_delay
================================ =====================================================

Port delays count from the mean clock arrival at the registers, so the
clock tree's insertion delay is not charged to the ports.

Clock trees
-----------

The core clock enters at the middle of the north edge and its tree reaches
the registers and the SRAM clock pins alike. The SRAMs are taken off the
clock while the tree is built and are then hung on the register tree, each
on a buffer of its own that is sized and moved until the macro is clocked
about 5 ps ahead of the mean of the registers that it reads from and writes
to. The ring clock has a tree of its own.

Clock gates sit high in the tree, ahead of the registers that they feed, so
an enable has about 200 ps less time than a register's data. After the tree
is built, a gate whose enable misses its gating check is clocked later by a
buffer in front of its clock pin, when the registers behind it have the
slack to give (24 gates on the current layout, up to three buffers each). The
post-route repair does the same for a register whose data misses by under
25 ps, and for the gates again (10 registers on the current layout). These
planned delays are named ``gate_clock_delay_*`` and ``eco_clock_delay_*``.

The tree builder aims at 30 ps of skew. Clock gates sit inside the tree, so
the registers behind them are clocked later than their neighbours, and the
skew between all of a clock's registers comes out larger after routing. The
project's clock tree check (``make clock-check``) measures it on the final
layout with extracted wires, at SS and FF, over the clock pins of every
register and SRAM. The insertion delay is the latest arrival, and the skew
is the latest arrival among the registers with no planned delay minus the
earliest arrival.

=================================== ========================
Item                                Limit at SS and FF
=================================== ========================
Skew                                75 ps
Insertion delay (latest arrival)    500 ps
=================================== ========================

The skew limit is about a tenth of the core period. The insertion limit
keeps the 5% on-chip variation of the tree under 25 ps on each side before
the common part of the tree is credited back. The check also prints the
timer's own skew figure, taken between the two ends of each path and
including the clock gates' own clock pins, and does not judge it.
``CLOCK_CHECK_MAX_SKEW`` and ``CLOCK_CHECK_MAX_INSERTION`` set the limits in
ps, and ``make clock-check-fail`` shows the check failing at a 1 ps skew
limit.

Floorplan
---------

The data flows from west to east: the input macros beside the ``s_axis``
pins on the west edge, the classifier, token scanner, aligner and hold queue
next, then the number converter's column with its three table macros on the
north edge above the multiplier, and east of it the backfill buffer's sixteen
macros in two rows of eight on the north and south edges. The scope stack,
packer, patch engine, patch table and egress sit in the middle band between
the two rows, so the packer's read and write trees into the banks stay short,
and the ``m_axis`` pins are on the east edge. The register ring, the clocks,
the resets and the test ports have their pins on the north edge.

The 24 by 24 um keep-out for the chip's process and thermal monitor is
centred at 40% of the core width from the west edge and 25% of the height
from the south edge, in the south part of the converter's column. It blocks
placement and M1 to M4.

The backfill macros face each other in pairs, so the channels between them
carry the bank logic. The channels are narrower than the 14 um at which rows
beside a macro get taps from the stock tap command, so the floorplan script
puts taps into every channel row and keeps macro halos at 2 um. Every macro is
placed R0 or MY, with its pins (all on one vertical edge, on M4) toward the
logic it serves.

Signals route on M1 to M7. M8 and M9 carry the power grid, and thin M7
straps under the M9 straps take the stacked vias from the standard-cell rails
and the macros' M4 supply pins. The chip feeds each supply through bumps every
50 um in each direction, the two supplies offset by 25 um, and sign-off feeds
the grid at those points only.

Each level of the grid runs across the one below it: the M1 and M2 rails run
east to west, the M7 straps north to south, the M8 straps east to west and the
M9 straps north to south. Every connection therefore lies where two layers
cross, and no stack passes through a strap of the other supply. M8 and M9
spread a bump's current in both directions before it goes down.

==================== ============================== ==========================
Layer                Use                            Width and pitch (each supply)
==================== ============================== ==========================
M1, M2               standard-cell rails            0.018 um, every row
M3 to M6             signals, single-cut stacks     \-
M7                   signals, straps under M9       0.16 um every 4.8 um
M8                   horizontal straps              1.4 um every 4.8 um
M9                   vertical straps, feed points   1.4 um every 4.8 um
==================== ============================== ==========================

The M8 and M9 straps are as wide as the deck's spacing to a 1 um gap allows at
this pitch, and cover 29.2% of each layer for each supply. Stacks are single
cuts at the deck's via pitch of 0.114 um. A rail rises at every second strap
of its supply, in a checkerboard from one rail to the next, so a stack column
takes a quarter of the horizontal tracks that cross it on M2, M4 and M6
instead of half; each rail piece keeps its first and last stack. The large
macros take their stacks from the core straps that cross them. The scope stack
and patch table macros, which are one or two core straps wide, have M7 straps
of their own every 1.2 um.

The grid's cost to signals is on M7 a strap of 0.16 um, which with its spacing
takes about 4 of the 75 tracks in each 4.8 um, and on M3 to M6 one track at
each stack.

The drop is sign-off's IR check on ``route-r6`` in the whole run
``signoff-w11`` (see the runs table): at 165.6 mW, with 2.5 mW added to each
SRAM macro's own power, it is 2.42% on VDD and 2.61% on VSS against the
limit of 3%, both worst at the scope stack's odd macro (2.62% on VSS on
``route-r5``). ``route-r9`` has the same grid and has not been checked. On ``route-r4`` it
was 2.55% on each supply, with the worst VDD drop at the north-east corner,
furthest from the last row of VDD bumps, and the worst VSS drop at the scope
stack macros. See the run records for the split of
the drop into the feed, strap, stack and rail parts.

.. include:: units/outline.rst
