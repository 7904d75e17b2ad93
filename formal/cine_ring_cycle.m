const
  RING_SLOTS: 4;
  POSITIONS: RING_SLOTS - 1;
  WINDOW: RING_SLOTS - 2;
  POSITION_CODES: 4;
  -- record RECORD_LIMIT is never committed and stands for every later number
  RECORD_LIMIT: 4;
  FAULT_LIMIT: 1;

  STATUS_NONE: 0;
  STATUS_UNCHANGED: 1;
  STATUS_LOADING: 2;

  WRITTEN: RECORD_LIMIT + 1;
  GARBAGE: RECORD_LIMIT + 2;

  -- client inputs, a fence or reset taking the place of a request
  WR_NONE: 0;
  WR_BEGIN: 1;
  WR_COMMIT: 2;
  WR_ABORT: 3;
  WR_FENCE: 4;

  LD_NONE: 0;
  LD_REQ: 1;
  LD_REQ_FORCED: 2;
  LD_DONE: 3;
  LD_FENCE: 4;

  SEL_NONE: 0;
  SEL_LIVE: 1;
  SEL_REPLAY: 2;
  SEL_LAST: SEL_REPLAY + RECORD_LIMIT;
  SDRAM_RESET: SEL_LAST + 1;

type
  -- position registers are POSITION_BITS wide, so they can hold a code past the last position
  position_t: 0..POSITION_CODES - 1;
  slot_t: 0..RING_SLOTS - 1;
  record_t: 0..RECORD_LIMIT;
  content_t: 0..GARBAGE;
  status_t: 0..2;
  writer_t: enum { W_IDLE, W_WAIT, W_WRITING };
  loader_t: enum { L_IDLE, L_WAIT, L_READING };
  host_t: enum { H_IDLE, H_WAIT };

var
  -- controller registers
  position_slot: array [0..POSITIONS - 1] of slot_t;
  init_busy: boolean;
  init_position: position_t;
  next_position: position_t;
  newest_position: position_t;
  out_slot: slot_t;
  pin_valid: boolean;
  pin_out: boolean;
  pin_position: position_t;
  pin_record: record_t;
  fresh: boolean;
  reading: boolean;
  replay_active: boolean;
  newest_valid: boolean;
  newest_record: record_t;
  records_committed: record_t;

  pend_wr_begin: boolean;
  pend_wr_end: boolean;
  pend_wr_commit: boolean;
  pend_ld_req: boolean;
  pend_ld_force: boolean;
  pend_ld_have_valid: boolean;
  pend_ld_have_record: record_t;
  pend_ld_done: boolean;
  pend_sel: boolean;
  pend_sel_replay: boolean;
  pend_sel_record: record_t;
  load_first: boolean;

  ring_recent: array [0..1] of boolean;
  next_slot_read: slot_t;
  load_slot_read: slot_t;
  next_slot_q: slot_t;
  load_table_slot: slot_t;
  swap_q: boolean;
  load_none_q: boolean;
  load_unchanged_q: boolean;
  sel_in_window_q: boolean;
  sel_pinned_q: boolean;
  sel_position_q: position_t;

  wr_grant: boolean;
  wr_slot: slot_t;
  ld_resp: boolean;
  ld_status: status_t;
  ld_record: record_t;
  ld_slot: slot_t;
  sel_resp: boolean;
  sel_accepted: boolean;

  -- sdram contents, by record number
  content: array [slot_t] of content_t;

  -- clients
  writer: writer_t;
  writer_slot: slot_t;
  loader: loader_t;
  loader_slot: slot_t;
  loader_record: record_t;
  render_valid: boolean;
  render_complete: boolean;
  render_stale: boolean;
  render_record: record_t;
  host: host_t;
  host_replay: boolean;
  host_record: record_t;
  host_expect: boolean;
  shown_replay: boolean;
  shown_record: record_t;
  load_passed: boolean;
  faults: 0..FAULT_LIMIT;

function pin_slot(): slot_t;
begin
  if pin_out then
    return out_slot;
  end;
  assert pin_position < POSITIONS "pin position out of range";
  return position_slot[pin_position];
end;

function table_read(position: position_t): slot_t;
begin
  assert position < POSITIONS "table read out of range";
  return position_slot[position];
end;

function selectable(value: record_t): boolean;
begin
  return (newest_valid & value <= newest_record & newest_record - value < WINDOW)
       | (pin_valid & value = pin_record);
