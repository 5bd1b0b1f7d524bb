diff --git a/rtl/gisors_cabac.sv b/rtl/gisors_cabac.sv
index 7ea1ceb..d11297f 100644
--- a/rtl/gisors_cabac.sv
+++ b/rtl/gisors_cabac.sv
@@ -195,6 +195,7 @@ module gisors_cabac
     .overflow(overflow),
     .length_mismatch(length_mismatch),
     .axi_error(axi_error),
+    .axi_error_info(wr_error_info),
     .tile_error(tile_error),
     .power_done(power_done)
   );
@@ -598,6 +599,7 @@ module gisors_cabac
   logic [15:0]  wr_hdr_strb;
   logic         wr_hdr_ready;
   logic         wr_error;
+  logic [5:0]   wr_error_info;
   logic         wr_idle;
   logic         wr_empty;
 
@@ -667,6 +669,7 @@ module gisors_cabac
     .wr_hdr_strb(wr_hdr_strb),
     .wr_hdr_ready(wr_hdr_ready),
     .wr_error(wr_error),
+    .wr_error_info(wr_error_info),
     .wr_idle(wr_idle),
     .wr_empty(wr_empty),
     .m_axi_awid(m_axi_awid),
diff --git a/rtl/top_axi_writer.sv b/rtl/top_axi_writer.sv
index 86f35c1..4c75e6d 100644
--- a/rtl/top_axi_writer.sv
+++ b/rtl/top_axi_writer.sv
@@ -31,6 +31,7 @@ module top_axi_writer
 
   // Status to the merger
   output logic wr_error,
+  output logic [5:0] wr_error_info,
   output logic wr_idle,
   output logic wr_empty,
 
@@ -342,6 +343,11 @@ module top_axi_writer
     end
   end
 
+  // The response of the last cycle, which is the one that set wr_error
+  always_ff @(posedge clk) begin
+    wr_error_info <= {m_axi_bid, m_axi_bresp};
+  end
+
   assign wr_idle = !m_axi_awvalid
                  && !m_axi_wvalid
                  && !w_active
diff --git a/rtl/top_regs.sv b/rtl/top_regs.sv
index 14aa184..fc1d1d3 100644
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -62,6 +62,7 @@ module top_regs
   input  logic                   overflow,
   input  logic                   length_mismatch,
   input  logic                   axi_error,
+  input  logic [5:0]             axi_error_info,
   input  logic                   tile_error,
   input  logic                   power_done
 );
@@ -82,6 +83,7 @@ module top_regs
   localparam logic [9:0] ADDR_HDR_BASE_HI = 10'h00A;
   localparam logic [9:0] ADDR_PREFIX_BITS = 10'h00B;
   localparam logic [9:0] ADDR_HDR_LENGTH = 10'h00C;
+  localparam logic [9:0] ADDR_AXI_ERR = 10'h00D;
 
   // ---------------------------------------------------------------- cfg side
 
@@ -114,6 +116,9 @@ module top_regs
   logic        r_valid_next;
   logic [7:0]  events;
   logic [7:0]  irq_enable;
+  logic        id_read;
+  logic        axi_err_read;
+  logic [31:0] read_data;
 
   assign aw_fire = s_axil_awvalid & s_axil_awready;
   assign w_fire = s_axil_wvalid & s_axil_wready;
@@ -202,7 +207,7 @@ module top_regs
       end
       if (read_complete) begin
         s_axil_rresp <= RESP_OKAY;
-        s_axil_rdata <= rsp_rdata;
+        s_axil_rdata <= read_data;
       end
       cfg_irq <= |(events & irq_enable);
     end
@@ -237,6 +242,8 @@ module top_regs
   logic              write_ok;
   logic [7:0]        event_set;
   logic [7:0]        event_clear;
+  logic [7:0]        events_next;
+  logic [5:0]        axi_err;
 
   // The core acts once per cfg cycle, in its first core cycle
   assign act = cmd_valid && !cfg_phase;
@@ -331,11 +338,35 @@ module top_regs
                       overflow, start_refused, slice_done};
   assign event_clear = (write_ok && cmd_addr == ADDR_EVENTS) ? (cmd_wdata[7:0] & byte_mask[7:0]) : 8'd0;
 
+  assign events_next = (events & ~event_clear) | event_set;
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       events <= '0;
     end else begin
