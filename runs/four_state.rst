Four-state reset simulation
===========================

``make xsim`` builds the engine RTL with Icarus Verilog 13 beside a second,
stand-alone ``oqe_slice``. Every flop and SRAM word starts unknown. Both
resets are asserted at time 0 with both clocks running and ``scan_enable`` and
``test_mode`` low, and released on their own clocks. For 400 ``core_clk``
cycles after the later release, with idle inputs, every valid, ready, busy and
done output is sampled on each falling edge of either clock and must be known:
the engine's ports, the spine and slice ports inside the engine, and the ports
of the stand-alone slice. Data outputs are reported but not checked. The
target makes three runs:

============= ============================================ =====================
run           resets                                       idle data inputs
============= ============================================ =====================
minimum       4 ``core_clk`` and 4 ``ring_clk`` cycles     0
unknown_data  4 ``core_clk`` and 4 ``ring_clk`` cycles     unknown
long          64 ``core_clk`` and 16 ``ring_clk`` cycles   0
============= ============================================ =====================

The RTL as first written did not build in Icarus
------------------------------------------------

On the RTL of commit ``fd04841`` the target ended in ``XSIM FAIL`` before any
run, because Icarus 13 takes a variable index into an outer packed dimension
only when no further select follows it (``a[i]`` is accepted, ``a[i][j]`` and
``a[i][2]`` are not)::

  rtl/spine_xbar.sv:104: error: Array index expressions must be constant here.
  rtl/spine_xbar.sv:116: error: Array index expressions must be constant here.
  rtl/spine_xbar.sv:125: error: Array index expressions must be constant here.
  rtl/slice_compare.sv:328: error: Unable to elaborate r-value: pair_depth[pair_column][ty]
  rtl/slice_compare.sv:329: error: Unable to elaborate r-value: pair_far[pair_column][ty]

The RTL was changed for it, with the same function: the crossbar's
arbiters became generate loops with constant indices and a function that
selects the winner's data, and the compare selects the column pair into a
signal of its own before the tile row. The testbench, coverage and the
``signoff`` ``design`` check passed on the changed RTL. The concurrent
assertions (``slice_compare.sv`` and ``slice_query_surface.sv``) are not
supported by Icarus. ``-gsupported-assertions`` leaves them out of this
simulation, and the sign-off testbench runs them on Verilator.

``make xsim`` on the checked-in RTL, 4 s::

  minimum: XSIM PASS
  unknown_data: XSIM PASS
  long: XSIM PASS
  XSIM PASS

In the ``minimum`` run, ``depth_ready`` and ``query_ready`` are never
unknown, since they fall with the reset port. ``result_valid`` is known from
the fourth ``core_clk`` edge (3.3 ns), as the interface specification states,
and the last control signal, ``pass_hold_ready``, from the release of the
ring reset (17.3 ns). The engine's ``ring_out_header`` and ``ring_out_data``
stay unknown for 22.6 ns, until the six ring stages have passed on a flit
after the reset. ``ring_out_valid`` is low throughout, so the header is
counted as part of the flit's record, read only with its valid. In the
``unknown_data`` run the header is unknown as long as ``ring_in_header`` is,
which shows the same.

Injected fault
--------------

In a copy of the RTL the reset value of ``pass_done`` in ``slice_merge.sv`` was
replaced by a hold (``pass_done <= pass_done;``). All three runs fail::

  minimum: xsim: engine slice_pass_done           last unknown at 394.174 ns, 493 unknown samples after release: FAIL
  minimum: xsim: slice pass_done                  last unknown at 394.174 ns, 493 unknown samples after release: FAIL
  minimum: XSIM FAIL
  ...
  XSIM FAIL

Final netlists
--------------

``make xsim-slice-final`` and ``make xsim-engine-final`` run the same three
runs on the final netlists (``XSIM_SLICE_NETLIST`` and
``XSIM_ENGINE_NETLIST``, by default ``6_final.v`` of each level in the
build). The slice's netlist stands in for its RTL inside the engine's RTL, and
the engine's netlist holds the four slices as instances of the slice's
netlist. The cells come from the functional models that the scan flush writes
from the SS Liberty files, with the clock gates of ``tests/models`` and
``tests/scan``; every ASAP7 cell of both netlists has a model. The control
list now reads the ports of the four slice instances by name (21 each), so
one list serves the RTL and a netlist: 96 controls in all.

On the reference netlists of ``slice-final-3`` and ``engine-final-2``, with
Icarus Verilog 13, all three runs pass at both levels, in 90 s for the slice
and 98 s for the engine, build included::

  minimum: XSIM PASS
  unknown_data: XSIM PASS
  long: XSIM PASS
  XSIM PASS

In the release run ``release-6`` (commit ``5fc8b4d``, ``make signoff``,
which calls both targets), all three runs pass on the final netlists of
``slice-final-9`` and ``engine-final-11`` as on the RTL (``XSIM PASS``
three times at each level).
In release 1.1's release run ``release-7`` (commit ``0c2d870``), the same
on ``slice-final-10`` and the ECO's engine ``engine-eco-5``.
In release 1.2's release run ``release-8`` (commit ``978d31f``), the same
on the swapped netlists of ``slice-lkg-2`` and ``engine-lkg-5``.

The first netlist runs failed on ``scan_out`` alone, 493 unknown samples in
every run. In a netlist, ``scan_out`` is the last flop of a stitched chain,
which holds functional data without a reset, so it is now reported as data
at both levels, as the interface reads it only in shift mode. The RTL run
(``make xsim``) still passes after the change.

In a scratch copy of the slice's netlist the input of the ``pass_done``
output buffer was left open. ``make xsim-slice-final`` on it failed every
run::

  minimum: xsim: engine nw pass_done              last unknown at 394.174 ns, 493 unknown samples after release: FAIL
  ...
  minimum: xsim: slice pass_done                  last unknown at 394.174 ns, 493 unknown samples after release: FAIL
  minimum: XSIM FAIL

Not covered
-----------

- The three concurrent assertions are not evaluated here.
- Only idle inputs after reset are simulated. Icarus resolves an unknown
  ``if`` condition to the else branch, so the RTL run can miss an unknown
  that the netlist runs show.
- The netlist runs have no delays.
