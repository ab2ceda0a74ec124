===============
Protocol models
===============

The peer link protocol and the slice window pipeline are model-checked in
Murphi before their RTL is written. Both models are explicit-state models at
the smallest size at which requests collide, and both are checked with Rumur.
``model/murphi/wcd_link.m`` holds the messages between the two controllers.
``model/murphi/wcd_window.m`` holds the window pipeline of one slice side,
cycle by cycle, and is described in the window pipeline model document. This
document covers the link model, the runs of both and what the link model
found.

Running the models
==================

Run ``make model`` from the top of the checkout. For each model it generates
the verifier with ``rumur --deadlock-detection stuck --threads 2``, compiles it
with ``cc -O2 -mcx16`` under ``build/model/``, and runs it with a limit of
300 s. A run passes when the verifier ends with ``No error found``. A run that
reports an error, or is still running at the limit, fails ``make``, and its
log in ``build/model/`` holds the error and the trace that leads to it. The
models are not run in CI.

The link model is run four times from the same file. ``wcd_link`` takes one
core reset, ``wcd_link_maintenance`` takes one maintenance in its place, which
ends with no BIST, with a BIST of slices that hold no key, or with a BIST of
the key's slice, and ``wcd_link_two_updates`` takes either, with two host updates
a side, no flit loss and no liveness property. ``wcd_link_second_failure``
takes two restarts, each a core reset or a maintenance with or without BIST, of
either side in any order, so that the second can hit any step of the restore or
resync of the first. It has one host update, on A only, no flit loss and no
liveness property. Because the model is the same for both sides, A's update
with restarts of either side in either order covers the side that holds the
update and the side that does not. ``wcd_link_full_bucket`` has two keys and
a bucket of one way, so that an insert can find its bucket full, and takes
maintenance only, with host updates on A only, no flit loss and no liveness
property. The model with all of that in one run does not finish within the
limit.

============================  =============  ===============  ======  ==============
Run                           States         Rules fired      Time    Verdict
============================  =============  ===============  ======  ==============
``wcd_link``                  4,238,726      17,624,644       126 s   No error found
``wcd_link_maintenance``      7,470,182      32,676,136       238 s   No error found
``wcd_link_two_updates``      25,498,210     108,890,169      240 s   No error found
``wcd_link_second_failure``   20,919,867     87,315,833       178 s   No error found
``wcd_link_full_bucket``      3,429,751      14,480,899       34 s    No error found
``wcd_window``                1,663,740      22,572,610       228 s   No error found
============================  =============  ===============  ======  ==============

The figures are from one ``make model`` run of commit e5e92cb on 2 threads,
on a machine that was also routing, and the times grow with its load.
``wcd_link_maintenance``, ``wcd_link_two_updates`` and the window model are
closest to the limit, so a change that grows them must come with a cut.

Link model
==========

Contents
--------

Each of the two controllers, A and B, is one record in the state. It holds the
link state (DOWN, SEEN, UP or maintenance), the kept flag, the commit table,
the slice log, the receive side (expected sequence, sequence of the last link
start taken, open gap, pending resend request and pending ack) and its local
and mirror directories. Each direction of the link
is a FIFO channel. One rule firing is one event: a transmit, a receive, a lost
flit, a host update, a restore or resync step, a log write, a completion, a
timer, a core reset or a maintenance step.

=====================  ===================  =====================================
Item                   Model                Design
=====================  ===================  =====================================
sequence number        modulo 4             32 bits, ack 12 bits
commit table           2 entries            ``COMMIT_DEPTH`` (128)
log                    2 slots, one slice   64 slots in each of 8 slices
directory              one bucket, 2 ways   8 x 512 buckets, 2 ways, each side
keys, entry values     1 key, 1 value       46-bit key, slot and state
host updates           1 a side (2 in the   one a cycle
                       third run, 1 on A
                       in the fourth)
channel                2 flits each way     link pipeline
lost flits             1 (0 in the third    any flit with a bad CRC
                       and fourth runs)
restarts               1 core reset, or 1   any number
                       maintenance with no
                       BIST, a BIST of
                       other slices or of
                       the key's slice (2
                       of either side in
                       the fourth run)
=====================  ===================  =====================================

A commit entry records the host update, or the restore record, restore end
marker or resync record, that took its sequence. The slice of each side is
reduced to its in-order log write and completion, which are separate steps
after dispatch, and the local directory is updated at dispatch. A replay reads
the log and may read a record only after its completion. A log slot is left
undefined once its entry is released, so a replay that reads it too early is
caught.

Checks
------

=======================================================  ============================
Check                                                    Kind
=======================================================  ============================
every record accepted in order equals the record         assertion at the receiver
dispatched with that sequence
at quiescence, each mirror equals the partner's local    invariant
directory
after a core reset, or maintenance, the side's local     assertion when host
directory equals its acknowledged directory, plus at     commands resume
most the updates that were outstanding at the reset
(at either reset in the fourth run), in sequence
order
host commands resume only after the partner's restore    invariant
end marker, with the lost mark cleared
an ack never covers a record that was not sent           assertion
a resend request asks only for an outstanding sequence   assertion
no restore record after the restore end marker, and at   assertion
most one end marker a handshake
no state without a next step, other than quiescence      Rumur stuck-state detection
quiescence is reachable from every state                 liveness
=======================================================  ============================

