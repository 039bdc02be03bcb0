Timing constraints
==================

The engine is timed in two modes at both levels: ``func``, with ``core_clk``
at 943 ps and ``ring_clk`` at 4 ns, and ``shift``, with both clocks at 10 ns.
Each level has one SDC file for each mode in ``constraints/``, and all four
source ``constraints/oqe_common.sdc`` for what they share. Times are in ps and
loads in fF, the units of the ASAP7 libraries.

=================== ========================== =====================================
mode                clocks                     case analysis
=================== ========================== =====================================
``func``            ``core_clk`` 943 ps,       ``scan_enable`` = 0, ``test_mode`` = 0
                    ``ring_clk`` 4000 ps,
                    asynchronous
``shift``           both 10000 ps,             ``scan_enable`` = 1, ``test_mode`` = 1
                    asynchronous
=================== ========================== =====================================

Common settings
---------------

- Uncertainty 30 ps for setup and 8 ps for hold on every clock.
- Derates of 5% early and late on cell and net delays. ``fakeram7_64x256``
  has a typical view only, so its cell delays take 10% each way.
- Every input is driven by ``BUFx2_ASAP7_75t_R``, the clock inputs by
  ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.
- Port budgets count from the mean clock arrival at the registers, through
  ``at_mean_arrival`` of the sign-off Tcl. Before the clock tree it gives a
  plain ``-clock``; once ``::clock_tree_built`` is set it adds the reference
  pin nearest the mean. The flow sets ``::clock_tree_built`` and sources the
  SDC again between clock tree synthesis and timing repair, and the SDC then
  propagates its clocks itself.
- The flow writes the slice's timing views with ``::skip_port_drivers`` set,
  because ``write_timing_model`` folds the port driver into every arc. Every
  other reading of the SDC keeps the drivers.

Constraints in the flow
-----------------------

The flow reads the ``func`` SDC. After clock tree synthesis its hook sets
``::clock_tree_built``, reads the ``func`` SDC again and repairs setup and
hold, then reads the ``shift`` SDC and repairs hold alone, so that the scan
paths between neighbouring flops, which ``func`` holds off by case analysis,
get their hold buffers; it ends on the ``func`` SDC, which the later stages
keep (``scripts/post_cts.tcl``). Hold repair keeps a margin of 10 ps.

Exceptions
----------

Every exception has its reason beside it in the SDC. None lies between
registers of one clock.

- ``core_clk`` to ``ring_clk`` and back: ``set_max_delay 943
  -ignore_clock_latency`` with ``set_false_path -hold``, both modes, both
  levels. Only the two-flop synchronizer levels (hold frozen, settings loaded,
  start request, start acknowledge) and the frozen hold set cross. One core
  period keeps a level and the data that it qualifies within one cycle of
  either clock, well inside the two synchronizer stages and the load handshake
  that follow. No clock groups and no full false paths are used.
- ``core_rst_n`` and ``ring_rst_n`` at the engine: ``set_max_delay
  -ignore_clock_latency`` from the ports, with ``set_false_path -hold``. They
  are asynchronous. In ``func`` they reach only the reset synchronizers and
  the bound is 943 ps. In ``shift`` ``test_mode`` also passes them to the
  reset registers, and ``core_rst_n`` to the readies that fall with it; the
  tester moves them only with the clocks stopped, so the bound is one shift
  period, 10000 ps. (The first flat run found ``core_rst_n`` to
  ``depth_ready`` 2.6 ns over a 943 ps bound against the 3 ns output budget.)
- ``slice_id`` at the slice: ``set_max_delay 3772 -ignore_clock_latency``
  with ``set_false_path -hold``. It is tied at the engine, so the assembled
  design sees constants and no path. It feeds deep query and reprojection
  logic without a register, so it is bounded to the shortest core reset (four
  cycles), during which it has to settle.
- None on the scan ports. In ``func`` they take the default budgets of the
  specification's limits (425 ps in, 375 ps out) against the clock of their
  chain, so the chains' ends are timed in both modes.

Engine port budgets
-------------------

These are the specification's limits, unchanged.

=============================================== ====== ======== ===========
ports                                           clock  func     shift
=============================================== ====== ======== ===========
``depth_valid``, ``depth_data``                 core   470 in   3000 in
``depth_ready``                                 core   375 out  3000 out
``query_valid``, ``query_data``,                core   425 in   3000 in
``result_ready``
``query_ready``, ``result_valid``,              core   375 out  3000 out
``result_data``
``ring_in_*``                                   ring   1600 in  3000 in
``ring_out_*``                                  ring   1600 out 3000 out
``scan_in``                                     chain  425 in   3000 in
``scan_out``                                    chain  375 out  3000 out
=============================================== ====== ======== ===========

