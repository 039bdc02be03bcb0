Occlusion query engine: specification
=====================================

The occlusion query engine culls objects for a tile-based mobile GPU. It keeps
a conservative depth image of the screen, rebuilt at each frame start by
reprojecting the previous frame's resolved depth into the new view, and answers
occlusion queries against it at one query per core cycle. It is built in ASAP7
at 1.06 GHz (943 ps) as two levels: the top level ``oqe_engine``, which holds
the spine, and the hardened partition ``oqe_slice``, placed four times.

The ports, registers and the outcome of colliding requests are in the interface
specification (``doc/interface.rst``). This document gives the data
organization, the arithmetic, the operation of each unit, clocks and resets,
and the floorplan. The reference model in ``model/oqe_model.py`` follows it.

Data organization
-----------------

We keep the screen, up to 2048x1024 pixels, as 16x16-pixel tiles: 128 tile
columns and 64 tile rows. Each tile holds a 12-bit maximum depth, rounded toward
far (0 is the near plane, 4095 the far plane), and four quadrant coverage bits.
A quadrant is 8x8 pixels. Coverage bit ``2*v + u`` belongs to the quadrant at
column ``u`` and row ``v`` of the tile (bit 0 top left, bit 3 bottom right). A
tile with any coverage bit clear reads as depth 4095.

A block is 4x4 tiles (64x64 pixels): 32 block columns and 16 block rows.

- Block ``(bx, by)`` belongs to slice ``s = 2*by[0] + bx[0]``: slice 0 is NW
  (instance ``u_slice_nw``), 1 is NE, 2 is SW and 3 is SE.
- Its local index in that slice is ``{by[3:1], bx[4:1]}`` (7 bits). We call
  ``bx[4:1]`` the local block column ``c`` (0 to 15) and ``by[3:1]`` the local
  block row (0 to 7).
- Each surface of a slice is two SRAMs of 64 words of 256 bits. A block is
  stored in SRAM ``c[0]`` at word ``{by[3:1], c[3:1]}``. Local columns ``c`` and
  ``c+1`` always sit in different SRAMs, so one cycle reads any two
  neighbouring local blocks.
- Tile ``i = 4*ty + tx`` of a block (``tx``, ``ty`` the tile's column and row
  in the block, raster order).

Each slice holds two surfaces:

======== ================================= ========================================
surface  written by                        word layout (tile ``i``)
======== ================================= ========================================
resolve  the depth stream, one block a     bits ``[12*i +: 12]`` depth; bits
         write                             ``[255:192]`` are written as zero
query    the merge                         bits ``[16*i +: 12]`` depth,
                                           ``[16*i+12 +: 4]`` coverage
======== ================================= ========================================

Per-block state in flip-flops, 128 bits of each kind in every slice:

- *written* bit of each resolve block: set by a depth write to the block, all
  cleared by a core reset and by the first depth block accepted after a pass
  (see `Depth stream`_). A pass reads written blocks only and leaves the bits as
  they are.
- *cleared* bit of each query block: set for every block by a core reset and at
  the start of each pass, cleared by the first merge write to the block. A
  cleared block reads as depth 0 with no coverage, so every one of its tiles
  reads as 4095. Before the first pass every tile passes.

Settings
--------

The settings are written over the register ring into a working set in each
slice's ring node. A frame start copies the working set into a hold set, and
the core copies the hold set at the start of the pass. The pass and the queries
after it use the core copy. The core copy has the reset values below from a
core reset until the first pass loads it.

============== ======= ======================================= ==============
setting        bits    format                                  reset value
============== ======= ======================================= ==============
``m00..m23``   16 each signed, row-major 3x4 matrix.            identity:
                       Columns 0 to 2 in units of 1/4096;       ``m00 = m11 =
                       column 3 (``m03``, ``m13``, ``m23``) in  m22 = 0x1000``,
                       whole pixels or depth units              others 0
``bias``       16      signed depth units added after rounding  0
``width``      8       screen width in tiles, 1 to 128          128
``height``     7       screen height in tiles, 1 to 64          64
============== ======= ======================================= ==============

A tile is on the screen when its column is below ``width`` and its row below
``height``. A ``width`` of 0 or above 128, or a ``height`` of 0 or above 64, is
not supported; the engine then treats every tile as off the screen for a value
of 0 and compares the stored bits for larger values.

