module engine_interp (
  input  logic        clk,
  input  logic [63:0] bank_data,
  input  logic [2:0]  odd,
  input  logic [8:0]  fu, fv,
  input  logic [7:0]  fw,
  output logic [15:0] sample
);

  // neighbour n[a][b][c] sits at index a + 2b + 4c

  // bank data comes from EBR columns away from the engine, so it is registered before the crossbar
  logic [63:0] data_0;
  logic [2:0]  odd_0;
  logic [8:0]  fu_0, fv_0;
  logic [7:0]  fw_0;

  always_ff @(posedge clk) begin
    data_0 <= bank_data;
    odd_0  <= odd;
    fu_0   <= fu;
    fv_0   <= fv;
    fw_0   <= fw;
  end

  // crossbar
  logic [7:0][7:0] near;
  logic [8:0]      fu_1, fv_1;
  logic [7:0]      fw_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      near[i] <= data_0[8 * (i ^ int'(odd_0)) +: 8];
    fu_1 <= fu_0;
    fv_1 <= fv_0;
    fw_1 <= fw_0;
  end

  // lerp along w
  logic [3:0][8:0]  diff_w;
  logic [3:0][7:0]  low_2, low_3;
  logic [3:0][16:0] prod_w;
  logic [3:0][15:0] line;
  logic [8:0]       fu_2, fv_2, fu_3, fv_3, fu_4, fv_4;
  logic [7:0]       fw_2;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      diff_w[j] <= {1'b0, near[j+4]} - {1'b0, near[j]};
      low_2[j]  <= near[j];
    end
    fw_2 <= fw_1;
    fu_2 <= fu_1;
    fv_2 <= fv_1;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      prod_w[j] <= 17'($signed(diff_w[j]) * $signed({1'b0, fw_2}));
      low_3[j]  <= low_2[j];
    end
    fu_3 <= fu_2;
    fv_3 <= fv_2;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      line[j] <= 16'({low_3[j], 8'h00} + prod_w[j]);
    fu_4 <= fu_3;
    fv_4 <= fv_3;
  end

  // lerp along v, with a 9-bit weight
  logic [1:0][16:0] diff_v;
  logic [1:0][15:0] line_5, line_6;
  logic [1:0][26:0] prod_v;
  logic [1:0][15:0] plane;
  logic [8:0]       fu_5, fu_6, fu_7, fv_5;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      diff_v[a] <= {1'b0, line[a+2]} - {1'b0, line[a]};
      line_5[a] <= line[a];
    end
    fu_5 <= fu_4;
    fv_5 <= fv_4;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      prod_v[a] <= 27'($signed(diff_v[a]) * $signed({1'b0, fv_5}));
      line_6[a] <= line_5[a];
    end
    fu_6 <= fu_5;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++)
      plane[a] <= 16'($signed({1'b0, line_6[a]}) + ($signed(prod_v[a]) >>> 9));
    fu_7 <= fu_6;
  end

  // lerp along u, with a 9-bit weight
  logic [16:0] diff_u;
  logic [15:0] plane_8, plane_9;
  logic [26:0] prod_u;
  logic [8:0]  fu_8;

  always_ff @(posedge clk) begin
    diff_u  <= {1'b0, plane[1]} - {1'b0, plane[0]};
    plane_8 <= plane[0];
    fu_8    <= fu_7;
  end

  always_ff @(posedge clk) begin
    prod_u  <= 27'($signed(diff_u) * $signed({1'b0, fu_8}));
    plane_9 <= plane_8;
  end

  always_ff @(posedge clk)
    sample <= 16'($signed({1'b0, plane_9}) + ($signed(prod_u) >>> 9));

endmodule
