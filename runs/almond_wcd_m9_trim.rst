==================================================
Top M9 straps cut back to the die, commit 2ab858e
==================================================

In release 1.0 the top's M9 supply straps and their pins ran 9 nm past the
south and north die edges (y from -0.009 to 379.089 um). Sign-off passed, but
an integrator has to keep other shapes a spacing away from the die, and a
shape outside the die breaks that rule. This record gives the cause, the fix,
the checks that now catch it, and the rerun of the top from its floorplan on
the working build.

Cause
=====

``flow/almond_wcd/pdn.tcl`` was run on the top's tap-cell database
(``2_3_floorplan_tapcell.odb``) in an OpenROAD session of its own, three ways,
and the extent of each layer's VDD straps was read back:

.. list-table::
   :header-rows: 1

   * - Grid
     - M9 straps (y, um)
   * - as committed (``-pins M9``, M1 and M2 followpin rails)
     - -0.009 to 379.089
   * - without ``-pins M9``
     - 2.225 to 379.025 (they end on the outer M8 straps)
   * - with ``-pins M9``, without the followpin rails
     - 0 to 379.080

So pdngen extends the straps of its pin layer to the grid's boundary, and with
followpin rails in the same grid that boundary lies half a rail width (9 nm,
the rails are 18 nm wide) outside the die. This is inferred from the three
grids: pdngen's source was read only in part, and the line that sets that
boundary was not found.
No other layer reached past the die, and the slice's final database has no
supply shape outside its die.

Fix
===

A post-grid hook, ``flow/almond_wcd/pdn_trim.tcl`` (``POST_PDN_TCL``), cuts
every M9 strap and every M9 pin box of VDD and VSS back to the die after
pdngen. A pin with such a box is rebuilt as a new pin with all its boxes, cut
back, in their old order. The hook then
stops the stage if any supply strap or pin box of either net still lies
outside the die, or if no M9 strap reached past it (the grid would then not be
the expected one). No signal layer reaches M9 (``MAX_ROUTING_LAYER`` is M7),
so only those shapes change. In the floorplan stage of this run it printed
``pdn_trim: 242 M9 straps and 2 pins cut back to the die``. The hook is an
input of the top's floorplan stage, so the top was rebuilt from there.

Both of the hook's checks were seen to fail on a bad input, in OpenROAD
sessions on a copy of the grid:

.. code-block:: text

   (on a grid already cut back)
   pdn_trim: no M9 strap reached past the die, so the grid is not the expected one
   (with a VSS M7 strap drawn 5 nm past the east edge)
   pdn_trim: VSS M7 strap (758000 1000 758165 2000) lies outside the die

The hand-off's GDS check (``scripts/handoff_gds_check.py``) has a fourth item,
``outline``. It fails when a shape of the top, or the bounding box of a cell
placed in it, lies outside the DEF's die area or inside its placement blockage
(the notch). On release 1.0's GDS it fails on the 724 M9 strap and pin pieces
(242 at the south edge and 120 at the north edge, each on the drawing and the
pin layer):

.. code-block:: text

   FAIL outline: 724 pieces of the top's own shapes and 0 of its placed cells lie outside
   the die (die 0.000 0.000 758.160 379.080 um less the placement blockages 379.080 189.540
   758.160 379.080); all within 2.225 -0.009 757.150 379.089 um

Rerun
=====

``make top-eco`` on the working build, 8 threads, from 22:06 UTC on
2026-12-25. The slice and its views were kept (inputs unchanged). Each stage's
result was compared with the same stage of release 1.0's clean build, which
holds the signed-off top:

.. list-table::
   :header-rows: 1

   * - Stage (ended, UTC)
     - Against release 1.0
   * - synthesis (22:06)
     - ``1_synth.odb`` the same file
   * - floorplan (22:07)
     - the hook's line above; the grid differs only at the M9 ends
   * - placement (22:14)
     - every instance with the same master, location and orientation
       (34,614 instances, read from ``3_place.odb``)
   * - clock tree (22:22)
     - every instance the same (44,957 instances, ``4_cts.odb``)
   * - global routing (22:29)
     - its log the same line for line, paths and run times aside
   * - detailed routing (23:49)
     - the same violation count after each iteration (13,224 after the
       first, 0 at the end), 539,173 um of wire and 422,419 vias
   * - final report and GDS (23:54)
     - ``6_final.v`` the same file
   * - ECO: ``eco.tcl`` (two rounds), ``eco_skew.tcl``, final report, GDS
       (01:46)
     - every ``eco:`` and ``eco_skew:`` line of the logs the same, output
       paths aside (160 cells placed and 1,132 nets rerouted in round 1, 26
       and 200 in round 2); ``6_final.v`` the same file; the SPEF the same
       after its header; in ``6_final.def`` the components and signal nets
       the same, and the supply nets the same but for the 242 M9 strap ends
       and the order of their shapes