Every ``-min`` is 0. Scan bits 0, 4, 8, 12 and 16 are ring chains and the
others core chains.

Slice budgets
-------------

The slice is placed four times and has one constraint set. Each interface
takes its ``-max`` from the context with the longest wire and the spine's
register clocked late, and its ``-min`` from the shortest wire with that
register clocked early. Depth wires are longest to the south pair and
shortest to the north pair; query, count and ring wires the reverse.

Figures
~~~~~~~

- Wire lengths come from the floorplan. The slice is 83.3 x 196.6 um with its
  pins in bands of the east edge: depth at 52 to 99% of the height, crossbar
  at 36 to 49%, pass control, ``core_rst_n`` and ``slice_id`` at 30 to 35%,
  ring at 22 to 29%, query and count at 3 to 21%, scan at the bottom. The
  north pair sits about 10 um above the south pair. The spine's depth
  register is at the north edge, its crossbar and pass control at mid height,
  and its query front end, window, reset registers and ring node at the south
  edge. Each run also crosses up to 15 um of the spine.
- Repeated wire: 1.0 ps/um at SS and 0.65 ps/um at FF (the 200 um case of the
  design review).
- Clock: the spine's register is within 50 ps of the slice's mean arrival,
  late or early. That is half the 100 ps skew allowed across both levels,
  with the top tree balanced to the slices' mean.
- Registers: clock to output 80 ps at SS and 25 ps at FF, setup 40 ps at SS,
  hold 15 ps at FF. The ASAP7 flip-flops give about 65, 29, 30 and 8 to 12 ps
  into light loads; the figures leave room for the heavier loads at the edge.

Then, with L the wire length in um:

- input ``-max`` = 50 + 80 + 1.0 L(longest)
- input ``-min`` = -50 + 25 + 0.65 L(shortest)
- output ``-max`` = 1.0 L(longest) + 40 + 50
- output ``-min`` = 0.65 L(shortest) - 15 - 50

Maxima are rounded up and minima down, to 5 or 10 ps. A negative ``-min``
means that the slice must hold its input, or its output, for that long past
its own mean clock edge. The ``-min`` values are for FF and are applied at
every corner, which is safe at SS.

Two interfaces do not follow the formulas. The crossbar readies are flip-flops
at the receiver, but the sender uses each one in the cycle that it sees it.
``xbar_out_ready`` is an input to the sending slice and takes the ordinary
input budget, which leaves the slice 633 ps for its own logic. ``xbar_in_ready``
goes to the crossbar in the spine, so the spine gets most of the cycle: 700 ps,
which leaves the slice 213 ps from its clock to the pin and the spine 465 ps of
logic after its wire, setup and clock margin. The ring keeps the engine's
1.6 ns split of the 4 ns cycle, far more than its longest run (225 um, 355 ps
in and 315 ps out) needs.

The slice does not model the top tree's latency to its clock pins. Its
budgets count from its own mean register arrival, which already includes that
latency, so they hold in every context while the spine's registers stay within
50 ps of each slice's mean. The 595 ps insertion limit is shared between the
top tree up to the slice pin and the slice's own tree, and is checked outside
the SDC.

Input transition
~~~~~~~~~~~~~~~~

The budgets above are arrivals at the slice's pins. What the slice's logic
behind a pin takes also grows with the transition that the engine's wire
delivers there, and the slice's timing views are scalars that hold for one
transition only. Every data input of the slice therefore has a transition
limit of **150 ps** at each corner, which the engine has to meet at the pin
(the clock pins keep the clock tree's own limits):

- The views of the slice carry it as each data input pin's ``max_transition``, so
  the engine's repair buffers every wire that would exceed it and the
  engine's sign-off checks it with the other slew limits.
- The views' setup arcs are written with 150 ps at every data input and their
  hold arcs with a sharp edge, so any transition within the limit is covered
  both ways (``scripts/write_abstract.tcl``).

Slack that the slice's inputs lose against a sharp edge, by transition at
every data input, at SS on the routed slice of ``slice-final-6`` with its
extraction and its own functional constraint set, driving cells left out
(run ``slice-input-transition-1``, ``make input-transition-probe``), worst
over all 318 timed inputs and over those with under 300 ps of slack at a
sharp edge (every interface but the ring):

===================== ===== ===== ===== ===== =====
transition ps         50    100   150   200   300
===================== ===== ===== ===== ===== =====
all inputs            18.9  38.9  58.5  73.1  102.2
under 300 ps slack    18.0  33.7  53.7  70.1  101.3
===================== ===== ===== ===== ===== =====

At 150 ps the views ask at most 54 ps more of the engine than a sharp edge
would on any input but the ring's. Every input budget but the scan inputs'
had at least 71 ps left in flat timing (``flat-routed-2``); the scan inputs,
whose runs from the south edge to the north slices are the longest, are among
the wires that the limit makes the engine buffer. Before the limit the views
were written with a sharp edge and no limit: the engine delivered up to
730 ps at the depth inputs of the south slices and 302 ps at the north
slices' scan inputs, which its own timing read close to 100 ps too well (the
300 ps column) and its sign-off did not check (run ``flat-routed-2``, flat
timing record).

