=========================
Almond-WCD specification
=========================

Design
======

Almond-WCD is the mirrored write-cache directory of a dual-controller storage
array. Each controller keeps a directory of the blocks in its write cache and a
mirror of its partner's directory. The host changes the local directory one
entry at a time. Every change is also streamed to the partner, which applies it
to its mirror, and the host is answered only once the partner has accepted the
change. If one controller loses its directory, the partner's mirror holds a copy
from which it is restored.

The block is built in ASAP7 at 850 MHz as one top level, ``almond_wcd``, and a
partition, ``wcd_slice``, which is hardened once and placed eight times
(``u_slice_0`` to ``u_slice_7``). The top numbers each host update, hashes its
key to one slice, sends it to the partner and holds the host's answer until the
partner acknowledges it. Each slice holds one eighth of both directories.

You will find the ports, handshakes and registers in the document "Almond-WCD
interface". This document gives the rules behind them and derives the sizes,
margins and floorplan.

Top units
---------

=======================  ==========================================================
Unit                     Function
=======================  ==========================================================
``wcd_host_if``          Command skid buffer, command check, response register
``wcd_dispatch``         Sequence numbers, hash, commit allocation, slice credits
                         and outstanding counts, local update broadcast
``wcd_commit_table``     ``COMMIT_DEPTH`` entries indexed by sequence number.
                         Releases responses in order, detects missing acks
``wcd_replay``           Reads unacknowledged records back from the slice logs
``wcd_request_arbiter``  Log reads of the replay and walk requests to the slices
``wcd_resync``           Restore and resync walks after the link comes up
``wcd_peer_tx``          Transmit arbitration, flit assembly, CRC generator
``wcd_peer_rx``          CRC check, in-order acceptance, resend requests, acks,
                         mirror dispatch
``wcd_regs``             Register port on ``mgmt_clk``
``wcd_cdc_*``            Crossings between ``mgmt_clk`` and ``core_clk``
=======================  ==========================================================

Slice units
-----------

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
``wcd_update_fifo``    Local and mirror update queues, 8 entries each, with
                       credits returned to the top
``wcd_window``         Local and mirror write-back windows, ``WINDOW_DEPTH``
                       buckets each
``wcd_log``            Replay log, one 64 x 64 register file
``wcd_mbist``          March C- on the five macros, and the bank clear
``wcd_slice``          Port registers, completions, log read and walk beats
=====================  ==========================================================

The SRAMs, clock gates and synchronizers are reached only through the wrappers
``wcd_sram_256x128`` (``fakeram_256x128``), ``wcd_log_64x64``
(``fakeregfile_64x64``), ``wcd_clock_gate`` (``ICGx1_ASAP7_75t_L``) and
``wcd_sync`` (two flip-flops).

Formats
=======

Entry and key
-------------

=============  ========  =====================================================
Field          Bits      Notes
=============  ========  =====================================================
volume         [63:50]
block          [49:18]
cache slot     [17:4]
state          [3:0]     0 marks an empty way
=============  ========  =====================================================

