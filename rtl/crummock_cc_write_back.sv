module crummock_cc_write_back (
    input  logic            clk,
    input  logic            rst,
    input  logic            assertions_off,
    input  logic            scan_en,
    input  logic            ports_open,

    // lines to write back, from D
    input  logic            request_valid,
    input  logic [5:0]      request_set,
    input  logic [3:0]      request_mask,
    input  logic [107:0]    request_tags,
    input  logic            request_mark,
    output logic            request_ready,

    // command bookkeeping
    input  logic            command_swept,
    output logic            command_pending,

    // eviction reads
    output logic            evict_request,
    output logic [1:0]      evict_bank,
    output logic [7:0]      evict_addr,
    input  logic            evict_grant,
    input  logic [3:0]      bank_taken,
    input  logic [3:0]      beat_wanted,
    input  logic [1023:0]   bank_data,

    // awaiting-B check
    input  logic [32:0]     fill_line,
    output logic            fill_line_busy,

    // victim-row check
    input  logic [11:0]     beat_set,
    input  logic [3:0]      beat_way,
    input  logic [3:0]      beat_row,
    input  logic            beat_pending,
    input  logic            beat_head,
    output logic [1:0]      beat_blocked,

    // AXI write channels
    output logic            axi_awvalid,
    input  logic            axi_awready,
    output logic [5:0]      axi_awid,
    output logic [39:0]     axi_awaddr,
    output logic [7:0]      axi_awlen,
    output logic [2:0]      axi_awsize,
    output logic [1:0]      axi_awburst,
    output logic            axi_wvalid,
    input  logic            axi_wready,
    output logic [255:0]    axi_wdata,
    output logic [31:0]     axi_wstrb,
    output logic            axi_wlast,
    input  logic            axi_bvalid,
    output logic            axi_bready,
    input  logic [5:0]      axi_bid,
    input  logic [1:0]      axi_bresp,

    output logic            b_done,
    output logic            error_valid,
    output logic [32:0]     error_line,
    input  logic            error_accept
);

    localparam int LIST_ENTRIES = 48;

    assign axi_awlen   = 8'd3;
    assign axi_awsize  = 3'd5;
    assign axi_awburst = 2'd1;
    assign axi_wstrb   = {32{1'b1}};

    // request register
    logic [3:0]     request_pending;
    logic [5:0]     pending_set;
    logic [26:0]    pending_tag [4];
    logic           pending_mark;
    logic [1:0]     drain_way;
    logic           drain;
    logic           pending_single;

    // copy queue
    logic [3:0]     fifo_valid;
    logic [5:0]     fifo_set  [4];
    logic [1:0]     fifo_way  [4];
    logic [26:0]    fifo_tag  [4];
    logic [3:0]     fifo_mark;
    logic [1:0]     fifo_head;
    logic [1:0]     fifo_tail;
    logic           fifo_pop;

    // buffer slots
    logic [15:0]    slot_free;
    logic           slot_free_found;
    logic [3:0]     slot_pick;
    logic [32:0]    slot_line [16];
    logic [15:0]    slot_mark;

    // completed slots in order
    logic [3:0]     ring_slot [16];
    logic [4:0]     ring_tail;
    logic [4:0]     ring_aw;
    logic [4:0]     ring_aw_done;
    logic [4:0]     ring_w;

    // awaiting-B list
    logic [LIST_ENTRIES-1:0] list_valid;
    logic [LIST_ENTRIES-1:0] list_mark;
    logic [32:0]    list_line [LIST_ENTRIES];
    logic [3:0]     list_slot [LIST_ENTRIES];
    logic [5:0]     list_seq  [LIST_ENTRIES];
    logic           list_free_found;
    logic [5:0]     list_free;
    logic [5:0]     alloc_seq [16];
    logic [5:0]     resp_seq  [16];

    // drain into the copy queue
    always_comb begin
        drain_way = request_pending[0] ? 2'd0 : request_pending[1] ? 2'd1 : request_pending[2] ? 2'd2 : 2'd3;
    end

    assign drain          = (|request_pending) & ~fifo_valid[fifo_tail];
    assign pending_single = ((request_pending & (request_pending - 4'd1)) == 4'd0);
    assign request_ready  = (request_pending == 4'd0) | (drain & pending_single);

    always_ff @(posedge clk) begin
        if (rst) begin
            request_pending <= '0;
        end else if (request_valid) begin
            request_pending <= request_mask;
        end else if (drain) begin
            request_pending[drain_way] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_valid) begin
            pending_set  <= request_set;
            pending_mark <= request_mark | command_swept;
            for (int w = 0; w < 4; w++) begin
                pending_tag[w] <= request_tags[27*w +: 27];
            end
        end else if (command_swept) begin
            pending_mark <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_valid <= '0;
            fifo_head  <= '0;
            fifo_tail  <= '0;
        end else begin
            if (drain) begin
                fifo_valid[fifo_tail] <= 1'b1;
                fifo_tail             <= fifo_tail + 2'd1;
            end
            if (fifo_pop) begin
                fifo_valid[fifo_head] <= 1'b0;
                fifo_head             <= fifo_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (command_swept) begin
            fifo_mark <= '1;
        end
        if (drain) begin
            fifo_set[fifo_tail]  <= pending_set;
            fifo_way[fifo_tail]  <= drain_way;
            fifo_tag[fifo_tail]  <= pending_tag[drain_way];
            fifo_mark[fifo_tail] <= pending_mark | command_swept;
        end
    end

    // copy engine
    // two jobs are open at once and each cycle a row is read from a bank that the pipeline and a waiting
    // beat leave free, because on a miss stream R and W are busy every cycle and a lost cycle is never made up
    crummock_cc_pick #(
        .WIDTH      (16),
        .INDEX_BITS (4)
    ) u_slot_pick (
        .request (slot_free),
        .found   (slot_free_found),
        .index   (slot_pick)
    );

    logic [1:0]     job_valid;
    logic [5:0]     job_set  [2];
    logic [1:0]     job_way  [2];
    logic [3:0]     job_slot [2];
    logic [3:0]     job_rows [2];
    logic [1:0]     job_bank [2];
    logic [1:0]     job_row  [2];
    logic [1:0]     job_free_bank;
    logic [1:0]     job_clear;
    logic [1:0]     job_urgent;
    logic [1:0]     beat_job [2];
    logic [1:0]     head_job;
    logic           head_waits;
    logic [1:0]     job_done;
    logic           job_older;
    logic           job_pick;
    logic           free_pick;
    logic           job_start;
    logic           start_into;

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            job_valid[j]     = |job_rows[j];
            job_bank[j]      = job_way[j] + job_set[j][1:0];
            job_row[j]       = job_rows[j][0] ? 2'd0 : job_rows[j][1] ? 2'd1 : job_rows[j][2] ? 2'd2 : 2'd3;
            job_free_bank[j] = job_valid[j] & ~bank_taken[job_bank[j]];
            job_clear[j]     = job_free_bank[j] & ~beat_wanted[job_bank[j]];
            job_urgent[j]    = job_free_bank[j] & head_job[j];
        end
        // the hints only steer the choice and the banks decide, so a job always asks
        if (job_free_bank[job_older]) begin
            free_pick = job_older;
        end else if (job_free_bank[~job_older]) begin
            free_pick = ~job_older;
        end else begin
            free_pick = job_valid[job_older] ? job_older : ~job_older;
        end
        // a head beat that waits for its victim row wants no bank, and the row that it waits for goes first.
        // at most one job holds that row. the victim-row check selects last, to keep it off the bank address.
        if (head_waits) begin
            job_pick = (|job_urgent) ? job_urgent[1] : free_pick;
        end else if (job_clear[job_older]) begin
            job_pick = job_older;
        end else if (job_clear[~job_older]) begin
            job_pick = ~job_older;
        end else begin
            job_pick = free_pick;
        end
    end

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            job_done[j] = evict_grant & (job_pick == 1'(j)) & ((job_rows[j] & (job_rows[j] - 4'd1)) == 4'd0);
        end
    end

    assign evict_request = |job_valid;
    assign evict_bank    = job_bank[job_pick];
    assign evict_addr    = {job_set[job_pick], job_row[job_pick]};

    assign start_into = job_valid[0];
    assign job_start  = fifo_valid[fifo_head] & slot_free_found & ~job_valid[start_into];
    assign fifo_pop   = job_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            job_rows[0] <= '0;
            job_rows[1] <= '0;
            job_older   <= 1'b0;
        end else begin
            if (evict_grant) begin
                job_rows[job_pick][job_row[job_pick]] <= 1'b0;
            end
            if (job_start) begin
                job_rows[start_into] <= 4'b1111;
                job_older            <= (job_valid[~start_into] & ~job_done[~start_into]) ? ~start_into : start_into;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_start) begin
            job_set[start_into]  <= fifo_set[fifo_head];
            job_way[start_into]  <= fifo_way[fifo_head];
            job_slot[start_into] <= slot_pick;
        end
    end

    // buffer write a cycle later
    logic           copy_write;
    logic [1:0]     copy_bank;
    logic [3:0]     copy_slot;
    logic [1:0]     copy_row;
    logic           copy_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_write <= 1'b0;
        end else begin
            copy_write <= evict_grant;
        end
    end

    always_ff @(posedge clk) begin
        copy_bank <= evict_bank;
        copy_slot <= job_slot[job_pick];
        copy_row  <= job_row[job_pick];
        copy_last <= |job_done;
    end

    // buffer macros, slice k in macro k
    logic           w_issue;
    logic [5:0]     w_read_addr;
    logic [255:0]   buffer_data;

    for (genvar k = 0; k < 4; k++) begin : g_buffer
        crummock_cc_rf_64x64 u_buffer (
            .clk     (clk),
            .rd_en   (w_issue),
            .rd_addr (w_read_addr),
            .rd_data (buffer_data[64*k +: 64]),
            .wr_en   (copy_write),
            .wr_addr ({copy_slot, copy_row}),
            .wr_mask ({64{1'b1}}),
            .wr_data (bank_data[256*copy_bank + 64*k +: 64])
        );
    end

    // slots
    logic           w_slot_done;
    logic [3:0]     w_out_slot;
    logic           aw_load;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_free <= '1;
            ring_tail <= '0;
        end else begin
            if (job_start) begin
                slot_free[slot_pick] <= 1'b0;
            end
            if (w_slot_done) begin
                slot_free[w_out_slot] <= 1'b1;
            end
            if (copy_write & copy_last) begin
                ring_tail <= ring_tail + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (command_swept) begin
            slot_mark <= '1;
        end
        if (job_start) begin
            slot_line[slot_pick] <= {fifo_tag[fifo_head], fifo_set[fifo_head]};
            slot_mark[slot_pick] <= fifo_mark[fifo_head] | command_swept;
        end
        if (copy_write & copy_last) begin
            ring_slot[ring_tail[3:0]] <= copy_slot;
        end
    end

    // AW and its list entry
    // the per-slot sequence number gives the order of B responses that share an ID
    logic [3:0]     aw_slot;

    crummock_cc_pick #(
        .WIDTH      (LIST_ENTRIES),
        .INDEX_BITS (6)
    ) u_list_pick (
        .request (~list_valid),
        .found   (list_free_found),
        .index   (list_free)
    );

    assign aw_slot = ring_slot[ring_aw[3:0]];

    // the line of the burst at the head of the ring, from a register, so a burst's AW goes out no sooner
    // than the cycle after it reaches the head
    logic           aw_head_held;
    logic [32:0]    aw_line;
    logic           aw_line_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            aw_head_held <= 1'b0;
        end else begin
            aw_head_held <= (ring_aw != ring_tail) & ~aw_load;
        end
    end

    always_ff @(posedge clk) begin
        aw_line <= slot_line[aw_slot];
    end

    // write-back IDs are the slots, so two write-backs of one line could complete out of order: the AW waits
    // while an earlier write-back of its line still awaits B
    always_comb begin
        aw_line_busy = 1'b0;
        for (int i = 0; i < LIST_ENTRIES; i++) begin
            aw_line_busy = aw_line_busy | (list_valid[i] & (list_line[i] == aw_line));
        end
    end

    assign aw_load = (~axi_awvalid | axi_awready) & aw_head_held & list_free_found & ~aw_line_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            axi_awvalid  <= 1'b0;
            axi_awid     <= '0;
            axi_awaddr   <= '0;
            ring_aw      <= '0;
            ring_aw_done <= '0;
            for (int s = 0; s < 16; s++) begin
                alloc_seq[s] <= '0;
            end
        end else begin
            if (aw_load) begin
                axi_awvalid        <= 1'b1;
                axi_awid           <= {2'b00, aw_slot};
                axi_awaddr         <= {aw_line, 7'd0};
                ring_aw            <= ring_aw + 5'd1;
                alloc_seq[aw_slot] <= alloc_seq[aw_slot] + 6'd1;
            end else if (axi_awready) begin
                axi_awvalid <= 1'b0;
            end
            if (axi_awvalid & axi_awready) begin
                ring_aw_done <= ring_aw_done + 5'd1;
            end
        end
    end

    // W
    // the buffer macro holds the next beat while the W register drives the current one
    logic           prefetch_valid;
    logic           prefetch_last;
    logic [3:0]     prefetch_slot;
    logic [1:0]     w_row;
    logic           w_move;

    assign w_move      = prefetch_valid & (~axi_wvalid | axi_wready);
    assign w_issue     = (~prefetch_valid | w_move) & (ring_w != ring_aw_done);
    assign w_read_addr = {ring_slot[ring_w[3:0]], w_row};
    assign w_slot_done = axi_wvalid & axi_wready & axi_wlast;

    always_ff @(posedge clk) begin
        if (rst) begin
            prefetch_valid <= 1'b0;
            ring_w         <= '0;
            w_row          <= '0;
        end else if (w_issue) begin
            prefetch_valid <= 1'b1;
            w_row          <= w_row + 2'd1;
            if (w_row == 2'd3) begin
                ring_w <= ring_w + 5'd1;
            end
        end else if (w_move) begin
            prefetch_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (w_issue) begin
            prefetch_last <= (w_row == 2'd3);
            prefetch_slot <= ring_slot[ring_w[3:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            axi_wvalid <= 1'b0;
            axi_wlast  <= 1'b0;
            w_out_slot <= '0;
        end else if (w_move) begin
            axi_wvalid <= 1'b1;
            axi_wlast  <= prefetch_last;
            w_out_slot <= prefetch_slot;
        end else if (axi_wready) begin
            axi_wvalid <= 1'b0;
        end
    end

    logic w_data_clk;

    crummock_cc_clock_gate u_w_data_gate (
        .clk         (clk),
        .enable      (w_move),
        .test_enable (scan_en),
        .gated_clk   (w_data_clk)
    );

    always_ff @(posedge w_data_clk) begin
        axi_wdata <= buffer_data;
    end

    // B matching
    logic                    b_valid;
    logic [3:0]              b_slot;
    logic                    b_error;
    logic                    b_next_valid;
    logic                    b_next_error;
    logic                    b_consume;
    logic [LIST_ENTRIES-1:0] b_match;

    always_comb begin
        for (int i = 0; i < LIST_ENTRIES; i++) begin
            b_match[i] = list_valid[i] & (list_slot[i] == b_slot) & (list_seq[i] == resp_seq[b_slot]);
        end
    end

    always_comb begin
        error_line = '0;
        for (int i = 0; i < LIST_ENTRIES; i++) begin
            error_line = error_line | (b_match[i] ? list_line[i] : 33'd0);
        end
    end

    assign error_valid  = b_valid & b_error;
    assign b_consume    = b_valid & (~b_error | error_accept);
    assign b_done       = b_consume;
    assign b_next_valid = (b_valid & ~b_consume) | (axi_bvalid & axi_bready);
    assign b_next_error = (axi_bvalid & axi_bready) ? axi_bresp[1] : b_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            b_valid    <= 1'b0;
            axi_bready <= 1'b0;
            for (int s = 0; s < 16; s++) begin
                resp_seq[s] <= '0;
            end
        end else begin
            b_valid    <= b_next_valid;
            axi_bready <= ports_open & (~b_next_valid | ~b_next_error);
            if (b_consume) begin
                resp_seq[b_slot] <= resp_seq[b_slot] + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (axi_bvalid & axi_bready) begin
            b_slot  <= axi_bid[3:0];
            b_error <= axi_bresp[1];
        end
    end

    // list entries
    logic [LIST_ENTRIES-1:0] list_added;
    logic [LIST_ENTRIES-1:0] list_removed;

    assign list_added   = aw_load ? (LIST_ENTRIES'(1) << list_free) : '0;
    assign list_removed = b_consume ? b_match : '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            list_valid <= '0;
            list_mark  <= '0;
        end else begin
            list_valid <= (list_valid | list_added) & ~list_removed;
            list_mark  <= ((command_swept ? list_valid : list_mark) | ((slot_mark[aw_slot] | command_swept) ? list_added : '0))
                        & ~list_removed;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_load) begin
            list_slot[list_free] <= aw_slot;
            list_seq[list_free]  <= alloc_seq[aw_slot];
        end
    end

    for (genvar i = 0; i < LIST_ENTRIES; i++) begin : g_list_line
        logic        line_clk;
        logic [32:0] line;

        crummock_cc_clock_gate u_line_gate (
            .clk         (clk),
            .enable      (aw_load & (list_free == 6'(i))),
            .test_enable (scan_en),
            .gated_clk   (line_clk)
        );

        always_ff @(posedge line_clk) begin
            line <= aw_line;
        end

        assign list_line[i] = line;
    end

    // marked write-backs
    assign command_pending = (|list_mark) | (|(slot_mark & ~slot_free)) | (|(fifo_mark & fifo_valid))
                           | ((|request_pending) & pending_mark);

    // checks for the fill engine
    always_comb begin
        fill_line_busy = 1'b0;
        for (int i = 0; i < LIST_ENTRIES; i++) begin
            fill_line_busy = fill_line_busy | (list_valid[i] & (list_line[i] == fill_line));
        end
        for (int s = 0; s < 16; s++) begin
            fill_line_busy = fill_line_busy | (~slot_free[s] & (slot_line[s] == fill_line));
        end
        for (int j = 0; j < 4; j++) begin
            fill_line_busy = fill_line_busy | (fifo_valid[j] & ({fifo_tag[j], fifo_set[j]} == fill_line));
        end
        for (int w = 0; w < 4; w++) begin
            fill_line_busy = fill_line_busy | (request_pending[w] & ({pending_tag[w], pending_set} == fill_line));
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            logic [5:0] set;
            logic [1:0] way;
            logic [1:0] row;

            set = beat_set[6*b +: 6];
            way = beat_way[2*b +: 2];
            row = beat_row[2*b +: 2];
            beat_blocked[b] = (pending_set == set) & request_pending[way];
            for (int j = 0; j < 4; j++) begin
                beat_blocked[b] = beat_blocked[b] | (fifo_valid[j] & (fifo_set[j] == set) & (fifo_way[j] == way));
            end
            for (int j = 0; j < 2; j++) begin
                beat_job[b][j]  = (job_set[j] == set) & (job_way[j] == way) & job_rows[j][row];
                beat_blocked[b] = beat_blocked[b] | beat_job[b][j];
            end
        end
    end

    // the head is chosen last, as in the fill engine
    assign head_waits = beat_pending & beat_blocked[beat_head];
    assign head_job   = beat_pending ? beat_job[beat_head] : 2'b00;

    // invariants
    b_matches_one_entry: assert property (@(posedge clk) disable iff (assertions_off)
        ~b_consume | ((b_match != '0) & ((b_match & (b_match - LIST_ENTRIES'(1))) == '0)));

    ring_never_overflows: assert property (@(posedge clk) disable iff (assertions_off)
        (ring_tail - ring_w) <= 5'd16);

endmodule
