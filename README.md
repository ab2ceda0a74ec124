# Almond-WCD

Almond-WCD is the mirrored write-cache directory of a dual-controller storage
array. Each controller keeps a directory of the blocks in its write cache and a
mirror of its partner's. Host updates arrive on a 128-bit command port, are
numbered, hashed to one of eight slices and streamed to the partner over a
144-bit peer link with CRC-32, and the host is answered once the partner has
acknowledged. The block is built in ASAP7 at 850 MHz as a top level
(`almond_wcd`) and one hardened slice (`wcd_slice`) placed eight times, with
40 SRAMs, using OpenROAD-flow-scripts and the project's Tcl hooks.

![Top level after its ECO (M7 to M9 hidden)](runs/pictures/almond_wcd_eco.png)

**Status: the top is signed off at commit f408138 (later commits change
documents and the picture script only), the slice by its whole run of release
1.0 (since then only the testbench, which both levels share, has changed:
`make ci` ran the slice's bench, coverage and mutants checks with it and they
passed), and release 1.0 (commit 4acdb43) is signed off at both levels.**
After the release, commit 2ab858e cut the top's M9 supply straps back to the
die edge (they ran 9 nm past it). The top was rebuilt from its
floorplan with that change on the working build: its netlist, placement,
signal wiring, SPEF and ECO edits came out the same as the release's, and its
whole sign-off run at commit f408138 gave SIGNOFF PASS, 30 passed, with 101 of
its 106 figures unchanged and the rest as listed below the table; all eight
own checks passed on its netlists, and `make handoff` passed its GDS check,
now 4 of 4 with the outline item (runs/almond_wcd_m9_trim.rst). That rebuild
ran only the top and reused the slice and its sign-off run; no clean-checkout
run and no `signoff run --release` have been made since the release.

Release 1.0: in a
clean checkout that started from an empty build folder, `make signoff` gave SIGNOFF PASS on
the slice (29 passed) and on the top (30 passed), and all eight own checks
passed. `make handoff` and `signoff run --release` on each level followed,
and both release runs passed once the top's was run after the slice's sign-off
had ended (runs/release_4acdb43.rst). That `make signoff` ran in two parts in
the same folder: it began at commit 1f05607, was stopped at the top's ECO, and
was continued at 4acdb43, whose content-hashed stage stamps kept every stage
up to the top's final stage. The release's netlists, views, DEF, SPEF and IR
results are the same files as those of the working build that the figures
below first came from, and both of its sign-off runs gave the same figures
(all 106 of the top's and 98 of the slice's, run times aside).

## Targets and results

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Core clock 850 MHz at SS, setup | slice +77.6 ps; top +8.8 ps | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |
| Hold at every corner | slice +11.9 ps; top +5.8 ps (SS), +6.4 ps (TT), +1.1 ps (FF) | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |
| Modes func and shift, all corners | slice 36 of 36 slack items; top 30 of 30 | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |
| Management clock, asynchronous crossings | `crossings` passes on both levels | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |
| Port budgets 470 / 590 ps, 5 ns | `sdc` and `constrained` pass on both levels | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |
| Port register skew, 5% of the period (58.8 ps) | both levels pass at every corner; top `core_clk` port registers -21.3 to +43.9 ps from the mean at SS | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off and own design figures, e6d346f | met |
| Slew 320 ps, clock-pin slew 60 ps at TT | `electrical` passes on both levels | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |
| SLVT at most 28% of cells | slice 18.0%, top 3.8% | own design figures on the bc1665f slice and the e6d346f top | met |
| Slice utilization 53% | 53.4% | wcd_slice_signoff_eco, bc1665f | met |
| Die area at RTL freeze (slice 19,660 um2, top 287,410 um2 bounding box) | 19,656 um2 and 287,403 um2 | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |
| Top channels at most 12 um | 12.00 um widest | own design figures, e6d346f | met |
| Host to first flit at most 11 cycles | 7 cycles (bench), 7 register stages (netlist) | bench run `latency` and own design figures, e6d346f | met |
| One host update per cycle | 1000 updates per 1000 cycles | bench run `workload`, almond_wcd_eco sign-off, e6d346f | met |
| Static IR drop, 3% at 1.25 x peak (0.6% slice, 1.8% top at 1.0 x) | slice 0.40%; top VDD 1.56%, VSS 1.32% | wcd_slice sign-off, 9c836bc; almond_wcd_eco sign-off, e6d346f | met |
| Slice 23,000 cells (WINDOW_DEPTH 8 to 24) | WINDOW_DEPTH 14: 23,214 synthesized | wcd_slice_signoff_eco, bc1665f | set |
| Top's own logic 17,000 cells | 28,449 synthesized; 40,368 routed cells: 7,711 delay (hold) cells, 2,414 clock cells, 30,243 logic and repair cells | almond_wcd_eco, e6d346f | over the estimate |
| Coverage 90% lines and branches | top bench 97.9% lines, 97.3% branches; slice pass | almond_wcd_eco sign-off, e6d346f; wcd_slice sign-off, 9ec07b1 | met |
| Scan shift, BIST, four-state reset on the final netlists | 36 of 36 top chains, 4 of 4 slice chains, BIST 20 of 20 with the planted fault caught, reset 5 of 5 (top) and 6 of 6 (slice) | own checks on the e6d346f top and bc1665f slice netlists | met |
| Flat timing, both modes, SS and FF | func SS setup +8.8 / hold +13.8 ps; func FF setup +317.1 / hold +1.1 ps; shift SS hold +5.8 ps; shift FF hold +1.4 ps; every boundary net annotated | own check on the e6d346f top and bc1665f slice netlists | met |
| DRC, LVS | pass on both levels (top: 578 of 2,888 windows drawn; 394,710 markers in 17 rules that stock blocks break too are not judged) | wcd_slice sign-off, 9ec07b1; almond_wcd_eco sign-off, e6d346f | met |

