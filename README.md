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

**Status.** Commits dfeea23, cbfddb6 and 11bb7fb repaired five faults of the
top's RTL and added their tests: a replay during a restore or resync walk
hung the transmit side, the restore walk gave up the only copy of a directory
that a second restart then lost, a partner's update stream starved the resync
walk, the ack timeout and the replay started at the oldest unreleased entry
instead of the oldest unacknowledged record, and a partner restart answered
peer reset also for acknowledged commands. The slice's RTL is unchanged. The
repaired design is laid out and signed off on both levels: `make signoff
RECORD=1` at commit 9c7b47a, from an empty build folder, built both levels in
3 h 59 min; the slice gave SIGNOFF PASS (28 passed, record written), and the
top, after its sign-off configuration listed the replay's packed counts under
`[[retimed]]` (commit 0bb3402), SIGNOFF PASS (29 passed, record written)
(runs/almond_wcd_build_9c7b47a.rst). Own checks: 7 of 8 pass; the top's
design figures fail on cell area against release 1.1's bar. `make handoff`
and `signoff run --release` were not run on this build.

## Targets and results

The slice's figures are from its sign-off on the 4bcb7c5 build. The top's are
release 1.0's, laid out from the RTL before the repairs.

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Core clock 850 MHz at SS, setup | slice +80.0 ps; top +8.8 ps | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| Hold at every corner | slice +11.6 ps; top +5.8 ps (SS), +6.4 ps (TT), +1.1 ps (FF) | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| Modes func and shift, all corners | slice 36 of 36 slack items; top 30 of 30 | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| Management clock, asynchronous crossings | `crossings` passes on both levels | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| Port budgets 470 / 590 ps, 5 ns | `sdc` and `constrained` pass on both levels | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| Port register skew, 5% of the period (58.8 ps) | both levels pass at every corner; top `core_clk` port registers -21.3 to +43.9 ps from the mean at SS | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off and own design figures, e6d346f | met |
| Slew 320 ps, clock-pin slew 60 ps at TT | `electrical` passes on both levels | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| SLVT at most 28% of cells | slice 18.0%, top 3.8% | own design figures on the bc1665f slice and the e6d346f top | met |
| Slice utilization 53% | 53.4% | wcd_slice_signoff_eco, bc1665f | met |
| Die area at RTL freeze (slice 19,660 um2, top 287,410 um2 bounding box) | 19,656 um2 and 287,403 um2 | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| Top channels at most 12 um | 12.00 um widest | own design figures, e6d346f | met |
| Host to first flit at most 11 cycles | 7 cycles (bench), 7 register stages (netlist) | bench run `latency` and own design figures, e6d346f | met |
| One host update per cycle | 1000 updates per 1000 cycles | bench run `workload`, almond_wcd_eco sign-off, e6d346f | met |
| Static IR drop, 3% at 1.25 x peak (0.6% slice, 1.8% top at 1.0 x) | slice 0.40%; top VDD 1.56%, VSS 1.32% | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |
| Slice 23,000 cells (WINDOW_DEPTH 8 to 24) | WINDOW_DEPTH 14: 23,214 synthesized | wcd_slice_signoff_eco, bc1665f | set |
| Top's own logic 17,000 cells | 28,449 synthesized; 40,368 routed cells: 7,711 delay (hold) cells, 2,414 clock cells, 30,243 logic and repair cells | almond_wcd_eco, e6d346f | over the estimate |
| Coverage 90% lines and branches | top bench 97.9% lines, 97.3% branches; slice pass | almond_wcd_eco sign-off, e6d346f; wcd_slice sign-off, 4bcb7c5 | met |
| Scan shift, BIST, four-state reset on the final netlists | 36 of 36 top chains, 4 of 4 slice chains, BIST 20 of 20 with the planted fault caught, reset 5 of 5 (top) and 6 of 6 (slice) | own checks on the e6d346f top and bc1665f slice netlists | met |
| Flat timing, both modes, SS and FF | func SS setup +8.8 / hold +13.8 ps; func FF setup +317.1 / hold +1.1 ps; shift SS hold +5.8 ps; shift FF hold +1.4 ps; every boundary net annotated | own check on the e6d346f top and bc1665f slice netlists | met |
| DRC, LVS | pass on both levels (top: 578 of 2,888 windows drawn; 394,710 markers in 17 rules that stock blocks break too are not judged) | wcd_slice sign-off, 4bcb7c5; almond_wcd_eco sign-off, e6d346f | met |

