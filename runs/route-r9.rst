route-r9: the layout of three lanes with the registered group decode
=====================================================================

``make gds THREADS=8`` at commit ``45e0191`` (the RTL of ``fe24ccb``), in
which the hold queue registers the decode of each group of pieces for the
scope stack, on the ungated clock, so that the scope stack's grammar step
starts from decoded signals and not from the queue's output pieces. The
rest of the RTL is that of ``route-r8``: the scanner, aligner, hold queue,
scope stack and packer move three pieces a cycle. Flow, settings, outline,
grid and constraints are those of ``route-r7``. The checks were run on the
same build with eight threads: ``make routed-slack router-violations
check-final clock-check scan-shift equiv placed-slack check``.

Results
-------

=================================== ============ ============ ============
Figure                              route-r7     route-r8     route-r9
=================================== ============ ============ ============
Synthesized cells (registers)       164,181      227,049      226,394
                                    (40,450)     (50,853)     (50,950)
Synthesis estimate (FLOW-040)       -234 ps      -233 ps      -170 ps
Floorplan utilization (own check)   \-           66.3%        66.4%
Utilization, placed / final         58 / 59.6%   68 / 69.8%   68 / 69.7%
Final logic cells                   192,683      266,807      262,822
SLVT share                          10.0%        10.5%        10.6%
Placed setup WNS                    -18.31 ps    -13.12 ps    0
Global-route WNS before repair      \-           \-           -33.87 ps
Global-route overflow (edges)       151          303          39
Routed setup WNS / TNS              0            -44.47 ps /  0
                                                 -3.40 ns
Routed hold WNS                     0            0            0
Router violations                   0            0            0
Core clock skew, SS / FF (own)      121.0 / 67.8 74.3 / 47.9  113.9 / 59.6
Latest clock arrival at SS (own)    468.9 ps     520.8 ps     533.5 ps
Scan chains shifting                17 of 17     \-           17 of 17
Routed netlist equal to the RTL     proved       \-           proved (73 s)
=================================== ============ ============ ============

.. code-block:: text

   floorplan: utilization 62.4% of the core (cells and macros, before scan)
   FAIL: utilization 66.4% of the core (target 56 +-2)
   [INFO GRT-9010] 39 gcell edges exceed the adjusted capacity by 39 tracks; all have free tracks.
   cts: 878 port registers, 47 leaf lifts, 268 registers behind a delay buffer
   FAIL: core_clk ss skew 113.9 ps (limit 75.0)
   FAIL: core_clk ss insertion delay 439.7 ps mean, 533.5 max (limit 500.0)
   pass: core_clk ff skew 59.6 ps (limit 75.0)
   pass: SLVT 10.6% of 262822 logic cells (limit 28%), LVT 55920, RVT 179129
   equiv: PASS: routed netlist equal to the RTL

The scope stack's paths, which missed by 44.5 ps on ``route-r8``, now start
at the group decode's registers and meet setup; the layout meets setup and
hold at placement, after the tree, after global routing and after detailed
routing, and its routing is clean. The own checks that miss are each listed:
the floorplan's utilization, 10 points above the 56% from which the outline
was set at RTL freeze, since the three lanes added about 62,000 cells to an
outline that never grows; the core clock's skew and latest arrival at SS;
and 39 global-route edges one track over the kept capacity.

The netlist is frozen on this layout, and both ECOs are made on it
(``eco-r9``).
