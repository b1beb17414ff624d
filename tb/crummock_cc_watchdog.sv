module crummock_cc_watchdog (
    input  logic   clk,
    input  logic   busy,
    input  longint last_progress,
    input  longint cycle
);

    longint cycle_limit = 400000;
    longint stall_limit = 3000;
    bit     fired = 0;

    initial begin
        longint value;
        if ($value$plusargs("max_cycles=%d", value))
            cycle_limit = value;
    end

    always @(posedge clk) begin
        if (!fired && cycle > cycle_limit) begin
            fired = 1;
            $display("ERROR %t watchdog: the run passed %0d cycles", $time, cycle_limit);
            $display("BENCH FAIL");
            $finish;
        end
        if (!fired && busy && cycle - last_progress > stall_limit) begin
            fired = 1;
            $display("ERROR %t watchdog: transfers are outstanding and nothing has moved for %0d cycles",
                     $time, stall_limit);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
