module crummock_cc #(
    parameter int MISS_ENTRIES = 43
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         scan_en,
    input  logic         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out,

    input  logic         sh_rd_valid,
    output logic         sh_rd_ready,
    input  logic [39:0]  sh_rd_addr,
    input  logic         sh_rd_bpp64,
    input  logic [3:0]   sh_rd_coverage,
    input  logic [11:0]  sh_rd_prim,
    input  logic [6:0]   sh_rd_slot,

    input  logic         sh_wr_valid,
    output logic         sh_wr_ready,
    input  logic [39:0]  sh_wr_addr,
    input  logic [255:0] sh_wr_data,
    input  logic [31:0]  sh_wr_be,
    input  logic [11:0]  sh_wr_prim,

    output logic         sh_ret_valid,
    output logic [255:0] sh_ret_data,
    output logic [6:0]   sh_ret_slot,
    output logic         sh_ret_error,

    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [5:0]   axi_arid,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [5:0]   axi_rid,
    input  logic [255:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [5:0]   axi_awid,
    output logic [39:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    output logic [255:0] axi_wdata,
    output logic [31:0]  axi_wstrb,
    output logic         axi_wlast,
    input  logic         axi_bvalid,
    output logic         axi_bready,
    input  logic [5:0]   axi_bid,
    input  logic [1:0]   axi_bresp,

    input  logic         ahb_hsel,
    input  logic [7:0]   ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata
);

    logic         core_rst;
    logic         fabric_rst;
    logic         assertions_off;
    logic         axi_port_rst_stage1;
    logic         axi_port_rst_stage2;
    logic         ret_port_rst_stage1;
    logic         ret_port_rst_stage2;
    logic         axi_ports_open;
    logic         ret_port_open;
    logic         ret_valid;
    logic         arvalid;
    logic         awvalid;
    logic         wvalid;

    logic         rdq_valid;
    logic [39:0]  rdq_addr;
    logic         rdq_bpp64;
    logic [3:0]   rdq_coverage;
    logic [11:0]  rdq_prim;
    logic [6:0]   rdq_slot;
    logic         rdq_pop;

    logic         wrq_valid;
    logic [39:0]  wrq_addr;
    logic [255:0] wrq_data;
    logic [31:0]  wrq_be;
    logic [11:0]  wrq_prim;
    logic         wrq_pop;

    logic         core_ready;
    logic         cfg_enable;
    logic         cmd_valid;
    logic         cmd_invalidate;
    logic         cmd_done;
    logic         err_valid;
    logic [2:0]   err_kind;
    logic [39:7]  err_addr;

    logic         fabric_up;
    logic         fabric_enable;
    logic         command_phase;
    logic         command_invalidate;
    logic         event_ack_phase;
    logic         accept_phase;
    logic         done_phase;
    logic         event_phase;
    logic [2:0]   event_kind;
    logic [39:7]  event_addr;

    // chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    crummock_cc_reset_sync u_core_rst (
        .clk         (clk),
        .rst_n_async (rst_n),
        .scan_mode   (scan_mode),
        .rst_sync    (core_rst)
    );

    crummock_cc_reset_sync u_fabric_rst (
        .clk         (hclk),
        .rst_n_async (hresetn),
        .scan_mode   (scan_mode),
        .rst_sync    (fabric_rst)
    );

    // the core's assertions also stop on the pin, because after power-up the synchronizer can show no reset
    // for two edges while the registers still hold their start values
    assign assertions_off = core_rst | ~rst_n;

    // port reset flops
    // They sample rst_n beside the core synchronizer and hold the valid outputs at 0 from the first edge after
    // a sampled reset until the core's registers have been reset. The first flop of each pair gates its ports
    // directly, which is safe because at any edge where its output can still be resolving either rst_n is low,
    // so the L2 slice and the shader engine are in reset, or the second flop holds the ports closed. The AXI
    // valids leave on the south edge and sh_ret_valid on the north edge, so each group has its own pair to keep
    // within its output budget.
    always_ff @(posedge clk) begin
        axi_port_rst_stage1 <= rst_n;
        axi_port_rst_stage2 <= axi_port_rst_stage1;
        ret_port_rst_stage1 <= rst_n;
        ret_port_rst_stage2 <= ret_port_rst_stage1;
    end

    assign axi_ports_open = axi_port_rst_stage1 & axi_port_rst_stage2;
    assign ret_port_open = ret_port_rst_stage1 & ret_port_rst_stage2;
    assign sh_ret_valid = ret_valid & ret_port_open;
    assign axi_arvalid = arvalid & axi_ports_open;
    assign axi_awvalid = awvalid & axi_ports_open;
    assign axi_wvalid = wvalid & axi_ports_open;

    // shader port queues
    crummock_cc_rd_queue u_rd_queue (
        .clk            (clk),
        .rst            (core_rst),
        .open           (core_ready & cfg_enable),
        .sh_rd_valid    (sh_rd_valid),
        .sh_rd_ready    (sh_rd_ready),
        .sh_rd_addr     (sh_rd_addr),
        .sh_rd_bpp64    (sh_rd_bpp64),
        .sh_rd_coverage (sh_rd_coverage),
        .sh_rd_prim     (sh_rd_prim),
        .sh_rd_slot     (sh_rd_slot),
        .rdq_valid      (rdq_valid),
        .rdq_addr       (rdq_addr),
        .rdq_bpp64      (rdq_bpp64),
        .rdq_coverage   (rdq_coverage),
        .rdq_prim       (rdq_prim),
        .rdq_slot       (rdq_slot),
        .rdq_pop        (rdq_pop)
    );

    crummock_cc_wr_queue u_wr_queue (
        .clk         (clk),
        .rst         (core_rst),
        .open        (core_ready),
        .sh_wr_valid (sh_wr_valid),
        .sh_wr_ready (sh_wr_ready),
        .sh_wr_addr  (sh_wr_addr),
        .sh_wr_data  (sh_wr_data),
        .sh_wr_be    (sh_wr_be),
        .sh_wr_prim  (sh_wr_prim),
        .wrq_valid   (wrq_valid),
        .wrq_addr    (wrq_addr),
        .wrq_data    (wrq_data),
        .wrq_be      (wrq_be),
        .wrq_prim    (wrq_prim),
        .wrq_pop     (wrq_pop)
    );

    // cache core
    crummock_cc_core #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_core (
        .clk            (clk),
        .rst            (core_rst),
        .assertions_off (assertions_off),
        .scan_en        (scan_en),
        .rdq_valid      (rdq_valid),
        .rdq_addr       (rdq_addr),
        .rdq_bpp64      (rdq_bpp64),
        .rdq_coverage   (rdq_coverage),
        .rdq_prim       (rdq_prim),
        .rdq_slot       (rdq_slot),
        .rdq_pop        (rdq_pop),
        .wrq_valid      (wrq_valid),
        .wrq_addr       (wrq_addr),
        .wrq_data       (wrq_data),
        .wrq_be         (wrq_be),
        .wrq_prim       (wrq_prim),
        .wrq_pop        (wrq_pop),
        .sh_ret_valid   (ret_valid),
        .sh_ret_data    (sh_ret_data),
        .sh_ret_slot    (sh_ret_slot),
        .sh_ret_error   (sh_ret_error),
        .axi_arvalid    (arvalid),
        .axi_arready    (axi_arready),
        .axi_arid       (axi_arid),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_awvalid    (awvalid),
        .axi_awready    (axi_awready),
        .axi_awid       (axi_awid),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_wvalid     (wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bid        (axi_bid),
        .axi_bresp      (axi_bresp),
        .cfg_enable     (cfg_enable),
        .cmd_valid      (cmd_valid),
        .cmd_invalidate (cmd_invalidate),
        .cmd_done       (cmd_done),
        .core_ready     (core_ready),
        .err_valid      (err_valid),
        .err_kind       (err_kind),
        .err_addr       (err_addr)
    );

    // core side of the crossings
    crummock_cc_ctrl u_ctrl (
        .clk                (clk),
        .rst                (core_rst),
        .fabric_up          (fabric_up),
        .fabric_enable      (fabric_enable),
        .command_phase      (command_phase),
        .command_invalidate (command_invalidate),
        .event_ack_phase    (event_ack_phase),
        .core_ready         (core_ready),
        .cfg_enable         (cfg_enable),
        .cmd_valid          (cmd_valid),
        .cmd_invalidate     (cmd_invalidate),
        .cmd_done           (cmd_done),
        .err_valid          (err_valid),
        .err_kind           (err_kind),
        .err_addr           (err_addr),
        .accept_phase       (accept_phase),
        .done_phase         (done_phase),
        .event_phase        (event_phase),
        .event_kind         (event_kind),
        .event_addr         (event_addr)
    );

    // AHB-Lite registers
    crummock_cc_regs #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_regs (
        .hclk               (hclk),
        .rst                (fabric_rst),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .core_ready         (core_ready),
        .accept_phase       (accept_phase),
        .done_phase         (done_phase),
        .event_phase        (event_phase),
        .event_kind         (event_kind),
        .event_addr         (event_addr),
        .fabric_up          (fabric_up),
        .fabric_enable      (fabric_enable),
        .command_phase      (command_phase),
        .command_invalidate (command_invalidate),
        .event_ack_phase    (event_ack_phase)
    );

endmodule
