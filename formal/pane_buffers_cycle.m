const
  PANES: 2;
  BUFFERS: 3;
  FAULT_LIMIT: 2;

  FREE: 0;
  WRITING: 1;
  READY: 2;
  SHOWN: 3;

  -- client inputs, a fence or reset taking the place of a request
  FB_NONE: 0;
  FB_BEGIN: 1;
  FB_DONE: FB_BEGIN + PANES;
  FB_ABORT: FB_DONE + 1;
  FB_FENCE: FB_ABORT + 1;

  FRAME_NONE: 0;
  FRAME_BEGIN: 1;
  FRAME_FENCE: 2;
  SDRAM_RESET: 3;

type
  pane_t: 0..PANES - 1;
  buffer_t: 0..BUFFERS - 1;
  buffer_state_t: 0..3;
  data_t: enum { D_GARBAGE, D_PARTIAL, D_COMPLETE };
  writer_t: enum { W_IDLE, W_WAIT, W_WRITING };
  fetcher_t: enum { V_IDLE, V_WAIT, V_FRAME };

var
  -- controller registers
  buffer_state: array [pane_t] of array [buffer_t] of buffer_state_t;
  fb_writing: boolean;
  fb_write_pane: pane_t;
  fb_grant: boolean;
  fb_buffer: buffer_t;
  frame_grant: boolean;
  shown_valid: array [pane_t] of boolean;
  shown_buffer: array [pane_t] of buffer_t;

  pend_fb_begin: boolean;
  pend_fb_pane: pane_t;
  pend_fb_end: boolean;
  pend_fb_done: boolean;
  pend_frame: boolean;

  pane_quiet: boolean;
  fb_fence_q: boolean;
  free_found_q: boolean;
  free_buffer_q: buffer_t;
  pane_ready_q: array [pane_t] of boolean;
  pane_shown_q: array [pane_t] of boolean;
  ready_index_q: array [pane_t] of buffer_t;
  shown_index_q: array [pane_t] of buffer_t;

  -- sdram contents
  data: array [pane_t] of array [buffer_t] of data_t;

  -- clients
  writer: writer_t;
  writer_pane: pane_t;
  writer_buffer: buffer_t;
  fetcher: fetcher_t;
  frame_valid: array [pane_t] of boolean;
  frame_buffer: array [pane_t] of buffer_t;
  expect_valid: array [pane_t] of boolean;
  expect_buffer: array [pane_t] of buffer_t;
  faults: 0..FAULT_LIMIT;

procedure reset_controller();
begin
  for p: pane_t do
    for b: buffer_t do buffer_state[p][b] := FREE; end;
    shown_valid[p] := false;
    shown_buffer[p] := 0;
  end;
  fb_writing := false;
  fb_write_pane := 0;
  fb_grant := false;
  fb_buffer := 0;
  frame_grant := false;
  pend_fb_begin := false;
  pend_fb_pane := 0;
  pend_fb_end := false;
  pend_fb_done := false;
  pend_frame := false;
  pane_quiet := false;
  fb_fence_q := false;
end;

procedure reset_writer();
begin
  writer := W_IDLE;
  writer_pane := 0;
  writer_buffer := 0;
end;

procedure reset_fetcher();
begin
  fetcher := V_IDLE;
  for p: pane_t do
    frame_valid[p] := false;
    frame_buffer[p] := 0;
    expect_valid[p] := false;
    expect_buffer[p] := 0;
  end;
end;

startstate
begin
  reset_controller();
  free_found_q := false;
  free_buffer_q := 0;
  for p: pane_t do
    pane_ready_q[p] := false;
    pane_shown_q[p] := false;
    ready_index_q[p] := 0;
    shown_index_q[p] := 0;
    for b: buffer_t do data[p][b] := D_GARBAGE; end;
  end;
  reset_writer();
  reset_fetcher();
  faults := 0;
end;

-- one rule per combination of inputs, one step per clk_sdram cycle
ruleset writer_input: 0..FB_FENCE; fetcher_input: 0..SDRAM_RESET do
rule "clock"
  (writer_input = FB_NONE
   | (writer_input >= FB_BEGIN & writer_input < FB_DONE & writer = W_IDLE)
   | ((writer_input = FB_DONE | writer_input = FB_ABORT) & writer = W_WRITING)
   | (writer_input = FB_FENCE & faults < FAULT_LIMIT))
  & (fetcher_input = FRAME_NONE
   | (fetcher_input = FRAME_BEGIN & fetcher != V_WAIT)
   | (fetcher_input = FRAME_FENCE & faults < FAULT_LIMIT)
   | (fetcher_input = SDRAM_RESET & faults < FAULT_LIMIT & writer_input = FB_NONE))
