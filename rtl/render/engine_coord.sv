module engine_coord #(
  parameter int BEAMS   = 24,
  parameter int SAMPLES = 112
) (
  input  logic               clk,
  input  logic [15:0]        k_scale,
  input  logic [18:0]        r0,
  input  logic [20:0]        z_min,
  input  logic signed [17:0] x18,
  input  logic signed [17:0] y18,
  input  logic signed [20:0] z,
  input  logic [37:0]        radicand,
  input  logic               in_steps,
  output logic [8*13-1:0]    bank_addr,
  output logic [2:0]         odd,
  output logic [8:0]         fu,
  output logic [8:0]         fv,
  output logic [7:0]         fw,
  output logic               valid
);

  localparam int BH = BEAMS / 2;
  localparam int WH = SAMPLES / 2;
  localparam int BEAM_BITS = $clog2(BEAMS);
  localparam int SAMPLE_BITS = $clog2(SAMPLES);
  localparam int ROW_BITS = $clog2(BH * BH);
  localparam logic signed [21:0] CENTRE = 22'((BEAMS - 1) * 128);
  localparam logic signed [21:0] BEAM_LIMIT = 22'((BEAMS - 1) * 256);
  localparam logic signed [19:0] SAMPLE_LIMIT = 20'((SAMPLES - 1) * 256);
  localparam logic [12:0] ROW_STEP = 13'(BH * WH);
  localparam logic [12:0] COLUMN_STEP = 13'(WH);
  localparam int DIV_LAT = 17;

  function automatic logic [12:0] times(input logic [12:0] value, input int factor);
    logic [12:0] sum;
    sum = '0;
    for (int i = 0; i < 13; i++)
      if (factor[i])
        sum = sum + (value << i);
    return sum;
  endfunction

  // divider set-up, z tests
  logic [20:0]        z_floor;
  logic [19:0]        divisor;
  logic               z_ok_1, k_ok_1, steps_ok_1;
  logic signed [17:0] x18_1, y18_1;

  always_ff @(posedge clk)
    z_floor <= (z_min == '0) ? 21'd1 : z_min;

  always_ff @(posedge clk) begin
    divisor    <= (z > 0) ? z[19:0] : 20'd1;
    z_ok_1     <= $signed({z[20], z}) >= $signed({1'b0, z_floor});
    k_ok_1     <= $signed({z[20], z}) > $signed({6'b0, k_scale});
    steps_ok_1 <= in_steps;
    x18_1      <= x18;
    y18_1      <= y18;
  end

  // q = (k << 17) / z, valid only while k < z
  logic [16:0] q;

  engine_divider #(.NUM_BITS(16), .DIV_BITS(20), .QUO_BITS(17)) divider (
    .clk      (clk),
    .dividend (k_scale),
    .divisor  (divisor),
    .quotient (q)
  );

  logic [18:0] root;

  engine_sqrt #(.ROOT_BITS(19)) sqrt (
    .clk      (clk),
    .radicand (radicand),
    .root     (root)
  );

  logic [35:0] xy_18;
  logic [2:0]  flags_19;

  engine_delay #(.WIDTH(36), .DEPTH(DIV_LAT)) xy_delay (
    .clk (clk), .rst (1'b0), .d ({x18_1, y18_1}), .q (xy_18)
  );

  engine_delay #(.WIDTH(3), .DEPTH(DIV_LAT + 1)) flag_delay (
    .clk (clk), .rst (1'b0), .d ({z_ok_1, k_ok_1, steps_ok_1}), .q (flags_19)
  );

  // products on the two multipliers
  logic signed [35:0] prod_x, prod_y;

  always_ff @(posedge clk) begin
    prod_x <= $signed(xy_18[35:18]) * $signed({1'b0, q});
    prod_y <= $signed(xy_18[17:0]) * $signed({1'b0, q});
  end

  // beam coordinates, q.8, and the 1/512 bits of u and v for the lerp weights
  logic signed [21:0] u_fx, v_fx;
  logic signed [19:0] w_fx;
  logic               u_half, v_half;
  logic [2:0]         flags_20;

  always_ff @(posedge clk) begin
    u_fx     <= 22'(prod_x >>> 14) + CENTRE;
    v_fx     <= 22'(prod_y >>> 14) + CENTRE;
    u_half   <= prod_x[13];
    v_half   <= prod_y[13];
    w_fx     <= $signed({1'b0, root}) - $signed({1'b0, r0});
    flags_20 <= flags_19;
  end

  // validity, row index
  logic                    valid_21;
  logic [ROW_BITS-1:0]     row_21;
  logic [SAMPLE_BITS-2:0]  wh_21;
  logic [2:0]              odd_21;
  logic [8:0]              fu_21, fv_21;
  logic [7:0]              fw_21;
  logic [BEAM_BITS-1:0]    u0, v0;
  logic [SAMPLE_BITS-1:0]  w0;

  assign u0 = u_fx[BEAM_BITS+7:8];
  assign v0 = v_fx[BEAM_BITS+7:8];
  assign w0 = w_fx[SAMPLE_BITS+7:8];

  always_ff @(posedge clk) begin
    valid_21 <= &flags_20
                && u_fx >= 0 && u_fx < BEAM_LIMIT
                && v_fx >= 0 && v_fx < BEAM_LIMIT
                && w_fx >= 0 && w_fx < SAMPLE_LIMIT;
    row_21   <= ROW_BITS'(times(13'(v0 >> 1), BH) + 13'(u0 >> 1));
    wh_21    <= w0[SAMPLE_BITS-1:1];
    odd_21   <= {w0[0], v0[0], u0[0]};
    fu_21    <= {u_fx[7:0], u_half};
    fv_21    <= {v_fx[7:0], v_half};
    fw_21    <= w_fx[7:0];
  end

  // bank base address
  logic [12:0] base_22;
  logic [2:0]  odd_22;
  logic [8:0]  fu_22, fv_22;
  logic [7:0]  fw_22;
  logic        valid_22;

  always_ff @(posedge clk) begin
    base_22  <= times(13'(row_21), WH) + 13'(wh_21);
    odd_22   <= odd_21;
    fu_22    <= fu_21;
    fv_22    <= fv_21;
    fw_22    <= fw_21;
    valid_22 <= valid_21;
  end

  // eight bank addresses; an odd corner moves the even-parity banks one step up that axis
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [12:0] offset;
      offset = 13'd0;
      if (odd_22[0] && !b[0]) offset = offset + COLUMN_STEP;
      if (odd_22[1] && !b[1]) offset = offset + ROW_STEP;
      if (odd_22[2] && !b[2]) offset = offset + 13'd1;
      bank_addr[13*b +: 13] <= base_22 + offset;
    end
    odd   <= odd_22;
    fu    <= fu_22;
    fv    <= fv_22;
    fw    <= fw_22;
    valid <= valid_22;
  end

endmodule
