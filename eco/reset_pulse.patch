The reset-pulse fix of release 1.3, applied by make to a copy of the release 1.2 sources. Two port reset
flops sample rst_n beside the core's synchronizer and close the AXI valid outputs and sh_ret_valid from the
first edge after a sampled reset until the core's registers are reset, so a pulse of rst_n low at one rising
edge of clk lets no transfer cross the reset. The interface and the specification state the new shortest
pulse and the crossing, and the constraints' comment names the new flop that rst_n reaches.

--- a/constraints/crummock_cc.func.sdc
+++ b/constraints/crummock_cc.func.sdc
@@ -58,9 +58,9 @@
 set_output_delay {*}$core -max 555 $core_scan_outputs
 set_output_delay {*}$core -min 0 $core_scan_outputs
 
-# rst_n is asynchronous and reaches only the first stage of the core reset synchronizer in this mode. It
-# is bounded to one core period without a hold check. The zero input delay only names its clock, so that
-# the synchronizer does not show as an unconstrained endpoint.
+# rst_n is asynchronous and reaches only the first stage of the core reset synchronizer and the first port
+# reset flop in this mode. It is bounded to one core period without a hold check. The zero input delay only
+# names its clock, so that the flops do not show as unconstrained endpoints.
 set_input_delay 0 -clock clk [get_ports rst_n]
 set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
 set_false_path -hold -from [get_ports rst_n]
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -183,34 +183,76 @@
 the registers. At power-up both are held low together for at least 20 ns (8 ``hclk`` cycles) with both
 clocks running, and may then be released in either order. ``hresetn`` alone must also be held low for at
 least 8 ``hclk`` cycles, since a shorter pulse can create a command or an error event that was never
-raised. ``rst_n`` alone must be low at three rising edges of ``clk`` at least, because a shorter pulse
-lets transfers cross the reset, as described at the end of this section.
+raised. ``rst_n`` alone must be low for at least 1.5 ns with ``clk`` running, which is one ``clk`` period and
+the sampling window described below, so that at least one rising edge of ``clk`` samples it cleanly.
 
 Both resets pass a two-flop synchronizer inside the block, so a domain enters reset two rising edges of its
-clock after its pin falls and leaves it two rising edges after the pin rises. Note that the AXI ``valid``
-outputs can therefore stay asserted for up to three ``clk`` cycles after ``rst_n`` falls. With
-``scan_mode`` at 1 the pins act on the flops directly.
+clock after its pin is first sampled low and leaves it two rising edges after the pin is first sampled high.
+Beside the core's synchronizer, a pair of port reset flops samples ``rst_n`` on the same edges and holds
+``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``sh_ret_valid`` at 0 from the first rising edge after
+``rst_n`` is sampled low until the core's registers have been reset. With ``scan_mode`` at 1 the pins act on
+the core's flops directly, and the port reset flops still sample ``rst_n``.
+
+In the table below, edge 1 is the first rising edge of ``clk`` that samples ``rst_n`` low, ``rst_n`` is low at
+edges 1 to N, and a value at an edge is the one sampled there. The values hold for every N from 1 upwards.
+
+=================  ============================================  =============================================
+edge               AXI valid outputs and ``sh_ret_valid``        what holds them
+=================  ============================================  =============================================
+1                  driven by the running core                    nothing yet, see below
+2 to N+1           0                                             the first port reset flop, from edge 2 to
+                                                                 edge N+1, which samples ``rst_n`` low at
+                                                                 edges 1 to N
+3 to N+2           0                                             the second port reset flop, which copies the
+                                                                 first one edge later
+from N+3           0 until the core sends new traffic after its  the core's registers, reset at edges 3 to N+2
+                   reset sweep
+=================  ============================================  =============================================
+
+At edge 1 the block has not yet recorded the reset, because no flop in it has an asynchronous set or reset.
+No transfer is made there all the same, since the L2 slice and the shader engine are in reset at every edge
+at which ``rst_n`` is low. From edge 2 on, the valid outputs are 0 at every edge at which ``rst_n`` is low and
+at the first edge after it rises, as the AXI4 reset rules ask.
+
+``sh_rd_ready`` and ``sh_wr_ready`` are 0 from edge 3 while ``core_rst`` is asserted, and the shader engine's
+valid outputs are 0 at edge 2 after its own reset at edge 1, so no shader request is taken across a reset.
+``axi_rready`` and ``axi_bready`` are not held. The L2 slice has dropped every burst at edge 1, so it offers no
+R or B beat until the block makes a new request after its reset sweep.
+
+A pulse shorter than 1.5 ns can fall between two rising edges, or across one edge inside the sampling window,
+where the flops that sample ``rst_n`` can disagree or resolve late. A pulse that no edge samples resets the L2
+slice and the shader engine, which reset on the level, but not the core, whose miss table then waits for R
+beats that never come. A pulse inside the window can reset the core and not hold the ports at edge 2, or hold
+them without resetting the core, so a transfer can be lost on either side. In both cases the block is
+recovered by a reset of the required length.
+
+The window is bounded by 0.389 ns, the part of 1.5 ns beyond one period. It holds the spread of the times at
+which ``rst_n`` reaches the three flops that sample it, the spread of the clock's arrival at them, and their
+setup and hold times.
 
 ==================================  =====================================================================
 output                              while the core is in reset or in its reset sweep
 ==================================  =====================================================================
