eco-r2: ECO patches at internal points, on route-r4
====================================================

These runs took ``make eco1`` and ``make eco2`` from the 3,153 and 1,290
instances of ``eco-r1`` to within the 600-instance limit, on the routed
database of route-r4 laid out with eight threads (the layout that
``signoff-w3`` signed off).

Cause and method
----------------

The first patches copied whole register cones, because synthesis of the
changed RTL rebuilds the logic around a changed term, so that no routed net
carries the old part of a changed function. Two changes to the method cut
this:

* The changed RTL keeps the base logic wherever the change order allows,
  and holds old terms on kept wires, which the routed base carries.
* ``scripts/eco_patch.py`` reads a substitution file (``--substitute``). Each
  line names a routed point, a cell's output pin or the routed net that is
  proved to carry a kept net of the changed netlist, and the changed
  netlist's net that its logic readers take instead. The readers that lead to
  no register on the new net's path keep the point. Every register pin is
  then compared with the changed netlist again, by words and by the SAT
  solver, and any that still differs is rebuilt as before.

ECO 2 was rewritten on these lines: ``chosen`` of the early path stays as in
the base and ``valid_q`` holds back an integer beyond int64, the tie is
rounded by clearing ``bits_10[0]`` with the base's ``halfway`` term, the
undecided round bit rides in ``zero_9``, and a new stage 1 flop in each lane
carries the 32nd digit. Five substitutions turn the readers of ``whole_2``
and ``exponent_1[0]`` of each lane and of ``low_9``. A bench that ran the old
and the new converter side by side on 1,000,000 numbers weighted towards
ties, near-ties, carries and 32-digit integers found no difference, and
found differences in each of three broken copies. That bench is not part
of the project.

Results
-------

========================================= ========== ===========
Figure                                    ECO 1      ECO 2
========================================= ========== ===========
Logic patch, cells                        15         71
New flops                                 none       4
Added / removed / resized / moved         19/1/2/0   75/7/9/0
Counted against 600                       21         84
Setup WNS / TNS at SS                     -175.6 ps  0 / 0
                                          / -112.8 ns
Hold WNS                                  0          0
Router violations                         0          0
Equivalence to the patched RTL            proved     proved
                                          (64 s)     (80 s)
Scan shift                                17 of 17   17 of 17
Bench with +eco=N                         8 of 8     9 of 9
========================================= ========== ===========

``make ecoN-count-fail`` fails on a limit of 1, as it must.

ECO 1's setup
-------------

The patch changes bit 0 of the separator at its four registers (the skid
register and the hold queue's output, for each lane). Lane a's condition
reads registers only. Lane b's reads the state after lane a, which comes
late, while the routed base reads lane b's separator early and deep in its
grammar: the worst path runs from ``u_hold.out_piece[270]`` through lane a's
new gates, lane a's grammar, ``top_a_state``, lane b's new gates and the
head multiplexer into about 445 ps of the grammar behind the separator,
where the base takes about 350 ps from ``top_a_state``. Forms tried, each
with its logic patch and its setup slack at SS:

* Separator at its registers, both lanes: 90 cells, -174.9 ps.
* The same with ``top_a_state`` kept: 15 cells, -175.6 ps.
* The same, sizing every cell on the failing paths after routing: 163
  cells resized, -144.8 ps.
* Lane b's role, fault and stop after the base grammar: no routed net
  carries the base role bit, so the points were not found.
* The close check of each lane as the point: 956 register pins still
  differed after the substitutions.
* Lane a's separator and lane b's close check as the point: 2,802 cells,
  not laid out. With lane b's fault as a second point: 2,861 cells.
* Lane a only, with the hold queue releasing a close after a comma alone
  when it would be second: 102 cells, -388.9 ps; without the kept wires,
  225 cells, -403.5 ps.

The close check of lane b is carried by one routed net (``_152781_``), but
the routed base decides lane b's close on other nets as well, so turning its
readers left 802 register pins different. The hold queue form delays the
release of the second piece behind a decode of its kind and separator, and
the rebuilt count and select logic lies nine new cells deep. ECO 1's setup
miss stays open (``eco1_routed_setup_slack``).

Weaknesses of the patch script
------------------------------

* A signal is carried by the first routed net whose word matches. Where the
  solver refuses that net, no other net with the same word is tried.
* A net whose complement alone is routed is not reused through an inverter.
* A net that is almost always 0 or 1 on random patterns, such as lane b's
  close decision, is matched only by its gate structure, so a kept wire does
  not help it.
* A ``net:`` point covers the readers of one routed net. Where the base
  computes the same decision on other nets too, the registers behind them
  are rebuilt from their cones.
