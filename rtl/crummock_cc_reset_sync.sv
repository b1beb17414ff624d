module crummock_cc_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic scan_mode,
    output logic rst_sync
);

    logic stage1;
    logic stage2;

    // asynchronous assertion is seen within two edges; release is synchronous
    always_ff @(posedge clk) begin
        stage1 <= rst_n_async;
        stage2 <= stage1;
    end

    // in scan the pin drives the reset directly, so the synchronizer stays out of the capture path.
    // the two terms are kept apart because a merged mux lets the pin reach the logic in func mode.
    (* keep *) logic pin_reset;
    (* keep *) logic synced_reset;

    assign pin_reset = scan_mode & ~rst_n_async;
    assign synced_reset = ~scan_mode & ~stage2;
    assign rst_sync = pin_reset | synced_reset;

endmodule
