`timescale 1ns/1ps

module tb_link #(
  parameter int BEAMS   = 8,
  parameter int SAMPLES = 16,
  parameter int SHORT   = 0,
  parameter int SEED    = 1,
  parameter int MIN_SPACING = 4000
);

  localparam int PACKET_BYTES = 16 * ((8 + SAMPLES + 15) / 16);
  localparam int LANE_BYTES   = PACKET_BYTES / 4;
  localparam int BEAM_COUNT   = BEAMS * BEAMS;
  localparam int BUFFER       = 1 << 16;
  localparam int EXPECT_SIZE  = 1 << 17;
  localparam int MAX_DELAY    = 16;

  localparam int GOOD     = 0;
  localparam int BAD_CRC  = 1;
  localparam int MISSING  = 2;
  localparam int REORDER  = 3;
  localparam int WRONG    = 4;
  localparam int TRUNCATE = 5;
  localparam int CUT      = 6;
  localparam int EMPTY    = 7;

  localparam logic [7:0] IDLE  = 8'hB8;
  localparam logic [7:0] START = 8'h47;

  integer seed = SEED;
  integer passed = 0;
  integer failed = 0;
  integer unknown_outputs = 0;

  // clocks and resets
  logic clk_link = 1'b0;
  logic clk_ctrl = 1'b0;
  logic link_running = 1'b1;
  logic global_reset = 1'b1;
  logic bench_link_reset = 1'b0;
  logic rst_ctrl;
  logic rst_link;
  logic rst_divider;

  always begin
    #5;
    if (link_running || clk_link)
      clk_link = ~clk_link;
  end

  always #9.7 clk_ctrl = ~clk_ctrl;

  // dut
  logic [3:0]  lane_q0 = '0;
  logic [3:0]  lane_q1 = '0;
  logic        fence_sdram = 1'b0;
  logic        fifo_wr_en;
  logic [17:0] fifo_wr_data;
  logic        fifo_wr_full = 1'b0;
  logic        aligned;
  logic [31:0] beams_good, crc_errors, order_errors, volumes_good, volumes_discarded, fifo_overflows;
  logic [31:0] spacing_refusals;
  logic [3:0]  lane_aligned;
  logic [7:0]  lane_offset;
  logic [127:0] lane_counts;
  logic        link_toggle;
  logic        clock_present;
  logic        link_reset_request;
  logic        lost_pulse;
  logic [31:0] losses;

  reset_sync ctrl_reset (.clk(clk_ctrl), .arst(global_reset), .rst(rst_ctrl));
  reset_sync divider_reset (.clk(clk_link), .arst(global_reset), .rst(rst_divider));
  reset_sync link_reset (
    .clk(clk_link), .arst(global_reset || bench_link_reset || link_reset_request), .rst(rst_link)
  );

  link_rx #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .MIN_SPACING(MIN_SPACING)) dut (
    .clk(clk_link), .rst(rst_link), .fence_sdram(fence_sdram),
    .lane_q0(lane_q0), .lane_q1(lane_q1),
    .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data), .fifo_wr_full(fifo_wr_full),
    .aligned(aligned), .beams_good(beams_good), .crc_errors(crc_errors),
    .order_errors(order_errors), .volumes_good(volumes_good),
    .volumes_discarded(volumes_discarded), .fifo_overflows(fifo_overflows),
    .spacing_refusals(spacing_refusals), .lane_aligned(lane_aligned), .lane_offset(lane_offset),
    .lane_counts(lane_counts)
  );

  link_clock_divider divider (.clk(clk_link), .rst(rst_divider), .toggle(link_toggle));

  link_watchdog watchdog (
    .clk(clk_ctrl), .rst(rst_ctrl), .link_toggle(link_toggle),
    .clock_present(clock_present), .link_reset_request(link_reset_request),
    .lost_pulse(lost_pulse), .losses(losses)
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
    check(unknown_outputs == 0, $sformatf("%0d cycles with unknown control outputs", unknown_outputs));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link unit test failed");
    $finish;
  endtask

  function automatic logic [31:0] crc32(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i])
        value = (value >> 1) ^ 32'hEDB88320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [7:0] sample(input int volume, input int beam, input int w);
    if (w == 2)
      return IDLE;
    if (w == 3)
      return START;
    return 8'(volume * 37 + beam * 11 + w * 5 + 3);
  endfunction

  // lane transmitter, skew added after serialising
  logic [7:0] lane_buffer [4 * BUFFER];
  integer     tx_write = 0;
  integer     tx_read = 0;
  integer     garbage [4];
  integer     delay [4];
  logic [7:0] current [4];
  logic [1:0] delay_line [4 * (MAX_DELAY + 1)];
  integer     symbol = 0;
  integer     line_point = 0;
  integer     out_point;
  integer     dead_lane = -1;

  task automatic push_lanes(input logic [7:0] b0, input logic [7:0] b1,
                            input logic [7:0] b2, input logic [7:0] b3);
    lane_buffer[0 * BUFFER + tx_write % BUFFER] = b0;
    lane_buffer[1 * BUFFER + tx_write % BUFFER] = b1;
    lane_buffer[2 * BUFFER + tx_write % BUFFER] = b2;
    lane_buffer[3 * BUFFER + tx_write % BUFFER] = b3;
    tx_write = tx_write + 1;
  endtask

  task automatic push_idles(input int count);
    for (int i = 0; i < count; i++)
      push_lanes(IDLE, IDLE, IDLE, IDLE);
  endtask

  task automatic randomise_skew;
    for (int l = 0; l < 4; l++) begin
      delay[l] = ($random(seed) & 32'h7fff_ffff) % (MAX_DELAY + 1);
      for (int k = 0; k <= MAX_DELAY; k++)
        delay_line[l * (MAX_DELAY + 1) + k] = 2'($random(seed));
    end
    $display("lane delays in bit pairs: %0d %0d %0d %0d", delay[0], delay[1], delay[2], delay[3]);
  endtask

  always @(posedge clk_link) begin
    if (symbol == 0) begin
      for (int l = 0; l < 4; l++) begin
        if (tx_read != tx_write) begin
          current[l] = lane_buffer[l * BUFFER + tx_read % BUFFER];
        end else if (garbage[l] > 0) begin
          current[l] = 8'h00;
          garbage[l] = garbage[l] - 1;
        end else begin
          current[l] = IDLE;
        end
        if (l == dead_lane)
          current[l] = 8'h00;
      end
      if (tx_read != tx_write)
        tx_read = tx_read + 1;
    end
    for (int l = 0; l < 4; l++) begin
      delay_line[l * (MAX_DELAY + 1) + line_point] = current[l][7 - 2 * symbol -: 2];
      out_point = (line_point + MAX_DELAY + 1 - delay[l]) % (MAX_DELAY + 1);
      lane_q0[l] <= delay_line[l * (MAX_DELAY + 1) + out_point][1];
      lane_q1[l] <= delay_line[l * (MAX_DELAY + 1) + out_point][0];
    end
    line_point = (line_point + 1) % (MAX_DELAY + 1);
    symbol = (symbol + 1) % 4;
  end

  // start positions count lane bytes. The guard keeps ordinary volumes clear of the spacing rule,
  // and the spacing tests turn it off and decide each start themselves.
  integer last_start = -1_000_000;
  integer model_accepted = -1_000_000;
  logic   spacing_guard = 1'b1;

  task automatic forget_starts;
    last_start = -1_000_000;
    model_accepted = -1_000_000;
  endtask

  // packets
  task automatic send_beam(input int volume, input int beam, input logic bad_crc);
    logic [7:0]  packet [PACKET_BYTES];
    logic [31:0] crc;
    if (beam == 0) begin
      if (spacing_guard) begin
        while ((tx_write - last_start) * 4 < MIN_SPACING)
          push_idles(1);
        model_accepted = tx_write;
      end
      last_start = tx_write;
    end
    packet[0] = 8'(volume >> 8);
    packet[1] = 8'(volume);
    packet[2] = 8'(beam >> 8);
    packet[3] = 8'(beam);
    for (int w = 0; w < SAMPLES; w++)
      packet[4 + w] = sample(volume, beam, w);
    crc = 32'hFFFFFFFF;
    for (int n = 0; n < 4 + SAMPLES; n++)
      crc = crc32(crc, packet[n]);
    crc = ~crc;
    if (bad_crc)
      crc = crc ^ 32'h0000_0100;
    for (int n = 0; n < 4; n++)
      packet[4 + SAMPLES + n] = crc[8 * n +: 8];
    for (int n = 8 + SAMPLES; n < PACKET_BYTES; n++)
      packet[n] = 8'h00;
    push_lanes(START, START, START, START);
    for (int i = 0; i < LANE_BYTES; i++)
      push_lanes(packet[4 * i], packet[4 * i + 1], packet[4 * i + 2], packet[4 * i + 3]);
    push_idles(1 + (($random(seed) & 32'h7fff_ffff) % 3));
  endtask

  // expected fifo entries, where an optional run may be cut short by the dut
  logic [18:0] expected [EXPECT_SIZE];
  integer      expect_write = 0;
  integer      expect_read = 0;
  logic        skipping = 1'b0;
  integer      entries_seen = 0;

  task automatic expect_entry(input logic optional, input logic [1:0] tag, input logic [15:0] data);
    expected[expect_write % EXPECT_SIZE] = {optional, tag, data};
    expect_write = expect_write + 1;
  endtask

  task automatic expect_beam(input logic optional, input int volume, input int beam);
    for (int m = 0; m < SAMPLES / 2; m++)
      expect_entry(optional, 2'd0, {sample(volume, beam, 2 * m + 1), sample(volume, beam, 2 * m)});
  endtask

  // expected counters
  integer e_beams_good = 0, e_crc_errors = 0, e_order_errors = 0;
  integer e_volumes_good = 0, e_volumes_discarded = 0, e_fifo_overflows = 0;
  integer e_refusals = 0;
  integer e_strays [4] = '{0, 0, 0, 0};
  integer e_losses [4] = '{0, 0, 0, 0};

  task automatic clear_expected_counters;
    e_beams_good = 0;
    e_crc_errors = 0;
    e_order_errors = 0;
    e_volumes_good = 0;
    e_volumes_discarded = 0;
    e_fifo_overflows = 0;
    e_refusals = 0;
    for (int l = 0; l < 4; l++) begin
      e_strays[l] = 0;
      e_losses[l] = 0;
    end
  endtask

  function automatic logic [15:0] saturated(input int count);
    return count > 65535 ? 16'hFFFF : 16'(count);
  endfunction

  // a byte is complete in the lane's shift register 4 + delay cycles after its symbol 0 is sent
  function automatic logic [1:0] expected_offset(input int l);
    return 2'(1 + int'(dut.phase) - symbol + delay[l]);
  endfunction

  task automatic check_lanes(input string where);
    @(negedge clk_link);
    check(lane_aligned == 4'hF, $sformatf("%s: lane_aligned %b", where, lane_aligned));
    for (int l = 0; l < 4; l++) begin
      check(lane_offset[2 * l +: 2] == expected_offset(l),
            $sformatf("%s: lane %0d offset %0d, expected %0d", where, l, lane_offset[2 * l +: 2],
                      expected_offset(l)));
      check(lane_counts[32 * l +: 16] == saturated(e_losses[l]),
            $sformatf("%s: lane %0d losses %0d, expected %0d", where, l, lane_counts[32 * l +: 16],
                      saturated(e_losses[l])));
      check(lane_counts[32 * l + 16 +: 16] == saturated(e_strays[l]),
            $sformatf("%s: lane %0d stray bytes %0d, expected %0d", where, l,
                      lane_counts[32 * l + 16 +: 16], saturated(e_strays[l])));
    end
  endtask

  task automatic check_counters(input string where);
    check(beams_good == 32'(e_beams_good),
          $sformatf("%s: beams_good %0d, expected %0d", where, beams_good, e_beams_good));
    check(crc_errors == 32'(e_crc_errors),
          $sformatf("%s: crc_errors %0d, expected %0d", where, crc_errors, e_crc_errors));
    check(order_errors == 32'(e_order_errors),
          $sformatf("%s: order_errors %0d, expected %0d", where, order_errors, e_order_errors));
    check(volumes_good == 32'(e_volumes_good),
          $sformatf("%s: volumes_good %0d, expected %0d", where, volumes_good, e_volumes_good));
    check(volumes_discarded == 32'(e_volumes_discarded),
          $sformatf("%s: volumes_discarded %0d, expected %0d", where, volumes_discarded,
                    e_volumes_discarded));
    check(fifo_overflows == 32'(e_fifo_overflows),
          $sformatf("%s: fifo_overflows %0d, expected %0d", where, fifo_overflows, e_fifo_overflows));
    check(spacing_refusals == 32'(e_refusals),
          $sformatf("%s: spacing_refusals %0d, expected %0d", where, spacing_refusals, e_refusals));
    check(expect_read == expect_write || expected[expect_read % EXPECT_SIZE][18],
          $sformatf("%s: %0d expected fifo entries never written", where, expect_write - expect_read));
    check_lanes(where);
  endtask

  // volumes, with the fault placed at beam k
  task automatic send_volume(input int volume, input int mode, input int k);
    logic optional;
    optional = mode == CUT;
    expect_entry(optional, 2'd1, 16'(volume));
    for (int b = 0; b < BEAM_COUNT; b++) begin
      if (mode == MISSING && b == k)
        continue;
      if (mode == TRUNCATE && b == k)
        break;
      if (mode == REORDER && b == k)
        send_beam(volume, k + 1, 1'b0);
      else if (mode == REORDER && b == k + 1)
        send_beam(volume, k, 1'b0);
      else if (mode == WRONG && b == k)
        send_beam(volume + 1, b, 1'b0);
      else
        send_beam(volume, b, mode == BAD_CRC && b == k);
    end

    case (mode)
      GOOD: begin
        for (int b = 0; b < BEAM_COUNT; b++)
          expect_beam(1'b0, volume, b);
        expect_entry(1'b0, 2'd2, 16'(volume));
        e_beams_good = e_beams_good + BEAM_COUNT;
        e_volumes_good = e_volumes_good + 1;
      end
      BAD_CRC: begin
        for (int b = 0; b <= k; b++)
          expect_beam(1'b0, volume, b);
        expect_entry(1'b0, 2'd3, 16'(volume));
        e_beams_good = e_beams_good + BEAM_COUNT - 1;
        e_crc_errors = e_crc_errors + 1;
        e_volumes_discarded = e_volumes_discarded + 1;
      end
      MISSING, REORDER, WRONG, TRUNCATE: begin
        for (int b = 0; b < k; b++)
          expect_beam(1'b0, volume, b);
        expect_entry(1'b0, 2'd3, 16'(volume));
        e_beams_good = e_beams_good + (mode == MISSING ? BEAM_COUNT - 1 :
                                       mode == TRUNCATE ? k : BEAM_COUNT);
        e_order_errors = e_order_errors + 1;
        e_volumes_discarded = e_volumes_discarded + 1;
      end
      default: begin
        for (int b = 0; b < BEAM_COUNT; b++)
          expect_beam(1'b1, volume, b);
      end
    endcase
    push_idles(12);
  endtask

  task automatic drain;
    wait (tx_read == tx_write);
    repeat (60) @(posedge clk_link);
  endtask

  task automatic pad_to(input int position);
    while (tx_write < position)
      push_idles(1);
  endtask

  // the caller pushes a whole run of these at once, so that lane bytes measure time
  logic   model_open = 1'b0;
  integer model_volume = 0;
  integer model_refused = 0;
  logic   last_accepted;

  task automatic send_spaced(input int volume, input int mode, input int k);
    last_accepted = (tx_write - model_accepted) * 4 >= MIN_SPACING;
    if (model_open) begin
      expect_entry(1'b0, 2'd3, 16'(model_volume));
      e_order_errors = e_order_errors + 1;
      e_volumes_discarded = e_volumes_discarded + 1;
      model_open = 1'b0;
    end
    if (last_accepted) begin
      model_accepted = tx_write;
      expect_entry(1'b0, 2'd1, 16'(volume));
    end else begin
      e_refusals = e_refusals + 1;
      model_refused = model_refused + 1;
    end

    spacing_guard = 1'b0;
    for (int b = 0; b < (mode == EMPTY ? 1 : BEAM_COUNT); b++)
      send_beam(volume, b, mode == BAD_CRC && b == k);
    spacing_guard = 1'b1;

    e_beams_good = e_beams_good + (mode == EMPTY ? 1 : mode == BAD_CRC ? BEAM_COUNT - 1 : BEAM_COUNT);
    if (mode == BAD_CRC)
      e_crc_errors = e_crc_errors + 1;
    if (last_accepted) begin
      case (mode)
        GOOD: begin
          for (int b = 0; b < BEAM_COUNT; b++)
            expect_beam(1'b0, volume, b);
          expect_entry(1'b0, 2'd2, 16'(volume));
          e_volumes_good = e_volumes_good + 1;
        end
        BAD_CRC: begin
          for (int b = 0; b <= k; b++)
            expect_beam(1'b0, volume, b);
          expect_entry(1'b0, 2'd3, 16'(volume));
          e_volumes_discarded = e_volumes_discarded + 1;
        end
        default: begin
          expect_beam(1'b0, volume, 0);
          model_open = 1'b1;
          model_volume = volume;
        end
      endcase
    end
  endtask

  // stray bytes in runs of three, one short of an alignment loss
  task automatic send_strays(input int lane, input int runs);
    logic [7:0] bytes [4];
    for (int r = 0; r < runs; r++) begin
      if (tx_write - tx_read > BUFFER - 16)
        wait (tx_write - tx_read < BUFFER / 2);
      for (int i = 0; i < 3; i++) begin
        for (int l = 0; l < 4; l++)
          bytes[l] = l == lane ? 8'h11 * 8'(i + 1) : IDLE;
        push_lanes(bytes[0], bytes[1], bytes[2], bytes[3]);
      end
      push_idles(1);
    end
    e_strays[lane] = e_strays[lane] + 3 * runs;
  endtask

  // fifo sink with forced full and fence windows, armed by entry count
  integer full_after = -1;
  integer full_cycles = 0;
  integer fence_after = -1;
  integer fence_cycles = 0;
  integer full_left = 0;
  integer fence_left = 0;

  always @(posedge clk_link) begin
    if (fifo_wr_en) begin
      check(!fifo_wr_full, "write while the fifo is full");
      check(!fence_sdram, "write while fenced");
      entries_seen = entries_seen + 1;
      while (expect_read < expect_write && expected[expect_read % EXPECT_SIZE][18]
             && (skipping || expected[expect_read % EXPECT_SIZE][17:0] != fifo_wr_data)) begin
        skipping = 1'b1;
        expect_read = expect_read + 1;
      end
      if (expect_read >= expect_write) begin
        check(1'b0, $sformatf("unexpected fifo entry %05h", fifo_wr_data));
      end else begin
        check(expected[expect_read % EXPECT_SIZE][17:0] == fifo_wr_data,
              $sformatf("fifo entry %0d is %05h, expected %05h", expect_read, fifo_wr_data,
                        expected[expect_read % EXPECT_SIZE][17:0]));
        if (!expected[expect_read % EXPECT_SIZE][18])
          skipping = 1'b0;
        expect_read = expect_read + 1;
      end
    end

    if (full_after >= 0 && entries_seen >= full_after) begin
      full_after = -1;
      full_left = full_cycles;
    end
    fifo_wr_full <= full_left > 0;
    if (full_left > 0)
      full_left = full_left - 1;

    if (fence_after >= 0 && entries_seen >= fence_after) begin
      fence_after = -1;
      fence_left = fence_cycles;
    end
    fence_sdram <= fence_left > 0;
    if (fence_left > 0)
      fence_left = fence_left - 1;
  end

  // unknown control outputs after reset
  always @(posedge clk_link) begin
    if (!rst_link && (^{fifo_wr_en, aligned, fifo_wr_en ? fifo_wr_data : 18'd0, spacing_refusals,
                        lane_aligned, lane_offset, lane_counts}) === 1'bx)
      unknown_outputs = unknown_outputs + 1;
  end

  always @(posedge clk_ctrl) begin
    if (!rst_ctrl && (^{clock_present, link_reset_request, lost_pulse}) === 1'bx)
      unknown_outputs = unknown_outputs + 1;
  end

  // watchdog and divider monitors
  integer lost_pulses = 0;
  integer toggles_in_reset = 0;
  logic   toggle_last = 1'b0;

  always @(posedge clk_ctrl) begin
    if (lost_pulse)
      lost_pulses = lost_pulses + 1;
  end

  always @(posedge clk_link) begin
    if (rst_link && link_toggle != toggle_last)
      toggles_in_reset = toggles_in_reset + 1;
    toggle_last <= link_toggle;
  end

  initial begin
    #(SHORT ? 4_000_000 : 10_000_000);
    check(1'b0, "time-out");
    finish_run();
  end

  // scenarios
  integer volume = 16'h7FF0;
  integer loss_time;
  integer release_time;
  logic   seen_unaligned;

  initial begin
    for (int l = 0; l < 4; l++)
      garbage[l] = 0;
    begin
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 9; i++)
        crc = crc32(crc, 8'h31 + 8'(i));
      check(~crc == 32'hCBF43926, "bench crc of 123456789");
    end
    randomise_skew();
    push_idles(40);

    repeat (4) @(posedge clk_ctrl);
    global_reset = 1'b0;

    // the link stays in reset until its clock has run for the release time
    wait (!rst_ctrl);
    repeat (100) @(posedge clk_ctrl);
    check(link_reset_request && !clock_present && rst_link, "link held in reset after power-up");
    wait (clock_present);
    check(losses == 0 && lost_pulses == 0, "no loss counted at power-up");
    wait (!rst_link);
    push_idles(40);
    wait (aligned);
    check(1'b1, "lanes aligned");

    send_volume(volume, GOOD, 0);
    drain();
    check_counters("first good volume");
    volume = volume + 1;

    send_volume(volume, BAD_CRC, 5);
    drain();
    check_counters("bad crc");
    volume = volume + 1;

    send_volume(volume, GOOD, 0);
    drain();
    check_counters("good after bad crc");
    volume = volume + 1;

    if (SHORT == 0) begin
      send_volume(volume, MISSING, 3);
      drain();
      check_counters("missing beam");
      volume = volume + 1;

      send_volume(volume, REORDER, 6);
      drain();
      check_counters("reordered beams");
      volume = volume + 1;

      send_volume(volume, WRONG, 9);
      drain();
      check_counters("wrong volume number");
      volume = volume + 1;

      send_volume(volume, TRUNCATE, 20);
      volume = volume + 1;
      send_volume(volume, GOOD, 0);
      drain();
      check_counters("truncated volume then good");
      volume = volume + 1;

      send_volume(volume, BAD_CRC, BEAM_COUNT - 1);
      drain();
      check_counters("bad crc on the last beam");
      volume = volume + 1;

      // fifo full in mid-volume
      full_after = entries_seen + 20;
      full_cycles = 3 * PACKET_BYTES;
      expect_entry(1'b0, 2'd1, 16'(volume));
      for (int b = 0; b < BEAM_COUNT; b++) begin
        send_beam(volume, b, 1'b0);
        expect_beam(1'b1, volume, b);
      end
      push_idles(12);
      expect_entry(1'b0, 2'd3, 16'(volume));
      e_beams_good = e_beams_good + BEAM_COUNT;
      e_fifo_overflows = e_fifo_overflows + 1;
      e_volumes_discarded = e_volumes_discarded + 1;
      drain();
      check_counters("fifo full");
      volume = volume + 1;

      // full at the volume end entry
      full_after = entries_seen + 1 + BEAM_COUNT * SAMPLES / 2;
      full_cycles = 8;
      expect_entry(1'b0, 2'd1, 16'(volume));
      for (int b = 0; b < BEAM_COUNT; b++) begin
        send_beam(volume, b, 1'b0);
        expect_beam(1'b0, volume, b);
      end
      push_idles(12);
      expect_entry(1'b0, 2'd3, 16'(volume));
      e_beams_good = e_beams_good + BEAM_COUNT;
      e_fifo_overflows = e_fifo_overflows + 1;
      e_volumes_discarded = e_volumes_discarded + 1;
      drain();
      check_counters("fifo full at volume end");
      volume = volume + 1;

      send_volume(volume, GOOD, 0);
      drain();
      check_counters("good after overflow");
      volume = volume + 1;

      // start inside the spacing
      model_refused = 0;
      pad_to(last_start + MIN_SPACING / 4);
      send_spaced(volume, EMPTY, 0);
      send_spaced(volume + 1, GOOD, 0);
      check(model_refused == 1 && !last_accepted, "bench: second start inside the spacing");
      pad_to(last_start + MIN_SPACING / 4);
      send_spaced(volume + 2, GOOD, 0);
      push_idles(12);
      volume = volume + 3;
      drain();
      check_counters("start inside the spacing refused");

      // starts at MIN_SPACING and 4 cycles short of it
      pad_to(last_start + MIN_SPACING / 4);
      send_spaced(volume, EMPTY, 0);
      pad_to(last_start + MIN_SPACING / 4);
      send_spaced(volume + 1, EMPTY, 0);
      check(last_accepted, "bench: start at exactly the spacing");
      pad_to(last_start + MIN_SPACING / 4 - 1);
      send_spaced(volume + 2, EMPTY, 0);
      check(!last_accepted, "bench: start one lane byte short of the spacing");
      pad_to(last_start + MIN_SPACING / 4);
      send_spaced(volume + 3, GOOD, 0);
      push_idles(12);
      volume = volume + 4;
      drain();
      check_counters("start at the spacing boundary");

      // volumes back to back
      model_refused = 0;
      pad_to(last_start + MIN_SPACING / 4);
      send_spaced(volume, GOOD, 0);
      send_spaced(volume + 1, EMPTY, 0);
      send_spaced(volume + 2, GOOD, 0);
      send_spaced(volume + 3, BAD_CRC, 5);
      send_spaced(volume + 4, EMPTY, 0);
      send_spaced(volume + 5, EMPTY, 0);
      send_spaced(volume + 6, BAD_CRC, 9);
      send_spaced(volume + 7, GOOD, 0);
      send_spaced(volume + 8, GOOD, 0);
      push_idles(12);
      check(model_refused >= 4 && !model_open, $sformatf("bench: %0d of 9 starts refused", model_refused));
      volume = volume + 9;
      drain();
      check_counters("volumes back to back");

      // stray bytes on lane 1
      send_strays(1, 10);
      send_volume(volume, GOOD, 0);
      drain();
      check_counters("stray bytes on lane 1");
      volume = volume + 1;
    end

    if (SHORT != 0)
      finish_run();

    // fence in mid-volume, next volume right after release
    fence_after = entries_seen + 30;
    fence_cycles = 2 * PACKET_BYTES;
    send_volume(volume, CUT, 0);
    e_beams_good = e_beams_good + BEAM_COUNT;
    e_volumes_discarded = e_volumes_discarded + 1;
    volume = volume + 1;
    send_volume(volume, GOOD, 0);
    drain();
    check_counters("fence then good");
    volume = volume + 1;

    // garbage on one lane between volumes
    garbage[2] = 6;
    seen_unaligned = 1'b0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_link);
      if (!aligned)
        seen_unaligned = 1'b1;
    end
    check(seen_unaligned, "alignment lost on garbage");
    e_losses[2] = e_losses[2] + 1;
    e_strays[2] = e_strays[2] + 4;
    push_idles(20);
    wait (aligned);
    send_volume(volume, GOOD, 0);
    drain();
    check_counters("realigned after garbage");
    volume = volume + 1;

    // stray count saturation
    send_strays(0, 21844);
    drain();
    check_lanes("stray count of lane 0 at 65,532");
    send_strays(0, 2);
    drain();
    check_lanes("stray count of lane 0 saturated");

    // link reset in mid-volume
    // the reset is asserted in a cycle of crc_done, because a crc_done held through the reset
    // would count a crc error after it.
    send_volume(volume, CUT, 0);
    repeat (BEAM_COUNT * PACKET_BYTES / 2) @(posedge clk_link);
    @(negedge clk_link);
    while (!dut.crc_done)
      @(negedge clk_link);
    bench_link_reset = 1'b1;
    repeat (8) @(posedge clk_link);
    tx_read = tx_write;
    bench_link_reset = 1'b0;
    clear_expected_counters();
    forget_starts();
    wait (!rst_link);
    @(negedge clk_link);
    check(spacing_refusals == 0 && lane_counts == '0 && lane_aligned == 4'd0 && lane_offset == 8'd0,
          "link reset clears the lane status and spacing_refusals");
    push_idles(20);
    volume = volume + 1;
    send_volume(volume, GOOD, 0);
    drain();
    check_counters("good after link reset");
    volume = volume + 1;

    // lane 3 never aligns
    dead_lane = 3;
    repeat (40) @(posedge clk_link);
    bench_link_reset = 1'b1;
    repeat (8) @(posedge clk_link);
    bench_link_reset = 1'b0;
    clear_expected_counters();
    forget_starts();
    push_idles(20);
    for (int b = 0; b < BEAM_COUNT; b++)
      send_beam(volume, b, 1'b0);
    push_idles(12);
    drain();
    @(negedge clk_link);
    check(lane_aligned == 4'b0111 && !aligned, $sformatf("only lane 3 unaligned, lane_aligned %b", lane_aligned));
    check(lane_offset[7:6] == 2'd0 && lane_counts[127:96] == 32'd0, "lane 3 offset and counts stay 0");
    for (int l = 0; l < 3; l++)
      check(lane_offset[2 * l +: 2] == expected_offset(l), $sformatf("lane %0d offset beside lane 3", l));
    check(beams_good == 0 && volumes_good == 0 && spacing_refusals == 0, "nothing framed without lane 3");
    dead_lane = -1;
    push_idles(20);
    wait (aligned);
    volume = volume + 1;
    send_volume(volume, GOOD, 0);
    drain();
    check_counters("good after lane 3 aligns");
    volume = volume + 1;

    // lane clock stopped in mid-volume and restarted with new skew
    send_volume(volume, CUT, 0);
    repeat (BEAM_COUNT * PACKET_BYTES / 3) @(posedge clk_link);
    link_running = 1'b0;
    loss_time = $time;
    wait (!clock_present);
    check(($time - loss_time) < 80 * 20 && ($time - loss_time) > 60 * 19, "loss detected after 64 cycles");
    repeat (10) @(posedge clk_ctrl);
    check(lost_pulses == 1 && losses == 1, "one loss counted");
    check(rst_link && link_reset_request, "link held in reset while its clock is stopped");
    repeat (200) @(posedge clk_ctrl);
    check(!clock_present && link_reset_request, "request stays while the clock is stopped");
    tx_read = tx_write;
    randomise_skew();
    push_idles(20);
    toggles_in_reset = 0;
    release_time = $time;
    link_running = 1'b1;
    wait (clock_present);
    check(($time - release_time) > 4990 * 19 && ($time - release_time) < 5100 * 20,
          $sformatf("release after %0d ns", $time - release_time));
    check(toggles_in_reset > 100, "divider runs while the link is held in reset");
    clear_expected_counters();
    forget_starts();
    wait (!rst_link);
    push_idles(20);
    wait (aligned);
    volume = volume + 1;
    send_volume(volume, GOOD, 0);
    drain();
    check_counters("good after clock loss");
    check(lost_pulses == 1 && losses == 1, "no further loss");

    finish_run();
  end

endmodule
