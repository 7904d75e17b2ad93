`timescale 1ns / 1ps

module sdram_model #(
    parameter int MEM_ADDR_BITS = 24,
    parameter real T_RCD = 20.0,
    parameter real T_RP = 20.0,
    parameter real T_RAS = 45.0,
    parameter real T_RC = 65.0,
    parameter real T_RFC = 66.0,
    parameter real T_RRD = 15.0,
    parameter real T_WR = 15.0,
    parameter int T_MRD_CYCLES = 2,
    parameter real T_IS = 1.5,
    parameter real T_IH = 0.8,
    parameter real T_AC = 6.0,
    parameter real T_OH = 2.5,
    parameter real INIT_WAIT = 100000.0,
    parameter real REFRESH_INTERVAL = 7812.5,
    parameter real REFRESH_GAP_MAX = 15625.0,
    parameter int ERROR_PRINT_LIMIT = 40,
    parameter real CLOCK_DELAY = 0.0,
    parameter real COMMAND_DELAY = 0.0,
    parameter real READ_DELAY = 0.0
) (
    input         clk_pin,
    input         cke_pin,
    input         cs_n_pin,
    input         ras_n_pin,
    input         cas_n_pin,
    input         we_n_pin,
    input  [1:0]  ba_pin,
    input  [12:0] a_pin,
    input  [1:0]  dqm_pin,
    inout  [15:0] dq_pin
);

    // board delays between the fpga balls and the memory balls (assumed figures)
    wire        clk, cke, cs_n, ras_n, cas_n, we_n;
    wire [1:0]  ba, dqm;
    wire [12:0] a;
    wire [15:0] dq;

    // a run can move the board and part to a corner with plusargs, so that one build serves every corner
    real clock_delay = CLOCK_DELAY;
    real command_delay = COMMAND_DELAY;
    real read_delay = READ_DELAY;
    real t_ac = T_AC;

    initial begin
        void'($value$plusargs("sdram_clock_delay=%f", clock_delay));
        void'($value$plusargs("sdram_command_delay=%f", command_delay));
        void'($value$plusargs("sdram_read_delay=%f", read_delay));
        void'($value$plusargs("sdram_tac=%f", t_ac));
        if (t_ac < T_OH) t_ac = T_OH;
        if (clock_delay != CLOCK_DELAY || command_delay != COMMAND_DELAY || read_delay != READ_DELAY || t_ac != T_AC)
            $display("sdram_model: board clock %0.1f ns, command %0.1f ns, read %0.1f ns, tAC %0.1f ns",
                     clock_delay, command_delay, read_delay, t_ac);
    end

    // board faults, which a bench may change at any time, taking effect from the next command
    int fault_kind = 0;
    int fault_line = 0;
    int fault_line2 = 0;

    initial begin
        string text;
        int fields;
        if ($value$plusargs("sdram_fault=%s", text)) begin
            fields = $sscanf(text, "%d,%d,%d", fault_kind, fault_line, fault_line2);
            if (fields < 2 || fault_kind < 0 || fault_kind > 7 || fault_line < 0 || fault_line2 < 0
                || fault_line > (fault_kind >= 4 && fault_kind != 6 ? 14 : 15)
                || fault_line2 > (fault_kind == 7 ? 14 : 15) || (fault_kind >= 6 && fields < 3))
                $fatal(1, "sdram_model: +sdram_fault=%s is not <kind>,<line>[,<line2>] with the ranges of the model", text);
            $display("sdram_model: fault kind %0d on line %0d (second line %0d)", fault_kind, fault_line, fault_line2);
        end
    end

    logic        clock_late = 1'b0;
    logic [21:0] command_late;
    logic [15:0] data_late;
    logic [17:0] read_late;

`ifdef VERILATOR
    // a delayed nonblocking assignment takes its value when it matures in this simulator, which keeps only
    // the last change inside the delay, so each change is copied by a process of its own instead
    task automatic send_clock(input logic value);
        fork begin #(clock_delay) clock_late = value; end join_none
    endtask

    task automatic send_command(input logic [21:0] value);
        fork begin #(command_delay) command_late = value; end join_none
    endtask

    task automatic send_data(input logic [15:0] value);
        fork begin #(command_delay) data_late = value; end join_none
    endtask

    task automatic send_read(input logic [17:0] value);
        fork begin #(read_delay) read_late = value; end join_none
    endtask
