Scan port ECO (release 1.1)
===========================

The specification asks for one slice constraint set that holds in every
placed context. Each slice's scan chains run straight between the engine's
scan ports and the slice's scan pins: chain 0 of each slice on
``ring_clk``, chains 1 to 3 on ``core_clk``, and engine ports
``scan_in[4s..4s+3]`` and ``scan_out[4s..4s+3]`` for slice ``s`` in the order
NW, NE, SW, SE. All ports sit on the engine's south edge between x = 89 and
113 um. The north slices' scan pins are about 200 um away across the spine,
and the south slices' pins 3 to 25 um.

Release 1.0 met every check, but the budget check (``make flat-budgets``,
which now fails on any placement over budget) finds 8 placements over
budget in release 1.0's flat timing (``flat-routed-8``), in four interfaces.
Two are the ones that the constraints document named, and two are the
shift mode's minimum at the south scan inputs, which the old report, in
``func`` only, did not show::

  over budget: func SS scan inp ring_clk: u_slice_nw asks 602.2 ps against -max 595.0 ps (-7.2)
  over budget: func SS scan out ring_clk: u_slice_nw asks 603.6 ps against -max 600.0 ps (-3.6)
  over budget: shift SS scan inp core_clk: u_slice_sw asks -8.7 ps against -min 0.0 ps (-8.7)
  over budget: shift SS scan inp core_clk: u_slice_se asks -24.0 ps against -min 0.0 ps (-24.0)
  over budget: shift SS scan inp ring_clk: u_slice_se asks -2.2 ps against -min 0.0 ps (-2.2)
  over budget: shift FF scan inp core_clk: u_slice_sw asks -8.5 ps against -min 0.0 ps (-8.5)
  over budget: shift FF scan inp core_clk: u_slice_se asks -15.2 ps against -min 0.0 ps (-15.2)
  over budget: shift FF scan inp ring_clk: u_slice_se asks -0.8 ps against -min 0.0 ps (-0.8)
  flat budgets: FAIL, 8 placements over budget, 64 interface checks (func and shift at SS and FF, four slices each)

The set has had its one revision, so the engine is changed to deliver
within it, by an ECO on release 1.0's routed engine.

The runs
--------

We read every run in the final engine of release 1.0 (``engine-final-11``):
its nets in the DEF, and the full paths through each slice pin in flat
timing sessions at SS and FF with ``FLAT_EXTRA_TCL`` reporting
``report_checks -through`` each pin. Each north run starts at an RVT or
SLVT BUFx12f beside its port and reaches the slice through one to four
more buffers of mixed drive and threshold. The stages at SS in ``func``, as
wire delay to a pin (with the slew there) and cell delay (with the cell),
in ps:

============== ==================================================================== ==========
run            port to slice pin (from ``flat-routed-8``)                           flat figure
============== ==================================================================== ==========
NW chain 0 in  port 10, BUFx12f_R 34, wire 45 (slew 137), BUFx24_L 59, wire 3       602.2
NW chain 1 in  port 10, BUFx12f_R 33, wire 24 (77), BUFx6f_SL 30, BUFx2_L 34,
               wire 6
NW chain 2 in  port 10, BUFx12f_SL 20, wire 16, BUFx16f_SL 30, wire 7, BUFx16f_SL   597.1 (a)
               24, wire 30 (93)
NW chain 3 in  port 9, BUFx12f_R 32, wire 28 (89), BUFx16f_R 57, wire 11
NE chain 0 in  port 9, BUFx12f_R 33, wire 26 (84), BUFx24_L 50, wire 18 (56)        587.5
NE chain 2 in  port 9, BUFx12f_R 31, wire 20 (64), BUFx24_L 45, wire 28 (86)        607.9 (a)
NW chain 0 out slice's BUFx2 55, wire 20 (84), BUFx3_L 44, BUFx3_L 32, BUFx16f_R    603.6
               35, wire 15, BUFx16f_R 46, wire 11, BUFx16f_R 41
