=========================
Almond-WCD verification
=========================

The top-level testbench ``almond_wcd_tb`` drives ``almond_wcd`` through its
ports and checks everything it sees against a reference model written from the
documents "Almond-WCD specification" and "Almond-WCD interface". The design
stands once, as ``dut``, with its parameters at their defaults. The slice is
tested where it stands, inside the top, so ``dut.u_slice_0`` gets its activity
from the same runs. The bench never looks inside the design.

Structure
=========

================================  ==============================================
File                              Contents
================================  ==============================================
``model/wcd_ref_pkg.sv``          Reference model: flit and command formats, its
                                  own CRC-32, the key hash, the two-way bucket
                                  directory, and ``wcd_ref_model``, which
                                  predicts the design's responses, records and
                                  acks from what enters its ports
``tb/wcd_partner_model.sv``       The partner controller: its own directory and
                                  mirror, link start handshake, records, acks,
                                  go-back-N receiver, replay, restore and
                                  resync, its own update stream, link delays
                                  and error injection
``tb/almond_wcd_tb.sv``           Clocks, resets, host and register drivers,
                                  port checks and the fifteen runs
``tb/asap7_cells.sv``             Model of the clock gate cell, for ``make sim``
                                  only (sign-off makes its own from Liberty)
``tb/sim.mk``                     Make targets ``sim`` and ``sim-<run>``
================================  ==============================================

The core clock period comes from ``+period_ns`` (1.176 ns). The management
clock runs at 10 ns with a phase of 3.37 ns, so its edges drift against the
core clock. Inputs change on the falling edge of their clock, and the bench
samples the outputs a quarter period later, so every handshake is known before
the rising edge that performs it.

Reference model
---------------

The model takes every command that the design accepts and applies it to its
copy of the local directory, which gives the status. Each record that leaves
``peer_tx`` is matched against the oldest command that has no record yet, and
takes its sequence number from the flit. Each response must then carry that
tag, status and low sequence bits, in order. A normal status is accepted only
once the partner model has accepted the record. After a partner restart in
which the partner lost its state (its link start carries kept 0), the commands
outstanding at that moment may instead be answered peer reset. After a restart
that kept the partner's state, every command keeps its own status.

The model also runs the receiving side of the design's link from the flits
that enter ``peer_rx``. From them it knows the link state, the expected
partner sequence, which partner records the design has accepted, and so the
contents of the design's mirror. It drops a link start with the seen bit set
that arrives in the first ``RESEND_INTERVAL`` cycles of DOWN, counted from the
design's first link start. A link start with the kept bit set leaves the
expected sequence as it is when the design has kept its own state too, and a
restore end marker counts as the partner's only when its sequence is at or
after that of the last link start taken. Restore records from the partner go
into the model's local directory only while the design's directory is marked
lost, that is after a core reset or a BIST and until the partner's end marker.
Every flit at ``peer_tx`` is checked for its CRC, the fields that its kind
leaves zero, its ack (never ahead of what the design has accepted), the
sequence of link starts and resend requests, and for records:

* new records in sequence order with no gap, each matching its command (op 0
  and a zero entry for a malformed one)
* replayed records equal to what was first sent under that sequence, with no
  new record until the replay reaches the newest one. A replayed record that
  does not follow the one before it is counted as the start of another replay
  and is not an error, so the order of replayed records, and a replay that goes
  on after a partner restart, are checked only by the ``ack_head`` case
  ``restart_during_replay``
* after each entry to UP, the restore records (every way of the design's
  mirror, none twice, before the end marker). A way that a replayed partner
  record changes during the restore may be sent as it was, as it became, or
  not at all. No restore changes the model's mirror.
* then the resync records, not before the partner's end marker has entered
  ``peer_rx``, and exactly the valid ways of the local directory as the
  records already sent have left it
* no host record during the restore, except for a command that was
  outstanding at a partner restart

The kept bit of every link start must equal the design's own flag: 0 from a
core reset until the design next enters UP, and 1 after that, including the
link starts that end a maintenance, with or without BIST. A link start
that was already on its way when the model saw the design enter UP may still
carry 0 for 32 cycles.

After a partner restart the design may drop records that it had not sent.
Their sequence numbers then show only in its next link start. When the
partner lost its state, their commands must answer peer reset, and so must a
command whose record had been sent but not acknowledged before the restart,
once 16 cycles have passed. This also holds when the partner's core is reset
while the design is still in SEEN after a kept restart. When the partner kept
its state, those records stay owed. They may leave only as replays, equal to
their commands, and their commands must answer their own status once the
partner has accepted them. Acks are cumulative, so a command whose record is
covered by the last ack that entered ``peer_rx`` before the restart keeps its
own status, even while its response still waits in the commit table.
A partner restart can also cut the design's restore or resync short. Records
of that walk that were already on their way may still leave until the design's
next link start, and the sequence numbers that this link start skips belong to
the walk, because host commands wait behind it. After a kept restart these
walk records may later leave as replays, as restore records, end markers or
inserts.

The partner model follows the same specification from the other end. Its
receiver checks in-order acceptance and resend requests, and it keeps the
mirror of the design's directory. Its link starts carry its kept flag, which a
``restart`` (core reset) clears and which is set when it enters UP. When the
design restarts with kept 1, the partner keeps its open records and replays
them, and it gives them up only after a link start with kept 0. Its restore
never changes its own mirror, and it takes a restore end marker from the
design by the same sequence rule as the model. Like the design, it enters
maintenance only with every record acknowledged. At the end of most runs the bench stops
traffic, waits until every command is answered and every record acknowledged,
and compares the partner's mirror with the model's local directory and the
partner's own directory with the design's mirror, bucket by bucket and
independent of way order. After a restore the bench also sends a modify of
every entry of the local directory, each of which must answer updated.

Port rules checked in every run
-------------------------------