The key is ``entry[63:18]`` (46 bits, volume and block). Its 12-bit hash is the
XOR fold ``key[11:0] ^ key[23:12] ^ key[35:24] ^ {2'b00, key[45:36]}``. Hash
bits [2:0] select the slice and bits [11:3] the bucket, so each slice holds 512
buckets per side. Bucket bit 0 selects one of the side's two banks and bits
[8:1] the row. A row holds one bucket, with way 0 in bits [63:0] and way 1 in
bits [127:64]. An empty way is all zero.

Host command and response
-------------------------

=============  ==========  =================================================
Field          Bits        Notes
=============  ==========  =================================================
op             [127:126]   1 insert, 2 modify, 3 invalidate
tag            [125:110]   returned in the response
reserved       [109:64]    must be zero
entry          [63:0]
=============  ==========  =================================================

=============  ==========  =================================================
Field          Bits        Notes
=============  ==========  =================================================
tag            [31:16]     from the command
status         [15:12]     see below
sequence       [11:0]      low 12 bits of the command's sequence number
=============  ==========  =================================================

======  ============  ===========================================================
Code    Status        Meaning
======  ============  ===========================================================
0       stored        insert of a new key into a free way
1       updated       insert or modify of a key that is present
2       removed       invalidate of a key that is present
3       absent        modify or invalidate of a missing key
4       full          insert of a new key into a bucket with both ways taken,
                      nothing stored
5       malformed     command rejected by the check, directory unchanged
6       peer reset    the partner lost its state in a restart before it
                      acknowledged the update
======  ============  ===========================================================

Peer flit
---------

=============  ==========  =================================================
Field          Bits        Notes
=============  ==========  =================================================
kind           [143:142]   0 idle, 1 record, 2 resend request, 3 link start
op             [141:140]   record op, or the seen bit in op[0] and the kept
                           bit in op[1] of a link start
sequence       [139:108]   32-bit sequence number
entry          [107:44]
ack            [43:32]     low 12 bits of the highest partner sequence
                           accepted in order
CRC            [31:0]      CRC-32 over bits [143:32]
=============  ==========  =================================================

=================  =======  ========================  =========  ===========
Kind               op       sequence                  entry      ack
=================  =======  ========================  =========  ===========
0 idle             0        0                         0          current
1 record           0 to 3   record                    record     current
2 resend request   0        first sequence wanted     0          current
3 link start       kept,    sender's next sequence    0          0, ignored
                   seen
=================  =======  ========================  =========  ===========

The CRC is CRC-32/BZIP2: polynomial ``04C11DB7``, preset ``FFFFFFFF``, no
reflection and a final inversion, taken over the 112 bits from bit 143 down to
bit 32. It equals the CRC-32/BZIP2 of the 14 bytes ``flit[143:136]`` to
``flit[39:32]``. A flit whose bits [143:32] are all zero has the CRC
``E39EDD8B``, and a link start with the seen bit clear and sequence 0 has
``383A5BB5``. The function ``flit_crc`` in ``wcd_pkg`` computes it.

A record with op 0 is one of three kinds, told apart by its entry.

=========================================  ==================================
Entry of an op 0 record                     Meaning at the receiver
=========================================  ==================================
all zero                                    malformed placeholder, dropped
``RESTORE_END`` (``FFFF_FFFF_FFFF_FFF0``)   end of the sender's restore
state nonzero                               restore record, inserted into the
                                            local directory
anything else                               treated as a malformed placeholder
=========================================  ==================================

Every op 0 record is acknowledged like any other record.

Directory
=========

Update rules
------------

The local and the mirror directory follow the same rules. A way matches an
update when its state is nonzero and its key equals the update's key, and two
ways of one bucket never match the same key.

============  ==============================  ===========================  =========
Op            Bucket                          Directory change             Status
============  ==============================  ===========================  =========
insert        a way matches                   entry written into that way  updated
insert        no match, a way is free         entry written into the free  stored
                                              way, way 0 first
insert        no match, both ways taken       none                         full
modify        a way matches                   entry written into that way  updated
modify        no match                        none                         absent
invalidate    a way matches                   the way becomes all zero     removed
invalidate    no match                        none                         absent
============  ==============================  ===========================  =========

An invalidate ignores the cache slot and state of its entry. Updates of one
side are applied as if one at a time in sequence order, whatever the window
does underneath, so every status is the one that a sequential model gives.

Window
------

Each side of a slice has a window of ``WINDOW_DEPTH`` buckets in front of its
two banks, used as a write-back cache. An update whose bucket is in the window
is applied there in one cycle, so updates to the same block merge in sequence
order and the bank sees a single write. A miss allocates an entry and reads the
bank, and the two-way tag compare is done in the cycle the read data arrives.
An update behind a miss on the same bucket waits for that read. Dirty entries
are written back when their bank is idle or an entry is needed, and a bucket
that has been evicted is read again only after its write-back. A directory walk
sees the window's copy of a bucket ahead of the bank's.

Malformed commands
------------------

``wcd_host_if`` rejects a command with op 0, a nonzero reserved field, or an
insert or modify whose state is 0. A rejected command still takes a sequence
number and a commit entry and is logged. It is sent to the partner as a record
with op 0 and an all-zero entry, which the partner acknowledges and drops. Its
response has status malformed and comes out in sequence order with the others.
The log write goes to the slice that the hash of the command's own entry
selects.

Sequence numbers and responses
------------------------------

Each side numbers its records from 0 after a core reset, modulo 2^32. Every
record takes the next number and the commit entry at ``sequence mod
COMMIT_DEPTH``: host updates, malformed placeholders, restore records, the
restore end marker and resync records. Only host commands give responses, so
the response sequence numbers skip the internal records. After a bring-up of
both sides, the end marker takes sequence 0 and the first host command gets 1.
Leaving maintenance does not restart the numbering.

A response is released when the entry's local status has come back from its
slice and the partner has acknowledged the record. Responses leave in sequence
order, one per host command, at most one per cycle. Commands that are
outstanding when this side's core is reset get no response, and the host must
treat their outcome as unknown.

A slice applies each local update, writes it into its log and then returns a
completion with the commit index and status. The log write always comes before
the completion of the same update. Completions from one slice may come in any
order.

Link protocol
=============

Records and acknowledgments
---------------------------

Each accepted host command becomes one record. It is sent from the top in the
cycle after dispatch, through a short record queue in ``wcd_peer_tx``, and is
logged in its slice at the same time. Dispatch stalls when that queue is full.

The receiver keeps an expected sequence. A CRC-good record is handled by its
distance ``d = (sequence - expected) mod 2^32``.

=================  ============================================================
Distance           Action
=================  ============================================================
d = 0              accepted: ops 1 to 3 go to the mirror of the slice that the
                   hash selects, op 0 as in the table above, and the expected
                   sequence increments
0 < d < 2^31       a gap: dropped, and a resend request for the expected
                   sequence is sent
d >= 2^31          a duplicate: dropped, and an ack-only flit is scheduled
=================  ============================================================

A flit with a bad CRC is dropped and counted. The ack field of every idle,
record and resend request flit sent is ``(expected - 1) mod 4096``. An ack
value ``A`` received acknowledges every outstanding sequence ``s`` with
``(A - s) mod 4096 < COMMIT_DEPTH``. Acks are taken from every CRC-good idle,
record and resend request flit once the link is up.

An ack-only flit (kind 0) is sent when nothing else is pending and either the
ack value has changed since the last flit sent or a duplicate was received.
Otherwise ``peer_tx_valid`` stays low.

Transmit arbitration
--------------------

When more than one flit is ready, ``wcd_peer_tx`` sends them in this order of
priority:

#. resend request
#. link start
#. replay
#. restore, resync or new record, in sequence order
#. ack only

Gaps, resend requests and replay
--------------------------------

A gap stays open until the expected record arrives. While it is open the
receiver repeats its resend request every ``RESEND_INTERVAL`` + 1 cycles while
``peer_tx_ready`` is high, so a lost resend request costs at most one interval.

A sender starts a replay when it receives a resend request, or when the head of
its commit table (the oldest record sent and not yet acknowledged) has waited
``ACK_TIMEOUT`` cycles. That wait restarts whenever the head changes or the
head record is sent again. The wait is held while a replay runs and starts when
it ends. A replay re-sends every record from the oldest unacknowledged one
through the newest one sent, reading each entry back from its slice's log. The
top tracks each slice's log pointer, so it knows every record's slot and no log
index crosses the slice boundary. A replayed record keeps its sequence and op
and gets a fresh CRC. The receiver drops what it already has.

On an idle link, counted at the ports, the first replayed record leaves
``peer_tx`` 15 cycles after the head's ``ACK_TIMEOUT`` (17 with
``ARM_STAGES`` = 1), and 21 cycles (23) after a resend request is taken at
``peer_rx`` when the acks before the lost record arrived long before. Each
acknowledged entry that the ack walk below has not yet passed adds 2 cycles,
so a lost record at the end of a burst whose acks are still arriving leaves
after about 33 cycles (35). The replay then sends one record every 14 cycles
(16).

