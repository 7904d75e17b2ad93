`timescale 1ns / 1ps

module tb_sdram_ctrl #(
  parameter real CLOCK_DELAY   = 4.0,
  parameter real COMMAND_DELAY = 4.5,
  parameter real READ_DELAY    = 1.6,
  parameter real T_AC          = 6.0,
  parameter int  EXPECT_CAPTURE = 6,
  parameter int  BURSTS         = 400,
  parameter int  INIT_CYCLES    = 2000,
  parameter int  FAULT_GROUPS   = 0
);

  localparam int REFRESH_CYCLES = 780;

  // fault groups of the board campaign
  localparam int DQ_LOW = 1, DQ_HIGH = 2, DQ_OPEN = 4, ADDRESS_LOW = 8, ADDRESS_HIGH = 16, SHORTS = 32;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // controller and phy
  logic        req, req_write, accept, wr_next, ready;
  logic [23:0] req_addr;
  logic [8:0]  req_len;
  logic [1:0]  wr_id;
  logic [15:0] wr_data;
  logic        wr_mask;
  logic        phy_cke, phy_dq_oe, phy_rd_tag;
  logic [3:0]  phy_cmd;
  logic [1:0]  phy_ba, phy_dqm, phy_rd_id;
  logic [12:0] phy_addr;
  logic [15:0] phy_dq;
  logic        rd_valid;
  logic [1:0]  rd_id;
  logic [15:0] rd_data;
  logic        phy_rd_check, check_valid, calibration_failed;
  logic [1:0]  phy_capture;
  logic [3:0]  capture_cycle;
  logic [31:0] bus_test_result;

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_CYCLES(REFRESH_CYCLES)) controller (
    .clk(clk), .rst(rst),
    .req(req), .req_write(req_write), .req_addr(req_addr), .req_len(req_len), .req_id(2'd0),
    .accept(accept), .wr_next(wr_next), .wr_id(wr_id), .wr_data(wr_data), .wr_mask(wr_mask),
    .ready(ready),
    .phy_cke(phy_cke), .phy_cmd(phy_cmd), .phy_ba(phy_ba), .phy_addr(phy_addr), .phy_dqm(phy_dqm),
    .phy_dq(phy_dq), .phy_dq_oe(phy_dq_oe), .phy_rd_tag(phy_rd_tag), .phy_rd_id(phy_rd_id),
    .phy_rd_check(phy_rd_check), .phy_capture(phy_capture), .check_valid(check_valid), .check_data(rd_data),
    .capture_cycle(capture_cycle), .calibration_failed(calibration_failed), .bus_test_result(bus_test_result)
  );

  wire         pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  wire  [1:0]  pin_ba, pin_dqm;
  wire  [12:0] pin_a;
  wire  [15:0] pin_dq;

  sdram_phy phy (
    .clk(clk), .rst(rst),
    .cke(phy_cke), .cmd(phy_cmd), .ba(phy_ba), .addr(phy_addr), .dqm(phy_dqm),
    .dq_out(phy_dq), .dq_oe(phy_dq_oe), .rd_tag(phy_rd_tag), .rd_tag_id(phy_rd_id),
    .rd_check(phy_rd_check), .capture_select(phy_capture),
    .rd_valid(rd_valid), .rd_id(rd_id), .rd_data(rd_data), .check_valid(check_valid),
    .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
    .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
    .sdram_dqm(pin_dqm), .sdram_dq(pin_dq)
  );

  wire         mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
  wire  [1:0]  mem_ba, mem_dqm;
  wire  [12:0] mem_a;
  wire  [15:0] mem_dq;

  sdram_board #(.CLOCK_DELAY(CLOCK_DELAY), .COMMAND_DELAY(COMMAND_DELAY), .READ_DELAY(READ_DELAY)) board (
    .fpga_drive(phy.dq_enable),
    .fpga_clk(pin_clk), .fpga_cke(pin_cke), .fpga_cs_n(pin_cs_n), .fpga_ras_n(pin_ras_n),
    .fpga_cas_n(pin_cas_n), .fpga_we_n(pin_we_n), .fpga_ba(pin_ba), .fpga_a(pin_a), .fpga_dqm(pin_dqm),
    .fpga_dq(pin_dq),
    .mem_clk(mem_clk), .mem_cke(mem_cke), .mem_cs_n(mem_cs_n), .mem_ras_n(mem_ras_n),
    .mem_cas_n(mem_cas_n), .mem_we_n(mem_we_n), .mem_ba(mem_ba), .mem_a(mem_a), .mem_dqm(mem_dqm),
    .mem_dq(mem_dq)
  );

  sdram_model #(.MEM_ADDR_BITS(24), .INIT_WAIT(INIT_CYCLES * 10.0 - 100.0), .T_AC(T_AC)) memory (
    .clk_pin(mem_clk), .cke_pin(mem_cke), .cs_n_pin(mem_cs_n), .ras_n_pin(mem_ras_n), .cas_n_pin(mem_cas_n), .we_n_pin(mem_we_n),
    .ba_pin(mem_ba), .a_pin(mem_a), .dqm_pin(mem_dqm), .dq_pin(mem_dq)
  );

  // command monitor at the memory pins
  int     init_step = 0;
  bit     init_ok = 1'b1;
  real    first_command = -1.0;
  real    last_refresh = -1.0;
  real    longest_refresh = 0.0;
  int     refreshes = 0;
  real    ready_time = 0.0;
  real    mode_time = 0.0;
  real    release_time = 0.0;

  always @(posedge mem_clk) begin
    if (mem_cke && !mem_cs_n && {mem_ras_n, mem_cas_n, mem_we_n} != 3'b111) begin
      if (first_command < 0.0) first_command = $realtime;
      if (init_step < 4) begin
        case (init_step)
          0: init_ok &= {mem_ras_n, mem_cas_n, mem_we_n} == 3'b010 && mem_a[10];
          1, 2: init_ok &= {mem_ras_n, mem_cas_n, mem_we_n} == 3'b001;
          default: begin
            init_ok &= {mem_ras_n, mem_cas_n, mem_we_n} == 3'b000 && mem_a == 13'h020 && mem_ba == 2'd0;
            mode_time = $realtime;
          end
        endcase
        init_step++;
      end else if ({mem_ras_n, mem_cas_n, mem_we_n} == 3'b001) begin
        if (last_refresh > 0.0 && $realtime - last_refresh > longest_refresh)
          longest_refresh = $realtime - last_refresh;
        last_refresh = $realtime;
        refreshes++;
      end
    end
  end

  // bus test length, bursts and refreshes, counted at the controller
  int test_cycles = 0;
  int test_activates = 0;
  int test_refreshes = 0;

  always @(posedge clk) begin
    if (rst) begin
      test_cycles <= 0;
      test_activates <= 0;
      test_refreshes <= 0;
    end else if (controller.testing) begin
      test_cycles <= test_cycles + 1;
      if (phy_cmd == 4'b0011) test_activates <= test_activates + 1;
      if (phy_cmd == 4'b0001) test_refreshes <= test_refreshes + 1;
    end
  end

  // write data source and read checker
  logic [15:0] previous [0:255];
  int          write_errors = 0;
  logic [15:0] burst_data [0:255];
  bit          burst_mask [0:255];
  int          write_index;
  logic [23:0] read_queue [$];
  int          read_errors = 0;
  int          words_read = 0;

  assign wr_data = burst_data[write_index];
  assign wr_mask = burst_mask[write_index];

  always @(posedge clk) begin
    if (wr_next) write_index <= write_index + 1;
    if (rd_valid) begin
      logic [23:0] address;
      address = read_queue.pop_front();
      words_read++;
      if (rd_data !== expected(address)) begin
        read_errors++;
        if (read_errors <= 5)
          $display("read %06h: got %04h expected %04h", address, rd_data, expected(address));
      end
    end
  end

  function automatic logic [15:0] expected(input logic [23:0] address);
    return memory.mem[address];
  endfunction

  task automatic burst(input bit write, input logic [23:0] address, input int length, input bit masked);
    for (int i = 0; i < length; i++) begin
      burst_data[i] = 16'($urandom);
      burst_mask[i] = masked && ($urandom % 4 == 0);
    end
    for (int i = 0; i < length; i++)
      previous[i] = expected(address + 24'(i));
    write_index = 0;
    @(negedge clk);
    req = 1'b1;
    req_write = write;
    req_addr = address;
    req_len = 9'(length);
    do @(posedge clk); while (!accept);
    @(negedge clk);
    req = 1'b0;
    if (write) begin
      while (write_index != length) @(negedge clk);
      repeat (4) @(negedge clk);
      for (int i = 0; i < length; i++)
        if (expected(address + 24'(i)) !== (burst_mask[i] ? previous[i] : burst_data[i])) begin
          write_errors++;
          if (write_errors <= 5)
            $display("write %06h: memory holds %04h", address + 24'(i), expected(address + 24'(i)));
        end
    end else begin
      for (int i = 0; i < length; i++)
        read_queue.push_back(address + 24'(i));
      while (read_queue.size() != 0) @(negedge clk);
    end
  endtask

  // cycles from an accepted burst until the controller can take the next one
  wire controller_free = controller.state == 4'd5 && controller.wait_count == '0;

  task automatic burst_period(input bit write, output int cycles);
    @(negedge clk);
    req = 1'b1;
    req_write = write;
    req_addr = 24'h000200;
    req_len = 9'd256;
    write_index = 0;
    do @(posedge clk); while (!accept);
    cycles = 0;
    if (!write)
      for (int i = 0; i < 256; i++)
        read_queue.push_back(24'h000200 + 24'(i));
    @(negedge clk);
    req = 1'b0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!controller_free);
    while (read_queue.size() != 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // one fault at a time, each set before a reset of the controller so that it meets the whole initialisation
  function automatic logic [4:0] line_code(input int line);
    return line == 13 ? 5'd1 : line == 14 ? 5'd2 : 5'(3 + line);
  endfunction

  task automatic fault_run(input int kind, input int line, input int line2, input logic [31:0] expected);
    int cycles;
    memory.fault_kind = kind;
    memory.fault_line = line;
    memory.fault_line2 = line2;
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    cycles = 0;
    while (!ready && cycles < INIT_CYCLES + 4000) begin
      @(negedge clk);
      cycles++;
    end
    $display("fault kind %0d on line %0d and %0d: BUS_TEST %h, cycle %0d, calibration %s", kind, line, line2,
             bus_test_result, capture_cycle, calibration_failed ? "failed" : "passed");
    check(ready && bus_test_result === expected,
          $sformatf("fault kind %0d on line %0d and %0d: BUS_TEST %h, expected %h (cycle %0d%s)", kind, line, line2,
                    bus_test_result, expected, capture_cycle, calibration_failed ? ", calibration failed" : ""));
    memory.fault_kind = 0;
  endtask

  task automatic fault_campaign();
    int runs;
    runs = passed + failed;
    for (int line = 0; line < 16; line++) begin
      if (FAULT_GROUPS & DQ_LOW) fault_run(1, line, 0, 32'hE000_0000 | (32'd1 << line));
      if (FAULT_GROUPS & DQ_HIGH) fault_run(2, line, 0, 32'hE000_0000 | (32'd1 << line));
      if (FAULT_GROUPS & DQ_OPEN) fault_run(3, line, 0, 32'hE000_0000 | (32'd1 << line));
    end
    for (int line = 0; line < 15; line++) begin
      if (FAULT_GROUPS & ADDRESS_LOW) fault_run(4, line, 0, 32'hD000_0000 | {11'd0, line_code(line), 16'd0});
      if (FAULT_GROUPS & ADDRESS_HIGH) fault_run(5, line, 0, 32'hD000_0000 | {11'd0, line_code(line), 16'd0});
    end
    if (FAULT_GROUPS & SHORTS) begin
      fault_run(6, 2, 9, 32'hE000_0204);
      fault_run(6, 14, 15, 32'hE000_C000);
      fault_run(7, 3, 11, 32'hD000_0000 | {11'd0, line_code(11), 16'd0});
      fault_run(7, 13, 7, 32'hD000_0000 | {11'd0, line_code(7), 16'd0});
    end
    $display("fault campaign: %0d faults", passed + failed - runs);

    // the part keeps working once the fault is cleared
    fault_run(0, 0, 0, 32'h8000_0000);
  endtask

  initial begin
    int write_cycles;
    int read_cycles;
    int model_errors;
    real elapsed;

    req = 1'b0;
    req_write = 1'b0;
    req_addr = 24'd0;
    req_len = 9'd1;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    release_time = $realtime;

    // power-up
    wait (ready);
    ready_time = $realtime;
    @(negedge clk);
    $display("ready %0.0f cycles after the reset", (ready_time - release_time) / 10.0);
    check(init_step == 4 && init_ok, "power-up sequence PALL, REF, REF, MRS (CL 2, BL 1)");
    check(first_command >= INIT_CYCLES * 10.0, "power-up wait");
    $display("board clock %0.1f ns, command %0.1f ns, read %0.1f ns, tAC %0.1f ns: capture cycle %0d, calibration %s",
             CLOCK_DELAY, COMMAND_DELAY, READ_DELAY, T_AC, capture_cycle, calibration_failed ? "failed" : "passed");
    $display("calibration and bus test took %0.0f cycles from the mode register to ready", (ready_time - mode_time) / 10.0);
    if (EXPECT_CAPTURE != 0)
      check(!calibration_failed && capture_cycle == 4'(EXPECT_CAPTURE),
            $sformatf("read calibration picks cycle %0d (%0d)", EXPECT_CAPTURE, capture_cycle));
    else
      check(calibration_failed && capture_cycle == 4'd6, "read calibration fails and keeps cycle 6");

    // the address words and the last pattern pair stay in memory. write and compare share the controller's
    // functions, so only this check sees a wrong table
    begin
      logic [23:0] address [0:26];
      logic [15:0] value [0:26];
      int          wrong;
      address = '{24'h000000, 24'h400000, 24'h800000, 24'h000001, 24'h000002, 24'h000004, 24'h000008,
                  24'h000010, 24'h000020, 24'h000040, 24'h000080, 24'h000100, 24'h000200, 24'h000400,
                  24'h000800, 24'h001000, 24'h002000, 24'h004000, 24'h008000, 24'h010000, 24'h020000,
                  24'h040000, 24'h080000, 24'h100000, 24'h200000, 24'hC2AB55, 24'hC154AA};
      value = '{16'h07C0, 16'h0F82, 16'h1744, 16'h83E0, 16'h8BA2, 16'h9364, 16'h9B26, 16'hA2E8, 16'hAAAA,
                16'hB26C, 16'hBA2E, 16'hC1F0, 16'h1F06, 16'h26C8, 16'h2E8A, 16'h364C, 16'h3E0E, 16'h45D0,
                16'h4D92, 16'h5554, 16'h5D16, 16'h64D8, 16'h6C9A, 16'h745C, 16'h7C1E, 16'h7FFF, 16'h8000};
      wrong = 0;
      for (int i = 0; i < 27; i++)
        if (memory.peek(address[i]) !== value[i]) begin
          wrong++;
          $display("bus test word at %06h: %h in memory, %h in the table", address[i], memory.peek(address[i]),
                   value[i]);
        end
      check(wrong == 0, $sformatf("bus test words written as tabled (%0d of 27 wrong)", wrong));
    end

    // bus test, run before ready rises
    $display("bus test took %0d cycles with %0d refreshes, BUS_TEST %h", test_cycles, test_refreshes, bus_test_result);
    if (EXPECT_CAPTURE != 0)
      check(bus_test_result === 32'h8000_0000, $sformatf("bus test passes (BUS_TEST %h)", bus_test_result));
    else
      // the bus floats where the word is captured, so the lines read back unknown in simulation
      check(bus_test_result[31] === 1'b1 && bus_test_result[30:29] !== 2'b00,
            $sformatf("bus test does not pass (BUS_TEST %h)", bus_test_result));
    check(test_activates == 146, $sformatf("bus test of 146 bursts (%0d)", test_activates));
    check(test_cycles == 1055 + 57 * (capture_cycle - 6) + 7 * test_refreshes && test_refreshes == 1,
          $sformatf("bus test length (%0d cycles)", test_cycles));

    // the calibration write leaves the pattern of doc/sdram.rst in column 0 to 7 of the row at
    // CHECK_ADDR; the compare takes its words from the same function as the write, so a wrong word
    // would still calibrate and only this check sees it
    begin
      logic [15:0] expected [0:7];
      int          wrong;
      expected = '{16'hA569, 16'h5A96, 16'h3CC3, 16'hC33C, 16'h0FF0, 16'hF00F, 16'h6699, 16'h9966};
      wrong = 0;
      for (int i = 0; i < 8; i++)
        if (memory.peek(controller.CHECK_ADDR + 24'(i)) !== expected[i]) begin
          wrong++;
          $display("calibration word %0d: %h in memory, %h in the pattern", i,
                   memory.peek(controller.CHECK_ADDR + 24'(i)), expected[i]);
        end
      check(wrong == 0, $sformatf("calibration pattern written at CHECK_ADDR (%0d of 8 words wrong)", wrong));
    end

    if (FAULT_GROUPS != 0) begin
      memory.report(model_errors);
      check(model_errors == 0, "sdram model timing and protocol checks on the good board");
      fault_campaign();
      $display("tb_sdram_ctrl: %0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "tb_sdram_ctrl failed");
      $finish;
    end

    // fill and check a region first so that reads see known data
    for (int row = 0; row < 8; row++)
      for (int half = 0; half < 2; half++)
        burst(1'b1, 24'(row * 512 + half * 256), 256, 1'b0);
    for (int row = 0; row < 8; row++)
      burst(1'b0, 24'(row * 512), 256, 1'b0);

    // random bursts inside one row
    for (int n = 0; n < BURSTS; n++) begin
      logic [23:0] address;
      int length;
      int column;
      length = 1 + $urandom % 256;
      column = $urandom % (512 - length + 1);
      address = {2'($urandom), 13'($urandom), 9'(column)};
      burst($urandom % 2, address, length, 1'b1);
    end

    burst_period(1'b1, write_cycles);
    burst_period(1'b0, read_cycles);
    repeat (20) @(posedge clk);

    check(read_queue.size() == 0, "every read returned");
    if (EXPECT_CAPTURE != 0)
      check(read_errors == 0, $sformatf("read data (%0d words, %0d wrong)", words_read, read_errors));
    else
      check(read_errors != 0, $sformatf("read data wrong after a failed calibration (%0d words, %0d wrong)",
                                        words_read, read_errors));
    check(write_errors == 0, "write data and byte masks in memory");
    $display("burst period for 256 words: write %0d cycles, read %0d cycles", write_cycles, read_cycles);
    check(write_cycles <= 262 && read_cycles <= 262, "256-word burst overhead at most 6 cycles");

    elapsed = $realtime - ready_time;
    $display("refresh: %0d in %0.1f us, longest gap %0.1f ns", refreshes, elapsed / 1000.0, longest_refresh);
    check(real'(refreshes) >= elapsed / (REFRESH_CYCLES * 10.0) - 1.0, "refresh rate at least one per 780 cycles");
    check(longest_refresh <= (REFRESH_CYCLES + 270) * 10.0, "refresh delayed by at most one burst");

    // a domain reset in the middle of a write burst initialises the part, calibrates and tests again
    begin
      logic [3:0]  first_cycle;
      logic [31:0] first_result;
      int          errors_before;
      first_cycle = capture_cycle;
      first_result = bus_test_result;
      errors_before = read_errors;
      fork : traffic
        burst(1'b1, 24'h000600, 256, 1'b0);
      join_none
      wait (write_index == 100);
      @(negedge clk);
      rst = 1'b1;
      disable traffic;
      req = 1'b0;
      repeat (20) @(negedge clk);
      rst = 1'b0;
      @(negedge clk);
      check(!ready && capture_cycle == 4'd6 && !calibration_failed, "reset clears the calibration result");
      check(bus_test_result === 32'd0, "reset clears the bus test result");
      wait (ready);
      @(negedge clk);
      check(memory.reinitialisations == 1 && capture_cycle == first_cycle,
            $sformatf("calibrated again after a reset (cycle %0d)", capture_cycle));
      check(test_activates == 146 && bus_test_result === first_result,
            $sformatf("bus test run again after the reset (BUS_TEST %h)", bus_test_result));
      burst(1'b1, 24'h000400, 64, 1'b0);
      burst(1'b0, 24'h000400, 64, 1'b0);
      if (EXPECT_CAPTURE != 0)
        check(read_errors == errors_before, "read data after the reset");
    end

    memory.report(model_errors);
    check(model_errors == 0, "sdram model timing and protocol checks");

    $display("tb_sdram_ctrl: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_sdram_ctrl failed");
    $finish;
  end

  initial begin
    #((FAULT_GROUPS != 0 ? 4 : 2) * 1ms);
    $display("tb_sdram_ctrl: time-out");
    $display("tb_sdram_ctrl: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_sdram_ctrl time-out");
  end

endmodule