============== ==================================================================== ==========

(a) The worst of the slice's three core chains.

The nets themselves are what placement and the router gave: on NW chain 0
the port's buffer drives 201 um (M7 97.9 um, M5 89.9 um) to a BUFx24 at
y = 192 um, 21 um short of the slice pin; NE chain 2 runs 115 um on M5 and
then 90 um on M3 into the pin. The delay sits in the cells. BUFx24 and
BUFx16f are the slowest buffers of the library at 5 to 15 fF (BUFx24_L
37 ps and BUFx12f_L 24 ps at 5 fF and 30 ps input slew, from the SS
Liberty tables), the port buffers are mostly RVT, and the output runs go
through BUFx3 cells that the slice's own weak output buffer feeds.

The south runs are a single BUFx2 port buffer and 3 to 6 um of wire to the
slice pin. In ``shift`` the engine's ports take ``-min 0`` against the
engine's mean register clock, and the south slices' registers are clocked
after it, so the data reaches their scan pins before the slice's mean
register clock (``shift`` at FF, ``u_slice_se`` chain 1 ``scan_in[13]``:
port 1.8 ps, ``input310`` 12.9 ps, then the slice's own hold buffers).

Fix
---

``scripts/scan_eco.tcl``, run by ``make engine-scan-eco`` after the
engine's final stage, in the flow variant ``scan_eco`` on a copy of the
final database, its SDC and its extraction. It reads the slice views and
the extraction into both corners' scenes, traces the 32 runs from the slice
pins, reports each run's nets (driver-to-load distance) and the paths
through each pin before and after, and then:

- north runs: every buffer becomes an SLVT BUFx12f (36 cells resized);
- south runs: BUFx2 RVT delay cells in front of the slice pins, three on
  each of ``u_slice_se``'s core chains, two on each of ``u_slice_sw``'s and
  one on each ring chain (17 cells);
- only the ECO's cells are legalized, the rest held in place (5 resized
  cells move, to make room);
- the nets of those cells lose their wires and are routed again
  incrementally (77 nets); fill goes back in, and the flow's final report
  extracts the database and the merge writes its GDS.

The south delay cell counts come from release 1.0's flat figures: at FF a
BUFx2 RVT adds about 15 ps, and each chain was given enough for about 10 ps
of margin at FF.

We tried three rule sets. Each ECO run was timed flat (``make -j6
flat-timing clock-insertion`` and ``make flat-budgets`` with
``FLAT_ENGINE_FINAL`` on the variant's results):

================= ============================================== ============ ======================
run               north rule                                     flat run     budget check
================= ============================================== ============ ======================
``engine-eco-1``  a repeater (BUFx12f_L) at the middle of every  flat-        FAIL: NE core chains
                  net over 100 um (17), every buffer BUFx12f_L   routed-9     628.2 ps against 620
``engine-eco-2``  every buffer BUFx12f_SL, no repeater           flat-        PASS, 64 of 64
                                                                 routed-10
``engine-eco-3``  as ``engine-eco-2``, SLVT buffers left as they flat-        PASS, NW core chains
                  were                                           routed-11    605.4 ps against 620
================= ============================================== ============ ======================

In ``engine-eco-1`` the repeaters cost more than the wire they cut: the
runs are mostly on M5 and M7, and on NE chain 2 the 115 um net had 20.1 ps
of wire delay, where the repeater's stage took 42.5 ps. NW chain 0 gained
9.7 ps, NE chain 2 lost 20.3 ps. ``engine-eco-3`` leaves NW chain 2 as it
was, but the rerouted net of NW chain 1 (``net5474``) now runs beside its
last 100 um of M3 (``net6911``), whose extracted capacitance rises from
14.1 to 18.5 fF; the chain reads 605.4 ps, against 599.2 ps in
``engine-eco-2``, whose rule the committed script keeps. Its run on the
committed script (``engine-eco-4``, commit ``0c2d870``) gives a database and
netlist bit for bit those of ``engine-eco-2``.

The ECO session's own lines for NW chain 0 (setup at the slice pin: required,
arrival and slack, before and after the change, with placement estimates
for the changed nets)::

  scan_eco: u_slice_nw/scan_in[0] through BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_L
  u_slice_nw/scan_in[0] (oqe_slice)    4005.5  968.3 3037.2 (MET)
  scan_eco: u_slice_nw/scan_in[0] wire1679 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL
  scan_eco: u_slice_nw/scan_in[0] place5478 BUFx24_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
  scan_eco: 5 resized cells moved by the legalizer: place5412 place5415 place5416 place5417 place5480
  u_slice_nw/scan_in[0] (oqe_slice)    4005.5  932.4 3073.1 (MET)

