// ---------------------------------------------------------------------------
// cte_booth_multiply.sv   Radix-4 Booth multiply to carry-save rows
// ---------------------------------------------------------------------------

module cte_booth_multiply #(
    parameter int MULTIPLICAND_WIDTH = 32,
    parameter int PRODUCT_WIDTH      = 48,
    parameter int SPLIT              = PRODUCT_WIDTH
) (
    input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  logic [23:0]                   select_low,
    input  logic [23:0]                   select_high,
    output logic [PRODUCT_WIDTH-1:0]      sum_row,
    output logic [PRODUCT_WIDTH-1:0]      carry_row
);

    // Both operands are two's complement, the multiplier given by its digit
    // selects (cte_booth_encode). The product is exact modulo
    // 2^PRODUCT_WIDTH, and the caller adds the two rows. Partial product bits
    // under SPLIT take select_low and the rest select_high, so a caller can
    // give each half of a wide multiplier its own copy of the selects.

    localparam int W = PRODUCT_WIDTH;

    function automatic logic [W-1:0] majority(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
        return (a & b) | (a & c) | (b & c);
    endfunction

    // -----------------------------------------------------------------------
    // Partial products, one per Booth digit
    // -----------------------------------------------------------------------

    logic [W-1:0] single;
    logic [W-1:0] double;
    logic [W-1:0] row [9];

    always_comb begin
        single = W'(signed'(multiplicand));
        double = single << 1;
        row[8] = '0;

        for (int digit = 0; digit < 8; digit++) begin
            logic [W-1:0] negative;
            logic [W-1:0] one;
            logic [W-1:0] two;
            logic [W-1:0] magnitude;

            for (int bit_index = 0; bit_index < W; bit_index++) begin
                logic [2:0] digit_select;

                digit_select        = (bit_index < SPLIT) ? select_low[3 * digit +: 3] : select_high[3 * digit +: 3];
                negative[bit_index] = digit_select[2];
                two[bit_index]      = digit_select[1];
                one[bit_index]      = digit_select[0];
            end

            magnitude  = (one & single) | (two & double);
            row[digit] = (magnitude ^ negative) << (2 * digit);

            // Negation completes with a one at the digit weight
            row[8][2 * digit] = select_low[3 * digit + 2];
        end
    end

    // -----------------------------------------------------------------------
    // Carry-save tree, nine rows to two
    // -----------------------------------------------------------------------

    logic [W-1:0] level1 [6];
    logic [W-1:0] level2 [4];
    logic [W-1:0] level3 [3];

    always_comb begin
        level1[0] = row[0] ^ row[1] ^ row[2];
        level1[1] = majority(row[0], row[1], row[2]) << 1;
        level1[2] = row[3] ^ row[4] ^ row[5];
        level1[3] = majority(row[3], row[4], row[5]) << 1;
        level1[4] = row[6] ^ row[7] ^ row[8];
        level1[5] = majority(row[6], row[7], row[8]) << 1;

        level2[0] = level1[0] ^ level1[1] ^ level1[2];
        level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
        level2[2] = level1[3] ^ level1[4] ^ level1[5];
        level2[3] = majority(level1[3], level1[4], level1[5]) << 1;

        level3[0] = level2[0] ^ level2[1] ^ level2[2];
        level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
        level3[2] = level2[3];

        sum_row   = level3[0] ^ level3[1] ^ level3[2];
        carry_row = majority(level3[0], level3[1], level3[2]) << 1;
    end

endmodule
