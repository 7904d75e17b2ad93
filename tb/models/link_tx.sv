`timescale 1ns / 1ps

module link_tx #(
    parameter real BIT_TIME = 5.0,
    parameter real DRIFT_PPM = 300.0,
    parameter real DRIFT_PERIOD = 100000.0,
    parameter int  JITTER_PS = 20,
    parameter real CLOCK_SKEW = 0.5,
    parameter int  CORNER_JITTER_PS = 300,
    parameter bit [7:0] IDLE = 8'hB8,
    parameter int  MIN_SPACING = 0,
    parameter int  PACKET_LANE_BYTES = 0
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
    int  packet_gap = 0;

    // progress
    bit     playing = 1'b0;
    int     position = 0;
    int     plays = 0;
    longint bytes_sent = 0;

    // bit 32 marks the first word of a volume start
    bit [32:0] pending [$];
    bit [63:0] lane_history [0:3];

    // A volume start of a loaded stream is held until MIN_SPACING clk_link cycles, four a word, have
    // passed since the last one. The 64 cycles of margin cover a header event that a change of lane
    // alignment moves by a few lane bytes.
    localparam int SPACING_MARGIN = 64;
    int     spacing_words = (MIN_SPACING > 0) ? (MIN_SPACING + SPACING_MARGIN + 3) / 4 : 0;
    int     volume_starts [$];
    bit     start_sent = 1'b0;
    longint start_word = 0;
    longint start_gap = 0;
    longint words = 0;
    int     held_words = 0;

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

    // spacing in clk_link cycles, 0 for none
    initial begin
        int cycles;
        if ($value$plusargs("link_tx_spacing=%d", cycles)) spacing_words = (cycles > 0) ? (cycles + 3) / 4 : 0;
    end

    // idle words added after every packet of queue_packet
    initial begin
        int gap;
        if ($value$plusargs("link_tx_packet_gap=%d", gap)) packet_gap = (gap > 0) ? gap : 0;
    end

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
        bit found;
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
        find_volume_starts(found);
        if (!found) lines = -1;
    endtask

    // Every beam-0 packet of the stream is a volume start, placed at the word where its first lane
    // shows the start byte. The hold goes in before that word, so every lane must have ended its
    // previous packet there.
    int        packet_first [$];
    int        packet_last [$];
    bit [15:0] packet_beam [$];

    task automatic find_volume_starts(output bit ok);
        int left, packet;
        bit [31:0] word;
        bit [7:0] value;
        volume_starts.delete();
        packet_first.delete();
        packet_last.delete();
        packet_beam.delete();
        ok = 1'b1;
        if (PACKET_LANE_BYTES == 0) return;

        for (int lane = 0; lane < 4; lane++) begin
            left = 0;
            packet = 0;
            foreach (stream[n]) begin
                word = stream[n];
                value = word[8*lane +: 8];
                if (left > 0) begin
                    if (left == PACKET_LANE_BYTES && lane == 2) packet_beam[packet - 1] = {value, 8'h00};
                    if (left == PACKET_LANE_BYTES && lane == 3) packet_beam[packet - 1] = packet_beam[packet - 1] | {8'h00, value};
                    left--;
                    if (left == 0 && n > packet_last[packet - 1]) packet_last[packet - 1] = n;
                end else if (value == 8'h47) begin
                    if (lane == 0) begin
                        packet_first.push_back(n);
                        packet_last.push_back(n);
                        packet_beam.push_back(16'h0000);
                    end else if (packet < packet_first.size()) begin
                        if (n < packet_first[packet]) packet_first[packet] = n;
                    end
                    packet++;
                    left = PACKET_LANE_BYTES;
                end
            end
            if (packet != packet_first.size() || left != 0) begin
                $display("link_tx: ERROR lane %0d holds %0d packets against %0d on lane 0%0s", lane, packet,
                         packet_first.size(), (left != 0) ? ", the last one cut short" : "");
                ok = 1'b0;
                return;
            end
        end

        foreach (packet_first[k])
            if (packet_beam[k] == 16'h0000) begin
                if (k > 0 && packet_last[k - 1] >= packet_first[k]) begin
                    $display("link_tx: ERROR volume start at word %0d overlaps the packet before it", packet_first[k]);
                    ok = 1'b0;
                    return;
                end
                volume_starts.push_back(packet_first[k]);
            end
    endtask

    // queue the loaded stream a number of times, byte times in file order
    task automatic play(input int times);
        int next;
        bit start;
        for (int t = 0; t < times; t++) begin
            next = 0;
            foreach (stream[n]) begin
                start = 1'b0;
                if (next < volume_starts.size())
                    if (volume_starts[next] == n) start = 1'b1;
                if (start) next++;
                pending.push_back({start, stream[n]});
            end
        end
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

    // one packet on all lanes in step, then one idle and packet_gap more, so a gap of 0 is the full
    // rate of the link. Its beam 0 carries no start mark and is never held.
    task automatic queue_packet(input int index, input bit bad_crc);
        bit [31:0] word;
        for (int lane = 0; lane < 4; lane++) word[8*lane +: 8] = 8'h47;
        pending.push_back({1'b0, word});
        for (int n = 0; n < packet_lane_bytes; n++) begin
            for (int lane = 0; lane < 4; lane++)
                word[8*lane +: 8] = packet_bytes[lane_first[lane] + index * packet_lane_bytes + n];
            // byte 4 of the packet is the first sample, on lane 0, so the CRC no longer matches
            if (bad_crc && n == 1) word[7:0] = ~word[7:0];
            pending.push_back({1'b0, word});
        end
        repeat (1 + packet_gap) pending.push_back({1'b0, {4{IDLE}}});
    endtask

    // volumes back to back: 0 every beam, 1 beam 0 alone (the next beam 0 follows at once),
    // 2 every beam with the middle one failing its CRC, 3 the first half of the beams and then idles
    localparam int VOLUME_GOOD = 0, VOLUME_EMPTY = 1, VOLUME_BAD_CRC = 2, VOLUME_HALF = 3;

    task automatic queue_volume(input int kind);
        int beams;
        case (kind)
            VOLUME_GOOD, VOLUME_BAD_CRC: beams = packet_count;
            VOLUME_EMPTY: beams = 1;
            VOLUME_HALF: beams = packet_count / 2;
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
        bit [32:0] entry;
        bit [31:0] word;
        bit hold;
        real half;
        hold = 1'b0;
        if (pending.size() != 0) begin
            entry = pending[0];
            hold = entry[32] && start_sent && words - start_word < longint'(spacing_words);
        end
        if (pending.size() != 0 && !hold) begin
            entry = pending.pop_front();
            word = entry[31:0];
            if (entry[32]) begin
                if (held_words > 0)
                    $display("link_tx: volume start held for %0d words to keep %0d clk_link cycles after the last",
                             held_words, 4 * spacing_words);
                if (start_sent) start_gap = words - start_word;
                start_sent = 1'b1;
                start_word = words;
                held_words = 0;
            end
            position++;
            bytes_sent++;
        end else if (hold) begin
            word = {4{IDLE}};
            held_words++;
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
        words++;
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
