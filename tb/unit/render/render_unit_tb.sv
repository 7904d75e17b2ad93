`timescale 1ns/1ps
module render_unit_tb;

  `include "stub_hash.svh"

  localparam int BEAMS        = 8;
  localparam int SAMPLES      = 16;
  localparam int PANE         = 16;
  localparam int STEPS_MAX    = 24;
  localparam int ENGINES      = 8;
  localparam int RETRY_WAIT   = 64;
  localparam int BH           = BEAMS / 2;
  localparam int WH           = SAMPLES / 2;
  localparam int BANK_WORDS   = BH * BH * WH;
  localparam int VOLUME_BYTES = BEAMS * BEAMS * SAMPLES;
  localparam int VOLUME_WORDS = VOLUME_BYTES / 2;
  localparam int FB_DEPTH     = 2048;
  localparam int WRITE_BOUND  = 21;

  localparam logic [1:0] NONE      = 2'd0;
  localparam logic [1:0] UNCHANGED = 2'd1;
  localparam logic [1:0] LOADING   = 2'd2;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      if ($test$plusargs("verbose"))
        $display("ok   %0t %s", $time, what);
    end
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // clocks
  logic clk = 0;
  logic clk_sdram = 0;
  always #6.667 clk = ~clk;
  always #5.0 clk_sdram = ~clk_sdram;

  logic rst = 1;
  logic fence_sdram = 0;
  logic fence_ctrl = 0;
  logic sdram_rst = 1;

  // unit under test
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
  logic         ld_rd_empty;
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

  // rst_config stands for the global reset and rises with rst, except in the soft reset test
  logic       rst_config = 1;
  logic [2:0] plane_active, plane_bank;

  render_unit #(
    .BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE), .STEPS_MAX(STEPS_MAX),
    .ENGINES(ENGINES), .RETRY_WAIT(RETRY_WAIT)
  ) dut (.*);

  // frame-buffer fifo, the real crossing
  logic        fb_rd_en = 0;
  logic [17:0] fb_rd_data;
  logic        fb_rd_empty;
  logic [11:0] fb_rd_used;

  async_fifo #(.WIDTH(18), .ADDR_BITS(11)) fb_fifo (
    .wr_clk(clk), .wr_rst(rst || fence_sdram), .wr_en(fb_wr_en), .wr_data(fb_wr_data),
    .wr_full(fb_wr_full), .wr_used(fb_wr_used),
    .rd_clk(clk_sdram), .rd_rst(sdram_rst), .rd_en(fb_rd_en), .rd_data(fb_rd_data),
    .rd_empty(fb_rd_empty), .rd_used(fb_rd_used)
  );

  // loader fifo read side
  logic [15:0] ld_queue [$];
  int          ld_gap_percent = 30;
  int          ld_taken = 0;

  always @(posedge clk) begin
    if (rst || fence_sdram) begin
      ld_rd_empty <= 1'b1;
    end else begin
      if (ld_rd_en && !ld_rd_empty) begin
        ld_rd_data <= ld_queue.pop_front();
        ld_taken++;
      end
      ld_rd_empty <= ld_queue.size() == 0 || ($urandom % 100) < ld_gap_percent;
    end
  end

  // load request side of the handshake
  int          requests = 0;
  logic [33:0] last_request;
  int          ready_hold = 0;

  assign load_req_ready = !rst && !fence_sdram && ready_hold == 0;

  always @(posedge clk) begin
    if (load_req_valid && load_req_ready) begin
      requests++;
      last_request = load_req_data;
      ready_hold <= 6;
    end else if (ready_hold != 0)
      ready_hold <= ready_hold - 1;
  end

  int served = 0;
  bit auto_serve = 0;

  task automatic wait_request;
    wait (requests > served);
    served++;
  endtask

  task automatic respond(input logic [1:0] status, input logic [31:0] record);
    repeat (5) @(posedge clk);
    #1 load_resp_valid = 1;
    load_resp_data = {status, record};
    @(posedge clk);
    #1 load_resp_valid = 0;
  endtask

  initial
    forever begin
      wait (auto_serve && requests > served);
      served++;
      respond(UNCHANGED, loaded_record);
    end

  // volume and its bank image
  logic [7:0] volume [VOLUME_BYTES];
  logic [7:0] image [8][8192];

  task automatic new_volume;
    for (int i = 0; i < VOLUME_BYTES; i++)
      volume[i] = 8'($urandom);
    for (int b = 0; b < BEAMS * BEAMS; b++)
      for (int w = 0; w < SAMPLES; w++) begin
        int u, v, n, a;
        u = b % BEAMS;
        v = b / BEAMS;
        n = (u & 1) + 2 * (v & 1) + 4 * (w & 1);
        if ($test$plusargs("plant"))
          n = n ^ 4;
        a = ((v >> 1) * BH + (u >> 1)) * WH + (w >> 1);
        image[n][a] = volume[b * SAMPLES + w];
      end
  endtask

  task automatic send_words(input int count);
    for (int m = 0; m < count; m++)
      ld_queue.push_back({volume[2 * m + 1], volume[2 * m]});
  endtask

  // memory read-back, bank by bank
  event read_back;
  int   read_back_errors [32];

  for (genvar c = 0; c < ENGINES / 2; c++) begin : read_copy
    for (genvar n = 0; n < 8; n++) begin : read_bank
      always @(read_back) begin
        int errors;
        errors = 0;
        for (int a = 0; a < BANK_WORDS; a++)
          if (dut.copy[c].memory.bank[n].mem[a] !== image[n][a])
            errors++;
        read_back_errors[8 * c + n] = errors;
      end
    end
  end

  task automatic check_memories(input string what);
    int bad;
    for (int i = 0; i < 32; i++)
      read_back_errors[i] = -1;
    -> read_back;
    #1;
    bad = 0;
    for (int i = 0; i < 32; i++)
      if (read_back_errors[i] != 0)
        bad++;
    check(bad == 0, $sformatf("%s: %0d of 32 banks differ from the bank layout", what, bad));
  endtask

  // geometry
  logic [754:0] committed_model = '0;

  always @(posedge clk)
    if (rst_config)
      committed_model <= '0;
    else if (commit_valid && !fence_ctrl)
      committed_model <= commit_data;

  function automatic longint field(input logic [232:0] plane, input int lsb, input int width);
    longint value;
    value = 0;
    for (int i = 0; i < width; i++)
      value[i] = plane[lsb + i];
    if (plane[lsb + width - 1])
      value = value - (longint'(1) << width);
    return value;
  endfunction

  function automatic bit in_range(input logic [232:0] plane);
    longint lo, hi, o, su, sv, d, best, worst;
    in_range = 1;
    for (int a = 0; a < 3; a++) begin
      o  = field(plane, 21 * a, 21);
      su = field(plane, 63 + 16 * a, 16);
      sv = field(plane, 111 + 16 * a, 16);
      d  = field(plane, 159 + 16 * a, 16);
      lo = o + (su < 0 ? su * (PANE - 1) : 0) + (sv < 0 ? sv * (PANE - 1) : 0)
             + (d < 0 ? d * (STEPS_MAX - 1) : 0);
      hi = o + (su > 0 ? su * (PANE - 1) : 0) + (sv > 0 ? sv * (PANE - 1) : 0)
             + (d > 0 ? d * (STEPS_MAX - 1) : 0);
      if (lo < -(longint'(1) << 20) || hi >= (longint'(1) << 20))
        in_range = 0;
    end
  endfunction

  function automatic logic [15:0] random_step;
    int scale;
    scale = 6 + $urandom % 11;
    return 16'(int'($urandom % (1 << scale)) - (1 << (scale - 1)));
  endfunction

  function automatic logic [232:0] random_plane(input bit bank);
    logic [232:0] plane;
    do begin
      plane = '0;
      for (int a = 0; a < 3; a++) begin
        plane[21 * a +: 21]       = 21'($urandom);
        plane[63 + 16 * a +: 16]  = random_step();
        plane[111 + 16 * a +: 16] = random_step();
        plane[159 + 16 * a +: 16] = random_step();
      end
      plane[208:207] = 2'($urandom);
      plane[209]     = bank;
      plane[214:210] = 5'($urandom);
      plane[230:215] = 16'($urandom);
      plane[231]     = 1'($urandom);
      plane[232]     = 1'($urandom);
    end while (!in_range(plane));
    return plane;
  endfunction

  function automatic logic [754:0] random_set(input logic [2:0] banks);
    logic [754:0] set;
    for (int p = 0; p < 3; p++)
      set[233 * p +: 233] = random_plane(banks[p]);
    set[699 +: 56] = 56'({$urandom, $urandom});
    return set;
  endfunction

  function automatic logic [754:0] with_maps(input logic [754:0] set, input logic [2:0] banks,
                                              input logic [2:0] enables);
    for (int p = 0; p < 3; p++) begin
      set[233 * p + 231] = banks[p];
      set[233 * p + 232] = enables[p];
    end
    return set;
  endfunction

  task automatic commit(input logic [754:0] set);
    @(posedge clk);
    #1 commit_valid = 1;
    commit_data = set;
    @(posedge clk);
    #1 commit_valid = 0;
  endtask

  // expected stream, built at each plane start
  logic [17:0] expected [$];
  logic [7:0]   map_model [3][2][256];
  logic [232:0] plane_geometry;
  logic [55:0]  plane_volume;
  logic [1:0]   plane_pane;
  int           planes_started = 0;
  int           starts_seen = 0;
  int           start_errors = 0;
  int           constant_errors = 0;
  int           mapped_planes = 0;
  int           bypassed_planes = 0;
  int           nodata_mapped = 0;
  int           nodata_bypassed = 0;

  // output pixel: 0 without data, else the plane's map entry if its map is enabled
  function automatic logic [7:0] output_pixel(input logic [7:0] value);
    if (stub_nodata(value)) begin
      if (plane_geometry[232])
        nodata_mapped++;
      else
        nodata_bypassed++;
      return 8'd0;
    end
    return plane_geometry[232] ? map_model[plane_pane][plane_geometry[231]][value] : value;
  endfunction

  function automatic logic [7:0] expected_pixel(input int i, input int j);
    longint x, y, z, r2, g, dd;
    logic [31:0] hash;
    logic [63:0] data;
    x = field(plane_geometry, 0, 21) + i * field(plane_geometry, 63, 16) + j * field(plane_geometry, 111, 16);
    y = field(plane_geometry, 21, 21) + i * field(plane_geometry, 79, 16) + j * field(plane_geometry, 127, 16);
    z = field(plane_geometry, 42, 21) + i * field(plane_geometry, 95, 16) + j * field(plane_geometry, 143, 16);
    r2 = x * x + y * y + z * z;
    g = x * field(plane_geometry, 159, 16) + y * field(plane_geometry, 175, 16) + z * field(plane_geometry, 191, 16);
    dd = field(plane_geometry, 159, 16) ** 2 + field(plane_geometry, 175, 16) ** 2 + field(plane_geometry, 191, 16) ** 2;
    hash = 0;
    for (int k = 0; k < STEPS_MAX; k += 8) begin
      for (int n = 0; n < 8; n++)
        data[8 * n +: 8] = image[n][stub_address(21'(x), 21'(y), 21'(z), k, n, BANK_WORDS)];
      hash = stub_mix(k == 0 ? 32'd0 : hash, data);
    end
    return stub_pixel(hash, 21'(x), 21'(y), 21'(z), 44'(r2), 44'(g), 44'(dd),
                      plane_geometry[206:159], plane_volume,
                      {plane_geometry[209], plane_pane, plane_geometry[208:207],
                       plane_geometry[214:210], plane_geometry[230:215]});
  endfunction

  always @(negedge clk) begin
    if (!rst && dut.plane_start) begin
      plane_pane     = dut.plane_index;
      plane_geometry = committed_model[233 * plane_pane +: 233];
      plane_volume   = committed_model[699 +: 56];
      planes_started++;
      starts_seen = 0;
      if (plane_geometry[232])
        mapped_planes++;
      else
        bypassed_planes++;
      expected.push_back({2'd1, 14'd0, plane_pane});
      for (int j = 0; j < PANE; j++)
        for (int i = 0; i < PANE; i += 2)
          expected.push_back({2'd0, output_pixel(expected_pixel(i + 1, j)), output_pixel(expected_pixel(i, j))});
      expected.push_back({2'd2, 14'd0, plane_pane});
    end
  end

  // ray starts against direct computation
  always @(negedge clk) begin
    if (!rst && dut.start_valid != '0) begin
      int group, ray, i, j;
      longint x, y, z, r2, g, dd;
      group = starts_seen / 4;
      ray   = starts_seen % 4;
      i     = (starts_seen % PANE);
      j     = starts_seen / PANE;
      x = field(plane_geometry, 0, 21) + i * field(plane_geometry, 63, 16) + j * field(plane_geometry, 111, 16);
      y = field(plane_geometry, 21, 21) + i * field(plane_geometry, 79, 16) + j * field(plane_geometry, 127, 16);
      z = field(plane_geometry, 42, 21) + i * field(plane_geometry, 95, 16) + j * field(plane_geometry, 143, 16);
      r2 = x * x + y * y + z * z;
      g = x * field(plane_geometry, 159, 16) + y * field(plane_geometry, 175, 16) + z * field(plane_geometry, 191, 16);
      dd = field(plane_geometry, 159, 16) ** 2 + field(plane_geometry, 175, 16) ** 2 + field(plane_geometry, 191, 16) ** 2;
      if (dut.start_valid != (ENGINES'(1) << (group % ENGINES)) || dut.start_ray != 2'(ray)
          || dut.start_x != 21'(x) || dut.start_y != 21'(y) || dut.start_z != 21'(z)
          || dut.start_r2 != 44'(r2) || dut.start_g != 44'(g)) begin
        if (start_errors < 5)
          $display("ray start mismatch plane %0d pixel (%0d, %0d) engine %b", plane_pane, i, j, dut.start_valid);
        start_errors++;
      end
      if (dut.dd != 44'(dd) || dut.ray_x != plane_geometry[174:159] || dut.ray_y != plane_geometry[190:175]
          || dut.ray_z != plane_geometry[206:191] || dut.mode != plane_geometry[208:207]
          || dut.steps != plane_geometry[214:210] || dut.stop != plane_geometry[230:215]
          || dut.table_bank != plane_geometry[209] || dut.plane != plane_pane
          || dut.map_bank != plane_geometry[231] || dut.map_enable != plane_geometry[232]
          || {dut.z_min, dut.r0, dut.k_scale} != plane_volume)
        constant_errors++;
      starts_seen++;
    end
  end

  // fifo and result monitors
  int fb_writes = 0;
  int group_issues = 0;
  int overflows = 0;
  int result_clashes = 0;
  int max_used = 0;

  always @(posedge clk) begin
    if (!rst && !fence_sdram) begin
      if (fb_wr_en) begin
        fb_writes++;
        if (fb_wr_full)
          overflows++;
      end
      if (int'(fb_wr_used) > max_used)
        max_used = int'(fb_wr_used);
    end
    if (!rst && dut.group_issue)
      group_issues++;
    if (!rst && $countones(dut.res_valid) > 1)
      result_clashes++;
  end

  // fifo read side and comparison
  logic fb_rd_pending = 0;
  bit   drain_stall = 0;
  int   drain_burst = 0;
  int   words_checked = 0;
  int   word_errors = 0;

  always @(posedge clk_sdram) begin
    if (sdram_rst) begin
      fb_rd_pending <= 0;
      fb_rd_en      <= 0;
    end else begin
      if (fb_rd_pending) begin
        if (expected.size() == 0 || fb_rd_data !== expected[0]) begin
          if (word_errors < 5)
            $display("fifo word %0d: got %h, expected %h", words_checked, fb_rd_data,
                     expected.size() ? expected[0] : 18'h3FFFF);
          word_errors++;
        end
        if (expected.size() != 0)
          void'(expected.pop_front());
        words_checked++;
      end
      fb_rd_pending <= fb_rd_en && !fb_rd_empty;
      if (fb_rd_en && !fb_rd_empty && drain_burst > 0)
        drain_burst <= drain_burst - 1;
      fb_rd_en      <= drain_stall ? drain_burst > int'(fb_rd_en && !fb_rd_empty)
                                   : ($urandom % 100) < 80;
    end
  end

  // table writes
  logic [7:0] table_expected [2048];
  int         tab_writes = 0;
  int         refused_pulses = 0;
  longint     cycle = 0;
  longint     tab_we_cycle [$];
  int         write_wait = 0;
  int         longest_wait = 0;
  int         delayed_writes = 0;
  int         timed_writes = 0;

  initial
    for (int a = 0; a < 2048; a++)
      table_expected[a] = 0;

  initial
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 2; b++)
        for (int v = 0; v < 256; v++)
          map_model[p][b][v] = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.tab_we != '0) begin
      tab_writes++;
      tab_we_cycle.push_back(cycle);
    end
    if (table_refused)
      refused_pulses++;
  end

  // write_wait is the cycle of the last entry counted from the cycle of table_valid
  task automatic table_write(input bit map, input logic [1:0] plane, input bit bank, input logic [7:0] index,
                             input bit accept, input string what);
    logic [31:0] entries;
    int          earlier;
    longint      sent;
    entries = $urandom;
    earlier = refused_pulses;
    @(posedge clk);
    #1 table_valid = 1;
    table_data = {map, plane, bank, index, entries};
    tab_we_cycle.delete();
    sent = cycle;
    @(posedge clk);
    #1 table_valid = 0;
    repeat (WRITE_BOUND + 4) @(posedge clk);
    check((refused_pulses == earlier) == accept, what);
    write_wait = -1;
    if (accept) begin
      check(tab_we_cycle.size() == 4, $sformatf("%s: four entries written", what));
      if (tab_we_cycle.size() == 4)
        write_wait = int'(tab_we_cycle[3] - sent);
      for (int e = 0; e < 4; e++)
        if (map)
          map_model[plane][bank][index + 8'(e)] = entries[8 * e +: 8];
        else
          table_expected[{plane, bank, index + 8'(e)}] = entries[8 * e +: 8];
    end
  endtask

  // every engine's block against the tables and the maps of its own plane
  task automatic check_blocks(input string what);
    int differ;
    differ = 0;
    for (int a = 0; a < 1536; a++) begin
      if (dut.engine[0].core.table_mem[a] !== table_expected[a]) differ++;
      if (dut.engine[1].core.table_mem[a] !== table_expected[a]) differ++;
      if (dut.engine[2].core.table_mem[a] !== table_expected[a]) differ++;
      if (dut.engine[3].core.table_mem[a] !== table_expected[a]) differ++;
      if (dut.engine[4].core.table_mem[a] !== table_expected[a]) differ++;
      if (dut.engine[5].core.table_mem[a] !== table_expected[a]) differ++;
      if (dut.engine[6].core.table_mem[a] !== table_expected[a]) differ++;
      if (dut.engine[7].core.table_mem[a] !== table_expected[a]) differ++;
    end
    for (int b = 0; b < 2; b++)
      for (int v = 0; v < 256; v++) begin
        if (dut.engine[0].core.table_mem[1536 + 256 * b + v] !== map_model[0][b][v]) differ++;
        if (dut.engine[1].core.table_mem[1536 + 256 * b + v] !== map_model[1][b][v]) differ++;
        if (dut.engine[2].core.table_mem[1536 + 256 * b + v] !== map_model[2][b][v]) differ++;
        if (dut.engine[3].core.table_mem[1536 + 256 * b + v] !== 8'd0) differ++;
        if (dut.engine[7].core.table_mem[1536 + 256 * b + v] !== 8'd0) differ++;
      end
    check(differ == 0, $sformatf("%s: %0d block entries differ", what, differ));
  endtask

  function automatic int port_clashes();
    return dut.engine[0].core.port_clashes + dut.engine[1].core.port_clashes
         + dut.engine[2].core.port_clashes + dut.engine[3].core.port_clashes
         + dut.engine[4].core.port_clashes + dut.engine[5].core.port_clashes
         + dut.engine[6].core.port_clashes + dut.engine[7].core.port_clashes;
  endfunction

  function automatic int map_reads(input int engine);
    case (engine)
      0:       return dut.engine[0].core.map_reads;
      1:       return dut.engine[1].core.map_reads;
      2:       return dut.engine[2].core.map_reads;
      default: return dut.engine[3].core.map_reads + dut.engine[4].core.map_reads
                    + dut.engine[5].core.map_reads + dut.engine[6].core.map_reads
                    + dut.engine[7].core.map_reads;
    endcase
  endfunction

  // sequences
  task automatic full_load(input logic [31:0] record);
    int earlier;
    wait_request();
    check(last_request[33] == 1'b1, "load request forced while no volume is complete");
    new_volume();
    earlier = load_count;
    respond(LOADING, record);
    send_words(VOLUME_WORDS);
    wait (volume_complete);
    check(loaded_record == record && loaded_valid, "loaded record reported after the load");
    check(load_count == earlier + 1, "load counted");
    check(ld_taken == VOLUME_WORDS, "loader took exactly one volume of words");
    repeat (4) @(posedge clk);
    check_memories("volume load");

    // the next volume's first words can reach the fifo before the render domain takes the
    // response, so an idle loader must leave a waiting word alone.
    ld_queue.push_back(16'h5AA5);
    repeat (16) @(posedge clk);
    check(ld_queue.size() == 1, "idle loader leaves a waiting word in the fifo");
    ld_queue.delete();
  endtask

  task automatic wait_planes(input int count);
    int target;
    target = planes_started + count;
    wait (planes_started >= target);
  endtask

  task automatic drain_all(input string what);
    int stable;
    stable = 0;
    while (stable < 50) begin
      @(posedge clk_sdram);
      if (expected.size() == 0 && fb_rd_empty && !fb_rd_pending)
        stable++;
      else
        stable = 0;
    end
    check(expected.size() == 0, $sformatf("%s: every expected word read", what));
  endtask

  task automatic fence(input int cycles);
    @(posedge clk);
    #1 fence_sdram = 1;
    sdram_rst = 1;
    repeat (cycles) @(posedge clk);
    expected.delete();
    ld_queue.delete();
    #1 fence_sdram = 0;
    @(posedge clk_sdram);
    #1 sdram_rst = 0;
  endtask

  int mark;
  int passes_before;
  int issues_before;
  int planes_before;
  int writes_before;
  int refusals_before;
  int tab_writes_before;
  logic [754:0] set;

  initial begin
    repeat (10) @(posedge clk);
    #1 rst = 0;
    rst_config = 0;
    @(posedge clk_sdram);
    #1 sdram_rst = 0;

    // request in the first cycle after reset
    #0.1 check(load_req_valid, "load request asserted in the first cycle after reset");

    // gray maps of both banks, each loaded while the other bank is committed
    begin
      int refused_maps;
      refused_maps = 0;
      commit(with_maps(random_set(3'b000), 3'b111, 3'b000));
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 3; p++)
          for (int m = 0; m < 64; m++) begin
            table_write(1, 2'(p), 1'(b), 8'(4 * m), 1, "map load taken");
          end
        commit(with_maps(random_set(3'b000), 3'b000, 3'b000));
      end
      check(tab_writes == 1536 && table_refused_count == 0, "map loads written");
      check_blocks("map loads");
    end

    // no volume yet: nothing rendered, the load is retried
    commit(random_set(3'b000));
    wait_request();
    check(last_request[33:32] == 2'b10, "first request forced, no record held");
    respond(NONE, 0);
    mark = $time;
    wait_request();
    check($time - mark > RETRY_WAIT * 13, "retry waits before asking again");
    check(planes_started == 0 && fb_writes == 0 && !volume_complete, "nothing rendered without a volume");
    respond(NONE, 0);

    // load and render, with a commit while plane 0 runs
    full_load(32'd7);
    if ($test$plusargs("plant")) begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1, "render unit test failed");
      $finish;
    end
    wait_planes(1);
    set = random_set(3'b101);
    commit(set);
    wait_request();
    check(pass_count == 1, "pass counted");
    check(last_request == {1'b0, 1'b1, 32'd7}, "request carries the loaded record");
    respond(UNCHANGED, 32'd7);
    wait_request();
    check(pass_count == 2, "second pass counted");
    drain_all("two passes");
    check(planes_started == 6, "six planes rendered");
    respond(UNCHANGED, 32'd7);

    // stalled frame-buffer fifo
    drain_stall = 1;
    auto_serve = 1;
    wait (fb_wr_used >= 12'(FB_DEPTH - 1));
    repeat (10) @(posedge clk);
    writes_before = fb_writes;
    issues_before = group_issues;
    repeat (3000) @(posedge clk);
    check(fb_writes == writes_before, "nothing written while the fifo is full");
    check(group_issues == issues_before, "no group issued while the fifo is full");
    check(overflows == 0, "no write into a full fifo");
    check(max_used >= FB_DEPTH - 1, "fifo filled by the stall");
    drain_stall = 0;
    wait_planes(4);
    auto_serve = 0;
    wait_request();
    drain_all("stalled fifo");

    // opacity tables: plane banks 0, 1, 0
    set = random_set(3'b010);
    commit(set);
    respond(UNCHANGED, 32'd7);
    wait_planes(2);
    repeat (2) @(posedge clk);
    #1 check(dut.plane == 2'd1 && dut.table_bank == 1'b1, "plane 1 running on bank 1");
    refusals_before = refused_pulses;
    tab_writes_before = tab_writes;
    table_write(0, 2'd0, 1'b0, 8'd8, 0, "write to the committed bank refused");
    table_write(0, 2'd0, 1'b1, 8'd12, 1, "write to the free bank taken");
    set[233 + 209] = 1'b0;
    commit(set);
    @(posedge clk);
    #1 check(table_busy == 3'b010, "plane 1 shows both banks in use");
    table_write(0, 2'd1, 1'b1, 8'd0, 0, "write to the running plane's bank refused");
    table_write(0, 2'd1, 1'b0, 8'd252, 0, "write to the newly committed bank refused");
    table_write(0, 2'd2, 1'b1, 8'd64, 1, "write to another plane's free bank taken");
    wait_planes(1);
    #1 check(table_busy == 3'b000, "no plane busy after plane 1 ends");
    table_write(0, 2'd1, 1'b1, 8'd0, 1, "write to the released bank taken");
    check(table_refused_count == 3 && refused_pulses == refusals_before + 3, "refusals counted");
    check(tab_writes == tab_writes_before + 12, "four table writes per accepted write");
    check_blocks("opacity writes");
    wait_request();
    respond(UNCHANGED, 32'd7);
    wait_request();
    drain_all("table pass");

    // gray maps: map banks 1, 0, 1, every map enabled
    set = with_maps(random_set(3'b000), 3'b101, 3'b111);
    commit(set);
    respond(UNCHANGED, 32'd7);
    wait_planes(2);
    repeat (2) @(posedge clk);
    #1 check(dut.plane == 2'd1 && plane_active == 3'b010 && plane_map_bank == 3'b000 && map_busy == 3'b000,
             "plane 1 running on map bank 0");
    refusals_before = table_refused_count;
    table_write(1, 2'd0, 1'b1, 8'd16, 0, "map write to the committed map bank refused");
    table_write(1, 2'd1, 1'b0, 8'd16, 0, "map write to the running map bank refused");
    table_write(1, 2'd0, 1'b0, 8'd16, 1, "map write to the free map bank taken");
    set[233 + 231] = 1'b1;
    commit(set);
    @(posedge clk);
    #1 check(map_busy == 3'b010 && table_busy == 3'b000, "plane 1 shows both map banks in use");
    table_write(1, 2'd1, 1'b0, 8'd20, 0, "map write to the running plane's map bank refused");
    table_write(1, 2'd1, 1'b1, 8'd20, 0, "map write to the newly committed map bank refused");
    table_write(1, 2'd3, 1'b0, 8'd0, 0, "map write to plane 3 refused");
    table_write(0, 2'd3, 1'b1, 8'd0, 0, "table write to plane 3 refused");
    check(table_refused_count == refusals_before + 6, "map refusals counted with the table refusals");

    // a write that arrives while the previous one waits for the port is refused and counted
    begin
      logic [31:0] entries;
      entries = $urandom;
      refusals_before = table_refused_count;
      tab_writes_before = tab_writes;
      @(posedge clk);
      #1 table_valid = 1;
      table_data = {1'b1, 2'd2, 1'b0, 8'd200, entries};
      @(posedge clk);
      #1 table_data = {1'b1, 2'd2, 1'b0, 8'd204, ~entries};
      @(posedge clk);
      #1 table_valid = 0;
      repeat (WRITE_BOUND + 4) @(posedge clk);
      check(table_refused_count == refusals_before + 1 && tab_writes == tab_writes_before + 4,
            "second write in flight refused and counted, first one written");
      for (int e = 0; e < 4; e++)
        map_model[2][0][200 + e] = entries[8 * e +: 8];
    end

    // writes while the writer reads the maps, each timed against the bound
    auto_serve = 1;
    begin
      int reads_before;
      reads_before = map_reads(0) + map_reads(1) + map_reads(2);
      for (int w = 0; w < 150; w++) begin
        logic [1:0] target;
        target = 2'($urandom % 3);
        repeat ($urandom % 13) @(posedge clk);
        case (target)
          2'd0: table_write(1, 2'd0, 1'b0, 8'(4 * ($urandom % 64)), 1, "map write beside map reads taken");
          2'd1: table_write(1, 2'd2, 1'b0, 8'(4 * ($urandom % 64)), 1, "map write beside map reads taken");
          default: table_write(0, 2'd0, 1'b1, 8'(4 * ($urandom % 64)), 1, "table write beside map reads taken");
        endcase
        timed_writes++;
        if (write_wait > longest_wait)
          longest_wait = write_wait;
        if (write_wait > 5)
          delayed_writes++;
      end
      $display("%0d writes beside map reads: %0d delayed, longest %0d cycles from table_valid to the last entry",
               timed_writes, delayed_writes, longest_wait);
      check(longest_wait <= WRITE_BOUND, $sformatf("every write in within %0d cycles (longest %0d)",
                                                    WRITE_BOUND, longest_wait));
      check(delayed_writes > 0, "some writes waited for map reads");
      check(map_reads(0) + map_reads(1) + map_reads(2) > reads_before + 1000, "maps read during the writes");
      check(map_reads(3) == 0, "no map read on engines 3 to 7");
      check(port_clashes() == 0, "no table write in a map read cycle");
    end

    // writes through frame-buffer stalls
    // The fifo is held full until the scheduler stops and every engine is idle, then 16 words are
    // read, so eight groups issue back to back and their map reads come in runs five cycles apart.
    // One write is placed at each offset from the first read after the release.
    begin
      int stall_longest, stall_delayed, stall_issues, stalls;
      stall_longest = 0;
      stall_delayed = 0;
      stall_issues  = 0;
      stalls        = 0;
      drain_stall   = 1;
      for (int offset = 0; offset < 16; offset++) begin
        wait (fb_wr_used >= 12'(FB_DEPTH - 24) && !dut.credit && dut.engine_busy == '0);
        repeat (60) @(posedge clk);
        issues_before = group_issues;
        repeat (40) @(posedge clk);
        stall_issues += group_issues - issues_before;
        stalls += fb_wr_used >= 12'(FB_DEPTH - 24) && dut.engine_busy == '0;
        drain_burst = 16;
        do @(posedge clk); while (!dut.map_read);
        repeat (offset) @(posedge clk);
        case (offset % 3)
          0: table_write(1, 2'd0, 1'b0, 8'(4 * ($urandom % 64)), 1, "map write after a stall taken");
          1: table_write(1, 2'd2, 1'b0, 8'(4 * ($urandom % 64)), 1, "map write after a stall taken");
          default: table_write(0, 2'd0, 1'b1, 8'(4 * ($urandom % 64)), 1, "table write after a stall taken");
        endcase
        if (write_wait > stall_longest)
          stall_longest = write_wait;
        if (write_wait > 5)
          stall_delayed++;
      end
      drain_stall = 0;
      $display("16 writes after frame-buffer stalls: %0d delayed, longest %0d cycles", stall_delayed,
               stall_longest);
      check(stalls == 16 && stall_issues == 0, "every write follows a full fifo with the engines idle");
      check(stall_longest == WRITE_BOUND, $sformatf("bound of %0d cycles reached and held after a stall (longest %0d)",
                                                    WRITE_BOUND, stall_longest));
      check(port_clashes() == 0, "no table write in a map read cycle after a stall");
    end
    wait_planes(1);
    auto_serve = 0;
    wait_request();
    drain_all("map pass");
    check_blocks("map writes beside map reads");
    check(mapped_planes > 0 && bypassed_planes > 0, $sformatf("planes with the map (%0d) and bypassed (%0d)",
                                                            mapped_planes, bypassed_planes));
    check(nodata_mapped > 0 && nodata_bypassed > 0, $sformatf("no-data pixels with the map (%0d) and without (%0d)",
                                                              nodata_mapped, nodata_bypassed));

    // short sdram fence in mid-plane
    respond(UNCHANGED, 32'd7);
    wait_planes(2);
    repeat (300) @(posedge clk);
    passes_before = pass_count;
    @(negedge clk);
    while (dut.start_valid == '0)
      @(negedge clk);
    fence(1);
    check(volume_complete && loaded_valid, "volume kept over an sdram fence outside a load");
    wait_request();
    check(pass_count == passes_before, "aborted pass not counted");
    check(last_request[33:32] == 2'b01, "request after the fence not forced");
    respond(UNCHANGED, 32'd7);
    wait_request();
    drain_all("pass after a fence in mid-plane");

    // sdram fence in mid-load
    respond(LOADING, 32'd9);
    new_volume();
    ld_taken = 0;
    send_words(VOLUME_WORDS / 2);
    wait (ld_taken > VOLUME_WORDS / 4);
    planes_before = planes_started;
    fence(20);
    check(!volume_complete && !loaded_valid, "load aborted by the fence leaves the volume incomplete");
    check(load_failure_count == 1, "aborted load counted");
    wait_request();
    check(last_request[33:32] == 2'b10, "request after an aborted load forced");
    respond(NONE, 0);
    wait_request();
    check(planes_started == planes_before, "no plane rendered from a torn volume");
    ld_taken = 0;
    respond(NONE, 0);
    full_load(32'd10);
    wait_request();
    respond(UNCHANGED, 32'd10);
    wait_request();
    drain_all("passes after a reload");

    // render reset in mid-load
    respond(LOADING, 32'd11);
    new_volume();
    ld_taken = 0;
    send_words(VOLUME_WORDS / 2);
    wait (ld_taken > VOLUME_WORDS / 3);
    begin
      logic [31:0] entries;
      entries = $urandom;
      tab_writes_before = tab_writes;
      @(posedge clk);
      #1 table_valid = 1;
      table_data = {1'b0, 2'd2, 1'b1, 8'd100, entries};
      @(posedge clk);
      #1 table_valid = 0;
      for (int e = 0; e < 4; e++)
        table_expected[{2'd2, 1'b1, 8'd100 + 8'(e)}] = entries[8 * e +: 8];
    end
    #1 rst = 1;
    sdram_rst = 1;
    repeat (10) @(posedge clk);
    expected.delete();
    ld_queue.delete();
    planes_before = planes_started;
    #1 rst = 0;
    @(posedge clk_sdram);
    #1 sdram_rst = 0;
    #0.1 check(!volume_complete && !loaded_valid && pass_count == 0 && load_count == 0,
               "render reset clears the volume and the counters");
    check(tab_writes == tab_writes_before + 4, "table write taken before a render reset completed");
    check_blocks("table write over a render reset");
    wait_request();
    check(last_request[33:32] == 2'b10, "request after reset forced");
    respond(NONE, 0);
    wait_request();
    check(planes_started == planes_before, "no plane rendered after a reset in mid-load");
    ld_taken = 0;
    respond(NONE, 0);
    commit(random_set(3'b011));
    full_load(32'd12);
    wait_request();
    drain_all("pass after a reset");

    check(start_errors == 0, $sformatf("ray starts match direct computation (%0d mismatches)", start_errors));
    check(constant_errors == 0, "plane constants match the latched geometry");
    check(word_errors == 0 && words_checked > 0,
          $sformatf("fifo words match (%0d checked, %0d wrong)", words_checked, word_errors));
    check(overflows == 0, "no write into a full fifo");
    check(result_clashes == 0, "one engine reports at a time");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "render unit test failed");
    $finish;
  end

  initial
    if ($test$plusargs("verbose"))
      forever begin
        #50us;
        $display("at %0t: requests %0d served %0d passes %0d planes %0d used %0d state %0d/%0d",
                 $time, requests, served, pass_count, planes_started, fb_wr_used,
                 dut.pass.state, dut.scheduler.state);
      end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