-``sh_rd_ready``, ``sh_wr_ready``    0 from the second rising edge of ``clk`` after ``rst_n`` falls
-``sh_ret_valid``                    0
-``axi_arvalid``, ``axi_awvalid``,   0
+``sh_rd_ready``, ``sh_wr_ready``    0 from edge 3
+``sh_ret_valid``                    0 from edge 2
+``axi_arvalid``, ``axi_awvalid``,   0 from edge 2
 ``axi_wvalid``
-``axi_rready``, ``axi_bready``      0
+``axi_rready``, ``axi_bready``      0 after the core's registers are reset
 STATUS.CORE_RESET                   1, from about 3 ``clk`` and 3 ``hclk`` cycles after ``rst_n`` falls
                                     until 2 to 3 ``hclk`` cycles after the sweep ends
 ==================================  =====================================================================
 
 After ``rst_n`` rises the core clears every line in a sweep over the 64 sets, and the data of dirty lines
 is lost. ``sh_wr_ready`` rises one cycle after the sweep ends, and ``sh_rd_ready`` with it if CTRL.ENABLE
-is 1. A transfer can be made in the first cycle in which a ready output is 1.
+is 1. A transfer can be made in the first cycle in which a ready output is 1. A pulse of the shortest length
+resets the core for one cycle and runs the whole sweep, so STATUS.CORE_RESET reads 1 for about 190 ``clk``
+cycles, and a command in flight is ended as after a longer reset.
 
 After ``hresetn`` CTRL.ENABLE is 0, and ``sh_rd_ready`` falls within about three ``clk`` cycles. Reads already
 accepted are returned, and ``sh_wr_ready`` stays 1, so the writes that answer them are accepted.
 ``ahb_hreadyout`` is 1 throughout. A transfer can be made in the first cycle after ``hresetn`` rises. A
-write in the first two cycles takes effect, and a read there returns the reset values.
+write in the first two cycles takes effect, and a read there returns the reset values. The port reset flops
+do not take part in a fabric reset.
 
 ==============================  ============================  ===============================================
 register                        after ``hresetn`` alone       after ``rst_n`` alone
@@ -226,41 +268,6 @@
                                 dropped
 ==============================  ============================  ===============================================
 
