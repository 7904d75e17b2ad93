module render_pass #(
  parameter int RETRY_WAIT = 4096
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_config,
  input  logic         fence_sdram,
  input  logic         fence_ctrl,

  input  logic         commit_valid,
  input  logic [754:0] commit_data,

  input  logic         table_valid,
  input  logic [43:0]  table_data,
  output logic         table_refused,
  output logic [2:0]   table_busy,
  output logic [2:0]   map_busy,
  output logic [2:0]   plane_active,
  output logic [2:0]   plane_bank,
  output logic [2:0]   plane_map_bank,
  output logic [3:0]   tab_we,
  output logic [10:0]  tab_addr,
  output logic [7:0]   tab_data,
  input  logic         map_claim,

  output logic         load_req_valid,
  input  logic         load_req_ready,
  output logic [33:0]  load_req_data,
  input  logic         load_resp_valid,
  input  logic [33:0]  load_resp_data,

  output logic         load_start,
  output logic         load_abort,
  input  logic         load_done,

  output logic         plane_start,
  output logic [1:0]   plane_index,
  output logic [232:0] plane_fields,
  output logic [55:0]  globals,
  output logic         plane_abort,
  input  logic         plane_done,
  input  logic         scheduler_idle,
  input  logic         running,
  input  logic [1:0]   running_plane,
  input  logic         running_bank,
  input  logic         running_map_bank,

  output logic         volume_complete,
  output logic [31:0]  loaded_record,
  output logic         loaded_valid,
  output logic [31:0]  pass_count,
  output logic [31:0]  load_count,
  output logic [31:0]  load_failure_count,
  output logic [31:0]  table_refused_count
);

  localparam int WAIT_BITS = $clog2(RETRY_WAIT + 1);

  localparam logic [1:0] STATUS_LOADING = 2'd2;

  typedef enum logic [2:0] {
    P_REQUEST, P_RESPONSE, P_LOAD, P_CHECK, P_PLANE, P_RETRY, P_FENCED
  } pass_state_t;

  pass_state_t state;

  // committed set, kept through a render reset so that rendering resumes without a new commit
  logic [754:0] committed;

  always_ff @(posedge clk) begin
    if (rst_config)
      committed <= '0;
    else if (commit_valid && !fence_ctrl)
      committed <= commit_data;
  end

  // plane slices by case, because a variable part-select with a stride of 233 maps to a multiplier
  logic [232:0] plane_set [3];
  logic [2:0]   committed_banks;
  logic [2:0]   committed_map_banks;

  for (genvar p = 0; p < 3; p++) begin : slice
    assign plane_set[p]           = committed[233*p +: 233];
    assign committed_banks[p]     = committed[233*p + 209];
    assign committed_map_banks[p] = committed[233*p + 231];
  end

  always_comb
    case (plane_index)
      2'd1:    plane_fields = plane_set[1];
      2'd2:    plane_fields = plane_set[2];
      default: plane_fields = plane_set[0];
    endcase

  assign globals = committed[699 +: 56];

  // pass sequence
  logic [WAIT_BITS-1:0] wait_count;
  logic                 wait_over;
  logic [31:0]          response_record;

  assign load_req_valid = state == P_REQUEST && !fence_sdram;
  assign load_req_data  = {!volume_complete, loaded_valid, loaded_record};
  assign load_abort     = fence_sdram;
  assign plane_abort    = fence_sdram;

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= P_REQUEST;
      volume_complete    <= 1'b0;
      loaded_record      <= '0;
      loaded_valid       <= 1'b0;
      response_record    <= '0;
      wait_count         <= '0;
      wait_over          <= 1'b0;
      load_start         <= 1'b0;
      plane_start        <= 1'b0;
      plane_index        <= '0;
      pass_count         <= '0;
      load_count         <= '0;
      load_failure_count <= '0;
    end else begin
      load_start  <= 1'b0;
      plane_start <= 1'b0;

      if (fence_sdram && state != P_FENCED) begin
        if (state == P_LOAD)
          load_failure_count <= load_failure_count + 1'b1;
        state <= P_FENCED;
      end else begin
        case (state)
          P_REQUEST:
            if (load_req_ready)
              state <= P_RESPONSE;

          P_RESPONSE:
            if (load_resp_valid) begin
              if (load_resp_data[33:32] == STATUS_LOADING) begin
                volume_complete <= 1'b0;
                loaded_valid    <= 1'b0;
                response_record <= load_resp_data[31:0];
                load_start      <= 1'b1;
                state           <= P_LOAD;
              end else begin
                state <= P_CHECK;
              end
            end

          P_LOAD:
            if (load_done) begin
              volume_complete <= 1'b1;
              loaded_valid    <= 1'b1;
              loaded_record   <= response_record;
              load_count      <= load_count + 1'b1;
              state           <= P_CHECK;
            end

          P_CHECK: begin
            plane_index <= '0;
            wait_count  <= '0;
            wait_over   <= RETRY_WAIT == 1;
            if (volume_complete) begin
              plane_start <= 1'b1;
              state       <= P_PLANE;
            end else begin
              state <= P_RETRY;
            end
          end

          P_PLANE:
            if (plane_done) begin
              if (plane_index == 2'd2) begin
                pass_count <= pass_count + 1'b1;
                state      <= P_REQUEST;
              end else begin
                plane_index <= plane_index + 1'b1;
                plane_start <= 1'b1;
              end
            end

          P_RETRY: begin
            wait_count <= wait_count + 1'b1;
            wait_over  <= wait_count == WAIT_BITS'(RETRY_WAIT - 2);
            if (wait_over)
              state <= P_REQUEST;
          end

          default:
            if (!fence_sdram && scheduler_idle)
              state <= P_REQUEST;
        endcase
      end
    end
  end

  // table writes, refused on a bank that the committed set or the running plane uses
  // Plane 3 is refused too, since its region of every block holds the gray maps.
  logic        table_map;
  logic [1:0]  table_plane;
  logic        table_bank;
  logic        bank_committed;
  logic        bank_running;
  logic        refuse;

  assign table_map   = table_data[43];
  assign table_plane = table_data[42:41];
  assign table_bank  = table_data[40];

  always_comb begin
    bank_committed = 1'b1;
    bank_running   = 1'b0;
    if (table_plane != 2'd3) begin
      bank_committed = (table_map ? committed_map_banks[table_plane] : committed_banks[table_plane])
                    == table_bank;
      bank_running   = running && running_plane == table_plane
                    && (table_map ? running_map_bank : running_bank) == table_bank;
    end
  end

  // a write waits for cycles in which the writer does not read a map through port B
  logic        writing;
  logic [1:0]  entry;
  logic [1:0]  entry_plane;
  logic        entry_map;
  logic [6:0]  entry_base;
  logic [31:0] entries;
  logic [3:0]  targets;
  logic        unused_index;

  assign unused_index = ^table_data[33:32];
  assign refuse       = bank_committed || bank_running || writing;

  // an opacity write goes to every block, a map write to its own plane's engine only
  assign targets = entry_map ? {1'b0, entry_plane == 2'd2, entry_plane == 2'd1, entry_plane == 2'd0} : 4'b1111;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_refused       <= 1'b0;
      table_refused_count <= '0;
    end else begin
      table_refused <= 1'b0;
      if (table_valid && !fence_ctrl && refuse) begin
        table_refused       <= 1'b1;
        table_refused_count <= table_refused_count + 1'b1;
      end
    end
  end

  // A render reset does not stop a write that has been taken, because the host saw it delivered.
  always_ff @(posedge clk) begin
    if (rst_config) begin
      writing     <= 1'b0;
      entry       <= '0;
      entry_plane <= '0;
      entry_map   <= 1'b0;
      entry_base  <= '0;
      entries     <= '0;
      tab_we      <= '0;
      tab_addr    <= '0;
      tab_data    <= '0;
    end else begin
      tab_we <= '0;

      if (writing && !map_claim) begin
        tab_we   <= targets;
        tab_addr <= {entry_map ? 2'b11 : entry_plane, entry_base, entry};
        tab_data <= entries[8*entry +: 8];
        entry    <= entry + 1'b1;
        if (entry == 2'd3)
          writing <= 1'b0;
      end

      if (table_valid && !fence_ctrl && !refuse) begin
        writing     <= 1'b1;
        entry       <= '0;
        entry_plane <= table_plane;
        entry_map   <= table_map;
        entry_base  <= table_data[40:34];
        entries     <= table_data[31:0];
      end
    end
  end

  // a plane keeps its bank until it ends, so both banks of that plane index can be in use.
  // These outputs cross to clk_ctrl, so they leave registers rather than their decode, which
  // synthesis may otherwise share with other logic and put two levels ahead of the synchroniser.
  for (genvar p = 0; p < 3; p++) begin : busy
    assign table_busy[p] = running && running_plane == 2'(p) && running_bank != committed_banks[p];

    always_ff @(posedge clk)
      if (rst) begin
        map_busy[p]       <= 1'b0;
        plane_active[p]   <= 1'b0;
        plane_bank[p]     <= 1'b0;
        plane_map_bank[p] <= 1'b0;
      end else begin
        map_busy[p]       <= running && running_plane == 2'(p) && running_map_bank != committed_map_banks[p];
        plane_active[p]   <= running && running_plane == 2'(p);
        plane_bank[p]     <= running_bank;
        plane_map_bank[p] <= running_map_bank;
      end
  end

endmodule
