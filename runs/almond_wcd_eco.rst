=================================
almond_wcd ECO on the routed top
=================================

The ECO stage (``make top-eco``, ``flow/almond_wcd/eco.tcl`` of commit
82fa6e5 for try 4, earlier versions of it for tries 1 to 3) edits the routed
top of the record "almond_wcd with the planned clock tree" (flow of commit
fe30483) and routes its edits. Its targets are the misses of that record's
sign-off run: setup -16.5 ps on 11 endpoints at SS, hold -19.2 ps on 57
endpoints at FF, -14.5 ps on 3 at SS and -10.9 ps on 4 at TT, and 3 data pins
over the 320 ps slew limit at SS. Every run below used 8 threads.

Selection
=========

The first version chose every hold endpoint under 12 ps and sized each delay
cell for 16 ps. On the routed database that took 755 nets and 839 cells, a
class rather than the last few. The hold slack of the endpoints at the fast
corner, read in the ECO's session with the routed parasitics, was:

.. list-table:: Hold endpoints at FF before the ECO
   :header-rows: 1

   * - Slack (ps)
     - below 0
     - 0 to 2
     - 2 to 4
     - 4 to 6
     - 6 to 8
     - 8 to 12
   * - Endpoints
     - 55
     - 32
     - 44
     - 53
     - 51
     - 533

The ECO's own reading (-18.7 ps) lies within 0.5 ps of sign-off's (-19.2 ps).
The stage now loads the typical corner as well, selects endpoints under 2 ps at
any corner and sizes each cell for 6 ps, and takes a cell back one size when it
leaves its endpoints less than 5 ps of setup slack. The edits of one round are
then:

.. list-table:: Edits of the first round
   :header-rows: 1

   * - Step
     - Edits
   * - ``repair_design`` (slew margin 20%)
     - 140 slew misses at the margin, 57 buffers in 123 nets, 18 cells resized
   * - ``repair_timing -setup`` (margin 5 ps)
     - 3 cells resized (2 to a faster Vt), worst setup -16.5 to +9.4 ps on the routed wires
   * - hold delay cells
     - 85 nets, 64 HB1, 18 HB2 and 3 HB3 cells, the worst setup slack left on them 120.9 ps

The reroute removes the wires of every net of an edited cell and of the cells
beside it (0.5 um in the same row or in an abutting row). A margin of 1 um in
both directions had reached 17,186 nets.

Routing
=======

The detailed router works over the whole top at each call, so a round costs
about as much as the flow's own detailed route (1 h 40 min).

.. list-table:: Routing of the first round
   :header-rows: 1

   * - Try
     - Nets rerouted
     - Markers after pass 0
     - End
   * - 1: neighbours' clock nets included
     - 1,221
     - 7,114
     - DRT-1231 on ``u_commit_table.g_entry[53].host`` (pin SI) in the third
       pass. The retry added the 79 nets within 1 um of that cell and started
       over (9,186 markers after pass 0). The router then stalled at 1,753
       markers from the fifth pass on. Of these, 1,641 involve clock nets,
       1,411 of them a clock net against VDD or VSS on M1 or M2, spread over
       765 clock nets in region C. Extracted: setup -39.9 ps, hold -7.4 ps.
       Stopped in the second round.
   * - 2: signal nets of neighbours only
     - 1,126
     - 6,971
     - 1,856 markers after the second pass, M1 602 and M2 1,096 of them
       metal spacing, the same count as in try 1. Stopped.
   * - 3: the tree's spacing rules taken off first
     - 1,126
     - 5,333
     - 0 markers after the sixth pass, 18 min 40 s. Extracted: setup -39.7 ps
       (an HB1 delay cell used as a repeater), hold -7.4 ps

