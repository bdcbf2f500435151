module rimd_top
  import rimd_pkg::*;
  import rimd_bus_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,

  input  logic              smp_valid,
  output logic              smp_ready,
  input  logic [511:0]      smp_data,
  input  logic [7:0]        smp_antenna,
  input  logic [5:0]        smp_symbol,
  input  logic              smp_last,

  input  logic              seq_tvalid,
  output logic              seq_tready,
  input  logic [255:0]      seq_tdata,
  input  logic [6:0]        seq_tdest,
  input  logic              seq_tlast,

  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,
  output logic              irq,

  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  localparam int PART_SCAN = PARTS * PART_CHAINS;

  // resets
  logic core_rst_n;
  logic host_rst_n;
  logic host_rst_in_core_n;
  logic core_rst_in_host_n;

  rimd_resets u_resets (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .host_rst_n         (host_rst_n),
    .host_rst_in_core_n (host_rst_in_core_n),
    .core_rst_in_host_n (core_rst_in_host_n)
  );

  // A separate synchronizer closes the stream ports at the second edge of
  // a reset, without the load of the core reset tree on the port timing.
  logic port_rst_n;

  rimd_sync u_port_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (port_rst_n)
  );

  // host
  logic        cfg_run;
  logic [6:0]  cfg_win_len;
  logic [4:0]  cfg_scale;
  logic [7:0]  cfg_thresh;
  logic        cfg_close_req;
  logic        st_running;
  logic        st_run_pending;
  logic        st_loader_busy;
  logic        st_draining;
  logic [15:0] st_drop_count;
  logic [15:0] st_window_count;
  logic        rpt_wr_en;
  logic [63:0] rpt_wr_data;
  logic [6:0]  rpt_free;

  rimd_host u_host (
    .hclk               (hclk),
    .host_rst_n         (host_rst_n),
    .core_rst_in_host_n (core_rst_in_host_n),
    .hresetn            (hresetn),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .host_rst_in_core_n (host_rst_in_core_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq),
    .cfg_update         (),
    .cfg_run            (cfg_run),
    .cfg_win_len        (cfg_win_len),
    .cfg_scale          (cfg_scale),
    .cfg_thresh         (cfg_thresh),
    .cfg_close_req      (cfg_close_req),
    .st_running         (st_running),
    .st_run_pending     (st_run_pending),
    .st_loader_busy     (st_loader_busy),
    .st_draining        (st_draining),
    .st_drop_count      (st_drop_count),
    .st_window_count    (st_window_count),
    .rpt_wr_en          (rpt_wr_en),
    .rpt_wr_data        (rpt_wr_data),
    .rpt_free           (rpt_free),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  // ingress and symbol buffer
  logic            ports_open;
  logic            store_enable;
  logic            free_valid;
  logic            free_half;
  logic [1:0]      half_ready;
  logic [1:0][5:0] half_pos;
  logic [1:0]      half_dec;
  logic            wr_en;
  logic            wr_half;
  logic [6:0]      wr_addr;
  logic [511:0]    wr_data;
  logic            rd_en;
  logic            rd_half;
  logic [6:0]      rd_addr;
  logic [511:0]    bc_data;

  rimd_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_antenna  (smp_antenna),
    .smp_symbol   (smp_symbol),
    .smp_last     (smp_last),
    .ports_open   (ports_open),
    .store_enable (store_enable),
    .free_valid   (free_valid),
    .free_half    (free_half),
    .half_ready   (half_ready),
    .half_pos     (half_pos),
    .half_dec     (half_dec),
    .wr_en        (wr_en),
    .wr_half      (wr_half),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .drop_count   (st_drop_count)
  );

  rimd_symbol_buffer u_symbol_buffer (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_half (wr_half),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_half (rd_half),
    .rd_addr (rd_addr),
    .rd_data (bc_data)
  );

  // sequencer
  bc_ctrl_t                bc_ctrl;
  logic                    loader_allow;
  logic [PARTS-1:0]        chan_busy;
  logic [PARTS-1:0][6:0]   chan_progress;
  logic                    dec_start;
  logic [6:0]              dec_win_len;
  logic [7:0]              dec_thresh;
  logic                    dec_busy;

  rimd_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_run        (cfg_run),
    .cfg_win_len    (cfg_win_len),
    .cfg_scale      (cfg_scale),
    .cfg_thresh     (cfg_thresh),
    .cfg_close_req  (cfg_close_req),
    .ports_open     (ports_open),
    .store_enable   (store_enable),
    .free_valid     (free_valid),
    .free_half      (free_half),
    .half_ready     (half_ready),
    .half_pos       (half_pos),
    .half_dec       (half_dec),
    .rd_en          (rd_en),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr),
    .bc_ctrl        (bc_ctrl),
    .loader_allow   (loader_allow),
    .loader_busy    (st_loader_busy),
    .dr_busy        (chan_busy),
    .dr_progress    (chan_progress),
    .dec_start      (dec_start),
    .dec_win_len    (dec_win_len),
    .dec_thresh     (dec_thresh),
    .dec_busy       (dec_busy),
    .st_running     (st_running),
    .st_run_pending (st_run_pending),
    .st_draining    (st_draining)
  );

  // sequence loader
  logic [PARTS-1:0] ld_valid;
  ld_word_t         ld_word;

  rimd_seq_loader u_seq_loader (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .seq_tvalid (seq_tvalid),
    .seq_tready (seq_tready),
    .seq_tdata  (seq_tdata),
    .seq_tdest  (seq_tdest),
    .seq_tlast  (seq_tlast),
    .ports_open (ports_open),
    .allow      (loader_allow),
    .busy       (st_loader_busy),
    .ld_valid   (ld_valid),
    .ld_word    (ld_word)
  );

  // mid registers, west for partitions 0 and 1, east for 2 and 3
  bc_ctrl_t     mid_bc_ctrl [2];
  logic [511:0] mid_bc_data [2];
  logic [1:0]   mid_ld_valid [2];
  ld_word_t     mid_ld_word [2];
  logic         mid_rst_n [2];

  for (genvar s = 0; s < 2; s++) begin : g_mid
    rimd_channel_mid u_mid (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .bc_ctrl_in     (bc_ctrl),
      .bc_data_in     (bc_data),
      .bc_ctrl_out    (mid_bc_ctrl[s]),
      .bc_data_out    (mid_bc_data[s]),
      .ld_valid_in    (ld_valid[2*s +: 2]),
      .ld_word_in     (ld_word),
      .ld_valid_out   (mid_ld_valid[s]),
      .ld_word_out    (mid_ld_word[s]),
      .part_rst_in_n  (core_rst_n),
      .part_rst_out_n (mid_rst_n[s])
    );
  end

  // channel registers and partitions
  dr_status_t             chan_status [PARTS];
  dr_item_t               chan_item [PARTS];
  logic [PARTS-1:0]       dec_dr_valid;
  logic [PARTS-1:0]       dec_dr_kind;
  logic [PARTS-1:0][6:0]  dec_dr_cand;
  logic [PARTS-1:0][5:0]  dec_dr_pos;
  logic [PARTS-1:0][29:0] dec_dr_value;
  logic [PARTS-1:0]       dec_dr_credit;

  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic         part_rst_n;
    logic         pin_bc_valid;
    logic [511:0] pin_bc_data;
    logic [7:0]   pin_bc_addr;
    logic [1:0]   pin_bc_slot;
    logic [5:0]   pin_bc_pos;
    logic         pin_bc_first;
    logic         pin_bc_last;
    logic         pin_ld_valid;
    logic [3:0]   pin_ld_lane;
    logic [7:0]   pin_ld_addr;
    logic [31:0]  pin_ld_data;
    logic [6:0]   pin_cfg_win_len;
    logic [4:0]   pin_cfg_scale;
    logic         pin_cfg_clear;
    logic         pin_cfg_close;
    logic         pin_dr_credit;
    logic         pin_dr_valid;
    logic         pin_dr_kind;
    logic [6:0]   pin_dr_cand;
    logic [5:0]   pin_dr_pos;
    logic [29:0]  pin_dr_value;
    logic [6:0]   pin_dr_progress;
    logic         pin_dr_busy;

    rimd_channel u_channel (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .bc_ctrl_in    (mid_bc_ctrl[k/2]),
      .bc_data_in    (mid_bc_data[k/2]),
      .ld_valid_in   (mid_ld_valid[k/2][k%2]),
      .ld_word_in    (mid_ld_word[k/2]),
      .part_rst_in_n (mid_rst_n[k/2]),
      .part_rst_n    (part_rst_n),
      .bc_valid      (pin_bc_valid),
      .bc_data       (pin_bc_data),
      .bc_addr       (pin_bc_addr),
      .bc_slot       (pin_bc_slot),
      .bc_pos        (pin_bc_pos),
      .bc_first      (pin_bc_first),
      .bc_last       (pin_bc_last),
      .ld_valid      (pin_ld_valid),
      .ld_lane       (pin_ld_lane),
      .ld_addr       (pin_ld_addr),
      .ld_data       (pin_ld_data),
      .cfg_win_len   (pin_cfg_win_len),
      .cfg_scale     (pin_cfg_scale),
      .cfg_clear     (pin_cfg_clear),
      .cfg_close     (pin_cfg_close),
      .dr_credit     (pin_dr_credit),
      .dr_valid      (pin_dr_valid),
      .dr_kind       (pin_dr_kind),
      .dr_cand       (pin_dr_cand),
      .dr_pos        (pin_dr_pos),
      .dr_value      (pin_dr_value),
      .dr_progress   (pin_dr_progress),
      .dr_busy       (pin_dr_busy),
      .status_out    (chan_status[k]),
      .item_out      (chan_item[k]),
      .credit_in     (dec_dr_credit[k])
    );

    rimd_corr u_corr (
      .clk         (clk),
      .rst_n       (part_rst_n),
      .part_id     (2'(k)),
      .bc_valid    (pin_bc_valid),
      .bc_data     (pin_bc_data),
      .bc_addr     (pin_bc_addr),
      .bc_slot     (pin_bc_slot),
      .bc_pos      (pin_bc_pos),
      .bc_first    (pin_bc_first),
      .bc_last     (pin_bc_last),
      .ld_valid    (pin_ld_valid),
      .ld_lane     (pin_ld_lane),
      .ld_addr     (pin_ld_addr),
      .ld_data     (pin_ld_data),
      .cfg_win_len (pin_cfg_win_len),
      .cfg_scale   (pin_cfg_scale),
      .cfg_clear   (pin_cfg_clear),
      .cfg_close   (pin_cfg_close),
      .dr_valid    (pin_dr_valid),
      .dr_kind     (pin_dr_kind),
      .dr_cand     (pin_dr_cand),
      .dr_pos      (pin_dr_pos),
      .dr_value    (pin_dr_value),
      .dr_credit   (pin_dr_credit),
      .dr_progress (pin_dr_progress),
      .dr_busy     (pin_dr_busy),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[PART_CHAINS*k +: PART_CHAINS]),
      .scan_out    (scan_out[PART_CHAINS*k +: PART_CHAINS])
    );

    assign chan_busy[k]     = chan_status[k].busy;
    assign chan_progress[k] = chan_status[k].progress;
    assign dec_dr_valid[k]  = chan_status[k].valid;
    assign dec_dr_kind[k]   = chan_item[k].kind;
    assign dec_dr_cand[k]   = chan_item[k].cand;
    assign dec_dr_pos[k]    = chan_item[k].pos;
    assign dec_dr_value[k]  = chan_item[k].value;
  end

  // decision unit
  rimd_decision u_decision (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .start        (dec_start),
    .win_len      (dec_win_len),
    .thresh       (dec_thresh),
    .dr_valid     (dec_dr_valid),
    .dr_kind      (dec_dr_kind),
    .dr_cand      (dec_dr_cand),
    .dr_pos       (dec_dr_pos),
    .dr_value     (dec_dr_value),
    .dr_credit    (dec_dr_credit),
    .rpt_wr_en    (rpt_wr_en),
    .rpt_wr_data  (rpt_wr_data),
    .rpt_free     (rpt_free),
    .busy         (dec_busy),
    .window_count (st_window_count),
    .scan_en      (scan_en)
  );

  // top chains are stitched in the layout
  assign scan_out[CHAINS-1:PART_SCAN] = '0;

  // decision unit checks
  // They sit here so that they can wait for the rst_n pin: from a random
  // start every register inside, the unit's reset copy too, can read 1.
  floor_kind: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
    u_decision.pop_floor |-> !u_decision.head_kind);
  metric_kind: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
    u_decision.pop_metric |-> u_decision.head_kind);
  start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
    u_decision.start |-> !u_decision.busy_q);
  one_serve: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
    $onehot(u_decision.serve_q));
  flushed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
    u_decision.decide_q |-> !(u_decision.a_valid_q | u_decision.b_valid_q | u_decision.c_valid_q
    | u_decision.d_valid_q | u_decision.list_pending) && u_decision.count_q == u_decision.peak_count);

  for (genvar k = 0; k < PARTS; k++) begin : g_rx_check
    no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
      !(u_decision.g_rx[k].u_rx.in_valid_q & u_decision.g_rx[k].u_rx.full));
    no_underrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
      !(u_decision.g_rx[k].u_rx.pop & ~u_decision.g_rx[k].u_rx.head_valid_q));
    select_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || u_decision.unit_rst_n !== 1'b1)
      u_decision.g_rx[k].u_rx.read_select_q[u_decision.g_rx[k].u_rx.read_ptr_q[2:0]]
      && (u_decision.g_rx[k].u_rx.read_data_select_q == u_decision.g_rx[k].u_rx.read_select_q));
  end

endmodule
