=====================================================
almond_wcd trunk tree: ECO, sign-off and router halo
=====================================================

This record continues :doc:`almond_wcd_trunk_routed` on the same working
build (``build/top``, the flow of commit ad19f72 up to the top's final
stage, the slice of ad19f72 with its sign-off). It runs the top's ECO with
the scripts of commit 6a86d43, signs the top off, runs the top's own checks
and reads the clock at SS, TT and FF on sign-off's parasitics. It also
finds why the detailed router took twice the work it needed on both levels.
Thread counts: top ECO 14, top sign-off 11 with the three simulations
beside it. A detailed-routing trial at 4 threads shared the machine with the
ECO for part of its route, and the slice's reroute of the next working build
shared it with the sign-off, so the times are not those of a clean run.

.. image:: pictures/almond_wcd_eco_r12.png
   :width: 700

The top after this ECO, drawn by ``scripts/layout_picture.py`` from the ECO
variant's ``6_final.def`` with M7 and up hidden.

The detailed router's halo
==========================

The tree builder writes one non-default rule per clock net group (296 on the
top, 55 on the slice) that doubles the spacing of every routing layer of the
technology, the Pad layer's 2 um among them. The detailed router widens the
halo of each of its workers (``MTSAFEDIST``, 2 um by default) to the largest
non-default spacing of any routing layer (``io::Parser::setNDRs`` in
OpenROAD's detailed router), so every 4 um worker read 12 um square instead
of 8 um. Neither level routes above M7, so the rules there bind no wire.

With the rules on the layers above each level's top routing layer set to the
layers' own spacing, the router's passes read (same database, same command
as the flow's route stage):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree's rules as built
     - Above the routing layers relaxed
   * - Slice, 0th pass over ``5_1_grt.odb``
     - 2 h 53 min of CPU (8 threads, 22 min 41 s), 13,506 markers, 11.4 GB
     - 1 h 17 min of CPU (4 threads, 22 min 23 s, the top ECO beside it),
       13,508 markers, 5.3 GB
   * - Slice, passes 0 to 3
     - 10.8 h of CPU
     - 4.6 h of CPU (1,415 and 33 markers after passes 2 and 3, as before
       within a few)
   * - Top ECO route (84 cells, 531 nets), 0th pass
     - 45 min 54 s at 14 threads (7.5 h of CPU; a 4-thread trial beside it
       for its first 20 min), 4,858 markers
     - 12 min 17 s at 14 threads (2.0 h of CPU), 4,858 markers
   * - Top ECO route, whole
     - stopped after its 0th pass to rerun with the change
     - 28 min 33 s, 0 markers after 4 passes (4.1 h of CPU)

A trial with the tree's M1 and M2 spacing relaxed as well gave 3,159 markers
at 20% of the top's 0th pass against 3,199 without, so those rules are not
what costs the router its time; it was stopped there.

Since commit 6a86d43 the global-route hook of each level
(``flow/wcd_slice/pre_groute.tcl``, ``flow/almond_wcd/pre_groute.tcl``) and
both ECOs call ``relax_ndr_above_routing`` (``flow/common/ndr_rules.tcl``),
which raises an error if no layer lies above ``MAX_ROUTING_LAYER``.

ECO
===

``make top-eco`` (commit 6a86d43, 14 threads) read the routed top at SS, TT
and FF with the final report's SPEF:

.. code-block:: text

   eco: before the edits, slow corner: worst setup 36.56 ps, worst hold -5.53 ps
   eco: before the edits, fast corner: worst setup 336.43 ps, worst hold -9.95 ps
   ndr: M8 and M9 and Pad spacing relaxed in 888 layer rules of 296 rules on 672 nets
   eco: repair_design, round 1 added or resized 76 cells, 152 nets estimated
   eco: hold round 1, 8 nets with endpoints under 2.0 ps
   eco: 84 cells placed, 531 nets to reroute
   eco: detailed routing took 1902 s
   eco: after 6_eco_1, slow corner: worst setup 42.60 ps, worst hold 20.31 ps
   eco: after 6_eco_1, typical corner: worst setup 269.42 ps, worst hold 11.23 ps
   eco: after 6_eco_1, fast corner: worst setup 336.16 ps, worst hold 3.01 ps
   eco_skew: 0 late port registers, 0 cells swapped

The stage took 64 minutes: 50 for the edits, route and extraction, 2 for the
skew step and 12 for ORFS's final report and GDS merge. One round was
enough.

Sign-off
========

``signoff run signoff/almond_wcd.toml -j 11 --record`` ran from 02:10 to
03:23 UTC (its DRC took 73 minutes, with the slice's reroute sharing the
machine), and the three simulations ran beside it
(runs/reports/almond_wcd_signoff_6a86d43.txt):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 69.466 ps (at most 60), u_peer_rx.mir_valid[5]$_SDFF_PP0_/CLK; 22 of 8286 pins over
           fail slew/shift/TT: 69.466 ps (at most 60), u_peer_rx.mir_valid[5]$_SDFF_PP0_/CLK; 22 of 8286 pins over
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.8476 % (at most 1.8), 12.9 mV at place8279 (292.194, 177.39)
   SIGNOFF FAIL almond_wcd (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, timing, port skew, crossings, bench, coverage,
mutants (survivors 1, 12 and 97 as before), equivalence, LVS and DRC among
them. The run's ``--record`` rewrote the top's rows of runs/signoff.csv; they
were restored to release 1.0's, since this build is not signed off, and are
kept in the report above.

Clock-pin slew
--------------

All 22 pins lie on one net, ``clksat_1_net``: the leaf of the outlying sinks
north of the peer column (return data and control registers, ``u_peer_rx``
mirror flags), 56 registers over up to 60 um driven by one LVT BUFx12. At SS
46 of them read over 60 ps (worst 69.0 ps), and no other leaf of the top
passes 60 ps at either corner (a query of every register clock pin on
sign-off's SPEF). The slice's ECO already splits such leaves. Since commit
dd27b4e that step is one procedure in ``flow/common/eco_tools.tcl``
(``split_slow_clock_leaves``), used by both ECOs at 60 ps over the loaded
corners; on this database it puts a BUFx12 at the centroid of the 22 TT-slow
registers, fed from the leaf buffer's input, and their estimated slew falls
to 14 ps. A leaf driven by a clock gate is reported and left, not split.

IR drop
-------

.. image:: pictures/almond_wcd_ir_vdd_r12.png
   :width: 700

Drawn by ``python3 scripts/ir_map.py build/signoff/almond_wcd/ir VDD ...``
from this sign-off. 96 pins of region C read over 1.5%, all in the rows at
y 177.1 to 177.4 between x 287 and 304. About 70 BUFx3 and BUFx4 repeaters of
the entry buses (``arm_loc_entry``, ``arm_mir_entry``, placed by the
placement's timing repair), 4 to 6 uW each at sign-off's activity, sit there
in two rows between two M2-to-M5 stacks 10.8 um apart (x 285.7 and 296.5),
about 340 uW in rows 25 um long (a listing from the ECO's DEF and sign-off's
instance power table). The top's grid is the same as
release 1.0's, which read 1.56% (where its worst pin lay was not compared). The
top's own power fell (16.10 against 16.73 mW), so the miss is local. Since
commit dd27b4e region C has an M5 pair at half pitch (5.4 um) like the peer
port column, so each rail is fed every 5.4 um; it takes about 7 of every 225
M5 tracks of region C, and the same share of the vertical M5 tracks in the
channel above it, which the straps cross. The estimate
of the earlier grid record (:doc:`almond_wcd_ir`) puts most of such a row's
drop on M2 between stacks, which halving the run cuts to about a quarter; it
has to be confirmed by the next build's ir check.

Own checks
==========

On the ECO's netlist and sign-off's parasitics:

.. code-block:: text

   scan_shift_sim almond_wcd: 36 passed, 0 failed
   reset_sim almond_wcd: 5 passed, 0 failed
   bist_sim almond_wcd: 20 passed, 0 failed
   PASS vt_mix: SLVT 3115, LVT 30488, RVT 0 of 33603 cells, SLVT 9.3% (at most 28%)
   PASS hold_cells: 990 hold cells (at most 2,000; release 1.0 had 7,711)
   PASS clock_cells: 2040 clock cells (at most 2,414, release 1.0's count)
   PASS cell_area: 5739.1 um2 of standard cells without fill, decap and taps (at most 5,950)
   PASS channel_width: widest channel between facing slices 12.00 um (u_slice_0 to u_slice_5), specification 12 um
   figure port_skew core_clk: 459 port registers from -13.0 to +16.8 ps of the mean arrival 539.3 ps of all 8018 registers
   PASS clock_latency: core_clk mean register latency 539.3 ps at SS over 8018 registers (at most 700; parasitics from SS.spef)
   PASS latency: 7 register stages from host_cmd_data to peer_tx_data on the shortest path (at most 11 cycles)
   design_figures top: 7 passed, 0 failed

Flat timing of the top's and the slice's final netlists with sign-off's
parasitics of both levels (``make flat-timing``):

.. code-block:: text

   PASS setup func slow: worst slack 42.6 ps (parasitics extracted, clocks propagated)
   PASS hold func slow: worst slack 20.3 ps (parasitics extracted, clocks propagated)
   PASS setup func fast: worst slack 273.1 ps (parasitics extracted, clocks propagated)
   PASS hold func fast: worst slack 3.1 ps (parasitics extracted, clocks propagated)
   PASS hold shift slow: worst slack 31.1 ps (parasitics extracted, clocks propagated)
   PASS hold shift fast: worst slack 4.5 ps (parasitics extracted, clocks propagated)
   flat_timing: 12 passed, 0 failed

Clock on sign-off's parasitics
==============================

``scripts/clock_report.tcl`` at each corner (routed mode, sign-off's SPEF
and instance power table; runs/reports/almond_wcd_clock_routed_6a86d43_TT.txt):

=========================================  =========  =========  =========
``core_clk`` registers (8,018)             SS         TT         FF
=========================================  =========  =========  =========
Mean of early and late arrival (ps)        539.3      444.8      396.7
Spread, earliest to latest (ps)            58.8       46.4       48.2
=========================================  =========  =========  =========

Clock cells take 5.385 mW at TT in sign-off's instance table (release 1.0:
5.92 mW). The tree stage had estimated 607.7, 501.4 and 446.2 ps, so routing
came in 68, 57 and 50 ps under it; the integration notes' release 1.1 table
still gives the tree-stage figures until a signed-off top replaces them.

Before and after
================

=============================================  ===============  ======================================
Figure (target of release 1.1)                 Release 1.0      This build (after its ECO)
=============================================  ===============  ======================================
Top hold cells (at most 2,000)                 7,711            990 (design figures)
Top clock cells (not more than 2,414)          2,414            2,040 (design figures)
Clock power at TT (not more than 5.92 mW)      5.92             5.385 (sign-off's instance table)
Top ``cell_area_um2`` (at most 5,950)          6,406.9          5,739.1 (sign-off)
Top's own power (less than 16.73 mW)           16.73            16.10 (274.02 less 8 x 32.24)
``core_clk`` mean latency at SS (at most 700)  845.2            539.3 (design figures)
Hold at FF (not less than +1.1 ps)             +1.1             +3.0 (sign-off)
Setup at SS (not less than +8.8 ps)            +8.8             +42.6 (sign-off)
Slice power (reported)                         32.09            32.24 (slice sign-off, ad19f72)
Verdict                                        SIGNOFF PASS     SIGNOFF FAIL (ir 1.85%, clock-pin
                                                                slew 69.5 ps at TT)
=============================================  ===============  ======================================

Every target of the table is met on this build, but the build is not signed
off, so none of it is release 1.1's result.

Stage times and the release run
===============================

Measured stages with the halo change, and the rest from the last runs, in
the order of one ``make signoff``. The slice's route and ECO below are those
of the next build (commit dd27b4e), which ran with the top's sign-off above
sharing the machine for its first 40 minutes.

=====================================  ========  =========  ==========================================
Stage                                  Threads   Time       Source
=====================================  ========  =========  ==========================================
slice synthesis to clock tree          8         12 min     ad19f72 build's logs
slice global and detailed route        14        52 min     dd27b4e build (7 + 44 min; 97 min of
                                                            detailed route at 8 threads before)
slice final report                     8         3.5 min    dd27b4e build
slice ECO (97 cells, route 13.6 min)   14        24.5 min   dd27b4e build (50 min at 8 threads before)
slice views, three sessions            8         7 min      ad19f72 and dd27b4e builds
slice sign-off beside the top's        4         36.5 min   dd27b4e build (the top's route waits for
synthesis to clock tree (29 min)                            it, so it adds about 8 min)
top global route                       14        10 min     ad19f72 build
top detailed route                     14        about 60   estimate: passes 0 and 1 took 33 min on
                                                 min        the dd27b4e build against 99 min before
                                                            (2 h 40 min in all before)
top final report                       8         7.5 min    ad19f72 build
top ECO                                14        64 min     this record
top sign-off, simulations beside it    11        73 min     this record, on a shared machine
``make handoff``                       1         a few min  release 1.0's clean run
=====================================  ========  =========  ==========================================

These add up to about 5 h 55 min, at the 6-hour bound. Release 1.0's two
sign-off runs took 56 minutes together, so the top's alone on an idle machine
may take some 45 minutes, which would bring one run near 5 h 30 min: still
too close to the bound to start the release run on. The candidates
are the slice's sign-off gating the top's route (8 min) and the ECO
variant's own final report and GDS merge (14 min of the top's ECO); the top's
whole detailed route has not been timed with the change.

Next build
==========

Commit dd27b4e carries both fixes and the halo change. ``build/`` was then
rebuilt with it at the flow's pinned thread counts: the slice from its route
stage, the top from synthesis on the new slice views.

* Slice: route stage 52 min (global route 7, detailed route 44 min at 14
  threads, 13,508 markers after the 0th pass as in the trial), final report
  3.5 min, ECO 24.5 min (the shared leaf split moved the same 2, 6 and 6
  registers of three leaves as before; 94 delay cells against 95; 97 cells
  and 196 nets routed in 816 s), views 7.6 min. Its
  sign-off (``signoff run signoff/wcd_slice.toml -j 4 --record``, beside the
  top's synthesis to clock tree) gave SIGNOFF PASS, 28 passed: setup +80.0
  ps, hold +11.6 ps at FF, 32.242 mW, 4,430.9 um2, 259,425 um of wire, all
  within a fraction of a percent of the ad19f72 build
  (runs/reports/wcd_slice_signoff_dd27b4e.txt). Its ``--record`` is
  committed in runs/signoff.csv. Scan shift 4 of 4, reset 6 of 6 and the
  slice's design figures 2 of 2 passed.
* Top: synthesis to clock tree in 29 min (8 threads); the tree stage read
  setup +41.0 ps and hold +10.0 ps after its repairs (the flow's reading).
  The new grid has 21 M5 VDD straps over region C, 5.4 um apart, and no top
  M5 pin lies within 40 nm of a strap. Global routing ended with no overflow
  (624,279 um). Detailed routing started at 04:55 UTC at 14 threads: its
  0th pass took 16 min 21 s (3.0 h of CPU, 15,423 markers) and its 1st 16 min
  21 s (2,015 markers), against 42 min 33 s and 56 min 24 s on the ad19f72
  build (14,907 and 1,989 markers), and its 2nd 13 min 59 s (1,430 markers,
  32 min 16 s before). It was in its 3rd pass when the session ended, so the
  top's whole route time, its ECO and its sign-off are still to come.

Not run
=======

* A sign-off of a top that passes; ``--record`` of a passing build.
* The release run and ``make handoff``.
* Whether the new M5 pairs clear the IR miss, and whether the split leaf
  keeps port skew and hold: both need the next build.
