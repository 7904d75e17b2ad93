`timescale 1ns / 1ps

module tb_engine_arith #(
  parameter int COUNT = 20000,
  parameter int SEED  = 7
);

  localparam int DIV_LAT = 17;
  localparam int SQRT_LAT = 19;
  localparam int INTERP_LAT = 11;
  localparam int DEPTH = 32;

  logic clk = 1'b0;

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic fail(input string text);
    if (failed < 20)
      $display("FAIL %s", text);
    failed++;
  endtask

  logic [31:0] noise = 32'(SEED) ^ 32'h2545f491;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // divider: q = (k << 17) / z whenever k < z
  logic [15:0] dividend;
  logic [19:0] divisor;
  logic [16:0] quotient;

  engine_divider #(.NUM_BITS(16), .DIV_BITS(20), .QUO_BITS(17)) divider (
    .clk (clk), .dividend (dividend), .divisor (divisor), .quotient (quotient)
  );

  // square root of a 38-bit radicand
  logic [37:0] radicand;
  logic [18:0] root;

  engine_sqrt #(.ROOT_BITS(19)) sqrt (.clk (clk), .radicand (radicand), .root (root));

  // interpolator with the crossbar
  logic [63:0] bank_data;
  logic [2:0]  odd;
  logic [8:0]  fu, fv;
  logic [7:0]  fw;
  logic [15:0] sample;

  engine_interp interp (
    .clk (clk), .bank_data (bank_data), .odd (odd), .fu (fu), .fv (fv), .fw (fw), .sample (sample)
  );

  function automatic longint floor_shift(input longint value, input int bits);
    longint unit;
    unit = longint'(1) << bits;
    return value >= 0 ? value / unit : -((-value + unit - 1) / unit);
  endfunction

  function automatic longint trilinear(input logic [63:0] banks, input logic [2:0] parity,
                                       input longint u, input longint v, input longint w);
    longint along_w [4];
    longint along_v [2];
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++) begin
        longint low, high;
        low  = longint'(banks[8 * ((a ^ int'(parity[0])) + 2 * (b ^ int'(parity[1])) + 4 * int'(parity[2])) +: 8]);
        high = longint'(banks[8 * ((a ^ int'(parity[0])) + 2 * (b ^ int'(parity[1])) + 4 * (1 ^ int'(parity[2]))) +: 8]);
        along_w[a + 2 * b] = low * 256 + (high - low) * w;
      end
    for (int a = 0; a < 2; a++)
      along_v[a] = along_w[a] + floor_shift((along_w[a + 2] - along_w[a]) * v, 9);
    return along_v[0] + floor_shift((along_v[1] - along_v[0]) * u, 9);
  endfunction

  function automatic longint isqrt(input longint value);
    longint low, high, middle;
    low = 0;
    high = 1 << 19;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle <= value)
        low = middle;
      else
        high = middle;
    end
    return low;
  endfunction

  longint want_quotient [DEPTH];
  longint want_root [DEPTH];
  longint want_sample [DEPTH];
  logic   check_quotient [DEPTH];

  initial begin
    dividend  = '0;
    divisor   = 20'd1;
    radicand  = '0;
    bank_data = '0;
    odd       = '0;
    {fu, fv, fw} = '0;
    for (int i = 0; i < DEPTH; i++) begin
      check_quotient[i] = 1'b0;
      want_root[i] = 0;
      want_sample[i] = 0;
    end

    for (int n = 0; n < COUNT + DEPTH; n++) begin
      @(negedge clk);

      if (n >= DIV_LAT && n - DIV_LAT < COUNT && check_quotient[(n - DIV_LAT) % DEPTH]) begin
        if (longint'(quotient) == want_quotient[(n - DIV_LAT) % DEPTH])
          passed++;
        else
          fail($sformatf("divide %0d: expected %0d got %0d", n - DIV_LAT, want_quotient[(n - DIV_LAT) % DEPTH],
                         quotient));
      end
      if (n >= SQRT_LAT && n - SQRT_LAT < COUNT) begin
        if (longint'(root) == want_root[(n - SQRT_LAT) % DEPTH])
          passed++;
        else
          fail($sformatf("root %0d: expected %0d got %0d", n - SQRT_LAT, want_root[(n - SQRT_LAT) % DEPTH], root));
      end
      if (n >= INTERP_LAT && n - INTERP_LAT < COUNT) begin
        if (longint'(sample) == want_sample[(n - INTERP_LAT) % DEPTH])
          passed++;
        else
          fail($sformatf("interpolate %0d: expected %0d got %0d", n - INTERP_LAT,
                         want_sample[(n - INTERP_LAT) % DEPTH], sample));
      end

      if (n < COUNT) begin
        logic [31:0] a, b, c;
        noise = shuffle(noise);
        a = noise;
        noise = shuffle(noise);
        b = noise;
        noise = shuffle(noise);
        c = noise;

        // edges first, then random operands with k < z
        case (n)
          0: begin dividend = 16'hffff; divisor = 20'hfffff; end
          1: begin dividend = 16'd0; divisor = 20'd1; end
          2: begin dividend = 16'd1; divisor = 20'd2; end
          3: begin dividend = 16'hffff; divisor = 20'h10000; end
          default: begin
            divisor = (a[0] ? 20'(a[31:12]) : 20'(a[31:20])) | 20'd1;
            dividend = 16'(b[31:16] % (32'(divisor) > 32'hffff ? 32'h10000 : 32'(divisor)));
          end
        endcase
        check_quotient[n % DEPTH] = 32'(dividend) < 32'(divisor);
        want_quotient[n % DEPTH] = (longint'(dividend) << 17) / longint'(divisor);

        case (n)
          0: radicand = '0;
          1: radicand = '1;
          2: radicand = 38'(64'd274877906943 - 64'd1);
          3: radicand = 38'(longint'(524287) * 524287);
          4: radicand = 38'(longint'(524287) * 524287 - 1);
          default: radicand = b[0] ? {6'(a), c} : 38'(longint'(c[18:0]) * longint'(c[18:0]) - longint'(b[1]));
        endcase
        want_root[n % DEPTH] = isqrt(longint'(radicand));

        bank_data = {a, b};
        odd = c[2:0];
        fu = {c[15:8], b[2]};
        fv = {c[23:16], b[3]};
        fw = c[31:24];
        if (n < 8) begin
          bank_data = n[0] ? '1 : '0;
          fu = n[1] ? 9'h1ff : 9'h000;
          fv = n[2] ? 9'h1ff : 9'h000;
          fw = 8'hff;
        end
        want_sample[n % DEPTH] = trilinear(bank_data, odd, longint'(fu), longint'(fv), longint'(fw));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "arithmetic bench failed");
    $finish;
  end

endmodule
