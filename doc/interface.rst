Interface of crummock-cc
========================

crummock-cc has one core clock domain (``clk``) for the shader ports and the AXI4 port, and one fabric
clock domain (``hclk``) for the AHB-Lite registers. All ports of a domain are sampled and driven on the rising
edge of its clock. Resets are active low and asynchronous at the pins.

Clocks, resets and test
-----------------------

================  =====  =====  ==========================================================================
port              dir    width  function
================  =====  =====  ==========================================================================
``clk``           in     1      core clock, 900 MHz
``rst_n``         in     1      core reset, also ARESETn of the AXI4 link and reset of the shader ports
``hclk``          in     1      AHB fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``       in     1      fabric reset
``scan_en``       in     1      scan shift enable, 0 in functional mode
``scan_mode``     in     1      test mode: resets come straight from the pins; 0 in functional mode
``scan_in``       in     8      scan chain inputs
``scan_out``      out    8      scan chain outputs, 0 in the RTL
================  =====  =====  ==========================================================================

Quad read request (``sh_rd_``)
------------------------------

=====================  =====  =====  ===================================================================
port                   dir    width  function
=====================  =====  =====  ===================================================================
``sh_rd_valid``        in     1      request valid
``sh_rd_ready``        out    1      request accepted when valid and ready are both 1; driven from a register
``sh_rd_addr``         in     40     byte address of the quad, aligned to 16 bytes (32 bpp) or 32 bytes (64 bpp)
``sh_rd_bpp64``        in     1      1 for 64 bpp, 0 for 32 bpp
``sh_rd_coverage``     in     4      pixel coverage; 0 marks a helper quad
``sh_rd_prim``         in     12     primitive sequence number
``sh_rd_slot``         in     7      return slot, given back with the data
=====================  =====  =====  ===================================================================

A request that has not been accepted may change or be withdrawn.

Quad write (``sh_wr_``)
-----------------------

=====================  =====  =====  ===================================================================
port                   dir    width  function
=====================  =====  =====  ===================================================================
``sh_wr_valid``        in     1      write valid
``sh_wr_ready``        out    1      write accepted when valid and ready are both 1; driven from a register
``sh_wr_addr``         in     40     byte address of the quad; bits 6:5 select the 32-byte row of the line
``sh_wr_data``         in     256    the row, byte i in bits 8i+7:8i
``sh_wr_be``           in     32     byte enables of the row
``sh_wr_prim``         in     12     primitive sequence number of the read that this write answers
=====================  =====  =====  ===================================================================

A write that has not been accepted may change or be withdrawn.

Read return (``sh_ret_``)
-------------------------

=====================  =====  =====  ===================================================================
port                   dir    width  function
=====================  =====  =====  ===================================================================
``sh_ret_valid``       out    1      one return in this cycle; there is no ready
``sh_ret_data``        out    256    the 32-byte row that holds the quad
``sh_ret_slot``        out    7      the request's return slot
``sh_ret_error``       out    1      the line's fill ended with an AXI error; the data is not valid
=====================  =====  =====  ===================================================================

AXI4 manager (``axi_``)
-----------------------

Reads use ``axi_arlen`` 3, ``axi_arsize`` 5 (32 bytes) and ``axi_arburst`` WRAP, starting at the row that
holds the requested quad. ``axi_arid`` is the miss-table entry number. Write-backs are whole lines with
``axi_awlen`` 3, ``axi_awsize`` 5, ``axi_awburst`` INCR from the line's first byte, all 32 strobes set, and
``axi_awid`` equal to the write-back buffer slot.

A write-back takes the lowest-numbered slot of the write-back buffer that is free when the copy of its line
into the buffer starts. The slot is taken from that cycle to the last W handshake of its burst, and is free
again from the next cycle. A copy starts at least 7 cycles before ``axi_awvalid`` of its burst rises, at
most two copies run at a time, and bursts are sent in the order in which their copies end. A copy waits
only for a slot and for the banks, so while no other access needs the banks it ends within 16 cycles of its
start, and its AW follows unless AW is held, 48 write-backs await B, or an earlier write-back of the same line
awaits B. The AW of a write-back is sent only after the B of every earlier write-back of its line, so the L2
never holds two writes of one line, and the order that it gives writes of different IDs does not matter.

