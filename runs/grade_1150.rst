Speed grade at 1.15 GHz
=======================

The grade is the released engine re-closed with ``core_clk`` at 869 ps
(``make GRADE=1150``, build folder ``build/g1150``). This record holds its
trial netlist and every grade run that decided something. Placed timing is at
SS with the specification's derates and uncertainty, scan flops and clock
gates in, ideal clocks and placement parasitics (``make timing``, now with a
table of failing path classes and the SLVT share). Cells are counted by
``scripts/cell_count.py`` without taps and fill; the engine's are the
spine's. SLVT over both levels counts each slice four times.

Trial netlist
-------------

Both levels of the released RTL were synthesized with the grade's
constraints. ABC maps the same netlist at 869 ps as at 943 ps: the slice's
``1_2_yosys.v`` equals release-8's but for the source paths in its
attributes, 19,412 cells and 2,497 um2, and the engine's spine has 12,177
cells and 1,859 um2. The grade's outline at 54% starting utilization of its
own synthesis is therefore the released one, 85.266 x 196.56 um for the
slice and 200.556 x 401.76 um for the engine.

The trial placed both levels on the released floorplan topology. The engine
read the released slice's views (``slice-final-11`` of ``release-8``), since
the grade's slice has the same outline and pins.

Trial runs
----------

========================== ====== ============================ ======== ========= ======== =======
run                        level  RTL                          WNS (ps) TNS (ps)  cells    SLVT
========================== ====== ============================ ======== ========= ======== =======
``slice-place-g1150-1``    slice  released                     -63.6    -2,304    20,685   22.3%
``engine-place-g1150-1``   engine released                     -109.5   -384      12,524   12.3%
``flat-placed-g1150-1``    both   released                     -109.5   -7,107    95,264   21.0%
``engine-place-g1150-2``   engine grade units of the spine     +5.4     0         12,424   12.7%
========================== ====== ============================ ======== ========= ======== =======

``flat-placed-g1150-1`` times both trial placements flat with ideal clocks
(``make flat-placed``): ``func`` at SS -109.5 ps, ``shift`` at SS +686.1
ps. Its annotation check fails on 254 port and clock drivers that the
placement estimate leaves without parasitics, so the session's verdict is
FAIL; the slack figures are read anyway.

Failing path classes
~~~~~~~~~~~~~~~~~~~~

Endpoints within 30 ps of failing, by the unit that launches and the unit
that captures, worst slack first:

================================================ ========= ========== =====================================
class                                            endpoints worst (ps) cause
================================================ ========= ========== =====================================
engine: ``result_ready`` to ``u_query_front``    6         -109.5     synthesis folds the late port into
                                                                      the outstanding count's carry chain
engine: ``depth_valid`` to ``u_depth_router``    4         -10.3      the same for the in-flight count
slice: ``operand`` to the half-products          27        -63.6      145 ps of operand fan-out buffering
                                                                      and a 16x6 multiplier
slice: ``coefficient`` to ``low_product``        11        -59.7      the same multiplier
slice: ``stage`` to the sum                      14        -44.1      the first-term select, fan-out 90
slice: settings to the sum                       5         -43.1      a 17-bit add in the start value
slice: ``head`` to ``operand``                   6         -41.0      the depth select from the SRAM word
slice: last chain flop to ``scan_out[3]``        1         -23.6      the chain ends 190 um from its port
slice: ``xbar_out_ready`` to ``u_reproject``     34        -23.1      the late ready into the output
                                                                      register's load and the queue
slice: settings (``bias``) to the queue          12        +11.4      the depth rounding and clamp
================================================ ========= ========== =====================================

Every other class passes with more than 30 ps, the compare and merge paths
of the query surface among them. The flat trial shows the same classes in
all four slice placements, with the spine's ``result_ready`` path worst.

Grade units
-----------