`endif

    // a zero delay is left out so that the model sees the pins in the same time step
    if (CLOCK_DELAY > 0.0) begin : clock_delayed
`ifdef VERILATOR
        always @(clk_pin) send_clock(clk_pin);
`else
        always @(clk_pin) clock_late <= #(clock_delay) clk_pin;
`endif
        assign clk = clock_late;
    end else begin : clock_direct
        assign clk = clk_pin;
    end

    if (COMMAND_DELAY > 0.0) begin : command_delayed
`ifdef VERILATOR
        always @(cke_pin or cs_n_pin or ras_n_pin or cas_n_pin or we_n_pin or ba_pin or a_pin or dqm_pin)
            send_command({cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, a_pin, dqm_pin});
        always @(dq_pin) send_data(dq_pin);
`else
        always @(cke_pin or cs_n_pin or ras_n_pin or cas_n_pin or we_n_pin or ba_pin or a_pin or dqm_pin)
            command_late <= #(command_delay) {cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, a_pin, dqm_pin};
        always @(dq_pin) data_late <= #(command_delay) dq_pin;
`endif
        assign {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm} = command_late;
        assign dq = data_late;
    end else begin : command_direct
        assign {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm} =
            {cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, a_pin, dqm_pin};
        assign dq = dq_pin;
    end

    localparam int MEM_WORDS = 1 << MEM_ADDR_BITS;

    bit [15:0] mem [0:MEM_WORDS-1];

    integer errors = 0;
    longint commands = 0;
    longint reads = 0;
    longint writes = 0;
    longint activates = 0;
    longint refreshes = 0;
    longint reinitialisations = 0;
    longint refreshes_at_init = 0;
    real longest_refresh_gap = 0.0;

    // bank state
    bit        bank_open [0:3];
    bit [12:0] bank_row [0:3];
    real       bank_act_time [0:3];
    real       bank_pre_time [0:3];
    real       bank_write_time [0:3];

    real last_act_time = -1.0e9;
    real last_ref_time = -1.0e9;
    real refresh_gap_start = 0.0;
    real last_edge = -1.0e9;
    real first_edge = -1.0;
    longint edge_count = 0;
    longint mrs_edge = -100;
    bit refresh_gap_flagged = 1'b0;

    // initialisation progress
    bit init_precharged = 1'b0;
    int init_refreshes = 0;
    bit mode_set = 1'b0;
    bit init_done = 1'b0;
    bit clock_seen = 1'b0;
    int cas_latency = 2;
    real init_done_time = 0.0;

    // read pipeline, indexed by the edge at which the word is launched
    localparam int PIPE = 4;
    bit        pipe_valid [0:PIPE-1];
    bit [15:0] pipe_data [0:PIPE-1];
    bit [1:0]  dqm_history [0:PIPE-1];

    // output drive
    logic [15:0] dq_out;
    logic [1:0]  dq_enable;
    bit          launch_valid;
    bit [15:0]   launch_data;
    bit [1:0]    launch_mask;
    bit          driving = 1'b0;
    event        drive_event;

    logic [15:0] dq_out_pin;
    logic [1:0]  dq_enable_pin;

    if (READ_DELAY > 0.0) begin : read_delayed
`ifdef VERILATOR
        always @(dq_out or dq_enable) send_read({dq_out, dq_enable});
