Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan only. A second round read the plan
and the requirements again for the frame-start and reset sequences. Each row is
a fault that the reviewers showed with a failing case. The fix column says what
the specification now requires, and the last column names the bench run
(``+test=NAME`` of the engine bench) or flow run that covers it. A layout
run (R8 to R11) is named as in the run records, with the commit that it was
made from.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame start under sustained traffic waited for an empty pipeline with
       both readies high, so with queries always in flight the pass never
       started and new-frame queries used the old surface.
     - high
     - The core closes both ports the cycle after the start request, drains
       what was accepted and then starts the slices. Queries accepted earlier
       use the old surface.
     - ``frame``: frame start during full-rate queries and depth blocks,
       bounded port closure, every result against the scoreboard
   * - R2
     - A merge-idle flag registered one cycle before the last update arrived
       released queries before the merge write, so a tile read nearer than its
       depth and a visible object was culled.
     - high
     - End markers behind each slice's last update on all four crossbar
       outputs; a merge is done after four markers and its last write. The
       drain counts accepted against written depth blocks.
     - ``review``: last update of a pass aimed at the block of the first
       query after it, with slice NW's last block at local index 126 or 127;
       in every run the slice port checker of the bench fails an update that
       leaves after an end marker, a fifth marker or a transfer after four,
       and ``pass_done`` before four markers are in (``make slice-ports``,
       outside ``signoff``)
   * - R3
     - A ring reset returned a frame-start toggle to 0 and started an
       unrequested pass; a core reset left a stale toggle that fired later.
       Gated flops with a synchronous reset never saw the reset.
     - high
     - Four-phase levels that reset to idle; every clock-gate enable includes
       its domain's reset.
     - ``reset_alone``, ``reset_both``, and ``sweep`` with
       ``+reset=core``, ``ring`` and ``both``, whose 100 reset positions
       cover the measured frame-start handshake; ``reset_alone`` and
       ``reset_both`` also run the cases of the rules that were left out,
       with every reset at its minimum length (run record "Reset rules in
       the bench" lists each rule with its runs)
   * - R4
     - Settings sampled mid-write or late: a coefficient changing from 0x00FF
       to 0x0100 read as 0x01FF; a write one ring cycle before the frame start
       reached the far slices after the pass began; a second start during the
       drain cancelled the first.
     - high
     - The frame start travels the ring and freezes a hold set in each node;
       the spine's exit is last; the pass starts only when every slice has
       loaded; a start during a pass is kept as the pending start, and one
       during the drain is dropped and counted (see S2).
     - ``frame``: coefficient written in the ring cycle before the frame
       start; two starts back to back; ring writes during a pass
   * - R5
     - Unwritten resolve blocks were reprojected: after reset, or at 1280x720
       after a 2048x1024 frame, stale SRAM contents became covered near tiles.
     - high
     - A written bit per resolve block; the pass skips unwritten blocks; the
       query surface's cleared bits reset to cleared.
     - ``review`` and ``reset_both``: frame start right after reset with no
       depth; ``review``: a 1280x720 frame after a 2048x1024 one with a
       zoom-out matrix
   * - R6
     - Latency was counted off by one, so the planned spares would have given
       15 cycles.
     - medium
     - Latency is defined once, handshake cycle to first ``result_valid``
       cycle; 10 planned, no spare planned for use.
     - ``latency``: ``FIGURE query_latency_cycles``, goal at most 14
   * - R7
     - With 16 compares reading one block a cycle, an object at tiles x 3 to
       11 needs 20 tiles of slice NW over two blocks and takes two cycles.
     - medium
     - One cycle needs 20 compares or more fed from both SRAM words; the
       specification gives the throughput of each legal ``COMPARE_TILES``.
     - ``workload``: ``FIGURE queries_per_kcycle``; ``review``: objects at
       tiles x 3 to 11 at full rate
   * - R8
     - The slice fed at every M6 pin drops under 1% whatever its grid, while
       the top sees the slice only as pin current, so the spread from sparse
       via stacks is counted by neither level.
     - high
     - The slice's ``power.sources`` are the top's via-stack points, one
       pattern for all four placements, symmetric under MY.
     - slice ``signoff`` ir with the 288 via-stack points of each net as its
       sources: 0.48% drop (limit 1.0%), run ``signoff-slice-2`` on
       ``slice-final-2`` (commit ``a12c184``);
       ``scripts/feed_points.py`` (``make feed-points``) finds 288 of 288
       points per net matching the engine's stacks in all four placements,
       on ``slice-place-2`` with ``engine-place-2`` (commit ``f8a5b00``, run
       record "Own layout checks", section "Feed points") and on the global
       route of ``engine-final-1`` (commit ``a12c184``). In release 1.3:
       slice ``signoff`` ir 0.58% with the via-stack points as its sources
       (``signoff-slice-27`` on ``slice-lkg-5``), and ``make feed-points``
       finds 288 of 288 points per net in all four placements of
       ``engine-lkg-12`` (both of the release run ``release-11``, commit
       ``317bacf``)
   * - R9
     - The macro's Liberty gives 2.85 mW per SRAM clocked every cycle, above
       the 2 mW estimate; adding 2 mW more would count it twice.
     - medium
     - No macro power added in the limits; SRAM clocks gated by chip enable;
       the grid sized for the Liberty figure.
     - ``signoff`` power on the ``workload`` run: ``macro_power_mw`` 4.84 mW
       for the slice's four SRAMs (1.2 mW each on average, all gated by chip
       enable), within the Liberty's 2.85 mW clocked every cycle and below 2 mW
       per SRAM; total slice power 10.7 mW at SS, run ``signoff-slice-2``
       on ``slice-final-2`` (commit ``a12c184``). In release 1.3: 4.80 mW
       for the four SRAMs and 9.39 mW for the slice at SS
       (``signoff-slice-27`` on ``slice-lkg-5``, release run
       ``release-11``)
   * - R10
     - One worst context for the slice constraints puts ``-min`` 130 ps late
       for the north pair, which then misses flat hold at FF.
     - medium
     - ``-max`` and late arrival from the longest context, ``-min`` and early
       arrival from the shortest, per interface.
     - flat timing across both levels on routed data, run ``flat-routed-1``
       (``engine-final-2`` with ``slice-final-3``, flat scripts of commit
       ``a228af2``, both modes, SS and FF):
       the depth inputs' hold holds at every placement (worst +13.2 ps at FF,
       north-east slice, which asks -24.4 ps against the -20 ps budget), so
       the per-interface split keeps the north pair's hold. Not met
       elsewhere: the crossbar inputs' hold misses by 7.9 ps at FF (spine
       crossbar into the slices' merge skid registers), the functional scan
       inputs' setup by 174.2 ps, and the core clock's skew across both
       levels is 143.9 ps at SS against 100 ps, three times the 50 ps that
       the budgets assume. The budget table before and after the revision is
       in the constraints document, section "Revision from flat timing".
       Both levels were then built against the revised set; run
       ``flat-routed-2`` (``engine-final-4`` with ``slice-final-6``, commit
       ``00def82``): every interface's hold holds at FF (depth inputs +66.0
       ps, crossbar inputs +72.3 ps), skew 95.7 ps at SS, and only the north
       slices' functional scan inputs miss setup, by 8.8 ps. With the
       engine's ECO asking 40 ps of setup margin, run ``flat-routed-8``
       (``engine-final-11`` with ``slice-final-9``, release run
       ``release-6``, commit ``5fc8b4d``)
       passes both modes at SS and FF: every interface's hold holds at FF
       (depth inputs +67.9 ps, crossbar inputs +69.7 ps), setup +17.9 ps at
       SS, skew 92.9 ps at SS. On that run the budget check (``make
       flat-budgets``, failing on any placement over budget in either mode
       at SS or FF) finds 8 placements of the scan interfaces over budget,
       the north ring chain's by 7.2 and 3.6 ps and the south scan inputs'
       shift ``-min`` by up to 24.0 ps, which the engine's scan port ECO
       then mended. In release 1.3, run ``flat-routed-23`` (``engine-lkg-12``
       with ``slice-lkg-5``, release run ``release-11``, commit
       ``317bacf``): all 64 interface checks pass, every interface's hold
       holds at FF (depth inputs +61.7 ps, crossbar inputs +82.1 ps), and
       flat timing passes both modes at SS and FF (setup +20.0 ps at SS,
       hold +6.0 ps at FF, skew 90.2 ps at SS)
   * - R11
     - A 50 ps hold on 1,056 SRAM inputs a slice needs about 5,300 hold
       buffers, a fifth of the slice's cells.
     - medium
     - SRAM clocks tap the tree about 50 ps early, so skew meets the input
       hold and the read path gains the time.
     - slice clock tree of run ``slice-final-1`` (commit ``0af11ef``): the
       four SRAM clocks lead
       the mean flop arrival (262.8 ps at SS) by 53.5, 47.5, 55.4 and
       41.5 ps (``sram_clock_taps.rpt`` of ``scripts/post_cts.tcl``); after
       repair 2,324 hold buffers, none of them on a chain that ends at an SRAM
       input, 715 on scan inputs only (``scripts/hold_buffers.py``); 2,328
       after the routed ECO (``slice-final-2``, commit ``a12c184``). At the
       outline of releases 1.0 to 1.2 (``slice-final-4``, commit
       ``f4c6d1d``) the leads were 28.4, 53.1, 45.3 and 52.0 ps, so the first
       missed the tap report's 40 ps. In release 1.3 (``slice-final-15`` of
       the release run ``release-11``, commit ``317bacf``) they are 58.5,
       42.5, 53.2 and 47.4 ps, each at least 40

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a frame start, the flit passes four slice nodes before the
       spine's, so ``query_ready`` stays high for about 20 core cycles and
       new-frame queries are compared with the old surface. ``query_ready``
       also falls for other reasons, so the GPU cannot tell when the start took
       effect.
     - high
     - The status register's start count moves on only once the core has
       closed both ports for that start; the GPU sends new-frame queries and
       depth after it sees the count move.
     - every run: the bench sends each frame start by the interface's
       protocol and reads the start count; ``frame``: queries sent after the
       count moved are answered from the new surface
   * - S2
     - A second frame start during a long drain found the hold sets frozen with
       the first matrix; the pending pass then waited for loads that could not
       come, or reused the old matrix, or some slices copied the new matrix
       and others did not.
     - high
     - The spine's entry stage drops a frame start while any hold set is busy
       and counts it; status shows hold busy. The core copies load only
       between passes, at the start of each.
     - ``frame``: second start right behind the first (dropped and counted,
       the drop count wraps at 16); start during the pass (pending pass runs)
   * - S3
     - A pending second pass found no written blocks, because the first pass
       had cleared the written bits, and sent only end markers, so nothing was
       culled for that frame.
     - high
     - A pass leaves the written bits alone. The first depth block accepted
       after a pass clears them in all four slices before setting its own.
     - ``frame``: the pending pass without new depth reprojects the same
       depth into the newer view
   * - S4
     - A ring reset alone left the core's pending start waiting for loads that
       could not come; a core reset alone forgot an acknowledged start while
       the hold sets stayed frozen, so the next start kept the old matrix.
     - high
     - Each domain's reset state is synchronized into the other. A ring reset
       cancels every start whose settings are not loaded and reopens the
       ports; a core reset releases the hold sets and withdraws the start
       request.
     - ``reset_alone``: ring reset right after the ports closed and while the
       drain waits; core reset while a start waits behind a pass, then a new
       start; ring reset while a start waits behind a pass (withdrawn, one
       pass runs); frame starts dropped at the entry and at the exit during a
       core reset; ``sweep``: each reset at each cycle of
       the handshake, with the status counts checked after every round

