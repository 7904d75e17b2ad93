`timescale 1ns / 1ps

// The write side of the link FIFO as slab_top.sv builds it (cut out by
// tools/link_fifo_write_wrap.py), driven by a framer that writes only while
// link_wr_full is low, as link_rx does, and read by a reader that stalls until the FIFO fills and
// then drains it. The write is registered, so the framer sees the FIFO full four entries early
// (doc/link.rst, Link FIFO) and no word is ever refused. Checks: no registered word of the framer
// meets a full FIFO, every word arrives once and in order, the FIFO fills to its early-full
// level, and after a fence of both sides in a write cycle the FIFO starts empty and takes no word
// that was not written after the fence.
module tb_link_fifo_write;

  logic clk_link = 1'b0;
  logic clk_sdram = 1'b0;
  always #4.0 clk_link = ~clk_link;
  always #5.0 clk_sdram = ~clk_sdram;

  logic        xrst_link_sdram = 1'b1;
  logic        xrst_sdram_link = 1'b1;
  logic        wr_en = 1'b0;
  logic [17:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic        wr_full, fifo_wr_en, fifo_full, rd_empty;
  logic [17:0] fifo_wr_data;
  logic [12:0] fifo_used, rd_used;

  link_fifo_write dut (
    .clk_link(clk_link), .clk_sdram(clk_sdram), .xrst_link_sdram(xrst_link_sdram),
    .xrst_sdram_link(xrst_sdram_link), .in_wr_en(wr_en), .in_wr_data(wr_data), .in_rd_en(rd_en),
    .out_wr_full(wr_full), .out_fifo_wr_en(fifo_wr_en), .out_fifo_wr_data(fifo_wr_data),
    .out_fifo_full(fifo_full), .out_fifo_used(fifo_used), .out_rd_empty(rd_empty), .out_rd_used(rd_used)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // framer: a new word on every clk_link edge at which it sees link_wr_full low, while enabled
  bit          framer_on = 1'b0;
  logic [17:0] next_word = 18'd1;
  int          words_written = 0;
  int          refused = 0;
  int          max_used = 0;
  logic        wrote_last = 1'b0;

  // fifo_wr_en carries the framer's write of two edges back, which wrote_last holds; an enable that
  // is high without one (held through a fence) is not a word of the framer, and refusing it loses
  // nothing, so only refused words of the framer count
  always @(posedge clk_link) begin
    wrote_last <= wr_en;
    if (framer_on && !wr_full && !xrst_link_sdram) begin
      wr_en <= 1'b1;
      wr_data <= next_word;
      next_word <= next_word + 18'd1;
      words_written++;
    end else
      wr_en <= 1'b0;
    if (!xrst_link_sdram && fifo_wr_en && wrote_last && fifo_full) begin
      refused++;
      if (refused <= 4)
        $display("write of %h refused by a full FIFO at %0t", fifo_wr_data, $time);
    end
    if (!xrst_link_sdram && fifo_used > max_used && !fifo_full)
      max_used = fifo_used;
  end

  // reader: rd_data holds the word of a read from the edge after it
  bit          reader_on = 1'b0;
  bit          pending = 1'b0;
  logic [17:0] expected = 18'd1;
  int          words_read = 0;
  int          order_errors = 0;

  always @(posedge clk_sdram) begin
    if (pending) begin
      if (dut.link_rd_data !== expected) begin
        order_errors++;
        if (order_errors <= 4)
          $display("read %h, expected %h at %0t", dut.link_rd_data, expected, $time);
      end
      expected <= dut.link_rd_data + 18'd1;
      words_read++;
    end
    pending <= !xrst_sdram_link && rd_en && !rd_empty;
    rd_en <= reader_on && ($urandom % 4 != 0);
  end

  task automatic fence_both();
    @(negedge clk_link);
    xrst_link_sdram = 1'b1;
    #3;
    xrst_sdram_link = 1'b1;
    repeat (10) @(negedge clk_sdram);
    xrst_sdram_link = 1'b0;
    repeat (3) @(negedge clk_link);
    xrst_link_sdram = 1'b0;
  endtask

  initial begin
    repeat (5) @(negedge clk_link);
    xrst_sdram_link = 1'b0;
    @(negedge clk_link);
    xrst_link_sdram = 1'b0;

    // fill with the reader stalled, hold full for a while, then drain while writing
    framer_on = 1'b1;
    wait (wr_full && fifo_used > 13'd4000);
    repeat (200) @(posedge clk_link);
    reader_on = 1'b1;
    repeat (20000) @(posedge clk_link);
    framer_on = 1'b0;
    wait (rd_empty && !pending);
    repeat (20) @(posedge clk_sdram);
    reader_on = 1'b0;

    check(refused == 0, $sformatf("no registered write meets a full FIFO (%0d refused)", refused));
    check(max_used >= 4092, $sformatf("the FIFO fills to its early-full level (%0d entries)", max_used));
    check(order_errors == 0, $sformatf("every word read once and in order (%0d out of order)", order_errors));
    check(words_read == words_written, $sformatf("words read %0d, written %0d", words_read, words_written));

    // a fence of both sides in a write cycle: the FIFO restarts empty, and the words written after
    // it are the first read
    framer_on = 1'b1;
    repeat (300) @(posedge clk_link);
    wait (wr_en);
    fence_both();
    framer_on = 1'b0;
    repeat (40) @(posedge clk_link);
    check(rd_empty && rd_used == 0, "the FIFO is empty after the fence");
    expected = next_word;
    words_read = 0;
    words_written = 0;
    framer_on = 1'b1;
    reader_on = 1'b1;
    repeat (3000) @(posedge clk_link);
    framer_on = 1'b0;
    wait (rd_empty && !pending);
    repeat (20) @(posedge clk_sdram);
    check(order_errors == 0 && words_read == words_written && words_read > 0,
          $sformatf("after the fence: %0d read, %0d written, %0d out of order", words_read, words_written,
                    order_errors));
    check(refused == 0, $sformatf("no write refused after the fence (%0d)", refused));

    $display("tb_link_fifo_write: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_link_fifo_write failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_link_fifo_write: time-out");
    $display("tb_link_fifo_write: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_link_fifo_write time-out");
  end

endmodule