* ``host_rsp_data`` and ``peer_tx_data`` stay unchanged while valid is high
  and ready is low.
* No command is accepted unless the link is up and the partner's restore end
  marker has been received.
* During a core reset ``host_cmd_ready``, ``peer_rx_ready``,
  ``host_rsp_valid`` and ``peer_tx_valid`` are low from the fifth core cycle
  after ``core_rst_n`` falls, which allows for the reset synchronizer.
* During a management reset ``reg_ack`` and ``reg_rdata`` are low from the
  fourth ``mgmt_clk`` cycle after ``mgmt_rst_n`` falls.
* ``reg_ack`` never comes without a request, and comes within two
  ``mgmt_clk`` cycles of it unless a management reset intervened.

The minimum reset length is 35 core cycles or 40 ns, whichever is longer
(41.2 ns at 1.176 ns).

Runs
====

You select a run with ``+test=NAME``. Each prints its progress, the figures
below, ``FIGURE cycles N``, and ``BENCH PASS`` or ``BENCH FAIL`` as its last
line. A watchdog ends a run that is still going after 400,000 core cycles, and
a run stops early when a step that the rest depends on fails.

=================  =================================================================
Run                What it does and checks
=================  =================================================================
workload           Full-rate host updates over 4,096 keys spread across all slices
                   (50% insert, 30% modify, 20% invalidate, 0.5% malformed) while
                   the partner streams at full rate. It measures 10,000 cycles after
                   1,000 of warm-up. This run gives the activity for power.
latency            32 uncontended commands, four per slice and of every op, one at
                   a time on an idle link. Each must reach ``peer_tx`` at most 11
                   cycles after it was accepted.
directory          Same key back to back, the all-zero key in slice 0 bucket 0
                   (whose key bits equal those of an empty way), three keys in one
                   bucket (full, then a freed way), neighbouring buckets of both
                   banks, 64 buckets of one slice written, modified, partly
                   invalidated and written again (more than the window holds),
                   malformed commands (op 0, reserved bits, insert and modify with
                   state 0), then random traffic on 96 and on 8 keys with response
                   back-pressure. The local directory is probed at the end.
link_errors        First 2,000 cycles of full-rate traffic in which the partner
                   holds ``peer_tx_ready`` high only 60% of the time. No record may
                   leave twice, the partner must find no gap and no bad CRC, and at
                   least one cycle in ten must hold a flit. Two CRC errors each way
                   follow under the same back-pressure. Then, with ``peer_tx_ready``
                   high, CRC errors in both directions at full rate, a lost resend
                   request from the partner, a lost resend request from the design
                   (it must repeat after ``RESEND_INTERVAL``), a lost last record
                   that only the ``ACK_TIMEOUT`` replay recovers, and replays
                   against new commands. The lone timeout must add exactly one to
                   ``TIMEOUTS`` and to ``REPLAYS``. At the end ``CRC_ERRORS`` must
                   equal the corrupted flits that the design received,
                   ``RESENDS_SENT`` the resend requests seen at ``peer_tx`` (at
                   least 14), and ``REPLAYS`` must lie between 14 and the resend
                   requests received plus ``TIMEOUTS``.
restart            A partner restart while only slices 0 to 3 hold local entries,
                   and a second one once the design's resync has sent 8 records,
                   so the link drops while slices 4 to 7 still scan and the next
                   entry to UP must run the restore and the whole resync again.
                   Then a partner restart in mid-traffic with its answering link
                   start corrupted: peer reset statuses, the restored partner
                   directory against the design's mirror and, after the resyncs,
                   the partner's mirror against the local directory. Then a core
                   reset of the design in mid-traffic with its answering link
                   start corrupted: the partner restores it, and the restored
                   directory is probed. The partner then sends slice 0's mirror
                   window hits one free cycle ahead of misses (see Window victims
                   below), and a fourth partner restart checks the design's
                   refilled mirror. ``PEER_RESTARTS`` must read exactly 2 after
                   the second partner restart, 3 after the third, and 1 after the
                   fourth, the design's core reset having cleared it. Then a core
                   reset while the partner is in maintenance, and maintenance
                   without BIST while the partner invalidates X and inserts K1
                   and K2 into X's bucket. The design's link starts with seen 0
                   must then carry kept 1, and the partner's three records,
                   dropped during the maintenance, reach the design's mirror by
                   replay. Two responses wait in the response port and its
                   spare all through that maintenance (``host_rsp_ready`` low),
                   so the restore and resync behind them must finish without
                   response room.
bringup            Both sides start together, with the partner starting in the cycle
                   of the design's first flit. A command presented in the first
                   cycle that ``host_cmd_ready`` is high must be taken in that
                   cycle, and the first record must be the end marker at sequence
                   0. Then a partner that starts 600 cycles late, with a command
                   waiting, which must be taken in the first cycle of ready.
core_reset         A core reset while every update goes to slice 2, so its update
                   queues are full. During the reset ``STATUS`` and the counters
                   read 0 and a write to ``RESEND_INTERVAL`` is kept. A command and
                   a register read start in the first cycle after the reset. The
                   design's link starts with seen 0 after the reset must carry
                   kept 0. Every counter must read exactly 0 after power-up and
                   again once the side is back in service.
mgmt_reset         A management reset in mid-traffic with a read held through it,
                   and another with a read in the first cycle after it. The read is
                   answered within 5 ``mgmt_clk`` cycles of the reset's end, the
                   registers are back at their reset values, and the traffic never
                   stops.
reset_min          A core reset just after bring-up, with a stale link start (seen
                   set) waiting at ``peer_rx`` and the design's first link start
                   after the reset lost. Then core, management and both resets at
                   their minimum length from random points in the traffic. Then a
                   core reset at each of seven ``mgmt_clk`` cycles, and a
                   management reset at every second core cycle, of a
                   ``BIST_START`` write outside maintenance. After a core reset the
                   start must be refused and flagged, and after a management reset
                   the flag must be clear unless the write was acknowledged after
                   the reset. In both cases the start must never be repeated.
