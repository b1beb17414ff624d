module crummock_cc_regs #(
    parameter int MISS_ENTRIES = 48
) (
    input  logic        hclk,
    input  logic        rst,

    input  logic        ahb_hsel,
    input  logic [7:0]  ahb_haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    input  logic        core_ready,
    input  logic        accept_phase,
    input  logic        done_phase,
    input  logic        event_phase,
    input  logic [2:0]  event_kind,
    input  logic [39:7] event_addr,

    output logic        fabric_up,
    output logic        fabric_enable,
    output logic        command_phase,
    output logic        command_invalidate,
    output logic        event_ack_phase
);

    localparam logic [7:0] CTRL_OFFSET = 8'h00;
    localparam logic [7:0] CMD_OFFSET = 8'h04;
    localparam logic [7:0] STATUS_OFFSET = 8'h08;
    localparam logic [7:0] ERR_STATUS_OFFSET = 8'h0C;
    localparam logic [7:0] ERR_ADDR_OFFSET = 8'h10;
    localparam logic [7:0] ERR_ADDR_HI_OFFSET = 8'h14;
    localparam logic [7:0] PARAM_OFFSET = 8'h18;

    localparam logic [7:0] SETS = 8'd64;
    localparam logic [3:0] WAYS = 4'd4;

    logic        core_ready_sync;
    logic        accept_sync;
    logic        done_sync;
    logic        event_sync;
    logic        data_phase;
    logic        phase_write;
    logic [7:0]  phase_addr;
    logic        write_strobe;
    logic        ctrl_write;
    logic        command_pending;
    logic        busy;
    logic        command_accept;
    logic        command_send;
    logic [1:0]  core_ready_history;
    logic        event_capture;
    logic [2:0]  error_clear;
    logic [2:0]  error_kept;
    logic [2:0]  error_status;
    logic [39:7] error_addr;
    logic [31:0] read_value;

    // synchronizers from the core
    crummock_cc_sync u_core_ready_sync (
        .clk      (hclk),
        .async_in (core_ready),
        .sync_out (core_ready_sync)
    );

    crummock_cc_sync u_accept_sync (
        .clk      (hclk),
        .async_in (accept_phase),
        .sync_out (accept_sync)
    );

    crummock_cc_sync u_done_sync (
        .clk      (hclk),
        .async_in (done_phase),
        .sync_out (done_sync)
    );

    crummock_cc_sync u_event_sync (
        .clk      (hclk),
        .async_in (event_phase),
        .sync_out (event_sync)
    );

    always_ff @(posedge hclk) begin
        fabric_up <= ~rst;
    end

    // the address phase has no reset and register writes win over the reset, because the
    // synchronizer holds the reset for two cycles after hresetn rises, when a transfer may run
    always_ff @(posedge hclk) begin
        if (ahb_hready) begin
            data_phase <= ahb_hsel & ahb_htrans[1] & (ahb_hsize == 3'b010);
            phase_write <= ahb_hwrite;
            phase_addr <= ahb_haddr;
        end
    end

    assign write_strobe = data_phase & phase_write & ahb_hready;
    assign ctrl_write = write_strobe & (phase_addr == CTRL_OFFSET);

    // CTRL
    always_ff @(posedge hclk) begin
        if (ctrl_write) begin
            fabric_enable <= ahb_hwdata[0];
        end else if (rst) begin
            fabric_enable <= 1'b0;
        end
    end

    // CMD and STATUS.BUSY
    assign busy = command_pending | (command_phase != done_sync);
    assign command_accept = write_strobe & (phase_addr == CMD_OFFSET) & (ahb_hwdata[1:0] != 2'b00) & ~busy;
    assign command_send = command_pending & core_ready_sync;

    // in reset the request phase takes the phase that the core has accepted, because a command
    // that is running must be neither repeated nor reported as finished before its end
    always_ff @(posedge hclk) begin
        if (rst & ~command_accept) begin
            command_pending <= 1'b0;
            command_phase <= accept_sync;
        end else begin
            command_pending <= command_accept | (command_pending & ~command_send);
            if (command_send) begin
                command_phase <= ~command_phase;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (command_accept) begin
            command_invalidate <= ahb_hwdata[1];
        end
    end

    // ERR_STATUS and ERR_ADDR
    //
    // phase changes are taken while the core is seen up and for two cycles after it goes down.
    // other changes come from a power-up load of the core side and are dropped.
    always_ff @(posedge hclk) begin
        core_ready_history <= {core_ready_history[0], core_ready_sync};
    end

    assign event_capture = (event_sync != event_ack_phase) & (core_ready_sync | (core_ready_history != 2'b00));
    assign error_clear = (write_strobe & (phase_addr == ERR_STATUS_OFFSET)) ? ahb_hwdata[2:0] : 3'b000;
    assign error_kept = error_status & ~error_clear;

    // the acknowledge phase follows the core side in every state, which drops the changes not taken
    always_ff @(posedge hclk) begin
        event_ack_phase <= event_sync;
    end

    always_ff @(posedge hclk) begin
        if (rst) begin
            error_status <= 3'b000;
            error_addr <= '0;
        end else begin
            error_status <= error_kept | (event_capture ? event_kind : 3'b000);
            if (event_capture & (error_kept == 3'b000)) begin
                error_addr <= event_addr;
            end
        end
    end

    // read data
    always_comb begin
        read_value = 32'd0;
        case (phase_addr)
            CTRL_OFFSET: read_value[0] = fabric_enable;
            STATUS_OFFSET: read_value[1:0] = {~core_ready_sync, busy};
            ERR_STATUS_OFFSET: read_value[2:0] = error_status;
            ERR_ADDR_OFFSET: read_value[31:7] = error_addr[31:7];
            ERR_ADDR_HI_OFFSET: read_value[7:0] = error_addr[39:32];
            PARAM_OFFSET: read_value[19:0] = {WAYS, SETS, 8'(MISS_ENTRIES)};
            default: read_value = 32'd0;
        endcase
    end

    assign ahb_hrdata = (data_phase & ~phase_write) ? read_value : 32'd0;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

endmodule
