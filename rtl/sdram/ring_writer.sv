module ring_writer #(
  parameter int FLUSH_CYCLES   = 1024,
  parameter int STALL_CYCLES   = 4096,
  parameter int OPEN_CYCLES    = 160768,
  parameter int VOLUME_WORDS   = 32256,
  parameter int MAX_BURST      = 256,
  parameter int SLOT_WORDS     = 32768,
  parameter int FIFO_ADDR_BITS = 12
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    xrst,

  output logic                    fifo_rd_en,
  input  logic [17:0]             fifo_rd_data,
  input  logic                    fifo_rd_empty,
  input  logic [FIFO_ADDR_BITS:0] fifo_rd_used,

  output logic                    wr_begin,
  input  logic                    wr_grant,
  input  logic [8:0]              wr_slot,
  output logic                    wr_commit,
  output logic                    wr_abort,

  output logic                    mem_req,
  output logic [23:0]             mem_addr,
  output logic [8:0]              mem_len,
  input  logic                    mem_grant,
  input  logic                    mem_wr_next,
  output logic [15:0]             mem_wr_data,
  output logic                    mem_wr_mask,

  output logic                    link_active,
  output logic [FIFO_ADDR_BITS:0] high_water,
  output logic [31:0]             ring_aborts
);

  localparam logic [1:0] TAG_DATA  = 2'd0;
  localparam logic [1:0] TAG_START = 2'd1;
  localparam logic [1:0] TAG_END   = 2'd2;

  localparam int WORD_BITS = $clog2(VOLUME_WORDS + 1);
  localparam logic [WORD_BITS-1:0] ALL_WORDS = WORD_BITS'(VOLUME_WORDS);

  typedef enum logic [1:0] {S_IDLE, S_BEGIN, S_BASE, S_ACTIVE} state_t;

  state_t               state;
  logic [8:0]           granted_slot;
  logic [23:0]          base;
  logic                 head_valid;
  logic [17:0]          head;
  logic                 pop;
  logic [2:0]           held;
  logic [WORD_BITS-1:0] words_left;
  logic [8:0]           burst_left;
  logic                 broken;
  logic                 volume_bad;
  logic [$clog2(FLUSH_CYCLES)-1:0] idle_count;
  logic                 flush;
  logic [$clog2(STALL_CYCLES)-1:0] stall_count;
  logic                 stall;
  logic [$clog2(OPEN_CYCLES):0] age;
  logic                 expired;
  logic                 busy;
  logic                 feed;
  logic [9:0]           row_left;
  logic [8:0]           next_len;
  logic [8:0]           burst_len;
  logic                 complete;
  logic                 enough;
  logic [1:0]           settle;
  logic                 decide;
  logic [FIFO_ADDR_BITS+1:0] waiting;
  logic                 marker_pop;

  // slot base by shift and add, to keep the multipliers for the engines
  function automatic logic [23:0] slot_base(input logic [8:0] slot);
    logic [23:0] sum;
    sum = '0;
    for (int i = 0; i < 24; i++)
      if (SLOT_WORDS[i])
        sum = sum + (24'(slot) << i);
    return sum;
  endfunction

  sdram_lookahead #(.WIDTH(18)) lookahead (
    .clk(clk), .rst(rst || xrst),
    .fifo_rd_en(fifo_rd_en), .fifo_rd_data(fifo_rd_data), .fifo_rd_empty(fifo_rd_empty),
    .head_valid(head_valid), .head_data(head), .pop(pop), .held(held)
  );

  // burst data straight from the head entry
  assign busy        = mem_req || burst_left != 9'd0;
  assign feed        = head_valid && head[17:16] == TAG_DATA && !broken && !xrst;
  assign mem_wr_data = head[15:0];
  assign mem_wr_mask = !feed;
  assign pop         = (mem_wr_next && feed) || marker_pop;

  // next burst length, never past the volume or the sdram row. It and the tests on it are registered
  // a cycle ahead, so a decision waits two settle cycles after a grant or a pop for them to catch up.
  assign row_left = 10'd512 - {1'b0, mem_addr[8:0]};
  always_comb begin
    next_len = 9'(MAX_BURST);
    if (32'(words_left) < 32'(MAX_BURST))
      next_len = 9'(words_left);
    if (row_left < {1'b0, next_len})
      next_len = row_left[8:0];
  end
  assign waiting = {1'b0, fifo_rd_used} + (FIFO_ADDR_BITS + 2)'(held);

  logic base_ready;

  always_ff @(posedge clk) begin
    base       <= slot_base(granted_slot);
    base_ready <= state == S_BASE;
  end

  always_ff @(posedge clk) begin
    burst_len <= next_len;
    complete  <= words_left == '0;
    enough    <= waiting >= (FIFO_ADDR_BITS + 2)'(burst_len);
  end

  assign decide = !xrst && head_valid && !busy && settle == 2'b00;

  // a stream that stops short of a full burst is written out after a pause, so that the entry behind
  // it is seen and the render ports are not held off for good
  assign flush = idle_count == ($clog2(FLUSH_CYCLES))'(FLUSH_CYCLES - 1);

  // a volume whose stream stops, or that stays open too long, is dropped, so that link_active
  // cannot hold the render ports off. The age is a down counter whose sign bit ends the volume.
  assign stall = stall_count == ($clog2(STALL_CYCLES))'(STALL_CYCLES - 1);
  assign expired = age[$clog2(OPEN_CYCLES)];

  assign link_active = state != S_IDLE;

  always_comb begin
    marker_pop = 1'b0;
    if (!xrst && head_valid && !busy)
      case (state)
        S_IDLE:   marker_pop = 1'b1;
        S_ACTIVE: marker_pop = settle == 2'b00 && head[17:16] != TAG_START && head[17:16] != TAG_DATA;
        default:  marker_pop = 1'b0;
      endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_IDLE;
      wr_begin    <= 1'b0;
      wr_commit   <= 1'b0;
      wr_abort    <= 1'b0;
      mem_req     <= 1'b0;
      mem_addr    <= 24'd0;
      mem_len     <= 9'd0;
      words_left  <= '0;
      burst_left  <= 9'd0;
      settle      <= 2'b11;
      broken      <= 1'b0;
      volume_bad  <= 1'b0;
      idle_count  <= '0;
      stall_count <= '0;
      age         <= '0;
      high_water  <= '0;
      ring_aborts <= 32'd0;
    end else begin
      wr_begin  <= 1'b0;
      wr_commit <= 1'b0;
      wr_abort  <= 1'b0;
      settle    <= pop ? 2'b11 : {1'b0, settle[1]};

      if (fifo_rd_used > high_water)
        high_water <= fifo_rd_used;
      if (wr_abort || (xrst && state != S_IDLE))
        ring_aborts <= ring_aborts + 32'd1;

      // burst bookkeeping runs through a fence so that a granted burst drains masked
      if (mem_grant) begin
        mem_req    <= 1'b0;
        burst_left <= mem_len;
        broken     <= 1'b0;
        mem_addr   <= mem_addr + {15'd0, mem_len};
        words_left <= words_left - WORD_BITS'(mem_len);
        settle     <= 2'b11;
      end else if (mem_wr_next) begin
        burst_left <= burst_left - 9'd1;
        if (!feed) begin
          broken     <= 1'b1;
          volume_bad <= 1'b1;
        end
      end

      if (state == S_ACTIVE && !busy && head_valid && head[17:16] == TAG_DATA && !flush)
        idle_count <= idle_count + 1'b1;
      else
        idle_count <= '0;
      if (state == S_ACTIVE && !busy && !head_valid && !stall)
        stall_count <= stall_count + 1'b1;
      else
        stall_count <= '0;
      if (state == S_IDLE)
        age <= ($clog2(OPEN_CYCLES) + 1)'(OPEN_CYCLES - 2);
      else if (!expired)
        age <= age - 1'b1;

      case (state)
        S_IDLE:
          if (!xrst && head_valid && !busy && head[17:16] == TAG_START) begin
            wr_begin <= 1'b1;
            state    <= S_BEGIN;
          end

        // the slot base is formed from registers on both sides, because the ring's
        // slot register can sit far away and the shift-add is a deep cone
        S_BEGIN:
          if (wr_grant) begin
            granted_slot <= wr_slot;
            state        <= S_BASE;
          end

        S_BASE:
          if (base_ready) begin
            mem_addr   <= base;
            words_left <= ALL_WORDS;
            settle     <= 2'b11;
            volume_bad <= 1'b0;
            state      <= S_ACTIVE;
          end

        S_ACTIVE:
          if (decide) begin
            if (head[17:16] == TAG_END && complete && !volume_bad) begin
              wr_commit <= 1'b1;
              state     <= S_IDLE;
            end else if (head[17:16] != TAG_DATA || complete || expired) begin
              wr_abort <= 1'b1;
              state    <= S_IDLE;
            end else if (enough) begin
              mem_req <= 1'b1;
              mem_len <= burst_len;
            end else if (flush) begin
              mem_req <= 1'b1;
              mem_len <= 9'(waiting);
            end
          end else if (stall || (expired && !busy)) begin
            wr_abort <= 1'b1;
            state    <= S_IDLE;
          end

        default:
          state <= S_IDLE;
      endcase

      // the ring drops the open slot itself when it sees the fence
      if (xrst) begin
        state   <= S_IDLE;
        broken  <= 1'b1;
        mem_req <= 1'b0;
      end
    end
  end

endmodule