Quiescence means that both sides are up and accepting host commands, both
commit tables are empty, both channels are empty and nothing is waiting to be
sent. The liveness property is what shows that the link never stays down and
that no gap stays open, because timers keep firing in a link that is stuck.
The quiescent state has one rule that changes nothing, so that it does not
count as a deadlock.

What the link model leaves out
------------------------------

* The timers expire only while no flit is in flight or waiting to be sent.
  ``RESEND_INTERVAL`` and ``ACK_TIMEOUT`` are far longer than the round trip,
  and this keeps the model within the time limit. A timeout that fires while
  the ack is in flight is not covered.
* The drop of link starts with the seen bit set during the first
  ``RESEND_INTERVAL`` in DOWN is modelled by what it removes: a link start
  with the seen bit set that answers the side's previous link start. The
  model therefore relies on ``RESEND_INTERVAL`` being longer than the link
  round trip, including the flits held at the input during a core reset.
* A replay starts at the oldest unacknowledged record and skips records that
  are acknowledged while it runs. The design may send them again, which the
  receiver drops as duplicates.
* CRC errors are lost flits. The slice hash, the eight slices, malformed
  commands and modify are not modelled. A BIST of other slices is a BIST that
  empties nothing of the model's one bucket. The full status is reached only
  in ``wcd_link_full_bucket``. A core reset is taken only while the side is
  up.
* The design enters maintenance whenever its commit table is empty, also in
  the middle of a restore or resync walk. The model takes such an entry only
  as the second restart of the fourth run. The first restart enters
  maintenance only in service.
* The fourth run takes no core reset or BIST of a side while the partner's
  mirror is still empty from the partner's own core reset or BIST, that is
  before the partner has accepted this side's resync. Both copies of this
  side's directory are then gone, and no protocol can restore them.
* The fourth run has no host update on B, so it never has updates of both
  sides outstanding across the two restarts. The third run covers updates of
  both sides with one restart.
* The sequence number is modulo 4. An old restore end marker sent again lies
  at most two records before the last link start taken, and the partner's new
  one at most one record after it, so modulo 4 keeps them apart.
* ``peer_rx_ready`` is modelled only as the channel capacity, and a side in
  core reset leaves it at once, because the partner may wait as long as it
  likes meanwhile.

What the link model found
=========================

The model was first written to the first draft of the link protocol, which
already held the fixes for the second review's cases. It found the faults
below. The model in the repository holds the protocol with every fix, and it
passes. Each trace is kept as a case for the
testbench in ``tests/cases/``.

Stale link start after a restart
--------------------------------

Case ``murphi_stale_link_start.txt``. B sends its link start with the seen bit
set twice while A is coming up. A takes the first, goes up and sends its
restore end marker, which B accepts and acknowledges. A's core is then reset,
and the second link start and the ack are still on the link. A in DOWN takes
the old link start as the answer to its new one and goes up at once, so it
never sends a link start with the seen bit clear and B never learns of the
restart. B's old ack 0 then acknowledges A's new end marker, which A has not
sent yet. A's directory is never restored.

The fix is that a side drops every link start with the seen bit set for the
first ``RESEND_INTERVAL`` after it enters DOWN. A model in which a side goes up
on any link start, without the seen bit, fails the same way within 11,757
states, and one without the drop within 8,948 states.

Lost mark cleared too early
---------------------------

Case ``murphi_lost_mark.txt``. A side whose directory was lost applies restore
records only while its directory is marked lost. If the mark is cleared when
the link comes up, the partner's restore records, which always arrive after
that, are dropped. A's local directory stays empty although its host was told
that key 0 was stored, and the check after the restore fails within 1,405,582
states. The mark must stay set until the partner's restore end marker has
been accepted.

Restore walk against the partner's resync
-----------------------------------------

Case ``murphi_restore_resync_race.txt``. When the survivor's resync started as
soon as its own restore had been sent, its resync records reached the
restarted side's mirror while that side was still walking the mirror for its
own restore. The restarted side sent the survivor's entries back as restore
records, which the survivor applied to its own local directory. The fix is
that a side starts its resync only after it has accepted the partner's restore
end marker, and that a side whose directory survived drops restore records.

Mirror kept through maintenance
-------------------------------

Case ``murphi_maintenance_stale_mirror.txt``. B enters maintenance while its
mirror holds key 0 and A's invalidate of key 0 is still on the link, so the
invalidate is dropped. B leaves maintenance without BIST, keeps its
directories and sends its link start with the kept bit set. A keeps its
invalidate outstanding instead of answering it peer reset, and B keeps its
expected sequence. B's restore walk sends the stale key 0 back to A, which
drops it because its directory survived. A's replay then sends the invalidate
again with its own sequence, so B's mirror matches A's local directory after
the resync. If A answered the invalidate peer reset, B's mirror would keep
key 0 and differ from A's empty local directory at quiescence.