-The synchronized reset reaches the core's registers at the third rising edge of ``clk``, counted from the
-first one at which ``rst_n`` is low, whether or not ``rst_n`` is still low then. Until that edge
-``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid`` and ``sh_ret_valid`` are driven by the running core. A
-pulse of ``rst_n`` that is low at only one or two rising edges therefore shows them to an L2 slice and a
-shader engine that are already out of reset. In the table below, edge 1 is the first rising edge of ``clk``
-at which ``rst_n`` is low, and a value at an edge is the one sampled there.
-
-==================  ======================================  ==================================================
-``rst_n`` low at    AXI valid outputs                       ``sh_ret_valid``
-==================  ======================================  ==================================================
-edge 1              driven by the running core at edges 2   driven by the running core at edges 2 and 3, so
-                    and 3. An L2 slice that is ready at     the shader engine takes returns of reads that it
-                    either edge takes the transfer          dropped
-edges 1 and 2       driven by the running core at edge 3.   driven by the running core at edge 3
-                    An L2 slice that is ready there takes
-                    the transfer, otherwise the valid
-                    falls at edge 4 without a handshake
-edges 1 to 3        0 from edge 4, the first edge after     0 from edge 4
-                    ``rst_n`` rises
-==================  ======================================  ==================================================
-
-The core is reset at edge 3 and forgets a transfer made at edge 2 or 3. In the run of ``make reset-pulse``
-with ``rst_n`` low at edge 1 alone, the L2 slice drove its ready outputs to 0 at edge 1, as it does during its
-reset, and took an AR, an AW and the first W beat of that burst at edge 3. The block took the four R beats of
-the forgotten read as soon as its sweep ended. A new miss to the same line was given the same ID, and its read
-returned wrong data 7 cycles after the write port opened, long before the L2 slice answered the new AR. The L2
-slice paired the next write burst with the forgotten AW, which left every later burst one beat off, and it
-sent a B response for a write-back that the block no longer held. ERR_STATUS stayed 0. The shader request
-ports take no transfer across a short pulse, since the shader engine's valid outputs are 0 at edge 2 after its
-own reset at edge 1, and ``sh_rd_ready`` and ``sh_wr_ready`` are 0 from edge 3.
-
-A fix in the RTL is planned. Until it is made, the parent must hold ``rst_n`` low for at least three rising
-edges of ``clk``, and a reset source that can give a shorter pulse must be stretched before it reaches the
-block and the L2 slice.
-
 Where requests meet
 -------------------
 
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -565,6 +565,33 @@
 No port accepts a transfer while the logic behind it is in reset. At power-up both resets are asserted
 together. Either one may then be asserted alone at any time, also in traffic.
 
+The core's registers are reset two edges after ``rst_n`` is first sampled low, so on their own they would
+drive the AXI valid outputs and ``sh_ret_valid`` for two more edges, at which the L2 slice and the shader
+engine can be out of reset again after a short pulse. Two port reset flops (``port_rst_stage1`` and
+``port_rst_stage2`` in the top level) therefore sample ``rst_n`` on the same edges as the core's synchronizer,
+and the four outputs are ANDed with both. The first flop closes the ports at the edge after the one that
+sampled the reset, the second one edge later, and the core's registers hold them at 0 from the edge after
+that. The *Interface of crummock-cc*, section Reset, gives the edges, the shortest pulse (1.5 ns) and what a
+shorter one does.
+
+The first flop is a reset crossing that feeds more than its second stage, since it also gates four outputs.
+A late resolution of that flop reaches a port only at the edge after the one at which ``rst_n`` changed. If
+``rst_n`` fell, that edge either still samples ``rst_n`` low, so the L2 slice and the shader engine are in
+reset and take nothing, or the pulse is shorter than the minimum. If ``rst_n`` rose, the second flop has
+recorded the reset cleanly one edge earlier and holds the ports closed, and it takes the first flop's value
+with a whole period to resolve, as in any two-flop synchronizer. No guaranteed case therefore depends on the
+first flop resolving within its path to the ports, and the slack of that path, given in the run record of the
+change, is spare resolution time only. The crossing is listed in the sign-off configuration of the change with
+scheme other and this reason.
+
+No new path runs from the ``rst_n`` pin to an output. The pin reaches the port reset flops under the bound
+that it already has to the core's synchronizer (one core period, no hold check), and the flops reach the
+outputs as ordinary paths in ``clk`` under the output budgets of the two ports. No exception is added. The
+flops take no part in ``scan_mode``: they sample ``rst_n`` in both modes, and ``rst_n`` is held at 1 in scan
+shift. A fabric reset, STATUS.CORE_RESET and the command handshake are unchanged. A pulse of the shortest
+length asserts ``core_rst`` for one cycle, which resets every core register, since all of them reset
+synchronously, and the reset sweep that follows lasts as long as after any other reset.
+
 A core reset alone empties both queues and clears the pipeline, the miss table, the fill and eviction engine
 and the core side of the crossings. When ``core_rst`` is released, the core runs a reset sweep that writes a
 cleared tag word to each of the 64 sets, which takes about 190 cycles. Nothing is written back, so the data
