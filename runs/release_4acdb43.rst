==========================================
Release 1.0 from a clean checkout, 4acdb43
==========================================

Release 1.0 is commit 4acdb43. A clone of the repository with an empty build
folder built both levels with ``make signoff``, which gave SIGNOFF PASS on the
slice and on the top and passed all eight own checks. ``make handoff`` then
wrote the hand-off views, and ``signoff run --release`` passed on each level.
Every run used signoff 1.6d and 8 threads for the flow, except the slice ECO
(4 threads) and the release runs (4 and 6 threads).

How the run was made
====================

The clone was made at commit 1f05607 into an empty folder and started with
``make signoff`` at 10:15 UTC on 2026-12-25 (record "Clean-checkout make
signoff, commit 1f05607"). That commit predates the top ECO's last changes, so
the run was stopped as its top-eco stage began, and the clone was moved to
commit 4acdb43 by a fast-forward pull at 16:22 UTC. ``make signoff`` then ran
again in the same folder. Each stage stamp holds a hash of its inputs' content
and of its command, so the stages whose inputs 4acdb43 did not change were
kept, and every later stage ran:

.. code-block:: text

   slice synth: inputs unchanged        top synth: inputs unchanged
   slice floorplan: inputs unchanged    top floorplan: inputs unchanged
   slice place: inputs unchanged        top place: inputs unchanged
   slice cts: inputs unchanged          top cts: inputs unchanged
   slice route: inputs unchanged        top route: inputs unchanged
   slice final: inputs unchanged        top final: inputs unchanged
   slice eco: inputs unchanged          top eco: running ...

Nothing in the build folder came from another build. The whole chain from RTL
to both sign-off verdicts therefore ran in this folder, in two parts, and not
in one invocation. The folder sits outside ``/work``, so its ``signoff run``
finds the locked limits through a link named ``shared`` beside the clone
(``lock`` passes 2 of 2 on both levels). The first release run of the slice,
made before that link was in place, read ``lock`` as not applicable and is
kept only as a log beside the build.

Stages and times
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Ended (UTC)
   * - slice RTL to final report, slice ECO, slice views
     - 1f05607
     - 13:40
   * - top synthesis to detailed routing, final report and GDS
     - 1f05607
     - 15:52
   * - slice views written again (three sessions, one corner each)
     - 4acdb43
     - 16:33
   * - top ECO: ``eco.tcl`` (two rounds), ``eco_skew.tcl``, final report,
       GDS merge
     - 4acdb43
     - 18:20
   * - slice sign-off (``-j 8``)
     - 4acdb43
     - 18:32
   * - top sign-off (``-j 8``)
     - 4acdb43
     - 19:16
   * - own checks (8)
     - 4acdb43
     - 19:53
   * - ``make handoff``
     - 4acdb43
     - 20:02
   * - ``signoff run --release``, slice (``-j 4``), beside the top ECO
     - 4acdb43
     - 17:21
   * - ``signoff run --release``, top (``-j 6``), second try
     - 4acdb43
     - 20:16

The second part of ``make signoff`` took 3 h 30 min (210 min 25 s); the top ECO
took 1 h 47 min of it. The first part took 5 h 37 min to the top's final
stage. Both parts shared the machine with other 8-thread runs.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS wcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS almond_wcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: 8 passed, 0 failed
   signoff: both levels SIGNOFF PASS and every own check passed

   signoff run --release, slice:
   SIGNOFF PASS wcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release, top:
   SIGNOFF PASS almond_wcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Reports: runs/reports/release_signoff_4acdb43.txt (both ``make signoff`` runs
and the own checks), runs/reports/wcd_slice_signoff_release_clean_4acdb43.txt,
runs/reports/almond_wcd_signoff_release_clean_4acdb43.txt and
runs/reports/handoff_clean_4acdb43.txt.

Figures
=======

The top's sign-off figures equal those of its sign-off run at commit e6d346f
on the working build: setup +8.76 ps at SS, hold +1.09 ps at FF, 35,446 timed
endpoints, 273.45 mW, IR VDD 1.56% and VSS 1.32% (the IR files have the same
sha256), port registers of ``core_clk`` from -21.3 to +43.9 ps of the mean
arrival at SS. The slice's equal those of its run at commit 9ec07b1: setup
+77.6 ps, hold +11.9 ps, 32.09 mW.

.. list-table:: Own checks on the release netlists
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, slice
     - 4 of 4 chains (1,557, 1,557, 1,557, 1,555 flops), 0 wrong bits
   * - scan shift, top
     - 36 of 36 chains (32 slice chains, 2,567, 2,567, 2,565 and 264 flops),
       0 wrong bits
   * - four-state reset, slice and top
     - 6 of 6 and 5 of 5 outputs known and at their reset values
   * - BIST
     - 40 macros clean; a stuck-at-1 bit in mirror bank 1 of slice 5 reported
       as that macro alone (``BIST_RESULT5`` = 0x00000008)
   * - flat timing, func
     - SS setup +8.8 ps, hold +13.8 ps; FF setup +317.1 ps, hold +1.1 ps
   * - flat timing, shift
     - SS setup +883.2 ps, hold +5.8 ps; FF setup +1,024.1 ps, hold +1.4 ps
   * - design figures
     - SLVT 18.0% (slice) and 3.8% (top), slice utilization 53.4%, widest
       channel 12.00 um, 7 register stages from host to peer
   * - every boundary net annotated
     - 789 top nets to slice pins, 0 unannotated drivers

Agreement with the signed-off build
===================================

SHA-256 of the release results against the working build that the sign-off
runs at commits 9ec07b1 and e6d346f read:

.. list-table::
   :header-rows: 1

   * - Result
     - Same
   * - slice ECO ``6_final.v``, ``wcd_slice.lef``,
       ``wcd_slice_{slow,fast,typical}.lib``
     - yes
   * - top ECO ``6_final.v``, ``6_final.sdc``, ``6_final.def`` (without its
       comment lines), body of ``6_final.spef``
     - yes
   * - top ECO ``6_final.odb``
     - no (the DEF written from it is the same)
   * - every ``eco:`` and ``eco_skew:`` line of the ECO's log
     - yes (160 and 26 cells placed, 14 cells swapped to SLVT)
   * - top IR results (``VDD``, ``VSS`` voltage and current files)
     - yes

Hand-off
========

``make handoff`` wrote 29 files (701 MB) into ``build/handoff`` of the clone:
the top's GDS with the eight slices merged in, both final netlists, the slice's
LEF and Liberty at SS, TT and FF, the SDC of each level for func and shift, the
SPEF of each level at SS, TT and FF, and the IR results of both rails of both
levels. Its GDS check passed 3 of 3 (eight ``wcd_slice`` instances, each with
353,436 shapes and 144 child cells). The manifest names checkout 4acdb43 and
both sign-off verdicts PASS.

What failed or was not checked
==============================

* The first ``signoff run --release`` on the top was started at 18:21, while
  ``make signoff`` was running the slice's sign-off into
  ``build/signoff/wcd_slice``, which a run empties first. The top's ``power``,
  ``ir`` and ``levels`` checks read the slice's ``report.json`` from there and
  stopped (``there is no file build/signoff/wcd_slice/report.json``), and
  ``record`` failed because ``power_mw`` was not measured. Its other 26 checks
  passed (runs/reports/almond_wcd_signoff_release_clean_4acdb43_try1.txt). The
  second try started after the slice's run had ended.
* At a release, the mutants check counts the design's own bench alone. The top's
  control draw then has a fourth survivor, mutant 110 (``~cmd_valid`` stuck at 1
  in ``u_host_if.idle``, ``rtl/wcd_host_if.sv`` line 91). Only the
  maintenance-entry sweep catches it, and that sweep runs as an extra bench
  because the main bench holds at most twelve runs. The check passes its bar
  (90.0% of the control draw by the bench alone, as the ``make signoff`` run
  reports). After the release, commit 340dd3f ends the main bench's ``bist``
  run with the fourteen sweep cases next to the fall of ``host_cmd_ready``.
  ``signoff run --release`` on the top at that commit, on the working build's
  databases (the same files as the release's), then gave SIGNOFF PASS with
  survivors 1, 12 and 97 only
  (runs/reports/almond_wcd_signoff_release_340dd3f.txt).
* The top's drc check drew 578 of the die's 2,888 windows, as in every top run.
* ``make signoff`` ran in two parts, as described above, not in one invocation
  from an empty folder.