Reprojection arithmetic
-----------------------

At a pass, every slice transforms each tile of each written resolve block. Tile
``(tx, ty)`` in screen tiles with resolve depth ``d``:

- A tile with ``d = 4095`` is skipped. It lies on the far plane, so it can
  never hide anything.
- ``px = 16*tx``, ``py = 16*ty`` (the tile's top-left pixel), ``pz = d``.
- ``X = m00*px + m01*py + m02*pz + 4096*m03``, and ``Y`` and ``Z`` alike with
  rows 1 and 2. Every term is an exact signed integer; the sums fit in 32 bits.
- ``qx = (X + 16384) >>> 15`` and ``qy = (Y + 16384) >>> 15`` (arithmetic
  shift, so floor). This is the new top-left corner in 8-pixel quadrant units,
  rounded to the nearest quadrant grid line, ties upward.
- ``z = ((Z + 4095) >>> 12) + bias``, clamped to 0 and 4095. The division by
  4096 rounds toward far.
- The new tile covers the 2x2 quadrants ``qx`` to ``qx+1`` and ``qy`` to
  ``qy+1`` at depth ``z``. A quadrant ``(u, v)`` is on the screen when
  ``0 <= u < 2*width`` and ``0 <= v < 2*height``; quadrants off the screen are
  dropped.

The identity matrix maps each tile onto itself with its own depth.

Approximation: the transformed tile keeps its size and only its top-left
corner is transformed, so scaling and rotation are not followed within the
tile. The corner is rounded to the 8-pixel grid, so coverage can be displaced
by up to 4 pixels in each axis. Near an edge of the reprojected depth this can
mark a quadrant covered that the true footprint covers only in part, and a
query there can be culled wrongly by up to 4 pixels. The ``bias`` moves the
new depth toward far to cover the slope that the corner transform ignores. The
engine is exact to this arithmetic; the model computes the same.

Updates
~~~~~~~

A slice takes its written blocks in ascending local index and the tiles of a
block in raster order. The four quadrants of one transformed tile fall into
one, two or four blocks.
For each block ``(bx, by) = (u >> 3, v >> 3)`` that holds at least one of its
on-screen quadrants, the slice sends one update to the slice that owns the
block. Updates of one tile leave in the order of their blocks: top left, top
right, bottom left, bottom right. An update carries:

- the local block index in the destination slice,
- the offsets ``ox = qx - 8*bx`` and ``oy = qy - 8*by`` (each -1 to 7),
- a mask of the square's quadrants that lie in this block and on the screen:
  bit 0 is ``(qx, qy)``, bit 1 ``(qx+1, qy)``, bit 2 ``(qx, qy+1)``, bit 3
  ``(qx+1, qy+1)``,
- the depth ``z``.

The record is in the interface specification. After its last update each slice
sends one end marker to each of the four slices.

Merge
~~~~~

The owner max-merges each update into its query surface. For each mask bit
``k`` set, the quadrant ``(ox + k[0], oy + k[1])`` of the block is tile
``((ox+k[0]) >> 1, (oy+k[1]) >> 1)``, coverage bit
``2*((oy+k[1]) & 1) + ((ox+k[0]) & 1)``. For each tile that the update touches:

- the old tile is the stored one, or depth 0 and no coverage if the block is
  still cleared,
- the new depth is ``max(old depth, z)``,
- the new coverage is the old coverage OR the update's bits.

Tiles that the update does not touch keep their value as read, and the block's
cleared bit is cleared by the write. The first merge into a cleared block
therefore writes the whole word, with depth 0 and no coverage in every tile that
it does not touch. The result does not depend on the order of
the updates, so the order across sources is free.

Query compare
~~~~~~~~~~~~~

A query carries a tile rectangle ``x0..x1``, ``y0..y1`` (inclusive) and the
object's nearest depth ``q``. A tile passes when it lies inside the rectangle
and on the screen, and ``q`` is at most its depth (4095 if any quadrant is
uncovered or the block is cleared). The result is the number of passing tiles
(0 to 8192). A rectangle with ``x0 > x1`` or ``y0 > y1`` is empty and gives 0.

Query iteration and COMPARE_TILES
---------------------------------

``COMPARE_TILES`` is the number of tiles that one slice compares in a cycle. It
is a constant of the package ``oqe_pkg`` and sets the window width
``W = COMPARE_TILES / 4`` tile columns by four tile rows. The legal values are
16, 20 and 32. A window of six or seven columns can span three local blocks, and
the two SRAMs of a surface give two blocks a cycle, so 24 and 28 would need the
block-pair iteration of 32 and could give no more throughput than 20.

Every slice and the spine step through a query in the same number of cycles, so
the slices need no back pressure and return their counts in the same cycle.

For slice ``s`` with column parity ``p = s[0]`` and row parity ``r = s[1]``:

- The slice owns the tile columns ``x`` with ``x[2] = p``. Its own tiles of the
  rectangle form one run of *local tile columns* ``lx = 4*(x >> 3) + x[1:0]``,
  from ``lx0`` to ``lx1``. ``L(p)`` is the number of own columns in
  ``x0..x1``.
- Its own block rows are those of ``y0 >> 2`` to ``y1 >> 2`` with ``by[0] = r``.

The spine computes, with ``nby = (y1 >> 2) - (y0 >> 2) + 1``:

- ``rows = ceil(nby / 2)``,
- for ``W`` of 4 or 5: ``steps = max over p of ceil(L(p) / W)``,
- for ``W`` of 8: ``steps = max over p of ceil(nb(p) / 2)``, where ``nb(p)`` is
  the number of block columns of ``x0 >> 2`` to ``x1 >> 2`` with ``bx[0] = p``,
- ``rows`` and ``steps`` are 0 for an empty rectangle.

The query takes ``N = max(1, rows * steps)`` cycles, row by row and step by
step. In row ``j`` the slice reads its ``j``-th own block row, and in step
``k`` it compares the window of local tile columns starting at
``lx0 + k*W`` (``W`` of 4 or 5), or the block pair ``(lx0 >> 2) + 2k`` and the
next (``W`` of 8). A step or row beyond the slice's own range compares nothing.
A window spans at most two local blocks, ``c`` and ``c+1``; a block beyond
column 15 reads as no tiles.

=============== ============================ ================================
COMPARE_TILES   objects within 128x64 pixels  larger rectangles
=============== ============================ ================================
32              one cycle                    ``rows * ceil(nb/2)`` cycles
20              one cycle                    ``rows * ceil(L/5)`` cycles
16              up to two cycles (four-wide  ``rows * ceil(L/4)`` cycles
                own runs of five columns)
=============== ============================ ================================

An object within 128x64 pixels spans at most 9x5 tiles, so at most five own
local tile columns and one own block row in each slice.

We build with ``COMPARE_TILES`` of 32, the value that the requirements plan.
It also gives the smallest slice, because at 20 and 16 the column select in
front of the comparators costs more than the comparators that it saves. A
full-screen query takes 64 cycles (104 at 20).

=============== ============================ ==========================
COMPARE_TILES   slice cells, placed           run
=============== ============================ ==========================
32              18,099                        ``slice-place-ct32``
20              19,566                        ``slice-place-ct20``
=============== ============================ ==========================

Both give one query a cycle for objects within 128x64 pixels. The placed
figures, and the runs that gave them, are in the run table.

Operation
---------

Depth stream
~~~~~~~~~~~~

The tile buffer sends one 201-bit block a cycle on a valid and ready handshake.
The spine registers it at the north edge, decodes the owner and sends the block
to it. The owner writes it into its resolve surface and sets the block's written
bit. A later block to the same address overwrites it.

The first block accepted after the end of a pass also clears every written bit
in all four slices, in the cycle of its own write, so that blocks of the old
frame that the new frame does not send are skipped by the next pass. A pass
leaves the bits unchanged, so a second pass without new depth reprojects the
same depth into the newer view.

Frame start and the pass
~~~~~~~~~~~~~~~~~~~~~~~~

1. The GPU writes the settings for the new frame and then sends a frame-start
   flit on the ring. The spine's ring node takes the flit at its entry stage.
   If the status register's *hold busy* bit is 1 in the cycle in which the
   flit enters, the flit is dropped and the drop counter counts it.
   Otherwise the flit travels the ring. As it passes each slice node, that node
   copies its working set into its hold set and freezes it.
2. At the spine's exit stage the flit raises the start request to the core.
3. The core sees the request through a synchronizer. If no pass is running, it
   closes both input ports: ``query_ready`` and ``depth_ready`` are low from
   the next cycle on, and the core acknowledges the start. The status register's
   start counter counts the acknowledgement, so the GPU can tell that every
   query and depth block it sends from then on belongs to the new frame.
4. Drain: queries and depth blocks accepted before the ports closed finish. The
   drain ends when every query sent to the slices has returned its counts and
   every depth block accepted has been written. Results already in the window
   keep leaving, and ``result_ready`` held low does not hold up the pass.
5. Load: when each slice reports its hold set frozen, the core tells the slices
   to copy their hold sets into their core copies. Each slice then releases
   its hold set through the ring-side handshake.
6. Pass: the core starts all four slices in one cycle. Each sets all its cleared
   bits, reprojects its written blocks, sends its updates through the crossbar
   and then its four end markers. A slice's merge is done when it has received
   four end markers and made its last write. The pass ends when all four are
   done.
7. If another start request is waiting, the core acknowledges it and runs its
   drain, load and pass at once, with the ports still closed. Otherwise it
   reopens both ports.

A frame start that arrives while a pass is running, after the hold sets of the
running pass have been released, is kept: its flit freezes the new settings and
its request waits at the core until the pass ends. This is the one-deep pending
start. The status register shows whether a hold set is still busy, and the GPU
sends its next frame start only when it is not.

Crossbar
~~~~~~~~

Each slice sends at most one update a cycle to the spine's 4x4 crossbar. Each
input keeps its updates in order, and each output has a round-robin arbiter
over the four inputs. An update to the sending slice itself also goes through
the crossbar. The order of a source's updates and end marker to one
destination is kept.

Merge rate
~~~~~~~~~~

A slice merges one update every two cycles. The merge reads the block in one
cycle and writes it two cycles later, and the next update's read falls between
them. When two updates in a row go to the same block, the second takes the
first's merged word instead of the SRAM's stale word (the bypass).

Queries
~~~~~~~

The spine accepts one query a cycle while its window has room, gives it the next
of 64 tags in draw order, computes ``rows`` and ``steps`` and broadcasts the
query to all four slices. It sends the next query ``N`` cycles later. Each slice
reads the blocks of each step from its query surface, compares, counts and
returns a 12-bit count for every query, zero included. The window sums the four
counts and issues 30-bit results in tag order.

Query latency
~~~~~~~~~~~~~

Latency counts from the cycle of the ``query_valid`` and ``query_ready``
handshake (cycle 0) to the first cycle in which ``result_valid`` is high for
that query, for the oldest query when the window is otherwise empty and
``result_ready`` is high. A register loaded at the end of cycle ``k`` drives
cycle ``k+1``. The limit is 14 cycles.

======= ================================================ ===========
cycle   stage                                            where
======= ================================================ ===========
0       handshake; port register loads                   spine south
1       tag, rows and steps; broadcast register loads    spine south
2       slice input register loads                       slice
3       window and SRAM addresses; SRAM read edge        slice
4       SRAM data register (512 bits, gated) loads       slice
5       compares and masks registered                    slice
6       popcount registered                              slice
7       accumulation; count output register loads        slice edge
8       count input register loads; window write         spine south
9       four-count sum for the oldest tag; result        spine south
        register loads
10      ``result_valid`` high                            spine south
11-14   spare                                            
======= ================================================ ===========

A repeater stage on a spine run costs two cycles, because the broadcast and the
count both cross it. The bench measures the figure
(``FIGURE query_latency_cycles``).

Ring
----

The register ring runs at 250 MHz on ``ring_clk``. A flit is 16 data bits with a
valid and a header bit. Every node registers the ring once, so a flit moves one
node a cycle. The order is: the engine's ``ring_in`` port, the spine's entry
stage, slices SW, NW, NE and SE, the spine's exit stage and ``ring_out``. The
ring has no back pressure.

================== ============================================================
header ``[15:14]`` command
================== ============================================================
``01``             write: the next data flit is written to address ``[7:0]``
``10``             read: the owner of address ``[7:0]`` replaces the next data
                   flit's bits with the register's value
``11``             frame start (no data flit)
``00``             no operation
================== ============================================================

Bits ``[13:8]`` of a header are zero. A node takes as the data of a command the
first data flit after the header; a data flit without a header before it is
passed on and ignored, so a command cut by a reset does nothing. Every header
replaces a command still waiting for its data. A frame start dropped at the
entry stage leaves the ring; one that reaches the exit stage goes on to
``ring_out``.

The core takes a start request only after it has seen the request low since its
last acknowledge and since any reset of either domain, so a level left high
across a reset never starts a pass. Hold busy stays set for one ring cycle after
a core reset ends, so a start admitted right after it reaches every slice with
its hold set free. Settings are
written into every slice's working set, and every slice answers a read of them
with its own working value. The register map is in the interface
specification.

Clocks and resets
-----------------

``core_clk`` (943 ps) and ``ring_clk`` (4 ns) are asynchronous. In the shift
mode both run at 10 ns. Only these signals cross between them, each as a level
through a two-flop synchronizer:

============================ =============== ==================================
signal                       direction       meaning
============================ =============== ==================================
hold frozen (each slice)     ring to core    a hold set is frozen (request)
settings loaded (each slice) core to ring    the core copy is loaded
                                             (acknowledge)
start request (spine)        ring to core    a frame start waits
start acknowledge (spine)    core to ring    the core has closed its ports for it
core in reset (spine)        core to ring    the core domain is in reset
ring in reset (spine)        ring to core    the ring domain is in reset
============================ =============== ==================================

The hold set crosses as held data. The slice copies it only while its
synchronized hold-frozen level is high and the spine's load pulse is present, and
the ring side does not change it until the acknowledge has come back.

Each request and acknowledge pair is four-phase, and all levels reset to idle.
A reset of one domain alone therefore reads as a withdrawn request, never as
an event.

Each reset port is asynchronous at the engine and synchronized once, in the
spine, by a two-flop reset synchronizer that asserts at once and releases on the
second clock edge. The spine registers it once more and sends it to its own
logic and to the slices, where it is registered once at the slice edge, so it
is equally deep everywhere. Every functional flop has a synchronous reset or
none, and every clock gate's enable includes its domain's reset. ``test_mode``
bypasses both reset synchronizers.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone:

- Both input ports are low while the core is in reset and for the cycles until
  the synchronized reset has released every stage. ``result_valid`` is low
  from the fourth ``core_clk`` edge after ``core_rst_n`` falls.
- Queries, depth blocks, counts, updates and results still in flight then are
  lost. Tags
  restart at 0. Every written bit is cleared and every cleared bit is set, so
  queries after the reset pass every on-screen tile until the next pass.
- A pass in progress is abandoned, and the core copies of the settings return
  to their reset values. The working sets keep theirs, so the next frame start
  copies them again.
- The ring side sees the core in reset from the first ``ring_clk`` edge after
  ``core_rst_n`` falls to the third after it rises, and releases every hold set
  meanwhile. A frame start in the ring during that time, or entering before
  the fifth ``ring_clk`` edge after ``core_rst_n`` rises, is dropped and
  counted. A start request already up is withdrawn and counted nowhere.

``ring_rst_n`` alone:

- Flits in the ring are lost, and flits at ``ring_in`` are dropped while the
  ring is in reset. The working sets return to their reset values and the hold
  sets are released. The status counters return to 0.
- The core sees the ring in reset and cancels every start whose settings it has
  not yet loaded: a drain or a load in progress stops and both ports reopen. A
  pass that has loaded its settings runs to its end. A start request that waits
  behind a running pass is withdrawn.

Both together: every unit returns to its reset state.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles (16 ns). Each reset
synchronizer holds its output asserted for two edges after the input releases,
and every stage behind it is registered, so these lengths reach every pipeline
and clock gate. The cross-domain copies assert at the first edge of the other
clock after the reset falls and release at its third edge after the reset
rises, which covers both handshake directions. The bench applies both at these
lengths.

At power-up each reset port falls, and the synchronizers assert on that edge.
The outputs are defined once a reset has been seen by three edges of its clock;
before that, registers behind the synchronizers hold their power-up values.

Test
~~~~

Both levels have full scan with ASAP7 ``SDFH`` flops. Chains are by clock
domain: each slice has one ``ring_clk`` chain and three ``core_clk`` chains,
and the spine one ``ring_clk`` chain and three ``core_clk`` chains, 20 in all
(see the interface specification). The reset synchronizers' flops are not on a
chain. Clock gates are ASAP7 ``ICG`` cells behind the wrapper ``clock_gate``,
with ``test_mode`` on the test enable. They gate the SRAM data registers, the
window entries, the merge and reprojection datapaths and the ring settings.
Each SRAM's clock is gated by its chip enable inside ``sram_64x256``.

The chains are stitched by location after placement and ordered again once
the clock tree is built (``scripts/scan_reorder.tcl``). Each chain then runs
through whole clock leaves, the flops of one leaf net in a row, nearest
first, and visits the leaves in a short route. It starts at the leaf with the
earliest fast-corner arrival within 70 um of its scan port, because its first
flop meets the port's earliest input. Chains keep their clock and their
share of that clock's flops, and never end on a synchronizer's first stage.

Where a chain still passes between two leaves whose hold slack falls short
of the repair margin, we place a lockup latch, ``DLLx1_ASAP7_75t_R``
(transparent while its clock is low), in front of the capturing flop, with
its clock taken from the launching flop's leaf net. The launching flop's new
bit leaves on the rising edge, while the latch is already closed and still
shows the old bit; the latch opens half a cycle later and the capturing flop
takes the new bit at the next rising edge. The capturing flop's hold check
is thus made against a bit that changes half a period after the launching
edge, whatever the skew between the leaves, and the latch's own hold check
is against a flop of its own leaf. A positive-level latch or one clocked by
the capturing side would pass the new bit in the same cycle and keep the
race. The latch adds no shift cycle and does not invert. Chains never pass
between clock domains, and a slice's chain meets the engine only at its own
scan ports, so no latch stands at a port.

``test_mode`` is for scan test only. While it is high every clock gate is open
and both resets bypass their synchronizers, so the settings registers take
ring data at every ring edge; the engine's function is not defined then, and
it must be low from before a reset is released until the next test. In scan
test the tester moves ``core_rst_n`` and ``ring_rst_n`` only while the clocks
are stopped.

Floorplan and clocking
----------------------

Slice
~~~~~

The slice holds four ``fakeram7_64x256`` macros of 33.25 x 46.8 um (1,556
um2 each) and its standard cells.

- Area at 54% starting utilization. The plan estimated 3,400 um2 of cells,
  which with ``4 x 1,556`` um2 of SRAM over 0.54 gave about 17,800 um2. The
  synthesis that is laid out gives 2,295 um2 of cells (``COMPARE_TILES`` of
  32), so the core is ``(2,295 + 6,224) / 0.54 = 15,777`` um2.
- The SRAMs stand in one column on the west edge, orientation MY, so their pins
  face east. Four macros of 46.8 um with 1.824 um gaps and about 2 um margins
  set the height: the die is 196.56 um high (core inset 1.08 um), and the area
  then sets the core width at 81.162 um, the next whole number of sites, and
  the die width at 83.322 um. Across it: about 2 um of margin, 33.25 um of
  macros, a keep-out of 3 um, and a logic strip of about 44 um.
- Top to bottom: the resolve pair (SRAMs 0 and 1), then the query pair.
- Every port is on the east edge: depth at the top, crossbar in the middle,
  query and count at the bottom with the ring beside them, and ``core_clk`` at
  mid height.
- Signals route on M1 to M6; the supply pins are on M6. The SRAMs have their
  supply on M4, reached by M5 straps over each macro.
- The SRAM clocks tap the tree about 50 ps ahead of the flops that drive their
  inputs, so the macros' 50 ps input hold is met by skew and not by about five
  buffers on each of the 1,056 inputs of a slice. Each SRAM's clock gate is an
  x4 (an x1 takes some 200 ps to drive the macro's 25 fF clock pin at SS). It
  stays off the tree while the tree is built, then joins it on the path to the
  nearest ungated flop, at the latest level that leaves the SRAM clock at least
  50 ps ahead of the mean flop arrival; delay buffers in front of the gate
  bring the lead under 60 ps (``scripts/post_cts.tcl``).

The outline follows the synthesis that is laid out.

Engine
~~~~~~

- Slices NW and SW in R0 on the west, NE and SE in MY on the east; north and
  south slices are translated, not flipped, so each slice's depth pins face
  north and its query pins south.
- The channel between the north and south slices is at most 10 um.
- The spine is a vertical strip of 30.024 um between the pairs, and the
  channel between north and south slices is 4.32 um. With the north and south
  core insets of 2.16 um that keep the grid clear of the pins, the engine is
  196.668 x 401.76 um.
- In the spine: the depth input register and owner decode at the north edge;
  the crossbar and pass control at mid height; query front end, window and
  result register at the south edge, with the ring nodes beside them.
- Engine ports: depth on the north edge; queries, results, ring, clocks, resets
  and scan on the south edge.
- The top routes signals on M1 to M7 and puts its grid on M8 and M9, reaching the
  slices' M6 through via stacks on one pitch that is the same in all four
  placements (symmetric under MY). M7 straps land on the slices' M6 pins every
  10.8 um for each net, VSS offset by 5.4 um from VDD: 288 feed points per net
  in each slice, which are the slice's ``power.sources``.

- The engine is fed at points 43.2 um apart each way on its M9 straps, one
  set for each net, standing for the chip grid's connections; they are the
  engine's ``power.sources`` (``scripts/engine_power_sources.py``).

Core clock tree and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock insertion to every flop and SRAM clock pin is at most 595 ps across both
levels, with skew within 100 ps, at SS and at FF. Each slice brings its own
tree behind its ``core_clk`` pin, whose views give the earliest and the latest
sink behind the pin (149 and 235 ps at SS, 91 and 148 ps at FF, slice
``slice-final-3``). The top tree (``scripts/engine_clock_tree.tcl``) is laid
by script so that the four pins arrive together and the spine's flops land in
the middle of that window:

- A trunk runs from the port up the middle of the spine strip to the point
  midway between the north and the south row of slice pins, with a repeater
  at most every 70 um.
- From there a branch of equal length and with as many repeaters leads to
  each row. At each row end one buffer drives the row's two pins, which lie
  15 um either side of it, so the four pins see one delay at every corner.
- The spine's flops and clock gates go to the nearer row end and are cut by
  height into taps of at most 300 sinks, gates apart from flops. The tree
  builder grows each tap's leaves and a tree below each gate.
- Delay buffers in front of each group's feeder bring every group to the
  latest one at SS: each tap's mean flop arrival, behind its gates where it
  has them, to the pin arrival plus the middle of the slice's window (192 ps
  at SS). The delay buffers are the tree's own buffer cell, as in the slice's
  tree, so the balance holds at FF too.

``ring_clk`` keeps the builder's tree.

The skew is the spread from the earliest SRAM clock of any slice to the
latest flop of any slice or of the spine. With the spine's flops inside the
slices' window, it is made up as follows (SS, midway between the early and
the late derated arrival, as the clock check counts it):