Second restart inside the restore
---------------------------------

Case ``murphi_second_restart_restore.txt``. A inserts key 0, which B mirrors
and acknowledges. A's core is reset, and B's restore sends key 0. A's core is
reset again before its resync has sent key 0 back, so B's next restore must
send key 0 again. This holds because no restore walk removes anything from its
own mirror. A walk that emptied each way as it sent it would leave B's second
restore with only its end marker, and A's directory would never be restored.

Partner reset after maintenance
-------------------------------

Case ``murphi_partner_reset_after_maintenance.txt``. B inserts key 0 while its
restore end marker is still outstanding. A accepts the end marker, finishes its
resync and enters maintenance, so it drops B's insert. A leaves maintenance
without BIST, and B takes A's link start while up. B's core is then reset
before A's mirror holds key 0, and B's restore comes from that mirror. The
partner restart with the kept bit set therefore keeps B's insert outstanding,
and B's host gets no response for it before A has accepted it. If B answered
the insert peer reset, its host would have been told that key 0 was stored,
and the restored directory would not hold it. A copy of the fourth run in
which every link start carries the kept bit clear fails the check after the
restore within 1,633,664 states.

BIST of other slices
--------------------

Case ``murphi_partial_bist_stale_mirror.txt``. A inserts key 0 and then
invalidates it. B mirrors the insert, enters maintenance and drops the
invalidate. B then runs a BIST of slices that do not hold key 0, so its
directory is marked lost while key 0 stays in its mirror. Because the kept bit
survives a BIST, B's link start carries it, A keeps the invalidate outstanding
and replays it into B's mirror, and the mirrors match at quiescence. A copy of
``wcd_link_two_updates`` without core resets, in which a BIST clears the kept
bit and the expected sequence, fails "mirrors equal the partner directories at
quiescence" within 4,100,269 states: A answers the invalidate peer reset, and
B's mirror keeps key 0 after both resyncs.

Full bucket after a BIST
------------------------

Case ``murphi_bist_full_bucket.txt``, in ``wcd_link_full_bucket``. A inserts
key 0, which fills its bucket, and then key 1, which finds the bucket full. B
mirrors the first insert, enters maintenance, drops the second and runs a BIST
of the bucket's slice. A replays the insert of key 1 once the link is up. If
B's emptied mirror applied it, key 1 would be stored there and A's resync
insert of key 0 would find the bucket full, so B's mirror would hold key 1
while A holds key 0. A slice that a core reset or BIST emptied therefore takes
no mirror update until the partner's end marker. A copy of the run without
that rule fails "mirrors equal the partner directories at quiescence" within
2,365,482 states.

Second review's cases
---------------------

The protocol holds all three cases. Each was also put back into a copy of the
model to show that the model finds it. Such copies are made under
``build/model/`` and are not kept.

==============================================  ==================================  ==========================================
Case and the rule taken out                     Result                              Case file
==============================================  ==================================  ==========================================
1, one lost link start. A side in SEEN          liveness violated. A's core is      ``murphi_lost_handshake_flit.txt``
ignores flits other than link starts            reset, B answers, A goes up and
                                                its one link start with the seen
                                                bit set is lost, so B stays in
                                                SEEN
2, replay before the log write. A replay does   accepted record differs from the    ``murphi_replay_before_log_write.txt``
not wait for the completion                     one dispatched, within 756 states
3, restart restore. The survivor clears its     restored directory differs from     ``murphi_restart_restore.txt``
mirror instead of restoring it                  the acknowledged one, within
                                                346,549 states
==============================================  ==================================  ==========================================

Decisions made in the model
===========================

* A commit entry that is answered with peer reset stays in the table until
  its completion has returned from the slice, so that a late completion never
  lands on a reused commit index.
* Acks are taken from idle, record and resend request flits only. The ack
  field of a link start is ignored, because a side in DOWN has no expected
  sequence.
* A side in SEEN that goes up on a link start with the seen bit set keeps the
  expected sequence that it took from the partner's link start with the seen
  bit clear.
* Leaving maintenance does not restart the numbering. After a restart with
  the kept bit set, both sides keep their expected sequences.
* Only a core reset clears the kept bit. A BIST marks the directory lost and
  empties only the tested slices, while the untested slices' mirror still
  needs the records dropped in maintenance, so the partner must replay them.
* A link start carries the next sequence to be dispatched, not the first
  record not yet sent. A side that goes to SEEN on a link start with the kept
  bit set may still hold a dispatched end marker that was never sent. That
  marker then lies before the sequence that the partner takes as its start,
  and the partner does not count it as the end of the new restore.
* The start sequence for the end marker check is recorded at every link start
  taken: with the seen bit clear in DOWN, SEEN or UP, and with the seen bit set
  in DOWN.
