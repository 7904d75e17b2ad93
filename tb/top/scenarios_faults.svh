    localparam bit [15:0] IRQ_ENABLE = 16'h0018, COMMITS_REFUSED = 16'h0080;

    // ci size runs the live figures 100 times faster, as LIVE_WINDOW (2 ms against 200 ms)
    localparam real TIME_SCALE = 200.0e6 / LIVE_WINDOW;
    localparam real WORST_PASS = 19.2e6 / TIME_SCALE;
    localparam real PLANE_RATE_MIN = 30.0 * TIME_SCALE;
    localparam real LIVE_VOLUMES_PER_SECOND = 25.0;

    // a load request is answered within 11 clk_sdram cycles and 3 more for each writer request
    // served meanwhile (doc/cine_ring.rst)
    localparam int LOAD_ANSWER_CYCLES = 11, WRITER_SERVE_CYCLES = 3;

    // +break_check=<name> plants one bad input, so that the checks it aims at are seen to fail
    string break_name = "";

    initial begin
        if (!$value$plusargs("break_check=%s", break_name)) break_name = "";
        if (break_name != "") $display("tb_top: bad input %s", break_name);
    end

    function automatic bit breaking(input string name);
        return break_name == name;
    endfunction

    // gray value of the background used by the display checks, and its expected slot
    localparam bit [7:0] BACKGROUND_GRAY = 8'h30;
    localparam int BACKGROUND_SLOT = 3;

    // frame log: when each whole frame began (first DE), what each pane showed and its background
    // errors. A pane shows the case (C), the background (B), black (0) or anything else (X).
    real   frame_began = 0.0;
    bit    frame_armed = 1'b1;
    bit    display_watch = 1'b0;
    real   display_start [$];
    string display_code [$];
    int    display_background [$];
    int    background_errors_seen = 0;
    localparam int BLACK_SLOT = 2;

    always @(posedge vid_clk) begin
        if (vid_vs) frame_armed = 1'b1;
        else if (vid_de && frame_armed) begin
            frame_began = $realtime;
            frame_armed = 1'b0;
        end
    end

    always @(capture.frame_done) begin
        string code;
        if (display_watch) begin
            code = "";
            for (int p = 0; p < 3; p++)
                code = {code, capture.pane_matches(0, p) ? "C" : capture.pane_matches(BACKGROUND_SLOT, p) ? "B"
                              : capture.pane_matches(BLACK_SLOT, p) ? "0" : "X"};
            display_start.push_back(frame_began);
            display_code.push_back(code);
            display_background.push_back(capture.background_errors - background_errors_seen);
        end
        background_errors_seen = capture.background_errors;
    end

    // probes and clock holds reach into the design, so a netlist bench has neither
