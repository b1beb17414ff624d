module crummock_cc_rd_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        open,

    input  logic        sh_rd_valid,
    output logic        sh_rd_ready,
    input  logic [39:0] sh_rd_addr,
    input  logic        sh_rd_bpp64,
    input  logic [3:0]  sh_rd_coverage,
    input  logic [11:0] sh_rd_prim,
    input  logic [6:0]  sh_rd_slot,

    output logic        rdq_valid,
    output logic [39:0] rdq_addr,
    output logic        rdq_bpp64,
    output logic [3:0]  rdq_coverage,
    output logic [11:0] rdq_prim,
    output logic [6:0]  rdq_slot,
    input  logic        rdq_pop
);

    logic [63:0] entries [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        ready;
    logic        push;

    assign push = sh_rd_valid & ready;

    // occupancy
    always_comb begin
        count_next = count;
        if (push & ~rdq_pop) begin
            count_next = count + 3'd1;
        end else if (rdq_pop & ~push) begin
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
            if (rdq_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            ready <= open & (count_next != 3'd4);
        end
    end

    assign sh_rd_ready = ready & ~rst;

    // the free entry under the write pointer is loaded whenever ready is high, because the
    // valid input arrives late and must only move the pointer, not the storage enables
    always_ff @(posedge clk) begin
        if (ready) begin
            entries[write_pointer] <= {sh_rd_addr, sh_rd_bpp64, sh_rd_coverage, sh_rd_prim, sh_rd_slot};
        end
    end

    // head
    assign rdq_valid = (count != 3'd0);
    assign {rdq_addr, rdq_bpp64, rdq_coverage, rdq_prim, rdq_slot} = entries[read_pointer];

endmodule
