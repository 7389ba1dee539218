eco-r3: both ECOs on the frozen base (route-r5)
===============================================

``make eco1`` and ``make eco2`` with eight threads on route-r5, the layout
of netlist freeze, with the patches and substitutions of ``eco-r2``. The
flow gained a last step: where setup still misses on the routed wires, the
cells of the failing paths are sized, with no buffers, copies or moves, and
their nets routed again. The repair before routing aims 15 ps past zero
(``flow/eco_settings.tcl``).

========================================= ============ ============
Figure                                    ECO 1        ECO 2
========================================= ============ ============
Logic patch, cells                        16           71
New flops, joined to leaves and chains    none         4
Cells sized after routing                 24           98
Added / removed / resized / moved         19/0/26/0    89/8/102/0
Counted against 600                       45           191
Setup WNS at SS, before / after sizing    -185.8 /     -2.3 / 0
                                          -181.3 ps
Setup TNS at SS                           -96.5 ns     0
Hold WNS                                  0            0
Router violations                         0            0
Equivalence to the patched RTL            proved       proved
Scan shift                                17 of 17     17 of 17
========================================= ============ ============

Every figure is from runs made with ``THREADS=8``. ``make ecoN-equiv`` and
``make ecoN-scan-shift`` were first called with four threads, which rebuilt
the ECO layouts at that count, since the count is part of each stage's
stamp. They were then made again at eight, with no stage rebuilt.

ECO 2's miss of 2.3 ps before the sizing step lay at the end of a base path
of stage 10 (``u_number.upper_9[16]`` to a new gate in front of the result
registers). The sizing step sized 98 cells for it, more than the path
needs, because it aims 15 ps past zero on every failing end.

ECO 1's miss is the one of ``eco-r2``: lane b's separator waits for the
state after lane a. Sizing took 4.5 ps of it.

Not run: a sign-off run of either revision. Their configurations pass
``signoff validate``. Their ``[frozen]`` tables still exempt every cell
named by synthesis or repair from the placement freeze, a list to be cut to
the cells that each ECO removes or moves before its sign-off run.