==>
var
  rst: boolean;
  fb_fence: boolean;
  frame_fence: boolean;
  fb_begin: boolean;
  fb_pane: pane_t;
  fb_done: boolean;
  fb_abort: boolean;
  frame_begin: boolean;

  serve_fb_end: boolean;
  serve_fb_begin: boolean;
  serve_frame: boolean;
  pane_change: boolean;

  free_found: boolean;
  free_buffer: buffer_t;
  pane_ready: array [pane_t] of boolean;
  pane_shown: array [pane_t] of boolean;
  ready_index: array [pane_t] of buffer_t;
  shown_index: array [pane_t] of buffer_t;
  old_state: array [pane_t] of array [buffer_t] of buffer_state_t;

  granted: boolean;
  granted_buffer: buffer_t;
  framed: boolean;
  framed_valid: array [pane_t] of boolean;
  framed_buffer: array [pane_t] of buffer_t;
begin
  rst := fetcher_input = SDRAM_RESET;
  fb_fence := writer_input = FB_FENCE;
  frame_fence := fetcher_input = FRAME_FENCE;
  fb_begin := writer_input >= FB_BEGIN & writer_input < FB_DONE;
  if fb_begin then fb_pane := writer_input - FB_BEGIN; else fb_pane := 0; end;
  fb_done := writer_input = FB_DONE;
  fb_abort := writer_input = FB_ABORT;
  frame_begin := fetcher_input = FRAME_BEGIN;

  -- outputs seen by the clients in this cycle
  granted := fb_grant;
  granted_buffer := fb_buffer;
  framed := frame_grant;
  for p: pane_t do
    framed_valid[p] := shown_valid[p];
    framed_buffer[p] := shown_buffer[p];
  end;

  -- serve decisions
  serve_fb_end := !fb_fence & pend_fb_end & pane_quiet;
  serve_fb_begin := !fb_fence & pend_fb_begin & !pend_fb_end & pane_quiet;
  serve_frame := !frame_fence & pend_frame & !serve_fb_end & !serve_fb_begin & pane_quiet;
  pane_change := serve_fb_end | serve_fb_begin | serve_frame | fb_begin | (fb_fence & !fb_fence_q);

  -- searches ahead of their registers
  free_found := false;
  free_buffer := 0;
  for b := BUFFERS - 1 to 0 by -1 do
    if buffer_state[pend_fb_pane][b] = FREE then
      free_found := true;
      free_buffer := b;
    end;
  end;
  for p: pane_t do
    pane_ready[p] := false;
    pane_shown[p] := false;
    ready_index[p] := 0;
    shown_index[p] := 0;
    for b: buffer_t do
      if buffer_state[p][b] = READY then
        pane_ready[p] := true;
        ready_index[p] := b;
      end;
      if buffer_state[p][b] = SHOWN then
        pane_shown[p] := true;
        shown_index[p] := b;
      end;
    end;
  end;

  if serve_fb_begin then
    assert free_found_q "no free buffer for the writer";
  end;
  if serve_frame then
    for p: pane_t do
      expect_valid[p] := pane_ready[p] | pane_shown[p];
      if pane_ready[p] then
        expect_buffer[p] := ready_index[p];
      else
        expect_buffer[p] := shown_index[p];
      end;
    end;
  end;

  -- request capture
  if rst then
    reset_controller();
  else
    if fb_fence then
      pend_fb_begin := false;
      pend_fb_end := false;
    else
      if fb_begin then
        pend_fb_begin := true;
        pend_fb_pane := fb_pane;
      elsif serve_fb_begin then
        pend_fb_begin := false;
      end;
      if fb_done | fb_abort then
        pend_fb_end := true;
        pend_fb_done := fb_done;
      elsif serve_fb_end then
        pend_fb_end := false;
      end;
    end;
    if frame_fence then
      pend_frame := false;
    elsif frame_begin then
      pend_frame := true;
    elsif serve_frame then
      pend_frame := false;
    end;

    -- buffer states
    old_state := buffer_state;
    fb_grant := false;
    frame_grant := false;

    if serve_fb_end & fb_writing then
      fb_writing := false;
      for b: buffer_t do
        if old_state[fb_write_pane][b] = WRITING then
          if pend_fb_done then
            buffer_state[fb_write_pane][b] := READY;
          else
            buffer_state[fb_write_pane][b] := FREE;
          end;
        elsif pend_fb_done & old_state[fb_write_pane][b] = READY then
          buffer_state[fb_write_pane][b] := FREE;
        end;
      end;
    end;

    if serve_fb_begin & free_found_q then
      fb_writing := true;
      fb_write_pane := pend_fb_pane;
      fb_grant := true;
      fb_buffer := free_buffer_q;
      buffer_state[pend_fb_pane][free_buffer_q] := WRITING;
    end;

    if serve_frame then
      frame_grant := true;
      for p: pane_t do
        shown_valid[p] := pane_ready_q[p] | pane_shown_q[p];
        if pane_ready_q[p] then
          shown_buffer[p] := ready_index_q[p];
          buffer_state[p][ready_index_q[p]] := SHOWN;
          if pane_shown_q[p] then
            buffer_state[p][shown_index_q[p]] := FREE;
          end;
        else
          shown_buffer[p] := shown_index_q[p];
        end;
      end;
    end;

    -- the fence loop comes last in the RTL, so it wins over a serve in the same cycle
    if fb_fence then
      fb_writing := false;
      for b: buffer_t do
        if old_state[fb_write_pane][b] = WRITING then
          buffer_state[fb_write_pane][b] := FREE;
        end;
      end;
    end;

    pane_quiet := !pane_change;
    fb_fence_q := fb_fence;
  end;

  -- search registers, not reset
  free_found_q := free_found;
  free_buffer_q := free_buffer;
  for p: pane_t do
    pane_ready_q[p] := pane_ready[p];
    pane_shown_q[p] := pane_shown[p];
    ready_index_q[p] := ready_index[p];
    shown_index_q[p] := shown_index[p];
  end;

  -- clear values that no serve can read before they are refilled, to merge states
  if !fb_grant then fb_buffer := 0; end;
  if !frame_grant then
    for p: pane_t do
      shown_valid[p] := false;
      shown_buffer[p] := 0;
    end;
  end;
  if !fb_writing then fb_write_pane := 0; end;
  if !pend_fb_end then pend_fb_done := false; end;
  if !pend_fb_begin then
    pend_fb_pane := 0;
    free_found_q := false;
    free_buffer_q := 0;
  end;
  if !pend_frame then
    for p: pane_t do
      pane_ready_q[p] := false;
      pane_shown_q[p] := false;
      ready_index_q[p] := 0;
      shown_index_q[p] := 0;
    end;
  end;

  -- frame-buffer writer
  if granted then
    assert writer = W_WAIT "grant not expected by the writer";
    writer := W_WRITING;
    writer_buffer := granted_buffer;
    data[writer_pane][writer_buffer] := D_PARTIAL;
  end;
  if fb_begin then
    writer := W_WAIT;
    writer_pane := fb_pane;
  elsif fb_done then
    data[writer_pane][writer_buffer] := D_COMPLETE;
    reset_writer();
  elsif fb_abort then
    reset_writer();
  end;

  -- video fetcher
  if framed then
    assert fetcher = V_WAIT "frame grant not expected by the fetcher";
    for p: pane_t do
      assert framed_valid[p] = expect_valid[p] & (!framed_valid[p] | framed_buffer[p] = expect_buffer[p])
        "frame does not show the newest complete buffer";
      frame_valid[p] := framed_valid[p];
      frame_buffer[p] := framed_buffer[p];
      if framed_valid[p] then
        assert data[p][framed_buffer[p]] = D_COMPLETE "frame shows an incomplete pane";
      end;
      expect_valid[p] := false;
      expect_buffer[p] := 0;
    end;
    fetcher := V_FRAME;
  end;
  if frame_begin then
    for p: pane_t do
      frame_valid[p] := false;
      frame_buffer[p] := 0;
    end;
    fetcher := V_WAIT;
  end;

  -- faults
  if rst | fb_fence | frame_fence then
    faults := faults + 1;
  end;
  if rst then
    for p: pane_t do
      for b: buffer_t do data[p][b] := D_GARBAGE; end;
    end;
    reset_writer();
    reset_fetcher();
  end;
  if fb_fence then
    reset_writer();
  end;
  if frame_fence then
    reset_fetcher();
  end;
