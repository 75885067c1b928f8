// Sustained ingress rate with the lane data spread unevenly over the components
`timescale 1ns/1ps

module ingress_rate_tb #(
    parameter int GROUP_SIZE = 4
);

    localparam int WARM_UP = 3000;
    localparam int MAX_VECTORS = 131072;
    localparam int MAX_BEATS = 131072;
    localparam int MAX_CHUNKS = 1024;
    localparam int RING_PAGES = 2048;
    localparam int RING_BEATS = 128 * RING_PAGES;
    localparam longint STALL_LIMIT = 20000;
    localparam logic [39:0] RING_BASE = 40'h12_3400_0000;

    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] RING_BASE_LO = 12'h00C;
    localparam logic [11:0] RING_BASE_HI = 12'h010;
    localparam logic [11:0] RING_PAGES_REG = 12'h014;
    localparam logic [11:0] IRQ_STATUS = 12'h01C;
    localparam logic [11:0] RING_HEAD = 12'h030;
    localparam logic [11:0] RING_TAIL = 12'h034;
    localparam logic [11:0] PARAMS = 12'h038;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         prst_n = 1'b0;
    logic         ing_valid = 1'b0;
    logic         ing_ready;
    logic [255:0] ing_data = '0;
    logic [7:0]   ing_meshlet = '0;
    logic [3:0]   ing_attr = '0;
    logic         ing_last_vertex = 1'b0;
    logic         ing_last_attr = 1'b0;
    logic         ras_req_valid = 1'b0;
    logic [7:0]   ras_req_meshlet = '0;
    logic         ras_free_valid = 1'b0;
    logic         ras_free_ready;
    logic [7:0]   ras_free_meshlet = '0;
    logic         ras_req_ready;
    logic         ras_valid;
    logic [127:0] ras_data;
    logic [7:0]   ras_meshlet;
    logic [3:0]   ras_attr;
    logic [7:0]   ras_vertex;
    logic         ras_high;
    logic         ras_last;
    logic [1:0]   ras_status;
    logic         axi_awvalid;
    logic [3:0]   axi_awid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic         axi_wvalid;
    logic [255:0] axi_wdata;
    logic [31:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_bvalid = 1'b0;
    logic         axi_bready;
    logic         axi_arvalid;
    logic [3:0]   axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic         axi_rvalid = 1'b0;
    logic         axi_rready;
    logic [255:0] axi_rdata = '0;
    logic         axi_rlast = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         apb_irq;
    logic [15:0]  scan_out;

    pontoise_asp #(.GROUP_SIZE(GROUP_SIZE)) dut (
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
        .ras_req_valid    (ras_req_valid),
        .ras_req_ready    (ras_req_ready),
        .ras_req_meshlet  (ras_req_meshlet),
        .ras_free_valid   (ras_free_valid),
        .ras_free_ready   (ras_free_ready),
        .ras_free_meshlet (ras_free_meshlet),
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
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rid          (4'd0),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (2'd0),
        .axi_rlast        (axi_rlast),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_pstrb        (4'hF),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .apb_irq          (apb_irq),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out)
    );

    // Settings
    int wide_width = 22;
    int narrow_width = 7;
    int wide_count = 4;
    int measured = 20000;
    int free_min = 16;
    int free_max = 16;
    int refetch_percent = 0;
    int vertex_step = 1;
    int bound = 1000;
    int corrupt_beat = -1;
    int corrupt_read = -1;
    int seed = 1;
    int failures = 0;
    longint cycle_limit = 200000;
    logic [31:0] random_state;
    logic [31:0] traffic_state;
    longint cycle = 0;
    longint last_progress = 0;
    logic   traffic_on = 1'b0;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % 32'(high - low + 1));
    endfunction

    // Free delays, refetch choices and R latencies draw from a generator of
    // their own, so that the data and the B timing of a seed stay as they
    // were whatever these settings are.
    function automatic int pick_traffic(input int low, input int high);
        traffic_state = traffic_state ^ (traffic_state << 13);
        traffic_state = traffic_state ^ (traffic_state >> 17);
        traffic_state = traffic_state ^ (traffic_state << 5);
        return low + int'(traffic_state % 32'(high - low + 1));
    endfunction

    task automatic fail(input string text);
        failures = failures + 1;
        $display("FAIL: %s (cycle %0d)", text, cycle);
        if (failures >= 20) begin
            $display("ingress_rate FAIL: stopped after %0d failures", failures);
            $finish;
        end
    endtask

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

    // Watchdogs: a cycle limit for the whole run, and a hang
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!traffic_on || (ing_valid && ing_ready) || axi_wvalid || axi_arvalid || (axi_rvalid && axi_rready) ||
            (axi_bvalid && axi_bready) || (ras_free_valid && ras_free_ready) || ras_valid)
            last_progress <= cycle;
        if (cycle > cycle_limit) begin
            $display("ingress_rate BROKEN: watchdog after %0d cycles", cycle);
            $finish;
        end
        if (cycle - last_progress > STALL_LIMIT) begin
            $display("ingress_rate BROKEN: no progress for %0d cycles at cycle %0d", STALL_LIMIT, cycle);
            $finish;
        end
    end

    //--------------------------------------------------------------------
    // Meshlets and their expected chunks
    //--------------------------------------------------------------------

    logic [269:0] vectors [MAX_VECTORS];
    logic [255:0] beats [MAX_BEATS];
    int chunk_tag [MAX_CHUNKS];
    int chunk_start [MAX_CHUNKS];
    int chunk_end [MAX_CHUNKS];
    int chunk_first_vector [MAX_CHUNKS];
    int chunk_vertices [MAX_CHUNKS];
    int chunk_vectors [MAX_CHUNKS];
    int vector_total = 0;
    int beat_total = 0;
    int chunk_total = 0;
    longint lane_bits = 0;

    // Section being packed: lane stream words after the two header words
    logic [63:0]  section_words [2 + 8 * 67 + 3];
    int           section_length;
    logic [127:0] pack_buffer;
    int           pack_fill;

    task automatic put_bits(input logic [31:0] value, input int width);
        pack_buffer = pack_buffer | (128'(value) << pack_fill);
        pack_fill = pack_fill + width;
        if (pack_fill >= 64) begin
            section_words[section_length] = pack_buffer[63:0];
            section_length = section_length + 1;
            pack_buffer = pack_buffer >> 64;
            pack_fill = pack_fill - 64;
        end
    endtask

    // Packs component lane of the section from the vectors, by the spill
    // format rules, and returns the stream's word count.
    task automatic pack_lane(input int first_vector, input int count, input int lane, output int words);
        logic [31:0] codes [128];
        int start;
        start = section_length;
        for (int vertex = 0; vertex < count; vertex++) begin
            logic [31:0] value;
            logic [31:0] previous;
            logic [31:0] delta;
            value = vectors[first_vector + vertex][32 * lane +: 32];
            previous = vertex == 0 ? 32'd0 : vectors[first_vector + vertex - 1][32 * lane +: 32];
            delta = value - previous;
            codes[vertex] = {delta[30:0], 1'b0} ^ {32{delta[31]}};
        end
        pack_buffer = '0;
        pack_fill = 0;
        for (int group = 0; group < count; group += GROUP_SIZE) begin
            logic [31:0] combined;
            int width;
            combined = '0;
            for (int vertex = group; vertex < group + GROUP_SIZE && vertex < count; vertex++)
                combined = combined | codes[vertex];
            width = 0;
            for (int bit_index = 0; bit_index < 32; bit_index++)
                if (combined[bit_index])
                    width = bit_index + 1;
            put_bits(32'(width), 6);
            for (int vertex = group; vertex < group + GROUP_SIZE && vertex < count; vertex++)
                put_bits(codes[vertex], width);
        end
        if (pack_fill > 0) begin
            section_words[section_length] = pack_buffer[63:0];
            section_length = section_length + 1;
        end
        words = section_length - start;
    endtask

    // Values of one lane whose every group is exactly width bits wide: the
    // zigzag codes are drawn directly, one of each group with its top bit set.
    task automatic fill_lane(input int first_vector, input int count, input int lane, input int width);
        logic [31:0] previous;
        previous = '0;
        for (int group = 0; group < count; group += GROUP_SIZE) begin
            int size;
            int top;
            size = count - group < GROUP_SIZE ? count - group : GROUP_SIZE;
            top = pick(0, size - 1);
            for (int index = 0; index < size; index++) begin
                logic [31:0] code;
                logic [31:0] delta;
                code = width == 32 ? next_random() : next_random() & ((32'd1 << width) - 1);
                if (index == top)
                    code[width - 1] = 1'b1;
                delta = (code >> 1) ^ {32{code[0]}};
                previous = previous + delta;
                vectors[first_vector + group + index][32 * lane +: 32] = previous;
            end
        end
    endtask

    // One section: wide_count components picked at random get the wide width
    // and the others the narrow one. The section is packed at once, and each
    // lane length is checked against the length that its width gives.
    task automatic make_section(input int first_vector, input int count, input int first, input int attr,
                                input logic last, input int tag);
        int order [8];
        int groups;
        for (int lane = 0; lane < 8; lane++)
            order[lane] = lane;
        for (int lane = 7; lane > 0; lane--) begin
            int other;
            int swap;
            other = pick(0, lane);
            swap = order[lane];
            order[lane] = order[other];
            order[other] = swap;
        end
        for (int position = 0; position < 8; position++)
            fill_lane(first_vector, count, order[position], position < wide_count ? wide_width : narrow_width);

        groups = (count + GROUP_SIZE - 1) / GROUP_SIZE;
        section_words[0] = '0;
        section_words[1] = '0;
        section_words[1][6:0] = 7'(count - 1);
        section_words[1][15:8] = 8'(first);
        section_words[1][19:16] = 4'(attr);
        section_words[1][20] = last;
        section_words[1][28:24] = 5'(GROUP_SIZE);
        section_words[1][39:32] = 8'(tag);
        section_length = 2;
        for (int lane = 0; lane < 8; lane++) begin
            int words;
            int width;
            width = narrow_width;
            for (int position = 0; position < wide_count; position++)
                if (order[position] == lane)
                    width = wide_width;
            pack_lane(first_vector, count, lane, words);
            lane_bits = lane_bits + 6 * groups + width * count;
            if (words != (6 * groups + width * count + 63) / 64)
                fail($sformatf("bench packer: lane %0d of %0d values at width %0d gives %0d words", lane, count,
                               width, words));
            section_words[0][8 * lane +: 8] = 8'(words);
        end
        while (section_length % 4 != 0) begin
            section_words[section_length] = '0;
            section_length = section_length + 1;
        end
        if (beat_total + section_length / 4 > MAX_BEATS) begin
            $display("ingress_rate FAIL: the traffic needs more than %0d beats", MAX_BEATS);
            $finish;
        end
        for (int word = 0; word < section_length; word += 4) begin
            beats[beat_total] = {section_words[word + 3], section_words[word + 2], section_words[word + 1],
                                 section_words[word]};
            beat_total = beat_total + 1;
        end
    endtask

    task automatic make_meshlet(input int tag, input int vertices, input int attributes);
        chunk_start[chunk_total] = beat_total;
        chunk_first_vector[chunk_total] = vector_total;
        chunk_vertices[chunk_total] = vertices;
        chunk_vectors[chunk_total] = vertices * attributes;
        for (int attr = 0; attr < attributes; attr++) begin
            int first_vector;
            first_vector = vector_total + attr * vertices;
            for (int vertex = 0; vertex < vertices; vertex++) begin
                logic [269:0] vector;
                vector = '0;
                vector[263:256] = 8'(tag);
                vector[267:264] = 4'(attr);
                vector[268] = vertex == vertices - 1;
                vector[269] = vertex == vertices - 1 && attr == attributes - 1;
                vectors[first_vector + vertex] = vector;
            end
            for (int first = 0; first < vertices; first += 128)
                make_section(first_vector + first, vertices - first < 128 ? vertices - first : 128, first, attr,
                             attr == attributes - 1 && vertices - first <= 128, tag);
        end
        vector_total = vector_total + vertices * attributes;
        chunk_tag[chunk_total] = tag;
        chunk_end[chunk_total] = beat_total;
        chunk_total = chunk_total + 1;
    endtask

    //--------------------------------------------------------------------
    // Ingress: ing_valid stays high from the first vector to the last
    //--------------------------------------------------------------------

    int     accepted = 0;
    longint window_start = -1;
    longint window_end = -1;
    int     ready_low = 0;
    int     ready_low_total = 0;

    always @(posedge clk) begin
        if (ing_valid && !ing_ready) begin
            ready_low_total = ready_low_total + 1;
            if (window_start >= 0 && window_end < 0)
                ready_low = ready_low + 1;
        end
        if (ing_valid && ing_ready) begin
            if (accepted == WARM_UP)
                window_start = cycle;
            if (accepted == WARM_UP + measured - 1)
                window_end = cycle;
            accepted = accepted + 1;
        end
        if (traffic_on && accepted > 0 && accepted < vector_total && !ing_valid)
            fail("ing_valid fell inside the traffic");
        if (traffic_on && accepted < vector_total) begin
            ing_valid <= 1'b1;
            ing_data <= vectors[accepted][255:0];
            ing_meshlet <= vectors[accepted][263:256];
            ing_attr <= vectors[accepted][267:264];
            ing_last_vertex <= vectors[accepted][268];
            ing_last_attr <= vectors[accepted][269];
        end else begin
            ing_valid <= 1'b0;
        end
    end

    //--------------------------------------------------------------------
    // AXI subordinate: every ready high, B 16 to 40 cycles after WLAST
    //--------------------------------------------------------------------

    int     aw_length [$];
    int     aw_next = 0;
    int     w_beat = 0;
    int     w_in_burst = 0;
    longint b_due [$];
    int     b_end [$];
    int     b_done = 0;
    int     committed = 0;
    int     free_tag [$];
    longint free_due [$];
    int     free_request [$];
    int     free_index = 0;
    int     frees_taken = 0;
    longint b_last_due = 0;

    // Refetches in request order, with the progress of their reads and beats
    int     refetch_chunk [MAX_CHUNKS];
    int     refetch_total = 0;
    int     requests_taken = 0;
    int     read_refetch = 0;
    int     read_position = 0;
    int     output_refetch = 0;
    int     output_position = 0;
    int     output_mismatches = 0;
    int     refetches_done = 0;
    int     ar_count = 0;
    int     r_beats = 0;
    int     ras_beats = 0;
    longint ar_last_cycle = -10;
    int     r_offset [$];
    int     r_length [$];
    longint r_due [$];
    int     r_in_burst = 0;
    longint r_last_due = 0;

    // A committed chunk is the latest data at its ring offsets, so the
    // subordinate answers a read with the expected beat that the W check
    // has already compared with the beat written there.
    function automatic logic [255:0] ring_beat(input int offset);
        int index;
        if (offset > w_beat - 1)
            return {8{32'hDEAD_BEEF}};
        index = offset + RING_BEATS * ((w_beat - 1 - offset) / RING_BEATS);
        return beats[index];
    endfunction

    always @(posedge clk) begin
        if (axi_awvalid) begin
            if (axi_awlen > 8'd15)
                fail($sformatf("AW of %0d beats", axi_awlen + 1));
            if (axi_awaddr[4:0] != 5'd0 || 32'(axi_awaddr[11:5]) + 32'(axi_awlen) > 127)
                fail($sformatf("AW at %h of %0d beats is unaligned or crosses 4 KB", axi_awaddr, axi_awlen + 1));
            if (axi_awaddr != RING_BASE + 40'(32 * (aw_next % RING_BEATS)))
                fail($sformatf("AW at %h, expected ring offset %0d", axi_awaddr, aw_next % RING_BEATS));
            aw_length.push_back(int'(axi_awlen) + 1);
            aw_next = aw_next + int'(axi_awlen) + 1;
        end

        if (axi_wvalid) begin
            if (aw_length.size() == 0) begin
                fail("W beat before its AW");
            end else begin
                if (axi_wstrb != '1)
                    fail($sformatf("W beat %0d with strobes %h", w_beat, axi_wstrb));
                if (axi_wlast != (w_in_burst == aw_length[0] - 1))
                    fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", axi_wlast, w_in_burst, aw_length[0]));
                if (w_beat >= beat_total)
                    fail($sformatf("W beat %0d beyond the %0d beats of the traffic", w_beat, beat_total));
                else if (axi_wdata != beats[w_beat])
                    fail($sformatf("W beat %0d is %h, expected %h", w_beat, axi_wdata, beats[w_beat]));
                w_beat = w_beat + 1;
                w_in_burst = w_in_burst + 1;
                if (w_in_burst == aw_length[0]) begin
                    longint due;
                    due = cycle + longint'(pick(16, 40));
                    if (due <= b_last_due)
                        due = b_last_due + 1;
                    b_last_due = due;
                    b_due.push_back(due);
                    b_end.push_back(w_beat);
                    void'(aw_length.pop_front());
                    w_in_burst = 0;
                end
            end
        end

        // B in order. Once the B of a chunk's last burst is back, the chunk
        // may be picked for a refetch, and its free is due after a delay.
        if (axi_bvalid && axi_bready) begin
            b_done = b_end[0];
            void'(b_due.pop_front());
            void'(b_end.pop_front());
            while (committed < chunk_total && chunk_end[committed] <= b_done) begin
                free_tag.push_back(chunk_tag[committed]);
                free_due.push_back(cycle + longint'(pick_traffic(free_min, free_max)));
                if (pick_traffic(0, 99) < refetch_percent) begin
                    refetch_chunk[refetch_total] = committed;
                    refetch_total = refetch_total + 1;
                    free_request.push_back(refetch_total);
                end else begin
                    free_request.push_back(0);
                end
                committed = committed + 1;
            end
        end
        axi_bvalid <= b_due.size() > 0 && b_due[0] <= cycle;

        // Refetch requests in commit order
        if (ras_req_valid && ras_req_ready)
            requests_taken = requests_taken + 1;
        if (!(ras_req_valid && !ras_req_ready)) begin
            ras_req_valid <= requests_taken < refetch_total;
            ras_req_meshlet <= requests_taken < refetch_total ? 8'(chunk_tag[refetch_chunk[requests_taken]]) : 8'd0;
        end

        // Frees: the oldest that is due, and never before its chunk's refetch request
        if (ras_free_valid && ras_free_ready) begin
            free_tag.delete(free_index);
            free_due.delete(free_index);
            free_request.delete(free_index);
            frees_taken = frees_taken + 1;
        end
        if (!(ras_free_valid && !ras_free_ready)) begin
            int found;
            found = -1;
            for (int index = 0; index < free_tag.size() && found < 0; index++)
                if (free_due[index] <= cycle && requests_taken >= free_request[index])
                    found = index;
            free_index = found < 0 ? 0 : found;
            ras_free_valid <= found >= 0;
            ras_free_meshlet <= found >= 0 ? 8'(free_tag[found]) : 8'd0;
        end

        // AR: each refetch reads its chunk once from its first beat, in
        // bursts that never cross a 16-beat boundary of the ring offset
        if (axi_arvalid) begin
            longint offset;
            int     length;
            offset = (longint'(axi_araddr) - longint'(RING_BASE)) / 32;
            length = int'(axi_arlen) + 1;
            ar_count = ar_count + 1;
            if (cycle == ar_last_cycle + 1)
                fail("AR in two cycles in a row");
            ar_last_cycle = cycle;
            if (axi_arid != 4'd1)
                fail($sformatf("AR with ID %0d, expected AXI_ID.RID 1", axi_arid));
            if (axi_araddr[4:0] != 5'd0 || offset < 0 || offset + longint'(length) > RING_BEATS ||
                offset % 16 + longint'(length) > 16)
                fail($sformatf("AR at %h of %0d beats is outside the ring or crosses a 16-beat boundary", axi_araddr,
                               length));
            if (read_refetch >= requests_taken) begin
                fail($sformatf("AR at %h with no refetch to read", axi_araddr));
            end else begin
                int chunk;
                int chunk_length;
                chunk = refetch_chunk[read_refetch];
                chunk_length = chunk_end[chunk] - chunk_start[chunk];
                if (offset != longint'((chunk_start[chunk] + read_position) % RING_BEATS))
                    fail($sformatf("AR at %h, expected ring offset %0d for beat %0d of tag %0d", axi_araddr,
                                   (chunk_start[chunk] + read_position) % RING_BEATS, read_position, chunk_tag[chunk]));
                if (read_position + length > chunk_length)
                    fail($sformatf("AR of %0d beats at beat %0d of the %0d-beat chunk of tag %0d", length,
                                   read_position, chunk_length, chunk_tag[chunk]));
                read_position = read_position + length;
                if (read_position >= chunk_length) begin
                    read_refetch = read_refetch + 1;
                    read_position = 0;
                end
            end
            begin
                longint due;
                due = cycle + longint'(pick_traffic(8, 24));
                if (due <= r_last_due)
                    due = r_last_due + 1;
                r_last_due = due;
                r_offset.push_back(int'(offset % RING_BEATS));
                r_length.push_back(length);
                r_due.push_back(due);
            end
        end

        // R in order, one burst after another, 8 to 24 cycles after its AR
        if (axi_rvalid && axi_rready) begin
            r_beats = r_beats + 1;
            r_in_burst = r_in_burst + 1;
            if (r_in_burst == r_length[0]) begin
                void'(r_offset.pop_front());
                void'(r_length.pop_front());
                void'(r_due.pop_front());
                r_in_burst = 0;
            end
        end
        if (r_due.size() > 0 && r_due[0] <= cycle) begin
            logic [255:0] data;
            data = ring_beat((r_offset[0] + r_in_burst) % RING_BEATS);
            if (r_beats == corrupt_read)
                data[128] = ~data[128];
            axi_rvalid <= 1'b1;
            axi_rdata <= data;
            axi_rlast <= r_in_burst == r_length[0] - 1;
        end else begin
            axi_rvalid <= 1'b0;
            axi_rdata <= '0;
            axi_rlast <= 1'b0;
        end

        // Rasterizer beats: the chunk's vectors in ingress order, two beats
        // each. Only the first wrong beat of a refetch counts as a failure,
        // because one bad value spoils the rest of its lane.
        if (ras_valid) begin
            ras_beats = ras_beats + 1;
            if (output_refetch >= requests_taken) begin
                fail($sformatf("rasterizer beat of tag %0d with no refetch asked", ras_meshlet));
            end else begin
                int          chunk;
                int          index;
                int          vertex;
                logic        high;
                logic        last;
                logic [3:0]  attr;
                logic [127:0] data;
                chunk = refetch_chunk[output_refetch];
                index = chunk_first_vector[chunk] + output_position / 2;
                vertex = (output_position / 2) % chunk_vertices[chunk];
                high = output_position % 2 == 1;
                last = output_position == 2 * chunk_vectors[chunk] - 1;
                attr = vectors[index][267:264];
                data = high ? vectors[index][255:128] : vectors[index][127:0];
                if (ras_status != 2'd0) begin
                    if (output_mismatches == 0)
                        fail($sformatf("refetch of tag %0d answered with status %0d at beat %0d", chunk_tag[chunk],
                                       ras_status, output_position));
                    output_mismatches = output_mismatches + 1;
                end else if (ras_meshlet != 8'(chunk_tag[chunk]) || ras_attr != attr || ras_vertex != 8'(vertex) ||
                             ras_high != high || ras_last != last || ras_data != data) begin
                    if (output_mismatches == 0)
                        fail($sformatf("rasterizer beat %0d of tag %0d is tag %0d attr %0d vertex %0d high %0d last %0d data %h, expected attr %0d vertex %0d high %0d last %0d data %h",
                                       output_position, chunk_tag[chunk], ras_meshlet, ras_attr, ras_vertex, ras_high,
                                       ras_last, ras_data, attr, vertex, high, last, data));
                    output_mismatches = output_mismatches + 1;
                end
                output_position = output_position + 1;
                if (last || ras_last) begin
                    if (output_mismatches > 1)
                        $display("Refetch of tag %0d: %0d wrong beats in all", chunk_tag[chunk], output_mismatches);
                    output_refetch = output_refetch + 1;
                    output_position = 0;
                    output_mismatches = 0;
                    refetches_done = refetches_done + 1;
                end
            end
        end
    end

    //--------------------------------------------------------------------
    // APB
    //--------------------------------------------------------------------

    logic [31:0] apb_data;

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        int waits;
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        waits = 0;
        @(posedge pclk);
        while (!apb_pready && waits < 400) begin
            @(posedge pclk);
            waits = waits + 1;
        end
        if (!apb_pready)
            fail($sformatf("APB access to %h not answered", address));
        else if (apb_pslverr)
            fail($sformatf("APB access to %h answered with PSLVERR", address));
        apb_data = apb_prdata;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
        apb_access(1'b0, address, '0);
        if ((apb_data & mask) != (value & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", address, apb_data, value, mask));
    endtask

    //--------------------------------------------------------------------
    // Run
    //--------------------------------------------------------------------

    // Two decimals for windows over 20,000 vectors, where one lost cycle
    // would round away
    function automatic string permille(input longint cycles);
        real rate;
        rate = 1000.0 * real'(measured) / real'(cycles);
        return measured > 20000 ? $sformatf("%0.2f", rate) : $sformatf("%0.1f", rate);
    endfunction

    initial begin
        longint start;
        longint cycles;

        void'($value$plusargs("wide=%d", wide_width));
        void'($value$plusargs("narrow=%d", narrow_width));
        void'($value$plusargs("wide_count=%d", wide_count));
        void'($value$plusargs("measured=%d", measured));
        void'($value$plusargs("free_min=%d", free_min));
        void'($value$plusargs("free_max=%d", free_max));
        void'($value$plusargs("refetch=%d", refetch_percent));
        void'($value$plusargs("vertex_step=%d", vertex_step));
        void'($value$plusargs("bound=%d", bound));
        void'($value$plusargs("corrupt_beat=%d", corrupt_beat));
        void'($value$plusargs("corrupt_read=%d", corrupt_read));
        void'($value$plusargs("seed=%d", seed));
        if (8 * longint'(WARM_UP + measured) > cycle_limit)
            cycle_limit = 8 * longint'(WARM_UP + measured);
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
        traffic_state = 32'(seed) * 32'h85EB_CA6B + 32'h2545_F491;

        // A meshlet of up to 2,048 vectors must fit after the window
        if (wide_count < 0 || wide_count > 8 || measured < 1 || WARM_UP + measured + 2048 > MAX_VECTORS ||
            free_min < 0 || free_max < free_min || refetch_percent < 0 || refetch_percent > 100 ||
            vertex_step < 1 || vertex_step > 64) begin
            $display("ingress_rate FAIL: settings out of range");
            $finish;
        end

        // Meshlets of 64 to 256 vertices (a multiple of vertex_step) and 2 to
        // 8 attributes, until the measured window and the meshlet around its
        // end are covered. A tag comes back only 256 meshlets later, long
        // after its free.
        while (vector_total <= WARM_UP + measured && chunk_total < MAX_CHUNKS)
            make_meshlet(chunk_total % 256, vertex_step * pick((64 + vertex_step - 1) / vertex_step, 256 / vertex_step),
                         pick(2, 8));
        if (corrupt_beat >= 0)
            beats[corrupt_beat][0] = ~beats[corrupt_beat][0];
        $display("G = %0d, widths %0d on %0d components and %0d on %0d: %0d meshlets, %0d vectors, %0d beats, %0.2f bits a value in the lane streams and %0.2f in the chunks",
                 GROUP_SIZE, wide_width, wide_count, narrow_width, 8 - wide_count, chunk_total, vector_total,
                 beat_total, real'(lane_bits) / real'(8 * vector_total),
                 real'(256 * beat_total) / real'(8 * vector_total));

        // Both resets together for 60 ns, then the ring
        #60.0;
        rst_n = 1'b1;
        prst_n = 1'b1;
        start = cycle;
        while (!ing_ready && cycle < start + 1000)
            @(posedge clk);
        if (!ing_ready)
            fail("ing_ready never rose after reset");
        apb_expect(PARAMS, 32'h1F, 32'(GROUP_SIZE));
        apb_access(1'b1, RING_BASE_LO, RING_BASE[31:0]);
        apb_access(1'b1, RING_BASE_HI, {24'h0, RING_BASE[39:32]});
        apb_access(1'b1, RING_PAGES_REG, 32'(RING_PAGES));
        apb_access(1'b1, CTRL, 32'h1);
        apb_expect(STATUS, 32'h1, 32'h1);

        @(posedge clk);
        traffic_on = 1'b1;
        while ((accepted < vector_total || w_beat < beat_total || frees_taken < chunk_total ||
                refetches_done < refetch_total || r_due.size() > 0) && cycle < cycle_limit)
            @(posedge clk);
        traffic_on = 1'b0;
        if (accepted < vector_total || w_beat < beat_total || frees_taken < chunk_total ||
            refetches_done < refetch_total || r_due.size() > 0)
            fail($sformatf("traffic did not finish: %0d of %0d vectors, %0d of %0d W beats, %0d of %0d frees, %0d of %0d refetches, %0d R bursts owed",
                           accepted, vector_total, w_beat, beat_total, frees_taken, chunk_total, refetches_done,
                           refetch_total, r_due.size()));
        repeat (100) @(posedge clk);
        if (refetch_total > 0 || ar_count > 0 || ras_beats > 0)
            $display("Refetch: %0d of %0d chunks, %0d ARs, %0d R beats, %0d rasterizer beats", refetch_total,
                     chunk_total, ar_count, r_beats, ras_beats);
        if (read_refetch != refetch_total)
            fail($sformatf("ARs read %0d of %0d refetched chunks", read_refetch, refetch_total));

        // Every free found its chunk committed, and the tail met the head
        apb_expect(IRQ_STATUS, 32'h7, 32'h0);
        apb_expect(STATUS, 32'h2, 32'h2);
        apb_expect(RING_HEAD, 32'h7F_FFFF, 32'(beat_total % RING_BEATS));
        apb_expect(RING_TAIL, 32'h7F_FFFF, 32'(beat_total % RING_BEATS));

        cycles = window_end - window_start + 1;
        $display("G = %0d, widths %0d on %0d components and %0d on %0d: %0d vectors in %0d cycles after %0d, %s per 1000, ing_ready low in %0d cycles (%0d in the run)",
                 GROUP_SIZE, wide_width, wide_count, narrow_width, 8 - wide_count, measured, cycles, WARM_UP,
                 permille(cycles), ready_low, ready_low_total);
        $display("FIGURE ingress_rate_permille %s", permille(cycles));
        $display("FIGURE ing_ready_low_cycles %0d", ready_low);
        if (window_start < 0 || window_end < 0)
            fail("the measured window was not reached");
        else if (bound > 0 && 1000 * longint'(measured) < longint'(bound) * cycles)
            fail($sformatf("ingress rate %s per 1000, below %0d", permille(cycles), bound));

        if (failures == 0)
            $display("ingress_rate PASS");
        else
            $display("ingress_rate FAIL: %0d failures", failures);
        $finish;
    end

endmodule
