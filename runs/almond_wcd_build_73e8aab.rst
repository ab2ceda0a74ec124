=====================================================================
almond_wcd: the 73e8aab build, with the kept link start
=====================================================================

Commit 6d17ecc changed the link protocol: a link start carries a kept bit, a
partner restart with the kept bit set keeps the outstanding records and
replays them, and no restore walk empties its mirror. The slice's RTL did not
change, so its flow stages were kept and only its sign-off ran again; the top
was laid out again from synthesis. Two top runs were stopped before the one
recorded here, each at the first stage that showed it could not close.

Stopped runs
============

==========================  =======================  =======================  ==========================
Run                         Clock tree stage (SS)    Global route (SS)        Stopped
==========================  =======================  =======================  ==========================
xp cells allowed (4dc5ee6)  setup -78.46, hold       not finished             in global route
                            -34.62 ps; 121 hold
                            buffers, 449 latches
6d17ecc RTL, stock flow     setup -6.58, hold        setup -90.1 ps after     in detailed route
(e63970d)                   +10.02 ps; 906 hold      repair (flow), overflow
                            buffers, 372 latches     0, 871,507 um
==========================  =======================  =======================  ==========================

The first run allowed the platform's xp drive strengths in the top, which
trial placements on the 9c7b47a RTL had shown to cut 372 um2 of cells. At the
clock tree stage its worst paths ran from the CRC checker's output registers
(``u_peer_rx.u_crc.out_body``) into the receive classifier's flags
(``flit_equal_next``, ``flit_behind_next``): xp gates in the 32-bit compare
(NAND5xp2 at 148 ps slew, NOR4xp25, OAI321xp33), two wire buffers of 83 and
88 ps, and a launch 88 ps after the register mean, because the CRC's middle
clock gate sat six repeaters from its trunk tap. Commit e63970d bars the xp
cells again.

The second run, on the stock flow, came out of its clock tree stage at
-6.58 ps. Global route, read with OpenSTA on its database
(``estimate_parasitics -global_routing``), left four endpoints failing, all
flags of the same classifier:

.. code-block:: text

   u_peer_rx.flit_equal_next$_DFF_P_/D  1765.2 1833.3  -68.1 (VIOLATED)
   u_peer_rx.flit_equal$_DFF_P_/D       1762.5 1816.9  -54.3 (VIOLATED)
   u_peer_rx.flit_behind_next$_DFF_P_/D 1769.1 1799.0  -29.9 (VIOLATED)
   u_peer_rx.flit_behind$_DFF_P_/D      1771.8 1783.0  -11.2 (VIOLATED)

The worst path ran from ``u_crc.out_body[79]`` through 350 ps of wire buffers
and a 15-level carry chain, and its launch came 161 ps after its capture.
Commit 6d17ecc had put a third 32-bit subtractor (the end marker's start
check) on the same sequence bits. Commit 73e8aab compares the sequences
directly for the two equal flags, which needs no carry chain, and takes the
start check from the flit register in the cycle of acceptance. ``make sim``
passed all 33 runs on it and ``make formal`` all proofs.

The build
=========

The top was laid out from synthesis with the flow's steps run one after the
other by hand, each timed into the stage log as ``make signoff`` does, on the
slice's flow stages of the 9c7b47a build (the slice's RTL did not change,
and its stages reported their inputs unchanged) and views written again from
that database. The slice's sign-off
ran again beside the top, because its bench drives the whole block. Then the
top's sign-off, ``signoff run signoff/almond_wcd.toml -j 12 --record``, ran
beside the top's netlist simulations, and flat timing and the design figures
after it. From runs/reports/stage_times_73e8aab.tsv:

==================  =========  ==============================================
Stage               Minutes    Notes
==================  =========  ==============================================
top synth to CTS    21.0       32,117 synthesized cells; tree stage +40.06 /
                               +10.00 ps, 1,117 hold buffers, 370 lockup
                               latches
top route           38.4       global route overflow 0, setup +10.46 ps after
                               repair; detailed route 0 violations,
                               603,011 um, 466,832 vias
top final           0.9
top ECO             22.6       one round (below)
slice sign-off      42.8       4 threads, beside the top's route
top sign-off        45.2       12 threads, beside the top's scan, reset
                               and BIST simulations
==================  =========  ==============================================

ECO
===

