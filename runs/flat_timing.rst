Flat timing across both levels: first runs on placed data
=========================================================

The engine is timed flat in OpenSTA: the engine's netlist and the slice's
netlist linked together, so that the four instances ``u_slice_nw``,
``u_slice_ne``, ``u_slice_sw`` and ``u_slice_se`` are timed through, with the
engine's SPEF and one slice SPEF read once for each instance
(``read_spef -path``). Each session reads one corner (SS or FF) and the
engine's SDC of one mode, with ``::clock_tree_built`` set so that the clocks
are propagated. ``scripts/flat_load.tcl`` builds the session,
``scripts/flat_timing.tcl`` reports slack and the slice interfaces, and
``scripts/clock_insertion.tcl`` checks clock insertion and skew against the
limits of the specification (section "Floorplan and clocking").

No routed data exist yet. These runs used the placed databases of
``slice-place-2`` and ``engine-place-2`` with a clock tree built in a scratch
session and placement-estimated parasitics written as SPEF, so that the SPEF
reading and the annotation check are exercised. Every figure below describes
that scratch tree, which had no timing repair, and not the design. The SRAM has
a typical view only, so all figures that pass through it are estimates.

Running it
----------

``scripts/flat.mk`` gives the targets. The netlists and SPEF files default to
``build/oqe_slice/final/`` and ``build/oqe_engine/final/`` (``6_final.v``,
``6_final.spef``) and can be set with ``FLAT_SLICE_NETLIST``,
``FLAT_ENGINE_NETLIST``, ``FLAT_SLICE_SPEF`` and ``FLAT_ENGINE_SPEF``::

  make -j4 flat-timing        # func and shift at SS and FF, one thread each
  make flat-budgets           # slice interfaces: worst placement, SS max, FF min
  make -j2 clock-insertion FLAT_THREADS=2

Each session writes ``build/flat/MODE_CORNER/`` (``clock_CORNER/`` for the
clock check) and a log beside it: ``worst_setup.rpt`` and ``worst_hold.rpt``
(the ten worst paths in full), ``boundary.tsv`` and ``boundary_setup.rpt``,
``boundary_hold.rpt`` (the worst path through each slice interface of each
instance), ``annotation.rpt``, ``check_setup.rpt``, and for the clock check
``clock_arrivals_core_clk.tsv`` and ``clock_arrivals_ring_clk.tsv`` with
every sink. A session fails (exit 1, a ``FAIL`` line) when a file cannot be
read, a driver with a load has no parasitics, a line of the annotation report
is not understood or a count there differs from the drivers listed under it,
an endpoint is unconstrained, or a slack is negative. The clock check also
fails when a register or SRAM clock pin has no early and late arrival, and on
insertion or skew over its limits, which ``FLAT_INSERTION_LIMIT_PS`` and
``FLAT_SKEW_LIMIT_PS`` set (595 and 100).

``make -j4 flat-timing`` took 153 s, with four sessions side by side at one
thread and about 1.35 GB each. ``make -j2 clock-insertion FLAT_THREADS=2``
took 122 s.

Scratch data
------------

In ``build/flat/cts/``, for each level, from ``3_place.odb`` and
``3_place.sdc`` of the placed run, with the SS libraries and the platform's
``setRC.tcl``::

  repair_clock_inverters
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  set_propagated_clock [all_clocks]
  detailed_placement
  estimate_parasitics -placement -spef_file LEVEL.spef
  write_verilog -remove_cells [find_physical_only_masters] LEVEL.v

The engine's tree was built against a timing view written from the slice's
scratch tree (``write_timing_model``), because the view of the placed slice
gives 1.5 ns of clock latency and the tree builder then put dozens of delay
buffers on the spine's trunk. The commands above were run with
``FLAT_BUILD=build/flat/dev`` and the four file variables pointing at these
files.

Flat timing
-----------

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     -96.8     -6,988     -218.7    -143,792
func FF     +157.8    0          -167.2    -145,802
shift SS    -2,656.2  -4,923     -218.7    -143,792
shift FF    -2,442.1  -4,613     -167.2    -145,795
=========== ========= ========== ========= ==========

