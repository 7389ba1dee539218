route-r3: grid stacks, shift hold, useful skew and the routed repair
=====================================================================

The whole flow ran from the synthesized netlist of ``route-r2`` (the RTL is
unchanged) to GDS at eight threads, as CI runs it, on commit ``bb2ff9f``.
This is the layout that ``signoff-r2`` signs off.

Changes against route-r2
------------------------

- The power grid joins the M2 rails and the macros' M4 pins to the M9 straps
  by stacks of single cuts 0.114 um apart, at most two wide. The stacks of
  route-r2 were arrays as wide as the 0.88 um strap. They broke the deck's
  V6 spacing and M7 width rules (59,753 and 5,426 markers in 58 windows of
  ``signoff-r1``) and blocked every vertical track under the straps.
- Layout reads ``constraints/layout_scan.sdc`` after the functional SDC, so
  the scan inputs, the chains and the reset ports' test-mode hold are timed
  and repaired. Scan port buffers are kept from repair.
- Repair may resize scan flops and clock gates. They were on the dont-use
  list, so a late flop or a slow gate could not be mended.
- The clock-leaf restitch no longer ties a one-flop section's SI to its own
  QN. In route-r2 and the first runs of this round, 97 flops did that and
  14 of the 17 chains were broken. The equivalence proofs hold ``scan_en`` at
  0 and the scan shift check then ran on the placed netlist, so none of them
  saw it. The scan shift now runs on the routed netlist.
- After the tree, a clock gate whose enable misses its gating check gets a
  buffer in front of its clock pin when its registers have slack to give
  (24 gates, up to three rounds). The new post-route stage (``flow/eco.tcl``)
  repairs on the extracted wires, gives registers that miss by under 25 ps
  the same kind of delay (10 registers), and reroutes only the touched nets.
- Slew repair follows hold repair, and placement keeps a 15 ps setup margin.

Results
-------

========================= ================== =============================
Figure                    route-r2           route-r3
========================= ================== =============================
Placed setup at SS        0                  -5.85 ps (ideal clocks)
Setup after global route  (not kept)         -12.19 ps
Setup after routing       -1.79 ps           -11.65 ps
Setup after routed repair \-                 0 (TNS 0)
Hold at FF, final         -0.13 ps           0 (after routing -1.83 ps)
Hold repair after tree    8,569 cells        9,133 cells
Gate and register delays  \-                 24 + 10 buffers
Global route              504 edges over     230 edges over adjusted
                          adjusted capacity  capacity, all with free tracks
Router violations         3                  0
Antennas                  0                  0
Final cells               190,517            187,094 (14,975 taps, fill
                                             apart)
SLVT share of cells       not counted        10.6% of 185,756 logic cells
========================= ================== =============================

.. code-block:: text

   eco: before repair wns max -11.65 tns max -46.98 wns min -1.83
   eco: u_packer.u_store.late_slot_low\[7\]$_SDFF_PP0_ clocked later, ...
   eco: 10 clock delays
   eco: 66 cells new, moved or resized, 125 nets to route again
   wns max 0.00
   tns max 0.00
   wns min 0.00

The deepest remaining paths run from ``u_packer.u_store.read_word`` through
a chain of full adders to ``late_slot_low`` and ``late_slot_high``, about
700 ps of logic. Repair at placement stops 5.85 ps short of them on ideal
clocks, which stands open as ``placed_setup_slack``. The routed repair
clocks those registers later, since what they launch has 75 to 115 ps to
spare.

Global routing still puts 230 gcell edges one track over the capacity that
it keeps for detailed routing, all with free tracks left, most on M6 around
(328, 149) um in the packer's band. Detailed routing finished with no
violation. A lower placement density (0.55) made it worse (318 edges), and
routability-driven placement gave the same placement as the default.

Own checks on the final layout
------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 17 chains
   scan shift failed on chain 5 with one SI tied low, as it must
   pass: SLVT 10.6% of 185756 logic cells (limit 28%), LVT 39839, RVT 126246
   check: 0 failed
   drc_gate: 0 router violations after the last pass of build/eco/8_eco.log
   equiv: PASS: routed netlist equal to the RTL

The clock tree check measures 79.1 ps of skew at SS among the core clock's
registers with no planned delay, against its 75 ps target, and 45.3 ps at
FF. It stands open as ``clock_tree_skew``. Insertion delay is 389.6 ps mean
and 488.7 ps at the latest register at SS (limit 500).
