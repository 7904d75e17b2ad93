module slab_top #(
    parameter int BEAMS             = 24,
    parameter int SAMPLES           = 112,
    parameter int PANE              = 384,
    parameter int STEPS_MAX         = 24,
    parameter int ENGINES           = 8,
    parameter int H_ACTIVE          = 1280,
    parameter int H_FRONT           = 110,
    parameter int H_SYNC            = 40,
    parameter int H_BACK            = 220,
    parameter int V_ACTIVE          = 720,
    parameter int V_FRONT           = 5,
    parameter int V_SYNC            = 5,
    parameter int V_BACK            = 20,
    parameter int PANE_X0           = 32,
    parameter int PANE_X1           = 448,
    parameter int PANE_X2           = 864,
    parameter int PANE_Y            = 168,
    parameter int RING_SLOTS        = 377,
    parameter int SDRAM_INIT_CYCLES = 20000,
    parameter int SDRAM_BURST       = 256,
    parameter int LINK_MIN_SPACING  = 1_600_000,
    parameter int LINK_FIFO_ADDR_BITS = 12
) (
    input  logic        clk25,
    input  logic        clk27,
    input  logic        reset_n,

    input  logic        link_clk,
    input  logic [3:0]  link_data,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_dqm,
    inout  wire  [15:0] sdram_dq,

    output logic        vid_clk,
    output logic [23:0] vid_rgb,
    output logic        vid_hs,
    output logic        vid_vs,
    output logic        vid_de,

    input  logic        qspi_sclk,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    output logic        irq
);

    localparam int ROW_COUNT_BITS = 10;
    localparam int LINE_WORD_BITS = $clog2(3 * PANE / 2);

    // clocks
    logic clk_ctrl, clk_sdram, clk_render, clk_pixel, clk_link;
    logic pll_a_lock, pll_b_lock;

    slab_clocks clocks (
        .clk25(clk25), .clk27(clk27),
        .clk_sdram(clk_sdram), .clk_render(clk_render), .clk_ctrl(clk_ctrl), .clk_pixel(clk_pixel),
        .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock)
    );

    assign clk_link = link_clk;

    // resets and fences
    logic [3:0] soft_reset;
    logic [3:0] in_reset;
    logic       link_reset_request;
    logic rst_ctrl, rst_link, rst_sdram, rst_render, rst_pixel, rst_link_divider;
    logic xrst_link_sdram, xrst_link_ctrl;
    logic xrst_sdram_link, xrst_sdram_render, xrst_sdram_pixel, xrst_sdram_ctrl;
    logic xrst_render_sdram, xrst_render_ctrl;
    logic xrst_pixel_sdram, xrst_pixel_ctrl;
    logic xrst_ctrl_link, xrst_ctrl_sdram, xrst_ctrl_render, xrst_ctrl_pixel;

    reset_ctrl resets (
        .clk_ctrl(clk_ctrl), .clk_link(clk_link), .clk_sdram(clk_sdram), .clk_render(clk_render),
        .clk_pixel(clk_pixel),
        .reset_n(reset_n), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
        .soft_reset(soft_reset), .link_reset_request(link_reset_request),
        .rst_ctrl(rst_ctrl), .rst_link(rst_link), .rst_sdram(rst_sdram), .rst_render(rst_render),
        .rst_pixel(rst_pixel), .rst_link_divider(rst_link_divider),
        .xrst_link_sdram(xrst_link_sdram), .xrst_link_ctrl(xrst_link_ctrl),
        .xrst_sdram_link(xrst_sdram_link), .xrst_sdram_render(xrst_sdram_render),
        .xrst_sdram_pixel(xrst_sdram_pixel), .xrst_sdram_ctrl(xrst_sdram_ctrl),
        .xrst_render_sdram(xrst_render_sdram), .xrst_render_ctrl(xrst_render_ctrl),
        .xrst_pixel_sdram(xrst_pixel_sdram), .xrst_pixel_ctrl(xrst_pixel_ctrl),
        .xrst_ctrl_link(xrst_ctrl_link), .xrst_ctrl_sdram(xrst_ctrl_sdram),
        .xrst_ctrl_render(xrst_ctrl_render), .xrst_ctrl_pixel(xrst_ctrl_pixel),
        .in_reset(in_reset)
    );

    // link lanes through the input delays and ddr registers
    logic [3:0] lane_delayed;
    logic [3:0] lane_q0, lane_q1;

    for (genvar lane = 0; lane < 4; lane++) begin : link_lane
        // the data waits as long as link_clk spends in the primary clock network, so the
        // transmitter's centred edge stays centred at the IDDRX1F
        DELAYG #(.DEL_MODE("SCLK_CENTERED")) lane_delay (.A(link_data[lane]), .Z(lane_delayed[lane]));

        IDDRX1F lane_capture (
            .D(lane_delayed[lane]), .SCLK(clk_link), .RST(1'b0),
            .Q0(lane_q0[lane]), .Q1(lane_q1[lane])
        );
    end

    // link watchdog
    logic        link_toggle;
    logic        link_present;
    logic        link_lost_pulse;
    logic [31:0] link_losses;

    link_clock_divider link_divider (.clk(clk_link), .rst(rst_link_divider), .toggle(link_toggle));

    link_watchdog watchdog (
        .clk(clk_ctrl), .rst(rst_ctrl), .link_toggle(link_toggle),
        .clock_present(link_present), .link_reset_request(link_reset_request),
        .lost_pulse(link_lost_pulse), .losses(link_losses)
    );

    // link receiver
    logic         link_wr_en, link_wr_full;
    logic [17:0]  link_wr_data;
    logic         link_aligned;
    logic [3:0]   link_lane_aligned;
    logic [7:0]   link_lane_offset;
    logic [127:0] link_lane_counts;
    logic [31:0]  link_beams_good, link_crc_errors, link_order_errors;
    logic [31:0]  link_volumes_good, link_volumes_discarded, link_fifo_overflows, link_spacing_refusals;

    link_rx #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .MIN_SPACING(LINK_MIN_SPACING)) link (
        .clk(clk_link), .rst(rst_link), .fence_sdram(xrst_link_sdram),
        .lane_q0(lane_q0), .lane_q1(lane_q1),
        .fifo_wr_en(link_wr_en), .fifo_wr_data(link_wr_data), .fifo_wr_full(link_wr_full),
        .aligned(link_aligned), .lane_aligned(link_lane_aligned), .lane_offset(link_lane_offset),
        .beams_good(link_beams_good), .crc_errors(link_crc_errors), .order_errors(link_order_errors),
        .volumes_good(link_volumes_good), .volumes_discarded(link_volumes_discarded),
        .fifo_overflows(link_fifo_overflows),
        .lane_counts(link_lane_counts), .spacing_refusals(link_spacing_refusals)
    );

    // the framer sits by the link pins and the fifo's EBRs can be far away, so the write is
    // registered and the framer sees the fifo full four entries early to cover it
    logic        link_fifo_wr_en, link_fifo_full;
    logic [17:0] link_fifo_wr_data;
    logic [LINK_FIFO_ADDR_BITS:0] link_fifo_used;

    always_ff @(posedge clk_link or posedge xrst_link_sdram) begin
        if (xrst_link_sdram) begin
            link_fifo_wr_en <= 1'b0;
            link_fifo_wr_data <= '0;
            link_wr_full <= 1'b1;
        end else begin
            link_fifo_wr_en <= link_wr_en;
            link_fifo_wr_data <= link_wr_data;
            link_wr_full <= link_fifo_full || link_fifo_used >= {1'b0, {(LINK_FIFO_ADDR_BITS - 2){1'b1}}, 2'b00};
        end
    end

    logic        link_rd_en, link_rd_empty;
    logic [17:0] link_rd_data;
    logic [LINK_FIFO_ADDR_BITS:0] link_rd_used;

    async_fifo #(.WIDTH(18), .ADDR_BITS(LINK_FIFO_ADDR_BITS)) link_fifo (
        .wr_clk(clk_link), .wr_rst(xrst_link_sdram),
        .wr_en(link_fifo_wr_en), .wr_data(link_fifo_wr_data), .wr_full(link_fifo_full),
        .wr_used(link_fifo_used),
        .rd_clk(clk_sdram), .rd_rst(xrst_sdram_link),
        .rd_en(link_rd_en), .rd_data(link_rd_data), .rd_empty(link_rd_empty), .rd_used(link_rd_used)
    );

    // render to sdram crossings
    logic        load_wr_en, load_wr_full;
    logic [15:0] load_wr_data;
    logic [9:0]  load_wr_used;
    logic        load_rd_en, load_rd_empty;
    logic [15:0] load_rd_data;

    async_fifo #(.WIDTH(16), .ADDR_BITS(9)) load_fifo (
        .wr_clk(clk_sdram), .wr_rst(xrst_sdram_render),
        .wr_en(load_wr_en), .wr_data(load_wr_data), .wr_full(load_wr_full), .wr_used(load_wr_used),
        .rd_clk(clk_render), .rd_rst(xrst_render_sdram),
        .rd_en(load_rd_en), .rd_data(load_rd_data), .rd_empty(load_rd_empty), .rd_used()
    );

    logic        frame_wr_en, frame_wr_full;
    logic [17:0] frame_wr_data;
    logic [11:0] frame_wr_used;
    logic        frame_rd_en, frame_rd_empty;
    logic [17:0] frame_rd_data;
    logic [11:0] frame_rd_used;

    async_fifo #(.WIDTH(18), .ADDR_BITS(11)) frame_fifo (
        .wr_clk(clk_render), .wr_rst(xrst_render_sdram),
        .wr_en(frame_wr_en), .wr_data(frame_wr_data), .wr_full(frame_wr_full), .wr_used(frame_wr_used),
        .rd_clk(clk_sdram), .rd_rst(xrst_sdram_render),
        .rd_en(frame_rd_en), .rd_data(frame_rd_data), .rd_empty(frame_rd_empty), .rd_used(frame_rd_used)
    );

    logic        load_req_src_valid, load_req_src_ready, load_req_dst_valid;
    logic [33:0] load_req_src_data, load_req_dst_data;

    cdc_handshake #(.WIDTH(34)) load_request (
        .src_clk(clk_render), .src_rst(xrst_render_sdram),
        .src_valid(load_req_src_valid), .src_ready(load_req_src_ready), .src_data(load_req_src_data),
        .dst_clk(clk_sdram), .dst_rst(xrst_sdram_render),
        .dst_valid(load_req_dst_valid), .dst_data(load_req_dst_data)
    );

    logic        load_resp_src_valid, load_resp_src_ready, load_resp_dst_valid;
    logic [33:0] load_resp_src_data, load_resp_dst_data;

    cdc_handshake #(.WIDTH(34)) load_response (
        .src_clk(clk_sdram), .src_rst(xrst_sdram_render),
        .src_valid(load_resp_src_valid), .src_ready(load_resp_src_ready), .src_data(load_resp_src_data),
        .dst_clk(clk_render), .dst_rst(xrst_render_sdram),
        .dst_valid(load_resp_dst_valid), .dst_data(load_resp_dst_data)
    );

    // host to render, sdram and pixel
    logic         commit_src_valid, commit_src_ready, commit_dst_valid;
    logic [754:0] commit_src_data, commit_dst_data;

    cdc_handshake #(.WIDTH(755)) commit_transfer (
        .src_clk(clk_ctrl), .src_rst(xrst_ctrl_render),
        .src_valid(commit_src_valid), .src_ready(commit_src_ready), .src_data(commit_src_data),
        .dst_clk(clk_render), .dst_rst(xrst_render_ctrl),
        .dst_valid(commit_dst_valid), .dst_data(commit_dst_data)
    );

    logic        table_src_valid, table_src_ready, table_dst_valid;
    logic [43:0] table_src_data, table_dst_data;

    cdc_handshake #(.WIDTH(44)) table_transfer (
        .src_clk(clk_ctrl), .src_rst(xrst_ctrl_render),
        .src_valid(table_src_valid), .src_ready(table_src_ready), .src_data(table_src_data),
        .dst_clk(clk_render), .dst_rst(xrst_render_ctrl),
        .dst_valid(table_dst_valid), .dst_data(table_dst_data)
    );

    logic        select_src_valid, select_src_ready, select_dst_valid;
    logic [32:0] select_src_data, select_dst_data;

    cdc_handshake #(.WIDTH(33)) select_transfer (
        .src_clk(clk_ctrl), .src_rst(xrst_ctrl_sdram),
        .src_valid(select_src_valid), .src_ready(select_src_ready), .src_data(select_src_data),
        .dst_clk(clk_sdram), .dst_rst(xrst_sdram_ctrl),
        .dst_valid(select_dst_valid), .dst_data(select_dst_data)
    );

    logic select_resp_src_valid, select_resp_src_ready, select_resp_src_data;
    logic select_resp_dst_valid, select_resp_dst_data;

    cdc_handshake #(.WIDTH(1)) select_response (
        .src_clk(clk_sdram), .src_rst(xrst_sdram_ctrl),
        .src_valid(select_resp_src_valid), .src_ready(select_resp_src_ready),
        .src_data(select_resp_src_data),
        .dst_clk(clk_ctrl), .dst_rst(xrst_ctrl_sdram),
        .dst_valid(select_resp_dst_valid), .dst_data(select_resp_dst_data)
    );

    logic        background_src_valid, background_src_ready, background_dst_valid;
    logic [25:0] background_src_data, background_dst_data;

    cdc_handshake #(.WIDTH(26)) background_transfer (
        .src_clk(clk_ctrl), .src_rst(xrst_ctrl_pixel),
        .src_valid(background_src_valid), .src_ready(background_src_ready),
        .src_data(background_src_data),
        .dst_clk(clk_pixel), .dst_rst(xrst_pixel_ctrl),
        .dst_valid(background_dst_valid), .dst_data(background_dst_data)
    );

    // sdram unit
    logic                      lb_wr_en, lb_row_done;
    logic [1:0]                lb_wr_slot;
    logic [LINE_WORD_BITS-1:0] lb_wr_word;
    logic [15:0]               lb_wr_data;
    logic [2:0]                lb_row_present;
    logic [ROW_COUNT_BITS-1:0] lb_rows_fetched, lb_rows_consumed;
    logic                      newest_valid, replay_active;
    logic [31:0]               newest_record, ring_aborts, planes_written;
    logic [LINK_FIFO_ADDR_BITS:0] link_high_water;
    logic                      sdram_ready, sdram_calibration_failed;
    logic [31:0]               bus_test_result;
    logic [3:0]                sdram_read_capture;

    sdram_unit #(
        .BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE), .RING_SLOTS(RING_SLOTS),
        .SDRAM_INIT_CYCLES(SDRAM_INIT_CYCLES), .MAX_BURST(SDRAM_BURST), .LINK_ADDR_BITS(LINK_FIFO_ADDR_BITS),
        .FRAME_ADDR_BITS(11), .LOAD_ADDR_BITS(9), .ROW_COUNT_BITS(ROW_COUNT_BITS)
    ) sdram (
        .clk(clk_sdram), .rst(rst_sdram),
        .xrst_sdram_link(xrst_sdram_link), .xrst_sdram_render(xrst_sdram_render),
        .xrst_sdram_pixel(xrst_sdram_pixel), .xrst_sdram_ctrl(xrst_sdram_ctrl),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .link_rd_en(link_rd_en), .link_rd_data(link_rd_data), .link_rd_empty(link_rd_empty),
        .link_rd_used(link_rd_used),
        .frame_rd_en(frame_rd_en), .frame_rd_data(frame_rd_data), .frame_rd_empty(frame_rd_empty),
        .frame_rd_used(frame_rd_used),
        .load_wr_en(load_wr_en), .load_wr_data(load_wr_data), .load_wr_full(load_wr_full),
        .load_wr_used(load_wr_used),
        .load_req_valid(load_req_dst_valid), .load_req_data(load_req_dst_data),
        .load_resp_valid(load_resp_src_valid), .load_resp_ready(load_resp_src_ready),
        .load_resp_data(load_resp_src_data),
        .select_req_valid(select_dst_valid), .select_req_data(select_dst_data),
        .select_resp_valid(select_resp_src_valid), .select_resp_ready(select_resp_src_ready),
        .select_resp_data(select_resp_src_data),
        .lb_wr_en(lb_wr_en), .lb_wr_slot(lb_wr_slot), .lb_wr_word(lb_wr_word), .lb_wr_data(lb_wr_data),
        .lb_row_done(lb_row_done), .lb_row_present(lb_row_present),
        .lb_rows_fetched(lb_rows_fetched), .lb_rows_consumed(lb_rows_consumed),
        .sdram_ready(sdram_ready), .read_capture(sdram_read_capture),
        .calibration_failed(sdram_calibration_failed), .newest_valid(newest_valid), .newest_record(newest_record),
        .replay_active(replay_active), .records_committed(), .ring_aborts(ring_aborts),
        .link_high_water(link_high_water), .load_count(), .planes_written(planes_written),
        .bus_test_result(bus_test_result)
    );

    // the committed geometry is configuration and only the global reset clears it
    logic rst_render_config;

    reset_sync render_config_reset (.clk(clk_render), .arst(!reset_n || !pll_a_lock || !pll_b_lock),
                                   .rst(rst_render_config));

    // render unit
    logic        volume_complete;
    logic [2:0]  plane_active, plane_bank, plane_map_bank, map_busy;
    logic [31:0] loaded_record, pass_count, load_count, load_failure_count, table_refused_count;

    render_unit #(
        .BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE), .STEPS_MAX(STEPS_MAX), .ENGINES(ENGINES)
    ) render (
        .clk(clk_render), .rst(rst_render), .rst_config(rst_render_config), .fence_sdram(xrst_render_sdram),
        .fence_ctrl(xrst_render_ctrl),
        .commit_valid(commit_dst_valid), .commit_data(commit_dst_data),
        .table_valid(table_dst_valid), .table_data(table_dst_data),
        .table_refused(), .table_busy(), .map_busy(map_busy), .plane_active(plane_active),
        .plane_bank(plane_bank), .plane_map_bank(plane_map_bank),
        .load_req_valid(load_req_src_valid), .load_req_ready(load_req_src_ready),
        .load_req_data(load_req_src_data),
        .load_resp_valid(load_resp_dst_valid), .load_resp_data(load_resp_dst_data),
        .ld_rd_en(load_rd_en), .ld_rd_data(load_rd_data), .ld_rd_empty(load_rd_empty),
        .fb_wr_en(frame_wr_en), .fb_wr_data(frame_wr_data), .fb_wr_full(frame_wr_full),
        .fb_wr_used(frame_wr_used),
        .volume_complete(volume_complete), .loaded_record(loaded_record), .loaded_valid(),
        .pass_count(pass_count), .load_count(load_count), .load_failure_count(load_failure_count),
        .table_refused_count(table_refused_count)
    );

    // line buffer and video
    logic [31:0] frame_count, underrun_count;
    logic [23:0] rgb;
    logic        hs, vs, de;

    logic                      line_open, line_first, line_close, line_ready, line_underrun;
    logic [LINE_WORD_BITS-1:0] line_word;
    logic [15:0]               line_data;
    logic [2:0]                line_present;

    line_buffer #(.PANE(PANE), .ROW_BITS(ROW_COUNT_BITS)) lines (
        .wr_clk(clk_sdram), .wr_rst(xrst_sdram_pixel),
        .wr_en(lb_wr_en), .wr_slot(lb_wr_slot), .wr_word(lb_wr_word), .wr_data(lb_wr_data),
        .row_done(lb_row_done), .row_present(lb_row_present),
        .rows_fetched(lb_rows_fetched), .rows_consumed(lb_rows_consumed),
        .rd_clk(clk_pixel), .rd_rst(xrst_pixel_sdram),
        .line_open(line_open), .line_first(line_first), .line_close(line_close), .rd_word(line_word),
        .rd_data(line_data), .line_ready(line_ready), .line_present(line_present), .underrun(line_underrun)
    );

    video_unit #(
        .PANE(PANE), .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
        .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK),
        .PANE_X0(PANE_X0), .PANE_X1(PANE_X1), .PANE_X2(PANE_X2), .PANE_Y(PANE_Y)
    ) video (
        .clk(clk_pixel), .rst(rst_pixel),
        .bg_valid(background_dst_valid), .bg_data(background_dst_data),
        .line_open(line_open), .line_first(line_first), .line_close(line_close), .line_word(line_word),
        .line_data(line_data), .line_ready(line_ready), .line_present(line_present),
        .line_underrun(line_underrun),
        .rgb(rgb), .hs(hs), .vs(vs), .de(de),
        .frame_start(), .underrun_pulse(), .frames(frame_count), .underruns(underrun_count)
    );

    // video pins through the output ddr registers
    ODDRX1F video_clock (.SCLK(clk_pixel), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(vid_clk));

    logic [26:0] video_bits, video_pins;
    assign video_bits = {de, vs, hs, rgb};
    assign {vid_de, vid_vs, vid_hs, vid_rgb} = video_pins;

    for (genvar bit_index = 0; bit_index < 27; bit_index++) begin : video_register
        ODDRX1F video_out (
            .SCLK(clk_pixel), .RST(1'b0),
            .D0(video_bits[bit_index]), .D1(video_bits[bit_index]), .Q(video_pins[bit_index])
        );
    end

    // status into clk_ctrl
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32*7-1:0] link_counters;
    logic            link_aligned_ctrl;
    logic [3:0]      lane_aligned_ctrl;
    logic [7:0]      lane_offset_ctrl;
    logic [127:0]    lane_counts_ctrl;
    logic [6:0]      link_changed;

    counter_crossing #(.COUNT(7), .VALUES(141)) link_status (
        .src_clk(clk_link), .src_rst(xrst_link_ctrl),
        .src_counters({link_spacing_refusals, link_fifo_overflows, link_volumes_discarded, link_volumes_good,
                       link_order_errors, link_crc_errors, link_beams_good}),
        .src_values({link_lane_counts, link_lane_offset, link_lane_aligned, link_aligned}),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_fence(xrst_ctrl_link),
        .dst_counters(link_counters),
        .dst_values({lane_counts_ctrl, lane_offset_ctrl, lane_aligned_ctrl, link_aligned_ctrl}),
        .dst_changed(link_changed)
    );

    logic [31:0] lane_status_ctrl;

    for (genvar lane = 0; lane < 4; lane++) begin : lane_status
        assign lane_status_ctrl[8*lane +: 8] = {5'b0, lane_offset_ctrl[2*lane +: 2], lane_aligned_ctrl[lane]};
    end

    logic [32*2-1:0] sdram_counters;
    logic [1:0]      sdram_changed;
    logic [31:0]     newest_record_ctrl;
    logic [LINK_FIFO_ADDR_BITS:0] link_high_water_ctrl;
    logic            newest_valid_ctrl, replay_active_ctrl;
    logic [5:0]      sdram_calibration_ctrl;
    logic [31:0]     bus_test_result_ctrl;

    counter_crossing #(.COUNT(2), .VALUES(73 + LINK_FIFO_ADDR_BITS)) sdram_status (
        .src_clk(clk_sdram), .src_rst(xrst_sdram_ctrl),
        .src_counters({planes_written, ring_aborts}),
        .src_values({bus_test_result, sdram_read_capture, sdram_calibration_failed,
                     sdram_ready, link_high_water, replay_active, newest_valid, newest_record}),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_fence(xrst_ctrl_sdram),
        .dst_counters(sdram_counters),
        .dst_values({bus_test_result_ctrl, sdram_calibration_ctrl, link_high_water_ctrl, replay_active_ctrl,
                     newest_valid_ctrl, newest_record_ctrl}),
        .dst_changed(sdram_changed)
    );

    logic bus_test_failed_seen;

    always_ff @(posedge clk_ctrl) begin
        if (rst_ctrl)
            bus_test_failed_seen <= 1'b0;
        else
            bus_test_failed_seen <= bus_test_result_ctrl[30];
    end

    logic [32*4-1:0] render_counters;
    logic [3:0]      render_changed;
    logic [31:0]     loaded_record_ctrl;
    logic            volume_complete_ctrl;

    counter_crossing #(.COUNT(4), .VALUES(33)) render_status (
        .src_clk(clk_render), .src_rst(xrst_render_ctrl),
        .src_counters({table_refused_count, load_failure_count, load_count, pass_count}),
        .src_values({volume_complete, loaded_record}),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_fence(xrst_ctrl_render),
        .dst_counters(render_counters), .dst_values({volume_complete_ctrl, loaded_record_ctrl}),
        .dst_changed(render_changed)
    );

    logic [32*2-1:0] pixel_counters;
    logic [1:0]      pixel_changed;

    counter_crossing #(.COUNT(2), .VALUES(1)) pixel_status (
        .src_clk(clk_pixel), .src_rst(xrst_pixel_ctrl),
        .src_counters({underrun_count, frame_count}), .src_values(1'b0),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_fence(xrst_ctrl_pixel),
        .dst_counters(pixel_counters), .dst_values(), .dst_changed(pixel_changed)
    );

    /* verilator lint_on UNUSEDSIGNAL */

    // counters kept in clk_ctrl
    logic        table_refused_event, replay_rejected_event;
    logic [31:0] replay_rejects, table_refusals_host;

    always_ff @(posedge clk_ctrl) begin
        if (rst_ctrl) begin
            replay_rejects <= '0;
            table_refusals_host <= '0;
        end else begin
            replay_rejects <= replay_rejects + 32'(replay_rejected_event);
            table_refusals_host <= table_refusals_host + 32'(table_refused_event);
        end
    end

    // register port
    logic [511:0] counters;
    logic [10:0]  flag_events;
    logic [3:0]   qspi_io_next;
    logic [3:0]   qspi_io_launch;
    logic         qspi_io_oe;

    assign counters = {
        sdram_counters[32 +: 32],
        table_refusals_host + render_counters[96 +: 32],
        replay_rejects,
        pixel_counters[32 +: 32],
        pixel_counters[0 +: 32],
        render_counters[64 +: 32],
        render_counters[32 +: 32],
        render_counters[0 +: 32],
        32'(link_high_water_ctrl),
        link_counters[160 +: 32],
        link_losses,
        link_counters[128 +: 32],
        link_counters[96 +: 32],
        link_counters[64 +: 32],
        link_counters[32 +: 32],
        link_counters[0 +: 32]
    };

    assign flag_events = {
        bus_test_result_ctrl[30] && !bus_test_failed_seen,
        link_changed[6],
        render_changed[2],
        render_changed[3],
        1'b0,
        1'b0,
        pixel_changed[1],
        link_changed[5],
        link_changed[4] | sdram_changed[0],
        link_changed[1],
        link_lost_pulse
    };

    host_unit #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE)) host (
        .clk(clk_ctrl), .rst(rst_ctrl),
        .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io), .qspi_io_next(qspi_io_next),
        .qspi_io_oe(qspi_io_oe), .irq(irq),
        .soft_reset(soft_reset), .in_reset(in_reset),
        .link_present(link_present), .link_aligned(link_aligned_ctrl),
        .volume_complete(volume_complete_ctrl), .newest_valid(newest_valid_ctrl),
        .replay_active(replay_active_ctrl), .plane_active(plane_active), .plane_bank(plane_bank),
        .plane_map_bank(plane_map_bank), .map_busy(map_busy),
        .newest_record(newest_record_ctrl), .loaded_record(loaded_record_ctrl),
        .sdram_calibration(sdram_calibration_ctrl), .counters(counters),
        .bus_test_result(bus_test_result_ctrl), .lane_status(lane_status_ctrl), .lane_counts(lane_counts_ctrl),
        .spacing_refusals(link_counters[192 +: 32]), .flag_events(flag_events),
        .commit_refused_event(), .table_refused_event(table_refused_event),
        .replay_rejected_event(replay_rejected_event),
        .commit_valid(commit_src_valid), .commit_ready(commit_src_ready), .commit_data(commit_src_data),
        .table_valid(table_src_valid), .table_ready(table_src_ready), .table_data(table_src_data),
        .replay_valid(select_src_valid), .replay_ready(select_src_ready), .replay_data(select_src_data),
        .background_valid(background_src_valid), .background_ready(background_src_ready),
        .background_data(background_src_data),
        .replay_response_valid(select_resp_dst_valid), .replay_response_accepted(select_resp_dst_data)
    );

    // read data leaves from the pins' output registers, so that its launch is not set by a fabric route
    for (genvar i = 0; i < 4; i++) begin : qspi_out
        ODDRX1F data_out (
            .SCLK(clk_ctrl), .RST(1'b0), .D0(qspi_io_next[i]), .D1(qspi_io_next[i]), .Q(qspi_io_launch[i])
        );

        assign qspi_io[i] = qspi_io_oe ? qspi_io_launch[i] : 1'bz;
    end

endmodule
