module rimd_host (
  input  logic        hclk,
  input  logic        host_rst_n,
  input  logic        core_rst_in_host_n,
  input  logic        hresetn,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        host_rst_in_core_n,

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
  output logic        irq,

  output logic        cfg_update,
  output logic        cfg_run,
  output logic [6:0]  cfg_win_len,
  output logic [4:0]  cfg_scale,
  output logic [7:0]  cfg_thresh,
  output logic        cfg_close_req,

  input  logic        st_running,
  input  logic        st_run_pending,
  input  logic        st_loader_busy,
  input  logic        st_draining,
  input  logic [15:0] st_drop_count,
  input  logic [15:0] st_window_count,

  input  logic        rpt_wr_en,
  input  logic [63:0] rpt_wr_data,
  output logic [6:0]  rpt_free,

  input  logic        scan_en,
  input  logic        test_mode
);

  logic        bus_valid;
  logic        bus_commit;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_error;
  logic [31:0] bus_rdata;

  logic        reg_run;
  logic [6:0]  reg_win_len;
  logic [4:0]  reg_scale;
  logic [7:0]  reg_thresh;
  logic        cfg_write;
  logic        close_write;
  logic        cfg_pending;

  logic [3:0]  core_status;
  logic [15:0] drop_count;
  logic [15:0] window_count;

  logic [6:0]  fifo_level;
  logic        head_valid;
  logic [63:0] head_data;
  logic        fifo_pop;
  logic        fifo_remove;

  logic        unused_test;
  logic        core_side_rst_n;

  // local copy of the core reset for the core side
  always_ff @(posedge clk) begin
    core_side_rst_n <= core_rst_n;
  end

  // no clock gates or test logic in the host
  assign unused_test = scan_en ^ test_mode;

  rimd_ahb_port u_ahb_port (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .host_rst_n    (host_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bus_valid     (bus_valid),
    .bus_commit    (bus_commit),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata)
  );

  rimd_host_regs u_regs (
    .hclk               (hclk),
    .host_rst_n         (host_rst_n),
    .core_rst_in_host_n (core_rst_in_host_n),
    .bus_valid          (bus_valid),
    .bus_commit         (bus_commit),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_error          (bus_error),
    .bus_rdata          (bus_rdata),
    .reg_run            (reg_run),
    .reg_win_len        (reg_win_len),
    .reg_scale          (reg_scale),
    .reg_thresh         (reg_thresh),
    .cfg_write          (cfg_write),
    .close_write        (close_write),
    .cfg_pending        (cfg_pending),
    .core_status        (core_status),
    .drop_count         (drop_count),
    .window_count       (window_count),
    .fifo_level         (fifo_level),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .fifo_pop           (fifo_pop),
    .fifo_remove        (fifo_remove),
    .irq                (irq)
  );

  rimd_cfg_handshake u_cfg_handshake (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .host_rst_n         (host_rst_n),
    .core_rst_in_host_n (core_rst_in_host_n),
    .reg_run            (reg_run),
    .reg_win_len        (reg_win_len),
    .reg_scale          (reg_scale),
    .reg_thresh         (reg_thresh),
    .cfg_write          (cfg_write),
    .close_write        (close_write),
    .cfg_pending        (cfg_pending),
    .clk                (clk),
    .core_rst_n         (core_side_rst_n),
    .host_rst_in_core_n (host_rst_in_core_n),
    .cfg_update         (cfg_update),
    .cfg_run            (cfg_run),
    .cfg_win_len        (cfg_win_len),
    .cfg_scale          (cfg_scale),
    .cfg_thresh         (cfg_thresh),
    .cfg_close_req      (cfg_close_req)
  );

  rimd_status_handshake u_status_handshake (
    .clk                (clk),
    .core_rst_n         (core_side_rst_n),
    .host_rst_in_core_n (host_rst_in_core_n),
    .st_running         (st_running),
    .st_run_pending     (st_run_pending),
    .st_loader_busy     (st_loader_busy),
    .st_draining        (st_draining),
    .st_drop_count      (st_drop_count),
    .st_window_count    (st_window_count),
    .hclk               (hclk),
    .host_rst_n         (host_rst_n),
    .core_rst_in_host_n (core_rst_in_host_n),
    .core_status        (core_status),
    .drop_count         (drop_count),
    .window_count       (window_count)
  );

  rimd_report_fifo u_report_fifo (
    .clk                (clk),
    .core_rst_n         (core_side_rst_n),
    .host_rst_in_core_n (host_rst_in_core_n),
    .rpt_wr_en          (rpt_wr_en),
    .rpt_wr_data        (rpt_wr_data),
    .rpt_free           (rpt_free),
    .hclk               (hclk),
    .host_rst_n         (host_rst_n),
    .core_rst_in_host_n (core_rst_in_host_n),
    .fifo_pop           (fifo_pop),
    .fifo_remove        (fifo_remove),
    .fifo_level         (fifo_level),
    .head_valid         (head_valid),
    .head_data          (head_data)
  );

endmodule
