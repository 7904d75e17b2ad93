    localparam bit [15:0] VERSION = 16'h0084, TEST_PATTERN = 16'h0088, BUS_TEST = 16'h0090;
    localparam bit [15:0] LANE_STATUS = 16'h00C0, LANE_COUNTS = 16'h00C4;
    localparam bit [15:0] UNDERRUNS = 16'h0070;
    localparam bit [31:0] ALL_FLAGS = 32'h0000_07FF;

    localparam real BYTE_TIME = 40.0;

    localparam real MIN_SPACING_NS = LINK_MIN_SPACING * 10.0;
`ifdef SLAB_FULL
    localparam real SPACING_WINDOW = 1.0e9;
`else
    localparam real SPACING_WINDOW = 2.0e6;
`endif

`ifdef SLAB_LINK_FIFO_ADDR_BITS
    localparam int LINK_FIFO_DEPTH = 1 << `SLAB_LINK_FIFO_ADDR_BITS;
`else
    localparam int LINK_FIFO_DEPTH = 4096;
`endif

    int excused_sdram_errors = 0;

    function automatic bit diag_scenario(input string name);
        case (name)
            "version", "patterns", "bus_test", "lanes", "spacing", "fifo_overflow": return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // version

    task automatic scenario_version();
        bit [15:0] release_value;
        bit [31:0] value, again;
        if (!$value$plusargs("release=%h", release_value)) begin
            check(1'b0, "version needs +release=<hex>, the RELEASE of rtl/common/release_pkg.sv");
            return;
        end
        read_value(VERSION, value);
        check(value == {16'h0000, release_value}, $sformatf("VERSION reads %08h, release %04h", value, release_value));
        write_reg(VERSION, ~value);
        read_value(VERSION, again);
        check(again == value, $sformatf("VERSION unchanged by a write (%08h)", again));
        write_reg(SOFT_RESET, 32'h7);
        read_value(VERSION, again);
        check(again == value, $sformatf("VERSION unchanged while the link, SDRAM and render domains are in reset (%08h)", again));
        write_reg(SOFT_RESET, 32'h0);
        for (int d = 0; d < 3; d++) wait_released(d, domain_name(d));
        wait_sdram_ready();
    endtask

    // test patterns, every active pixel against the model's frame of each pattern

    localparam int RASTER_PIXELS = H_ACTIVE * V_ACTIVE;

    bit [23:0] pattern_frame [0:3 * RASTER_PIXELS - 1];

    task automatic load_patterns(input string directory, output bit ok);
        int fd, count;
        string text;
        bit [23:0] value;
        ok = 1'b1;
        for (int k = 1; k <= 3; k++) begin
            count = 0;
            fd = $fopen($sformatf("%s/pattern%0d.hex", directory, k), "r");
            if (fd != 0) begin
                while (!$feof(fd)) begin
                    text = "";
                    void'($fgets(text, fd));
                    if (text.len() < 6 || text.substr(0, 1) == "//") continue;
                    if ($sscanf(text, "%h", value) == 1 && count < RASTER_PIXELS)
                        pattern_frame[(k - 1) * RASTER_PIXELS + count] = value;
                    count++;
                end
                $fclose(fd);
            end
            check(count == RASTER_PIXELS, $sformatf("model frame of pattern %0d read from %s (%0d of %0d pixels)", k,
                                                     directory, count, RASTER_PIXELS));
            if (count != RASTER_PIXELS) ok = 1'b0;
        end
    endtask

    function automatic bit [23:0] pattern_pixel(input int pattern, input int x, input int y);
        return pattern_frame[(pattern - 1) * RASTER_PIXELS + y * H_ACTIVE + x];
    endfunction

    function automatic bit in_pane(input int x, input int y);
        return y >= PANE_Y && y < PANE_Y + PANE && ((x >= PANE_X0 && x < PANE_X0 + PANE) ||
               (x >= PANE_X1 && x < PANE_X1 + PANE) || (x >= PANE_X2 && x < PANE_X2 + PANE));
    endfunction

    bit        pattern_watch = 1'b0;
    bit [23:0] pattern_background = 24'h0;
    int        pattern_x = 0, pattern_y = 0;
    bit        pattern_in_frame = 1'b0, pattern_previous_de = 1'b0, pattern_previous_vs = 1'b0;
    int        pattern_counting [0:3];
    int        pattern_blank_counting = 0;
    real       pattern_counting_start = 0.0;

    // one entry per whole frame: pixels unlike each pattern (0 is the background outside the panes),
    // pixels not 0 outside the active raster, and the slots whose three panes the capture matched
    real       pattern_log_start [$];
    int        pattern_log_misses [$];
    int        pattern_log_blank [$];
    bit [3:0]  pattern_log_slots [$];
    event      pattern_frame_done;

    task automatic pattern_clear();
        for (int k = 0; k < 4; k++) pattern_counting[k] = 0;
        pattern_blank_counting = 0;
    endtask

    always @(posedge vid_clk) begin
        if (pattern_watch) begin
            if (vid_vs && !pattern_previous_vs) begin
                pattern_in_frame = 1'b1;
                pattern_y = 0;
                pattern_clear();
            end
            if (vid_de && !pattern_previous_de) begin
                pattern_x = 0;
                if (pattern_y == 0) pattern_counting_start = $realtime;
            end
            if (pattern_in_frame) begin
                if (vid_de) begin
                    for (int k = 1; k < 4; k++)
                        if (vid_rgb !== pattern_pixel(k, pattern_x, pattern_y)) pattern_counting[k]++;
                    if (!in_pane(pattern_x, pattern_y) && vid_rgb !== pattern_background) pattern_counting[0]++;
                    pattern_x++;
                end else if (vid_rgb !== 24'h0) begin
                    pattern_blank_counting++;
                end
            end
            if (!vid_de && pattern_previous_de && pattern_in_frame) begin
                pattern_y++;
                if (pattern_y == V_ACTIVE) begin
                    pattern_in_frame = 1'b0;
                    -> pattern_frame_done;
                end
            end
        end
        pattern_previous_de = vid_de;
        pattern_previous_vs = vid_vs;
    end

    // the capture publishes in the same time step, so its results are read a little later
    always @(pattern_frame_done) begin
        int misses [0:3];
        int blank;
        real start;
        bit [3:0] slots;
        for (int k = 0; k < 4; k++) misses[k] = pattern_counting[k];
        blank = pattern_blank_counting;
        start = pattern_counting_start;
        #1;
        slots = 4'b0000;
        for (int s = 0; s < 4; s++)
            slots[s] = capture.pane_matches(s, 0) && capture.pane_matches(s, 1) && capture.pane_matches(s, 2);
        pattern_log_start.push_back(start);
        for (int k = 0; k < 4; k++) pattern_log_misses.push_back(misses[k]);
        pattern_log_blank.push_back(blank);
        pattern_log_slots.push_back(slots);
    end

`ifndef SLAB_NETLIST
    // a video reset restarts the raster without a VSYNC, as the capture is told in scenarios_faults.svh
    always @(negedge dut.rst_pixel) begin
        if (restart_hook && pattern_watch) begin
            @(negedge vid_clk);
            pattern_in_frame = 1'b1;
            pattern_y = 0;
            pattern_clear();
        end
    end
