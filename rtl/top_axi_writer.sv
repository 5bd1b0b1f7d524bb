// AXI4 write master. Closed substream bursts wait in a descriptor ring with
// their beats in a beat FIFO and are issued in order. The header burst takes
// the next free AW slot and its W beats follow those of bursts already issued.
// A core reset flushes queued work, and bursts already issued are completed with
// no strobes. The AXI4 reset (with the NoC's own) clears the channels and the
// outstanding count; the bursts issued before it are dropped, their beats taken
// from the merger and not sent, and the queued work goes on.
module top_axi_writer
  import cabac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  // Merger: substream beats and burst descriptors
  input  logic wr_beat_valid,
  input  logic [127:0] wr_beat_data,
  input  logic [15:0] wr_beat_strb,
  output logic wr_beat_ready,
  input  logic wr_desc_valid,
  input  logic [39:4] wr_desc_addr,
  input  logic [3:0] wr_desc_len,
  input  logic [2:0] wr_desc_tile,
  output logic wr_desc_ready,

  // Merger: header burst
  input  logic wr_hdr_start,
  input  logic [39:9] wr_hdr_addr,
  input  logic wr_hdr_valid,
  input  logic [127:0] wr_hdr_data,
  input  logic [15:0] wr_hdr_strb,
  output logic wr_hdr_ready,

  // Status to the merger
  output logic wr_error,
  output logic [5:0] wr_error_info,
  output logic wr_idle,
  output logic wr_empty,

  // AXI4 write master
  output logic [3:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready
);

  // With two read lanes the merger holds whole bursts and sends a burst's
  // descriptor ahead of its beats, so a short beat FIFO is enough here
  localparam int FIFO_DEPTH = (BYPASS_LANES > 6) ? 4 : 8;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);
  localparam int RING_DEPTH = 4;
  localparam logic [5:0] MAX_OUTSTANDING = 6'd30;
  localparam logic [3:0] HEADER_ID = 4'd8;
  localparam logic [7:0] HEADER_LEN = 8'd31;

  // Two read lanes fill the W channel, so one substream burst follows another
  // with no idle cycle between them
  localparam bit CHAIN_BURSTS = BYPASS_LANES > 6;

  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_bready = 1'b1;

  // Purge after a core reset. Both resets together, as at power-on, leave nothing to purge.
  logic purge;
  logic settled;

  always_ff @(posedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      purge <= 1'b0;
    end else if (!rst_n) begin
      purge <= 1'b1;
    end else if (settled) begin
      purge <= 1'b0;
    end
  end

  // Beat FIFO. It is filled by the merger, so only a core reset empties it.
  logic [127:0] fifo_data [FIFO_DEPTH];
  logic [15:0] fifo_strb [FIFO_DEPTH];
  logic [3:0] fifo_head;
  logic [3:0] fifo_tail;
  logic [3:0] fifo_count_next;
  logic fifo_pop;
  logic beat_push;

  assign beat_push = wr_beat_valid && wr_beat_ready;
  assign fifo_count_next = fifo_tail - fifo_head + 4'(beat_push) - 4'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      wr_beat_ready <= 1'b0;
    end else begin
      if (beat_push) begin
        fifo_tail <= fifo_tail + 4'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 4'd1;
      end
      wr_beat_ready <= !purge && fifo_count_next != 4'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      fifo_data[fifo_tail[FIFO_BITS-1:0]] <= wr_beat_data;
      fifo_strb[fifo_tail[FIFO_BITS-1:0]] <= wr_beat_strb;
    end
  end

  // Descriptor ring: push, AW and W pointers. Filled by the merger, so an AXI4
  // reset alone keeps it; a core reset drops the descriptors not yet issued.
  logic [39:4] ring_addr [RING_DEPTH];
  logic [3:0] ring_len [RING_DEPTH];
  logic [2:0] ring_tile [RING_DEPTH];
  logic [2:0] push_ptr;
  logic [2:0] aw_ptr;
  logic [2:0] w_ptr;
  logic [2:0] push_ptr_next;
  logic [2:0] w_ptr_next;
  logic desc_push;
  logic ring_issue;
  logic burst_done;

  assign desc_push = wr_desc_valid && wr_desc_ready;
  assign push_ptr_next = push_ptr + 3'(desc_push);
  assign w_ptr_next = w_ptr + 3'(burst_done);

  always_ff @(posedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      push_ptr <= '0;
      aw_ptr <= '0;
      w_ptr <= '0;
      wr_desc_ready <= 1'b0;
    end else begin
      if (!rst_n) begin
        push_ptr <= aw_ptr + 3'(ring_issue);
      end else begin
        push_ptr <= push_ptr_next;
      end
      if (ring_issue) begin
        aw_ptr <= aw_ptr + 3'd1;
      end
      w_ptr <= w_ptr_next;
      wr_desc_ready <= rst_n && !purge && (push_ptr_next - w_ptr_next) != 3'(RING_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      ring_addr[push_ptr[1:0]] <= wr_desc_addr;
      ring_len[push_ptr[1:0]] <= wr_desc_len;
      ring_tile[push_ptr[1:0]] <= wr_desc_tile;
    end
  end

  // Address channel. No AW leaves while the AXI4 reset is held.
  logic aw_free;
  logic hdr_pending;
  logic hdr_request;
  logic hdr_issue;
  logic [5:0] outstanding;
  logic b_done;

  assign aw_free = !m_axi_awvalid || m_axi_awready;
  assign hdr_request = (wr_hdr_start || hdr_pending) && rst_n && !purge;
  assign hdr_issue = aw_free && hdr_request && axi_rst_n;
  assign ring_issue = aw_free
                    && !hdr_request
                    && rst_n
                    && axi_rst_n
                    && !purge
                    && aw_ptr != push_ptr
                    && outstanding < MAX_OUTSTANDING;
  assign b_done = m_axi_bvalid && m_axi_bready;

  logic [5:0] outstanding_up;
  logic [5:0] outstanding_down;

  assign outstanding_up = outstanding + 6'd1;
  assign outstanding_down = outstanding - 6'd1;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_awid <= '0;
      m_axi_awaddr <= '0;
      m_axi_awlen <= '0;
      outstanding <= '0;
    end else begin
      if (hdr_issue) begin
        m_axi_awvalid <= 1'b1;
        m_axi_awid <= HEADER_ID;
        m_axi_awaddr <= {wr_hdr_addr, 9'd0};
        m_axi_awlen <= HEADER_LEN;
      end else if (ring_issue) begin
        m_axi_awvalid <= 1'b1;
        m_axi_awid <= {1'b0, ring_tile[aw_ptr[1:0]]};
        m_axi_awaddr <= {ring_addr[aw_ptr[1:0]], 4'd0};
        m_axi_awlen <= {4'd0, ring_len[aw_ptr[1:0]]};
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end

      // Both neighbours are formed ahead, so awready and bvalid only select
      if ((hdr_issue || ring_issue) && !b_done) begin
        outstanding <= outstanding_up;
      end else if (b_done && !(hdr_issue || ring_issue)) begin
        outstanding <= outstanding_down;
      end
    end
  end

  // The header request waits through an AXI4 reset; a core reset drops it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_pending <= 1'b0;
    end else if (hdr_issue) begin
      hdr_pending <= 1'b0;
    end else if (wr_hdr_start) begin
      hdr_pending <= 1'b1;
    end
  end

  // Burst records: the W side's own list of the bursts whose AW has been
  // issued, in AW order, with each one's kind and length. The W beats of a
  // burst do not wait for its AW to be accepted (AMBA AXI4, write transaction
  // dependencies). At most RING_DEPTH substream bursts and one header are listed.
  localparam int RECORDS = 8;
  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam int RW = RECORD_BITS + 1;

  logic rec_header [RECORDS];
  logic [4:0] rec_len [RECORDS];
  logic [RECORD_BITS:0] rec_head;
  logic [RECORD_BITS:0] rec_tail;
  logic [RECORD_BITS:0] rec_count_next;
  logic [RECORD_BITS:0] rec_second;
  logic rec_push;
  logic rec_pop;

  // Bursts issued before an AXI4 reset are dropped by the NoC: the W side
  // still takes their beats from the merger, in order, but sends none of them
  logic [RECORD_BITS:0] drop_count;
  logic head_dropped;

  assign rec_push = hdr_issue || ring_issue;
  assign rec_count_next = rec_tail - rec_head + RW'(rec_push) - RW'(rec_pop);
  assign rec_second = rec_head + RW'(1);
  assign head_dropped = !axi_rst_n || drop_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      rec_head <= '0;
      rec_tail <= '0;
      drop_count <= '0;
    end else begin
      if (rec_push) begin
        rec_tail <= rec_tail + RW'(1);
      end
      if (rec_pop) begin
        rec_head <= rec_head + RW'(1);
      end
      if (!axi_rst_n) begin
        drop_count <= rec_count_next;
      end else if (rec_pop && drop_count != '0) begin
        drop_count <= drop_count - RW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_push) begin
      rec_header[rec_tail[RECORD_BITS-1:0]] <= hdr_issue;
      rec_len[rec_tail[RECORD_BITS-1:0]] <= hdr_issue ? 5'(HEADER_LEN) : {1'b0, ring_len[aw_ptr[1:0]]};
    end
  end

  // Write channel, in AW order
  logic w_active;
  logic w_header;
  logic [4:0] w_left;
  logic w_free;
  logic w_go;
  logic beat_ready;
  logic beat_load;
  logic last_beat;

  assign w_free = !m_axi_wvalid || m_axi_wready;
  assign w_go = head_dropped || w_free;
  assign beat_ready = w_header ? wr_hdr_valid : fifo_head != fifo_tail;
  assign beat_load = w_active && w_go && (purge || beat_ready);
  assign fifo_pop = beat_load && !w_header && !purge;
  assign wr_hdr_ready = w_active && w_header && w_go && !purge;
  assign last_beat = beat_load && w_left == 5'd0;
  assign rec_pop = last_beat;
  assign burst_done = last_beat && !w_header;

  // Next substream burst, taken at the last beat of this one
  logic chain;

  assign chain = CHAIN_BURSTS
               && burst_done
               && rec_second != rec_tail
               && !rec_header[rec_second[RECORD_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      w_active <= 1'b0;
      w_header <= 1'b0;
      w_left <= '0;
    end else begin
      if (!w_active) begin
        if (rec_head != rec_tail) begin
          w_active <= 1'b1;
          w_header <= rec_header[rec_head[RECORD_BITS-1:0]];
          w_left <= rec_len[rec_head[RECORD_BITS-1:0]];
        end
      end else if (beat_load) begin
        w_left <= w_left - 5'd1;
        if (chain) begin
          w_left <= rec_len[rec_second[RECORD_BITS-1:0]];
        end else if (w_left == 5'd0) begin
          w_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
      m_axi_wstrb <= '0;
    end else begin
      if (beat_load && !head_dropped) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wlast <= w_left == 5'd0;
        if (purge) begin
          m_axi_wstrb <= '0;
        end else if (w_header) begin
          m_axi_wstrb <= wr_hdr_strb;
        end else begin
          m_axi_wstrb <= fifo_strb[fifo_head[FIFO_BITS-1:0]];
        end
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load && !head_dropped) begin
      if (purge) begin
        m_axi_wdata <= '0;
      end else if (w_header) begin
        m_axi_wdata <= wr_hdr_data;
      end else begin
        m_axi_wdata <= fifo_data[fifo_head[FIFO_BITS-1:0]];
      end
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      wr_error <= 1'b0;
    end else begin
      wr_error <= b_done && m_axi_bresp != 2'b00 && rst_n && !purge;
    end
  end

  // The response of the last cycle, which is the one that set wr_error
  always_ff @(posedge clk) begin
    wr_error_info <= {m_axi_bid, m_axi_bresp};
  end

  assign wr_idle = !m_axi_awvalid
                 && !m_axi_wvalid
                 && !w_active
                 && rec_head == rec_tail
                 && outstanding == 6'd0;
  assign settled = wr_idle;
  assign wr_empty = wr_idle
                  && !purge
                  && !hdr_pending
                  && push_ptr == aw_ptr
                  && fifo_head == fifo_tail;

  // The header AW must leave within 10 cycles of the last done when the AW
  // channel is idle. We check the stronger rule that it leaves in the next cycle.
  // Checks wait for a first reset, because the design may start in any state.
  // The flag feeds assertions alone, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!(axi_rst_n && rst_n)) begin
      reset_seen <= 1'b1;
    end
  end

  property header_aw_in_time;
    @(posedge clk) disable iff (!axi_rst_n || !rst_n || !reset_seen)
      wr_hdr_start && !m_axi_awvalid && !purge |=> m_axi_awvalid && m_axi_awid == HEADER_ID;
  endproperty
  assert property (header_aw_in_time)
    else $error("header AW later than 10 cycles after the last done");

  // The burst records never hold more than the ring's bursts and one header. They are
  // defined once both resets have been seen together, as at power-on.
  logic both_resets_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!axi_rst_n && !rst_n) begin
      both_resets_seen <= 1'b1;
    end
  end

  property records_bounded;
    @(posedge clk) disable iff (!both_resets_seen || (!rst_n && !axi_rst_n))
      (rec_tail - rec_head) <= RW'(RING_DEPTH + 1);
  endproperty
  assert property (records_bounded)
    else $error("more burst records than the ring's bursts and one header");

endmodule
