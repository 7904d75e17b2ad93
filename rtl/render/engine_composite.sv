module engine_composite #(
  parameter int STEPS_MAX = 24,
  parameter bit MAP_PORT  = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  mode,
  input  logic [15:0] stop,
  input  logic [1:0]  plane,
  input  logic        table_bank,
  input  logic        tab_we,
  input  logic [10:0] tab_addr,
  input  logic [7:0]  tab_data,
  input  logic        map_read,
  input  logic [8:0]  map_addr,
  output logic [7:0]  map_data,
  input  logic [15:0] sample,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic        live,
  output logic        res_valid,
  output logic [7:0]  res_pixel,
  output logic        res_nodata
);

  localparam int COUNT_BITS = $clog2(STEPS_MAX + 1);

  function automatic logic [17*32-1:0] recip_table();
    logic [17*32-1:0] table_bits;
    table_bits = '0;
    for (int n = 1; n < 32; n++)
      table_bits[17*n +: 17] = 17'((131072 + n) / (2 * n));
    return table_bits;
  endfunction

  localparam logic [17*32-1:0] RECIP = recip_table();

  // opacity table and gray maps, one DP16KD
  // Port B takes a table write or a map read in a cycle. The render pass never writes in a map
  // read cycle, and a write still wins here so that a table entry can never be lost.
  // No read ever meets a write to its own address, because the banks in use are never written,
  // so collisions are left undefined and yosys adds no read-first bypass.
  (* no_rw_check *)
  logic [7:0]  opacity_table [2048];
  logic [7:0]  opacity_read, opacity;
  logic [10:0] port_addr;

  // Engines without a map port are built without the port B read, as in the first release, so that
  // a synthesis with the hierarchy kept does not count a select that the tie-off removes.
  if (MAP_PORT) begin : map_port
    logic [7:0] port_read;

    assign port_addr = (map_read && !tab_we) ? {2'b11, map_addr} : tab_addr;

    always_ff @(posedge clk) begin
      if (tab_we)
        opacity_table[port_addr] <= tab_data;
      port_read <= opacity_table[port_addr];
    end

    always_ff @(posedge clk)
      map_data <= port_read;
  end else begin : table_port
    logic unused_map;

    assign port_addr  = tab_addr;
    assign map_data   = '0;
    assign unused_map = ^{map_read, map_addr};

    always_ff @(posedge clk)
      if (tab_we)
        opacity_table[port_addr] <= tab_data;
  end

  // the EBR clock-to-output takes half the period, so its data is registered before use
  always_ff @(posedge clk) begin
    opacity_read <= opacity_table[{plane, table_bank, sample[15:8]}];
    opacity      <= opacity_read;
  end

  logic [15:0] sample_0;
  logic        valid_0, first_0, last_0, live_0;

  engine_delay #(.WIDTH(18), .DEPTH(2)) sample_delay (
    .clk (clk), .rst (1'b0), .d ({sample, valid, first}), .q ({sample_0, valid_0, first_0})
  );

  engine_delay #(.WIDTH(2), .DEPTH(2), .RESET(1'b1)) tag_delay (
    .clk (clk), .rst (rst), .d ({last, live}), .q ({last_0, live_0})
  );

  // four-stage ray loop; stage 4 holds the state of the ray that enters stage 1 next
  logic [16:0]           trans_1, trans_2, trans_3, trans_4;
  logic [16:0]           colour_1, colour_2, colour_3, colour_4, colour_next;
  logic                  done_1, done_2, done_3, done_4;
  logic [7:0]            alpha_1;
  logic [15:0]           sample_1, sample_2, sample_3;
  logic [15:0]           peak_1, peak_2, peak_3, peak_4;
  logic [16:0]           sum_1, sum_2, sum_3, sum_4;
  logic [COUNT_BITS-1:0] count_1, count_2, count_3, count_4;
  logic                  valid_1;
  logic [23:0]           prod_alpha;
  logic [15:0]           weight_3;
  logic [31:0]           prod_weight;
  logic                  done_sel;

  logic                  minimum;
  logic                  higher;

  assign minimum     = mode == 2'd3;
  assign higher      = sample_1 > peak_1;
  assign done_sel    = !first_0 && done_4;
  assign colour_next = colour_4 + 17'(prod_weight[31:16]);

  always_ff @(posedge clk) begin
    trans_1  <= first_0 ? 17'h10000 : trans_4;
    colour_1 <= first_0 ? 17'd0 : colour_next;
    done_1   <= done_sel;
    alpha_1  <= (valid_0 && !done_sel) ? opacity : 8'd0;
    peak_1   <= first_0 ? 16'd0 : peak_4;
    sum_1    <= first_0 ? 17'd0 : sum_4;
    count_1  <= first_0 ? '0 : count_4;
    sample_1 <= sample_0;
    valid_1  <= valid_0;
  end

  always_ff @(posedge clk) begin
    prod_alpha <= trans_1 * alpha_1;
    trans_2    <= trans_1;
    colour_2   <= colour_1;
    done_2     <= done_1;
    sample_2   <= sample_1;
    peak_2     <= (valid_1 && (count_1 == '0 || higher != minimum)) ? sample_1 : peak_1;
    sum_2      <= sum_1 + (valid_1 ? 17'(sample_1[15:4]) : 17'd0);
    count_2    <= count_1 + COUNT_BITS'(valid_1);
  end

  always_ff @(posedge clk) begin
    weight_3 <= prod_alpha[23:8];
    trans_3  <= trans_2 - 17'(prod_alpha[23:8]);
    colour_3 <= colour_2;
    done_3   <= done_2;
    sample_3 <= sample_2;
    peak_3   <= peak_2;
    sum_3    <= sum_2;
    count_3  <= count_2;
  end

  always_ff @(posedge clk) begin
    prod_weight <= weight_3 * sample_3;
    trans_4     <= trans_3;
    done_4      <= done_3 || trans_3 < {1'b0, stop};
    colour_4    <= colour_3;
    peak_4      <= peak_3;
    sum_4       <= sum_3;
    count_4     <= count_3;
  end

  logic [3:0] last_pipe, live_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pipe <= '0;
      live_pipe <= '0;
    end else begin
      last_pipe <= {last_pipe[2:0], last_0};
      live_pipe <= {live_pipe[2:0], live_0};
    end
  end

  // ray results
  logic [15:0] peak_f;
  logic [16:0] colour_f, sum_f, recip_f;
  logic        any_f, out_f;
  logic [33:0] prod_mean;
  logic        unused_low;
  logic [7:0]  max_g, composite_g;
  logic        any_g, out_g;
  logic [8:0]  max_round, composite_round;
  logic [13:0] mean_round;

  always_ff @(posedge clk) begin
    peak_f   <= peak_4;
    colour_f <= colour_next;
    sum_f    <= sum_4;
    recip_f  <= RECIP[17*count_4 +: 17];
    any_f    <= count_4 != '0;
  end

  assign max_round       = 9'((17'(peak_f) + 17'd128) >> 8);
  assign composite_round = 9'((colour_f + 17'd128) >> 8);

  always_ff @(posedge clk) begin
    prod_mean   <= sum_f * recip_f;
    max_g       <= max_round[8] ? 8'd255 : max_round[7:0];
    composite_g <= composite_round[8] ? 8'd255 : composite_round[7:0];
    any_g       <= any_f;
  end

  assign mean_round = 14'((prod_mean[33:16] + 18'd8) >> 4);
  assign unused_low = ^{prod_alpha[7:0], prod_weight[15:0], prod_mean[15:0]};

  always_ff @(posedge clk) begin
    case (mode)
      2'd1:    res_pixel <= !any_g ? 8'd0 : (mean_round > 14'd255) ? 8'd255 : mean_round[7:0];
      2'd2:    res_pixel <= composite_g;
      default: res_pixel <= max_g;
    endcase
    res_nodata <= !any_g;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_f     <= 1'b0;
      out_g     <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      out_f     <= last_pipe[3] && live_pipe[3];
      out_g     <= out_f;
      res_valid <= out_g;
    end
  end

endmodule