`ifndef SLAB_NETLIST
    localparam bit PROBES = 1'b1;

    // a held clock is the PLL output pin forced low, set and let go at a falling edge of the PLL's
    // own register, so neither end makes a runt pulse
    task automatic hold_clock(input int domain, input bit hold);
        case (domain)
            1: begin
                @(negedge dut.clocks.pll_a.clkop_q);
                if (hold) force dut.clocks.pll_a.CLKOP = 1'b0;
                else release dut.clocks.pll_a.CLKOP;
            end
            2: begin
                @(negedge dut.clocks.pll_a.clkos_q);
                if (hold) force dut.clocks.pll_a.CLKOS = 1'b0;
                else release dut.clocks.pll_a.CLKOS;
            end
            default: begin
                @(negedge dut.clocks.pll_b.clkop_q);
                if (hold) force dut.clocks.pll_b.CLKOP = 1'b0;
                else release dut.clocks.pll_b.CLKOP;
            end
        endcase
    endtask

    // clk_ctrl cycles, and the cycle in which each domain's fence last dropped
    longint ctrl_cycle = 0;
    longint fence_drop_cycle [0:3];
    real    fence_drop_time [0:3];
    bit [3:0] fence_seen = 4'b0000;

    always @(posedge dut.clk_ctrl) begin
        ctrl_cycle++;
        for (int d = 0; d < 4; d++) begin
            if (fence_seen[d] && !dut.in_reset[d]) begin
                fence_drop_cycle[d] = ctrl_cycle;
                fence_drop_time[d] = $realtime;
            end
            fence_seen[d] = dut.in_reset[d];
        end
    end

    // first clk_ctrl cycle of a selection sent to sdram and of a new BACKGROUND value
    longint selection_cycle = 0;
    longint background_cycle = 0;
    real    selection_time = 0.0;
    real    background_time = 0.0;
    bit     selection_level = 1'b0;
    bit [23:0] background_value = 24'h0;

    always @(posedge dut.clk_ctrl) begin
        if (dut.select_src_valid && !selection_level) begin
            selection_cycle = ctrl_cycle;
            selection_time = $realtime;
        end
        selection_level = dut.select_src_valid;
        if (dut.background_src_data != background_value) begin
            background_cycle = ctrl_cycle;
            background_time = $realtime;
        end
        background_value = dut.background_src_data;
    end

    // clk_ctrl cycle of the last commit, its acknowledge and the last table write at the register file
    longint commit_cycle = 0;
    longint commit_ack_cycle = 0;
    longint table_write_cycle = 0;
    real    commit_ack_time = 0.0;
    real    table_write_time = 0.0;
    bit     commit_ready_level = 1'b1;

    always @(posedge dut.clk_ctrl) begin
        if (dut.commit_src_ready && !commit_ready_level) begin
            commit_ack_cycle = ctrl_cycle;
            commit_ack_time = $realtime;
        end
        commit_ready_level = dut.commit_src_ready;
        if (dut.host.registers.commit_valid) commit_cycle = ctrl_cycle;
        if (dut.host.registers.table_request) begin
            table_write_cycle = ctrl_cycle;
            table_write_time = $realtime;
        end
    end

    // faults planted by force for +break_check
    localparam int LINE_BITS = $clog2(V_ACTIVE + V_FRONT + V_SYNC + V_BACK);

    task automatic plant(input string name, input bit on);
        if (!breaking(name)) return;
        case (name)
            "commit_quiet":
                if (on) force dut.host.registers.commit_quiet = 2'd0;
                else release dut.host.registers.commit_quiet;
            "quiet_stuck":
                if (on) force dut.host.registers.commit_quiet = 2'd3;
                else release dut.host.registers.commit_quiet;
            "stale_rows":
                if (on) begin
                    force dut.lines.line_ready = 1'b1;
                    force dut.lines.present_xdata = 3'b111;
                end else begin
                    release dut.lines.line_ready;
                    release dut.lines.present_xdata;
                end
            "line_buffer_fence":
                if (on) force dut.lines.rd_rst = 1'b0;
                else release dut.lines.rd_rst;
            "quiet_pins":
                if (on) force dut.video.de = 1'b1;
                else release dut.video.de;
            "background_resend":
                if (on) force dut.host.registers.background_pending = 1'b0;
                else release dut.host.registers.background_pending;
            "raster_line", "raster_blank":
                if (on && name == "raster_line") begin
                    force dut.video.v = LINE_BITS'(5);
                end else if (on) begin
                    force dut.video.v = LINE_BITS'(V_ACTIVE + 1);
                end else begin
                    wait (!dut.rst_pixel);
                    @(posedge dut.clk_pixel);
                    release dut.video.v;
                end
            default: ;
        endcase
    endtask

    // selections at the ring controller: one waiting for its reply when the sdram fence rises
    bit selection_pending = 1'b0;
    bit selection_pending_at_fence = 1'b0;
    int ring_selections = 0;

    always @(posedge dut.clk_sdram or posedge dut.xrst_sdram_ctrl) begin
        if (dut.xrst_sdram_ctrl) begin
            if (selection_pending) selection_pending_at_fence = 1'b1;
            selection_pending = 1'b0;
        end else begin
            if (dut.sdram.ring.sel_req) selection_pending = 1'b1;
            if (dut.sdram.ring.sel_resp) begin
                selection_pending = 1'b0;
                ring_selections++;
            end
        end
    end

    // each load request at the ring controller timed to its answer in clk_sdram cycles, counted as
    // the ring testbench counts them, from the edge that takes the request to the edge of the answer
    bit        load_watch = 1'b0;
    bit        load_open = 1'b0;
    bit        load_newer = 1'b0;
    bit [31:0] load_target;
    int        load_cycles, load_writer_serves, load_selections;
    int        load_wait_longest = 0;
    int        load_wait_net_longest = 0;
    int        load_open_cycles = 0;
    int        load_requests = 0;
    int        load_newer_requests = 0;
    int        load_newer_missed = 0;
    int        load_late = 0;
    int        load_selections_most = 0;

    always @(posedge dut.clk_sdram) begin
        int limit;
        if (load_open && dut.sdram.ring.ld_resp) begin
            load_open = 1'b0;
            load_requests++;
            limit = LOAD_ANSWER_CYCLES + WRITER_SERVE_CYCLES * load_writer_serves;
            if (load_cycles > load_wait_longest) load_wait_longest = load_cycles;
            if (load_selections > load_selections_most) load_selections_most = load_selections;
            if (load_cycles - WRITER_SERVE_CYCLES * load_writer_serves > load_wait_net_longest)
                load_wait_net_longest = load_cycles - WRITER_SERVE_CYCLES * load_writer_serves;
            if (load_cycles > limit) begin
                load_late++;
                if (load_late <= 10)
                    $display("tb_top: load request answered after %0d cycles, %0d writer requests and %0d selections served meanwhile, at %0.1f us",
                             load_cycles, load_writer_serves, load_selections, $realtime / 1000.0);
            end
            if (load_newer) begin
                load_newer_requests++;
                if (dut.sdram.ring.ld_status != 2'd2 || dut.sdram.ring.ld_record - load_target > 32'h7FFF_FFFF) begin
                    load_newer_missed++;
                    $display("tb_top: load request with record %0d waiting answered with status %0d, record %0d at %0.1f us",
                             load_target, dut.sdram.ring.ld_status, dut.sdram.ring.ld_record, $realtime / 1000.0);
                end
            end
        end
        if (!load_open) load_open_cycles = 0;
        if (load_watch && !load_open && dut.sdram.ring.ld_req) begin
            load_open = 1'b1;
            load_cycles = 0;
            load_writer_serves = 0;
            load_selections = 0;
            load_target = dut.sdram.ring.newest_record;
            load_newer = dut.sdram.ring.newest_valid && !dut.sdram.ring.replay_active
                         && (!dut.sdram.ring.ld_have_valid || dut.sdram.ring.ld_have_record != dut.sdram.ring.newest_record);
        end
        if (load_open) begin
            load_cycles++;
            load_open_cycles = load_cycles - WRITER_SERVE_CYCLES * load_writer_serves;
            if (dut.sdram.ring.serve_wr_end || dut.sdram.ring.serve_wr_begin) load_writer_serves++;
            if (dut.sdram.ring.serve_sel) load_selections++;
        end
    end

    // fence rise of each domain, the pixel reset and the first commit of the ring after a release
    real fence_rise_time [0:3];
    bit [3:0] fence_level = 4'b0000;
    real newest_valid_time = 0.0;

    always @(posedge dut.clk_ctrl) begin
        for (int d = 0; d < 4; d++) begin
            if (dut.in_reset[d] && !fence_level[d]) fence_rise_time[d] = $realtime;
            fence_level[d] = dut.in_reset[d];
        end
    end

    always @(posedge dut.newest_valid) newest_valid_time = $realtime;

    // the pixel side's first pane line of each frame, and the release of the line buffer's pixel side
    // from the sdram fence
    real first_line_time = 0.0;
    real line_buffer_release_time = 0.0;

    always @(posedge dut.clk_pixel) if (dut.line_open && dut.line_first) first_line_time = $realtime;
    always @(negedge dut.xrst_pixel_sdram) line_buffer_release_time = $realtime;

    // while rst_pixel is held the pins must be quiet and vid_clk must run
    bit pixel_reset_watch = 1'b0;
    int pixel_reset_clocks = 0;
    int pixel_reset_noisy = 0;
    int pixel_reset_run = 0;

    always @(posedge vid_clk) begin
        pixel_reset_run = dut.rst_pixel ? pixel_reset_run + 1 : 0;
        if (pixel_reset_watch && pixel_reset_run > 3) begin
            pixel_reset_clocks++;
            if (vid_rgb !== 24'h0 || vid_hs !== 1'b0 || vid_vs !== 1'b0 || vid_de !== 1'b0) pixel_reset_noisy++;
        end
    end

    // a video reset restarts the raster at the first active line without a VSYNC, so the capture
    // is told that a frame begins there
    bit  restart_hook = 1'b0;
    real restart_time = 0.0;
    int  restart_clocks = -1;

    always @(negedge dut.rst_pixel) begin
        if (restart_hook) begin
            @(negedge vid_clk);
            capture.y = 0;
            capture.frame_valid = 1'b1;
            capture.clear_accumulators();
            capture.background = 24'h0;
            capture.check_background = 1'b1;
            pixel_reset_watch = 1'b0;
            frame_armed = 1'b1;
            restart_time = $realtime;
            restart_clocks = 0;
        end
    end
`else
    localparam bit PROBES = 1'b0;

    task automatic hold_clock(input int domain, input bit hold);
    endtask

    task automatic plant(input string name, input bit on);
    endtask

    longint commit_ack_cycle = 0, table_write_cycle = 0;
    real    commit_ack_time = 0.0, table_write_time = 0.0;

    longint fence_drop_cycle [0:3];
    longint ctrl_cycle = 0, selection_cycle = 0, background_cycle = 0;
    bit     selection_pending_at_fence = 1'b0;
    int     ring_selections = 0;
    bit     load_watch = 1'b0;
    int     load_wait_longest = 0, load_wait_net_longest = 0, load_selections_most = 0, load_open_cycles = 0;
    int     load_requests = 0, load_newer_requests = 0, load_newer_missed = 0, load_late = 0;
    real    fence_rise_time [0:3];
    real    fence_drop_time [0:3];
    real    newest_valid_time = 0.0, restart_time = 0.0, selection_time = 0.0, background_time = 0.0;
    bit     pixel_reset_watch = 1'b0, restart_hook = 1'b0;
    int     pixel_reset_clocks = 0, pixel_reset_noisy = 0, restart_clocks = -1;
    real    first_line_time = 0.0, line_buffer_release_time = 0.0;
