// m033 miter: the link FIFO's write side of slab_top, as designed and with a fault, under the same
// inputs on two free clocks, both resets asserted at the start. Every output of the region, and the
// write that the FIFO takes (write enable without full), must stay equal.
module link_fifo_write_miter (
  input logic        clk_link,
  input logic        clk_sdram,
  input logic        xrst_link_sdram,
  input logic        xrst_sdram_link,
  input logic        in_wr_en,
  input logic [17:0] in_wr_data,
  input logic        in_rd_en
);

  logic        wr_full_a, wr_full_b, en_a, en_b, full_a, full_b, empty_a, empty_b;
  logic [17:0] data_a, data_b;
  logic [12:0] used_a, used_b, rd_used_a, rd_used_b;

  link_fifo_write original (
    .clk_link(clk_link), .clk_sdram(clk_sdram), .xrst_link_sdram(xrst_link_sdram),
    .xrst_sdram_link(xrst_sdram_link), .in_wr_en(in_wr_en), .in_wr_data(in_wr_data), .in_rd_en(in_rd_en),
    .out_wr_full(wr_full_a), .out_fifo_wr_en(en_a), .out_fifo_wr_data(data_a), .out_fifo_full(full_a),
    .out_fifo_used(used_a), .out_rd_empty(empty_a), .out_rd_used(rd_used_a)
  );

  link_fifo_write_mutant mutant (
    .clk_link(clk_link), .clk_sdram(clk_sdram), .xrst_link_sdram(xrst_link_sdram),
    .xrst_sdram_link(xrst_sdram_link), .in_wr_en(in_wr_en), .in_wr_data(in_wr_data), .in_rd_en(in_rd_en),
    .out_wr_full(wr_full_b), .out_fifo_wr_en(en_b), .out_fifo_wr_data(data_b), .out_fifo_full(full_b),
    .out_fifo_used(used_b), .out_rd_empty(empty_b), .out_rd_used(rd_used_b)
  );

  // async_fifo writes its memory when wr_en is high and wr_full low, with wr_data
  logic take_a, take_b;
  assign take_a = en_a && !full_a;
  assign take_b = en_b && !full_b;

  logic first = 1'b1;

  always_ff @(posedge clk_link)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (xrst_link_sdram && xrst_sdram_link);
    assert ({wr_full_a, full_a, used_a, empty_a, rd_used_a, take_a} ==
            {wr_full_b, full_b, used_b, empty_b, rd_used_b, take_b});
    assert (!take_a || data_a == data_b);
  end

endmodule
