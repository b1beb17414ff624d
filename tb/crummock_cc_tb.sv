module crummock_cc_tb;

    import crummock_cc_model_pkg::*;

    localparam bit [7:0] CTRL = 8'h00;
    localparam bit [7:0] CMD = 8'h04;
    localparam bit [7:0] STATUS = 8'h08;
    localparam bit [7:0] ERR_STATUS = 8'h0C;
    localparam bit [7:0] ERR_ADDR = 8'h10;
    localparam bit [7:0] ERR_ADDR_HI = 8'h14;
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
    string        test = "workload";
    int           seed = 1;
    int           rounds = 1;
    bit [31:0]    random_state = 32'h2545_F491;
    int           errors = 0;
    longint       cycle = 0;
    int           miss_entries = 0;
    bit [11:0]    prim_counter = 0;

    // core reset and enable tracking
    int           core_reset_edges = 0;
    longint       core_release_cycle = 0;
    longint       core_ready_cycle = 0;
    bit           core_ready_seen = 0;
    longint       read_open_cycle = 0;
    bit           read_open_seen = 0;
    bit           enable_shadow = 0;
    longint       enable_change_cycle = 0;
    bit           write_ready_before = 0;
    bit           write_valid_before = 0;
    bit           scan_reset_checked = 0;
    longint       read_stall_cycles = 0;

    // traffic
    bit [32:0]    pool [$];
    bit           line_bpp64 [bit [32:0]];
    bit           traffic_stop = 0;
    bit           traffic_running = 0;
    bit           reread_running = 0;
    int           waves_max_prims = 3;
    int           waves_max_quads = 6;
    int           helper_percent = 10;
    int           wait_for_percent = 20;
    bit           overdraw_stop = 0;
    bit           overdraw_running = 0;
    int           overdraw_ids [$];
    string        review2_cases = "";

    // watchdog
    logic         watchdog_busy = 0;
    longint       watchdog_progress = 0;

    crummock_cc_watchdog u_watchdog (
        .clk           (clk),
        .busy          (watchdog_busy),
        .last_progress (watchdog_progress),
        .cycle         (cycle)
    );

    // core clock in whole picoseconds, so that 1.111 ns is not rounded to 1.112 ns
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

    // fabric clock, offset so that its edges drift against the core clock
    initial begin
        #0.37;
        forever #1.25 hclk = ~hclk;
    end

    function automatic bit [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        if (high <= low)
            return low;
        return low + int'(random32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(random32() % 100) < percent;
    endfunction

    function automatic void seed_all(int value);
        random_state = 32'h2545_F491 ^ (32'(value) * 32'h9E37_79B9);
        u_shader.random_state = 32'h1234_5678 ^ (32'(value) * 32'h85EB_CA77);
        u_l2.random_state = 32'h0BAD_CAFE ^ (32'(value) * 32'hC2B2_AE3D);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %t tb: %s", $time, message);
    endfunction

    function automatic int total_errors();
        return errors + u_shader.errors + u_l2.errors + u_ahb.errors;
    endfunction

    // monitors
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst_n) begin
            core_reset_edges = core_reset_edges + 1;
            core_release_cycle = cycle;
            core_ready_seen = 0;
            read_open_seen = 0;

            // rst_n passes a two-flop synchronizer, so an open write port stays open for two more edges
            if (core_reset_edges == 1 && write_ready_before && !write_valid_before && !sh_wr_ready && !scan_mode)
                fail("sh_wr_ready fell at the first edge after rst_n, before the reset synchronizer");

            // in scan mode the pin bypasses the synchronizer, so the port closes before the first edge
            if (core_reset_edges == 1 && write_ready_before && scan_mode) begin
                scan_reset_checked = 1;
                if (sh_wr_ready)
                    fail("sh_wr_ready is still 1 at the first edge after rst_n in scan mode");
            end
        end
        else begin
            core_reset_edges = 0;
            if (!core_ready_seen && sh_wr_ready) begin
                core_ready_seen = 1;
                core_ready_cycle = cycle;
            end
            if (!read_open_seen && sh_rd_ready) begin
                read_open_seen = 1;
                read_open_cycle = cycle;
            end
        end

        // no port takes a transfer while the core is in reset or in its reset sweep of 64 sets
        if ((core_reset_edges > 3 || (rst_n && cycle - core_release_cycle <= 64))
            && (sh_rd_ready || sh_wr_ready || axi_rready || axi_bready))
            fail("a ready output is 1 during the core reset or its sweep");
        if ((core_reset_edges > 3 || (rst_n && !core_ready_seen))
            && (sh_ret_valid || axi_arvalid || axi_awvalid || axi_wvalid))
            fail("a valid output is 1 before the core is ready");
        if (!enable_shadow && cycle - enable_change_cycle > 24 && sh_rd_ready)
            fail("sh_rd_ready is 1 while CTRL.ENABLE is 0");
        write_ready_before = rst_n && sh_wr_ready;
        write_valid_before = sh_wr_valid;
        if (rst_n && sh_rd_valid && !sh_rd_ready)
            read_stall_cycles = read_stall_cycles + 1;
        if (rst_n && u_l2.slots_idle() && u_shader.cycle - u_shader.last_progress >= 64)
            u_l2.slots_drained();

        watchdog_busy <= !(u_shader.idle() && u_l2.idle());
        watchdog_progress <= (u_shader.last_progress > u_l2.last_progress) ? u_shader.last_progress
                                                                           : u_l2.last_progress;
    end

    // helpers

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit [39:0] quad_address(bit [32:0] line, int quad, bit bpp64);
        if (bpp64)
            return {line, 2'(quad), 5'd0};
        return {line, 3'(quad), 4'd0};
    endfunction

    function automatic bit [32:0] make_line(int set, int tag);
        return {27'(tag), 6'(set)};
    endfunction

    function automatic bit [11:0] new_prim();
        prim_counter = prim_counter + 1;
        while (u_shader.prim_in_use(prim_counter))
            prim_counter = prim_counter + 1;
        return prim_counter;
    endfunction

    function automatic int send(bit [32:0] line, int quad, bit bpp64, bit [3:0] coverage, bit [11:0] prim,
                                bit hold = 0, longint earliest = 0, int wait_for_id = -1,
                                bit [31:0] write_mask = 32'hFFFF_FFFF, int wait_from_id = -1);
        return u_shader.queue_read(quad_address(line, quad, bpp64), bpp64, coverage, prim, hold, earliest,
                                   wait_for_id, write_mask, wait_from_id);
    endfunction

    task automatic wait_returned(int id, int limit, string what);
        int waited;
        waited = 0;
        while (!u_shader.returned(id) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!u_shader.returned(id))
            fail($sformatf("%s: read %0d has not returned after %0d cycles", what, id, limit));
    endtask

    task automatic wait_quiet(int limit, string what);
        int waited;
        waited = 0;
        while (!(u_shader.idle() && u_l2.idle()) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!(u_shader.idle() && u_l2.idle()))
            fail($sformatf("%s: traffic still outstanding after %0d cycles (%0d reads outstanding)", what, limit,
                           u_shader.outstanding()));
        wait_cycles(16);
    endtask

    task automatic reg_write(bit [7:0] addr, bit [31:0] data);
        u_ahb.write(addr, data);
        if (addr == CTRL && enable_shadow != data[0]) begin
            enable_shadow = data[0];
            enable_change_cycle = cycle;
        end
    endtask

    task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
        u_ahb.read(addr, data);
    endtask

    task automatic reg_expect(bit [7:0] addr, bit [31:0] expected, string what);
        u_ahb.expect_read(addr, expected, what);
    endtask

    task automatic command(bit invalidate, int limit, string what);
        bit [31:0] status;
        int        polls;
        int        since [bit [32:0]];
        string     problem;
        foreach (model.versions[line])
            since[line] = model.newest_version(line);
        model.command_active = 1;
        reg_write(CMD, invalidate ? 32'd2 : 32'd1);
        reg_read(STATUS, status);
        if (!status[0])
            fail($sformatf("%s: STATUS.BUSY is 0 right after the command was written", what));
        polls = 0;
        while (status[0] && polls < limit) begin
            wait_cycles(20);
            reg_read(STATUS, status);
            polls++;
        end
        if (status[0])
            fail($sformatf("%s: the command has not ended after %0d polls", what, limit));
        model.command_active = 0;

        // every write accepted before the command is in the L2 once STATUS.BUSY is 0
        foreach (since[line]) begin
            problem = model.check_flushed(line, u_l2.peek(line), since[line]);
            if (problem != "")
                fail($sformatf("%s: %s", what, problem));
        end
    endtask

    task automatic compare_memory(string what);
        string problem;
        int    count;
        count = 0;
        if (traffic_running || !u_shader.idle())
            fail($sformatf("%s: the L2 is compared while traffic is running", what));
        foreach (model.versions[line]) begin
            problem = model.compare_memory(line, u_l2.peek(line));
            if (problem != "")
                fail($sformatf("%s: %s", what, problem));
            count++;
        end
        foreach (u_l2.memory[line])
            if (!model.versions.exists(line))
                fail($sformatf("%s: line %h was written back but never read", what, line));
        u_l2.check_slots_settled(what);
        $display("INFO %s: %0d lines of the L2 compared with the model", what, count);
    endtask

    task automatic flush_and_compare(string what);
        wait_quiet(40000, what);
        command(0, 2000, what);
        wait_quiet(4000, what);
        compare_memory(what);
    endtask

    task automatic wait_core_ready(int limit, string what);
        int waited;
        waited = 0;
        while (!(rst_n && sh_wr_ready) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!sh_wr_ready)
            fail($sformatf("%s: the core is not ready %0d cycles after reset", what, limit));
    endtask

    // rst_n also resets the AXI link and the shader ports, so whatever is in flight is dropped and the L2
    // holds the truth again
    task automatic assert_core_reset();
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 0;
        u_shader.drop_all();
        u_l2.drop_all();
        model.core_reset();
        foreach (model.versions[line])
            model.reload_line(line, u_l2.peek(line));
    endtask

    task automatic release_core_reset();
        @(posedge clk);
        #(period_ns * 0.6);
        rst_n = 1;
    endtask

    // traffic

    function automatic void make_pool(int sets, int tags_per_set, int set_base, int tag_base, int scattered);
        pool.delete();
        for (int s = 0; s < sets; s++)
            for (int t = 0; t < tags_per_set; t++) begin
                bit [32:0] line;
                line = make_line(set_base + s * 5 % 64, tag_base + t * 7 + s);
                pool.push_back(line);
                line_bpp64[line] = chance(50);
            end
        for (int i = 0; i < scattered; i++) begin
            bit [32:0] line;
            line = make_line(random_range(0, 63), tag_base + 500 + i);
            pool.push_back(line);
            line_bpp64[line] = chance(50);
        end
    endfunction

    // a wave holds quads of a few primitives, and a write may wait for an earlier read of its wave
    function automatic void queue_wave();
        int wave_ids [$];
        int prims;
        prims = random_range(1, waves_max_prims);
        for (int p = 0; p < prims; p++) begin
            bit [11:0] prim;
            bit        used [bit [39:0]];
            int        quads;
            prim = new_prim();
            used.delete();
            quads = random_range(1, waves_max_quads);
            for (int q = 0; q < quads; q++) begin
                bit [32:0] line;
                bit        bpp64;
                int        quad;
                bit [3:0]  coverage;
                int        wait_for;
                int        id;
                bit [39:0] addr;
                line = pool[random_range(0, pool.size() - 1)];
                bpp64 = line_bpp64[line];
                quad = random_range(0, bpp64 ? 3 : 7);
                addr = quad_address(line, quad, bpp64);
                if (used.exists(addr))
                    continue;
                used[addr] = 1;
                coverage = chance(helper_percent) ? 4'd0 : 4'(random_range(1, 15));
                wait_for = -1;
                if (wave_ids.size() != 0 && chance(wait_for_percent))
                    wait_for = wave_ids[random_range(0, wave_ids.size() - 1)];
                id = send(line, quad, bpp64, coverage, prim, 0, 0, wait_for);
                wave_ids.push_back(id);
            end
        end
    endfunction

    task automatic traffic(int waves);
        for (int w = 0; w < waves && !traffic_stop; w++) begin
            while (u_shader.requests.size() > 12 && !traffic_stop)
                @(posedge clk);
            if (!traffic_stop)
                queue_wave();
        end
        traffic_running = 0;
    endtask

    // the flag is set before the fork so that a wait right after it cannot miss the generator
    task automatic start_traffic(int waves);
        traffic_stop = 0;
        traffic_running = 1;
        fork
            traffic(waves);
        join_none
    endtask

    task automatic wait_traffic_done(int limit);
        int waited;
        waited = 0;
        while (traffic_running && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (traffic_running)
            fail("the traffic generator did not finish");
    endtask

    // start-up

    task automatic start_up();
        bit [31:0] param;
        rst_n = 0;
        hresetn = 0;
        wait_cycles(24);
        u_ahb.checking = 1;
        @(negedge hclk);
        hresetn = 1;
        release_core_reset();
        wait_core_ready(3000, "start-up");
        wait_cycles(1);
        if (core_ready_seen)
            $display("INFO core ready %0d cycles after rst_n rose", core_ready_cycle - core_release_cycle);
        reg_expect(STATUS, 32'd0, "start-up");
        reg_read(PARAM, param);
        miss_entries = int'(param[7:0]);
        if (param[31:8] != 24'h04_40 || miss_entries < 42 || miss_entries > 48)
            fail($sformatf("PARAM reads %h, expected 4 ways, 64 sets and 42 to 48 entries", param));
        u_l2.miss_entries = miss_entries;
        reg_write(CTRL, 32'd1);
        wait_cycles(30);
        if (!sh_rd_ready)
            fail("sh_rd_ready is 0 after CTRL.ENABLE was set");
    endtask

    function automatic int count_between(ref longint cycles [$], input longint low, input longint high);
        int count;
        count = 0;
        foreach (cycles[i])
            if (cycles[i] > low && cycles[i] <= high)
                count++;
        return count;
    endfunction

    // miss stream over consecutive lines with dirty victims

    task automatic test_workload();
        int        lines;
        int        rereads;
        int        first;
        int        last;
        longint    window;
        real       rate;
        bit [32:0] base;
        bit [11:0] prim;
        $display("COVERS design review findings 2 5 9, every entry of the awaiting-B list");
        u_shader.write_delay_min = 2;
        u_shader.write_delay_max = 2;
        u_shader.full_enables = 1;
        u_shader.discard_percent = 0;
        lines = 1200;
        rereads = 48;
        base = 33'h0_0001_0000;
        for (int i = 0; i < lines; i++) begin
            if (i % 4 == 0)
                prim = new_prim();
            void'(send(base + 33'(i), i % 4, 1, 4'hF, prim));
        end

        // the lines evicted last come back at once, while many of their write-backs await B
        for (int i = 0; i < rereads; i++) begin
            if (i % 4 == 0)
                prim = new_prim();
            void'(send(base + 33'(lines - 256 - rereads + i), (i + 1) % 4, 1, 4'hF, prim));
        end
        wait_quiet(60000, "workload");
        if (u_l2.reads_requested != lines + rereads)
            fail($sformatf("workload: %0d fills for %0d missing lines", u_l2.reads_requested, lines + rereads));
        if (u_l2.write_backs != lines + rereads - 256)
            fail($sformatf("workload: %0d write-backs, expected one for each of the %0d dirty victims",
                           u_l2.write_backs, lines + rereads - 256));
        first = 320;
        last = 1120;
        window = u_l2.fill_done_cycles[last] - u_l2.fill_done_cycles[first];
        rate = real'(last - first) / real'(window);
        $display("INFO R channel in the window: %0d cycles stalled by axi_rready, %0d cycles with no beat to send",
                 count_between(u_l2.r_stall_cycles, u_l2.fill_done_cycles[first], u_l2.fill_done_cycles[last]),
                 count_between(u_l2.r_empty_cycles, u_l2.fill_done_cycles[first], u_l2.fill_done_cycles[last]));
        $display("FIGURE miss_lines_per_cycle %0.4f", rate);
        $display("FIGURE miss_entries %0d", miss_entries);
        $display("FIGURE steady_start_ns %0.1f", real'(u_l2.fill_done_cycles[first]) * period_ns);
        $display("FIGURE steady_end_ns %0.1f", real'(u_l2.fill_done_cycles[last]) * period_ns);

        // finding 9 on every entry of the awaiting-B list, with the miss table otherwise idle
        wait_quiet(4000, "workload");
        reread_running = 1;
        fork
            reread_written_back();
        join_none
        command(1, 4000, "INVALIDATE of dirty lines");
        reread_running = 0;
        flush_and_compare("workload");
    endtask

    // every line whose write-back address is taken is read again at once, so its fill must wait for B
    task automatic reread_written_back();
        longint seen;
        int     count;
        seen = u_l2.last_aw_cycle;
        count = 0;
        while (reread_running) begin
            @(posedge clk);
            if (u_l2.last_aw_cycle != seen) begin
                seen = u_l2.last_aw_cycle;
                void'(send(u_l2.last_aw_line, count % 4, 1, 4'hF, new_prim()));
                count++;
            end
        end
        $display("INFO %0d lines read again as their write-back started", count);
    endtask

    // uncontended hits, registers, the closed read port

    task automatic test_registers();
        bit [31:0] data;
        reg_expect(CTRL, 32'd1, "registers");
        reg_expect(CMD, 32'd0, "registers");
        reg_expect(STATUS, 32'd0, "registers");
        reg_expect(ERR_STATUS, 32'd0, "registers");
        reg_expect(ERR_ADDR, 32'd0, "registers");
        reg_expect(ERR_ADDR_HI, 32'd0, "registers");
        reg_expect(8'h1C, 32'd0, "unused address");
        reg_expect(8'h20, 32'd0, "unused address");
        reg_expect(8'h40, 32'd0, "unused address");
        reg_expect(8'hFC, 32'd0, "unused address");
        reg_write(CTRL, 32'hFFFF_FFFF);
        reg_expect(CTRL, 32'd1, "CTRL holds only ENABLE");
        reg_write(STATUS, 32'hFFFF_FFFF);
        reg_write(PARAM, 32'd0);
        reg_write(ERR_ADDR, 32'hFFFF_FFFF);
        reg_write(ERR_ADDR_HI, 32'hFFFF_FFFF);
        reg_write(ERR_STATUS, 32'hFFFF_FFFF);
        reg_write(8'h1C, 32'hFFFF_FFFF);
        reg_expect(STATUS, 32'd0, "STATUS is read-only");
        reg_expect(ERR_ADDR, 32'd0, "ERR_ADDR is read-only");
        reg_expect(ERR_ADDR_HI, 32'd0, "ERR_ADDR_HI is read-only");
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS clears only set bits");
        reg_expect(8'h1C, 32'd0, "unused address ignores writes");
        reg_read(PARAM, data);
        if (int'(data[7:0]) != miss_entries || data[31:8] != 24'h04_40)
            fail($sformatf("PARAM changed to %h after a write", data));

        // only selected 32-bit NONSEQ or SEQ transfers count
        u_ahb.transfer(1, 2'b10, 1, CTRL, 3'd0, 32'd0, data);
        u_ahb.transfer(1, 2'b10, 1, CTRL, 3'd1, 32'd0, data);
        u_ahb.transfer(0, 2'b10, 1, CTRL, 3'd2, 32'd0, data);
        u_ahb.transfer(1, 2'b00, 1, CTRL, 3'd2, 32'd0, data);
        u_ahb.transfer(1, 2'b01, 1, CTRL, 3'd2, 32'd0, data);
        reg_expect(CTRL, 32'd1, "CTRL after ignored transfers");
        u_ahb.transfer(1, 2'b11, 1, CTRL, 3'd2, 32'd0, data);
        enable_shadow = 0;
        enable_change_cycle = cycle;
        reg_expect(CTRL, 32'd0, "CTRL after a SEQ write");
        reg_write(CTRL, 32'd1);
        reg_expect(CTRL, 32'd1, "CTRL");

        // an address phase held by another subordinate's wait states is taken once, when the bus is ready
        for (int wait_states = 1; wait_states <= 3; wait_states++) begin
            u_ahb.transfer_behind_other(1, CTRL, 32'd1, wait_states, data);
            reg_expect(CTRL, 32'd1, "CTRL written behind another subordinate's wait states");
            u_ahb.transfer_behind_other(1, CMD, 32'd0, wait_states, data);
            reg_expect(STATUS, 32'd0, "STATUS after a CMD write of 0 behind another subordinate's wait states");
            u_ahb.transfer_behind_other(0, PARAM, 32'd0, wait_states, data);
            if (int'(data[7:0]) != miss_entries || data[31:8] != 24'h04_40)
                fail($sformatf("PARAM read behind another subordinate's wait states gave %h", data));
        end
    endtask

    task automatic test_hits();
        bit [32:0] warm [$];
        int        ids [$];
        int        worst;
        int        worst_stream;
        int        fills_before;
        int        id;
        bit [11:0] prim;
        $display("COVERS hit latency, registers, closed read port");
        test_registers();

        // warm sixteen lines in sixteen sets
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = 4;
        for (int i = 0; i < 16; i++) begin
            bit [32:0] line;
            line = make_line(3 * i + 1, 40 + i);
            warm.push_back(line);
            line_bpp64[line] = i >= 8;
            void'(send(line, i % 4, i >= 8, 4'hF, new_prim()));
        end
        wait_quiet(3000, "hits warm-up");

        // isolated hits
        fills_before = u_l2.reads_requested;
        worst = 0;
        for (int round = 0; round < 4; round++)
            foreach (warm[i]) begin
                int latency;
                id = send(warm[i], (round + i) % (line_bpp64[warm[i]] ? 4 : 8), line_bpp64[warm[i]],
                          4'(random_range(1, 15)), new_prim());
                wait_returned(id, 400, "isolated hit");
                latency = int'(u_shader.reads[id].return_cycle - u_shader.reads[id].accept_cycle);
                if (latency > worst)
                    worst = latency;
                wait_cycles(12);
            end
        wait_quiet(2000, "isolated hits");

        // hits back to back, with the writes held so that nothing else needs the pipeline
        prim = new_prim();
        ids.delete();
        foreach (warm[i])
            ids.push_back(send(warm[i], 3 - (i % 4), line_bpp64[warm[i]], 4'hF, prim, 1));
        foreach (ids[i])
            wait_returned(ids[i], 400, "back-to-back hits");
        worst_stream = 0;
        foreach (ids[i]) begin
            int latency;
            latency = int'(u_shader.reads[ids[i]].return_cycle - u_shader.reads[ids[i]].accept_cycle);
            if (latency > worst_stream)
                worst_stream = latency;
            if (i > 0 && u_shader.reads[ids[i]].accept_cycle != u_shader.reads[ids[i - 1]].accept_cycle + 1)
                fail($sformatf("back-to-back hit %0d was accepted %0d cycles after the one before", i,
                               u_shader.reads[ids[i]].accept_cycle - u_shader.reads[ids[i - 1]].accept_cycle));
        end
        foreach (ids[i])
            u_shader.release_write(ids[i]);
        wait_quiet(2000, "back-to-back hits");
        if (u_l2.reads_requested != fills_before)
            fail($sformatf("hits: %0d fills were requested for lines that were valid",
                           u_l2.reads_requested - fills_before));
        $display("INFO longest latency of isolated hits %0d cycles, of back-to-back hits %0d cycles", worst,
                 worst_stream);
        if (worst_stream > worst)
            worst = worst_stream;
        $display("FIGURE hit_latency_cycles %0d", worst);
        if (worst > 7)
            fail($sformatf("hit latency %0d cycles, at most 7 allowed", worst));
        if (worst == 0)
            fail("no hit was measured");

        // a closed read port takes no read, the write port stays open
        prim = new_prim();
        id = send(warm[0], 1, 0, 4'hF, prim, 1);
        wait_returned(id, 400, "closed port set-up");
        reg_write(CTRL, 32'd0);
        wait_cycles(40);
        ids.delete();
        ids.push_back(send(warm[1], 2, 0, 4'hF, new_prim()));
        u_shader.release_write(id);
        wait_cycles(200);
        if (!u_shader.written(id))
            fail("the write port did not take a write while the cache was disabled");
        if (u_shader.reads[ids[0]].accept_cycle != 0 || u_shader.returned(ids[0]))
            fail("a read was taken while the cache was disabled");
        reg_write(CTRL, 32'd1);
        wait_returned(ids[0], 400, "read after enable");
        flush_and_compare("hits");
    endtask

    // order, chaining, helper quads and the directed cases of the design review

    task automatic test_order();
        bit [32:0] line;
        bit [11:0] prim;
        bit [11:0] first_prim;
        int        ids [$];
        int        id;
        int        held;
        int        next;
        $display("COVERS design review findings 1 3 4 9, protocol model finding M1");
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = 12;
        u_shader.discard_percent = 20;

        // back-to-back quads chain onto one missing line, two primitives and a helper
        line = make_line(2, 300);
        prim = new_prim();
        for (int quad = 0; quad < 8; quad++)
            void'(send(line, quad, 0, 4'(quad + 1), prim));
        prim = new_prim();
        void'(send(line, 0, 0, 4'hF, prim));
        void'(send(line, 3, 0, 4'h0, prim));
        void'(send(line, 5, 0, 4'hA, prim));
        prim = new_prim();
        void'(send(line, 5, 0, 4'h5, prim));
        line = make_line(3, 300);
        for (int p = 0; p < 4; p++) begin
            prim = new_prim();
            void'(send(line, 2, 1, 4'hF, prim));
            void'(send(line, p == 2 ? 3 : p, 1, 4'h3, prim));
        end
        wait_quiet(4000, "chaining");

        // two primitives on one valid line
        line = make_line(3, 300);
        for (int p = 0; p < 3; p++) begin
            prim = new_prim();
            void'(send(line, 0, 1, 4'hF, prim));
            void'(send(line, (p + 1) % 4, 1, 4'hC, prim));
        end
        wait_quiet(3000, "two primitives");

        // helper quads wait for a missing line but not for pins, and pin nothing
        line = make_line(4, 300);
        id = send(line, 1, 0, 4'h0, new_prim());
        wait_returned(id, 400, "helper on a missing line");
        line = make_line(3, 300);
        held = send(line, 1, 1, 4'hF, new_prim(), 1);
        wait_returned(held, 200, "helper set-up");
        id = send(line, 1, 1, 4'h0, new_prim());
        wait_returned(id, 60, "helper behind another primitive's pin");
        next = send(line, 1, 1, 4'hF, new_prim());
        wait_cycles(60);
        if (u_shader.returned(next))
            fail("a read returned before the earlier primitive's write");
        u_shader.release_write(held);
        wait_returned(next, 200, "read after the pin was released");
        wait_quiet(1000, "helpers");
        id = send(line, 2, 1, 4'h0, new_prim());
        wait_returned(id, 60, "helper on a free line");
        wait_cycles(4);
        next = send(line, 2, 1, 4'hF, new_prim());
        wait_returned(next, 60, "read after a helper");
        if (u_shader.reads[next].return_cycle - u_shader.reads[next].accept_cycle > 7)
            fail("a helper quad left its line pinned");
        wait_quiet(2000, "helpers");

        // finding 3, a released quad that is still blocked goes back to the head of its list
        line = make_line(3, 300);
        held = send(line, 3, 1, 4'hF, new_prim(), 1);
        ids.delete();
        ids.push_back(send(line, 3, 1, 4'hF, new_prim()));
        prim = new_prim();
        ids.push_back(send(line, 3, 1, 4'hF, prim));
        ids.push_back(send(line, 0, 1, 4'hF, prim));
        wait_returned(held, 200, "finding 3 set-up");
        wait_cycles(40);
        foreach (ids[i])
            if (u_shader.returned(ids[i]))
                fail("finding 3: a read returned while an earlier primitive held the line");
        u_shader.release_write(held);
        wait_quiet(2000, "finding 3, valid line");

        line = make_line(5, 300);
        held = send(line, 1, 0, 4'hF, new_prim(), 1);
        ids.delete();
        ids.push_back(send(line, 1, 0, 4'hF, new_prim()));
        ids.push_back(send(line, 1, 0, 4'hF, new_prim()));
        wait_returned(held, 400, "finding 3 fill");
        wait_cycles(60);
        foreach (ids[i])
            if (u_shader.returned(ids[i]))
                fail("finding 3: a waiter released by the fill returned before the head's write");
        u_shader.release_write(held);
        wait_quiet(2000, "finding 3, missing line");

        // finding 1, reads up to five cycles behind a write with mixed byte enables
        line = make_line(6, 300);
        void'(send(line, 0, 0, 4'hF, new_prim()));
        wait_quiet(1000, "finding 1 set-up");
        held = send(line, 0, 0, 4'hF, new_prim(), 1, 0, -1, 32'h0000_000F);
        wait_returned(held, 200, "finding 1 set-up");
        for (int offset = -1; offset <= 5; offset++) begin
            @(posedge clk);
            prim = new_prim();
            next = send(line, 0, 0, 4'hF, prim, 1, cycle + 1 + offset, -1, offset[0] ? 32'h0000_0F0F : 32'h0000_00F0);
            void'(send(line, 6, 0, 4'hF, prim, 0, cycle + 1 + offset));
            void'(send(line, 1, 0, 4'hF, prim, 0, cycle + 1 + offset));
            u_shader.release_write(held);
            wait_returned(next, 200, "finding 1");
            held = next;
        end
        u_shader.release_write(held);
        wait_quiet(2000, "finding 1");

        // finding 4, the last beat of a fill against hits to the other ways of its set
        for (int round = 0; round < 3; round++) begin
            bit [32:0] hit_line;
            bit [32:0] other_line;
            bit [32:0] fill_line;
            longint    last_beat;
            int        fill_id;
            hit_line = make_line(10 + round, 300);
            other_line = make_line(10 + round, 301);
            fill_line = make_line(10 + round, 302);
            void'(send(hit_line, 0, 0, 4'hF, new_prim()));
            void'(send(other_line, 0, 1, 4'hF, new_prim()));
            wait_quiet(1000, "finding 4 set-up");
            fill_id = send(fill_line, 2, 1, 4'hF, new_prim());
            wait_fill_requested(fill_line, 400, "finding 4");
            last_beat = longint'(u_l2.ar_cycles[fill_line]) + u_l2.latency + 3;
            prim = new_prim();
            for (int j = 0; j < 12; j++)
                if (j < 8)
                    void'(send(hit_line, j, 0, 4'hF, prim, 0, last_beat - 10 + round * 2 + j));
                else
                    void'(send(other_line, j - 8, 1, 4'hF, prim, 0, last_beat - 10 + round * 2 + j));
            wait_quiet(2000, "finding 4");
            fills_expected_none(fill_line, "finding 4");
        end

        // finding 9, a miss to a line whose write-back awaits B
        line = make_line(20, 300);
        void'(send(line, 1, 1, 4'hF, new_prim()));
        wait_quiet(1000, "finding 9 set-up");
        for (int t = 1; t <= 6; t++)
            void'(send(make_line(20, 300 + t), 0, 1, 4'h0, new_prim()));
        begin
            int waited;
            waited = 0;
            while (!u_l2.write_back_pending(line) && waited < 3000) begin
                @(posedge clk);
                waited++;
            end
            if (!u_l2.write_back_pending(line))
                fail("finding 9: the dirty line was not written back");
        end
        id = send(line, 1, 1, 4'hF, new_prim());
        wait_returned(id, 1000, "finding 9");
        wait_quiet(2000, "finding 9");

        // protocol model finding M1, one wave over five lines of one set, and every write waits for
        // all earlier reads of the wave
        for (int round = 0; round < 2; round++) begin
            int first_id;
            int last_id;
            prim = new_prim();
            first_id = -1;
            last_id = -1;
            for (int t = 0; t < 6; t++) begin
                line = make_line(24 + round, 310 + round * 10 + (t == 0 ? 0 : t - 1));
                id = send(line, t == 1 ? 1 : 0, 1, 4'hF, prim, 0, 0, last_id, 32'hFFFF_FFFF, first_id);
                if (first_id < 0)
                    first_id = id;
                last_id = id;
            end
            wait_quiet(4000, "five lines of one set in one wave");
        end
        flush_and_compare("order");
    endtask

    task automatic wait_fill_requested(bit [32:0] line, int limit, string what);
        int waited;
        waited = 0;
        while (!u_l2.ar_cycles.exists(line) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!u_l2.ar_cycles.exists(line))
            fail($sformatf("%s: no fill of line %h was requested", what, line));
    endtask

    // the line was filled once and must now hit
    task automatic fills_expected_none(bit [32:0] line, string what);
        int fills_before;
        int id;
        fills_before = u_l2.reads_requested;
        id = send(line, 3, 1, 4'hF, new_prim());
        wait_returned(id, 100, what);
        if (u_l2.reads_requested != fills_before)
            fail($sformatf("%s: line %h was fetched again, so its fill never completed", what, line));
    endtask

    // FLUSH and INVALIDATE in mid-traffic, and against pinned lines

    task automatic test_flush();
        bit [31:0] status;
        int        held;
        int        id;
        int        fills_before;
        bit [32:0] line;
        $display("COVERS design review finding 10");
        u_l2.set_stalls(10);
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = 24;
        u_shader.discard_percent = 15;
        make_pool(8, 6, 7, 1000, 6);
        start_traffic(90);
        wait_cycles(600);
        command(0, 2000, "FLUSH in traffic");
        wait_cycles(300);
        command(1, 2000, "INVALIDATE in traffic");
        wait_cycles(200);
        command(0, 2000, "FLUSH in traffic");
        wait_traffic_done(60000);
        wait_quiet(40000, "flush traffic");

        // INVALIDATE waits for a pinned line to be written
        line = pool[0];
        held = send(line, 0, line_bpp64[line], 4'hF, new_prim(), 1);
        wait_returned(held, 400, "pinned line");
        model.command_active = 1;
        reg_write(CMD, 32'd2);
        wait_cycles(600);
        reg_read(STATUS, status);
        if (!status[0])
            fail("INVALIDATE ended while a line was still pinned");
        u_shader.release_write(held);
        wait_cycles(400);
        reg_read(STATUS, status);
        if (status[0])
            fail("INVALIDATE did not end after the pinned line was written");
        model.command_active = 0;
        fills_before = u_l2.reads_requested;
        id = send(line, 0, line_bpp64[line], 4'hF, new_prim());
        wait_returned(id, 400, "read after INVALIDATE");
        if (u_l2.reads_requested == fills_before)
            fail("a line dropped by INVALIDATE still hit");

        // FLUSH does not wait for pins
        line = pool[1];
        held = send(line, 1, line_bpp64[line], 4'hF, new_prim(), 1);
        wait_returned(held, 400, "pinned line");
        command(0, 200, "FLUSH with a pinned line");
        u_shader.release_write(held);
        wait_quiet(2000, "FLUSH with a pinned line");

        // everything reaches the L2, then every line is fetched again after INVALIDATE
        flush_and_compare("flush");
        command(1, 2000, "INVALIDATE");
        fills_before = u_l2.reads_requested;
        foreach (pool[i])
            void'(send(pool[i], 0, line_bpp64[pool[i]], 4'h0, new_prim()));
        wait_quiet(20000, "reads after INVALIDATE");
        if (u_l2.reads_requested - fills_before != pool.size())
            fail($sformatf("%0d fills after INVALIDATE for %0d lines", u_l2.reads_requested - fills_before, pool.size()));
        flush_and_compare("flush");
    endtask

    // AXI errors and the error registers

    function automatic bit [31:0] error_address_low(bit [32:0] line);
        return {line[24:0], 7'd0};
    endfunction

    function automatic bit [31:0] error_address_high(bit [32:0] line);
        return {24'd0, line[32:25]};
    endfunction

    task automatic test_errors();
        bit [32:0] line;
        bit [32:0] dirty_line;
        bit [32:0] stray_line;
        int        head;
        int        second;
        int        third;
        int        id;
        $display("COVERS design review finding 6, AXI errors, error registers");
        u_shader.write_delay_min = 4;
        u_shader.write_delay_max = 12;

        // finding 6, an error on the second beat with waiters of two primitives
        line = make_line(9, 700);
        u_l2.arm_read_error(line, 1);
        head = send(line, 2, 1, 4'hF, new_prim(), 1);
        second = send(line, 3, 1, 4'hF, new_prim());
        third = send(line, 2, 1, 4'hF, u_shader.reads[second].prim);
        wait_returned(head, 400, "finding 6 head");
        $display("INFO finding 6: the head waiter returned with error flag %0d", u_shader.reads[head].error);
        wait_cycles(10);
        u_shader.release_write(head);
        wait_quiet(3000, "finding 6");
        reg_expect(ERR_STATUS, 32'd1, "READ_ERROR alone after a fill error");
        reg_expect(ERR_ADDR, error_address_low(line), "ERR_ADDR of the fill error");
        reg_expect(ERR_ADDR_HI, error_address_high(line), "ERR_ADDR_HI of the fill error");
        for (int quad = 0; quad < 4; quad++)
            void'(send(line, quad, 1, 4'hF, new_prim()));
        wait_quiet(3000, "reads after the fill error");
        reg_write(ERR_STATUS, 32'd1);
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS after clearing");

        // an error on the critical beat reaches the head waiter
        line = make_line(9, 701);
        u_l2.arm_read_error(line, 0);
        head = send(line, 1, 0, 4'hF, new_prim());
        second = send(line, 4, 0, 4'h0, new_prim());
        wait_quiet(3000, "critical beat error");
        if (!u_shader.reads[head].error)
            fail("a read whose critical beat failed returned without the error flag");
        reg_expect(ERR_STATUS, 32'd1, "READ_ERROR after a critical beat error");
        reg_write(ERR_STATUS, 32'd1);

        // a B error on a write-back
        dirty_line = make_line(9, 702);
        void'(send(dirty_line, 0, 1, 4'hF, new_prim()));
        wait_quiet(2000, "B error set-up");
        u_l2.arm_write_error(dirty_line);
        command(0, 2000, "FLUSH with a B error");
        reg_expect(ERR_STATUS, 32'd2, "WRITE_ERROR after a B error");
        reg_expect(ERR_ADDR, error_address_low(dirty_line), "ERR_ADDR of the B error");
        reg_expect(ERR_ADDR_HI, error_address_high(dirty_line), "ERR_ADDR_HI of the B error");

        // a write that answers no read is dropped, and ERR_ADDR keeps the first address
        stray_line = make_line(9, 703);
        u_shader.queue_stray_write(quad_address(stray_line, 0, 1), 12'hABC, 32'hFFFF_FFFF);
        wait_quiet(1000, "dropped write");
        reg_expect(ERR_STATUS, 32'd6, "WRITE_DROPPED beside WRITE_ERROR");
        reg_expect(ERR_ADDR, error_address_low(dirty_line), "ERR_ADDR keeps the first error");
        reg_write(ERR_STATUS, 32'd2);
        reg_expect(ERR_STATUS, 32'd4, "ERR_STATUS after clearing WRITE_ERROR");
        reg_write(ERR_STATUS, 32'd4);
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS after clearing WRITE_DROPPED");

        // two dropped writes in consecutive cycles
        u_shader.queue_stray_write(quad_address(stray_line, 1, 1), 12'hABD, 32'h0000_FFFF);
        u_shader.queue_stray_write(quad_address(make_line(9, 704), 1, 1), 12'hABD, 32'h0000_FFFF);
        wait_quiet(1000, "dropped writes");
        reg_expect(ERR_STATUS, 32'd4, "WRITE_DROPPED after two dropped writes");
        reg_expect(ERR_ADDR, error_address_low(stray_line), "ERR_ADDR of the first dropped write");
        reg_expect(ERR_ADDR_HI, error_address_high(stray_line), "ERR_ADDR_HI of the first dropped write");
        reg_write(ERR_STATUS, 32'd4);

        // a dropped write leaves a pinned line alone
        id = send(stray_line, 0, 1, 4'hF, new_prim(), 1);
        wait_returned(id, 400, "pinned line");
        u_shader.queue_stray_write(quad_address(stray_line, 0, 1), 12'hABE, 32'hFFFF_FFFF);
        wait_cycles(40);
        u_shader.release_write(id);
        wait_quiet(1000, "dropped write on a pinned line");
        reg_expect(ERR_STATUS, 32'd4, "WRITE_DROPPED on a pinned line");
        reg_write(ERR_STATUS, 32'd4);
        flush_and_compare("errors");
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS at the end");
    endtask

    // core reset alone in mid-traffic

    task automatic test_core_reset();
        bit [31:0] status;
        int        first;
        int        waited;
        int        ar_before;
        int        aw_before;
        bit [32:0] line;
        longint    ready_latency;
        $display("COVERS design review findings 7 8, core reset in scan mode");
        u_l2.set_stalls(30);
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = 10;
        make_pool(5, 8, 30, 2000, 0);

        // half a write burst and a fill outstanding
        start_traffic(400);
        waited = 0;
        while (!(u_l2.burst_beats == 2 && u_l2.fills.size() != 0) && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 20000)
            fail("core reset: no half-written burst with a fill outstanding was seen");
        traffic_stop = 1;
        assert_core_reset();
        wait_cycles(12);

        // a command written during the core reset is held, not lost
        reg_read(STATUS, status);
        if (!status[1])
            fail("STATUS.CORE_RESET is 0 during the core reset");
        model.command_active = 1;
        reg_write(CMD, 32'd1);
        reg_read(STATUS, status);
        if (status[1:0] != 2'b11)
            fail($sformatf("STATUS is %h after a command written during the core reset", status));
        wait_cycles(20);

        // an access in the first cycle the port is open
        line = pool[3];
        first = send(line, 2, line_bpp64[line], 4'hF, new_prim());
        release_core_reset();
        wait_returned(first, 2000, "first read after the core reset");
        if (u_shader.reads[first].accept_cycle != read_open_cycle)
            fail($sformatf("the first read after the core reset was taken in cycle %0d, the port opened in %0d",
                           u_shader.reads[first].accept_cycle, read_open_cycle));
        waited = 0;
        status = 32'd1;
        while (status[0] && waited < 200) begin
            wait_cycles(20);
            reg_read(STATUS, status);
            waited++;
        end
        if (status != 0)
            fail($sformatf("STATUS is %h after the held command should have run", status));
        model.command_active = 0;

        // no replayed command, so dirty lines stay cached and nothing moves while idle
        wait_quiet(4000, "after the core reset");
        for (int i = 0; i < 8; i++)
            void'(send(make_line(40 + i, 2100), i % 4, 1, 4'hF, new_prim()));
        wait_quiet(4000, "dirty lines");
        ar_before = u_l2.reads_requested;
        aw_before = u_l2.write_backs;
        wait_cycles(400);
        if (u_l2.reads_requested != ar_before || u_l2.write_backs != aw_before)
            fail("AXI traffic while the cache was idle after a core reset");
        for (int i = 0; i < 8; i++)
            void'(send(make_line(40 + i, 2100), (i + 1) % 4, 1, 4'hF, new_prim()));
        wait_quiet(2000, "hits after the core reset");
        if (u_l2.reads_requested != ar_before)
            fail("lines written after a core reset were lost");

        // a core reset right after a command does not repeat it, and the next command runs in full
        command(0, 2000, "FLUSH before a core reset");
        assert_core_reset();
        wait_cycles(20);
        release_core_reset();
        wait_core_ready(2000, "second core reset");
        for (int i = 0; i < 8; i++)
            void'(send(make_line(40 + i, 2100), 0, 1, 4'hF, new_prim()));
        wait_quiet(4000, "after the second core reset");
        ar_before = u_l2.reads_requested;
        aw_before = u_l2.write_backs;
        wait_cycles(400);
        if (u_l2.reads_requested != ar_before || u_l2.write_backs != aw_before)
            fail("AXI traffic while idle after a core reset that followed a command");
        flush_and_compare("core reset after a command");

        // an error raised just before a core reset is still recorded, once
        // the dropped write is decided three cycles after its handshake, and the core keeps working for
        // two edges after rst_n falls, so even the shortest delay here raises the event before the reset
        for (int delay = 0; delay <= 16; delay++) begin
            bit [31:0] error_status;
            u_shader.queue_stray_write(quad_address(make_line(50, 2200 + delay), 0, 1), 12'hFED, 32'hFFFF_FFFF);
            while (!u_shader.idle())
                @(posedge clk);
            wait_cycles(delay);
            assert_core_reset();
            wait_cycles(24);
            release_core_reset();
            wait_core_ready(2000, "core reset after an error");
            reg_read(ERR_STATUS, error_status);
            if (error_status != 32'd4)
                fail($sformatf("ERR_STATUS is %h after an error raised %0d cycles before a core reset",
                               error_status, delay));
            reg_expect(ERR_ADDR, error_address_low(make_line(50, 2200 + delay)), "ERR_ADDR across a core reset");
            reg_write(ERR_STATUS, 32'd4);
        end
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS after the resets");

        // a core reset while a fill streams in
        start_traffic(200);
        waited = 0;
        while (!(u_l2.active_valid && u_l2.beat == 2) && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        traffic_stop = 1;
        assert_core_reset();
        wait_cycles(24);
        release_core_reset();
        wait_core_ready(2000, "third core reset");
        wait_cycles(1);
        ready_latency = core_ready_cycle - core_release_cycle;
        start_traffic(60);
        wait_traffic_done(40000);
        flush_and_compare("core reset");

        // a core reset in scan mode, where rst_n reaches the registers without the synchronizer
        for (int i = 0; i < 4; i++)
            void'(send(make_line(44 + i, 2300), i, 1, 4'hF, new_prim()));
        wait_quiet(2000, "before the scan-mode core reset");
        if (!sh_wr_ready)
            fail("sh_wr_ready is 0 before the scan-mode core reset");
        @(negedge clk);
        scan_mode = 1;
        scan_reset_checked = 0;
        assert_core_reset();
        wait_cycles(24);
        release_core_reset();
        wait_core_ready(2000, "core reset in scan mode");
        wait_cycles(1);
        if (!scan_reset_checked)
            fail("the write port was not open when rst_n fell in scan mode");
        if (core_ready_cycle - core_release_cycle != ready_latency - 2)
            fail($sformatf("the core was ready %0d cycles after rst_n rose in scan mode, expected %0d",
                           core_ready_cycle - core_release_cycle, ready_latency - 2));

        // scan_mode falls only after the synchronizer has released
        wait_cycles(4);
        @(negedge clk);
        scan_mode = 0;
        ar_before = u_l2.reads_requested;
        for (int i = 0; i < 4; i++)
            void'(send(make_line(44 + i, 2300), i, 1, 4'hF, new_prim()));
        wait_quiet(2000, "after the scan-mode core reset");
        if (u_l2.reads_requested - ar_before != 4)
            fail($sformatf("%0d of 4 lines cached before the scan-mode core reset were fetched again",
                           u_l2.reads_requested - ar_before));
        flush_and_compare("core reset in scan mode");
    endtask

    // fabric reset alone in mid-traffic

    task automatic fabric_reset_pulse(int hold_cycles, bit access_first, bit drain);
        int waited;
        @(posedge hclk);
        #0.6;
        hresetn = 0;
        u_ahb.bus_reset();
        enable_shadow = 0;
        enable_change_cycle = cycle;
        repeat (hold_cycles) @(posedge hclk);

        // traffic already in the core completes while the fabric is in reset
        waited = 0;
        while (drain && (u_shader.outstanding() != 0 || u_shader.writes.size() != 0) && waited < 20000) begin
            @(posedge hclk);
            waited++;
        end
        if (drain && u_shader.outstanding() != 0)
            fail($sformatf("%0d reads in flight did not complete during the fabric reset", u_shader.outstanding()));
        @(negedge hclk);
        hresetn = 1;
        if (access_first) begin
            u_ahb.write(CTRL, 32'd1, 1);
            enable_shadow = 1;
            enable_change_cycle = cycle;
        end
    endtask

    task automatic test_fabric_reset();
        bit [31:0] status;
        $display("COVERS design review finding 8, fabric reset in scan mode");
        u_l2.set_stalls(10);
        make_pool(6, 6, 17, 3000, 4);

        // an error event is recorded before the reset
        u_shader.queue_stray_write(quad_address(make_line(60, 3100), 0, 1), 12'hF00, 32'hFFFF_FFFF);
        wait_quiet(1000, "fabric reset set-up");
        reg_expect(ERR_STATUS, 32'd4, "WRITE_DROPPED before the fabric reset");

        // a fabric reset in traffic closes the read port, and what is in flight completes
        start_traffic(60);
        wait_cycles(500);
        fabric_reset_pulse(40, 1, 1);
        reg_expect(CTRL, 32'd1, "CTRL written in the first cycle after the fabric reset");
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS after the fabric reset");
        reg_expect(ERR_ADDR, 32'd0, "ERR_ADDR after the fabric reset");
        reg_expect(STATUS, 32'd0, "STATUS after the fabric reset");
        wait_cycles(300);
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS some time after the fabric reset");
        wait_traffic_done(40000);
        wait_quiet(20000, "traffic after the fabric reset");

        // one new error is recorded once
        u_shader.queue_stray_write(quad_address(make_line(60, 3101), 0, 1), 12'hF01, 32'hFFFF_FFFF);
        wait_quiet(1000, "error after the fabric reset");
        reg_expect(ERR_STATUS, 32'd4, "WRITE_DROPPED after the fabric reset");
        reg_write(ERR_STATUS, 32'd4);
        wait_cycles(100);
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS cleared");

        // a fabric reset during a command, after which the next command runs in full
        for (int i = 0; i < 8; i++)
            void'(send(pool[i], 0, line_bpp64[pool[i]], 4'hF, new_prim()));
        wait_quiet(4000, "dirty lines");
        model.command_active = 1;
        reg_write(CMD, 32'd1);
        fabric_reset_pulse(8, 0, 0);
        reg_write(CTRL, 32'd1);
        wait_cycles(1500);
        reg_read(STATUS, status);
        if (status != 0)
            fail($sformatf("STATUS is %h long after a fabric reset during a command", status));
        for (int i = 8; i < 16; i++)
            void'(send(pool[i], 0, line_bpp64[pool[i]], 4'hF, new_prim()));
        wait_quiet(4000, "dirty lines");
        command(0, 2000, "FLUSH after a fabric reset");
        wait_quiet(2000, "FLUSH after a fabric reset");
        compare_memory("fabric reset");
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS at the end");

        // a fabric reset in scan mode, where hresetn reaches the registers without the synchronizer
        u_shader.queue_stray_write(quad_address(make_line(60, 3102), 0, 1), 12'hF02, 32'hFFFF_FFFF);
        wait_quiet(1000, "error before the scan-mode reset");
        reg_expect(ERR_STATUS, 32'd4, "WRITE_DROPPED before the scan-mode reset");
        reg_expect(CTRL, 32'd1, "CTRL before the scan-mode reset");
        @(negedge hclk);
        scan_mode = 1;
        fabric_reset_pulse(8, 0, 0);

        // scan_mode falls only after the synchronizer has released, so the pin alone can have reset the registers
        repeat (4) @(negedge hclk);
        scan_mode = 0;
        reg_expect(CTRL, 32'd0, "CTRL after a fabric reset in scan mode");
        reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS after a fabric reset in scan mode");
        reg_write(CTRL, 32'd1);
        wait_cycles(30);
        if (!sh_rd_ready)
            fail("sh_rd_ready is 0 after CTRL.ENABLE was set again after the scan-mode reset");
    endtask

    // random waves with back-pressure on every channel

    // the seed also picks the shape of the traffic (hot sets, wave length, stalls)
    task automatic test_random();
        int sets;
        int tags;
        $display("COVERS design review finding 10, random traffic with back-pressure");
        sets = random_range(1, 8);
        tags = random_range(3, 8);
        u_l2.set_stalls(random_range(0, 40));
        u_shader.read_gap_percent = random_range(0, 40);
        u_shader.write_gap_percent = random_range(0, 40);
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = random_range(4, 60);
        u_shader.discard_percent = random_range(0, 30);
        waves_max_prims = random_range(1, 4);
        waves_max_quads = random_range(2, 10);
        helper_percent = random_range(0, 25);
        wait_for_percent = random_range(0, 60);
        $display("INFO %0d sets of %0d lines, stalls %0d%%, waves of up to %0d primitives and %0d quads", sets, tags,
                 u_l2.ar_stall_percent, waves_max_prims, waves_max_quads);
        make_pool(sets, tags, random_range(0, 63), 4000 + seed * 100, random_range(0, 8));
        start_traffic(1200 / (waves_max_prims * waves_max_quads / 2 + 1));
        wait_cycles(random_range(1500, 3000));
        command(chance(50), 2000, "command in random traffic");
        wait_traffic_done(80000);
        flush_and_compare("random");
    endtask

    // directed cases at the ports, each in sets of its own

    function automatic void expect_l2(bit [32:0] line, string what);
        string problem;
        problem = model.compare_memory(line, u_l2.peek(line));
        if (problem != "")
            fail($sformatf("%s: %s", what, problem));
    endfunction

    // the fill of an evicted line waits for the B response of its write-back
    function automatic void expect_written_back(bit [32:0] line, string what);
        if (u_l2.write_back_pending(line))
            fail($sformatf("%s: line %h returned before the B response of its write-back", what, line));
        expect_l2(line, what);
    endfunction

    // lines tag to tag + ways - 1 fill the empty ways of a set in order, so the pointer comes back to way 0
    task automatic warm_set(int set, int tag, int ways, bit [3:0] coverage, string what);
        for (int t = 0; t < ways; t++)
            void'(send(make_line(set, tag + t), 0, 1, coverage, new_prim()));
        wait_quiet(3000, what);
    endtask

    task automatic make_dirty_sets(int sets [$], int tag, string what);
        foreach (sets[s])
            for (int t = 0; t < 4; t++)
                void'(send(make_line(sets[s], tag + t), t, 1, 4'hF, new_prim()));
        wait_quiet(4000, what);
    endtask

    // helper reads of four new lines a set evict the four dirty lines of each set
    task automatic evict_sets(int sets [$], int tag);
        foreach (sets[s])
            for (int t = 0; t < 4; t++)
                void'(send(make_line(sets[s], tag + 4 + t), 0, 1, 4'h0, new_prim()));
    endtask

    // W is held while the dirty lines of the spill sets are evicted, until every write-back slot is busy
    task automatic fill_write_back_slots(int spill [$], int tag, string what);
        int waited;
        u_l2.hold_w(2500);
        evict_sets(spill, tag);
        waited = 0;
        while (u_l2.write_addresses.size() < 16 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (u_l2.write_addresses.size() < 16)
            fail($sformatf("%s: %0d write-backs wait for W, expected 16", what, u_l2.write_addresses.size()));
    endtask

    task automatic wait_busy_clear(int polls, string what);
        bit [31:0] status;
        int        count;
        status = 32'd1;
        count = 0;
        while (status[0] && count < polls) begin
            wait_cycles(20);
            reg_read(STATUS, status);
            count++;
        end
        if (status[0])
            fail($sformatf("%s: STATUS.BUSY is still 1 after %0d polls", what, polls));
    endtask

    task automatic expect_busy(string what);
        bit [31:0] status;
        reg_read(STATUS, status);
        if (!status[0])
            fail($sformatf("%s: STATUS.BUSY is 0", what));
    endtask

    // a fifth line of a set whose four ways one primitive pins, with the other quads of the four lines
    // behind it and their writes waiting for its return
    task automatic case_five_lines(int set, int gap, string what);
        bit [11:0] prim;
        int        ids [$];
        int        fifth;
        longint    first_write;
        prim = new_prim();
        for (int t = 0; t < 4; t++)
            ids.push_back(send(make_line(set, 100 + t), 0, 1, 4'hF, prim));
        fifth = send(make_line(set, 104), 0, 1, 4'hF, prim);
        ids.push_back(fifth);
        for (int t = 0; t < 4; t++)
            ids.push_back(send(make_line(set, 100 + t), 1, 1, 4'hF, prim, 0, cycle + gap, fifth, 32'hFFFF_FFFF,
                               fifth));
        foreach (ids[i])
            wait_returned(ids[i], 3000, what);
        wait_quiet(3000, what);

        // the fifth line found no way, so it was fetched only after a write had freed one
        first_write = u_shader.reads[ids[0]].write_cycle;
        for (int t = 1; t < 4; t++)
            if (u_shader.reads[ids[t]].write_cycle < first_write)
                first_write = u_shader.reads[ids[t]].write_cycle;
        if (!u_l2.ar_cycles.exists(make_line(set, 104)) || u_l2.ar_cycles[make_line(set, 104)] <= first_write
            || u_l2.ar_cycles[make_line(set, 104)] < u_shader.reads[fifth].accept_cycle + 10)
            fail($sformatf("%s: the fifth line did not wait for a way of its set", what));
        $display("INFO %s: the fifth line returned %0d cycles after the first, the last quad %0d cycles after it", what,
                 u_shader.reads[fifth].return_cycle - u_shader.reads[ids[0]].return_cycle,
                 u_shader.reads[ids[8]].return_cycle - u_shader.reads[fifth].return_cycle);
    endtask

    // the critical beat of a fill waits for the copy of its dirty victim while W is held and every
    // write-back slot is busy, and reads of the same bank compete with the beats once W moves
    task automatic case_blocked_beat(int set, int spill [$], bit [31:0] head_mask, string what);
        bit [32:0] victim;
        bit [32:0] fresh;
        bit [32:0] neighbour;
        bit [11:0] prim;
        int        head;
        int        id;
        longint    released;
        victim = make_line(set, 200);
        fresh = make_line(set, 204);
        neighbour = make_line(set + 4, 200);
        warm_set(set, 200, 4, 4'hF, what);
        warm_set(set + 4, 200, 1, 4'hF, what);
        make_dirty_sets(spill, 200, what);
        fill_write_back_slots(spill, 200, what);

        head = send(fresh, 2, 1, 4'hF, new_prim(), 0, 0, -1, head_mask);
        wait_fill_requested(fresh, 400, what);
        wait_cycles(u_l2.latency + 60);
        if (u_shader.returned(head))
            fail($sformatf("%s: the head waiter returned while its victim row was still to be copied", what));

        // hits in every second cycle leave the copy engine room and still meet the beats
        prim = new_prim();
        released = cycle + 6;
        for (int j = 0; j < 40; j++)
            void'(send(neighbour, j % 4, 1, (j == 13 || j == 19) ? 4'hF : 4'h0, prim, 0, released + 2 * j,
                       -1, 32'h0F0F_F0F0));
        wait_cycles(6);

        // the critical beat waits in the full fill buffer
        if (!u_l2.beat_cycles.exists(fresh) || axi_rready)
            fail($sformatf("%s: the critical beat was not held in the fill buffer while W was held", what));
        u_l2.w_hold_until = 0;
        wait_returned(head, 2000, what);
        $display("INFO %s: the head waiter returned %0d cycles after W was released", what,
                 u_shader.reads[head].return_cycle - released);
        wait_quiet(4000, what);
        expect_l2(victim, what);

        id = send(fresh, 2, 1, 4'hF, new_prim());
        void'(send(fresh, 0, 1, 4'h0, new_prim()));
        wait_returned(id, 400, what);
        wait_quiet(2000, what);
    endtask

    // a waiter on a pinned line, INVALIDATE, and then the write that takes the count to zero
    task automatic case_invalidate_waiting_line(int set, string what);
        bit [32:0] line;
        int        pin;
        int        waiter;
        int        id;
        int        fills_before;
        longint    written;
        line = make_line(set, 300);
        warm_set(set, 300, 1, 4'hF, what);
        pin = send(line, 1, 1, 4'hF, new_prim(), 1);
        wait_returned(pin, 400, what);
        waiter = send(line, 1, 1, 4'hF, new_prim());
        wait_cycles(20);
        model.command_active = 1;
        written = cycle;
        reg_write(CMD, 32'd2);
        wait_cycles(400);
        expect_busy($sformatf("%s, with the line pinned", what));
        if (u_shader.returned(waiter))
            fail($sformatf("%s: the waiter returned before the pinning write", what));
        u_shader.release_write(pin);
        wait_returned(waiter, 400, what);
        if (u_shader.reads[waiter].accept_cycle == 0 || u_shader.reads[waiter].accept_cycle >= written
            || u_shader.reads[waiter].return_cycle <= u_shader.reads[pin].write_cycle)
            fail($sformatf("%s: the read did not wait on the pinned line through the command", what));
        wait_busy_clear(60, what);
        model.command_active = 0;

        fills_before = u_l2.reads_requested;
        id = send(line, 1, 1, 4'hF, new_prim());
        void'(send(line, 3, 1, 4'h0, new_prim()));
        wait_returned(id, 400, what);
        wait_quiet(2000, what);
        if (u_l2.reads_requested == fills_before)
            fail($sformatf("%s: the line still hit after INVALIDATE", what));
    endtask

    // the write that takes the count to zero, and right behind it a miss to the same set whose only
    // way with count 0 still has a waiter
    task automatic case_victim_with_waiter(int set, int offset, string what);
        bit [32:0] line;
        int        pins [$];
        int        waiter;
        int        miss;
        line = make_line(set, 310);
        warm_set(set, 310, 4, 4'hF, what);
        for (int t = 0; t < 4; t++)
            pins.push_back(send(make_line(set, 310 + t), 0, 1, 4'hF, new_prim(), 1));
        foreach (pins[i])
            wait_returned(pins[i], 400, what);
        waiter = send(line, 0, 1, 4'hF, new_prim());
        wait_cycles(30);
        if (u_shader.returned(waiter))
            fail($sformatf("%s: the waiter returned before the pinning write", what));
        u_shader.release_write(pins[0]);
        miss = send(make_line(set, 314), 0, 1, 4'hF, new_prim(), 0, cycle + 1 + offset);
        wait_returned(waiter, 400, what);
        wait_cycles(30);
        for (int t = 1; t < 4; t++)
            u_shader.release_write(pins[t]);
        wait_returned(miss, 1000, what);
        wait_quiet(2000, what);
        if (u_shader.reads[miss].accept_cycle - u_shader.reads[pins[0]].write_cycle != offset
            || u_shader.reads[waiter].return_cycle <= u_shader.reads[pins[0]].write_cycle)
            fail($sformatf("%s: the miss was taken %0d cycles after the write that freed the waiter, not %0d", what,
                           u_shader.reads[miss].accept_cycle - u_shader.reads[pins[0]].write_cycle, offset));
    endtask

    // a dirty line is read again right after its eviction, while its write-back waits at AW
    task automatic case_reread_aw_held(int set, int offset, string what);
        bit [32:0] line;
        bit [11:0] owner;
        longint    start;
        longint    hold_end;
        int        reread;
        int        evictor;
        owner = new_prim();
        void'(send(make_line(set, 500), 0, 1, 4'hF, new_prim()));
        void'(send(make_line(set, 501), 0, 1, 4'hF, owner));
        void'(send(make_line(set, 502), 0, 1, 4'h0, new_prim()));
        void'(send(make_line(set, 503), 0, 1, 4'h0, new_prim()));
        wait_quiet(3000, what);

        // the first eviction takes the AW register, so the second one waits in its slot
        line = make_line(set, 501);
        u_l2.hold_aw(600);
        hold_end = cycle + 600;
        start = cycle + 2;
        void'(send(make_line(set, 504), 0, 1, 4'h0, new_prim(), 0, start));
        evictor = send(make_line(set, 505), 0, 1, 4'h0, new_prim(), 0, start + 1);
        reread = send(line, 0, 1, 4'hF, offset % 2 == 0 ? owner : new_prim(), 0, start + 2 + offset, -1, 32'd0);
        wait_returned(reread, 2000, what);
        if (u_shader.reads[reread].return_cycle < hold_end)
            fail($sformatf("%s: the read of the evicted line returned while AW was held", what));

        // the first victim waited in the AW register and this one behind it
        if (u_shader.reads[reread].accept_cycle - u_shader.reads[evictor].accept_cycle != offset + 1
            || !u_l2.aw_cycles.exists(make_line(set, 500)) || !u_l2.aw_cycles.exists(line)
            || u_l2.aw_cycles[make_line(set, 500)][0] < hold_end
            || u_l2.aw_cycles[line][0] <= u_l2.aw_cycles[make_line(set, 500)][0])
            fail($sformatf("%s: the read was not taken %0d cycles after the eviction with both write-backs at AW",
                           what, offset + 1));
        expect_written_back(line, what);
        wait_quiet(3000, what);
        expect_l2(line, what);
    endtask

    // the same with W held and every write-back slot busy, so the victim waits in the copy queue or, with
    // the copy queue full too, in the request register
    task automatic case_reread_w_held(int set, int spill [$], int offset, string what);
        bit [32:0] line;
        bit [11:0] owner;
        int        reread;
        longint    released;
        owner = new_prim();
        line = make_line(set, 600);
        void'(send(line, 0, 1, 4'hF, owner));
        for (int t = 1; t < 4; t++)
            void'(send(make_line(set, 600 + t), 0, 1, 4'h0, new_prim()));
        make_dirty_sets(spill, 400, what);
        fill_write_back_slots(spill, 400, what);
        wait_cycles(40);
        void'(send(make_line(set, 604), 0, 1, 4'h0, new_prim(), 0, cycle + 1));
        reread = send(line, 0, 1, 4'hF, owner, 0, cycle + 2 + offset, -1, 32'd0);
        wait_cycles(300);
        if (u_shader.returned(reread))
            fail($sformatf("%s: the read of the evicted line returned before its write-back", what));
        released = cycle;
        u_l2.w_hold_until = 0;
        wait_returned(reread, 2000, what);

        // the victim found no free slot, so its AW came only once W moved
        if (!u_l2.aw_cycles.exists(line) || u_l2.aw_cycles[line][u_l2.aw_cycles[line].size() - 1] <= released)
            fail($sformatf("%s: the victim's write-back did not wait for a slot", what));
        expect_written_back(line, what);
        wait_quiet(4000, what);
        expect_l2(line, what);
    endtask

    // the same with B held until 48 write-backs await it, so the victim waits in its slot with no AW
    task automatic case_reread_b_held(int sets [2], int spill [$], string what);
        bit [32:0] lines [2];
        int        rereads [2];
        int        waited;
        longint    start;
        longint    released;
        foreach (sets[i]) begin
            lines[i] = make_line(sets[i], 800);
            void'(send(lines[i], 0, 1, 4'hF, new_prim()));
            for (int t = 1; t < 4; t++)
                void'(send(make_line(sets[i], 800 + t), 0, 1, 4'h0, new_prim()));
        end
        make_dirty_sets(spill, 700, what);

        u_l2.hold_b(2800);
        evict_sets(spill, 700);
        waited = 0;
        while (u_l2.responses.size() < 48 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (u_l2.responses.size() < 48)
            fail($sformatf("%s: %0d write-backs await B, expected 48", what, u_l2.responses.size()));
        start = cycle + 2;
        foreach (sets[i]) begin
            void'(send(make_line(sets[i], 804), 0, 1, 4'h0, new_prim(), 0, start + 8 * i));
            rereads[i] = send(lines[i], 0, 1, 4'hF, new_prim(), 0, start + 8 * i + 1 + 5 * i, -1, 32'd0);
        end
        wait_cycles(400);
        foreach (rereads[i])
            if (u_shader.returned(rereads[i]))
                fail($sformatf("%s: the read of an evicted line returned before its write-back", what));
        released = cycle;
        u_l2.b_hold_until = 0;
        foreach (rereads[i]) begin
            wait_returned(rereads[i], 2000, what);
            expect_written_back(lines[i], what);

            // with the awaiting-B list full, the victim's AW came only after B moved
            if (!u_l2.aw_cycles.exists(lines[i])
                || u_l2.aw_cycles[lines[i]][u_l2.aw_cycles[lines[i]].size() - 1] <= released
                || u_shader.reads[rereads[i]].accept_cycle >= released)
                fail($sformatf("%s: the read of line %h was not taken while its write-back waited for the list", what,
                               lines[i]));
        end
        wait_quiet(4000, what);
        foreach (lines[i])
            expect_l2(lines[i], what);
    endtask

    // INVALIDATE while a helper quad, alone or with a waiter of another primitive, fills its line
    task automatic case_invalidate_helper_fill(int set, bit waiter, string what);
        bit [32:0] line;
        int        helper;
        int        id;
        int        fills_before;
        longint    checked;
        line = make_line(set, 900);
        u_l2.arm_latency(line, 800);
        helper = send(line, 1, 1, 4'h0, new_prim());
        if (waiter)
            id = send(line, 3, 1, 4'hF, new_prim());
        wait_fill_requested(line, 400, what);
        model.command_active = 1;
        reg_write(CMD, 32'd2);
        wait_cycles(400);
        expect_busy($sformatf("%s, with the line filling", what));
        checked = cycle;
        wait_returned(helper, 1000, what);
        wait_busy_clear(60, what);
        model.command_active = 0;

        // the line was still filling when BUSY was read as 1
        if (!u_l2.beat_cycles.exists(line) || u_l2.beat_cycles[line][u_l2.beat_cycles[line].size() - 4] <= checked)
            fail($sformatf("%s: the fill ended before the command had run for 400 cycles", what));

        fills_before = u_l2.reads_requested;
        id = send(line, 1, 1, 4'hF, new_prim());
        void'(send(line, 2, 1, 4'hF, new_prim()));
        wait_returned(id, 400, what);
        wait_quiet(2000, what);
        if (u_l2.reads_requested == fills_before)
            fail($sformatf("%s: the line still hit after INVALIDATE", what));
    endtask

    // the head waiter's write lands while the fill pauses after its critical beat and INVALIDATE has
    // dropped the line, over a way whose previous line was dirty
    task automatic case_drop_during_fill(int set, bit [31:0] head_mask, string what);
        bit [32:0] line;
        int        head;
        longint    written;
        line = make_line(set, 954);
        warm_set(set, 950, 1, 4'hF, what);
        warm_set(set, 951, 3, 4'h0, what);
        u_l2.arm_pause(line, 1500);
        head = send(line, 2, 1, 4'hF, new_prim(), 1, 0, -1, head_mask);
        wait_returned(head, 600, what);
        model.command_active = 1;
        written = cycle;
        reg_write(CMD, 32'd2);
        wait_cycles(400);
        expect_busy($sformatf("%s, with the line filling", what));
        u_shader.release_write(head);
        wait_cycles(60);
        if (!u_shader.written(head) || u_l2.r_pause_until <= u_l2.cycle)
            fail($sformatf("%s: the write did not land while the fill was paused", what));
        u_l2.r_pause_until = 0;
        wait_busy_clear(60, what);
        model.command_active = 0;
        wait_quiet(2000, what);

        // the CMD came after the first beat, and the write before the second
        if (!u_l2.beat_cycles.exists(line) || u_l2.beat_cycles[line].size() < 4
            || u_l2.beat_cycles[line][u_l2.beat_cycles[line].size() - 4] >= written
            || u_l2.beat_cycles[line][u_l2.beat_cycles[line].size() - 3] <= u_shader.reads[head].write_cycle)
            fail($sformatf("%s: INVALIDATE and the head write did not both meet the paused fill", what));
        expect_l2(line, what);
        expect_l2(make_line(set, 950), what);
    endtask

    // waiters of two pinned lines take all 128 wait-list slots, and a fill-done operation of an entry with
    // no list passes D before either list is released
    task automatic case_full_wait_lists(int set, string what);
        bit [32:0] first;
        bit [32:0] second;
        bit [32:0] missing;
        bit [11:0] owner;
        bit [11:0] prim;
        int        pins [2];
        int        helper;
        int        ids [$];
        longint    last_accept;
        first = make_line(set, 970);
        second = make_line(set + 1, 970);
        missing = make_line(set + 2, 970);
        warm_set(set, 970, 1, 4'hF, what);
        warm_set(set + 1, 970, 1, 4'hF, what);

        owner = new_prim();
        pins[0] = send(first, 0, 1, 4'hF, owner, 1);
        pins[1] = send(second, 0, 1, 4'hF, owner, 1);
        foreach (pins[i])
            wait_returned(pins[i], 400, what);

        // the helper quad's entry keeps no list, and its fill-done operation comes once the store is full
        u_l2.arm_latency(missing, 900);
        helper = send(missing, 0, 1, 4'h0, new_prim());
        wait_fill_requested(missing, 400, what);

        // 125 waiters of the first line take 126 slots, and the first waiter of the second line the last two
        prim = new_prim();
        ids.push_back(send(first, 1, 1, 4'hF, prim));
        for (int j = 0; j < 124; j++)
            ids.push_back(send(first, j % 4, 1, 4'h0, prim));
        ids.push_back(send(second, 1, 1, 4'hF, prim));

        wait_returned(helper, 2000, what);
        last_accept = u_shader.reads[ids[ids.size() - 1]].accept_cycle;
        if (last_accept == 0 || last_accept + 10 > u_shader.reads[helper].return_cycle)
            fail($sformatf("%s: the wait-list store was not full well before the fill-done operation", what));
        foreach (ids[i])
            if (u_shader.returned(ids[i]))
                fail($sformatf("%s: waiter %0d returned while its line was pinned", what, i));

        wait_cycles(20);
        u_shader.release_write(pins[0]);
        for (int i = 0; i < ids.size() - 1; i++)
            wait_returned(ids[i], 1000, what);
        u_shader.release_write(pins[1]);
        wait_returned(ids[ids.size() - 1], 1000, what);
        wait_quiet(3000, what);
    endtask

    // the release of the last waiter frees its entry in D while a new read of the same line is in T
    task automatic case_release_beside_read(int set, int offset, bit same_prim, string what, output bit met);
        bit [32:0] line;
        bit [11:0] waiter_prim;
        int        pin;
        int        waiter;
        int        reread;
        longint    distance;
        longint    freeing;
        longint    read_s;
        line = make_line(set, 600);
        pin = send(line, 0, 1, 4'hF, new_prim(), 1);
        wait_returned(pin, 400, what);
        waiter_prim = new_prim();
        waiter = send(line, 1, 1, 4'hF, waiter_prim);
        wait_cycles(30);
        if (u_shader.returned(waiter))
            fail($sformatf("%s: the waiter returned before the pinning write", what));

        // with no write delay the pinning write is taken two cycles after its release, and a read one cycle
        // after the cycle it may start
        u_shader.release_write(pin);
        reread = send(line, same_prim ? 2 : 1, 1, 4'hF, same_prim ? waiter_prim : new_prim(), 0,
                      cycle + 1 + offset);
        wait_returned(waiter, 400, what);
        wait_returned(reread, 400, what);
        distance = u_shader.reads[reread].accept_cycle - u_shader.reads[pin].write_cycle;
        if (distance != offset)
            fail($sformatf("%s: the read was taken %0d cycles after the pinning write, not %0d", what, distance,
                           offset));
        if (u_shader.returned(reread)
            && u_shader.reads[reread].return_cycle <= u_shader.reads[waiter].return_cycle)
            fail($sformatf("%s: the new read returned in cycle %0d, not after the waiter in cycle %0d", what,
                           u_shader.reads[reread].return_cycle, u_shader.reads[waiter].return_cycle));

        // by the stage table the waiter's D is 3 cycles before its return and its S 2 before that, and the read
        // reaches S the cycle after it is taken, or one later if the waiter has S then
        freeing = u_shader.reads[waiter].return_cycle - 3;
        read_s = u_shader.reads[reread].accept_cycle + 1;
        if (read_s == freeing - 2)
            read_s++;
        met = read_s + 1 == freeing;
        if (met && same_prim && u_shader.reads[reread].return_cycle != u_shader.reads[waiter].return_cycle + 1)
            fail($sformatf("%s: the read met the freeing D but did not take the line behind the waiter", what));
        wait_quiet(2000, what);
    endtask

    task automatic test_review();
        bit met;
        int met_other;
        int met_own;
        $display("COVERS five lines of one set, blocked critical beat, waiters and INVALIDATE, rereads, drops during fills, full wait-list store, release beside a read");
        u_shader.write_delay_min = 0;
        u_shader.write_delay_max = 0;
        u_shader.discard_percent = 0;
        u_shader.full_enables = 1;

        // case 1
        $display("INFO case five_lines_one_set");
        case_five_lines(1, 0, "five lines of one set");
        case_five_lines(2, 30, "five lines of one set, later quads sent after the fifth is held");

        // case 2
        $display("INFO case critical_beat_behind_victim_copy");
        case_blocked_beat(8, '{16, 17, 18, 19}, 32'hFFFF_FFFF, "critical beat behind its victim, full enables");
        case_blocked_beat(9, '{20, 21, 22, 23}, 32'h00FF_0F0F, "critical beat behind its victim, mixed enables");

        // case 3
        $display("INFO case invalidate_waiting_line");
        case_invalidate_waiting_line(3, "INVALIDATE of a line with a waiter");
        $display("INFO case victim_with_waiter");
        for (int offset = 0; offset < 3; offset++)
            case_victim_with_waiter(4 + offset, offset, $sformatf("miss %0d cycles behind the last write", offset));

        // case 4
        $display("INFO case reread_of_evicted_line");
        for (int offset = 0; offset < 8; offset++)
            case_reread_aw_held(24 + offset, offset, $sformatf("read %0d cycles after the eviction, AW held", offset));
        case_reread_w_held(10, '{16, 17, 18, 19}, 8, "read 8 cycles after the eviction, W held, copy queue");
        case_reread_w_held(11, '{20, 21, 22, 23, 7}, 0, "read right after the eviction, W held, request register");
        case_reread_b_held('{14, 15}, '{32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43},
                           "read after the eviction, 48 write-backs awaiting B");

        // case 5
        $display("INFO case invalidate_during_fill");
        case_invalidate_helper_fill(48, 0, "INVALIDATE while a helper quad fills its line");
        case_invalidate_helper_fill(49, 1, "INVALIDATE while a helper quad and a waiter fill their line");
        case_drop_during_fill(50, 32'hFFFF_FFFF, "head write and drop during a paused fill, full enables");
        case_drop_during_fill(51, 32'h0F0F_00FF, "head write and drop during a paused fill, mixed enables");

        // case 6
        $display("INFO case full_wait_lists");
        case_full_wait_lists(56, "every wait-list slot in use");

        // case 7
        $display("INFO case release_beside_read");
        warm_set(60, 600, 1, 4'hF, "release beside a read");
        met_other = 0;
        met_own = 0;
        for (int offset = 0; offset <= 8; offset++) begin
            case_release_beside_read(60, offset, 0,
                                     $sformatf("read of another primitive %0d cycles after the last write", offset), met);
            met_other += int'(met);
            case_release_beside_read(60, offset, 1,
                                     $sformatf("read of the waiter's primitive %0d cycles after the last write", offset),
                                     met);
            met_own += int'(met);
        end
        $display("INFO release_beside_read: %0d reads of another primitive and %0d of the waiter's met the freeing D",
                 met_other, met_own);
        if (met_other == 0 || met_own == 0)
            fail("release beside a read: no read met the D that frees its line's entry");

        flush_and_compare("review");
    endtask

    // second review

    // every read returned and no AXI burst outstanding, while held writes wait
    task automatic wait_returns(int limit, string what);
        int waited;
        waited = 0;
        while (!(u_shader.requests.size() == 0 && u_shader.outstanding() == 0 && !sh_rd_valid && u_l2.idle())
               && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (u_shader.outstanding() != 0 || !u_l2.idle())
            fail($sformatf("%s: reads or bursts still outstanding after %0d cycles", what, limit));
    endtask

    task automatic wait_written_back(bit [32:0] line, int limit, string what);
        int waited;
        waited = 0;
        while (!u_l2.aw_cycles.exists(line) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!u_l2.aw_cycles.exists(line))
            fail($sformatf("%s: line %h was not written back within %0d cycles", what, line, limit));
    endtask

    // FLUSH from idle, and once the sweep has started a miss in set 63 evicts the old dirty line V there,
    // whose B is held. The other three ways are pinned and clean, so V is the only victim.
    task automatic case_flush_behind_eviction(string what);
        bit [32:0] victim;
        bit [32:0] marker;
        bit [32:0] fresh;
        int        pins [$];
        int        since [bit [32:0]];
        longint    written;
        longint    started;
        bit [31:0] status;
        int        polls;
        string     problem;
        victim = make_line(63, 1000);
        marker = make_line(0, 1000);
        fresh = make_line(63, 1004);
        void'(send(victim, 0, 1, 4'hF, new_prim()));
        void'(send(marker, 0, 1, 4'hF, new_prim()));
        wait_quiet(3000, what);
        for (int t = 1; t < 4; t++)
            pins.push_back(send(make_line(63, 1000 + t), 0, 1, 4'hF, new_prim(), 1));
        wait_returns(3000, what);
        wait_cycles(40);

        foreach (model.versions[line])
            since[line] = model.newest_version(line);
        u_l2.hold_b_line(victim, 1500);
        model.command_active = 1;
        written = cycle;
        reg_write(CMD, 32'd1);

        // the write-back of the marker in set 0 shows that the sweep has started
        wait_written_back(marker, 300, what);
        started = cycle;
        void'(send(fresh, 0, 1, 4'h0, new_prim()));
        wait_written_back(victim, 300, what);

        // S takes one operation a cycle, so the sweep reaches set 63 no sooner than 63 cycles after the CMD
        if (!u_l2.aw_cycles.exists(victim) || u_l2.aw_cycles[victim][0] <= started
            || u_l2.aw_cycles[victim][0] >= written + 63)
            fail($sformatf("%s: the miss did not evict line %h between the start of the sweep and set 63", what,
                           victim));
        else
            $display("INFO %s: V written back %0d cycles after the CMD write, the sweep seen %0d cycles after it",
                     what, u_l2.aw_cycles[victim][0] - written, started - written);

        status = 32'd1;
        polls = 0;
        while (status[0] && polls < 200) begin
            wait_cycles(20);
            reg_read(STATUS, status);
            polls++;
        end
        if (status[0])
            fail($sformatf("%s: the command has not ended after %0d polls", what, polls));
        model.command_active = 0;
        if (u_l2.write_back_pending(victim))
            fail($sformatf("%s: STATUS.BUSY reads 0 while the write-back of line %h awaits B", what, victim));
        foreach (since[line]) begin
            problem = model.check_flushed(line, u_l2.peek_answered(line), since[line]);
            if (problem != "")
                fail($sformatf("%s: %s", what, problem));
        end

        u_l2.b_hold_line_until.delete(victim);
        foreach (pins[i])
            u_shader.release_write(pins[i]);
        wait_quiet(3000, what);
        expect_l2(victim, what);
    endtask

    // a strip two pixels wide down a 1024-pixel surface at 32 bpp, with quads 8 KB apart in one set and hits
    // to eight other lines in between, or the same reads spread over sets
    task automatic narrow_pass(int quads, bit spread, bit [32:0] hot [$], output longint span, output longint finish,
                               output longint stalled, output longint fifth_ar, output longint first_write);
        bit [11:0] prim;
        int        strip [$];
        int        ids [$];
        longint    stalls_before;
        bit [32:0] line;
        prim = new_prim();
        stalls_before = read_stall_cycles;
        for (int k = 0; k < quads; k++) begin
            line = spread ? make_line(28 + k, 1400) : make_line(5, 1300 + k);
            strip.push_back(send(line, 0, 0, 4'hF, prim));
            ids.push_back(strip[k]);
            ids.push_back(send(hot[k % hot.size()], (k / hot.size()) % 8, 0, 4'hF, prim));
        end
        foreach (ids[i])
            wait_returned(ids[i], 6000, "narrow strip");
        wait_quiet(3000, "narrow strip");
        span = u_shader.reads[ids[ids.size() - 1]].accept_cycle - u_shader.reads[ids[0]].accept_cycle + 1;
        finish = 0;
        foreach (ids[i])
            if (u_shader.reads[ids[i]].return_cycle - u_shader.reads[ids[0]].accept_cycle > finish)
                finish = u_shader.reads[ids[i]].return_cycle - u_shader.reads[ids[0]].accept_cycle;
        stalled = read_stall_cycles - stalls_before;
        line = u_shader.reads[strip[4]].addr[39:7];
        fifth_ar = u_l2.ar_cycles.exists(line) ? u_l2.ar_cycles[line] : -1;
        first_write = u_shader.reads[strip[0]].write_cycle;
        for (int k = 1; k < 4; k++)
            if (u_shader.reads[strip[k]].write_cycle < first_write)
                first_write = u_shader.reads[strip[k]].write_cycle;
    endtask

    task automatic case_narrow_strip(int quads, int round_trip, string what);
        bit [32:0] hot [$];
        longint    span [2];
        longint    finish [2];
        longint    stalled [2];
        longint    fifth_ar [2];
        longint    first_write [2];
        real       rate [2];
        u_shader.write_delay_min = round_trip;
        u_shader.write_delay_max = round_trip;
        for (int i = 0; i < 8; i++) begin
            hot.push_back(make_line(20 + i, 1300));
            void'(send(hot[i], 0, 0, 4'hF, new_prim()));
        end
        wait_quiet(3000, what);
        for (int spread = 0; spread < 2; spread++) begin
            narrow_pass(quads, spread, hot, span[spread], finish[spread], stalled[spread], fifth_ar[spread],
                        first_write[spread]);
            rate[spread] = real'(2 * quads) / real'(span[spread]);
        end

        // the strip must have met a full set, which the spread reads never do
        if (stalled[0] == 0 || fifth_ar[0] <= first_write[0])
            fail($sformatf("%s: the fifth line of the strip was fetched before a way of its set was written", what));
        if (fifth_ar[1] < 0 || fifth_ar[1] > first_write[1])
            fail($sformatf("%s: the spread reads waited for a write", what));
        $display("INFO %s: %0d reads taken in %0d cycles with sh_rd_ready low in %0d and returned after %0d, spread over sets in %0d, %0d and %0d",
                 what, 2 * quads, span[0], stalled[0], finish[0], span[1], stalled[1], finish[1]);
        $display("INFO %s: a fill takes %0d cycles at the L2 and the shading round trip is %0d", what, u_l2.latency,
                 round_trip);
        $display("FIGURE narrow_strip_ready_low_cycles %0d", stalled[0]);
        $display("FIGURE narrow_spread_ready_low_cycles %0d", stalled[1]);
        $display("FIGURE narrow_strip_reads_per_cycle %0.4f", rate[0]);
        $display("FIGURE narrow_spread_reads_per_cycle %0.4f", rate[1]);
        $display("FIGURE narrow_strip_cycles_per_4_lines %0.1f", real'(finish[0]) * 4.0 / real'(quads));
        u_shader.write_delay_min = 0;
        u_shader.write_delay_max = 0;
    endtask

    // the write-back slot of the last AW of a line, or -1
    function automatic int aw_slot(bit [32:0] line);
        for (int i = u_l2.aw_lines.size() - 1; i >= 0; i--)
            if (u_l2.aw_lines[i] == line)
                return int'(u_l2.aw_slots[i]);
        return -1;
    endfunction

    function automatic longint last_aw(bit [32:0] line);
        if (!u_l2.aw_cycles.exists(line))
            return -1;
        return u_l2.aw_cycles[line][u_l2.aw_cycles[line].size() - 1];
    endfunction

    // W held with every write-back slot busy while misses evict the dirty way 0 of sets 12, 11, 13 and 14, in
    // banks 0, 3, 1 and 2, and the critical beat of the miss in set 11 waits for row 3 of its victim V. Once W
    // moves, the first freed slot starts the copy of set 12 (O) and the second V's, while hits hold bank 0.
    task automatic case_copy_steering(string what);
        bit [32:0] victim;
        bit [32:0] fresh;
        bit [32:0] other;
        bit [32:0] later [$];
        bit [32:0] hot;
        int        head;
        int        hits [$];
        int        waited;
        int        freed;
        bit        reached;
        bit        bank_held [longint];
        longint    other_freed;
        longint    victim_freed;
        longint    released;
        longint    last_hit;
        longint    last_beat;
        int        low;
        victim = make_line(11, 1100);
        fresh = make_line(11, 1104);
        other = make_line(12, 1100);
        hot = make_line(8, 1100);
        for (int s = 11; s < 15; s++)
            warm_set(s, 1100, 4, 4'hF, what);
        for (int s = 13; s < 15; s++)
            later.push_back(make_line(s, 1100));
        warm_set(8, 1100, 1, 4'h0, what);
        make_dirty_sets('{16, 17, 18, 19}, 1150, what);
        fill_write_back_slots('{16, 17, 18, 19}, 1150, what);

        // the other misses' fills come late, so the R channel carries V's replacement alone
        u_l2.r_by_start = 1;
        for (int s = 12; s < 15; s++)
            u_l2.arm_latency(make_line(s, 1104), 1000);
        void'(send(make_line(12, 1104), 0, 1, 4'h0, new_prim()));
        head = send(fresh, 3, 1, 4'hF, new_prim());
        for (int s = 13; s < 15; s++)
            void'(send(make_line(s, 1104), 0, 1, 4'h0, new_prim()));
        waited = 0;
        while (!(u_l2.beat_cycles.exists(fresh) && !axi_rready) && waited < 600) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(20);
        if (!u_l2.beat_cycles.exists(fresh) || u_l2.beat_cycles[fresh].size() != 2 || axi_rready || !axi_rvalid
            || u_l2.active.line != fresh || u_shader.returned(head))
            fail($sformatf("%s: the critical beat is not held at the head of the fill buffer", what));

        // nine hits sent two cycles ahead of W reach D from two cycles before the W handshake that frees O's
        // slot to two cycles after the one that frees V's
        freed = u_l2.freed_cycles.size();
        for (int j = 0; j < 9; j++)
            hits.push_back(send(hot, j % 4, 1, 4'h0, new_prim()));
        wait_cycles(2);
        released = cycle;
        u_l2.w_hold_until = 0;
        wait_returned(head, 2000, what);
        waited = 0;
        while (u_l2.beat_cycles[fresh].size() < 4 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        last_beat = u_l2.beat_cycles[fresh][u_l2.beat_cycles[fresh].size() - 1];
        wait_quiet(6000, what);

        // O took the first slot that W freed and V the second. A hit reads its bank in D, three cycles before its
        // return, so bank 0 held O's copy back until V's had started and freed at most three cycles into it.
        last_hit = 0;
        foreach (hits[i]) begin
            bank_held[u_shader.reads[hits[i]].return_cycle - 3] = 1;
            if (u_shader.reads[hits[i]].return_cycle - 3 > last_hit)
                last_hit = u_shader.reads[hits[i]].return_cycle - 3;
        end
        reached = u_l2.freed_cycles.size() >= freed + 2;
        if (reached) begin
            other_freed = u_l2.freed_cycles[freed];
            victim_freed = u_l2.freed_cycles[freed + 1];
            reached = aw_slot(other) == int'(u_l2.freed_slots[freed]) && last_hit <= victim_freed + 3
                      && aw_slot(victim) == int'(u_l2.freed_slots[freed + 1]);
            for (longint c = other_freed + 1; c <= victim_freed + 1; c++)
                reached &= bank_held.exists(c);
        end

        // V's copy holds its slot from the cycle after the W handshake that freed it. From the next cycle bank 3
        // serves one of V's four rows or one of the fill's four beats every cycle, because the copy that the head
        // beat waits for goes first and a beat whose row is copied ranks above eviction reads. The last beat is in
        // its bank by 9 cycles after that handshake and was taken at R a cycle earlier, so axi_rready is low for at
        // most 7 cycles.
        if (!reached)
            fail($sformatf("%s: the copies of lines %h and %h did not run together once bank 0 was free", what, other,
                           victim));
        else begin
            low = count_between(u_l2.rready_low_cycles, victim_freed, last_beat);
            $display("INFO %s: V's slot freed %0d cycles after W moved, the head waiter returned %0d cycles and the last beat was taken %0d cycles after it",
                     what, victim_freed - released, u_shader.reads[head].return_cycle - victim_freed,
                     last_beat - victim_freed);
            $display("FIGURE copy_steering_rready_low_cycles %0d", low);
            if (low > 7)
                fail($sformatf("%s: axi_rready was low for %0d cycles after V's slot freed, at most 7 expected", what,
                               low));
        end
        if (last_aw(victim) < 0 || last_aw(other) < last_aw(victim))
            fail($sformatf("%s: line %h was written back ahead of line %h, whose fill beats waited for it", what, other,
                           victim));
        foreach (later[i])
            if (last_aw(later[i]) < last_aw(victim))
                fail($sformatf("%s: line %h was written back ahead of line %h, whose fill beats waited for it", what,
                               later[i], victim));

        u_l2.r_by_start = 0;
        expect_l2(victim, what);
        expect_l2(other, what);
        foreach (later[i])
            expect_l2(later[i], what);
    endtask

    // INVALIDATE drops a filling line, the head waiter's write lands during a pause in the burst, and a later
    // beat returns SLVERR, so the write is lost with the fill
    task automatic case_invalidate_failed_fill(int set, string what);
        bit [32:0] line;
        bit [32:0] previous;
        int        head;
        int        id;
        int        fills_before;
        longint    written;
        line = make_line(set, 1204);
        previous = make_line(set, 1200);
        warm_set(set, 1200, 1, 4'hF, what);
        warm_set(set, 1201, 3, 4'h0, what);
        u_l2.arm_pause(line, 1500);
        u_l2.arm_read_error(line, 2);
        head = send(line, 2, 1, 4'hF, new_prim(), 1);
        wait_returned(head, 600, what);
        model.command_active = 1;
        written = cycle;
        reg_write(CMD, 32'd2);
        wait_cycles(400);
        expect_busy($sformatf("%s, with the line filling", what));
        u_shader.release_write(head);
        wait_cycles(60);
        if (!u_shader.written(head) || u_l2.r_pause_until <= u_l2.cycle)
            fail($sformatf("%s: the write did not land while the fill was paused", what));
        u_l2.r_pause_until = 0;
        wait_busy_clear(60, what);
        model.command_active = 0;
        wait_quiet(2000, what);

        // the CMD came after the first beat, and the write before the failing one
        if (!u_l2.beat_cycles.exists(line) || u_l2.beat_cycles[line].size() != 4
            || u_l2.beat_cycles[line][0] >= written || u_l2.beat_cycles[line][1] <= written
            || u_l2.beat_cycles[line][2] <= u_shader.reads[head].write_cycle)
            fail($sformatf("%s: INVALIDATE and the head write did not both meet the fill before its error", what));
        if (u_shader.reads[head].error)
            fail($sformatf("%s: the head waiter returned the error flag of a later beat", what));
        reg_expect(ERR_STATUS, 32'd1, $sformatf("%s, READ_ERROR", what));
        reg_expect(ERR_ADDR, error_address_low(line), $sformatf("%s, ERR_ADDR", what));
        reg_write(ERR_STATUS, 32'd1);
        if (u_l2.aw_cycles.exists(line))
            fail($sformatf("%s: line %h was written back after its fill failed", what, line));
        expect_l2(line, what);
        expect_l2(previous, what);

        // the line was invalidated, so it is fetched again
        fills_before = u_l2.reads_requested;
        id = send(line, 2, 1, 4'hF, new_prim());
        wait_returned(id, 600, what);
        wait_quiet(2000, what);
        if (u_l2.reads_requested == fills_before)
            fail($sformatf("%s: the failed line still hit after INVALIDATE", what));
    endtask

    // one dirty line of a set of four is evicted by a helper miss, and its write-back started
    task automatic evict_one(bit [32:0] victim, bit [32:0] fresh, string what);
        void'(send(fresh, 0, 1, 4'h0, new_prim()));
        wait_written_back(victim, 400, what);
    endtask

    task automatic let_bursts(int count, string what);
        int done;
        int waited;
        done = u_l2.write_backs + count;
        u_l2.w_bursts_let = count;
        waited = 0;
        while (u_l2.write_backs < done && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        if (u_l2.write_backs < done)
            fail($sformatf("%s: %0d of %0d write bursts let through", what, count - (done - u_l2.write_backs), count));
    endtask

    // W let through a burst at a time, so that slot 0 is free, slot 1 busy and slot 2 free when the block
    // drains and one more line is evicted
    task automatic case_slot_pick(string what);
        bit [32:0] lines [$];
        longint    waited;
        make_dirty_sets('{1, 2}, 1500, what);
        for (int i = 0; i < 6; i++)
            lines.push_back(make_line(1 + i / 4, 1500 + i % 4));
        u_l2.hold_w(3000);
        for (int i = 0; i < 3; i++)
            evict_one(lines[i], make_line(1, 1504 + i), what);
        let_bursts(1, what);
        evict_one(lines[3], make_line(1, 1507), what);
        let_bursts(1, what);
        evict_one(lines[4], make_line(2, 1504), what);
        let_bursts(2, what);
        waited = 0;
        while (u_l2.slot_drained < u_l2.last_progress && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        if (u_l2.slot_drained < u_l2.last_progress || u_l2.slot_busy[0] || !u_l2.slot_busy[1] || u_l2.slot_busy[2])
            fail($sformatf("%s: the block did not drain with slot 1 alone of the lowest three busy", what));
        evict_one(lines[5], make_line(2, 1505), what);
        u_l2.w_hold_until = 0;
        wait_quiet(3000, what);
        $display("INFO %s: slots %p", what, u_l2.aw_slots[u_l2.aw_slots.size() - 6:u_l2.aw_slots.size() - 1]);
        if (u_l2.aw_slots[u_l2.aw_slots.size() - 1] != 0)
            fail($sformatf("%s: the last copy took slot %0d with slot 0 free", what,
                           u_l2.aw_slots[u_l2.aw_slots.size() - 1]));
        foreach (lines[i])
            expect_l2(lines[i], what);
    endtask

    // every write accepted before the command is in the L2
    function automatic void check_since(int since [bit [32:0]], string what);
        string problem;
        foreach (since[line]) begin
            problem = model.check_flushed(line, u_l2.peek(line), since[line]);
            if (problem != "")
                fail($sformatf("%s: %s", what, problem));
        end
    endfunction

    // X is written back by FLUSH while W is held, so its slot stays taken. The owner's write then lands and
    // a miss evicts X again, into the next slot, as the other three ways of its set are pinned. The L2 takes
    // the data of each burst at its B and, as AXI4 allows for different IDs, completes the second burst 5
    // cycles after its last W and the first about 1,500 cycles later.
    task automatic case_write_back_order(int set, string what);
        bit [32:0] line;
        bit [32:0] fresh;
        int        pins [$];
        int        since [bit [32:0]];
        int        slots [$];
        int        owner;
        int        id;
        int        first;
        int        waited;

        // X dirty, its three neighbours clean and pinned
        line = make_line(set, 2000);
        fresh = make_line(set, 2004);
        void'(send(line, 0, 1, 4'hF, new_prim()));
        for (int t = 1; t < 4; t++)
            void'(send(make_line(set, 2000 + t), 0, 1, 4'h0, new_prim()));
        wait_quiet(3000, what);
        for (int t = 1; t < 4; t++)
            pins.push_back(send(make_line(set, 2000 + t), 1, 1, 4'hF, new_prim(), 1, 0, -1, 32'd0));
        owner = send(line, 2, 1, 4'hF, new_prim(), 1);
        wait_returns(1000, what);

        // FLUSH with W held
        u_l2.commit_at_b = 1;
        u_l2.b_any_order = 1;
        u_l2.arm_b_latency(line, 1500);
        u_l2.arm_b_latency(line, 5);
        u_l2.hold_w(3000);
        first = u_l2.aw_lines.size();
        foreach (model.versions[other])
            since[other] = model.newest_version(other);
        model.command_active = 1;
        reg_write(CMD, 32'd1);
        wait_written_back(line, 400, what);
        u_shader.release_write(owner);
        waited = 0;
        while (!u_shader.written(owner) && waited < 100) begin
            @(posedge clk);
            waited++;
        end
        if (!u_shader.written(owner))
            fail($sformatf("%s: the owner's write did not land after the first write-back of line %h", what, line));

        // second eviction of X
        void'(send(fresh, 0, 1, 4'h0, new_prim()));

        // W is let go after at most 300 cycles, since a block that holds the second AW for the first B would
        // otherwise never send it
        waited = 0;
        while (u_l2.aw_cycles[line].size() < 2 && waited < 300) begin
            @(posedge clk);
            waited++;
        end
        u_l2.w_hold_until = 0;
        wait_busy_clear(250, what);
        model.command_active = 0;
        check_since(since, what);

        // the fill of X waits for every B of X, so it must bring the owner's data, and the L2 must hold it
        id = send(line, 2, 1, 4'hF, new_prim(), 1);
        wait_returned(id, 4000, what);
        expect_l2(line, what);
        for (int i = first; i < u_l2.aw_lines.size(); i++)
            if (u_l2.aw_lines[i] == line)
                slots.push_back(int'(u_l2.aw_slots[i]));
        if (slots.size() == 2 && u_l2.b_cycles[line].size() >= 2)
            $display("INFO %s: line %h written back with AWIDs %0d and %0d, B of AWID %0d came %0d cycles before B of AWID %0d",
                     what, line, slots[0], slots[1], u_l2.b_ids[line][u_l2.b_ids[line].size() - 2],
                     u_l2.b_cycles[line][u_l2.b_cycles[line].size() - 1]
                     - u_l2.b_cycles[line][u_l2.b_cycles[line].size() - 2],
                     u_l2.b_ids[line][u_l2.b_ids[line].size() - 1]);
        else
            fail($sformatf("%s: line %h was written back %0d times, expected 2", what, line, slots.size()));

        u_shader.release_write(id);
        foreach (pins[i])
            u_shader.release_write(pins[i]);
        wait_quiet(3000, what);
        u_l2.commit_at_b = 0;
        u_l2.b_any_order = 0;
        flush_and_compare(what);
    endtask

    // X is the only line in flight: a miss evicts it, and the B of its write-back comes 40 cycles after its last
    // W. A read of X is taken from 8 cycles before that B to 6 after it, one offset for each eviction.
    // A fill found among the write-backs awaiting B is compared again once that B has come, so its AR follows
    // the later of the read and the B within a few cycles. The L2 sends the critical beat its latency after the
    // AR, the beat is in its bank about 2 cycles later, the forward waits at most 3 cycles and R follows D by 3.
    // A return more than 64 cycles beyond the L2 latency is therefore a fault.
    task automatic case_fill_wakes_on_b(int set, int spare_set, string what);
        bit [32:0] line;
        bit [32:0] fresh;
        int        pins [$];
        int        id;
        int        spare;
        int        waited;
        longint    due;
        longint    limit;
        longint    answered;
        longint    latest;
        longint    slowest;
        line = make_line(set, 2100);
        void'(send(line, 0, 1, 4'hF, new_prim()));
        for (int t = 1; t < 4; t++)
            void'(send(make_line(set, 2100 + t), 0, 1, 4'h0, new_prim()));
        wait_quiet(3000, what);
        for (int t = 1; t < 4; t++)
            pins.push_back(send(make_line(set, 2100 + t), 1, 1, 4'hF, new_prim(), 1, 0, -1, 32'd0));
        wait_returns(1000, what);

        slowest = 0;
        for (int offset = -8; offset <= 6; offset++) begin
            fresh = make_line(set, 2120 + offset);
            u_l2.arm_latency(fresh, 2);
            u_l2.arm_b_latency(line, 40);
            void'(send(fresh, 0, 1, 4'h0, new_prim()));
            due = 0;
            waited = 0;
            while (due == 0 && waited < 400) begin
                @(posedge clk);
                waited++;
                foreach (u_l2.responses[i])
                    if (u_l2.responses[i].line == line)
                        due = u_l2.responses[i].due;
            end
            if (due == 0) begin
                fail($sformatf("%s: line %h was not written back after its eviction", what, line));
                break;
            end
            id = send(line, (offset + 8) % 4, 1, 4'hF, new_prim(), 0, due + offset - 1);
            limit = (offset > 0 ? due + offset : due) + u_l2.latency + 64;
            while (!u_shader.returned(id) && cycle < limit)
                @(posedge clk);

            // another write-back's B lets a fill that missed its own B try again
            if (!u_shader.returned(id)) begin
                fail($sformatf("%s: the read of line %h taken %0d cycles from the B of its write-back has not returned %0d cycles after the later of the two (AR %0s)",
                               what, line, offset, u_l2.latency + 64,
                               u_l2.ar_cycles.exists(line) && u_l2.ar_cycles[line] > due - 40 ? "sent" : "not sent"));
                spare = send(make_line(spare_set, 2120 + offset), 0, 1, 4'hF, new_prim());
                wait_returned(spare, 400, what);
                command(0, 200, what);
                wait_returned(id, 1000, what);
            end
            waited = 0;
            while (!u_shader.written(id) && waited < 100) begin
                @(posedge clk);
                waited++;
            end
            wait_returns(1000, what);
            wait_cycles(8);

            // offset reached, with the evictor's fill done before the read
            if (u_l2.b_cycles.exists(line) && u_shader.returned(id)) begin
                answered = u_l2.b_cycles[line][u_l2.b_cycles[line].size() - 1];
                if (u_shader.reads[id].accept_cycle - answered != offset || !u_l2.beat_cycles.exists(fresh)
                    || u_l2.beat_cycles[fresh].size() != 4
                    || u_l2.beat_cycles[fresh][3] >= u_shader.reads[id].accept_cycle)
                    fail($sformatf("%s: the read of line %h was taken %0d cycles from the B of its write-back, not %0d",
                                   what, line, u_shader.reads[id].accept_cycle - answered, offset));
                latest = u_shader.reads[id].accept_cycle > answered ? u_shader.reads[id].accept_cycle : answered;
                if (u_shader.reads[id].return_cycle - latest > slowest)
                    slowest = u_shader.reads[id].return_cycle - latest;
            end
        end
        $display("INFO %s: the slowest read returned %0d cycles after the later of its acceptance and the B", what,
                 slowest);

        foreach (pins[i])
            u_shader.release_write(pins[i]);
        wait_quiet(3000, what);
        flush_and_compare(what);
    endtask

    // reads of a line by a new primitive every 10 cycles while fewer than 8 of them await their return, so the
    // line is pinned or has a waiter all the time
    task automatic overdraw(bit [32:0] line);
        longint next;
        int     oldest;
        next = cycle;
        oldest = 0;
        while (!overdraw_stop) begin
            while (oldest < overdraw_ids.size() && u_shader.returned(overdraw_ids[oldest]))
                oldest++;
            if (cycle >= next && overdraw_ids.size() - oldest < 8) begin
                overdraw_ids.push_back(send(line, overdraw_ids.size() % 4, 1, 4'hF, new_prim()));
                next = cycle + 10;
            end
            @(posedge clk);
        end
        overdraw_running = 0;
    endtask

    task automatic start_overdraw(bit [32:0] line);
        overdraw_stop = 0;
        overdraw_running = 1;
        overdraw_ids.delete();
        fork
            overdraw(line);
        join_none
    endtask

    task automatic stop_overdraw();
        overdraw_stop = 1;
        while (overdraw_running)
            @(posedge clk);
    endtask

    // a line in overdraw, each read answered 20 cycles after its return, is dropped by INVALIDATE, or its fill
    // fails on the third beat. In both the line must leave while the stream goes on, within the limit.
    task automatic case_overdraw(int set, int limit, string what);
        bit [32:0] line;
        bit [31:0] status;
        int        since [bit [32:0]];
        int        clean;
        int        errors_seen;
        longint    written;
        longint    cleared;
        longint    fetched;
        longint    first_ar;
        longint    failed;
        u_shader.write_delay_min = 20;
        u_shader.write_delay_max = 20;

        // dropped line, INVALIDATE 500 cycles into the stream
        line = make_line(set, 2200);
        void'(send(line, 0, 1, 4'h0, new_prim()));
        wait_quiet(3000, what);
        start_overdraw(line);
        wait_cycles(500);
        foreach (model.versions[other])
            since[other] = model.newest_version(other);
        model.command_active = 1;
        written = cycle;
        reg_write(CMD, 32'd2);
        cleared = 0;
        while (cleared == 0 && cycle < written + limit) begin
            wait_cycles(20);
            reg_read(STATUS, status);
            if (!status[0])
                cleared = cycle;
        end

        // the model keeps 64 versions of a line, so the L2 is checked before the stream adds many more
        if (cleared != 0)
            check_since(since, what);
        fetched = 0;
        while (cleared != 0 && fetched == 0 && cycle < written + limit) begin
            if (u_l2.ar_cycles.exists(line) && u_l2.ar_cycles[line] > written)
                fetched = u_l2.ar_cycles[line];
            @(posedge clk);
        end
        wait_cycles(200);
        stop_overdraw();
        if (cleared == 0)
            fail($sformatf("%s: STATUS.BUSY is still 1 %0d cycles after INVALIDATE while reads of line %h go on (%0d taken)",
                           what, limit, line, overdraw_ids.size()));
        else if (fetched == 0)
            fail($sformatf("%s: line %h was not fetched again within %0d cycles of INVALIDATE while reads of it go on",
                           what, line, limit));
        else
            $display("INFO %s: STATUS.BUSY read 0 %0d cycles after INVALIDATE and line %h was fetched again after %0d",
                     what, cleared - written, line, fetched - written);
        if (cleared == 0) begin
            wait_busy_clear(200, what);
            check_since(since, what);
        end
        model.command_active = 0;
        wait_quiet(4000, what);

        // failed line, SLVERR on the third beat of its fill
        line = make_line(set + 1, 2200);
        u_l2.arm_read_error(line, 2);
        start_overdraw(line);
        wait_fill_requested(line, 400, what);
        first_ar = u_l2.ar_cycles[line];
        while (!(u_l2.beat_cycles.exists(line) && u_l2.beat_cycles[line].size() >= 3) && cycle < first_ar + 1000)
            @(posedge clk);
        failed = cycle;
        fetched = 0;
        while (fetched == 0 && cycle < failed + limit) begin
            if (u_l2.ar_cycles[line] != first_ar)
                fetched = u_l2.ar_cycles[line];
            @(posedge clk);
        end

        // reads taken after the new AR join the new fill
        clean = 0;
        while (fetched != 0 && clean < 6 && cycle < fetched + 1500) begin
            @(posedge clk);
            clean = 0;
            foreach (overdraw_ids[i])
                if (u_shader.returned(overdraw_ids[i]) && u_shader.reads[overdraw_ids[i]].accept_cycle > fetched)
                    clean++;
        end
        stop_overdraw();
        wait_quiet(4000, what);
        clean = 0;
        errors_seen = 0;
        foreach (overdraw_ids[i]) begin
            errors_seen += int'(u_shader.reads[overdraw_ids[i]].error);
            if (fetched != 0 && u_shader.reads[overdraw_ids[i]].accept_cycle > fetched) begin
                clean++;
                if (u_shader.reads[overdraw_ids[i]].error)
                    fail($sformatf("%s: read %0d of line %h, taken after the line was fetched again, returned the error flag",
                                   what, overdraw_ids[i], line));
            end
        end
        if (fetched == 0)
            fail($sformatf("%s: line %h was not fetched again within %0d cycles of its failed beat while reads of it go on (%0d of %0d returns with the error flag)",
                           what, line, limit, errors_seen, overdraw_ids.size()));
        else if (clean < 6)
            fail($sformatf("%s: only %0d reads of line %h were taken after it was fetched again", what, clean, line));
        else
            $display("INFO %s: line %h was fetched again %0d cycles after its failed beat, %0d of %0d returns with the error flag",
                     what, line, fetched - failed, errors_seen, overdraw_ids.size());
        reg_expect(ERR_STATUS, 32'd1, $sformatf("%s, READ_ERROR", what));
        reg_write(ERR_STATUS, 32'd1);
        u_shader.write_delay_min = 0;
        u_shader.write_delay_max = 0;
        flush_and_compare(what);
    endtask

    // one name of the comma-separated +review2_cases list, or every name without it
    function automatic bit case_selected(string name);
        int start;
        if (review2_cases == "")
            return 1;
        start = 0;
        for (int i = 0; i <= review2_cases.len(); i++)
            if (i == review2_cases.len() || review2_cases[i] == ",") begin
                if (review2_cases.substr(start, i - 1) == name)
                    return 1;
                start = i + 1;
            end
        return 0;
    endfunction

    task automatic test_review2();
        $display("COVERS flush behind an eviction, tall narrow primitive, copy steering, INVALIDATE during a failing fill");
        u_shader.write_delay_min = 0;
        u_shader.write_delay_max = 0;
        u_shader.discard_percent = 0;
        u_shader.full_enables = 1;

        $display("INFO case flush_behind_eviction");
        case_flush_behind_eviction("FLUSH with an old write evicted ahead of the sweep");

        $display("INFO case narrow_strip");
        case_narrow_strip(32, 20, "tall, narrow primitive");

        $display("INFO case copy_steering");
        case_copy_steering("critical beat in bank 3 beside another running copy");

        $display("INFO case slot_pick");
        case_slot_pick("lowest free write-back slot");

        $display("INFO case invalidate_failed_fill");
        case_invalidate_failed_fill(60, "INVALIDATE and a head write during a fill that fails");

        flush_and_compare("review2");

        void'($value$plusargs("review2_cases=%s", review2_cases));
        if (case_selected("write_back_order")) begin
            $display("INFO case write_back_order");
            case_write_back_order(40, "two write-backs of one line in flight with different IDs");
        end

        if (case_selected("fill_wakes_on_b")) begin
            $display("INFO case fill_wakes_on_b");
            case_fill_wakes_on_b(41, 42, "read of an evicted line around the B of its write-back");
        end

        if (case_selected("overdraw")) begin
            $display("INFO case overdraw");
            case_overdraw(43, 4000, "dropped and failed lines under overdraw");
        end
    endtask

    initial begin
        int value;
        void'($value$plusargs("test=%s", test));
        if ($value$plusargs("seed=%d", value))
            seed = value;
        if ($value$plusargs("rounds=%d", value))
            rounds = value;
        seed_all(seed);
        $timeformat(-9, 1, " ns", 0);
        model = new();
        u_shader.model = model;
        u_l2.model = model;
        $display("INFO test %s, seed %0d, core clock period %0.3f ns", test, seed, period_ns);

        start_up();
        case (test)
            "workload":     test_workload();
            "hits":         test_hits();
            "order":        test_order();
            "flush":        test_flush();
            "errors":       test_errors();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "random":
                for (int round = 0; round < rounds; round++) begin
                    if (round > 0) begin
                        seed++;
                        seed_all(seed);
                        $display("INFO seed %0d", seed);
                    end
                    test_random();
                end
            "review":       test_review();
            "review2":      test_review2();
            default:        fail($sformatf("unknown test %s", test));
        endcase

        $display("INFO reads %0d, returns %0d (%0d with error), writes applied %0d, discarded %0d, write-backs checked %0d",
                 model.reads_accepted, model.reads_returned, model.error_returns, model.writes_applied,
                 model.writes_discarded, model.write_backs_checked);
        $display("INFO fills %0d, write-backs %0d", u_l2.reads_requested, u_l2.write_backs);
        if (u_l2.idle())
            u_l2.check_slots_settled("end of run");
        if (u_l2.write_backs != 0)
            $display("INFO a write-back slot was taken again %0d cycles after it was freed, at the soonest",
                     u_l2.slot_min_reuse);
        $display("FIGURE cycles %0d", cycle);
        if (total_errors() == 0)
            $display("BENCH PASS");
        else begin
            $display("ERROR %0d errors", total_errors());
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
