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

=============== ====================================== ===============================================
Patch           Files                                  Change
=============== ====================================== ===============================================
eco1.patch      rtl/hold.sv                            A trailing comma before ``}`` or ``]`` is
                                                       accepted
eco2.patch      rtl/number*, rtl/ring_core.sv          Integers beyond int64 become binary64, with the
                                                       sticky STATUS.SOFT_INT64
=============== ====================================== ===============================================

ECO 1
-----

After a value, a closing brace or bracket may have one comma ahead of it. A
lone comma (``{,}``, ``[,]``), two commas (``[1,,]``) and a comma before the
first element are still syntax faults. The reference model gives the same
results with ``eco1=True``.

The patch changes the hold queue's input alone. A close that has one comma
ahead of it, and whose token before it opened no scope, is written into the
queue with no separator, so the scope stack's close check, ``close_allowed``,
takes it as it takes a close right after a value. After an open the comma
stays and the close fails, as a lone comma must; after a member name the
close fails with or without the comma. One register keeps whether the last
token taken opened a scope. The change stays off the scope stack's grammar
loop, whose cone reaches hundreds of registers: a patch of ``close_allowed``
itself gave the same results, but its routed patch came to 1,265 instances
and missed setup by 450 ps (run ``eco-r8``).

To check a patched copy, run the top-level bench with ``+eco=1`` added to
every run, so that the testbench plays the ``eco1_*`` vector sets in place of
the base ones. The unit benches have no ECO 1 mode: the scope stack's bench
starts after the hold queue, and the hold queue's bench compares separators
with the base's rule.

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

``route-r7/`` holds the form of ECO 1 that the two-lane design of commit
``a2898dc`` applied to its base, route-r7: ``eco1.patch`` (``scope.sv``,
``hold.sv`` and ``cyanite_enc.sv``: the hold queue registers three close
terms with each pair, and only the separator bit and the registered top's
state join them in the scope stack's loop), ``eco1_unit.patch`` for the unit
bench, and ``eco1.substitutions`` and ``eco1.kept``, which name routed pins
and registers of route-r7 for the ECO flow. They apply to that commit only,
and neither the build nor CI reads them.