These rules hold during a replay:

* Replayed records leave in increasing sequence order.
* A record is read from the log only after its completion has returned to the
  commit table. Because the log write comes first, the slot then holds the
  record and never an older one.
* Dispatch of new records pauses while a replay runs, so no record newer than
  the replay's last one is sent until the replay has finished. Records already
  in the transmit pipeline when the replay starts are sent before it and are
  included in it.
* A resend request received during a replay restarts the replay from the
  oldest unacknowledged record, after the record in progress has been sent.
* A replay may start during a restore or resync walk. The walk then keeps the
  way that it holds, and the replay's log reads go ahead of the walk's
  requests. A slice is held only while the beats of a request are in flight,
  and the replay has its own response register, so a walk response that waits
  to be taken never blocks a replay read. A replay read does wait for a walk
  request already granted to its slice, until the slice has scanned its
  buckets to the next valid way. The scan keeps at most three bucket peeks in
  flight and each takes four cycles, so it covers three buckets every four
  cycles. A walk request that scans all 512 buckets peeks for about 683
  cycles, and with its request and its four beats holds its slice for about
  695 cycles from its grant to its last beat (697 with ``ARM_STAGES`` = 1). A
  replay read that reaches the slice just after that grant waits for all of
  it, and the first replayed record then leaves ``peer_tx`` up to about 715
  cycles (720) after the resend request, against 21 (23) without the wait. A
  restart that keeps records outstanding usually meets this wait in part or
  in full, because with the kept bit its replay starts while the restore
  walk's first requests scan their slices, and a slice whose mirror bank holds
  no way is scanned to its end.

The replay starts at the oldest unacknowledged record even when acknowledged
entries ahead of it still wait for the response port. A walk over the commit
table, one entry a cycle behind the acks, counts each slice's acknowledged
entries, so the replay knows every slice's log slot at once.

Link start
----------

Each side is in one of three link states: DOWN, SEEN and UP. A link start flit
carries the sender's next sequence (the next one to be dispatched, which can be
ahead of the records sent), the seen bit, which tells that the sender has
received the partner's link start, and the kept bit. The kept bit is set
when the sender's expected sequence survived since it was last UP, so that the
partner can replay the records that the sender dropped. Only a core reset
clears it, and entering UP sets it. A side that leaves maintenance therefore
sends kept 1, with or without BIST. What a BIST erased is refilled by the
restore and the resync (see Partner restart, restore and resync).

=======  ===================================  =================================
State    Sends                                On a CRC-good flit received
=======  ===================================  =================================
DOWN     link start, seen 0, at once and      link start: the expected sequence
         every ``RESEND_INTERVAL`` + 2        is taken from it. Seen 1 goes to
         cycles                               UP and sends one link start with
                                              seen 1, seen 0 goes to SEEN.
                                              Other kinds are dropped.
SEEN     link start, seen 1, at once and      link start seen 0: the expected
         every ``RESEND_INTERVAL`` + 2        sequence is taken again. Link
         cycles                               start seen 1, or a flit of any
                                              other kind: goes to UP, and that
                                              flit is then handled as in UP.
UP       records, resend requests, acks       as described above. Link start
                                              seen 1 is ignored, link start
                                              seen 0 is a partner restart.
=======  ===================================  =================================

A side whose own kept bit is set keeps its expected sequence when it takes a
link start with the kept bit set. The partner's records that it has not
accepted are then sent again by the partner's replay, so the numbering must go
on where it stopped. In every other case the expected sequence is taken from
the link start. The side also keeps the sequence of the last link start that it
took in DOWN or SEEN, or as a partner restart in UP, whether or not it took the
expected sequence from it (see Partner restart, restore and resync).

A side enters DOWN when its core leaves reset and its banks have been cleared,
and when it leaves maintenance. For the first ``RESEND_INTERVAL`` cycles in
DOWN, a received link start with seen 1 is dropped. It can only be an answer
sent before the restart, still in flight on the link, and taking it would let
the side come up without the partner ever learning of the restart. The
partner's answer to the new link start arrives after that interval, because the
partner repeats it every ``RESEND_INTERVAL`` + 2 cycles. ``RESEND_INTERVAL``
must therefore exceed the link's round trip. Because any CRC-good flit moves a
side from SEEN to UP, the loss of one flit never leaves the link down. If the
last link start with seen 1 is lost, the side still in SEEN keeps sending link
starts and goes up on the partner's next idle, record or resend request. The
partner always sends at least its restore end marker, and replays it after
``ACK_TIMEOUT`` if it is not acknowledged.

``host_cmd_ready`` stays low until the link is up and the restore described
below has finished.

Partner restart, restore and resync
-----------------------------------

A side that is UP and receives a link start with the seen bit clear knows that
its partner restarted. It then does the following:

#. if the kept bit is clear, marks every commit entry whose record the partner
   has not acknowledged as acknowledged with status peer reset, so that the
   host commands among them are answered in sequence order once their
   completions are in, and the internal records are dropped. If the kept bit is
   set, those entries stay outstanding.
#. drops any pending replay
#. goes to SEEN and answers the handshake

A side in SEEN that still holds such outstanding entries and receives a link
start with seen 0 and kept 0 marks them peer reset then, because the partner
has lost its state after all.

With the kept bit set, the partner's expected sequence survived the restart.
Its mirror differs from this side's directory only in the records that it
dropped while it was away, which are exactly the outstanding entries, and in
the slices that a BIST cleared. After the link is up, the partner's resend
request for the gap, or the head's ``ACK_TIMEOUT``, starts a replay that sends
the outstanding records again with their own sequence numbers. The partner
applies them in order, and their commands are answered with their real status
once acknowledged. The resync that follows refills the cleared slices, so each
side keeps a whole copy of the other's directory through every restart.

A side that leaves a core reset, or accepts a BIST start of at least one
slice, marks its own directory as lost until it has accepted the partner's
restore end marker, which follows
the last restore record that can refill it. Every time a side enters UP it runs these
steps, in this order and ahead of any host command:

#. Restore. It sends ``REQ_REWIND`` to every slice, walks every slice's mirror
   directory and sends each valid way as a restore record (op 0 with that
   entry). The walk ends with one restore end marker. Both kinds take sequence
   numbers and commit entries and are logged in the slice that the entry's hash
   selects, so they can be replayed.
#. Resync. Once its own restore is dispatched and the partner's restore end
   marker has been accepted, it sends ``REQ_REWIND`` to every slice, walks every
   slice's local directory and sends each valid way as an insert record through
   the normal path. The slice rewrites the way (status updated) and logs it. A
   full directory gives 8,192 resync records (8 slices x 512 buckets x 2 ways).
#. Host commands are accepted once its own resync has been dispatched.

A restore record received is applied to the local directory as an insert
(``loc_restore`` = 1), with no log write, no completion and no response, but
only by a side whose directory is marked lost. A side whose directory survived
acknowledges restore records and drops them, because its own directory is
newer than any copy the partner holds.

The mirror slices that a core reset or a BIST emptied take none of the
partner's updates until the partner's restore end marker has been accepted.
Those records are accepted, acknowledged and dropped, because the resync that
follows the marker rewrites the whole mirror. Applying them would be wrong,
since a replayed insert that found its bucket full at the partner would be
stored in the emptied bucket and keep a way of the resync out.

After a restart with the kept bit set, the records sent again can include a
restore end marker of an earlier handshake. A side therefore takes a restore
end marker as the partner's only when its sequence is at or after the sequence
of the last link start that it took, that is when ``(sequence - start)
mod 2^32 < 2^31``. An earlier marker is accepted and acknowledged, and changes
nothing else.

The outcome is the same for every way the link can come up:

* After a core reset of one side, the partner's restore refills its local
  directory, and each side's resync refills the other's mirror.
* After one side leaves maintenance without BIST, neither directory was lost.
  The partner's records that were dropped meanwhile are replayed into that
  side's mirror, and both resyncs rewrite each mirror way with the same entry.
* After one side leaves maintenance with a BIST of some or all slices, the
  partner's records that were dropped meanwhile are replayed into that side's
  mirror as without BIST. The partner's restore refills the local directory of
  the tested slices and rewrites the other slices' ways with the entries that
  they already hold, and the partner's resync refills the tested slices'
  mirror.
* After a bring-up of both sides both mirrors are empty, so each side sends
  only its end marker and nothing else.

A second restart of either side inside the restore or resync is restored from
the other side's mirror in the same way, because no walk empties a mirror. A
mirror slice that a core reset or BIST emptied, however, holds nothing until
the partner's resync has refilled it, and the partner's own directory is then
the only copy of those entries. A core reset or BIST of the partner in that
window loses them. The window ends when this side has accepted the partner's
resync. The partner's ``STATUS`` [5] reads 0 once its resync has been
dispatched, one link round trip earlier.

While a walk waits for a slice to answer its rewind, the partner's updates to
that slice are held at ``peer_rx``, because a slice answers a rewind only when
both its update queues are empty and both windows are idle.

At a partner restart with the kept bit clear, every command whose record the
partner has not acknowledged is answered peer reset, and the others keep their
status. A peer reset status means that the command was carried out on the
local directory and its outcome is not reported. The resync that follows
mirrors the local directory again. A peer reset response is released only after the record's
completion has returned from its slice, so a late completion can never land on
a reused commit entry.

Maintenance and BIST
====================

Writing 1 to the maintenance request in ``CONTROL`` stops host commands at
once. When the commit table is empty the side enters maintenance. Its link goes
DOWN without sending anything, and every flit received is taken and dropped.
Responses whose entries have been released may still wait at a stalled response
port, and commands may still wait in the input stages. Those commands are
dispatched once the side is back in service. If the partner never acknowledges
the outstanding records, the side never enters maintenance, and only a core
reset ends the wait. A core that leaves reset with the maintenance request
already set enters maintenance at once, which is the way to run BIST at
bring-up.

Memory BIST is started per slice by writing a slice mask to ``BIST_START``. It
starts only in maintenance with the core out of reset and no BIST running. A
write at any other time is refused, sets ``ERROR[0]`` and starts nothing. Each
selected slice runs March C- (10 operations per address) on its four banks and
its log, in parallel, with all-zero and all-one data backgrounds. The banks
take 2,560 cycles. The slice then clears its four banks, which takes 256 cycles,
and reports done and a fail bit per macro, about 2,820 cycles after the start.
BIST erases the directory, the mirror and the log of the selected slices, and
the other slices keep theirs. A write of mask 0 in maintenance is accepted,
starts nothing and marks nothing lost.

