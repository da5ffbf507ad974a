module rtr_rx
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] phyrx_data,
  input  logic [15:0] phyrx_ctl,
  input  logic        link_up,
  output logic        fifo_wr_en,
  output entry_t      fifo_wr_data
);

  logic        up;
  logic        capture_live;
  logic [63:0] capture_data;
  logic [15:0] capture_ctl;
  logic        capture_first;

  logic        have_first;
  logic [63:0] first_data;
  logic [10:1] first_ctl;
  logic        first_crc_high;
  logic [15:0] first_crc;
  logic [15:0] first_crc_next;

  logic [15:0] second_crc;
  logic [15:0] crc_expected;
  logic [15:0] crc_received;
  logic        pair_done;
  logic        frame_error;

  logic        check_valid;
  logic        check_bad;
  entry_t      check_entry;
  logic        check_useful;

  // capture at the pins
  always_ff @(posedge clk) begin
    capture_data <= phyrx_data;
    capture_ctl <= phyrx_ctl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_live <= 1'b0;
    end else begin
      capture_live <= 1'b1;
    end
  end

  rtr_sync u_sync_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_up),
    .q     (up)
  );

  assign capture_first = capture_ctl[0];

  // pair alignment
  // while the link is not UP a first word restarts the pair and a stray second word is
  // discarded, and while UP both cases are framing errors
  assign pair_done = capture_live && !capture_first && have_first;
  assign frame_error = capture_live && up && (capture_first == have_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_first <= 1'b0;
    end else if (capture_live) begin
      have_first <= capture_first;
    end
  end

  // the first word's share of the CRC is formed while the second word is on its way
  rtr_crc u_crc_first (
    .message ({64'd0, capture_data, capture_ctl[14:0]}),
    .crc     (first_crc_next)
  );

  always_ff @(posedge clk) begin
    if (capture_live && capture_first) begin
      first_data <= capture_data;
      first_ctl <= capture_ctl[10:1];
      first_crc_high <= capture_ctl[15];
      first_crc <= first_crc_next;
    end
  end

  // CRC check
  rtr_crc u_crc_second (
    .message ({capture_data, 79'd0}),
    .crc     (second_crc)
  );

  assign crc_expected = first_crc ^ second_crc ^ CRC_ZERO;
  assign crc_received = {first_crc_high, capture_ctl[15:1]};

  // entries are kept at least two cycles apart, which keeps the FIFO from filling while
  // the core reads one per core cycle, and an error next to another entry is dropped for that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_bad <= 1'b0;
    end else begin
      check_valid <= (pair_done || frame_error) && !check_valid;
      check_bad <= frame_error || (crc_expected != crc_received) || (first_ctl[2:1] == KIND_ERROR);
    end
  end

  always_ff @(posedge clk) begin
    check_entry.kind <= first_ctl[2:1];
    check_entry.head <= first_ctl[3];
    check_entry.tail <= first_ctl[4];
    check_entry.vc <= first_ctl[7:5];
    check_entry.poison <= first_ctl[8];
    check_entry.ret_esc <= first_ctl[9];
    check_entry.ret_sh <= first_ctl[10];
    check_entry.data <= {capture_data, first_data};
  end

  // entry build and FIFO write
  always_comb begin
    fifo_wr_data = check_entry;
    if (check_bad) begin
      fifo_wr_data = '0;
      fifo_wr_data.kind = KIND_ERROR;
    end
  end

  assign check_useful = check_bad || (check_entry.kind != KIND_IDLE) || check_entry.ret_esc || check_entry.ret_sh;
  assign fifo_wr_en = check_valid && check_useful;

endmodule
