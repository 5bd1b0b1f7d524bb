// Merger and AXI4 writer against tile models, a prefix store and an AXI4 slave memory
`timescale 1ns / 1ps

module tb_merger;
  import cabac_pkg::*;

  localparam longint WINDOW_REGION = 64'h10_0000_0000;
  localparam longint HEADER_REGION = 64'h20_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // Slice parameters
  logic slice_start = 1'b0;
  logic [TILES-1:0] slice_mask = '0;
  logic [39:9] hdr_base = '0;
  logic [11:0] prefix_bits = '0;
  logic [TILES-1:0][39:4] win_base = '0;
  logic [TILES-1:0][23:0] win_size = '0;

  // Tile side
  logic [TILES-1:0] sub_valid = '0;
  logic [TILES-1:0][63:0] sub_data = '0;
  logic [TILES-1:0] sub_last = '0;
  logic [TILES-1:0][3:0] sub_bytes = '0;
  logic [TILES-1:0] sub_ready;
  logic [TILES-1:0] tile_done = '0;
  logic [TILES-1:0][LENGTH_BITS-1:0] tile_length = '0;

  // Prefix store
  logic [5:0] prefix_index;
  logic [31:0] prefix_word = '0;
  logic [31:0] prefix_store [64];

  // Status
  logic slice_done;
  logic overflow;
  logic length_mismatch;
  logic axi_error;
  logic [TILES-1:0][LENGTH_BITS-1:0] sub_length;
  logic [9:0] hdr_length;
  logic busy;
  logic axi_idle;

  // Merger to writer
  logic wr_beat_valid;
  logic [127:0] wr_beat_data;
  logic [15:0] wr_beat_strb;
  logic wr_beat_ready;
  logic wr_desc_valid;
  logic [39:4] wr_desc_addr;
  logic [3:0] wr_desc_len;
  logic [2:0] wr_desc_tile;
  logic wr_desc_ready;
  logic wr_hdr_start;
  logic [39:9] wr_hdr_addr;
  logic wr_hdr_valid;
  logic [127:0] wr_hdr_data;
  logic [15:0] wr_hdr_strb;
  logic wr_hdr_ready;
  logic wr_error;
  logic wr_idle;
  logic wr_empty;

  // AXI4
  logic [3:0] awid;
  logic [39:0] awaddr;
  logic [7:0] awlen;
  logic [2:0] awsize;
  logic [1:0] awburst;
  logic [3:0] awcache;
  logic [2:0] awprot;
  logic awvalid;
  logic awready_random = 1'b0;
  logic awready;
  bit aw_waits_for_w = 1'b0;

  // A slave may wait for WVALID before it asserts AWREADY (AMBA AXI4, write transaction dependencies)
  assign awready = awready_random && (!aw_waits_for_w || wvalid);
  logic [127:0] wdata;
  logic [15:0] wstrb;
  logic wlast;
  logic wvalid;
  logic wready = 1'b0;
  logic [3:0] bid = '0;
  logic [1:0] bresp = '0;
  logic bvalid = 1'b0;
  logic bready;

  top_merger dut_merger (.*);

  top_axi_writer dut_writer (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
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
    .wr_empty(wr_empty),
    .m_axi_awid(awid),
    .m_axi_awaddr(awaddr),
    .m_axi_awlen(awlen),
    .m_axi_awsize(awsize),
    .m_axi_awburst(awburst),
    .m_axi_awcache(awcache),
    .m_axi_awprot(awprot),
    .m_axi_awvalid(awvalid),
    .m_axi_awready(awready),
    .m_axi_wdata(wdata),
    .m_axi_wstrb(wstrb),
    .m_axi_wlast(wlast),
    .m_axi_wvalid(wvalid),
    .m_axi_wready(wready),
    .m_axi_bid(bid),
    .m_axi_bresp(bresp),
    .m_axi_bvalid(bvalid),
    .m_axi_bready(bready)
  );

  // Test settings
  string test_name = "basic";
  int errors = 0;
  int zero_percent = 10;
  int max_bytes = 600;
  int ready_percent = 70;
  int produce_percent = 30;
  int min_bytes = 1;
  bit full_rate = 1'b0;
  int error_burst = -1;
  bit fail_on_purpose = 1'b0;

  // Golden model
  function automatic void emulation_prevention(input byte unsigned raw[$], output byte unsigned out[$]);
    int zeros = 0;
    out = {};
    foreach (raw[i]) begin
      if (zeros >= 2 && raw[i] <= 3) begin
        out.push_back(8'h03);
        zeros = 0;
      end
      out.push_back(raw[i]);
      zeros = (raw[i] == 0) ? zeros + 1 : 0;
    end
  endfunction

  function automatic void slice_header(input int bits_in_prefix, input int lengths[TILES],
                                       input logic [TILES-1:0] mask, output byte unsigned out[$]);
    bit bits[$];
    byte unsigned raw[$];
    int active[$];
    bit [10:0] entry_len = 11'b00000100000;
    for (int i = 0; i < bits_in_prefix; i++) begin
      bits.push_back(prefix_store[i / 32][8 * ((i / 8) % 4) + 7 - (i % 8)]);
    end
    for (int k = 0; k < TILES; k++) begin
      if (mask[k]) begin
        active.push_back(k);
      end
    end
    // H.266 slice_header: sh_entry_offset_len_minus1 only when NumEntryPoints is above zero
    if (active.size() > 1) begin
      for (int i = 10; i >= 0; i--) begin
        bits.push_back(entry_len[i]);
      end
    end
    for (int a = 0; a < active.size() - 1; a++) begin
      bit [31:0] value = 32'(lengths[active[a]] - 1);
      for (int i = 31; i >= 0; i--) begin
        bits.push_back(value[i]);
      end
    end
    bits.push_back(1'b1);
    while (bits.size() % 8 != 0) begin
      bits.push_back(1'b0);
    end
    for (int i = 0; i < bits.size(); i += 8) begin
      byte unsigned value = 0;
      for (int j = 0; j < 8; j++) begin
        value = {value[6:0], bits[i + j]};
      end
      raw.push_back(value);
    end
    emulation_prevention(raw, out);
  endfunction

  // Tile models
  byte unsigned raw_stream [TILES][$];
  byte unsigned ep_stream [TILES][$];
  int total_words [TILES];
  int available [TILES];
  int read_words [TILES];
  bit producing [TILES];
  int wrong_length_tile = -1;

  function automatic byte unsigned random_byte();
    int pick = $urandom_range(99);
    if (pick < zero_percent) begin
      return 8'h00;
    end
    if (pick < zero_percent + 10) begin
      return 8'($urandom_range(3));
    end
    return 8'($urandom);
  endfunction

  function automatic logic [63:0] word_of(int k, int w);
    logic [63:0] word = '0;
    for (int i = 0; i < 8; i++) begin
      if (8 * w + i < raw_stream[k].size()) begin
        word[63 - 8 * i -: 8] = raw_stream[k][8 * w + i];
      end
    end
    return word;
  endfunction

  always @(posedge clk) begin
    tile_done <= '0;
    if (!rst_n) begin
      sub_valid <= '0;
      for (int k = 0; k < TILES; k++) begin
        producing[k] = 1'b0;
      end
    end else begin
      for (int k = 0; k < TILES; k++) begin
        bit taken;
        taken = sub_valid[k] && sub_ready[k];
        if (producing[k] && available[k] < total_words[k] && $urandom_range(99) < produce_percent) begin
          available[k]++;
          if (available[k] == total_words[k]) begin
            tile_done[k] <= 1'b1;
          end
        end
        if (taken) begin
          read_words[k]++;
        end
        if (!producing[k]) begin
          sub_valid[k] <= 1'b0;
        end else if (!sub_valid[k] || taken) begin
          if (producing[k] && read_words[k] < available[k] && (full_rate || $urandom_range(7) != 0)) begin
            sub_valid[k] <= 1'b1;
            sub_data[k] <= word_of(k, read_words[k]);
            sub_last[k] <= read_words[k] == total_words[k] - 1;
            sub_bytes[k] <= (read_words[k] == total_words[k] - 1)
                          ? 4'(raw_stream[k].size() - 8 * read_words[k]) : 4'd8;
          end else begin
            sub_valid[k] <= 1'b0;
          end
        end
      end
    end
  end

  // Prefix store, read one cycle after the index
  always @(posedge clk) begin
    prefix_word <= prefix_store[prefix_index];
  end

  // AXI4 slave memory
  typedef struct {
    longint addr;
    int beats;
    int id;
    int done;
    bit old;
  } burst_t;

  byte unsigned memory [longint];
  burst_t aw_queue[$];
  int b_queue[$];
  int aw_accepted = 0;
  int old_limit = 0;
  int bursts_checked = 0;
  int b_sent = 0;
  int header_aw_seen = 0;

  function automatic bit inside_window(longint addr, int k);
    longint base = longint'(win_base[k]) << 4;
    return addr >= base && addr < base + longint'(win_size[k]);
  endfunction

  // Bursts that the NoC dropped in a reset: {first byte, byte after the last}
  longint dropped_from[$];
  longint dropped_to[$];

  always @(posedge clk) begin
    if (!axi_rst_n) begin
      // The NoC's own reset: every burst and response outstanding is dropped, the valids fall
      foreach (aw_queue[i]) begin
        dropped_from.push_back(aw_queue[i].addr);
        dropped_to.push_back(aw_queue[i].addr + 16 * aw_queue[i].beats);
      end
      // An AW on the bus, not taken, is dropped too
      if (awvalid) begin
        dropped_from.push_back(longint'(awaddr));
        dropped_to.push_back(longint'(awaddr) + 16 * (int'(awlen) + 1));
      end
      aw_queue.delete();
      b_queue.delete();
      awready_random <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      awready_random <= $urandom_range(99) < ready_percent;

      if (awvalid && awready) begin
        burst_t burst;
        burst.addr = longint'(awaddr);
        burst.beats = int'(awlen) + 1;
        burst.id = int'(awid);
        burst.done = 0;
        burst.old = aw_accepted < old_limit;
        if (awsize != 3'd4 || awburst != 2'b01 || awcache != 4'b0011 || awprot != 3'b000) begin
          $error("AW attributes wrong: size %0d burst %0d cache %0d prot %0d", awsize, awburst, awcache, awprot);
          errors++;
        end
        if (awid == 4'd8) begin
          header_aw_seen++;
          if (awlen != 8'd31 || awaddr != {hdr_base, 9'd0}) begin
            $error("header AW wrong: len %0d addr %h", awlen, awaddr);
            errors++;
          end
        end else begin
          if (awid > 4'd7 || awlen > 8'd15 || (awaddr[11:0] + 16 * burst.beats) > 4096 || awaddr[3:0] != 0) begin
            $error("substream AW wrong: id %0d len %0d addr %h", awid, awlen, awaddr);
            errors++;
          end else if (!burst.old && !inside_window(burst.addr, awid)) begin
            $error("AW outside the window of tile %0d: %h", awid, awaddr);
            errors++;
          end
        end
        if ($test$plusargs("trace")) begin
          $display("%t AW id %0d addr %h len %0d", $time, awid, awaddr, awlen);
        end
        aw_queue.push_back(burst);
        aw_accepted++;
      end

      if (wvalid && wready) begin
        if (aw_queue.size() == 0) begin
          $error("W beat without AW");
          errors++;
        end else begin
          burst_t burst;
          longint addr;
          burst = aw_queue[0];
          addr = burst.addr + 16 * burst.done;
          for (int b = 0; b < 16; b++) begin
            if (wstrb[b] && !burst.old) begin
              if (memory.exists(addr + b)) begin
                $error("byte %h written twice", addr + b);
                errors++;
              end
              memory[addr + b] = wdata[8 * b +: 8];
            end
          end
          burst.done++;
          if (wlast != (burst.done == burst.beats)) begin
            $error("wlast %0d at beat %0d of %0d", wlast, burst.done, burst.beats);
            errors++;
          end
          if (burst.done == burst.beats) begin
            void'(aw_queue.pop_front());
            b_queue.push_back(burst.id);
            bursts_checked++;
          end else begin
            aw_queue[0] = burst;
          end
        end
      end

      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && b_queue.size() > 0 && $urandom_range(99) < ready_percent) begin
        bvalid <= 1'b1;
        bid <= 4'(b_queue.pop_front());
        bresp <= (b_sent == error_burst) ? 2'b10 : 2'b00;
        b_sent++;
      end
      // W beats are taken once their burst's AW has been
      wready <= aw_queue.size() > 0 && $urandom_range(99) < ready_percent;
    end
  end

  // Events seen
  int overflow_events = 0;
  int mismatch_events = 0;
  int error_events = 0;
  int done_events = 0;
  int header_late = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      overflow_events += int'(overflow);
      mismatch_events += int'(length_mismatch);
      error_events += int'(axi_error);
      done_events += int'(slice_done);
    end
  end

  // Header AW timing, from the last done seen at the ports; not while the
  // writer still completes bursts issued before a core reset
  logic [TILES-1:0] done_so_far = '0;
  int header_wait = -1;
  always @(posedge clk) begin
    if (slice_start || !axi_rst_n) begin
      done_so_far <= slice_start ? '0 : done_so_far | tile_done;
      header_wait <= -1;
    end else if (rst_n && slice_mask != 0) begin
      done_so_far <= done_so_far | tile_done;
      if (((done_so_far | tile_done) & slice_mask) == slice_mask && (done_so_far & slice_mask) != slice_mask) begin
        header_wait <= (awvalid || dut_writer.purge) ? -1 : 0;
      end else if (header_wait >= 0) begin
        if (awvalid && awid == 4'd8) begin
          header_wait <= -1;
        end else if (header_wait == 10) begin
          $error("header AW not issued within 10 cycles of the last done");
          errors++;
          header_wait <= -1;
        end else begin
          header_wait <= header_wait + 1;
        end
      end
    end
  end

  // Read and write rates
  longint cycle = 0;
  int words_taken = 0;
  longint first_read = -1;
  longint last_read = -1;
  int beats_written = 0;
  longint first_beat = -1;
  longint last_beat = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (|(sub_valid & sub_ready)) begin
        words_taken += $countones(sub_valid & sub_ready);
        if (first_read < 0) begin
          first_read = cycle;
        end
        last_read = cycle;
      end
      if (wvalid && wready && awid != 4'd8) begin
        beats_written++;
        if (first_beat < 0) begin
          first_beat = cycle;
        end
        last_beat = cycle;
      end
    end
  end

  // Slice set-up
  task automatic setup_slice(input logic [TILES-1:0] mask, input int bits_in_prefix, input bit tight_windows);
    longint header_addr;
    for (int k = 0; k < TILES; k++) begin
      producing[k] = 1'b0;
    end
    @(posedge clk);
    slice_mask = mask;
    prefix_bits = 12'(bits_in_prefix);
    for (int i = 0; i < 64; i++) begin
      prefix_store[i] = {random_byte(), random_byte(), random_byte(), random_byte()};
    end
    header_addr = HEADER_REGION + 512 * longint'($urandom_range(1000));
    hdr_base = header_addr[39:9];
    for (int k = 0; k < TILES; k++) begin
      int length;
      longint base;
      raw_stream[k] = {};
      length = $urandom_range(max_bytes, min_bytes);
      for (int i = 0; i < length - 1; i++) begin
        raw_stream[k].push_back(random_byte());
      end
      raw_stream[k].push_back(8'($urandom_range(255, 1)));
      emulation_prevention(raw_stream[k], ep_stream[k]);
      total_words[k] = (length + 7) / 8;
      available[k] = 0;
      read_words[k] = 0;
      base = WINDOW_REGION + 64'h10_0000 * k + 16 * longint'($urandom_range(4095));
      win_base[k] = base[39:4];
      if (tight_windows && $urandom_range(1) == 1) begin
        win_size[k] = 24'($urandom_range(ep_stream[k].size() - 1, 1));
      end else begin
        win_size[k] = 24'(ep_stream[k].size() + $urandom_range(64));
      end
      tile_length[k] = 24'(ep_stream[k].size());
      if (k == wrong_length_tile) begin
        tile_length[k] = tile_length[k] + 24'd1;
      end
    end
  endtask

  task automatic start_slice();
    @(posedge clk);
    slice_start <= 1'b1;
    @(posedge clk);
    slice_start <= 1'b0;
    for (int k = 0; k < TILES; k++) begin
      producing[k] = slice_mask[k];
    end
  endtask

  task automatic wait_slice_done(input int limit);
    int cycles = 0;
    while (!slice_done && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (!slice_done) begin
      $error("slice_done not seen after %0d cycles", limit);
      errors++;
    end
    @(posedge clk);
  endtask

  // Compare memory with the golden model
  task automatic check_slice();
    byte unsigned header[$];
    int lengths [TILES];
    longint header_addr = longint'(hdr_base) << 9;
    int expected_bytes = 0;
    bit expect_overflow = 1'b0;
    for (int k = 0; k < TILES; k++) begin
      lengths[k] = ep_stream[k].size();
    end
    slice_header(int'(prefix_bits), lengths, slice_mask, header);
    if (fail_on_purpose) begin
      header[0] = header[0] ^ 8'h01;
    end
    if (hdr_length != 10'(header.size())) begin
      $error("hdr_length %0d, expected %0d", hdr_length, header.size());
      errors++;
    end
    foreach (header[i]) begin
      if (!memory.exists(header_addr + i) || memory[header_addr + i] != header[i]) begin
        $error("header byte %0d wrong", i);
        errors++;
        break;
      end
    end
    expected_bytes += header.size();
    for (int k = 0; k < TILES; k++) begin
      if (slice_mask[k]) begin
        longint base = longint'(win_base[k]) << 4;
        int written = (lengths[k] < int'(win_size[k])) ? lengths[k] : int'(win_size[k]);
        expect_overflow |= lengths[k] > int'(win_size[k]);
        if (sub_length[k] != 24'(lengths[k])) begin
          $error("tile %0d: sub_length %0d, expected %0d", k, sub_length[k], lengths[k]);
          errors++;
        end
        for (int i = 0; i < written; i++) begin
          if (!memory.exists(base + i) || memory[base + i] != ep_stream[k][i]) begin
            $error("tile %0d: byte %0d of %0d wrong", k, i, lengths[k]);
            if ($test$plusargs("trace")) begin
              for (int j = 0; j < 24 && j < lengths[k]; j++) begin
                $display("  %0d: got %h expected %h raw %h", j, memory.exists(base + j) ? memory[base + j] : 8'hxx,
                         ep_stream[k][j], raw_stream[k][j]);
              end
            end
            errors++;
            break;
          end
        end
        expected_bytes += written;
      end
    end
    if (memory.num() != expected_bytes) begin
      $error("%0d bytes written, expected %0d", memory.num(), expected_bytes);
      errors++;
    end
    if ((overflow_events != 0) != expect_overflow) begin
      $error("overflow events %0d, expected %0d", overflow_events, expect_overflow);
      errors++;
    end
    if ((mismatch_events != 0) != (wrong_length_tile >= 0 && slice_mask[wrong_length_tile])) begin
      $error("length_mismatch events %0d", mismatch_events);
      errors++;
    end
    if (header_aw_seen != 1) begin
      $error("%0d header AWs", header_aw_seen);
      errors++;
    end
  endtask

  task automatic clear_slice_record();
    memory.delete();
    overflow_events = 0;
    mismatch_events = 0;
    error_events = 0;
    done_events = 0;
    header_aw_seen = 0;
  endtask

  function automatic bit in_dropped(longint addr);
    foreach (dropped_from[i]) begin
      if (addr >= dropped_from[i] && addr < dropped_to[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // After an AXI4 reset in mid-slice: every byte written is the right byte at its address, every byte
  // missing lies in a burst that the NoC dropped, the lengths are right, and nothing is left outstanding
  task automatic check_slice_after_noc_reset();
    byte unsigned header[$];
    int lengths [TILES];
    longint header_addr = longint'(hdr_base) << 9;
    int missing = 0;
    int present = 0;
    for (int k = 0; k < TILES; k++) begin
      lengths[k] = ep_stream[k].size();
    end
    slice_header(int'(prefix_bits), lengths, slice_mask, header);
    if (hdr_length != 10'(header.size())) begin
      $error("hdr_length %0d, expected %0d", hdr_length, header.size());
      errors++;
    end
    foreach (header[i]) begin
      if (!memory.exists(header_addr + i)) begin
        missing++;
        if (!in_dropped(header_addr + i)) begin
          $error("header byte %0d missing, and no dropped burst covers it", i);
          errors++;
          break;
        end
      end else if (memory[header_addr + i] != header[i]) begin
        $error("header byte %0d wrong", i);
        errors++;
        break;
      end else begin
        present++;
      end
    end
    for (int k = 0; k < TILES; k++) begin
      if (slice_mask[k]) begin
        longint base = longint'(win_base[k]) << 4;
        if (sub_length[k] != 24'(lengths[k])) begin
          $error("tile %0d: sub_length %0d, expected %0d", k, sub_length[k], lengths[k]);
          errors++;
        end
        for (int i = 0; i < lengths[k]; i++) begin
          if (!memory.exists(base + i)) begin
            missing++;
            if (!in_dropped(base + i)) begin
              $error("tile %0d: byte %0d of %0d missing, and no dropped burst covers it", k, i, lengths[k]);
              errors++;
              break;
            end
          end else if (memory[base + i] != ep_stream[k][i]) begin
            $error("tile %0d: byte %0d of %0d wrong", k, i, lengths[k]);
            errors++;
            break;
          end else begin
            present++;
          end
        end
      end
    end
    if (memory.num() != present) begin
      $error("%0d bytes written, %0d of them where the slice's bytes belong", memory.num(), present);
      errors++;
    end
    if (aw_queue.size() != 0 || b_queue.size() != 0) begin
      $error("slice_done with %0d bursts and %0d responses outstanding", aw_queue.size(), b_queue.size());
      errors++;
    end
    if (header_aw_seen > 1) begin
      $error("%0d header AWs", header_aw_seen);
      errors++;
    end
    $display("after the AXI4 reset: %0d bytes written, %0d lost in %0d dropped bursts", present, missing,
             dropped_from.size());
  endtask

  task automatic run_slice(input logic [TILES-1:0] mask, input int bits_in_prefix, input bit tight_windows);
    setup_slice(mask, bits_in_prefix, tight_windows);
    clear_slice_record();
    start_slice();
    wait_slice_done(200000);
    check_slice();
    $display("slice mask %02h prefix %0d bits: header %0d bytes, %0d bursts so far", mask, bits_in_prefix,
             hdr_length, bursts_checked);
  endtask

  function automatic logic [TILES-1:0] random_mask();
    logic [TILES-1:0] mask;
    do begin
      mask = 8'($urandom);
    end while (mask == '0);
    return mask;
  endfunction

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    fail_on_purpose = $test$plusargs("fail_on_purpose");
    void'($urandom(seed));
    $display("BYPASS_LANES %0d", BYPASS_LANES);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    case (test_name)
      "basic": begin
        run_slice(8'h01, 0, 1'b0);
        run_slice(8'hFF, 37, 1'b0);
        repeat (4) run_slice(random_mask(), $urandom_range(2048), 1'b0);
      end
      "zeros": begin
        zero_percent = 85;
        repeat (4) run_slice(random_mask(), $urandom_range(300), 1'b0);
        produce_percent = 100;
        ready_percent = 100;
        repeat (2) run_slice(8'hFF, $urandom_range(300), 1'b0);
      end
      "overflow": begin
        repeat (4) run_slice(random_mask(), $urandom_range(64), 1'b1);
        wrong_length_tile = 3;
        run_slice(8'h0F, 5, 1'b0);
        wrong_length_tile = -1;
      end
      "prefix": begin
        zero_percent = 60;
        run_slice(8'hA5, 2048, 1'b0);
        run_slice(8'h80, 2047, 1'b0);
        run_slice(8'hFF, 2048, 1'b0);
      end
      "stalls": begin
        ready_percent = 20;
        produce_percent = 80;
        repeat (3) run_slice(random_mask(), $urandom_range(2048), 1'b0);
      end
      "throughput": begin
        // Every tile presents a word each cycle and the AXI4 side never stalls
        automatic real read_rate;
        automatic real write_rate;
        automatic real needed = (BYPASS_LANES > 6) ? 1.85 : 0.8;
        zero_percent = 0;
        min_bytes = 6000;
        max_bytes = 6000;
        produce_percent = 100;
        ready_percent = 100;
        full_rate = 1'b1;
        setup_slice(8'hFF, 64, 1'b0);
        clear_slice_record();
        words_taken = 0;
        first_read = -1;
        beats_written = 0;
        first_beat = -1;
        start_slice();
        wait_slice_done(200000);
        check_slice();
        read_rate = real'(words_taken) / real'(last_read - first_read + 1);
        write_rate = real'(beats_written) / real'(last_beat - first_beat + 1);
        $display("throughput: %0d words read in %0d cycles, %.3f words a cycle; %0d beats written in %0d cycles, %.3f beats a cycle",
                 words_taken, last_read - first_read + 1, read_rate, beats_written, last_beat - first_beat + 1, write_rate);
        if (read_rate < needed) begin
          $error("read rate %.3f words a cycle, below %.2f", read_rate, needed);
          errors++;
        end
      end
      "axi_error": begin
        error_burst = 3;
        setup_slice(8'hFF, 40, 1'b0);
        clear_slice_record();
        start_slice();
        wait_slice_done(200000);
        if (error_events != 1) begin
          $error("axi_error events %0d, expected 1", error_events);
          errors++;
        end
        error_burst = -1;
      end
      "reset": begin
        for (int round = 0; round < 3; round++) begin
          setup_slice(8'hFF, 100, 1'b0);
          clear_slice_record();
          produce_percent = 100;
          ready_percent = 30;
          start_slice();
          repeat ($urandom_range(400, 60)) @(posedge clk);
          if (!awvalid && !wvalid) begin
            @(posedge clk iff (wvalid));
          end
          old_limit = aw_accepted + int'(awvalid);
          rst_n <= 1'b0;
          repeat (4) @(posedge clk);
          rst_n <= 1'b1;
          repeat (2) @(posedge clk);
          for (int i = 0; i < aw_queue.size(); i++) begin
            aw_queue[i].old = 1'b1;
          end
          run_slice(random_mask(), $urandom_range(2048), 1'b0);
        end
      end
      "one_tile": begin
        // No entry point: the stop bit follows the prefix (0x80 and one byte with no prefix)
        run_slice(8'h01, 0, 1'b0);
        if (hdr_length != 10'd1 || memory[longint'(hdr_base) << 9] != 8'h80) begin
          $error("one-tile header with no prefix: %0d bytes, first %h; expected 1 byte 80", hdr_length,
                 memory[longint'(hdr_base) << 9]);
          errors++;
        end
        run_slice(8'h08, 37, 1'b0);
        run_slice(8'h80, 2048, 1'b0);
        run_slice(8'h02, $urandom_range(2047), 1'b0);
      end
      "w_first": begin
        // The slave raises AWREADY only in cycles with WVALID high
        aw_waits_for_w = 1'b1;
        run_slice(8'h01, 0, 1'b0);
        run_slice(8'hFF, 37, 1'b0);
        ready_percent = 40;
        repeat (3) run_slice(random_mask(), $urandom_range(2048), 1'b0);
        aw_waits_for_w = 1'b0;
      end
      "axi_reset": begin
        // The AXI4 reset with the NoC's own, at a random moment of a slice on tiles 0 to 3 of 400 to 800
        // words each; the slice must go on and end, and only the dropped bursts' bytes be lost
        min_bytes = 3200;
        max_bytes = 6400;
        for (int round = 0; round < 12; round++) begin
          produce_percent = $urandom_range(100, 30);
          ready_percent = $urandom_range(100, 30);
          setup_slice(8'h0F, $urandom_range(300), 1'b0);
          clear_slice_record();
          dropped_from.delete();
          dropped_to.delete();
          start_slice();
          repeat ($urandom_range(2000, 100)) @(posedge clk);
          axi_rst_n <= 1'b0;
          repeat (6) @(posedge clk);
          axi_rst_n <= 1'b1;
          wait_slice_done(200000);
          check_slice_after_noc_reset();
        end
        min_bytes = 1;
        max_bytes = 600;
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    repeat (20) @(posedge clk);
    if (!axi_idle) begin
      $error("axi_idle low at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
