Routed runs and sign-off
========================

The first full pass of both levels: clock trees, routing, the routed ECO, GDS
and ``signoff run`` in both modes. Figures are ``signoff``'s (its
``report.json``) unless a line names another source. Slack is the worst over
both modes; setup is worst at SS, hold at FF.

Slice
-----

``slice-final-0``
  The RTL of commit ``fd04841``, the flow of commit ``b474979``, 8 threads,
  no ECO. Signoff run ``signoff-slice-0`` (all checks): setup +16.5 ps, hold
  +1.8 ps, 22,946 cells placed, 59.0% utilization, 0.52% IR drop. Failed:

  - ``electrical``: ``scan_enable`` drove 2,982 scan-enable pins with no
    buffer, 72 ns of slew. Both modes hold the scan controls by case
    analysis, so no repair had seen the net. Since commit ``0af11ef`` the
    post-tree hook buffers both scan controls with the case analysis lifted.
  - ``gatesim``: every run stopped at the first clock edge on a spine
    assertion. The bench's reset ports started low, so the reset
    synchronizers got no falling edge, and the assertions' guard registers
    held their random start values. The bench now starts both resets as at
    power-up and turns assertions on at the release (commit ``411578e``).
  - ``routing`` and ``drc``: one M4 spacing marker between a VDD via stack and
    signal net ``u_ring_node/_1038_`` at (50.22, 82.87) um, which the router
    itself did not report. It did not recur in ``slice-final-1``.
  - ``record``: no row in ``runs/signoff.csv`` yet.

``slice-final-1``
  The RTL of commit ``d4f2b8c`` (frozen), the flow of commit ``0af11ef``, 8
  threads, no ECO. Synthesis 19,412 cells (28.1% SLVT before repair), placed
  20,006 (21.9% SLVT), 23,594 after the tree and repair; 2,324 hold buffers,
  715 of them on scan inputs only and none on a chain to an SRAM input
  (``scripts/hold_buffers.py``). SRAM clock leads 53.5, 47.5, 55.4 and
  41.5 ps over a mean flop arrival of 262.8 ps
  (``reports/.../sram_clock_taps.rpt``). Detailed routing ended with 0
  violations after its optimization iterations. Signoff run
  ``signoff-slice-1``: 25 checks passed; failed ``slack`` (setup -11.2 ps at
  SS on 2 endpoints, ``u_reproject/stage[1]`` to ``u_reproject/quadrant_x[14]``),
  ``electrical`` (18 pins at SS and 33 at FF with slew up to 0.341 ns against
  0.32 ns, in ``u_query_surface/u_compare``) and ``record``. Hold +1.65 ps at
  FF; IR drop 0.48% with the 288 via-stack points of each net as sources;
  power 10.66 mW at SS on the ``workload`` run, 4.84 mW of it in the four
  SRAMs; clock latency 229 ps and skew 44 ps at the port registers; lines and
  branches 100%; mutants 29 of 30 and 18 of 20.

``slice-final-2``
  ``slice-final-1`` through the routed ECO (``scripts/eco.tcl``, commit
  ``a12c184``): slew repair with a 10% margin, setup and hold repair with
  10 ps, on global-route parasitics. It changed 134 cells and, with the cells
  within 2 um of them, routed 4,040 nets again; detailed routing ended with
  0 violations. A first ECO attempt that routed only the changed nets stopped
  on a pin without access (DRT-1231, ``u_reproject/stage[2]``), hence the
  neighbours. 23,619 cells, 22.4% SLVT, 59.7% utilization, 2,328 hold buffers
  (none on a chain to an SRAM input). Scan flush of the final netlist: all four
  chains (476, 798, 798, 799 flops) pass (``make scan-flush-slice``). Signoff
  run ``signoff-slice-2`` (with ``--record``, which wrote
  ``runs/signoff.csv``): 25 checks passed; setup +19.3 ps at SS (shift
  +782 ps), hold -0.9 ps at FF on one endpoint (``depth_valid`` to
  ``u_resolve_surface/depth_valid_q``, both modes), slew still over on the
  same 18 pins at SS and 33 at FF (worst 0.341 ns), which the ECO's
  global-route estimate did not see. IR drop 0.48% (3.0 mV) with the via-stack
  sources; power 10.68 mW at SS, 4.84 mW in the SRAMs, 1.06 mW leakage,
  1.31 mW clock; clock latency 229 ps, skew 45 ps and port skew 24 ps at the
  port registers, clock slew 29 ps. DRC, LVS (pin tracing; ASAP7 has no LVS
  deck), routing, gatesim (24 of 24), equivalence and RTL proof passed. Both
  misses are in ``signoff/pending``. ``signoff-slice-3`` is the same layout
  run again with the pending list in place.


