// Pack lane: codes one FP32 component of a section as zigzag deltas in groups
// of GROUP_SIZE values, each group led by its 6-bit bit width. Values pass a
// two-cycle delta and zigzag pipeline into a circular buffer of two groups, so
// one group fills while the previous one is funnelled out one value a cycle.
// The funnel merges each value at the current bit position of a 64-bit pending
// word and pushes full words, and the section's tail word, into an 8-word FIFO,
// whose head or, while the head is being written, next word goes to the stage.
module asp_pack_lane #(
    parameter GROUP_SIZE = 8
) (
    input         clk,
    input         rst,
    input         scan_en,
    input         wake,
    input         in_valid,
    output        in_ready,
    input  [31:0] in_data,
    input         in_first,
    input         in_last,
    output        wr_valid,
    output        wr_more,
    output [63:0] wr_data,
    input         wr_grant,
    input         wr_next,
    output        close_valid,
    output [7:0]  close_count
);

    localparam SLOTS      = 2 * GROUP_SIZE;
    localparam SLOT_BITS  = (GROUP_SIZE == 4) ? 3 : (GROUP_SIZE == 8) ? 4 : 5;
    localparam FILL_BITS  = SLOT_BITS - 1;
    localparam OUT_DEPTH  = 8;

    genvar e;

    wire lane_clk;
    wire lane_enable;
    wire busy;
    reg  awake;

    // Clock gate. The enable comes from flops only, so the lane's own busy
    // state is registered a cycle ahead. An idle lane keeps its state when
    // clocked, so the extra cycle of clock after its work ends is harmless.
    always @(posedge clk) begin
        awake <= rst | wake | busy;
    end

    assign lane_enable = rst | wake | awake;

    asp_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    function [5:0] bit_length;
        input [31:0] value;
        integer n;
        begin
            bit_length = 6'd0;
            for (n = 0; n < 32; n = n + 1)
                if (value[n])
                    bit_length = n[5:0] + 6'd1;
        end
    endfunction

    // Delta and zigzag
    // The 32-bit subtraction is split over two cycles, the low half and its
    // borrow first, because a single-cycle ripple does not fit at 1 GHz.
    reg [31:0] previous;
    reg        delta_valid;
    reg [15:0] delta_low;
    reg        delta_borrow;
    reg [15:0] delta_value_high;
    reg [15:0] delta_base_high;
    reg        delta_last;

    wire [31:0] base = in_first ? 32'd0 : previous;
    wire [16:0] low_difference = {1'b0, in_data[15:0]} - {1'b0, base[15:0]};

    always @(posedge lane_clk) begin
        if (rst)
            delta_valid <= 1'b0;
        else
            delta_valid <= in_valid;
    end

    always @(posedge lane_clk) begin
        if (in_valid)
            previous <= in_data;
    end

    always @(posedge lane_clk) begin
        delta_low        <= low_difference[15:0];
        delta_borrow     <= low_difference[16];
        delta_value_high <= in_data[31:16];
        delta_base_high  <= base[31:16];
        delta_last       <= in_last;
    end

    reg        code_valid;
    reg [31:0] code_value;
    reg        code_last;

    wire [15:0] high_difference = delta_value_high - delta_base_high - {15'd0, delta_borrow};
    wire [31:0] delta = {high_difference, delta_low};
    wire [31:0] zigzag = {delta[30:0], 1'b0} ^ {32{delta[31]}};

    always @(posedge lane_clk) begin
        if (rst)
            code_valid <= 1'b0;
        else
            code_valid <= delta_valid;
    end

    always @(posedge lane_clk) begin
        code_value <= zigzag;
        code_last  <= delta_last;
    end

    // Group fill
    // The first slot of a group takes the group width once the group closes.
    wire [SLOTS*32-1:0] slot_bus;
    wire [SLOTS-1:0]    slot_close_bus;
    wire [SLOTS-1:0]    slot_end_bus;
    reg [5:0]           slot_width [0:SLOTS-1];
    reg [SLOT_BITS-1:0] slot_write;
    reg [SLOT_BITS-1:0] slot_read;
    reg [SLOT_BITS:0]   slot_used;
    reg [SLOT_BITS-1:0] group_start;
    reg [FILL_BITS-1:0] group_fill;
    reg [31:0]          group_or;
    reg [SLOT_BITS:0]   groups_ready;

    wire        group_close = code_valid & (code_last | (group_fill == {FILL_BITS{1'b1}}));
    wire [31:0] group_or_next = (group_fill == 0 ? 32'd0 : group_or) | code_value;

    // Each slot loads through its own clock gate instead of hold multiplexers.
    // Slot and entry gates take the free clock with the lane enable, so that
    // no flop sits behind two gates.
    generate
        for (e = 0; e < SLOTS; e = e + 1) begin : slot
            wire       slot_clk;
            reg [31:0] value;
            reg        close;
            reg        last;

            asp_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_enable & code_valid & (slot_write == e)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= code_value;
                close <= group_close;
                last  <= code_last;
            end

            assign slot_bus[32 * e +: 32] = value;
            assign slot_close_bus[e]      = close;
            assign slot_end_bus[e]        = last;
        end
    endgenerate

    always @(posedge lane_clk) begin
        if (group_close)
            slot_width[group_start] <= bit_length(group_or_next);
    end

    always @(posedge lane_clk) begin
        if (rst) begin
            slot_write  <= {SLOT_BITS{1'b0}};
            group_start <= {SLOT_BITS{1'b0}};
            group_fill  <= {FILL_BITS{1'b0}};
        end else if (code_valid) begin
            slot_write <= slot_write + 1'b1;
            if (group_close) begin
                group_start <= slot_write + 1'b1;
                group_fill  <= {FILL_BITS{1'b0}};
            end else begin
                group_fill <= group_fill + 1'b1;
            end
        end
    end

    always @(posedge lane_clk) begin
        if (code_valid)
            group_or <= group_or_next;
    end

    // Funnel select stage
    reg        select_valid;
    reg [37:0] select_chunk;
    reg [6:0]  select_shift;
    reg        select_emit;
    reg        select_end;
    reg        select_first;
    reg [5:0]  select_width;
    reg [6:0]  stream_bits;

    wire        merge_go;
    wire        head_ready = groups_ready != {(SLOT_BITS + 1){1'b0}};
    wire [31:0] slot_value = slot_bus[32 * slot_read +: 32];
    wire        step_last = slot_close_bus[slot_read];
    wire        section_end = slot_end_bus[slot_read];
    wire [5:0]  head_width = select_first ? slot_width[slot_read] : select_width;
    wire [37:0] chunk = select_first ? {slot_value, head_width} : {6'd0, slot_value};
    wire [6:0]  chunk_length = {1'b0, head_width} + (select_first ? 7'd6 : 7'd0);
    wire [6:0]  stream_total = stream_bits + chunk_length;
    wire        stream_emit = stream_total > 7'd64;
    wire        select_go = head_ready & (~select_valid | merge_go);
    wire        group_done = select_go & step_last;

    always @(posedge lane_clk) begin
        if (select_go) begin
            select_chunk <= chunk;
            select_shift <= stream_bits;
            select_emit  <= stream_emit;
            select_end   <= section_end;
            select_width <= head_width;
        end
    end

    always @(posedge lane_clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_first <= 1'b1;
            stream_bits  <= 7'd0;
            slot_read    <= {SLOT_BITS{1'b0}};
        end else begin
            select_valid <= select_go | (select_valid & ~merge_go);
            if (select_go) begin
                select_first <= step_last;
                slot_read    <= slot_read + 1'b1;
                if (section_end)
                    stream_bits <= 7'd0;
                else if (stream_emit)
                    stream_bits <= stream_total - 7'd64;
                else
                    stream_bits <= stream_total;
            end
        end
    end

    // Buffer occupancy
    wire [SLOT_BITS:0] slot_used_next = slot_used + {{SLOT_BITS{1'b0}}, code_valid} - {{SLOT_BITS{1'b0}}, select_go};

    always @(posedge lane_clk) begin
        if (rst) begin
            slot_used    <= {(SLOT_BITS + 1){1'b0}};
            groups_ready <= {(SLOT_BITS + 1){1'b0}};
        end else begin
            slot_used    <= slot_used_next;
            groups_ready <= groups_ready + {{SLOT_BITS{1'b0}}, group_close} - {{SLOT_BITS{1'b0}}, group_done};
        end
    end

    // Input acceptance
    // Ready is registered, so it must leave room for the values in the delta
    // and code stages and for one more taken in the next cycle.
    reg ready;

    wire [SLOT_BITS:0] slot_claim = slot_used_next + {{SLOT_BITS{1'b0}}, delta_valid} + {{SLOT_BITS{1'b0}}, in_valid};

    always @(posedge lane_clk) begin
        if (rst)
            ready <= 1'b0;
        else
            ready <= slot_claim < {1'b1, {SLOT_BITS{1'b0}}};
    end

    assign in_ready = ready;

    // Funnel merge stage
    // A full word is pushed only past 64 bits, so the pending word may hold
    // exactly 64 bits and the last word of a section always comes from its
    // final step, where it is flagged for the close.
    reg  [63:0]  pending;
    wire [101:0] merged = {38'd0, pending} | ({64'd0, select_chunk} << select_shift);
    wire         push_first = select_emit | select_end;
    wire         push_second = select_emit & select_end;
    wire [2:0]   push_count = {2'd0, push_first} + {2'd0, push_second};

    reg [3:0]    out_used;
    reg          word_ready;
    reg          second_ready;
    reg          out_room_one;
    reg          out_room_two;

    assign merge_go = select_valid & (push_second ? out_room_two : (~push_first | out_room_one));

    always @(posedge lane_clk) begin
        if (rst) begin
            pending <= 64'd0;
        end else if (merge_go) begin
            if (select_end)
                pending <= 64'd0;
            else if (select_emit)
                pending <= {26'd0, merged[101:64]};
            else
                pending <= merged[63:0];
        end
    end

    // Output FIFO
    // Eight words absorb the waits that lanes meeting on a staging bank and
    // drain reads impose. The funnel has no spare rate, so a merge stall on a
    // full FIFO costs an ingress cycle once the slot buffer is full.
    wire [OUT_DEPTH*64-1:0] out_word_bus;
    wire [OUT_DEPTH-1:0]    out_last_bus;
    reg  [2:0]              out_write;
    reg  [2:0]              out_read;

    // The grant arrives late from the staging store, so the occupancy and
    // the flags it moves are formed for both outcomes and the grant picks one.
    // The keep attributes hold the two outcomes apart in synthesis, so that
    // the grant stays the last select.
    wire [2:0] out_write_next = out_write + 3'd1;
    wire       out_pop = wr_grant & word_ready;
    (* keep *) wire [3:0] out_used_kept = out_used + (merge_go ? {1'b0, push_count} : 4'd0);
    (* keep *) wire [3:0] out_used_taken = out_used_kept - 4'd1;
    (* keep *) wire [3:0] out_flags_kept = {out_used_kept >= 4'd2, out_used_kept != 4'd0,
                                            out_used_kept <= 4'd7, out_used_kept <= 4'd6};
    (* keep *) wire [3:0] out_flags_taken = {out_used_taken >= 4'd2, out_used_taken != 4'd0,
                                             out_used_taken <= 4'd7, out_used_taken <= 4'd6};
    wire [3:0] out_used_next = out_pop ? out_used_taken : out_used_kept;
    wire [3:0] out_flags_next = out_pop ? out_flags_taken : out_flags_kept;

    // Free entries take the merged words in every cycle, and only merge_go
    // makes them count. This keeps the merge enable off the FIFO data path,
    // and each entry loads through a clock gate enabled from flops.
    generate
        for (e = 0; e < OUT_DEPTH; e = e + 1) begin : out_entry
            wire       entry_clk;
            wire       take_low = out_room_one & (out_write == e);
            wire       take_high = out_room_two & (out_write_next == e);
            reg [63:0] word;
            reg        last;

            asp_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_enable & (take_low | take_high)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (take_high) begin
                    word <= {26'd0, merged[101:64]};
                    last <= 1'b1;
                end else begin
                    word <= merged[63:0];
                    last <= select_end & ~select_emit;
                end
            end

            assign out_word_bus[64 * e +: 64] = word;
            assign out_last_bus[e]            = last;
        end
    endgenerate

    always @(posedge lane_clk) begin
        if (rst) begin
            out_write <= 3'd0;
            out_read  <= 3'd0;
            out_used  <= 4'd0;
        end else begin
            if (merge_go)
                out_write <= out_write + push_count;
            if (out_pop)
                out_read <= out_read + 3'd1;
            out_used <= out_used_next;
        end
    end

    // Room flags from the next occupancy
    always @(posedge lane_clk) begin
        if (rst) begin
            out_room_one <= 1'b0;
            out_room_two <= 1'b0;
        end else begin
            out_room_one <= out_flags_next[1];
            out_room_two <= out_flags_next[0];
        end
    end

    // The word-ready flags are registered, because they start the staging
    // arbiter. While its head is picked (wr_next), the lane offers the word
    // after it, and wr_more tells whether there is one.
    always @(posedge lane_clk) begin
        if (rst) begin
            word_ready   <= 1'b0;
            second_ready <= 1'b0;
        end else begin
            word_ready   <= out_flags_next[2];
            second_ready <= out_flags_next[3];
        end
    end

    wire [2:0] offer = out_read + {2'b00, wr_next};

    assign wr_valid = word_ready;
    assign wr_more  = second_ready;
    assign wr_data  = out_word_bus[64 * offer +: 64];

    // Section close
    reg       closing;
    reg [6:0] closing_count;
    reg [6:0] granted_words;

    (* keep *) wire [6:0] granted_next = granted_words + 7'd1;
    wire       head_last = out_last_bus[out_read];
    wire       close_now = out_pop & head_last;

    always @(posedge lane_clk) begin
        if (rst) begin
            closing       <= 1'b0;
            granted_words <= 7'd0;
        end else begin
            closing <= close_now;
            if (out_pop)
                granted_words <= head_last ? 7'd0 : granted_next;
        end
    end

    always @(posedge lane_clk) begin
        if (close_now)
            closing_count <= granted_next;
    end

    assign close_valid = closing;
    assign close_count = {1'b0, closing_count};

    // A value waiting in a part-filled group needs no clock until the next
    // value arrives, so it does not count as busy.
    assign busy = delta_valid
                | code_valid
                | head_ready
                | select_valid
                | wr_valid
                | closing
                | ~ready;

endmodule