Times in ps. Every session reported 1,339 drivers without a load (the tree
builder's dummy loads, unused SRAM output bits, spare tie cells) and no loaded
driver without parasitics. The functional misses are those of an unrepaired
tree: setup into the window's clock gate enables, and hold at scan inputs of
the window, 200 ps or more short.

The shift mode's two worst paths are real and come from the spine alone, so
the engine's own sign-off sees them too::

  -2656.2  port       port       core_rst_n -> depth_ready
  -2267.2  port       port       core_rst_n -> query_ready

With ``test_mode`` at 1 the reset ports pass the synchronizers and reach both
readies through logic only. The reset's ``set_max_delay 943`` then meets the
shift mode's 3000 ps output delay, and the required time is -2057 ps. The
engine's shift constraints need an exception for these two port-to-port paths,
with its reason.

Slice interfaces
----------------

``make flat-budgets`` prints for each interface the placement that asks most
of the slice's SDC. Inputs are the arrival at the port, outputs the output
delay that the required time there amounts to, both counted from that slice's
mean register clock (as the SDC's budgets are). The margin is budget minus
what is asked for ``-max``, and the reverse for ``-min``::

  interface   dir clock    |     max  budget  margin worst         setup |     min  budget  margin worst          hold
  depth       inp core_clk |   607.8   440.0  -167.8 u_slice_se    167.8 |   -91.6   -20.0   -71.6 u_slice_nw   -131.1
  depth       out core_clk |   227.4   400.0   172.6 u_slice_sw    390.2 |   -65.0   -60.0    -5.0 u_slice_ne    -19.9
  query       inp core_clk |   474.0   400.0   -74.0 u_slice_nw     48.8 |    31.1   -20.0    51.1 u_slice_sw      1.7
  count       out core_clk |   337.2   360.0    22.8 u_slice_ne    351.7 |   -88.0   -60.0   -28.0 u_slice_sw    -57.2
  xbar        inp core_clk |   396.0   280.0  -116.0 u_slice_sw    193.9 |   -99.8    10.0  -109.8 u_slice_nw   -111.1
  xbar        out core_clk |   308.2   240.0   -68.2 u_slice_sw    391.5 |   -48.3   -30.0   -18.3 u_slice_se    -28.4
  xbar_ready  out core_clk |   610.1   700.0    89.9 u_slice_sw     91.4 |    73.5   -30.0   103.5 u_slice_se     59.6
  pass        inp core_clk |   392.6   290.0  -102.6 u_slice_se    405.3 |   -46.1    10.0   -56.1 u_slice_sw    -70.9
  pass        out core_clk |   178.8   250.0    71.2 u_slice_sw    510.8 |   -18.4   -30.0    11.6 u_slice_se      2.0
  ring        inp ring_clk |   398.6  1600.0  1201.4 u_slice_se   3143.9 |   -49.8   -10.0   -39.8 u_slice_sw    -69.5
  ring        out ring_clk |   596.9  1600.0  1003.1 u_slice_ne   3143.9 |    44.8   -50.0    94.8 u_slice_nw     59.4
  reset       inp core_clk |   440.8   420.0   -20.8 u_slice_nw    355.6 |    77.5   -20.0    97.5 u_slice_sw     50.3

The scratch tree clocks the spine's registers 100 to 200 ps apart from the
slices' means, twice the 50 ps that the slice budgets assume (Timing
constraints, section "Slice budgets"), so most margins here say more about the
tree than about the budgets. The budgets are to be revised from the same
table on routed data.

Clock insertion and skew
------------------------

Midway between the early and the late derated arrival, over every flop and
SRAM clock pin of both levels::

  core_clk func SS: 12936 flops, 16 SRAMs; arrival min 658.8, max 851.5, mean 780.0, skew 192.6 ps
  ring_clk func SS: 1966 flops, 0 SRAMs; arrival min 570.9, max 632.1, mean 617.4, skew 61.3 ps
  CLOCK INSERTION FAIL func SS: core_clk insertion 851.5 ps at u_spine/u_depth_router/in_flight[1]$_SDFF_PN0_/CLK,
    12952 sinks over 595 ps; core_clk skew 192.6 ps over 100 ps; ring_clk insertion 632.1 ps at ...
  core_clk func FF: ... skew 179.7 ps;  ring_clk func FF: ... skew 109.9 ps

The stock tree of the scratch run misses both limits. Its SRAMs are not
clocked ahead of the flops that drive them: at SS the query SRAMs arrive 16 to
17 ps after their drivers' mean and the resolve SRAMs 5 to 10 ps before it, at
FF all of them 18 to 36 ps before it, against the planned 50 ps.

Routed data: ``flat-routed-1``
------------------------------

The first flat timing of both levels routed and extracted: the engine of
``engine-final-2`` and the slice of ``slice-final-3``, each with its flow's
``6_final.v`` and ``6_final.spef`` (the defaults of ``scripts/flat.mk``), the
scripts of commit ``a228af2``, six sessions side by side at one thread
(``make -k -j6 flat-timing clock-insertion``, 4 min 4 s). Every session
reported 1,360 drivers without a load and no loaded driver without
parasitics, and no unconstrained endpoint. Times in ps:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     -174.2    -406.3     -1.6      -1.6
func FF     +105.4    0          -7.9      -144.3
shift SS    +779.4    0          -1.6      -1.6
shift FF    +860.3    0          -7.9      -144.3
=========== ========= ========== ========= ==========

**FLAT TIMING FAIL** in all four sessions.

- Setup, ``func`` at SS: the four failing endpoints are the first flops of
  slice chains, from ``scan_in[5]`` (-174.2), ``scan_in[1]`` (-121.9),
  ``scan_in[6]`` (-98.4) and ``scan_in[9]`` (-11.7). The worst other path is
  the slice's own ``u_reproject/stage[1]`` to ``quadrant_x[14]`` (+5.4 in the
  north-east slice), then ``query_valid`` (+9.5).
- Hold at FF: spine crossbar registers into the slices' merge skid registers
  (``u_spine/u_xbar/sink_data[58]`` to
  ``u_slice_ne/u_query_surface/u_merge/skid_update[26]``, -7.9 ps; the ten
  worst hold paths in ``worst_hold.rpt`` are all of this kind, TNS -144.3 ps). Hold at SS: one spine window path
  (``head_select[62]`` to ``g_entry[51].entry_count_q[10]``, -1.6 ps), which
  the engine's own sign-off reports too.

Clock insertion and skew over every flop and SRAM clock pin of both levels::

  core_clk func SS: 12936 flops, 16 SRAMs; arrival min 406.0, max 549.8, mean 484.7, skew 143.9 ps (derated extremes 378.2 and 591.2 ps)
  ring_clk func SS: 1966 flops, 0 SRAMs; arrival min 330.6, max 367.2, mean 342.3, skew 36.6 ps (derated extremes 303.1 and 393.4 ps)
  CLOCK INSERTION FAIL func SS: core_clk skew 143.9 ps over 100 ps
  core_clk func FF: 12936 flops, 16 SRAMs; arrival min 254.6, max 356.6, mean 311.7, skew 102.0 ps (derated extremes 237.7 and 383.8 ps)
  ring_clk func FF: 1966 flops, 0 SRAMs; arrival min 208.2, max 232.9, mean 218.3, skew 24.6 ps (derated extremes 192.5 and 249.1 ps)
  CLOCK INSERTION FAIL func FF: core_clk skew 102.0 ps over 100 ps

