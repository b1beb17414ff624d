module crummock_cc_ctrl (
    input  logic        clk,
    input  logic        rst,

    input  logic        fabric_up,
    input  logic        fabric_enable,
    input  logic        command_phase,
    input  logic        command_invalidate,
    input  logic        event_ack_phase,

    input  logic        core_ready,
    output logic        cfg_enable,
    output logic        cmd_valid,
    output logic        cmd_invalidate,
    input  logic        cmd_done,
    input  logic        err_valid,
    input  logic [2:0]  err_kind,
    input  logic [39:7] err_addr,

    output logic        accept_phase,
    output logic        done_phase,
    output logic        event_phase,
    output logic [2:0]  event_kind,
    output logic [39:7] event_addr
);

    logic        fabric_up_sync;
    logic        command_sync;
    logic        event_ack_sync;
    logic        core_up;
    logic        both_reset;
    logic        command_start;
    logic [2:0]  pending_kind;
    logic [39:7] pending_addr;
    logic [2:0]  merged_kind;
    logic [39:7] merged_addr;
    logic        event_send;
    logic [8:0]  up_history;
    logic        events_open;

    // synchronizers from the fabric
    crummock_cc_sync u_fabric_up_sync (
        .clk      (clk),
        .async_in (fabric_up),
        .sync_out (fabric_up_sync)
    );

    crummock_cc_sync u_enable_sync (
        .clk      (clk),
        .async_in (fabric_enable),
        .sync_out (cfg_enable)
    );

    crummock_cc_sync u_command_sync (
        .clk      (clk),
        .async_in (command_phase),
        .sync_out (command_sync)
    );

    crummock_cc_sync u_event_ack_sync (
        .clk      (clk),
        .async_in (event_ack_phase),
        .sync_out (event_ack_sync)
    );

    // core state over the last nine cycles
    assign core_up = core_ready & ~rst;

    always_ff @(posedge clk) begin
        up_history <= {up_history[7:0], core_up};
    end

    // constants are loaded only when both sides have been in reset for a while, as at power-up.
    // otherwise the side in reset takes the other's phases while the running side holds its own,
    // because two sides following each other would swap phases for as long as both are down.
    assign both_reset = (up_history == 9'd0) & ~fabric_up_sync;

    // commands
    //
    // while the core is down (rst or its reset sweep) the accepted and done phases follow the
    // fabric's request phase, so that a command running at the reset ends with it. they start to
    // follow only once the core has been down for nine cycles, so that core_ready has crossed to the
    // fabric first and STATUS never shows the command done with the core up.
    assign command_start = core_up & fabric_up_sync & (command_sync != accept_phase) & (accept_phase == done_phase);

    always_ff @(posedge clk) begin
        if (both_reset) begin
            accept_phase <= 1'b0;
            done_phase <= 1'b0;
        end else if (~core_up) begin
            if (fabric_up_sync & (up_history == 9'd0)) begin
                accept_phase <= command_sync;
                done_phase <= command_sync;
            end
        end else begin
            if (command_start) begin
                accept_phase <= command_sync;
            end
            if (cmd_done) begin
                done_phase <= accept_phase;
            end
        end
    end

    always_ff @(posedge clk) begin
        cmd_valid <= command_start;
    end

    always_ff @(posedge clk) begin
        if (command_start) begin
            cmd_invalidate <= command_invalidate;
        end
    end

    // error events
    //
    // the fabric takes event phase changes only while it sees the core up and for two hclk cycles
    // after. events wait four cycles after the core comes up, and the power-up constant waits nine
    // cycles after it goes down, so that each lands on the intended side of that window.
    assign events_open = (up_history[3:0] == 4'b1111);

    assign merged_kind = pending_kind | (err_valid ? err_kind : 3'b000);
    assign merged_addr = (pending_kind != 3'b000) ? pending_addr : err_addr;
    assign event_send = events_open & (event_phase == event_ack_sync) & (merged_kind != 3'b000);

    always_ff @(posedge clk) begin
        if (both_reset) begin
            event_phase <= 1'b0;
        end else if (event_send) begin
            event_phase <= ~event_phase;
        end
    end

    // events waiting while the fabric is in reset would be dropped there anyway
    always_ff @(posedge clk) begin
        if (~fabric_up_sync | event_send) begin
            pending_kind <= 3'b000;
        end else begin
            pending_kind <= merged_kind;
        end
    end

    // kind and address stay stable until the fabric has acknowledged them
    always_ff @(posedge clk) begin
        if (event_send) begin
            event_kind <= merged_kind;
            event_addr <= merged_addr;
        end
    end

    always_ff @(posedge clk) begin
        if (err_valid & (pending_kind == 3'b000)) begin
            pending_addr <= err_addr;
        end
    end

endmodule
