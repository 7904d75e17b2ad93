module ray_engine #(
  parameter int BEAMS     = 24,
  parameter int SAMPLES   = 112,
  parameter int STEPS_MAX = 24,
  parameter bit MAP_PORT  = 1'b1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [15:0]        k_scale,
  input  logic [18:0]        r0,
  input  logic [20:0]        z_min,
  input  logic signed [15:0] ray_x,
  input  logic signed [15:0] ray_y,
  input  logic signed [15:0] ray_z,
  input  logic signed [43:0] dd,
  input  logic [4:0]         steps,
  input  logic [1:0]         mode,
  input  logic [15:0]        stop,
  input  logic [1:0]         plane,
  input  logic               table_bank,

  input  logic               start_valid,
  input  logic [1:0]         start_ray,
  input  logic signed [20:0] start_x,
  input  logic signed [20:0] start_y,
  input  logic signed [20:0] start_z,
  input  logic signed [43:0] start_r2,
  input  logic signed [43:0] start_g,
  output logic               start_ready,

  output logic [8*13-1:0]    bank_addr,
  input  logic [8*8-1:0]     bank_data,

  input  logic               tab_we,
  input  logic [10:0]        tab_addr,
  input  logic [7:0]         tab_data,
  input  logic               map_read,
  input  logic [8:0]         map_addr,
  output logic [7:0]         map_data,

  output logic               res_valid,
  output logic [7:0]         res_pixel,
  output logic               res_nodata,
  output logic               busy
);

  localparam int COORD_LAT = 23;
  localparam int MEMORY_LAT = 2;
  localparam int INTERP_LAT = 11;
  localparam int COMPOSITE_LAT = 9;
  localparam int SAMPLE_LAT = COORD_LAT + MEMORY_LAT + INTERP_LAT;
  localparam int RESULT_LAT = SAMPLE_LAT + COMPOSITE_LAT;
  localparam int STEP_BITS = $clog2(STEPS_MAX);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS_MAX - 1);

  // r2 and g are kept modulo 2^42, which is exact because every r2 on a ray is below 2^42
  logic unused_high;
  assign unused_high = ^{start_r2[43:42], start_g[43:42], dd[43:42]};

  // next group
  logic [3:0]             loaded;
  logic [3:0][20:0]       next_x, next_y, next_z;
  logic [3:0][41:0]       next_r2, next_g;
  logic                   take, full, launch;

  // running group
  logic                   active;
  logic [STEP_BITS-1:0]   step;
  logic [1:0]             ray;
  logic                   last_slot;
  logic [3:0][20:0]       ring_x, ring_y, ring_z;
  logic [3:0][41:0]       ring_r2, ring_g;
  logic [4:0]             steps_used;

  assign full        = &loaded;
  assign start_ready = !full && !rst;
  assign take        = start_valid && start_ready;
  assign launch      = full && (!active || last_slot);

  always_ff @(posedge clk)
    if (take) begin
      next_x[start_ray]  <= start_x;
      next_y[start_ray]  <= start_y;
      next_z[start_ray]  <= start_z;
      next_r2[start_ray] <= start_r2[41:0];
      next_g[start_ray]  <= start_g[41:0];
    end

  // last_slot is registered because launch selects every ring register
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded    <= '0;
      active    <= 1'b0;
      step      <= '0;
      ray       <= '0;
      last_slot <= 1'b0;
    end else begin
      last_slot <= active && step == LAST_STEP && ray == 2'd2;

      if (launch)
        loaded <= '0;
      else if (take)
        loaded[start_ray] <= 1'b1;

      if (launch) begin
        active <= 1'b1;
        step   <= '0;
        ray    <= '0;
      end else begin
        if (last_slot)
          active <= 1'b0;
        ray <= ray + 2'd1;
        if (ray == 2'd3)
          step <= (step == LAST_STEP) ? '0 : step + 1'b1;
      end
    end
  end

  // ray ring; the head is sampled, the stepped ray re-enters at the tail
  always_ff @(posedge clk) begin
    if (launch) begin
      ring_x  <= next_x;
      ring_y  <= next_y;
      ring_z  <= next_z;
      ring_r2 <= next_r2;
      ring_g  <= next_g;
    end else begin
      ring_x  <= {21'(ring_x[0] + 21'(ray_x)), ring_x[3:1]};
      ring_y  <= {21'(ring_y[0] + 21'(ray_y)), ring_y[3:1]};
      ring_z  <= {21'(ring_z[0] + 21'(ray_z)), ring_z[3:1]};
      ring_r2 <= {42'(ring_r2[0] + {ring_g[0][40:0], 1'b0} + dd[41:0]), ring_r2[3:1]};
      ring_g  <= {42'(ring_g[0] + dd[41:0]), ring_g[3:1]};
    end
  end

  always_ff @(posedge clk)
    steps_used <= (steps == 5'd0 || 32'(steps) > STEPS_MAX) ? 5'(STEPS_MAX) : steps;

  // coordinates and bank addresses
  logic [2:0] odd_coord;
  logic [8:0] fu_coord, fv_coord;
  logic [7:0] fw_coord;
  logic       valid_coord;

  engine_coord #(.BEAMS(BEAMS), .SAMPLES(SAMPLES)) coord (
    .clk       (clk),
    .k_scale   (k_scale),
    .r0        (r0),
    .z_min     (z_min),
    .x18       (ring_x[0][20:3]),
    .y18       (ring_y[0][20:3]),
    .z         (ring_z[0]),
    .radicand  (ring_r2[0][41:4]),
    .in_steps  (32'(step) < 32'(steps_used)),
    .bank_addr (bank_addr),
    .odd       (odd_coord),
    .fu        (fu_coord),
    .fv        (fv_coord),
    .fw        (fw_coord),
    .valid     (valid_coord)
  );

  // fractions wait for the bank read
  logic [2:0] odd_data;
  logic [8:0] fu_data, fv_data;
  logic [7:0] fw_data;

  engine_delay #(.WIDTH(29), .DEPTH(MEMORY_LAT)) fraction_delay (
    .clk (clk), .rst (1'b0),
    .d   ({odd_coord, fu_coord, fv_coord, fw_coord}),
    .q   ({odd_data, fu_data, fv_data, fw_data})
  );

  logic [15:0] sample;

  engine_interp interp (
    .clk       (clk),
    .bank_data (bank_data),
    .odd       (odd_data),
    .fu        (fu_data),
    .fv        (fv_data),
    .fw        (fw_data),
    .sample    (sample)
  );

  logic valid_sample;

  engine_delay #(.WIDTH(1), .DEPTH(MEMORY_LAT + INTERP_LAT)) valid_delay (
    .clk (clk), .rst (1'b0), .d (valid_coord), .q (valid_sample)
  );

  logic first_sample, last_sample, live_sample;

  engine_delay #(.WIDTH(3), .DEPTH(SAMPLE_LAT), .RESET(1'b1)) tag_delay (
    .clk (clk),
    .rst (rst),
    .d   ({step == '0, step == LAST_STEP, active}),
    .q   ({first_sample, last_sample, live_sample})
  );

  engine_composite #(.STEPS_MAX(STEPS_MAX), .MAP_PORT(MAP_PORT)) composite (
    .clk        (clk),
    .rst        (rst),
    .mode       (mode),
    .stop       (stop),
    .plane      (plane),
    .table_bank (table_bank),
    .tab_we     (tab_we),
    .tab_addr   (tab_addr),
    .tab_data   (tab_data),
    .map_read   (map_read),
    .map_addr   (map_addr),
    .map_data   (map_data),
    .sample     (sample),
    .valid      (valid_sample),
    .first      (first_sample),
    .last       (last_sample),
    .live       (live_sample),
    .res_valid  (res_valid),
    .res_pixel  (res_pixel),
    .res_nodata (res_nodata)
  );

  // busy until the last result of the group has left
  logic [$clog2(RESULT_LAT + 1)-1:0] drain;

  always_ff @(posedge clk) begin
    if (rst)
      drain <= '0;
    else if (last_slot)
      drain <= ($clog2(RESULT_LAT + 1))'(RESULT_LAT);
    else if (drain != '0)
      drain <= drain - 1'b1;
  end

  assign busy = active || loaded != '0 || drain != '0;

endmodule
