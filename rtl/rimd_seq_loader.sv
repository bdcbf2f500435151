module rimd_seq_loader
  import rimd_pkg::*;
  import rimd_bus_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // sequence stream pins
  input  logic             seq_tvalid,
  output logic             seq_tready,
  input  logic [255:0]     seq_tdata,
  input  logic [6:0]       seq_tdest,
  input  logic             seq_tlast,

  // from the sequencer
  input  logic             ports_open,
  input  logic             allow,
  output logic             busy,

  // bank writes, one 32-bit word a cycle
  output logic [PARTS-1:0] ld_valid,
  output ld_word_t         ld_word
);

  localparam int          PART_CANDIDATES = SLOTS * LANES;
  localparam logic [3:0]  PACKET_BEATS    = 4'd9;
  localparam logic [2:0]  LAST_WORD       = 3'd7;

  logic          ready_q;
  logic          in_valid_q;
  logic          in_last_q;
  logic [6:0]    in_dest_q;
  logic [255:0]  in_data_q;

  logic          in_packet_q;
  logic [3:0]    beat_q;
  logic [6:0]    dest_q;
  logic          write_busy_q;
  logic [2:0]    word_q;
  logic [3:0]    write_beat_q;
  logic [6:0]    write_dest_q;

  logic          word_valid_q;
  logic [6:0]    word_dest_q;
  logic [6:0]    word_offset_q;
  logic [31:0]   word_data_q;
  logic          split_valid_q;
  logic [1:0]    split_part_q;
  logic [4:0]    split_rest_q;
  logic [6:0]    split_offset_q;
  logic [31:0]   split_data_q;
  logic          decoded_valid_q;
  logic [1:0]    decoded_part_q;
  logic [3:0]    decoded_lane_q;
  logic [7:0]    decoded_base_q;
  logic [6:0]    decoded_offset_q;
  logic [31:0]   decoded_data_q;

  logic          accept;
  logic          can_take;
  logic [3:0]    beat;
  logic [6:0]    dest;
  logic          word_send;
  logic [2:0]    word;
  logic [3:0]    word_beat;
  logic [6:0]    word_dest;
  logic          write;
  logic [1:0]    dest_part;
  logic [4:0]    dest_rest;
  logic [3:0]    rest_lane;
  logic [7:0]    rest_base;
  ld_word_t      word_next;
  logic          data_clk;
  logic          word_clk;
  logic          split_clk;
  logic          decoded_clk;
  logic          out_clk;
  logic          unit_rst_n;

  // local copy of the core reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // input register at the pins, also the beat buffer
  assign seq_tready = ready_q & port_rst_n;
  assign accept     = seq_tvalid & seq_tready;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_valid_q <= 1'b0;
      in_last_q  <= 1'b0;
      in_dest_q  <= 7'd0;
    end else begin
      in_valid_q <= accept;
      in_last_q  <= seq_tlast;
      in_dest_q  <= seq_tdest;
    end
  end

  rimd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data_q <= seq_tdata;
  end

  // packet framing, the candidate taken from the first beat
  assign beat = in_packet_q ? beat_q : 4'd0;
  assign dest = in_packet_q ? dest_q : in_dest_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_packet_q <= 1'b0;
      beat_q      <= 4'd0;
      dest_q      <= 7'd0;
    end else if (in_valid_q) begin
      in_packet_q <= ~in_last_q;
      dest_q      <= dest;
      if (beat != PACKET_BEATS) begin
        beat_q <= beat + 4'd1;
      end
    end
  end

  // eight words of a beat, the first in the cycle after the pins
  assign word_send = in_valid_q | write_busy_q;
  assign word      = word_q;
  assign word_beat = in_valid_q ? beat : write_beat_q;
  assign word_dest = in_valid_q ? dest : write_dest_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      word_q <= 3'd0;
    end else if (accept) begin
      word_q <= 3'd0;
    end else if (word_send) begin
      word_q <= word_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_busy_q <= 1'b0;
      write_beat_q <= 4'd0;
      write_dest_q <= 7'd0;
    end else if (word_send) begin
      write_busy_q <= word_q != LAST_WORD;
      write_beat_q <= word_beat;
      write_dest_q <= word_dest;
    end
  end

  // Ready is decided a cycle ahead: the beat register is free again in the
  // cycle that sends its last word, and no beat follows an accepted one.
  assign can_take = ports_open & (allow | (in_valid_q ? ~in_last_q : in_packet_q))
                  & ~in_valid_q & (~write_busy_q | (word_q >= 3'd6));

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= can_take & ~accept;
    end
  end

  assign busy = in_valid_q | in_packet_q | write_busy_q;

  // word stage
  assign write = word_send & (word_dest < 7'(CANDIDATES)) & (word_beat < PACKET_BEATS);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      word_valid_q    <= 1'b0;
      split_valid_q   <= 1'b0;
      decoded_valid_q <= 1'b0;
    end else begin
      word_valid_q    <= write;
      split_valid_q   <= word_valid_q;
      decoded_valid_q <= split_valid_q;
    end
  end

  rimd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_dest_q   <= word_dest;
    word_offset_q <= {word_beat, word};
    word_data_q   <= in_data_q[32*word +: 32];
  end

  // candidate to partition and the rest within it
  always_comb begin
    if (word_dest_q >= 7'(3 * PART_CANDIDATES)) begin
      dest_part = 2'd3;
      dest_rest = 5'(word_dest_q - 7'(3 * PART_CANDIDATES));
    end else if (word_dest_q >= 7'(2 * PART_CANDIDATES)) begin
      dest_part = 2'd2;
      dest_rest = 5'(word_dest_q - 7'(2 * PART_CANDIDATES));
    end else if (word_dest_q >= 7'(PART_CANDIDATES)) begin
      dest_part = 2'd1;
      dest_rest = 5'(word_dest_q - 7'(PART_CANDIDATES));
    end else begin
      dest_part = 2'd0;
      dest_rest = 5'(word_dest_q);
    end
  end

  rimd_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (word_valid_q),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_part_q   <= dest_part;
    split_rest_q   <= dest_rest;
    split_offset_q <= word_offset_q;
    split_data_q   <= word_data_q;
  end

  // lane and slot base word
  always_comb begin
    rest_lane = 4'(split_rest_q / 5'd3);
    case (split_rest_q % 5'd3)
      5'd1:    rest_base = 8'(BEATS);
      5'd2:    rest_base = 8'(2 * BEATS);
      default: rest_base = 8'd0;
    endcase
  end

  rimd_clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (split_valid_q),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_part_q   <= split_part_q;
    decoded_lane_q   <= rest_lane;
    decoded_base_q   <= rest_base;
    decoded_offset_q <= split_offset_q;
    decoded_data_q   <= split_data_q;
  end

  assign word_next.lane = decoded_lane_q;
  assign word_next.addr = decoded_base_q + {1'b0, decoded_offset_q};
  assign word_next.data = decoded_data_q;

  // output register
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ld_valid <= '0;
    end else begin
      for (int k = 0; k < PARTS; k++) begin
        ld_valid[k] <= decoded_valid_q & (decoded_part_q == k[1:0]);
      end
    end
  end

  rimd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (decoded_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ld_word <= word_next;
  end

endmodule
