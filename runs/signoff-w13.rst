signoff-w13: whole sign-off run of the base on route-r9, not ended
===================================================================

``signoff run signoff/cyanite_enc.toml --record -j 4`` at commit
``05379df`` (the RTL and layout of ``45e0191``), in the working checkout
beside the locked limits, with ``build/`` on the route-r9 build. The used
memory was sampled every 30 s, as ``make signoff`` does. The own checks
had passed on the same build before it (``route-r9``): floorplan and
final-layout checks (the floorplan's utilization open and listed), scan
shift, four-state reset, placed and routed slack, router violations, and
the own clock tree check open and listed. The run started at 16:42 and had
not ended when the work was landed, about five hours later, so it gives no
verdict and wrote no line to ``runs/signoff.csv``.

Checks that ended
-----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 8040 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_ring_out, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 12 more

The equivalence check of the routed netlist against the synthesized one
passed in 2 hours 14 minutes. No other check had
printed a result. Of the testbench runs, 5 of the 8 had ended; the timing
of the func mode at TT had been written (setup +124.4 ps, hold +12.9 ps).

Time
----

Most of the run went to compiling the simulation models one at a time with
a single compiler process each, while the other cores stayed idle: the
testbench from 16:44 to 18:56 (its largest C++ file, 40 MB of the
testbench's timed initial procedures, is the same at commit ``a2898dc``),
then the gate-level models of the synthesized netlist from 19:00 and of
the final netlist from 19:56. The used memory peaked at
39.1 GiB at 19:03 while other runs (``signoff-r5``, the hand-off views, ECO
checks) ran beside it.

What was not run
----------------

Nothing was left out with ``--only``, but the run did not end: bench,
coverage, mutants, gate-level simulation, crossings, RTL, placement,
macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, slack,
clocks, electrical, constraints, levels, faults and goals gave no result.
A whole run of the base, and of both ECO revisions, on route-r9 is still
to be made; at this pace each needs more than five hours at ``-j 4``.
