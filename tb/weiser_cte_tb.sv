// ---------------------------------------------------------------------------
// weiser_cte_tb.sv   Self-checking top-level testbench of weiser_cte
// ---------------------------------------------------------------------------

module weiser_cte_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // =======================================================================
    // Scenario lines
    // =======================================================================

    localparam logic [7:0] OP_HEADER        = 8'h00;
    localparam logic [7:0] OP_REC           = 8'h01;
    localparam logic [7:0] OP_REC_IDLE      = 8'h02;
    localparam logic [7:0] OP_SNAP          = 8'h03;
    localparam logic [7:0] OP_SNAP_IDLE     = 8'h04;
    localparam logic [7:0] OP_CMD           = 8'h05;
    localparam logic [7:0] OP_CMD_IDLE      = 8'h06;
    localparam logic [7:0] OP_REC_RANDOM    = 8'h07;
    localparam logic [7:0] OP_SNAP_POOL     = 8'h08;
    localparam logic [7:0] OP_WAIT_CYCLES   = 8'h10;
    localparam logic [7:0] OP_WAIT_SENT     = 8'h11;
    localparam logic [7:0] OP_WAIT_DONE     = 8'h12;
    localparam logic [7:0] OP_EXP_ACK       = 8'h20;
    localparam logic [7:0] OP_EXP_CORR      = 8'h21;
    localparam logic [7:0] OP_EXP_REPORT    = 8'h22;
    localparam logic [7:0] OP_RPT_MODE      = 8'h30;
    localparam logic [7:0] OP_RESET_ASSERT  = 8'h40;
    localparam logic [7:0] OP_RESET_RELEASE = 8'h41;
    localparam logic [7:0] OP_CHECK_DROPS   = 8'h50;
    localparam logic [7:0] OP_FIGURES       = 8'h60;
    localparam logic [7:0] OP_END           = 8'hFF;

    localparam int SCRIPT_DEPTH   = 16384;
    localparam int POOL_DEPTH     = 8192;
    localparam int SEND_TIMEOUT   = 200000;
    localparam int DONE_TIMEOUT   = 20000;
    localparam int SETTLE_CYCLES  = 200;
    localparam int LATENCY_LIMIT  = 10;
    localparam int ERROR_LIMIT    = 20;

    // A set of 16 subcarriers at 32 cycles each (LANES = 2), a bound that LANES = 4 also meets
    localparam int SET_LIMIT      = 16 * 32;

    // The leaf queue retires at least one close per 16 cycles, so the last of 16
    // closes in a round is retired within 256 cycles of the first close record,
    // 15 records ahead of its own, and its correction follows within the 8
    // cycles of the fast path
    localparam int BURST_LIMIT    = 16 * 16 - 15 + 8;

    localparam int RPT_READY   = 0;
    localparam int RPT_LOW     = 1;
    localparam int RPT_PATTERN = 2;
    localparam int RPT_RANDOM  = 3;
    localparam int RPT_TAKE    = 4;
    localparam int RPT_SLOW    = 5;

    // rpt_tready 1,1,0,1,0,0 from bit 0
    localparam logic [5:0] RPT_STALLS = 6'b001011;

    typedef struct packed {
        logic         idle;
        logic [23:0]  argument;
        logic [127:0] data;
    } beat_t;

    typedef struct packed {
        logic        executed;
        logic [15:0] limit;
        logic        special;
        logic        last;
        logic [63:0] word;
    } ack_t;

    typedef struct packed {
        logic        burst;
        logic        timed;
        logic [3:0]  leaf;
        logic [31:0] freq;
        logic [31:0] clock;
    } correction_t;

    typedef struct packed {
        logic        droppable;
        logic [3:0]  leaf;
        logic [63:0] word2;
        logic [63:0] word1;
    } report_t;

    // =======================================================================
    // Device under test
    // =======================================================================

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;

    logic [127:0] snap_tdata = '0;
    logic         snap_tvalid = 1'b0;
    logic         snap_tlast = 1'b0;
    logic [4:0]   snap_tuser = '0;
    logic         snap_tready;

    logic [127:0] rec_tdata = '0;
    logic         rec_tvalid = 1'b0;
    logic [3:0]   rec_tuser = '0;
    logic         rec_tready;

    logic [63:0]  cmd_tdata = '0;
    logic         cmd_tvalid = 1'b0;
    logic         cmd_tlast = 1'b0;
    logic         cmd_tready;

    logic [63:0]  rpt_tdata;
    logic         rpt_tvalid;
    logic         rpt_tlast;
    logic         rpt_tready = 1'b0;

    logic         corr_valid;
    logic [3:0]   corr_leaf;
    logic [31:0]  corr_freq;
    logic [31:0]  corr_clock;

    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    weiser_cte dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .snap_tdata  (snap_tdata),
        .snap_tvalid (snap_tvalid),
        .snap_tlast  (snap_tlast),
        .snap_tuser  (snap_tuser),
        .snap_tready (snap_tready),
        .rec_tdata   (rec_tdata),
        .rec_tvalid  (rec_tvalid),
        .rec_tuser   (rec_tuser),
        .rec_tready  (rec_tready),
        .cmd_tdata   (cmd_tdata),
        .cmd_tvalid  (cmd_tvalid),
        .cmd_tlast   (cmd_tlast),
        .cmd_tready  (cmd_tready),
        .rpt_tdata   (rpt_tdata),
        .rpt_tvalid  (rpt_tvalid),
        .rpt_tlast   (rpt_tlast),
        .rpt_tready  (rpt_tready),
        .corr_valid  (corr_valid),
        .corr_leaf   (corr_leaf),
        .corr_freq   (corr_freq),
        .corr_clock  (corr_clock),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // =======================================================================
    // Bench state
    // =======================================================================

    string        test_name = "";
    real          period_ns = 0.888;
    realtime      half_period = 0.444ns;
    logic         started = 1'b0;

    logic [159:0] script [SCRIPT_DEPTH];
    logic [127:0] pool [POOL_DEPTH];

    int           cycle = 0;
    int           errors = 0;
    int           watchdog = 0;

    // Stream drivers
    beat_t        rec_queue[$];
    beat_t        snap_queue[$];
    beat_t        cmd_queue[$];
    logic         rec_busy = 1'b0;
    logic         snap_busy = 1'b0;
    logic         cmd_busy = 1'b0;
    int           rec_idle = 0;
    int           snap_idle = 0;
    int           cmd_idle = 0;
    logic         rec_mark = 1'b0;
    logic         rec_burst = 1'b0;
    logic         rec_sync = 1'b0;
    logic         cmd_stamp = 1'b0;
    logic         sync_seen = 1'b0;

    int           rpt_mode = RPT_READY;
    int           rpt_take = 0;
    int           rpt_phase = 0;
    int           rpt_tick = 0;
    logic [15:0]  rpt_lfsr = 16'hACE1;

    // Reset shadow of the synchronizer
    logic         rst_request = 1'b0;
    logic         shadow1 = 1'b0;
    logic         shadow2 = 1'b0;
    logic         shadow3 = 1'b0;
    logic         shadow3_last = 1'b0;
    logic         blocked = 1'b0;
    logic         blocked_last = 1'b0;
    logic         armed = 1'b0;
    logic [2:0]   first_access = '0;
    int           resets_checked = 0;

    // Expected outputs
    ack_t         ack_expect[$];
    correction_t  corr_expect[$];
    report_t      report_expect[$];
    int           reports_pushed = 0;
    int           reports_received = 0;
    logic         drop_read_valid = 1'b0;
    logic [63:0]  drop_read = '0;
    int           drops_minimum = 0;
    int           records_since_reset = 0;
    int           command_stamps[$];

    // Report stream packet state
    localparam int PACKET_IDLE   = 0;
    localparam int PACKET_ACK    = 1;
    localparam int PACKET_REPORT = 2;
    int           packet_state = PACKET_IDLE;
    int           packet_count = 0;
    logic [3:0]   packet_leaf = '0;
    logic [63:0]  packet_word1 = '0;
    logic         rpt_stalled = 1'b0;
    logic [64:0]  rpt_stalled_beat = '0;

    // Snapshot packet state
    logic         snap_in_packet = 1'b0;
    logic         snap_packet_last = 1'b0;

    // Figures
    int           close_stamps[$];
    int           burst_stamps[$];
    int           set_stamps[$];
    int           rec_offered = 0;
    int           rec_accepted = 0;
    int           latency_max = -1;
    int           latency_count = 0;
    int           burst_max = -1;
    int           burst_count = 0;
    int           corrections_seen = 0;
    int           acks_seen = 0;
    int           figures = 0;

    // =======================================================================
    // Reporting
    // =======================================================================

    function automatic void fail(input string text);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
        end
        if (errors == ERROR_LIMIT) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // =======================================================================
    // Clock, sampling before each rising edge, driving after each falling edge
    // =======================================================================

    // Checks run just before the rising edge on the values that edge takes,
    // and inputs change after the falling edge, so no check depends on the
    // order of events at the edge.
    initial begin
        wait (started);
        forever begin
            #(half_period);
            edge_checks();
            clk = 1'b1;
            #(half_period);
            clk = 1'b0;
            drive_inputs();
        end
    end

    // =======================================================================
    // Checks at each rising edge, on the values the edge sees
    // =======================================================================

    function automatic void edge_checks();
        logic rec_take;
        logic snap_take;
        logic cmd_take;
        logic rpt_take_now;
        logic first_free;

        // blocked covers the edges that reset the logic and the edge after,
        // at which the handshake flops still hold their reset value
        cycle++;
        blocked = shadow3 | shadow3_last;
        first_free = armed & ~blocked & blocked_last;
        if (blocked) begin
            armed = 1'b1;
        end

        rec_take = rec_tvalid & rec_tready;
        snap_take = snap_tvalid & snap_tready;
        cmd_take = cmd_tvalid & cmd_tready;
        rpt_take_now = rpt_tvalid & rpt_tready;

        // No transfer and no valid output while the logic is in reset
        if (armed && blocked) begin
            if (rec_take) fail("record accepted while the logic is in reset");
            if (snap_take) fail("snapshot beat accepted while the logic is in reset");
            if (cmd_take) fail("command beat accepted while the logic is in reset");
            if (rpt_tvalid) fail("rpt_tvalid high while the logic is in reset");
            if (corr_valid) fail("corr_valid high while the logic is in reset");
            rpt_stalled = 1'b0;
        end

        // Every port takes a beat in the first cycle after reset
        if (first_free) begin
            resets_checked++;
            if (!rec_tready || !snap_tready || !cmd_tready) begin
                fail($sformatf("tready not high in the first cycle after reset (snap %b rec %b cmd %b)",
                               snap_tready, rec_tready, cmd_tready));
            end
            if (first_access[0] && !rec_take) fail("no record transfer in the first cycle after reset");
            if (first_access[1] && !snap_take) fail("no snapshot transfer in the first cycle after reset");
            if (first_access[2] && !cmd_take) fail("no command transfer in the first cycle after reset");
            first_access = '0;
        end

        if (armed && !blocked && !rec_tready) begin
            fail("rec_tready low outside reset");
        end

        // Records
        if (armed && !blocked && rec_tvalid) begin
            rec_offered++;
            if (rec_take) rec_accepted++;
        end
        if (rec_take) begin
            rec_busy = 1'b0;
            records_since_reset++;
            if (rec_mark) close_stamps.push_back(cycle);
            if (rec_burst) burst_stamps.push_back(cycle);
            if (rec_sync) sync_seen = 1'b1;
        end

        // Snapshot beats, set ends for the cadence figure
        if (snap_take) begin
            snap_busy = 1'b0;
            if (!snap_in_packet) begin
                snap_in_packet = 1'b1;
                snap_packet_last = snap_tuser[4];
            end
            if (snap_tlast) begin
                if (snap_packet_last) set_stamps.push_back(cycle);
                snap_in_packet = 1'b0;
            end
        end

        // Records accepted up to a command's last word, for its execution check
        if (cmd_take) begin
            cmd_busy = 1'b0;
            if (cmd_stamp) command_stamps.push_back(records_since_reset);
        end

        // Report stream: a stalled word must stay until taken
        if (armed && !blocked && rpt_stalled) begin
            if (!rpt_tvalid || {rpt_tlast, rpt_tdata} != rpt_stalled_beat) begin
                fail($sformatf("rpt_ word %h changed to valid %b word %h while rpt_tready was low",
                               rpt_stalled_beat[63:0], rpt_tvalid, rpt_tdata));
            end
        end
        rpt_stalled = armed & ~blocked & rpt_tvalid & ~rpt_tready;
        rpt_stalled_beat = {rpt_tlast, rpt_tdata};
        if (armed && rpt_take_now) begin
            report_word(rpt_tdata, rpt_tlast);
            if (rpt_mode == RPT_TAKE && rpt_take > 0) rpt_take--;
        end

        if (armed && corr_valid) begin
            correction(corr_leaf, corr_freq, corr_clock);
        end

        if (watchdog > 0 && cycle > watchdog) begin
            fail("watchdog expired");
            $display("BENCH FAIL run %s did not finish", test_name);
            $finish;
        end

        // Synchronizer shadow
        shadow3_last = shadow3;
        shadow3 = shadow2;
        shadow2 = shadow1;
        shadow1 = ~rst_n;
        blocked_last = blocked;
    endfunction

    // =======================================================================
    // Inputs, changed half a period away from the rising edge
    // =======================================================================

    function automatic void drive_inputs();
        beat_t item;

        rst_n = rst_request;

        case (rpt_mode)
            RPT_READY:   rpt_tready = 1'b1;
            RPT_LOW:     rpt_tready = 1'b0;
            RPT_PATTERN: rpt_tready = RPT_STALLS[rpt_phase];
            RPT_RANDOM:  rpt_tready = rpt_lfsr[0] | rpt_lfsr[3];
            RPT_SLOW:    rpt_tready = rpt_tick == 0;
            default:     rpt_tready = rpt_take > 0;
        endcase
        rpt_phase = (rpt_phase + 1) % 6;
        if (rpt_mode == RPT_SLOW) rpt_tick = (rpt_tick + 1) % (rpt_take > 0 ? rpt_take : 1);
        rpt_lfsr = {rpt_lfsr[0] ^ rpt_lfsr[2] ^ rpt_lfsr[3] ^ rpt_lfsr[5], rpt_lfsr[15:1]};

        if (!rec_busy) begin
            rec_tvalid = 1'b0;
            if (rec_idle > 0) begin
                rec_idle--;
            end
            else if (rec_queue.size() > 0) begin
                item = rec_queue.pop_front();
                if (item.idle) begin
                    rec_idle = int'(item.argument) - 1;
                end
                else begin
                    rec_tdata = item.data;
                    rec_tuser = item.argument[3:0];
                    rec_mark = item.argument[8];
                    rec_sync = item.argument[9];
                    rec_burst = item.argument[10];
                    rec_tvalid = 1'b1;
                    rec_busy = 1'b1;
                end
            end
        end

        if (!snap_busy) begin
            snap_tvalid = 1'b0;
            if (snap_idle > 0) begin
                snap_idle--;
            end
            else if (snap_queue.size() > 0) begin
                item = snap_queue.pop_front();
                if (item.idle) begin
                    snap_idle = int'(item.argument) - 1;
                end
                else begin
                    snap_tdata = item.data;
                    snap_tuser = item.argument[4:0];
                    snap_tlast = item.argument[5];
                    snap_tvalid = 1'b1;
                    snap_busy = 1'b1;
                end
            end
        end

        if (!cmd_busy) begin
            cmd_tvalid = 1'b0;
            if (cmd_idle > 0) begin
                cmd_idle--;
            end
            else if (cmd_queue.size() > 0) begin
                item = cmd_queue.pop_front();
                if (item.idle) begin
                    cmd_idle = int'(item.argument) - 1;
                end
                else begin
                    cmd_tdata = item.data[63:0];
                    cmd_tlast = item.argument[0];
                    cmd_stamp = item.argument[1];
                    cmd_tvalid = 1'b1;
                    cmd_busy = 1'b1;
                end
            end
        end
    endfunction

    // =======================================================================
    // Output monitors
    // =======================================================================

    function automatic void ack_word(input logic [63:0] word, input logic last);
        ack_t expected;

        acks_seen++;
        if (ack_expect.size() == 0) begin
            fail($sformatf("unexpected rpt_ word %h last %b", word, last));
            return;
        end
        expected = ack_expect.pop_front();
        if (expected.special) begin
            drop_read = word;
            drop_read_valid = 1'b1;
            if (last != expected.last) fail($sformatf("rpt_tlast %b on the counter word", last));
        end
        else if (expected.executed) begin
            executed_within(word, last, expected);
        end
        else if (word != expected.word || last != expected.last) begin
            fail($sformatf("acknowledgment word expected %h last %b, seen %h last %b",
                           expected.word, expected.last, word, last));
        end
    endfunction

    // Counter 0 read by a READ_STATUS stands at the edge at which the command
    // executed. Records arrive once per cycle while it waits, so the count
    // tells how long it waited after its last word.
    function automatic void executed_within(input logic [63:0] word, input logic last,
                                            input ack_t expected);
        int stamp;
        longint waited;

        if (last != expected.last) fail($sformatf("rpt_tlast %b on the counter word", last));
        if (command_stamps.size() == 0) begin
            fail("execution check without a stamped command");
            return;
        end
        stamp = command_stamps.pop_front();
        waited = longint'(word) - longint'(stamp);
        $display("READ_STATUS executed %0d records after its last word (limit %0d)",
                 waited, expected.limit);
        if (word[63:32] != '0 || waited < 0 || waited > longint'(expected.limit)) begin
            fail($sformatf("READ_STATUS read counter 0 as %0d, %0d records were accepted by its last word, limit %0d",
                           word, stamp, expected.limit));
        end
    endfunction

    function automatic void leaf_report(input logic [3:0] leaf, input logic [63:0] word1,
                                        input logic [63:0] word2);
        int position;
        string head;

        position = -1;
        head = "none";
        foreach (report_expect[index]) begin
            if (report_expect[index].leaf == leaf) begin
                if (report_expect[index].word1 == word1 && report_expect[index].word2 == word2) begin
                    position = index;
                    break;
                end
                if (head == "none") begin
                    head = $sformatf("%h %h", report_expect[index].word1, report_expect[index].word2);
                end
                if (!report_expect[index].droppable) break;
            end
        end
        if (position < 0) begin
            fail($sformatf("leaf %0d report expected %s, seen %h %h", leaf, head, word1, word2));
            return;
        end

        // Droppable reports of this leaf ahead of the match were dropped
        for (int index = position; index >= 0; index--) begin
            if (report_expect[index].leaf == leaf) report_expect.delete(index);
        end
        reports_received++;
    endfunction

    function automatic void report_word(input logic [63:0] word, input logic last);
        case (packet_state)
            PACKET_IDLE: begin
                if (word[63:56] == 8'hB0) begin
                    if (word[55:4] != '0) fail($sformatf("leaf report header %h has bits set", word));
                    if (last) fail("rpt_tlast on the first word of a leaf report");
                    packet_leaf = word[3:0];
                    packet_count = 1;
                    packet_state = last ? PACKET_IDLE : PACKET_REPORT;
                end
                else begin
                    ack_word(word, last);
                    packet_state = last ? PACKET_IDLE : PACKET_ACK;
                end
            end
            PACKET_ACK: begin
                ack_word(word, last);
                packet_state = last ? PACKET_IDLE : PACKET_ACK;
            end
            default: begin
                if (packet_count == 1) begin
                    if (last) fail("rpt_tlast on the second word of a leaf report");
                    packet_word1 = word;
                    packet_count = 2;
                    packet_state = last ? PACKET_IDLE : PACKET_REPORT;
                end
                else begin
                    if (!last) fail("no rpt_tlast on the third word of a leaf report");
                    leaf_report(packet_leaf, packet_word1, word);
                    packet_state = PACKET_IDLE;
                end
            end
        endcase
    endfunction

    function automatic void correction(input logic [3:0] leaf, input logic [31:0] freq,
                                       input logic [31:0] clock);
        correction_t expected;
        int latency;

        corrections_seen++;
        if (corr_expect.size() == 0) begin
            fail($sformatf("unexpected correction leaf %0d freq %h clock %h", leaf, freq, clock));
            return;
        end
        expected = corr_expect.pop_front();
        if (leaf != expected.leaf || freq != expected.freq || clock != expected.clock) begin
            fail($sformatf("correction expected leaf %0d freq %h clock %h, seen leaf %0d freq %h clock %h",
                           expected.leaf, expected.freq, expected.clock, leaf, freq, clock));
        end

        // The last correction of a burst of closes, counted from its record
        if (expected.burst) begin
            if (burst_stamps.size() == 0) begin
                fail("burst correction without an accepted closing record");
            end
            else begin
                latency = (cycle - 1) - burst_stamps.pop_front();
                burst_count++;
                if (latency > burst_max) burst_max = latency;
                $display("burst of closes: last correction leaf %0d latency %0d cycles", leaf, latency);
                if (latency > BURST_LIMIT) begin
                    fail($sformatf("burst correction latency %0d cycles over the limit of %0d",
                                   latency, BURST_LIMIT));
                end
            end
        end

        // corr_valid seen at this edge rose after the previous one
        if (expected.timed) begin
            if (close_stamps.size() == 0) begin
                fail("timed correction without an accepted closing record");
            end
            else begin
                latency = (cycle - 1) - close_stamps.pop_front();
                latency_count++;
                if (latency > latency_max) latency_max = latency;
                $display("correction leaf %0d latency %0d cycles", leaf, latency);
                if (latency > LATENCY_LIMIT) begin
                    fail($sformatf("correction latency %0d cycles over the limit of %0d",
                                   latency, LATENCY_LIMIT));
                end
            end
        end
    endfunction

    // =======================================================================
    // Sequencer helpers
    // =======================================================================

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // Records drawn from a 32-bit xorshift generator, the same as the scenario writer's
    function automatic void random_records(input logic [23:0] argument, input logic [127:0] shape);
        logic [31:0]        state;
        logic [31:0]        draw [4];
        logic signed [31:0] step;
        logic signed [31:0] offset;
        logic signed [31:0] phase;
        logic signed [31:0] timing;
        logic signed [31:0] product;
        logic [31:0]        error;
        logic [31:0]        signal;
        int                 index;
        beat_t              item;

        state = shape[31:0];
        step = shape[127:96];
        index = int'(argument[19:16]);
        for (int number = 0; number < int'(argument[15:0]); number++) begin
            for (int position = 0; position < 4; position++) begin
                state = xorshift(state);
                draw[position] = state;
            end
            offset = index - 8;
            phase = step * offset;
            phase = phase + ($signed(draw[0]) >>> shape[39:32]);
            product = step * (-offset);
            timing = (product >>> 2) + ($signed(draw[1]) >>> shape[47:40]);
            error = draw[2] >> shape[55:48];
            signal = shape[95:64] + (draw[3] >> shape[63:56]);
            item.idle = 1'b0;
            item.argument = 24'(index);
            item.data = {signal, error, timing, phase};
            rec_queue.push_back(item);
            index = (index + 1) % 16;
        end
    endfunction

    function automatic void pool_packet(input logic [23:0] argument, input logic [127:0] data);
        int    length;
        int    base;
        beat_t item;

        length = int'(argument[15:8]);
        base = 16 * int'(data[15:0]);
        for (int beat = 0; beat < length; beat++) begin
            item.idle = 1'b0;
            item.argument = {18'b0, beat == length - 1, argument[4:0]};
            item.data = pool[base + beat % 16];
            snap_queue.push_back(item);
        end
    endfunction

    function automatic logic streams_sent(input logic [2:0] streams);
        logic sent;

        sent = 1'b1;
        if (streams[0] && (rec_queue.size() > 0 || rec_busy || rec_idle > 0)) sent = 1'b0;
        if (streams[1] && (snap_queue.size() > 0 || snap_busy || snap_idle > 0)) sent = 1'b0;
        if (streams[2] && (cmd_queue.size() > 0 || cmd_busy || cmd_idle > 0)) sent = 1'b0;
        return sent;
    endfunction

    function automatic logic reports_outstanding();
        foreach (report_expect[index]) begin
            if (!report_expect[index].droppable) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic logic outputs_done(input logic [2:0] what);
        logic done;

        done = 1'b1;
        if (what[0] && (ack_expect.size() > 0 || packet_state == PACKET_ACK)) done = 1'b0;
        if (what[1] && corr_expect.size() > 0) done = 1'b0;
        if (what[2] && (reports_outstanding() || packet_state == PACKET_REPORT)) done = 1'b0;
        return done;
    endfunction

    // Expected outputs all come before a reset, the scenarios leave out those it discards
    function automatic void flush_after_reset();
        if (ack_expect.size() > 0 || corr_expect.size() > 0 || reports_outstanding()) begin
            fail($sformatf("reset reached with %0d acknowledgment words, %0d corrections, %0d reports missing",
                           ack_expect.size(), corr_expect.size(), report_expect.size()));
        end
        rec_queue.delete();
        snap_queue.delete();
        cmd_queue.delete();
        rec_busy = 1'b0;
        snap_busy = 1'b0;
        cmd_busy = 1'b0;
        rec_idle = 0;
        snap_idle = 0;
        cmd_idle = 0;
        sync_seen = 1'b0;
        ack_expect.delete();
        corr_expect.delete();
        report_expect.delete();
        reports_pushed = 0;
        reports_received = 0;
        drop_read_valid = 1'b0;
        packet_state = PACKET_IDLE;
        snap_in_packet = 1'b0;
        close_stamps.delete();
        burst_stamps.delete();
        command_stamps.delete();
        records_since_reset = 0;
        set_stamps.delete();
    endfunction

    task automatic wait_until_sent(input logic [2:0] streams);
        int waited;

        waited = 0;
        while (!streams_sent(streams)) begin
            @(posedge clk);
            waited++;
            if (waited > SEND_TIMEOUT) begin
                fail($sformatf("streams %b still sending after %0d cycles (snap_tready %b cmd_tready %b)",
                               streams, waited, snap_tready, cmd_tready));
                return;
            end
        end
    endtask

    task automatic wait_until_done(input logic [2:0] what, input int limit);
        int waited;

        waited = 0;
        while (!outputs_done(what)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("outputs missing after %0d cycles: %0d acknowledgment words, %0d corrections, %0d reports",
                               waited, ack_expect.size(), corr_expect.size(), report_expect.size()));
                if (ack_expect.size() > 0) fail($sformatf("next acknowledgment word %h", ack_expect[0].word));
                if (corr_expect.size() > 0) fail($sformatf("next correction leaf %0d", corr_expect[0].leaf));
                return;
            end
        end
    endtask

    // =======================================================================
    // End of run
    // =======================================================================

    task automatic finish_run();
        int    drops;
        string intervals;
        real   set_cycles;

        wait_until_done(3'b111, DONE_TIMEOUT);
        repeat (SETTLE_CYCLES) @(posedge clk);

        if (ack_expect.size() > 0) fail($sformatf("%0d acknowledgment words never came", ack_expect.size()));
        if (corr_expect.size() > 0) fail($sformatf("%0d corrections never came", corr_expect.size()));
        if (reports_outstanding()) fail("leaf reports never came");

        // Dropped reports against counter 4
        drops = reports_pushed - reports_received;
        if (drop_read_valid) begin
            $display("leaf reports dropped %0d, counter 4 reads %0d", drops, drop_read);
            if (drop_read != 64'(drops)) begin
                fail($sformatf("counter 4 reads %0d, %0d leaf reports were dropped", drop_read, drops));
            end
            if (drops < drops_minimum) begin
                fail($sformatf("only %0d leaf reports dropped, the run needs %0d", drops, drops_minimum));
            end
        end
        else if (drops != 0 || drops_minimum > 0) begin
            fail($sformatf("%0d leaf reports missing and counter 4 never read", drops));
        end

        $display("run %s: %0d cycles, %0d records, %0d corrections, %0d acknowledgment words, %0d resets",
                 test_name, cycle, rec_accepted, corrections_seen, acks_seen, resets_checked);
        $display("FIGURE cycles %0d", cycle);

        if (figures[0]) begin
            if (rec_offered == 0) begin
                fail("no records offered");
            end
            else begin
                $display("FIGURE record_rate %0.3f", real'(rec_accepted) / real'(rec_offered));
                if (rec_accepted != rec_offered) fail("records were not accepted every cycle");
            end
        end
        if (figures[1]) begin
            if (set_stamps.size() < 4) begin
                fail("too few snapshot sets to measure their cadence");
            end
            else begin
                intervals = "";
                for (int index = 1; index < set_stamps.size(); index++) begin
                    intervals = {intervals, $sformatf(" %0d", set_stamps[index] - set_stamps[index - 1])};
                end
                $display("snapshot set intervals:%s", intervals);

                // The first interval only fills the second buffer
                set_cycles = real'(set_stamps[set_stamps.size() - 1] - set_stamps[1]) /
                             real'(set_stamps.size() - 2);
                $display("FIGURE snapshot_cycles %0.1f", set_cycles);
                if (set_cycles > real'(SET_LIMIT)) begin
                    fail($sformatf("sustained snapshot set interval %0.1f cycles over the limit of %0d",
                                   set_cycles, SET_LIMIT));
                end
            end
        end
        if (figures[2]) begin
            if (latency_count == 0) begin
                fail("no correction latency measured");
            end
            else begin
                $display("FIGURE correction_latency %0d", latency_max);
            end
        end
        if (figures[3]) begin
            if (burst_count == 0) begin
                fail("no burst of closes measured");
            end
            else begin
                $display("FIGURE burst_latency %0d", burst_max);
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL run %s with %0d errors", test_name, errors);
        end
        $finish;
    endtask

    // =======================================================================
    // Sequencer
    // =======================================================================

    initial begin
        logic [159:0] line;
        logic [7:0]   op;
        logic [23:0]  argument;
        logic [127:0] data;
        beat_t        item;
        ack_t         ack;
        correction_t  expected_correction;
        report_t      report;
        int           address;
        int           waited;
        string        path;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test=NAME given");
            $finish;
            wait (0);
        end
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            half_period = period_ns / 2.0;
        end

        // A missing file leaves the all-ones fill, which has no header
        foreach (script[index]) script[index] = '1;
        path = {"tests/cases/", test_name, ".hex"};
        $readmemh(path, script);
        $readmemh("tests/cases/snapshot_pool.hex", pool);
        if (script[0][159:152] != OP_HEADER || script[0][151:128] == '0) begin
            $display("BENCH FAIL cannot read a scenario from %s", path);
            $finish;
            wait (0);
        end
        $display("run %s, clock period %0.3f ns", test_name, period_ns);
        started = 1'b1;

        address = 0;
        forever begin
            line = script[address];
            address++;
            op = line[159:152];
            argument = line[151:128];
            data = line[127:0];
            item.idle = 1'b0;
            item.argument = argument;
            item.data = data;

            case (op)
                OP_HEADER: begin
                    watchdog = int'(argument);
                end

                // Stimulus
                OP_REC: rec_queue.push_back(item);
                OP_SNAP: snap_queue.push_back(item);
                OP_CMD: cmd_queue.push_back(item);
                OP_REC_IDLE: begin
                    item.idle = 1'b1;
                    rec_queue.push_back(item);
                end
                OP_SNAP_IDLE: begin
                    item.idle = 1'b1;
                    snap_queue.push_back(item);
                end
                OP_CMD_IDLE: begin
                    item.idle = 1'b1;
                    cmd_queue.push_back(item);
                end
                OP_REC_RANDOM: random_records(argument, data);
                OP_SNAP_POOL: pool_packet(argument, data);

                // Expected outputs
                OP_EXP_ACK: begin
                    ack.special = argument[1];
                    ack.executed = argument[2];
                    ack.limit = argument[23:8];
                    ack.last = argument[0];
                    ack.word = data[63:0];
                    ack_expect.push_back(ack);
                end
                OP_EXP_CORR: begin
                    expected_correction.timed = argument[4];
                    expected_correction.burst = argument[5];
                    expected_correction.leaf = argument[3:0];
                    expected_correction.freq = data[63:32];
                    expected_correction.clock = data[31:0];
                    corr_expect.push_back(expected_correction);
                end
                OP_EXP_REPORT: begin
                    report.droppable = argument[4];
                    report.leaf = argument[3:0];
                    report.word1 = data[63:0];
                    report.word2 = data[127:64];
                    report_expect.push_back(report);
                    reports_pushed++;
                end

                // Waiting
                OP_WAIT_CYCLES: repeat (int'(argument)) @(posedge clk);
                OP_WAIT_SENT: wait_until_sent(argument[2:0]);
                OP_WAIT_DONE: wait_until_done(argument[2:0],
                                              argument[23:8] == '0 ? DONE_TIMEOUT : int'(argument[23:8]));

                OP_RPT_MODE: begin
                    rpt_mode = int'(argument[3:0]);
                    rpt_take = int'(argument[23:8]);
                    rpt_tick = 0;
                end

                // Reset, asserted half a period after an edge
                OP_RESET_ASSERT: begin
                    if (argument[0]) begin
                        waited = 0;
                        while (!sync_seen && waited < SEND_TIMEOUT) begin
                            @(posedge clk);
                            waited++;
                        end
                        if (!sync_seen) fail("record before the reset was never accepted");
                    end
                    rst_request = 1'b0;
                    do begin
                        @(posedge clk);
                    end while (!blocked);
                    flush_after_reset();
                end
                OP_RESET_RELEASE: begin
                    repeat (int'(argument[15:0])) @(posedge clk);
                    rst_request = 1'b1;
                    first_access = argument[18:16];
                end

                OP_CHECK_DROPS: drops_minimum = int'(argument);
                OP_FIGURES: figures = int'(argument);
                OP_END: finish_run();

                default: begin
                    fail($sformatf("unknown line %h at position %0d of %s", line, address - 1, path));
                    $finish;
                end
            endcase
        end
    end

endmodule
