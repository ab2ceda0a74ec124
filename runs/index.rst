====
Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) against the 1.176 ns period with 35 ps setup uncertainty
and 5% OCV, and hold at the fast corner, both as the flow's own reports give
them. The SRAM views are typical-only, so every figure that passes through a
macro is an estimate. A dash means the stage was not reached.

The releases, with what each contains and what changed after it, are described
in :doc:`releases`.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - :doc:`wcd_slice_trial_depth16`
     - e658ed5
     - placement
     - 0 (worst +185.6)
     - 0
     - not repaired
     - \-
     - \-
     - 24,035 placed, 25,153 synthesized
     - 112 x 157 um, 52.95%
   * - :doc:`wcd_slice_trial_depth14`
     - 5f8dd26
     - placement
     - 0 (worst +133.4)
     - 0
     - -0.6 (not repaired)
     - \-
     - \-
     - 22,105 placed, 23,169 synthesized
     - 112 x 157 um, 53.0%
   * - :doc:`almond_wcd_trial_stub_slice`
     - bfce66a
     - global route
     - -45.8
     - -1,796
     - -102 (ideal clocks, stub slice view)
     - 0
     - \-
     - 29,635 synthesized
     - 696 x 348 um, notch 348 x 174 um
   * - :doc:`almond_wcd_groute_slice169`
     - edf0beb
     - global route
     - +4.4
     - 0
     - -73.8 (ideal clocks, no tree)
     - 0
     - \-
     - 29,552 placed
     - 732.24 x 366.12 um, notch 366.12 x 183.06 um
   * - :doc:`wcd_slice_routed_169`
     - 54c76d8
     - GDS
     - +52.1
     - 0
     - -2.0 (2 endpoints)
     - 0
     - 0 (router)
     - 25,374 routed
     - 112 x 169.02 um, 55.1%
   * - :doc:`wcd_slice_signoff_169`
     - 4ab068f
     - sign-off
     - +52.1
     - 0
     - +1.1
     - 0
     - 0 (pass)
     - 25,374 routed
     - 112 x 169.02 um, 55.1%
   * - :doc:`almond_wcd_groute_slice169` (rerun)
     - 54c76d8
     - global route
     - -36.6
     - -55.3
     - not timed (no tree)
     - 0
     - \-
     - 29,552 placed
     - 732.24 x 366.12 um
   * - :doc:`wcd_slice_routed_175`
     - 4952c2d
     - GDS
     - +77.3
     - 0
     - -8.7 (19 endpoints, flow report)
     - 0
     - 0 (router)
     - 25,733 routed
     - 112 x 175.5 um, 53.3%
   * - :doc:`wcd_slice_signoff_175`
     - 237845c
     - sign-off
     - +77.3
     - 0
     - -6.2 (9 endpoints)
     - 0
     - 0 (pass)
     - 25,733 routed
     - 112 x 175.5 um, 53.3%
   * - :doc:`wcd_slice_eco`
     - bc1665f
     - ECO on the routed slice
     - +77.6
     - 0
     - +11.9
     - 0
     - 0 (router)
     - 25,837 routed
     - 112 x 175.5 um, 53.4%
   * - :doc:`wcd_slice_signoff_eco`
     - bc1665f
     - sign-off, SIGNOFF PASS
     - +77.6
     - 0
     - +11.9
     - 0
     - 0 (pass)
     - 25,837 routed
     - 112 x 175.5 um, 53.4%
   * - :doc:`almond_wcd_routed`
     - 1588f2b
     - sign-off, SIGNOFF FAIL (ir, slack, clocks, electrical)
     - -5.9
     - -9.4
     - -33.9 (130 endpoints, FF)
     - 0
     - 0 (router), drc pass
     - 43,493 routed
     - 758.16 x 379.08 um, notch 379.08 x 189.54 um
   * - :doc:`wcd_slice_signoff_eco` (rerun)
     - 9c836bc
     - sign-off on the current bench, SIGNOFF PASS
     - +77.6
     - 0
     - +11.9
     - 0
     - 0 (pass)
     - 25,837 routed
     - 112 x 175.5 um, 53.4%
   * - :doc:`almond_wcd_planned_tree`
     - fe30483
     - sign-off, SIGNOFF FAIL (slack, electrical; ir and clocks pass)
     - -16.5
     - -70.4
     - -19.2 (57 endpoints, FF)
     - 0
     - 0 (router), drc pass
     - 40,204 routed
     - 758.16 x 379.08 um, notch 379.08 x 189.54 um
   * - :doc:`almond_wcd_eco`
     - e6d346f (ECO stage on the fe30483 top)
     - ECO, tries 1 to 5 and the skew step; try 5 with the skew step signed off
     - +8.8 at sign-off (try 5 with the skew step; -39.7 after try 3)
     - 0
     - +1.1 at FF, +5.8 at SS, +6.4 at TT (sign-off)
     - \-
     - 0 router markers after tries 3 to 5 (1,753 after try 1)
     - 40,204 + 160 and 26 edited, 14 swapped to SLVT
     - unchanged
   * - :doc:`clean_run_62400c2`
     - 62400c2 (clean checkout, empty build folder)
     - sign-off and own checks of both levels (SIGNOFF PASS slice; top SIGNOFF FAIL on rtl; own checks 6 of 8)
     - +13.7
     - \-
     - +0.6 at FF
     - \-
     - drc passes; 1,468 router violations after the top ECO
     - 32,109 synthesized
     - cell area 6,262.5 um2
   * - :doc:`clean_run_1f05607`
     - 1f05607 (clean checkout, empty build folder)
     - top final (stopped at the start of the top ECO)
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice and top to the final netlist: same results as the signed-off build
     - unchanged
   * - :doc:`release_4acdb43`
     - 4acdb43 (clean checkout, continued from the 1f05607 run)
     - release: make signoff SIGNOFF PASS at both levels, own checks 8 of 8,
       make handoff, signoff run --release on each level
     - +8.8 (top), +77.6 (slice), sign-off
     - 0
     - +1.1 at FF (top), +11.9 (slice), sign-off
     - \-
     - 0 (router), drc pass
     - 40,368 routed (top), same files as the e6d346f database
     - unchanged
   * - :doc:`almond_wcd_m9_trim`
     - 2ab858e (top from its floorplan on the working build, slice reused;
       sign-off at f408138)
     - sign-off, SIGNOFF PASS (30 passed), own checks 8 of 8, make handoff
       with the GDS check 4 of 4
     - +8.8 (sign-off)
     - 0
     - +1.1 at FF, +5.8 at SS (sign-off)
     - \-
     - 0 (router), drc pass
     - 40,368 routed, same netlist as the e6d346f database
     - unchanged; M9 straps end on the die edge
   * - :doc:`almond_wcd_trunk_tree`
     - 40fae00 (trial top in build/top_trial on slice views of the slice's
       clock tree database)
     - clock tree stage (trial cts8); global route reached, stopped in its
       hold repair
     - +5.4 at the tree stage (func, SS); +4.9 after global route repair
     - 0
     - +8.5 at FF at the tree stage; -21.9 with global routes before repair
     - 0
     - \-
     - 33,901 at the tree stage (885 hold cells, 268 lockup latches, 2,099
       clock cells)
     - 5,811.4 um2 of cells at the tree stage
   * - :doc:`wcd_slice_eco_one_route`
     - ECO scripts of this record on the slice rebuilt at 9acaee9 (trial
       variant in a separate work folder)
     - ECO in one route; one router pass over the untouched slice with and
       without the tree's M1 and M2 spacing
     - +80.6 (ECO's own extraction, SS)
     - 0
     - +10.9 at FF (ECO's own extraction)
     - \-
     - 0 (router); one pass over the untouched slice: 370 with the tree's
       rules, 0 with M1 and M2 relaxed
     - base + 98 (3 clock buffers, 95 delay cells)
     - unchanged
   * - :doc:`almond_wcd_trunk_routed`
     - ad19f72 (working build: slice ECO and sign-off, top from synthesis on
       the slice's final views)
     - slice: sign-off, SIGNOFF PASS (28 passed); top: detailed route and
       final report, ECO route stopped unfinished at the end of the session
     - slice +80.6 (sign-off); top +26.1 at the tree stage, +17.9 at global
       route (flow report), +36.6 routed (ECO's reading)
     - 0
     - slice +10.9 at FF (sign-off); top +8.1 at FF at the tree stage, -9.95
       routed (ECO's reading, 8 nets under 2 ps)
     - 0
     - slice 0 (sign-off drc pass); top 0 (router, 2 h 40 min at 14 threads)
     - top routed: 33,537 (982 hold cells, 323 lockup latches, 2,066 clock
       cells)
     - slice 4,430.9 um2 of cells (sign-off); top 5,733.4 um2 of cells
       routed
   * - :doc:`almond_wcd_trunk_signoff`
     - 6a86d43 (top ECO on the routed top of the ad19f72 working build; slice
       of ad19f72)
     - top: ECO and sign-off, SIGNOFF FAIL (27 passed; ir, clocks); own checks
       scan 36/36, reset 5/5, BIST 20/20, design figures 7/7
     - +42.6 (sign-off)
     - 0
     - +3.0 at FF (sign-off)
     - 0
     - 0 (sign-off drc pass); ECO route 28.5 min at 14 threads
     - 990 hold cells, 2,040 clock cells (design figures)
     - 5,739.1 um2 of cells (sign-off)
   * - :doc:`almond_wcd_trunk_signoff` (next build)
     - dd27b4e (working build: slice from its route, top from synthesis)
     - slice: sign-off, SIGNOFF PASS (28 passed), own checks passed; top:
       global route, detailed route (passes 0 and 1 in 33 min) running at the
       end of the session
     - slice +80.0 (sign-off); top +41.0 at the tree stage (flow report)
     - 0
     - slice +11.6 at FF (sign-off); top +10.0 at the tree stage
     - top 0
     - slice 0 (sign-off drc pass)
     - slice ECO: 97 cells (3 clock splits, 94 delay cells)
     - slice 4,430.9 um2 of cells (sign-off)
   * - :doc:`almond_wcd_build_dd27b4e`
     - dd27b4e (working build: top route, final stage and two-round ECO)
     - top: ECO and sign-off, SIGNOFF FAIL (28 passed; clocks: clock-pin slew
       68.9 ps at TT on one split leaf); IR 1.518%; own checks scan 36/36,
       reset 5/5, BIST 20/20, design figures 7/7
     - +46.0 (sign-off)
     - 0
     - +1.85 at FF, shift (sign-off)
     - 0
     - 0 (sign-off drc pass); route 70.4 min, ECO 90.6 min (two rounds) at 14
       threads
     - 990 hold cells, 2,041 clock cells (design figures)
     - 5,741.1 um2 of cells (sign-off)
   * - :doc:`almond_wcd_build_4bcb7c5`
     - 4bcb7c5 (repaired RTL; both levels from an empty build folder)
     - slice: sign-off SIGNOFF PASS (29 passed), own checks pass; top: routed,
       ECO round 1 left -3.9 ps at SS, round 2 stopped in its route; top
       sign-off not run
     - slice +80.0 (sign-off); top -3.9 after ECO round 1 (ECO report)
     - 0
     - slice +11.6 at FF (sign-off); top +2.05 at FF after ECO round 1
     - top 0
     - slice 0 (sign-off drc pass); top route 0 markers, 88.1 min
     - top 32,305 synthesized cells of its own logic (flow report)
     - slice 4,430.9 um2 of cells (sign-off)
   * - :doc:`almond_wcd_build_9c7b47a`
     - 9c7b47a (repaired RTL; both levels from an empty build folder), sign-off
       configuration 0bb3402
     - both levels signed off: SIGNOFF PASS wcd_slice (28 passed), SIGNOFF PASS
       almond_wcd (29 passed); own checks 7 of 8 (top cell area over release
       1.1's 5,950 um2)
     - slice +80.0, top +10.2 (sign-off)
     - 0
     - slice +11.6, top +2.0 at FF (sign-off)
     - top 0
     - 0 on both levels (sign-off drc)
     - top 32,305 synthesized cells of its own logic, 37,236 placed
     - top 6,254.1 um2 of cells, 56.9% (sign-off)
   * - :doc:`almond_wcd_build_73e8aab`
     - 73e8aab (link protocol change of 6d17ecc; top from synthesis, slice
       stages of 9c7b47a)
     - both levels signed off: SIGNOFF PASS wcd_slice (28 passed), SIGNOFF PASS
       almond_wcd (29 passed); own checks 7 of 8 (top cell area)
     - slice +80.0, top +13.7 (sign-off)
     - 0
     - slice +11.6, top +0.6 at FF (sign-off)
     - top 0
     - 0 on both levels (sign-off drc)
     - top 32,117 synthesized cells of its own logic (flow report), 37,257
       placed (sign-off)
     - top 6,262.5 um2 of cells, 56.9% (sign-off)
   * - :doc:`almond_wcd_area_trials`
     - 2bc17d7 with 4dc5ee6's cell list (xp drive strengths allowed; not
       committed)
     - top: clock tree stage, then stopped (area 115.5 um2 under the 73e8aab
       build, not enough for release 1.1's 5,950 um2); two runs with the
       placer's resizing virtual stopped after placement (larger); three
       probes on saved stages
     - +40.05 at the tree stage (flow report)
     - 0
     - +10.03 at the tree stage (flow report)
     - \-
     - \-
     - top 30,942 synthesized cells of its own logic (flow report); 1,816
       placement repair buffers
     - top 6,127.7 um2 of cells at the tree stage
   * - :doc:`almond_wcd_build_73e8aab` (release bars)
     - 73e8aab build's databases, working tree of 2bc17d7
     - ``signoff run --release`` on both levels: SIGNOFF PASS wcd_slice (29
       passed), SIGNOFF PASS almond_wcd (30 passed)
     - slice +80.0, top +13.7 (sign-off)
     - 0
     - slice +11.6, top +0.6 at FF (sign-off)
     - top 0
     - 0 on both levels (sign-off drc)
     - top 32,109 synthesized cells (sign-off)
     - top 6,262.5 um2 of cells (sign-off)
   * - :doc:`almond_wcd_build_2774eeb`
     - 2774eeb (RTL of e5e92cb: kept bit kept through BIST; empty build,
       every stage from committed files)
     - both levels: SIGNOFF PASS wcd_slice (28 passed), SIGNOFF PASS
       almond_wcd (29 passed); own checks 7 of 8 (top cell area), so make
       signoff exits with 2
     - slice +80.0, top +30.2 (sign-off)
     - 0
     - slice +11.6, top +2.9 at FF (sign-off)
     - top 0
     - 0 judged by sign-off drc on 578 of 2,888 windows; 100 router markers
       left by the top ECO's detailed route
     - top 32,588 synthesized cells (sign-off)
     - top 6,509.9 um2 of cells (sign-off)
   * - :doc:`clean_run_15e9019` (top ECO stopped)
     - 15e9019 (clean checkout, empty build folder; first layout with the
       ECO's marker step of 5aafcfa)
     - slice: sign-off, SIGNOFF PASS wcd_slice (28 passed); top: its ECO
       stopped on 100 router markers after two marker passes, not signed off
     - slice +80.0 (sign-off); top +31.1 before the ECO's edits
     - 0
     - slice +11.6 (sign-off); top -0.1 at FF before the ECO's edits
     - top 0
     - slice ECO 0 router markers; top route stage 0; top ECO 100 before and
       after the marker step's two passes
     - top 32,596 synthesized cells
     - \-
