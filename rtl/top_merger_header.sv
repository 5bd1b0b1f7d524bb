// Slice header builder. We form the header bit stream 32 bits at a time, from
// the prefix store and then from the entry point offsets funnel-shifted by the
// prefix length, and pass it a byte a cycle through emulation prevention into
// 16-byte beats. Every header hands over exactly 32 beats, so the ones past its
// end carry no strobes. A slice of one tile has no entry point, so its tail is
// the stop bit alone (H.266 slice_header: the entry point syntax is sent only
// when NumEntryPoints is above zero).
module top_merger_header
  import cabac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [11:0] prefix_bits,
  input  logic [TILES-1:0] slice_mask,
  input  logic [TILES-1:0][LENGTH_BITS-1:0] tile_length,

  output logic [5:0] prefix_index,
  input  logic [31:0] prefix_word,

  output logic beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0] beat_strb,
  input  logic beat_ready,

  output logic [9:0] hdr_length
);

  // sh_entry_offset_len_minus1 = 31 as ue(v)
  localparam logic [10:0] ENTRY_OFFSET_LEN = 11'b00000100000;
  // The stop bit in the place of that code, for a slice of one tile
  localparam logic [10:0] STOP_ONLY = 11'b10000000000;
  localparam logic [5:0] HEADER_BEATS = 6'd32;

  typedef enum logic [1:0] {
    FETCH,
    WAIT,
    BUILD
  } phase_t;

  // Sizes of this header
  logic [3:0] active_tiles;
  logic single_tile;
  logic [11:0] header_bits;
  logic [6:0] prefix_words;
  logic [4:0] shift;
  logic [8:0] byte_total;
  logic [6:0] word_total;

  always_comb begin
    active_tiles = '0;
    for (int k = 0; k < TILES; k++) begin
      active_tiles = active_tiles + 4'(slice_mask[k]);
    end
    single_tile = active_tiles == 4'd1;
    // The prefix, then the 11-bit length code and 32 bits a further tile, then the stop bit
    header_bits = single_tile ? prefix_bits + 12'd1 : prefix_bits + 12'd12 + {3'd0, active_tiles - 4'd1, 5'd0};
  end

  // Entry point values in tile order, then the stop bit
  logic [TILES-1:0] remaining;
  logic [2:0] entry_tile;
  logic [31:0] entry_value;

  always_comb begin
    entry_tile = '0;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (remaining[k]) begin
        entry_tile = 3'(k);
      end
    end
    if (remaining == '0) begin
      entry_value = '0;
    end else if ((remaining & (remaining - TILES'(1))) == '0) begin
      entry_value = 32'h8000_0000;
    end else begin
      entry_value = 32'(tile_length[entry_tile]) - 32'd1;
    end
  end

  // Word producer
  logic producing;
  phase_t phase;
  logic [6:0] word_index;
  logic [10:0] entry_low;
  logic [31:0] tail_previous;
  logic [31:0] tail_current;
  logic [31:0] next_word;
  logic next_valid;
  logic next_taken;
  logic [31:0] prefix_stream;
  logic [31:0] funnel;
  logic [31:0] head;
  logic in_tail;

  assign in_tail = word_index >= prefix_words;
  assign prefix_stream = {prefix_word[7:0], prefix_word[15:8], prefix_word[23:16], prefix_word[31:24]};
  assign funnel = 32'({tail_previous, tail_current} >> shift);
  assign head = (word_index == prefix_words) ? prefix_stream & ~(32'hFFFF_FFFF >> shift) : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      producing <= 1'b0;
      phase <= FETCH;
      word_index <= '0;
      prefix_index <= '0;
      remaining <= '0;
      entry_low <= ENTRY_OFFSET_LEN;
      tail_previous <= '0;
      tail_current <= '0;
      next_valid <= 1'b0;
      prefix_words <= '0;
      shift <= '0;
      byte_total <= '0;
      word_total <= '0;
    end else if (start) begin
      producing <= 1'b1;
      phase <= FETCH;
      word_index <= '0;
      remaining <= single_tile ? '0 : slice_mask;
      entry_low <= single_tile ? STOP_ONLY : ENTRY_OFFSET_LEN;
      tail_previous <= '0;
      next_valid <= 1'b0;
      prefix_words <= prefix_bits[11:5];
      shift <= prefix_bits[4:0];
      byte_total <= 9'((header_bits + 12'd7) >> 3);
      word_total <= 7'((header_bits + 12'd31) >> 5);
    end else begin
      if (next_taken) begin
        next_valid <= 1'b0;
      end
      case (phase)
        FETCH: begin
          if (producing && !next_valid) begin
            prefix_index <= word_index[5:0];
            if (in_tail) begin
              tail_current <= {entry_low, entry_value[31:11]};
              entry_low <= entry_value[10:0];
              remaining[entry_tile] <= 1'b0;
            end
            phase <= WAIT;
          end
        end
        WAIT: begin
          phase <= BUILD;
        end
        default: begin
          if (in_tail) begin
            next_word <= head | funnel;
            tail_previous <= tail_current;
          end else begin
            next_word <= prefix_stream;
          end
          next_valid <= 1'b1;
          word_index <= word_index + 7'd1;
          if (word_index + 7'd1 == word_total) begin
            producing <= 1'b0;
          end
          phase <= FETCH;
        end
      endcase
    end
  end

  // Byte serializer and emulation prevention, filling the beat in place
  logic [31:0] word_reg;
  logic [2:0] word_left;
  logic [8:0] bytes_done;
  logic [1:0] zero_run;
  logic [3:0] fill;
  logic [5:0] beats_made;
  logic emit;
  logic insert;
  logic [7:0] byte_in;
  logic bytes_finished;

  assign byte_in = word_reg[31:24];
  assign insert = zero_run == 2'd2 && byte_in <= 8'd3;
  assign emit = word_left != 3'd0 && !beat_valid;
  assign bytes_finished = bytes_done == byte_total && word_left == 3'd0;
  assign next_taken = word_left == 3'd0 && next_valid && bytes_done != byte_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_left <= '0;
      bytes_done <= '0;
      zero_run <= '0;
      fill <= '0;
      beats_made <= HEADER_BEATS;
      beat_valid <= 1'b0;
      beat_strb <= '0;
      hdr_length <= '0;
    end else if (start) begin
      word_left <= '0;
      bytes_done <= '0;
      zero_run <= '0;
      fill <= '0;
      beats_made <= '0;
      hdr_length <= '0;
    end else begin
      if (beat_ready) begin
        beat_valid <= 1'b0;
      end

      if (next_taken) begin
        word_reg <= next_word;
        word_left <= 3'd4;
      end

      if (emit) begin
        if (insert) begin
          zero_run <= 2'd0;
        end else begin
          word_reg <= word_reg << 8;
          word_left <= (bytes_done + 9'd1 == byte_total) ? 3'd0 : word_left - 3'd1;
          bytes_done <= bytes_done + 9'd1;
          if (byte_in == 8'd0) begin
            zero_run <= (zero_run == 2'd2) ? 2'd2 : zero_run + 2'd1;
          end else begin
            zero_run <= 2'd0;
          end
        end
        // Byte lane by a loop of constant selects: a part-select written with a
        // variable base reads back wrong in some simulators once synthesized.
        for (int b = 0; b < 16; b++) begin
          if (fill == 4'(b)) begin
            beat_data[8 * b +: 8] <= insert ? 8'h03 : byte_in;
          end
        end
        fill <= fill + 4'd1;
        hdr_length <= hdr_length + 10'd1;
        if (fill == 4'd15) begin
          beat_strb <= '1;
          beat_valid <= 1'b1;
          beats_made <= beats_made + 6'd1;
        end
      end else if (bytes_finished && beats_made != HEADER_BEATS && !beat_valid) begin
        for (int b = 0; b < 16; b++) begin
          beat_strb[b] <= 4'(b) < fill;
        end
        fill <= '0;
        beat_valid <= 1'b1;
        beats_made <= beats_made + 6'd1;
      end
    end
  end

endmodule
