module line_buffer #(
  parameter int PANE      = 384,
  parameter int ROW_BITS  = 10,
  parameter int WORD_BITS = $clog2(3 * PANE / 2)
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [1:0]           wr_slot,
  input  logic [WORD_BITS-1:0] wr_word,
  input  logic [15:0]          wr_data,
  input  logic                 row_done,
  input  logic [2:0]           row_present,
  output logic [ROW_BITS-1:0]  rows_fetched,
  output logic [ROW_BITS-1:0]  rows_consumed,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 line_open,
  input  logic                 line_first,
  input  logic                 line_close,
  input  logic [WORD_BITS-1:0] rd_word,
  output logic [15:0]          rd_data,
  output logic                 line_ready,
  output logic [2:0]           line_present,
  output logic                 underrun
);

  localparam int DEPTH = 4 << WORD_BITS;
  localparam logic [ROW_BITS-1:0] MAX_AHEAD = ROW_BITS'(3);

  function automatic logic [ROW_BITS-1:0] to_gray(input logic [ROW_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ROW_BITS-1:0] from_gray(input logic [ROW_BITS-1:0] value);
    logic [ROW_BITS-1:0] result;
    result[ROW_BITS-1] = value[ROW_BITS-1];
    for (int i = ROW_BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // even and odd bytes of each word
  logic [7:0] even_bytes [DEPTH];
  logic [7:0] odd_bytes  [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      even_bytes[{wr_slot, wr_word}] <= wr_data[7:0];
      odd_bytes[{wr_slot, wr_word}]  <= wr_data[15:8];
    end
  end

  // fetched rows
  logic [ROW_BITS-1:0] fetched_gray;
  logic [ROW_BITS-1:0] consumed_gray;
  logic [ROW_BITS-1:0] consumed_gray_seen;
  logic [2:0]          slot_present [4];

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      rows_fetched  <= '0;
      fetched_gray  <= '0;
      rows_consumed <= '0;
      for (int s = 0; s < 4; s++)
        slot_present[s] <= '0;
    end else begin
      if (row_done) begin
        rows_fetched <= rows_fetched + 1'b1;
        fetched_gray <= to_gray(rows_fetched + 1'b1);
        slot_present[rows_fetched[1:0]] <= row_present;
      end
      rows_consumed <= from_gray(consumed_gray_seen);
    end
  end

  cdc_sync #(.WIDTH(ROW_BITS)) consumed_sync (
    .clk(wr_clk), .rst(wr_rst), .d(consumed_gray), .q(consumed_gray_seen)
  );

  // consumed rows
  logic [ROW_BITS-1:0] fetched_gray_seen;
  logic [ROW_BITS-1:0] fetched_seen;
  logic [ROW_BITS-1:0] consumed;
  logic [ROW_BITS-1:0] ahead;
  logic                in_time;
  logic [1:0]          read_slot;
  logic                started;
  logic [2:0]          present_xdata;

  cdc_sync #(.WIDTH(ROW_BITS)) fetched_sync (
    .clk(rd_clk), .rst(rd_rst), .d(fetched_gray), .q(fetched_gray_seen)
  );

  assign ahead   = fetched_seen - consumed;
  assign in_time = ahead != 0 && ahead <= MAX_AHEAD;

  // slot_present is read only once the row count shows it written, like fifo memory,
  // and lands in an _xdata flop so that the flow lists the crossing
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      fetched_seen  <= '0;
      consumed      <= '0;
      consumed_gray <= '0;
      read_slot     <= '0;
      started       <= 1'b0;
      line_ready    <= 1'b0;
      present_xdata <= '0;
      underrun      <= 1'b0;
    end else begin
      fetched_seen <= from_gray(fetched_gray_seen);
      underrun     <= 1'b0;
      // after a reset the first line is taken only with row 0 written. The fetcher leaves reset
      // only a few cycles ahead of this side, and a row it could not have fetched is no underrun.
      if (line_open && (started || (line_first && in_time))) begin
        started       <= 1'b1;
        read_slot     <= consumed[1:0];
        line_ready    <= in_time;
        present_xdata <= slot_present[consumed[1:0]];
        underrun      <= !in_time;
      end else if (line_close && started) begin
        line_ready    <= 1'b0;
        consumed      <= consumed + 1'b1;
        consumed_gray <= to_gray(consumed + 1'b1);
      end
    end
  end

  assign line_present = present_xdata;

  // two-cycle read
  logic [7:0] even_read;
  logic [7:0] odd_read;

  always_ff @(posedge rd_clk) begin
    even_read <= even_bytes[{read_slot, rd_word}];
    odd_read  <= odd_bytes[{read_slot, rd_word}];
    rd_data   <= {odd_read, even_read};
  end

endmodule
