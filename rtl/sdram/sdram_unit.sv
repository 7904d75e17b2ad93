module sdram_unit #(
  parameter int BEAMS             = 24,
  parameter int SAMPLES           = 112,
  parameter int PANE              = 384,
  parameter int RING_SLOTS        = 377,
  parameter int SDRAM_INIT_CYCLES = 20000,
  parameter int MAX_BURST         = 256,
  parameter int LINK_ADDR_BITS    = 12,
  parameter int FRAME_ADDR_BITS   = 11,
  parameter int LOAD_ADDR_BITS    = 9,
  parameter int ROW_COUNT_BITS    = 16,
  parameter int CAPTURE_FIRST     = 5,
  parameter int CAPTURE_LAST      = 8,
  parameter int CAPTURE_DEFAULT   = 6,
  localparam int VOLUME_WORDS     = BEAMS * BEAMS * SAMPLES / 2,
  localparam int SLOT_WORDS       = (VOLUME_WORDS + 511) / 512 * 512,
  localparam int ROW_STRIDE       = 1 << $clog2(PANE / 2),
  localparam int FB_BASE          = RING_SLOTS * SLOT_WORDS,
  localparam int CHECK_ADDR       = (FB_BASE + 9 * PANE * ROW_STRIDE + 511) / 512 * 512,
  localparam int LINE_WORD_BITS   = $clog2(3 * PANE / 2),
  localparam int PACKET_CYCLES    = 16 * ((8 + SAMPLES + 15) / 16) + 8,
  localparam int OPEN_CYCLES      = 2 * BEAMS * BEAMS * PACKET_CYCLES + 4096
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        xrst_sdram_link,
  input  logic                        xrst_sdram_render,
  input  logic                        xrst_sdram_pixel,
  input  logic                        xrst_sdram_ctrl,

  output logic                        sdram_clk,
  output logic                        sdram_cke,
  output logic                        sdram_cs_n,
  output logic                        sdram_ras_n,
  output logic                        sdram_cas_n,
  output logic                        sdram_we_n,
  output logic [1:0]                  sdram_ba,
  output logic [12:0]                 sdram_a,
  output logic [1:0]                  sdram_dqm,
  inout  wire  [15:0]                 sdram_dq,

  output logic                        link_rd_en,
  input  logic [17:0]                 link_rd_data,
  input  logic                        link_rd_empty,
  input  logic [LINK_ADDR_BITS:0]     link_rd_used,

  output logic                        frame_rd_en,
  input  logic [17:0]                 frame_rd_data,
  input  logic                        frame_rd_empty,
  input  logic [FRAME_ADDR_BITS:0]    frame_rd_used,

  output logic                        load_wr_en,
  output logic [15:0]                 load_wr_data,
  input  logic                        load_wr_full,
  input  logic [LOAD_ADDR_BITS:0]     load_wr_used,

  input  logic                        load_req_valid,
  input  logic [33:0]                 load_req_data,
  output logic                        load_resp_valid,
  input  logic                        load_resp_ready,
  output logic [33:0]                 load_resp_data,

  input  logic                        select_req_valid,
  input  logic [32:0]                 select_req_data,
  output logic                        select_resp_valid,
  input  logic                        select_resp_ready,
  output logic                        select_resp_data,

  output logic                        lb_wr_en,
  output logic [1:0]                  lb_wr_slot,
  output logic [LINE_WORD_BITS-1:0]   lb_wr_word,
  output logic [15:0]                 lb_wr_data,
  output logic                        lb_row_done,
  output logic [2:0]                  lb_row_present,
  input  logic [ROW_COUNT_BITS-1:0]   lb_rows_fetched,
  input  logic [ROW_COUNT_BITS-1:0]   lb_rows_consumed,

  output logic                        sdram_ready,
  output logic [3:0]                  read_capture,
  output logic                        calibration_failed,
  output logic [31:0]                 bus_test_result,
  output logic                        newest_valid,
  output logic [31:0]                 newest_record,
  output logic                        replay_active,
  output logic [31:0]                 records_committed,
  output logic [31:0]                 ring_aborts,
  output logic [LINK_ADDR_BITS:0]     link_high_water,
  output logic [31:0]                 load_count,
  output logic [31:0]                 planes_written
);

  // ring ownership
  logic        wr_begin, wr_grant, wr_commit, wr_abort;
  logic [8:0]  wr_slot;
  logic        ld_req, ld_force, ld_have_valid, ld_resp, ld_done;
  logic [31:0] ld_have_record, ld_record;
  logic [1:0]  ld_status;
  logic [8:0]  ld_slot;
  logic        sel_req, sel_replay, sel_resp, sel_accepted;
  logic [31:0] sel_record;
  logic        fb_begin, fb_grant, fb_done, fb_abort;
  logic [1:0]  fb_pane, fb_buffer;
  logic        frame_begin, frame_grant;
  logic [2:0]  shown_valid;
  logic [5:0]  shown_buffer;

  // the render fence is registered again beside the ring, because the fence register sits with
  // the render-side FIFOs across the device; the fence leads rst_render by eight clk_ctrl cycles
  // and requests reach the ring through synchronisers, so one more cycle on either edge is safe
  logic ring_fence_render;

  always_ff @(posedge clk) begin
    if (rst)
      ring_fence_render <= 1'b1;
    else
      ring_fence_render <= xrst_sdram_render;
  end

  // the link fence too, because its synchroniser sits with the link FIFO's read side. The link
  // FIFO and the ring writer leave the fence a cycle ahead of the ring, and the writer's first
  // request after the release needs a FIFO entry, which takes at least three cycles.
  logic ring_fence_link;

  always_ff @(posedge clk) begin
    if (rst)
      ring_fence_link <= 1'b1;
    else
      ring_fence_link <= xrst_sdram_link;
  end

  cine_ring_ctrl #(.RING_SLOTS(RING_SLOTS)) ring (
    .clk(clk), .rst(rst),
    .wr_begin(wr_begin), .wr_grant(wr_grant), .wr_slot(wr_slot), .wr_commit(wr_commit), .wr_abort(wr_abort),
    .wr_fence(ring_fence_link),
    .ld_req(ld_req), .ld_force(ld_force), .ld_have_valid(ld_have_valid), .ld_have_record(ld_have_record),
    .ld_resp(ld_resp), .ld_status(ld_status), .ld_record(ld_record), .ld_slot(ld_slot), .ld_done(ld_done),
    .ld_fence(ring_fence_render),
    .sel_req(sel_req), .sel_replay(sel_replay), .sel_record(sel_record),
    .sel_resp(sel_resp), .sel_accepted(sel_accepted),
    .fb_begin(fb_begin), .fb_pane(fb_pane), .fb_grant(fb_grant), .fb_buffer(fb_buffer),
    .fb_done(fb_done), .fb_abort(fb_abort), .fb_fence(ring_fence_render),
    .frame_begin(frame_begin), .frame_grant(frame_grant),
    .shown_valid(shown_valid), .shown_buffer(shown_buffer), .frame_fence(xrst_sdram_pixel),
    .newest_valid(newest_valid), .newest_record(newest_record),
    .replay_active(replay_active), .records_committed(records_committed)
  );

  // replay selection from the host
  assign sel_req                  = select_req_valid && !xrst_sdram_ctrl;
  assign {sel_replay, sel_record} = select_req_data;

  always_ff @(posedge clk) begin
    if (rst || xrst_sdram_ctrl) begin
      select_resp_valid <= 1'b0;
      select_resp_data  <= 1'b0;
    end else if (sel_resp) begin
      select_resp_valid <= 1'b1;
      select_resp_data  <= sel_accepted;
    end else if (select_resp_ready) begin
      select_resp_valid <= 1'b0;
    end
  end

  // port engines, in arbiter order: link, video, frame buffer, load
  logic [3:0]  port_req, port_grant;
  logic [95:0] port_addr;
  logic [35:0] port_len;
  logic        link_wr_next, link_wr_mask, frame_wr_next, frame_wr_mask, video_rd_valid, load_rd_valid;
  logic [15:0] link_wr_data, frame_wr_data;
  logic        video_urgent, link_active;
  logic [15:0] rd_data;

  ring_writer #(
    .VOLUME_WORDS(VOLUME_WORDS), .SLOT_WORDS(SLOT_WORDS), .FIFO_ADDR_BITS(LINK_ADDR_BITS),
    .MAX_BURST(MAX_BURST), .OPEN_CYCLES(OPEN_CYCLES)
  ) link_port (
    .clk(clk), .rst(rst), .xrst(xrst_sdram_link),
    .fifo_rd_en(link_rd_en), .fifo_rd_data(link_rd_data), .fifo_rd_empty(link_rd_empty),
    .fifo_rd_used(link_rd_used),
    .wr_begin(wr_begin), .wr_grant(wr_grant), .wr_slot(wr_slot), .wr_commit(wr_commit), .wr_abort(wr_abort),
    .mem_req(port_req[0]), .mem_addr(port_addr[0 +: 24]), .mem_len(port_len[0 +: 9]),
    .mem_grant(port_grant[0]), .mem_wr_next(link_wr_next),
    .mem_wr_data(link_wr_data), .mem_wr_mask(link_wr_mask),
    .link_active(link_active), .high_water(link_high_water), .ring_aborts(ring_aborts)
  );

  video_fetch #(
    .PANE(PANE), .ROW_STRIDE(ROW_STRIDE), .FB_BASE(FB_BASE), .COUNT_BITS(ROW_COUNT_BITS),
    .WORD_BITS(LINE_WORD_BITS)
  ) video_port (
    .clk(clk), .rst(rst), .xrst(xrst_sdram_pixel),
    .frame_begin(frame_begin), .frame_grant(frame_grant),
    .shown_valid(shown_valid), .shown_buffer(shown_buffer),
    .mem_req(port_req[1]), .mem_addr(port_addr[24 +: 24]), .mem_len(port_len[9 +: 9]),
    .mem_grant(port_grant[1]), .mem_rd_valid(video_rd_valid), .mem_rd_data(rd_data),
    .urgent(video_urgent),
    .lb_wr_en(lb_wr_en), .lb_wr_slot(lb_wr_slot), .lb_wr_word(lb_wr_word), .lb_wr_data(lb_wr_data),
    .lb_row_done(lb_row_done), .lb_row_present(lb_row_present),
    .lb_rows_fetched(lb_rows_fetched), .lb_rows_consumed(lb_rows_consumed)
  );

  fb_port #(
    .PANE(PANE), .ROW_STRIDE(ROW_STRIDE), .FB_BASE(FB_BASE), .FIFO_ADDR_BITS(FRAME_ADDR_BITS)
  ) frame_port (
    .clk(clk), .rst(rst), .xrst(xrst_sdram_render),
    .fifo_rd_en(frame_rd_en), .fifo_rd_data(frame_rd_data), .fifo_rd_empty(frame_rd_empty),
    .fifo_rd_used(frame_rd_used),
    .fb_begin(fb_begin), .fb_pane(fb_pane), .fb_grant(fb_grant), .fb_buffer(fb_buffer),
    .fb_done(fb_done), .fb_abort(fb_abort),
    .mem_req(port_req[2]), .mem_addr(port_addr[48 +: 24]), .mem_len(port_len[18 +: 9]),
    .mem_grant(port_grant[2]), .mem_wr_next(frame_wr_next),
    .mem_wr_data(frame_wr_data), .mem_wr_mask(frame_wr_mask),
    .planes_done(planes_written)
  );

  volume_reader #(
    .VOLUME_WORDS(VOLUME_WORDS), .SLOT_WORDS(SLOT_WORDS), .FIFO_ADDR_BITS(LOAD_ADDR_BITS),
    .MAX_BURST(MAX_BURST)
  ) load_port (
    .clk(clk), .rst(rst), .xrst(xrst_sdram_render),
    .req_valid(load_req_valid), .req_data(load_req_data),
    .resp_valid(load_resp_valid), .resp_ready(load_resp_ready), .resp_data(load_resp_data),
    .ld_req(ld_req), .ld_force(ld_force), .ld_have_valid(ld_have_valid), .ld_have_record(ld_have_record),
    .ld_resp(ld_resp), .ld_status(ld_status), .ld_record(ld_record), .ld_slot(ld_slot), .ld_done(ld_done),
    .mem_req(port_req[3]), .mem_addr(port_addr[72 +: 24]), .mem_len(port_len[27 +: 9]),
    .mem_grant(port_grant[3]), .mem_rd_valid(load_rd_valid), .mem_rd_data(rd_data),
    .fifo_wr_en(load_wr_en), .fifo_wr_data(load_wr_data), .fifo_wr_full(load_wr_full),
    .fifo_wr_used(load_wr_used),
    .load_count(load_count)
  );

  // arbiter, controller and pins
  logic        ctrl_req, ctrl_write, ctrl_accept, ctrl_wr_next, ctrl_wr_mask, ctrl_rd_valid;
  logic [23:0] ctrl_addr;
  logic [8:0]  ctrl_len;
  logic [1:0]  ctrl_id, ctrl_wr_id, ctrl_rd_id;
  logic [15:0] ctrl_wr_data;

  sdram_arbiter arbiter (
    .clk(clk), .rst(rst),
    .port_req(port_req), .port_addr(port_addr), .port_len(port_len), .port_grant(port_grant),
    .link_wr_next(link_wr_next), .link_wr_data(link_wr_data), .link_wr_mask(link_wr_mask),
    .frame_wr_next(frame_wr_next), .frame_wr_data(frame_wr_data), .frame_wr_mask(frame_wr_mask),
    .video_rd_valid(video_rd_valid), .load_rd_valid(load_rd_valid),
    .video_urgent(video_urgent), .link_active(link_active),
    .ctrl_req(ctrl_req), .ctrl_write(ctrl_write), .ctrl_addr(ctrl_addr), .ctrl_len(ctrl_len),
    .ctrl_id(ctrl_id), .ctrl_accept(ctrl_accept), .ctrl_wr_next(ctrl_wr_next), .ctrl_wr_id(ctrl_wr_id),
    .ctrl_wr_data(ctrl_wr_data), .ctrl_wr_mask(ctrl_wr_mask),
    .ctrl_rd_valid(ctrl_rd_valid), .ctrl_rd_id(ctrl_rd_id)
  );

  logic        phy_cke, phy_dq_oe, phy_rd_tag;
  logic [3:0]  phy_cmd;
  logic [1:0]  phy_ba, phy_dqm, phy_rd_id;
  logic [12:0] phy_addr;
  logic [15:0] phy_dq;
  logic        phy_rd_check, check_valid;
  logic [$clog2(CAPTURE_LAST - CAPTURE_FIRST + 1)-1:0] phy_capture;

  sdram_ctrl #(
    .INIT_CYCLES(SDRAM_INIT_CYCLES), .CAPTURE_FIRST(CAPTURE_FIRST), .CAPTURE_LAST(CAPTURE_LAST),
    .CAPTURE_DEFAULT(CAPTURE_DEFAULT), .CHECK_ADDR(24'(CHECK_ADDR))
  ) controller (
    .clk(clk), .rst(rst),
    .req(ctrl_req), .req_write(ctrl_write), .req_addr(ctrl_addr), .req_len(ctrl_len), .req_id(ctrl_id),
    .accept(ctrl_accept),
    .wr_next(ctrl_wr_next), .wr_id(ctrl_wr_id), .wr_data(ctrl_wr_data), .wr_mask(ctrl_wr_mask),
    .ready(sdram_ready),
    .phy_cke(phy_cke), .phy_cmd(phy_cmd), .phy_ba(phy_ba), .phy_addr(phy_addr), .phy_dqm(phy_dqm),
    .phy_dq(phy_dq), .phy_dq_oe(phy_dq_oe), .phy_rd_tag(phy_rd_tag), .phy_rd_id(phy_rd_id),
    .phy_rd_check(phy_rd_check), .phy_capture(phy_capture),
    .check_valid(check_valid), .check_data(rd_data),
    .capture_cycle(read_capture), .calibration_failed(calibration_failed), .bus_test_result(bus_test_result)
  );

  sdram_phy #(.CAPTURE_FIRST(CAPTURE_FIRST), .CAPTURE_LAST(CAPTURE_LAST)) phy (
    .clk(clk), .rst(rst),
    .cke(phy_cke), .cmd(phy_cmd), .ba(phy_ba), .addr(phy_addr), .dqm(phy_dqm),
    .dq_out(phy_dq), .dq_oe(phy_dq_oe), .rd_tag(phy_rd_tag), .rd_tag_id(phy_rd_id),
    .rd_check(phy_rd_check), .capture_select(phy_capture),
    .rd_valid(ctrl_rd_valid), .rd_id(ctrl_rd_id), .rd_data(rd_data), .check_valid(check_valid),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

endmodule
