// ---------------------------------------------------------------------------
// counter_wrap_tb.sv   Status counter 1 past its lower half
// ---------------------------------------------------------------------------

module counter_wrap_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [7:0] READ_STATUS   = 8'h07;
    localparam logic [7:0] READ_ACK      = 8'hA2;

    localparam int         RESET_CYCLES  = 8;
    localparam int         BEAT_LIMIT    = 2000;
    localparam int         ANSWER_LIMIT  = 200;
    localparam int         ERROR_LIMIT   = 20;

    // Two sets can be waiting for the datapath at 512 cycles each
    localparam int         DRAIN_CYCLES  = 2 * 512 + 400;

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
    // Clock and handshakes
    // =======================================================================

    realtime      half_period = 0.444ns;
    int           cycle = 0;
    int           errors = 0;
    logic         snap_taken = 1'b0;
    logic         cmd_taken = 1'b0;
    logic [64:0]  rpt_words[$];

    function automatic void fail(input string text);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        if (errors == ERROR_LIMIT) begin
            $display("BENCH FAIL stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // Handshakes are sampled before the rising edge, and inputs change only
    // between edges, so no check depends on the order of events at an edge.
    task automatic tick();
        #(half_period);
        snap_taken = snap_tvalid & snap_tready;
        cmd_taken = cmd_tvalid & cmd_tready;
        if (rpt_tvalid && rpt_tready) rpt_words.push_back({rpt_tlast, rpt_tdata});
        if (rpt_words.size() > 2) fail($sformatf("report word %h that no command asked for", rpt_tdata));
        if (corr_valid) fail($sformatf("correction for leaf %0d with no leaf enabled", corr_leaf));
        cycle++;
        clk = 1'b1;
        #(half_period);
        clk = 1'b0;
    endtask

    // =======================================================================
    // Snapshot sets
    // =======================================================================

    // Every tap of every filter is nonzero, so both columns carry energy
    // and each well-formed packet updates its subcarrier
    function automatic logic [127:0] beat_data(input int subcarrier, input int beat);
        logic signed [15:0] real_part;
        logic signed [15:0] imaginary;

        real_part = 16'(3000 + 97 * subcarrier + 13 * beat);
        imaginary = 16'(-1200 + 31 * beat);
        return {4{imaginary, real_part}};
    endfunction

    task automatic send_set();
        int waited;

        for (int subcarrier = 0; subcarrier < 16; subcarrier++) begin
            for (int beat = 0; beat < 16; beat++) begin
                snap_tdata = beat_data(subcarrier, beat);
                snap_tuser = {subcarrier == 15, 4'(subcarrier)};
                snap_tlast = beat == 15;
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
        end
        snap_tvalid = 1'b0;
    endtask

    // =======================================================================
    // Status reads
    // =======================================================================

    task automatic read_status(input int index, input logic [7:0] tag, output logic [63:0] value);
        logic [63:0] header;
        int          waited;

        cmd_tdata = {READ_STATUS, tag, 44'b0, 4'(index)};
        cmd_tlast = 1'b1;
        cmd_tvalid = 1'b1;
        waited = 0;
        do begin
            tick();
            waited++;
        end while (!cmd_taken && waited < ANSWER_LIMIT);
        cmd_tvalid = 1'b0;

        while (rpt_words.size() < 2 && waited < ANSWER_LIMIT) begin
            tick();
            waited++;
        end
        if (rpt_words.size() < 2) begin
            fail($sformatf("no answer to READ_STATUS %0d in %0d cycles", index, ANSWER_LIMIT));
            finish_run();
            return;
        end

        header = rpt_words[0][63:0];
        if (header != {READ_ACK, tag, READ_STATUS, 40'b0} || rpt_words[0][64]) begin
            fail($sformatf("READ_STATUS %0d acknowledged with %h last %b", index, header, rpt_words[0][64]));
        end
        if (!rpt_words[1][64]) fail($sformatf("no rpt_tlast on the counter word of READ_STATUS %0d", index));
        value = rpt_words[1][63:0];
        rpt_words.delete();
    endtask

    task automatic expect_counter(input int index, input logic [63:0] expected);
        logic [63:0] value;

        read_status(index, 8'(8'h40 + 16 * index + cycle % 16), value);
        $display("counter %0d reads %0d (0x%h), expected %0d", index, value, value, expected);
        if (value != expected) fail($sformatf("counter %0d reads 0x%h, expected 0x%h", index, value, expected));
    endtask

    task automatic finish_run();
        if (rpt_words.size() > 0) fail($sformatf("%0d report words that no command asked for", rpt_words.size()));
        $display("run counter_wrap: %0d cycles", cycle);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL with %0d errors", errors);
        $finish;
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        real period_ns;
        int  sets;

        if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
        sets = 4097;
        void'($value$plusargs("sets=%d", sets));
        $display("run counter_wrap, %0d snapshot sets", sets);

        repeat (RESET_CYCLES) tick();
        rst_n = 1'b1;
        repeat (RESET_CYCLES) tick();

        // Counter 1 short of 65,536, its lower half not yet wrapped
        for (int number = 2; number < sets; number++) begin
            send_set();
        end
        repeat (DRAIN_CYCLES) tick();
        expect_counter(1, 64'(16 * (sets - 2)));

        // Two more sets carry it into the upper half
        send_set();
        send_set();
        repeat (DRAIN_CYCLES) tick();
        expect_counter(1, 64'(16 * sets));
        expect_counter(2, 0);
        expect_counter(3, 0);
        expect_counter(0, 0);

        repeat (20) tick();
        finish_run();
    end

endmodule