end;
end;

-- properties

invariant "one plane written at a time"
  forall p: pane_t do forall b: buffer_t do forall q: pane_t do forall c: buffer_t do
    (p = q & b = c) | buffer_state[p][b] != WRITING | buffer_state[q][c] != WRITING
  end end end end;

invariant "one ready and one shown buffer per pane"
  forall p: pane_t do forall b: buffer_t do forall c: buffer_t do
    b = c | buffer_state[p][b] = FREE | buffer_state[p][b] = WRITING | buffer_state[p][b] != buffer_state[p][c]
  end end end;

invariant "writer owns a writing buffer"
  writer != W_WRITING | buffer_state[writer_pane][writer_buffer] = WRITING;

invariant "ready and shown buffers are complete"
  forall p: pane_t do forall b: buffer_t do
    (buffer_state[p][b] != READY & buffer_state[p][b] != SHOWN) | data[p][b] = D_COMPLETE
  end end;

invariant "pane on screen is not written"
  fetcher != V_FRAME |
  forall p: pane_t do
    !frame_valid[p]
    | (data[p][frame_buffer[p]] = D_COMPLETE
       & !(writer = W_WRITING & writer_pane = p & writer_buffer = frame_buffer[p]))
  end;

liveness "writer gets a buffer"
  writer != W_WAIT;

liveness "fetcher gets a frame"
  fetcher != V_WAIT;
