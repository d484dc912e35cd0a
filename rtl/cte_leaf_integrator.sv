// ---------------------------------------------------------------------------
// cte_leaf_integrator.sv   Per-leaf record sums and window close
// ---------------------------------------------------------------------------

module cte_leaf_integrator (
    input  logic         clk,
    input  logic         reset_logic,
    input  logic         reset_handshake,
    input  logic         scan_en,

    input  logic [127:0] rec_tdata,
    input  logic         rec_tvalid,
    input  logic [3:0]   rec_tuser,
    output logic         rec_tready,

    input  logic [63:0]  cfg_map_leaf,
    input  logic [15:0]  cfg_map_enable,
    input  logic [15:0]  cfg_map_last,
    input  logic [79:0]  cfg_leaf_count,
    input  logic [63:0]  cfg_leaf_log2w,
    input  logic [63:0]  cfg_leaf_shift,
    input  logic [255:0] cfg_leaf_gain_freq,
    input  logic [255:0] cfg_leaf_gain_clock,
    input  logic [15:0]  cfg_leaf_report,
    input  logic [15:0]  cfg_restart,

    output logic         round_boundary,
    output logic         count_record,
    output logic         claim_valid,
    output logic [3:0]   claim_leaf,

    output logic         close_valid,
    output logic [3:0]   close_leaf,
    output logic [31:0]  close_phase,
    output logic [31:0]  close_timing,
    output logic [31:0]  close_error,
    output logic [31:0]  close_signal,
    output logic [3:0]   close_shift,
    output logic [15:0]  close_gain_freq,
    output logic [15:0]  close_gain_clock,
    output logic         close_report
);

    // -----------------------------------------------------------------------
    // Record port register (edge 0)
    // -----------------------------------------------------------------------

    logic         port_valid;
    logic [3:0]   port_index;
    logic [3:0]   slice_index [8];
    logic [127:0] port_data;

    always_ff @(posedge clk) begin
        if (reset_handshake) begin
            rec_tready <= 1'b0;
        end
        else begin
            rec_tready <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            port_valid <= 1'b0;
        end
        else begin
            port_valid <= rec_tvalid & rec_tready;
        end
    end

    always_ff @(posedge clk) begin
        port_index <= rec_tuser;
        port_data  <= rec_tdata;
    end

    // A copy of the index for each slice of the sum lookup
    for (genvar slice = 0; slice < 8; slice++) begin : g_index
        cte_select_register #(
            .WIDTH (4)
        ) u_copy (
            .clk   (clk),
            .next  (rec_tuser),
            .value (slice_index[slice])
        );
    end

    assign round_boundary = port_valid & (port_index == 4'd15);
    assign count_record   = port_valid;

    // -----------------------------------------------------------------------
    // Leaf lookup and round count (edge 1)
    // -----------------------------------------------------------------------

    logic [15:0]  subcarrier_target [16];
    logic [15:0]  subcarrier_close;
    logic [15:0]  subcarrier_forward;
    logic [15:0]  subcarrier_keep;
    logic [11:0]  window_mask [16];
    logic [1:0]   leaf_fold [16];
    logic [9:0]   leaf_shift_select [16];
    logic [15:0]  round_running;
    logic [15:0]  round_final;
    logic [11:0]  round_count [16];
    logic [15:0]  round_valid;
    logic [191:0] sum_table [16];
    logic [15:0]  sum_valid;

    logic [15:0]  lookup_target;
    logic [3:0]   lookup_leaf;
    logic [15:0]  round_step;
    logic         lookup_close;
    logic [15:0]  slice_target [8];
    logic [7:0]   slice_forward;
    logic [7:0]   slice_keep;
    logic [191:0] lookup_sums;

    logic         operand_add;
    logic         operand_close;
    logic [15:0]  operand_target;
    logic [3:0]   operand_leaf;
    logic [47:0]  operand_sum [4];
    logic [31:0]  operand_increment [4];
    logic [4:0]   operand_count;
    logic [9:0]   operand_shift_select [4][2];
    logic [1:0]   operand_fold;
    logic [3:0]   operand_shift;
    logic [15:0]  operand_gain_freq;
    logic [15:0]  operand_gain_clock;
    logic         operand_report;

    // Per-leaf window terms from the configuration and the round counts. The
    // reciprocals 65536 and 32768 (one and two subcarriers) are folded into
    // the window shift as two and one places less.
    always_comb begin
        for (int leaf = 0; leaf < 16; leaf++) begin
            logic [4:0] count;
            logic [3:0] amount;

            count           = cfg_leaf_count[leaf * 5 +: 5];
            leaf_fold[leaf] = (count == 5'd1) ? 2'd2 : ((count == 5'd2) ? 2'd1 : 2'd0);
            amount          = cfg_leaf_log2w[leaf * 4 +: 4] - {2'd0, leaf_fold[leaf]};

            leaf_shift_select[leaf] = 10'(11'd1 << (amount - 4'd3));
            window_mask[leaf]       = 12'((16'd1 << cfg_leaf_log2w[leaf * 4 +: 4]) - 16'd1);
            round_running[leaf]     = round_valid[leaf] & ~cfg_restart[leaf];
            round_final[leaf]       = round_running[leaf] & (round_count[leaf] == window_mask[leaf]);
        end
    end

    // Per-subcarrier lookup terms, so the record index only selects finished
    // bits. The record now in the operand register writes its leaf at this
    // edge, so a record for the same leaf takes the forwarded sum.
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            logic [15:0] target;
            logic        same;
            logic        restart;

            target  = cfg_map_enable[index] ? (16'd1 << cfg_map_leaf[index * 4 +: 4]) : 16'd0;
            same    = (target & operand_target) != 16'd0;
            restart = (target & cfg_restart) != 16'd0;

            subcarrier_target[index]  = target;
            subcarrier_close[index]   = cfg_map_last[index] & ((target & round_final) != 16'd0);
            subcarrier_forward[index] = same & ~operand_close & ~restart;
            subcarrier_keep[index]    = ~same & ((target & sum_valid & ~cfg_restart) != 16'd0);
        end
    end

    always_comb begin
        lookup_target  = port_valid ? subcarrier_target[port_index] : 16'd0;
        lookup_leaf    = cfg_map_leaf[port_index * 4 +: 4];
        lookup_close   = port_valid & subcarrier_close[port_index];
        round_step     = cfg_map_last[port_index] ? lookup_target : 16'd0;
    end

    // The target, forward and keep selects of each 24 bits of the sums come
    // from a copy of their own. One copy drove 192 gates, and the routed
    // delay to its far loads was 30 ps over every estimate (run R11).
    for (genvar slice = 0; slice < 8; slice++) begin : g_lookup
        cte_lookup_slice u_select (
            .port_valid         (port_valid),
            .port_index         (slice_index[slice]),
            .reset_logic        (reset_logic),
            .cfg_map_enable     (cfg_map_enable),
            .cfg_map_leaf       (cfg_map_leaf),
            .subcarrier_forward (subcarrier_forward),
            .subcarrier_keep    (subcarrier_keep),
            .target             (slice_target[slice]),
            .forward            (slice_forward[slice]),
            .keep               (slice_keep[slice])
        );

        always_comb begin
            lookup_sums[slice * 24 +: 24] = '0;
            for (int leaf = 0; leaf < 16; leaf++) begin
                lookup_sums[slice * 24 +: 24] = lookup_sums[slice * 24 +: 24]
                                              | (sum_table[leaf][slice * 24 +: 24] & {24{slice_target[slice][leaf]}});
            end
        end
    end

    // Round counts. The lookup write wins over a restart, because it already
    // counts from zero.
    always_ff @(posedge clk) begin
        for (int leaf = 0; leaf < 16; leaf++) begin
            if (round_step[leaf]) begin
                round_count[leaf] <= round_running[leaf] ? round_count[leaf] + 12'd1 : 12'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int leaf = 0; leaf < 16; leaf++) begin
            if (reset_logic) begin
                round_valid[leaf] <= 1'b0;
            end
            else if (round_step[leaf]) begin
                round_valid[leaf] <= ~round_final[leaf];
            end
            else if (cfg_restart[leaf]) begin
                round_valid[leaf] <= 1'b0;
            end
        end
    end

    // Operand register
    always_ff @(posedge clk) begin
        if (reset_logic) begin
            operand_add    <= 1'b0;
            operand_close  <= 1'b0;
            operand_target <= 16'd0;
        end
        else begin
            operand_add    <= lookup_target != 16'd0;
            operand_close  <= lookup_close;
            operand_target <= lookup_target;
        end
    end

    always_ff @(posedge clk) begin
        operand_leaf         <= lookup_leaf;
        operand_count        <= cfg_leaf_count[lookup_leaf * 5 +: 5];
        operand_fold         <= leaf_fold[lookup_leaf];
        operand_shift        <= cfg_leaf_shift[lookup_leaf * 4 +: 4];
        operand_gain_freq    <= cfg_leaf_gain_freq[lookup_leaf * 16 +: 16];
        operand_gain_clock   <= cfg_leaf_gain_clock[lookup_leaf * 16 +: 16];
        operand_report       <= cfg_leaf_report[lookup_leaf];

        for (int quantity = 0; quantity < 4; quantity++) begin
            operand_sum[quantity]       <= lookup_sums[quantity * 48 +: 48]
                                         & {{24{slice_keep[2 * quantity + 1]}}, {24{slice_keep[2 * quantity]}}};
            operand_increment[quantity] <= port_data[quantity * 32 +: 32];
        end
    end

    // One copy of the shift select for each half of each quantity, so no
    // copy drives more than about 24 gates
    for (genvar quantity = 0; quantity < 4; quantity++) begin : g_shift_select
        for (genvar half = 0; half < 2; half++) begin : g_half
            cte_select_register #(
                .WIDTH (10)
            ) u_copy (
                .clk   (clk),
                .next  (leaf_shift_select[lookup_leaf]),
                .value (operand_shift_select[quantity][half])
            );
        end
    end

    assign claim_valid = operand_close;
    assign claim_leaf  = operand_leaf;

    // -----------------------------------------------------------------------
    // Accumulate (edge 2)
    // -----------------------------------------------------------------------

    logic [47:0]  addend [4];
    logic [47:0]  add_result [4];
    logic [47:0]  forward_sum [4];
    logic [191:0] add_packed;
    logic [15:0]  sum_write;

    always_comb begin
        addend[0]  = {{16{operand_increment[0][31]}}, operand_increment[0]};
        addend[1]  = {{16{operand_increment[1][31]}}, operand_increment[1]};
        addend[2]  = {16'd0, operand_increment[2]};
        addend[3]  = {16'd0, operand_increment[3]};
        add_packed = {add_result[3], add_result[2], add_result[1], add_result[0]};
        sum_write  = operand_add ? operand_target : 16'd0;
    end

    // Loop: forward sum, OR, 48-bit adder, AND with the next forward select
    cte_leaf_adder u_add_phase (
        .stored_sum  (operand_sum[0]),
        .forward_sum (forward_sum[0]),
        .addend      (addend[0]),
        .result      (add_result[0])
    );

    cte_leaf_adder u_add_timing (
        .stored_sum  (operand_sum[1]),
        .forward_sum (forward_sum[1]),
        .addend      (addend[1]),
        .result      (add_result[1])
    );

    cte_leaf_adder u_add_error (
        .stored_sum  (operand_sum[2]),
        .forward_sum (forward_sum[2]),
        .addend      (addend[2]),
        .result      (add_result[2])
    );

    cte_leaf_adder u_add_signal (
        .stored_sum  (operand_sum[3]),
        .forward_sum (forward_sum[3]),
        .addend      (addend[3]),
        .result      (add_result[3])
    );

    // The forward select of the next record gates the result before it is
    // registered, so the loop holds no AND and the select's fanout settles
    // while the adder is still busy. The same AND clears it in reset.
    always_ff @(posedge clk) begin
        for (int quantity = 0; quantity < 4; quantity++) begin
            forward_sum[quantity] <= add_result[quantity]
                                   & {{24{slice_forward[2 * quantity + 1]}}, {24{slice_forward[2 * quantity]}}};
        end
    end

    // Leaf sums, one gated group per leaf. A cleared or restarted leaf only
    // drops its valid bit, and the lookup reads it as zero.
    for (genvar leaf = 0; leaf < 16; leaf++) begin : g_leaf
        logic         leaf_clk;
        logic [191:0] leaf_sums;

        cte_clock_gate u_gate (
            .clk         (clk),
            .enable      (sum_write[leaf] | reset_logic),
            .test_enable (scan_en),
            .gated_clk   (leaf_clk)
        );

        always_ff @(posedge leaf_clk) begin
            leaf_sums <= add_packed;
        end

        assign sum_table[leaf] = leaf_sums;
    end

    always_ff @(posedge clk) begin
        for (int leaf = 0; leaf < 16; leaf++) begin
            if (reset_logic) begin
                sum_valid[leaf] <= 1'b0;
            end
            else if (sum_write[leaf]) begin
                sum_valid[leaf] <= ~operand_close & ~cfg_restart[leaf];
            end
            else if (cfg_restart[leaf]) begin
                sum_valid[leaf] <= 1'b0;
            end
        end
    end

    // Closing sums, shifted by the window as they are captured
    logic         closing_valid;
    logic [48:0]  closing_shifted [4];
    logic [3:0]   closing_leaf;
    logic [1:0]   closing_fold;
    logic [23:0]  closing_select [4][2];
    logic [3:0]   closing_shift;
    logic [15:0]  closing_gain_freq;
    logic [15:0]  closing_gain_clock;
    logic         closing_report;
    logic [48:0]  shifted_next [4];

    // One-hot shift select, bit i for a right shift by 3 + i
    always_comb begin
        for (int quantity = 0; quantity < 4; quantity++) begin
            logic [48:0] extended;

            extended = {(quantity < 2) & add_result[quantity][47], add_result[quantity]};
            shifted_next[quantity] = '0;

            for (int amount = 0; amount < 10; amount++) begin
                logic [48:0] select;

                select                 = {{25{operand_shift_select[quantity][1][amount]}}, {24{operand_shift_select[quantity][0][amount]}}};
                shifted_next[quantity] = shifted_next[quantity] | (select & 49'(signed'(extended) >>> (amount + 3)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            closing_valid <= 1'b0;
        end
        else begin
            closing_valid <= operand_close;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_close) begin
            closing_leaf       <= operand_leaf;
            closing_fold       <= operand_fold;
            closing_shift      <= operand_shift;
            closing_gain_freq  <= operand_gain_freq;
            closing_gain_clock <= operand_gain_clock;
            closing_report     <= operand_report;

            for (int quantity = 0; quantity < 4; quantity++) begin
                closing_shifted[quantity] <= shifted_next[quantity];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Scaling (edges 3 and 4)
    // -----------------------------------------------------------------------

    logic [14:0]  operand_scale;
    logic [23:0]  operand_select;
    logic [1:0]   closing_low_clear;
    logic         scaling_valid;
    logic [3:0]   scaling_leaf;
    logic [3:0]   scaling_shift;
    logic [15:0]  scaling_gain_freq;
    logic [15:0]  scaling_gain_clock;
    logic         scaling_report;

    // Reciprocal of the subcarrier count, rounded, 16 fraction bits, with
    // 65536 and 32768 replaced by 16384 as the shift has been reduced
    always_comb begin
        case (operand_count)
            5'd3:    operand_scale = 15'd21845;
            5'd5:    operand_scale = 15'd13107;
            5'd6:    operand_scale = 15'd10923;
            5'd7:    operand_scale = 15'd9362;
            5'd8:    operand_scale = 15'd8192;
            5'd9:    operand_scale = 15'd7282;
            5'd10:   operand_scale = 15'd6554;
            5'd11:   operand_scale = 15'd5958;
            5'd12:   operand_scale = 15'd5461;
            5'd13:   operand_scale = 15'd5041;
            5'd14:   operand_scale = 15'd4681;
            5'd15:   operand_scale = 15'd4369;
            5'd16:   operand_scale = 15'd4096;
            5'd0:    operand_scale = 15'd0;
            default: operand_scale = 15'd16384;
        endcase

        closing_low_clear = {closing_fold[1], closing_fold != 2'd0};
    end

    cte_booth_encode u_scale_encode (
        .multiplier ({1'b0, operand_scale}),
        .select     (operand_select)
    );

    // The scale is decoded and Booth coded ahead of the closing register,
    // into a copy for each half of each multiplier. One shared select would
    // drive over 150 gates at the head of the multiplier path.
    for (genvar quantity = 0; quantity < 4; quantity++) begin : g_scale
        for (genvar half = 0; half < 2; half++) begin : g_half
            cte_select_register #(
                .WIDTH (24)
            ) u_copy (
                .clk   (clk),
                .next  (operand_close ? operand_select : closing_select[quantity][half]),
                .value (closing_select[quantity][half])
            );
        end
    end

    cte_leaf_scale u_scale_phase (
        .clk          (clk),
        .shifted_sum  (closing_shifted[0]),
        .low_clear    (closing_low_clear),
        .select_low   (closing_select[0][0]),
        .select_high  (closing_select[0][1]),
        .mean         (close_phase)
    );

    cte_leaf_scale u_scale_timing (
        .clk          (clk),
        .shifted_sum  (closing_shifted[1]),
        .low_clear    (closing_low_clear),
        .select_low   (closing_select[1][0]),
        .select_high  (closing_select[1][1]),
        .mean         (close_timing)
    );

    cte_leaf_scale u_scale_error (
        .clk          (clk),
        .shifted_sum  (closing_shifted[2]),
        .low_clear    (closing_low_clear),
        .select_low   (closing_select[2][0]),
        .select_high  (closing_select[2][1]),
        .mean         (close_error)
    );

    cte_leaf_scale u_scale_signal (
        .clk          (clk),
        .shifted_sum  (closing_shifted[3]),
        .low_clear    (closing_low_clear),
        .select_low   (closing_select[3][0]),
        .select_high  (closing_select[3][1]),
        .mean         (close_signal)
    );

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            scaling_valid <= 1'b0;
            close_valid   <= 1'b0;
        end
        else begin
            scaling_valid <= closing_valid;
            close_valid   <= scaling_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (closing_valid) begin
            scaling_leaf       <= closing_leaf;
            scaling_shift      <= closing_shift;
            scaling_gain_freq  <= closing_gain_freq;
            scaling_gain_clock <= closing_gain_clock;
            scaling_report     <= closing_report;
        end
    end

    always_ff @(posedge clk) begin
        if (scaling_valid) begin
            close_leaf       <= scaling_leaf;
            close_shift      <= scaling_shift;
            close_gain_freq  <= scaling_gain_freq;
            close_gain_clock <= scaling_gain_clock;
            close_report     <= scaling_report;
        end
    end

endmodule