`endif

    function automatic int pattern_frames_logged();
        return pattern_log_start.size();
    endfunction

    // frame n shows the pattern, or for pattern 0 the panes of one of the slots on the background
    function automatic bit pattern_shown(input int n, input int pattern, input bit [3:0] slots);
        if (n >= pattern_log_start.size() || pattern_log_blank[n] != 0) return 1'b0;
        if (pattern != 0) return pattern_log_misses[4 * n + pattern] == 0;
        return pattern_log_misses[4 * n] == 0 && (pattern_log_slots[n] & slots) != 0;
    endfunction

    function automatic string pattern_text(input int n);
        if (n >= pattern_log_start.size()) return "not logged";
        return $sformatf("misses %0d %0d %0d %0d, blank %0d, slots %b", pattern_log_misses[4 * n],
                         pattern_log_misses[4 * n + 1], pattern_log_misses[4 * n + 2], pattern_log_misses[4 * n + 3],
                         pattern_log_blank[n], pattern_log_slots[n]);
    endfunction

    task automatic wait_pattern_frames(input int count);
        int target;
        target = pattern_frames_logged() + count;
        wait (pattern_frames_logged() >= target);
    endtask

    // TEST_PATTERN written in the middle of the active lines: that frame keeps the old pattern and the
    // next two show the new one
    task automatic pattern_change(input int from, input int to, input bit [3:0] from_slots, input bit [3:0] to_slots);
        int frame;
        bit landed;
        wait (pattern_in_frame && pattern_y == V_ACTIVE / 2);
        frame = pattern_frames_logged();
        write_reg(TEST_PATTERN, 32'(to));
        landed = pattern_in_frame && pattern_frames_logged() == frame;
        wait (pattern_frames_logged() >= frame + 3);
        check(landed, $sformatf("TEST_PATTERN %0d written inside frame %0d", to, frame));
        check(pattern_shown(frame, from, from_slots),
              $sformatf("pattern %0d kept to the end of the frame in which %0d was written (%s)", from, to, pattern_text(frame)));
        check(pattern_shown(frame + 1, to, to_slots) && pattern_shown(frame + 2, to, to_slots),
              $sformatf("pattern %0d from the next frame start on (%s; %s)", to, pattern_text(frame + 1), pattern_text(frame + 2)));
    endtask

`ifndef SLAB_NETLIST
    // clk_ctrl cycle in which the background and pattern transfer last changed
    longint transfer_cycle = 0;
    real    transfer_time = 0.0;
    logic [25:0] transfer_value = '0;

    always @(posedge dut.clk_ctrl) begin
        if (26'(dut.background_src_data) != transfer_value) begin
            transfer_cycle = ctrl_cycle;
            transfer_time = $realtime;
        end
        transfer_value = 26'(dut.background_src_data);
    end
`else
    longint transfer_cycle = 0;
    real    transfer_time = 0.0;
`endif

    // a TEST_PATTERN write placed in the first clk_ctrl cycle after a video reset ends. clk_pixel is held
    // through the release and let go so that the fence drops one cycle before the write lands, measured
    // and run again until it does.
    task automatic pattern_access_at_release(input int pattern, output int distance, output int timing_before);
        real duration, latency, start, let_go;
        start = $realtime;
        write_reg(TEST_PATTERN, 32'(pattern ^ 1));
        duration = transfer_time - start;
        latency = 300.0;
        distance = 0;
        for (int attempt = 0; attempt < 10 && distance != 1; attempt++) begin
            write_reg(TEST_PATTERN, 32'(pattern ^ 1));
            timing_before = capture.timing_errors;
            write_reg(SOFT_RESET, 32'h8);
            #2000;
            hold_clock(3, 1'b1);
            restart_hook = 1'b1;
            write_reg(SOFT_RESET, 32'h0);
            #1000;
            fork
                begin
                    start = $realtime;
                    write_reg(TEST_PATTERN, 32'(pattern));
                end
                begin
                    #(duration - latency);
                    hold_clock(3, 1'b0);
                    let_go = $realtime;
                end
            join
            wait_released(3, "video");
            distance = transfer_time < start ? -1 : int'(transfer_cycle - fence_drop_cycle[3]);
            $display("tb_top: TEST_PATTERN write %0d clk_ctrl cycles after the video fence dropped, %0.1f ns after the clock returned (attempt %0d)",
                     distance, fence_drop_time[3] - let_go, attempt);
            latency = latency - 20.0 * (distance - 1);
            if (distance != 1) video_restart_frames(timing_before, 0);
        end
        check(distance == 1, $sformatf("TEST_PATTERN write landed in the first clk_ctrl cycle after the video reset (%0d)", distance));
    endtask

    task automatic scenario_patterns();
        bit ok, loaded;
        bit [31:0] value, underruns_before;
        int frame, distance, timing_before, first;
        bit [7:0] gray;
        string directory;
        if (!$value$plusargs("patterns=%s", directory)) directory = "";
        load_patterns(directory, ok);
        if (!ok) return;
        render_case(case_dir, ok);
        if (!ok) return;
        if (second_dir == "") begin
            check(1'b0, "patterns needs +second=<case> with the same volume");
            return;
        end
        load_case(second_dir, 1, loaded);
        if (!loaded) return;
        for (int n = 0; n < 3 * PANE * PANE; n++) capture.set_expected(BLACK_SLOT, n, 8'h00);
        capture.slot_loaded[BLACK_SLOT] = 1'b1;
        read_value(UNDERRUNS, underruns_before);
        write_reg(FLAGS, ALL_FLAGS);
        gray = BACKGROUND_GRAY;
        write_reg(BACKGROUND, {8'h00, gray, gray, gray});
        pattern_background = {gray, gray, gray};
        pattern_watch = 1'b1;
        wait_pattern_frames(2);
        check(pattern_shown(pattern_frames_logged() - 1, 0, 4'b0001),
              $sformatf("panes and background before any pattern (%s)", pattern_text(pattern_frames_logged() - 1)));

        // each pattern set in mid-frame, then held for a whole frame
        pattern_change(0, 1, 4'b0001, 4'b0000);
        pattern_change(1, 2, 4'b0000, 4'b0000);
        pattern_change(2, 3, 4'b0000, 4'b0000);
        read_value(TEST_PATTERN, value);
        check(value == 32'd3, $sformatf("TEST_PATTERN reads 3 (%08h)", value));

        // new planes committed under the pattern, shown at the first frame without it
        write_case_regs(WRITE_NO_TABLES);
        write_reg(COMMIT, 32'h1);
        frame = pattern_frames_logged();
        wait_pattern_frames(6);
        ok = 1'b1;
        for (int n = frame; n < frame + 6; n++) if (!pattern_shown(n, 3, 4'b0000)) ok = 1'b0;
        check(ok, "walking one held over six frames while new planes are committed");
        pattern_change(3, 0, 4'b0000, 4'b0010);

        // video reset alone under the gray ramp, TEST_PATTERN written in the first cycle after it
        pattern_change(0, 2, 4'b0010, 4'b0000);
        need_probes(ok);
        if (ok) begin
            restart_gray = gray;
            pattern_background = 24'h0;
            pattern_access_at_release(2, distance, timing_before);
            video_restart_frames(timing_before, 0);
            wait_pattern_frames(3);
            first = -1;
            foreach (pattern_log_start[n]) if (first < 0 && pattern_log_start[n] >= restart_time) first = n;
            check(first >= 0 && pattern_shown(first, 0, 4'b0110),
                  $sformatf("frame 1 after the video reset shows panes on black without the pattern (%s)", pattern_text(first)));
            check(first >= 0 && pattern_shown(first + 1, 2, 4'b0000) && pattern_shown(first + 2, 2, 4'b0000),
                  $sformatf("gray ramp again from frame 2 (%s; %s)", pattern_text(first + 1), pattern_text(first + 2)));
            pattern_background = {gray, gray, gray};
            pattern_change(2, 0, 4'b0000, 4'b0010);
        end
        pattern_watch = 1'b0;

        read_value(UNDERRUNS, value);
        check(value == underruns_before, $sformatf("no underrun while patterns showed (%0d)", value - underruns_before));
        read_value(FLAGS, value);
        check(value[4] == 1'b0, "FLAGS bit 4 clear");
    endtask

    // SDRAM bus test

    // expected BUS_TEST for a fault of the SDRAM model. a pin that carries a row and a column line is
    // named by its row line, and of two shorted address lines the one whose word is written later.
    function automatic bit [31:0] bus_test_expected(input int kind, input int line, input int line2);
        case (kind)
            1, 2, 3: return 32'hE000_0000 | (32'h1 << line);
            6: return 32'hE000_0000 | (32'h1 << line) | (32'h1 << line2);
            4, 5: return 32'hD000_0000 | (32'(address_line_code(line)) << 16);
            7: return 32'hD000_0000 | (32'(address_line_code(later_line(line, line2))) << 16);
            default: return 32'h8000_0000;
        endcase
    endfunction

    // model numbering (A0 to A12, BA0, BA1) to the BUS_TEST code of the line
    function automatic int address_line_code(input int line);
        if (line == 13) return 1;
        if (line == 14) return 2;
        return 3 + line;
    endfunction

    // the words are written as address 0, BA0, BA1, the column lines and then the row lines
    function automatic int later_line(input int line, input int line2);
        if (line <= 12 && line2 <= 12) return line > line2 ? line : line2;
        if (line <= 12) return line;
        if (line2 <= 12) return line2;
        return 14;
    endfunction

    function automatic string fault_name(input int kind, input int line, input int line2);
        string lines, what;
        if (kind == 6) lines = $sformatf("DQ%0d and DQ%0d", line, line2);
        else if (kind <= 3) lines = $sformatf("DQ%0d", line);
        else if (kind == 7) lines = $sformatf("%s and %s", address_name(line), address_name(line2));
        else lines = address_name(line);
        case (kind)
            1, 4: what = "stuck low";
            2, 5: what = "stuck high";
            3: what = "open";
            default: what = "shorted";
        endcase
        return $sformatf("%s %s", lines, what);
    endfunction

    function automatic string address_name(input int line);
        if (line == 13) return "BA0";
        if (line == 14) return "BA1";
        return $sformatf("A%0d", line);
    endfunction

    task automatic wait_bus_test(output bit done);
        bit [31:0] value;
        done = 1'b0;
        for (int n = 0; n < 400 && !done; n++) begin
            read_value(STATUS, value);
            done = value[18] == 1'b1;
        end
    endtask

    task automatic check_bus_test(input int kind, input int line, input int line2);
        bit [31:0] expected, result, status, flags;
        bit done;
        string name;
        name = "good board";
        if (kind != 0) name = fault_name(kind, line, line2);
        wait_bus_test(done);
        read_value(BUS_TEST, result);
        read_value(STATUS, status);
        read_value(FLAGS, flags);
        expected = bus_test_expected(kind, line, line2);
        check(done && result == expected && status[19] == (kind != 0) && flags[10] == (kind != 0),
              $sformatf("bus test, %s: BUS_TEST %08h (%08h expected), STATUS bits 19:18 %b, FLAGS bit 10 %b",
                        name, result, expected, status[19:18], flags[10]));
    endtask

    // one SDRAM reset with a fault of the model in place from the reset on
    task automatic bus_test_fault(input int kind, input int line, input int line2, inout int fenced_nonzero);
        bit [31:0] value;
        write_reg(SOFT_RESET, 32'h2);
`ifndef SLAB_FULL
        // the ci model keeps words beyond its 32 rows in a table of 256, which the stuck-high row lines
        // would fill over the list, so the table is emptied while the domain is in reset
        sdram.beyond_used = 0;
`endif
        sdram.fault_kind = kind;
        sdram.fault_line = line;
        sdram.fault_line2 = line2;
        write_reg(FLAGS, ALL_FLAGS);
        read_value(BUS_TEST, value);
        if (value != 0) fenced_nonzero++;
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        check_bus_test(kind, line, line2);
    endtask

    task automatic scenario_bus_test();
        bit ok;
        int frame, distance, timing_before, fenced_nonzero, start_position, errors_before;
        longint initialisations;
        string faults;
        bit [31:0] value;
        if (!$value$plusargs("bus_faults=%s", faults)) faults = "all";
        check_bus_test(0, 0, 0);
        render_case(case_dir, ok);
        if (!ok) return;
        need_probes(ok);
        if (!ok) return;

        // SDRAM reset alone in mid-burst, a live selection in the first cycle after it
        initialisations = sdram.reinitialisations;
        start_position = transmitter.position;
        transmitter.play(1);
        wait (transmitter.position >= start_position + case_stream_lines / 3);
        access_at_release(1, 32'h0, distance, timing_before);
        transmitter.wait_done();
        check_bus_test(0, 0, 0);
        check(sdram.reinitialisations > initialisations,
              $sformatf("%0d initialisations of the SDRAM part after the reset", sdram.reinitialisations - initialisations));
        expect_flags(9'h000, 9'h020, "live selection in the first cycle after the SDRAM reset");
        wait_sdram_ready();
        play_stream(1);
        wait_panes(0, 24, ok, frame);
        check(ok, $sformatf("panes back after the SDRAM reset (frame %0d)", frame));

        // one fault at a time, each behind its own SDRAM reset. The model's protocol errors while a fault
        // is in place belong to the faulty board, not to the controller, so they are excused.
        errors_before = sdram.errors;
        $display("tb_top: %0d SDRAM model errors before the faults", errors_before);
        fenced_nonzero = 0;
        if (faults == "all" || faults == "dq") begin
            for (int kind = 1; kind <= 3; kind++)
                for (int line = 0; line < 16; line++) begin
                    bus_test_fault(kind, line, 0, fenced_nonzero);
                end
            for (int line = 0; line < 16; line += 3) begin
                bus_test_fault(6, line, (line + 1) % 16, fenced_nonzero);
            end
            bus_test_fault(6, 0, 8, fenced_nonzero);
        end
        if (faults == "all" || faults == "address") begin
            for (int kind = 4; kind <= 5; kind++)
                for (int line = 0; line < 15; line++) begin
                    bus_test_fault(kind, line, 0, fenced_nonzero);
                end
            for (int line = 0; line < 12; line += 2) begin
                bus_test_fault(7, line, line + 1, fenced_nonzero);
            end
            bus_test_fault(7, 13, 14, fenced_nonzero);

            // bank lines shorted with the row lines that no column command carries, and with A10
            for (int bank = 13; bank <= 14; bank++)
                for (int line = 9; line <= 12; line++) begin
                    bus_test_fault(7, line, bank, fenced_nonzero);
                end
        end
        // the last fault stays in until RESET_STATUS reads the SDRAM domain in reset: a burst that the
        // ring had begun under a bank or address fault would otherwise end on the good board with its
        // WRITEs to a bank that the faulty ACTIVE did not open (six such errors at full size)
        write_reg(SOFT_RESET, 32'h2);
        ok = 1'b0;
        for (int n = 0; n < 200 && !ok; n++) begin
            read_value(RESET_STATUS, value);
            ok = value[1];
        end
        check(ok, "SDRAM domain in reset before the last fault is removed");
        sdram.fault_kind = 0;
        sdram.print_base = sdram.errors;
        excused_sdram_errors = sdram.errors - errors_before;
        $display("tb_top: %0d SDRAM model errors while faults were in place", excused_sdram_errors);
        check(fenced_nonzero == 0, $sformatf("BUS_TEST reads 0 while the SDRAM domain is fenced (%0d reads not)", fenced_nonzero));

        // good board again, and the ring runs as before
        write_reg(FLAGS, ALL_FLAGS);
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        check_bus_test(0, 0, 0);
        wait_sdram_ready();
        $display("tb_top: %0d SDRAM model errors after the test on the good board again", sdram.errors - errors_before);
        play_stream(1);
        wait_panes(0, 24, ok, frame);
        check(ok, $sformatf("panes back after the faults (frame %0d)", frame));
    endtask

    // closing check of every scenario: the bus test passed, or failed where calibration must fail
    task automatic bus_test_closing(input bit calibration_fails);
        bit [31:0] result, status;
        read_value(BUS_TEST, result);
        read_value(STATUS, status);
        if (calibration_fails)
            check(result[31:30] == 2'b11 && status[19:18] == 2'b11,
                  $sformatf("SDRAM bus test failed where calibration fails (BUS_TEST %08h)", result));
        else
            check(result == 32'h8000_0000 && status[19:18] == 2'b01,
                  $sformatf("SDRAM bus test passed (BUS_TEST %08h, STATUS bits 19:18 %b)", result, status[19:18]));
    endtask

    // lane status and counts

    bit [31:0] lane_status_value;
    bit [31:0] lane_counts_value [0:3];

    task automatic read_lanes();
        read_value(LANE_STATUS, lane_status_value);
        for (int l = 0; l < 4; l++) read_value(LANE_COUNTS + 16'(4 * l), lane_counts_value[l]);
    endtask

    function automatic string lanes_text();
        return $sformatf("LANE_STATUS %08h, counts %08h %08h %08h %08h", lane_status_value, lane_counts_value[0],
                         lane_counts_value[1], lane_counts_value[2], lane_counts_value[3]);
    endfunction

    // a lane that has never seen an idle reads 00h, unaligned at offset 0
    function automatic bit lanes_aligned(input bit [3:0] lanes);
        for (int l = 0; l < 4; l++) begin
            if (lane_status_value[8 * l + 3 +: 5] != 5'd0) return 1'b0;
            if (lane_status_value[8 * l] != lanes[l]) return 1'b0;
            if (!lanes[l] && lane_status_value[8 * l +: 8] != 8'h00) return 1'b0;
        end
        return 1'b1;
    endfunction

    // expected lane counts, each {stray, losses}
    bit [31:0] lane_counts_expected [0:3];

    function automatic bit lanes_counted();
        for (int l = 0; l < 4; l++) if (lane_counts_value[l] != lane_counts_expected[l]) return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_lanes(input bit [3:0] lanes, output bit ok);
        ok = 1'b0;
        for (int n = 0; n < 50 && !ok; n++) begin
            read_lanes();
            ok = lanes_aligned(lanes);
        end
    endtask

    task automatic volume_received(input string name);
        bit [31:0] good, newest, value;
        bit ok;
        int frame;
        read_value(VOLUMES_GOOD, good);
        read_value(NEWEST_RECORD, newest);
        play_stream(1);
        capture.wait_frames(3);
        read_value(VOLUMES_GOOD, value);
        check(value == good + 1, $sformatf("%s: next volume received (%0d)", name, value - good));
        read_value(NEWEST_RECORD, value);
        check(value == newest + 1, $sformatf("%s: next volume committed as record %0d", name, value));
        wait_panes(0, 12, ok, frame);
        check(ok, $sformatf("%s: panes equal the model's (frame %0d)", name, frame));
    endtask

    localparam int LOSE_BYTES = 4;

    task automatic scenario_lanes();
        bit ok;
        bit saturate;
        bit [31:0] value, frames_before, refused_before, good_before;
        bit [3:0] reset_seen;
        int stray_lane, lost_lane, dead_lane;
        stray_lane = 1;
        lost_lane = 2;
        dead_lane = 3;
        saturate = $test$plusargs("lane_saturation");
        render_case(case_dir, ok);
        if (!ok) return;
        read_lanes();
        for (int l = 0; l < 4; l++) lane_counts_expected[l] = 32'h0;
        check(lanes_aligned(4'hF) && lanes_counted(), $sformatf("every lane aligned, nothing counted (%s)", lanes_text()));
        start_monitor(4'b0001);

        // stray bytes one at a time, each between idles
        transmitter.send_stray(stray_lane, 5, 8'h5A, 1, 1);
        transmitter.wait_stray_done();
        read_lanes();
        lane_counts_expected[stray_lane] = {16'd5, 16'd0};
        check(lanes_aligned(4'hF) && lanes_counted(),
              $sformatf("five stray bytes counted on lane %0d, alignment kept (%s)", stray_lane, lanes_text()));
        volume_received("stray bytes");

        // LOSE_BYTES in a row, twice, each time aligned again on the idles after them
        for (int n = 0; n < 2; n++) begin
            transmitter.send_stray(lost_lane, LOSE_BYTES, 8'h00, LOSE_BYTES, 1);
            transmitter.wait_stray_done();
            #1000;
        end
        wait_lanes(4'hF, ok);
        lane_counts_expected[lost_lane] = {16'(2 * LOSE_BYTES), 16'd2};
        check(ok && lanes_counted(),
              $sformatf("two alignment losses on lane %0d, stray bytes counted while aligned (%s)", lost_lane, lanes_text()));
        volume_received("alignment lost and regained");

        // a lane that never shows an idle, through a link reset alone
        read_value(FRAMES, frames_before);
        read_value(STARTS_REFUSED, refused_before);
        read_value(VOLUMES_GOOD, good_before);
        transmitter.lane_force_value[dead_lane] = 8'h00;
        transmitter.lane_force[dead_lane] = 1'b1;
        write_reg(SOFT_RESET, 32'h1);
        #3000;
        read_value(RESET_STATUS, value);
        reset_seen = value[3:0];
        write_reg(SOFT_RESET, 32'h0);
        wait_released(0, "link");
        check(reset_seen == 4'b0001, $sformatf("only the link domain in reset (%b)", reset_seen));
        #50000;
        read_lanes();
        for (int l = 0; l < 4; l++) lane_counts_expected[l] = 32'h0;
        check(lanes_aligned(4'b0111) && lanes_counted(),
              $sformatf("counts cleared by the link reset, lane %0d never aligned (%s)", dead_lane, lanes_text()));
        read_value(STATUS, value);
        check(value[1] == 1'b0, "STATUS shows the link not aligned");
        play_stream(1);
        capture.wait_frames(2);
        read_value(VOLUMES_GOOD, value);
        check(value == good_before, "no volume received with a lane never aligned");
        read_value(FRAMES, value);
        check(value > frames_before, "video kept counting frames");
        read_value(STARTS_REFUSED, value);
        check(value == refused_before, "refused starts kept through the link reset");
        read_lanes();
        check(lanes_aligned(4'b0111) && lanes_counted(), $sformatf("lane %0d still not aligned (%s)", dead_lane, lanes_text()));
        transmitter.lane_force[dead_lane] = 1'b0;
        wait_lanes(4'hF, ok);
        check(ok, $sformatf("lane %0d aligned once it shows idles (%s)", dead_lane, lanes_text()));
        volume_received("lane released");
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0 && monitor_frames > 4,
              $sformatf("every frame showed the panes through the lane faults and the link reset (%0d frames)", monitor_frames));

        // both counts held at FFFFh, at the full count, without a shortened counter
        if (saturate) begin
            transmitter.send_stray(stray_lane, 65535 + 9, 8'h5A, 3, 1);
            transmitter.wait_stray_done();
            read_lanes();
            check(lane_counts_value[stray_lane] == 32'hFFFF_0000,
                  $sformatf("stray count of lane %0d held at FFFFh after %0d bytes (%s)", stray_lane, 65535 + 9, lanes_text()));
            transmitter.send_stray(lost_lane, LOSE_BYTES * (65535 + 3), 8'h00, LOSE_BYTES, 12);
            transmitter.wait_stray_done();
            wait_lanes(4'hF, ok);
            check(lane_counts_value[lost_lane] == 32'hFFFF_FFFF,
                  $sformatf("loss and stray counts of lane %0d held at FFFFh after %0d losses (%s)", lost_lane, 65535 + 3,
                            lanes_text()));
            volume_received("counts saturated");
        end
    endtask

    // volumes back to back at the full rate of the lanes

    // link_active at the arbiter, and the longest wait of the frame-buffer writer and the loader for a
    // grant, in clk_sdram cycles
    bit     spacing_watch = 1'b0;
    int     active_cycles = 0, active_longest = 0, active_rises = 0;
    real    active_rise = 0.0, active_gap_shortest = 1.0e12;
    int     render_wait [2:3];
    int     render_wait_longest [2:3];

`ifndef SLAB_NETLIST
    always @(posedge dut.clk_sdram) begin
        if (spacing_watch) begin
            if (dut.sdram.link_active) begin
                if (active_cycles == 0) begin
                    if (active_rises > 0 && $realtime - active_rise < active_gap_shortest)
                        active_gap_shortest = $realtime - active_rise;
                    active_rise = $realtime;
                    active_rises++;
                end
                active_cycles++;
                if (active_cycles > active_longest) active_longest = active_cycles;
            end else begin
                active_cycles = 0;
            end
            for (int port = 2; port <= 3; port++) begin
                render_wait[port] = (dut.sdram.port_req[port] && !dut.sdram.port_grant[port]) ? render_wait[port] + 1 : 0;
                if (render_wait[port] > render_wait_longest[port]) render_wait_longest[port] = render_wait[port];
            end
        end
    end
`endif

    int spacing_starts = 0;
    int spacing_volume_lines [0:2];

    task automatic spacing_traffic(input real window, output real span);
        int kinds [0:7];
        int kind, lines;
        real start;
        kinds = '{0, 1, 0, 2, 0, 1, 1, 2};
        spacing_volume_lines[0] = BEAMS * BEAMS * (PACKET_LANE_BYTES + 2);
        spacing_volume_lines[1] = PACKET_LANE_BYTES + 2;
        spacing_volume_lines[2] = spacing_volume_lines[0];
        spacing_starts = 0;
        start = $realtime;
        // the last volume is a good one, so that every accepted start has ended when the link falls idle
        for (int n = 0; $realtime - start < window || kind != 0; n++) begin
            kind = kinds[n % 8];
            while (transmitter.queued() > spacing_volume_lines[0]) #(spacing_volume_lines[0] * BYTE_TIME / 4.0);
            transmitter.queue_volume(kind);
            spacing_starts++;
        end
        transmitter.wait_done();
        span = $realtime - start;
    endtask

    // the writer's last burst after a volume's link time, a burst in flight with a refresh, the link
    // FIFO's stated peak at full size, and the most that the FIFO can delay a start entry
    localparam int ACTIVE_TAIL_CYCLES = 2 * SDRAM_BURST + 40;
    localparam int BURST_CYCLES = SDRAM_BURST + 20;
    localparam int FIFO_PEAK = 640;
    localparam real FIFO_DELAY = 20.0e3;

    task automatic scenario_spacing();
        bit ok;
        int packets, accepted, most, fewest;
        real window, span, rate, volume_time;
        bit [31:0] good, discarded, refused, ready, underruns, overflows, high_water, flags;
        bit [31:0] good_after, discarded_after, refused_after, ready_after, underruns_after, overflows_after;
        if (!$value$plusargs("spacing_window_us=%f", window)) window = SPACING_WINDOW;
        else window = window * 1000.0;
        render_case(case_dir, ok);
        if (!ok) return;
        need_probes(ok);
        if (!ok) return;
        transmitter.split_packets(PACKET_LANE_BYTES, packets);
        check(packets == BEAMS * BEAMS, $sformatf("%0d packets of %0d lane bytes in the case's stream", packets, PACKET_LANE_BYTES));
        if (packets != BEAMS * BEAMS) return;

        read_value(VOLUMES_GOOD, good);
        read_value(VOLUMES_DISCARDED, discarded);
        read_value(STARTS_REFUSED, refused);
        read_value(PANES_READY, ready);
        read_value(UNDERRUNS, underruns);
        read_value(FIFO_OVERFLOWS, overflows);
        write_reg(FLAGS, ALL_FLAGS);
        start_monitor(4'b0001);
        load_watch = 1'b1;
        for (int port = 2; port <= 3; port++) begin
            render_wait[port] = 0;
            render_wait_longest[port] = 0;
        end
        spacing_watch = 1'b1;
        spacing_traffic(window, span);
        read_value(PANES_READY, ready_after);
        capture.wait_frames(4);
        spacing_watch = 1'b0;
        load_watch = 1'b0;
        monitor_enable = 1'b0;

        read_value(VOLUMES_GOOD, good_after);
        read_value(VOLUMES_DISCARDED, discarded_after);
        read_value(STARTS_REFUSED, refused_after);
        read_value(UNDERRUNS, underruns_after);
        read_value(FIFO_OVERFLOWS, overflows_after);
        read_value(FIFO_HIGH_WATER, high_water);
        read_value(FLAGS, flags);
        accepted = (good_after - good) + (discarded_after - discarded);
        volume_time = spacing_volume_lines[0] * BYTE_TIME * 1.0003;
        most = int'($floor(span / MIN_SPACING_NS)) + 1;
        fewest = int'($floor(span / (MIN_SPACING_NS + volume_time)));
        rate = real'(ready_after - ready) / 3.0 / (span * 1.0e-9);
        $display("tb_top: spacing, %0d volume starts in %0.1f ms, %0d accepted (%0d good, %0d discarded), %0d refused",
                 spacing_starts, span / 1.0e6, accepted, good_after - good, discarded_after - discarded, refused_after - refused);
        $display("tb_top: spacing, %0.1f planes a second per pane, link FIFO high water %0d entries", rate, high_water);
        $display("tb_top: spacing, longest load wait %0d clk_sdram cycles, %0d besides writer requests",
                 load_wait_longest, load_wait_net_longest);
        $display("tb_top: spacing, link_active high %0d times, at most %0.1f us, rises at least %0.1f us apart",
                 active_rises, active_longest / 100.0, active_gap_shortest / 1000.0);
        $display("tb_top: spacing, longest wait for a grant %0.1f us (frame-buffer writer), %0.1f us (loader)",
                 render_wait_longest[2] / 100.0, render_wait_longest[3] / 100.0);
        check(refused_after - refused + accepted == spacing_starts,
              $sformatf("every start refused or ended as a good or discarded volume (%0d + %0d of %0d)",
                        refused_after - refused, accepted, spacing_starts));
        check(accepted <= most && accepted >= fewest,
              $sformatf("%0d starts accepted in %0.1f ms, %0d to %0d at a spacing of %0.1f us", accepted, span / 1.0e6,
                        fewest, most, MIN_SPACING_NS / 1000.0));
        check(refused_after != refused && flags[9], $sformatf("refused starts counted at 00D4h and FLAGS bit 9 set (%b)", flags[9]));
        check(rate >= PLANE_RATE_MIN, $sformatf("plane rate %0.1f per second per pane, at least %0.1f", rate, PLANE_RATE_MIN));
        check(underruns_after == underruns && !flags[4], $sformatf("no underrun (%0d)", underruns_after - underruns));
        check(overflows_after == overflows && !flags[3], "no link FIFO overflow");
        // link_active lasts one volume and the writer's last burst, and the render ports wait for it and
        // one more burst. At ci size MIN_SPACING is below a volume, so a render port can wait over two
        // volumes there, and the waits and the spacing of the rises are full-size bounds only.
        check(active_longest <= int'(volume_time / 10.0) + ACTIVE_TAIL_CYCLES,
              $sformatf("link_active high for at most one volume (%0.1f us, volume %0.1f us)", active_longest / 100.0,
                        volume_time / 1000.0));
`ifdef SLAB_FULL
        check(render_wait_longest[2] <= int'(volume_time / 10.0) + ACTIVE_TAIL_CYCLES + BURST_CYCLES &&
              render_wait_longest[3] <= int'(volume_time / 10.0) + ACTIVE_TAIL_CYCLES + BURST_CYCLES,
              $sformatf("frame-buffer writer and loader granted within a volume and a burst (%0.1f and %0.1f us)",
                        render_wait_longest[2] / 100.0, render_wait_longest[3] / 100.0));
        check(active_gap_shortest >= MIN_SPACING_NS - FIFO_DELAY,
              $sformatf("link_active rises at least MIN_SPACING apart, less the FIFO's delay (%0.1f us)",
                        active_gap_shortest / 1000.0));
        check(high_water <= FIFO_PEAK, $sformatf("link FIFO high water %0d entries, at most %0d", high_water, FIFO_PEAK));
`endif
        check(load_late == 0 && load_open_cycles <= LOAD_ANSWER_CYCLES,
              $sformatf("every load answered within %0d clk_sdram cycles and %0d a writer request (%0d late)",
                        LOAD_ANSWER_CYCLES, WRITER_SERVE_CYCLES, load_late));
        check(monitor_bad_frames == 0 && monitor_frames > 4,
              $sformatf("every frame showed the case's panes (%0d of %0d not)", monitor_bad_frames, monitor_frames));
    endtask

    // link FIFO overflow

    // a burst with a video reset released inside it. The fetcher starts again with no row held, so its
    // first rows go ahead of the link, and the release is placed a given time before a refresh seen on
    // the SDRAM pins. The frames are watched from the second one after the restart.
    real    refresh_seen = 0.0;
    real    refresh_period = 0.0;

    real    urgent_time = 0.0;
    real    refresh_near_urgent = 1.0e9;

    always @(sdram.refreshes) begin
        if (refresh_seen > 0.0) refresh_period = $realtime - refresh_seen;
        refresh_seen = $realtime;
        if ($realtime - urgent_time < refresh_near_urgent) refresh_near_urgent = $realtime - urgent_time;
    end

`ifndef SLAB_NETLIST
    always @(posedge dut.sdram.video_urgent) begin
        urgent_time = $realtime;
        refresh_near_urgent = $realtime - refresh_seen;
    end
`endif

    task automatic overflow_burst(input real lead, input bit video_reset, output bit [31:0] good,
                                  output bit [31:0] overflowed, output bit [31:0] discarded);
        bit [31:0] good_before, overflows_before, discarded_before;
        int start_position, timing_before;
        real target;
        read_value(VOLUMES_GOOD, good_before);
        read_value(FIFO_OVERFLOWS, overflows_before);
        read_value(VOLUMES_DISCARDED, discarded_before);
        timing_before = capture.timing_errors;
        start_position = transmitter.position;
        transmitter.play(1);
        if (video_reset) begin
            wait (transmitter.position >= start_position + case_stream_lines / 4);
            restart_hook = 1'b1;
            write_reg(SOFT_RESET, 32'h8);
            #2000;
            hold_clock(3, 1'b1);
            write_reg(SOFT_RESET, 32'h0);
            target = refresh_seen + 2.0 * refresh_period - lead;
            while (target < $realtime + 200.0) target = target + refresh_period;
            #(target - $realtime);
            hold_clock(3, 1'b0);
            wait_released(3, "video");
        end
        transmitter.wait_done();
        if (video_reset) video_restart_frames(timing_before, 1);
        start_monitor(4'b0001);
        capture.wait_frames(3);
        monitor_enable = 1'b0;
        read_value(VOLUMES_GOOD, good);
        read_value(FIFO_OVERFLOWS, overflowed);
        read_value(VOLUMES_DISCARDED, discarded);
        good = good - good_before;
        overflowed = overflowed - overflows_before;
        discarded = discarded - discarded_before;
    endtask

    localparam int OVERFLOW_TRIES = 8;

    task automatic fifo_overflow_small();
        bit ok, found;
        int frame;
        real lead;
        bit [31:0] good, overflowed, discarded, newest, loaded, value, high_water, flags;
        need_probes(ok);
        if (!ok) return;
        load_case(case_dir, 0, ok);
        if (!ok) return;
        write_case_regs(WRITE_ALL);

        // a first volume on screen
        overflow_burst(0.0, 1'b0, good, overflowed, discarded);
        wait_panes(0, 12, ok, frame);
        check(ok && good == 1 && overflowed == 0,
              $sformatf("first volume shown with a link FIFO of %0d entries (frame %0d)", LINK_FIFO_DEPTH, frame));
        if (!ok) return;

        // video resets released at several leads on a refresh, until a burst overflows
        found = 1'b0;
        for (int attempt = 0; attempt < OVERFLOW_TRIES && !found; attempt++) begin
            lead = 100.0 * attempt;
            read_value(NEWEST_RECORD, newest);
            read_value(LOADED_RECORD, loaded);
            write_reg(FLAGS, ALL_FLAGS);
            overflow_burst(lead, 1'b1, good, overflowed, discarded);
            read_value(FIFO_HIGH_WATER, high_water);
            $display("tb_top: video released %0.1f ns before a refresh inside a burst, %0d good, %0d overflowed, %0d discarded, high water %0d, a refresh %0.1f ns from the urgent line",
                     lead, good, overflowed, discarded, high_water, refresh_near_urgent);
            found = overflowed != 0;
        end
        check(found, $sformatf("a burst overflowed the link FIFO of %0d entries", LINK_FIFO_DEPTH));
        if (!found) return;
        read_value(FLAGS, flags);
        check(flags[3] && flags[2], $sformatf("FLAGS bits 3 and 2 set by the overflow (%03h)", flags[10:0]));
        check(overflowed == 1 && discarded == 1 && good == 0,
              $sformatf("one overflow counted at 0058h and the volume discarded (%0d, %0d, %0d good)", overflowed, discarded, good));
        read_value(NEWEST_RECORD, value);
        check(value == newest, $sformatf("no record committed for the lost volume (newest %0d)", value));
        read_value(LOADED_RECORD, value);
        check(value == loaded, $sformatf("record %0d still loaded", value));
        check(monitor_bad_frames == 0 && monitor_frames >= 3,
              $sformatf("the last good panes in all %0d frames after the restart", monitor_frames));

        // the next volume, without a reset
        read_value(NEWEST_RECORD, newest);
        overflow_burst(0.0, 1'b0, good, overflowed, discarded);
        check(good == 1 && overflowed == 0, $sformatf("next volume received (%0d good, %0d overflowed)", good, overflowed));
        read_value(NEWEST_RECORD, value);
        check(value == newest + 1, $sformatf("next volume committed as record %0d", value));
        read_value(LOADED_RECORD, loaded);
        check(loaded == value, $sformatf("record %0d loaded for rendering", loaded));
        wait_panes(0, 12, ok, frame);
        check(ok, $sformatf("next volume shown (frame %0d)", frame));
    endtask

    // a burst over the SDRAM initialisation after an SDRAM reset. The render domain still holds the
    // volume, so the panes come back without a new one. The lost volume's start still counts as an
    // accepted start, and the transmitter holds the next one until MIN_SPACING has passed.
    task automatic fifo_overflow_init();
        bit ok;
        int frame;
        bit [31:0] overflows, discarded, good, refused, newest, value;
        render_case(case_dir, ok);
        if (!ok) return;
        read_value(FIFO_OVERFLOWS, overflows);
        read_value(VOLUMES_DISCARDED, discarded);
        read_value(VOLUMES_GOOD, good);
        read_value(STARTS_REFUSED, refused);
        write_reg(FLAGS, ALL_FLAGS);
        write_reg(SOFT_RESET, 32'h2);
        #3000;
        write_reg(SOFT_RESET, 32'h0);
        wait_released(1, "sdram");
        transmitter.play(1);
        transmitter.wait_done();
        wait_sdram_ready();
        read_value(FLAGS, value);
        check(value[3] == 1'b1, "FLAGS bit 3 set by a burst over the SDRAM initialisation");
        expect_count(FIFO_OVERFLOWS, overflows, 1, "burst over the SDRAM initialisation");
        expect_count(VOLUMES_DISCARDED, discarded, 1, "burst over the SDRAM initialisation");
        expect_count(VOLUMES_GOOD, good, 0, "burst over the SDRAM initialisation");
        read_value(NEWEST_RECORD, newest);
        read_value(STATUS, value);
        check(value[3] == 1'b0, "no record committed after the overflow");

        play_stream(1);
        wait_panes(0, 24, ok, frame);
        check(ok, $sformatf("panes equal the model's after the next volume (frame %0d)", frame));
        expect_count(VOLUMES_GOOD, good, 1, "next volume");
        expect_count(STARTS_REFUSED, refused, 0, "next volume");
        read_value(STATUS, value);
        check(value[3] == 1'b1, "next volume committed");
        read_value(NEWEST_RECORD, newest);
        read_value(LOADED_RECORD, value);
        check(value == newest, $sformatf("next volume loaded as record %0d (newest %0d)", value, newest));
    endtask

    task automatic scenario_fifo_overflow();
`ifdef SLAB_FULL
        fifo_overflow_init();
`elsif SLAB_LINK_FIFO_ADDR_BITS
        fifo_overflow_small();
`else
        check(1'b0, "fifo_overflow at ci size needs the bench built with SLAB_LINK_FIFO_ADDR_BITS");
`endif
    endtask

    initial begin
        wait (scenario_go);
        if (scenario == "version") begin
            scenario_version();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "patterns") begin
            scenario_patterns();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "bus_test") begin
            scenario_bus_test();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "lanes") begin
            scenario_lanes();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "spacing") begin
            scenario_spacing();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "fifo_overflow") begin
            scenario_fifo_overflow();
            scenario_done = 1'b1;
        end
    end
