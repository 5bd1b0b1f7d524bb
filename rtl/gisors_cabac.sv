// Top of the coder: eight tile partitions, the syntax spine from the west
// edge, the context initializer, the merger and AXI4 writer, the register port
// and the north row controls. Tiles 0 to 3 (u_tile_s0 to u_tile_s3) form the
// always-on south row, tiles 4 to 7 (u_tile_n0 to u_tile_n3) the switched north
// row, whose clocks, resets and output clamps are driven by top_power_ctrl.
module gisors_cabac
  import cabac_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             cfg_rst_n,
  input  logic             axi_rst_n,

  // Syntax words
  input  logic [TILES-1:0] syn_valid,
  input  logic [TILES*64-1:0] syn_data,
  output logic [TILES-1:0] syn_ready,

  // AXI4 write master
  output logic [3:0]       m_axi_awid,
  output logic [39:0]      m_axi_awaddr,
  output logic [7:0]       m_axi_awlen,
  output logic [2:0]       m_axi_awsize,
  output logic [1:0]       m_axi_awburst,
  output logic [3:0]       m_axi_awcache,
  output logic [2:0]       m_axi_awprot,
  output logic             m_axi_awvalid,
  input  logic             m_axi_awready,
  output logic [127:0]     m_axi_wdata,
  output logic [15:0]      m_axi_wstrb,
  output logic             m_axi_wlast,
  output logic             m_axi_wvalid,
  input  logic             m_axi_wready,
  input  logic [3:0]       m_axi_bid,
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,

  // AXI4-Lite register port
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             cfg_irq,
  output logic             cfg_phase,

  // North rail
  output logic             pmu_pwr_req,
  input  logic             pmu_pwr_ack,

  // Scan
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out
);

  // Clocks and resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic axi_rst_sync_n;
  logic cfg_clk;
  logic cfg_domain_rst_n;

  cabac_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  cabac_reset_sync u_cfg_rst_sync (
    .clk(core_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_rst_sync_n)
  );

  cabac_reset_sync u_axi_rst_sync (
    .clk(core_clk),
    .rst_n_in(axi_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(axi_rst_sync_n)
  );

  cabac_cfg_clock u_cfg_clock (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .cfg_rst_sync_n(cfg_rst_sync_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .cfg_clk(cfg_clk),
    .cfg_phase(cfg_phase),
    .cfg_rst_n(cfg_domain_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register port and slice parameters
  logic [5:0]             slice_qp;
  logic [1:0]             init_type;
  logic [TILES-1:0]       slice_mask;
  logic [39:9]            hdr_base;
  logic [11:0]            prefix_bits;
  logic [TILES-1:0][39:4] win_base;
  logic [TILES-1:0][23:0] win_size;
  logic [5:0]             prefix_index;
  logic [31:0]            prefix_word;
  logic                   start_request;
  logic                   north_target;
  logic                   busy;
  logic                   north_on;
  logic                   north_pending;
  logic                   axi_idle;
  logic [9:0]             hdr_length;
  logic [TILES-1:0][LENGTH_BITS-1:0] sub_length;
  logic                   slice_done;
  logic                   start_refused;
  logic                   overflow;
  logic                   length_mismatch;
  logic                   axi_error;
  logic                   tile_error;
  logic                   power_done;

  // Captured tile outputs
  logic [TILES-1:0]       ctl_busy;
  logic [TILES-1:0]       ctl_done;
  logic [TILES-1:0][LENGTH_BITS-1:0] ctl_length;
  logic [TILES-1:0]       ctl_error;
  logic [TILES-1:0]       ctl_error_previous;
  logic [TILES-1:0]       sub_valid;
  logic [TILES-1:0][63:0] sub_data;
  logic [TILES-1:0]       sub_last;
  logic [TILES-1:0][3:0]  sub_bytes;
  logic [TILES-1:0]       sub_ready;

  top_regs u_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_domain_rst_n),
    .cfg_phase(cfg_phase),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_irq(cfg_irq),
    .slice_qp(slice_qp),
    .init_type(init_type),
    .slice_mask(slice_mask),
    .hdr_base(hdr_base),
    .prefix_bits(prefix_bits),
    .win_base(win_base),
    .win_size(win_size),
    .prefix_index(prefix_index),
    .prefix_word(prefix_word),
    .start_request(start_request),
    .north_target(north_target),
    .busy(busy),
    .north_on(north_on),
    .north_pending(north_pending),
    .axi_idle(axi_idle),
    .tile_busy(ctl_busy),
    .hdr_length(hdr_length),
    .sub_length(sub_length),
    .slice_done(slice_done),
    .start_refused(start_refused),
    .overflow(overflow),
    .length_mismatch(length_mismatch),
    .axi_error(axi_error),
    .axi_error_info(wr_error_info),
    .tile_error(tile_error),
    .power_done(power_done)
  );

  // Power sequencing and slice admission
  logic                   slice_start;
  logic                   merger_busy;
  logic                   init_start;
  logic                   init_valid;
  logic [7:0]             init_addr;
  logic [63:0]            init_data;
  logic                   init_done;
  logic [TILES-1:0]       ctx_init_valid;
  logic [7:0]             ctx_init_addr;
  logic [63:0]            ctx_init_data;
  logic [TILES-1:0]       ctl_start;
  logic [TILES-1:0]       port_open;
  logic [TILES-1:0]       tile_rst_n;
  logic [TILES-1:0]       tile_up;
  logic                   north_clock_enable;
  logic                   clamp_enable;

  top_power_ctrl u_power_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_mode(scan_mode),
    .start_request(start_request),
    .north_target(north_target),
    .slice_mask(slice_mask),
    .merger_busy(merger_busy),
    .slice_done(slice_done),
    .slice_start(slice_start),
    .pmu_pwr_req(pmu_pwr_req),
    .pmu_pwr_ack(pmu_pwr_ack),
    .init_start(init_start),
    .init_valid(init_valid),
    .init_addr(init_addr),
    .init_data(init_data),
    .init_done(init_done),
    .ctx_init_valid(ctx_init_valid),
    .ctx_init_addr(ctx_init_addr),
    .ctx_init_data(ctx_init_data),
    .ctl_start(ctl_start),
    .port_open(port_open),
    .tile_rst_n(tile_rst_n),
    .tile_up(tile_up),
    .north_clock_enable(north_clock_enable),
    .clamp_enable(clamp_enable),
    .busy(busy),
    .north_on(north_on),
    .north_pending(north_pending),
    .start_refused(start_refused),
    .power_done(power_done)
  );

  top_ctx_init u_ctx_init (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .start(init_start),
    .slice_qp(slice_qp),
    .init_type(init_type),
    .init_valid(init_valid),
    .init_addr(init_addr),
    .init_data(init_data),
    .init_done(init_done)
  );

  // Tile input registers, one set by each tile; the start takes the same path as the context words
  logic [TILES-1:0]       tile_init_valid;
  logic [TILES-1:0][7:0]  tile_init_addr;
  logic [TILES-1:0][63:0] tile_init_data;
  logic [TILES-1:0]       tile_ctl_start;

  for (genvar k = 0; k < TILES; k++) begin : g_tile_inputs
    always_ff @(posedge core_clk) begin
      if (!tile_rst_n[k]) begin
        tile_init_valid[k] <= 1'b0;
        tile_init_addr[k] <= '0;
        tile_init_data[k] <= '0;
        tile_ctl_start[k] <= 1'b0;
      end else begin
        tile_init_valid[k] <= ctx_init_valid[k];
        tile_init_addr[k] <= ctx_init_addr;
        tile_init_data[k] <= ctx_init_data;
        tile_ctl_start[k] <= ctl_start[k];
      end
    end
  end

  // Syntax spine
  logic [TILES-1:0]       tile_syn_valid;
  logic [TILES-1:0][63:0] tile_syn_data;
  logic [TILES-1:0]       tile_syn_ready;
  logic [TILES-1:0]       syn_ready_clamped;

  // The spine also takes the core reset straight from its synchronizer,
  // because the per-tile resets come a cycle later and no syntax port may
  // accept a word once the core reset has taken effect.
  logic [TILES-1:0] spine_rst_n;
  logic [TILES-1:0] spine_syn_ready;

  assign spine_rst_n = tile_rst_n & {TILES{core_rst_sync_n}};
  assign syn_ready = spine_syn_ready & {TILES{core_rst_sync_n}};

  top_syntax_spine u_spine (
    .clk(core_clk),
    .tile_rst_n(spine_rst_n),
    .tile_up(tile_up),
    .port_open(port_open),
    .syn_valid(syn_valid),
    .syn_data(syn_data),
    .syn_ready(spine_syn_ready),
    .tile_syn_valid(tile_syn_valid),
    .tile_syn_data(tile_syn_data),
    .tile_syn_ready(syn_ready_clamped)
  );

  // North clock gates, enabled only by the power sequencer
  logic [TILES-1:0] tile_clk;

  for (genvar k = 0; k < TILES; k++) begin : g_tile_clock
    if (k < SOUTH_TILES) begin : g_south
      assign tile_clk[k] = core_clk;
    end else begin : g_north
      cabac_clock_gate u_gate (
        .clk(core_clk),
        .enable(north_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk[k])
      );
    end
  end

  // Tiles
  logic [TILES-1:0]       tile_sub_valid;
  logic [TILES-1:0][63:0] tile_sub_data;
  logic [TILES-1:0]       tile_sub_last;
  logic [TILES-1:0][3:0]  tile_sub_bytes;
  logic [TILES-1:0]       tile_sub_ready;
  logic [TILES-1:0]       tile_ctl_busy;
  logic [TILES-1:0]       tile_ctl_done;
  logic [TILES-1:0][LENGTH_BITS-1:0] tile_ctl_length;
  logic [TILES-1:0]       tile_ctl_error;
  logic [TILES-1:0][3:0]  tile_scan_out;
  logic [TILES-1:0][3:0]  scan_out_clamped;

  cabac_tile u_tile_s0 (
    .clk(tile_clk[0]),
    .rst_n(tile_rst_n[0]),
    .syn_valid(tile_syn_valid[0]),
    .syn_data(tile_syn_data[0]),
    .syn_ready(tile_syn_ready[0]),
    .sub_valid(tile_sub_valid[0]),
    .sub_data(tile_sub_data[0]),
    .sub_last(tile_sub_last[0]),
    .sub_bytes(tile_sub_bytes[0]),
    .sub_ready(tile_sub_ready[0]),
    .ctx_init_valid(tile_init_valid[0]),
    .ctx_init_addr(tile_init_addr[0]),
    .ctx_init_data(tile_init_data[0]),
    .ctl_start(tile_ctl_start[0]),
    .ctl_busy(tile_ctl_busy[0]),
    .ctl_done(tile_ctl_done[0]),
    .ctl_length(tile_ctl_length[0]),
    .ctl_error(tile_ctl_error[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[0])
  );

  cabac_tile u_tile_s1 (
    .clk(tile_clk[1]),
    .rst_n(tile_rst_n[1]),
    .syn_valid(tile_syn_valid[1]),
    .syn_data(tile_syn_data[1]),
    .syn_ready(tile_syn_ready[1]),
    .sub_valid(tile_sub_valid[1]),
    .sub_data(tile_sub_data[1]),
    .sub_last(tile_sub_last[1]),
    .sub_bytes(tile_sub_bytes[1]),
    .sub_ready(tile_sub_ready[1]),
    .ctx_init_valid(tile_init_valid[1]),
    .ctx_init_addr(tile_init_addr[1]),
    .ctx_init_data(tile_init_data[1]),
    .ctl_start(tile_ctl_start[1]),
    .ctl_busy(tile_ctl_busy[1]),
    .ctl_done(tile_ctl_done[1]),
    .ctl_length(tile_ctl_length[1]),
    .ctl_error(tile_ctl_error[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[1])
  );

  cabac_tile u_tile_s2 (
    .clk(tile_clk[2]),
    .rst_n(tile_rst_n[2]),
    .syn_valid(tile_syn_valid[2]),
    .syn_data(tile_syn_data[2]),
    .syn_ready(tile_syn_ready[2]),
    .sub_valid(tile_sub_valid[2]),
    .sub_data(tile_sub_data[2]),
    .sub_last(tile_sub_last[2]),
    .sub_bytes(tile_sub_bytes[2]),
    .sub_ready(tile_sub_ready[2]),
    .ctx_init_valid(tile_init_valid[2]),
    .ctx_init_addr(tile_init_addr[2]),
    .ctx_init_data(tile_init_data[2]),
    .ctl_start(tile_ctl_start[2]),
    .ctl_busy(tile_ctl_busy[2]),
    .ctl_done(tile_ctl_done[2]),
    .ctl_length(tile_ctl_length[2]),
    .ctl_error(tile_ctl_error[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[2])
  );

  cabac_tile u_tile_s3 (
    .clk(tile_clk[3]),
    .rst_n(tile_rst_n[3]),
    .syn_valid(tile_syn_valid[3]),
    .syn_data(tile_syn_data[3]),
    .syn_ready(tile_syn_ready[3]),
    .sub_valid(tile_sub_valid[3]),
    .sub_data(tile_sub_data[3]),
    .sub_last(tile_sub_last[3]),
    .sub_bytes(tile_sub_bytes[3]),
    .sub_ready(tile_sub_ready[3]),
    .ctx_init_valid(tile_init_valid[3]),
    .ctx_init_addr(tile_init_addr[3]),
    .ctx_init_data(tile_init_data[3]),
    .ctl_start(tile_ctl_start[3]),
    .ctl_busy(tile_ctl_busy[3]),
    .ctl_done(tile_ctl_done[3]),
    .ctl_length(tile_ctl_length[3]),
    .ctl_error(tile_ctl_error[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[3])
  );

  cabac_tile u_tile_n0 (
    .clk(tile_clk[4]),
    .rst_n(tile_rst_n[4]),
    .syn_valid(tile_syn_valid[4]),
    .syn_data(tile_syn_data[4]),
    .syn_ready(tile_syn_ready[4]),
    .sub_valid(tile_sub_valid[4]),
    .sub_data(tile_sub_data[4]),
    .sub_last(tile_sub_last[4]),
    .sub_bytes(tile_sub_bytes[4]),
    .sub_ready(tile_sub_ready[4]),
    .ctx_init_valid(tile_init_valid[4]),
    .ctx_init_addr(tile_init_addr[4]),
    .ctx_init_data(tile_init_data[4]),
    .ctl_start(tile_ctl_start[4]),
    .ctl_busy(tile_ctl_busy[4]),
    .ctl_done(tile_ctl_done[4]),
    .ctl_length(tile_ctl_length[4]),
    .ctl_error(tile_ctl_error[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[4])
  );

  cabac_tile u_tile_n1 (
    .clk(tile_clk[5]),
    .rst_n(tile_rst_n[5]),
    .syn_valid(tile_syn_valid[5]),
    .syn_data(tile_syn_data[5]),
    .syn_ready(tile_syn_ready[5]),
    .sub_valid(tile_sub_valid[5]),
    .sub_data(tile_sub_data[5]),
    .sub_last(tile_sub_last[5]),
    .sub_bytes(tile_sub_bytes[5]),
    .sub_ready(tile_sub_ready[5]),
    .ctx_init_valid(tile_init_valid[5]),
    .ctx_init_addr(tile_init_addr[5]),
    .ctx_init_data(tile_init_data[5]),
    .ctl_start(tile_ctl_start[5]),
    .ctl_busy(tile_ctl_busy[5]),
    .ctl_done(tile_ctl_done[5]),
    .ctl_length(tile_ctl_length[5]),
    .ctl_error(tile_ctl_error[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[5])
  );

  cabac_tile u_tile_n2 (
    .clk(tile_clk[6]),
    .rst_n(tile_rst_n[6]),
    .syn_valid(tile_syn_valid[6]),
    .syn_data(tile_syn_data[6]),
    .syn_ready(tile_syn_ready[6]),
    .sub_valid(tile_sub_valid[6]),
    .sub_data(tile_sub_data[6]),
    .sub_last(tile_sub_last[6]),
    .sub_bytes(tile_sub_bytes[6]),
    .sub_ready(tile_sub_ready[6]),
    .ctx_init_valid(tile_init_valid[6]),
    .ctx_init_addr(tile_init_addr[6]),
    .ctx_init_data(tile_init_data[6]),
    .ctl_start(tile_ctl_start[6]),
    .ctl_busy(tile_ctl_busy[6]),
    .ctl_done(tile_ctl_done[6]),
    .ctl_length(tile_ctl_length[6]),
    .ctl_error(tile_ctl_error[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[6])
  );

  cabac_tile u_tile_n3 (
    .clk(tile_clk[7]),
    .rst_n(tile_rst_n[7]),
    .syn_valid(tile_syn_valid[7]),
    .syn_data(tile_syn_data[7]),
    .syn_ready(tile_syn_ready[7]),
    .sub_valid(tile_sub_valid[7]),
    .sub_data(tile_sub_data[7]),
    .sub_last(tile_sub_last[7]),
    .sub_bytes(tile_sub_bytes[7]),
    .sub_ready(tile_sub_ready[7]),
    .ctx_init_valid(tile_init_valid[7]),
    .ctx_init_addr(tile_init_addr[7]),
    .ctx_init_data(tile_init_data[7]),
    .ctl_start(tile_ctl_start[7]),
    .ctl_busy(tile_ctl_busy[7]),
    .ctl_done(tile_ctl_done[7]),
    .ctl_length(tile_ctl_length[7]),
    .ctl_error(tile_ctl_error[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(tile_scan_out[7])
  );

  // Clamps and capture registers
  top_clamp u_clamp (
    .clk(core_clk),
    .tile_rst_n(tile_rst_n),
    .clamp_enable(clamp_enable),
    .tile_syn_ready(tile_syn_ready),
    .tile_sub_valid(tile_sub_valid),
    .tile_sub_data(tile_sub_data),
    .tile_sub_last(tile_sub_last),
    .tile_sub_bytes(tile_sub_bytes),
    .tile_sub_ready(tile_sub_ready),
    .tile_ctl_busy(tile_ctl_busy),
    .tile_ctl_done(tile_ctl_done),
    .tile_ctl_length(tile_ctl_length),
    .tile_ctl_error(tile_ctl_error),
    .tile_scan_out(tile_scan_out),
    .syn_ready(syn_ready_clamped),
    .sub_valid(sub_valid),
    .sub_data(sub_data),
    .sub_last(sub_last),
    .sub_bytes(sub_bytes),
    .sub_ready(sub_ready),
    .ctl_busy(ctl_busy),
    .ctl_done(ctl_done),
    .ctl_length(ctl_length),
    .ctl_error(ctl_error),
    .scan_out(scan_out_clamped)
  );

  // Tile error event on a rising ctl_error
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ctl_error_previous <= '0;
      tile_error <= 1'b0;
    end else begin
      ctl_error_previous <= ctl_error;
      tile_error <= |(ctl_error & ~ctl_error_previous);
    end
  end

  // Merger and AXI4 writer
  logic         wr_beat_valid;
  logic [127:0] wr_beat_data;
  logic [15:0]  wr_beat_strb;
  logic         wr_beat_ready;
  logic         wr_desc_valid;
  logic [39:4]  wr_desc_addr;
  logic [3:0]   wr_desc_len;
  logic [2:0]   wr_desc_tile;
  logic         wr_desc_ready;
  logic         wr_hdr_start;
  logic [39:9]  wr_hdr_addr;
  logic         wr_hdr_valid;
  logic [127:0] wr_hdr_data;
  logic [15:0]  wr_hdr_strb;
  logic         wr_hdr_ready;
  logic         wr_error;
  logic [5:0]   wr_error_info;
  logic         wr_idle;
  logic         wr_empty;

  top_merger u_merger (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .slice_start(slice_start),
    .slice_mask(slice_mask),
    .hdr_base(hdr_base),
    .prefix_bits(prefix_bits),
    .win_base(win_base),
    .win_size(win_size),
    .sub_valid(sub_valid),
    .sub_data(sub_data),
    .sub_last(sub_last),
    .sub_bytes(sub_bytes),
    .sub_ready(sub_ready),
    .tile_done(ctl_done),
    .tile_length(ctl_length),
    .prefix_index(prefix_index),
    .prefix_word(prefix_word),
    .slice_done(slice_done),
    .overflow(overflow),
    .length_mismatch(length_mismatch),
    .axi_error(axi_error),
    .sub_length(sub_length),
    .hdr_length(hdr_length),
    .busy(merger_busy),
    .axi_idle(axi_idle),
    .wr_beat_valid(wr_beat_valid),
    .wr_beat_data(wr_beat_data),
    .wr_beat_strb(wr_beat_strb),
    .wr_beat_ready(wr_beat_ready),
    .wr_desc_valid(wr_desc_valid),
    .wr_desc_addr(wr_desc_addr),
    .wr_desc_len(wr_desc_len),
    .wr_desc_tile(wr_desc_tile),
    .wr_desc_ready(wr_desc_ready),
    .wr_hdr_start(wr_hdr_start),
    .wr_hdr_addr(wr_hdr_addr),
    .wr_hdr_valid(wr_hdr_valid),
    .wr_hdr_data(wr_hdr_data),
    .wr_hdr_strb(wr_hdr_strb),
    .wr_hdr_ready(wr_hdr_ready),
    .wr_error(wr_error),
    .wr_idle(wr_idle),
    .wr_empty(wr_empty)
  );

  top_axi_writer u_axi_writer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .axi_rst_n(axi_rst_sync_n),
    .wr_beat_valid(wr_beat_valid),
    .wr_beat_data(wr_beat_data),
    .wr_beat_strb(wr_beat_strb),
    .wr_beat_ready(wr_beat_ready),
    .wr_desc_valid(wr_desc_valid),
    .wr_desc_addr(wr_desc_addr),
    .wr_desc_len(wr_desc_len),
    .wr_desc_tile(wr_desc_tile),
    .wr_desc_ready(wr_desc_ready),
    .wr_hdr_start(wr_hdr_start),
    .wr_hdr_addr(wr_hdr_addr),
    .wr_hdr_valid(wr_hdr_valid),
    .wr_hdr_data(wr_hdr_data),
    .wr_hdr_strb(wr_hdr_strb),
    .wr_hdr_ready(wr_hdr_ready),
    .wr_error(wr_error),
    .wr_error_info(wr_error_info),
    .wr_idle(wr_idle),
    .wr_empty(wr_empty),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready)
  );

endmodule
