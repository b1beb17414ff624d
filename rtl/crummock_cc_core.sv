module crummock_cc_core #(
    parameter int MISS_ENTRIES = 48
) (
    input  logic           clk,
    input  logic           rst,
    input  logic           assertions_off,
    input  logic           scan_en,

    // read queue head
    input  logic           rdq_valid,
    input  logic [39:0]    rdq_addr,
    input  logic           rdq_bpp64,
    input  logic [3:0]     rdq_coverage,
    input  logic [11:0]    rdq_prim,
    input  logic [6:0]     rdq_slot,
    output logic           rdq_pop,

    // write queue head
    input  logic           wrq_valid,
    input  logic [39:0]    wrq_addr,
    input  logic [255:0]   wrq_data,
    input  logic [31:0]    wrq_be,
    input  logic [11:0]    wrq_prim,
    output logic           wrq_pop,

    // read return
    output logic           sh_ret_valid,
    output logic [255:0]   sh_ret_data,
    output logic [6:0]     sh_ret_slot,
    output logic           sh_ret_error,

    // AXI4 manager
    output logic           axi_arvalid,
    input  logic           axi_arready,
    output logic [5:0]     axi_arid,
    output logic [39:0]    axi_araddr,
    output logic [7:0]     axi_arlen,
    output logic [2:0]     axi_arsize,
    output logic [1:0]     axi_arburst,
    input  logic           axi_rvalid,
    output logic           axi_rready,
    input  logic [5:0]     axi_rid,
    input  logic [255:0]   axi_rdata,
    input  logic [1:0]     axi_rresp,
    input  logic           axi_rlast,
    output logic           axi_awvalid,
    input  logic           axi_awready,
    output logic [5:0]     axi_awid,
    output logic [39:0]    axi_awaddr,
    output logic [7:0]     axi_awlen,
    output logic [2:0]     axi_awsize,
    output logic [1:0]     axi_awburst,
    output logic           axi_wvalid,
    input  logic           axi_wready,
    output logic [255:0]   axi_wdata,
    output logic [31:0]    axi_wstrb,
    output logic           axi_wlast,
    input  logic           axi_bvalid,
    output logic           axi_bready,
    input  logic [5:0]     axi_bid,
    input  logic [1:0]     axi_bresp,

    // control
    input  logic           cfg_enable,
    input  logic           cmd_valid,
    input  logic           cmd_invalidate,
    output logic           cmd_done,
    output logic           core_ready,
    output logic           err_valid,
    output logic [2:0]     err_kind,
    output logic [39:7]    err_addr
);

    // T stage, shared with the miss table
    logic [32:0]    t_line;
    logic [5:0]     t_entry;
    logic           match_hit;
    logic [5:0]     match_entry;
    logic [3:0]     way_has_entry;
    logic [5:0]     free_entry;
    logic [6:0]     slot_first;
    logic [6:0]     slot_second;
    logic           entry_list;
    logic [6:0]     entry_tail;
    logic [6:0]     entries_free;
    logic [7:0]     slots_free;

    // D stage
    logic           d_valid;
    logic           d_fire;
    logic [32:0]    d_line;
    logic [1:0]     d_row;
    logic [11:0]    d_prim;
    logic           d_helper;
    logic [6:0]     d_slot;
    logic [5:0]     d_entry;
    logic [6:0]     d_next;
    logic [1:0]     d_way;
    logic [6:0]     d_slot_first;
    logic [6:0]     d_slot_second;
    logic           d_record;
    logic           d_new_entry;
    logic           d_fill_start;
    logic           d_consume;
    logic           d_list_empty;
    logic           d_entry_free;
    logic           d_stop;
    logic           d_release_end;
    logic           d_done_release;
    logic           d_release_event;
    logic           d_sweep;
    logic           d_error_drop;
    logic           d_error_read;
    logic [2:0]     d_drop_add;
    logic [2:0]     d_drop_sub;
    logic [3:0]     d_writeback_mask;
    logic [107:0]   d_writeback_tags;
    logic [1:0]     d_bank;
    logic           d_bank_read;
    logic           d_bank_write;
    logic [3:0]     d_slice_write;
    logic           d_merge;
    logic           d_return;
    logic           d_return_error;
    logic [255:0]   d_wdata;
    logic [31:0]    d_be;

    // operations into S
    logic           done_valid;
    logic [5:0]     done_entry;
    logic [32:0]    done_line;
    logic [1:0]     done_way;
    logic           done_error;
    logic           done_take;
    logic           sweep_valid;
    logic [5:0]     sweep_set;
    logic [1:0]     sweep_mode;
    logic           sweep_take;
    logic           release_valid;
    logic [5:0]     release_entry;
    logic [32:0]    release_line;
    logic [1:0]     release_row;
    logic           release_helper;
    logic [11:0]    release_prim;
    logic [6:0]     release_slot;
    logic [6:0]     release_next;
    logic           release_take;

    // banks
    logic           return_block;
    logic [3:0]     merge_busy;
    logic           merge_write;
    logic [1:0]     merge_bank;
    logic [7:0]     merge_addr;
    logic [255:0]   merge_data;
    logic           evict_request;
    logic [1:0]     evict_bank;
    logic [7:0]     evict_addr;
    logic           evict_grant;
    logic           beat_request;
    logic           beat_pending;
    logic [1:0]     beat_bank;
    logic [7:0]     beat_addr;
    logic [255:0]   beat_data;
    logic           beat_grant;
    logic [1023:0]  bank_data;

    // fill and write-back
    logic [MISS_ENTRIES*33-1:0] entry_lines;
    logic           forward_valid;
    logic [255:0]   forward_data;
    logic [6:0]     forward_slot;
    logic           forward_error;
    logic           forward_take;
    logic [32:0]    check_line;
    logic           check_busy;
    logic           b_done;
    logic [11:0]    beat_set;
    logic [3:0]     beat_way;
    logic [3:0]     beat_row;
    logic [1:0]     beat_blocked;
    logic           beat_head;
    logic           writeback_ready;
    logic           command_swept;
    logic           command_pending;
    logic           b_error_valid;
    logic [32:0]    b_error_line;
    logic           b_error_accept;

    crummock_cc_tag_pipe u_tag_pipe (
        .clk              (clk),
        .rst              (rst),
        .assertions_off   (assertions_off),
        .scan_en          (scan_en),
        .rdq_valid        (rdq_valid),
        .rdq_addr         (rdq_addr),
        .rdq_coverage     (rdq_coverage),
        .rdq_prim         (rdq_prim),
        .rdq_slot         (rdq_slot),
        .rdq_pop          (rdq_pop),
        .wrq_valid        (wrq_valid),
        .wrq_addr         (wrq_addr),
        .wrq_data         (wrq_data),
        .wrq_be           (wrq_be),
        .wrq_prim         (wrq_prim),
        .wrq_pop          (wrq_pop),
        .done_valid       (done_valid),
        .done_entry       (done_entry),
        .done_line        (done_line),
        .done_way         (done_way),
        .done_error       (done_error),
        .done_take        (done_take),
        .sweep_valid      (sweep_valid),
        .sweep_set        (sweep_set),
        .sweep_mode       (sweep_mode),
        .sweep_take       (sweep_take),
        .release_valid    (release_valid),
        .release_entry    (release_entry),
        .release_line     (release_line),
        .release_row      (release_row),
        .release_helper   (release_helper),
        .release_prim     (release_prim),
        .release_slot     (release_slot),
        .release_next     (release_next),
        .release_take     (release_take),
        .entries_free     (entries_free),
        .slots_free       (slots_free),
        .t_line           (t_line),
        .t_entry          (t_entry),
        .match_hit        (match_hit),
        .match_entry      (match_entry),
        .way_has_entry    (way_has_entry),
        .free_entry       (free_entry),
        .slot_first       (slot_first),
        .slot_second      (slot_second),
        .entry_list       (entry_list),
        .entry_tail       (entry_tail),
        .return_block     (return_block),
        .merge_busy       (merge_busy),
        .writeback_ready  (writeback_ready),
        .d_valid          (d_valid),
        .d_fire           (d_fire),
        .d_line           (d_line),
        .d_row            (d_row),
        .d_prim           (d_prim),
        .d_helper         (d_helper),
        .d_slot           (d_slot),
        .d_entry          (d_entry),
        .d_next           (d_next),
        .d_way            (d_way),
        .d_slot_first     (d_slot_first),
        .d_slot_second    (d_slot_second),
        .d_record         (d_record),
        .d_new_entry      (d_new_entry),
        .d_fill_start     (d_fill_start),
        .d_consume        (d_consume),
        .d_list_empty     (d_list_empty),
        .d_entry_free     (d_entry_free),
        .d_stop           (d_stop),
        .d_release_end    (d_release_end),
        .d_done_release   (d_done_release),
        .d_release_event  (d_release_event),
        .d_sweep          (d_sweep),
        .d_error_drop     (d_error_drop),
        .d_error_read     (d_error_read),
        .d_drop_add       (d_drop_add),
        .d_drop_sub       (d_drop_sub),
        .d_writeback_mask (d_writeback_mask),
        .d_writeback_tags (d_writeback_tags),
        .d_bank           (d_bank),
        .d_bank_read      (d_bank_read),
        .d_bank_write     (d_bank_write),
        .d_slice_write    (d_slice_write),
        .d_merge          (d_merge),
        .d_return         (d_return),
        .d_return_error   (d_return_error),
        .d_wdata          (d_wdata),
        .d_be             (d_be)
    );

    crummock_cc_miss_table #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_miss_table (
        .clk             (clk),
        .rst             (rst),
        .assertions_off  (assertions_off),
        .scan_en         (scan_en),
        .t_line          (t_line),
        .t_entry         (t_entry),
        .match_hit       (match_hit),
        .match_entry     (match_entry),
        .way_has_entry   (way_has_entry),
        .free_entry      (free_entry),
        .slot_first      (slot_first),
        .slot_second     (slot_second),
        .entry_list      (entry_list),
        .entry_tail      (entry_tail),
        .entries_free    (entries_free),
        .slots_free      (slots_free),
        .d_valid         (d_valid),
        .d_fire          (d_fire),
        .d_line          (d_line),
        .d_row           (d_row),
        .d_prim          (d_prim),
        .d_helper        (d_helper),
        .d_slot          (d_slot),
        .d_entry         (d_entry),
        .d_next          (d_next),
        .d_way           (d_way),
        .d_slot_first    (d_slot_first),
        .d_slot_second   (d_slot_second),
        .d_record        (d_record),
        .d_new_entry     (d_new_entry),
        .d_fill_start    (d_fill_start),
        .d_consume       (d_consume),
        .d_list_empty    (d_list_empty),
        .d_entry_free    (d_entry_free),
        .d_stop          (d_stop),
        .d_release_end   (d_release_end),
        .d_done_release  (d_done_release),
        .d_release_event (d_release_event),
        .release_valid   (release_valid),
        .release_entry   (release_entry),
        .release_line    (release_line),
        .release_row     (release_row),
        .release_helper  (release_helper),
        .release_prim    (release_prim),
        .release_slot    (release_slot),
        .release_next    (release_next),
        .release_take    (release_take),
        .entry_lines     (entry_lines)
    );

    crummock_cc_banks u_banks (
        .clk           (clk),
        .merge_write   (merge_write),
        .merge_bank    (merge_bank),
        .merge_addr    (merge_addr),
        .merge_data    (merge_data),
        .merge_busy    (merge_busy),
        .d_access      (d_fire & (d_bank_read | d_bank_write)),
        .d_bank        (d_bank),
        .d_addr        ({d_line[5:0], d_row}),
        .d_write       (d_bank_write),
        .d_slice_write (d_slice_write),
        .d_wdata       (d_wdata),
        .evict_request (evict_request),
        .evict_bank    (evict_bank),
        .evict_addr    (evict_addr),
        .evict_grant   (evict_grant),
        .beat_request  (beat_request),
        .beat_bank     (beat_bank),
        .beat_addr     (beat_addr),
        .beat_data     (beat_data),
        .beat_grant    (beat_grant),
        .bank_data     (bank_data)
    );

    crummock_cc_return u_return (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .d_fire         (d_fire),
        .d_return       (d_return),
        .d_return_error (d_return_error),
        .d_merge        (d_merge),
        .d_bank         (d_bank),
        .d_set          (d_line[5:0]),
        .d_row          (d_row),
        .d_slot         (d_slot),
        .d_wdata        (d_wdata),
        .d_be           (d_be),
        .bank_data      (bank_data),
        .forward_valid  (forward_valid),
        .forward_data   (forward_data),
        .forward_slot   (forward_slot),
        .forward_error  (forward_error),
        .forward_take   (forward_take),
        .merge_busy     (merge_busy),
        .return_block   (return_block),
        .merge_write    (merge_write),
        .merge_bank     (merge_bank),
        .merge_addr     (merge_addr),
        .merge_data     (merge_data),
        .sh_ret_valid   (sh_ret_valid),
        .sh_ret_data    (sh_ret_data),
        .sh_ret_slot    (sh_ret_slot),
        .sh_ret_error   (sh_ret_error)
    );

    crummock_cc_fill #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_fill (
        .clk           (clk),
        .rst           (rst),
        .assertions_off (assertions_off),
        .scan_en       (scan_en),
        .ports_open    (core_ready),
        .fill_valid    (d_valid & d_fill_start),
        .fill_start    (d_fire & d_fill_start),
        .fill_line     (d_line),
        .fill_entry    (d_entry),
        .fill_set      (d_line[5:0]),
        .fill_way      (d_way),
        .fill_row      (d_row),
        .fill_slot     (d_slot),
        .entry_lines   (entry_lines),
        .check_line    (check_line),
        .check_busy    (check_busy),
        .b_done        (b_done),
        .beat_set      (beat_set),
        .beat_way      (beat_way),
        .beat_row      (beat_row),
        .beat_blocked  (beat_blocked),
        .beat_request  (beat_request),
        .beat_pending  (beat_pending),
        .beat_head     (beat_head),
        .beat_bank     (beat_bank),
        .beat_addr     (beat_addr),
        .beat_data     (beat_data),
        .beat_grant    (beat_grant),
        .forward_valid (forward_valid),
        .forward_data  (forward_data),
        .forward_slot  (forward_slot),
        .forward_error (forward_error),
        .forward_take  (forward_take),
        .done_valid    (done_valid),
        .done_entry    (done_entry),
        .done_line     (done_line),
        .done_way      (done_way),
        .done_error    (done_error),
        .done_take     (done_take),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_arid      (axi_arid),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rid       (axi_rid),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast)
    );

    // copy engine hints
    logic [3:0] bank_taken;
    logic [3:0] beat_wanted;

    // a held D op counts too, since the hints only steer the choice
    always_comb begin
        bank_taken  = merge_busy;
        beat_wanted = '0;
        if (d_valid & (d_bank_read | d_bank_write)) begin
            bank_taken[d_bank] = 1'b1;
        end
        if (beat_pending) begin
            beat_wanted[beat_bank] = 1'b1;
        end
    end

    // evictions made after a command's sweep do not belong to it, while sweeps and dropped lines do
    crummock_cc_write_back u_write_back (
        .clk             (clk),
        .rst             (rst),
        .assertions_off  (assertions_off),
        .scan_en         (scan_en),
        .ports_open      (core_ready),
        .request_valid   (d_fire & (|d_writeback_mask)),
        .request_set     (d_line[5:0]),
        .request_mask    (d_writeback_mask),
        .request_tags    (d_writeback_tags),
        .request_mark    (~d_fill_start),
        .request_ready   (writeback_ready),
        .command_swept   (command_swept),
        .command_pending (command_pending),
        .evict_request   (evict_request),
        .evict_bank      (evict_bank),
        .evict_addr      (evict_addr),
        .evict_grant     (evict_grant),
        .bank_taken      (bank_taken),
        .beat_wanted     (beat_wanted),
        .bank_data       (bank_data),
        .fill_line       (check_line),
        .fill_line_busy  (check_busy),
        .beat_set        (beat_set),
        .beat_way        (beat_way),
        .beat_row        (beat_row),
        .beat_pending    (beat_pending),
        .beat_head       (beat_head),
        .beat_blocked    (beat_blocked),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awid        (axi_awid),
        .axi_awaddr      (axi_awaddr),
        .axi_awlen       (axi_awlen),
        .axi_awsize      (axi_awsize),
        .axi_awburst     (axi_awburst),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wlast       (axi_wlast),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bid         (axi_bid),
        .axi_bresp       (axi_bresp),
        .b_done          (b_done),
        .error_valid     (b_error_valid),
        .error_line      (b_error_line),
        .error_accept    (b_error_accept)
    );

    crummock_cc_sweep u_sweep (
        .clk             (clk),
        .rst             (rst),
        .cmd_valid       (cmd_valid),
        .cmd_invalidate  (cmd_invalidate),
        .cmd_done        (cmd_done),
        .command_swept   (command_swept),
        .command_pending (command_pending),
        .sweep_valid     (sweep_valid),
        .sweep_set       (sweep_set),
        .sweep_mode      (sweep_mode),
        .sweep_take      (sweep_take),
        .d_fire          (d_fire),
        .d_sweep         (d_sweep),
        .d_drop_add      (d_drop_add),
        .d_drop_sub      (d_drop_sub),
        .core_ready      (core_ready)
    );

    // error events
    // D's event goes first and a B error waits
    logic d_error;

    assign d_error        = d_fire & (d_error_drop | d_error_read);
    assign b_error_accept = ~d_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            err_valid <= 1'b0;
            err_kind  <= '0;
            err_addr  <= '0;
        end else begin
            err_valid <= d_error | b_error_valid;
            if (d_error) begin
                err_kind <= {d_error_drop, 1'b0, d_error_read};
                err_addr <= d_line;
            end else if (b_error_valid) begin
                err_kind <= 3'b010;
                err_addr <= b_error_line;
            end
        end
    end

endmodule