- ``spine_query_front`` and ``spine_depth_router``: ``result_ready`` and
  ``query_valid`` (through the accept) and ``depth_valid`` only select
  between counts prepared from registers. The released RTL already says so,
  but synthesis flattened the select into the adders. The grade puts each
  select in a module of its own, ``spine_late_select``, which hierarchical
  synthesis keeps. The counts and the cycle behaviour are the released ones.
  ``engine-place-g1150-2``: +5.4 ps, from -109.5 ps; the worst endpoint is
  now the scan input of ``u_slice_nw`` against the released slice's view,
  and the counts pass with 27.6 ps or more.

- ``oqe_spine``: the locked bench failed one run at 869 ps on the released
  RTL, before any grade unit existed (``make GRADE=1150 slice-bench``,
  ``bench-g1150-1``)::

    fail run/test=reset_both,seed=6: BENCH FAIL [reset_both seed 6] core cycle 16595,
      14420.621 ns: result object 19b6, expected 19a0 (query x 120..122 y 63..63)

  The run asserts both resets with ``test_mode`` high. ``test_mode`` opens
  every clock gate at once, so at the first edge every window entry loads
  the id of the next query (0x19b6), while the window's own reset acts only
  two edges later, behind the spine's reset registers. A waveform of the
  run showed ``result_data`` move from 0x199f to 0x19b6 at the second edge
  with ``result_valid`` still high, and the bench takes results for three
  edges. At 943 ps seed 6 draws another schedule and no result is taken
  then; the released engine has the same exposure. The grade masks
  ``result_valid`` with the slices' reset register, which falls at the
  first edge (a first version masked it with the synchronizer's output,
  which the plan's review, row V3, found asynchronous). The bench then
  passes 16 of 16 on the grade's slice and engine configurations.
- ``slice_reproject``, each change named after its placed class: each row
  keeps its own operand copy behind a clock gate of its own (operand to
  product), the products are three 16x4 slices (coefficient to product),
  the sum loads its start value in stage 0 (stage and settings to the sum),
  with the bias in it (bias to queue), the depth waits a register and is
  multiplied last (``head`` to operand), the crossbar record loads through a
  clock gate and the queue counts are differences of event counters
  (``xbar_out_ready`` to the output register and counts). Run beside the
  released unit on random passes with back pressure and resets, every port
  agrees in every cycle (``make GRADE=1150 grade-lockstep``, 8 seeds, about
  950,000 cycles, 0 mismatches; a copy with one rounding constant changed
  fails with 8,816 mismatches). The Icarus compile of the four-state
  simulation refused indexed loop variables in three places, which were
  written as generate loops; the lockstep run above is on that final file.

Grade runs
~~~~~~~~~~

========================== ====== ============================ ======== ========= ======== =======
run                        level  RTL                          WNS (ps) TNS (ps)  cells    SLVT
========================== ====== ============================ ======== ========= ======== =======
``slice-place-g1150-2``    slice  grade ``slice_reproject``    +45.1    0         19,562   24.0%
``slice-place-g1150-3``    slice  the same, with the grade's   +45.1    0         19,562   23.8%
                                  slice set and chain loops
``slice-place-g1150-4``    slice  the final reprojection file  +47.0    0         19,679   21.2%
``engine-place-g1150-3``   engine the grade's spine units      +19.5    0         12,597   12.5%
``flat-placed-g1150-2``    both   the grade's units            +42.8    0         91,313   20.0%
========================== ====== ============================ ======== ========= ======== =======

``slice-place-g1150-2`` and ``-3`` give the same netlist; the SLVT figure of
``-2`` is placed timing's own count, that of ``-3`` the cell count's.
``slice-place-g1150-4`` is the committed reprojection, with the loops of the
four-state simulation's rewrite; synthesis maps it differently (19,568
cells, 2,522 um2, SLVT 26.7% at synthesis, against 19,433 cells and 2,505
um2 before). At 54% of 2,522 um2 the grade's core would be 16,196 um2,
0.3% over the released 16,150 um2, or 0.24 um wider; the outline is set
from the frozen grade RTL's synthesis at its freeze. The engine's spine
synthesizes to 12,231 cells and 1,861 um2; its placement after the last
reprojection change (``make flat-placed`` placed it again, since the slice's
RTL is among its inputs) gives the same figures as ``engine-place-g1150-3``.

