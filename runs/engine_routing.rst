Engine: detailed routing time
=============================

Detailed routing of ``engine-final-2`` took 3 h 32 min at 8 threads and
17.5 GB, for 19,091 nets and 232,267 um of wire. The slice, with 24,775 nets,
routes in 40 min. Every pass of the engine's route was long, not only the
first::

  [INFO DRT-0199]   Number of violations = 7892.
  [INFO DRT-0267] cpu time = 04:40:13, elapsed time = 00:39:19, memory = 12186.15 (MB)
  [INFO DRT-0199]   Number of violations = 1966.
  [INFO DRT-0267] cpu time = 05:33:25, elapsed time = 00:46:35, memory = 15030.68 (MB)
  [INFO DRT-0199]   Number of violations = 1455.
  [INFO DRT-0267] cpu time = 04:55:47, elapsed time = 00:42:10, memory = 14670.14 (MB)
  [INFO DRT-0199]   Number of violations = 129.
  [INFO DRT-0267] cpu time = 03:24:42, elapsed time = 00:37:16, memory = 14365.33 (MB)

The first pass had 7,892 violations, most of them on M2 and M3
(1,551 end-of-line keep-out, 852 recheck and 639 shorts on M2, 905 spacing on
M3). Four passes of about 40 min each took most of the time, and the last
violation went in the seventh.

Diagnosis
---------

Global routing reports no overflow on any layer, so it writes no congestion
report. Over the whole die M2 is used to 12.9%, M3 to 36.9%, M4 to 14.6%,
M5 to 29.8%, M6 to 1.3% and M7 to 6.8%. The load is not spread evenly,
though. The spine's cells sit in two clusters of its 30 um strip, and after
the clock tree they fill the south cluster to nearly 80%:

============ ================= ================= =================
y (um)       cells, placed     cells, after tree strip utilization
                                and hold repair   after tree
============ ================= ================= =================
40 to 60      1,208             2,677             78.0%
60 to 80      1,314             2,627             68.1%
80 to 100     1,266             2,754             78.7%
120 to 240    17 to 97 a band   28 to 117 a band  0.7% to 2.7%
260 to 280    1,639             1,759             41.9%
============ ================= ================= =================

Placement (``PLACE_DENSITY`` 0.55) left these bands at 48% to 52%. The tree's
hold repair then inserted 5,333 BUFx2 hold buffers, 29% of the spine's
cells and 40% of the cells in the south bands. 4,073 of them sit on chains
that end only at scan inputs (``scripts/hold_buffers.py``), so they serve
the scan shift alone. The routed wire follows the cells: the 20 um bands from 40
to 100 um carry 25,000 to 36,000 vias each, against 340 to 1,240 in the
bands from 120 to 240 um, which include the channel between the pairs.

We routed windows of the global-routed database, keeping every net with a
terminal inside the window, for one pass at 4 threads. The window from 55 to
85 um (the strip and 3 um of each slice) holds 4,399 nets. Its first pass
took 1 h 40 min of CPU, 36% of the whole first pass of the engine, and ended
with 2,175 violations. In the window from 60 to 80 um, the first pass's
markers lie across the whole strip, and only 2 of 1,259 lie within 1.5 um of
a slice's edge, so the slices' pin access is not the cause. The markers name
373 cell pins, 260 of them scan enables and 83 scan inputs of the window's
flops (``u_spine/u_window``). The channel between the pairs holds under
10 um2 of cells a band and little wire, so it is not where the time goes.

Fixes tried
-----------

Three databases were routed in the window from 60 to 80 um for one pass
(``detailed_route -droute_end_iter 0``):

- base: the global route of ``engine-final-2`` run again with the flow's
  settings;
- layer adjustment: ``scripts/global_route_setup.tcl`` before global routing
  (M2 0.60, M3 0.45 instead of 0.25), which moves the through traffic from M2
  and M3 to M4 through M7;
- without hold buffers: every hold buffer taken out and its nets joined, as
  a bound on what fewer hold buffers can give (the design then misses hold).

======================== ============= ================ ==================
figure                   base          layer adjustment without hold buffers
======================== ============= ================ ==================
global route overflow    0             0                0
global wire              265,605 um    267,596 um       250,646 um
demand on M2 / M3        47,564 /      32,335 /         42,916 /
                         175,377       131,966          176,055
demand on M5 / M7        106,879 /     130,549 /        101,500 /
                         17,845        38,498           15,008
