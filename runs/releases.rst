========
Releases
========

The RTL was frozen at commit 782e590 (declared with commit 5613fbb). Every
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message. Since the freeze, commits dfeea23, cbfddb6 and
11bb7fb repaired five faults found by a verification of the top from its ports,
6d17ecc changed the link protocol so that a restart no longer empties a mirror
that the partner may still need, and 73e8aab reshaped the receive classifier's
equal flags for timing. Coverage runs in CI from the freeze on.

Release 1.0
===========

Release 1.0 is commit 4acdb43 and is signed off at both levels. Its run record
is :doc:`release_4acdb43`. In a clean checkout that started from an empty
build folder, ``make signoff`` gave SIGNOFF PASS on the slice and on the top,
and all eight own checks passed. ``make handoff`` and ``signoff run
--release`` on each level followed.

.. list-table::
   :header-rows: 1

   * - Step (clean checkout, empty build folder)
     - Result
     - Report
   * - ``make signoff``, slice
     - SIGNOFF PASS wcd_slice: 29 passed
     - runs/reports/release_signoff_4acdb43.txt
   * - ``make signoff``, top
     - SIGNOFF PASS almond_wcd: 30 passed
     - runs/reports/release_signoff_4acdb43.txt
   * - ``make signoff``, own checks
     - 8 passed, 0 failed (scan shift 4 + 36 chains, four-state reset, BIST
       with a planted fault, flat timing 12 of 12, design figures)
     - runs/reports/release_signoff_4acdb43.txt
   * - ``make handoff``
     - 29 files, GDS check 3 of 3
     - runs/reports/handoff_clean_4acdb43.txt
   * - ``signoff run --release``, slice
     - SIGNOFF PASS wcd_slice: 29 passed
     - runs/reports/wcd_slice_signoff_release_clean_4acdb43.txt
   * - ``signoff run --release``, top
     - SIGNOFF PASS almond_wcd: 30 passed (second try)
     - runs/reports/almond_wcd_signoff_release_clean_4acdb43.txt

``make signoff`` ran in two parts in the same folder. It began at commit
1f05607 (:doc:`clean_run_1f05607`), was stopped at the top's ECO, and was
continued at 4acdb43, whose content-hashed stage stamps kept every stage up to
the top's final stage. The first part took 5 h 37 min up to the top's final
stage. The second took 3 h 30 min on 8 threads, 1 h 47 min of it in the top
ECO. That ``make top-eco`` ran the ECO's two scripts (``eco.tcl``, then
``eco_skew.tcl``) as one stage for the first time, and made the same edits,
line for line in its log, as the hand-run scripts that made the working
build's signed-off database. The final netlist, DEF and SPEF body are the same
files.

The release's netlists, views, DEF, SPEF and IR results are the same files as
those of the working build that the figures of the targets table first came
from: the slice's whole run with signoff 1.6d at commit 9ec07b1
(runs/reports/wcd_slice_signoff_9ec07b1.txt) and the top's at e6d346f
(runs/reports/almond_wcd_signoff_e6d346f.txt). Both of the release's sign-off
runs gave the same figures as those runs (all 106 of the top's and 98 of the
slice's, run times aside).

A first ``signoff run --release`` on the top was started while ``make
signoff`` was still writing the slice's sign-off folder. It stopped in
``power``, ``ir`` and ``levels`` for want of the slice's report and failed
``record``, and is kept as
runs/reports/almond_wcd_signoff_release_clean_4acdb43_try1.txt. The second try
passed after the slice's sign-off had ended.

On the working build at commit baa4e83, ``make handoff`` wrote 29 files
(701 MB) from the ECO databases of both levels, with both sign-off verdicts
PASS in its manifest, and its GDS check passed 3 of 3 (eight ``wcd_slice``
instances, each with 353,436 shapes and 144 child cells), as
runs/reports/handoff_baa4e83.txt shows. In the release's clean checkout it
wrote the same 29 files from the release databases, with the same netlists,
views and IR results (runs/reports/handoff_clean_4acdb43.txt).

Before the release, commits 6f56978 and 1f05607 moved the ECO procedures
(reading and extraction, the hold loop, the neighbour search, the rerouting)
into ``flow/common/eco_tools.tcl`` for both levels, the port register search of
the tree hook, the design figures and the clock report into
``flow/common/port_registers.tcl``, and the driver search of every hook into
``flow/common/net_tools.tcl``.

These changes followed the release on its databases:

* Commit 2ab858e cut the top's M9 supply straps back to the die edge, which
  they ran 9 nm past. The top was rebuilt from its floorplan with that change
  on the working build, and only the top was run, with the slice and its
  sign-off run reused. Its netlist, placement, signal wiring, SPEF and ECO
  edits came out the same as the release's. Its whole sign-off run at commit
  f408138 gave SIGNOFF PASS, 30 passed, with 101 of its 106 figures
  unchanged, and all eight own checks passed on its netlists. Since f408138
  the hand-off's GDS check has a fourth item, outline, which fails if a shape
  of the top or a placed cell lies outside the die or in the notch. It fails
  on release 1.0's GDS (the M9 strap ends) and passes on the rebuilt top,
  where ``make handoff`` wrote the same 29 files
  (runs/reports/handoff_f408138.txt). The record is :doc:`almond_wcd_m9_trim`.
* At ``--release``, sign-off's mutants check counts the design's own bench
  alone, and the top's control draw in release 1.0 had a fourth survivor,
  mutant 110 (``~cmd_valid`` stuck at 1 in ``u_host_if.idle``), which only the
  maintenance-entry sweep (an extra bench) caught. Commit 340dd3f ends the
  ``bist`` run of the main bench with the fourteen sweep cases next to the
  fall of ``host_cmd_ready``. Sign-off's mutants check (``--only
  bench,coverage,mutants``) then names ``test=bist`` as catching mutant 110,
  and the control draw by the bench alone rose from 90.0% to 95.0%
  (runs/reports/almond_wcd_mutants_bist_entry.txt). ``make ci`` passed with
  the change in 17 min 44 s, with the slice's flow stages reused from the local
  build folder (runs/reports/ci_bist_entry.txt). ``signoff run --release`` on
  the top at commit 340dd3f, on the working build's databases (the same files
  as the release's), gave SIGNOFF PASS, 30 passed, with survivors 1, 12 and 97
  only (runs/reports/almond_wcd_signoff_release_340dd3f.txt). Release 1.0
  itself carries the survivor.