end;

procedure reset_controller();
begin
  init_busy := true;
  init_position := 0;
  next_position := 0;
  newest_position := 0;
  out_slot := POSITIONS;
  pin_valid := false;
  pin_out := false;
  pin_position := 0;
  pin_record := 0;
  fresh := true;
  reading := false;
  replay_active := false;
  newest_valid := false;
  newest_record := 0;
  records_committed := 0;
  wr_grant := false;
  wr_slot := 0;
  ld_resp := false;
  ld_status := STATUS_NONE;
  ld_record := 0;
  ld_slot := 0;
  sel_resp := false;
  sel_accepted := false;

  pend_wr_begin := false;
  pend_wr_end := false;
  pend_wr_commit := false;
  pend_ld_req := false;
  pend_ld_force := false;
  pend_ld_have_valid := false;
  pend_ld_have_record := 0;
  pend_ld_done := false;
  pend_sel := false;
  pend_sel_replay := false;
  pend_sel_record := 0;
  load_first := false;

  ring_recent[0] := true;
  ring_recent[1] := true;
end;

procedure reset_clients();
begin
  writer := W_IDLE;
  writer_slot := 0;
  loader := L_IDLE;
  loader_slot := 0;
  loader_record := 0;
  host := H_IDLE;
  host_record := 0;
  host_replay := false;
  host_expect := false;
  shown_replay := false;
  shown_record := 0;
  load_passed := false;
  for s: slot_t do content[s] := GARBAGE; end;
end;

startstate
begin
  reset_controller();
  for p := 0 to POSITIONS - 1 do position_slot[p] := p; end;
  next_slot_read := 0;
  load_slot_read := 0;
  next_slot_q := 0;
  load_table_slot := 0;
  swap_q := false;
  load_none_q := false;
  load_unchanged_q := false;
  sel_in_window_q := false;
  sel_pinned_q := false;
  sel_position_q := 0;
  reset_clients();
  render_valid := false;
  render_complete := false;
  render_stale := false;
  render_record := 0;
  faults := 0;
end;

-- one rule per combination of inputs, one step per clk_sdram cycle
ruleset writer_input: 0..4; loader_input: 0..4; host_input: 0..SDRAM_RESET do
rule "clock"
  (writer_input = WR_NONE
   | (writer_input = WR_BEGIN & writer = W_IDLE)
   | (writer_input = WR_COMMIT & writer = W_WRITING & records_committed < RECORD_LIMIT)
   | (writer_input = WR_ABORT & writer = W_WRITING)
   | (writer_input = WR_FENCE & faults < FAULT_LIMIT))
  & (loader_input = LD_NONE
   | (loader_input = LD_REQ & loader = L_IDLE & render_complete)
   | (loader_input = LD_REQ_FORCED & loader = L_IDLE)
   | (loader_input = LD_DONE & loader = L_READING)
   | (loader_input = LD_FENCE & faults < FAULT_LIMIT))
  & (host_input = SEL_NONE
   | (host_input <= SEL_LAST & host = H_IDLE)
   | (host_input = SDRAM_RESET & faults < FAULT_LIMIT & writer_input = WR_NONE & loader_input = LD_NONE))
==>
var
  rst: boolean;
  wr_fence: boolean;
  ld_fence: boolean;
  wr_begin: boolean;
  wr_commit: boolean;
  wr_abort: boolean;
  ld_req: boolean;
  ld_done: boolean;
  sel_req: boolean;
  sel_replay: boolean;
  sel_record: record_t;

  ring_quiet: boolean;
  serve_wr_end: boolean;
  serve_wr_begin: boolean;
  serve_ld_done: boolean;
  serve_sel: boolean;
  serve_ld_req: boolean;
  ring_change: boolean;

  next_slot: slot_t;
  load_position: position_t;
  swap: boolean;
  load_target: record_t;
  load_none: boolean;
  load_unchanged: boolean;
  load_slot: slot_t;
  sel_age: -RECORD_LIMIT..RECORD_LIMIT;
  sel_in_window: boolean;
  sel_pinned: boolean;
  sel_offset: 0..POSITION_CODES - 1;
  sel_back: -POSITION_CODES..POSITION_CODES;
  sel_position: position_t;

  granted: boolean;
  granted_slot: slot_t;
  answered: boolean;
  answer_status: status_t;
  answer_record: record_t;
  answer_slot: slot_t;
  selected: boolean;
  selected_accepted: boolean;
  committed_before: record_t;