Core clock arrivals by group at SS (ps; flops unless named):

========================== ===== ===== ===== =====
group                      sinks min   max   mean
========================== ===== ===== ===== =====
spine window               2,136 442.9 549.8 521.2
spine query front end      188   511.4 523.6 516.9
spine depth router         420   458.8 515.7 491.6
spine crossbar             580   452.4 515.0 478.3
spine pass control         25    453.7 506.5 480.5
slice NE                   2,395 467.9 514.8 490.6
slice NW                   2,395 465.4 512.3 488.2
slice SE                   2,395 443.9 490.3 466.4
slice SW                   2,395 436.5 483.2 459.1
SRAMs, slices NE to SW     16    406.0 452.7 414 to 446
========================== ===== ===== ===== =====

Insertion is within 595 ps everywhere. The skew is the spine tree's: its
window flops alone spread 107 ps, and the south slices sit about 25 ps
before the north ones. The SRAMs lead the flops that drive them by 34.0 to
69.5 ps at SS and 18.9 to 39.8 ps at FF.

The slice interfaces (``make flat-budgets``, ``func``; the revision of the
slice constraints in the constraints document, section "Revision from flat
timing", is made from this table)::

  interface   dir clock    |     max  budget  margin worst         setup |     min  budget  margin worst          hold
  depth       inp core_clk |   472.9   440.0   -32.9 u_slice_sw     22.3 |   -24.4   -20.0    -4.4 u_slice_ne     13.2
  depth       out core_clk |   193.3   400.0   206.7 u_slice_nw    482.9 |    35.3   -60.0    95.3 u_slice_sw    102.2
  query       inp core_clk |   455.9   400.0   -55.9 u_slice_nw     39.2 |    67.2   -20.0    87.2 u_slice_sw    114.9
  count       out core_clk |   238.7   360.0   121.3 u_slice_nw    432.3 |   -54.6   -60.0     5.4 u_slice_se     12.2
  xbar        inp core_clk |   453.4   280.0  -173.4 u_slice_sw     17.8 |   -14.1    10.0   -24.1 u_slice_ne     -7.9
  xbar        out core_clk |   308.8   240.0   -68.8 u_slice_sw    376.4 |    -8.1   -30.0    21.9 u_slice_sw     31.3
  xbar_ready  out core_clk |   598.7   700.0   101.3 u_slice_se    122.0 |    77.0   -30.0   107.0 u_slice_ne     84.1
  pass        inp core_clk |   336.8   290.0   -46.8 u_slice_nw    341.9 |    46.8    10.0    36.8 u_slice_sw     65.6
  pass        out core_clk |   136.9   250.0   113.1 u_slice_sw    617.1 |   -14.1   -30.0    15.9 u_slice_se     20.3
  ring        inp ring_clk |   468.1  1600.0  1131.9 u_slice_se   3021.6 |    39.1   -10.0    49.1 u_slice_se     67.5
  ring        out ring_clk |   730.2  1600.0   869.8 u_slice_ne   3021.6 |   -13.6   -50.0    36.4 u_slice_se     44.5
  reset       inp core_clk |   378.5   420.0    41.5 u_slice_nw    280.4 |    86.5   -20.0   106.5 u_slice_se    133.9
  scan        inp core_clk |   617.6   425.0  -192.6 u_slice_ne   -174.2 |    14.9   -50.0    64.9 u_slice_sw     70.0
  scan        inp ring_clk |   594.3   425.0  -169.3 u_slice_nw   -174.2 |     6.4   -50.0    56.4 u_slice_se     70.0
  scan        out core_clk |   596.3   375.0  -221.3 u_slice_nw     67.6 |    14.2   -50.0    64.2 u_slice_se     60.7
  scan        out ring_clk |   597.0   375.0  -222.0 u_slice_ne     67.6 |    33.4   -50.0    83.4 u_slice_se     60.7

Global-route data: ``flat-grt-1`` and ``flat-grt-2``
----------------------------------------------------

Before the engine was detail-routed, ``make flat-export`` (``scripts/
flat_export.tcl``) wrote the engine's netlist and a placement-estimated SPEF
from ``5_1_grt.odb`` of ``engine-final-1`` (flow of commit ``a12c184``), and
the sessions read them with the routed slice of ``slice-final-3``
(``6_final.v`` and the flow's ``6_final.spef``)::

  make flat-export
  make -j6 flat-timing clock-insertion FLAT_BUILD=build/flat_grt \
    FLAT_ENGINE_NETLIST=build/flat_export/oqe_engine.v FLAT_ENGINE_SPEF=build/flat_export/oqe_engine.spef

``flat-grt-1`` estimated the engine's clock wires with the platform's figure
(51 ohm/um); ``flat-grt-2`` (the script as committed) on M5 (19 ohm/um), as
the flow's tree was built. The engine's side is an estimate in both; the
slice's is extracted. Times in ps:

=========== ============== ============= ============== ============
session     setup WNS/TNS  hold WNS/TNS  setup WNS/TNS  hold WNS/TNS
            ``flat-grt-1``               ``flat-grt-2``
=========== ============== ============= ============== ============
func SS     -182.3/-6,288  -1.3/-1.3     -181.2/-548    +8.6/0
func FF     +92.8/0        -92.3/-24,958 +95.4/0        -5.6/-59.9
shift SS    +779.0/0       -1.3/-1.3     +778.9/0       +8.6/0
shift FF    +859.8/0       -92.3/-24,945 +859.7/0       -5.6/-59.9
=========== ============== ============= ============== ============

Clock insertion over every flop and SRAM clock pin of both levels (midway
between the early and late derated arrivals):

============= ========================== ==========================
              ``flat-grt-1``             ``flat-grt-2``
============= ========================== ==========================
core_clk SS   457 to 669, skew 212: FAIL 434 to 566, skew 132: FAIL
ring_clk SS   363 to 433, skew 70        380 to 398, skew 18
core_clk FF   297 to 497, skew 200: FAIL 272 to 369, skew 97
ring_clk FF   213 to 303, skew 90        218 to 262, skew 44
============= ========================== ==========================

What they show:

- The clock estimate decides the result. With the platform's clock wire
  figure the spine's long trunks make its query front end (651 to 665 ps) and
  window (up to 669 ps) late, and 581 sinks are over the 595 ps limit. On M5
  every sink is within the limit, but at SS the core clock's sinks still
  spread 132 ps: the spine's window flops from 475 to 566 ps, the south
  slices' flops 487 to 493 ps on average and the north slices' 511 to 514 ps,
  and the SRAMs 442 to 469 ps. The routed engine's extraction decides which
  applies.
- The worst setup paths of the functional mode are scan paths: ``scan_in[1]``
  and ``scan_in[5]`` into the first flop of a slice chain (-181 ps), through
  about 520 ps of the slice's hold buffers. The engine's functional SDC gives
  the scan inputs a 425 ps budget, and the capture flop sits behind a clock
  gate that the slice's own budget counts from its mean arrival. In ``func``
  the chains are held by ``scan_enable`` at 0, so these are not functional
  paths, but the engine's constraints time them.
- The hold misses at FF are spine crossbar registers into the slices' merge
  skid registers (``u_spine/u_xbar/sink_data[*]`` to
  ``u_query_surface/u_merge/skid_update[*]``), -5.6 ps on ``flat-grt-2``.

The slice interfaces of ``flat-grt-2`` (``make flat-budgets``)::

  interface   dir clock    |     max  budget  margin worst         setup |     min  budget  margin worst          hold
  depth       inp core_clk |   489.4   440.0   -49.4 u_slice_sw     17.4 |   -19.8   -20.0     0.2 u_slice_ne     19.4
  depth       out core_clk |   234.3   400.0   165.7 u_slice_nw    439.6 |    32.5   -60.0    92.5 u_slice_se    109.1
  query       inp core_clk |   463.7   400.0   -63.7 u_slice_nw     45.1 |    65.2   -20.0    85.2 u_slice_sw    114.7
  count       out core_clk |   246.7   360.0   113.3 u_slice_ne    417.8 |   -37.6   -60.0    22.4 u_slice_se     20.0
  xbar        inp core_clk |   430.8   280.0  -150.8 u_slice_sw      4.1 |   -11.7    10.0   -21.7 u_slice_ne     -5.6
  xbar        out core_clk |   306.7   240.0   -66.7 u_slice_se    377.0 |   -11.5   -30.0    18.5 u_slice_sw     26.6
  xbar_ready  out core_clk |   583.8   700.0   116.2 u_slice_se    129.6 |    79.2   -30.0   109.2 u_slice_ne     85.2
  pass        inp core_clk |   381.4   290.0   -91.4 u_slice_nw    296.7 |    48.0    10.0    38.0 u_slice_sw     67.6
  pass        out core_clk |   135.0   250.0   115.0 u_slice_sw    617.2 |   -13.4   -30.0    16.6 u_slice_sw     20.0
  ring        inp ring_clk |   412.0  1600.0  1188.0 u_slice_se   3102.6 |     4.9   -10.0    14.9 u_slice_se     31.3
  ring        out ring_clk |   610.2  1600.0   989.8 u_slice_ne   3102.6 |    19.4   -50.0    69.4 u_slice_se     76.1
  reset       inp core_clk |   401.6   420.0    18.4 u_slice_ne    261.4 |    85.3   -20.0   105.3 u_slice_se    133.3
  scan        inp core_clk |   612.1   425.0  -187.1 u_slice_nw   -181.2 |    12.9   -50.0    62.9 u_slice_se     57.2
  scan        inp ring_clk |   630.0   425.0  -205.0 u_slice_nw   -181.2 |    -4.0   -50.0    46.0 u_slice_se     57.2
  scan        out core_clk |   617.1   375.0  -242.1 u_slice_nw     51.8 |    17.3   -50.0    67.3 u_slice_se     63.4
  scan        out ring_clk |   574.9   375.0  -199.9 u_slice_ne     51.8 |    45.4   -50.0    95.4 u_slice_se     63.4

These are not the revision's figures: the specification revises the slice's
constraints from the first routed flat timing with extracted parasitics on
both levels.

Checks seen to fail
-------------------

============================================= =============================================================
input                                         result
============================================= =============================================================
slice SPEF path that does not exist           ``Error: ... cannot read .../missing.spef``, exit 1
slice SPEF of the placement before the tree   ``1228 loaded drivers without parasitics, first
                                              u_slice_ne/clkbuf_0_core_clk/Y``, ``FLAT TIMING FAIL``
limits raised to 900 and 200 ps               ``CLOCK INSERTION PASS func SS``
the same, one slice leaf buffer at 400 ps     ``ring_clk insertion 980.8 ps at u_slice_nw/...value[0]...,
                                              64 sinks over 900 ps; ring_clk skew 409.9 ps over 200 ps``
limits of the specification                   ``CLOCK INSERTION FAIL`` at both corners (above)
limits raised, one slice leaf buffer disabled ``64 register clock pins without an arrival: u_slice_nw/
                                              u_ring_node/g_working_matrix[10].u_register/value[0]...``
the same buffer, check_timing heading changed ``check_timing heading 'Warning: There are 222 endpoint
                                              without a timing checks.' does not give the 222 endpoints
                                              listed; 222 unconstrained endpoints, first ...``
one line added to the annotation report       ``1 unparsed lines in the annotation report, first
                                              'Warning: 2 SPEF nets were not found in the design.'``
first driver removed from the report          ``annotation report counts 1339 unannotated drivers and
                                              lists 1338``
============================================= =============================================================

The slowed buffer was ``set_assigned_delay -cell -from [get_pins
u_slice_nw/clkbuf_leaf_3_ring_clk/A] -to [get_pins
u_slice_nw/clkbuf_leaf_3_ring_clk/Y] 400`` in a file named by
``FLAT_EXTRA_TCL``. A ``set_clock_latency`` on one flop's clock pin does not
serve for this test: OpenSTA applies it at that flop's timing checks but not
to the arrival at the pin, which the check reads, so the check passed with a
1000 ps latency on one flop. On the routed data the same failure can be shown
with a lowered limit, for example ``make clock-insertion-SS
FLAT_INSERTION_LIMIT_PS=400``.

The last four inputs were also made by files named by ``FLAT_EXTRA_TCL``:
``set_disable_timing`` on ``u_slice_nw/clkbuf_leaf_3_ring_clk``, and wrappers
around ``sta::check_timing_cmd`` and ``sta::redirect_string_end`` that change
the text that the scripts read. Without the new check, the disabled buffer
only took its 64 flops out of ``ring_clk``'s count (1,966 to 1,902). On the
unchanged scratch data the clock check reports every register clock pin with
an arrival::

  sinks func SS: 14918 register clock pins, 14918 with an arrival, 0 clock gates, 0 without an arrival

Notes
-----

- OpenSTA passes no rising edge through an ICG cell whose test enable is held
  at 1, so in shift mode every register behind a clock gate was untimed
  (16,800 unconstrained endpoints). Each session now reads its own copy of the
  sequential libraries without the condition on the gate's falling arc, and
  shift mode has no unconstrained endpoint.
- Unconstrained endpoints are taken from a ``check_timing`` run with only
  that check enabled, so their count does not depend on the wording of the
  message. Its heading must still give the number of endpoints listed.
- ``check_timing`` lists the four reset registers of the shift mode's bypass
  as unconstrained, though the reset's ``set_max_delay`` times them (808 ps of
  slack). Endpoints with a slack are counted as constrained.
- The engine's port budgets count, in a flat session, from the mean over the
  registers of both levels, where the engine's own sign-off counts the spine's
  registers only.
- A slice port has no node in the flat timing graph. Inputs are read at the
  leaf pins that the port drives inside the slice, outputs at the pin that
  drives the port, so the few ps of wire between the port and that pin are
  counted on the slice's side.
- ``flat-grt-1`` and ``flat-grt-2`` read the flow's extracted slice SPEF
  (``6_final.spef``) with its name map: every loaded driver had parasitics.

Routed data: ``flat-routed-2``
------------------------------

Both levels at the frozen outline, routed and extracted with the cuts'
resistance: the engine of ``engine-final-4`` and the slice of
``slice-final-6``, each with its flow's ``6_final.v`` and ``6_final.spef``,
``engine-views-check`` passing before the sessions, six sessions side by
side at one thread (``make -k -j6 flat-timing clock-insertion``). Every
session reported 1,361 drivers without a load, no loaded driver without
parasitics and no unconstrained endpoint. Times in ps:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     -8.8      -15.4      +20.7     0
func FF     +171.6    0          +7.4      0
shift SS    +770.8    0          +20.7     0
shift FF    +854.2    0          +7.4      0
=========== ========= ========== ========= ==========

**FLAT TIMING FAIL** in ``func`` at SS, on two endpoints; the other three
sessions pass, and the clock check passes at both corners (clock tree
record). Against ``flat-routed-1`` the hold misses and the crossbar's hold
are gone, and setup on the functional scan inputs went from -174.2 to -8.8.

The two endpoints are first flops of north slices' chains, from
``scan_in[5]`` to ``u_slice_ne``'s ``merge_word[120]`` (-8.8) and from
``scan_in[3]`` to ``u_slice_nw``'s ``merge_word[91]`` (-6.6). The next path
is ``depth_valid`` into the spine's depth router (0.0). ``make
flat-budgets`` shows the cause as a budget overrun at the slice's port::

  interface   dir clock    |     max  budget  margin worst         setup
  scan        inp core_clk |   631.7   620.0   -11.7 u_slice_nw     -8.8

The scan inputs enter at the south edge, as the first floorplan puts them,
and reach the north slices' chain inputs over about 206 um of wire behind
the port buffer. At the slice pin the engine's own session reads a slew of
about 300 ps and 83 ps of slack, because the slice's timing model takes the
pin as its start; flat timing runs the slow edge through the slice's first
hold buffers and reads the path 92 ps worse. The engine's ECO therefore
never saw the miss. The ports stay where the first floorplan puts them.

Two probes on ``engine-final-4``'s final database, timed flat on placement
estimates (``make flat-export``, then ``flat-timing-func_SS``; the same
database without change reads -21.5 ps, TNS -122.0 ps there), put BUFx12f
repeaters on the wires from the ports to the slices' chain inputs and sized
the buffers on the way (not hold buffers) to BUFx12f:

======================================== ========= ========= ===============================
probe                                    WNS (ps)  TNS (ps)  worst endpoint
======================================== ========= ========= ===============================
no change                                -21.5     -122.0    ``u_slice_nw`` ``merge_word[91]``
last stage cut every 100 um, sized       -12.2     -59.4     ``u_slice_nw`` ``merge_word[91]``
every stage cut every 70 um, sized       -31.3     -114.4    ``u_slice_nw`` ``merge_word[74]``
======================================== ========= ========= ===============================

The first took the slew at ``u_slice_ne/scan_in[1]`` from 300 to 47 ps and
cleared the north-east slice's inputs; the second cut the north-west
slice's inputs into more pieces, and their added buffer delay outweighed
the wire. Neither is in the flow. Since the engine's own view misses these
paths because it reads the slice's pins with slews far beyond the ones its
timing model was written for, the next step is a slew limit on the slices'
input pins in the engine's repair, judged by flat timing at global route.
The SDC cannot give it (``set_max_transition`` on the instance pins stops
with STA-0100 in OpenROAD), so the limit has to come with the slice's
timing views as a pin attribute.
``flat-routed-2`` stands as the last flat result.

Input transition limit: ``engine-final-5``, ``flat-grt-6``, ``flat-routed-3``
-----------------------------------------------------------------------------

A probe on ``flat-routed-2`` (the flat ``func`` SS session with a script that
lists, for every slice data input, the worst transition at its loads inside
the slice) found the engine delivering far more than the scan inputs'
300 ps: of 1,280 slice input pins, 582 saw over 200 ps at their first load,
the worst 759 ps at ``u_slice_se/depth_tiles[178]`` behind a BUFx3 driving
52 fF to three slices with 240 ps of wire delay. The engine's own timing
reads the same 730 ps at the slice pin, but its sign-off's slew check
passed (worst 0.290 ns at ``place2907/Y``), because the slice's views had no
limit on their input pins, and the views' setup arcs are scalars written
with a sharp edge. ``make input-transition-probe`` (run
``slice-input-transition-1``) measures what a transition costs behind the
pins; the figures and the limit chosen from them, 150 ps on every data
input with the setup arcs written at 150 ps, are in the constraints document
(section "Input transition"), and ``scripts/write_abstract.tcl`` writes them
into the views (commit ``1e564dd``, clock pins left out from commit
``8d87148``).

``engine-final-5`` is the engine of ``engine-final-4``'s scripts built from
synthesis against ``slice-final-6`` with those views (commit ``1e564dd``),
8 threads, in a build folder of its own. Its repair found 11 slew
violations at placement and 22 after global routing, and the ECO rounds on
extracted wires one more. Flat timing at its global route (``flat-grt-6``,
placement estimates from ``make flat-export``) and routed (``flat-routed-3``,
each level's ``6_final.v`` and ``6_final.spef``), times in ps:

=========== ============= ============= ============= =============
session     setup WNS     setup WNS     hold WNS      hold WNS
            flat-grt-6    flat-routed-3 flat-grt-6    flat-routed-3
=========== ============= ============= ============= =============
func SS     -20.0         -25.2         +19.8         +20.6
func FF     +158.5        +186.9        +4.2          +4.9
shift SS    +761.0        +768.8        +19.8         +20.6
shift FF    +844.3        +852.9        +4.2          +4.9
=========== ============= ============= ============= =============

Clock insertion passes at both corners in both runs (routed: skew 87.0 ps
at SS, 57.9 ps at FF, latest sink 480.5 ps). On the routed data the worst
transition at any slice input's first load is within the limit; the
``func`` SS miss is worse than ``flat-routed-2``'s -8.8 ps:

- ``scan_in[3]`` to ``u_slice_nw``'s ``merge_word[91]``, -25.2 ps. The repair
  cut the 206 um run into three BUFx16f stages (103 ps at the pin, where
  ``engine-final-4`` had 302 ps behind a BUFx12f and a BUFx2), and the
  stages cost more than the sharper edge gains: 237 ps from the port to the
  output of the slice's first hold buffer (181 ps to its input), against
  212 ps in ``engine-final-4`` (-6.6 ps on this endpoint in
  ``flat-routed-2``). Inside the slice the path then runs
  through six hold buffers and one delay cell, 184 ps at SS, that the
  slice's functional scan-input hold budget (-50 ps at FF) asks for.
- ``result_ready`` to the spine's window and query front end, -13.6 ps and
  less: paths inside the engine's own logic, which its sign-off reads with
  about 17 ps of slack more. Flat timing counts the port budgets from the
  register nearest the mean over both levels' 13,389 registers (launch at
  470.7 ps late at SS); the engine alone counts them from the spine's
  registers, whose mean is earlier (453.4 ps), so that every input port path
  reads 17 ps better there and every output path 17 ps worse.

The engine's own sign-off on ``engine-final-5``, run for the timing and
electrical groups only (``signoff run signoff/oqe_engine.toml --only
electrical,timing``, on the engine's build folder), now sees the scan input
too: setup -1.2 ps at SS from ``scan_in[3]`` to ``u_slice_nw/scan_in[3]``,
one endpoint, where ``engine-final-4`` read +13.3 ps worst. It also failed
the slew check on the slices' ``ring_clk`` pins (0.181 ns against the
0.150 ns that the first views put on every input pin), which commit
``8d87148`` takes off the clock pins. The engine's ECO rounds had reported
no setup violation on this path: a timer session in OpenROAD on the same
database and SPEF (``report_checks -through u_slice_nw/scan_in[3]``) reads
the clock trunk's stages at 16.5 ps where the sign-off's OpenSTA reads
35.3 ps, and the path with 151 ps of slack. The cause of that difference is
not found yet; it is listed as a weakness in the README.

So the limit fixes the unchecked transitions, and with it the engine's own
sign-off agrees with flat timing that the north slices' functional scan
inputs miss; it does not recover the miss, which three things make up: the
chip's 425 ps input budget at the engine's port, the 206 um from the south
edge, and the slice's hold buffers behind its functional -50 ps scan-input
hold budget. Neither the budgets nor the ports may change in this round;
what is left in the engine is its wire, which already runs at about
0.7 ps/um.

``flat-routed-4``: the ECO with the slice's views
-------------------------------------------------

``engine-final-6`` is ``engine-final-5`` after its three ECO rounds again,
now with the slice's views read and the extraction in place (layout record).
Flat timing with ``slice-final-6``, times in ps:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     -8.7      -19.4      +20.6     0
func FF     +186.6    0          +4.9      0
shift SS    +768.9    0          +20.6     0
shift FF    +853.0    0          +4.9      0
=========== ========= ========== ========= ==========

Clock insertion passes (skew 87.0 ps at SS, 57.9 ps at FF, latest sink
480.5 ps). Three endpoints miss at SS: ``scan_in[3]`` into ``u_slice_nw``'s
``merge_word[91]`` (-8.7) and ``result_ready`` into the query front end's
``outstanding[2]`` and ``[4]`` (-5.4, -5.3). The engine's own sign-off reads
all three as met (setup worst +17.2 ps in ``signoff-engine-8``): the
scan input's remaining gap is the budgets' register, which flat timing
takes from both levels' registers and the engine from the spine's alone
(17 ps later in flat timing, section above), and the same 17 ps is all of
``result_ready``'s miss. Against ``flat-routed-2`` (-8.8 ps on two scan
inputs, with 730 ps transitions at slice inputs left unchecked) the
transitions are now within the slice's limit and checked by the engine's
sign-off, at the same worst slack.

