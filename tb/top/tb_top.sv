`timescale 1ns / 1ps

module tb_top;

`ifdef SLAB_FULL
    localparam string CONFIG = "full";
    localparam int BEAMS = 24, SAMPLES = 112, PANE = 384, STEPS_MAX = 24, ENGINES = 8;
    localparam int H_ACTIVE = 1280, H_FRONT = 110, H_SYNC = 40, H_BACK = 220;
    localparam int V_ACTIVE = 720, V_FRONT = 5, V_SYNC = 5, V_BACK = 20;
    localparam int PANE_X0 = 32, PANE_X1 = 448, PANE_X2 = 864, PANE_Y = 168;
    localparam int RING_SLOTS = 377, SDRAM_INIT_CYCLES = 20000, SDRAM_BURST = 256;
    localparam int LINK_MIN_SPACING = 1_600_000;
    localparam int MEM_ADDR_BITS = 24;
    localparam real SDRAM_INIT_WAIT = 100000.0;
    localparam real LIMIT_US = 400000.0;
    localparam real VOLUME_PERIOD = 40.0e6;
`else
    localparam string CONFIG = "ci";
    localparam int BEAMS = 8, SAMPLES = 16, PANE = 16, STEPS_MAX = 24, ENGINES = 8;
    localparam int H_ACTIVE = 64, H_FRONT = 4, H_SYNC = 4, H_BACK = 8;
    localparam int V_ACTIVE = 24, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;
    localparam int PANE_X0 = 4, PANE_X1 = 24, PANE_X2 = 44, PANE_Y = 4;
    localparam int RING_SLOTS = 6, SDRAM_INIT_CYCLES = 100, SDRAM_BURST = 16;
    localparam int LINK_MIN_SPACING = 1_600;
    localparam int MEM_ADDR_BITS = 16;
    localparam real SDRAM_INIT_WAIT = SDRAM_INIT_CYCLES * 10.0;
    localparam real LIMIT_US = 20000.0;
    localparam real VOLUME_PERIOD = 100.0e3;
`endif
    localparam int RATE_VOLUMES = 3;

    // packet of L = 16 ceil((8 + SAMPLES) / 16) bytes, L / 4 on each lane after its start byte
    localparam int PACKET_LANE_BYTES = 4 * ((8 + SAMPLES + 15) / 16);

    // a ci pass lasts about two frames, so the worst commit phase there is held to two passes and two frames
`ifdef SLAB_FULL
    localparam real LIVE_WINDOW = 200.0e6;
    localparam real PHASE_LIMIT_PASSES = 0.0, PHASE_LIMIT_FRAMES = 4.0;
`else
    localparam real LIVE_WINDOW = 2.0e6;
    localparam real PHASE_LIMIT_PASSES = 2.0, PHASE_LIMIT_FRAMES = 2.0;
