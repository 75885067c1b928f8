// Ingress framing and admission testbench
`timescale 1ns/1ps

module tb_ingress;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg          ing_valid;
    wire         ing_ready;
    reg  [255:0] ing_data;
    reg  [7:0]   ing_meshlet;
    reg  [3:0]   ing_attr;
    reg          ing_last_vertex;
    reg          ing_last_attr;
    wire [7:0]   adm_tag;
    wire         adm_ok;
    wire [7:0]   adm_next_tag;
    wire         adm_next_ok;
    wire         adm_take;
    wire         sect_valid;
    wire         sect_wake;
    reg          sect_ready;
    wire [7:0]   sect_tag;
    wire [3:0]   sect_attr;
    wire [7:0]   sect_first;
    wire [6:0]   sect_count_m1;
    wire         sect_last;
    wire         lane_valid;
    reg          lane_ready;
    wire [255:0] lane_data;
    wire         lane_first;
    wire         lane_last;
    wire         busy;

    asp_ingress dut (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .ing_valid       (ing_valid),
        .ing_ready       (ing_ready),
        .ing_data        (ing_data),
        .ing_meshlet     (ing_meshlet),
        .ing_attr        (ing_attr),
        .ing_last_vertex (ing_last_vertex),
        .ing_last_attr   (ing_last_attr),
        .adm_tag         (adm_tag),
        .adm_ok          (adm_ok),
        .adm_next_tag    (adm_next_tag),
        .adm_next_ok     (adm_next_ok),
        .adm_take        (adm_take),
        .sect_valid      (sect_valid),
        .sect_wake       (sect_wake),
        .sect_ready      (sect_ready),
        .sect_tag        (sect_tag),
        .sect_attr       (sect_attr),
        .sect_first      (sect_first),
        .sect_count_m1   (sect_count_m1),
        .sect_last       (sect_last),
        .lane_valid      (lane_valid),
        .lane_ready      (lane_ready),
        .lane_data       (lane_data),
        .lane_first      (lane_first),
        .lane_last       (lane_last),
        .busy            (busy)
    );

    // Settings
    integer seed;
    integer start_seed;
    integer scenario;
    integer offer_percent;
    integer lane_percent;
    integer sect_percent;
    integer release_delay;
    integer omit_percent;
    integer disable_from;
    integer disable_to;
    integer errors;
    integer cycle;

    // Stimulus: one entry per vector
    reg [255:0] vector_data [$];
    reg [7:0]   vector_tag [$];
    reg [3:0]   vector_attr [$];
    reg         vector_last_vertex [$];
    reg         vector_last_attr [$];
    integer     vector_meshlet [$];

    // Expected lane transfers and sections
    reg         expect_first [$];
    reg         expect_last [$];
    reg [7:0]   expect_sect_tag [$];
    reg [3:0]   expect_sect_attr [$];
    reg [7:0]   expect_sect_first [$];
    reg [6:0]   expect_sect_count_m1 [$];
    reg         expect_sect_last [$];
    reg [7:0]   meshlet_tags [$];
    integer     meshlet_total;

    function automatic [255:0] random_vector;
        integer n;
        begin
            for (n = 0; n < 8; n = n + 1)
                random_vector[32 * n +: 32] = $random(seed);
        end
    endfunction

    task automatic add_meshlet(input [7:0] tag, input integer vertices, input integer attributes);
        integer a;
        integer v;
        reg [3:0] attr;
        reg omit;
        reg [255:0] data;
        reg [7:0] shown_tag;
        reg [3:0] shown_attr;
        reg last_vertex;
        reg last_attr;
        reg [7:0] first;
        reg [6:0] count_m1;
        begin
            meshlet_tags.push_back(tag);
            for (a = 0; a < attributes; a = a + 1) begin
                attr = $random(seed);
                for (v = 0; v < vertices; v = v + 1) begin
                    data = random_vector();
                    // Tags and attribute indices of later vectors are ignored
                    shown_tag = (a == 0 && v == 0) ? tag : $random(seed);
                    shown_attr = (v == 0) ? attr : $random(seed);
                    omit = ($unsigned($random(seed)) % 100) < omit_percent;
                    last_vertex = v == vertices - 1 && !(v == 255 && omit);
                    last_attr = v == vertices - 1 && a == attributes - 1 && !(a == 15 && omit);
                    first = (v >= 128) ? 8'd128 : 8'd0;
                    count_m1 = v - first;
                    vector_data.push_back(data);
                    vector_meshlet.push_back(meshlet_total);
                    vector_tag.push_back(shown_tag);
                    vector_attr.push_back(shown_attr);
                    vector_last_vertex.push_back(last_vertex);
                    vector_last_attr.push_back(last_attr);
                    last_vertex = v == 0 || v == 128;
                    expect_first.push_back(last_vertex);
                    last_vertex = v == vertices - 1 || v == 127;
                    expect_last.push_back(last_vertex);
                    expect_sect_tag.push_back(tag);
                    expect_sect_attr.push_back(attr);
                    expect_sect_first.push_back(first);
                    expect_sect_count_m1.push_back(count_m1);
                    last_attr = v == vertices - 1 && a == attributes - 1;
                    expect_sect_last.push_back(last_attr);
                end
            end
            meshlet_total = meshlet_total + 1;
        end
    endtask

    // Commit model
    // A tag shows in flight from the second cycle after its admission and
    // turns idle release_delay cycles after its last section was taken. Both
    // lookups are answered a cycle after they are asked, and a tag taken in
    // the cycle of a lookup reads as busy, as in commit.
    reg     shown_busy [0:255];
    reg     truly_busy [0:255];
    integer release_at [0:255];
    reg     taken;
    reg [7:0] taken_tag;
    reg     adm_idle;
    reg     adm_next_idle;
    reg [7:0] asked_tag;
    reg [7:0] asked_next_tag;
    wire    enabled = !(cycle >= disable_from && cycle < disable_to);

    assign adm_ok = enabled & adm_idle;
    assign adm_next_ok = enabled & adm_next_idle;

    // Driver
    integer sent;
    integer stall_cycles;
    integer lane_moves;
    integer first_move;
    integer last_move;

    always @(negedge clk) begin
        if (rst) begin
            ing_valid  <= 1'b0;
            lane_ready <= 1'b0;
            sect_ready <= 1'b0;
        end else begin
            lane_ready <= ($unsigned($random(seed)) % 100) < lane_percent;
            sect_ready <= ($unsigned($random(seed)) % 100) < sect_percent;
            if (!ing_valid && sent < vector_data.size() && ($unsigned($random(seed)) % 100) < offer_percent) begin
                ing_valid       <= 1'b1;
                ing_data        <= vector_data[sent];
                ing_meshlet     <= vector_tag[sent];
                ing_attr        <= vector_attr[sent];
                ing_last_vertex <= vector_last_vertex[sent];
                ing_last_attr   <= vector_last_attr[sent];
            end
        end
    end

    // Monitor
    integer moved;
    integer admitted;
    integer n;
    integer window_stalls;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst) begin
            // Ingress port
            if (ing_valid && ing_ready) begin
                sent = sent + 1;
                ing_valid <= 1'b0;
            end else if (ing_valid && sent > 0) begin
                stall_cycles = stall_cycles + 1;
                if (!enabled)
                    window_stalls = window_stalls + 1;
            end

            // Admission
            if (adm_take) begin
                if (!enabled || !((adm_ok && asked_tag == adm_tag) || (adm_next_ok && asked_next_tag == adm_tag))) begin
                    $display("ERROR cycle %0d: tag %0d admitted without an answer for it", cycle, adm_tag);
                    errors = errors + 1;
                end
                if (truly_busy[adm_tag]) begin
                    $display("ERROR cycle %0d: tag %0d admitted while in flight", cycle, adm_tag);
                    errors = errors + 1;
                end
                if (admitted >= meshlet_total || adm_tag != meshlet_tags[admitted]) begin
                    $display("ERROR cycle %0d: admitted tag %0d out of order", cycle, adm_tag);
                    errors = errors + 1;
                end
                truly_busy[adm_tag] = 1'b1;
                admitted = admitted + 1;
            end
            adm_idle <= !shown_busy[adm_tag] && !(taken && taken_tag == adm_tag);
            adm_next_idle <= !shown_busy[adm_next_tag] && !(taken && taken_tag == adm_next_tag);
            asked_tag <= adm_tag;
            asked_next_tag <= adm_next_tag;
            if (taken)
                shown_busy[taken_tag] = 1'b1;
            taken = adm_take;
            taken_tag = adm_tag;
            for (n = 0; n < 256; n = n + 1) begin
                if (release_at[n] == cycle) begin
                    shown_busy[n] = 1'b0;
                    truly_busy[n] = 1'b0;
                    release_at[n] = -1;
                end
            end

            // Lane and section outputs
            if (sect_valid && sect_ready && !(lane_valid && lane_ready)) begin
                $display("ERROR cycle %0d: section taken without its last vector", cycle);
                errors = errors + 1;
            end
            if (lane_valid && lane_ready) begin
                if (moved >= vector_data.size()) begin
                    $display("ERROR cycle %0d: unexpected lane vector", cycle);
                    errors = errors + 1;
                end else begin
                    if (lane_data !== vector_data[moved] || lane_first !== expect_first[moved] || lane_last !== expect_last[moved]) begin
                        $display("ERROR cycle %0d: vector %0d data or framing differs (first %b last %b)", cycle, moved, lane_first, lane_last);
                        errors = errors + 1;
                    end
                    if (vector_meshlet[moved] >= admitted) begin
                        $display("ERROR cycle %0d: vector %0d passed before its meshlet was admitted", cycle, moved);
                        errors = errors + 1;
                    end
                    if (expect_last[moved]) begin
                        if (!(sect_valid && sect_ready)) begin
                            $display("ERROR cycle %0d: last vector %0d without its section", cycle, moved);
                            errors = errors + 1;
                        end else if (sect_tag !== expect_sect_tag[moved] || sect_attr !== expect_sect_attr[moved]
                                     || sect_first !== expect_sect_first[moved] || sect_count_m1 !== expect_sect_count_m1[moved]
                                     || sect_last !== expect_sect_last[moved]) begin
                            $display("ERROR cycle %0d: section %0d/%0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d/%0d", cycle,
                                     sect_tag, sect_attr, sect_first, sect_count_m1, sect_last,
                                     expect_sect_tag[moved], expect_sect_attr[moved], expect_sect_first[moved],
                                     expect_sect_count_m1[moved], expect_sect_last[moved]);
                            errors = errors + 1;
                        end
                        if (expect_sect_last[moved])
                            release_at[expect_sect_tag[moved]] = cycle + 1 + release_delay;
                    end else if (sect_valid) begin
                        $display("ERROR cycle %0d: section offered with vector %0d", cycle, moved);
                        errors = errors + 1;
                    end
                end
                if (lane_moves == 0)
                    first_move = cycle;
                last_move = cycle;
                lane_moves = lane_moves + 1;
                moved = moved + 1;
            end
        end
    end

    // Scenarios
    integer m;
    integer vertices;
    integer attributes;
    integer timeout;
    integer bubbles;
    reg [7:0] tag;

    initial begin
        errors = 0;
        cycle = 0;
        sent = 0;
        moved = 0;
        admitted = 0;
        stall_cycles = 0;
        window_stalls = 0;
        lane_moves = 0;
        first_move = 0;
        last_move = 0;
        meshlet_total = 0;
        taken = 1'b0;
        taken_tag = 8'd0;
        adm_idle = 1'b0;
        adm_next_idle = 1'b0;
        asked_tag = 8'd0;
        asked_next_tag = 8'd0;
        for (n = 0; n < 256; n = n + 1) begin
            shown_busy[n] = 1'b0;
            truly_busy[n] = 1'b0;
            release_at[n] = -1;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        start_seed = seed;
        if (!$value$plusargs("scenario=%d", scenario))
            scenario = 0;
        offer_percent = 100;
        lane_percent = 100;
        sect_percent = 100;
        release_delay = 0;
        omit_percent = 0;
        disable_from = 0;
        disable_to = 0;

        case (scenario)
            // Back to back at full rate, 256-vertex attributes split in two
            0: begin
                add_meshlet(8'd1, 256, 2);
                add_meshlet(8'd2, 128, 1);
                add_meshlet(8'd3, 129, 3);
                for (m = 0; m < 6; m = m + 1) begin
                    tag = 10 + m;
                    add_meshlet(tag, 1, 1);
                end
                add_meshlet(8'd4, 1, 16);
                add_meshlet(8'd5, 7, 5);
                add_meshlet(8'd6, 255, 1);
                add_meshlet(8'd7, 64, 4);
            end
            // Random meshlets over few tags with stalls on every side
            1: begin
                offer_percent = 80;
                lane_percent = 75;
                sect_percent = 60;
                release_delay = 20;
                omit_percent = 50;
                for (m = 0; m < 40; m = m + 1) begin
                    case ($unsigned($random(seed)) % 6)
                        0: vertices = 1;
                        1: vertices = 128;
                        2: vertices = 129;
                        3: vertices = 256;
                        default: vertices = 1 + $unsigned($random(seed)) % 256;
                    endcase
                    attributes = ($unsigned($random(seed)) % 4 == 0) ? 16 : 1 + $unsigned($random(seed)) % 4;
                    tag = $unsigned($random(seed)) % 6;
                    add_meshlet(tag, vertices, attributes);
                end
            end
            // One tag again right behind itself is held until commit frees it
            2: begin
                release_delay = 40;
                add_meshlet(8'd9, 1, 1);
                add_meshlet(8'd9, 1, 1);
                add_meshlet(8'd9, 3, 2);
                add_meshlet(8'd8, 1, 1);
                add_meshlet(8'd8, 2, 1);
            end
            // Admission closed for a while with traffic waiting
            default: begin
                disable_from = 12;
                disable_to = 80;
                add_meshlet(8'd20, 3, 2);
                add_meshlet(8'd21, 2, 2);
                add_meshlet(8'd22, 5, 1);
            end
        endcase

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        timeout = 0;
        while ((moved < vector_data.size() || busy) && timeout < 20 * vector_data.size() + 2000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        repeat (10) @(posedge clk);

        if (moved != vector_data.size() || admitted != meshlet_total) begin
            $display("ERROR %0d of %0d vectors and %0d of %0d meshlets passed", moved, vector_data.size(), admitted, meshlet_total);
            errors = errors + 1;
        end
        if (busy || !ing_ready) begin
            $display("ERROR ingress not idle at the end");
            errors = errors + 1;
        end

        bubbles = (last_move - first_move + 1) - lane_moves;
        case (scenario)
            0: begin
                if (stall_cycles != 0 || bubbles != 0) begin
                    $display("ERROR %0d input stall cycles and %0d output bubbles at full rate", stall_cycles, bubbles);
                    errors = errors + 1;
                end
            end
            2: begin
                if (stall_cycles < 2 * release_delay) begin
                    $display("ERROR same-tag meshlets were not held (%0d stall cycles)", stall_cycles);
                    errors = errors + 1;
                end
            end
            3: begin
                if (window_stalls < (disable_to - disable_from) - 4) begin
                    $display("ERROR ingress kept accepting with admission closed (%0d stall cycles)", window_stalls);
                    errors = errors + 1;
                end
            end
            default: ;
        endcase

        $display("ingress scenario %0d seed=%0d: %0d vectors, %0d meshlets, %0d input stall cycles, %0d output bubbles, %0d errors",
                 scenario, start_seed, moved, admitted, stall_cycles, bubbles, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
