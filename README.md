# Almond-WCD

Almond-WCD is the mirrored write-cache directory of a dual-controller storage
array. Each controller keeps a directory of the blocks in its write cache and a
mirror of its partner's. Host updates arrive on a 128-bit command port, are
numbered, hashed to one of eight slices and streamed to the partner over a
144-bit peer link with CRC-32, and the host is answered once the partner has
acknowledged. The block is built in ASAP7 at 850 MHz as a top level
(`almond_wcd`) and one hardened slice (`wcd_slice`) placed eight times, with
40 SRAMs, using OpenROAD-flow-scripts and the project's Tcl hooks.

![Top level after its ECO (M7 to M9 hidden)](runs/pictures/almond_wcd_eco_2774eeb.png)

**Status.** Not signed off. The last finished layout of both levels is the
build from commit 2774eeb (runs/almond_wcd_build_2774eeb.rst), whose RTL is
that of e5e92cb, which keeps the mirror equal to the partner's directory after
a BIST of some slices or of none. Its sign-off gave SIGNOFF PASS on wcd_slice
(28 passed) and almond_wcd (29 passed), but its top ECO left 100 router
markers, 18 of them shorts between signal nets, that sign-off's `drc`, which
samples 578 of the die's 2,888 windows, did not judge. They are an open fault
of that layout. The project's own checks passed 7 of 8 there: the top's
design figures fail on cell area, 6,509.9 um2 against release 1.1's bar of
5,950 um2, which stands in `signoff/pending`, and `make signoff` exits with
status 2 for it.

The flow of commit 5aafcfa and later, whose top and slice ECOs reroute the
nets of the router's leftover markers and stop if any remain, has no finished
top layout. A `make signoff RECORD=1` of 15e9019 on an empty build ran the
slice to SIGNOFF PASS (28 passed, its ECO ended with 0 router markers) and the
top to its ECO, which stopped on its own check with the same 100 router
markers after the marker step's two passes, so the top was not signed off
(runs/clean_run_15e9019.rst). The figures below come from the 2774eeb
build unless a row says otherwise. The whole
layout is made by `make signoff` from synthesis, so no ECO script or patch
outside the flow is needed.

The 2774eeb build ran as two make invocations (the slice first, then `make
signoff`, which found the slice's stages unchanged), 3 h 24 min in all.

## Targets and results

Figures of the 2774eeb build: its sign-off runs and own checks
(runs/reports/build_2774eeb.txt, runs/almond_wcd_build_2774eeb.rst).

| Target (specification) | Result | Run | State |
|---|---|---|---|
| Core clock 850 MHz at SS, setup | slice +80.0 ps; top +30.2 ps | sign-off, 2774eeb | met |
| Hold at every corner | slice +11.6 ps; top +26.1 ps (SS), +14.8 ps (TT), +2.9 ps (FF) | sign-off, 2774eeb | met |
| Modes func and shift, all corners | slice 36 of 36 slack items; top 30 of 30 | sign-off, 2774eeb | met |
| Management clock, asynchronous crossings | `crossings` passes on both levels | sign-off, 2774eeb | met |
| Port budgets 470 / 590 ps, 5 ns | `sdc` and `constrained` pass on both levels | sign-off, 2774eeb | met |
| Port register skew, 5% of the period (58.8 ps) | slice 37.9 ps, top 25.1 ps at SS (top `core_clk` port registers -22.9 to +20.0 ps from the mean) | sign-off and own design figures, 2774eeb | met |
| Slew 320 ps, clock-pin slew 60 ps at TT | `electrical` passes on both levels; clock-pin slew slice 46.7 ps, top 53.6 ps | sign-off, 2774eeb | met |
| SLVT at most 28% of cells | slice 18.4%, top 11.1% | own design figures, 2774eeb | met |
| Slice utilization 53% | 53.6% | own design figures, 2774eeb | met |
| Die area at RTL freeze (slice 19,660 um2, top 287,410 um2 bounding box) | 19,656 um2 and 287,403 um2 | sign-off, 2774eeb | met |
| Top channels at most 12 um | 12.00 um widest | own design figures, 2774eeb | met |
| Host to first flit at most 11 cycles | 7 cycles (bench), 7 register stages (netlist) | bench run `latency` and own design figures, 2774eeb | met |
| One host update per cycle | 1000 updates per 1000 cycles | bench run `workload`, sign-off, 2774eeb | met |
| Static IR drop, 3% at 1.25 x peak (0.6% slice, 1.8% top at 1.0 x) | slice 0.39% / 0.40%; top VDD 1.46%, VSS 1.26% | sign-off, 2774eeb | met |
| Slice 23,000 cells (WINDOW_DEPTH 8 to 24) | WINDOW_DEPTH 14: 23,214 synthesized | sign-off, 2774eeb | set |
| Top's own logic 17,000 cells | 32,588 synthesized; 38,825 cells counted by the design figures, with 1,014 hold cells and 2,267 clock cells | sign-off and own design figures, 2774eeb | over the estimate |
| Coverage 90% lines and branches | top bench 98.5% lines, 98.1% branches; slice 97.3% and 97.3% | sign-off, 2774eeb | met |
| Scan shift, BIST, four-state reset on the final netlists | 36 of 36 top chains, 4 of 4 slice chains, BIST 20 of 20 with the planted fault caught, reset 5 of 5 (top) and 6 of 6 (slice) | own checks, 2774eeb | met |
| Flat timing, both modes, SS and FF | func SS setup +30.2 / hold +26.1 ps; func FF setup +266.3 / hold +2.9 ps; shift SS hold +33.9 ps; shift FF hold +7.5 ps | own check, 2774eeb | met |
| DRC, LVS | pass on both levels (top: deck on 578 of 2,888 windows, 0 markers judged, 413,057 in rules that stock blocks break too not judged); the top ECO's router left 100 markers | sign-off, 2774eeb | open (router markers) |

Release 1.1 targets (deferred), against release 1.0's figures where a target
refers to them. The 73e8aab column comes from that build's record
(runs/almond_wcd_build_73e8aab.rst) and own checks, the 2774eeb column from
this build's:

| Target of release 1.1 | Release 1.0 | 73e8aab build | 2774eeb build |
|---|---|---|---|
| Top hold (delay) cells, at most 2,000 | 7,711 | 1,129, met | 1,014, met |
| Top clock cells, not more than 2,414 | 2,414 | 2,185, met | 2,267, met |
| Clock power at TT, not more than 5.92 mW | 5.92 mW | 6.294 mW, missed | not measured |
| Top `cell_area_um2`, at most 5,950 | 6,406.9 | 6,262.5, missed | 6,509.9, missed (Open) |
| Top's own power, less than 16.73 mW | 16.73 mW | 17.34 mW, missed | not measured |
| `core_clk` mean latency at SS, at most 700 ps | 845.2 ps | 558.9 ps, met | 563.0 ps, met |
| Hold at FF, setup at SS, not less than +1.1 / +8.8 ps | +1.1 / +8.8 ps | +0.6 / +13.7 ps, hold missed | +2.9 / +30.2 ps, met |
| IR drop at the top, 1.8% | 1.56% | 1.636%, met | 1.456%, met |
| Clock-pin slew at TT, 60 ps | met | 41.6 ps, met | 53.6 ps, met |
| One clean `make signoff`, then `make handoff`, under 6 hours | about 9 hours | 62400c2: `make signoff` 6 h 11 min, not signed off; `make handoff` not run | empty build, two make runs, 3 h 24 min; cell area fails it; `make handoff` not run |

The top's logic is larger than at release 1.0 (32,588 synthesized cells
against 28,449), so the power and area rows compare different designs.

