// ---------------------------------------------------------------------------
// cte_lookup_slice.sv   Leaf lookup selects for one slice of the sums
// ---------------------------------------------------------------------------

// Each slice of the leaf sums takes its own copy of the lookup selects, so
// that no select drives more than about 24 gates. Synthesis would merge the
// copies, so each stays a module of its own until the netlist is flattened.
(* keep_hierarchy *)
module cte_lookup_slice (
    input  logic        port_valid,
    input  logic [3:0]  port_index,
    input  logic        reset_logic,
    input  logic [15:0] cfg_map_enable,
    input  logic [63:0] cfg_map_leaf,
    input  logic [15:0] subcarrier_forward,
    input  logic [15:0] subcarrier_keep,
    output logic [15:0] target,
    output logic        forward,
    output logic        keep
);

    always_comb begin
        target  = (port_valid & cfg_map_enable[port_index]) ? 16'(16'd1 << cfg_map_leaf[port_index * 4 +: 4]) : 16'd0;
        forward = port_valid & subcarrier_forward[port_index] & ~reset_logic;
        keep    = port_valid & subcarrier_keep[port_index];
    end

endmodule
