`timescale 1ns / 1ps

module tb_sdram_unit #(
  parameter int BEAMS      = 8,
  parameter int SAMPLES    = 16,
  parameter int PANE       = 16,
  parameter int RING_SLOTS = 6,
  parameter int TRAFFIC    = 0,
  parameter int PHASES     = 5,
  parameter real CLOCK_DELAY    = 4.0,
  parameter real COMMAND_DELAY  = 4.5,
  parameter real READ_DELAY     = 1.6,
  parameter real T_AC           = 6.0,
  parameter int  EXPECT_CAPTURE = 6
);

  localparam int VOLUME_WORDS = BEAMS * BEAMS * SAMPLES / 2;
  localparam int SLOT_WORDS   = (VOLUME_WORDS + 511) / 512 * 512;
  localparam int ROW_STRIDE   = 1 << $clog2(PANE / 2);
  localparam int ROW_WORDS    = PANE / 2;
  localparam int FB_BASE      = RING_SLOTS * SLOT_WORDS;
  localparam int BUFFER_SIZE  = PANE * ROW_STRIDE;
  localparam int WORD_BITS    = $clog2(3 * PANE / 2);
  localparam int LINE_CYCLES  = TRAFFIC != 0 ? 2222 : 120;

  localparam logic [1:0] TAG_DATA = 2'd0, TAG_START = 2'd1, TAG_END = 2'd2, TAG_ABORT = 2'd3;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  always #5 clk = ~clk;
  always #5.05 link_clk = ~link_clk;

  logic rst = 1'b1;
  logic link_fence = 1'b0;
  logic render_fence = 1'b0;
  logic pixel_fence = 1'b0;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // monitor state
  int commits = 0;
  int aborts = 0;
  int fb_dones = 0;
  int fb_aborts = 0;
  int fb_done_early = 0;
  int frame_grants = 0;
  int render_grants_in_link = 0;
  int granted_buffer [3];
  int frame_plane [3];
  int buffer_plane [3][3];
  int fetch_plane [3];
  int row_plane [4][3];

  function automatic logic [15:0] volume_word(input int volume, input int index);
    return 16'(volume * 40503 + index * 9973 + (index >> 7));
  endfunction

  function automatic logic [15:0] pixel_word(input int plane, input int row, input int word);
    return 16'(plane * 7919 + row * 257 + word * 3 + 1);
  endfunction

  // link fifo, written in its own clock
  logic        link_wr_en, link_wr_full, link_rd_en, link_rd_empty;
  logic [17:0] link_wr_data, link_rd_data;
  logic [12:0] link_wr_used, link_rd_used;

  async_fifo #(.WIDTH(18), .ADDR_BITS(12)) link_fifo (
    .wr_clk(link_clk), .wr_rst(rst || link_fence), .wr_en(link_wr_en), .wr_data(link_wr_data),
    .wr_full(link_wr_full), .wr_used(link_wr_used),
    .rd_clk(clk), .rd_rst(rst || link_fence), .rd_en(link_rd_en), .rd_data(link_rd_data),
    .rd_empty(link_rd_empty), .rd_used(link_rd_used)
  );

  // frame-buffer fifo
  logic        frame_wr_en, frame_wr_full, frame_rd_en, frame_rd_empty;
  logic [17:0] frame_wr_data, frame_rd_data;
  logic [11:0] frame_wr_used, frame_rd_used;

  async_fifo #(.WIDTH(18), .ADDR_BITS(11)) frame_fifo (
    .wr_clk(clk), .wr_rst(rst || render_fence), .wr_en(frame_wr_en), .wr_data(frame_wr_data),
    .wr_full(frame_wr_full), .wr_used(frame_wr_used),
    .rd_clk(clk), .rd_rst(rst || render_fence), .rd_en(frame_rd_en), .rd_data(frame_rd_data),
    .rd_empty(frame_rd_empty), .rd_used(frame_rd_used)
  );

  // loader fifo
  logic        load_wr_en, load_wr_full, load_rd_en, load_rd_empty;
  logic [15:0] load_wr_data, load_rd_data;
  logic [9:0]  load_wr_used, load_rd_used;

  async_fifo #(.WIDTH(16), .ADDR_BITS(9)) load_fifo (
    .wr_clk(clk), .wr_rst(rst || render_fence), .wr_en(load_wr_en), .wr_data(load_wr_data),
    .wr_full(load_wr_full), .wr_used(load_wr_used),
    .rd_clk(clk), .rd_rst(rst || render_fence), .rd_en(load_rd_en), .rd_data(load_rd_data),
    .rd_empty(load_rd_empty), .rd_used(load_rd_used)
  );

  // unit under test
  logic        load_req_valid = 1'b0;
  logic [33:0] load_req_data = '0;
  logic        load_resp_valid, load_resp_ready;
  logic [33:0] load_resp_data;
  logic        select_req_valid = 1'b0;
  logic [32:0] select_req_data = '0;
  logic        select_resp_valid;
  logic        select_resp_data;
  logic        lb_wr_en, lb_row_done;
  logic [1:0]  lb_wr_slot;
  logic [WORD_BITS-1:0] lb_wr_word;
  logic [15:0] lb_wr_data;
  logic [2:0]  lb_row_present;
  logic [15:0] rows_fetched, rows_consumed;
  logic        sdram_ready, newest_valid, replay_active, calibration_failed;
  logic [3:0]  read_capture;
  logic [31:0] newest_record, records_committed, ring_aborts, load_count, planes_written;
  logic [12:0] link_high_water;
  logic [31:0] bus_test_result;

  wire         pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  wire  [1:0]  pin_ba, pin_dqm;
  wire  [12:0] pin_a;
  wire  [15:0] pin_dq;

  assign load_resp_ready = 1'b1;

  sdram_unit #(
    .BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE), .RING_SLOTS(RING_SLOTS), .SDRAM_INIT_CYCLES(100)
  ) dut (
    .clk(clk), .rst(rst),
    .xrst_sdram_link(rst || link_fence), .xrst_sdram_render(rst || render_fence),
    .xrst_sdram_pixel(rst || pixel_fence), .xrst_sdram_ctrl(rst),
    .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
    .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
    .sdram_dqm(pin_dqm), .sdram_dq(pin_dq),
    .link_rd_en(link_rd_en), .link_rd_data(link_rd_data), .link_rd_empty(link_rd_empty),
    .link_rd_used(link_rd_used),
    .frame_rd_en(frame_rd_en), .frame_rd_data(frame_rd_data), .frame_rd_empty(frame_rd_empty),
    .frame_rd_used(frame_rd_used),
    .load_wr_en(load_wr_en), .load_wr_data(load_wr_data), .load_wr_full(load_wr_full),
    .load_wr_used(load_wr_used),
    .load_req_valid(load_req_valid), .load_req_data(load_req_data),
    .load_resp_valid(load_resp_valid), .load_resp_ready(load_resp_ready), .load_resp_data(load_resp_data),
    .select_req_valid(select_req_valid), .select_req_data(select_req_data),
    .select_resp_valid(select_resp_valid), .select_resp_ready(1'b1), .select_resp_data(select_resp_data),
    .lb_wr_en(lb_wr_en), .lb_wr_slot(lb_wr_slot), .lb_wr_word(lb_wr_word), .lb_wr_data(lb_wr_data),
    .lb_row_done(lb_row_done), .lb_row_present(lb_row_present),
    .lb_rows_fetched(rows_fetched), .lb_rows_consumed(rows_consumed),
    .sdram_ready(sdram_ready), .read_capture(read_capture), .calibration_failed(calibration_failed),
    .newest_valid(newest_valid), .newest_record(newest_record),
    .replay_active(replay_active), .records_committed(records_committed), .ring_aborts(ring_aborts),
    .link_high_water(link_high_water), .load_count(load_count), .planes_written(planes_written),
    .bus_test_result(bus_test_result)
  );

  wire         mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
  wire  [1:0]  mem_ba, mem_dqm;
  wire  [12:0] mem_a;
  wire  [15:0] mem_dq;

  sdram_board #(.CLOCK_DELAY(CLOCK_DELAY), .COMMAND_DELAY(COMMAND_DELAY), .READ_DELAY(READ_DELAY)) board (
    .fpga_drive(dut.phy.dq_enable),
    .fpga_clk(pin_clk), .fpga_cke(pin_cke), .fpga_cs_n(pin_cs_n), .fpga_ras_n(pin_ras_n),
    .fpga_cas_n(pin_cas_n), .fpga_we_n(pin_we_n), .fpga_ba(pin_ba), .fpga_a(pin_a), .fpga_dqm(pin_dqm),
    .fpga_dq(pin_dq),
    .mem_clk(mem_clk), .mem_cke(mem_cke), .mem_cs_n(mem_cs_n), .mem_ras_n(mem_ras_n),
    .mem_cas_n(mem_cas_n), .mem_we_n(mem_we_n), .mem_ba(mem_ba), .mem_a(mem_a), .mem_dqm(mem_dqm),
    .mem_dq(mem_dq)
  );

  sdram_model #(.MEM_ADDR_BITS(24), .INIT_WAIT(900.0), .T_AC(T_AC)) memory (
    .clk_pin(mem_clk), .cke_pin(mem_cke), .cs_n_pin(mem_cs_n), .ras_n_pin(mem_ras_n), .cas_n_pin(mem_cas_n), .we_n_pin(mem_we_n),
    .ba_pin(mem_ba), .a_pin(mem_a), .dqm_pin(mem_dqm), .dq_pin(mem_dq)
  );

  // link source: entries queued by the test, written at 7/16 of a word a cycle (87.5 MB/s)
  localparam int STORE = 1 << 18;
  logic [17:0] link_store [STORE];
  int          link_head = 0;
  int          link_tail = 0;
  int          link_overflows = 0;
  int          link_credit = 0;
  bit          link_paced = 1'b1;
  bit          link_open = 1'b0;

  // the fifo reports full until both sides are out of reset, so only a full fifo that has
  // been open since the last reset or fence counts as an overflow
  always @(posedge link_clk) begin
    link_wr_en <= 1'b0;
    link_credit = link_credit + 7;
    if (rst || link_fence) link_open = 1'b0;
    else if (!link_wr_full) link_open = 1'b1;
    if (link_fence) begin
      link_head = link_tail;
    end else if (link_tail != link_head && (!link_paced || link_credit >= 16)) begin
      if (link_wr_full && link_open) link_overflows++;
      if (!link_wr_full) begin
        if (link_credit >= 16) link_credit = link_credit - 16;
        link_wr_en <= 1'b1;
        link_wr_data <= link_store[link_head % STORE];
        link_head++;
      end
    end
    if (link_credit > 64) link_credit = 64;
  end

  task automatic link_push(input logic [17:0] entry);
    link_store[link_tail % STORE] = entry;
    link_tail++;
  endtask

  function automatic int link_waiting();
    return link_tail - link_head;
  endfunction

  task automatic queue_volume(input int volume, input int cut, input logic [1:0] ending);
    link_push({TAG_START, 16'(volume)});
    for (int i = 0; i < VOLUME_WORDS && i < cut; i++)
      link_push({TAG_DATA, volume_word(volume, i)});
    link_push({ending, 16'd0});
  endtask

  // frame-buffer source
  logic [17:0] frame_store [STORE];
  int          frame_head = 0;
  int          frame_tail = 0;
  int          frame_credit = 0;
  int          frame_rate = 16;

  always @(posedge clk) begin
    frame_wr_en <= 1'b0;
    frame_credit = frame_credit + frame_rate;
    if (render_fence) begin
      frame_head = frame_tail;
    end else if (frame_tail != frame_head && frame_credit >= 16 && !frame_wr_full) begin
      frame_credit = frame_credit - 16;
      frame_wr_en <= 1'b1;
      frame_wr_data <= frame_store[frame_head % STORE];
      frame_head++;
    end
    if (frame_credit > 64) frame_credit = 64;
  end

  task automatic frame_push(input logic [17:0] entry);
    frame_store[frame_tail % STORE] = entry;
    frame_tail++;
  endtask

  task automatic queue_plane(input int plane, input int pane, input int rows);
    frame_plane[pane] = plane;
    frame_push({TAG_START, 14'd0, 2'(pane)});
    for (int j = 0; j < rows; j++)
      for (int m = 0; m < ROW_WORDS; m++)
        frame_push({TAG_DATA, pixel_word(plane, j, m)});
    frame_push({TAG_END, 16'd0});
  endtask

  function automatic int frame_waiting();
    return frame_tail - frame_head;
  endfunction

  // loader consumer
  logic [15:0] loaded [$];
  logic        load_rd_valid;
  int          load_overflows = 0;

  assign load_rd_en = !load_rd_empty;

  always @(posedge clk) begin
    load_rd_valid <= load_rd_en && !render_fence;
    if (load_rd_valid && !render_fence && TRAFFIC == 0) loaded.push_back(load_rd_data);
    if (load_wr_en && load_wr_full) load_overflows++;
    if (render_fence) loaded.delete();
  end

  logic [33:0] responses [$];
  always @(posedge clk)
    if (load_resp_valid && load_resp_ready) responses.push_back(load_resp_data);

  task automatic request_load(input bit force_load, input bit have_valid, input int have);
    @(negedge clk);
    load_req_valid = 1'b1;
    load_req_data = {force_load, have_valid, 32'(have)};
    @(negedge clk);
    load_req_valid = 1'b0;
  endtask

  // line buffer and pixel side
  logic [15:0] line_words [4][3 * PANE / 2];
  logic [2:0]  line_present [4];
  int          row_skips = 0;
  int          underruns = 0;
  int          most_ahead = 0;
  bit          pixel_running = 1'b0;
  int          pixel_timer = 0;
  int          pixel_rows = PANE;
  int          line_check_errors = 0;
  int          rows_checked = 0;
  bit          check_lines = 1'b0;
  bit          jump_rows = 1'b0;

  always @(posedge clk) begin
    if (rst || pixel_fence) begin
      rows_fetched <= 16'd0;
    end else begin
      if (lb_wr_en) line_words[lb_wr_slot][lb_wr_word] <= lb_wr_data;
      if (lb_row_done) begin
        rows_fetched <= rows_fetched + 16'd1;
        line_present[rows_fetched[1:0]] <= lb_row_present;
        if (lb_row_present == 3'b000 && pixel_running) row_skips++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst || pixel_fence || !pixel_running) begin
      rows_consumed <= 16'd0;
      pixel_timer = 0;
    end else begin
      pixel_timer++;
      if (int'($signed(rows_fetched - rows_consumed)) > most_ahead)
        most_ahead = int'($signed(rows_fetched - rows_consumed));
      // row r is shown from (r + 1) lines after the start and is consumed a line later
      if (pixel_timer % LINE_CYCLES == 0 && pixel_timer / LINE_CYCLES > 1) begin
        if (rows_fetched <= rows_consumed) underruns++;
        else if (check_lines) check_line(rows_consumed);
        rows_consumed <= rows_consumed + (jump_rows ? 16'd4 : 16'd1);
        jump_rows = 1'b0;
      end
    end
  end

  task automatic check_line(input logic [15:0] count);
    int row;
    int slot;
    row = int'(count) % PANE;
    slot = int'(count) % 4;
    rows_checked++;
    for (int p = 0; p < 3; p++) begin
      if (line_present[slot][p] != (row_plane[slot][p] >= 0)) begin
        line_check_errors++;
      end else if (line_present[slot][p]) begin
        for (int m = 0; m < ROW_WORDS; m++)
          if (line_words[slot][p * ROW_WORDS + m] !== pixel_word(row_plane[slot][p], row, m))
            line_check_errors++;
      end
    end
  endtask


  // ring port monitor
  always @(posedge clk) begin
    if (dut.wr_commit) commits++;
    if (dut.wr_abort) aborts++;
    if (dut.fb_abort) fb_aborts++;
    if (dut.frame_grant) begin
      frame_grants++;
      for (int p = 0; p < 3; p++)
        fetch_plane[p] = dut.shown_valid[p] ? buffer_plane[p][dut.shown_buffer[2*p +: 2]] : -1;
    end
    if (lb_row_done)
      for (int p = 0; p < 3; p++) row_plane[rows_fetched[1:0]][p] = fetch_plane[p];
    if (dut.fb_grant) granted_buffer[dut.fb_pane] = dut.fb_buffer;
    if ((dut.port_grant[2] || dut.port_grant[3]) && dut.link_active) render_grants_in_link++;
    if (dut.fb_done) begin
      fb_dones++;
      buffer_plane[dut.fb_pane][granted_buffer[dut.fb_pane]] = frame_plane[dut.fb_pane];
      if (!plane_in_memory(dut.fb_pane, granted_buffer[dut.fb_pane], frame_plane[dut.fb_pane]))
        fb_done_early++;
    end
  end

  function automatic bit plane_in_memory(input int pane, input int buffer, input int plane);
    int base;
    base = FB_BASE + (3 * pane + buffer) * BUFFER_SIZE;
    for (int j = 0; j < PANE; j++)
      for (int m = 0; m < ROW_WORDS; m++)
        if (memory.mem[24'(base + j * ROW_STRIDE + m)] !== pixel_word(plane, j, m)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit slot_holds(input int slot, input int volume);
    for (int i = 0; i < VOLUME_WORDS; i++)
      if (memory.mem[24'(slot * SLOT_WORDS + i)] !== volume_word(volume, i)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit loaded_matches(input int volume);
    if (loaded.size() != VOLUME_WORDS) return 1'b0;
    for (int i = 0; i < VOLUME_WORDS; i++)
      if (loaded[i] !== volume_word(volume, i)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_link_idle();
    while (link_waiting() != 0) @(posedge clk);
    wait_cycles(2000);
  endtask

  `include "tb_sdram_unit_function.svh"
  `include "tb_sdram_unit_traffic.svh"

  initial begin
    int model_errors;
    for (int p = 0; p < 3; p++) begin
      frame_plane[p] = -1;
      fetch_plane[p] = -1;
      granted_buffer[p] = 0;
      for (int b = 0; b < 3; b++) buffer_plane[p][b] = -1;
      for (int s = 0; s < 4; s++) row_plane[s][p] = -1;
    end
    repeat (5) @(posedge clk);
    rst = 1'b0;
    wait (sdram_ready);
    @(negedge clk);
    check(!calibration_failed && read_capture == 4'(EXPECT_CAPTURE),
          $sformatf("read calibration picks cycle %0d (%0d, failed %0d)", EXPECT_CAPTURE, read_capture,
                    calibration_failed));
    check(bus_test_result === 32'h8000_0000, $sformatf("bus test done and passed (BUS_TEST %h)", bus_test_result));

    if (TRAFFIC != 0) run_traffic();
    else run_function();

    memory.report(model_errors);
    check(model_errors == 0, "sdram model timing and protocol checks");
    $display("tb_sdram_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_sdram_unit failed");
    $finish;
  end

  initial begin
    #((TRAFFIC != 0 ? 10 : 2) * 1ms);
    $display("tb_sdram_unit: time-out");
    $display("tb_sdram_unit: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_sdram_unit time-out");
  end

endmodule
