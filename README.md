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

**Release 1.3 is commit `317bacf`.** It has two changes of the RTL, laid
out in one new run of both levels from synthesis (run `release-10`,
`runs/release.rst`):
- `COMPARE_TILES` is 32, the value that the requirements plan (20 before).
  A full-screen query takes 64 cycles instead of 104, and an aligned
  256x128-pixel object one cycle instead of two. The slice has 17,161 cells
  after synthesis (19,412 at 20), and its outline follows that synthesis at
  54% starting utilization: 83.322 x 196.56 um, the engine 196.668 x
  401.76 um.
- `query_ready` stays high while a query of more than one cycle is
  broadcast with room in the front end (`spine_query_front`; the locked
  bench's run `large` checks it, `runs/front_ready.rst`).

Every stage of release 1.2's build runs on the new layout: both levels to
GDS with their three routed ECO rounds, the scan port ECO on the engine,
both leakage ECOs, sign-off, flat timing, the scan flush, the four-state
runs, the slice port checker, the own checks and the hand-off views, all
from one `make signoff` of a clean checkout of the release commit with
`build` a link inside the checkout to an empty folder (run `release-11`,
3 h 7 min, status 0). The slice gives **SIGNOFF PASS** in both modes
(`signoff-slice-27`), the engine **SIGNOFF PASS** in both modes
(`signoff-engine-30`, with the `levels` and `goals` checks), and flat
timing, the clock insertion check and the budget check pass on both
levels together (`flat-routed-23`). Every database, netlist, swap list,
sign-off figure (the simulations' run times aside) and flat table of
`release-11` is bit for bit that of `release-10` (a clean checkout of
`cecaf68`) made again in its build from the scan port ECO at the release
commit, whose run names the figures below give: slice `slice-lkg-4`
(`signoff-slice-25`), engine `engine-lkg-11` (`signoff-engine-29`), flat
`flat-routed-22`; the GDS and SPEF files differ in their date records
only.

Against release 1.2 the flow has four more steps: the routed ECO takes
out only the wires around a pin that the router finds no access for
(DRT-1231) before it falls back to a full reroute; the scan port ECO gives
each slice input held constant by the spine a tie cell of its own, moves a
clock sink that passes 60 ps at SS to a leaf whose buffer is nearer, and
puts a delay cell in front of the spine's loads of each slice ring output;
and the engine's leakage prune keeps 0.5 ps above its setup floor
(`runs/release.rst` gives the runs that called for them). The leakage
ECO's floors are still release 1.1's figures. Nothing is pending:
`signoff/pending` is empty.

**Release 1.2 is commit `978d31f`.** It is release 1.1 with one change,
a scripted ECO on each routed level that swaps data-path cells to a higher
threshold voltage of the same footprint where the timing does not need the
fast cell (`scripts/vt_swap.tcl`, record `runs/leakage_eco.rst`), with no
cell added, removed or moved and no wire changed. `make signoff` from a
clean checkout of it, with `build` a link inside the checkout to an empty
folder (run `release-8`, `runs/release.rst`, 5 h 35 min, status 0),
rebuilt release 1.1's databases bit for bit, applied both leakage ECOs
(`slice-lkg-2`, `engine-lkg-5`, bit for bit the development runs
`slice-lkg-1` and `engine-lkg-4`, the dates inside the GDS and SPEF files
aside) and gives **SIGNOFF PASS** in both
modes for the swapped slice (`signoff-slice-20`) and the swapped engine
(`signoff-engine-23`), each under its own configuration with a `[frozen]`
table and the leakage goals, and again with the release bars on the same
databases (`signoff-slice-21`, `signoff-engine-24`). The slice leaks
0.759 mW against release 1.1's 1.083 (goal 0.86), the spine 0.168 mW
against 0.344 (goal 0.275), and the engine's power at SS is 44.88 mW
against 48.08. Flat timing, the clock insertion check, the budget check
and the flat floor of every swap pass on both swapped levels
(`flat-routed-17`). Nothing is pending: `signoff/pending` is empty.

**Release 1.1 is commit `0c2d870`.** It is release 1.0 with one change, a
scripted ECO on the engine's routed database that brings the scan runs
between the engine's ports and the slices' scan pins within the slice's
budgets in all four placed contexts (`runs/scan_eco.rst`). `make signoff`
from a clean checkout of it, with `build` a link to an empty folder (run
`release-7`, `runs/release.rst`, 5 h 38 min), rebuilt both levels of
release 1.0 bit for bit, applied the ECO (`engine-eco-5`) and gives
**SIGNOFF PASS** in both modes for the slice (`signoff-slice-16`) and for
the ECO's engine under its own configuration with a `[frozen]` table
(`signoff-engine-19`), and again with the release bars on the same
databases (`signoff-slice-15`, release 1.0's run on this slice, and
`signoff-engine-18` on `engine-eco-4`, which the run's ECO gave again bit
for bit). Flat timing across both levels, the clock insertion
check and the budget check pass at SS and FF (`flat-routed-12`: `func`
setup +16.5 ps at SS, hold +7.2 ps at FF; all 64 interface checks of the
budget check).

**Release 1.0 is commit `5fc8b4d`** (run `release-6`, 5 h 2 min): the slice
`slice-final-9` (`signoff-slice-14`, `signoff-slice-15`) and the engine
`engine-final-11` (`signoff-engine-12`, `signoff-engine-13`), both SIGNOFF
PASS, with flat timing passing (`flat-routed-8`: `func` setup +17.9 ps at
SS, hold +7.2 ps at FF; latest sink 484.8 ps, core-clock skew 92.9 ps at
SS and 62.5 ps at FF). Its budget check, as `make flat-budgets` now makes
it, fails: 8 placements of the scan interfaces are over the slice's
budgets. Release 1.1's make rebuilds its databases on the way, and
`make signoff-engine-1.0` signs its engine off again (section "Using the
repository").

## Speed grade at 1.15 GHz

A second speed grade, `core_clk` at 869 ps, is in work (`make GRADE=1150`,
build folder `build/g1150`, record `runs/grade_1150.rst`). Release 1.2
stays the signed-off design, and without `GRADE` every target builds it as
before. The grade has its own constraints (`constraints/g1150`), flow
configurations (`flow/g1150`), design files (`designs/oqe_*_1150.json`,
written by `make GRADE=1150 grade-designs`) and sign-off configurations
with the locked limits (`signoff/oqe_*_1150.toml`). Its RTL differs by
unit: a file of `rtl/g1150` replaces its released namesake. Those files are
whole copies of the released units, because the released files stay
frozen. The plan is in the specification and the constraints document,
sections "Speed grade at 1.15 GHz", and its review rows G1 to G3 and V1 to
V5 in `doc/design_review.rst`.

Where it stands:
- Trial on the released RTL at 869 ps: synthesis is the released netlist;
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
- The locked bench failed `reset_both` seed 6 at 869 ps on the released
  RTL; the grade's `oqe_spine` change fixes it, and the grade passes the
  bench, coverage and mutants at both levels with the release's three
  survivors (`bench-g1150-3`) and the four-state simulation.
- The grade's slice constraint set is derived from the four placed contexts
  of the grade's engine (`scripts/placed_contexts.tcl`); it is revised once
  from the grade's first routed flat timing.
- Each scan chain of the grade comes back to its own ports
  (`OQE_SCAN_LOOPS`, in `scripts/scan_stitch.tcl` and
  `scripts/scan_reorder.tcl`; without it both scripts behave as before).
- The 1.06 GHz synthesis netlists of both levels built at commit `588e97f`
  are byte for byte release-8's (`relchk-12`).

Open for the grade: the first full pass at both levels with its sign-off
verdicts, flat timing, clock and budget checks and the revision of the
slice set; the routed timing of the query input class (-36.7 ps on the
released routed slice at 869 ps, `released-869`); the RTL freeze and the
grade's outline in its limits; the grade's clean-checkout `make signoff`;
and `make build-compare` of a fresh release 1.2 build against release-8,
needed because the Makefile, `scripts/checks.mk`, `scripts/handoff.mk`,
`scripts/flat.mk`, the flat timing scripts and both scan scripts changed
(each with its released behaviour as the default).

Erratum of the 1.06 GHz releases, found by the grade's bench: a core reset
asserted with `test_mode` high can let one result leave with another
query's id in the edges before the window's reset acts (`runs/grade_1150.rst`,
section "Grade units"). The interface excludes moving a reset with
`test_mode` high and the clocks running outside scan test, but the locked
bench does it in `reset_both`.

## Status

Release 1.3's RTL is that of commit `0e2bbfb` (`COMPARE_TILES` 32 and the
query ready fix); no later commit changes `rtl/` but the grade's units in
`rtl/g1150`. Releases 1.0 to 1.2 were built from the RTL of commit
`d4f2b8c`. The outline follows the synthesis that is laid out: slice
83.322 x 196.56 um (16,378 um2), engine 196.668 x 401.76 um (79,013 um2),
with a 30.024 um spine strip and a 4.32 um channel between the slice
pairs; releases 1.0 to 1.2 had 85.266 and 200.556 um. Each figure below
names its run; `runs/runs.rst` gives each run's commit and inputs,
`runs/layout.rst` its layout record and `runs/release.rst` the release runs.

- **Release 1.3** (run `release-10` made again from the scan port ECO at
  `317bacf`, and bit for bit the release run `release-11`,
  `runs/release.rst`): the slice
  `slice-lkg-4`, the leakage ECO on `slice-final-14`, **SIGNOFF PASS** in
  both modes (`signoff-slice-25`, 28 checks, `frozen` and `goals` among
  them): setup +10.9 ps at SS, hold +9.3 ps at FF, 21,050 cells placed,
  5,240 swapped, leakage 0.748 mW (goal 0.86), power 9.39 mW at SS, static
  IR drop 0.58%. The engine `engine-lkg-11`, the leakage ECO on
  `engine-eco-11` (the scan port ECO on `engine-final-15`), **SIGNOFF
  PASS** in both modes (`signoff-engine-29`, 29 checks, `levels` and
  `goals` among them): setup +35.8 ps at SS, hold +9.8 ps at FF, 14,354
  spine cells placed, 3,679 swapped, spine leakage 0.158 mW (goal 0.275),
  power 42.40 mW at SS (goal 48.079), static IR drop 0.99%. Flat timing of
  both levels (`flat-routed-22`): `func` +20.0 ps at SS, hold +6.0 ps at
  FF, `shift` +756.9 ps; all 64 budget checks pass, least margin 2.3 ps.
- **Release 1.2** (run `release-8`, commit `978d31f`: slice `slice-lkg-2`
  with `signoff-slice-20` and `-21`, engine `engine-lkg-5` with
  `signoff-engine-23` and `-24`, flat timing `flat-routed-17`; every
  database, figure and flat table as in the development runs below, which
  the figures name; `runs/release.rst`, `runs/leakage_eco.rst`):
  the slice `slice-lkg-1`, release 1.1's `slice-final-10` through the
  leakage ECO, **SIGNOFF PASS** in both modes under
  `signoff/oqe_slice_lkg.toml` (29 checks in `signoff-slice-17`, 30 with the
  release bars in `signoff-slice-18` and `-19`, `frozen` and `goals` among
  them):
  6,839 cells swapped, none moved, no net rerouted; leakage 0.759 mW
  (-29.9%), power 10.00 mW (-0.74), setup +15.18 ps at SS (+15.19 in
  release 1.1), hold +4.85 ps at FF (unchanged), clock latency, skew and
  clock-pin slew unchanged. The engine `engine-lkg-4`, release 1.1's
  `engine-eco-5` through the leakage ECO against the swapped slice's views:
  **SIGNOFF PASS** in both modes under `signoff/oqe_engine_lkg.toml`
  (30 checks in `signoff-engine-21`, 31 with the release bars in
  `signoff-engine-22`, `frozen`, `levels` and `goals` among them): 3,627 cells swapped, none moved, no net rerouted; spine leakage
  0.168 mW (-51.1%), power 44.88 mW with four slices, setup +48.35 ps at
  SS (+49.78 in release 1.1), hold +10.33 ps at FF (unchanged), clock
  latency, skew, clock-pin slew (55.7 ps at TT) and port skew unchanged,
  static IR drop 0.95%. Flat timing (`flat-routed-16`): `func` +16.5 ps at SS,
  hold +7.2 ps at FF, `shift` +757.3 ps, clock insertion 484.8 ps and skew
  92.9 / 62.5 ps as in release 1.1; the budget check passes all 64, the
  least margin now 2.4 ps (`u_slice_ne` query inputs, 53.6 ps in release
  1.1); every swap keeps its flat floor (`make vt-flat-check`). The scan
  flush of all 4 slice and 20 engine chains, the four-state simulations of
  both swapped netlists, the own checks (SLVT 5.3% in the slice, 1.8% in
  the spine, 4.8% together) and the hand-off views pass on them. Earlier
  rule sets at the engine, `engine-lkg-1` to `-3`, failed the budget
  check.
- **Release 1.1, slice** (run `slice-final-10` of `release-7`, bit for bit
  `slice-final-9`): **SIGNOFF PASS** in both modes against the revised
  constraint set (`signoff-slice-16`, 28 checks with `record` written, and
  `signoff-slice-15` with the release bars on the same database); setup
  +15.2 ps at SS, hold
  +4.8 ps at FF, 10.74 mW.
- **Release 1.1, engine** (run `engine-eco-5`: release 1.0's engine
  `engine-final-12`, bit for bit `engine-final-11`, through the scan port
  ECO): **SIGNOFF PASS** in both modes under `signoff/oqe_engine_eco.toml`
  (30 checks in `signoff-engine-19`, `frozen` and `levels` among
  them, and `signoff-engine-18` with the release bars on `engine-eco-4`,
  the same database); setup +49.8 ps at
  SS, hold +10.3 ps at FF, 48.08 mW with four slices. The ECO added 17
  delay cells, resized 36 buffers, moved 5 of them and routed 77 nets again;
  ports, pins, outline, clock tree, logic and every other cell's place are
  those of release 1.0 (`frozen`).
- **Flat timing across both levels** (`flat-routed-12`, `make flat-checks`
  inside the release run): all four sessions pass, `func` at SS +16.5 ps
  (now the scan input path of `u_slice_nw`'s chain 2, 1.4 ps below release
  1.0's +17.9), hold +7.2 ps at FF; the clock insertion check passes at SS
  and FF with release 1.0's figures, since the ECO touches no clock net;
  the budget check passes all 64 interface checks, the closest the ring
  outputs' -45.4 ps against -50 at SS and the scan inputs' +10.5 ps against
  0 in `shift` at FF.
- **The rest of the release run**: the scan flush through all 4 slice
  chains and all 20 engine chains, the four-state simulation of the RTL and
  of both final netlists, the slice port checker, the own checks and the
  hand-off views of both levels (`runs/handoff/`) all pass on the ECO's
  engine.
- **Release 1.0** (run `release-6`, commit `5fc8b4d`): the slice as above;
  the engine `engine-final-11`, SIGNOFF PASS in both modes (29 checks in
  `signoff-engine-12`, 30 with the release bars in `signoff-engine-13`),
  setup +49.2 ps at SS, hold +10.3 ps at FF, 48.06 mW; flat timing
  `flat-routed-8` passing (`func` +17.9 ps at SS, hold +7.2 ps at FF). Before
  it, `release-4` (commit `fc2f265`) missed flat timing by 12.2 ps and
  `release-5` (commit `26ccf97`) stopped on RSZ-0074 in the engine's third
  ECO round; each attempt has its record in `runs/flat_timing.rst` and
  `runs/release.rst`.

Closure work, each class with its run record:

| class | cause | fix | before | after |
|---|---|---|---|---|
| core-clock skew across both levels (`runs/clock_tree.rst`) | the builder spread the spine's window and router flops from 443 to 550 ps, and the south slices arrived 25 ps before the north ones | `scripts/engine_clock_tree.tcl`: trunk up the spine, equal branches to the slice pin rows, spine taps centred in the slices' window read from their views | 143.9 / 102.0 ps at SS / FF, latest sink 549.8 ps (`flat-routed-1`) | 92.9 / 62.5 ps, latest sink 484.8 ps (`flat-routed-8`) |
| clock-pin slew at TT, port skew | crossbar skid flops on long stock-tree leaves; the spine's flops spread over 107 ps | the same tree | 78.3 ps on 6 pins; port skew 50.8 ps (`signoff-engine-1`) | 55.7 ps and 18.9 ps, within 60 and 47.15 (`signoff-engine-12`); the 55.7 ps is a 62 um stub of one leaf to two synchronizer flops that placement put in a gap since `engine-final-7` (`runs/scan_eco.rst`, section "Clock-pin slew at TT") |
| hold buffers from scan order (`runs/scan_order.rst`) | chains in location order join neighbours on different clock leaves | `scripts/scan_reorder.tcl` orders the chains along the leaves after the tree, with DLLx1 lockup latches clocked by the launching leaf | slice 2,373, spine 5,182 after the tree | slice 1,409, spine 726 (`slice-final-9`, `engine-final-11`) |
| functional setup on scan inputs | the hold buffers on the chains' first flops sat in the 620 ps budget | the chain order above; the shift inputs take the arrival that the engine delivers (`-min 0`, derived in `doc/constraints.rst`) | -91.6 ps at the engine (`signoff-engine-1`), -174.2 ps flat (`flat-routed-1`) | met at both levels' sign-off; +30.2 ps flat through the worst scan input (`flat-routed-8`), +16.5 ps in release 1.1 (`flat-routed-12`) |
| crossbar slew (`runs/crossbar_slew.rst`) | the bus nets carry 30% more coupling than the platform's wire values give | slew repaired once more on bus-wire values after the engine's global route (`scripts/bus_slew_repair.tcl`) | 37 pins over 0.32 ns, worst 0.410 ns (`signoff-engine-1`) | none over (`signoff-engine-4` onward) |
| hold in the window and into the skid | no routed ECO on the engine | three routed ECO rounds on the engine | -3.7 ps at FF (`signoff-engine-1`), -7.9 ps flat (`flat-routed-1`) | +10.3 ps at FF at sign-off (`signoff-engine-12`); flat hold +7.2 ps at FF (`flat-routed-8`) |
| engine routing time (`runs/engine_routing.rst`) | the dense south end of the strip, 29% of its cells hold buffers | the chain order; M2 kept freer at global route; the tree without the builder's root-net spacing rule, which had stopped global routing from converging | 3 h 32 min, 7,892 violations after the first pass (`engine-final-2`) | 16 min, and the engine from synthesis to GDS in 1 h 26 min (`release-6`) |
| slice hold at the scan inputs (`runs/layout.rst`) | the hold repair stops at three scan inputs (RSZ-0064) | `scripts/eco_delay_cells.tcl` in a third ECO round; the final SPEF with the cuts' resistance | -14.9 ps at FF (`signoff-slice-7`) | +4.8 ps (`signoff-slice-14`) |
| transitions at slice inputs (`runs/flat_timing.rst`) | the slice's views had no limit on their input pins and scalar arcs written with a sharp edge | 150 ps `max_transition` on every data input, setup arcs written at 150 ps (`scripts/write_abstract.tcl`) | up to 0.73 ns at the pins, 0.76 ns at the first loads, unchecked (`flat-routed-2`) | worst 0.130 ns at a slice pin, checked by the engine's sign-off (`signoff-engine-12`); 0.132 ns in release 1.1 (`signoff-engine-19`) |
| the engine's ECO blind to the slices (`runs/layout.rst`) | an empty `SLICE_VIEWS` in the ECO's make rules; the SPEF read into no scene | `SLICE_VIEWS` set first; `scripts/read_extracted.tcl` with guards on both | setup -1.2 ps at the engine's sign-off, -25.2 ps flat (`engine-final-5`) | +17.2 ps, -8.7 ps flat (`engine-final-6`) |
| flat timing of the engine's input paths (`runs/flat_timing.rst`) | flat timing reads them 24 to 31 ps worse than the engine's ECO does, 17 ps of it the budgets' register | ECO setup margin 40 ps on the engine (`ECO_SETUP_MARGIN`, commit `26ccf97`) | -8.7 ps flat (`engine-final-6`, `flat-routed-4`) | all four sessions pass, `func` at SS +17.9 ps (`flat-routed-8`), +16.5 ps in release 1.1 (`flat-routed-12`) |
| the engine's third ECO round stopped on RSZ-0074 (`runs/release.rst`) | on a routed database the repair builds each net's tree from the global routes, and for one net of the spine's window that tree missed 10 of its 11 loads though its guides covered them | `oqe_repair` in `scripts/eco.tcl`: the named net's wire is taken out, the repair runs again on trees from placement, the net is routed again (commit `5fc8b4d`) | `release-5` stopped after 4 h 36 min | `engine-final-10`, `release-6` through all three rounds |
| slice budgets of the scan interfaces in all four placed contexts (`runs/scan_eco.rst`) | the north runs cross the spine through slow buffers (BUFx24 and BUFx16f at light loads, RVT port drivers, BUFx3); the south slices' scan pins sit 3 to 6 um from the ports, so in `shift` the data arrives before their registers' clock | scan port ECO on release 1.0's routed engine (`scripts/scan_eco.tcl`): every buffer of the north runs an SLVT BUFx12f, delay cells in front of the south pins | 8 placements over budget: ring chain 602.2 ps in against 595, 603.6 ps out against 600; south scan inputs down to -24.0 ps against a `shift` `-min` of 0 (`flat-routed-8`) | all 64 interface checks pass: 566.2 and 535.1 ps, worst `shift` minimum +10.5 ps (`flat-routed-12`) |
| consistency of the levels | the engine had been routed and signed off with other slice views | the engine keeps checksums of the slice's views and netlist and starts again from synthesis when their content changes | | `engine-final-11` built, signed off and timed flat with `slice-final-9`'s views in one `make signoff`; in release 1.1 `engine-final-12` and its ECO `engine-eco-5` with `slice-final-10`'s |

## Targets and results

Release 1.3 (commit `317bacf`), from run `release-10` made again from the
scan port ECO at that commit: slice `slice-lkg-4` with its sign-off
`signoff-slice-25`, engine `engine-lkg-11` with `signoff-engine-29`, flat
timing of both levels `flat-routed-22`, the own checks of the same build.
The release run `release-11`, a clean checkout of `317bacf`, gives each
figure again, bit for bit (`slice-lkg-5`, `engine-lkg-12`,
`signoff-slice-27`, `signoff-engine-30`, `flat-routed-23`). Setup and hold are the worst over both
modes; the slews are judged by the sign-off's `electrical` and `clocks`
checks.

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

The tables below are those of releases 1.1 and 1.2, on the RTL of commit
`d4f2b8c` with `COMPARE_TILES` 20 and the outline of 85.266 um.

Release 1.1, all from run `release-7` (commit `0c2d870`): slice
`slice-final-10` with its sign-off `signoff-slice-16`, the ECO's engine
`engine-eco-5` with `signoff-engine-19`, flat timing of both levels
`flat-routed-12`, the own checks of the same run. Where release 1.0
differs (`release-6`: `engine-final-11`, `signoff-engine-12`,
`flat-routed-8`), its figure follows in brackets; the slice is the same
database in both.

| target | limit | slice | engine | both levels flat |
|---|---|---|---|---|
| setup slack, 943 ps at SS, 5% OCV, 30 ps uncertainty | at least 0 | +15.2 ps | +49.8 ps [+49.2] | +16.5 ps [+17.9] in `func`; `shift` +757.3 ps |
| hold slack | at least 0 | +4.8 ps at FF | +10.3 ps at FF | +7.2 ps at FF, +23.5 ps at SS |
| slew | 0.32 ns; 0.15 ns at slice inputs (their views) | worst 0.280 ns | no pin over its limit; the closest a slice input pin, `u_slice_nw/scan_in[2]` at 0.132 ns against 0.15 [`xbar_in_data[22]` at 0.130 ns] | |
| clock-pin slew at TT | 60 ps | 34.7 ps | 55.7 ps | |
| port-register skew | 47.15 ps | 19.2 ps | 18.9 ps | |
| clock insertion, flops and SRAM clock pins, both levels | at most 595 ps | 222.7 ps latency in the slice | 419.1 ps latency at the spine's port registers | 484.8 ps at SS, 311.3 ps at FF |
| core-clock skew across both levels | at most 100 ps | 42.5 ps inside the slice | | 92.9 ps at SS, 62.5 ps at FF |
| slice budgets in all four placements (`make flat-budgets`) | the slice's constraint set, both modes, SS and FF | | | all 64 interface checks pass [8 placements over budget] |
| DRC, LVS, routing | clean | clean; LVS by pin tracing (ASAP7 has no deck) | clean; LVS by pin tracing | |
| static IR drop | 1.0% slice, 2.0% engine | 0.32% at the engine's via-stack points | 0.98% at the 45 M9 points a net | |
| die area (goal) | slice 16,760 um2, engine 80,576 um2 | 16,760 um2 (85.266 x 196.56 um) | 80,576 um2 (200.556 x 401.76 um) | |
| utilization, slice | starting 54% | 58.0% after repair | | |
| SLVT share | at most 28% of cells | 24.1% | spine 12.3% [12.1%], 22.5% [22.4%] over both levels (`make slvt-share`) | |
| north-south channel | at most 10 um | | 4.32 um | |
| cells | planned 24,000 slice, 15,000 spine | 22,931 placed, 18,050 logic cells | spine 14,796 [14,779] placed, 10,409 logic cells | |
| hold buffers after the tree | | 1,409 | 726 | |
| power at SS, `workload` run | | 10.74 mW | 5.13 mW [5.11] in the spine, 48.08 mW [48.06] with four slices | |
| throughput, objects within 128x64 pixels | 1000 queries per kilocycle | 1000 (bench `+test=workload`) | 1000 | |
| query latency, oldest query | at most 14 cycles | 10 (bench `+test=latency`) | 10 | |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | |

Release 1.2 against release 1.1, with the targets of the leakage ECO:
slice `slice-lkg-1` (`signoff-slice-17` to `-19`), engine `engine-lkg-4`
(`signoff-engine-21`, and `signoff-engine-22` with the release bars), flat
timing `flat-routed-16`, own checks on the same databases
(`runs/leakage_eco.rst`); the release run `release-8` gave the same
databases and every figure again (`slice-lkg-2`, `engine-lkg-5`,
`signoff-slice-20` and `-21`, `signoff-engine-23` and `-24`,
`flat-routed-17`; `runs/release.rst`). The table above is release 1.1's;
of its figures, release 1.2 keeps the outline, the cell counts, the clock
figures, the coverage and the bench figures, and changes those in this
table; its slews are judged by the sign-off's `electrical` check and not
restated here.

| figure | target | slice 1.1 | slice 1.2 | engine 1.1 | engine 1.2 | flat 1.1 | flat 1.2 |
|---|---|---|---|---|---|---|---|
| leakage at SS | slice at most 0.86 mW, spine at most 0.275 mW | 1.083 mW | 0.759 mW | 0.344 mW | 0.168 mW | | |
| power at SS | at most release 1.1's | 10.738 mW | 9.998 mW | 48.079 mW | 44.88 mW | | |
| setup at SS, `func` | within 2 ps of release 1.1 | +15.19 ps | +15.18 ps | +49.78 ps | +48.35 ps | +16.5 ps | +16.5 ps |
| setup at SS, `shift` | within 2 ps of release 1.1 | +775.14 ps | +775.13 ps | +757.31 ps | +757.31 ps | +757.3 ps | +757.3 ps |
| hold at FF | no lower than release 1.1 | +4.85 ps | +4.85 ps | +10.33 ps | +10.33 ps | +7.2 ps | +7.2 ps |
| slice budgets (`make flat-budgets`) | 64 of 64 | | | | | PASS | PASS, least margin 2.4 ps (was 4.6) |
| clock insertion and skew | unchanged | 222.7 ps, 42.5 ps | the same | 419.1 ps, 54.2 ps | the same | 484.8 ps, 92.9 / 62.5 ps | the same |
| SLVT share | at most 28% | 24.1% | 5.3% | 12.3% | 1.8% | 22.5% | 4.8% |
| `[frozen]` | no cell moved, no wire changed | | 6,839 resized, 0 moved, 0 rerouted | | 3,627 resized, 0 moved, 0 rerouted | | |
| static IR drop | 1.0% slice, 2.0% engine | 0.32% | 0.31% | 0.98% | 0.95% | | |

## Closed and open

Closed:
- release 1.3: `COMPARE_TILES` 32 and `query_ready` through a lone
  multi-cycle broadcast, each with a test that fails before the change
  (`runs/front_ready.rst`), the outline from the new synthesis, and one new
  layout of both levels through every stage of the build, with SIGNOFF PASS
  at both levels, flat timing, the clock, budget and swap checks, the scan
  flush, the four-state runs, the slice port checker, the own checks and
  the hand-off views (`release-11`, from a clean checkout of `317bacf`);
- RTL freeze (commit `d4f2b8c`) and the frozen outlines of the lock's goals,
  met at both levels;
- both levels at the frozen outline to GDS with three routed ECO rounds
  each, from one `make signoff` of a clean checkout, and SIGNOFF PASS in
  both modes at both levels on those databases, with the release bars too;
- flat timing across both levels in both modes at SS and FF, and clock
  insertion and skew across both levels within 595 ps and 100 ps
  (`flat-routed-12`, and `flat-routed-8` for release 1.0);
- release 1.1: the budget check, which now fails on any placement over a
  slice budget, in `make signoff`; the scan port ECO on release 1.0's
  routed engine with its own sign-off configuration and `[frozen]` table,
  and every slice interface within its budget in all four placements, in
  both modes at SS and FF (`flat-routed-12`); the cause of the engine's
  clock-pin slew at TT recorded (`runs/scan_eco.rst`);
- the engine's top clock tree by script, chain order after the tree with
  lockup latches, the crossbar slew repair on bus-wire values, the routed
  ECOs with their fallbacks (DRT-1231, RSZ-0074), and the engine's routing
  time, each with its record and before-and-after figures (table above);
- the scan flush through all 4 slice chains and all 20 engine chains, the
  four-state simulation on both final netlists, the own layout checks, and
  the hand-off views of both levels (`make handoff`, manifests in
  `runs/handoff/`);
- reset rules tested as the specification states them and a checker on each
  slice's own ports (`make slice-ports`);
- the budget table of the slice's interfaces with the worst placement and
  the flat slack of release 1.1 (constraints document, section "Revision
  from flat timing");
- release 1.2: the leakage ECOs on both levels, each with its own sign-off
  configuration, `[frozen]` table and leakage goals, SIGNOFF PASS in both
  modes and with the release bars, with flat timing, the clock insertion
  check, the budget check and the flat floor of the swaps passing
  (`runs/leakage_eco.rst`); the budget check now also fails where a table
  lacks a slice or an interface of the slice's constraint set; `make
  signoff` from a clean checkout of commit `978d31f` (`release-8`), its
  databases compared file by file with the development runs' and release
  1.1's (`make build-compare`).

Open: nothing is pending. Known weaknesses:
- the leakage ECO is greedy, one cell at a time in order of slack, and not
  an optimum; it keeps every register and latch and the whole clock tree
  at their threshold voltages (the registers' clock pins load the tree),
  so the slice keeps 0.081 mW and the spine 0.085 mW of register leakage,
  mostly LVT; its hold rule takes back swaps that cost a neighbour's path
  under 15 ps as little as 0.1 ps;
- the ECO's swap step judges each swap on a timing graph updated after
  every swap, and that graph read 41 of the slice's port paths at 100 ps
  or more where a graph built anew read 80.5 to 90.1 ps; the prune that
  follows, on a new graph, takes such swaps back, but the first choice is
  made on the updated figures;
- the slice's swaps are judged at the slice: its port paths keep 100 ps
  there, and flat timing judges the result afterwards (`make vt-flat-check`),
  not while swapping; the engine's swaps are judged against flat timing's
  slack and budget margins read before the engine's ECO, with 2 ps kept in
  each margin;
- the ECO's floors and the flat check's floors are figures of release 1.1
  written into `scripts/vt_swap.tcl` and `scripts/vt_flat_check.py`;
- hold at SS in `func` falls from +23.5 to +23.2 ps at the slice and flat
  (hold at FF, which the rules keep, is unchanged);
- the spine's swaps spend the slack that the slice budgets left on the
  paths into the slices: every placement stays within its budget, but the
  least margins fall from 53.6 to 2.4 ps (query inputs), 43.8 to 3.6 ps
  (crossbar outputs), 56.2 to 3.7 ps (ring-chain scan outputs) and 67.6 to
  4.2 ps (depth inputs) (`flat-routed-16`); the ECO keeps 2 ps of each;
- a sign-off run that reads a build outside the checkout records no hash
  of the GDS, and the engine's check `levels` then finds no slice run for
  it (`signoff-engine-20`): `build` must be a link inside the checkout;
- the engine's SS timing view is not the same byte for byte from one run
  to the next: `release-8` wrote the two `setup_rising` groups of
  `core_rst_n` and of `ring_rst_n`, one for each clock, in the other order
  than the development run did (same lines when sorted), so its checksum
  in the hand-off manifest changes while its content does not; the timer
  chooses that order;
- the release bars of `release-8` ran on its build beside the run's own
  sign-offs, from the same checkout but not as a make target, and without
  the lock beside the checkout, so `lock` was not applicable in them (CI
  runs the lock check);
- three mutants survive signoff's mutant check; the slice port checker,
  which runs beside signoff, catches two of them in scratch runs, and one
  (survivor 107, `request_armed` through a core reset) is shown unreachable
  by argument only (`runs/mutants.rst`);
- the margins are small in places: core-clock skew across both levels
  92.9 ps at SS against 100, the engine's clock-pin slew 55.7 ps at TT
  against 60 (a 62 um leaf stub to two synchronizer flops, which only a
  new tree can shorten; the tree stays frozen in release 1.1), slice hold
  +4.8 ps at FF, and among the slice budgets the ring outputs' -45.4 ps
  against -50 at SS and the south scan inputs' +10.5 ps against 0 in
  `shift` at FF;
- the scan port ECO costs 1.4 ps of flat setup: NW chain 2 (`scan_in[2]`)
  keeps the route of its last 100 um of M3, but the rerouted run of chain 1
  now couples onto it (18.5 fF against 14.1), so its path is the worst flat
  path at +16.5 ps and its slice pin the closest to the 0.15 ns slew
  limit (0.132 ns); the ECO routes the changed nets as the router gives
  them and does not choose their layers or spacing;
- the scan port ECO's delay cell counts are fixed in its script from
  release 1.0's flat figures and its session times `func` only; on release
  1.3's new engine the budget check passes with them (`flat-routed-22`),
  but they were not derived again, and `signoff/oqe_engine_eco.toml`'s
  `[frozen]` exceptions name release 1.1's cells (it is run only for
  release 1.1, at commit `0c2d870`);
- the tie cells at the slice pins and the far clock sink are repaired in
  the scan port ECO on the routed engine, not before routing: the engine's
  flow shares one tie cell across the spine (`engine-final-15`), and in
  `release-9` its placement left one crossbar flop 61 um from its leaf
  buffer, 63.4 ps at TT (in `release-10` no sink passed 60 ps and none
  moved);
- the ring outputs' delay cells are placed by the scan port ECO on the
  routed engine at a fixed size (one `BUFx2_ASAP7_75t_R` per output read by
  the spine, 18 on `u_slice_se`); the flow's hold repair does not see the
  slice's `-min` budgets, so only the flat budget check tells that they
  suffice (least ring output hold margin 30.8 ps at SS, `flat-routed-22`);
- in the slice's first routed ECO round of `release-10` the route after the
  DRT-1231 step stalled at 271 violations; the second and third rounds
  cleared them, and nothing but the sign-off's routing check tells that the
  last round ends clean;
- the flow's macro check does not test the 48 nm pin grid
  (`runs/ci_checks.rst`);
- the flow's ECO sessions have the slow and fast corners only, and the
  register nearest the mean at every corner that they take for the port
  budgets differs from sign-off's, which also has the typical corner:
  6.6 ps on the scan input of `engine-final-5` (`runs/layout.rst`);
- a rerun of the first routed ECO round on a kept build reads the SDC that
  the last round wrote over the route's; a clean build is not affected;
- an engine ECO round whose incremental detailed route stops on DRT-1231
  routes every signal net again (the first round of `engine-final-11`);
  nothing checks that the last round ends clean but the sign-off's routing
  check;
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
| a build's release databases against another build's, file by file, dates aside | `make build-compare REF_BUILD=FOLDER` | `runs/release.rst` (fails on a missing swap table, a GDS with one bit flipped, a SPEF with changed capacitances, a missing folder) | `release-8` against `release-7`: release 1.1's 25 files the same; against the development runs: 24 of 26 the same, the other two explained there |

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
| `make slice-final`, `make engine-final` | each level to GDS: synthesis, floorplan, placement, clock tree, global and detailed routing, three routed ECO rounds (`scripts/eco.tcl`; the second and third on the parasitics that `scripts/eco_extract.tcl` extracts, with the port budgets measured again by `scripts/eco_budgets.tcl`, the third with delay cells by `scripts/eco_delay_cells.tcl`) and the final stage; the engine starts from the routed slice's views (`make slice-abstract`) and restarts from synthesis when their content changes |
| `make engine-scan-eco` | the scan port ECO (`scripts/scan_eco.tcl`: the scan runs to the slices, a tie cell of its own at each slice input held constant, far clock sinks to a nearer leaf) on a copy of the engine's final database, in the flow variant `scan_eco`, with the flow's final report and merge after it; results in `build/oqe_engine_eco/final/` |
| `make slice-leakage`, `make slice-leakage-abstract`, `make engine-leakage` | the leakage ECOs (`scripts/vt_swap.tcl`) on copies of the final slice and ECO engine, in the flow variant `leakage`, one session for each step, mode and corner, with the flow's final report and merge after each; the slice's views of one corner a session; results in `build/oqe_slice_lkg/` and `build/oqe_engine_lkg/final/`, with the swaps in `vt_swaps.tsv`; the engine's ECO reads flat timing's slack of each cell and each slice pin's budget margin (`make flat-cells` on the swapped slice and release 1.1's engine, into `build/flat_leakage_start`); `SLICE_LKG_AFTER=` and `ENGINE_LKG_AFTER=` start them on the databases already in the build |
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