The slice's IR figure is from its run on commit 9c836bc; its run on 9ec07b1
passes `ir` with ideal supplies at its pins. The top's figures come from the
whole sign-off run on commit e6d346f (runs/reports/almond_wcd_signoff_e6d346f.txt)
and the own checks on the same database; the slice's from its whole run with
signoff 1.6d on commit 9ec07b1 (runs/reports/wcd_slice_signoff_9ec07b1.txt),
which read the same database as the run on 9c836bc. The top rebuilt with its
M9 straps cut back (commit 2ab858e) gave every figure of this table again in
its sign-off run at commit f408138 (runs/reports/almond_wcd_signoff_f408138.txt)
and in the own checks on its netlists; of sign-off's 106 figures only the
worst IR drop (1.5591% to 1.5593%), a count of unjudged stock DRC markers, the
bench's longest run and a run time changed (runs/almond_wcd_m9_trim.rst).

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
`wcd_slice` with their wiring and cells and that nothing of the top lies
outside the die or in the notch. If a check fails, the target stops and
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

On the working build at commit baa4e83, `make handoff` wrote 29 files
(701 MB) from the ECO databases of both levels, with both sign-off verdicts
PASS in its manifest, and its GDS check passed 3 of 3 (eight `wcd_slice`
instances, each with 353,436 shapes and 144 child cells):
runs/reports/handoff_baa4e83.txt. In the release's clean checkout (commit
4acdb43) it wrote the same 29 files from the release databases, with the same
netlists, views and IR results: runs/reports/handoff_clean_4acdb43.txt.
Since commit f408138 the GDS check has a fourth item, outline, which fails if
a shape of the top or a placed cell lies outside the die or in the notch; it
fails on release 1.0's GDS (the M9 strap ends) and passes on the rebuilt top,
where `make handoff` wrote the same 29 files: runs/reports/handoff_f408138.txt.

You can check the copied files against the manifest with
`cd build/handoff && awk '!/^#/ {print $3 "  " $1}' MANIFEST.txt | sha256sum -c`.
The document "Almond-WCD integration notes" describes the outline, pins,
bumps, power, clocks, scan and BIST.

## Release 1.0

Release 1.0 is commit 4acdb43. Its run record is runs/release_4acdb43.rst.

| Step (clean checkout, empty build folder) | Result | Report |
|---|---|---|
| `make signoff`, slice | SIGNOFF PASS wcd_slice: 29 passed | runs/reports/release_signoff_4acdb43.txt |
| `make signoff`, top | SIGNOFF PASS almond_wcd: 30 passed | runs/reports/release_signoff_4acdb43.txt |
| `make signoff`, own checks | 8 passed, 0 failed (scan shift 4 + 36 chains, four-state reset, BIST with a planted fault, flat timing 12 of 12, design figures) | runs/reports/release_signoff_4acdb43.txt |
| `make handoff` | 29 files, GDS check 3 of 3 | runs/reports/handoff_clean_4acdb43.txt |
| `signoff run --release`, slice | SIGNOFF PASS wcd_slice: 29 passed | runs/reports/wcd_slice_signoff_release_clean_4acdb43.txt |
| `signoff run --release`, top | SIGNOFF PASS almond_wcd: 30 passed (second try) | runs/reports/almond_wcd_signoff_release_clean_4acdb43.txt |

