module sdram_ctrl #(
  parameter int INIT_CYCLES      = 20000,
  parameter int REFRESH_CYCLES   = 780,
  parameter int CAS_LATENCY      = 2,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 5,
  parameter int T_RFC            = 7,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int CAPTURE_FIRST    = 5,
  parameter int CAPTURE_LAST     = 8,
  parameter int CAPTURE_DEFAULT  = 6,
  parameter logic [23:0] CHECK_ADDR = 24'hFFFE00,
  localparam int SELECT_BITS     = $clog2(CAPTURE_LAST - CAPTURE_FIRST + 1)
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        req_write,
  input  logic [23:0] req_addr,
  input  logic [8:0]  req_len,
  input  logic [1:0]  req_id,
  output logic        accept,

  output logic        wr_next,
  output logic [1:0]  wr_id,
  input  logic [15:0] wr_data,
  input  logic        wr_mask,

  output logic        ready,

  output logic        phy_cke,
  output logic [3:0]  phy_cmd,
  output logic [1:0]  phy_ba,
  output logic [12:0] phy_addr,
  output logic [1:0]  phy_dqm,
  output logic [15:0] phy_dq,
  output logic        phy_dq_oe,
  output logic        phy_rd_tag,
  output logic [1:0]  phy_rd_id,
  output logic        phy_rd_check,
  output logic [SELECT_BITS-1:0] phy_capture,
  input  logic        check_valid,
  input  logic [15:0] check_data,
  output logic [3:0]  capture_cycle,
  output logic        calibration_failed,
  output logic [31:0] bus_test_result
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP   = 4'b0111;
  localparam logic [3:0] CMD_ACT   = 4'b0011;
  localparam logic [3:0] CMD_READ  = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRE   = 4'b0010;
  localparam logic [3:0] CMD_REF   = 4'b0001;
  localparam logic [3:0] CMD_MRS   = 4'b0000;

  localparam logic [12:0] MODE_WORD = 13'(CAS_LATENCY << 4);

  localparam int INIT_BITS = $clog2(INIT_CYCLES + 1);
  localparam int WAIT_BITS = 4;

  localparam int CANDIDATES     = CAPTURE_LAST - CAPTURE_FIRST + 1;
  localparam int CHECK_WORDS    = 8;
  localparam int SETTLE_CYCLES  = CAPTURE_LAST + 4;
  localparam int SETTLE_BITS    = $clog2(SETTLE_CYCLES + 1);
  localparam int STEP_BITS      = $clog2(CANDIDATES + 2);
  localparam logic [SELECT_BITS-1:0] DEFAULT_SELECT = SELECT_BITS'(CAPTURE_DEFAULT - CAPTURE_FIRST);

  // the eight words all differ and odd words invert every bit of the word before, so a capture one to
  // three cycles off compares at least one word against a different one
  function automatic logic [15:0] pattern(input logic [2:0] index);
    case (index)
      3'd0:    return 16'hA569;
      3'd1:    return 16'h5A96;
      3'd2:    return 16'h3CC3;
      3'd3:    return 16'hC33C;
      3'd4:    return 16'h0FF0;
      3'd5:    return 16'hF00F;
      3'd6:    return 16'h6699;
      default: return 16'h9966;
    endcase
  endfunction

  typedef enum logic [3:0] {
    S_POWER_UP, S_INIT_PRE, S_INIT_REF1, S_INIT_REF2, S_INIT_MRS,
    S_IDLE, S_ACTIVATE, S_COLUMN, S_PRECHARGE, S_WAIT
  } state_t;

  state_t                state;
  logic [INIT_BITS-1:0]  init_count;
  logic [WAIT_BITS-1:0]  wait_count;
  logic                  burst_write;
  logic [1:0]            burst_bank;
  logic [8:0]            burst_column;
  logic [8:0]            burst_left;
  logic [1:0]            burst_id;
  logic [3:0]            ras_age;
  logic                  oe_hold;
  logic                  port_write;

  // read calibration
  logic                   calibrating;
  logic                   check_pending;
  logic                   check_done;
  logic                   check_launch;
  logic [STEP_BITS-1:0]   check_step;
  logic [SETTLE_BITS-1:0] settle;
  logic                   check_bad;
  logic                   pass_seen;
  logic [SELECT_BITS-1:0] pass_first;
  logic [SELECT_BITS-1:0] pass_last;
  logic [SELECT_BITS-1:0] pass_middle;
  logic [15:0]            pattern_word;
  logic [2:0]             expected_index;
  logic [15:0]            expected_word;
  logic [15:0]            mismatch;
  logic [WAIT_BITS-1:0]   read_wait;

  // bus test
  logic                   testing;
  logic                   test_launch;
  logic                   test_write;
  logic [23:0]            test_address;
  logic [15:0]            test_data;
  logic                   test_finished;

  assign check_launch = calibrating && !check_pending && check_step <= STEP_BITS'(CANDIDATES);
  assign check_done   = check_pending && settle == SETTLE_BITS'(1);
  assign pass_middle  = SELECT_BITS'(({1'b0, pass_first} + {1'b0, pass_last}) >> 1);

  // refresh timer
  logic [$clog2(REFRESH_CYCLES)-1:0] refresh_timer;
  logic [2:0]                        refresh_owed;
  logic [2:0]                        owed_next;
  logic                              refresh_tick;
  logic                              refresh_due;
  logic                              refresh_taken;

  assign refresh_due  = refresh_owed != 3'd0;
  assign refresh_tick = refresh_timer == ($clog2(REFRESH_CYCLES))'(REFRESH_CYCLES - 1);

  always_comb begin
    owed_next = refresh_owed;
    if (refresh_tick && !refresh_taken && refresh_owed != 3'd7)
      owed_next = refresh_owed + 3'd1;
    else if (!refresh_tick && refresh_taken)
      owed_next = refresh_owed - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || !(ready || testing)) begin
      refresh_timer <= '0;
      refresh_owed  <= 3'd0;
    end else begin
      refresh_timer <= refresh_tick ? '0 : refresh_timer + 1'b1;
      refresh_owed  <= owed_next;
    end
  end

  // burst acceptance, opened a cycle ahead so that a request meets one gate; the wait of one
  // cycle after a precharge or a refresh is used to set it up, and an idle cycle is added only
  // after initialisation
  logic open;

  assign accept  = open && req;
  assign wr_next = state == S_COLUMN && port_write;
  assign wr_id   = burst_id;
  assign refresh_taken = state == S_IDLE && wait_count == '0 && refresh_due;

  always_ff @(posedge clk) begin
    if (rst)
      open <= 1'b0;
    else
      open <= state == S_IDLE && owed_next == 3'd0 && ready
              && (wait_count == WAIT_BITS'(1) || (wait_count == '0 && !refresh_taken && !accept));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= S_POWER_UP;
      init_count    <= INIT_BITS'(INIT_CYCLES);
      wait_count    <= '0;
      testing       <= 1'b0;
      burst_write   <= 1'b0;
      burst_bank    <= 2'd0;
      burst_column  <= 9'd0;
      burst_left    <= 9'd0;
      burst_id      <= 2'd0;
      ras_age       <= 4'd0;
      oe_hold       <= 1'b0;
      port_write    <= 1'b0;
      calibrating   <= 1'b0;
      check_pending <= 1'b0;
      check_step    <= '0;
      settle        <= '0;
      pass_seen     <= 1'b0;
      pass_first    <= '0;
      pass_last     <= '0;
      pattern_word  <= 16'd0;
      phy_capture   <= DEFAULT_SELECT;
      capture_cycle <= 4'(CAPTURE_DEFAULT);
      calibration_failed <= 1'b0;
      read_wait     <= WAIT_BITS'(T_RP - 1);
      phy_cke       <= 1'b0;
      phy_cmd       <= CMD_NOP;
      phy_ba        <= 2'd0;
      phy_addr      <= 13'd0;
      phy_dqm       <= 2'b00;
      phy_dq        <= 16'd0;
      phy_dq_oe     <= 1'b0;
      phy_rd_tag    <= 1'b0;
      phy_rd_id     <= 2'd0;
      phy_rd_check  <= 1'b0;
    end else begin
      phy_cke       <= 1'b1;
      phy_cmd       <= CMD_NOP;
      phy_dqm       <= 2'b00;
      phy_rd_tag    <= 1'b0;
      phy_rd_check  <= 1'b0;
      oe_hold       <= 1'b0;

      // the column picks the pattern word, so CHECK_ADDR must be a multiple of eight
      pattern_word  <= testing ? test_data : pattern(burst_column[2:0] + 3'(state == S_COLUMN));
      if (init_count != '0)
        init_count <= init_count - 1'b1;
      if (wait_count != '0)
        wait_count <= wait_count - 1'b1;
      if (ras_age != 4'hf)
        ras_age <= ras_age + 4'd1;

      // calibration steps: pattern write, one read per candidate, then the choice
      if (settle != '0)
        settle <= settle - 1'b1;
      if (check_done) begin
        check_pending <= 1'b0;
        check_step    <= check_step + 1'b1;
        if (check_step != '0 && !check_bad) begin
          pass_seen <= 1'b1;
          pass_last <= phy_capture;
          if (!pass_seen)
            pass_first <= phy_capture;
        end
      end
      if (calibrating && check_step == STEP_BITS'(CANDIDATES + 1)) begin
        calibrating        <= 1'b0;
        testing            <= 1'b1;
        calibration_failed <= !pass_seen;
        phy_capture        <= pass_seen ? pass_middle : DEFAULT_SELECT;
        capture_cycle      <= pass_seen ? 4'(CAPTURE_FIRST) + 4'(pass_middle) : 4'(CAPTURE_DEFAULT);

        // a later capture cycle means the part still drives DQ later after a read, so the next burst waits
        // as many cycles longer to keep a following write off the returning words
        if (pass_seen && pass_middle > DEFAULT_SELECT)
          read_wait <= WAIT_BITS'(T_RP - 1) + WAIT_BITS'(pass_middle - DEFAULT_SELECT);
      end

      // the bus is driven from one cycle before the first write to one cycle after the last
      phy_dq_oe <= oe_hold || (burst_write && (state == S_COLUMN ||
                   (state == S_ACTIVATE && wait_count == '0)));

      case (state)
        S_POWER_UP:
          if (init_count == '0) begin
            phy_cmd       <= CMD_PRE;
            phy_addr      <= 13'h0400;
            wait_count    <= WAIT_BITS'(T_RP - 1);
            state         <= S_INIT_PRE;
          end

        S_INIT_PRE:
          if (wait_count == '0) begin
            phy_cmd    <= CMD_REF;
            wait_count <= WAIT_BITS'(T_RFC - 1);
            state      <= S_INIT_REF1;
          end

        S_INIT_REF1:
          if (wait_count == '0) begin
            phy_cmd    <= CMD_REF;
            wait_count <= WAIT_BITS'(T_RFC - 1);
            state      <= S_INIT_REF2;
          end

        S_INIT_REF2:
          if (wait_count == '0) begin
            phy_cmd    <= CMD_MRS;
            phy_ba     <= 2'd0;
            phy_addr   <= MODE_WORD;
            wait_count <= WAIT_BITS'(T_MRD - 1);
            state      <= S_INIT_MRS;
          end

        S_INIT_MRS:
          if (wait_count == '0) begin
            calibrating <= 1'b1;
            state       <= S_IDLE;
          end

        S_IDLE:
          if (wait_count == '0) begin
            if (refresh_due) begin
              phy_cmd       <= CMD_REF;
              wait_count    <= WAIT_BITS'(T_RFC - 1);
            end else if (check_launch) begin
              phy_cmd       <= CMD_ACT;
              phy_ba        <= CHECK_ADDR[23:22];
              phy_addr      <= CHECK_ADDR[21:9];
              burst_write   <= check_step == '0;
              port_write    <= 1'b0;
              burst_bank    <= CHECK_ADDR[23:22];
              burst_column  <= CHECK_ADDR[8:0];
              burst_left    <= 9'(CHECK_WORDS);
              burst_id      <= 2'd0;
              ras_age       <= 4'd1;
              wait_count    <= WAIT_BITS'(T_RCD - 2);
              state         <= S_ACTIVATE;
              check_pending <= 1'b1;
              if (check_step != '0)
                phy_capture <= SELECT_BITS'(check_step - 1'b1);
            end else if (test_launch) begin
              phy_cmd       <= CMD_ACT;
              phy_ba        <= test_address[23:22];
              phy_addr      <= test_address[21:9];
              burst_write   <= test_write;
              port_write    <= 1'b0;
              burst_bank    <= test_address[23:22];
              burst_column  <= test_address[8:0];
              burst_left    <= 9'd1;
              burst_id      <= 2'd0;
              ras_age       <= 4'd1;
              wait_count    <= WAIT_BITS'(T_RCD - 2);
              state         <= S_ACTIVATE;
            end else if (accept) begin
              phy_cmd      <= CMD_ACT;
              phy_ba       <= req_addr[23:22];
              phy_addr     <= req_addr[21:9];
              burst_write  <= req_write;
              port_write   <= req_write;
              burst_bank   <= req_addr[23:22];
              burst_column <= req_addr[8:0];
              burst_left   <= req_len;
              burst_id     <= req_id;
              ras_age      <= 4'd1;
              wait_count   <= WAIT_BITS'(T_RCD - 2);
              state        <= S_ACTIVATE;
            end
          end

        S_ACTIVATE:
          if (wait_count == '0)
            state <= S_COLUMN;

        S_COLUMN: begin
          phy_cmd      <= burst_write ? CMD_WRITE : CMD_READ;
          phy_ba       <= burst_bank;
          phy_addr     <= {4'b0000, burst_column};
          phy_dq       <= calibrating || testing ? pattern_word : wr_data;
          phy_dqm      <= {2{port_write && wr_mask}};
          phy_rd_tag   <= !burst_write && !calibrating && !testing;
          phy_rd_check <= !burst_write && (calibrating || testing);
          phy_rd_id    <= burst_id;
          burst_column <= burst_column + 9'd1;
          burst_left   <= burst_left - 9'd1;
          if (burst_left == 9'd1) begin
            oe_hold    <= burst_write;
            wait_count <= burst_write ? WAIT_BITS'(T_WR - 1) : '0;
            state      <= S_PRECHARGE;
            if (calibrating)
              settle <= burst_write ? SETTLE_BITS'(1) : SETTLE_BITS'(SETTLE_CYCLES);
          end
        end

        S_PRECHARGE:
          if (wait_count == '0 && ras_age >= 4'(T_RAS)) begin
            phy_cmd     <= CMD_PRE;
            phy_ba      <= burst_bank;
            phy_addr    <= 13'h0000;
            burst_write <= 1'b0;
            wait_count  <= burst_write ? WAIT_BITS'(T_RP - 1) : read_wait;
            state       <= S_IDLE;
          end

        default:
          state <= S_IDLE;
      endcase

      if (test_finished)
        testing <= 1'b0;
    end
  end

  // read-back compare, registered per bit and then folded
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_index <= 3'd0;
      expected_word  <= pattern(3'd0);
      mismatch       <= 16'd0;
      check_bad      <= 1'b0;
    end else begin
      mismatch <= check_valid ? check_data ^ expected_word : 16'd0;
      if (check_valid) begin
        expected_index <= expected_index + 3'd1;
        expected_word  <= pattern(expected_index + 3'd1);
      end
      // an unknown word in simulation must count as a miss, so the flag is folded rather than set in a branch
      check_bad <= check_done ? 1'b0 : check_bad | (mismatch != 16'd0);
    end
  end

  // bus test
  localparam int WORDS    = 25;
  localparam int PATTERNS = 32;
  localparam int RETURNS  = PATTERNS + WORDS;
  localparam logic [23:0] PATTERN_ADDR    = {2'b11, 13'h0155, 9'h155};
  localparam logic [23:0] COMPLEMENT_ADDR = {2'b11, 13'h00AA, 9'h0AA};

  // words go out as address 0, the bank lines, the column lines and then the row lines, so that a pin that
  // carries both a row and a column line is found holding its row word
  function automatic logic [4:0] word_code(input logic [4:0] order);
    if (order < 5'd3)
      return order;
    if (order < 5'd12)
      return order + 5'd13;
    return order - 5'd9;
  endfunction

  function automatic logic [23:0] word_address(input logic [4:0] order);
    logic [23:0] address;
    address = 24'd0;
    for (int k = 0; k < 9; k++)
      address[k] = order == 5'(3 + k);
    for (int k = 0; k < 13; k++)
      address[9 + k] = order == 5'(12 + k);
    address[22] = order == 5'd1;
    address[23] = order == 5'd2;
    return address;
  endfunction

  // three copies of the code keep any two words apart in at least three bits
  function automatic logic [15:0] word_value(input logic [4:0] code);
    return {code, ~code, code, 1'b0};
  endfunction

  function automatic logic [15:0] data_pattern(input logic [4:0] index);
    return index[4] ? ~(16'd1 << index[3:0]) : 16'd1 << index[3:0];
  endfunction

  typedef enum logic [1:0] {
    WORD_WRITE, PATTERN_CHECK, WORD_READ, SEQUENCE_END
  } test_phase_t;

  test_phase_t test_phase;
  logic [4:0]  test_item;
  logic [1:0]  test_part;
  logic        test_prepare;
  logic        test_start;
  logic        test_taken;

  assign test_start = calibrating && check_step == STEP_BITS'(CANDIDATES + 1);
  assign test_taken = test_launch && state == S_IDLE && wait_count == '0 && !refresh_due && !check_launch;

  // sequence, one single-word burst at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      test_phase   <= WORD_WRITE;
      test_item    <= 5'd0;
      test_part    <= 2'd0;
      test_prepare <= 1'b0;
      test_launch  <= 1'b0;
      test_write   <= 1'b0;
      test_address <= 24'd0;
      test_data    <= 16'd0;
    end else begin
      test_prepare <= test_start;
      if (test_taken)
        test_launch <= 1'b0;

      // pattern_word takes test_data until the column command, so the step moves on only after it
      if (testing && state == S_COLUMN) begin
        test_prepare <= 1'b1;
        case (test_phase)
          WORD_WRITE: begin
            test_item <= test_item + 5'd1;
            if (test_item == 5'(WORDS - 1)) begin
              test_item  <= 5'd0;
              test_phase <= PATTERN_CHECK;
            end
          end

          PATTERN_CHECK: begin
            test_part <= test_part + 2'd1;
            if (test_part == 2'd2) begin
              test_part <= 2'd0;
              test_item <= test_item + 5'd1;
              if (test_item == 5'(PATTERNS - 1)) begin
                test_item  <= 5'd0;
                test_phase <= WORD_READ;
              end
            end
          end

          default: begin
            test_item <= test_item + 5'd1;
            if (test_item == 5'(WORDS - 1))
              test_phase <= SEQUENCE_END;
          end
        endcase
      end

      if (test_prepare) begin
        test_launch  <= test_phase != SEQUENCE_END;
        test_write   <= test_phase == WORD_WRITE || (test_phase == PATTERN_CHECK && test_part != 2'd2);
        test_address <= word_address(test_item);
        test_data    <= word_value(word_code(test_item));
        if (test_phase == PATTERN_CHECK) begin
          test_address <= test_part == 2'd1 ? COMPLEMENT_ADDR : PATTERN_ADDR;
          test_data    <= test_part == 2'd1 ? ~data_pattern(test_item) : data_pattern(test_item);
        end
      end
    end
  end

  // read-back checks
  typedef enum logic [1:0] {
    CHECK_RETURNS, CHECK_NAMING, CHECK_DONE
  } check_phase_t;

  check_phase_t check_phase;
  logic [5:0]   returned;
  logic [15:0]  expected;
  logic         pattern_return;
  logic         word_return;
  logic [15:0]  miss;
  logic         pattern_miss;
  logic         word_miss;
  logic [15:0]  dq_lines;
  logic         address_fault;
  logic [4:0]   wrong_order;
  logic [15:0]  wrong_value;
  logic [4:0]   scan_code;
  logic         scan_miss;
  logic         named;
  logic [4:0]   named_code;

  assign pattern_return = testing && check_valid && check_phase == CHECK_RETURNS && !returned[5];
  assign word_return    = testing && check_valid && check_phase == CHECK_RETURNS && returned[5];

  // an address word is judged only on the lines that no data pattern has named, so a DQ fault alone never
  // names an address line. the flags are folded rather than set in a branch, so that an unknown word in
  // simulation reaches the result
  always_ff @(posedge clk) begin
    if (rst) begin
      check_phase   <= CHECK_RETURNS;
      returned      <= 6'd0;
      expected      <= 16'd0;
      miss          <= 16'd0;
      pattern_miss  <= 1'b0;
      word_miss     <= 1'b0;
      dq_lines      <= 16'd0;
      address_fault <= 1'b0;
      wrong_order   <= 5'd0;
      wrong_value   <= 16'd0;
      scan_code     <= 5'd0;
      scan_miss     <= 1'b0;
      named         <= 1'b0;
      named_code    <= 5'd0;
      test_finished <= 1'b0;
      ready         <= 1'b0;
    end else begin
      pattern_miss  <= pattern_return;
      word_miss     <= word_return;
      scan_miss     <= 1'b0;
      test_finished <= 1'b0;

      // returns are at least a burst apart, so the expected word follows the count a cycle late
      expected      <= returned[5] ? word_value(word_code(returned[4:0])) : data_pattern(returned[4:0]);

      if (pattern_return || word_return) begin
        returned <= returned + 6'd1;
        miss     <= check_data ^ expected;
      end
      if (word_return && !address_fault) begin
        wrong_order <= returned[4:0];
        wrong_value <= check_data;
      end
      dq_lines      <= dq_lines | (pattern_miss ? miss : 16'd0);
      address_fault <= address_fault | (word_miss && (miss & ~dq_lines) != 16'd0);

      // find whose value the first wrong word holds, one candidate a cycle
      case (check_phase)
        CHECK_RETURNS:
          if (returned == 6'(RETURNS) && !word_miss) begin
            check_phase <= CHECK_NAMING;
            named_code  <= word_code(wrong_order);
          end

        CHECK_NAMING: begin
          miss      <= (wrong_value ^ word_value(scan_code)) & ~dq_lines;
          scan_miss <= 1'b1;
          scan_code <= scan_code + 5'd1;
          if (scan_code == 5'(WORDS - 1))
            check_phase <= CHECK_DONE;
        end

        default: ;
      endcase
      if (scan_miss && miss == 16'd0 && !named) begin
        named      <= 1'b1;
        named_code <= scan_code - 5'd1;
      end
      if (scan_miss && scan_code == 5'(WORDS))
        test_finished <= 1'b1;

      if (test_finished)
        ready <= 1'b1;
    end
  end

  assign bus_test_result = ready ? {1'b1, address_fault || dq_lines != 16'd0, dq_lines != 16'd0, address_fault,
                                    7'd0, address_fault ? named_code : 5'd0, dq_lines} : 32'd0;

endmodule