--- a/rtl/crummock_cc.sv
+++ b/rtl/crummock_cc.sv
@@ -77,6 +77,13 @@
     logic         core_rst;
     logic         fabric_rst;
     logic         assertions_off;
+    logic         port_rst_stage1;
+    logic         port_rst_stage2;
+    logic         ports_open;
+    logic         ret_valid;
+    logic         arvalid;
+    logic         awvalid;
+    logic         wvalid;
 
     logic         rdq_valid;
     logic [39:0]  rdq_addr;
@@ -135,6 +142,22 @@
     // for two edges while the registers still hold their start values
     assign assertions_off = core_rst | ~rst_n;
 
+    // port reset flops
+    // They sample rst_n beside the core synchronizer and hold the valid outputs at 0 from the first edge after
+    // a sampled reset until the core's registers have been reset. The first one gates the ports directly,
+    // which is safe because at any edge where its output can still be resolving either rst_n is low, so the
+    // L2 slice and the shader engine are in reset, or the second one holds the ports closed.
+    always_ff @(posedge clk) begin
+        port_rst_stage1 <= rst_n;
+        port_rst_stage2 <= port_rst_stage1;
+    end
+
+    assign ports_open = port_rst_stage1 & port_rst_stage2;
+    assign sh_ret_valid = ret_valid & ports_open;
+    assign axi_arvalid = arvalid & ports_open;
+    assign axi_awvalid = awvalid & ports_open;
+    assign axi_wvalid = wvalid & ports_open;
+
     // shader port queues
     crummock_cc_rd_queue u_rd_queue (
         .clk            (clk),
@@ -195,11 +218,11 @@
         .wrq_be         (wrq_be),
         .wrq_prim       (wrq_prim),
         .wrq_pop        (wrq_pop),
-        .sh_ret_valid   (sh_ret_valid),
+        .sh_ret_valid   (ret_valid),
         .sh_ret_data    (sh_ret_data),
         .sh_ret_slot    (sh_ret_slot),
         .sh_ret_error   (sh_ret_error),
-        .axi_arvalid    (axi_arvalid),
+        .axi_arvalid    (arvalid),
         .axi_arready    (axi_arready),
         .axi_arid       (axi_arid),
         .axi_araddr     (axi_araddr),
@@ -212,14 +235,14 @@
         .axi_rdata      (axi_rdata),
         .axi_rresp      (axi_rresp),
         .axi_rlast      (axi_rlast),
-        .axi_awvalid    (axi_awvalid),
+        .axi_awvalid    (awvalid),
         .axi_awready    (axi_awready),
         .axi_awid       (axi_awid),
         .axi_awaddr     (axi_awaddr),
         .axi_awlen      (axi_awlen),
         .axi_awsize     (axi_awsize),
         .axi_awburst    (axi_awburst),
-        .axi_wvalid     (axi_wvalid),
+        .axi_wvalid     (wvalid),
         .axi_wready     (axi_wready),
         .axi_wdata      (axi_wdata),
         .axi_wstrb      (axi_wstrb),