bist               ``BIST_START`` refused and flagged outside maintenance and during
                   a core reset. Then maintenance is requested while the host
                   presents a command in every cycle, and no command may be taken
                   more than 1 us after the ``CONTROL`` write's ``reg_ack``. BIST
                   runs on all eight slices, every macro passing, and the side
                   returns to service through the link handshake, in which the
                   partner restores the erased directory. Then a BIST of slices 0
                   and 7 with the maintenance request cleared while it runs, so the
                   side leaves maintenance once BIST has finished. In both BISTs
                   the first done bit in ``BIST_DONE`` must come at least 2,816
                   core cycles (march and bank clear) after the ``BIST_START``
                   write's ``reg_ack``, and the link starts with seen 0 that end
                   the maintenance must carry kept 1. In the first, which stays in maintenance,
                   ``peer_rx_ready`` must already be high then, because the clear
                   is over. Last, seven offsets of the ``maintenance_entry``
                   sweep around the fall of ``host_cmd_ready`` (the command
                   presented 1 to 8 core cycles after ``reg_req``) in both
                   halves of a core cycle, with the same checks.
maintenance_entry  After a pause with the commit table empty, one insert is presented
                   at each of 17 offsets, one core cycle apart, from about 2 core
                   cycles before to 15 after ``reg_req`` rises for a ``CONTROL``
                   write of the maintenance request, so nearly two ``mgmt_clk``
                   cycles. The sweep is made twice, with that ``mgmt_clk`` edge in the
                   first and in the second half of a core cycle. A command taken
                   before ``host_cmd_ready`` falls must be answered with its normal
                   status, either before ``STATUS`` shows maintenance or, if it is
                   carried through maintenance, with its record after the link start
                   that ends it. A command not taken must wait at ``host_cmd`` until
                   the side is in service again. In maintenance ``peer_tx_valid``,
                   ``host_rsp_valid`` and ``host_cmd_ready`` must stay low, and every
                   command gets exactly one response. Each pass must hold commands
                   taken 1, 2, 3 and 4 cycles before ``host_cmd_ready`` falls and one
                   that waited. An offset next to a missing distance is repeated, at
                   most eight times, because the two clocks drift.
round_trip         Each slice alone first, on both sides at once (host commands
                   for the local side, partner records for the mirror side). A
                   stream of misses on bank 0, each evicting a dirty entry, must
                   be taken at one update every two cycles on each side. Then
                   ``WINDOW_DEPTH`` buckets are cycled 24 times, and after the
                   first three passes every update hits, so each side must take
                   one update per cycle. Then full-rate traffic with an external
                   round trip of about 110 cycles, which must sustain 1,000
                   updates per 1,000 cycles, and of about 220 cycles, which must
                   come within 10% of the predicted rate ``128 / (18 + R)``.
murphi             The link model's counterexamples, one after the other, as far
                   as the ports allow (see Murphi cases below), then the window
                   cases' nearest pattern on slice 0, a partner restart that walks
                   both of its windows, and replays that reach records still
                   queued in a slice's update FIFO.
ack_head           Ten cases, each from a bring-up of its own. In
                   ``ack_head_timeout``, with ``ACK_TIMEOUT`` at 200, 60 commands
                   are acknowledged while ``host_rsp_ready`` stays low, and the
                   partner drops the 10 records that follow. The host then takes
                   one response every 150 cycles. The first replayed record must
                   be the oldest unacknowledged one, 200 to 264 cycles after it
                   was sent. In ``ack_head_resend``, with ``RESEND_INTERVAL`` at
                   100 on both sides and the same 60 responses held, the next
                   record reaches the partner with a bad CRC and four more follow
                   it. The lost record must be replayed first, at most 40 cycles
                   after the first resend request enters ``peer_rx``. Each of the
                   two has a control case with ``host_rsp_ready`` high. In
                   ``restart_acked``, 40 commands with every status are
                   acknowledged while their responses are held, and the partner
                   leaves maintenance without BIST. Every response must keep its
                   own status. In ``restart_acked_24_of_40`` the partner
                   acknowledges the first 24 records, drops the other 16 and
                   restarts from a core reset. The first 24 responses must keep
                   their own status and the other 16 answer peer reset. In
                   ``restart_kept_24_of_40`` the partner leaves maintenance
                   without BIST instead. Each of the 16 records must be replayed
                   after the partner's kept link start, and all 40 responses
                   must keep their own status. In
                   ``restart_kept_lost_24_of_40`` the design's answer to that
                   link start is lost, and the partner's core is reset while the
                   design is still in SEEN, so the 16 must answer peer reset
                   after all. In
                   ``restart_acked_0_of_128`` the partner drops all 128 records
                   of a full commit table, so every entry must be marked and
                   every response answer peer reset. The host takes the
                   responses before the design is back in service, because
                   its restore needs free entries. In ``restart_during_replay``
                   the partner restarts while a replay holds its first record
                   behind a low ``peer_tx_ready``, once by a core reset and
                   once by maintenance without BIST, and its core is reset
                   again while a replay after a kept restart waits for its log
                   read behind the restore walk. A restart drops any pending
                   replay, so after a core reset no record older than the
                   design's answering link start may leave again and its
                   command must answer peer reset. After a kept restart those
                   records may come back only by a replay that a resend
                   request or ``ACK_TIMEOUT`` starts, in increasing order from
                   the oldest unacknowledged one.
walk_stall         About 450 ways in each directory, then three partner core
                   resets. In each, one record of the design's walk reaches the
                   partner with a bad CRC: the 40th restore record, answered by
                   the partner's resend request, the 60th restore record with
                   every resend request dropped and ``ACK_TIMEOUT`` at 600, and
                   the 40th resync record. The design must be in service within
                   40,000 cycles, and both directories must match the models.
                   Then the design's directory grows to about 1,330 ways, the
                   partner empties its own and leaves maintenance without BIST,
                   and it streams updates on 256 keys of slice 7 from the moment
                   its resync is done, right behind its end marker. The design
                   must be in service within 30,000 cycles, and take 500 or more
                   partner records in the 2,000 cycles after.