``flat-routed-6``: the ECO's setup margin
-----------------------------------------

The fourth attempt asks the engine's ECO for the slack that flat timing
takes away. In ``engine-final-6`` every endpoint that the ECO's own timer
read under 45 ps at SS was on a path from an input port (seven endpoints:
``outstanding[2]`` +18.8, ``[4]`` +19.0, ``u_slice_nw/scan_in[3]`` +22.1,
``outstanding[5]`` +31.8 and three over 42 ps), and flat timing
(``flat-routed-4``) read the same paths 24 to 31 ps worse: -5.4 ps and
-8.7 ps. 17 ps of that is the budgets' register (section above); the rest
is the ECO's two-corner reference register and the slice's hold buffers
seeing the real edge at the pin. Commit ``26ccf97`` gives the engine's ECO
rounds a setup margin of 40 ps (``ECO_SETUP_MARGIN`` in the engine's flow
configuration; 10 ps for the estimate, as before, and 30 ps for that gap),
where the slice keeps 10 ps. Since only input paths lie under it, the
margin reaches those paths alone.

``engine-final-8`` is ``engine-final-6``'s routed database (``5_3_fillcell``)
through the three ECO rounds again at commit ``26ccf97`` and the final
stage, 8 threads, in a build folder of its own (layout record). The first
round repaired 75 endpoints under the margin on global-route parasitics,
mostly by threshold swaps (53 cells resized, 43 of them to a faster
threshold, 2 buffers); its incremental detailed route then stopped on
DRT-1231 (``u_spine/u_window/g_entry[1].entry_id_q[8]$_DFF_P_/D`` without
an access point), and the round routed every signal net again on its
guides, as the same commit does on that error (102 violations left after
that route, 0 after the next two rounds). The second round, on the
extraction, read +32.4 ps before and +42.5 ps after its repair (15
threshold swaps); the third found no setup endpoint under the margin.

