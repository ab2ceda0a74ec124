=================================================================
almond_wcd: the dd27b4e build, its sign-off and the ECO's rounds
=================================================================

This record continues :doc:`almond_wcd_trunk_signoff`. The working build of
commit dd27b4e (the fixes for IR drop and clock-pin slew, and the router halo
change) had its slice signed off and its top built up to detailed routing
when the previous record was written; that route was stopped unfinished. Here
the top was routed from the start of its route stage, went through its final
stage and ECO, and was signed off, on an otherwise idle machine at the flow's
pinned thread counts (route and ECO 14, final 8, sign-off 11 with the three
simulations beside it). The chain of commands is ``make top-route``, ``make
top-final``, ``make top-eco``, then ``signoff run signoff/almond_wcd.toml -j 11
--record`` and the top's own checks.

.. image:: pictures/almond_wcd_eco_r13.png
   :width: 700

The top after its ECO, drawn by ``scripts/layout_picture.py`` from the ECO
variant's ``6_final.def`` with M7 and up hidden.

.. image:: pictures/almond_wcd_clock_tree_r13.png
   :width: 700

The clock tree after the ECO, drawn by ``scripts/clock_picture.tcl`` and
``scripts/clock_picture.py`` from the ECO variant's ``6_final.odb``: 2,265
clock cells and 8,042 sinks below the leaves.

Tree stage
==========

``scripts/clock_report.tcl`` in its tree-stage mode (``CLOCK_STAGE=tree``, SS
and FF, one corner a session) gave the same figures for this build's clock
tree database as for the ad19f72 build's in every line compared (latency,
port skew, clock and hold cell counts, go lines), so the M5 pairs over region
C left the tree as the report sees it. Its go lines:

.. code-block:: text

   clock_report: SS go setup: NO-GO (26.1, >= 38.8)
   clock_report: SS go hold cells: GO (982.0, <= 1818.0)
   clock_report: FF go hold: NO-GO (8.1, >= 31.1)
   clock_report: FF go peer port lateness: GO (8.7, <= 33.8)
   clock_report: FF go hold cells: GO (982.0, <= 1818.0)

The tree was routed regardless, as on the ad19f72 build, where routing and the
ECO ended at setup +42.6 ps and hold +3.0 ps at sign-off.

Route and final stages
======================

``make top-route`` took 70.4 minutes: global routing 9 min 38 s with no
overflow (624,279 um), detailed routing 57 min 8 s at 14 threads, ending
with no violation (552,028 um, 411,381 vias).

==========  =============  ===========  ==========================
Pass        Elapsed        CPU          Markers after the pass
==========  =============  ===========  ==========================
0           13 min 33 s    2 h 35 min   15,423
1           19 min 14 s    3 h 29 min   2,015
2           11 min 31 s    1 h 40 min   1,430
3           6 min 57 s     47 min       57
4, 5        1 min 15 s     3 min        6, 6
6           4 min 34 s     59 min       0
==========  =============  ===========  ==========================

On the ad19f72 build, before the halo change, the same route took 2 h 40 min.

``make top-final`` took 13.1 minutes, 12 of them in ORFS's final report step.
That step writes the final database, DEF, netlist and SPEF in its first
minute, and spends the other eleven on a drop analysis and a metrics report
that nothing reads (sign-off runs its own extraction and drop analysis, and the
ECO reads only the SPEF).

ECO
===

``make top-eco`` took 90.6 minutes, since it needed two rounds, each with a
detailed route over the whole top:

.. code-block:: text

   eco: before the edits, slow corner: worst setup 16.19 ps, worst hold -5.54 ps
   eco: before the edits, fast corner: worst setup 311.99 ps, worst hold -9.65 ps
   eco: clkbuf_split11619 at 140.1 195.4 takes 49 of 56 registers from clksat_1_net
   eco: repair_design, round 1 added or resized 80 cells, 160 nets estimated
   eco: hold round 1, 8 nets with endpoints under 2.0 ps
   eco: 89 cells placed, 573 nets to reroute
   eco: detailed routing took 2465 s
   eco: after 6_eco_1, slow corner: worst setup 56.92 ps, worst hold 20.09 ps
   eco: after 6_eco_1, fast corner: worst setup 322.91 ps, worst hold 2.37 ps
   eco: round 1 left a miss, round 2 follows
   eco: repair_design, round 2 added or resized 17 cells, 34 nets estimated
   eco: 17 cells placed, 58 nets to reroute
   eco: detailed routing took 2278 s
   eco: after 6_eco_2, slow corner: worst setup 46.03 ps, worst hold 20.09 ps
   eco: after 6_eco_2, fast corner: worst setup 318.60 ps, worst hold 2.37 ps
   eco_skew: 0 late port registers, 0 cells swapped