=================  =================================================================

Figures
-------

=============================================  ================================
Figure                                         Meaning
=============================================  ================================
``host_updates_per_kcycle``                    accepted host updates per 1,000
                                               cycles in the workload run. The
                                               specification's goal is 1,000.
``partner_records_per_kcycle``                 partner records accepted per
                                               1,000 cycles over the whole
                                               workload run
``host_to_peer_latency_cycles``                the longest latency in the
                                               latency run
host_updates_per_kcycle_near_round_trip\_      the rate at ``R`` of about 110
limit                                          cycles
host_updates_per_kcycle_twice_round_trip\_     the rate at ``R`` of about 220
limit                                          cycles
``cycles``                                     core cycles of the run
=============================================  ================================

The external round trip ``R`` is measured as the mean time from a record
leaving ``peer_tx`` to the first flit at ``peer_rx`` whose ack covers it, less
the partner's own 7 cycles. The partner model answers in one cycle, so the
bench adds those 7 cycles to its link delays.

Slice rates
-----------

The specification has each slice side take one update every two cycles in its
worst case (a bank read and a write-back on one bank) and a window hit in one
cycle. The ``round_trip`` run checks both on every slice before any other
traffic, so every window starts from reset.

====================  =========================================  ==============
Step                  Traffic on one slice, both sides           Pass when
====================  =========================================  ==============
misses                800 inserts, then invalidates, of one key  at least
                      in each bank 0 bucket in turn, counted     198 updates
                      over 400 cycles                            per side
hits                  ``WINDOW_DEPTH`` bank 0 buckets, one       at most 296
                      insert pass then 23 modify passes, timed   cycles per side
                      over the last 21 passes (294 updates)
====================  =========================================  ==============

The slack of 2 covers the phase at which counting starts. The RTL takes exactly
200 misses and 294 hits in 294 cycles on every slice. The bench cannot read
``WINDOW_DEPTH``, so ``almond_wcd_tb.sv`` holds the default of the RTL (14) in
a constant of the same name, which must follow any change of the default.

Window victims
--------------

A window picks its next victim a cycle ahead and keeps it while its lookup
stage is empty. It gives the victim to a miss only when no victim slot is in the
compare stage or dirty. A slot whose hit is in the apply stage is neither,
because the change is written into the slot, and the slot marked dirty, only at
the end of that cycle. The RTL's victim is one slot, picked outside the slots of
the compare and apply stages and kept only while it stays outside them, so such
a slot is never a victim. A victim that held one anyway would move the slot to
the miss's bucket while the hit is applied, and the bank would keep the hit's
bucket without its change. On the mirror side no status shows this, and the
partner's directory is right, so only a restore reads it back.

Before its second partner restart, the ``restart`` run has the partner send 448
inserts of fresh keys to slice 0, each key in a bucket of its own. After each
insert the partner invalidates, or in one case of four modifies, the key that it
inserted AGE inserts earlier. It then sends one record to slice 1, so that slice
0's mirror window sees the hit, one free cycle and the next miss. AGE runs from
0 to 13, with zero to three records to slice 1 between an insert and its hit,
and eight inserts for each AGE and spacing. Each fresh key is changed at most
once and then left alone, so a lost change stays in the mirror until the
restore. There the reference model must get every way of its mirror, and
nothing else. The local side gets no such pattern.

Sign-off's mutant 28 inverts ``!seen_upper`` for slot 7 in the rotate pick of
the mirror window's ``victim_pick``. Whenever slot 7 and a lower slot both follow
the last victim, the pick then holds both slots (and none when slot 7 is the
first), and a victim of two slots is kept as long as one of them stays outside
the compare and apply stages. With that mutant built from sign-off's own
mutated slice netlist (``mutated.v``, ``+signoff_mutant=28``), the ``restart``
run fails on seeds 1, 2 and 3 with 6 to 10 errors, the first on seed 1 reading
``reference: restore record 1886 sends 140d36572e8408c1, not in the mirror``. A copy of the RTL with the same
change in slice 0 alone fails on seeds 1 to 6 in the same way. On the RTL as it
stands, and on that netlist with no mutant chosen, the run passes.

Acknowledged entries ahead of the lost record
---------------------------------------------

The ``ack_head`` cases keep acknowledged entries in the commit table ahead of
the record that is lost, because ``host_rsp_ready`` stays low. The
``ACK_TIMEOUT`` replay must come 200 to 264 cycles after the lost record left
``peer_tx``. The 64-cycle margin is the one that the ``link_errors`` timeout
check allows for the timer, the replay start and the log read, and the control
case with ``host_rsp_ready`` high takes 216 cycles. A resend request must be
answered within 40 cycles of entering ``peer_rx``. The control case answers in
22 cycles, whereas a replay that stepped over the 58 acknowledged entries at
two cycles each would need 116, more than the resend interval of 100. The
sign-off bench already holds twelve runs, so ``ack_head`` and ``walk_stall``
run in the extra bench with ``maintenance_entry``.

Two joined copies
-----------------

``tb/almond_wcd_pair_tb.sv`` joins two instances of ``almond_wcd``, A and B,
through a link of 6 cycles each way whose back-pressure drives
``peer_tx_ready``, and an injector that inverts one CRC bit of a chosen flit.
Each side has a host driver and response checker, register access, core reset
and maintenance through ``CONTROL``. The directories are read from the banks
once every slice is drained, and each local directory must equal what its host
was answered, each mirror the other side's local directory. A modify of every
expected entry with itself must then answer updated. A response may answer
peer reset only when its command was outstanding at a core reset of the other
side, or was taken after that reset and before this side was back in service
from it. Every link start with seen 0 must carry kept 0 from a core reset until
the side is next in service, and kept 1 after that. The bench imports only
the flit types, CRC and directory class of the reference model, so it holds no
copy of the restore rules. ``make sim-pair`` builds it for ``ARM_STAGES`` 0 and
1 and runs each of the ten runs on both. CI runs it too. It is not part of
sign-off, whose bench holds the design once.