The second part of `make signoff` took 3 h 30 min on 8 threads (the top ECO
1 h 47 min of it), the first part 5 h 37 min up to the top's final stage. A
first `signoff run --release` on the top, started while `make signoff` was
still writing the slice's sign-off folder, stopped in `power`, `ir` and
`levels` for want of the slice's report and failed `record`; it is kept as
runs/reports/almond_wcd_signoff_release_clean_4acdb43_try1.txt.

The release's `make top-eco` ran the ECO's two scripts (`eco.tcl`, then `eco_skew.tcl`)
as one stage for the first time and made the same edits, line for line in its
log, as the hand-run scripts that made the working build's signed-off
database; the final netlist, DEF and SPEF body are the same files.

## Open

- The release's `make signoff` ran in two parts in one folder (begun at
  commit 1f05607, continued at 4acdb43), not in one invocation from an empty
  folder; a single run takes about 9 hours on 8 threads.
- In release 1.0, sign-off's mutants check at `--release` counts the design's
  own bench alone, and the top's control draw had a fourth survivor, mutant
  110 (`~cmd_valid` stuck at 1 in `u_host_if.idle`), which only the
  maintenance-entry sweep (an extra bench) caught. After the release, the
  `bist` run of the main bench ends with the fourteen sweep cases next to the
  fall of `host_cmd_ready`; sign-off's mutants check (`--only
  bench,coverage,mutants`) then names `test=bist` as catching mutant 110, and
  the control draw by the bench alone rose from 90.0% to 95.0%
  (runs/reports/almond_wcd_mutants_bist_entry.txt). `make ci` passed with the
  change in 17 min 44 s, with the slice's flow stages reused from the local
  build folder (runs/reports/ci_bist_entry.txt). `signoff run --release` on
  the top at commit 340dd3f, on the working build's databases (the same files
  as the release's), gave SIGNOFF PASS, 30 passed, with survivors 1, 12 and 97
  only (runs/reports/almond_wcd_signoff_release_340dd3f.txt). This item is
  closed for the next release; release 1.0 itself carries the survivor.
- Release 1.0's top GDS has its M9 straps 9 nm past the south and north die
  edges (y from -0.009 to 379.089 um). pdngen extends the straps of its pin
  layer to a boundary that takes in half the width of the followpin rails
  (inferred from three trial grids);
  since commit 2ab858e a post-grid hook cuts them back to the die, and the
  hand-off's GDS check fails on any shape outside the die
  (runs/almond_wcd_m9_trim.rst). Closed for the current commit; release 1.0
  itself keeps the overhang, which the integration notes state.
- Hold at FF is +1.1 ps at the top (sign-off and flat timing): met, with
  little margin.
- The top ECO's detailed routing takes about 29 minutes a pass with the
  tree's spacing rules kept from M3 up (2 h 28 min for two rounds), against 9
  minutes with the rules off; with them off, rerouted nets beside the clock
  wires moved port skew. The release's whole ECO stage took 1 h 47 min.
- The skew step measures port registers from their own mean, where sign-off
  and the design figures take the mean of all registers on the clock (about
  15 ps earlier).
- Hold cells: 7,711 remain, most on scan links and between gated groups. The
  tree builder branches at the root and balances below the branch, so the 5%
  derates apply to almost all of the latency. A common delayed trunk ahead of
  the top's branches is the remedy (the design review's clock tree section).
- Mutant survivors 1, 12 and 97 are still survivors for sign-off, whose bench
  cannot look inside the design. `make formal` proves mutant 1 changes no
  output of `wcd_resync` (given a rule of `wcd_peer_rx` that another job
  proves), and two jobs check the documented rules that mutants 12 and 97
  break, each failing on its mutant (`make formal-mutants`).
- Duplicated code: the ECO procedures (reading and extraction, the hold loop,
  the neighbour search, the rerouting) are now shared by both levels in
  `flow/common/eco_tools.tcl`, the port register search by the tree hook, the
  design figures and the clock report in `flow/common/port_registers.tcl`, and
  the driver search by every hook in `flow/common/net_tools.tcl` (commits
  6f56978 and 1f05607). After the release, one walk in
  `scripts/clock_report.tcl` serves both of its searches, and one procedure
  (`scripts/asap7_libraries.tcl`) reads a corner's views for flat timing, the
  view correlation and the clock report; each script gave the same output as
  before on the release databases. The closing lines of the two tree hooks
  (repair, legalization, reports) and the last lines of the two ECO scripts
  still repeat each other: a change to either is an input of both levels'
  clock-tree or ECO stages, and reruns both levels.
- The top's own logic is well over its cell estimate, most of it in the commit
  table.

## Documents

The specification, interface, design review, protocol and window models,
integration notes, verification guide and own checks are in `doc/` (start at
`doc/index.rst`). Runs and their records are in `runs/`, open items in
`signoff/pending`.
