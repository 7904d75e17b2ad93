module sdram_ctrl_miter #(
  parameter int INIT_CYCLES = 20000
) (
  input logic        clk,
  input logic        rst,
  input logic        req,
  input logic        req_write,
  input logic [23:0] req_addr,
  input logic [8:0]  req_len,
  input logic [1:0]  req_id,
  input logic [15:0] wr_data,
  input logic        wr_mask,
  input logic        check_valid,
  input logic [15:0] check_data
);

  logic        accept_a, accept_b, wr_next_a, wr_next_b, ready_a, ready_b, cke_a, cke_b;
  logic [1:0]  wr_id_a, wr_id_b, ba_a, ba_b, dqm_a, dqm_b, rd_id_a, rd_id_b, capture_a, capture_b;
  logic [3:0]  cmd_a, cmd_b, cycle_a, cycle_b;
  logic [12:0] addr_a, addr_b;
  logic [15:0] dq_a, dq_b;
  logic        dq_oe_a, dq_oe_b, rd_tag_a, rd_tag_b, rd_check_a, rd_check_b, failed_a, failed_b;

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) original (
    .clk(clk), .rst(rst), .req(req), .req_write(req_write), .req_addr(req_addr), .req_len(req_len),
    .req_id(req_id), .accept(accept_a), .wr_next(wr_next_a), .wr_id(wr_id_a), .wr_data(wr_data),
    .wr_mask(wr_mask), .ready(ready_a), .phy_cke(cke_a), .phy_cmd(cmd_a), .phy_ba(ba_a), .phy_addr(addr_a),
    .phy_dqm(dqm_a), .phy_dq(dq_a), .phy_dq_oe(dq_oe_a), .phy_rd_tag(rd_tag_a), .phy_rd_id(rd_id_a),
    .phy_rd_check(rd_check_a), .phy_capture(capture_a), .check_valid(check_valid), .check_data(check_data),
    .capture_cycle(cycle_a), .calibration_failed(failed_a)
  );

  sdram_ctrl_mutant #(.INIT_CYCLES(INIT_CYCLES)) mutant (
    .clk(clk), .rst(rst), .req(req), .req_write(req_write), .req_addr(req_addr), .req_len(req_len),
    .req_id(req_id), .accept(accept_b), .wr_next(wr_next_b), .wr_id(wr_id_b), .wr_data(wr_data),
    .wr_mask(wr_mask), .ready(ready_b), .phy_cke(cke_b), .phy_cmd(cmd_b), .phy_ba(ba_b), .phy_addr(addr_b),
    .phy_dqm(dqm_b), .phy_dq(dq_b), .phy_dq_oe(dq_oe_b), .phy_rd_tag(rd_tag_b), .phy_rd_id(rd_id_b),
    .phy_rd_check(rd_check_b), .phy_capture(capture_b), .check_valid(check_valid), .check_data(check_data),
    .capture_cycle(cycle_b), .calibration_failed(failed_b)
  );

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // the outputs are registered, so they are compared from the first edge after the reset on
  always_comb begin
    if (first)
      assume (rst);
    else
      assert ({accept_a, wr_next_a, wr_id_a, ready_a, cke_a, cmd_a, ba_a, addr_a, dqm_a, dq_a, dq_oe_a, rd_tag_a,
               rd_id_a, rd_check_a, capture_a, cycle_a, failed_a} ==
              {accept_b, wr_next_b, wr_id_b, ready_b, cke_b, cmd_b, ba_b, addr_b, dqm_b, dq_b, dq_oe_b, rd_tag_b,
               rd_id_b, rd_check_b, capture_b, cycle_b, failed_b});
  end

endmodule
