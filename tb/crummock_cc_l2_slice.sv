module crummock_cc_l2_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [5:0]   axi_arid,
    input  logic [39:0]  axi_araddr,
    input  logic [7:0]   axi_arlen,
    input  logic [2:0]   axi_arsize,
    input  logic [1:0]   axi_arburst,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [5:0]   axi_rid,
    output logic [255:0] axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rlast,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [5:0]   axi_awid,
    input  logic [39:0]  axi_awaddr,
    input  logic [7:0]   axi_awlen,
    input  logic [2:0]   axi_awsize,
    input  logic [1:0]   axi_awburst,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [255:0] axi_wdata,
    input  logic [31:0]  axi_wstrb,
    input  logic         axi_wlast,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [5:0]   axi_bid,
    output logic [1:0]   axi_bresp
);

    import crummock_cc_model_pkg::*;

    typedef struct {
        bit [5:0]  id;
        bit [32:0] line;
        bit [1:0]  critical;
        longint    start;
        int        error_beat;
    } fill_t;

    typedef struct {
        bit [5:0]  id;
        bit [32:0] line;
        longint    cycle;
    } write_address_t;

    typedef struct {
        bit [1023:0] data;
        longint      last;
    } write_burst_t;

    typedef struct {
        bit [5:0]    id;
        bit [32:0]   line;
        longint      due;
        bit [1:0]    resp;
        bit [1023:0] data;
    } response_t;

    crummock_cc_model model;

    // settings
    int          latency = 160;
    int          ar_stall_percent = 0;
    int          aw_stall_percent = 0;
    int          w_stall_percent = 0;
    int          r_gap_percent = 0;
    int          b_extra_max = 0;
    int          miss_entries = 64;
    bit          r_by_start = 0;
    bit          commit_at_b = 0;
    bit          b_any_order = 0;
    bit [31:0]   random_state = 32'h0BAD_CAFE;

    // directed holds, each up to the cycle given
    longint      aw_hold_until = 0;
    longint      w_hold_until = 0;
    int          w_bursts_let = 0;
    longint      b_hold_until = 0;
    longint      r_pause_until = 0;
    longint      b_hold_line_until [bit [32:0]];
    int          latency_of [bit [32:0]];
    int          pause_of [bit [32:0]];
    int          b_latency_of [bit [32:0]][$];

    bit [1023:0] memory [bit [32:0]];
    bit [1023:0] answered [bit [32:0]];
    int          read_error_beat [bit [32:0]];
    bit          write_error [bit [32:0]];

    fill_t          fills [$];
    fill_t          active;
    bit             active_valid = 0;
    int             beat = 0;
    bit             id_busy [64];
    int             line_filling [bit [32:0]];
    write_address_t write_addresses [$];
    write_burst_t   write_bursts [$];
    bit [1023:0]    burst_data = 0;
    int             burst_beats = 0;
    response_t      responses [$];
    int             b_index = 0;
    int             awaiting_b [bit [32:0]];

    longint      cycle = 0;
    int          reset_edges = 0;
    int          errors = 0;
    longint      last_progress = 0;
    int unsigned reads_requested = 0;
    int unsigned fills_done = 0;
    int unsigned write_backs = 0;
    int unsigned read_errors_sent = 0;
    int unsigned write_errors_sent = 0;
    longint      fill_done_cycles [$];
    longint      r_stall_cycles [$];
    longint      r_empty_cycles [$];
    bit [32:0]   last_ar_line = 0;
    longint      last_ar_cycle = 0;
    bit [32:0]   last_aw_line = 0;
    longint      last_aw_cycle = 0;
    int          ar_cycles [bit [32:0]];
    longint      beat_cycles [bit [32:0]][$];
    longint      aw_cycles [bit [32:0]][$];
    bit [32:0]   aw_lines [$];
    bit [5:0]    aw_slots [$];
    longint      b_cycles [bit [32:0]][$];
    bit [5:0]    b_ids [bit [32:0]][$];
    longint      rready_low_cycles [$];
    bit [3:0]    freed_slots [$];
    longint      freed_cycles [$];

    // write-back slots as the ports show them
    bit          slot_busy [16];
    longint      slot_free_from [16];
    bit [3:0]    slot_order [$];
    int          slot_unexplained [16];
    int          slot_min_reuse = 1000000;
    longint      slot_drained = 0;
    longint      line_drained [bit [32:0]];
    bit          aw_new = 1;

    // previous cycle, for the stability rules
    bit          ar_waiting = 0;
    bit [5:0]    ar_id_before = 0;
    bit [39:0]   ar_addr_before = 0;
    bit          aw_waiting = 0;
    bit [5:0]    aw_id_before = 0;
    bit [39:0]   aw_addr_before = 0;
    bit          w_waiting = 0;
    bit [255:0]  w_data_before = 0;
    bit          w_last_before = 0;

    initial begin
        axi_arready = 0;
        axi_rvalid = 0;
        axi_rid = 0;
        axi_rdata = 0;
        axi_rresp = 0;
        axi_rlast = 0;
        axi_awready = 0;
        axi_wready = 0;
        axi_bvalid = 0;
        axi_bid = 0;
        axi_bresp = 0;
        foreach (id_busy[i])
            id_busy[i] = 0;
        foreach (slot_busy[i]) begin
            slot_busy[i] = 0;
            slot_free_from[i] = 0;
            slot_unexplained[i] = -1;
        end
    end

    function automatic bit [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return int'(random32() % 100) < percent;
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %t l2: %s", $time, message);
    endfunction

    // test interface

    function automatic bit [1023:0] peek(bit [32:0] line);
        if (memory.exists(line))
            return memory[line];
        return model.initial_line(line);
    endfunction

    function automatic void arm_read_error(bit [32:0] line, int beat_index);
        read_error_beat[line] = beat_index;
    endfunction

    function automatic void arm_write_error(bit [32:0] line);
        write_error[line] = 1;
    endfunction

    function automatic void arm_latency(bit [32:0] line, int cycles);
        latency_of[line] = cycles;
    endfunction

    // the burst of the line stops after its first beat
    function automatic void arm_pause(bit [32:0] line, int cycles);
        pause_of[line] = cycles;
    endfunction

    function automatic void hold_aw(int cycles);
        aw_hold_until = cycle + cycles;
    endfunction

    function automatic void hold_w(int cycles);
        w_hold_until = cycle + cycles;
    endfunction

    function automatic void hold_b(int cycles);
        b_hold_until = cycle + cycles;
    endfunction

    // the responses behind the held one wait too
    function automatic void hold_b_line(bit [32:0] line, int cycles);
        b_hold_line_until[line] = cycle + cycles;
    endfunction

    // B of the next write-back of the line comes this many cycles after its last W, one call a write-back
    function automatic void arm_b_latency(bit [32:0] line, int cycles);
        b_latency_of[line].push_back(cycles);
    endfunction

    // the line as the B responses so far have confirmed it
    function automatic bit [1023:0] peek_answered(bit [32:0] line);
        if (answered.exists(line))
            return answered[line];
        return model.initial_line(line);
    endfunction

    function automatic void set_stalls(int percent);
        ar_stall_percent = percent;
        aw_stall_percent = percent;
        w_stall_percent = percent;
        r_gap_percent = percent;
        b_extra_max = percent / 4;
    endfunction

    function automatic bit idle();
        return fills.size() == 0 && !active_valid && !axi_rvalid && write_addresses.size() == 0
               && write_bursts.size() == 0 && burst_beats == 0 && responses.size() == 0 && !axi_bvalid;
    endfunction

    function automatic bit write_back_pending(bit [32:0] line);
        return awaiting_b.exists(line) && awaiting_b[line] > 0;
    endfunction

    // ARESETn is the core reset, so every transfer in flight is forgotten
    function automatic void drop_all();
        fills.delete();
        active_valid = 0;
        beat = 0;
        foreach (id_busy[i])
            id_busy[i] = 0;
        line_filling.delete();
        write_addresses.delete();
        write_bursts.delete();
        burst_beats = 0;
        responses.delete();
        awaiting_b.delete();
        ar_waiting = 0;
        aw_waiting = 0;
        w_waiting = 0;
        aw_new = 1;
        slot_drained = cycle;
        line_drained.delete();
        slot_order.delete();
        foreach (slot_busy[i]) begin
            slot_busy[i] = 0;
            slot_free_from[i] = cycle;
            slot_unexplained[i] = -1;
        end
    endfunction

    // The copy of a burst started at least 7 cycles before its AW, and not before its own slot was freed or
    // the block last drained. A lower slot free all that time is a fault, unless a copy that started earlier
    // and ends later holds it. Only one copy runs beside another, so two such slots are a fault at once, and
    // one is a fault if the block drains before an AW uses it.
    // The AW of a line whose earlier write-back awaited B at the last drain may have been held through it, so
    // that line is judged from the last drain at which none of its write-backs awaited B.
    function automatic void slot_taken(bit [3:0] slot, bit [32:0] line);
        int     candidates [$];
        longint drained;
        longint earliest;
        if (slot_busy[slot])
            fail($sformatf("AW uses write-back slot %0d before the last W beat of its previous burst", slot));
        else if (cycle < slot_free_from[slot] + 7)
            fail($sformatf("AW uses write-back slot %0d %0d cycles after it was freed, at least 7 needed", slot,
                           cycle - slot_free_from[slot]));
        if (!slot_busy[slot] && cycle - slot_free_from[slot] < slot_min_reuse)
            slot_min_reuse = int'(cycle - slot_free_from[slot]);
        drained = line_drained.exists(line) ? line_drained[line] : slot_drained;
        earliest = slot_free_from[slot] > drained ? slot_free_from[slot] : drained;
        for (int lower = 0; lower < int'(slot); lower++)
            if (!slot_busy[lower] && slot_free_from[lower] <= earliest)
                candidates.push_back(lower);
        if (candidates.size() > 1)
            fail($sformatf("AW uses write-back slot %0d while slots %0d and %0d were free throughout", slot,
                           candidates[0], candidates[1]));
        else if (candidates.size() == 1 && slot_unexplained[candidates[0]] < 0)
            slot_unexplained[candidates[0]] = int'(slot);
        slot_unexplained[slot] = -1;
        slot_busy[slot] = 1;
        slot_order.push_back(slot);
    endfunction

    function automatic void slot_freed();
        bit [3:0] slot;
        if (slot_order.size() == 0)
            return;
        slot = slot_order.pop_front();
        slot_busy[slot] = 0;
        slot_free_from[slot] = cycle + 1;
        freed_slots.push_back(slot);
        freed_cycles.push_back(cycle);
    endfunction

    // Nothing moved for 64 cycles, with no AW waiting, a slot free and room in the awaiting-B list. A copy
    // ends within 16 cycles of its start when no access needs the banks, so no copy waits for a slot, and any
    // that is still running started after the last W handshake. The shader ports must be quiet too.
    function automatic bit slots_idle();
        int busy;
        busy = 0;
        foreach (slot_busy[i])
            busy += int'(slot_busy[i]);
        return cycle - last_progress >= 64 && !axi_arvalid && !axi_awvalid && busy < 16 && responses.size() < 48;
    endfunction

    function automatic void slots_drained();
        bit [32:0] pending [$];
        longint    kept [bit [32:0]];
        check_slots_settled("drained");

        // a line awaiting B keeps the last drain at which it did not
        foreach (write_addresses[i])
            pending.push_back(write_addresses[i].line);
        foreach (responses[i])
            pending.push_back(responses[i].line);
        foreach (pending[i])
            kept[pending[i]] = line_drained.exists(pending[i]) ? line_drained[pending[i]] : slot_drained;
        line_drained = kept;
        slot_drained = cycle;
    endfunction

    // called once every write-back has ended
    function automatic void check_slots_settled(string what);
        foreach (slot_unexplained[i])
            if (slot_unexplained[i] >= 0) begin
                fail($sformatf("%s: AW used write-back slot %0d while slot %0d was free, and no later AW used it",
                               what, slot_unexplained[i], i));
                slot_unexplained[i] = -1;
            end
    endfunction

    function automatic void commit_write_back();
        write_address_t address;
        write_burst_t   burst;
        response_t      response;
        string          problem;
        address = write_addresses.pop_front();
        burst = write_bursts.pop_front();
        if (!commit_at_b)
            memory[address.line] = burst.data;
        write_backs++;
        problem = model.write_back(address.line, burst.data);
        if (problem != "")
            fail(problem);
        response.id = address.id;
        response.line = address.line;
        response.due = (burst.last > address.cycle ? burst.last : address.cycle) + latency;
        if (b_latency_of.exists(address.line) && b_latency_of[address.line].size() != 0)
            response.due = response.due - latency + b_latency_of[address.line].pop_front();
        if (b_extra_max > 0)
            response.due = response.due + longint'(random32() % (b_extra_max + 1));
        if (!b_any_order && responses.size() != 0 && response.due < responses[responses.size() - 1].due)
            response.due = responses[responses.size() - 1].due;
        response.resp = 2'b00;
        response.data = burst.data;
        if (write_error.exists(address.line)) begin
            response.resp = 2'b11;
            write_error.delete(address.line);
            write_errors_sent++;
        end
        responses.push_back(response);
    endfunction

    // AXI4 keeps order only within an ID, so with b_any_order a due response may pass those of other IDs
    function automatic int next_response();
        bit id_waiting [64];
        id_waiting = '{default: 0};
        for (int i = 0; i < responses.size(); i++) begin
            if (responses[i].due <= cycle + 1 && cycle >= b_hold_until && !id_waiting[responses[i].id]
                && !(b_hold_line_until.exists(responses[i].line) && cycle < b_hold_line_until[responses[i].line]))
                return i;
            if (!b_any_order)
                return -1;
            id_waiting[responses[i].id] = 1;
        end
        return -1;
    endfunction

    always @(posedge clk) begin
        bit        ar_taken;
        bit        r_taken;
        bit        aw_taken;
        bit        w_taken;
        bit        b_taken;
        bit [32:0] line;
        cycle = cycle + 1;

        if (!rst_n) begin
            reset_edges = reset_edges + 1;
            if (reset_edges > 3 && (axi_arvalid || axi_awvalid || axi_wvalid))
                fail("an AXI valid is 1 during the core reset");
            if (reset_edges > 3 && (axi_rready || axi_bready))
                fail("axi_rready or axi_bready is 1 during the core reset");
            drop_all();
            axi_arready <= 0;
            axi_awready <= 0;
            axi_wready <= 0;
            axi_rvalid <= 0;
            axi_rlast <= 0;
            axi_bvalid <= 0;
        end
        else begin
            reset_edges = 0;
            ar_taken = axi_arvalid && axi_arready;
            r_taken = axi_rvalid && axi_rready;
            aw_taken = axi_awvalid && axi_awready;
            w_taken = axi_wvalid && axi_wready;
            b_taken = axi_bvalid && axi_bready;
            if (ar_taken || r_taken || aw_taken || w_taken || b_taken)
                last_progress = cycle;

            // a valid stays up with a stable payload until its handshake
            if (ar_waiting && (!axi_arvalid || axi_arid != ar_id_before || axi_araddr != ar_addr_before))
                fail("AR valid or payload changed before axi_arready");
            if (aw_waiting && (!axi_awvalid || axi_awid != aw_id_before || axi_awaddr != aw_addr_before))
                fail("AW valid or payload changed before axi_awready");
            if (w_waiting && (!axi_wvalid || axi_wdata != w_data_before || axi_wlast != w_last_before))
                fail("W valid or payload changed before axi_wready");
            ar_waiting = axi_arvalid && !axi_arready;
            ar_id_before = axi_arid;
            ar_addr_before = axi_araddr;
            aw_waiting = axi_awvalid && !axi_awready;
            aw_id_before = axi_awid;
            aw_addr_before = axi_awaddr;
            w_waiting = axi_wvalid && !axi_wready;
            w_data_before = axi_wdata;
            w_last_before = axi_wlast;

            if (axi_arvalid) begin
                if (axi_arlen != 8'd3 || axi_arsize != 3'd5 || axi_arburst != 2'd2)
                    fail($sformatf("AR len %0d size %0d burst %0d, expected a 4-beat wrapping burst of 32 bytes",
                                   axi_arlen, axi_arsize, axi_arburst));
                if (axi_araddr[4:0] != 0)
                    fail($sformatf("axi_araddr %h is not aligned to a 32-byte row", axi_araddr));
                if (int'(axi_arid) >= miss_entries)
                    fail($sformatf("axi_arid %0d is not a miss-table entry", axi_arid));
            end
            if (axi_awvalid) begin
                if (axi_awlen != 8'd3 || axi_awsize != 3'd5 || axi_awburst != 2'd1)
                    fail($sformatf("AW len %0d size %0d burst %0d, expected a 4-beat incrementing burst of 32 bytes",
                                   axi_awlen, axi_awsize, axi_awburst));
                if (axi_awaddr[6:0] != 0)
                    fail($sformatf("axi_awaddr %h is not a line address", axi_awaddr));
                if (axi_awid > 6'd15)
                    fail($sformatf("axi_awid %0d is not a write-back buffer slot", axi_awid));
            end
            if (axi_wvalid && axi_wstrb != 32'hFFFF_FFFF)
                fail($sformatf("axi_wstrb %h, expected every strobe set", axi_wstrb));

            // read address
            if (ar_taken) begin
                fill_t fill;
                line = axi_araddr[39:7];
                reads_requested++;
                if (id_busy[axi_arid])
                    fail($sformatf("axi_arid %0d reused while its burst is outstanding", axi_arid));
                if (line_filling.exists(line) && line_filling[line] > 0)
                    fail($sformatf("second fill of line %h while one is outstanding", line));
                if (write_back_pending(line))
                    fail($sformatf("fill of line %h requested before the B response of its write-back", line));
                if (!model.row_outstanding(line, axi_araddr[6:5]))
                    fail($sformatf("fill of line %h starts at row %0d, which no outstanding read asked for",
                                   line, axi_araddr[6:5]));
                id_busy[axi_arid] = 1;
                if (line_filling.exists(line))
                    line_filling[line]++;
                else
                    line_filling[line] = 1;
                fill.id = axi_arid;
                fill.line = line;
                fill.critical = axi_araddr[6:5];
                fill.start = cycle + latency;
                if (latency_of.exists(line)) begin
                    fill.start = cycle + latency_of[line];
                    latency_of.delete(line);
                end
                fill.error_beat = -1;
                if (read_error_beat.exists(line)) begin
                    fill.error_beat = read_error_beat[line];
                    read_error_beat.delete(line);
                end
                fills.push_back(fill);
                model.fill_requested(line);
                last_ar_line = line;
                last_ar_cycle = cycle;
                ar_cycles[line] = int'(cycle);
            end

            // read data, streamed from the critical row
            if (axi_rvalid && !axi_rready)
                r_stall_cycles.push_back(cycle);
            if (!axi_rvalid)
                r_empty_cycles.push_back(cycle);
            if (!axi_rready)
                rready_low_cycles.push_back(cycle);
            if (r_taken) begin
                beat_cycles[active.line].push_back(cycle);
                if (axi_rresp != 2'b00) begin
                    model.fill_failed(active.line);
                    read_errors_sent++;
                end
                beat++;
                if (beat == 1 && pause_of.exists(active.line)) begin
                    r_pause_until = cycle + pause_of[active.line];
                    pause_of.delete(active.line);
                end
                if (beat == 4) begin
                    fills_done++;
                    fill_done_cycles.push_back(cycle);
                    id_busy[active.id] = 0;
                    line_filling[active.line]--;
                    active_valid = 0;
                    beat = 0;
                end
            end
            if (!axi_rvalid || r_taken) begin
                if (!active_valid && fills.size() != 0 && fills[0].start <= cycle + 1) begin
                    active = fills.pop_front();
                    active_valid = 1;
                    beat = 0;
                end

                // bursts of different IDs may also leave in the order their data is ready
                for (int i = 0; i < fills.size() && r_by_start && !active_valid; i++)
                    if (fills[i].start <= cycle + 1) begin
                        active = fills[i];
                        fills.delete(i);
                        active_valid = 1;
                        beat = 0;
                    end
                if (active_valid && cycle >= r_pause_until && !chance(r_gap_percent)) begin
                    bit [1:0] row;
                    row = active.critical + 2'(beat);
                    axi_rvalid <= 1;
                    axi_rid <= active.id;
                    axi_rdata <= peek(active.line)[256*row +: 256];
                    axi_rresp <= (beat == active.error_beat) ? 2'b10 : 2'b00;
                    axi_rlast <= (beat == 3);
                end
                else begin
                    axi_rvalid <= 0;
                    axi_rlast <= 0;
                end
            end

            // write address and data, in either order
            if (axi_awvalid && aw_new)
                slot_taken(axi_awid[3:0], axi_awaddr[39:7]);
            aw_new = aw_taken || !axi_awvalid;
            if (aw_taken) begin
                write_address_t address;
                address.id = axi_awid;
                address.line = axi_awaddr[39:7];
                address.cycle = cycle;
                if (line_filling.exists(address.line) && line_filling[address.line] > 0)
                    fail($sformatf("write-back of line %h while a fill of it is outstanding", address.line));
                write_addresses.push_back(address);
                if (awaiting_b.exists(address.line))
                    awaiting_b[address.line]++;
                else
                    awaiting_b[address.line] = 1;
                last_aw_line = address.line;
                last_aw_cycle = cycle;
                aw_cycles[address.line].push_back(cycle);
                aw_lines.push_back(address.line);
                aw_slots.push_back(address.id);
            end
            if (w_taken) begin
                burst_data[256*burst_beats +: 256] = axi_wdata;
                burst_beats++;
                if (axi_wlast != (burst_beats == 4))
                    fail($sformatf("axi_wlast is %0d on beat %0d of a burst", axi_wlast, burst_beats));
                if (burst_beats == 4) begin
                    write_burst_t burst;
                    slot_freed();
                    if (w_bursts_let > 0)
                        w_bursts_let--;
                    burst.data = burst_data;
                    burst.last = cycle;
                    write_bursts.push_back(burst);
                    burst_beats = 0;
                end
            end
            while (write_addresses.size() != 0 && write_bursts.size() != 0)
                commit_write_back();

            // write response
            if (b_taken) begin
                response_t response;
                response = responses[b_index];
                responses.delete(b_index);
                awaiting_b[response.line]--;
                answered[response.line] = response.data;
                if (commit_at_b)
                    memory[response.line] = response.data;
                b_cycles[response.line].push_back(cycle);
                b_ids[response.line].push_back(response.id);
            end
            if (!axi_bvalid || b_taken) begin
                b_index = next_response();
                if (b_index >= 0) begin
                    axi_bvalid <= 1;
                    axi_bid <= responses[b_index].id;
                    axi_bresp <= responses[b_index].resp;
                end
                else begin
                    b_index = 0;
                    axi_bvalid <= 0;
                end
            end

            axi_arready <= !chance(ar_stall_percent);
            axi_awready <= !chance(aw_stall_percent) && cycle >= aw_hold_until;
            axi_wready <= !chance(w_stall_percent) && (cycle >= w_hold_until || w_bursts_let > 0);
        end
    end

endmodule
