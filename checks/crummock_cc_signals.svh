// clocks, resets and test
logic         clk = 0;
logic         rst_n = 0;
logic         hclk = 0;
logic         hresetn = 0;
logic         scan_en = 0;
logic         scan_mode = 0;
logic [7:0]   scan_in = '0;
wire  [7:0]   scan_out;

// shader ports
logic         sh_rd_valid = 0;
wire          sh_rd_ready;
logic [39:0]  sh_rd_addr = '0;
logic         sh_rd_bpp64 = 0;
logic [3:0]   sh_rd_coverage = '0;
logic [11:0]  sh_rd_prim = '0;
logic [6:0]   sh_rd_slot = '0;
logic         sh_wr_valid = 0;
wire          sh_wr_ready;
logic [39:0]  sh_wr_addr = '0;
logic [255:0] sh_wr_data = '0;
logic [31:0]  sh_wr_be = '0;
logic [11:0]  sh_wr_prim = '0;
wire          sh_ret_valid;
wire  [255:0] sh_ret_data;
wire  [6:0]   sh_ret_slot;
wire          sh_ret_error;

// axi4 manager
wire          axi_arvalid;
logic         axi_arready = 0;
wire  [5:0]   axi_arid;
wire  [39:0]  axi_araddr;
wire  [7:0]   axi_arlen;
wire  [2:0]   axi_arsize;
wire  [1:0]   axi_arburst;
logic         axi_rvalid = 0;
wire          axi_rready;
logic [5:0]   axi_rid = '0;
logic [255:0] axi_rdata = '0;
logic [1:0]   axi_rresp = '0;
logic         axi_rlast = 0;
wire          axi_awvalid;
logic         axi_awready = 0;
wire  [5:0]   axi_awid;
wire  [39:0]  axi_awaddr;
wire  [7:0]   axi_awlen;
wire  [2:0]   axi_awsize;
wire  [1:0]   axi_awburst;
wire          axi_wvalid;
logic         axi_wready = 0;
wire  [255:0] axi_wdata;
wire  [31:0]  axi_wstrb;
wire          axi_wlast;
logic         axi_bvalid = 0;
wire          axi_bready;
logic [5:0]   axi_bid = '0;
logic [1:0]   axi_bresp = '0;

// ahb-lite subordinate
logic         ahb_hsel = 0;
logic [7:0]   ahb_haddr = '0;
logic [1:0]   ahb_htrans = '0;
logic         ahb_hwrite = 0;
logic [2:0]   ahb_hsize = '0;
logic [31:0]  ahb_hwdata = '0;
logic         ahb_hready = 1;
wire          ahb_hreadyout;
wire          ahb_hresp;
wire  [31:0]  ahb_hrdata;
