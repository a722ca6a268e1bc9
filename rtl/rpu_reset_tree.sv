// Registered compute reset with a pipelined fan-out to the register groups.
module rpu_reset_tree #(
    parameter int GROUPS = 8,
    parameter int STAGES = 3
) (
    input  logic              clk,
    input  logic              rst_n,
    output logic [GROUPS-1:0] rst_n_group,
    output logic              port_enable
);

    logic              entry_q;
    logic [STAGES-2:0] chain_q;
    logic [GROUPS-1:0] leaf_q;  // one copy per group, placed near its loads
    logic              released;
    logic              port_enable_q;

    // ENTRY REGISTER
    always_ff @(posedge clk) begin
        entry_q <= rst_n;
    end

    // FAN-OUT STAGES
    always_ff @(posedge clk) begin
        chain_q[0] <= entry_q;
        for (int stage = 1; stage < STAGES - 1; stage++) begin
            chain_q[stage] <= chain_q[stage-1];
        end
        leaf_q <= {GROUPS{chain_q[STAGES-2]}};
    end

    assign rst_n_group = leaf_q;

    // PORT ENABLE
    // Low from the first edge that samples rst_n low until the entry register,
    // every stage and every leaf have released.
    assign released = entry_q & (&chain_q) & (&leaf_q);

    always_ff @(posedge clk) begin
        port_enable_q <= rst_n & released;
    end

    assign port_enable = port_enable_q;

endmodule
