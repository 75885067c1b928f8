// Top-level self-checking testbench of pontoise_asp
`timescale 1ns/1ps

module pontoise_asp_tb;

    localparam int MAX_VECTORS = 32768;
    localparam int MAX_BEATS = 32768;
    localparam int MAX_CHUNKS = 2048;
    localparam int MAX_SECTIONS = 8192;
    localparam int MAX_SEQS = 4096;
    localparam int RING_DEPTH = 16384;
    localparam int GRACE = 5;
    localparam int HELD_VECTORS = 3;
    localparam int GROUP_SIZE = 4;
    localparam int MIN_PAGES = 68;

    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] RING_BASE_LO = 12'h00C;
    localparam logic [11:0] RING_BASE_HI = 12'h010;
    localparam logic [11:0] RING_PAGES = 12'h014;
    localparam logic [11:0] AXI_ID = 12'h018;
    localparam logic [11:0] IRQ_STATUS = 12'h01C;
    localparam logic [11:0] IRQ_ENABLE = 12'h020;
    localparam logic [11:0] ERR_ADDR_LO = 12'h024;
    localparam logic [11:0] ERR_ADDR_HI = 12'h028;
    localparam logic [11:0] ERR_TAG = 12'h02C;
    localparam logic [11:0] RING_HEAD = 12'h030;
    localparam logic [11:0] RING_TAIL = 12'h034;
    localparam logic [11:0] PARAMS = 12'h038;

    // expected answers to a refetch request
    localparam int DATA = 0;
    localparam int ERROR = 1;
    localparam int RETRY = 2;
    localparam int DATA_OR_RETRY = 3;
    localparam int DATA_THEN_ERROR = 4;

    localparam logic [39:0] BASE_A = 40'h12_3400_0000;
    localparam logic [39:0] BASE_B = 40'h00_8765_F000;

    // ports
    logic         clk;
    logic         pclk;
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
    logic         ras_req_ready;
    logic [7:0]   ras_req_meshlet = '0;
    logic         ras_free_valid = 1'b0;
    logic         ras_free_ready;
    logic [7:0]   ras_free_meshlet = '0;
    logic         ras_valid;
    logic         ras_ready = 1'b0;
    logic [127:0] ras_data;
    logic [7:0]   ras_meshlet;
    logic [3:0]   ras_attr;
    logic [7:0]   ras_vertex;
    logic         ras_high;
    logic         ras_last;
    logic [1:0]   ras_status;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [3:0]   axi_awid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [255:0] axi_wdata;
    logic [31:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [3:0]   axi_bid;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [3:0]   axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [3:0]   axi_rid;
    logic [255:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         apb_irq;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    pontoise_asp dut (.*);

    // fabric model controls
    logic         fabric_reset = 1'b1;
    logic [31:0]  fabric_seed;
    logic [39:0]  window_base = BASE_A;
    logic [31:0]  window_beats = 32'(128 * MIN_PAGES);
    logic [3:0]   expect_wid = 4'h0;
    logic [3:0]   expect_rid = 4'h1;
    logic         zero_strobe_ok = 1'b0;
    logic [7:0]   aw_ready_pct = 100;
    logic [7:0]   w_ready_pct = 100;
    logic         w_ready_toggle = 1'b0;
    logic [7:0]   ar_ready_pct = 100;
    logic [7:0]   r_valid_pct = 100;
    logic         r_back_to_back = 1'b0;
    logic [15:0]  b_latency_min = 10;
    logic [15:0]  b_latency_max = 10;
    logic [15:0]  r_latency_min = 10;
    logic [15:0]  r_latency_max = 10;
    logic         b_hold = 1'b0;
    logic         b_error_set = 1'b0;
    logic [31:0]  b_error_position = '0;
    logic         r_error_set = 1'b0;
    logic [31:0]  r_error_position = '0;
    logic         b_error_armed;
    logic         r_error_armed;
    logic         r_stall_set = 1'b0;
    logic [31:0]  r_stall_position = '0;
    logic [15:0]  r_stall_cycles = '0;
    logic         r_stall_armed;
    logic         w_event;
    logic         w_event_zero;
    logic [39:0]  w_event_addr;
    logic [255:0] w_event_data;
    logic         b_event;
    logic         b_event_error;
    logic [39:0]  b_event_addr;
    logic [7:0]   b_event_len;
    logic [31:0]  b_event_count;
    logic         r_error_event;
    logic [31:0]  w_owed;
    logic [31:0]  b_owed;
    logic [31:0]  r_owed;
    logic [31:0]  aw_count;
    logic [31:0]  ar_count;
    logic [31:0]  w_count;
    logic [31:0]  fabric_errors;

    asp_tb_l2_memory #(.DEPTH(RING_DEPTH)) l2 (
        .clk              (clk),
        .fabric_reset     (fabric_reset),
        .seed             (fabric_seed),
        .window_base      (window_base),
        .window_beats     (window_beats),
        .expect_wid       (expect_wid),
        .expect_rid       (expect_rid),
        .zero_strobe_ok   (zero_strobe_ok),
        .aw_ready_pct     (aw_ready_pct),
        .w_ready_pct      (w_ready_pct),
        .w_ready_toggle   (w_ready_toggle),
        .ar_ready_pct     (ar_ready_pct),
        .r_valid_pct      (r_valid_pct),
        .r_back_to_back   (r_back_to_back),
        .b_latency_min    (b_latency_min),
        .b_latency_max    (b_latency_max),
        .r_latency_min    (r_latency_min),
        .r_latency_max    (r_latency_max),
        .b_hold           (b_hold),
        .b_error_set      (b_error_set),
        .b_error_position (b_error_position),
        .r_error_set      (r_error_set),
        .r_error_position (r_error_position),
        .r_stall_set      (r_stall_set),
        .r_stall_position (r_stall_position),
        .r_stall_cycles   (r_stall_cycles),
        .r_stall_armed    (r_stall_armed),
        .b_error_armed    (b_error_armed),
        .r_error_armed    (r_error_armed),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awid         (axi_awid),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bid          (axi_bid),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_arid         (axi_arid),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rid          (axi_rid),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast),
        .w_event          (w_event),
        .w_event_zero     (w_event_zero),
        .w_event_addr     (w_event_addr),
        .w_event_data     (w_event_data),
        .b_event          (b_event),
        .b_event_error    (b_event_error),
        .b_event_addr     (b_event_addr),
        .b_event_len      (b_event_len),
        .b_event_count    (b_event_count),
        .r_error_event    (r_error_event),
        .w_owed           (w_owed),
        .b_owed           (b_owed),
        .r_owed           (r_owed),
        .aw_count         (aw_count),
        .ar_count         (ar_count),
        .w_count          (w_count),
        .errors           (fabric_errors)
    );

    //--------------------------------------------------------------------
    // Run settings and random numbers
    //--------------------------------------------------------------------

    string       test_name;
    string       case_root;
    int          seed;
    real         clk_period;
    real         pclk_slip;
    real         reset_min_ns;
    longint      cycle = 0;
    longint      pcycle = 0;
    longint      cycle_limit = 400000;
    int          failures = 0;
    logic [31:0] random_state;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % 32'(high - low + 1));
    endfunction

    function automatic logic chance(input int percent);
        return int'(next_random() % 100) < percent;
    endfunction

    function automatic real fraction();
        return 0.1 + 0.8 * real'(next_random() % 1000) / 1000.0;
    endfunction

    task automatic fail(input string text);
        failures = failures + 1;
        $display("BENCH FAIL %s: %s at %0.3f ns", test_name, text, $realtime);
        if (failures >= 25) begin
            $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
            $finish;
        end
    endtask

    //--------------------------------------------------------------------
    // Clocks
    //--------------------------------------------------------------------

    initial begin
        clk_period = 1.0;
        if ($value$plusargs("period_ns=%f", clk_period) == 0)
            clk_period = 1.0;
        clk = 1'b0;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // The APB clock starts at an odd offset and can be slipped by a
    // fraction of a period so that resets and accesses meet every phase.
    initial begin
        pclk = 1'b0;
        pclk_slip = 0.0;
        #(3.37);
        forever begin
            pclk = 1'b1;
            #(5.0);
            pclk = 1'b0;
            #(5.0 + pclk_slip);
            pclk_slip = 0.0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > cycle_limit) begin
            $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
            $finish;
        end
    end

    always @(posedge pclk)
        pcycle <= pcycle + 1;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_pclk(input int count);
        repeat (count) @(posedge pclk);
    endtask

    //--------------------------------------------------------------------
    // Test cases
    //--------------------------------------------------------------------

    logic [271:0] vectors [MAX_VECTORS];
    logic [255:0] beats [MAX_BEATS];
    logic [23:0]  chunk_words [MAX_CHUNKS];
    logic [31:0]  count_words [2];
    logic [7:0]   vector_vertex [MAX_VECTORS];
    logic [3:0]   vector_attr [MAX_VECTORS];

    int chunk_first_vector [MAX_CHUNKS];
    int chunk_vectors [MAX_CHUNKS];
    int chunk_vertices [MAX_CHUNKS];
    int chunk_first_beat [MAX_CHUNKS];
    int chunk_beats [MAX_CHUNKS];
    int chunk_tag [MAX_CHUNKS];
    int chunk_first_section [MAX_CHUNKS];
    int chunk_sections [MAX_CHUNKS];
    int section_offset [MAX_SECTIONS];
    int section_before [MAX_SECTIONS];

    int vector_total = 0;
    int beat_total = 0;
    int chunk_total = 0;
    int section_total = 0;
    int case_first_chunk [string];
    int case_chunks [string];

    task automatic load_case(input string name);
        string folder;
        int first_vector;
        int first_beat;
        int first_chunk;

        folder = {case_root, "/", name};
        first_vector = vector_total;
        first_beat = beat_total;
        first_chunk = chunk_total;
        count_words[0] = '1;
        count_words[1] = '1;
        $readmemh({folder, "/count.hex"}, count_words);
        if (count_words[0] == '1 || count_words[1] == '1) begin
            fail({"cannot read ", folder, "/count.hex"});
            return;
        end
        if (first_vector + int'(count_words[0]) > MAX_VECTORS || first_beat + int'(count_words[1]) > MAX_BEATS) begin
            fail({"case ", name, " does not fit the bench arrays"});
            return;
        end
        $readmemh({folder, "/ingress.hex"}, vectors, first_vector);
        $readmemh({folder, "/wbeats.hex"}, beats, first_beat);
        $readmemh({folder, "/chunks.hex"}, chunk_words, first_chunk);
        index_case(name, int'(count_words[0]), int'(count_words[1]));
    endtask

    // Frames the vectors and beats placed after the previous case into chunks and sections.
    task automatic index_case(input string name, input int vector_count, input int beat_count);
        int first_vector;
        int first_beat;
        int first_chunk;
        int index;
        int chunk;
        int beat;

        first_vector = vector_total;
        first_beat = beat_total;
        first_chunk = chunk_total;

        // meshlet framing, with the protections of the ingress rules
        index = first_vector;
        chunk = first_chunk;
        beat = first_beat;
        while (index < first_vector + vector_count) begin
            int vertex;
            int attributes;
            logic [3:0] attribute;
            logic ends_attribute;
            logic ends_meshlet;

            chunk_first_vector[chunk] = index;
            chunk_tag[chunk] = int'(vectors[index][263:256]);
            vertex = 0;
            attributes = 0;
            attribute = vectors[index][267:264];
            ends_meshlet = 1'b0;
            while (!ends_meshlet && index < first_vector + vector_count) begin
                vector_vertex[index] = 8'(vertex);
                vector_attr[index] = attribute;
                ends_attribute = vectors[index][268] || vertex == 255;
                ends_meshlet = ends_attribute && (vectors[index][269] || attributes == 15);
                if (ends_attribute) begin
                    if (attributes == 0)
                        chunk_vertices[chunk] = vertex + 1;
                    else if (vertex + 1 != chunk_vertices[chunk])
                        fail($sformatf("case %s chunk %0d: attributes of unequal length", name, chunk - first_chunk));
                    attributes = attributes + 1;
                    vertex = 0;
                    if (index + 1 < MAX_VECTORS)
                        attribute = vectors[index + 1][267:264];
                end else begin
                    vertex = vertex + 1;
                end
                index = index + 1;
            end
            chunk_vectors[chunk] = index - chunk_first_vector[chunk];
            if (int'(chunk_words[chunk][23:16]) != chunk_tag[chunk])
                fail($sformatf("case %s chunk %0d: chunks.hex tag %0d, ingress tag %0d", name, chunk - first_chunk,
                               chunk_words[chunk][23:16], chunk_tag[chunk]));
            chunk_beats[chunk] = int'(chunk_words[chunk][15:0]);
            chunk_first_beat[chunk] = beat;
            beat = beat + chunk_beats[chunk];
            chunk = chunk + 1;
        end
        if (beat - first_beat != beat_count)
            fail($sformatf("case %s: chunks.hex sums to %0d beats, count.hex gives %0d", name, beat - first_beat, beat_count));

        // section table from the expected headers
        for (int number = first_chunk; number < chunk; number++) begin
            int offset;
            int vertices;
            logic last;
            offset = 0;
            vertices = 0;
            last = 1'b0;
            chunk_first_section[number] = section_total;
            chunk_sections[number] = 0;
            while (!last && offset < chunk_beats[number] && section_total < MAX_SECTIONS) begin
                logic [63:0] header0;
                logic [63:0] header1;
                int words;
                header0 = beats[chunk_first_beat[number] + offset][63:0];
                header1 = beats[chunk_first_beat[number] + offset][127:64];
                words = 2;
                for (int lane = 0; lane < 8; lane++)
                    words = words + int'(header0[8 * lane +: 8]);
                if (int'(header1[39:32]) != chunk_tag[number] || int'(header1[28:24]) != GROUP_SIZE)
                    fail($sformatf("case %s chunk %0d: header 1 %h does not match the ingress", name,
                                   number - first_chunk, header1));
                section_offset[section_total] = offset;
                section_before[section_total] = vertices;
                section_total = section_total + 1;
                chunk_sections[number] = chunk_sections[number] + 1;
                vertices = vertices + int'(header1[6:0]) + 1;
                last = header1[20];
                offset = offset + (words + 3) / 4;
            end
            if (offset != chunk_beats[number] || vertices != chunk_vectors[number])
                fail($sformatf("case %s chunk %0d: sections hold %0d beats and %0d vectors, expected %0d and %0d",
                               name, number - first_chunk, offset, vertices, chunk_beats[number], chunk_vectors[number]));
        end

        case_first_chunk[name] = first_chunk;
        case_chunks[name] = chunk - first_chunk;
        vector_total = index;
        beat_total = beat;
        chunk_total = chunk;
        $display("case %s: %0d vectors, %0d chunks, %0d beats", name, vector_count, chunk - first_chunk, beat_count);
    endtask

    // Bench-made chunks, coded by the spill format rules so that a run can pick
    // its own tags and lane stream lengths.
    localparam int STREAM_BITS = 64 * 67;

    task automatic pack_stream(input int first_vector, input int count, input int component,
                               output logic [STREAM_BITS-1:0] bits, output int words);
        logic [31:0] zigzag [128];
        int length;
        for (int vertex = 0; vertex < count; vertex++) begin
            logic [31:0] value;
            logic [31:0] previous;
            logic [31:0] delta;
            value = vectors[first_vector + vertex][32 * component +: 32];
            previous = vertex == 0 ? 32'd0 : vectors[first_vector + vertex - 1][32 * component +: 32];
            delta = value - previous;
            zigzag[vertex] = {delta[30:0], 1'b0} ^ {32{delta[31]}};
        end
        bits = '0;
        length = 0;
        for (int group = 0; group < count; group += GROUP_SIZE) begin
            logic [31:0] combined;
            int width;
            combined = '0;
            for (int vertex = group; vertex < group + GROUP_SIZE && vertex < count; vertex++)
                combined = combined | zigzag[vertex];
            width = 0;
            for (int bit_index = 0; bit_index < 32; bit_index++)
                if (combined[bit_index])
                    width = bit_index + 1;
            for (int bit_index = 0; bit_index < 6; bit_index++)
                bits[length + bit_index] = width[bit_index];
            length = length + 6;
            for (int vertex = group; vertex < group + GROUP_SIZE && vertex < count; vertex++) begin
                for (int bit_index = 0; bit_index < width; bit_index++)
                    bits[length + bit_index] = zigzag[vertex][bit_index];
                length = length + width;
            end
        end
        words = (length + 63) / 64;
    endtask

    // Writes the expected beats of one meshlet after the last beats in use.
    task automatic pack_chunk(input int first_vector, input int vertices, input int attributes, input int tag,
                              output int beat_count);
        beat_count = 0;
        for (int attribute = 0; attribute < attributes; attribute++)
            for (int first = 0; first < vertices; first += 128) begin
                logic [STREAM_BITS-1:0] stream [8];
                logic [63:0] words [560];
                int lengths [8];
                int start;
                int count;
                int total;
                start = first_vector + attribute * vertices;
                count = vertices - first < 128 ? vertices - first : 128;
                for (int lane = 0; lane < 8; lane++)
                    pack_stream(start + first, count, lane, stream[lane], lengths[lane]);
                words[0] = '0;
                for (int lane = 0; lane < 8; lane++)
                    words[0][8 * lane +: 8] = 8'(lengths[lane]);
                words[1] = '0;
                words[1][6:0] = 7'(count - 1);
                words[1][15:8] = 8'(first);
                words[1][19:16] = vectors[start][267:264];
                words[1][20] = attribute == attributes - 1 && first + count == vertices;
                words[1][28:24] = 5'(GROUP_SIZE);
                words[1][39:32] = 8'(tag);
                total = 2;
                for (int lane = 0; lane < 8; lane++)
                    for (int word = 0; word < lengths[lane]; word++) begin
                        words[total] = stream[lane][64 * word +: 64];
                        total = total + 1;
                    end
                while (total % 4 != 0) begin
                    words[total] = '0;
                    total = total + 1;
                end
                for (int word = 0; word < total; word += 4)
                    beats[beat_total + beat_count + word / 4] = {words[word + 3], words[word + 2], words[word + 1],
                                                                 words[word]};
                beat_count = beat_count + total / 4;
            end
    endtask

    // Components whose bit is set in the mask of their attribute get random
    // values. The others stay 0, which codes to one word per lane stream up to
    // 40 vertices.
    task automatic make_chunk(input string name, input int tag, input int vertices, input int attributes,
                              input logic [7:0] first_mask, input logic [7:0] later_mask);
        int beat_count;
        if (vector_total + vertices * attributes > MAX_VECTORS || beat_total + 140 * attributes * 2 > MAX_BEATS) begin
            fail({"chunk ", name, " does not fit the bench arrays"});
            return;
        end
        for (int attribute = 0; attribute < attributes; attribute++)
            for (int vertex = 0; vertex < vertices; vertex++) begin
                logic [271:0] vector;
                vector = '0;
                for (int component = 0; component < 8; component++)
                    if (attribute == 0 ? first_mask[component] : later_mask[component])
                        vector[32 * component +: 32] = next_random();
                vector[263:256] = 8'(tag);
                vector[267:264] = 4'(attribute);
                vector[268] = vertex == vertices - 1;
                vector[269] = vertex == vertices - 1 && attribute == attributes - 1;
                vectors[vector_total + attribute * vertices + vertex] = vector;
            end
        pack_chunk(vector_total, vertices, attributes, tag, beat_count);
        chunk_words[chunk_total] = {8'(tag), 16'(beat_count)};
        index_case(name, vertices * attributes, beat_count);
    endtask

    // Every group of every lane stream is exactly width bits wide, so that the
    // eight lanes fill their staging words at one pace. The zigzag codes are
    // drawn with their top bit at width - 1 and turned back into values.
    task automatic make_even_chunk(input string name, input int tag, input int vertices, input int attributes,
                                   input int width);
        int beat_count;
        logic [31:0] top;
        if (vector_total + vertices * attributes > MAX_VECTORS || beat_total + 140 * attributes * 2 > MAX_BEATS) begin
            fail({"chunk ", name, " does not fit the bench arrays"});
            return;
        end
        top = 32'd1 << (width - 1);
        for (int attribute = 0; attribute < attributes; attribute++)
            for (int vertex = 0; vertex < vertices; vertex++) begin
                logic [271:0] vector;
                int index;
                index = vector_total + attribute * vertices + vertex;
                vector = '0;
                for (int component = 0; component < 8; component++) begin
                    logic [31:0] code;
                    logic [31:0] delta;
                    logic [31:0] previous;
                    code = (next_random() & (top - 32'd1)) | top;
                    delta = (code >> 1) ^ {32{code[0]}};
                    previous = vertex % 128 == 0 ? 32'd0 : vectors[index - 1][32 * component +: 32];
                    vector[32 * component +: 32] = previous + delta;
                end
                vector[263:256] = 8'(tag);
                vector[267:264] = 4'(attribute);
                vector[268] = vertex == vertices - 1;
                vector[269] = vertex == vertices - 1 && attribute == attributes - 1;
                vectors[index] = vector;
            end
        pack_chunk(vector_total, vertices, attributes, tag, beat_count);
        chunk_words[chunk_total] = {8'(tag), 16'(beat_count)};
        index_case(name, vertices * attributes, beat_count);
    endtask

    // The bench packer must agree with the beats of a case before its own chunks are trusted.
    task automatic check_packer(input string name);
        for (int number = 0; number < case_chunks[name]; number++) begin
            int chunk;
            int beat_count;
            chunk = case_chunk(name, number);
            pack_chunk(chunk_first_vector[chunk], chunk_vertices[chunk], chunk_vectors[chunk] / chunk_vertices[chunk],
                       chunk_tag[chunk], beat_count);
            if (beat_count != chunk_beats[chunk])
                fail($sformatf("bench packer gives %0d beats for chunk %0d of %s, the case %0d", beat_count, number,
                               name, chunk_beats[chunk]));
            else
                for (int beat = 0; beat < beat_count; beat++)
                    if (beats[beat_total + beat] != beats[chunk_first_beat[chunk] + beat]) begin
                        fail($sformatf("bench packer differs from %s chunk %0d at beat %0d", name, number, beat));
                        break;
                    end
        end
    endtask

    function automatic int case_chunk(input string name, input int number);
        return case_first_chunk[name] + number;
    endfunction

    //--------------------------------------------------------------------
    // Sent meshlets (one sequence number per meshlet sent)
    //--------------------------------------------------------------------

    int     send_list [$];
    int     epoch_first_seq = 0;
    int     seq_accepted [MAX_SEQS];
    longint seq_first_accept [MAX_SEQS];
    logic   seq_w_done [MAX_SEQS];
    int     seq_start_pos [MAX_SEQS];
    int     seq_end_count [MAX_SEQS];
    logic   seq_bdone [MAX_SEQS];
    longint seq_bdone_cycle [MAX_SEQS];
    logic   seq_error [MAX_SEQS];
    logic   seq_freed [MAX_SEQS];
    logic   seq_dead [MAX_SEQS];
    logic   seq_fetched [MAX_SEQS];
    int     seq_gap [MAX_SEQS];

    function automatic int seq_tag(input int number);
        return chunk_tag[send_list[number]];
    endfunction

    function automatic int send(input int chunk);
        int number;
        number = send_list.size();
        send_list.push_back(chunk);
        seq_accepted[number] = 0;
        seq_first_accept[number] = -1;
        seq_w_done[number] = 1'b0;
        seq_start_pos[number] = -1;
        seq_end_count[number] = 0;
        seq_bdone[number] = 1'b0;
        seq_bdone_cycle[number] = 0;
        seq_error[number] = 1'b0;
        seq_freed[number] = 1'b0;
        seq_dead[number] = 1'b0;
        seq_fetched[number] = 1'b0;
        seq_gap[number] = 0;
        return number;
    endfunction

    // A tag is reusable once every earlier chunk of it has been freed and
    // reclaimed, which for the bench means that all older chunks are freed.
    function automatic logic tag_idle(input int tag);
        logic older_unfreed;
        older_unfreed = 1'b0;
        for (int number = epoch_first_seq; number < send_list.size(); number++) begin
            if (!seq_freed[number])
                older_unfreed = 1'b1;
            if (seq_tag(number) == tag && (!seq_freed[number] || older_unfreed))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Meshlets that must wait at ingress, as far as the bench can tell. The
    // ring is off for every meshlet from held_from on. A tag is still live
    // from the oldest unfreed chunk on, because the tail has not passed any
    // chunk from there, so a meshlet waits when its tag occurs in that window
    // ahead of it.
    int held_from = 0;
    int oldest_live = 0;

    function automatic int first_held(input int last);
        logic [255:0] seen;
        while (oldest_live < send_list.size() && seq_freed[oldest_live])
            oldest_live = oldest_live + 1;
        if (!ring_on && held_from <= last)
            return held_from;
        seen = '0;
        for (int number = oldest_live; number <= last; number++) begin
            if (seen[seq_tag(number)])
                return number;
            seen[seq_tag(number)] = 1'b1;
        end
        return -1;
    endfunction

    // Vectors taken from the first waiting meshlet up to meshlet last
    function automatic int held_vectors(input int last);
        int first;
        int count;
        first = first_held(last);
        count = 0;
        if (first >= 0)
            for (int number = first; number <= last; number++)
                count = count + seq_accepted[number];
        return count;
    endfunction

    function automatic int unused_tag(input int after);
        for (int tag = after; tag < 256; tag++) begin
            logic used;
            used = 1'b0;
            for (int chunk = 0; chunk < chunk_total; chunk++)
                if (chunk_tag[chunk] == tag)
                    used = 1'b1;
            if (!used)
                return tag;
        end
        return -1;
    endfunction

    //--------------------------------------------------------------------
    // Ingress driver
    //--------------------------------------------------------------------

    int     ing_seq = 0;
    int     ing_offset = 0;
    int     ing_stop = 0;
    int     ing_gap_pct = 0;
    logic   ing_enable = 1'b0;
    logic   ing_junk = 1'b0;
    int     ing_started = 0;
    longint accept_count = 0;
    longint first_accept_cycle = -1;
    longint last_accept_cycle = 0;
    longint stall_cycles = 0;
    int     held_now = 0;
    int     held_peak = 0;
    int     held_fault_seq = -1;

    always @(posedge clk) begin
        if (ing_valid && ing_ready && !ing_junk && ing_seq < send_list.size()) begin
            accept_count <= accept_count + 1;
            if (first_accept_cycle < 0)
                first_accept_cycle <= cycle;
            last_accept_cycle <= cycle;
            if (ing_offset == 0) begin
                seq_first_accept[ing_seq] = cycle;
                ing_started = ing_seq + 1;
            end
            seq_accepted[ing_seq] = seq_accepted[ing_seq] + 1;
            held_now = held_vectors(ing_seq);
            if (held_now > held_peak)
                held_peak <= held_now;
            if (held_now > HELD_VECTORS && held_fault_seq != first_held(ing_seq)) begin
                fail($sformatf("%0d vectors taken while meshlet %0d (tag %0d) must wait, at most %0d", held_now,
                               first_held(ing_seq), seq_tag(first_held(ing_seq)), HELD_VECTORS));
                held_fault_seq = first_held(ing_seq);
            end
            ing_offset = ing_offset + 1;
            if (ing_offset == chunk_vectors[send_list[ing_seq]]) begin
                ing_seq = ing_seq + 1;
                ing_offset = 0;
            end
        end

        if (ing_valid && !ing_ready && ing_offset > 0)
            stall_cycles <= stall_cycles + 1;

        if (ing_junk) begin
            ing_valid <= chance(50);
            ing_data <= {8{next_random()}};
            ing_meshlet <= 8'(next_random());
            ing_attr <= 4'(next_random());
            ing_last_vertex <= chance(30);
            ing_last_attr <= chance(30);
        end else if (!ing_enable) begin
            ing_valid <= 1'b0;
        end else if (!(ing_valid && !ing_ready)) begin
            if (ing_seq < send_list.size() && ing_seq < ing_stop && ing_offset == 0 && seq_gap[ing_seq] > 0) begin
                seq_gap[ing_seq] = seq_gap[ing_seq] - 1;
                ing_valid <= 1'b0;
            end else if (ing_seq < send_list.size() && ing_seq < ing_stop && !chance(ing_gap_pct)) begin
                logic [271:0] vector;
                vector = vectors[chunk_first_vector[send_list[ing_seq]] + ing_offset];
                ing_valid <= 1'b1;
                ing_data <= vector[255:0];
                ing_meshlet <= vector[263:256];
                ing_attr <= vector[267:264];
                ing_last_vertex <= vector[268];
                ing_last_attr <= vector[269];
            end else begin
                ing_valid <= 1'b0;
            end
        end
    end

    //--------------------------------------------------------------------
    // Refetch requests and frees
    //--------------------------------------------------------------------

    int   request_tag [$];
    int   request_kind [$];
    int   request_seq [$];
    int   request_limit [$];
    logic request_free_after [$];
    int   request_gap_pct = 0;
    logic request_enable = 1'b0;
    int   fetch_outstanding = 0;

    int   free_tag [$];
    int   free_seq [$];
    int   free_gap_pct = 0;
    logic free_enable = 1'b0;
    int   free_count = 0;

    int   expect_kind [$];
    int   expect_tag [$];
    int   expect_seq [$];
    int   expect_limit [$];
    logic expect_free_after [$];

    task automatic fetch(input int number, input int kind, input int limit, input logic free_after);
        request_tag.push_back(seq_tag(number));
        request_kind.push_back(kind);
        request_seq.push_back(number);
        request_limit.push_back(limit);
        request_free_after.push_back(free_after);
        fetch_outstanding = fetch_outstanding + 1;
    endtask

    task automatic fetch_tag(input int tag, input int kind);
        request_tag.push_back(tag);
        request_kind.push_back(kind);
        request_seq.push_back(-1);
        request_limit.push_back(0);
        request_free_after.push_back(1'b0);
        fetch_outstanding = fetch_outstanding + 1;
    endtask

    task automatic free_chunk(input int number);
        free_tag.push_back(seq_tag(number));
        free_seq.push_back(number);
    endtask

    task automatic free_unknown(input int tag);
        free_tag.push_back(tag);
        free_seq.push_back(-1);
    endtask

    longint request_accept_cycle = -1;
    longint free_accept_cycle = -1;

    always @(posedge clk) begin
        if (ras_req_valid && ras_req_ready && request_tag.size() > 0) begin
            request_accept_cycle = cycle;
            expect_kind.push_back(request_kind[0]);
            expect_tag.push_back(request_tag[0]);
            expect_seq.push_back(request_seq[0]);
            expect_limit.push_back(request_limit[0]);
            expect_free_after.push_back(request_free_after[0]);
            void'(request_tag.pop_front());
            void'(request_kind.pop_front());
            void'(request_seq.pop_front());
            void'(request_limit.pop_front());
            void'(request_free_after.pop_front());
        end
        if (ing_junk) begin
            ras_req_valid <= chance(50);
            ras_req_meshlet <= 8'(next_random());
        end else if (!request_enable) begin
            ras_req_valid <= 1'b0;
        end else if (!(ras_req_valid && !ras_req_ready)) begin
            if (request_tag.size() > 0 && !chance(request_gap_pct)) begin
                ras_req_valid <= 1'b1;
                ras_req_meshlet <= 8'(request_tag[0]);
            end else begin
                ras_req_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (ras_free_valid && ras_free_ready && free_tag.size() > 0) begin
            free_accept_cycle = cycle;
            if (free_seq[0] >= 0)
                seq_freed[free_seq[0]] = 1'b1;
            free_count = free_count + 1;
            void'(free_tag.pop_front());
            void'(free_seq.pop_front());
        end
        if (ing_junk) begin
            ras_free_valid <= chance(50);
            ras_free_meshlet <= 8'(next_random());
        end else if (!free_enable) begin
            ras_free_valid <= 1'b0;
        end else if (!(ras_free_valid && !ras_free_ready)) begin
            if (free_tag.size() > 0 && !chance(free_gap_pct)) begin
                ras_free_valid <= 1'b1;
                ras_free_meshlet <= 8'(free_tag[0]);
            end else begin
                ras_free_valid <= 1'b0;
            end
        end
    end

    //--------------------------------------------------------------------
    // Rasterizer output checker
    //--------------------------------------------------------------------

    int     ras_ready_pct = 100;
    int     last_beat_hold = 0;
    int     last_beat_wait = 0;
    int     output_stall_beat = -1;
    int     output_stall_cycles = 0;
    int     output_stall_wait = 0;
    int     out_beat = 0;
    longint out_beats = 0;
    int     retries = 0;
    int     error_beats = 0;
    logic   ras_waiting = 1'b0;
    logic [151:0] ras_held = '0;

    task automatic finish_fetch();
        if (expect_seq[0] >= 0 && expect_kind[0] != ERROR)
            seq_fetched[expect_seq[0]] = 1'b1;
        if (expect_free_after[0])
            free_chunk(expect_seq[0]);
        void'(expect_kind.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_seq.pop_front());
        void'(expect_limit.pop_front());
        void'(expect_free_after.pop_front());
        fetch_outstanding = fetch_outstanding - 1;
        out_beat = 0;
    endtask

    task automatic check_status_beat(input int status, input int tag);
        if (ras_data != '0 || int'(ras_meshlet) != tag || ras_attr != '0 || ras_vertex != '0 || ras_high || !ras_last)
            fail($sformatf("status beat for tag %0d has data %h tag %0d attr %0d vertex %0d high %0d last %0d",
                           tag, ras_data, ras_meshlet, ras_attr, ras_vertex, ras_high, ras_last));
    endtask

    always @(posedge clk) begin
        if (ras_waiting && !core_hold && (!ras_valid || ras_held != {ras_data, ras_meshlet, ras_attr, ras_vertex,
                                                                     ras_high, ras_last, ras_status}))
            fail("ras output dropped or changed before it was taken");
        ras_waiting <= ras_valid && !ras_ready;
        ras_held <= {ras_data, ras_meshlet, ras_attr, ras_vertex, ras_high, ras_last, ras_status};

        if (ras_valid && ras_ready && !(core_hold && cycle < hold_start + GRACE)) begin
            out_beats <= out_beats + 1;
            if (expect_kind.size() == 0) begin
                fail($sformatf("unexpected ras beat: tag %0d status %0d", ras_meshlet, ras_status));
            end else begin
                int kind;
                int tag;
                kind = expect_kind[0];
                tag = expect_tag[0];
                if (kind == ERROR || kind == RETRY) begin
                    if (int'(ras_status) != kind)
                        fail($sformatf("refetch of tag %0d answered with status %0d, expected %0d", tag, ras_status, kind));
                    check_status_beat(kind, tag);
                    if (kind == ERROR)
                        error_beats = error_beats + 1;
                    else
                        retries = retries + 1;
                    finish_fetch();
                end else if (ras_status == 2'd2 && kind == DATA_OR_RETRY && out_beat == 0) begin
                    check_status_beat(2, tag);
                    retries = retries + 1;
                    fetch(expect_seq[0], DATA_OR_RETRY, 0, expect_free_after[0]);
                    finish_fetch();
                end else if (ras_status == 2'd1 && kind == DATA_THEN_ERROR) begin
                    check_status_beat(1, tag);
                    if (out_beat > expect_limit[0])
                        fail($sformatf("tag %0d sent %0d data beats of sections with an R error (at most %0d)",
                                       tag, out_beat, expect_limit[0]));
                    error_beats = error_beats + 1;
                    finish_fetch();
                end else if (ras_status != 2'd0) begin
                    fail($sformatf("refetch of tag %0d: status %0d on beat %0d, expected data", tag, ras_status, out_beat));
                    finish_fetch();
                end else begin
                    int chunk;
                    int vector;
                    logic high;
                    logic [127:0] expected;
                    chunk = send_list[expect_seq[0]];
                    vector = chunk_first_vector[chunk] + out_beat / 2;
                    high = out_beat[0];
                    expected = high ? vectors[vector][255:128] : vectors[vector][127:0];
                    if (kind == DATA_THEN_ERROR && out_beat >= expect_limit[0])
                        fail($sformatf("tag %0d: data beat %0d sent from a section with an R error", tag, out_beat));
                    if (ras_data != expected || int'(ras_meshlet) != tag || ras_attr != vector_attr[vector] ||
                        ras_vertex != vector_vertex[vector] || ras_high != high)
                        fail($sformatf("tag %0d beat %0d: data %h tag %0d attr %0d vertex %0d high %0d, expected %h tag %0d attr %0d vertex %0d high %0d",
                                       tag, out_beat, ras_data, ras_meshlet, ras_attr, ras_vertex, ras_high,
                                       expected, tag, vector_attr[vector], vector_vertex[vector], high));
                    if (ras_last != (out_beat == 2 * chunk_vectors[chunk] - 1))
                        fail($sformatf("tag %0d beat %0d of %0d: last %0d", tag, out_beat, 2 * chunk_vectors[chunk], ras_last));
                    if (ras_last || out_beat == 2 * chunk_vectors[chunk] - 1) begin
                        if (kind == DATA_THEN_ERROR)
                            fail($sformatf("tag %0d: refetch with an R error ended without an error beat", tag));
                        finish_fetch();
                    end else begin
                        out_beat = out_beat + 1;
                    end
                end
            end
        end
        // Hold the last beat of a refetch for a while when asked, so that
        // a free of the same tag must keep waiting through that beat.
        if (last_beat_hold > 0 && expect_kind.size() > 0 && expect_kind[0] == DATA && expect_seq[0] >= 0 &&
            out_beat == 2 * chunk_vectors[send_list[expect_seq[0]]] - 1 && last_beat_wait < last_beat_hold) begin
            ras_ready <= 1'b0;
            last_beat_wait = last_beat_wait + 1;
        end else if (expect_kind.size() > 0 && out_beat == output_stall_beat &&
                     output_stall_wait < output_stall_cycles) begin
            ras_ready <= 1'b0;
            output_stall_wait = output_stall_wait + 1;
        end else begin
            ras_ready <= chance(ras_ready_pct);
            if (out_beat == 0) begin
                last_beat_wait = 0;
                output_stall_wait = 0;
            end
        end
    end

    //--------------------------------------------------------------------
    // Write stream and commit tracking
    //--------------------------------------------------------------------

    logic [39:0] ring_base = BASE_A;
    int          ring_beats = 128 * MIN_PAGES;
    logic        ring_on = 1'b0;
    int          owner [RING_DEPTH];
    int          w_seq = 0;
    int          w_in_chunk = 0;
    int          expect_pos = 0;
    int          bdone_seq = 0;
    longint      data_beat_count = 0;
    longint      last_w_cycle = 0;
    int          wraps = 0;
    logic        berr_seen = 1'b0;
    logic [39:0] berr_address = '0;
    int          berr_tag = 0;
    int          burst_beat = 0;
    logic        trigger_armed = 1'b0;
    int          trigger_beat = 0;
    logic        trigger_needs_reads = 1'b0;
    logic        triggered = 1'b0;

    function automatic int ring_position(input logic [39:0] address);
        return int'((address - ring_base) >> 5);
    endfunction

    task automatic check_w_beat(input logic [39:0] address, input logic [255:0] data);
        int chunk;
        int position;
        if (!ring_on) begin
            fail($sformatf("W beat to %h while the ring is not enabled", address));
            return;
        end
        if (w_seq >= ing_started) begin
            fail($sformatf("W beat to %h for a meshlet that has not been admitted", address));
            return;
        end
        chunk = send_list[w_seq];
        position = ring_position(address);
        if (w_in_chunk == 0) begin
            seq_start_pos[w_seq] = expect_pos;
            if (first_held(w_seq) >= 0)
                fail($sformatf("W beat of meshlet %0d (tag %0d) while it must still wait at ingress", w_seq,
                               chunk_tag[chunk]));
        end
        if (address < ring_base || position != expect_pos) begin
            fail($sformatf("W beat %0d of tag %0d at ring offset %0d, expected %0d", w_in_chunk, chunk_tag[chunk],
                           position, expect_pos));
        end else begin
            if (data != beats[chunk_first_beat[chunk] + w_in_chunk])
                fail($sformatf("W beat %0d of tag %0d (case beat %0d): %h, expected %h", w_in_chunk, chunk_tag[chunk],
                               chunk_first_beat[chunk] + w_in_chunk, data, beats[chunk_first_beat[chunk] + w_in_chunk]));
            if (owner[position] >= 0 && !seq_freed[owner[position]] && !seq_dead[owner[position]])
                fail($sformatf("W beat at ring offset %0d overwrites tag %0d, which was not freed", position,
                               seq_tag(owner[position])));
            owner[position] = w_seq;
        end
        expect_pos = expect_pos + 1;
        if (expect_pos == ring_beats) begin
            expect_pos = 0;
            wraps = wraps + 1;
        end
        w_in_chunk = w_in_chunk + 1;
        if (w_in_chunk == chunk_beats[chunk]) begin
            seq_end_count[w_seq] = int'(data_beat_count);
            seq_w_done[w_seq] = 1'b1;
            w_seq = w_seq + 1;
            w_in_chunk = 0;
        end
    endtask

    // After WREADY has been low for W_FILL_CYCLES, the drain has filled the
    // eight FIFO slots behind the port register and the skid entry. When
    // W_BUFFERED beats are owed on accepted AWs, those beats must then follow
    // each other with no gap on axi_wvalid.
    localparam int W_FILL_CYCLES = 40;
    localparam int W_BUFFERED = 10;
    int w_stall = 0;
    int w_run_left = 0;
    int w_full_stalls = 0;

    always @(posedge clk) begin
        if (core_hold) begin
            w_stall <= 0;
            w_run_left <= 0;
        end else begin
            w_stall <= axi_wvalid && !axi_wready ? w_stall + 1 : 0;
            if (w_run_left > 0 && !axi_wvalid) begin
                fail($sformatf("gap on axi_wvalid after %0d of the %0d beats that follow a W stall of %0d cycles",
                               W_BUFFERED - w_run_left, W_BUFFERED, W_FILL_CYCLES));
                w_run_left <= 0;
            end else if (axi_wvalid && axi_wready) begin
                if (w_stall >= W_FILL_CYCLES && w_owed >= W_BUFFERED) begin
                    w_run_left <= W_BUFFERED - 1;
                    w_full_stalls <= w_full_stalls + 1;
                end else if (w_run_left > 0) begin
                    w_run_left <= w_run_left - 1;
                end
            end
        end
    end

    // A beat already presented when the reset takes effect keeps its strobes,
    // because AXI forbids changing a beat while it waits for WREADY.
    logic         w_held_over = 1'b0;
    logic         held_beat_check = 1'b0;
    logic [255:0] held_beat_data = '0;
    int           held_beats = 0;

    always @(posedge clk) begin
        if (core_hold && cycle <= hold_start + GRACE && axi_wvalid && !axi_wready)
            w_held_over <= 1'b1;

        // the fabric counts data beats from its own reset
        if (fabric_reset)
            data_beat_count = 0;

        if (axi_wvalid && axi_wready) begin
            if (trigger_armed && burst_beat == trigger_beat && (!trigger_needs_reads || r_owed != 0 || axi_arvalid)) begin
                triggered <= 1'b1;
                trigger_armed <= 1'b0;
            end
            burst_beat <= axi_wlast ? 0 : burst_beat + 1;
        end

        if (w_event) begin
            if (w_event_zero) begin
                if (!core_hold)
                    fail("zero-strobe W beat outside a core reset");
            end else begin
                data_beat_count = data_beat_count + 1;
                last_w_cycle <= cycle;
                if (!core_hold)
                    check_w_beat(w_event_addr, w_event_data);
                else if (cycle > hold_start + GRACE && !w_held_over)
                    fail("W beat with strobes after the core reset was seen");
                if (core_hold && held_beat_check) begin
                    if (w_event_data != held_beat_data)
                        fail($sformatf("W beat held over the core reset has data %h, expected %h", w_event_data,
                                       held_beat_data));
                    held_beats = held_beats + 1;
                    held_beat_check = 1'b0;
                end
                w_held_over <= 1'b0;
            end
        end

        if (b_event && !core_hold) begin
            if (b_event_error) begin
                for (int beat = 0; beat <= int'(b_event_len); beat++) begin
                    int position;
                    position = (ring_position(b_event_addr) + beat) % ring_beats;
                    if (owner[position] >= 0)
                        seq_error[owner[position]] = 1'b1;
                end
                if (!berr_seen && owner[ring_position(b_event_addr)] >= 0) begin
                    berr_seen = 1'b1;
                    berr_address = b_event_addr;
                    berr_tag = seq_tag(owner[ring_position(b_event_addr)]);
                end
            end
            while (bdone_seq < w_seq && seq_end_count[bdone_seq] <= int'(b_event_count)) begin
                seq_bdone[bdone_seq] = 1'b1;
                seq_bdone_cycle[bdone_seq] = cycle;
                bdone_seq = bdone_seq + 1;
            end
        end
    end

    // W port watch of the w_port run. While w_watch is set it counts the
    // beats, the cycles with WREADY high and no beat, and the longest run of
    // back-to-back beats. During a core reset it counts the beats taken with
    // and without strobes.
    logic w_watch = 1'b0;
    int   w_watch_beats = 0;
    int   w_watch_idle = 0;
    int   w_watch_run = 0;
    int   w_watch_longest = 0;
    int   w_reset_strobed = 0;
    int   w_reset_zero = 0;

    always @(posedge clk) begin
        if (w_watch) begin
            if (axi_wvalid && axi_wready) begin
                w_watch_beats <= w_watch_beats + 1;
                w_watch_run <= w_watch_run + 1;
                if (w_watch_run + 1 > w_watch_longest)
                    w_watch_longest <= w_watch_run + 1;
                if (core_hold && axi_wstrb != '0)
                    w_reset_strobed <= w_reset_strobed + 1;
                if (core_hold && axi_wstrb == '0)
                    w_reset_zero <= w_reset_zero + 1;
            end else begin
                w_watch_run <= 0;
            end
            if (axi_wready && !axi_wvalid)
                w_watch_idle <= w_watch_idle + 1;
        end
    end

    task automatic w_watch_start();
        w_watch_beats = 0;
        w_watch_idle = 0;
        w_watch_run = 0;
        w_watch_longest = 0;
        w_reset_strobed = 0;
        w_reset_zero = 0;
        w_watch = 1'b1;
    endtask

    //--------------------------------------------------------------------
    // Rasterizer model: refetch each committed chunk in order, then free it
    //--------------------------------------------------------------------

    logic auto_on = 1'b0;
    int   auto_next = 0;
    int   auto_fetch_every = 0;
    int   auto_margin = 100;
    int   auto_max_outstanding = 2;
    logic   auto_lazy = 1'b0;
    int     auto_lazy_cycles = 300;
    longint last_lazy_free = 0;
    int   rerr_seq [$];
    int   rerr_section [$];

    // Position of the first beat of a section, and the number of data beats
    // that may be sent ahead of an R error there.
    task automatic arm_read_error(input int number, input int section, output int limit);
        int chunk;
        chunk = send_list[number];
        r_error_position <= 32'((seq_start_pos[number] + section_offset[chunk_first_section[chunk] + section]) % ring_beats);
        r_error_set <= 1'b1;
        limit = 2 * section_before[chunk_first_section[chunk] + section];
    endtask

    // Holds back the R data of a refetch at one beat of its chunk.
    // Held for two edges, so the fabric sees it whatever the order of processes.
    task automatic arm_read_stall_at(input int number, input int beat, input int cycles);
        r_stall_position = 32'((seq_start_pos[number] + beat) % ring_beats);
        r_stall_cycles = 16'(cycles);
        r_stall_set = 1'b1;
        wait_cycles(2);
        r_stall_set = 1'b0;
    endtask

    // Holds back the R data of a refetch at the first beat of a section.
    task automatic arm_read_stall(input int number, input int section, input int cycles);
        arm_read_stall_at(number, section_offset[chunk_first_section[send_list[number]] + section], cycles);
    endtask

    always @(posedge clk) begin
        r_error_set <= 1'b0;
        if (auto_on && !core_hold && auto_next < w_seq && seq_bdone[auto_next] &&
            cycle >= seq_bdone_cycle[auto_next] + longint'(auto_margin)) begin
            int number;
            number = auto_next;
            if (auto_fetch_every > 0 && number % auto_fetch_every == 0) begin
                if (fetch_outstanding < auto_max_outstanding) begin
                    int limit;
                    limit = 0;
                    if (rerr_seq.size() > 0 && rerr_seq[0] == number) begin
                        arm_read_error(number, rerr_section[0], limit);
                        fetch(number, DATA_THEN_ERROR, limit, 1'b1);
                        void'(rerr_seq.pop_front());
                        void'(rerr_section.pop_front());
                    end else begin
                        fetch(number, seq_error[number] ? ERROR : DATA, 0, 1'b1);
                    end
                    auto_next = auto_next + 1;
                end
            end else if (!auto_lazy || ing_seq >= send_list.size() ||
                         (cycle > last_w_cycle + longint'(auto_lazy_cycles) &&
                          cycle > last_lazy_free + longint'(auto_lazy_cycles) && free_tag.size() == 0)) begin
                free_chunk(number);
                auto_next = auto_next + 1;
                last_lazy_free <= cycle;
            end
        end
    end

    //--------------------------------------------------------------------
    // Reset windows
    //--------------------------------------------------------------------

    logic   core_hold = 1'b1;
    longint hold_start = 0;
    logic   rst_released = 1'b0;
    longint release_cycle = 0;
    real    core_ready_time = 0.0;
    longint core_ready_cycle = -1;
    logic   apb_hold = 1'b1;
    longint apb_hold_start = 0;

    function automatic logic fabric_busy();
        return w_owed != 0 || b_owed != 0 || r_owed != 0 || axi_awvalid || axi_arvalid;
    endfunction

    always @(posedge clk) begin
        if (core_hold && cycle >= hold_start + GRACE) begin
            if (ing_ready || ras_req_ready || ras_free_ready || ras_valid) begin
                if (!rst_released || fabric_busy())
                    fail($sformatf("core port ready during core reset (ing %0d req %0d free %0d ras_valid %0d, rst_n %0d, fabric owed W %0d B %0d R %0d)",
                                   ing_ready, ras_req_ready, ras_free_ready, ras_valid, rst_n, w_owed, b_owed, r_owed));
                else if (!(ing_ready && ras_req_ready && ras_free_ready) || ras_valid)
                    fail($sformatf("core ports left reset apart (ing %0d req %0d free %0d ras_valid %0d)",
                                   ing_ready, ras_req_ready, ras_free_ready, ras_valid));
                core_hold <= 1'b0;
                core_ready_time = $realtime;
                core_ready_cycle = cycle;
            end else if (rst_released && !fabric_busy() && cycle > release_cycle + 2000) begin
                fail("core did not leave reset after rst_n rose and the fabric was idle");
                core_hold <= 1'b0;
            end
        end
    end

    // Once the quiesce has taken every owed response, B and R lead only into
    // core logic that is still in reset, so neither channel may be ready
    // until rst_n rises.
    int     fabric_quiet = 0;
    longint ready_fault_hold = -1;

    always @(posedge clk) begin
        if (fabric_busy() || axi_wvalid)
            fabric_quiet <= 0;
        else if (fabric_quiet < 1000)
            fabric_quiet <= fabric_quiet + 1;
        if (!rst_n && core_hold && cycle >= hold_start + 2 * GRACE + 6 && fabric_quiet >= 8 &&
            (axi_bready || axi_rready) && ready_fault_hold != hold_start) begin
            fail($sformatf("bready %0d rready %0d after the quiesce while rst_n is low", axi_bready, axi_rready));
            ready_fault_hold <= hold_start;
        end
    end

    always @(posedge pclk) begin
        if (apb_hold && pcycle >= apb_hold_start + 3) begin
            if (apb_pready)
                fail("apb_pready high during APB reset");
            if (apb_irq)
                fail("apb_irq high during APB reset");
        end
    end

    //--------------------------------------------------------------------
    // APB manager
    //--------------------------------------------------------------------

    logic [31:0] apb_data = '0;
    logic        apb_error = 1'b0;
    logic        apb_cut = 1'b0;
    real         apb_end_time = 0.0;
    int          apb_gap_max = 0;

    // Inputs change 1 ns after the edge. A task that drove them at the edge
    // would race the design's own flops in Verilator.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
        int waits;
        apb_cut = 1'b0;
        apb_error = 1'b0;
        apb_data = '0;
        if (apb_gap_max > 0)
            wait_pclk(pick(0, apb_gap_max));
        @(posedge pclk);
        #(1.0);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : next_random();
        apb_pstrb = write ? strobe : 4'h0;
        @(posedge pclk);
        #(1.0);
        if (!prst_n) begin
            apb_cut = 1'b1;
        end else begin
            apb_penable = 1'b1;
            waits = 0;
            forever begin
                @(posedge pclk);
                if (!prst_n) begin
                    apb_cut = 1'b1;
                    break;
                end
                if (apb_pready) begin
                    apb_data = apb_prdata;
                    apb_error = apb_pslverr;
                    break;
                end
                waits = waits + 1;
                if (waits > 400) begin
                    fail($sformatf("APB access to %h not answered", address));
                    break;
                end
            end
        end
        apb_end_time = $realtime;
        #(1.0);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        apb_access(1'b1, address, data, 4'hF);
        if (apb_error || apb_cut)
            fail($sformatf("APB write of %h to %h: PSLVERR %0d, cut %0d", data, address, apb_error, apb_cut));
    endtask

    task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data);
        apb_access(1'b1, address, data, 4'hF);
        if (!apb_error)
            fail($sformatf("APB write of %h to %h was taken, expected PSLVERR", data, address));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_access(1'b0, address, '0, 4'h0);
        if (apb_error || apb_cut)
            fail($sformatf("APB read of %h: PSLVERR %0d, cut %0d", address, apb_error, apb_cut));
        data = apb_data;
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] data;
        apb_read(address, data);
        if ((data & mask) != (value & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    endtask

    task automatic wait_irq(input logic level);
        int count;
        count = 0;
        while (apb_irq != level && count < 40) begin
            @(posedge pclk);
            count = count + 1;
        end
        if (apb_irq != level)
            fail($sformatf("apb_irq stayed %0d", apb_irq));
    endtask

    //--------------------------------------------------------------------
    // Resets and ring set-up
    //--------------------------------------------------------------------

    // The synchronizers, the reset controller and the clock-gate latch have
    // acted after GRACE core cycles. Bench bookkeeping restarts there.
    task automatic restart_bookkeeping();
        request_tag.delete();
        request_kind.delete();
        request_seq.delete();
        request_limit.delete();
        request_free_after.delete();
        expect_kind.delete();
        expect_tag.delete();
        expect_seq.delete();
        expect_limit.delete();
        expect_free_after.delete();
        free_tag.delete();
        free_seq.delete();
        rerr_seq.delete();
        rerr_section.delete();
        fetch_outstanding = 0;
        out_beat = 0;
        for (int number = epoch_first_seq; number < send_list.size(); number++)
            seq_dead[number] = 1'b1;
        epoch_first_seq = send_list.size();
        held_from = epoch_first_seq;
        oldest_live = epoch_first_seq;
        ing_seq = epoch_first_seq;
        ing_offset = 0;
        ing_started = epoch_first_seq;
        w_seq = epoch_first_seq;
        w_in_chunk = 0;
        bdone_seq = epoch_first_seq;
        auto_next = epoch_first_seq;
        ring_on = 1'b0;
        expect_pos = 0;
        berr_seen = 1'b0;
        for (int position = 0; position < RING_DEPTH; position++)
            owner[position] = -1;
    endtask

    task automatic core_reset(input real length, input logic hold_fabric_b);
        real asserted;
        #(fraction() * clk_period);
        rst_n = 1'b0;
        asserted = $realtime;
        held_beat_check = axi_wvalid && !axi_wready && w_seq < ing_started;
        if (held_beat_check)
            held_beat_data = beats[chunk_first_beat[send_list[w_seq]] + w_in_chunk];
        rst_released = 1'b0;
        core_hold = 1'b1;
        hold_start = cycle;
        zero_strobe_ok = 1'b1;
        ing_enable = 1'b0;
        request_enable = 1'b0;
        free_enable = 1'b0;
        if (hold_fabric_b)
            b_hold = 1'b1;
        wait_cycles(GRACE);
        restart_bookkeeping();
        #(asserted + length - $realtime);
        rst_n = 1'b1;
        rst_released = 1'b1;
        release_cycle = cycle;
    endtask

    task automatic wait_core_ready();
        int count;
        count = 0;
        while (core_hold && count < 20000) begin
            @(posedge clk);
            count = count + 1;
        end
        if (core_hold)
            fail("core ports stayed in reset");
        zero_strobe_ok = 1'b0;
    endtask

    // Probes held on every core port while the core is still in reset. Each
    // must be taken in the first cycle in which the ports are ready again.
    int probe_seq = -1;

    task automatic hold_probes(input int chunk, input int fetch_probe, input int free_probe);
        probe_seq = send(chunk);
        ing_stop = send_list.size();
        fetch_tag(fetch_probe, ERROR);
        free_unknown(free_probe);
        ing_enable = 1'b1;
        request_enable = 1'b1;
        free_enable = 1'b1;
    endtask

    task automatic check_probes();
        if (seq_first_accept[probe_seq] != core_ready_cycle || request_accept_cycle != core_ready_cycle ||
            free_accept_cycle != core_ready_cycle)
            fail($sformatf("probes taken in cycles %0d (ingress), %0d (request) and %0d (free), ports ready in cycle %0d",
                           seq_first_accept[probe_seq], request_accept_cycle, free_accept_cycle, core_ready_cycle));
    endtask

    task automatic apb_reset(input real length);
        prst_n = 1'b0;
        apb_hold = 1'b1;
        apb_hold_start = pcycle;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #(length);
        prst_n = 1'b1;
        apb_hold = 1'b0;
    endtask

    // Both resets low together, with the fabric in reset as well.
    // Called at time zero, when both resets have been low from the start.
    task automatic power_up_reset(input logic junk);
        rst_n = 1'b0;
        prst_n = 1'b0;
        fabric_reset = 1'b1;
        core_hold = 1'b1;
        rst_released = 1'b0;
        hold_start = cycle;
        apb_hold = 1'b1;
        apb_hold_start = pcycle;
        ing_junk = junk;
        ing_enable = 1'b0;
        request_enable = 1'b0;
        free_enable = 1'b0;
        wait_cycles(GRACE);
        restart_bookkeeping();
        #(reset_min_ns - $realtime);
        ing_junk = 1'b0;
        #(fraction() * clk_period);
        rst_n = 1'b1;
        fabric_reset = 1'b0;
        rst_released = 1'b1;
        release_cycle = cycle;
        #(fraction() * clk_period);
        prst_n = 1'b1;
        apb_hold = 1'b0;
        wait_core_ready();
        request_enable = 1'b1;
        free_enable = 1'b1;
        ing_enable = 1'b1;
    endtask

    task automatic program_ring(input logic [39:0] base, input int pages);
        apb_write(RING_BASE_LO, base[31:0]);
        apb_write(RING_BASE_HI, {24'h0, base[39:32]});
        apb_write(RING_PAGES, 32'(pages));
        ring_base = base;
        ring_beats = 128 * pages;
        window_base <= base;
        window_beats <= 32'(128 * pages);
        expect_pos = 0;
        ring_on = 1'b1;
        apb_write(CTRL, 32'h1);
    endtask

    // Only called with no meshlet between the port and its admission
    task automatic disable_ring();
        apb_write(CTRL, 32'h0);
        ring_on = 1'b0;
        held_from = send_list.size();
    endtask

    task automatic set_axi_ids(input logic [3:0] write_id, input logic [3:0] read_id);
        apb_write(AXI_ID, {24'h0, read_id, write_id});
        expect_wid <= write_id;
        expect_rid <= read_id;
    endtask

    // Held for two edges, so the fabric sees it whatever the order of processes.
    task automatic arm_write_error(input int position);
        b_error_position = 32'(position % ring_beats);
        b_error_set = 1'b1;
        wait_cycles(2);
        b_error_set = 1'b0;
    endtask

    // Where a meshlet will start in the ring, from the chunks sent ahead of it.
    function automatic int predicted_start(input int number);
        int position;
        position = 0;
        for (int earlier = epoch_first_seq; earlier < number; earlier++)
            position = (position + chunk_beats[send_list[earlier]]) % ring_beats;
        return position;
    endfunction

    task automatic fabric_settings(input int aw, input int w, input int ar, input int r, input int b_low,
                                   input int b_high, input int r_low, input int r_high);
        aw_ready_pct <= 8'(aw);
        w_ready_pct <= 8'(w);
        ar_ready_pct <= 8'(ar);
        r_valid_pct <= 8'(r);
        b_latency_min <= 16'(b_low);
        b_latency_max <= 16'(b_high);
        r_latency_min <= 16'(r_low);
        r_latency_max <= 16'(r_high);
    endtask

    //--------------------------------------------------------------------
    // Waits on progress
    //--------------------------------------------------------------------

    task automatic wait_accepted(input int number, input int limit);
        longint start;
        start = cycle;
        while (ing_seq <= number && cycle < start + limit)
            @(posedge clk);
        if (ing_seq <= number)
            fail($sformatf("meshlet %0d (tag %0d) not taken at ingress", number, seq_tag(number)));
    endtask

    task automatic wait_bdone(input int number, input int limit);
        longint start;
        start = cycle;
        while (!seq_bdone[number] && cycle < start + limit)
            @(posedge clk);
        if (!seq_bdone[number])
            fail($sformatf("meshlet %0d (tag %0d) never completed its writes", number, seq_tag(number)));
        else
            wait_cycles(100);
    endtask

    task automatic wait_fetches(input int limit);
        longint start;
        start = cycle;
        while (fetch_outstanding > 0 && cycle < start + limit)
            @(posedge clk);
        if (fetch_outstanding > 0)
            fail($sformatf("%0d refetches not answered", fetch_outstanding));
    endtask

    task automatic wait_frees(input int limit);
        longint start;
        start = cycle;
        while (free_tag.size() > 0 && cycle < start + limit)
            @(posedge clk);
        if (free_tag.size() > 0)
            fail($sformatf("%0d frees not taken", free_tag.size()));
    endtask

    // Every meshlet sent is written, refetched where asked, and freed.
    task automatic wait_all_done(input int limit);
        longint start;
        start = cycle;
        while (cycle < start + limit && (ing_seq < send_list.size() || auto_next < send_list.size() ||
               fetch_outstanding > 0 || free_tag.size() > 0))
            @(posedge clk);
        if (ing_seq < send_list.size() || auto_next < send_list.size() || fetch_outstanding > 0 || free_tag.size() > 0)
            fail($sformatf("traffic did not finish: %0d of %0d meshlets taken, %0d written, %0d committed, %0d handled, %0d refetches and %0d frees open",
                           ing_seq - epoch_first_seq, send_list.size() - epoch_first_seq, w_seq - epoch_first_seq,
                           bdone_seq - epoch_first_seq, auto_next - epoch_first_seq, fetch_outstanding, free_tag.size()));
    endtask

    // Head and tail meet once every chunk is freed, and the block is drained.
    task automatic check_drained();
        logic [31:0] data;
        int count;
        count = 0;
        data = '0;
        while (data[1] == 1'b0 && count < 20) begin
            apb_read(STATUS, data);
            count = count + 1;
        end
        if (data[1] != 1'b1)
            fail($sformatf("STATUS %h never showed DRAINED", data));
        apb_expect(RING_HEAD, 32'h7F_FFFF, 32'(expect_pos));
        apb_expect(RING_TAIL, 32'h7F_FFFF, 32'(expect_pos));
    endtask

    task automatic finish_run();
        if (w_seq < send_list.size() && ring_on)
            fail($sformatf("only %0d of %0d meshlets written", w_seq - epoch_first_seq, send_list.size() - epoch_first_seq));
        if (expect_kind.size() != 0)
            fail($sformatf("%0d refetches still expected", expect_kind.size()));
        $display("FIGURE cycles %0d", cycle);
        $display("at most %0d vectors taken while a meshlet waited", held_peak);
        $display("run %s: %0d vectors in, %0d W beats, %0d ras beats, %0d error beats, %0d retries, %0d frees, %0d ring wraps",
                 test_name, accept_count, w_count, out_beats, error_beats, retries, free_count, wraps);
        if (failures == 0 && fabric_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failures, %0d fabric errors", test_name, failures, fabric_errors);
        $finish;
    endtask

    function automatic int send_case(input string name);
        int first;
        first = send_list.size();
        for (int number = 0; number < case_chunks[name]; number++)
            void'(send(case_chunk(name, number)));
        return first;
    endfunction

    function automatic void auto_settings(input int every, input int margin, input int outstanding);
        auto_on = 1'b1;
        auto_fetch_every = every;
        auto_margin = margin;
        auto_max_outstanding = outstanding;
    endfunction

    // Clears the end flags that the ingress rules make redundant, the last
    // vertex flag on vertex 255 and the last attribute flag of a sixteenth attribute.
    task automatic drop_redundant_flags(input string name);
        for (int number = 0; number < case_chunks[name]; number++) begin
            int chunk;
            int last;
            chunk = case_chunk(name, number);
            last = chunk_first_vector[chunk] + chunk_vectors[chunk] - 1;
            for (int index = chunk_first_vector[chunk]; index <= last; index++)
                if (vector_vertex[index] == 8'd255)
                    vectors[index][268] = 1'b0;
            if (chunk_vectors[chunk] == 16 * chunk_vertices[chunk])
                vectors[last][269] = 1'b0;
        end
    endtask

    // AXI_ID changes while an AW, and an AR where one comes in time, waits for
    // its ready. The waiting request must not change.
    task automatic change_ids_while_waiting(input logic [3:0] write_id, input logic [3:0] read_id);
        longint start;
        aw_ready_pct <= 8'd0;
        ar_ready_pct <= 8'd0;
        start = cycle;
        while (!(axi_awvalid && axi_arvalid) && cycle < start + 3000)
            @(posedge clk);
        if (!axi_awvalid)
            fail("no AW waiting for its ready when AXI_ID was changed");
        set_axi_ids(write_id, read_id);
        wait_cycles(30);
    endtask

    // High through the idle window of the workload run
    logic idle_window = 1'b0;

    //--------------------------------------------------------------------
    // Runs
    //--------------------------------------------------------------------

    // Sustained workload: ing_valid stays high from the first vector to the last.
    task automatic run_workload();
        int total;
        longint cycles;
        int permille;
        load_case("workload");
        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 24, 24, 24, 24);
        program_ring(BASE_A, 128);
        auto_settings(1, 100, 2);
        void'(send_case("workload"));
        total = send_list.size();
        ing_stop = total;
        while (ing_seq < total && cycle < 400000) begin
            @(posedge clk);
            if (ing_seq < total && first_accept_cycle >= 0 && !ing_valid)
                fail("ing_valid fell during the sustained phase");
        end
        cycles = last_accept_cycle - first_accept_cycle + 1;
        permille = int'((1000 * accept_count) / cycles);
        $display("FIGURE ingress_rate_permille %0d", permille);
        $display("FIGURE sustain_start_ns %0.1f", real'(first_accept_cycle) * clk_period);
        $display("FIGURE sustain_end_ns %0.1f", real'(last_accept_cycle + 1) * clk_period);
        $display("workload: %0d vectors in %0d cycles, %0d ingress stall cycles, %0d W beats, compression %0.3f",
                 accept_count, cycles, stall_cycles, beat_total, real'(accept_count) / real'(beat_total));
        if (accept_count < 8192)
            fail($sformatf("only %0d vectors measured", accept_count));
        if (permille < 1000)
            fail($sformatf("ingress rate %0d per mille, below one vector a cycle", permille));
        wait_all_done(200000);
        wait_cycles(300);
        $display("FIGURE idle_start_ns %0.1f", $realtime);

        // The watch window opens and closes between clock edges, away from
        // the gate edges it counts.
        #(clk_period / 4.0);
        idle_window = 1'b1;
        wait_cycles(2099);
        #(clk_period / 4.0);
        idle_window = 1'b0;
        @(posedge clk);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        check_drained();
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    endtask

    // Random back-pressure on every interface.
    task automatic run_stalls();
        logic [31:0] data;
        logic ids_changed;
        load_case("mixed");
        drop_redundant_flags("mixed");
        power_up_reset(1'b0);
        fabric_settings(60, 70, 50, 60, 5, 60, 5, 60);
        set_axi_ids(4'h3, 4'h7);
        program_ring(BASE_B, 80);
        ing_gap_pct = 20;
        request_gap_pct = 30;
        free_gap_pct = 30;
        ras_ready_pct = 60;
        apb_gap_max = 6;
        auto_settings(1, 100, 3);
        void'(send_case("mixed"));
        ing_stop = send_list.size();
        ids_changed = 1'b0;
        while (ing_seq < send_list.size() || auto_next < send_list.size() || fetch_outstanding > 0) begin
            if (!ids_changed && ing_seq > send_list.size() / 2) begin
                change_ids_while_waiting(4'hC, 4'h9);
                fabric_settings(60, 70, 50, 60, 5, 60, 5, 60);
                ids_changed = 1'b1;
            end
            case (pick(0, 3))
                0: begin
                    apb_read(STATUS, data);
                    if (data[0] != 1'b1)
                        fail($sformatf("STATUS %h while enabled", data));
                end
                1: begin
                    apb_read(RING_HEAD, data);
                    if (int'(data) >= ring_beats)
                        fail($sformatf("RING_HEAD %0d outside the ring", data));
                end
                2: begin
                    apb_read(RING_TAIL, data);
                    if (int'(data) >= ring_beats)
                        fail($sformatf("RING_TAIL %0d outside the ring", data));
                end
                default: apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
            endcase
            if (cycle > 600000)
                break;
        end
        wait_all_done(100000);
        apb_gap_max = 0;
        check_drained();
    endtask

    // Minimum ring, stalls for space and resumes as lazy frees arrive.
    task automatic run_wrap();
        logic [31:0] data;
        logic stalled;
        load_case("workload");
        load_case("largest");
        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 16, 40, 16, 40);
        program_ring(BASE_A, MIN_PAGES);
        auto_settings(6, 100, 2);
        auto_lazy = 1'b1;
        auto_lazy_cycles = 100;
        void'(send_case("workload"));
        void'(send_case("largest"));
        for (int number = 0; number < case_chunks["workload"] / 2; number++)
            void'(send(case_chunk("workload", number)));
        ing_stop = send_list.size();
        stalled = 1'b0;
        while (ing_seq < send_list.size() || auto_next < send_list.size() || fetch_outstanding > 0) begin
            apb_read(STATUS, data);
            if (data[2])
                stalled = 1'b1;
            if (cycle > 800000)
                break;
        end
        wait_all_done(100000);
        if (!stalled)
            fail("STATUS.STALLED never seen with the minimum ring");
        if (wraps == 0)
            fail("the ring never wrapped");
        check_drained();
    endtask

    // Largest meshlet with a slow write channel, so the staging store fills.
    task automatic run_largest();
        load_case("largest");
        power_up_reset(1'b0);
        fabric_settings(100, 35, 100, 100, 40, 40, 20, 20);
        program_ring(BASE_A, MIN_PAGES);
        ras_ready_pct = 40;
        auto_settings(1, 100, 2);
        void'(send_case("largest"));
        ing_stop = send_list.size();

        // WREADY held low long enough to fill the W FIFO, four times
        fork
            wait_all_done(300000);
            for (int stall = 0; stall < 4; stall++) begin
                wait_cycles(3000);
                w_ready_pct <= 8'd0;
                wait_cycles(W_FILL_CYCLES + 10);
                w_ready_pct <= 8'd100;
                wait_cycles(30);
                w_ready_pct <= 8'd35;
            end
        join
        $display("largest: %0d cycles of ingress stall inside a meshlet, %0d W stalls with the FIFO full",
                 stall_cycles, w_full_stalls);
        if (stall_cycles == 0)
            fail("the staging store never stalled ingress");
        if (w_full_stalls < 4)
            fail($sformatf("only %0d of 4 W stalls ended with %0d beats owed", w_full_stalls, W_BUFFERED));
        check_drained();

        // The bench list is at its limit of twelve runs, so this one also
        // carries the backlog rounds.
        backlog_rounds();
        check_drained();
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    endtask

    // Injected B and R errors.
    task automatic run_errors();
        int first;
        int berr_first;
        int berr_second;
        int berr_third;
        int rerr_start;
        int rerr_middle;
        logic [39:0] first_address;
        int first_tag;
        int near_error;
        load_case("small");
        make_chunk("error_tag", 11, 3, 1, 8'hFF, 8'hFF);
        for (int bit_index = 0; bit_index < 8; bit_index++)
            make_chunk($sformatf("near%0d", bit_index), 11 ^ (1 << bit_index), 3, 1, 8'hFF, 8'hFF);
        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 10, 30, 10, 30);
        apb_write(IRQ_ENABLE, 32'h3);
        program_ring(BASE_B, MIN_PAGES);
        auto_settings(1, 100, 2);
        first = send_case("small");
        berr_first = first + case_chunks["small"] / 10;
        rerr_start = first + case_chunks["small"] / 5;
        berr_second = first + case_chunks["small"] / 3;
        berr_third = first + 3 * case_chunks["small"] / 4;
        rerr_middle = -1;
        for (int number = berr_second + 2; number < berr_third && rerr_middle < 0; number++)
            if (chunk_sections[send_list[number]] >= 3)
                rerr_middle = number;
        if (rerr_middle < 0)
            fail("the small case has no chunk of three sections between the second and third B errors");
        rerr_seq.push_back(rerr_start);
        rerr_section.push_back(0);
        if (rerr_middle >= 0) begin
            rerr_seq.push_back(rerr_middle);
            rerr_section.push_back(2);
        end

        // first B error
        ing_stop = berr_first;
        arm_write_error(predicted_start(berr_first) + (chunk_beats[send_list[berr_first]] > 1 ? 1 : 0));
        ing_stop = berr_second;
        wait_bdone(berr_first, 20000);
        wait_irq(1'b1);
        apb_expect(IRQ_STATUS, 32'h1, 32'h1);
        first_address = berr_address;
        first_tag = berr_tag;
        if (!berr_seen)
            fail("the injected B error was not seen by the fabric");
        apb_expect(ERR_ADDR_LO, 32'hFFFF_FFFF, first_address[31:0]);
        apb_expect(ERR_ADDR_HI, 32'hFF, {24'h0, first_address[39:32]});
        apb_expect(ERR_TAG, 32'hFF, 32'(first_tag));

        // second B error leaves the recorded one in place
        arm_write_error(predicted_start(berr_second));
        ing_stop = berr_third;
        wait_bdone(berr_second, 20000);
        apb_expect(ERR_ADDR_LO, 32'hFFFF_FFFF, first_address[31:0]);
        apb_expect(ERR_TAG, 32'hFF, 32'(first_tag));

        // R errors come with the refetches; then BERR is cleared and a third B error recorded
        wait_accepted(berr_third - 1, 40000);
        while (rerr_seq.size() > 0 && cycle < 400000)
            @(posedge clk);
        wait_fetches(20000);
        apb_expect(IRQ_STATUS, 32'h7, 32'h3);
        apb_write(IRQ_STATUS, 32'h1);
        apb_expect(IRQ_STATUS, 32'h7, 32'h2);
        if (apb_irq != 1'b1)
            fail("apb_irq fell with RERR still set");
        berr_seen = 1'b0;
        arm_write_error(predicted_start(berr_third));
        ing_stop = send_list.size();
        wait_bdone(berr_third, 20000);
        apb_expect(IRQ_STATUS, 32'h7, 32'h3);
        apb_expect(ERR_ADDR_LO, 32'hFFFF_FFFF, berr_address[31:0]);
        apb_expect(ERR_TAG, 32'hFF, 32'(berr_tag));
        wait_all_done(200000);
        apb_write(IRQ_STATUS, 32'h3);
        apb_expect(IRQ_STATUS, 32'h7, 32'h0);
        wait_irq(1'b0);
        if (error_beats < 5)
            fail($sformatf("only %0d error beats for three B errors and two R errors", error_beats));

        // A B error marks its own tag only. The tags one bit away from it are
        // admitted before and after it and must still be answered with data.
        berr_seen = 1'b0;
        for (int bit_index = 0; bit_index < 4; bit_index++)
            void'(send_case($sformatf("near%0d", bit_index)));
        near_error = send_case("error_tag");
        for (int bit_index = 4; bit_index < 8; bit_index++)
            void'(send_case($sformatf("near%0d", bit_index)));
        arm_write_error(predicted_start(near_error));
        ing_stop = send_list.size();
        wait_all_done(40000);
        if (!seq_error[near_error])
            fail("the B error armed for tag 11 hit another burst");
        apb_expect(IRQ_STATUS, 32'h7, 32'h1);
        apb_expect(ERR_TAG, 32'hFF, 32'd11);
        apb_expect(ERR_ADDR_LO, 32'hFFFF_FFFF, berr_address[31:0]);
        apb_write(IRQ_STATUS, 32'h1);
        wait_irq(1'b0);
        check_drained();
    endtask

    // Free ordering, frees against refetches, tag reuse and retry.
    task automatic run_frees();
        int seq [16];
        int unused;
        int count_before;
        int big;
        logic [31:0] data;
        load_case("workload");
        load_case("largest");
        load_case("small");
        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 10, 10, 10, 10);
        program_ring(BASE_A, MIN_PAGES);
        for (int number = 0; number < 5; number++)
            seq[number] = send(case_chunk("workload", number));
        ing_stop = send_list.size();
        wait_bdone(seq[4], 20000);

        // out of order: the tail waits for the oldest chunk
        free_chunk(seq[1]);
        wait_frees(2000);
        wait_cycles(100);
        apb_expect(RING_TAIL, 32'h7F_FFFF, 32'h0);

        // a tag freed behind an older chunk is not yet reusable
        seq[5] = send(case_chunk("workload", 1));
        ing_stop = send_list.size();
        wait_cycles(400);
        free_chunk(seq[0]);
        wait_accepted(seq[5], 5000);
        wait_bdone(seq[5], 20000);
        apb_expect(RING_TAIL, 32'h7F_FFFF, 32'(seq_start_pos[seq[2]]));

        // a free during a refetch of the same tag waits for the refetch
        ras_ready_pct = 20;
        last_beat_hold = 40;
        fetch(seq[2], DATA, 0, 1'b0);
        while (out_beat < 4 && cycle < 400000)
            @(posedge clk);
        count_before = free_count;
        free_chunk(seq[2]);
        free_chunk(seq[3]);
        apb_expect(RING_TAIL, 32'h7F_FFFF, 32'(seq_start_pos[seq[2]]));
        while (fetch_outstanding > 0 && cycle < 400000) begin
            @(posedge clk);
            if (free_count > count_before + 1) begin
                fail($sformatf("a second free was taken while a free waited for a refetch of its tag (beat %0d of %0d not yet taken)",
                               out_beat, 2 * chunk_vectors[send_list[seq[2]]]));
                break;
            end
        end
        wait_fetches(20000);
        ras_ready_pct = 100;
        last_beat_hold = 0;
        wait_frees(2000);
        wait_cycles(100);
        apb_expect(RING_TAIL, 32'h7F_FFFF, 32'(seq_start_pos[seq[4]]));

        // free of a tag that was never spilled
        unused = unused_tag(0);
        free_unknown(unused);
        wait_frees(2000);
        wait_cycles(60);
        apb_expect(IRQ_STATUS, 32'h7, 32'h4);
        apb_expect(ERR_TAG, 32'hFF00, 32'(unused) << 8);
        apb_write(IRQ_STATUS, 32'h4);
        apb_expect(IRQ_STATUS, 32'h7, 32'h0);

        // in flight: free dropped, refetch waits, reuse waits
        b_hold <= 1'b1;
        seq[6] = send(case_chunk("workload", 6));
        ing_stop = send_list.size();
        while (!seq_w_done[seq[6]] && cycle < 400000)
            @(posedge clk);
        wait_cycles(20);
        free_unknown(seq_tag(seq[6]));
        wait_frees(2000);
        wait_cycles(60);
        apb_expect(IRQ_STATUS, 32'h7, 32'h4);
        apb_expect(ERR_TAG, 32'hFF00, 32'(seq_tag(seq[6])) << 8);
        apb_write(IRQ_STATUS, 32'h4);
        fetch(seq[6], DATA, 0, 1'b0);
        seq[7] = send(case_chunk("workload", 6));
        ing_stop = send_list.size();
        count_before = int'(out_beats);
        wait_cycles(400);
        if (int'(out_beats) != count_before)
            fail("refetch of an uncommitted tag answered before its commit");
        b_hold <= 1'b0;
        wait_fetches(5000);
        wait_cycles(400);
        free_chunk(seq[4]);
        free_chunk(seq[5]);
        free_chunk(seq[6]);
        wait_accepted(seq[7], 5000);
        wait_bdone(seq[7], 20000);

        // refetch of a tag never spilled, and of a tag reclaimed to IDLE
        fetch_tag(unused, ERROR);
        fetch_tag(chunk_tag[case_chunk("workload", 0)], ERROR);
        wait_fetches(2000);

        // fill the ring so that the largest meshlet stalls, then ask for it
        for (int number = 8; number < case_chunks["workload"]; number++)
            if (chunk_tag[case_chunk("workload", number)] != seq_tag(seq[7]))
                void'(send(case_chunk("workload", number)));
        big = case_chunk("largest", 0);
        if (!tag_idle(chunk_tag[big]))
            for (int number = epoch_first_seq; number < send_list.size(); number++)
                if (seq_tag(number) == chunk_tag[big] && !seq_freed[number]) begin
                    wait_bdone(number, 40000);
                    free_chunk(number);
                end
        seq[8] = send(big);
        for (int number = 0; number < 6; number++)
            if (tag_idle(chunk_tag[case_chunk("workload", number)]))
                void'(send(case_chunk("workload", number)));
        ing_stop = send_list.size();
        data = '0;
        while (!data[2] && cycle < 400000)
            apb_read(STATUS, data);
        if (!data[2])
            fail("the sequencer never stalled for ring space");
        seq[9] = w_seq;
        if (seq[9] >= send_list.size() || seq_accepted[seq[9]] <= HELD_VECTORS)
            fail("no admitted meshlet while the sequencer stalls");
        else
            fetch(seq[9], RETRY, 0, 1'b0);
        wait_fetches(5000);

        // free in order, refetch the wrapped meshlet, then free the rest
        for (int number = seq[7]; number < seq[8]; number++)
            if (!seq_freed[number])
                free_chunk(number);
        wait_bdone(seq[8], 100000);
        fetch(seq[8], DATA, 0, 1'b1);
        wait_fetches(40000);
        for (int number = seq[8] + 1; number < send_list.size(); number++) begin
            wait_bdone(number, 40000);
            free_chunk(number);
        end
        wait_frees(2000);
        if (wraps == 0)
            fail("the ring never wrapped");
        wait_cycles(200);
        check_drained();

        // One-vector meshlets of one tag (small 48 to 57), taken right behind
        // each other and with one idle cycle between them. The second waits
        // for the free of the first, and each refetch gives the chunk of the
        // meshlet admitted.
        for (int gap = 0; gap < 2; gap++) begin
            seq[10] = send(case_chunk("small", 48 + 6 * gap));
            seq[11] = send(case_chunk("small", 51 + 6 * gap));
            seq_gap[seq[11]] = gap;
            ing_stop = send_list.size();
            wait_bdone(seq[10], 5000);
            if (seq_first_accept[seq[11]] != seq_first_accept[seq[10]] + 1 + gap)
                fail($sformatf("meshlets of tag %0d taken %0d cycles apart, expected %0d", seq_tag(seq[10]),
                               seq_first_accept[seq[11]] - seq_first_accept[seq[10]], 1 + gap));
            fetch(seq[10], DATA, 0, 1'b0);
            wait_fetches(2000);
            wait_cycles(100);
            free_chunk(seq[10]);
            wait_bdone(seq[11], 5000);
            fetch(seq[11], DATA, 0, 1'b1);
            wait_fetches(2000);
            wait_frees(2000);
            wait_cycles(100);
        end

        // A tag reclaimed while its next meshlet waits at ingress, with a
        // second meshlet of that tag and one of another tag behind it, all of
        // one vector (small 3, 15 and 27 share a tag). The three fill the
        // ingress, so exactly three vectors wait and a fourth meshlet stays on
        // the port. They leave once the older chunk in front is freed.
        seq[10] = send(case_chunk("small", 0));
        seq[11] = send(case_chunk("small", 3));
        ing_stop = send_list.size();
        wait_bdone(seq[11], 5000);
        free_chunk(seq[11]);
        wait_frees(2000);
        seq[12] = send(case_chunk("small", 15));
        seq[13] = send(case_chunk("small", 27));
        seq[14] = send(case_chunk("small", 6));
        seq[15] = send(case_chunk("small", 9));
        ing_stop = send_list.size();
        wait_cycles(100);
        if (held_vectors(seq[15]) != HELD_VECTORS || !ing_valid || ing_ready)
            fail($sformatf("%0d vectors wait behind tag %0d (ing_valid %0d ing_ready %0d), expected %0d",
                           held_vectors(seq[15]), seq_tag(seq[12]), ing_valid, ing_ready, HELD_VECTORS));
        free_chunk(seq[10]);
        for (int number = 12; number < 16; number++) begin
            wait_bdone(seq[number], 5000);
            fetch(seq[number], DATA, 0, 1'b1);
        end
        wait_fetches(2000);
        wait_frees(2000);
        wait_cycles(100);
        check_drained();
    endtask

    // Core reset alone in mid-traffic, each time in another beat of a W burst.
    task automatic run_core_reset();
        int beat_choice [8] = '{0, 2, 5, 7, 9, 11, 13, 15};
        int next_chunk;
        int probe_tag;
        int free_probe;
        int chunks;
        logic [31:0] data;
        int with_reads;
        int skid_resets;
        longint start;
        load_case("workload");
        load_case("small");
        chunks = case_chunks["workload"];
        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 10, 30, 40, 60);
        program_ring(BASE_A, 128);
        auto_settings(1, 50, 2);
        probe_tag = unused_tag(0);
        free_probe = unused_tag(probe_tag + 1);
        next_chunk = 0;
        with_reads = 0;
        skid_resets = 0;
        for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
            logic long_quiesce;
            logic hold_w_beat;
            int restart;
            long_quiesce = repeat_index % 3 == 0;
            hold_w_beat = repeat_index % 3 == 2;
            fabric_settings(repeat_index % 2 ? 50 : 100, repeat_index % 2 ? 60 : 100, 100, 100, 10, 30, 40, 60);
            for (int number = 0; number < 6; number++)
                void'(send(case_chunk("workload", (next_chunk + number) % chunks)));
            ing_stop = send_list.size();
            trigger_beat = beat_choice[repeat_index];
            trigger_needs_reads = 1'b1;
            triggered = 1'b0;
            trigger_armed = 1'b1;
            start = cycle;
            while (!triggered && cycle < start + 60000) begin
                @(posedge clk);
                if (cycle > start + 20000)
                    trigger_needs_reads = 1'b0;
            end
            if (!triggered)
                fail($sformatf("no W burst reached beat %0d", trigger_beat));
            if (trigger_needs_reads)
                with_reads = with_reads + 1;
            restart = (next_chunk + 6) % chunks;
            next_chunk = (next_chunk + 7) % chunks;

            // WREADY low across the reset, so that a presented W beat waits
            // into the quiesce. The stall is long enough to fill the skid
            // entry, so the quiesce starts with a beat there as well once a
            // second beat is owed.
            if (hold_w_beat) begin
                w_ready_pct <= 8'd0;
                wait_cycles(W_FILL_CYCLES);
                if (axi_wvalid && w_owed >= 2)
                    skid_resets = skid_resets + 1;
            end

            // reset, with the probes held on every core port
            fork
                core_reset(reset_min_ns, long_quiesce);
                begin
                    wait (!rst_n);
                    wait_cycles(GRACE + 1);
                    hold_probes(case_chunk("workload", restart), probe_tag, free_probe);
                    if (hold_w_beat) begin
                        wait_cycles(12);
                        w_ready_pct <= repeat_index % 2 ? 8'd60 : 8'd100;
                    end
                end
            join
            if (long_quiesce) begin
                apb_access(1'b0, ID, '0, 4'h0);
                if (!apb_error || apb_data != 0)
                    fail($sformatf("APB read during core reset: PSLVERR %0d data %h", apb_error, apb_data));
                wait_cycles(100);
                b_hold <= 1'b0;
            end
            wait_core_ready();

            // first accesses after the reset
            apb_access(1'b0, ID, '0, 4'h0);
            if (!(apb_error && apb_data == 0) && !(!apb_error && apb_data == 32'h4153_5001))
                fail($sformatf("first APB read after core reset: PSLVERR %0d data %h", apb_error, apb_data));
            wait_fetches(2000);
            wait_frees(2000);
            check_probes();
            apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h4);
            apb_expect(ERR_TAG, 32'hFFFF, 32'(free_probe) << 8);
            apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0);
            apb_expect(RING_PAGES, 32'hFFFF_FFFF, 32'h0);
            apb_expect(AXI_ID, 32'hFFFF_FFFF, 32'h10);
            apb_expect(RING_HEAD, 32'hFFFF_FFFF, 32'h0);
            apb_expect(STATUS, 32'h5, 32'h0);
            apb_write(IRQ_STATUS, 32'h4);

            // normal operation after reprogramming
            program_ring(repeat_index % 2 ? BASE_B : BASE_A, 128);
            auto_settings(1, 50, 2);
        end
        for (int number = 0; number < 4; number++)
            void'(send(case_chunk("workload", (next_chunk + number) % chunks)));
        ing_stop = send_list.size();
        wait_all_done(100000);
        $display("core_reset: %0d of 8 resets with reads outstanding, %0d W beats held over a reset, %0d with the skid entry full",
                 with_reads, held_beats, skid_resets);
        if (skid_resets < 2)
            fail($sformatf("only %0d resets began with W beats in the port register and the skid entry", skid_resets));
        if (with_reads < 4)
            fail($sformatf("only %0d resets with reads outstanding", with_reads));
        if (held_beats < 2)
            fail($sformatf("only %0d W beats waited for WREADY across a reset", held_beats));
        check_drained();

        // Three one-vector meshlets fill the ingress while the ring is
        // disabled, and a fourth waits on the port, when the core is reset.
        // The reset drops them, so none may reach the ring.
        disable_ring();
        for (int number = 0; number < 4; number++)
            void'(send(case_chunk("small", 3 * number)));
        ing_stop = send_list.size();
        wait_cycles(100);
        if (held_vectors(send_list.size() - 1) != HELD_VECTORS || !ing_valid || ing_ready)
            fail($sformatf("%0d vectors wait at ingress (ing_valid %0d ing_ready %0d), expected %0d",
                           held_vectors(send_list.size() - 1), ing_valid, ing_ready, HELD_VECTORS));
        fork
            core_reset(reset_min_ns, 1'b0);
            begin
                wait (!rst_n);
                wait_cycles(GRACE + 1);
                hold_probes(case_chunk("workload", next_chunk), probe_tag, free_probe);
            end
        join
        wait_core_ready();
        wait_fetches(2000);
        wait_frees(2000);
        check_probes();
        apb_write(IRQ_STATUS, 32'h4);
        program_ring(BASE_B, 128);
        auto_settings(1, 50, 2);
        wait_all_done(20000);
        check_drained();
    endtask

    // APB reset alone, swept over an APB write, with core traffic running.
    task automatic run_apb_reset();
        logic [31:0] old_value;
        logic [31:0] new_value;
        int unused;
        load_case("mixed");
        power_up_reset(1'b0);
        fabric_settings(80, 90, 80, 90, 10, 40, 10, 40);
        program_ring(BASE_A, 80);
        ing_gap_pct = 10;
        ras_ready_pct = 80;
        auto_settings(1, 100, 2);
        void'(send_case("mixed"));
        ing_stop = send_list.size();
        unused = unused_tag(0);
        free_unknown(unused);
        wait_frees(2000);
        apb_write(IRQ_ENABLE, 32'h4);
        wait_irq(1'b1);
        old_value = 32'h4;
        for (int repeat_index = 0; repeat_index < 18; repeat_index++) begin
            real offset;
            offset = 3.7 * real'(repeat_index) + 0.3;
            new_value = old_value ^ 32'h2;
            fork
                apb_access(1'b1, IRQ_ENABLE, new_value, 4'hF);
                begin
                    #(offset);
                    apb_reset(reset_min_ns);
                end
            join
            if (!prst_n)
                @(posedge prst_n);
            apb_access(1'b0, IRQ_ENABLE, '0, 4'h0);
            if (apb_error || apb_cut)
                fail($sformatf("first APB access after APB reset: PSLVERR %0d cut %0d", apb_error, apb_cut));
            if (apb_data != old_value && apb_data != new_value)
                fail($sformatf("IRQ_ENABLE reads %h after an APB reset cut a write of %h over %h", apb_data, new_value,
                               old_value));
            old_value = apb_data;
            wait_irq(1'b1);
            apb_expect(CTRL, 32'hFFFF_FFFF, 32'h1);
            apb_expect(IRQ_ENABLE, 32'hFFFF_FFFF, old_value);
            pclk_slip = 0.41;
        end
        apb_expect(IRQ_STATUS, 32'h7, 32'h4);
        apb_write(IRQ_STATUS, 32'h4);
        wait_irq(1'b0);
        wait_all_done(200000);
        check_drained();
    endtask

    // Resets at minimum length, alone and together, over an APB write. The
    // core reset steps one core cycle at a time through the whole write, so
    // that it meets every cycle of the crossing on both sides. The APB reset
    // alone steps about half an APB cycle. Probes wait on the core ports
    // through every core reset.
    task automatic run_min_resets();
        int unused;
        int free_probe;
        int probe_chunk;
        real started;
        real access_ns;
        load_case("small");
        power_up_reset(1'b1);
        fabric_settings(100, 100, 100, 100, 10, 20, 10, 20);
        program_ring(BASE_A, MIN_PAGES);
        auto_settings(1, 100, 2);
        for (int number = 0; number < 12; number++)
            void'(send(case_chunk("small", number)));
        ing_stop = send_list.size();
        wait_all_done(50000);
        check_drained();
        disable_ring();
        unused = unused_tag(0);
        free_probe = unused_tag(unused + 1);
        probe_chunk = case_chunk("small", 0);

        // length of an undisturbed write, from the call to its last cycle
        started = $realtime;
        apb_write(IRQ_ENABLE, 32'h0);
        access_ns = apb_end_time - started;
        $display("min_resets: an IRQ_ENABLE write takes %0.1f ns", access_ns);

        for (int kind = 0; kind < 3; kind++) begin
            real step_ns;
            int steps;
            step_ns = kind == 1 ? 5.3 : clk_period;
            steps = int'((access_ns + 10.0) / step_ns) + 1;
            for (int step = 0; step < steps; step++) begin
                real offset;
                logic write_ok;
                real write_end;
                logic [31:0] data;
                offset = step_ns * real'(step) + 0.2;

                // known state: FREEDROP set, IRQ_ENABLE clear
                free_unknown(unused);
                wait_frees(2000);
                apb_write(IRQ_ENABLE, 32'h0);
                wait_cycles(40);
                fork
                    apb_access(1'b1, IRQ_ENABLE, 32'h7, 4'hF);
                    begin
                        #(offset);
                        if (kind == 0) begin
                            fork
                                core_reset(reset_min_ns, 1'b0);
                                begin
                                    wait (!rst_n);
                                    wait_cycles(GRACE + 1);
                                    hold_probes(probe_chunk, unused, free_probe);
                                end
                            join
                        end else if (kind == 1) begin
                            apb_reset(reset_min_ns);
                        end else begin
                            fabric_reset = 1'b1;
                            rst_n = 1'b0;
                            core_hold = 1'b1;
                            hold_start = cycle;
                            rst_released = 1'b0;
                            fork
                                apb_reset(reset_min_ns);
                                begin
                                    wait_cycles(GRACE);
                                    restart_bookkeeping();
                                    wait_cycles(1);
                                    hold_probes(probe_chunk, unused, free_probe);
                                end
                            join
                            rst_n = 1'b1;
                            fabric_reset = 1'b0;
                            rst_released = 1'b1;
                            release_cycle = cycle;
                        end
                    end
                join
                write_ok = !apb_error && !apb_cut;
                write_end = apb_end_time;
                if (!prst_n)
                    @(posedge prst_n);
                if (kind == 1) begin
                    apb_access(1'b0, IRQ_ENABLE, '0, 4'h0);
                    if (apb_error || apb_cut)
                        fail($sformatf("first APB access after APB reset: PSLVERR %0d", apb_error));
                    if (apb_data != 32'h0 && apb_data != 32'h7)
                        fail($sformatf("IRQ_ENABLE reads %h after an APB reset cut a write", apb_data));
                    apb_expect(IRQ_STATUS, 32'h7, 32'h4);
                end else begin
                    wait_core_ready();
                    apb_access(1'b0, IRQ_ENABLE, '0, 4'h0);
                    if (apb_error ? apb_data != 0 : apb_data != 0 && !(write_ok && write_end > core_ready_time))
                        fail($sformatf("IRQ_ENABLE reads %h (PSLVERR %0d) after a core reset during a write", apb_data,
                                       apb_error));
                    apb_read(IRQ_ENABLE, data);
                    if (data != 32'h0 && !(write_ok && write_end > core_ready_time))
                        fail($sformatf("IRQ_ENABLE reads %h after a core reset", data));
                    wait_fetches(2000);
                    wait_frees(2000);
                    check_probes();

                    // the free probe sets FREEDROP again
                    apb_expect(IRQ_STATUS, 32'h7, 32'h4);
                    apb_expect(CTRL, 32'h1, 32'h0);
                    wait_irq(data[2]);
                end
                apb_write(IRQ_STATUS, 32'h7);
                wait_irq(1'b0);
                pclk_slip = 0.29;
            end
        end

        // normal operation afterwards
        program_ring(BASE_B, MIN_PAGES);
        auto_settings(1, 100, 2);
        for (int number = 12; number < 30; number++)
            void'(send(case_chunk("small", number)));
        ing_stop = send_list.size();
        wait_all_done(50000);
        check_drained();
    endtask

    // Every register: reset values, strobes, W1C, PSLVERR rules, STATUS and irq.
    task automatic run_registers();
        logic [31:0] data;
        int unused;
        int number;
        load_case("small");
        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 10, 10, 10, 10);

        // reset values
        apb_expect(ID, 32'hFFFF_FFFF, 32'h4153_5001);
        apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0);
        apb_expect(STATUS, 32'hFFFF_FFFF, 32'h2);
        apb_expect(RING_BASE_LO, 32'hFFFF_FFFF, 32'h0);
        apb_expect(RING_BASE_HI, 32'hFFFF_FFFF, 32'h0);
        apb_expect(RING_PAGES, 32'hFFFF_FFFF, 32'h0);
        apb_expect(AXI_ID, 32'hFFFF_FFFF, 32'h10);
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
        apb_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
        apb_expect(ERR_ADDR_LO, 32'hFFFF_FFFF, 32'h0);
        apb_expect(ERR_ADDR_HI, 32'hFFFF_FFFF, 32'h0);
        apb_expect(ERR_TAG, 32'hFFFF_FFFF, 32'h0);
        apb_expect(RING_HEAD, 32'hFFFF_FFFF, 32'h0);
        apb_expect(RING_TAIL, 32'hFFFF_FFFF, 32'h0);
        apb_expect(PARAMS, 32'hFFFF_FFFF, {16'(MIN_PAGES), 16'(GROUP_SIZE)});
        apb_expect(12'h03C, 32'hFFFF_FFFF, 32'h0);
        apb_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0);

        // writable bits, byte strobes and address bits 1:0
        apb_write(RING_BASE_LO, 32'hFFFF_FFFF);
        apb_expect(RING_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_F000);
        apb_access(1'b1, RING_BASE_LO, 32'h1234_5678, 4'b0100);
        if (apb_error)
            fail("strobed write refused");
        apb_expect(RING_BASE_LO, 32'hFFFF_FFFF, 32'hFF34_F000);
        apb_write(RING_BASE_HI, 32'hFFFF_FFFF);
        apb_expect(RING_BASE_HI, 32'hFFFF_FFFF, 32'hFF);
        apb_write(RING_PAGES, 32'hFFFF_FFFF);
        apb_expect(RING_PAGES, 32'hFFFF_FFFF, 32'hFFFF);
        apb_access(1'b1, RING_PAGES, 32'h0000_1200, 4'b0010);
        apb_expect(RING_PAGES, 32'hFFFF_FFFF, 32'h12FF);
        apb_write(AXI_ID, 32'hFFFF_FFFF);
        apb_expect(AXI_ID, 32'hFFFF_FFFF, 32'hFF);
        apb_access(1'b1, AXI_ID, 32'h0000_005A, 4'b0000);
        apb_expect(AXI_ID, 32'hFFFF_FFFF, 32'hFF);
        apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
        apb_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7);
        apb_write(IRQ_ENABLE, 32'h0);
        apb_expect(12'h017, 32'hFFFF_FFFF, 32'h12FF);
        apb_write(12'h03C, 32'hFFFF_FFFF);
        apb_expect(12'h03C, 32'hFFFF_FFFF, 32'h0);
        apb_write(ID, 32'h0);
        apb_write(STATUS, 32'hFFFF_FFFF);
        apb_write(ERR_ADDR_LO, 32'hFFFF_FFFF);
        apb_write(ERR_TAG, 32'hFFFF_FFFF);
        apb_write(RING_HEAD, 32'hFFFF_FFFF);
        apb_write(PARAMS, 32'h0);
        apb_expect(ID, 32'hFFFF_FFFF, 32'h4153_5001);
        apb_expect(STATUS, 32'hFFFF_FFFF, 32'h2);
        apb_expect(ERR_ADDR_LO, 32'hFFFF_FFFF, 32'h0);
        apb_expect(ERR_TAG, 32'hFFFF_FFFF, 32'h0);
        apb_expect(RING_HEAD, 32'hFFFF_FFFF, 32'h0);
        apb_expect(PARAMS, 32'hFFFF_FFFF, {16'(MIN_PAGES), 16'(GROUP_SIZE)});

        // ring rule on enable
        apb_write(RING_PAGES, 32'(MIN_PAGES - 1));
        apb_write_refused(CTRL, 32'h1);
        apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0);
        apb_write(RING_PAGES, 32'h0);
        apb_write_refused(CTRL, 32'h1);
        apb_expect(STATUS, 32'hFFFF_FFFF, 32'h2);

        // AXI IDs follow AXI_ID
        set_axi_ids(4'hA, 4'h5);
        program_ring(BASE_B, MIN_PAGES);
        apb_expect(STATUS, 32'h7, 32'h3);
        apb_write(CTRL, 32'h1);
        apb_write_refused(RING_PAGES, 32'(MIN_PAGES + 1));
        apb_write_refused(RING_BASE_LO, 32'h0);
        apb_write_refused(RING_BASE_HI, 32'h0);
        apb_expect(RING_PAGES, 32'hFFFF_FFFF, 32'(MIN_PAGES));
        apb_expect(RING_BASE_LO, 32'hFFFF_FFFF, BASE_B[31:0]);

        // one chunk in the ring: disabled but not drained
        number = send(case_chunk("small", 1));
        ing_stop = send_list.size();
        wait_bdone(number, 20000);
        apb_expect(RING_HEAD, 32'hFFFF_FFFF, 32'(expect_pos));
        apb_expect(RING_TAIL, 32'hFFFF_FFFF, 32'h0);
        apb_write(CTRL, 32'h0);
        apb_expect(STATUS, 32'h7, 32'h0);
        apb_write_refused(RING_PAGES, 32'(MIN_PAGES + 1));
        fetch(number, DATA, 0, 1'b1);
        wait_fetches(5000);
        wait_frees(2000);
        wait_cycles(50);
        apb_expect(STATUS, 32'h7, 32'h2);
        apb_expect(RING_TAIL, 32'hFFFF_FFFF, 32'(expect_pos));

        // enabling from drained restarts head and tail
        apb_write(RING_PAGES, 32'(MIN_PAGES + 1));
        program_ring(BASE_A, MIN_PAGES + 1);
        apb_expect(RING_HEAD, 32'hFFFF_FFFF, 32'h0);
        apb_expect(RING_TAIL, 32'hFFFF_FFFF, 32'h0);
        number = send(case_chunk("small", 2));
        ing_stop = send_list.size();
        wait_bdone(number, 20000);
        apb_write(CTRL, 32'h1);
        apb_expect(RING_HEAD, 32'hFFFF_FFFF, 32'(expect_pos));
        fetch(number, DATA, 0, 1'b1);
        wait_fetches(5000);
        wait_frees(2000);

        // W1C and irq
        unused = unused_tag(0);
        free_unknown(unused);
        wait_frees(2000);
        wait_cycles(60);
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h4);
        apb_expect(ERR_TAG, 32'hFFFF_FFFF, 32'(unused) << 8);
        wait_pclk(10);
        if (apb_irq)
            fail("apb_irq high with IRQ_ENABLE clear");
        apb_write(IRQ_ENABLE, 32'h3);
        wait_pclk(10);
        if (apb_irq)
            fail("apb_irq high with FREEDROP masked");
        apb_write(IRQ_ENABLE, 32'h4);
        wait_irq(1'b1);
        apb_write(IRQ_STATUS, 32'h3);
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h4);
        apb_write(IRQ_STATUS, 32'h0);
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h4);
        apb_write(IRQ_STATUS, 32'h4);
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
        wait_irq(1'b0);

        // access while the core is in reset
        fork
            core_reset(200.0, 1'b0);
            begin
                wait_cycles(60);
                apb_access(1'b0, ID, '0, 4'h0);
                if (!apb_error || apb_data != 0)
                    fail($sformatf("read during core reset: PSLVERR %0d data %h", apb_error, apb_data));
                apb_access(1'b1, IRQ_ENABLE, 32'h7, 4'hF);
                if (!apb_error)
                    fail("write during core reset taken without PSLVERR");
            end
        join
        request_enable = 1'b1;
        free_enable = 1'b1;
        ing_enable = 1'b1;
        wait_core_ready();
        wait_cycles(100);
        apb_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
        apb_expect(AXI_ID, 32'hFFFF_FFFF, 32'h10);
        apb_expect(RING_PAGES, 32'hFFFF_FFFF, 32'h0);
        apb_expect(STATUS, 32'hFFFF_FFFF, 32'h2);
    endtask

    // One-word lanes and short sections for bank and quad conflicts.
    task automatic run_collisions();
        int stall_tag;
        int lead_tag;
        int number;
        load_case("small");
        check_packer("small");

        // Uneven lane streams: the first section has one wide lane pair and
        // one-word streams elsewhere, and the wide sections behind it land
        // while it is unpacked.
        for (int lane = 0; lane < 4; lane++)
            make_chunk($sformatf("lag%0d", lane), 48 + lane, 40, 3, 8'h11 << lane, 8'hFF);
        stall_tag = unused_tag(0);
        make_chunk("stall", stall_tag, 8, 6, 8'hFF, 8'hFF);
        make_chunk("split", unused_tag(stall_tag + 1), 129, 4, 8'hEE, 8'hEE);
        lead_tag = unused_tag(unused_tag(stall_tag + 1) + 1);
        for (int vertices = 2; vertices <= 4; vertices++)
            make_chunk($sformatf("lead%0d", vertices), unused_tag(lead_tag), vertices, 2, 8'h11, 8'hFF);
        for (int tag = 0; tag < 256; tag++)
            make_chunk($sformatf("tag%0d", tag), tag, 1, 1, 8'h81, 8'h81);

        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 12, 12, 12, 12);
        program_ring(BASE_A, MIN_PAGES);
        auto_settings(1, 100, 3);
        void'(send_case("small"));
        ing_stop = send_list.size();
        wait_all_done(200000);

        // uneven lane streams
        for (int lane = 0; lane < 4; lane++)
            void'(send_case($sformatf("lag%0d", lane)));
        ing_stop = send_list.size();
        wait_all_done(20000);

        // R data held back at the first beat of a section, once for each of
        // sections 1 to 5, so the unpack lanes finish every section that
        // has landed and then wait with no section to take, at every value
        // of their section pointers.
        auto_on = 1'b0;
        number = send_case("stall");
        ing_stop = send_list.size();
        wait_bdone(number, 20000);
        for (int section = 1; section < 6; section++) begin
            arm_read_stall(number, section, 150);
            fetch(number, DATA, 0, section == 5);
            wait_fetches(5000);
            if (r_stall_armed)
                fail($sformatf("the R stall at section %0d of tag %0d was never reached", section, stall_tag));
        end
        wait_frees(2000);

        // Sections of 128 and 1 vertices in turn, with one-word streams for
        // the first unpack lane and wide ones for the others. The first lane
        // can then finish a one-vertex section while another lane still
        // decodes the section before it, and must wait for the next header.
        number = send_case("split");
        ing_stop = send_list.size();
        wait_bdone(number, 20000);
        for (int pass = 0; pass < 6; pass++) begin
            fabric_settings(100, 100, 100, pass < 3 ? 100 : 50, 12, 12, 12, 40);
            ras_ready_pct = pass % 3 == 0 ? 100 : 40 * (pass % 3);
            fetch(number, DATA, 0, pass == 5);
            wait_fetches(10000);
        end
        wait_frees(2000);
        ras_ready_pct = 100;

        // Two sections, the first with wide streams in lane 0 only. The
        // output stalls on the last beat of the first section or on the
        // first beat of the second, and in half the passes the R data of the
        // second section is held back as well, so the hand-over to the last
        // section meets a full output and a late landing.
        for (int vertices = 2; vertices <= 4; vertices++) begin
            number = send_case($sformatf("lead%0d", vertices));
            ing_stop = send_list.size();
            wait_bdone(number, 20000);
            for (int pass = 0; pass < 6; pass++) begin
                if (pass >= 3)
                    arm_read_stall(number, 1, 8);
                output_stall_beat = pass % 3 == 0 ? -1 : 2 * vertices - 2 + pass % 3;
                output_stall_cycles = 30;
                fetch(number, DATA, 0, pass == 5);
                wait_fetches(2000);
                if (r_stall_armed)
                    fail($sformatf("the R stall of tag %0d was never reached", seq_tag(number)));
            end
        end
        output_stall_beat = -1;
        wait_frees(2000);

        // Two sections, the first with one wide stream, in each unpack lane
        // in turn. R beats now come back to back. The header of the last
        // section is parsed in a gap after its first beat, and the rest of
        // its beats then hold every landing bank in one run. The lane with
        // the wide stream runs dry while the others finish the first section
        // and take the last one. The gap is swept a cycle at a time across
        // the end of the first section, so that the last section lands while
        // only the wide lane is still busy.
        fabric_settings(100, 100, 100, 100, 12, 12, 12, 12);
        r_back_to_back = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
            make_chunk($sformatf("late%0d", lane), stall_tag, 8, 2, 8'h10 << lane, 8'hFF);
            number = send_case($sformatf("late%0d", lane));
            ing_stop = send_list.size();
            wait_bdone(number, 20000);
            for (int gap = 12; gap < 40; gap++) begin
                arm_read_stall_at(number, section_offset[chunk_first_section[send_list[number]] + 1] + 1, gap);
                fetch(number, DATA, 0, gap == 39);
                wait_fetches(2000);
                if (r_stall_armed)
                    fail($sformatf("the R stall of tag %0d was never reached", stall_tag));
            end
            wait_frees(2000);
        end
        r_back_to_back = 1'b0;

        // one meshlet with every tag
        auto_next = send_list.size();
        auto_on = 1'b1;
        for (int tag = 0; tag < 256; tag++)
            void'(send_case($sformatf("tag%0d", tag)));
        ing_stop = send_list.size();
        wait_all_done(60000);
        check_drained();
    endtask

    // W port: a long WREADY stall, a train with WREADY held high, WREADY
    // alternating every cycle, and a core reset while a beat is presented and
    // a second one waits behind it.
    localparam int W_LONG_STALL = 400;
    localparam int W_TRAIN = 200;
    localparam int W_TOGGLE_CYCLES = 400;

    task automatic run_w_port();
        int start_count;
        longint start;
        longint train_cycles;
        int stalls_before;
        load_case("largest");
        load_case("workload");
        power_up_reset(1'b0);
        fabric_settings(100, 100, 100, 100, 20, 20, 20, 20);
        program_ring(BASE_A, MIN_PAGES);
        auto_settings(1, 100, 2);
        void'(send_case("largest"));
        ing_stop = send_list.size();

        // Long stall from the first beat on. The two port entries and the
        // eight FIFO slots fill, and the staging store backs up behind them.
        start = cycle;
        while (w_count == 0 && cycle < start + 20000)
            @(posedge clk);
        w_ready_pct <= 8'd0;
        wait_cycles(W_LONG_STALL);
        if (!axi_wvalid || w_owed < W_BUFFERED)
            fail($sformatf("after a stall of %0d cycles axi_wvalid is %0d with %0d beats owed", W_LONG_STALL,
                           axi_wvalid, w_owed));

        // Train with WREADY held high. The beats held in the two port
        // entries and the FIFO must follow each other with no gap. The drain
        // sets the rate after them, so the rest of the train is counted only.
        @(negedge clk);
        w_ready_pct <= 8'd100;
        stalls_before = w_full_stalls;
        w_watch_start();
        start = cycle;
        while (w_watch_beats < W_TRAIN && cycle < start + 4 * W_TRAIN)
            @(posedge clk);
        w_watch = 1'b0;
        train_cycles = cycle - start;
        $display("w_port: %0d beats in %0d cycles after a %0d-cycle stall, longest back-to-back run %0d, %0d cycles with WREADY and no beat",
                 w_watch_beats, train_cycles, W_LONG_STALL, w_watch_longest, w_watch_idle);
        if (w_watch_beats < W_TRAIN || w_watch_longest < W_BUFFERED || w_full_stalls != stalls_before + 1)
            fail($sformatf("W train after a long stall: %0d beats, longest back-to-back run %0d, expected at least %0d",
                           w_watch_beats, w_watch_longest, W_BUFFERED));

        // WREADY alternating: the port presents a beat in every WREADY cycle
        w_ready_toggle <= 1'b1;
        wait_cycles(4);
        w_watch_start();
        wait_cycles(W_TOGGLE_CYCLES);
        w_watch = 1'b0;
        w_ready_toggle <= 1'b0;
        $display("w_port: %0d beats in %0d cycles with WREADY alternating, %0d WREADY cycles with no beat",
                 w_watch_beats, W_TOGGLE_CYCLES, w_watch_idle);
        if (w_watch_idle != 0 || w_watch_beats < W_TOGGLE_CYCLES / 2 - 1)
            fail($sformatf("WREADY alternating: %0d beats in %0d cycles, %0d WREADY cycles with no beat",
                           w_watch_beats, W_TOGGLE_CYCLES, w_watch_idle));

        fabric_settings(100, 60, 100, 100, 20, 20, 20, 20);
        wait_all_done(300000);
        check_drained();

        // Core reset with a beat presented and a second one in the other
        // entry. WREADY stays low into the quiesce, so the presented beat is
        // the only one with strobes and every later beat has none.
        for (int number = 0; number < 6; number++)
            void'(send(case_chunk("workload", number)));
        ing_stop = send_list.size();
        start = cycle;
        start_count = w_count;
        while (w_count < start_count + 20 && cycle < start + 20000)
            @(posedge clk);
        w_ready_pct <= 8'd0;
        wait_cycles(W_FILL_CYCLES);
        if (!axi_wvalid || w_owed < 2)
            fail($sformatf("no second W beat waits before the core reset (axi_wvalid %0d, %0d owed)", axi_wvalid,
                           w_owed));
        w_watch_start();
        fork
            core_reset(reset_min_ns, 1'b0);
            begin
                wait (!rst_n);
                wait_cycles(GRACE + 12);
                w_ready_pct <= 8'd100;
            end
        join
        wait_core_ready();
        ing_enable = 1'b1;
        request_enable = 1'b1;
        free_enable = 1'b1;
        w_watch = 1'b0;
        $display("w_port: core reset with both W entries full, %0d beat with strobes and %0d without",
                 w_reset_strobed, w_reset_zero);
        if (w_reset_strobed != 1 || w_reset_zero < 1)
            fail($sformatf("core reset with both W entries full: %0d beats with strobes and %0d without, expected 1 and at least 1",
                           w_reset_strobed, w_reset_zero));
        apb_write(IRQ_STATUS, 32'hFFFF_FFFF);
        program_ring(BASE_B, 128);
        auto_settings(1, 100, 2);
        for (int number = 6; number < 10; number++)
            void'(send(case_chunk("workload", number)));
        ing_stop = send_list.size();
        wait_all_done(100000);
        check_drained();
    endtask

    // Whole words of each lane stream in the vectors taken so far, from
    // meshlet first on. A section cut short at ingress counts its complete
    // words only.
    task automatic lane_words_taken(input int first, output int words [8]);
        for (int lane = 0; lane < 8; lane++)
            words[lane] = 0;
        for (int number = first; number < send_list.size(); number++) begin
            int chunk;
            int vertices;
            chunk = send_list[number];
            vertices = chunk_vertices[chunk];
            for (int offset = 0; offset < chunk_vectors[chunk]; offset += vertices)
                for (int section = 0; section < vertices; section += 128) begin
                    int count;
                    int taken;
                    count = vertices - section < 128 ? vertices - section : 128;
                    taken = seq_accepted[number] - offset - section;
                    if (taken > count)
                        taken = count;
                    if (taken > 0)
                        for (int lane = 0; lane < 8; lane++) begin
                            logic [STREAM_BITS-1:0] bits;
                            int length;
                            pack_stream(chunk_first_vector[chunk] + offset + section, taken, lane, bits, length);
                            words[lane] = words[lane] + (taken < count ? length - 1 : length);
                        end
                end
        end
    endtask

    // Backlog: one part of the write side is held off while wide meshlets
    // stream at full rate, until ingress stops, and then let go. The vectors
    // taken must fill every lane's 512 staging words and its 8-word output
    // FIFO, so that each pack lane waits in the middle of its stream. Each
    // round holds another part and uses another group width. Needs an
    // enabled, drained ring and the rasterizer model on.
    localparam int BACKLOG_STOP = 200;
    localparam int BACKLOG_HOLD = 2000;
    localparam int BACKLOG_WORDS = 520;

    task automatic backlog_rounds();
        int widths [3] = '{32, 29, 31};
        string held [3] = '{"AWREADY", "WREADY", "B"};
        for (int round = 0; round < 3; round++)
            for (int number = 0; number < 2; number++)
                make_even_chunk($sformatf("even%0d_%0d", round, number), unused_tag(0), 256, 4, widths[round]);
        fabric_settings(100, 100, 100, 100, 20, 20, 20, 20);
        ras_ready_pct = 100;
        for (int round = 0; round < 3; round++) begin
            int first;
            int words [8];
            int least;
            int most;
            longint start;
            longint stopped;
            longint accepted_before;
            longint taken;

            // hold, then stream
            if (round == 0)
                aw_ready_pct <= 8'd0;
            else if (round == 1)
                w_ready_pct <= 8'd0;
            else
                b_hold <= 1'b1;
            accepted_before = accept_count;
            first = send_list.size();
            for (int number = 0; number < 2; number++)
                void'(send_case($sformatf("even%0d_%0d", round, number)));
            ing_stop = send_list.size();

            // ingress stops
            start = cycle;
            stopped = 0;
            while (stopped < BACKLOG_STOP && cycle < start + 20000) begin
                @(posedge clk);
                if (ing_seq < ing_stop && seq_accepted[first] > 0 && !ing_valid)
                    fail("ing_valid fell while the backlog built up");
                stopped = ing_valid && !ing_ready ? stopped + 1 : 0;
            end
            if (stopped < BACKLOG_STOP) begin
                fail($sformatf("ingress never stopped with %s held", held[round]));
            end else begin
                taken = accept_count;
                wait_cycles(BACKLOG_HOLD);
                if (accept_count != taken || ing_ready)
                    fail($sformatf("ingress took %0d vectors with %s held after it had stopped", accept_count - taken,
                                   held[round]));
                lane_words_taken(first, words);
                least = words[0];
                most = words[0];
                for (int lane = 1; lane < 8; lane++) begin
                    least = words[lane] < least ? words[lane] : least;
                    most = words[lane] > most ? words[lane] : most;
                end
                $display("backlog: %s held, ingress stopped after %0d vectors holding %0d to %0d words of each lane stream",
                         held[round], taken - accepted_before, least, most);
                if (least < BACKLOG_WORDS)
                    fail($sformatf("ingress stopped with only %0d words of a lane stream taken, at least %0d expected",
                                   least, BACKLOG_WORDS));
            end

            // let go
            aw_ready_pct <= 8'd100;
            w_ready_pct <= 8'd100;
            b_hold <= 1'b0;
            wait_all_done(100000);
        end
    endtask

    task automatic run_backlog();
        power_up_reset(1'b0);
        program_ring(BASE_A, 128);
        auto_settings(1, 100, 2);
        backlog_rounds();
        check_drained();
        apb_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    endtask

    //--------------------------------------------------------------------
    // Main
    //--------------------------------------------------------------------

    initial begin
        if ($value$plusargs("test=%s", test_name) == 0)
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed) == 0)
            seed = 1;
        if ($value$plusargs("cases=%s", case_root) == 0)
            case_root = "tests/cases";
        if ($value$plusargs("period_ns=%f", clk_period) == 0)
            clk_period = 1.0;
        random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
        fabric_seed = 32'(seed) * 32'h85EB_CA6B + 32'h2;

        // minimum reset length: 16 core cycles and 4 APB cycles
        reset_min_ns = (16.0 * clk_period > 40.0 ? 16.0 * clk_period : 40.0) + 0.25;

        case (test_name)
            "workload":   run_workload();
            "stalls":     run_stalls();
            "wrap":       run_wrap();
            "largest":    run_largest();
            "errors":     run_errors();
            "frees":      run_frees();
            "core_reset": run_core_reset();
            "apb_reset":  run_apb_reset();
            "min_resets": run_min_resets();
            "registers":  run_registers();
            "collisions": run_collisions();
            "w_port":     run_w_port();
            "backlog":    run_backlog();
            default:      fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
