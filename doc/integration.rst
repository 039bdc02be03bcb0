Occlusion query engine: integration notes
=========================================

The chip places ``oqe_engine`` as one hardened block. Inside it the spine's
cells sit in a vertical strip between two pairs of ``oqe_slice`` blocks, which
hold the 16 ``fakeram7_64x256`` SRAMs. The chip sees only the engine's ports,
its two supply nets and its views. The ports and registers are specified in
the interface specification and the behaviour in the specification. These
notes say what the chip must provide at the engine's edge and what it may
expect there.

The outline is 196.668 x 401.76 um for the engine and 83.322 x 196.56 um
for each slice, as the hand-off LEFs give it. Every measured figure stands in
the table of section `Measured figures`_ with its run. All of them come from
release 1.3 (commit ``317bacf``), made by its release run ``release-11``. The
delivered levels are the slice ``slice-lkg-5`` and the engine
``engine-lkg-12``, each the leakage ECO on its level's routed layout.

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/oqe_engine``
and ``build/handoff/oqe_slice``, from the final database of each level.
``make signoff`` builds them after both levels are routed.

==================================================== ===============================================
file                                                 content
==================================================== ===============================================
``LEVEL.gds``                                        layout; the engine's holds the slice's cell
``LEVEL.lef``                                        abstract: outline, pins, and every layer up to
                                                     the level's top obstructed over the outline
``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib`` timing model at each corner
``LEVEL.v``                                          routed netlist without physical-only cells
``LEVEL.spef``                                       parasitics extracted from the routed layout
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``              constraints of both modes, as the level's
                                                     sign-off reads them
``oqe_common.sdc``                                   constraints that both mode files source
``manifest.txt``                                     the source, run, size and checksum of each file
==================================================== ===============================================

- The timing models are written from the SDC of ``func`` without the port
  driving cells and with no source latency, so their clock arcs hold the
  level's own insertion and no driver delay. With the driving cells in, the
  clock port's driver would be counted into every arc.
- The engine's flow defines no typical corner, so its TT model is written
  from the typical libraries and the slice's TT model.
- The SRAM has only a typical Liberty view. The SDC derates its cells by 10%
  each way, and every arc through it is an estimate at SS and FF.
- The kit has no layout for the SRAM. Its cell is empty in both GDS files,
  and its LEF and Liberty are the platform's.
- The SDCs source ``/opt/signoff/sdc.tcl``, which the folder does not carry.
  It belongs to the sign-off tool and gives ``at_mean_arrival``, by which
  every port budget counts from the mean register clock arrival of the layout
  being timed. A chip session that reads these SDCs needs that file at that
  path, or the ``source`` line pointed at its own copy. The manifest gives its
  checksum.
- The engine's netlist instantiates ``oqe_slice`` four times. A flat timing
  session reads the slice's netlist and its SPEF once for each instance
  (``read_spef -path``).

Pins and layers
---------------

Every signal pin of the engine is on M5, 0.024 um wide and 0.192 um deep, on
the M5 track grid (0.048 um pitch, offset 0.012 um), and lies on the north or
south edge within the spine's strip, between the slice pairs. Each group
spreads its pins evenly over its part of the strip in name order. The pin
script starts the strip at the slice width plus 1 um, which is x = 84.322 um,
and makes it 28.024 um wide. Each pin then moves to the nearest track, so the
first pin's centre is at 84.300 um. The table gives the centres of each
group's first and last pin in the engine's LEF of the hand-off, which is the
reference.

====== ============================================= ====== ===================
edge   ports                                         pins   x (um)
====== ============================================= ====== ===================
north  ``depth_valid``, ``depth_ready``,             203    84.300 to 112.332
       ``depth_data``
south  ``query_valid``, ``query_ready``,             56     84.300 to 92.748
       ``query_data``
south  ``result_valid``, ``result_ready``,           32     93.276 to 97.788
       ``result_data``
south  ``core_clk``, ``core_rst_n``, ``ring_clk``,   4      98.316 to 99.996
       ``ring_rst_n``
south  ``ring_in_*``, ``ring_out_*``                 36     100.572 to 105.612
south  ``scan_enable``, ``scan_in``, ``scan_out``,   42     106.188 to 112.332
       ``test_mode``
====== ============================================= ====== ===================

