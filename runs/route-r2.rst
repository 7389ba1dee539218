route-r2: routing of the current RTL at eight threads
=====================================================

The integration check ran the whole flow on a clean clone of commit
``8f6f8da`` with eight threads, as CI runs it, and then the equivalence check
of ``ed34494`` on the same build.

============================== =========================================
Figure                         Value
============================== =========================================
Synthesized cells              156,606 (37,855 registers)
Routed cells                   190,517 without taps and fill
Setup repair after the tree    1,904 cells
Hold repair after the tree     8,569 cells (2,616 ends missed at FF before)
Worst clock-pin slew           63.0 ps over the corners (TT limit 60)
Global route                   504 edges one track over adjusted capacity,
                               all with free tracks; tightest at
                               (335.2, 83.2) um, 117%
Setup at SS, routed            -1.79 ps, TNS -3.12 ps
Hold at FF, routed             -0.13 ps, one endpoint
Router violations              3 (M2 end-of-line, one spot)
Antennas                       0
Equivalence to the RTL         proved (mode reset, scan_en held at 0)
============================== =========================================

The three router markers sit at one spot between nets ``_018740_`` and
``net25007`` near (89.45, 59.98) um. A scripted reroute of both nets on the
routed database left the same three, because the end-of-line keep-out is set
by the cells' pin positions, so one of the cells has to move. They stand open
in ``signoff/pending`` as ``router_violations``, and the routed slack as
``routed_setup_slack``. Six threads on the RTL before the number scanner fix
(``route-r1``) routed clean, so the markers depend on the run, not on a rule
the layout breaks everywhere.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0
   equiv: PASS: routed netlist equal to the RTL
