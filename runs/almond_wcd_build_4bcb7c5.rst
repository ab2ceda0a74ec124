==================================================================
almond_wcd: the 4bcb7c5 build of the repaired RTL, from empty
==================================================================

Commits dfeea23 and cbfddb6 repaired five faults of the top's RTL (replay
during a walk, the restore that gave up the only copy, a starved resync, the
ack timeout and replay start, and peer reset for acknowledged commands). The
slice's RTL and every flow script are as in dd27b4e. This build was made on
a new machine from an empty build folder, from the files of commit 4bcb7c5
(the RTL of cbfddb6), at the flow's pinned thread counts. The slice's stages
ran with ``make signoff-slice-views``, and everything after them with ``make
signoff``. Test and document commits landed beside it (11bb7fb changed only
the bench), and the machine also carried the bench builds, the link models
and a function-only sign-off run of the top while the slice routed.

.. image:: pictures/almond_wcd_routed_4bcb7c5.png
   :width: 700

The routed top before its ECO, drawn by ``scripts/layout_picture.py`` from the
base variant's ``6_final.def`` with the slice's LEF and M7 and up hidden.

Stage times
===========

==================  =========  ====================================================
Stage               Minutes    Notes
==================  =========  ====================================================
slice synth         1.7
slice floorplan     1.9
slice place         8.2
slice CTS           4.3
slice route         60.1       beside the bench builds and link models
slice final         3.7
slice ECO           26.5
slice views         9.1        run again by ``make signoff`` (8.3 min)
slice sign-off      63.7       4 threads, beside the top's stages up to its tree
top synth           3.2        32,313 cells, 8 of them slices
top floorplan       1.9
top place           16.7       57% of the core (slices included)
top CTS             17.3
top route           88.1       waited 17 min for the slice's sign-off first
top final           1.4        ``final_write.tcl``
top ECO             over 80    round 1 in 44 min; round 2 stopped in its route
==================  =========  ====================================================

Slice
=====

``signoff run signoff/wcd_slice.toml -j 4`` gave SIGNOFF PASS, 29 passed, with
the same figures as the dd27b4e slice: setup +80.0 ps at SS, hold +11.6 ps at
FF, IR drop 0.40%, 23,214 synthesized cells, 53.56% utilization and 0 DRC
violations. The own checks scan shift, reset simulation and design figures
of the slice passed.

Top up to routing
=================

Synthesis gave 32,305 cells of the top's own logic, 3,856 more than release
1.0's 28,449: each commit entry's peer-reset mark with its clock gate, the
rotated ack span that sets the marks, the ack walk's counters and read port,
and the replay's own response register in the arbiter. Placement reached 57%
of the core. After the tree stage the worst slack was +40.9 ps for setup and
+10.0 ps for hold, with 862 hold buffers, where the dd27b4e build's tree
stage read +26.1 ps and +8.1 ps.

Global routing ended with no overflow (683,305 um). Detailed routing took 73.8
minutes at 14 threads, with 18,931 markers after pass 0 and 2,227 after pass
1, and ended with none (602,762 um, 462,129 vias). The dd27b4e build's route
had 15,423 markers after pass 0 and ended at 552,028 um.

ECO
===

``make top-eco`` started at 00:44 UTC. Round 1 found a setup miss on the
routed parasitics, repaired it with long-wire repeaters and resizing, and
routed its edits:

.. code-block:: text

   eco: before the edits, slow corner: worst setup -17.60 ps, worst hold 8.11 ps
   eco: before the edits, fast corner: worst setup 335.07 ps, worst hold 0.11 ps
   eco: repair_design, round 1 added or resized 75 cells, 150 nets estimated
   eco: after the repairs of round 1, slow corner: worst setup 16.24 ps, worst hold 8.11 ps
   eco: hold round 1, 5 nets with endpoints under 2.0 ps
   eco: after the hold edits of round 1, fast corner: worst setup 335.07 ps, worst hold 2.03 ps
   eco: 80 cells placed, 631 nets to reroute
   eco: detailed routing took 2390 s
   eco: after 6_eco_1, slow corner: worst setup -3.93 ps, worst hold 16.10 ps
   eco: after 6_eco_1, fast corner: worst setup 335.18 ps, worst hold 2.05 ps
   eco: round 1 left a miss (worst setup -3.93 ps, worst hold 2.05 ps, 0 pins over their slew limit), round 2 follows
   eco: repair_design, round 2 added or resized 3 cells, 6 nets estimated
   eco: repair_timing for setup, round 2 added or resized 1 cells, 2 nets estimated
   eco: after the repairs of round 2, slow corner: worst setup 25.49 ps, worst hold 16.10 ps
   eco: 4 cells placed, 35 nets to reroute

Round 1's miss lay on 14 endpoints of the peer port's output register
(``u_peer_tx.u_port.port_data[84]`` the worst), 3.9 ps short at SS once the
edits were routed, where the estimate after the repairs had read +16.2 ps.
Round 2 added or resized 4 cells and estimated +25.5 ps. Its route was
stopped unfinished, because a whole top route takes about 40 minutes and the
session had to end first, so this build has no ECO result and the top's
sign-off has not run. The ECO found no register clock pin over 60 ps on its
estimate, so it split no clock leaf (the dd27b4e build's ECO split one, whose
slew then failed sign-off).

What remains for this build: the rest of ``make top-eco`` (it starts again at
round 1 from the routed database), then the top's sign-off, its own checks
and flat timing, all of which ``make signoff`` runs in order.


Sign-off
========

The top's sign-off was not run on this build (see ECO). The slice's is above.

Link models
===========

``make model`` ran on this machine beside the slice's route. The four runs of
the link model passed (``wcd_link`` 4,174,608 states in 206 s,
``wcd_link_maintenance`` 3,180,050 in 157 s, ``wcd_link_two_updates``
12,846,098 in 220 s, ``wcd_link_second_failure`` 7,972,564 in 127 s). ``wcd_window``, which the
repairs do not touch, was still running at its 300 s limit and failed, as the
limit demands. Run again alone after the flow had been stopped, it passed
with 1,663,740 states in 286 s, 14 s inside the limit.
