module io_ring #(
    parameter int LANE_DELAY = 0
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

    // clocks
    logic clk_ctrl, clk_sdram, clk_render, clk_pixel;
    logic pll_a_lock, pll_b_lock;

    slab_clocks clocks (
        .clk25(clk25), .clk27(clk27),
        .clk_sdram(clk_sdram), .clk_render(clk_render), .clk_ctrl(clk_ctrl), .clk_pixel(clk_pixel),
        .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock)
    );

    logic rst_ctrl, rst_sdram, rst_pixel, rst_link;

    reset_sync ctrl_reset (.clk(clk_ctrl), .arst(!reset_n || !pll_a_lock), .rst(rst_ctrl));
    reset_sync sdram_reset (.clk(clk_sdram), .arst(!reset_n || !pll_a_lock), .rst(rst_sdram));
    reset_sync pixel_reset (.clk(clk_pixel), .arst(!reset_n || !pll_b_lock), .rst(rst_pixel));
    reset_sync link_reset (.clk(link_clk), .arst(!reset_n), .rst(rst_link));

    // link lanes
    logic [3:0] lane_q0, lane_q1, lane_in;

    for (genvar lane = 0; lane < 4; lane++) begin : link_lane
        if (LANE_DELAY != 0) begin : delayed
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(LANE_DELAY)) lane_delay (
                .A(link_data[lane]), .Z(lane_in[lane])
            );
        end else begin : direct
            assign lane_in[lane] = link_data[lane];
        end

        IDDRX1F lane_capture (
            .D(lane_in[lane]), .SCLK(link_clk), .RST(1'b0), .Q0(lane_q0[lane]), .Q1(lane_q1[lane])
        );
    end

    logic [7:0] lane_word;

    always_ff @(posedge link_clk) begin
        if (rst_link)
            lane_word <= '0;
        else
            lane_word <= {lane_word[6:0], ^{lane_q0, lane_q1}};
    end

    // sdram pins
    logic [15:0] sdram_word;
    logic        rd_valid;
    logic [1:0]  rd_id;
    logic [15:0] rd_data;

    always_ff @(posedge clk_sdram) begin
        if (rst_sdram)
            sdram_word <= '0;
        else
            sdram_word <= sdram_word + 16'd1 + (rd_valid ? rd_data : 16'd0) + 16'(rd_id);
    end

    sdram_phy phy (
        .clk(clk_sdram), .rst(rst_sdram),
        .cke(sdram_word[0]), .cmd(sdram_word[4:1]), .ba(sdram_word[6:5]), .addr(sdram_word ^ 16'h5a5a),
        .dqm(sdram_word[9:8]), .dq_out(~sdram_word), .dq_oe(sdram_word[3]),
        .rd_tag(sdram_word[2]), .rd_tag_id(sdram_word[11:10]),
        .rd_valid(rd_valid), .rd_id(rd_id), .rd_data(rd_data),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    // video pins
    logic [26:0] video_bits, video_pins;

    always_ff @(posedge clk_pixel) begin
        if (rst_pixel)
            video_bits <= '0;
        else
            video_bits <= {video_bits[25:0], ~video_bits[26]};
    end

    ODDRX1F video_clock (.SCLK(clk_pixel), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(vid_clk));

    for (genvar bit_index = 0; bit_index < 27; bit_index++) begin : video_register
        ODDRX1F video_out (
            .SCLK(clk_pixel), .RST(1'b0),
            .D0(video_bits[bit_index]), .D1(video_bits[bit_index]), .Q(video_pins[bit_index])
        );
    end

    assign {vid_de, vid_vs, vid_hs, vid_rgb} = video_pins;

    // host port
    logic [15:2] reg_addr;
    logic        reg_write;
    logic [31:0] reg_wdata, reg_value;
    logic [3:0]  qspi_io_next, qspi_io_launch;
    logic        qspi_io_oe;

    qspi_port port (
        .clk(clk_ctrl), .rst(rst_ctrl), .sclk(qspi_sclk), .cs_n(qspi_cs_n), .io_in(qspi_io),
        .io_out_next(qspi_io_next), .io_oe(qspi_io_oe), .reg_addr(reg_addr), .reg_write(reg_write),
        .reg_wdata(reg_wdata), .reg_rdata(reg_value)
    );

    always_ff @(posedge clk_ctrl) begin
        if (rst_ctrl)
            reg_value <= '0;
        else if (reg_write)
            reg_value <= reg_wdata ^ {18'd0, reg_addr};
    end

    for (genvar i = 0; i < 4; i++) begin : qspi_out
        ODDRX1F data_out (
            .SCLK(clk_ctrl), .RST(1'b0), .D0(qspi_io_next[i]), .D1(qspi_io_next[i]), .Q(qspi_io_launch[i])
        );

        assign qspi_io[i] = qspi_io_oe ? qspi_io_launch[i] : 1'bz;
    end

    // the link word crosses unsynchronised, which is acceptable in a pin test design
    assign irq = ^{reg_value, lane_word};

endmodule