=====================  ==========================================================
Run                    What it does and checks
=====================  ==========================================================
``replay_restore``     A and B hold 150 ways each, ``ACK_TIMEOUT`` 600. B leaves
                       maintenance without BIST twice, and the second time A's
                       40th restore record is corrupted. Both sides must be in
                       service within twice the clean walk plus twice
                       ``ACK_TIMEOUT`` plus 2,000 cycles, with a replay seen.
``replay_timeout``     The same with every resend request from B corrupted, so
                       only the timeout recovers, and ``TIMEOUTS`` must not be 0.
``replay_resync``      A's 40th resync record is corrupted.
``replay_end``         A's restore end marker is corrupted.
``restore_survivor``   B holds 250 ways and A 40. B leaves maintenance without
                       BIST, and B's core is reset once B has sent 8 resync
                       records. B's directory must again hold all 250 ways.
``restore_twice``      A holds 313 ways and B 20. A's core is reset, and again
                       once A has sent 8 resync records. A's directory must
                       again hold all 313 ways.
``resync_stream``      A holds 1,500 ways and B 16. While A's host offers slice-7
                       commands, B leaves maintenance and streams updates on 512
                       slice-7 keys once back in service. A must be in service
                       within twice its clean walk plus 2,000 cycles, and B must
                       still send 500 updates in the next 2,000 cycles.
``restore_window``     B holds 253 ways and A 20, all acknowledged. A leaves
                       maintenance without BIST about 200 cycles after
                       ``STATUS`` shows it, and B's core is reset at the minimum
                       length once A has sent 111 restore records. A's mirror is
                       then the only copy of B's directory, and B's directory
                       must again hold all 253 ways.
``resync_window``      The same with the sides swapped and the reset later: A
                       holds 253 ways and B 20, B leaves maintenance, and A's
                       core is reset once A has sent 40 resync records, before
                       its resync has rewritten B's mirror. A's directory must
                       again hold all 253 ways.
``bist_mirror``        Three cases, each from a bring-up of both sides. B holds
                       120 ways and A about 460 after 2,500 cycles of inserts
                       and modifies. B enters maintenance and writes
                       ``BIST_START``. In ``bist_one_slice`` (mask 0x02) and
                       ``bist_mask_zero`` (mask 0) A's host then invalidates 60
                       ways outside slice 1. In ``bist_full_bucket`` (mask 0x02)
                       A's host inserts a third key into each of 12 full
                       slice-1 buckets, which A answers full, among 48 other
                       commands. Every B link start
                       after the maintenance must carry kept 1, A must answer
                       no command peer reset, B's mirror must equal A's local
                       directory, and after a core reset of A, A's directory
                       must equal the one it held before, with as many restore
                       records from B as A held ways. ``+bist_slice=N`` tests
                       another slice and ``+bist_case=NAME`` runs one case.
=====================  ==========================================================

