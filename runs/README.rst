Runs
====

Each row is a run that decided something. Its record, in this folder, gives
the reports' lines, the cause and what followed. Slack is at SS with 5% OCV
and 22 ps of setup uncertainty, on ideal clocks before the clock tree.

=========== ======== =========== =========== ============ ====== ======== ===== =============================
Run         Commit   Stage       WNS (ps)    TNS (ns)     Hold   Overflow DRC   Cells (registers)
=========== ======== =========== =========== ============ ====== ======== ===== =============================
synth-r1    909fae2  synthesis   (est. -102) \-           \-     \-       \-    176,736 (46,998)
bench-r1    909fae2  testbench   \-          \-           \-     \-       \-    5 of 8 runs passed
place-r1    9794ad4+ placement   -147.8      -204.0       \-     \-       \-    175,410 (47,579)
place-r2    13f367d  placement   0           0            \-     \-       \-    176,736 (46,998)
place-r3    1f2e3b7  placement   -145.1      -116.0       \-     \-       \-    158,480 (37,806)
place-r4    703e93a  placement   0           0            \-     \-       \-    156,606 (37,855)
route-r1    65ab32e  routing     -7.04       -0.014       0      489      0     186,327 placed (156,606 synthesized)
route-r2    8f6f8da  routing     -1.79       -0.003       -0.13  504      3     190,517 placed (156,606 synthesized)
signoff-t1  131b100  sign-off    func met    \-           -0.7   \-       \-    timing of route-r1's layout; shift and capture miss
signoff-r1  131b100  sign-off    \-          \-           \-     \-       \-    crossings, placement, macros, routing, LVS, size, structure, equiv pass
func-r1     dba8719  sign-off    \-          \-           \-     \-       \-    coverage 99.1% lines, 98.3% branches; mutants 86.7%, control 90%
route-r3    bb2ff9f  routing     0           0            0      230      0     187,094 final (156,606 synthesized)
signoff-r2  bb2ff9f  sign-off    +11.1       \-           +7.3   \-       \-    all checks run in groups; IR 28.0%/34.2%, port skew 47.5 ps at SS fail
signoff-w1  7ef9a23  sign-off    \-          \-           \-     \-       \-    first whole run, of route-r3; stopped by the out-of-memory killer after 85 min
grid-r1     e9fe602  sign-off    \-          \-           \-     \-       \-    M8 straps missing found; crossing mesh 2.35%/2.44% static drop
route-p     1831c6c+ routing     -54.8 to 0  \-           -14.7  150-425  0         trials of grid, port registers, overflow and SRAM clocks
route-r4    a649c04  routing     0           0            0      179      0     161,308 synthesized (39,074 registers), 187,480 final logic cells
signoff-w2  a649c04  sign-off    +27.6       \-           +6.3   \-       \-    whole run of route-r4: 21 checks passed, not ended at landing (drc, mutants, clocks, audits)
eco-r1      a649c04  ECO         -307.9      -166.7       0      \-       0     ECO 1 3,153 and ECO 2 1,290 counted cells against 600; both proved equal
signoff-w3  21bee4f  sign-off    +27.6       \-           +6.3   \-       \-    whole run of route-r4: FAIL on port skew (49.6 ps at SS) and die area; 26 checks passed
eco-r2      3918d5c  ECO         -175.6 / 0  -112.8 / 0   0      \-       0     on route-r4: ECO 1 21 and ECO 2 84 counted cells, both proved; ECO 1 misses setup
route-r5    6d73d36  routing     0           0            0      123      0     outline fixed at freeze; port registers retuned; own clock check misses (131.2 ps skew)
eco-r3      6d73d36+ ECO         -181.3 / 0  -96.5 / 0    0      \-       0     on route-r5: ECO 1 45 and ECO 2 191 counted cells, both proved; ECO 1 misses setup
signoff-w4  badfaf5  sign-off    +14.1       \-           +4.2   \-       \-    whole run of route-r5: FAIL on port skew alone (46.8 ps early at SS); 27 checks passed
eco-r4      cdf677c  ECO         0           0            0      \-       0     on route-r5: ECO 1 with registered close terms, 73 counted cells, proved; eleven forms judged
signoff-w5  e3d329a  sign-off    +11.0       \-           +4.2   \-       \-    whole run of ECO 1: FAIL on the base's port skew alone; 28 checks passed, frozen and goals too
signoff-w6  ea9f669  sign-off    +16.6       \-           +4.2   \-       \-    whole run of ECO 2: FAIL on 4 undecided equivalence points; port skew open as listed; 27 passed
signoff-w7  f664c60  sign-off    \-          \-           \-     \-       \-    ECO 2 again with the tool row: equiv open as listed; stopped after 28 min, no verdict
func-e2     66c0057  sign-off    \-          \-           \-     \-       \-    ECO 2 function group with the new vectors: mutants 93.3%, survivors 1 and 20 caught
signoff-w8  9ca0e4b  sign-off    +14.1       \-           +4.2   \-       \-    base at the release candidate: OPEN, port skew open under its row; 26 passed, none failed
signoff-w9  9ca0e4b  sign-off    +11.0       \-           +4.2   \-       \-    ECO 1 at the release candidate: OPEN, port skew open under its row; 27 passed, none failed
signoff-w10 9ca0e4b  sign-off    +16.6       \-           +4.2   \-       \-    ECO 2 at the release candidate: OPEN, equiv and port skew open under their rows; 27 passed, none failed
bench-r2    31d2a43  testbench   \-          \-           \-     \-       \-    shapes and ring reset: fail at fb35fcd in all three revisions, pass from 31d2a43
route-r6    75a4d31  routing     0           0            0      134      0     164,364 synthesized (40,450 registers), 191,062 final; own clock check misses (101.9 ps)
eco-r5      31d2a43  ECO         -283.4 / 0  -0.86 / 0    0      \-       0     on route-r6: ECO 1 143 counted, count cone rebuilt, misses setup; ECO 2 138, met; both proved
signoff-w11 b7cb4d1  sign-off    +27.3       \-           +5.9   \-       \-    base on route-r6: OPEN, port skew (52.1 ps at SS) open under its row; 27 passed, none failed
eco-r6      f732edd  ECO         -4.58 / 0   -0.008 / 0   0      \-       0     ECO 1 162 counted, count cone kept, own setup misses (sign-off +2.2 ps); ECO 2 as in eco-r5
signoff-w12 f732edd  sign-off    +2.2        \-           +5.9   \-       \-    ECO 1 on route-r6: OPEN, equiv (tool row) and port skew open under their rows; 26 passed, none failed
func-r2     87ebcc5  sign-off    \-          \-           \-     \-       \-    hold queue sweeps: base mutants 93.3%/90%, ECO 1 90%/90%; survivors 2 and 104 caught
bench-r3    fcf6522  testbench   \-          \-           \-     \-       \-    new shapes, random and uneven runs fail at 62d045c; emit mend meets one shape, 30 cases still miss
route-r7    fcf6522  routing     0           0            0      151      0     164,181 synthesized (40,450 registers), 192,683 final; builds with aligner and packer mends missed setup
eco-r7      fcf6522  ECO         0 / 0       0 / 0        0      \-       0     on route-r7: ECO 1 96 and ECO 2 192 counted cells, both met after one sizing round, both proved
func-r3     fcf6522  sign-off    \-          \-           \-     \-       \-    mutants 90%/85% (survivors 24, 25, 29; 91, 104, 106), lines 99.27%, branches 98.81%
signoff-r3  fcf6522  sign-off    +12.9       \-           +7.1   \-       \-    slack and electrical alone on route-r7: both pass; shift and capture +224.2 ps
signoff-r4  fcf6522  sign-off    \-          \-           \-     \-       \-    equiv alone on both ECOs of eco-r7: 4 scanner count registers undecided in each, as before
bench-r4    2389692  testbench   \-          \-           \-     \-       \-    bound over 64-byte stretches: steady and uneven documents pass, five shapes still miss
route-r8    ce4c0bb  routing     -44.47      -3.40        0      303      0     227,049 synthesized (50,853 registers), 266,807 final; three lanes; scope stack paths from the hold queue miss
eco-r8      ce4c0bb  ECO         -446 / -44  \-           0      \-       0     ECO 1 close_allowed patch 1,265 counted (fail), hold queue input form 32; ECO 2 228
bench-r5    45e0191  testbench   \-          \-           \-     \-       \-    three lanes: all 14 shapes, steady, uneven, mixed and deep within their bounds in all three revisions
route-r9    45e0191  routing     0           0            0      39       0     226,394 synthesized (50,950 registers), 262,822 final; group decode registered; 66.4% at floorplan
eco-r9      45e0191  ECO         0 / 0       0 / 0        0      \-       0     on route-r9: ECO 1 58 and ECO 2 209 counted cells, both met after one sizing round, both proved
signoff-r5  05379df  sign-off    +15.6       \-           +7.1   \-       \-    timing of the func mode alone on route-r9 at SS, TT and FF: setup and hold pass; stopped with no verdict
signoff-w13 05379df  sign-off    \-          \-           \-     \-       \-    whole run of the base on route-r9: not ended at landing; lock, size, design, structure and equiv pass
=========== ======== =========== =========== ============ ====== ======== ===== =============================

Hold is at FF after repair; overflow is the count of global-route edges over
their adjusted capacity; DRC is the router's count after detailed routing.
