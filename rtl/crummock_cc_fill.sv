module crummock_cc_fill #(
    parameter int MISS_ENTRIES = 48
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       assertions_off,
    input  logic                       scan_en,
    input  logic                       ports_open,

    // fill start from D
    input  logic                       fill_valid,
    input  logic                       fill_start,
    input  logic [32:0]                fill_line,
    input  logic [5:0]                 fill_entry,
    input  logic [5:0]                 fill_set,
    input  logic [1:0]                 fill_way,
    input  logic [1:0]                 fill_row,
    input  logic [6:0]                 fill_slot,
    input  logic [MISS_ENTRIES*33-1:0] entry_lines,

    // awaiting-B check
    output logic [32:0]                check_line,
    input  logic                       check_busy,
    input  logic                       b_done,

    // beats into banks
    output logic [11:0]                beat_set,
    output logic [3:0]                 beat_way,
    output logic [3:0]                 beat_row,
    input  logic [1:0]                 beat_blocked,
    output logic                       beat_request,
    output logic                       beat_pending,
    output logic                       beat_head,
    output logic [1:0]                 beat_bank,
    output logic [7:0]                 beat_addr,
    output logic [255:0]               beat_data,
    input  logic                       beat_grant,

    // critical beat for the head waiter
    output logic                       forward_valid,
    output logic [255:0]               forward_data,
    output logic [6:0]                 forward_slot,
    output logic                       forward_error,
    input  logic                       forward_take,

    // fill-done operation
    output logic                       done_valid,
    output logic [5:0]                 done_entry,
    output logic [32:0]                done_line,
    output logic [1:0]                 done_way,
    output logic                       done_error,
    input  logic                       done_take,

    // AXI read channels
    output logic                       axi_arvalid,
    input  logic                       axi_arready,
    output logic [5:0]                 axi_arid,
    output logic [39:0]                axi_araddr,
    output logic [7:0]                 axi_arlen,
    output logic [2:0]                 axi_arsize,
    output logic [1:0]                 axi_arburst,
    input  logic                       axi_rvalid,
    output logic                       axi_rready,
    input  logic [5:0]                 axi_rid,
    input  logic [255:0]               axi_rdata,
    input  logic [1:0]                 axi_rresp,
    input  logic                       axi_rlast
);

    localparam int N = MISS_ENTRIES;

    assign axi_arlen   = 8'd3;
    assign axi_arsize  = 3'd5;
    assign axi_arburst = 2'd2;

    // per-entry fill state
    logic [5:0]     entry_set      [N];
    logic [1:0]     entry_way      [N];
    logic [1:0]     entry_bank     [N];
    logic [1:0]     entry_row      [N];
    logic [1:0]     entry_next_row [N];
    logic [6:0]     entry_slot     [N];
    logic [N-1:0]   first_beat;
    logic [N-1:0]   ar_pending;
    logic [N-1:0]   b_wait;
    logic [N-1:0]   fill_error;
    logic [N-1:0]   beats_done;
    logic [N-1:0]   forward_done;
    logic [N-1:0]   done_issued;

    logic [32:0]    line_of [N];

    for (genvar e = 0; e < N; e++) begin : g_entry
        assign line_of[e] = entry_lines[33*e +: 33];
    end

    // AR
    logic           candidate_valid;
    logic [5:0]     candidate_entry;
    logic [32:0]    candidate_line;
    logic [1:0]     candidate_row;
    logic [N-1:0]   ar_request;
    logic           ar_found;
    logic [5:0]     ar_pick;
    logic           candidate_issue;
    logic           candidate_blocked;
    logic           candidate_done;

    always_comb begin
        ar_request = ar_pending & ~b_wait;
        if (candidate_valid) begin
            ar_request[candidate_entry] = 1'b0;
        end
    end

    crummock_cc_pick #(
        .WIDTH      (N),
        .INDEX_BITS (6)
    ) u_ar_pick (
        .request (ar_request),
        .found   (ar_found),
        .index   (ar_pick)
    );

    // a new fill's AR is loaded in D when its line is clear, so the check serves D first
    logic direct_issue;

    assign check_line        = fill_valid ? fill_line : candidate_line;
    assign direct_issue      = fill_start & ~check_busy & (~axi_arvalid | axi_arready);
    assign candidate_blocked = candidate_valid & ~fill_valid & check_busy;
    assign candidate_issue   = candidate_valid & ~fill_valid & ~check_busy & (~axi_arvalid | axi_arready);
    assign candidate_done    = candidate_blocked | candidate_issue;

    // the candidate only serves fills that could not go out from D, so it reloads only when empty
    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
        end else if (candidate_valid) begin
            candidate_valid <= ~candidate_done;
        end else begin
            candidate_valid <= ar_found;
        end
    end

    always_ff @(posedge clk) begin
        if (~candidate_valid) begin
            candidate_entry <= ar_pick;
            candidate_line  <= line_of[ar_pick];
            candidate_row   <= entry_row[ar_pick];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            axi_arvalid <= 1'b0;
            axi_arid    <= '0;
            axi_araddr  <= '0;
        end else if (direct_issue) begin
            axi_arvalid <= 1'b1;
            axi_arid    <= fill_entry;
            axi_araddr  <= {fill_line, fill_row, 5'd0};
        end else if (candidate_issue) begin
            axi_arvalid <= 1'b1;
            axi_arid    <= candidate_entry;
            axi_araddr  <= {candidate_line, candidate_row, 5'd0};
        end else if (axi_arready) begin
            axi_arvalid <= 1'b0;
        end
    end

    // two-beat buffer
    // ready is registered, so it drops while two beats could be held
    logic [1:0]     buffer_valid;
    logic [255:0]   buffer_data  [2];
    logic [5:0]     buffer_entry [2];
    logic [1:0]     buffer_error;
    logic [1:0]     buffer_last;
    logic           write_pointer;
    logic           read_pointer;
    logic           capture;
    logic [1:0]     buffer_count_next;

    assign capture = axi_rvalid & axi_rready;
    assign buffer_count_next = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]} + {1'b0, capture} - {1'b0, beat_grant};

    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_valid  <= '0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            axi_rready    <= 1'b0;
        end else begin
            if (capture) begin
                buffer_valid[write_pointer] <= 1'b1;
                write_pointer               <= ~write_pointer;
            end
            if (beat_grant) begin
                buffer_valid[read_pointer] <= 1'b0;
                read_pointer               <= ~read_pointer;
            end
            axi_rready <= ports_open & (buffer_count_next <= 2'd1);
        end
    end

    for (genvar j = 0; j < 2; j++) begin : g_buffer
        logic         data_clk;
        logic [255:0] data;
        logic [5:0]   entry;
        logic         error;
        logic         last;

        crummock_cc_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (capture & (write_pointer == 1'(j))),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data  <= axi_rdata;
            entry <= axi_rid;
            error <= axi_rresp[1];
            last  <= axi_rlast;
        end

        assign buffer_data[j]  = data;
        assign buffer_entry[j] = entry;
        assign buffer_error[j] = error;
        assign buffer_last[j]  = last;
    end

    // both buffered beats are looked up at once and the head is chosen last, to keep the lookup off the
    // bank enables
    logic [5:0]     head_entry;
    logic           head_critical;
    logic [1:0]     buffer_critical;
    logic [1:0]     buffer_bank [2];

    for (genvar j = 0; j < 2; j++) begin : g_lookup
        assign beat_set[6*j +: 6]  = entry_set[buffer_entry[j]];
        assign beat_way[2*j +: 2]  = entry_way[buffer_entry[j]];
        assign beat_row[2*j +: 2]  = entry_next_row[buffer_entry[j]];
        assign buffer_bank[j]      = entry_bank[buffer_entry[j]];
        assign buffer_critical[j]  = first_beat[buffer_entry[j]];
    end

    assign head_entry    = buffer_entry[read_pointer];
    assign head_critical = buffer_critical[read_pointer];

    assign beat_bank    = buffer_bank[read_pointer];
    assign beat_addr    = {beat_set[6*read_pointer +: 6], beat_row[2*read_pointer +: 2]};
    assign beat_data    = buffer_data[read_pointer];
    assign beat_pending = buffer_valid[read_pointer];
    assign beat_head    = read_pointer;

    // forward register
    assign beat_request = buffer_valid[read_pointer] & ~beat_blocked[read_pointer] & ~(head_critical & forward_valid);

    logic [5:0] forward_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_valid <= 1'b0;
        end else if (beat_grant & head_critical) begin
            forward_valid <= 1'b1;
        end else if (forward_take) begin
            forward_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_grant & head_critical) begin
            forward_slot  <= entry_slot[head_entry];
            forward_error <= buffer_error[read_pointer];
            forward_entry <= head_entry;
        end
    end

    logic forward_clk;

    crummock_cc_clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (beat_grant & head_critical),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
        forward_data <= buffer_data[read_pointer];
    end

    // fill-done offer
    // the write of the last beat loads the offer directly when nothing else waits
    logic [N-1:0]   done_request;
    logic           done_found;
    logic [5:0]     done_pick;
    logic           done_load;
    logic           done_direct;

    assign done_request = beats_done & forward_done & ~done_issued;

    crummock_cc_pick #(
        .WIDTH      (N),
        .INDEX_BITS (6)
    ) u_done_pick (
        .request (done_request),
        .found   (done_found),
        .index   (done_pick)
    );

    assign done_load   = ~done_valid | done_take;
    assign done_direct = done_load & ~done_found & beat_grant & buffer_last[read_pointer] & forward_done[head_entry];

    always_ff @(posedge clk) begin
        if (rst) begin
            done_valid <= 1'b0;
        end else if (done_load) begin
            done_valid <= done_found | done_direct;
        end
    end

    always_ff @(posedge clk) begin
        if (done_load) begin
            done_entry <= done_direct ? head_entry : done_pick;
        end
    end

    assign done_line  = line_of[done_entry];
    assign done_way   = entry_way[done_entry];
    assign done_error = fill_error[done_entry];

    // per-entry state
    always_ff @(posedge clk) begin
        if (rst) begin
            ar_pending   <= '0;
            b_wait       <= '0;
            beats_done   <= '0;
            forward_done <= '0;
            done_issued  <= '0;
            fill_error   <= '0;
        end else begin
            if (b_done) begin
                b_wait <= '0;
            end else if (candidate_blocked) begin
                b_wait[candidate_entry] <= 1'b1;
            end
            if (candidate_issue) begin
                ar_pending[candidate_entry] <= 1'b0;
            end
            if (done_load & done_found) begin
                done_issued[done_pick] <= 1'b1;
            end
            if (done_direct) begin
                done_issued[head_entry] <= 1'b1;
            end
            if (beat_grant) begin
                fill_error[head_entry] <= fill_error[head_entry] | buffer_error[read_pointer];
                if (buffer_last[read_pointer]) begin
                    beats_done[head_entry] <= 1'b1;
                end
            end
            if (forward_take) begin
                forward_done[forward_entry] <= 1'b1;
            end
            if (fill_start) begin
                ar_pending[fill_entry]   <= ~direct_issue;
                // a B now retires the write-back that check_busy still sees, and no later B may come for it
                b_wait[fill_entry]       <= check_busy & ~b_done;
                beats_done[fill_entry]   <= 1'b0;
                forward_done[fill_entry] <= 1'b0;
                done_issued[fill_entry]  <= 1'b0;
                fill_error[fill_entry]   <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            first_beat <= '0;
        end else begin
            if (beat_grant) begin
                first_beat[head_entry] <= 1'b0;
            end
            if (fill_start) begin
                first_beat[fill_entry] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_grant) begin
            entry_next_row[head_entry] <= beat_addr[1:0] + 2'd1;
        end
        if (fill_start) begin
            entry_set[fill_entry]      <= fill_set;
            entry_way[fill_entry]      <= fill_way;
            entry_bank[fill_entry]     <= fill_way + fill_set[1:0];
            entry_row[fill_entry]      <= fill_row;
            entry_next_row[fill_entry] <= fill_row;
            entry_slot[fill_entry]     <= fill_slot;
        end
    end

    // invariants
    buffer_never_overflows: assert property (@(posedge clk) disable iff (assertions_off)
        ~capture | ~buffer_valid[write_pointer]);

endmodule