`endif
    localparam real COMMIT_AFTER_PLANE = 10.0e3;

    localparam real FRAME_TIME = (H_ACTIVE + H_FRONT + H_SYNC + H_BACK) * (V_ACTIVE + V_FRONT + V_SYNC + V_BACK)
                                 * 1000.0 / 74.25;
    localparam real LINK_FIFO_ENTRIES = 4096.0;

    // registers
    localparam bit [15:0] ID = 16'h0000, CONFIG_REG = 16'h0004, SOFT_RESET = 16'h0008, RESET_STATUS = 16'h000C;
    localparam bit [15:0] STATUS = 16'h0010, FLAGS = 16'h0014, COMMIT = 16'h001C;
    localparam bit [15:0] REPLAY_CONTROL = 16'h0020, REPLAY_RECORD = 16'h0024;
    localparam bit [15:0] NEWEST_RECORD = 16'h0028, LOADED_RECORD = 16'h002C, BACKGROUND = 16'h0030;
    localparam bit [15:0] VOLUMES_GOOD = 16'h004C, VOLUMES_DISCARDED = 16'h0050, LINK_LOST = 16'h0054;
    localparam bit [15:0] FIFO_OVERFLOWS = 16'h0058, FIFO_HIGH_WATER = 16'h005C;
    localparam bit [15:0] FRAMES = 16'h006C, REPLAY_REJECTS = 16'h0074, TABLE_REFUSED = 16'h0078;
    localparam bit [15:0] PASSES = 16'h0060, LOADS = 16'h0064, PANES_READY = 16'h007C;
    localparam bit [15:0] STARTS_REFUSED = 16'h00D4;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // board clocks, reset and pull-ups
    reg clk25 = 1'b0;
    reg clk27 = 1'b0;
    always #20.0 clk25 = ~clk25;
    always #(500.0 / 27.0) clk27 = ~clk27;

    reg reset_drive = 1'b0;
    wire reset_n;
    assign reset_n = reset_drive ? 1'b0 : 1'bz;
    pullup (reset_n);

    wire       link_clk;
    wire [3:0] link_data;
    wire       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0] sdram_ba;
    wire [12:0] sdram_a;
    wire [1:0] sdram_dqm;
    wire [15:0] sdram_dq;
    wire       vid_clk;
    wire [23:0] vid_rgb;
    wire       vid_hs, vid_vs, vid_de;
    wire       qspi_sclk, qspi_cs_n;
    wire [3:0] qspi_io;
    wire       irq;

    pullup (qspi_io[0]);
    pullup (qspi_io[1]);
    pullup (qspi_io[2]);
    pullup (qspi_io[3]);

    slab_top #(
        .BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE), .STEPS_MAX(STEPS_MAX), .ENGINES(ENGINES),
        .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
        .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK),
        .PANE_X0(PANE_X0), .PANE_X1(PANE_X1), .PANE_X2(PANE_X2), .PANE_Y(PANE_Y),
        .RING_SLOTS(RING_SLOTS), .SDRAM_INIT_CYCLES(SDRAM_INIT_CYCLES), .SDRAM_BURST(SDRAM_BURST),
        .LINK_MIN_SPACING(LINK_MIN_SPACING)
`ifdef SLAB_LINK_FIFO_ADDR_BITS
        , .LINK_FIFO_ADDR_BITS(`SLAB_LINK_FIFO_ADDR_BITS)
`endif
    ) dut (
        .clk25(clk25), .clk27(clk27), .reset_n(reset_n),
        .link_clk(link_clk), .link_data(link_data),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .vid_clk(vid_clk), .vid_rgb(vid_rgb), .vid_hs(vid_hs), .vid_vs(vid_vs), .vid_de(vid_de),
        .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .irq(irq)
    );

    link_tx #(
        .MIN_SPACING(LINK_MIN_SPACING),
        .PACKET_LANE_BYTES(PACKET_LANE_BYTES)
    ) transmitter (.link_clk(link_clk), .link_data(link_data));

    sdram_model #(
        .MEM_ADDR_BITS(MEM_ADDR_BITS),
        .INIT_WAIT(SDRAM_INIT_WAIT),
        .CLOCK_DELAY(4.0),
        .COMMAND_DELAY(4.5),
        .READ_DELAY(1.6)
    ) sdram (
        .clk_pin(sdram_clk), .cke_pin(sdram_cke), .cs_n_pin(sdram_cs_n), .ras_n_pin(sdram_ras_n), .cas_n_pin(sdram_cas_n),
        .we_n_pin(sdram_we_n), .ba_pin(sdram_ba), .a_pin(sdram_a), .dqm_pin(sdram_dqm), .dq_pin(sdram_dq)
    );

    qspi_host host (.ref_clk(clk25), .sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

    video_capture #(
        .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
        .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK),
        .PANE(PANE), .PANE_X0(PANE_X0), .PANE_X1(PANE_X1), .PANE_X2(PANE_X2), .PANE_Y(PANE_Y)
    ) capture (
        .vid_clk(vid_clk), .vid_rgb(vid_rgb), .vid_de(vid_de), .vid_hs(vid_hs), .vid_vs(vid_vs)
    );

    // register access
    task automatic write_reg(input bit [15:0] address, input bit [31:0] data);
        host.write_reg(address, data);
    endtask

    task automatic read_reg(input bit [15:0] address, output logic [31:0] data);
        host.read_reg(address, data);
    endtask

    function automatic bit [31:0] known(input logic [31:0] value);
        return ((^value) === 1'bx) ? 32'hFFFF_FFFF : value;
    endfunction

    task automatic read_value(input bit [15:0] address, output bit [31:0] data);
        logic [31:0] raw;
        read_reg(address, raw);
        data = known(raw);
    endtask

    // case files
    int        case_volumes_good;
    int        case_volumes_bad;
    int        case_stream_lines;
    bit [47:0] case_regs [$];

    task automatic load_meta(input string directory);
        int fd;
        string text;
        string key;
        int value;
        case_volumes_good = -1;
        case_volumes_bad = -1;
        case_stream_lines = -1;
        fd = $fopen({directory, "/meta.txt"}, "r");
        if (fd == 0) return;
        while (!$feof(fd)) begin
            text = "";
            void'($fgets(text, fd));
            if ($sscanf(text, "%s = %d", key, value) == 2) begin
                if (key == "volumes_good") case_volumes_good = value;
                if (key == "volumes_bad") case_volumes_bad = value;
                if (key == "stream_lines") case_stream_lines = value;
            end
        end
        $fclose(fd);
    endtask

    task automatic load_regs(input string directory, output bit ok);
        int fd;
        string text;
        bit [47:0] line;
        case_regs.delete();
        fd = $fopen({directory, "/regs.hex"}, "r");
        ok = fd != 0;
        if (!ok) return;
        while (!$feof(fd)) begin
            text = "";
            void'($fgets(text, fd));
            if (text.len() < 12 || text.substr(0, 1) == "//") continue;
            if ($sscanf(text, "%h", line) == 1) case_regs.push_back(line);
        end
        $fclose(fd);
        ok = case_regs.size() > 0;
    endtask

    task automatic load_case(input string directory, input int slot, output bit ok);
        bit expected_ok;
        bit regs_ok;
        int lines;
        load_meta(directory);
        capture.load_expected(slot, {directory, "/expect.hex"}, expected_ok);
        load_regs(directory, regs_ok);
        transmitter.load({directory, "/stream.hex"}, lines);
        ok = expected_ok && regs_ok && lines > 0 && case_volumes_good >= 0;
        check(ok, $sformatf("case %s read (%0d register writes, %0d stream lines)", directory, case_regs.size(), lines));
    endtask

    // register writes of the loaded case, whole or in part
    localparam int WRITE_ALL = 0, WRITE_NO_TABLES = 1, WRITE_TABLES_BANK0 = 2, WRITE_PLANES_BANK0 = 3;

    task automatic write_case_regs(input int selection);
        bit [15:0] address;
        bit [31:0] data;
        bit [47:0] line;
        foreach (case_regs[n]) begin
            line = case_regs[n];
            address = line[47:32];
            data = line[31:0];
            if (selection == WRITE_ALL) begin
                write_reg(address, data);
            end else if (address >= 16'h1000) begin
                if (selection == WRITE_TABLES_BANK0) write_reg(address & ~16'h0100, data);
            end else if (selection == WRITE_NO_TABLES) begin
                if (address != COMMIT) write_reg(address, data);
            end else if (selection == WRITE_PLANES_BANK0) begin
                if (address >= 16'h0100 && address < 16'h0200 && address[5:0] == 6'h30) data[8] = 1'b0;
                if (address != COMMIT) write_reg(address, data);
            end
        end
    endtask

    // every pane of every whole frame must equal one of the allowed slots
    bit monitor_enable = 1'b0;
    bit [3:0] monitor_slots = 4'b0001;
    int monitor_frames = 0;
    int monitor_bad_frames = 0;

    always @(capture.frame_done) begin
        bit frame_ok;
        bit pane_ok;
        if (monitor_enable) begin
            frame_ok = 1'b1;
            for (int p = 0; p < 3; p++) begin
                pane_ok = 1'b0;
                for (int s = 0; s < 4; s++)
                    if (monitor_slots[s] && capture.pane_matches(s, p)) pane_ok = 1'b1;
                if (!pane_ok) begin
                    frame_ok = 1'b0;
                    for (int s = 0; s < 4; s++) if (monitor_slots[s]) capture.show_difference(s, p);
                end
            end
            monitor_frames++;
            if (!frame_ok) monitor_bad_frames++;
        end
    end

    task automatic start_monitor(input bit [3:0] slots);
        monitor_slots = slots;
        monitor_frames = 0;
        monitor_bad_frames = 0;
        monitor_enable = 1'b1;
    endtask

    // wait until one whole frame shows every pane of the slot
    task automatic wait_panes(input int slot, input int max_frames, output bit ok, output int frame);
        ok = 1'b0;
        frame = -1;
        for (int n = 0; n < max_frames && !ok; n++) begin
            capture.wait_frames(1);
            if (capture.pane_matches(slot, 0) && capture.pane_matches(slot, 1) && capture.pane_matches(slot, 2)) begin
                ok = 1'b1;
                frame = capture.frames;
            end
        end
        if (!ok)
            for (int p = 0; p < 3; p++) capture.show_difference(slot, p);
    endtask

    function automatic bit any_pane_differs(input int slot);
        return !(capture.pane_matches(slot, 0) && capture.pane_matches(slot, 1) && capture.pane_matches(slot, 2));
    endfunction

    task automatic play_stream(input int times);
        transmitter.play(times);
        transmitter.wait_done();
    endtask

    // power-up, reset release and the first register read
    task automatic bring_up();
        logic [31:0] value;
        bit [31:0] config_value;
        bit ready;
        reset_drive = 1'b1;
        #2000;
        reset_drive = 1'b0;
        ready = 1'b0;
        for (int n = 0; n < 100 && !ready; n++) begin
            #2000;
            read_reg(ID, value);
            ready = value === 32'h534C4142;
        end
        check(ready, $sformatf("ID reads 534c4142 after reset (%h)", value));
        read_value(CONFIG_REG, config_value);
        check(config_value == {4'd0, 12'(PANE), 8'(SAMPLES), 8'(BEAMS)},
              $sformatf("CONFIG shows the %s configuration (%h)", CONFIG, config_value));
    endtask

    // the case rendered from scratch: registers, link stream, then panes equal to the model's
    task automatic render_case(input string directory, output bit ok);
        bit loaded;
        int frame;
        bit [31:0] value;
        bit [31:0] good_before;
        bit [31:0] discarded_before;
        bit [31:0] refused_before;
        load_case(directory, 0, loaded);
        ok = 1'b0;
        if (!loaded) return;
        read_value(VOLUMES_GOOD, good_before);
        read_value(VOLUMES_DISCARDED, discarded_before);
        read_value(STARTS_REFUSED, refused_before);
        write_case_regs(WRITE_ALL);
        play_stream(1);
        wait_panes(0, 12, ok, frame);
        check(ok, $sformatf("%s: every pane equals the model's (frame %0d)", directory, frame));
        if (ok) begin
            capture.wait_frames(1);
            check(capture.pane_matches(0, 0) && capture.pane_matches(0, 1) && capture.pane_matches(0, 2),
                  $sformatf("%s: the next frame shows the same panes", directory));
        end
        read_value(VOLUMES_GOOD, value);
        check(value - good_before == case_volumes_good,
              $sformatf("%s: %0d good volumes counted, %0d expected", directory, value - good_before, case_volumes_good));
        read_value(VOLUMES_DISCARDED, value);
        check(value - discarded_before == case_volumes_bad,
              $sformatf("%s: %0d volumes discarded, %0d expected", directory, value - discarded_before, case_volumes_bad));
        read_value(STARTS_REFUSED, value);
        check(value == refused_before, $sformatf("%s: %0d volume starts refused", directory, value - refused_before));
        read_value(FLAGS, value);
        check(value[3] == 1'b0, "no link FIFO overflow");
    endtask

    // scenarios
    string scenario;
    string case_dir;
    string second_dir;

    task automatic scenario_render();
        bit ok;
        render_case(case_dir, ok);
        if (!ok) capture.save_frame($sformatf("tb_top_frame_%0d.hex", capture.frames));
    endtask

    task automatic scenario_link_loss();
        bit ok;
        bit [31:0] value;
        bit [31:0] lost_before;
        bit [31:0] newest_before;
        bit [31:0] frames_before;
        bit [31:0] reset_seen;
        bit relocked;
        int start_position;
        render_case(case_dir, ok);
        if (!ok) return;
        read_value(LINK_LOST, lost_before);
        read_value(NEWEST_RECORD, newest_before);
        read_value(FRAMES, frames_before);
        write_reg(FLAGS, 32'h0000_01FF);
        start_monitor(4'b0001);

        // clock stopped in the middle of a burst
        start_position = transmitter.position;
        transmitter.play(1);
        wait (transmitter.position >= start_position + case_stream_lines / 2);
        transmitter.clock_enable = 1'b0;
        #5000;
        read_value(STATUS, value);
        check(value[0] == 1'b0, "STATUS shows the lane clock absent");
        read_value(FLAGS, value);
        check(value[0] == 1'b1, "FLAGS link lost is set");
        read_value(LINK_LOST, value);
        check(value == lost_before + 1, $sformatf("link lost counted once (%0d)", value - lost_before));
        read_value(RESET_STATUS, value);
        check(value[3:0] == 4'b0001, $sformatf("only the link domain is in reset (%b)", value[3:0]));
        capture.wait_frames(2);

        // clock back: the link must come out of reset by itself after 100 us of edges
        transmitter.clock_enable = 1'b1;
        transmitter.wait_done();
        relocked = 1'b0;
        reset_seen = '0;
        for (int n = 0; n < 60 && !relocked; n++) begin
            #5000;
            read_value(RESET_STATUS, value);
            reset_seen |= value & 32'hE;
            relocked = value[0] == 1'b0;
        end
        check(relocked, "link domain released after the clock returns");
        check(reset_seen == 0, "no other domain reset during the loss");
        read_value(STATUS, value);
        check(value[0] == 1'b1, "STATUS shows the lane clock present");
        read_value(FRAMES, value);
        check(value > frames_before, "video kept counting frames");

        // the next good volume is committed and loaded
        play_stream(1);
        capture.wait_frames(4);
        read_value(STATUS, value);
        check(value[1] == 1'b1, "STATUS shows the link aligned");
        read_value(NEWEST_RECORD, value);
        check(value == newest_before + 1, $sformatf("next good volume committed as record %0d", value));
        read_value(LOADED_RECORD, value);
        check(value == newest_before + 1, $sformatf("record %0d loaded for rendering", value));
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0 && monitor_frames > 4,
              $sformatf("display kept the last good panes in all %0d frames", monitor_frames));
    endtask

    int excused_timing_errors = 0;
    real release_time = 0.0;
    real last_vsync = 0.0;

    always @(posedge vid_vs) last_vsync = $realtime;

`include "scenarios_faults.svh"

    task automatic scenario_resets();
        bit ok;
        bit [31:0] value;
        bit [31:0] newest;
        int frame;
        int timing_before;
        int start_position;
        int part;
        string names [0:3];
        names[0] = "link";
        names[1] = "sdram";
        names[2] = "render";
        names[3] = "video";
        // +resets_part=<n> runs one part alone: 0 to 3 the reset of that domain, 4 to 8 one display
        // check of resets_display; every part starts from the rendered case, so the parts of a
        // full-size run can run side by side. Without it every part runs, in this order.
        if (!$value$plusargs("resets_part=%d", part)) part = -1;
        check(part >= -1 && part <= 8, $sformatf("resets part %0d exists", part));
        render_case(case_dir, ok);
        if (!ok) return;
        for (int domain = 0; domain < 4; domain++) begin
            if (part >= 0 && part != domain) continue;
            read_value(NEWEST_RECORD, newest);
            start_monitor(4'b0001);
            timing_before = capture.timing_errors;

            // reset in the middle of a burst and of rendering, release, then a register access at once
            start_position = transmitter.position;
            transmitter.play(1);
            wait (transmitter.position >= start_position + case_stream_lines / 3);
            write_reg(SOFT_RESET, 32'(1 << domain));
            read_value(RESET_STATUS, value);
            check(value[domain] == 1'b1, $sformatf("%s reset shown in RESET_STATUS", names[domain]));
            #3000;
            write_reg(SOFT_RESET, 32'h0);
            release_time = $realtime;
            write_reg(COMMIT, 32'h1);
            read_value(STATUS, value);
            transmitter.wait_done();
            ok = 1'b0;
            for (int n = 0; n < 40 && !ok; n++) begin
                read_value(RESET_STATUS, value);
                ok = value[3:0] == 4'b0000;
            end
            check(ok, $sformatf("%s reset released", names[domain]));
            write_reg(FLAGS, 32'h0000_01FF);

            // rendering resumes on the next volume
            play_stream(1);
            if (domain == 1 || domain == 3) monitor_enable = 1'b0;
            wait_panes(0, 12, ok, frame);
            check(ok, $sformatf("panes rendered again after the %s reset (frame %0d)", names[domain], frame));

            // a full-size frame outlasts the reset and the burst, so the watch runs on over the next pass.
            // the frame that ends the wait is not counted, because the watch is stopped in the same time step
            if (domain == 0 || domain == 2) begin
                capture.wait_frames(2);
                monitor_enable = 1'b0;
                check(monitor_bad_frames == 0 && monitor_frames >= 2,
                      $sformatf("no frame lost its panes during the %s reset (%0d frames)", names[domain], monitor_frames));
            end
            read_value(NEWEST_RECORD, value);
            check(domain == 1 || value > newest, $sformatf("a new record committed after the %s reset", names[domain]));
            // a video reset restarts the raster, so only the frames after it are held to the counts
            if (domain == 3) begin
                // the cut frame is measured at the first VSYNC after the release, which at full size
                // comes after the panes are back, so its errors are excused only once it has passed
                if (last_vsync < release_time) @(posedge vid_vs);
                repeat (4) @(posedge vid_clk);
                excused_timing_errors = capture.timing_errors - timing_before;
                $display("tb_top: %0d raster count errors while the video domain restarted", excused_timing_errors);
                timing_before = capture.timing_errors;
                capture.wait_frames(2);
            end
            check(capture.timing_errors == timing_before, $sformatf("video timing intact after the %s reset", names[domain]));
        end
        if (part < 0 || part >= 4) resets_display(part);
    endtask

    task automatic scenario_frame_phase();
        bit ok;
        bit [31:0] value;
        bit [31:0] good_before;
        real burst;
        real delay;
        render_case(case_dir, ok);
        if (!ok) return;
        burst = case_stream_lines * 40.0;
        for (int phase = 0; phase < 4; phase++) begin
            read_value(VOLUMES_GOOD, good_before);
            @(posedge vid_vs);
            delay = FRAME_TIME - burst * phase / 4.0;
            while (delay < 0.0) delay = delay + FRAME_TIME;
            #(delay);
            play_stream(1);
            capture.wait_frames(2);
            read_value(VOLUMES_GOOD, value);
            check(value - good_before == case_volumes_good,
                  $sformatf("frame start at %0d/4 of the burst: every volume committed", phase));
            read_value(FIFO_HIGH_WATER, value);
            $display("tb_top: link FIFO high water %0d entries at phase %0d/4", value, phase);
            check(value < LINK_FIFO_ENTRIES, $sformatf("link FIFO high water %0d below its depth", value));
        end
        read_value(FIFO_OVERFLOWS, value);
        check(value == 0, "no link FIFO overflow counted");
    endtask

    task automatic scenario_latency();
        bit ok;
        bit loaded;
        real commit_time;
        real worst;
        render_case(case_dir, ok);
        if (!ok) return;
        if (second_dir == "") begin
            check(1'b0, "latency needs +second=<case> with the same volume");
            return;
        end
        load_case(second_dir, 1, loaded);
        if (!loaded) return;
        write_case_regs(WRITE_NO_TABLES);

        // timed from the start of the commit write, so the figure errs long
        commit_time = $realtime;
        write_reg(COMMIT, 32'h1);
        measure_rotation(commit_time, 4.0 * FRAME_TIME, worst);
    endtask

    // last pixel of every changed pane in the first frame that shows slot 1
    task automatic measure_rotation(input real commit_time, input real limit, output real worst);
        real last_pixel [0:2];
        int frame [0:2];
        bit changed [0:2];
        bit pending;
        worst = 0.0;
        for (int p = 0; p < 3; p++) begin
            changed[p] = !capture.pane_matches(1, p);
            frame[p] = -1;
        end
        pending = 1'b1;
        for (int n = 0; n < 12 && pending; n++) begin
            capture.wait_frames(1);
            pending = 1'b0;
            for (int p = 0; p < 3; p++) begin
                if (changed[p] && frame[p] < 0 && capture.pane_matches(1, p)) begin
                    frame[p] = capture.frames;
                    last_pixel[p] = capture.result_last_pixel_time[p];
                end
                if (changed[p] && frame[p] < 0) pending = 1'b1;
            end
        end
        check(changed[0] || changed[1] || changed[2], "the second case changes at least one pane");
        for (int p = 0; p < 3; p++) begin
            if (!changed[p]) continue;
            if (frame[p] < 0) begin
                check(1'b0, $sformatf("pane %0d never showed the new geometry", p));
            end else begin
                $display("tb_top: pane %0d rotation latency %0.1f us, %0.2f frames", p,
                         (last_pixel[p] - commit_time) / 1000.0, (last_pixel[p] - commit_time) / FRAME_TIME);
                check(last_pixel[p] - commit_time <= limit,
                      $sformatf("pane %0d new geometry on screen within %0.1f us", p, limit / 1000.0));
                if (last_pixel[p] - commit_time > worst) worst = last_pixel[p] - commit_time;
            end
        end
    endtask

    // plane rate with live volumes arriving every 40 ms while a replayed record is shown
    task automatic scenario_rate();
        bit ok;
        bit [31:0] record, passes_before, passes_after, ready_before, ready_after, newest_before, newest_after;
        real start, elapsed, rate;
        render_case(case_dir, ok);
        if (!ok) return;
        read_value(NEWEST_RECORD, record);
        write_reg(REPLAY_RECORD, record);
        write_reg(REPLAY_CONTROL, 32'h1);
        capture.wait_frames(1);
        read_value(NEWEST_RECORD, newest_before);
        read_value(PASSES, passes_before);
        read_value(PANES_READY, ready_before);
        start = $realtime;
        for (int volume = 0; volume < RATE_VOLUMES; volume++) begin
            transmitter.play(1);
            #(VOLUME_PERIOD);
        end
        transmitter.wait_done();
        read_value(PASSES, passes_after);
        read_value(PANES_READY, ready_after);
        read_value(NEWEST_RECORD, newest_after);
        elapsed = ($realtime - start) * 1.0e-9;
        rate = real'(ready_after - ready_before) / 3.0 / elapsed;
        $display("tb_top: %0d passes and %0d panes ready in %0.1f ms, %0.1f planes a second per pane",
                 passes_after - passes_before, ready_after - ready_before, elapsed * 1000.0, rate);
        check(newest_after - newest_before == RATE_VOLUMES, "every live volume recorded during the replay");
        check(rate >= 30.0, $sformatf("plane rate %0.1f per second per pane, at least 30", rate));
        read_value(LOADED_RECORD, passes_after);
        check(passes_after == record, "replayed record still loaded");
    endtask

    // pass boundaries seen through the pass counter, a read every 2 us or so
    task automatic wait_pass(inout bit [31:0] passes, output real boundary);
        bit [31:0] value;
        value = passes;
        while (value == passes) read_value(PASSES, value);
        boundary = $realtime;
        passes = value;
    endtask

    // live view with a load before every pass, and the next volume's burst running over that load
    task automatic scenario_live_rate();
        bit ok;
        bit [31:0] passes, passes_start, loads, loads_before, ready_start, ready_after, newest_start, newest_after;
        real boundary, next_boundary, length, longest, start, span, rate;
        int volumes, counted, without_load;
        if ($value$plusargs("volume_rate=%f", rate)) begin
            live_rate_timed(rate);
            return;
        end
        render_case(case_dir, ok);
        if (!ok) return;

        // a burst at every pass boundary runs over that pass's load and is itself loaded by the next pass
        read_value(PASSES, passes);
        wait_pass(passes, boundary);
        transmitter.play(1);
        wait_pass(passes, boundary);
        transmitter.play(1);
        read_value(LOADS, loads_before);
        read_value(PANES_READY, ready_start);
        read_value(NEWEST_RECORD, newest_start);
        start = boundary;
        passes_start = passes;
        volumes = 1;
        counted = 0;
        without_load = 0;
        longest = 0.0;
        span = 0.0;
        while (span < LIVE_WINDOW) begin
            wait_pass(passes, next_boundary);
            transmitter.play(1);
            volumes++;
            read_value(LOADS, loads);
            length = next_boundary - boundary;
            $display("tb_top: pass ended at %0.1f us after %0.1f us, %0d loads", next_boundary / 1000.0, length / 1000.0,
                     loads - loads_before);
            if (loads != loads_before + 1) without_load++;
            if (length > longest) longest = length;
            loads_before = loads;
            boundary = next_boundary;
            span = boundary - start;
            counted++;
        end
        read_value(PANES_READY, ready_after);

        // the last burst is still on the link, so it is waited for before the records are counted
        transmitter.wait_done();
        capture.wait_frames(1);
        read_value(NEWEST_RECORD, newest_after);

        rate = real'(ready_after - ready_start) / 3.0 / (span * 1.0e-9);
        $display("tb_top: live view, %0d passes and %0d panes ready in %0.1f ms, %0.1f planes a second per pane",
                 passes - passes_start, ready_after - ready_start, span / 1.0e6, rate);
        $display("tb_top: live view, %0d volumes in %0.1f ms, %0.1f a second, %0d passes without a load",
                 volumes, span / 1.0e6, volumes / (span * 1.0e-9), without_load);
        $display("tb_top: live view, longest pass %0.1f us", longest / 1000.0);
        check(without_load == 0, $sformatf("a load before each of %0d passes", counted));
        check(newest_after - newest_start == volumes, $sformatf("every live volume recorded (%0d of %0d)",
                                                                newest_after - newest_start, volumes));
        check(rate >= 30.0, $sformatf("plane rate %0.1f per second per pane over %0.1f ms, at least 30", rate,
                                      span / 1.0e6));
        check(longest <= WORST_PASS, $sformatf("longest of %0d passes %0.1f us, at most %0.1f us", counted,
                                               longest / 1000.0, WORST_PASS / 1000.0));
    endtask

    bit bursts_queued;

    // commit at one phase of a pass, with a new record due at the next pass and a burst over its load
    task automatic scenario_latency_phase();
        bit ok;
        bit loaded;
        int phase, phases;
        bit [31:0] passes, loads_before, loads_after;
        real boundary, next_boundary, length, commit_time, next_start, burst, burst_time, lead, limit, worst;
        if (!$value$plusargs("phase=%d", phase)) phase = 0;
        if (!$value$plusargs("phases=%d", phases)) phases = 8;
        render_case(case_dir, ok);
        if (!ok) return;
        if (second_dir == "") begin
            check(1'b0, "latency_phase needs +second=<case> with the same volume");
            return;
        end
        load_case(second_dir, 1, loaded);
        if (!loaded) return;
        write_case_regs(WRITE_NO_TABLES);
        burst = case_stream_lines * 40.0;

        // one pass timed between two boundaries
        read_value(PASSES, passes);
        wait_pass(passes, boundary);
        wait_pass(passes, next_boundary);
        length = next_boundary - boundary;
        boundary = next_boundary;

        // plane 0 starts a few microseconds after the boundary, so phase 0 waits 10 us to land after it
        commit_time = boundary + COMMIT_AFTER_PLANE + length * phase / phases;
        next_start = boundary + length;
        if (commit_time >= next_start) next_start = next_start + length;
        read_value(LOADS, loads_before);
        limit = PHASE_LIMIT_PASSES * length + PHASE_LIMIT_FRAMES * FRAME_TIME;

        // Two bursts, the first committed before the next pass and the second over its load. The
        // second follows the first by a burst or by the transmitter's volume spacing, whichever is
        // longer. A first burst due before the commit waits for it, unless the spacing (full size)
        // would then push the second past the load.
        lead = transmitter.spacing_words * 40.0;
        if (lead < burst) lead = burst;
        burst_time = next_start - 0.25 * burst - lead;
        if (lead == burst && burst_time < commit_time) burst_time = commit_time;
        bursts_queued = 1'b0;
        fork
            begin
                if (burst_time > $realtime) #(burst_time - $realtime);
                transmitter.play(2);
                bursts_queued = 1'b1;
            end
        join_none

        if (commit_time > $realtime) #(commit_time - $realtime);
        $display("tb_top: commit at phase %0d/%0d, %0.1f us after the pass boundary, pass %0.1f us",
                 phase, phases, ($realtime - boundary) / 1000.0, length / 1000.0);
        commit_time = $realtime;
        write_reg(COMMIT, 32'h1);
        measure_rotation(commit_time, limit, worst);
        $display("tb_top: worst rotation latency %0.1f us at phase %0d/%0d", worst / 1000.0, phase, phases);
        wait (bursts_queued);
        transmitter.wait_done();
        read_value(LOADS, loads_after);
        check(loads_after - loads_before >= 1, $sformatf("%0d loads after the commit", loads_after - loads_before));
    endtask

    task automatic scenario_replay();
        bit ok;
        bit loaded;
        int frame;
        bit [31:0] value;
        bit [31:0] record;
        bit [31:0] rejects;
        render_case(case_dir, ok);
        if (!ok) return;
        read_value(NEWEST_RECORD, record);
        if (second_dir == "") begin
            check(1'b0, "replay needs +second=<case> with another volume");
            return;
        end

        // live view moves on to another volume
        load_case(second_dir, 1, loaded);
        if (!loaded) return;
        play_stream(1);
        capture.wait_frames(4);
        check(any_pane_differs(0), "live view shows the newer volume");

        // replay the first record while live volumes keep arriving
        write_reg(REPLAY_RECORD, record);
        write_reg(REPLAY_CONTROL, 32'h1);
        transmitter.play(RING_SLOTS + 2);
        wait_panes(0, 12, ok, frame);
        check(ok, $sformatf("replayed record %0d shown while live volumes arrive (frame %0d)", record, frame));
        read_value(STATUS, value);
        check(value[5] == 1'b1, "STATUS shows replay active");
        start_monitor(4'b0001);
        transmitter.wait_done();
        read_value(NEWEST_RECORD, value);
        check(value >= record + RING_SLOTS + 2, $sformatf("ring wrapped past the held record (newest %0d)", value));
        read_value(LOADED_RECORD, value);
        check(value == record, "held record still loaded");

        // render reset while the record is held
        write_reg(SOFT_RESET, 32'h4);
        #3000;
        write_reg(SOFT_RESET, 32'h0);
        capture.wait_frames(4);
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0 && capture.pane_matches(0, 0) && capture.pane_matches(0, 1) && capture.pane_matches(0, 2),
              "held record rendered again after a render reset");

        // a record that has left the ring is refused and nothing changes
        read_value(REPLAY_REJECTS, rejects);
        write_reg(FLAGS, 32'h0000_01FF);
        write_reg(REPLAY_RECORD, record + 1);
        write_reg(REPLAY_CONTROL, 32'h1);
        capture.wait_frames(2);
        read_value(FLAGS, value);
        check(value[5] == 1'b1, "replay of an overwritten record rejected");
        read_value(REPLAY_REJECTS, value);
        check(value == rejects + 1, "replay reject counted");
        read_value(LOADED_RECORD, value);
        check(value == record && capture.pane_matches(0, 0), "selection unchanged after the rejected request");

        write_reg(REPLAY_CONTROL, 32'h0);
        play_stream(1);
        capture.wait_frames(4);
        check(any_pane_differs(0), "back to live view");
    endtask

    task automatic scenario_table();
        bit ok;
        bit loaded;
        int frame;
        bit [31:0] value;
        bit [31:0] refused;
        render_case(case_dir, ok);
        if (!ok) return;
        if (second_dir == "") begin
            check(1'b0, "table needs +second=<case> with the same volume");
            return;
        end
        load_case(second_dir, 1, loaded);
        if (!loaded) return;
        start_monitor(4'b0011);

        // new tables into bank 0 while bank 1 renders, and a refused write into bank 1
        read_value(TABLE_REFUSED, refused);
        write_reg(FLAGS, 32'h0000_01FF);
        write_case_regs(WRITE_TABLES_BANK0);
        read_value(TABLE_REFUSED, value);
        check(value == refused, "writes into the idle bank accepted");
        write_reg(16'h1100, 32'hFFFF_FFFF);
        read_value(FLAGS, value);
        check(value[7] == 1'b1, "write into the bank in use refused");
        read_value(TABLE_REFUSED, value);
        check(value == refused + 1, "refused table write counted");
        capture.wait_frames(3);
        check(capture.pane_matches(0, 0) && capture.pane_matches(0, 1) && capture.pane_matches(0, 2),
              "panes unchanged by the refused write");

        // commit the planes on bank 0
        write_case_regs(WRITE_PLANES_BANK0);
        write_reg(COMMIT, 32'h1);
        wait_panes(1, 12, ok, frame);
        check(ok, $sformatf("panes rendered with the new tables (frame %0d)", frame));
        capture.wait_frames(1);
        monitor_enable = 1'b0;
        check(monitor_bad_frames == 0, $sformatf("no pane mixed two tables in %0d frames", monitor_frames));
    endtask

    task automatic scenario_qspi();
        logic [31:0] value;
        bit ok;
        real offsets [0:4];
        offsets[0] = 0.1;
        offsets[1] = 5.0;
        offsets[2] = 10.0;
        offsets[3] = 15.0;
        offsets[4] = 19.9;
        host.align_to_ref = 1'b1;
        foreach (offsets[n]) begin
            host.align_offset = offsets[n];
            ok = 1'b1;
            for (int k = 0; k < 4; k++) begin
                write_reg(BACKGROUND, 32'h00A5_5A00 ^ (32'h0011_1111 << k));
                read_reg(BACKGROUND, value);
                if (value !== ((32'h00A5_5A00 ^ (32'h0011_1111 << k)) & 32'h00FF_FFFF)) ok = 1'b0;
                read_reg(ID, value);
                if (value !== 32'h534C4142) ok = 1'b0;
            end
            check(ok, $sformatf("10 MHz reads with sclk %0.1f ns after a clk_ctrl edge", offsets[n]));
        end
        host.align_to_ref = 1'b0;
        host.sclk_period = 1000.0;
        write_reg(BACKGROUND, 32'h0012_3456);
        read_reg(BACKGROUND, value);
        check(value === 32'h0012_3456, "1 MHz write and read");
        host.sclk_period = 10000.0;
        read_reg(ID, value);
        check(value === 32'h534C4142, "100 kHz read");
        host.sclk_period = 100.0;
        write_reg(BACKGROUND, 32'h0);
    endtask

    // four-state check of every control output after reset
    int unknown_samples = 0;
    bit x_watch = 1'b0;

    always @(posedge clk25) begin
        if (x_watch && (^{sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                          sdram_dqm, vid_clk, vid_hs, vid_vs, vid_de, vid_rgb, irq}) === 1'bx) begin
            unknown_samples++;
            if (unknown_samples <= 10)
                $display("tb_top: unknown output at %0.1f ns: sdram %b%b%b%b%b%b ba %b a %b dqm %b video %b%b%b%b rgb %h irq %b",
                         $realtime, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                         sdram_a, sdram_dqm, vid_clk, vid_hs, vid_vs, vid_de, vid_rgb, irq);
        end
    end

    task automatic scenario_x_check();
        x_watch = 1'b1;
        capture.wait_frames(2);
        x_watch = 1'b0;
        check(unknown_samples == 0, $sformatf("no unknown control output after reset (%0d samples)", unknown_samples));
    endtask

`include "scenarios_map.svh"

    // Each scenario runs from an initial block of its own, started once the bench is up. Verilator
    // compiles every initial block, with the tasks it calls inlined, to one C++ function, and one
    // block for all the scenarios made a function that gcc took over ten minutes to compile.
    bit scenario_go = 1'b0;
    bit scenario_done = 1'b0;

`include "scenarios_diag.svh"
`include "scenarios_hold.svh"

    function automatic bit scenario_known(input string name);
        case (name)
            "x_check", "qspi", "render", "link_early", "link_late", "link_loss", "map_change", "map_refused",
            "map_table_wait", "map_resets", "resets", "frame_phase", "latency", "rate", "live_rate",
            "latency_phase", "replay", "table", "lost_transfers", "load_hold": return 1'b1;
            default: return diag_scenario(name) || hold_scenario(name);
        endcase
    endfunction

    initial begin
        wait (scenario_go);
        if (scenario == "x_check") begin
            scenario_x_check();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "qspi") begin
            scenario_qspi();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "render" || scenario == "link_early" || scenario == "link_late") begin
            scenario_render();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "link_loss") begin
            scenario_link_loss();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "map_change") begin
            scenario_map_change();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "map_refused") begin
            scenario_map_refused();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "map_table_wait") begin
            scenario_map_table_wait();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "map_resets") begin
            scenario_map_resets();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "resets") begin
            scenario_resets();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "frame_phase") begin
            scenario_frame_phase();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "latency") begin
            scenario_latency();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "rate") begin
            scenario_rate();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "live_rate") begin
            scenario_live_rate();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "latency_phase") begin
            scenario_latency_phase();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "replay") begin
            scenario_replay();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "table") begin
            scenario_table();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "lost_transfers") begin
            scenario_lost_transfers();
            scenario_done = 1'b1;
        end
    end
    initial begin
        wait (scenario_go);
        if (scenario == "load_hold") begin
            scenario_load_hold();
            scenario_done = 1'b1;
        end
    end

    // run
    int  sdram_errors;
    int  sdram_capture;
    bit [31:0] sdram_status;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "render";
        if (!$value$plusargs("case=%s", case_dir)) case_dir = "";
        if (!$value$plusargs("second=%s", second_dir)) second_dir = "";
        $display("tb_top: %s configuration, scenario %s, case %s", CONFIG, scenario, case_dir);

        bring_up();
        if (scenario != "x_check" && scenario != "qspi" && scenario != "version" && case_dir == "") begin
            check(1'b0, "scenario needs +case=<directory>");
        end else if (scenario_known(scenario)) begin
            scenario_go = 1'b1;
            wait (scenario_done);
        end else begin
            check(1'b0, {"unknown scenario ", scenario});
        end

        // checks that hold for every scenario
        if (!$value$plusargs("sdram_capture=%d", sdram_capture)) sdram_capture = 6;
        read_value(STATUS, sdram_status);
        check(sdram_status[9] && sdram_status[10] == (sdram_capture == 0)
              && (sdram_capture == 0 || sdram_status[14:11] == sdram_capture),
              $sformatf("SDRAM read calibration: ready %0d, failed %0d, capture cycle %0d",
                        sdram_status[9], sdram_status[10], sdram_status[14:11]));
        bus_test_closing(sdram_capture == 0);
        sdram.report(sdram_errors);
        check(sdram_errors - excused_sdram_errors == 0, "SDRAM model saw no protocol or timing error");
        check(capture.timing_errors - excused_timing_errors == 0, "video raster timing as CEA-861 counts");
        $display("tb_top: simulated %0.3f us", $realtime / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_top failed");
        $finish;
    end

    // time-out in simulated time, as a failure
    initial begin
        real limit;
        if (!$value$plusargs("limit_us=%f", limit)) limit = LIMIT_US;
        #(limit * 1000.0);
        $display("FAIL simulated time limit of %0.0f us reached", limit);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
