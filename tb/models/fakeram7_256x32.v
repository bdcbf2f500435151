// enabled cycles of every sequence bank, read by the testbench
package rimd_bank_activity;
  longint unsigned enabled_cycles = 0;
endpackage

// plain write, where the kit's model ORs the data into the array
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [31:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [31:0] wd_in;
  input              clk;
  input              ce_in;

  reg [31:0] mem [0:255];

  // read during write returns the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1)
      rimd_bank_activity::enabled_cycles <= rimd_bank_activity::enabled_cycles + 1;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
