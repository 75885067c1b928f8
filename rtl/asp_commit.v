// Commit sequencer. A section is sized once all eight lanes have closed it,
// reserved in the ring when its beats fit the free space, and then drained four
// words a beat from the staging banks while the burst generator issues its AW
// bursts. B responses return in order, so they release each section's staging
// words, commit each chunk into the offset and length tables, and the tail
// walks the chain of freed chunks to give their space back.
module asp_commit #(
    parameter GROUP_SIZE = 8
) (
    input              clk,
    input              rst,
    input              tag_rst,
    input              scan_en,
    input              cfg_enable,
    input  [39:12]     cfg_ring_base,
    input  [15:0]      cfg_ring_pages,
    input              cfg_restart,
    input  [7:0]       adm_tag,
    output             adm_ok,
    input  [7:0]       adm_next_tag,
    output             adm_next_ok,
    input              adm_take,
    input              sect_valid,
    input              sect_wake,
    output             sect_ready,
    input  [7:0]       sect_tag,
    input  [3:0]       sect_attr,
    input  [7:0]       sect_first,
    input  [6:0]       sect_count_m1,
    input              sect_last,
    input  [7:0]       close_valid,
    input  [8*8-1:0]   close_count,
    output             release_valid,
    output [8*8-1:0]   release_count,
    output [3:0]       rd_valid,
    output [4*2-1:0]   rd_bank,
    output [4*8-1:0]   rd_row,
    output [15:0]      rd_hit,
    output             wd_valid,
    output [4*3-1:0]   wd_src,
    output [4*6-1:0]   wd_select,
    output [127:0]     wd_header,
    output             wd_push,
    input              wd_credit,
    output             aw_valid,
    input              aw_ready,
    output [39:0]      aw_addr,
    output [7:0]       aw_len,
    input              b_valid,
    input              b_error,
    input  [7:0]       rq_tag,
    output [1:0]       rq_state,
    output             rq_error,
    output             ring_stalled,
    input              tbl_rd_valid,
    input  [7:0]       tbl_rd_tag,
    output             tbl_rd_done,
    output [22:0]      tbl_offset,
    output [12:0]      tbl_length,
    input              free_valid,
    input  [7:0]       free_tag,
    output             st_drained,
    output [22:0]      st_head,
    output [22:0]      st_tail,
    output             ev_b_error,
    output [39:0]      ev_b_error_addr,
    output [7:0]       ev_b_error_tag,
    output             ev_free_drop,
    output [7:0]       ev_free_drop_tag
);

    localparam [1:0] TAG_IDLE      = 2'd0;
    localparam [1:0] TAG_INFLIGHT  = 2'd1;
    localparam [1:0] TAG_COMMITTED = 2'd2;
    localparam [1:0] TAG_FREED     = 2'd3;

    localparam [2:0] PREP_IDLE    = 3'd0;
    localparam [2:0] PREP_PAIRS   = 3'd1;
    localparam [2:0] PREP_HALVES  = 3'd2;
    localparam [2:0] PREP_TOTAL   = 3'd3;
    localparam [2:0] PREP_FIT     = 3'd4;
    localparam [2:0] PREP_RESERVE = 3'd5;
    localparam [2:0] PREP_HELD    = 3'd6;

    localparam [1:0] BURST_IDLE  = 2'd0;
    localparam [1:0] BURST_CALC  = 2'd1;
    localparam [1:0] BURST_ISSUE = 2'd2;

    localparam [1:0] KIND_LANE    = 2'd0;
    localparam [1:0] KIND_HEADER0 = 2'd1;
    localparam [1:0] KIND_HEADER1 = 2'd2;
    localparam [1:0] KIND_ZERO    = 2'd3;

    localparam [1:0] TAIL_IDLE    = 2'd0;
    localparam [1:0] TAIL_READ    = 2'd1;
    localparam [1:0] TAIL_ADVANCE = 2'd2;
    localparam [1:0] TAIL_WRAP    = 2'd3;

    localparam [4:0] GROUP_FIELD = GROUP_SIZE;

    genvar t;
    genvar e;
    genvar k;
    genvar s;

    // Minimum of a word count and 5, enough to place four slots of a beat
    function [2:0] span_of;
        input [7:0] words;
        begin
            span_of = (words > 8'd5) ? 3'd5 : words[2:0];
        end
    endfunction

    // Bit of a 256-entry vector picked by a tag given as two one-hot halves
    function pick_tag;
        input [255:0] bits;
        input [15:0]  high;
        input [15:0]  low;
        integer       group;
        begin
            pick_tag = 1'b0;
            for (group = 0; group < 16; group = group + 1) begin
                pick_tag = pick_tag | (high[group] & (|(low & bits[16 * group +: 16])));
            end
        end
    endfunction

    wire seq_clk;

    // State that the whole unit shares
    wire [2*256-1:0] tag_state_bus;
    wire [255:0]     tag_error_bus;
    reg  [8:0]       live_tags;

    reg  [3:0]       write_ptr;
    reg  [3:0]       prep_ptr;
    reg  [7:0]       release_select;
    reg  [8*3-1:0]   close_ptr;
    wire [8*64-1:0]  entry_counts_bus;
    wire [8*8-1:0]   entry_closed_bus;
    wire [8*8-1:0]   entry_tag_bus;
    wire [8*4-1:0]   entry_attr_bus;
    wire [8*8-1:0]   entry_first_bus;
    wire [8*7-1:0]   entry_count_m1_bus;
    wire [7:0]       entry_last_bus;
    wire [8*8-1:0]   entry_beats_bus;
    wire [8*23-1:0]  entry_offset_bus;

    reg  [2:0]       prep_state;
    reg  [63:0]      prep_counts;
    reg  [7:0]       prep_tag;
    reg  [3:0]       prep_attr;
    reg  [7:0]       prep_first;
    reg  [6:0]       prep_count_m1;
    reg              prep_last;
    reg  [4*9-1:0]   prep_pairs;
    reg  [9:0]       prep_half_low;
    reg  [9:0]       prep_half_high;
    reg  [7:0]       prep_beats;
    reg              prep_fits;
    wire [9:0]       prep_words;
    wire [7:0]       prep_total_beats;
    reg  [22:0]      free_beats;
    reg              stalled;
    wire             reserve;
    wire             walk_load;

    reg  [1:0]       burst_state;
    reg  [7:0]       burst_remaining;
    reg  [15:0]      head_page;
    reg  [6:0]       head_beat;
    reg  [15:0]      last_page;
    reg  [4:0]       burst_beats;
    reg              burst_last;
    reg              head_page_last;
    reg              aw_valid_q;
    reg  [39:0]      aw_addr_q;
    reg  [7:0]       aw_len_q;
    wire             aw_take;

    reg  [4:0]       burst_count;
    reg  [3:0]       burst_write_ptr;
    reg  [3:0]       burst_read_ptr;
    wire [16*24-1:0] burst_fifo_bus;

    reg  [3:0]       credits;
    reg  [5:0]       authorized;

    // Clock gate of the interior. Requests from the other units open it
    // straight from their flops, and the unit's own work is registered a cycle
    // ahead, because it is too deep for a gate enable. An idle unit keeps its
    // state when clocked, so the extra cycle of clock is harmless.
    reg  take_q;
    reg  [7:0] take_tag_q;
    reg  seq_awake;
    reg  tag_awake;
    wire seq_busy;
    wire seq_wake;
    wire seq_enable;
    wire tag_enable;

    assign seq_wake = cfg_restart
                    | take_q
                    | sect_wake
                    | (|close_valid)
                    | b_valid
                    | free_valid
                    | tbl_rd_valid
                    | wd_credit;

    always @(posedge clk) begin
        seq_awake <= rst | seq_wake | seq_busy;
    end

    assign seq_enable = rst | seq_wake | seq_awake;

    asp_clock_gate u_gate (
        .clk         (clk),
        .enable      (seq_enable),
        .test_enable (scan_en),
        .gated_clk   (seq_clk)
    );

    // The tag states take a copy of the root gate with its own awake flop
    // and reset copy, so that no gate drives more than about 1,500 flops.
    wire tag_clk;

    (* keep *)
    always @(posedge clk) begin
        tag_awake <= tag_rst | seq_wake | seq_busy;
    end

    assign tag_enable = tag_rst | seq_wake | tag_awake;

    asp_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_enable),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    // Tag states
    // The admission is registered before it reaches the 256 tag states, so the
    // tag lookup and the state decode sit in separate cycles. Ingress holds a
    // meshlet with the tag it just admitted for that one cycle. The admission
    // register is on the free clock, so that the admission stays off the gate.
    always @(posedge clk) begin
        if (rst) begin
            take_q     <= 1'b0;
            take_tag_q <= 8'd0;
        end else begin
            take_q     <= adm_take;
            take_tag_q <= adm_tag;
        end
    end

    wire [255:0] tag_idle;
    wire [255:0] tag_freed;
    wire [255:0] tag_free_taken;

    reg        commit_valid;
    reg  [7:0] commit_tag;
    reg        error_valid;
    reg  [7:0] error_tag;
    reg        reclaim_valid;
    reg  [7:0] reclaim_tag;

    // Tag lookups
    // Each looked-up tag is decoded into two one-hot halves, and the picked
    // bit is reduced by AND-OR trees, so that no tag bit drives more than 16
    // gates across the tag array. The keep attributes hold the decoded halves
    // apart in synthesis.
    (* keep *) wire [15:0] adm_high = 16'd1 << adm_tag[7:4];
    (* keep *) wire [15:0] adm_low = 16'd1 << adm_tag[3:0];
    (* keep *) wire [15:0] adm_next_high = 16'd1 << adm_next_tag[7:4];
    (* keep *) wire [15:0] adm_next_low = 16'd1 << adm_next_tag[3:0];
    (* keep *) wire [15:0] rq_high = 16'd1 << rq_tag[7:4];
    (* keep *) wire [15:0] rq_low = 16'd1 << rq_tag[3:0];
    (* keep *) wire [15:0] free_high = {16{free_valid}} & (16'd1 << free_tag[7:4]);
    (* keep *) wire [15:0] free_low = 16'd1 << free_tag[3:0];
    wire [255:0] tag_state_low;
    wire [255:0] tag_state_high;

    assign rq_state = {pick_tag(tag_state_high, rq_high, rq_low), pick_tag(tag_state_low, rq_high, rq_low)};
    assign rq_error = pick_tag(tag_error_bus, rq_high, rq_low);

    generate
        for (t = 0; t < 256; t = t + 1) begin : tag
            localparam [7:0] TAG = t;
            reg [1:0] state;
            reg       error;
            wire      free_hit = free_high[t / 16] & free_low[t % 16] & (state == TAG_COMMITTED);

            always @(posedge tag_clk) begin
                if (tag_rst) begin
                    state <= TAG_IDLE;
                    error <= 1'b0;
                end else begin
                    if (take_q && take_tag_q == TAG) begin
                        state <= TAG_INFLIGHT;
                    end else if (commit_valid && commit_tag == TAG) begin
                        state <= TAG_COMMITTED;
                    end else if (free_hit) begin
                        state <= TAG_FREED;
                    end else if (reclaim_valid && reclaim_tag == TAG) begin
                        state <= TAG_IDLE;
                    end

                    if (take_q && take_tag_q == TAG) begin
                        error <= 1'b0;
                    end else if (error_valid && error_tag == TAG) begin
                        error <= 1'b1;
                    end
                end
            end

            assign tag_state_bus[2 * t +: 2] = state;
            assign tag_state_low[t] = tag_state_bus[2 * t];
            assign tag_state_high[t] = tag_state_bus[2 * t + 1];
            assign tag_error_bus[t] = error;
            assign tag_idle[t] = (state == TAG_IDLE);
            assign tag_freed[t] = (state == TAG_FREED);
            assign tag_free_taken[t] = free_hit;
        end
    endgenerate

    // Admission lookups
    // Ingress asks for the tag in its output register and the tag in its head
    // register, and both answers are registered, so that the 256-entry lookup
    // has a cycle of its own. A tag taken in the cycle of the lookup reads as
    // busy, because its state turns INFLIGHT only at the end of that cycle.
    // Every tag is IDLE in reset, which is the answer that reset gives.
    reg adm_idle_q;
    reg adm_next_idle_q;

    always @(posedge clk) begin
        if (rst) begin
            adm_idle_q      <= 1'b1;
            adm_next_idle_q <= 1'b1;
        end else begin
            adm_idle_q      <= pick_tag(tag_idle, adm_high, adm_low) & ~(take_q & (take_tag_q == adm_tag));
            adm_next_idle_q <= pick_tag(tag_idle, adm_next_high, adm_next_low) & ~(take_q & (take_tag_q == adm_next_tag));
        end
    end

    // The answers and sect_ready carry no reset term, so that this unit's reset
    // copy stays out of the ingress gate enable. Every copy switches in the
    // same cycle, and the ingress copy already drops whatever is taken then.
    assign adm_ok      = cfg_enable & adm_idle_q;
    assign adm_next_ok = cfg_enable & adm_next_idle_q;

    always @(posedge seq_clk) begin
        if (rst) begin
            live_tags <= 9'd0;
        end else begin
            live_tags <= live_tags + {8'd0, take_q} - {8'd0, reclaim_valid};
        end
    end

    // Dropped frees
    // A free is dropped when no tag takes it. The check is split over two
    // cycles: the first registers whether a tag of each group of 16 took the
    // free, the second ORs the groups. The check runs on the free clock, so
    // that it needs no term in the gate enable.
    reg        free_check_valid;
    reg [7:0]  free_check_tag;
    reg [15:0] free_check_taken;
    reg        free_drop_q;
    reg [7:0]  free_drop_tag_q;
    integer    free_group;

    always @(posedge clk) begin
        if (rst) begin
            free_check_valid <= 1'b0;
            free_drop_q      <= 1'b0;
            free_drop_tag_q  <= 8'd0;
        end else begin
            free_check_valid <= free_valid;
            free_drop_q      <= free_check_valid & ~(|free_check_taken);
            if (free_check_valid & ~(|free_check_taken)) begin
                free_drop_tag_q <= free_check_tag;
            end
        end
    end

    always @(posedge clk) begin
        for (free_group = 0; free_group < 16; free_group = free_group + 1) begin
            free_check_taken[free_group] <= |tag_free_taken[16 * free_group +: 16];
        end
        if (free_valid) begin
            free_check_tag <= free_tag;
        end
    end

    assign ev_free_drop     = free_drop_q;
    assign ev_free_drop_tag = free_drop_tag_q;

    // Section queue

    wire [2:0] write_index   = write_ptr[2:0];
    wire [2:0] prep_index    = prep_ptr[2:0];
    reg  [3:0] queue_count;
    wire       sect_take;
    wire       release_take;

    assign sect_ready = ~queue_count[3];
    assign sect_take  = sect_valid & sect_ready;

    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            localparam [2:0] INDEX = e;
            reg [63:0] counts;
            reg [7:0]  closed;
            reg [7:0]  tag_q;
            reg [3:0]  attr_q;
            reg [7:0]  first_q;
            reg [6:0]  count_m1_q;
            reg        last_q;
            reg [7:0]  beats_q;
            reg [22:0] offset_q;

            for (k = 0; k < 8; k = k + 1) begin : lane
                wire close_hit = close_valid[k] & (close_ptr[3 * k +: 3] == INDEX);

                always @(posedge seq_clk) begin
                    if (rst) begin
                        closed[k] <= 1'b0;
                    end else if (close_hit) begin
                        closed[k] <= 1'b1;
                    end else if (sect_take && write_index == INDEX) begin
                        closed[k] <= 1'b0;
                    end
                end

                always @(posedge seq_clk) begin
                    if (close_hit) begin
                        counts[8 * k +: 8] <= close_count[8 * k +: 8];
                    end
                end
            end

            // Descriptor fields are qualified by the queue pointers, and each
            // group loads on its own gated clock instead of through hold muxes.
            // These gates and the others below take the free clock with the
            // sequencer enable, so that no flop sits behind two gates.
            wire descriptor_clk;
            wire reserve_clk;

            asp_clock_gate u_descriptor_gate (
                .clk         (clk),
                .enable      (seq_enable & sect_take & (write_index == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (descriptor_clk)
            );

            asp_clock_gate u_reserve_gate (
                .clk         (clk),
                .enable      (seq_enable & reserve & (prep_index == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (reserve_clk)
            );

            always @(posedge descriptor_clk) begin
                tag_q      <= sect_tag;
                attr_q     <= sect_attr;
                first_q    <= sect_first;
                count_m1_q <= sect_count_m1;
                last_q     <= sect_last;
            end

            always @(posedge reserve_clk) begin
                beats_q  <= prep_beats;
                offset_q <= {head_page, head_beat};
            end

            assign entry_counts_bus[64 * e +: 64]  = counts;
            assign entry_closed_bus[8 * e +: 8]    = closed;
            assign entry_tag_bus[8 * e +: 8]       = tag_q;
            assign entry_attr_bus[4 * e +: 4]      = attr_q;
            assign entry_first_bus[8 * e +: 8]     = first_q;
            assign entry_count_m1_bus[7 * e +: 7]  = count_m1_q;
            assign entry_last_bus[e]               = last_q;
            assign entry_beats_bus[8 * e +: 8]     = beats_q;
            assign entry_offset_bus[23 * e +: 23]  = offset_q;
        end
    endgenerate

    // Each lane closes its sections in order, so a pointer per lane finds the entry
    generate
        for (k = 0; k < 8; k = k + 1) begin : close_order
            always @(posedge seq_clk) begin
                if (rst) begin
                    close_ptr[3 * k +: 3] <= 3'd0;
                end else if (close_valid[k]) begin
                    close_ptr[3 * k +: 3] <= close_ptr[3 * k +: 3] + 3'd1;
                end
            end
        end
    endgenerate

    always @(posedge seq_clk) begin
        if (rst) begin
            write_ptr      <= 4'd0;
            prep_ptr       <= 4'd0;
            release_select <= 8'd1;
            queue_count    <= 4'd0;
        end else begin
            queue_count <= queue_count + {3'd0, sect_take} - {3'd0, release_take};
            if (sect_take) begin
                write_ptr <= write_ptr + 4'd1;
            end
            if (walk_load) begin
                prep_ptr <= prep_ptr + 4'd1;
            end
            if (release_take) begin
                release_select <= {release_select[6:0], release_select[7]};
            end
        end
    end

    // Section sizing and ring space

    wire prep_ready = (prep_ptr != write_ptr) & (entry_closed_bus[8 * prep_index +: 8] == 8'hff);
    wire space_ok   = (free_beats[22:8] != 15'd0) | (free_beats[7:0] >= prep_beats);
    reg  [12:0] reclaim_length;
    wire [22:0] reclaim_beats = reclaim_valid ? {10'd0, reclaim_length} : 23'd0;
    wire [22:0] reserve_beats = reserve ? {15'd0, prep_beats} : 23'd0;

    assign reserve = (prep_state == PREP_RESERVE) & prep_fits & (burst_state == BURST_IDLE);

    always @(posedge seq_clk) begin
        if (rst) begin
            prep_state <= PREP_IDLE;
            prep_fits  <= 1'b0;
            stalled    <= 1'b0;
        end else begin
            case (prep_state)
                PREP_IDLE: begin
                    if (prep_ready) begin
                        prep_state <= PREP_PAIRS;
                    end
                end
                PREP_PAIRS: begin
                    prep_state <= PREP_HALVES;
                end
                PREP_HALVES: begin
                    prep_state <= PREP_TOTAL;
                end
                PREP_TOTAL: begin
                    prep_state <= PREP_FIT;
                end
                PREP_FIT: begin
                    prep_state <= PREP_RESERVE;
                end
                PREP_RESERVE: begin
                    if (reserve) begin
                        prep_state <= PREP_HELD;
                    end
                end
                PREP_HELD: begin
                    if (walk_load) begin
                        prep_state <= PREP_IDLE;
                    end
                end
                default: begin
                    prep_state <= PREP_IDLE;
                end
            endcase

            prep_fits <= space_ok;
            stalled   <= (prep_state == PREP_RESERVE) & ~prep_fits;
        end
    end

    // Word counts are summed over three cycles, then rounded up to beats
    wire prep_clk;

    asp_clock_gate u_prep_gate (
        .clk         (clk),
        .enable      (seq_enable & (prep_state == PREP_IDLE) & prep_ready),
        .test_enable (scan_en),
        .gated_clk   (prep_clk)
    );

    always @(posedge prep_clk) begin
        prep_counts   <= entry_counts_bus[64 * prep_index +: 64];
        prep_tag      <= entry_tag_bus[8 * prep_index +: 8];
        prep_attr     <= entry_attr_bus[4 * prep_index +: 4];
        prep_first    <= entry_first_bus[8 * prep_index +: 8];
        prep_count_m1 <= entry_count_m1_bus[7 * prep_index +: 7];
        prep_last     <= entry_last_bus[prep_index];
    end

    always @(posedge seq_clk) begin
        prep_pairs[0 +: 9]  <= {1'b0, prep_counts[7:0]}   + {1'b0, prep_counts[15:8]};
        prep_pairs[9 +: 9]  <= {1'b0, prep_counts[23:16]} + {1'b0, prep_counts[31:24]};
        prep_pairs[18 +: 9] <= {1'b0, prep_counts[39:32]} + {1'b0, prep_counts[47:40]};
        prep_pairs[27 +: 9] <= {1'b0, prep_counts[55:48]} + {1'b0, prep_counts[63:56]};
        prep_half_low  <= {1'b0, prep_pairs[0 +: 9]}  + {1'b0, prep_pairs[9 +: 9]};
        prep_half_high <= {1'b0, prep_pairs[18 +: 9]} + {1'b0, prep_pairs[27 +: 9]};
        if (prep_state == PREP_TOTAL) begin
            prep_beats <= prep_total_beats;
        end
    end

    // Two header words, then round up to whole beats
    assign prep_words = prep_half_low + prep_half_high + 10'd5;
    assign prep_total_beats = prep_words[9:2];

    always @(posedge seq_clk) begin
        if (rst) begin
            free_beats <= 23'd0;
        end else if (cfg_restart) begin
            free_beats <= {cfg_ring_pages, 7'd0};
        end else begin
            free_beats <= free_beats - reserve_beats + reclaim_beats;
        end
    end

    assign ring_stalled = stalled;

    // Burst generator

    wire [7:0] page_room = 8'd128 - {1'b0, head_beat};
    wire [7:0] burst_limit = (page_room < 8'd16) ? page_room : 8'd16;
    wire [7:0] burst_size = (burst_remaining < burst_limit) ? burst_remaining : burst_limit;
    wire [7:0] head_beat_next = {1'b0, head_beat} + {3'd0, burst_beats};
    wire       burst_room = ~burst_count[4] & (authorized <= 6'd16);

    assign aw_take = aw_valid_q & aw_ready;

    always @(posedge seq_clk) begin
        if (rst) begin
            burst_state     <= BURST_IDLE;
            burst_remaining <= 8'd0;
            head_page       <= 16'd0;
            head_beat       <= 7'd0;
            last_page       <= 16'd0;
            aw_valid_q      <= 1'b0;
        end else begin
            if (cfg_restart) begin
                head_page <= 16'd0;
                head_beat <= 7'd0;
                last_page <= cfg_ring_pages - 16'd1;
            end

            case (burst_state)
                BURST_IDLE: begin
                    if (reserve) begin
                        burst_remaining <= prep_beats;
                        burst_state     <= BURST_CALC;
                    end
                end
                BURST_CALC: begin
                    if (burst_room) begin
                        aw_valid_q  <= 1'b1;
                        burst_state <= BURST_ISSUE;
                    end
                end
                BURST_ISSUE: begin
                    if (aw_ready) begin
                        aw_valid_q      <= 1'b0;
                        burst_remaining <= burst_remaining - {3'd0, burst_beats};
                        head_beat       <= head_beat_next[6:0];
                        if (head_beat_next[7]) begin
                            head_page <= head_page_last ? 16'd0 : head_page + 16'd1;
                        end
                        burst_state <= burst_last ? BURST_IDLE : BURST_CALC;
                    end
                end
                default: begin
                    burst_state <= BURST_IDLE;
                end
            endcase
        end
    end

    // Burst fields are registered in the cycle before the AW is presented
    always @(posedge seq_clk) begin
        if (burst_state == BURST_CALC) begin
            burst_beats    <= burst_size[4:0];
            burst_last     <= (burst_remaining == burst_size);
            head_page_last <= (head_page == last_page);
            aw_len_q       <= burst_size - 8'd1;
            aw_addr_q      <= {cfg_ring_base + {12'd0, head_page}, head_beat, 5'd0};
        end
    end

    assign aw_valid = aw_valid_q;
    assign aw_addr  = aw_addr_q;
    assign aw_len   = aw_len_q;
    assign st_head  = {head_page, head_beat};

    // Outstanding bursts, in the order their B responses return
    always @(posedge seq_clk) begin
        if (rst) begin
            burst_count     <= 5'd0;
            burst_write_ptr <= 4'd0;
            burst_read_ptr  <= 4'd0;
        end else begin
            burst_count <= burst_count + {4'd0, aw_take} - {4'd0, b_valid};
            if (aw_take) begin
                burst_write_ptr <= burst_write_ptr + 4'd1;
            end
            if (b_valid) begin
                burst_read_ptr <= burst_read_ptr + 4'd1;
            end
        end
    end

    generate
        for (e = 0; e < 16; e = e + 1) begin : burst_entry
            localparam [3:0] INDEX = e;
            wire       entry_clk;
            reg [23:0] data;

            asp_clock_gate u_gate (
                .clk         (clk),
                .enable      (seq_enable & aw_take & (burst_write_ptr == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= {burst_last, head_page, head_beat};
            end

            assign burst_fifo_bus[24 * e +: 24] = data;
        end
    endgenerate

    // Drain walker: one beat of four word slots a cycle. Virtual lane 0 is the
    // header, 1..8 are the pack lanes and 9 is the pad after lane 7.

    reg              walk_active;
    reg  [3:0]       walk_lane;
    reg  [7:0]       walk_remaining;
    reg  [8:0]       walk_pointer;
    reg  [63:0]      walk_counts;
    reg  [39:0]      walk_header1;
    reg  [8*9-1:0]   drain_base;
    reg  [8*3-1:0]   ahead_span;
    reg  [8*8-1:0]   ahead_count;
    reg  [8*9-1:0]   ahead_base;

    reg              beat1_valid;
    reg  [4*2-1:0]   beat1_kind;
    reg  [4*3-1:0]   beat1_lane;
    reg  [4*9-1:0]   beat1_base;
    reg  [4*2-1:0]   beat1_used;
    wire             beat1_move;
    wire             beat1_take;

    wire             walk_step;
    wire [4:0]       bound1;
    wire [4:0]       bound2;
    wire [4:0]       bound3;
    wire [4:0]       bound4;
    wire [4:1]       fits;
    wire [4:0]       advance_is;
    wire [5*4-1:0]   advance_lane;
    wire [4:0]       advance_end;
    wire [5*8-1:0]   advance_remaining;
    wire [5*9-1:0]   advance_pointer;
    reg  [3:0]       next_lane;
    reg  [7:0]       next_remaining;
    reg  [8:0]       next_pointer;
    reg              section_end;
    reg  [8*3-1:0]   shifted_span;
    reg  [8*8-1:0]   shifted_count;
    reg  [8*9-1:0]   shifted_base;
    wire [8*9-1:0]   load_base;
    wire [4*2-1:0]   slot_kind;
    wire [4*3-1:0]   slot_lane;
    wire [4*9-1:0]   slot_base;
    wire [4*2-1:0]   slot_used;
    integer          outcome;
    integer          position;

    // Entry j of the ahead registers holds virtual lane walk_lane + 1 + j.
    // They shift down as the walker advances, so that no lookup by walk_lane
    // sits on the step path. Entries past lane 7 are pad, with span 5.
    wire [4:0] span_next1 = {2'd0, ahead_span[2:0]};
    wire [4:0] span_next2 = span_next1 + {2'd0, ahead_span[5:3]};
    wire [4:0] span_next3 = span_next2 + {2'd0, ahead_span[8:6]};

    assign bound1 = {2'd0, span_of(walk_remaining)};
    assign bound2 = bound1 + span_next1;
    assign bound3 = bound1 + span_next2;
    assign bound4 = bound1 + span_next3;

    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            localparam [4:0] SLOT = s;
            wire [1:0] step = {1'b0, (SLOT >= bound1)} + {1'b0, (SLOT >= bound2)} + {1'b0, (SLOT >= bound3)};
            wire [1:0] start = (step == 2'd0) ? 2'd0 :
                               (step == 2'd1) ? bound1[1:0] :
                               (step == 2'd2) ? bound2[1:0] : bound3[1:0];
            wire [1:0] used = SLOT[1:0] - start;
            wire [1:0] ahead = step - 2'd1;
            wire [3:0] virtual_lane = walk_lane + {2'd0, step};
            wire [2:0] lane = virtual_lane[2:0] - 3'd1;

            assign slot_kind[2 * s +: 2] = (virtual_lane == 4'd0) ? (used[0] ? KIND_HEADER1 : KIND_HEADER0) :
                                           (virtual_lane >= 4'd9) ? KIND_ZERO : KIND_LANE;
            assign slot_lane[3 * s +: 3] = lane;
            assign slot_base[9 * s +: 9] = (step == 2'd0) ? walk_pointer : ahead_base[9 * ahead +: 9];
            assign slot_used[2 * s +: 2] = used;
        end
    endgenerate

    // Lanes that end in this beat. The bounds only grow, so these form a
    // thermometer, and every outcome of the step is formed beside it.
    assign fits = {(bound4 <= 5'd4), (bound3 <= 5'd4), (bound2 <= 5'd4), (bound1 <= 5'd4)};
    assign advance_is = {fits[4], fits[3] & ~fits[4], fits[2] & ~fits[3], fits[1] & ~fits[2], ~fits[1]};

    // Outcome of each advance
    wire [4*3-1:0] bound_low = {bound4[2:0], bound3[2:0], bound2[2:0], bound1[2:0]};

    assign advance_remaining[7:0] = walk_remaining - 8'd4;
    assign advance_pointer[8:0]   = walk_pointer + 9'd4;

    generate
        for (s = 1; s < 5; s = s + 1) begin : outcome_lane
            wire [2:0] used = 3'd4 - bound_low[3 * (s - 1) +: 3];

            assign advance_remaining[8 * s +: 8] = ahead_count[8 * (s - 1) +: 8] - {5'd0, used};
            assign advance_pointer[9 * s +: 9]   = ahead_base[9 * (s - 1) +: 9] + {6'd0, used};
        end

        for (s = 0; s < 5; s = s + 1) begin : outcome_end
            localparam [3:0] ADVANCE = s;
            wire [3:0] lane = walk_lane + ADVANCE;

            assign advance_lane[4 * s +: 4] = lane;
            assign advance_end[s] = (lane >= 4'd9);
        end
    endgenerate

    always @* begin
        next_lane      = 4'd0;
        next_remaining = 8'd0;
        next_pointer   = 9'd0;
        section_end    = 1'b0;
        for (outcome = 0; outcome < 5; outcome = outcome + 1) begin
            next_lane      = next_lane | ({4{advance_is[outcome]}} & advance_lane[4 * outcome +: 4]);
            next_remaining = next_remaining | ({8{advance_is[outcome]}} & advance_remaining[8 * outcome +: 8]);
            next_pointer   = next_pointer | ({9{advance_is[outcome]}} & advance_pointer[9 * outcome +: 9]);
            section_end    = section_end | (advance_is[outcome] & advance_end[outcome]);
        end
    end

    // Ahead registers after the step
    wire [12*3-1:0] padded_span  = {12'o5555, ahead_span};
    wire [12*8-1:0] padded_count = {32'd0, ahead_count};
    wire [12*9-1:0] padded_base  = {36'd0, ahead_base};

    always @* begin
        shifted_span  = 24'd0;
        shifted_count = 64'd0;
        shifted_base  = 72'd0;
        for (outcome = 0; outcome < 5; outcome = outcome + 1) begin
            for (position = 0; position < 8; position = position + 1) begin
                shifted_span[3 * position +: 3]  = shifted_span[3 * position +: 3]
                                              | ({3{advance_is[outcome]}} & padded_span[3 * (position + outcome) +: 3]);
                shifted_count[8 * position +: 8] = shifted_count[8 * position +: 8]
                                              | ({8{advance_is[outcome]}} & padded_count[8 * (position + outcome) +: 8]);
                shifted_base[9 * position +: 9]  = shifted_base[9 * position +: 9]
                                              | ({9{advance_is[outcome]}} & padded_base[9 * (position + outcome) +: 9]);
            end
        end
    end

    assign beat1_move = ~beat1_valid | beat1_take;
    assign walk_step  = walk_active & beat1_move;
    assign walk_load  = (prep_state == PREP_HELD) & (~walk_active | (walk_step & section_end));

    always @(posedge seq_clk) begin
        if (rst) begin
            walk_active <= 1'b0;
        end else if (walk_load) begin
            walk_active <= 1'b1;
        end else if (walk_step & section_end) begin
            walk_active <= 1'b0;
        end
    end

    always @(posedge seq_clk) begin
        if (walk_load) begin
            walk_lane      <= 4'd0;
            walk_remaining <= 8'd2;
            walk_pointer   <= 9'd0;
        end else if (walk_step) begin
            walk_lane      <= next_lane;
            walk_remaining <= next_remaining;
            walk_pointer   <= next_pointer;
        end
    end

    // Lane spans, formed while the counts wait for the walk
    wire [8*3-1:0] prep_spans;

    generate
        for (k = 0; k < 8; k = k + 1) begin : span
            assign prep_spans[3 * k +: 3] = span_of(prep_counts[8 * k +: 8]);
        end
    endgenerate

    // The walk load is too deep for a gate enable, so these registers load
    // through multiplexers.
    always @(posedge seq_clk) begin
        if (walk_load) begin
            walk_counts  <= prep_counts;
            walk_header1 <= {prep_tag, 3'd0, GROUP_FIELD, 3'd0, prep_last, prep_attr, prep_first, 1'b0, prep_count_m1};
        end
    end

    always @(posedge seq_clk) begin
        if (walk_load) begin
            ahead_span  <= prep_spans;
            ahead_count <= prep_counts;
            ahead_base  <= load_base;
        end else if (walk_step) begin
            ahead_span  <= shifted_span;
            ahead_count <= shifted_count;
            ahead_base  <= shifted_base;
        end
    end

    // A lane's drain pointer moves on by its count once the walker leaves it.
    // A walk that loads in the last step of the previous section takes every
    // lane from walk_lane on as already moved, because that step finishes them.
    generate
        for (k = 0; k < 8; k = k + 1) begin : drain_lane
            localparam [3:0] VIRTUAL = k + 1;
            wire [3:0] offset = VIRTUAL - walk_lane;
            wire       behind = (walk_lane <= VIRTUAL);
            wire       passed = ((offset == 4'd0) & fits[1]) | ((offset == 4'd1) & fits[2])
                              | ((offset == 4'd2) & fits[3]) | ((offset == 4'd3) & fits[4]);
            wire       finish = walk_step & behind & passed;
            wire [8:0] moved = drain_base[9 * k +: 9] + {1'b0, walk_counts[8 * k +: 8]};

            assign load_base[9 * k +: 9] = (walk_active & behind) ? moved : drain_base[9 * k +: 9];

            always @(posedge seq_clk) begin
                if (rst) begin
                    drain_base[9 * k +: 9] <= 9'd0;
                end else if (finish) begin
                    drain_base[9 * k +: 9] <= moved;
                end
            end
        end
    endgenerate

    always @(posedge seq_clk) begin
        if (rst) begin
            beat1_valid <= 1'b0;
        end else if (beat1_move) begin
            beat1_valid <= walk_step;
        end
    end

    always @(posedge seq_clk) begin
        if (walk_step) begin
            beat1_kind <= slot_kind;
            beat1_lane <= slot_lane;
            beat1_base <= slot_base;
            beat1_used <= slot_used;
        end
    end

    // Staging address of each slot, and which slots share a quad

    reg              beat2_valid;
    reg  [4*2-1:0]   beat2_kind;
    reg  [4*2-1:0]   beat2_quad;
    reg  [4*2-1:0]   beat2_bank;
    reg  [4*8-1:0]   beat2_row;
    reg  [5:0]       beat2_clash;
    wire             beat2_move;
    wire [4*2-1:0]   place_quad;
    wire [4*2-1:0]   place_bank;
    wire [4*8-1:0]   place_row;
    wire [3:0]       place_lane;
    wire [5:0]       place_clash;

    generate
        for (s = 0; s < 4; s = s + 1) begin : place
            wire [8:0] word = beat1_base[9 * s +: 9] + {7'd0, beat1_used[2 * s +: 2]};

            asp_word_place u_place (
                .lane (beat1_lane[3 * s +: 3]),
                .word (word),
                .quad (place_quad[2 * s +: 2]),
                .bank (place_bank[2 * s +: 2]),
                .row  (place_row[8 * s +: 8])
            );

            assign place_lane[s] = (beat1_kind[2 * s +: 2] == KIND_LANE);
        end
    endgenerate

    // Clash bits, in the order (1,0) (2,0) (2,1) (3,0) (3,1) (3,2)
    assign place_clash[0] = place_lane[1] & place_lane[0] & (place_quad[3:2] == place_quad[1:0]);
    assign place_clash[1] = place_lane[2] & place_lane[0] & (place_quad[5:4] == place_quad[1:0]);
    assign place_clash[2] = place_lane[2] & place_lane[1] & (place_quad[5:4] == place_quad[3:2]);
    assign place_clash[3] = place_lane[3] & place_lane[0] & (place_quad[7:6] == place_quad[1:0]);
    assign place_clash[4] = place_lane[3] & place_lane[1] & (place_quad[7:6] == place_quad[3:2]);
    assign place_clash[5] = place_lane[3] & place_lane[2] & (place_quad[7:6] == place_quad[5:4]);

    assign beat1_take = beat1_valid & beat2_move;

    always @(posedge seq_clk) begin
        if (rst) begin
            beat2_valid <= 1'b0;
        end else if (beat2_move) begin
            beat2_valid <= beat1_valid;
        end
    end

    always @(posedge seq_clk) begin
        if (beat1_take) begin
            beat2_kind  <= beat1_kind;
            beat2_quad  <= place_quad;
            beat2_bank  <= place_bank;
            beat2_row   <= place_row;
            beat2_clash <= place_clash;
        end
    end

    // Read issue. Every quad serves its first pending slot each cycle, so a
    // beat takes as many cycles as its most used quad. The W FIFO slot and the
    // burst's AW are both claimed in the beat's first cycle.

    reg  [3:0]       pending;
    reg              started;
    wire             issue;
    wire             spend;
    wire [3:0]       pick;
    wire [3:0]       left;
    wire             beat_done;
    wire             pick_header;
    reg  [4*3-1:0]   pick_src;

    assign issue = beat2_valid & (started | ((credits != 4'd0) & (authorized != 6'd0)));
    assign spend = issue & ~started;

    assign pick[0] = issue & pending[0];
    assign pick[1] = issue & pending[1] & ~(pending[0] & beat2_clash[0]);
    assign pick[2] = issue & pending[2] & ~(pending[0] & beat2_clash[1]) & ~(pending[1] & beat2_clash[2]);
    assign pick[3] = issue & pending[3] & ~(pending[0] & beat2_clash[3]) & ~(pending[1] & beat2_clash[4])
                                        & ~(pending[2] & beat2_clash[5]);
    assign left = pending & ~pick;
    assign beat_done = issue & (left == 4'd0);
    assign beat2_move = ~beat2_valid | beat_done;
    assign pick_header = pick[0] & (beat2_kind[1:0] == KIND_HEADER0);

    integer slot_index;

    always @* begin
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            if (!pick[slot_index]) begin
                pick_src[3 * slot_index +: 3] = 3'd7;
            end else begin
                case (beat2_kind[2 * slot_index +: 2])
                    KIND_LANE:    pick_src[3 * slot_index +: 3] = {1'b0, beat2_quad[2 * slot_index +: 2]};
                    KIND_HEADER0: pick_src[3 * slot_index +: 3] = 3'd4;
                    KIND_HEADER1: pick_src[3 * slot_index +: 3] = 3'd5;
                    default:      pick_src[3 * slot_index +: 3] = 3'd6;
                endcase
            end
        end
    end

    always @(posedge seq_clk) begin
        if (rst) begin
            pending <= 4'hf;
            started <= 1'b0;
        end else if (beat2_move) begin
            pending <= 4'hf;
            started <= 1'b0;
        end else if (issue) begin
            pending <= left;
            started <= 1'b1;
        end
    end

    always @(posedge seq_clk) begin
        if (rst) begin
            credits    <= 4'd8;
            authorized <= 6'd0;
        end else begin
            credits    <= credits - {3'd0, spend} + {3'd0, wd_credit};
            authorized <= authorized - {5'd0, spend} + (aw_take ? {1'b0, burst_beats} : 6'd0);
        end
    end

    // Read request registers, edge 0 of the drain pipeline. The bank of each
    // read is also registered one-hot, so that the staging store can block a
    // picked write without a decode of its own.
    reg  [3:0]     rd_valid_q;
    reg  [4*2-1:0] rd_bank_q;
    reg  [4*8-1:0] rd_row_q;
    reg  [15:0]    rd_hit_q;
    integer        hit_quad;
    reg  [3:0]     quad_read;
    reg  [4*2-1:0] quad_bank;
    reg  [4*8-1:0] quad_row;
    integer        quad_index;
    integer        pick_index;

    always @* begin
        quad_read = 4'd0;
        quad_bank = 8'd0;
        quad_row  = 32'd0;
        for (quad_index = 0; quad_index < 4; quad_index = quad_index + 1) begin
            for (pick_index = 0; pick_index < 4; pick_index = pick_index + 1) begin
                if (pick[pick_index] && beat2_kind[2 * pick_index +: 2] == KIND_LANE
                        && beat2_quad[2 * pick_index +: 2] == quad_index[1:0]) begin
                    quad_read[quad_index] = 1'b1;
                    quad_bank[2 * quad_index +: 2] = quad_bank[2 * quad_index +: 2] | beat2_bank[2 * pick_index +: 2];
                    quad_row[8 * quad_index +: 8] = quad_row[8 * quad_index +: 8] | beat2_row[8 * pick_index +: 8];
                end
            end
        end
    end

    always @(posedge seq_clk) begin
        if (rst) begin
            rd_valid_q <= 4'd0;
            rd_bank_q  <= 8'd0;
            rd_row_q   <= 32'd0;
            rd_hit_q   <= 16'd0;
        end else begin
            rd_valid_q <= quad_read;
            rd_bank_q  <= quad_bank;
            rd_row_q   <= quad_row;
            for (hit_quad = 0; hit_quad < 4; hit_quad = hit_quad + 1) begin
                rd_hit_q[4 * hit_quad +: 4] <= {4{quad_read[hit_quad]}} & (4'd1 << quad_bank[2 * hit_quad +: 2]);
            end
        end
    end

    assign rd_valid = rd_valid_q;
    assign rd_bank  = rd_bank_q;
    assign rd_row   = rd_row_q;
    assign rd_hit   = rd_hit_q;

    // Write-data controls follow the read by three cycles, so they meet the
    // quad registers in the cycle the AXI write-data register samples them.
    reg [4*15-1:0] delay;
    reg [127:0]    header_pending;
    reg [127:0]    header_q;

    always @(posedge seq_clk) begin
        if (rst) begin
            delay <= 60'd0;
        end else begin
            delay <= {delay[3*15-1:0], pick_header, beat_done, pick_src, issue};
        end
    end

    // A section has at least three beats, so the next header is issued no
    // earlier than the cycle this one is copied into the output register.
    wire header_pending_clk;
    wire header_clk;

    asp_clock_gate u_header_pending_gate (
        .clk         (clk),
        .enable      (seq_enable & pick_header),
        .test_enable (scan_en),
        .gated_clk   (header_pending_clk)
    );

    asp_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (seq_enable & delay[2 * 15 + 14]),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_pending_clk) begin
        header_pending <= {24'd0, walk_header1, walk_counts};
    end

    always @(posedge header_clk) begin
        header_q <= header_pending;
    end

    // Each word slot's source is also decoded a cycle early into a one-hot
    // select, so that the 64-bit multiplexers of the write-data register
    // start at flops.
    reg     [4*6-1:0] wd_select_q;
    integer           select_slot;
    integer           select_source;

    always @(posedge seq_clk) begin
        for (select_slot = 0; select_slot < 4; select_slot = select_slot + 1) begin
            for (select_source = 0; select_source < 6; select_source = select_source + 1) begin
                wd_select_q[6 * select_slot + select_source] <= delay[2 * 15 + 1 + 3 * select_slot +: 3] == select_source[2:0];
            end
        end
    end

    assign wd_valid  = delay[3 * 15];
    assign wd_src    = delay[3 * 15 + 1 +: 12];
    assign wd_select = wd_select_q;
    assign wd_push   = delay[3 * 15 + 13];
    assign wd_header = header_q;

    // B responses: release staging words per section, commit per chunk

    wire [23:0] burst_head    = burst_fifo_bus[24 * burst_read_ptr +: 24];
    wire        burst_ends    = burst_head[23];
    reg         release_q;
    reg  [63:0] release_count_q;
    reg         chunk_open;
    reg  [22:0] chunk_offset;
    reg  [12:0] chunk_length;
    reg  [22:0] commit_offset;
    reg  [12:0] commit_length;
    reg  [22:0] error_offset;

    // The entry that the next B response releases, selected by a one-hot
    // pointer, because the select fans out to about a hundred bits.
    reg  [63:0] release_counts;
    reg  [7:0]  release_tag;
    reg  [7:0]  release_beats;
    reg  [22:0] release_offset;
    reg         release_last;
    integer     release_entry;

    always @* begin
        release_counts = 64'd0;
        release_tag    = 8'd0;
        release_beats  = 8'd0;
        release_offset = 23'd0;
        release_last   = 1'b0;
        for (release_entry = 0; release_entry < 8; release_entry = release_entry + 1) begin
            if (release_select[release_entry]) begin
                release_counts = release_counts | entry_counts_bus[64 * release_entry +: 64];
                release_tag    = release_tag | entry_tag_bus[8 * release_entry +: 8];
                release_beats  = release_beats | entry_beats_bus[8 * release_entry +: 8];
                release_offset = release_offset | entry_offset_bus[23 * release_entry +: 23];
                release_last   = release_last | entry_last_bus[release_entry];
            end
        end
    end

    wire [12:0] chunk_sum = (chunk_open ? chunk_length : 13'd0) + {5'd0, release_beats};

    assign release_take = b_valid & burst_ends;

    always @(posedge seq_clk) begin
        if (rst) begin
            release_q    <= 1'b0;
            chunk_open   <= 1'b0;
            commit_valid <= 1'b0;
            error_valid  <= 1'b0;
        end else begin
            release_q    <= release_take;
            commit_valid <= release_take & release_last;
            error_valid  <= b_valid & b_error;
            if (release_take) begin
                chunk_open <= ~release_last;
            end
        end
    end

    always @(posedge seq_clk) begin
        if (release_take) begin
            release_count_q <= release_counts;
            chunk_length    <= chunk_sum;
            commit_tag      <= release_tag;
            commit_length   <= chunk_sum;
            commit_offset   <= chunk_open ? chunk_offset : release_offset;
            if (!chunk_open) begin
                chunk_offset <= release_offset;
            end
        end
        if (b_valid && b_error) begin
            error_tag    <= release_tag;
            error_offset <= burst_head[22:0];
        end
    end

    assign release_valid = release_q;
    assign release_count = release_count_q;

    // Error event, with the burst address rebuilt from its page and beat
    reg        error_event;
    reg [39:0] error_address;
    reg [7:0]  error_event_tag;

    always @(posedge seq_clk) begin
        if (rst) begin
            error_event <= 1'b0;
        end else begin
            error_event <= error_valid;
        end
    end

    always @(posedge seq_clk) begin
        if (error_valid) begin
            error_address   <= {cfg_ring_base + {12'd0, error_offset[22:7]}, error_offset[6:0], 5'd0};
            error_event_tag <= error_tag;
        end
    end

    assign ev_b_error      = error_event;
    assign ev_b_error_addr = error_address;
    assign ev_b_error_tag  = error_event_tag;

    // Offset and length tables. The length word of a chunk holds the tag of
    // the chunk after it, which is known only when that one commits, so the
    // youngest chunk's length stays in a register until then.

    reg         newest_valid;
    reg  [7:0]  newest_tag;
    reg  [12:0] newest_length;

    reg  [1:0]  tail_state;
    reg         tail_valid;
    reg  [7:0]  tail_tag;
    reg  [22:0] tail;
    reg  [23:0] tail_sum;
    reg         tail_freed_q;
    reg         tail_moved;
    wire        tail_freed = tail_valid & tail_freed_q & ~tail_moved;
    wire        tail_newest = newest_valid & (tail_tag == newest_tag);
    wire        tail_try = (tail_state == TAIL_IDLE) & tail_freed & ~commit_valid;
    wire        tail_read = tail_try & ~tail_newest;

    reg         lookup_busy;
    reg         lookup_done;
    reg         lookup_bypass;
    reg  [12:0] lookup_length;
    wire        lookup_read = tbl_rd_valid & ~lookup_busy & ~commit_valid & ~tail_read;

    wire        link_write = commit_valid & newest_valid;
    wire [31:0] offset_rdata;
    wire [31:0] length_rdata;

    asp_sram_256x32 offset_table (
        .clk   (seq_clk),
        .ce    (commit_valid | lookup_read),
        .we    (commit_valid),
        .addr  (commit_valid ? commit_tag : tbl_rd_tag),
        .wdata ({9'd0, commit_offset}),
        .rdata (offset_rdata)
    );

    asp_sram_256x32 length_table (
        .clk   (seq_clk),
        .ce    (link_write | tail_read | lookup_read),
        .we    (link_write),
        .addr  (link_write ? newest_tag : (tail_read ? tail_tag : tbl_rd_tag)),
        .wdata ({11'd0, commit_tag, newest_length}),
        .rdata (length_rdata)
    );

    always @(posedge seq_clk) begin
        if (rst) begin
            newest_valid <= 1'b0;
        end else if (cfg_restart) begin
            newest_valid <= 1'b0;
        end else if (commit_valid) begin
            newest_valid <= 1'b1;
        end else if (tail_try & tail_newest) begin
            newest_valid <= 1'b0;
        end
    end

    always @(posedge seq_clk) begin
        if (commit_valid) begin
            newest_tag    <= commit_tag;
            newest_length <= commit_length;
        end
    end

    // Table reads for refetch; done comes one cycle after the read
    always @(posedge seq_clk) begin
        if (rst) begin
            lookup_busy <= 1'b0;
            lookup_done <= 1'b0;
        end else begin
            lookup_busy <= lookup_read;
            lookup_done <= lookup_read;
        end
    end

    always @(posedge seq_clk) begin
        if (lookup_read) begin
            lookup_bypass <= newest_valid & (tbl_rd_tag == newest_tag);
            lookup_length <= newest_length;
        end
    end

    assign tbl_rd_done = lookup_done;
    assign tbl_offset  = offset_rdata[22:0];
    assign tbl_length  = lookup_bypass ? lookup_length : length_rdata[12:0];

    // Tail walk over freed chunks

    wire [23:0] ring_beats = {1'b0, cfg_ring_pages, 7'd0};
    wire        tail_load = (tail_state == TAIL_READ) | (commit_valid & ~tail_valid);
    (* keep *) wire [15:0] tail_high = 16'd1 << tail_tag[7:4];
    (* keep *) wire [15:0] tail_low = 16'd1 << tail_tag[3:0];

    // The state of the tail's tag is looked up a cycle ahead. In the cycle
    // after the tail tag loads, the lookup still names the old tag, so it is
    // ignored.
    always @(posedge seq_clk) begin
        if (rst) begin
            tail_freed_q <= 1'b0;
            tail_moved   <= 1'b0;
        end else begin
            tail_freed_q <= pick_tag(tag_freed, tail_high, tail_low);
            tail_moved   <= tail_load;
        end
    end

    always @(posedge seq_clk) begin
        if (rst) begin
            tail_state    <= TAIL_IDLE;
            tail_valid    <= 1'b0;
            tail_tag      <= 8'd0;
            tail          <= 23'd0;
            reclaim_valid <= 1'b0;
        end else begin
            reclaim_valid <= 1'b0;
            case (tail_state)
                TAIL_IDLE: begin
                    if (tail_try) begin
                        reclaim_tag <= tail_tag;
                        if (tail_newest) begin
                            tail_valid         <= 1'b0;
                            tail_state         <= TAIL_ADVANCE;
                        end else begin
                            tail_state <= TAIL_READ;
                        end
                    end
                end
                TAIL_READ: begin
                    tail_tag   <= length_rdata[20:13];
                    tail_state <= TAIL_ADVANCE;
                end
                TAIL_ADVANCE: begin
                    reclaim_valid <= 1'b1;
                    tail_state    <= TAIL_WRAP;
                end
                default: begin
                    if (tail_sum >= ring_beats) begin
                        tail <= tail_sum[22:0] - ring_beats[22:0];
                    end else begin
                        tail <= tail_sum[22:0];
                    end
                    tail_state <= TAIL_IDLE;
                end
            endcase

            // The first chunk to commit into an empty ring becomes the tail
            if (commit_valid && !tail_valid) begin
                tail_tag   <= commit_tag;
                tail_valid <= 1'b1;
            end

            if (cfg_restart) begin
                tail       <= 23'd0;
                tail_valid <= 1'b0;
            end
        end
    end

    always @(posedge seq_clk) begin
        if (tail_state == TAIL_IDLE && tail_try) begin
            reclaim_length <= newest_length;
        end else if (tail_state == TAIL_READ) begin
            reclaim_length <= length_rdata[12:0];
        end
        if (tail_state == TAIL_ADVANCE) begin
            tail_sum <= {1'b0, tail} + {11'd0, reclaim_length};
        end
    end

    assign st_tail = tail;

    // Status

    reg  drained;
    wire drained_next;

    assign seq_busy = (queue_count != 4'd0)
                    | (prep_state != PREP_IDLE)
                    | (burst_state != BURST_IDLE)
                    | (burst_count != 5'd0)
                    | walk_active
                    | beat1_valid
                    | beat2_valid
                    | (|rd_valid_q)
                    | (|{delay[3 * 15], delay[2 * 15], delay[15], delay[0]})
                    | release_q
                    | commit_valid
                    | error_valid
                    | error_event
                    | (tail_state != TAIL_IDLE)
                    | tail_freed
                    | reclaim_valid
                    | lookup_busy
                    | lookup_done
                    | (drained != drained_next);

    assign drained_next = (live_tags == 9'd0) & (queue_count == 4'd0) & (burst_count == 5'd0);

    always @(posedge seq_clk) begin
        if (rst) begin
            drained <= 1'b1;
        end else begin
            drained <= drained_next;
        end
    end

    assign st_drained = drained;

    wire unused_bits = &{1'b0, prep_words[1:0], delay[4 * 15 - 1], offset_rdata[31:23], length_rdata[31:21]};

endmodule
