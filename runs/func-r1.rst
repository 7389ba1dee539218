func-r1: coverage and mutants
=============================

Sign-off's function checks ran on the sources of commit ``dba8719`` with
five cores:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 765 s
   figures: lines_percent=99.1 branches_percent=98.3 mutants_percent=86.7 control_mutants_percent=90.0

The first run of the mutants, on the vectors before, caught 24 of 30 over
all modules (80%, the bar is 85%). Two survivors were answered with better
vectors in the numbers set:

========= ====================================================== ===========================================
Survivor  Mutant                                                 Test that now catches it
========= ====================================================== ===========================================
14        ``is_plus`` of the long-number grammar never sees ``+`` exponent signs at every byte of a long number
17        digit 28 of the second lane's window is never nonzero   one nonzero dropped digit before a point
========= ====================================================== ===========================================

Four survivors over all modules and two in control logic remain. They are
listed in the README as weaknesses, each to get a better test:

* 10: ``u_packer.skid[373]`` stuck at 0, a bit of the packer's input skid
  register that a test with the packer stalled on that field would show.
* 24: one bit of a carry-save group in the product, which only the lowest
  product bits feed, so few conversions depend on it.
* 26: the input bit at byte 8 of lane 0's first-nonzero prefix in the number
  scanner.
* 29: bit 1 of the backfill buffer's document count, which moves only when
  the document list is near full.
* 91 and 105 (control): the scope stack's carry of a split element and its
  pop count.

Before the numbers vectors grew, the ``numbers`` run also failed under
sign-off's unknown start (``--x-initial unique``, seed 1): a bit select in
the number scanner read one position past its vector, which gave 32-byte
numbers ending in an exponent digit a random exponent. The select was fixed,
and the testbench script now builds and runs as sign-off does.