Budget table
~~~~~~~~~~~~

Budgets before revision, in ps, as the first pass of both levels was built
(runs ``slice-final-3`` and ``engine-final-2``). The revision follows in
section "Revision from flat timing".

=================================== ===== ======= ======== ===== ===== =========
interface                           dir   longest shortest -max  -min  shift -max
                                          um      um
=================================== ===== ======= ======== ===== ===== =========
``depth_valid``, ``depth_clear``,   in    310 S   15 N     440   -20   3000
``depth_index``, ``depth_tiles``
``depth_written``                   out   310 S   15 N     400   -60   3000
``query_*``                         in    265 N   10 S     400   -20   3000
``count_*``                         out   265 N   10 S     360   -60   3000
``xbar_in_valid``, ``xbar_in_data`` in    145     60       280   10    3000
``xbar_out_ready``                  in    145     60       280   10    3000
``xbar_out_*``                      out   145     60       240   -30   3000
``xbar_in_ready``                   out   145     60       700   -30   3000
``pass_load``, ``pass_start``       in    160     60       290   10    3000
``pass_hold_ready``, ``pass_done``  out   160     60       250   -30   3000
``core_rst_n``                      in    290 N   10       420   -20   3000
``ring_in_*``, ``ring_hold_clear``, in    225     30       1600  -10   3000
``ring_rst_n``
``ring_out_*``, ``ring_hold_busy``  out   225     30       1600  -50   3000
``scan_in``                         in    310 N   10 S     425   -50   3400
``scan_out``                        out   310 N   10 S     375   -50   3400
``slice_id``                        in    static  static   3772  none  3772
``scan_enable``, ``test_mode``      in    held    held     none  none  none
=================================== ===== ======= ======== ===== ===== =========

N and S mark the north and south pairs. ``slice_id`` is only bounded, and
``scan_enable`` and ``test_mode`` are held by case analysis in both modes. The crossbar and pass-control wires
differ little between the pairs. ``core_rst_n`` and ``ring_rst_n`` at the
slice are synchronous: each comes from a spine register and is registered once
more at the slice edge, so they take ordinary input budgets. Scan chain 0 is
timed against ``ring_clk`` and chains 1 to 3 against ``core_clk``. In ``shift``
the scan ports come straight from the engine's ports, whose own 3000 ps sits
ahead of the 310 um run and the 50 ps of clock. In ``func`` the first set gave the
slice's scan ports the engine's default budgets; the engine's functional
constraints time its scan ports with those defaults, so a chain's entry into a
slice is timed in ``func`` too (see the revision below). The shift
``-min`` of every interface but the scan inputs equals its ``func`` one,
since the wires and the tree are the same in both modes.

Scan ports
~~~~~~~~~~

The engine's scan ports ``scan_in[0..15]`` go straight to the slices' scan
pins, and the slices' ``scan_out`` pins straight to the engine's ports. In
``shift`` the engine gives its scan inputs ``-min 0`` against its own mean
register clock. The slice's scan inputs take the earliest arrival that this
delivers at the slice's pins, counted from the slice's mean register clock
in each placement, at FF:

============== ========================================== ======== =========
figure         source                                     core     ring
============== ========================================== ======== =========
flat timing    ``flat-routed-1``, ``shift`` at FF         +14.9 SW +6.4 SE
engine layout  ``engine-final-2`` with the slice views    +6.7 SE  +2.1 SE
               of ``slice-final-3``
budget         rounded down                               0        0
============== ========================================== ======== =========

