Leakage ECO (release 1.2)
=========================

Release 1.1 (commit ``0c2d870``, run ``release-7``) signs off at 48.08 mW at
SS, of which the slice leaks 1.083 mW a slice and the spine 0.344 mW. Release
1.2 takes leakage out where the timing does not need the fast cells: a
scripted ECO on each routed level swaps data-path cells to a higher
threshold voltage of the same footprint (``scripts/vt_swap.tcl``), with no
cell added, removed or moved and no wire changed. This record gives the
leakage of release 1.1, the ECO's rules and how they were found, the
results at each level and flat, and what was not checked.

Release 1.1's leakage
---------------------

From the sign-off power reports of release 1.1 (``power/instances.tsv`` of
``signoff-slice-16`` and ``signoff-engine-19``, leakage at SS), joined with
each cell's kind and its worst setup slack at SS before any swap as the
ECO's first session reads them (``vt_cells.tsv``). The tables are printed
by ``scripts/leakage_table.py``; the engine's are the spine's cells, the
four slices counting there as blocks without leakage of their own.

::

  slice: leakage at SS by threshold voltage

  ===== ===== =========== =====
  class cells before (mW) share
  ===== ===== =========== =====
  SLVT  12074 0.4266      39.4%
  LVT   23319 0.1229      11.3%
  RVT   27108 0.0179      1.7%
  macro 4     0.5156      47.6%
  total 62505 1.0830      100%
  ===== ===== =========== =====

  slice: leakage at SS by kind

  ===================== ===== =========== =====
  kind                  cells before (mW) share
  ===================== ===== =========== =====
  SRAMs and slices      4     0.5156      47.6%
  clock tree            477   0.0258      2.4%
  registers and latches 2960  0.0808      7.5%
  hold buffers          1922  0.0024      0.2%
  other logic           17439 0.4584      42.3%
  tie cells             133   0.0000      0.0%
  taps and fill         39570 0.0000      0.0%
  total                 62505 1.0830      100%
  ===================== ===== =========== =====

  slice: data-path leakage before the ECO by worst setup slack at SS (cells with a threshold voltage: other logic, hold buffers, tie cells)

  =============== ========== ====== ========= ====== ========= ======
  setup slack     SLVT cells mW     LVT cells mW     RVT cells mW
  =============== ========== ====== ========= ====== ========= ======
  under 20 ps     35         0.0032 5         0.0001 30        0.0001
  20 to 30 ps     243        0.0231 6         0.0001 23        0.0000
  30 to 50 ps     743        0.0673 96        0.0014 305       0.0005
  50 to 100 ps    851        0.0696 253       0.0034 970       0.0015
  100 to 200 ps   955        0.0621 603       0.0063 2712      0.0038
  200 ps and more 2578       0.1852 1773      0.0216 7313      0.0117
  =============== ========== ====== ========= ====== ========= ======

  engine: leakage at SS by threshold voltage

  ===== ===== =========== =====
  class cells before (mW) share
  ===== ===== =========== =====
  SLVT  4779  0.1783      51.9%
  LVT   37614 0.1526      44.4%
  RVT   18952 0.0129      3.7%
  macro 4     0.0000      0.0%
  total 61349 0.3438      100%
  ===== ===== =========== =====

  engine: leakage at SS by kind

  ===================== ===== =========== =====
  kind                  cells before (mW) share
  ===================== ===== =========== =====
  SRAMs and slices      4     0.0000      0.0%
  clock tree            886   0.0487      14.2%
  registers and latches 3645  0.0850      24.7%
  hold buffers          1011  0.0012      0.3%
  other logic           9227  0.2089      60.8%
  tie cells             27    0.0000      0.0%
  taps and fill         46549 0.0000      0.0%
  total                 61349 0.3438      100%
  ===================== ===== =========== =====

  engine: data-path leakage before the ECO by worst setup slack at SS (cells with a threshold voltage: other logic, hold buffers, tie cells)

  =============== ========== ====== ========= ====== ========= ======
  setup slack     SLVT cells mW     LVT cells mW     RVT cells mW
  =============== ========== ====== ========= ====== ========= ======
  under 20 ps     0          0.0000 0         0.0000 0         0.0000
  20 to 30 ps     0          0.0000 0         0.0000 0         0.0000
  30 to 50 ps     11         0.0012 0         0.0000 0         0.0000
  50 to 100 ps    78         0.0131 32        0.0003 168       0.0002
  100 to 200 ps   332        0.0344 385       0.0039 1587      0.0020
  200 ps and more 1246       0.1222 1755      0.0232 4671      0.0096
  =============== ========== ====== ========= ====== ========= ======