==================================================== ====== ================
term (ps)                                            budget ``flat-grt-4``
==================================================== ====== ================
SRAM clocks ahead of the slice's mean flop arrival   60     53.4
latest slice flop after the slice's mean             25     23.9
pin arrival difference between the four instances    5      2.4
spine flops outside the slices' window               0      0
margin                                               10
total skew                                           100    79.7
==================================================== ====== ================

The first term is the SRAM lead that meets the macro's input hold
(``post_cts.tcl`` places it 50 to 60 ps ahead of the mean of the slice's
flops). The spine term is 0 while every spine flop lies inside the slices'
window. The window is at least 80 ps wide, and the spine's taps are centred
on its middle, so the spine may spread over 40 ps (21.7 ps in
``flat-grt-4``, set by the builder's leaves). The spine's registers then stay
within 40 ps of each slice's mean, inside the 50 ps that the constraint set
allows them (Timing constraints, section "Slice budgets").

So the slice's own tree must keep every sink within 85 ps of each other at SS
(the SRAMs at most 60 ps ahead of the mean of its flops, and no flop more than
25 ps after it), and its views must give that window as their clock tree
paths, since the top tree is centred on them. Insertion is not binding: the
latest sink is at 477 ps at SS against 595 ps.

The SLVT share counts standard cells, tie cells among them, and leaves out
taps, fill, decap and macros; over both levels each slice counts once for
each placement.

Speed grade at 1.15 GHz
-----------------------

The engine has a second speed grade for the GPU's faster bin, with
``core_clk`` at 869 ps (1.15 GHz, rounded down so that the grade is judged
at or above its clock). Function, ports, memories, floorplan topology, the
ring and the scan shift are those of the 1.06 GHz releases, which stay as
they are. ``make GRADE=1150`` builds the grade from its own design files,
constraints and flow configurations.

=================================== ================ ================
figure                              1.06 GHz         1.15 GHz grade
=================================== ================ ================
``core_clk`` in ``func``            943 ps           869 ps
query inputs and ``result_ready``   425 ps           392 ps
depth inputs                        470 ps           434 ps
outputs                             375 ps           346 ps
ring ports, ``shift`` ports         1.6 ns, 3 ns     1.6 ns, 3 ns
clock insertion, skew               595 ps, 100 ps   595 ps, 100 ps
query latency                       14 cycles        14 cycles
SLVT share                          28%              28%
=================================== ================ ================

The port budgets are 869/943 of the released ones, rounded up, because the
neighbouring blocks move to the same clock. The insertion limit stays,
since their trees do not change.

Units of the grade
~~~~~~~~~~~~~~~~~~

The grade's RTL differs from the released RTL by unit. A file in
``rtl/g1150`` takes the place of the released file of the same name, and a
grade unit without a released namesake joins the level of its prefix, so
the released RTL elaborates exactly as before. Each change was asked for by
a placed path of the trial at 869 ps (run record ``runs/grade_1150.rst``) or
by a failing bench run.

``spine_query_front``, ``spine_depth_router``
  The outstanding-query count and the in-flight depth count take their late
  port controls (``result_ready`` through the window's result handshake,
  ``query_valid`` and ``depth_valid`` through the accepts) only at a final
  select between counts prepared from registers. Each select is an instance
  of ``spine_late_select``, which hierarchical synthesis keeps, so that the
  control is not folded into the adders. Counts and cycles are unchanged.

``oqe_spine``
  ``result_valid`` falls at the first ``core_clk`` edge of a core reset,
  masked by the slices' reset register, so that it stays a register output.
  With ``test_mode`` high during a reset, every clock gate opens at once,
  and the window's entries load new ids in the edges before the window's
  own reset acts. A result taken then carried the wrong id (engine bench,
  ``reset_both``, seed 6, at 869 ps). The released engine has the same
  exposure, which its bench runs at 943 ps do not hit (an erratum of the
  1.06 GHz releases). The interface still allows ``result_valid`` three
  edges to fall.

``slice_reproject``
  The transform keeps its issue rate of one tile every four cycles and its
  queue of three entries. Each row multiplies its coefficient by three 4-bit
  slices of the operand, from a copy of the operand of its own, and the sum
  adds the three partial products. The products are taken in the order
  ``px``, ``py``, ``pz``, so that the tile's depth, selected from the SRAM
  word, waits a register before it is multiplied. The sum loads its start
  value, which now carries the depth bias, in stage 0, a cycle before the
  first product. Each queue entry keeps the blocks that it touches, the
  queue counts are differences of event counters, and the crossbar record
  loads through a clock gate, so that ``xbar_out_ready`` drives a gate
  enable and one-bit increments. The reprojected values, the crossbar
  records and their order are the released ones.

Scan chains
~~~~~~~~~~~

In ``func`` the scan ports keep the engine's default budgets, which leave a
slice's last chain flop 179 ps to its ``scan_out`` pin at 869 ps. Each chain
of the grade therefore comes back to its own ports. After placement, the
flops of each clock are cut into upright stripes, one for each chain, and a
chain runs up the east half of its stripe and back down the west half.
After the clock tree, the reordered route through the leaves ends at the
chain's ``scan_out`` pin (``OQE_SCAN_LOOPS`` in the grade's flow
configurations). The rest of section "Test" holds as released.

Latency
~~~~~~~

The query path is the released one, so the grade's latency table is that of
section "Query latency": ``result_valid`` rises 10 cycles after the
handshake, with four cycles spare. The reprojection's internal schedule does
not enter it.
