Engineering change orders
=========================

Each patch in this folder holds the RTL side of one engineering change order,
or, for ``eco1_unit.patch``, the side of a unit bench.
The routed database takes the same change through the ECO flow, so a patch
changes only the few gates that its order needs. A patch is a unified diff
against the repository root.

Apply a patch in a copy of the tree, because the checkout holds the RTL that
the layout was built from::

    cd COPY
    patch -p1 < eco/eco1.patch

=============== ====================================== ===============================================
Patch           Files                                  Change
=============== ====================================== ===============================================
eco1.patch      rtl/scope.sv, rtl/hold.sv,             A trailing comma before ``}`` or ``]`` is
                rtl/cyanite_enc.sv                     accepted
eco1_unit.patch tests/unit/back/tb_back.sv             The scope stack's unit bench drives ECO 1's new
                                                       input
eco2.patch      rtl/number*, rtl/ring_core.sv          Integers beyond int64 become binary64, with the
                                                       sticky STATUS.SOFT_INT64
=============== ====================================== ===============================================

ECO 1
-----

After a value, a closing brace or bracket may have one comma ahead of it. A
lone comma (``{,}``, ``[,]``), two commas (``[1,,]``) and a comma before the
first element are still syntax faults. The patch changes the separator that
the grammar of each lane reads: a comma ahead of a close whose scope holds a
value reads as no separator, so that the close check accepts it. The
reference model gives the same results with ``eco1=True``.

The change stays off the scope stack's one-cycle loop as far as it can. The
hold queue registers three terms of each pair's tokens with the pair
(``out_close_terms``: lane a is a close with neither a colon nor two commas
ahead of it; so is lane b, after lane a's first piece that is no open, or
while lane a continues a token), and the scope stack's skid register keeps a
copy. Only the separator bit and bit 1 of the registered top's state, which
ST_VALUE alone sets, then join those terms. Lane b never waits for the state
after lane a: its scope holds a value unless lane a is the first piece of an
open, or lane a continues a token while the top holds none. A close after a
member name, or at the root, fails with a comma or without one, so the terms
need tell only a scope that holds a value from one just opened. The patch
changes ``hold.sv``, ``scope.sv`` and ``cyanite_enc.sv``, and adds six flops.

The layout takes the change by substitution (``eco1.substitutions``): the
logic cells that read the inverted output of each of the four separator
registers (bit 0, the skid register and the hold queue's output for each
lane) read the kept complement of the new bit instead, while the registers
that copy the bit keep the old one. Each line of the file names a routed
pin, or ``net:NAME`` for the routed net that carries a kept net of the
changed netlist, and the net whose value its readers take (``!`` for the
complement). The logic patch then checks every register pin against the
changed netlist, and rebuilds any that still differs. The forms that were
tried on the way, and the path that each missed on, are in the run records
(``eco-r2`` to ``eco-r4``).

``eco1.kept`` names the registers whose routed cone stays where the patch's
solver runs out of time on one of their pins: the token scanner's count
``u_scan.a_count``, a 32-input population count, which synthesis of the
changed RTL maps to another adder tree than the base's. A pin that the
solver tells apart still takes the new cone. A kept pin rests on the
equivalence proof of the patched layout against the changed RTL
(``make eco1-equiv``), and sign-off's own equivalence check, which compares
the layout with the changed RTL's synthesized netlist, leaves those
registers undecided (listed in ``signoff/pending``, run ``eco-r6``). On
route-r7 the solver decided every pin of the count, so the list was not
needed there (``eco-r7``).

ECO 1 adds one gate on the path from lane a's separator register at the
hold queue's output into the scope stack's entries. On route-r7 both
revisions meet setup after one routed sizing round (``eco-r7``).

To check a patched copy, run the top-level bench with ``+eco=1`` added to
every run, so that the testbench plays the ``eco1_*`` vector sets in place of
the base ones. For the unit bench, apply ``eco1_unit.patch`` as well, which
drives the scope stack's new input from the pair that the bench presents,
and write the expected results with ``back_cases.py --eco1``.

ECO 2
-----

An integer beyond the int64 range, of up to 32 characters, is converted to a
correctly rounded binary64 where its first 19 digits decide the rounding, and
sets STATUS.SOFT_INT64, which software clears through
CONTROL.CLEAR_SOFT_INT64. The patch changes the number converter
(``number.sv``, ``number_lane.sv``, ``number_scan.sv``) and the ring's core
side (``ring_core.sv``), and adds four flops. To check a patched copy, run the
top-level bench with ``+eco=2`` added to every run, and the run
``+test=eco2_status``. For the converter's unit bench, run
``tests/unit/number/run.sh`` with ``NUMBER_ECO=2`` set and no unit patch,
since the converter's ports are the same. Every stream then expects the ECO 2
results and carries integers beyond int64 of up to 32 characters, and the
bench checks that ``soft_int64`` is asserted for one cycle for each of them
that converts. The bit is held in the ring's core, so its clear is checked
only by the top-level run.

On the patched copy the unit bench's ECO 2 mode fails. Values, encodings
and ``soft_int64`` all match, but ``num_beyond_int64`` stays clear on every
integer beyond int64 of one piece (19,806 of 207,426 pieces of the random
stream at seed 1), where *Hold queue and number converter*, Flags, sets it.
The patch returns those integers through the binary64 lane, whose flag the
hold queue ties low. No logic reads the flag, so synthesis removes it and no
port, register or netlist shows the difference. The miss is listed.

The patch keeps the base logic wherever the change allows. An integer of 19
or more digits still leaves the early path as in the base, and also enters the
binary64 lane marked by low and high together, which no other number has. It
keeps that mark while it waits for the lane, and still reads the table. One
that fits int64 (no dropped digit, so a scaled power of zero, and a value
within the range) is dropped at stage 5, and one beyond int64 is held back
from the early results by its valid bit alone. Old terms are kept on wires
that the routed base carries, and ``eco2.substitutions`` turns the readers of
``whole_2`` and ``exponent_1`` of each lane and of ``low_9`` to the new terms.

``r1.0/eco2.patch`` is the form of ECO 2 that release 1.0 (commit
``9ca0e4b``) applied to its base, route-r5. It applies to that commit's RTL
only, and neither the build nor CI reads it.