-      events <= (events & ~event_clear) | event_set;
+      events <= events_next;
+    end
+  end
+
+  // The metal revision's registers are answered at the cfg side, in place of the core's word. The core
+  // answers zero at AXI_ERR's address, so AXI_ERR is merged by OR. It answers ID_VALUE at ID's, and the
+  // revision's ID, 0x4342_0002, differs from it in bits 1:0 alone, which are set here.
+  assign id_read = cmd_addr == ADDR_ID;
+  assign axi_err_read = cmd_addr == ADDR_AXI_ERR;
+  assign read_data[31:8] = rsp_rdata[31:8];
+  assign read_data[7:4] = rsp_rdata[7:4] | ({4{axi_err_read}} & axi_err[5:2]);
+  assign read_data[3:2] = rsp_rdata[3:2];
+  assign read_data[1] = rsp_rdata[1] | id_read | (axi_err_read & axi_err[1]);
+  assign read_data[0] = (rsp_rdata[0] & ~id_read) | (axi_err_read & axi_err[0]);
+
+  // Write response that set axi_error: {bid, bresp}, kept while the event stays set
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      axi_err <= '0;
+    end else if (!events_next[4]) begin
+      axi_err <= '0;
+    end else if (!events[4]) begin
+      axi_err <= axi_error_info;
     end
   end
 