- The engine routes its signals on M1 to M7 and its supply on M8 and M9. Its
  LEF obstructs M1 to M9 over the whole outline, so the chip routes nothing
  across the engine and reaches the pins on M5 from outside the edge.
- The engine is timed with ``BUFx2_ASAP7_75t_R`` driving every input
  (``BUFx4_ASAP7_75t_R`` on the clocks) and 5 fF on every output. The chip
  must drive and load the pins no harder than that, which in practice means a
  buffer of its own next to each pin.
- The engine's Liberty views carry a ``max_transition`` of 150 ps on every
  data input, and their setup arcs are written with that transition, as the
  slice's are (Timing constraints, section "Input transition"). The chip's
  timing then checks the transition it delivers at each pin; a
  ``BUFx2_ASAP7_75t_R`` next to the pin stays well within it.
- Inside the engine each slice has its pins on M4 along the edge that faces
  the spine. They are not seen from the chip.

Clocks
------

``core_clk`` runs at 943 ps and ``ring_clk`` at 4 ns. They are asynchronous,
and the engine assumes nothing about their phase. In scan shift both run at
10 ns. Each clock enters at its south-edge pin, and the engine's SDCs define
it there with no source latency.

The insertion from a clock port to any flop or SRAM clock pin is at most
595 ps across both levels, with skew within 100 ps (the specification,
section "Floorplan and clocking"). It is shared between the levels like this:

- the engine's tree carries the clock up the spine to its own flops and to
  the clock pins of the four slices;
- each slice's own tree carries it from its pin to its flops and SRAMs, the
  same tree in all four placements, with each SRAM clock ahead of the flops
  that drive its inputs;
- the slice's timing views give the slice's part, and the engine's tree is
  built against them.

The figures of each part are in section `Measured figures`_.

The engine's port budgets (Timing constraints, section "Engine port budgets")
count from the mean clock arrival at the engine's registers, not from the
clock pin. The engine's own sign-off takes that mean over the spine's
registers, and flat timing over the registers of both levels.
An input budget of 425 ps therefore holds only if the GPU's register that
launches into the port is clocked at that mean, and any skew between the two
comes out of the budget. The chip's tree must deliver each clock to the
engine's port so that the engine's mean register arrival lines up with the
registers of the GPU on the other side of each interface. For example, where
the GPU's registers are clocked 595 ps after the point at which the chip's
tree branches to the engine, the branch to the engine's port needs 595 ps
less the engine's mean insertion.

The Liberty model of the engine gives a minimum and a maximum clock tree
path at each clock pin, 225.9 and 235.8 ps for a rising ``core_clk`` at SS.
Both lie near the arrival at the slices' clock pins and far below the
arrivals at the registers of either level (section `Measured figures`_), so
the chip balances against the flat figures instead.

Supply
------

The engine has one supply, VDD and VSS, at 0.63 V at SS. Its pins are the
vertical M9 straps of its grid, 1.6 um wide, one of each net every 21.6 um
(VSS centred at x = 2.0 + 21.6 k um, VDD 3.2 um east of it), from y =
2.151 um to 399.609 um. The engine's grid reaches the slices' M6 pins through
via stacks of its own, so the chip connects to the engine's M9 only.

The engine was signed off fed at points 43.2 um apart each way on its M9
straps, one set for each net, standing for the chip grid's connections. They
are listed in ``signoff/oqe_engine.power.toml``, which
``make engine-power-sources`` writes from the engine's floorplan. The chip must
connect to the engine's straps at least that densely, or the engine's share of
the drop below no longer holds.

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add:

========== ====== ============================================================
level      share  sources in its sign-off
========== ====== ============================================================
slice      1.0%   the engine's via stacks onto the slice's M6 pins, the same
                  points in all four placements
engine     2.0%   the M9 points above
========== ====== ============================================================

Both shares count from the engine's feed points, so the drop in the chip's
own grid up to them belongs to the chip's budget and comes on top. The
measured drops are in section `Measured figures`_. They rest on power that
takes the SRAM's current from its typical-only view, so they are estimates.

Scan
----

The engine has 20 scan chains, each with its own ``scan_in`` and
``scan_out`` bit and never joined to another inside the engine. Every chain
holds flops of one clock only, so no chain needs a lockup latch between
clocks. The ASAP7 scan flops drive their scan output from QN, so a chain with
an odd number of flops returns its input inverted.

