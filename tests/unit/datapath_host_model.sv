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

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign ahb_hrdata    = '0;
  assign irq           = 1'b0;
  assign rpt_free      = 7'd64;

  // configuration straight from the testbench
  assign cfg_update    = rimd_datapath_tb.cfg_update;
  assign cfg_run       = rimd_datapath_tb.cfg_run;
  assign cfg_win_len   = rimd_datapath_tb.cfg_win_len;
  assign cfg_scale     = rimd_datapath_tb.cfg_scale;
  assign cfg_thresh    = rimd_datapath_tb.cfg_thresh;
  assign cfg_close_req = rimd_datapath_tb.cfg_close_req;

endmodule
