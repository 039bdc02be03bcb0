Engine clock tree: the top tree laid by script
==============================================

Runs ``engine-clock-1`` and ``engine-clock-2`` rebuilt the engine's clock tree
on the placement of ``engine-final-2`` (old outline, 196.452 x 401.76 um) and
took it through global routing. Flat runs ``flat-grt-3`` and ``flat-grt-4``
timed them across both levels with the routed slice of ``slice-final-3``.

Cause
-----

The first routed flat timing (``flat-routed-1``) missed the core clock's skew
across both levels::

  core_clk func SS: 12936 flops, 16 SRAMs; arrival min 406.0, max 549.8, mean 484.7, skew 143.9 ps
  CLOCK INSERTION FAIL func SS: core_clk skew 143.9 ps over 100 ps
  core_clk func FF: 12936 flops, 16 SRAMs; arrival min 254.6, max 356.6, mean 311.7, skew 102.0 ps
  CLOCK INSERTION FAIL func FF: core_clk skew 102.0 ps over 100 ps

and the engine's own sign-off (``signoff-engine-1``) missed the port skew
(50.8 ps against 47.15 ps, ``u_spine/u_depth_router/in_flight[2]`` at 458.8 ps
against a mean of 509.5 ps) and the clock slew at TT (78.3 ps against 60 ps on
``u_spine/u_xbar/skid_data[87]``).

The stock tree (``clock_tree_synthesis`` with ``BUFx12f_ASAP7_75t_L``) puts the
four slice pins and the 128 clock gates of the window on one macro tree and
the spine's 1,436 ungated flops on another, then pads the register tree with
a string of 15 delay buffers to match the latency that the slice's view
gives behind its pin (235 ps to its latest sink at SS)::

  -248.57 target latency u_slice_sw/core_clk ^
   607.98 source latency u_spine/u_xbar/sink_valid[2]$_SDFFE_PN0P_/CLK ^

The gated branches are not balanced against the free ones, so the spine's
window flops land from 443 to 550 ps and its depth router from 459 to 516 ps,
while the south slices arrive 24 to 29 ps before the north ones. The slice itself spans 77 ps from its earliest SRAM
clock to its latest flop, so 23 ps are left for everything else, and the
spine alone took 107.

Fix
---

``scripts/engine_clock_tree.tcl`` lays the core clock's top tree itself
(specification, section "Core clock tree and skew budget"). The flow sources
it twice (``PRE_CTS_TCL`` and ``POST_CTS_TCL`` of the engine, CLOCK TREE
section of ``flow/oqe_engine/config.mk``):

- Before the builder it finds the sinks on the ``core_clk`` net, lays a trunk
  up the spine's centre line to the midpoint between the two rows of slice
  pins (root, two repeaters, centre buffer), two branches of equal length
  with one repeater each, and at each row end one feeder for the two slice
  pins and one feeder for each tap of the spine. The spine's 1,436 ungated
  flops are cut into six taps of 224 to 247 flops by height, the 128 clock
  gates form a seventh. It then names the seven tap nets, the 128 gated nets
  and ``ring_clk`` to the flow's call of the builder (``CTS_ARGS``).
- After the builder it adds delay buffers in front of the feeders until each
  group's mean arrival at SS is within half a buffer delay of the latest
  group, the slice pins counted at their arrival plus the middle of the
  window that the slice's slow view gives (149.2 to 235.3 ps). It writes
  ``reports/.../engine_clock_tree.rpt`` and runs the slice's hook
  ``post_cts.tcl``.

