// ---------------------------------------------------------------------------
// counter_wrap_tb.sv   Status counters past their lower halves
// ---------------------------------------------------------------------------

module counter_wrap_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [7:0] SET_MAP       = 8'h01;
    localparam logic [7:0] SET_WINDOW    = 8'h02;
    localparam logic [7:0] SET_SHIFT     = 8'h03;
    localparam logic [7:0] SET_REPORT    = 8'h05;
    localparam logic [7:0] READ_STATUS   = 8'h07;

    localparam logic [7:0] ACK           = 8'hA0;
    localparam logic [7:0] NACK          = 8'hA1;
    localparam logic [7:0] READ_ACK      = 8'hA2;
    localparam logic [7:0] LEAF_REPORT   = 8'hB0;

    localparam int         COUNTERS      = 7;
    localparam int         WRAP          = 65536;
    localparam int         WINDOW_ROUNDS = 32;

    localparam int         RESET_CYCLES  = 8;
    localparam int         BEAT_LIMIT    = 2000;
    localparam int         WORD_LIMIT    = 2000;
    localparam int         ANSWER_LIMIT  = 2000;
    localparam int         SETTLE_CYCLES = 300;
    localparam int         QUIET_CYCLES  = 100;
    localparam int         ERROR_LIMIT   = 20;

    // Two sets can be waiting for the datapath at 512 cycles each
    localparam int         DRAIN_CYCLES  = 2 * 512 + 400;

    // Set contents
    localparam int         ENERGY        = 0;
    localparam int         ONE_COLUMN    = 1;
    localparam int         LONG          = 2;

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
    logic         rpt_tready = 1'b1;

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

    realtime      half_period = 0.444ns;
    string        test = "";
    int           cycle = 0;
    int           errors = 0;

    logic         snap_taken = 1'b0;
    logic         cmd_taken = 1'b0;
    logic         rec_taken = 1'b0;
    logic         watching = 1'b0;
    logic [64:0]  rpt_words[$];
    int           quiet = 0;

    longint       expected[COUNTERS] = '{default: 0};
    longint       closes = 0;
    longint       corrections = 0;
    longint       reports = 0;

    logic [7:0]   next_tag = 8'h00;
    logic [63:0]  answer_header[$];
    int           answer_index[$];
    longint       answer_value[$];

    int           next_subcarrier = 0;
    logic         map_waiting = 1'b0;
    logic         leaves_on = 1'b0;
    int           window_records[16] = '{default: 0};

    function automatic void fail(input string text);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        if (errors == ERROR_LIMIT) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // =======================================================================
    // Clock and handshakes
    // =======================================================================

    // Handshakes are sampled before the rising edge, and inputs change only
    // between edges, so no check depends on the order of events at an edge.
    task automatic tick();
        #(half_period);
        snap_taken = snap_tvalid & snap_tready;
        cmd_taken = cmd_tvalid & cmd_tready;
        rec_taken = rec_tvalid & rec_tready;
        quiet = rpt_tvalid ? 0 : quiet + 1;
        if (watching && rpt_tvalid && rpt_tready) take_word({rpt_tlast, rpt_tdata});
        if (watching && corr_valid) corrections++;
        cycle++;
        clk = 1'b1;
        #(half_period);
        clk = 1'b0;
    endtask

    // =======================================================================
    // Report stream
    // =======================================================================

    function automatic void take_word(input logic [64:0] word);
        int length;

        rpt_words.push_back(word);
        case (rpt_words[0][63:56])
            ACK, NACK:   length = 1;
            READ_ACK:    length = 2;
            LEAF_REPORT: length = 3;
            default: begin
                fail($sformatf("report word %h with no packet type", rpt_words[0][63:0]));
                rpt_words.delete();
                return;
            end
        endcase
        if (rpt_words.size() < length) return;

        for (int number = 0; number < length; number++) begin
            if (rpt_words[number][64] != (number == length - 1)) begin
                fail($sformatf("rpt_tlast %b on word %0d of packet %h", rpt_words[number][64], number, rpt_words[0][63:0]));
            end
        end
        if (rpt_words[0][63:56] == LEAF_REPORT) reports++;
        else take_answer(rpt_words[0][63:0], rpt_words[length - 1][63:0]);
        rpt_words.delete();
    endfunction

    // Counter 4 is known only when its answer arrives, because every report
    // admitted before the READ_STATUS executed leaves the queue ahead of it
    function automatic void take_answer(input logic [63:0] header, input logic [63:0] value);
        logic [63:0] expected_header;
        int          index;
        longint      counted;

        if (answer_header.size() == 0) begin
            fail($sformatf("answer %h that no command asked for", header));
            return;
        end
        expected_header = answer_header.pop_front();
        index = answer_index.pop_front();
        counted = answer_value.pop_front();
        if (header != expected_header) fail($sformatf("answer %h, expected %h", header, expected_header));
        if (index < 0) return;

        if (index == 4) counted -= reports;
        $display("counter %0d reads %0d (0x%h), expected %0d", index, value, value, counted);
        if (value != 64'(counted)) fail($sformatf("counter %0d reads 0x%h, expected 0x%h", index, value, 64'(counted)));
    endfunction

    task automatic drain_reports();
        int waited = 0;

        rpt_tready = 1'b1;
        while (quiet < QUIET_CYCLES || answer_header.size() > 0) begin
            tick();
            waited++;
            if (waited > ANSWER_LIMIT) begin
                fail($sformatf("%0d answers missing after %0d cycles", answer_header.size(), waited));
                finish_run();
                return;
            end
        end
    endtask

    // =======================================================================
    // Commands
    // =======================================================================

    task automatic send_command(input logic [63:0] header, input logic [63:0] word, input int length);
        int waited;

        for (int number = 0; number < length; number++) begin
            cmd_tdata = number == 0 ? header : word;
            cmd_tlast = number == length - 1;
            cmd_tvalid = 1'b1;
            waited = 0;
            do begin
                tick();
                waited++;
                if (waited > WORD_LIMIT) begin
                    fail($sformatf("command word not taken in %0d cycles", WORD_LIMIT));
                    finish_run();
                    return;
                end
            end while (!cmd_taken);
        end
        cmd_tvalid = 1'b0;
        cmd_tlast = 1'b0;
    endtask

    task automatic configure(input logic [7:0] opcode, input logic [47:0] operand, input logic [63:0] word, input int length);
        send_command({opcode, next_tag, operand}, word, length);
        answer_header.push_back({ACK, next_tag, opcode, 40'b0});
        answer_index.push_back(-1);
        answer_value.push_back(0);
        next_tag++;
    endtask

    // Kinds of rejection taken in turn: opcode, length, range
    task automatic send_reject(input int number);
        logic [7:0]  opcode;
        logic [47:0] operand;
        logic [7:0]  code;
        int          length;

        case (number % 7)
            0:       begin opcode = 8'(8 + number % 248); operand = 48'(number);          length = 1; code = 8'd1; end
            1:       begin opcode = 8'h00;                operand = 48'(number);          length = 2; code = 8'd1; end
            2:       begin opcode = SET_MAP;              operand = 48'hFFFF;             length = 1; code = 8'd2; end
            3:       begin opcode = READ_STATUS;          operand = 48'd1;                length = 3; code = 8'd2; end
            4:       begin opcode = READ_STATUS;          operand = 48'(7 + number % 9);  length = 1; code = 8'd3; end
            5:       begin opcode = SET_WINDOW;           operand = 48'h0D05;             length = 1; code = 8'd3; end
            default: begin opcode = SET_SHIFT;            operand = 48'h1003;             length = 1; code = 8'd3; end
        endcase
        send_command({opcode, next_tag, operand}, 64'(number), length);
        answer_header.push_back({NACK, next_tag, opcode, code, 32'b0});
        answer_index.push_back(-1);
        answer_value.push_back(0);
        next_tag++;
        expected[5]++;
    endtask

    task automatic issue_read(input int index);
        send_command({READ_STATUS, next_tag, 44'b0, 4'(index)}, 64'b0, 1);
        answer_header.push_back({READ_ACK, next_tag, READ_STATUS, 40'b0});
        answer_index.push_back(index);
        answer_value.push_back(index == 4 ? closes : expected[index]);
        next_tag++;
    endtask

    task automatic check_counters(input string point);
        $display("%s", point);
        drain_reports();
        if (corrections != closes) fail($sformatf("%0d corrections for %0d closed windows", corrections, closes));
        for (int index = 0; index < COUNTERS; index++) begin
            issue_read(index);
        end
        drain_reports();
    endtask

    // =======================================================================
    // Records
    // =======================================================================

    // Leaf l owns subcarrier l alone, so each of its records is a round
    task automatic send_record();
        rec_tdata = {32'h0008_0000, 32'h0000_2000, 32'(-64 - next_subcarrier), 32'(256 + next_subcarrier)};
        rec_tuser = 4'(next_subcarrier);
        rec_tvalid = 1'b1;
        tick();
        if (!rec_taken) fail("record not taken with rec_tvalid high");
        expected[0]++;

        if (leaves_on) begin
            window_records[next_subcarrier]++;
            if (window_records[next_subcarrier] == WINDOW_ROUNDS) begin
                window_records[next_subcarrier] = 0;
                closes++;
                expected[6] = closes;
            end
        end
        if (next_subcarrier == 15 && map_waiting) begin
            map_waiting = 1'b0;
            leaves_on = 1'b1;
        end
        next_subcarrier = (next_subcarrier + 1) % 16;
    endtask

    task automatic send_records(input int count);
        repeat (count) send_record();
        rec_tvalid = 1'b0;
        repeat (SETTLE_CYCLES) tick();
    endtask

    task automatic close_windows(input longint target);
        while (closes < target) send_record();
        rec_tvalid = 1'b0;
        repeat (SETTLE_CYCLES) tick();
    endtask

    task automatic records_run();
        longint held;

        // Counter 0 with every subcarrier disabled
        send_records(WRAP - 1);
        check_counters("counter 0 one record short of the wrap");
        send_records(1);
        check_counters("counter 0 at the wrap");

        // Sixteen one-subcarrier leaves reporting at w = 5
        configure(SET_MAP, 48'hFFFF, 64'hFEDC_BA98_7654_3210, 2);
        configure(SET_REPORT, 48'hFFFF, 64'b0, 1);
        drain_reports();
        map_waiting = 1'b1;

        // The queue keeps the first reports and drops the rest
        rpt_tready = 1'b0;
        close_windows(WRAP - 1);
        check_counters("counter 6 one correction short of the wrap");
        held = reports;
        $display("%0d reports held with rpt_tready low", held);
        close_windows(WRAP);
        check_counters("counter 6 at the wrap");

        // Two READ_STATUS still execute on the words a full queue keeps free,
        // so counter 4 is read at its wrap without draining the queue
        rpt_tready = 1'b0;
        close_windows(closes + 2 * held);
        issue_read(4);
        repeat (SETTLE_CYCLES) tick();
        close_windows(closes + 1);
        issue_read(4);
        repeat (SETTLE_CYCLES) tick();
        close_windows(closes + 16);
        $display("counter 4 one drop short of the wrap and at the wrap");
        drain_reports();
        check_counters("counters 0, 4 and 6 past the wrap");
        if (reports != 2 * held + 1) fail($sformatf("%0d reports delivered, expected %0d", reports, 2 * held + 1));
    endtask

    task automatic rejects_run();
        for (int number = 0; number < WRAP - 1; number++) send_reject(number);
        check_counters("counter 5 one rejection short of the wrap");
        send_reject(WRAP - 1);
        check_counters("counter 5 at the wrap");
        for (int number = WRAP; number < WRAP + 16; number++) send_reject(number);
        check_counters("counter 5 past the wrap");
    endtask

    // =======================================================================
    // Snapshot sets
    // =======================================================================

    // Taps are nonzero, so both columns carry energy unless the xy and yy
    // filters are blanked
    function automatic logic [127:0] beat_data(input int content, input int subcarrier, input int beat);
        logic signed [15:0] real_part;
        logic signed [15:0] imaginary;

        real_part = 16'(3000 + 97 * subcarrier + 13 * beat);
        imaginary = 16'(-1200 + 31 * beat);
        if (content == ONE_COLUMN && beat % 8 >= 4) return '0;
        return {4{imaginary, real_part}};
    endfunction

    task automatic send_packet(input int content, input int subcarrier, input int beats, input logic set_last);
        int waited;

        for (int beat = 0; beat < beats; beat++) begin
            snap_tdata = beat_data(content, subcarrier, beat);
            snap_tuser = {set_last, 4'(subcarrier)};
            snap_tlast = beat == beats - 1;
            snap_tvalid = 1'b1;
            waited = 0;
            do begin
                tick();
                waited++;
                if (waited > BEAT_LIMIT) begin
                    fail($sformatf("snapshot beat not taken in %0d cycles", BEAT_LIMIT));
                    finish_run();
                    return;
                end
            end while (!snap_taken);
        end
        snap_tvalid = 1'b0;
    endtask

    // Subcarriers 16 - good to 15 get a well-formed packet and the others
    // none. A set with no good packet closes on a one-beat packet.
    task automatic send_set(input int content, input int good);
        if (content == LONG) begin
            for (int subcarrier = 0; subcarrier < 16; subcarrier++) begin
                send_packet(ENERGY, subcarrier, 17, subcarrier == 15);
            end
            expected[2] += 16;
            return;
        end

        if (good == 0) send_packet(ENERGY, 15, 1, 1'b1);
        for (int subcarrier = 16 - good; subcarrier < 16; subcarrier++) begin
            send_packet(content, subcarrier, 16, subcarrier == 15);
        end
        expected[content == ONE_COLUMN ? 3 : 1] += good;
        expected[2] += 16 - good;
    endtask

    // Full sets of the counted kind, then sets that bring it to 65,535 and 65,536
    task automatic sets_run(input int counter);
        int content = counter == 3 ? ONE_COLUMN : ENERGY;

        for (int number = 0; number < WRAP / 16 - 1; number++) begin
            if (counter != 2) send_set(content, 16);
            else send_set(number % 2 == 0 ? ENERGY : LONG, 0);
        end
        send_set(content, counter == 2 ? 1 : 15);
        repeat (DRAIN_CYCLES) tick();
        check_counters($sformatf("counter %0d one subcarrier short of the wrap", counter));

        send_set(content, counter == 2 ? 15 : 1);
        repeat (DRAIN_CYCLES) tick();
        check_counters($sformatf("counter %0d at the wrap", counter));

        send_set(content, counter == 2 ? 0 : 16);
        repeat (DRAIN_CYCLES) tick();
        check_counters($sformatf("counter %0d past the wrap", counter));
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    task automatic finish_run();
        if (rpt_words.size() > 0) fail($sformatf("%0d report words of a packet left unfinished", rpt_words.size()));
        if (answer_header.size() > 0) fail($sformatf("%0d commands left unanswered", answer_header.size()));
        $display("run %s: %0d cycles", test, cycle);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL with %0d errors", errors);
        $finish;
    endtask

    initial begin
        real period_ns;

        if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
        void'($value$plusargs("test=%s", test));
        $display("run counter_wrap, test %s", test);

        // Outputs are judged only once reset has acted
        repeat (RESET_CYCLES) tick();
        watching = 1'b1;
        rst_n = 1'b1;
        repeat (RESET_CYCLES) tick();

        case (test)
            "records": records_run();
            "updated": sets_run(1);
            "invalid": sets_run(2);
            "zero":    sets_run(3);
            "rejects": rejects_run();
            default:   fail($sformatf("no test named '%s'", test));
        endcase

        repeat (20) tick();
        finish_run();
    end

endmodule
