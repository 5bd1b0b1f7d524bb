// Cycles from the last active tile's ctl_done, at the tile pins, to the header AW at the port
module header_latency #(
  parameter int TILES = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [TILES-1:0] tile_done,
  input logic [TILES-1:0] slice_mask,
  input logic             slice_start,
  input logic             awvalid,
  input logic [3:0]       awid
);

  localparam logic [3:0] HEADER_ID = 4'd8;

  int limit = 10;
  int worst = -1;
  int slices = 0;
  int waiting = -1;
  bit channel_idle;
  bit armed = 0;
  logic [TILES-1:0] seen;

  initial void'($value$plusargs("header_limit=%d", limit));

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed <= 0;
      waiting <= -1;
    end else begin
      if (slice_start === 1'b1) begin
        armed <= 1;
        seen <= '0;
        waiting <= -1;
      end else if (armed) begin
        if (waiting < 0 && ((seen | tile_done) & slice_mask) == slice_mask) begin
          waiting <= 0;
          channel_idle <= awvalid !== 1'b1;
        end else if (waiting >= 0) begin
          waiting <= waiting + 1;
        end
        seen <= seen | tile_done;
        // Edges from the one that first samples every done to the one that samples AW valid
        if (waiting >= 0 && awvalid === 1'b1 && awid == HEADER_ID) begin
          slices++;
          if (waiting + 1 > worst) worst = waiting + 1;
          if (channel_idle && waiting + 1 > limit)
            $error("header AW %0d cycles after the last done, limit %0d", waiting + 1, limit);
          armed <= 0;
          waiting <= -1;
        end
      end
    end
  end

  final begin
    $display("HEADER slices %0d worst %0d cycles limit %0d", slices, worst, limit);
  end

endmodule

bind gisors_cabac header_latency #(.TILES(cabac_pkg::TILES)) u_header_latency (
  .clk(core_clk),
  .rst_n(core_rst_sync_n),
  .tile_done(tile_ctl_done),
  .slice_mask(slice_mask),
  .slice_start(slice_start),
  .awvalid(m_axi_awvalid),
  .awid(m_axi_awid)
);
