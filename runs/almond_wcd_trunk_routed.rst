=============================================
almond_wcd trunk tree on the final slice views
=============================================

This record takes release 1.1's clock trunk from its tree stage toward
sign-off on the working build. The slice went through its ECO, its views and
its sign-off first, and the top was then built from synthesis on those views
(``build/top``, the flow of commit ad19f72). Thread counts: slice ECO 8
(``SLICE_ROUTE_CORES=8 SLICE_ECO_CORES=8``, matching the stamps of the slice
rebuilt at 9acaee9), slice views and top up to its tree 8, top routing 14, the
slice's sign-off 4. Other runs shared the machine throughout, so the times
below are not those of a clean run.

.. image:: pictures/almond_wcd_clock_tree_r11.png
   :width: 700

The picture is drawn by ``scripts/clock_picture.tcl`` and
``scripts/clock_picture.py`` from the top's tree-stage database of this run.
The trunk is red, the feeds blue, delay cells orange, the peer column's
hand-built tree green and the tree builder's cells of region C grey.

The slice
=========

``make slice-eco`` ran the one-route ECO of commit 66a0f51 on the slice rebuilt
at 9acaee9. It placed 98 cells (3 clock-leaf splits, 95 delay cells) on 198
nets, and its detailed route took 2,127 s at 8 threads (4,997 s at 4 threads
in the trial of the ECO's own record). ``make slice-abstract
SLICE_ABSTRACT_VARIANT=eco`` then wrote the views, one corner a session.
The slice's sign-off (``signoff run signoff/wcd_slice.toml -j 4 --record``,
``reports/wcd_slice_signoff_ad19f72.txt``) reads:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 597 s
   PASS  routing      6 of 6 items passed, 1675 s
   PASS  gatesim      24 of 24 items passed, 2208 s
   SIGNOFF PASS wcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure (slice sign-off)                Release 1.0         This run
=====================================  ==================  ==================
Setup, SS (ps)                         +77.6               +80.6
Hold, FF (ps)                          +11.9               +10.9
``power_mw``                           32.09               32.24
``cell_area_um2``                      4,391.3             4,430.9
Wire length (um)                       261,527             259,443
Dummy loads after the scan reorder     none (568 removed)  559 of 559
=====================================  ==================  ==================

The slice's own checks on its final netlist passed: scan shift 4 of 4 chains,
reset 6 of 6, design figures 2 of 2 (``core_clk`` port registers -39.0 to
+28.1 ps from the mean of 293.8 ps). Hold at FF (+10.9 ps) is under the ECO's
12 ps selection because the ECO sized its delay cells on estimated wires
(+12.03 ps) and the extraction read 1.1 ps less. The mean internal latency in
the slow view is 282.4 ps (227.5 to 337.4 ps), 30.5 ps under the views of the
slice's clock tree database that the earlier trials used.

Balancing the feeds
===================

On trial cts8 the slices ended from -16.6 to +55.4 ps of the register mean at
SS and from -37.7 to +23.9 ps at FF. Two causes were found in the tree hook's
log and the clock report:

* The trim rounded each feed to the nearest trunk stage (52 ps at SS), and
  a feed within half a stage of the mean moved a whole stage each pass. Its
  last pass moved three slices without measuring them again.
* It compared derated arrivals (1.05 late, 0.95 early) with the slices'
  internal latency from their views, which carries no derate, while the clock
  report takes the mean of early and late arrival. The hook's figures and the
  report's disagreed by up to 45 ps.

``flow/almond_wcd/post_cts.tcl`` now compares nominal arrivals, trims the
clusters first (their registers count in the mean), moves each tap one way
only to the latest stage that leaves the feed early or at most a third of a
stage late, and closes the rest with delay cells at the fed pin, which only
ever move a feed later. Setup is repaired to 40 ps at the tree stage. The
hook's last lines on this run:

.. code-block:: text

   post_cts: one trunk stage 50.6 ps (slow) 37.7 ps (fast)
   post_cts: u_slice_2 trimmed, registers minus feed -31.3 ps (slow) 2.6 ps (fast), tap 2, 1 delay cells
   post_cts: u_slice_4 trimmed, registers minus feed -34.5 ps (slow) -1.6 ps (fast), tap 0, 1 delay cells
   post_cts: registers 595.7 to 649.5 ps, mean 620.3 (slow); 417.2 to 452.6 ps, mean 436.3 (fast)
   post_cts: core_clk port registers -15.7 to 11.1 ps from the mean (slow), -11.9 to 13.6 ps (fast)
   scan_reorder: 36 cells removed; 437 cells that drove nothing before were kept; dummy loads 437 before, 437 after
   post_cts: 323 lockup latches, 2 shift paths at synchronizer first stages left without
   worst slack max 40.97
   worst slack min 10.00

The slices' internal latency scales by 1.68 from FF to SS and the top's tree
by 1.36, so a slice balanced at FF is late at SS. The trim splits the error,
and FF, where hold is judged, comes out closer.