Round 1 left no timing miss, so round 2 was started by pins over their slew
limit; the log does not say how many (since this record the message gives the
count and the list). Every one of round 2's 16 new cells is a long-wire
repeater (``wire11692`` to ``wire11707``, BUFx2 SLVT) on a net that round 1's
own long-wire repeaters drive (``wire11623`` to ``wire11680``, found by the
instance names in the ECO's DEF against the name map of round 1's SPEF).
Round 1 spaced those repeaters with a 20% slew margin on wires estimated from
placement, and 16 of its repeater nets came out of the router over the
margin, one at least over the limit. Each round's route took 38 to 41 minutes
at 14 threads, whether it routed 573 nets or 58: in its first three passes the
router sweeps the whole die and routes only the nets without wires, and the
0th pass alone took 13 minutes in both rounds. A second round therefore costs
as much as the first. How to have round 1 place its repeaters on wires closer
to the routed ones (global-route parasitics of the edited nets before the
detailed route) is the next step; it was not tried.

Sign-off
========

``signoff run signoff/almond_wcd.toml -j 11 --record`` ran from 09:23 to
10:27 UTC, 64 minutes, with the three simulations beside it
(runs/reports/almond_wcd_signoff_dd27b4e.txt). Every check but DRC had ended
29 minutes into the run (mutants last), so its last 35 minutes were DRC alone
(578 windows, one thread each):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 778 s
           fail slew/func/TT: 68.856 ps (at most 60), u_peer_rx.mir_valid[5]$_SDFF_PP0_/CLK; 23 of 8286 pins over
           fail slew/shift/TT: 68.856 ps (at most 60), u_peer_rx.mir_valid[5]$_SDFF_PP0_/CLK; 23 of 8286 pins over
   PASS  ir           2 of 2 items passed, 990 s
   PASS  drc          3 of 3 items passed, 3830 s
   SIGNOFF FAIL almond_wcd (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

IR drop passes: 1.518% against the specification's 1.8% (1.848% on the
ad19f72 build), so the M5 pairs over region C cleared that miss. Every check
but ``clocks`` passed, DRC and LVS among them. The run's ``--record``
rewrote the top's rows of runs/signoff.csv; they were restored to release
1.0's, since this build is not signed off, and are kept in the report above.

Clock-pin slew
--------------

A query of every register clock pin on sign-off's TT SPEF (a probe session,
not kept) found all 23 pins over 60 ps on one net, ``clknet_split11607``:
the ECO's split buffer ``clkbuf_split11619`` (BUFx12, LVT) took 49 of the 56
registers of ``clksat_1`` along one row band 70 um long (x 117 to 187 um, y
195 um), so it carried nearly the whole leaf and its slew stayed. The split
takes the registers over 60 ps at any loaded corner, and at SS 46 of 56
were over, where the test in :doc:`almond_wcd_trunk_signoff` had selected
at TT (22 of 56).

