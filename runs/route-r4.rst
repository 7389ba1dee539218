route-r4: the layout after the RTL changes and the new grid
===========================================================

Commit ``a649c04``, built from a clean checkout by ``make signoff`` with
eight threads (the flow to GDS took about seven minutes). It is the first
layout of the RTL after its three throughput changes (scope stack, aligner,
backfill patch engine) and of the flow changes of ``grid-r1`` and
``route-p``.

.. code-block:: text

   FLOW-040  161308 cells, 39074 of them registers, area 54099.5
   cts: 878 port registers, 0 moved (434.2 to 448.4 ps about a mean of 436.7)
   cts: 35 gate clock delays
   GRT-9010  179 gcell edges exceed the adjusted capacity by 179 tracks; all have free tracks.
   GRT-9011  Tightest area (339.7, 112.9) (342.0, 115.1) um: 108% of what detailed routing can fill
   eco: before repair wns max 0.00 tns max 0.00 wns min 0.00
   drc_gate: 0 router violations
   pass: SLVT 11.9% of 187480 logic cells (limit 28%)
   info: utilization after placement and repair 57.9%

================================== ==================== ====================
Figure                             route-r3             route-r4
================================== ==================== ====================
Synthesized cells (registers)      156,606 (37,855)     161,308 (39,074)
Final logic cells                  185,756              187,480
Setup after placement (SS, ideal)  -5.85 ps             0
Setup and hold after routing       0, 0                 0, 0
Global route overflow              230 edges            179 edges
Router violations                  0                    0
Clock skew at SS / FF (own check)  79.1 / 45.3 ps       52.0 / 28.8 ps
Latest clock arrival at SS         488.7 ps             497.9 ps
SLVT share                         10.6%                11.9%
Scan chains shifting               17 of 17             17 of 17
================================== ==================== ====================

The latest clock arrival of 497.9 ps leaves 2.1 ps under the own 500 ps
limit: it belongs to a register behind a planned delay in the north-east
banks. ``make signoff``'s final-layout check failed on this layout with the
check as it stood at ``a649c04``: a hold buffer in front of one macro of
bank 7's pair hid the address that the two macros share, so the check found
seven pairs. The check now traces the address through buffers and hold
buffers (commit ``12299a1``) and passes on this layout. The layout's
sign-off is ``signoff-w2``.
