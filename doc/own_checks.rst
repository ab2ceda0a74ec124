Project sign-off checks
=======================

The signoff command judges each level of Almond-WCD on its own. A few targets
of the specification lie across the levels or outside what it measures, and the
scripts below cover them. Each prints its progress, one PASS or FAIL line per
item and a closing line ``N passed, N failed``, and exits non-zero when any item
fails. An input that is missing, a tool that stops and a result line that cannot
be read all count as failures.

Checks
------

======================  ==============================================================
Make target             What it checks
======================  ==============================================================
``scan-shift-slice``    Every slice chain shifts a random pattern from ``scan_in``
                        to ``scan_out`` in exactly its length in cycles.
``scan-shift-top``      The same for all 36 chains of the top, with the slice
                        netlist in every copy.
``reset-sim-slice``     No control output of the slice is X or Z at any rising
                        edge after a reset of minimum length.
``reset-sim-top``       The same for the control outputs of the top.
``bist-sim``            BIST started from the register port passes on all 40
                        macros, and reports exactly the macro with a planted fault.
``flat-timing``         Setup and hold slack of both levels flat, in the func and
                        shift modes at the slow and fast corners.
``design-figures-*``    Vt mix, slice utilization, top channel widths, the
                        host-to-peer register stages and, for the top, release
                        1.1's hold cells, clock cells, cell area and clock
                        latency, with the port register skew as a figure.
``own-checks``          All of the above. It runs every check and then fails if
                        any one failed.
``reset-sim-rtl``       Both reset simulations on the RTL.
``bist-sim-rtl``        The BIST simulation on the RTL.
======================  ==============================================================

Running
-------

By default the checks read the final results of the ORFS flow of each level.
You can point them at other files with these make variables:

===========================  ==================================================
Variable                     Default
===========================  ==================================================
``CHECK_SLICE_ODB``          ``build/slice/results/asap7/wcd_slice/eco/6_final.odb``
``CHECK_TOP_ODB``            ``build/top/results/asap7/almond_wcd/eco/6_final.odb``
``CHECK_SLICE_NETLIST``      ``6_final.v`` beside the slice database
``CHECK_TOP_NETLIST``        ``6_final.v`` beside the top database
``CHECK_SLICE_LIB``          ``wcd_slice_slow.lib`` beside the slice database
``CHECK_SLICE_SPEF_DIR``     ``build/signoff/wcd_slice/parasitics``
``CHECK_TOP_SPEF_DIR``       ``build/signoff/almond_wcd/parasitics``
``CHECK_NETLISTS_FROM_ODB``  unset. With 1, the netlists are written from the
                             two databases into ``netlists`` under
                             ``CHECKS_BUILD``
``CHECKS_BUILD``             ``build/checks``
===========================  ==================================================

To check the netlists and parasitics that signoff writes, set the netlists to
``build/signoff/NAME/layout/final.v``. The parasitic folders hold one SPEF a
corner, named after the corner (``SS.spef``, ``FF.spef``). For a placed database
without a netlist, for example::

    make own-checks CHECK_NETLISTS_FROM_ODB=1 \
      CHECK_SLICE_ODB=build/slice/results/asap7/wcd_slice/base/3_place.odb \
      CHECK_TOP_ODB=build/top/results/asap7/almond_wcd/base/3_place.odb

Each check writes only under ``CHECKS_BUILD``. A netlist written from a
database is written again only when that database changes, so you can start
several checks at once with ``CHECK_NETLISTS_FROM_ODB=1``. The two top-level
simulations take several minutes each in Icarus.

Scan shift
----------

``scripts/scan_shift_sim`` traces each chain in the netlist from ``scan_in[n]``
through the ``SI`` pins, buffers, inverters and the slice boundary to
``scan_out[n]``. It counts the scan flops (the chain length) and the inversions.
Every SDFH flop inverts, because it has only ``QN``. With ``scan_en`` held high
and both clocks at 10 ns, the testbench shifts random bits for the length of the
longest chain plus 128 cycles and compares ``scan_out`` with the input delayed by the chain
length, inverted when the count of inversions is odd. A chain fails on one
wrong or unknown bit, or when its trace does not reach its own output.

Cell models are generated into the build folder by ``scripts/cell_models.py``
from the functions, ``ff`` and ``latch`` groups of the slow Liberty files. The
clock gate's model is written by hand in that script. The banks use
``rtl/macro_models/fakeram_256x128.v`` and the log
``rtl/macro_models/fakeregfile_64x64.v``, the same models as the testbench and
sign-off.

Reset
-----

``scripts/reset_sim`` starts with every register and memory at X. It asserts
the resets for 40 ns, the minimum length in the specification, releases them,
and samples each control output at every rising edge of its clock for 1 us.

==========  ==================================================================
Level       Outputs and sampling clock
==========  ==================================================================
top         ``host_cmd_ready``, ``host_rsp_valid``, ``peer_tx_valid``,
            ``peer_rx_ready`` on ``core_clk``, ``reg_ack`` on ``mgmt_clk``
slice       ``loc_credit``, ``mir_credit``, ``cpl_valid``, ``beat_valid``,
            ``bist_done``, ``clear_busy`` on ``core_clk``
==========  ==================================================================

Each line gives the count of edges, unknown samples, edges at which the output
was high, and its final value. With ``--rtl`` the sources are compiled as
SystemVerilog, so you can run it on the RTL (``make reset-sim-rtl``).

BIST
----

