=====================================================================
almond_wcd: the 9c7b47a build of the repaired RTL, from empty
=====================================================================

This record continues :doc:`almond_wcd_build_4bcb7c5`, whose top ECO was
stopped in its second round's route. The machine of that build was replaced,
so this one started again from an empty build folder: one ``make signoff
RECORD=1`` at commit 9c7b47a, on an otherwise idle machine, at the flow's
pinned thread counts. The design files are those of the 4bcb7c5 build (the
RTL of cbfddb6); 9c7b47a changed only ``signoff/signoff.mk``, in two ways:

- ``RECORD=1`` passes ``--record`` to both sign-off runs. The repaired top's
  main figures differ from release 1.0's rows in ``runs/signoff.csv`` by more
  than the record check's 2% (32,305 synthesized cells against 28,449, for
  one), so its sign-off has to write them anew, which ``make signoff`` could
  not ask for before.
- The top's route no longer waits for the slice's sign-off. In the 4bcb7c5
  build it had waited 17 minutes on the critical path; here the two shared
  the cores for the route's first 19 minutes (18 threads on 15 cores).

.. image:: pictures/almond_wcd_eco_9c7b47a.png
   :width: 700

The top after its ECO, drawn by ``scripts/layout_picture.py`` from the ECO
variant's ``6_final.def`` with the slice's LEF and M7 and up hidden.

Stage times
===========

