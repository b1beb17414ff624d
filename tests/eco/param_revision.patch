diff --git a/doc/interface.rst b/doc/interface.rst
index 2d2ab07..b9e7fa4 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -149,7 +149,7 @@ STATUS       0x08    RO      bit 0 BUSY (a command is held, in transit or runnin
 ERR_STATUS   0x0C    W1C     bit 0 READ_ERROR (RRESP error on a fill), bit 1 WRITE_ERROR (BRESP error on a write-back), bit 2 WRITE_DROPPED (a write found no line pinned by its primitive)
 ERR_ADDR     0x10    RO      bits 31:7 of the line address of the first error recorded while ERR_STATUS was 0
 ERR_ADDR_HI  0x14    RO      bits 39:32 of that address in bits 7:0
-PARAM        0x18    RO      bits 7:0 MISS_ENTRIES, bits 15:8 sets (64), bits 19:16 ways (4)
+PARAM        0x18    RO      bits 7:0 MISS_ENTRIES, bits 15:8 sets (64), bits 19:16 ways (4), bits 23:20 revision (1)
 ===========  ======  ======  ===========================================================================
 
 Obligations of the shader engine
diff --git a/rtl/crummock_cc_regs.sv b/rtl/crummock_cc_regs.sv
index fb57966..c2eb313 100644
--- a/rtl/crummock_cc_regs.sv
+++ b/rtl/crummock_cc_regs.sv
@@ -41,6 +41,7 @@ module crummock_cc_regs #(
 
     localparam logic [7:0] SETS = 8'd64;
     localparam logic [3:0] WAYS = 4'd4;
+    localparam logic [3:0] REVISION = 4'd1;
 
     logic        core_ready_sync;
     logic        accept_sync;
@@ -177,7 +178,7 @@ module crummock_cc_regs #(
             ERR_STATUS_OFFSET: read_value[2:0] = error_status;
             ERR_ADDR_OFFSET: read_value[31:7] = error_addr[31:7];
             ERR_ADDR_HI_OFFSET: read_value[7:0] = error_addr[39:32];
-            PARAM_OFFSET: read_value[19:0] = {WAYS, SETS, 8'(MISS_ENTRIES)};
+            PARAM_OFFSET: read_value[23:0] = {REVISION, WAYS, SETS, 8'(MISS_ENTRIES)};
             default: read_value = 32'd0;
         endcase
     end
diff --git a/tb/crummock_cc_tb.sv b/tb/crummock_cc_tb.sv
--- a/tb/crummock_cc_tb.sv
+++ b/tb/crummock_cc_tb.sv
@@ -498,8 +498,8 @@
         reg_expect(STATUS, 32'd0, "start-up");
         reg_read(PARAM, param);
         miss_entries = int'(param[7:0]);
-        if (param[31:8] != 24'h04_40 || miss_entries < 42 || miss_entries > 48)
-            fail($sformatf("PARAM reads %h, expected 4 ways, 64 sets and 42 to 48 entries", param));
+        if (param[31:8] != 24'h00_14_40 || miss_entries < 42 || miss_entries > 48)
+            fail($sformatf("PARAM reads %h, expected revision 1, 4 ways, 64 sets and 42 to 48 entries", param));
         u_l2.miss_entries = miss_entries;
         reg_write(CTRL, 32'd1);
         wait_cycles(30);
@@ -621,7 +621,7 @@
         reg_expect(ERR_STATUS, 32'd0, "ERR_STATUS clears only set bits");
         reg_expect(8'h1C, 32'd0, "unused address ignores writes");
         reg_read(PARAM, data);
-        if (int'(data[7:0]) != miss_entries || data[31:8] != 24'h04_40)
+        if (int'(data[7:0]) != miss_entries || data[31:8] != 24'h00_14_40)
             fail($sformatf("PARAM changed to %h after a write", data));
 
         // only selected 32-bit NONSEQ or SEQ transfers count
@@ -645,7 +645,7 @@
             u_ahb.transfer_behind_other(1, CMD, 32'd0, wait_states, data);
             reg_expect(STATUS, 32'd0, "STATUS after a CMD write of 0 behind another subordinate's wait states");
             u_ahb.transfer_behind_other(0, PARAM, 32'd0, wait_states, data);
-            if (int'(data[7:0]) != miss_entries || data[31:8] != 24'h04_40)
+            if (int'(data[7:0]) != miss_entries || data[31:8] != 24'h00_14_40)
                 fail($sformatf("PARAM read behind another subordinate's wait states gave %h", data));
         end
     endtask
