place-r1: first placement of the real RTL
=========================================

The flow ran from synthesis through placement on a copy of the RTL taken
while the scope stack and packer were being finished (between commits
``9794ad4`` and ``909fae2``), with four threads.

============================= =====================
Figure                        Value
============================= =====================
Synthesized cells             175,410 (47,579 registers)
Core                          420.55 x 262.44 um (1.602)
Utilization                   55.3% after scan, 56.6% placed
WNS / TNS at SS               -147.8 ps / -204.0 ns
SLVT share                    4.8% of the logic area
Scan                          16 chains of about 2,940 flops, ring chain 497
Run time                      synthesis 35 s, placement 81 s
============================= =====================

Every one of the ten worst paths ran from the packer's staging read word into
its slots:

.. code-block:: text

   -147.79  u_packer.u_store.read_word[5] -> u_packer.u_store.g_slot[0].stored_data[10]
   -141.73  u_packer.u_store.read_word[5] -> u_packer.u_store.g_slot[2].stored_data[126]

The packer's accept signal selected every 256-bit slot mux. The staging ring
was rebuilt with four slots whose positions and kept bytes are registered a
cycle early, so the accept drives only the clock-gate enables. The next run
on the committed tree (place-r2) placed with no negative slack.