Tree stage
==========

``scripts/clock_report.tcl`` in its tree-stage mode on the top's
``4_cts.odb`` with the final slice views, one corner a session
(``reports/almond_wcd_clock_tree_ad19f72_SS.txt`` and ``_FF.txt``):

.. code-block:: text

   clock_report: SS latency core_clk registers: count 8018, min 582.3, mean 607.7, max 637.2 ps
   clock_report: FF latency core_clk registers: count 8018, min 426.9, mean 446.2, max 463.7 ps
   clock_report: FF skew slice registers: count 8, min 429.2, mean 436.7, max 441.9, skew 12.7 ps, mean -9.5 ps from the register mean
   clock_report: SS port skew: count 459, min -17.2, max +12.5 ps from the register mean 607.7 ps, 0 over 58.8 ps
   clock_report: FF port skew: count 459, min -12.3, max +14.9 ps from the register mean 446.2 ps, 0 over 58.8 ps
   clock_report: SS clock cells: count 2066, area 349.5 um2
   clock_report: SS hold cells: count 982, area 100.2 um2
   clock_report: SS go setup: NO-GO (26.1, >= 38.8)
   clock_report: SS go hold cells: GO (982.0, <= 1818.0)
   clock_report: FF go hold: NO-GO (8.1, >= 31.1)
   clock_report: FF go peer port lateness: GO (8.7, <= 33.8)
   clock_report: FF go hold cells: GO (982.0, <= 1818.0)

=========================================  ==================  ==================
Figure, tree stage                         cts8 (40fae00,      This run (ad19f72,
                                           cts views)          final views)
=========================================  ==================  ==================
``core_clk`` mean latency SS / FF (ps)     625.5 / 460.3       607.7 / 446.2
Slices from the register mean, SS (ps)     -16.6 to +55.4      +5.4 to +42.6
Slices from the register mean, FF (ps)     -37.7 to +23.9      -17.0 to -4.3
Port registers from the mean, SS (ps)      -29.7 to +19.1      -17.2 to +12.5
Port registers from the mean, FF (ps)      -7.2 to +13.6       -12.3 to +14.9
Hold (delay) cells                         885                 982
Lockup latches                             268                 323
Clock cells                                2,099               2,066
Worst setup, SS, func (ps)                 +5.4                +26.1
Worst hold, FF (ps)                        +8.5                +8.1
=========================================  ==================  ==================

The worst setup path is a clock gate's enable in the peer receive path
(``u_peer_rx.u_flit_gate.u_icg/ENA``), whose gate is clocked 210 ps before
the launching register's leaf. The go lines still read NO-GO for setup and
hold. Hold was not repaired toward the go figure: on trial t10 of this tree
(the trim before its one-way taps, on the slice views written before the
slice's ECO) 9,160 endpoints read between 10 and 31 ps at FF, and lifting them
would take several times the budget of 2,000 delay cells. That count was not
taken again on this run. The top was routed to measure
this tree's own offset, against the rule of the go lines, because their 30 ps
offset was measured on release 1.0's retapped chains, which this tree no
longer has.

Global route
============

.. image:: pictures/almond_wcd_placed_r11.png
   :width: 700

The top at global route, drawn by ``scripts/layout_picture.py`` from a DEF of
``5_1_grt.odb`` with M6 and up hidden: the eight slices, region C with the
register tree in the middle of the south half, and the peer port column at the
west edge.

The route stage's new hook (``flow/almond_wcd/pre_groute.tcl``) leaves hold
repair to the ECO. Global routing ended with no overflow (10.72% of the
resources) in 4 min 13 s, and its setup repair found one endpoint. The stage's
report reads setup +17.9 ps and 19 hold endpoints under 0, the worst
-19.1 ps at ``return_data[18]`` from ``u_slice_2``. In that path (FF,
derated) the slice's pin is clocked at 257.1 ps, 270.6 ps nominal against
270.3 ps at the tree stage, while the capturing register's clock arrives at
515.7 ps, 491 ps nominal against the tree stage's register mean of 446.2 ps.
Its trunk wires read 20.6 to 36.2 ps a stage and the wire from the trunk's
end to the tree's first buffer 52.7 ps, so on global-route wires the register
tree arrives later while the feed reads as before.

Detailed routing
================

.. image:: pictures/almond_wcd_routed_r11.png
   :width: 700

The routed top before its ECO, drawn by ``scripts/layout_picture.py`` from
``6_final.def`` with M7 and up hidden.

Detailed routing ran at 14 threads with the tree's spacing rules as built and
ended with no violation after 2 h 40 min. The router's log:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14907.
   [INFO DRT-0267] cpu time = 08:00:07, elapsed time = 00:42:33, memory = 14675.60 (MB), peak = 17913.79 (MB)
   [INFO DRT-0199]   Number of violations = 1989.
   [INFO DRT-0267] cpu time = 10:31:03, elapsed time = 00:56:24, memory = 15230.36 (MB), peak = 19054.87 (MB)
   [INFO DRT-0199]   Number of violations = 1377.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

Release 1.0's whole top route took 94 minutes at 8 threads (clean run at
1f05607), so the extra threads bought nothing on this machine. After the 0th
pass the markers were mostly on M2 (3,855 end-of-line keep-out, 2,008
recheck, 1,481 short) and M3 (1,306 recheck, 788 metal spacing). Whether the
tree's double-spacing rules on M1 and M2, which the ECO stages relax, cause
part of them was not tested.

