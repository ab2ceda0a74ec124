# Almond-WCD

Almond-WCD is the mirrored write-cache directory of a dual-controller storage
array. Each controller keeps a directory of the blocks in its write cache and a
mirror of its partner's. Host updates arrive on a 128-bit command port, are
numbered, hashed to one of eight slices and streamed to the partner over a
144-bit peer link with CRC-32, and the host is answered once the partner has
acknowledged. The block is built in ASAP7 at 850 MHz as a top level
(`almond_wcd`) and one hardened slice (`wcd_slice`) placed eight times, with
40 SRAMs, using OpenROAD-flow-scripts and the project's Tcl hooks.

![Top level after its ECO (M7 to M9 hidden)](runs/pictures/almond_wcd_eco_73e8aab.png)

**Status.** Both levels of the build from commit 73e8aab are signed off:
SIGNOFF PASS wcd_slice (28 passed) and SIGNOFF PASS almond_wcd (29 passed)
with `signoff run --record`, and SIGNOFF PASS on both levels (29 and 30 passed)
with `signoff run --release` on the same databases. The project's own checks
pass 7 of 8: the top's design figures fail on cell area, 6,262.5 um2 against
release 1.1's bar of 5,950 um2, 312.5 um2 (5.3%) over. `make handoff` wrote 29
files from this build, and its GDS check passed 4 of 4. The scripted ECO
(`make top-eco`) is part of the flow, and the layout has no change outside it.
The design and the flow's stages are as at 73e8aab, and the figures below come
from that build unless a row says otherwise.

A clean checkout of 62400c2 ran `make signoff` on this machine in 6 h 11 min
and is not signed off (runs/clean_run_62400c2.rst). The slice is SIGNOFF PASS,
but the top is SIGNOFF FAIL on `rtl` (7 of 213 outputs differ from the RTL),
the top's scan simulation reached its 1,500 s time-out, and the top's design
figures fail on cell area as above, so `make` exits with status 2. Its other
figures equal the 73e8aab build's. The causes of the first two were not traced.

## Targets and results

Figures of the 73e8aab build: its sign-off runs (runs/reports/wcd_slice_signoff_73e8aab.txt,
runs/reports/almond_wcd_signoff_73e8aab.txt) and own checks
(runs/reports/own_checks_73e8aab.txt).

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Core clock 850 MHz at SS, setup | slice +80.0 ps; top +13.7 ps | sign-off, 73e8aab | met |
| Hold at every corner | slice +11.6 ps; top +16.5 ps (SS), +11.1 ps (TT), +0.6 ps (FF) | sign-off, 73e8aab | met |
| Modes func and shift, all corners | slice 36 of 36 slack items; top 30 of 30 | sign-off, 73e8aab | met |
| Management clock, asynchronous crossings | `crossings` passes on both levels | sign-off, 73e8aab | met |
| Port budgets 470 / 590 ps, 5 ns | `sdc` and `constrained` pass on both levels | sign-off, 73e8aab | met |
| Port register skew, 5% of the period (58.8 ps) | slice 37.9 ps, top 21.0 ps at SS (top `core_clk` port registers -18.6 to +14.1 ps from the mean) | sign-off and own design figures, 73e8aab | met |
| Slew 320 ps, clock-pin slew 60 ps at TT | `electrical` passes on both levels; clock-pin slew slice 46.7 ps, top 41.6 ps | sign-off, 73e8aab | met |
| SLVT at most 28% of cells | slice 18.0% (bc1665f slice; not counted on the slice built since), top 10.5% | own design figures | met |
| Slice utilization 53% | 53.6% | own design figures, 73e8aab | met |
| Die area at RTL freeze (slice 19,660 um2, top 287,410 um2 bounding box) | 19,656 um2 and 287,403 um2 | sign-off, 73e8aab | met |
| Top channels at most 12 um | 12.00 um widest | own design figures, 73e8aab | met |
| Host to first flit at most 11 cycles | 7 cycles (bench), 7 register stages (netlist) | bench run `latency` and own design figures, 73e8aab | met |
| One host update per cycle | 1000 updates per 1000 cycles | bench run `workload`, sign-off, 73e8aab | met |
| Static IR drop, 3% at 1.25 x peak (0.6% slice, 1.8% top at 1.0 x) | slice 0.39% / 0.40%; top VDD 1.64%, VSS 1.30% | sign-off, 73e8aab | met |
| Slice 23,000 cells (WINDOW_DEPTH 8 to 24) | WINDOW_DEPTH 14: 23,214 synthesized | sign-off, 73e8aab | set |
| Top's own logic 17,000 cells | 32,109 synthesized; 37,257 placed cells with 1,129 hold cells and 2,185 clock cells | sign-off and own design figures, 73e8aab | over the estimate |
| Coverage 90% lines and branches | top bench 98.5% lines, 98.1% branches; slice pass | sign-off, 73e8aab | met |
| Scan shift, BIST, four-state reset on the final netlists | 36 of 36 top chains, 4 of 4 slice chains, BIST 20 of 20 with the planted fault caught, reset 5 of 5 (top) and 6 of 6 (slice) | own checks, 73e8aab | met |
| Flat timing, both modes, SS and FF | func SS setup +13.7 / hold +16.5 ps; func FF setup +325.2 / hold +0.6 ps; shift SS hold +17.1 ps; shift FF hold +9.1 ps | own check, 73e8aab | met |
| DRC, LVS | pass on both levels (top: 0 markers judged; 411,371 markers in rules that stock blocks break too are not judged) | sign-off, 73e8aab | met |

