module crummock_cc_wr_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic         open,

    input  logic         sh_wr_valid,
    output logic         sh_wr_ready,
    input  logic [39:0]  sh_wr_addr,
    input  logic [255:0] sh_wr_data,
    input  logic [31:0]  sh_wr_be,
    input  logic [11:0]  sh_wr_prim,

    output logic         wrq_valid,
    output logic [39:0]  wrq_addr,
    output logic [255:0] wrq_data,
    output logic [31:0]  wrq_be,
    output logic [11:0]  wrq_prim,
    input  logic         wrq_pop
);

    logic [51:0] entries [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        ready;
    logic        push;

    assign push = sh_wr_valid & ready;

    // occupancy
    always_comb begin
        count_next = count;
        if (push & ~wrq_pop) begin
            count_next = count + 3'd1;
        end else if (wrq_pop & ~push) begin
            count_next = count - 3'd1;
        end
    end

    // pointers and registered ready
    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (wrq_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            ready <= open & (count_next != 3'd4);
        end
    end

    assign sh_wr_ready = ready & ~rst;

    // address and primitive, the free entry loaded whenever ready is high
    always_ff @(posedge clk) begin
        if (ready) begin
            entries[write_pointer] <= {sh_wr_addr, sh_wr_prim};
        end
    end

    assign wrq_valid = (count != 3'd0);
    assign {wrq_addr, wrq_prim} = entries[read_pointer];

    // data and byte enables, one slice above each column of way banks
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        crummock_cc_wr_slice u_slice (
            .clk           (clk),
            .write         (ready),
            .write_pointer (write_pointer),
            .write_data    (sh_wr_data[64*slice +: 64]),
            .write_be      (sh_wr_be[8*slice +: 8]),
            .read_pointer  (read_pointer),
            .head_data     (wrq_data[64*slice +: 64]),
            .head_be       (wrq_be[8*slice +: 8])
        );
    end

endmodule