The engine-layout row is the earliest data at the pins of ``u_slice_se``
(273.9 ps for the core chains, 200.0 ps for the ring chain) less the early
clock at its ``core_clk`` and ``ring_clk`` pins (140.9 and 92.4 ps) and the
slice's own mean arrival at FF (126.3 and 105.5 ps, ``slice-final-3``). It
counts the clock pin early and the slice tree at its mean, so it sits a few
ps below the flat figure. The south pair is earliest because its pins are
nearest the engine's scan ports. The ``-max`` stays at 3400 ps, above what
the engine delivers (3192.6 ps at NE for the core chains, 3169.3 ps at NW
for the ring chain). The scan outputs keep ``-min -50`` and ``-max 3400``,
which ask more than the engine does (the flat timing asks +14.2 and +33.4 ps
and at most 3222.0 ps).

In ``func`` the scan ports are timed with the budgets of the revision below
(620 ps and -50 ps in, 600 ps and -50 ps out), and every ``SI`` pin is timed
as data. ``scan_enable`` at 0 by case analysis does not remove the ``SI``
checks, because the ASAP7 ``SDFH`` cells carry setup and hold arcs on ``SI``
without a condition. The links between flops need no exception once the
chains follow the clock leaves (specification, section "Test"): they meet
hold at both corners without buffers. The scan inputs do not. Their ``func``
``-min`` of -50 ps asks each chain's first flop for some 60 ps of hold at FF,
which the repair meets with about five buffers in front of it, and these sit
in the 620 ps setup path (+20.3 ps on the clock-tree database of
``scan-order-1``). No exception is used: a hold false path to the ``SI``
pins would also take the hold check off a clocked port. Giving the ``func``
scan inputs the ``-min`` that the engine delivers, as ``shift`` does, would
remove those buffers.

Revision from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The set was revised once, from the first routed flat timing of both levels
with extracted parasitics (run ``flat-routed-1``: the engine of
``engine-final-2`` and the slice of ``slice-final-3``, each with its flow's
extraction; ``make flat-timing flat-budgets``, records in the flat timing
record). For each interface the flat timing gives what the worst of the four
placed slices asks of the set: the arrival at an input, or the output delay
that the required time at an output amounts to, counted from that slice's
mean register clock as the budgets are.

Rule: where a placement asks more than the first estimate (a later input, an
earlier required output, an earlier hold edge), the budget takes the asked
figure, maxima rounded up and minima down to 5 ps. Where the estimate asked
more than any placement, it stands, so that the spine keeps the margin that
the first budgets gave it. The shift mode takes the same ``-min`` values; its
``-max`` budgets were all met with over 178 ps to spare and stand.

Times in ps. "Asked" is the worst placement's figure in ``flat-routed-1``.
The last two columns come from the flat run of the delivered layout
(``flat-routed-23``: ``engine-lkg-12`` with ``slice-lkg-5``, both of the
release run ``release-11`` of release 1.3, all in ``func``): the worst of
the four placements against ``-max`` (at SS) and against ``-min`` (at SS
or FF), with the placement, and the worst instance's flat slack through
the interface, setup at SS and hold at FF. ``make flat-budgets`` checks
both modes at both corners and fails on any placement over budget. In that
run it passes all 64 checks.

