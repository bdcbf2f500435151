package rimd_bus_pkg;

  // broadcast control that travels with each sample beat
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] slot;
    logic [5:0] pos;
    logic [7:0] addr;
    logic       close;
    logic       clear;
    logic [6:0] win_len;
    logic [4:0] scale;
  } bc_ctrl_t;

  localparam bc_ctrl_t BC_CTRL_RESET = '{
    valid:   1'b0,
    first:   1'b0,
    last:    1'b0,
    slot:    2'd0,
    pos:     6'd0,
    addr:    8'd0,
    close:   1'b0,
    clear:   1'b0,
    win_len: 7'd64,
    scale:   5'd16
  };

  // bank write, without its per-partition valid
  typedef struct packed {
    logic [3:0]  lane;
    logic [7:0]  addr;
    logic [31:0] data;
  } ld_word_t;

  // drain item
  typedef struct packed {
    logic        kind;
    logic [6:0]  cand;
    logic [5:0]  pos;
    logic [29:0] value;
  } dr_item_t;

  typedef struct packed {
    logic       valid;
    logic       busy;
    logic [6:0] progress;
  } dr_status_t;

  localparam dr_status_t DR_STATUS_RESET = '{
    valid:    1'b0,
    busy:     1'b0,
    progress: 7'd64
  };

endpackage