``slice-final-3``
  ``slice-final-2`` through a second routed ECO round (``5_5_eco``, commit
  ``0eee788``) that reads extracted parasitics: ``scripts/eco_extract.tcl``
  extracts the routed database with OpenRCX and the platform's via
  resistances in a session of its own, and ``scripts/eco.tcl`` reads that
  SPEF for both corners and repairs slew (10% margin), setup and hold
  (10 ps). On the extracted parasitics it saw the 33 slew pins of
  ``signoff-slice-2`` (worst 340.9 ps against 320) and a hold slack of
  +1.42 ps, 2.3 ps more than sign-off's -0.9 ps. It inserted 5 buffers on 5
  slew nets and 31 hold buffers on 40 endpoints, and with the cells within
  2 um routed 5,177 nets again: 6,031 violations after the first pass, 0
  after the fifth, 44 minutes at 6 threads. A first attempt that extracted in
  the ECO's own session stopped with 321,177 router violations at 60% of the
  first pass: extraction rewrites the wires in memory, hence the separate
  session. 23,663 cells, 22.4% SLVT, 59.7% utilization. The LEF is unchanged;
  the timing views and the GDS were written again. Signoff run
  ``signoff-slice-4``: every check of both groups that had failed passes
  (setup +18.7 ps at SS, shift +784 ps; hold +7.0 ps at FF; no pin over the
  slew limit), and the run failed only because the two pending rows had
  nothing left under them, so they were removed. Clock latency 229 ps, skew
  46.5 ps, port skew 23.9 ps, clock slew 28.8 ps; IR drop 0.48% (3.0 mV);
  power 10.68 mW at SS, 4.84 mW in the SRAMs; DRC (36 of 180 windows drawn),
  LVS by pin tracing, routing, gatesim 24 of 24, equivalence, RTL proof,
  coverage 100%/100%, mutants 29 of 30 and 18 of 20 pass. ``signoff-slice-5``
  is the same layout run again without the pending rows (with ``--record``,
  which wrote ``runs/signoff.csv``): **SIGNOFF PASS**, 27 checks passed, the
  figures as in ``signoff-slice-4``.

  Against the revised constraint set (commit ``30e98e9``), the same layout in
  a partial run of the timing checks, ``signoff run signoff/oqe_slice.toml
  --only slack,electrical,sdc,constrained,clocks --out
  build/signoff/oqe_slice_revised`` (``signoff-slice-revised-1``, SIGNOFF
  FAIL): ``electrical``, ``constrained``, ``clocks`` and ``sdc`` pass;
  ``slack`` fails on functional setup at SS, -104.6 ps on 3 endpoints
  (``scan_in[1]`` to ``u_query_surface/u_compare/data_word1[172]``, the first
  flop of a chain), and on hold, -15.4 ps at FF on 35 endpoints and -7.0 ps at
  TT on 14 (``xbar_in_data[11]`` to ``u_query_surface/u_merge/skid_update[11]``),
  in both modes. These are the two interfaces that miss in the flat timing.


``slice-final-4``
  The frozen outline (die 85.266 x 196.56 um, commit ``d626f37``) and the
  revised constraint set, with the tree and scan work of commit ``f4c6d1d``,
  8 threads. A first run on the outline alone (commit ``f41ea7a``, stopped
  in detailed routing) kept the chains in location order: 2,203 hold buffers
  after the tree. In this run the tree hook first took one of the builder's
  four delay buffers out in front of the register tree
  (``scripts/clock_trim.tcl``)::

    clock_trim: core_clk: 1 of 4 delay buffers removed, free flops 242.0 ps mean, gated 248.5 ps mean

  The SRAM taps gave leads of 28.4, 53.1, 45.3 and 52.0 ps (the first a
  ``MISS`` of the tap report, below 40 ps), and the chains were ordered
  again along the clock leaves with 89 lockup latches::

    scan_reorder: chain 0 on ring_clk, 476 flops, 32 lockup latches
    scan_reorder: chain 1 on core_clk, 798 flops, 9 lockup latches

  1,409 hold buffers after the tree (``scripts/hold_buffers.py``: 8 on chains
  to scan inputs only, none on an SRAM input, 1,401 on other paths, mostly
  the port inputs' ``-min`` budgets). Global route: setup -48.9 ps (flow's
  estimate), no overflow. Detailed routing 0 violations after 7 passes
  (6,812 after the first). The first ECO round judged untouched nets on
  their global routes (28 buffers, 124 resizes, 114 cells moved with the
  rest held in place); the second, on extracted wires, started at setup
  +12.4 ps and hold -13.5 ps and repaired hold. Signoff run
  ``signoff-slice-6`` (all checks, ``--record``): SIGNOFF FAIL, 27 checks
  passed, ``slack`` failed on functional hold at FF::

    FAIL  slack        35 of 36 items passed, 268 s
          fail hold/func/FF: -0.016275 ns (at least 0), scan_in[2] to u_query_surface/u_merge/merge_word[74]$_DFF_P_/SI; 3 of 6785 endpoints miss, by 0.03033 ns in all

  The flow's SDC had fixed each port budget at global routing to the register
  then nearest the mean clock arrival (``u_reproject/coefficient[39]``);
  signoff measured the mean on the routed layout and took
  ``u_resolve_surface/written[31]``, whose early arrival at FF differs by
  about 16 ps, so the ECO repaired hold against the wrong reference. Since
  commit ``0f7c60f`` the second round reads the SDC again on the extracted
  wires (``scripts/eco_budgets.tcl``). Other figures: setup +13.3 ps at SS,
  22,928 cells, 58.0% utilization, clock latency 222 ps, skew 41.4 ps, port
  skew 18.7 ps, clock slew 34.7 ps, IR drop 0.31%, power 10.74 mW, goals
  (die area 16,760 um2) met.

