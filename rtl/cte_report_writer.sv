// ---------------------------------------------------------------------------
// cte_report_writer.sv   Report queue packet writer and space accounting
// ---------------------------------------------------------------------------

module cte_report_writer (
    input  logic        clk,
    input  logic        reset_logic,
    input  logic        scan_en,

    // Leaf reports
    input  logic        report_valid,
    input  logic [3:0]  report_leaf,
    input  logic [31:0] report_phase,
    input  logic [31:0] report_timing,
    input  logic [31:0] report_error,
    input  logic [31:0] report_signal,
    output logic        report_drop,

    // Acknowledgments
    output logic        ack_accept,
    input  logic        ack_load,
    input  logic [7:0]  ack_tag,
    input  logic [7:0]  ack_opcode,
    input  logic [1:0]  ack_error,
    input  logic        ack_read_state,
    input  logic        ack_read_status,
    input  logic [31:0] ack_status_value,
    input  logic [7:0]  ack_state_address,

    // Filter-state reads
    output logic        state_read_request,
    output logic [7:0]  state_read_address,
    input  logic        state_read_ack,
    input  logic [63:0] state_read_data,

    // Queue write port
    output logic        write_request,
    output logic        write_priority,
    output logic [6:0]  write_address,
    output logic [63:0] write_data,
    input  logic        write_grant,
    input  logic        read_issue
);

    // =======================================================================
    // Packet types
    // =======================================================================

    localparam logic [7:0] TYPE_ACK       = 8'hA0;
    localparam logic [7:0] TYPE_NACK      = 8'hA1;
    localparam logic [7:0] TYPE_READ_ACK  = 8'hA2;
    localparam logic [7:0] TYPE_LEAF      = 8'hB0;

    localparam logic [7:0] QUEUE_WORDS    = 8'd128;
    localparam logic [7:0] REPORT_WORDS   = 8'd3;
    localparam logic [7:0] ACK_RESERVE    = 8'd2;
    localparam logic [7:0] COMMAND_WORDS  = ACK_RESERVE + REPORT_WORDS + REPORT_WORDS;

    logic [7:0]        allocated;
    logic [7:0]        allocation;
    logic [6:0][7:0]   allocation_candidate;
    logic [2:0]        allocation_step;
    logic              report_fits;
    logic              report_accept;
    logic              ack_fits;
    logic [1:0]        ack_words;

    logic              staging_busy;
    logic              staging_clk;
    logic [131:0]      head_report;
    logic [1:0]        report_word;
    logic              report_pop;

    logic              ack_valid;
    logic [7:0]        ack_type;
    logic [63:0]       ack_header;
    logic [57:0]       ack_header_low;
    logic              ack_two_words;
    logic              ack_data_ready;
    logic [63:0]       ack_data;
    logic              ack_done;
    logic              ack_second;

    logic              write_report;
    logic              write_ack;
    logic [6:0]        write_pointer;

    // =======================================================================
    // Space accounting
    // =======================================================================

    // Words count from their allocation until the drain reads them, so staged
    // reports and unwritten acknowledgments are included. A report must leave
    // the words of a command free, or a slow sink could hold every command,
    // even the SET_REPORT that stops the reports. The staging entry needs no
    // check (review C5): it is written out within 5 cycles, and reports come
    // at least 5 cycles apart.
    assign report_fits = allocated <= QUEUE_WORDS - COMMAND_WORDS - REPORT_WORDS;
    assign report_accept = report_valid & report_fits;
    assign report_drop = report_valid & ~report_accept;

    // An acknowledgment needs its own two words and three for a report in the
    // same cycle, and three more are kept as margin. The check uses registers
    // only, so report_valid does not reach the command path.
    assign ack_fits = allocated <= QUEUE_WORDS - COMMAND_WORDS;
    assign ack_accept = ~ack_valid & ack_fits;

    assign ack_words = (ack_read_state | ack_read_status) ? 2'd2 : 2'd1;

    // Every possible next count is summed from the register in parallel, and
    // the late grant and report decisions only select one of them.
    always_comb begin
        for (int k = 0; k < 7; k++) begin
            allocation_candidate[k] = allocated + 8'(k) - 8'd1;
        end
    end

    always_comb begin
        allocation_step = {2'b00, ~read_issue};
        if (ack_load) begin
            allocation_step = allocation_step + 3'(ack_words);
        end
        if (report_accept) begin
            allocation_step = allocation_step + 3'(REPORT_WORDS);
        end
    end

    assign allocation = allocation_candidate[allocation_step];

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            allocated <= '0;
        end
        else begin
            allocated <= allocation;
        end
    end

    // =======================================================================
    // Leaf report staging
    // =======================================================================

    // One entry (review C5). A staged report is written within 5 cycles, 3
    // words behind at most the second word of an acknowledgment, and the
    // filter unit sends reports at least 5 cycles apart, so the next report
    // comes at the earliest in the cycle that writes the last word. The
    // entry then loads at the edge that ends that word.
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            staging_busy <= 1'b0;
        end
        else if (report_accept) begin
            staging_busy <= 1'b1;
        end
        else if (report_pop) begin
            staging_busy <= 1'b0;
        end
    end

    // {leaf, signal, error, timing, phase}
    cte_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (report_accept),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        head_report <= {report_leaf, report_signal, report_error, report_timing, report_phase};
    end

    // =======================================================================
    // Acknowledgment slot
    // =======================================================================

    always_comb begin
        if (ack_error != 2'd0) begin
            ack_type = TYPE_NACK;
        end
        else if (ack_read_state || ack_read_status) begin
            ack_type = TYPE_READ_ACK;
        end
        else begin
            ack_type = TYPE_ACK;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            ack_valid <= 1'b0;
        end
        else if (ack_load) begin
            ack_valid <= 1'b1;
        end
        else if (ack_done) begin
            ack_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (ack_load) begin
            ack_header_low <= {ack_type[1:0], ack_tag, ack_opcode, 6'd0, ack_error, 32'd0};
            ack_two_words <= ack_read_state | ack_read_status;
        end
    end

    // The three acknowledgment types share the top six bits of the type byte.
    // They stay out of the register, because synthesis would turn flops that
    // only ever load a one into a constant that the RTL does not have.
    assign ack_header = {TYPE_ACK[7:2], ack_header_low};

    // READ_STATE holds its acknowledgment until the filter unit answers
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            ack_data_ready     <= 1'b0;
            state_read_request <= 1'b0;
        end
        else if (ack_load) begin
            ack_data_ready     <= ~ack_read_state;
            state_read_request <= ack_read_state;
        end
        else if (state_read_request && state_read_ack) begin
            ack_data_ready     <= 1'b1;
            state_read_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (ack_load) begin
            state_read_address <= ack_state_address;
        end
    end

    always_ff @(posedge clk) begin
        if (ack_load) begin
            ack_data <= {32'd0, ack_status_value};
        end
        else if (state_read_request && state_read_ack) begin
            ack_data <= state_read_data;
        end
    end

    // =======================================================================
    // Packet writer
    // =======================================================================

    // The words of one packet are written back to back, because the drain
    // finds packet boundaries from the type byte of each header word.
    always_comb begin
        write_report = 1'b0;
        write_ack    = 1'b0;
        if (report_word != 2'd0) begin
            write_report = 1'b1;
        end
        else if (ack_second) begin
            write_ack = 1'b1;
        end
        else if (staging_busy) begin
            write_report = 1'b1;
        end
        else if (ack_valid && ack_data_ready) begin
            write_ack = 1'b1;
        end
    end

    assign write_request = write_report | write_ack;
    assign write_priority = write_report;
    assign write_address = write_pointer;

    always_comb begin
        case (report_word)
            2'd0:    write_data = {TYPE_LEAF, 52'd0, head_report[131:128]};
            2'd1:    write_data = head_report[63:0];
            default: write_data = head_report[127:64];
        endcase
        if (write_ack) begin
            write_data = ack_second ? ack_data : ack_header;
        end
    end

    assign report_pop = write_grant & write_report & (report_word == 2'd2);
    assign ack_done = write_grant & write_ack & (ack_second | ~ack_two_words);

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            report_word <= '0;
        end
        else if (write_grant && write_report) begin
            report_word <= (report_word == 2'd2) ? 2'd0 : report_word + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            ack_second <= 1'b0;
        end
        else if (write_grant && write_ack) begin
            ack_second <= ~ack_second & ack_two_words;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            write_pointer <= '0;
        end
        else if (write_grant) begin
            write_pointer <= write_pointer + 7'd1;
        end
    end

endmodule
