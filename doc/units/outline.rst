Outline
-------

The floorplan script sizes the core from the synthesized netlist, so that
cells and macros fill 56% of it once the flops are swapped for scan flops and
placement has repaired timing:

.. math::

   A_{core} = \frac{A_{macros} + (A_{cells} + A_{scan}) (1 + g_{repair})}{0.56}

with the 24 macros at 30,005 um2, the scan growth taken from the area of each
flop's scan twin, and a repair growth ``g_repair`` set in the flow's settings.
The height is the square root of the area over 1.6, rounded to a pair of
rows, and the width follows on the site grid. The outline is fixed at RTL
freeze from these figures and never grows after that.

========================== ========================== ==========================
Figure                     Plan                       place-r3
========================== ========================== ==========================
Cell area after scan       about 12,000 um2           26,833 um2
Core                       about 346 x 216 um         406.62 x 254.34 um
Ratio                      1.6                        1.599
========================== ========================== ==========================

The logic came out at more than twice the planned area, so the core is larger
than planned. The keep-out and the macro arrangement scale with the core.
