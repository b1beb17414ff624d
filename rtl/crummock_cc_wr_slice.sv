module crummock_cc_wr_slice (
    input  logic        clk,
    input  logic        write,
    input  logic [1:0]  write_pointer,
    input  logic [63:0] write_data,
    input  logic [7:0]  write_be,
    input  logic [1:0]  read_pointer,
    output logic [63:0] head_data,
    output logic [7:0]  head_be
);

    logic [71:0] entries [4];

    always_ff @(posedge clk) begin
        if (write) begin
            entries[write_pointer] <= {write_be, write_data};
        end
    end

    assign {head_be, head_data} = entries[read_pointer];

endmodule