From runs/reports/stage_times_9c7b47a.tsv (``make signoff``'s stage log; the
last line is the top's second sign-off run, started by hand, see Sign-off).

==================  =========  ==============================================
Stage               Minutes    Notes
==================  =========  ==============================================
slice synth to ECO  53.1       route 27.7, ECO 14.3 (97 cells, 196 nets)
slice views         5.6
slice sign-off      51.6       4 threads, beside the top up to its route
top synth to CTS    27.0       tree stage +40.91 / +10.01 ps, 862 hold buffers
top route           50.0       0 markers, 602,762 um, 462,129 vias
top final           1.2
top ECO             49.4       two rounds (below)
top sign-off        48.3       SIGNOFF FAIL, rtl alone (see Sign-off)
own checks          4.2        flat timing last
top sign-off again  54.4       SIGNOFF PASS
==================  =========  ==============================================

``make signoff`` ran from 06:15 to 10:14 UTC, 3 h 59 min from an empty build
folder, but its top sign-off failed on configuration (see Sign-off), and the
top's second sign-off run took 54 minutes more, by hand. Every stage up to
the ECO gave the same figures as the 4bcb7c5 build, whose stages had run
beside other loads and taken longer.

ECO
===

Round 1 was as in the 4bcb7c5 build (75 repairs, 5 delay cells, 80 cells
placed, 631 nets, routed in 1,329 s, then -3.93 ps at SS). Round 2:

.. code-block:: text

   eco: repair_design, round 2 added or resized 3 cells, 6 nets estimated
   eco: repair_timing for setup, round 2 added or resized 1 cells, 2 nets estimated
   eco: 4 cells placed, 35 nets to reroute
   eco: detailed routing took 1091 s
   eco: after 6_eco_2, slow corner: worst setup 10.16 ps, worst hold 16.10 ps
   eco: after 6_eco_2, fast corner: worst setup 335.18 ps, worst hold 2.05 ps
   eco_skew: 0 late port registers, 0 cells swapped

Sign-off
========

The first run (``make signoff``'s, runs/reports/almond_wcd_signoff_9c7b47a_try1.txt)
gave SIGNOFF FAIL almond_wcd, 28 passed, failed: rtl. The check's points
list named the replay's ``u_replay.passed`` counts, added by the replay
repair: Yosys maps the eight 6-bit counts as a memory and packs them into
two 24-bit words (flops ``u_replay.passed[0][0]`` to ``[1][23]``), as it does
the tail counters that the configuration already lists under
``[[retimed]]``, so the netlist names them by word and bit and the check
paired ``passed[0]`` and ``passed[1]`` with the wrong registers; what they
feed (the replay's slots, ``arm_req_addr``, the slices' request addresses and
seven ``reg_rdata`` bits) then differed or stood unmatched. Commit 0bb3402
lists ``u_replay.passed`` beside the tail counters, and the whole run again,
``signoff run signoff/almond_wcd.toml -j 12 --record``, gave (runs/reports/almond_wcd_signoff_9c7b47a.txt):

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS almond_wcd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What the packed counts feed rests on the check's random runs, not on proof.
The slice: SIGNOFF PASS wcd_slice, 28 passed, record not applicable
(runs/reports/wcd_slice_signoff_9c7b47a.txt), with the figures of the
4bcb7c5 build.

Top figures (sign-off report, second run): setup +10.2 ps at SS; hold +15.8
(SS), +10.4 (TT), +2.0 ps (FF); IR drop VDD 1.506%, VSS 1.258% (at most
1.8%); power 275.29 mW, of which 257.94 mW in macros and 17.35 mW in the
top's own logic (275.29 less eight slices of 32.242 mW); clock cell power
6.316 mW at TT (clock report on sign-off's instance table,
runs/reports/almond_wcd_clock_routed_9c7b47a_TT.txt); port skew 21.8 ps at
SS (limit 58.8); clock-pin slew 47.7 ps at TT (limit 60); DRC 0 on 578 of
2,888 windows (410,634 markers in 18 stock rules not judged); coverage 98.5%
lines, 98.1% branches; mutants 93.3%, control 95.0%; cell area 6,254.1 um2,
utilization 56.9%, 602,816 um of wire, 463,628 vias.

Own checks
==========

runs/reports/own_checks_9c7b47a.txt: 7 passed, 1 failed.

- scan shift: 36 of 36 top chains (slice chains 1,557 and 1,555 flops, top
  ``core_clk`` chains 2,652, 2,652 and 2,651, ``mgmt_clk`` chain 264), 4 of 4
  slice chains; sign-off lists 297 lockup latches.
- reset simulation 5 of 5 (top), 6 of 6 (slice); BIST 20 of 20 with the
  planted fault caught in slice 5 alone.
- flat timing 12 of 12: func SS setup +10.2 / hold +15.8, func FF setup
  +250.8 / hold +2.0, shift SS hold +31.7, shift FF hold +11.7 ps.
- design figures of the top, 6 of 7: SLVT 10.4%, 867 hold cells (at most
  2,000), 2,208 clock cells (at most 2,414), channels 12.00 um, ``core_clk``
  mean latency 566.7 ps at SS (at most 700), 7 register stages host to peer.
  **cell_area fails**: 6,254.1 um2 against release 1.1's 5,950 um2, a bar set
  on the logic before the repairs, which added 3,856 cells of logic. It stays
  a listed miss.
- design figures of the slice 2 of 2.

Clock latency
=============

``scripts/clock_report.tcl`` on the ECO database with sign-off's parasitics,
one corner a session (mean of early and late arrival):

======  ==================  ======================  =================
Corner  ``core_clk`` mean   Port registers from     ``mgmt_clk`` mean
        (ps), 8,249 regs    the mean (ps)           (ps), 267 regs
======  ==================  ======================  =================
SS      566.7               -19.8 to +15.1          184.5
TT      468.7               -13.8 to +13.6          140.2
FF      418.9               -13.2 to +15.7          116.5
======  ==================  ======================  =================

The first TT report ran while sign-off's power check had not yet written
its instance table, and left out clock power without saying so; since this
record the report says so in that case (``scripts/clock_report.tcl``). The
TT report was run again after the table was written.

Not run
=======

``make handoff`` and ``signoff run --release`` were not run on this build.
The integration notes were not brought over to this build's figures in this
record's commit.