Since this record, ``split_slow_clock_leaves`` in
``flow/common/eco_tools.tcl`` halves a leaf whose slow registers are more
than three quarters of its loads: the loads are ordered along the longer
side of their bounding box, the new buffer takes the half farther from the
leaf buffer and the leaf buffer moves to the centroid of the other half. The
threshold lies between this leaf (88%) and the slice's two splits of 6 of 9
and 6 of 11 registers (67% and 55%), which passed the slice's sign-off and
keep their old split. Run on this build's routed database before its ECO
(base ``6_final.odb`` and SPEF, three corners, as in ``eco.tcl``), the
procedure halved ``clksat_1`` into 28 and 28 registers, with estimated worst
slews of 38.7 ps (``clksat_1`` moved to x 156.3 um) and 26.9 ps (the new
buffer at x 124.1 um). Estimates from placement are optimistic for this net
(the 49-register split passed the ECO's own reading), so only the next
routed sign-off can show the slew cleared.

Own checks and figures
======================

Scan shift passed 36 of 36 chains, reset 5 of 5, BIST 20 of 20 and flat
timing 12 of 12 (setup +46.0 ps and hold +20.1 ps at SS, hold +2.5 ps in
func and +5.6 ps in shift at FF) on the ECO's netlist, and the design
figures 7 of 7 (runs/reports/own_checks_dd27b4e.txt):

.. code-block:: text

   PASS vt_mix: SLVT 3137, LVT 30488, RVT 0 of 33625 cells, SLVT 9.3% (at most 28%)
   PASS hold_cells: 990 hold cells (at most 2,000; release 1.0 had 7,711)
   PASS clock_cells: 2041 clock cells (at most 2,414, release 1.0's count)
   PASS cell_area: 5741.1 um2 of standard cells without fill, decap and taps (at most 5,950)
   PASS channel_width: widest channel between facing slices 12.00 um (u_slice_0 to u_slice_5), specification 12 um
   figure port_skew core_clk: 459 port registers from -14.3 to +21.0 ps of the mean arrival 536.1 ps of all 8018 registers (propagated clocks, parasitics from SS.spef)
   PASS clock_latency: core_clk mean register latency 536.1 ps at SS over 8018 registers (at most 700; parasitics from SS.spef)
   PASS latency: 7 register stages from host_cmd_data to peer_tx_data on the shortest path (at most 11 cycles)

The clock at SS, TT and FF
--------------------------

``scripts/clock_report.tcl`` in its routed mode (sign-off's SPEF and instance
power, one corner a session; runs/reports/almond_wcd_clock_routed_dd27b4e_TT.txt):

=========================================  =========  =========  =========
``core_clk`` registers (8,018)             SS         TT         FF
=========================================  =========  =========  =========
Mean of early and late arrival (ps)        536.1      441.6      393.5
Spread, earliest to latest (ps)            59.3       50.1       51.4
=========================================  =========  =========  =========

Clock cells take 5.399 mW at TT in sign-off's instance table. The integration
notes keep the tree-stage estimates until a top of release 1.1 is signed off.

Before and after
================

=============================================  ===============  ======================  ======================
Figure (target of release 1.1)                 Release 1.0      ad19f72 build, ECO of   This build (dd27b4e)
                                                                6a86d43
=============================================  ===============  ======================  ======================
Top hold cells (at most 2,000)                 7,711            990                     990
Top clock cells (not more than 2,414)          2,414            2,040                   2,041
Clock power at TT (not more than 5.92 mW)      5.92             5.385                   5.399
Top ``cell_area_um2`` (at most 5,950)          6,406.9          5,739.1                 5,741.1
Top's own power (less than 16.73 mW)           16.73            16.10                   16.10 (274.03 less
                                                                                        8 x 32.242)
``core_clk`` mean latency at SS (at most 700)  845.2            539.3                   536.1
Hold at FF (not less than +1.1 ps)             +1.1             +3.0                    +1.85 (shift), +2.51
                                                                                        (func)
Setup at SS (not less than +8.8 ps)            +8.8             +42.6                   +46.0
Slice power (reported)                         32.09            32.24                   32.242
IR drop, VDD (at most 1.8%)                    1.56%            1.848% (fail)           1.518%
Clock-pin slew at TT (at most 60 ps)           pass             69.5 ps (fail)          68.9 ps (fail)
Verdict                                        SIGNOFF PASS     SIGNOFF FAIL (ir,       SIGNOFF FAIL (clocks)
                                                                clocks)
=============================================  ===============  ======================  ======================

Hold cells, clock cells, cell area and latency come from the design figures,
slack, power and IR from sign-off. Every target of the release's table is met
on this build, which is not signed off, so none of it is release 1.1's result.

The release run's length
========================

Stage times of this build and of the last record, in the order of one ``make
signoff`` on an idle machine, with the changes of this record:

=====================================  ========  =========  ==========================================
Stage                                  Threads   Time       Source
=====================================  ========  =========  ==========================================
slice synthesis to views               8 (route  99 min     dd27b4e slice (route 52, ECO 24.5, views
                                       and ECO                 7.6) and ad19f72 logs (12 up to the tree)
                                       14)
slice sign-off beside the top's        4 and 8   37 min     dd27b4e slice's sign-off (36.5 min)
synthesis to clock tree (29 min)
top route                              14        70.4 min   this build
top final stage                        8         2 min      was 13.1 min; ``final_write.tcl`` ran the
                                                            same outputs in 65 s at one thread
top ECO, one round                     14        50 min     this build's 90.6 min less its second round
                                                            (route 38 min, extraction and edits 3.5)
top sign-off, simulations beside it    12        60 min     this build: 64 min at 11
top flat timing after sign-off         4         6 min      this build: 22 min with its four sessions
                                                            one after another, 5 min 53 s side by side
                                                            (the design figures took 68 s beside it)
``make handoff``                       1         a few min  release 1.0's clean run
=====================================  ========  =========  ==========================================

These add up to about 5 h 30 min with one ECO round at the top, and about
6 h 10 min with two, as this build's ECO ran. The release run waits for an
ECO that routes once.

Flat timing in parallel
-----------------------

``scripts/flat_timing.tcl`` ran its four sessions (func and shift at SS and
FF) one after another, 22 minutes after the top's sign-off in one release
run. Since this record it starts them side by side, one thread each, and
reads their results in the same order. On this build it gave the same twelve
verdict lines as the serial run in 5 min 53 s (with ``make ci`` sharing the
machine), and on an empty top netlist it failed all four sessions with "no
result".


Final stage without the final report
------------------------------------

ORFS's final report step (``do-6_report``) took 12 minutes in each of the
top's final stage and ECO. Its outputs that the flow uses, ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.spef``, are written in its first
minute; the rest is a drop analysis and a metrics report. Since this record
``flow/almond_wcd/final_write.tcl`` runs in its place in both stages with the
step's commands and its ``PRE_FINAL_REPORT_TCL`` hook (``layer_rc.tcl``, whose
M8 and M9 resistance the database keeps). Run on this build's routed top
(a copy of ``5_route.odb`` and its SDC in a scratch variant, through the
final stage's new command), it wrote ``6_1_fill.odb``, ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``6_final.sdc`` equal byte for byte to those
of ORFS's step, and a SPEF equal but for its date line, in 65 s at one
thread; the GDS differs only in its time stamps. A first version without the
hook wrote the same DEF, netlist and SPEF, and a database that differed in
16 bytes (the two layers' resistance). That first version, run on a scratch
variant without ``6_1_fill.odb``, stopped with ORD-0007 and failed its make.
``make top-final`` with the new command then reran the stage on this build in
95 s (with ``make ci`` sharing the machine), and ``6_1_fill.odb``,
``6_final.odb``, ``.def``, ``.v``, ``.sdc`` and the SPEF less its date line
had the same sha256 as before. The ECO of this build ran the first version,
which wrote no SPEF. The slice keeps ORFS's step, whose drop analysis and
report take about 1.5 of its 3.5 minutes.

Next build
==========

The ECO scripts changed (``split_slow_clock_leaves`` halving a leaf, the
round message giving the count and list of pins over their slew limit), so
``make top-eco`` reruns on this build's routed top (after the new final
stage); the slice's ECO reruns too, since the procedure is shared. Its three
splits (2 of 5, 6 of 11 and 6 of 9 registers) fall under the new threshold,
so the same edits are expected, which the rerun has to show.
Its sign-off with ``--record`` has to show the clock-pin slew cleared and,
for the release run's length, one ECO round.

Not run
=======

* A passing sign-off of this build's top and its ``--record``.
* An ECO that routes once: the 40% margin trial above was stopped, and
  stronger repeaters were not tried.
* The release run and ``make handoff``.

Why round 1's repeaters missed
------------------------------

A probe session (not kept) ran ``eco.tcl`` on this build's routed database
up to its first detailed route, in place of which it estimated every net from
the incremental global route (``estimate_parasitics -global_routing``). On
those parasitics no pin was over its slew limit, and round 1's repeater nets
that round 2 later split read 167 to 238 ps, one 284 ps, against the 256 ps
that the 20% margin allows. For round 1's repeater nets that round 2 left
alone, sign-off's SS SPEF on the final database read 1.0 to 1.7 times the
global-route figure (median 1.05; 146 ps on global-route wires came out at
243 to 249 ps). So the detailed router made some of these nets, each driven
by a BUFx2, much slower than either estimate, and a check on global-route
parasitics before the detailed route would have caught one net of the 16.
Larger margins or stronger repeaters in round 1 are the candidates; a
repair after the route that keeps the routing could only swap flavours within
a footprint, and these repeaters are already SLVT.

One trial of a larger margin was started and not finished: ``eco.tcl`` with
``-slew_margin 40`` in round 1 (a scratch copy, one round, 14 threads, on
this build's routed top, with ``make ci`` sharing the machine for its first
10 minutes). Its repair added or resized 739 cells instead of 80, so 749
cells were placed and 3,764 nets rerouted; the router's 0th pass left 16,076
markers (5,329 at 20%) and its 1st 893 in 16 minutes, then stopped on
DRT-1231 (a pin without access point) and began again with 46 more nets. It
was stopped there, after an hour, so whether it ends with no pin over its
slew limit is unknown. A margin that large buffers far more of the top than
its own repeater nets.
