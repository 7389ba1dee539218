func-r2: hold queue sweeps against the surviving mutants
========================================================

``make signoff-function`` (sign-off's lock, design, bench, coverage and
mutants checks of the base) on the sources of commit ``87ebcc5``, whose
vectors are those of ``c5090eb``:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 562 s
   PASS  coverage     3 of 3 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 877 s
           pass all 93.333 % (at least 85), 28 of 30 caught
           pass control 90 % (at least 70), 18 of 20 caught

Mutants 2 and 104 survived in ``signoff-w11``, after the hold queue grew to
13 entries a bank. The vectors put a converter syntax fault at 10 of the 26
entries and a faulty long number at 4, and neither at bank 1's entry 5 or
bank 0's entry 1. The numbers set now ends with three sweeps of 26
documents of five pieces each, which step a number with a converter syntax
fault (behind ``1.5``, so that the fault waits in its entry), a faulty long
number and a long integer through every entry from any start. Both mutants
are now caught by the numbers run:

.. code-block:: text

   2,all,caught,"test=numbers,seed=4","rtl/hold.sv:276: ... stuck at 0, in the logic of u_hold.g_bank[1].g_entry[5].err_syntax_q"
   104,control,caught,"test=numbers,seed=4","rtl/hold.sv:232: u_hold.g_bank[0].g_entry[1].load_long stuck at 0 ..."

=================== ============================== ==============================
Figure              signoff-w11 (vectors before)   func-r2
=================== ============================== ==============================
Mutants, all        90% (27 of 30)                 93.3% (28 of 30)
Mutants, control    85% (17 of 20)                 90% (18 of 20)
Lines               99.21%                         99.21%
Branches            98.82%                         98.82%
Bench runs          8 of 8, 4.66 s of run time     8 of 8, 4.60 s of run time
=================== ============================== ==============================

Before the sign-off run, the same stuck-ats were put by hand into copies of
``hold.sv``, each at one bank and entry: the syntax fault at (1,5), (1,12),
(1,0), (0,0), (0,7) and (0,12), and the long load at (0,1), (0,6), (0,12),
(1,7), (1,12) and (1,0). With the vectors of ``f732edd``, (1,5), (1,12) and
every long load but (1,0) passed every run. With the sweeps, the numbers run
fails on each of the twelve. ``make_cases.py`` counts the pieces of each
sweep and stops when one misses an entry, which was seen on a sweep of six
pieces a document (13 positions). The ECO 1 and ECO 2 benches pass with the
new sets.

The survivors are 24 and 29 (all) and 91 and 105 (control), which the
README lists. The long integers' beyond-int64 mark in the hold queue is
read nowhere after the queue, so a fault on it alone cannot be seen at the
outputs.

The same checks of ECO 1 (``signoff run signoff/cyanite_enc_eco1.toml
--only design,bench,coverage,mutants -j 5`` at ``2317dd7``, 1,596 s) pass
with 90% of all (27 of 30) and 90% of control (18 of 20), against 86.7% and
85% in ``signoff-w12``. Mutants 2 and 104 are caught there by the numbers
run too. Mutant 25 still survives in ECO 1 (the backfill dispatch's
``head_open`` inverted for bank 0's ``load_open``), with 24, 29, 91 and
105. Coverage is 99.22% of lines and 98.82% of branches. ECO 2's function
checks were not run with the new vectors.
