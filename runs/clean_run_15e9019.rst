=============================================================
Clean-checkout make signoff, commit 15e9019 (top ECO stopped)
=============================================================

A checkout of commit 15e9019 with an empty build folder ran ``make signoff
RECORD=1`` on this machine from 06:33 UTC, with the flow's pinned thread
counts and nothing else beside it. It is the first layout with the ECO's
marker step of commit 5aafcfa (``reroute_markers`` in
``flow/common/eco_tools.tcl``). The stages ran at the speed of the machine of
the 62400c2 run (:doc:`clean_run_62400c2`), about twice as slow as the 2774eeb
build. The top's ECO stopped at 12:36 UTC on its own check: 100 router
markers were left after the marker step's two passes. ``make`` then skipped
the top's sign-off and own checks and exited with status 2. The top was
therefore neither finished nor signed off, and nothing below is claimed for a
top layout. The stage times and the tool lines quoted here are
in runs/reports/clean_run_15e9019.txt.

What finished
=============

=========================  =================================================
Step                       Result
=========================  =================================================
slice flow and ECO         06:33 to 07:51 UTC; the ECO's detailed route ended
                           with 0 router markers (below)
``signoff-wcd_slice``      SIGNOFF PASS wcd_slice, 28 passed (69 min)
``scan-shift-slice``       PASS
``reset-sim-slice``        PASS
``design-figures-slice``   PASS, 2 of 2
slice views                written one corner a session (8.5 min)
top, synthesis to final    08:00 to 10:10 UTC
top ECO                    10:10 to 12:36 UTC, stopped: 100 router
                           markers after the marker step's two passes
=========================  =================================================

The slice's sign-off figures equal those of the 2774eeb and 73e8aab builds:
setup +80.0 ps, hold +11.6 ps, 32.242 mW, 23,214 synthesized cells, cell
area 4,430.9 um2, 259,420 um of wire.

The top's route stage repeated the 2774eeb build's: it ended with 0 markers
in its 7th iteration and 765,899 um of wire, as there. Synthesis reported
32,596 cells, 8 more than the 2774eeb build's 32,588, with the same RTL; the
cause was not looked for.

Router markers
==============

Slice ECO. The detailed route of its only round went through 525, 28, 18 and
0 markers in four iterations and wrote an empty ``6_eco_drc.rpt``, so the
marker step had nothing to do:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 525.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   eco: detailed routing took 636 s

Top ECO, round 1. The ECO placed 192 cells and removed the wires of 982 nets.
Its first detailed route stopped after two iterations on a pin without an
access point (DRT-1231), and the retry removed 34 more nets' wires. The
second attempt repeated the 2774eeb build's first round: 9,756, 228, 158 and
then 100 markers in every iteration to the 64th. The report held the same
mix as there: 52 of the cut spacing table, 18 shorts, 11 end-of-line
keep-out, 11 metal spacing, 4 end-of-line spacing, 3 rechecks and 1 cut
short. The marker step then took over:

.. code-block:: text

   eco: 192 cells placed, 982 nets to reroute
   eco: DRT-1231 on 1 cells, attempt 2 with 34 more nets rerouted
   eco: 100 router markers, pass 1 reroutes their 70 signal nets

Both passes of the marker step removed the wires of the same 70 signal nets
and routed again. Each routed the whole top and came back to the same 100
markers, and the stage stopped:

.. code-block:: text

   eco: 100 router markers, pass 1 reroutes their 70 signal nets
   (1,050, 166, 130, then 100 in every iteration to the last)
   eco: 100 router markers, pass 2 reroutes their 70 signal nets
   (1,049, 166, 130, then 100 in every iteration to the last)
   [INFO DRT-0198] Complete detail routing.
   Took 2037 seconds: detailed_route ...
   Error: eco.tcl, 203 eco: 100 router markers left after two passes

So the check that the stage stops on markers fails on this layout, as it
would have on the 2774eeb build, and the step does not mend them inside the
ECO's session, where the probe on a copy of the 2774eeb database read afresh
cleared the same 100 markers (857 s on the faster machine).

The router's header reads 449,267 guides, a set for every net, and the 0th
and 1st iterations of round 1's second attempt took 16 and 15 minutes on 14
threads (3 h of CPU each; 2,264 s for the attempt), about as long as the
route stage's. The reading taken here is that each ECO route, the marker
step's too, routes the whole top again from those guides and so comes back
to the same routing; the probe's session, which had run no global route,
did not. This was read from the logs and not tested.

Where it stopped
================

The top ECO ran 2 h 25 min: two attempts of round 1's detailed route (the
first ended by DRT-1231) and the marker step's two passes, about 35 minutes
each. A second ECO round, the top's sign-off and its own checks did not run.
The ECO stage wrote no stamp, so the next ``make signoff`` redoes it from the
top's ``final`` stage, which is kept. The mend left for the ECO's route is to
route only its own nets and the markers' nets, for example from the
database written and read afresh without the other nets' guides; it was not
written or tried.

Picture
=======

.. image:: pictures/almond_wcd_final_15e9019.png
   :width: 700

The top after its ``final`` stage, before the ECO, drawn by
``scripts/layout_picture.py`` from the base variant's ``6_final.def`` with the
slice's LEF and M7 and up hidden. The ECO wrote no database.

Not run
=======

The top's sign-off, the top's own checks (scan, BIST, reset, flat timing and
design figures) and ``make handoff``. The
top's cell area on this layout is therefore not known; ``signoff/pending``
holds the 2774eeb figure.