What is there to recover: at the slice, the four SRAMs leak 0.516 mW of
1.083, which no swap reaches; of the rest, SLVT data-path logic leaks
0.410 mW, most of it with 50 ps or more of setup slack, and the registers
0.081 mW. At the spine, SLVT data-path logic leaks 0.171 mW of 0.344, nearly
all of it with 200 ps or more; the registers 0.085 mW and the clock tree
0.049 mW.


The ECO
-------

``make slice-leakage`` and ``make engine-leakage`` run the ECO on a copy of
release 1.1's final database of each level (``slice-final-10``, and
``engine-eco-5``, the scan port ECO's engine), each in a flow variant of
its own (``leakage``). The flow's final report then extracts the result
and its merge writes the GDS. The swapped slice's views (Liberty at SS, TT
and FF, one corner a session, the LEF and the GDS) go to
``build/oqe_slice_lkg/views``, so that release 1.1's engine keeps its
views and is not started again from synthesis; the engine's ECO reads the
new ones, and merges the new slice GDS.

What the script does, in its own words and order:

- **Sessions.** Each session reads one corner's libraries, the level's
  extraction, then one mode's SDC, then the extraction again, as the
  sign-off command does; setup is judged at SS, hold at FF. The steps:
  ``swap`` (functional mode at SS) chooses the swaps; ``prune`` judges them
  again in the functional mode at SS on a timing graph built anew, then in
  shift at SS, then in each mode at FF, and takes back each swap that
  breaks a rule there; ``check`` judges the last list in each mode at each
  corner and fails on any broken rule, and the last check writes the
  database.
- **Cells.** Only data-path cells with a threshold voltage are swapped:
  other logic, hold buffers and tie cells. The clock tree (its buffers,
  inverters and clock gates) is frozen. Registers and latches are kept,
  since their clock pins load the tree: a swap changes a register's
  clock-pin capacitance by about 3% (SDFHx1 0.4915 fF in LVT, 0.4766 fF in
  RVT at TT), and with it the clock insertion and skew that the release
  keeps unchanged. SRAMs and physical cells have no twin.
- **Footprints.** Before any swap, every pair of twins that the ECO may use
  is compared in the database as read from the kit's LEFs: outline, site,
  type, symmetry, each pin's direction, use and rectangles, and the
  blockages (``scripts/vt_footprint.tcl``). The LEFs draw each cell's
  threshold-voltage implant as blockages (SLVTN and SLVTP, LVTN and LVTP,
  RVTN and RVTP); those must cover the same rectangles, and their layer is
  the one thing that a swap changes. Any pair that differs stops the ECO.
  ``make vt-footprint-test`` (in ``make test``) asks the comparison about
  three pairs of twins and three pairs of other cells, and fails on a
  wrong answer; the three others differ (outline 270 against 324 nm, M1
  blockages, outline 162 against 270 nm).
- **Order.** Cells with more setup slack first, in steps of 5 ps, and within
  a step the cell that leaks most first. Each cell tries its twins from the
  highest threshold voltage down (SLVT to RVT, then to LVT; LVT to RVT) and
  keeps the first that breaks no rule; a twin that breaks one is taken
  back at once, so each later trial sees the swaps kept so far.
- **Floors.** Setup at SS: 20 ps, or 1.5 ps under release 1.1's signed-off
  worst setup of that level and mode where that is higher, since release
  1.2 may lose at most 2 ps of any worst slack: slice ``func`` 20.0 and
  ``shift`` 773.6 ps, engine ``func`` 48.3 and ``shift`` 755.8 ps. A slice
  cell on a path to or from one of the slice's ports keeps 100 ps: flat
  timing read the worst such path 6.8 ps under the slice's own figure
  (``u_slice_nw`` ``scan_in[2]``, 23.3 against 16.5 ps in
  ``flat-routed-12``), and the engine's sign-off reads those paths through
  the slice's timing model. At the engine, a spine cell's slack in flat
  timing at SS (``make flat-cells`` on the swapped slice and release 1.1's
  engine), less what the engine's session reads for it, is added to the
  session's slack, and the sum keeps 20 ps in ``func`` and 755.8 ps in
  ``shift`` (release 1.1's flat worst +757.3 ps). Hold at FF: 15 ps, or
  no loss, which keeps release 1.1's worst hold at both levels (slice +4.8,
  engine +10.3 ps).