* One walk in ``scripts/clock_report.tcl`` serves both of its searches, and
  one procedure (``scripts/asap7_libraries.tcl``) reads a corner's views for
  flat timing, the view correlation and the clock report. Each script gave the
  same output as before on the release databases.

Release 1.1 (in progress)
=========================

Release 1.1 rebuilds the top's clock tree with a common trunk ahead of the
register tree and the scan chains reordered by clock leaf, and rebuilds the
slice's clock-tree stage with its dummy loads kept.

The tree was first judged at the clock tree stage on a trial top with slice
views from the slice's clock tree database (:doc:`almond_wcd_trunk_tree`).
On the working build of commit ad19f72 (:doc:`almond_wcd_trunk_routed`) the
slice went through its one-route ECO, its views and its sign-off, which gave
SIGNOFF PASS, 28 passed. The top was then built from synthesis on the slice's
final views and routed with no violation (setup +36.6 ps at SS, hold -9.95 ps
at FF before its ECO), and its ECO was stopped unfinished in its route at the end of the session.
The ECO then ran to the end with the scripts of commit 6a86d43
(:doc:`almond_wcd_trunk_signoff`), and the top's sign-off read SIGNOFF FAIL
on IR drop (1.85% against 1.8%) and clock-pin slew (69.5 ps against 60 ps at
TT on one leaf), with every figure of the release's own table met. Commit
dd27b4e carries the fixes of both. Its build (:doc:`almond_wcd_build_dd27b4e`)
cleared the IR miss (1.518%) and read SIGNOFF FAIL on clock-pin slew alone
(68.9 ps at TT), since the ECO's split had given one new buffer 49 of the
leaf's 56 registers; the split now halves such a leaf. That ECO needed two
rounds of 38 to 41 minutes each, which would bring one release run to about
6 h 10 min. No top of release 1.1 is signed off, and no clean release run
has been made.

======================================  ===============  ==================  ==================  ==================  ==================
Target of release 1.1                   Release 1.0      Tree stage (cts8)   Routed (ad19f72),   After the ECO       dd27b4e build,
                                                                             before the ECO      (6a86d43),          after its ECO,
                                                                                                 sign-off FAIL       sign-off FAIL
======================================  ===============  ==================  ==================  ==================  ==================
Top hold cells, at most 2,000           7,711            885                 982                 990                 990
Top clock cells, at most 2,414          2,414            2,099               2,066               2,040               2,041
Top cell area, at most 5,950 um2        6,406.9          5,811.4             5,733.4             5,739.1             5,741.1
``core_clk`` mean at SS, at most 700    845.2            625.5               607.7 (tree stage)  539.3               536.1
Hold at FF / setup at SS, not less      +1.1 / +8.8      +8.5 / +5.4         -9.95 / +36.6       +3.0 / +42.6        +1.85 / +46.0
than release 1.0 (ps)
Clock power at TT (mW), not more        5.92             \-                  \-                  5.385               5.399
Top's own power (mW), less              16.73            \-                  \-                  16.10               16.10
Slice power (mW)                        32.09            \-                  32.24 (sign-off)    32.24 (sign-off)    32.242 (sign-off)
======================================  ===============  ==================  ==================  ==================  ==================

The release 1.0 column is signed off after the ECO. The ad19f72 column's
slack is the ECO's reading of the routed database before its edits, and
clock power and the top's own power need the routed sign-off. Its clock cells
come from the clock report (on cts8 the design figures counted 2,081 where the
report counted 2,099), and its hold cells and cell area from a count with the
design figures' cell classes. The 6a86d43 column is the top's sign-off and
design figures after its ECO; its clock power is sign-off's instance table
read by the clock report, and the top's own power is ``power_mw`` (274.02)
less eight slices of 32.24 mW.
The dd27b4e column is read the same way (``power_mw`` 274.03 less eight slices
of 32.242 mW); its hold at FF is the shift mode's (+2.51 ps in func).

After the dd27b4e build, commits dfeea23, cbfddb6 and 11bb7fb repaired five
faults of the top's RTL, so neither release 1.0 nor the release 1.1 working
builds hold the design as it now stands. Release 1.1's clock job is deferred.
The first build of the repaired RTL is described in
:doc:`almond_wcd_build_4bcb7c5`, and :doc:`almond_wcd_build_9c7b47a` signed
off both levels of it. The RTL of 73e8aab, with the link protocol change, is
built in :doc:`almond_wcd_build_73e8aab`. Both levels of it are signed off, also
against the release bars (``signoff run --release``: 29 and 30 passed), and its
own checks pass but for the top's cell area against release 1.1's bar, which
the area trials of :doc:`almond_wcd_area_trials` did not reach either.