Writing 0 to the maintenance request leaves maintenance once any running BIST
has finished. The side goes to DOWN and brings the link up as after a core
reset, but with the kept bit set, so the partner replays the records that were
dropped while the side was away. A BIST of any slice marks the whole directory
lost, so the partner's restore refills the tested slices, and the partner's
resync refills their mirror. Without BIST the directories are kept.

Clocks and modes
================

==============  =======  ========  ==========================================
Clock           Mode     Period    Notes
==============  =======  ========  ==========================================
``core_clk``    func     1.176 ns  top and slices, 850 MHz
``mgmt_clk``    func     10 ns     register block only, asynchronous to
                                   ``core_clk``
``core_clk``    shift    10 ns     ``scan_en`` = 1
``mgmt_clk``    shift    10 ns     ``scan_en`` = 1
==============  =======  ========  ==========================================

Every clock in every mode has a setup uncertainty of 35 ps and a hold
uncertainty of 8 ps. Setup is signed off at SS (0.63 V, 100 C) and hold at FF,
both with 5% OCV. The SRAM and register file views are characterized at the
typical corner only, so their cell delays get a 10% derate in place of 5%, and
every figure that rests on them is an estimate.

The two clocks only meet in ``wcd_cdc_*``, through ``wcd_sync`` and a toggle
handshake per crossing. Register reads are served from ``mgmt_clk`` copies and
never wait for the core. Clock gating is in the RTL, through ``wcd_clock_gate``
on every register group with an enable. The gate's test enable is tied to
``scan_en``, so every gated flop shifts.

Top clock tree
--------------

The top's ``core_clk`` tree serves four classes of sink. Their targets are
set against the mean arrival of the top's own registers, because the port
budgets count from that mean and sign-off holds every port register to within
5% of the period (58.8 ps) of it at every corner.

============================  =======  =============================================
Sink class                    Count    Target at SS and FF
============================  =======  =============================================
slice clock pins              8        pin plus the slice's mean internal latency
                                       within 50 ps of the mean, the error split
                                       equally between SS and FF
port registers                459      within 40 ps of the mean, each group
registers under clock gates   6,583    in 288 groups, balanced by the tree builder
free registers                1,116    no group more than 30 ps after the mean at FF
============================  =======  =============================================

The mean latency of the top's registers at SS must not exceed 700 ps.

Structure
~~~~~~~~~

The tree is built from the ``core_clk`` pin on the south edge under region C.
A root buffer at the pin drives a common trunk, the register tree of region C
and the host column hangs at the trunk's end, and every slice and every group
of registers outside that area is fed from a tap on the trunk.

.. code-block:: text

   core_clk pin ── root ── trunk stage 1 ── ... ── trunk stage N ── register tree (region C, host column)
                    │           │
                    │           └ feed of a nearer slice or outlying group ── delay cells ── pin
                    └ feed u_slice_4 (620 um)

1. The slice clock pins, and the sinks west of region C or east of the host
   column (the peer port column, the registers along the lanes), are taken
   off the tree before it is built. The tree builder spans one tree over all
   its sinks and balances them to the farthest, so these few sinks would
   stretch it to an average of 617 um of wire a sink. The tree builder then
   builds the register tree of region C and the host column alone, in SLVT.
   Clock gates are clustered within 50 um, because wider clusters left
   unbuffered leaf wires of 300 um.
2. Every clock wire over 120 um gets repeaters.
3. The outlying sinks are grouped in clusters of 60 um, each with a leaf
   buffer. A clock gate among them gets a driver and a buffer for every 16
   registers below it, since the tree builder never saw its gated net.
4. Each slice pin and each cluster's leaf buffer is fed from the root through
   SLVT BUFx16f repeaters every 120 um, north through region C and along the
   repeater lanes, or west along the peer lane for the peer column.
5. The trunk is sized so that the register tree meets the latest feed: the
   count of trunk stages splits that feed's error between SS and FF. Trunk
   stages are the feeds' cell and alternate between two spots 100 um apart,
   so that each drives as much wire as a feed repeater and the trunk scales
   with the feeds between corners. The latest feed taps the root.
6. Each other feed taps the latest trunk stage that leaves it early, or at
   most a third of a stage late, and delay cells at its pin close the rest.
   A tap moves a feed by a whole stage, so rounding to the nearest stage let
   a slice swing between two taps from one pass to the next. The clusters are
   trimmed before the slices, because their registers count in the mean.
   Arrivals are compared at their nominal value (the derated late arrival
   divided by 1.05, the early one by 0.95), since the slices' internal
   latency from their views carries no derate.
7. Each group of registers that arrives more than 30 ps after the mean at FF
   is driven through repeaters from an earlier net of the tree, and each
   group of port registers more than 20 ps before the mean is delayed at its
   gate or leaf buffer toward the mean.
8. The scan chains are reordered so that neighbours share a clock leaf,
   lockup latches go on the shift paths between leaves that still read under
   10 ps of hold, and setup (to 40 ps) and hold are then repaired at SS and FF
   on the built tree. Global routing repairs setup only, and the ECO repairs
   hold on the extracted wires.

Latency
~~~~~~~

The farthest slice pin (``u_slice_4``) is about 620 um of wire from the
``core_clk`` pin, and the slices add their own mean internal latency. The
plan estimated the feed at 0.33 ps a um at FF, scaled by 1.65 to SS. The
tree stage measured the feed as built, with estimated wires, first with the
slice views of the slice's clock tree database (cts8) and then with the
slice's final views. The final views give a slice 30 ps less latency at SS,
so the feed to ``u_slice_4`` carries a delay cell at its pin.

