Timing closure by class
=======================

Each class of misses that closing the first layouts met (releases 1.0 and
1.1, at the outline of 85.266 um slices), with its cause, its fix and its
run record. The figures are those of the runs named, on those layouts. The
fixes stay in the flow. Release 1.3's figures are in the README's table of
targets and in the release record.

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - before
     - after
   * - core-clock skew across both levels (``runs/clock_tree.rst``)
     - the builder spread the spine's window and router flops from 443 to 550 ps, and the south slices arrived 25 ps before the north ones
     - ``scripts/engine_clock_tree.tcl``: trunk up the spine, equal branches to the slice pin rows, spine taps centred in the slices' window read from their views
     - 143.9 / 102.0 ps at SS / FF, latest sink 549.8 ps (``flat-routed-1``)
     - 92.9 / 62.5 ps, latest sink 484.8 ps (``flat-routed-8``)
   * - clock-pin slew at TT, port skew
     - crossbar skid flops on long stock-tree leaves; the spine's flops spread over 107 ps
     - the same tree
     - 78.3 ps on 6 pins; port skew 50.8 ps (``signoff-engine-1``)
     - 55.7 ps and 18.9 ps, within 60 and 47.15 (``signoff-engine-12``); the 55.7 ps is a 62 um stub of one leaf to two synchronizer flops that placement put in a gap since ``engine-final-7`` (``runs/scan_eco.rst``, section "Clock-pin slew at TT")
   * - hold buffers from scan order (``runs/scan_order.rst``)
     - chains in location order join neighbours on different clock leaves
     - ``scripts/scan_reorder.tcl`` orders the chains along the leaves after the tree, with DLLx1 lockup latches clocked by the launching leaf
     - slice 2,373, spine 5,182 after the tree
     - slice 1,409, spine 726 (``slice-final-9``, ``engine-final-11``)
   * - functional setup on scan inputs
     - the hold buffers on the chains' first flops sat in the 620 ps budget
     - the chain order above; the shift inputs take the arrival that the engine delivers (``-min 0``, derived in ``doc/constraints.rst``)
     - -91.6 ps at the engine (``signoff-engine-1``), -174.2 ps flat (``flat-routed-1``)
     - met at both levels' sign-off; +30.2 ps flat through the worst scan input (``flat-routed-8``), +16.5 ps in release 1.1 (``flat-routed-12``)
   * - crossbar slew (``runs/crossbar_slew.rst``)
     - the bus nets carry 30% more coupling than the platform's wire values give
     - slew repaired once more on bus-wire values after the engine's global route (``scripts/bus_slew_repair.tcl``)
     - 37 pins over 0.32 ns, worst 0.410 ns (``signoff-engine-1``)
     - none over (``signoff-engine-4`` onward)
   * - hold in the window and into the skid
     - no routed ECO on the engine
     - three routed ECO rounds on the engine
     - -3.7 ps at FF (``signoff-engine-1``), -7.9 ps flat (``flat-routed-1``)
     - +10.3 ps at FF at sign-off (``signoff-engine-12``); flat hold +7.2 ps at FF (``flat-routed-8``)
   * - engine routing time (``runs/engine_routing.rst``)
     - the dense south end of the strip, 29% of its cells hold buffers
     - the chain order; M2 kept freer at global route; the tree without the builder's root-net spacing rule, which had stopped global routing from converging
     - 3 h 32 min, 7,892 violations after the first pass (``engine-final-2``)
     - 16 min, and the engine from synthesis to GDS in 1 h 26 min (``release-6``)
   * - slice hold at the scan inputs (``runs/layout.rst``)
     - the hold repair stops at three scan inputs (RSZ-0064)
     - ``scripts/eco_delay_cells.tcl`` in a third ECO round; the final SPEF with the cuts' resistance
     - -14.9 ps at FF (``signoff-slice-7``)
     - +4.8 ps (``signoff-slice-14``)
   * - transitions at slice inputs (``runs/flat_timing.rst``)
     - the slice's views had no limit on their input pins and scalar arcs written with a sharp edge
     - 150 ps ``max_transition`` on every data input, setup arcs written at 150 ps (``scripts/write_abstract.tcl``)
     - up to 0.73 ns at the pins, 0.76 ns at the first loads, unchecked (``flat-routed-2``)
     - worst 0.130 ns at a slice pin, checked by the engine's sign-off (``signoff-engine-12``); 0.132 ns in release 1.1 (``signoff-engine-19``)
   * - the engine's ECO blind to the slices (``runs/layout.rst``)
     - an empty ``SLICE_VIEWS`` in the ECO's make rules; the SPEF read into no scene
     - ``SLICE_VIEWS`` set first; ``scripts/read_extracted.tcl`` with guards on both
     - setup -1.2 ps at the engine's sign-off, -25.2 ps flat (``engine-final-5``)
     - +17.2 ps, -8.7 ps flat (``engine-final-6``)
   * - flat timing of the engine's input paths (``runs/flat_timing.rst``)
     - flat timing reads them 24 to 31 ps worse than the engine's ECO does, 17 ps of it the budgets' register
     - ECO setup margin 40 ps on the engine (``ECO_SETUP_MARGIN``, commit ``26ccf97``)
     - -8.7 ps flat (``engine-final-6``, ``flat-routed-4``)
     - all four sessions pass, ``func`` at SS +17.9 ps (``flat-routed-8``), +16.5 ps in release 1.1 (``flat-routed-12``)
   * - the engine's third ECO round stopped on RSZ-0074 (``runs/release.rst``)
     - on a routed database the repair builds each net's tree from the global routes, and for one net of the spine's window that tree missed 10 of its 11 loads though its guides covered them
     - ``oqe_repair`` in ``scripts/eco.tcl``: the named net's wire is taken out, the repair runs again on trees from placement, the net is routed again (commit ``5fc8b4d``)
     - ``release-5`` stopped after 4 h 36 min
     - ``engine-final-10``, ``release-6`` through all three rounds
   * - slice budgets of the scan interfaces in all four placed contexts (``runs/scan_eco.rst``)
     - the north runs cross the spine through slow buffers (BUFx24 and BUFx16f at light loads, RVT port drivers, BUFx3); the south slices' scan pins sit 3 to 6 um from the ports, so in ``shift`` the data arrives before their registers' clock
     - scan port ECO on release 1.0's routed engine (``scripts/scan_eco.tcl``): every buffer of the north runs an SLVT BUFx12f, delay cells in front of the south pins
     - 8 placements over budget: ring chain 602.2 ps in against 595, 603.6 ps out against 600; south scan inputs down to -24.0 ps against a ``shift`` ``-min`` of 0 (``flat-routed-8``)
     - all 64 interface checks pass: 566.2 and 535.1 ps, worst ``shift`` minimum +10.5 ps (``flat-routed-12``)
   * - consistency of the levels
     - the engine had been routed and signed off with other slice views
     - the engine keeps checksums of the slice's views and netlist and starts again from synthesis when their content changes
     -
     - ``engine-final-11`` built, signed off and timed flat with ``slice-final-9``'s views in one ``make signoff``; in release 1.1 ``engine-final-12`` and its ECO ``engine-eco-5`` with ``slice-final-10``'s
