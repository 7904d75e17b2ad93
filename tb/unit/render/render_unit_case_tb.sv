`timescale 1ns/1ps
module render_unit_case_tb;

  parameter int BEAMS   = 8;
  parameter int SAMPLES = 16;
  parameter int PANE    = 16;

  localparam int VOLUME_WORDS = BEAMS * BEAMS * SAMPLES / 2;
  localparam int STREAM_WORDS = 3 * (PANE * PANE / 2 + 2);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic clk = 0;
  logic clk_sdram = 0;
  always #6.667 clk = ~clk;
  always #5.0 clk_sdram = ~clk_sdram;

  logic rst = 1;
  logic sdram_rst = 1;

  logic         commit_valid = 0;
  logic [754:0] commit_data = '0;
  logic         table_valid = 0;
  logic [43:0]  table_data = '0;
  logic         table_refused;
  logic [2:0]   table_busy;
  logic [2:0]   map_busy;
  logic [2:0]   plane_map_bank;
  logic         load_req_valid;
  logic         load_req_ready;
  logic [33:0]  load_req_data;
  logic         load_resp_valid = 0;
  logic [33:0]  load_resp_data = '0;
  logic         ld_rd_en;
  logic [15:0]  ld_rd_data;
  logic         ld_rd_empty = 1;
  logic         fb_wr_en;
  logic [17:0]  fb_wr_data;
  logic         fb_wr_full;
  logic [11:0]  fb_wr_used;
  logic         volume_complete;
  logic [31:0]  loaded_record;
  logic         loaded_valid;
  logic [31:0]  pass_count;
  logic [31:0]  load_count;
  logic [31:0]  load_failure_count;
  logic [31:0]  table_refused_count;

  // the unit's own reset stands for the global one here
  logic       rst_config;
  logic [2:0] plane_active, plane_bank;

  assign rst_config = rst;

  render_unit #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE), .RETRY_WAIT(64)) dut (
    .fence_sdram(1'b0), .fence_ctrl(1'b0), .*
  );

  logic        fb_rd_en = 0;
  logic [17:0] fb_rd_data;
  logic        fb_rd_empty;
  logic [11:0] fb_rd_used;

  async_fifo #(.WIDTH(18), .ADDR_BITS(11)) fb_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_en(fb_wr_en), .wr_data(fb_wr_data),
    .wr_full(fb_wr_full), .wr_used(fb_wr_used),
    .rd_clk(clk_sdram), .rd_rst(sdram_rst), .rd_en(fb_rd_en), .rd_data(fb_rd_data),
    .rd_empty(fb_rd_empty), .rd_used(fb_rd_used)
  );

  // The EBRs come up as zero after configuration. The engine reads words that no volume has
  // written and lets their X reach the results in four-state simulation, so zero them here.
  for (genvar c = 0; c < 4; c++) begin : clear_copy
    for (genvar n = 0; n < 8; n++) begin : clear_bank
      initial
        for (int a = 0; a < 8192; a++)
          dut.copy[c].memory.bank[n].mem[a] = '0;
    end
  end

  // case inputs
  logic [754:0] commit_file [1];
  logic [43:0]  tables [1024];
  logic [15:0]  words [VOLUME_WORDS];
  logic [17:0]  stream [STREAM_WORDS];
  int           table_count;
  int           word_count;
  int           stream_count;
  string        directory;

  // loader fifo
  int next_word = 0;
  bit feeding = 0;

  always @(posedge clk) begin
    if (rst) begin
      ld_rd_empty <= 1'b1;
    end else begin
      if (ld_rd_en && !ld_rd_empty) begin
        ld_rd_data <= words[next_word];
        next_word++;
      end
      ld_rd_empty <= !feeding || next_word >= word_count
                     || ($urandom % 100) < 20;
    end
  end

  assign load_req_ready = !rst;

  int requests = 0;
  always @(posedge clk)
    if (load_req_valid && load_req_ready)
      requests++;

  // frame-buffer fifo read side
  logic fb_rd_pending = 0;
  int   words_read = 0;
  int   word_errors = 0;

  always @(posedge clk_sdram) begin
    if (sdram_rst) begin
      fb_rd_pending <= 0;
      fb_rd_en      <= 0;
    end else begin
      if (fb_rd_pending) begin
        if (words_read >= stream_count || fb_rd_data !== stream[words_read]) begin
          if (word_errors < 8)
            $display("word %0d: got %h, expected %h", words_read, fb_rd_data,
                     words_read < stream_count ? stream[words_read] : 18'h3FFFF);
          word_errors++;
        end
        words_read++;
      end
      fb_rd_pending <= fb_rd_en && !fb_rd_empty;
      fb_rd_en      <= ($urandom % 100) < 70;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", directory) || !$value$plusargs("tables=%d", table_count)
        || !$value$plusargs("words=%d", word_count) || !$value$plusargs("stream=%d", stream_count)) begin
      $display("FAIL missing +case, +tables, +words or +stream");
      $display("0 passed, 1 failed");
      $fatal(1, "no case");
    end
    $readmemh({directory, "/commit.hex"}, commit_file);
    $readmemh({directory, "/tables.hex"}, tables, 0, table_count - 1);
    $readmemh({directory, "/words.hex"}, words);
    $readmemh({directory, "/stream.hex"}, stream);
    check(word_count == VOLUME_WORDS && stream_count == STREAM_WORDS && !$isunknown(commit_file[0])
          && !$isunknown(words[VOLUME_WORDS - 1]) && !$isunknown(stream[STREAM_WORDS - 1]),
          "case files match the configuration");

    repeat (10) @(posedge clk);
    #1 rst = 0;
    @(posedge clk_sdram);
    #1 sdram_rst = 0;

    // opacity tables and gray maps, then the commit
    for (int t = 0; t < table_count; t++) begin
      @(posedge clk);
      #1 table_valid = 1;
      table_data = tables[t];
      @(posedge clk);
      #1 table_valid = 0;
      repeat (6) @(posedge clk);
    end
    check(table_refused_count == 0, "every table write taken");
    @(posedge clk);
    #1 commit_valid = 1;
    commit_data = commit_file[0];
    @(posedge clk);
    #1 commit_valid = 0;

    // the first request loads record 0
    wait (requests == 1);
    repeat (4) @(posedge clk);
    #1 load_resp_valid = 1;
    load_resp_data = {2'd2, 32'd0};
    feeding = 1;
    @(posedge clk);
    #1 load_resp_valid = 0;
    wait (volume_complete);
    check(next_word == word_count, "whole volume loaded");

    // one pass, then hold at the next request
    wait (requests == 2);
    repeat (200) @(posedge clk);
    check(pass_count == 1, "one pass rendered");
    check(words_read == stream_count, $sformatf("%0d of %0d fifo words read", words_read, stream_count));
    check(word_errors == 0, $sformatf("fifo stream matches expect.hex (%0d wrong)", word_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "case failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