============================= =========== ============ =============================
``scan_in`` bits              level       clock        flops
============================= =========== ============ =============================
``4*s``                       slice ``s`` ``ring_clk`` 476 in every slice
``4*s + 1`` to ``4*s + 3``    slice ``s`` ``core_clk`` 801, 802, 802 in every slice
16                            spine       ``ring_clk`` 58
17 to 19                      spine       ``core_clk`` 1,116, 1,116, 1,117
============================= =========== ============ =============================

Slice ``s`` is 0 for NW, 1 for NE, 2 for SW and 3 for SE. The lengths are
traced by ``make scan-flush-engine`` in the release run ``release-11``
through the netlists of ``slice-lkg-5`` and ``engine-lkg-12``, the same files
as the hand-off's, and written to ``build/dft/engine/chains.txt``. Its shift
simulation (``build/dft/engine/flush.log``) sees each chain's output follow
its input by that many cycles. Chains 1, 5, 9, 13 and 19 have an odd length,
so they return their input inverted.

After the clock tree the chains are ordered again along its leaves, with a
lockup latch (``DLLx1_ASAP7_75t_R``) where a chain passes to a leaf that its
hold check cannot wait for. Each slice has 81 of them (30, 21, 17 and 13 on
its chains 0 to 3) and the spine 237 (115, 116 and 6 on chains 17 to 19). A
latch adds no shift cycle.

- In the chip each pair of bits goes to a tester channel, or chains are
  joined into longer ones. Join only chains of one clock, or put a lockup
  latch between a ``ring_clk`` chain and a ``core_clk`` chain, because the
  two trees are not balanced against each other.
- Shift with ``scan_enable`` and ``test_mode`` at 1 and both clocks at
  10 ns. The shift constraints give every port 3 ns of the 10 ns cycle on
  each side (``constraints/oqe_engine.shift.sdc``), counted from the mean
  arrival of the chain's own clock.
- The longest chain, 19, sets the shift length of 1,117 cycles, or 11.17 us
  at 10 ns.
- ``test_mode`` opens every clock gate and takes both resets around their
  synchronizers. The tester moves ``core_rst_n`` and ``ring_rst_n`` only
  while the clocks are stopped.
- Outside test, the chip holds ``scan_enable`` and ``test_mode`` at 0. The
  engine's functional constraints still time the scan ports with the default
  budgets, so the chip may hold them by case analysis in its own timing.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each can be
asserted alone or with the other, and they can be released in either order.
Each is synchronized once inside the engine, so its clock must run while it
is low.

- ``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles (3.772 ns)
  and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles (16 ns) (the
  specification, section "Minimum reset length").
- At power-up the chip asserts both with both clocks running and
  ``test_mode`` at 0, keeps them low for the longer of the two lengths, and
  releases them. The outputs are defined once each reset has been seen by
  three edges of its clock.
- ``query_ready`` and ``depth_ready`` fall with ``core_rst_n`` itself, not at
  a clock edge, and rise within 6 ``core_clk`` cycles of its release.
  A result can still be taken at the first three ``core_clk`` edges after
  ``core_rst_n`` falls, and it is correct. From the fourth edge
  ``result_valid`` is low, and no other query accepted before the reset gives
  a result.
- Ring flits are taken again from the fifth ``ring_clk`` edge after
  ``ring_rst_n`` rises.
- A ring reset returns the settings and the status counters to their reset
  values, so the GPU writes the settings again before the next frame start. A
  core reset empties both surfaces, so later queries pass every on-screen
  tile until the next pass.
- ``test_mode`` must be low from before a reset is released until the next
  test.

What a reset of one domain alone does is set out in the specification,
section "Reset of one domain alone".

Frame start
-----------

The GPU starts a frame over the register ring, which reaches every slice
before the spine's core acts on it. It follows the interface specification,
section "Frame start protocol":

1. Read the status register (address 0x10) until *hold busy* reads 0, and note
   the *start count*.
2. Write the new frame's settings.
3. Send the frame-start flit (header ``[15:14]`` at ``11``).
4. Read the status register until the start count has moved on.

A reset of either domain before step 4 ends can withdraw or cancel the start
without moving the start count. The GPU then begins again at step 1, and after
a ring reset it writes all the settings again.

