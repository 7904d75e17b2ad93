module qspi_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out_next,
  output logic        io_oe,
  output logic [15:2] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] WRITE_COMMAND = 8'h02;
  localparam logic [7:0] READ_COMMAND  = 8'h0B;

  // pin synchronisers, chip select inverted so that reset reads as deselected
  logic       selected;
  logic       sclk_seen;
  logic [3:0] io_seen;

  cdc_sync #(.WIDTH(6)) pin_sync (
    .clk(clk), .rst(rst), .d({!cs_n, sclk, io_in}), .q({selected, sclk_seen, io_seen})
  );

  // the io sample is taken one stage behind sclk, so that it falls within one clk period
  // either side of the sclk rise rather than up to two periods after it
  logic       sclk_before;
  logic [3:0] io_before;
  logic       rise;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sclk_before <= 1'b0;
      io_before   <= '0;
    end else begin
      sclk_before <= sclk_seen;
      io_before   <= io_seen;
    end
  end

  assign rise = selected && sclk_seen && !sclk_before;

  // frame
  logic [4:0]  count;
  logic [27:0] shift_in;
  logic [31:0] shift_out;
  logic [7:0]  command;
  logic [31:0] word_in;

  assign word_in = {shift_in, io_before};


  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count     <= '0;
      shift_in  <= '0;
      shift_out <= '0;
      command   <= '0;
      io_oe     <= 1'b0;
      reg_addr  <= '0;
      reg_write <= 1'b0;
      reg_wdata <= '0;
    end else begin
      reg_write <= 1'b0;
      if (!selected) begin
        count <= '0;
        io_oe <= 1'b0;
      end else if (rise) begin
        shift_in <= word_in[27:0];
        if (count != 5'd31)
          count <= count + 1'b1;

        case (count)
          5'd1:  command  <= word_in[7:0];
          5'd5:  reg_addr <= word_in[15:2];
          5'd13:
            if (command == WRITE_COMMAND) begin
              reg_write <= 1'b1;
              reg_wdata <= word_in;
            end
          default: ;
        endcase

        // read data leaves after the rise that ends each nibble, the first after the second dummy
        if (command == READ_COMMAND) begin
          if (count == 5'd7) begin
            shift_out <= reg_rdata;
            io_oe     <= 1'b1;
          end else if (count > 5'd7 && count < 5'd15)
            shift_out <= {shift_out[27:0], 4'h0};
        end
      end else if (command == READ_COMMAND && count == 5'd7 && !sclk_seen && sclk_before) begin
        // IO is turned around at the falling edge before rise 8, well ahead of the first nibble,
        // so the enable's route never sets the read setup
        io_oe <= 1'b1;
      end
    end
  end

  // the nibble that the pin's output register takes at this edge
  always_comb begin
    io_out_next = shift_out[31:28];
    if (selected && rise && command == READ_COMMAND) begin
      if (count == 5'd7)
        io_out_next = reg_rdata[31:28];
      else if (count > 5'd7 && count < 5'd15)
        io_out_next = shift_out[27:24];
    end
  end

endmodule