To find where the stuck markers came from, the router ran one pass over the
untouched final database of the base variant, with only the fill removed and
no edit. It gave 1,696 markers, all metal spacing, 601 on M1 and 1,095 on M2,
the counts that tries 1 and 2 kept. They are therefore not caused by the
edits. The flow's own detailed route ended with none. In a new session the
router reads the clock pins beside the rails as breaking the double-spacing
rule that the tree builder put on 662 clock nets. No iteration can move a pin
or a rail, so the router kept ripping up clock nets across region C and moved
the clock arrivals, which is what took setup from +9.4 to -39.9 ps in try 1.
The spacing rule is the router's own and not the layout rules that sign-off's
drc check applies. Try 3 takes the rule off all 662 nets before routing. The
clock wires stay as routed, and new ones take the default rule.

Try 3
=====

With the rule off, the first pass took 8 min 50 s instead of 26 to 33 min and
left no marker on M1. The router reached 0 markers in its sixth pass, 18 min 40
s in all, and the ECO stage, its report and the GDS merge completed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5333.    (pass 0)
   [INFO DRT-0199]   Number of violations = 167.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: after 6_eco_1
   worst slack max -39.70
   worst slack min -7.39

Setup then read -39.7 ps, as in try 1, so its cause was not the clock nets.
The worst path runs from ``u_peer_rx.u_crc.out_body[93]`` into
``u_peer_rx.flit_equal`` through ``wire18188``, a repeater that
``repair_design`` had put on a long net. It is an HB1xp67 delay cell. The stage
reads the database and the Liberty files itself and never applies the
platform's dont-use list (``DONT_USE_CELLS``), which the flow's own stage
scripts set with ``set_dont_use``. Every cell with ``xp`` or ``x1p`` in its name,
the HB cells among them, was therefore free to ``repair_design``:

.. code-block:: text

   Fanout  Cap    Slew    Delay    Time
     1    19.07  367.89  159.25 1367.08 ^ wire18188/Y (HB1xp67_ASAP7_75t_L)

Commit 82fa6e5 bars the HB cells again after the hold step (try 4), which
covers only the second round. The dont-use list itself is still not applied
in the ECO session, so the first round of try 4 repeated try 3's edits and
figures exactly. Try 3's database was not signed off, since its setup and slew
misses were known.

Try 4
=====

Try 4 runs up to two rounds, since a round now routes in about 20 minutes.
Its first round gave the same 162 edits, the same router markers (5,333 to 0)
and the same extracted slack as try 3 (setup -39.7 ps, hold -7.4 ps). The
second round, with the HB cells barred, found 118 slew misses at the 20%
margin, resized 57 cells and added 55
buffers, resized 1 cell for setup and put delay cells on 14 hold nets, and
rerouted 498 nets (3,938 markers after the first pass). The router reached 0
markers in its fourth pass, and the stage's own extraction then read:

.. code-block:: text

   eco: after 6_eco_2
   worst slack max 11.30
   worst slack min 1.20

These are the ECO session's figures at SS, TT and FF with its own extraction,
not sign-off's. No sign-off run has read this database, and its slew was not
read.

Sign-off of try 4
=================

``signoff run signoff/almond_wcd.toml -j 8`` (signoff 1.6d) read try 4's
database on commit 55dc198. The run was stopped in its drc check, after the
routing check had failed for a cause that drc would only repeat; every other
check had ended:

.. code-block:: text

   PASS  placement, size, structure, equiv, design, grid, crossings, macros,
         parasitics, corners, bench, power, coverage, ir, exceptions,
         constrained, sdc, gatesim
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row
   FAIL  slack        30 of 34 items passed
         fail pending/hold/*/FF, hold/*/SS, hold/*/TT, setup/func/SS:
              nothing fails under the pending row
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 15 wires, vias or pins of the database are missing
              from the GDS: on M2 at 357.954 119.223 um, ... and 10 more
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.060856 ns (at most 0.0588),
              u_peer_tx.u_port.port_spare_valid$_SDFF_PP0_/CLK at 0.9075,
              mean 0.8466; 4 of 459 port registers over
   FAIL  routing      5 of 21 items passed
         fail rules/Min_Area/M2: 27210, Min_Area/M3 to M6: 3,311,
              Corner_Spacing/M2 to M6: 3,504, a few end-of-line and spacing
         note: no wire has a patch: extract_parasitics drops them, so write
              the database and the DEF before it

Slack and slew now pass at every corner in both modes: the pending rows of
the base top's misses fail only because nothing fails under them. Three
checks fail:

* routing. ``extract_parasitics`` rewrites every wire of the database in its
  session as an ordered path and drops the router's patches (the metal added
  for minimum area). The ECO extracted after its last round and then wrote the
  database, so no wire kept a patch: the final DEF of try 4 has no patch
  rectangle in its nets, against 64,454 in the base top's. Each round's
  detailed routing had put the patches back on every net, which is why the
  slice's ECO, whose extraction comes before its last routing, kept them
  (51,034). Commit 9ec07b1 moves the ECO's extraction into a
  second OpenROAD session (``flow/almond_wcd/eco_extract.tcl``) that reads the
  database written for it, so the ECO's own wires are never rewritten.
* lvs. 15 database shapes on M2 between x = 334 and 382 um are missing from
  the GDS. Not yet traced; they may share the cause above.
* clocks. Port skew at SS is 60.9 ps against 58.8 ps. The clock path of the
  latest register, ``u_peer_tx.u_port.port_spare_valid``, has the same cells
  in the base and the ECO database (read from both databases), so its 5.7 ps
  later arrival comes from the wires: the neighbours' nets that the ECO
  rerouted at default spacing beside the 300 um retap chain along the south
  edge, or the lost patches. Not yet traced.

Try 5
=====

Try 5 runs the ECO of commit 9ec07b1 with one more change, made after try 4's
sign-off: the tree's spacing rules are no longer taken off the clock nets but
relaxed to the layers' own spacing on M1 and M2 only, so that rerouted signal
nets keep double spacing from the clock wires on M3 and above. The dont-use list
is applied (commit 6f56978) and each round is extracted in a session of its own
(commit 9ec07b1). It ran as the variant ``eco7`` on the same base top (the flow
of commit fe30483) and was then moved into the variant ``eco`` that sign-off
reads.

.. code-block:: text

   eco: M1 and M2 spacing relaxed in 610 layer rules of 305 rules on 662 nets
   eco: repair_design, round 1 added or resized 73 cells
   eco: repair_timing for setup, round 1 added or resized 2 cells
   eco: hold round 1, 85 nets with endpoints under 2.0 ps
   eco: 160 cells placed, 1132 nets to reroute
   [INFO DRT-0199]   Number of violations = 5000.     (pass 0, 28 min 42 s)
   [INFO DRT-0199]   Number of violations = 156.      (pass 1, 29 min 32 s)
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 0.        (1 h 12 min in all)
   eco: after 6_eco_1
   worst slack max 2.18
   worst slack min -6.56
   eco: repair_design, round 2 added or resized 14 cells
   eco: repair_timing for setup, round 2 added or resized 1 cells
   eco: hold round 1, 11 nets with endpoints under 2.0 ps
   eco: 26 cells placed, 200 nets to reroute
   [INFO DRT-0199]   Number of violations = 1761.     (pass 0, 26 min 39 s)
   [INFO DRT-0199]   Number of violations = 34.       (pass 1, 27 min 42 s)
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.        (56 min in all)
   eco: after 6_eco_2
   worst slack max 3.07
   worst slack min 1.91

With the dont-use list applied, the first round no longer used an HB cell as a
repeater, and setup stayed positive after it (+2.2 ps, against -39.7 ps in
tries 3 and 4). No marker stood on M1 after the first pass, so the relaxed rules
removed the stuck markers of tries 1 and 2. Each pass of the router over the
whole top now took about 29 minutes, against 9 minutes with the rules taken off
all clock nets: the rules on M3 and above cost the router three times the time.
The stage took 2 h 28 min on 8 threads, with another 8-thread run beside it.
The final DEF has 64,565 patch rectangles in its nets (64,454 in the base
top's), so the extraction in a second session kept them.

Sign-off of try 5
-----------------

``signoff run signoff/almond_wcd.toml -j 8`` read try 5's database (log kept
beside the build, not committed). It was stopped in its drc check once every
other check had ended, because the clock check had failed again:

.. code-block:: text

   PASS  placement, size, structure, design, equiv, grid, crossings, macros,
         parasitics, corners, bench, power, lvs, exceptions, constrained, sdc,
         coverage, gatesim, ir, routing
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row
   FAIL  slack        fail pending/hold/*/FF, hold/*/SS, hold/*/TT,
                      setup/func/SS: nothing fails under the pending row
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.060914 ns (at most
                      0.0588), u_peer_rx.u_port.port_ready$_SDFF_PP0_/CLK at
                      0.9062, mean 0.8452; 4 of 459 port registers over

