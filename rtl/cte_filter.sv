// ---------------------------------------------------------------------------
// cte_filter.sv   Filter state, leaf queue and corrections
// ---------------------------------------------------------------------------

module cte_filter (
    input  logic         clk,
    input  logic         reset_logic,
    input  logic         reset_handshake,
    input  logic         scan_en,

    input  logic         claim_valid,
    input  logic [3:0]   claim_leaf,
    input  logic         close_valid,
    input  logic [3:0]   close_leaf,
    input  logic [31:0]  close_phase,
    input  logic [31:0]  close_timing,
    input  logic [31:0]  close_error,
    input  logic [31:0]  close_signal,
    input  logic [3:0]   close_shift,
    input  logic [15:0]  close_gain_freq,
    input  logic [15:0]  close_gain_clock,
    input  logic         close_report,

    input  logic         sc_valid,
    input  logic [3:0]   sc_index,
    input  logic         sc_update,
    input  logic [31:0]  sc_dgd,
    input  logic [31:0]  sc_rd,
    input  logic [31:0]  sc_snr,
    input  logic [31:0]  sc_energy,
    output logic         sc_ready,

    input  logic [63:0]  cfg_map_leaf,
    input  logic [63:0]  cfg_leaf_shift,

    input  logic         state_read_request,
    input  logic [7:0]   state_read_address,
    output logic         state_read_ack,
    output logic [63:0]  state_read_data,

    output logic         report_valid,
    output logic [3:0]   report_leaf,
    output logic [31:0]  report_phase,
    output logic [31:0]  report_timing,
    output logic [31:0]  report_error,
    output logic [31:0]  report_signal,

    output logic         corr_valid,
    output logic [3:0]   corr_leaf,
    output logic [31:0]  corr_freq,
    output logic [31:0]  corr_clock,

    output logic         clear_done,
    output logic         count_updated,
    output logic         count_correction
);

    localparam int WRITE_DEPTH = 4;

    // -----------------------------------------------------------------------
    // Signals shared between sections
    // -----------------------------------------------------------------------

    logic         claim_take;
    logic         fast_idle;
    logic [2:0]   fast_read;
    logic         fast_update;
    logic [3:0]   fast_leaf;

    logic         queue_push;
    logic         queue_retire;
    logic [3:0]   issue_leaf;
    logic [3:0]   retire_leaf;
    logic [15:0]  retire_gain_freq;
    logic [15:0]  retire_gain_clock;
    logic         retire_report;

    logic         update_valid;
    logic [7:0]   update_address;
    logic [31:0]  update_input;
    logic [31:0]  update_result;
    logic         leaf_done;
    logic         leaf_complete;

    logic [31:0]  result_phase;
    logic [31:0]  result_timing;
    logic [31:0]  result_error;
    logic [31:0]  result_signal;
    logic         mult_go;

    // -----------------------------------------------------------------------
    // State clear after reset
    // -----------------------------------------------------------------------

    logic [8:0]   clear_count;
    logic         take_clear;

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            clear_count <= 9'd0;
            clear_done  <= 1'b0;
        end
        else begin
            if (take_clear) begin
                clear_count <= clear_count + 9'd1;
            end
            if (clear_count[8]) begin
                clear_done <= 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Leaf closes in the unit and port claim
    // -----------------------------------------------------------------------

    logic [4:0]   closes_active;
    logic [4:0]   closes_next;
    logic         close_drop;

    // A claim is taken only when no earlier close is still in the unit, so
    // corrections leave in close order and the claim never meets a pending
    // update of the same leaf.
    assign claim_take = claim_valid & fast_idle;

    always_comb begin
        closes_next = closes_active + 5'(claim_valid) - 5'(leaf_complete) - 5'(close_drop);
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            closes_active <= 5'd0;
            fast_idle     <= 1'b0;
            fast_read     <= 3'd0;
            fast_update   <= 1'b0;
        end
        else begin
            closes_active <= closes_next;
            fast_idle     <= clear_done & (closes_next == 5'd0);
            fast_read     <= {fast_read[1:0], claim_take};
            fast_update   <= fast_read[2];
        end
    end

    always_ff @(posedge clk) begin
        if (fast_read[2]) begin
            fast_leaf <= close_leaf;
        end
    end

    // -----------------------------------------------------------------------
    // Leaf queue
    // -----------------------------------------------------------------------

    logic [168:0] queue_entry [16];
    logic [168:0] close_entry;
    logic [168:0] retire_entry;
    logic [3:0]   current_leaf;
    logic [3:0]   following_leaf;
    logic [3:0]   following_index;
    logic [3:0]   queue_tail;
    logic [3:0]   queue_issue;
    logic [3:0]   queue_oldest;
    logic [4:0]   queue_count;
    logic [4:0]   issue_count;
    logic         issue_last;
    logic         leaf_ready;
    logic [1:0]   leaf_word;
    logic         take_leaf;

    // A full queue drops the close, because the leaf path never stalls
    assign queue_retire = leaf_complete;
    assign queue_push   = close_valid & ((queue_count != 5'd16) | queue_retire);
    assign close_drop   = close_valid & ~queue_push;

    // Entries, one gated group each
    assign close_entry = {close_report, close_gain_clock, close_gain_freq, close_shift, close_leaf,
                          close_signal, close_error, close_timing, close_phase};

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        logic         entry_clk;
        logic [168:0] entry_data;

        cte_clock_gate u_gate (
            .clk         (clk),
            .enable      ((queue_push & (queue_tail == 4'(entry))) | reset_logic),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= close_entry;
        end

        assign queue_entry[entry] = entry_data;
    end

    // Entries are issued from queue_issue and retired from queue_oldest
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            queue_tail   <= 4'd0;
            queue_issue  <= 4'd0;
            queue_oldest <= 4'd0;
            queue_count  <= 5'd0;
            issue_count  <= 5'd0;
        end
        else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (take_leaf & issue_last) begin
                queue_issue <= queue_issue + 4'd1;
            end
            if (queue_retire) begin
                queue_oldest <= queue_oldest + 4'd1;
            end
            queue_count <= queue_count + 5'(queue_push) - 5'(queue_retire);
            issue_count <= issue_count + 5'(queue_push) - 5'(take_leaf & issue_last);
        end
    end

    always_comb begin
        retire_entry      = queue_entry[queue_oldest];
        retire_leaf       = retire_entry[131:128];
        retire_gain_freq  = retire_entry[151:136];
        retire_gain_clock = retire_entry[167:152];
        retire_report     = retire_entry[168];
    end

    // Leaf of the entry issued next, registered so the port scheduler does
    // not wait for the queue read. Both candidates are read ahead, and an
    // entry written at this edge is taken from the close inputs.
    always_comb begin
        following_index = queue_issue + 4'd1;
        current_leaf    = queue_entry[queue_issue][131:128];
        following_leaf  = queue_entry[following_index][131:128];
    end

    always_ff @(posedge clk) begin
        if (take_leaf & issue_last) begin
            issue_leaf <= (following_index == queue_tail) ? close_leaf : following_leaf;
        end
        else begin
            issue_leaf <= (queue_issue == queue_tail) ? close_leaf : current_leaf;
        end
    end

    // Words of an entry: all four, or error and signal after a claim. A
    // claimed close always enters an empty queue, so its entry is the one
    // issued next.
    assign issue_last = leaf_word == 2'd3;
    assign leaf_ready = issue_count != 5'd0;

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            leaf_word <= 2'd0;
        end
        else if (queue_push & fast_read[2]) begin
            leaf_word <= 2'd2;
        end
        else if (take_leaf) begin
            leaf_word <= leaf_word + 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Subcarrier result holding register
    // -----------------------------------------------------------------------

    logic         subcarrier_valid;
    logic [3:0]   subcarrier_index;
    logic [3:0]   subcarrier_shift;
    logic [31:0]  subcarrier_value [4];
    logic [1:0]   subcarrier_word;
    logic         subcarrier_accept;
    logic [3:0]   subcarrier_leaf;
    logic         take_subcarrier;

    assign sc_ready          = clear_done & ~subcarrier_valid;
    assign subcarrier_accept = sc_valid & sc_ready;
    assign subcarrier_leaf   = cfg_map_leaf[sc_index * 4 +: 4];

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            subcarrier_valid <= 1'b0;
            count_updated    <= 1'b0;
        end
        else begin
            if (subcarrier_accept & sc_update) begin
                subcarrier_valid <= 1'b1;
            end
            else if (take_subcarrier & (subcarrier_word == 2'd3)) begin
                subcarrier_valid <= 1'b0;
            end
            count_updated <= subcarrier_accept & sc_update;
        end
    end

    always_ff @(posedge clk) begin
        if (subcarrier_accept) begin
            subcarrier_index    <= sc_index;
            subcarrier_shift    <= cfg_leaf_shift[subcarrier_leaf * 4 +: 4];
            subcarrier_value[0] <= sc_dgd;
            subcarrier_value[1] <= sc_rd;
            subcarrier_value[2] <= sc_snr;
            subcarrier_value[3] <= sc_energy;
            subcarrier_word     <= 2'd0;
        end
        else if (take_subcarrier) begin
            subcarrier_word <= subcarrier_word + 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Port scheduler
    // -----------------------------------------------------------------------

    logic         request_valid;
    logic         request_write;
    logic         request_state;
    logic         request_update;
    logic [7:0]   request_address;
    logic [63:0]  request_data;
    logic [31:0]  request_value;
    logic [3:0]   request_shift;
    logic [3:0]   request_entry;
    logic [1:0]   request_word;
    logic [3:0]   pick_entry;
    logic [1:0]   pick_word;
    logic [63:0]  request_pick [2];
    logic [15:0]  request_shift_pick;
    logic [1:0]   request_queue_read;

    logic         replay_valid;
    logic         replay_write;
    logic         replay_state;
    logic         replay_update;
    logic [7:0]   replay_address;
    logic [63:0]  replay_data;
    logic [31:0]  replay_value;
    logic [3:0]   replay_shift;
    logic [3:0]   replay_entry;
    logic [1:0]   replay_word;

    logic         next_valid;
    logic         next_write;
    logic         next_state;
    logic         next_update;
    logic [7:0]   next_address;
    logic [63:0]  next_data;
    logic [31:0]  next_value;
    logic [3:0]   next_shift;

    logic         take_replay;
    logic         take_fast_phase;
    logic         take_fast_timing;
    logic         take_write;
    logic         take_state;

    logic         fast_write_phase;
    logic         fast_write_timing;
    logic [31:0]  fast_phase_input;
    logic [31:0]  fast_timing_input;
    logic         state_read_busy;
    logic         last_leaf;

    logic [71:0]  write_entry [WRITE_DEPTH];
    logic [2:0]   write_count;
    logic [2:0]   update_count;
    logic [2:0]   update_count_next;
    logic         update_room;
    logic         pick_leaf;

    // Every update read needs a write buffer slot when it finishes, so reads
    // are counted from issue until their write leaves the buffer. With at
    // most four updates in flight and writes ahead of reads, a read of a word
    // never passes an earlier update's write of it, even when the next leaf
    // entry starts before the previous one has finished.
    always_comb begin
        update_count_next = update_count + 3'(take_leaf | take_subcarrier) - 3'(take_write);
        pick_leaf         = leaf_ready & (~subcarrier_valid | ~last_leaf);
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            update_count <= 3'd0;
            update_room  <= 1'b0;
        end
        else begin
            update_count <= update_count_next;
            update_room  <= update_count_next < 3'(WRITE_DEPTH);
        end
    end

    // Priority: clear, claimed timing read, replay, claimed writes, buffered
    // writes, update reads (leaf and subcarrier alternate), state reads
    always_comb begin
        next_valid       = 1'b0;
        next_write       = 1'b0;
        next_state       = 1'b0;
        next_update      = 1'b0;
        next_address     = 8'd0;
        next_data        = 64'd0;
        next_value       = 32'd0;
        next_shift       = 4'd0;
        take_clear       = 1'b0;
        take_replay      = 1'b0;
        take_fast_phase  = 1'b0;
        take_fast_timing = 1'b0;
        take_write       = 1'b0;
        take_leaf        = 1'b0;
        take_subcarrier  = 1'b0;
        take_state       = 1'b0;

        if (!clear_done) begin
            if (!clear_count[8]) begin
                next_valid   = 1'b1;
                next_write   = 1'b1;
                next_address = clear_count[7:0];
                take_clear   = 1'b1;
            end
        end
        else if (claim_take) begin
            next_valid   = 1'b1;
            next_address = {1'b1, claim_leaf, 3'd1};
        end
        else if (replay_valid) begin
            next_valid   = 1'b1;
            next_write   = replay_write;
            next_state   = replay_state;
            next_update  = replay_update;
            next_address = replay_address;
            next_data    = replay_data;
            next_value   = replay_value;
            next_shift   = replay_shift;
            take_replay  = 1'b1;
        end
        else if (fast_write_phase) begin
            next_valid      = 1'b1;
            next_write      = 1'b1;
            next_address    = {1'b1, fast_leaf, 3'd0};
            next_data       = {fast_phase_input, result_phase};
            take_fast_phase = 1'b1;
        end
        else if (fast_write_timing) begin
            next_valid       = 1'b1;
            next_write       = 1'b1;
            next_address     = {1'b1, fast_leaf, 3'd1};
            next_data        = {fast_timing_input, result_timing};
            take_fast_timing = 1'b1;
        end
        else if (write_count != 3'd0) begin
            next_valid   = 1'b1;
            next_write   = 1'b1;
            next_address = write_entry[0][71:64];
            next_data    = write_entry[0][63:0];
            take_write   = 1'b1;
        end
        else if (update_room & pick_leaf) begin
            next_valid   = 1'b1;
            next_update  = 1'b1;
            next_address = {1'b1, issue_leaf, 1'b0, leaf_word};
            take_leaf    = 1'b1;
        end
        else if (update_room & subcarrier_valid) begin
            next_valid      = 1'b1;
            next_update     = 1'b1;
            next_address    = {1'b0, subcarrier_index, 1'b0, subcarrier_word};
            next_value      = subcarrier_value[subcarrier_word];
            next_shift      = subcarrier_shift;
            take_subcarrier = 1'b1;
        end
        else if (state_read_request & ~state_read_busy) begin
            next_valid   = 1'b1;
            next_state   = 1'b1;
            next_address = state_read_address;
            take_state   = 1'b1;
        end
    end

    // Request register, next to the state macro
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            request_valid  <= 1'b0;
            request_write  <= 1'b0;
            request_state  <= 1'b0;
            request_update <= 1'b0;
        end
        else begin
            request_valid  <= next_valid;
            request_write  <= next_write;
            request_state  <= next_state;
            request_update <= next_update;
        end
    end

    always_ff @(posedge clk) begin
        request_address <= next_address;
        request_data    <= next_data;
        request_value   <= next_value;
        request_shift   <= next_shift;

        // Queue position of a leaf word, read while the macro works
        request_entry <= pick_entry;
        request_word  <= pick_word;
    end

    always_comb begin
        pick_entry = replay_valid ? replay_entry : queue_issue;
        pick_word  = replay_valid ? replay_word : leaf_word;
    end

    // The queue read takes its selects decoded one-hot, in a copy for each
    // half of the word, so that no select drives more than 20 gates
    for (genvar half = 0; half < 2; half++) begin : g_pick
        cte_select_register #(
            .WIDTH (64)
        ) u_word (
            .clk   (clk),
            .next  (64'd1 << {pick_entry, pick_word}),
            .value (request_pick[half])
        );

        cte_select_register #(
            .WIDTH (1)
        ) u_queue_read (
            .clk   (clk),
            .next  (next_address[7]),
            .value (request_queue_read[half])
        );
    end

    cte_select_register #(
        .WIDTH (16)
    ) u_shift_pick (
        .clk   (clk),
        .next  (16'd1 << pick_entry),
        .value (request_shift_pick)
    );

    // A claimed phase read takes the macro from the request register for one
    // cycle. The displaced request is replayed two cycles later.
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            replay_valid <= 1'b0;
        end
        else if (claim_take & request_valid) begin
            replay_valid <= 1'b1;
        end
        else if (take_replay) begin
            replay_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (claim_take) begin
            replay_write   <= request_write;
            replay_state   <= request_state;
            replay_update  <= request_update;
            replay_address <= request_address;
            replay_data    <= request_data;
            replay_value   <= request_value;
            replay_shift   <= request_shift;
            replay_entry   <= request_entry;
            replay_word    <= request_word;
        end
    end

    // Scheduler bookkeeping
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            fast_write_phase  <= 1'b0;
            fast_write_timing <= 1'b0;
            state_read_busy   <= 1'b0;
            last_leaf         <= 1'b0;
        end
        else begin
            if (fast_update) begin
                fast_write_phase <= 1'b1;
            end
            else if (take_fast_phase) begin
                fast_write_phase <= 1'b0;
            end

            if (fast_update) begin
                fast_write_timing <= 1'b1;
            end
            else if (take_fast_timing) begin
                fast_write_timing <= 1'b0;
            end

            if (take_state) begin
                state_read_busy <= 1'b1;
            end
            else if (state_read_ack) begin
                state_read_busy <= 1'b0;
            end

            if (take_leaf) begin
                last_leaf <= 1'b1;
            end
            else if (take_subcarrier) begin
                last_leaf <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Filter state macro
    // -----------------------------------------------------------------------

    logic         memory_enable;
    logic         memory_write;
    logic [7:0]   memory_address;
    logic [63:0]  memory_data;
    logic         request_run;

    // Only the claimed phase read reaches the macro without a register
    always_comb begin
        memory_enable  = claim_take | request_valid;
        memory_write   = request_write & ~claim_take;
        memory_address = claim_take ? {1'b1, claim_leaf, 3'd0} : request_address;
        request_run    = request_valid & ~claim_take;
    end

    cte_sram_256x64 u_state (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (request_data),
        .read_data  (memory_data)
    );

    // -----------------------------------------------------------------------
    // Update pipeline
    // -----------------------------------------------------------------------

    logic         macro_update;
    logic         macro_state;
    logic         data_update;
    logic [7:0]   macro_address;
    logic [31:0]  macro_value;
    logic [3:0]   macro_shift;
    logic [7:0]   data_address;
    logic [31:0]  data_value;
    logic [3:0]   data_shift;
    logic [1:0]   update_word;
    logic         datapath_clk;
    logic         datapath_enable;

    // Macro read, then read data
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            macro_update   <= 1'b0;
            macro_state    <= 1'b0;
            data_update    <= 1'b0;
            state_read_ack <= 1'b0;
            update_valid   <= 1'b0;
        end
        else begin
            macro_update   <= request_run & request_update;
            macro_state    <= request_run & request_state;
            data_update    <= macro_update;
            state_read_ack <= macro_state;
            update_valid   <= data_update;
        end
    end

    logic [31:0]  queue_value;
    logic [3:0]   queue_shift;

    // Leaf words and their shift are read from the queue while the macro
    // works on the request. The entry stays until its last word is done.
    always_comb begin
        queue_value = '0;
        queue_shift = '0;

        for (int entry = 0; entry < 16; entry++) begin
            for (int word = 0; word < 4; word++) begin
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    queue_value[bit_index] = queue_value[bit_index]
                                           | (request_pick[bit_index / 16][entry * 4 + word] & queue_entry[entry][word * 32 + bit_index]);
                end
            end

            queue_shift = queue_shift | ({4{request_shift_pick[entry]}} & queue_entry[entry][135:132]);
        end
    end

    always_ff @(posedge clk) begin
        macro_address      <= request_address;
        macro_value[15:0]  <= request_queue_read[0] ? queue_value[15:0] : request_value[15:0];
        macro_value[31:16] <= request_queue_read[1] ? queue_value[31:16] : request_value[31:16];
        macro_shift        <= request_queue_read[0] ? queue_shift : request_shift;
    end

    always_ff @(posedge clk) begin
        data_address   <= macro_address;
        data_value     <= macro_value;
        data_shift     <= macro_shift;
        update_address <= data_address;
    end

    assign state_read_data = memory_data;

    always_comb begin
        datapath_enable = reset_logic
                        | fast_read[1]
                        | fast_read[2]
                        | fast_update
                        | data_update
                        | update_valid
                        | mult_go;
    end

    cte_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    cte_filter_update u_update (
        .clk           (datapath_clk),
        .load          (data_update),
        .input_value   (data_value),
        .state_value   (memory_data[31:0]),
        .shift         (data_shift),
        .held_input    (update_input),
        .updated_value (update_result)
    );

    assign update_word   = update_address[1:0];
    assign leaf_done     = update_valid & update_address[7];
    assign leaf_complete = leaf_done & (update_word == 2'd3);

    // Write buffer, oldest entry at position 0
    always_ff @(posedge clk) begin
        for (int position = 0; position < WRITE_DEPTH; position++) begin
            if (take_write) begin
                if (update_valid & (3'(position) == write_count - 3'd1)) begin
                    write_entry[position] <= {update_address, update_input, update_result};
                end
                else if (position < WRITE_DEPTH - 1) begin
                    write_entry[position] <= write_entry[position + 1];
                end
            end
            else if (update_valid & (3'(position) == write_count)) begin
                write_entry[position] <= {update_address, update_input, update_result};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            write_count <= 3'd0;
        end
        else begin
            write_count <= write_count + 3'(update_valid) - 3'(take_write);
        end
    end

    // -----------------------------------------------------------------------
    // Claimed phase and timing updates
    // -----------------------------------------------------------------------

    logic [31:0]  phase_hold;
    logic [31:0]  fast_phase_result;
    logic [31:0]  fast_timing_result;

    always_ff @(posedge datapath_clk) begin
        if (fast_read[1]) begin
            phase_hold <= memory_data[31:0];
        end
    end

    cte_filter_update u_fast_phase (
        .clk           (datapath_clk),
        .load          (fast_read[2]),
        .input_value   (close_phase),
        .state_value   (phase_hold),
        .shift         (close_shift),
        .held_input    (fast_phase_input),
        .updated_value (fast_phase_result)
    );

    cte_filter_update u_fast_timing (
        .clk           (datapath_clk),
        .load          (fast_read[2]),
        .input_value   (close_timing),
        .state_value   (memory_data[31:0]),
        .shift         (close_shift),
        .held_input    (fast_timing_input),
        .updated_value (fast_timing_result)
    );

    // -----------------------------------------------------------------------
    // Leaf results and report
    // -----------------------------------------------------------------------

    always_ff @(posedge datapath_clk) begin
        if (fast_update) begin
            result_phase  <= fast_phase_result;
            result_timing <= fast_timing_result;
        end
        else if (leaf_done & (update_word == 2'd0)) begin
            result_phase <= update_result;
        end
        else if (leaf_done & (update_word == 2'd1)) begin
            result_timing <= update_result;
        end

        if (leaf_done & (update_word == 2'd2)) begin
            result_error <= update_result;
        end
        if (leaf_done & (update_word == 2'd3)) begin
            result_signal <= update_result;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            report_valid <= 1'b0;
        end
        else begin
            report_valid <= leaf_complete & retire_report;
        end
    end

    always_ff @(posedge clk) begin
        if (leaf_complete) begin
            report_leaf <= retire_leaf;
        end
    end

    assign report_phase  = result_phase;
    assign report_timing = result_timing;
    assign report_error  = result_error;
    assign report_signal = result_signal;

    // -----------------------------------------------------------------------
    // Gain multiply and correction port
    // -----------------------------------------------------------------------

    logic         mult_start;
    logic         multiply_valid;
    logic [3:0]   multiply_leaf;
    logic [3:0]   multiply_leaf_q;
    logic [15:0]  multiply_gain_freq;
    logic [15:0]  multiply_gain_clock;
    logic [31:0]  corr_freq_next;
    logic [31:0]  corr_clock_next;

    assign mult_start = fast_update | (leaf_done & (update_word == 2'd1));

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            mult_go        <= 1'b0;
            multiply_valid <= 1'b0;
        end
        else begin
            mult_go        <= mult_start;
            multiply_valid <= mult_go;
        end
    end

    always_ff @(posedge datapath_clk) begin
        if (mult_start) begin
            multiply_leaf       <= retire_leaf;
            multiply_gain_freq  <= retire_gain_freq;
            multiply_gain_clock <= retire_gain_clock;
        end
    end

    always_ff @(posedge clk) begin
        if (mult_go) begin
            multiply_leaf_q <= multiply_leaf;
        end
    end

    cte_gain_multiply u_gain_freq (
        .clk     (datapath_clk),
        .value   (result_phase),
        .gain    (multiply_gain_freq),
        .product (corr_freq_next)
    );

    cte_gain_multiply u_gain_clock (
        .clk     (datapath_clk),
        .value   (result_timing),
        .gain    (multiply_gain_clock),
        .product (corr_clock_next)
    );

    always_ff @(posedge clk) begin
        if (reset_handshake) begin
            corr_valid <= 1'b0;
        end
        else begin
            corr_valid <= multiply_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            corr_leaf  <= 4'd0;
            corr_freq  <= 32'd0;
            corr_clock <= 32'd0;
        end
        else if (multiply_valid) begin
            corr_leaf  <= multiply_leaf_q;
            corr_freq  <= corr_freq_next;
            corr_clock <= corr_clock_next;
        end
    end

    assign count_correction = corr_valid;

endmodule