``slice-final-5``
  ``slice-final-4``'s first ECO round (``5_4_eco``) through the second round
  again with the port budgets measured on the extracted wires (commit
  ``0f7c60f``, ``scripts/eco_budgets.tcl``), 8 threads. The budgets' register
  moved to ``scan_lockup_47/CLK``; the round started at setup +8.0 ps and
  hold -14.5 ps, inserted 8 slew buffers and 16 hold buffers, and left the
  worst endpoint::

    0 |  0 |  0 |  0 | +0.0% | -14.473 | -27.830 | u_query_surface/u_merge/merge_word[74]$_DFF_P_/SI
    final |  0 | 16 |  0 | +0.0% | -14.473 | -27.830 | u_query_surface/u_merge/merge_word[74]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

  Detailed routing of the round: 0 violations after four passes. Signoff run
  ``signoff-slice-7`` (all checks, ``--record``): SIGNOFF FAIL, 27 checks passed, ``slack`` failed on hold alone (the pending row for it was written after the run started); setup +17.8 ps at SS, 22,926 cells, 58.0% utilization, clock latency 222 ps, skew 41.6 ps, port skew 19.0 ps, clock slew 34.7 ps, IR drop 0.32%, power 10.74 mW. The hold
  miss is the same three scan inputs as in ``signoff-slice-6``::

    FAIL  slack        35 of 36 items passed, 258 s
          fail hold/func/FF: -0.014929 ns (at least 0), scan_in[2] to u_query_surface/u_merge/merge_word[74]$_DFF_P_/SI; 3 of 6785 endpoints miss, by 0.02874 ns in all

  So the reference register was not the whole cause: the repair itself
  stops at these endpoints, which sit behind the port's input buffer with
  five hold buffers already in front. The row stands in ``signoff/pending``;
  the next round inserts a delay cell in front of each endpoint that the
  repair leaves (``insert_buffer -load_pins``). The scan flush passes on this
  netlist (``scan_flush.rst``).

Engine
------