## Sign-off

| Level | Commit | Signed off by |
|---|---|---|
| both, clean checkout | 15e9019 | `make signoff RECORD=1` on an empty build; the top ECO stopped on 100 router markers: SIGNOFF PASS wcd_slice (28 passed), slice own checks 3 of 3; top not signed off (runs/clean_run_15e9019.rst) |
| both, 2774eeb build | 2774eeb (RTL of e5e92cb) | `make signoff RECORD=1` on an empty build (slice stages by `make signoff-slice-views` just before): SIGNOFF PASS wcd_slice (28 passed) and SIGNOFF PASS almond_wcd (29 passed); own checks 7 of 8 (cell area), so not signed off as a whole; 100 router markers after the top ECO; `make handoff` not run (runs/almond_wcd_build_2774eeb.rst, runs/reports/build_2774eeb.txt) |
| both, 73e8aab build | 73e8aab | `signoff run --record`: SIGNOFF PASS wcd_slice (28 passed) and SIGNOFF PASS almond_wcd (29 passed); `signoff run --release`: SIGNOFF PASS wcd_slice (29 passed) and SIGNOFF PASS almond_wcd (30 passed); own checks 7 of 8 (cell area); `make handoff` 29 files, GDS check 4 of 4 (runs/almond_wcd_build_73e8aab.rst, runs/reports/) |
| both, clean checkout | 62400c2 | `make signoff`: SIGNOFF PASS wcd_slice (28 passed), SIGNOFF FAIL almond_wcd (28 passed, failed: rtl); own checks 6 of 8 (top scan time-out, cell area); not signed off (runs/clean_run_62400c2.rst) |
| both (release 1.0) | 4acdb43 | clean checkout: `make signoff` SIGNOFF PASS on the slice (29 passed) and the top (30 passed), own checks 8 of 8, `signoff run --release` PASS on each level |

The 73e8aab build ran the steps of `make signoff` by hand (stage times in
runs/reports/stage_times_73e8aab.tsv), not from a clean checkout. The 2774eeb
build started from an empty build folder on a fresh checkout, but in two make
runs and with the RTL change written while the slice was being laid out.
`signoff/pending` holds one row, the top's cell area (own check
`design-figures-top`), with the 2774eeb figure. Earlier builds and releases
are listed in runs/releases.rst.