- **Rules.** A swap stands where the swapped cell's worst path keeps its
  floor, and where the cells that drive it and the cells that it drives
  keep the floor or lose nothing: a cell's input capacitance differs a
  little between twins, and the timer gives a load's output the worst
  transition over all its inputs, so paths through a load from its other
  inputs slow down too. A new slew, capacitance or fanout violation takes
  back the swap of the net's driver.

How the rules were found
------------------------

Each change below came from a run of the script on the slice or on the
engine, read in its log and timing reports:

- **The SDC after the parasitics.** The first slice session read the SDC
  straight after the database, as the flow's own stages do, and its worst
  setup before any swap was 7.55 ps against the sign-off's +15.2 ps: the
  SDC's port budgets count from the register whose clock arrival lies
  nearest the mean, and that choice depends on the parasitics. Read after
  them, as the sign-off reads it, the session gave 15.00 ps.
- **One corner a session.** With both corners loaded, the mean is taken
  over both, and another register is chosen: the engine's worst setup read
  43.71 ps against the sign-off's 49.78 ps, on the same path
  (``depth_valid`` to ``u_depth_router/in_flight[2]``), counted from
  ``g_entry[23].entry_count_q[5]`` at 455.6 ps in place of
  ``count_in_value[1]`` at 449.5 ps. With one corner loaded, the sessions
  give the sign-off's figures exactly: 15.19 ps at the slice, 49.78 ps at
  the engine.
- **The worst slack from the paths.** After some thousand swaps the timer's
  running worst slack read -562.8 ps on the engine and -949.4 ps on the
  slice, while its own path reports read +48.4 and +14.3 ps; the script
  takes the worst slack from a search of the path ends.
- **Loads as well as drivers.** With only the swapped cell and its drivers
  judged, the slice's worst setup fell from 15.19 to 14.44 ps on a path
  with no swapped cell (``xbar_out_ready`` to
  ``u_reproject/tiles_in_flight[1]``): the transition at the output of
  ``u_reproject/_12513_`` rose from 52.1 to 55.2 ps, with its load and delay
  unchanged, because a swapped driver of its other input gives a slower
  transition, and the timer keeps the worst over a cell's inputs. The
  cells that a swapped cell drives are judged too; the slice's worst setup
  then stays at 15.18 ps.
- **A second functional session.** The swap step judges each swap on a
  timing graph updated after every swap. A session that applies the same
  swaps to a graph built anew took back 41 of the slice's 6,973 swaps, all
  on paths from the slice's inputs into ``u_query_surface`` under the
  100 ps rule for port paths (80.5 to 90.1 ps, where the updated graph had
  read 100 ps or more), and none of the engine's. The prune in the
  functional mode at SS stays as the first step after the swaps.
- **Hold floor.** With a hold floor of 20 ps, the functional session at FF
  took back 219 of the engine's swaps for losses of 0.1 to 0.3 ps on
  neighbouring registers' paths (the slower transition at a register's
  input raises its hold requirement); 15 ps, above both levels' worst hold,
  keeps those swaps and lets no worst hold fall.
- **Clock pins as neighbours.** A clock gate's output has no data slack
  (-5,476 ps in shift, where it is a clock): cells of the clock tree are
  left out of the neighbours' rule, since the tree is frozen.


Results
-------

Development runs on copies of ``release-7``'s databases in a kept build
(``runs.rst``): the slice ``slice-lkg-1``, and the engine ``engine-lkg-4``
against ``slice-lkg-1``'s views. The make rules and scripts are those of
commit ``990fe0b``; ``engine-lkg-1`` to ``-3`` ran earlier rules for the
slice budgets (below).

The tool's own lines
~~~~~~~~~~~~~~~~~~~~

