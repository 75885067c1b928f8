// Root clock gates shut while idle, and copies of unit gates in step with them
`timescale 1ns/1ps

// The gate cell of every unit root and of every copy of a unit gate, found by
// instance name. The names are the same in the RTL and in the netlists, where
// they are escaped. The checks only run with +idle_gates and +clone_gates, so
// that the bench still builds and runs without them.
module asp_tb_idle_gates;

    localparam int ROOT_GATES = 18;
    localparam int GATES = 30;
    localparam int COPIES = 17;

    string  gate_name [GATES] = '{
        "lane[0].u_lane.u_gate.u_icg", "lane[1].u_lane.u_gate.u_icg", "lane[2].u_lane.u_gate.u_icg",
        "lane[3].u_lane.u_gate.u_icg", "lane[4].u_lane.u_gate.u_icg", "lane[5].u_lane.u_gate.u_icg",
        "lane[6].u_lane.u_gate.u_icg", "lane[7].u_lane.u_gate.u_icg", "u_stage.u_gate.u_icg",
        "u_commit.u_gate.u_icg", "u_commit.u_tag_gate.u_icg", "u_axi.u_gate.u_icg", "u_refetch.u_gate.u_icg",
        "u_refetch.lane[0].u_gate.u_icg", "u_refetch.lane[1].u_gate.u_icg", "u_refetch.lane[2].u_gate.u_icg",
        "u_refetch.lane[3].u_gate.u_icg", "u_apb.u_regs.u_regs_gate.u_icg",
        "u_stage.pair[0].u_gate.u_icg", "u_stage.pair[1].u_gate.u_icg", "u_stage.pair[2].u_gate.u_icg",
        "u_stage.pair[3].u_gate.u_icg", "u_stage.pair[4].u_gate.u_icg", "u_stage.pair[5].u_gate.u_icg",
        "u_stage.pair[6].u_gate.u_icg", "u_stage.pair[7].u_gate.u_icg", "u_stage.quad[0].u_gate.u_icg",
        "u_stage.quad[1].u_gate.u_icg", "u_stage.quad[2].u_gate.u_icg", "u_stage.quad[3].u_gate.u_icg"
    };

    // Copies of a unit gate, each with its own awake flop and reset copy,
    // and the unit gate whose edges they must repeat
    int     copy_gate [COPIES] = '{10, 13, 14, 15, 16, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29};
    int     copy_unit [COPIES] = '{9, 12, 12, 12, 12, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8};

    int     found [GATES] = '{default: 0};
    longint edges [GATES] = '{default: 0};
    longint idle_edges [GATES] = '{default: 0};
    logic   edge_seen [GATES] = '{default: 1'b0};
    longint copy_misses [COPIES] = '{default: 0};
    longint copy_cycles = 0;
    logic   enabled = 1'b0;
    logic   copies_enabled = 1'b0;
    logic   checked = 1'b0;

    initial begin
        enabled = $test$plusargs("idle_gates");
        copies_enabled = $test$plusargs("clone_gates");
    end

    // Index of a watched gate from the path of its watch instance, else -1
    function automatic int gate_number(input string path);
        string name;
        int first;
        name = "";
        for (int index = 0; index < path.len(); index++)
            if (path[index] != "\\" && path[index] != " ")
                name = {name, path.substr(index, index)};
        first = -1;
        for (int index = 0; index + 4 <= name.len() && first < 0; index++)
            if (name.substr(index, index + 3) == "dut.")
                first = index + 4;
        if (first < 0)
            return -1;
        for (int number = 0; number < GATES; number++)
            if (name.substr(first, name.len() - 1) == {gate_name[number], ".u_tb_gate_watch"})
                return number;
        return -1;
    endfunction

    // Every root gate must have opened during the traffic and stayed shut
    // through the whole idle window.
    always @(negedge pontoise_asp_tb.idle_window) begin
        if (enabled) begin
            checked = 1'b1;
            for (int number = 0; number < ROOT_GATES; number++) begin
                if (found[number] != 1)
                    pontoise_asp_tb.fail($sformatf("root clock gate %s found %0d times", gate_name[number],
                                                   found[number]));
                else if (edges[number] == idle_edges[number])
                    pontoise_asp_tb.fail($sformatf("root clock gate %s never opened", gate_name[number]));
                else if (idle_edges[number] != 0)
                    pontoise_asp_tb.fail($sformatf("root clock gate %s gave %0d edges in the idle window",
                                                   gate_name[number], idle_edges[number]));
            end
            $display("idle gates: %0d root clock gates checked", ROOT_GATES);
        end
        if (copies_enabled)
            $display("clone gates: %0d copies compared with their unit gates over %0d cycles", COPIES, copy_cycles);
    end

    // Every copy gives an edge exactly where its unit gate does. The
    // comparison starts once the first reset edges have set the awake flops
    // and reset copies, which have no reset of their own.
    always @(negedge pontoise_asp_tb.clk) begin
        if (copies_enabled && pontoise_asp_tb.cycle == 8) begin
            for (int number = 0; number < GATES; number++)
                if (found[number] != 1)
                    pontoise_asp_tb.fail($sformatf("clock gate %s found %0d times", gate_name[number], found[number]));
        end
        if (copies_enabled && pontoise_asp_tb.cycle >= 8) begin
            copy_cycles += 1;
            for (int copy = 0; copy < COPIES; copy++)
                if (edge_seen[copy_gate[copy]] != edge_seen[copy_unit[copy]]) begin
                    if (copy_misses[copy] == 0)
                        pontoise_asp_tb.fail($sformatf("clock gate %s gave %0d edges and its unit gate %s gave %0d in one cycle",
                                                       gate_name[copy_gate[copy]], edge_seen[copy_gate[copy]],
                                                       gate_name[copy_unit[copy]], edge_seen[copy_unit[copy]]));
                    copy_misses[copy] += 1;
                end
        end
        for (int number = 0; number < GATES; number++)
            edge_seen[number] = 1'b0;
    end

    final
        if (enabled && !checked)
            $display("BENCH FAIL %s: no idle window to check the root clock gates", pontoise_asp_tb.test_name);

endmodule

// Edge count of one clock gate cell
module asp_tb_gate_watch (
    input GCLK
);

    int number = -1;

    initial begin
        number = pontoise_asp_tb.u_idle_gates.gate_number($sformatf("%m"));
        if (number >= 0)
            pontoise_asp_tb.u_idle_gates.found[number] += 1;
    end

    always @(posedge GCLK) begin
        if (number >= 0) begin
            pontoise_asp_tb.u_idle_gates.edges[number] += 1;
            pontoise_asp_tb.u_idle_gates.edge_seen[number] = 1'b1;
            if (pontoise_asp_tb.idle_window)
                pontoise_asp_tb.u_idle_gates.idle_edges[number] += 1;
        end
    end

endmodule

bind pontoise_asp_tb asp_tb_idle_gates u_idle_gates ();
bind ICGx1_ASAP7_75t_L asp_tb_gate_watch u_tb_gate_watch (.GCLK(GCLK));
