`timescale 1ns / 1ps

module ring_tb;

  parameter int RING_SLOTS = 6;
  parameter int SEED = 1;
  parameter int RANDOM_CYCLES = 100000;

  localparam int POSITIONS = RING_SLOTS - 1;
  localparam int WINDOW = RING_SLOTS - 2;
  localparam longint GARBAGE = -1;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst = 1'b1;
  logic        wr_begin = 1'b0, wr_commit = 1'b0, wr_abort = 1'b0, wr_fence = 1'b0;
  logic        wr_grant;
  logic [8:0]  wr_slot;
  logic        ld_req = 1'b0, ld_force = 1'b0, ld_have_valid = 1'b0, ld_done = 1'b0, ld_fence = 1'b0;
  logic [31:0] ld_have_record = '0;
  logic        ld_resp;
  logic [1:0]  ld_status;
  logic [31:0] ld_record;
  logic [8:0]  ld_slot;
  logic        sel_req = 1'b0, sel_replay = 1'b0;
  logic [31:0] sel_record = '0;
  logic        sel_resp, sel_accepted;
  logic        fb_begin = 1'b0, fb_done = 1'b0, fb_abort = 1'b0, fb_fence = 1'b0;
  logic [1:0]  fb_pane = '0;
  logic        fb_grant;
  logic [1:0]  fb_buffer;
  logic        frame_begin = 1'b0, frame_fence = 1'b0;
  logic        frame_grant;
  logic [2:0]  shown_valid;
  logic [5:0]  shown_buffer;
  logic        newest_valid, replay_active;
  logic [31:0] newest_record, records_committed;

  cine_ring_ctrl #(.RING_SLOTS(RING_SLOTS)) dut (.*);

  // reference model, updated where the controller serves each request

  longint slot_data [RING_SLOTS];
  longint next_record;
  bit     model_newest_valid;
  bit     model_pin_valid;
  longint model_pin;
  bit     model_replay;
  bit     model_fresh;

  bit     sent_commit;
  bit     sent_force, sent_have_valid;
  longint sent_have;
  bit     sent_replay;
  longint sent_record;
  bit     sent_fb_done;
  int     sent_fb_pane;

  bit     expect_wr;
  bit     forbidden [RING_SLOTS];
  bit     expect_ld;
  int     expect_ld_status;
  longint expect_ld_record;
  bit     expect_sel;
  bit     expect_sel_accepted;
  bit     expect_fb;
  bit     expect_frame;
  bit     expect_shown_valid [3];
  int     expect_shown_buffer [3];

  int     writer_slot;
  bit     loader_reading;
  int     loader_slot;
  longint loader_record;
  bit     render_valid, render_complete, render_stale;
  longint render_record;

  int     buffer_state [3][3];
  bit     fb_writing;
  int     fb_write_pane;
  int     fb_write_buffer;
  bit     on_screen_valid [3];
  int     on_screen [3];
  bit     newest_done_valid [3];
  int     newest_done [3];

  localparam int FREE = 0, WRITING = 1, READY = 2, SHOWN = 3;

  int     spare_swaps, replays_accepted, replays_rejected, loads, loads_unchanged, selection_waits;
  int     errors;
  int     passed;
  int     failed;
  bit     quiet_after_reset;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("  error at %0t: %s", $time, what);
  endtask

  function automatic bit in_window(longint record);
    return model_newest_valid && record >= 0 && record <= next_record - 1
           && next_record - 1 - record < WINDOW;
  endfunction

  function automatic bit window_slot(int s);
    return slot_data[s] != GARBAGE && slot_data[s] >= next_record - WINDOW && slot_data[s] < next_record;
  endfunction

  function automatic longint as_record(logic [31:0] value);
    return longint'(value);
  endfunction

  task automatic model_reset();
    for (int s = 0; s < RING_SLOTS; s++)
      slot_data[s] = GARBAGE;
    next_record = 0;
    model_newest_valid = 0;
    model_pin_valid = 0;
    model_replay = 0;
    model_fresh = 1;
    expect_wr = 0;
    expect_ld = 0;
    expect_sel = 0;
    expect_fb = 0;
    expect_frame = 0;
    if (loader_reading)
      render_complete = 0;
    loader_reading = 0;
    if (render_valid)
      render_stale = 1;
    for (int p = 0; p < 3; p++) begin
      for (int b = 0; b < 3; b++)
        buffer_state[p][b] = FREE;
      on_screen_valid[p] = 0;
      newest_done_valid[p] = 0;
    end
    fb_writing = 0;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      model_reset();
      quiet_after_reset = 1;
    end else if (quiet_after_reset) begin
      quiet_after_reset = 0;
    end else begin

      // status outputs
      if (records_committed != next_record[31:0] || newest_valid != model_newest_valid
          || (model_newest_valid && newest_record != 32'(next_record - 1)) || replay_active != model_replay)
        fail($sformatf("status %0d/%0d newest %0d replay %0d, model %0d newest %0d replay %0d",
                       records_committed, newest_valid, newest_record, replay_active,
                       next_record, model_newest_valid, model_replay));

      // responses to the previous cycle
      if (wr_grant && !wr_fence) begin
        if (!expect_wr) fail("unexpected write grant");
        else if (wr_slot >= RING_SLOTS) fail($sformatf("write slot %0d out of range", wr_slot));
        else if (forbidden[wr_slot]) fail($sformatf("write slot %0d holds a protected record", wr_slot));
        else begin
          slot_data[wr_slot] = GARBAGE;
          writer_slot = wr_slot;
        end
        expect_wr = 0;
      end
      if (ld_resp && !ld_fence) begin
        if (!expect_ld) fail("unexpected load response");
        else if (ld_status != expect_ld_status[1:0])
          fail($sformatf("load status %0d, expected %0d", ld_status, expect_ld_status));
        else if (ld_status != 2'd0 && as_record(ld_record) != (expect_ld_record & 64'hffffffff))
          fail($sformatf("load record %0d, expected %0d", ld_record, expect_ld_record));
        else if (ld_status == 2'd1 && !(render_valid && render_complete && !render_stale
                                        && render_record == expect_ld_record))
          fail("unchanged answered for a volume the beam memories do not hold");
        else if (ld_status == 2'd2) begin
          if (ld_slot >= RING_SLOTS || slot_data[ld_slot] != expect_ld_record)
            fail($sformatf("load slot %0d does not hold record %0d", ld_slot, expect_ld_record));
          loader_reading = 1;
          loader_slot = ld_slot;
          loader_record = expect_ld_record;
          render_complete = 0;
        end
        expect_ld = 0;
      end
      if (sel_resp) begin
        if (!expect_sel) fail("unexpected selection response");
        else if (sel_accepted != expect_sel_accepted)
          fail($sformatf("selection of %0d answered %0d", sent_record, sel_accepted));
        expect_sel = 0;
      end
      if (fb_grant && !fb_fence) begin
        if (!expect_fb) fail("unexpected frame-buffer grant");
        else if (fb_buffer > 2 || buffer_state[sent_fb_pane][fb_buffer] != FREE)
          fail($sformatf("buffer %0d of pane %0d granted while not free", fb_buffer, sent_fb_pane));
        else if (on_screen_valid[sent_fb_pane] && on_screen[sent_fb_pane] == fb_buffer)
          fail("writer granted the buffer on screen");
        else begin
          buffer_state[sent_fb_pane][fb_buffer] = WRITING;
          fb_writing = 1;
          fb_write_pane = sent_fb_pane;
          fb_write_buffer = fb_buffer;
        end
        expect_fb = 0;
      end
      if (frame_grant && !frame_fence) begin
        if (!expect_frame) fail("unexpected frame grant");
        for (int p = 0; p < 3; p++) begin
          if (shown_valid[p] != expect_shown_valid[p]
              || (shown_valid[p] && shown_buffer[2*p +: 2] != expect_shown_buffer[p][1:0]))
            fail($sformatf("pane %0d shows %0d/%0d, expected %0d/%0d", p, shown_valid[p],
                           shown_buffer[2*p +: 2], expect_shown_valid[p], expect_shown_buffer[p]));
          if (shown_valid[p] && fb_writing && fb_write_pane == p && fb_write_buffer == shown_buffer[2*p +: 2])
            fail("frame shows the buffer being written");
          if (newest_done_valid[p] && !(shown_valid[p] && shown_buffer[2*p +: 2] == newest_done[p][1:0]))
            fail($sformatf("pane %0d does not show its newest complete buffer", p));
          on_screen_valid[p] = shown_valid[p];
          on_screen[p] = shown_buffer[2*p +: 2];
        end
        expect_frame = 0;
      end else if (frame_grant) begin
        // a frame served in the cycle before a pixel fence has already moved the buffers
        for (int p = 0; p < 3; p++) begin
          on_screen_valid[p] = shown_valid[p];
          on_screen[p] = shown_buffer[2*p +: 2];
        end
      end

      // client events seen at this edge
      if (ld_done)
        loader_reading = 0;
      if (ld_fence) begin
        loader_reading = 0;
        render_valid = 0;
        render_complete = 0;
        expect_ld = 0;
      end
      if (wr_fence)
        expect_wr = 0;
      if (fb_fence) begin
        expect_fb = 0;
        if (fb_writing) begin
          buffer_state[fb_write_pane][fb_write_buffer] = FREE;
          fb_writing = 0;
        end
      end
      if (frame_fence)
        expect_frame = 0;

      // requests served at this edge
      if (dut.serve_wr_end) begin
        if (sent_commit) begin
          slot_data[writer_slot] = next_record;
          next_record++;
          model_newest_valid = 1;
        end
      end
      if (dut.serve_wr_begin) begin
        for (int s = 0; s < RING_SLOTS; s++)
          forbidden[s] = (loader_reading && s == loader_slot) || window_slot(s)
                         || (model_pin_valid && slot_data[s] == model_pin);
        expect_wr = 1;
      end
      if (dut.serve_sel) begin
        if (loader_reading) fail("selection served during a read");
        expect_sel = 1;
        if (!sent_replay) begin
          expect_sel_accepted = 1;
          model_replay = 0;
        end else begin
          expect_sel_accepted = in_window(sent_record) || (model_pin_valid && sent_record == model_pin);
          if (expect_sel_accepted) begin
            model_replay = 1;
            model_pin_valid = 1;
            model_pin = sent_record;
          end
        end
      end
      if (dut.serve_ld_req) begin
        if (loader_reading) fail("load request served during a read");
        expect_ld = 1;
        expect_ld_record = model_replay ? model_pin : next_record - 1;
        if (!model_replay && !model_newest_valid)
          expect_ld_status = 0;
        else if (!sent_force && !model_fresh && sent_have_valid && sent_have == expect_ld_record)
          expect_ld_status = 1;
        else begin
          expect_ld_status = 2;
          model_fresh = 0;
          if (!model_replay) begin
            model_pin_valid = 1;
            model_pin = expect_ld_record;
          end
        end
      end
      if (dut.serve_fb_end && fb_writing) begin
        if (sent_fb_done) begin
          for (int b = 0; b < 3; b++)
            if (buffer_state[fb_write_pane][b] == READY)
              buffer_state[fb_write_pane][b] = FREE;
          buffer_state[fb_write_pane][fb_write_buffer] = READY;
          newest_done_valid[fb_write_pane] = 1;
          newest_done[fb_write_pane] = fb_write_buffer;
        end else begin
          buffer_state[fb_write_pane][fb_write_buffer] = FREE;
        end
        fb_writing = 0;
      end
      if (dut.serve_fb_begin) begin
        if (fb_writing) fail("plane start served while a plane is written");
        expect_fb = 1;
      end
      if (dut.serve_frame) begin
        expect_frame = 1;
        for (int p = 0; p < 3; p++) begin
          int ready_buffer, shown;
          ready_buffer = -1;
          shown = -1;
          for (int b = 0; b < 3; b++) begin
            if (buffer_state[p][b] == READY) ready_buffer = b;
            if (buffer_state[p][b] == SHOWN) shown = b;
          end
          if (ready_buffer >= 0) begin
            if (shown >= 0) buffer_state[p][shown] = FREE;
            buffer_state[p][ready_buffer] = SHOWN;
            shown = ready_buffer;
          end
          expect_shown_valid[p] = shown >= 0;
          expect_shown_buffer[p] = shown;
        end
      end

      // coverage
      if (dut.serve_wr_begin && dut.swap) spare_swaps++;
      if (sel_resp && sent_replay) begin
        if (sel_accepted) replays_accepted++;
        else replays_rejected++;
      end
      if (ld_resp && ld_status == 2'd2) loads++;
      if (ld_resp && ld_status == 2'd1) loads_unchanged++;
      if (dut.pend_sel && dut.reading) selection_waits++;

      // protected records stay intact
      if (model_pin_valid) begin
        bit found;
        found = 0;
        for (int s = 0; s < RING_SLOTS; s++)
          if (slot_data[s] == model_pin) found = 1;
        if (!found) fail($sformatf("pinned record %0d lost", model_pin));
      end
      if (loader_reading && slot_data[loader_slot] != loader_record)
        fail("slot changed under the loader");
    end
  end

  // client tasks, driven and sampled on the falling edge

  // each client restarts when its own reset or fence changes its epoch
  int epoch_writer, epoch_loader, epoch_host, epoch_fb, epoch_video;

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // faults change on the rising edge, so a client never starts inside one
  task automatic settle();
    @(negedge clk);
    while (rst || wr_fence || ld_fence || fb_fence || frame_fence) @(negedge clk);
  endtask

  task automatic writer_volume(input bit commit, input int hold, output bit ok, output int slot);
    int my_epoch;
    settle();
    my_epoch = epoch_writer;
    ok = 0;
    slot = -1;
    @(negedge clk);
    wr_begin = 1;
    @(negedge clk);
    wr_begin = 0;
    while (!wr_grant && epoch_writer == my_epoch) @(negedge clk);
    if (epoch_writer != my_epoch) return;
    slot = wr_slot;
    repeat (hold) @(negedge clk);
    if (epoch_writer != my_epoch) return;
    sent_commit = commit;
    wr_commit = commit;
    wr_abort = !commit;
    @(negedge clk);
    wr_commit = 0;
    wr_abort = 0;
    ok = 1;
  endtask

  task automatic loader_request(input bit force_load, output int status, output longint record,
                                output int slot);
    int my_epoch;
    settle();
    my_epoch = epoch_loader;
    status = -1;
    record = -1;
    slot = -1;
    @(negedge clk);
    sent_force = force_load || !render_complete;
    sent_have_valid = render_valid;
    sent_have = render_record;
    ld_req = 1;
    ld_force = sent_force;
    ld_have_valid = render_valid;
    ld_have_record = render_record[31:0];
    @(negedge clk);
    ld_req = 0;
    while (!ld_resp && epoch_loader == my_epoch) @(negedge clk);
    if (epoch_loader != my_epoch) return;
    status = ld_status;
    record = as_record(ld_record);
    slot = ld_slot;
  endtask

  task automatic loader_finish();
    @(negedge clk);
    if (loader_reading) begin
      render_valid = 1;
      render_stale = 0;
      render_record = loader_record;
      render_complete = 1;
    end
    ld_done = 1;
    @(negedge clk);
    ld_done = 0;
  endtask

  task automatic host_select(input bit replay, input longint record, output int accepted);
    int my_epoch;
    settle();
    my_epoch = epoch_host;
    accepted = -1;
    @(negedge clk);
    sent_replay = replay;
    sent_record = record;
    sel_req = 1;
    sel_replay = replay;
    sel_record = record[31:0];
    @(negedge clk);
    sel_req = 0;
    while (!sel_resp && epoch_host == my_epoch) @(negedge clk);
    if (epoch_host != my_epoch) return;
    accepted = sel_accepted;
  endtask

  task automatic plane(input int pane, input bit done, input int hold, output int buffer);
    int my_epoch;
    int waited;
    settle();
    my_epoch = epoch_fb;
    buffer = -1;
    @(negedge clk);
    sent_fb_pane = pane;
    fb_begin = 1;
    fb_pane = pane[1:0];
    @(negedge clk);
    fb_begin = 0;
    waited = 0;
    while (!fb_grant && epoch_fb == my_epoch && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (epoch_fb != my_epoch) return;
    // a free buffer always exists, so only pane 3 may go unanswered
    if (!fb_grant) begin
      if (pane != 3) fail($sformatf("plane start of pane %0d not granted", pane));
      return;
    end
    buffer = fb_buffer;
    repeat (hold) @(negedge clk);
    if (epoch_fb != my_epoch) return;
    sent_fb_done = done;
    fb_done = done;
    fb_abort = !done;
    @(negedge clk);
    fb_done = 0;
    fb_abort = 0;
  endtask

  task automatic frame(input int hold);
    int my_epoch;
    settle();
    my_epoch = epoch_video;
    @(negedge clk);
    frame_begin = 1;
    @(negedge clk);
    frame_begin = 0;
    while (!frame_grant && epoch_video == my_epoch) @(negedge clk);
    repeat (hold) @(negedge clk);
  endtask

  task automatic sdram_reset(input int cycles);
    @(posedge clk);
    #1;
    epoch_writer++;
    epoch_loader++;
    epoch_host++;
    epoch_fb++;
    epoch_video++;
    rst = 1;
    wr_begin = 0; wr_commit = 0; wr_abort = 0;
    ld_req = 0; ld_done = 0;
    sel_req = 0;
    fb_begin = 0; fb_done = 0; fb_abort = 0;
    frame_begin = 0;
    repeat (cycles) @(posedge clk);
    #1;
    rst = 0;
  endtask

  task automatic render_reset(input int cycles);
    @(posedge clk);
    #1;
    epoch_loader++;
    epoch_fb++;
    ld_fence = 1;
    fb_fence = 1;
    ld_req = 0; ld_done = 0;
    fb_begin = 0; fb_done = 0; fb_abort = 0;
    repeat (cycles) @(posedge clk);
    #1;
    ld_fence = 0;
    fb_fence = 0;
  endtask

  task automatic commit_volumes(input int count);
    bit ok;
    int slot;
    for (int i = 0; i < count; i++)
      writer_volume(1, 2, ok, slot);
    idle(3);
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition) fail(what);
  endtask

  task automatic finish_test(input string name);
    idle(4);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // directed cases

  task automatic test_live_read_held();
    int status, slot, first_slot, accepted;
    longint record;
    bit ok;
    sdram_reset(3);
    commit_volumes(2);
    loader_request(1, status, record, first_slot);
    expect_true(status == 2 && record == 1, "live load of the newest record");
    for (int i = 0; i < 2 * RING_SLOTS + 1; i++) begin
      writer_volume(1, 1, ok, slot);
      expect_true(slot != first_slot, "writer granted the slot under read");
    end
    loader_finish();
    loader_request(0, status, record, slot);
    expect_true(status == 2 && record == next_record - 1, "next live load");
    loader_finish();
    host_select(1, 1, accepted);
    expect_true(accepted == 0, "record outside the window rejected");
    finish_test("live read held while the writer wraps");
  endtask

  task automatic test_selection_during_read();
    int status, slot, read_slot, accepted;
    longint record;
    bit ok;
    sdram_reset(3);
    commit_volumes(RING_SLOTS);
    loader_request(1, status, record, read_slot);
    expect_true(status == 2, "live load");
    fork
      host_select(1, next_record - WINDOW, accepted);
      begin
        for (int i = 0; i < 2 * RING_SLOTS; i++) begin
          writer_volume(1, 1, ok, slot);
          expect_true(slot != read_slot, "writer granted the slot under read");
          expect_true(!sel_resp, "selection answered during a read");
        end
        loader_finish();
      end
    join
    expect_true(accepted == 0 || accepted == 1, "selection answered after the read");
    finish_test("selection waits for the read in progress");
  endtask

  task automatic test_reset_renumbers();
    int status, slot;
    longint record;
    sdram_reset(3);
    commit_volumes(3);
    loader_request(1, status, record, slot);
    expect_true(status == 2 && record == 2, "load of record 2");
    loader_finish();
    sdram_reset(3);
    commit_volumes(3);
    loader_request(0, status, record, slot);
    expect_true(status == 2 && record == 2, "record 2 after the reset is loaded again");
    loader_finish();
    loader_request(0, status, record, slot);
    expect_true(status == 1, "second request answered unchanged");
    finish_test("sdram reset forces the next load");
  endtask

  task automatic test_window_bounds();
    int accepted, status, slot;
    longint record;
    sdram_reset(3);
    host_select(1, 0, accepted);
    expect_true(accepted == 0, "no record committed yet");
    loader_request(0, status, record, slot);
    expect_true(status == 0, "no record yet");
    commit_volumes(1);
    host_select(1, 32'hffff_ffff, accepted);
    expect_true(accepted == 0, "record before record 0 rejected");
    host_select(1, 1, accepted);
    expect_true(accepted == 0, "record not yet committed rejected");
    host_select(1, 0, accepted);
    expect_true(accepted == 1, "record 0 accepted");
    commit_volumes(WINDOW);
    host_select(1, 1, accepted);
    expect_true(accepted == 1, "oldest record in the window accepted");
    host_select(1, 0, accepted);
    expect_true(accepted == 0, "record just outside the window rejected");
    host_select(0, 0, accepted);
    expect_true(accepted == 1, "live accepted");
    finish_test("replay window bounds");
  endtask

  task automatic test_freeze_render_reset();
    int accepted, status, slot, frozen_slot;
    longint oldest, record, frozen_data;
    sdram_reset(3);
    commit_volumes(RING_SLOTS + 2);
    oldest = next_record - WINDOW;
    host_select(1, oldest, accepted);
    expect_true(accepted == 1, "oldest selectable record accepted");
    loader_request(0, status, record, frozen_slot);
    expect_true(status == 2 && record == oldest, "frozen record loaded");
    loader_finish();
    frozen_data = slot_data[frozen_slot];
    commit_volumes(3 * RING_SLOTS);
    render_reset(4);
    loader_request(1, status, record, slot);
    expect_true(status == 2 && record == oldest && slot == frozen_slot,
                $sformatf("forced load gives record %0d slot %0d, expected %0d slot %0d",
                          record, slot, oldest, frozen_slot));
    expect_true(slot_data[frozen_slot] == frozen_data, "frozen slot untouched");
    loader_finish();
    host_select(1, oldest, accepted);
    expect_true(accepted == 1, "pinned record still selectable");
    commit_volumes(RING_SLOTS);
    host_select(0, 0, accepted);
    loader_request(0, status, record, slot);
    expect_true(status == 2 && record == next_record - 1, "back to live");
    loader_finish();
    commit_volumes(RING_SLOTS);
    finish_test("render reset during a long cine freeze");
  endtask

  task automatic test_panes();
    int buffer, first, aborted;
    sdram_reset(3);
    idle(RING_SLOTS + 2);
    frame(2);
    expect_true(shown_valid == 3'b000, "nothing shown before the first pane");
    plane(0, 1, 3, first);
    plane(1, 0, 3, aborted);
    frame(2);
    expect_true(shown_valid == 3'b001 && shown_buffer[1:0] == first[1:0], "pane 0 shown, aborted pane 1 not");
    plane(0, 1, 3, buffer);
    expect_true(buffer != first, "writer takes a free buffer");
    plane(0, 1, 3, buffer);
    frame(2);
    expect_true(shown_buffer[1:0] == buffer[1:0], "newest complete pane shown");
    fork
      plane(2, 1, 20, buffer);
      begin
        idle(6);
        render_reset(3);
      end
    join
    frame(2);
    expect_true(shown_valid[2] == 1'b0, "pane written across a render reset is not shown");
    finish_test("pane buffer exchange");
  endtask

  // loads between back-to-back selections

  // the answer bound of a load request, 11 cycles and 3 more for each writer request served
  // meanwhile (doc/cine_ring.rst)
  localparam int LOAD_ANSWER_CYCLES = 11;
  localparam int WRITER_SERVE_CYCLES = 3;

  bit timing_load;
  int load_cycles, load_writer_serves, load_selections;

  always @(posedge clk)
    if (timing_load) begin
      load_cycles++;
      if (dut.serve_wr_end || dut.serve_wr_begin) load_writer_serves++;
      if (dut.serve_sel) load_selections++;
    end

  // called on a falling edge, raises the request there and returns on the edge the reply is seen
  task automatic host_select_now(input bit replay, input longint record, output int accepted);
    sent_replay = replay;
    sent_record = record;
    sel_req = 1;
    sel_replay = replay;
    sel_record = record[31:0];
    @(negedge clk);
    sel_req = 0;
    while (!sel_resp) @(negedge clk);
    accepted = sel_accepted;
  endtask

  task automatic test_loads_between_selections();
    int accepted, status, slot, timed, worst, limit;
    longint record;
    bit flooding, ok;
    sdram_reset(3);
    commit_volumes(3);
    flooding = 1;
    timed = 0;
    worst = 0;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          if (i % 3 == 2)
            host_select_now(0, 0, accepted);
          else
            host_select_now(1, next_record - 1 - $urandom_range(0, WINDOW - 1), accepted);
          case ($urandom_range(0, 9))
            0, 1, 2, 3: ;
            4, 5, 6, 7: idle(1);
            default: idle($urandom_range(2, 6));
          endcase
        end
        flooding = 0;
      end
      while (flooding) begin
        idle($urandom_range(0, 3));
        sent_force = $urandom_range(0, 3) == 0 || !render_complete;
        sent_have_valid = render_valid;
        sent_have = render_record;
        ld_req = 1;
        ld_force = sent_force;
        ld_have_valid = render_valid;
        ld_have_record = render_record[31:0];
        load_cycles = 0;
        load_writer_serves = 0;
        load_selections = 0;
        timing_load = 1;
        @(negedge clk);
        ld_req = 0;
        while (!ld_resp) @(negedge clk);
        timing_load = 0;
        status = ld_status;
        limit = LOAD_ANSWER_CYCLES + WRITER_SERVE_CYCLES * load_writer_serves;
        if (flooding) timed++;
        if (load_cycles - WRITER_SERVE_CYCLES * load_writer_serves > worst)
          worst = load_cycles - WRITER_SERVE_CYCLES * load_writer_serves;
        expect_true(load_cycles <= limit,
                    $sformatf("load answered after %0d cycles with %0d writer requests, bound %0d",
                              load_cycles, load_writer_serves, limit));
        expect_true(load_selections <= 1,
                    $sformatf("load waited behind %0d selections", load_selections));
        if (status == 2) begin
          idle($urandom_range(0, 12));
          loader_finish();
        end
      end
      while (flooding) begin
        idle($urandom_range(0, 20));
        writer_volume(1, $urandom_range(0, 30), ok, slot);
      end
    join
    $display("  %0d loads answered during the selections, longest wait %0d cycles besides writer requests",
             timed, worst);
    expect_true(timed >= 20, $sformatf("only %0d loads answered during the selections", timed));
    finish_test("loads between back-to-back selections");
  endtask

  // random traffic

  bit random_on;

  task automatic random_writer();
    bit ok;
    int slot;
    while (random_on) begin
      idle($urandom_range(0, 6));
      writer_volume($urandom_range(0, 9) != 0, $urandom_range(0, 8), ok, slot);
    end
  endtask

  task automatic random_loader();
    int status, slot;
    longint record;
    int my_epoch;
    while (random_on) begin
      idle($urandom_range(0, 10));
      loader_request($urandom_range(0, 7) == 0, status, record, slot);
      my_epoch = epoch_loader;
      if (status == 2) begin
        if ($urandom_range(0, 3) == 0) idle($urandom_range(0, 40 * RING_SLOTS));
        else idle($urandom_range(0, 8));
        if (epoch_loader == my_epoch) loader_finish();
      end
    end
  endtask

  task automatic random_host();
    int accepted, choice;
    longint record;
    while (random_on) begin
      idle($urandom_range(0, 60));
      choice = $urandom_range(0, 9);
      if (choice == 0)
        host_select(0, 0, accepted);
      else begin
        if (choice == 1 && model_pin_valid) record = model_pin;
        else if (choice == 2) record = longint'($urandom);
        else record = next_record - 1 - $urandom_range(0, RING_SLOTS);
        host_select(1, record & 64'hffffffff, accepted);
      end
    end
  endtask

  task automatic random_panes();
    int buffer;
    while (random_on) begin
      idle($urandom_range(0, 5));
      plane($urandom_range(0, 2), $urandom_range(0, 5) != 0, $urandom_range(0, 6), buffer);
    end
  endtask

  task automatic random_video();
    while (random_on) begin
      idle($urandom_range(0, 12));
      frame($urandom_range(0, 10));
    end
  endtask

  task automatic random_faults(input int cycles);
    int elapsed;
    elapsed = 0;
    while (elapsed < cycles) begin
      idle(200);
      elapsed += 200;
      case ($urandom_range(0, 19))
        0: sdram_reset($urandom_range(1, 3));
        1: render_reset($urandom_range(1, 3));
        2: begin
          @(posedge clk);
          #1;
          epoch_writer++;
          wr_fence = 1;
          wr_begin = 0; wr_commit = 0; wr_abort = 0;
          @(posedge clk);
          #1;
          wr_fence = 0;
        end
        3: begin
          @(posedge clk);
          #1;
          epoch_video++;
          frame_fence = 1;
          frame_begin = 0;
          @(posedge clk);
          #1;
          frame_fence = 0;
        end
        default: ;
      endcase
    end
    random_on = 0;
  endtask

  task automatic test_random();
    sdram_reset(3);
    random_on = 1;
    fork
      random_writer();
      random_loader();
      random_host();
      random_panes();
      random_video();
      random_faults(RANDOM_CYCLES);
    join
    $display("  %0d spare swaps, %0d loads, %0d unchanged, %0d replays accepted, %0d rejected, %0d cycles a selection waited",
             spare_swaps, loads, loads_unchanged, replays_accepted, replays_rejected, selection_waits);
    finish_test($sformatf("random traffic, seed %0d", SEED));
  endtask

  int seed_value;

  initial begin
    seed_value = SEED;
    void'($urandom(seed_value));
    errors = 0;
    passed = 0;
    failed = 0;
    epoch_writer = 0;
    epoch_loader = 0;
    epoch_host = 0;
    epoch_fb = 0;
    epoch_video = 0;
    render_valid = 0;
    render_complete = 0;
    render_stale = 0;
    render_record = 0;
    loader_reading = 0;
    model_reset();
    test_live_read_held();
    test_selection_during_read();
    test_reset_renumbers();
    test_window_bounds();
    test_freeze_render_reset();
    test_panes();
    test_loads_between_selections();
    spare_swaps = 0;
    replays_accepted = 0;
    replays_rejected = 0;
    loads = 0;
    loads_unchanged = 0;
    selection_waits = 0;
    test_random();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ring testbench failed");
    $finish;
  end

endmodule