The L2 slice must accept AW and W, and send B, without waiting for an R handshake. A fill beat that
replaces a dirty line waits in the block until that line's row has been copied out, and the copy can wait
for a write-back slot, which frees only at a W handshake. ``axi_rready`` can therefore stay 0 until AW
and W move.

=====================  =====  =====  ===================================================================
port                   dir    width  function
=====================  =====  =====  ===================================================================
``axi_arvalid``        out    1      read address valid
``axi_arready``        in     1      read address ready
``axi_arid``           out    6      miss-table entry number
``axi_araddr``         out    40     line address with the critical row in bits 6:5
``axi_arlen``          out    8      3
``axi_arsize``         out    3      5
``axi_arburst``        out    2      2 (WRAP)
``axi_rvalid``         in     1      read data valid
``axi_rready``         out    1      read data ready
``axi_rid``            in     6      read ID
``axi_rdata``          in     256    read data beat
``axi_rresp``          in     2      read response; SLVERR and DECERR are errors
``axi_rlast``          in     1      last beat of the burst
``axi_awvalid``        out    1      write address valid
``axi_awready``        in     1      write address ready
``axi_awid``           out    6      write-back buffer slot
``axi_awaddr``         out    40     line address, bits 6:0 zero
``axi_awlen``          out    8      3
``axi_awsize``         out    3      5
``axi_awburst``        out    2      1 (INCR)
``axi_wvalid``         out    1      write data valid
``axi_wready``         in     1      write data ready
``axi_wdata``          out    256    write data beat
``axi_wstrb``          out    32     all ones
``axi_wlast``          out    1      last beat of the burst
``axi_bvalid``         in     1      write response valid
``axi_bready``         out    1      write response ready
``axi_bid``            in     6      write ID
``axi_bresp``          in     2      write response; SLVERR and DECERR are errors
=====================  =====  =====  ===================================================================

AHB-Lite subordinate (``ahb_``)
-------------------------------

Transfers complete with no wait state. ``ahb_hresp`` is always OKAY. Only 32-bit transfers to the addresses
below have an effect. Other addresses, and transfers narrower than 32 bits, read as 0 and ignore writes.

=====================  =====  =====  ===================================================================
port                   dir    width  function
=====================  =====  =====  ===================================================================
``ahb_hsel``           in     1      subordinate select
``ahb_haddr``          in     8      byte address within the register window
``ahb_htrans``         in     2      transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``         in     1      1 for a write
``ahb_hsize``          in     3      transfer size
``ahb_hwdata``         in     32     write data, in the data phase
``ahb_hready``         in     1      the previous transfer on the bus has completed
``ahb_hreadyout``      out    1      1 out of reset
``ahb_hresp``          out    1      0 (OKAY)
``ahb_hrdata``         out    32     read data, in the data phase
=====================  =====  =====  ===================================================================

Registers
---------

===========  ======  ======  ===========================================================================
register     offset  access  fields
===========  ======  ======  ===========================================================================
CTRL         0x00    RW      bit 0 ENABLE, reset 0. While 0 the read port is closed (``sh_rd_ready`` is 0)
CMD          0x04    W       bit 0 FLUSH, bit 1 INVALIDATE (INVALIDATE wins if both are set). Ignored while STATUS.BUSY is 1. Reads as 0
STATUS       0x08    RO      bit 0 BUSY (a command is held, in transit or running), bit 1 CORE_RESET (the core is in reset or in its reset sweep)
ERR_STATUS   0x0C    W1C     bit 0 READ_ERROR (RRESP error on a fill), bit 1 WRITE_ERROR (BRESP error on a write-back), bit 2 WRITE_DROPPED (a write found no line pinned by its primitive)
ERR_ADDR     0x10    RO      bits 31:7 of the line address of the first error recorded while ERR_STATUS was 0, in bits 31:7. Bits 6:0 read 0
ERR_ADDR_HI  0x14    RO      bits 39:32 of that address in bits 7:0
PARAM        0x18    RO      bits 7:0 MISS_ENTRIES, bits 15:8 sets (64), bits 19:16 ways (4)
===========  ======  ======  ===========================================================================

Bits that the table does not name read as 0 and ignore writes. A write takes effect at the end of its data
phase, so a read in the next transfer returns the new value. STATUS.BUSY, for example, reads 1 in the
transfer after an accepted CMD write.

Obligations of the shader engine
--------------------------------

The order of the returns and the freedom from deadlock rest on the following rules, which the shader
engine must keep at the ``sh_`` ports. The block checks none of them.