``flat-placed-g1150-2`` (``slice-place-g1150-4`` and the engine's placement,
``make GRADE=1150 flat-placed``): ``func`` at SS +42.8 ps, its worst path in
the spine's query front end (the ``steps`` computation into the broadcast
register), ``shift`` at SS +688.8 ps, hold on placement +10.1 ps. Its
annotation check fails again, on 266 port and clock drivers without an
estimate. Every failing class of
the trial passes on placement; the worst slice endpoints are now the
operand to a partial product (+45.1 ps) and ``xbar_out_ready`` to the
retired count (+50.7 ps), and the scan outputs pass with 52.8 ps or more.

The placed pictures of both grade levels, ``doc/images/g1150_slice_placed.png``
and ``doc/images/g1150_engine_placed.png``, are drawn by ``make GRADE=1150
pictures`` from ``slice-place-g1150-4`` and the engine's last placement.

Slice constraint set
~~~~~~~~~~~~~~~~~~~~

The grade's slice set comes from the placed contexts of the grade's engine
(``scripts/placed_contexts.tcl``, table in the constraints document,
section "The grade's slice budgets"). The trial slice ran with a first
guess (the released set with ``xbar_in_ready`` at 640 ps and the scan
ports changed). ``slice-place-g1150-2`` to ``-4`` ran with the set from
``engine-place-g1150-2``. The engine's later placement asked more on three
interfaces (depth inputs 505 ps, pass-control inputs 395 / -5 ps, ring
outputs -55 ps), and the committed set takes those; no slice run has used
it yet.

Released layouts at 869 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement reads clocks and wires more kindly than sign-off, so the
released routed levels of ``release-8`` (``slice-final-11`` and
``engine-eco-6`` with their extraction) were timed again at SS with the
grade's constraints (``scripts/level_classes.tcl``, run ``released-869``).
The engine passes with +4.2 ps. The slice fails in five classes:

============================================= ========= ==========
class                                         endpoints worst (ps)
============================================= ========= ==========
``scan_in`` to ``u_query_surface``            3         -109.9
``xbar_out_ready`` to ``u_reproject``         35        -58.7
``u_reproject`` to ``u_reproject``            60        -56.1
``query_valid`` to ``u_query_surface``        19        -36.7
``u_ring_node`` to ``scan_out``               2         -21.9
============================================= ========= ==========

The grade changes four of them: the scan inputs lose their hold buffers
with ``-min`` 0, the reprojection and its ready paths are rebuilt, and the
chains end at their ports. The query input class passes placement by
101 ps on the grade's slice and is left to the flow at 869 ps; the first
full pass decides whether it needs an RTL change.

Bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the grade's units (``make GRADE=1150 slice-bench engine-bench``, run
``bench-g1150-3``): lock, design, bench 16 of 16 and coverage pass at both
levels; mutants pass both bars with the three survivors of the released
RTL on the same lines (``runs/mutants.rst``): ``markers_due`` in
``slice_reproject``, ``count_last`` in ``slice_compare`` and
``request_armed`` in ``spine_pass_control``. The bench is locked, so no
stimulus was added. These runs compiled the reprojection before its
generate-loop rewrite; CI runs them on the committed file. The four-state
simulation passes on the grade's RTL (``make GRADE=1150 xsim``, three
runs).

The released 1.06 GHz netlists
------------------------------

At commit ``588e97f`` a clean clone built the released synthesis of both
levels (``make slice-synth`` and ``make ENGINE_AFTER= engine-synth`` with
release-8's slice views, run ``relchk-12``): both ``1_2_yosys.v`` files are
byte for byte release-8's (sha256 ``6757b6d0...`` for the slice and
``31c5d66f...`` for the engine).
