`timescale 1ns/1ps

module tb_video #(
  parameter int PANE     = 16,
  parameter int H_ACTIVE = 64,
  parameter int H_FRONT  = 4,
  parameter int H_SYNC   = 4,
  parameter int H_BACK   = 8,
  parameter int V_ACTIVE = 24,
  parameter int V_FRONT  = 2,
  parameter int V_SYNC   = 2,
  parameter int V_BACK   = 4,
  parameter int PANE_X0  = 4,
  parameter int PANE_X1  = 24,
  parameter int PANE_X2  = 44,
  parameter int PANE_Y   = 4,
  parameter int SHORT    = 0,
  parameter int SEED     = 1
);

  localparam int H_TOTAL    = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int V_TOTAL    = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int LINE_WORDS = 3 * PANE / 2;
  localparam int WORD_BITS  = $clog2(LINE_WORDS);
  localparam int ROW_BITS   = 10;

  integer seed = SEED;
  integer passed = 0;
  integer failed = 0;
  integer unknown_outputs = 0;

  // clocks and resets
  logic clk_sdram = 1'b0;
  logic clk_pixel = 1'b0;
  logic sdram_reset = 1'b1;
  logic sdram_fence = 1'b0;
  logic pixel_reset = 1'b1;
  logic pixel_fence = 1'b0;
  logic wr_rst;
  logic rd_rst;
  logic rst_pixel;

  always #5 clk_sdram = ~clk_sdram;
  always #6.734 clk_pixel = ~clk_pixel;

  reset_sync sdram_side_reset (.clk(clk_sdram), .arst(sdram_reset || pixel_fence), .rst(wr_rst));
  reset_sync pixel_side_reset (.clk(clk_pixel), .arst(pixel_reset || sdram_fence), .rst(rd_rst));
  reset_sync pixel_domain_reset (.clk(clk_pixel), .arst(pixel_reset), .rst(rst_pixel));

  // dut
  logic                 wr_en = 1'b0;
  logic [1:0]           wr_slot = '0;
  logic [WORD_BITS-1:0] wr_word = '0;
  logic [15:0]          wr_data = '0;
  logic                 row_done = 1'b0;
  logic [2:0]           row_present = '0;
  logic [ROW_BITS-1:0]  rows_fetched;
  logic [ROW_BITS-1:0]  rows_consumed;
  logic                 line_open, line_first, line_close;
  logic [WORD_BITS-1:0] line_word;
  logic [15:0]          line_data;
  logic                 line_ready;
  logic [2:0]           line_present;
  logic                 line_underrun;
  logic                 bg_valid = 1'b0;
  logic [25:0]          bg_data = '0;
  logic [23:0]          rgb;
  logic                 hs, vs, de;
  logic                 frame_start;
  logic                 underrun_pulse;
  logic [31:0]          frames;
  logic [31:0]          underruns;

  line_buffer #(.PANE(PANE), .ROW_BITS(ROW_BITS)) buffer (
    .wr_clk(clk_sdram), .wr_rst(wr_rst), .wr_en(wr_en), .wr_slot(wr_slot), .wr_word(wr_word),
    .wr_data(wr_data), .row_done(row_done), .row_present(row_present),
    .rows_fetched(rows_fetched), .rows_consumed(rows_consumed),
    .rd_clk(clk_pixel), .rd_rst(rd_rst), .line_open(line_open), .line_first(line_first),
    .line_close(line_close), .rd_word(line_word), .rd_data(line_data), .line_ready(line_ready),
    .line_present(line_present), .underrun(line_underrun)
  );

  video_unit #(
    .PANE(PANE), .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
    .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK),
    .PANE_X0(PANE_X0), .PANE_X1(PANE_X1), .PANE_X2(PANE_X2), .PANE_Y(PANE_Y)
  ) video (
    .clk(clk_pixel), .rst(rst_pixel), .bg_valid(bg_valid), .bg_data(bg_data),
    .line_open(line_open), .line_first(line_first), .line_close(line_close), .line_word(line_word),
    .line_data(line_data), .line_ready(line_ready), .line_present(line_present),
    .line_underrun(line_underrun), .rgb(rgb), .hs(hs), .vs(vs), .de(de),
    .frame_start(frame_start), .underrun_pulse(underrun_pulse), .frames(frames),
    .underruns(underruns)
  );

  task automatic check(input logic ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic finish_run;
    check(unknown_outputs == 0, $sformatf("%0d cycles with unknown outputs", unknown_outputs));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "video unit test failed");
    $finish;
  endtask

  // test patterns, one frame each from the model (slabgen pattern), bit 24 set where the file gave nothing
  localparam int FRAME_PIXELS = H_ACTIVE * V_ACTIVE;

  logic [24:0] bars_frame [FRAME_PIXELS];
  logic [24:0] ramp_frame [FRAME_PIXELS];
  logic [24:0] walk_frame [FRAME_PIXELS];
  string       pattern_folder = "";
  integer      pattern_words_missing = 0;

  function automatic logic [23:0] pattern_word(input logic [1:0] selection, input int n);
    case (selection)
      2'd1:    return bars_frame[n][23:0];
      2'd2:    return ramp_frame[n][23:0];
      default: return walk_frame[n][23:0];
    endcase
  endfunction

  initial begin
    for (int n = 0; n < FRAME_PIXELS; n++) begin
      bars_frame[n] = 25'h100_0000;
      ramp_frame[n] = 25'h100_0000;
      walk_frame[n] = 25'h100_0000;
    end
    if ($value$plusargs("patterns=%s", pattern_folder)) begin
      $readmemh({pattern_folder, "/pattern1.hex"}, bars_frame);
      $readmemh({pattern_folder, "/pattern2.hex"}, ramp_frame);
      $readmemh({pattern_folder, "/pattern3.hex"}, walk_frame);
    end
    for (int n = 0; n < FRAME_PIXELS; n++)
      pattern_words_missing = pattern_words_missing + int'(bars_frame[n][24]) + int'(ramp_frame[n][24])
                              + int'(walk_frame[n][24]);
  end

  // frame content, as fetched frame fr
  function automatic logic [7:0] pixel(input int fr, input int pane, input int row, input int column);
    return 8'(fr * 29 + pane * 80 + row * 7 + column * 3 + 1);
  endfunction

  function automatic logic present(input int fr, input int pane);
    return !((fr == 1 && pane == 1) || (fr == 3 && pane != 1));
  endfunction

  function automatic logic late(input int fr, input int row);
    return (fr == 0 && row == PANE / 2) || (fr == 1 && row == 5)
        || (fr == 2 && (row == 0 || row == 8 || row == 9 || row == PANE - 1));
  endfunction

  // behavioural fetcher
  integer underrun_events = 0;
  integer late_served = 0;
  integer fetch_frame = 0;
  integer fetch_row = 0;
  integer fetch_word = 0;
  integer fetch_state = 0;
  integer most_ahead = 0;
  logic [ROW_BITS-1:0] ahead;

  assign ahead = rows_fetched - rows_consumed;

  always @(posedge clk_pixel) begin
    if (line_underrun)
      underrun_events = underrun_events + 1;
  end

  always @(posedge clk_sdram or posedge wr_rst) begin
    if (wr_rst) begin
      fetch_frame = 0;
      fetch_row = 0;
      fetch_word = 0;
      fetch_state = 0;
      wr_en <= 1'b0;
      row_done <= 1'b0;
    end else begin
      wr_en <= 1'b0;
      row_done <= 1'b0;
      if (int'(ahead) > most_ahead && ahead < ROW_BITS'(512) && !sdram_fence)
        most_ahead = int'(ahead);
      case (fetch_state)
        0: if (ahead < ROW_BITS'(2) || ahead >= ROW_BITS'(512))
             fetch_state = late(fetch_frame, fetch_row) ? 1 : 2;
        1: if (underrun_events > late_served) begin
             late_served = late_served + 1;
             fetch_state = 2;
           end
        2: if (($random(seed) & 3) != 0) begin
             wr_en <= 1'b1;
             wr_slot <= 2'(fetch_row);
             wr_word <= WORD_BITS'(fetch_word);
             wr_data <= {pixel(fetch_frame, (2 * fetch_word + 1) / PANE, fetch_row, (2 * fetch_word + 1) % PANE),
                         pixel(fetch_frame, 2 * fetch_word / PANE, fetch_row, 2 * fetch_word % PANE)};
             fetch_word = fetch_word + 1;
             if (fetch_word == LINE_WORDS) begin
               fetch_word = 0;
               fetch_state = 3;
             end
           end
        3: begin
          row_done <= 1'b1;
          row_present <= {present(fetch_frame, 2), present(fetch_frame, 1), present(fetch_frame, 0)};
          fetch_row = fetch_row + 1;
          if (fetch_row == PANE) begin
            fetch_row = 0;
            fetch_frame = fetch_frame + 1;
          end
          fetch_state = 4;
        end
        4: fetch_state = 0;
      endcase
    end
  end

  // unknown outputs after reset
  always @(posedge clk_pixel) begin
    if (!rst_pixel && (^{rgb, hs, vs, de, frame_start, underrun_pulse, line_open, line_close}) === 1'bx)
      unknown_outputs = unknown_outputs + 1;
  end

  always @(posedge clk_sdram) begin
    if (!wr_rst && (^{rows_fetched, rows_consumed}) === 1'bx)
      unknown_outputs = unknown_outputs + 1;
  end

  // output checker
  integer cycle = 0;
  integer shown_frame = -1;
  integer out_line = 0;
  integer out_x = 0;
  logic   vs_seen = 1'b1;
  logic   blank = 1'b0;
  logic   de_last = 1'b0;
  logic   hs_last = 1'b0;
  logic   vs_last = 1'b0;
  integer line_errors = 0;
  integer lines_checked = 0;
  integer expected_underruns = 0;
  logic [23:0] expected_background = '0;
  logic [23:0] pending_background = '0;
  logic [1:0]  expected_pattern = '0;
  logic [1:0]  pending_pattern = '0;
  integer      pattern_lines [4] = '{0, 0, 0, 0};
  logic [23:0] expected_rgb;
  logic   line_late;

  // raster timing, measured at the outputs over the first frames
  integer timing_window = 1;
  integer last_hs_rise = -1, last_de_rise = -1, last_vs_rise = -1, frame_rise = -1;
  integer de_run = 0, hs_run = 0, vs_run = 0, de_lines = 0;
  integer bad_hs_period = 0, bad_hs_width = 0, bad_de_width = 0, bad_hs_place = 0;
  integer bad_vs_align = 0, bad_vs_width = 0, bad_vs_place = 0, bad_frame = 0;
  integer frames_timed = 0;

  task automatic measure_timing;
    if (timing_window != 0) begin
      if (de) de_run = de_run + 1;
      if (hs) hs_run = hs_run + 1;
      if (vs) vs_run = vs_run + 1;
      if (!de && de_last) begin
        if (de_run != H_ACTIVE) bad_de_width = bad_de_width + 1;
        de_run = 0;
      end
      if (!hs && hs_last) begin
        if (hs_run != H_SYNC) bad_hs_width = bad_hs_width + 1;
        hs_run = 0;
      end
      if (!vs && vs_last) begin
        if (vs_run != V_SYNC * H_TOTAL) bad_vs_width = bad_vs_width + 1;
        vs_run = 0;
      end
      if (hs && !hs_last) begin
        if (last_hs_rise >= 0 && cycle - last_hs_rise != H_TOTAL) bad_hs_period = bad_hs_period + 1;
        if (last_de_rise >= 0 && cycle - last_de_rise < H_TOTAL
            && cycle - last_de_rise != H_ACTIVE + H_FRONT)
          bad_hs_place = bad_hs_place + 1;
        last_hs_rise = cycle;
      end
      if (vs && !vs_last) begin
        if (!(hs && !hs_last)) bad_vs_align = bad_vs_align + 1;
        if (frame_rise >= 0
            && cycle - frame_rise != (V_ACTIVE + V_FRONT - 1) * H_TOTAL + H_ACTIVE + H_FRONT)
          bad_vs_place = bad_vs_place + 1;
        last_vs_rise = cycle;
      end
      if (de && !de_last) begin
        if (vs_seen && frame_rise >= 0) begin
          if (cycle - frame_rise != V_TOTAL * H_TOTAL || de_lines != V_ACTIVE)
            bad_frame = bad_frame + 1;
          frames_timed = frames_timed + 1;
          de_lines = 0;
        end
        if (vs_seen || frame_rise < 0)
          frame_rise = cycle;
        de_lines = de_lines + 1;
        last_de_rise = cycle;
      end
    end
  endtask

  always @(posedge clk_pixel) begin
    cycle = cycle + 1;
    measure_timing();
    if (de && !de_last) begin
      if (vs_seen) begin
        vs_seen = 1'b0;
        out_line = 0;
        if (blank)
          shown_frame = 0;
        else
          shown_frame = shown_frame + 1;
        blank = 1'b0;
        expected_background = pending_background;
        expected_pattern = pending_pattern;
      end else begin
        out_line = out_line + 1;
      end
      out_x = 0;
      line_errors = 0;
      line_late = !blank && out_line >= PANE_Y && out_line < PANE_Y + PANE
                  && late(shown_frame, out_line - PANE_Y);
      if (line_late)
        expected_underruns = expected_underruns + 1;
    end
    if (vs && !vs_last)
      vs_seen = 1'b1;

    if (de) begin
      expected_rgb = expected_background;
      if (expected_pattern != 2'd0) begin
        expected_rgb = pattern_word(expected_pattern, out_line * H_ACTIVE + out_x);
      end else if (!blank && !line_late && out_line >= PANE_Y && out_line < PANE_Y + PANE) begin
        for (int p = 0; p < 3; p++) begin
          int x0;
          x0 = p == 0 ? PANE_X0 : p == 1 ? PANE_X1 : PANE_X2;
          if (out_x >= x0 && out_x < x0 + PANE && present(shown_frame, p))
            expected_rgb = {3{pixel(shown_frame, p, out_line - PANE_Y, out_x - x0)}};
        end
      end
      if (rgb != expected_rgb) begin
        if (line_errors == 0)
          $display("line %0d of shown frame %0d, x %0d: rgb %06h, expected %06h",
                   out_line, shown_frame, out_x, rgb, expected_rgb);
        line_errors = line_errors + 1;
      end
      out_x = out_x + 1;
      if (out_x == H_ACTIVE) begin
        check(line_errors == 0, $sformatf("pixels of line %0d, shown frame %0d", out_line, shown_frame));
        lines_checked = lines_checked + 1;
        if (line_errors == 0)
          pattern_lines[expected_pattern] = pattern_lines[expected_pattern] + 1;
      end
    end else if (rgb != 0) begin
      check(1'b0, "rgb not zero in blanking");
    end
    de_last = de;
    hs_last = hs;
    vs_last = vs;
  end

  task automatic check_timing;
    check(frames_timed >= 1, $sformatf("%0d whole frames timed", frames_timed));
    check(bad_hs_period == 0, $sformatf("hsync period not %0d: %0d times", H_TOTAL, bad_hs_period));
    check(bad_hs_width == 0, $sformatf("hsync width not %0d: %0d times", H_SYNC, bad_hs_width));
    check(bad_de_width == 0, $sformatf("de width not %0d: %0d times", H_ACTIVE, bad_de_width));
    check(bad_hs_place == 0, $sformatf("hsync not %0d after de: %0d times", H_ACTIVE + H_FRONT,
                                      bad_hs_place));
    check(bad_vs_align == 0, "vsync edge off the hsync leading edge");
    check(bad_vs_width == 0, $sformatf("vsync width not %0d clocks", V_SYNC * H_TOTAL));
    check(bad_vs_place == 0, "vsync start not at the front porch end");
    check(bad_frame == 0, $sformatf("frame not %0d clocks or not %0d active lines",
                                    V_TOTAL * H_TOTAL, V_ACTIVE));
    check(last_vs_rise >= 0, "vsync seen");
  endtask

  // scenario steps
  task automatic wait_frame_count(input int count);
    wait (frames == 32'(count));
  endtask

  task automatic wait_line(input int line);
    logic previous;
    logic found;
    previous = hs;
    found = 1'b0;
    while (!found) begin
      @(posedge clk_pixel);
      #1;
      found = hs && !previous && out_line == line && !vs_seen;
      previous = hs;
    end
  endtask

  task automatic send_background(input logic [23:0] colour);
    @(posedge clk_pixel);
    bg_valid <= 1'b1;
    bg_data <= {pending_pattern, colour};
    @(posedge clk_pixel);
    bg_valid <= 1'b0;
    pending_background = colour;
  endtask

  task automatic send_pattern(input logic [1:0] selection);
    @(posedge clk_pixel);
    bg_valid <= 1'b1;
    bg_data <= {selection, pending_background};
    @(posedge clk_pixel);
    bg_valid <= 1'b0;
    pending_pattern = selection;
  endtask

  // line requests of the pixel side in each frame
  integer opens = 0;
  integer frame_opens = -1;

  always @(posedge clk_pixel) begin
    if (frame_start) begin
      frame_opens = opens;
      opens = 0;
    end
    if (line_open)
      opens = opens + 1;
  end

  // each pattern selected in mid-frame, shown from the next frame start for a whole frame, then
  // cleared in mid-frame so that the panes of the current fetch return at the next frame
  task automatic pattern_steps;
    integer lines_before;
    check(pattern_words_missing == 0, $sformatf("%0d pattern words missing (+patterns=%s)",
                                                pattern_words_missing, pattern_folder));
    for (int k = 1; k <= 3; k++) begin
      wait_line(PANE_Y + PANE / 2);
      lines_before = pattern_lines[k];
      send_pattern(2'(k));
      wait_frame_count(int'(frames) + 2);
      repeat (2) @(posedge clk_pixel);
      check(pattern_lines[k] - lines_before == V_ACTIVE,
            $sformatf("pattern %0d over one whole frame, %0d lines", k, pattern_lines[k] - lines_before));
      check(frame_opens == PANE, $sformatf("%0d rows opened in a frame of pattern %0d", frame_opens, k));
    end
    wait_line(V_ACTIVE / 2);
    send_pattern(2'd0);
    send_background(24'h102030);
    lines_before = pattern_lines[0];
    wait_frame_count(int'(frames) + 2);
    check(pattern_lines[0] - lines_before == V_ACTIVE, "panes shown the frame after the pattern is cleared");
    check(underruns == 32'(expected_underruns), $sformatf("underruns %0d while patterns show, expected %0d",
                                                          underruns, expected_underruns));
  endtask

  integer underruns_before;

  initial begin
    #(SHORT ? 250_000_000 : 2_000_000);
    check(1'b0, "time-out");
    finish_run();
  end

  initial begin
    repeat (5) @(posedge clk_pixel);
    sdram_reset = 1'b0;
    pixel_reset = 1'b0;

    if (SHORT != 0) begin
      wait_frame_count(2);
      wait_line(1);
      timing_window = 0;
      check_timing();
      check(underruns == 1 && expected_underruns == 1, $sformatf("underruns %0d", underruns));
      check(lines_checked == V_ACTIVE + 2, $sformatf("%0d lines checked", lines_checked));
      check(most_ahead <= 2, "fetcher at most two lines ahead");
      pattern_steps();
      finish_run();
    end

    // late lines, absent panes and background changes
    wait_frame_count(3);
    timing_window = 0;
    check_timing();
    wait_line(PANE_Y + 3);
    send_background(24'h123456);
    wait_frame_count(4);
    wait_line(PANE_Y + PANE / 2);
    send_background(24'hA0B0C0);
    wait_frame_count(5);
    wait_line(PANE_Y + 2);
    check(underruns == 32'(expected_underruns) && expected_underruns == 6,
          $sformatf("underruns %0d, expected %0d", underruns, expected_underruns));

    // sdram side reset in mid-frame
    wait_line(PANE_Y + PANE / 2);
    sdram_fence = 1'b1;
    blank = 1'b1;
    underruns_before = underruns;
    repeat (4) @(posedge clk_pixel);
    sdram_reset = 1'b1;
    repeat (20) @(posedge clk_sdram);
    sdram_reset = 1'b0;
    repeat (6) @(posedge clk_pixel);
    sdram_fence = 1'b0;
    wait_frame_count(6);
    check(underruns == 32'(underruns_before), "no underrun counted before the next frame");
    wait_frame_count(9);
    wait_line(PANE_Y + 2);
    check(underruns == 32'(expected_underruns) && expected_underruns == 12,
          $sformatf("underruns %0d after sdram reset, expected %0d", underruns, expected_underruns));

    // test patterns, and a pixel domain reset in mid-frame while one shows
    pattern_steps();
    wait_line(PANE_Y + 3);
    send_pattern(2'd2);
    wait_frame_count(int'(frames) + 1);
    wait_line(PANE_Y + PANE / 2);
    pixel_fence = 1'b1;
    repeat (4) @(posedge clk_sdram);
    pixel_reset = 1'b1;
    blank = 1'b1;
    vs_seen = 1'b1;
    expected_underruns = 0;
    pending_background = '0;
    pending_pattern = '0;
    repeat (10) @(posedge clk_pixel);
    check(frames == 0 && underruns == 0 && !de && !hs && !vs, "video outputs and counters in reset");
    pixel_reset = 1'b0;
    repeat (3) @(posedge clk_sdram);
    pixel_fence = 1'b0;
    wait_frame_count(4);
    wait_line(PANE_Y + 2);
    check(underruns == 32'(expected_underruns) && expected_underruns == 6,
          $sformatf("underruns %0d after pixel reset, expected %0d", underruns, expected_underruns));

    // sdram side released a few cycles before the first pane line opens, with row 0 not yet written
    wait_frame_count(5);
    wait_line(1);
    sdram_fence = 1'b1;
    blank = 1'b1;
    underruns_before = underruns;
    repeat (4) @(posedge clk_pixel);
    sdram_reset = 1'b1;
    wait_line(PANE_Y - 2);
    repeat (H_TOTAL - 12) @(posedge clk_pixel);
    sdram_reset = 1'b0;
    sdram_fence = 1'b0;
    wait_frame_count(6);
    wait_line(PANE_Y + 1);
    check(underruns == 32'(underruns_before),
          $sformatf("%0d underruns counted for a first line opened before its row after a reset",
                    underruns - underruns_before));
    wait_frame_count(7);
    wait_line(PANE_Y + 2);
    check(underruns == 32'(expected_underruns), $sformatf("underruns %0d, expected %0d", underruns,
                                                          expected_underruns));
    check(most_ahead <= 2, "fetcher at most two lines ahead");
    check(lines_checked > 10 * V_ACTIVE, $sformatf("%0d lines checked", lines_checked));
    finish_run();
  end

endmodule
