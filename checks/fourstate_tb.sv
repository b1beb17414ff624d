`timescale 1ns/1ps

module fourstate_tb;

    localparam realtime CLK_HALF = 0.5555;
    localparam realtime HCLK_HALF = 1.25;
    // two edges through the reset synchronizer and one into the output registers
    localparam int FIRST_CHECKED_EDGE = 3;
    localparam int WAIT_LIMIT = 2000;
    localparam logic [39:0] LINE = 40'h00_1234_5680;

    `include "crummock_cc_signals.svh"

    crummock_cc dut (.*);

    always #CLK_HALF clk = ~clk;
    always #HCLK_HALF hclk = ~hclk;

    string view = "rtl";

    // unknown control outputs
    int clk_edges = 0;
    int hclk_edges = 0;
    int clk_checked = 0;
    int hclk_checked = 0;
    int unknown = 0;

    task automatic report_unknown(string name, logic value, string clock, int edge_number);
        if ($isunknown(value)) begin
            if (unknown < 20) begin
                $display("%0t: %s is %b at %s edge %0d", $time, name, value, clock, edge_number);
            end
            unknown++;
        end
    endtask

    always @(posedge clk) clk_edges++;
    always @(posedge hclk) hclk_edges++;

    always @(negedge clk) begin
        if (clk_edges >= FIRST_CHECKED_EDGE) begin
            clk_checked++;
            report_unknown("sh_rd_ready", sh_rd_ready, "clk", clk_edges);
            report_unknown("sh_wr_ready", sh_wr_ready, "clk", clk_edges);
            report_unknown("sh_ret_valid", sh_ret_valid, "clk", clk_edges);
            report_unknown("axi_arvalid", axi_arvalid, "clk", clk_edges);
            report_unknown("axi_rready", axi_rready, "clk", clk_edges);
            report_unknown("axi_awvalid", axi_awvalid, "clk", clk_edges);
            report_unknown("axi_wvalid", axi_wvalid, "clk", clk_edges);
            report_unknown("axi_wlast", axi_wlast, "clk", clk_edges);
            report_unknown("axi_bready", axi_bready, "clk", clk_edges);
        end
    end

    always @(negedge hclk) begin
        if (hclk_edges >= FIRST_CHECKED_EDGE) begin
            hclk_checked++;
            report_unknown("ahb_hreadyout", ahb_hreadyout, "hclk", hclk_edges);
            report_unknown("ahb_hresp", ahb_hresp, "hclk", hclk_edges);
        end
    end

    // l2 slice: takes every address at once and answers four cycles later
    logic [5:0] read_ids [$];
    logic [5:0] write_ids [$];
    int write_beats = 0;
    int responses = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_arready <= 0;
            axi_awready <= 0;
            axi_wready <= 0;
            axi_rvalid <= 0;
            axi_bvalid <= 0;
            read_ids.delete();
            write_ids.delete();
            write_beats <= 0;
        end else begin
            axi_arready <= 1;
            axi_awready <= 1;
            axi_wready <= 1;
            if (axi_arvalid && axi_arready) begin
                read_ids.push_back(axi_arid);
            end
            if (axi_awvalid && axi_awready) begin
                write_ids.push_back(axi_awid);
            end
            if (axi_wvalid && axi_wready) begin
                write_beats <= write_beats + 1;
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk);
            if (rst_n && read_ids.size() > 0) begin
                logic [5:0] id;
                id = read_ids.pop_front();
                repeat (4) @(posedge clk);
                for (int beat = 0; beat < 4; beat++) begin
                    axi_rvalid <= 1;
                    axi_rid <= id;
                    axi_rdata <= {8{32'h0bad_0000 | beat}};
                    axi_rresp <= 2'b00;
                    axi_rlast <= beat == 3;
                    do @(posedge clk); while (!axi_rready && rst_n);
                end
                axi_rvalid <= 0;
                axi_rlast <= 0;
                responses++;
            end
            if (rst_n && write_ids.size() > 0 && write_beats >= 4) begin
                write_beats <= write_beats - 4;
                axi_bvalid <= 1;
                axi_bid <= write_ids.pop_front();
                axi_bresp <= 2'b00;
                do @(posedge clk); while (!axi_bready && rst_n);
                axi_bvalid <= 0;
                responses++;
            end
        end
    end

    // ahb-lite write with no wait state
    task automatic register_write(logic [7:0] address, logic [31:0] data);
        @(posedge hclk);
        ahb_hsel <= 1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1;
        ahb_hsize <= 3'd2;
        ahb_haddr <= address;
        @(posedge hclk);
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 0;
        ahb_hwdata <= data;
        @(posedge hclk);
    endtask

    task automatic wait_for(string what, ref logic signal);
        int cycles = 0;
        while (signal !== 1'b1) begin
            @(posedge clk);
            cycles++;
            if (cycles > WAIT_LIMIT) begin
                $display("FAIL fourstate: %s not seen within %0d clk cycles, %0d unknown control output values before (%s)",
                         what, WAIT_LIMIT, unknown, view);
                $fatal(1);
            end
        end
        $display("%0t: %s", $time, what);
    endtask

    logic ready_seen;
    logic read_ready_seen;
    logic return_seen;
    logic written_back;

    always @(negedge clk) begin
        ready_seen = sh_wr_ready;
        read_ready_seen = sh_rd_ready;
        return_seen = sh_ret_valid;
        written_back = axi_bvalid && axi_bready;
    end

    task automatic shader_read(logic [11:0] primitive_number, logic [6:0] slot);
        @(posedge clk);
        sh_rd_valid <= 1;
        sh_rd_addr <= LINE;
        sh_rd_bpp64 <= 0;
        sh_rd_coverage <= 4'hf;
        sh_rd_prim <= primitive_number;
        sh_rd_slot <= slot;
        do @(posedge clk); while (sh_rd_ready !== 1'b1);
        sh_rd_valid <= 0;
    endtask

    task automatic shader_write(logic [11:0] primitive_number);
        @(posedge clk);
        sh_wr_valid <= 1;
        sh_wr_addr <= LINE;
        sh_wr_data <= {8{32'h600d_f00d}};
        sh_wr_be <= 32'h0000_ffff;
        sh_wr_prim <= primitive_number;
        do @(posedge clk); while (sh_wr_ready !== 1'b1);
        sh_wr_valid <= 0;
    endtask

    initial begin
        // The design's assertions are held off until the synchronized resets have acted, because before
        // that every register of the four-state run is still unknown.
        $assertoff(0, dut);
        wait (clk_edges >= FIRST_CHECKED_EDGE && hclk_edges >= FIRST_CHECKED_EDGE);
        $asserton(0, dut);
    end

    initial begin
        void'($value$plusargs("view=%s", view));
        $timeformat(-9, 1, " ns", 0);

        // power-up, both resets together with both clocks running
        repeat (10) @(posedge hclk);
        rst_n = 1;
        hresetn = 1;
        wait_for("sh_wr_ready after the power-up reset", ready_seen);

        // enable, one miss, its answering write, a hit and a flush
        register_write(8'h00, 32'h1);
        wait_for("sh_rd_ready after CTRL.ENABLE", read_ready_seen);
        shader_read(12'd1, 7'd3);
        wait_for("the return of the miss", return_seen);
        shader_write(12'd1);
        shader_read(12'd2, 7'd4);
        wait_for("the return of the hit", return_seen);
        register_write(8'h04, 32'h1);
        wait_for("the write-back of the flush", written_back);
        repeat (20) @(posedge clk);

        // core reset alone
        @(posedge clk);
        rst_n <= 0;
        repeat (3) @(posedge clk);
        rst_n <= 1;
        wait_for("sh_wr_ready after the core reset", ready_seen);
        shader_read(12'd3, 7'd5);
        wait_for("the return after the core reset", return_seen);

        // fabric reset alone
        @(posedge hclk);
        hresetn <= 0;
        repeat (10) @(posedge hclk);
        hresetn <= 1;
        repeat (40) @(posedge clk);

        if (unknown != 0) begin
            $display("FAIL fourstate: %0d unknown control output values in %0d clk and %0d hclk cycles (%s)",
                     unknown, clk_checked, hclk_checked, view);
            $fatal(1);
        end
        $display("PASS fourstate: 11 control outputs known in %0d clk and %0d hclk cycles from edge %0d of each clock, %0d AXI responses (%s)",
                 clk_checked, hclk_checked, FIRST_CHECKED_EDGE, responses, view);
        $finish;
    end

endmodule
