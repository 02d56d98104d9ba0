// ------------------------------------------------------------------
// clock_gate_model.sv   Netlist simulation model of the scan clock gate
// ------------------------------------------------------------------

// Liberty gives this cell no function, so the cell models made from it
// leave it out. The enable is caught while CLK is low, as in the kit.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