Routing (6 of 6 items) and lvs (7 of 7) now pass, so the patches were the cause
of both. Slack and slew pass at every corner in both modes. Port skew at SS
failed again by 2.1 ps, with the spacing rules kept on M3 and above, so its
cause was not the clock wires that had rules.

Cause of the port skew miss
---------------------------

A script read the clock arrival of every port register at SS (the ECO's and
the base top's flow SPEF, one corner loaded) on both databases. Four registers
came 3.3 to 5.4 ps later after the ECO, and no other moved by more than
0.7 ps: ``u_peer_rx.u_port.port_sample_valid``, ``port_ready``,
``u_peer_tx.u_port.port_spare_valid`` and ``port_valid``, the four that
sign-off counted over. They hang on the two private retap chains that the tree
hook built along the south edge (six BUFx12 cells each, 300 um). Their cells
are the same in both databases; the first hop of each chain gained capacitance:

.. code-block:: text

   net               base       try 4      try 5     (total capacitance, pF)
   clktap_net9915    0.01076    0.01279    0.01444
   clktap_net9921    0.01390    0.01620    0.01649

The retap nets were made by the tree hook after the tree builder and carry no
spacing rule, so the rerouted signal nets of the peer receive logic ran beside
them in both tries.

The skew step
-------------

``flow/almond_wcd/eco_skew.tcl`` (commit e6d346f) runs after ``eco.tcl`` in the
top-eco stage. It loads SS alone, extracts ``6_1_fill.odb`` in a second session,
and swaps to SLVT the private clock path (at most 8 registers below a cell) of
every port register more than 35 ps after the mean of the port registers'
arrivals (each the mean of early and late arrival, as sign-off gives it).
Sign-off and the design figures measure from the mean of all registers on the
clock (845.2 ps at SS on the final database), which lies about 15 ps before
the port registers' mean, so the step's 35 ps stands for about 50 ps in
sign-off's terms. A flavour swap keeps the footprint and pins, so no wire
changes. On try 5's database:

.. code-block:: text

   eco_skew: before: 459 port registers, mean 860.8 ps, latest +45.3 ps, earliest -36.9 ps from the mean
   eco_skew: before: worst setup 3.07 ps, worst hold 5.78 ps
   eco_skew: 4 late port registers, 14 cells swapped
   eco_skew: after: 459 port registers, mean 860.5 ps, latest +28.7 ps, earliest -36.6 ps from the mean
   eco_skew: after: worst setup 8.76 ps, worst hold 5.78 ps

The four registers moved about 40 ps earlier at SS and about 10 ps after the
mean at FF (a probe read them at the fast corner before the step was written).
The step ran by itself on try 5's ``6_1_fill.odb``, followed by the flow's
final report and GDS merge, and that database is the variant ``eco`` that
sign-off now reads. A full ``make top-eco`` has not run these scripts in one
stage yet. Run again on its own output (a copy of the final ``6_1_fill.odb``,
4 threads), the step found no late port register and swapped nothing, with
the same figures (latest +28.7 ps, setup 8.76 ps, hold 5.78 ps).

Sign-off of the final database
==============================

``signoff run signoff/almond_wcd.toml -j 8 --record`` read try 5's database
after the skew step, on commit e6d346f with ``signoff/pending`` emptied, since
every row in it described a miss of the base top that no longer failed. It
took 52 minutes, most of it in drc (3,130 s), with another 8-thread run beside
it. The whole log is ``reports/almond_wcd_signoff_e6d346f.txt``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3130 s
           note: the deck ran on 578 of the die's 2888 windows; --seed draws others
           note: 394710 markers lie in 17 rules that stock blocks break too, and are not judged
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS almond_wcd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner, from the run's timing tables (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +8.8
     - +241.3
     - +329.7
     - +5.8
     - +6.4
     - +1.1
   * - shift
     - +883.2
     - +979.3
     - +1,024.1
     - +5.8
     - +6.4
     - +1.1

Against the base top's sign-off run (fe30483): setup -16.5 to +8.8 ps, hold at
FF -19.2 to +1.1 ps, SS -14.5 to +5.8 ps, TT -10.9 to +6.4 ps, 3 slew pins over
320 ps to none, port skew passing at every corner, IR drop VDD 1.62 to 1.56% and
VSS 1.31 to 1.32% at 1.0 times peak power. The ECO added 96 delay cells and 68
repair cells and swapped 14 clock buffers to SLVT: 40,368 cells in all against
40,204, of which 7,711 are delay (hold) cells, 2,414 clock cells and 30,243
other logic and repair cells, counted by instance name and cell type on the
final netlist.

The project's own checks (``make own-checks``) on this database's netlists and
sign-off's parasitics passed 8 of 8: scan shift through 36 top and 4 slice
chains, four-state reset on both levels, BIST on the macros of all eight slices with the
planted fault caught (20 items: every slice's macros clean, then a planted fault in
slice 5 caught alone), flat timing in both modes at SS and FF (12 of 12: func SS
setup +8.8 / hold +13.8 ps, func FF hold +1.1 ps, shift SS hold +5.8 ps, shift
FF hold +1.4 ps, every boundary net annotated), and the design figures (SLVT
3.8%, widest channel 12.00 um, port registers of ``core_clk`` at SS from -21.3 to
+43.9 ps of the mean, 7 register stages from the host to the peer link).

``pictures/almond_wcd_eco.png`` was drawn from try 5's DEF before the skew step
(the step changes no wire), and the drop maps
``pictures/almond_wcd_ir_vdd_e6d346f.png`` and
``pictures/almond_wcd_ir_vss_e6d346f.png`` from this run's ir results.

.. image:: pictures/almond_wcd_eco.png
   :width: 700

What was not checked
====================

* Try 4's and try 5's sign-off runs were stopped before their drc checks;
  only the final database's run is whole.
* The signed-off database was made by ``eco.tcl`` in one run and
  ``eco_skew.tcl`` with the final report and GDS merge in another, by hand, on
  the routed top of the fe30483 flow. ``make top-eco`` has not run the two as
  one stage, and no clean checkout has reached this stage.
* Hold at FF is +1.1 ps: the ECO's hold target (6 ps at its own reading) does
  not carry over to sign-off's reading with the full margin.
* The skew step measures from the port registers' mean, not from the mean of all
  registers that sign-off uses (see above).
* Up to try 4, the ECO session did not apply the platform's dont-use list, so
  its repairs could pick any cell of the libraries it reads, the ``xp`` and
  ``x1p`` cells included. Commit 6f56978 applies it in both levels' ECOs.
* The markers of the untouched database were counted by the router alone. No
  drc run of sign-off covered the windows where they lie.
* Up to try 4, the hold selection sorted each net's endpoints by their
  handles, whose order can differ between sessions. Commit 6f56978 sorts them
  by name.
