module link_ooc #(
  parameter int BEAMS   = 24,
  parameter int SAMPLES = 112
) (
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic        xrst_link_sdram,
  input  logic [3:0]  lane_q0,
  input  logic [3:0]  lane_q1,
  output logic        aligned,
  output logic [31:0] counter,
  input  logic [3:0]  counter_select,
  output logic [11:0] lane_status,
  input  logic        clk_sdram,
  input  logic        xrst_sdram_link,
  input  logic        read_request,
  output logic [17:0] read_data,
  output logic        read_valid,
  output logic [12:0] read_used
);

  // lane and fence registers stand in for the IDDRX1F cells and the fence synchroniser
  logic [3:0] lane_q0_reg, lane_q1_reg;
  logic       fence_reg;

  always_ff @(posedge clk_link) begin
    lane_q0_reg <= lane_q0;
    lane_q1_reg <= lane_q1;
    fence_reg   <= xrst_link_sdram;
  end

  // receiver
  logic        link_wr_en, link_wr_full;
  logic [17:0] link_wr_data;
  logic [31:0] beams_good, crc_errors, order_errors;
  logic [31:0] volumes_good, volumes_discarded, fifo_overflows, spacing_refusals;
  logic [3:0]   lane_aligned;
  logic [7:0]   lane_offset;
  logic [127:0] lane_counts;

  link_rx #(.BEAMS(BEAMS), .SAMPLES(SAMPLES)) link (
    .clk(clk_link), .rst(rst_link), .fence_sdram(fence_reg),
    .lane_q0(lane_q0_reg), .lane_q1(lane_q1_reg),
    .fifo_wr_en(link_wr_en), .fifo_wr_data(link_wr_data), .fifo_wr_full(link_wr_full),
    .aligned(aligned),
    .beams_good(beams_good), .crc_errors(crc_errors), .order_errors(order_errors),
    .volumes_good(volumes_good), .volumes_discarded(volumes_discarded),
    .fifo_overflows(fifo_overflows), .spacing_refusals(spacing_refusals),
    .lane_aligned(lane_aligned), .lane_offset(lane_offset), .lane_counts(lane_counts)
  );

  always_ff @(posedge clk_link) begin
    lane_status <= {lane_aligned, lane_offset};
    case (counter_select)
      4'd0: counter <= beams_good;
      4'd1: counter <= crc_errors;
      4'd2: counter <= order_errors;
      4'd3: counter <= volumes_good;
      4'd4: counter <= volumes_discarded;
      4'd5: counter <= fifo_overflows;
      4'd6: counter <= spacing_refusals;
      4'd8: counter <= lane_counts[31:0];
      4'd9: counter <= lane_counts[63:32];
      4'd10: counter <= lane_counts[95:64];
      4'd11: counter <= lane_counts[127:96];
      default: counter <= '0;
    endcase
  end

  // registered write stage as in the top level
  logic        link_fifo_wr_en, link_fifo_full;
  logic [17:0] link_fifo_wr_data;
  logic [12:0] link_fifo_used;

  always_ff @(posedge clk_link or posedge fence_reg) begin
    if (fence_reg) begin
      link_fifo_wr_en   <= 1'b0;
      link_fifo_wr_data <= '0;
      link_wr_full      <= 1'b1;
    end else begin
      link_fifo_wr_en   <= link_wr_en;
      link_fifo_wr_data <= link_wr_data;
      link_wr_full      <= link_fifo_full || link_fifo_used >= 13'd4092;
    end
  end

  // fifo, read side standing in for the ring writer
  logic        rd_en, rd_empty;
  logic [17:0] rd_data;
  logic [12:0] rd_used;

  async_fifo #(.WIDTH(18), .ADDR_BITS(12)) link_fifo (
    .wr_clk(clk_link), .wr_rst(fence_reg),
    .wr_en(link_fifo_wr_en), .wr_data(link_fifo_wr_data), .wr_full(link_fifo_full),
    .wr_used(link_fifo_used),
    .rd_clk(clk_sdram), .rd_rst(xrst_sdram_link),
    .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty), .rd_used(rd_used)
  );

  logic read_taken;

  always_ff @(posedge clk_sdram or posedge xrst_sdram_link) begin
    if (xrst_sdram_link) begin
      rd_en      <= 1'b0;
      read_taken <= 1'b0;
      read_valid <= 1'b0;
      read_data  <= '0;
      read_used  <= '0;
    end else begin
      rd_en      <= read_request;
      read_taken <= rd_en && !rd_empty;
      read_valid <= read_taken;
      read_used  <= rd_used;
      if (read_taken)
        read_data <= rd_data;
    end
  end

endmodule