Slice (``6_0_vt_*.log`` of the variant ``leakage``)::

  vt_swap: 62505 cells, 19494 data-path cells with a threshold voltage
  vt_swap: 179 pairs of twins compared, outlines, sites, pins and blockages the same in each
  vt_swap: 3961 cells on paths to or from the ports, kept to 100.0 ps
  vt_swap: oqe_slice swap in func mode at the slow corner: setup floor 20.0 ps
  vt_swap: before, worst setup 15.19 ps
  vt_swap: 8101 cells with slack at or above the floor, tried in that order
  vt_swap: 9471 trials, 6973 cells swapped
  vt_swap: after, worst setup 15.18 ps
  vt_swap: 6973 swaps read from vt_swaps_1.tsv        (prune, func, slow: 41 taken back)
  vt_swap: 6932 swaps read from vt_swaps_2.tsv        (prune, shift, slow: none)
  vt_swap: 6932 swaps read from vt_swaps_3.tsv        (prune, func, fast: 93 taken back)
  vt_swap: 6839 swaps read from vt_swaps_4.tsv        (prune, shift, fast: none)
  vt_swap: 6839 swaps read from vt_swaps.tsv          (the four checks, none failing)
  vt_swap: oqe_slice check in func mode at the fast corner: hold floor 15.0 ps
  vt_swap: before, worst hold 4.85 ps
  vt_swap: after, worst hold 4.85 ps

Engine::

  vt_swap: 161 pairs of twins compared, outlines, sites, pins and blockages the same in each
  vt_swap: before, worst setup 49.78 ps
  vt_swap: 5373 cells read worse in flat timing than here, held to 20.0 ps there
  vt_swap: 1570 slice pins held within their budget margins, 3831 cells on their paths
  vt_swap: 3839 cells with slack at or above the floor, tried in that order
  vt_swap: 4012 trials, 3663 cells swapped
  vt_swap: after, worst setup 48.35 ps
  vt_swap: 3663 swaps read from vt_swaps_1.tsv        (prune, func, slow: 7 taken back, all for budgets)
  vt_swap: 3656 swaps read from vt_swaps_2.tsv        (prune, shift, slow: 4 taken back)
  vt_swap: 3652 swaps read from vt_swaps_3.tsv        (prune, func, fast: 25 taken back)
  vt_swap: 3627 swaps read from vt_swaps_4.tsv        (prune, shift, fast: none)
  vt_swap: 3627 swaps read from vt_swaps.tsv          (the four checks, none failing)
  vt_swap: before, worst hold 10.33 ps
  vt_swap: after, worst hold 10.33 ps

The four shift-mode swaps taken back at the engine lie on the spine's
start-acknowledge crossing (``u_pass_control/_083_`` and its neighbours),
release 1.1's worst flat path in shift (+757.3 ps), which the shift floor
of 755.8 ps guards.

Leakage after the ECO, swaps and the cells kept fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off power reports of release 1.1 and of ``signoff-slice-17``
and ``signoff-engine-20`` (``scripts/leakage_table.py``). "A twin broke a
rule": the cell had slack at or above the floor, and each of its twins
broke one of the rules above, at the swap or in a later session.

