module video_unit #(
  parameter int PANE      = 384,
  parameter int H_ACTIVE  = 1280,
  parameter int H_FRONT   = 110,
  parameter int H_SYNC    = 40,
  parameter int H_BACK    = 220,
  parameter int V_ACTIVE  = 720,
  parameter int V_FRONT   = 5,
  parameter int V_SYNC    = 5,
  parameter int V_BACK    = 20,
  parameter int PANE_X0   = 32,
  parameter int PANE_X1   = 448,
  parameter int PANE_X2   = 864,
  parameter int PANE_Y    = 168,
  parameter int WORD_BITS = $clog2(3 * PANE / 2)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 bg_valid,
  input  logic [25:0]          bg_data,
  output logic                 line_open,
  output logic                 line_first,
  output logic                 line_close,
  output logic [WORD_BITS-1:0] line_word,
  input  logic [15:0]          line_data,
  input  logic                 line_ready,
  input  logic [2:0]           line_present,
  input  logic                 line_underrun,
  output logic [23:0]          rgb,
  output logic                 hs,
  output logic                 vs,
  output logic                 de,
  output logic                 frame_start,
  output logic                 underrun_pulse,
  output logic [31:0]          frames,
  output logic [31:0]          underruns
);

  localparam int H_TOTAL  = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int V_TOTAL  = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int H_BITS   = $clog2(H_TOTAL);
  localparam int V_BITS   = $clog2(V_TOTAL);
  localparam int HS_START = H_ACTIVE + H_FRONT;
  localparam int VS_START = V_ACTIVE + V_FRONT - 1;

  localparam int RAMP_WHOLE = 256 / H_ACTIVE;
  localparam int RAMP_PART  = 256 % H_ACTIVE;
  localparam int BAND_WHOLE = 24 / V_ACTIVE;
  localparam int BAND_PART  = 24 % V_ACTIVE;

  localparam logic [1:0] PATTERN_BARS = 2'd1;
  localparam logic [1:0] PATTERN_RAMP = 2'd2;

  // raster counters
  logic [H_BITS-1:0] h;
  logic [V_BITS-1:0] v;
  logic [V_BITS-1:0] v_next;

  assign v_next = v == V_BITS'(V_TOTAL - 1) ? '0 : v + 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      h <= '0;
      v <= '0;
    end else if (h == H_BITS'(H_TOTAL - 1)) begin
      h <= '0;
      v <= v_next;
    end else begin
      h <= h + 1'b1;
    end
  end

  // sync and pane decode
  logic             active;
  logic             hsync;
  logic             vsync;
  logic             pane_row;
  logic             next_pane_row;
  logic [1:0]       pane;
  logic             in_pane;
  logic [H_BITS-1:0] column;

  assign active = h < H_BITS'(H_ACTIVE) && v < V_BITS'(V_ACTIVE);
  assign hsync  = h >= H_BITS'(HS_START) && h < H_BITS'(HS_START + H_SYNC);

  // vsync edges line up with the hsync leading edge, as for progressive formats
  assign vsync = (v == V_BITS'(VS_START) && h >= H_BITS'(HS_START))
              || (v > V_BITS'(VS_START) && v < V_BITS'(VS_START + V_SYNC))
              || (v == V_BITS'(VS_START + V_SYNC) && h < H_BITS'(HS_START));

  assign pane_row      = v >= V_BITS'(PANE_Y) && v < V_BITS'(PANE_Y + PANE);
  assign next_pane_row = v_next >= V_BITS'(PANE_Y) && v_next < V_BITS'(PANE_Y + PANE);

  always_comb begin
    in_pane = pane_row;
    pane    = 2'd0;
    column  = h - H_BITS'(PANE_X0);
    if (h >= H_BITS'(PANE_X0) && h < H_BITS'(PANE_X0 + PANE)) begin
      pane   = 2'd0;
      column = h - H_BITS'(PANE_X0);
    end else if (h >= H_BITS'(PANE_X1) && h < H_BITS'(PANE_X1 + PANE)) begin
      pane   = 2'd1;
      column = h - H_BITS'(PANE_X1);
    end else if (h >= H_BITS'(PANE_X2) && h < H_BITS'(PANE_X2 + PANE)) begin
      pane   = 2'd2;
      column = h - H_BITS'(PANE_X2);
    end else begin
      in_pane = 1'b0;
    end
  end

  // pane offset in the line, a select rather than a product so that no multiplier is spent
  logic [WORD_BITS-1:0] pane_base;

  always_comb
    case (pane)
      2'd1:    pane_base = WORD_BITS'(PANE / 2);
      2'd2:    pane_base = WORD_BITS'(PANE);
      default: pane_base = '0;
    endcase

  // line requests and read address
  logic de_1, hs_1, vs_1, odd_1, show_1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      line_open   <= 1'b0;
      line_first  <= 1'b0;
      line_close  <= 1'b0;
      line_word   <= '0;
      frame_start <= 1'b0;
      de_1        <= 1'b0;
      hs_1        <= 1'b0;
      vs_1        <= 1'b0;
      odd_1       <= 1'b0;
      show_1      <= 1'b0;
    end else begin
      line_open   <= h == H_BITS'(HS_START) && next_pane_row;
      line_first  <= v_next == V_BITS'(PANE_Y);
      line_close  <= h == H_BITS'(H_ACTIVE) && pane_row;
      line_word   <= pane_base + WORD_BITS'(column >> 1);
      frame_start <= h == 0 && v == 0;
      de_1        <= active;
      hs_1        <= hsync;
      vs_1        <= vsync;
      odd_1       <= column[0];
      show_1      <= in_pane && line_ready && line_present[pane];
    end
  end

  // wait for the line buffer read
  logic [1:0] de_d, hs_d, vs_d, odd_d, show_d;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      de_d   <= '0;
      hs_d   <= '0;
      vs_d   <= '0;
      odd_d  <= '0;
      show_d <= '0;
    end else begin
      de_d   <= {de_d[0], de_1};
      hs_d   <= {hs_d[0], hs_1};
      vs_d   <= {vs_d[0], vs_1};
      odd_d  <= {odd_d[0], odd_1};
      show_d <= {show_d[0], show_1};
    end
  end

  // background and test pattern, applied at frame start
  logic [25:0] background;
  logic [25:0] background_next;
  logic [1:0]  pattern;

  assign pattern = background[25:24];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      background      <= '0;
      background_next <= '0;
    end else begin
      if (bg_valid)
        background_next <= bg_data;
      if (h == 0 && v == 0)
        background <= bg_valid ? bg_data : background_next;
    end
  end

  // pattern coordinates, stepped at the output stage
  logic [7:0]             ramp;
  logic [H_BITS-1:0]      ramp_error;
  logic [4:0]             band;
  logic [V_BITS-1:0]      band_error;
  logic [H_BITS:0]        ramp_sum;
  logic [V_BITS:0]        band_sum;

  // ramp = floor(256 x / H_ACTIVE) and band = floor(24 y / V_ACTIVE), kept as quotient and remainder
  assign ramp_sum = {1'b0, ramp_error} + (H_BITS + 1)'(RAMP_PART);
  assign band_sum = {1'b0, band_error} + (V_BITS + 1)'(BAND_PART);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ramp       <= '0;
      ramp_error <= '0;
      band       <= '0;
      band_error <= '0;
    end else begin
      if (!de_d[1]) begin
        ramp       <= '0;
        ramp_error <= '0;
      end else if (ramp_sum >= (H_BITS + 1)'(H_ACTIVE)) begin
        ramp       <= ramp + 8'(RAMP_WHOLE + 1);
        ramp_error <= H_BITS'(ramp_sum - (H_BITS + 1)'(H_ACTIVE));
      end else begin
        ramp       <= ramp + 8'(RAMP_WHOLE);
        ramp_error <= H_BITS'(ramp_sum);
      end

      if (h == 0 && v == 0) begin
        band       <= '0;
        band_error <= '0;
      end else if (de && !de_d[1]) begin
        if (band_sum >= (V_BITS + 1)'(V_ACTIVE)) begin
          band       <= band + 5'(BAND_WHOLE + 1);
          band_error <= V_BITS'(band_sum - (V_BITS + 1)'(V_ACTIVE));
        end else begin
          band       <= band + 5'(BAND_WHOLE);
          band_error <= V_BITS'(band_sum);
        end
      end
    end
  end

  logic [23:0] pattern_rgb;
  logic [2:0]  bar;

  assign bar = ramp[7:5];

  assign pattern_rgb = pattern == PATTERN_BARS ? {{8{!bar[1]}}, {8{!bar[2]}}, {8{!bar[0]}}}
                     : pattern == PATTERN_RAMP ? {ramp, ramp, ramp}
                     : 24'h80_0000 >> band;

  // output registers
  logic [7:0] gray;

  assign gray = odd_d[1] ? line_data[15:8] : line_data[7:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rgb <= '0;
      hs  <= 1'b0;
      vs  <= 1'b0;
      de  <= 1'b0;
    end else begin
      hs <= hs_d[1];
      vs <= vs_d[1];
      de <= de_d[1];
      if (!de_d[1])
        rgb <= '0;
      else if (pattern != 2'd0)
        rgb <= pattern_rgb;
      else if (show_d[1])
        rgb <= {gray, gray, gray};
      else
        rgb <= background[23:0];
    end
  end

  // counters
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frames         <= '0;
      underruns      <= '0;
      underrun_pulse <= 1'b0;
    end else begin
      underrun_pulse <= line_underrun;
      if (h == 0 && v == 0)
        frames <= frames + 1;
      if (line_underrun)
        underruns <= underruns + 1;
    end
  end

endmodule