## Open

- Router markers: the 2774eeb build's top ECO left 100 (18 shorts between
  signal nets, 14 on M2; 52 of the cut spacing table on V3 to V6; 15
  end-of-line; 11 metal spacing; 4 others). The router reached 100 in three
  iterations and kept them to its 64th; `drc` and `lvs` passed, and neither
  shows that the markers are false. Since 5aafcfa the ECO removes the wires of the signal nets named in
  the markers and routes again, twice at most, and stops if markers remain.
  In the 15e9019 run the top ECO's first round gave the same 100 markers;
  both passes of the step removed their 70 nets' wires, routed the whole top
  again and came back to the same 100, and the stage stopped. Inside the
  ECO's session every detailed route reads guides for every net (about 35
  minutes a pass on that machine); the same step on a database read afresh
  had cleared the markers. That this is the cause was read from the logs,
  not tested. Routing only the ECO's own nets and the
  markers' nets was not written or tried (runs/clean_run_15e9019.rst).
- No layout of the final commit's flow has a finished top or sign-off, and
  `make handoff` has not run on any layout since 73e8aab. The 15e9019 run took 6 h
  3 min to the top ECO's stop, so a whole clean `make signoff` there would
  take well over 6 hours.
- The top's cell area is 6,509.9 um2, 559.9 um2 over release 1.1's bar of
  5,950 um2, which was set for a top of 28,449 synthesized cells; the top now
  has 32,588. On the 73e8aab build the 8,250 scan flip-flops, the library's
  smallest, took 48% of it (full scan is required, and 3,200 of them hold the
  commit table), and every other gate had its smallest allowed size. Four
  trials missed the bar (runs/almond_wcd_area_trials.rst). `make signoff`
  exits with status 2 for this miss alone, with both levels SIGNOFF PASS.
- The 2774eeb build's top has 247 um2 more cell area, 479 more synthesized
  cells and 27% more wire (766,088 um, already 765,899 um after the route
  stage) than the 73e8aab build. The RTL change of e5e92cb adds eight
  registers and a few gates, which does not explain it. Not traced.
- The top's own logic synthesizes to 32,588 cells, well over its 17,000-cell
  estimate, most of it in the commit table.
- Release 1.1 (a common clock trunk and scan order by clock leaf) is deferred:
  its cell area misses, and its clock power and the top's own power were not
  measured on the 2774eeb build (the 73e8aab build missed both).
- Whether the 62400c2 clean run's `rtl` failure and scan time-out came only
  from that machine's slowness was not shown. Commit bde1b2c doubled the top's
  sign-off time-outs and gave its netlist simulations 4,000 s; on the 2774eeb
  build's faster machine `rtl` passed in 1,677 s and the scan simulation in
  1,112 s. The 15e9019 run, on a machine as slow as 62400c2's, did not reach
  them.
- The amended BIST rules leave two double-loss windows that the block does
  not prevent or report (document "Almond-WCD design review", "BIST of some
  slices"): a core reset or BIST of the partner before the partner's resync
  has refilled the mirror slices that a BIST emptied, and a maintenance with
  BIST while a walk is still running. The integration notes require `STATUS`
  [5] to read 0 on both sides before a maintenance request for BIST.
- Only the pair bench (`bist_mirror`) checks the rule that an emptied mirror
  slice takes no update before the partner's end marker. The runs of the
  sign-off bench pass on RTL without it, because their partner model streams
  updates only after its own resync, so a mutant there would survive the
  bench. The partner model has no BIST and applies every update to its
  mirror. `bist_mirror` tests a BIST of one slice on one side only.
- The bench's reference model counts a replayed record that does not follow
  the one before it as another replay, so it checks neither the order of
  replayed records nor a replay that goes on after a partner restart. Only the
  `ack_head` case `restart_during_replay` checks these, around its own
  restarts. The model also keeps its replay flag across a partner restart, so
  a replay still in the transmit pipeline at a restart would be reported as an
  error on correct RTL. That case fills the pipeline with new records to avoid
  it.
- The sign-off bench holds twelve runs, so `ack_head`, `walk_stall` and
  `maintenance_entry` run in its extra bench, which a release does not count,
  and the two-copy bench (`make sim-pair`, both `ARM_STAGES` settings, ten
  runs) runs only in CI. `make sim` passed all 35 runs on 8fa8c72 in 64 s
  of simulation after an 18-minute build; sign-off advises 40 s for its own
  twelve.
- `wcd_link_maintenance` (238 s), `wcd_link_two_updates` (240 s) and
  `wcd_window` (228 s) ran close to the models' 300 s limit on a machine that
  was also routing. The second-failure run holds one host update, on A only,
  to stay inside the limit, and leaves out a core reset or BIST of a side
  while the partner's mirror is still empty from the partner's own, a double
  loss that no protocol restores (document "Protocol models").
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
