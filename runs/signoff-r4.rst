signoff-r4: sign-off's equivalence check of both ECO revisions on eco-r7
========================================================================

``signoff run signoff/cyanite_enc_eco1.toml --only equiv -j 2`` and the same
for ECO 2, each with its own ``--out``, on the routed ECO netlists of
``eco-r7`` (RTL of commit ``fcf6522`` with each ECO's patch). The verdicts are
SIGNOFF PARTIAL, since every other check was left out.

.. code-block:: text

   ECO 1: OPEN  equiv        5 of 6 items passed, 233 s
          error registers: 4 of 40456 registers' next states are undecided:
          u_scan.a_count[1], u_scan.a_count[2], u_scan.a_count[3], u_scan.a_count[4]
   ECO 2: OPEN  equiv        5 of 6 items passed, 263 s
          error registers: 4 of 40454 registers' next states are undecided:
          u_scan.a_count[1], u_scan.a_count[2], u_scan.a_count[3], u_scan.a_count[4]

Both end as on ``route-r6``: the token scanner's count, which neither ECO
touches, is built from another adder tree in each ECO's own synthesis than
in the routed base that the ECO keeps, and the check stops at its conflict
limit on those four registers. The two rows stay open with the reason
'tool:', and the equivalence tool's proofs of the routed ECO netlists
against the patched RTL (``eco-r7``) stand in.
