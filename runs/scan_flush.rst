Scan flush simulation on the placed databases
=============================================

The flush test of both levels was run on the placed databases, with the
chains stitched and no clock tree yet::

  make scan-flush-slice SCAN_SLICE_DB=.../oqe_slice/base/3_place.odb SCAN_SLICE_REPORT=.../scan_chains.rpt
  make scan-flush-engine SCAN_SLICE_DB=... SCAN_ENGINE_DB=.../oqe_engine/base/3_place.odb \
    SCAN_SLICE_REPORT=... SCAN_ENGINE_REPORT=...

Each netlist is written from its database without taps and fill. The chains
are traced back from every ``scan_out`` bit through the one driver of each net
(flops, buffers, inverters and, at the engine, the slice instance), and the
flops of each chain are compared in order with the chain report of the
stitching. The simulation then shifts a pseudo-random pattern into every chain
at once for twice the longest chain plus 64 cycles, at 10 ns with
``test_mode`` and ``scan_enable`` high. Each output must show its input
delayed by the traced length and inverted for an odd length, with no unknown
bit, and no other delay or polarity may fit the whole log. The testbench
ends the log with the number of cycles shifted, which must equal both the
samples logged and the cycles asked for. The engine run uses the slice's own
gate netlist for all four instances, so one run covers all 20 chains.

Results
-------

====== ================================= ========= ============== ========= =========
level  chain lengths (flops)             simulator bits compared  result    wall time
====== ================================= ========= ============== ========= =========
slice  476, 798, 798, 799                Icarus    863 to 1,186   SCAN PASS 64, 72 s
engine 476, 798, 798, 799 in each slice, Verilator 1,181 to 2,240 SCAN PASS 131, 134 s
       and 58, 1,116, 1,117, 1,117
====== ================================= ========= ============== ========= =========

In the release run ``release-6`` (commit ``5fc8b4d``), on
``slice-final-9`` and ``engine-final-11``, both targets pass with the same
chain lengths: ``SCAN PASS`` on the slice's 4 chains and on all 20 of the
engine (every chain 0 wrong and 0 unknown bits, its delay equal to its
traced length).
In release 1.1's release run ``release-7`` (commit ``0c2d870``), on
``slice-final-10`` and the ECO's engine ``engine-eco-5``, whose scan runs
now pass through SLVT BUFx12f buffers and, at the south slices, one to
three delay cells: ``SCAN PASS`` again on all 4 and all 20 chains, with the
same lengths and delays.
In release 1.2's release run ``release-8`` (commit ``978d31f``), on the
swapped levels ``slice-lkg-2`` and ``engine-lkg-5``: ``SCAN PASS`` on all 4
and all 20 chains, with the same lengths and delays.

Every traced chain matched its report flop for flop, every scan flop was on a
chain (2,871 in the slice, 3,408 in the spine), and the ten flops without scan
are the reset synchronizers'. The measured delay equalled the traced length on
all chains, for example::

  scan flush: chain 17: length 1116 traced, 1116 in the report, parity 0, 1182 bits, 0 wrong, 0 unknown, delay seen 1116: pass
  scan flush: chain 18: length 1117 traced, 1117 in the report, parity 1, 1181 bits, 0 wrong, 0 unknown, delay seen 1117 inverted: pass

Icarus takes about 50 s for the slice in ``make scan-flush-slice`` and would
take about five times that for the engine, so the engine runs on Verilator.
The first Verilator build in ``make scan-flush-engine`` took 158 s. Keeping
``oqe_slice`` out of inlining, turning off the DFG passes and building the C++
at ``-O0`` brought it to about 100 s.

Injected faults
---------------

Each fault was made by a ``sed`` on a copy of a netlist and run through the
same targets with ``SCAN_SLICE_DB`` or ``SCAN_ENGINE_DB`` pointing at the copy.

- SI of ``u_query_surface/u_merge/merge_coverage[44]`` in slice chain 1 moved to
  the SI net of the flop before it, so that flop left the chain::

    scan_chains: oqe_slice chain 1: traced flops differ from the report (797 traced, 798 listed, first difference at position 99)
    scan_chains: oqe_slice: 1 scan flops on no chain, such as u_query_surface/u_merge/merge_coverage[22]$_DFF_P_
    scan flush: chain  1: length  797 traced,  798 in the report, parity 1, 865 bits, 0 wrong, 0 unknown, delay seen 797 inverted: FAIL
    SCAN FAIL

- SE of ``u_query_surface/u_compare/fetch_address0[5]`` in slice chain 2 tied to
  ``1'b0``. The trace finds nothing, and the simulation fails::

    scan flush: chain  2: length  798 traced,  798 in the report, parity 0, 864 bits, 381 wrong, 63 unknown, delay seen none: FAIL
    SCAN FAIL

- SE of ``u_spine/u_window/g_entry[21].entry_count_q[9]`` in engine chain 17
  tied to ``1'b0`` (Verilator)::

    scan flush: chain 17: length 1116 traced, 1116 in the report, parity 0, 1182 bits, 577 wrong, 0 unknown, delay seen none: FAIL
    SCAN FAIL

- The slice log cut after 1,620 of its 1,662 cycles, which is still long
  enough for every chain's comparison, and a run of the same simulation with
  ``+cycles=1620``. The check passed the cut log before the end line was
  added, and now fails both::

    scan flush: 1662 cycles requested, no end line, 1620 samples: FAIL
    scan flush: 1662 cycles requested, 1620 shifted, 1620 samples: FAIL

Not covered
-----------

- Routed databases: the slice's final netlist passed on ``slice-final-2``
  and again on ``slice-final-3`` (all four chains, 86 s); the engine passed on its global route of
  ``engine-final-1`` with the slice's final netlist, and again on the routed
  database of ``engine-final-2`` with the netlist of ``slice-final-3``
  (``make scan-flush-engine`` with its defaults, Verilator at 2 threads beside
  other runs): all 20 chains, 0 wrong and 0 unknown bits, SCAN PASS. In the
  routed spine, chains 16 to 19 carry 8, 2,210, 1,923 and 469 buffers.
- The slice of ``slice-final-5`` (frozen outline, chains ordered along the
  clock leaves with 89 lockup latches, commit ``f4c6d1d``) passed all four
  chains (``make scan-flush-slice``, Icarus)::

    scan flush: chain  0: length  476 traced,  476 in the report, parity 0, 1186 bits, 0 wrong, 0 unknown, delay seen 476: pass
    scan flush: chain  3: length  799 traced,  799 in the report, parity 1, 863 bits, 0 wrong, 0 unknown, delay seen 799 inverted: pass
    SCAN PASS

  The engine has not been flushed with ordered chains: its frozen-outline
  run stopped in the clock tree stage (``engine-final-3``).
- The simulation has no delays, so shift timing rests on the shift mode of
  sign-off. Capture is not simulated.
- Verilator has two states, so an unknown cannot appear in the engine run.
  The start state is random instead, and a chain that does not flush gives
  wrong bits.
