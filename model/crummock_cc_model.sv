package crummock_cc_model_pkg;

  typedef struct {
    int          id;
    bit [39:0]   addr;
    bit          bpp64;
    bit [3:0]    coverage;
    bit [11:0]   prim;
    bit [6:0]    slot;
    longint      earliest;
    bit          hold_write;
    int          wait_from_id;
    int          wait_for_id;
    bit [31:0]   write_mask;
    longint      accept_cycle;
    longint      return_cycle;
    longint      write_cycle;
    bit          returned;
    bit          written;
    bit          error;
  } quad_read_t;

  typedef struct {
    int          id;
    bit [39:0]   addr;
    bit [255:0]  data;
    bit [31:0]   be;
    bit [11:0]   prim;
    longint      ready;
    bit          hold;
    int          wait_from_id;
    int          wait_for_id;
    bit          discard;
  } quad_write_t;

  class crummock_cc_model;

    // versions of each line, oldest first, the last being what the L2 must hold after a flush
    bit [1023:0] versions [bit [32:0]][$];
    int          version_base [bit [32:0]];
    int          last_write_back [bit [32:0]];

    quad_read_t  outstanding [int];
    int          line_order [bit [32:0]][$];
    bit          fill_error [bit [32:0]];
    bit          fill_error_seen [bit [32:0]];
    int          fill_start [bit [32:0]];

    bit          command_active;
    int          history_depth;
    int unsigned reads_accepted;
    int unsigned reads_returned;
    int unsigned error_returns;
    int unsigned writes_applied;
    int unsigned writes_discarded;
    int unsigned write_backs_checked;

    function new();
      command_active = 0;
      history_depth = 64;
      reads_accepted = 0;
      reads_returned = 0;
      error_returns = 0;
      writes_applied = 0;
      writes_discarded = 0;
      write_backs_checked = 0;
    endfunction

    // contents of a line that nothing has written
    function automatic bit [1023:0] initial_line(bit [32:0] line);
      bit [1023:0] value;
      bit [31:0]   x;
      for (int word = 0; word < 32; word++) begin
        x = (line[31:0] * 32'h9E37_79B1) ^ (word * 32'h85EB_CA77) ^ {24'd0, 7'd0, line[32]};
        x = x ^ (x >> 16);
        x = x * 32'h7FEB_352D;
        x = x ^ (x >> 15);
        x = x * 32'h846C_A68B;
        x = x ^ (x >> 16);
        value[32*word +: 32] = x;
      end
      return value;
    endfunction

    function automatic void touch(bit [32:0] line);
      if (!versions.exists(line)) begin
        versions[line].push_back(initial_line(line));
        version_base[line] = 0;
        last_write_back[line] = 0;
      end
    endfunction

    function automatic bit [1023:0] image(bit [32:0] line);
      touch(line);
      return versions[line][versions[line].size() - 1];
    endfunction

    // byte mask of the quad within its 32-byte row
    function automatic bit [31:0] quad_bytes(bit [39:0] addr, bit bpp64);
      if (bpp64)
        return 32'hFFFF_FFFF;
      return addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    endfunction

    // byte mask of one pixel of the quad within its row
    function automatic bit [31:0] pixel_bytes(bit [39:0] addr, bit bpp64, int pixel);
      if (bpp64)
        return 32'h0000_00FF << (8 * pixel);
      return 32'h0000_000F << (4 * pixel + (addr[4] ? 16 : 0));
    endfunction

    function automatic bit row_matches(bit [255:0] seen, bit [255:0] expected, bit [31:0] mask);
      for (int i = 0; i < 32; i++)
        if (mask[i] && seen[8*i +: 8] != expected[8*i +: 8])
          return 0;
      return 1;
    endfunction

    function automatic string describe_row(bit [255:0] seen, bit [255:0] expected, bit [31:0] mask);
      for (int i = 0; i < 32; i++)
        if (mask[i] && seen[8*i +: 8] != expected[8*i +: 8])
          return $sformatf("byte %0d is %02h, expected %02h", i, seen[8*i +: 8], expected[8*i +: 8]);
      return "no difference";
    endfunction

    function automatic string read_accepted(quad_read_t read);
      bit [32:0] line;
      line = read.addr[39:7];
      if (outstanding.exists(int'(read.slot)))
        return $sformatf("slot %0d accepted again while read %0d is outstanding", read.slot, outstanding[int'(read.slot)].id);
      touch(line);
      outstanding[int'(read.slot)] = read;
      if (read.coverage != 0)
        line_order[line].push_back(int'(read.slot));
      reads_accepted++;
      return "";
    endfunction

    // checks one return and hands back the read's record for the answering write
    function automatic string read_returned(bit [6:0] slot, bit [255:0] data, bit error, longint cycle,
                                            output quad_read_t read);
      bit [32:0]  line;
      bit [1:0]   row;
      bit [31:0]  mask;
      bit [255:0] expected;
      string      problem;
      bit         found;
      problem = "";
      if (!outstanding.exists(int'(slot))) begin
        read.id = -1;
        return $sformatf("return on slot %0d with no read outstanding", slot);
      end
      read = outstanding[int'(slot)];
      outstanding.delete(int'(slot));
      read.return_cycle = cycle;
      read.returned = 1;
      read.error = error;
      reads_returned++;
      line = read.addr[39:7];
      row = read.addr[6:5];
      mask = quad_bytes(read.addr, read.bpp64);

      // per-line order of every read that is not a helper quad
      if (read.coverage != 0) begin
        if (line_order[line].size() == 0 || line_order[line][0] != int'(slot)) begin
          problem = $sformatf("read %0d (slot %0d, line %h) returned ahead of an earlier read of its line",
                              read.id, slot, line);
          foreach (line_order[line][i])
            if (line_order[line][i] == int'(slot)) begin
              line_order[line].delete(i);
              break;
            end
        end
        else begin
          void'(line_order[line].pop_front());
        end
      end
      if (problem != "")
        return problem;

      if (error) begin
        error_returns++;
        if (!fill_error_seen.exists(line))
          return $sformatf("read %0d (line %h) returned with the error flag, but no fill of the line failed",
                           read.id, line);
        return "";
      end

      if (read.coverage == 0) begin
        found = 0;
        foreach (versions[line][i])
          if (row_matches(data, versions[line][i][256*row +: 256], mask))
            found = 1;
        if (!found)
          return $sformatf("helper read %0d (addr %h) returned data of no version of its line", read.id, read.addr);
        return "";
      end

      expected = image(line)[256*row +: 256];
      if (!row_matches(data, expected, mask))
        return $sformatf("read %0d (addr %h prim %0d) returned wrong data: %s", read.id, read.addr, read.prim,
                         describe_row(data, expected, mask));
      return "";
    endfunction

    function automatic void write_accepted(quad_write_t write);
      bit [32:0]   line;
      bit [1:0]    row;
      bit [1023:0] next;
      line = write.addr[39:7];
      row = write.addr[6:5];
      touch(line);
      if (write.discard || fill_error.exists(line)) begin
        writes_discarded++;
        return;
      end
      writes_applied++;
      if (write.be == 0)
        return;
      next = image(line);
      for (int i = 0; i < 32; i++)
        if (write.be[i])
          next[256*row + 8*i +: 8] = write.data[8*i +: 8];
      versions[line].push_back(next);
      if (versions[line].size() > history_depth) begin
        void'(versions[line].pop_front());
        version_base[line]++;
      end
    endfunction

    // a write-back holds every accepted write of its line, except during a FLUSH, which writes lines as they stand
    function automatic string write_back(bit [32:0] line, bit [1023:0] data);
      int newest;
      int oldest;
      touch(line);
      write_backs_checked++;
      if (fill_error.exists(line))
        return $sformatf("write-back of line %h, whose fill failed", line);
      newest = version_base[line] + versions[line].size() - 1;
      if (!command_active) begin
        if (data != image(line))
          return $sformatf("write-back of line %h differs from the model: %s", line, describe_line(data, image(line)));
        last_write_back[line] = newest;
        return "";
      end
      oldest = last_write_back[line] > version_base[line] ? last_write_back[line] : version_base[line];
      for (int index = newest; index >= oldest; index--)
        if (data == versions[line][index - version_base[line]]) begin
          last_write_back[line] = index;
          return "";
        end
      return $sformatf("write-back of line %h during a command matches no version since the last write-back: %s",
                       line, describe_line(data, image(line)));
    endfunction

    function automatic string describe_line(bit [1023:0] seen, bit [1023:0] expected);
      for (int i = 0; i < 128; i++)
        if (seen[8*i +: 8] != expected[8*i +: 8])
          return $sformatf("byte %0d is %02h, expected %02h", i, seen[8*i +: 8], expected[8*i +: 8]);
      return "no difference";
    endfunction

    function automatic int newest_version(bit [32:0] line);
      touch(line);
      return version_base[line] + versions[line].size() - 1;
    endfunction

    // after a command the L2 holds at least the version the line had when the command was written
    function automatic string check_flushed(bit [32:0] line, bit [1023:0] memory, int since);
      int newest;
      newest = newest_version(line);
      for (int index = newest; index >= since && index >= version_base[line]; index--)
        if (memory == versions[line][index - version_base[line]])
          return "";
      return $sformatf("L2 line %h lacks writes accepted before the command: %s", line,
                       describe_line(memory, versions[line][(since > version_base[line] ? since : version_base[line])
                                                             - version_base[line]]));
    endfunction

    function automatic string compare_memory(bit [32:0] line, bit [1023:0] memory);
      if (memory != image(line))
        return $sformatf("L2 line %h differs from the model: %s", line, describe_line(memory, image(line)));
      return "";
    endfunction

    // a failed line is never written back, so even a write that landed before the error beat is lost
    function automatic void fill_failed(bit [32:0] line);
      fill_error[line] = 1;
      fill_error_seen[line] = 1;
      if (fill_start.exists(line) && fill_start[line] < newest_version(line)
          && fill_start[line] >= version_base[line]) begin
        versions[line].push_back(versions[line][fill_start[line] - version_base[line]]);
        if (versions[line].size() > history_depth) begin
          void'(versions[line].pop_front());
          version_base[line]++;
        end
      end
    endfunction

    function automatic void fill_requested(bit [32:0] line);
      if (fill_error.exists(line))
        fill_error.delete(line);
      fill_start[line] = newest_version(line);
    endfunction

    function automatic bit row_outstanding(bit [32:0] line, bit [1:0] row);
      foreach (outstanding[slot])
        if (outstanding[slot].addr[39:7] == line && outstanding[slot].addr[6:5] == row)
          return 1;
      return 0;
    endfunction

    function automatic bit line_outstanding(bit [32:0] line);
      foreach (outstanding[slot])
        if (outstanding[slot].addr[39:7] == line)
          return 1;
      return 0;
    endfunction

    // a core reset loses the cache contents, so the L2 holds the truth again
    function automatic void core_reset();
      outstanding.delete();
      line_order.delete();
      fill_error.delete();
    endfunction

    function automatic void reload_line(bit [32:0] line, bit [1023:0] memory);
      versions[line].delete();
      versions[line].push_back(memory);
      version_base[line] = 0;
      last_write_back[line] = 0;
    endfunction

  endclass

endpackage
