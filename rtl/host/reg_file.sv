module reg_file #(
  parameter int BEAMS   = 24,
  parameter int SAMPLES = 112,
  parameter int PANE    = 384
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [15:2]  reg_addr,
  input  logic         reg_write,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  output logic [3:0]   soft_reset,
  input  logic [3:0]   in_reset,
  input  logic         link_present,
  input  logic         link_aligned,
  input  logic         volume_complete,
  input  logic         newest_valid,
  input  logic         replay_active,
  input  logic [2:0]   plane_active,
  input  logic [2:0]   plane_bank,
  input  logic [2:0]   plane_map_bank,
  input  logic [2:0]   map_busy,
  input  logic [31:0]  newest_record,
  input  logic [31:0]  loaded_record,
  input  logic [511:0] counters,
  input  logic [31:0]  bus_test_result,
  input  logic [31:0]  lane_status,
  input  logic [127:0] lane_counts,
  input  logic [31:0]  spacing_refusals,
  input  logic [10:0]  flag_events,
  output logic         irq,
  output logic         commit_refused_event,
  output logic         table_refused_event,
  output logic         replay_rejected_event,
  input  logic [5:0]   sdram_calibration,
  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [754:0] commit_data,
  output logic         table_valid,
  input  logic         table_ready,
  output logic [43:0]  table_data,
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [32:0]  replay_data,
  output logic         background_valid,
  input  logic         background_ready,
  output logic [25:0]  background_data,
  input  logic         replay_response_valid,
  input  logic         replay_response_accepted
);

  localparam logic [31:0] ID_VALUE = 32'h534C_4142;
  localparam logic [31:0] CONFIG_VALUE = {4'h0, 12'(PANE), 8'(SAMPLES), 8'(BEAMS)};

  localparam int SDRAM  = 1;
  localparam int RENDER = 2;
  localparam int PIXEL  = 3;

  // word addresses
  localparam logic [13:0] ADDR_ID             = 14'h000;
  localparam logic [13:0] ADDR_CONFIG         = 14'h001;
  localparam logic [13:0] ADDR_SOFT_RESET     = 14'h002;
  localparam logic [13:0] ADDR_RESET_STATUS   = 14'h003;
  localparam logic [13:0] ADDR_STATUS         = 14'h004;
  localparam logic [13:0] ADDR_FLAGS          = 14'h005;
  localparam logic [13:0] ADDR_IRQ_ENABLE     = 14'h006;
  localparam logic [13:0] ADDR_COMMIT         = 14'h007;
  localparam logic [13:0] ADDR_REPLAY_CONTROL = 14'h008;
  localparam logic [13:0] ADDR_REPLAY_RECORD  = 14'h009;
  localparam logic [13:0] ADDR_NEWEST_RECORD  = 14'h00A;
  localparam logic [13:0] ADDR_LOADED_RECORD  = 14'h00B;
  localparam logic [13:0] ADDR_BACKGROUND     = 14'h00C;
  localparam logic [13:0] ADDR_VOLUME_K       = 14'h00D;
  localparam logic [13:0] ADDR_VOLUME_R0      = 14'h00E;
  localparam logic [13:0] ADDR_VOLUME_ZMIN    = 14'h00F;
  localparam logic [13:0] ADDR_COMMIT_LOSSES  = 14'h020;
  localparam logic [13:0] ADDR_VERSION        = 14'h021;
  localparam logic [13:0] ADDR_TEST_PATTERN   = 14'h022;
  localparam logic [13:0] ADDR_BUS_TEST       = 14'h024;

  localparam int MODE_OFFSET = 12;
  localparam int STOP_OFFSET = 13;

  logic [13:0] word;
  logic        counter_space;
  logic        lane_space;
  logic        plane_space;
  logic [1:0]  plane_index;
  logic [3:0]  plane_offset;
  logic        table_space;
  logic        table_map;
  logic [1:0]  table_plane;
  logic        table_bank;

  assign word          = reg_addr[15:2];
  assign counter_space = word[13:4] == 10'h001;
  assign lane_space    = word[13:3] == 11'h006;
  assign plane_space   = word[13:6] == 8'h01 && word[5:4] != 2'd3 && word[3:0] <= 4'(STOP_OFFSET);
  assign plane_index   = word[5:4];
  assign plane_offset  = word[3:0];
  assign table_space   = reg_addr[15:12] == 4'h1 && reg_addr[10:9] != 2'd3;
  assign table_map     = reg_addr[11];
  assign table_plane   = reg_addr[10:9];
  assign table_bank    = reg_addr[8];

  // staged registers
  logic [2:0]        bank;
  logic [2:0]        map_bank;
  logic [47:0][31:0] plane_words;
  logic [15:0] volume_k;
  logic [18:0] volume_r0;
  logic [20:0] volume_zmin;

  // control registers
  logic [10:0] flags;
  logic [10:0] irq_enable;
  logic        replay_mode;
  logic        replay_sent_mode;
  logic        replay_served;
  logic [31:0] replay_record;
  logic [23:0] background;
  logic [1:0]  test_pattern;
  logic [2:0]  committed_bank;
  logic [2:0]  committed_map_bank;
  logic [1:0]  commit_quiet;
  logic        replay_pending;
  logic        replay_outstanding;
  logic        background_pending;
  logic        commit_outstanding;
  logic        table_outstanding;
  logic [31:0] commit_losses;

  // commit and table requests
  logic commit_request;
  logic commit_allowed;
  logic commit_lost;
  logic table_request;
  logic table_in_use;
  logic table_allowed;
  logic table_lost;
  logic replay_request;
  logic replay_answered;
  logic replay_lost;

  // a transfer is lost when the fence finds it accepted and its handshake not back to idle.
  // The loss is reported in a cycle without a register write, so that it never meets a
  // refusal in the same pulse.
  assign commit_request = reg_write && word == ADDR_COMMIT && reg_wdata[0];
  assign commit_allowed = commit_ready && table_ready && !in_reset[RENDER];
  assign commit_valid   = commit_request && commit_allowed;
  assign commit_lost    = commit_outstanding && in_reset[RENDER] && !commit_ready && !reg_write;
  assign commit_refused_event = (commit_request && !commit_allowed) || commit_lost;

  // a bank is in use when the committed set names it or the running plane was started with it
  assign table_request = reg_write && table_space;
  assign table_in_use  = table_map ? committed_map_bank[table_plane] == table_bank
                                     || (plane_active[table_plane] && plane_map_bank[table_plane] == table_bank)
                                   : committed_bank[table_plane] == table_bank
                                     || (plane_active[table_plane] && plane_bank[table_plane] == table_bank);
  assign table_allowed = table_ready && commit_ready && commit_quiet == 2'd0 && !in_reset[RENDER] && !table_in_use;
  assign table_valid   = table_request && table_allowed;
  assign table_lost    = table_outstanding && in_reset[RENDER] && !table_ready && !reg_write;
  assign table_refused_event = (table_request && !table_allowed) || table_lost;
  assign table_data    = {table_map, table_plane, table_bank, reg_addr[7:2], 2'b00, reg_wdata};

  // a reply in the first fenced cycle still answers its selection
  assign replay_request  = reg_write && word == ADDR_REPLAY_CONTROL;
  assign replay_valid    = replay_pending && !replay_outstanding && !in_reset[SDRAM];
  assign replay_data     = {replay_mode, replay_record};
  assign replay_answered = replay_response_valid && replay_outstanding;
  assign replay_lost     = in_reset[SDRAM] && (replay_pending || replay_outstanding) && !reg_write
                        && !replay_answered;
  assign replay_rejected_event = (replay_answered && !replay_response_accepted)
                              || (replay_request && in_reset[SDRAM]) || replay_lost;

  assign background_valid = background_pending;
  assign background_data  = {test_pattern, background};

  assign commit_data[754:699] = {volume_zmin, volume_r0, volume_k};

  // plane registers, offsets 0 to 11 are three vectors of x, y, z
  logic [1:0] plane_field;
  logic [1:0] plane_component;

  assign plane_field     = plane_offset >= 4'd9 ? 2'd3 : plane_offset >= 4'd6 ? 2'd2 : plane_offset >= 4'd3 ? 2'd1 : 2'd0;
  assign plane_component = 2'(plane_offset - 4'(3 * plane_field));

  for (genvar p = 0; p < 3; p++) begin : plane
    logic [2:0][20:0] origin;
    logic [2:0][15:0] step_u;
    logic [2:0][15:0] step_v;
    logic [2:0][15:0] ray;
    logic [1:0]       mode;
    logic             table_select;
    logic             map_select;
    logic             map_enable;
    logic [4:0]       steps;
    logic [15:0]      stop;
    logic             selected;

    assign selected = reg_write && plane_space && plane_index == 2'(p);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        origin       <= '0;
        step_u       <= '0;
        step_v       <= '0;
        ray          <= '0;
        mode         <= '0;
        table_select <= 1'b0;
        map_select   <= 1'b0;
        map_enable   <= 1'b0;
        steps        <= '0;
        stop         <= '0;
      end else if (selected) begin
        case (plane_offset)
          4'd0, 4'd1, 4'd2:   origin[plane_component] <= reg_wdata[20:0];
          4'd3, 4'd4, 4'd5:   step_u[plane_component] <= reg_wdata[15:0];
          4'd6, 4'd7, 4'd8:   step_v[plane_component] <= reg_wdata[15:0];
          4'd9, 4'd10, 4'd11: ray[plane_component]    <= reg_wdata[15:0];
          4'(MODE_OFFSET): begin
            mode         <= reg_wdata[1:0];
            table_select <= reg_wdata[8];
            map_select   <= reg_wdata[9];
            map_enable   <= reg_wdata[10];
            steps        <= reg_wdata[20:16];
          end
          default:            stop                    <= reg_wdata[15:0];
        endcase
      end
    end

    for (genvar c = 0; c < 3; c++) begin : vector
      assign plane_words[16*p + c]     = 32'(signed'(origin[c]));
      assign plane_words[16*p + 3 + c] = 32'(signed'(step_u[c]));
      assign plane_words[16*p + 6 + c] = 32'(signed'(step_v[c]));
      assign plane_words[16*p + 9 + c] = 32'(signed'(ray[c]));
    end
    assign plane_words[16*p + MODE_OFFSET] = {11'b0, steps, 5'b0, map_enable, map_select, table_select, 6'b0, mode};
    assign plane_words[16*p + STOP_OFFSET] = {16'b0, stop};
    assign plane_words[16*p + 14]          = '0;
    assign plane_words[16*p + 15]          = '0;

    assign bank[p]     = table_select;
    assign map_bank[p] = map_select;
    assign commit_data[233*p +: 233] = {map_enable, map_select, stop, steps, table_select, mode,
                                        ray[2], ray[1], ray[0], step_v[2], step_v[1], step_v[0],
                                        step_u[2], step_u[1], step_u[0], origin[2], origin[1], origin[0]};
  end

  // register writes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      volume_k      <= 16'h0C00;
      volume_r0     <= '0;
      volume_zmin   <= 21'h400;
      soft_reset    <= '0;
      irq_enable    <= '0;
      replay_mode   <= 1'b0;
      replay_record <= '0;
      background    <= '0;
      test_pattern  <= '0;
    end else if (reg_write) begin
      case (word)
        ADDR_SOFT_RESET:     soft_reset    <= reg_wdata[3:0];
        ADDR_IRQ_ENABLE:     irq_enable    <= reg_wdata[10:0];
        ADDR_REPLAY_CONTROL: replay_mode   <= reg_wdata[0];
        ADDR_REPLAY_RECORD:  replay_record <= reg_wdata;
        ADDR_BACKGROUND:     background    <= reg_wdata[23:0];
        ADDR_TEST_PATTERN:   test_pattern  <= reg_wdata[1:0];
        ADDR_VOLUME_K:       volume_k      <= reg_wdata[15:0];
        ADDR_VOLUME_R0:      volume_r0     <= reg_wdata[18:0];
        ADDR_VOLUME_ZMIN:    volume_zmin   <= reg_wdata[20:0];
        default: ;
      endcase
    end
  end

  // flags and interrupt, a new event wins over a clear in the same cycle
  logic [10:0] flag_set;
  logic [10:0] flag_clear;

  assign flag_set = flag_events | {3'b0, table_refused_event, commit_refused_event, replay_rejected_event, 5'b0};
  assign flag_clear = (reg_write && word == ADDR_FLAGS) ? reg_wdata[10:0] : 11'b0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flags <= '0;
      irq   <= 1'b0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      irq   <= |(flags & irq_enable);
    end
  end

  // requests to other domains
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      committed_bank     <= '0;
      committed_map_bank <= '0;
      commit_quiet       <= '0;
      commit_outstanding <= 1'b0;
      table_outstanding  <= 1'b0;
      commit_losses      <= '0;
      replay_pending     <= 1'b0;
      replay_outstanding <= 1'b0;
      replay_sent_mode   <= 1'b0;
      replay_served      <= 1'b0;
      background_pending <= 1'b0;
    end else begin
      if (commit_valid) begin
        committed_bank     <= bank;
        committed_map_bank <= map_bank;
      end

      if (commit_valid)
        commit_outstanding <= 1'b1;
      else if (commit_ready || commit_lost)
        commit_outstanding <= 1'b0;
      if (table_valid)
        table_outstanding <= 1'b1;
      else if (table_ready || table_lost)
        table_outstanding <= 1'b0;
      commit_losses <= commit_losses + 32'(commit_refused_event);

      // plane starts reach here up to a cycle apart from the commit acknowledge
      if (!commit_ready)
        commit_quiet <= 2'd3;
      else if (commit_quiet != 2'd0)
        commit_quiet <= commit_quiet - 1'b1;

      if (replay_lost)
        replay_pending <= 1'b0;
      else if (replay_request && !in_reset[SDRAM])
        replay_pending <= 1'b1;
      else if (replay_valid && replay_ready)
        replay_pending <= 1'b0;
      if (replay_valid && replay_ready)
        replay_outstanding <= 1'b1;
      else if (replay_response_valid || replay_lost)
        replay_outstanding <= 1'b0;
      if (replay_valid && replay_ready)
        replay_sent_mode <= replay_mode;

      // the ring restarts in live view after an sdram reset
      if (in_reset[SDRAM])
        replay_served <= 1'b0;
      else if (replay_answered && replay_response_accepted)
        replay_served <= replay_sent_mode;

      // the value is sent again after a pixel reset, which clears the copy there
      if (in_reset[PIXEL] || (reg_write && (word == ADDR_BACKGROUND || word == ADDR_TEST_PATTERN)))
        background_pending <= 1'b1;
      else if (background_ready)
        background_pending <= 1'b0;
    end
  end

  // read mux
  logic [2:0] table_busy;

  for (genvar p = 0; p < 3; p++) begin : busy
    assign table_busy[p] = plane_active[p] && plane_bank[p] != committed_bank[p];
  end

  logic [7:0][31:0] lane_words;

  assign lane_words = {64'b0, spacing_refusals, lane_counts, lane_status};

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      reg_rdata <= '0;
    else if (counter_space)
      reg_rdata <= counters[32*word[3:0] +: 32];
    else if (lane_space)
      reg_rdata <= lane_words[word[2:0]];
    else if (plane_space)
      reg_rdata <= plane_words[word[5:0]];
    else begin
      case (word)
        ADDR_ID:             reg_rdata <= ID_VALUE;
        ADDR_CONFIG:         reg_rdata <= CONFIG_VALUE;
        ADDR_SOFT_RESET:     reg_rdata <= {28'b0, soft_reset};
        ADDR_RESET_STATUS:   reg_rdata <= {28'b0, in_reset};
        ADDR_STATUS:         reg_rdata <= {12'b0, bus_test_result[30], bus_test_result[31], map_busy, sdram_calibration,
                                           table_busy, replay_active, !commit_ready, newest_valid, volume_complete,
                                           link_aligned, link_present};
        ADDR_FLAGS:          reg_rdata <= {21'b0, flags};
        ADDR_IRQ_ENABLE:     reg_rdata <= {21'b0, irq_enable};
        ADDR_REPLAY_CONTROL: reg_rdata <= {31'b0, replay_served};
        ADDR_REPLAY_RECORD:  reg_rdata <= replay_record;
        ADDR_NEWEST_RECORD:  reg_rdata <= newest_record;
        ADDR_LOADED_RECORD:  reg_rdata <= loaded_record;
        ADDR_BACKGROUND:     reg_rdata <= {8'b0, background};
        ADDR_VOLUME_K:       reg_rdata <= {16'b0, volume_k};
        ADDR_VOLUME_R0:      reg_rdata <= {13'b0, volume_r0};
        ADDR_VOLUME_ZMIN:    reg_rdata <= {11'b0, volume_zmin};
        ADDR_COMMIT_LOSSES:  reg_rdata <= commit_losses;
        ADDR_VERSION:        reg_rdata <= {16'b0, release_pkg::RELEASE};
        ADDR_TEST_PATTERN:   reg_rdata <= {30'b0, test_pattern};
        ADDR_BUS_TEST:       reg_rdata <= bus_test_result;
        default:             reg_rdata <= '0;
      endcase
    end
  end

endmodule