::

  slice: leakage at SS by threshold voltage

  ===== ===== =========== ===== ===== ========== =====
  class cells before (mW) share cells after (mW) share
  ===== ===== =========== ===== ===== ========== =====
  SLVT  12074 0.4266      39.4% 7757  0.1158     15.3%
  LVT   23319 0.1229      11.3% 21207 0.0988     13.0%
  RVT   27108 0.0179      1.7%  33537 0.0286     3.8%
  macro 4     0.5156      47.6% 4     0.5156     67.9%
  total 62505 1.0830      100%  62505 0.7588     100%
  ===== ===== =========== ===== ===== ========== =====

  slice: leakage at SS by kind

  ===================== ===== =========== ===== ===== ========== =====
  kind                  cells before (mW) share cells after (mW) share
  ===================== ===== =========== ===== ===== ========== =====
  SRAMs and slices      4     0.5156      47.6% 4     0.5156     67.9%
  clock tree            477   0.0258      2.4%  477   0.0258     3.4%
  registers and latches 2960  0.0808      7.5%  2960  0.0808     10.7%
  hold buffers          1922  0.0024      0.2%  1922  0.0024     0.3%
  other logic           17439 0.4584      42.3% 17439 0.1342     17.7%
  tie cells             133   0.0000      0.0%  133   0.0000     0.0%
  taps and fill         39570 0.0000      0.0%  39570 0.0000     0.0%
  total                 62505 1.0830      100%  62505 0.7588     100%
  ===================== ===== =========== ===== ===== ========== =====

  slice: data-path leakage before the ECO by worst setup slack at SS (cells with a threshold voltage: other logic, hold buffers, tie cells)

  =============== ========== ====== ========= ====== ========= ======
  setup slack     SLVT cells mW     LVT cells mW     RVT cells mW
  =============== ========== ====== ========= ====== ========= ======
  under 20 ps     35         0.0032 5         0.0001 30        0.0001
  20 to 30 ps     243        0.0231 6         0.0001 23        0.0000
  30 to 50 ps     743        0.0673 96        0.0014 305       0.0005
  50 to 100 ps    851        0.0696 253       0.0034 970       0.0015
  100 to 200 ps   955        0.0621 603       0.0063 2712      0.0038
  200 ps and more 2578       0.1852 1773      0.0216 7313      0.0117
  =============== ========== ====== ========= ====== ========= ======

  slice: cells swapped

  =========== =========== =====
  swap        kind        cells
  =========== =========== =====
  LVT to RVT  other logic 2389
  LVT to RVT  tie cells   133
  SLVT to LVT other logic 410
  SLVT to RVT other logic 3907
  total                   6839
  =========== =========== =====

  slice: data-path cells left in SLVT or LVT

  ===== ============================= ===== ========
  class reason                        cells mW after
  ===== ============================= ===== ========
  LVT   a twin broke a rule           184   0.0031
  LVT   on a port path (100 ps floor) 30    0.0004
  SLVT  a twin broke a rule           987   0.0921
  SLVT  on a port path (100 ps floor) 69    0.0046
  SLVT  under 20.0 ps before          32    0.0030
  ===== ============================= ===== ========

  engine: leakage at SS by threshold voltage

  ===== ===== =========== ===== ===== ========== =====
  class cells before (mW) share cells after (mW) share
  ===== ===== =========== ===== ===== ========== =====
  SLVT  4779  0.1783      51.9% 3236  0.0205     12.2%
  LVT   37614 0.1526      44.4% 35598 0.1274     75.7%
  RVT   18952 0.0129      3.7%  22511 0.0203     12.1%
  macro 4     0.0000      0.0%  4     0.0000     0.0%
  total 61349 0.3438      100%  61349 0.1682     100%
  ===== ===== =========== ===== ===== ========== =====

  engine: leakage at SS by kind

  ===================== ===== =========== ===== ===== ========== =====
  kind                  cells before (mW) share cells after (mW) share
  ===================== ===== =========== ===== ===== ========== =====
  SRAMs and slices      4     0.0000      0.0%  4     0.0000     0.0%
  clock tree            886   0.0487      14.2% 886   0.0487     29.0%
  registers and latches 3645  0.0850      24.7% 3645  0.0850     50.6%
  hold buffers          1011  0.0012      0.3%  1011  0.0012     0.7%
  other logic           9227  0.2089      60.8% 9227  0.0333     19.8%
  tie cells             27    0.0000      0.0%  27    0.0000     0.0%
  taps and fill         46549 0.0000      0.0%  46549 0.0000     0.0%
  total                 61349 0.3438      100%  61349 0.1682     100%
  ===================== ===== =========== ===== ===== ========== =====

  engine: data-path leakage before the ECO by worst setup slack at SS (cells with a threshold voltage: other logic, hold buffers, tie cells)

  =============== ========== ====== ========= ====== ========= ======
  setup slack     SLVT cells mW     LVT cells mW     RVT cells mW
  =============== ========== ====== ========= ====== ========= ======
  under 20 ps     0          0.0000 0         0.0000 0         0.0000
  20 to 30 ps     0          0.0000 0         0.0000 0         0.0000
  30 to 50 ps     11         0.0012 0         0.0000 0         0.0000
  50 to 100 ps    78         0.0131 32        0.0003 168       0.0002
  100 to 200 ps   332        0.0344 385       0.0039 1587      0.0020
  200 ps and more 1246       0.1222 1755      0.0232 4671      0.0096
  =============== ========== ====== ========= ====== ========= ======

  engine: cells swapped

  =========== =========== =====
  swap        kind        cells
  =========== =========== =====
  LVT to RVT  other logic 2057
  LVT to RVT  tie cells   27
  SLVT to LVT other logic 68
  SLVT to RVT other logic 1475
  total                   3627
  =========== =========== =====

  engine: data-path cells left in SLVT or LVT

  ===== =================== ===== ========
  class reason              cells mW after
  ===== =================== ===== ========
  LVT   a twin broke a rule 88    0.0011
  SLVT  a twin broke a rule 124   0.0131
  ===== =================== ===== ========