=====================================  ==============  ==============  ==============
Figure                                 Plan, SS / FF   Tree stage,     Tree stage,
                                       (ps)            cts8 (ps)       final views
                                                                       (ps)
=====================================  ==============  ==============  ==============
feed to ``u_slice_4``                  340 / 205       327 / 252       368 / 274
slice internal latency (mean)          300 / 180       313 / 198       282 / 168
top's registers, mean                  640 / 385       626 / 460       608 / 446
release 1.0, mean (routed)             845 / 515
=====================================  ==============  ==============  ==============

The register tree of region C alone reads 360 ps at SS and 207 ps at FF, and
six trunk stages of 52 ps (SS) and 35 ps (FF) carry the rest. The feed
scales less from FF to SS than the plan assumed (1.3 against 1.65), so FF
latency stays higher than planned.

Unshared latency and hold pessimism
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is checked at FF with a 5% derate on every clock cell and wire: the
launch clock early (0.95) and the capture clock late (1.05). Clock
reconvergence pessimism removal takes the derate off the part of the two
clock paths that they share, so the pessimism left on a path is 5% of the
launch latency below the common point plus 5% of the capture latency below
it. In release 1.0 the tree builder branched the slices and the register
groups at its root and put its balancing delay below the branch, so almost
the whole latency was unshared.

============================  ======================  ======================
Path class                    Release 1.0, unshared   Plan, unshared
                              and pessimism at FF     and pessimism at FF
============================  ======================  ======================
top to top, two gated groups  2 x 500 ps, 50 ps       2 x 210 ps, 21 ps
top to top, one gated group   2 x 60 ps, 6 ps         2 x 60 ps, 6 ps
top to slice, slice to top    515 + 515 ps, 52 ps     up to 385 + 385 ps, 39 ps
                                                      (``u_slice_4``), about
                                                      2 x 260 ps, 26 ps, for a
                                                      slice tapped mid-trunk
port group to port group      2 x 500 ps, 50 ps       2 x 210 ps, 21 ps
============================  ======================  ======================

The leaf stage below a gate is taken as 60 ps at FF. The hold cells of
release 1.0 (7,711) sat mostly on the first and last rows: 5,280 on scan
inputs and about 5,000 between two gated groups. The trunk takes about 30 ps
of pessimism off every path between gated groups, and the reordered chains
put most shift paths between neighbours on one leaf.

Port interfaces
~~~~~~~~~~~~~~~

The registers of one port interface are not all under one gate: the peer
receive port's sample registers sit under one gate, and its valid and ready
registers are free. The retap and delay steps (step 6) bring each group to
the mean, so that every interface lies within 40 ps of it and the peer port
group, in the die's south-west corner at the end of a 300 um branch from
region C, is placed at the mean and not after it.

Scan shift between leaves
~~~~~~~~~~~~~~~~~~~~~~~~~

After the reorder a chain changes leaf once per clock group it crosses. A
shift path between two leaves that still misses hold after the tree stage's
estimate can take a lockup latch (DLLx1, transparent while its clock is low)
clocked from the launching leaf. A latch is never put ahead of a
synchronizer's first stage. A latch takes 0.219 um2, as much as two delay
cells, so it goes only where the path reads under 10 ps at the tree stage and
would need three or more delay cells once routed (the routed top of release
1.0 read hold up to 30 ps worse than its tree stage).

Resets
======

``core_rst_n`` and ``mgmt_rst_n`` are active low and asynchronous at the pins.
Each passes through its own ``wcd_sync`` into its domain and through a second
one into the other domain. All logic has synchronous reset, because the ASAP7
scan flops have no asynchronous reset, and every clock gate is forced open
while its domain's reset is asserted (enable OR NOT reset), so the reset
reaches every gated register. The slices get ``rst_n`` from a register stage at
the top, plus ``ARM_STAGES`` stages (0 or 1).

Each crossing holds both its sides in reset while either synchronized reset is
asserted, and passes no new request until both sides have left reset. A reset
of one domain therefore clears both sides of every crossing, and no request can
be repeated or lost across it.

Core reset alone
----------------

* Every core register, the top's core logic and all eight slices are reset.
  The commit table is emptied, and its outstanding commands get no response.
* Each slice clears its four banks (256 cycles, ``clear_busy`` high). The logs
  are not cleared.
* The link goes DOWN once the clear has finished, and the partner's restore
  refills this side's directory when the link is up again.
* The registers keep their values. Their core copies are sent again once the
  core has left reset, and core status and counters read 0 until then.

Management reset alone
----------------------

* The registers return to their reset values, and so do their copies in the
  core. The maintenance request falls to 0, ``RESEND_INTERVAL`` returns to 256
  and ``ACK_TIMEOUT`` to 2048. The snapshots of core status and counters are
  cleared until the next copy arrives.
* Core traffic goes on. A running BIST finishes, and its results can be read
  once the management domain is out of reset.
* A side in maintenance leaves it when the cleared request reaches the core,
  after any running BIST, and brings the link up again.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset or clearing
its banks. During a core reset ``host_cmd_ready``, ``host_rsp_valid``,
``peer_tx_valid`` and ``peer_rx_ready`` are 0, and ``peer_rx_ready`` stays 0
while any slice has ``clear_busy`` high. During a management reset ``reg_ack``
is 0. The document "Almond-WCD interface" gives the cycle-level rules.

Minimum reset lengths
---------------------

A reset must be held long enough for every clock that it clears to sample it
and for every pipeline behind it to pass it on. Each path is counted in cycles
of its own clock. One cycle is added where the pin can change anywhere within a
period.

