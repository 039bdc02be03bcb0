# Occlusion query engine

The occlusion query engine culls objects for a tile-based mobile GPU. It keeps a
conservative depth image of a screen of up to 2048x1024 pixels in 16x16-pixel
tiles, rebuilds it at each frame start by reprojecting the previous frame's
resolved depth into the new view, and answers occlusion queries against it at
one query per core cycle. It is built in ASAP7 at 1.06 GHz (943 ps) as two
levels: the top level `oqe_engine`, which holds the spine, and the hardened
slice `oqe_slice`, placed four times as mirrored pairs, with 16
`fakeram7_64x256` SRAMs in all.

![Routed slice: the four SRAMs in a column on the west edge, the logic strip beside them, the M6 supply straps across](doc/images/oqe_slice_routed.png)

The picture is the routed slice of run `slice-final-2`, drawn by the flow's
final report (`final_all` of OpenROAD-flow-scripts). The routed engine of run
`engine-final-2`, drawn the same way, is in `doc/images/oqe_engine_routed.png`:
the four slices as blocks, the spine's strip and its routing down the middle,
the M7 to M9 supply mesh across. The placed engine of run `engine-place-2` is
in `doc/images/oqe_engine_placed.png`.

## Status

**RTL freeze.** The RTL is frozen at commit `d4f2b8c`; no later commit changes
`rtl/`. Its last change rewrote two selects that Icarus could not build
(function unchanged, `runs/four_state.rst`). At the 54% starting utilization of the specification,
the frozen RTL's synthesis (run `slice-final-1`, 2,497 um2 of cells and four
SRAMs of 1,556 um2) gives a slice core of (2,497 + 6,224) / 0.54 = 16,150 um2:
a core of 83.106 x 194.4 um on the site grid, and a die of
**85.266 x 196.56 um = 16,760 um2**. The engine with four such slices, the
30.024 um spine strip and the 4.32 um channel is **200.556 x 401.76 um =
80,575 um2**. The layouts of this milestone still use the outline fixed from the
first synthesis: slice 83.214 x 196.56 um (16,357 um2, 59.7% utilization after
repair) and engine 196.452 x 401.76 um (78,927 um2); moving to the frozen
outline widens each slice by 2.052 um.

