// Unpack lane: decodes the lane streams of one component pair of a section,
// stream u into the low output beat and stream u+4 into the high one. Each
// stream keeps up to three landing words in a ring of three slots, and the two
// oldest form the 128-bit window that a value is cut from. Values leave
// strictly low, high, low, high, so a stream is visited at most every second
// cycle and its bit pointer may take two cycles to update: extract (one-hot
// select), decode (width, pointer, pop) and sum (zigzag decode, running sum)
// are separate register stages.
module asp_unpack_lane #(
    parameter GROUP_SIZE = 8
) (
    input          clk,
    input          rst,

    // section hand-over
    input          sec_valid,
    output         sec_take,
    input  [9:0]   sec_base,
    input  [8:0]   sec_start_low,
    input  [8:0]   sec_start_high,
    input  [7:0]   sec_words_low,
    input  [7:0]   sec_words_high,
    input  [6:0]   sec_count_m1,
    output         sec_done,

    // landing reads, stream 0 low and stream 1 high
    output [1:0]   rd_request,
    output [3:0]   rd_bank,
    output [15:0]  rd_row,
    input  [1:0]   rd_grant,
    input  [255:0] landing_data,

    // decoded values
    output         value_valid,
    output [31:0]  value_data,
    input          value_pop
);

    localparam GROUP_BITS = (GROUP_SIZE == 4) ? 2 : ((GROUP_SIZE == 8) ? 3 : 4);

    genvar s;

    // A bit pointer is kept as two one-hot fields, its byte and its bit in
    // the byte, so that the window is cut without a binary shifter and the
    // pointer steps by rotating the fields.
    function [7:0] rotate;
        input [7:0] field;
        input [2:0] amount;
        begin
            rotate = amount[0] ? {field[6:0], field[7]} : field;
            rotate = amount[1] ? {rotate[5:0], rotate[7:6]} : rotate;
            rotate = amount[2] ? {rotate[3:0], rotate[7:4]} : rotate;
        end
    endfunction

    // Carry out of a one-hot field plus an amount
    function wrap;
        input [7:0] field;
        input [2:0] amount;
        input       carry;
        integer     position;
        begin
            wrap = 1'b0;
            for (position = 0; position < 8; position = position + 1) begin
                if (field[position] && (position + {29'd0, amount} + {31'd0, carry} >= 8)) begin
                    wrap = 1'b1;
                end
            end
        end
    endfunction

    // Pointer plus a step of up to 63 bits: new byte field, new bit field,
    // and whether the sum passed 64
    function [16:0] advance;
        input [7:0] high;
        input [7:0] low;
        input [5:0] step;
        reg         carry;
        reg  [7:0]  high_stepped;
        begin
            carry = wrap(low, step[2:0], 1'b0);
            high_stepped = rotate(high, step[5:3]);
            advance[7:0] = rotate(low, step[2:0]);
            advance[15:8] = carry ? {high_stepped[6:0], high_stepped[7]} : high_stepped;
            advance[16] = wrap(high, step[5:3], carry);
        end
    endfunction

    reg         active;
    reg         phase;
    reg  [7:0]  count;
    reg         done_pulse;
    wire        active_next;

    // Stream state
    reg  [63:0] word0 [0:1];
    reg  [63:0] word1 [0:1];
    reg  [63:0] word2 [0:1];
    reg  [2:0]  oldest [0:1];
    reg  [2:0]  fill [0:1];
    reg  [1:0]  held [0:1];
    reg  [1:0]  request;
    reg         pending [0:1];
    reg  [1:0]  pending_bank [0:1];
    reg  [9:0]  fetch_address [0:1];
    reg  [7:0]  fetch_left [0:1];
    reg  [7:0]  pointer_high [0:1];
    reg  [7:0]  pointer_low [0:1];
    reg  [5:0]  width [0:1];
    reg  [7:0]  index [0:1];

    wire [1:0]  stream_ready;
    wire [1:0]  stream_done;
    wire [1:0]  stream_pop;

    // Pipeline registers
    reg         extract_valid;
    reg         extract_stream;
    reg         extract_group_start;
    reg         extract_first;
    reg  [7:0]  extract_high;
    reg  [7:0]  extract_low;
    reg  [5:0]  extract_width;
    reg  [37:0] extract_bits;

    reg         field_valid;
    reg         field_stream;
    reg         field_first;
    reg  [31:0] field_bits;

    reg  [31:0] sum [0:1];

    reg  [31:0] fifo_word [0:2];
    reg  [1:0]  fifo_count;

    // Section hand-over
    assign sec_take = ~active & sec_valid;
    assign sec_done = done_pulse;
    assign active_next = sec_take | (active & ~(&stream_done));

    always @(posedge clk) begin
        if (rst) begin
            active     <= 1'b0;
            done_pulse <= 1'b0;
            count      <= 8'd0;
        end else begin
            done_pulse <= active & (&stream_done);
            if (sec_take) begin
                active <= 1'b1;
                count  <= {1'b0, sec_count_m1} + 8'd1;
            end else if (&stream_done) begin
                active <= 1'b0;
            end
        end
    end

    // Issue
    // The FIFO must hold every value already in the extract and decode stages.
    wire [2:0] fifo_claim = {1'b0, fifo_count}
                          + {2'b00, extract_valid}
                          + {2'b00, field_valid};
    // value_pop comes late from the beat assembly, so it picks between two
    // room flags formed from flops. The keep attributes hold such pairs apart
    // in synthesis, so that the late select stays last.
    (* keep *) wire room_after_pop = fifo_claim < 3'd4;
    (* keep *) wire room_without_pop = fifo_claim < 3'd3;
    wire       fifo_room = value_pop ? room_after_pop : room_without_pop;
    wire       issue = active & stream_ready[phase] & ~stream_done[phase] & fifo_room;

    always @(posedge clk) begin
        if (rst | sec_take) begin
            phase <= 1'b0;
        end else begin
            phase <= phase ^ issue;
        end
    end

    // Streams
    generate
        for (s = 0; s < 2; s = s + 1) begin : stream
            wire       zero_fill = active
                                 & (fetch_left[s] == 8'd0)
                                 & ~pending[s]
                                 & (held[s] != 2'd3);
            wire       push = pending[s] | zero_fill;
            wire [63:0] push_word = pending[s] ? landing_data[64 * pending_bank[s] +: 64] : 64'd0;
            wire [8:0] start = (s == 0) ? sec_start_low : sec_start_high;
            wire [7:0] words = (s == 0) ? sec_words_low : sec_words_high;
            wire [9:0] first_address = sec_base + {1'b0, start};

            // The grant comes late from the landing arbiter and the pop from
            // the decode stage, so the fetch counters, the word count and the
            // next request are formed for each outcome, and the grant and the
            // pop select among them.
            (* keep *) wire [9:0] address_step = fetch_address[s] + 10'd1;
            (* keep *) wire [7:0] left_step = fetch_left[s] - 8'd1;
            (* keep *) wire       left_after_grant = fetch_left[s] != 8'd1;
            (* keep *) wire       left_without_grant = fetch_left[s] != 8'd0;
            (* keep *) wire [1:0] held_kept = held[s] + {1'b0, push};
            (* keep *) wire [1:0] held_popped = held_kept - 2'd1;
            wire       request_base = active_next & ~sec_take;
            wire       request_new = sec_take & (words != 8'd0);
            (* keep *) wire [3:0] request_choice = {
                request_new | (request_base & left_after_grant & (({1'b0, held_popped} + 3'd1) < 3'd3)),
                request_new | (request_base & left_without_grant & ({1'b0, held_popped} < 3'd3)),
                request_new | (request_base & left_after_grant & (({1'b0, held_kept} + 3'd1) < 3'd3)),
                request_new | (request_base & left_without_grant & ({1'b0, held_kept} < 3'd3))};
            wire [1:0] held_next = sec_take ? 2'd0 : (stream_pop[s] ? held_popped : held_kept);

            assign rd_request[s]          = request[s];
            assign rd_bank[2 * s +: 2]    = fetch_address[s][1:0];
            assign rd_row[8 * s +: 8]     = fetch_address[s][9:2];
            assign stream_ready[s]        = held[s][1];
            assign stream_done[s]         = index[s] == count;

            // Fetch
            always @(posedge clk) begin
                if (rst) begin
                    pending[s]       <= 1'b0;
                    pending_bank[s]  <= 2'd0;
                    fetch_address[s] <= 10'd0;
                    fetch_left[s]    <= 8'd0;
                end else if (sec_take) begin
                    pending[s]       <= 1'b0;
                    fetch_address[s] <= first_address;
                    fetch_left[s]    <= words;
                end else begin
                    pending[s]      <= rd_grant[s];
                    pending_bank[s] <= fetch_address[s][1:0];
                    if (rd_grant[s]) begin
                        fetch_address[s] <= address_step;
                        fetch_left[s]    <= left_step;
                    end
                end
            end

            // The read request comes from a flop, formed from the next state
            // of the stream, to keep it off the landing address path.
            always @(posedge clk) begin
                if (rst) begin
                    request[s] <= 1'b0;
                end else begin
                    request[s] <= request_choice[{stream_pop[s], rd_grant[s]}];
                end
            end

            // Word ring. A pop only moves the one-hot pointer to the oldest
            // slot, so the decode stage drives a few flops and not the words.
            always @(posedge clk) begin
                if (rst | sec_take) begin
                    held[s]   <= 2'd0;
                    oldest[s] <= 3'b001;
                    fill[s]   <= 3'b001;
                end else begin
                    held[s] <= held_next;
                    if (stream_pop[s]) begin
                        oldest[s] <= {oldest[s][1:0], oldest[s][2]};
                    end
                    if (push) begin
                        fill[s] <= {fill[s][1:0], fill[s][2]};
                    end
                end
            end

            always @(posedge clk) begin
                if (push & fill[s][0]) begin
                    word0[s] <= push_word;
                end
                if (push & fill[s][1]) begin
                    word1[s] <= push_word;
                end
                if (push & fill[s][2]) begin
                    word2[s] <= push_word;
                end
            end
        end
    endgenerate

    // Extract
    // The window is the two oldest words of the stream in phase, picked by
    // AND-OR over six legs. The field is cut from it in two one-hot steps,
    // first by whole bytes and then by bits, with the pointer fields of the
    // stream in phase as selects.
    wire [7:0]   shift_high = phase ? pointer_high[1] : pointer_high[0];
    wire [7:0]   shift_low = phase ? pointer_low[1] : pointer_low[0];
    reg  [100:0] window;
    reg  [44:0]  window_bytes;
    reg  [37:0]  window_field;
    integer      bit_index;
    integer      step_index;

    always @* begin
        window = 101'd0;
        for (bit_index = 0; bit_index < 101; bit_index = bit_index + 1) begin
            if (bit_index < 64) begin
                window[bit_index] = (~phase & oldest[0][0] & word0[0][bit_index])
                                  | (~phase & oldest[0][1] & word1[0][bit_index])
                                  | (~phase & oldest[0][2] & word2[0][bit_index])
                                  | (phase & oldest[1][0] & word0[1][bit_index])
                                  | (phase & oldest[1][1] & word1[1][bit_index])
                                  | (phase & oldest[1][2] & word2[1][bit_index]);
            end else begin
                window[bit_index] = (~phase & oldest[0][0] & word1[0][bit_index - 64])
                                  | (~phase & oldest[0][1] & word2[0][bit_index - 64])
                                  | (~phase & oldest[0][2] & word0[0][bit_index - 64])
                                  | (phase & oldest[1][0] & word1[1][bit_index - 64])
                                  | (phase & oldest[1][1] & word2[1][bit_index - 64])
                                  | (phase & oldest[1][2] & word0[1][bit_index - 64]);
            end
        end
        window_bytes = 45'd0;
        for (bit_index = 0; bit_index < 45; bit_index = bit_index + 1) begin
            for (step_index = 0; step_index < 8; step_index = step_index + 1) begin
                window_bytes[bit_index] = window_bytes[bit_index]
                                        | (shift_high[step_index] & window[8 * step_index + bit_index]);
            end
        end
        window_field = 38'd0;
        for (bit_index = 0; bit_index < 38; bit_index = bit_index + 1) begin
            for (step_index = 0; step_index < 8; step_index = step_index + 1) begin
                window_field[bit_index] = window_field[bit_index]
                                        | (shift_low[step_index] & window_bytes[step_index + bit_index]);
            end
        end
    end

    wire [7:0] window_index = phase ? index[1] : index[0];

    always @(posedge clk) begin
        if (rst) begin
            extract_valid <= 1'b0;
        end else begin
            extract_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            extract_stream      <= phase;
            extract_bits        <= window_field;
            extract_group_start <= window_index[GROUP_BITS-1:0] == {GROUP_BITS{1'b0}};
            extract_first       <= window_index == 8'd0;
            extract_high        <= shift_high;
            extract_low         <= shift_low;
            extract_width       <= phase ? width[1] : width[0];
        end
    end

    // Decode
    // The pointer and width of the stream travel with its value from issue,
    // which keeps the stream select off the step. A header width above 32 is
    // only seen in a damaged stream, and it is clamped to 32 so that the
    // pointer never steps past the window. A group starts with its 6-bit
    // width field, so the header step is the pointer plus 6 (a fixed
    // rotation) plus the width. The value is masked to its width here too,
    // which keeps the mask off the running sum.
    wire [5:0]  header_width = extract_bits[5] ? 6'd32 : {1'b0, extract_bits[4:0]};
    wire [5:0]  value_width = extract_group_start ? header_width : extract_width;
    wire [31:0] value_bits = extract_group_start ? extract_bits[37:6] : extract_bits[31:0];
    wire [31:0] value_mask = value_width[5] ? 32'hffff_ffff : ((32'd1 << value_width[4:0]) - 32'd1);

    wire        header_carry = |extract_low[7:2];
    wire [7:0]  header_high = header_carry ? {extract_high[6:0], extract_high[7]} : extract_high;
    wire [7:0]  header_low = {extract_low[1:0], extract_low[7:2]};
    wire        header_over = extract_high[7] & header_carry;
    wire [16:0] header_step = advance(header_high, header_low, header_width);
    wire [16:0] plain_step = advance(extract_high, extract_low, extract_width);
    wire [15:0] pointer_sum = extract_group_start ? header_step[15:0] : plain_step[15:0];

    // The pointer passing 64 pops the oldest word
    wire crossing = extract_group_start ? (header_over | header_step[16]) : plain_step[16];

    assign stream_pop[0] = extract_valid & ~extract_stream & crossing;
    assign stream_pop[1] = extract_valid & extract_stream & crossing;

    always @(posedge clk) begin
        if (rst | sec_take) begin
            pointer_high[0] <= 8'd1;
            pointer_low[0]  <= 8'd1;
            pointer_high[1] <= 8'd1;
            pointer_low[1]  <= 8'd1;
        end else if (extract_valid) begin
            {pointer_high[extract_stream], pointer_low[extract_stream]} <= pointer_sum;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            width[0]   <= 6'd0;
            width[1]   <= 6'd0;
            index[0]   <= 8'd0;
            index[1]   <= 8'd0;
        end else if (sec_take) begin
            width[0]   <= 6'd0;
            width[1]   <= 6'd0;
            index[0]   <= 8'd0;
            index[1]   <= 8'd0;
        end else if (extract_valid) begin
            width[extract_stream]   <= value_width;
            index[extract_stream]   <= index[extract_stream] + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            field_valid <= 1'b0;
        end else begin
            field_valid <= extract_valid;
        end
    end

    always @(posedge clk) begin
        if (extract_valid) begin
            field_stream <= extract_stream;
            field_first  <= extract_first;
            field_bits   <= value_bits & value_mask;
        end
    end

    // Sum
    wire [31:0] delta = {1'b0, field_bits[31:1]} ^ {32{field_bits[0]}};
    wire [31:0] previous = field_first ? 32'd0 : sum[field_stream];
    wire [31:0] value = previous + delta;

    always @(posedge clk) begin
        if (field_valid) begin
            sum[field_stream] <= value;
        end
    end

    // Value FIFO
    wire [1:0] fifo_after_pop = fifo_count - {1'b0, value_pop};

    always @(posedge clk) begin
        if (rst) begin
            fifo_count <= 2'd0;
        end else begin
            fifo_count <= fifo_after_pop + {1'b0, field_valid};
        end
    end

    always @(posedge clk) begin
        if (value_pop) begin
            fifo_word[0] <= fifo_word[1];
            fifo_word[1] <= fifo_word[2];
        end
        if (field_valid & (fifo_after_pop == 2'd0)) begin
            fifo_word[0] <= value;
        end
        if (field_valid & (fifo_after_pop == 2'd1)) begin
            fifo_word[1] <= value;
        end
        if (field_valid & (fifo_after_pop == 2'd2)) begin
            fifo_word[2] <= value;
        end
    end

    assign value_valid = fifo_count != 2'd0;
    assign value_data  = fifo_word[0];

endmodule
