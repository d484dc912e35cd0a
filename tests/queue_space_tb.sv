// ---------------------------------------------------------------------------
// queue_space_tb.sv   Report queue space with rpt_tready held low
// ---------------------------------------------------------------------------
//
// Checks at the ports how much a stopped sink lets into the 128-word report
// queue. A leaf report is admitted with at least 11 words free, that is with
// at most 117 taken, and a command executes with at least 8 free, at most 120
// taken. Words stay taken until the drain reads them, and the drain reads 5
// words ahead of the sink: 4 in reads in flight and its flop buffer, and 1 in
// the rpt_ output register. With rpt_tready low from an empty queue:
//
//   reports   Report n finds 3 (n - 1) - 5 words taken, so reports 1 to 41
//             are admitted (41 finds 115) and the rest are dropped (42 finds
//             118). Two READ_STATUS then execute (on 118 and 120 taken) and
//             a third waits (122). Behind two one-word acknowledgments,
//             report 41 finds 117 and is admitted and report 42 finds 120;
//             a READ_STATUS executes on 120 and the next waits on 122.
//   commands  125 one-word SET_REPORT leave 120 words taken: a READ_STATUS
//             executes and the next one waits on 122. 126 leave 121, on
//             which a READ_STATUS waits.
//
// Records flow while the queue fills, so counter 0 dates each READ_STATUS: it
// returns the records taken at the edge at which it executed. A waiting
// READ_STATUS executes only after rpt_tready rises, STALL_CYCLES later.