1. Reads are sent in primitive order. Every read of a primitive is accepted before any read of a later
   primitive.
2. Every read with nonzero coverage is answered by exactly one write of the same primitive
   (``sh_wr_prim``) to the same quad (``sh_wr_addr`` equal to ``sh_rd_addr``). Its byte enables are 0 for
   discarded pixels and for every byte outside the quad. A read with zero coverage (a helper quad) gets no
   write.
3. A write may wait only for the returns of reads sent before the read that it answers, and for the return
   of that read itself. It must not wait for a later read, and ``sh_wr_valid`` must not depend on
   ``sh_rd_ready``.
4. The block compares primitive sequence numbers only for equality. A number must therefore not be given to
   a new primitive while a quad of the old primitive is in the block, that is from the acceptance of its
   first read until every read of it has returned and every write answering them has been accepted.
5. A return is taken in every cycle in which ``sh_ret_valid`` is 1, since the port has no ready.

A write that breaks rule 2 finds no line pinned by its primitive in most cases, and is then dropped and
recorded as WRITE_DROPPED. The outcome of breaking rules 1, 3 or 4 is not defined, and can be a deadlock.

Reset
-----

``rst_n`` is the ARESETn of the AXI4 link and the reset of the shader ports, so the L2 slice and the shader
engine drop their outstanding transfers when it is asserted. ``hresetn`` resets only the AHB-Lite port and
the registers. At power-up both are held low together for at least 20 ns (8 ``hclk`` cycles) with both
clocks running, and may then be released in either order. ``hresetn`` alone must also be held low for at
least 8 ``hclk`` cycles, since a shorter pulse can create a command or an error event that was never
raised. ``rst_n`` alone must be low for at least 1.5 ns with ``clk`` running, which is one ``clk`` period and
the sampling window described below, so that at least one rising edge of ``clk`` samples it cleanly.

