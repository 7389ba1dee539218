Engineering change orders
=========================

Each patch in this folder holds the RTL side of one engineering change order.
The routed database takes the same change through the ECO flow, so a patch
changes only the few gates that its order needs. A patch is a unified diff
against the repository root.

Apply a patch in a copy of the tree, because the checkout holds the RTL that
the layout was built from::

    cd COPY
    patch -p1 < eco/eco1.patch

========== ============ =====================================================
Patch      Files        Change
========== ============ =====================================================
eco1.patch rtl/scope.sv A trailing comma before ``}`` or ``]`` is accepted
eco2.patch rtl/number*, Integers beyond int64 become binary64, with the
           ring_core.sv sticky STATUS.SOFT_INT64
========== ============ =====================================================

ECO 1
-----

After a value, a closing brace or bracket may have one comma ahead of it. A
lone comma (``{,}``, ``[,]``), two commas (``[1,,]``) and a comma before the
first element are still syntax faults. The patch changes the separator that
the grammar of each lane reads: a comma between a value and a closing
bracket reads as no separator, so that the close check accepts it. It is
applied at the separator's own registers, the skid register and the hold
queue's output, before the head pair's multiplexer. The reference model
gives the same results with ``eco1=True``.

The layout takes the change by substitution (``eco1.substitutions``): the
logic cells that read bit 0 of the four separator registers read the new bit
instead, while the registers that copy it keep the old bit. Each line of the
file names a routed pin, or ``net:NAME`` for the routed net that carries a
kept net of the changed netlist, and the net whose value its readers take
(``!`` for the complement). The logic patch then checks every register pin
against the changed netlist, and rebuilds any that still differs.

Lane b's new separator depends on the state after lane a, which comes late,
while the routed base reads lane b's separator early and deep in its
grammar. The patch therefore misses setup (see the runs table). The other
forms that were tried, and why each fell short, are in the run records.

To check a patched copy, run the top-level bench with ``+eco=1`` added to
every run, so that the testbench plays the ``eco1_*`` vector sets in place of
the base ones. For the unit bench, write the expected results with
``back_cases.py --eco1``.

ECO 2
-----

An integer beyond the int64 range, of up to 32 characters, is converted to a
correctly rounded binary64 where its first 19 digits decide the rounding, and
sets STATUS.SOFT_INT64, which software clears through
CONTROL.CLEAR_SOFT_INT64. The patch changes the number converter
(``number.sv``, ``number_lane.sv``, ``number_scan.sv``) and the ring's core
side (``ring_core.sv``), and adds four flops. To check a patched copy, run the
top-level bench with ``+eco=2`` added to every run, and the run
``+test=eco2_status``.

The patch keeps the base logic wherever the change allows. An integer of 19
or more digits still leaves the early path as in the base, and also enters the
binary64 lane marked by low and high together, where one that fits int64 is
dropped and one beyond int64 is held back from the early results by its valid
bit alone. Old terms are kept on wires that the routed base carries, and
``eco2.substitutions`` turns the readers of ``whole_2`` and ``exponent_1`` of
each lane and of ``low_9`` to the new terms, so that the logic patch adds
about 70 cells.
