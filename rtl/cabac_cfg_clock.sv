// Divide-by-two register clock and the stretched register port reset.
// The phase register toggles every core cycle and enables the clock gate, so
// cfg_clk rises at the end of each cycle in which cfg_phase is high. A register
// port reset is held until two cfg_clk edges have sampled it. While the core
// reset holds the phase register low, the gate passes core_clk: those edges end
// cycles with cfg_phase low, so outside logic takes none of them as a cfg_clk
// edge, and the register port uses them only to act on its own reset and to
// follow the cleared events on cfg_irq (top_regs).
module cabac_cfg_clock (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_sync_n,
  input  logic scan_en,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic cfg_rst_n
);

  logic [1:0] cfg_edges;

  // Phase register, held low in a core reset: no cycle then ends on a cfg_clk edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  // Outside a core reset the gate must follow the phase register alone, or
  // cfg_clk would run at core rate
  logic gate_enable;

  assign gate_enable = cfg_phase | ~core_rst_n;

  cabac_clock_gate u_cfg_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  // Count cfg_clk edges seen after the synchronized reset is released
  always_ff @(posedge core_clk) begin
    if (!cfg_rst_sync_n) begin
      cfg_edges <= 2'd0;
    end else if (cfg_phase && !cfg_edges[1]) begin
      cfg_edges <= cfg_edges + 2'd1;
    end
  end

  assign cfg_rst_n = (cfg_rst_sync_n & cfg_edges[1]) | scan_mode;

endmodule
