// Unit testbench of the commit sequencer, the AXI manager and the reset controller
`timescale 1ns / 1ps

module asp_commit_tb;

    parameter int GROUP_SIZE = 8;

    localparam int RING_BEATS_MAX = 64 * 128;
    localparam int CHUNK_BEATS_MAX = 1024;

    // Clock, resets and the design

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic rst_n = 1'b0;
    logic prst_n = 1'b0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    wire rst_n_sync;
    wire prst_n_sync;
    wire core_rst;
    wire axi_rst;
    wire axi_quiesce;
    wire quiesce_done;

    logic         cfg_enable = 1'b0;
    logic [39:12] cfg_ring_base = '0;
    logic [15:0]  cfg_ring_pages = '0;
    logic         cfg_restart = 1'b0;
    logic [7:0]   adm_tag = '0;
    wire          adm_ok;
    wire          adm_next_ok;
    logic         adm_take = 1'b0;
    logic         sect_valid = 1'b0;
    wire          sect_ready;
    logic [7:0]   sect_tag = '0;
    logic [3:0]   sect_attr = '0;
    logic [7:0]   sect_first = '0;
    logic [6:0]   sect_count_m1 = '0;
    logic         sect_last = 1'b0;
    logic [7:0]   close_valid = '0;
    logic [63:0]  close_count = '0;
    wire          release_valid;
    wire [63:0]   release_count;
    wire [3:0]    rd_valid;
    wire [7:0]    rd_bank;
    wire [31:0]   rd_row;
    wire [15:0]   rd_hit;
    logic [255:0] rd_quad_data = '0;
    wire          wd_valid;
    wire [11:0]   wd_src;
    wire [23:0]   wd_select;
    wire [127:0]  wd_header;
    wire          wd_push;
    wire          wd_credit;
    wire          aw_valid;
    wire          aw_ready;
    wire [39:0]   aw_addr;
    wire [7:0]    aw_len;
    wire          b_valid;
    wire          b_error;
    logic [7:0]   rq_tag = '0;
    wire [1:0]    rq_state;
    wire          rq_error;
    wire          ring_stalled;
    logic         tbl_rd_valid = 1'b0;
    logic [7:0]   tbl_rd_tag = '0;
    wire          tbl_rd_done;
    wire [22:0]   tbl_offset;
    wire [12:0]   tbl_length;
    logic         free_valid = 1'b0;
    logic [7:0]   free_tag = '0;
    wire          st_drained;
    wire [22:0]   st_head;
    wire [22:0]   st_tail;
    wire          ev_b_error;
    wire [39:0]   ev_b_error_addr;
    wire [7:0]    ev_b_error_tag;
    wire          ev_free_drop;
    wire [7:0]    ev_free_drop_tag;
    logic         ar_valid = 1'b0;
    wire          ar_ready;
    logic [39:0]  ar_addr = '0;
    logic [7:0]   ar_len = '0;
    wire          r_valid;
    wire [255:0]  r_data;
    wire          r_error;
    wire          r_last;

    wire          axi_awvalid;
    logic         axi_awready = 1'b0;
    wire [3:0]    axi_awid;
    wire [39:0]   axi_awaddr;
    wire [7:0]    axi_awlen;
    wire          axi_wvalid;
    logic         axi_wready = 1'b0;
    wire [255:0]  axi_wdata;
    wire [31:0]   axi_wstrb;
    wire          axi_wlast;
    logic         axi_bvalid = 1'b0;
    wire          axi_bready;
    logic [1:0]   axi_bresp = '0;
    wire          axi_arvalid;
    logic         axi_arready = 1'b0;
    wire [3:0]    axi_arid;
    wire [39:0]   axi_araddr;
    wire [7:0]    axi_arlen;
    logic         axi_rvalid = 1'b0;
    wire          axi_rready;
    logic [255:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = '0;
    logic         axi_rlast = 1'b0;

    asp_reset_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .rst_n_sync (rst_n_sync)
    );

    asp_reset_sync u_prst_sync (
        .clk        (clk),
        .rst_n      (prst_n),
        .scan_mode  (1'b0),
        .rst_n_sync (prst_n_sync)
    );

    asp_reset_ctrl u_reset_ctrl (
        .clk          (clk),
        .scan_mode    (1'b0),
        .rst_n_sync   (rst_n_sync),
        .prst_n_sync  (prst_n_sync),
        .rst_n_pin    (rst_n),
        .quiesce_done (quiesce_done),
        .core_rst     (core_rst),
        .axi_rst      (axi_rst),
        .axi_quiesce  (axi_quiesce)
    );

    asp_commit #(
        .GROUP_SIZE (GROUP_SIZE)
    ) u_commit (
        .clk              (clk),
        .rst              (core_rst),
        .tag_rst          (core_rst),
        .scan_en          (1'b0),
        .cfg_enable       (cfg_enable),
        .cfg_ring_base    (cfg_ring_base),
        .cfg_ring_pages   (cfg_ring_pages),
        .cfg_restart      (cfg_restart),
        .adm_tag          (adm_tag),
        .adm_ok           (adm_ok),
        .adm_next_tag     (adm_tag),
        .adm_next_ok      (adm_next_ok),
        .adm_take         (adm_take),
        .sect_valid       (sect_valid),
        .sect_wake        (sect_valid),
        .sect_ready       (sect_ready),
        .sect_tag         (sect_tag),
        .sect_attr        (sect_attr),
        .sect_first       (sect_first),
        .sect_count_m1    (sect_count_m1),
        .sect_last        (sect_last),
        .close_valid      (close_valid),
        .close_count      (close_count),
        .release_valid    (release_valid),
        .release_count    (release_count),
        .rd_valid         (rd_valid),
        .rd_bank          (rd_bank),
        .rd_row           (rd_row),
        .rd_hit           (rd_hit),
        .wd_valid         (wd_valid),
        .wd_src           (wd_src),
        .wd_select        (wd_select),
        .wd_header        (wd_header),
        .wd_push          (wd_push),
        .wd_credit        (wd_credit),
        .aw_valid         (aw_valid),
        .aw_ready         (aw_ready),
        .aw_addr          (aw_addr),
        .aw_len           (aw_len),
        .b_valid          (b_valid),
        .b_error          (b_error),
        .rq_tag           (rq_tag),
        .rq_state         (rq_state),
        .rq_error         (rq_error),
        .ring_stalled     (ring_stalled),
        .tbl_rd_valid     (tbl_rd_valid),
        .tbl_rd_tag       (tbl_rd_tag),
        .tbl_rd_done      (tbl_rd_done),
        .tbl_offset       (tbl_offset),
        .tbl_length       (tbl_length),
        .free_valid       (free_valid),
        .free_tag         (free_tag),
        .st_drained       (st_drained),
        .st_head          (st_head),
        .st_tail          (st_tail),
        .ev_b_error       (ev_b_error),
        .ev_b_error_addr  (ev_b_error_addr),
        .ev_b_error_tag   (ev_b_error_tag),
        .ev_free_drop     (ev_free_drop),
        .ev_free_drop_tag (ev_free_drop_tag)
    );

    asp_axi u_axi (
        .clk          (clk),
        .rst          (axi_rst),
        .scan_en      (1'b0),
        .quiesce      (axi_quiesce),
        .quiesce_done (quiesce_done),
        .cfg_awid     (4'd0),
        .cfg_arid     (4'd1),
        .rd_quad_data (rd_quad_data),
        .wd_valid     (wd_valid),
        .wd_src       (wd_src),
        .wd_select    (wd_select),
        .wd_header    (wd_header),
        .wd_push      (wd_push),
        .wd_credit    (wd_credit),
        .aw_valid     (aw_valid),
        .aw_ready     (aw_ready),
        .aw_addr      (aw_addr),
        .aw_len       (aw_len),
        .b_valid      (b_valid),
        .b_error      (b_error),
        .ar_valid     (ar_valid),
        .ar_ready     (ar_ready),
        .ar_addr      (ar_addr),
        .ar_len       (ar_len),
        .r_valid      (r_valid),
        .r_data       (r_data),
        .r_error      (r_error),
        .r_last       (r_last),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_awid     (axi_awid),
        .axi_awaddr   (axi_awaddr),
        .axi_awlen    (axi_awlen),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_wlast    (axi_wlast),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_bid      (4'd0),
        .axi_bresp    (axi_bresp),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_arid     (axi_arid),
        .axi_araddr   (axi_araddr),
        .axi_arlen    (axi_arlen),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rid      (4'd1),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .axi_rlast    (axi_rlast)
    );

    // Sequencing code runs on a copy of the clock 0.2 ns late and reads the
    // design after the edge. Verilator lets a process that resumes on the edge
    // update an input before flops on a gated clock sample it, which would
    // hide a cycle.
    logic tb_clk = 1'b0;
    always @(clk) begin
        tb_clk <= #0.2 clk;
    end

    // Checks and random numbers

    int passed = 0;
    int failed = 0;
    int errors_now = 0;

    task automatic fail(input string message);
        errors_now++;
        if (errors_now <= 20) begin
            $display("ERROR @%0d: %s", cycle, message);
        end
    endtask

    task automatic result(input string name, input bit ok);
        if (ok && errors_now == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors_now);
        end
        errors_now = 0;
    endtask

    int unsigned random_state = 1;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    function automatic logic [63:0] random_word();
        return {random_next(), random_next()};
    endfunction

    // Placement rule, written out independently of the design
    function automatic int place_bank(input int lane, input int word);
        int quad = (word + lane) % 4;
        int bank = ((word / 4) + 2 * (lane / 4)) % 4;
        return 4 * quad + bank;
    endfunction

    function automatic int place_row(input int lane, input int word);
        return 32 * lane + (word / 16) % 32;
    endfunction

    // Scenario settings

    int ring_pages;
    int ready_percent = 100;
    int b_latency_max = 8;
    int error_every = 0;
    int free_random = 0;
    int free_hold = 0;
    int free_delay = 30;
    int ar_latency = 4;
    bit fabric_reset = 1'b0;
    bit traffic_stop = 1'b0;
    int preadmitted = -1;

    // Staging stand-in: rd_quad_data follows a request by three cycles

    logic [63:0] stage_mem [0:15][0:255];
    logic [3:0]  stage_valid_1;
    logic [3:0]  stage_valid_2;
    logic [7:0]  stage_bank_1;
    logic [7:0]  stage_bank_2;
    logic [31:0] stage_row_1;
    logic [31:0] stage_row_2;

    // The one-hot read hit names the bank of each quad's read, and no other
    always @(posedge clk) begin
        automatic logic [15:0] hit = '0;
        for (int q = 0; q < 4; q++) begin
            if (rd_valid[q]) begin
                hit[4 * q + rd_bank[2 * q +: 2]] = 1'b1;
            end
        end
        if (rd_hit !== hit) begin
            fail($sformatf("read hit %h for valid %b and banks %h", rd_hit, rd_valid, rd_bank));
        end
    end

    always @(posedge clk) begin
        stage_valid_1 <= rd_valid;
        stage_bank_1  <= rd_bank;
        stage_row_1   <= rd_row;
        stage_valid_2 <= stage_valid_1;
        stage_bank_2  <= stage_bank_1;
        stage_row_2   <= stage_row_1;
        begin
            automatic logic [255:0] data = rd_quad_data;
            for (int q = 0; q < 4; q++) begin
                if (stage_valid_2[q]) begin
                    data[64 * q +: 64] = stage_mem[4 * q + stage_bank_2[2 * q +: 2]][stage_row_2[8 * q +: 8]];
                end
            end
            rd_quad_data <= data;
        end
    end

    // Drain latency: a word requested at edge n must be in the AXI
    // write-data register after edge n + 4

    logic [3:0]  request_valid [0:7];
    logic [7:0]  request_bank [0:7];
    logic [31:0] request_row [0:7];
    int          latency_hits [0:15];
    int          latency_misses = 0;
    int          multi_cycle_beats = 0;
    int          issue_cycles = 0;

    always @(posedge clk) begin
        automatic int slot = int'(cycle % 8);
        automatic int old_slot = int'((cycle + 4) % 8);
        automatic logic [63:0] expected [0:3];
        automatic int check_bank [0:3];
        automatic bit check [0:3];

        request_valid[(slot + 7) % 8] <= core_rst ? 4'd0 : rd_valid;
        request_bank[(slot + 7) % 8]  <= rd_bank;
        request_row[(slot + 7) % 8]   <= rd_row;

        for (int i = 0; i < 4; i++) begin
            automatic int source = wd_src[3 * i +: 3];
            check[i] = 1'b0;
            if (!core_rst && wd_valid && source < 4) begin
                if (!request_valid[old_slot][source]) begin
                    latency_misses++;
                    fail($sformatf("word %0d takes quad %0d without a read 4 cycles earlier", i, source));
                end else begin
                    check_bank[i] = 4 * source + request_bank[old_slot][2 * source +: 2];
                    expected[i] = stage_mem[check_bank[i]][request_row[old_slot][8 * source +: 8]];
                    check[i] = 1'b1;
                end
            end
        end

        #0.1;
        for (int i = 0; i < 4; i++) begin
            if (check[i]) begin
                if (u_axi.gather[64 * i +: 64] !== expected[i]) begin
                    latency_misses++;
                    fail($sformatf("write-data word %0d is %h, expected %h", i, u_axi.gather[64 * i +: 64], expected[i]));
                end else begin
                    latency_hits[check_bank[i]]++;
                end
            end
        end
    end

    // Walks that load in the last step of the previous section, where the
    // drain bases of that step must reach the new walk
    int chained_walks = 0;

    always @(posedge clk) begin
        if (!core_rst && u_commit.walk_load && u_commit.walk_active) begin
            chained_walks++;
        end
    end

    // Beats read over more than one cycle
    logic beat_open = 1'b0;

    always @(posedge clk) begin
        if (core_rst) begin
            beat_open <= 1'b0;
        end else if (wd_valid) begin
            issue_cycles++;
            if (beat_open && wd_push) begin
                multi_cycle_beats++;
            end
            beat_open <= ~wd_push;
        end
    end

    // Reference model of the ring

    logic [255:0] ring_mem [0:RING_BEATS_MAX-1];
    logic [255:0] chunk_expect [0:255][0:CHUNK_BEATS_MAX-1];
    int           chunk_offset [0:255];
    int           chunk_length [0:255];
    bit           chunk_error [0:255];
    int           model_head = 0;
    int           section_start [$];
    int           section_beats_list [$];
    int           section_tag_list [$];

    // Lanes: staging pointers, held words and pending closes
    int           lane_pointer [0:7];
    int           lane_held [0:7];
    int           close_time [8][$];
    int           close_words [8][$];
    logic [63:0]  release_expect [$];

    // Whole vectors are assigned, because a delayed assignment to an element
    // picked by a loop index is not reliable in Verilator.
    always @(posedge clk) begin
        automatic logic [7:0]  valid = '0;
        automatic logic [63:0] count = close_count;
        for (int k = 0; k < 8; k++) begin
            if (close_time[k].size() > 0 && close_time[k][0] <= cycle && !core_rst) begin
                valid[k] = 1'b1;
                count[8 * k +: 8] = 8'(close_words[k][0]);
                void'(close_time[k].pop_front());
                void'(close_words[k].pop_front());
            end
        end
        close_valid <= valid;
        close_count <= count;
    end

    always @(posedge clk) begin
        if (release_valid && !core_rst) begin
            if (release_expect.size() == 0) begin
                fail("release without a section");
            end else begin
                if (release_count !== release_expect[0]) begin
                    fail($sformatf("release counts %h, expected %h", release_count, release_expect[0]));
                end
                void'(release_expect.pop_front());
            end
            for (int k = 0; k < 8; k++) begin
                lane_held[k] -= int'(release_count[8 * k +: 8]);
            end
        end
    end

    int ring_wraps = 0;

    // Builds one section into the staging stand-in and the chunk image
    task automatic send_section(input int tag, input int attr, input int first, input int vertices,
                                input bit last, input int max_words, inout int chunk_beat);
        int counts [0:7];
        logic [63:0] words [$];
        logic [63:0] header0;
        logic [63:0] header1;
        int beats;
        bit room;

        for (int k = 0; k < 8; k++) begin
            counts[k] = random_range(1, max_words);
            header0[8 * k +: 8] = 8'(counts[k]);
        end
        header1 = '0;
        header1[6:0] = 7'(vertices - 1);
        header1[15:8] = 8'(first);
        header1[19:16] = 4'(attr);
        header1[20] = last;
        header1[28:24] = 5'(GROUP_SIZE);
        header1[39:32] = 8'(tag);

        // Wait for staging room in every lane
        do begin
            room = 1'b1;
            for (int k = 0; k < 8; k++) begin
                if (lane_held[k] + counts[k] > 512) begin
                    room = 1'b0;
                end
            end
            if (!room) begin
                @(posedge tb_clk);
            end
        end while (!room && !traffic_stop);
        if (traffic_stop) begin
            return;
        end

        words.push_back(header0);
        words.push_back(header1);
        for (int k = 0; k < 8; k++) begin
            lane_held[k] += counts[k];
            for (int i = 0; i < counts[k]; i++) begin
                automatic logic [63:0] data = random_word();
                automatic int word = (lane_pointer[k] + i) % 512;
                stage_mem[place_bank(k, word)][place_row(k, word)] = data;
                words.push_back(data);
            end
            lane_pointer[k] = (lane_pointer[k] + counts[k]) % 512;
        end
        while (words.size() % 4 != 0) begin
            words.push_back(64'd0);
        end
        beats = words.size() / 4;
        for (int b = 0; b < beats; b++) begin
            chunk_expect[tag][chunk_beat + b] = {words[4 * b + 3], words[4 * b + 2], words[4 * b + 1], words[4 * b]};
        end
        section_start.push_back(model_head);
        section_beats_list.push_back(beats);
        section_tag_list.push_back(tag);
        chunk_beat += beats;
        if (model_head + beats >= ring_pages * 128) begin
            ring_wraps++;
        end
        model_head = (model_head + beats) % (ring_pages * 128);

        // Descriptor
        sect_valid    = 1'b1;
        sect_tag      = 8'(tag);
        sect_attr     = 4'(attr);
        sect_first    = 8'(first);
        sect_count_m1 = 7'(vertices - 1);
        sect_last     = last;
        #0.1;
        while (!sect_ready && !traffic_stop) begin
            @(posedge tb_clk);
            #0.1;
        end
        @(posedge tb_clk);
        sect_valid = 1'b0;
        if (traffic_stop) begin
            return;
        end
        release_expect.push_back(header0);

        // Each lane closes a few cycles later, in order
        for (int k = 0; k < 8; k++) begin
            automatic int when = int'(cycle) + random_range(1, 6);
            if (close_time[k].size() > 0 && close_time[k][$] > when) begin
                when = close_time[k][$];
            end
            close_time[k].push_back(when);
            close_words[k].push_back(counts[k]);
        end
    endtask

    // AXI subordinate model

    logic [39:0]  aw_queue_addr [$];
    int           aw_queue_len [$];
    logic [255:0] w_queue_data [$];
    logic [31:0]  w_queue_strb [$];
    bit           w_queue_last [$];
    longint       b_queue_time [$];
    bit           b_queue_error [$];
    logic [39:0]  b_queue_addr [$];
    int           burst_serial = 0;
    int           burst_beat = 0;
    int           aw_presented = 0;
    int           w_bursts_started = 0;
    int           zero_strobe_beats = 0;
    int           page_split_bursts = 0;
    int           bursts_total = 0;
    longint       b_last_time = 0;
    bit           aw_was_valid = 1'b0;
    bit           w_new_burst = 1'b1;
    bit           w_counted = 1'b0;
    int           aw_section_index = 0;
    int           aw_section_left = 0;
    int           aw_queue_tag [$];
    int           b_queue_tag [$];
    bit           aw_was_taken = 1'b0;
    logic [39:0]  b_error_addr [$];
    int           b_error_tag [$];

    function automatic int ring_offset(input logic [39:0] address);
        return int'((address - {cfg_ring_base, 12'd0}) >> 5);
    endfunction

    always @(posedge clk) begin
        automatic bit taken = axi_awvalid && axi_awready;
        axi_awready <= (random_range(1, 100) <= ready_percent);
        axi_wready  <= (random_range(1, 100) <= ready_percent);
        axi_arready <= (random_range(1, 100) <= ready_percent);

        // AW presented: a new AW is valid for the first time
        if (axi_awvalid && (!aw_was_valid || aw_was_taken)) begin
            aw_presented++;
        end
        aw_was_valid = axi_awvalid;
        aw_was_taken = taken;

        if (taken) begin
            automatic int offset = ring_offset(axi_awaddr);
            bursts_total++;
            if (axi_awlen > 8'd15) begin
                fail($sformatf("burst of %0d beats", axi_awlen + 1));
            end
            if (axi_awaddr[4:0] != 5'd0) begin
                fail("unaligned burst");
            end
            if (axi_awaddr[11:0] + (axi_awlen + 1) * 32 > 4096) begin
                fail($sformatf("burst at %h crosses 4 KB", axi_awaddr));
            end
            if (offset < 0 || offset + axi_awlen + 1 > ring_pages * 128) begin
                fail($sformatf("burst at %h leaves the ring", axi_awaddr));
            end
            if (axi_awaddr[11:0] + (axi_awlen + 1) * 32 == 4096 && axi_awlen != 8'd15) begin
                page_split_bursts++;
            end
            // Bursts follow the sections in ring order
            if (aw_section_index < section_start.size()) begin
                automatic int expected;
                if (aw_section_left == 0) begin
                    aw_section_left = section_beats_list[aw_section_index];
                end
                expected = (section_start[aw_section_index] + section_beats_list[aw_section_index]
                            - aw_section_left) % (ring_pages * 128);
                if (offset != expected) begin
                    fail($sformatf("burst at offset %0d, expected %0d", offset, expected));
                end
                aw_queue_tag.push_back(section_tag_list[aw_section_index]);
                aw_section_left -= axi_awlen + 1;
                if (aw_section_left < 0) begin
                    fail("burst runs past its section");
                end
                if (aw_section_left <= 0) begin
                    aw_section_left = 0;
                    aw_section_index++;
                end
            end else begin
                fail("burst without a section");
                aw_queue_tag.push_back(-1);
            end
            aw_queue_addr.push_back(axi_awaddr);
            aw_queue_len.push_back(axi_awlen);
        end

        // A W burst may start only once its AW has been presented
        if (axi_wvalid && w_new_burst && !w_counted) begin
            w_bursts_started++;
            w_counted = 1'b1;
            if (w_bursts_started > aw_presented) begin
                fail("W beat before its AW was presented");
            end
        end

        if (axi_wvalid && axi_wready) begin
            w_queue_data.push_back(axi_wdata);
            w_queue_strb.push_back(axi_wstrb);
            w_queue_last.push_back(axi_wlast);
            w_new_burst = axi_wlast;
            w_counted = 1'b0;
        end

        // Pair W beats with accepted AWs
        while (aw_queue_addr.size() > 0 && w_queue_data.size() > 0) begin
            automatic int offset = ring_offset(aw_queue_addr[0]) + burst_beat;
            automatic bit is_last = (burst_beat == aw_queue_len[0]);
            if (w_queue_last[0] != is_last) begin
                fail($sformatf("WLAST %0d on beat %0d of %0d", w_queue_last[0], burst_beat, aw_queue_len[0] + 1));
            end
            if (w_queue_strb[0] == 32'hffffffff) begin
                if (offset >= 0 && offset < RING_BEATS_MAX) begin
                    ring_mem[offset] = w_queue_data[0];
                end
            end else if (w_queue_strb[0] == 32'd0) begin
                zero_strobe_beats++;
            end else begin
                fail($sformatf("partial strobe %h", w_queue_strb[0]));
            end
            void'(w_queue_data.pop_front());
            void'(w_queue_strb.pop_front());
            void'(w_queue_last.pop_front());
            if (is_last) begin
                automatic longint when = cycle + random_range(1, b_latency_max);
                if (when < b_last_time) begin
                    when = b_last_time;
                end
                b_last_time = when;
                burst_serial++;
                b_queue_time.push_back(when);
                b_queue_error.push_back(error_every != 0 && burst_serial % error_every == 0);
                b_queue_addr.push_back(aw_queue_addr[0]);
                b_queue_tag.push_back(aw_queue_tag[0]);
                void'(aw_queue_tag.pop_front());
                void'(aw_queue_addr.pop_front());
                void'(aw_queue_len.pop_front());
                burst_beat = 0;
            end else begin
                burst_beat++;
            end
        end
    end

    // The fabric is reset together with a power-up reset
    always @(posedge clk) begin
        if (fabric_reset) begin
            aw_queue_addr.delete();
            aw_queue_len.delete();
            aw_queue_tag.delete();
            w_queue_data.delete();
            w_queue_strb.delete();
            w_queue_last.delete();
            burst_beat = 0;
            w_new_burst = 1'b1;
            w_counted = 1'b0;
            aw_presented = 0;
            w_bursts_started = 0;
            aw_was_valid = 1'b0;
        end
    end

    // B channel, in order
    always @(posedge clk) begin
        if (fabric_reset) begin
            axi_bvalid <= 1'b0;
            b_queue_time.delete();
            b_queue_error.delete();
            b_queue_addr.delete();
            b_queue_tag.delete();
        end else if (axi_bvalid && !axi_bready) begin
            // held
        end else if (b_queue_time.size() > 0 && b_queue_time[0] <= cycle) begin
            axi_bvalid <= 1'b1;
            axi_bresp  <= b_queue_error[0] ? 2'b10 : 2'b00;
            if (b_queue_error[0]) begin
                automatic int tag = b_queue_tag[0];
                b_error_addr.push_back(b_queue_addr[0]);
                b_error_tag.push_back(tag);
                if (tag >= 0) begin
                    chunk_error[tag] = 1'b1;
                end
            end
            void'(b_queue_time.pop_front());
            void'(b_queue_error.pop_front());
            void'(b_queue_addr.pop_front());
            void'(b_queue_tag.pop_front());
        end else begin
            axi_bvalid <= 1'b0;
        end
    end

    // AR and R: a fixed latency, then the beats back to back
    int     ar_owed_beats [$];
    longint ar_due [$];
    int     r_beat = 0;
    int     r_beats_taken = 0;
    int     r_beats_sent = 0;

    always @(posedge clk) begin
        if (axi_arvalid && axi_arready) begin
            ar_owed_beats.push_back(axi_arlen + 1);
            ar_due.push_back(cycle + ar_latency);
        end
        if (axi_rvalid && axi_rready) begin
            r_beats_taken++;
        end
        if (fabric_reset) begin
            axi_rvalid <= 1'b0;
            ar_owed_beats.delete();
            ar_due.delete();
            r_beat = 0;
            r_beats_sent = r_beats_taken;
        end else if (axi_rvalid && !axi_rready) begin
            // held
        end else if (ar_due.size() > 0 && ar_due[0] <= cycle) begin
            axi_rvalid <= 1'b1;
            axi_rdata  <= {8{random_next()}};
            axi_rlast  <= (r_beat == ar_owed_beats[0] - 1);
            r_beats_sent++;
            if (r_beat == ar_owed_beats[0] - 1) begin
                r_beat = 0;
                void'(ar_owed_beats.pop_front());
                void'(ar_due.pop_front());
            end else begin
                r_beat++;
            end
        end else begin
            axi_rvalid <= 1'b0;
        end
    end

    // Error events
    int b_error_events = 0;

    always @(posedge clk) begin
        if (ev_b_error && !core_rst) begin
            b_error_events++;
            if (b_error_addr.size() == 0) begin
                fail("B error event without an error response");
            end else begin
                if (ev_b_error_addr !== b_error_addr[0]) begin
                    fail($sformatf("B error address %h, expected %h", ev_b_error_addr, b_error_addr[0]));
                end
                if (ev_b_error_tag !== 8'(b_error_tag[0])) begin
                    fail($sformatf("B error tag %0d, expected %0d", ev_b_error_tag, b_error_tag[0]));
                end
                void'(b_error_addr.pop_front());
                void'(b_error_tag.pop_front());
            end
        end
    end

    // Ring space stall
    int stall_cycles = 0;

    always @(posedge clk) begin
        if (ring_stalled) begin
            stall_cycles++;
        end
    end

    // Ingress, refetch-side checker and frees

    int  tags_free [$];
    int  tags_sent [$];
    int  tags_committed [$];
    longint commit_seen [0:255];
    int  chunks_checked = 0;
    int  older_reads = 0;
    int  frees_done = 0;
    int  frees_out_of_order = 0;
    int  chunks_to_send;
    int  max_sections;
    int  max_words;
    bit  sender_done;

    // The answer for a tag comes a cycle after it is asked
    task automatic admit(input int tag);
        adm_tag = 8'(tag);
        @(posedge tb_clk);
        #0.1;
        while (!adm_ok && !traffic_stop) begin
            @(posedge tb_clk);
            #0.1;
        end
        if (traffic_stop) begin
            return;
        end
        adm_take = 1'b1;
        @(posedge tb_clk);
        adm_take = 1'b0;
        @(posedge tb_clk);
    endtask

    task automatic sender();
        for (int c = 0; c < chunks_to_send && !traffic_stop; c++) begin
            automatic int tag;
            automatic int sections = random_range(1, max_sections);
            automatic int chunk_beat = 0;
            if (preadmitted >= 0) begin
                tag = preadmitted;
                preadmitted = -1;
            end else begin
                while (tags_free.size() == 0 && !traffic_stop) begin
                    @(posedge tb_clk);
                end
                if (traffic_stop) begin
                    break;
                end
                tag = tags_free[random_range(0, tags_free.size() - 1)];
                foreach (tags_free[i]) begin
                    if (tags_free[i] == tag) begin
                        tags_free.delete(i);
                        break;
                    end
                end
                admit(tag);
            end
            if (traffic_stop) begin
                break;
            end
            chunk_error[tag] = 1'b0;
            chunk_offset[tag] = model_head;
            tags_sent.push_back(tag);
            for (int s = 0; s < sections && !traffic_stop; s++) begin
                automatic int vertices = random_range(1, 128);
                send_section(tag, s, (s % 2) * 128, vertices, s == sections - 1, max_words, chunk_beat);
            end
            chunk_length[tag] = chunk_beat;
        end
        sender_done = 1'b1;
    endtask

    // Checks each chunk once it commits: state, tables and ring content
    task automatic chunk_checker();
        while (!traffic_stop && (!sender_done || tags_sent.size() > 0)) begin
            automatic int tag;
            if (tags_sent.size() == 0) begin
                @(posedge tb_clk);
                continue;
            end
            tag = tags_sent[0];
            rq_tag = 8'(tag);
            @(posedge tb_clk);
            @(posedge tb_clk);
            while (rq_state != 2'd2 && !traffic_stop) begin
                @(posedge tb_clk);
            end
            if (traffic_stop) begin
                break;
            end
            if (rq_error !== chunk_error[tag]) begin
                fail($sformatf("tag %0d error bit %0d, expected %0d", tag, rq_error, chunk_error[tag]));
            end
            tbl_rd_valid = 1'b1;
            tbl_rd_tag   = 8'(tag);
            @(posedge tb_clk);
            while (!tbl_rd_done && !traffic_stop) begin
                @(posedge tb_clk);
            end
            tbl_rd_valid = 1'b0;
            if (traffic_stop) begin
                break;
            end
            if (tbl_offset !== 23'(chunk_offset[tag])) begin
                fail($sformatf("tag %0d offset %0d, expected %0d", tag, tbl_offset, chunk_offset[tag]));
            end
            if (tbl_length !== 13'(chunk_length[tag])) begin
                fail($sformatf("tag %0d length %0d, expected %0d", tag, tbl_length, chunk_length[tag]));
            end
            for (int b = 0; b < chunk_length[tag]; b++) begin
                automatic int offset = (chunk_offset[tag] + b) % (ring_pages * 128);
                if (ring_mem[offset] !== chunk_expect[tag][b]) begin
                    fail($sformatf("tag %0d beat %0d at offset %0d differs", tag, b, offset));
                    break;
                end
            end
            chunks_checked++;
            void'(tags_sent.pop_front());
            tags_committed.push_back(tag);
            commit_seen[tag] = cycle;

            // An older chunk's length now comes from the table, not the register
            if (tags_committed.size() > 1) begin
                automatic int older = tags_committed[random_range(0, tags_committed.size() - 2)];
                tbl_rd_valid = 1'b1;
                tbl_rd_tag   = 8'(older);
                @(posedge tb_clk);
                while (!tbl_rd_done && !traffic_stop) begin
                    @(posedge tb_clk);
                end
                tbl_rd_valid = 1'b0;
                if (!traffic_stop && tags_committed.size() > 0
                        && (tbl_offset !== 23'(chunk_offset[older]) || tbl_length !== 13'(chunk_length[older]))) begin
                    if (rq_state_of(older) == 2'd2) begin
                        fail($sformatf("older tag %0d reads offset %0d length %0d, expected %0d %0d", older,
                                       tbl_offset, tbl_length, chunk_offset[older], chunk_length[older]));
                    end
                end
                older_reads++;
            end
        end
    endtask

    task automatic freer();
        while (!traffic_stop && (!sender_done || tags_sent.size() > 0 || tags_committed.size() > 0)) begin
            automatic int pick;
            automatic int tag;
            automatic int eligible [$];
            @(posedge tb_clk);
            if (tags_committed.size() == 0) begin
                continue;
            end
            // Keep a few committed chunks back, so that frees can come out of
            // order and the ring can fill
            if (tags_committed.size() <= free_hold && !ring_stalled && !(sender_done && tags_sent.size() == 0)) begin
                continue;
            end
            eligible.delete();
            foreach (tags_committed[i]) begin
                if (cycle >= commit_seen[tags_committed[i]] + free_delay) begin
                    eligible.push_back(i);
                end
            end
            if (eligible.size() == 0 || ((!free_random || ring_stalled) && eligible[0] != 0)) begin
                continue;
            end
            // A stalled ring gets its oldest chunk back, as a rasterizer that
            // waits on its refetch would do
            pick = (free_random && !ring_stalled) ? eligible[random_range(0, eligible.size() - 1)] : 0;
            tag = tags_committed[pick];
            if (pick != 0) begin
                frees_out_of_order++;
            end
            tags_committed.delete(pick);
            free_valid = 1'b1;
            free_tag   = 8'(tag);
            @(posedge tb_clk);
            free_valid = 1'b0;
            frees_done++;
            // The tag returns to the pool once the tail has passed its chunk
            fork
                begin
                    automatic int waiting = tag;
                    wait_idle(waiting);
                end
            join_none
        end
    endtask

    // The tag state is read inside the design, because the state port
    // belongs to the chunk checker.
    task automatic wait_idle(input int tag);
        repeat (4) @(posedge tb_clk);
        while (u_commit.tag_state_bus[2 * tag +: 2] != 2'd0 && !traffic_stop) begin
            @(posedge tb_clk);
        end
        if (!traffic_stop) begin
            tags_free.push_back(tag);
        end
    endtask

    // Staging pointers restart only with a core reset
    task automatic reset_model(input bit core);
        model_head = 0;
        section_start.delete();
        section_beats_list.delete();
        section_tag_list.delete();
        release_expect.delete();
        tags_sent.delete();
        tags_committed.delete();
        tags_free.delete();
        for (int t = 0; t < 64; t++) begin
            tags_free.push_back(t * 4 + 1);
        end
        for (int k = 0; k < 8; k++) begin
            if (core) begin
                lane_pointer[k] = 0;
                lane_held[k] = 0;
            end
            close_time[k].delete();
            close_words[k].delete();
        end
        b_error_addr.delete();
        b_error_tag.delete();
        aw_section_index = 0;
        aw_section_left = 0;
    endtask

    task automatic configure(input int pages);
        ring_pages = pages;
        cfg_ring_base = 28'h1234_5 + 28'(pages);
        cfg_ring_pages = 16'(pages);
        cfg_enable = 1'b0;
        @(posedge tb_clk);
        cfg_enable  = 1'b1;
        cfg_restart = 1'b1;
        @(posedge tb_clk);
        cfg_restart = 1'b0;
        @(posedge tb_clk);
    endtask

    task automatic wait_drained(input int limit);
        int waited = 0;
        while (!st_drained && waited < limit) begin
            @(posedge tb_clk);
            waited++;
        end
        if (!st_drained) begin
            fail("design did not drain");
        end
    endtask

    // One scenario from the case file

    task automatic run_scenario(input string name, input int pages, input int chunks, input int sections,
                                input int words, input int ready, input int latency, input int every,
                                input string order, input int hold);
        int stalls_before = stall_cycles;
        int wraps_before = ring_wraps;
        int splits_before = page_split_bursts;
        int errors_before = b_error_events;
        int multi_before = multi_cycle_beats;
        int out_of_order_before = frees_out_of_order;
        int expected_errors = 0;
        int checked_before = chunks_checked;

        wait_drained(2000);
        repeat (8) @(posedge tb_clk);
        reset_model(1'b0);
        configure(pages);
        ready_percent = ready;
        b_latency_max = latency;
        error_every = every;
        free_random = (order == "random");
        free_hold = hold;
        chunks_to_send = chunks;
        max_sections = sections;
        max_words = words;
        sender_done = 1'b0;
        traffic_stop = 1'b0;

        fork
            sender();
            chunk_checker();
            freer();
        join

        wait_drained(5000);
        if (st_head !== 23'(model_head)) begin
            fail($sformatf("head %0d, expected %0d", st_head, model_head));
        end
        if (st_tail !== 23'(model_head)) begin
            fail($sformatf("tail %0d, expected %0d", st_tail, model_head));
        end
        if (chunks_checked - checked_before != chunks) begin
            fail($sformatf("%0d chunks checked of %0d", chunks_checked - checked_before, chunks));
        end
        if (b_error_addr.size() != 0) begin
            fail("error responses without an event");
        end
        $display("INFO %s: %0d chunks, %0d wraps, %0d stall cycles, %0d page splits, %0d multi-cycle beats, %0d B errors, %0d frees out of order",
                 name, chunks, ring_wraps - wraps_before, stall_cycles - stalls_before,
                 page_split_bursts - splits_before, multi_cycle_beats - multi_before,
                 b_error_events - errors_before, frees_out_of_order - out_of_order_before);
        if (name == "ring_wrap" && ring_wraps == wraps_before) begin
            fail("ring never wrapped");
        end
        if (name == "stall_for_space" && stall_cycles == stalls_before) begin
            fail("sequencer never stalled for space");
        end
        if (name == "page_splits" && page_split_bursts == splits_before) begin
            fail("no burst was cut at a 4 KB boundary");
        end
        if (name == "small_lanes" && multi_cycle_beats == multi_before) begin
            fail("no beat needed more than one read cycle");
        end
        if (name == "b_errors" && b_error_events == errors_before) begin
            fail("no B error event");
        end
        if (order == "random" && frees_out_of_order == out_of_order_before) begin
            fail("no free came out of order");
        end
        result(name, 1'b1);
    endtask

    // Frees of tags that are not committed are dropped and reported
    task automatic run_free_drop();
        int tag = 200;
        int drops = 0;

        wait_drained(2000);
        repeat (8) @(posedge tb_clk);
        reset_model(1'b0);
        configure(8);
        max_sections = 2;
        max_words = 10;
        free_valid = 1'b1;
        free_tag   = 8'(tag);
        @(posedge tb_clk);
        free_valid = 1'b0;
        repeat (3) begin
            if (ev_free_drop) begin
                drops++;
                if (ev_free_drop_tag !== 8'(tag)) begin
                    fail($sformatf("dropped free tag %0d, expected %0d", ev_free_drop_tag, tag));
                end
            end
            @(posedge tb_clk);
        end
        if (drops != 1) begin
            fail($sformatf("%0d drop events for a free of an idle tag", drops));
        end
        if (u_commit.tag_state_bus[2 * tag +: 2] != 2'd0) begin
            fail("dropped free changed the tag state");
        end

        // In flight: admitted but not committed
        admit(tag);
        free_valid = 1'b1;
        free_tag   = 8'(tag);
        @(posedge tb_clk);
        free_valid = 1'b0;
        drops = 0;
        repeat (3) begin
            if (ev_free_drop) begin
                drops++;
            end
            @(posedge tb_clk);
        end
        if (drops != 1 || rq_state_of(tag) != 2'd1) begin
            fail("free of an in-flight tag was not dropped");
        end

        // Let the chunk finish, so the ring drains again
        chunk_offset[tag] = model_head;
        preadmitted = tag;
        chunks_to_send = 1;
        sender_done = 1'b0;
        fork
            sender();
            chunk_checker();
            freer();
        join
        wait_drained(2000);
        result("free_drop", 1'b1);
    endtask

    function automatic logic [1:0] rq_state_of(input int tag);
        return u_commit.tag_state_bus[2 * tag +: 2];
    endfunction

    // Core reset alone in the middle of a W burst

    int w_beats_after_reset = 0;
    bit axi_rst_seen = 1'b0;
    bit quiesce_done_seen = 1'b0;

    always @(posedge clk) begin
        if (quiesce_done) begin
            quiesce_done_seen <= 1'b1;
        end
        if (axi_rst) begin
            axi_rst_seen <= 1'b1;
        end
    end

    // Mode 0 holds rst_n low past the quiesce, mode 1 releases it early, and
    // mode 2 adds an APB reset during the quiesce, which must end it.
    task automatic run_core_reset(input int mode);
        bit release_early = (mode == 1);
        int waited = 0;
        bit held_ok = 1'b1;
        bit rst_n_high_in_quiesce = 1'b0;
        int zero_before;

        wait_drained(2000);
        reset_model(1'b0);
        configure(16);
        ready_percent = 40;
        b_latency_max = 60;
        error_every = 0;
        free_random = 0;
        free_hold = 0;
        chunks_to_send = 12;
        max_sections = 3;
        max_words = 40;
        sender_done = 1'b0;
        traffic_stop = 1'b0;
        ar_latency = 50;

        fork
            sender();
            chunk_checker();
            freer();
            begin
                // Wait for a burst that is part way through
                while (!(axi_wvalid && axi_wready && !axi_wlast && burst_beat >= 2)) begin
                    @(posedge tb_clk);
                end
                // Two reads outstanding as well
                ar_valid = 1'b1;
                ar_addr  = {cfg_ring_base, 12'd0};
                ar_len   = 8'd7;
                #0.1;
                while (!ar_ready) begin
                    @(posedge tb_clk);
                    #0.1;
                end
                @(posedge tb_clk);
                ar_len = 8'd3;
                #0.1;
                while (!ar_ready) begin
                    @(posedge tb_clk);
                    #0.1;
                end
                @(posedge tb_clk);
                ar_valid = 1'b0;
                rst_n = 1'b0;
                traffic_stop = 1'b1;
            end
        join

        zero_before = zero_strobe_beats;
        axi_rst_seen = 1'b0;
        quiesce_done_seen = 1'b0;
        // rst_n reaches core_rst through the synchronizer and one flop
        repeat (4) @(posedge tb_clk);
        if (!core_rst) begin
            fail("core not in reset 4 cycles after rst_n fell");
        end
        if (!axi_quiesce && !axi_rst_seen) begin
            fail("AXI manager neither quiesces nor resets");
        end
        if (axi_rst_seen && !quiesce_done_seen) begin
            fail("AXI manager reset before its quiesce finished");
        end
        if (release_early) begin
            repeat (6) @(posedge tb_clk);
            rst_n = 1'b1;
        end
        if (mode == 2) begin
            if (!axi_quiesce || quiesce_done_seen) begin
                fail("no quiesce under way when the APB reset arrives");
            end
            prst_n = 1'b0;
            repeat (5) @(posedge tb_clk);
            if (!axi_rst_seen || quiesce_done_seen) begin
                fail("APB reset did not end the quiesce");
            end
            fabric_reset = 1'b1;
            repeat (20) @(posedge tb_clk);
            fabric_reset = 1'b0;
            prst_n = 1'b1;
            rst_n = 1'b1;
        end

        // The admission answers and sect_ready are not gated by the reset,
        // because the ingress drops what it hands over in reset. Offer an
        // admission of tag 9 and a section every cycle, and the steps after
        // the reset find them if any was taken.
        while (core_rst && waited < 4000) begin
            if (axi_rst && !quiesce_done_seen && mode != 2) begin
                held_ok = 1'b0;
            end
            if (release_valid || rd_valid != 0) begin
                fail("core port active during reset");
            end
            adm_tag    = 8'd9;
            adm_take   = 1'b1;
            sect_valid = 1'b1;
            sect_tag   = 8'd9;
            sect_last  = 1'b1;
            if (rst_n_sync && axi_quiesce) begin
                rst_n_high_in_quiesce = 1'b1;
            end
            @(posedge tb_clk);
            waited++;
            if (!release_early && waited == 200) begin
                rst_n = 1'b1;
            end
        end
        adm_take   = 1'b0;
        sect_valid = 1'b0;
        sect_last  = 1'b0;
        if (core_rst) begin
            fail("core never left reset");
        end
        if (!held_ok) begin
            fail("AXI reset before the quiesce finished");
        end
        if (!axi_rst_seen) begin
            fail("AXI manager never reset");
        end
        if (mode != 2 && (aw_queue_addr.size() != 0 || burst_beat != 0 || w_queue_data.size() != 0)) begin
            fail($sformatf("W beats still owed after the quiesce: %0d bursts, beat %0d", aw_queue_addr.size(), burst_beat));
        end
        if (b_queue_time.size() != 0 || axi_bvalid) begin
            fail("B responses left after the quiesce");
        end
        if (ar_due.size() != 0 || r_beats_taken != r_beats_sent) begin
            fail("R beats left after the quiesce");
        end
        $display("INFO core reset, mode %0d: %0d zero-strobe beats, out of reset after %0d cycles",
                 mode, zero_strobe_beats - zero_before, waited);
        if (zero_strobe_beats == zero_before && mode != 2) begin
            fail("no zero-strobe beat completed the cut burst");
        end
        if (release_early && !rst_n_high_in_quiesce) begin
            fail("rst_n did not rise before the quiesce finished, so the hold was not tested");
        end

        // First cycle after reset: enable, admit and send at once
        ar_latency = 4;
        reset_model(1'b1);
        ring_pages = 16;
        cfg_ring_base  = 28'h2000_0;
        cfg_ring_pages = 16'd16;
        cfg_enable     = 1'b1;
        cfg_restart    = 1'b1;
        adm_tag        = 8'd9;
        #0.1;
        if (!adm_ok) begin
            fail("adm_ok low in the first cycle after reset");
        end
        adm_take = 1'b1;
        @(posedge tb_clk);
        cfg_restart = 1'b0;
        adm_take    = 1'b0;
        @(posedge tb_clk);
        chunk_offset[9] = 0;
        preadmitted = 9;
        tags_free.delete();
        tags_free.push_back(10);
        chunks_to_send = 2;
        ready_percent = 100;
        b_latency_max = 5;
        sender_done = 1'b0;
        traffic_stop = 1'b0;
        fork
            sender();
            chunk_checker();
            freer();
        join
        wait_drained(2000);
        result(mode == 0 ? "core_reset_mid_burst" : (mode == 1 ? "core_reset_early_release" : "apb_reset_ends_quiesce"), 1'b1);
    endtask

    // Main

    initial begin
        int seed;
        int file;
        string line;
        string name;
        string order;
        int pages;
        int chunks;
        int sections;
        int words;
        int ready;
        int latency;
        int every;
        int hold;
        string cases;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'(seed) * 32'd2654435761 + 32'd1;
        if (random_state == 0) begin
            random_state = 1;
        end
        if (!$value$plusargs("cases=%s", cases)) begin
            $display("FAIL no +cases file");
            $finish;
        end
        for (int b = 0; b < 16; b++) begin
            latency_hits[b] = 0;
            for (int r = 0; r < 256; r++) begin
                stage_mem[b][r] = {32'hdead0000 | b, 32'(r)};
            end
        end

        // Power-up: both resets low together
        rst_n  = 1'b0;
        prst_n = 1'b0;
        repeat (20) @(posedge tb_clk);
        rst_n  = 1'b1;
        prst_n = 1'b1;
        repeat (10) @(posedge tb_clk);
        if (core_rst || axi_rst || axi_quiesce) begin
            fail("still in reset after power-up");
        end
        if (!st_drained) begin
            fail("not drained after reset");
        end
        if (!axi_bready || !axi_rready) begin
            fail("bready or rready low out of reset");
        end
        result("power_up", 1'b1);

        file = $fopen(cases, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", cases);
            $finish;
        end
        while ($fgets(line, file)) begin
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%s %d %d %d %d %d %d %d %s %d", name, pages, chunks, sections, words,
                        ready, latency, every, order, hold) != 10) begin
                $display("FAIL bad case line: %s", line);
                failed++;
                continue;
            end
            run_scenario(name, pages, chunks, sections, words, ready, latency, every, order, hold);
        end
        $fclose(file);

        run_free_drop();
        run_core_reset(0);
        run_core_reset(1);
        run_core_reset(2);

        // Drain latency over every bank
        begin
            int banks_seen = 0;
            for (int b = 0; b < 16; b++) begin
                if (latency_hits[b] > 0) begin
                    banks_seen++;
                end
            end
            $display("INFO drain latency 4 on %0d banks, %0d words, %0d misses", banks_seen,
                     latency_hits.sum(), latency_misses);
            result("drain_latency_all_banks", banks_seen == 16 && latency_misses == 0);
        end

        $display("INFO %0d walks load in the last step of the previous section", chained_walks);
        result("chained_walks_seen", chained_walks > 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #5000000;
        $display("FAIL watchdog at cycle %0d", cycle);
        $display("INFO checked %0d, sent %0d, committed %0d, free %0d, prep %0d, burst %0d, walk %0d, credits %0d, authorized %0d, queue %0d, held %0d",
                 chunks_checked, tags_sent.size(), tags_committed.size(), tags_free.size(),
                 u_commit.prep_state, u_commit.burst_state, u_commit.walk_active, u_commit.credits,
                 u_commit.authorized, u_commit.queue_count, lane_held[0]);
        $display("INFO free %0d, beats %0d, fits %0d, pages %0d, closed %h, close pointers %h, prep pointer %0d, write pointer %0d, closes pending %0d", u_commit.free_beats, u_commit.prep_beats, u_commit.prep_fits, cfg_ring_pages, u_commit.entry_closed_bus, u_commit.close_ptr, u_commit.prep_ptr, u_commit.write_ptr, close_time[0].size());
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
