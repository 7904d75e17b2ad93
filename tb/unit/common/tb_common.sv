`timescale 1ns/1ps
module tb_common;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else
      fail(what);
  endtask

  task automatic fail(input string what);
    failed++;
    if (failed <= 20) $display("FAIL %0t %s", $time, what);
  endtask

  // clocks with unrelated periods
  logic clk_a = 0;
  logic clk_b = 0;
  real half_a = 5.0;
  real half_b = 6.65;
  always #(half_a) clk_a = ~clk_a;
  always #(half_b) clk_b = ~clk_b;

  logic rst_a = 1;
  logic rst_b = 1;

  // cdc_sync
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  cdc_sync #(.WIDTH(4)) u_sync (.clk(clk_b), .rst(rst_b), .d(sync_d), .q(sync_q));

  // no instance of the design has more than two stages
  logic [3:0] sync3_q;
  cdc_sync #(.WIDTH(4), .STAGES(3)) u_sync3 (.clk(clk_b), .rst(rst_b), .d(sync_d), .q(sync3_q));

  // reset_sync
  logic arst = 1;
  logic rst_out;
  reset_sync u_reset (.clk(clk_a), .arst(arst), .rst(rst_out));

  // async_fifo
  localparam int ABITS = 4;
  logic             fifo_wr_en = 0;
  logic [17:0]      fifo_wr_data = '0;
  logic             fifo_full;
  logic [ABITS:0]   fifo_wr_used;
  logic             fifo_rd_en = 0;
  logic [17:0]      fifo_rd_data;
  logic             fifo_empty;
  logic [ABITS:0]   fifo_rd_used;
  async_fifo #(.WIDTH(18), .ADDR_BITS(ABITS)) u_fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_full(fifo_full), .wr_used(fifo_wr_used),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data),
    .rd_empty(fifo_empty), .rd_used(fifo_rd_used)
  );

  // cdc_handshake
  logic        hs_valid = 0;
  logic        hs_ready;
  logic [39:0] hs_src = '0;
  logic        hs_dst_valid;
  logic [39:0] hs_dst;
  cdc_handshake #(.WIDTH(40)) u_hs (
    .src_clk(clk_a), .src_rst(rst_a), .src_valid(hs_valid), .src_ready(hs_ready), .src_data(hs_src),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_valid(hs_dst_valid), .dst_data(hs_dst)
  );

  // cdc_pulse
  logic pulse_in = 0;
  logic pulse_out;
  cdc_pulse u_pulse (
    .src_clk(clk_a), .src_rst(rst_a), .src_pulse(pulse_in),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_pulse(pulse_out)
  );

  // fifo scoreboard
  int written = 0;
  int read = 0;
  int read_checked = 0;
  int used_errors = 0;
  int full_errors = 0;
  logic [17:0] expected [$];
  logic        pending_read = 0;

  always @(posedge clk_a) begin
    if (!rst_a && fifo_wr_en && !fifo_full) begin
      expected.push_back(fifo_wr_data);
      written++;
    end
  end

  always @(posedge clk_b) begin
    if (pending_read) begin
      if (expected.size() == 0 || fifo_rd_data != expected[0])
        fail($sformatf("fifo data %h", fifo_rd_data));
      else
        read_checked++;
      if (expected.size() != 0)
        void'(expected.pop_front());
    end
    pending_read <= !rst_b && fifo_rd_en && !fifo_empty;
    if (!rst_b && fifo_rd_en && !fifo_empty)
      read++;
  end

  always @(negedge clk_a) begin
    if (!rst_a && int'(fifo_wr_used) < written - read) used_errors++;
    if (!rst_a && fifo_full != (fifo_wr_used == (ABITS + 1)'(1 << ABITS))) full_errors++;
  end
  always @(negedge clk_b)
    if (!rst_b && int'(fifo_rd_used) > written - read) used_errors++;

  // handshake scoreboard
  int hs_sent = 0;
  int hs_received = 0;
  logic [39:0] hs_queue [$];
  always @(posedge clk_a)
    if (hs_valid && hs_ready) begin
      hs_queue.push_back(hs_src);
      hs_sent++;
    end
  always @(posedge clk_b)
    if (hs_dst_valid) begin
      #0.1;
      if (hs_queue.size() == 0 || hs_dst != hs_queue[0])
        fail($sformatf("handshake data %h", hs_dst));
      if (hs_queue.size() != 0) void'(hs_queue.pop_front());
      hs_received++;
    end

  int pulses_seen = 0;
  always @(posedge clk_b) if (pulse_out) pulses_seen++;

  task automatic release_resets;
    @(posedge clk_a); #1 rst_a = 0;
    @(posedge clk_b); #1 rst_b = 0;
  endtask

  task automatic fifo_traffic(input int cycles, input int wr_percent, input int rd_percent);
    fork
      for (int i = 0; i < cycles; i++) begin
        @(posedge clk_a);
        #1 fifo_wr_en = ($urandom % 100) < wr_percent;
        fifo_wr_data = 18'($urandom);
      end
      for (int i = 0; i < cycles; i++) begin
        @(posedge clk_b);
        #1 fifo_rd_en = ($urandom % 100) < rd_percent;
      end
    join
    @(posedge clk_a); #1 fifo_wr_en = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk_b);
    release_resets();

    // cdc_sync latency and reset value
    check(sync_q == 0, "sync reset value");
    @(posedge clk_b); #1 sync_d = 4'hA;
    @(posedge clk_b);
    #1 check(sync_q == 0, "sync not before two edges");
    @(posedge clk_b);
    #1 check(sync_q == 4'hA, "sync after two edges");
    check(sync3_q == 0, "three-stage sync not before three edges");
    @(posedge clk_b);
    #1 check(sync3_q == 4'hA, "three-stage sync after three edges");

    // reset_sync
    check(rst_out == 1, "reset_sync asserted");
    arst = 0;
    @(posedge clk_a); #1 check(rst_out == 1, "reset_sync first edge");
    @(posedge clk_a); #1 check(rst_out == 0, "reset_sync released on second edge");
    #2.3 arst = 1;
    #0.1 check(rst_out == 1, "reset_sync asserts without clock");
    arst = 0;

    // fifo fill to full, then drain
    fifo_traffic(60, 100, 0);
    repeat (8) @(posedge clk_a);
    check(fifo_full == 1, "fifo full");
    check(written == 16, "fifo holds exactly its depth");
    check(fifo_wr_used == 16, "wr_used at full");
    repeat (4) @(posedge clk_b);
    check(fifo_rd_used == 16, "rd_used at full");
    fifo_traffic(60, 0, 100);
    repeat (8) @(posedge clk_b);
    check(fifo_empty == 1, "fifo empty after drain");
    check(read_checked == 16, "drained words in order");

    // random traffic both ways
    fifo_traffic(3000, 60, 50);
    fifo_traffic(3000, 40, 70);
    fifo_traffic(400, 0, 100);
    repeat (8) @(posedge clk_b);
    check(read_checked == written, "all random words read in order");
    check(used_errors == 0, "used counts stay conservative");
    check(full_errors == 0, $sformatf("wr_full differs from wr_used at depth in %0d cycles", full_errors));

    // reset of both sides in mid traffic
    fork
      fifo_traffic(200, 80, 30);
      begin
        repeat (150) @(posedge clk_a);
        rst_a = 1;
        rst_b = 1;
      end
    join
    repeat (4) @(posedge clk_b);
    expected.delete();
    written = 0;
    read = 0;
    read_checked = 0;
    check(fifo_empty == 1 && fifo_full == 1, "both flags held in reset");

    // a write offered from the first cycle after release is taken once the reader is seen
    @(posedge clk_b); #1 rst_b = 0;
    @(posedge clk_a); #1 begin
      rst_a = 0;
      fifo_wr_en = 1;
      fifo_wr_data = 18'h2A5A5;
    end
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_a);
      if (!fifo_full) break;
    end
    @(posedge clk_a); #1 fifo_wr_en = 0;
    check(written == 1, "write taken within six cycles of release");
    fifo_traffic(40, 0, 100);
    repeat (4) @(posedge clk_b);
    check(read_checked == 1 && fifo_empty, "first word after reset read back");

    // the reader stops for good when the writer side alone is reset
    fifo_traffic(30, 100, 0);
    @(posedge clk_a); #1 rst_a = 1;
    repeat (3) @(posedge clk_a);
    #1 rst_a = 0;
    expected.delete();
    fifo_traffic(100, 50, 100);
    repeat (10) @(posedge clk_b);
    check(fifo_empty && fifo_rd_used == 0, "reader stopped after a writer reset alone");

    // both sides reset together, then traffic is intact
    @(posedge clk_b); #1 rst_b = 1;
    @(posedge clk_a); #1 rst_a = 1;
    expected.delete();
    written = 0;
    read = 0;
    read_checked = 0;
    repeat (3) @(posedge clk_b);
    #1 rst_b = 0;
    @(posedge clk_a); #1 rst_a = 0;
    fifo_traffic(200, 50, 50);
    fifo_traffic(60, 0, 100);
    repeat (8) @(posedge clk_b);
    check(read_checked == written && written > 20, "traffic intact after both sides reset");

    // handshake: back to back transfers
    for (int n = 0; n < 40; n++) begin
      @(negedge clk_a);
      while (!hs_ready) @(negedge clk_a);
      hs_valid = 1;
      hs_src   = {8'(n), 32'($urandom)};
      @(negedge clk_a);
      hs_valid = 0;
    end
    repeat (20) @(posedge clk_b);
    check(hs_sent == 40 && hs_received == 40, "handshake count");

    // handshake reset in flight, then a transfer right after release
    @(negedge clk_a);
    hs_valid = 1;
    hs_src   = 40'h1234567890;
    @(negedge clk_a);
    hs_valid = 0;
    rst_a = 1;
    rst_b = 1;
    #0.1 check(hs_ready == 0, "handshake not ready in reset");
    repeat (6) @(posedge clk_b);
    hs_queue.delete();
    hs_received = 0;
    @(negedge clk_b) rst_b = 0;
    @(negedge clk_a) rst_a = 0;
    #0.1 check(hs_ready == 1, "handshake ready in first cycle after release");
    hs_valid = 1;
    hs_src   = 40'hABCDEF0123;
    @(negedge clk_a) hs_valid = 0;
    repeat (20) @(posedge clk_b);
    check(hs_received == 1, "handshake after reset: exactly one transfer");

    // handshake: a source reset while the destination runs makes no transfer
    hs_received = 0;
    @(negedge clk_a) rst_a = 1;
    repeat (5) @(negedge clk_a);
    rst_a = 0;
    repeat (10) @(posedge clk_b);
    check(hs_received == 0, "no transfer from a source reset");

    // pulses spaced wider than the round trip all arrive
    pulses_seen = 0;
    for (int n = 0; n < 25; n++) begin
      @(negedge clk_a) pulse_in = 1;
      @(negedge clk_a) pulse_in = 0;
      repeat (12) @(posedge clk_a);
    end
    repeat (10) @(posedge clk_b);
    check(pulses_seen == 25, "spaced pulses all arrive");

    // a burst merges into one or two pulses
    pulses_seen = 0;
    @(negedge clk_a) pulse_in = 1;
    repeat (6) @(negedge clk_a);
    pulse_in = 0;
    repeat (30) @(posedge clk_b);
    check(pulses_seen >= 1 && pulses_seen <= 2, $sformatf("burst merged into %0d pulses", pulses_seen));

    // a reset on either side alone makes no pulse
    pulses_seen = 0;
    @(negedge clk_a) rst_a = 1;
    repeat (4) @(negedge clk_a);
    rst_a = 0;
    @(negedge clk_b) rst_b = 1;
    repeat (4) @(negedge clk_b);
    rst_b = 0;
    repeat (20) @(posedge clk_b);
    check(pulses_seen == 0, "no pulse from a one-sided reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "common primitives failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
