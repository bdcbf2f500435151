`timescale 1ns/1ps

`include "tb/models/ICGx1_ASAP7_75t_R.v"

module rimd_tb;

  localparam int SCRIPT_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 4096;
  localparam int SEQ_ROWS = 112;
  localparam int SEQ_BEATS = 9;
  localparam int SYMBOL_LIMIT = 8192;
  localparam int SUBCARRIERS = 1152;
  localparam real HCLK_PERIOD = 2.222;
  localparam int MAX_ERRORS = 8;
  localparam int QUIET_SETTLE = 2000;
  localparam int QUIET_SPAN = 500;

  localparam logic [11:0] A_HOST_STATUS = 12'h018;
  localparam logic [11:0] A_FIFO_LEVEL = 12'h028;
  localparam logic [11:0] A_REPORT_LO = 12'h030;
  localparam logic [11:0] A_REPORT_HI = 12'h034;

  // script step: op[127:120] a[119:112] b[111:104] c[103:96] d[95:64] e[63:32] f[31:0]
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SYM = 8'h01;
  localparam logic [7:0] OP_SEQ = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_WAITC = 8'h07;
  localparam logic [7:0] OP_WAITH = 8'h08;
  localparam logic [7:0] OP_READER = 8'h09;
  localparam logic [7:0] OP_DRAIN = 8'h0A;
  localparam logic [7:0] OP_READN = 8'h0B;
  localparam logic [7:0] OP_RESET = 8'h0C;
  localparam logic [7:0] OP_RSTSET = 8'h0D;
  localparam logic [7:0] OP_RSTCLR = 8'h0E;
  localparam logic [7:0] OP_FIGURES = 8'h0F;
  localparam logic [7:0] OP_IRQ = 8'h10;
  localparam logic [7:0] OP_HCANCEL = 8'h11;
  localparam logic [7:0] OP_WAITQ = 8'h12;
  localparam logic [7:0] OP_WAITS = 8'h13;
  localparam logic [7:0] OP_BUDGET = 8'h14;
  localparam logic [7:0] OP_PACE = 8'h15;

  localparam int CORE = 1;
  localparam int HOST = 2;

  // requirement on the workload figures
  localparam real SYMBOL_BUDGET = 48195.0;

  typedef struct {
    int index;
    logic [7:0] antenna;
    logic [5:0] position;
    int beats;
    logic [31:0] seed;
    logic [7:0] row;
    int shift;
    int amplitude;
    bit bubbles;
  } symbol_item_t;

  typedef struct {
    logic [6:0] tdest;
    int first;
    int last;
    int row;
    bit tlast;
    bit bubbles;
  } packet_item_t;

  // clocks and resets
  real clk_period = 0.7407;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // ports
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [511:0] smp_data = '0;
  logic [7:0] smp_antenna = '0;
  logic [5:0] smp_symbol = '0;
  logic smp_last = 1'b0;
  logic seq_tvalid = 1'b0;
  wire seq_tready;
  logic [255:0] seq_tdata = '0;
  logic [6:0] seq_tdest = '0;
  logic seq_tlast = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [rimd_pkg::CHAINS-1:0] scan_in = '0;
  wire [rimd_pkg::CHAINS-1:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  rimd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_antenna(smp_antenna),
    .smp_symbol(smp_symbol),
    .smp_last(smp_last),
    .seq_tvalid(seq_tvalid),
    .seq_tready(seq_tready),
    .seq_tdata(seq_tdata),
    .seq_tdest(seq_tdest),
    .seq_tlast(seq_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // outputs as they were just before the last rising edge; the bench drives on falling edges
  logic smp_taken = 1'b0;
  logic seq_taken = 1'b0;
  logic hready_edge = 1'b0;
  logic hreadyout_edge = 1'b0;
  logic hresp_edge = 1'b0;
  logic [31:0] hrdata_edge = '0;
  logic irq_edge = 1'b0;

  always @(posedge clk) begin
    smp_taken <= smp_valid && smp_ready === 1'b1;
    seq_taken <= seq_tvalid && seq_tready === 1'b1;
  end

  always @(posedge hclk) begin
    hready_edge <= ahb_hready;
    hreadyout_edge <= ahb_hreadyout;
    hresp_edge <= ahb_hresp;
    hrdata_edge <= ahb_hrdata;
    irq_edge <= irq;
  end

  // case data
  logic [127:0] script [SCRIPT_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  logic [255:0] sequences [SEQ_ROWS * SEQ_BEATS];
  string test_name = "workload";
  string case_dir;
  int seed = 1;
  bit verbose = 1'b0;
  int expected_count;
  int read_index = 0;
  int errors = 0;

  // counters
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // timing jitter, seeded by +seed only
  logic [31:0] jitter_state = 32'h2545F491;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int jitter(input int range);
    jitter_state = xorshift(jitter_state);
    return int'(jitter_state % range);
  endfunction

  // errors and the end of a run

  task automatic error_note(input string message);
    errors++;
    $display("ERROR %0.3f ns clk %0d: %s", $realtime, clk_cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", clk_cycle);
    if (errors == 0 && read_index == expected_count) begin
      $display("BENCH PASS");
    end else begin
      if (read_index != expected_count)
        $display("ERROR: %0d of %0d expected report records were read", read_index, expected_count);
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // sample stream

  symbol_item_t symbol_queue [$];
  int symbols_pushed = 0;
  longint symbol_time [SYMBOL_LIMIT];
  bit stream_busy = 1'b0;
  bit stream_flush = 1'b0;
  symbol_item_t current_symbol;
  int beat_index;
  int gap_cycles = 0;
  logic [31:0] sample_state;

  function automatic logic [1:0] row_symbol(input int row, input int k);
    int n;
    n = k % SUBCARRIERS;
    return sequences[row * SEQ_BEATS + n / 128][2 * (n % 128) +: 2];
  endfunction

  function automatic logic [511:0] make_beat(input symbol_item_t item, input int beat,
                                             inout logic [31:0] state);
    logic [511:0] data;
    int value_i;
    int value_q;
    int k;
    logic [1:0] symbol;
    for (int i = 0; i < 16; i++) begin
      k = beat * 16 + i;
      state = xorshift(state);
      value_i = int'($signed(state[15:0]));
      value_q = int'($signed(state[31:16]));
      value_i = value_i >>> item.shift;
      value_q = value_q >>> item.shift;
      if (item.row != 8'hFF) begin
        symbol = row_symbol(int'(item.row), k);
        value_i = value_i + (symbol[0] ? -item.amplitude : item.amplitude);
        value_q = value_q + (symbol[1] ? -item.amplitude : item.amplitude);
      end
      if (value_i > 32767) value_i = 32767;
      if (value_i < -32768) value_i = -32768;
      if (value_q > 32767) value_q = 32767;
      if (value_q < -32768) value_q = -32768;
      data[32 * i +: 16] = value_i[15:0];
      data[32 * i + 16 +: 16] = value_q[15:0];
    end
    return data;
  endfunction

  task automatic present_beat();
    logic [31:0] state;
    state = sample_state;
    smp_data = make_beat(current_symbol, beat_index, state);
    sample_state = state;
    if (beat_index == 0) begin
      smp_antenna = current_symbol.antenna;
      smp_symbol = current_symbol.position;
    end else begin
      // only the first beat's tags count
      smp_antenna = 8'(jitter(256));
      smp_symbol = 6'(jitter(64));
    end
    smp_last = (beat_index == current_symbol.beats - 1);
    smp_valid = 1'b1;
  endtask

  always @(negedge clk) begin
    if (stream_flush) begin
      stream_flush = 1'b0;
      symbol_queue.delete();
      stream_busy = 1'b0;
      smp_valid = 1'b0;
      smp_last = 1'b0;
    end else if (smp_taken) begin
      if (smp_last) begin
        if (current_symbol.index < SYMBOL_LIMIT)
          symbol_time[current_symbol.index] = clk_cycle;
        stream_busy = 1'b0;
        smp_valid = 1'b0;
        smp_last = 1'b0;
      end else begin
        beat_index++;
        if (current_symbol.bubbles && jitter(8) == 0) begin
          gap_cycles = 1 + jitter(3);
          smp_valid = 1'b0;
        end else begin
          present_beat();
        end
      end
    end else if (stream_busy && !smp_valid) begin
      if (gap_cycles > 0)
        gap_cycles--;
      else
        present_beat();
    end
    if (!stream_busy && symbol_queue.size() != 0 && !stream_flush) begin
      current_symbol = symbol_queue.pop_front();
      beat_index = 0;
      sample_state = current_symbol.seed;
      stream_busy = 1'b1;
      gap_cycles = current_symbol.bubbles ? jitter(3) : 0;
      if (gap_cycles == 0)
        present_beat();
    end
  end

  // sequence stream

  packet_item_t packet_queue [$];
  bit packet_busy = 1'b0;
  packet_item_t current_packet;
  int packet_beat;

  task automatic present_packet_beat();
    seq_tdata = sequences[current_packet.row * SEQ_BEATS + packet_beat];
    seq_tdest = (packet_beat == current_packet.first) ? current_packet.tdest : 7'(jitter(128));
    seq_tlast = current_packet.tlast && packet_beat == current_packet.last;
    seq_tvalid = 1'b1;
  endtask

  always @(negedge clk) begin
    if (seq_taken) begin
      if (packet_beat == current_packet.last) begin
        packet_busy = 1'b0;
        seq_tvalid = 1'b0;
        seq_tlast = 1'b0;
      end else begin
        packet_beat++;
        if (current_packet.bubbles && jitter(4) == 0)
          seq_tvalid = 1'b0;
        else
          present_packet_beat();
      end
    end else if (packet_busy && !seq_tvalid) begin
      present_packet_beat();
    end
    if (!packet_busy && packet_queue.size() != 0) begin
      current_packet = packet_queue.pop_front();
      packet_beat = current_packet.first;
      packet_busy = 1'b1;
      present_packet_beat();
    end
  end

  // stream ports stay low through a core reset
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 3 && (smp_ready !== 1'b0 || seq_tready !== 1'b0))
        error_note($sformatf("smp_ready %b seq_tready %b during core reset", smp_ready, seq_tready));
    end else begin
      if (core_low_edges > 0) begin
        core_high_edges = 1;
        core_low_edges = 0;
      end else if (core_high_edges > 0) begin
        core_high_edges++;
      end
      if (reset_seen && core_high_edges > 0 && core_high_edges <= 3
          && (smp_ready !== 1'b0 || seq_tready !== 1'b0))
        error_note($sformatf("smp_ready %b seq_tready %b before the core left reset",
                             smp_ready, seq_tready));
    end
  end

  // AHB master

  bit bus_busy = 1'b0;
  bit reader_enable = 1'b0;
  bit reader_busy = 1'b0;

  // hreadyout is low only in a data phase that the port extends
  bit data_phase = 1'b0;

  always @(posedge hclk) begin
    if (hclk_cycle >= 2 && !data_phase && ahb_hreadyout !== 1'b1)
      error_note($sformatf("ahb_hreadyout %b outside a data phase", ahb_hreadyout));
  end

  task automatic bus_get();
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_put();
    bus_busy = 1'b0;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit response);
    int waits;
    logic last_wait_resp;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do
      @(negedge hclk);
    while (hready_edge !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    data_phase = 1'b1;
    waits = 0;
    last_wait_resp = 1'b0;
    @(negedge hclk);
    while (hreadyout_edge !== 1'b1) begin
      waits++;
      last_wait_resp = hresp_edge;
      if (waits > 1000) begin
        error_note($sformatf("AHB access to %03h never completes", address));
        break;
      end
      @(negedge hclk);
    end
    data_phase = 1'b0;
    rdata = hrdata_edge;
    response = hresp_edge;
    if (waits != 1)
      error_note($sformatf("AHB access to %03h took %0d wait states", address, waits));
    if (response !== 1'b0 && response !== 1'b1)
      error_note($sformatf("AHB response to %03h is %b", address, response));
    else if (response && last_wait_resp !== 1'b1)
      error_note($sformatf("ERROR from %03h without its first response cycle", address));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output bit response);
    bus_get();
    ahb_access(1'b0, address, 32'h0, data, response);
    bus_put();
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output bit response);
    logic [31:0] ignored;
    bus_get();
    ahb_access(1'b1, address, data, ignored, response);
    bus_put();
  endtask

  // report records

  function automatic string describe(input logic [63:0] record);
    if (record[63])
      return $sformatf("end window %0d low %0d overflow %0d peaks %0d dropped %0d", record[15:0],
                       record[62:61], record[60], record[59:56], record[55:40]);
    return $sformatf("peak low %0d candidate %0d position %0d floor %0d metric %0d",
                     record[62:61], record[60:54], record[53:48], record[47:24], record[23:0]);
  endfunction

  task automatic check_record(input logic [63:0] record);
    if (verbose)
      $display("%0.1f ns: record %0d %016h (%s)", $realtime, read_index, record, describe(record));
    if (read_index >= expected_count) begin
      error_note($sformatf("unexpected report record %016h (%s)", record, describe(record)));
    end else if (record !== expected[read_index + 1]) begin
      error_note($sformatf("report record %0d is %016h (%s), expected %016h (%s)", read_index,
                           record, describe(record), expected[read_index + 1],
                           describe(expected[read_index + 1])));
    end
    read_index++;
  endtask

  task automatic wait_data_phase(input logic [11:0] address, output logic [31:0] rdata);
    int waits;
    waits = 0;
    @(negedge hclk);
    while (hreadyout_edge !== 1'b1 && waits < 1000) begin
      waits++;
      @(negedge hclk);
    end
    rdata = hrdata_edge;
    if (waits != 1)
      error_note($sformatf("AHB access to %03h took %0d wait states", address, waits));
    if (hresp_edge !== 1'b0)
      error_note($sformatf("read of %03h answered %b", address, hresp_edge));
  endtask

  // REPORT_HI's address phase overlaps REPORT_LO's data phase, as a pipelined master does
  task automatic read_one_record();
    logic [31:0] low;
    logic [31:0] high;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = A_REPORT_LO;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do
      @(negedge hclk);
    while (hready_edge !== 1'b1);
    ahb_haddr = A_REPORT_HI;
    data_phase = 1'b1;
    wait_data_phase(A_REPORT_LO, low);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_data_phase(A_REPORT_HI, high);
    data_phase = 1'b0;
    check_record({high, low});
  endtask

  initial begin
    logic [31:0] level;
    bit response;
    forever begin
      @(posedge hclk);
      if (reader_enable && !bus_busy) begin
        bus_get();
        reader_busy = 1'b1;
        ahb_access(1'b0, A_FIFO_LEVEL, 32'h0, level, response);
        if (level > 64)
          error_note($sformatf("FIFO_LEVEL reads %0d", level));
        else
          for (int i = 0; i < int'(level); i++)
            read_one_record();
        bus_put();
        reader_busy = 1'b0;
        repeat (4) @(posedge hclk);
      end
    end
  end

  // resets

  task automatic assert_resets(input int mask);
    if ((mask & CORE) != 0) begin
      @(negedge clk);
      stream_flush = 1'b1;
      rst_n = 1'b0;
    end else begin
      @(negedge hclk);
    end
    if ((mask & HOST) != 0)
      hresetn = 1'b0;
    reset_seen = 1'b1;
  endtask

  // address phase driven as the reset ends, so the first hclk edge samples it
  task automatic first_cycle_access(input int kind, input logic [11:0] address, input logic [31:0] data);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = (kind == 1);
    ahb_hsize = 3'd2;
    data_phase = 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    if (hready_edge !== 1'b1)
      error_note("ahb_hreadyout low at the first hclk edge after reset");
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = (kind == 1) ? data : 32'h0;
    @(negedge hclk);
    if (hreadyout_edge !== 1'b0)
      error_note("first transfer after reset answered without a wait state");
    waits = 1;
    while (hreadyout_edge !== 1'b1 && waits < 100) begin
      @(negedge hclk);
      waits++;
    end
    data_phase = 1'b0;
    if (hreadyout_edge !== 1'b1)
      error_note("first transfer after reset never completes");
    if (hresp_edge !== 1'b0)
      error_note($sformatf("first transfer after reset to %03h answered ERROR", address));
    if (kind == 2 && hrdata_edge !== data)
      error_note($sformatf("first read after reset of %03h gives %08h, expected %08h", address,
                           hrdata_edge, data));
  endtask

  task automatic release_resets(input int mask, input int kind, input logic [11:0] address,
                                input logic [31:0] data);
    bus_get();
    if ((mask & CORE) != 0)
      @(negedge clk);
    else
      @(negedge hclk);
    if ((mask & CORE) != 0)
      rst_n = 1'b1;
    if ((mask & HOST) != 0)
      hresetn = 1'b1;
    if (kind != 0)
      first_cycle_access(kind, address, data);
    else
      repeat (8) @(negedge hclk);
    bus_put();
  endtask

  task automatic pulse_resets(input int mask, input int core_cycles, input int host_cycles,
                              input int kind, input logic [11:0] address, input logic [31:0] data);
    bus_get();
    // both resets are low from time 0, which counts as the first assertion
    if ($realtime > 0.0)
      assert_resets(mask);
    else
      reset_seen = 1'b1;
    fork
      if ((mask & CORE) != 0) begin
        #(core_cycles * clk_period);
        rst_n = 1'b1;
      end
      if ((mask & HOST) != 0) begin
        #(host_cycles * HCLK_PERIOD);
        hresetn = 1'b1;
      end
    join
    // other accesses wait for the port logic to leave reset
    if (kind != 0)
      first_cycle_access(kind, address, data);
    else
      repeat (8) @(negedge hclk);
    bus_put();
  endtask

  // hresetn falls while a write waits in its data phase
  task automatic cancel_write(input logic [11:0] address, input logic [31:0] data, input int host_cycles);
    int edges;
    bus_get();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do
      @(negedge hclk);
    while (hready_edge !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    data_phase = 1'b1;
    hresetn = 1'b0;
    reset_seen = 1'b1;
    @(negedge hclk);
    edges = 0;
    do begin
      @(negedge hclk);
      edges++;
    end while (hreadyout_edge !== 1'b1 && edges < 2);
    data_phase = 1'b0;
    if (hreadyout_edge !== 1'b1)
      error_note("write in its data phase not ended after hresetn fell");
    #(host_cycles * HCLK_PERIOD - 3 * HCLK_PERIOD);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
    bus_put();
  endtask

  // workload figures

  task automatic report_figures(input int skip, input int first, input int per_window, input int windows);
    real inside_sum;
    int inside_count;
    real symbol_cycles;
    real close_cycles;
    real figure;
    int start;
    inside_sum = 0.0;
    inside_count = 0;
    for (int w = 0; w < windows; w++) begin
      start = first + w * per_window;
      for (int i = start + skip; i < start + per_window - 1; i++) begin
        inside_sum += real'(symbol_time[i + 1] - symbol_time[i]);
        inside_count++;
      end
    end
    symbol_cycles = inside_sum / inside_count;
    close_cycles = 0.0;
    for (int w = 1; w < windows; w++) begin
      start = first + w * per_window;
      close_cycles += real'(symbol_time[start + per_window - 1] - symbol_time[start - 1])
                      - per_window * symbol_cycles;
    end
    close_cycles = close_cycles / (windows - 1);
    if (verbose)
      for (int i = first; i < first + windows * per_window - 1; i++)
        $display("antenna-symbol %0d at %0d, %0d after the previous", i, symbol_time[i],
                 symbol_time[i] - symbol_time[i - 1]);
    if (close_cycles < 0.0)
      close_cycles = 0.0;
    figure = 192.0 * $ceil(symbol_cycles) + $ceil(close_cycles) / 64.0;
    $display("mean antenna-symbol spacing %0.2f cycles, window close %0.1f cycles", symbol_cycles,
             close_cycles);
    $display("FIGURE antenna_symbol_cycles %0d", int'($ceil(symbol_cycles)));
    $display("FIGURE window_close_cycles %0d", int'($ceil(close_cycles)));
    $display("symbol schedule %0.1f of %0.0f cycles", figure, SYMBOL_BUDGET);
    if (figure > SYMBOL_BUDGET)
      error_note("throughput requirement missed");
  endtask

  // watchdog
  longint budget = 0;

  initial begin
    wait (budget != 0);
    #(real'(budget) * clk_period);
    error_note($sformatf("watchdog after %0d clk cycles", budget));
    finish_run();
  end

  // script

  task automatic wait_limit(input string what, input longint limit, inout longint count);
    count++;
    if (count > limit) begin
      error_note($sformatf("timeout waiting for %s", what));
      finish_run();
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit response;
    longint count;
    count = 0;
    forever begin
      bus_read(address, data, response);
      if (response == 1'b0 && (data & mask) == (value & mask))
        break;
      repeat (4) @(posedge hclk);
      wait_limit($sformatf("register %03h & %08h == %08h, last %08h", address, mask, value, data),
                 20000, count);
    end
  endtask

  task automatic run_script();
    logic [127:0] op;
    logic [7:0] code;
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] data;
    bit response;
    longint count;
    symbol_item_t item;
    packet_item_t packet;
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      op = script[pc];
      code = op[127:120];
      a = op[119:112];
      b = op[111:104];
      c = op[103:96];
      d = op[95:64];
      e = op[63:32];
      f = op[31:0];
      count = 0;
      if (verbose)
        $display("%0.1f ns: step %0d %032h", $realtime, pc, op);
      case (code)
        OP_END: return;
        OP_BUDGET: budget = longint'(d);
        OP_SYM: begin
          item.antenna = a;
          item.position = b[5:0];
          item.beats = int'(c);
          item.seed = d;
          item.row = e[31:24];
          item.shift = int'(e[19:16]);
          item.amplitude = int'(e[15:0]);
          item.bubbles = f[0] && seed != 0;
          for (int i = 0; i <= int'(f[31:16]); i++) begin
            item.index = symbols_pushed;
            symbols_pushed++;
            symbol_queue.push_back(item);
          end
        end
        OP_SEQ: begin
          packet.tdest = a[6:0];
          packet.first = int'(b);
          packet.last = int'(c);
          packet.row = int'(d);
          packet.tlast = f[0];
          packet.bubbles = f[1] && seed != 0;
          packet_queue.push_back(packet);
        end
        OP_WAITS: begin
          while (symbol_queue.size() != 0 || stream_busy) begin
            @(posedge clk);
            wait_limit("the sample stream", 2000000, count);
          end
        end
        OP_WAITQ: begin
          while (packet_queue.size() != 0 || packet_busy) begin
            @(posedge clk);
            wait_limit("the sequence stream", 200000, count);
          end
        end
        OP_WRITE: begin
          bus_write(d[11:0], e, response);
          if (response != c[0])
            error_note($sformatf("write of %08h to %03h answered %0d, expected %0d", e, d[11:0],
                                 response, c[0]));
        end
        OP_READ: begin
          bus_read(d[11:0], data, response);
          if (response != c[0])
            error_note($sformatf("read of %03h answered %0d, expected %0d", d[11:0], response, c[0]));
          else if ((data & f) !== (e & f))
            error_note($sformatf("read of %03h gives %08h, expected %08h under mask %08h", d[11:0],
                                 data, e, f));
        end
        OP_POLL: poll(d[11:0], e, f);
        OP_SYNC: begin
          poll(A_HOST_STATUS, 32'h0, 32'h2);
          repeat (40) @(posedge hclk);
        end
        OP_WAITC: repeat (d) @(posedge clk);
        OP_WAITH: repeat (d) @(posedge hclk);
        OP_READER: begin
          reader_enable = a[0];
          while (reader_busy)
            @(posedge hclk);
        end
        OP_DRAIN: begin
          while (read_index < int'(d)) begin
            @(posedge hclk);
            wait_limit($sformatf("report record %0d, %0d read", d, read_index), 20000, count);
          end
        end
        OP_READN: begin
          bus_get();
          for (int i = 0; i < int'(d); i++)
            read_one_record();
          bus_put();
        end
        OP_RESET: pulse_resets(int'(a), int'(b), int'(c), int'(d), e[11:0], f);
        OP_RSTSET: assert_resets(int'(a));
        OP_RSTCLR: release_resets(int'(a), int'(d), e[11:0], f);
        OP_HCANCEL: cancel_write(d[11:0], e, int'(c));
        OP_IRQ: begin
          while (irq_edge !== a[0]) begin
            @(posedge hclk);
            wait_limit($sformatf("irq %0d", a[0]), 2000, count);
          end
        end
        OP_FIGURES: report_figures(int'(a), int'(d), int'(e), int'(f));
        OP_PACE: begin
          longint span;
          span = symbol_time[int'(d) + int'(e) - 1] - symbol_time[int'(d)];
          if (span > longint'(f) * longint'(e - 1))
            error_note($sformatf("%0d antenna-symbols from %0d took %0d cycles, at most %0d each",
                                 e, d, span, f));
        end
        default: begin
          error_note($sformatf("unknown script step %032h", op));
          return;
        end
      endcase
    end
  endtask

  // The sequence banks and the store SRAMs may be enabled only to load, read
  // or write a word, and a clock gate may open only while a beat or a result
  // is in its pipeline, so none of them is enabled once both streams are idle
  // and the lanes, the store and the drain have finished.
  task automatic check_quiet_activity();
    longint count = 0;
    longint unsigned bank_start;
    longint unsigned store_start;
    longint unsigned gate_start;
    while (symbol_queue.size() != 0 || stream_busy || packet_queue.size() != 0 || packet_busy) begin
      @(posedge clk);
      wait_limit("idle streams", 2000000, count);
    end
    repeat (QUIET_SETTLE) @(posedge clk);
    bank_start = rimd_bank_activity::enabled_cycles;
    store_start = rimd_store_activity::enabled_cycles;
    gate_start = rimd_gate_activity::enabled_cycles;
    rimd_gate_activity::name_open = 1'b1;
    repeat (QUIET_SPAN) @(posedge clk);
    rimd_gate_activity::name_open = 1'b0;
    if (rimd_bank_activity::enabled_cycles != bank_start)
      error_note($sformatf("sequence banks enabled in %0d bank-cycles with both streams idle",
                           rimd_bank_activity::enabled_cycles - bank_start));
    if (rimd_store_activity::enabled_cycles != store_start)
      error_note($sformatf("store SRAMs enabled in %0d cycles with both streams idle",
                           rimd_store_activity::enabled_cycles - store_start));
    // a netlist's clock gates are simulated from their Liberty view, which counts nothing
    if (rimd_gate_activity::gates == 0) begin
      $display("clock gates not counted: no clock gate model in this build");
    end else begin
      $display("%0d clock gates, open in %0d gate-cycles", rimd_gate_activity::gates,
               rimd_gate_activity::enabled_cycles);
      if (rimd_gate_activity::enabled_cycles != gate_start)
        error_note($sformatf("clock gates open in %0d gate-cycles with both streams idle, last %s",
                             rimd_gate_activity::enabled_cycles - gate_start,
                             rimd_gate_activity::last_open));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    jitter_state = xorshift(32'h2545F491 ^ seed);
    case_dir = (test_name == "random") ? $sformatf("tests/cases/random_%0d", seed)
                                       : {"tests/cases/", test_name};
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    expected[0] = '1;
    $readmemh({case_dir, "/script.hex"}, script);
    $readmemh({case_dir, "/expect.hex"}, expected);
    $readmemh("tests/cases/common/sequences.hex", sequences);
    expected_count = int'(expected[0]);
    if (script[0][127:120] != OP_BUDGET || expected[0] >= EXPECT_DEPTH) begin
      $display("no script for test %s in %s", test_name, case_dir);
      $display("BENCH FAIL");
      $error("missing case data");
      $finish;
    end
    $display("test %s seed %0d clk %0.4f ns, %0d report records expected", test_name, seed,
             clk_period, expected_count);
    run_script();
    check_quiet_activity();
    if (read_index != expected_count)
      error_note($sformatf("%0d report records read, %0d expected", read_index, expected_count));
    finish_run();
  end

endmodule