The top rebuilt at f408138 repeats the table
(runs/reports/almond_wcd_signoff_f408138.txt). Of its sign-off's 106 figures
only the worst IR drop (1.5591% to 1.5593%), the count of unjudged stock DRC
markers (394,709), the bench's longest run and a run time changed.

Release 1.1 targets (deferred), on the working build of commit dd27b4e, from
the RTL before the repairs (not signed off;
sign-off and design figures of runs/almond_wcd_build_dd27b4e.rst):

| Target of release 1.1 | Release 1.0 | dd27b4e build | State |
|---|---|---|---|
| Top hold (delay) cells, at most 2,000 | 7,711 | 990 | met, not signed off |
| Top clock cells, not more than 2,414 | 2,414 | 2,041 | met, not signed off |
| Clock power at TT, not more than 5.92 mW | 5.92 mW | 5.399 mW | met, not signed off |
| Top `cell_area_um2`, at most 5,950 | 6,406.9 | 5,741.1 | met, not signed off |
| Top's own power, less than 16.73 mW | 16.73 mW | 16.10 mW | met, not signed off |
| `core_clk` mean latency at SS, at most 700 ps | 845.2 ps | 536.1 ps | met, not signed off |
| Hold at FF, setup at SS, not less than +1.1 / +8.8 ps | +1.1 / +8.8 ps | +1.85 / +46.0 ps | met, not signed off |
| IR drop at the top, 1.8% | 1.56% | 1.518% | met, not signed off |
| Clock-pin slew at TT, 60 ps | met | 68.9 ps on 23 pins of one leaf | open |
| One clean `make signoff`, then `make handoff`, under 6 hours | about 9 hours | not run; stage times put it at about 5 h 30 min with one top ECO round and 6 h 10 min with two | open |

## Sign-off

| Level | Commit | Signed off by |
|---|---|---|
| both (release 1.0) | 4acdb43 | clean checkout: `make signoff` SIGNOFF PASS on the slice (29 passed) and the top (30 passed), own checks 8 of 8, `signoff run --release` PASS on each level |
| top | f408138 | rebuild after the M9 strap trim (commit 2ab858e) with the release's netlist, placement, signal wiring, SPEF and ECO edits: SIGNOFF PASS, 30 passed, own checks 8 of 8, `make handoff` 29 files with its GDS check 4 of 4 (runs/reports/handoff_f408138.txt) |
| slice (build of the repaired RTL, not a release) | 4bcb7c5 | `make signoff` from an empty build folder: SIGNOFF PASS, 29 passed; own checks scan, reset and design figures pass |
| slice (release 1.1 working build, not a release) | dd27b4e | `signoff run --record`: SIGNOFF PASS, 28 passed; own checks scan 4 of 4, reset 6 of 6, design figures 2 of 2 (runs/reports/wcd_slice_signoff_dd27b4e.txt) |
| slice | 4acdb43 | release 1.0's whole run (up to f408138 only the shared testbench changed for it, and `make ci` passed its bench, coverage and mutants checks) |

No clean-checkout run and no `signoff run --release` have been made since the
release (runs/releases.rst). Open items also stand in `signoff/pending`.

## Open

- The top's design figures fail cell area: 6,254.1 um2 against release
  1.1's 5,950 um2, a bar set before the repairs added 3,856 cells of logic
  (runs/almond_wcd_build_9c7b47a.rst). The Targets table below and the
  integration notes still give release 1.0's top figures; the 9c7b47a
  build's are in its record. `make handoff` and `signoff run --release` have
  not been run on the repaired design.
