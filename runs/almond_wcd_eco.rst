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

What was not checked
====================

* No sign-off run has read an ECO database yet.
* The ECO session does not apply the platform's dont-use list, so its repairs
  may pick any cell of the libraries it reads, the ``xp`` and ``x1p`` cells
  included. ``flow/wcd_slice/eco.tcl`` reads its database the same way.
* The markers of the untouched database were counted by the router alone. No
  drc run of sign-off covered the windows where they lie.
* The hold selection sorts each net's endpoints by their handles, whose order
  can differ between sessions. The set of endpoints and the cell's location do
  not change, but the order of the load pins given to ``insert_buffer`` can.
