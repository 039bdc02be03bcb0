Occlusion query engine: interface
=================================

This is what the GPU sees at the ports and registers of ``oqe_engine``, and what
the spine and each ``oqe_slice`` exchange. The behaviour behind it is in the
specification (``doc/spec.rst``).

Every valid and ready port transfers one record in each ``core_clk`` cycle in
which both are high at the rising edge. A sender holds its record and its valid
until the transfer. A ready may rise and fall at any time, and the engine never
makes a valid wait for a ready.

Engine ports
------------

=================== ===== ===== =========== ============================================
port                dir   bits  clock       meaning
=================== ===== ===== =========== ============================================
``core_clk``        in    1     core        clock, 943 ps (10 ns in shift)
``ring_clk``        in    1     ring        clock, 4 ns (10 ns in shift)
``core_rst_n``      in    1     async       core domain reset, active low
``ring_rst_n``      in    1     async       ring domain reset, active low
``depth_valid``     in    1     core        a depth block is offered
``depth_ready``     out   1     core        the engine takes a depth block
``depth_data``      in    201   core        depth block record
``query_valid``     in    1     core        a query is offered
``query_ready``     out   1     core        the engine takes a query
``query_data``      in    54    core        query record
``result_valid``    out   1     core        a result is offered
``result_ready``    in    1     core        the GPU takes the result
``result_data``     out   30    core        result record
``ring_in_valid``   in    1     ring        a flit enters the ring
``ring_in_header``  in    1     ring        the flit is a header
``ring_in_data``    in    16    ring        flit bits
``ring_out_valid``  out   1     ring        a flit leaves the ring
``ring_out_header`` out   1     ring        the flit is a header
``ring_out_data``   out   16    ring        flit bits
``scan_enable``     in    1                 scan shift
``test_mode``       in    1                 test: clock gates open, resets bypassed
``scan_in``         in    20                scan chain inputs
``scan_out``        out   20                scan chain outputs
=================== ===== ===== =========== ============================================

Records
~~~~~~~

=============== ============== ==============================================
record          bits           field
=============== ============== ==============================================
depth block     ``[200:197]``  block row ``by``
                ``[196:192]``  block column ``bx``
                ``[191:0]``    16 tile depths, tile ``i`` at ``[12*i +: 12]``
query           ``[53:38]``    object ID
                ``[37:31]``    ``x0``, first tile column
                ``[30:25]``    ``y0``, first tile row
                ``[24:18]``    ``x1``, last tile column
                ``[17:12]``    ``y1``, last tile row
                ``[11:0]``     nearest depth of the object
result          ``[29:14]``    object ID of the query
                ``[13:0]``     number of passing tiles
=============== ============== ==============================================

Ready rules
~~~~~~~~~~~

``depth_ready`` and ``query_ready`` are low:

- while ``core_rst_n`` is low (they fall with it, not at a clock edge), and
  until the synchronized reset has reached every stage (at most 6
  ``core_clk`` cycles after the release),
- from the second cycle after a frame start request reaches the core until the
  pass ends, and through a pending pass that follows it.

``query_ready`` is also low in a cycle that starts with 64 queries
outstanding (accepted, result not yet taken), and while the front end holds
two queries behind one that takes more than one cycle. It rises one cycle
after the front end has room again, because it comes from a register.
Otherwise both are high. With ``result_ready`` high and objects within 128x64
pixels, the engine takes a query every cycle.

A result can still be taken at the first three ``core_clk`` edges after
``core_rst_n`` falls, and it is correct. From the fourth edge ``result_valid``
is low, and no other query accepted before the reset gives a result. Ring
flits are taken again from the fifth ``ring_clk`` edge after ``ring_rst_n``
rises.

Results leave in the order in which the queries were accepted.
``result_data`` holds while ``result_valid`` is high and ``result_ready`` low.

Scan
~~~~

============================ ====================================================
bits                         chains
============================ ====================================================
``scan_in[4*s + 0]``         slice ``s`` (0 NW, 1 NE, 2 SW, 3 SE), ``ring_clk``
``scan_in[4*s + 3 : 4*s+1]`` slice ``s``, ``core_clk``
``scan_in[16]``              spine, ``ring_clk``
``scan_in[19:17]``           spine, ``core_clk``
============================ ====================================================