- A side that left maintenance without BIST empties its stale mirror in its
  restore walk, before the partner's resync refills it. A core reset of the
  partner inside that window loses the ways already emptied. Removing only
  the stale ways after the resync needs a mark per mirror way, which the
  slice's banks do not hold (specification, Partner restart, restore and
  resync). The link model's second-failure run therefore restarts only the
  side that restarted first.
- The top's own logic grew with the repairs from 28,449 to 32,305 synthesized
  cells (4bcb7c5 build), well over its 17,000-cell estimate, most of it in
  the commit table.
- The sign-off bench holds twelve runs, so `ack_head`, `walk_stall` and
  `maintenance_entry` run in its extra bench, which a release does not count,
  and the two-copy bench (`make sim-pair`, both `ARM_STAGES` settings) runs
  only in CI. The bench's runs now take 46 s together, over the 40 s that
  sign-off advises.
- The window model (`make model`, unchanged since release 1.0) ran past its
  300 s limit while the flow ran beside it, and passed in 286 s once the
  flow had stopped, close to the limit (runs/almond_wcd_build_4bcb7c5.rst).
  The four link models passed.
- Release 1.1 (a common clock trunk and scan order by clock leaf) is
  deferred. Its dd27b4e build failed clock-pin slew alone (68.9 ps against
  60 ps at TT on one split leaf), and the split fix of commit a79373a is in
  the flow that builds the repaired top.
- No clean-checkout `make signoff` has been made since release 1.0, whose run
  took about 9 hours in two parts. The 4bcb7c5 build is the nearest: it ran
  from an empty build folder on a new machine (stage times in its record).
- Mutants 1, 13 and 97 survive the top's function checks on cbfddb6, whose
  bench cannot see inside the design. `make formal` proves that mutant 1
  changes no output of `wcd_resync`, and `make formal-mutants` fails the
  rules that 13 (12 before the repairs) and 97 break on each. Mutant 106
  survived too and is killed by the `ack_head` case added in 11bb7fb.
- The tree stage's go lines, the skew step's own-mean reference, the
  duplicated tails of the tree hooks and ECO scripts, and release 1.0's M9
  overhang stand as before (runs/almond_wcd_build_dd27b4e.rst). The two
  benches also repeat their register map and watchdog.

The history of runs and releases is in `runs/index.rst` and
`runs/releases.rst`.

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
| `make sim` | every testbench run on the RTL, the two-copy bench's too |
| `make sim-pair` | the two-copy bench alone (two instances joined by a link), at `ARM_STAGES` 0 and 1 |
| `make model` | the Murphi models of the link protocol and the window pipeline |
| `make slice-gds`, `make slice-eco` | the slice from RTL to GDS, then its scripted ECO on the routed database |
| `make slice-abstract SLICE_ABSTRACT_VARIANT=eco` | the slice's LEF and Liberty views, one corner a session |
| `make top-final`, `make top-eco` | the top from RTL to GDS on the slice's views, then its scripted ECO (the database that sign-off reads) |
| `make formal`, `make formal-mutants` | SymbiYosys proofs of rules inside the design, and the same properties failing on sign-off's surviving mutants |
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks, independent steps side by side; stage times in `build/signoff/logs/stage_times.tsv` |
| `make signoff RELEASE=1` | the same, with both levels judged against the release bars (`signoff run --release`) |
| `make signoff RECORD=1` | the same, writing each level's main figures into `runs/signoff.csv` (`signoff run --record`), as a change of the design's figures needs |
| `make own-checks` | the project's own checks on the final netlists and layout |
| `signoff run signoff/wcd_slice.toml`, `signoff run signoff/almond_wcd.toml` | sign-off of each level |

Every flow stage is redone only when the content of its inputs changes. `make
ci` runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`,
`make formal` and `make formal-mutants`, `make sim-pair`, the slice flow through placement with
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
