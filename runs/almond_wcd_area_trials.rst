=====================================================================
almond_wcd: area trials on the 73e8aab RTL
=====================================================================

The top's design figures fail cell area on the signed-off 73e8aab build:
6,262.5 um2 of standard cells against release 1.1's bar of 5,950 um2
(:doc:`almond_wcd_build_73e8aab`). Three attempts before this record missed
it (next section). This record holds a fourth: one flow run, stopped
after its clock tree stage, and three probes on saved stages with
``flow/almond_wcd/area_probe.tcl`` (``make top-area-probe``). None comes near
enough to 5,950 um2 to be worth a routed run, so the flow is unchanged and the
73e8aab build stays the signed-off build.

Every area below counts the cell classes that ``scripts/design_figures.tcl``
counts (standard cells without fill, decap and taps).

Earlier attempts
================

* ``ABC_AREA=1`` (ABC's area script) grew synthesis by 171 um2, on the 9c7b47a
  RTL (commit message of 4dc5ee6).
* The platform's xp drive strengths allowed in full cut 372 um2 at placement
  on the 9c7b47a RTL (commit message of 4dc5ee6). On the 6d17ecc RTL they left
  the receive classifier 78 ps short of setup at the clock tree stage, and the
  run was stopped in global route (:doc:`almond_wcd_build_73e8aab`).
* A list of the simpler xp cells alone cut 261 um2 at placement with 19
  endpoints failing setup (commit message of 4dc5ee6).

The xp drive strengths on the 73e8aab RTL
=========================================

Commit 4dc5ee6 allowed the platform's xp cells in the top. Its run was stopped
at the clock tree stage on the receive classifier's carry chains, which commit
73e8aab then removed from the RTL, so the list had not been judged on its own.
This run took 4dc5ee6's list (``git revert e63970d``, not committed) on the
73e8aab RTL, from synthesis, at the flow's thread counts (stage log: synthesis
95 s, floorplan 65 s, placement 629 s, clock tree 793 s).

=======================================  ===================  ===================
Figure                                   73e8aab build        xp run
=======================================  ===================  ===================
Synthesized cells of the top's own       32,117               30,942
logic (flow report)
Cells after global placement (probe)     5,590.4 um2          5,143.1 um2
Nets over their Liberty slew limit       13                   604
after global placement (probe)
Placement repair (``RSZ-0034``,          195 slew, 58         1,116 slew, 1,816
``RSZ-0038``)                            buffers              buffers in 832 nets
Cells after placement                    5,599.3 um2          5,441.5 um2
Cells at the clock tree stage            6,243.2 um2          6,127.7 um2
- buffers                                710.8                1,106.7
- other logic gates                      2,039.5              1,548.6
- inverters                              178.1                170.2
- hold delay cells                       114.0                102.5
- flip-flops, clock gates, latches       3,200.8              3,199.7
Tree stage slack after repair (flow)     +40.06 / +10.00 ps   +40.05 / +10.03 ps
Cells at sign-off                        6,262.5 um2          not routed
=======================================  ===================  ===================

The xp cells took 491 um2 off the logic gates at the tree stage, but the
buffers grew by 396 um2, so the tree stage came out only 115.5 um2 smaller.
The 73e8aab build grew 19.3 um2 from its tree stage to sign-off; with the same
growth the xp run would end near 6,147 um2, about 197 um2 over the bar. The
run was therefore stopped after the tree stage and not routed.

The repair probe (``AREA_PROBE=repair``) reads the global placement of each
run before the placement repair. On the xp run's:

.. code-block:: text

   area_probe repair: before, 5143.1 um2
   area_probe repair: 604 nets over their slew limit, 244 of fanout 1, 376 over 150 um of bounding box
   area_probe repair:   57 driven by flip-flop
   area_probe repair:   200 driven by xp gate
   area_probe repair:   316 driven by buffer
   area_probe repair:   31 driven by other
   [INFO RSZ-0034] Found 599 slew violations.
   [INFO RSZ-0038] Inserted 869 buffers in 478 nets.
   area_probe repair: after repair_design at a slew margin of 0%, 5291.2 um2

At the flow's 20% margin the same probe reproduced the flow's figures
(1,116 violations, 1,816 buffers, 5,441.5 um2), and on the 73e8aab global
placement it found 13 nets over the limit. So the buffers answer slews beyond
the Liberty limit itself, not the flow's margin. Two thirds of the violating
nets span more than 150 um, and more of them are driven by the placer's own
timing-driven buffers (316) than by xp gates (200). Why the placer leaves
small buffers on long nets in the xp netlist and not in the other was not
found.

The placer's buffers are kept because ORFS keeps the changes of each
timing-driven iteration at any overflow (``keep resizer changes at: 1`` in
the global placement log). Two more runs, with and without the xp cells, set
``GPL_KEEP_OVERFLOW = 0`` in the top's configuration (not committed), so that
the placer's resizing stays virtual and the placement repair buffers the final
placement alone. They ran at 4 threads (the flow's stages before routing use
8) and were stopped in their clock tree stage:

=======================================  ===================  ===================
Figure                                   flow's list          xp cells allowed
=======================================  ===================  ===================
Placement repair, placer's buffers       195 slew, 58         1,116 slew, 1,816
kept (runs above)                        buffers, 5,599.3     buffers, 5,441.5
                                         um2                  um2
