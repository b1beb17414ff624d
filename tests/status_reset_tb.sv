// a netlist run defines both, as the flop's cell input and the net on its D pin
`ifndef STATUS_RESET_FORCE
`define STATUS_RESET_FORCE dut.u_regs.u_core_ready_sync.async_in
`endif
`ifndef STATUS_RESET_SOURCE
`define STATUS_RESET_SOURCE dut.core_ready
`endif

module crummock_cc_status_reset_tb;

    import crummock_cc_model_pkg::*;

    localparam bit [7:0] CTRL = 8'h00;
    localparam bit [7:0] CMD = 8'h04;
    localparam bit [7:0] STATUS = 8'h08;
    localparam bit [7:0] PARAM = 8'h18;
    localparam real HCLK_PERIOD_NS = 2.5;
    localparam real HCLK_FIRST_RISE_NS = 0.37 + HCLK_PERIOD_NS / 2;
    localparam real FALL_LEAD_NS = 100.0;
    localparam int LIMIT_CYCLES = 40000;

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

    function automatic real real_plusarg(string name);
        real value;
        if (!$value$plusargs({name, "=%f"}, value))
            value = -1.0;
        return value;
    endfunction

    crummock_cc_model model;
    real          period_ns = real_plusarg("period_ns");
    real          offset_ns = real_plusarg("offset_ns");
    real          width_ns = real_plusarg("width_ns");
    int           errors = 0;
    bit [11:0]    prim_counter = 0;

    // the case
    bit           command_written = 0;
    realtime      command_time = -1;
    realtime      fall_time = -1;
    real          hclk_phase = -1;
    real          clk_phase = -1;
    int           low_edges = 0;
    int           write_backs_before = 0;

    // STATUS reads
    int           polls = 0;
    int           polls_before = 0;
    real          widest_gap_ns = 0;
    bit [31:0]    first_status = 32'hFFFF_FFFF;
    bit [31:0]    status_at_fall = 32'hFFFF_FFFF;
    int           idle_early = 0;
    bit [31:0]    idle_early_status = 0;
    realtime      idle_early_first = -1;
    realtime      core_reset_first = -1;
    realtime      core_reset_cleared = -1;
    realtime      busy_cleared = -1;
    bit           busy_cleared_in_reset = 0;
    bit           watch_ended = 0;

    // the late copy of core_ready, and a check that the synchronizer saw it one hclk period late
    logic         core_ready_late;
    int           late_checks = 0;
    int           late_misses = 0;

    always @(`STATUS_RESET_SOURCE)
        core_ready_late <= #(HCLK_PERIOD_NS) `STATUS_RESET_SOURCE;

    initial
        force `STATUS_RESET_FORCE = core_ready_late;

    always @(`STATUS_RESET_SOURCE) begin
        logic old_value;
        logic new_value;
        old_value = core_ready_late;
        new_value = `STATUS_RESET_SOURCE;
        #(HCLK_PERIOD_NS / 2);
        if (old_value !== new_value && old_value !== 1'bx && new_value !== 1'bx) begin
            late_checks++;
            if (`STATUS_RESET_FORCE !== old_value)
                late_misses++;
            #(HCLK_PERIOD_NS);
            if (`STATUS_RESET_FORCE !== new_value)
                late_misses++;
        end
    end

    // clocks
    initial begin
        real high_ns;
        if (period_ns <= 0.0 || offset_ns < 0.0 || width_ns <= 0.0) begin
            $display("ERROR status: give +period_ns, +offset_ns and +width_ns");
            $finish;
        end
        $display("CLOCK period_ns=%.3f", period_ns);
        high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
        forever begin
            #(high_ns) clk = 1;
            #(period_ns - high_ns) clk = 0;
        end
    end

    initial begin
        #0.37;
        forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %t status: %s", $time, message);
    endfunction

    function automatic int model_errors();
        return errors + u_shader.errors + u_l2.errors + u_ahb.errors;
    endfunction

    // write-backs of the FLUSH before the fall, and edges that sample rst_n low
    always @(posedge clk) begin
        if (command_written && fall_time < 0 && axi_awvalid === 1'b1 && axi_awready === 1'b1)
            write_backs_before++;
        if (!rst_n && fall_time >= 0)
            low_edges++;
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
        while (prim_counter == 0 || u_shader.prim_in_use(prim_counter))
            prim_counter = prim_counter + 1;
        return prim_counter;
    endfunction

    task automatic wait_quiet(int limit, output bit quiet);
        int waited;
        waited = 0;
        while (!(u_shader.idle() && u_l2.idle()) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        quiet = u_shader.idle() && u_l2.idle();
    endtask

    // four dirty ways in each of sets 0 to 31
    task automatic make_dirty();
        bit quiet;
        for (int set = 0; set < 32; set++)
            for (int tag = 1; tag <= 4; tag++)
                void'(u_shader.queue_read({make_line(set, tag), 2'(tag % 4), 5'd0}, 1'b1, 4'hF, new_prim()));
        wait_quiet(20000, quiet);
        if (!quiet)
            fail("the writes that make the lines dirty did not finish");
        wait_cycles(30);
    endtask

    // rst_n falls offset_ns after the first rising edge of hclk that is FALL_LEAD_NS past the FLUSH write
    task automatic pulse();
        realtime reference;
        reference = command_time + FALL_LEAD_NS;
        reference = HCLK_FIRST_RISE_NS
                    + $ceil((reference - HCLK_FIRST_RISE_NS) / HCLK_PERIOD_NS) * HCLK_PERIOD_NS;
        #(reference + offset_ns - $realtime);
        rst_n = 0;
        fall_time = $realtime;
        u_shader.drop_all();
        u_l2.drop_all();
        model.core_reset();
        foreach (model.versions[line])
            model.reload_line(line, u_l2.peek(line));
        hclk_phase = (fall_time - HCLK_FIRST_RISE_NS) / HCLK_PERIOD_NS;
        hclk_phase = hclk_phase - $floor(hclk_phase);
        clk_phase = (fall_time - real'(longint'(period_ns * 500.0)) / 1000.0) / period_ns;
        clk_phase = clk_phase - $floor(clk_phase);
        $display("PULSE rst_n falls at %t, %.3f of an hclk period and %.3f of a clk period after their rising edges, low for %.3f ns",
                 $realtime, hclk_phase, clk_phase, width_ns);
        #(width_ns);
        rst_n = 1;
    endtask

    // STATUS on every hclk cycle from the FLUSH write, each address phase beside the data phase before it
    task automatic watch_status();
        bit [31:0] value;
        bit [31:0] last;
        realtime   previous;
        realtime   end_time;
        previous = -1;
        last = 32'hFFFF_FFFF;
        end_time = -1;
        while (1) begin
            u_ahb.read(STATUS, value, 1);
            polls++;
            if (previous >= 0 && $realtime - previous > widest_gap_ns)
                widest_gap_ns = $realtime - previous;
            previous = $realtime;
            if (polls == 1)
                first_status = value;
            if (fall_time < 0) begin
                polls_before++;
                status_at_fall = value;
            end
            if (value != last)
                $display("STATUS %h at %t, %.2f ns after the FLUSH write", value, $realtime, $realtime - command_time);
            last = value;

            if (core_reset_first < 0 && value[1]) begin
                core_reset_first = $realtime;
            end
            else if (core_reset_first < 0 && !value[0]) begin
                idle_early++;
                if (idle_early == 1) begin
                    idle_early_status = value;
                    idle_early_first = $realtime;
                    $display("IDLE STATUS %h at %t, BUSY 0 before CORE_RESET read 1", value, $realtime);
                end
            end
            if (core_reset_first >= 0 && busy_cleared < 0 && !value[0]) begin
                busy_cleared = $realtime;
                busy_cleared_in_reset = value[1];
            end
            if (core_reset_first >= 0 && core_reset_cleared < 0 && !value[1])
                core_reset_cleared = $realtime;

            // eight more reads once the core is up, or a limit from the fall
            if (core_reset_cleared >= 0 && end_time < 0)
                end_time = $realtime + 8 * HCLK_PERIOD_NS;
            if (end_time >= 0 && $realtime >= end_time)
                break;
            if (fall_time >= 0 && $realtime - fall_time > 1000 * period_ns)
                break;
        end
        watch_ended = 1;
    endtask

    function automatic real since_fall(realtime moment);
        return moment < 0 || fall_time < 0 ? -1.0 : moment - fall_time;
    endfunction

    task automatic report();
        $display("RESULT offset_ns=%.4f width_ns=%.3f fall_ns=%.3f hclk_phase=%.3f clk_phase=%.3f low_edges=%0d write_backs_before=%0d polls=%0d polls_before=%0d widest_gap_ns=%.3f first_status=%h status_at_fall=%h idle_early=%0d idle_early_status=%h idle_early_first=%.2f core_reset_first=%.2f core_reset_cleared=%.2f busy_cleared=%.2f busy_cleared_in_reset=%0b late_checks=%0d late_misses=%0d errors=%0d watch_ended=%0b",
                 offset_ns, width_ns, fall_time, hclk_phase, clk_phase, low_edges, write_backs_before, polls,
                 polls_before, widest_gap_ns, first_status, status_at_fall, idle_early, idle_early_status,
                 idle_early_first < 0 ? -1.0 : idle_early_first - fall_time, since_fall(core_reset_first),
                 since_fall(core_reset_cleared), since_fall(busy_cleared), busy_cleared_in_reset,
                 late_checks, late_misses, model_errors(), watch_ended);
        $display("BENCH DONE");
    endtask

    initial begin
        bit [31:0] value;
        int        waited;
        $timeformat(-9, 3, " ns", 0);
        model = new();
        u_shader.model = model;
        u_l2.model = model;
        u_l2.latency = 40;
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = 4;
        u_shader.full_enables = 1;
        $display("CASE rst_n falls %.4f ns after an hclk edge and is low for %.3f ns", offset_ns, width_ns);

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
        while (sh_wr_ready !== 1'b1 && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        if (sh_wr_ready !== 1'b1)
            fail("the core is not ready after start-up");
        u_ahb.read(PARAM, value);
        u_l2.miss_entries = int'(value[7:0]);
        u_ahb.write(CTRL, 32'd1);
        wait_cycles(30);

        make_dirty();

        // FLUSH, then the pulse while it runs
        model.command_active = 1;
        u_ahb.write(CMD, 32'd1);
        command_time = $realtime;
        command_written = 1;
        fork
            watch_status();
            pulse();
        join
        model.command_active = 0;
        report();
        $finish;
    end

    // a hard limit, so that a hung block still ends the run
    initial begin
        #(period_ns * LIMIT_CYCLES);
        $display("ERROR status: the run passed %0d cycles", LIMIT_CYCLES);
        report();
        $display("BENCH LIMIT");
        $finish;
    end

endmodule
