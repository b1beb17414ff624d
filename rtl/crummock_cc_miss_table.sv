module crummock_cc_miss_table #(
    parameter int MISS_ENTRIES = 48
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       assertions_off,
    input  logic                       scan_en,

    // op in T
    input  logic [32:0]                t_line,
    input  logic [5:0]                 t_entry,
    output logic                       match_hit,
    output logic [5:0]                 match_entry,
    output logic [3:0]                 way_has_entry,
    output logic [5:0]                 free_entry,
    output logic [6:0]                 slot_first,
    output logic [6:0]                 slot_second,
    output logic                       entry_list,
    output logic [6:0]                 entry_tail,
    output logic [6:0]                 entries_free,
    output logic [7:0]                 slots_free,

    // op in D
    input  logic                       d_valid,
    input  logic                       d_fire,
    input  logic [32:0]                d_line,
    input  logic [1:0]                 d_row,
    input  logic [11:0]                d_prim,
    input  logic                       d_helper,
    input  logic [6:0]                 d_slot,
    input  logic [5:0]                 d_entry,
    input  logic [6:0]                 d_next,
    input  logic [1:0]                 d_way,
    input  logic [6:0]                 d_slot_first,
    input  logic [6:0]                 d_slot_second,
    input  logic                       d_record,
    input  logic                       d_new_entry,
    input  logic                       d_fill_start,
    input  logic                       d_consume,
    input  logic                       d_list_empty,
    input  logic                       d_entry_free,
    input  logic                       d_stop,
    input  logic                       d_release_end,
    input  logic                       d_done_release,
    input  logic                       d_release_event,

    // released quad
    output logic                       release_valid,
    output logic [5:0]                 release_entry,
    output logic [32:0]                release_line,
    output logic [1:0]                 release_row,
    output logic                       release_helper,
    output logic [11:0]                release_prim,
    output logic [6:0]                 release_slot,
    output logic [6:0]                 release_next,
    input  logic                       release_take,

    output logic [MISS_ENTRIES*33-1:0] entry_lines
);

    localparam int N     = MISS_ENTRIES;
    localparam int SLOTS = 128;

    localparam logic [1:0] STATE_FILL    = 2'd0;
    localparam logic [1:0] STATE_WAIT    = 2'd1;
    localparam logic [1:0] STATE_RELEASE = 2'd2;

    // entries
    logic [N-1:0]   entry_valid;
    logic [1:0]     entry_state [N];
    logic [32:0]    entry_line  [N];
    logic [1:0]     entry_way   [N];
    logic [N-1:0]   has_list;
    logic [6:0]     list_head   [N];
    logic [6:0]     list_tail   [N];
    logic [SLOTS-1:0] slot_free;

    for (genvar e = 0; e < N; e++) begin : g_export
        assign entry_lines[33*e +: 33] = entry_line[e];
    end

    // match and chaining
    // an entry that D allocates now is chained, and one that D frees now no longer matches
    logic           chain;
    logic           cancel;
    logic [N-1:0]   table_hit;

    assign chain  = d_valid & d_new_entry & (d_line == t_line);
    assign cancel = d_valid & d_entry_free & (d_line == t_line);

    always_comb begin
        for (int e = 0; e < N; e++) begin
            table_hit[e] = entry_valid[e] & (entry_line[e] == t_line);
        end
    end

    always_comb begin
        match_entry = '0;
        for (int e = 0; e < N; e++) begin
            if (table_hit[e]) begin
                match_entry = match_entry | 6'(e);
            end
        end
        match_hit = ((|table_hit) & ~cancel) | chain;
        if (chain) begin
            match_entry = d_entry;
        end
    end

    // ways with waiters
    logic [3:0]     table_ways;

    always_comb begin
        table_ways = '0;
        for (int e = 0; e < N; e++) begin
            if (entry_valid[e] & (entry_line[e][5:0] == t_line[5:0])) begin
                table_ways[entry_way[e]] = 1'b1;
            end
        end
        way_has_entry = table_ways;
        if (d_valid & d_entry_free & (d_line[5:0] == t_line[5:0])) begin
            way_has_entry[d_way] = 1'b0;
        end
        if (d_valid & d_new_entry & (d_line[5:0] == t_line[5:0])) begin
            way_has_entry[d_way] = 1'b1;
        end
    end

    // free entry and slots
    // the picks skip what D takes now and may take the entry that D frees now
    logic [N-1:0]     entry_request;
    logic [SLOTS-1:0] slot_request;
    logic [SLOTS-1:0] slot_request_reversed;
    logic [6:0]       slot_high_reversed;

    always_comb begin
        entry_request = ~entry_valid;
        if (d_valid & d_entry_free) begin
            entry_request[d_entry] = 1'b1;
        end
        if (d_valid & d_new_entry) begin
            entry_request[d_entry] = 1'b0;
        end
        slot_request = slot_free;
        if (d_valid & d_record) begin
            slot_request[d_slot_first]  = 1'b0;
            slot_request[d_slot_second] = 1'b0;
        end
        for (int i = 0; i < SLOTS; i++) begin
            slot_request_reversed[i] = slot_request[SLOTS-1-i];
        end
    end

    crummock_cc_pick #(
        .WIDTH      (N),
        .INDEX_BITS (6)
    ) u_entry_pick (
        .request (entry_request),
        .found   (),
        .index   (free_entry)
    );

    crummock_cc_pick #(
        .WIDTH      (SLOTS),
        .INDEX_BITS (7)
    ) u_slot_low (
        .request (slot_request),
        .found   (),
        .index   (slot_first)
    );

    crummock_cc_pick #(
        .WIDTH      (SLOTS),
        .INDEX_BITS (7)
    ) u_slot_high (
        .request (slot_request_reversed),
        .found   (),
        .index   (slot_high_reversed)
    );

    assign slot_second = 7'(SLOTS - 1) - slot_high_reversed;

    assign entry_list = has_list[t_entry];
    assign entry_tail = list_tail[t_entry];

    // wait-list records
    // every list ends in a reserved slot that is not written yet, so an append is one macro write
    logic           list_read;
    logic [6:0]     list_read_addr;
    logic [63:0]    list_read_data;
    logic           record_first;
    logic [6:0]     record_addr;
    logic [6:0]     record_next;
    logic [63:0]    record;

    assign record_first = ~has_list[d_entry];
    assign record_addr  = record_first ? d_slot_first : list_tail[d_entry];
    assign record_next  = record_first ? d_slot_second : d_slot_first;
    assign record       = {35'd0, record_next, d_slot, d_prim, d_helper, d_row};

    crummock_cc_rf_128x64 u_list (
        .clk     (clk),
        .rd_en   (list_read),
        .rd_addr (list_read_addr),
        .rd_data (list_read_data),
        .wr_en   (d_fire & d_record),
        .wr_addr (record_addr),
        .wr_mask ({64{1'b1}}),
        .wr_data (record)
    );

    // entry updates
    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid    <= '0;
            has_list <= '0;
        end else if (d_fire) begin
            if (d_new_entry) begin
                entry_valid[d_entry] <= 1'b1;
            end
            if (d_record) begin
                has_list[d_entry] <= 1'b1;
            end
            if (d_consume & d_list_empty) begin
                has_list[d_entry] <= 1'b0;
            end
            if (d_entry_free) begin
                entry_valid[d_entry]    <= 1'b0;
                has_list[d_entry] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (d_fire) begin
            if (d_new_entry) begin
                entry_state[d_entry] <= d_fill_start ? STATE_FILL : STATE_WAIT;
                entry_way[d_entry]   <= d_way;
            end
            if (d_record) begin
                list_tail[d_entry] <= record_next;
                if (record_first) begin
                    list_head[d_entry] <= d_slot_first;
                end
            end
            if (d_consume) begin
                list_head[d_entry] <= d_next;
            end
            if (d_stop) begin
                entry_state[d_entry] <= STATE_WAIT;
            end
            if (d_done_release) begin
                entry_state[d_entry] <= STATE_RELEASE;
            end
            if (d_release_event & (entry_state[d_entry] == STATE_WAIT)) begin
                entry_state[d_entry] <= STATE_RELEASE;
            end
        end
    end

    for (genvar e = 0; e < N; e++) begin : g_line
        logic        line_clk;
        logic [32:0] line;

        crummock_cc_clock_gate u_line_gate (
            .clk         (clk),
            .enable      (d_fire & d_new_entry & (d_entry == 6'(e))),
            .test_enable (scan_en),
            .gated_clk   (line_clk)
        );

        always_ff @(posedge line_clk) begin
            line <= d_line;
        end

        assign entry_line[e] = line;
    end

    // free slots and resource counts
    logic [1:0]     slots_used;
    logic [1:0]     slots_returned;

    assign slots_used     = (d_fire & d_record) ? (record_first ? 2'd2 : 2'd1) : 2'd0;
    assign slots_returned = (d_fire & d_consume) ? (d_list_empty ? 2'd2 : 2'd1) : 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_free    <= '1;
            slots_free   <= 8'(SLOTS);
            entries_free <= 7'(N);
        end else begin
            if (d_fire & d_record) begin
                slot_free[d_slot_first] <= 1'b0;
                if (record_first) begin
                    slot_free[d_slot_second] <= 1'b0;
                end
            end
            if (d_fire & d_consume) begin
                slot_free[list_head[d_entry]] <= 1'b1;
                if (d_list_empty) begin
                    slot_free[d_next] <= 1'b1;
                end
            end
            slots_free   <= slots_free + {6'd0, slots_returned} - {6'd0, slots_used};
            entries_free <= entries_free + {6'd0, d_fire & d_entry_free} - {6'd0, d_fire & d_new_entry};
        end
    end

    // release engine
    logic           engine_active;
    logic [5:0]     engine_entry;
    logic [32:0]    engine_line;
    logic [6:0]     cursor;
    logic           candidate_valid;
    logic           engine_end;
    logic [N-1:0]   release_request;
    logic           release_found;
    logic [5:0]     release_pick;
    logic [6:0]     engine_tail;
    logic [6:0]     candidate_next;

    always_comb begin
        for (int e = 0; e < N; e++) begin
            release_request[e] = entry_valid[e] & (entry_state[e] == STATE_RELEASE);
        end
    end

    crummock_cc_pick #(
        .WIDTH      (N),
        .INDEX_BITS (6)
    ) u_release_pick (
        .request (release_request),
        .found   (release_found),
        .index   (release_pick)
    );

    assign engine_tail    = list_tail[engine_entry];
    assign candidate_next = list_read_data[28:22];
    assign engine_end     = engine_active & d_fire & d_release_end & (d_entry == engine_entry);

    // the next record is read while the current one is taken, unless it is the reserved tail
    always_comb begin
        list_read      = 1'b0;
        list_read_addr = cursor;
        if (engine_active & ~engine_end) begin
            if (candidate_valid & release_take) begin
                list_read      = (candidate_next != engine_tail);
                list_read_addr = candidate_next;
            end else if (~candidate_valid) begin
                list_read = (cursor != engine_tail);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            engine_active   <= 1'b0;
            candidate_valid <= 1'b0;
        end else if (~engine_active) begin
            engine_active   <= release_found;
            candidate_valid <= 1'b0;
        end else if (engine_end) begin
            engine_active   <= 1'b0;
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= list_read | (candidate_valid & ~release_take);
        end
    end

    always_ff @(posedge clk) begin
        if (~engine_active) begin
            engine_entry <= release_pick;
            engine_line  <= entry_line[release_pick];
            cursor       <= list_head[release_pick];
        end else if (candidate_valid & release_take) begin
            cursor <= candidate_next;
        end
    end

    assign release_valid  = candidate_valid & ~engine_end;
    assign release_entry  = engine_entry;
    assign release_line   = engine_line;
    assign release_row    = list_read_data[1:0];
    assign release_helper = list_read_data[2];
    assign release_prim   = list_read_data[14:3];
    assign release_slot   = list_read_data[21:15];
    assign release_next   = candidate_next;

    // invariants
    append_to_valid_entry: assert property (@(posedge clk) disable iff (assertions_off)
        ~(d_fire & d_record & ~d_new_entry) | entry_valid[d_entry]);

    new_entry_was_free: assert property (@(posedge clk) disable iff (assertions_off)
        ~(d_fire & d_new_entry) | ~entry_valid[d_entry]);

    record_slots_free: assert property (@(posedge clk) disable iff (assertions_off)
        ~(d_fire & d_record) | (slot_free[d_slot_first] & (~record_first | slot_free[d_slot_second])));

    consume_from_list: assert property (@(posedge clk) disable iff (assertions_off)
        ~(d_fire & d_consume) | (entry_valid[d_entry] & has_list[d_entry]));

endmodule