=================== ==== ================ ================ =============== ======================= ================
interface           dir  before -max/-min asked -max/-min  after -max/-min worst -max / -min       flat setup/hold
=================== ==== ================ ================ =============== ======================= ================
depth               in   440 / -20        472.9 / -24.4    **475 / -25**   469.6 SE / +3.0 NE      +177.6 / +61.7
``depth_written``   out  400 / -60        193.3 / +35.3    400 / -60       185.9 SW / +35.8 NE     +442.5 / +110.2
query               in   400 / -20        455.9 / +67.2    **460** / -20   456.6 NE / +5.5 SW      +138.7 / +66.5
count               out  360 / -60        238.7 / -54.6    360 / -60       293.9 NE / +2.1 NW      +377.3 / +57.7
crossbar            in   280 / +10        453.4 / -14.1    **455 / -15**   397.1 SE / +23.8 NW     +237.2 / +82.1
crossbar            out  240 / -30        308.8 / -8.1     **310** / -30   306.1 SE / +11.8 NW     +344.6 / +45.7
``xbar_in_ready``   out  700 / -30        598.7 / +77.0    700 / -30       643.9 SE / +60.2 NE     +73.4 / +100.2
pass control        in   290 / +10        336.8 / +46.8    **340** / +10   337.7 NW / +16.0 SW     +419.0 / +51.2
pass control        out  250 / -30        136.9 / -14.1    250 / -30       97.5 NW / +1.0 NE       +576.5 / +30.3
ring                in   1600 / -10       468.1 / +39.1    1600 / -10      560.9 SE / +46.9 SE     +2912.1 / +79.8
ring                out  1600 / -50       730.2 / -13.6    1600 / -50      829.1 NE / -19.2 SE     +2912.1 / +53.3
``core_rst_n``      in   420 / -20        378.5 / +86.5    420 / -20       400.2 NW / +21.3 SW     +291.3 / +90.9
scan, core chains   in   425 / -50        617.6 / +14.9    **620** / -50   601.0 NW / +18.8 SW     +20.1 / +79.6
scan, ring chain    in   425 / -50        594.3 / +6.4     **595** / -50   586.9 NE / +21.1 SE     +20.1 / +79.6
scan, core chains   out  375 / -50        596.3 / +14.2    **600** / -50   588.8 NE / +41.3 SE     +82.6 / +90.7
scan, ring chain    out  375 / -50        597.0 / +33.4    **600** / -50   595.6 NE / +35.6 SE     +82.6 / +90.7
=================== ==== ================ ================ =============== ======================= ================

Bold figures changed, or miss. Crossbar inputs include ``xbar_out_ready``;
depth inputs are ``depth_valid``, ``depth_clear``, ``depth_index`` and
``depth_tiles``. ``slice_id``, ``scan_enable`` and ``test_mode`` are
unchanged. The scan figures of the ``func`` mode come from the engine's
functional constraints, which give its scan ports the default budgets. In
``flat-routed-1`` the slice's chain inputs took them through about 500 ps of
hold buffers and missed by 174.2 ps, and the crossbar inputs' hold missed by
7.9 ps. Both levels are now built against the revised set. In
``flat-routed-2`` the functional scan inputs of the north slices still
missed, by 8.8 ps, over about 206 um of wire from the engine's south edge.
The set was not revised again. Where the engine's scan runs later asked
more of the scan interfaces, the engine's scan port ECO brings every
placement within the set (scan port ECO record).

In release 1.3 the least margin is 2.3 ps, at ``u_slice_nw``'s pass-control
input against its ``-max`` at SS, followed by the query inputs (3.4 ps at
``u_slice_ne``) and the crossbar outputs (3.9 ps at ``u_slice_se``). In
``shift`` the scan inputs' worst is +17.0 ps (``u_slice_sw``, core chains,
at FF) against their ``-min`` of 0, and the ring outputs read -19.2 ps
(``u_slice_se``, at SS) against -50.

What was checked
~~~~~~~~~~~~~~~~

Early sign-off runs (``signoff run --early``) on a quick synthesis of each
level, with scan flops swapped in and the chains stitched by the flow's
scripts at arbitrary locations, pass the ``sdc``, ``constrained`` and
``exceptions`` checks in both modes at all three corners. The engine was run
both with the slice as an unbuilt block and with timing views written from the
synthesized slice. The crossings check passes on the slice's netlist. On the
engine's it passes except where that trial stitching ended the spine's ring
chain on the first stage of a synchronizer. These runs had ideal clocks and
no wires, so they say nothing of slack.

Speed grade at 1.15 GHz
-----------------------

The grade has a constraint set of its own in ``constraints/g1150/``, selected
by ``make GRADE=1150``. It is the released set with ``core_clk`` at 869 ps
and these changes:

- The core-to-ring and ring-to-core bounds and the engine's reset-port bound
  in ``func`` are one core period, 869 ps. ``slice_id`` is bounded to four
  core cycles, 3476 ps.
- The engine's port budgets are the grade's limits, 869/943 of the released
  ones rounded up: 434 ps for the depth inputs, 392 ps for the query inputs,
  ``result_ready`` and the scan inputs, 346 ps for every output. The ring
  ports and the ``shift`` budgets are unchanged.
- The slice's set is derived again, below.

