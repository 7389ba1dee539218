func-r3: sign-off's function checks with the emit stage's mend
==============================================================

``make signoff-function`` (sign-off's lock, design, bench, coverage and
mutants checks of the base) on the sources of commit ``fcf6522``, which
holds the scope stack's emit mend (``b7508e7``) and the new full-rate runs,
which sign-off's bench does not play. Three bench builds ran beside it, so
its times are long:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 3316 s
   PASS  mutants      2 of 2 items passed, 3589 s
           all 90 % (at least 85), 27 of 30 caught
           control 85 % (at least 70), 17 of 20 caught
   PASS  coverage     3 of 3 items passed, 4339 s
           lines 99.274 % (at least 90), 3282 of 3306 covered
           branches 98.813 % (at least 90), 1332 of 1348 covered

=================== ============================== ==============================
Figure              func-r2 (``87ebcc5``)          func-r3 (``fcf6522``)
=================== ============================== ==============================
Mutants, all        93.3% (28 of 30)               90% (27 of 30)
Mutants, control    90% (18 of 20)                 85% (17 of 20)
Lines               99.21%                         99.27%
Branches            98.82%                         98.81%
Benchmark document  130 cycles                     130 cycles
=================== ============================== ==============================

The draw changed with the emit stage's RTL. Its survivors are 24, 25 and 29
(all) and 91, 104 and 106 (control); mutant 21 (the classifier's skid
``out_valid`` stuck at 1) hangs the ring run and counts as caught:

.. code-block:: text

   25,all: rtl/backfill_dispatch.sv:98: u_backfill.u_queue.head_open inverted in 'head_open && !(end_valid && !end_drop)', in the logic of u_backfill.gen_bank[0].u_port.load_open
   91,control: rtl/scope_emit.sv:433: bit 0 of a constant inverted in 'if (over_b && live_b) begin', in the logic of u_scope.u_emit.carry_valid_next
   104,control: rtl/scope_emit.sv:200: 'use_a && use_b && !lone_a' stuck at 0 in 'use_a && use_b && !lone_a && (lane_b.role == ROLE_CLOSE)', in the logic of u_scope.u_emit.fold_b
   106,control: rtl/scope.sv:508: 'pops == 2'd0' stuck at 0, in the logic of u_scope.present

Mutant 104 stops a close in lane b from joining lane a's slot. The close
then takes a slot of its own, or is held, with the same bytes, so it can
only move timing. Mutant 106 is the former 105, which the README explains.
Mutant 25 was caught by the base's vectors in ``func-r2`` and survived in
ECO 1's sets; with the emit mend it now survives in the base too, and it
needs a better test. 24 and 29 survive as before. Mutant 91 flips a
constant on the size-limit branch of lane b and was not looked into.