Sign-off before and after
~~~~~~~~~~~~~~~~~~~~~~~~~

Printed by ``scripts/signoff_compare.py`` from the sign-off reports
(``report.json``); each level's release 1.2 figures under its own
configuration, with the ``[frozen]`` table's figures. Verdicts:
``signoff-slice-17`` SIGNOFF PASS (29 checks, ``--record``),
``signoff-slice-18`` and ``-19`` SIGNOFF PASS (30 checks, ``--release``,
``record`` among them); ``signoff-engine-20`` SIGNOFF FAIL on ``levels``
alone (below), ``signoff-engine-21`` SIGNOFF PASS (30 checks,
``--record``, ``levels``, ``frozen`` and ``goals`` among them) and
``signoff-engine-22`` SIGNOFF PASS (31 checks, ``--release``).

::

  slice

  ==================== ============================== ============================== ======
  figure               release 1.1 (signoff-slice-16) release 1.2 (signoff-slice-17) change
  ==================== ============================== ============================== ======
  setup, func, SS      15.19 ps                       15.18 ps                       -0.01
  setup, shift, SS     775.14 ps                      775.13 ps                      -0.01
  setup, func, TT      106.42 ps                      106.42 ps                      +0.00
  hold, func, FF       4.85 ps                        4.85 ps                        +0.00
  hold, shift, FF      10.15 ps                       10.15 ps                       +0.00
  hold, func, SS       23.52 ps                       23.20 ps                       -0.31
  leakage at SS        1.083 mW                       0.759 mW                       -0.324
  power at SS          10.738 mW                      9.998 mW                       -0.740
  internal power       7.565 mW                       7.168 mW                       -0.397
  switching power      2.090 mW                       2.071 mW                       -0.019
  macro power          4.830 mW                       4.829 mW                       -0.001
  static IR drop       0.32 %                         0.31 %                         -0.02
  clock latency        222.67 ps                      222.67 ps                      +0.00
  clock skew           42.47 ps                       42.47 ps                       +0.00
  clock-pin slew at TT 34.67 ps                       34.67 ps                       +0.00
  port-register skew   19.21 ps                       19.21 ps                       +0.00
  cells resized        -                              6839                           -
  cells moved          -                              0                              -
  cells added          -                              0                              -
  cells removed        -                              0                              -
  nets rerouted        -                              0                              -
  verdict              PASS                           PASS
  ==================== ============================== ============================== ======

::

  engine

  ==================== =============================== =============================== ======
  figure               release 1.1 (signoff-engine-19) release 1.2 (signoff-engine-21) change
  ==================== =============================== =============================== ======
  setup, func, SS      49.78 ps                        48.35 ps                        -1.43
  setup, shift, SS     757.31 ps                       757.31 ps                       +0.00
  setup, func, TT      140.18 ps                       137.62 ps                       -2.56
  hold, func, FF       10.33 ps                        10.33 ps                        +0.00
  hold, shift, FF      10.33 ps                        10.33 ps                        +0.00
  hold, func, SS       24.51 ps                        24.17 ps                        -0.35
  leakage at SS        0.344 mW                        0.168 mW                        -0.176
  power at SS          48.079 mW                       44.880 mW                       -3.199
  internal power       3.104 mW                        3.045 mW                        -0.059
  switching power      1.679 mW                        1.676 mW                        -0.003
  macro power          42.953 mW                       39.991 mW                       -2.962
  static IR drop       0.98 %                          0.95 %                          -0.04
  clock latency        419.09 ps                       419.09 ps                       +0.00
  clock skew           54.15 ps                        54.15 ps                        +0.00
  clock-pin slew at TT 55.69 ps                        55.69 ps                        +0.00
  port-register skew   18.95 ps                        18.95 ps                        +0.00
  cells resized        36                              3627                            +3591
  cells moved          5                               0                               -5
  cells added          17                              0                               -17
  cells removed        0                               0                               +0
  nets rerouted        61                              0                               -61
  verdict              PASS                            PASS
  ==================== =============================== =============================== ======

