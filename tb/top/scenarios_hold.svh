    function automatic bit hold_scenario(input string name);
        case (name)
            "render_hold", "link_stall", "link_paced": return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // render reset held over frame starts

    localparam int HOLD_FRAMES = 3;
    localparam int RESUME_FRAMES = 4;

    task automatic scenario_render_hold();
        bit ok, held, steady;
        int hold_start, hold_end;
        bit [31:0] value, underruns, ready;
        render_case(case_dir, ok);
        if (!ok) return;
        set_background(BACKGROUND_GRAY);
        capture.wait_frames(2);
        read_value(UNDERRUNS, underruns);
        write_reg(FLAGS, ALL_FLAGS);
        start_display_log();

        // SOFT_RESET bit 2 kept over three frames once RESET_STATUS shows it
        write_reg(SOFT_RESET, breaking("hold_unset") ? 32'h0 : 32'h4);
        held = 1'b0;
        for (int n = 0; n < 40 && !held; n++) begin
            read_value(RESET_STATUS, value);
            held = value[2];
        end
        check(held, $sformatf("render reset shown in RESET_STATUS (%b)", value[3:0]));
        hold_start = display_code.size();
        // the log takes each frame in the time step that ends it, so it is read a little later
        capture.wait_frames(HOLD_FRAMES);
        #1;
        hold_end = display_code.size();
        if (!breaking("hold_kept")) write_reg(SOFT_RESET, 32'h0);
        wait_released(2, "render");
        read_value(PANES_READY, ready);

        // rendering starts again from the committed set
        capture.wait_frames(RESUME_FRAMES);
        #1;
        read_value(PANES_READY, value);
        display_watch = 1'b0;
        steady = hold_end - hold_start >= HOLD_FRAMES && display_code.size() >= hold_end + RESUME_FRAMES;
        foreach (display_code[n]) if (display_code[n] != "CCC" || display_background[n] != 0) steady = 1'b0;
        $display("tb_top: panes from the render reset on (C case, B background, X other): %s", display_text());
        check(steady, $sformatf("every pane kept the last planes in the %0d frames of the render reset and the %0d after it",
                        hold_end - hold_start, display_code.size() - hold_end));
        check(value - ready >= 3, $sformatf("rendering resumed after the render reset (%0d panes ready in %0d frames)",
                                            value - ready, RESUME_FRAMES));
        read_value(UNDERRUNS, value);
        check(value == underruns, $sformatf("no underrun during the render reset (%0d counted at 0070h)", value - underruns));
        read_value(FLAGS, value);
        check(value[4] == 1'b0, $sformatf("FLAGS bit 4 clear after the render reset (%03h)", value[10:0]));
        capture.check_background = 1'b0;
    endtask

    // a volume stopped in mid-stream with the lane clock running

    // The ring writer writes out what is waiting after FLUSH_CYCLES and drops the volume after
    // STALL_CYCLES more. The bound adds its last burst and 1 us for the lanes and the link FIFO.
    localparam int FLUSH_CYCLES = 1024, STALL_CYCLES = 4096;
    localparam real STALL_ABORT = (FLUSH_CYCLES + STALL_CYCLES + ACTIVE_TAIL_CYCLES) * 10.0 + 1000.0;
    localparam real STALL_COMMIT = 300.0e3;
    localparam int HALF_VOLUME = 3;

`ifndef SLAB_NETLIST
    function automatic bit link_active_probe();
        return dut.sdram.link_active;
    endfunction
`else
    function automatic bit link_active_probe();
        return 1'b1;
    endfunction
`endif

    task automatic scenario_link_stall();
        bit ok, loaded;
        int packets;
        bit [31:0] value, newest, good, ready_start, ready_end;
        real stopped, fell, commit_time, limit, worst, start, rate;
        string level;
        render_case(case_dir, ok);
        if (!ok) return;
        need_probes(ok);
        if (!ok) return;
        if (second_dir == "") begin
            check(1'b0, "link_stall needs +second=<case> with the same volume");
            return;
        end
        load_case(second_dir, 1, loaded);
        if (!loaded) return;
        transmitter.split_packets(PACKET_LANE_BYTES + (breaking("lane_bytes") ? 4 : 0), packets);
        check(packets == BEAMS * BEAMS, $sformatf("%0d packets of %0d lane bytes in the case's stream", packets, PACKET_LANE_BYTES));
        if (packets != BEAMS * BEAMS) return;

        // the second case's planes are staged now and committed once the stream has stopped
        write_case_regs(WRITE_NO_TABLES);
        read_value(NEWEST_RECORD, newest);
        read_value(VOLUMES_GOOD, good);
        write_reg(FLAGS, ALL_FLAGS);

        // beams 0 to N/2 - 1, then idles only
        transmitter.queue_volume(breaking("whole_volume") ? 0 : HALF_VOLUME);
        transmitter.wait_done();
        stopped = $realtime;
        while (link_active_probe() && $realtime - stopped < STALL_COMMIT) #100;
        fell = $realtime - stopped;
        level = "low";
        if (link_active_probe()) level = "high";
        $display("tb_top: link_active %s %0.1f us after the last byte of beam %0d", level, fell / 1000.0, packets / 2 - 1);
        check(!link_active_probe() && fell <= STALL_ABORT,
              $sformatf("volume stopped after %0d of %0d beams dropped, link_active low within %0.1f us (%s after %0.1f us)",
                        packets / 2, packets, STALL_ABORT / 1000.0, level, fell / 1000.0));
        read_value(PANES_READY, ready_start);
        start = $realtime;

        // new geometry 300 us after the stream stopped
        if (stopped + STALL_COMMIT > $realtime) #(stopped + STALL_COMMIT - $realtime);
        read_value(PANES_READY, value);
        $display("tb_top: %0d panes ready between the drop and the commit", value - ready_start);
        limit = PHASE_LIMIT_PASSES * WORST_PASS + PHASE_LIMIT_FRAMES * FRAME_TIME + STALL_ABORT;
        commit_time = $realtime;
        write_reg(COMMIT, 32'h1);
        measure_rotation(commit_time, limit, worst);
        capture.wait_frames(1);
        check(capture.pane_matches(1, 0) && capture.pane_matches(1, 1) && capture.pane_matches(1, 2),
              "every pane shows the new geometry of the last good volume");
        read_value(PANES_READY, ready_end);
        rate = real'(ready_end - ready_start) / 3.0 / (($realtime - start) * 1.0e-9);
        $display("tb_top: %0d panes ready in %0.1f us after the drop, %0.1f planes a second per pane",
                 ready_end - ready_start, ($realtime - start) / 1000.0, rate);
        check(rate >= PLANE_RATE_MIN, $sformatf("plane rate %0.1f per second per pane after the drop, at least %0.1f",
                                                rate, PLANE_RATE_MIN));

        read_value(FLAGS, value);
        check(value[2] == 1'b1, $sformatf("FLAGS bit 2 set by the dropped volume (%03h)", value[10:0]));
        read_value(NEWEST_RECORD, value);
        check(value == newest, $sformatf("no record committed for the dropped volume (newest %0d)", value));
        expect_count(VOLUMES_GOOD, good, 0, "dropped volume");

        // the next whole volume closes the framer's open one and is taken
        if (!breaking("next_volume")) play_stream(1);
        capture.wait_frames(3);
        read_value(NEWEST_RECORD, value);
        check(value == newest + 1, $sformatf("next volume committed as record %0d", value));
        expect_count(VOLUMES_GOOD, good, 1, "next volume");
        read_value(LOADED_RECORD, value);
        check(value == newest + 1, $sformatf("record %0d loaded for rendering", value));
    endtask

    // a volume paced below the stall bound, dropped by its age

    // OPEN_CYCLES is twice the volume's link time at the shortest packet spacing, plus 4,096 cycles.
    // The bound on link_active adds the last burst and 1 us, like STALL_ABORT.
    localparam int OPEN_CYCLES = 2 * BEAMS * BEAMS * (4 * PACKET_LANE_BYTES + 8) + 4096;
    localparam real OPEN_TIME = OPEN_CYCLES * 10.0;
    localparam real OPEN_ABORT = (OPEN_CYCLES + ACTIVE_TAIL_CYCLES) * 10.0 + 1000.0;

    // The ci volume lasts five times OPEN_CYCLES. The full-size one is spread wider, 32 us a packet,
    // so that a few panes are made ready between the drop and its last packet.
`ifdef SLAB_FULL
    localparam real PACED_PERIOD = 32.0e3;
`else
    localparam real PACED_PERIOD = 5.0 * OPEN_TIME / (BEAMS * BEAMS);
`endif
    localparam int PACED_WORDS = int'(PACED_PERIOD / 40.0);
    localparam int PACED_GAP = PACED_WORDS - PACKET_LANE_BYTES - 2;

    task automatic scenario_link_paced();
        bit ok, loaded, rose, sending, rotated;
        int packets, gap;
        bit [31:0] value, newest, ready_start, ready_end;
        real queued_time, opened, fell, sent_end, commit_time, limit, worst, gap_time, rate;
        string level;
        render_case(case_dir, ok);
        if (!ok) return;
        need_probes(ok);
        if (!ok) return;
        if (second_dir == "") begin
            check(1'b0, "link_paced needs +second=<case> with the same volume");
            return;
        end
        load_case(second_dir, 1, loaded);
        if (!loaded) return;
        transmitter.split_packets(PACKET_LANE_BYTES, packets);
        check(packets == BEAMS * BEAMS, $sformatf("%0d packets of %0d lane bytes in the case's stream", packets, PACKET_LANE_BYTES));
        if (packets != BEAMS * BEAMS) return;

        // one idle follows every packet, so the gap is that idle and the added ones
        gap = PACED_GAP;
        if (breaking("paced_gap")) gap = STALL_CYCLES / 4;
        if (breaking("full_rate")) gap = 0;
        gap_time = (gap + 1) * 40.0;
        check(gap_time < STALL_CYCLES * 10.0,
              $sformatf("gap between packets %0.2f us, below the stall bound of %0.2f us", gap_time / 1000.0,
                        STALL_CYCLES / 100.0));

        write_case_regs(WRITE_NO_TABLES);
        read_value(NEWEST_RECORD, newest);
        write_reg(FLAGS, ALL_FLAGS);

        // every beam in order with good CRCs, paced
        transmitter.packet_gap = gap;
        queued_time = $realtime;
        transmitter.queue_volume(0);
        while (!link_active_probe() && $realtime - queued_time < 10.0 * PACED_PERIOD) #100;
        rose = link_active_probe();
        opened = $realtime;
        check(rose, $sformatf("start entry of the paced volume reached the ring writer (%0.1f us after the queue)",
                              (opened - queued_time) / 1000.0));
        if (!rose) begin
            transmitter.wait_done();
            transmitter.packet_gap = 0;
            return;
        end

        // new geometry while the volume is open
        commit_time = $realtime;
        write_reg(COMMIT, 32'h1);

        while (link_active_probe() && $realtime - opened < 2.0 * OPEN_ABORT) #100;
        fell = $realtime - opened;
        sending = transmitter.queued() != 0;
        level = "low";
        if (link_active_probe()) level = "high";
        $display("tb_top: link_active %s %0.1f us after the start entry, %0d of %0d words still queued", level,
                 fell / 1000.0, transmitter.queued(), packets * PACED_WORDS);
        check(!link_active_probe() && fell >= OPEN_TIME - 100.0 && fell <= OPEN_ABORT && sending,
              $sformatf("paced volume dropped while still sent, link_active low %0.2f to %0.2f us after its start (%s after %0.2f us)",
                        (OPEN_TIME - 100.0) / 1000.0, OPEN_ABORT / 1000.0, level, fell / 1000.0));
        read_value(PANES_READY, ready_start);
        fell = $realtime;

        // The rotation is watched on the side, because the panes made ready are read at the last
        // packet, which at ci size comes after the new geometry is shown.
        limit = PHASE_LIMIT_PASSES * WORST_PASS + PHASE_LIMIT_FRAMES * FRAME_TIME + OPEN_ABORT;
        rotated = 1'b0;
        fork
            begin
                measure_rotation(commit_time, limit, worst);
                rotated = 1'b1;
            end
        join_none
        transmitter.wait_done();
        sent_end = $realtime;
        read_value(PANES_READY, ready_end);
        transmitter.packet_gap = 0;
        $display("tb_top: paced volume sent in %0.1f us, %0.2f times OPEN_CYCLES", (sent_end - queued_time) / 1000.0,
                 (sent_end - queued_time) / OPEN_TIME);
        check(sent_end - queued_time >= 4.0 * OPEN_TIME,
              $sformatf("paced volume lasted %0.1f us, at least %0.1f us", (sent_end - queued_time) / 1000.0,
                        4.0 * OPEN_TIME / 1000.0));
        rate = real'(ready_end - ready_start) / 3.0 / ((sent_end - fell) * 1.0e-9);
        $display("tb_top: %0d panes ready in the %0.1f us from the drop to the last packet, %0.1f planes a second per pane",
                 ready_end - ready_start, (sent_end - fell) / 1000.0, rate);
        check(rate >= PLANE_RATE_MIN, $sformatf("plane rate %0.1f per second per pane while the paced volume was sent, at least %0.1f",
                                                rate, PLANE_RATE_MIN));

        wait (rotated);
        capture.wait_frames(1);
        check(capture.pane_matches(1, 0) && capture.pane_matches(1, 1) && capture.pane_matches(1, 2),
              "every pane shows the new geometry of the last good volume");

        read_value(FLAGS, value);
        check(value[2] == 1'b1, $sformatf("FLAGS bit 2 set by the dropped volume (%03h)", value[10:0]));
        read_value(NEWEST_RECORD, value);
        check(value == newest, $sformatf("no record committed for the dropped volume (newest %0d)", value));

        // the next volume at the full rate is taken
        read_value(NEWEST_RECORD, newest);
        if (!breaking("next_volume")) play_stream(1);
        capture.wait_frames(3);
        read_value(NEWEST_RECORD, value);
        check(value == newest + 1, $sformatf("next volume committed as record %0d, %0d expected", value, newest + 1));
        read_value(LOADED_RECORD, value);
        check(value == newest + 1, $sformatf("record %0d loaded for rendering", value));
    endtask

    initial begin
        wait (scenario_go);
        if (scenario == "render_hold") begin
            scenario_render_hold();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "link_stall") begin
            scenario_link_stall();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "link_paced") begin
            scenario_link_paced();
            scenario_done = 1'b1;
        end
    end
