# Occlusion query engine

The occlusion query engine culls objects for a tile-based mobile GPU. It keeps a
conservative depth image of a screen of up to 2048x1024 pixels in 16x16-pixel
tiles, rebuilds it at each frame start by reprojecting the previous frame's
resolved depth into the new view, and answers occlusion queries against it at
one query per core cycle. It is built in ASAP7 at 1.06 GHz (943 ps) as two
levels: the top level `oqe_engine`, which holds the spine, and the hardened
slice `oqe_slice`, placed four times as mirrored pairs, with 16
`fakeram7_64x256` SRAMs in all.

![Routed slice at the frozen outline: the four SRAMs in a column on the west edge, the logic beside them, the M6 supply straps across](doc/images/oqe_slice_routed.png)

The picture is the routed slice of run `slice-final-8` at the frozen outline
(bit for bit the database of `slice-final-7`), drawn by the flow's final
report. The routed engine of run `engine-final-4`
is in `doc/images/oqe_engine_routed.png`: the four slices as blocks, the
spine's strip and its routing down the middle, the M7 to M9 supply mesh
across.

Both levels give **SIGNOFF PASS** at the frozen outline in both modes: the
slice of run `slice-final-6` (`signoff-slice-11`) and the engine of run
`engine-final-4` built against it (`signoff-engine-6`). The design as a
whole is **not signed off**: flat timing across both levels misses
functional setup at SS by 8.8 ps on two scan inputs (`flat-routed-2`; -8.7 ps
with the engine's later fixes, `flat-routed-4`), the engine of
`engine-final-4` leaves transitions of up to 0.76 ns at slice inputs that
its views did not limit, and the release run of `make signoff` from a
clean checkout (`release-4`, commit `fc2f265`, `runs/release.rst`) signs
off both levels again but misses flat timing by 12.2 ps. With the engine's
ECO asking 40 ps of setup margin (commit `26ccf97`), flat timing passes in
all four sessions and the clock insertion check at SS and FF on a
development engine (`engine-final-8`, `flat-routed-6`: `func` at SS
+18.0 ps), but that engine has only a partial sign-off, and the release
run at that commit (`release-5`) signed off the slice with the release bars
(`signoff-slice-13`) and then stopped in the engine's third ECO round on
RSZ-0074. No release is declared.

## Status

The RTL is frozen at commit `d4f2b8c`; no later commit changes `rtl/`. The
outline is frozen from that RTL's synthesis: slice 85.266 x 196.56 um
(16,760 um2), engine 200.556 x 401.76 um (80,576 um2), with a 30.024 um
spine strip and a 4.32 um channel between the slice pairs. Each figure below
names its run; `runs/runs.rst` gives each run's commit and `runs/layout.rst`
its record. The flow and ECO scripts of both final layouts are those of
commit `00def82`.

- **Slice** (run `slice-final-6`, signoff runs `signoff-slice-9` to
  `signoff-slice-11`, the last two on the very GDS that the engine holds):
  **SIGNOFF PASS**, 28 checks passed, in both modes, against the revised
  constraint set. A third routed ECO round puts delay cells where the hold
  repair stops, which took the last hold misses (three functional scan
  inputs at FF, -14.9 ps in `signoff-slice-7`) to +4.6 ps.
- **Engine** (run `engine-final-4`, with the views of `slice-final-6`):
  **SIGNOFF PASS** in both modes, 29 checks (`signoff-engine-6`, run after
  the slice's `signoff-slice-11` so that `levels` finds the slice's
  sign-off of the GDS that the engine holds). The five pending rows of the
  first outline's engine (`signoff-engine-1`) are gone; each was fixed at
  its cause (table below).
- **Flat timing across both levels** (run `flat-routed-2`, routed and
  extracted): three of four sessions pass; `func` at SS fails with -8.8 ps
  on two endpoints, the functional scan inputs of two north slices. The
  clock insertion check passes at SS and FF (skew 95.7 and 64.8 ps, latest
  sink 488.7 ps).
- **Release run** `release-4` (`make -j3 signoff` from a clean checkout of
  commit `fc2f265`, `runs/release.rst`): the slice rebuilt from synthesis
  gives SIGNOFF PASS (`slice-final-7`, `signoff-slice-12`: setup +15.2 ps,
  hold +4.8 ps); flat timing of both levels misses `func` at SS by 12.2 ps
  on one north slice's scan input (`flat-routed-5`), the clock insertion
  check and the scan flush at both levels pass; the engine's sign-off
  (`signoff-engine-9`, engine `engine-final-7`): **SIGNOFF PASS**, 29
  checks, setup +2.3 ps, hold +10.2 ps. The run ended after 4 h 53 min
  with make's error on flat timing, so the four-state runs on the final
  netlists, the own layout checks and the hand-off views did not run in it.
- **Release run** `release-5` (`make -k -j3 signoff` from a clean checkout
  of commit `26ccf97`, `runs/release.rst`): the slice rebuilt bit for bit
  (`slice-final-8`) and **SIGNOFF PASS** with the release bars
  (`signoff-slice-13`, run by hand in the clone after the make's
  `--record --release` flags were refused as one run); the four-state
  simulation of the RTL and the slice port checker pass; the engine
  (`engine-final-9`) stopped in its third ECO round on RSZ-0074 (a net
  whose global route reaches 1 of its 11 pins), after 4 h 36 min, so
  nothing that needs the engine's final database ran. Two fixes tried on
  the same database did not clear it (`runs/release.rst`).
- **Flat timing with the ECO's setup margin** (`runs/flat_timing.rst`):
  `engine-final-8` is `engine-final-6` through its three ECO rounds again
  at commit `26ccf97`; flat timing `flat-routed-6` passes `func` and
  `shift` at SS and FF (`func` SS +18.0 ps, hold +4.9 ps at FF) and the
  clock insertion check (skew 86.6 / 57.5 ps, latest sink 479.5 ps). Its
  sign-off of the timing, electrical and routing groups
  (`signoff-engine-10`) passes slack (+37.8 / +4.9 ps) and routing, and
  fails only the limit that its older views put on the slices' `ring_clk`
  pins.
- **Found after that sign-off** (`runs/flat_timing.rst`, `runs/layout.rst`):
  - the slice's timing views were scalars written with a sharp input edge
    and carried no transition limit, so the engine left up to 0.76 ns at
    slice inputs, beyond the platform's 0.32 ns, and read them up to about
    100 ps too well, unchecked by its sign-off. The views now carry a
    150 ps limit on every data input, with their setup arcs written at it
    (commits `1e564dd`, `8d87148`; constraints document, section "Input
    transition");
  - the engine's routed ECO rounds had run without the slice's views (an
    empty `SLICE_VIEWS` in their make rules), and the second and third
    rounds of both levels had read their SPEF into no scene, so they
    repaired on placement estimates. Both are fixed, each with a guard seen
    to stop on the old input (commits `fc2f265`, `1fb8a2d`);
  - with both fixes, the engine of `engine-final-5` through its ECO again
    (`engine-final-6`, built against views that still limited the clock
    pins) meets setup and hold at its own sign-off for the timing group
    (+17.2 ps, +6.1 ps, `signoff-engine-8`), fails only the old views'
    limit on the four `ring_clk` pins, and times flat at -8.7 ps in `func`
    at SS (`flat-routed-4`). It has no full sign-off run.

Closure work, each class with its run record:

| class | cause | fix | before | after |
|---|---|---|---|---|
| core-clock skew across both levels (`runs/clock_tree.rst`) | the builder spread the spine's window and router flops from 443 to 550 ps, and the south slices arrived 25 ps before the north ones | `scripts/engine_clock_tree.tcl`: trunk up the spine, equal branches to the slice pin rows, spine taps centred in the slices' window read from their views | 143.9 / 102.0 ps at SS / FF, latest sink 549.8 ps (`flat-routed-1`) | 95.7 / 64.8 ps, latest sink 488.7 ps (`flat-routed-2`) |
| clock-pin slew at TT, port skew | crossbar skid flops on long stock-tree leaves; the spine's flops spread over 107 ps | the same tree | 78.3 ps on 6 pins; port skew 50.8 ps (`signoff-engine-1`) | both within limits (`signoff-engine-4`) |
| hold buffers from scan order (`runs/scan_order.rst`) | chains in location order join neighbours on different clock leaves | `scripts/scan_reorder.tcl` orders the chains along the leaves after the tree, with DLLx1 lockup latches clocked by the launching leaf | slice 2,373, spine 5,182 after the tree | slice 1,409 (`slice-final-4`), spine 592 (`engine-final-4`) |
| functional setup on scan inputs | the hold buffers on the chains' first flops sat in the 620 ps budget | the chain order above; the shift inputs take the arrival that the engine delivers (`-min 0`, derived in `doc/constraints.rst`) | -91.6 ps at the engine (`signoff-engine-1`), -174.2 ps flat (`flat-routed-1`) | met at both levels' sign-off; -8.8 ps flat (`flat-routed-2`), -8.7 ps (`flat-routed-4`), open |
| crossbar slew (`runs/crossbar_slew.rst`) | the bus nets carry 30% more coupling than the platform's wire values give | slew repaired once more on bus-wire values after the engine's global route (`scripts/bus_slew_repair.tcl`) | 37 pins over 0.32 ns, worst 0.410 ns (`signoff-engine-1`) | none over (`signoff-engine-4`) |
| hold in the window and into the skid | no routed ECO on the engine | three routed ECO rounds on the engine | -3.7 ps at FF (`signoff-engine-1`), -7.9 ps flat (`flat-routed-1`) | met at sign-off (`signoff-engine-4`); flat hold +7.4 ps at FF (`flat-routed-2`) |
| engine routing time (`runs/engine_routing.rst`) | the dense south end of the strip, 29% of its cells hold buffers | the chain order; M2 kept freer at global route; the tree without the builder's root-net spacing rule, which had stopped global routing from converging | 3 h 32 min, 7,892 violations after the first pass (`engine-final-2`) | 14 min, 4,609 (`engine-final-3`); the engine from synthesis to GDS in 64 min (`engine-final-4`) |
| slice hold at the scan inputs (`runs/layout.rst`) | the hold repair stops at three scan inputs (RSZ-0064) | `scripts/eco_delay_cells.tcl` in a third ECO round; the final SPEF with the cuts' resistance | -14.9 ps at FF (`signoff-slice-7`) | +4.6 ps (`signoff-slice-10`) |
| transitions at slice inputs (`runs/flat_timing.rst`) | the slice's views had no limit on their input pins and scalar arcs written with a sharp edge | 150 ps `max_transition` on every data input, setup arcs written at 150 ps (`scripts/write_abstract.tcl`) | up to 0.73 ns at the pins, 0.76 ns at the first loads, unchecked (`flat-routed-2`) | within the limit and checked by the engine's sign-off (`engine-final-5`, `engine-final-6`) |
| the engine's ECO blind to the slices (`runs/layout.rst`) | an empty `SLICE_VIEWS` in the ECO's make rules; the SPEF read into no scene | `SLICE_VIEWS` set first; `scripts/read_extracted.tcl` with guards on both | setup -1.2 ps at the engine's sign-off, -25.2 ps flat (`engine-final-5`) | +17.2 ps, -8.7 ps flat (`engine-final-6`) |
| flat timing of the engine's input paths (`runs/flat_timing.rst`) | flat timing reads them 24 to 31 ps worse than the engine's ECO does, 17 ps of it the budgets' register | ECO setup margin 40 ps on the engine (`ECO_SETUP_MARGIN`, commit `26ccf97`) | -8.7 ps flat (`engine-final-6`, `flat-routed-4`) | +18.0 ps flat, all four sessions pass (`engine-final-8`, `flat-routed-6`; not yet in a signed-off build) |
| consistency of the levels | the engine had been routed and signed off with other slice views | the engine keeps checksums of the slice's views and netlist and starts again from synthesis when their content changes | | `engine-final-4` built, signed off and timed flat with `slice-final-6`'s views (`engine-views-check`) |

## Targets and results

| target | limit | slice (`slice-final-6`, `signoff-slice-11`) | engine (`engine-final-4`, `signoff-engine-6`) | both levels flat (`flat-routed-2`) |
|---|---|---|---|---|
| setup slack, 943 ps at SS, 5% OCV, 30 ps uncertainty | at least 0 | +18.0 ps | +13.3 ps | **-8.8 ps** in `func` on 2 scan inputs (open); `shift` +770.8 ps |
| hold slack | at least 0 | +4.6 ps at FF | +10.3 ps at FF | +7.4 ps at FF, +20.7 ps at SS |
| slew | 0.32 ns | worst 0.283 ns | worst 0.290 ns on the engine's cells; up to 0.73 ns at slice input pins, which its views did not limit (fixed in later views, see Status) | |
| clock-pin slew at TT | 60 ps | 34.7 ps | 27.1 ps | |
| port-register skew | 47.15 ps | 19.2 ps | 27.8 ps | |
| clock insertion, flops and SRAM clock pins, both levels | at most 595 ps | 222.7 ps latency in the slice | 427.4 ps latency at the spine's port registers | 488.7 ps at SS, 314.0 ps at FF |
| core-clock skew across both levels | at most 100 ps | 42.0 ps inside the slice | | 95.7 ps at SS, 64.8 ps at FF |
| DRC, LVS, routing | clean | clean; LVS by pin tracing (ASAP7 has no deck) | clean; LVS by pin tracing | |
| static IR drop | 1.0% slice, 2.0% engine | 0.32% at the engine's via-stack points | 0.81% at the 45 M9 points a net | |
| die area (goal) | slice 16,760 um2, engine 80,576 um2 | 16,760 um2 (85.266 x 196.56 um) | 80,576 um2 (200.556 x 401.76 um) | |
| utilization, slice | starting 54% | 58.0% after repair | | |
| SLVT share | at most 28% of cells | 24.1% | spine 12.8%, 22.6% over both levels (`make slvt-share`) | |
| north-south channel | at most 10 um | | 4.32 um | |
| cells | planned 24,000 slice, 15,000 spine | 22,933 placed, 18,050 logic cells, 89 lockup latches | spine 13,863 placed, 10,409 logic cells, 245 lockup latches | |
| hold buffers after the tree | | 1,409 (`slice-final-4`'s tree, kept) | 592 | |
| power at SS, `workload` run | | 10.74 mW | 5.17 mW in the spine, 48.1 mW with four slices | |
| throughput, objects within 128x64 pixels | 1000 queries per kilocycle | 1000 (bench `+test=workload`) | 1000 | |
| query latency, oldest query | at most 14 cycles | 10 (bench `+test=latency`) | 10 | |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | |

## Closed and open

Closed:
- RTL freeze (commit `d4f2b8c`) and the frozen outlines of the lock's goals,
  met at both levels;
- both levels at the frozen outline to GDS with three routed ECO rounds
  each, and SIGNOFF PASS in both modes at both levels on one pair of routed
  databases (`slice-final-6` with `signoff-slice-11`, `engine-final-4` with
  `signoff-engine-6`), the engine built against the very slice views that
  flat timing reads;
- the engine's top clock tree by script, chain order after the tree with
  lockup latches, the crossbar slew repair on bus-wire values, the routed
  ECOs, and the engine's routing time, each with its record and
  before-and-after figures (table above);
- clock insertion and skew across both levels within 595 ps and 100 ps at SS
  and FF (`flat-routed-2`, `flat-routed-4`);
- the scan flush through all 4 slice chains and all 20 engine chains, the
  four-state simulation on both final netlists, the own layout checks, and
  the hand-off views of both levels (`make handoff`, manifests in
  `runs/handoff/`);
- reset rules tested as the specification states them and a checker on each
  slice's own ports (`make slice-ports`);
- a transition limit in the slice's views, and an engine ECO that times the
  slices on extracted wires (Status, found after that sign-off).

Open, with the reason and the next step:
- flat timing, `func` at SS, in a fully signed-off build: it missed by
  8.7 ps (`flat-routed-4`) and 12.2 ps (`release-4`, `flat-routed-5`) on the
  north slices' functional scan inputs and `result_ready`. Three attempts
  missed, each a run with its record (`runs/flat_timing.rst`): repeaters on
  the scan wires (-21.5 to -12.2 ps on placement estimates), the transition
  limit in the slice's views (-25.2 ps, `flat-routed-3`), the engine's ECO
  timing the slices on extracted wires (-8.7 ps, `flat-routed-4`). The
  fourth, an ECO setup margin of 40 ps on the engine (commit `26ccf97`),
  covers the 24 to 31 ps by which flat timing reads the engine's input
  paths worse than the engine does (17 ps of it the budgets' register, the
  mean over both levels' registers against the spine's alone) and passes
  (`flat-routed-6`, +18.0 ps, three repeaters on the scan wire swapped to
  SLVT); it stands on the development engine `engine-final-8` only, whose
  views predate commit `8d87148` and which has a partial sign-off, since
  the release run at that commit stopped in the engine's ECO;
- the engine of the signed-off pair (`engine-final-4`) predates the
  transition limit and the ECO fixes: its slice inputs see up to 0.73 ns.
  A full engine run with the current views (commit `8d87148` onward) and
  ECO (commit `1fb8a2d`) and its full sign-off have not been made; its
  timing-group sign-off on `engine-final-6` passes;
- the release: `make signoff` from a clean checkout ran as `release-4` at
  commit `fc2f265` (4 h 53 min, both levels SIGNOFF PASS, flat timing
  -12.2 ps) and as `release-5` at commit `26ccf97` (`runs/release.rst`): the
  slice SIGNOFF PASS with the release bars (`signoff-slice-13`), the engine
  stopped after 4 h 36 min in its third ECO round on RSZ-0074, a net of the
  spine's window whose global route reaches 1 of its 11 pins. No release
  is declared. Next: find the round that leaves that route short, route
  such nets globally again at the end of each round, and run the release
  again, with `--record` and `--release` as two sign-off runs and the
  record committed between them;
- known weaknesses:
  - three mutants survive signoff's mutant check; the slice port checker,
    which runs beside signoff, catches two of them in scratch runs, and one
    (survivor 107, `request_armed` through a core reset) is shown unreachable
    by argument only (`runs/mutants.rst`);
  - one SRAM's clock lead is 28.4 ps, under the tap report's 40 ps
    (`slice-final-4`'s tree, kept in `slice-final-6`);
  - the margin on skew across both levels is 4.3 ps at SS;
  - the flow's macro check does not test the 48 nm pin grid
    (`runs/ci_checks.rst`);
  - the flow's ECO sessions have the slow and fast corners only, and the
    register nearest the mean at every corner that they take for the port
    budgets differs from sign-off's, which also has the typical corner:
    6.6 ps on the scan input of `engine-final-5` (`runs/layout.rst`);
  - a rerun of the first routed ECO round on a kept build reads the SDC
    that the last round wrote over the route's; a clean build is not
    affected;
  - an engine ECO round whose incremental detailed route stops on DRT-1231
    routes every signal net again (12 min; 102 and 71 violations left,
    cleared by the next rounds in `engine-final-8`); nothing checks that
    the last round ends clean but the sign-off's routing check;
  - the slice of `slice-final-6` was globally routed before commit
    `79c8a94` changed the global route's layer adjustment, so a clean build
    routes the slice differently.

## Own checks

Each check below is a script of the project, seen to fail once on a bad input
(the record named), and fails when it cannot run.

| check | command | record | result |
|---|---|---|---|
| scan shift simulation through every chain | `make scan-flush-slice`, `make scan-flush-engine` | `runs/scan_flush.rst` | `slice-final-6`: 4 chains of 476, 798, 798, 799 flops with 89 lockup latches pass; `engine-final-4`: all 20 chains pass, 245 lockup latches in the spine |
| four-state reset simulation (Icarus) | `make xsim` (in CI), `make xsim-slice-final`, `make xsim-engine-final` | `runs/four_state.rst` | RTL: three runs pass; final netlists of `slice-final-6` and `engine-final-4`: three runs pass at both levels |
| slice port rules on every bench run | `make slice-ports` (in CI) | `runs/bench_resets.rst`, `runs/mutants.rst` | 12 runs, 4 slices, no violation |
| flat timing, both levels, both modes, SS and FF | `make -j4 flat-timing`, `make flat-budgets` | `runs/flat_timing.rst` | FAIL on the signed-off pair (`flat-routed-2`): setup -8.8 ps in `func` at SS on 2 scan inputs, the other three sessions pass; PASS in all four sessions with the ECO margin on the development engine (`flat-routed-6`: `func` SS +18.0 ps) |
| clock insertion 595 ps and skew 100 ps, both levels | `make clock-insertion` | `runs/flat_timing.rst`, `runs/clock_tree.rst` | PASS (`flat-routed-2`): insertion 488.7 ps, skew 95.7 ps at SS and 64.8 ps at FF |
| SLVT share, each level and together | `make slvt-share` | `runs/own_checks.rst` | slice 24.1%, spine 12.8%, together 22.6% (`slice-final-6`, `engine-final-4`) |
| slice feed points against the engine's via stacks | `make feed-points` | `runs/own_checks.rst` | 288 of 288 per net in all four slices (`engine-final-4`, `slice-final-6`) |
| utilization, channel, floorplan and scan | `make final-floorplan`, `make slice-check` | `runs/own_checks.rst`, `runs/ci_checks.rst` | slice 58.0%, chains as above (`slice-final-6`); engine channel 4.32 um, 20 chains (`engine-final-4`) |
| SRAM clock lead and hold buffers | `reports/.../sram_clock_taps.rpt`, `scripts/hold_buffers.py` | `runs/layout.rst` | `slice-final-4`'s tree, kept in `slice-final-6`: leads 28.4 (below 40), 53.1, 45.3, 52.0 ps; 1,409 hold buffers, none on an SRAM input |
| query latency | bench `+test=latency` | `runs/bench_first.rst` | 10 cycles |

## Using the repository

Tools that the project needs: `signoff` (the project's sign-off; only
`SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts with OpenROAD,
OpenSTA and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout, GNU make
and time, and Python 3 with pytest (`.ci/run` installs what is missing).

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and coverage at both levels, mutants, the model's tests, the four-state simulation, the slice through global placement with the flow checks and the floorplan check, and `signoff run --early` at both levels |
| `make -j3 signoff` | everything from committed files: both levels to GDS with their ECO rounds, `signoff run` at both levels (`signoff-slice`, `signoff-engine`), flat timing and the clock check, the scan flush, the four-state simulations, the slice port checker, the own checks and the hand-off views |
| `make slice-final`, `make engine-final` | each level to GDS: synthesis, floorplan, placement, clock tree, global and detailed routing, three routed ECO rounds (`scripts/eco.tcl`; the second and third on the parasitics that `scripts/eco_extract.tcl` extracts, with the port budgets measured again by `scripts/eco_budgets.tcl`, the third with delay cells by `scripts/eco_delay_cells.tcl`) and the final stage; the engine starts from the routed slice's views (`make slice-abstract`) and restarts from synthesis when their content changes |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs of both levels with manifests, in `build/handoff/` |
| `make commit-dates` | gives a checkout laid anew over a kept build its commits' dates, so that only changed stages run again |
| `make engine-power-sources` | the supply feed points of both levels, written into `signoff/*.power.toml` |
| `signoff run signoff/oqe_slice.toml`, then `signoff/oqe_engine.toml` | sign-off of each level |
| `make -j4 flat-timing`, `make clock-insertion`, `make flat-budgets` | flat timing of both levels, clock insertion and skew, and the slice's budgets against it; `make flat-export` writes the engine's netlist and estimated SPEF from its global route for a run before detailed routing |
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