The routed database, read by the ECO at SS, TT and FF with the final
report's SPEF and sign-off's func constraints:

.. code-block:: text

   eco: before the edits, slow corner: worst setup 36.56 ps, worst hold -5.53 ps
   eco: before the edits, typical corner: worst setup 269.71 ps, worst hold -5.70 ps
   eco: before the edits, fast corner: worst setup 336.43 ps, worst hold -9.95 ps

So this tree lost no setup from its tree stage to routing (+26.1 to +36.6 ps
at SS) and 18 ps of hold at FF (+8.1 to -9.95 ps), against the 33 and 29 ps
that the go lines assume. A count on ``6_final.odb`` with the cell classes of
``scripts/design_figures.tcl`` (the check itself was not run) gives 33,537
standard cells without fill, decap and taps, 5,733.4 um2 of them, and 982
hold cells, the same as at the tree stage, since global routing repaired no
hold. The clock report counts 2,066 clock cells and 323 lockup latches on it.

ECO
===

``make top-eco`` started the one-route ECO of commit 66a0f51 on this database,
its first run on a top. Its log before the route:

.. code-block:: text

   eco: M1 and M2 spacing relaxed in 592 layer rules of 296 rules on 672 nets
   eco: repair_design, round 1 added or resized 76 cells, 152 nets estimated
   eco: repair_timing for setup, round 1 added or resized 0 cells, 0 nets estimated
   eco: hold round 1, 8 nets with endpoints under 2.0 ps
   eco: after the hold edits of round 1, fast corner: worst setup 336.43 ps, worst hold 2.96 ps
   eco: 84 cells placed, 531 nets to reroute

The eight hold misses are ``reg_wdata`` inputs into the BIST crossing's
source registers (``u_cdc_bist.source_sent``), with 4,840 ps of setup. The
ECO's detailed route (14 threads) read 944 markers at 30% of its 0th pass
after 15 minutes and 3,197 at 80% after 38 minutes, although its edits touch
531 nets and the tree's M1 and M2 spacing was relaxed. Where those markers lie
was not read, since the router writes its report only at the end. The route
was stopped unfinished at 45 minutes, before the end of the session, so the
ECO's extracted slack, the skew step, the final report and the top's sign-off
were not reached.

Before and after
================

Release 1.0's figures are its sign-off's after the ECO. This run's top
figures are from the stage named, since its ECO and sign-off did not end.

=============================================  ===============  =======================================
Figure (target of release 1.1)                 Release 1.0      This run
=============================================  ===============  =======================================
Top hold cells (at most 2,000)                 7,711            982 routed, before the ECO's 8
Top clock cells (not more than 2,414)          2,414            2,066 routed (clock report)
Clock power at TT (not more than 5.92 mW)      5.92             not measured (needs sign-off)
Top ``cell_area_um2`` (at most 5,950)          6,406.9          5,733.4 routed (count above)
Top's own power (less than 16.73 mW)           16.73            not measured (needs sign-off)
``core_clk`` mean latency at SS (at most 700)  845.2            607.7 at the tree stage
Hold at FF (not less than +1.1 ps)             +1.1             -9.95 routed, +2.96 estimated after
                                                                the ECO's edits
Setup at SS (not less than +8.8 ps)            +8.8             +36.6 routed
Slice power (reported)                         32.09            32.24 (slice sign-off)
=============================================  ===============  =======================================

Stage times
===========

Wall-clock times of this run, from the flow's logs. Other runs shared the
machine, so they are not a clean run's.

=====================================  ==========  =========
Stage                                  Threads     Time
=====================================  ==========  =========
slice ECO (edits, one route, report,   8           50 min
GDS)
slice views, three sessions            8           7 min
slice sign-off                         4           47 min
top synthesis to placement             8           18 min
top clock tree                         8           14 min
top global route                       14          10 min
top detailed route                     14          2 h 40 min
top final report and GDS               8           7 min
=====================================  ==========  =========

With the slice's route (71 min at 8 threads in release 1.0's clean run) and
the top's ECO and sign-off still to add, one ``make signoff`` on this flow
comes to about 7 hours, over the 6-hour bound of the release. The top's
detailed route is the largest stage.

Not run
=======

* The top's ECO route, extraction, skew step and final report, its sign-off
  (``--record`` included), flat timing, the top's design figures, scan shift
  on the top's 36 chains, BIST and the reset simulation on the top's netlist.
* Clock power and the top's own power.
* ``make signoff`` and ``make handoff`` as a whole, and the clean release
  run.
