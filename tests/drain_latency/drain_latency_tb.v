// Drain access latency of every staging bank, measured on the RTL
`timescale 1ns/1ps

module drain_latency_tb;

    localparam MAX_VECTORS = 16384;
    localparam MAX_BEATS   = 16384;
    localparam DEPTH       = 16;
    localparam CYCLE_LIMIT = 200000;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          prst_n = 1'b0;

    reg          ing_valid = 1'b0;
    wire         ing_ready;
    reg  [255:0] ing_data = 256'd0;
    reg  [7:0]   ing_meshlet = 8'd0;
    reg  [3:0]   ing_attr = 4'd0;
    reg          ing_last_vertex = 1'b0;
    reg          ing_last_attr = 1'b0;

    wire         ras_req_ready;
    wire         ras_free_ready;
    wire         ras_valid;
    wire [127:0] ras_data;
    wire [7:0]   ras_meshlet;
    wire [3:0]   ras_attr;
    wire [7:0]   ras_vertex;
    wire         ras_high;
    wire         ras_last;
    wire [1:0]   ras_status;

    wire         axi_awvalid;
    wire [3:0]   axi_awid;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire         axi_wvalid;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    reg          axi_bvalid = 1'b0;
    wire         axi_bready;
    wire         axi_arvalid;
    wire [3:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire         axi_rready;

    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         apb_irq;
    wire [15:0]  scan_out;

    pontoise_asp dut (
        .clk              (clk),
        .pclk             (pclk),
        .rst_n            (rst_n),
        .prst_n           (prst_n),
        .ing_valid        (ing_valid),
        .ing_ready        (ing_ready),
        .ing_data         (ing_data),
        .ing_meshlet      (ing_meshlet),
        .ing_attr         (ing_attr),
        .ing_last_vertex  (ing_last_vertex),
        .ing_last_attr    (ing_last_attr),
        .ras_req_valid    (1'b0),
        .ras_req_ready    (ras_req_ready),
        .ras_req_meshlet  (8'd0),
        .ras_free_valid   (1'b0),
        .ras_free_ready   (ras_free_ready),
        .ras_free_meshlet (8'd0),
        .ras_valid        (ras_valid),
        .ras_ready        (1'b1),
        .ras_data         (ras_data),
        .ras_meshlet      (ras_meshlet),
        .ras_attr         (ras_attr),
        .ras_vertex       (ras_vertex),
        .ras_high         (ras_high),
        .ras_last         (ras_last),
        .ras_status       (ras_status),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (1'b1),
        .axi_awid         (axi_awid),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (1'b1),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bid          (4'd0),
        .axi_bresp        (2'd0),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (1'b1),
        .axi_arid         (axi_arid),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_rvalid       (1'b0),
        .axi_rready       (axi_rready),
        .axi_rid          (4'd0),
        .axi_rdata        (256'd0),
        .axi_rresp        (2'd0),
        .axi_rlast        (1'b0),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_pstrb        (4'hf),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .apb_irq          (apb_irq),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out)
    );

    // Clocks
    always #0.5 clk = ~clk;

    initial begin
        #3.37;
        forever begin
            pclk = 1'b1;
            #5.0;
            pclk = 1'b0;
            #5.0;
        end
    end

    integer edge_count = 0;
    integer errors = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // Case files
    reg [269:0] vectors [0:MAX_VECTORS-1];
    reg [255:0] beats   [0:MAX_BEATS-1];
    reg [31:0]  counts  [0:1];
    reg [1023:0] case_dir;
    integer     limit;
    integer     vector_total;
    integer     beat_total;

    // Ingress, one vector a cycle while the block takes them
    reg     traffic_on = 1'b0;
    integer vector_index = 0;

    always @(posedge clk) begin
        if (ing_valid && ing_ready) begin
            vector_index = vector_index + 1;
        end
        if (traffic_on && vector_index < vector_total) begin
            ing_valid       <= 1'b1;
            ing_data        <= vectors[vector_index][255:0];
            ing_meshlet     <= vectors[vector_index][263:256];
            ing_attr        <= vectors[vector_index][267:264];
            ing_last_vertex <= vectors[vector_index][268];
            ing_last_attr   <= vectors[vector_index][269];
        end else begin
            ing_valid <= 1'b0;
        end
    end

    // L2 fabric: takes every AW and W at once and answers each burst with OKAY
    integer w_count = 0;
    integer bursts_done = 0;
    integer b_count = 0;
    integer data_errors = 0;

    always @(posedge clk) begin
        if (axi_wvalid) begin
            if (w_count >= beat_total) begin
                $display("FAIL: W beat %0d is beyond the %0d beats of the case", w_count, beat_total);
                errors = errors + 1;
            end else if (axi_wstrb !== 32'hffff_ffff || axi_wdata !== beats[w_count]) begin
                if (data_errors < 5) begin
                    $display("FAIL: W beat %0d is %h strobe %h, expected %h", w_count, axi_wdata, axi_wstrb, beats[w_count]);
                end
                data_errors = data_errors + 1;
            end
            w_count = w_count + 1;
            if (axi_wlast) begin
                bursts_done = bursts_done + 1;
            end
        end
        if (axi_bvalid && axi_bready) begin
            b_count = b_count + 1;
        end
        axi_bvalid <= (bursts_done > b_count);
    end

    // APB
    task apb_write(input [11:0] address, input [31:0] data);
        integer waits;
        begin
            @(posedge pclk);
            #1;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b1;
            apb_paddr   = address;
            apb_pwdata  = data;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            waits = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && waits < 400) begin
                @(posedge pclk);
                waits = waits + 1;
            end
            if (apb_pready !== 1'b1) begin
                $display("FAIL: APB write to %h not answered", address);
                errors = errors + 1;
            end else if (apb_pslverr !== 1'b0) begin
                $display("FAIL: APB write to %h answered with PSLVERR", address);
                errors = errors + 1;
            end
            #1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
        end
    endtask

    // Read requests in flight, one queue per quad
    reg  [31:0] request_edge [0:4*DEPTH-1];
    reg  [3:0]  request_bank [0:4*DEPTH-1];
    reg  [7:0]  request_row  [0:4*DEPTH-1];
    integer     queue_head   [0:3];
    integer     queue_tail   [0:3];

    // Results by bank
    integer bank_reads   [0:15];
    integer bank_min     [0:15];
    integer bank_max     [0:15];
    integer bank_sum     [0:15];
    integer bank_errors  [0:15];

    function [63:0] bank_word(input [3:0] bank, input [7:0] row);
        case (bank)
            4'd0:  bank_word = dut.u_stage.bank[0].u_bank.u_sram.u_macro.mem[row];
            4'd1:  bank_word = dut.u_stage.bank[1].u_bank.u_sram.u_macro.mem[row];
            4'd2:  bank_word = dut.u_stage.bank[2].u_bank.u_sram.u_macro.mem[row];
            4'd3:  bank_word = dut.u_stage.bank[3].u_bank.u_sram.u_macro.mem[row];
            4'd4:  bank_word = dut.u_stage.bank[4].u_bank.u_sram.u_macro.mem[row];
            4'd5:  bank_word = dut.u_stage.bank[5].u_bank.u_sram.u_macro.mem[row];
            4'd6:  bank_word = dut.u_stage.bank[6].u_bank.u_sram.u_macro.mem[row];
            4'd7:  bank_word = dut.u_stage.bank[7].u_bank.u_sram.u_macro.mem[row];
            4'd8:  bank_word = dut.u_stage.bank[8].u_bank.u_sram.u_macro.mem[row];
            4'd9:  bank_word = dut.u_stage.bank[9].u_bank.u_sram.u_macro.mem[row];
            4'd10: bank_word = dut.u_stage.bank[10].u_bank.u_sram.u_macro.mem[row];
            4'd11: bank_word = dut.u_stage.bank[11].u_bank.u_sram.u_macro.mem[row];
            4'd12: bank_word = dut.u_stage.bank[12].u_bank.u_sram.u_macro.mem[row];
            4'd13: bank_word = dut.u_stage.bank[13].u_bank.u_sram.u_macro.mem[row];
            4'd14: bank_word = dut.u_stage.bank[14].u_bank.u_sram.u_macro.mem[row];
            default: bank_word = dut.u_stage.bank[15].u_bank.u_sram.u_macro.mem[row];
        endcase
    endfunction

    function [63:0] word_register(input integer slot);
        case (slot)
            0: word_register = dut.u_axi.word[0].data;
            1: word_register = dut.u_axi.word[1].data;
            2: word_register = dut.u_axi.word[2].data;
            default: word_register = dut.u_axi.word[3].data;
        endcase
    endfunction

    // A word register counts as loaded when its own gated clock has pulsed,
    // so a gate that fires without a request, or never fires, is seen.
    reg [3:0] word_clocked = 4'd0;
    reg       measuring = 1'b0;

    always @(posedge dut.u_axi.word[0].word_clk) word_clocked[0] = measuring;
    always @(posedge dut.u_axi.word[1].word_clk) word_clocked[1] = measuring;
    always @(posedge dut.u_axi.word[2].word_clk) word_clocked[2] = measuring;
    always @(posedge dut.u_axi.word[3].word_clk) word_clocked[3] = measuring;

    // Sampled in mid-cycle, when every register of the last edge has settled
    reg [11:0] source_armed = 12'hfff;
    integer    quad;
    integer    slot;
    integer    position;
    integer    latency;
    reg [2:0]  source;
    reg [3:0]  bank;
    reg [63:0] expected;

    always @(negedge clk) begin
        if (measuring) begin

            // Requests loaded at the last edge
            for (quad = 0; quad < 4; quad = quad + 1) begin
                if (dut.u_commit.rd_valid[quad] === 1'b1) begin
                    if (queue_tail[quad] - queue_head[quad] >= DEPTH) begin
                        $display("FAIL: more than %0d reads in flight on quad %0d", DEPTH, quad);
                        errors = errors + 1;
                    end else begin
                        position = DEPTH * quad + queue_tail[quad] % DEPTH;
                        request_edge[position] = edge_count;
                        request_bank[position] = 4 * quad + dut.u_commit.rd_bank[2 * quad +: 2];
                        request_row[position]  = dut.u_commit.rd_row[8 * quad +: 8];
                        queue_tail[quad] = queue_tail[quad] + 1;
                    end
                end else if (dut.u_commit.rd_valid[quad] !== 1'b0) begin
                    $display("FAIL: read request valid of quad %0d is %b", quad, dut.u_commit.rd_valid[quad]);
                    errors = errors + 1;
                end
            end

            // Words that reached the write-data register at the last edge
            for (slot = 0; slot < 4; slot = slot + 1) begin
                source = source_armed[3 * slot +: 3];
                if (word_clocked[slot] && source < 3'd4) begin
                    quad = source;
                    if (queue_tail[quad] == queue_head[quad]) begin
                        $display("FAIL: word slot %0d took quad %0d at edge %0d with no read outstanding",
                                 slot, quad, edge_count);
                        errors = errors + 1;
                    end else begin
                        position = DEPTH * quad + queue_head[quad] % DEPTH;
                        queue_head[quad] = queue_head[quad] + 1;
                        bank = request_bank[position];
                        latency = edge_count - request_edge[position];
                        expected = bank_word(bank, request_row[position]);
                        if (word_register(slot) !== expected) begin
                            if (bank_errors[bank] < 3) begin
                                $display("FAIL: bank %0d row %0d reached slot %0d as %h, the bank holds %h",
                                         bank, request_row[position], slot, word_register(slot), expected);
                            end
                            bank_errors[bank] = bank_errors[bank] + 1;
                        end
                        bank_reads[bank] = bank_reads[bank] + 1;
                        bank_sum[bank] = bank_sum[bank] + latency;
                        if (latency < bank_min[bank]) begin
                            bank_min[bank] = latency;
                        end
                        if (latency > bank_max[bank]) begin
                            bank_max[bank] = latency;
                        end
                    end
                end
            end
        end
        word_clocked = 4'd0;
        source_armed = dut.u_axi.wd_src;
    end

    // W port edge of every beat. With WREADY high the port never stalls, so
    // a beat must reach the W port register at the first edge that three
    // things allow: two edges after the write-data register (edge 6), one
    // edge after its AW was presented, and one edge after the beat before it.
    integer push_edge   [0:MAX_BEATS-1];
    integer burst_edge  [0:MAX_BEATS-1];
    integer burst_first [0:MAX_BEATS];
    integer push_count  = 0;
    integer burst_count = 0;
    integer port_count  = 0;
    integer port_burst  = 0;
    integer port_edge   = 0;
    integer port_early  = 0;
    integer port_late   = 0;
    integer port_min    = 1 << 30;
    integer port_max    = 0;
    integer earliest;
    initial burst_first[0] = 0;

    always @(negedge clk) begin
        if (measuring) begin
            if (dut.u_axi.gather_full === 1'b1 && push_count < MAX_BEATS) begin
                push_edge[push_count] = edge_count;
                push_count = push_count + 1;
            end
            if (axi_awvalid === 1'b1 && burst_count < MAX_BEATS) begin
                burst_edge[burst_count] = edge_count;
                burst_first[burst_count + 1] = burst_first[burst_count] + axi_awlen + 1;
                burst_count = burst_count + 1;
            end
            if (axi_wvalid === 1'b1) begin
                while (port_burst < burst_count && port_count >= burst_first[port_burst + 1]) begin
                    port_burst = port_burst + 1;
                end
                if (port_count >= push_count || port_burst >= burst_count) begin
                    port_early = port_early + 1;
                end else begin
                    earliest = push_edge[port_count] + 2;
                    if (burst_edge[port_burst] + 1 > earliest) begin
                        earliest = burst_edge[port_burst] + 1;
                    end
                    if (port_count > 0 && port_edge + 1 > earliest) begin
                        earliest = port_edge + 1;
                    end
                    if (edge_count < earliest) begin
                        port_early = port_early + 1;
                    end else if (edge_count > earliest) begin
                        if (port_late < 5) begin
                            $display("FAIL: W beat %0d reached the port at edge %0d, it could at edge %0d",
                                     port_count, edge_count, earliest);
                        end
                        port_late = port_late + 1;
                    end
                    if (edge_count - push_edge[port_count] < port_min) begin
                        port_min = edge_count - push_edge[port_count];
                    end
                    if (edge_count - push_edge[port_count] > port_max) begin
                        port_max = edge_count - push_edge[port_count];
                    end
                end
                port_edge = edge_count;
                port_count = port_count + 1;
            end
        end
    end

    // Run
    integer passed = 0;
    integer failed = 0;
    integer index;
    integer cycles;
    reg     done;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/mixed";
        end
        if (!$value$plusargs("limit=%d", limit)) begin
            limit = 5;
        end

        counts[0] = 32'hxxxx_xxxx;
        counts[1] = 32'hxxxx_xxxx;
        $readmemh({case_dir, "/count.hex"}, counts);
        if (^counts[0] === 1'bx || ^counts[1] === 1'bx || counts[0] == 0 || counts[0] > MAX_VECTORS
                || counts[1] == 0 || counts[1] > MAX_BEATS) begin
            $display("FAIL: %0s/count.hex is missing or out of range", case_dir);
            $display("0 passed, 1 failed");
            $fatal(1, "no case to run");
        end
        vector_total = counts[0];
        beat_total = counts[1];
        vectors[vector_total - 1] = {270{1'bx}};
        beats[beat_total - 1] = {256{1'bx}};
        $readmemh({case_dir, "/ingress.hex"}, vectors, 0, vector_total - 1);
        $readmemh({case_dir, "/wbeats.hex"}, beats, 0, beat_total - 1);
        if (^vectors[vector_total - 1] === 1'bx || ^beats[beat_total - 1] === 1'bx) begin
            $display("FAIL: %0s holds fewer vectors or beats than count.hex gives", case_dir);
            $display("0 passed, 1 failed");
            $fatal(1, "no case to run");
        end
        $display("case %0s: %0d vectors, %0d beats, limit %0d cycles", case_dir, vector_total, beat_total, limit);

        for (quad = 0; quad < 4; quad = quad + 1) begin
            queue_head[quad] = 0;
            queue_tail[quad] = 0;
        end
        for (index = 0; index < 16; index = index + 1) begin
            bank_reads[index]  = 0;
            bank_min[index]    = 1 << 30;
            bank_max[index]    = 0;
            bank_sum[index]    = 0;
            bank_errors[index] = 0;
        end

        // Power-up reset, both resets low together for longer than the minimum
        rst_n  = 1'b0;
        prst_n = 1'b0;
        #100;
        @(negedge clk);
        rst_n  = 1'b1;
        prst_n = 1'b1;
        repeat (8) @(posedge pclk);
        measuring = 1'b1;

        // Ring of 128 pages at 0x10_0000_0000, then enable
        apb_write(12'h00c, 32'h0000_0000);
        apb_write(12'h010, 32'h0000_0010);
        apb_write(12'h014, 32'd128);
        apb_write(12'h004, 32'h0000_0001);
        traffic_on = 1'b1;

        // Until every beat is written and answered, then let the pipe empty
        cycles = 0;
        done = 1'b0;
        while (!done && cycles < CYCLE_LIMIT) begin
            @(posedge clk);
            cycles = cycles + 1;
            done = (w_count >= beat_total) && (b_count == bursts_done) && !axi_bvalid;
        end
        repeat (50) @(posedge clk);
        @(negedge clk);
        #0.1;
        measuring = 1'b0;

        if (!done) begin
            $display("FAIL: time-out after %0d cycles, %0d of %0d vectors taken, %0d of %0d beats written",
                     cycles, vector_index, vector_total, w_count, beat_total);
            errors = errors + 1;
        end
        if (data_errors != 0) begin
            $display("FAIL: %0d W beats differ from the case", data_errors);
            errors = errors + 1;
        end
        for (quad = 0; quad < 4; quad = quad + 1) begin
            if (queue_tail[quad] != queue_head[quad]) begin
                $display("FAIL: %0d reads of quad %0d never reached the write-data register",
                         queue_tail[quad] - queue_head[quad], quad);
                errors = errors + 1;
            end
        end

        // Table by bank
        $display("bank  quad  reads  min  max  mean   result");
        for (index = 0; index < 16; index = index + 1) begin
            if (bank_reads[index] == 0) begin
                $display("%4d  %4d  %5d    -    -     -   FAIL (never read)", index, index / 4, 0);
                failed = failed + 1;
            end else begin
                $display("%4d  %4d  %5d  %3d  %3d  %4.2f   %0s", index, index / 4, bank_reads[index],
                         bank_min[index], bank_max[index], 1.0 * bank_sum[index] / bank_reads[index],
                         (bank_max[index] > limit) ? "FAIL (over the limit)" :
                         (bank_errors[index] != 0) ? "FAIL (wrong data)" : "pass");
                if (bank_max[index] > limit || bank_errors[index] != 0) begin
                    failed = failed + 1;
                end else begin
                    passed = passed + 1;
                end
            end
        end
        $display("W port: %0d beats, %0d to %0d edges after the write-data register, %0d late, %0d before the data or AW",
                 port_count, port_min, port_max, port_late, port_early);
        if (port_count != beat_total || port_late != 0 || port_early != 0 || port_min != 2) begin
            $display("FAIL: the W port register is not reached at the first edge that the beat and its AW allow");
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end
        if (errors == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "drain latency check failed");
        end
        $finish;
    end

endmodule
