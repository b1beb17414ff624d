module crummock_cc_table_index #(
    parameter int MISS_ENTRIES = 43
) (
    input logic       clk,
    input logic       assertions_off,

    // T and D
    input logic       t_done,
    input logic       t_released,
    input logic [5:0] t_entry,
    input logic       d_fire,
    input logic       d_record,
    input logic       d_release_event,
    input logic       d_consume,
    input logic [5:0] d_entry,

    // release engine
    input logic [5:0] release_pick,
    input logic       engine_active,
    input logic [5:0] engine_entry,

    // fill engine
    input logic [1:0] buffer_valid,
    input logic [5:0] buffer_entry [2],
    input logic       beat_grant,
    input logic [5:0] head_entry,
    input logic       done_valid,
    input logic       done_take,
    input logic [5:0] done_entry,
    input logic       candidate_valid,
    input logic [5:0] ar_pick
);

    localparam int CHECKS = 10;

    function automatic logic in_range(logic [5:0] value);
        return 32'(value) < MISS_ENTRIES;
    endfunction

    // condition and index of each check
    logic [CHECKS-1:0] used;
    logic [CHECKS-1:0] good;
    logic [5:0]        index [CHECKS];

    assign used[0]  = t_done | t_released;
    assign index[0] = t_entry;
    assign good[0]  = in_range(index[0]);

    assign used[1]  = d_fire & d_record;
    assign index[1] = d_entry;
    assign good[1]  = in_range(index[1]);

    assign used[2]  = d_fire & d_release_event;
    assign index[2] = d_entry;
    assign good[2]  = in_range(index[2]);

    assign used[3]  = d_fire & d_consume;
    assign index[3] = d_entry;
    assign good[3]  = in_range(index[3]);

    assign used[4]  = 1'b1;
    assign index[4] = release_pick;
    assign good[4]  = in_range(index[4]);

    assign used[5]  = engine_active;
    assign index[5] = engine_entry;
    assign good[5]  = in_range(index[5]);

    // Each place of the fill buffer is checked while it holds a beat. The tally keeps the higher of the two.
    assign used[6]  = |buffer_valid;
    assign index[6] = (buffer_valid[1] & (~buffer_valid[0] | (buffer_entry[1] > buffer_entry[0]))) ? buffer_entry[1]
                                                                                                   : buffer_entry[0];
    assign good[6]  = (~buffer_valid[0] | in_range(buffer_entry[0])) & (~buffer_valid[1] | in_range(buffer_entry[1]));

    assign used[7]  = beat_grant;
    assign index[7] = head_entry;
    assign good[7]  = in_range(index[7]);

    assign used[8]  = done_valid & done_take;
    assign index[8] = done_entry;
    assign good[8]  = in_range(index[8]);

    assign used[9]  = ~candidate_valid;
    assign index[9] = ar_pick;
    assign good[9]  = in_range(index[9]);

    // tallies
    string  names [CHECKS] = '{"t_entry_index", "append_index", "release_event_index", "consume_index",
                               "release_pick_index", "engine_tail_index", "buffered_beat_index",
                               "beat_write_index", "done_offer_index", "ar_candidate_index"};
    longint reached [CHECKS];
    longint held [CHECKS];
    longint failures [CHECKS];
    int     highest [CHECKS];

    initial begin
        for (int k = 0; k < CHECKS; k++) begin
            reached[k]  = 0;
            held[k]     = 0;
            failures[k] = 0;
            highest[k]  = -1;
        end
    end

    // Only the first failure of an assertion is printed, because a broken index tends to fail in every cycle
    // after it. The others are counted for the summary at the end of the run.
    task automatic report(int k, logic [5:0] value);
        if (failures[k] == 0) begin
            $error("table index %s: index %0d where the table's condition holds", names[k], value);
        end
        failures[k] += 1;
    endtask

    task automatic note(int k, logic [5:0] value, logic value_good);
        reached[k] += 1;
        if (value_good === 1'b1) begin
            held[k] += 1;
        end
        if (!$isunknown(value) && int'(value) > highest[k]) begin
            highest[k] = int'(value);
        end
    endtask

    // assertions
    // An unknown condition or index fails, as in the RTL's own assertions.
    t_entry_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[0] | good[0])
        else report(0, $sampled(index[0]));
    append_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[1] | good[1])
        else report(1, $sampled(index[1]));
    release_event_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[2] | good[2])
        else report(2, $sampled(index[2]));
    consume_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[3] | good[3])
        else report(3, $sampled(index[3]));
    release_pick_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[4] | good[4])
        else report(4, $sampled(index[4]));
    engine_tail_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[5] | good[5])
        else report(5, $sampled(index[5]));
    buffered_beat_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[6] | good[6])
        else report(6, $sampled(index[6]));
    beat_write_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[7] | good[7])
        else report(7, $sampled(index[7]));
    done_offer_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[8] | good[8])
        else report(8, $sampled(index[8]));
    ar_candidate_index: assert property (@(posedge clk) disable iff (assertions_off) ~used[9] | good[9])
        else report(9, $sampled(index[9]));

    // The conditions are counted by cover statements, so that a tally sees the same cycles and the same reset
    // as its assertion.
    for (genvar k = 0; k < CHECKS; k++) begin : g_tally
        condition: cover property (@(posedge clk) disable iff (assertions_off) used[k])
            note(k, $sampled(index[k]), $sampled(good[k]));
    end

    final begin
        for (int k = 0; k < CHECKS; k++) begin
            $display("INFO table index %s: condition in %0d cycles, index in range in %0d, highest index %0d, %0d failures",
                     names[k], reached[k], held[k], highest[k], failures[k]);
        end
    end

endmodule

bind crummock_cc_core crummock_cc_table_index #(
    .MISS_ENTRIES (MISS_ENTRIES)
) u_table_index (
    .clk             (clk),
    .assertions_off  (assertions_off),
    .t_done          (u_tag_pipe.done_op),
    .t_released      (u_tag_pipe.released_read),
    .t_entry         (t_entry),
    .d_fire          (d_fire),
    .d_record        (d_record),
    .d_release_event (d_release_event),
    .d_consume       (d_consume),
    .d_entry         (d_entry),
    .release_pick    (u_miss_table.release_pick),
    .engine_active   (u_miss_table.engine_active),
    .engine_entry    (u_miss_table.engine_entry),
    .buffer_valid    (u_fill.buffer_valid),
    .buffer_entry    (u_fill.buffer_entry),
    .beat_grant      (beat_grant),
    .head_entry      (u_fill.head_entry),
    .done_valid      (done_valid),
    .done_take       (done_take),
    .done_entry      (done_entry),
    .candidate_valid (u_fill.candidate_valid),
    .ar_pick         (u_fill.ar_pick)
);
