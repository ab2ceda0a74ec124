# Almond-WCD

Almond-WCD is the mirrored write-cache directory of a dual-controller storage
array. Each controller keeps a directory of the blocks in its write cache and a
mirror of its partner's. Host updates arrive on a 128-bit command port, are
numbered, hashed to one of eight slices and streamed to the partner over a
144-bit peer link with CRC-32, and the host is answered once the partner has
acknowledged. The block is built in ASAP7 at 850 MHz as a top level
(`almond_wcd`) and one hardened slice (`wcd_slice`) placed eight times, with
40 SRAMs, using OpenROAD-flow-scripts and the project's Tcl hooks.

![Top level after routing (M7 to M9 hidden)](runs/pictures/almond_wcd_planned_tree.png)

**Status: the slice is signed off (SIGNOFF PASS); the top is not.** Both levels
have been through routing, GDS and a whole sign-off run in both modes at every
corner. The top now passes port skew and IR drop, and fails only slack (setup
-16.5 ps on 11 endpoints at SS, hold -19.2 ps on 57 endpoints at FF and a few
scan links at SS and TT) and slew (3 data pins at SS), all in the peer port
corner and listed in `signoff/pending`. The slice figures come from its whole
sign-off run on commit 9c836bc (runs/reports/wcd_slice_signoff_9c836bc.txt;
layout of commit bc1665f), the top figures from the run with the flow of commit
fe30483 (runs/almond_wcd_planned_tree.rst), before its ECO. `make signoff` now
runs the top's ECO stage and sign-off reads the ECO's database, which no
sign-off run has read yet (runs/almond_wcd_eco.rst).

## Targets and results

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Core clock 850 MHz at SS, setup | slice +77.6 ps; top -16.5 ps on 11 endpoints | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | slice met; top open |
| Hold at every corner | slice +11.9 ps; top -19.2 ps on 57 endpoints at FF, -14.5 ps on 3 at SS, -10.9 ps on 4 at TT | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | slice met; top open |
| Modes func and shift, all corners | slice 36 of 36 slack items; top 23 of 30 | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | slice met; top open |
| Management clock, asynchronous crossings | `crossings` passes on both levels | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | met |
| Port budgets 470 / 590 ps, 5 ns | `sdc` and `constrained` pass on both levels | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | met |
| Port register skew, 5% of the period (58.8 ps) | slice pass; top pass at every corner (peer port registers +21 to +48 ps at FF) | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | met |
| Slew 320 ps, clock-pin slew 60 ps at TT | slice met; top 3 data pins over 320 ps at SS (349 ps worst), clock slew passes | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | top open |
| SLVT at most 28% of cells | slice 18.0%, top 3.7% | own design figures on the bc1665f slice and fe30483 top | met |
| Slice utilization 53% | 53.4% | wcd_slice_signoff_eco, bc1665f | met |
| Die area at RTL freeze (slice 19,660 um2, top 287,410 um2 bounding box) | 19,656 um2 and 287,403 um2 | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | met |
| Top channels at most 12 um | 12.00 um widest | almond_wcd_planned_tree, fe30483 | met |
| Host to first flit at most 11 cycles | 7 cycles (bench), 7 register stages (netlist) | bench run `latency` and own design figures, almond_wcd_planned_tree, fe30483 | met |
| One host update per cycle | 1000 updates per 1000 cycles | bench run `workload`, almond_wcd_planned_tree, fe30483 | met |
| Static IR drop, 3% at 1.25 x peak (0.6% slice, 1.8% top at 1.0 x) | slice 0.40%; top VDD 1.62%, VSS 1.31% | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | met |
| Slice 23,000 cells (WINDOW_DEPTH 8 to 24) | WINDOW_DEPTH 14: 23,214 synthesized | wcd_slice_signoff_eco, bc1665f | set |
| Top's own logic 17,000 cells | 28,449 synthesized; 26,523 logic, 2,455 clock and 7,615 hold cells routed | almond_wcd_planned_tree, fe30483 | over the estimate |
| Coverage 90% lines and branches | top bench 97.9% lines, 97.3% branches; slice pass | almond_wcd_planned_tree, fe30483; wcd_slice sign-off, 9c836bc | met |
| Scan shift, BIST, four-state reset on the final netlists | 36 of 36 chains, BIST 20 of 20 with the planted fault caught, reset 5 of 5 (top) and 6 of 6 (slice), 4 of 4 slice chains | own checks on the fe30483 top and bc1665f slice netlists | met |
| Flat timing, both modes, SS and FF | func SS setup -16.5 / hold -14.5 ps; func FF setup +317.6 / hold -19.2 ps; shift SS hold -7.4 ps; shift FF hold -26.1 ps; every boundary net annotated | own check on the fe30483 top and bc1665f slice netlists | open (the same misses as sign-off; shift FF 6.9 ps worse flat) |
| DRC, LVS | pass on both levels (top: 578 of 2,888 windows drawn) | wcd_slice sign-off, 9c836bc; almond_wcd_planned_tree, fe30483 | met |