The detailed routing took 1 h 20 min and the ECO 1 h 52 min. A second
``make top-eco`` afterwards printed ``inputs unchanged`` for every stage.

The corner of the die under the first VDD strap (x 2.1 to 2.4 um, y about 0),
drawn from each DEF by ``scripts/layout_picture.py`` with ``ZOOM``: release
1.0, where the M9 strap (yellow) runs 9 nm below the die edge, and the rerun,
where it ends on the edge.

.. image:: pictures/almond_wcd_m9_corner_4acdb43.png
   :width: 45%

.. image:: pictures/almond_wcd_m9_corner_2ab858e.png
   :width: 45%

Sign-off
========

``signoff run signoff/almond_wcd.toml -j 8 --out build/signoff/almond_wcd``
at commit f408138 (signoff 1.6d), 01:46 to 02:37 UTC, on the rebuilt ECO
database and the slice's sign-off report of its last run. The slice's layout
and views were not changed; the testbench that both levels share changed at
commit 340dd3f, and ``make ci`` ran the slice's bench, coverage and mutants
checks with it (see Continuous integration). Its full output is runs/reports/almond_wcd_signoff_f408138.txt:

.. code-block:: text

   SIGNOFF PASS almond_wcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Of its 106 figures, 101 equal those of release 1.0's top sign-off run. The
five that differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
     - Why
   * - ``drc_stock_markers`` (not judged)
     - 394,710
     - 394,709
     - the M9 ends
   * - ``ir_drop_pct`` (worst rail, VDD)
     - 1.55914
     - 1.55929
     - the shorter M9 straps
   * - ``ir_drop_mv``
     - 10.914
     - 10.915
     - the shorter M9 straps
   * - ``bench_max_cycles``
     - 76,031
     - 105,383
     - the ``bist`` run's maintenance-entry cases of commit 340dd3f
   * - ``rtl_simulation_s``
     - 14.2
     - 19.7
     - run time

Setup at SS is +8.8 ps, hold +1.1 ps at FF, the worst drop 1.56% (VDD)
and 1.32% (VSS) against the specification's 1.8%, and the top has 40,368
cells, as in release 1.0.

Own checks
==========

The eight own checks ran on the rebuilt netlists one by one, the six
simulations and the slice's figures beside the sign-off run and the two that
read its parasitics after it, each by its own make target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-slice``, ``scan-shift-top``
     - 4 of 4 and 36 of 36 chains shift
   * - ``reset-sim-slice``, ``reset-sim-top``
     - 6 of 6 and 5 of 5 items
   * - ``bist-sim``
     - 20 of 20 items, the planted fault caught
   * - ``flat-timing``
     - 12 of 12: func SS setup +8.8 / hold +13.8 ps, func FF hold +1.1 ps,
       shift SS hold +5.8 ps, shift FF hold +1.4 ps, every driver annotated
   * - ``design-figures-slice``, ``design-figures-top``
     - 2 of 2 and 3 of 3: SLVT 18.0% (slice) and 3.8% (top), slice
       utilization 53.4%, widest channel 12.00 um, 7 register stages host to
       peer; top ``core_clk`` port registers -21.3 to +43.9 ps of the mean

So 8 of 8 passed, with the figures of release 1.0. The result lines are in
runs/reports/own_checks_f408138.txt.

Hand-off
========

``make handoff`` then wrote the 29 files (701 MB) of build/handoff, and its
GDS check passed 4 of 4 with the new outline item
(runs/reports/handoff_f408138.txt). Against release 1.0's hand-off, the
netlists, views and constraints are the same files, the SPEF files differ in
their date line alone, and the GDS and the top's IR files differ.

What this run does not show
===========================

* It rebuilt the top alone, on the working build, and reused the slice and
  its views. No clean-checkout run has been made at this commit.
* ``signoff run --release`` was not run at this commit.

Continuous integration
======================

``make ci`` at commit 43ad568, on this machine with the slice's flow stages
reused from the local build folder, passed 12 of 12 steps in 18 min 53 s
(runs/reports/ci_43ad568.txt). It does not run the top's floorplan, so the
hook is not part of it.
