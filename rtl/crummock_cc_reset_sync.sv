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

    // in scan the pin drives the reset directly, so the synchronizer stays out of the capture path
    assign rst_sync = scan_mode ? ~rst_n_async : ~stage2;

endmodule
