module qspi_port_miter (
  input logic        clk,
  input logic        rst,
  input logic        sclk,
  input logic        cs_n,
  input logic [3:0]  io_in,
  input logic [31:0] reg_rdata
);

  logic [3:0]  io_out_a, io_out_b;
  logic        io_oe_a, io_oe_b, reg_write_a, reg_write_b;
  logic [15:2] reg_addr_a, reg_addr_b;
  logic [31:0] reg_wdata_a, reg_wdata_b;

  qspi_port original (
    .clk(clk), .rst(rst), .sclk(sclk), .cs_n(cs_n), .io_in(io_in), .io_out_next(io_out_a), .io_oe(io_oe_a),
    .reg_addr(reg_addr_a), .reg_write(reg_write_a), .reg_wdata(reg_wdata_a), .reg_rdata(reg_rdata)
  );

  qspi_port_mutant mutant (
    .clk(clk), .rst(rst), .sclk(sclk), .cs_n(cs_n), .io_in(io_in), .io_out_next(io_out_b), .io_oe(io_oe_b),
    .reg_addr(reg_addr_b), .reg_write(reg_write_b), .reg_wdata(reg_wdata_b), .reg_rdata(reg_rdata)
  );

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (rst);
    assert ({io_out_a, io_oe_a, reg_addr_a, reg_write_a, reg_wdata_a} ==
            {io_out_b, io_oe_b, reg_addr_b, reg_write_b, reg_wdata_b});
  end

endmodule
