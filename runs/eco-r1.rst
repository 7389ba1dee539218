eco-r1: first functional ECO runs
=================================

``make eco1`` and ``make eco2`` ran on a routed database of the RTL and flow
of commit ``a649c04`` (route-r4's, whose synthesis gives the same netlist),
laid out with four threads rather than the eight of ``route-r4``, before
netlist freeze. Each applies its patch from ``eco/`` to a copy of the tree, synthesizes it,
writes the logic patch against the routed netlist, places and routes the
changed cells only, and counts the instances against the base's final DEF.

Synthesis rebuilds the whole netlist after a small change: only about 23%
of the new netlist's gates are structurally equal to the base's, so matching
by structure alone finds too little. ``scripts/eco_patch.py`` names each
signal by its value on 2,048 random patterns, proves the doubtful register,
clock-gate, macro and output pins with the equivalence checker's SAT solver,
and reuses a routed net only after a proof.

========================================= ====================== ======================
Figure                                    ECO 1                  ECO 2
========================================= ====================== ======================
Changed register and gate pins            862                    245
New flops                                 none                   2
Cells added / removed / resized / moved   3,125 / 3,162 / 28 / 0 1,262 / 883 / 28 / 0
Counted against 600 (added + resized)     3,153: fails           1,290: fails
Setup WNS / TNS at SS                     -307.9 ps / -166.7 ns  -209.9 ps / -18.3 ns
Hold, router violations, antennas         0, 0, 0                0, 0, 0
Equivalence to the patched RTL            proved (53 to 62 s)    proved (52 to 57 s)
Scan shift                                17 of 17               17 of 17
========================================= ====================== ======================

``make ecoN-count-fail`` runs the count with a limit of 1 and fails, as it
must. Both ECO configurations pass ``signoff validate``; no sign-off run of
either has been made.

Both ECOs miss the 600-instance limit. ECO 1's one-term change of the scope
stack's close check changes the next-state function of 862 registers, and
copying their cones brings their whole logic along; staying under 600 needs
the change put in at internal points, such as the outputs of the grammar
function, which the script does not search for yet. The setup misses come
from the same copied cones, which are as deep as the new synthesis made
them, while repair may only resize the drivers of the touched nets. The base
was not frozen for these runs, and they are to be made again on the frozen
base.
