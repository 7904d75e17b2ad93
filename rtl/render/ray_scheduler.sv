module ray_scheduler #(
  parameter int PANE    = 384,
  parameter int ENGINES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     plane_start,
  input  logic [1:0]               plane_index,
  input  logic [232:0]             plane_fields,
  input  logic [55:0]              globals,
  input  logic                     abort,
  output logic                     aborting,
  output logic                     plane_done,
  output logic                     idle,
  output logic                     running,

  output logic [15:0]              k_scale,
  output logic [18:0]              r0,
  output logic [20:0]              z_min,
  output logic signed [15:0]       ray_x,
  output logic signed [15:0]       ray_y,
  output logic signed [15:0]       ray_z,
  output logic signed [43:0]       dd,
  output logic [4:0]               steps,
  output logic [1:0]               mode,
  output logic [15:0]              stop,
  output logic [1:0]               plane,
  output logic                     table_bank,
  output logic                     map_bank,
  output logic                     map_enable,

  output logic [ENGINES-1:0]       start_valid,
  output logic [1:0]               start_ray,
  output logic signed [20:0]       start_x,
  output logic signed [20:0]       start_y,
  output logic signed [20:0]       start_z,
  output logic signed [43:0]       start_r2,
  output logic signed [43:0]       start_g,
  input  logic [ENGINES-1:0]       start_ready,
  input  logic [ENGINES-1:0]       engine_busy,

  input  logic                     credit,
  input  logic                     writer_idle,
  output logic                     group_issue,
  output logic                     mark_start,
  output logic                     mark_end
);

  localparam int PIXEL_BITS = $clog2(PANE);

  typedef enum logic [2:0] {
    S_IDLE, S_SETUP, S_INIT, S_MARK, S_CHECK, S_SEND, S_DRAIN, S_END
  } state_t;

  state_t state;

  // plane registers, latched at plane start
  logic [232:0] fields;
  logic [55:0]  volume;

  logic signed [20:0] o_x, o_y, o_z;
  logic signed [15:0] su_x, su_y, su_z;
  logic signed [15:0] sv_x, sv_y, sv_z;

  assign o_x   = fields[20:0];
  assign o_y   = fields[41:21];
  assign o_z   = fields[62:42];
  assign su_x  = fields[78:63];
  assign su_y  = fields[94:79];
  assign su_z  = fields[110:95];
  assign sv_x  = fields[126:111];
  assign sv_y  = fields[142:127];
  assign sv_z  = fields[158:143];
  assign ray_x = fields[174:159];
  assign ray_y = fields[190:175];
  assign ray_z = fields[206:191];
  assign mode  = fields[208:207];
  assign table_bank = fields[209];
  assign steps = fields[214:210];
  assign stop  = fields[230:215];
  assign map_bank   = fields[231];
  assign map_enable = fields[232];

  assign k_scale = volume[15:0];
  assign r0      = volume[34:16];
  assign z_min   = volume[55:35];

  // plane dot products
  logic signed [43:0] susu, svsv, susv, sud, svd;

  // serial multiply-accumulate, one multiplier bit a cycle
  logic [1:0]         component;
  logic [3:0]         next_dot;
  logic [1:0]         next_component;
  logic [2:0]         priming;
  logic               mac_load;
  logic [4:0]         mac_bit;
  logic               mac_last;
  logic               finish;
  logic [9:0]         store;
  logic signed [43:0] acc;
  logic signed [43:0] mcand;
  logic [20:0]        mplier;
  logic signed [43:0] acc_next;

  logic [2:0]         a_vector;
  logic [2:0]         b_vector;
  logic signed [43:0] acc_init;

  // vector codes: 0 step u, 1 step v, 2 ray, 3 origin, 4 twice the origin
  always_comb begin
    a_vector = 3'd0;
    b_vector = 3'd0;
    acc_init = '0;
    case (next_dot)
      4'd0: begin a_vector = 3'd0; b_vector = 3'd0; end
      4'd1: begin a_vector = 3'd1; b_vector = 3'd1; end
      4'd2: begin a_vector = 3'd0; b_vector = 3'd1; end
      4'd3: begin a_vector = 3'd0; b_vector = 3'd2; end
      4'd4: begin a_vector = 3'd1; b_vector = 3'd2; end
      4'd5: begin a_vector = 3'd2; b_vector = 3'd2; end
      4'd6: begin a_vector = 3'd3; b_vector = 3'd3; end
      4'd7: begin a_vector = 3'd4; b_vector = 3'd0; acc_init = susu; end
      4'd8: begin a_vector = 3'd4; b_vector = 3'd1; acc_init = svsv; end
      default: begin a_vector = 3'd3; b_vector = 3'd2; end
    endcase
  end

  // three components, x at the low end, 22 bits for the multiplicand and 21 for the multiplier
  function automatic logic [47:0] step_of(input logic [2:0] code, input logic [143:0] steps_uvd);
    case (code)
      3'd0:    return steps_uvd[47:0];
      3'd1:    return steps_uvd[95:48];
      default: return steps_uvd[143:96];
    endcase
  endfunction

  function automatic logic [65:0] a_vector_of(input logic [2:0] code, input logic [206:0] source);
    logic [47:0] step;
    logic [65:0] result;
    step = step_of(code, source[206:63]);
    for (int i = 0; i < 3; i++)
      case (code)
        3'd3:    result[22*i +: 22] = 22'($signed(source[21*i +: 21]));
        3'd4:    result[22*i +: 22] = {source[21*i +: 21], 1'b0};
        default: result[22*i +: 22] = 22'($signed(step[16*i +: 16]));
      endcase
    return result;
  endfunction

  function automatic logic [62:0] b_vector_of(input logic [2:0] code, input logic [206:0] source);
    logic [47:0] step;
    logic [62:0] result;
    step = step_of(code, source[206:63]);
    for (int i = 0; i < 3; i++)
      result[21*i +: 21] = (code == 3'd3) ? source[21*i +: 21] : 21'($signed(step[16*i +: 16]));
    return result;
  endfunction

  // The operands of the next product are picked in three registered steps (codes, vectors,
  // component) while the current product runs. The first load waits three priming cycles.
  logic [2:0]         a_code;
  logic [2:0]         b_code;
  logic signed [43:0] init_value;
  logic [65:0]        a_vectors;
  logic [62:0]        b_vectors;
  logic signed [43:0] a_operand;
  logic signed [20:0] b_operand;
  logic signed [43:0] init_operand;

  always_ff @(posedge clk) begin
    a_code       <= a_vector;
    b_code       <= b_vector;
    init_value   <= acc_init;
    a_vectors    <= a_vector_of(a_code, fields[206:0]);
    b_vectors    <= b_vector_of(b_code, fields[206:0]);
    init_operand <= init_value;
    case (next_component)
      2'd1:    begin a_operand <= 44'($signed(a_vectors[43:22])); b_operand <= b_vectors[41:21]; end
      2'd2:    begin a_operand <= 44'($signed(a_vectors[65:44])); b_operand <= b_vectors[62:42]; end
      default: begin a_operand <= 44'($signed(a_vectors[21:0]));  b_operand <= b_vectors[20:0];  end
    endcase
  end

  // the top multiplier bit has negative weight
  assign acc_next = !mplier[0] ? acc : mac_last ? acc - mcand : acc + mcand;

  // pixel and row walk state, H2 = 2 P.Su + SuSu and V2 = 2 P.Sv + SvSv
  logic signed [20:0] pix_x, pix_y, pix_z;
  logic signed [43:0] pix_r2, pix_h2, pix_g;
  logic signed [20:0] row_x, row_y, row_z;
  logic signed [43:0] row_r2, row_h2, row_v2, row_g;
  logic [PIXEL_BITS-1:0] col;
  logic [PIXEL_BITS-1:0] row;
  logic                  row_end;
  logic                  last_row;
  logic [ENGINES-1:0]    engine;

  // handshake terms from the engines and the writer, registered where they arrive
  logic       ready;
  logic       engines_idle;
  logic       credit_seen;
  logic       writer_seen_idle;
  logic       drained;
  logic       issue;
  logic [1:0] end_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready            <= 1'b0;
      engines_idle     <= 1'b1;
      credit_seen      <= 1'b0;
      writer_seen_idle <= 1'b1;
    end else begin
      ready            <= (start_ready & engine) != '0;
      engines_idle     <= engine_busy == '0;
      credit_seen      <= credit;
      writer_seen_idle <= writer_idle;
    end
  end

  // a fence of any length ends the plane, so it is held until the engines are idle
  logic stopping;
  logic abort_seen;

  assign stopping = abort || abort_seen;
  assign drained  = writer_seen_idle && engines_idle;
  assign issue    = state == S_CHECK && !stopping && ready && credit_seen;

  always_ff @(posedge clk) begin
    if (rst || state == S_IDLE)
      abort_seen <= 1'b0;
    else if (abort)
      abort_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_IDLE;
      running        <= 1'b0;
      aborting       <= 1'b0;
      plane_done     <= 1'b0;
      mark_start     <= 1'b0;
      mark_end       <= 1'b0;
      group_issue    <= 1'b0;
      start_valid    <= '0;
      end_wait       <= '0;
      fields         <= '0;
      volume         <= '0;
      plane          <= '0;
      component      <= '0;
      next_dot       <= '0;
      next_component <= '0;
      priming        <= '0;
      mac_load       <= 1'b0;
      mac_bit        <= '0;
      mac_last       <= 1'b0;
      finish         <= 1'b0;
      store          <= '0;
      acc            <= '0;
      mcand          <= '0;
      mplier         <= '0;
      col            <= '0;
      row            <= '0;
      row_end        <= 1'b0;
      last_row       <= 1'b0;
      engine         <= '0;
    end else begin
      plane_done  <= 1'b0;
      mark_start  <= 1'b0;
      mark_end    <= 1'b0;
      group_issue <= 1'b0;
      finish      <= 1'b0;
      aborting    <= stopping && state != S_IDLE;

      case (state)
        S_IDLE:
          if (plane_start) begin
            fields         <= plane_fields;
            volume         <= globals;
            plane          <= plane_index;
            next_dot       <= '0;
            next_component <= '0;
            priming        <= 3'b111;
            mark_start     <= 1'b1;
            running        <= 1'b1;
            state          <= S_SETUP;
          end

        S_SETUP:
          if (stopping) begin
            state <= S_DRAIN;
          end else if (priming[0]) begin
            priming  <= priming >> 1;
            mac_load <= priming == 3'b001;
          end else if (mac_load) begin
            mcand     <= a_operand;
            mplier    <= b_operand;
            mac_bit   <= '0;
            mac_last  <= 1'b0;
            mac_load  <= 1'b0;
            component <= next_component;
            store     <= 10'(1) << next_dot;
            if (next_component == 2'd0)
              acc <= init_operand;
            if (next_component != 2'd2) begin
              next_component <= next_component + 1'b1;
            end else begin
              next_component <= '0;
              next_dot       <= next_dot + 1'b1;
            end
          end else begin
            acc      <= acc_next;
            mcand    <= mcand <<< 1;
            mplier   <= mplier >> 1;
            mac_bit  <= mac_bit + 1'b1;
            mac_last <= mac_bit == 5'd19;
            finish   <= mac_bit == 5'd19 && component == 2'd2;
            if (mac_last) begin
              mac_load <= 1'b1;
              if (finish && store[9])
                state <= S_INIT;
            end
          end

        S_INIT: begin
          col      <= '0;
          row      <= '0;
          row_end  <= 1'b0;
          last_row <= 1'b0;
          engine   <= ENGINES'(1);
          state    <= S_MARK;
        end

        S_MARK:
          if (stopping)
            state <= S_DRAIN;
          else if (writer_seen_idle)
            state <= S_CHECK;

        // the engine moves on at the issue, so ready has settled for the next one by the next check
        S_CHECK:
          if (stopping) begin
            state <= S_DRAIN;
          end else if (issue) begin
            group_issue <= 1'b1;
            start_valid <= engine;
            engine      <= {engine[ENGINES-2:0], engine[ENGINES-1]};
            state       <= S_SEND;
          end

        S_SEND: begin
          if (row_end) begin
            col      <= '0;
            row      <= row + 1'b1;
            row_end  <= 1'b0;
            last_row <= row == PIXEL_BITS'(PANE - 2);
          end else begin
            col     <= col + 1'b1;
            row_end <= col == PIXEL_BITS'(PANE - 2);
          end
          if (col[1:0] == 2'd3) begin
            start_valid <= '0;
            if (row_end && last_row)
              state <= S_DRAIN;
            else
              state <= S_CHECK;
          end
        end

        S_DRAIN:
          if (drained && stopping) begin
            running  <= 1'b0;
            aborting <= 1'b0;
            state    <= S_IDLE;
          end else if (drained) begin
            mark_end <= 1'b1;
            end_wait <= 2'b11;
            state    <= S_END;
          end

        // idle reaches this state two registers after mark_end, so its first two values are stale
        default:
          if (end_wait[0]) begin
            end_wait <= end_wait >> 1;
          end else if (writer_seen_idle) begin
            plane_done <= 1'b1;
            running    <= 1'b0;
            aborting   <= 1'b0;
            state      <= S_IDLE;
          end
      endcase
    end
  end

  // dot product results
  always_ff @(posedge clk) begin
    if (finish) begin
      if (store[0]) susu <= acc_next;
      if (store[1]) svsv <= acc_next;
      if (store[2]) susv <= acc_next;
      if (store[3]) sud  <= acc_next;
      if (store[4]) svd  <= acc_next;
      if (store[5]) dd   <= acc_next;
    end
  end

  // plane walk, one pixel per ray start
  always_ff @(posedge clk) begin
    if (finish) begin
      if (store[6]) row_r2 <= acc_next;
      if (store[7]) row_h2 <= acc_next;
      if (store[8]) row_v2 <= acc_next;
      if (store[9]) row_g  <= acc_next;
    end

    if (state == S_INIT) begin
      row_x  <= o_x;
      row_y  <= o_y;
      row_z  <= o_z;
      pix_x  <= o_x;
      pix_y  <= o_y;
      pix_z  <= o_z;
      pix_r2 <= row_r2;
      pix_h2 <= row_h2;
      pix_g  <= row_g;
    end else if (state == S_SEND) begin
      if (row_end) begin
        row_x  <= row_x + 21'(sv_x);
        row_y  <= row_y + 21'(sv_y);
        row_z  <= row_z + 21'(sv_z);
        row_r2 <= row_r2 + row_v2;
        row_v2 <= row_v2 + (svsv <<< 1);
        row_h2 <= row_h2 + (susv <<< 1);
        row_g  <= row_g + svd;
        pix_x  <= row_x + 21'(sv_x);
        pix_y  <= row_y + 21'(sv_y);
        pix_z  <= row_z + 21'(sv_z);
        pix_r2 <= row_r2 + row_v2;
        pix_h2 <= row_h2 + (susv <<< 1);
        pix_g  <= row_g + svd;
      end else begin
        pix_x  <= pix_x + 21'(su_x);
        pix_y  <= pix_y + 21'(su_y);
        pix_z  <= pix_z + 21'(su_z);
        pix_r2 <= pix_r2 + pix_h2;
        pix_h2 <= pix_h2 + (susu <<< 1);
        pix_g  <= pix_g + sud;
      end
    end
  end

  assign start_ray = col[1:0];
  assign start_x   = pix_x;
  assign start_y   = pix_y;
  assign start_z   = pix_z;
  assign start_r2  = pix_r2;
  assign start_g   = pix_g;

  assign idle = !running;

endmodule
