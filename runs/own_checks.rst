Own layout checks
=================

Three targets of the specification are not measured by ``signoff``: the SLVT
share over both levels, the slice's IR feed points against the engine's via
stacks (Design review, finding R8), and the slice utilization and north-south channel
on the routed layout. ``make own-checks`` runs them on the final databases
(``FINAL_SLICE_DB`` and ``FINAL_ENGINE_DB``, by default
``build/oqe_slice/final/6_final.odb`` and ``build/oqe_engine/final/6_final.odb``).
No routed database exists yet, so every figure below is from the placed runs
``slice-place-2`` and ``engine-place-2``. Each check was also run on a broken
copy of its input, made with odb in the build folder, to see it fail. No
broken input is kept in the repository.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of each level by flavour
and adds the spine to four copies of the slice. The slice's count is taken
once for every ``oqe_slice`` instance of the engine, and the instance's
outline must equal the slice database's die. Taps, fill and decap are left
out: they carry no logic, and the flow picks their flavour by rule. Macros
have no flavour. Tie cells drive logic and are counted. A standard cell whose
master name ends in none of ``_R``, ``_L``, ``_SL`` and ``_SRAM`` fails the
check. On the placed runs::

  level                           R        L       SL    cells    SLVT
  oqe_slice                    9340     5137     5089    19566   26.0%
  oqe_engine spine             5455     4779     1476    11710   12.6%
  engine with 4 slices        42815    25327    21832    89974   24.3%
  not counted in oqe_slice: 4 macros, 1801 taps
  not counted in oqe_engine: 4 macros, 3681 taps
  PASS SLVT: at most 28% at each level and over the engine

The combined share is a weighted mean of the two levels, so it can only fail
together with one of them. The slice has room for 389 more SLVT cells at its
present count.

Broken inputs:

- 400 RVT cells of the slice swapped for their SLVT equivalents (``swapMaster``)::

    oqe_slice                    8940     5137     5489    19566   28.1%
    FAIL SLVT: oqe_slice: SLVT 28.1% of cells, limit 28%

- the placed databases with ``--limit 0.25``::

    FAIL SLVT: oqe_slice: SLVT 26.0% of cells, limit 25%

  The option accepts only a tighter limit. ``--limit 0.30`` stops with
  ``FAIL SLVT: limit 0.3 is above the target of 0.28``.

- one cell added to the slice on a new master ``BUFx2_ASAP7_75t``, whose name
  gives no threshold voltage. Such a cell was counted as "other" before, and
  now fails::

    FAIL SLVT: oqe_slice: 1 cells of unknown threshold voltage, masters BUFx2_ASAP7_75t

Feed points
-----------

``scripts/feed_points.py`` reads ``power.sources`` from the slice's sign-off
configuration and the files that it includes. It takes every via of the
engine's supply nets whose bottom layer is M6, maps the ones over each slice
instance into slice coordinates through the inverse of the instance's
placement, and keeps those that land on a slice M6 supply pin of their own
net. A via over a slice that lands on no pin, or on the other net's pin,
fails. For each instance and net the two sets are compared both ways with a
tolerance of 5 nm in x and y. Each source must also lie on an M6 wire of its
net in the slice database. The pitch is reported from the sources.

Before ``signoff/oqe_slice.toml`` included ``signoff/oqe_slice.power.toml``,
it had no ``power.sources``, and the check failed::

  u_slice_ne MY VDD: 288 vias, 0 sources, 0 sources without a via, 288 vias without a source
  FAIL feed points: signoff/oqe_slice.toml gives no power.sources for oqe_slice

With that file included, on the placed databases::

  u_slice_ne MY VDD: 288 vias, 288 sources, 0 sources without a via, 0 vias without a source
  ...
  VDD feed points: 288, 8 columns at x 1.026 to 76.626 um (pitch 10.800 um), 36 rows at y 1.977 to 190.977 um (pitch 5.400 um)
  VSS feed points: 288, 8 columns at x 6.426 to 82.026 um (pitch 10.800 um), 36 rows at y 1.593 to 190.593 um (pitch 5.400 um)
  PASS feed points: the sources of oqe_slice are the engine's via stacks on all 4 copies

