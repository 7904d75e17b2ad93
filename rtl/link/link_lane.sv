module link_lane #(
  parameter int LANE_BYTES  = 32,
  parameter int ALIGN_IDLES = 8,
  parameter int LOSE_BYTES  = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  phase,
  input  logic        q0,
  input  logic        q1,
  output logic        aligned,
  output logic [1:0]  offset,
  output logic [15:0] losses,
  output logic [15:0] strays,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_first,
  output logic [7:0]  head_byte,
  output logic [3:0]  level
);

  localparam logic [7:0] IDLE  = 8'hB8;
  localparam logic [7:0] START = 8'h47;
  localparam int COUNT_BITS = $clog2(LANE_BYTES);
  localparam logic [COUNT_BITS-1:0] LAST_BYTE = COUNT_BITS'(LANE_BYTES - 1);

  logic [7:0] shift;
  logic [1:0] byte_phase;
  logic [3:0] idle_run;
  logic [2:0] bad_run;
  logic       in_packet;
  logic [COUNT_BITS-1:0] packet_count;
  logic       strobe;
  logic       push;

  // bit assembly, earlier bit in the higher place
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      shift <= '0;
    else
      shift <= {shift[5:0], q0, q1};
  end

  assign strobe = phase == byte_phase;

  // alignment and lane framing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      aligned      <= 1'b0;
      byte_phase   <= '0;
      idle_run     <= '0;
      bad_run      <= '0;
      in_packet    <= 1'b0;
      packet_count <= '0;
    end else if (!aligned) begin
      in_packet <= 1'b0;
      bad_run   <= '0;
      if (shift == IDLE) begin
        if (strobe && idle_run != 0) begin
          idle_run <= idle_run + 4'd1;
          if (idle_run == 4'(ALIGN_IDLES - 1))
            aligned <= 1'b1;
        end else begin
          byte_phase <= phase;
          idle_run   <= 4'd1;
        end
      end else if (strobe) begin
        idle_run <= '0;
      end
    end else if (strobe) begin
      if (in_packet) begin
        packet_count <= packet_count + 1'b1;
        if (packet_count == LAST_BYTE)
          in_packet <= 1'b0;
      end else if (shift == IDLE) begin
        bad_run <= '0;
      end else if (shift == START) begin
        bad_run      <= '0;
        in_packet    <= 1'b1;
        packet_count <= '0;
      end else if (bad_run == 3'(LOSE_BYTES - 1)) begin
        aligned  <= 1'b0;
        idle_run <= '0;
      end else begin
        bad_run <= bad_run + 3'd1;
      end
    end
  end

  assign push = aligned && strobe && in_packet;
  assign offset = byte_phase;

  // status counts, events registered ahead of the adders
  logic stray_byte;
  logic stray_seen;
  logic loss_seen;

  assign stray_byte = aligned && strobe && !in_packet && shift != IDLE && shift != START;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stray_seen <= 1'b0;
      loss_seen  <= 1'b0;
      strays     <= '0;
      losses     <= '0;
    end else begin
      stray_seen <= stray_byte;
      loss_seen  <= stray_byte && bad_run == 3'(LOSE_BYTES - 1);
      if (stray_seen && strays != '1)
        strays <= strays + 16'd1;
      if (loss_seen && losses != '1)
        losses <= losses + 16'd1;
    end
  end

  // deskew buffer
  logic [8:0] entry [8];
  logic [2:0] write_index;
  logic [2:0] read_index;

  always_ff @(posedge clk) begin
    if (push && level != 4'd8)
      entry[write_index] <= {packet_count == 0, shift};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
    end else begin
      if (push && level != 4'd8)
        write_index <= write_index + 3'd1;
      if (pop && head_valid)
        read_index <= read_index + 3'd1;
      level <= level + 4'(push && level != 4'd8) - 4'(pop && head_valid);
    end
  end

  assign head_valid = level != 0;
  assign head_first = entry[read_index][8];
  assign head_byte  = entry[read_index][7:0];

endmodule