## RTL freeze

The RTL is frozen at commit 782e590 (declared with commit 5613fbb). Every
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message. There has been none. Coverage runs in CI from the
freeze on.

## What you need

The installed tools of the machine: OpenROAD-flow-scripts in `$FLOW_HOME`
(ASAP7 platform), `openroad`, `sta`, `yosys` with `read_slang`, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. `make model` also needs Rumur (Debian
package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command that `.ci/run` calls) |
| `make sim` | every testbench run on the RTL |
| `make model` | the Murphi models of the link protocol and the window pipeline |
| `make slice-gds`, `make slice-eco` | the slice from RTL to GDS, then its scripted ECO on the routed database |
| `make slice-abstract SLICE_ABSTRACT_VARIANT=eco` | the slice's LEF and Liberty views, one corner a session |
| `make top-final`, `make top-eco` | the top from RTL to GDS on the slice's views, then its scripted ECO (the database that sign-off reads) |
| `make formal`, `make formal-mutants` | SymbiYosys proofs of rules inside the design, and the same properties failing on sign-off's surviving mutants |
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks |
| `make own-checks` | the project's own checks on the final netlists and layout |
| `signoff run signoff/wcd_slice.toml`, `signoff run signoff/almond_wcd.toml` | sign-off of each level |

Every flow stage is redone only when the content of its inputs changes. `make
ci` runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`,
`make formal` and `make formal-mutants`, the
slice flow through placement with the floorplan check (and the same check on a
planted fault, which it must catch), an abstract of the placed slice, the top's
synthesis on it in a folder of its own, and `signoff run --early` on the placed
slice and the synthesized top.

## Hand-off views

`make handoff` collects the views for chip integration in `build/handoff`, from
the final databases of both levels and the results of their sign-off runs. It
builds nothing itself, so run `make signoff` (or the flow and sign-off runs of
each level) first. Before it copies anything, it checks that every input is
there and, with KLayout, that the top's GDS holds eight instances of
`wcd_slice` with their wiring and cells. If a check fails, the target stops and
an existing `build/handoff` is left as it was.

| File in `build/handoff` | Contents |
|---|---|
| `MANIFEST.txt` | path, size in bytes, sha256 and description of every file, with the sources and sign-off verdicts |
| `almond_wcd/almond_wcd.gds` | top layout with the eight slices merged in |
| `almond_wcd/almond_wcd.v`, `wcd_slice/wcd_slice.v` | final netlists (the top names `wcd_slice` as a black box) |
| `wcd_slice/wcd_slice.lef` | slice abstract |
| `wcd_slice/wcd_slice_{slow,typical,fast}.lib` | slice timing at SS, TT and FF |
| `LEVEL/LEVEL.{func,shift}.sdc` | constraints of each level, one file per mode |
| `LEVEL/spef/LEVEL.{SS,TT,FF}.spef` | parasitics from sign-off's extraction |
| `LEVEL/ir/{VDD,VSS}.{voltage.csv,current.csv,log}` | static IR drop at the peak workload |

| Variable | Default | Selects |
|---|---|---|
| `TOP_HANDOFF_VARIANT` | `eco` | the top's flow variant |
| `SLICE_HANDOFF_VARIANT` | `eco` | the slice's flow variant |
| `HANDOFF_TOP_SIGNOFF`, `HANDOFF_SLICE_SIGNOFF` | `build/signoff/almond_wcd`, `build/signoff/wcd_slice` | the sign-off runs that give parasitics and IR results |
| `HANDOFF_TOP_IR`, `HANDOFF_SLICE_IR` | `ir` in the sign-off run | a run of the `ir` check alone |

You can check the copied files against the manifest with
`cd build/handoff && awk '!/^#/ {print $3 "  " $1}' MANIFEST.txt | sha256sum -c`.
The document "Almond-WCD integration notes" describes the outline, pins,
bumps, power, clocks, scan and BIST.

## Open

- Top slack: setup -16.5 ps on 11 endpoints at SS, hold -19.2 ps on 57
  endpoints at FF, and -14.5 ps (SS) and -10.9 ps (TT) on a few scan links,
  all at the peer port registers in the die's south-west corner. Their clock
  is retapped from an earlier net of the tree through repeaters, and that chain
  came about 100 ps (fast) slower once routed than the tree stage estimated.
- Top slew: 3 data pins over 320 ps at SS (349 ps worst).
- The scripted ECO that should carry these (`make top-eco`, commit 82fa6e5)
  has not yet given a database that sign-off has read. Its edits are now few
  (85 delay cells, 75 slew and 3 setup edits in the first round). In a new
  session the detailed router read the tree's clock pins beside the rails as
  breaking the tree's double-spacing rule (1,696 markers on the untouched
  final database) and stalled on them. With that rule taken off the clock
  nets, the third try routed to 0 markers in 18 minutes, but an HB1 delay cell
  that `repair_design` had used as a repeater took setup to -39.7 ps. The ECO
  session never applies the platform's dont-use list, which is the cause
  still to mend. The fourth try (two rounds, HB cells barred in the second)
  routed both rounds to 0 markers, and its own extraction then read setup
  +11.3 ps and hold +1.2 ps at the three corners. No sign-off run has read that
  database yet. The run record
  "almond_wcd ECO on the routed top" gives the tries and their figures.
- Hold cells: 7,615 remain, most on scan links and between gated groups. The
  tree builder branches at the root and balances below the branch, so the 5%
  derates apply to almost all of the latency. A common delayed trunk ahead of
  the top's branches is the remedy (the design review's clock tree section).
- Mutant survivors 1, 12 and 97 are still survivors for sign-off, whose bench
  cannot look inside the design. `make formal` proves mutant 1 changes no
  output of `wcd_resync` (given a rule of `wcd_peer_rx` that another job
  proves), and two jobs check the documented rules that mutants 12 and 97
  break, each failing on its mutant (`make formal-mutants`).
- Duplicated code: the ECO's reroute and hold loop are still repeated between
  flow/almond_wcd/eco.tcl and flow/wcd_slice/eco.tcl, the port register
  search between flow/almond_wcd/clock_tools.tcl, scripts/design_figures.tcl
  and scripts/clock_report.tcl, and the driver search in four procedures.
  Moving them changes the input of the top's tree, ECO and slice ECO stages and
  reruns them, so they wait for the next full run.
- Release: no clean-checkout `make signoff` and `make handoff` run has been
  made yet. A clean checkout of commit b80cf6f rebuilt the slice from RTL to
  its final stage with the same synthesized, placed and tree netlists, the same
  final netlist and the same routed wire length and via count as the build
  that sign-off read (stopped in the slice's ECO after 2 h 9 min). The slice's
  flow took 78 min to its final report and its ECO more than 52 min, the top's
  flow about 2 h 40 min and its ECO round about 1 h 40 min, so the whole
  release run with both sign-off runs takes longer than 7 hours on 8 threads.
- The top's own logic is well over its cell estimate, most of it in the commit
  table.

## Documents

The specification, interface, design review, protocol and window models,
integration notes, verification guide and own checks are in `doc/` (start at
`doc/index.rst`). Runs and their records are in `runs/`, open items in
`signoff/pending`.
