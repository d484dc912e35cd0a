// ---------------------------------------------------------------------------
// cte_booth_encode.sv   Radix-4 Booth digit selects of a multiplier
// ---------------------------------------------------------------------------

module cte_booth_encode (
    input  logic [15:0] multiplier,
    output logic [23:0] select
);

    // Digit d takes select[3*d +: 3] as {negative, two, one}
    always_comb begin
        for (int digit = 0; digit < 8; digit++) begin
            logic high;
            logic middle;
            logic low;

            high   = multiplier[2 * digit + 1];
            middle = multiplier[2 * digit];
            low    = (digit == 0) ? 1'b0 : multiplier[2 * digit - 1];

            select[3 * digit + 2] = high & ~(middle & low);
            select[3 * digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
            select[3 * digit]     = middle ^ low;
        end
    end

endmodule
