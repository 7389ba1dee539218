# ECO 1: registers that keep their routed cone where the logic patch's solver runs out of time.
# ECO 1 changes the hold queue and the scope stack only. The token scanner's count of events in a
# word is a 32-input population count, which synthesis of the changed RTL maps to another adder
# tree than the base's, and the solver cannot prove the two trees equal within its time limits.
# Each pin kept here rests on the equivalence proof of the patched layout against the changed RTL.
u_scan.a_count*
