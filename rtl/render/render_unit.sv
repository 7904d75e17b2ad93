module render_unit #(
  parameter int BEAMS      = 24,
  parameter int SAMPLES    = 112,
  parameter int PANE       = 384,
  parameter int STEPS_MAX  = 24,
  parameter int ENGINES    = 8,
  parameter int RETRY_WAIT = 4096
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_config,
  input  logic         fence_sdram,
  input  logic         fence_ctrl,

  input  logic         commit_valid,
  input  logic [754:0] commit_data,

  input  logic         table_valid,
  input  logic [43:0]  table_data,
  output logic         table_refused,
  output logic [2:0]   table_busy,
  output logic [2:0]   map_busy,
  output logic [2:0]   plane_active,
  output logic [2:0]   plane_bank,
  output logic [2:0]   plane_map_bank,

  output logic         load_req_valid,
  input  logic         load_req_ready,
  output logic [33:0]  load_req_data,
  input  logic         load_resp_valid,
  input  logic [33:0]  load_resp_data,

  output logic         ld_rd_en,
  input  logic [15:0]  ld_rd_data,
  input  logic         ld_rd_empty,

  output logic         fb_wr_en,
  output logic [17:0]  fb_wr_data,
  input  logic         fb_wr_full,
  input  logic [11:0]  fb_wr_used,

  output logic         volume_complete,
  output logic [31:0]  loaded_record,
  output logic         loaded_valid,
  output logic [31:0]  pass_count,
  output logic [31:0]  load_count,
  output logic [31:0]  load_failure_count,
  output logic [31:0]  table_refused_count
);

  localparam int COPIES = ENGINES / 2;

  // reset copies
  // Every block but the pass control takes rst through its own register, because rst leaves one
  // synchroniser far from most of the unit. The pass control keeps rst, since it offers its first
  // request in the first cycle after rst falls.
  logic rst_loader, rst_scheduler, rst_writer;

  (* keep *) always_ff @(posedge clk) rst_loader <= rst;
  (* keep *) always_ff @(posedge clk) rst_scheduler <= rst;
  (* keep *) always_ff @(posedge clk) rst_writer <= rst;

  // pass control
  logic         load_start;
  logic         load_abort;
  logic         load_done;
  logic         plane_start;
  logic [1:0]   plane_index;
  logic [232:0] plane_fields;
  logic [55:0]  globals;
  logic         plane_abort;
  logic         plane_aborting;
  logic         plane_done;
  logic         scheduler_idle;
  logic         running;
  logic [3:0]   tab_we;
  logic [10:0]  tab_addr;
  logic [7:0]   tab_data;
  logic         map_claim;

  logic [1:0]   plane;
  logic         table_bank;
  logic         map_bank;
  logic         map_enable;

  render_pass #(.RETRY_WAIT(RETRY_WAIT)) pass (
    .clk                 (clk),
    .rst                 (rst),
    .rst_config          (rst_config),
    .fence_sdram         (fence_sdram),
    .fence_ctrl          (fence_ctrl),
    .commit_valid        (commit_valid),
    .commit_data         (commit_data),
    .table_valid         (table_valid),
    .table_data          (table_data),
    .table_refused       (table_refused),
    .table_busy          (table_busy),
    .map_busy            (map_busy),
    .plane_active        (plane_active),
    .plane_bank          (plane_bank),
    .plane_map_bank      (plane_map_bank),
    .tab_we              (tab_we),
    .tab_addr            (tab_addr),
    .tab_data            (tab_data),
    .map_claim           (map_claim),
    .load_req_valid      (load_req_valid),
    .load_req_ready      (load_req_ready),
    .load_req_data       (load_req_data),
    .load_resp_valid     (load_resp_valid),
    .load_resp_data      (load_resp_data),
    .load_start          (load_start),
    .load_abort          (load_abort),
    .load_done           (load_done),
    .plane_start         (plane_start),
    .plane_index         (plane_index),
    .plane_fields        (plane_fields),
    .globals             (globals),
    .plane_abort         (plane_abort),
    .plane_done          (plane_done),
    .scheduler_idle      (scheduler_idle),
    .running             (running),
    .running_plane       (plane),
    .running_bank        (table_bank),
    .running_map_bank    (map_bank),
    .volume_complete     (volume_complete),
    .loaded_record       (loaded_record),
    .loaded_valid        (loaded_valid),
    .pass_count          (pass_count),
    .load_count          (load_count),
    .load_failure_count  (load_failure_count),
    .table_refused_count (table_refused_count)
  );

  // loader
  logic        load_we;
  logic [12:0] load_addr;
  logic [1:0]  load_pair;
  logic [15:0] load_data;
  logic        load_mode;

  volume_loader #(.BEAMS(BEAMS), .SAMPLES(SAMPLES)) loader (
    .clk         (clk),
    .rst         (rst_loader),
    .start       (load_start),
    .abort       (load_abort),
    .done        (load_done),
    .ld_rd_en    (ld_rd_en),
    .ld_rd_data  (ld_rd_data),
    .ld_rd_empty (ld_rd_empty),
    .load_we     (load_we),
    .load_addr   (load_addr),
    .load_pair   (load_pair),
    .load_data   (load_data)
  );

  assign load_mode = !running;

  // scheduler
  logic [15:0]        k_scale;
  logic [18:0]        r0;
  logic [20:0]        z_min;
  logic signed [15:0] ray_x, ray_y, ray_z;
  logic signed [43:0] dd;
  logic [4:0]         steps;
  logic [1:0]         mode;
  logic [15:0]        stop;

  logic [ENGINES-1:0] start_valid;
  logic [1:0]         start_ray;
  logic signed [20:0] start_x, start_y, start_z;
  logic signed [43:0] start_r2, start_g;
  logic [ENGINES-1:0] start_ready;
  logic [ENGINES-1:0] engine_busy;

  logic credit;
  logic writer_idle;
  logic group_issue;
  logic mark_start;
  logic mark_end;

  ray_scheduler #(.PANE(PANE), .ENGINES(ENGINES)) scheduler (
    .clk          (clk),
    .rst          (rst_scheduler),
    .plane_start  (plane_start),
    .plane_index  (plane_index),
    .plane_fields (plane_fields),
    .globals      (globals),
    .abort        (plane_abort),
    .aborting     (plane_aborting),
    .plane_done   (plane_done),
    .idle         (scheduler_idle),
    .running      (running),
    .k_scale      (k_scale),
    .r0           (r0),
    .z_min        (z_min),
    .ray_x        (ray_x),
    .ray_y        (ray_y),
    .ray_z        (ray_z),
    .dd           (dd),
    .steps        (steps),
    .mode         (mode),
    .stop         (stop),
    .plane        (plane),
    .table_bank   (table_bank),
    .map_bank     (map_bank),
    .map_enable   (map_enable),
    .start_valid  (start_valid),
    .start_ray    (start_ray),
    .start_x      (start_x),
    .start_y      (start_y),
    .start_z      (start_z),
    .start_r2     (start_r2),
    .start_g      (start_g),
    .start_ready  (start_ready),
    .engine_busy  (engine_busy),
    .credit       (credit),
    .writer_idle  (writer_idle),
    .group_issue  (group_issue),
    .mark_start   (mark_start),
    .mark_end     (mark_end)
  );

  // frame-buffer writer
  logic [ENGINES-1:0]   res_valid;
  logic [8*ENGINES-1:0] res_pixel;
  logic [ENGINES-1:0]   res_nodata;
  logic                 map_read;
  logic [8:0]           map_addr;
  logic [3*8-1:0]       map_data;

  fb_writer #(.ENGINES(ENGINES), .ADDR_BITS(11)) writer (
    .clk         (clk),
    .rst         (rst_writer),
    .discard     (fence_sdram || plane_aborting),
    .res_valid   (res_valid),
    .res_pixel   (res_pixel),
    .res_nodata  (res_nodata),
    .group_issue (group_issue),
    .mark_start  (mark_start),
    .mark_end    (mark_end),
    .pane        (plane),
    .map_bank    (map_bank),
    .map_enable  (map_enable),
    .map_claim   (map_claim),
    .map_read    (map_read),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .credit      (credit),
    .idle        (writer_idle),
    .fb_wr_en    (fb_wr_en),
    .fb_wr_data  (fb_wr_data),
    .fb_wr_full  (fb_wr_full),
    .fb_wr_used  (fb_wr_used)
  );

  // engines and beam memory copies
  logic [104*ENGINES-1:0] bank_addr;
  logic [64*ENGINES-1:0]  bank_data;

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    // The plane constants are copied beside every engine, because the scheduler is far from most
    // of them and the constants enter compares and adders. They change only at a plane start,
    // hundreds of cycles before the first ray start, so the extra cycle is never seen.
    // The keep sits on the process, because on the variables it does not stop yosys from merging
    // the eight copies into one.
    logic [15:0]        engine_k_scale;
    logic [18:0]        engine_r0;
    logic [20:0]        engine_z_min;
    logic signed [15:0] engine_ray_x, engine_ray_y, engine_ray_z;
    logic signed [43:0] engine_dd;
    logic [4:0]         engine_steps;
    logic [1:0]         engine_mode;
    logic [15:0]        engine_stop;
    logic [1:0]         engine_plane;
    logic               engine_table_bank;

    (* keep *) always_ff @(posedge clk) begin
      engine_k_scale    <= k_scale;
      engine_r0         <= r0;
      engine_z_min      <= z_min;
      engine_ray_x      <= ray_x;
      engine_ray_y      <= ray_y;
      engine_ray_z      <= ray_z;
      engine_dd         <= dd;
      engine_steps      <= steps;
      engine_mode       <= mode;
      engine_stop       <= stop;
      engine_plane      <= plane;
      engine_table_bank <= table_bank;
    end

    logic engine_rst;

    (* keep *) always_ff @(posedge clk) engine_rst <= rst;

    // engines 0 to 2 hold the gray maps of planes 0 to 2, the others only opacity tables
    logic       engine_tab_we;
    logic       engine_map_read;
    logic [8:0] engine_map_addr;
    logic [7:0] engine_map_data;

    if (e < 3) begin : map_port
      assign engine_tab_we     = tab_we[e];
      assign engine_map_read   = map_read;
      assign engine_map_addr   = map_addr;
      assign map_data[8*e +: 8] = engine_map_data;
    end else begin : table_port
      logic unused_map_data;
      assign engine_tab_we   = tab_we[3];
      assign engine_map_read = 1'b0;
      assign engine_map_addr = '0;
      assign unused_map_data = ^engine_map_data;
    end

    // ray start copy, so that each shadow set and its write enable stay together beside the engine
    logic               engine_start_valid;
    logic [1:0]         engine_start_ray;
    logic signed [20:0] engine_start_x, engine_start_y, engine_start_z;
    logic signed [43:0] engine_start_r2, engine_start_g;

    (* keep *) always_ff @(posedge clk) begin
      engine_start_valid <= start_valid[e] && !engine_rst;
      engine_start_ray   <= start_ray;
      engine_start_x     <= start_x;
      engine_start_y     <= start_y;
      engine_start_z     <= start_z;
      engine_start_r2    <= start_r2;
      engine_start_g     <= start_g;
    end

    ray_engine #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .STEPS_MAX(STEPS_MAX), .MAP_PORT(e < 3)) core (
      .clk         (clk),
      .rst         (engine_rst),
      .k_scale     (engine_k_scale),
      .r0          (engine_r0),
      .z_min       (engine_z_min),
      .ray_x       (engine_ray_x),
      .ray_y       (engine_ray_y),
      .ray_z       (engine_ray_z),
      .dd          (engine_dd),
      .steps       (engine_steps),
      .mode        (engine_mode),
      .stop        (engine_stop),
      .plane       (engine_plane),
      .table_bank  (engine_table_bank),
      .start_valid (engine_start_valid),
      .start_ray   (engine_start_ray),
      .start_x     (engine_start_x),
      .start_y     (engine_start_y),
      .start_z     (engine_start_z),
      .start_r2    (engine_start_r2),
      .start_g     (engine_start_g),
      .start_ready (start_ready[e]),
      .bank_addr   (bank_addr[104*e +: 104]),
      .bank_data   (bank_data[64*e +: 64]),
      .tab_we      (engine_tab_we),
      .tab_addr    (tab_addr),
      .tab_data    (tab_data),
      .map_read    (engine_map_read),
      .map_addr    (engine_map_addr),
      .map_data    (engine_map_data),
      .res_valid   (res_valid[e]),
      .res_pixel   (res_pixel[8*e +: 8]),
      .res_nodata  (res_nodata[e]),
      .busy        (engine_busy[e])
    );
  end

  for (genvar c = 0; c < COPIES; c++) begin : copy
    beam_memory memory (
      .clk       (clk),
      .load_mode (load_mode),
      .load_we   (load_we),
      .load_addr (load_addr),
      .load_pair (load_pair),
      .load_data (load_data),
      .a_addr    (bank_addr[104*(2*c) +: 104]),
      .a_data    (bank_data[64*(2*c) +: 64]),
      .b_addr    (bank_addr[104*(2*c+1) +: 104]),
      .b_data    (bank_data[64*(2*c+1) +: 64])
    );
  end

endmodule
