=====================
Almond-WCD interface
=====================

This document gives what you see at every port of ``almond_wcd`` and
``wcd_slice`` and at every register, and the outcome wherever two requests meet
on one address or resource. The formats, statuses and protocol rules are in the
document "Almond-WCD specification", under Formats, Directory and Link protocol.

Top level ports
===============

=====================  =====  ======  ==========  ==============================
Port                   Dir    Width   Clock       Description
=====================  =====  ======  ==========  ==============================
``core_clk``           in     1                   core clock
``core_rst_n``         in     1       async       core reset, active low
``mgmt_clk``           in     1                   management clock
``mgmt_rst_n``         in     1       async       management reset, active low
``host_cmd_valid``     in     1       core_clk    command valid
``host_cmd_ready``     out    1       core_clk    command ready
``host_cmd_data``      in     128     core_clk    host command
``host_rsp_valid``     out    1       core_clk    response valid
``host_rsp_ready``     in     1       core_clk    response ready
``host_rsp_data``      out    32      core_clk    host response
``peer_tx_valid``      out    1       core_clk    outgoing flit valid
``peer_tx_ready``      in     1       core_clk    outgoing flit ready
``peer_tx_data``       out    144     core_clk    outgoing flit
``peer_rx_valid``      in     1       core_clk    incoming flit valid
``peer_rx_ready``      out    1       core_clk    incoming flit ready
``peer_rx_data``       in     144     core_clk    incoming flit
``reg_req``            in     1       mgmt_clk    register request
``reg_write``          in     1       mgmt_clk    1 write, 0 read
``reg_addr``           in     8       mgmt_clk    word address
``reg_wdata``          in     32      mgmt_clk    write data
``reg_ack``            out    1       mgmt_clk    register acknowledge
``reg_rdata``          out    32      mgmt_clk    read data
``scan_en``            in     1                   scan enable, 1 in shift mode
``scan_in``            in     36                  scan chain inputs
``scan_out``           out    36                  scan chain outputs
=====================  =====  ======  ==========  ==============================

Parameters are ``COMMIT_DEPTH`` (128) and ``ARM_STAGES`` (0). Every host and
peer port is registered inside the block, and every output comes straight from
a register.

Valid and ready ports
---------------------

The host and peer ports transfer a word at a rising edge of ``core_clk`` at
which valid and ready are both high. The source holds valid high and the data
stable until the transfer. The block drives ``host_cmd_ready`` and
``peer_rx_ready`` from registers, never from the valid of the same cycle, and
may lower them at any time. A command presented in the first cycle in which
``host_cmd_ready`` is high is taken in that cycle.

Host command port
-----------------

``host_cmd_ready`` is high only when the link is up, the restore after it has
finished and no maintenance has been requested. It also falls for back-pressure:
a full commit table, a slice at its credit or log limit, a full record queue, or
a replay in progress. The host must accept a low ready in any cycle.

Host response port
------------------

Each accepted command gets exactly one response, in acceptance order, except
those outstanding at a core reset of this side, which get none. The sequence
field of consecutive responses increases modulo 4096 and skips the numbers that
internal records take. ``host_rsp_ready`` may stay low as long as the host
wants. The commit table then fills and ``host_cmd_ready`` falls. A commit entry
is freed when its response enters the response port's register, so with
``host_rsp_ready`` low the block takes 133 commands that have no response yet:
128 in the commit table, 2 responses at the port and 3 in the input stages.

Peer transmit port
------------------

``peer_tx_valid`` carries one flit at a time in the order of the transmit
arbitration and stays high, with the flit unchanged, until ``peer_tx_ready``.
It is low when there is nothing to send, during a core reset, during the bank
clear that follows it, and in maintenance.

Peer receive port
-----------------

``peer_rx_ready`` is low during a core reset and while any slice has
``clear_busy`` high (the bank clear after a reset, and BIST with its clear).
A record at the head that cannot be passed to its slice is held there, and up
to four more flits are still taken behind it, into a spare register, the CRC
stage and two port slots. ``peer_rx_ready`` stays low from the fourth until
the head moves on, and while the places fill it may fall for single cycles.
With a flit offered every cycle, four are taken and ``peer_rx_ready`` falls two
cycles after the record reaches the head. The flits behind a held record take
effect only after it: their acks and resend requests, and the acks for their
records. Otherwise a flit is taken every cycle. In DOWN and in maintenance
flits are taken and dropped.

