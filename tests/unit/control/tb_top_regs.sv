// Register port: every register, refusals, W1C events, interrupt, resets
`timescale 1ns/1ps
module tb_top_regs;
  import cabac_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_pin = 1'b0;
  logic cfg_rst_pin = 1'b0;
  logic core_rst_n;
  logic cfg_rst_sync_n;
  logic cfg_clk;
  logic cfg_phase;
  logic cfg_rst_n;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        cfg_irq;

  logic [5:0]             slice_qp;
  logic [1:0]             init_type;
  logic [TILES-1:0]       slice_mask;
  logic [39:9]            hdr_base;
  logic [11:0]            prefix_bits;
  logic [TILES-1:0][39:4] win_base;
  logic [TILES-1:0][23:0] win_size;
  logic [5:0]             prefix_index = '0;
  logic [31:0]            prefix_word;
  logic                   start_request;
  logic                   north_target;

  logic                   busy = 1'b0;
  logic                   north_on = 1'b0;
  logic                   north_pending = 1'b0;
  logic                   axi_idle = 1'b0;
  logic [TILES-1:0]       tile_busy = '0;
  logic [9:0]             hdr_length = '0;
  logic [TILES-1:0][LENGTH_BITS-1:0] sub_length = '0;
  logic [7:0]             event_pulse = '0;
  logic [5:0]             axi_info = '0;

  int passed = 0;
  int failed = 0;
  int start_count = 0;

  always #0.625 core_clk = ~core_clk;

  cabac_reset_sync u_core_sync (
    .clk(core_clk), .rst_n_in(core_rst_pin), .scan_mode(1'b0), .rst_n_out(core_rst_n)
  );

  cabac_reset_sync u_cfg_sync (
    .clk(core_clk), .rst_n_in(cfg_rst_pin), .scan_mode(1'b0), .rst_n_out(cfg_rst_sync_n)
  );

  cabac_cfg_clock u_cfg_clock (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_rst_sync_n(cfg_rst_sync_n),
    .scan_en(1'b0), .scan_mode(1'b0), .cfg_clk(cfg_clk), .cfg_phase(cfg_phase),
    .cfg_rst_n(cfg_rst_n)
  );

  // The master's clock: the core_clk edges that end a cycle with cfg_phase high, as logic outside the
  // block finds them (Interface, Clocks and resets)
  logic master_clk;

  cabac_clock_gate u_master_gate (
    .clk(core_clk), .enable(cfg_phase), .test_enable(1'b0), .gated_clk(master_clk)
  );

  top_regs dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .s_axil_awaddr(awaddr), .s_axil_awvalid(awvalid), .s_axil_awready(awready),
    .s_axil_wdata(wdata), .s_axil_wstrb(wstrb), .s_axil_wvalid(wvalid), .s_axil_wready(wready),
    .s_axil_bresp(bresp), .s_axil_bvalid(bvalid), .s_axil_bready(bready),
    .s_axil_araddr(araddr), .s_axil_arvalid(arvalid), .s_axil_arready(arready),
    .s_axil_rdata(rdata), .s_axil_rresp(rresp), .s_axil_rvalid(rvalid), .s_axil_rready(rready),
    .cfg_irq(cfg_irq),
    .slice_qp(slice_qp), .init_type(init_type), .slice_mask(slice_mask), .hdr_base(hdr_base),
    .prefix_bits(prefix_bits), .win_base(win_base), .win_size(win_size),
    .prefix_index(prefix_index), .prefix_word(prefix_word),
    .start_request(start_request), .north_target(north_target),
    .busy(busy), .north_on(north_on), .north_pending(north_pending), .axi_idle(axi_idle),
    .tile_busy(tile_busy), .hdr_length(hdr_length), .sub_length(sub_length),
    .slice_done(event_pulse[0]), .start_refused(event_pulse[1]), .overflow(event_pulse[2]),
    .length_mismatch(event_pulse[3]), .axi_error(event_pulse[4]), .axi_error_info(axi_info),
    .tile_error(event_pulse[6]),
    .power_done(event_pulse[7])
  );

  always @(posedge core_clk) begin
    if (start_request) begin
      start_count <= start_count + 1;
    end
  end

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // AXI4-Lite master on master_clk; inputs change just after its edge, handshakes are judged at the falling edge
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    @(posedge master_clk);
    #0.1;
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    wvalid = 1'b1;
    bready = 1'b1;
    while (!(aw_done && w_done)) begin
      @(negedge master_clk);
      if (awready && awvalid) aw_done = 1;
      if (wready && wvalid) w_done = 1;
      @(posedge master_clk);
      #0.1;
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    do @(negedge master_clk); while (!bvalid);
    resp = bresp;
    @(posedge master_clk);
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge master_clk);
    #0.1;
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    do @(negedge master_clk); while (!arready);
    @(posedge master_clk);
    #0.1;
    arvalid = 1'b0;
    do @(negedge master_clk); while (!rvalid);
    data = rdata;
    resp = rresp;
    @(posedge master_clk);
    #0.1;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axil_write(addr, data, 4'hF, resp);
    check(resp == expected, $sformatf("write 0x%03h response %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
    check(resp == 2'b00 && data == expected,
          $sformatf("read 0x%03h gave 0x%08h resp %0d, expected 0x%08h", addr, data, resp, expected));
  endtask

  task automatic pulse_event(input int index);
    @(posedge core_clk);
    #0.1;
    event_pulse[index] = 1'b1;
    @(posedge core_clk);
    #0.1;
    event_pulse[index] = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Register port reset as the master samples it: from the time the test arms the watch (the master
  // is out of reset) until the port leaves its reset, every master_clk edge must show the five ready
  // and valid outputs low. Values read at the edge are those of the cycle that it ends.
  bit reset_watch = 0;
  int watched_edges = 0;

  always @(posedge master_clk) begin
    if (reset_watch) begin
      if (cfg_rst_n !== 1'b1) begin
        watched_edges++;
        if ({awready, wready, arready, bvalid, rvalid} !== 5'b0) begin
          check(1'b0, $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b at a cfg_clk edge while the port is in reset",
                                awready, wready, arready, bvalid, rvalid));
        end
      end else begin
        reset_watch = 0;
      end
    end
  end

  // Arms the watch and waits for the port to leave its reset
  task automatic watch_port_reset(input string what);
    watched_edges = 0;
    reset_watch = 1;
    wait (!reset_watch);
    check(watched_edges > 0, $sformatf("%s: no cfg_clk edge seen in the port's reset", what));
  endtask

  // Leaves a response waiting: a write with bready low (kind 0) or a read with rready low (kind 1)
  task automatic leave_pending(input int kind);
    @(posedge master_clk);
    #0.1;
    if (kind == 0) begin
      awaddr = 12'h014;
      awvalid = 1'b1;
      wdata = 32'h05;
      wstrb = 4'hF;
      wvalid = 1'b1;
      bready = 1'b0;
      do @(negedge master_clk); while (!(awready && wready));
      @(posedge master_clk);
      #0.1;
      awvalid = 1'b0;
      wvalid = 1'b0;
      do @(negedge master_clk); while (!bvalid);
    end else begin
      araddr = 12'h000;
      arvalid = 1'b1;
      rready = 1'b0;
      do @(negedge master_clk); while (!arready);
      @(posedge master_clk);
      #0.1;
      arvalid = 1'b0;
      do @(negedge master_clk); while (!rvalid);
    end
  endtask

  // The master is reset with the port: it drops its valid and ready inputs
  task automatic master_reset();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  logic [31:0] data;
  logic [1:0]  resp;
  logic [31:0] pattern;

  initial begin
    // Power-on reset
    core_cycles(8);
    #0.1;
    core_rst_pin = 1'b1;
    cfg_rst_pin = 1'b1;
    watch_port_reset("power-on");
    core_cycles(4);

    // Identity and reset values
    read_expect(12'h000, 32'h4342_0002);
    read_expect(12'h008, 32'h0);
    read_expect(12'h020, 32'h0);
    read_expect(12'h004, 32'h0);

    // Read/write registers
    write_expect(12'h008, 32'hFFFF_FFFF, 2'b00);
    read_expect(12'h008, 32'h1);
    check(north_target == 1'b1, "POWER drives north_target");
    write_expect(12'h008, 32'h0, 2'b00);
    check(north_target == 1'b0, "POWER clears north_target");
    write_expect(12'h014, 32'hFFFF_FF5A, 2'b00);
    read_expect(12'h014, 32'h5A);
    write_expect(12'h020, 32'hFFFF_FFFF, 2'b00);
    read_expect(12'h020, 32'h00FF_033F);
    write_expect(12'h020, 32'h00A5_0226, 2'b00);
    read_expect(12'h020, 32'h00A5_0226);
    check(slice_qp == 6'h26 && init_type == 2'd2 && slice_mask == 8'hA5, "SLICE fields");
    write_expect(12'h024, 32'hFFFF_FFFF, 2'b00);
    read_expect(12'h024, 32'hFFFF_FE00);
    write_expect(12'h024, 32'h1234_5E00, 2'b00);
    write_expect(12'h028, 32'hFFFF_FFC3, 2'b00);
    read_expect(12'h028, 32'hC3);
    check(hdr_base == 31'({8'hC3, 32'h1234_5E00} >> 9), "HDR_BASE drives hdr_base");
    write_expect(12'h02C, 32'hFFFF_F800, 2'b00);
    read_expect(12'h02C, 32'h800);
    check(prefix_bits == 12'd2048, "PREFIX_BITS 2048 accepted");

    // Byte strobes
    axil_write(12'h020, 32'hFFFF_FF01, 4'b0001, resp);
    read_expect(12'h020, 32'h00A5_0201);

    // Prefix store through the port and the read port
    for (int i = 0; i < 64; i++) begin
      write_expect(12'h100 + 12'(4 * i), {8'(i), 8'(~i), 8'(3 * i), 8'(i + 7)}, 2'b00);
    end
    for (int i = 0; i < 64; i += 9) begin
      read_expect(12'h100 + 12'(4 * i), {8'(i), 8'(~i), 8'(3 * i), 8'(i + 7)});
    end
    for (int i = 0; i < 64; i++) begin
      @(posedge core_clk);
      #0.1;
      prefix_index = 6'(i);
      @(posedge core_clk);
      #0.1;
      check(prefix_word == {8'(i), 8'(~i), 8'(3 * i), 8'(i + 7)}, $sformatf("prefix read port word %0d", i));
    end

    // Windows
    for (int k = 0; k < TILES; k++) begin
      write_expect(12'h200 + 12'(16 * k), 32'hFFFF_FFFF - 32'(k), 2'b00);
      write_expect(12'h204 + 12'(16 * k), 32'hFFFF_FF10 + 32'(k), 2'b00);
      write_expect(12'h208 + 12'(16 * k), 32'h7F00_1000 + 32'(k), 2'b00);
    end
    for (int k = 0; k < TILES; k++) begin
      read_expect(12'h200 + 12'(16 * k), (32'hFFFF_FFFF - 32'(k)) & 32'hFFFF_FFF0);
      read_expect(12'h204 + 12'(16 * k), 32'h10 + 32'(k));
      read_expect(12'h208 + 12'(16 * k), 32'h0000_1000 + 32'(k));
      check(win_base[k] == 36'({8'h10 + 8'(k), (32'hFFFF_FFFF - 32'(k))} >> 4), $sformatf("win_base[%0d]", k));
      check(win_size[k] == 24'h001000 + 24'(k), $sformatf("win_size[%0d]", k));
    end

    // Read-only registers, and writes to them are ignored
    busy = 1'b1;
    north_on = 1'b0;
    north_pending = 1'b1;
    axi_idle = 1'b1;
    tile_busy = 8'h96;
    hdr_length = 10'h2AB;
    for (int k = 0; k < TILES; k++) begin
      sub_length[k] = 24'hA00000 + 24'(k * 3);
    end
    read_expect(12'h00C, 32'h0000_960D);
    read_expect(12'h030, 32'h2AB);
    write_expect(12'h030, 32'h0, 2'b00);
    read_expect(12'h030, 32'h2AB);
    for (int k = 0; k < TILES; k++) begin
      read_expect(12'h20C + 12'(16 * k), 32'h00A0_0000 + 32'(k * 3));
    end

    // Slice parameters are refused while busy; control registers are not
    write_expect(12'h020, 32'h0001_0001, 2'b10);
    read_expect(12'h020, 32'h00A5_0201);
    write_expect(12'h024, 32'h0, 2'b10);
    write_expect(12'h028, 32'h0, 2'b10);
    write_expect(12'h02C, 32'h10, 2'b10);
    read_expect(12'h02C, 32'h800);
    write_expect(12'h104, 32'h0, 2'b10);
    read_expect(12'h104, {8'd1, 8'hFE, 8'd3, 8'd8});
    write_expect(12'h218, 32'h0, 2'b10);
    read_expect(12'h218, 32'h0000_1001);
    write_expect(12'h21C, 32'h0, 2'b00);
    write_expect(12'h008, 32'h1, 2'b00);
    write_expect(12'h014, 32'h0, 2'b00);
    write_expect(12'h010, 32'h0, 2'b00);
    busy = 1'b0;
    north_pending = 1'b0;

    // Prefix longer than 2048 bits
    write_expect(12'h02C, 32'h801, 2'b10);
    read_expect(12'h02C, 32'h800);
    read_expect(12'h010, 32'h20);
    write_expect(12'h010, 32'h20, 2'b00);
    write_expect(12'h02C, 32'hFFFF_F000, 2'b00);
    read_expect(12'h02C, 32'h0);
    read_expect(12'h010, 32'h0);

    // Start pulses once per write of bit 0
    start_count = 0;
    write_expect(12'h004, 32'h1, 2'b00);
    write_expect(12'h004, 32'h2, 2'b00);
    axil_write(12'h004, 32'h1, 4'b0010, resp);
    core_cycles(4);
    check(start_count == 1, $sformatf("CTRL.start gave %0d pulses", start_count));

    // Events are write-one-to-clear, and a new event beats its clear
    for (int e = 0; e < 8; e++) begin
      if (e != 5) begin
        pulse_event(e);
      end
    end
    read_expect(12'h010, 32'hDF);
    write_expect(12'h010, 32'h05, 2'b00);
    read_expect(12'h010, 32'hDA);
    fork
      write_expect(12'h010, 32'h02, 2'b00);
      begin
        @(posedge core_clk iff (dut.act && dut.cmd_addr == 10'h004));
        #0.1;
        event_pulse[1] = 1'b1;
        @(posedge core_clk);
        #0.1;
        event_pulse[1] = 1'b0;
      end
    join
    read_expect(12'h010, 32'hDA);
    write_expect(12'h010, 32'hFF, 2'b00);
    read_expect(12'h010, 32'h0);

    // Interrupt is the OR of enabled events
    write_expect(12'h014, 32'h10, 2'b00);
    pulse_event(2);
    core_cycles(4);
    check(cfg_irq == 1'b0, "disabled event raises no interrupt");
    pulse_event(4);
    core_cycles(4);
    check(cfg_irq == 1'b1, "enabled event raises the interrupt");
    write_expect(12'h010, 32'h10, 2'b00);
    core_cycles(4);
    check(cfg_irq == 1'b0, "clearing the event drops the interrupt");
    write_expect(12'h014, 32'h04, 2'b00);
    core_cycles(4);
    check(cfg_irq == 1'b1, "enabling a pending event raises the interrupt");
    write_expect(12'h010, 32'hFF, 2'b00);

    // AXI_ERR: {bid, bresp} of the response that set axi_error, bits 7:4 and 1:0, held while the event
    // stays set, zero once it is cleared
    read_expect(12'h034, 32'h0);
    axi_info = 6'b1011_10;
    pulse_event(4);
    axi_info = 6'b0101_01;
    core_cycles(2);
    read_expect(12'h034, 32'hB2);
    pulse_event(4);
    core_cycles(2);
    read_expect(12'h034, 32'hB2);
    write_expect(12'h010, 32'h10, 2'b00);
    core_cycles(4);
    read_expect(12'h034, 32'h0);
    pulse_event(4);
    core_cycles(2);
    read_expect(12'h034, 32'h51);
    write_expect(12'h010, 32'h10, 2'b00);
    core_cycles(4);
    read_expect(12'h034, 32'h0);
    axi_info = '0;

    // Unlisted addresses
    read_expect(12'h018, 32'h0);
    read_expect(12'h280, 32'h0);
    read_expect(12'hFFC, 32'h0);
    write_expect(12'h018, 32'hFFFF_FFFF, 2'b00);
    write_expect(12'h400, 32'hFFFF_FFFF, 2'b00);
    read_expect(12'h018, 32'h0);

    // A cfg reset keeps the core registers
    @(posedge core_clk);
    #0.1;
    cfg_rst_pin = 1'b0;
    core_cycles(4);
    #0.1;
    cfg_rst_pin = 1'b1;
    @(posedge master_clk iff !cfg_rst_n);
    #0.1;
    check(!awready && !wready && !arready && !bvalid && !rvalid, "cfg reset clears the handshake");
    @(posedge master_clk iff cfg_rst_n);
    #0.1;

    // An access in the first cycle after the cfg reset
    awaddr = 12'h014;
    awvalid = 1'b1;
    wdata = 32'h81;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    do @(negedge master_clk); while (!(awready && wready));
    @(posedge master_clk);
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    do @(negedge master_clk); while (!bvalid);
    check(bresp == 2'b00, "first write after cfg reset");
    @(posedge master_clk);
    #0.1;
    bready = 1'b0;
    read_expect(12'h014, 32'h81);
    read_expect(12'h020, 32'h00A5_0201);

    // A write handed to the core side completes there although a cfg reset drops its response
    @(posedge master_clk);
    #0.1;
    awaddr = 12'h014;
    awvalid = 1'b1;
    wdata = 32'h3C;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b0;
    @(posedge core_clk iff dut.cmd_valid);
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    cfg_rst_pin = 1'b0;
    core_cycles(4);
    #0.1;
    cfg_rst_pin = 1'b1;
    @(posedge master_clk iff cfg_rst_n);
    core_cycles(4);
    check(!bvalid, "response dropped by the cfg reset");
    read_expect(12'h014, 32'h3C);

    // A core reset clears the registers; the port stalls and then resumes
    fork
      read_expect(12'h014, 32'h0);
      begin
        @(posedge master_clk iff arvalid);
        #0.1;
        core_rst_pin = 1'b0;
        core_cycles(6);
        #0.1;
        core_rst_pin = 1'b1;
      end
    join
    read_expect(12'h020, 32'h0);
    read_expect(12'h000, 32'h4342_0002);

    // Core and cfg resets together while a response waits: from their release until the port leaves
    // its reset, no cfg_clk edge shows a stale response or a ready
    for (int delay = 0; delay < 4; delay++) begin
      for (int length = 4; length <= 10; length += 3) begin
        for (int kind = 0; kind < 2; kind++) begin
          leave_pending(kind);
          core_cycles(delay);
          #0.1;
          core_rst_pin = 1'b0;
          cfg_rst_pin = 1'b0;
          master_reset();
          core_cycles(length);
          #0.1;
          core_rst_pin = 1'b1;
          cfg_rst_pin = 1'b1;
          watch_port_reset($sformatf("resets together, %0d cycles after a %s, %0d cycles long", delay,
                                     kind ? "read" : "write", length));
        end
      end
    end
    read_expect(12'h000, 32'h4342_0002);

    // A cfg reset of 4 to 6 cycles inside a longer core reset, with a read response waiting
    for (int length = 4; length <= 6; length++) begin
      leave_pending(1);
      #0.1;
      core_rst_pin = 1'b0;
      core_cycles(2);
      #0.1;
      cfg_rst_pin = 1'b0;
      master_reset();
      core_cycles(length);
      #0.1;
      cfg_rst_pin = 1'b1;
      fork
        watch_port_reset($sformatf("cfg reset of %0d cycles inside a core reset", length));
        begin
          core_cycles(4);
          #0.1;
          core_rst_pin = 1'b1;
        end
      join
    end
    read_expect(12'h000, 32'h4342_0002);

    // A core reset alone keeps a waiting response: the port stalls and resumes where it stopped
    leave_pending(0);
    #0.1;
    core_rst_pin = 1'b0;
    core_cycles(6);
    #0.1;
    core_rst_pin = 1'b1;
    @(posedge master_clk);
    check(bvalid === 1'b1, "a write response waits through a core reset");
    #0.1;
    bready = 1'b1;
    @(posedge master_clk);
    #0.1;
    bready = 1'b0;
    core_cycles(2);
    check(bvalid === 1'b0, "the waiting response is taken once");
    read_expect(12'h014, 32'h0);

    // cfg_irq after a core reset alone: low at the first cfg_clk edge after it, since the reset cleared
    // the events and IRQ_ENABLE
    for (int length = 4; length <= 10; length += 2) begin
      write_expect(12'h014, 32'hFF, 2'b00);
      write_expect(12'h02C, 32'd3000, 2'b10);
      core_cycles(4);
      check(cfg_irq === 1'b1, "prefix_error raises cfg_irq");
      @(posedge core_clk);
      #0.1;
      core_rst_pin = 1'b0;
      core_cycles(length);
      #0.1;
      core_rst_pin = 1'b1;
      @(posedge master_clk);
      check(cfg_irq === 1'b0, $sformatf("cfg_irq %b at the first cfg_clk edge after a core reset of %0d cycles",
                                        cfg_irq, length));
      @(posedge master_clk);
      check(cfg_irq === 1'b0, "cfg_irq low at the second cfg_clk edge after a core reset");
      read_expect(12'h010, 32'h0);
    end

    $display("tb_top_regs: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $error("FAIL watchdog");
    $finish;
  end

endmodule