begin
  rst := host_input = SDRAM_RESET;
  wr_fence := writer_input = WR_FENCE;
  ld_fence := loader_input = LD_FENCE;
  wr_begin := writer_input = WR_BEGIN;
  wr_commit := writer_input = WR_COMMIT;
  wr_abort := writer_input = WR_ABORT;
  ld_req := loader_input = LD_REQ | loader_input = LD_REQ_FORCED;
  ld_done := loader_input = LD_DONE;
  sel_req := host_input != SEL_NONE & host_input <= SEL_LAST;
  sel_replay := host_input >= SEL_REPLAY & host_input <= SEL_LAST;
  if sel_replay then sel_record := host_input - SEL_REPLAY; else sel_record := 0; end;

  -- outputs seen by the clients in this cycle
  granted := wr_grant;
  granted_slot := wr_slot;
  answered := ld_resp;
  answer_status := ld_status;
  answer_record := ld_record;
  answer_slot := ld_slot;
  selected := sel_resp;
  selected_accepted := sel_accepted;
  committed_before := records_committed;

  -- serve decisions
  ring_quiet := !ring_recent[0] & !ring_recent[1];
  serve_wr_end := !init_busy & !wr_fence & pend_wr_end & ring_quiet;
  serve_wr_begin := !init_busy & !wr_fence & pend_wr_begin & !pend_wr_end & ring_quiet;
  serve_ld_done := !init_busy & !ld_fence & pend_ld_done & !serve_wr_end & !serve_wr_begin;
  serve_sel := !init_busy & pend_sel & !reading & !load_first & !serve_wr_end & !serve_wr_begin
               & ring_quiet;
  serve_ld_req := !init_busy & !ld_fence & pend_ld_req & !pend_ld_done
                  & !serve_wr_end & !serve_wr_begin & !serve_sel & ring_quiet;
  if serve_sel then
    assert host = H_WAIT "selection served with no request outstanding";
    host_expect := !host_replay | selectable(host_record);
    if ld_req | (loader = L_WAIT & !answered) then
      assert !load_passed "load request waits behind two selections";
      load_passed := true;
    end;
  end;
  ring_change := init_busy | serve_wr_end | serve_wr_begin | serve_ld_req | serve_sel | ld_req | sel_req;

  -- table reads and tests ahead of their registers
  next_slot := table_read(next_position);
  if replay_active then load_position := pin_position; else load_position := newest_position; end;
  swap := pin_valid & !pin_out & pin_position = next_position;
  if replay_active then load_target := pin_record; else load_target := newest_record; end;
  load_none := !replay_active & !newest_valid;
  load_unchanged := !pend_ld_force & !fresh & pend_ld_have_valid & pend_ld_have_record = load_target;
  if replay_active & pin_out then load_slot := out_slot; else load_slot := load_table_slot; end;

  -- window arithmetic on POSITION_BITS wide fields, as in the RTL
  sel_age := newest_record - pend_sel_record;
  sel_in_window := newest_valid & sel_age >= 0 & sel_age < WINDOW;
  sel_pinned := pin_valid & pend_sel_record = pin_record;
  sel_offset := (sel_age + 2 * POSITION_CODES) % POSITION_CODES;
  sel_back := newest_position - sel_offset;
  if sel_back < 0 then
    sel_position := (sel_back + POSITIONS) % POSITION_CODES;
  else
    sel_position := sel_back;
  end;

  -- table write
  if init_busy then
    position_slot[init_position] := init_position;
  elsif serve_wr_begin & swap_q then
    position_slot[next_position] := out_slot;
  end;

  -- ring state and responses
  if rst then
    reset_controller();
  else
    wr_grant := false;
    ld_resp := false;
    sel_resp := false;

    if init_busy then
      if init_position = POSITIONS - 1 then
        init_busy := false;
      end;
      init_position := init_position + 1;
    end;

    if serve_wr_end & pend_wr_commit then
      assert records_committed < RECORD_LIMIT "record limit of the model exceeded";
      newest_valid := true;
      newest_record := records_committed;
      records_committed := records_committed + 1;
      newest_position := next_position;
      if next_position = POSITIONS - 1 then
        next_position := 0;
      else
        next_position := next_position + 1;
      end;
    end;

    if serve_wr_begin then
      wr_grant := true;
      if swap_q then
        wr_slot := out_slot;
        out_slot := next_slot_q;
        pin_out := true;
      else
        wr_slot := next_slot_q;
      end;
    end;

    if serve_ld_done then
      reading := false;
    end;

    if serve_ld_req then
      ld_resp := true;
      ld_record := load_target;
      ld_slot := load_slot;
      if load_none_q then
        ld_status := STATUS_NONE;
      elsif load_unchanged_q then
        ld_status := STATUS_UNCHANGED;
      else
        ld_status := STATUS_LOADING;
        reading := true;
        fresh := false;
        if !replay_active then
          pin_valid := true;
          pin_out := false;
          pin_position := newest_position;
          pin_record := newest_record;
        end;
      end;
    end;

    if serve_sel then
      sel_resp := true;
      if !pend_sel_replay then
        replay_active := false;
        sel_accepted := true;
      elsif sel_pinned_q then
        replay_active := true;
        sel_accepted := true;
      elsif sel_in_window_q then
        replay_active := true;
        sel_accepted := true;
        pin_valid := true;
        pin_out := false;
        pin_position := sel_position_q;
        pin_record := pend_sel_record;
      else
        sel_accepted := false;
      end;
    end;

    if ld_fence then
      reading := false;
    end;

    if ld_fence | serve_ld_req then
      load_first := false;
    elsif serve_sel & (pend_ld_req | ld_req) then
      load_first := true;
    end;

    -- held outputs are read only with their pulse, so they are cleared to merge states
    if !wr_grant then wr_slot := 0; end;
    if !ld_resp then
      ld_status := STATUS_NONE;
      ld_record := 0;
      ld_slot := 0;
    end;
    if !sel_resp then sel_accepted := false; end;

    -- request capture
    if wr_fence then
      pend_wr_begin := false;
      pend_wr_end := false;
    else
      if wr_begin then
        pend_wr_begin := true;
      elsif serve_wr_begin then
        pend_wr_begin := false;
      end;
      if wr_commit | wr_abort then
        pend_wr_end := true;
        pend_wr_commit := wr_commit;
      elsif serve_wr_end then
        pend_wr_end := false;
      end;
    end;

    if ld_fence then
      pend_ld_req := false;
      pend_ld_done := false;
    else
      if ld_req then
        pend_ld_req := true;
        pend_ld_force := loader_input = LD_REQ_FORCED;
        pend_ld_have_valid := render_valid;
        if render_valid then
          pend_ld_have_record := render_record;
        else
          pend_ld_have_record := 0;
        end;
      elsif serve_ld_req then
        pend_ld_req := false;
      end;
      if ld_done then
        pend_ld_done := true;
      elsif serve_ld_done then
        pend_ld_done := false;
      end;
    end;

    if sel_req then
      pend_sel := true;
      pend_sel_replay := sel_replay;
      pend_sel_record := sel_record;
    elsif serve_sel then
      pend_sel := false;
    end;

    ring_recent[1] := ring_recent[0];
    ring_recent[0] := ring_change;
  end;

  -- pipeline registers, not reset
  next_slot_q := next_slot_read;
  load_table_slot := load_slot_read;
  next_slot_read := next_slot;
  load_slot_read := table_read(load_position);
  swap_q := swap;
  load_none_q := load_none;
  load_unchanged_q := load_unchanged;
  sel_in_window_q := sel_in_window;
  sel_pinned_q := sel_pinned;
  sel_position_q := sel_position;

  -- clear values that no serve can read before they are refilled, to merge states. a serve needs
  -- its request captured first, and these registers are refilled in the cycle of capture or later
  if !pend_wr_end then pend_wr_commit := false; end;
  if !pend_wr_begin then
    next_slot_q := 0;
    swap_q := false;
  end;
  if !pend_ld_req then
    pend_ld_force := false;
    pend_ld_have_valid := false;
    pend_ld_have_record := 0;
    load_slot_read := 0;
    load_table_slot := 0;
    load_none_q := false;
    load_unchanged_q := false;
  end;
  if !pend_sel then
    pend_sel_replay := false;
    pend_sel_record := 0;
    sel_in_window_q := false;
    sel_pinned_q := false;
    sel_position_q := 0;
  end;

  -- writer
  if granted then
    assert writer = W_WAIT "grant not expected by the writer";
    writer := W_WRITING;
    writer_slot := granted_slot;
    content[writer_slot] := WRITTEN;
  end;
  if wr_begin then
    writer := W_WAIT;
  elsif wr_commit then
    content[writer_slot] := committed_before;
    writer := W_IDLE;
    writer_slot := 0;
  elsif wr_abort then
    writer := W_IDLE;
    writer_slot := 0;
  end;

  -- loader
  if answered then
    assert loader = L_WAIT "load response not expected by the loader";
    if answer_status = STATUS_NONE then
      assert !shown_replay & committed_before = 0 "load answered none with a record to show";
      loader := L_IDLE;
    else
      if shown_replay then
        assert answer_record = shown_record "replay load of a record other than the one selected";
      else
        assert committed_before > 0 & answer_record = committed_before - 1
          "live load of a record other than the newest";
      end;
      if answer_status = STATUS_UNCHANGED then
        assert render_valid & render_complete & !render_stale & render_record = answer_record
          "unchanged answered for a volume the beam memories do not hold";
        loader := L_IDLE;
      else
        assert content[answer_slot] = answer_record "granted slot does not hold the granted record";
        loader := L_READING;
        loader_slot := answer_slot;
        loader_record := answer_record;
        render_complete := false;
      end;
    end;
  end;
  if ld_req then
    loader := L_WAIT;
  elsif ld_done then
    render_valid := true;
    render_stale := false;
    render_record := loader_record;
    render_complete := true;
    loader := L_IDLE;
    loader_slot := 0;
    loader_record := 0;
  end;

  -- host
  if selected then
    assert host = H_WAIT "selection response not expected by the host";
    assert selected_accepted = host_expect "selection answered against the window and pin";
    if host_replay then
      if selected_accepted then
        shown_replay := true;
        shown_record := host_record;
      end;
    else
      shown_replay := false;
    end;
    host := H_IDLE;
    host_replay := false;
    host_record := 0;
    host_expect := false;
  end;
  if sel_req then
    host := H_WAIT;
    host_replay := sel_replay;
    host_record := sel_record;
  end;

  if !shown_replay then shown_record := 0; end;

  -- faults
  if rst | wr_fence | ld_fence then
    faults := faults + 1;
  end;
  if rst then
    if loader != L_IDLE then render_complete := false; end;
    if render_valid then render_stale := true; end;
    reset_clients();
  end;
  if wr_fence then
    writer := W_IDLE;
    writer_slot := 0;
  end;
  if ld_fence then
    loader := L_IDLE;
    loader_slot := 0;
    loader_record := 0;
    render_valid := false;
    render_complete := false;
    render_stale := false;
    render_record := 0;
  end;

  if loader != L_WAIT then load_passed := false; end;
