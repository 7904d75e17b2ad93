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

  `include "stub_hash.svh"

  localparam int BANK_WORDS = (BEAMS / 2) * (BEAMS / 2) * (SAMPLES / 2);
  localparam int SLOTS      = 4 * STEPS_MAX;

  // table block as in the compositor, port B shared by table writes and map reads
  logic [7:0] table_mem [2048];
  logic [7:0] port_read;
  int         port_clashes = 0;
  int         map_reads = 0;

  initial
    for (int a = 0; a < 2048; a++)
      table_mem[a] = '0;

  always @(posedge clk) begin
    if (tab_we)
      table_mem[tab_addr] <= tab_data;
    port_read <= table_mem[(map_read && !tab_we) ? {2'b11, map_addr} : tab_addr];
    map_data  <= port_read;
    if (map_read && tab_we)
      port_clashes++;
    if (map_read)
      map_reads++;
  end

  // next group and running group
  logic [3:0]  loaded;
  logic [20:0] next_x [4];
  logic [20:0] next_y [4];
  logic [20:0] next_z [4];
  logic [43:0] next_r2 [4];
  logic [43:0] next_g [4];
  logic [20:0] run_x [4];
  logic [20:0] run_y [4];
  logic [20:0] run_z [4];
  logic [43:0] run_r2 [4];
  logic [43:0] run_g [4];
  logic        active;
  int          slot;
  logic        full;
  logic        last_slot;
  logic        launch;

  assign full        = &loaded;
  assign start_ready = !full;
  assign last_slot   = active && slot == SLOTS - 1;
  assign launch      = full && (!active || last_slot);

  // read tags follow the two-cycle memory latency
  logic [1:0]  tag_valid;
  int          tag_slot [2];
  logic [31:0] hash [4];
  logic [20:0] done_x [4];
  logic [20:0] done_y [4];
  logic [20:0] done_z [4];
  logic [43:0] done_r2 [4];
  logic [43:0] done_g [4];
  logic [7:0]  out_pixel [4];
  int          out_count;

  always @(posedge clk) begin
    if (rst) begin
      loaded    <= '0;
      active    <= 1'b0;
      slot      <= 0;
      tag_valid <= '0;
      out_count <= 0;
      res_valid <= 1'b0;
    end else begin
      if (start_valid && !full) begin
        next_x[start_ray]  <= start_x;
        next_y[start_ray]  <= start_y;
        next_z[start_ray]  <= start_z;
        next_r2[start_ray] <= start_r2;
        next_g[start_ray]  <= start_g;
      end

      if (launch) begin
        loaded <= '0;
        active <= 1'b1;
        slot   <= 0;
        for (int r = 0; r < 4; r++) begin
          run_x[r]  <= next_x[r];
          run_y[r]  <= next_y[r];
          run_z[r]  <= next_z[r];
          run_r2[r] <= next_r2[r];
          run_g[r]  <= next_g[r];
        end
      end else begin
        if (start_valid && !full)
          loaded[start_ray] <= 1'b1;
        if (active) begin
          slot <= slot + 1;
          if (last_slot)
            active <= 1'b0;
        end
      end

      tag_valid   <= {tag_valid[0], active};
      tag_slot[0] <= slot;
      tag_slot[1] <= tag_slot[0];

      // only every eighth sample enters the hash, to keep the testbench's reference cheap
      if (tag_valid[1]) begin
        if (tag_slot[1] < 4)
          hash[tag_slot[1] % 4] <= stub_mix(32'd0, bank_data);
        else if ((tag_slot[1] / 4) % 8 == 0)
          hash[tag_slot[1] % 4] <= stub_mix(hash[tag_slot[1] % 4], bank_data);
        if (tag_slot[1] == 4 * (STEPS_MAX - 1))
          for (int r = 0; r < 4; r++) begin
            done_x[r]  <= run_x[r];
            done_y[r]  <= run_y[r];
            done_z[r]  <= run_z[r];
            done_r2[r] <= run_r2[r];
            done_g[r]  <= run_g[r];
          end
      end

      res_valid <= 1'b0;
      res_nodata <= 1'b0;
      if (tag_valid[1] && tag_slot[1] == SLOTS - 1) begin
        for (int r = 0; r < 3; r++)
          out_pixel[r] <= stub_pixel(hash[r], done_x[r], done_y[r], done_z[r], done_r2[r],
                                     done_g[r], dd, {ray_x, ray_y, ray_z},
                                     {z_min, r0, k_scale}, {table_bank, plane, mode, steps, stop});
        out_pixel[3] <= stub_pixel(hash[3], done_x[3], done_y[3], done_z[3],
                                   done_r2[3], done_g[3], dd, {ray_x, ray_y, ray_z},
                                   {z_min, r0, k_scale}, {table_bank, plane, mode, steps, stop});
        out_count <= 4;
      end else if (out_count != 0) begin
        res_valid  <= 1'b1;
        res_pixel  <= out_pixel[4 - out_count];
        res_nodata <= stub_nodata(out_pixel[4 - out_count]);
        out_count <= out_count - 1;
      end
    end
  end

  // slot t = 4k + r reads ray r, sample k
  // same addresses as stub_address, with the ray's part summed once per group
  int unsigned base [4];

  always @(posedge clk)
    if (launch)
      for (int r = 0; r < 4; r++)
        base[r] <= stub_address(next_x[r], next_y[r], next_z[r], 0, 0, 0);

  always @(posedge clk)
    if (launch || active) begin
      int unsigned ray_base;
      int          next_slot;
      next_slot = launch ? 0 : slot + 1;
      ray_base  = launch ? stub_address(next_x[0], next_y[0], next_z[0], 0, 0, 0) : base[next_slot % 4];
      for (int n = 0; n < 8; n++)
        bank_addr[13*n +: 13] <= 13'((ray_base + 32'(next_slot / 4) * 29 + 32'(n) * 101) % BANK_WORDS);
    end

  assign busy = active || loaded != '0 || tag_valid != '0 || out_count != 0 || res_valid;

endmodule
