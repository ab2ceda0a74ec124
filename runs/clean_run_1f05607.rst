===============================================
Clean-checkout make signoff, commit 1f05607
===============================================

A clone of commit 1f05607 with an empty build folder ran ``make signoff`` on
8 threads (the flow's pinned count; the slice ECO at its own 4), beside other
8-thread runs, from 10:15 UTC. It was stopped by hand at 15:52 UTC, as its
top-eco stage began with that commit's ECO script, which is not the one that
made the signed-off database, so it gave no verdict. This record gives how far
it came and how its results compare with the build that sign-off read.

Stages and times
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - slice synthesis to final report
     - 11:40
   * - slice ECO
     - 13:32
   * - slice views (slow, fast, typical; one session each)
     - 13:40
   * - top synthesis, floorplan
     - 13:42
   * - top placement
     - 13:51
   * - top clock tree
     - 14:02
   * - top global routing
     - 14:12
   * - top detailed routing
     - 15:46
   * - top final report and GDS merge
     - 15:52
   * - top ECO
     - stopped at its start

Comparison with the signed-off build
====================================

SHA-256 of the results, the clean run against the build that both sign-off
runs read (the slice of commit bc1665f's flow, the top of fe30483's):

.. list-table::
   :header-rows: 1

   * - Result
     - Same
   * - slice ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - yes
   * - slice ``6_final.v``, body of ``6_final.spef`` (after its date line)
     - yes
   * - slice ``5_route.odb``, ``6_final.odb``
     - no (the netlist and SPEF body are the same)
   * - slice ECO ``6_final.v``, SPEF body, ``wcd_slice.lef``,
       ``wcd_slice_{slow,fast,typical}.lib``
     - yes
   * - slice ECO ``6_final.gds``
     - no (GDS carries its write date)
   * - top ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - yes
   * - top ``5_1_grt.odb``
     - no (same size, 367,375 vias and 617,330 um of wire in both logs)
   * - top detailed routing
     - 539,173 um of wire and 422,419 vias in both logs
   * - top ``6_final.v``
     - yes

So the shared ECO, driver and port register procedures (commits 6f56978 and
1f05607) and the dont-use list in the slice ECO changed no result of the slice
or of the top up to its final stage, whose netlist is the one that the
signed-off ECO started from. What differs in the two database files
was not traced.

To finish
=========

Commit 1f05607's top ECO still takes the tree's rules off every clock net,
extracts in its own session and has no skew step; the signed-off database used
the scripts of commit e6d346f. The run is to go on from the same folder with
the checkout moved to the final commit: the stage stamps hash their inputs'
content, so every stage up to the top's global routing is kept and the top's
detailed routing, final stage, ECO and both sign-off runs follow.

The run went on in the same folder at commit 4acdb43 and gave release 1.0
(record "Release 1.0 from a clean checkout, 4acdb43"). Its stamps kept every
stage up to the top's final stage, so only the top ECO and the later steps ran
there.