Register port
-------------

A register access is a request held until it is acknowledged:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack`` for one cycle, one or two ``mgmt_clk`` cycles
   later. ``reg_rdata`` is valid in that cycle.
#. The requester lowers ``reg_req`` after it sees ``reg_ack``, for at least one
   cycle, before the next access.

``reg_ack`` never waits for the core domain. Addresses are word addresses.
Unlisted addresses read 0 and ignore writes, and unlisted bits read 0.

Register map
============

=========  ===================  ======  ===========  =============================
Address    Name                 Access  Reset        Fields
=========  ===================  ======  ===========  =============================
0x00       ``ID``               RO      0x5743_4401  [31:0] block identifier
0x01       ``CONTROL``          RW      0            [0] maintenance request
0x02       ``STATUS``           RO      0            [0] core out of reset,
                                                     [1] link up,
                                                     [2] maintenance,
                                                     [3] directory in service,
                                                     [4] BIST running,
                                                     [5] restore or resync running
0x03       ``BIST_START``       W       0            [7:0] slice mask. Reads the
                                                     last accepted mask. Mask 0
                                                     starts nothing
0x04       ``BIST_DONE``        RO      0            [7:0] done per slice since
                                                     the last start, [15:8] fail
                                                     per slice
0x05       ``ERROR``            RW1C    0            [0] BIST start refused
0x08-0x0F  ``BIST_RESULT0-7``   RO      0            [4:0] fail per macro of
                                                     slice 0 to 7
0x10       ``RESEND_INTERVAL``  RW      256          [15:0] interval ``N``.
                                                     Link starts repeat every
                                                     ``N`` + 2 cycles and
                                                     resend requests every
                                                     ``N`` + 1 while
                                                     ``peer_tx_ready`` is high
0x11       ``ACK_TIMEOUT``      RW      2048         [15:0] cycles before an
                                                     unacknowledged head is
                                                     replayed
0x20       ``CRC_ERRORS``       RO      0            [15:0] flits dropped for CRC
0x21       ``RESENDS_SENT``     RO      0            [15:0] resend requests,
                                                     counted when made, before
                                                     they leave ``peer_tx``
0x22       ``REPLAYS``          RO      0            [15:0] replays started
0x23       ``TIMEOUTS``         RO      0            [15:0] replays started by
                                                     timeout
0x24       ``PEER_RESTARTS``    RO      0            [15:0] partner restarts seen
=========  ===================  ======  ===========  =============================

``BIST_RESULT`` bits are 0 local bank 0, 1 local bank 1, 2 mirror bank 0, 3
mirror bank 1 and 4 log. A slice's fail bit in ``BIST_DONE`` is the OR of its
five result bits.

``REPLAYS`` counts each restart of a replay by a resend request as a replay
started. Resend requests that arrive before the replay begins count once. A
timeout that coincides with the head's ack may count in ``REPLAYS`` and
``TIMEOUTS`` without sending a record.

The counters live in the core domain, saturate at 0xFFFF and are cleared by a
core reset. The counters and ``STATUS`` bits [5:1] are copied to ``mgmt_clk``
continuously, so a read can return a value that is up to 1 us old. A change in
the core is seen by any read that starts 1 us later. ``STATUS`` [0] reads 0 for
up to 1 us after a management reset ends. Writes to ``CONTROL``,
``RESEND_INTERVAL`` and ``ACK_TIMEOUT`` take effect in the core within 1 us of
their ``reg_ack``.

``RESEND_INTERVAL`` and ``ACK_TIMEOUT`` must exceed the link round trip,
18 + ``R`` cycles (see Link round trip below). Values below 16 are outside the
verified range.

Slice ports
===========