nets in the window       3,017         3,017            1,797
first pass, CPU          43 min 34 s   43 min 4 s       32 min 42 s
first pass, elapsed      22 min 2 s    21 min 46 s      8 min 24 s
threads                  2             2                4
violations after it      1,259         1,109            1,395
M2 shorts                299           163              316
M3 spacing               72            34               43
======================== ============= ================ ==================

The layer adjustment removes 12% of the first pass's violations (half of the
M2 shorts and M3 spacing) at the same time per pass, and costs 0.75% of wire.
Taking out the hold buffers cuts the pass's CPU by a quarter but not the
violations, which stay at the flops' own pins. The time goes into the dense
flop rows of the south cluster, so the proposals are, in order of effect:

1. Fewer hold buffers. Each shift-mode hold fix is a chain of BUFx2, about
   15 ps each at FF. ``HB4xp67_ASAP7_75t_R`` gives 35 to 43 ps in 0.102 um2,
   about 2.5 BUFx2, but the platform's ``DONT_USE_CELLS`` pattern
   ``*xp*_ASAP7*`` excludes the HB cells. Allowing them for the hold repair
   in the tree's hook alone, and ordering each scan chain's neighbours on one
   clock branch, attack the 4,073 scan-only buffers.
2. Lower placement density in the strip. The strip's logic is 2,087 um2 of
   cells in about 12,000 um2, so ``PLACE_DENSITY`` of 0.40 for the engine
   still leaves half of the strip empty and keeps room for the hold buffers
   where they land. One site of detailed-placement padding
   (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``) gives the flops' scan pins room
   on M2.
3. The layer adjustment of ``scripts/global_route_setup.tcl``.

What went unchecked
-------------------

- No full detailed route was run, and no pass after the first. The windows
  route every net that reaches into them, so nets that leave the window are
  routed outside it too.
- Placement density and padding were not tried: they need placement, the
  clock tree and its hold repair again, which the copy of the reference run
  could not give without the slice views and outline of that run.
- The HB cells, a smaller hold margin and the scan order were not tried;
  the figure without hold buffers is a bound, not a result.
- The base and layer-adjustment windows ran side by side at 2 threads each;
  the run without hold buffers ran alone at 4, so only its CPU time compares.

Global route at the frozen outline
----------------------------------

The first global route of ``engine-final-3`` (commit ``ef46d0f``, 8
threads) did not converge. After 20 of its 30 extra iterations it still had
1,463 overflowing gcells, all but 4 of them vertical, in one band over the
spine's window (x 84 to 115 um, y 75 to 103 um)::

  violation type: Vertical congestion
    srcs: net:clknet_0_u_spine\/u_window\/g_entry\[6\].count_clock net:clknet_0_u_spine\/u_window\/g_entry\[47\].count_clock ...
    comment: capacity:23 usage:214 overflow:191

Two causes showed in the report:

- 231 gcells had a use of about 214 tracks against 23, where eight of the
  root nets under the window's 128 clock gates met. Each root net carried
  the tree builder's double-spacing rule.
- The other gcells had a use of 24 to 26 against 23. Their nets are the
  window's gated clocks and enables and the crossbar buses. The M3
  adjustment of 0.45 from ``scripts/global_route_setup.tcl`` had taken M3's
  derated capacity from 25.7% to 49.5% of the layer.

The tree is now built with ``-apply_ndr none``, and M3 keeps the platform's
adjustment while M2 stays at 0.60 (commit ``7b49d3c``). The next global
route converged after two extra iterations:

======================== ================= ==================
``engine-final-3``       M3 0.45, root NDR platform M3, no NDR
======================== ================= ==================
extra iterations         30, not converged 2
overflowing gcells       1,463             0
M3 derated capacity      49.5%             25.7%
M3 use                   not reached       34.2%
setup after repair (SS)  not reached       +2.96 ps
======================== ================= ==================

The run also found that a second run of the tree stage in one build broke
the scan chains (scan order record, section "Rerun of the tree stage"), so
the engine was placed again before this route.

Detailed routing of the same database then took 14 min at 8 threads:

======================== ===================== =====================
run                      ``engine-final-2``    ``engine-final-3``
======================== ===================== =====================
outline                  first                 frozen
hold buffers after tree  5,816                 602
global route overflow    0                     0
first pass violations    7,892                 4,609
passes to none           7                     8
elapsed, 8 threads       3 h 32 min            14 min
peak memory              17.5 GB               6.4 GB
wire                     232,267 um            230,351 um
======================== ===================== =====================

The chain order after the tree took most of the hold buffers out of the
strip's south end, and the passes after the first ran in 4 min or less.
Which of the changes (chain order, M2 adjustment, tree without the root
rule) gave how much was not measured separately.