`else
        always @(dq_out or dq_enable) read_late <= #(read_delay) {dq_out, dq_enable};
`endif
        assign {dq_out_pin, dq_enable_pin} = read_late;
    end else begin : read_direct
        assign {dq_out_pin, dq_enable_pin} = {dq_out, dq_enable};
    end

    // an open line returns the level that the last write left on it (bus hold)
    bit          open_level = 1'b0;
    logic [15:0] dq_out_faulted;

    function automatic logic [15:0] read_fault(input logic [15:0] value, input bit held, input int kind,
                                               input int line, input int line2);
        logic [15:0] result;
        result = value;
        case (kind)
            1: result[line] = 1'b0;
            2: result[line] = 1'b1;
            3: result[line] = held;
            6: begin
                result[line] = value[line] & value[line2];
                result[line2] = value[line] & value[line2];
            end
            default: ;
        endcase
        return result;
    endfunction

    assign dq_out_faulted = read_fault(dq_out_pin, open_level, fault_kind, fault_line, fault_line2);
    assign dq_pin[7:0] = dq_enable_pin[0] ? dq_out_faulted[7:0] : 8'hzz;
    assign dq_pin[15:8] = dq_enable_pin[1] ? dq_out_faulted[15:8] : 8'hzz;

    initial begin
        dq_out = '0;
        dq_enable = 2'b00;
        for (int b = 0; b < 4; b++) begin
            bank_open[b] = 1'b0;
            bank_row[b] = '0;
            bank_act_time[b] = -1.0e9;
            bank_pre_time[b] = -1.0e9;
            bank_write_time[b] = -1.0e9;
        end
        for (int p = 0; p < PIPE; p++) begin
            pipe_valid[p] = 1'b0;
            pipe_data[p] = '0;
            dqm_history[p] = '0;
        end
    end

    // errors counted from print_base on are printed again up to the limit, so a bench can see
    // the first errors after a stretch it excuses
    integer print_base = 0;

    task automatic error(input string message);
        errors++;
        if (errors - print_base <= ERROR_PRINT_LIMIT)
            $display("sdram_model: ERROR %s at %0.3f ns", message, $realtime);
        if (errors - print_base == ERROR_PRINT_LIMIT)
            $display("sdram_model: further errors counted, not printed");
    endtask

    // $isunknown of a concatenation misbehaves in Icarus, so reduce instead
    function automatic bit unknown(input logic [63:0] value);
        return (^value) === 1'bx;
    endfunction

    function automatic bit [23:0] word_address(input bit [1:0] bank, input bit [12:0] row, input bit [8:0] column);
        return {bank, row, column};
    endfunction

    // a reduced array keeps every bank and column but only the low rows
    localparam int ROW_KEEP = MEM_ADDR_BITS - 11;

    function automatic int array_index(input bit [23:0] address);
        if ((address[21:9] >> ROW_KEEP) != 0) return -1;
        return int'({address[23:22], address[9 +: ROW_KEEP], address[8:0]});
    endfunction

    // words beyond the kept rows go to a small table, so that a reduced array still holds the bus test
    localparam int BEYOND_WORDS = 256;
    bit [23:0] beyond_address [0:BEYOND_WORDS-1];
    bit [15:0] beyond_value [0:BEYOND_WORDS-1];
    int        beyond_used = 0;

    function automatic int beyond_index(input bit [23:0] address);
        for (int i = 0; i < beyond_used; i++)
            if (beyond_address[i] == address) return i;
        return -1;
    endfunction

    function automatic bit [15:0] peek(input bit [23:0] address);
        int index;
        index = array_index(address);
        if (index >= 0) return mem[index];
        index = beyond_index(address);
        return index < 0 ? 16'h0000 : beyond_value[index];
    endfunction

    task automatic poke(input bit [23:0] address, input bit [15:0] value);
        int index;
        index = array_index(address);
        if (index >= 0) begin
            mem[index] = value;
        end else begin
            index = beyond_index(address);
            if (index < 0 && beyond_used == BEYOND_WORDS) begin
                error($sformatf("address %06h beyond the modelled rows and the table is full", address));
            end else begin
                if (index < 0) begin
                    index = beyond_used;
                    beyond_used++;
                    beyond_address[index] = address;
                end
                beyond_value[index] = value;
            end
        end
    endtask

    // {BA1, BA0, A12..A0}, as the fault lines are numbered
    function automatic bit [14:0] address_fault(input bit [14:0] lines);
        bit [14:0] result;
        result = lines;
        case (fault_kind)
            4: result[fault_line] = 1'b0;
            5: result[fault_line] = 1'b1;
            7: begin
                result[fault_line] = lines[fault_line] & lines[fault_line2];
                result[fault_line2] = lines[fault_line] & lines[fault_line2];
            end
            default: ;
        endcase
        return result;
    endfunction

    function automatic bit [15:0] write_fault(input bit [15:0] value, input bit [15:0] stored);
        bit [15:0] result;
        result = value;
        case (fault_kind)
            1: result[fault_line] = 1'b0;
            2: result[fault_line] = 1'b1;
            3: result[fault_line] = stored[fault_line];
            6: begin
                result[fault_line] = value[fault_line] & value[fault_line2];
                result[fault_line2] = value[fault_line] & value[fault_line2];
            end
            default: ;
        endcase
        return result;
    endfunction

    // setup and hold of command and data inputs
    real command_change = -1.0e9;
    real data_change = -1.0e9;
    real dqm_change = -1.0e9;
    bit  command_edge = 1'b0;
    bit  write_edge = 1'b0;

    always @(cke or cs_n) begin
        command_change = $realtime;
        if (clock_seen && $realtime - last_edge < T_IH)
            error($sformatf("hold violation on cke/cs_n (%0.3f ns after clock)", $realtime - last_edge));
    end

    always @(ras_n or cas_n or we_n or ba or a) begin
        command_change = $realtime;
        if (command_edge && $realtime - last_edge < T_IH)
            error($sformatf("hold violation on command/address (%0.3f ns after clock)", $realtime - last_edge));
    end

    always @(dqm) begin
        dqm_change = $realtime;
        if (init_done && $realtime - last_edge < T_IH)
            error($sformatf("hold violation on dqm (%0.3f ns after clock)", $realtime - last_edge));
    end

    always @(dq) begin
        if (!driving) begin
            data_change = $realtime;
            if (write_edge && $realtime - last_edge < T_IH)
                error($sformatf("hold violation on dq (%0.3f ns after clock)", $realtime - last_edge));
        end
    end

    task automatic check_setup(input real changed, input string what);
        if ($realtime - changed < T_IS)
            error($sformatf("setup violation on %s (%0.3f ns before clock)", what, $realtime - changed));
    endtask

    task automatic check_bank_idle_all(input string what);
        for (int b = 0; b < 4; b++)
            if (bank_open[b]) error($sformatf("%s with bank %0d open", what, b));
    endtask

    task automatic precharge_bank(input int b, input real now);
        if (bank_open[b]) begin
            if (now - bank_act_time[b] < T_RAS - 0.001)
                error($sformatf("tRAS violated on bank %0d (%0.3f ns)", b, now - bank_act_time[b]));
            if (now - bank_write_time[b] < T_WR - 0.001)
                error($sformatf("tWR violated on bank %0d (%0.3f ns)", b, now - bank_write_time[b]));
            bank_open[b] = 1'b0;
            bank_pre_time[b] = now;
        end
    endtask

    // command decode on the rising edge of the pin clock
    always @(posedge clk) begin
        real now;
        bit [3:0] command;
        bit [23:0] address;
        bit [15:0] data;
        bit [15:0] received;
        bit [1:0] bank;
        bit [12:0] row_column;
        int b;

        now = $realtime;
        if (!clock_seen) begin
            clock_seen = 1'b1;
            first_edge = now;
        end
        edge_count++;

        // read words launched at this edge
        launch_valid = pipe_valid[0];
        launch_data = pipe_data[0];
        launch_mask = dqm_history[0];
        for (int p = 0; p < PIPE - 1; p++) begin
            pipe_valid[p] = pipe_valid[p+1];
            pipe_data[p] = pipe_data[p+1];
        end
        pipe_valid[PIPE-1] = 1'b0;
        for (int p = PIPE - 1; p > 0; p--) dqm_history[p] = dqm_history[p-1];
        dqm_history[0] = dqm;
        -> drive_event;

        if (unknown(64'({cke, cs_n})))
            error("cke or cs_n unknown at clock edge");
        check_setup(command_change, "command inputs");
        if (init_done) check_setup(dqm_change, "dqm");

        command = {cs_n, ras_n, cas_n, we_n};
        command_edge = !cs_n;
        write_edge = 1'b0;
        {bank, row_column} = address_fault({ba, a});
        b = int'(bank);

        if (!cs_n && unknown(64'({ras_n, cas_n, we_n, ba, a})))
            error("command or address unknown with cs_n low");

        // the controller's own reset parks cke low, after which it must initialise the part again
        if (init_done && !cke) begin
            init_done = 1'b0;
            init_precharged = 1'b0;
            init_refreshes = 0;
            mode_set = 1'b0;
            reinitialisations++;
        end

        if (init_done && !refresh_gap_flagged && now - refresh_gap_start > REFRESH_GAP_MAX) begin
            error($sformatf("no refresh for %0.1f ns", now - refresh_gap_start));
            refresh_gap_flagged = 1'b1;
        end

        if (cke && !cs_n && command != 4'b0111) begin
            commands++;
            if (now - first_edge < INIT_WAIT)
                error($sformatf("command %b during the power-up wait", command[2:0]));
            if (edge_count - mrs_edge < longint'(T_MRD_CYCLES))
                error("tMRD violated");
            case (command[2:0])
                3'b011: begin
                    activates++;
                    if (!init_done) error("ACT before initialisation is complete");
                    if (bank_open[b]) error($sformatf("ACT to open bank %0d", b));
                    if (now - bank_pre_time[b] < T_RP - 0.001)
                        error($sformatf("tRP violated on bank %0d (%0.3f ns)", b, now - bank_pre_time[b]));
                    if (now - bank_act_time[b] < T_RC - 0.001)
                        error($sformatf("tRC violated on bank %0d (%0.3f ns)", b, now - bank_act_time[b]));
                    if (now - last_act_time < T_RRD - 0.001)
                        error($sformatf("tRRD violated (%0.3f ns)", now - last_act_time));
                    if (now - last_ref_time < T_RFC - 0.001)
                        error($sformatf("tRFC violated by ACT (%0.3f ns)", now - last_ref_time));
                    bank_open[b] = 1'b1;
                    bank_row[b] = row_column;
                    bank_act_time[b] = now;
                    last_act_time = now;
                end
                3'b101, 3'b100: begin
                    if (!bank_open[b]) begin
                        if (command[0]) error($sformatf("READ to idle bank %0d", b));
                        else error($sformatf("WRITE to idle bank %0d", b));
                    end else begin
                        if (now - bank_act_time[b] < T_RCD - 0.001)
                            error($sformatf("tRCD violated on bank %0d (%0.3f ns)", b, now - bank_act_time[b]));
                        address = word_address(bank, bank_row[b], row_column[8:0]);
                        if (command[0]) begin
                            reads++;
                            pipe_valid[cas_latency - 2] = 1'b1;
                            pipe_data[cas_latency - 2] = peek(address);
                        end else begin
                            writes++;
                            write_edge = 1'b1;
                            if (driving || pipe_valid[0])
                                error("WRITE while read data is on the bus");
                            check_setup(data_change, "dq");
                            if (unknown(64'(dq & {{8{!dqm[1]}}, {8{!dqm[0]}}})))
                                error("write data unknown");
                            data = peek(address);
                            received = write_fault(dq, data);
                            open_level = dq[fault_line];
                            if (!dqm[0]) data[7:0] = received[7:0];
                            if (!dqm[1]) data[15:8] = received[15:8];
                            poke(address, data);
                            bank_write_time[b] = now;
                        end
                        if (row_column[10]) begin
                            if (command[0]) begin
                                bank_open[b] = 1'b0;
                                bank_pre_time[b] = now;
                            end else begin
                                bank_open[b] = 1'b0;
                                bank_pre_time[b] = now + T_WR;
                            end
                        end
                    end
                end
                3'b010: begin
                    if (row_column[10]) begin
                        for (int i = 0; i < 4; i++) precharge_bank(i, now);
                        if (!init_done) init_precharged = 1'b1;
                    end else begin
                        precharge_bank(b, now);
                    end
                end
                3'b001: begin
                    refreshes++;
                    check_bank_idle_all("REF");
                    for (int i = 0; i < 4; i++)
                        if (now - bank_pre_time[i] < T_RP - 0.001)
                            error($sformatf("tRP violated by REF on bank %0d", i));
                    if (now - last_ref_time < T_RFC - 0.001)
                        error($sformatf("tRFC violated (%0.3f ns)", now - last_ref_time));
                    if (init_done && now - refresh_gap_start > longest_refresh_gap)
                        longest_refresh_gap = now - refresh_gap_start;
                    refresh_gap_flagged = 1'b0;
                    last_ref_time = now;
                    refresh_gap_start = now;
                    if (!init_done) begin
                        if (!init_precharged) error("REF before the initial PALL");
                        init_refreshes++;
                    end
                end
                3'b000: begin
                    check_bank_idle_all("MRS");
                    if (now - last_ref_time < T_RFC - 0.001)
                        error("tRFC violated by MRS");
                    if (row_column[2:0] != 3'b000)
                        error($sformatf("burst length code %0d (the model supports 1 only)", row_column[2:0]));
                    if (row_column[6:4] == 3'd2 || row_column[6:4] == 3'd3) cas_latency = int'(row_column[6:4]);
                    else error($sformatf("CAS latency code %0d", row_column[6:4]));
                    if (row_column[8:7] != 2'b00) error("MRS operating mode not standard");
                    if (!init_done && !init_precharged) error("MRS before the initial PALL");
                    mode_set = 1'b1;
                    mrs_edge = edge_count;
                end
                3'b110: error("BST is not used with burst length 1");
                default: ;
            endcase
            if (!init_done && init_precharged && mode_set && init_refreshes >= 2) begin
                init_done = 1'b1;
                init_done_time = now;
                refreshes_at_init = refreshes;
                refresh_gap_start = now;
            end
        end
        last_edge = now;
    end

    // read data: old word held for tOH, new word valid tAC after the edge
    always @(drive_event) begin
        bit        valid;
        bit [15:0] data;
        bit [1:0]  mask;
        valid = launch_valid;
        data = launch_data;
        mask = launch_mask;
        if (driving) begin
            #(T_OH);
`ifdef VERILATOR
            dq_out = 16'($urandom);
`else
            dq_out = 'x;
`endif
            if (!valid) begin
                dq_enable = 2'b00;
                driving = 1'b0;
            end
            #(t_ac - T_OH);
        end else begin
            #(t_ac);
        end
        if (valid) begin
            dq_out = data;
            dq_enable = ~mask;
            driving = 1'b1;
        end
    end

    task automatic report(output integer error_count);
        real elapsed;
        longint due;
        elapsed = last_edge - init_done_time;
        due = longint'(elapsed / REFRESH_INTERVAL);
        if (init_done && refreshes - refreshes_at_init + 1 < due) begin
            error($sformatf("%0d refreshes in %0.1f us, at least %0d due", refreshes - refreshes_at_init, elapsed / 1000.0, due - 1));
        end
        $display("sdram_model: %0d commands, %0d activates, %0d reads, %0d writes, %0d refreshes, %0d initialisations after reset, longest refresh gap %0.1f ns, %0d errors",
                 commands, activates, reads, writes, refreshes, reinitialisations, longest_refresh_gap, errors);
        error_count = errors;
    endtask

endmodule
