module rimd_ahb_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        bus_valid,
  output logic        bus_commit,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  logic        capture_valid_q;
  logic        commit_q;
  logic        capture_write_q;
  logic [9:0]  capture_addr_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        accept;
  logic        unused_bits;

  // only word accesses are defined, and busy and idle look alike
  assign unused_bits = ^{ahb_hsize, ahb_haddr[1:0], ahb_htrans[0]};

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // The access is made at the first edge with the port logic out of reset:
  // read data and the response are taken there. Its effects (register writes,
  // the removal of a report entry) are made at the next edge, at which the
  // transfer completes, and only if the hresetn pin is high at both edges, so
  // a transfer in its data phase when the pin falls has no effect.
  assign bus_valid  = capture_valid_q & host_rst_n;
  assign bus_commit = commit_q & hresetn;
  // The address and direction hold until the next address phase is taken,
  // and the write data holds to the end of the data phase, so both still
  // belong to the transfer at the edge at which it takes effect.
  assign bus_write = capture_write_q;
  assign bus_addr  = capture_addr_q;
  assign bus_wdata = ahb_hwdata;

  // address phase
  // The captured-valid flop is cleared by the hresetn pin itself and by nothing
  // else at reset, so an address phase in the first cycle after the pin rises
  // is held until the synchronized reset releases the logic behind the port.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      capture_valid_q <= 1'b0;
    end else if (accept) begin
      capture_valid_q <= 1'b1;
    end else if (bus_valid) begin
      capture_valid_q <= 1'b0;
    end
  end

  // one cycle after each access, cleared by the next edge
  always_ff @(posedge hclk) begin
    commit_q <= bus_valid & ~bus_error & hresetn;
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      capture_write_q <= ahb_hwrite;
      capture_addr_q  <= ahb_haddr[11:2];
    end
  end

  // error response, first cycle with hreadyout low, second with it high
  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= bus_valid & bus_error;
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (bus_valid & ~bus_error & ~capture_write_q) begin
      rdata_q <= bus_rdata;
    end else begin
      rdata_q <= 32'h0;
    end
  end

  assign ahb_hreadyout = ~capture_valid_q;
  assign ahb_hresp     = (bus_valid & bus_error) | error_q;
  assign ahb_hrdata    = rdata_q;

endmodule
