`timescale 1ns/1ps
module tb_host;

  localparam int BEAMS   = 8;
  localparam int SAMPLES = 16;
  localparam int PANE    = 16;

  // pad and board delays assumed for the port, one way
  localparam realtime IN_DELAY  = 3.0;
  localparam realtime OUT_DELAY = 7.0;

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

  // clocks
  logic clk_ctrl = 0, clk_link = 0, clk_sdram = 0, clk_render = 0, clk_pixel = 0;
  bit run_render = 1;
  always #10.0  clk_ctrl = ~clk_ctrl;
  always #4.95  clk_link = ~clk_link;
  always #5.0   clk_sdram = ~clk_sdram;
  always #6.667 if (run_render) clk_render = ~clk_render;
  bit run_pixel = 1;
  always #6.734 if (run_pixel) clk_pixel = ~clk_pixel;

  // resets
  logic reset_n = 0;
  logic pll_a_lock = 1;
  logic pll_b_lock = 1;
  logic link_reset_request = 0;
  logic [3:0] soft_reset;
  logic [3:0] in_reset;
  logic rst_ctrl, rst_link, rst_sdram, rst_render, rst_pixel, rst_link_divider;
  logic xrst_link_sdram, xrst_link_ctrl, xrst_sdram_link, xrst_sdram_render, xrst_sdram_pixel, xrst_sdram_ctrl;
  logic xrst_render_sdram, xrst_render_ctrl, xrst_pixel_sdram, xrst_pixel_ctrl;
  logic xrst_ctrl_link, xrst_ctrl_sdram, xrst_ctrl_render, xrst_ctrl_pixel;

  reset_ctrl resets (.*);

  // host unit
  logic         sclk = 0;
  logic         cs_n = 1;
  logic [3:0]   host_io = '0;
  logic         host_drive = 0;
  logic [3:0]   qspi_io_out;
  logic [3:0]   qspi_io_next;
  logic         qspi_io_oe;
  logic         irq;
  logic         link_present = 0, link_aligned = 0, volume_complete = 0, newest_valid = 0, replay_active = 0;
  logic [2:0]   plane_active = '0;
  logic [2:0]   plane_bank = '0;
  logic [2:0]   plane_map_bank = '0;
  logic [2:0]   map_busy = '0;
  logic [31:0]  newest_record = '0;
  logic [31:0]  loaded_record = '0;
  logic [511:0] counters = '0;
  logic [31:0]  bus_test_result = '0;
  logic [31:0]  lane_status = '0;
  logic [127:0] lane_counts = '0;
  logic [31:0]  spacing_refusals = '0;
  logic [10:0]  flag_events = '0;
  logic         commit_refused_event, table_refused_event, replay_rejected_event;
  logic         commit_valid, commit_ready, table_valid, table_ready;
  logic         replay_valid, replay_ready, background_valid, background_ready;
  logic [754:0] commit_data;
  logic [43:0]  table_data;
  logic [32:0]  replay_data;
  logic [25:0]  background_data;
  logic         replay_response_valid, replay_response_accepted;

  logic         pin_sclk, pin_cs_n;
  logic [3:0]   pin_io_in;
  logic [3:0]   host_sees;

  assign #(IN_DELAY) pin_sclk = sclk;
  assign #(IN_DELAY) pin_cs_n = cs_n;
  assign #(IN_DELAY) pin_io_in = host_drive ? host_io : 4'h0;
  // the pins' output registers of slab_top
  always @(posedge clk_ctrl) qspi_io_out <= qspi_io_next;

  assign #(OUT_DELAY) host_sees = qspi_io_oe ? qspi_io_out : 4'hz;

  host_unit #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE)) dut (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .qspi_sclk(pin_sclk), .qspi_cs_n(pin_cs_n), .qspi_io_in(pin_io_in), .qspi_io_next(qspi_io_next),
    .qspi_io_oe(qspi_io_oe), .irq(irq),
    .soft_reset(soft_reset), .in_reset(in_reset),
    .link_present(link_present), .link_aligned(link_aligned), .volume_complete(volume_complete),
    .newest_valid(newest_valid), .replay_active(replay_active),
    .plane_active(plane_active), .plane_bank(plane_bank), .plane_map_bank(plane_map_bank), .map_busy(map_busy),
    .newest_record(newest_record), .loaded_record(loaded_record), .sdram_calibration(6'd0), .counters(counters),
    .bus_test_result(bus_test_result), .lane_status(lane_status), .lane_counts(lane_counts),
    .spacing_refusals(spacing_refusals),
    .flag_events(flag_events), .commit_refused_event(commit_refused_event),
    .table_refused_event(table_refused_event), .replay_rejected_event(replay_rejected_event),
    .commit_valid(commit_valid), .commit_ready(commit_ready), .commit_data(commit_data),
    .table_valid(table_valid), .table_ready(table_ready), .table_data(table_data),
    .replay_valid(replay_valid), .replay_ready(replay_ready), .replay_data(replay_data),
    .background_valid(background_valid), .background_ready(background_ready), .background_data(background_data),
    .replay_response_valid(replay_response_valid), .replay_response_accepted(replay_response_accepted)
  );

  // crossings to the other domains
  logic         render_commit_valid;
  logic [754:0] render_commit;
  logic         render_table_valid;
  logic [43:0]  render_table;
  logic         sdram_select_valid;
  logic [32:0]  sdram_select;
  logic         pixel_background_valid;
  logic [25:0]  pixel_background;
  logic         sdram_response_valid = 0;
  logic         sdram_response_accepted = 0;
  logic         sdram_response_ready;

  cdc_handshake #(.WIDTH(755)) commit_crossing (
    .src_clk(clk_ctrl), .src_rst(xrst_ctrl_render), .src_valid(commit_valid), .src_ready(commit_ready),
    .src_data(commit_data), .dst_clk(clk_render), .dst_rst(xrst_render_ctrl),
    .dst_valid(render_commit_valid), .dst_data(render_commit));
  cdc_handshake #(.WIDTH(44)) table_crossing (
    .src_clk(clk_ctrl), .src_rst(xrst_ctrl_render), .src_valid(table_valid), .src_ready(table_ready),
    .src_data(table_data), .dst_clk(clk_render), .dst_rst(xrst_render_ctrl),
    .dst_valid(render_table_valid), .dst_data(render_table));
  cdc_handshake #(.WIDTH(33)) select_crossing (
    .src_clk(clk_ctrl), .src_rst(xrst_ctrl_sdram), .src_valid(replay_valid), .src_ready(replay_ready),
    .src_data(replay_data), .dst_clk(clk_sdram), .dst_rst(xrst_sdram_ctrl),
    .dst_valid(sdram_select_valid), .dst_data(sdram_select));
  cdc_handshake #(.WIDTH(1)) response_crossing (
    .src_clk(clk_sdram), .src_rst(xrst_sdram_ctrl), .src_valid(sdram_response_valid),
    .src_ready(sdram_response_ready), .src_data(sdram_response_accepted),
    .dst_clk(clk_ctrl), .dst_rst(xrst_ctrl_sdram), .dst_valid(replay_response_valid),
    .dst_data(replay_response_accepted));
  cdc_handshake #(.WIDTH(26)) background_crossing (
    .src_clk(clk_ctrl), .src_rst(xrst_ctrl_pixel), .src_valid(background_valid), .src_ready(background_ready),
    .src_data(background_data), .dst_clk(clk_pixel), .dst_rst(xrst_pixel_ctrl),
    .dst_valid(pixel_background_valid), .dst_data(pixel_background));

  // receivers
  int commits_seen = 0, tables_seen = 0, selects_seen = 0, backgrounds_seen = 0;
  logic [754:0] last_commit;
  logic [43:0]  last_table;
  logic [32:0]  last_select;
  logic [25:0]  last_background;
  always @(posedge clk_render) if (render_commit_valid) begin commits_seen++; last_commit = render_commit; end
  always @(posedge clk_render) if (render_table_valid) begin tables_seen++; last_table = render_table; end
  always @(posedge clk_pixel) if (pixel_background_valid) begin backgrounds_seen++; last_background = pixel_background; end

  // sdram side answers a selection a few cycles later, accepting live view and records below 1000. A reply
  // held back by the bench is dropped when the sdram domain is reset meanwhile.
  bit hold_response = 0;
  bit response_dropped;
  always @(posedge clk_sdram) begin
    if (sdram_select_valid) begin
      selects_seen++;
      last_select = sdram_select;
      response_dropped = 0;
      repeat (5) @(posedge clk_sdram);
      while (hold_response) begin
        @(posedge clk_sdram);
        if (rst_sdram) response_dropped = 1;
      end
      if (!response_dropped) begin
        sdram_response_accepted <= !sdram_select[32] || sdram_select[31:0] < 1000;
        sdram_response_valid <= 1;
        @(posedge clk_sdram);
        while (!sdram_response_ready) @(posedge clk_sdram);
        sdram_response_valid <= 0;
      end
    end
  end

  int commit_refusals = 0, table_refusals = 0, replay_rejections = 0;
  always @(posedge clk_ctrl) begin
    if (commit_refused_event) commit_refusals++;
    if (table_refused_event) table_refusals++;
    if (replay_rejected_event) replay_rejections++;
  end

  // quad-SPI host model
  real half = 50.0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    logic [55:0] out_bits;
    int host_nibbles;
    int rises;
    bit read;
    read = command == 8'h0B;
    out_bits = {command, address, wdata};
    host_nibbles = read ? 6 : 14;
    rises = read ? 16 : 14;
    rdata = 'x;
    cs_n = 0;
    host_drive = 1;
    host_io = out_bits[55:52];
    #(half);
    for (int k = 1; k <= rises; k++) begin
      sclk = 1;
      if (read && k >= 9) rdata = {rdata[27:0], host_sees};
      #(half);
      sclk = 0;
      if (k < host_nibbles) host_io = out_bits[55 - 4*k -: 4];
      else host_drive = 0;
      #(half);
    end
    cs_n = 1;
    host_drive = 0;
    #(2 * half > 100.0 ? 2 * half : 100.0);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(8'h02, address, data, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_frame(8'h0B, address, 32'h0, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    check(value === expected, $sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  // register write and read back, with the value a read must return
  task automatic write_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected,
                            input string what);
    spi_write(address, data);
    expect_read(address, expected, what);
  endtask

  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int bits);
    logic [31:0] mask;
    mask = (32'h1 << bits) - 1;
    return value[bits-1] ? (value | ~mask) : (value & mask);
  endfunction

  // staged plane state kept by the testbench
  logic [20:0] model_origin [3][3];
  logic [15:0] model_step_u [3][3];
  logic [15:0] model_step_v [3][3];
  logic [15:0] model_ray [3][3];
  logic [1:0]  model_mode [3];
  logic        model_bank [3];
  logic        model_map_bank [3];
  logic        model_map_enable [3];
  logic [4:0]  model_steps [3];
  logic [15:0] model_stop [3];
  logic [15:0]           model_k = 16'h0C00;
  logic [18:0]           model_r0 = '0;
  logic [20:0]           model_zmin = 21'h400;

  function automatic logic [754:0] model_commit();
    logic [754:0] packed_set;
    for (int p = 0; p < 3; p++)
      packed_set[233*p +: 233] = {model_map_enable[p], model_map_bank[p], model_stop[p], model_steps[p],
                                  model_bank[p], model_mode[p],
                                  model_ray[p][2], model_ray[p][1], model_ray[p][0],
                                  model_step_v[p][2], model_step_v[p][1], model_step_v[p][0],
                                  model_step_u[p][2], model_step_u[p][1], model_step_u[p][0],
                                  model_origin[p][2], model_origin[p][1], model_origin[p][0]};
    packed_set[754:699] = {model_zmin, model_r0, model_k};
    return packed_set;
  endfunction

  task automatic program_plane(input int p);
    logic [31:0] value;
    logic [15:0] base;
    base = 16'h0100 + 16'(p * 'h40);
    for (int c = 0; c < 3; c++) begin
      value = $urandom;
      spi_write(base + 16'(4 * c), value);
      model_origin[p][c] = value[20:0];
      value = $urandom;
      spi_write(base + 16'h0C + 16'(4 * c), value);
      model_step_u[p][c] = value[15:0];
      value = $urandom;
      spi_write(base + 16'h18 + 16'(4 * c), value);
      model_step_v[p][c] = value[15:0];
      value = $urandom;
      spi_write(base + 16'h24 + 16'(4 * c), value);
      model_ray[p][c] = value[15:0];
    end
    value = $urandom;
    spi_write(base + 16'h30, value);
    model_mode[p] = value[1:0];
    model_bank[p] = value[8];
    model_map_bank[p] = value[9];
    model_map_enable[p] = value[10];
    model_steps[p] = value[20:16];
    value = $urandom;
    spi_write(base + 16'h34, value);
    model_stop[p] = value[15:0];
  endtask

  function automatic logic [31:0] mode_word(input int p);
    return {11'b0, model_steps[p], 5'b0, model_map_enable[p], model_map_bank[p], model_bank[p], 6'b0, model_mode[p]};
  endfunction

  task automatic set_bank(input int p, input logic bank_value);
    model_bank[p] = bank_value;
    spi_write(16'h0130 + 16'(p * 'h40), mode_word(p));
  endtask

  task automatic set_map(input int p, input logic bank_value, input logic enable);
    model_map_bank[p] = bank_value;
    model_map_enable[p] = enable;
    spi_write(16'h0130 + 16'(p * 'h40), mode_word(p));
  endtask

  function automatic logic [15:0] table_address(input int p, input logic bank_value, input int m);
    return 16'h1000 + 16'(p * 'h200) + (bank_value ? 16'h100 : 16'h0) + 16'(4 * m);
  endfunction

  function automatic logic [15:0] map_address(input int p, input logic bank_value, input int m);
    return 16'h1800 + 16'(p * 'h200) + (bank_value ? 16'h100 : 16'h0) + 16'(4 * m);
  endfunction

  task automatic pulse_event(input int bit_index);
    @(posedge clk_ctrl) #1 flag_events[bit_index] = 1;
    @(posedge clk_ctrl) #1 flag_events[bit_index] = 0;
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(posedge clk_ctrl);
    #1;
  endtask

  // acknowledge and render fence in one clk_ctrl cycle
  int same_cycle_seen = 0;
  int same_cycle_before;
  logic render_fenced_before = 1;
  always @(posedge clk_ctrl) begin
    if (in_reset[2] && !render_fenced_before && dut.registers.commit_outstanding && commit_ready)
      same_cycle_seen++;
    render_fenced_before <= in_reset[2];
  end

  // tests
  logic [31:0] value;
  int count_before;
  int commit_count;
  int table_count;
  realtime fence_delay, start;
  int delivered, lost;
  int only_delivered = 0, only_lost = 0, both = 0, same_cycle_cases = 0;

  initial begin
    for (int i = 0; i < 16; i++)
      counters[32*i +: 32] = 32'h1000_0000 + 32'(i) * 32'h0101_0101;
    newest_record = 32'hCAFE_0001;
    loaded_record = 32'hBEEF_0002;

    #200 reset_n = 1;
    #3000;

    // identity and reset values
    expect_read(16'h0000, 32'h534C_4142, "ID");
    expect_read(16'h0004, {4'h0, 12'(PANE), 8'(SAMPLES), 8'(BEAMS)}, "CONFIG");
    expect_read(16'h0008, 32'h0, "SOFT_RESET reset value");
    expect_read(16'h000C, 32'h0, "RESET_STATUS after power-up");
    expect_read(16'h0014, 32'h0, "FLAGS reset value");
    expect_read(16'h0018, 32'h0, "IRQ_ENABLE reset value");
    expect_read(16'h0020, 32'h0, "REPLAY_CONTROL reset value");
    expect_read(16'h0024, 32'h0, "REPLAY_RECORD reset value");
    expect_read(16'h0030, 32'h0, "BACKGROUND reset value");
    expect_read(16'h0034, 32'h0C00, "VOLUME_K reset value");
    expect_read(16'h0038, 32'h0, "VOLUME_R0 reset value");
    expect_read(16'h003C, 32'h400, "VOLUME_ZMIN reset value");
    for (int p = 0; p < 3; p++)
      for (int o = 0; o < 14; o++)
        expect_read(16'h0100 + 16'(p * 'h40 + 4 * o), 32'h0, "plane register reset value");
    check(irq == 0, "irq low after reset");

    // read-write registers and their widths
    write_read(16'h0018, 32'hFFFF_FFFF, 32'h0000_07FF, "IRQ_ENABLE width");
    write_read(16'h0018, 32'h0, 32'h0, "IRQ_ENABLE clear");
    write_read(16'h0024, 32'hA5C3_0F96, 32'hA5C3_0F96, "REPLAY_RECORD");
    write_read(16'h0030, 32'hFF12_3456, 32'h0012_3456, "BACKGROUND width");
    write_read(16'h0088, 32'hFFFF_FFFE, 32'h0000_0002, "TEST_PATTERN width");
    write_read(16'h0088, 32'h0000_0001, 32'h0000_0001, "TEST_PATTERN colour bars");
    write_read(16'h0088, 32'h0000_0003, 32'h0000_0003, "TEST_PATTERN walking one");
    write_read(16'h0088, 32'h0, 32'h0, "TEST_PATTERN off");
    write_read(16'h0034, 32'hFFFF_ABCD, 32'h0000_ABCD, "VOLUME_K width");
    write_read(16'h0038, 32'hFFFF_FFFF, 32'h0007_FFFF, "VOLUME_R0 width");
    write_read(16'h003C, 32'hFFFF_FFFF, 32'h001F_FFFF, "VOLUME_ZMIN width");
    write_read(16'h0034, 32'h0C00, 32'h0C00, "VOLUME_K restore");
    write_read(16'h0038, 32'h0, 32'h0, "VOLUME_R0 restore");
    write_read(16'h003C, 32'h400, 32'h400, "VOLUME_ZMIN restore");
    for (int p = 0; p < 3; p++) begin
      for (int o = 0; o < 3; o++) begin
        write_read(16'h0100 + 16'(p * 'h40 + 4 * o), 32'h0010_0000, 32'hFFF0_0000, "ORIGIN sign extension");
        write_read(16'h0100 + 16'(p * 'h40 + 4 * o), 32'hFFEF_FFFF, 32'h000F_FFFF, "ORIGIN positive");
      end
      for (int o = 3; o < 12; o++) begin
        write_read(16'h0100 + 16'(p * 'h40 + 4 * o), 32'h1234_8001, 32'hFFFF_8001, "step sign extension");
        write_read(16'h0100 + 16'(p * 'h40 + 4 * o), 32'hFFFF_7FFE, 32'h0000_7FFE, "step positive");
      end
      write_read(16'h0130 + 16'(p * 'h40), 32'hFFFF_FFFF, 32'h001F_0703, "MODE fields");
      write_read(16'h0130 + 16'(p * 'h40), 32'h0000_0200, 32'h0000_0200, "MODE map bank alone");
      write_read(16'h0130 + 16'(p * 'h40), 32'h0000_0400, 32'h0000_0400, "MODE map enable alone");
      write_read(16'h0134 + 16'(p * 'h40), 32'hFFFF_FFFF, 32'h0000_FFFF, "STOP width");
    end

    // read-only and unmapped addresses
    spi_write(16'h0000, 32'h0);
    spi_write(16'h000C, 32'hF);
    spi_write(16'h0028, 32'h0);
    spi_write(16'h0040, 32'h0);
    expect_read(16'h0000, 32'h534C_4142, "ID ignores writes");
    expect_read(16'h000C, 32'h0, "RESET_STATUS ignores writes");
    expect_read(16'h0028, 32'hCAFE_0001, "NEWEST_RECORD");
    expect_read(16'h002C, 32'hBEEF_0002, "LOADED_RECORD");
    expect_read(16'h001C, 32'h0, "COMMIT reads zero");
    expect_read(16'h0080, 32'h0, "commit loss counter reset value");
    spi_write(16'h0084, 32'hFFFF_FFFF);
    spi_write(16'h0090, 32'hFFFF_FFFF);
    spi_write(16'h00C0, 32'hFFFF_FFFF);
    spi_write(16'h00D4, 32'hFFFF_FFFF);
    expect_read(16'h0084, 32'h0000_0102, "VERSION is release 1.2 and ignores writes");
    expect_read(16'h008C, 32'h0, "unmapped 0x8C");
    expect_read(16'h0090, 32'h0, "BUS_TEST reset value");
    expect_read(16'h0094, 32'h0, "unmapped 0x94");
    for (int i = 0; i < 8; i++)
      expect_read(16'h00C0 + 16'(4 * i), 32'h0, $sformatf("lane window word %0d reset value", i));
    expect_read(16'h00E0, 32'h0, "unmapped 0xE0");
    expect_read(16'h00BC, 32'h0, "unmapped 0xBC");
    expect_read(16'h0138, 32'h0, "unmapped plane offset 0x38");
    expect_read(16'h01C0, 32'h0, "no fourth plane");
    expect_read(16'h1000, 32'h0, "opacity table reads zero");
    for (int i = 0; i < 16; i++)
      expect_read(16'h0040 + 16'(4 * i), counters[32*i +: 32], $sformatf("counter %0d", i));

    // bus test and lane window, each word distinct
    bus_test_result = 32'hD00A_8001;
    lane_status = 32'h0305_0107;
    for (int l = 0; l < 4; l++)
      lane_counts[32*l +: 32] = {16'h5A00 + 16'(l), 16'hA500 + 16'(l)};
    spacing_refusals = 32'h0001_2345;
    wait_ctrl(2);
    expect_read(16'h0090, 32'hD00A_8001, "BUS_TEST");
    expect_read(16'h00C0, 32'h0305_0107, "LANE_STATUS");
    for (int l = 0; l < 4; l++)
      expect_read(16'h00C4 + 16'(4 * l), {16'h5A00 + 16'(l), 16'hA500 + 16'(l)}, $sformatf("LANE_COUNTS %0d", l));
    expect_read(16'h00D4, 32'h0001_2345, "volume starts refused");
    expect_read(16'h00D8, 32'h0, "lane window word 6");
    expect_read(16'h00DC, 32'h0, "lane window word 7");
    expect_read(16'h0010, 32'h000C_0000, "STATUS bus test done and failed");
    bus_test_result = 32'h8000_0000;
    wait_ctrl(2);
    expect_read(16'h0010, 32'h0004_0000, "STATUS bus test done alone");
    bus_test_result = 32'h4000_0000;
    wait_ctrl(2);
    expect_read(16'h0010, 32'h0008_0000, "STATUS bus test failed alone");
    bus_test_result = '0;
    lane_status = '0;
    lane_counts = '0;
    spacing_refusals = '0;

    // status bits
    link_present = 1;
    link_aligned = 1;
    wait_ctrl(4);
    expect_read(16'h0010, 32'h0000_0003, "STATUS link bits");
    link_present = 0;
    link_aligned = 0;
    volume_complete = 1;
    newest_valid = 1;
    replay_active = 1;
    wait_ctrl(4);
    expect_read(16'h0010, 32'h0000_002C, "STATUS volume and replay bits");
    volume_complete = 0;
    newest_valid = 0;
    replay_active = 0;

    // flags are set by events and cleared by writing ones
    for (int b = 0; b < 11; b++) pulse_event(b);
    expect_read(16'h0014, 32'h0000_07FF, "FLAGS set by every event");
    spi_write(16'h0014, 32'h0000_0255);
    expect_read(16'h0014, 32'h0000_05AA, "FLAGS cleared by ones only");
    spi_write(16'h0014, 32'h0);
    expect_read(16'h0014, 32'h0000_05AA, "FLAGS unchanged by zeros");
    spi_write(16'h0014, 32'h0000_0400);
    expect_read(16'h0014, 32'h0000_01AA, "FLAGS bit 10 cleared alone");
    spi_write(16'h0014, 32'hFFFF_FFFF);
    expect_read(16'h0014, 32'h0, "FLAGS all cleared");

    // an event in the same cycle as the clear survives
    pulse_event(1);
    fork
      spi_write(16'h0014, 32'h0000_0002);
      begin
        @(posedge dut.registers.reg_write) #1 flag_events[1] = 1;
        @(posedge clk_ctrl) #1 flag_events[1] = 0;
      end
    join
    expect_read(16'h0014, 32'h0000_0002, "FLAGS event wins over clear");
    spi_write(16'h0014, 32'h0000_0002);

    // interrupt
    pulse_event(4);
    wait_ctrl(3);
    check(irq == 0, "irq masked");
    spi_write(16'h0018, 32'h0000_0010);
    wait_ctrl(3);
    check(irq == 1, "irq on enabled flag");
    spi_write(16'h0018, 32'h0000_0100);
    wait_ctrl(3);
    check(irq == 0, "irq follows enable");
    pulse_event(8);
    wait_ctrl(3);
    check(irq == 1, "irq on flag 8");
    spi_write(16'h0014, 32'h0000_0100);
    wait_ctrl(3);
    check(irq == 0, "irq drops when flag cleared");
    spi_write(16'h0014, 32'h0000_07FF);
    for (int b = 9; b < 11; b++) begin
      spi_write(16'h0018, 32'h0000_07FF ^ (32'h1 << b));
      pulse_event(b);
      wait_ctrl(3);
      check(irq == 0, $sformatf("irq masked for flag %0d", b));
      spi_write(16'h0018, 32'h1 << b);
      wait_ctrl(3);
      check(irq == 1, $sformatf("irq on flag %0d", b));
      spi_write(16'h0014, 32'h1 << b);
      wait_ctrl(3);
      check(irq == 0, $sformatf("irq drops when flag %0d cleared", b));
    end
    spi_write(16'h0018, 32'h0);
    spi_write(16'h0014, 32'h0000_01FF);
    spi_write(16'h0018, 32'h0);

    // commit, bit for bit
    for (int p = 0; p < 3; p++) program_plane(p);
    model_k = 16'($urandom);
    model_r0 = 19'($urandom);
    model_zmin = 21'($urandom);
    spi_write(16'h0034, 32'(model_k));
    spi_write(16'h0038, 32'(model_r0));
    spi_write(16'h003C, 32'(model_zmin));
    count_before = commits_seen;
    spi_write(16'h001C, 32'h0000_0000);
    wait_ctrl(20);
    check(commits_seen == count_before, "COMMIT with bit 0 clear sends nothing");
    spi_write(16'h001C, 32'h0000_0001);
    wait_ctrl(20);
    check(commits_seen == count_before + 1, "COMMIT delivered once");
    check(last_commit === model_commit(), "commit data bit for bit");
    expect_read(16'h0014, 32'h0, "no flag on accepted commit");

    // a staged write after the commit does not reach the committed set
    spi_write(16'h0100, 32'h0000_1234);
    wait_ctrl(20);
    check(commits_seen == count_before + 1 && last_commit === model_commit(), "staged write is not sent");
    model_origin[0][0] = 21'h1234;

    // commit refused while render is fenced
    spi_write(16'h0008, 32'h0000_0004);
    expect_read(16'h0008, 32'h0000_0004, "SOFT_RESET render");
    check(soft_reset == 4'b0100, "soft_reset output");
    expect_read(16'h000C, 32'h0000_0004, "RESET_STATUS render");
    expect_read(16'h0010, 32'h0000_0010, "STATUS commit busy while render fenced");
    count_before = commits_seen;
    spi_write(16'h001C, 32'h1);
    expect_read(16'h0014, 32'h0000_0040, "commit refused flag while fenced");
    check(commit_refusals == 1, "commit refused event");
    expect_read(16'h0080, 32'd1, "commit loss counter counts a refusal");
    spi_write(16'h0014, 32'h0000_0040);

    // reads and a commit right after the render release
    spi_write(16'h0008, 32'h0);
    expect_read(16'h000C, 32'h0, "RESET_STATUS right after release");
    expect_read(16'h0100, 32'h0000_1234, "staged register kept across render reset");
    expect_read(16'h0000, 32'h534C_4142, "ID right after release");
    spi_write(16'h001C, 32'h1);
    wait_ctrl(20);
    check(commits_seen == count_before + 1 && last_commit === model_commit(), "commit right after render release");

    // commit refused while the previous one is in flight
    run_render = 0;
    spi_write(16'h001C, 32'h1);
    expect_read(16'h0010, 32'h0000_0010, "STATUS commit busy");
    spi_write(16'h001C, 32'h1);
    expect_read(16'h0014, 32'h0000_0040, "commit refused while busy");
    check(commit_refusals == 2, "second commit refused event");
    expect_read(16'h0080, 32'd2, "commit loss counter counts a refusal while busy");

    // table writes refused while a commit is in flight
    spi_write(table_address(1, !model_bank[1], 0), 32'h1111_1111);
    expect_read(16'h0014, 32'h0000_00C0, "table write refused while commit in flight");
    check(table_refusals == 1, "table refused event while commit in flight");
    run_render = 1;
    wait_ctrl(20);
    check(commits_seen == count_before + 2, "in-flight commit delivered once");
    spi_write(16'h0014, 32'h0000_01FF);

    // table writes to a free bank, to the committed bank and to the running bank
    for (int p = 0; p < 3; p++) begin
      count_before = tables_seen;
      value = $urandom;
      spi_write(table_address(p, !model_bank[p], 5), value);
      wait_ctrl(20);
      check(tables_seen == count_before + 1
            && last_table === {1'b0, 2'(p), !model_bank[p], 8'd20, value}, $sformatf("table write plane %0d", p));
      spi_write(table_address(p, model_bank[p], 7), value);
      wait_ctrl(20);
      check(tables_seen == count_before + 1, $sformatf("table write to committed bank refused, plane %0d", p));
      expect_read(16'h0014, 32'h0000_0080, "table refused flag");
      spi_write(16'h0014, 32'h0000_0080);
    end
    check(table_refusals == 4, "table refused events");

    plane_active[2] = 1;
    plane_bank[2] = !model_bank[2];
    wait_ctrl(4);
    expect_read(16'h0010, 32'h0000_0100, "STATUS table busy plane 2");
    count_before = tables_seen;
    spi_write(table_address(2, !model_bank[2], 0), 32'h2222_2222);
    wait_ctrl(20);
    check(tables_seen == count_before, "table write to running bank refused");
    plane_bank[2] = model_bank[2];
    wait_ctrl(4);
    expect_read(16'h0010, 32'h0000_0000, "STATUS table not busy when running bank is committed");
    spi_write(table_address(2, !model_bank[2], 0), 32'h2222_2222);
    wait_ctrl(20);
    check(tables_seen == count_before + 1, "table write to the other bank while plane runs");
    plane_active[2] = 0;
    spi_write(16'h0014, 32'h0000_01FF);

    // switching the committed bank frees the old one
    set_bank(0, !model_bank[0]);
    spi_write(16'h001C, 32'h1);
    wait_ctrl(20);
    check(last_commit === model_commit(), "commit with new bank");
    count_before = tables_seen;
    spi_write(table_address(0, !model_bank[0], 63), 32'h3333_3333);
    wait_ctrl(20);
    check(tables_seen == count_before + 1 && last_table === {1'b0, 2'd0, !model_bank[0], 8'd252, 32'h3333_3333},
          "table write to the bank committed before");

    // table write refused while render is fenced
    spi_write(16'h0008, 32'h0000_0004);
    spi_write(table_address(1, !model_bank[1], 1), 32'h4444_4444);
    spi_write(16'h0008, 32'h0);
    wait_ctrl(20);
    check(tables_seen == count_before + 1, "table write refused while render fenced");
    expect_read(16'h0014, 32'h0000_0080, "table refused flag while fenced");
    spi_write(16'h0014, 32'h0000_01FF);

    // a render reset keeps the committed set, so the committed bank stays in use
    count_before = tables_seen;
    spi_write(table_address(0, model_bank[0], 2), 32'h5555_5555);
    wait_ctrl(20);
    check(tables_seen == count_before, "committed bank still in use after render reset");
    spi_write(table_address(0, !model_bank[0], 2), 32'h5555_5555);
    wait_ctrl(20);
    check(tables_seen == count_before + 1, "other bank free after render reset");
    spi_write(16'h0014, 32'h0000_01FF);

    // gray map banks opposite to the opacity banks, so that a mix-up is refused
    for (int p = 0; p < 3; p++) set_map(p, !model_bank[p], p == 1);
    count_before = commits_seen;
    spi_write(16'h001C, 32'h1);
    wait_ctrl(20);
    check(commits_seen == count_before + 1 && last_commit === model_commit(), "commit carries the map fields");
    check(last_commit[233 + 232] == 1'b1 && last_commit[232] == 1'b0, "map enable at plane field bit 232");
    for (int p = 0; p < 3; p++)
      check(last_commit[233*p + 231] == !model_bank[p], $sformatf("map bank at plane field bit 231, plane %0d", p));

    // map window decode and the committed map bank
    table_count = table_refusals;
    for (int p = 0; p < 3; p++) begin
      count_before = tables_seen;
      value = $urandom;
      spi_write(map_address(p, model_bank[p], 9), value);
      wait_ctrl(20);
      check(tables_seen == count_before + 1 && last_table === {1'b1, 2'(p), model_bank[p], 8'd36, value},
            $sformatf("map write plane %0d", p));
      spi_write(map_address(p, !model_bank[p], 63), value);
      wait_ctrl(20);
      check(tables_seen == count_before + 1, $sformatf("map write to committed map bank refused, plane %0d", p));
      expect_read(16'h0014, 32'h0000_0080, "map refused flag");
      spi_write(16'h0014, 32'h0000_0080);
      spi_write(table_address(p, !model_bank[p], 1), value);
      wait_ctrl(20);
      check(tables_seen == count_before + 2 && last_table === {1'b0, 2'(p), !model_bank[p], 8'd4, value},
            $sformatf("opacity write to the committed map bank number, plane %0d", p));
    end
    check(table_refusals == table_count + 3, "map refusals counted with table refusals");
    expect_read(16'h1800, 32'h0, "map window reads zero");

    count_before = tables_seen;
    table_count = table_refusals;
    spi_write(16'h1E00, 32'h6666_6666);
    spi_write(16'h1F00, 32'h6666_6666);
    spi_write(16'h1FFC, 32'h6666_6666);
    spi_write(16'h17FC, 32'h6666_6666);
    wait_ctrl(20);
    check(tables_seen == count_before && table_refusals == table_count, "1E00h to 1FFCh not decoded");
    expect_read(16'h0014, 32'h0, "no flag from undecoded map addresses");

    // running map bank, checked apart from the running opacity bank
    plane_active[1] = 1;
    plane_bank[1] = model_bank[1];
    plane_map_bank[1] = model_bank[1];
    wait_ctrl(4);
    expect_read(16'h0010, 32'h0000_0000, "STATUS opacity not busy from the map bank");
    spi_write(map_address(1, model_bank[1], 0), 32'h7777_7777);
    wait_ctrl(20);
    check(tables_seen == count_before && table_refusals == table_count + 1, "map write to running map bank refused");
    expect_read(16'h0014, 32'h0000_0080, "running map bank flag");
    spi_write(16'h0014, 32'h0000_0080);
    plane_map_bank[1] = !model_bank[1];
    wait_ctrl(4);
    spi_write(map_address(1, model_bank[1], 0), 32'h7777_7777);
    wait_ctrl(20);
    check(tables_seen == count_before + 1, "map write to the other bank while plane runs");
    plane_active[1] = 0;

    // STATUS gray map busy from the render domain
    map_busy = 3'b101;
    wait_ctrl(4);
    expect_read(16'h0010, 32'h0002_8000, "STATUS map busy planes 2 and 0");
    map_busy = 3'b010;
    wait_ctrl(4);
    expect_read(16'h0010, 32'h0001_0000, "STATUS map busy plane 1");
    map_busy = 3'b000;

    // map writes refused while a map write or a commit is in flight, or render is fenced
    count_before = tables_seen;
    table_count = table_refusals;
    run_render = 0;
    spi_write(map_address(2, model_bank[2], 4), 32'h8888_8888);
    spi_write(map_address(0, model_bank[0], 4), 32'h8888_8888);
    check(table_refusals == table_count + 1, "map write refused while a map write is in flight");
    run_render = 1;
    wait_ctrl(20);
    check(tables_seen == count_before + 1 && last_table === {1'b1, 2'd2, model_bank[2], 8'd16, 32'h8888_8888},
          "in-flight map write delivered once");
    run_render = 0;
    spi_write(16'h001C, 32'h1);
    spi_write(map_address(0, model_bank[0], 4), 32'h8888_8888);
    check(table_refusals == table_count + 2, "map write refused while a commit is in flight");
    run_render = 1;
    wait_ctrl(20);
    spi_write(16'h0008, 32'h0000_0004);
    spi_write(map_address(0, model_bank[0], 4), 32'h8888_8888);
    spi_write(16'h0008, 32'h0);
    wait_ctrl(20);
    check(table_refusals == table_count + 3 && tables_seen == count_before + 1, "map write refused while render fenced");
    expect_read(16'h0014, 32'h0000_0080, "map refused flags");
    spi_write(16'h0014, 32'h0000_01FF);

    // a commit in flight when the render fence rises is lost and counted
    count_before = commits_seen;
    commit_count = commit_refusals;
    run_render = 0;
    spi_write(16'h001C, 32'h1);
    expect_read(16'h0014, 32'h0, "commit in flight sets no flag");
    spi_write(16'h0008, 32'h0000_0004);
    wait_ctrl(20);
    check(commit_refusals == commit_count + 1, "lost commit gives one pulse");
    expect_read(16'h0014, 32'h0000_0040, "lost commit flag");
    expect_read(16'h0080, 32'd3, "commit loss counter counts a lost commit");
    run_render = 1;
    spi_write(16'h0008, 32'h0);
    wait_ctrl(40);
    check(commits_seen == count_before, "lost commit is not delivered");
    check(commit_refusals == commit_count + 1, "lost commit counted once");
    spi_write(16'h0014, 32'h0000_01FF);
    spi_write(16'h001C, 32'h1);
    wait_ctrl(20);
    check(commits_seen == count_before + 1 && last_commit === model_commit(), "commit written again after the loss");

    // a table write in flight when the render fence rises is lost and counted
    count_before = tables_seen;
    table_count = table_refusals;
    run_render = 0;
    spi_write(map_address(2, model_bank[2], 5), 32'h9999_9999);
    spi_write(16'h0008, 32'h0000_0004);
    wait_ctrl(20);
    check(table_refusals == table_count + 1, "lost table write gives one pulse");
    expect_read(16'h0014, 32'h0000_0080, "lost table write flag");
    run_render = 1;
    spi_write(16'h0008, 32'h0);
    wait_ctrl(40);
    check(tables_seen == count_before && table_refusals == table_count + 1, "lost table write is not delivered");
    expect_read(16'h0080, 32'd3, "commit loss counter ignores table writes");
    spi_write(16'h0014, 32'h0000_01FF);

    // render fence swept across the end of a commit handshake. The render clock restarts
    // at a set time before the fence, and every commit must arrive or be counted.
    begin
      @(posedge clk_ctrl) #1 start = $realtime;
      fork
        spi_write(16'h0008, 32'h0000_0004);
        begin @(posedge in_reset[2]); fence_delay = $realtime - start; end
      join
      spi_write(16'h0008, 32'h0);
      for (int step = 0; step < 64; step++) begin
        count_before = commits_seen;
        commit_count = commit_refusals;
        same_cycle_before = same_cycle_seen;
        run_render = 0;
        spi_write(16'h001C, 32'h1);
        @(posedge clk_ctrl) #1;
        fork
          spi_write(16'h0008, 32'h0000_0004);
          begin #(fence_delay - 280.0 + 5.0 * step) run_render = 1; end
        join
        wait_ctrl(20);
        delivered = commits_seen - count_before;
        lost = commit_refusals - commit_count;
        spi_write(16'h0008, 32'h0);
        wait_ctrl(20);
        check(delivered + lost >= 1 && delivered <= 1 && lost <= 1, $sformatf("sweep step %0d: %0d delivered, %0d lost",
              step, delivered, lost));
        if (same_cycle_seen != same_cycle_before) begin
          same_cycle_cases++;
          check(delivered == 1 && lost == 0, $sformatf("sweep step %0d: acknowledge with the fence is not a loss", step));
        end
        if (delivered == 1 && lost == 0) only_delivered++;
        else if (delivered == 0 && lost == 1) only_lost++;
        else if (delivered == 1 && lost == 1) both++;
      end
      spi_write(16'h0014, 32'h0000_01FF);
      $display("fence sweep: %0d delivered, %0d lost, %0d delivered and counted lost, %0d same-cycle",
               only_delivered, only_lost, both, same_cycle_cases);
      check(only_delivered > 0 && only_lost > 0 && same_cycle_cases > 0, "fence sweep reaches every outcome");
      spi_write(16'h001C, 32'h1);
      wait_ctrl(20);
      check(last_commit === model_commit(), "commit after the sweep");
    end

    // replay selection and its response
    spi_write(16'h0024, 32'd375);
    count_before = selects_seen;
    spi_write(16'h0020, 32'h1);
    wait_ctrl(30);
    check(selects_seen == count_before + 1 && last_select === {1'b1, 32'd375}, "replay selection sent");
    expect_read(16'h0020, 32'h1, "REPLAY_CONTROL reads the accepted replay");
    expect_read(16'h0014, 32'h0, "accepted selection sets no flag");
    spi_write(16'h0024, 32'd5000);
    spi_write(16'h0020, 32'h1);
    wait_ctrl(30);
    check(selects_seen == count_before + 2 && last_select === {1'b1, 32'd5000}, "second selection sent");
    expect_read(16'h0014, 32'h0000_0020, "rejected selection flag");
    check(replay_rejections == 1, "replay rejected event");
    expect_read(16'h0020, 32'h1, "REPLAY_CONTROL keeps the served mode after a reject");
    expect_read(16'h0024, 32'd5000, "REPLAY_RECORD reads as written");
    spi_write(16'h0014, 32'h0000_0020);
    spi_write(16'h0020, 32'h0);
    wait_ctrl(30);
    check(selects_seen == count_before + 3 && last_select === {1'b0, 32'd5000}, "live selection sent");
    expect_read(16'h0020, 32'h0, "REPLAY_CONTROL reads the accepted live view");

    // an sdram reset returns the ring to live view, with no flag when nothing is in flight
    spi_write(16'h0024, 32'd375);
    spi_write(16'h0020, 32'h1);
    wait_ctrl(30);
    expect_read(16'h0020, 32'h1, "REPLAY_CONTROL replay before sdram reset");
    spi_write(16'h0008, 32'h0000_0002);
    expect_read(16'h0020, 32'h0, "REPLAY_CONTROL cleared by the sdram fence");
    expect_read(16'h0014, 32'h0, "sdram fence with no selection in flight sets no flag");
    check(replay_rejections == 1, "no count without a selection in flight");

    // a selection written while sdram is fenced is refused
    spi_write(16'h0020, 32'h1);
    spi_write(16'h0008, 32'h0);
    wait_ctrl(60);
    check(selects_seen == count_before + 4, "selection refused while sdram fenced");
    check(replay_rejections == 2, "refused selection counted");
    expect_read(16'h0014, 32'h0000_0020, "refused selection flag");
    expect_read(16'h0020, 32'h0, "refused selection not read back");
    spi_write(16'h0014, 32'h0000_0020);
    expect_read(16'h000C, 32'h0, "RESET_STATUS right after sdram release");
    spi_write(16'h0020, 32'h0);
    wait_ctrl(30);
    check(selects_seen == count_before + 5, "selection right after sdram release");

    // a selection waiting for its reply, and one written behind it, are lost together
    hold_response = 1;
    spi_write(16'h0020, 32'h1);
    wait_ctrl(30);
    check(selects_seen == count_before + 6, "held selection sent");
    expect_read(16'h0020, 32'h0, "selection awaiting its reply not read back");
    spi_write(16'h0020, 32'h0);
    spi_write(16'h0008, 32'h0000_0002);
    check(replay_rejections == 3, "selections lost at the sdram fence give one pulse");
    expect_read(16'h0014, 32'h0000_0020, "lost selection flag");
    hold_response = 0;
    spi_write(16'h0008, 32'h0);
    wait_ctrl(60);
    check(selects_seen == count_before + 6 && replay_rejections == 3, "lost selections not sent again");
    expect_read(16'h0020, 32'h0, "REPLAY_CONTROL live after the lost selection");
    spi_write(16'h0014, 32'h0000_0020);

    // a selection in flight alone
    hold_response = 1;
    spi_write(16'h0020, 32'h1);
    wait_ctrl(30);
    spi_write(16'h0008, 32'h0000_0002);
    check(replay_rejections == 4, "selection lost at the sdram fence");
    hold_response = 0;
    spi_write(16'h0008, 32'h0);
    wait_ctrl(60);
    spi_write(16'h0020, 32'h1);
    wait_ctrl(30);
    check(selects_seen == count_before + 8 && last_select === {1'b1, 32'd375}, "selection after the loss");
    expect_read(16'h0020, 32'h1, "REPLAY_CONTROL replay after the loss");
    expect_read(16'h0014, 32'h0000_0020, "flag from the lost selection only");
    check(replay_rejections == 4, "accepted selection not counted");
    spi_write(16'h0014, 32'h0000_0020);
    spi_write(16'h0020, 32'h0);
    wait_ctrl(30);

    // the reply sets the mode of the selection it answers, not the one written since
    hold_response = 1;
    spi_write(16'h0020, 32'h1);
    wait_ctrl(30);
    spi_write(16'h0020, 32'h0);
    hold_response = 0;
    @(posedge replay_response_valid) hold_response = 1;
    wait_ctrl(30);
    expect_read(16'h0020, 32'h1, "REPLAY_CONTROL reads the answered replay while live view waits");
    hold_response = 0;
    wait_ctrl(30);
    expect_read(16'h0020, 32'h0, "REPLAY_CONTROL reads live view once answered");
    check(selects_seen == count_before + 11 && replay_rejections == 4, "both selections answered");

    // background, sent on write and again after a pixel reset
    count_before = backgrounds_seen;
    spi_write(16'h0030, 32'h00AB_CDEF);
    wait_ctrl(20);
    check(backgrounds_seen == count_before + 1 && last_background == 26'h0AB_CDEF, "background sent");
    spi_write(16'h0088, 32'h2);
    wait_ctrl(20);
    check(backgrounds_seen == count_before + 2 && last_background == 26'h2AB_CDEF, "test pattern sent with the background");
    spi_write(16'h0008, 32'h0000_0008);
    spi_write(16'h0008, 32'h0);
    expect_read(16'h0030, 32'h00AB_CDEF, "BACKGROUND right after pixel release");
    expect_read(16'h0088, 32'h2, "TEST_PATTERN right after pixel release");
    wait_ctrl(20);
    check(backgrounds_seen == count_before + 3 && last_background == 26'h2AB_CDEF,
          "background and pattern sent again after pixel reset");

    // a pattern written while the background transfer is in flight follows it
    count_before = backgrounds_seen;
    run_pixel = 0;
    spi_write(16'h0030, 32'h0012_3456);
    spi_write(16'h0088, 32'h3);
    check(background_valid && !background_ready, "second value waits behind the transfer in flight");
    run_pixel = 1;
    wait_ctrl(30);
    check(backgrounds_seen == count_before + 2 && last_background == 26'h312_3456,
          "transfer in flight, then the latest pattern and background");
    spi_write(16'h0030, 32'h00AB_CDEF);
    spi_write(16'h0088, 32'h0);
    wait_ctrl(30);
    check(last_background == 26'h0AB_CDEF, "pattern cleared");

    // link and other soft resets leave the registers alone
    spi_write(16'h0008, 32'h0000_0001);
    expect_read(16'h000C, 32'h0000_0001, "RESET_STATUS link");
    spi_write(16'h0008, 32'h0);
    expect_read(16'h000C, 32'h0, "RESET_STATUS right after link release");
    expect_read(16'h0030, 32'h00AB_CDEF, "BACKGROUND kept across link reset");
    check(soft_reset == 4'b0000, "soft_reset output cleared");

    // sclk phase sweep at 10 MHz, in 0.5 ns steps over one clk_ctrl period
    for (int step = 0; step < 40; step++) begin
      logic [31:0] pattern;
      @(posedge clk_ctrl);
      #(0.5 * step + 0.25);
      pattern = $urandom;
      spi_write(16'h0024, pattern);
      #(0.5 * step + 0.25);
      expect_read(16'h0024, pattern, $sformatf("phase sweep step %0d", step));
    end

    // slow sclk
    half = 500.0;
    write_read(16'h0024, 32'h0F1E_2D3C, 32'h0F1E_2D3C, "sclk 1 MHz");
    half = 5000.0;
    write_read(16'h0024, 32'h8765_4321, 32'h8765_4321, "sclk 100 kHz");
    half = 50.0;

    // aborted frame leaves no write behind
    cs_n = 0;
    host_drive = 1;
    host_io = 4'h0;
    for (int k = 0; k < 10; k++) begin
      #50 sclk = 1;
      #50 sclk = 0;
      host_io = k == 0 ? 4'h2 : 4'hF;
    end
    cs_n = 1;
    host_drive = 0;
    #200;
    expect_read(16'h0024, 32'h8765_4321, "frame cut short writes nothing");

    // a global reset clears the commit loss counter and the served mode
    reset_n = 0;
    #200 reset_n = 1;
    #3000;
    expect_read(16'h0080, 32'h0, "commit loss counter after global reset");
    expect_read(16'h0020, 32'h0, "REPLAY_CONTROL after global reset");
    expect_read(16'h0130, 32'h0, "MODE after global reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host unit failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