The grade's slice budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The arrivals at the slice's inputs and the required times at its outputs do
not scale with the period: they are set by the spine's registers and the
wires across the spine strip, which the grade keeps. We take them from the
grade's placed engine with ideal clocks and placement parasitics, at the
four slice placements (``make timing``'s session with
``scripts/placed_contexts.tcl``, run ``engine-place-g1150-r2``, the released
slice's views). An input asks its latest arrival for ``-max`` and its
earliest for ``-min``. An output asks the period less the engine's
uncertainty and the required time at the pin for ``-max``, and the hold
requirement at the pin less the hold uncertainty for ``-min``. The budget
adds the clock term of the skew budget, the spine's register up to 50 ps
late or early against the slice's mean (specification, section "Core clock
tree and skew budget"), maxima rounded up and minima down to 5 ps.

Placement reads wires and clocks more kindly than the routed layout. The
released set's first routed flat timing asked up to 200 ps more on the
crossbar (``flat-routed-1``), so where the released set asks more of an
interface, its budget stands. The exceptions are the scan inputs, whose
``-min`` is the engine's own arrival as in ``shift`` (0 ps, the released
``shift`` derivation on the same floorplan), and ``xbar_in_ready``.
``xbar_in_ready`` is a flip-flop at the slice's edge, and the released
split of 700 ps would leave it 139 ps at 869 ps; the grade takes 640 ps,
which leaves the slice 199 ps and the spine 590 ps after the pin, against
the 598.7 ps that ``flat-routed-1`` asked at the released layout.

Times in ps, worst of the four placements with the placement named, from
two placements of the grade's spine (``engine-place-g1150-2`` and the one
that ``flat-placed-g1150-2`` read, the same RTL with the slice's netlist
changed between them). They differ by up to 88 ps on the pass-control
inputs, so the budget takes the worse of the two; "placed + clock" is that
worse figure with the clock term. The grade's set is revised once from its
first routed flat timing.

=================== ==== ================ ================ ================ ================ ================
interface           dir  released set     placed asked 2   placed asked 4   placed + clock   grade's set
=================== ==== ================ ================ ================ ================ ================
depth               in   475 / -25        443.3 SE / 41.8  451.2 SW / 39.9  505 / -15        **505** / -25
``depth_written``   out  400 / -60        273.8 NW / 15.8  192.1 NW / 14.2  325 / -40        400 / -60
query               in   460 / -20        404.3 NW / 39.4  398.0 NE / 44.3  455 / -15        460 / -20
count               out  360 / -60        248.4 NE / -1.8  253.8 NE / -2.3  305 / -55        360 / -60
crossbar            in   455 / -15        250.7 SW / 66.2  249.0 SE / 61.9  305 / 10         455 / -15
crossbar            out  310 / -30        228.8 SE / 27.2  238.2 SE / 29.3  290 / -25        310 / -30
``xbar_in_ready``   out  700 / -30        388.1 SE / 65.3  395.6 SE / 57.5  450 / 5          **640** / -30
pass control        in   340 / +10        256.1 SW / 77.1  343.9 SW / 47.8  395 / -5         **395 / -5**
pass control        out  250 / -30        83.4 NW / -0.9   122.4 NE / -1.7  175 / -55        250 / **-55**
ring                in   1600 / -10       380.6 SE / 25.9  375.2 SE / 25.9  435 / -25        1600 / **-25**
ring                out  1600 / -50       582.3 NE / 0.1   575.1 NE / -0.1  635 / -55        1600 / **-55**
``core_rst_n``      in   420 / -20        308.3 NE / 62.5  348.3 NW / 54.0  400 / 0          420 / -20
scan                in   620 / -50        620.1 NE / 13.0  612.6 NW / 13.1  675 / -40        **675 / 0**
scan                out  600 / -50        608.3 NW / 16.1  593.4 NW / 16.2  660 / -35        **660** / -50
=================== ==== ================ ================ ================ ================ ================

Bold figures differ from the released set. The pass-control inputs take
the placed 395 / -5 ps. The pass-control outputs, the ring inputs and the
ring outputs take the placed ``-min`` of -55, -25 and -55 ps, below the
released -30, -10 and -50 ps. The ring keeps the engine's 1.6 ns split for
``-max``. Scan chain 0 runs on ``ring_clk`` and shares the core chains'
budgets. The ``shift`` budgets are the released ones, with the same ``-min``
figures as ``func``.

The scan ports take the full clock term of 50 ps, although they meet the
engine's ports and no spine register: the engine's budgets count from the
spine's mean arrival, which sits inside the slices' window but is not
measured against each slice's mean until the first routed flat timing. The
scan output's 660 ps leaves the chain's last flop 179 ps to the pin, so
each chain of the grade comes back to its own ports (specification, section
"Speed grade at 1.15 GHz"). On the grade's placed slice the scan outputs
pass with 52.8 ps or more (``slice-place-g1150-3``).
