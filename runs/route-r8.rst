route-r8: the first layout of three lanes of pieces
===================================================

``make gds THREADS=8`` at commit ``ce4c0bb``, the RTL in which the scanner,
aligner, hold queue, scope stack and packer move three pieces a cycle, at
most two of them first pieces, the aligner's plain pieces flow past the
escape decoder, and the packer takes every slot of an emit in one cycle.
Flow, settings, outline, grid and constraints are those of route-r7.

Results
-------

=================================== ============ ============
Figure                              route-r7     route-r8
=================================== ============ ============
Synthesized cells (registers)       164,181      227,049
                                    (40,450)     (50,853)
Synthesis estimate (FLOW-040)       -234 ps      -233 ps
Floorplan utilization (own check)   \-           66.3%
Utilization, placed / final         58 / 59.6%   68 / 69.8%
Final logic cells                   192,683      266,807
SLVT share                          10.0%        10.5%
Placed setup WNS / TNS              -18.31 ps    -13.12 ps /
                                                 -0.115 ns
Global-route overflow (edges)       151          303
Routed setup WNS / TNS              0            -44.47 ps /
                                                 -3.40 ns
Routed hold WNS                     0            0
Router violations                   0            0
Core clock skew, SS / FF (own)      121.0 / 67.8 74.3 / 47.9
Latest clock arrival at SS (own)    468.9 ps     520.8 ps
=================================== ============ ============

.. code-block:: text

   floorplan: utilization 62.3% of the core (cells and macros, before scan)
   FAIL: utilization 66.3% of the core (target 56 +-2)
   [INFO GRT-9010] 303 gcell edges exceed the adjusted capacity by 303 tracks; all have free tracks.
   pass: core_clk ss skew 74.3 ps (limit 75.0)
   FAIL: core_clk ss insertion delay 429.9 ps mean, 520.8 max (limit 500.0)
   pass: SLVT 10.5% of 266807 logic cells (limit 28%), LVT 52147, RVT 186683

Routed setup misses on 160 endpoints at SS: 134 in the scope stack (worst
-44.5 ps, ``write_data`` 77, ``g_r1[..].stored`` 19, ``t0_index`` 13,
``t1_index`` 11), 24 in the aligner (worst -16.4 ps) and 2 in the packer
(-4.9 ps). The worst paths start at the hold queue's output registers and
run 28 to 30 cells through the scope stack's first grammar step:

.. code-block:: text

   Startpoint: u_hold.out_piece[540]$_DFF_P_
   Endpoint: u_scope.g_r1[2].stored[352]$_DFF_P_
        427.8  427.8   clock network delay (propagated)
               1143.3   data arrival time
        370.0 1110.7   clock network delay (propagated)
               -44.5   slack (VIOLATED)

The launch clock of the hold queue's output registers, behind their clock
gate, is 58 ps later than the scope stack's capture clock there. The
scope's grammar step reads the three lanes straight from those registers,
and its first levels find which lanes hold the group's first pieces. What
followed: the hold queue's output stage registers that decode with the
group, so that the scope stack's step starts from decoded signals.

The throughput runs pass on this RTL in all three revisions (``bench-r5``).
The layout's cell area rose with the lanes: the floorplan check's
utilization of 66.3% is 10 points above the 56% from which the outline was
set at RTL freeze, which never grows.