Placement repair, placer's resizing      854 slew, 4,574      1,529 slew, 6,837
virtual                                  buffers, 6,130.0     buffers, 5,695.8
                                         um2                  um2
=======================================  ===================  ===================

Without the placer's buffers the placement repair buffers far more, so the
long nets come from the floorplan (the top's logic joins slices hundreds of
micrometres apart), not from the placer's choice of buffers.

Power recovery with the xp cells on the 73e8aab tree stage
==========================================================

The recover probe (``AREA_PROBE=recover``) keeps the 73e8aab netlist and lets
OpenROAD's power recovery (``repair_timing -recover_power 100 -setup_margin
40``) downsize into the xp cells on paths with slack. On the 73e8aab tree
stage:

.. code-block:: text

   area_probe recover: before, 6243.2 um2, setup 26.74 ps, hold 1.89 ps, 0 pins over their slew limit
   area_probe recover: after, 6177.0 um2, setup 13.47 ps, hold 1.89 ps, 4685 pins over their slew limit

Recovery took 66.2 um2 off and 13.3 ps of setup, and left 4,685 pins over
their Liberty slew limit, which the next repair would buffer, so it was not
tried in a run.

Slacks in the probes come from placement estimates with the platform's layer
values, so they compare with one another and not with the flow's reports.

Clock gates driving their registers directly
============================================

The tree builder gives each gated clock net at least a root buffer and two
leaf buffers: a commit table entry's outcome gate drives three BUFx8 for two
to four registers, and its field gate three BUFx8 for 23. The gated subtrees
hold 1,063 BUFx8 and 112 BUFx12 (212 um2) at the xp run's tree stage. The
collapse probe (``AREA_PROBE=collapse``) connects the registers of each gate
whose subtree holds only the tree builder's buffers and dummy loads and at
most 40 registers to the gate itself, sized ICGx2 or ICGx3, removes the
buffers and dummy loads, and then repairs hold to 10 ps as the tree stage
does. On the xp run's tree stage, without the change
(``AREA_PROBE_COLLAPSE=0``) and with it:

.. code-block:: text

   area_probe collapse: before, 6127.7 um2, setup 38.46 ps, hold -1.14 ps
   area_probe collapse: 0 gates drive their registers, 0 buffers and dummy loads removed, 6127.7 um2, setup 38.46 ps, hold -1.14 ps
   area_probe collapse: after hold repair, 4 cells added, 6128.1 um2, setup 38.46 ps, hold 10.03 ps

   area_probe collapse: before, 6127.7 um2, setup 38.46 ps, hold -1.14 ps
   area_probe collapse: 26 gates left, over 40 registers
   area_probe collapse: 128 gates left, no tree buffer
   area_probe collapse: 9 gates left, a BUFx12 named clkgateN in the subtree
   area_probe collapse: 267 gates drive their registers, 939 buffers and dummy loads removed, 5979.7 um2, setup 38.46 ps, hold -21.16 ps
   area_probe collapse: after hold repair, 312 cells added, 6011.6 um2, setup 3.91 ps, hold 10.03 ps

The 267 gates gave 148.0 um2, and their registers then came two buffer stages
earlier than the rest: hold fell to -21.2 ps, and its repair took back 31.9
um2 in 312 delay cells and 34.6 ps of setup, which the tree stage's 40 ps
setup target would have to buy back again. Net of hold repair the change is
116.5 um2. With the xp cells that is about 6,012 um2 at the tree stage before
any setup repair and before the 19 um2 that the 73e8aab build grew to
sign-off, still over 5,950 um2, so it was not carried into a run.

Result
======

The best signed-off figure stays 6,262.5 um2 (73e8aab build), and the bar of
5,950 um2 stays a listed miss. What limits it: 8,250 scan flip-flops take
3,007 um2 (48%), all of them the smallest scan flop of the library, since the
specification asks for full scan, and 3,200 of them hold the commit table;
the other gates are at their smallest allowed sizes; the lighter xp gates,
the one remaining size step, cost about as much in repair buffers as they
save in logic, because the top's logic drives long nets between the slices.

How to repeat
=============

The xp run: revert e63970d on 73e8aab and run the top's stages through
``top-cts``. The probes, each in a folder of its own under
``build/area_probe``, outside the build and CI::

   make top-area-probe AREA_PROBE=repair AREA_PROBE_SLEW_MARGIN=0 AREA_PROBE_SOURCE=<xp run results>
   make top-area-probe AREA_PROBE=repair AREA_PROBE_SLEW_MARGIN=20 AREA_PROBE_SOURCE=<xp run results>
   make top-area-probe AREA_PROBE=repair AREA_PROBE_SLEW_MARGIN=20 AREA_PROBE_NAME=repair_base
   make top-area-probe AREA_PROBE=recover
   make top-area-probe AREA_PROBE=collapse AREA_PROBE_COLLAPSE=0 AREA_PROBE_SOURCE=<xp run results>
   make top-area-probe AREA_PROBE=collapse AREA_PROBE_SOURCE=<xp run results>

where ``<xp run results>`` is the xp run's ``results/asap7/almond_wcd/base``
folder and the default source is the top's own build (73e8aab).