Release 1.1 targets (deferred), against release 1.0's figures where a target
refers to them. The 73e8aab column comes from that build's record
(runs/almond_wcd_build_73e8aab.rst) and own checks:

| Target of release 1.1 | Release 1.0 | 73e8aab build |
|---|---|---|
| Top hold (delay) cells, at most 2,000 | 7,711 | 1,129, met |
| Top clock cells, not more than 2,414 | 2,414 | 2,185, met |
| Clock power at TT, not more than 5.92 mW | 5.92 mW | 6.294 mW, missed |
| Top `cell_area_um2`, at most 5,950 | 6,406.9 | 6,262.5, missed (Open) |
| Top's own power, less than 16.73 mW | 16.73 mW | 17.34 mW, missed |
| `core_clk` mean latency at SS, at most 700 ps | 845.2 ps | 558.9 ps, met |
| Hold at FF, setup at SS, not less than +1.1 / +8.8 ps | +1.1 / +8.8 ps | +0.6 / +13.7 ps, hold missed |
| IR drop at the top, 1.8% | 1.56% | 1.636%, met |
| Clock-pin slew at TT, 60 ps | met | 41.6 ps, met |
| One clean `make signoff`, then `make handoff`, under 6 hours | about 9 hours | 62400c2: `make signoff` 6 h 11 min, not signed off; `make handoff` not run |

The top's logic is larger than at release 1.0 (32,109 synthesized cells
against 28,449), so the power and area rows compare different designs.

## Sign-off

| Level | Commit | Signed off by |
|---|---|---|
| both, 73e8aab build | 73e8aab | `signoff run --record`: SIGNOFF PASS wcd_slice (28 passed) and SIGNOFF PASS almond_wcd (29 passed); `signoff run --release`: SIGNOFF PASS wcd_slice (29 passed) and SIGNOFF PASS almond_wcd (30 passed); own checks 7 of 8 (cell area); `make handoff` 29 files, GDS check 4 of 4 (runs/almond_wcd_build_73e8aab.rst, runs/reports/) |
| both, clean checkout | 62400c2 | `make signoff`: SIGNOFF PASS wcd_slice (28 passed), SIGNOFF FAIL almond_wcd (28 passed, failed: rtl); own checks 6 of 8 (top scan time-out, cell area); not signed off (runs/clean_run_62400c2.rst) |
| both (release 1.0) | 4acdb43 | clean checkout: `make signoff` SIGNOFF PASS on the slice (29 passed) and the top (30 passed), own checks 8 of 8, `signoff run --release` PASS on each level |

