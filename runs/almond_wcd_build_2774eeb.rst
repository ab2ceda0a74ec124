=====================================================================
almond_wcd: the 2774eeb build, a BIST of some slices
=====================================================================

Commit e5e92cb changed the top's RTL: a BIST no longer clears the kept bit, a
``BIST_START`` write of mask 0 erases nothing, and a mirror slice that a core
reset or BIST emptied takes no partner update before the partner's end marker
(specification, "Partner restart, restore and resync"). The slice's RTL did not
change. Commit bde1b2c doubled the top's sign-off time-outs (``patience = 2``)
and gave the top's netlist simulations 4,000 s, after a clean checkout of
62400c2 had failed the top's ``rtl`` check with 87 points unproved and reached
the scan simulation's 1,500 s limit on a slower machine
(:doc:`clean_run_62400c2`).

The run
=======

The machine had an empty build folder, so every stage ran from committed
files. ``make signoff-slice-views`` built the slice first (20:00 to 20:42 UTC),
while the RTL change was being written, and ``make signoff RECORD=1`` then ran
the rest from 20:43 to 23:24 UTC. It found the slice's flow stages unchanged by
their content digests, wrote the slice's views again, and laid out the top from
synthesis. Sign-off of the slice ran on the tree of e5e92cb, and the top's
sign-off started at 22:34 on the tree of 2774eeb, whose later commits changed
only the benches, the reference model and documents. The two parts took 3 h
24 min together. The stage times and verdicts are in
runs/reports/build_2774eeb.txt.

=====================  ===========  ===========
Stage                  This run     62400c2 run
=====================  ===========  ===========
slice route            19 min       38 min
slice ECO              10 min       22 min
top route              35 min       82 min
top ECO                48 min       69 min
slice sign-off         36 min       69 min
top sign-off           45 min       89 min
top scan simulation    1,112 s      time-out
=====================  ===========  ===========

Results
=======

.. code-block:: text

   SIGNOFF PASS wcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS almond_wcd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  rtl          7 of 7 items passed, 1677 s
   own-checks: 7 passed, 1 failed
   FAIL cell_area: 6509.9 um2 of standard cells without fill, decap and taps (at most 5,950)
   make: *** [signoff/signoff.mk:127: signoff] Error 1

=============================  ================  =================
Figure (top)                   73e8aab build     This build
=============================  ================  =================
synthesized cells              32,109            32,588
cell area                      6,262.5 um2       6,509.9 um2
wire length                    602,794 um        766,088 um
setup at SS                    +13.7 ps          +30.2 ps
hold at SS / TT / FF           +16.5 / +11.1 /   +26.1 / +14.8 /
                               +0.6 ps           +2.9 ps
port register skew at SS       21.0 ps           25.1 ps
clock-pin slew at TT           41.6 ps           53.6 ps
hold cells / clock cells       1,129 / 2,185     1,014 / 2,267
``core_clk`` mean latency SS   558.9 ps          563.0 ps
power (sign-off)               275.28 mW         276.68 mW
IR drop VDD / VSS              1.64% / 1.30%     1.46% / 1.26%
=============================  ================  =================

The slice's figures equal the 73e8aab build's (setup +80.0 ps, hold +11.6 ps,
32.242 mW). The top's own checks passed scan shift on 36 of 36 chains, BIST
20 of 20 with the planted fault caught, the reset simulation 5 of 5 and flat
timing 12 of 12. Its design figures fail on cell area only, release 1.1's bar,
which is listed as open. ``make`` therefore exited with status 2.

The top's cell area rose by 247 um2, its synthesized cells by 479 and its wire
by 27% over the 73e8aab build. The RTL change adds eight registers and a few
gates, which does not account for it, and the route stage itself already gave
765,899 um. The cause was not traced.

.. image:: pictures/almond_wcd_eco_2774eeb.png
   :width: 700

The top after its ECO, drawn by ``scripts/layout_picture.py`` from the ECO
variant's ``6_final.def`` with the slice's LEF and M7 and up hidden.

Router markers after the ECO
============================

The ECO's detailed route ends with markers that no iteration removes. In its
first round the router went from 9,756 markers to 100 within three iterations
and stayed there for the rest of its 64, and the second round's route (266
nets) did the same. ``6_eco_drc.rpt`` lists 100: 52 of the cut spacing table
on V3 to V6, 18 shorts (14 on M2), 15 end-of-line rules on M2, M3 and M6, 11
metal spacing, 3 rechecks and 1 cut short. The shorts name pairs of signal
nets. At 2774eeb the stage did not check the router's count, so it passed.
Sign-off's ``drc`` ran the deck on 578 of the die's 2,888 windows and passed,
and its ``lvs`` traced the GDS's metal to the cells' pins and passed.
Neither says that the markers are false, so they stand as an open fault of
this layout.

Only 4 of the 100 markers lie within 1 um of a cell that the ECO added (a
``*eco*`` name) and 18 within 1 um of a slice. Most lie in the commit table's
dense logic (x 345 to 395 um) and among the repeaters of the south channel
(y below 10 um). The ECO's first routing iteration gave 9,756 markers and
766,670 um of wire, so the router redid far more than the 982 nets whose
wires the ECO removed, and the route stage had ended at 0 on the same
placement apart from the ECO's cells. Why the ECO's run stops converging was
not found.

A probe outside the flow removed the wires of the 70 signal nets named in the
markers, in a copy of the final database, and ran the detailed router again.
On 14 threads it went through 1,266, 61, 27, 4, 4 and 0 markers in 966 s.
The step is now part of the ECO's reroute (``reroute_markers`` in
``flow/common/eco_tools.tcl``): after each detailed route the wires of the
signal nets named in the markers are removed and the router runs again, twice
at most, and markers left after that, or markers that name no signal net,
stop the stage. Run as committed on another copy of the database, it cleared
the 100 markers in 857 s, and a report whose only marker named the supplies
stopped it. No layout has run with it yet, so the figures above come from the
ECO without it, and the next ``make signoff`` redoes the ECO of both levels
(the slice's ECO ended at 0 markers, so the step does nothing there).

Not run
=======

``make handoff``, a ``--release`` run of either level, the clock power and the
top's own power of release 1.1, and a second clean checkout.