Both resets pass a two-flop synchronizer inside the block, so a domain enters reset two rising edges of its
clock after its pin is first sampled low and leaves it two rising edges after the pin is first sampled high.
Beside the core's synchronizer, two pairs of port reset flops sample ``rst_n`` on the same edges, one pair
for ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` and one for ``sh_ret_valid``. They hold these outputs at 0
from the first rising edge after ``rst_n`` is sampled low until the core's registers have been reset. With
``scan_mode`` at 1 the pins act on the core's flops directly, and the port reset flops still sample ``rst_n``.

In the table below, edge 1 is the first rising edge of ``clk`` that samples ``rst_n`` low, ``rst_n`` is low at
edges 1 to N, and a value at an edge is the one sampled there. The values hold for every N from 1 upwards.

=================  ============================================  =============================================
edge               AXI valid outputs and ``sh_ret_valid``        what holds them
=================  ============================================  =============================================
1                  driven by the running core                    nothing yet, see below
2 to N+1           0                                             the first flop of each pair, from edge 2 to
                                                                 edge N+1, which samples ``rst_n`` low at
                                                                 edges 1 to N
3 to N+2           0                                             the second flop of each pair, which copies
                                                                 the first one edge later
from N+3           0 until the core sends new traffic after its  the core's registers, reset at edges 3 to N+2
                   reset sweep
=================  ============================================  =============================================

At edge 1 the block has not yet recorded the reset, because no flop in it has an asynchronous set or reset.
No transfer is made there all the same, since the L2 slice and the shader engine are in reset at every edge
at which ``rst_n`` is low. From edge 2 on, the valid outputs are 0 at every edge at which ``rst_n`` is low and
at the first edge after it rises, as the AXI4 reset rules ask.

``sh_rd_ready`` and ``sh_wr_ready`` are 0 from edge 3 while ``core_rst`` is asserted, and the shader engine's
valid outputs are 0 at edge 2 after its own reset at edge 1, so no shader request is taken across a reset.
``axi_rready`` and ``axi_bready`` are not held. The L2 slice has dropped every burst at edge 1, so it offers no
R or B beat until the block makes a new request after its reset sweep.

A pulse shorter than 1.5 ns can fall between two rising edges, or across one edge inside the sampling window,
where the flops that sample ``rst_n`` can disagree or resolve late. A pulse that no edge samples resets the L2
slice and the shader engine, which reset on the level, but not the core, whose miss table then waits for R
beats that never come. A pulse inside the window can reset the core and not hold the ports at edge 2, or hold
them without resetting the core, so a transfer can be lost on either side. In both cases the block is
recovered by a reset of the required length.

The window is bounded by 0.389 ns, the part of 1.5 ns beyond one period. It holds the spread of the times at
which ``rst_n`` reaches the three flops that sample it, the spread of the clock's arrival at them, and their
setup and hold times.

==================================  =====================================================================
output                              while the core is in reset or in its reset sweep
==================================  =====================================================================
``sh_rd_ready``, ``sh_wr_ready``    0 from edge 3
``sh_ret_valid``                    0 from edge 2
``axi_arvalid``, ``axi_awvalid``,   0 from edge 2
``axi_wvalid``
``axi_rready``, ``axi_bready``      0 after the core's registers are reset
STATUS.CORE_RESET                   1, from about 3 ``clk`` and 3 ``hclk`` cycles after ``rst_n`` falls
                                    until 2 to 3 ``hclk`` cycles after the sweep ends
==================================  =====================================================================

After ``rst_n`` rises the core clears every line in a sweep over the 64 sets, and the data of dirty lines
is lost. ``sh_wr_ready`` rises one cycle after the sweep ends, and ``sh_rd_ready`` with it if CTRL.ENABLE
is 1. A transfer can be made in the first cycle in which a ready output is 1. A pulse of the shortest length
resets the core for one cycle and runs the whole sweep, and a command in flight is ended as after a longer
reset. ``sh_wr_ready`` is first 1 at the 195th rising edge of ``clk`` after the first edge that samples
``rst_n`` high, at both speed grades.

After ``hresetn`` CTRL.ENABLE is 0, and ``sh_rd_ready`` falls within about three ``clk`` cycles. Reads already
accepted are returned, and ``sh_wr_ready`` stays 1, so the writes that answer them are accepted.
``ahb_hreadyout`` is 1 throughout. A transfer can be made in the first cycle after ``hresetn`` rises. A
write in the first two cycles takes effect. A read in the first two cycles returns CTRL, ERR_STATUS,
ERR_ADDR and ERR_ADDR_HI at their reset values and STATUS as it stands. The port reset flops
do not take part in a fabric reset.

==============================  ============================  ===============================================
register                        after ``hresetn`` alone       after ``rst_n`` alone
==============================  ============================  ===============================================
CTRL.ENABLE                     0                             kept
a command taken by CMD          discarded unless the core     ended if running or sent, held if taken while
                                has started it                STATUS.CORE_RESET reads 1
STATUS.BUSY                     1 while the core runs a       0 unless a command is held
                                command it had started
ERR_STATUS, ERR_ADDR,           0. Events raised while        kept, and events raised before the reset are
ERR_ADDR_HI                     ``hresetn`` is low are        recorded, each once
                                dropped, except in its last
                                5 ns, and an event raised
                                from then until about 11 ns
                                after ``hresetn`` rises is
                                recorded or dropped
==============================  ============================  ===============================================

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address or on one resource. Where
the order is free, it says so.

Returns
  Returns of reads of one line leave in the order in which the reads were accepted. Returns of reads of
  different lines may leave in any order, and are told apart by ``sh_ret_slot``. The block does not drive
  two returns in one cycle.

A read and a write to one line
  A read of primitive Q to a line that is pinned by primitive P waits until the last write of P to that
  line has been written, and then returns the line with every such write in it. A read of P to a line
  pinned by P is taken at once, and its return may or may not hold writes of P accepted after it, unless
  INVALIDATE has reached the line or its fill failed (see the two cases below). A write and a read accepted
  in the same cycle are handled in that order.

A read behind a mixed-enable write
  A write whose row has a 64-bit slice with some but not all of its byte enables set is merged with the
  stored row. A read of the same row, or of another row in the same bank, that follows the write returns
  the merged row.

Two quads of one row at 32 bpp
  Both quads belong to one line, so the order rule treats them as one line. A return carries the whole
  32-byte row, but only the 16 bytes of the requested quad are defined. The other half may hold the data
  from before or after a pending write of the other quad.

Helper quads
  A read with zero coverage waits for a missing line, but not for the writes of an earlier primitive. The
  bytes of its return that such a write has yet to change are not defined.

Two misses to one set
  Each miss takes its own miss-table entry and its own victim way, and the fills may complete in either
  order. A way can be replaced when it is not pinned, not being filled and has no quads waiting for it.
  When a read misses and no way of its set can be replaced, or no miss-table entry is free, the read is
  not taken. It and the reads behind it wait, and ``sh_rd_ready`` falls once the read queue is full, until
  a way or an entry frees. Writes are still accepted. Two misses to one line share one entry and one
  fill.

A miss to a line whose write-back awaits B
  While a write-back of the line has not been answered by B, from its eviction on, the fill's AR is not
  sent. The fill therefore returns the data that was written back.

A fill beat against a pipeline read
  The pipeline read has the bank first, and the beat waits in the fill buffer. While that buffer is full
  ``axi_rready`` is 0. The data of either is not affected.

A fill beat against write-back copies
  A fill beat that replaces a dirty line waits until the row that it overwrites has been copied into the
  write-back buffer. While the oldest beat not yet in its bank waits in this way, the copy of that line is
  served ahead of the other copy that may run beside it, unless an operation of the pipeline or a merge
  needs the line's bank. A copy reads its rows in order from row 0. When the waiting beat is for row 3 and
  already waits as the copy starts, and no operation of the pipeline or merge needs the line's bank until
  the copy ends, that copy ends before any other copy still running in the cycle after it starts, so its AW
  is sent first.

A flush or invalidate against traffic
  Both shader ports stay open while a command runs. A command that is written while the block is idle
  (every read returned, the last write accepted at least 20 ``clk`` cycles earlier, and no AXI burst
  outstanding) leaves every earlier write in the L2 when STATUS.BUSY returns to 0. In traffic, a write
  that lands before the sweep reaches its set is written back unless its line is still being filled then.
  Whether a write accepted shortly before or during the command is in the L2 at the end is therefore
  free. After INVALIDATE, every line that was valid when the sweep reached its set is invalid, except a
  line brought in again by a later miss. A line that is still being filled when the sweep reaches its set,
  or that has reads waiting for it or pinned, is invalidated once its fill is done and the writes answering
  those reads have been accepted, and STATUS.BUSY stays 1 until then. A read of the line that is not yet
  waiting for it when the sweep reaches its set waits until the line is invalidated and then misses, so a
  stream of reads of the line cannot hold the command. Every write that reached such a line is in the L2
  when STATUS.BUSY returns to 0, unless the line's fill ended with an error (see AXI errors).

A command against a reset
  A CMD written while STATUS.CORE_RESET reads 1 is held with STATUS.BUSY at 1, and is run once after the
  reset sweep. A command that is running when ``rst_n`` falls, or that is sent before STATUS.CORE_RESET
  reads 1 (up to about 12 ns after ``rst_n`` falls), is ended by the reset and not run again. Its
  write-backs may be lost, as is every dirty line. STATUS.CORE_RESET reads 1 before STATUS.BUSY returns to
  0 for such a command, so STATUS never reads BUSY 0 with CORE_RESET 0 for it. A command that the core has started runs to its end
  through a fabric reset and is not repeated, and one that it has not yet started is discarded.

AXI errors
  After an error response (SLVERR or DECERR) on any beat of a fill, the reads of that line that wait for the
  fill when it ends are returned with ``sh_ret_error`` at 1. Whether a read accepted shortly before or after
  the last beat is among them is free. Later reads of the line wait until the line has been invalidated,
  which happens once the writes answering the error returns have been accepted, and then miss, so the line
  is fetched again. The quad that missed first is returned from the critical beat, with ``sh_ret_error`` at
  1 only if that beat had the error. The data of a return with ``sh_ret_error`` at 1 is not defined. The
  writes answering the reads of the failed fill, including the first, are discarded without a WRITE_DROPPED
  event. This holds also when INVALIDATE reached the line during the fill and the head waiter's write landed
  before the failing beat. A failed line is never written back, so the L2 keeps the data that the line had
  before the fill, and STATUS.BUSY returns to 0 once the line is invalidated. ERR_STATUS.READ_ERROR is set
  once for the fill. An error response on B sets ERR_STATUS.WRITE_ERROR, and the data of that write-back is
  lost. ERR_ADDR holds the line address of the first error recorded while ERR_STATUS was 0.

A read while the cache is disabled
  While CTRL.ENABLE is 0 a read waits at the port, since ``sh_rd_ready`` is 0. Reads accepted before the
  change of CTRL.ENABLE reached the core are returned as usual, and writes are accepted. Disabling the
  cache neither writes back nor invalidates any line.