The 73e8aab build ran the steps of `make signoff` by hand (stage times in
runs/reports/stage_times_73e8aab.tsv), not from a clean checkout.
`signoff/pending` is empty. Earlier builds and releases are listed in
runs/releases.rst.

## Open

- The top's cell area is 6,262.5 um2, 312.5 um2 over release 1.1's bar of
  5,950 um2, which was set for a top of 28,449 synthesized cells; the top now
  has 32,109. The 8,250 scan flip-flops, the library's smallest, take 48% of
  it (full scan is required, and 3,200 of them hold the commit table), and
  every other gate has its smallest allowed size. Four trials missed the bar;
  they and what each gained are in runs/almond_wcd_area_trials.rst.
- The top's own logic synthesizes to 32,117 cells in the flow's report (32,109
  in sign-off's count), well over its 17,000-cell estimate, most of it in the
  commit table.
- Release 1.1 (a common clock trunk and scan order by clock leaf) is deferred:
  its clock power, the top's own power, cell area and hold at FF miss the
  table above.
- The clean-checkout `make signoff` of 62400c2 fails the top's `rtl` check
  (7 outputs, 71 register next states and 56 macro inputs reported different
  from the RTL) and the top's scan simulation (time-out at 1,500 s, where the
  73e8aab build's took 1,044 s). Neither was rerun or traced, so the last
  clean-checkout sign-off is still release 1.0's.
- The top ECO's detailed route ended with 1,468 router violations (mostly
  shorts on M2 to M4) in the clean run, while sign-off's `drc` passes. Its
  wire and vias equal the 73e8aab ECO's, whose router log is gone.
- `make signoff` exits with status 2 as long as any own check fails, so the
  cell area miss alone fails it even with both levels SIGNOFF PASS.
- The bench's reference model counts a replayed record that does not follow
  the one before it as another replay, so it checks neither the order of
  replayed records nor a replay that goes on after a partner restart. Only the
  `ack_head` case `restart_during_replay` checks these, around its own
  restarts. The model also keeps its replay flag across a partner restart, so
  a replay still in the transmit pipeline at a restart would be reported as an
  error on correct RTL. That case fills the pipeline with new records to avoid
  it.
- Hold at FF is +0.6 ps, below release 1.0's +1.1 ps that release 1.1 asks
  not to lose. It meets the specification.
- The sign-off bench holds twelve runs, so `ack_head`, `walk_stall` and
  `maintenance_entry` run in its extra bench, which a release does not count,
  and the two-copy bench (`make sim-pair`, both `ARM_STAGES` settings) runs
  only in CI. `make sim` takes about 42 s for all 33 runs on an idle machine,
  an estimate scaled from a loaded run; sign-off advises 40 s for its own
  twelve.
- `wcd_window` (252 s) and `wcd_link_two_updates` (214 s) ran close to the
  models' 300 s limit, two models at a time on a loaded machine. The
  second-failure run holds one host update, on A only, to stay inside the
  limit, and leaves out a core reset or BIST of a side while the partner's
  mirror is still empty from the partner's own, a double loss that no
  protocol restores (document "Protocol models").
- Mutants 2, 13 and 98 survive the top's function checks, since the bench
  cannot see inside the design. `make formal` proves that mutant 2 changes no
  output of `wcd_resync`, and `make formal-mutants` fails the rules that 13
  and 98 break.
- The tree stage's go lines, the skew step's own-mean reference, the
  duplicated tails of the tree hooks and ECO scripts, and release 1.0's M9
  overhang are open (runs/almond_wcd_build_dd27b4e.rst). The two benches
  repeat their register map and watchdog, and the pair bench accepts peer
  reset for a command already acknowledged when the other side's core is
  reset.

Runs and releases are listed in `runs/index.rst` and `runs/releases.rst`.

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
| `make signoff` | both levels to GDS, both sign-off runs and the project's own checks, independent steps side by side; stage times in `build/signoff/logs/stage_times.tsv`. It fails, and `make` exits with status 2, when a level is not SIGNOFF PASS or an own check fails |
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
