# Occlusion query engine

The occlusion query engine culls objects for a tile-based mobile GPU. It keeps a
conservative depth image of a screen of up to 2048x1024 pixels in 16x16-pixel
tiles, rebuilds it at each frame start by reprojecting the previous frame's
resolved depth into the new view, and answers occlusion queries against it at
one query per core cycle. It is built in ASAP7 at 1.06 GHz (943 ps) as two
levels: the top level `oqe_engine`, which holds the spine, and the hardened
slice `oqe_slice`, placed four times as mirrored pairs, with 16
`fakeram7_64x256` SRAMs in all.

![Routed slice: the four SRAMs in a column on the west edge, the logic beside them, the M6 supply straps across](doc/images/oqe_slice_routed.png)

The picture is the routed slice of release 1.3 (run `slice-final-14`),
drawn by the flow's final report. The routed engine of the same release
(run `engine-lkg-11`) is in `doc/images/oqe_engine_routed.png`: the four
slices as blocks, the spine's strip and its routing down the middle, the
M7 to M9 supply mesh across.

**Release 1.3 is commit `317bacf`.** Its RTL is that of commit
`0e2bbfb`:
- `COMPARE_TILES` is 32, the value that the requirements plan. A
  full-screen query takes 64 cycles, and an aligned 256x128-pixel object
  one cycle. The slice has 17,161 cells after synthesis, and its outline
  follows that synthesis at 54% starting utilization: 83.322 x 196.56 um,
  the engine 196.668 x 401.76 um.
