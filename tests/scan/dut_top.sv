// The top in shift, with a PMU that answers pmu_pwr_req, and functional inputs held low
module scan_dut #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic              ready
);

  localparam int ACK_CYCLES = 8;

  wire  pmu_pwr_req;
  logic pmu_pwr_ack = 1'b0;
  int   request_cycles = 0;

  // PMU
  // The rail is taken as up ACK_CYCLES cycles after the request is seen high, and goes down as soon as the
  // request is low or unknown. The testbench shifts only while ready is high.
  always @(posedge clk) begin
    if (pmu_pwr_req === 1'b1) begin
      if (request_cycles == ACK_CYCLES) pmu_pwr_ack <= 1'b1;
      else request_cycles <= request_cycles + 1;
    end else begin
      request_cycles <= 0;
      pmu_pwr_ack <= 1'b0;
    end
  end

  assign ready = pmu_pwr_ack;

  gisors_cabac u_top (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .syn_valid('0),
    .syn_data('0),
    .syn_ready(),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_awcache(),
    .m_axi_awprot(),
    .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b0),
    .m_axi_bid('0),
    .m_axi_bresp('0),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .cfg_irq(),
    .cfg_phase(),
    .pmu_pwr_req(pmu_pwr_req),
    .pmu_pwr_ack(pmu_pwr_ack),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