``scan_out`` has the same order. Chains are stitched after placement; the
RTL ties ``scan_out`` low.

Registers
---------

Every register is 16 bits on the ring. Settings are held in each slice's
working set; the status register is in the spine's exit stage.

========= =========== ====== ===========================================
address   name        access field
========= =========== ====== ===========================================
0x00-0x03 m00-m03     rw     matrix row 0
0x04-0x07 m10-m13     rw     matrix row 1
0x08-0x0B m20-m23     rw     matrix row 2
0x0C      bias        rw     signed depth bias
0x0D      width       rw     ``[7:0]`` screen width in tiles; ``[15:8]`` read 0
0x0E      height      rw     ``[6:0]`` screen height in tiles; ``[15:7]`` read 0
0x10      status      r      ``[7:0]`` start count, ``[11:8]`` drop count,
                             ``[12]`` hold busy, ``[15:13]`` 0
========= =========== ====== ===========================================

- *start count*: frame starts that the core has acknowledged, each once the
  core has closed both input ports for it. It wraps at 256.
- *drop count*: frame starts dropped at the spine's entry stage because
  *hold busy* was 1, or at its exit stage because a core reset met them in the
  ring (specification, section "Reset of one domain alone"). It wraps at 16.
- *hold busy*: a frame start is travelling the ring, a hold set is frozen or
  not yet released, the start request is up, or the core is in reset. A frame
  start sent while it reads 0 is dropped only by a core reset that meets it
  in the ring.

Writes to the status register and to unused addresses are ignored. A read of an
unused address returns its data flit unchanged. Both counters and the settings
return to their reset values at a ring reset.

A read answer appears at ``ring_out`` as the read's header followed by the data
flit with the value. Each node passes a flit on one ``ring_clk`` cycle after it
took it, and the ring has six nodes.

Frame start protocol
~~~~~~~~~~~~~~~~~~~~

1. Read status until *hold busy* is 0, and note the start count.
2. Write the settings of the new frame.
3. Send the frame-start flit.
4. Read status until the start count has moved on. From then on every query and
   depth block sent belongs to the new frame. Each query is answered from
   the surface in place when it was accepted.

A reset of either domain before step 4 ends can withdraw or cancel the start
without moving the start count. The GPU then begins again at step 1, and after
a ring reset it writes all the settings again.

Outcome of colliding requests
-----------------------------

========================================= ===================================================
case                                      outcome
========================================= ===================================================
two updates in a row to one block         both are merged; the second reads the first's
                                          merged word
updates from several slices to one block  merged in arbitration order; the result is
                                          the same in any order
a query and the last merge of a pass      the query port is closed until the pass ends,
                                          so every query after it sees every merge
a query accepted before ``query_ready``   answered from the surface of the previous pass
fell after a frame start
a depth block accepted before             written before the pass reads the resolve
``depth_ready`` fell                      surface, and reprojected by that pass
two depth blocks to one address           the later one is kept
the first depth block after a pass        clears every written bit in all four slices,
                                          then sets its own
a depth block and a query in one cycle    independent: different surfaces; order free
a frame start while *hold busy* is 1      dropped and counted
a frame start during a pass whose         kept as the pending start; its pass follows
settings are loaded                       the running one without reopening the ports
a settings write during a pass            goes to the working sets only; used from the
                                          next frame start on
a settings write and a frame start        in ring order: a write before the start's
                                          flit is in its hold sets
a read and a write of one register        in ring order
``result_ready`` low                      results wait in the window; queries are
                                          taken until 64 are outstanding
a frame start while ``result_ready`` is   the pass runs; results keep their order
low
========================================= ===================================================

Slice ports
-----------

Every slice port is registered inside the slice, and every output comes from a
register. The only paths across the slice edge that are not register to
register are the crossbar readies, which a sender uses in the cycle that it
sees them. ``slice_id`` is tied at the engine.

