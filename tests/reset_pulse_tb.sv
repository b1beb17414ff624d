module crummock_cc_reset_pulse_tb;

    import crummock_cc_model_pkg::*;

    localparam bit [7:0] CTRL = 8'h00;
    localparam bit [7:0] STATUS = 8'h08;
    localparam bit [7:0] ERR_STATUS = 8'h0C;
    localparam bit [7:0] PARAM = 8'h18;

    logic         clk = 0;
    logic         rst_n = 0;
    logic         hclk = 0;
    logic         hresetn = 0;
    logic         scan_en = 0;
    logic         scan_mode = 0;
    logic [7:0]   scan_in = 0;
    logic [7:0]   scan_out;

    logic         sh_rd_valid;
    logic         sh_rd_ready;
    logic [39:0]  sh_rd_addr;
    logic         sh_rd_bpp64;
    logic [3:0]   sh_rd_coverage;
    logic [11:0]  sh_rd_prim;
    logic [6:0]   sh_rd_slot;
    logic         sh_wr_valid;
    logic         sh_wr_ready;
    logic [39:0]  sh_wr_addr;
    logic [255:0] sh_wr_data;
    logic [31:0]  sh_wr_be;
    logic [11:0]  sh_wr_prim;
    logic         sh_ret_valid;
    logic [255:0] sh_ret_data;
    logic [6:0]   sh_ret_slot;
    logic         sh_ret_error;

    logic         axi_arvalid;
    logic         axi_arready;
    logic [5:0]   axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [5:0]   axi_rid;
    logic [255:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [5:0]   axi_awid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [255:0] axi_wdata;
    logic [31:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [5:0]   axi_bid;
    logic [1:0]   axi_bresp;

    logic         ahb_hsel;
    logic [7:0]   ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    crummock_cc dut (.*);

    crummock_cc_shader_engine u_shader (.*);

    crummock_cc_l2_slice u_l2 (.*);

    crummock_cc_ahb_manager u_ahb (.*);

    crummock_cc_model model;
    real          period_ns = 1.111;
    int           low_edges = 1;
    longint       cycle = 0;
    int           errors = 0;
    bit [11:0]    prim_counter = 0;

    // the pulse and the window in which the block has not yet come back from it
    bit           in_window = 0;
    bit           released = 0;
    bit           port_closed = 0;
    int           pulse_edge = 0;
    longint       window_end = 0;

    // transfers made while rst_n was high and the block was still entering reset
    int           crossed_ar = 0;
    int           crossed_aw = 0;
    int           crossed_w = 0;
    int           crossed_r = 0;
    int           crossed_b = 0;
    int           crossed_rd = 0;
    int           crossed_wr = 0;
    int           crossed_ret = 0;
    int           withdrawn = 0;
    bit           ar_waiting = 0;
    bit           aw_waiting = 0;
    bit           w_waiting = 0;

    // bursts after the window, against the requests that the block made after it
    int           ar_after [64];
    int           r_after [64];
    int           aw_after [64];
    int           b_after [64];
    int           w_after = 0;
    int           stale_r_beats = 0;
    int           stale_b = 0;
    longint       first_stale_r = -1;
    longint       first_stale_b = -1;
    int           reads_after = 0;
    int           returns_after = 0;

    // clocks
    initial begin
        real value;
        real high_ns;
        if ($value$plusargs("period_ns=%f", value))
            period_ns = value;
        high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
        forever begin
            #(high_ns) clk = 1;
            #(period_ns - high_ns) clk = 0;
        end
    end

    initial begin
        #0.37;
        forever #1.25 hclk = ~hclk;
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %t pulse: %s", $time, message);
    endfunction

    function automatic string flag(string name, logic value);
        return value === 1'b1 ? name : (value === 1'b0 ? "." : "x");
    endfunction

    // one row an edge around the pulse, with v and r for a valid or ready at 1
    function automatic string edge_row();
        string row;
        row = $sformatf("EDGE %0d rst_n=%0b", pulse_edge, rst_n);
        row = {row, " ar=", flag("v", axi_arvalid), flag("r", axi_arready)};
        row = {row, " aw=", flag("v", axi_awvalid), flag("r", axi_awready)};
        row = {row, " w=", flag("v", axi_wvalid), flag("r", axi_wready)};
        row = {row, " r=", flag("v", axi_rvalid), flag("r", axi_rready)};
        row = {row, " b=", flag("v", axi_bvalid), flag("r", axi_bready)};
        row = {row, " sh_rd=", flag("v", sh_rd_valid), flag("r", sh_rd_ready)};
        row = {row, " sh_wr=", flag("v", sh_wr_valid), flag("r", sh_wr_ready)};
        row = {row, " sh_ret=", flag("v", sh_ret_valid)};
        return row;
    endfunction

    // port monitor
    always @(posedge clk) begin
        string moved;
        cycle = cycle + 1;

        // the block is back once its write port opens after the sweep, which keeps it closed
        if (in_window) begin
            pulse_edge++;
            if (released && rst_n && !sh_wr_ready)
                port_closed = 1;
            if (port_closed && rst_n && sh_wr_ready) begin
                in_window = 0;
                window_end = cycle;
                $display("INFO the write port opened at edge %0d, %0d edges after rst_n rose", pulse_edge,
                         pulse_edge - low_edges);
            end
        end

        if (in_window) begin
            moved = "";
            if (rst_n) begin
                if (axi_arvalid && axi_arready) begin
                    crossed_ar++;
                    moved = {moved, $sformatf(" AR id %0d addr %h", axi_arid, axi_araddr)};
                end
                if (axi_awvalid && axi_awready) begin
                    crossed_aw++;
                    moved = {moved, $sformatf(" AW id %0d addr %h", axi_awid, axi_awaddr)};
                end
                if (axi_wvalid && axi_wready) begin
                    crossed_w++;
                    moved = {moved, $sformatf(" W last %0b", axi_wlast)};
                end
                if (axi_rvalid && axi_rready) begin
                    crossed_r++;
                    moved = {moved, $sformatf(" R id %0d", axi_rid)};
                end
                if (axi_bvalid && axi_bready) begin
                    crossed_b++;
                    moved = {moved, $sformatf(" B id %0d", axi_bid)};
                end
                if (sh_rd_valid && sh_rd_ready) begin
                    crossed_rd++;
                    moved = {moved, $sformatf(" read slot %0d", sh_rd_slot)};
                end
                if (sh_wr_valid && sh_wr_ready) begin
                    crossed_wr++;
                    moved = {moved, $sformatf(" write addr %h", sh_wr_addr)};
                end
                if (sh_ret_valid) begin
                    crossed_ret++;
                    moved = {moved, $sformatf(" return slot %0d", sh_ret_slot)};
                end

                // a valid that the L2 saw out of reset must stay up until its handshake
                if (ar_waiting && !axi_arvalid) begin
                    withdrawn++;
                    moved = {moved, " AR valid withdrawn"};
                end
                if (aw_waiting && !axi_awvalid) begin
                    withdrawn++;
                    moved = {moved, " AW valid withdrawn"};
                end
                if (w_waiting && !axi_wvalid) begin
                    withdrawn++;
                    moved = {moved, " W valid withdrawn"};
                end
            end
            ar_waiting = rst_n && axi_arvalid && !axi_arready;
            aw_waiting = rst_n && axi_awvalid && !axi_awready;
            w_waiting = rst_n && axi_wvalid && !axi_wready;
            if (pulse_edge <= low_edges + 6)
                $display("%s%s", edge_row(), moved == "" ? "" : {" moved:", moved});
            else if (moved != "")
                $display("EDGE %0d moved:%s", pulse_edge, moved);
        end
        else if (released) begin
            if (axi_arvalid && axi_arready)
                ar_after[axi_arid]++;
            if (axi_awvalid && axi_awready)
                aw_after[axi_awid]++;
            if (axi_wvalid && axi_wready)
                w_after++;
            if (axi_rvalid && axi_rready) begin
                if (r_after[axi_rid] >= 4 * ar_after[axi_rid]) begin
                    stale_r_beats++;
                    if (first_stale_r < 0) begin
                        first_stale_r = cycle - window_end;
                        $display("INFO %0d cycles after the write port opened the block took an R beat of ID %0d, which it had not requested since the reset",
                                 first_stale_r, axi_rid);
                    end
                end
                else begin
                    r_after[axi_rid]++;
                end
            end
            if (axi_bvalid && axi_bready) begin
                if (b_after[axi_bid] >= aw_after[axi_bid]) begin
                    stale_b++;
                    if (first_stale_b < 0) begin
                        first_stale_b = cycle - window_end;
                        $display("INFO %0d cycles after the write port opened the block took a B of ID %0d, which it had not sent an AW for since the reset",
                                 first_stale_b, axi_bid);
                    end
                end
                else begin
                    b_after[axi_bid]++;
                end
            end
            if (sh_rd_valid && sh_rd_ready)
                reads_after++;
            if (sh_ret_valid)
                returns_after++;
        end
    end

    // helpers

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit [32:0] make_line(int set, int tag);
        return {27'(tag), 6'(set)};
    endfunction

    function automatic bit [11:0] new_prim();
        prim_counter = prim_counter + 1;
        while (u_shader.prim_in_use(prim_counter))
            prim_counter = prim_counter + 1;
        return prim_counter;
    endfunction

    function automatic int send(bit [32:0] line, int row, bit [3:0] coverage);
        return u_shader.queue_read({line, 2'(row), 5'd0}, 1'b1, coverage, new_prim());
    endfunction

    task automatic wait_quiet(int limit, output bit quiet);
        int waited;
        waited = 0;
        while (!(u_shader.idle() && u_l2.idle()) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        quiet = u_shader.idle() && u_l2.idle();
        wait_cycles(16);
    endtask

    task automatic wait_ports(int limit, output bit seen);
        int waited;
        waited = 0;
        while (!(axi_arvalid && axi_awvalid && axi_wvalid) && waited < limit) begin
            keep_hits();
            @(posedge clk);
            waited++;
        end
        seen = axi_arvalid && axi_awvalid && axi_wvalid;
    endtask

    // traffic

    // four dirty ways in each of sets 10 to 17, and clean lines in sets 20 to 27 for hits
    task automatic warm_up();
        bit quiet;
        for (int set = 10; set < 18; set++)
            for (int tag = 1; tag <= 4; tag++)
                void'(send(make_line(set, tag), tag % 4, 4'hF));
        for (int set = 20; set < 28; set++)
            void'(send(make_line(set, 1), 0, 4'h0));
        wait_quiet(20000, quiet);
        if (!quiet)
            fail("the warm-up traffic did not finish");
    endtask

    // helper reads of the clean lines, so that returns keep coming while the misses wait
    function automatic void keep_hits();
        while (u_shader.requests.size() < 4)
            void'(send(make_line(20 + int'(u_shader.random32() % 8), 1), int'(u_shader.random32() % 4), 4'h0));
    endfunction

    // rst_n falls 0.3 of a period after an edge and rises 0.6 of a period after the last edge that sees it
    // low. The L2 slice and the shader engine share it, so they drop what is in flight. The L2's stalls and
    // holds are cleared, so its ready outputs rise at the first edge after the reset.
    task automatic pulse(int edges);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 0;
        pulse_edge = 0;
        in_window = 1;
        u_shader.drop_all();
        u_l2.drop_all();
        model.core_reset();
        foreach (model.versions[line])
            model.reload_line(line, u_l2.peek(line));
        u_l2.ar_stall_percent = 0;
        u_l2.aw_hold_until = 0;
        u_l2.w_hold_until = 0;

        // the first reads after the reset wait at the port
        void'(send(make_line(10, 5), 0, 4'hF));
        void'(send(make_line(20, 1), 1, 4'h0));
        repeat (edges) @(posedge clk);
        #(period_ns * 0.6);
        rst_n = 1;
        released = 1;
    endtask

    initial begin
        int        value;
        bit        seen;
        bit        quiet;
        bit [31:0] status;
        bit [31:0] error_status;
        int        waited;
        int        reads_left;
        if ($value$plusargs("low_edges=%d", value))
            low_edges = value;
        $timeformat(-9, 1, " ns", 0);
        model = new();
        u_shader.model = model;
        u_l2.model = model;
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = 4;
        u_shader.full_enables = 1;
        $display("INFO rst_n low at %0d rising edge(s) of clk, hresetn high, both clocks running", low_edges);

        // start-up with both resets
        rst_n = 0;
        hresetn = 0;
        wait_cycles(24);
        u_ahb.checking = 1;
        @(negedge hclk);
        hresetn = 1;
        @(posedge clk);
        #(period_ns * 0.6);
        rst_n = 1;
        waited = 0;
        while (!sh_wr_ready && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        if (!sh_wr_ready)
            fail("the core is not ready after start-up");
        u_ahb.read(PARAM, status);
        u_l2.miss_entries = int'(status[7:0]);
        u_ahb.write(CTRL, 32'd1);
        wait_cycles(30);
        if (!sh_rd_ready)
            fail("sh_rd_ready is 0 after CTRL.ENABLE was set");

        warm_up();

        // misses with dirty victims while hits return: AR and W are held by the L2, and W of a burst follows
        // only its AW, so the first AW is let through before AW is held too
        u_l2.ar_stall_percent = 100;
        u_l2.w_hold_until = cycle + 1000000;
        for (int set = 10; set < 12; set++)
            void'(send(make_line(set, 5), 0, 4'hF));
        keep_hits();
        waited = 0;
        while (!axi_wvalid && waited < 2000) begin
            keep_hits();
            @(posedge clk);
            waited++;
        end
        u_l2.aw_hold_until = cycle + 1000000;
        for (int set = 12; set < 14; set++)
            void'(send(make_line(set, 5), 0, 4'hF));
        wait_ports(2000, seen);
        if (!seen)
            fail("AR, AW and W were not all valid before the pulse");
        waited = 0;
        while (waited < 200 && !(sh_ret_valid && sh_rd_valid && axi_arvalid && axi_awvalid && axi_wvalid)) begin
            keep_hits();
            @(posedge clk);
            waited++;
        end
        keep_hits();
        $display("INFO at the pulse: arvalid %0b awvalid %0b wvalid %0b, sh_rd_valid %0b, sh_ret_valid %0b, %0d reads outstanding",
                 axi_arvalid, axi_awvalid, axi_wvalid, sh_rd_valid, sh_ret_valid, u_shader.outstanding());
        pulse(low_edges);

        waited = 0;
        while (in_window && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        if (in_window) begin
            in_window = 0;
            fail("the write port did not open within 3000 cycles of the pulse");
        end

        // a dirty victim after the reset, so that a whole write burst follows, and reads of other lines
        for (int tag = 1; tag <= 5; tag++)
            void'(send(make_line(40, tag), tag % 4, 4'hF));
        for (int set = 10; set < 14; set++)
            void'(send(make_line(set, 6), 1, 4'hF));
        wait_quiet(4000, quiet);
        reads_left = u_shader.outstanding();
        u_ahb.read(STATUS, status);
        u_ahb.read(ERR_STATUS, error_status);

        $display("INFO the L2 holds %0d fills, %0d write addresses and %0d whole bursts unpaired, %0d beats of a burst, %0d B responses",
                 u_l2.fills.size() + int'(u_l2.active_valid), u_l2.write_addresses.size(), u_l2.write_bursts.size(),
                 u_l2.burst_beats, u_l2.responses.size());
        $display("INFO after the pulse: %0d reads accepted, %0d returns, %0d R beats and %0d B of IDs not requested since the reset, %0d W beats",
                 reads_after, returns_after, stale_r_beats, stale_b, w_after);
        $display("RESULT edges=%0d crossed=%0d ar=%0d aw=%0d w=%0d r=%0d b=%0d sh_rd=%0d sh_wr=%0d sh_ret=%0d withdrawn=%0d stale_r=%0d stale_b=%0d l2_errors=%0d shader_errors=%0d bench_errors=%0d reads_left=%0d quiet=%0b status=%h err_status=%h",
                 low_edges, crossed_ar + crossed_aw + crossed_w + crossed_r + crossed_b + crossed_rd + crossed_wr + crossed_ret,
                 crossed_ar, crossed_aw, crossed_w, crossed_r, crossed_b, crossed_rd, crossed_wr, crossed_ret,
                 withdrawn, stale_r_beats, stale_b, u_l2.errors, u_shader.errors, errors + u_ahb.errors, reads_left, quiet,
                 status, error_status);
        $display("BENCH DONE");
        $finish;
    end

    // a hard limit, so that a hung block still ends the run
    initial begin
        #(period_ns * 200000);
        $display("ERROR pulse: the run passed 200000 cycles");
        $finish;
    end

endmodule