Speed grade at 1.15 GHz
-----------------------

The grade's plan (specification and constraints, sections "Speed grade at
1.15 GHz") was reviewed once by a reviewer with no part in it, from the
requirements and the plan. G1 to G3 were raised with the plan; V1 to V5 are
that review's findings. Rows that name a later run are open until it has
run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A period of 870 ps is 1.1494 GHz, so a path with +0.3 ps at 870 ps
       has -0.13 ps at 1.15 GHz.
     - medium
     - 869 ps in the grade's limits, constraints and design files; the port
       budgets 869/943 of the released ones, rounded up.
     - the grade's sign-off in ``func`` at SS (first full pass, open)
   * - G2
     - Flat timing's worst path of releases 1.1 and 1.2, ``scan_in[2]`` into
       ``u_slice_nw``, reads about -24.5 ps at 869 ps, 184 ps of it hold
       buffers that the released ``func`` scan-input ``-min`` of -50 ps asks
       for; an engine from synthesis lacks release 1.1's scan port ECO.
     - high
     - The grade's scan inputs take ``-min`` 0, the engine's own arrival;
       the grade's engine meets the scan budgets in its own flow. The
       released routed slice at 869 ps reads -109.9 ps on this class
       (``released-869``), the grade's placed slice +98.1 ps.
     - flat timing of the grade in both modes at SS and FF, and the grade's
       budget check, 64 of 64 (first full pass, open)
   * - G3
     - A ``make signoff`` of the 1.06 GHz release alone never signs off the
       grade, and a shared-script change that breaks the grade still ends
       in SIGNOFF PASS.
     - medium
     - ``make GRADE=1150 signoff`` in a build folder of its own; CI runs the
       released tests and the grade's side by side; the released build is
       made and signed off with the shared scripts as the grade changed
       them.
     - CI on both grades; ``relchk-12`` (1.06 GHz synthesis byte for byte
       release-8's, before release 1.3); the release run ``release-11`` of
       release 1.3 (``make signoff`` of a clean checkout of ``317bacf``,
       SIGNOFF PASS at both levels)
   * - V1
     - The scan ports take the 50 ps clock term of a spine register, which
       they do not have; the scan output's 660 ps leaves the chain's last
       flop 179 ps, and the trial's chain ended 190 um from its port (-23.6
       ps at 630 ps, about -53.6 ps at 660 ps). The plan had no rule for the
       chain's end.
     - high
     - The grade's chains come back to their own ports, after placement and
       after the clock tree (``OQE_SCAN_LOOPS``, specification section
       "Speed grade at 1.15 GHz"). The clock term stays at 50 ps until the
       first routed flat timing measures the offset between the engine's
       and each slice's mean; the set is revised from it.
     - ``slice-place-g1150-3``: scan outputs +52.8 ps or more at 660 ps;
       the grade's post-route timing and budget check (open)
   * - V2
     - The trial ranks path classes with ideal clocks and placement
       parasitics, which miss the SRAM clock lead, a clock gate's early
       clock and the routing loss; the released slice signs off at only
       +15.2 ps at 943 ps.
     - high
     - The released routed levels were timed again at 869 ps with the
       grade's constraints (``released-869``): the slice at -109.9 ps in
       five classes (scan inputs, ``xbar_out_ready`` and the reprojection,
       which the grade changes, ``query_valid`` into the query surface at
       -36.7 ps, and a chain end), the engine at +4.2 ps. The query input
       class passes placement by 101 ps and is left to the flow; the first
       full pass decides.
     - ``released-869`` (run record ``runs/grade_1150.rst``); the grade's
       clock-tree and routed timing (open)
   * - V3
     - The first fix of the ``reset_both`` failure masked ``result_valid``
       with the reset synchronizer's output, which falls asynchronously in
       the middle of a cycle, a hazard for the GPU's register.
     - medium
     - ``result_valid`` is masked with the slices' reset register, which
       falls at the first ``core_clk`` edge, so the port stays a register
       output; the released engine's exposure is listed as an erratum.
     - engine bench ``reset_both`` at 869 ps on the grade (passes); four-state
       reset simulation of the grade
   * - V4
     - Nothing holds the grade's flow under the 28% SLVT cap; repair that
       swaps the released slice's near-critical cells would reach about 28.7%.
     - medium
     - The SLVT share is read on every grade run (placed timing, the own
       check on the final databases); the grade's synthesis gives 29.5% and
       its placement 24.0%. A miss goes to the grade's pending rows.
     - the SLVT own check of the first full pass (open)
   * - V5
     - The ring inputs kept ``-min`` -10 ps where the placed contexts ask
       -25 ps, and the grade's ``shift`` SDC bounded ``slice_id`` at 3772 ps,
       four released cycles.
     - low
     - Ring inputs ``-min`` -25 ps in both modes; ``slice_id`` at 3476 ps in
       both modes.
     - the grade's budget check in both modes at FF; early sign-off
       ``sdc`` and ``exceptions`` checks of the grade