Its report in ``engine-clock-2``::

  slice clock_slice_feeder_0    2 sinks,  0 delay buffers, slow 431.1 ps, fast 273.9 ps
  slice clock_slice_feeder_1    2 sinks,  0 delay buffers, slow 432.5 ps, fast 274.8 ps
  gates clock_tap_feeder_0    128 sinks,  1 delay buffers, slow 428.2 ps, fast 264.8 ps
  flops clock_tap_feeder_1    247 sinks,  6 delay buffers, slow 435.0 ps, fast 276.4 ps
  flops clock_tap_feeder_2    247 sinks,  7 delay buffers, slow 430.9 ps, fast 272.1 ps
  flops clock_tap_feeder_3    247 sinks,  7 delay buffers, slow 434.4 ps, fast 274.3 ps
  flops clock_tap_feeder_4    247 sinks,  6 delay buffers, slow 432.5 ps, fast 275.0 ps
  flops clock_tap_feeder_5    224 sinks,  6 delay buffers, slow 432.3 ps, fast 275.9 ps
  flops clock_tap_feeder_6    224 sinks,  6 delay buffers, slow 431.6 ps, fast 272.9 ps

The balance is made at SS only. The fast column, with the fast view's window
(90.6 to 147.7 ps), shows that it holds at FF within 12 ps, since the delay
buffers are the cell of the slice's own tree.

Two faults were met on the way:

- The builder cannot run twice in one session. A first version built the
  spine's leaves with its own call and left ``ring_clk`` to the flow's, which
  then stopped::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

  The script now only names the nets, and balances after the flow's one call.
- Nets named like the buffer that drives them left the flat sessions with 26
  partly annotated drivers (``clock_root/Y``, ``clock_centre/Y`` and every
  trunk net), because the SPEF reader took ``clock_centre:Y`` for a node of
  the net ``clock_centre``. The flat check failed on it and timed the trunk
  without its wire, 100 ps early. The nets are now named ``NAME_output``.

Runs
----

- ``engine-clock-1``: ``make cts`` then ``make grt`` of ORFS with the variables
  of the Makefile's ``ENGINE_FLOW`` (4 threads,
  ``SLICE_VIEWS=/var/cache/oqe/ref/slice-final-3-views/views``) on a copy of
  ``engine-final-2``, with the working tree's ``post_cts.tcl``, which also
  sources ``scripts/scan_reorder.tcl`` (not committed; it reorders the spine's
  chains by leaf and adds 240 lockup latches). CTS stage 5 min 12 s, global
  route 6 min 16 s.
- ``engine-clock-2``: the same with ``post_cts.tcl`` as committed, so that the
  tree's own effect shows.
- ``flat-grt-3`` and ``flat-grt-4``: ``make flat-export`` on each run's
  ``5_1_grt.odb`` and ``5_1_grt.sdc``, then ``make -j4 flat-timing
  clock-insertion`` (one thread each) with the slice's ``6_final.v`` and
  ``6_final.spef`` of ``slice-final-3``. As in ``flat-grt-2``, the engine's
  side is a placement estimate with clock wires on M5, the slice's side is
  extracted.
- The clock slew at TT is not measured by these scripts. It was read in a
  scratch OpenSTA session with the TT libraries, the slice's TT view, the
  engine's netlist and SPEF and the ``func`` SDC (maximum slew at every
  register clock pin of the engine, slices left out). On ``engine-final-2``'s
  routed netlist and SPEF that session gives 78.3 ps at
  ``u_spine/u_xbar/skid_data[87]``, as the sign-off did.

Before and after
----------------

Core clock arrivals at SS and FF (ps, midway between the early and the late
derated arrival, flops unless named):

``flat-grt-1`` and ``flat-grt-2`` are the stock tree of ``engine-final-1`` at
global route, with clock wires at the platform's figure and on M5;
``flat-routed-1`` the stock tree of ``engine-final-2`` routed and extracted;
``flat-grt-4`` the new tree of ``engine-clock-2`` at global route, on M5:

============================ ============== ============== ================= ==============
figure                       ``flat-grt-1`` ``flat-grt-2`` ``flat-routed-1`` ``flat-grt-4``
============================ ============== ============== ================= ==============
spine flops, SS              504.0-669.2    474.9-565.9    442.9-549.8       420.9-442.6
slice NW flops, SS           533.7-580.6    488.7-535.6    465.4-512.3       430.9-477.3
slice NE flops, SS           536.2-583.1    491.2-538.1    467.9-514.8       430.4-476.7
slice SW flops, SS           509.6-556.3    464.2-510.9    436.5-483.2       428.6-475.0
slice SE flops, SS           487.5-534.0    470.2-516.7    443.9-490.3       428.5-474.8
SRAM clock pins, SS          456.8-521.0    433.7-476.0    406.0-452.7       397.6-415.1
skew, SS                     212.4          132.3          143.9             **79.7**
latest sink, SS              669.2          565.9          549.8             **477.3**
spine flops, FF              324.0-496.7    290.0-369.1    271.7-356.6       260.8-280.9
slice NW flops, FF           377.0-413.6    327.1-363.6    313.1-349.7       267.5-303.3
slice NE flops, FF           379.5-416.0    329.5-366.1    315.5-352.1       266.9-302.8
slice SW flops, FF           344.8-381.1    294.6-330.9    278.3-314.7       265.9-301.8
slice SE flops, FF           312.3-348.4    287.7-323.8    270.3-306.4       265.7-301.6
SRAM clock pins, FF          296.7-372.6    272.1-322.6    254.6-308.6       249.9-259.9
skew, FF                     200.0          96.9           102.0             **53.5**
ring_clk skew, SS and FF     69.8, 90.3     17.8, 44.0     36.6, 24.6        18.4, 44.7
============================ ============== ============== ================= ==============

Within the spine at SS, ``flat-grt-4`` puts the window at 420.9 to 442.6 ps,
the depth router at 431.6 to 439.7, the crossbar at 430.7 to 441.3 and the
query front end at 433.3 to 439.5 ps (``flat-routed-1``: 442.9 to 549.8,
458.8 to 515.7, 452.4 to 515.0 and 511.4 to 523.6). Every spine register is
within 11 ps of the spine's mean at both corners, which bounds the port skew
(50.8 ps in ``signoff-engine-1``, limit 47.15 ps).

Timing and repair (ps; flat runs midway derates as in ``runs/flat_timing.rst``,
hold buffers counted by name in the databases, the clock slew from the
scratch session):

======================================== ================== ================== ==================
figure                                   stock tree         ``engine-clock-2`` ``engine-clock-1``
                                                            (committed hooks)  (with scan reorder)
======================================== ================== ================== ==================
flat ``func`` SS setup, hold WNS         -181.2, +8.6 (1)   -190.3, +15.0      -190.5, +21.1
flat ``func`` FF setup, hold WNS         +95.4, -5.6 (1)    +69.7, +3.9        +69.8, +3.9
flat ``shift`` SS and FF hold WNS        +8.6, -5.6 (1)     +15.0, +3.9        +21.1, +3.9
flat hold TNS, FF                        -59.9 (1)          0                  0
crossbar into merge skid hold, FF        -5.6 (1)           +36.9 (2)          +38.3 (2)
flow's setup WNS at global route         -17.2 (3)          +1.5               +2.4
hold buffers after the tree              5,182 (3)          2,579              496
hold buffers at global route             5,333 (3)          2,705              543
clock buffers of both clocks             623 (3)            591                591
worst register clock pin slew, TT        78.3 (3)           27.0               27.0
register clock pins over 60 ps, TT       6 (3)              0                  0
======================================== ================== ================== ==================

(1) ``flat-grt-2``. (2) ``make flat-budgets`` on ``flat-grt-4`` and
``flat-grt-3``. (3) ``engine-final-2``: its ``4_cts.odb`` and
``5_1_grt.odb``, the global-route report of its flow, and for the slew its
routed netlist and SPEF (the sign-off's figure is the same, 78.3 ps on 6 of
3,418 pins).

