module crummock_cc_tag_pipe (
    input  logic           clk,
    input  logic           rst,
    input  logic           assertions_off,
    input  logic           scan_en,

    // read queue head
    input  logic           rdq_valid,
    input  logic [39:0]    rdq_addr,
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

    // fill-done operation
    input  logic           done_valid,
    input  logic [5:0]     done_entry,
    input  logic [32:0]    done_line,
    input  logic [1:0]     done_way,
    input  logic           done_error,
    output logic           done_take,

    // sweep operation
    input  logic           sweep_valid,
    input  logic [5:0]     sweep_set,
    input  logic [1:0]     sweep_mode,
    output logic           sweep_take,

    // released quad
    input  logic           release_valid,
    input  logic [5:0]     release_entry,
    input  logic [32:0]    release_line,
    input  logic [1:0]     release_row,
    input  logic           release_helper,
    input  logic [11:0]    release_prim,
    input  logic [6:0]     release_slot,
    input  logic [6:0]     release_next,
    output logic           release_take,

    // miss-table resources
    input  logic [6:0]     entries_free,
    input  logic [7:0]     slots_free,

    // miss-table results in T
    output logic [32:0]    t_line,
    output logic [5:0]     t_entry,
    input  logic           match_hit,
    input  logic [5:0]     match_entry,
    input  logic [3:0]     way_has_entry,
    input  logic [5:0]     free_entry,
    input  logic [6:0]     slot_first,
    input  logic [6:0]     slot_second,
    input  logic           entry_list,
    input  logic [6:0]     entry_tail,

    // stall sources
    input  logic           return_block,
    input  logic [3:0]     merge_busy,
    input  logic           writeback_ready,

    // D stage
    output logic           d_valid,
    output logic           d_fire,
    output logic [32:0]    d_line,
    output logic [1:0]     d_row,
    output logic [11:0]    d_prim,
    output logic           d_helper,
    output logic [6:0]     d_slot,
    output logic [5:0]     d_entry,
    output logic [6:0]     d_next,
    output logic [1:0]     d_way,
    output logic [6:0]     d_slot_first,
    output logic [6:0]     d_slot_second,
    output logic           d_record,
    output logic           d_new_entry,
    output logic           d_fill_start,
    output logic           d_consume,
    output logic           d_list_empty,
    output logic           d_entry_free,
    output logic           d_stop,
    output logic           d_release_end,
    output logic           d_done_release,
    output logic           d_release_event,
    output logic           d_sweep,
    output logic           d_error_drop,
    output logic           d_error_read,
    output logic [2:0]     d_drop_add,
    output logic [2:0]     d_drop_sub,
    output logic [3:0]     d_writeback_mask,
    output logic [107:0]   d_writeback_tags,

    // D stage bank access
    output logic [1:0]     d_bank,
    output logic           d_bank_read,
    output logic           d_bank_write,
    output logic [3:0]     d_slice_write,
    output logic           d_merge,
    output logic           d_return,
    output logic           d_return_error,
    output logic [255:0]   d_wdata,
    output logic [31:0]    d_be
);

    localparam logic [1:0] OP_READ  = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_DONE  = 2'd2;
    localparam logic [1:0] OP_SWEEP = 2'd3;

    localparam logic [1:0] SWEEP_RESET      = 2'd0;
    localparam logic [1:0] SWEEP_FLUSH      = 2'd1;
    localparam logic [1:0] SWEEP_INVALIDATE = 2'd2;

    // tag word layout
    localparam int WAY_BITS  = 47;
    localparam int F_TAG     = 0;
    localparam int F_VALID   = 27;
    localparam int F_DIRTY   = 28;
    localparam int F_BUSY    = 29;
    localparam int F_DROP    = 30;
    localparam int F_COUNT   = 31;
    localparam int F_OWNER   = 35;
    localparam int F_POINTER = 188;

    logic           t_valid;
    logic           t_move;
    logic           s_open;
    logic           d_hold;
    logic           kill;

    // T stage registers
    logic [1:0]     t_op;
    logic           t_released;
    logic           t_replayed;
    logic [1:0]     t_row;
    logic [11:0]    t_prim;
    logic           t_helper;
    logic [6:0]     t_slot;
    logic [6:0]     t_next;
    logic [1:0]     t_way;
    logic           t_error;
    logic [1:0]     t_mode;
    logic [255:0]   t_wdata;
    logic [31:0]    t_be;
    logic [5:0]     t_set;
    logic [26:0]    t_tag;

    // D stage, internal
    logic           d_queue_type;
    logic           d_replayed;
    logic           d_hold_read;
    logic           d_wake;
    logic           d_tag_write;
    logic [189:0]   d_new_word;
    logic [191:0]   d_tag_word;

    // last tag-word write
    logic [191:0]   tag_rd_data;
    logic [189:0]   last_word;
    logic [5:0]     last_set;
    logic           last_valid;

    assign d_tag_word = {2'b00, d_new_word};

    // replay buffer
    logic [1:0]     replay_count;
    logic [1:0]     replay_sent;
    logic           replay_ready;
    logic [32:0]    replay_line   [2];
    logic [1:0]     replay_row    [2];
    logic [11:0]    replay_prim   [2];
    logic           replay_helper [2];
    logic [6:0]     replay_slot   [2];
    logic           replay_offer;
    logic           replay_index;

    // S stage
    logic           t_queue_type;
    logic [1:0]     reads_in_flight;
    logic           admit;
    logic           read_block;
    logic           want_write;
    logic           want_release;
    logic           want_replay;
    logic           want_read;
    logic           pick_write;
    logic           pick_done;
    logic           pick_sweep;
    logic           pick_release;
    logic           pick_replay;
    logic           pick_read;
    logic           pick_any;
    logic [5:0]     s_set;

    assign t_queue_type    = t_valid & (t_op == OP_READ) & ~t_released;
    assign reads_in_flight = {1'b0, t_queue_type} + {1'b0, d_valid & d_queue_type};

    // a read needs at most one entry and two list slots, and entries that D or a fill-done in T free now
    // count as free because the read in S reaches T after them
    logic [6:0]     entries_soon;
    logic           t_done_frees;

    assign entries_soon = entries_free + {6'd0, d_valid & d_entry_free} + {6'd0, t_done_frees};

    always_comb begin
        case (reads_in_flight)
            2'd0:    admit = (entries_soon >= 7'd1) & (slots_free >= 8'd2);
            2'd1:    admit = (entries_soon >= 7'd2) & (slots_free >= 8'd4);
            default: admit = (entries_soon >= 7'd3) & (slots_free >= 8'd6);
        endcase
    end

    // no read is picked while D holds a read back, because it would overtake that read
    assign read_block   = return_block | (d_valid & d_hold_read);
    assign replay_index = replay_sent[0];
    assign replay_offer = (replay_sent < replay_count) & ((replay_sent != 2'd0) | replay_ready);

    assign want_write   = wrq_valid & ~return_block;
    assign want_release = release_valid & ~return_block;
    assign want_replay  = replay_offer & admit & ~read_block;
    assign want_read    = rdq_valid & (replay_count == 2'd0) & admit & ~read_block;

    assign pick_write   = want_write;
    assign pick_done    = ~want_write & done_valid;
    assign pick_sweep   = ~want_write & ~done_valid & sweep_valid;
    assign pick_release = ~want_write & ~done_valid & ~sweep_valid & want_release;
    assign pick_replay  = ~want_write & ~done_valid & ~sweep_valid & ~want_release & want_replay;
    assign pick_read    = ~want_write & ~done_valid & ~sweep_valid & ~want_release & ~want_replay & want_read;
    assign pick_any     = pick_write | pick_done | pick_sweep | pick_release | pick_replay | pick_read;

    assign s_open = ~t_valid | t_move;

    assign wrq_pop      = s_open & pick_write;
    assign done_take    = s_open & pick_done;
    assign sweep_take   = s_open & pick_sweep;
    assign release_take = s_open & pick_release;
    assign rdq_pop      = s_open & pick_read;

    always_comb begin
        if (pick_write) begin
            s_set = wrq_addr[12:7];
        end else if (pick_done) begin
            s_set = done_line[5:0];
        end else if (pick_sweep) begin
            s_set = sweep_set;
        end else if (pick_release) begin
            s_set = release_line[5:0];
        end else if (pick_replay) begin
            s_set = replay_line[replay_index][5:0];
        end else begin
            s_set = rdq_addr[12:7];
        end
    end

    // tag macros
    for (genvar k = 0; k < 3; k++) begin : g_tag_macro
        crummock_cc_rf_64x64 u_tag (
            .clk     (clk),
            .rd_en   (s_open & pick_any),
            .rd_addr (s_set),
            .rd_data (tag_rd_data[64*k +: 64]),
            .wr_en   (d_fire & d_tag_write),
            .wr_addr (d_line[5:0]),
            .wr_mask ({64{1'b1}}),
            .wr_data (d_tag_word[64*k +: 64])
        );
    end

    // S to T, where the op now in T is in D next cycle and the op now in D is the last to write the tag store
    logic bypass_from_d;
    logic bypass_from_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            t_valid <= 1'b0;
        end else if (s_open) begin
            t_valid <= pick_any;
        end
    end

    // with T empty, an op held in D is still there when the new op reaches T
    always_ff @(posedge clk) begin
        if (s_open) begin
            if (t_valid) begin
                bypass_from_d <= (s_set == t_set);
            end else begin
                bypass_from_d <= d_valid & ~d_fire & (s_set == d_line[5:0]);
            end
            if (d_fire & d_tag_write) begin
                bypass_from_last <= (s_set == d_line[5:0]);
            end else begin
                bypass_from_last <= last_valid & (s_set == last_set);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s_open) begin
            t_released <= pick_release;
            t_replayed <= pick_replay;
            if (pick_write) begin
                t_op   <= OP_WRITE;
                t_line <= wrq_addr[39:7];
                t_row  <= wrq_addr[6:5];
                t_prim <= wrq_prim;
            end else if (pick_done) begin
                t_op    <= OP_DONE;
                t_line  <= done_line;
                t_entry <= done_entry;
                t_way   <= done_way;
                t_error <= done_error;
            end else if (pick_sweep) begin
                t_op   <= OP_SWEEP;
                t_line <= {27'd0, sweep_set};
                t_mode <= sweep_mode;
            end else if (pick_release) begin
                t_op     <= OP_READ;
                t_line   <= release_line;
                t_row    <= release_row;
                t_prim   <= release_prim;
                t_helper <= release_helper;
                t_slot   <= release_slot;
                t_entry  <= release_entry;
                t_next   <= release_next;
            end else if (pick_replay) begin
                t_op     <= OP_READ;
                t_line   <= replay_line[replay_index];
                t_row    <= replay_row[replay_index];
                t_prim   <= replay_prim[replay_index];
                t_helper <= replay_helper[replay_index];
                t_slot   <= replay_slot[replay_index];
            end else if (pick_read) begin
                t_op     <= OP_READ;
                t_line   <= rdq_addr[39:7];
                t_row    <= rdq_addr[6:5];
                t_prim   <= rdq_prim;
                t_helper <= (rdq_coverage == 4'd0);
                t_slot   <= rdq_slot;
            end
        end
    end

    // write data
    logic t_data_clk;

    crummock_cc_clock_gate u_t_data_gate (
        .clk         (clk),
        .enable      (wrq_pop),
        .test_enable (scan_en),
        .gated_clk   (t_data_clk)
    );

    always_ff @(posedge t_data_clk) begin
        t_wdata <= wrq_data;
        t_be    <= wrq_be;
    end

    // tag-word bypass
    logic [189:0]   t_word;

    assign t_set = t_line[5:0];
    assign t_tag = t_line[32:6];

    // the selects come from S, so only the macro data arrives late
    always_comb begin
        if (bypass_from_d & d_valid) begin
            t_word = d_new_word;
        end else if (bypass_from_last) begin
            t_word = last_word;
        end else begin
            t_word = tag_rd_data[189:0];
        end
    end

    logic [26:0]    way_tag   [4];
    logic [3:0]     way_valid;
    logic [3:0]     way_dirty;
    logic [3:0]     way_busy;
    logic [3:0]     way_drop;
    logic [3:0]     way_count [4];
    logic [11:0]    way_owner [4];
    logic [1:0]     way_pointer;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_tag[w]   = t_word[WAY_BITS*w+F_TAG +: 27];
            way_valid[w] = t_word[WAY_BITS*w+F_VALID];
            way_dirty[w] = t_word[WAY_BITS*w+F_DIRTY];
            way_busy[w]  = t_word[WAY_BITS*w+F_BUSY];
            way_drop[w]  = t_word[WAY_BITS*w+F_DROP];
            way_count[w] = t_word[WAY_BITS*w+F_COUNT +: 4];
            way_owner[w] = t_word[WAY_BITS*w+F_OWNER +: 12];
        end
        way_pointer = t_word[F_POINTER +: 2];
    end

    // tag compare
    logic [3:0]     hit;
    logic           present;
    logic [1:0]     hit_way;
    logic           hit_valid;
    logic           hit_busy;
    logic           hit_drop;
    logic [3:0]     hit_count;
    logic [11:0]    hit_owner;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            hit[w] = (way_tag[w] == t_tag) & (way_valid[w] | way_busy[w]);
        end
        present   = |hit;
        hit_way   = {hit[3] | hit[2], hit[3] | hit[1]};
        hit_valid = |(hit & way_valid);
        hit_busy  = |(hit & way_busy);
        hit_drop  = |(hit & way_drop);
        hit_count = '0;
        hit_owner = '0;
        for (int w = 0; w < 4; w++) begin
            hit_count = hit_count | (hit[w] ? way_count[w] : 4'd0);
            hit_owner = hit_owner | (hit[w] ? way_owner[w] : 12'd0);
        end
    end

    // victim choice
    logic [3:0]     evictable;
    logic [3:0]     empty;
    logic [3:0]     empty_rotated;
    logic [3:0]     evictable_rotated;
    logic [1:0]     victim_offset;
    logic           victim_found;
    logic [1:0]     victim;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            evictable[w] = ~way_busy[w] & (way_count[w] == 4'd0) & ~way_has_entry[w];
            empty[w]     = evictable[w] & ~way_valid[w];
        end
        empty_rotated     = 4'({empty, empty} >> way_pointer);
        evictable_rotated = 4'({evictable, evictable} >> way_pointer);
        victim_found      = |evictable;
        if (|empty_rotated) begin
            victim_offset = empty_rotated[0] ? 2'd0 : empty_rotated[1] ? 2'd1 : empty_rotated[2] ? 2'd2 : 2'd3;
        end else begin
            victim_offset = evictable_rotated[0] ? 2'd0 : evictable_rotated[1] ? 2'd1 : evictable_rotated[2] ? 2'd2 : 2'd3;
        end
        victim = way_pointer + victim_offset;
    end

    // order state
    logic           line_ok;
    logic           line_error;
    logic           line_stale;
    logic           own;
    logic           takeable;

    assign line_ok    = present & hit_valid;
    assign line_error = present & hit_valid & hit_busy;
    assign line_stale = (present & hit_drop) | line_error;
    assign own        = (hit_owner == t_prim);
    assign takeable   = line_ok & (t_helper | (hit_count == 4'd0) | (own & (hit_count != 4'd15)));

    // decision
    logic           read_op;
    logic           queue_read;
    logic           released_read;
    logic           write_op;
    logic           done_op;
    logic           sweep_op;
    logic           reset_op;

    assign read_op       = t_valid & (t_op == OP_READ);
    assign queue_read    = read_op & ~t_released;
    assign released_read = read_op & t_released;
    assign write_op      = t_valid & (t_op == OP_WRITE);
    assign done_op       = t_valid & (t_op == OP_DONE);
    assign sweep_op      = t_valid & (t_op == OP_SWEEP);
    assign reset_op      = sweep_op & (t_mode == SWEEP_RESET);

    // a released quad always finds its line, because a line with waiters is never a victim and INVALIDATE
    // only drops it.
    // a new read of a dropped or failed line is held until the line is gone, because each read that took
    // it would pin it again and a stream of primitives would keep it forever
    logic           q_append;
    logic           q_take;
    logic           q_wait;
    logic           q_fill;
    logic           q_hold;
    logic           r_take;
    logic           r_stop;
    logic           w_ok;
    logic           w_drop;
    logic           take;

    assign q_append = queue_read & match_hit & ~line_stale;
    assign q_take   = queue_read & ~match_hit & ~line_stale & takeable;
    assign q_wait   = queue_read & ~match_hit & ~line_stale & present & ~takeable;
    assign q_fill   = queue_read & ~match_hit & ~present & victim_found;
    assign q_hold   = queue_read & (line_stale | (~match_hit & ~present & ~victim_found));
    assign r_take   = released_read & takeable;
    assign r_stop   = released_read & ~takeable;
    assign w_ok     = write_op & present & (hit_count != 4'd0) & own;
    assign w_drop   = write_op & ~w_ok;
    assign take     = q_take | r_take;

    // list state, with D's append
    logic           d_appends_t_entry;
    logic           list_after_append;
    logic           list_empty_after;
    logic           entry_after;

    assign d_appends_t_entry = d_valid & d_record & (d_entry == t_entry);
    assign list_after_append = entry_list | d_appends_t_entry;
    assign list_empty_after  = ~d_appends_t_entry & (t_next == entry_tail);
    assign entry_after       = (w_ok & match_hit) | (done_op & list_after_append) | (r_take & ~list_empty_after);
    assign t_done_frees      = done_op & ~list_after_append;

    // byte enables by slice
    logic [3:0]     slice_full;
    logic [3:0]     slice_mixed;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            slice_full[k]  = &t_be[8*k +: 8];
            slice_mixed[k] = |t_be[8*k +: 8] & ~slice_full[k];
        end
    end

    // new tag word
    logic [26:0]    new_tag   [4];
    logic [3:0]     new_valid;
    logic [3:0]     new_dirty;
    logic [3:0]     new_busy;
    logic [3:0]     new_drop;
    logic [3:0]     new_count [4];
    logic [11:0]    new_owner [4];
    logic [1:0]     new_pointer;
    logic [3:0]     writeback;
    logic           count_zero_event;
    logic [189:0]   t_new_word;

    always_comb begin
        count_zero_event = 1'b0;
        new_pointer      = way_pointer;
        for (int w = 0; w < 4; w++) begin
            logic on_line;
            logic on_victim;
            logic on_done;
            logic error_after;
            logic retire;

            on_line   = hit[w];
            on_victim = (victim == 2'(w));
            on_done   = (t_way == 2'(w));

            new_tag[w]   = way_tag[w];
            new_valid[w] = way_valid[w];
            new_dirty[w] = way_dirty[w];
            new_busy[w]  = way_busy[w];
            new_drop[w]  = way_drop[w];
            new_count[w] = way_count[w];
            new_owner[w] = way_owner[w];
            writeback[w] = 1'b0;

            // pin for the read
            if (take & on_line & ~t_helper) begin
                new_count[w] = way_count[w] + 4'd1;
                new_owner[w] = t_prim;
            end

            // the allocating quad is the head waiter and pins the new line now, so the forward needs no pipeline slot
            if (q_fill & on_victim) begin
                writeback[w] = way_valid[w] & way_dirty[w];
                new_tag[w]   = t_tag;
                new_valid[w] = 1'b0;
                new_busy[w]  = 1'b1;
                new_dirty[w] = 1'b0;
                new_drop[w]  = 1'b0;
                new_count[w] = t_helper ? 4'd0 : 4'd1;
                new_owner[w] = t_prim;
            end

            // write of the pinning primitive
            if (w_ok & on_line) begin
                new_count[w] = way_count[w] - 4'd1;
                new_dirty[w] = way_dirty[w] | (|t_be & ~line_error);
                count_zero_event = (way_count[w] == 4'd1);
            end

            // a failed fill leaves valid and busy both set, which no other state uses
            if (done_op & on_done) begin
                new_valid[w] = 1'b1;
                new_busy[w]  = t_error;
                new_dirty[w] = way_dirty[w] & ~t_error;
            end

            // retire failed and dropped lines
            error_after = new_valid[w] & new_busy[w];
            retire      = (error_after | (new_drop[w] & new_valid[w])) & (new_count[w] == 4'd0) & ~entry_after
                        & (((w_ok | r_take) & on_line) | (done_op & on_done));

            if (retire) begin
                writeback[w] = new_dirty[w] & ~error_after;
                new_valid[w] = 1'b0;
                new_busy[w]  = 1'b0;
                new_dirty[w] = 1'b0;
                new_drop[w]  = 1'b0;
            end

            // flush, filling ways skipped
            if (sweep_op & (t_mode == SWEEP_FLUSH)) begin
                if (way_valid[w] & ~way_busy[w] & way_dirty[w]) begin
                    writeback[w] = 1'b1;
                    new_dirty[w] = 1'b0;
                end
            end

            // invalidate or drop
            if (sweep_op & (t_mode == SWEEP_INVALIDATE)) begin
                if (way_valid[w] & ~way_busy[w] & (way_count[w] == 4'd0) & ~way_has_entry[w]) begin
                    writeback[w] = way_dirty[w];
                    new_valid[w] = 1'b0;
                    new_dirty[w] = 1'b0;
                    new_drop[w]  = 1'b0;
                end else if (way_valid[w] | way_busy[w]) begin
                    new_drop[w] = 1'b1;
                end
            end

            if (reset_op) begin
                new_tag[w]   = '0;
                new_valid[w] = 1'b0;
                new_dirty[w] = 1'b0;
                new_busy[w]  = 1'b0;
                new_drop[w]  = 1'b0;
                new_count[w] = '0;
                new_owner[w] = '0;
                writeback[w] = 1'b0;
            end

        end

        if (q_fill) begin
            new_pointer = victim + 2'd1;
        end
        if (reset_op) begin
            new_pointer = 2'd0;
        end

        for (int w = 0; w < 4; w++) begin
            t_new_word[WAY_BITS*w+F_TAG +: 27]   = new_tag[w];
            t_new_word[WAY_BITS*w+F_VALID]       = new_valid[w];
            t_new_word[WAY_BITS*w+F_DIRTY]       = new_dirty[w];
            t_new_word[WAY_BITS*w+F_BUSY]        = new_busy[w];
            t_new_word[WAY_BITS*w+F_DROP]        = new_drop[w];
            t_new_word[WAY_BITS*w+F_COUNT +: 4]  = new_count[w];
            t_new_word[WAY_BITS*w+F_OWNER +: 12] = new_owner[w];
        end
        t_new_word[F_POINTER +: 2] = new_pointer;
    end

    // drop flag count
    logic [3:0]     d_old_drop;
    logic [3:0]     d_now_drop;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            d_now_drop[w] = d_new_word[WAY_BITS*w+F_DROP];
        end
        d_drop_add = '0;
        d_drop_sub = '0;
        if (d_tag_write) begin
            for (int w = 0; w < 4; w++) begin
                d_drop_add = d_drop_add + {2'b00, d_now_drop[w] & ~d_old_drop[w]};
                d_drop_sub = d_drop_sub + {2'b00, d_old_drop[w] & ~d_now_drop[w]};
            end
        end
    end

    logic           tag_write;
    logic [1:0]     access_way;
    logic           merge;
    logic           bank_read;
    logic           bank_write;
    logic [5:0]     use_entry;

    assign tag_write  = take | q_fill | w_ok | done_op | sweep_op;
    assign access_way = q_fill ? victim : done_op ? t_way : hit_way;
    assign merge      = w_ok & ~line_error & (|slice_mixed);
    assign bank_read  = take | merge;
    assign bank_write = w_ok & ~line_error & ~(|slice_mixed) & (|slice_full);
    assign use_entry  = (q_wait | q_fill) ? free_entry : (released_read | done_op) ? t_entry : match_entry;

    // D stage
    assign d_hold = d_valid & (((d_bank_read | d_bank_write) & merge_busy[d_bank])
                             | ((|d_writeback_mask) & ~writeback_ready));
    assign d_fire = d_valid & ~d_hold;
    assign t_move = ~d_valid | d_fire;

    // a refused release kills the released quad behind it, and a held read takes the read behind it along
    assign kill = (d_fire & d_release_end & t_released & (d_entry == t_entry))
                | (d_fire & d_hold_read & t_queue_type);

    always_ff @(posedge clk) begin
        if (rst) begin
            d_valid <= 1'b0;
        end else if (t_move) begin
            d_valid <= t_valid & ~kill;
        end
    end

    always_ff @(posedge clk) begin
        if (t_move) begin
            d_line          <= t_line;
            d_row           <= t_row;
            d_prim          <= t_prim;
            d_helper        <= t_helper;
            d_slot          <= t_slot;
            d_entry         <= use_entry;
            d_next          <= t_next;
            d_way           <= access_way;
            d_slot_first    <= slot_first;
            d_slot_second   <= slot_second;
            d_queue_type    <= queue_read;
            d_replayed      <= t_replayed;
            d_hold_read     <= q_hold;
            d_record        <= q_append | q_wait;
            d_new_entry     <= q_wait | q_fill;
            d_fill_start    <= q_fill;
            d_consume       <= r_take;
            d_list_empty    <= list_empty_after;
            d_entry_free    <= (r_take & list_empty_after) | (done_op & ~list_after_append);
            d_stop          <= r_stop;
            d_release_end   <= r_stop | (r_take & list_empty_after);
            d_done_release  <= done_op & list_after_append;
            d_release_event <= count_zero_event & match_hit;
            d_sweep         <= sweep_op;
            d_error_drop    <= w_drop;
            d_error_read    <= done_op & t_error;
            d_old_drop      <= reset_op ? 4'd0 : way_drop;
            d_tag_write     <= tag_write;
            d_bank          <= access_way + t_set[1:0];
            d_bank_read     <= bank_read;
            d_bank_write    <= bank_write;
            d_slice_write   <= slice_full;
            d_merge         <= merge;
            d_return        <= take;
            d_return_error  <= line_error;
        end
    end

    always_ff @(posedge clk) begin
        if (t_move) begin
            for (int w = 0; w < 4; w++) begin
                d_writeback_mask[w]          <= writeback[w] & t_valid & ~kill;
                d_writeback_tags[27*w +: 27] <= way_tag[w];
            end
        end
    end

    logic d_data_clk;

    crummock_cc_clock_gate u_d_data_gate (
        .clk         (clk),
        .enable      (t_move & write_op),
        .test_enable (scan_en),
        .gated_clk   (d_data_clk)
    );

    always_ff @(posedge d_data_clk) begin
        d_wdata <= t_wdata;
        d_be    <= t_be;
    end

    // ops that do not write the tag word pass it through unchanged, so the D bypass needs no write flag
    logic d_word_clk;

    crummock_cc_clock_gate u_d_word_gate (
        .clk         (clk),
        .enable      (t_move & t_valid),
        .test_enable (scan_en),
        .gated_clk   (d_word_clk)
    );

    always_ff @(posedge d_word_clk) begin
        d_new_word <= t_new_word;
    end

    // wake for held reads
    always_comb begin
        d_wake = 1'b0;
        for (int w = 0; w < 4; w++) begin
            d_wake = d_wake | (~d_new_word[WAY_BITS*w+F_BUSY] & (d_new_word[WAY_BITS*w+F_COUNT +: 4] == 4'd0));
        end
        d_wake = d_wake & d_tag_write;
    end

    // last tag-word write
    always_ff @(posedge clk) begin
        if (rst) begin
            last_valid <= 1'b0;
        end else if (d_fire & d_tag_write) begin
            last_valid <= 1'b1;
        end
    end

    logic last_clk;

    crummock_cc_clock_gate u_last_gate (
        .clk         (clk),
        .enable      (d_fire & d_tag_write),
        .test_enable (scan_en),
        .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
        last_set  <= d_line[5:0];
        last_word <= d_new_word;
    end

    // replay bookkeeping
    // a read that finds no way is held, with the read behind it, ahead of every later read, because a later
    // read that took the way first could deadlock a wave whose writes wait for the held read
    logic held_first;
    logic held_again;
    logic replay_done;
    logic take_t_along;

    assign held_first   = d_fire & d_hold_read & ~d_replayed;
    assign held_again   = d_fire & d_hold_read & d_replayed;
    assign replay_done  = d_fire & d_replayed & ~d_hold_read;
    assign take_t_along = held_first & t_queue_type;

    always_ff @(posedge clk) begin
        if (rst) begin
            replay_count <= '0;
            replay_sent  <= '0;
            replay_ready <= 1'b0;
        end else begin
            if (held_first) begin
                replay_count <= take_t_along ? 2'd2 : 2'd1;
                replay_sent  <= '0;
                replay_ready <= 1'b0;
            end else if (held_again) begin
                replay_sent  <= '0;
                replay_ready <= 1'b0;
            end else begin
                replay_count <= replay_count - {1'b0, replay_done};
                replay_sent  <= replay_sent + {1'b0, s_open & pick_replay} - {1'b0, replay_done};
                // the read behind a held one never failed, so it may follow at once
                if (replay_done | (d_fire & d_wake & (d_line[5:0] == replay_line[0][5:0]))) begin
                    replay_ready <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (held_first) begin
            replay_line[0]   <= d_line;
            replay_row[0]    <= d_row;
            replay_prim[0]   <= d_prim;
            replay_helper[0] <= d_helper;
            replay_slot[0]   <= d_slot;
            replay_line[1]   <= t_line;
            replay_row[1]    <= t_row;
            replay_prim[1]   <= t_prim;
            replay_helper[1] <= t_helper;
            replay_slot[1]   <= t_slot;
        end else if (replay_done) begin
            replay_line[0]   <= replay_line[1];
            replay_row[0]    <= replay_row[1];
            replay_prim[0]   <= replay_prim[1];
            replay_helper[0] <= replay_helper[1];
            replay_slot[0]   <= replay_slot[1];
        end
    end

    // invariants
    hit_in_one_way: assert property (@(posedge clk) disable iff (assertions_off)
        ~(t_valid & ~reset_op) | ((hit & (hit - 4'd1)) == 4'd0));

    filling_line_has_entry: assert property (@(posedge clk) disable iff (assertions_off)
        ~(queue_read & present & ~hit_valid) | match_hit);

    released_line_present: assert property (@(posedge clk) disable iff (assertions_off)
        ~released_read | present);

    replay_count_in_range: assert property (@(posedge clk) disable iff (assertions_off)
        (replay_sent <= replay_count) & (replay_count <= 2'd2));

endmodule
