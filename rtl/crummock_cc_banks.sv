module crummock_cc_banks (
    input  logic            clk,

    // merge write from M
    input  logic            merge_write,
    input  logic [1:0]      merge_bank,
    input  logic [7:0]      merge_addr,
    input  logic [255:0]    merge_data,
    input  logic [3:0]      merge_busy,

    // pipeline access from D
    input  logic            d_access,
    input  logic [1:0]      d_bank,
    input  logic [7:0]      d_addr,
    input  logic            d_write,
    input  logic [3:0]      d_slice_write,
    input  logic [255:0]    d_wdata,

    // eviction read
    input  logic            evict_request,
    input  logic [1:0]      evict_bank,
    input  logic [7:0]      evict_addr,
    output logic            evict_grant,

    // fill beat
    input  logic            beat_request,
    input  logic [1:0]      beat_bank,
    input  logic [7:0]      beat_addr,
    input  logic [255:0]    beat_data,
    output logic            beat_grant,

    // bank b, slice k at bit 256b+64k
    output logic [1023:0]   bank_data
);

    logic [3:0] merge_select;
    logic [3:0] d_select;
    logic [3:0] evict_select;
    logic [3:0] beat_select;

    // a bank takes no other access while a merge is between its read and its write, and beats rank above
    // eviction reads because a beat that loses its bank costs an R cycle that a miss stream never makes up
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            merge_select[b] = merge_write & (merge_bank == 2'(b));
            d_select[b]     = d_access & (d_bank == 2'(b));
            beat_select[b]  = beat_request & (beat_bank == 2'(b)) & ~merge_busy[b] & ~d_select[b];
            evict_select[b] = evict_request & (evict_bank == 2'(b)) & ~merge_busy[b] & ~d_select[b] & ~beat_select[b];
        end
    end

    assign evict_grant = |evict_select;
    assign beat_grant  = |beat_select;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [7:0] addr;

        always_comb begin
            if (merge_select[b]) begin
                addr = merge_addr;
            end else if (d_select[b]) begin
                addr = d_addr;
            end else if (evict_select[b]) begin
                addr = evict_addr;
            end else begin
                addr = beat_addr;
            end
        end

        for (genvar k = 0; k < 4; k++) begin : g_slice
            logic        enable;
            logic        write;
            logic [63:0] wr_data;

            assign enable = merge_select[b] | (d_select[b] & (~d_write | d_slice_write[k])) | evict_select[b] | beat_select[b];
            assign write  = merge_select[b] | (d_select[b] & d_write) | beat_select[b];

            always_comb begin
                if (merge_select[b]) begin
                    wr_data = merge_data[64*k +: 64];
                end else if (d_select[b]) begin
                    wr_data = d_wdata[64*k +: 64];
                end else begin
                    wr_data = beat_data[64*k +: 64];
                end
            end

            crummock_cc_sram_256x64 u_sram (
                .clk     (clk),
                .enable  (enable),
                .write   (write),
                .addr    (addr),
                .wr_data (wr_data),
                .rd_data (bank_data[256*b + 64*k +: 64])
            );
        end
    end

endmodule
