module link_rx #(
  parameter int BEAMS       = 24,
  parameter int SAMPLES     = 112,
  parameter int ALIGN_IDLES = 8,
  parameter int LOSE_BYTES  = 4,
  parameter int MIN_SPACING = 1_600_000
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         fence_sdram,
  input  logic [3:0]   lane_q0,
  input  logic [3:0]   lane_q1,
  output logic         fifo_wr_en,
  output logic [17:0]  fifo_wr_data,
  input  logic         fifo_wr_full,
  output logic         aligned,
  output logic [31:0]  beams_good,
  output logic [31:0]  crc_errors,
  output logic [31:0]  order_errors,
  output logic [31:0]  volumes_good,
  output logic [31:0]  volumes_discarded,
  output logic [31:0]  fifo_overflows,
  output logic [31:0]  spacing_refusals,
  output logic [3:0]   lane_aligned,
  output logic [7:0]   lane_offset,
  output logic [127:0] lane_counts
);

  localparam int PACKET_BYTES = 16 * ((8 + SAMPLES + 15) / 16);
  localparam int LANE_BYTES   = PACKET_BYTES / 4;
  localparam int INDEX_BITS   = $clog2(PACKET_BYTES);
  localparam int SKEW_LEVEL   = 6;
  localparam logic [15:0] LAST_BEAM = 16'(BEAMS * BEAMS - 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(PACKET_BYTES - 1);
  localparam logic [INDEX_BITS-1:0] SAMPLE_END = INDEX_BITS'(4 + SAMPLES);
  localparam logic [INDEX_BITS-1:0] CRC_END    = INDEX_BITS'(7 + SAMPLES);
  localparam int SPACING_BITS = $clog2(MIN_SPACING + 2) + 1;
  localparam logic [SPACING_BITS-1:0] SPACING_LOAD = SPACING_BITS'(MIN_SPACING - 2);

  localparam logic [1:0] TAG_PAIR  = 2'd0;
  localparam logic [1:0] TAG_START = 2'd1;
  localparam logic [1:0] TAG_END   = 2'd2;
  localparam logic [1:0] TAG_ABORT = 2'd3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // lanes
  logic [1:0] phase;
  logic [3:0] lane_pop;
  logic [3:0] lane_valid;
  logic [3:0] lane_first;
  logic [7:0] lane_byte [4];
  logic [3:0] lane_level [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      phase <= '0;
    else
      phase <= phase + 2'd1;
  end

  for (genvar l = 0; l < 4; l++) begin : lane
    link_lane #(
      .LANE_BYTES(LANE_BYTES), .ALIGN_IDLES(ALIGN_IDLES), .LOSE_BYTES(LOSE_BYTES)
    ) lane_rx (
      .clk(clk), .rst(rst), .phase(phase), .q0(lane_q0[l]), .q1(lane_q1[l]),
      .aligned(lane_aligned[l]), .offset(lane_offset[2*l +: 2]),
      .losses(lane_counts[32*l +: 16]), .strays(lane_counts[32*l+16 +: 16]),
      .pop(lane_pop[l]), .head_valid(lane_valid[l]),
      .head_first(lane_first[l]), .head_byte(lane_byte[l]), .level(lane_level[l])
    );
  end

  assign aligned = &lane_aligned;

  // deskew, byte n from lane n mod 4
  logic                  running;
  logic [INDEX_BITS-1:0] next_index;
  logic [1:0]            next_lane;
  logic                  all_first;
  logic                  take;
  logic                  byte_valid;
  logic [7:0]            byte_data;
  logic [INDEX_BITS-1:0] byte_index;

  assign next_lane = next_index[1:0];
  assign all_first = aligned && (&lane_valid) && (&lane_first);
  assign take      = running && lane_valid[next_lane];

  always_comb begin
    lane_pop = '0;
    if (running) begin
      lane_pop[next_lane] = lane_valid[next_lane];
    end else if (!all_first) begin
      // a lane 4 byte times late finds the earliest holding 5 bytes, so 6 means the packet is lost
      for (int l = 0; l < 4; l++)
        lane_pop[l] = lane_valid[l] && (!lane_first[l] || lane_level[l] >= 4'(SKEW_LEVEL));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running    <= 1'b0;
      next_index <= '0;
      byte_valid <= 1'b0;
      byte_data  <= '0;
      byte_index <= '0;
    end else begin
      byte_valid <= take;
      byte_data  <= lane_byte[next_lane];
      byte_index <= next_index;
      if (!running) begin
        running    <= all_first;
        next_index <= '0;
      end else if (take) begin
        next_index <= next_index + 1'b1;
        if (next_index == LAST_INDEX)
          running <= 1'b0;
      end
    end
  end

  // packet fields and crc
  logic [31:0] crc;
  logic        crc_good;
  logic [15:0] packet_volume;
  logic [7:0]  beam_high;
  logic [7:0]  sample_low;
  logic        header_done;
  logic        pair_done;
  logic [15:0] pair_data;
  logic        crc_done;
  logic [15:0] expect_beam;
  logic [15:0] volume_number;
  logic        header_zero;
  logic        header_last;
  logic        continues;
  logic [15:0] beam_received;

  assign beam_received = {beam_high, byte_data};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc           <= '1;
      crc_good      <= 1'b0;
      packet_volume <= '0;
      beam_high     <= '0;
      sample_low    <= '0;
      header_done   <= 1'b0;
      pair_done     <= 1'b0;
      pair_data     <= '0;
      crc_done      <= 1'b0;
      header_zero   <= 1'b0;
      header_last   <= 1'b0;
      continues     <= 1'b0;
    end else begin
      header_done <= 1'b0;
      pair_done   <= 1'b0;
      crc_done    <= 1'b0;
      if (byte_valid) begin
        if (byte_index == 0)
          crc <= crc_byte('1, byte_data);
        else if (byte_index < SAMPLE_END)
          crc <= crc_byte(crc, byte_data);
        else if (byte_index <= CRC_END)
          crc <= crc >> 8;

        case (byte_index)
          0: packet_volume[15:8] <= byte_data;
          1: packet_volume[7:0]  <= byte_data;
          2: beam_high           <= byte_data;
          3: begin
            header_zero <= beam_received == 0;
            header_last <= beam_received == LAST_BEAM;
            continues   <= beam_received != 0 && beam_received == expect_beam
                           && packet_volume == volume_number;
            header_done <= 1'b1;
          end
          default: ;
        endcase

        if (byte_index >= 4 && byte_index < SAMPLE_END) begin
          if (byte_index[0]) begin
            pair_data <= {byte_data, sample_low};
            pair_done <= 1'b1;
          end else begin
            sample_low <= byte_data;
          end
        end

        // the received crc is checked a byte at a time, low byte first, so that only a
        // registered flag reaches the volume rules
        if (byte_index >= SAMPLE_END && byte_index <= CRC_END)
          crc_good <= (byte_index == SAMPLE_END || crc_good) && byte_data == ~crc[7:0];
        if (byte_index == CRC_END)
          crc_done <= 1'b1;
      end
    end
  end

  // volume rules and fifo writes
  logic        in_volume;
  logic        beam_in_volume;
  logic        last_beam;
  logic        start_due;
  logic        abort_pending;
  logic [15:0] abort_volume;
  logic        write_event;
  logic [17:0] write_entry;
  logic [SPACING_BITS-1:0] spacing_left;
  logic        spacing_open;
  logic        start_accepted;

  // spacing timer, counting down to -1 so that its sign bit alone opens the next start
  assign spacing_open   = spacing_left[SPACING_BITS-1];
  assign start_accepted = header_zero && spacing_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      spacing_left <= '1;
    else if (header_done && start_accepted && !fence_sdram)
      spacing_left <= SPACING_LOAD;
    else if (!spacing_open)
      spacing_left <= spacing_left - 1'b1;
  end

  always_comb begin
    write_event = 1'b0;
    write_entry = {TAG_ABORT, volume_number};
    if (fence_sdram) begin
      write_event = 1'b0;
    end else if (header_done && in_volume) begin
      write_event = !continues;
    end else if (header_done) begin
      write_event = abort_pending;
      write_entry = {TAG_ABORT, abort_volume};
    end else if (start_due) begin
      write_event = !abort_pending;
      write_entry = {TAG_START, volume_number};
    end else if (pair_done) begin
      write_event = beam_in_volume;
      write_entry = {TAG_PAIR, pair_data};
    end else if (crc_done) begin
      write_event = beam_in_volume && (!crc_good || last_beam);
      write_entry = {crc_good ? TAG_END : TAG_ABORT, volume_number};
    end else begin
      write_event = abort_pending;
      write_entry = {TAG_ABORT, abort_volume};
    end
  end

  assign fifo_wr_en   = write_event && !fifo_wr_full;
  assign fifo_wr_data = write_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_volume         <= 1'b0;
      beam_in_volume    <= 1'b0;
      last_beam         <= 1'b0;
      expect_beam       <= '0;
      volume_number     <= '0;
      start_due         <= 1'b0;
      abort_pending     <= 1'b0;
      abort_volume      <= '0;
      beams_good        <= '0;
      crc_errors        <= '0;
      order_errors      <= '0;
      volumes_good      <= '0;
      volumes_discarded <= '0;
      fifo_overflows    <= '0;
      spacing_refusals  <= '0;
    end else begin
      start_due <= 1'b0;

      if (crc_done) begin
        if (crc_good)
          beams_good <= beams_good + 1;
        else
          crc_errors <= crc_errors + 1;
      end

      if (fence_sdram) begin
        in_volume      <= 1'b0;
        beam_in_volume <= 1'b0;
        abort_pending  <= 1'b0;
        if (in_volume)
          volumes_discarded <= volumes_discarded + 1;
      end else if (header_done) begin
        last_beam <= header_last;
        if (in_volume && continues) begin
          beam_in_volume <= 1'b1;
          expect_beam    <= expect_beam + 16'd1;
        end else begin
          if (in_volume) begin
            order_errors      <= order_errors + 1;
            volumes_discarded <= volumes_discarded + 1;
            if (fifo_wr_full) begin
              abort_pending <= 1'b1;
              abort_volume  <= volume_number;
            end
          end else if (abort_pending && !fifo_wr_full) begin
            abort_pending <= 1'b0;
          end
          in_volume      <= start_accepted;
          beam_in_volume <= start_accepted;
          start_due      <= start_accepted;
          expect_beam    <= 16'd1;
          if (start_accepted)
            volume_number <= packet_volume;
          if (header_zero && !spacing_open)
            spacing_refusals <= spacing_refusals + 1;
        end
      end else if (start_due) begin
        if (abort_pending || fifo_wr_full) begin
          in_volume         <= 1'b0;
          beam_in_volume    <= 1'b0;
          fifo_overflows    <= fifo_overflows + 1;
          volumes_discarded <= volumes_discarded + 1;
        end
      end else if (pair_done) begin
        if (beam_in_volume && fifo_wr_full) begin
          in_volume         <= 1'b0;
          beam_in_volume    <= 1'b0;
          abort_pending     <= 1'b1;
          abort_volume      <= volume_number;
          fifo_overflows    <= fifo_overflows + 1;
          volumes_discarded <= volumes_discarded + 1;
        end
      end else if (crc_done) begin
        beam_in_volume <= 1'b0;
        if (beam_in_volume && (!crc_good || last_beam)) begin
          in_volume <= 1'b0;
          if (fifo_wr_full) begin
            abort_pending     <= 1'b1;
            abort_volume      <= volume_number;
            volumes_discarded <= volumes_discarded + 1;
            if (crc_good)
              fifo_overflows <= fifo_overflows + 1;
          end else if (crc_good) begin
            volumes_good <= volumes_good + 1;
          end else begin
            volumes_discarded <= volumes_discarded + 1;
          end
        end
      end else if (abort_pending && !fifo_wr_full) begin
        abort_pending <= 1'b0;
      end
    end
  end

endmodule
