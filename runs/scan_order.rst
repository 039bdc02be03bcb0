Scan chain order on the clock tree
==================================

Run ``scan-order-1`` took the placed databases of ``slice-final-3`` and
``engine-final-2`` (old outline) through the clock tree stage again, once
with the committed scripts and once with the chains ordered on the tree,
both at NUM_CORES of 2 or 3, with the constraint set of this pass. The
engine read the slice views of ``slice-final-3``. Figures come from a
session of OpenSTA on each resulting ``4_1_cts.odb`` with placement
parasitics and the flow's libraries, and hold buffers from
``scripts/hold_buffers.py``.

Cause
-----

The chains were stitched by location before the tree existed, so neighbours
in a chain sit on different leaves. At the slice the ungated leaves behind
the latency buffers arrive some 50 ps later at FF than the leaves behind
clock gates, while at SS the two agree, so every link from a gated leaf into
an ungated one failed hold at FF. Before timing repair, 608 of the slice's
2,871 ``SI`` pins had less than the 10 ps hold margin (133 below zero, worst
-110.4 ps at ``compare_last``), and 2,076 of the engine's 3,408. The
functional repair filled them with buffers, since ``func`` times ``SI`` as
data::

  [INFO RSZ-0046] Found 1255 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2760 hold buffers.
  post_cts: 2373 hold buffers

Each chain's first flop was on a late leaf too, so its scan input took nine
buffers ahead of ``compare_last``, which then sit in the 620 ps functional
setup path.

Fix
---

``scripts/scan_reorder.tcl``, sourced by ``scripts/post_cts.tcl`` after the
SRAM clock taps and before timing repair, orders each clock's flops by leaf
net and starts each chain at an early leaf near its port. Links between two
leaves that still miss the hold margin get a ``DLLx1_ASAP7_75t_R`` lockup
latch clocked by the launching leaf (specification, section "Test"). The
chain report is written again in the new order, with the latch in front of
each flop named beside it. The slice's shift scan inputs take the ``-min``
that the engine delivers (constraints note, section "Scan ports")::

  scan_reorder: chain 0 on ring_clk, 476 flops, 31 lockup latches
  scan_reorder: chain 1 on core_clk, 798 flops, 13 lockup latches
  scan_reorder: chain 2 on core_clk, 798 flops, 20 lockup latches
  scan_reorder: chain 3 on core_clk, 799 flops, 20 lockup latches
  [INFO RSZ-0046] Found 640 endpoints with hold violations.
  post_cts: 1651 hold buffers

Before repair, 8 ``SI`` pins of the slice then miss the margin: the four chain
inputs (-21 to -51 ps against the functional ``-min`` of -50 ps) and four
links at 9.7 to 9.9 ps. The engine's spine has 6, its four chain inputs and
two links.

Results
-------

"Before" is the committed flow on the same placed database (slice) or the
reference ``4_1_cts.odb`` of ``engine-final-2`` (engine, same scripts and
constraints). Slack in ps.

=========================================== ============== ============== ============== ==============
figure                                      slice before   slice after    engine before  engine after
=========================================== ============== ============== ============== ==============
hold buffers                                2,373          1,651          5,182          843
on chains to scan inputs only               680            12             3,994          5
lockup latches                              0              84             0              231
``func`` setup at SS from scan inputs       +7.8           +20.3          -80.1 (a)      -84.6 (a)
``func`` setup at SS to ``SI``, spine       .              .              +133.1         +186.6
``func`` hold at FF to ``SI``               -5.6           +6.9           +2.8           -9.2 (b)
``shift`` hold at FF, worst                 +10.0          +10.7          +10.1          -1.1 (c)
``shift`` hold at FF from scan inputs       +13.1          +67.7          +35.5          +78.2
=========================================== ============== ============== ============== ==============

(a) ``scan_in[1]`` into ``u_slice_nw``, through the views of
``slice-final-3``, whose chain inputs still carry their old hold buffers;
the engine sees the gain only from the next slice abstract.
(b) ``scan_in[19]`` into the spine's first flop of chain 19, after the
legalization that follows repair moved the new latches up to 7 um; the
repair itself found no hold violation left.
(c) ``depth_data[39]``, not a scan path; the reference pin of the port
budgets moved to another register near the mean.

The slice's remaining 1,639 hold buffers are on functional inputs and
between functional registers, and were not looked at here.

The flush test (``make scan-flush-slice`` with ``SCAN_SLICE_DB`` and
``SCAN_SLICE_REPORT`` set to the slice's ``4_1_cts.odb`` and report) passes
on the reordered slice, 84 latches traced, in 91 s::

  scan_chains: oqe_slice has 2871 scan flops, 2871 on chains, 84 lockup latches, 0 flops and latches without scan
  scan flush: chain  1: length  798 traced,  798 in the report, parity 0, 864 bits, 0 wrong, 0 unknown, delay seen 798: pass
  SCAN PASS

It fails on two bad netlists made from that one. With the ``SI`` of the
401st flop of chain 1 tied low::

  scan flush: netlist: oqe_slice chain 1: net 1'b0 has no driver
  scan flush: chain  1: length  398 traced,  798 in the report, parity 0, 1264 bits, 637 wrong, 0 unknown, delay seen none: FAIL
  SCAN FAIL

With ``scan_lockup_0`` clocked from another leaf, which the zero-delay
simulation cannot see::

  scan flush: netlist: oqe_slice chain 0: lockup latch scan_lockup_0 is clocked by clknet_leaf_8_u_query_surface/u_merge/write_clk, its launching flop u_ring_node/pending_index[3]$_DFFE_PP_ by clknet_2_3__leaf_ring_clk_regs
  SCAN FAIL

Not checked
-----------

- No routing, extraction or sign-off ran on the reordered databases, and the
  engine did not read a slice built with the new order.
- The engine's flush test did not run on the reordered engine.
- ``signoff`` did not run with the new ``[[allow]]`` and port entries;
  ``signoff validate`` accepts both files.
- The outline is the old one, as in the reference databases.

Rerun of the tree stage
-----------------------

The reorder read the chains as stitched from ``scan_chains.rpt`` and wrote
its own order to the same file. When the engine's tree stage ran a second
time in one build (``engine-final-3``, after the change of the tree's
routing rule), it took its own earlier order for the placed one. Chain 16's
first flop was then ``entry_data[6]``, whose scan input is
``entry_data[5]``'s output, and the entry nets of chains 16 to 19 were
moved into the middle of the chains. The spine's four scan inputs drove
nothing at ``4_cts``::

  scan_in[16] net scan_in[16] [] bterm net scan_in[16]

Since commit ``6834580`` the stitch writes ``scan_chains_stitched.rpt``,
which the reorder reads, and the reorder alone writes ``scan_chains.rpt``.
The reorder also stops when a chain's first flop takes its scan input from
a flop. On the reordered report against ``3_place.odb`` it stopped as
expected::

  scan_reorder: chain 16 in .../scan_chains_stitched.rpt starts at
    u_spine/u_ring_node/entry_data\[6\]$_DFF_P_, whose scan input comes from
    u_spine/u_ring_node/entry_data\[5\]$_DFF_P_

The engine was placed again with the new stitch. At its global route each
of the spine's scan inputs drives a hold buffer on its chain.