On the scan path the three repeaters from the south edge to
``u_slice_nw/scan_in[3]`` became SLVT cells (``wire1674``, ``wire6842``;
``wire6771`` was one already): 104.8 ps from the port to the last
repeater's output, against 131.1 ps, and 27.6 ps earlier at the output of
the slice's first hold buffer (path below). Flat timing with ``slice-final-6``, times in ps:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     +18.0     0          +20.6     0
func FF     +184.2    0          +4.9      0
shift SS    +768.9    0          +20.6     0
shift FF    +852.9    0          +4.9      0
=========== ========= ========== ========= ==========

All four sessions pass. The clock insertion check passes: core clock skew
86.6 ps at SS and 57.5 ps at FF, latest sink 479.5 ps at SS. The worst
setup endpoints are now inside the slices (the reprojection multiplier,
+18.0 ps, as in the slice's own sign-off); ``scan_in[3]`` into
``merge_word[91]`` reads +18.4 ps (-8.7 ps in ``flat-routed-4``) and
``result_ready`` into ``outstanding[2]`` +19.5 ps (-5.4 ps). The path from
the port to the slice's first hold buffer, before and after::

  flat-routed-4                               flat-routed-6
  wire1674/Y  BUFx12f_R   30.2   935.4        wire1674/Y  BUFx12f_SL  19.7   925.0
  wire6771/Y  BUFx16f_SL  44.7   980.2        wire6771/Y  BUFx16f_SL  43.9   968.9
  wire6842/Y  BUFx16f_R   56.1  1036.3        wire6842/Y  BUFx16f_SL  41.2  1010.1
  hold7080/Y  BUFx2_R     89.3  1125.6        hold7080/Y  BUFx2_R     87.9  1098.0
  slack                         -8.7          slack                         +18.4

The engine of this run has views whose limit still covers the clock pins
(those of ``engine-final-5``), so its sign-off for the timing, electrical
and routing groups fails only that limit on the four ``ring_clk`` pins; the
release run ``release-5`` builds both levels at commit ``26ccf97`` from a
clean checkout (release record).

``flat-routed-7``: the engine through the RSZ-0074 fallback
-----------------------------------------------------------

The engine of ``engine-final-10`` (``release-5``'s engine, whose third ECO
round had stopped on RSZ-0074, through that round again at commit
``5fc8b4d``; release record) with the slice of ``slice-final-8``, both
final folders read as they are; ``make -f scripts/flat.mk -k -j6
flat-timing clock-insertion`` with the two folders named, 3 min. Times in
ps:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     +17.9     0          +23.5     0
func FF     +175.1    0          +7.2      0
shift SS    +757.3    0          +23.5     0
shift FF    +844.2    0          +7.2      0
=========== ========= ========== ========= ==========

All four sessions pass, and the clock insertion check at SS and FF (core
clock skew 92.9 and 62.5 ps, latest sink 484.8 ps). The worst setup path is
inside ``u_slice_sw``'s reprojection multiplier; the worst instance through
each scan input has +30.2 ps. ``make flat-budgets`` on it: the ring chain's
scan input arrives at 602.2 ps against its 595 ps budget and the ring
chain's scan output asks 603.6 against 600, with the slack above at the
slice; every other interface is within its budget (the core chains' scan
inputs at 607.9 against 620).

``flat-routed-8``: the release run
----------------------------------

``make flat-checks`` inside the release run ``release-6`` (commit
``5fc8b4d``), on ``engine-final-11`` with ``slice-final-9``: the same
figures as ``flat-routed-7`` to the tenth of a picosecond, since both
levels' final databases are bit for bit those of that run. All four
sessions pass (``func`` at SS +17.9 ps, hold +7.2 ps at FF; ``shift`` at
SS +757.3 ps), and the clock insertion check at SS and FF (latest sink
484.8 ps, core clock skew 92.9 and 62.5 ps). ``make flat-budgets`` on its
tables gives ``flat-routed-7``'s table line for line; the constraints
document's budget table takes its slack column from it.

``flat-routed-9`` to ``flat-routed-11``: the scan port ECO
----------------------------------------------------------

Flat timing and ``make flat-budgets`` on the three ECO runs of release 1.1,
each the engine of its variant's results with ``slice-final-9`` (scan port
ECO record): ``flat-routed-9`` on ``engine-eco-1`` (repeaters and LVT
buffers), ``flat-routed-10`` on ``engine-eco-2`` (SLVT BUFx12f on the north
runs, the committed rule) and ``flat-routed-11`` on ``engine-eco-3`` (SLVT
buffers left as they were). All four sessions and the clock insertion
check pass in each; the budget check fails in ``flat-routed-9`` (the north
core chains' scan inputs at 628.2 ps against 620) and passes in the other
two. ``flat-routed-10``, in ps:

=========== ========= ========== ========= ==========
session     setup WNS setup TNS  hold WNS  hold TNS
=========== ========= ========== ========= ==========
func SS     +16.5     0          +23.5     0
func FF     +175.5    0          +7.2      0
shift SS    +757.3    0          +23.5     0
shift FF    +844.2    0          +7.2      0
=========== ========= ========== ========= ==========

The worst setup path is now ``scan_in[2]`` into ``u_slice_nw``'s
``merge_word[74]/SI`` (+16.5 ps), 2.1 ps later at the slice pin than in
``flat-routed-8`` by coupling from a rerouted neighbour; the multiplier
path of ``flat-routed-8`` follows at +17.9 ps. Clock insertion is unchanged
(latest sink 484.8 ps, core clock skew 92.9 and 62.5 ps), since the ECO
touches no clock net. ``flat-routed-11`` reads +10.6 ps on the same path.

Later flat runs
---------------

- ``flat-routed-12``: release 1.1's release run (``runs/release.rst``,
  section "release-7"), equal line for line to ``flat-routed-10``.