On commit 93dbe8c the first six runs fail at both settings (no replay at all,
and 240 of 250 and 303 of 313 ways lost). ``resync_stream`` passes there too,
because B's stream starts after A's walk has already rewound its slices, so it
does not reach the starved rewind. The ``walk_stall`` run's last case does.
On the RTL of commit ee00bc4 ``bist_one_slice`` and ``bist_mask_zero`` fail at
both settings with 12 errors each (kept 0, 60 peer reset responses, and all 60
invalidated ways back in A's directory after its core reset). They stand for
the link model's case ``murphi_partial_bist_stale_mirror.txt``, and
``bist_full_bucket`` for ``murphi_bist_full_bucket.txt``, because the partner
model of the ``murphi`` run has no BIST. On a copy of the RTL whose emptied
mirror slices take updates before the partner's end marker,
``bist_full_bucket`` fails at both settings (B's mirror holds the third key of
12 buckets and lacks one of the first two, and A's restored directory does
too), while the other two cases pass. The runs of this bench pass on that copy,
because its partner model sends updates only after its own resync, so only the
pair bench checks that rule.

Murphi cases
------------

The ``murphi`` run replays the counterexamples of the link model in
``tests/cases/murphi_*.txt`` one after the other, in one bring-up except for
the last, which starts from a bring-up of its own. The design
takes the part of side A wherever A restarts, and of side B where the partner
model can take A's part. The partner model loses a flit by inverting one CRC
bit, which is how the cases lose flits. The order of events inside the design
(a log write against its completion, or a link start against the bank clear)
cannot be forced from the ports, so the run reproduces the flits and checks the
outcome that the case expects.

==========================================  =========================================
Case                                        What the run does and checks
==========================================  =========================================
``murphi_replay_before_log_write``          The design's end marker at sequence 0 is
                                            lost at bring-up, and nothing follows it,
                                            so only the ``ACK_TIMEOUT`` replay can
                                            send it again. The replay must come 2,048
                                            to 2,112 cycles after the loss and equal
                                            the first record, and ``TIMEOUTS`` and
                                            ``REPLAYS`` must read 1.
``murphi_stale_link_start``                 A core reset right after that, with a
                                            link start with the seen bit set and an
                                            ack-only flit with ack 0 (the partner's
                                            ack of the old end marker) waiting at
                                            ``peer_rx``, and the new end marker lost.
                                            The design must not go up on the stale
                                            link start, and the stale ack must not
                                            cover the new end marker, which only the
                                            timeout replay may deliver.
``murphi_restart_restore``,                 Key K of slice 0 is stored and
``murphi_lost_mark``,                       acknowledged, and a core reset follows
``murphi_lost_handshake_flit`` (A)          in mid-traffic with the design's one link
                                            start with the seen bit set lost. The
                                            design, already up, must ignore the
                                            partner's repeated link start, take K
                                            back from the partner's restore and
                                            answer updated to a modify of K and of
                                            every other restored entry.
``murphi_restore_resync_race``,             The partner restarts in mid-traffic and
``murphi_lost_handshake_flit`` (B)          loses both its link start with the seen
                                            bit set and its end marker. The design's
                                            restore must equal its mirror, and no
                                            resync record may leave before the
                                            replayed end marker has entered
                                            ``peer_rx``.
``murphi_maintenance_stale_mirror``         Key K of slice 0 is stored, the partner
                                            enters maintenance, and the design
                                            invalidates K, whose record the partner
                                            drops. The partner leaves maintenance
                                            with K in its mirror and restores it.
                                            The design replays the invalidate, which
                                            answers removed, it must drop the stale
                                            restore record, and a modify of K must
                                            then answer absent.
``murphi_second_restart_restore``           The partner inserts K, which the design
                                            mirrors. The partner's core is reset,
                                            and once the design has sent K in its
                                            restore, the partner's core is reset
                                            again. The design must send K again in
                                            its next restore (the reference model's
                                            mirror keeps K), and the partner must
                                            hold K. The same follows with the
                                            partner's maintenance without BIST as
                                            its first restart.
``murphi_partner_reset_after_maintenance``  The design's end marker from a fresh
                                            bring-up stays unacknowledged, because
                                            the partner's ack is lost. The partner
                                            enters maintenance, the design inserts
                                            K, and the partner drops K's record.
                                            After the partner's kept link start the
                                            design must hold K open without a
                                            response. Its core is reset once the
                                            partner is up again and before the
                                            partner has accepted K. K must never be
                                            answered, and a modify of K after the
                                            restore must answer absent.
==========================================  =========================================

The window cases (``tests/cases/window_*.txt``) reach their hazard only with a
two-entry window. ``WINDOW_DEPTH`` is 14 and the bench may not override it, so
they cannot be replayed. The run drives the nearest pattern on both sides of
slice 0 instead: 42 buckets (28 on bank 0, 14 on bank 1), three keys each, at
one update per cycle. Two inserts per bucket put a hit right behind a miss.
A second insert of the first key misses on a bucket that may still be on its
way to the bank (``window_writeback_wait``) and must answer updated. A third
key answers full. Then the first key is invalidated, the third inserted into
the freed way and the second modified, so an apply meets a write-back of its
entry (``window_flush_same_cycle``) and victims are taken next to the apply
stage (``window_victim_in_apply``). 1,500 cycles of random traffic on the same
keys follow. A partner restart then walks the design's mirror for the restore
and its local directory for the resync, and both must match the models.

Running
=======

``make sim`` builds both benches under ``build/tb/`` and runs the fifteen runs
of this bench and the ten runs of the pair bench at both ``ARM_STAGES``
settings, printing one line each with its verdict, time and figures. On
commit 8fa8c72 the 35 runs took 64 s together after a build of about 18
minutes (6 Verilator threads, with a 3-thread router job beside them).
Sign-off runs twelve runs of this bench in its own bench and the other three
in its extra bench.
``TB_SEED=N`` selects another seed (1 by default). ``make sim-NAME``
runs one. Each run's log is ``build/tb/run.NAME.log``. The build uses the same
Verilator options as sign-off (``--binary --timing``, unique X initial values)
and the same macro models (``rtl/macro_models/``), which the sign-off
configurations name for ``fakeram_256x128`` and ``fakeregfile_64x64``.

What the bench does not check
=============================

* The design's mirror is seen only through the restore records that it sends
  after a partner restart. Between restarts the bench relies on the partner's
  directory, which the design acknowledged record by record.
* BIST faults cannot be injected, because the bench does not reach into the
  macros. Only passing BIST results are checked.
* Scan is not exercised, and ``scan_en`` stays 0.
* The window's victim choice and write-back order change only timing, as long
  as no victim is a slot whose hit is still in the compare or apply stage.
  Timing is seen through the slice rates of the ``round_trip`` run alone. A
  victim taken from the apply stage is looked for on the mirror side of slice
  0 only (see Window victims).
* ``REPLAYS`` is checked exactly only around the lone timeout. Elsewhere it is
  held between bounds, because resend requests that arrive while a replay is
  waiting to start merge into one start, and a replay that skips acknowledged
  records looks like two at ``peer_tx``.

Some changes inside the design cannot be seen at the ports of ``almond_wcd``,
or only as timing that the specification leaves free, so no run can catch
them. The mutant check of sign-off may still draw them. Where a documented rule
covers one, a formal proof checks that rule on its unit instead (see Formal
proofs below):

* The slot contents that an update queue loads during reset
  (``wcd_update_fifo``). A slot has no reset. The clock gate that opens during
  reset only loads it from the slice's port register, which has no reset
  either, so a slot holds an arbitrary value after a reset in the design too.
  Every slot is written by a push before the queue shows it as its head, and
  the window takes the head only with its valid. Mutant 12 of the last top run
  holds the gate of slot 3 of slice 5's local queue shut during reset
  (``!rst_n`` stuck at 0), so the slot keeps what it held before the reset.
  The ``core_reset`` run resets the design with the update queues of slice 2
  full, and ``restart``, ``reset_min``, ``bist`` and ``murphi`` reset it with
  traffic in flight. In a copy of the RTL with that change, all thirteen runs
  pass on seeds 1, 2 and 3. A copy that kept the mutant's slot beside the
  design's saw the two differ in up to 10,712 cycles of a run, with slot 3 at
  the head of the queue in up to 13 of them, and never while the head was
  valid. The mutant does break a rule of the specification (Resets): every
  clock gate is forced open while its domain's reset is asserted. The formal
  job ``update_fifo_reset`` checks that rule on both queues of a slice, where
  every slot must take the data at its port in each cycle of reset. It passes
  on the RTL. On the copy with mutant 12 (``make formal-mutants``) it fails at
  the first reset edge, on slot 3 of both queues.
* The data of the four beats that answer a rewind (``wcd_request``), and one
  cycle of their timing. Mutant 97 of the last top run inverts bit 2 of
  ``BEATS`` where a rewind ends in slice 6, so that the state machine goes from
  ``REWIND`` to ``LOG_WAIT`` (1) instead of ``BEATS`` (5). The slice then
  answers a cycle later, with beats loaded from the log's read port. At the
  slice's ports this breaks the four zero beats of a rewind (see the interface
  document, Requests and beats), but the beats never reach a port of
  ``almond_wcd``. The resync (``wcd_resync``) reads no data from a rewind's
  response, so what changes at the ports is only that a rewind phase can end
  one cycle later. In a copy of the RTL with that change in slice 6, the
  restore end marker after bring-up leaves ``peer_tx`` at cycle 1,081 instead
  of 1,080 in the ``restart``, ``murphi`` and ``bist`` runs on seed 1, and all
  later traffic moves with it. The specification sets no time for a restore or
  resync, and beats may come with gaps, so a run that held that cycle would
  check the RTL against itself rather than against the specification. All
  thirteen runs pass on that copy on seeds 1, 2 and 3. The formal job
  ``request_beats`` checks the rule of the interface document at
  ``wcd_request``, whose request and beat ports reach the slice's ports through
  one register each. It passes on the RTL. On the copy with mutant 97 it fails
  on the first beat of a rewind, which carries ``16'h8000`` from the log's read
  port where the rule wants 0.