module queue_space_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [7:0] SET_MAP       = 8'h01;
    localparam logic [7:0] SET_REPORT    = 8'h05;
    localparam logic [7:0] READ_STATUS   = 8'h07;

    localparam logic [7:0] ACK           = 8'hA0;
    localparam logic [7:0] NACK          = 8'hA1;
    localparam logic [7:0] READ_ACK      = 8'hA2;
    localparam logic [7:0] LEAF_REPORT   = 8'hB0;

    // Figures derived above from the specification's queue accounting
    localparam int         KEPT_REPORTS  = 41;
    localparam int         FILL_COMMANDS = 125;

    localparam int         WINDOW_ROUNDS = 32;
    localparam int         CLOSES        = 64;
    localparam int         RESET_CYCLES  = 8;
    localparam int         WORD_LIMIT    = 2000;
    localparam int         SETTLE_CYCLES = 300;
    localparam int         QUIET_CYCLES  = 100;
    localparam int         STALL_CYCLES  = 200;
    localparam int         EARLY_CYCLES  = 50;
    localparam int         ERROR_LIMIT   = 20;
    localparam int         CYCLE_LIMIT   = 20000;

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

    logic         cmd_taken = 1'b0;
    logic         watching = 1'b0;
    logic [64:0]  rpt_words[$];
    int           quiet = 0;

    // Leaf reports delivered before the first READ_STATUS answer of a fill,
    // and in all
    int           reports_ahead = 0;
    int           reports = 0;
    logic         answered = 1'b0;

    // Answers in command order, each with the counter value it must carry
    logic [7:0]   next_tag = 8'h00;
    logic [63:0]  answer_header[$];
    string        answer_name[$];
    longint       answer_low[$];
    longint       answer_high[$];
    int           answers = 0;

    // Records: a background stream while records_on is high
    logic         records_on = 1'b0;
    longint       records = 0;
    longint       closes = 0;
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
    // at the falling edge, so no check depends on the order of events at an
    // edge.
    task automatic tick();
        #(half_period);
        cmd_taken = cmd_tvalid & cmd_tready;
        if (rec_tvalid) begin
            if (rec_tready) take_record();
            else fail("record not taken with rec_tvalid high");
        end
        quiet = rpt_tvalid ? 0 : quiet + 1;
        if (watching && rpt_tvalid && rpt_tready) take_word({rpt_tlast, rpt_tdata});
        cycle++;
        if (cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
            finish_run();
        end
        clk = 1'b1;
        #(half_period);
        clk = 1'b0;
        drive_record();
    endtask

    // =======================================================================
    // Records
    // =======================================================================

    // Leaf l owns subcarrier l alone, so each of its records is a round, and
    // with 16 leaves at w = 5 a window closes every 32 records
    function automatic void drive_record();
        rec_tvalid = records_on;
        rec_tdata = {32'h0008_0000, 32'h0000_2000, 32'(-64 - next_subcarrier), 32'(256 + next_subcarrier)};
        rec_tuser = 4'(next_subcarrier);
    endfunction

    function automatic void take_record();
        records++;
        if (leaves_on) begin
            window_records[next_subcarrier]++;
            if (window_records[next_subcarrier] == WINDOW_ROUNDS) begin
                window_records[next_subcarrier] = 0;
                closes++;
            end
        end
        if (next_subcarrier == 15 && map_waiting) begin
            map_waiting = 1'b0;
            leaves_on = 1'b1;
        end
        next_subcarrier = (next_subcarrier + 1) % 16;
    endfunction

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
        if (rpt_words[0][63:56] == LEAF_REPORT) begin
            reports++;
            if (!answered) reports_ahead++;
        end
        else begin
            if (rpt_words[0][63:56] == READ_ACK) answered = 1'b1;
            take_answer(rpt_words[0][63:0], rpt_words[length - 1][63:0]);
        end
        rpt_words.delete();
    endfunction

    function automatic void take_answer(input logic [63:0] header, input logic [63:0] value);
        logic [63:0] expected_header;
        string       name;
        longint      low;
        longint      high;

        if (answer_header.size() == 0) begin
            fail($sformatf("answer %h that no command asked for", header));
            return;
        end
        expected_header = answer_header.pop_front();
        name = answer_name.pop_front();
        low = answer_low.pop_front();
        high = answer_high.pop_front();
        answers++;
        if (header != expected_header) fail($sformatf("answer %h, expected %h", header, expected_header));
        if (name == "") return;

        $display("%s reads %0d, expected %0d to %0d", name, value, low, high);
        if (value < 64'(low) || value > 64'(high)) begin
            fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
        end
    endfunction

    task automatic drain_reports();
        int waited = 0;

        rpt_tready = 1'b1;
        while (quiet < QUIET_CYCLES || answer_header.size() > 0) begin
            tick();
            waited++;
            if (waited > WORD_LIMIT) begin
                fail($sformatf("%0d answers missing after %0d cycles", answer_header.size(), waited));
                finish_run();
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
                end
            end while (!cmd_taken);
        end
        cmd_tvalid = 1'b0;
        cmd_tlast = 1'b0;
    endtask

    task automatic configure(input logic [7:0] opcode, input logic [47:0] operand, input logic [63:0] word, input int length);
        answer_header.push_back({ACK, next_tag, opcode, 40'b0});
        answer_name.push_back("");
        answer_low.push_back(0);
        answer_high.push_back(0);
        send_command({opcode, next_tag, operand}, word, length);
        next_tag++;
    endtask

    // A READ_STATUS whose value must lie in [low, high]
    task automatic read_status(input int index, input string name, input longint low, input longint high);
        answer_header.push_back({READ_ACK, next_tag, READ_STATUS, 40'b0});
        answer_name.push_back(name);
        answer_low.push_back(low);
        answer_high.push_back(high);
        send_command({READ_STATUS, next_tag, 44'b0, 4'(index)}, 64'b0, 1);
        next_tag++;
    endtask

    // The last queued answer must carry a value in [low, high]
    function automatic void expect_last(input longint low, input longint high);
        answer_low[answer_low.size() - 1] = low;
        answer_high[answer_high.size() - 1] = high;
    endfunction

    // =======================================================================
    // Runs
    // =======================================================================

    // READ_STATUS of counter 0 while records flow and rpt_tready is low:
    // all but the last must execute within EARLY_CYCLES of being sent, the
    // last only after the sink takes words, STALL_CYCLES later
    task automatic dated_reads(input string names[$]);
        longint sent;
        longint released;

        foreach (names[number]) begin
            sent = records;
            read_status(0, names[number], sent, sent + EARLY_CYCLES);
        end
        repeat (STALL_CYCLES) tick();
        released = records;
        expect_last(released, released + QUIET_CYCLES);
        $display("%0d records taken when rpt_tready rises", released);
        rpt_tready = 1'b1;
        repeat (QUIET_CYCLES) tick();
        records_on = 1'b0;
        repeat (SETTLE_CYCLES) tick();
        drain_reports();
    endtask

    // Leaf reports fill the queue behind the given number of one-word
    // acknowledgments, then READ_STATUS are dated on the full queue
    task automatic fill_reports(input int acks, input string names[$]);
        longint target = closes + CLOSES;

        rpt_tready = 1'b0;
        answered = 1'b0;
        reports_ahead = 0;
        repeat (acks) configure(SET_REPORT, 48'hFFFF, 64'b0, 1);
        records_on = 1'b1;
        while (closes < target) tick();
        $display("%0d windows closed with rpt_tready low behind %0d acknowledgments", closes, acks);
        dated_reads(names);
        $display("%0d reports ahead of the first READ_STATUS answer", reports_ahead);
        if (reports_ahead != KEPT_REPORTS) begin
            fail($sformatf("%0d reports kept behind %0d acknowledgments, expected %0d", reports_ahead, acks, KEPT_REPORTS));
        end
    endtask

    // Leaf reports fill the queue and the rest are dropped, first from an
    // empty queue and then behind two acknowledgments
    task automatic reports_run();
        configure(SET_MAP, 48'hFFFF, 64'hFEDC_BA98_7654_3210, 2);
        configure(SET_REPORT, 48'hFFFF, 64'b0, 1);
        drain_reports();
        reports = 0;
        map_waiting = 1'b1;

        // Report 42 finds 118 words taken; two READ_STATUS then execute on
        // 118 and 120 taken, and a third waits on 122
        fill_reports(0, '{"READ_STATUS 1 at 118 words taken", "READ_STATUS 2 at 120 words taken",
                          "READ_STATUS 3 at 122 words taken"});

        // Report 41 finds 117 words taken and report 42 finds 120; a
        // READ_STATUS executes on 120 taken and the next waits on 122
        fill_reports(2, '{"READ_STATUS at 120 words taken", "READ_STATUS at 122 words taken"});

        // Every close not reported was dropped and counted
        $display("%0d reports in all for %0d closes", reports, closes);
        read_status(4, "counter 4 (reports dropped)", closes - reports, closes - reports);
        read_status(6, "counter 6 (corrections)", closes, closes);
        drain_reports();
    endtask

    // One-word acknowledgments fill the queue. On 120 words taken a
    // READ_STATUS executes and the next waits on 122; on 121 taken a
    // READ_STATUS waits.
    task automatic commands_run();
        for (int fill = FILL_COMMANDS; fill <= FILL_COMMANDS + 1; fill++) begin
            rpt_tready = 1'b0;
            records_on = 1'b1;
            repeat (fill) configure(SET_REPORT, 48'h0, 64'b0, 1);
            if (fill == FILL_COMMANDS) begin
                dated_reads('{"READ_STATUS at 120 words taken", "READ_STATUS at 122 words taken"});
            end
            else begin
                dated_reads('{"READ_STATUS at 121 words taken"});
            end
        end
        if (answers != 2 * FILL_COMMANDS + 4) fail($sformatf("%0d answers for %0d commands", answers, 2 * FILL_COMMANDS + 4));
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
        $display("run queue_space, test %s", test);

        // Outputs are judged only once reset has acted
        repeat (RESET_CYCLES) tick();
        watching = 1'b1;
        rst_n = 1'b1;
        repeat (RESET_CYCLES) tick();

        case (test)
            "reports":  reports_run();
            "commands": commands_run();
            default:    fail($sformatf("no test named '%s'", test));
        endcase

        repeat (20) tick();
        finish_run();
    end

endmodule
