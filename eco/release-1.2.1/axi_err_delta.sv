// Logic of the AXI_ERR change, cut at nets that release 1.2's routed top already has: the flops' QN
// outputs, the D net of EVENTS bit 4 and the old D nets of the read data bits that change. Synthesis maps
// it onto the spare kinds, and eco_bind.tcl binds each gate to a spare.
module axi_err_delta (
  // EVENTS bit 4: its next state, core reset included, and its QN
  input  logic       events4_next,
  input  logic       events4_qn,

  // Command and response registers of the register port, as QN, and the cfg domain's reset (high in reset)
  input  logic       cfg_reset,
  input  logic       cmd_valid_qn,
  input  logic       cmd_write_qn,
  input  logic       rsp_valid_qn,
  input  logic [9:0] cmd_addr_qn,

  // The new registers' QN: AXI_ERR, and the write response of the last cycle ({bid, bresp})
  input  logic [5:0] axi_err_qn,
  input  logic [5:0] info_qn,
  output logic [5:0] axi_err_next,

  // Read data bits 0, 1 and 4 to 7 of the cfg side: D nets of release 1.2, and the new ones
  input  logic [5:0] rdata_next_old,
  output logic [5:0] rdata_next
);

  logic       events4;
  logic [5:0] axi_err;
  logic [5:0] info;
  logic [9:0] cmd_addr;
  logic       rsp_valid;
  logic       taken;
  logic       read_command;
  logic       id_selected;
  logic       axi_err_selected;
  logic [5:0] read_bits;

  assign events4 = ~events4_qn;
  assign axi_err = ~axi_err_qn;
  assign info = ~info_qn;
  assign cmd_addr = ~cmd_addr_qn;
  assign rsp_valid = ~rsp_valid_qn;

  // Kept while the event stays set, loaded when it sets from clear, cleared with it
  assign axi_err_next = {6{events4_next}} & (events4 ? axi_err : info);

  // Reads of ID (word 0x000) and AXI_ERR (word 0x00D) as the cfg side takes the core's response. The
  // response flag comes last, because it is the one input launched by core_clk, a cycle before the capture.
  assign read_command = ~cmd_valid_qn & cmd_write_qn;
  assign id_selected = read_command && cmd_addr == 10'h000;
  assign axi_err_selected = read_command && cmd_addr == 10'h00D;
  assign read_bits = {6{axi_err_selected}} & axi_err;

  // ID bit 0 goes from 1 to 0 and bit 1 from 0 to 1 (0x4342_0002)
  // The old D nets are zero in reset already, and the new terms must be too
  assign taken = rsp_valid & ~cfg_reset;
  assign rdata_next[0] = (rdata_next_old[0] & ~(rsp_valid & id_selected)) | (taken & read_bits[0]);
  assign rdata_next[1] = rdata_next_old[1] | (taken & (id_selected | read_bits[1]));
  assign rdata_next[5:2] = rdata_next_old[5:2] | ({4{taken}} & read_bits[5:2]);

endmodule
