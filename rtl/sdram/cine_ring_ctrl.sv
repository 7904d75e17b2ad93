module cine_ring_ctrl #(
  parameter int RING_SLOTS = 377,
  parameter int SLOT_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 wr_begin,
  output logic                 wr_grant,
  output logic [SLOT_BITS-1:0] wr_slot,
  input  logic                 wr_commit,
  input  logic                 wr_abort,
  input  logic                 wr_fence,

  input  logic                 ld_req,
  input  logic                 ld_force,
  input  logic                 ld_have_valid,
  input  logic [31:0]          ld_have_record,
  output logic                 ld_resp,
  output logic [1:0]           ld_status,
  output logic [31:0]          ld_record,
  output logic [SLOT_BITS-1:0] ld_slot,
  input  logic                 ld_done,
  input  logic                 ld_fence,

  input  logic                 sel_req,
  input  logic                 sel_replay,
  input  logic [31:0]          sel_record,
  output logic                 sel_resp,
  output logic                 sel_accepted,

  input  logic                 fb_begin,
  input  logic [1:0]           fb_pane,
  output logic                 fb_grant,
  output logic [1:0]           fb_buffer,
  input  logic                 fb_done,
  input  logic                 fb_abort,
  input  logic                 fb_fence,

  input  logic                 frame_begin,
  output logic                 frame_grant,
  output logic [2:0]           shown_valid,
  output logic [5:0]           shown_buffer,
  input  logic                 frame_fence,

  output logic                 newest_valid,
  output logic [31:0]          newest_record,
  output logic                 replay_active,
  output logic [31:0]          records_committed
);

  localparam int POSITIONS = RING_SLOTS - 1;
  localparam int WINDOW = RING_SLOTS - 2;
  localparam int POSITION_BITS = $clog2(POSITIONS);

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_UNCHANGED = 2'd1;
  localparam logic [1:0] STATUS_LOADING = 2'd2;

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_WRITING = 2'd1;
  localparam logic [1:0] BUFFER_READY = 2'd2;
  localparam logic [1:0] BUFFER_SHOWN = 2'd3;

  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(POSITIONS - 1);

  // position to slot table, read asynchronously so that every request is one step
  logic [SLOT_BITS-1:0] position_slot [POSITIONS];

  logic                     init_busy;
  logic [POSITION_BITS-1:0] init_position;

  logic [POSITION_BITS-1:0] next_position;
  logic [POSITION_BITS-1:0] newest_position;
  logic [SLOT_BITS-1:0]     out_slot;
  logic                     pin_valid;
  logic                     pin_out;
  logic [POSITION_BITS-1:0] pin_position;
  logic [31:0]              pin_record;
  logic                     fresh;
  logic                     reading;

  // pending requests
  logic        pend_wr_begin;
  logic        pend_wr_end;
  logic        pend_wr_commit;
  logic        pend_ld_req;
  logic        pend_ld_force;
  logic        pend_ld_have_valid;
  logic [31:0] pend_ld_have_record;
  logic        pend_ld_done;
  logic        pend_sel;
  logic        pend_sel_replay;
  logic [31:0] pend_sel_record;
  logic        pend_fb_begin;
  logic [1:0]  pend_fb_pane;
  logic        pend_fb_end;
  logic        pend_fb_done;
  logic        pend_frame;

  // one ring request per cycle. A selection waits for the read in progress. A load request that
  // waits while a selection is served goes ahead of the next selection (load_first), so neither
  // can be held off by the other.
  logic serve_wr_end;
  logic serve_wr_begin;
  logic serve_ld_done;
  logic serve_ld_req;
  logic serve_sel;
  logic load_first;

  // the table reads and the load and selection tests are registered from the ring state, so a
  // request that uses them is served only when nothing changed that state in the two cycles
  // before. The table sits in block RAM, and its reads take a second register because the
  // RAM output alone takes most of a cycle.
  logic       ring_change;
  logic [1:0] ring_recent;
  logic       ring_quiet;

  always_comb begin
    serve_wr_end = !init_busy && !wr_fence && pend_wr_end && ring_quiet;
    serve_wr_begin = !init_busy && !wr_fence && pend_wr_begin && !pend_wr_end && ring_quiet;
    serve_ld_done = !init_busy && !ld_fence && pend_ld_done && !serve_wr_end && !serve_wr_begin;
    serve_sel = !init_busy && pend_sel && !reading && !load_first && !serve_wr_end && !serve_wr_begin
                && ring_quiet;
    serve_ld_req = !init_busy && !ld_fence && pend_ld_req && !pend_ld_done
                   && !serve_wr_end && !serve_wr_begin && !serve_sel && ring_quiet;
    ring_change = init_busy || serve_wr_end || serve_wr_begin || serve_ld_req || serve_sel
                  || ld_req || sel_req;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ring_recent <= 2'b11;
    else
      ring_recent <= {ring_recent[0], ring_change};
  end

  assign ring_quiet = ring_recent == 2'b00;

  // set only while a load request is pending or arriving, so it never blocks a selection for good.
  // The clear terms stay in the data input, so that the flop shares the ring's reset net. On a
  // reset net of its own it was placed far from its logic and missed clk_sdram.
  always_ff @(posedge clk) begin
    if (rst)
      load_first <= 1'b0;
    else
      load_first <= !ld_fence && !serve_ld_req && (load_first || (serve_sel && (pend_ld_req || ld_req)));
  end

  // table reads
  logic [SLOT_BITS-1:0]     next_slot;
  logic [POSITION_BITS-1:0] load_position;
  logic                     swap;
  logic [SLOT_BITS-1:0]     next_slot_read;
  logic [SLOT_BITS-1:0]     load_slot_read;
  logic [SLOT_BITS-1:0]     next_slot_q;
  logic [SLOT_BITS-1:0]     load_table_slot;
  logic                     swap_q;

  always_comb begin
    next_slot = position_slot[next_position];
    load_position = replay_active ? pin_position : newest_position;
    swap = pin_valid && !pin_out && pin_position == next_position;
  end

  always_ff @(posedge clk) begin
    next_slot_read <= next_slot;
    load_slot_read <= position_slot[load_position];
    next_slot_q <= next_slot_read;
    load_table_slot <= load_slot_read;
    swap_q <= swap;
  end

  // load decision
  logic [31:0]          load_target;
  logic                 load_none;
  logic                 load_unchanged;
  logic [SLOT_BITS-1:0] load_slot;
  logic                 load_none_q;
  logic                 load_unchanged_q;

  always_comb begin
    load_target = replay_active ? pin_record : newest_record;
    load_none = !replay_active && !newest_valid;
    load_unchanged = !pend_ld_force && !fresh && pend_ld_have_valid
                     && pend_ld_have_record == load_target;
    load_slot = (replay_active && pin_out) ? out_slot : load_table_slot;
  end

  always_ff @(posedge clk) begin
    load_none_q <= load_none;
    load_unchanged_q <= load_unchanged;
  end

  // replay window
  logic [32:0]              sel_age;
  logic                     sel_in_window;
  logic                     sel_pinned;
  logic [POSITION_BITS-1:0] sel_position;

  logic [POSITION_BITS-1:0] sel_offset;
  logic [POSITION_BITS:0]   sel_back;

  assign sel_age = {1'b0, newest_record} - {1'b0, pend_sel_record};
  assign sel_in_window = newest_valid && !sel_age[32] && sel_age[31:0] < 32'(WINDOW);
  assign sel_pinned = pin_valid && pend_sel_record == pin_record;
  assign sel_offset = sel_age[POSITION_BITS-1:0];
  assign sel_back = {1'b0, newest_position} - {1'b0, sel_offset};
  assign sel_position = sel_back[POSITION_BITS] ? POSITION_BITS'(sel_back + (POSITION_BITS+1)'(POSITIONS))
                                                : sel_back[POSITION_BITS-1:0];

  logic                     sel_in_window_q;
  logic                     sel_pinned_q;
  logic [POSITION_BITS-1:0] sel_position_q;

  always_ff @(posedge clk) begin
    sel_in_window_q <= sel_in_window;
    sel_pinned_q <= sel_pinned;
    sel_position_q <= sel_position;
  end

  // table writes
  always_ff @(posedge clk) begin
    if (init_busy)
      position_slot[init_position] <= SLOT_BITS'(init_position);
    else if (serve_wr_begin && swap_q)
      position_slot[next_position] <= out_slot;
  end

  // request capture
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_wr_begin <= 1'b0;
      pend_wr_end <= 1'b0;
      pend_wr_commit <= 1'b0;
      pend_ld_req <= 1'b0;
      pend_ld_force <= 1'b0;
      pend_ld_have_valid <= 1'b0;
      pend_ld_have_record <= '0;
      pend_ld_done <= 1'b0;
      pend_sel <= 1'b0;
      pend_sel_replay <= 1'b0;
      pend_sel_record <= '0;
    end else begin
      if (wr_fence) begin
        pend_wr_begin <= 1'b0;
        pend_wr_end <= 1'b0;
      end else begin
        if (wr_begin)
          pend_wr_begin <= 1'b1;
        else if (serve_wr_begin)
          pend_wr_begin <= 1'b0;
        if (wr_commit || wr_abort) begin
          pend_wr_end <= 1'b1;
          pend_wr_commit <= wr_commit;
        end else if (serve_wr_end) begin
          pend_wr_end <= 1'b0;
        end
      end

      if (ld_fence) begin
        pend_ld_req <= 1'b0;
        pend_ld_done <= 1'b0;
      end else begin
        if (ld_req) begin
          pend_ld_req <= 1'b1;
          pend_ld_force <= ld_force;
          pend_ld_have_valid <= ld_have_valid;
          pend_ld_have_record <= ld_have_record;
        end else if (serve_ld_req) begin
          pend_ld_req <= 1'b0;
        end
        if (ld_done)
          pend_ld_done <= 1'b1;
        else if (serve_ld_done)
          pend_ld_done <= 1'b0;
      end

      if (sel_req) begin
        pend_sel <= 1'b1;
        pend_sel_replay <= sel_replay;
        pend_sel_record <= sel_record;
      end else if (serve_sel) begin
        pend_sel <= 1'b0;
      end
    end
  end

  // ring state
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_position <= '0;
      next_position <= '0;
      newest_position <= '0;
      out_slot <= SLOT_BITS'(POSITIONS);
      pin_valid <= 1'b0;
      pin_out <= 1'b0;
      pin_position <= '0;
      pin_record <= '0;
      fresh <= 1'b1;
      reading <= 1'b0;
      replay_active <= 1'b0;
      newest_valid <= 1'b0;
      newest_record <= '0;
      records_committed <= '0;
      wr_grant <= 1'b0;
      wr_slot <= '0;
      ld_resp <= 1'b0;
      ld_status <= STATUS_NONE;
      ld_record <= '0;
      ld_slot <= '0;
      sel_resp <= 1'b0;
      sel_accepted <= 1'b0;
    end else begin
      wr_grant <= 1'b0;
      ld_resp <= 1'b0;
      sel_resp <= 1'b0;

      if (init_busy) begin
        init_position <= init_position + 1'b1;
        if (init_position == LAST_POSITION)
          init_busy <= 1'b0;
      end

      if (serve_wr_end) begin
        if (pend_wr_commit) begin
          newest_valid <= 1'b1;
          newest_record <= records_committed;
          records_committed <= records_committed + 1'b1;
          newest_position <= next_position;
          next_position <= (next_position == LAST_POSITION) ? '0 : next_position + 1'b1;
        end
      end

      if (serve_wr_begin) begin
        wr_grant <= 1'b1;
        if (swap_q) begin
          wr_slot <= out_slot;
          out_slot <= next_slot_q;
          pin_out <= 1'b1;
        end else begin
          wr_slot <= next_slot_q;
        end
      end

      if (serve_ld_done)
        reading <= 1'b0;

      if (serve_ld_req) begin
        ld_resp <= 1'b1;
        ld_record <= load_target;
        ld_slot <= load_slot;
        if (load_none_q) begin
          ld_status <= STATUS_NONE;
        end else if (load_unchanged_q) begin
          ld_status <= STATUS_UNCHANGED;
        end else begin
          ld_status <= STATUS_LOADING;
          reading <= 1'b1;
          fresh <= 1'b0;
          if (!replay_active) begin
            pin_valid <= 1'b1;
            pin_out <= 1'b0;
            pin_position <= newest_position;
            pin_record <= newest_record;
          end
        end
      end

      if (serve_sel) begin
        sel_resp <= 1'b1;
        if (!pend_sel_replay) begin
          replay_active <= 1'b0;
          sel_accepted <= 1'b1;
        end else if (sel_pinned_q) begin
          replay_active <= 1'b1;
          sel_accepted <= 1'b1;
        end else if (sel_in_window_q) begin
          replay_active <= 1'b1;
          sel_accepted <= 1'b1;
          pin_valid <= 1'b1;
          pin_out <= 1'b0;
          pin_position <= sel_position_q;
          pin_record <= pend_sel_record;
        end else begin
          sel_accepted <= 1'b0;
        end
      end

      // a fence outranks a request served in the same cycle
      if (ld_fence)
        reading <= 1'b0;
    end
  end

  // pane buffers
  logic [1:0] buffer_state [3][3];
  logic       fb_writing;

  logic serve_fb_end;
  logic serve_fb_begin;
  logic serve_frame;

  // the free and ready searches are registered as on the ring side
  logic pane_change;
  logic pane_quiet;
  logic fb_fence_q;

  // A held render fence changes the buffers in its first cycle only. Its level must not keep
  // pane_quiet low, or the video side is never served while the render domain is in reset.
  always_comb begin
    serve_fb_end = !fb_fence && pend_fb_end && pane_quiet;
    serve_fb_begin = !fb_fence && pend_fb_begin && !pend_fb_end && pane_quiet;
    serve_frame = !frame_fence && pend_frame && !serve_fb_end && !serve_fb_begin && pane_quiet;
    pane_change = serve_fb_end || serve_fb_begin || serve_frame || fb_begin || (fb_fence && !fb_fence_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pane_quiet <= 1'b0;
      fb_fence_q <= 1'b0;
    end else begin
      pane_quiet <= !pane_change;
      fb_fence_q <= fb_fence;
    end
  end

  logic       free_found;
  logic [1:0] free_buffer;

  always_comb begin
    free_found = 1'b0;
    free_buffer = 2'd0;
    for (int b = 2; b >= 0; b--) begin
      if (pend_fb_pane != 2'd3 && buffer_state[pend_fb_pane][b] == BUFFER_FREE) begin
        free_found = 1'b1;
        free_buffer = 2'(b);
      end
    end
  end

  logic [2:0] pane_ready;
  logic [2:0] pane_shown;
  logic [5:0] ready_index;
  logic [5:0] shown_index;
  logic       free_found_q;
  logic [1:0] free_buffer_q;
  logic [2:0] pane_ready_q;
  logic [2:0] pane_shown_q;
  logic [5:0] ready_index_q;
  logic [5:0] shown_index_q;

  // The search results are also kept one-hot per buffer and the writer's pane one-hot, so that
  // each buffer's next state is a short function of registers and the fences. The one-hot
  // registers follow the encoded ones cycle for cycle, except that grant_hit_q decodes the pane
  // pending in the cycle before. That is the pending pane whenever a grant can be served, because
  // an fb_begin clears pane_quiet for the next cycle.
  logic [8:0] grant_hit_q;
  logic [8:0] ready_hit_q;
  logic [8:0] shown_hit_q;
  logic [8:0] ready_hit;
  logic [8:0] shown_hit;
  logic [2:0] write_pane_hot;
  logic [2:0] writing_hot;

  always_comb begin
    pane_ready = '0;
    pane_shown = '0;
    ready_index = '0;
    shown_index = '0;
    for (int p = 0; p < 3; p++) begin
      for (int b = 0; b < 3; b++) begin
        if (buffer_state[p][b] == BUFFER_READY) begin
          pane_ready[p] = 1'b1;
          ready_index[2*p +: 2] = 2'(b);
        end
        if (buffer_state[p][b] == BUFFER_SHOWN) begin
          pane_shown[p] = 1'b1;
          shown_index[2*p +: 2] = 2'(b);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 3; b++) begin
        ready_hit[3*p + b] = pane_ready[p] && ready_index[2*p +: 2] == 2'(b);
        shown_hit[3*p + b] = pane_shown[p] && shown_index[2*p +: 2] == 2'(b);
      end
  end

  always_ff @(posedge clk) begin
    free_found_q <= free_found;
    free_buffer_q <= free_buffer;
    pane_ready_q <= pane_ready;
    pane_shown_q <= pane_shown;
    ready_index_q <= ready_index;
    shown_index_q <= shown_index;
    ready_hit_q <= ready_hit;
    shown_hit_q <= shown_hit;
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 3; b++)
        grant_hit_q[3*p + b] <= pend_fb_pane == 2'(p) && buffer_state[p][b] == BUFFER_FREE
                                && (b < 1 || buffer_state[p][0] != BUFFER_FREE)
                                && (b < 2 || buffer_state[p][1] != BUFFER_FREE);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_fb_begin <= 1'b0;
      pend_fb_pane <= '0;
      pend_fb_end <= 1'b0;
      pend_fb_done <= 1'b0;
      pend_frame <= 1'b0;
    end else begin
      if (fb_fence) begin
        pend_fb_begin <= 1'b0;
        pend_fb_end <= 1'b0;
      end else begin
        if (fb_begin) begin
          pend_fb_begin <= 1'b1;
          pend_fb_pane <= fb_pane;
        end else if (serve_fb_begin) begin
          pend_fb_begin <= 1'b0;
        end
        if (fb_done || fb_abort) begin
          pend_fb_end <= 1'b1;
          pend_fb_done <= fb_done;
        end else if (serve_fb_end) begin
          pend_fb_end <= 1'b0;
        end
      end

      if (frame_fence)
        pend_frame <= 1'b0;
      else if (frame_begin)
        pend_frame <= 1'b1;
      else if (serve_frame)
        pend_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_writing <= 1'b0;
      write_pane_hot <= 3'b001;
      writing_hot <= '0;
      fb_grant <= 1'b0;
      fb_buffer <= '0;
      frame_grant <= 1'b0;
      shown_valid <= '0;
      shown_buffer <= '0;
    end else begin
      fb_grant <= 1'b0;
      frame_grant <= 1'b0;

      if (serve_fb_end && fb_writing) begin
        fb_writing <= 1'b0;
        writing_hot <= '0;
      end

      // a pane index of 3 gets no grant
      if (serve_fb_begin && free_found_q) begin
        fb_writing <= 1'b1;
        fb_grant <= 1'b1;
        fb_buffer <= free_buffer_q;
        for (int p = 0; p < 3; p++) begin
          write_pane_hot[p] <= pend_fb_pane == 2'(p);
          writing_hot[p] <= pend_fb_pane == 2'(p);
        end
      end

      // newest ready buffer of each pane goes on screen
      if (serve_frame) begin
        frame_grant <= 1'b1;
        shown_valid <= pane_ready_q | pane_shown_q;
        for (int p = 0; p < 3; p++)
          shown_buffer[2*p +: 2] <= pane_ready_q[p] ? ready_index_q[2*p +: 2] : shown_index_q[2*p +: 2];
      end

      if (fb_fence) begin
        fb_writing <= 1'b0;
        writing_hot <= '0;
      end
    end
  end

  // buffer states
  // Each buffer's events are kept as nets of their own, and the next state is built from them in
  // two LUT levels by hand, so that synthesis makes neither a deep cone nor an enable chain behind
  // the fences. The terms rely on the state codes (free 00, writing 01, ready 10, shown 11) and on
  // at most one event reaching a buffer in a cycle.
  (* keep *) logic [8:0] finish_event;
  (* keep *) logic [8:0] grant_event;
  (* keep *) logic [8:0] show_event;
  (* keep *) logic [8:0] hide_event;
  (* keep *) logic [8:0] clear_event;
  (* keep *) logic [8:0] high_term;
  (* keep *) logic [8:0] low_term;

  always_comb begin
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 3; b++) begin
        logic high, low, writing, ready;

        {high, low} = buffer_state[p][b];
        writing = buffer_state[p][b] == BUFFER_WRITING;
        ready = buffer_state[p][b] == BUFFER_READY;
        finish_event[3*p + b] = serve_fb_end && writing_hot[p];
        grant_event[3*p + b] = serve_fb_begin && grant_hit_q[3*p + b];
        show_event[3*p + b] = serve_frame && ready_hit_q[3*p + b];
        hide_event[3*p + b] = serve_frame && pane_ready_q[p] && shown_hit_q[3*p + b];
        clear_event[3*p + b] = fb_fence && write_pane_hot[p];

        // state bits after a plane end, or kept, or a written buffer freed by the fence
        if (finish_event[3*p + b]) begin
          high_term[3*p + b] = writing ? pend_fb_done : !(pend_fb_done && ready) && high;
          low_term[3*p + b] = high && low;
        end else begin
          high_term[3*p + b] = high;
          low_term[3*p + b] = low && !(clear_event[3*p + b] && writing);
        end
      end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 3; b++) begin
        if (rst) begin
          buffer_state[p][b] <= BUFFER_FREE;
        end else begin
          buffer_state[p][b][1] <= show_event[3*p + b]
                                   || (high_term[3*p + b] && !grant_event[3*p + b] && !hide_event[3*p + b]);
          buffer_state[p][b][0] <= show_event[3*p + b] || grant_event[3*p + b]
                                   || (low_term[3*p + b] && !hide_event[3*p + b]);
        end
      end
  end

endmodule