The session's 35.9 ps gain on this pin is what flat timing then reads on the
extracted database (36.0 ps).

Before and after
----------------

Both levels flat, routed and extracted: ``flat-routed-8`` (release 1.0,
``engine-final-11``) against ``flat-routed-10`` (``engine-eco-2``), both with
``slice-final-9``. Inputs are the arrival at the slice pin and outputs the
output delay that the required time there amounts to, both from the slice's
mean register clock, in ps. ``func`` at SS against the ``-max`` budgets, and
``shift`` at SS and FF against the inputs' ``-min`` of 0:

========== ============ ====== ================ =============== ===============
slice      interface    budget func SS max      shift SS min    shift FF min
========== ============ ====== ================ =============== ===============
NW         ring in      595    602.2 -> 566.2   94.6 -> 62.2    66.1 -> 51.1
NW         core in      620    597.1 -> 599.2   74.8 -> 45.0    51.1 -> 39.8
NW         ring out     600    603.6 -> 535.1
NW         core out     600    565.8 -> 501.6
NE         ring in      595    587.5 -> 555.7   83.1 -> 56.2    58.7 -> 46.5
NE         core in      620    607.9 -> 590.1   65.0 -> 39.8    49.5 -> 36.7
NE         ring out     600    580.7 -> 543.8
NE         core out     600    569.2 -> 562.1
SW         ring in      595    502.8 -> 529.8   14.4 -> 37.5    6.5 -> 17.5
SW         core in      620    494.2 -> 549.9   -8.7 -> 35.6    -8.5 -> 13.4
SE         ring in      595    484.6 -> 513.3   -2.2 -> 20.1    -0.8 -> 10.5
SE         core in      620    479.6 -> 564.3   -24.0 -> 40.7   -15.2 -> 17.5
========== ============ ====== ================ =============== ===============

The south slices' outputs did not change (at most 0.2 ps). The stages of
the two runs that missed, after the ECO (``flat-routed-10``, as in the
table of the runs above):

============== ==================================================================== ==========
run            port to slice pin                                                    flat figure
============== ==================================================================== ==========
NW chain 0 in  port 11, BUFx12f_SL 22, wire 44 (slew 132), BUFx12f_SL 36, wire 3    566.2
NW chain 0 out slice's BUFx2 56, wire 25 (99), BUFx12f_SL 32, BUFx12f_SL 22,          535.1
               BUFx12f_SL 18, wire 15, BUFx12f_SL 25, wire 12, BUFx12f_SL 24
NW chain 2 in  port 10, BUFx12f_SL 20, wire 16, BUFx12f_SL 27, wire 7, BUFx12f_SL    599.2
               20, wire 43 (131)
============== ==================================================================== ==========

The other figures:

