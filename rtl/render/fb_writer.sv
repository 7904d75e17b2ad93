module fb_writer #(
  parameter int ENGINES   = 8,
  parameter int ADDR_BITS = 11,
  parameter int MARGIN    = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   discard,
  input  logic [ENGINES-1:0]     res_valid,
  input  logic [8*ENGINES-1:0]   res_pixel,
  input  logic [ENGINES-1:0]     res_nodata,
  input  logic                   group_issue,
  input  logic                   mark_start,
  input  logic                   mark_end,
  input  logic [1:0]             pane,
  input  logic                   map_bank,
  input  logic                   map_enable,
  output logic                   map_claim,
  output logic                   map_read,
  output logic [8:0]             map_addr,
  input  logic [3*8-1:0]         map_data,
  output logic                   credit,
  output logic                   idle,
  output logic                   fb_wr_en,
  output logic [17:0]            fb_wr_data,
  input  logic                   fb_wr_full,
  input  logic [ADDR_BITS:0]     fb_wr_used
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int COUNT_BITS  = ADDR_BITS + 2;
  localparam logic [COUNT_BITS-1:0] CREDIT_LIMIT = COUNT_BITS'((1 << ADDR_BITS) - 2 - MARGIN);

  // engine results and the issue pulse come from across the device, so they are registered first
  logic [ENGINES-1:0]   result_valid;
  logic [8*ENGINES-1:0] result_pixel;
  logic [ENGINES-1:0]   result_nodata;
  logic                 issued;
  logic [ADDR_BITS:0]   used;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
      issued       <= 1'b0;
      used         <= '0;
    end else begin
      result_valid <= res_valid;
      issued       <= group_issue;
      used         <= fb_wr_used;
    end
  end

  always_ff @(posedge clk) begin
    result_pixel  <= res_pixel;
    result_nodata <= res_nodata;
  end

  // results arrive group by group in issue order
  logic [ENGINE_BITS-1:0] engine;
  logic [1:0]             ray;
  logic                   take;
  logic                   take_odd;
  logic [7:0]             pixel;
  logic                   nodata;
  logic [7:0]             even_pixel;

  // gray map lookup, four stages behind the selection
  logic [1:0] lookup_plane;
  logic       lookup_bank;
  logic       lookup_enable;
  logic       lookup_take, lookup_odd, lookup_nodata;
  logic       read_take, read_odd, read_nodata;
  logic [7:0] read_value;
  logic       data_take, data_odd, data_nodata;
  logic [7:0] data_value;
  logic [7:0] map_value;
  logic       mapped_take, mapped_odd;
  logic [7:0] mapped_pixel;

  // port B of the running plane's block is read in the next cycle
  assign map_claim = take && lookup_enable;

  assign map_value = lookup_plane == 2'd2 ? map_data[23:16]
                   : lookup_plane == 2'd1 ? map_data[15:8] : map_data[7:0];

  always_ff @(posedge clk) begin
    map_addr      <= {lookup_bank, pixel};
    lookup_nodata <= nodata;
    read_value    <= map_addr[7:0];
    read_nodata   <= lookup_nodata;
    data_value    <= read_value;
    data_nodata   <= read_nodata;
    mapped_pixel  <= data_nodata ? 8'd0 : lookup_enable ? map_value : data_value;
  end

  // output word
  logic        out_valid;
  logic [17:0] out_data;
  logic        out_pair;
  logic        pair_done;

  assign pair_done = mapped_take && mapped_odd;

  // pending marker
  logic        marker_pending;
  logic [17:0] marker_word;
  logic        marker_push;

  assign marker_push = marker_pending && !pair_done && !out_valid && !fb_wr_full;

  // words reserved by issued groups and not yet pushed
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] in_flight_step;
  logic [COUNT_BITS-1:0] in_flight_seen;
  logic [COUNT_BITS-1:0] reserved;
  logic                  written;

  assign written = out_valid && out_pair;

  always_comb
    case ({issued, written})
      2'b10:   in_flight_step = COUNT_BITS'(2);
      2'b11:   in_flight_step = COUNT_BITS'(1);
      2'b01:   in_flight_step = '1;
      default: in_flight_step = '0;
    endcase

  always_ff @(posedge clk) begin
    if (rst) begin
      engine         <= '0;
      ray            <= '0;
      take           <= 1'b0;
      take_odd       <= 1'b0;
      pixel          <= '0;
      nodata         <= 1'b0;
      lookup_plane   <= '0;
      lookup_enable  <= 1'b0;
      lookup_bank    <= 1'b0;
      map_read       <= 1'b0;
      lookup_take    <= 1'b0;
      lookup_odd     <= 1'b0;
      read_take      <= 1'b0;
      read_odd       <= 1'b0;
      data_take      <= 1'b0;
      data_odd       <= 1'b0;
      mapped_take    <= 1'b0;
      mapped_odd     <= 1'b0;
      even_pixel     <= '0;
      out_valid      <= 1'b0;
      out_data       <= '0;
      out_pair       <= 1'b0;
      marker_pending <= 1'b0;
      marker_word    <= '0;
      in_flight      <= '0;
      in_flight_seen <= '0;
      reserved       <= '0;
      credit         <= 1'b0;
      idle           <= 1'b1;
    end else begin
      // expected engine
      take     <= result_valid[engine];
      take_odd <= ray[0];
      pixel    <= result_pixel[8*engine +: 8];
      nodata   <= result_nodata[engine];

      // map bank and enable of the plane, fixed until its end marker
      if (mark_start) begin
        lookup_plane  <= pane;
        lookup_enable <= map_enable;
        lookup_bank   <= map_bank;
      end

      map_read    <= map_claim;
      lookup_take <= take;
      lookup_odd  <= take_odd;
      read_take   <= lookup_take;
      read_odd    <= lookup_odd;
      data_take   <= read_take;
      data_odd    <= read_odd;
      mapped_take <= data_take;
      mapped_odd  <= data_odd;

      // every plane starts on engine 0, also after an aborted plane or an odd group count
      if (mark_start) begin
        engine <= '0;
        ray    <= '0;
      end else if (result_valid[engine]) begin
        ray <= ray + 1'b1;
        if (ray == 2'd3)
          engine <= (engine == ENGINE_BITS'(ENGINES - 1)) ? '0 : engine + 1'b1;
      end
      if (mapped_take && !mapped_odd)
        even_pixel <= mapped_pixel;

      out_valid <= pair_done || marker_push;
      out_pair  <= pair_done;
      if (pair_done)
        out_data <= {2'd0, mapped_pixel, even_pixel};
      else
        out_data <= marker_word;

      if (mark_start || mark_end) begin
        marker_pending <= 1'b1;
        marker_word    <= {mark_end ? 2'd2 : 2'd1, 14'd0, pane};
      end else if (marker_push || discard) begin
        marker_pending <= 1'b0;
      end

      in_flight <= in_flight + in_flight_step;

      // The fill and in_flight are summed as they stood in one cycle, so a word is never
      // counted twice or missed. Credit is three cycles behind them, which MARGIN covers.
      in_flight_seen <= in_flight;
      reserved       <= {1'b0, used} + in_flight_seen;
      credit         <= reserved <= CREDIT_LIMIT;

      // the pulses clear idle at once, so the scheduler waits a fixed two cycles after a marker
      idle <= in_flight == '0 && !marker_pending && !out_valid && !mark_start && !mark_end
           && !group_issue && !issued;
    end
  end

  assign fb_wr_en   = out_valid && !discard;
  assign fb_wr_data = out_data;

endmodule
