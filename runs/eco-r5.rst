eco-r5: both ECOs on route-r6
=============================

``make eco1`` and ``make eco2`` with eight threads, first on a first build
of route-r6 (RTL of ``67574fc``, before the hold queue and scope stack
mends), then on the final route-r6 (RTL of ``75a4d31``). ECO 1's patch
is the one of ``eco-r4``. ECO 2's patch is rebased on the converter's wait
entries (commit ``31d2a43``), with the substitutions of ``eco-r3``.

========================================= ============ ============ ============ ============
Figure                                    ECO 1, first ECO 2, first ECO 1, final ECO 2, final
                                          build        build        route-r6     route-r6
========================================= ============ ============ ============ ============
Logic patch, cells (new flops among them) 22 (6)       165 (4)      69 (6)       103 (4)
Added / removed / resized / moved         27/0/2/0     176/29/44/0  72/11/71/0   116/29/22/0
Counted against 600                       29           220          143          138
Setup WNS at SS, routed / after sizing    0 / 0        -22.1 / 0    -283.4 /     -4.8 / 0
                                                                    -283.4 ps
Hold WNS                                  0            0            0            0
Router violations                         0            0            0            0
Equivalence to the patched RTL            proved       proved       proved       proved
Scan shift                                17 of 17     17 of 17     17 of 17     17 of 17
Solver runs out of time                   \-           2            8            1
========================================= ============ ============ ============ ============

On the final route-r6, the logic patch of ECO 1 could not prove the token
scanner's count (``u_scan.a_count[2]`` to ``[4]``) unchanged within its
solver's limits, so it rebuilt that cone on the scanner's critical path::

   eco_patch: u_scan.a_count[2]$_DFF_P_/D reads a new cone, 35 cells added for it
   eco_patch: u_scan.a_count[3]$_DFF_P_/D reads a new cone, 9 cells added for it
   eco_patch: u_scan.a_count[4]$_DFF_P_/D reads a new cone, 3 cells added for it
   eco_patch: solver: 145 folded, 18678 proved, 962 solver runs, 8 solver runs out of time; 123 s encoding, 1513 s solving, 708 s for the longest group, largest miter 447682 clauses

ECO 1 does not touch that unit, whose cone synthesis of the changed RTL maps
differently from the base's. The first run of this patch went beside the
base's whole sign-off run and a second one with only the end of that run
beside it. Both gave the same eight time-outs. The solver's limits are
wall-clock time (30 s a group, 180 s a pair), so the result can depend on
the machine's load, and the first build's ECO 2 had two time-outs with
testbench builds beside it.

ECO 2 on the final route-r6 was made alone on the machine, after the
base's sign-off run. It meets setup after sizing 12 cells on the routed
wires, and its patch rebuilds only cones of the converter and the ring's
core. An earlier start of it beside the sign-off run was stopped.

Still to do: let ECO 1's patch keep the count cone (a substitution or
longer limits for that group), and run the whole sign-off of both
revisions.