* Whether the log's March C- repeats a write in its last element
  (``wcd_march`` in ``u_mbist.u_log_march``). The last element then reads and
  writes 0 at every address, which adds 64 cycles to the log test and leaves
  the log all zero as before. The log test still ends some 1,900 cycles before
  the bank test, which alone sets ``bist_done``, and with no fault in the
  macro no read fails, so neither the timing nor the result changes.
* Whether ``mirror_side`` in ``wcd_request`` takes the side of a request only
  in ``IDLE`` (sign-off's mutant 92 sets the case match for ``IDLE`` to 1 in its
  logic, so that it follows every ``req_valid`` in every state). The two differ
  only in a cycle in which the slice's registered ``req_valid`` is high outside
  ``IDLE``, and the top never makes one. The request arbiter
  (``wcd_request_arbiter``) grants a slice only while the slice is not busy.
  It holds the slice busy from the cycle after the grant until the assembled
  response is taken, and the response is complete only with the fourth beat.
  The state machine sends its four beats in four cycles of ``BEATS`` and is in
  ``IDLE`` in the next cycle, while the fourth beat still has to pass the
  slice's output register and the top's return register. So the next grant,
  one cycle of ``req_valid`` that passes the arbiter's output register and the
  slice's input register, always finds the state machine in ``IDLE``. A core
  reset clears the arbiter's busy flags and beat counts and the return
  register. It also resets every slice's state machine to ``IDLE`` and holds
  the slice's ``req_valid`` at 0 until the slice leaves reset, and the first
  request after it reaches the slice after that. Before the first core reset
  the bench checks no port, and that reset clears ``mirror_side``. In a copy of
  the RTL that counted ``req_valid`` outside ``IDLE`` in every slice, all
  thirteen runs on seed 1 (20,533 requests) had none after the first core
  reset.
* Whether the walk's ``pending`` flag in ``wcd_resync`` is cleared in phase
  ``DONE``. Mutant 1 of the last top run inverts ``phase == DONE`` there, so
  that the flag clears in every phase but ``DONE`` once no walk request is
  out. The flag is set only in the first cycle of UP. ``wcd_peer_rx`` raises
  ``link_entered`` only as it leaves DOWN or SEEN, where ``link_up`` is low and
  holds the phase in ``IDLE``, so the phase is ``IDLE`` whenever the flag is
  set. In ``IDLE`` the inverted term is true as well, so both versions clear
  the flag under the same condition, which is also the one that moves the
  phase out of ``IDLE``. The flag is therefore 1 only in ``IDLE``, where the
  change makes no difference. The ``restart`` run tries the case that comes
  nearest: its partner restart during the design's resync drops the link while
  slices 4 to 7, which hold no local entry, still scan, so at the next entry to
  UP the flag waits in ``IDLE`` for their answers (64 to 83 cycles on seeds 1
  to 4). With the phase allowed to leave ``IDLE`` before those answers are in,
  that run fails on seeds 1, 2 and 3 (``reference: restore record 1280 outside
  a restore`` on seed 1), and without that step no run had a walk request out
  while the flag was set. In a copy of the RTL that kept the mutant's flag
  beside the design's, the two never differed, and the flag was never 1
  outside ``IDLE``, in all thirteen runs on seeds 1, 2 and 3. With the
  inversion itself, all thirteen runs pass on the same seeds. The formal job
  ``resync_pending`` proves the argument by induction. It runs ``wcd_resync``
  beside a copy with the inversion from a core reset, and every output of the
  two is equal in every cycle. The steps of the argument are its strengthening
  assertions, and its only assumption about the inputs is that
  ``link_entered`` is high in the first cycle of UP alone, which the job
  ``link_entered`` proves of ``wcd_peer_rx`` from any start state. The mutant
  therefore changes no output of the design, although sign-off's own proof on
  the whole top leaves it undecided.

Sign-off's own mutated design of the last top run, built with this bench,
gives the same results for mutants 1, 12 and 97 on seed 1. With mutants 1 and
12 the flits of the ``restart`` run are the design's, cycle for cycle, and with
mutant 97 they are those of the RTL copy above.