``scripts/bist_sim`` releases both resets, reads ``ID``, sets ``CONTROL`` [0]
and polls ``STATUS`` [2] until the block is in maintenance. It then writes 0xFF
to ``BIST_START``, polls ``BIST_DONE`` until all eight done bits are set, and
reads ``ERROR`` and ``BIST_RESULT0`` to ``BIST_RESULT7``. The clean run passes
when no fail bit is set. The second run holds bit 37 of one bank (mirror bank 1
of slice 5 by default) at 1 in every write, through a ``defparam`` of the bank
model's ``STUCK_AT_ONE`` parameter on that one instance, in the netlist and in
the RTL alike. It passes only when that slice alone fails and its result has
exactly that macro's bit. ``--fault-slice`` and ``--fault-macro`` choose
another macro. The log's model has no such parameter, so a log fault gives the
slice copy its own module with a copy of the model whose bit 21 is stuck, and
on the RTL it is a ``force`` of bit 37 on the log's read data.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs one OpenSTA session for each mode and corner,
because a session holds one set of constraints. Each session reads the slow (SS)
or fast (FF) libraries of every Vt flavour in the netlists, links the top with
the slice netlist in every copy, reads the slice SPEF once for each copy
(``read_spef -path``) and the top SPEF, reads ``constraints/almond_wcd.sdc`` with
``SIGNOFF_MODE`` set, and propagates the clocks. Without parasitics, the clocks
stay ideal, every result line says so in capitals, and the check fails with a
``parasitics`` item, because such a figure is not a sign-off figure. The worst
paths are in ``flat`` under ``CHECKS_BUILD``.

A net that crosses a slice pin is a single net to OpenSTA, but each level's SPEF
holds only its own side of it, so neither joins the driver to the loads.
``scripts/spef_stitch.py`` therefore merges the top's network of each such net
with the slice's network of the port in every copy, joined at the slice pin, and
the session reads the result (``boundary_SS.spef``, ``boundary_FF.spef``) after
the other two. The check fails when ``report_parasitic_annotation`` finds a
partially annotated driver, or an unannotated one whose net has a load.

The top SDC sets its port budgets against the register nearest the mean clock
arrival (``at_mean_arrival``). With parasitics, the flat session sets
``clock_tree_built`` before it reads the SDC, as the flow does after the clock
tree, so that the budgets get that register. It also leaves the slice registers
out of the mean. They outnumber the top's own registers six to one, and with
them the reference would move away from the one that the top is signed off with.

Design figures
--------------

``scripts/design_figures.tcl`` reads one level's database in OpenROAD.

==================  ==========================================================
Figure              Rule
==================  ==========================================================
Vt mix              SLVT cells at most 28% of the standard cells, counted by
                    the master suffix. Taps, fill and decap are not counted.
Utilization         Slice only. Cells, taps and macros over the core area,
                    53% within 1 point.
Channel width       Top only. Taken from ``scripts/check_floorplan.tcl``,
                    at most 12 um.
Port register skew  Reported, not judged. Registers whose D input or output
                    reaches a port through combinational logic alone, and
                    their clock arrival at the slow corner against the mean
                    arrival of all registers on their clock. Sign-off's
                    ``clocks`` check judges this skew.
Latency             Top only. The fewest register stages on any path from
                    ``host_cmd_data`` to ``peer_tx_data``, at most 11.
Hold cells          Top only. Cells that hold repair inserted (named
                    ``hold*``, in the flow and in the ECO), at most 2,000.
Clock cells         Top only. Buffers, inverters and delay cells reached from
                    ``core_clk`` or ``mgmt_clk`` through the tree, dummy loads
                    included, at most 2,414. Clock gates count as logic.
Cell area           Top only. Standard cells without fill, decap and taps,
                    at most 5,950 um2.
Clock latency       Top only. Mean ``core_clk`` arrival at the registers at
                    SS, at most 700 ps, judged on sign-off's SS parasitics
                    only.
==================  ==========================================================

The last four are release 1.1's targets and are judged on every run. The top
of the current build misses the cell area (see the README's open items), so
``design-figures-top``, ``own-checks`` and ``make signoff`` fail, and ``make``
exits with status 2, even when both levels are SIGNOFF PASS.

The port budgets in both SDC files count from the mean clock arrival of all
registers on the clock, so that mean is the reference for the skew, and not the
mean of the port registers alone. A port register away from it moves the
outside budget of its port by the same amount. Each arrival is taken midway
between the early and the late clock path, so the OCV derates cancel. Clock
gates and macros are not registers here. The script sets ``clock_tree_built``
before it reads the SDC, so its session gives the same worst setup slack as
sign-off, and it prints that slack and the earliest and latest port register
with its port.

The skew uses the slow SPEF of the level (``SS.spef``) when it exists, and
otherwise parasitics estimated from placement. Clock, reset and scan enable
ports are left out of the skew. A database without a clock tree has no skew to
measure, and the script says so.

Limits
------

Note what these checks cannot see:

* The simulations have no delays, so they show function and connectivity, not
  timing. Scan shift at speed is covered by the shift mode of the timing checks.
* The reset check holds every other input low, so it does not cover a reset in
  mid-traffic. The testbench runs on the RTL cover that.
* The planted fault is a stuck-at column. BIST coverage of other fault types is
  not shown here.
* The latency figure is structural. It is the shortest register path, which
  assumes that every queue on the way is empty and passes a record on in its
  first cycle. The testbench's latency run measures the cycles themselves.
* The flat timing reads the top SDC only. Paths inside a slice are timed with
  the top's clocks, which match the slice constraints in both modes.