Both levels are routed to GDS and have a full `signoff run` in both modes.
The slice **passes** (run `signoff-slice-5`, 27 checks, on layout
`slice-final-3`). The engine's run `signoff-engine-2` (layout
`engine-final-2`) is **SIGNOFF OPEN**, 26 checks passed: its misses stand in
`signoff/pending` with their figures (run `signoff-engine-1`). Flat timing across both levels ran on the routed data of both levels
in both modes (run `flat-routed-1`) and misses: the core clock's skew across
both levels, setup on the functional scan inputs and a few ps of hold. The
slice constraint set is revised once from it (section "Revision from flat
timing" of `doc/constraints.rst`). The design is **not signed off**.

Figures name their run; the runs are in `runs/layout.rst`, `runs/runs.rst`
and `runs/flat_timing.rst`.

| target | limit | slice (`slice-final-3`, `signoff-slice-5`) | engine (`engine-final-2`, `signoff-engine-1`) | flat, both levels (`flat-routed-1`) |
|---|---|---|---|---|
| setup slack, 943 ps at SS, 5% OCV, 30 ps uncertainty | at least 0 | +18.7 ps (shift +784 ps) | **-91.6 ps**, 7 endpoints, all from scan inputs into the slices in `func` (pending) | **-174.2 ps** on the same scan paths; +5.4 ps on every other path |
| hold slack | at least 0 | +7.0 ps at FF | **-3.7 ps at FF, -1.6 ps at SS**, 6 spine window endpoints (pending) | **-7.9 ps at FF**, spine crossbar into the slices' merge skid registers |
| slew | 0.32 ns | met | **37 pins at SS, worst 0.410 ns**, in the spine's crossbar (pending) | |
| clock slew, port skew | 60 ps, 47.15 ps | 28.8 ps, 23.9 ps | **78.3 ps at TT on 6 pins; port skew 50.8 ps** (pending) | |
| clock insertion, flops and SRAM clock pins, both levels | at most 595 ps | 229 ps latency in the slice | | 549.8 ps at SS (`make clock-insertion`) |
| skew across both levels | at most 100 ps | 46.5 ps inside the slice | | **143.9 ps at SS, 102.0 ps at FF** |
| DRC, LVS, routing | clean | clean; LVS by pin tracing (ASAP7 has no deck) | clean: 0 router violations, 0 DRC markers outside the stock rules, LVS by pin tracing | |
| static IR drop | 1.0% slice, 2.0% engine | 0.48% at the 288 via-stack points a net | 1.14% at the 45 M9 points a net | |
| SRAM clocks ahead of their flops | about 50 ps | 53.5, 47.5, 55.4, 41.5 ps (`slice-final-1`) | | 34.0 to 69.5 ps ahead of their drivers at SS, 18.9 to 39.8 ps at FF |
| SLVT share | at most 28% of cells | 22.4% | spine 9.1%, 20.2% over both levels (`make slvt-share`) | |
| utilization, slice | starting 54% | 59.7% after repair (outline from the first synthesis) | | |
| north-south channel | at most 10 um | | 4.32 um | |
| cells | planned 24,000 slice, 15,000 spine | 23,663 placed, 18,050 logic cells | spine 18,633 placed (5,816 hold buffers after the tree) | |
| power at SS, `workload` run | | 10.68 mW, 4.84 mW in the SRAMs | 48.3 mW, 42.7 mW of it in the slices | |
| throughput, objects within 128x64 pixels | 1000 queries per kilocycle | 1000 (bench `+test=workload`) | | |
| query latency, oldest query | at most 14 cycles | 10 (bench `+test=latency`) | | |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | |

## What is closed and what is open

Closed in this milestone:
- the slice through clock tree, routing, two routed ECO rounds (the second
  on extracted parasitics) and GDS, with its abstract (LEF, Liberty written
  one corner a session, GDS) for the top; its full `signoff run` in both
  modes passes (`signoff-slice-5`);
- the engine through synthesis, placement with the four slices as the
  floorplan states, clock tree, global and detailed routing (0 violations)
  and GDS, with a full `signoff run` in both modes (`signoff-engine-1`,
  OPEN, misses listed in `signoff/pending`);
- flat timing across both levels in both modes at SS and FF on the routed
  data, and the clock insertion and skew check across both levels
  (`flat-routed-1`, `runs/flat_timing.rst`); review finding R10 has its run;
- the slice constraint set revised once from that flat timing, with the
  table of both sets beside the worst instance's flat slack
  (`doc/constraints.rst`, section "Revision from flat timing");
- the SRAM clock taps ahead of the flops (R11: no hold buffer on an SRAM
  input), the slice's IR drop at the top's via-stack points and the
  feed-point check against the engine's floorplan (R8), the SRAM power
  against the estimate (R9);
- own checks for what `signoff` does not measure (table below), each seen to
  fail once on a bad input; coverage in CI;
- RTL freeze, with the outline above.

Open:
- engine sign-off misses (`signoff/pending`, run `signoff-engine-1`): setup
  -91.6 ps at SS on 7 scan-input endpoints in `func`; hold -3.7 ps at FF and
  -1.6 ps at SS on 6 spine window endpoints; slew over 0.32 ns on 37 pins of
  the spine's crossbar at SS (worst 0.410 ns); clock slew 78.3 ps at TT on 6
  clock pins (limit 60 ps) and port skew 50.8 ps at SS (limit 47.15 ps). The
  routed ECO's two rounds (`make engine-eco`) were started on the engine and
  stopped unfinished, so the engine has no routed ECO yet;
- flat timing misses (`flat-routed-1`): the core clock's skew across both
  levels is 143.9 ps at SS and 102.0 ps at FF (limit 100 ps), with the
  spine's window flops spread from 443 to 550 ps and the south slices about
  25 ps earlier than the north ones; functional setup -174.2 ps on the scan
  inputs into the slices; hold -7.9 ps at FF from the spine's crossbar into
  the slices' merge skid registers. Insertion is within the limit (549.8 ps);
- against the revised constraint set the slice as built misses functional
  setup on its scan inputs (-104.6 ps) and hold on its crossbar inputs
  (-15.4 ps at FF), in a partial run of the timing checks
  (`runs/layout.rst`); the next pass builds the slice against the revised
  set, and the engine's functional constraints time its scan ports, which
  the chains do not use with `scan_enable` at 0;
- the layouts still use the outline from the first synthesis, not the frozen
  one above;
- known weaknesses:
  - three mutants survive because no port shows them; only RTL assertions
    see two of them (`runs/mutants.rst`);
  - the engine was placed and routed against the slice's views of
    `slice-final-2`; its sign-off and flat timing read the views and netlist
    of `slice-final-3` (36 cells added by the second ECO round);
  - the scan chains are ordered by location only, so neighbours on different
    clock branches need hold buffers: 719 in the slice, and most of the
    engine's 5,816 after its tree; the slice's chain inputs carry about
    500 ps of hold buffers, which the functional scan paths then miss;
  - the engine's detailed routing took 3 h 32 min at 8 threads (7 passes,
    7,892 violations after the first);
  - the four-state simulation runs the RTL, not the netlist, and Icarus
    leaves the concurrent assertions out;
  - the flow's macro check does not test the 48 nm pin grid
    (`runs/ci_checks.rst`).