The host interface's ``idle`` (``wcd_host_if``) can be seen at the ports only
when the maintenance request reaches the core while a first command after a
pause sits in the host interface's input register or check stage, with the
commit table empty. The ``maintenance_entry`` run aligns the two.
``host_cmd_ready`` falls one cycle after the request reaches the core, so a
command taken 3 cycles before the fall meets the request in its check stage,
and one taken 2 cycles before meets it in its input register. The
specification does not say whether a command that was taken but has no commit
entry yet holds maintenance back. The design carries a command taken in the
cycle in which the request arrives (1 cycle before the fall) through
maintenance, and the run accepts either outcome as long as the record and
response rules hold.

With ``idle`` made to ignore the check stage's valid in a copy of the RTL, the
run fails on seeds 1, 2 and 3, in the cases taken 2 and 3 cycles before the fall
of each pass. The side then enters maintenance in the cycle in which it
dispatches the command, so the record is dropped with the link. The link start
that ends maintenance skips its sequence number, and the command is answered
stored although the partner never accepted it. The first error reads
``reference: the record of the command tagged 0134 was never sent``. On the
RTL as it stands, the run and the whole bench pass on the same seeds.
Sign-off's bench takes at most twelve runs, and the list under ``bench`` in
``designs/almond_wcd.json`` holds the other twelve, so ``maintenance_entry``
runs as a bench of its own (``[[extra_bench]]`` in ``signoff/almond_wcd.toml``),
which counts for the mutant and coverage checks.

Formal proofs
=============

A rule that holds only inside the design cannot be checked by the bench.
Sign-off's design check fails a bench that reaches inside ``dut``, and its
mutant check builds the bench around a flattened netlist in which no slice
port keeps its name, so a monitor on a slice's ports could neither pass the one
nor be built for the other. Such rules are proved with SymbiYosys on the unit that
holds them instead. ``make formal`` runs the four jobs in ``formal/`` on the RTL,
and each must pass. ``make formal-mutants`` runs ``request_beats`` and
``update_fifo_reset`` on copies of the RTL with sign-off's mutants 97 and 12,
and each must fail. The copies are derived by ``formal/formal.mk`` with ``sed``,
and a pattern that no longer matches exactly once stops the build. Every job
prints one line with its verdict and time, and its log is
``build/formal/NAME.log``.

==================  ====================  ============================================  ================
Job                 Unit                  Property                                      Engine
==================  ====================  ============================================  ================
link_entered        ``wcd_peer_rx``       ``link_entered`` is high only in the first    smtbmc z3,
                                          cycle of UP, with ``link_up`` high and low    k-induction
                                          in the cycle before
resync_pending      ``wcd_resync`` and    every output of the two equal in every        smtbmc z3,
                    its copy with         cycle after the first reset edge              k-induction
                    mutant 1
request_beats       ``wcd_request``       at most four beats for each request and       abc pdr
                                          none without one. The beats of a rewind
                                          come only after ``drained`` and are all 0
update_fifo_reset   ``wcd_update_fifo``,  in each cycle of reset, every slot takes      smtbmc z3,
                    74 and 66 bits wide   the data at its port                          k-induction
==================  ====================  ============================================  ================

Each job drives the unit's clock from ``formal/formal_clock.v``, which toggles
at every solver step, and models the clock gate cell with
``tb/asap7_cells.sv``. A gated register therefore loads only in a cycle in which
its gate's latch has opened. Inputs are free in every cycle unless an
assumption below restricts them. Each assumption comes from a section of the
document "Almond-WCD specification" or "Almond-WCD interface".

==================  ============================================  ===============================
Job                 Assumption                                    Source
==================  ============================================  ===============================
link_entered        none, and any start state                     (none)
resync_pending      reset in the first cycle                      specification, Resets
resync_pending      ``link_entered`` only with ``link_up`` high   specification, Link start and
                    and ``link_up`` low in the cycle before       Partner restart, restore and
                                                                  resync; proved by link_entered
request_beats       reset in the first cycle                      specification, Resets
request_beats       no request until the fourth beat of the       interface, Requests and beats
                    last one has left
request_beats,      ``scan_en`` = 0                               specification, Clocks and modes
update_fifo_reset                                                 (functional mode)
==================  ============================================  ===============================

``resync_pending`` leaves ``scan_en`` free, because both walks share it.
Its strengthening assertions name ``pending``, ``phase`` and the other
registers of ``wcd_resync``, and ``update_fifo_reset`` names the slots of
``wcd_update_fifo``, so a rename there must be followed in ``formal/``. No job
covers a 64-bit sum, and all of them use z3, through smtbmc or as the witness
solver of abc pdr. The jobs take a few seconds each.

The mutant copies fail as follows:

=======================  ====================================================
Job on its mutant        Failure
=======================  ====================================================
request_beats (97)       ``assert (beat_data == 16'h0)`` at step 9: a rewind
                         after reset, ``drained`` high, then ``LOG_WAIT`` and
                         a first beat of ``16'h8000`` from the log's read port
update_fifo_reset (12)   the slot 3 assertions of both queues at step 3, the
                         first reset edge
=======================  ====================================================

Sign-off's mutant check judges the bench alone, so it still counts mutants 1,
12 and 97 as survivors. The jobs stand beside it and do not change its
figures.

With ``--release``, sign-off counts the main bench alone and leaves out the
extra bench of the maintenance-entry sweep, so the top's control draw has a
fourth survivor, mutant 110 (``~cmd_valid`` stuck at 1 in ``u_host_if.idle``),
which only that sweep caught in release 1.0. The ``bist`` run now ends with the
fourteen cases of the sweep next to the fall of ``host_cmd_ready``, which the
main bench holds within its twelve runs. A copy of the RTL with that mutant
fails the ``bist`` run with 20 errors (a command's record never sent, then
answered with the wrong status).