The flat ``func`` setup miss is the scan-input path of the pending list, 9 ps worse than in ``flat-grt-2``: the engine's scan budgets count from
the spine's mean arrival, which came 78 ps earlier, while the slices' first
chain flops did not move as much. The worst hold paths are now inside the
slices' own logic (``u_ring_node/ring_out_data[11]`` to ``hold_matrix[15]``,
+3.9 ps at FF). ``flat-grt-3`` gives the same clock
figures as ``flat-grt-4``: its 240 lockup latches arrive at 435.1 to 465.4 ps
at SS, inside the slices' window.

The placement estimate puts every clock wire on M5. As a check on that, the
same ``5_1_grt.odb`` of ``engine-clock-2`` was exported once more in a
scratch copy of ``scripts/flat_export.tcl`` with ``estimate_parasitics
-global_routing``, which takes each wire's layers from the global route::

  core_clk func SS: 12936 flops, 16 SRAMs; arrival min 397.2, max 476.9, mean 447.3, skew 79.6 ps
  core_clk func FF: 12936 flops, 16 SRAMs; arrival min 249.4, max 302.7, mean 279.4, skew 53.3 ps

The spine's flops move to 423.3 to 449.1 ps at SS and stay inside the slices'
window, so the balance does not rest on the M5 figure. ``ring_clk`` reads
36.8 and 36.9 ps of skew there.

What went unchecked or stays open
---------------------------------

- Every figure after the fix rests on global routing: the engine's clock wires
  are a placement estimate on M5. The tree has not been detail-routed,
  extracted or signed off, and the port skew is not the sign-off's figure but
  the spine's spread, which bounds it.
- The flow's ``4_cts_final.rpt`` is written between the builder and the
  script's second pass, so it shows the tree without its delay buffers.
  ``engine_clock_tree.rpt`` and the flat runs show the tree as built.
- The layout is the old outline. The script finds its sinks and rows by
  query, but it has not been run at the frozen outline (200.556 um).
- Setup in ``func`` at SS still misses on the scan inputs into the slices'
  first chain flops (``scan_in[1]`` to
  ``u_slice_nw/u_query_surface/u_compare/data_word1[172]``), the pending item
  that the constraints carry. It is not a clock tree path.
- ``ring_clk`` keeps the builder's tree and its skew: 18.4 ps at SS and
  44.7 ps at FF on these estimates, against 17.8 and 44.0 ps in
  ``flat-grt-2`` (36.6 and 24.6 ps routed in ``flat-routed-1``).
- The SRAM clocks lead their drivers by the slice's own tree alone, 34.5 to
  69.5 ps at SS and 19.4 to 39.8 ps at FF (``flat-routed-1``: 34.0 to 69.5 and
  18.9 to 39.8 ps). The top tree does not change that.

Routed at the frozen outline: ``flat-routed-2``
-----------------------------------------------

The tree of ``engine-final-4`` routed and extracted with ``slice-final-6``
(``make clock-insertion``, midway arrivals in ps):

============================ ================= =================
figure                       SS                FF
============================ ================= =================
spine flops and latches      399.6-466.3       257.8-300.4
slice NW flops               420.2-477.0       267.6-305.8
slice NE flops               419.7-476.4       267.1-305.2
slice SW flops               431.2-487.8       274.1-313.0
slice SE flops               432.1-488.7       275.1-314.0
SRAM clock pins              393.0-421.0       249.2-261.9
skew                         **95.7**          **64.8**
latest sink                  488.7             314.0
ring_clk skew                40.3              31.9
============================ ================= =================

**CLOCK INSERTION PASS** at both corners, against 143.9 and 102.0 ps of
skew and a latest sink of 549.8 ps in ``flat-routed-1``. The margin at SS
is 4.3 ps: the south slices now arrive about 12 ps after the north ones,
and the spine's lockup latches and gated registers spread the spine over
67 ps. The engine's sign-off of the same tree passes port skew and clock
slew (``signoff-engine-4``).
