eco-r6: both ECOs on the final route-r6, with kept registers and sizing rounds
==============================================================================

``make eco1`` and ``make eco2`` with eight threads on the final route-r6
(RTL of ``75a4d31``), at commit ``f732edd``. Two changes since ``eco-r5``:

* The logic patch takes a list of kept registers (``eco/ECO.kept``, commit
  ``7c9e36b``). A pin of a listed register whose proof runs out of solver
  time keeps its routed cone, where ``eco-r5`` rebuilt it from the new
  netlist. ECO 1 lists the token scanner's count, ``u_scan.a_count``. The
  equivalence proof of the patched layout against the changed RTL decides
  such a pin.
* The sizing on the routed wires repeats, up to three rounds, while setup
  misses and the last round gained (commit ``ac71e56``).

========================================= ============ ============
Figure                                    ECO 1        ECO 2
========================================= ============ ============
Logic patch, cells (new flops among them) 22 (6)       103 (4)
Pins kept by the list                     2            \-
Solver runs out of time                   3            1
Added / removed / resized / moved         25/0/137/0   116/29/22/0
Counted against 600                       162          138
Setup WNS at SS after routing             -33.83 ps    -4.79 ps
after sizing round 1                      -4.82 ps     0
after sizing round 2                      -4.58 ps     \-
after sizing round 3                      -4.58 ps     \-
Hold WNS                                  0            0
Router violations                         0            0
Equivalence to the patched RTL            proved       proved
Scan shift                                17 of 17     17 of 17
========================================= ============ ============

ECO 1
-----

The patch now leaves the scanner's count alone::

   eco_patch: u_scan.a_count[2]$_DFF_P_/D keeps its routed cone: no proof in time, and the register is listed as kept (u_scan.a_count*)
   eco_patch: u_scan.a_count[3]$_DFF_P_/D keeps its routed cone: no proof in time, and the register is listed as kept (u_scan.a_count*)
   eco_patch: 0 register, clock gate and macro pins read something new, 0 clock pins move, 0 outputs change
   eco_patch: solver: 89 folded, 18639 proved, 956 solver runs, 3 solver runs out of time; 115 s encoding, 871 s solving, 667 s for the longest group, largest miter 447682 clauses

Its 22 cells are those of the first build of route-r6 in ``eco-r5``. The
equivalence tool proves the routed netlist equal to the patched RTL
(``make eco1-equiv``: exit 0 after 91 s, 6.6 GB at most), the kept cone
included.

Setup misses in the own timing. The one path that misses runs from the
hold queue's output register ``u_hold.out_piece[265]`` (bit 0 of lane a's
separator) through the patch's gate ``eco1_cell_6`` (OAI21, 11.5 ps) into
the scope stack's entries::

   u_hold.out_piece[265]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   45.91  454.34
   rebuffer37015/Y (BUFx6f_ASAP7_75t_SL)                    20.21  474.54
   _199729_/Y (INVx5_ASAP7_75t_SL)                           7.30  481.84
   eco1_cell_6/Y (OAI21x1_ASAP7_75t_SL)                     11.46  493.30
   ... 21 more SLVT cells ...
   u_scope.entry[3][34]$_DFFE_PP_/D                                1062.51
   slack (VIOLATED)                                                  -4.58

Every cell on it is SLVT. The first sizing round took setup from -33.83 ps
to -4.82 ps (138 cells), the second to -4.58 ps (5 cells), and the third
sized nothing, so the flow stopped there. The miss is listed as
``eco1_routed_setup_slack``.

Sign-off's timing of the same layout, run alone as
``signoff run signoff/cyanite_enc_eco1.toml --only slack,electrical -j 4``
(1,576 s, beside ECO 2's logic patch), passes both checks: the same path is
its worst at +2.2 ps (``setup_slack_ns=0.002189``), and hold is +5.9 ps. Its
check ``--only equiv`` (165 s) leaves four registers undecided::

   ERROR equiv        5 of 6 items passed, 165 s
           error registers: 4 of 40456 registers' next states are undecided: u_scan.a_count[1], u_scan.a_count[2], u_scan.a_count[3], u_scan.a_count[4]

Synthesis of the changed RTL maps the 32-input population count of the
scanner to another adder tree than the base's, and the layout keeps the
base's. ECO 2 meets the same at sign-off since release 1.0. The row
``cyanite_enc-eco1:equiv:registers`` lists it as a tool limit, and the
equivalence tool's proof stands in.

ECO 2
-----

The same scripts gave the same patch and layout as ``eco-r5``: the same
103 cells, the same 29 removed and one moved cell, and setup met after
sizing 12 cells in the first round. A whole sign-off run of ECO 2 started
at ``d43003a`` was stopped after about 15 minutes, because its frozen check
failed on the except list of release 1.0's layout (29 changes unlisted, 22
names that match nothing). Its equivalence check had by then left
``u_scan.a_count[1]`` to ``[4]`` undecided again (4 of 40,454), under its
row. With the new list, ``signoff run signoff/cyanite_enc_eco2.toml --only
frozen`` passes (11 of 11 items, 284 s, at ``87ebcc5``)::

   PASS  frozen       11 of 11 items passed, 284 s
           note: placement: frozen.except allows 30 changes
           note: clock_tree: frozen.except allows 6 changes

Sign-off's timing of ECO 2 on the same layout
(``signoff run signoff/cyanite_enc_eco2.toml --only slack,electrical -j 4``
at ``87ebcc5``, 1,733 s, beside sign-off's function checks of the base)
passes both checks: setup +22.6 ps at SS in func and +198.8 ps in shift and
capture, hold +5.8 ps at FF::

   PASS  electrical   19 of 19 items passed, 1728 s
   PASS  slack        54 of 54 items passed, 1733 s
   figures: period_ns=0.7407 setup_slack_ns=0.02256 hold_slack_ns=0.005846

Frozen lists
------------

``scripts/frozen_changes.py`` lists the removed, moved and added cells of an
ECO layout against the base's final DEF, in the form of the sign-off
configuration's except list, and both lists were written from it (commit
``f732edd``): ECO 1 31 sized and moved cells and 6 registers, ECO 2 29
removed cells, one sized and moved cell and 4 registers. It stops with
FAIL on a DEF with no complete COMPONENTS section or a component line it
cannot read, which was seen on two broken files.

Views
-----

``make views-eco1`` and ``make views-eco2`` wrote each revision's views
from its routed database, one session a corner, and their own check
passed for both.
