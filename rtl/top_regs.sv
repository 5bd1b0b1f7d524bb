// Register port: an AXI4-Lite slave on cfg_clk in front of core-domain
// registers. The cfg side holds one request at a time in its command
// registers; the core side acts on it in the first core cycle of a cfg cycle
// and returns the response for the next cfg_clk edge. Because cfg_clk edges
// coincide with every second core_clk edge, the crossing is synchronous.
// In a core reset cfg_clk also rises at the end of cycles with cfg_phase low
// (cabac_cfg_clock): on those edges the handshake and read data hold, the cfg
// reset acts, and cfg_irq follows the cleared events.
module top_regs
  import cabac_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_phase,

  // AXI4-Lite slave
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic                   cfg_irq,

  // Slice parameters
  output logic [5:0]             slice_qp,
  output logic [1:0]             init_type,
  output logic [TILES-1:0]       slice_mask,
  output logic [39:9]            hdr_base,
  output logic [11:0]            prefix_bits,
  output logic [TILES-1:0][39:4] win_base,
  output logic [TILES-1:0][23:0] win_size,
  input  logic [5:0]             prefix_index,
  output logic [31:0]            prefix_word,

  // Control
  output logic                   start_request,
  output logic                   north_target,

  // Status
  input  logic                   busy,
  input  logic                   north_on,
  input  logic                   north_pending,
  input  logic                   axi_idle,
  input  logic [TILES-1:0]       tile_busy,
  input  logic [9:0]             hdr_length,
  input  logic [TILES-1:0][LENGTH_BITS-1:0] sub_length,

  // Events
  input  logic                   slice_done,
  input  logic                   start_refused,
  input  logic                   overflow,
  input  logic                   length_mismatch,
  input  logic                   axi_error,
  input  logic [5:0]             axi_error_info,
  input  logic                   tile_error,
  input  logic                   power_done
);

  localparam logic [31:0] ID_VALUE = 32'h4342_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_POWER = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_EVENTS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_SLICE = 10'h008;
  localparam logic [9:0] ADDR_HDR_BASE_LO = 10'h009;
  localparam logic [9:0] ADDR_HDR_BASE_HI = 10'h00A;
  localparam logic [9:0] ADDR_PREFIX_BITS = 10'h00B;
  localparam logic [9:0] ADDR_HDR_LENGTH = 10'h00C;
  localparam logic [9:0] ADDR_AXI_ERR = 10'h00D;

  // ---------------------------------------------------------------- cfg side

  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [11:0] ar_addr;
  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic [3:0]  cmd_wstrb;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write_issue;
  logic        read_issue;
  logic        write_complete;
  logic        read_complete;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        b_valid_next;
  logic        r_valid_next;
  logic [7:0]  events;
  logic [7:0]  irq_enable;
  logic        id_read;
  logic        axi_err_read;
  logic [31:0] read_data;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;

  // Writes go first when both are held
  assign write_issue = !cmd_valid && aw_held && w_held && !s_axil_bvalid;
  assign read_issue = !cmd_valid && !write_issue && ar_held && !s_axil_rvalid;
  assign write_complete = cmd_valid && cmd_write && rsp_valid;
  assign read_complete = cmd_valid && !cmd_write && rsp_valid;

  // Channel occupancy
  always_comb begin
    aw_held_next = (aw_held | aw_fire) & ~write_complete;
    w_held_next = (w_held | w_fire) & ~write_complete;
    ar_held_next = (ar_held | ar_fire) & ~read_complete;
    b_valid_next = write_complete | (s_axil_bvalid & ~s_axil_bready);
    r_valid_next = read_complete | (s_axil_rvalid & ~s_axil_rready);
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      cmd_valid <= 1'b0;
    end else if (cfg_phase) begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axil_awready <= ~aw_held_next & ~b_valid_next;
      s_axil_wready <= ~w_held_next & ~b_valid_next;
      s_axil_arready <= ~ar_held_next & ~r_valid_next;
      s_axil_bvalid <= b_valid_next;
      s_axil_rvalid <= r_valid_next;
      if (write_issue || read_issue) begin
        cmd_valid <= 1'b1;
      end else if (rsp_valid) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // Request and response data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_addr <= '0;
      w_data <= '0;
      w_strb <= '0;
      ar_addr <= '0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      cmd_wstrb <= '0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else if (cfg_phase) begin
      if (aw_fire) begin
        aw_addr <= s_axil_awaddr;
      end
      if (w_fire) begin
        w_data <= s_axil_wdata;
        w_strb <= s_axil_wstrb;
      end
      if (ar_fire) begin
        ar_addr <= s_axil_araddr;
      end
      if (write_issue) begin
        cmd_write <= 1'b1;
        cmd_addr <= aw_addr[11:2];
        cmd_wdata <= w_data;
        cmd_wstrb <= w_strb;
      end else if (read_issue) begin
        cmd_write <= 1'b0;
        cmd_addr <= ar_addr[11:2];
      end
      if (write_complete) begin
        s_axil_bresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_complete) begin
        s_axil_rresp <= RESP_OKAY;
        s_axil_rdata <= read_data;
      end
    end
  end

  // The interrupt follows the events at every cfg_clk edge, those in a core reset included
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(events & irq_enable);
    end
  end

  // --------------------------------------------------------------- core side

  logic [63:0][31:0] prefix_store;
  logic [31:9]       hdr_base_lo;
  logic [7:0]        hdr_base_hi;
  logic [TILES-1:0][31:4] win_base_lo;
  logic [TILES-1:0][7:0]  win_base_hi;
  logic              act;
  logic              act_write;
  logic [31:0]       byte_mask;
  logic [31:0]       read_value;
  logic              is_prefix;
  logic              is_window;
  logic [2:0]        window_tile;
  logic [1:0]        window_field;
  logic              slice_param;
  logic              prefix_bits_write;
  logic [31:0]       prefix_bits_merged;
  logic [11:0]       prefix_bits_value;
  logic [31:0]       power_merged;
  logic [31:0]       irq_enable_merged;
  logic [31:0]       slice_merged;
  logic [31:0]       hdr_base_lo_merged;
  logic [31:0]       hdr_base_hi_merged;
  logic              prefix_too_long;
  logic              refused;
  logic              write_ok;
  logic [7:0]        event_set;
  logic [7:0]        event_clear;
  logic [7:0]        events_next;
  logic [5:0]        axi_err;

  // The core acts once per cfg cycle, in its first core cycle
  assign act = cmd_valid && !cfg_phase;
  assign act_write = act && cmd_write;
  assign byte_mask = {{8{cmd_wstrb[3]}}, {8{cmd_wstrb[2]}}, {8{cmd_wstrb[1]}}, {8{cmd_wstrb[0]}}};

  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data,
                                              input logic [31:0] mask);
    return (current & ~mask) | (data & mask);
  endfunction

  // Address decode
  assign is_prefix = cmd_addr[9:6] == 4'b0001;
  assign is_window = cmd_addr[9:5] == 5'b00100;
  assign window_tile = cmd_addr[4:2];
  assign window_field = cmd_addr[1:0];
  assign slice_param = cmd_addr inside {ADDR_SLICE, ADDR_HDR_BASE_LO, ADDR_HDR_BASE_HI, ADDR_PREFIX_BITS}
                    || is_prefix || (is_window && window_field != 2'd3);
  assign prefix_bits_write = act_write && cmd_addr == ADDR_PREFIX_BITS;
  assign prefix_bits_merged = merge_bytes({20'd0, prefix_bits}, cmd_wdata, byte_mask);
  assign prefix_bits_value = prefix_bits_merged[11:0];
  assign prefix_too_long = prefix_bits_write && prefix_bits_value > 12'd2048;
  assign refused = (slice_param && busy) || prefix_too_long;
  assign write_ok = act_write && !refused;

  // Read mux
  always_comb begin
    read_value = '0;
    case (cmd_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_POWER: read_value[0] = north_target;
      ADDR_STATUS: read_value = {16'd0, tile_busy, 4'd0, axi_idle, north_pending, north_on, busy};
      ADDR_EVENTS: read_value[7:0] = events;
      ADDR_IRQ_ENABLE: read_value[7:0] = irq_enable;
      ADDR_SLICE: read_value = {8'd0, slice_mask, 6'd0, init_type, 2'd0, slice_qp};
      ADDR_HDR_BASE_LO: read_value[31:9] = hdr_base_lo;
      ADDR_HDR_BASE_HI: read_value[7:0] = hdr_base_hi;
      ADDR_PREFIX_BITS: read_value[11:0] = prefix_bits;
      ADDR_HDR_LENGTH: read_value[9:0] = hdr_length;
      default: begin
        if (is_prefix) begin
          read_value = prefix_store[cmd_addr[5:0]];
        end else if (is_window) begin
          case (window_field)
            2'd0: read_value[31:4] = win_base_lo[window_tile];
            2'd1: read_value[7:0] = win_base_hi[window_tile];
            2'd2: read_value[23:0] = win_size[window_tile];
            default: read_value[LENGTH_BITS-1:0] = sub_length[window_tile];
          endcase
        end
      end
    endcase
  end

  // Response
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= act;
      if (act) begin
        rsp_error <= cmd_write && refused;
        rsp_rdata <= cmd_write ? 32'd0 : read_value;
      end
    end
  end

  // Control, power and interrupt registers
  assign power_merged = merge_bytes({31'd0, north_target}, cmd_wdata, byte_mask);
  assign irq_enable_merged = merge_bytes({24'd0, irq_enable}, cmd_wdata, byte_mask);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_request <= 1'b0;
      north_target <= 1'b0;
      irq_enable <= '0;
    end else begin
      start_request <= write_ok && cmd_addr == ADDR_CTRL && cmd_wstrb[0] && cmd_wdata[0];
      if (write_ok && cmd_addr == ADDR_POWER) begin
        north_target <= power_merged[0];
      end
      if (write_ok && cmd_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= irq_enable_merged[7:0];
      end
    end
  end

  // Events; a new event in the cycle of its clear stays set
  assign event_set = {power_done, tile_error, prefix_too_long, axi_error, length_mismatch,
                      overflow, start_refused, slice_done};
  assign event_clear = (write_ok && cmd_addr == ADDR_EVENTS) ? (cmd_wdata[7:0] & byte_mask[7:0]) : 8'd0;

  assign events_next = (events & ~event_clear) | event_set;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events <= '0;
    end else begin
      events <= events_next;
    end
  end

  // The metal revision's registers are answered at the cfg side, in place of the core's word. The core
  // answers zero at AXI_ERR's address, so AXI_ERR is merged by OR. It answers ID_VALUE at ID's, and the
  // revision's ID, 0x4342_0002, differs from it in bits 1:0 alone, which are set here.
  assign id_read = cmd_addr == ADDR_ID;
  assign axi_err_read = cmd_addr == ADDR_AXI_ERR;
  assign read_data[31:8] = rsp_rdata[31:8];
  assign read_data[7:4] = rsp_rdata[7:4] | ({4{axi_err_read}} & axi_err[5:2]);
  assign read_data[3:2] = rsp_rdata[3:2];
  assign read_data[1] = rsp_rdata[1] | id_read | (axi_err_read & axi_err[1]);
  assign read_data[0] = (rsp_rdata[0] & ~id_read) | (axi_err_read & axi_err[0]);

  // Write response that set axi_error: {bid, bresp}, kept while the event stays set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_err <= '0;
    end else if (!events_next[4]) begin
      axi_err <= '0;
    end else if (!events[4]) begin
      axi_err <= axi_error_info;
    end
  end

  // Slice parameters
  assign slice_merged = merge_bytes({8'd0, slice_mask, 6'd0, init_type, 2'd0, slice_qp}, cmd_wdata, byte_mask);
  assign hdr_base_lo_merged = merge_bytes({hdr_base_lo, 9'd0}, cmd_wdata, byte_mask);
  assign hdr_base_hi_merged = merge_bytes({24'd0, hdr_base_hi}, cmd_wdata, byte_mask);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_qp <= '0;
      init_type <= '0;
      slice_mask <= '0;
      hdr_base_lo <= '0;
      hdr_base_hi <= '0;
      prefix_bits <= '0;
    end else if (write_ok) begin
      case (cmd_addr)
        ADDR_SLICE: begin
          slice_mask <= slice_merged[23:16];
          init_type <= slice_merged[9:8];
          slice_qp <= slice_merged[5:0];
        end
        ADDR_HDR_BASE_LO: hdr_base_lo <= hdr_base_lo_merged[31:9];
        ADDR_HDR_BASE_HI: hdr_base_hi <= hdr_base_hi_merged[7:0];
        ADDR_PREFIX_BITS: prefix_bits <= prefix_bits_value;
        default: ;
      endcase
    end
  end

  assign hdr_base = {hdr_base_hi, hdr_base_lo};

  // Tile windows
  for (genvar k = 0; k < TILES; k++) begin : g_window
    logic        window_write;
    logic [31:0] base_lo_merged;
    logic [31:0] base_hi_merged;
    logic [31:0] size_merged;

    assign window_write = write_ok && is_window && window_tile == k;
    assign base_lo_merged = merge_bytes({win_base_lo[k], 4'd0}, cmd_wdata, byte_mask);
    assign base_hi_merged = merge_bytes({24'd0, win_base_hi[k]}, cmd_wdata, byte_mask);
    assign size_merged = merge_bytes({8'd0, win_size[k]}, cmd_wdata, byte_mask);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        win_base_lo[k] <= '0;
        win_base_hi[k] <= '0;
        win_size[k] <= '0;
      end else if (window_write) begin
        case (window_field)
          2'd0: win_base_lo[k] <= base_lo_merged[31:4];
          2'd1: win_base_hi[k] <= base_hi_merged[7:0];
          2'd2: win_size[k] <= size_merged[23:0];
          default: ;
        endcase
      end
    end

    assign win_base[k] = {win_base_hi[k], win_base_lo[k]};
  end

  // Prefix store, read by the merger one cycle after the index
  for (genvar i = 0; i < 64; i++) begin : g_prefix
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        prefix_store[i] <= '0;
      end else if (write_ok && is_prefix && cmd_addr[5:0] == i) begin
        prefix_store[i] <= merge_bytes(prefix_store[i], cmd_wdata, byte_mask);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prefix_word <= '0;
    end else begin
      prefix_word <= prefix_store[prefix_index];
    end
  end

endmodule
