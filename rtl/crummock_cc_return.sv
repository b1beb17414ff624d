module crummock_cc_return (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,

    // from D
    input  logic            d_fire,
    input  logic            d_return,
    input  logic            d_return_error,
    input  logic            d_merge,
    input  logic [1:0]      d_bank,
    input  logic [5:0]      d_set,
    input  logic [1:0]      d_row,
    input  logic [6:0]      d_slot,
    input  logic [255:0]    d_wdata,
    input  logic [31:0]     d_be,

    input  logic [1023:0]   bank_data,

    // critical beat for the head waiter
    input  logic            forward_valid,
    input  logic [255:0]    forward_data,
    input  logic [6:0]      forward_slot,
    input  logic            forward_error,
    output logic            forward_take,

    output logic [3:0]      merge_busy,
    output logic            return_block,
    output logic            merge_write,
    output logic [1:0]      merge_bank,
    output logic [7:0]      merge_addr,
    output logic [255:0]    merge_data,

    output logic            sh_ret_valid,
    output logic [255:0]    sh_ret_data,
    output logic [6:0]      sh_ret_slot,
    output logic            sh_ret_error
);

    // B stage
    logic           b_return;
    logic           b_merge;
    logic [1:0]     b_bank;
    logic [7:0]     b_addr;
    logic [6:0]     b_slot;
    logic           b_error;
    logic [255:0]   b_wdata;
    logic [31:0]    b_be;

    // M stage
    logic           m_return;
    logic           m_merge;
    logic [1:0]     m_bank;
    logic [7:0]     m_addr;
    logic [6:0]     m_slot;
    logic           m_error;
    logic [255:0]   m_data;

    logic [255:0]   b_row_data;
    logic [255:0]   m_next_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            b_return <= 1'b0;
            b_merge  <= 1'b0;
        end else begin
            b_return <= d_fire & d_return;
            b_merge  <= d_fire & d_merge;
        end
    end

    always_ff @(posedge clk) begin
        b_bank  <= d_bank;
        b_addr  <= {d_set, d_row};
        b_slot  <= d_slot;
        b_error <= d_return_error;
    end

    logic b_data_clk;

    crummock_cc_clock_gate u_b_data_gate (
        .clk         (clk),
        .enable      (d_fire & d_merge),
        .test_enable (scan_en),
        .gated_clk   (b_data_clk)
    );

    always_ff @(posedge b_data_clk) begin
        b_wdata <= d_wdata;
        b_be    <= d_be;
    end

    // way select and merge
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            b_row_data[64*k +: 64] = bank_data[256*b_bank + 64*k +: 64];
        end
        for (int i = 0; i < 32; i++) begin
            m_next_data[8*i +: 8] = (b_merge & b_be[i]) ? b_wdata[8*i +: 8] : b_row_data[8*i +: 8];
        end
    end

    // forward in a free cycle
    assign forward_take = forward_valid & ~b_return & ~b_merge;
    assign return_block = forward_valid & (b_return | b_merge);

    always_ff @(posedge clk) begin
        if (rst) begin
            m_return <= 1'b0;
            m_merge  <= 1'b0;
        end else begin
            m_return <= b_return | forward_take;
            m_merge  <= b_merge;
        end
    end

    always_ff @(posedge clk) begin
        m_bank  <= b_bank;
        m_addr  <= b_addr;
        m_slot  <= forward_take ? forward_slot : b_slot;
        m_error <= forward_take ? forward_error : b_error;
    end

    logic m_data_clk;

    crummock_cc_clock_gate u_m_data_gate (
        .clk         (clk),
        .enable      (b_return | b_merge | forward_take),
        .test_enable (scan_en),
        .gated_clk   (m_data_clk)
    );

    always_ff @(posedge m_data_clk) begin
        m_data <= forward_take ? forward_data : m_next_data;
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            merge_busy[b] = (b_merge & (b_bank == 2'(b))) | (m_merge & (m_bank == 2'(b)));
        end
    end

    assign merge_write = m_merge;
    assign merge_bank  = m_bank;
    assign merge_addr  = m_addr;
    assign merge_data  = m_data;

    // R stage beside the north pins
    always_ff @(posedge clk) begin
        if (rst) begin
            sh_ret_valid <= 1'b0;
            sh_ret_slot  <= '0;
            sh_ret_error <= 1'b0;
        end else begin
            sh_ret_valid <= m_return;
            if (m_return) begin
                sh_ret_slot  <= m_slot;
                sh_ret_error <= m_error;
            end
        end
    end

    logic r_data_clk;

    crummock_cc_clock_gate u_r_data_gate (
        .clk         (clk),
        .enable      (m_return),
        .test_enable (scan_en),
        .gated_clk   (r_data_clk)
    );

    always_ff @(posedge r_data_clk) begin
        sh_ret_data <= m_data;
    end

endmodule