======================================= ===================== =====================
figure                                  ``engine-final-11``   ``engine-eco-2``
======================================= ===================== =====================
budget check                            FAIL, 8 placements    PASS, 64 of 64
flat ``func`` setup WNS at SS           +17.9 ps              +16.5 ps (b)
flat ``func`` hold WNS at FF            +7.2 ps               +7.2 ps
flat ``shift`` setup / hold at SS       +757.3 / +23.5 ps     +757.3 / +23.5 ps
worst flat slack through a scan input   +30.2 ps              +16.5 ps (b)
core-clock skew at SS / FF              92.9 / 62.5 ps        92.9 / 62.5 ps
latest sink at SS                       484.8 ps              484.8 ps
engine setup / hold (sign-off)          +49.2 / +10.3 ps      +49.8 / +10.3 ps (c)
cells added / resized / moved           none                  17 / 36 / 5
nets routed again                       none                  77 (d)
spine cells, SLVT share                 14,779, 12.1%         14,796, 12.3%
======================================= ===================== =====================

(b) NW chain 2, ``scan_in[2]`` into ``merge_word[74]/SI``, 2.1 ps later than
before by the coupling described above; it is now the worst flat path.
(c) ``signoff-engine-12`` against ``signoff-engine-15`` (``engine-eco-4``,
bit for bit ``engine-eco-2``): SIGNOFF PASS, 30 checks, ``frozen`` among
them (``cells_added`` 17, ``cells_resized`` 36, ``cells_moved`` 5), power
48.08 mW against 48.06, clock-pin slew, port skew, latency and IR drop
unchanged. (d) Nets whose wires the script took out; ``frozen`` counts 61
nets whose wiring differs from the start.

Clock-pin slew at TT
--------------------

The engine's worst clock-pin slew at TT rose from 27.1 ps
(``engine-final-4``, ``signoff-engine-3`` to ``-6``) to 55.7 ps in
``engine-final-7`` (``release-4``, ``signoff-engine-9``: 55.887 ps) and has
stayed there (``engine-final-10`` and ``-11``: 55.689 ps). Only two pins are
over 31 ps, the clock pins of the depth router's port reset synchronizer
(``u_spine/u_depth_router/u_port_reset_sync/first_stage`` and
``second_stage``, 55.69 and 55.59 ps). They hang on the leaf
``clkbuf_leaf_9_clock_tap_4_output`` (BUFx12f_L, 16 loads), whose other 13
flops are crossbar registers 62 um further south: the two flops sit alone
in a 40 um gap of the tap ``clock_tap_4`` at y = 275 um, and the builder's
clustering put them on that leaf, not on ``clkbuf_leaf_2_clock_tap_4_output``
20 um away. The route reaches them with one M3 run::

  NEW M3 ( 109701 213525 ) ( * 275211 )

The builder flags the tap (``Average sink wire length 75.23 um``, against
14 to 47 um for the other taps). The slew is already 48.5 ps at the tree
stage on placement parasitics; routing adds about 7 ps, and the ECO rounds
0.2 ps. The synchronizer moved into the gap when the engine was placed
again from synthesis for ``engine-final-7``; in ``engine-final-4`` it sat
beside its own leaf. No clock buffer was resized or removed, no ECO buffer
sits on the branch, and the flow's SPEF, sign-off's extraction and a
separate timer session agree to 0.01 ps.

This is no error: the tree is legal and the figure is the real RC of that
wire. It cannot be fixed without moving the two flops' own arrival, since
the stub also makes them 11.4 ps later than the rest of their leaf (they
are the sign-off's worst port-skew registers in ``func``), and a larger
leaf buffer does not help against the wire. The tree stays frozen. A lasting
fix belongs in ``scripts/engine_clock_tree.tcl`` (a tap split where its
sinks leave a gap in height), for the next build from synthesis.

What was not checked
--------------------

- The ECO session times only ``func`` (its flow SDC), and the new nets on
  placement estimates; the shift figures and the effect of the rerouted
  nets on their neighbours are known only from the flat timing after
  extraction. The delay cell counts are fixed in the script from release
  1.0's flat figures, not measured in the session.
- The ECO does not choose layers: the rerouted nets take what the router
  gives, which cost NW chain 2 2.1 ps by coupling.
- The ECO session has the slow and fast corners only, as the flow's rounds
  do; the typical corner is in sign-off alone.
