signoff-t1: sign-off timing of the first routed layout
======================================================

The sign-off command's timing checks ran on the routed layout of
``route-r1`` (RTL of ``131b100``, flow of ``65ab32e``), with fresh
extraction at SS, TT and FF, in every mode:

.. code-block:: text

   signoff run signoff/cyanite_enc.toml --only slack,electrical,clocks -j 4

Functional setup passed at every corner, and functional hold missed at FF by
0.7 ps on one SRAM address pin:

.. code-block:: text

   FAIL  slack        41 of 54 items passed, 2905 s
   fail hold/func/FF: -0.000703 ns, u_backfill.gen_bank[3].u_port.sram_addr[5]$_DFF_P_/QN
        to u_backfill.gen_bank[3].u_sram_hi.u_macro/addr_in[5]; 1 of 77590 endpoints miss
   fail setup/shift/SS: -2.9098 ns, core_rst_n to u_ring.u_core_down_sync.stage[0]$_DFF_P_/D; 2 of 77611 endpoints miss
   fail hold/shift/SS: -0.072498 ns, scan_in[0] to u_number.u_multiply.middle_1[769]$_DFF_P_/SI; 12 of 77609 endpoints miss

   FAIL  electrical   15 of 19 items passed, 2899 s
   fail slew/func/SS: 208 pins over; worst hold44307/Y 0.4257 ns (at most 0.32)
   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[0], scan_in[15], ...

=================================== ============================= ==========================================
Item                                Figure                        Cause
=================================== ============================= ==========================================
setup, func, SS/TT/FF               met
hold, func, FF                      -0.7 ps, one endpoint         SRAM address pin, repaired to the limit
setup, shift and capture            -2.9 ns, two endpoints        the test modes give the reset ports a 3 ns
                                                                  input delay on the core clock and no bound
                                                                  into the ring domain's synchronizer
hold, shift and capture             -72 ps, 12 endpoints          scan inputs reach the first SI with no
                                                                  buffer and a minimum input delay of 0
slew at SS                          425 ps against 320, 208 pins  hold buffers on long wires
port buffers                        11 scan inputs unbuffered     the stitch takes the port's net directly
=================================== ============================= ==========================================

The flow repairs hold in functional mode only, so the scan paths get no hold
repair, and the scan constraints need the same bound on the reset ports as the
functional ones. These are the next work on the layout. The figures are on a
layout two RTL fixes older than the current one.
