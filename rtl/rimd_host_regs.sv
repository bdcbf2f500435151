module rimd_host_regs (
  input  logic        hclk,
  input  logic        host_rst_n,
  input  logic        core_rst_in_host_n,

  input  logic        bus_valid,
  input  logic        bus_commit,
  input  logic        bus_write,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_error,
  output logic [31:0] bus_rdata,

  output logic        reg_run,
  output logic [6:0]  reg_win_len,
  output logic [4:0]  reg_scale,
  output logic [7:0]  reg_thresh,
  output logic        cfg_write,
  output logic        close_write,
  input  logic        cfg_pending,

  input  logic [3:0]  core_status,
  input  logic [15:0] drop_count,
  input  logic [15:0] window_count,

  input  logic [6:0]  fifo_level,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        fifo_pop,
  output logic        fifo_remove,

  output logic        irq
);

  // word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_WIN_LEN      = 10'h002;
  localparam logic [9:0] ADDR_SCALE        = 10'h003;
  localparam logic [9:0] ADDR_THRESH       = 10'h004;
  localparam logic [9:0] ADDR_IRQ_EN       = 10'h005;
  localparam logic [9:0] ADDR_HOST_STATUS  = 10'h006;
  localparam logic [9:0] ADDR_CORE_STATUS  = 10'h007;
  localparam logic [9:0] ADDR_DROP_COUNT   = 10'h008;
  localparam logic [9:0] ADDR_WINDOW_COUNT = 10'h009;
  localparam logic [9:0] ADDR_FIFO_LEVEL   = 10'h00A;
  localparam logic [9:0] ADDR_REPORT_LO    = 10'h00C;
  localparam logic [9:0] ADDR_REPORT_HI    = 10'h00D;

  localparam logic [31:0] ID_VALUE = 32'h5249_4D44;

  logic       core_reset;
  logic       write_ok;
  logic       read_ok;
  logic       irq_en_q;
  logic       irq_q;
  logic       pop_q;
  logic [6:0] win_len_field;
  logic [6:0] win_len_value;
  logic       unused_bits;

  assign core_reset = ~core_rst_in_host_n;

  // accesses that need the core side
  always_comb begin
    bus_error = 1'b0;
    if (core_reset) begin
      if (bus_write) begin
        bus_error = (bus_addr == ADDR_CTRL);
      end else begin
        bus_error = (bus_addr == ADDR_CORE_STATUS) | (bus_addr == ADDR_DROP_COUNT) | (bus_addr == ADDR_WINDOW_COUNT);
      end
    end
  end

  // A write takes effect when the transfer completes (bus_commit), which the
  // port gives only for an access without an error response.
  assign write_ok = bus_commit & bus_write;
  assign read_ok  = bus_valid & ~bus_error & ~bus_write;

  // writes
  assign unused_bits = ^bus_wdata[31:8];

  assign win_len_field = bus_wdata[6:0];

  always_comb begin
    if (win_len_field == 7'd0) begin
      win_len_value = 7'd1;
    end else if (win_len_field > 7'd64) begin
      win_len_value = 7'd64;
    end else begin
      win_len_value = win_len_field;
    end
  end

  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      reg_run     <= 1'b0;
      reg_win_len <= 7'd64;
      reg_scale   <= 5'd16;
      reg_thresh  <= 8'h30;
      irq_en_q    <= 1'b0;
    end else if (write_ok) begin
      case (bus_addr)
        ADDR_CTRL:    reg_run     <= bus_wdata[0];
        ADDR_WIN_LEN: reg_win_len <= win_len_value;
        ADDR_SCALE:   reg_scale   <= bus_wdata[4:0];
        ADDR_THRESH:  reg_thresh  <= bus_wdata[7:0];
        ADDR_IRQ_EN:  irq_en_q    <= bus_wdata[0];
        default: ;
      endcase
    end
  end

  assign cfg_write   = write_ok & ((bus_addr == ADDR_CTRL) | (bus_addr == ADDR_WIN_LEN) | (bus_addr == ADDR_SCALE) | (bus_addr == ADDR_THRESH));
  assign close_write = write_ok & (bus_addr == ADDR_CTRL) & bus_wdata[1];

  // reads
  always_comb begin
    case (bus_addr)
      ADDR_ID:           bus_rdata = ID_VALUE;
      ADDR_CTRL:         bus_rdata = {31'h0, reg_run};
      ADDR_WIN_LEN:      bus_rdata = {25'h0, reg_win_len};
      ADDR_SCALE:        bus_rdata = {27'h0, reg_scale};
      ADDR_THRESH:       bus_rdata = {24'h0, reg_thresh};
      ADDR_IRQ_EN:       bus_rdata = {31'h0, irq_en_q};
      ADDR_HOST_STATUS:  bus_rdata = {29'h0, core_reset, cfg_pending, fifo_level != 7'd0};
      ADDR_CORE_STATUS:  bus_rdata = {28'h0, core_status};
      ADDR_DROP_COUNT:   bus_rdata = {16'h0, drop_count};
      ADDR_WINDOW_COUNT: bus_rdata = {16'h0, window_count};
      ADDR_FIFO_LEVEL:   bus_rdata = {25'h0, fifo_level};
      ADDR_REPORT_LO:    bus_rdata = head_valid ? head_data[31:0] : 32'h0;
      ADDR_REPORT_HI:    bus_rdata = head_valid ? head_data[63:32] : 32'h0;
      default:           bus_rdata = 32'h0;
    endcase
  end

  // A REPORT_HI read moves the head register on at the access, so that the
  // next entry is ready for the next read, and removes the entry when the
  // transfer completes; the head of a cancelled read is emptied by the reset.
  assign fifo_pop = read_ok & (bus_addr == ADDR_REPORT_HI) & head_valid;

  always_ff @(posedge hclk) begin
    pop_q <= fifo_pop;
  end

  assign fifo_remove = pop_q & bus_commit;

  // interrupt
  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      // the level counts an entry until its removal, which it leaves this edge
      irq_q <= irq_en_q & (fifo_level != 7'd0) & ~(fifo_remove & (fifo_level == 7'd1));
    end
  end

  assign irq = irq_q;

endmodule
