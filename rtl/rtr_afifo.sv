module rtr_afifo #(
  parameter int WIDTH = 138,
  parameter int DEPTH = 12
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_free,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // pointers step through the 2*DEPTH middle codes of the 5-bit reflected Gray code,
  // whose first and last codes differ only in the top bit, which keeps the wrap a one-bit step
  localparam logic [4:0] FIRST_INDEX = 5'(16 - DEPTH);
  localparam logic [4:0] LAST_POSITION = 5'(2 * DEPTH - 1);
  localparam logic [4:0] FIRST_GRAY = FIRST_INDEX ^ (FIRST_INDEX >> 1);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [4:0] wr_position;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_sync;
  logic [4:0] rd_position_seen;
  logic [4:0] wr_used;
  logic [4:0] wr_position_next;
  logic [4:0] wr_position_after;
  logic [3:0] wr_room;
  logic [4:0] wr_index_next;
  logic [ADDRESS_WIDTH-1:0] wr_address;
  logic       wr_accept;
  logic       wr_wrapped;
  logic       wr_ready;
  logic       rd_ready_seen;

  logic [4:0] rd_position;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_sync;
  logic [4:0] rd_position_next;
  logic [4:0] rd_index_next;
  logic [ADDRESS_WIDTH-1:0] rd_address;
  logic       rd_ready;
  logic       wr_ready_seen;
  logic       rd_match;

  function automatic logic [4:0] gray_to_position(input logic [4:0] gray);
    logic [4:0] index;
    index[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index - FIRST_INDEX;
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] position_to_address(input logic [4:0] position);
    return ADDRESS_WIDTH'((position >= 5'(DEPTH)) ? position - 5'(DEPTH) : position);
  endfunction

  // Each side waits until it sees the other side out of reset, because a side whose
  // clock starts late would leave a stale pointer behind. The flag clears without a
  // clock, so a side whose clock is stopped through a reset never shows a stale one.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= 1'b1;
    end
  end

  rtr_sync u_sync_rd_ready (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ready),
    .q     (rd_ready_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= 1'b1;
    end
  end

  rtr_sync u_sync_wr_ready (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ready),
    .q     (wr_ready_seen)
  );

  // write side
  assign wr_accept = wr_en && (wr_free != 4'd0);
  assign wr_address = position_to_address(wr_position);
  assign wr_position_next = (wr_position == LAST_POSITION) ? 5'd0 : wr_position + 5'd1;
  assign wr_index_next = wr_position_next + FIRST_INDEX;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_position <= '0;
      wr_gray <= FIRST_GRAY;
    end else if (wr_accept) begin
      wr_position <= wr_position_next;
      wr_gray <= wr_index_next ^ (wr_index_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_address] <= wr_data;
    end
  end

  rtr_sync #(
    .WIDTH       (5),
    .RESET_VALUE (FIRST_GRAY)
  ) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // The free count is registered so that the write enable, which fans out to every
  // storage row, starts from a flop. It already counts this cycle's write, and a read
  // shows a cycle later, so it never overstates the room.
  assign rd_position_seen = gray_to_position(rd_gray_sync);
  assign wr_position_after = wr_accept ? wr_position_next : wr_position;
  assign wr_wrapped = (wr_position_after < rd_position_seen);
  assign wr_used = wr_position_after - rd_position_seen + (wr_wrapped ? 5'(2 * DEPTH) : 5'd0);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_room <= 4'd0;
    end else begin
      wr_room <= 4'(5'(DEPTH) - wr_used);
    end
  end

  assign wr_free = rd_ready_seen ? wr_room : 4'd0;

  // read side
  assign rd_address = position_to_address(rd_position);
  assign rd_position_next = (rd_position == LAST_POSITION) ? 5'd0 : rd_position + 5'd1;
  assign rd_index_next = rd_position_next + FIRST_INDEX;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_position <= '0;
      rd_gray <= FIRST_GRAY;
    end else if (rd_en && !rd_empty) begin
      rd_position <= rd_position_next;
      rd_gray <= rd_index_next ^ (rd_index_next >> 1);
    end
  end

  rtr_sync #(
    .WIDTH       (5),
    .RESET_VALUE (FIRST_GRAY)
  ) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_match = (rd_gray == wr_gray_sync);
  assign rd_empty = rd_match || !wr_ready_seen;
  assign rd_data = storage[rd_address];

  // A write is dropped while the read side is not yet seen out of reset. The link is DOWN
  // then and ignores what it receives, so only a write into a full FIFO is an error.
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && rd_ready_seen) begin
      assert (!(wr_en && wr_free == 4'd0));
    end
  end

endmodule
