Runs
====

Each row is a run that decided something. Its record, in this folder, gives
the reports' lines, the cause and what followed. Slack is at SS with 5% OCV
and 22 ps of setup uncertainty, on ideal clocks before the clock tree.

========== ======== =========== =========== ============ ====== ======== ===== =============================
Run        Commit   Stage       WNS (ps)    TNS (ns)     Hold   Overflow DRC   Cells (registers)
========== ======== =========== =========== ============ ====== ======== ===== =============================
synth-r1   909fae2  synthesis   (est. -102) \-           \-     \-       \-    176,736 (46,998)
bench-r1   909fae2  testbench   \-          \-           \-     \-       \-    5 of 8 runs passed
place-r1   9794ad4+ placement   -147.8      -204.0       \-     \-       \-    175,410 (47,579)
place-r2   13f367d  placement   0           0            \-     \-       \-    176,736 (46,998)
place-r3   1f2e3b7  placement   -145.1      -116.0       \-     \-       \-    158,480 (37,806)
place-r4   703e93a  placement   0           0            \-     \-       \-    156,606 (37,855)
func-r1    dba8719  sign-off    \-          \-           \-     \-       \-    coverage 99.1% lines, 98.3% branches; mutants 86.7%, control 90%
========== ======== =========== =========== ============ ====== ======== ===== =============================

Hold, overflow and DRC are not reported until the clock tree and routing
stages run.