The ``[frozen]`` figures of each run count from its own start: release
1.1's from release 1.0's engine (the scan port ECO), release 1.2's from
release 1.1's. The engine's power counts its four slices at their own
runs' power (macro power, 4 x 9.998 mW in release 1.2).

The SLVT share (cells without taps and fill, from the power reports): the
slice 24.1% to 5.3%, the spine 12.3% to 1.8%.

Flat timing and the budget check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-checks`` on ``slice-lkg-1`` and ``engine-lkg-4``
(``flat-routed-16``), against release 1.1's ``flat-routed-12``:

================================ ================== ==================
figure                           ``flat-routed-12`` ``flat-routed-16``
================================ ================== ==================
``func`` setup at SS             +16.5 ps           +16.5 ps
``func`` hold at SS              +23.5 ps           +23.2 ps
``func`` hold at FF              +7.2 ps            +7.2 ps
``shift`` setup at SS            +757.3 ps          +757.3 ps
``shift`` hold at FF             +7.2 ps            +7.2 ps
latest sink, SS / FF             484.8 / 311.3 ps   484.8 / 311.3 ps
core-clock skew, SS / FF         92.9 / 62.5 ps     92.9 / 62.5 ps
budget check                     PASS, 64 of 64     PASS, 64 of 64
flat floor of the swaps          (no swaps)         PASS
================================ ================== ==================

The budget check passes, but the spine's swaps spend most of the slack
that the budgets left on the paths into the slices. The least margin of
each interface over the four slices, release 1.1 against release 1.2:

================================== ========= =========
interface (mode, corner, side)     1.1 (ps)  1.2 (ps)
================================== ========= =========
query in (func, SS, max)           53.6      2.4
xbar out (func, SS, max)           43.8      3.6
scan out ring_clk (func, SS, max)  56.2      3.7
depth in (func, SS, max)           67.6      4.2
ring out (func and shift, SS, min) 4.6       5.0
scan out core_clk (func, SS, max)  37.9      8.4
scan in ring_clk (func, SS, max)   28.8      9.1
scan in core_clk (func, SS, max)   20.8      12.2
================================== ========= =========

The flat floor of every swap (``make vt-flat-check``)::

  vt flat check: func SS slice: 6839 swapped cells, 6649 timed, 0 under 20.0 ps, worst 20.0 ps at u_query_surface/u_merge/_2372_
  vt flat check: func SS spine: 3627 swapped cells, 3519 timed, 0 under 20.0 ps, worst 25.5 ps at u_spine/u_depth_router/_2578_
  vt flat check: shift SS slice: 6839 swapped cells, 6649 timed, 0 under 755.8 ps, worst 4881.5 ps at rebuffer5513
  vt flat check: shift SS spine: 3627 swapped cells, 3514 timed, 0 under 755.8 ps, worst 6374.8 ps at output326
  VT FLAT CHECK PASS: 0 failures

The slice budgets, three rule sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue's margins put every slice interface within its budget. Three
rule sets for the spine's cells on paths to and from the slices missed it
before the fourth met it, each judged by ``make flat-checks``:

=================== ============================================== ============================================
run                 rule                                           budget check
=================== ============================================== ============================================
``engine-lkg-1``    20 ps of flat slack through each swapped cell  FAIL, 7 placements over (``flat-routed-13``):
                                                                   ``u_slice_nw`` query in 508.9 ps against 460
``engine-lkg-2``    each swapped cell's own loss within the least  FAIL, 2 over (``flat-routed-14``): query in
                    margin of the slice pins that it reaches       of ``u_slice_nw`` 465.7, ``u_slice_ne`` 467.4
