module crummock_cc_sweep (
    input  logic        clk,
    input  logic        rst,

    input  logic        cmd_valid,
    input  logic        cmd_invalidate,
    output logic        cmd_done,
    output logic        command_swept,
    input  logic        command_pending,

    output logic        sweep_valid,
    output logic [5:0]  sweep_set,
    output logic [1:0]  sweep_mode,
    input  logic        sweep_take,

    input  logic        d_fire,
    input  logic        d_sweep,
    input  logic [2:0]  d_drop_add,
    input  logic [2:0]  d_drop_sub,

    output logic        core_ready
);

    localparam logic [1:0] SWEEP_RESET      = 2'd0;
    localparam logic [1:0] SWEEP_FLUSH      = 2'd1;
    localparam logic [1:0] SWEEP_INVALIDATE = 2'd2;

    logic       active;
    logic       issued;
    logic       command_active;
    logic       command_start;
    logic [8:0] drop_count;
    logic       swept;

    // one set at a time
    assign sweep_valid   = active & ~issued;
    assign swept         = d_fire & d_sweep & (sweep_set == 6'd63);
    assign command_start = cmd_valid & core_ready & ~command_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            active         <= 1'b1;
            issued         <= 1'b0;
            sweep_set      <= '0;
            sweep_mode     <= SWEEP_RESET;
            core_ready     <= 1'b0;
            command_active <= 1'b0;
            command_swept  <= 1'b0;
            cmd_done       <= 1'b0;
        end else begin
            cmd_done <= 1'b0;

            // every write-back still open once the sweep has passed set 63 is marked, evictions included,
            // because a miss can evict a dirty line before the sweep reaches its set
            command_swept <= swept & command_active;

            if (sweep_take) begin
                issued <= 1'b1;
            end

            if (d_fire & d_sweep) begin
                issued    <= 1'b0;
                sweep_set <= sweep_set + 6'd1;
            end

            if (swept) begin
                active <= 1'b0;
                if (sweep_mode == SWEEP_RESET) begin
                    core_ready <= 1'b1;
                end
            end

            // command end, once the marks of command_swept are in
            if (command_active & ~active & ~command_swept & (drop_count == 9'd0) & ~command_pending) begin
                command_active <= 1'b0;
                cmd_done       <= 1'b1;
            end

            if (command_start) begin
                command_active <= 1'b1;
                active         <= 1'b1;
                sweep_set      <= '0;
                sweep_mode     <= cmd_invalidate ? SWEEP_INVALIDATE : SWEEP_FLUSH;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            drop_count <= '0;
        end else if (d_fire) begin
            drop_count <= drop_count + {6'd0, d_drop_add} - {6'd0, d_drop_sub};
        end
    end

endmodule
