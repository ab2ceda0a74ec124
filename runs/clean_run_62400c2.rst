===============================================
Clean-checkout make signoff, commit 62400c2
===============================================

A clone of commit 62400c2 with an empty build folder ran ``make signoff`` on
this machine from 04:53 to 11:04 UTC, 6 h 11 min, with the flow's pinned
thread counts and no other flow beside it (a function-only sign-off of the
next commit, 4 threads, ran from 05:32 to about 06:30). ``make`` exited with status
2, and the run is not signed off. The stage times and the verdict lines are in
runs/reports/clean_run_62400c2.txt.

Verdicts
========

=========================  =================================================
Step                       Result
=========================  =================================================
``signoff-wcd_slice``      SIGNOFF PASS wcd_slice, 28 passed
``signoff-almond_wcd``     SIGNOFF FAIL almond_wcd, 28 passed, failed: rtl
                           (3 of 6 items, 3,983 s)
``scan-shift-top``         FAIL, 0 of 37: ``vvp`` reached the script's
                           1,500 s time-out before any chain reported
``design-figures-top``     FAIL, 6 of 7: cell area 6,262.5 um2 (at most 5,950)
other own checks           PASS (scan and reset of the slice, slice design
                           figures, top reset, BIST, flat timing)
=========================  =================================================

The ``rtl`` check of the top reports 7 of 213 outputs (``reg_rdata`` bits),
71 of 8,461 register next states and 56 of 1,288 macro inputs as different
from the RTL. The same check passed in both sign-off runs of the 73e8aab
build.

Comparison with the 73e8aab build
=================================

The figures that the top's sign-off printed equal those of the 73e8aab build
(runs/almond_wcd_build_73e8aab.rst): 32,109 synthesized cells, cell area
6,262.5 um2, 275.28 mW, 602,794 um of wire. The top's route ended with
603,011 um and 466,832 vias, and its ECO printed the same slacks (SS setup
+13.73 ps, FF hold +0.58 ps). The slice's figures equal that build's too
(setup +80.0 ps, hold +11.6 ps, 32.242 mW). The 73e8aab build is no longer on
this machine, so no file was compared by its hash.

No picture was drawn from this run. The picture of the 73e8aab ECO, whose
printed figures this run repeats, is the nearest:

.. image:: pictures/almond_wcd_eco_73e8aab.png
   :width: 700

Stages ran slower than in the 73e8aab build: top route 82 min (38.4), top ECO
69 min (22.6), slice sign-off 69 min (42.8), top sign-off 89 min (45.2), and
the top scan simulation reached its 1,500 s time-out where it took 1,044 s.

Not traced
==========

* Why the ``rtl`` check fails on a netlist whose figures equal the signed-off
  build's. The check was not rerun alone.
* Whether the scan simulation passes without the time-out. It was not rerun.
* The top ECO's third detailed route ended with 1,468 router violations
  (398 shorts on M2, 267 on M3, 202 on M4) after 64 iterations, while
  sign-off's ``drc`` passed. The ECO's wire and vias (602,794 um, 468,566)
  equal those of the 73e8aab ECO, whose router log is gone, so whether that
  build ended with the same violations was not checked.
* ``make handoff`` was not run.