``engine-final-1``
  The RTL of commit ``d4f2b8c``, the flow of commit ``a12c184``, 8 threads,
  against the views of ``slice-final-1`` before its ECO (the LEF is the same;
  the timing views differ only by the ECO's 134 cells). Spine synthesis and
  placement as in ``engine-place-2`` with the frozen RTL. The first clock
  tree stopped in hold repair at the default cap on new buffers (RSZ-0060,
  3,291 buffers, 2,899 endpoints, worst -74.8 ps on scan inputs): the tree
  balances the spine's flops to the slices' views, and chain neighbours on
  different clock branches differ by up to about 80 ps. With the cap at 60%
  the repair inserted 5,816 hold buffers. In a trial tree of the same
  database (``clock_tree_synthesis`` and placement parasitics only) the
  slices' clock pins arrive at 280 to 299 ps at SS and the spine's flops at
  511 to 594 ps (mean 553 ps), which leaves little of the 595 ps insertion
  limit. Global routing: no overflow, setup +0.5 ps after repair (flow's own
  report), 18,767 spine cells, 9.0% SLVT, 88% utilization with the slices
  counted as macros. Detailed routing: 7,727 violations after the first pass
  and 1,910 after the second; it was stopped in the third pass, at 1,771,
  when the session's runs ended. No final stage, GDS or sign-off run yet.
  On the global-route database, with the slice's final database and netlist:
  the scan flush passes on all 20 chains (``make scan-flush-engine
  SCAN_ENGINE_DB=...5_1_grt.odb``; chain 17 carries 2,380 hold buffers), the
  SLVT share is 22.4% in the slice, 9.0% in the spine and 20.2% over the
  engine, and the engine's via stacks match the slice's 288 feed points per
  net in all four placements (``make slvt-share feed-points
  FINAL_ENGINE_DB=...5_1_grt.odb``).

``engine-final-2``
  The database of ``engine-final-1`` (flow of commit ``a12c184``, placed and
  clock-tree built against the views of ``slice-final-2``), detail-routed
  from its global route at 8 threads: 7,892 violations after the first pass,
  1,966, 1,455, 129, 1 and 1 after the next, and 0 after the seventh; 3 h
  32 min, 17.5 GB. 232,267 um of wire, 195,445 vias. Final stage and GDS
  with the slice's GDS of ``slice-final-3`` merged (the flow's ``finish``).
  When the route ended, the flow's make found the slice's timing views newer
  than the engine's synthesis (the slice's second ECO round wrote them while
  the engine was routing) and started the engine again from synthesis; it
  was stopped in the clock tree step. The new synthesis gave the same 12,177
  cells; the clock tree, global-route and route results were kept, dated
  after the new placement, and the final stage ran on the routed database.
  Signoff run ``signoff-engine-1`` (all checks, both modes, with
  ``--record``, 47 min at 8 threads beside other runs): SIGNOFF FAIL, 26
  checks passed, ``slack``, ``clocks`` and ``electrical`` failed. 18,633
  spine cells placed, 87.5% utilization with the slices counted as macros,
  232,268 um of wire, 0 router violations and 0 DRC markers outside the stock
  blocks' rules (164 of 820 windows drawn), LVS by pin tracing, equivalence
  and RTL proof (with ``scan_enable`` and ``test_mode`` at 0), crossings,
  gatesim, bench, coverage 100%/100% (2 points excluded with their reason),
  mutants 29 of 30 and 18 of 20, IR drop 1.14% (7.2 mV) at the 45 M9 source
  points a net, power 48.3 mW at SS with each slice at its own 10.68 mW, and
  the levels check (the slice's run passes) all passed. Misses:

  - setup -91.6 ps at SS in ``func`` on 7 endpoints, every one a scan
    input into a slice (``scan_in[5]`` to ``u_slice_ne/scan_in[1]``); shift
    +779.4 ps;
  - hold -3.7 ps at FF on 6 endpoints and -1.6 ps at SS on 1, all in the
    spine's window (``sum_value[1]`` to ``g_entry[9].entry_count_q[1]``);
  - slew over 0.32 ns on 37 pins at SS, worst ``u_spine/u_xbar/_3137_/Y``
    0.410 ns;
  - clock slew 78.3 ps at TT on 6 of 3,418 clock pins (limit 60 ps), and port
    skew 50.8 ps at SS on 12 of 395 port registers (limit 47.15 ps); clock
    latency 509.5 ps and skew 106.7 ps at the port registers.

  The misses are listed in ``signoff/pending``; ``signoff-engine-2`` is the
  same layout run again with that list (with ``--record``, 44 min at 8
  threads): **SIGNOFF OPEN**, 26 checks passed, ``slack``, ``clocks`` and
  ``electrical`` open on the pending rows, the figures as in
  ``signoff-engine-1``. The routed ECO's two rounds
  (``make engine-eco``) were started on this database at 6 threads and
  stopped in the first round's detailed routing, to leave the cores to the
  sign-off and CI runs: on global-route parasitics that round had found 1
  slew violation and 13 hold endpoints and inserted 12 hold buffers, and was
  routing 3,446 nets again. The engine has no routed ECO result.

``slice-final-6``
  ``slice-final-5``'s second ECO round through a third round
  (``5_6_eco``: extraction with the cuts' resistance, port budgets measured
  again, ``scripts/eco.tcl`` with ``ECO_DELAY_CELLS=1``), commit ``00def82``,
  8 threads. Before its repair the round read hold -14.3 ps and setup +15.2
  ps; the hold repair again stopped at the scan inputs (RSZ-0064, 2 hold
  buffers elsewhere), and the delay-cell step put four BUFx2 in front of
  three scan flops' SI pins::

    eco: delay cells: u_query_surface/u_merge/merge_word[74]$_DFF_P_/SI hold 15.1 setup 11.2 after eco_delay_57771 (BUFx2_ASAP7_75t_L)
    eco: delay cells: u_query_surface/u_merge/merge_word[120]$_DFF_P_/SI hold 4.8 setup 18.4 after eco_delay_77773 (BUFx2_ASAP7_75t_R)
    eco: delay cells: u_query_surface/u_merge/merge_word[91]$_DFF_P_/SI hold 7.7 setup 10.6 after eco_delay_137779 (BUFx2_ASAP7_75t_L)
    eco: delay cells: 4 inserted, 2 endpoints still under the margin

  The two left under the 10 ps margin are above zero; their window is
  narrow because each BUFx2 costs 2.5 times at SS what it gives at FF. The
  first try of this round (commit ``ef46d0f``) stopped after 28 min of
  detailed routing on ``the design has unrouted nets``: a delay cell that
  was tried and taken out with ``remove_buffers`` had left the kept cell's
  net without a guide. Trials are undone by hand since commit ``00def82``,
  and the round stops before detailed routing when a changed net has no
  guide (seen to stop on that net). The round's detailed routing: 2,092
  violations after the first pass, none after the sixth. Its final SPEF is
  extracted with the cuts' resistance (``scripts/via_resistance.tcl``), so
  the slice's timing views changed although its LEF did not.

  Signoff run ``signoff-slice-8`` stopped after its ``slack`` check, which
  passed every item and failed only on the pending row that had nothing left
  under it; the row was removed. Signoff run ``signoff-slice-9`` (all
  checks, ``--record``): **SIGNOFF PASS**, 28 checks passed, not applicable
  frozen, antenna, rebuilt, levels, faults and record::

    PASS  slack        36 of 36 items passed, 164 s
    SIGNOFF PASS oqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Setup +18.0 ps at SS, hold +4.6 ps at FF (``scan_in[1]`` to
  ``merge_word[120]/SI``), 22,933 cells placed (18,050 logic cells), 58.0%
  utilization, clock latency 222.7 ps, skew 42.0 ps, port skew 19.2 ps,
  clock slew 34.7 ps at TT, worst slew 0.283 ns, IR drop 0.32%, power
  10.74 mW. The scan flush passes on this netlist (4 chains, 89 lockup
  latches), and so does the four-state simulation (``make
  xsim-slice-final``).

``engine-final-3``
  The frozen outline (200.556 x 401.76 um) with the views of
  ``slice-final-5``, the engine's own tree (commit ``3f16d07``), the chain
  order after the tree, and the global-route settings of commit ``79c8a94``,
  8 threads. Synthesis, floorplan and placement ran; the slice's feed points
  were written again from this floorplan (commit ``39913c5``). The clock tree
  stage stopped in the tree script's second pass::

    engine_clock_tree: slow slice window 149.0 to 223.3 ps behind its pin
    engine_clock_tree: 4 slice pins, 128 clock gates, 1436 flops on core_clk
    engine_clock_tree: 9 groups, 7 taps, 128 gated nets for the builder
    Error: cts.tcl, 90 engine_clock_tree: groups not balanced after 40 rounds of delay buffers

  The same script balanced the first outline's placement with the views of
  ``slice-final-3`` (``engine-clock-2``). A copy of the script that printed
  each round's group arrivals, on this placement, showed a ratchet: a group
  that lagged the latest by more than half a buffer delay got a whole buffer
  (about 15.7 ps at SS), overshot, and became the new target::

    DEBUG round 5 target 426.4 arrivals 426.4 424.7 419.0 419.9 405.6 424.9 421.6 416.0 415.6
    DEBUG round 6 target 431.7 arrivals 426.4 424.7 419.0 419.9 421.3 424.9 421.6 431.7 431.3
    DEBUG round 33 target 572.8 arrivals 567.7 566.0 560.2 561.1 562.5 566.0 562.7 572.8 556.8

  Since commit ``15ba8b6`` a group gets a buffer only while it lags
  by more than one buffer delay. The same copy with that rule, in a scratch
  run of the stage, converged in seven rounds, with the nine groups within
  17.2 ps at SS (409.2 to 426.4 ps) and 8.9 ps at FF::

    engine_clock_tree: slice clock_slice_feeder_0    2 sinks,  0 delay buffers, slow 426.4 ps, fast 269.4 ps
    engine_clock_tree: flops clock_tap_feeder_3    268 sinks,  4 delay buffers, slow 409.2 ps, fast 260.5 ps

  A rerun of ``make engine-grt`` with the fixed script then started again
  from synthesis: the slice's final stage had merged its GDS again, which
  wrote a new date into it, and the GDS was among the view checksums. It was
  stopped; since commit ``7f3bb6a`` the checksums leave the GDS out.

  The engine was then built again from synthesis on the views of
  ``slice-final-5`` (commit ``ef46d0f``, 8 threads). The tree stage
  balanced the nine groups within 17.2 ps at SS and 8.9 ps at FF (409.2 to
  426.4 ps), with 235 lockup latches on the spine's chains and 602 hold
  buffers after the tree. Global routing did not converge over the spine's
  window (1,463 overflowing gcells); the cause was the tree builder's
  spacing rule on the root nets of the 128 gated trees and the M3 layer
  adjustment (engine routing record). With both changed (commit
  ``7b49d3c``) and the engine placed again after the scan-order fix
  (commit ``6834580``), global routing converged with no overflow, and the
  flow's own estimate after its repair was setup +2.96 ps at SS with hold
  repaired to its 10 ps margin; 182 slew misses on bus-wire values were
  repaired (107 cells resized, 31 buffers).

  Flat timing on that global route (placement-estimated parasitics, with
  ``slice-final-5``'s netlist and SPEF, run ``flat-grt-5``): functional setup
  -17.7 ps at SS on 5 endpoints (engine inputs ``result_ready`` and
  ``depth_valid`` into the spine's query front and depth router, and the
  functional scan inputs into two north-west slice flops), hold +4.1 ps at
  FF, both shift sessions passing. The clock check passed: core clock 397.3
  to 479.7 ps at SS (skew 82.4 ps) and 248.5 to 304.2 ps at FF (skew 55.7
  ps), ring clock skew 42.1 and 66.0 ps.

  Detailed routing took 14 min at 8 threads and 6.4 GB, against 3 h 32 min
  and 17.5 GB for ``engine-final-2``: 4,609 violations after the first pass
  (7,892 before), none after the eighth, 230,351 um of wire.

``engine-final-4``
  The frozen outline with the views of ``slice-final-6``, commit ``00def82``
  for the flow and ECO scripts, 8 threads. The new views were copied into
  the build of ``engine-final-3`` after its route; the engine's view
  checksums then took its ECO results out, and the flow's own date rules
  ran the engine again from synthesis, which reads the slice's timing
  views. From synthesis to the final GDS it took 64 min: placement 7 min,
  the tree stage 4 min, global routing 5 min, detailed routing 14 min
  (0 violations), the three ECO rounds 35 min, the final stages 4 min.

  The tree balanced the nine groups within 19.0 ps at SS (407.9 to 426.9
  ps) and 10.0 ps at FF; 245 lockup latches on the spine's chains, 592 hold
  buffers after the tree; global routing converged after two extra
  iterations with no overflow. The ECO rounds read, before their repairs:

  ===== ================= ============== ============= ======================
  round parasitics        hold before    setup before  changes
  ===== ================= ============== ============= ======================
  1     global route      +10.1 ps       +5.1 ps       12 cells resized
  2     extracted         -1.5 ps        -0.8 ps       1 hold buffer, resizing
  3     extracted         +8.7 ps        +10.9 ps      2 hold buffers, no delay cell
  ===== ================= ============== ============= ======================

  Scan flush of this netlist with ``slice-final-6``'s: 20 chains, 3,408
  spine flops and 245 lockup latches, every chain passing. Four-state
  simulation on both final netlists passes (``make xsim-engine-final``), and
  so do the own layout checks (SLVT 12.8% in the spine, 22.6% over the
  engine; feed points on all four slice copies; floorplan and scan).
  Flat timing on this engine with ``slice-final-6`` is ``flat-routed-2``
  (flat timing record).

  Signoff run ``signoff-engine-2`` stopped after the timing checks, which
  passed every item and failed only on the five pending rows of
  ``signoff-engine-1``: nothing was left under any of them (crossbar slew,
  functional scan-input setup, hold in the window, port skew, clock-pin
  slew). The rows were removed. Signoff run ``signoff-engine-3`` (all
  checks, ``--record``) then passed 28 checks and failed only ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail oqe_slice: no run of its own has judged this GDS; see 'signoff help levels'

  The engine holds the slice's GDS as it was merged at 05:31, while
  ``signoff-slice-9`` judged the GDS that the slice's final stage merged
  again at 05:52 (``make signoff-slice`` runs the final stage, and each
  merge writes a new date). The slice was signed off once more on the very
  files the engine reads (``signoff-slice-10``: SIGNOFF PASS, with ``-D
  build`` naming the engine's build folder), and the engine after it
  (``signoff-engine-4``): again 28 checks passed and ``levels`` failed with
  the same line. A run whose build folder lies outside the checkout records
  no build inputs in its report (``signoff-slice-10`` lists 28 inputs, none
  of them the GDS, where ``signoff-slice-9`` lists 31), so ``levels`` cannot
  match it to the engine's GDS. The next runs take the engine's build folder
  as the checkout's own ``build`` link. In one ``make signoff`` both final
  stages run once, so the two levels hold one GDS.
  Figures of ``signoff-engine-3``: setup +13.3 ps at SS (``depth_valid`` to
  ``in_flight[2]``), hold +10.3 ps at FF, worst slew 0.290 ns, clock slew
  27.1 ps at TT, port skew 27.8 ps, clock latency 427.4 ps at the port
  registers, IR drop 0.81% (5.1 mV), spine power 5.17 mW, 13,863 cells
  placed, DRC, LVS by pin tracing and routing clean.

  With the checkout's ``build`` link on the engine's build folder, the
  slice's ``signoff-slice-11`` (SIGNOFF PASS, 28 checks; its report now lists
  the GDS that the engine holds) and the engine's ``signoff-engine-5`` ran
  side by side. The engine again passed 28 checks and failed ``levels``,
  which it judged before the slice's run had written its report. Run alone
  afterwards, the check passes::

    PASS  levels       1 of 1 items passed, 3 s
    SIGNOFF PARTIAL oqe_engine (not signed off): 1 passed; not run: lock, design, ...

  A full engine run after the slice's was not made in that pass. It followed
  in the next (``signoff-engine-6``, ``make ENGINE_AFTER= -o engine-final
  signoff-engine`` on the same build after ``signoff-slice-11``): **SIGNOFF
  PASS** on ``engine-final-4``, 29 checks passed, ``levels`` among them; not
  applicable: frozen, antenna, rebuilt, faults, record. Its figures equal
  those of ``signoff-engine-3`` (setup +13.3 ps, hold +10.3 ps); the power
  figure that it records, 48.1 mW, is the engine with its four slices.


``engine-final-5``
  The engine of ``engine-final-4``'s scripts against ``slice-final-6`` with
  views that carry an input transition limit (commit ``1e564dd``; flat
  timing record, section "Input transition limit"), 8 threads, from
  synthesis in a build folder of its own: detailed routing 16 min (4,804
  violations after the first pass, none at the end), three ECO rounds. Its
  sign-off, run for the timing and electrical groups only, failed setup by
  1.2 ps on ``scan_in[3]`` into ``u_slice_nw`` and the slew limit on the
  slices' ``ring_clk`` pins (commit ``8d87148`` takes the limit off clock
  pins).

  The ECO rounds had reported no setup violation on that path, and a timer
  session in OpenROAD on the final database showed why: after the ECO's
  ``read_spef -name SCENE -corner SCENE`` for each scene,
  ``report_parasitic_annotation`` listed 15,349 unannotated drivers, every
  net's wire capacitance was 0 (``report_net clock_trunk_1_output``) and the
  path read +151.0 ps. With ``read_spef -corner SCENE`` alone 206 drivers are
  unannotated, those without a load, and the same path reads +18.7 ps with
  the flow's SDC and +5.4 ps with the budgets measured again on those
  wires; sign-off's OpenSTA reads -1.2 ps. So the second and third ECO
  rounds of every run before commit ``fc2f265`` repaired on the placement
  estimate that ``scripts/eco.tcl`` makes first, not on the extraction, and
  ``scripts/eco_budgets.tcl`` chose its budgets' register on a timing
  without any wires. Commit ``fc2f265`` reads the SPEF with
  ``scripts/read_extracted.tcl``, and the budget session stops when the
  drivers without parasitics exceed 5% of the nets (seen to stop on the old
  read: 101.2%). The remaining 6.6 ps between OpenROAD's +5.4 and
  sign-off's -1.2 come from the budgets' register: the flow's session has
  the slow and fast corners, sign-off also the typical one, and the register
  nearest the mean at every corner differs (``written_q[0]`` against
  ``g_entry[22].entry_count_q[13]``); the ECO's 10 ps setup margin is meant
  to cover it.

  A second look at the ECO sessions' logs showed that none of them had read
  the slice's Liberty: the routed ECO's make rules expand the engine's flow
  call when they are defined, before the Makefile set ``SLICE_VIEWS``, so
  the flow's configuration took an empty ``SLICE_VIEWS`` and left the slice
  instances without a timing view (``grep 'read_liberty.*oqe_slice'`` finds
  the slice's views in every stage's log but ``5_4_eco``, ``5_5_eco``,
  ``5_5_eco_budgets`` and ``5_6_eco``, in ``engine-final-4`` and
  ``engine-final-5`` alike). Every engine ECO round so far has therefore
  repaired the spine's own paths only, and none into or out of a slice.
  Commit ``1fb8a2d`` sets ``SLICE_VIEWS`` before those rules, and the ECO
  and budget sessions stop when a block instance has no timing view (seen
  to stop with ``SLICE_VIEWS`` empty: ``block u_slice_ne (oqe_slice) has no
  timing view loaded``). A rerun of the first ECO round on a kept build
  reads the route's SDC, which the last round had replaced; a clean build
  is not affected (README, weaknesses).

``engine-final-6``
  ``engine-final-5``'s routed database (``5_3_fillcell``) through the three
  ECO rounds again with commits ``fc2f265`` and ``1fb8a2d`` (SPEF read into
  the scenes, slice views in every ECO session), then the final stage, 8
  threads, in the same build folder, with the views of ``engine-final-5``
  (the limit still on the clock pins). Every ECO session now reports
  ``read_extracted: 4 block instances with timing views``; the second round
  found and repaired one setup endpoint and 26 hold endpoints, the third
  six hold endpoints. Sign-off for the timing and electrical groups only
  (``signoff-engine-8``): slack passes in both modes, setup +17.2 ps at SS,
  hold +6.1 ps at FF, where ``engine-final-5`` had -1.2 ps; electrical fails
  only on the four ``ring_clk`` pins (0.181 ns against the first views'
  0.150 ns), which the views of commit ``8d87148`` no longer limit. Flat
  timing is ``flat-routed-4`` (flat timing record): ``func`` at SS -8.7 ps,
  from -25.2 ps.

``engine-final-8``
  ``engine-final-6``'s routed database (``5_3_fillcell``) through the three
  ECO rounds again at commit ``26ccf97``, with the engine's ECO setup margin
  of 40 ps, then the final stage; 8 threads, a build folder of its own, the
  views of ``engine-final-5``. The first round stopped in its incremental
  detailed route on DRT-1231 (a flop's D pin of the spine's window without
  an access point) and, as that commit does, routed every signal net
  again on the global route's guides (13,931 nets, 12 min, 102 violations
  left); the second and third rounds' routes ended with 0 violations. The
  second round read setup +32.4 ps and hold +1.7 ps on the extraction
  before its repair, +42.5 ps and +10.0 ps after. Sign-off for the timing,
  electrical and routing groups (``signoff-engine-10``): slack passes in
  both modes, setup +37.8 ps at SS, hold +4.9 ps at FF, routing passes;
  electrical fails only on the four ``ring_clk`` pins, as for
  ``engine-final-6`` (those views' limit on the clock pins). Flat timing
  ``flat-routed-6`` passes in all four sessions (flat timing record). As a
  rerun on a kept build, its first round read the SDC that
  ``engine-final-6``'s last round had written (README, weaknesses).

``engine-final-10``
  ``release-5``'s engine (``engine-final-9``) from its second round's
  database (``5_5_eco``) through the third round at commit ``5fc8b4d``,
  then the final stage; 8 threads, a copy of that build, with the views of
  ``slice-final-8``. The third round's setup repair stopped once on
  RSZ-0074 and ran again on trees from placement (release record, section
  "RSZ-0074 in the third round"); 220 nets routed again to 0 violations.
  Full sign-off (``signoff-engine-11``, ``signoff run
  signoff/oqe_engine.toml -D build=...`` with the slice of ``slice-final-8``
  and its sign-off ``signoff-slice-13``, 6 threads, 56 min): every check
  passes but ``record``, 29 checks, since the setup figure moved from the
  recorded +2.3 ps of ``engine-final-7`` to +49.2 ps at SS (hold +10.3 ps
  at FF, 0.98% IR drop, 48.06 mW); the record's setup and hold were
  renewed from it (``--record --only slack``, commit after ``5fc8b4d``).
  Flat timing ``flat-routed-7`` passes in all four sessions.

``engine-final-11``
  The engine of the release run ``release-6`` (commit ``5fc8b4d``, clean
  checkout, 8 threads), built against the views of ``slice-final-9``
  (the slice of the same run, bit for bit ``slice-final-8``). Its final
  database and netlist are bit for bit ``engine-final-10``'s; its rounds
  went as that build's did (release record). Sign-off ``signoff-engine-12``
  in the run and ``signoff-engine-13`` with the release bars (release
  record). Flat timing ``flat-routed-8``.
