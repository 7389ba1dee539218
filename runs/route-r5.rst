route-r5: the base at the freeze's outline, with the port registers retuned
===========================================================================

``make gds THREADS=8`` at commit ``6d73d36``, the layout on which the netlist
is frozen. It mends the two checks that ``signoff-w3`` failed on route-r4.

Changes
-------

* The core is fixed at the outline of RTL freeze, 406.134 x 254.340 um in a
  die of 410.238 x 258.660 um (106,112 um2), instead of being sized from the
  synthesized area, which had grown by the throughput changes.
* After the tree, the stream port registers are tuned to the mean clock
  arrival of all the core clock's registers at SS, the reference of the port
  budgets (``mean_clock_arrival core_clk ss``), where route-r4 had centred
  them on their own mean. A leaf that clocks a late port register takes its
  clock from one buffer higher, and a clock gate is lifted instead where the
  leaf hangs on one. Port registers that then come early go behind a delay
  buffer.
* An SRAM's clock buffer now taps a branch of the macro's own clock. A first
  build of this layout had hung ``u_number.u_table_0`` on the ring clock,
  because the nearest register to its clock pin was a ring register. ECO 2's
  patch script caught it, as it found the macro's clock pin to differ from
  the base netlist's; the build was not signed off or proved. The rebuilt
  layout is proved equal to the RTL.

The first try at the port registers moved each late register onto the net
above its leaf, four rounds in a row. That loaded the nets above until the
port registers arrived at 412 to 704 ps, so it was dropped for the leaf
lifts.

Results
-------

.. code-block:: text

   cts: port registers round 0, 43 leaves lifted or registers delayed, arrival 407.6 to 471.7 ps about the clock's mean of 417.2
   cts: port registers round 2, 5 leaves lifted or registers delayed, arrival 375.6 to 461.7 ps about the clock's mean of 417.2
   cts: port registers round 3, 216 leaves lifted or registers delayed, arrival 407.4 to 430.1 ps about the clock's mean of 417.8
   cts: 878 port registers, 63 leaf lifts, 216 registers behind a delay buffer

=================================== ============ ============
Figure                              route-r4     route-r5
=================================== ============ ============
Die area                            107,606 um2  106,112 um2
Utilization, placed / final         56.8 / 57.9% 57.5 / 58.8%
Final logic cells                   187,480      187,836
SLVT share                          11.9%        11.1%
Global-route overflow (edges)       179          123
Routed setup / hold WNS             0 / 0        0 / 0
Router violations                   0            0
Scan shift                          17 of 17     17 of 17
Equivalence to the RTL              proved       proved
Core clock skew, SS / FF (own)      52.0 / 28.8  131.2 / 78.4
Latest clock arrival at SS (own)    497.9 ps     506.2 ps
=================================== ============ ============

The own clock tree check fails (``clock_tree_skew`` in ``signoff/pending``).
The earliest sinks are now clock gates of the scan and ingress units at
215 to 221 ps, whose clock pins the lifts moved up, and the latest are
backfill bank 4's registers at 506 ps. The same build with route-r4's port
tuning (a trial in a clone of this commit) gave a skew of 66.6 ps but a
latest arrival of 507.1 ps, and its port registers lay 30 ps above the mean
at the tree step, so the smaller outline alone takes the tree past the own
500 ps limit.

A group run of sign-off's clocks and goals checks on this layout was still
running when the record was written. No whole sign-off run has been made on
route-r5.