`endif

    int frame_seen;

    task automatic need_probes(output bit ok);
        ok = PROBES;
        check(ok, $sformatf("scenario %s reaches into the RTL and cannot run on a netlist", scenario));
    endtask

    function automatic string domain_name(input int domain);
        case (domain)
            0: return "link";
            1: return "sdram";
            2: return "render";
            default: return "video";
        endcase
    endfunction

    task automatic wait_released(input int domain, input string name);
        bit [31:0] value;
        bit released;
        released = 1'b0;
        for (int n = 0; n < 200 && !released; n++) begin
            read_value(RESET_STATUS, value);
            released = value[domain] == 1'b0;
        end
        check(released, $sformatf("%s domain released", name));
    endtask

    // a burst before the ring is ready would overflow the link FIFO at full size
    task automatic wait_sdram_ready();
        bit [31:0] value;
        bit ready;
        ready = 1'b0;
        for (int n = 0; n < 400 && !ready; n++) begin
            read_value(STATUS, value);
            ready = value[9] == 1'b1;
        end
        check(ready, "SDRAM ready again after its reset");
    endtask

    task automatic expect_count(input bit [15:0] address, input bit [31:0] previous, input int added, input string name);
        bit [31:0] value;
        read_value(address, value);
        check(value - previous == added, $sformatf("%s: %0d counted at %04hh, %0d expected", name, value - previous, address, added));
    endtask

    task automatic expect_flags(input bit [8:0] set, input bit [8:0] clear, input string name);
        bit [31:0] value;
        read_value(FLAGS, value);
        check((value[8:0] & set) == set && (value[8:0] & clear) == 9'd0,
              $sformatf("%s: FLAGS %03h, bits %03h set and %03h clear expected", name, value[8:0], set, clear));
    endtask

    task automatic expect_replay_control(input bit mode, input string name);
        bit [31:0] value;
        read_value(REPLAY_CONTROL, value);
        check(value == 32'(mode), $sformatf("%s: REPLAY_CONTROL reads %0d, %0d expected", name, value, mode));
    endtask

    task automatic clear_flags();
        if (!breaking("stale_flags")) write_reg(FLAGS, 32'h0000_01FF);
    endtask

    // plane 0 moved and committed, so the panes no longer show the case
    task automatic move_plane();
        bit [47:0] line;
        foreach (case_regs[n]) begin
            line = case_regs[n];
            if (line[47:32] == 16'h0100) write_reg(16'h0100, line[31:0] + 32'h0000_2000);
        end
        write_reg(COMMIT, 32'h1);
    endtask

    // refused and lost transfers, each with its flag, its count and the mode read back
    task automatic scenario_lost_transfers();
        bit ok;
        bit [31:0] value, rejects, refused_tables, refused_commits, record;
        render_case(case_dir, ok);
        if (!ok) return;
        need_probes(ok);
        if (!ok) return;

        if (breaking("refused_at_start")) begin
            write_reg(SOFT_RESET, 32'h4);
            write_reg(COMMIT, 32'h1);
            write_reg(SOFT_RESET, 32'h0);
            wait_released(2, "render");
        end

        // commit refused while render is fenced
        read_value(REPLAY_REJECTS, rejects);
        read_value(TABLE_REFUSED, refused_tables);
        read_value(COMMITS_REFUSED, refused_commits);
        check(refused_commits == 0, $sformatf("commits refused or lost reads %0d after reset", refused_commits));
        clear_flags();
        write_reg(SOFT_RESET, 32'h4);
        write_reg(COMMIT, 32'h1);
        expect_flags(9'h040, 9'h0A0, "COMMIT while render is fenced");
        expect_count(COMMITS_REFUSED, refused_commits, 1, "COMMIT while render is fenced");
        write_reg(SOFT_RESET, 32'h0);
        wait_released(2, "render");

        // commit in flight with clk_render held, lost at the render fence
        read_value(COMMITS_REFUSED, refused_commits);
        clear_flags();
        if (!breaking("render_clock")) hold_clock(2, 1'b1);
        write_reg(COMMIT, 32'h1);
        read_value(STATUS, value);
        check(value[4] == 1'b1, "commit in flight while clk_render is held (STATUS bit 4)");
        expect_flags(9'h000, 9'h0C0, "commit in flight, not yet refused");
        write_reg(SOFT_RESET, breaking("render_fence") ? 32'h2 : 32'h4);
        read_value(RESET_STATUS, value);
        check(value[2] == 1'b1, "render fenced with the commit in flight");
        expect_flags(9'h040, 9'h080, "commit lost at the render fence");
        expect_count(COMMITS_REFUSED, refused_commits, 1, "commit lost at the render fence");
        write_reg(SOFT_RESET, 32'h0);
        if (breaking("render_release")) wait_released(2, "render");
        hold_clock(2, 1'b0);
        wait_released(2, "render");

        // table write into the idle bank with clk_render held, lost at the render fence
        read_value(COMMITS_REFUSED, refused_commits);
        read_value(TABLE_REFUSED, refused_tables);
        clear_flags();
        hold_clock(2, 1'b1);
        write_reg(16'h1000, 32'h0404_0404);
        expect_flags(9'h000, 9'h0C0, "table write in flight, not yet refused");
        write_reg(SOFT_RESET, 32'h4);
        expect_flags(9'h080, 9'h040, "table write lost at the render fence");
        expect_count(TABLE_REFUSED, refused_tables, 1, "table write lost at the render fence");
        expect_count(COMMITS_REFUSED, refused_commits, 0, "table write lost at the render fence");
        write_reg(SOFT_RESET, 32'h0);
        hold_clock(2, 1'b0);
        wait_released(2, "render");
        if (breaking("moved_plane")) begin
            move_plane();
            capture.wait_frames(4);
        end
        wait_panes(0, 12, ok, frame_seen);
        check(ok, $sformatf("panes rendered again after the render fences (frame %0d)", frame_seen));

        // selection written while sdram is fenced
        read_value(REPLAY_REJECTS, rejects);
        clear_flags();
        read_value(NEWEST_RECORD, record);
        write_reg(SOFT_RESET, 32'h2);
        write_reg(REPLAY_RECORD, record);
        write_reg(REPLAY_CONTROL, 32'h1);
        expect_flags(9'h020, 9'h000, "REPLAY_CONTROL while sdram is fenced");
        expect_count(REPLAY_REJECTS, rejects, 1, "REPLAY_CONTROL while sdram is fenced");
        expect_replay_control(1'b0, "REPLAY_CONTROL while sdram is fenced");
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        if (breaking("sdram_ready")) begin
            write_reg(SOFT_RESET, 32'h2);
            wait_sdram_ready();
            write_reg(SOFT_RESET, 32'h0);
        end
        wait_sdram_ready();
        expect_replay_control(1'b0, "after the sdram reset");

        // live view moves on from record 0; a replay beyond the newest record is rejected and not read back
        play_stream(1);
        capture.wait_frames(2);
        if (!breaking("one_volume")) begin
            play_stream(1);
            capture.wait_frames(2);
        end
        read_value(NEWEST_RECORD, record);
        check(record == 1, $sformatf("records 0 and 1 committed after the sdram reset (newest %0d)", record));
        read_value(REPLAY_REJECTS, rejects);
        clear_flags();
        write_reg(REPLAY_RECORD, record + 4);
        write_reg(REPLAY_CONTROL, 32'h1);
        capture.wait_frames(1);
        expect_flags(9'h020, 9'h000, "replay of a record not yet committed");
        expect_count(REPLAY_REJECTS, rejects, 1, "replay of a record not yet committed");
        expect_replay_control(1'b0, "rejected replay selection");

        // accepted replay reads 1, an accepted live selection reads 0
        read_value(REPLAY_REJECTS, rejects);
        clear_flags();
        write_reg(REPLAY_RECORD, 32'd0);
        write_reg(REPLAY_CONTROL, 32'h1);
        capture.wait_frames(1);
        expect_replay_control(1'b1, "accepted replay selection");
        expect_flags(9'h000, 9'h020, "accepted replay selection");
        write_reg(REPLAY_CONTROL, 32'h0);
        capture.wait_frames(1);
        expect_replay_control(1'b0, "accepted live selection");
        expect_count(REPLAY_REJECTS, rejects, 0, "accepted selections");

        // replay selection in flight with clk_sdram held, lost at the sdram fence
        read_value(REPLAY_REJECTS, rejects);
        clear_flags();
        write_reg(REPLAY_RECORD, 32'd0);
        hold_clock(1, 1'b1);
        write_reg(REPLAY_CONTROL, 32'h1);
        expect_replay_control(1'b0, "replay selection in flight");
        write_reg(SOFT_RESET, 32'h2);
        #1000;
        hold_clock(1, 1'b0);
        expect_flags(9'h020, 9'h000, "selection lost at the sdram fence");
        expect_count(REPLAY_REJECTS, rejects, 1, "selection lost at the sdram fence");
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        wait_sdram_ready();
        expect_replay_control(1'b0, "after the selection was lost");
        lost_selection_waiting();
        table_write_at_commit();
        link_fifo_overflow();
    endtask

    // The link FIFO is filled with clk_sdram held, and the sdram domain is reset before the clock
    // returns. The reset parks cke low ahead of the first edge, so the model counts no missed refresh.
    task automatic link_fifo_overflow();
        bit ok;
        int volumes;
        bit [31:0] overflows, value;
        read_value(FIFO_OVERFLOWS, overflows);
        clear_flags();
        if (!breaking("sdram_clock")) hold_clock(1, 1'b1);
        value = overflows;
        for (volumes = 0; volumes < 16 && value == overflows; volumes++) begin
            play_stream(1);
            read_value(FIFO_OVERFLOWS, value);
        end
        play_stream(1);
        read_value(FIFO_OVERFLOWS, value);
        write_reg(SOFT_RESET, 32'h2);
        #1000;
        hold_clock(1, 1'b0);
        check(value - overflows == 2, $sformatf("link FIFO overflow with clk_sdram held: %0d volumes lost, 2 expected (%0d played)",
                                                value - overflows, volumes + 1));
        expect_flags(9'h008, 9'h000, "link FIFO overflow");
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        wait_sdram_ready();
        play_stream(1);
        wait_panes(0, 12, ok, frame_seen);
        check(ok, $sformatf("panes rendered again after the link FIFO overflow (frame %0d)", frame_seen));
    endtask

    // A table write into the idle bank is refused in the three clk_ctrl cycles that follow a commit
    // acknowledge, and taken from the fourth. The port cannot land a write that close to the
    // acknowledge of its own COMMIT, so clk_render is held from before the COMMIT and let go so that
    // the acknowledge comes back just ahead of the next write. The distance is measured and the
    // pair run again until it is the one wanted.
    task automatic place_table_write(input int target, output int distance, output bit refused);
`ifndef SLAB_NETLIST
        real duration, latency, start, let_go;
        bit [31:0] refused_before, value;
        start = $realtime;
        write_reg(COMMIT, 32'h1);
        wait (commit_ack_time > start);
        start = $realtime;
        write_reg(16'h1000, 32'h0404_0404);
        duration = table_write_time - start;
        $display("tb_top: commit acknowledged %0d clk_ctrl cycles after it was taken, a write lands %0.1f ns after it starts",
                 commit_ack_cycle - commit_cycle, duration);
        latency = 150.0;
        distance = -1000;
        for (int attempt = 0; attempt < 10 && distance != target; attempt++) begin
            read_value(TABLE_REFUSED, refused_before);
            hold_clock(2, 1'b1);
            write_reg(COMMIT, 32'h1);
            fork
                begin
                    start = $realtime;
                    write_reg(16'h1000, 32'h0404_0404);
                end
                begin
                    #(duration - latency - 20.0 * target);
                    hold_clock(2, 1'b0);
                    let_go = $realtime;
                end
            join
            wait (commit_ack_time > let_go);
            distance = int'(table_write_cycle - commit_ack_cycle);
            read_value(TABLE_REFUSED, value);
            refused = value != refused_before;
            $display("tb_top: table write %0d clk_ctrl cycles after the commit acknowledge, %0.1f ns after clk_render returned, refused %0d (attempt %0d)",
                     distance, commit_ack_time - let_go, refused, attempt);
            latency = latency - 20.0 * (distance - target) / (attempt + 1);
        end
`endif
    endtask

    task automatic table_write_at_commit();
        int distance;
        bit refused;
        plant("commit_quiet", 1'b1);
        place_table_write(2, distance, refused);
        plant("commit_quiet", 1'b0);
        check(distance == 2 && refused,
              $sformatf("table write in the third clk_ctrl cycle after a commit acknowledge refused (%0d cycles, refused %0d)",
                        distance, refused));
        plant("quiet_stuck", 1'b1);
        place_table_write(3, distance, refused);
        plant("quiet_stuck", 1'b0);
        check(distance == 3 && !refused,
              $sformatf("table write in the fourth clk_ctrl cycle after a commit acknowledge taken (%0d cycles, refused %0d)",
                        distance, refused));
    endtask

    // a replay selection held by a load in progress, and the sdram reset before its reply
    task automatic lost_selection_waiting();
`ifndef SLAB_NETLIST
        bit [31:0] value, record, rejects;
        play_stream(1);
        capture.wait_frames(2);
        read_value(NEWEST_RECORD, record);
        write_reg(REPLAY_RECORD, record);
        read_value(REPLAY_REJECTS, rejects);
        clear_flags();
        selection_pending_at_fence = 1'b0;

        // the write lands about 1.4 us into the load of the next volume
        transmitter.play(1);
        do @(posedge dut.clk_sdram); while (!(dut.sdram.ring.ld_resp && dut.sdram.ring.ld_status == 2'd2));
        if (breaking("selection_late")) #20000;
        write_reg(REPLAY_CONTROL, 32'h1);
        write_reg(SOFT_RESET, 32'h2);
        #1000;
        check(selection_pending_at_fence, "selection waiting for its reply when the sdram fence rose");
        expect_flags(9'h020, 9'h000, "selection lost while waiting for its reply");
        expect_count(REPLAY_REJECTS, rejects, 1, "selection lost while waiting for its reply");
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        transmitter.wait_done();
        wait_sdram_ready();
        expect_replay_control(1'b0, "after the waiting selection was lost");

        // the ring serves live view: the next volume is loaded
        play_stream(1);
        if (breaking("replay_after_reset")) begin
            write_reg(REPLAY_RECORD, 32'd0);
            write_reg(REPLAY_CONTROL, 32'h1);
            play_stream(1);
        end
        capture.wait_frames(3);
        read_value(STATUS, value);
        check(value[5] == 1'b0, "STATUS shows live view after the sdram reset");
        read_value(NEWEST_RECORD, record);
        read_value(LOADED_RECORD, value);
        check(value == record, $sformatf("live view loads the newest record %0d (loaded %0d)", record, value));
        expect_replay_control(1'b0, "live view after the sdram reset");
`endif
    endtask

    // one burst with the low bit of every byte of a packet's worth of lines flipped, so that the
    // volume fails its crc and is discarded
    task automatic play_volume(input int volume);
        int middle;
        if (!(breaking("lost_volume") && volume == 1)) begin
            transmitter.play(1);
            return;
        end
        middle = transmitter.stream.size() / 2;
        for (int n = middle; n < middle + 8; n++) transmitter.stream[n] ^= 32'h0101_0101;
        transmitter.play(1);
        for (int n = middle; n < middle + 8; n++) transmitter.stream[n] ^= 32'h0101_0101;
    endtask

    // clk_render stopped for most of the window
    task automatic stall_renderer();
        if (!breaking("render_stall")) return;
        fork
            begin
                #(0.05 * LIVE_WINDOW);
                hold_clock(2, 1'b1);
                #(0.9 * LIVE_WINDOW);
                hold_clock(2, 1'b0);
            end
        join_none
    endtask

    // live view with a host that selects live view again on every reply and volumes at 25 a second
    bit selecting = 1'b0;
    bit selector_idle = 1'b1;

    task automatic scenario_load_hold();
        bit ok;
        bit [31:0] ready_start, ready_after, newest_start, newest_after, loads_start, loads_after, value;
        int volumes, selections_start, selections;
        real start, span, rate, period;
        render_case(case_dir, ok);
        if (!ok) return;
        need_probes(ok);
        if (!ok) return;
        period = 1.0e9 / LIVE_VOLUMES_PER_SECOND / TIME_SCALE;
        volumes = int'(LIVE_WINDOW / period);

        // the port merges the writes made while a selection waits, so a new one leaves with each reply
        read_value(PANES_READY, ready_start);
        read_value(NEWEST_RECORD, newest_start);
        read_value(LOADS, loads_start);
        write_reg(FLAGS, 32'h0000_01FF);
        selections_start = ring_selections;
        load_watch = 1'b1;
        selecting = 1'b1;
        selector_idle = 1'b0;
        fork
            begin
                while (selecting) begin
                    write_reg(REPLAY_CONTROL, 32'h0);
                    if (breaking("selection_gap")) #4000;
                end
                selector_idle = 1'b1;
            end
        join_none
        start = $realtime;
        stall_renderer();
        for (int v = 0; v < volumes; v++) begin
            play_volume(v);
            #(period);
        end
        span = $realtime - start;
        selecting = 1'b0;
        wait (selector_idle);
        read_value(PANES_READY, ready_after);
        selections = ring_selections - selections_start;

        // the last volume is loaded by the pass after its burst
        transmitter.wait_done();
        capture.wait_frames(4);
        load_watch = 1'b0;
        read_value(NEWEST_RECORD, newest_after);
        read_value(LOADS, loads_after);

        rate = real'(ready_after - ready_start) / 3.0 / (span * 1.0e-9);
        $display("tb_top: load hold, %0d selections served in %0.1f ms, %0d volumes at %0.1f us", selections,
                 span / 1.0e6, volumes, period / 1000.0);
        $display("tb_top: load hold, %0d load requests, %0d with a newer volume waiting, longest wait %0d cycles",
                 load_requests, load_newer_requests, load_wait_longest);
        $display("tb_top: load hold, longest wait besides writer requests %0d cycles, bound %0d", load_wait_net_longest,
                 LOAD_ANSWER_CYCLES);
        $display("tb_top: load hold, at most %0d selections served during one load wait", load_selections_most);
        $display("tb_top: load hold, %0.1f planes a second per pane", rate);
        check(real'(selections) * 3000.0 >= span, $sformatf("host selected at least every 3 us (%0d selections)", selections));
        check(newest_after - newest_start == volumes, $sformatf("every live volume recorded (%0d of %0d)",
                                                                newest_after - newest_start, volumes));
        check(load_newer_requests >= volumes, $sformatf("%0d load requests with a newer volume waiting, %0d volumes",
                                                         load_newer_requests, volumes));
        check(load_newer_missed == 0, $sformatf("every pass with a newer volume waiting loaded one (%0d missed)",
                                                load_newer_missed));
        check(load_late == 0 && load_open_cycles <= LOAD_ANSWER_CYCLES,
              $sformatf("every load answered within %0d clk_sdram cycles and %0d a writer request (longest %0d, %0d late, %0d waiting at the end)",
                        LOAD_ANSWER_CYCLES, WRITER_SERVE_CYCLES, load_wait_net_longest, load_late, load_open_cycles));
        check(load_selections_most <= 1, $sformatf("a load waited behind at most one selection (%0d)", load_selections_most));
        check(loads_after - loads_start == volumes, $sformatf("%0d loads for %0d volumes", loads_after - loads_start, volumes));
        check(rate >= PLANE_RATE_MIN, $sformatf("plane rate %0.1f per second per pane, at least %0.1f", rate, PLANE_RATE_MIN));
        read_value(FLAGS, value);
        check(value[5] == 1'b0, "no selection rejected or lost");
    endtask

    // live_rate with volumes at a fixed rate instead of one at every pass boundary
    task automatic live_rate_timed(input real volumes_per_second);
        bit ok;
        bit [31:0] passes, passes_start, loads_start, loads_after, ready_start, ready_after, newest_start, newest_after;
        real boundary, next_boundary, length, longest, start, span, rate, period;
        int volumes, counted;
        bit playing;
        render_case(case_dir, ok);
        if (!ok) return;
        period = 1.0e9 / volumes_per_second / TIME_SCALE;
        volumes = int'(LIVE_WINDOW / period);

        read_value(PASSES, passes);
        wait_pass(passes, boundary);
        read_value(LOADS, loads_start);
        read_value(PANES_READY, ready_start);
        read_value(NEWEST_RECORD, newest_start);
        passes_start = passes;
        start = boundary;
        playing = 1'b1;
        stall_renderer();
        fork
            begin
                for (int v = 0; v < volumes; v++) begin
                    play_volume(v);
                    #(period);
                end
                playing = 1'b0;
            end
        join_none
        longest = 0.0;
        counted = 0;
        while (playing) begin
            wait_pass(passes, next_boundary);
            length = next_boundary - boundary;
            $display("tb_top: pass ended at %0.1f us after %0.1f us", next_boundary / 1000.0, length / 1000.0);
            if (length > longest) longest = length;
            boundary = next_boundary;
            counted++;
        end
        span = boundary - start;
        read_value(PANES_READY, ready_after);
        transmitter.wait_done();
        capture.wait_frames(4);
        read_value(NEWEST_RECORD, newest_after);
        read_value(LOADS, loads_after);

        rate = real'(ready_after - ready_start) / 3.0 / (span * 1.0e-9);
        $display("tb_top: live view, %0d volumes at %0.1f a second (one every %0.1f us), %0d passes in %0.1f ms",
                 volumes, volumes_per_second, period / 1000.0, counted, span / 1.0e6);
        $display("tb_top: live view, %0d panes ready, %0.1f planes a second per pane", ready_after - ready_start, rate);
        $display("tb_top: live view, longest pass %0.1f us", longest / 1000.0);
        check(newest_after - newest_start == volumes, $sformatf("every live volume recorded (%0d of %0d)",
                                                                newest_after - newest_start, volumes));
        check(loads_after - loads_start == volumes, $sformatf("%0d loads for %0d volumes", loads_after - loads_start, volumes));
        check(rate >= PLANE_RATE_MIN, $sformatf("plane rate %0.1f per second per pane over %0.1f ms, at least %0.1f", rate,
                                                span / 1.0e6, PLANE_RATE_MIN));
        check(longest <= WORST_PASS, $sformatf("longest of %0d passes %0.1f us, at most %0.1f us", counted,
                                               longest / 1000.0, WORST_PASS / 1000.0));
    endtask


    task automatic start_display_log();
        display_start.delete();
        display_code.delete();
        display_background.delete();
        background_errors_seen = capture.background_errors;
        display_watch = 1'b1;
    endtask

    function automatic string display_text();
        string text;
        text = "";
        foreach (display_code[n]) text = {text, n == 0 ? "" : " ", display_code[n]};
        return text;
    endfunction

    task automatic set_background(input bit [7:0] gray);
        write_reg(BACKGROUND, {8'h00, gray, gray, gray});
        for (int n = 0; n < 3 * PANE * PANE; n++) capture.set_expected(BACKGROUND_SLOT, n, gray);
        capture.slot_loaded[BACKGROUND_SLOT] = 1'b1;
        capture.background = {gray, gray, gray};
        capture.check_background = 1'b1;
    endtask

    // the frames of the log against the SDRAM reset table of doc/resets.rst
    task automatic check_sdram_display(input real fence, input real released_at, input real event_time, input real wait_time,
                                       input string name);
        int frame_zero, back, deadline_frame, bad_cut, bad_blank, bad_order, background_bad, starts;
        bit [2:0] shown;
        bit cut;
        real deadline;
        string code;
        frame_zero = -1;
        back = -1;
        bad_cut = 0;
        bad_blank = 0;
        bad_order = 0;
        background_bad = 0;
        shown = 3'b000;
        cut = 1'b0;
        deadline = event_time + wait_time + WORST_PASS;
        deadline_frame = -1;
        foreach (display_code[n]) begin
            code = display_code[n];
            background_bad += display_background[n];
            if (frame_zero < 0 && n + 1 < display_start.size() && display_start[n + 1] > released_at) frame_zero = n;
            // frame n may be cut by the fence when the fence reaches the pins before it ends
            cut = display_start[n] <= fence + 200.0 && (n + 1 == display_start.size() || display_start[n + 1] > fence);
            if (display_start[n] > fence + 200.0 && (frame_zero < 0 || n <= frame_zero)) begin
                if (code != "BBB") bad_blank++;
            end else if (frame_zero >= 0 && n > frame_zero) begin
                for (int p = 0; p < 3; p++) begin
                    if (code[p] == "C") shown[p] = 1'b1;
                    else if (code[p] != "B" || shown[p]) bad_order++;
                end
                if (back < 0 && code == "CCC") back = n;
            end else if (!cut && code != "CCC") begin
                bad_cut++;
            end
        end
        // the second frame start after the deadline
        starts = 0;
        foreach (display_start[n])
            if (display_start[n] > deadline) begin
                starts++;
                if (starts == 2 && deadline_frame < 0) deadline_frame = n;
            end
        $display("tb_top: %s: frames %s, fence %0.1f us, release %0.1f us, event E %0.1f us, frame 0 is frame %0d",
                 name, display_text(), fence / 1000.0, released_at / 1000.0, event_time / 1000.0, frame_zero);
        check(frame_zero >= 0 && bad_blank == 0,
              $sformatf("%s: every pane blank from the fence through frame 0 (%0d frames not)", name, bad_blank));
        check(bad_cut == 0, $sformatf("%s: panes complete before the fence (%0d frames not)", name, bad_cut));
        check(bad_order == 0, $sformatf("%s: each pane blank until it is back and complete from then on (%0d panes not)",
                                        name, bad_order));
        check(back >= 0 && (deadline_frame < 0 || back <= deadline_frame),
              $sformatf("%s: panes back in frame %0d, by the second frame start after E + %0.1f us + %0.1f us (frame %0d)",
                        name, back, wait_time / 1000.0, WORST_PASS / 1000.0, deadline_frame));
`ifdef SLAB_FULL
        begin
            int fourth, starts;
            fourth = -1;
            starts = 0;
            foreach (display_start[n])
                if (display_start[n] > event_time) begin
                    starts++;
                    if (starts == 4 && fourth < 0) fourth = n;
                end
            check(back >= 0 && fourth >= 0 && back <= fourth,
                  $sformatf("%s: panes back by the fourth frame that starts after E (frame %0d, back in %0d)", name, fourth, back));
        end
`endif
        check(background_bad == 0, $sformatf("%s: every background pixel shows BACKGROUND (%0d did not)", name, background_bad));
    endtask

    // SDRAM reset alone in the middle of a burst, with E taken from the load failure count
    task automatic display_sdram_reset();
        bit back;
        int frame, timing_before;
        bit [31:0] failures_before, failures_after, underruns_before, value;
        real fence, released_at, event_time, wait_time;
        read_value(16'h0068, failures_before);
        read_value(16'h0070, underruns_before);
        write_reg(FLAGS, 32'h0000_01FF);
        timing_before = capture.timing_errors;
        start_display_log();
        if (breaking("moved_plane")) begin
            move_plane();
            capture.wait_frames(4);
        end
        if (breaking("background_value")) write_reg(BACKGROUND, {8'h00, {3{BACKGROUND_GRAY + 8'h01}}});
        begin
            int start_position;
            start_position = transmitter.position;
            transmitter.play(1);
            wait (transmitter.position >= start_position + case_stream_lines / 3);
        end
        plant("stale_rows", 1'b1);
        plant("line_buffer_fence", 1'b1);
        if (breaking("render_late")) hold_clock(2, 1'b1);
        write_reg(SOFT_RESET, breaking("video_with_sdram") ? 32'hA : 32'h2);
        #(breaking("stale_rows") ? 2.0 * FRAME_TIME : 3000.0);
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        plant("stale_rows", 1'b0);
        plant("line_buffer_fence", 1'b0);
        transmitter.wait_done();
        wait_sdram_ready();
        read_value(16'h0068, failures_after);
        if (breaking("render_late")) begin
            #(6.0 * FRAME_TIME);
            hold_clock(2, 1'b0);
        end
        play_stream(1);
        wait_panes(0, 24, back, frame);
        capture.wait_frames(2);
        display_watch = 1'b0;
        fence = fence_rise_time[1];
        released_at = fence_drop_time[1];
        if (failures_after != failures_before) begin
            event_time = newest_valid_time;
            wait_time = 4096.0 * 40.0 / 3.0;
        end else begin
            event_time = released_at;
            wait_time = SDRAM_INIT_CYCLES * 10.0;
        end
        if (failures_after != failures_before)
            $display("tb_top: sdram reset alone, %0d load failures, so E is the first commit after the release",
                     failures_after - failures_before);
        else
            $display("tb_top: sdram reset alone, no load failure, so E is the release");
        check_sdram_display(fence, released_at, event_time, wait_time, "sdram reset alone");
        read_value(16'h0070, value);
        check(value == underruns_before, $sformatf("sdram reset alone: no underrun counted (%0d)", value - underruns_before));
        check(capture.timing_errors == timing_before, "sdram reset alone: raster unchanged");
    endtask

    localparam int H_TOTAL_CLOCKS = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
    localparam int FRAME_ONE_CLOCKS = (V_ACTIVE + V_FRONT) * H_TOTAL_CLOCKS - H_SYNC - H_BACK;
    bit frame_one_counting = 1'b0;
    int frame_one_count = 0;
    int frame_one_clocks = -1;

    // clocks from the released_at to the first DE, and from that DE to the next VSYNC
    always @(posedge vid_clk) begin
        if (restart_clocks >= 0 && frame_one_clocks < 0) begin
            if (!frame_one_counting && vid_de) frame_one_counting = 1'b1;
            if (frame_one_counting) begin
                if (vid_vs) frame_one_clocks = frame_one_count;
                frame_one_count++;
            end else begin
                restart_clocks++;
            end
        end
    end

    // the frames of the log against the video reset table of doc/resets.rst
    task automatic check_video_display(input bit clock_held, input bit [7:0] gray, input string name);
        int first;
        bit ok;
        first = -1;
        foreach (display_start[n]) if (first < 0 && display_start[n] >= restart_time) first = n;
        $display("tb_top: %s: frames %s, raster restart at %0.1f us, frame 1 is frame %0d, first line %0d clocks after the release",
                 name, display_text(), restart_time / 1000.0, first, restart_clocks);
        if (!clock_held)
            check(pixel_reset_clocks > 0 && pixel_reset_noisy == 0,
                  $sformatf("%s: rgb 0 and syncs low on all %0d clocks in reset (%0d not)", name, pixel_reset_clocks,
                            pixel_reset_noisy));
        check(first >= 0 && restart_clocks >= 0 && restart_clocks <= H_TOTAL_CLOCKS,
              $sformatf("%s: frame 1 begins within a line of the release (%0d clocks)", name, restart_clocks));
        check(frame_one_clocks == FRAME_ONE_CLOCKS,
              $sformatf("%s: frame 1 runs %0d clocks from its first DE to VSYNC, %0d expected", name, frame_one_clocks,
                        FRAME_ONE_CLOCKS));
        ok = first >= 0 && first + 2 < display_code.size();
`ifdef SLAB_FULL
        if (ok) ok = display_code[first] == "CCC" && display_background[first] == 0;
        check(ok, $sformatf("%s: frame 1 shows every pane complete on a black background", name));
`else
        if (ok) ok = (display_code[first] == "CCC" || display_code[first] == "000") && display_background[first] == 0;
        check(ok, $sformatf("%s: frame 1 shows every pane complete, or every pane black, on a black background", name));
`endif
        ok = first >= 0 && first + 2 < display_code.size();
        for (int n = first + 1; ok && n < display_code.size(); n++)
            if (display_code[n] != "CCC" || display_background[n] != 0) ok = 1'b0;
        check(ok, $sformatf("%s: frames 2 and later show every pane complete on background %02h", name, gray));
    endtask

    // the bench's view of a video reset: quiet pins while in reset, frame 1 on a black background
    // and BACKGROUND from the first VSYNC on, the raster counts excused up to that VSYNC
    bit [7:0] restart_gray = BACKGROUND_GRAY;

    always @(posedge restart_hook) begin
        restart_clocks = -1;
        frame_one_clocks = -1;
        frame_one_counting = 1'b0;
        frame_one_count = 0;
        pixel_reset_clocks = 0;
        pixel_reset_noisy = 0;
    end

    task automatic video_restart_frames(input int timing_before, input int frames);
        int excused;
        wait (restart_clocks >= 0);
        @(posedge vid_vs);
        capture.background = {3{restart_gray}};
        repeat (4) @(posedge vid_clk);
        excused = capture.timing_errors - timing_before;
        excused_timing_errors += excused;
        $display("tb_top: %0d raster count errors while the video domain restarted", excused);
        capture.wait_frames(frames);
        capture.check_background = 1'b0;
        restart_hook = 1'b0;
    endtask

    // video reset alone in the middle of a burst
    task automatic display_video_reset();
        bit [31:0] underruns_before, passes_before, value;
        int timing_before;
        if (breaking("render_held")) hold_clock(2, 1'b1);
        read_value(16'h0070, underruns_before);
        read_value(PASSES, passes_before);
        timing_before = capture.timing_errors;
        start_display_log();
        begin
            int start_position;
            start_position = transmitter.position;
            transmitter.play(1);
            wait (transmitter.position >= start_position + case_stream_lines / 3);
        end
        restart_gray = BACKGROUND_GRAY;
        restart_hook = 1'b1;
        pixel_reset_watch = 1'b1;
        plant("quiet_pins", 1'b1);
        plant("line_buffer_fence", 1'b1);
        plant("background_resend", 1'b1);
        plant("raster_line", 1'b1);
        plant("raster_blank", 1'b1);
        write_reg(SOFT_RESET, 32'h8);
        #3000;
        write_reg(SOFT_RESET, 32'h0);
        plant("quiet_pins", 1'b0);
        plant("raster_line", 1'b0);
        plant("raster_blank", 1'b0);
        video_restart_frames(timing_before, 4);
        plant("line_buffer_fence", 1'b0);
        plant("background_resend", 1'b0);
        display_watch = 1'b0;
        transmitter.wait_done();
        wait_released(3, "video");
        check_video_display(1'b0, BACKGROUND_GRAY, "video reset alone");
        read_value(16'h0070, value);
        check(value == underruns_before, $sformatf("video reset alone: no underrun counted (%0d)", value - underruns_before));
        read_value(PASSES, value);
        check(value != passes_before, "video reset alone: rendering carried on");
        if (breaking("render_held")) hold_clock(2, 1'b0);
    endtask

    // A register access placed in the first clk_ctrl cycle after a reset ends. The domain's clock is
    // held from before the released_at write, and let go so that the fence drops one cycle before the
    // access lands. The distance is measured and the reset run again until it is one cycle.
    task automatic access_at_release(input int domain, input bit [31:0] data, output int distance,
                                     output int timing_before);
        real duration, latency, start, let_go;
        bit [15:0] address;
        int target;
        target = breaking("access_early") ? -1 : 1;
        address = domain == 1 ? REPLAY_CONTROL : BACKGROUND;
        start = $realtime;
        write_reg(address, domain == 1 ? data : data ^ 32'h0000_0101);
        duration = (domain == 1 ? selection_time : background_time) - start;
        latency = 300.0;
        distance = -1000;
        for (int attempt = 0; attempt < 10 && distance != target; attempt++) begin
            if (domain == 3) write_reg(address, data ^ 32'h0000_0101);
            timing_before = capture.timing_errors;
            write_reg(FLAGS, 32'h0000_01FF);
            write_reg(SOFT_RESET, 32'(1 << domain) | (breaking("render_reset") ? 32'h4 : 32'h0));
            #2000;
            hold_clock(domain, 1'b1);
            if (domain == 3) restart_hook = 1'b1;
            write_reg(SOFT_RESET, 32'h0);
            #1000;
            fork
                begin
                    start = $realtime;
                    write_reg(address, data);
                end
                begin
                    #(duration - latency);
                    hold_clock(domain, 1'b0);
                    let_go = $realtime;
                end
            join
            wait_released(domain, domain_name(domain));
            if ((domain == 1 ? selection_time : background_time) < start) distance = -1;
            else distance = int'((domain == 1 ? selection_cycle : background_cycle) - fence_drop_cycle[domain]);
            $display("tb_top: access %0d clk_ctrl cycles after the fence of domain %0d dropped, %0.1f ns after the clock returned (attempt %0d)",
                     distance, domain, fence_drop_time[domain] - let_go, attempt);
            latency = latency - 20.0 * (distance - target);
            if (domain == 3 && distance != target) video_restart_frames(timing_before, 0);
        end
        if (domain == 1)
            check(distance == 1, $sformatf("REPLAY_CONTROL write landed in the first clk_ctrl cycle after the reset ended (%0d)",
                                          distance));
        else
            check(distance == 1, $sformatf("BACKGROUND write landed in the first clk_ctrl cycle after the reset ended (%0d)",
                                          distance));
    endtask

    // SDRAM reset with a live selection in the first cycle after it: accepted, display as without it
    task automatic display_sdram_access();
        int distance, frame, timing_before;
        bit back;
        start_display_log();
        access_at_release(1, 32'h0, distance, timing_before);
        expect_flags(9'h000, 9'h020, "live selection in the first cycle after the sdram reset");
        expect_replay_control(1'b0, "live selection in the first cycle after the sdram reset");
        wait_sdram_ready();
        if (!breaking("render_reset")) play_stream(1);
        wait_panes(0, 24, back, frame);
        capture.wait_frames(2);
        display_watch = 1'b0;
        check(back, $sformatf("sdram reset with an access at its end: panes back (frame %0d)", frame));
        $display("tb_top: sdram reset with an access at its end: frames %s", display_text());
    endtask

    // video reset with a new BACKGROUND in the first cycle after it: frame 1 black, then the new value
    task automatic display_video_access();
        int distance, timing_before;
        bit [7:0] gray;
        gray = BACKGROUND_GRAY + 8'h10;
        for (int n = 0; n < 3 * PANE * PANE; n++) capture.set_expected(BACKGROUND_SLOT, n, gray);
        restart_gray = gray;
        start_display_log();
        access_at_release(3, {8'h00, gray, gray, gray}, distance, timing_before);
        video_restart_frames(timing_before, 4);
        display_watch = 1'b0;
        check_video_display(1'b1, gray, "video reset with BACKGROUND written at its end");
    endtask

    // SDRAM reset whose fence leaves the pixel side of the line buffer a few pixel clocks before the
    // first pane line of a frame opens, while the fetcher cannot have written row 0 yet: that frame
    // shows no pane and no underrun is counted
    task automatic display_sdram_edge();
        real latency, target, let_go, lead, line_time;
        int frame;
        bit back, placed;
        bit [2:0] shown;
        string code;
        bit [31:0] underruns_before, value;
        read_value(16'h0070, underruns_before);
        write_reg(FLAGS, 32'h0000_01FF);
        start_display_log();
        latency = 140.0;
        placed = 1'b0;
        for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
            write_reg(SOFT_RESET, breaking("render_reset") ? 32'h6 : 32'h2);
            #2000;
            hold_clock(1, 1'b1);
            write_reg(SOFT_RESET, 32'h0);
            #1000;
            // the frame period is measured, because the bench's 27 MHz clock has its half period
            // rounded to 1 ps, which makes a full-size frame about 430 ns longer than FRAME_TIME
            line_time = first_line_time;
            wait (first_line_time != line_time);
            line_time = first_line_time;
            wait (first_line_time != line_time);
            target = first_line_time + (first_line_time - line_time) - (breaking("edge_offset") ? 330.0 : 30.0);
            #(target - latency - $realtime);
            hold_clock(1, 1'b0);
            let_go = $realtime;
            wait_released(1, "sdram");
            lead = first_line_time - line_buffer_release_time;
            $display("tb_top: pixel side of the line buffer released %0.1f ns before the first pane line opened, %0.1f ns after the clock returned (attempt %0d)",
                     lead, line_buffer_release_time - let_go, attempt);
            placed = first_line_time > line_buffer_release_time && lead >= 5.0 && lead <= 60.0;
            latency = line_buffer_release_time - let_go;
        end
        check(placed, $sformatf("pixel side of the line buffer released 5 to 60 ns before a first pane line (%0.1f ns)", lead));
        wait_sdram_ready();
        if (!breaking("render_reset")) play_stream(1);
        wait_panes(0, 24, back, frame);
        capture.wait_frames(1);
        display_watch = 1'b0;
        $display("tb_top: sdram reset ending before the first pane line: frames %s", display_text());
        check(back, $sformatf("sdram reset ending before the first pane line: panes back (frame %0d)", frame));
        back = 1'b1;
        shown = 3'b000;
        foreach (display_code[n])
            if (display_start[n] > line_buffer_release_time) begin
                code = display_code[n];
                for (int p = 0; p < 3; p++) begin
                    if (code[p] == "C") shown[p] = 1'b1;
                    else if (code[p] != "B" || shown[p]) back = 1'b0;
                end
            end
        check(back, "sdram reset ending before the first pane line: each pane blank until it is back and complete from then on");
        read_value(16'h0070, value);
        check(value == underruns_before, $sformatf("sdram reset ending before the first pane line: no underrun counted (%0d)",
                                                   value - underruns_before));
        read_value(FLAGS, value);
        check(value[4] == 1'b0, "sdram reset ending before the first pane line: FLAGS bit 4 clear");
    endtask

    // part 4 to 8 runs one of the five checks alone, any other part runs them all
    task automatic resets_display(input int part);
        bit ok;
        need_probes(ok);
        if (!ok) return;
        set_background(BACKGROUND_GRAY);
        for (int n = 0; n < 3 * PANE * PANE; n++) capture.set_expected(BLACK_SLOT, n, 8'h00);
        capture.slot_loaded[BLACK_SLOT] = 1'b1;
        capture.wait_frames(2);
        if (part < 4 || part == 4) display_sdram_reset();
        if (part < 4 || part == 5) display_video_reset();
        if (part < 4 || part == 6) display_sdram_access();
        if (part < 4 || part == 7) display_video_access();
        if (part < 4 || part == 8) display_sdram_edge();
    endtask
