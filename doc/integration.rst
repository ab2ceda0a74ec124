============================
Almond-WCD integration notes
============================

``almond_wcd`` is delivered as one hard block, an L-shaped outline with its
northeast quarter notched out for the host interface engine. It contains eight
copies of the hardened slice ``wcd_slice``. The ports and registers are
described in the document "Almond-WCD interface", and the protocol in
"Almond-WCD specification".

Both levels pass sign-off on the 73e8aab build: SIGNOFF PASS wcd_slice and
SIGNOFF PASS almond_wcd (run record "almond_wcd: the 73e8aab build, with the
kept link start"). Every figure below comes from that build's sign-off runs,
its ECO database or its own checks, unless it names another run. The slice's
flow stages are those of the 9c7b47a build, whose slice RTL is the same. The
later 2774eeb build (run record "almond_wcd: the 2774eeb build, a BIST of some
slices") changed the top's RTL and also passes sign-off on both levels. Its
own figures are in that record and in the README, and the figures in this
document were not redone for it.

Hand-off views
==============

You build the views with ``make handoff`` from the checkout's root. The target
reads the final databases of both levels and the results of their last
sign-off runs, checks with KLayout that the top's GDS holds eight instances of
``wcd_slice`` with their wiring and cells and that no shape of the top and no
placed cell lies outside the die or in the notch, and writes ``build/handoff``. Any
missing input stops it before anything is written. Nothing in the folder is
kept in the repository.

=======================================  =====================================================
File in ``build/handoff``                Contents
=======================================  =====================================================
``MANIFEST.txt``                         path, size in bytes, sha256 and description of every
                                         file, with the sources and sign-off verdicts
``almond_wcd/almond_wcd.gds``            top layout with the eight slices merged in
``almond_wcd/almond_wcd.v``              top netlist after routing, ``wcd_slice`` as a black box
``wcd_slice/wcd_slice.v``                slice netlist after routing
``wcd_slice/wcd_slice.lef``              slice abstract
``wcd_slice/wcd_slice_slow.lib``,        slice timing at SS, TT and FF
``_typical.lib``, ``_fast.lib``
``LEVEL/LEVEL.func.sdc``,                constraints of each level, one file per mode
``LEVEL/LEVEL.shift.sdc``
``LEVEL/spef/LEVEL.SS.spef``, ``TT``,    parasitics of each level from sign-off's extraction
``FF``
``LEVEL/ir/VDD.*``, ``VSS.*``            static IR drop at the peak workload: node voltages,
                                         branch currents and summary, per rail
=======================================  =====================================================

The make variables ``TOP_HANDOFF_VARIANT`` and ``SLICE_HANDOFF_VARIANT`` (both
``eco`` by default) select the flow variant of each level.
``HANDOFF_TOP_SIGNOFF`` and ``HANDOFF_SLICE_SIGNOFF`` name the sign-off
folders, and ``HANDOFF_TOP_IR`` and ``HANDOFF_SLICE_IR`` can point a level's
IR results at a run of the ``ir`` check alone. By default the top's IR results
are those of its last sign-off run, which analyses both rails on the ECO
database with the bump map below. If you change the map, run the check
again into a folder of its own and hand that folder over:

.. code-block:: text

   signoff run signoff/almond_wcd.toml --only ir --out build/signoff/almond_wcd_ir
   make handoff HANDOFF_TOP_IR=build/signoff/almond_wcd_ir/ir

Note the following about the views:

* Each SDC file fixes ``SIGNOFF_MODE`` and then holds the level's constraints
  as sign-off reads them. They are Tcl for OpenSTA and OpenROAD, and they source
  ``/opt/signoff/sdc.tcl``, which is installed with the sign-off command. Read
  them after the netlist and the parasitics, with ``set ::clock_tree_built 1``,
  so that the port budgets count from the mean clock arrival at the registers.
  Before a clock tree they fall back to plain ``-clock``.
* ASAP7 has one extraction rule set, so the three SPEF files of a level hold the
  same extraction (the manifest gives them one sha256). The corners differ in
  their Liberty only.
* The SRAM (``fakeram_256x128``) and register file (``fakeregfile_64x64``)
  cells are empty in the GDS, because the PDK ships no layout for them.
* The top has no abstract of its own (LEF or Liberty). You integrate it from
  its GDS, its netlist and the outline and pins below.

Outline
=======

The die is 758.16 x 379.08 um. The notch takes everything east of x 379.08 um
and north of y 189.54 um, so the L covers 215,552 um2 of its 287,403 um2
bounding box. These figures and the slots below are read from the top's ECO
database of the 73e8aab build. The floorplan script (``flow/almond_wcd/outline.tcl``) derives the
outline from the slice's size of 112 x 175.5 um, with 12 um channels and 4 um
gaps between slots.

=============  =====================  ====================  ===========
Slot           x (um)                 y (um)                Orientation
=============  =====================  ====================  ===========
slice 0        33.12 to 145.12        14.00 to 189.50       R0
slice 1        149.09 to 261.09       14.00 to 189.50       R0
region C       265.08 to 377.08       14.00 to 189.50       none
slice 2        412.18 to 524.18       2.04 to 177.54        R0
slice 3        528.19 to 640.19       2.04 to 177.54        R0
slice 4        644.16 to 756.16       2.04 to 177.54        R0
slice 5        33.12 to 145.12        201.50 to 377.00      MX
slice 6        149.09 to 261.09       201.50 to 377.00      MX
slice 7        265.10 to 377.10       201.50 to 377.00      MX
=============  =====================  ====================  ===========

The spine is a 12 um channel at y 189.50 to 201.50 across the west half and at
y 177.54 to 189.54 under the notch. The peer channel runs at y 2 to 14 from the
west edge to region C.

Pins and layers
===============

Every signal pin sits on the die edge and is 0.6 um deep and 0.024 um wide
(0.032 um on M6). The coordinates are read from the top's ECO database of the
73e8aab build, and every pin shape is the same as in the 9c7b47a build.

===========================  ============================  ====================  ======
Pins                         Edge                          Span (um)             Layer
===========================  ============================  ====================  ======
``host_cmd_*`` (130)         notch south edge, y 189.54    x 379.58 to 405.91    M5
``host_rsp_*`` (34)          notch west edge, x 379.08     y 190.13 to 196.49    M4
``peer_rx_*`` (146)          west edge                     y 2.11 to 13.85       M4
``peer_tx_*`` (146)          west edge                     y 2.11 to 13.79       M6
``scan_in`` (36)             south edge                    x 275.57 to 293.35    M5
``scan_en``, resets,         south edge                    x 293.81 to 295.75    M5
clocks
``reg_*`` (75)               south edge                    x 296.21 to 334.63    M5
``scan_out`` (36)            south edge                    x 335.09 to 353.35    M5
===========================  ============================  ====================  ======

On the south edge the order from west to east is ``scan_en``, ``core_rst_n``,
``core_clk``, ``mgmt_rst_n`` and ``mgmt_clk``, at a pitch of 0.48 um.

=========  =========================================================================
Layer      Use
=========  =========================================================================
M1         cell rails
M2         cell rails and signals
M3         signals
M4         signals, the east-west routes of the top's channels, ``host_rsp_*``
           and ``peer_rx_*`` pins
M5         signals, the slice's signal pins and the top's pins on the south and
           notch south edges, supply straps in every slice, and top straps over
           region C, the two port register columns (west of slice 0 and east of
           region C) and the repeater lanes
M6         signals, the east-west routes of the top's channels, ``peer_tx_*``
           pins, the slice's supply pins (its straps), and top straps over region
           C, the two port register columns and the repeater lanes
M7         top signals (vertical, the only top signal layer over a slice) and
           supply straps of 0.544 um at a 10.8 um pitch over the whole L
M8, M9     supply mesh only, with straps of 1.8 um, M8 horizontal and M9 vertical,
           each VDD strap centred at 3.125 + 6.25k um from the south-west corner
           and each VSS strap 3.125 um further on
=========  =========================================================================

The slices route signals on M2 to M6, the top on M2 to M7.

Keep-outs
=========

Nothing of the block lies over the notch, which is blocked on M1 to M9 and for
placement inside the block, so you can use it freely. Over the L the block
uses every layer up to M9, so no chip wiring may cross it, and bumps may sit
only on the sites of the bump map below. Pins, the M8 and M9 straps and the M6
straps of the lanes and of the peer port register column reach the die edge.
In the top's ECO database of the 73e8aab build, standard cells sit as close
as 1.03 um to the west, south and east edges and to the notch's west edge, and
0.27 um to the notch's south edge. Along the north edge only the slices come
near, 2.08 um from it. A neighbour must therefore keep its own shapes at least the
layer's spacing from the outline. From commit 2ab858e on, the M9 straps end on
the south and north die edges. In release 1.0 they run 9 nm past those edges
(y from -0.009 to 379.089 um), so with release 1.0's GDS count the M9 spacing
from the straps' ends.

Supply, bumps and power
=======================

The block has one VDD and one VSS net. Their pins are the M9 straps (121 of
each net in the top's ECO database of the 73e8aab build), and the bumps land on
them. The database also marks the ends of the M8 straps and of some M6 straps at
the die edge as pins of the same nets. The M9 mesh feeds M8, which feeds the M7
straps. Over each slice the M7 straps are joined to the slice's M6 supply pins
(0.288 um straps at a 5.4 um pitch), and over region C, the port register
columns and the lanes they reach M6, M5 and the cell rails.

``scripts/bump_map.tcl`` derives the bump map from the slice abstract, as the
floorplan derives the outline, and writes ``signoff/almond_wcd.bumps.toml`` for
sign-off:

.. code-block:: text

   tclsh scripts/bump_map.tcl signoff/almond_wcd.bumps.toml

The map has 81 bumps of 16 um on a 50 um pitch, centred at x = 25 + 50i and
y = 25 + 50j um, with none where x is 375 or more and y is 225 or more (over
the notch). A bump is VDD where i + j is even and VSS where it is odd, which
gives 41 VDD and 40 VSS bumps. A VSS strap runs under every bump column, with
VDD straps 3.125 um either side, so each pad lands on straps of its own net.
Sign-off feeds each bump at its own net's M9 straps under the pad (two under a
VDD pad, three under a VSS pad), at three heights 6 um apart, which makes 246
VDD and 360 VSS feed points. The IR figures below hold for this map only. If
your package needs other sites, change the map and run
``signoff run signoff/almond_wcd.toml --only ir`` again.

Power and static IR drop at the peak workload (full-rate host updates over all
slices while the partner streams at full rate), at TT:

=====  =========  ====================  ==============  ========  ==============  ========  ======
Level  Power      Of which              Drop VDD / VSS  Limit     Drop VDD / VSS  Limit     Result
                                        (1.0 x peak)    (1.0 x)   (1.25 x peak)   (1.25 x)
=====  =========  ====================  ==============  ========  ==============  ========  ======
slice  32.24 mW   28.63 mW SRAM and     0.39% / 0.40%   0.6%      0.49% / 0.50%   0.75%     pass
                  register file
top    275.28 mW  257.94 mW in the 8    1.64% / 1.30%   1.8%      2.04% / 1.63%   2.25%     pass
                  slices, 17.34 mW in
                  the top's own logic
sum                                                               2.54% / 2.13%   3%        pass
=====  =========  ====================  ==============  ========  ==============  ========  ======

Both rows come from the sign-off runs of the 73e8aab build, the top's on its
ECO database with both rails and the bump map above. Static
drop is linear in current, so the 1.25 x columns are the measured drops
scaled by 1.25. The specification's 3% at 1.25 times peak power is shared as
2.25% for the top and 0.75% for the slice, because a slice cell sees the top's
drop at the slice's pins plus the slice's own. The sum row adds the worst drop
of each level, which bounds the drop at any slice cell. Both levels meet their
shares on both rails, and the sum stays within the specification's 3%. Any drop
in the package and in your grid above the bumps comes on top. At 1.25 times
peak power the block draws about 0.49 A from the 0.7 V supply. Every figure of
this section is an estimate, because the SRAM and register file models carry no
power and the specification's 3.2 mW per bank and 1.4 mW per log stand in for
it.

Clocks
======

===============  ==========  =========  =======================================
Clock            func        shift      Notes
===============  ==========  =========  =======================================
``core_clk``     1.176 ns    10 ns      850 MHz, every slice and the top core
``mgmt_clk``     10 ns       10 ns      register block, asynchronous to
                                        ``core_clk``
===============  ==========  =========  =======================================

The block has no PLL or divider, so you must supply each clock at its pin. The
two clocks may have any phase relation. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in every mode.

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. Your registers that talk to the block's
ports must therefore be clocked with about the latency below, and the table
gives how far the block's own port registers stand from that mean.

.. note::

   Every row comes from the clock check of the level's sign-off run on the
   73e8aab build: the mean clock arrival over all registers of the clock
   (8,352 of ``core_clk`` and 268 of ``mgmt_clk`` at the top, 6,226 in the
   slice) and the port register farthest from it.

=====  ============  ======  ===============  ====================  ==========
Level  Clock         Corner  Mean latency     Port registers from   Limit
                             (ps)             the mean (ps)         (ps)
=====  ============  ======  ===============  ====================  ==========
top    ``core_clk``  SS      558.9            21.0                  58.8
top    ``core_clk``  TT      462.6            20.3                  58.8
top    ``core_clk``  FF      414.6            20.8                  58.8
top    ``mgmt_clk``  SS      187.3            6.1                   500
top    ``mgmt_clk``  TT      142.5            5.3                   500
top    ``mgmt_clk``  FF      118.7            4.9                   500
slice  ``core_clk``  SS      292.9            37.9                  58.8
slice  ``core_clk``  TT      217.0            28.4                  58.8
slice  ``core_clk``  FF      173.8            23.5                  58.8
=====  ============  ======  ===============  ====================  ==========

The limit is 5% of the functional period. In shift mode the latencies are the
same and the limit is 500 ps.

Port timing
===========

The budgets are those of the level's SDC. The external delay is the share of
the period that is spent outside the block, for inputs and outputs alike. The
minimum external delay is 0 on every port.

=========================  ============  ============  ==========  ========
Ports                      Clock         External      Driver      Load
                                         delay (ps)
=========================  ============  ============  ==========  ========
``host_cmd_*``,            ``core_clk``  470           BUFx4       4 fF
``host_rsp_*``
``peer_tx_*``,             ``core_clk``  590           BUFx4       10 fF
``peer_rx_*``
``reg_*``                  ``mgmt_clk``  5,000         BUFx4       4 fF
``scan_in[34:0]``          ``core_clk``  300           BUFx4
``scan_in[35]``            ``mgmt_clk``  300           BUFx4
``scan_out[34:0]``,        own clock     100                       10 fF
``scan_out[35]``
every port, shift mode     own clock     5,000         BUFx4       10 fF
=========================  ============  ============  ==========  ========

The driver is ``BUFx4_ASAP7_75t_L``. With 470 ps outside, 706 ps of the 1.176
ns core period are left inside for the host ports, and 586 ps for the peer
ports. The host interface engine abuts the notch and the peer gearbox sits
across the die, which is why the peer ports get the larger share outside. Every
host and peer port is registered inside the block. ``scan_en`` is static and
held by case analysis (0 in ``func``, 1 in ``shift``). The wire from each reset
pin to every first synchronizer stage is bounded by one core cycle, and has no
hold check.

Resets
======

``core_rst_n`` and ``mgmt_rst_n`` are active low and may be asserted
asynchronously. Hold each low for at least 40 ns, also when both are asserted
together and in shift mode. The specification derives this length under
Resets. The resets can be released in any order, and either can be pulsed alone
at any time. A typical bring-up is:

#. Release ``mgmt_rst_n`` while ``core_rst_n`` is still low.
#. Write ``RESEND_INTERVAL`` and ``ACK_TIMEOUT`` if the defaults do not suit
   the link. To run BIST first, also set ``CONTROL[0]``.
#. Release ``core_rst_n``. The banks are cleared, then the link starts.
#. For BIST, follow the steps under Memory BIST.
#. Wait for ``host_cmd_ready``, which rises when the directory enters service.
   ``STATUS[3]`` follows within 1 us.

A core reset alone loses the commands that are outstanding. They get no
response, and the host must treat their outcome as unknown. The partner then
restores the directory.

Scan
====

The block has 36 multiplexed scan chains. ``scan_en`` = 1 selects shift, and
both clocks then run at 10 ns. The clock gates are transparent while
``scan_en`` is high. The lengths come from the scan shift check
(``make scan-shift-top``) in the own checks on the netlists of the 73e8aab
build, which shifted every chain end to end.

======================  ======================  =====================  ============
Chain inputs            Chain outputs           Flops                  Length
======================  ======================  =====================  ============
``scan_in[4s+2:4s]``    ``scan_out[4s+2:4s]``   slice ``s`` (0 to 7)   1,557 each
``scan_in[4s+3]``       ``scan_out[4s+3]``      slice ``s``            1,555
``scan_in[34:32]``      ``scan_out[34:32]``     top on ``core_clk``    2,662 each
``scan_in[35]``         ``scan_out[35]``        top on ``mgmt_clk``    264
======================  ======================  =====================  ============

A full load takes 2,662 shift cycles (26.62 us at 10 ns). Every scan flop
shifts through its QN output, so each flop inverts the data that it passes on.
The slice chains have odd lengths and deliver their input inverted, and the
top's chains have even lengths and deliver it as shifted in. Memory BIST is
not on the scan chains.

The top's chains are reordered after the clock tree so that neighbours share a
clock leaf, and lockup latches (DLLx1, open while the launching leaf's clock is
low) sit on shift paths between leaves that would otherwise need hold padding.
A latch adds no shift cycle, so the lengths above count flops only. The 73e8aab
build has 370 such latches.

Memory BIST
===========

Each slice tests its four banks and its log with March C- when it is started
from the register port. The registers are listed in the interface document
under Register map. A BIST, like a core reset, leaves the partner's directory
as the only copy of what it erased until the partner's resync has refilled
this side's mirror. Run BIST on one side at a time, and reset neither side's
core in that window. To run it:

#. Wait until ``STATUS[5]`` reads 0 on both sides, so that neither side's
   restore or resync is still running. The block does not refuse a
   maintenance request during a walk, and a BIST then could erase the only
   copy of entries that the walk has not yet sent.
#. Write 1 to ``CONTROL[0]``. Host commands stop at once.
#. Wait until ``STATUS[2]`` reads 1. The side enters maintenance once the
   partner has acknowledged every outstanding record. Responses may still wait
   at a stalled response port, and commands taken before the request may still
   sit in the input stages. Those commands are dispatched once the side is
   back in service.
#. Write the slice mask to ``BIST_START`` (0xFF for all eight). Read
   ``ERROR[0]`` at least 1 us after the write's ``reg_ack``, because a refused
   start can take that long to set it. A 1 means that the start was refused
   and nothing runs. Write 1 to clear it.
#. Wait until ``BIST_DONE[7:0]`` shows every selected slice, about 2,820
   ``core_clk`` cycles (3.3 us) after the start, plus up to 1 us for the
   status copy.
#. Read ``BIST_DONE[15:8]`` for a fail per slice and ``BIST_RESULT0`` to
   ``BIST_RESULT7`` for the macro that failed.
#. Write 0 to ``CONTROL[0]``. The side brings the link up as after a core
   reset, but the partner replays the records that it sent meanwhile. The
   partner's restore and resync refill the directory and the mirror of the
   tested slices, which BIST erased.

At bring-up, set ``CONTROL[0]`` before ``core_rst_n`` is released and the core
enters maintenance at once. In the own checks on the 73e8aab build's netlists, the BIST
check (``make bist-sim``) passed on all 40 macros, and with a stuck-at-1 bit
planted in mirror bank 1 of slice 5 it reported that macro and no other.

Estimates
=========

The SRAM and register file models are characterized at the typical corner only
and carry no power. These figures rest on them and are estimates:

* every power and IR drop figure above,
* slack on any path through a macro inside the slice (sign-off derates the
  macros' arcs by 10% in place of 5%).

The slice's Liberty views do not rest on them, because every slice pin is
registered inside the slice.

Partner controller
==================

The partner runs the same protocol, normally with a second copy of this block.
It must:

* answer link starts with the two-step handshake described in the
  specification under Link start, and repeat its link start until the link is
  up, as this block does every ``RESEND_INTERVAL`` + 2 cycles
* set the kept bit of its link starts as the specification defines it, and
  after a partner restart with the kept bit set keep its outstanding records
  and replay them instead of answering them peer reset
* accept records only in sequence order and acknowledge them in the ack field
  of its flits
* send a resend request for the first missing record and repeat it while the
  gap stays open
* keep the external round trip of the link, both directions together, within
  about 110 ``core_clk`` cycles (130 ns) to sustain one update per cycle.
  Beyond that the rate falls to ``128 / (18 + R)`` updates per cycle for a
  round trip of ``R`` cycles.
