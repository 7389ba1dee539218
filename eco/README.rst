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
first element are still syntax faults. The patch adds one term to the scope
stack's close check (``close_allowed``) and changes nothing else. The
reference model gives the same results with ``eco1=True``.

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
side (``ring_core.sv``), and adds two flops. To check a patched copy, run the
top-level bench with ``+eco=2`` added to every run, and the run
``+test=eco2_status``.
