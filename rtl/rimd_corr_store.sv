module rimd_corr_store #(
  parameter int LANES = rimd_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [1:0]             part_id,

  input  logic                   pass_end,
  input  logic                   energy_valid,
  input  logic [LANES-1:0][23:0] energy,
  input  logic [1:0]             update_slot,
  input  logic [5:0]             update_position,
  input  logic [6:0]             update_window_length,  // held for a write gate by position

  input  logic                   clear_request,
  input  logic                   close_request,
  input  logic [6:0]             window_length,
  input  logic                   credit_return,

  output logic                   dr_valid,
  output logic                   dr_kind,
  output logic [6:0]             dr_cand,
  output logic [5:0]             dr_pos,
  output logic [29:0]            dr_value,
  output logic [6:0]             dr_progress,
  output logic                   dr_busy
);

  localparam int ITEMS = 3 * LANES;
  localparam int LOW_LANES = (LANES + 1) / 2;
  localparam int HIGH_LANES = LANES - LOW_LANES;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETTLE,
    PHASE_FLOORS,
    PHASE_ISSUE,
    PHASE_LAND,
    PHASE_METRICS
  } phase_t;

  phase_t      phase;
  logic        draining;
  logic [6:0]  drain_length;
  logic [5:0]  walk_position;
  logic [2:0]  op_step;
  logic [4:0]  send_index;
  logic [3:0]  credits;
  logic        update_pending;
  logic        update_request;

  logic [7:0]  mem_address;
  logic        mem_enable;
  logic        update_write;
  logic        clear_write;
  logic [LANES-1:0][23:0] mem_write_data;
  logic [LANES-1:0][23:0] mem_read_data;
  logic [LANES-1:0][23:0] floor_delta;
  logic [2:0]  floor_slot;

  logic        read_update_0;
  logic        read_update_1;
  logic        read_update_2;
  logic        read_drain_0;
  logic        read_drain_1;
  logic        read_drain_2;
  logic [1:0]  read_slot_0;
  logic [1:0]  read_slot_1;
  logic [1:0]  read_slot_2;

  logic [LANES-1:0][2:0][29:0] floor_sum;
  logic [ITEMS-1:0][29:0]      drain_buffer;

  // port arbitration: update write, then update read, then the walk

  logic       update_write_want;
  logic       update_read_want;
  logic       update_read_grant;
  logic       walk_grant;
  logic       position_read;
  logic [1:0] walk_slot;
  logic       walk_is_write;
  logic       walk_last_op;
  logic       settled;
  logic       floor_clear;
  logic       sending;
  logic       last_item;

  assign update_write_want = read_update_2;
  assign update_read_want = energy_valid | update_request;
  assign update_read_grant = update_read_want & ~update_write_want;
  assign walk_grant = (phase == PHASE_ISSUE) & ~update_write_want & ~update_read_want;

  assign position_read = draining & ({1'b0, walk_position} < drain_length);
  assign walk_slot = op_step[2:1];
  assign walk_is_write = op_step[0] | ~position_read;
  assign walk_last_op = (walk_slot == 2'd2) & walk_is_write;

  assign settled = ~update_pending & ~update_write;
  assign floor_clear = (phase == PHASE_SETTLE) & settled;

  assign sending = ((phase == PHASE_FLOORS) | (phase == PHASE_METRICS)) & (credits != 4'd0);
  assign last_item = (send_index == 5'(ITEMS - 1));

  // memory port registers

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_enable <= 1'b0;
      update_write <= 1'b0;
      clear_write <= 1'b0;
      read_update_0 <= 1'b0;
      read_update_1 <= 1'b0;
      read_update_2 <= 1'b0;
      read_drain_0 <= 1'b0;
      read_drain_1 <= 1'b0;
      read_drain_2 <= 1'b0;
      update_request <= 1'b0;
      update_pending <= 1'b0;
    end
    else begin
      mem_enable <= update_write_want | update_read_grant | walk_grant;
      update_write <= update_write_want;
      clear_write <= walk_grant & walk_is_write;
      read_update_0 <= update_read_grant;
      read_update_1 <= read_update_0;
      read_update_2 <= read_update_1;
      read_drain_0 <= walk_grant & ~walk_is_write;
      read_drain_1 <= read_drain_0;
      read_drain_2 <= read_drain_1;
      update_request <= update_read_want & ~update_read_grant;
      if (pass_end)
        update_pending <= 1'b1;
      else if (update_write_want)
        update_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_write_want | update_read_grant)
      mem_address <= {update_slot, update_position};
    else
      mem_address <= {walk_slot, walk_position};
    read_slot_0 <= walk_slot;
    read_slot_1 <= read_slot_0;
    read_slot_2 <= read_slot_1;
  end

  // saturating add of the pass energies

  logic [LANES-1:0][23:0] updated_metric;
  logic [LANES-1:0][23:0] added_metric;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_add
    logic [24:0] sum;

    assign sum = {1'b0, mem_read_data[lane]} + {1'b0, energy[lane]};
    assign updated_metric[lane] = sum[24] ? 24'hffffff : sum[23:0];
    assign added_metric[lane] = sum[24] ? ~mem_read_data[lane] : energy[lane];
  end

  logic write_data_clk;

  rimd_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (update_write_want | (walk_grant & walk_is_write)),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    mem_write_data <= update_write_want ? updated_metric : '0;
    floor_delta <= added_metric;
    floor_slot <= 3'b001 << update_slot;
  end

  // store memories, lanes split over the two

  logic [127:0] low_write_data;
  logic [127:0] high_write_data;
  logic [127:0] low_read_data;
  logic [127:0] high_read_data;

  assign low_write_data = 128'(mem_write_data[LOW_LANES-1:0]);
  assign high_write_data = 128'(mem_write_data[LANES-1:LOW_LANES]);

  // update_write alone enables the floor sums, so a gate on that net stops the
  // store write and its floor update together
  rimd_sram_256x128 u_store_low (
    .clk          (clk),
    .enable       (mem_enable),
    .write_enable (update_write | clear_write),
    .address      (mem_address),
    .write_data   (low_write_data),
    .read_data    (low_read_data)
  );

  rimd_sram_256x128 u_store_high (
    .clk          (clk),
    .enable       (mem_enable),
    .write_enable (update_write | clear_write),
    .address      (mem_address),
    .write_data   (high_write_data),
    .read_data    (high_read_data)
  );

  logic read_data_clk;

  rimd_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_update_1 | read_drain_1),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    mem_read_data[LOW_LANES-1:0] <= low_read_data[24*LOW_LANES-1:0];
    mem_read_data[LANES-1:LOW_LANES] <= high_read_data[24*HIGH_LANES-1:0];
  end

  // floor sums

  logic floor_clk;
  logic [LANES-1:0][29:0] floor_next;

  rimd_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (update_write | floor_clear),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_floor
    logic [29:0] current;

    assign current = (floor_sum[lane][0] & {30{floor_slot[0]}})
                   | (floor_sum[lane][1] & {30{floor_slot[1]}})
                   | (floor_sum[lane][2] & {30{floor_slot[2]}});
    assign floor_next[lane] = current + {6'b0, floor_delta[lane]};

    for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
      always_ff @(posedge floor_clk) begin
        if (floor_clear)
          floor_sum[lane][slot] <= '0;
        else if (update_write && floor_slot[slot])
          floor_sum[lane][slot] <= floor_next[lane];
      end
    end
  end

  // drain buffer in candidate order, floor sums first

  logic buffer_clk;

  rimd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      ((floor_clear & draining) | read_drain_2),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_buffer
    for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
      always_ff @(posedge buffer_clk) begin
        if (!read_drain_2)
          drain_buffer[3*lane+slot] <= floor_sum[lane][slot];
        else if (read_slot_2 == 2'(slot))
          drain_buffer[3*lane+slot] <= {6'b0, mem_read_data[lane]};
      end
    end
  end

  // walk over the positions

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      draining <= 1'b0;
      drain_length <= 7'd64;
      walk_position <= '0;
      op_step <= '0;
      send_index <= '0;
      dr_progress <= 7'd64;
      dr_busy <= 1'b0;
    end
    else begin
      case (phase)
        PHASE_IDLE: begin
          if (close_request | clear_request) begin
            phase <= PHASE_SETTLE;
            draining <= close_request;
            drain_length <= window_length;
            walk_position <= '0;
            op_step <= '0;
            send_index <= '0;
            dr_progress <= '0;
            dr_busy <= 1'b1;
          end
        end

        PHASE_SETTLE: begin
          if (settled)
            phase <= draining ? PHASE_FLOORS : PHASE_ISSUE;
        end

        PHASE_FLOORS: begin
          if (sending) begin
            send_index <= last_item ? '0 : send_index + 5'd1;
            if (last_item)
              phase <= PHASE_ISSUE;
          end
        end

        PHASE_ISSUE: begin
          if (walk_grant) begin
            op_step <= position_read ? op_step + 3'd1 : op_step + 3'd2;
            if (walk_last_op) begin
              op_step <= '0;
              dr_progress <= {1'b0, walk_position} + 7'd1;
              if (position_read) begin
                phase <= PHASE_LAND;
              end
              else if (walk_position == 6'd63) begin
                phase <= PHASE_IDLE;
                dr_busy <= 1'b0;
              end
              else begin
                walk_position <= walk_position + 6'd1;
              end
            end
          end
        end

        PHASE_LAND: begin
          if (!(read_drain_0 | read_drain_1 | read_drain_2))
            phase <= PHASE_METRICS;
        end

        PHASE_METRICS: begin
          if (sending) begin
            send_index <= last_item ? '0 : send_index + 5'd1;
            if (last_item) begin
              if (walk_position == 6'd63) begin
                phase <= PHASE_IDLE;
                dr_busy <= 1'b0;
              end
              else begin
                phase <= PHASE_ISSUE;
                walk_position <= walk_position + 6'd1;
              end
            end
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // drain items with credits

  logic [6:0]  candidate_base;
  logic [29:0] item_value;

  assign candidate_base = 7'(part_id) * 7'(ITEMS);

  always_comb begin
    item_value = '0;
    for (int item = 0; item < ITEMS; item++) begin
      if (send_index == 5'(item))
        item_value = drain_buffer[item];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 4'd8;
      dr_valid <= 1'b0;
      dr_kind <= 1'b0;
      dr_cand <= '0;
      dr_pos <= '0;
      dr_value <= '0;
    end
    else begin
      credits <= credits + {3'b0, credit_return} - {3'b0, sending};
      dr_valid <= sending;
      if (sending) begin
        dr_kind <= (phase == PHASE_METRICS);
        dr_cand <= candidate_base + {2'b0, send_index};
        dr_pos <= (phase == PHASE_METRICS) ? walk_position : 6'd0;
        dr_value <= item_value;
      end
    end
  end

endmodule