.. code-block:: text

   eco: before the edits, slow corner: worst setup 10.25 ps, worst hold 4.82 ps
   eco: repair_design, round 1 added or resized 100 cells, 186 nets estimated
   eco: after the repairs of round 1, fast corner: worst setup 326.52 ps, worst hold -7.64 ps
   eco: hold round 1, 12 nets with endpoints under 2.0 ps
   eco: 112 cells placed, 635 nets to reroute
   eco: detailed routing took 1062 s
   eco: after 6_eco_1, slow corner: worst setup 13.73 ps, worst hold 16.56 ps
   eco: after 6_eco_1, fast corner: worst setup 324.43 ps, worst hold 0.58 ps
   eco_skew: 0 late port registers, 0 cells swapped

The router needed three attempts for one cell whose pins it could not reach
at first (DRT-1231), each rerouting about 50 more nets.

.. image:: pictures/almond_wcd_eco_73e8aab.png
   :width: 700

The top after its ECO, drawn by ``scripts/layout_picture.py`` from the ECO
variant's ``6_final.def`` with the slice's LEF and M7 and up hidden.

Sign-off
========

runs/reports/almond_wcd_signoff_73e8aab.txt and
runs/reports/wcd_slice_signoff_73e8aab.txt:

.. code-block:: text

   SIGNOFF PASS wcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS almond_wcd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ran with ``--record`` and rewrote their rows of ``runs/signoff.csv``.

=================================  ==========================  ==========================
Figure                             9c7b47a build               73e8aab build
=================================  ==========================  ==========================
top setup at SS                    +10.2 ps                    +13.7 ps
top hold SS / TT / FF              +15.8 / +10.4 / +2.0 ps     +16.5 / +11.1 / +0.6 ps
top IR drop VDD / VSS              1.506% / 1.258%             1.636% / 1.304%
top power (own logic)              275.29 mW (17.35)           275.28 mW (17.34)
clock power at TT                  6.316 mW                    6.294 mW
port skew at SS, clock-pin slew    21.8 ps, 47.7 ps            21.0 ps, 41.6 ps
DRC                                0 (410,634 stock markers)   0 (411,371 stock markers)
coverage lines / branches          98.5% / 98.1%               98.5% / 98.1%
mutants, control                   93.3%, 95.0%                93.3%, 95.0%
cell area, utilization             6,254.1 um2, 56.9%          6,262.5 um2, 56.9%
wire, vias                         602,816 um, 463,628         602,794 um, 468,566
synthesized, placed cells          32,305, 37,236              32,109, 37,257
slice setup, hold, power           +80.0, +11.6 ps, 32.242 mW  +80.0, +11.6 ps, 32.242 mW
=================================  ==========================  ==========================

The top's own power is ``power_mw`` less eight slices of 32.242 mW. The
synthesized count of the 73e8aab column is sign-off's (the flow's report
counts 32,117). The
mutant survivors are renumbered by the changed RTL: 2 (``phase == DONE``
inverted in ``wcd_resync``, 1 before) and 13 in the full set, 98 in the
control set (97 before), the same three mutations as before.

Own checks
==========

runs/reports/own_checks_73e8aab.txt: 7 passed, 1 failed.

- scan shift: 36 of 36 top chains (slice chains 1,557 and 1,555 flops, top
  ``core_clk`` chains 2,662 each, ``mgmt_clk`` chain 264), 4 of 4 slice
  chains; sign-off lists 370 lockup latches.
- reset simulation 5 of 5 (top), 6 of 6 (slice); BIST 20 of 20 with the
  planted fault caught in slice 5 alone.
- flat timing 12 of 12: func SS setup +13.7 / hold +16.5, func FF setup
  +325.2 / hold +0.6, shift SS hold +17.1, shift FF hold +9.1 ps.
- design figures of the top, 6 of 7: SLVT 10.5%, 1,129 hold cells, 2,185
  clock cells, channels 12.00 um, ``core_clk`` mean latency 556.6 ps at SS,
  7 register stages host to peer. **cell_area fails**: 6,262.5 um2 against
  release 1.1's 5,950 um2. It stays a listed miss (README, Open).
- design figures of the slice 2 of 2.

``make handoff`` wrote 29 files, and its GDS check passed 4 of 4
(runs/reports/handoff_73e8aab.txt).

Not run
=======

A clean-checkout ``make signoff`` was not run. ``signoff run --release`` ran
later on this build's databases, from a working tree of 2bc17d7: SIGNOFF PASS
wcd_slice (29 passed) and SIGNOFF PASS almond_wcd (30 passed), the release
bars adding the goals check on each level and the levels check on the top
(runs/reports/wcd_slice_signoff_release_73e8aab.txt and
runs/reports/almond_wcd_signoff_release_73e8aab.txt). The clock reports of ``scripts/clock_report.tcl`` ran on this build, but the
integration notes take the latencies from sign-off's clock check. ``make
model`` ran before 73e8aab, which changed no protocol rule.


