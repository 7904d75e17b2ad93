module volume_loader_miter #(
  parameter int BEAMS   = 24,
  parameter int SAMPLES = 112
) (
  input logic        clk,
  input logic        rst,
  input logic        start,
  input logic        abort,
  input logic [15:0] ld_rd_data,
  input logic        ld_rd_empty
);

  logic        done_a, done_b, rd_en_a, rd_en_b, we_a, we_b;
  logic [12:0] addr_a, addr_b;
  logic [1:0]  pair_a, pair_b;
  logic [15:0] data_a, data_b;

  volume_loader #(.BEAMS(BEAMS), .SAMPLES(SAMPLES)) original (
    .clk(clk), .rst(rst), .start(start), .abort(abort), .done(done_a), .ld_rd_en(rd_en_a),
    .ld_rd_data(ld_rd_data), .ld_rd_empty(ld_rd_empty), .load_we(we_a), .load_addr(addr_a),
    .load_pair(pair_a), .load_data(data_a)
  );

  volume_loader_mutant #(.BEAMS(BEAMS), .SAMPLES(SAMPLES)) mutant (
    .clk(clk), .rst(rst), .start(start), .abort(abort), .done(done_b), .ld_rd_en(rd_en_b),
    .ld_rd_data(ld_rd_data), .ld_rd_empty(ld_rd_empty), .load_we(we_b), .load_addr(addr_b),
    .load_pair(pair_b), .load_data(data_b)
  );

  logic [1:0] settle = 2'd0;

  always_ff @(posedge clk)
    if (settle != 2'd2)
      settle <= settle + 2'd1;

  // load_addr and load_pair have no reset and copy the state one edge late, so the reset is held
  // for two edges and the compare starts after them
  always_comb begin
    if (settle != 2'd2)
      assume (rst);
    else
      assert ({done_a, rd_en_a, we_a, addr_a, pair_a, data_a} == {done_b, rd_en_b, we_b, addr_b, pair_b, data_b});
  end

endmodule
