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

**Status: release 1.0 (commit 4acdb43) is signed off at both levels, and its
top again at commit f408138.** For release 1.1 the slice has SIGNOFF PASS on
the working builds of commits ad19f72 and dd27b4e. The top of release 1.1
went through its ECO (scripts of commit 6a86d43) and sign-off on the ad19f72
build and reads SIGNOFF FAIL on two
items, IR drop (1.85% against 1.8%) and clock-pin slew (69.5 ps against 60 ps
at TT on one leaf), with every release 1.1 target of its own met
(runs/almond_wcd_trunk_signoff.rst). Commit dd27b4e carries the fixes of both
and has not been signed off yet: its rebuild had reached the top's detailed
routing when the session ended. The table below gives release 1.0's figures.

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

The top rebuilt at f408138 repeats the table
(runs/reports/almond_wcd_signoff_f408138.txt). Of its sign-off's 106 figures
only the worst IR drop (1.5591% to 1.5593%), the count of unjudged stock DRC
markers (394,709), the bench's longest run and a run time changed.

## Sign-off

| Level | Commit | Signed off by |
|---|---|---|
| both (release 1.0) | 4acdb43 | clean checkout: `make signoff` SIGNOFF PASS on the slice (29 passed) and the top (30 passed), own checks 8 of 8, `signoff run --release` PASS on each level |
| top | f408138 | rebuild after the M9 strap trim (commit 2ab858e) with the release's netlist, placement, signal wiring, SPEF and ECO edits: SIGNOFF PASS, 30 passed, own checks 8 of 8, `make handoff` 29 files with its GDS check 4 of 4 (runs/reports/handoff_f408138.txt) |
| slice (release 1.1 working build, not a release) | dd27b4e | `signoff run --record`: SIGNOFF PASS, 28 passed; own checks scan 4 of 4, reset 6 of 6, design figures 2 of 2 (runs/reports/wcd_slice_signoff_dd27b4e.txt) |
| slice | 4acdb43 | release 1.0's whole run (up to f408138 only the shared testbench changed for it, and `make ci` passed its bench, coverage and mutants checks) |

No clean-checkout run and no `signoff run --release` have been made since the
release (runs/releases.rst). Open items also stand in `signoff/pending`.

## Open

- Release 1.0's `make signoff` ran in two parts in one folder (1f05607, then
  4acdb43). A single serial run took about 9 hours on 8 threads. Since commit
  2ac0f7b `make signoff` runs independent steps side by side; no whole run
  has been timed since.
- At `--release`, release 1.0 has a fourth control-draw survivor, mutant 110
  (`~cmd_valid` stuck at 1 in `u_host_if.idle`). The main bench catches it
  since commit 340dd3f (control draw 90.0% to 95.0%).
- Release 1.0's top GDS has its M9 straps 9 nm past the south and north die
  edges (y from -0.009 to 379.089 um), cut back since commit 2ab858e.
- Hold at FF is +1.1 ps at the top: met, with little margin.
- Since commit 66a0f51 each ECO stage routes its edits once. The slice
  ECO's route took 35 min at 8 threads and hold ended at +10.9 ps at FF, under
  the stage's 12 ps selection (runs/almond_wcd_trunk_routed.rst). The top's
  one-route ECO took 64 min at 14 threads, its route 28.5 min
  (runs/almond_wcd_trunk_signoff.rst).
- The skew step measures port registers from their own mean, while sign-off
  and the design figures use the mean of all registers on the clock (about
  15 ps earlier).
- Release 1.1 is not signed off. On the working build of ad19f72 (top ECO of
  6a86d43) the top meets every target of the release's own table: 990 hold
  cells, 2,040 clock cells, 5,739.1 um2 of cells, clock cells 5.385 mW at TT,
  the top's own power 16.10 mW, `core_clk` mean latency 539.3 ps at SS, hold
  +3.0 ps at FF and setup +42.6 ps at SS, with scan shift 36 of 36, reset 5
  of 5 and BIST 20 of 20. Its sign-off fails on IR drop (VDD 1.85% at a clump
  of entry-bus repeaters at the top of region C) and on clock-pin slew (22
  registers of the leaf `clksat_1` at 69.5 ps at TT). Commit dd27b4e adds M5
  pairs at half pitch over region C and has both ECOs split clock leaves over
  60 ps; both need a new build and sign-off.
- The tree stage's go lines read NO-GO for this tree (setup +26.1 ps, hold
  +8.1 ps at FF); it was routed regardless, and routing cost it no setup and
  18 ps of hold before the ECO (runs/almond_wcd_trunk_routed.rst).
- The detailed router had twice the work it needed on both levels: the tree's
  rules double the Pad layer's 2 um spacing, and the router takes the halo of
  every worker from the largest rule. Since commit 6a86d43 the route stages
  and ECOs set the rules above the routing layers to the layers' own spacing:
  the slice's passes 0 to 3 took 4.6 h of CPU instead of 10.8 h with the same
  markers, the top ECO's first pass 12 min instead of 46 min, and the top
  route's first two passes 33 min instead of 99 min. No whole `make signoff`
  has been timed with it; the stage times measured so far put one run at
  5.5 to 6 hours, too close to the 6-hour bound, with the top's sign-off (73
  min on a shared machine) and its ECO (64 min) the largest steps after
  routing (runs/almond_wcd_trunk_signoff.rst).
- Mutants 1, 12 and 97 survive sign-off, whose bench cannot see inside the
  design. `make formal` proves that mutant 1 changes no output of `wcd_resync`,
  and `make formal-mutants` fails the rules that 12 and 97 break on each.
- The closing lines of the two tree hooks and of the two ECO scripts still
  repeat each other, so a change to either reruns both levels.
- The top's own logic is well over its estimate, most of it in the commit table.

## What you need

OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform), `openroad`, `sta`,
`yosys` with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python
module in `$PYTHON_EXE`) and, for `make model`, Rumur (Debian package `rumur`).
The installed sign-off command `signoff` is the project's sign-off, and only
its `SIGNOFF PASS` counts as signed off.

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
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks, independent steps side by side; stage times in `build/signoff/logs/stage_times.tsv` |
| `make signoff RELEASE=1` | the same, with both levels judged against the release bars (`signoff run --release`) |
| `make own-checks` | the project's own checks on the final netlists and layout |
| `signoff run signoff/wcd_slice.toml`, `signoff run signoff/almond_wcd.toml` | sign-off of each level |

Every flow stage is redone only when the content of its inputs changes. `make
ci` runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`,
`make formal` and `make formal-mutants`, the slice flow through placement with
the floorplan check and its planted fault, the top's synthesis on the placed
slice, and `signoff run --early` on the placed slice and the synthesized top.

## Hand-off views

`make handoff` collects the views for chip integration in `build/handoff` from
the final databases and sign-off runs of both levels, so run `make signoff`
first. It writes the top's GDS with the slices merged in, both netlists, the
slice's LEF and Liberty, each level's SDC, SPEF and IR results, and a
`MANIFEST.txt` with their sha256. It stops, leaving `build/handoff` as it was,
if an input is missing or the top's GDS fails its check (eight `wcd_slice`
instances, nothing outside the die or in the notch). You can check the copied
files with
`cd build/handoff && awk '!/^#/ {print $3 "  " $1}' MANIFEST.txt | sha256sum -c`.
The integration notes in `doc/` (start at `doc/index.rst`) describe the
variables that select other runs, and the outline, pins, bumps, power, clocks,
scan and BIST.
