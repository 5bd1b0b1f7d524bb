// Proof boundary: the arithmetic coder with each output word cleared while its valid is low. The bit packer
// takes ac_bits, ac_count and ac_last only with ac_valid (proved by the packer's own masked boundary), so a
// coder whose masked outputs agree gives the same tile.
module coder_masked
  import cabac_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    advance_next,
  input  logic                    cs_valid,
  input  logic                    cs_ctx,
  input  logic                    cs_bin,
  input  logic                    cs_mps,
  input  logic [63:0]             cs_lps,
  input  logic [3:0]              cs_byp_count,
  input  logic [BYPASS_LANES-1:0] cs_byp_bins,
  input  logic                    cs_term,
  input  logic                    cs_term_bin,
  output logic                    ac_valid,
  output logic [15:0]             ac_bits,
  output logic [4:0]              ac_count,
  output logic                    ac_last
);

  logic [15:0] bits;
  logic [4:0]  count;
  logic        last;

  tile_arith_coder u_arith_coder (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .advance_next(advance_next),
    .cs_valid(cs_valid),
    .cs_ctx(cs_ctx),
    .cs_bin(cs_bin),
    .cs_mps(cs_mps),
    .cs_lps(cs_lps),
    .cs_byp_count(cs_byp_count),
    .cs_byp_bins(cs_byp_bins),
    .cs_term(cs_term),
    .cs_term_bin(cs_term_bin),
    .ac_valid(ac_valid),
    .ac_bits(bits),
    .ac_count(count),
    .ac_last(last)
  );

  assign ac_bits = bits & {16{ac_valid}};
  assign ac_count = count & {5{ac_valid}};
  assign ac_last = last & ac_valid;

endmodule
