// ---------------------------------------------------------------------------
// cte_gain_multiply.sv   Two-stage Q2.14 gain multiply with saturation
// ---------------------------------------------------------------------------

module cte_gain_multiply (
    input  logic        clk,
    input  logic [31:0] value,
    input  logic [15:0] gain,
    output logic [31:0] product
);

    // -----------------------------------------------------------------------
    // Stage 1: product rows
    // -----------------------------------------------------------------------

    logic [23:0] gain_select;
    logic [47:0] sum_row;
    logic [47:0] carry_row;
    logic [47:0] sum_row_q;
    logic [47:0] carry_row_q;

    cte_booth_encode u_encode (
        .multiplier (gain),
        .select     (gain_select)
    );

    cte_booth_multiply #(
        .MULTIPLICAND_WIDTH (32),
        .PRODUCT_WIDTH      (48)
    ) u_multiply (
        .multiplicand (value),
        .select_low   (gain_select),
        .select_high  (gain_select),
        .sum_row      (sum_row),
        .carry_row    (carry_row)
    );

    // Loads on every edge of its clock. The caller takes the result only in
    // the cycle after the operands were valid.
    always_ff @(posedge clk) begin
        sum_row_q   <= sum_row;
        carry_row_q <= carry_row;
    end

    // -----------------------------------------------------------------------
    // Stage 2: resolve, drop 14 fraction bits, saturate
    // -----------------------------------------------------------------------

    logic [47:0] total;
    logic [33:0] scaled;

    always_comb begin
        total  = sum_row_q + carry_row_q;
        scaled = total[47:14];

        if (scaled[33:31] != {3{scaled[33]}}) begin
            product = scaled[33] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
        else begin
            product = scaled[31:0];
        end
    end

endmodule
