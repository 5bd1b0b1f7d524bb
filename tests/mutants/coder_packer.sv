// Proof boundary: the arithmetic coder and the bit packer, joined as in cabac_tile
module coder_packer
  import cabac_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    cs_valid,
  input  logic                    cs_ctx,
  input  logic                    cs_bin,
  input  logic                    cs_mps,
  input  logic [63:0]             cs_lps,
  input  logic [3:0]              cs_byp_count,
  input  logic [BYPASS_LANES-1:0] cs_byp_bins,
  input  logic                    cs_term,
  input  logic                    cs_term_bin,
  output logic                    advance_next,
  output logic                    pk_valid,
  input  logic                    pk_ready,
  output logic [63:0]             pk_data,
  output logic [3:0]              pk_count,
  output logic                    pk_last
);

  logic        ac_valid;
  logic [15:0] ac_bits;
  logic [4:0]  ac_count;
  logic        ac_last;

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
    .ac_bits(ac_bits),
    .ac_count(ac_count),
    .ac_last(ac_last)
  );

  tile_bit_packer u_bit_packer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .ac_valid(ac_valid),
    .ac_bits(ac_bits),
    .ac_count(ac_count),
    .ac_last(ac_last),
    .advance_next(advance_next),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_data(pk_data),
    .pk_count(pk_count),
    .pk_last(pk_last)
  );

endmodule