The pattern is the same on the two R0 and the two MY instances. The feed
pitch is 10.8 um across the slice (one M7 strap of each net) by 5.4 um along
it (the slice's M6 pitch), with VDD and VSS columns 5.4 um apart.

Broken inputs:

- one VDD via over ``u_slice_se`` moved 0.1 um along its M6 pin (destroyed and
  created again with ``dbSBox.create``)::

    FAIL feed points: u_slice_se VDD: 1 sources without a via within 5 nm, first (1.026, 190.977)
    FAIL feed points: u_slice_se VDD: 1 vias without a source within 5 nm, first (0.926, 190.977)

- one VDD source moved 10 nm in x: every instance fails at that point. The
  same source moved 3 nm passes, within the tolerance.
- both south slices moved 6.5 um south (see the channel below): 560 vias over
  each land between the slice's pins, and all 288 sources of each net of
  ``u_slice_sw`` and ``u_slice_se`` have no via.

Utilization and channel on a routed database
--------------------------------------------

``scripts/check_floorplan.py`` counted every non-macro instance as a cell, so
fill and decap of a routed database would have entered its utilization. Run
on the placed databases after ``filler_placement`` with the kit's fill and
decap cells, it failed::

  FAIL oqe_slice: utilization 0.936 outside 0.50 to 0.75
  FAIL oqe_engine: utilization 0.985 outside 0.30 to 0.90

It now leaves out cells of LEF class ``CORE SPACER`` (fill and decap in
ASAP7), and prints the channel.

Copies of both placed databases were also taken through clock tree
synthesis, hold repair and fill in an interactive OpenROAD session
(``clock_tree_synthesis``, ``repair_timing -hold``, ``filler_placement``,
2 threads), without the flow's own clock scripts. In the engine the latency balancing against the slices' clock pins
put 661 delay buffers in a chain ahead of the core register tree, and the
scan chain check then failed on every core flop::

  FAIL oqe_engine: chain 17 holds u_spine/u_window/count_in_value\[28\]$_DFF_P_ on None, expected core_clk

The check's trace from a flop's clock pin back to the clock port stopped
after 64 cells, and now stops after 4,096. With both changes all checks
passed on these databases:

================================  ===========  ======  ============
database                          utilization  cells   channel (um)
================================  ===========  ======  ============
slice placed                      0.571        21,367
slice placed, filled              0.571        21,367
slice with clock tree, filled     0.607        28,596
engine placed                     0.866        15,391  4.320
engine placed, filled             0.866        15,391  4.320
engine with clock tree, filled    0.873        22,053  4.320
================================  ===========  ======  ============

Cells here include taps and tie cells, as in the placed checks. The
interactive clock trees are not the flow's, so their cell counts and SLVT shares (19.3%
in the slice, 8.3% in the spine) say nothing about the routed design. The
routed figures are not known yet.

Broken inputs:

- both south slices moved 6.5 um south in a copy of the engine::

    oqe_engine: channel between north and south slices 10.820 um
    FAIL oqe_engine: channel between north and south slices is 10.82 um

- every logic gate of the filled slice removed (flops, buffers, inverters and
  clock gates kept, so the chains stay whole)::

    FAIL oqe_slice: utilization 0.480 outside 0.50 to 0.75

Release run
-----------

``make own-checks`` inside the release run ``release-6`` (commit
``5fc8b4d``), on ``slice-final-9`` and ``engine-final-11``::

  oqe_slice                   11504     5897     5530    22931   24.1%
  oqe_engine spine             6801     6195     1783    14779   12.1%
  engine with 4 slices        52817    29783    23903   106503   22.4%
  PASS SLVT: at most 28% at each level and over the engine
  PASS feed points: the sources of oqe_slice are the engine's via stacks on all 4 copies
  PASS oqe_slice: floorplan and scan
  oqe_engine: channel between north and south slices 4.320 um
  PASS oqe_engine: floorplan and scan

Release 1.1's release run ``release-7`` (commit ``0c2d870``), on
``slice-final-10`` and the ECO's engine ``engine-eco-5``: all pass, the
spine with 17 cells more (the ECO's delay cells) and 32 more SLVT::

  oqe_slice                   11504     5897     5530    22931   24.1%
  oqe_engine spine             6801     6180     1815    14796   12.3%
  engine with 4 slices        52817    29768    23935   106520   22.5%
  PASS SLVT: at most 28% at each level and over the engine
  PASS feed points: the sources of oqe_slice are the engine's via stacks on all 4 copies
  PASS oqe_slice: floorplan and scan
  PASS oqe_engine: floorplan and scan

Release 1.2's release run ``release-8`` (commit ``978d31f``), on the
swapped levels ``slice-lkg-2`` and ``engine-lkg-5``: all pass, with as many
cells as release 1.1 and most of them now RVT::

  oqe_slice                   17933     3785     1213    22931    5.3%
  oqe_engine spine            10360     4164      272    14796    1.8%
  engine with 4 slices        82092    19304     5124   106520    4.8%
  PASS SLVT: at most 28% at each level and over the engine
  PASS feed points: the sources of oqe_slice are the engine's via stacks on all 4 copies
  PASS oqe_slice: floorplan and scan
  PASS oqe_engine: floorplan and scan

Not checked
-----------

- No routed database of either level existed, so none of the checks has run
  on one. The clock tree runs above stand in for it, without the flow's
  scripts and settings, and with no routing.
- The feed check sees only special wires. A supply via that the router
  drew as an ordinary wire would be missed.
