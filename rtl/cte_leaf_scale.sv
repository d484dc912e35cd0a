// ---------------------------------------------------------------------------
// cte_leaf_scale.sv   Window mean of one shifted leaf sum
// ---------------------------------------------------------------------------

module cte_leaf_scale (
    input  logic        clk,
    input  logic [48:0] shifted_sum,
    input  logic [1:0]  low_clear,
    input  logic [23:0] select_low,
    input  logic [23:0] select_high,
    output logic [31:0] mean
);

    // Both stages load every cycle. Their inputs only change at a window
    // close, and the result is used only under the close valid bit. The
    // scale comes as Booth digit selects, one copy for the low 20 bits of
    // each partial product and one for the rest.

    // -----------------------------------------------------------------------
    // Stage 1: product rows
    // -----------------------------------------------------------------------

    logic        overflow;
    logic [37:0] multiplicand;
    logic [53:0] sum_row;
    logic [53:0] carry_row;

    logic [53:0] sum_row_q;
    logic [53:0] carry_row_q;
    logic        overflow_q;
    logic        negative_q;

    // A shifted sum outside 38 bits saturates for every legal scale, so only
    // its low 38 bits enter the multiplier. Where the caller shortened the
    // shift to fold a scale of 65536 or 32768 into 16384, low_clear drops
    // the one or two bits that the full shift would have removed.
    always_comb begin
        multiplicand = {shifted_sum[37:2], shifted_sum[1:0] & ~low_clear};
        overflow     = shifted_sum[48:37] != {12{shifted_sum[48]}};
    end

    cte_booth_multiply #(
        .MULTIPLICAND_WIDTH (38),
        .PRODUCT_WIDTH      (54),
        .SPLIT              (20)
    ) u_multiply (
        .multiplicand (multiplicand),
        .select_low   (select_low),
        .select_high  (select_high),
        .sum_row      (sum_row),
        .carry_row    (carry_row)
    );

    always_ff @(posedge clk) begin
        sum_row_q   <= sum_row;
        carry_row_q <= carry_row;
        overflow_q  <= overflow;
        negative_q  <= shifted_sum[48];
    end

    // -----------------------------------------------------------------------
    // Stage 2: resolve, drop 16 fraction bits, saturate
    // -----------------------------------------------------------------------

    logic [53:0] product;
    logic [37:0] quotient;
    logic [31:0] mean_next;

    always_comb begin
        product  = sum_row_q + carry_row_q;
        quotient = product[53:16];

        if (overflow_q) begin
            mean_next = negative_q ? 32'h8000_0000 : 32'h7fff_ffff;
        end
        else if (quotient[37:31] != {7{quotient[37]}}) begin
            mean_next = quotient[37] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
        else begin
            mean_next = quotient[31:0];
        end
    end

    always_ff @(posedge clk) begin
        mean <= mean_next;
    end

endmodule