- ``flat-routed-13`` to ``-16``: the leakage ECO's development runs on the
  swapped levels (``runs/leakage_eco.rst``): ``func`` setup +16.5 ps at SS
  and hold +7.2 ps at FF in ``flat-routed-16``, hold at SS +23.2 ps.
- ``flat-routed-17``: release 1.2's release run (``runs/release.rst``,
  section "release-8"), every table and report byte for byte that of
  ``flat-routed-16``.
- ``flat-routed-18`` and ``-19``: release 1.3's first release run
  (``runs/release.rst``, section "release-9"), on the new layout with
  ``COMPARE_TILES`` 32: ``func`` +16.6 ps at SS, hold +5.1 ps at FF in
  ``flat-routed-18``. ``flat-routed-20`` was lost with that run's build.
- ``flat-routed-21``: the release run ``release-10``: ``func`` +18.7 ps at
  SS, hold +6.0 ps at FF; the budget check failed on ``u_slice_se``'s ring
  outputs (hold -56.1 ps at SS against -50).
- ``flat-routed-22``: ``release-10`` made again from the scan port ECO at
  commit ``317bacf``, release 1.3: ``func`` +20.0 ps at SS, hold +6.0 ps at
  FF and +20.5 ps at SS, ``shift`` +756.9 ps at SS and +851.3 ps at FF;
  latest clock sink 488.9 ps at SS, core clock skew 90.2 and 59.3 ps at SS
  and FF; all 64 budget checks pass, least margin 2.3 ps.
- ``flat-routed-23``: release 1.3's release run ``release-11`` (commit
  ``317bacf``), every table and report byte for byte that of
  ``flat-routed-22``.
