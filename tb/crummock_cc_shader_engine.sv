module crummock_cc_shader_engine (
    input  logic         clk,
    input  logic         rst_n,
    output logic         sh_rd_valid,
    input  logic         sh_rd_ready,
    output logic [39:0]  sh_rd_addr,
    output logic         sh_rd_bpp64,
    output logic [3:0]   sh_rd_coverage,
    output logic [11:0]  sh_rd_prim,
    output logic [6:0]   sh_rd_slot,
    output logic         sh_wr_valid,
    input  logic         sh_wr_ready,
    output logic [39:0]  sh_wr_addr,
    output logic [255:0] sh_wr_data,
    output logic [31:0]  sh_wr_be,
    output logic [11:0]  sh_wr_prim,
    input  logic         sh_ret_valid,
    input  logic [255:0] sh_ret_data,
    input  logic [6:0]   sh_ret_slot,
    input  logic         sh_ret_error
);

    import crummock_cc_model_pkg::*;

    crummock_cc_model model;

    // traffic settings
    int          write_delay_min = 1;
    int          write_delay_max = 8;
    int          discard_percent = 10;
    int          read_gap_percent = 0;
    int          write_gap_percent = 0;
    bit          full_enables = 0;
    bit [31:0]   random_state = 32'h1234_5678;

    longint      cycle = 0;
    int          reset_edges = 0;
    int          errors = 0;
    longint      last_progress = 0;
    int          next_id = 0;
    int          next_slot = 0;
    int unsigned reads_sent = 0;
    int unsigned writes_sent = 0;
    int unsigned returns_seen = 0;

    quad_read_t  requests [$];
    quad_write_t writes [$];
    quad_read_t  reads [int];
    bit          slot_busy [128];
    int          prim_live [int];
    quad_read_t  current_read;
    quad_write_t current_write;

    initial begin
        sh_rd_valid = 0;
        sh_rd_addr = 0;
        sh_rd_bpp64 = 0;
        sh_rd_coverage = 0;
        sh_rd_prim = 0;
        sh_rd_slot = 0;
        sh_wr_valid = 0;
        sh_wr_addr = 0;
        sh_wr_data = 0;
        sh_wr_be = 0;
        sh_wr_prim = 0;
        foreach (slot_busy[i])
            slot_busy[i] = 0;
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

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %t shader: %s", $time, message);
    endfunction

    // test interface

    // the answering write waits for the returns of reads wait_from_id to wait_for_id
    function automatic int queue_read(bit [39:0] addr, bit bpp64, bit [3:0] coverage, bit [11:0] prim,
                                      bit hold_write = 0, longint earliest = 0, int wait_for_id = -1,
                                      bit [31:0] write_mask = 32'hFFFF_FFFF, int wait_from_id = -1);
        quad_read_t read;
        read = '{default: 0};
        read.id = next_id;
        read.addr = bpp64 ? {addr[39:5], 5'd0} : {addr[39:4], 4'd0};
        read.bpp64 = bpp64;
        read.coverage = coverage;
        read.prim = prim;
        read.earliest = earliest;
        read.hold_write = hold_write;
        read.wait_from_id = wait_from_id < 0 ? wait_for_id : wait_from_id;
        read.wait_for_id = wait_for_id;
        read.write_mask = write_mask;
        next_id++;
        requests.push_back(read);
        reads[read.id] = read;
        if (prim_live.exists(int'(prim)))
            prim_live[int'(prim)]++;
        else
            prim_live[int'(prim)] = 1;
        return read.id;
    endfunction

    function automatic bit prim_in_use(bit [11:0] prim);
        return prim_live.exists(int'(prim)) && prim_live[int'(prim)] > 0;
    endfunction

    function automatic void release_prim(bit [11:0] prim);
        if (prim_live.exists(int'(prim)) && prim_live[int'(prim)] > 0)
            prim_live[int'(prim)]--;
    endfunction

    function automatic void release_write(int id);
        foreach (writes[i])
            if (writes[i].id == id) begin
                writes[i].hold = 0;
                if (writes[i].ready < cycle)
                    writes[i].ready = cycle;
            end
        if (reads.exists(id))
            reads[id].hold_write = 0;
    endfunction

    function automatic bit write_held(int id);
        foreach (writes[i])
            if (writes[i].id == id && writes[i].hold)
                return 1;
        return 0;
    endfunction

    // a write that answers no read, which the block drops as WRITE_DROPPED
    function automatic void queue_stray_write(bit [39:0] addr, bit [11:0] prim, bit [31:0] be);
        quad_write_t write;
        write = '{default: 0};
        write.id = -1;
        write.addr = addr;
        write.prim = prim;
        write.be = be;
        for (int i = 0; i < 8; i++)
            write.data[32*i +: 32] = random32();
        write.ready = cycle;
        write.wait_from_id = -1;
        write.wait_for_id = -1;
        write.discard = 1;
        writes.push_back(write);
    endfunction

    function automatic bit returned(int id);
        return reads.exists(id) && reads[id].returned;
    endfunction

    function automatic bit written(int id);
        return reads.exists(id) && reads[id].written;
    endfunction

    function automatic int outstanding();
        return model.outstanding.size();
    endfunction

    function automatic bit idle();
        return requests.size() == 0 && writes.size() == 0 && !sh_rd_valid && !sh_wr_valid
               && model.outstanding.size() == 0;
    endfunction

    // the shader engine shares the core reset and forgets every transfer in flight
    function automatic void drop_all();
        requests.delete();
        writes.delete();
        prim_live.delete();
        foreach (slot_busy[i])
            slot_busy[i] = 0;
        foreach (reads[id])
            if (!reads[id].returned || (reads[id].coverage != 0 && !reads[id].written)) begin
                reads[id].returned = 1;
                reads[id].written = 1;
            end
    endfunction

    // the answering write

    function automatic quad_write_t make_write(quad_read_t read);
        quad_write_t write;
        write = '{default: 0};
        write.id = read.id;
        write.addr = read.addr;
        write.prim = read.prim;
        for (int i = 0; i < 8; i++)
            write.data[32*i +: 32] = random32();
        for (int pixel = 0; pixel < 4; pixel++)
            if (read.coverage[pixel] && (full_enables || !chance(discard_percent)))
                write.be = write.be | model.pixel_bytes(read.addr, read.bpp64, pixel);
        write.be = write.be & read.write_mask;
        write.ready = cycle + random_range(write_delay_min, write_delay_max);
        write.hold = read.hold_write;
        write.wait_from_id = read.wait_from_id;
        write.wait_for_id = read.wait_for_id;
        write.discard = read.error;
        return write;
    endfunction

    function automatic bit write_eligible(quad_write_t write);
        if (write.hold || write.ready > cycle)
            return 0;
        for (int id = write.wait_from_id; id <= write.wait_for_id; id++)
            if (id >= 0 && reads.exists(id) && !reads[id].returned)
                return 0;
        return 1;
    endfunction

    function automatic int free_slot();
        for (int i = 0; i < 128; i++) begin
            int slot;
            slot = (next_slot + i) % 128;
            if (!slot_busy[slot]) begin
                next_slot = (slot + 1) % 128;
                return slot;
            end
        end
        return -1;
    endfunction

    // port activity
    always @(posedge clk) begin
        bit          read_taken;
        bit          write_taken;
        quad_read_t  read;
        string       problem;
        cycle = cycle + 1;

        if (!rst_n) begin
            reset_edges = reset_edges + 1;
            if (reset_edges > 3 && sh_ret_valid)
                fail("sh_ret_valid is 1 during the core reset");
            sh_rd_valid <= 0;
            sh_wr_valid <= 0;
        end
        else begin
            reset_edges = 0;

            // return
            if (sh_ret_valid) begin
                returns_seen++;
                last_progress = cycle;
                problem = model.read_returned(sh_ret_slot, sh_ret_data, sh_ret_error, cycle, read);
                if (problem != "")
                    fail(problem);
                if (read.id >= 0) begin
                    slot_busy[read.slot] = 0;
                    read.hold_write = reads[read.id].hold_write;
                    reads[read.id] = read;
                    if (read.coverage != 0)
                        writes.push_back(make_write(read));
                    else
                        release_prim(read.prim);
                end
            end

            // write handshake
            write_taken = sh_wr_valid && sh_wr_ready;
            if (write_taken) begin
                writes_sent++;
                last_progress = cycle;
                model.write_accepted(current_write);
                if (current_write.id >= 0) begin
                    reads[current_write.id].written = 1;
                    reads[current_write.id].write_cycle = cycle;
                    release_prim(current_write.prim);
                end
            end

            // read handshake
            read_taken = sh_rd_valid && sh_rd_ready;
            if (read_taken) begin
                reads_sent++;
                last_progress = cycle;
                current_read.accept_cycle = cycle;
                current_read.hold_write = reads[current_read.id].hold_write;
                reads[current_read.id] = current_read;
                problem = model.read_accepted(current_read);
                if (problem != "")
                    fail(problem);
            end

            // next read
            if (!sh_rd_valid || read_taken) begin
                int slot;
                slot = -1;
                if (requests.size() != 0 && requests[0].earliest <= cycle && !chance(read_gap_percent))
                    slot = free_slot();
                if (slot >= 0) begin
                    current_read = requests.pop_front();
                    current_read.slot = 7'(slot);
                    slot_busy[slot] = 1;
                    reads[current_read.id] = current_read;
                    sh_rd_valid <= 1;
                    sh_rd_addr <= current_read.addr;
                    sh_rd_bpp64 <= current_read.bpp64;
                    sh_rd_coverage <= current_read.coverage;
                    sh_rd_prim <= current_read.prim;
                    sh_rd_slot <= 7'(slot);
                end
                else begin
                    sh_rd_valid <= 0;
                end
            end

            // next write
            if (!sh_wr_valid || write_taken) begin
                int pick;
                pick = -1;
                if (!chance(write_gap_percent))
                    foreach (writes[i])
                        if (pick < 0 && write_eligible(writes[i]))
                            pick = i;
                if (pick >= 0) begin
                    current_write = writes[pick];
                    writes.delete(pick);
                    sh_wr_valid <= 1;
                    sh_wr_addr <= current_write.addr;
                    sh_wr_data <= current_write.data;
                    sh_wr_be <= current_write.be;
                    sh_wr_prim <= current_write.prim;
                end
                else begin
                    sh_wr_valid <= 0;
                end
            end
        end
    end

endmodule
