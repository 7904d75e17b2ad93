    // gray map scenarios
    localparam bit [15:0] MAP_WINDOW = 16'h1800, MAP_WINDOW_END = 16'h2000, MAP_UNDECODED = 16'h1E00;
    localparam int MAP_PARTS_MAPS = 1, MAP_PARTS_TABLES = 2, MAP_PARTS_PLANES = 4, MAP_PARTS_COMMIT = 8;
    localparam int MAP_PANE_PIXELS = PANE * PANE;
    localparam bit [15:0] MAP_VOLUME_K = 16'h0034;

    // The COMMIT write starts at this share of the plane's active time, so that it lands while the
    // engines deliver the plane's pixels. Earlier, the 663-cycle setup hides a change inside the plane.
    localparam real MAP_COMMIT_SHARE = 0.6;

    // last entry of a table write at most 21 clk_render cycles after its arrival, when every run of
    // map reads delays it
    localparam int MAP_WAIT_BOUND = 21;

    bit [47:0] map_first [$];
    bit [47:0] map_second [$];
    int        map_refused_before;

    function automatic bit map_is_map(input bit [15:0] address);
        return address >= MAP_WINDOW && address < MAP_WINDOW_END;
    endfunction

    function automatic bit map_is_mode(input bit [15:0] address);
        return address >= 16'h0100 && address < 16'h01C0 && address[5:0] == 6'h30;
    endfunction

    function automatic bit [15:0] map_address(input int plane, input int bank, input int word);
        return MAP_WINDOW + 16'(plane * 'h200 + bank * 'h100 + 4 * word);
    endfunction

    function automatic int map_list_size(input int which);
        return (which == 0) ? map_first.size() : map_second.size();
    endfunction

    function automatic bit [47:0] map_list_entry(input int which, input int n);
        return (which == 0) ? map_first[n] : map_second[n];
    endfunction

    task automatic map_read_list(input string file_name, input int which, output bit ok);
        int fd;
        string text;
        bit [47:0] line;
        if (which == 0) map_first.delete();
        else map_second.delete();
        fd = $fopen(file_name, "r");
        ok = fd != 0;
        if (ok) begin
            while (!$feof(fd)) begin
                text = "";
                void'($fgets(text, fd));
                if (text.len() < 12 || text.substr(0, 1) == "//" || text.substr(0, 0) == "#") continue;
                if ($sscanf(text, "%h", line) == 1) begin
                    if (which == 0) map_first.push_back(line);
                    else map_second.push_back(line);
                end
            end
            $fclose(fd);
            ok = map_list_size(which) > 0;
        end
        check(ok, $sformatf("%s read (%0d register writes)", file_name, map_list_size(which)));
    endtask

    // the chosen parts of a register list, in file order
    task automatic map_write_list(input int which, input int parts);
        bit [15:0] address;
        bit [31:0] data;
        bit [47:0] line;
        for (int n = 0; n < map_list_size(which); n++) begin
            line = map_list_entry(which, n);
            address = line[47:32];
            data = line[31:0];
            if (map_is_map(address)) begin
                if ((parts & MAP_PARTS_MAPS) != 0) write_reg(address, data);
            end else if (address >= 16'h1000) begin
                if ((parts & MAP_PARTS_TABLES) != 0) write_reg(address, data);
            end else if (address == COMMIT) begin
                if ((parts & MAP_PARTS_COMMIT) != 0) write_reg(address, data);
            end else if ((parts & MAP_PARTS_PLANES) != 0) begin
                write_reg(address, data);
            end
        end
    endtask

    task automatic map_list_word(input int which, input bit [15:0] address, output bit found, output bit [31:0] word);
        bit [47:0] line;
        found = 1'b0;
        word = '0;
        for (int n = 0; n < map_list_size(which); n++) begin
            line = map_list_entry(which, n);
            if (line[47:32] == address) begin
                found = 1'b1;
                word = line[31:0];
            end
        end
    endtask

    // map word that the most data pixels of a pane go through, so a wrong write there shows
    function automatic int map_busiest_word(input int slot, input int pane, input bit inverted);
        int counts [0:63];
        int value;
        int best;
        for (int m = 0; m < 64; m++) counts[m] = 0;
        for (int n = 0; n < MAP_PANE_PIXELS; n++) begin
            value = capture.get_expected(slot, pane * MAP_PANE_PIXELS + n);
            if (value == 0) continue;
            if (inverted) value = 255 - value;
            counts[value / 4]++;
        end
        best = 0;
        for (int m = 1; m < 64; m++) if (counts[m] > counts[best]) best = m;
        return best;
    endfunction

    // refusal bookkeeping around one map write
    task automatic map_refusal_mark();
        bit [31:0] value;
        read_value(TABLE_REFUSED, value);
        map_refused_before = value;
        write_reg(FLAGS, 32'h0000_0080);
    endtask

    task automatic map_refusal_check(input bit refused, input string name);
        bit [31:0] flags_value;
        bit [31:0] count;
        read_value(FLAGS, flags_value);
        read_value(TABLE_REFUSED, count);
        if (refused)
            check(flags_value[7] && count == map_refused_before + 1,
                  $sformatf("%s refused: FLAGS bit 7 %0d, %0d counted at 0078h", name, flags_value[7],
                            count - map_refused_before));
        else
            check(!flags_value[7] && count == map_refused_before,
                  $sformatf("%s accepted: FLAGS bit 7 %0d, %0d counted at 0078h", name, flags_value[7],
                            count - map_refused_before));
    endtask

    task automatic map_single_write(input bit [15:0] address, input bit [31:0] data, input bit refused,
                                    input string name);
        map_refusal_mark();
        write_reg(address, data);
        map_refusal_check(refused, name);
    endtask

    // last pixel of every pane that changes to the slot, in the first frame that shows it
    task automatic map_measure(input int slot, input real commit_time, input real limit, input string what);
        real last_pixel [0:2];
        int frame [0:2];
        bit changed [0:2];
        bit pending;
        for (int p = 0; p < 3; p++) begin
            changed[p] = !capture.pane_matches(slot, p);
            frame[p] = -1;
            last_pixel[p] = 0.0;
        end
        pending = changed[0] || changed[1] || changed[2];
        for (int n = 0; n < 16 && pending; n++) begin
            capture.wait_frames(1);
            pending = 1'b0;
            for (int p = 0; p < 3; p++) begin
                if (changed[p] && frame[p] < 0 && capture.pane_matches(slot, p)) begin
                    frame[p] = capture.frames;
                    last_pixel[p] = capture.result_last_pixel_time[p];
                end
                if (changed[p] && frame[p] < 0) pending = 1'b1;
            end
        end
        check(changed[0] || changed[1] || changed[2], $sformatf("%s changes at least one pane", what));
        for (int p = 0; p < 3; p++) begin
            if (!changed[p]) continue;
            if (frame[p] < 0) begin
                check(1'b0, $sformatf("%s: pane %0d never showed the new map", what, p));
                capture.show_difference(slot, p);
            end else begin
                $display("tb_top: %s, pane %0d map latency %0.1f us, %0.2f frames", what, p,
                         (last_pixel[p] - commit_time) / 1000.0, (last_pixel[p] - commit_time) / FRAME_TIME);
                check(last_pixel[p] - commit_time <= limit,
                      $sformatf("%s: pane %0d shows the new map within %0.1f us", what, p, limit / 1000.0));
            end
        end
    endtask

    task automatic map_panes_black(input int slot);
        for (int n = 0; n < 3 * MAP_PANE_PIXELS; n++) capture.set_expected(slot, n, 8'h00);
        capture.slot_loaded[slot] = 1'b1;
    endtask

    task automatic map_wait_ready(input string after);
        logic [31:0] raw;
        bit [31:0] value;
        bit ready;
        ready = 1'b0;
        for (int n = 0; n < 100 && !ready; n++) begin
            #2000;
            read_reg(ID, raw);
            ready = raw === 32'h534C4142;
        end
        check(ready, $sformatf("ID reads 534c4142 after %s", after));
        ready = 1'b0;
        for (int n = 0; n < 2000 && !ready; n++) begin
            read_value(RESET_STATUS, value);
            ready = value[3:0] == 4'b0000;
            if (ready) begin
                read_value(STATUS, value);
                ready = value[9] == 1'b1;
            end
        end
        check(ready, $sformatf("every domain released and the SDRAM ready after %s", after));
    endtask

    task automatic map_wait_passes(input int count, output bit ok);
        bit [31:0] value;
        ok = 1'b0;
        for (int n = 0; n < 200000 && !ok; n++) begin
            read_value(PASSES, value);
            ok = value >= count;
        end
    endtask

    // plane activity of the render domain, seen through the hierarchy because no register shows it
    int map_plane_starts [0:2];

`ifndef SLAB_NETLIST
    initial for (int p = 0; p < 3; p++) map_plane_starts[p] = 0;
    always @(posedge dut.plane_active[0]) map_plane_starts[0]++;
    always @(posedge dut.plane_active[1]) map_plane_starts[1]++;
    always @(posedge dut.plane_active[2]) map_plane_starts[2]++;

    function automatic bit map_plane_running(input int plane);
        return dut.plane_active[plane] === 1'b1;
    endfunction

    task automatic map_wait_plane_start(input int plane);
        wait (dut.plane_active[plane] !== 1'b1);
        wait (dut.plane_active[plane] === 1'b1);
    endtask

    task automatic map_wait_plane_end(input int plane);
        wait (dut.plane_active[plane] !== 1'b1);
    endtask

    // PLL B model held in reset, which stops clk_pixel and drops its lock as a lost lock would. Verilator
    // does not restore the tied input on release, so the input is forced back to its tied value instead.
    task automatic map_pll_b_loss(input real hold);
        force dut.clocks.pll_b.RST = 1'b1;
        #(hold);
        force dut.clocks.pll_b.RST = 1'b0;
    endtask

    task automatic map_wait_pll_b_lock();
        wait (dut.pll_b_lock === 1'b1);
    endtask

    localparam bit MAP_PROBES = 1'b1;
`else
    function automatic bit map_plane_running(input int plane);
        return 1'b0;
    endfunction

    task automatic map_wait_plane_start(input int plane);
    endtask

    task automatic map_wait_plane_end(input int plane);
    endtask

    task automatic map_pll_b_loss(input real hold);
    endtask

    task automatic map_wait_pll_b_lock();
    endtask

    localparam bit MAP_PROBES = 1'b0;
`endif

    task automatic map_pass_length(output real pass, output real plane);
        real start;
        map_wait_plane_start(0);
        start = $realtime;
        map_wait_plane_end(0);
        plane = $realtime - start;
        map_wait_plane_start(0);
        pass = $realtime - start;
    endtask

    // a second map set committed inside plane 0, 1 and 2 in turn, each pane from one set in every frame
    task automatic scenario_map_change();
        bit ok;
        bit loaded;
        bit [31:0] value;
        real length, plane_length, limit, commit_time;
        int target, starts, parts;
        string what;
        if (!MAP_PROBES) begin
            check(1'b0, "map_change needs the plane probes of the RTL bench");
            return;
        end
        render_case(case_dir, ok);
        if (!ok) return;
        map_read_list({case_dir, "/regs.hex"}, 0, loaded);
        if (!loaded) return;
        map_read_list({case_dir, "/regs2.hex"}, 1, loaded);
        if (!loaded) return;
        capture.load_expected(1, {case_dir, "/expect2.hex"}, loaded);
        check(loaded, $sformatf("%s/expect2.hex read", case_dir));
        if (!loaded) return;
        start_monitor(4'b0011);

        map_pass_length(length, plane_length);
        limit = PHASE_LIMIT_PASSES * length + PHASE_LIMIT_FRAMES * FRAME_TIME;
        $display("tb_top: pass of %0.1f us, plane 0 active for %0.1f us, map latency limit %0.1f us",
                 length / 1000.0, plane_length / 1000.0, limit / 1000.0);

        for (int plane = 0; plane < 3; plane++) begin
            // the second set loads its maps into banks that no plane uses, the first needs no load
            target = (plane == 1) ? 0 : 1;
            what = $sformatf("commit of set %0d inside plane %0d", target + 1, plane);
            parts = MAP_PARTS_PLANES | ((target == 1) ? MAP_PARTS_MAPS : 0);
            map_refusal_mark();
            map_write_list(target, parts);
            map_refusal_check(1'b0, $sformatf("every write of set %0d", target + 1));

            starts = map_plane_starts[plane];
            map_wait_plane_start(plane);
            #(MAP_COMMIT_SHARE * plane_length);
            commit_time = $realtime;
            write_reg(COMMIT, 32'h1);
            #(1000.0);
            check(map_plane_running(plane) && map_plane_starts[plane] == starts + 1,
                  $sformatf("%s: the plane still runs after the COMMIT", what));
            read_value(FLAGS, value);
            check(value[6] == 1'b0, $sformatf("%s accepted", what));
            map_measure(target, commit_time, limit, what);
        end

        capture.wait_frames(2);
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0 && monitor_frames > 0,
              $sformatf("every pane of %0d frames from one map set, never a mix", monitor_frames));
        check(capture.pane_matches(1, 0) && capture.pane_matches(1, 1) && capture.pane_matches(1, 2),
              "the second set stays on screen");
    endtask

    // map writes refused for the committed bank and the running bank, accepted for a free bank
    task automatic scenario_map_refused();
        bit ok;
        bit loaded;
        bit found;
        bit [31:0] word;
        bit [31:0] value;
        int starts, frame;
        int word_plane0, word_plane2;
        if (!MAP_PROBES) begin
            check(1'b0, "map_refused needs the plane probes of the RTL bench");
            return;
        end
        render_case(case_dir, ok);
        if (!ok) return;
        map_read_list({case_dir, "/regs.hex"}, 0, loaded);
        if (!loaded) return;
        map_read_list({case_dir, "/regs2.hex"}, 1, loaded);
        if (!loaded) return;
        capture.load_expected(1, {case_dir, "/expect2.hex"}, loaded);
        check(loaded, $sformatf("%s/expect2.hex read", case_dir));
        if (!loaded) return;

        // plane 0 shows its data through the inverting map, plane 2 without a map
        word_plane0 = map_busiest_word(0, 0, 1'b1);
        word_plane2 = map_busiest_word(0, 2, 1'b0);
        $display("tb_top: refused writes aimed at map word %0d of plane 0 and %0d of plane 2", word_plane0,
                 word_plane2);
        start_monitor(4'b0001);

        // committed banks, enabled or not
        map_list_word(0, map_address(0, 1, word_plane0), found, word);
        check(found, "the first set loads plane 0 bank 1");
        map_single_write(map_address(0, 1, word_plane0), ~word, 1'b1, "map write to the committed bank of plane 0");
        map_list_word(0, map_address(2, 1, word_plane2), found, word);
        check(found, "the first set loads plane 2 bank 1");
        map_single_write(map_address(2, 1, word_plane2), ~word, 1'b1,
                         "map write to the committed bank of plane 2, whose map is off");
        map_single_write(MAP_UNDECODED, 32'hFFFF_FFFF, 1'b0, "write at 1E00h, outside the map window");
        map_single_write(MAP_WINDOW_END - 16'h4, 32'hFFFF_FFFF, 1'b0, "write at 1FFCh, outside the map window");
        capture.wait_frames(3);
        check(capture.pane_matches(0, 0) && capture.pane_matches(0, 1) && capture.pane_matches(0, 2),
              "panes unchanged by the refused writes");

        // a free bank takes its maps, and they show only after the commit that selects them
        map_refusal_mark();
        map_write_list(1, MAP_PARTS_MAPS | MAP_PARTS_PLANES);
        map_refusal_check(1'b0, "every map write of the second set to the free bank");
        capture.wait_frames(3);
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0 && monitor_frames > 0,
              $sformatf("panes unchanged in %0d frames before the commit", monitor_frames));
        start_monitor(4'b0011);
        write_reg(COMMIT, 32'h1);
        wait_panes(1, 12, ok, frame);
        check(ok, $sformatf("the free bank's maps shown after the commit that selects them (frame %0d)", frame));

        // plane 0 keeps running on bank 0 after a commit moves it to bank 1
        map_write_list(0, MAP_PARTS_PLANES);
        map_list_word(1, map_address(0, 0, word_plane0), found, word);
        check(found, "the second set loads plane 0 bank 0");
        map_refusal_mark();
        starts = map_plane_starts[0];
        map_wait_plane_start(0);
        write_reg(COMMIT, 32'h1);
        read_value(STATUS, value);
        check(value[15] == 1'b1, $sformatf("STATUS shows both map banks of plane 0 in use (%h)", value));
        write_reg(map_address(0, 0, word_plane0), ~word);
        #500;
        check(map_plane_running(0) && map_plane_starts[0] == starts + 1,
              "plane 0 still runs on bank 0 when the write is made");
        map_refusal_check(1'b1, "map write to the bank of the running plane 0");
        map_single_write(map_address(1, 0, 0), 32'h0302_0100, 1'b0,
                         "map write to bank 0 of plane 1 while plane 0 runs on bank 0");
        wait_panes(0, 12, ok, frame);
        check(ok, $sformatf("the first set shown again (frame %0d)", frame));
        read_value(STATUS, value);
        check(value[17:15] == 3'b000, $sformatf("no map busy once plane 0 has restarted (%h)", value));

        // none of the refused writes reached a map
        map_write_list(1, MAP_PARTS_PLANES | MAP_PARTS_COMMIT);
        wait_panes(1, 12, ok, frame);
        check(ok, $sformatf("the second set shown again with its maps intact (frame %0d)", frame));
        capture.wait_frames(1);
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0, $sformatf("every pane of %0d frames from one map set", monitor_frames));
    endtask

    // mapped panes through a render reset, then the unmapped image after reset_n and after a PLL B loss
    task automatic scenario_map_resets();
        bit ok;
        bit loaded;
        bit found;
        bit same;
        bit [31:0] word;
        bit [31:0] value;
        bit [47:0] line;
        int start_position, timing_before, frame, kept, word_plane1;
        string name;
        if (!MAP_PROBES) begin
            check(1'b0, "map_resets needs the PLL B hold of the RTL bench");
            return;
        end
        if (second_dir == "") begin
            check(1'b0, "map_resets needs +second=<case> with the unmapped set");
            return;
        end
        render_case(case_dir, ok);
        if (!ok) return;
        map_read_list({case_dir, "/regs.hex"}, 0, loaded);
        if (!loaded) return;
        map_read_list({second_dir, "/regs.hex"}, 1, loaded);
        if (!loaded) return;
        capture.load_expected(1, {second_dir, "/expect.hex"}, loaded);
        check(loaded, $sformatf("%s/expect.hex read", second_dir));
        if (!loaded) return;
        map_panes_black(2);

        // the second case must be the first without its maps
        kept = 0;
        same = 1'b1;
        foreach (map_first[n]) begin
            line = map_first[n];
            if (map_is_map(line[47:32])) continue;
            if (map_is_mode(line[47:32])) line[10:9] = 2'b00;
            if (kept >= map_second.size() || map_second[kept] != line) same = 1'b0;
            kept++;
        end
        check(same && kept == map_second.size(), $sformatf("%s is %s without its maps", second_dir, case_dir));
        word_plane1 = map_busiest_word(0, 1, 1'b1);

        // stale maps in bank 0, which a reset would select
        map_refusal_mark();
        for (int p = 0; p < 3; p++)
            for (int m = 0; m < 64; m++)
                write_reg(map_address(p, 0, m), {8'(255 - 4 * m - 3), 8'(255 - 4 * m - 2), 8'(255 - 4 * m - 1),
                                                 8'(255 - 4 * m)});
        map_refusal_check(1'b0, "inverting maps loaded into bank 0 of every plane");

        // render reset in mid-burst, then a map write to the committed bank in the cycle it ends
        start_monitor(4'b0001);
        map_list_word(0, map_address(1, 1, word_plane1), found, word);
        check(found, "the case loads plane 1 bank 1");
        start_position = transmitter.position;
        transmitter.play(1);
        wait (transmitter.position >= start_position + case_stream_lines / 3);
        write_reg(SOFT_RESET, 32'h4);
        read_value(RESET_STATUS, value);
        check(value[2] == 1'b1, "render reset shown in RESET_STATUS");
        map_refusal_mark();
        #3000;
        write_reg(SOFT_RESET, 32'h0);
        write_reg(map_address(1, 1, word_plane1), ~word);
        map_refusal_check(1'b1, "map write to a committed bank as the render reset ends");
        transmitter.wait_done();
        ok = 1'b0;
        for (int n = 0; n < 40 && !ok; n++) begin
            read_value(RESET_STATUS, value);
            ok = value[3:0] == 4'b0000;
        end
        check(ok, "render reset released");
        map_single_write(map_address(2, 1, 0), 32'hFFFF_FFFF, 1'b1,
                         "map write to the committed bank after the render reset");
        play_stream(1);
        wait_panes(0, 12, ok, frame);
        check(ok, $sformatf("mapped panes rendered again after the render reset, no COMMIT (frame %0d)", frame));
        capture.wait_frames(2);
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0 && monitor_frames >= 2,
              $sformatf("every pane mapped in all %0d frames through the render reset", monitor_frames));

        for (int source = 0; source < 2; source++) begin
            name = (source == 0) ? "reset_n" : "the PLL B loss";
            timing_before = capture.timing_errors;

            // global reset in mid-burst, and a register write as it ends
            start_position = transmitter.position;
            transmitter.play(1);
            wait (transmitter.position >= start_position + case_stream_lines / 3);
            if (source == 0) begin
                reset_drive = 1'b1;
                #2000;
                reset_drive = 1'b0;
            end else begin
                map_pll_b_loss(2000.0);
                map_wait_pll_b_lock();
            end
            release_time = $realtime;
            write_reg(MAP_VOLUME_K, 32'h0000_0C01);
            transmitter.wait_done();
            map_wait_ready(name);
            read_value(MAP_VOLUME_K, value);
            $display("tb_top: VOLUME_K reads %h after the write made as %s ended", value, name);
            check(value == 32'h0000_0C01 || value == 32'h0000_0C00,
                  $sformatf("the write made as %s ended took or left the reset value (%h)", name, value));
            read_value(TABLE_REFUSED, value);
            check(value == 0, $sformatf("refusal count 0 after %s (%0d)", name, value));

            // the raster restarts with the pixel domain, so its cut frame is excused
            if (last_vsync < release_time) @(posedge vid_vs);
            repeat (4) @(posedge vid_clk);
            excused_timing_errors += capture.timing_errors - timing_before;
            $display("tb_top: %0d raster count errors while the video restarted after %s",
                     capture.timing_errors - timing_before, name);
            timing_before = capture.timing_errors;

            // cleared committed set: a new volume renders black, and the map banks are those of a cleared set
            play_stream(1);
            map_wait_passes(2, ok);
            check(ok, $sformatf("two passes after %s", name));
            capture.wait_frames(2);
            check(capture.pane_matches(2, 0) && capture.pane_matches(2, 1) && capture.pane_matches(2, 2),
                  $sformatf("panes black before any COMMIT after %s", name));
            for (int p = 0; p < 3; p++) capture.show_difference(2, p);
            map_list_word(0, map_address(1, 1, word_plane1), found, word);
            map_single_write(map_address(1, 1, word_plane1), word, 1'b0,
                             $sformatf("map write to bank 1 after %s", name));
            map_single_write(map_address(1, 0, 0), 32'h0302_0100, 1'b1,
                             $sformatf("map write to bank 0, committed after %s", name));

            // the host's set written again, without maps
            write_reg(FLAGS, 32'h0000_01FF);
            map_write_list(1, MAP_PARTS_TABLES | MAP_PARTS_PLANES | MAP_PARTS_COMMIT);
            wait_panes(1, 12, ok, frame);
            check(ok, $sformatf("unmapped panes after %s and the host's set (frame %0d)", name, frame));

            // the maps enabled again without a load
            map_write_list(0, MAP_PARTS_PLANES | MAP_PARTS_COMMIT);
            wait_panes(0, 12, ok, frame);
            check(ok, $sformatf("maps of bank 1 kept through %s (frame %0d)", name, frame));
            check(capture.timing_errors == timing_before, $sformatf("video timing intact after %s", name));
        end
    endtask

    // table write delivery in clk_render cycles, from its arrival to its fourth entry in the blocks
    int map_wait_delivered = 0;
    int map_wait_contended = 0;
    int map_wait_longest = 0;
    int map_wait_longest_reads = 0;
    int map_wait_fastest = 1 << 30;
    int map_wait_read_run = 0;
    int map_wait_longest_run = 0;
    bit map_wait_enable = 1'b0;

`ifndef SLAB_NETLIST
    int map_wait_cycles, map_wait_entries, map_wait_reads;
    bit map_wait_open = 1'b0;

    always @(posedge dut.clk_render) begin
        if (map_wait_enable) begin
            map_wait_read_run = dut.render.map_claim ? map_wait_read_run + 1 : 0;
            if (map_wait_read_run > map_wait_longest_run) map_wait_longest_run = map_wait_read_run;
            if (map_wait_open) begin
                map_wait_cycles++;
                if (dut.render.map_claim) map_wait_reads++;
                if (dut.render.tab_we != '0) map_wait_entries++;
                if (map_wait_entries == 4) begin
                    map_wait_open = 1'b0;
                    map_wait_delivered++;
                    if (map_wait_reads > 0) map_wait_contended++;
                    if (map_wait_cycles < map_wait_fastest) map_wait_fastest = map_wait_cycles;
                    if (map_wait_cycles > map_wait_longest) begin
                        map_wait_longest = map_wait_cycles;
                        map_wait_longest_reads = map_wait_reads;
                    end
                end
            end
            if (dut.table_dst_valid) begin
                map_wait_open = 1'b1;
                map_wait_cycles = 0;
                map_wait_entries = 0;
                map_wait_reads = 0;
            end
        end
    end
`endif

    // map and opacity writes to free banks while every running plane reads its map
    task automatic scenario_map_table_wait();
        bit ok;
        bit loaded;
        bit found;
        bit [31:0] word;
        int bound, writes;
        if (!MAP_PROBES) begin
            check(1'b0, "map_table_wait needs the render probes of the RTL bench");
            return;
        end
        if (!$value$plusargs("map_wait_bound=%d", bound)) bound = MAP_WAIT_BOUND;
        render_case(case_dir, ok);
        if (!ok) return;
        map_read_list({case_dir, "/regs.hex"}, 0, loaded);
        if (!loaded) return;
        start_monitor(4'b0001);

        map_wait_enable = 1'b1;
        map_refusal_mark();
        writes = 0;
        for (int m = 0; m < 64; m++)
            for (int p = 0; p < 3; p++) begin
                write_reg(map_address(p, 0, m), {8'(4 * m + 3), 8'(4 * m + 2), 8'(4 * m + 1), 8'(4 * m)});
                map_list_word(0, 16'h1100 + 16'(p * 'h200 + 4 * m), found, word);
                write_reg(16'h1000 + 16'(p * 'h200 + 4 * m), word);
                writes += 2;
            end
        #(2000);
        map_wait_enable = 1'b0;
        map_refusal_check(1'b0, $sformatf("%0d map and opacity writes to free banks", writes));
        $display("tb_top: %0d table writes delivered, %0d of them beside map reads, longest %0d clk_render cycles with %0d map reads, shortest %0d",
                 map_wait_delivered, map_wait_contended, map_wait_longest, map_wait_longest_reads, map_wait_fastest);
        $display("tb_top: longest run of map reads %0d clk_render cycles", map_wait_longest_run);
        check(map_wait_delivered == writes, $sformatf("every table write delivered (%0d of %0d)", map_wait_delivered,
                                                      writes));
        check(map_wait_contended > 0, $sformatf("%0d table writes met map reads", map_wait_contended));
        check(map_wait_longest <= bound,
              $sformatf("longest table write delivery %0d clk_render cycles, at most %0d", map_wait_longest, bound));

        // the same writes while the frame-buffer port is held off as in a link burst, until the
        // scheduler stops with every engine idle, and again while the engines restart
`ifndef SLAB_NETLIST
        begin
            int stall_cycles, delivered_before;
            map_wait_delivered = 0;
            map_wait_contended = 0;
            map_wait_longest = 0;
            map_wait_enable = 1'b1;
            map_refusal_mark();
            force dut.sdram.arbiter.link_active = 1'b1;
            stall_cycles = 0;
            while (stall_cycles < 200000 && (dut.render.credit || dut.render.engine_busy != '0)) begin
                @(posedge dut.clk_render);
                stall_cycles++;
            end
            check(!dut.render.credit && dut.render.engine_busy == '0,
                  $sformatf("render unit stopped by the held frame-buffer port after %0d cycles", stall_cycles));
            writes = 0;
            for (int m = 0; m < 8; m++)
                for (int p = 0; p < 3; p++) begin
                    write_reg(map_address(p, 0, m), {8'(4 * m + 3), 8'(4 * m + 2), 8'(4 * m + 1), 8'(4 * m)});
                    writes++;
                end
            delivered_before = map_wait_delivered;
            check(!dut.render.credit && dut.render.engine_busy == '0 && delivered_before == writes,
                  $sformatf("%0d map writes delivered while the render unit is stalled", delivered_before));
            release dut.sdram.arbiter.link_active;
            for (int m = 8; m < 24; m++)
                for (int p = 0; p < 3; p++) begin
                    write_reg(map_address(p, 0, m), {8'(4 * m + 3), 8'(4 * m + 2), 8'(4 * m + 1), 8'(4 * m)});
                    writes++;
                end
            #(2000);
            map_wait_enable = 1'b0;
            map_refusal_check(1'b0, $sformatf("%0d map writes through a frame-buffer stall", writes));
            $display("tb_top: through the stall %0d table writes delivered, %0d beside map reads, longest %0d clk_render cycles",
                     map_wait_delivered, map_wait_contended, map_wait_longest);
            check(map_wait_delivered == writes, $sformatf("every table write through the stall delivered (%0d of %0d)",
                                                          map_wait_delivered, writes));
            check(map_wait_longest <= bound,
                  $sformatf("longest delivery through the stall %0d clk_render cycles, at most %0d",
                            map_wait_longest, bound));
        end
`endif
        capture.wait_frames(2);
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0 && monitor_frames > 0,
              $sformatf("mapped panes unchanged in %0d frames", monitor_frames));
    endtask
