module engine_divider #(
  parameter int NUM_BITS = 16,
  parameter int DIV_BITS = 20,
  parameter int QUO_BITS = 17
) (
  input  logic                clk,
  input  logic [NUM_BITS-1:0] dividend,
  input  logic [DIV_BITS-1:0] divisor,
  output logic [QUO_BITS-1:0] quotient
);

  // one quotient bit per stage, msb first
  for (genvar i = 0; i < QUO_BITS; i++) begin : g_stage
    logic [DIV_BITS-1:0] rem_in;
    logic [DIV_BITS-1:0] div_in;
    logic [QUO_BITS-1:0] quo_in, quo_q;
    logic [DIV_BITS:0]   shifted;
    logic [DIV_BITS+1:0] trial;
    logic                fits;

    if (i == 0) begin : g_first
      assign rem_in = DIV_BITS'(dividend);
      assign div_in = divisor;
      assign quo_in = '0;
    end else begin : g_next
      assign rem_in = g_stage[i-1].g_carry.rem_q;
      assign div_in = g_stage[i-1].g_carry.div_q;
      assign quo_in = g_stage[i-1].quo_q;
    end

    assign shifted = {rem_in, 1'b0};
    assign trial   = {1'b0, shifted} - {2'b00, div_in};
    assign fits    = !trial[DIV_BITS+1];

    always_ff @(posedge clk)
      quo_q <= quo_in | (QUO_BITS'(fits) << (QUO_BITS - 1 - i));

    if (i < QUO_BITS - 1) begin : g_carry
      logic [DIV_BITS-1:0] rem_q;
      logic [DIV_BITS-1:0] div_q;

      // a remainder never exceeds its shifted value, so the early stages keep only the bits
      // that the dividend can reach
      localparam int LIVE_BITS = (NUM_BITS + 1 + i < DIV_BITS) ? NUM_BITS + 1 + i : DIV_BITS;
      localparam logic [DIV_BITS-1:0] LIVE = {DIV_BITS{1'b1}} >> (DIV_BITS - LIVE_BITS);

      // Written as and-or rather than a select, so that no bit whose shifted value is the
      // constant 0 becomes a flop with a local reset from the trial sign. Those flops need a
      // slice of their own, and the placer scattered them across the die.
      always_ff @(posedge clk) begin
        rem_q <= LIVE & (({DIV_BITS{fits}} & trial[DIV_BITS-1:0]) | ({DIV_BITS{!fits}} & shifted[DIV_BITS-1:0]));
        div_q <= div_in;
      end
    end else begin : g_last
      logic unused_tail;
      assign unused_tail = ^{shifted[DIV_BITS], trial[DIV_BITS:0]};
    end
  end

  assign quotient = g_stage[QUO_BITS-1].quo_q;

endmodule
