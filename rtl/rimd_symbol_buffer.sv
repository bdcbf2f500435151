module rimd_symbol_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill, from the ingress input register
  input  logic         wr_en,
  input  logic         wr_half,
  input  logic [6:0]   wr_addr,
  input  logic [511:0] wr_data,

  // replay, from the sequencer
  input  logic         rd_en,
  input  logic         rd_half,
  input  logic [6:0]   rd_addr,

  // read data, three cycles after the request
  output logic [511:0] rd_data
);

  logic [1:0]         ce_q;
  logic [1:0]         we_q;
  logic [1:0][6:0]    addr_q;
  logic [511:0]       wdata_q;
  logic               rd_pend1_q;
  logic               rd_pend2_q;
  logic               rd_half1_q;
  logic [15:0]        rd_select_q;
  logic [1:0][511:0]  rdata;
  logic               wdata_clk;
  logic               rdata_clk;
  logic               unit_rst_n;

  // local copy of the core reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // port registers beside the macros, a half is either filled or replayed
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ce_q   <= 2'b00;
      we_q   <= 2'b00;
      addr_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        ce_q[h]   <= (wr_en & (wr_half == h[0])) | (rd_en & (rd_half == h[0]));
        we_q[h]   <= wr_en & (wr_half == h[0]);
        addr_q[h] <= (rd_en & (rd_half == h[0])) ? rd_addr : wr_addr;
      end
    end
  end

  rimd_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wr_data;
  end

  // two halves of two macros each
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar m = 0; m < 2; m++) begin : g_macro
      rimd_sram_256x256 u_sram (
        .clk   (clk),
        .ce    (ce_q[h]),
        .we    (we_q[h]),
        .addr  ({1'b0, addr_q[h]}),
        .wdata (wdata_q[256*m +: 256]),
        .rdata (rdata[h][256*m +: 256])
      );
    end
  end

  // read register straight behind the macros
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      rd_pend1_q  <= 1'b0;
      rd_pend2_q  <= 1'b0;
      rd_half1_q  <= 1'b0;
      rd_select_q <= '0;
    end else begin
      rd_pend1_q  <= rd_en;
      rd_pend2_q  <= rd_pend1_q;
      rd_half1_q  <= rd_half;
      rd_select_q <= {16{rd_half1_q}};
    end
  end

  rimd_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rd_pend2_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Each copy of the half select drives 32 bits of the read mux, which
  // leaves the macros' access time for the mux and the wires.
  always_ff @(posedge rdata_clk) begin
    for (int i = 0; i < 16; i++) begin
      rd_data[32*i +: 32] <= rd_select_q[i] ? rdata[1][32*i +: 32] : rdata[0][32*i +: 32];
    end
  end

endmodule
