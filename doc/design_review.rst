==========================
Almond-WCD design review
==========================

The table holds every fault found in a review of the specification and in
writing it, each with its failing case, the fix, and the test or run that
covers it. Testbench runs are named by their test name, and the Murphi models
``wcd_link`` and ``wcd_window`` are described in the document "Protocol
models". A result is entered only once the test or run has been made.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Link start had no answer. When both sides left reset together, each
       took the other's later link starts for a restart and wiped its mirror.
       After a restart of one side the other never sent a link start, so the
       link stayed down.
     - serious
     - Two-step handshake with a seen bit. Only a link start with the seen bit
       clear, received while up, is a restart, and it is answered.
     - ``wcd_link``, bringup, core_reset
   * - After a partner restart the survivor's directory was no longer
       mirrored. Keys X and Y missing from the restarted mirror let a later
       insert of K give full locally and stored in the mirror, and records
       still queued for the mirror were applied after the clear.
     - serious
     - Each side resyncs every valid local way as an insert record before
       host commands resume. Queued mirror records are applied before the
       walks start. The mirror clear of the first fix was later removed. A
       restarted side's mirror is either empty or kept whole, and the partner
       replays the records that it dropped.
     - restart (the partner model's mirror against the local directory after
       resync), ``wcd_link``
   * - New records ranked above link start, and resend requests had no slot.
       At one command per cycle no link start went out, a resend request
       waited for the host to pause, and a lost one was never repeated.
     - serious
     - Arbitration order resend request, link start, replay, restore or resync
       or new record, ack only. Resend requests repeat every
       ``RESEND_INTERVAL`` while the gap is open. ``host_cmd_ready`` stays low
       until the link is up.
     - link_errors (CRC errors in each direction at full rate, a lost resend
       request), bringup (a command in the first cycle after
       ``host_cmd_ready`` rises)
   * - BIST could start on a live slice. It erased a directory that the
       partner still mirrored and the log awaiting replay, so a replay sent
       zeros with a good CRC. It stalled the mirror path for 2,560 cycles, and
       a start written during core reset was taken.
     - serious
     - BIST only in maintenance (traffic stopped, commit table empty, core out
       of reset). Leaving maintenance goes through the link handshake and the
       restore.
     - bist (in maintenance, and refused outside it and during core reset),
       gate-level BIST simulation
   * - Synchronous reset did not reach clock-gated registers. A queue holding
       three updates at a mid-traffic reset kept its pointers and applied
       them after the bank clear, and at power-up they were unknown.
     - serious
     - Every clock gate opens while its domain's reset is asserted, and the
       minimum reset lengths count the gate's latch.
     - four-state reset simulation, core_reset (full queues and windows),
       reset_min (random start state)
   * - 128 commit entries limit the link round trip. An entry lives 18
       cycles plus the external round trip, so the full rate needs a round
       trip of at most about 110 cycles.
     - serious
     - Depth kept at 128, which the top's cell estimate affords. The limit and
       the rate beyond it are stated in the interface, and ``COMMIT_DEPTH``
       is a parameter.
     - workload (1000 updates per 1000 cycles), round_trip (at the limit and
       beyond it)
   * - Modify with state 0 emptied the way and answered updated.
     - minor
     - Modify with state 0 is malformed.
     - directory
   * - A 104 x 151 um slice could not hold the bank row (two facing pairs need
       107 um before halos), and 53% of it left 0.107 um2 a cell, too little
       for 23,000 cells with scan.
     - serious
     - Slice 112 x 157 um with the windows outside the bank channels, die
       696 x 348 um. The trial synthesis area corrects both.
     - trial placement of wcd_slice, floorplan check
   * - The 12 um spine carried about 525 wires west of region C, 120% of its
       M4 and M6 tracks.
     - serious
     - Replay data returns in 16-bit beats and the top tracks each slice's log
       pointer, which brings the spine to about 310 wires (71%).
     - floorplan check, global-route congestion map of almond_wcd
   * - The 292 peer pins did not fit on M4 alone in the 12 um mouth of the peer
       channel.
     - minor
     - Peer pins on M4 and M6.
     - pin placement at the top floorplan, floorplan check

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - B restarts and A answers its link start with the seen bit set. B goes up
       on that flit and sends it at most a few times. If the flit is corrupted,
       A waits for it forever, and B fills its commit table and stops too.
     - serious
     - A side in SEEN also goes up on any CRC-good flit of another kind and
       then handles that flit, so one lost flit never leaves the link down.
     - ``wcd_link`` (flit loss during the handshake), restart (the answer
       lost)
   * - Record 200 is lost and replayed while host commands go on. Record 208
       waits in its slice's queue behind a window miss when the replay reads
       its log slot, which still holds the record from 64 updates earlier. The
       partner accepts the wrong entry with a good CRC and drops the true 208
       as a duplicate.
     - serious
     - A slice writes the log before it returns the completion, the replay
       reads a record only after its completion is in, and new records wait
       behind a running replay.
     - link_errors (a replay that reaches records still queued in a slice),
       ``wcd_link``
   * - Only A's core is reset. A clears its banks and B, on the restart,
       cleared its mirror, which held the only copy of A's directory. A later
       modify of any of A's acknowledged blocks returned absent.
     - serious
     - The survivor keeps its mirror and sends every valid mirror way back as
       a restore record, closed by an end marker. The restarted side inserts
       them into its local directory before it accepts host commands.
     - restart (the restarted side's directory against its contents before
       the reset), ``wcd_link``
   * - The top's IR analysis would count no power for the slices, the main
       load on its grid, so the top's 1.6% could pass while the slices at peak
       are not fed.
     - serious
     - None needed. For a hardened block the sign-off command takes the
       block's own run's power by default (its [power] settings give "default
       for a hardened block: its own run's"), so every slice copy draws its
       measured power in the top run.
     - the top's sign-off power and ir checks (not run yet)
   * - A core reset of about 5 core cycles can fall between two management
       clock edges. A toggle crossing then sees a new request on the core side
       and repeats the last command, such as a BIST start, or a command
       appears acknowledged without being executed.
     - serious
     - Either reset holds both sides of every crossing in reset and blocks new
       requests until both are clear. The minimum length of each reset is
       40 ns, 4 management cycles or 35 core cycles.
     - reset_min (alone and together, in each cycle of a register transfer),
       core_reset, mgmt_reset, four-state reset simulation

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A's core is reset while B is in maintenance. B drops A's link starts,
       and when B leaves maintenance both sides are DOWN, so neither becomes
       the survivor. B's restore refills A's local directory, but nobody
       resyncs, and A's mirror of B stays empty while B's directory is full.
       The same happens with the roles swapped.
     - serious
     - Every side runs restore and then resync after each entry to UP. The
       resync starts only after the partner's restore end marker, and
       restore records are applied only by a side whose directory was lost.
     - restart (a core reset while the partner is in maintenance), ``wcd_link``
       with two restart events
   * - A leaves maintenance without BIST, so its mirror still holds B's
       directory as last acknowledged. Meanwhile B invalidated X and inserted
       K1 and K2 into X's bucket, and those commands were answered peer reset.
       A's restore sends X back, which B drops as full, and B's resync puts K1
       beside the stale X in A's mirror and drops K2 as full. A's mirror no
       longer equals B's directory.
     - serious
     - A's link start carries the kept bit, so B keeps the commands
       outstanding instead of answering them peer reset, and replays them
       into A's mirror in order. B's directory survived, so B drops A's
       stale restore records.
     - restart (maintenance without BIST, three updates on one bucket of the
       partner), ``wcd_link`` with three keys in one bucket
   * - A's core is reset shortly after the link came up, while one of B's link
       starts with the seen bit set is still waiting at A's receive port. When
       A's clear ends, A sends one link start with the seen bit clear and goes
       up on the stale flit. If that one link start is lost, B never learns of
       the restart. B then drops A's new records from sequence 0 as duplicates
       until they reach its old expected sequence, and then applies them to
       its mirror of A's old directory, while its acks make A's commit table
       count them acknowledged. Nothing restores A's directory.
     - serious
     - For the first ``RESEND_INTERVAL`` cycles in DOWN a side drops link
       starts with the seen bit set, since only a stale answer can arrive that
       early. ``RESEND_INTERVAL`` must exceed the link's round trip, and the
       partner's real answer is repeated at that interval.
     - ``wcd_link`` with a link start left in the channel across a restart and
       one flit lost, reset_min (a core reset just after bring-up)
   * - A minimum reset of 34 core cycles, stated for 40 ns, is 39.98 ns and
       shorter than 4 management cycles.
     - minor
     - The minimum is 35 core cycles (41.2 ns).
     - reset_min
   * - A partner restart marked every outstanding entry complete at once. A
       completion still on its way from a slice then met the entry's next use,
       for example a restore record, and marked it complete before its log
       write, which reopens the second review's second case.
     - serious
     - A peer reset response, like any other, is released only once its
       completion has returned.
     - restart (a partner restart with completions outstanding)
   * - The 292 peer pins need 292 of the 437 M4 and M6 tracks in the 12 um
       mouth. At a pin distance of two tracks only 218 slots remain.
     - minor
     - The pin placement at the peer mouth uses a minimum distance of one
       track.
     - pin placement at the top floorplan
   * - ``COMMIT_DEPTH`` is a parameter, but the commit index on the slice
       ports is 7 bits, so a depth above 128 gives wrong completions.
     - minor
     - None. The slice is hardened once with a 7-bit index and 128 entries
       are planned. The specification states that a deeper table needs a new
       slice.
     - workload, round_trip

Found in the models and the first implementation
================================================

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A restarted side marked its directory lost only until the link was
       up, but the partner's restore records always arrive after that, so
       they were dropped and an acknowledged key was gone.
     - serious
     - The mark is kept until the partner's restore end marker is accepted.
     - ``wcd_link`` (the old rule, planted back, fails), restart
   * - The first-cut slice of 112 x 157 um placed at 59 to 60% utilization
       with ``WINDOW_DEPTH`` 14, because the cells need 0.18 um2 each, not
       0.15.
     - serious
     - The slice is 112 x 175.5 um, and the top outline is derived from the
       slice's size. At 169.02 um it placed at 53% but routed at 55.1%, after
       the clock tree and hold buffers. At 175.5 um the signed-off slice reads
       53.4%.
     - trial placement of wcd_slice, floorplan check, run records "wcd_slice
       routed at 112 x 169.02 um" and "wcd_slice sign-off run after the
       ECO"
   * - A side that left maintenance without BIST emptied each mirror way
       that its restore walk sent. A core reset of the partner before the
       partner's resync had refilled the mirror lost every acknowledged way
       already sent (169 of 253 in one bench run).
     - serious
     - A link start carries a kept bit. The partner keeps its outstanding
       records and replays them instead of answering peer reset, and no
       restore walk empties its mirror. An end marker sent before the last
       link start is not taken as the partner's.
     - ``wcd_link_second_failure`` (either side), pair runs restore_window and
       resync_window, murphi (``murphi_partner_reset_after_maintenance.txt``)
   * - ``peer_tx_ready`` arrived at the west edge with its 590 ps spent and
       then stalled 144 flit flops 290 um away in region C (-46 ps).
     - serious
     - Every host and peer port is registered at its pins, and each ready
       input drives only a two-entry skid group placed at the pins.
     - trial placement of almond_wcd, link_errors (60% transmit ready)
   * - Buffers added by placement and repair had no supply connections in
       the placed database of either level.
     - serious
     - A global connect runs after detailed placement.
     - floorplan check (supply_pins) in CI

Top clock tree review
=====================

The clock plan in the specification's clocking section was reviewed before
the run against the requirements alone, by trying to break it. The findings
are ranked by likelihood and size. The results are in the run record
"Top clock tree", whose second part covers the planned tree.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The tree builder splits the macro tree (gates and slices) from the
       register tree at the root and puts the balancing delay below the
       split, so almost all of the 950 ps latency at SS is unshared and the
       5% derates cost each cross-group path about 90 ps of setup and need
       about 60 ps of data delay for hold at FF.
     - serious
     - None in this run. A common delayed trunk ahead of the top's
       branches, with the slices tapped before it, is the remedy.
     - hold cell count by class and clock reconvergence pessimism on a
       cross-group path, in the run record
   * - Clock repeaters 120 um apart leave clock slew near the limit at SS.
     - moderate
     - Repeaters at 120 um, then the sign-off slew limit judges.
     - sign-off electrical (slew) and clocks (clock-pin slew at TT)
   * - Macro-tree branches cannot run over the slices, so repeaters placed
       there move when legalized and the balance read before is lost.
     - serious
     - Seen at the tree stage: one repeater moved 77 um and four slices came
       63 ps (fast) late. The tree script legalizes before it reads arrivals.
     - slice pin arrivals per step in the tree stage's log
   * - Delay cells cannot speed a late slice, and the tree builder takes the
       view's max arc, not its mean.
     - serious
     - A slice late at both corners is driven from an earlier tap of the
       tree, and delay cells then split the error measured against the
       view's mean.
     - per-slice error at SS and FF in the tree stage's log
   * - Steps that work at one corner can undo each other at the other.
     - moderate
     - Every step reads both corners, and the report prints the port
       registers' offsets at SS and FF.
     - sign-off clocks (port skew at SS, TT and FF)
   * - Hold padding on the slice interface crowds the spine next to region C.
     - moderate
     - None beyond the balance.
     - global-route overflow and hold cells by class
   * - The view's midpoint is not the slice's register mean.
     - moderate
     - None. Flat timing with the stitched boundary nets judges the
       interface.
     - flat timing per mode and corner
   * - Clock gate enables lose the gate's early clock, OCV and setup time.
     - moderate
     - None beyond repair. At the tree stage the worst paths were the commit
       table's gate enables (-30 ps before repair at global route).
     - sign-off slack (setup at SS)
   * - Scan links between groups need hold padding in shift mode.
     - moderate
     - Hold repair sees shift paths in the flow, since ``scan_en`` is free
       there.
     - sign-off slack (hold in shift)
   * - The ``mgmt_clk`` tree has no plan.
     - minor
     - Left to the tree builder. It serves 25 free registers and 7 gates
       with 239 registers below them.
     - sign-off clocks (port skew on ``mgmt_clk``) and crossings
   * - Delay chains add clock power.
     - minor
     - None.
     - sign-off power (clock power)
   * - The plan did not name the corner of the tree or the TT check.
     - minor
     - The tree builder characterizes at the slow corner, and sign-off
       checks port skew at TT as well.
     - sign-off clocks

Common clock trunk
==================

The top's revised clock plan (specification, "Top clock tree") was given to a
reviewer with the requirements alone before its first run. The findings are
below, most severe first. The tree-stage figures come from
``scripts/clock_report.tcl`` in its tree-stage mode on the trial database
``top_trial`` of commit 40fae00 (estimated parasitics, slice views written from
the slice's clock tree database), recorded in :doc:`../runs/almond_wcd_trunk_tree`.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The slice target (within 50 ps of the mean, error split between SS
       and FF) leaves up to 25 ps at each corner on top-to-slice paths on top
       of the 5% derates, where setup at SS had 8.8 ps.
     - serious
     - The split is per slice, and each slice is trimmed by trunk taps and
       delay cells in three rounds. At the tree stage of cts8 the slices read
       -16.6 to +55.4 ps of the mean at SS and -37.7 to +23.9 ps at FF, and
       ``u_slice_6`` missed the 50 ps target at SS by 5.4 ps. Since commit
       ad19f72 each tap moves one way to the latest stage that leaves the
       feed early, delay cells close the rest, and arrivals are compared at
       their nominal value. On the final slice views the slices read +5.4 to
       +42.6 ps at SS and -17.0 to -4.3 ps at FF.
     - tree-stage report (per slice, SS, TT, FF), record
       :doc:`../runs/almond_wcd_trunk_routed`; after the ECO of commit
       6a86d43 sign-off's slack check passed at every corner (setup +42.6 ps at
       SS, hold +3.0 ps at FF, :doc:`../runs/almond_wcd_trunk_signoff`)
   * - The feed's scaling from FF to SS was taken from the register tree (1.65),
       but a repeated wire scales less, and trunk stages scale like buffers.
     - serious
     - Measured: a feed of SLVT BUFx16f every 120 um scales by 1.49 (351 and
       236 ps to ``u_slice_4``). An LVT BUFx4 trunk scaled by 2.3 and missed
       the slices by up to 180 ps at one corner, so the trunk is built of the
       feeds' cell driving 100 um a stage (52.0 and 34.9 ps, 1.49), and the
       register tree is built in SLVT.
     - tree-stage trials cts2, cts6 and cts8 (record)
   * - Nothing showed that the hold cells would fall under 2,000; about 340
       leaf changes stay after the reorder.
     - serious
     - Counted by class at the tree stage: 885 hold cells (6 on scan inputs)
       and 268 lockup latches on cts8, 982 hold cells and 323 lockup latches
       on the final slice views (commit ad19f72). The 1,122 shift paths
       between leaves of that run read under 10 ps on 325 of them.
     - tree-stage report and the flow's log; after the ECO of 6a86d43 the
       design figures count 990 hold cells (record
       :doc:`../runs/almond_wcd_trunk_signoff`)
   * - Scan shift: lockup latches on leaves built earlier, hold at TT not
       repaired, and a latch banned at synchronizer first stages without a
       reason.
     - moderate
     - Latches are clocked from the launching leaf and placed beside the
       launching flop; the management chain has its own clock. A latch ahead
       of a first stage would put a second state element between the
       crossing's source and its synchronizer, so none is placed there (none
       was needed in cts8). TT is checked by sign-off.
     - tree-stage log (268 latches, 0 paths at first stages); on the 6a86d43
       build scan shift passed all 36 top chains and sign-off's hold passed at
       TT
   * - Port skew is judged per register, and the peer column's gates spread
       along 150 um.
     - serious
     - Outlying clusters are balanced on their port registers, the free
       registers get a leaf of their own, and the leaf buffers below each
       outlying gate are levelled. Tree stage: -29.7 to +19.1 ps at SS, -7.2
       to +13.6 ps at FF, none over 58.8 ps.
     - tree-stage report per port interface (SS, TT, FF)
   * - The latency margin is thin, and a new slice view moves every feed.
     - moderate
     - The trunk, taps and pads are sized from the slice views in each run,
       so a new view gives a new balance without a script change. Tree stage:
       625.5 ps at SS against 700 on cts8, 607.7 ps on the final slice views.
     - tree-stage report; on the 6a86d43 build 539.3 ps at SS (design
       figures on sign-off's SPEF)
   * - Clock slew on trunk stages, feed ends and slice pins is not planned.
     - moderate
     - Trunk and feeds use BUFx16f at 100 to 120 um, whose slew at the
       ``u_slice_4`` pin read 24 ps in the feed trial.
     - feed trial; on the 6a86d43 build sign-off's ``electrical`` passed and
       its clock-pin slew failed on one leaf of the outlying sinks (69.5 ps at
       TT). The ECO's split of commit dd27b4e gave one new buffer 49 of the
       leaf's 56 registers and sign-off still read 68.9 ps at TT
       (:doc:`../runs/almond_wcd_build_dd27b4e`); the split now halves such a
       leaf (next build not yet signed off)
   * - The pessimism table covers FF only, and the slice's clock-tree-path
       arcs may not be derated.
     - minor
     - The tree hook compared derated arrivals at the top with the views'
       latency, which carries no derate, and so put the slices 14 ps late at
       SS and 8 ps early at FF. It now compares nominal arrivals, as the
       clock report does. Whether the timer derates the views' arcs in a path
       was not checked.
     - tree-stage report against the hook's log (ad19f72)
   * - Chip integration needs the mean latency at SS, TT and FF and each
       interface's offset.
     - moderate
     - The integration notes give the tree-stage means as estimates until
       the routed sign-off replaces them.
     - integration notes (Release 1.1 clock latency)
   * - Inconsistent plan text (every slice fed from the pin; latest slice at
       which corner).
     - minor
     - The specification states the tree as built: the latest feed taps the
       root, and each count splits the error between SS and FF.
     - specification, "Top clock tree"

BIST of some slices
===================

A BIST of some slices, or a ``BIST_START`` write of mask 0, left the mirror
without the partner's updates made during the maintenance. The amended rules
(specification, "Link start", "Partner restart, restore and resync" and
"Maintenance and BIST") were given to a reviewer with the requirements alone,
who worked cases through them. The first two rows are the fault itself, the
others the reviewer's findings.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - B runs a BIST of slice 1 while A invalidates 60 ways in other slices,
       whose records B drops. Any accepted ``BIST_START`` cleared B's kept
       bit, so A answered the 60 commands peer reset and dropped them, and
       the resync only inserts. B's untested mirror slices kept the 60 ways,
       and a later core reset of A restored them.
     - serious
     - Only a core reset clears the kept bit. After a BIST, A keeps the
       commands outstanding and replays them into B's mirror. The directory
       is still marked lost, so A's restore refills the tested slices.
     - pair run bist_mirror (``bist_one_slice``), ``wcd_link_two_updates``
       with a BIST of other slices, bist
   * - A ``BIST_START`` write of mask 0 in maintenance runs no BIST but
       cleared the kept bit and marked the directory lost, with the same
       result.
     - serious
     - A mask of 0 erases nothing and marks nothing lost.
     - pair run bist_mirror (``bist_mask_zero``)
   * - With the kept bit kept, A replays an insert of K3 that found its
       bucket (K1, K2) full. B's BIST-emptied mirror stores K3, and A's resync
       insert of K2 then finds B's bucket full. B's mirror holds K3 and K1
       while A holds K1 and K2.
     - serious
     - A mirror slice that a core reset or BIST emptied takes no update
       before the partner's end marker, since the resync after it rewrites
       the whole mirror.
     - ``wcd_link_full_bucket`` (a copy without the rule fails), pair run
       bist_mirror (``bist_full_bucket``)
   * - A's core is reset after B's BIST and before A's resync has refilled
       B's emptied mirror slices. The entries of those slices then exist
       nowhere, and both sides return to service without them. The
       specification claimed that no restart inside a walk loses anything.
     - moderate
     - No protocol can restore a directory whose two copies are both gone.
       The specification states the window and how ``STATUS`` [5] of the
       partner shows its end, and the integration notes tell the reader not
       to reset or test the partner in it. The block gives no error for it.
     - none; the link model leaves the case out (a restart while the
       partner's mirror is still empty)
   * - B's BIST is followed by A's maintenance and BIST while B's restore is
       still walking A's directory, so A's resync has not yet refilled B's
       mirror. A's BIST erases the only copy of B's entries in A's mirror.
       The block enters maintenance whenever its commit table is empty, also
       during a walk.
     - serious
     - Not changed in the design. The integration notes require ``STATUS``
       [5] to read 0 on both sides before a maintenance request for BIST.
       Refusing maintenance during a walk would change the maintenance entry
       rule and is left open.
     - none