``wcd_slice`` is seen only by the top, and by the testbench at
``dut.u_slice_0``. Every input and output is registered at the slice boundary.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Description
=====================  =====  ======  ==========================================
``core_clk``           in     1       core clock
``rst_n``              in     1       synchronous reset from the top, active low
``loc_valid``          in     1       local update, one cycle
``loc_op``             in     2       0 log only, 1 insert, 2 modify,
                                      3 invalidate
``loc_restore``        in     1       restore apply, with op insert
``loc_entry``          in     64      entry
``loc_index``          in     7       commit index, returned in the completion
``loc_credit``         out    1       one pulse per local queue entry freed
``mir_valid``          in     1       mirror update, one cycle
``mir_op``             in     2       1 insert, 2 modify, 3 invalidate
``mir_entry``          in     64      entry
``mir_credit``         out    1       one pulse per mirror queue entry freed
``cpl_valid``          out    1       completion, one cycle
``cpl_index``          out    7       commit index of the update
``cpl_status``         out    4       directory status
``req_valid``          in     1       log read or walk request, one cycle
``req_kind``           in     2       0 log read, 1 walk local, 2 walk mirror,
                                      3 rewind
``req_addr``           in     6       log slot for a log read
``beat_valid``         out    1       response beat valid
``beat_data``          out    16      response beat
``bist_start``         in     1       start BIST, one cycle
``bist_done``          out    1       BIST finished, one cycle
``bist_fail``          out    5       fail per macro
``clear_busy``         out    1       bank clear or BIST in progress
``scan_en``            in     1       scan enable
``scan_in``            in     4       scan chain inputs
``scan_out``           out    4       scan chain outputs
=====================  =====  ======  ==========================================

The parameter is ``WINDOW_DEPTH`` (14, from 8 to 24).

Local and mirror updates
------------------------

The top holds 8 credits for each of a slice's two update queues after reset and
spends one on each update. A local update with op 1 to 3 is applied to the
local directory, written into the log at the slice's log pointer (which then
increments modulo 64), and then completed with ``cpl_index`` = ``loc_index``
and the directory status. Op 0 writes the log and completes with status
malformed, without touching the banks. With ``loc_restore`` = 1 the entry is
inserted into the local directory with no log write and no completion, and the
log pointer does not move. A mirror update is applied to the mirror directory
and returns nothing but its credit.

The log write of an update always precedes its completion, so a log read issued
after the completion returns that update's entry. At most one completion leaves
per cycle, and completions may leave in any order.

Requests and beats
------------------

The top sends one request at a time to a slice and waits for its four beats
before the next. The beats carry a 64-bit entry, bits [15:0] first. They may
come in consecutive cycles or with gaps.

=====================  =========================================================
Request                Response
=====================  =========================================================
log read               the entry in log slot ``req_addr``
walk local or mirror   the next valid way of that side, in bucket order and way
                       order within a bucket, or four zero beats when the walk
                       is done. A way is read when the walk reaches it, with
                       the window's copy taking precedence over the bank's.
rewind                 waits until both update queues are empty and both windows
                       have written back every dirty entry, resets both walk
                       positions, then four zero beats
=====================  =========================================================

BIST and clear
--------------

``clear_busy`` is high while the banks are cleared after ``rst_n`` (256
cycles), while BIST runs and during the clear after it. The top sends no update
and no request while it is high. ``bist_done`` pulses once at the end of a BIST
run, at most 3,000 cycles after ``bist_start``. ``bist_fail`` holds the result
(bit order as in ``BIST_RESULT``) until the next ``bist_start``, and ``rst_n``
clears it to 0.

Ports during reset
==================

=====================  ==========================  =============================
Port                   During core reset           During management reset
=====================  ==========================  =============================
``host_cmd_ready``     0                           unchanged
``host_rsp_valid``     0                           unchanged
``peer_tx_valid``      0                           unchanged
``peer_rx_ready``      0                           unchanged
``reg_ack``            unchanged                   0
``reg_rdata``          core status and counters    0
                       read 0
=====================  ==========================  =============================

The minimum length of each reset is given in the specification, under Resets.
A core reset is over for a port when its ready or valid can next rise. For the
host and peer ports that is after the bank clear, and for the host command port
only after the link and the restore. A management reset is over for the
register port 2 or 3 ``mgmt_clk`` edges after ``mgmt_rst_n`` rises.

