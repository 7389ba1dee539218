signoff-r3: sign-off's slack and electrical checks on route-r7
==============================================================

``signoff run signoff/cyanite_enc.toml --only slack,electrical -j 4`` on
the final layout of ``route-r7``, at commit ``fcf6522``. It took 37 minutes
with the function checks and bench builds beside it. The verdict is SIGNOFF
PARTIAL, since the other checks were left out: route-r7 has had no whole
run.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2248 s
   figures: period_ns=0.7407 setup_slack_ns=0.012939 hold_slack_ns=0.007065
   setup/func/SS pass 0.012939 ns (at least 0), u_number.u_multiply.low_lower[2]$_DFF_P_/QN to u_number.fail_9$_DFF_P_/D
   hold/func/FF pass 0.007065 ns (at least 0), u_scope.entry[4][39]$_DFFE_PP_/QN to u_scope.r1_a[355]$_DFF_P_/SI
   setup/shift/SS pass 0.22422 ns (at least 0), core_rst_n to u_scan.next_events[31]$_SDFFE_PP0P_/D
   electrical pass, 2241 s

===================================== ============== ==============
Figure                                route-r6       route-r7
                                      (signoff-w11)  (signoff-r3)
===================================== ============== ==============
Setup at SS, functional mode          +27.3 ps       +12.9 ps
Hold at FF                            +5.9 ps        +7.1 ps
Shift and capture setup at SS         +215.3 ps      +224.2 ps
Slew, capacitance, port buffers       met            met
===================================== ============== ==============

The worst setup path at SS runs inside the number converter, from the
multiplier's low product into ``u_number.fail_9``, the endpoint that
placement missed by 18.31 ps on estimated wires (``placed_setup_slack``).