- `query_ready` stays high while a query of more than one cycle is
  broadcast with room in the front end (`spine_query_front`; the locked
  bench's run `large` checks it, `runs/front_ready.rst`).

One `make signoff` of a clean checkout of the release commit, with `build`
a link inside the checkout to an empty folder, built and checked it (run
`release-11`, `runs/release.rst`, 3 h 7 min, status 0): both levels to GDS
with their three routed ECO rounds, the scan port ECO on the engine, both
leakage ECOs, sign-off, flat timing, the scan flush, the four-state runs,
the slice port checker, the own checks and the hand-off views. The slice
gives **SIGNOFF PASS** in both modes (`signoff-slice-27`), the engine
**SIGNOFF PASS** in both modes (`signoff-engine-30`, with the `levels` and
`goals` checks), and flat timing, the clock insertion check and the budget
check pass on both levels together (`flat-routed-23`). Every database,
netlist, swap list, sign-off figure (the simulations' run times aside) and
flat table of `release-11` is bit for bit that of `release-10` (a clean
checkout of `cecaf68`) made again in its build from the scan port ECO at
the release commit, whose run names the figures below give: slice
`slice-lkg-4` (`signoff-slice-25`), engine `engine-lkg-11`
(`signoff-engine-29`), flat `flat-routed-22`. The GDS and SPEF files
differ in their date records only. Nothing is pending: `signoff/pending`
is empty.

Releases 1.0 to 1.2 (commits `5fc8b4d`, `0c2d870` and `978d31f`) had
another RTL and outline. Their release runs and figures are in
`runs/release.rst`.

## Speed grade at 1.15 GHz

A second speed grade, `core_clk` at 869 ps, is in work (`make GRADE=1150`,
build folder `build/g1150`, record `runs/grade_1150.rst`). Release 1.3
is the signed-off design, and without `GRADE` every target builds it.
The grade has its own constraints (`constraints/g1150`), flow
configurations (`flow/g1150`), design files (`designs/oqe_*_1150.json`,
written by `make GRADE=1150 grade-designs`) and sign-off configurations
with the locked limits (`signoff/oqe_*_1150.toml`). Its RTL differs by
unit: a file of `rtl/g1150` replaces its released namesake. Those files are
whole copies of the released units with the grade's changes, so that the
grade's work never changes what the released targets build. A change to a
released unit is made in its grade copy too, as commit `0e2bbfb` did for
`spine_query_front`. The plan is in the specification and the constraints
document, sections "Speed grade at 1.15 GHz", and its review rows G1 to G3 and V1 to
V5 in `doc/design_review.rst`.

Where it stands. The runs named below were made before release 1.3, on
release 1.2's RTL (`COMPARE_TILES` 20) and outline. No placement or layout
of the grade has been made on release 1.3's RTL and outline; CI runs the
grade's tests (`make GRADE=1150 test`) on them.
- Trial on release 1.2's RTL at 869 ps: synthesis is release 1.2's netlist;
  placed slice -63.6 ps and engine -109.5 ps, flat on placement -109.5 ps
  (`slice-place-g1150-1`, `engine-place-g1150-1`, `flat-placed-g1150-1`).
- Grade units: `spine_query_front`, `spine_depth_router` (late port
  controls through a kept select, `spine_late_select`), `slice_reproject`
  (products, sum start, depth select, crossbar record and counts, the same
  outputs cycle for cycle as the released unit, `make GRADE=1150
  grade-lockstep`) and `oqe_spine` (`result_valid` masked at the first edge
  of a core reset). Placed slice +47.0 ps at 21.2% SLVT
  (`slice-place-g1150-4`), engine +19.5 ps at 12.5% (`engine-place-g1150-3`),
  flat on placement +42.8 ps in `func` and +688.8 ps in `shift` at SS
  (`flat-placed-g1150-2`), SLVT 20.0% over both levels.
- The locked bench failed `reset_both` seed 6 at 869 ps on release 1.2's
  RTL; the grade's `oqe_spine` change fixes it, and the grade passes the
  bench, coverage and mutants at both levels with the release's three
  survivors (`bench-g1150-3`) and the four-state simulation.
- The grade's slice constraint set is derived from the four placed contexts
  of the grade's engine (`scripts/placed_contexts.tcl`); it is revised once
  from the grade's first routed flat timing.
- Each scan chain of the grade comes back to its own ports
  (`OQE_SCAN_LOOPS`, in `scripts/scan_stitch.tcl` and
  `scripts/scan_reorder.tcl`; without it both scripts behave as before).

Open for the grade: a first pass on release 1.3's RTL and outline, then
the first full pass at both levels with its sign-off verdicts, flat timing,
clock and budget checks and the revision of the slice set; the routed
timing of the query input class (-36.7 ps on release 1.2's routed slice at
869 ps, `released-869`); the RTL freeze and the grade's outline in its
limits; and the grade's clean-checkout `make signoff`.

Erratum of every 1.06 GHz release, release 1.3 included, found by the
grade's bench: a core reset
asserted with `test_mode` high can let one result leave with another
query's id in the edges before the window's reset acts (`runs/grade_1150.rst`,
section "Grade units"). The interface excludes moving a reset with
`test_mode` high and the clocks running outside scan test, but the locked
bench does it in `reset_both`.

## Status

No commit after `0e2bbfb` changes `rtl/` but the grade's units in
`rtl/g1150`. The slice's outline is 16,378 um2 and the engine's
79,013 um2, with a 30.024 um spine strip and a 4.32 um channel between the
slice pairs. Each figure below names its run;
`runs/runs.rst` gives each run's commit and inputs, `runs/layout.rst` its
layout record and `runs/release.rst` the release runs.

The delivered slice is `slice-lkg-4`, the leakage ECO on `slice-final-14`
with 5,240 cells swapped. The delivered engine is `engine-lkg-11`, the
leakage ECO with 3,679 cells swapped on `engine-eco-11`, which is the scan
port ECO on `engine-final-15`. Their sign-offs (`signoff-slice-25`, 28
checks with `frozen` and `goals` among them, and `signoff-engine-29`, 29
checks with `levels` and `goals`) and flat timing (`flat-routed-22`) give
the figures of the table below, and `release-11` gave each again.

The closure work of the first layouts, class by class with its cause, its
fix and its figures before and after, is in `runs/closure.rst`; the fixes
stay in the flow.

## Targets and results

Release 1.3 (commit `317bacf`), from run `release-10` made again from the
scan port ECO at that commit: slice `slice-lkg-4` with its sign-off
`signoff-slice-25`, engine `engine-lkg-11` with `signoff-engine-29`, flat
timing of both levels `flat-routed-22`, the own checks of the same build.
The release run `release-11`, a clean checkout of `317bacf`, gives each
figure again, bit for bit (`slice-lkg-5`, `engine-lkg-12`,
`signoff-slice-27`, `signoff-engine-30`, `flat-routed-23`). Setup and hold
are the worst over both modes; the slews are judged by the sign-off's
`electrical` and `clocks` checks.

| target | limit | slice | engine | both levels flat |
|---|---|---|---|---|
| setup slack, 943 ps at SS, 5% OCV, 30 ps uncertainty | at least 0 | +10.9 ps | +35.8 ps at SS | +20.0 ps at SS in `func`; `shift` +756.9 ps |
| hold slack | at least 0 | +9.3 ps at FF | +9.8 ps at FF | +6.0 ps at FF, +20.5 ps at SS |
| clock-pin slew at TT | 60 ps | 48.7 ps | 36.5 ps | |
| port-register skew | 47.15 ps | 19.8 ps | 20.7 ps | |
| clock insertion, flops and SRAM clock pins, both levels | at most 595 ps | 226.2 ps latency in the slice | 427.4 ps latency of the core clock | latest sink 488.9 ps at SS |
| core-clock skew across both levels | at most 100 ps | 44.5 ps inside the slice | | 90.2 ps at SS, 59.3 ps at FF |
| slice budgets in all four placements (`make flat-budgets`) | the slice's constraint set, both modes, SS and FF | | | all 64 interface checks pass, least margin 2.3 ps (`u_slice_nw` pass input, `func` at SS) |
| DRC, LVS, routing | clean | clean; LVS by pin tracing | clean; LVS by pin tracing | |
| static IR drop | 1.0% slice, 2.0% engine | 0.58% | 0.99% | |
| die area (goal) | slice 16,760 um2, engine 80,576 um2 | 16,378 um2 (83.322 x 196.56 um) | 79,013 um2 (196.668 x 401.76 um) | |
| utilization, slice | starting 54% | 54.0% at the floorplan, 58.3% after repair | | |
| SLVT share | at most 28% of cells | 5.3% | 1.3% in the spine, 4.7% with the slices | |
| north-south channel | at most 10 um | | 4.32 um | |
| cells | planned 24,000 slice, 15,000 spine | 17,161 after synthesis, 21,050 placed, 2,923 um2 | spine 11,869 after synthesis, 14,354 placed, 2,497 um2 | |
| leakage at SS (goal of the leakage ECO) | slice 0.86 mW, spine 0.275 mW | 0.748 mW | 0.158 mW in the spine | |
| power at SS, `workload` run | slice 10.738 mW, engine 48.079 mW (goals) | 9.39 mW | 42.40 mW | |
| full-screen query | | 64 cycles (`COMPARE_TILES` 32) | | |
| throughput, objects within 128x64 pixels | 1000 queries per kilocycle | 1000 (bench `+test=workload`) | 1000 | |
| query latency, oldest query | at most 14 cycles | 10 (bench `+test=latency`) | 10 | |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | |

## Closed and open

Closed:
- release 1.3: `COMPARE_TILES` 32 and `query_ready` through a lone
  multi-cycle broadcast, each with a test that fails before the change
  (`runs/front_ready.rst`), the outline from the new synthesis within the
  lock's area goals at both levels, and one layout of both levels through
  every stage of the build from one `make signoff` of a clean checkout of
  `317bacf` (`release-11`);
- SIGNOFF PASS in both modes at both levels on the delivered databases,
  with the `frozen`, `levels` and `goals` checks (`signoff-slice-27`,
  `signoff-engine-30`);
- flat timing across both levels in both modes at SS and FF, clock
  insertion and skew across both levels within 595 ps and 100 ps, and every
  slice interface within its budget in all four placements, in both modes
  at SS and FF (`flat-routed-23`); the budget check fails on any placement
  over a budget and on a table that lacks a slice or an interface;
- the budget table of the slice's interfaces with the worst placement and
  the flat slack of release 1.3 (constraints document, section "Revision
  from flat timing");
- the engine's top clock tree by script, chain order after the tree with
  lockup latches, the crossbar slew repair on bus-wire values, the routed
  ECOs with their fallbacks (DRT-1231, RSZ-0074), the scan port ECO and the
  leakage ECOs with the flat floor of every swap, each with its record
  (`runs/closure.rst`, `runs/scan_eco.rst`, `runs/leakage_eco.rst`);
- the scan flush through all 4 slice chains and all 20 engine chains, the
  four-state simulation on both final netlists, the own layout checks, and
  the hand-off views of both levels (`make handoff`, manifests in
  `runs/handoff/`);
- reset rules tested as the specification states them and a checker on each
  slice's own ports (`make slice-ports`).

Open: nothing is pending. `signoff run --release` (the release bars) was
not run on release 1.3 at either level. In the sign-offs of
`release-11`, `lock`, `antenna`, `rebuilt`, `faults` and `record` are not
applicable, and `levels` at the slice; CI runs the lock check. Known
weaknesses:
- the leakage ECO is greedy, one cell at a time in order of slack, and not
  an optimum; it keeps every register and latch and the whole clock tree
  at their threshold voltages (the registers' clock pins load the tree),
  so the slice keeps 0.080 mW and the spine 0.085 mW of register leakage
  (power reports of `signoff-slice-27` and `signoff-engine-30`, read by
  `scripts/leakage_table.py`); its hold rule takes back swaps that cost a
  neighbour's path under 15 ps as little as 0.1 ps;
- the ECO's swap step judges each swap on a timing graph updated after
  every swap, and the first choice is made on those figures; the prune
  that follows, on a graph built anew, takes back any swap that it finds
  below a floor (none of the slice's 5,383 or the engine's 3,701 swaps in
  `release-11`'s prune in `func` at SS);
- the slice's swaps are judged at the slice: its port paths keep 100 ps
  there, and flat timing judges the result afterwards (`make vt-flat-check`),
  not while swapping; the engine's swaps are judged against flat timing's
  slack and budget margins read before the engine's ECO, with 2 ps kept in
  each margin;
- the ECO's floors and the flat check's floors are figures of release 1.1
  written into `scripts/vt_swap.tcl` and `scripts/vt_flat_check.py`;
- the ECO keeps its hold floor at FF only, and hold at SS is judged
  afterwards by sign-off and flat timing (+20.5 ps flat at SS in `func`,
  `flat-routed-23`);
- the spine's swaps spend the slack that the slice budgets left on the
  paths into the slices: every placement stays within its budget, but the
  least margins fall from 39.0 to 3.4 ps (query inputs), 7.2 to 3.9 ps
  (crossbar outputs), 28.6 to 4.4 ps (scan outputs) and 37.0 to 5.4 ps
  (depth inputs), in `func` at SS, from the flat timing that the engine's
  ECO reads (`make flat-cells` on `slice-lkg-5` and `engine-eco-12`) to
  `flat-routed-23`; the pass-control input's 2.3 ps is the same before and
  after; the ECO keeps 2 ps of each;
- the margins are small in places (`flat-routed-23`): core-clock skew
  across both levels 90.2 ps at SS against 100, flat hold +6.0 ps at FF,
  the least slice budget margin 2.3 ps (`u_slice_nw`'s pass-control input
  against its `-max` at SS), and the south scan inputs' +17.0 ps against
  their `shift` `-min` of 0 at FF;
- a sign-off run that reads a build outside the checkout records no hash
  of the GDS, and the engine's check `levels` then finds no slice run for
  it (`signoff-engine-20`): `build` must be a link inside the checkout;
- the timer may write the two `setup_rising` groups of `core_rst_n` and of
  `ring_rst_n` in the engine's SS timing view in either order (seen in
  `release-8`), so the view's checksum in the hand-off manifest can change
  while its content does not; `release-11`'s views match the remake's byte
  for byte;
- the hand-off manifests of a `make signoff` say "with local changes",
  because both sign-offs write their figures into `runs/signoff.csv`, a
  tracked file, before `make handoff` runs (`runs/release.rst`, section of
  `release-11`);
- three mutants survive signoff's mutant check; the slice port checker,
  which runs beside signoff, catches two of them in scratch runs, and one
  (survivor 107, `request_armed` through a core reset) is shown unreachable
  by argument only (`runs/mutants.rst`);
- the scan port ECO's delay cell counts are fixed in its script from
  release 1.0's flat figures and its session times `func` only; on release
  1.3's engine the budget check passes with them (`flat-routed-23`), but
  they were not derived again; the ECO routes the changed nets as the
  router gives them and does not choose their layers or spacing; and
  `signoff/oqe_engine_eco.toml`'s `[frozen]` exceptions name release 1.1's
  cells (it is run only for release 1.1, at commit `0c2d870`);
- the tie cells at the slice pins and the far clock sink are repaired in
  the scan port ECO on the routed engine, not before routing: the engine's
  flow shares one tie cell across the spine (`engine-final-15`), and in
  `release-9` its placement left one crossbar flop 61 um from its leaf
  buffer, 63.4 ps at TT (in `release-10` and `release-11` no sink passed
  60 ps and none moved);
- the ring outputs' delay cells are placed by the scan port ECO on the
  routed engine at a fixed size (one `BUFx2_ASAP7_75t_R` per output read by
  the spine, 18 on `u_slice_se`); the flow's hold repair does not see the
  slice's `-min` budgets, so only the flat budget check tells that they
  suffice (least ring output hold margin 30.8 ps at SS, `flat-routed-23`);
- a routed ECO round whose incremental route stops on DRT-1231 takes out
  the wires around the named pin's cell and routes again, up to five
  times, and then routes every signal net again; in the slice's first round
  of `release-10` and `release-11` the route after that step stalled at 271
  violations, the second and third rounds cleared them, and nothing but
  the sign-off's routing check tells that the last round ends clean;
- the flow's macro check does not test the 48 nm pin grid
  (`runs/ci_checks.rst`);
- the flow's ECO sessions have the slow and fast corners only, and the
  register nearest the mean at every corner that they take for the port
  budgets differs from sign-off's, which also has the typical corner; the
  difference was 6.6 ps on a scan input of `engine-final-5`
  (`runs/layout.rst`) and has not been measured on release 1.3;
- a rerun of the first routed ECO round on a kept build reads the SDC that
  the last round wrote over the route's; a clean build is not affected;
- after RSZ-0074 the rest of that repair builds every net's tree from
  placement, not from the routes, and the named net is routed again whole;
  the cause inside the repair is not known, so the next routed database
  may stop on another net (20 nets a command at most, then the round
  fails).

## Own checks

Each check below is a script of the project, seen to fail once on a bad input
(the record named), and fails when it cannot run.

| check | command | record | result |
|---|---|---|---|
| scan shift simulation through every chain | `make scan-flush-slice`, `make scan-flush-engine` | `runs/scan_flush.rst` | `slice-lkg-4`: 4 chains of 476, 801, 802, 802 flops pass; `engine-lkg-11`: all 20 chains pass (remake of `release-10` at `317bacf`) |
| four-state reset simulation (Icarus) | `make xsim` (in CI), `make xsim-slice-final`, `make xsim-engine-final` | `runs/four_state.rst` | RTL and the swapped netlists of `slice-lkg-4` and `engine-lkg-11`: three runs pass at each (remake of `release-10`) |
| slice port rules on every bench run | `make slice-ports` (in CI) | `runs/bench_resets.rst`, `runs/mutants.rst` | 12 runs, 4 slices, no violation (remake of `release-10`) |
| flat timing, both levels, both modes, SS and FF | `make -j4 flat-timing` | `runs/flat_timing.rst` | PASS in all four sessions (`flat-routed-22`, release 1.3): `func` setup +20.0 ps at SS, hold +6.0 ps at FF |
| slice budgets in every placement, both modes, SS and FF | `make flat-budgets` | `runs/scan_eco.rst` (fails on `flat-routed-8`, 8 placements over budget), `runs/leakage_eco.rst` (fails on a table without one slice's rows, 16 rows missing; fails on `flat-routed-13` and `-14`), `runs/release.rst` (fails on `flat-routed-21`, `u_slice_se`'s ring outputs 6.1 ps over their hold budget) | PASS, 64 interface checks (release 1.3 `flat-routed-22`, least margin 2.3 ps) |
| flat floor of every leakage swap, both levels, both modes at SS | `make vt-flat-check` | `runs/leakage_eco.rst` (fails on a table with one swapped cell's slack set to 12 ps) | PASS (`flat-routed-22`) |
| footprints of threshold-voltage twins | `make vt-footprint-test` (in CI) | `runs/leakage_eco.rst` | six pairs answered as known: three twins alike, three other pairs differ |
| clock insertion 595 ps and skew 100 ps, both levels | `make clock-insertion` | `runs/flat_timing.rst`, `runs/clock_tree.rst` | PASS (`flat-routed-22`): latest sink 488.9 ps at SS, skew 90.2 ps |
| SLVT share, each level and together | `make slvt-share` | `runs/own_checks.rst` | release 1.3: slice 5.3%, spine 1.3%, together 4.7% (remake of `release-10`) |
| slice feed points against the engine's via stacks | `make feed-points` | `runs/own_checks.rst` | 288 of 288 per net in all four slices (remake of `release-10`) |
| utilization, channel, floorplan and scan | `make final-floorplan`, `make slice-check` | `runs/own_checks.rst`, `runs/ci_checks.rst` | slice 58.3%, chains as above; engine channel 4.32 um, 20 chains (remake of `release-10`) |
| SRAM clock lead | `reports/.../sram_clock_taps.rpt` | `runs/layout.rst` | `slice-final-14`: leads 58.5, 42.5, 53.2, 47.4 ps, each at least 40 |
| query latency | bench `+test=latency` | `runs/bench_first.rst` | 10 cycles |
| a build's release databases against another build's, file by file, dates aside | `make build-compare REF_BUILD=FOLDER` | `runs/release.rst` (fails on a missing swap table, a GDS with one bit flipped, a SPEF with changed capacitances, a missing folder) | not run on release 1.3 (`release-11` was compared with the remake of `release-10` by `cmp`, `runs/release.rst`) |

## Using the repository

Tools that the project needs: `signoff` (the project's sign-off; only
`SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts with OpenROAD,
OpenSTA and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout, GNU make
and time, and Python 3 with pytest (`.ci/run` installs what is missing).

| command | what it does |
|---|---|
| `make GRADE=1150 ...` | the same targets for the 1.15 GHz grade, in `build/g1150`: `make GRADE=1150 test` (the grade's benches, mutants and coverage, early sign-off, four-state run, slice port checker on a tree with the grade's units, `grade-designs-check` and `grade-lockstep`), `make GRADE=1150 timing` (placed timing with failing path classes and SLVT share), `make GRADE=1150 flat-placed` (both placed levels flat, ideal clocks), `make GRADE=1150 signoff` (both levels to GDS and `signoff run` of `signoff/oqe_*_1150.toml`, flat, scan, four-state and own checks; not yet run) |
| `make test` | the CI checks (`.ci/run` runs it and `make GRADE=1150 test` side by side): lock, design, bench and coverage at both levels, mutants, the model's tests, the four-state simulation, the slice through global placement with the flow checks and the floorplan check, `signoff run --early` at both levels, and the leakage ECO's footprint comparison test |
| `make -j3 signoff` | release 1.3 from committed files: both levels to GDS with their ECO rounds, the scan port ECO on the engine, both leakage ECOs (`make slice-leakage`, `make slice-leakage-abstract`, `make engine-leakage`), `signoff run` of both swapped levels (`signoff-slice-1.2`, `signoff-engine-1.2`), flat timing with the clock and budget checks and the flat floor of the swaps (`flat-checks`), the scan flush, the four-state simulations, the slice port checker, the own checks and the hand-off views, all on the leakage ECOs' databases (`RELEASE=1.2`, the default, names this build, which releases 1.2 and 1.3 share) |
| release 1.1 | `make signoff` in a checkout of commit `0c2d870`. In this tree, outside `make signoff` and CI, `make signoff-slice signoff-engine` runs release 1.1's configurations (`signoff/oqe_slice.toml`, `signoff/oqe_engine_eco.toml`, whose `[frozen]` table names release 1.1's cells) on this tree's levels before the leakage ECOs, and `make flat-checks own-checks scan-flush-slice scan-flush-engine xsim-slice-final xsim-engine-final handoff RELEASE=1.1` the checks, into `build/flat_1.1`, `build/dft_1.1` and `build/handoff_1.1` |
| release 1.0 | `make signoff` in a checkout of commit `5fc8b4d`. In this tree, outside `make signoff` and CI, `make signoff-engine-1.0` runs release 1.0's configuration (`signoff/oqe_engine.toml`) on this tree's engine before the scan port ECO, and the checks run as for release 1.1 with `RELEASE=1.0` |
| `make slice-final`, `make engine-final` | each level to GDS: synthesis, floorplan, placement, clock tree, global and detailed routing, three routed ECO rounds (`scripts/eco.tcl`, with its fallbacks on DRT-1231 and RSZ-0074; the second and third on the parasitics that `scripts/eco_extract.tcl` extracts, with the port budgets measured again by `scripts/eco_budgets.tcl`, the third with delay cells by `scripts/eco_delay_cells.tcl`) and the final stage; the engine starts from the routed slice's views (`make slice-abstract`) and restarts from synthesis when their content changes |
| `make engine-scan-eco` | the scan port ECO (`scripts/scan_eco.tcl`: the scan runs to the slices, a tie cell of its own at each slice input held constant, far clock sinks to a nearer leaf, a delay cell in front of the spine's loads of each slice ring output) on a copy of the engine's final database, in the flow variant `scan_eco`, with the flow's final report and merge after it; results in `build/oqe_engine_eco/final/` |
| `make slice-leakage`, `make slice-leakage-abstract`, `make engine-leakage` | the leakage ECOs (`scripts/vt_swap.tcl`) on copies of the final slice and ECO engine, in the flow variant `leakage`, one session for each step, mode and corner, with the flow's final report and merge after each; the slice's views of one corner a session; results in `build/oqe_slice_lkg/` and `build/oqe_engine_lkg/final/`, with the swaps in `vt_swaps.tsv`; the engine's ECO reads flat timing's slack of each cell and each slice pin's budget margin (`make flat-cells` on the swapped slice and the scan port ECO's engine, into `build/flat_leakage_start`); `SLICE_LKG_AFTER=` and `ENGINE_LKG_AFTER=` start them on the databases already in the build |
| `make vt-flat-check`, `make vt-footprint-test` | the flat floor of every swap of both leakage ECOs, read from `make flat-cells` on both swapped levels; the footprint comparison of the leakage ECO against pairs whose answer is known (in `make test`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs of both levels with manifests, in `build/handoff/` |
| `make build-compare REF_BUILD=FOLDER` | compares the release databases, netlists, SPEF, views and swap tables of `build/` with another build's, file by file, a SPEF's and a GDS's dates aside (`scripts/build_compare.py`); fails on any file that differs or is missing on one side |
| `make commit-dates` | gives a checkout laid anew over a kept build its commits' dates, so that only changed stages run again |
| `make engine-power-sources` | the supply feed points of both levels, written into `signoff/*.power.toml` |
| `signoff run signoff/oqe_slice_lkg.toml`, then `signoff/oqe_engine_lkg.toml` | sign-off of the release's slice and engine (the leakage ECOs' levels); `signoff/oqe_slice.toml` and `signoff/oqe_engine_eco.toml` for the levels before it, as release 1.1 signed them off, `signoff/oqe_engine.toml` for release 1.0's engine; the slice's configurations include `signoff/oqe_slice.common.toml`, the engine's `signoff/oqe_engine.common.toml` |
| `make -j4 flat-timing`, `make clock-insertion`, `make flat-budgets` | flat timing of both levels, clock insertion and skew, and the slice's budgets against it, which fails where any placement asks more than a budget in either mode at SS or FF, and where a table lacks any of the four slices or any interface of the slice's constraint set; `make flat-export` writes the engine's netlist and estimated SPEF from its global route for a run before detailed routing |
| `make own-checks`, `make scan-flush-slice`, `make scan-flush-engine`, `make xsim` | the layout checks, the scan shift simulations and the four-state simulation; the checks of the final databases first make both levels' final stages, and `FINAL_AFTER=` runs them on the databases in the build (`SIGNOFF_ENGINE_AFTER=`, `ENGINE_AFTER=` and `HANDOFF_AFTER=` do the same for the engine's sign-off, its flow and the hand-off views) |
| `make input-transition-probe` | the slack that the slice's inputs lose by input transition, behind the 150 ps limit of its views |
| `make pictures` | the placed layout pictures in `build/pictures/` |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from committed files. The engine's
flow reads the slice's views, and a change of their content makes the
engine's next `make` start again from synthesis; don't write them while an
engine run is going, and don't edit a script that a running stage reads
(OpenROAD reads its script as it goes). Each final stage merges its GDS
again with a new date inside, and the engine's sign-off needs the slice's
sign-off run on the very GDS that the engine holds (check `levels`), so
both levels' final stages and sign-offs belong in one `make signoff`. The flow runs
with `NUM_CORES=8` unless told otherwise, so that two runs of a checkout give
the same databases. `signoff run ... -D build=FOLDER` reads the results of
another build folder.