Where requests meet
===================

=========================================  =====================================
Case                                       Outcome
=========================================  =====================================
Same key, back to back, one side           The second sees the result of the
                                           first. Insert K, insert K give
                                           stored, updated. Insert K,
                                           invalidate K give stored, removed.
                                           Invalidate K, modify K give removed,
                                           absent.
Same bucket, different keys, back to       Ways are taken in sequence order,
back                                       way 0 first. Insert K1, K2, K3 give
                                           stored, stored, full. Then
                                           invalidate K1, insert K3 give
                                           removed, stored (way 0).
Local and mirror update to the same        Independent. The sides share no bank
bucket in one cycle                        and no window.
Window hit while the bank read of that     The update waits for the read data
bucket is outstanding                      and is applied after the earlier
                                           update. Statuses are the sequential
                                           ones, and the completion cycle is
                                           free.
Window hit while that entry is written     The update is applied to the window
back                                       copy. A later miss on the same
                                           bucket reads the bank only after the
                                           write-back, so it sees every earlier
                                           update.
Completion and ack of one entry in one     The response leaves once both are
cycle, or in either order                  in. The order is free.
Replay against new host commands           Commands are still taken until the
                                           skid buffer fills, but no new record
                                           is sent until the replay has sent
                                           its last record. Records already in
                                           the transmit pipeline go out before
                                           the replay and are part of it.
Replay against a record whose completion   The replay waits for the completion
has not returned                           before it reads that record's log
                                           slot.
Resend request received against a new      The new record waits behind the
record ready to send                       replay that the request starts.
Own resend request against a new record    The resend request is sent first.
Resend request received during a replay    The replay restarts from the oldest
                                           unacknowledged record after the
                                           record in progress.
Ack timeout during a replay                No timeout. The wait is held while
                                           a replay runs and starts when it
                                           ends.
Link start with seen 0 and kept 0 while    Partner restart. Every command
UP                                         whose record the partner has not
                                           acknowledged is answered peer
                                           reset, and the others keep their
                                           status. Responses stay in order.
Link start with seen 0 and kept 1 while    Partner restart with its state
UP                                         kept. Commands stay outstanding,
                                           their records are replayed once
                                           the link is up, and they are
                                           answered with their real status.
Link start with seen 1 while UP            Ignored.
Restore records against host commands      They never meet, because host
                                           commands wait for the partner's end
                                           marker.
Walk against updates of the walked side    A way is read when the walk reaches
                                           it. A later change to a way already
                                           walked is not returned.
Register access during core reset          Served. ``STATUS`` [0] reads 0, core
                                           status and counters read 0. Writes
                                           to ``CONTROL``, ``RESEND_INTERVAL``
                                           and ``ACK_TIMEOUT`` are kept and
                                           take effect after the reset.
Register access during management reset    Not acknowledged. A request still
                                           held when the reset ends is served
                                           then, with ``reg_ack`` at most 5
                                           ``mgmt_clk`` cycles after
                                           ``mgmt_rst_n`` rises.
Register access in the first cycle after   Served normally, one or two cycles
a reset ends                               later.
``BIST_START`` during core reset, outside  Refused. ``ERROR`` [0] reads 1
maintenance or during a running BIST       within 1 us of the refused write's
                                           ``reg_ack``, and no slice starts.
Maintenance request cleared during BIST    The side leaves maintenance when the
                                           BIST has finished.
Command in the first cycle after           Accepted in that cycle.
``host_cmd_ready`` rises
=========================================  =====================================

Link round trip
===============

With ``COMMIT_DEPTH`` = 128 the block sustains one update per cycle as long as
the external round trip ``R`` of the link is at most about 110 ``core_clk``
cycles (130 ns). ``R`` counts the cycles a flit spends outside both
controllers, from this side's ``peer_tx`` port to the partner's ``peer_rx``
port and back. Beyond that the rate is ``128 / (18 + R)`` updates per cycle.
The specification derives this under Throughput and commit depth.

The partner controller must answer link starts as described under Link start
in the specification, and must keep its own round trip within the same limit to
sustain the full rate in its direction.