``engine-lkg-3``    each slice pin's slack loss within its margin  FAIL, 2 over (``flat-routed-15``): 466.7 and
                                                                   467.5 ps
``engine-lkg-4``    each slice pin's arrival (input) or required   PASS, 64 of 64 (``flat-routed-16``)
                    time (output) within its margin, less 2 ps
=================== ============================================== ============================================

In ``engine-lkg-1`` the slices' own paths had the slack that the spine's
swaps took: flat slack stays, the budget does not. In ``engine-lkg-2`` a
swapped cell's loss on its own worst path was less than what its slower
transition added on the branch to ``u_slice_nw/query_steps[1]``. In
``engine-lkg-3`` that pin's slack fell 71 ps for 96 ps more arrival
(810.4 to 906.5 ps), because the slice's view gives the rising and the
falling input another setup time (82.2 and 57.1 ps) and the worst
transition changed.

The other checks of ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``slice-lkg-1`` and ``engine-lkg-4``: the scan flush passes through all
4 slice chains (476, 798, 798 and 799 flops) and all 20 engine chains; the
four-state simulations of both swapped netlists pass in all three runs;
the own checks pass (SLVT share 5.3% in the slice, 1.8% in the spine, 4.8%
over the engine with its four slices; the slices' feed points on the
engine's via stacks, 288 of 288 a net; floorplan and scan at both levels);
``make handoff`` writes both levels' views and manifests. The slice port
checker runs on the RTL and passed in the CI trial of commit ``990fe0b``
(19 min 56 s, with an empty HOME).

Checks of the checks
~~~~~~~~~~~~~~~~~~~~

- ``make flat-budgets`` now fails where a table lacks any of the four
  slices or any interface of the slice's constraint set. On
  ``flat-routed-12``'s tables with ``u_slice_sw``'s rows taken out of
  ``func_FF``::

    incomplete table: bad/func_FF/boundary.tsv: no row for u_slice_sw count out core_clk
    ...
    flat budgets: FAIL, 0 placements over budget, 16 missing or unknown rows, 64 interface checks (func and shift at SS and FF, four slices each)

  and PASS on the same tables whole.
- ``make vt-flat-check`` on ``flat-routed-14``'s cell tables with one
  swapped spine cell's slack set to 12 ps::

    vt flat check: FAIL func SS spine input100: 12.0 ps under the floor of 20.0 ps
    VT FLAT CHECK FAIL: 1 failures

  It also failed at first on the real tables, with 375 swapped slice cells
  "not in" them: the database escapes some names (``\[``) and the timer
  does not; the check now compares them without the escapes.
- ``make vt-footprint-test`` answers six pairs as known (three twins
  alike; BUFx2 against BUFx3, NAND2 against NOR2 and INVx1 against BUFx2
  differ).
- The boundary tables of ``make flat-timing`` with the budget code moved to
  ``scripts/flat_boundary.tcl`` are byte for byte those of
  ``flat-routed-12`` (``func`` SS and ``shift`` FF, on release 1.1's
  databases).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The figures here come from development runs in a kept build, whose
  release 1.1 databases are ``release-7``'s. ``make signoff`` from a clean
  checkout of release 1.2's commit ``978d31f`` (run ``release-8``,
  ``runs/release.rst``) gave the same databases (``slice-lkg-2`` and
  ``engine-lkg-5``), the same figures and SIGNOFF PASS at both levels
  (``signoff-slice-20`` and ``-21``, ``signoff-engine-23`` and ``-24``).
- The sign-off runs that read the build from outside the checkout
  (``signoff-slice-17``, ``-18``, ``signoff-engine-20``) record no hash of
  the GDS, so the engine's check ``levels`` found no slice run that had
  judged its slice GDS and failed (``signoff-engine-20``, every other
  check passing); with ``build`` a link inside the checkout,
  ``signoff-slice-19`` records it and ``signoff-engine-21`` and ``-22``
  read it.
- TT: the ECO's sessions read SS and FF only; the sign-off's TT figures
  are in the tables above.
- Registers, latches and the clock tree keep their threshold voltages; the
  ECO does not try them.
- The ECO's choice is greedy, one cell at a time in order of slack; no
  other order was tried.

