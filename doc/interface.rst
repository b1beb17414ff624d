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
below have an effect; other addresses read as 0 and ignore writes.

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
ERR_ADDR     0x10    RO      bits 31:7 of the line address of the first error recorded while ERR_STATUS was 0
ERR_ADDR_HI  0x14    RO      bits 39:32 of that address in bits 7:0
PARAM        0x18    RO      bits 7:0 MISS_ENTRIES, bits 15:8 sets (64), bits 19:16 ways (4)
===========  ======  ======  ===========================================================================
