// ---------------------------------------------------------------------------
// cte_normalizer.sv   Subcarrier DGD, residual dispersion, SNR and energy
// ---------------------------------------------------------------------------

module cte_normalizer (
    input  logic         clk,
    input  logic         reset_logic,
    input  logic         scan_en,

    input  logic         sums_valid,
    input  logic [3:0]   sums_index,
    input  logic         sums_mask_bit,
    input  logic [111:0] sums_energy,
    input  logic [119:0] sums_first,
    input  logic [135:0] sums_second,
    output logic         sums_ready,

    output logic         sc_valid,
    output logic [3:0]   sc_index,
    output logic         sc_update,
    output logic [31:0]  sc_dgd,
    output logic [31:0]  sc_rd,
    output logic [31:0]  sc_snr,
    output logic [31:0]  sc_energy,
    input  logic         sc_ready,

    output logic         count_invalid,
    output logic         count_zero
);

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // One subcarrier takes steps 1 to 16, and the result is written at
    // step 16. Each column names what its registers hold at the end of
    // the step. A multiply has its operands registered one step ahead of
    // the tree, and its quotient is a fixed slice of the product register.
    //
    //   step  norm    table       operands      tree    product  other
    //   0                                                        capture column sums
    //   1     E1                                                 Et, At, Bt
    //   2     Et      recip E1    A1 << lz
    //   3             recip Et    At << lz      c1
    //   4     E2      recip Et    Bt << lz      mean    c1
    //   5     direct  recip E2    A2 << lz      sq      mean     save c1
    //   6     cross   log direct  mean, mean    c2      sq
    //   7             log cross                 mean^2  c2       save sq, save log2 direct
    //   8                                               mean^2   DGD, SNR
    //   9                                                        variance, root pair 7
    //   10-15                                                    root pairs 6 to 1
    //   16                                                       root pair 0, result
    //
    // The step is kept one-hot, so every select below is a single flop.
    logic [16:0] step;
    logic        take;
    logic        out_free;
    logic        finish;

    assign out_free   = ~sc_valid | sc_ready;
    assign finish     = step[16] & out_free;
    assign sums_ready = step[0] | finish;
    assign take       = sums_valid & sums_ready;

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            step <= 17'd1;
        end
        else if (step[0] || finish) begin
            step <= take ? 17'd2 : 17'd1;
        end
        else if (!step[16]) begin
            step <= step << 1;
        end
    end

    logic work_clk;

    cte_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (~step[0] | sums_valid | reset_logic),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    // ------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------

    // A subcarrier whose mask bit is clear is computed on zeros, because its
    // snapshot words may be stale or never written. The mask is applied after
    // the adds, so its fanout tree runs beside the carry chains.
    logic [3:0][27:0] energy;
    logic [3:0][29:0] first;
    logic [3:0][33:0] second;

    assign energy = sums_energy;
    assign first  = sums_first;
    assign second = sums_second;

    logic [3:0]  work_index;
    logic        work_mask;
    logic [28:0] column1_energy;
    logic [28:0] column2_energy;
    logic [30:0] column1_first;
    logic [30:0] column2_first;
    logic [34:0] second_direct;
    logic [34:0] second_cross;
    logic [28:0] direct_energy;
    logic [28:0] cross_energy;
    logic [28:0] column1_next;
    logic [29:0] total_energy_next;
    logic [29:0] total_energy;
    logic [31:0] total_first;
    logic [35:0] total_second;

    assign column1_next      = {29{sums_mask_bit}} & (29'(energy[0]) + 29'(energy[2]));
    assign total_energy_next = 30'(column1_energy) + 30'(column2_energy);

    // Filters: 0 xx, 1 xy, 2 yx, 3 yy
    always_ff @(posedge work_clk) begin
        if (take) begin
            work_index     <= sums_index;
            work_mask      <= sums_mask_bit;
            column1_energy <= column1_next;
            column2_energy <= {29{sums_mask_bit}} & (29'(energy[1]) + 29'(energy[3]));
            column1_first  <= {31{sums_mask_bit}} & (31'(first[0]) + 31'(first[2]));
            column2_first  <= {31{sums_mask_bit}} & (31'(first[1]) + 31'(first[3]));
            second_direct  <= {35{sums_mask_bit}} & (35'(second[0]) + 35'(second[3]));
            second_cross   <= {35{sums_mask_bit}} & (35'(second[1]) + 35'(second[2]));
            direct_energy  <= {29{sums_mask_bit}} & (29'(energy[0]) + 29'(energy[3]));
            cross_energy   <= {29{sums_mask_bit}} & (29'(energy[1]) + 29'(energy[2]));
        end
    end

    // Totals
    always_ff @(posedge work_clk) begin
        if (step[1]) begin
            total_energy <= total_energy_next;
            total_first  <= 32'(column1_first) + 32'(column2_first);
            total_second <= 36'(second_direct) + 36'(second_cross);
        end
    end

    // ------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------

    // The operand of the next normalize is registered one step ahead, so the
    // leading-one search starts at a flop. Every operand is below 2^30, so lz
    // is at least 2, and 32 marks zero.
    logic [29:0] norm_source;
    logic [29:0] leading_one;
    logic [5:0]  leading_zeros;
    logic [7:0]  leading_fraction;
    logic [5:0]  norm_zeros;
    logic [7:0]  norm_fraction;
    logic        norm_nonzero;

    always_ff @(posedge work_clk) begin
        if (take) begin
            norm_source <= 30'(column1_next);
        end
        else if (step[1]) begin
            norm_source <= total_energy_next;
        end
        else if (step[3]) begin
            norm_source <= 30'(column2_energy);
        end
        else if (step[4]) begin
            norm_source <= 30'(direct_energy);
        end
        else if (step[5]) begin
            norm_source <= 30'(cross_energy);
        end
    end

    for (genvar position = 0; position < 30; position++) begin : g_leading
        if (position == 29) begin : g_top
            assign leading_one[position] = norm_source[position];
        end
        else begin : g_below
            assign leading_one[position] = norm_source[position] & ~|norm_source[29:position+1];
        end
    end

    // The leading one is one-hot, so lz and the eight bits below the one are
    // OR reductions rather than a priority chain
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_zeros
        logic [29:0] weight;

        for (genvar position = 0; position < 30; position++) begin : g_weight
            assign weight[position] = 1'((31 - position) >> bit_index);
        end

        assign leading_zeros[bit_index] = |(leading_one & weight);
    end

    assign leading_zeros[5] = ~|norm_source;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_fraction
        assign leading_fraction[bit_index] = |(leading_one & 30'(norm_source << (8 - bit_index)));
    end

    always_ff @(posedge work_clk) begin
        norm_zeros    <= leading_zeros;
        norm_fraction <= leading_fraction;
        norm_nonzero  <= |norm_source;
    end

    // ------------------------------------------------------------------
    // Tables and multiply operands
    // ------------------------------------------------------------------

    logic [7:0]  table_index;
    logic [15:0] recip_value;
    logic [9:0]  log_value;
    logic [9:0]  table_log;
    logic [5:0]  table_zeros;

    // The top index bit is gated with a flag of its own, which changes
    // nothing, so that Yosys cannot merge the fraction register into the
    // table as a read address register. That merge moves the register behind
    // the table and puts normalize and lookup into one cycle.
    assign table_index = {norm_fraction[7] & norm_nonzero, norm_fraction[6:0]};

    cte_recip_table u_recip_table (
        .index (table_index),
        .value (recip_value)
    );

    cte_log_table u_log_table (
        .index (table_index),
        .value (log_value)
    );

    always_ff @(posedge work_clk) begin
        table_log   <= log_value;
        table_zeros <= norm_zeros;
    end

    // div(16*N, D) = ((N << lz) * RECIP) >> 42 and div(256*N, D) uses >> 38,
    // so every quotient is a fixed slice of the product. N << lz stays below
    // 2^40 because tap-moment sums have A <= 15*E and B <= 225*E.
    logic [35:0] numerator;
    logic [39:0] multiplicand_next;
    logic [15:0] multiplier_next;
    logic [7:0]  mean;
    logic [18:0] multiplier_padded;
    logic [8:0]  plus_one_next;
    logic [8:0]  plus_two_next;
    logic [8:0]  minus_one_next;
    logic [8:0]  minus_two_next;

    assign numerator = ({36{step[2]}} & 36'(column1_first))
                     | ({36{step[3]}} & 36'(total_first))
                     | ({36{step[4]}} & total_second)
                     | ({36{step[5]}} & 36'(column2_first));

    assign multiplicand_next = (40'(numerator) << norm_zeros[4:0]) | ({40{step[6]}} & 40'(mean));
    assign multiplier_next   = step[6] ? 16'(mean) : recip_value;
    assign multiplier_padded = {2'b00, multiplier_next, 1'b0};

    // Radix-4 Booth digits of the unsigned multiplier, nine of them, each as
    // four selects of M, 2M, ~M and ~2M. Digit -0 selects nothing.
    for (genvar digit = 0; digit < 9; digit++) begin : g_booth
        logic [2:0] bits;

        assign bits                     = multiplier_padded[2*digit +: 3];
        assign plus_one_next[digit]     = ~bits[2] & (bits[0] ^ bits[1]);
        assign plus_two_next[digit]     = (bits == 3'b011);
        assign minus_one_next[digit]    = bits[2] & (bits[0] ^ bits[1]);
        assign minus_two_next[digit]    = (bits == 3'b100);
    end

    logic [39:0] multiplicand;
    logic [8:0]  plus_one;
    logic [8:0]  plus_two;
    logic [8:0]  minus_one;
    logic [8:0]  minus_two;

    always_ff @(posedge work_clk) begin
        multiplicand <= multiplicand_next;
        plus_one     <= plus_one_next;
        plus_two     <= plus_two_next;
        minus_one    <= minus_one_next;
        minus_two    <= minus_two_next;
    end

    // ------------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------------

    // Rows are kept modulo 2^54, which holds every product. A negative row is
    // the inverted multiple, sign-filled, and its +1 goes into a free low bit
    // of the next row, so the nine rows need no tenth.
    logic [53:0]  single;
    logic [53:0]  double;
    logic [7:0]   negative;
    logic [485:0] partial_rows;
    logic [53:0]  partial_sum;
    logic [53:0]  partial_carry;

    assign single   = 54'(multiplicand);
    assign double   = 54'(multiplicand) << 1;
    assign negative = minus_one[7:0] | minus_two[7:0];

    for (genvar digit = 0; digit < 9; digit++) begin : g_row
        logic [53:0] row;

        assign row = (({54{plus_one[digit]}} & single) | ({54{plus_two[digit]}} & double)
                   | ({54{minus_one[digit]}} & ~single) | ({54{minus_two[digit]}} & ~double)) << (2 * digit);

        if (digit == 0) begin : g_first
            assign partial_rows[0 +: 54] = row;
        end
        else begin : g_next
            assign partial_rows[54*digit +: 54] = row | (54'(negative[digit-1]) << (2 * digit - 2));
        end
    end

    // Two 3:2 levels take the nine rows to four, and a 4:2 level takes them
    // to two in three XOR delays, one fewer than two more 3:2 levels
    function automatic logic [107:0] compress(input logic [53:0] a, input logic [53:0] b, input logic [53:0] c);
        compress = {(a & b | a & c | b & c) << 1, a ^ b ^ c};
    endfunction

    logic [107:0] level1_group0;
    logic [107:0] level1_group1;
    logic [107:0] level1_group2;
    logic [107:0] level2_group0;
    logic [107:0] level2_group1;
    logic [53:0]  quad_a;
    logic [53:0]  quad_b;
    logic [53:0]  quad_c;
    logic [53:0]  quad_d;
    logic [53:0]  quad_cross;
    logic [53:0]  quad_out;
    logic [53:0]  quad_in;

    assign level1_group0 = compress(partial_rows[0 +: 54], partial_rows[54 +: 54], partial_rows[108 +: 54]);
    assign level1_group1 = compress(partial_rows[162 +: 54], partial_rows[216 +: 54], partial_rows[270 +: 54]);
    assign level1_group2 = compress(partial_rows[324 +: 54], partial_rows[378 +: 54], partial_rows[432 +: 54]);
    assign level2_group0 = compress(level1_group0[53:0], level1_group0[107:54], level1_group1[53:0]);
    assign level2_group1 = compress(level1_group1[107:54], level1_group2[53:0], level1_group2[107:54]);

    assign quad_a        = level2_group0[53:0];
    assign quad_b        = level2_group0[107:54];
    assign quad_c        = level2_group1[53:0];
    assign quad_d        = level2_group1[107:54];
    assign quad_cross    = quad_a ^ quad_b ^ quad_c ^ quad_d;
    assign quad_out      = quad_a & quad_b | quad_a & quad_c | quad_b & quad_c;
    assign quad_in       = quad_out << 1;
    assign partial_sum   = (quad_a ^ quad_b) ^ (quad_c ^ quad_d) ^ quad_in;
    assign partial_carry = ((quad_cross & quad_in) | (~quad_cross & quad_d)) << 1;

    logic [53:0] multiply_sum;
    logic [53:0] multiply_carry;

    always_ff @(posedge work_clk) begin
        multiply_sum   <= partial_sum;
        multiply_carry <= partial_carry;
    end

    // Bits 37 to 16 only carry into the quotient slice
    // verilator lint_off UNUSEDSIGNAL
    logic [53:0] product;
    // verilator lint_on UNUSEDSIGNAL
    logic [15:0] product_high;
    logic [15:0] product_low;

    assign product = multiply_sum + multiply_carry;

    always_ff @(posedge work_clk) begin
        product_high <= product[53:38];
        product_low  <= product[15:0];
    end

    // A centroid is at most 240 and sq at most 225 * 256, so a centroid is
    // product[49:42], sq is product[53:38] and mean^2 is product[15:0]
    assign mean = product_high[11:4];

    // ------------------------------------------------------------------
    // DGD and SNR
    // ------------------------------------------------------------------

    logic [7:0]        centroid1;
    logic [15:0]       second_moment;
    logic signed [8:0] dgd;
    logic [14:0]       direct_log;
    logic              direct_zero;
    logic signed [15:0] snr;
    logic [14:0]       cross_log;
    logic signed [15:0] log_difference;

    // log2q is below 2^15, so the difference of two always fits in 16 bits
    // and the saturation of the SNR never acts
    assign cross_log      = {5'(6'd31 - table_zeros), table_log};
    assign log_difference = $signed({1'b0, direct_log}) - $signed({1'b0, cross_log});

    always_ff @(posedge work_clk) begin
        if (step[5]) begin
            centroid1 <= product_high[11:4];
        end

        if (step[7]) begin
            second_moment <= product_high;
            direct_log    <= cross_log;
            direct_zero   <= (table_zeros == 6'd32);
        end

        if (step[8]) begin
            dgd <= $signed({1'b0, centroid1}) - $signed({1'b0, product_high[11:4]});

            if (direct_zero) begin
                snr <= -16'sd32768;
            end
            else if (table_zeros == 6'd32) begin
                snr <= 16'sd32767;
            end
            else begin
                snr <= log_difference;
            end
        end
    end

    // ------------------------------------------------------------------
    // Variance and square root
    // ------------------------------------------------------------------

    // One bit pair of a restoring square root
    function automatic logic [17:0] root_step(input logic [9:0] remainder,
                                              input logic [7:0] root,
                                              input logic [1:0] pair);
        logic [11:0] widened;
        logic [11:0] trial;
        widened = {remainder, pair};
        trial   = {2'b00, root, 2'b01};
        if (widened >= trial) begin
            root_step = {10'(widened - trial), root[6:0], 1'b1};
        end
        else begin
            root_step = {widened[9:0], root[6:0], 1'b0};
        end
    endfunction

    logic signed [16:0] variance_wide;
    logic [15:0]        variance;
    logic [17:0]        first_pair;
    logic [9:0]         root_remainder;
    logic [7:0]         root;
    logic [13:0]        radicand;
    logic [17:0]        root_next;

    // sq is below 2^16, so the variance has eight bit pairs and both clamps
    // reduce to the one at zero
    assign variance_wide = $signed({1'b0, second_moment}) - $signed({1'b0, product_low});
    assign variance      = variance_wide[16] ? 16'd0 : variance_wide[15:0];
    assign first_pair    = root_step(10'd0, 8'd0, variance[15:14]);
    assign root_next     = root_step(root_remainder, root, radicand[13:12]);

    always_ff @(posedge work_clk) begin
        if (step[9]) begin
            root_remainder <= first_pair[17:8];
            root           <= first_pair[7:0];
            radicand       <= variance[13:0];
        end
        else if (|step[15:10]) begin
            root_remainder <= root_next[17:8];
            root           <= root_next[7:0];
            radicand       <= radicand << 2;
        end
    end

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------

    logic update;

    assign update = work_mask & (column1_energy != 29'd0) & (column2_energy != 29'd0);

    always_ff @(posedge work_clk) begin
        if (finish) begin
            sc_index  <= work_index;
            sc_update <= update;
            sc_dgd    <= update ? 32'(dgd) : 32'd0;
            sc_rd     <= update ? 32'(root_next[7:0]) : 32'd0;
            sc_snr    <= update ? 32'(snr) : 32'd0;
            sc_energy <= update ? 32'(total_energy) : 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_logic) begin
            sc_valid      <= 1'b0;
            count_invalid <= 1'b0;
            count_zero    <= 1'b0;
        end
        else begin
            if (finish) begin
                sc_valid <= 1'b1;
            end
            else if (sc_ready) begin
                sc_valid <= 1'b0;
            end
            count_invalid <= finish & ~work_mask;
            count_zero    <= finish & work_mask & ~update;
        end
    end

endmodule
