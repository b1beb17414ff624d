module crummock_cc_reset_pulse_tb;

    import crummock_cc_model_pkg::*;

    localparam bit [7:0] CTRL = 8'h00;
    localparam bit [7:0] CMD = 8'h04;
    localparam bit [7:0] STATUS = 8'h08;
    localparam bit [7:0] ERR_STATUS = 8'h0C;
    localparam bit [7:0] PARAM = 8'h18;
    localparam longint FOREVER = 64'd1 << 40;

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

    // the grade's core clock period, read before any process starts
    function automatic real clock_period_ns();
        real value;
        if (!$value$plusargs("period_ns=%f", value))
            value = 0.0;
        return value;
    endfunction

    crummock_cc_model model;
    real          period_ns = clock_period_ns();
    longint       cycle = 0;
    int           errors = 0;
    bit [11:0]    prim_counter = 0;

    // the case
    int           low_edges = 1;
    real          fall_phase = 0.3;
    real          short_ns = 0.3;
    string        command = "none";

    // the pulse that the monitor follows
    bit           pulse_active = 0;
    int           pulse_number = 0;
    int           edge_index = 0;
    int           low_count = 0;
    realtime      fall_time = 0;
    bit           reopened = 0;
    int           reopen_edge = 0;
    realtime      reopen_time = 0;
    longint       reopen_cycle = 0;

    // findings at the pulse that is judged
    int           crossed = 0;
    int           valid_faults = 0;
    int           ready_faults = 0;
    int           stale_r = 0;
    int           stale_b = 0;
    int           ar_after [64];
    int           r_after [64];
    int           aw_after [64];
    int           b_after [64];

    // what moved after a pulse that no edge sampled
    int           interval_moves = 0;
    int           interval_returns = 0;
    int           interval_wr_closed = 0;
    int           after_short [$];
    int           returned_after_short = 0;

    // traffic in flight at the edge before the fall
    bit           looking = 0;
    int           skip = 0;
    realtime      found_time = 0;
    int           in_flight = 0;
    string        in_flight_text = "";

    // STATUS across the pulse, times from the fall of rst_n
    bit           watching = 0;
    int           polls = 0;
    realtime      core_reset_first = -1;
    realtime      core_reset_cleared = -1;
    int           core_reset_zero_early = 0;
    int           core_reset_again = 0;
    int           busy_in_reset = 0;
    int           idle_in_reset = 0;
    realtime      idle_in_reset_first = -1;
    int           busy_after = 0;
    realtime      busy_cleared = -1;
    int           busy_again = 0;
    bit           held_written = 0;
    bit [31:0]    held_status = 0;
    bit [31:0]    status_before = 0;
    realtime      command_lead = -1;

    // counts of the bench's models at the fall of each pulse
    int           errors_at_first = 0;
    int           errors_at_recovery = 0;
    int           compared_lines = 0;

    // clocks
    initial begin
        real high_ns;
        if (period_ns <= 0.0) begin
            $display("ERROR pulse: no core clock period, give it as +period_ns");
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
        forever #1.25 hclk = ~hclk;
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %t pulse: %s", $time, message);
    endfunction

    function automatic int model_errors();
        return errors + u_shader.errors + u_l2.errors + u_ahb.errors;
    endfunction

    function automatic string flag(string name, logic value);
        return value === 1'b1 ? name : (value === 1'b0 ? "." : "x");
    endfunction

    function automatic string edge_row();
        string row;
        row = $sformatf("EDGE %0d rst_n=%0b", edge_index, rst_n);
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

    // handshakes at one edge, as the L2 slice and the shader engine see them
    function automatic string moves();
        string text;
        text = "";
        if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
            text = {text, $sformatf(" AR id %0d addr %h;", axi_arid, axi_araddr)};
        if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
            text = {text, $sformatf(" AW id %0d addr %h;", axi_awid, axi_awaddr)};
        if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
            text = {text, $sformatf(" W beat, last %0b;", axi_wlast)};
        if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
            text = {text, $sformatf(" R id %0d;", axi_rid)};
        if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
            text = {text, $sformatf(" B id %0d;", axi_bid)};
        if (sh_rd_valid === 1'b1 && sh_rd_ready === 1'b1)
            text = {text, $sformatf(" read slot %0d addr %h;", sh_rd_slot, sh_rd_addr)};
        if (sh_wr_valid === 1'b1 && sh_wr_ready === 1'b1)
            text = {text, $sformatf(" write addr %h;", sh_wr_addr)};
        if (sh_ret_valid === 1'b1)
            text = {text, $sformatf(" return slot %0d;", sh_ret_slot)};
        return text;
    endfunction

    function automatic string held_valids();
        string text;
        text = "";
        if (axi_arvalid !== 1'b0)
            text = {text, " axi_arvalid=", flag("1", axi_arvalid)};
        if (axi_awvalid !== 1'b0)
            text = {text, " axi_awvalid=", flag("1", axi_awvalid)};
        if (axi_wvalid !== 1'b0)
            text = {text, " axi_wvalid=", flag("1", axi_wvalid)};
        if (sh_ret_valid !== 1'b0)
            text = {text, " sh_ret_valid=", flag("1", sh_ret_valid)};
        return text;
    endfunction

    function automatic void note_in_flight();
        int    count;
        string text;
        count = 0;
        text = "";
        if (axi_arvalid === 1'b1) begin
            count++;
            text = {text, $sformatf(" AR id %0d addr %h %s;", axi_arid, axi_araddr,
                                    axi_arready === 1'b1 ? "taken" : "waiting")};
        end
        if (axi_awvalid === 1'b1) begin
            count++;
            text = {text, $sformatf(" AW id %0d addr %h %s;", axi_awid, axi_awaddr,
                                    axi_awready === 1'b1 ? "taken" : "waiting")};
        end
        if (axi_wvalid === 1'b1) begin
            count++;
            text = {text, $sformatf(" W beat %0d %s;", u_l2.burst_beats + 1, axi_wready === 1'b1 ? "taken" : "waiting")};
        end
        if (axi_rvalid === 1'b1) begin
            count++;
            text = {text, $sformatf(" R id %0d beat %0d %s, %0d more bursts due;", axi_rid, u_l2.beat + 1,
                                    axi_rready === 1'b1 ? "taken" : "waiting", u_l2.fills.size())};
        end
        if (axi_bvalid === 1'b1) begin
            count++;
            text = {text, $sformatf(" B id %0d %s, %0d more due;", axi_bid, axi_bready === 1'b1 ? "taken" : "waiting",
                                    u_l2.responses.size() - 1)};
        end
        if (sh_rd_valid === 1'b1) begin
            count++;
            text = {text, $sformatf(" read slot %0d addr %h %s;", sh_rd_slot, sh_rd_addr,
                                    sh_rd_ready === 1'b1 ? "taken" : "waiting")};
        end
        if (sh_wr_valid === 1'b1) begin
            count++;
            text = {text, $sformatf(" write addr %h %s;", sh_wr_addr, sh_wr_ready === 1'b1 ? "taken" : "waiting")};
        end
        if (sh_ret_valid === 1'b1) begin
            count++;
            text = {text, $sformatf(" return slot %0d;", sh_ret_slot)};
        end
        if (count >= in_flight) begin
            in_flight = count;
            in_flight_text = $sformatf("%s %0d reads outstanding", text, u_shader.outstanding());
        end
        if (count == 8 && skip > 0) begin
            skip--;
        end
        else if (count == 8) begin
            looking = 0;
            found_time = $realtime;
        end
    endfunction

    // monitor
    always @(posedge clk) begin
        string text;
        cycle = cycle + 1;
        if (looking)
            note_in_flight();

        if (pulse_active) begin
            edge_index++;
            if (!rst_n)
                low_count++;
            text = moves();

            // the block is back once its write port opens after the reset sweep
            if (low_count > 0 && !reopened && rst_n && edge_index > low_count + 2 && sh_wr_ready === 1'b1) begin
                reopened = 1;
                reopen_edge = edge_index;
                reopen_time = $realtime;
                reopen_cycle = cycle;
                $display("INFO the write port opened at edge %0d, %0d edges after the last edge that sampled rst_n low",
                         edge_index, edge_index - low_count);
            end

            if (edge_index <= low_count + 3 && edge_index <= 8)
                $display("%s", edge_row());

            // the valid rule, from the second edge of the pulse to the first edge after rst_n rises
            if (low_count > 0 && ((!rst_n && edge_index >= 2) || (rst_n && edge_index == low_count + 1))) begin
                if (held_valids() != "") begin
                    valid_faults++;
                    $display("VALID edge %0d, %s:%s", edge_index,
                             rst_n ? "the first edge after rst_n rose" : "rst_n low", held_valids());
                end
            end

            // the shader ports' readies while the core is in reset
            if (low_count > 0 && edge_index >= 3 && edge_index <= low_count + 2
                && (sh_rd_ready !== 1'b0 || sh_wr_ready !== 1'b0)) begin
                ready_faults++;
                $display("READY edge %0d: sh_rd_ready=%s sh_wr_ready=%s while the core is in reset", edge_index,
                         flag("1", sh_rd_ready), flag("1", sh_wr_ready));
            end

            // a handshake between the fall and the reopening, while the other side is out of reset
            if (rst_n && !reopened && text != "") begin
                if (low_count > 0) begin
                    crossed++;
                    $display("CROSS edge %0d:%s", edge_index, text);
                end
                else begin
                    interval_moves++;
                    if (sh_ret_valid === 1'b1)
                        interval_returns++;
                    if (interval_moves <= 12)
                        $display("INTERVAL edge %0d:%s", edge_index, text);
                end
            end
            if (low_count == 0 && rst_n && sh_wr_ready !== 1'b1)
                interval_wr_closed++;
        end

        // bursts after the reopening, against the requests made since
        if (pulse_active && reopened) begin
            if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
                ar_after[axi_arid]++;
            if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
                aw_after[axi_awid]++;
            if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
                if (r_after[axi_rid] >= 4 * ar_after[axi_rid]) begin
                    stale_r++;
                    if (stale_r <= 4)
                        $display("STALE R id %0d taken %0d cycles after the reopening, with no AR of that ID since",
                                 axi_rid, cycle - reopen_cycle);
                end
                else begin
                    r_after[axi_rid]++;
                end
            end
            if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
                if (b_after[axi_bid] >= aw_after[axi_bid]) begin
                    stale_b++;
                    if (stale_b <= 4)
                        $display("STALE B id %0d taken %0d cycles after the reopening, with no AW of that ID since",
                                 axi_bid, cycle - reopen_cycle);
                end
                else begin
                    b_after[axi_bid]++;
                end
            end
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
        while (prim_counter == 0 || u_shader.prim_in_use(prim_counter))
            prim_counter = prim_counter + 1;
        return prim_counter;
    endfunction

    function automatic int send(bit [32:0] line, int row, bit [3:0] coverage);
        return u_shader.queue_read({line, 2'(row), 5'd0}, 1'b1, coverage, new_prim());
    endfunction

    // reads of the clean lines in sets 40 to 55, half of them answered by writes
    function automatic void keep_hits();
        while (u_shader.requests.size() < 4)
            void'(send(make_line(40 + int'(u_shader.random32() % 16), 1), int'(u_shader.random32() % 4),
                       u_shader.random32() % 2 ? 4'hF : 4'h0));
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

    task automatic wait_until_edge(output bit seen, input int limit, input string what);
        int waited;
        waited = 0;
        seen = 0;
        while (!seen && waited < limit) begin
            keep_hits();
            @(posedge clk);
            waited++;
            if (what == "waiting")
                seen = u_l2.responses.size() >= 16 && u_l2.fills.size() + int'(u_l2.active_valid) >= 16;
            else if (what == "w")
                seen = axi_wvalid === 1'b1;
            else
                seen = axi_arvalid === 1'b1 && axi_awvalid === 1'b1 && axi_wvalid === 1'b1;
        end
    endtask

    // traffic

    // four dirty ways in each of sets 10 to 29, and clean lines in sets 40 to 55 for hits
    task automatic warm_up();
        bit quiet;
        for (int set = 10; set < 30; set++)
            for (int tag = 1; tag <= 4; tag++)
                void'(send(make_line(set, tag), tag % 4, 4'hF));
        for (int set = 40; set < 56; set++)
            void'(send(make_line(set, 1), 0, 4'h0));
        wait_quiet(20000, quiet);
        if (!quiet)
            fail("the warm-up traffic did not finish");
    endtask

    // Fills of sets 10 to 25 wait in the L2 with R paused, and their write-backs with B held. Then AR and W
    // are held, and W of a burst follows only its AW, so one AW is let through before AW is held too. R and
    // B are released last, and the pulse comes after an edge at which every port has a valid up.
    task automatic bring_in_flight(output bit found);
        bit  seen;
        int  waited;
        u_l2.r_pause_until = FOREVER;
        u_l2.b_hold_until = FOREVER;
        for (int set = 10; set < 26; set++)
            void'(send(make_line(set, 5), 0, 4'hF));
        wait_until_edge(seen, 4000, "waiting");
        if (!seen)
            fail($sformatf("only %0d fills and %0d B responses waited in the L2", u_l2.fills.size(),
                           u_l2.responses.size()));

        u_l2.ar_stall_percent = 100;
        u_l2.w_hold_until = FOREVER;
        for (int set = 26; set < 28; set++)
            void'(send(make_line(set, 5), 0, 4'hF));
        wait_until_edge(seen, 2000, "w");
        u_l2.aw_hold_until = FOREVER;
        for (int set = 28; set < 30; set++)
            void'(send(make_line(set, 5), 0, 4'hF));
        wait_until_edge(seen, 2000, "ports");
        if (!seen)
            fail("AR, AW and W were not all valid before the pulse");

        if (command == "flush" || command == "invalidate") begin
            model.command_active = 1;
            u_ahb.write(CMD, command == "flush" ? 32'd1 : 32'd2);
            command_lead = $realtime;
            u_ahb.read(STATUS, status_before);
        end

        u_l2.r_pause_until = 0;
        u_l2.b_hold_until = 0;
        looking = 1;
        waited = 0;
        while (looking && waited < 400) begin
            keep_hits();
            @(posedge clk);
            #0.001;
            waited++;
        end
        found = !looking;
        looking = 0;
        $display("INFLIGHT %0d of 8 ports at the edge before the fall:%s", in_flight, in_flight_text);
    endtask

    // rst_n falls at a phase of the cycle after the edge given and rises after the width given. The L2 slice
    // and the shader engine reset on the level, so their outputs fall and what they had in flight is dropped
    // at the fall, also when no edge samples the pulse. The L2's stalls and holds are cleared, so its readies
    // rise at the second edge after the rise.
    task automatic pulse(realtime edge_time, real phase, real width_ns, int expected_low, bit hold_command,
                         int limit_cycles);
        #(edge_time + phase * period_ns - $realtime);
        rst_n = 0;
        fall_time = $realtime;
        pulse_number++;
        pulse_active = 1;
        edge_index = 0;
        low_count = 0;
        reopened = 0;
        crossed = 0;
        valid_faults = 0;
        ready_faults = 0;
        stale_r = 0;
        stale_b = 0;
        foreach (ar_after[id]) begin
            ar_after[id] = 0;
            r_after[id] = 0;
            aw_after[id] = 0;
            b_after[id] = 0;
        end
        u_shader.drop_all();
        u_l2.drop_all();
        u_shader.sh_rd_valid = 0;
        u_shader.sh_wr_valid = 0;
        u_l2.axi_arready = 0;
        u_l2.axi_awready = 0;
        u_l2.axi_wready = 0;
        u_l2.axi_rvalid = 0;
        u_l2.axi_rlast = 0;
        u_l2.axi_bvalid = 0;
        model.core_reset();
        model.command_active = 0;
        foreach (model.versions[line])
            model.reload_line(line, u_l2.peek(line));
        u_l2.ar_stall_percent = 0;
        u_l2.aw_hold_until = 0;
        u_l2.w_hold_until = 0;
        u_l2.r_pause_until = 0;
        u_l2.b_hold_until = 0;
        $display("PULSE %0d: rst_n falls at %t, %.2f of a period after an edge, and is low for %.3f ns (%0d edge(s) expected)",
                 pulse_number, $realtime, phase, width_ns, expected_low);
        fork
            watch_status(hold_command, 400, limit_cycles);
        join_none
        #(width_ns);
        rst_n = 1;
    endtask

    // STATUS read again and again from the fall, until CORE_RESET has cleared and the watch has passed
    task automatic watch_status(bit hold_command, int watch_cycles, int limit_cycles);
        bit [31:0] value;
        bit [31:0] last;
        realtime   now;
        realtime   limit;
        polls = 0;
        core_reset_first = -1;
        core_reset_cleared = -1;
        core_reset_zero_early = 0;
        core_reset_again = 0;
        busy_in_reset = 0;
        idle_in_reset = 0;
        idle_in_reset_first = -1;
        busy_after = 0;
        busy_cleared = -1;
        busy_again = 0;
        last = 32'hFFFF_FFFF;
        limit = limit_cycles * period_ns;
        watching = 1;
        while (1) begin
            u_ahb.read(STATUS, value);
            now = $realtime - fall_time;
            polls++;
            if (value != last)
                $display("STATUS %h at +%.1f ns", value, now);
            last = value;
            if (value[1]) begin
                if (core_reset_first < 0)
                    core_reset_first = now;
                if (core_reset_cleared >= 0)
                    core_reset_again++;
                if (hold_command && !held_written) begin
                    model.command_active = 1;
                    u_ahb.write(CMD, 32'd1);
                    u_ahb.read(STATUS, held_status);
                    held_written = 1;
                    $display("COMMAND FLUSH written at +%.1f ns while CORE_RESET read 1, then STATUS %h", now,
                             held_status);
                end
                else if (value[0]) begin
                    busy_in_reset++;
                end
                else begin
                    idle_in_reset++;
                    if (idle_in_reset_first < 0)
                        idle_in_reset_first = now;
                end
            end
            else begin
                if (core_reset_first >= 0 && core_reset_cleared < 0) begin
                    core_reset_cleared = now;
                    if (!reopened)
                        core_reset_zero_early++;
                end
                if (core_reset_cleared >= 0 && value[0]) begin
                    if (busy_cleared >= 0)
                        busy_again++;
                    else
                        busy_after++;
                end
                else if (core_reset_cleared >= 0 && busy_cleared < 0) begin
                    busy_cleared = now;
                end
            end
            // a held command is followed until it ends
            if (core_reset_cleared >= 0 && now > core_reset_cleared + watch_cycles * period_ns
                && (!hold_command || busy_cleared >= 0 || now > core_reset_cleared + limit))
                break;
            if (core_reset_cleared < 0 && now > limit)
                break;
        end
        if (hold_command)
            model.command_active = 0;
        watching = 0;
    endtask

    task automatic wait_watch(int limit);
        int waited;
        waited = 0;
        while (watching && waited < limit) begin
            @(posedge clk);
            waited++;
        end
    endtask

    // FLUSH, then every write accepted since the reset must be in the L2
    task automatic final_flush(output bit done);
        bit [31:0] status;
        int        since [bit [32:0]];
        int        polls_left;
        string     problem;
        foreach (model.versions[line])
            since[line] = model.newest_version(line);
        model.command_active = 1;
        u_ahb.write(CMD, 32'd1);
        polls_left = 400;
        status = 32'd1;
        while (status[0] && polls_left > 0) begin
            wait_cycles(20);
            u_ahb.read(STATUS, status);
            polls_left--;
        end
        model.command_active = 0;
        done = !status[0];
        if (!done)
            return;
        foreach (since[line]) begin
            problem = model.check_flushed(line, u_l2.peek(line), since[line]);
            if (problem != "")
                fail(problem);
        end
    endtask

    task automatic report(int reads_left, bit quiet, bit flushed);
        bit [31:0] status;
        bit [31:0] error_status;
        status = 0;
        error_status = 0;
        if (!watching) begin
            u_ahb.read(STATUS, status);
            u_ahb.read(ERR_STATUS, error_status);
        end

        $display("INFO the L2 holds %0d fills, %0d write addresses and %0d whole bursts unpaired, %0d beats of a burst, %0d B responses; %0d lines compared",
                 u_l2.fills.size() + int'(u_l2.active_valid), u_l2.write_addresses.size(), u_l2.write_bursts.size(),
                 u_l2.burst_beats, u_l2.responses.size(), compared_lines);
        $display("RESULT edges=%0d in_flight=%0d crossed=%0d valid=%0d ready=%0d stale_r=%0d stale_b=%0d reopened=%0d reopen_edge=%0d low_count=%0d fall_ns=%.3f reopen_ns=%.3f polls=%0d core_reset_first=%.1f core_reset_cleared=%.1f core_reset_zero_early=%0d core_reset_again=%0d busy_in_reset=%0d idle_in_reset=%0d idle_in_reset_first=%.1f busy_after=%0d busy_cleared=%.1f busy_again=%0d held=%0d held_status=%h status_before=%h command_lead=%.1f errors_before=%0d errors_interval=%0d errors_after=%0d reads_left=%0d quiet=%0b flushed=%0b status=%h err_status=%h",
                 low_edges, in_flight, crossed, valid_faults, ready_faults, stale_r, stale_b, reopened, reopen_edge,
                 low_count, fall_time, reopen_time - fall_time, polls, core_reset_first, core_reset_cleared,
                 core_reset_zero_early, core_reset_again, busy_in_reset, idle_in_reset, idle_in_reset_first,
                 busy_after, busy_cleared, busy_again, held_written, held_status, status_before, command_lead,
                 errors_at_first, low_edges > 0 ? 0 : errors_at_recovery - errors_at_first,
                 model_errors() - (low_edges > 0 ? errors_at_first : errors_at_recovery), reads_left, quiet, flushed,
                 status, error_status);
        $display("BENCH DONE");
    endtask

    initial begin
        int        value;
        real       number;
        string     text;
        bit        found;
        bit        quiet;
        bit        flushed;
        bit [31:0] status;
        int        waited;
        int        reads_left;
        string     problem;
        if ($value$plusargs("edges=%d", value))
            low_edges = value;
        if ($value$plusargs("phase=%f", number))
            fall_phase = number;
        if ($value$plusargs("short_ns=%f", number))
            short_ns = number;
        if ($value$plusargs("command=%s", text))
            command = text;
        if ($value$plusargs("skip=%d", value))
            skip = value;
        $timeformat(-9, 1, " ns", 0);
        model = new();
        u_shader.model = model;
        u_l2.model = model;
        u_l2.latency = 40;
        u_shader.write_delay_min = 1;
        u_shader.write_delay_max = 4;
        u_shader.full_enables = 1;
        if (low_edges > 0)
            $display("CASE rst_n low at %0d rising edge(s) of clk, falling %.2f of a period after an edge, command %s",
                     low_edges, fall_phase, command);
        else
            $display("CASE rst_n low for %.3f ns between two rising edges of clk, falling %.2f of a period after an edge",
                     short_ns, fall_phase);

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
        u_ahb.read(PARAM, status);
        u_l2.miss_entries = int'(status[7:0]);
        u_ahb.write(CTRL, 32'd1);
        wait_cycles(30);
        if (sh_rd_ready !== 1'b1)
            fail("sh_rd_ready is 0 after CTRL.ENABLE was set");

        warm_up();
        bring_in_flight(found);
        if (!found) begin
            fail("no edge had a valid up at every port");
            errors_at_first = model_errors();
            report(0, 0, 0);
            $finish;
        end
        if (command_lead >= 0) begin
            command_lead = found_time + fall_phase * period_ns - command_lead;
            $display("COMMAND %s written %.1f ns before the fall, then STATUS %h", command == "flush" ? "FLUSH" : "INVALIDATE",
                     command_lead, status_before);
        end
        errors_at_first = model_errors();

        // the pulse, with the first reads after it waiting at the port
        pulse(found_time, fall_phase, low_edges > 0 ? (low_edges + 0.35) * period_ns : short_ns, low_edges,
              command == "held", low_edges > 0 ? 1000 : 400);
        if (low_edges > 0) begin
            void'(send(make_line(10, 5), 0, 4'hF));
            void'(send(make_line(40, 1), 1, 4'h0));
        end

        // a pulse that no edge samples, reads of lines whose fills were in flight and of a clean line, then a
        // pulse of the shortest length that the interface allows
        if (low_edges == 0) begin
            for (int set = 10; set < 14; set++)
                after_short.push_back(send(make_line(set, 5), 2, 4'h0));
            after_short.push_back(send(make_line(44, 1), 2, 4'h0));
            wait_cycles(400);
            foreach (after_short[i])
                returned_after_short += int'(u_shader.returned(after_short[i]));
            wait_watch(2000);
            if (watching) begin
                fail("the STATUS watch after the pulse did not end");
                report(0, 0, 0);
                $finish;
            end
            $display("RESULT_INTERVAL core_reset_first=%.1f polls=%0d moves=%0d returns=%0d wr_closed=%0d errors=%0d filling_returned=%0d clean_returned=%0d",
                     core_reset_first, polls, interval_moves, interval_returns, interval_wr_closed,
                     model_errors() - errors_at_first, returned_after_short - int'(u_shader.returned(after_short[4])),
                     int'(u_shader.returned(after_short[4])));
            errors_at_recovery = model_errors();
            @(posedge clk);
            found_time = $realtime;
            pulse(found_time, 0.3, 1.35 * period_ns, 1, 0, 1000);
            void'(send(make_line(10, 5), 0, 4'hF));
            void'(send(make_line(40, 1), 1, 4'h0));
        end

        waited = 0;
        while (!reopened && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        if (!reopened)
            fail("the write port did not open within 1000 cycles of the pulse");

        // after the reopening: reads of the lines in flight before, a dirty victim so that a whole write burst
        // follows, reads of lines written back before the pulse, and hits
        for (int set = 10; set < 30; set++)
            void'(send(make_line(set, 5), 1, 4'hF));
        for (int tag = 1; tag <= 5; tag++)
            void'(send(make_line(60, tag), tag % 4, 4'hF));
        for (int set = 10; set < 14; set++)
            void'(send(make_line(set, 1), 2, 4'hF));
        for (int set = 40; set < 48; set++)
            void'(send(make_line(set, 1), 3, 4'h0));
        wait_quiet(8000, quiet);
        if (!quiet)
            fail("the traffic after the reset did not end within 8000 cycles");
        reads_left = u_shader.outstanding();
        wait_watch(4000);
        if (watching) begin
            fail("the STATUS watch did not end");
            report(reads_left, quiet, 0);
            $finish;
        end

        final_flush(flushed);
        if (!flushed)
            fail("the FLUSH after the reset did not end within 400 polls");
        wait_quiet(4000, quiet);
        compared_lines = 0;
        foreach (model.versions[line]) begin
            problem = model.compare_memory(line, u_l2.peek(line));
            if (problem != "")
                fail(problem);
            compared_lines++;
        end
        report(reads_left, quiet, flushed);
        $finish;
    end

    // a hard limit, so that a hung block still ends the run
    initial begin
        #(period_ns * 60000);
        $display("ERROR pulse: the run passed 60000 cycles");
        $display("BENCH LIMIT");
        $finish;
    end

endmodule
