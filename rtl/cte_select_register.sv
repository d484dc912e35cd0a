// ---------------------------------------------------------------------------
// cte_select_register.sv   Register copy kept apart from its twins
// ---------------------------------------------------------------------------

// Synthesis merges registers that load the same value, so each copy of a
// wide select stays a module of its own until the netlist is flattened.
(* keep_hierarchy *)
module cte_select_register #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] next,
    output logic [WIDTH-1:0] value
);

    always_ff @(posedge clk) begin
        value <= next;
    end

endmodule
