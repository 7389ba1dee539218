signoff-r5: sign-off's timing of the func mode on route-r9
===========================================================

Two runs of the sign-off command with ``--only`` on route-r9 beside the
whole run ``signoff-w13``, at commit ``05379df``, each in its own folder:
``--only slack,clocks,electrical -j 4`` from 17:33, and ``--only
clocks,electrical,ir,slack -j 4`` from 20:05. Both were stopped before
they gave a verdict: the first to free memory for the whole run, once it
had timed the func mode at TT and FF, and the second at landing, once it
had timed the func mode at SS, while it compiled the gate-level models that
the power check needs. The figures below are read from the setup and hold
reports of sign-off's timing step (``timing/func/CORNER/setup.rpt`` and
``hold.rpt``), one corner loaded in each session. The slack, clocks,
electrical and IR checks gave no result, so port skew, the shift and
capture modes, slew and capacitance and the IR drop were not judged on
route-r9.

=========== ============ ==================================================
Corner      Worst slack  Path
=========== ============ ==================================================
SS, setup   +15.6 ps     ``u_scope.g_r1[1].stored[351]`` to
                         ``u_scope.u_emit.room[15]``
TT, setup   +124.4 ps    ``m_axis_tready`` to ``u_egress.u_out_gate.u_icg``
FF, setup   +170.5 ps    ``m_axis_tready`` to ``u_egress.u_out_gate.u_icg``
SS, hold    +23.2 ps     ``u_scope.low[0]`` to ``u_scope.g_r1[0].stored[373]``
TT, hold    +12.9 ps     ``u_align.u_escape.write_position[1]`` to
                         ``write_bytes[1][6]``
FF, hold    +7.1 ps      ``u_packer.skid[899]`` to ``u_packer.skid[900]``
                         (scan input)
=========== ============ ==================================================

The worst setup path at SS is the scope stack's path into its emit stage's
room count, which the own timing of ``route-r9`` gave 9.58 ps; the path
from the hold queue's output that missed on ``route-r8`` now starts at the
registered group decode. The own timing of the hand-off view at SS, on the
same extracted wires written and read back as SPEF, reads -3.04 ps on one
multiplier path (``u_number.u_multiply.middle_1[248]`` to ``pair_2[120]``),
where the flow's three-corner session and sign-off's timing both read it
as met; that view's session alone shows the miss, and it was not looked
into further.
