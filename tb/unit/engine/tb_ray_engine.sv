`timescale 1ns / 1ps

module tb_ray_engine #(
  parameter int BEAMS     = 8,
  parameter int SAMPLES   = 16,
  parameter int STEPS_MAX = 24,
  parameter int PANE      = 16,
  parameter int SEED      = 1
);

  localparam int RAYS = PANE * PANE;
  localparam int GROUPS = RAYS / 4;
  localparam int GROUP_CYCLES = 4 * STEPS_MAX;
  localparam int GROUP_LIMIT = GROUP_CYCLES + 300;
  localparam longint TIME_LIMIT = longint'(GROUPS) * longint'(GROUP_LIMIT);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // plane constants
  logic [15:0]        k_scale;
  logic [18:0]        r0;
  logic [20:0]        z_min;
  logic signed [15:0] ray_x, ray_y, ray_z;
  logic signed [43:0] dd;
  logic [4:0]         steps;
  logic [1:0]         mode;
  logic [15:0]        stop;
  logic [1:0]         plane;
  logic               table_bank;

  logic               start_valid;
  logic [1:0]         start_ray;
  logic signed [20:0] start_x, start_y, start_z;
  logic signed [43:0] start_r2, start_g;
  logic               start_ready;
  logic [8*13-1:0]    bank_addr;
  logic [8*8-1:0]     bank_data;
  logic               tab_we;
  logic [10:0]        tab_addr;
  logic [7:0]         tab_data;
  logic               map_read;
  logic [8:0]         map_addr;
  logic [7:0]         map_data;
  logic               res_valid;
  logic [7:0]         res_pixel;
  logic               res_nodata;
  logic               busy;

  ray_engine #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .STEPS_MAX(STEPS_MAX)) dut (.*);

  // vectors
  logic [159:0] rays   [RAYS];
  logic [7:0]   expected [RAYS];
  logic         nodata [RAYS];
  logic [7:0]   banks  [8 * 8192];
  logic [7:0]   opacity [2048];
  logic         trace_valid [RAYS * STEPS_MAX];
  int           trace_u [RAYS * STEPS_MAX];
  int           trace_v [RAYS * STEPS_MAX];
  int           trace_w [RAYS * STEPS_MAX];
  int           trace_sample [RAYS * STEPS_MAX];

  int passed = 0;
  int failed = 0;
  int reported = 0;

  task automatic fail(input string text);
    failed++;
    if (reported < 20)
      $display("FAIL %s", text);
    reported++;
  endtask

  string folder;

  task automatic read_plane();
    int    file, value, count;
    longint wide;
    string line, key;

    file = $fopen({folder, "/plane.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", folder, "/plane.txt"});
      return;
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s = %d", key, wide) != 2)
        continue;
      value = int'(wide);
      count++;
      if (key == "k_scale") k_scale = 16'(value);
      else if (key == "r0") r0 = 19'(value);
      else if (key == "z_min") z_min = 21'(value);
      else if (key == "ray_x") ray_x = 16'(value);
      else if (key == "ray_y") ray_y = 16'(value);
      else if (key == "ray_z") ray_z = 16'(value);
      else if (key == "dd") dd = 44'(wide);
      else if (key == "steps") steps = 5'(value);
      else if (key == "mode") mode = 2'(value);
      else if (key == "stop") stop = 16'(value);
      else if (key == "plane") plane = 2'(value);
      else if (key == "table_bank") table_bank = 1'(value);
      else count--;
    end
    $fclose(file);
    if (count != 12)
      fail($sformatf("plane.txt holds %0d of the 12 plane constants", count));
  endtask

  task automatic read_trace();
    int    file, ray, k, valid, u, v, w, s, count;
    string line;

    file = $fopen({folder, "/trace.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", folder, "/trace.txt"});
      return;
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d", ray, k, valid, u, v, w, s) != 7)
        continue;
      if (ray < RAYS && k < STEPS_MAX) begin
        trace_valid[ray * STEPS_MAX + k] = valid != 0;
        trace_sample[ray * STEPS_MAX + k] = s;
        trace_u[ray * STEPS_MAX + k] = u;
        trace_v[ray * STEPS_MAX + k] = v;
        trace_w[ray * STEPS_MAX + k] = w;
        count++;
      end
    end
    $fclose(file);
    if (count != RAYS * STEPS_MAX)
      fail($sformatf("trace.txt holds %0d of %0d samples", count, RAYS * STEPS_MAX));
  endtask

  // beam memory banks, address registered in the EBR plus output register
  logic [8*13-1:0] bank_addr_q;

  always @(posedge clk) begin
    bank_addr_q <= bank_addr;
    for (int b = 0; b < 8; b++)
      bank_data[8*b +: 8] <= banks[b * 8192 + int'(bank_addr_q[13*b +: 13])];
  end

  // random source, the same in every simulator
  logic [31:0] noise = 32'(SEED) ^ 32'h9e3779b9;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ray start driver
  logic         driving = 1'b0;
  logic         restart = 1'b0;
  int           group = 0;
  int           slot = 0;
  int           wait_cycles = 0;
  int           style = 0;
  logic [1:0]   order [4];
  longint       cycle = 0;
  longint       loaded_at [GROUPS];

  task automatic present(input int group_index, input int slot_index);
    logic [159:0] start;
    start = rays[4 * group_index + int'(order[slot_index])];
    start_valid <= 1'b1;
    start_ray   <= order[slot_index];
    start_x     <= 21'(start[159:136]);
    start_y     <= 21'(start[135:112]);
    start_z     <= 21'(start[111:88]);
    start_r2    <= start[87:44];
    start_g     <= start[43:0];
  endtask

  task automatic pick_group_style();
    logic [31:0] pick;
    pick = shuffle(noise);
    noise <= pick;
    style = int'(pick[2:0]);
    if (pick[3]) begin
      order[0] = 2'd3; order[1] = 2'd1; order[2] = 2'd0; order[3] = 2'd2;
    end else begin
      order[0] = 2'd0; order[1] = 2'd1; order[2] = 2'd2; order[3] = 2'd3;
    end
  endtask

  function automatic int gap_for(input int group_style, input int slot_index, input logic [31:0] pick);
    if (group_style < 4)
      return 0;
    if (group_style < 6)
      return int'(pick[9:8]);
    return slot_index == 0 ? int'(pick[15:8]) : 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (restart) begin
      group = 0;
      slot = 0;
      wait_cycles <= 0;
      pick_group_style();
      present(0, 0);
    end else if (driving) begin
      if (start_valid && start_ready) begin : accept
        int gap;
        logic [31:0] pick;

        if (slot == 3)
          loaded_at[group] <= cycle;
        if (slot == 3) begin
          group = group + 1;
          slot = 0;
          pick_group_style();
        end else
          slot = slot + 1;
        pick = shuffle(noise ^ 32'(cycle));
        gap = gap_for(style, slot, pick);
        if (group < GROUPS && gap == 0)
          present(group, slot);
        else begin
          start_valid <= 1'b0;
          wait_cycles <= gap;
        end
      end else if (!start_valid && group < GROUPS) begin
        if (wait_cycles > 0)
          wait_cycles <= wait_cycles - 1;
        else
          present(group, slot);
      end
    end
  end

  // results
  int     results = 0;
  longint result_at [RAYS];
  longint latency = -1;
  int     back_to_back = 0;
  int     after_gap = 0;

  always @(posedge clk) begin
    if (restart)
      results <= 0;
    else if (!rst && res_valid) begin
      if (results >= RAYS)
        fail($sformatf("result %0d beyond the %0d rays", results, RAYS));
      else begin
        if (results == RAYS - 1 && busy !== 1'b1)
          fail("busy low while the last result leaves");
        if (res_pixel === expected[results])
          passed++;
        else
          fail($sformatf("ray %0d expected %02x got %02x", results, expected[results], res_pixel));
        if (res_nodata === nodata[results])
          passed++;
        else
          fail($sformatf("ray %0d expected no-data %0d got %0d", results, nodata[results], res_nodata));
        result_at[results] <= cycle;
        if (results % 4 != 0) begin
          if (cycle == result_at[results - 1] + 1)
            passed++;
          else
            fail($sformatf("ray %0d result %0d cycles after ray %0d", results,
                           cycle - result_at[results - 1], results - 1));
        end else begin : group_timing
          longint due;
          int     g;
          g = results / 4;
          if (g == 0) begin
            latency <= cycle - loaded_at[0];
            passed++;
          end else begin
            due = loaded_at[g] + latency;
            if (result_at[results - 4] + longint'(GROUP_CYCLES) >= due) begin
              due = result_at[results - 4] + longint'(GROUP_CYCLES);
              back_to_back <= back_to_back + 1;
            end else
              after_gap <= after_gap + 1;
            if (cycle == due)
              passed++;
            else
              fail($sformatf("group %0d results at cycle %0d, due at %0d", g, cycle, due));
          end
        end
      end
      results <= results + 1;
    end
  end

  // samples at the compositor, in slot order
  int samples = 0;

  always @(posedge clk) begin
    if (restart)
      samples <= 0;
    else if (!rst && dut.live_sample) begin : sample_check
      int g, t, index;
      g = samples / GROUP_CYCLES;
      t = samples % GROUP_CYCLES;
      index = (4 * g + t % 4) * STEPS_MAX + t / 4;
      if (index < RAYS * STEPS_MAX) begin
        if (dut.valid_sample !== trace_valid[index])
          fail($sformatf("ray %0d sample %0d valid expected %0d got %0d", 4 * g + t % 4, t / 4,
                         trace_valid[index], dut.valid_sample));
        else if (trace_valid[index] && int'(dut.sample) != trace_sample[index])
          fail($sformatf("ray %0d sample %0d expected S %0d got %0d", 4 * g + t % 4, t / 4,
                         trace_sample[index], dut.sample));
        else
          passed++;
      end
      samples <= samples + 1;
    end
  end

  // beam coordinates of valid samples
  logic [19:0] live_head = '0;
  int          coords = 0;

  always @(posedge clk) begin
    live_head <= restart ? '0 : {live_head[18:0], !rst && dut.active};
    if (restart)
      coords <= 0;
    else if (live_head[19]) begin : coordinate_check
      int g, t, index;
      g = coords / GROUP_CYCLES;
      t = coords % GROUP_CYCLES;
      index = (4 * g + t % 4) * STEPS_MAX + t / 4;
      if (index < RAYS * STEPS_MAX && trace_valid[index]
          && (int'(dut.coord.u_fx) != trace_u[index] || int'(dut.coord.v_fx) != trace_v[index]
              || int'(dut.coord.w_fx) != trace_w[index]))
        fail($sformatf("ray %0d sample %0d expected u v w %0d %0d %0d got %0d %0d %0d", 4 * g + t % 4, t / 4,
                       trace_u[index], trace_v[index], trace_w[index],
                       dut.coord.u_fx, dut.coord.v_fx, dut.coord.w_fx));
      coords <= coords + 1;
    end
  end

  // gray map reads through port B while the plane runs, checked two cycles later
  logic [7:0] map_image [512];
  logic       map_reading = 1'b0;
  logic [1:0] read_pending = '0;
  logic [8:0] read_addr [2];
  int         map_reads = 0;

  always @(posedge clk) begin
    logic [31:0] pick;
    pick = shuffle(noise ^ 32'(cycle) ^ 32'h5bd1e995);
    map_read <= map_reading && pick[0];
    map_addr <= 9'(pick[17:9]);
    read_pending <= {read_pending[0], map_read && !tab_we};
    read_addr[0] <= map_addr;
    read_addr[1] <= read_addr[0];
    if (read_pending[1]) begin
      map_reads++;
      if (map_data === map_image[read_addr[1]])
        passed++;
      else
        fail($sformatf("map entry %0d expected %02x got %02x", read_addr[1], map_image[read_addr[1]],
                       map_data));
    end
  end

  initial begin
    longint limit;

    start_valid = 1'b0;
    start_ray   = '0;
    start_x     = '0;
    start_y     = '0;
    start_z     = '0;
    start_r2    = '0;
    start_g     = '0;
    tab_we      = 1'b0;
    tab_addr    = '0;
    tab_data    = '0;
    {k_scale, r0, z_min, ray_x, ray_y, ray_z, dd, steps, mode, stop, plane, table_bank} = '0;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/cases/ci/engine";
    $display("vectors %s", folder);
    read_plane();
    read_trace();
    $readmemh({folder, "/rays.hex"}, rays);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/nodata.hex"}, nodata);
    $readmemh({folder, "/banks.hex"}, banks);
    $readmemh({folder, "/table.hex"}, opacity);
    if ($isunknown(rays[RAYS - 1]) || $isunknown(expected[RAYS - 1]) || $isunknown(banks[8 * 8192 - 1])
        || $isunknown(opacity[2047]) || $isunknown(nodata[RAYS - 1]))
      fail("a vector file is missing or short");
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "engine vectors unreadable");
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (start_ready !== 1'b1 || busy !== 1'b0 || res_valid !== 1'b0)
      fail("engine not idle after reset");
    else
      passed++;

    // the plane-3 region holds a map pattern instead of the vector file's entries
    for (int i = 0; i < 512; i++)
      map_image[i] = 8'(i * 37 + 11);
    for (int i = 0; i < 2048; i++) begin
      tab_we   <= 1'b1;
      tab_addr <= 11'(i);
      tab_data <= i >= 1536 ? map_image[i - 1536] : opacity[i];
      @(posedge clk);
    end
    tab_we <= 1'b0;
    map_reading <= 1'b1;
    repeat (3) @(posedge clk);

    pick_group_style();
    driving <= 1'b1;

    // reset in mid-group, then the whole plane again from a ray start in the first cycle after reset
    while (group < GROUPS / 4)
      @(posedge clk);
    repeat (37) @(posedge clk);
    rst     <= 1'b1;
    restart <= 1'b1;
    repeat (3) @(posedge clk);
    if (start_ready !== 1'b0 || busy !== 1'b0 || res_valid !== 1'b0)
      fail("engine not idle or taking ray starts in reset");
    else
      passed++;
    rst     <= 1'b0;
    restart <= 1'b0;

    limit = cycle + TIME_LIMIT;
    while (results < RAYS && cycle < limit)
      @(posedge clk);
    if (results < RAYS)
      fail($sformatf("time-out with %0d of %0d results", results, RAYS));
    if (busy !== 1'b0)
      fail("busy still high after the last result");
    repeat (60) @(posedge clk);
    if (results != RAYS)
      fail($sformatf("%0d results for %0d rays", results, RAYS));

    if (map_reads < RAYS)
      fail($sformatf("only %0d map reads beside the plane", map_reads));
    if (GROUPS >= 16 && (back_to_back == 0 || after_gap == 0))
      fail($sformatf("traffic too narrow: %0d groups back to back, %0d after a gap", back_to_back, after_gap));
    $display("%0d pixels, %0d samples, %0d map reads checked, %0d groups back to back, %0d after a gap, result latency %0d",
             RAYS, samples, map_reads, back_to_back, after_gap, latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "engine bench failed");
    $finish;
  end

endmodule