end;
end;

-- properties

invariant "slots form a permutation"
  init_busy |
  forall p: 0..POSITIONS - 1 do
    position_slot[p] != out_slot &
    forall q: 0..POSITIONS - 1 do p = q | position_slot[p] != position_slot[q] end
  end;

invariant "positions follow record order"
  init_busy | !newest_valid
  | (newest_position = newest_record % POSITIONS & next_position = records_committed % POSITIONS);

invariant "window records intact"
  init_busy | !newest_valid |
  forall age: 0..WINDOW - 1 do
    age > newest_record | content[position_slot[(newest_record - age) % POSITIONS]] = newest_record - age
  end;

invariant "pinned record intact"
  init_busy | !pin_valid | content[pin_slot()] = pin_record;

invariant "replay has a pin"
  !replay_active | pin_valid;

invariant "selected record is the pinned record"
  !shown_replay | sel_resp | (pin_valid & pin_record = shown_record & replay_active);

invariant "writer never writes a slot under read"
  !(writer = W_WRITING & loader = L_READING & writer_slot = loader_slot);

invariant "writer never writes the pinned record"
  !(writer = W_WRITING & pin_valid & !init_busy & writer_slot = pin_slot());

invariant "loader holds a complete record"
  loader != L_READING | content[loader_slot] = loader_record;

invariant "read slot holds the pinned record"
  loader != L_READING | (pin_valid & pin_record = loader_record & pin_slot() = loader_slot);

liveness "writer gets a slot"
  writer != W_WAIT;

liveness "loader gets an answer"
  loader != L_WAIT;

liveness "host gets an answer"
  host != H_WAIT;
