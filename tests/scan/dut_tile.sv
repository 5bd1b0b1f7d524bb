// The tile in shift, functional inputs held low
module scan_dut #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic              ready
);

  assign ready = 1'b1;

  cabac_tile u_tile (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ctl_start(1'b0),
    .ctl_busy(),
    .ctl_done(),
    .ctl_error(),
    .ctl_length(),
    .ctx_init_valid(1'b0),
    .ctx_init_addr('0),
    .ctx_init_data('0),
    .syn_valid(1'b0),
    .syn_data('0),
    .syn_ready(),
    .sub_ready(1'b0),
    .sub_valid(),
    .sub_last(),
    .sub_bytes(),
    .sub_data()
  );

endmodule