## Own checks

Each check below is a script of the project, seen to fail once on a bad input
(the record named), and fails when it cannot run.

| check | command | record | result |
|---|---|---|---|
| scan shift simulation through every chain | `make scan-flush-slice`, `make scan-flush-engine` | `runs/scan_flush.rst` | slice final netlist: 4 chains of 476, 798, 798, 799 flops pass (`slice-final-3`); engine: all 20 chains pass on the routed database of `engine-final-2` with the netlist of `slice-final-3` |
| four-state reset simulation (Icarus) | `make xsim` (in CI) | `runs/four_state.rst` | no control output unknown after reset, three runs pass |
| flat timing, both levels, both modes, SS and FF | `make -j4 flat-timing`, `make flat-budgets` | `runs/flat_timing.rst` | FAIL on routed data (`flat-routed-1`): setup -174.2 ps on functional scan inputs, hold -7.9 ps at FF |
| clock insertion 595 ps and skew 100 ps, both levels | `make clock-insertion` | `runs/flat_timing.rst` | FAIL (`flat-routed-1`): insertion 549.8 ps, skew 143.9 ps at SS and 102.0 ps at FF |
| SLVT share, each level and together | `make slvt-share` | `runs/own_checks.rst` | slice 22.4%, spine 9.1%, together 20.2% (`slice-final-3`, `engine-final-2`) |
| slice feed points against the engine's via stacks | `make feed-points` | `runs/own_checks.rst` | 288 of 288 per net in all four slices (`engine-final-2`, `slice-final-3`) |
| utilization, channel, floorplan and scan | `make final-floorplan`, `make slice-check` | `runs/own_checks.rst`, `runs/ci_checks.rst` | slice 59.7%, chains as above (`slice-final-3`); engine channel 4.32 um, 20 chains (`engine-final-2`) |
| SRAM clock lead and hold buffers | `reports/.../sram_clock_taps.rpt`, `scripts/hold_buffers.py` | `runs/layout.rst` | leads 41.5 to 55.4 ps; no hold buffer on an SRAM input |
| query latency | bench `+test=latency` | `runs/bench_first.rst` | 10 cycles |

## Using the repository

Tools that the project needs: `signoff` (the project's sign-off; only
`SIGNOFF PASS` signs the design off), OpenROAD-flow-scripts with OpenROAD,
OpenSTA and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout, GNU make
and time, and Python 3 with pytest (`.ci/run` installs what is missing).

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and coverage at both levels, mutants, the model's tests, the four-state simulation, the slice through global placement with the flow checks and the floorplan check, and `signoff run --early` at both levels |
| `make slice-final`, `make engine-final` | each level to GDS: synthesis, floorplan, placement, clock tree, global and detailed routing and the final stage; the slice's runs through two routed ECO rounds first (`scripts/eco.tcl`, the second on the parasitics that `scripts/eco_extract.tcl` extracts); the engine starts from the routed slice's views (`make slice-abstract`) and takes the ECO rounds only by `make engine-eco` |
| `make engine-power-sources` | the supply feed points of both levels, written into `signoff/*.power.toml` |
| `signoff run signoff/oqe_slice.toml`, then `signoff/oqe_engine.toml` | sign-off of each level |
| `make -j4 flat-timing`, `make clock-insertion`, `make flat-budgets` | flat timing of both levels, clock insertion and skew, and the slice's budgets against it; `make flat-export` writes the engine's netlist and estimated SPEF from its global route for a run before detailed routing |
| `make own-checks`, `make scan-flush-slice`, `make scan-flush-engine`, `make xsim` | the layout checks, the scan shift simulations and the four-state simulation |
| `make pictures` | the placed layout pictures in `build/pictures/` |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from committed files. The engine's
flow reads the slice's views, so writing them again (`make slice-abstract`)
makes the engine's next `make` start again from synthesis; don't write them
while an engine run is going. The flow runs
with `NUM_CORES=8` unless told otherwise, so that two runs of a checkout give
the same databases. `signoff run ... -D build=FOLDER` reads the results of
another build folder.