A query or depth block taken before the ports close belongs to the old frame.
Such queries are answered from the old surface, and such depth blocks are
written into the resolve surface that the new pass reprojects. One still
offered when the ports close is taken after the pass and belongs to the new
frame. Once the start count has moved on, the GPU sends the new frame's queries
and depth blocks. It need not hold them back meanwhile: ``query_ready`` and
``depth_ready`` are low from the second cycle after the start request reaches
the core until the pass ends, and the handshake holds the offers.

- A frame start sent while *hold busy* reads 0 is dropped only by a core reset
  that meets it in the ring. One sent while it reads 1 is dropped, and counted
  in the *drop count*, if *hold busy* is still 1 in the cycle in which the
  start enters the ring.
- Results keep leaving during the pass, and ``result_ready`` held low does
  not hold the pass up.
- A status read returns at ``ring_out`` as the read's header and the data
  flit, six ``ring_clk`` cycles after it entered, one for each node.

Measured figures
----------------

Every figure below comes from release 1.3's layouts as the release run
``release-11`` built them. Those marked *estimate* rest on the SRAM's
typical-only model. Clock arrivals are midway between the early and the late
derated arrival, as the clock insertion check and the sign-off count them.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - figure
     - value
     - run
   * - ``core_clk`` insertion to every flop and SRAM of both levels, SS
     - 398.7 to 488.9 ps, mean 444.0 (limit 595)
     - ``flat-routed-23``
   * - the same at FF
     - 249.3 to 308.6 ps, mean 281.0
     - ``flat-routed-23``
   * - ``ring_clk`` insertion, SS and FF
     - 322.0 to 372.0 ps, mean 341.2, at SS and 198.2 to 248.5 ps, mean
       216.1, at FF
     - ``flat-routed-23``
   * - ``core_clk`` skew across both levels, SS and FF
     - 90.2 ps and 59.3 ps (limit 100)
     - ``flat-routed-23``
   * - spine flops and latches, ``core_clk`` at SS
     - 406.3 to 467.7 ps, mean 427.4
     - ``flat-routed-23``
   * - slice flops and SRAMs, ``core_clk`` at SS, mean of each placement
     - 448.6 (NE), 449.6 (NW), 450.8 (SE), 451.6 (SW) ps
     - ``flat-routed-23``
   * - SRAM clock lead over the flops that drive its inputs, ``core_clk``
     - 31.6 to 56.4 ps at SS, 18.6 to 32.6 ps at FF
     - ``flat-routed-23``
   * - slice's own tree, ``core_clk`` latency at its port registers, SS
     - 226.2 ps, with the port driven by ``BUFx4_ASAP7_75t_R``
     - ``signoff-slice-27`` (layout ``slice-lkg-5``)
   * - engine's tree up to the slices' clock pins, ``core_clk`` at SS
     - 234.2 ps at the north slices and 236.3 ps at the south ones (derated
       early and late arrivals 217.8 to 252.8 ps)
     - ``flat-routed-23``
   * - engine's clock latency at its port registers, ``core_clk`` at SS
     - 427.4 ps, with a port skew of 20.7 ps at SS, the worst corner, and
       11.1 ps at FF (limit 47.15)
     - ``signoff-engine-30`` (layout ``engine-lkg-12``)
   * - static IR drop, slice
     - 0.58% (3.67 mV) of its 1.0%, *estimate*
     - ``signoff-slice-27``
   * - static IR drop, engine
     - 0.99% (6.21 mV) of its 2.0%, *estimate*
     - ``signoff-engine-30``
   * - feed points of the engine
     - 45 a net on M9, 43.2 um apart
     - ``signoff-engine-30``
   * - power at SS, ``workload`` bench run
     - 42.40 mW, *estimate*. The spine takes 4.82 mW (the engine's total
       less the 37.58 mW that it counts for its four slices), each slice
       9.39 mW and the slice's four SRAMs 4.80 mW of that. Leakage is
       0.158 mW in the spine and 0.748 mW a slice.
     - ``signoff-engine-30``, ``signoff-slice-27``
   * - scan chain lengths
     - see section `Scan`_
     - ``slice-lkg-5``, ``engine-lkg-12``

Both levels give SIGNOFF PASS in both modes in the release run
``release-11`` (``signoff-slice-27`` and ``signoff-engine-30``, each level
under its leakage ECO configuration). Flat timing across both levels passes
in both modes at SS and FF, and so do the clock insertion check and the
budget check of the slice's interfaces in all four placements
(``flat-routed-23``).
