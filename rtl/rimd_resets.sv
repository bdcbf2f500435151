module rimd_resets (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic core_rst_n,
  output logic host_rst_n,
  output logic host_rst_in_core_n,
  output logic core_rst_in_host_n
);

  // own domain
  rimd_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  rimd_sync u_host_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (host_rst_n)
  );

  // other domain
  rimd_sync u_host_in_core_sync (
    .clk (clk),
    .d   (host_rst_n),
    .q   (host_rst_in_core_n)
  );

  rimd_sync u_core_in_host_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_rst_in_host_n)
  );

endmodule
