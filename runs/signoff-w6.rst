signoff-w6: whole sign-off run of ECO 2
=======================================

``make signoff SIGNOFF_REVISIONS=eco2 THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_RECORD=--record`` ran in the working checkout at commit ``ea9f669``
(ECO 2 of ``eco-r3`` on route-r5), whose build held the base and ECO 2 as
``eco-r3`` made them, so no stage was rebuilt. The own checks of ECO 2
passed: layout and count (191 instances), the count's failing twin on a
limit of one, the equivalence tool's proof of the routed netlist against the
patched RTL, scan shift through 17 chains and routed slack. The whole run of
the sign-off command started at 15:19 and ended at 17:24, after 2 hours
5 minutes.

.. code-block:: text

   SIGNOFF FAIL cyanite_enc-eco2 (not signed off): 27 passed; failed: equiv;
   open: clocks; not applicable: antenna, rebuilt, levels, faults, record
   ERROR equiv        5 of 6 items passed, 1376 s
           error registers: 4 of 39078 registers' next states are undecided:
           u_scan.a_count[1], u_scan.a_count[2], u_scan.a_count[3], u_scan.a_count[4]
   OPEN  clocks       21 of 24 items passed, 7456 s
           fail port_skew/func/SS/core_clk: 0.046896 ns (at most 0.037035),
           u_ingress.main_data[238]$_DFF_P_/CLK at 0.3436, mean 0.3905;
           201 of 878 port registers over [open: ECO 2 keeps route-r5's clock tree, ...]
   PASS  frozen       11 of 11 items passed
   PASS  goals        4 of 4 items passed
           pass eco_cells 206 (at most 600)
           pass cells_added 89 (at most 600)

Pending rows
------------

This is the first whole run in which a pending row was read: the port skew,
which ECO 2 keeps with the frozen clock tree, counted as open. The key must
name the configuration's ``name`` (``cyanite_enc-eco2``), not its file. A
frozen group run of ECO 1 with a bad ``except`` entry had shown that first
(5 minutes, the failed item printed ``[open: ...]`` under the key
``cyanite_enc-eco1:frozen``). The ECO 1 row of ``signoff-w5`` had been keyed
by the file's name, so it could not have counted. Both ECO rows now use the
configuration's name.

Equivalence
-----------

The sign-off command proves the routed netlist against ``files.synth``,
which for an ECO revision is the synthesized netlist of the changed RTL. Four
bits of the token scanner's count stay undecided after its solver's last
pass at 50,000 conflicts. ECO 2 does not touch the token scanner. Synthesis
of the whole changed RTL maps that counter's logic differently from the
base's synthesis, whose structure the routed ECO netlist keeps, and the
proof of the two forms runs out of conflicts. The base (``signoff-w4``) and
ECO 1 (``signoff-w5``) proved the same registers, because their netlists
share the structure. Group runs of the check alone, with patience 6 and 12
in a scratch copy of the configuration, ended after 168 s and 180 s with the
same four registers undecided, so more time does not settle them. The
equivalence tool proves the routed ECO 2 netlist equal to the patched RTL
(``make eco2-equiv``), and that proof stands in. The miss is listed as a
``tool:`` row in ``signoff/pending``.

Results
-------

Every other check passed. Setup slack is +16.6 ps at SS and hold slack
+4.2 ps at FF in every mode. Static drop is 2.42% on VDD and 2.62% on VSS.
Coverage is 98.72% of lines and 98.37% of branches. The bench ran 9 of 9 runs
with ``+eco=2``, and gatesim passed on both netlists from four start states.
The frozen check passed with the exact exceptions, and the die area goal was
met. The sign-off command counts 89 cells added, 8 removed, 102 resized and
15 moved, which is 206 against 600. The project's own count is 191, with
moved cells that were also resized counted once.

Mutants passed at 86.7% of all (26 of 30) and 90% of control (18 of 20).
The draw on ECO 2's RTL left two survivors that the base's draw does not
have:

========= ===================================================================
Survivor  Fault
========= ===================================================================
1 (all)   ``number_scan.sv``: the sticky term of a 32nd digit
          (``digit_32 & ~is_zero[31]``) with ``~is_zero[31]`` stuck at 1
20 (all)  ``backfill_queue.sv``: ``open_start[8]`` stuck at 0, caught on the
          base and ECO 1 by ``+test=mixed +seed=2``, which plays the same
          documents with ECO 2's shorter doubles
========= ===================================================================

The other survivors, 24, 29, 91 and 105, are those of the base.

Commit ``66c0057`` adds vectors for both. The numbers set gains 32-digit
integers that end in 13 zeros, chosen so that a false sticky bit from the
32nd digit turns an exact tie into a round-up or a binary64 into text. The
mixed set gains documents that open while the size patches of eight closes
in one bank are still queued, with patch numbers where bit 8 of the queue's
pointers is set. Each fault, applied by hand to a patched copy, fails one
ECO 2 run (``numbers`` and ``mixed``), and the base, ECO 1 and ECO 2 runs
pass without it. A group run of the function checks of ECO 2 at that commit,
``func-e2`` (``--only design,bench,coverage,mutants``, 19 minutes for the
mutants), then caught both:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1143 s
           pass all: 93.333 % (at least 85), 28 of 30 caught
           pass control: 90 % (at least 70), 18 of 20 caught

The survivors left are 24, 29, 91 and 105, as in the base.

Memory and time
---------------

The used memory, sampled every 30 s, peaked at 32.2 GiB at 16:16. At that
moment the sign-off command held 17.3 GiB, two timing audits of the capture
mode 5.6 and 4.1 GiB, and the power check 4.1 GiB.

=========== ========= =========== =========
Check       Ended (s) Check       Ended (s)
=========== ========= =========== =========
lock        0         slack       3545
size        65        macros      3596
structure   144       power       3847
placement   186       rtl         4082
design      332       ir          4195
frozen      516       lvs         5607
equiv       1376      drc         5824
grid        1478      mutants     6324
crossings   1509      routing     6653
bench       2640      exceptions  7455
coverage    2679      clocks      7456
gatesim     3466      constrained 7456
parasitics  3536      sdc         7457
electrical  3537      goals       end
corners     3545
=========== ========= =========== =========

The clock and constraint audits ended last, about 13 minutes after the
routing check.

Rerun with the tool row (signoff-w7)
------------------------------------

The same target ran again at commit ``f664c60``, which adds the ``tool:``
row for the four undecided points. The equivalence check then ended open
after 652 s, with the same four registers:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 652 s

The run was stopped after 28 minutes, once the vectors in ``tests/cases``
had been written again under it for the better tests of the two survivors
above. Its bench, coverage and mutant checks would have read a mix of old
and new vectors, so it gives no other figure and no verdict.

Equivalence check tried again
-----------------------------

A run of the equivalence check alone (``--only equiv``, its own output
folder) at commit ``9ca0e4b``, with the same sign-off command, ended open
after 149 s on the same four registers, so the ``tool:`` row stands:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 149 s
           error registers: 4 of 39078 registers' next states are undecided:
           u_scan.a_count[1], u_scan.a_count[2], u_scan.a_count[3],
           u_scan.a_count[4] [open: tool: ...]
