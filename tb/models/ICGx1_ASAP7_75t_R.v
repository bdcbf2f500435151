// The testbench includes this file too, so that the sign-off simulation takes
// this model instead of the one it writes from the Liberty view.
`ifndef RIMD_GATE_MODEL
`define RIMD_GATE_MODEL

// gated clock edges of every clock gate, read by the testbench
package rimd_gate_activity;
  int unsigned gates = 0;
  longint unsigned enabled_cycles = 0;
  bit name_open = 1'b0;
  string last_open = "";
endpackage

// latch open while CLK is low, as in the kit cell
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

  // activity
  initial rimd_gate_activity::gates++;

  always @(posedge GCLK) begin
    rimd_gate_activity::enabled_cycles++;
    if (rimd_gate_activity::name_open)
      rimd_gate_activity::last_open = $sformatf("%m");
  end

endmodule

`endif