==========================  =====================================  ==========
Path                        Stages                                 Length
==========================  =====================================  ==========
core reset, core side       2 synchronizer, 1 slice reset stage,   5 core_clk
                            1 ``ARM_STAGES``, 1 clock gate latch
core reset, mgmt side of    2 synchronizer, 1 to clear, 1 for      4 mgmt_clk
each crossing               phase
mgmt reset, mgmt side       2 synchronizer, 1 clock gate latch,    4 mgmt_clk
                            1 for phase
mgmt reset, core side of    2 synchronizer, 1 to clear, 1 for      4 core_clk
each crossing               phase
==========================  =====================================  ==========

Each reset must therefore be held low for at least 40 ns, that is 4
``mgmt_clk`` cycles or 35 ``core_clk`` cycles (41.2 ns), whichever is longer.
34 core cycles are 39.98 ns and fall just short. The same length applies when
both resets are asserted together, and in shift mode, where both clocks run at
10 ns.

Latency
=======

The specification allows 11 cycles from the host command port to the record's
first flit at the peer port, without contention. The design uses 7 register
stages on that path.

=======  ========================================
Stage    Register
=======  ========================================
1        input register (skid buffer)
2        command check and hash
3        dispatch and commit write
4        transmit arbitration
5        CRC
6        output pipeline stage
7        output register
=======  ========================================

The latency is the number of cycles from the cycle in which ``host_cmd_valid``
and ``host_cmd_ready`` are both high to the cycle in which ``peer_tx_valid``
first carries the record, with ``peer_tx_ready`` held high. It is 7 here and
must never exceed 11. Without contention means
that no resend request, link start, replay, restore, resync or older record is
waiting, that the commit table and the slice have room, and that the link is
up. The dispatch and return buses to the slices are not on this path. The 4
spare cycles are kept for register stages on the long peer wires to the west
edge if placed timing needs them.

Throughput and commit depth
===========================

The block takes one host update per cycle when keys spread over the slices, and
sends at most one response per cycle. Each slice side has two banks, selected
by bucket bit 0, so the worst case for one side is a bank read and a write-back
on the same bank, one update every two cycles. A window hit takes one cycle. At
one update per cycle over eight slices each side of a slice sees one update in
eight cycles, well below that limit.

A commit entry is held from the dispatch cycle until its response enters the
register of the response port. Inside the two controllers that takes 18
cycles.

==========================================================  =======
Step                                                        Cycles
==========================================================  =======
dispatch and commit write                                   1
arbitration, CRC, pipeline stage and output register here   4
input register, CRC and CRC check at the partner            3
acceptance, which sets the partner's ack value              1
the partner's next flit carries the ack out                 4
input register, CRC and CRC check here                      3
ack match, and release into the response port register      2
**total inside the controllers**                            **18**
==========================================================  =======

The rest is the external round trip ``R``, the cycles a flit spends between
this side's ``peer_tx`` port and the partner's ``peer_rx`` port, and back. At
one update per cycle an entry is needed for every cycle of its life, so
``COMMIT_DEPTH`` must be at least ``18 + R``. With 128 entries the full rate
holds up to ``R`` = 110 cycles, about 130 ns. Beyond it the rate falls to
``128 / (18 + R)`` updates per cycle, for example about 0.79 at ``R`` = 144.

128 entries are what the top's estimate of 17,000 cells affords.
``COMMIT_DEPTH`` is a parameter of ``almond_wcd``, but the commit index on the
slice ports is 7 bits wide, so a deeper table also needs a new slice.

Each slice also limits its unacknowledged logged records to 64, the depth of its
log, and each of its update queues to 8 credits. Neither limit binds while
keys spread over the slices.

Sizes
=====

=======================================  ==========
Item                                     Estimate
=======================================  ==========
one slice                                23,000 cells
top logic of its own                     17,000 cells
whole block (8 x 23,000 + 17,000)        201,000 cells
macros (8 x 4 banks + 8 logs)            40
=======================================  ==========

Most of the slice is in its two windows. ``WINDOW_DEPTH`` is planned at 16 and
may be set between 8 and 24 after the trial synthesis, to come nearest 23,000
cells per slice. Throughput does not depend on it, only the reach within which
same-block updates merge. SLVT cells are at most 28% of each level's cells, and
LVT is the default flavour.

Floorplan
=========

Slice
-----

The slice is 112 x 175.5 um. Its four banks (16.72 x 84 um each) stand in one
row along the south edge as two facing pairs, local and mirror. The bank pins
are on one long side, so the west bank of each pair is mirrored (MY) and the
east bank is not, which puts both pin sides on the 22 um channel between them.
That channel holds the side's bank read and compare logic. The row is
2 x (16.72 + 22 + 16.72) = 111 um wide, which sets the slice width. The log
(8.36 x 28 um), windows, queues and port registers fill the 91 um between the
bank row and the north edge. Macros are never rotated.

The macros cover 4 x 16.72 x 84 + 8.36 x 28 = 5,852 um2. The first cut of
112 x 157 um assumed 0.15 um2 a cell. The trial synthesis at ``WINDOW_DEPTH``
14 placed 22,105 cells in 3,941 um2 (0.18 um2 a cell) with about 2,600 taps,
and the first cut came out at 59 to 60% utilization. Cells, taps and macros of
about 9,870 um2 need a core of about 18,620 um2 for 53%, which a height of
169.02 um gives at placement. That is not enough, because the clock tree, the
hold buffers on the bank and log inputs (which need 50 ps of hold) and the
repairs add about 3,200 cells after placement, and a slice of that height
routes at 55.1%. With the width fixed by the bank row at 112 um, the slice is
therefore 175.5 um high, a whole number of 0.27 um rows. Its core of
110.92 x 174.42 um holds the routed slice at 53.4%.

