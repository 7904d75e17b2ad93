`timescale 1ns / 1ps

module link_tx #(
    parameter real BIT_TIME = 5.0,
    parameter real DRIFT_PPM = 300.0,
    parameter real DRIFT_PERIOD = 100000.0,
    parameter int  JITTER_PS = 20,
    parameter real CLOCK_SKEW = 0.5,
    parameter int  CORNER_JITTER_PS = 300,
    parameter bit [7:0] IDLE = 8'hB8
) (
    output reg       link_clk,
    output reg [3:0] link_data
);

    bit [31:0] stream [$];

    // runtime controls
    bit  clock_enable = 1'b1;
    bit  drift_enable = 1'b1;
    int  lane_skew [0:3];
    real drift_ppm = DRIFT_PPM;
    real clock_skew = 0.0;
    int  jitter_ps = JITTER_PS;

    // progress
    bit     playing = 1'b0;
    int     position = 0;
    int     plays = 0;
    longint bytes_sent = 0;

    bit [31:0] pending [$];
    bit [63:0] lane_history [0:3];

    // lane faults: a byte forced on a lane, and stray bytes sent on a lane between packets
    bit       lane_force [0:3];
    bit [7:0] lane_force_value [0:3];
    int       stray_left [0:3];
    int       stray_run [0:3];
    int       stray_gap [0:3];
    int       stray_place [0:3];
    bit [7:0] stray_value [0:3];
    longint   stray_sent [0:3];

    // packets of the loaded stream, lane after lane, start bytes left out: byte n of packet p of a lane
    // is at lane_first[lane] + p * packet_lane_bytes + n
    bit [7:0] packet_bytes [$];
    int lane_first [0:4];
    int packet_lane_bytes = 0;
    int packet_count = 0;

    // clock edge early or late against the centre of the bit
    initial begin
        string scenario;
        real skew;
        if ($value$plusargs("scenario=%s", scenario) && (scenario == "link_early" || scenario == "link_late")) begin
            clock_skew = (scenario == "link_early") ? -CLOCK_SKEW : CLOCK_SKEW;
            jitter_ps = CORNER_JITTER_PS;
        end
        if ($value$plusargs("link_clock_skew=%f", skew)) clock_skew = skew;
        if (clock_skew != 0.0)
            $display("link_tx: clock %0.3f ns from the centre of the bit, bit time jitter %0d ps", clock_skew, jitter_ps);
        if ((clock_skew < 0.0 ? -clock_skew : clock_skew) + jitter_ps / 2000.0 >= BIT_TIME / 2.0)
            $fatal(1, "link_tx: clock skew of %0.3f ns leaves no room for the jitter", clock_skew);
    end

    initial begin
        link_clk = 1'b0;
        link_data = 4'h0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_skew[lane] = 0;
            lane_history[lane] = {8{IDLE}};
            lane_force[lane] = 1'b0;
            lane_force_value[lane] = 8'h00;
            stray_left[lane] = 0;
            stray_run[lane] = 1;
            stray_gap[lane] = 1;
            stray_place[lane] = 0;
            stray_value[lane] = 8'h00;
            stray_sent[lane] = 0;
        end
    end

    task automatic load(input string file_name, output int lines);
        int fd;
        int fields;
        string text;
        bit [31:0] word;
        stream.delete();
        fd = $fopen(file_name, "r");
        if (fd == 0) begin
            $display("link_tx: ERROR cannot open %s", file_name);
            lines = -1;
            return;
        end
        while (!$feof(fd)) begin
            text = "";
            void'($fgets(text, fd));
            if (text.len() < 8 || text.substr(0, 1) == "//") continue;
            fields = $sscanf(text, "%h", word);
            if (fields == 1) stream.push_back(word);
        end
        $fclose(fd);
        lines = stream.size();
    endtask

    // queue the loaded stream a number of times, byte times in file order
    task automatic play(input int times);
        for (int t = 0; t < times; t++)
            foreach (stream[n]) pending.push_back(stream[n]);
        playing = 1'b1;
    endtask

    task automatic wait_done();
        while (pending.size() != 0) @(negedge link_clk or posedge link_clk);
        repeat (40) @(posedge link_clk);
    endtask

    // a burst of the loaded stream that starts at an absolute time
    task automatic play_at(input real start, input int times);
        fork
            begin
                if (start > $realtime) #(start - $realtime);
                play(times);
            end
        join_none
    endtask

    function automatic int queued();
        return pending.size();
    endfunction

    // stray bytes on one lane, sent only while nothing is queued, in runs of run bytes with gap idles
    // after each run (four in a row cost the lane its alignment, eight idles give it back)
    task automatic send_stray(input int lane, input int count, input bit [7:0] value, input int run, input int gap);
        stray_value[lane] = value;
        stray_run[lane] = run;
        stray_gap[lane] = gap;
        stray_place[lane] = 0;
        stray_left[lane] = stray_left[lane] + count;
    endtask

    task automatic wait_stray_done();
        while (stray_left[0] + stray_left[1] + stray_left[2] + stray_left[3] != 0) @(posedge link_clk);
        repeat (40) @(posedge link_clk);
    endtask

    // each lane's bytes split at its start bytes, so that packets can be sent again in any order;
    // lane_bytes is L / 4, the bytes of a packet on one lane after its start byte
    task automatic split_packets(input int lane_bytes, output int packets);
        int left;
        bit [31:0] word;
        bit [7:0] value;
        packet_lane_bytes = lane_bytes;
        packet_bytes.delete();
        packets = -1;
        for (int lane = 0; lane < 4; lane++) begin
            lane_first[lane] = packet_bytes.size();
            left = 0;
            foreach (stream[n]) begin
                word = stream[n];
                value = word[8*lane +: 8];
                if (left > 0) begin
                    packet_bytes.push_back(value);
                    left--;
                end else if (value == 8'h47) begin
                    left = lane_bytes;
                end
            end
            // a packet cut short by the end of the file is dropped
            while ((packet_bytes.size() - lane_first[lane]) % lane_bytes != 0) void'(packet_bytes.pop_back());
            if (lane == 0) packets = packet_bytes.size() / lane_bytes;
            else if (packet_bytes.size() - lane_first[lane] != packets * lane_bytes) packets = -1;
        end
        lane_first[4] = packet_bytes.size();
        packet_count = packets;
    endtask

    // one packet on all lanes in step, then one idle, which is the full rate of the link
    task automatic queue_packet(input int index, input bit bad_crc);
        bit [31:0] word;
        for (int lane = 0; lane < 4; lane++) word[8*lane +: 8] = 8'h47;
        pending.push_back(word);
        for (int n = 0; n < packet_lane_bytes; n++) begin
            for (int lane = 0; lane < 4; lane++)
                word[8*lane +: 8] = packet_bytes[lane_first[lane] + index * packet_lane_bytes + n];
            // byte 4 of the packet is the first sample, on lane 0, so the CRC no longer matches
            if (bad_crc && n == 1) word[7:0] = ~word[7:0];
            pending.push_back(word);
        end
        pending.push_back({4{IDLE}});
    endtask

    // volumes back to back: 0 every beam, 1 beam 0 alone (the next beam 0 follows at once),
    // 2 every beam with the middle one failing its CRC
    localparam int VOLUME_GOOD = 0, VOLUME_EMPTY = 1, VOLUME_BAD_CRC = 2;

    task automatic queue_volume(input int kind);
        int beams;
        case (kind)
            VOLUME_GOOD, VOLUME_BAD_CRC: beams = packet_count;
            VOLUME_EMPTY: beams = 1;
            default: beams = 0;
        endcase
        for (int b = 0; b < beams; b++)
            queue_packet(b, kind == VOLUME_BAD_CRC && b == packet_count / 2);
        playing = 1'b1;
    endtask

    // slowly varying rate as a triangle in ppm, plus uniform jitter on every half bit
    function automatic real bit_time_now();
        real phase;
        real ppm;
        int jitter;
        phase = $realtime / DRIFT_PERIOD;
        phase = phase - $floor(phase);
        ppm = drift_enable ? drift_ppm * (4.0 * ((phase < 0.5) ? phase : 1.0 - phase) - 1.0) : 0.0;
        jitter = (jitter_ps > 0) ? int'($urandom_range(2 * jitter_ps, 0)) - jitter_ps : 0;
        return BIT_TIME * (1.0 + ppm * 1.0e-6) + jitter / 1000.0;
    endfunction

    // bit 7 of each byte goes with a rising edge, each clock edge centred in its bit unless skewed
    always begin
        bit [31:0] word;
        real half;
        if (pending.size() != 0) begin
            word = pending.pop_front();
            position++;
            bytes_sent++;
        end else begin
            word = {4{IDLE}};
            if (playing) begin
                playing = 1'b0;
                plays++;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (stray_left[lane] > 0) begin
                    if (stray_place[lane] < stray_run[lane]) begin
                        word[8*lane +: 8] = stray_value[lane];
                        stray_left[lane]--;
                        stray_sent[lane]++;
                    end
                    stray_place[lane] = (stray_place[lane] + 1) % (stray_run[lane] + stray_gap[lane]);
                end
            end
        end
        for (int lane = 0; lane < 4; lane++)
            if (lane_force[lane]) word[8*lane +: 8] = lane_force_value[lane];
        for (int lane = 0; lane < 4; lane++)
            lane_history[lane] = {lane_history[lane][55:0], word[8*lane +: 8]};
        for (int b = 7; b >= 0; b--) begin
            for (int lane = 0; lane < 4; lane++)
                link_data[lane] = lane_history[lane][b + lane_skew[lane]];
            half = bit_time_now() / 2.0;
            #(half + clock_skew);
            while (!clock_enable) #(BIT_TIME);
            link_clk = ~link_clk;
            #(half - clock_skew);
        end
    end

endmodule