diff --git a/tb/axi4_slave_mem.svh b/tb/axi4_slave_mem.svh
index 41a8600..4e1224e 100644
--- a/tb/axi4_slave_mem.svh
+++ b/tb/axi4_slave_mem.svh
@@ -52,9 +52,13 @@ module axi4_slave_mem (
   int b_stall_pct = 0;
   int epoch = 0;
   int error_id = -1;
+  logic [1:0] next_code = 2'b00;
 
   // Records
   int error_count = 0;
+  int driven_count = 0;
+  logic [3:0] driven_id;
+  logic [1:0] driven_code;
   int aw_count [9];
   int header_aw_count = 0;
   logic [39:0] header_aw_addr;
@@ -184,6 +188,13 @@ module axi4_slave_mem (
         bresp = 2'b10;
         error_id = -1;
       end
+      if (next_code != 2'b00) begin
+        bresp = next_code;
+        next_code = 2'b00;
+      end
+      driven_count++;
+      driven_id = bid;
+      driven_code = bresp;
     end
     awready = !stall(aw_stall_pct);
     wready = bursts.size() > 0 && !stall(w_stall_pct);
diff --git a/tb/gisors_cabac_tb.sv b/tb/gisors_cabac_tb.sv
index 77658fb..e2253f6 100644
--- a/tb/gisors_cabac_tb.sv
+++ b/tb/gisors_cabac_tb.sv
@@ -25,6 +25,7 @@ module gisors_cabac_tb;
   localparam logic [11:0] REG_HDR_BASE_HI = 12'h028;
   localparam logic [11:0] REG_PREFIX_BITS = 12'h02C;
   localparam logic [11:0] REG_HDR_LENGTH = 12'h030;
+  localparam logic [11:0] REG_AXI_ERR = 12'h034;
   localparam logic [11:0] REG_PREFIX = 12'h100;
   localparam logic [11:0] REG_WIN_BASE_LO = 12'h200;
   localparam logic [11:0] REG_WIN_BASE_HI = 12'h204;
@@ -45,7 +46,7 @@ module gisors_cabac_tb;
   localparam logic [31:0] EVENT_TILE_ERROR = 32'h40;
   localparam logic [31:0] EVENT_POWER_DONE = 32'h80;
 
-  localparam logic [31:0] ID_VALUE = 32'h4342_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4342_0002;
 
   // Clocks, resets and ports
   logic         core_clk = 0;
@@ -1161,6 +1162,107 @@ module gisors_cabac_tb;
     check_tile_errors(64'h0, 64'hF000_0000_0000_0000, "an opcode");
     queue_words(0, 8'hFF);
     end_slice(0, 0);
+
+    test_axi_err();
+  endtask
+
+  // One held write response let through with the given code. Settings change
+  // at rising edges, between the slave's falling-edge updates.
+  task automatic release_response(logic [1:0] code, output logic [31:0] expected);
+    int count;
+    longint deadline = cycle + 4000;
+    while (u_memory.responses.size() == 0 && cycle < deadline) @(negedge core_clk);
+    if (u_memory.responses.size() == 0) bench_error("no write response to release");
+    count = u_memory.driven_count;
+    @(posedge core_clk);
+    u_memory.next_code = code;
+    u_memory.b_stall_pct = 0;
+    while (u_memory.driven_count == count) @(posedge core_clk);
+    u_memory.b_stall_pct = 100;
+    expected = {24'h0, u_memory.driven_id, 2'b00, u_memory.driven_code};
+  endtask
+
+  // AXI_ERR keeps the write response that set axi_error from clear. Responses
+  // are held in the slave and let through one at a time during a slice. In
+  // each round the event is set by code A, a second error (code C) must change
+  // nothing, and the event's clear and a third error (code B) come offset
+  // cycles apart. As the offset grows the outcome goes from cleared, through
+  // the one offset where both meet (the event stays set and AXI_ERR keeps A),
+  // to set again by B.
+  typedef enum int {AXI_ERR_CLEARED, AXI_ERR_MET, AXI_ERR_LATER} axi_err_outcome_t;
+
+  task automatic test_axi_err();
+    logic [1:0] codes [3] = '{2'b01, 2'b10, 2'b11};
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] third;
+    logic [31:0] events;
+    logic [31:0] value;
+    axi_err_outcome_t outcome;
+    axi_err_outcome_t last_outcome;
+    int met = 0;
+    int later = 0;
+
+    read_expect(REG_AXI_ERR, 32'h0, 32'hFFFF_FFFF, "AXI_ERR with axi_error clear");
+    load_case(1, "workload");
+    read_ok(REG_STATUS, value);
+    if (needs_north(1) && !value[1]) set_north(1);
+    u_memory.b_stall_pct = 100;
+    begin_slice(1, 1);
+
+    // An OKAY response sets nothing
+    release_response(2'b00, first);
+    wait_cycles(6);
+    read_expect(REG_EVENTS, 32'h0, EVENT_AXI_ERROR, "axi_error after an OKAY response");
+    read_expect(REG_AXI_ERR, 32'h0, 32'hFFFF_FFFF, "AXI_ERR after an OKAY response");
+
+    last_outcome = AXI_ERR_CLEARED;
+    for (int offset = 0; offset < 24 && later < 2; offset++) begin
+      clear_events(EVENT_AXI_ERROR);
+      read_expect(REG_AXI_ERR, 32'h0, 32'hFFFF_FFFF, "AXI_ERR after the event's clear");
+      release_response(codes[offset % 3], first);
+      wait_cycles(6);
+      read_expect(REG_EVENTS, EVENT_AXI_ERROR, EVENT_AXI_ERROR, "axi_error after an error response");
+      read_expect(REG_AXI_ERR, first, 32'hFFFF_FFFF, "AXI_ERR after the response that set axi_error");
+      release_response(codes[(offset + 2) % 3], second);
+      wait_cycles(6);
+      read_expect(REG_AXI_ERR, first, 32'hFFFF_FFFF, "AXI_ERR after a second error response");
+
+      while (cfg_phase !== 1'b0) @(negedge core_clk);
+      fork
+        clear_events(EVENT_AXI_ERROR);
+        begin
+          wait_cycles(offset);
+          release_response(codes[(offset + 1) % 3], third);
+        end
+      join
+      wait_cycles(6);
+      read_ok(REG_EVENTS, events);
+      read_ok(REG_AXI_ERR, value);
+      if (!events[4] && value == 32'h0) outcome = AXI_ERR_CLEARED;
+      else if (events[4] && value == first) outcome = AXI_ERR_MET;
+      else if (events[4] && value == third) outcome = AXI_ERR_LATER;
+      else begin
+        bench_error($sformatf("clear and error response %0d cycles apart: axi_error %b, AXI_ERR %h", offset, events[4], value));
+        break;
+      end
+      if (outcome < last_outcome)
+        bench_error($sformatf("clear and error response %0d cycles apart: outcome %s after %s", offset, outcome.name(), last_outcome.name()));
+      if (outcome == AXI_ERR_MET) met++;
+      if (outcome == AXI_ERR_LATER) later++;
+      $display("INFO AXI_ERR: clear and error response %0d cycles apart, %s", offset, outcome.name());
+      last_outcome = outcome;
+    end
+    if (met != 1) bench_error($sformatf("the event's clear and an error response met in %0d rounds, expected 1", met));
+    if (later == 0) bench_error("no round had the error response after the clear");
+
+    // A core reset clears it
+    u_memory.b_stall_pct = 0;
+    pulse_core_reset(6);
+    check_after_core_reset();
+    read_expect(REG_AXI_ERR, 32'h0, 32'hFFFF_FFFF, "AXI_ERR after a core reset");
+    read_expect(REG_EVENTS, 32'h0, 32'hFF, "events after a core reset");
+    wait_status(STATUS_AXI_IDLE, 1, 4000, "writer idle after a core reset");
   endtask
 
   task automatic test_backpressure();
