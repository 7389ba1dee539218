eco-r4: ECO 1 meets setup on the frozen base
============================================

``make eco1`` with eight threads on route-r5, the layout of netlist freeze,
run in a copy of the checkout with the base's routed database, final DEF,
netlist and chain table as the base build left them. ECO 1 had missed setup
at SS by 181.3 ps in ``eco-r3``: lane b's new separator waited for the state
after lane a, which comes late in the scope stack's one-cycle loop, while the
routed base reads lane b's separator early and deep in its grammar. Each form
below was judged on the routed database after the flow's sizing round; the
path of each miss led to the next form.

==== ================================================ ========= ================ ========================================
Form Change to the patch                              Instances WNS at SS (ps),   Worst path after it
                                                                 routed / sized
==== ================================================ ========= ================ ========================================
A    separator at the four registers; lane b reads     45        -185.8 / -181.3  state after lane a, then lane b's
     the state after lane a (``eco-r3``)                                          grammar from its separator
B    lane b reads a copy of that state rebuilt from    78        -69.8 / -45.2    the rebuilt state, six gates deep
     lane a's token and the registered top
C    lane b tells only a scope just opened; a close    27        -53.8 / -53.8    lane a's term from the top's state
     after a member name or at the root fails with                                (the sizing round found no gain)
     a comma or without one
D    the token's part of each term kept apart, so      48        -41.3 / -33.9    the shared decode of the top's state
     that the top's state joins last
E    the top's bit 1 alone, which only ST_VALUE sets   65        -43.7 / -34.6    lane a's valid bit through its buffers
F    lane a's valid bit left out: lane b is judged     59        -56.4 / -33.0    lane a's kind bits, decoded in the loop
     only where lane a is there
G    the kept term is the complement of the new bit,   34        -25.0 / -24.0    lane a's close decode, two gates
     which the registers' inverted outputs carry
H    G without the keep on lane a's token term         45        -22.5 / -21.2    the same decode
I    the token's terms registered with the pair: 3     29        -19.6 / -19.6    the top's bit through an inverter and
     flops at the hold queue's output, 3 in the skid                              an AO21 into lane a's multiplexer
     register
J    I with lane a's point after the head pair's       3,216     not routed       \-
     multiplexer                                       cells
K    I with lane a's term written so that the top's    73        -1.1 / 0         met
     inverted output joins last (an OAI gate)
==== ================================================ ========= ================ ========================================

Form J was not routed: the logic patch found 862 register pins still
different, because synthesis had merged lane a's multiplexed separator bit
into several gates of the grammar, so a point after the multiplexer reaches
only one of them. A trial on form D with a second routed round that may also
swap gate inputs, copy gates and add buffers changed nothing (the repair
found no step worth its area), and a trial on form C with the repair's area
price raised tenfold changed nothing either; neither is in the flow.

Form K is the patch now in ``eco/eco1.patch``:

========================================= ============
Figure                                    ECO 1
========================================= ============
Logic patch, cells                        21, 6 of them flops
New flops, joined to leaves and chains    6 (``u_hold.out_close_terms``,
                                          ``u_scope.skid_close_terms``)
Cells sized after routing                 46
Added / removed / resized / moved         31/0/42/0
Counted against 600                       73
Setup WNS at SS, before / after sizing    -1.1 / 0 ps
Setup TNS at SS                           0
Hold WNS                                  0
Router violations                         0
Equivalence to the patched RTL            proved (49 s)
Scan shift                                17 of 17
Count on a limit of 1                     fails, as it must
Frozen group run                          11 of 11 items pass
========================================= ============

The patched RTL passes the top-level bench with ``+eco=1`` in every run (8
of 8, the ``eco1_*`` vector sets), and the scope stack's unit bench with
``eco/eco1_unit.patch`` and ``back_cases.py --eco1`` (17 of 17 checks, 749
documents a set). The unit bench also passed on the patch of ``eco-r3``
before it was replaced.

Every figure is from runs made with ``THREADS=8``.