=================== ===== ===== ====== =================================================
port                dir   bits  clock  meaning
=================== ===== ===== ====== =================================================
``core_clk``        in    1            core clock
``ring_clk``        in    1            ring clock
``core_rst_n``      in    1     core   synchronous reset from the spine, active low
``ring_rst_n``      in    1     ring   synchronous reset from the spine, active low
``slice_id``        in    2            ``{row parity, column parity}``: 0 NW, 1 NE,
                                       2 SW, 3 SE
``scan_enable``     in    1            scan shift
``test_mode``       in    1            test mode
``scan_in``         in    4            ``[0]`` ring chain, ``[3:1]`` core chains
``scan_out``        out   4            as ``scan_in``
``depth_valid``     in    1     core   write this block
``depth_clear``     in    1     core   clear every written bit first (with or without
                                       a block for this slice)
``depth_index``     in    7     core   local block index
``depth_tiles``     in    192   core   tile depths
``depth_written``   out   1     core   one cycle for each block written
``query_valid``     in    1     core   a query starts
``query_tag``       in    6     core   window tag
``query_x0``        in    7     core   rectangle
``query_y0``        in    6     core
``query_x1``        in    7     core
``query_y1``        in    6     core
``query_depth``     in    12    core   nearest depth
``query_rows``      in    4     core   ``rows`` (0 to 8)
``query_steps``     in    5     core   ``steps`` (0 to 16)
``count_valid``     out   1     core   one cycle for each query
``count_tag``       out   6     core   tag of the query
``count_value``     out   12    core   passing tiles of this slice
``xbar_out_valid``  out   1     core   an update or end marker leaves
``xbar_out_dest``   out   2     core   destination slice
``xbar_out_data``   out   32    core   update record
``xbar_out_ready``  in    1     core   the crossbar takes it
``xbar_in_valid``   in    1     core   an update or end marker arrives
``xbar_in_data``    in    32    core   update record
``xbar_in_ready``   out   1     core   the merge takes it
``pass_load``       in    1     core   copy the hold set into the core copy
``pass_start``      in    1     core   start the pass
``pass_hold_ready`` out   1     core   the hold set is frozen and not yet loaded
``pass_done``       out   1     core   four end markers seen and the last write made;
                                       low from ``pass_start``
``ring_in_valid``   in    1     ring   flit in
``ring_in_header``  in    1     ring
``ring_in_data``    in    16    ring
``ring_out_valid``  out   1     ring   flit out
``ring_out_header`` out   1     ring
``ring_out_data``   out   16    ring
``ring_hold_clear`` in    1     ring   release the hold set (the core is in reset)
``ring_hold_busy``  out   1     ring   the hold set is frozen or its release is not
                                       complete
=================== ===== ===== ====== =================================================

Crossbar links
~~~~~~~~~~~~~~

``xbar_out_*`` and ``xbar_in_*`` are valid and ready links with a registered
ready: the receiver's ready is a flip-flop, a transfer happens in a cycle with
both high, and a receiver that lowers ready can still take the one transfer of
that cycle. The sender may change its record only after a transfer.

===================== ===================================================
update record bits    field
===================== ===================================================
``[31]``              end marker; all other bits 0
``[30:24]``           local block index in the destination slice
``[23:20]``           ``ox``, signed, -1 to 7
``[19:16]``           ``oy``, signed, -1 to 7
``[15:12]``           quadrant mask
``[11:0]``            depth ``z``
===================== ===================================================

Query and count timing
~~~~~~~~~~~~~~~~~~~~~~

The spine sends a query with ``query_valid`` for one cycle and sends nothing
for the next ``N - 1`` cycles, where ``N = max(1, rows * steps)``. Every slice
returns ``count_valid`` for the query exactly once, in the same cycle as every
other slice, and in query order.

Pass handshake
~~~~~~~~~~~~~~

The spine sends ``pass_load`` for one cycle once every slice has shown
``pass_hold_ready``, and ``pass_start`` in the next cycle. ``pass_done`` is high
from reset until the first ``pass_start``, low from the second cycle after a
``pass_start`` (the slice registers ``pass_start`` at its edge) and high again
once the slice's merge is done. A core reset sets
it high.
