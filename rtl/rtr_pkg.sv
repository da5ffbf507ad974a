package rtr_pkg;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_INIT = 2'd1;
  localparam logic [1:0] KIND_FLIT = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  localparam logic [1:0] ESC_SLOTS = 2'd2;
  localparam logic [3:0] SH_SLOTS = 4'd14;
  localparam int TX_STOP_FREE = 7;

  // CRC of the all-zero message, the correction for a sum of two partial CRCs
  localparam logic [15:0] CRC_ZERO = 16'hAAC5;

  typedef struct packed {
    logic [1:0]   kind;
    logic         head;
    logic         tail;
    logic [2:0]   vc;
    logic         poison;
    logic         ret_esc;
    logic         ret_sh;
    logic [127:0] data;
  } entry_t;

  localparam int ENTRY_WIDTH = $bits(entry_t);

endpackage
