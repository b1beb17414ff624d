module crummock_cc_pick #(
    parameter int WIDTH = 48,
    parameter int INDEX_BITS = 6
) (
    input  logic [WIDTH-1:0]      request,
    output logic                  found,
    output logic [INDEX_BITS-1:0] index
);

    localparam int LEVELS = $clog2(WIDTH);

    // log-depth prefix or
    logic [WIDTH-1:0] prefix [LEVELS+1];
    logic [WIDTH-1:0] lowest;

    assign prefix[0] = request;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (i >= (1 << level)) begin : g_or
                assign prefix[level+1][i] = prefix[level][i] | prefix[level][i-(1<<level)];
            end else begin : g_copy
                assign prefix[level+1][i] = prefix[level][i];
            end
        end
    end

    assign lowest = request & ~{prefix[LEVELS][WIDTH-2:0], 1'b0};
    assign found = prefix[LEVELS][WIDTH-1];

    always_comb begin
        index = '0;
        for (int i = 0; i < WIDTH; i++) begin
            if (lowest[i]) begin
                index = index | INDEX_BITS'(i);
            end
        end
    end

endmodule