Every slice signal pin is on the north edge in M5. The slice routes on M1 to
M6.

Top
---

The die is 758.16 x 379.08 um with the northeast quarter
(x > 379.08, y > 189.54) notched out for the host interface engine, so the L
covers 215,552 um2. The L holds nine slots of the slice's size, three in each
quarter. Eight take slices, and the ninth, region C at the L's inner corner,
takes the top logic together with the strip under it and the host column east
of it.

The die's height sets its size. Two slices, the spine, the peer channel and two
2 um margins need 2 x 175.5 + 2 x 12 + 2 x 2 = 379 um, rounded up to a whole
number of 0.54 um row pairs, so that the notch's south edge lies on a row
boundary. Each half of the die is as wide as it is high. Across the west half
the slots need only 3 x 112 um, two 4 um gaps, a 2 um margin at the notch and
a 2 um margin at the west edge, 348 um in all. The 31 um left over form the
column along the west edge that holds the peer port registers. The east arm's
slots stand 2 um from the east edge, and the host column, 33 um wide between
region C and slice 2, holds the host port registers next to the notch's inner
corner. The floorplan script derives every slot from the slice's size, and
the document "Almond-WCD integration notes" lists them under Outline.

The spine is a 12 um channel at y 189.50 to 201.50 across the west half,
continued at y 177.54 to 189.54 along the notch's south edge over the east arm.
The peer channel is 12 um at y 2 to 14 under slices 0 and 1, from the west
edge to region C. Repeaters sit in lanes of rows along the middle of both
channels. Slices in R0 face the spine with their north edge, and the north row
faces it with its south edge because it is mirrored (MX).

The top routes signals up to M7. M7 is vertical and the only signal layer over
a slice, so every east-west route runs in the spine or the peer channel. Those
channels use the horizontal layers M4 and M6.

=======================  ================================  ===================
Pins                     Edge                              Layers
=======================  ================================  ===================
``host_cmd_*``           notch south edge, next to the     M5
                         inner corner
``host_rsp_*``           notch west edge, at the spine's   M4
                         mouth
``peer_*``               west edge, at the peer channel's  M4, M6
                         mouth
``reg_*``, clocks,       south edge, under region C        M5
resets, ``scan_*``
=======================  ================================  ===================

Channel capacity
----------------

ASAP7 has a 48 nm pitch on M4 and 64 nm on M6, so a 12 um channel has 250 M4
and 187 M6 tracks, 437 in all. West of region C the spine carries the two
update broadcasts (about 75 wires each), the log read and walk requests, the
returns of four slices (about 30 wires each) and their scan chains, about 310
wires or 71% of its tracks. The floorplan check counts the wires per channel
section against M4 and M6 alone, after the power grid, and the global-route
congestion map of the top judges. Watch the corner where the east arm's buses
and the host command wires enter region C, because both meet in the short part
of the spine next to it.

The peer link has 292 pins (two ports of 144 data bits, valid and ready). The
12 um mouth of the peer channel offers 250 slots on M4 alone, which is too few,
and 437 on M4 and M6. Those fit only if pins may sit on adjacent tracks, so the
pin placement uses a minimum distance of one track there. At two tracks the
mouth offers 218 slots.

Power
=====

M1 and M2 carry the standard cell rails. The slice has straps on M5 and M6 and
its supply pins on M6. The top adds M7 straps, which join the slice M6 straps to
M8, and an M8 and M9 mesh under the bumps. Bumps are on a 50 um pitch over the
L only, VDD and VSS alternating, and none over the notch. On the 215,552 um2
of the L that gives 81 bumps, 41 VDD and 40 VSS, and the IR analysis feeds
the grid under every bump.

The specification's limit is a static drop of 3% per rail at 1.25 times peak
power. The top's drop and the slice's add, so the budget is shared between
them. The slice's own run measured 0.40%, and the share is set from that with
room left in the slice: 0.75% for the slice and 2.25% for the top at 1.25
times peak power. Static drop is linear in current, so at 1.0 times the peak
workload's power the limits are 1.8% for the top and 0.6% for the slice. The
peak workload is the full-rate run, with host updates spread over all slices
while the partner streams at full rate. The macro models carry no power, so a
256 x 128 bank is taken at 3.2 mW and a log at 1.4 mW, 14.2 mW a slice and
113.6 mW for all 40 macros. These are estimates.

Test
====

The design has full scan with multiplexed scan flops. They are inserted after
synthesis by a project script on the database, because ``scan_replace``
crashes on ASAP7. The scan flop ``SDFHx1`` has only a QN output, so every chain
inverts at each flop. The slice has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top has four chains of its own, three on ``core_clk``
(``scan_in[34:32]``) and one on ``mgmt_clk`` (``scan_in[35]``), and brings out
every slice chain, slice ``s`` on ``scan_in[4s+3:4s]``. That makes 36 chains at
the top. The scan ports are in the RTL with their outputs tied low until the
chains are inserted. Scan shift is checked by a simulation of the final
netlist through every chain.

Memory BIST runs March C- on the five macros of each slice, started from the
register port as described under Maintenance and BIST. Its results are read per
macro. It is checked by a gate-level simulation of the final netlist.

Protocol models
===============

The link protocol and the slice window pipeline have Murphi models,
``wcd_link`` and ``wcd_window``, which are checked before the RTL of those units
is written. The document "Protocol models" describes both models, what they
cover and leave out, and the decisions and counterexamples that come from them.
Every counterexample is replayed as a testbench case.
