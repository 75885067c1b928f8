// Refetch: reads a committed chunk back from the ring and streams it to the
// rasterizer, two beats per vertex. Requests wait in a queue of four, and the
// head is served once the sequencer reports its tag state. For a committed
// chunk we read its offset and length, issue AR bursts into four landing banks
// (one per 64-bit quarter of a beat), parse each section header and hand the
// section to four unpack lanes once all of its beats have landed. Landing rows
// are reserved before each burst is issued and released section by section,
// so an R beat always finds its row free and is written in the cycle it arrives.
module asp_refetch #(
    parameter GROUP_SIZE = 8
) (
    input          clk,
    input          rst,
    input  [3:0]   lane_rst,
    input          scan_en,
    input  [39:12] cfg_ring_base,
    input  [15:0]  cfg_ring_pages,

    // rasterizer
    input          ras_req_valid,
    output         ras_req_ready,
    input  [7:0]   ras_req_meshlet,
    input          ras_free_valid,
    output         ras_free_ready,
    input  [7:0]   ras_free_meshlet,
    output         ras_valid,
    input          ras_ready,
    output [127:0] ras_data,
    output [7:0]   ras_meshlet,
    output [3:0]   ras_attr,
    output [7:0]   ras_vertex,
    output         ras_high,
    output         ras_last,
    output [1:0]   ras_status,

    // commit sequencer
    output [7:0]   rq_tag,
    input  [1:0]   rq_state,
    input          rq_error,
    input          ring_stalled,
    output         tbl_rd_valid,
    output [7:0]   tbl_rd_tag,
    input          tbl_rd_done,
    input  [22:0]  tbl_offset,
    input  [12:0]  tbl_length,
    output         free_valid,
    output [7:0]   free_tag,

    // AXI read
    output         ar_valid,
    input          ar_ready,
    output [39:0]  ar_addr,
    output [7:0]   ar_len,
    input          r_valid,
    input  [255:0] r_data,
    input          r_error,
    input          r_last,

    output         ev_r_error
);

    localparam integer MAX_LANE_WORDS = (128 * 32 + 6 * ((128 + GROUP_SIZE - 1) / GROUP_SIZE) + 63) / 64;
    localparam integer MAX_SECTION_BEATS = (2 + 8 * MAX_LANE_WORDS + 3) / 4;

    localparam [1:0] TAG_INFLIGHT  = 2'd1;
    localparam [1:0] TAG_COMMITTED = 2'd2;

    localparam [1:0] STATUS_DATA  = 2'd0;
    localparam [1:0] STATUS_ERROR = 2'd1;
    localparam [1:0] STATUS_RETRY = 2'd2;

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_LOOKUP = 3'd1;
    localparam [2:0] STATE_DECIDE = 3'd2;
    localparam [2:0] STATE_TABLE  = 3'd3;
    localparam [2:0] STATE_FETCH  = 3'd4;
    localparam [2:0] STATE_BEAT   = 3'd5;

    localparam [2:0] PARSE_WAIT    = 3'd0;
    localparam [2:0] PARSE_READ    = 3'd1;
    localparam [2:0] PARSE_CAPTURE = 3'd2;
    localparam [2:0] PARSE_SUM     = 3'd3;
    localparam [2:0] PARSE_PUSH    = 3'd4;
    localparam [2:0] PARSE_STOP    = 3'd5;

    genvar l;
    genvar b;

    wire       unit_clk;
    wire [3:0] landing_clk;

    // Port side, ungated
    reg         req_hold_valid;
    reg  [7:0]  req_hold_tag;
    reg         req_ready;
    reg         free_hold_valid;
    reg  [7:0]  free_hold_tag;
    reg         free_ready;
    reg         free_send;
    reg  [7:0]  free_send_tag;
    reg         out_valid;
    reg  [151:0] out_payload;
    reg         skid_valid;

    // Request queue and control
    reg  [7:0]  queue_tag [0:3];
    reg  [1:0]  queue_head;
    reg  [2:0]  queue_count;
    reg  [2:0]  state;
    reg  [7:0]  running_tag;
    reg  [1:0]  sample_state;
    reg         sample_error;
    reg         sample_stalled;
    reg  [1:0]  beat_status;
    reg  [151:0] skid_payload;

    // Fetch
    reg  [12:0] chunk_length;
    reg  [22:0] ar_offset;
    reg  [12:0] ar_left;
    reg  [12:0] issued;
    reg  [12:0] arrived;
    reg  [8:0]  released;
    reg  [8:0]  bursts_open;
    reg         ar_valid_q;
    reg  [39:0] ar_addr_q;
    reg  [7:0]  ar_len_q;
    reg         error_seen;
    reg  [12:0] error_index;
    reg         error_event;

    // Header parser
    reg  [2:0]  parse_state;
    reg  [12:0] section_start;
    reg  [63:0] header_words;
    reg  [2:0]  sum_index;
    reg  [10:0] sum_total;

    // Section entries
    reg  [12:0] entry_start [0:1];
    reg  [12:0] entry_end [0:1];
    reg  [6:0]  entry_count_m1 [0:1];
    reg  [7:0]  entry_first [0:1];
    reg  [3:0]  entry_attr [0:1];
    reg         entry_last [0:1];
    reg         entry_invalid [0:1];
    reg  [63:0] entry_words [0:1];
    reg  [8:0]  entry_lane_start [0:15];
    reg  [1:0]  write_pointer;
    reg  [1:0]  release_pointer;
    reg  [1:0]  assemble_pointer;
    reg  [1:0]  take_pointer [0:3];
    reg  [1:0]  done_pointer [0:3];

    // Assembler
    reg  [6:0]  assemble_index;
    reg         assemble_high;
    reg         assemble_done;

    // Landing banks and lanes
    reg  [2:0]  rotate;
    reg  [7:0]  rotate_mask;
    wire [255:0] landing_rdata;
    wire [7:0]  lane_request;
    wire [8*2-1:0] lane_bank;
    wire [8*8-1:0] lane_row;
    wire [7:0]  lane_grant;
    wire [3:0]  lane_take;
    wire [3:0]  lane_done;
    wire [3:0]  lane_value_valid;
    wire [127:0] lane_value;
    wire        lane_pop;

    wire        fetching = state == STATE_FETCH;
    wire        landing_write = r_valid & fetching;

    // Root clock gate, placed with the queue, the free buffer and the output.
    // A request or an R beat opens it straight from its flop, and the unit's
    // own work is registered a cycle ahead.
    reg  unit_awake;
    wire unit_wake = req_hold_valid | r_valid;
    wire unit_busy = (queue_count != 3'd0) | (state != STATE_IDLE) | error_event;
    wire unit_enable = rst | unit_wake | unit_awake;

    always @(posedge clk) begin
        unit_awake <= rst | unit_wake | unit_busy;
    end

    asp_clock_gate u_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Request port
    wire       req_accept = ras_req_valid & req_ready;
    wire       queue_pop;
    wire [2:0] queue_count_next = queue_count + {2'b00, req_hold_valid} - {2'b00, queue_pop};

    always @(posedge clk) begin
        if (rst) begin
            req_hold_valid <= 1'b0;
            req_ready      <= 1'b0;
        end else begin
            req_hold_valid <= req_accept;
            req_ready      <= (queue_count_next + {2'b00, req_accept}) < 3'd4;
        end
    end

    always @(posedge clk) begin
        if (req_accept) begin
            req_hold_tag <= ras_req_meshlet;
        end
    end

    assign ras_req_ready = req_ready;

    // Request queue
    wire [1:0] queue_tail = queue_head + queue_count[1:0];

    always @(posedge unit_clk) begin
        if (rst) begin
            queue_head  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count_next;
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (req_hold_valid) begin
            queue_tag[queue_tail] <= req_hold_tag;
        end
    end

    // The head's tag has a register of its own, so that the tag lookup in the
    // sequencer starts at a flop. It follows the queue head, or takes the new
    // request when that lands in an empty queue.
    reg  [7:0] head_tag;
    wire [1:0] head_next = queue_head + {1'b0, queue_pop};
    wire       queue_left = queue_count != {2'b00, queue_pop};

    always @(posedge unit_clk) begin
        if (queue_left) begin
            head_tag <= queue_tag[head_next];
        end else begin
            head_tag <= req_hold_tag;
        end
    end

    assign rq_tag = head_tag;

    // Free port
    // A free waits in its buffer while a refetch of the same tag is held at
    // the port, queued, running or still has beats at the output, so that the
    // chunk is never reclaimed under it.
    wire running = (state == STATE_TABLE) | (state == STATE_FETCH) | (state == STATE_BEAT);
    reg  free_blocked;
    integer i;

    always @* begin
        free_blocked = (req_hold_valid & (req_hold_tag == free_hold_tag))
                     | (running & (running_tag == free_hold_tag))
                     | (out_valid & (out_payload[135:128] == free_hold_tag))
                     | (skid_valid & (skid_payload[135:128] == free_hold_tag));
        for (i = 0; i < 4; i = i + 1) begin
            if ((queue_count > i[2:0]) & (queue_tag[queue_head + i[1:0]] == free_hold_tag)) begin
                free_blocked = 1'b1;
            end
        end
    end

    wire free_accept = ras_free_valid & free_ready;
    wire free_go = free_hold_valid & ~free_blocked;
    wire free_hold_next = free_accept | (free_hold_valid & free_blocked);

    always @(posedge clk) begin
        if (rst) begin
            free_hold_valid <= 1'b0;
            free_ready      <= 1'b0;
            free_send       <= 1'b0;
        end else begin
            free_hold_valid <= free_hold_next;
            free_ready      <= ~free_hold_next;
            free_send       <= free_go;
        end
    end

    always @(posedge clk) begin
        if (free_accept) begin
            free_hold_tag <= ras_free_meshlet;
        end
        if (free_go) begin
            free_send_tag <= free_hold_tag;
        end
    end

    assign ras_free_ready = free_ready;
    assign free_valid     = free_send;
    assign free_tag       = free_send_tag;

    // Head decision
    // The tag state is sampled a cycle before it is used, because it comes
    // from a 256-entry table in the sequencer. Only the head's own free could
    // change a committed state, and that free is held back while it is queued.
    wire beat_fire;
    wire decide = state == STATE_DECIDE;
    wire head_committed = sample_state == TAG_COMMITTED;
    wire head_inflight = sample_state == TAG_INFLIGHT;
    wire head_data = head_committed & ~sample_error;
    wire head_beat = ~head_inflight | sample_stalled;
    wire drained = (bursts_open == 9'd0) & ~ar_valid_q;

    assign queue_pop = decide & (head_data | head_beat);

    always @(posedge unit_clk) begin
        sample_state   <= rq_state;
        sample_error   <= rq_error;
        sample_stalled <= ring_stalled;
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            state       <= STATE_IDLE;
            running_tag <= 8'd0;
            beat_status <= STATUS_ERROR;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (queue_count != 3'd0) begin
                        state <= STATE_LOOKUP;
                    end
                end
                STATE_LOOKUP: begin
                    state <= STATE_DECIDE;
                end
                STATE_DECIDE: begin
                    if (queue_pop) begin
                        running_tag <= rq_tag;
                    end
                    if (head_data) begin
                        state <= STATE_TABLE;
                    end else if (head_beat) begin
                        state       <= STATE_BEAT;
                        beat_status <= head_inflight ? STATUS_RETRY : STATUS_ERROR;
                    end
                end
                STATE_TABLE: begin
                    if (tbl_rd_done) begin
                        state <= STATE_FETCH;
                    end
                end
                STATE_FETCH: begin
                    if (assemble_done & drained) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_BEAT: begin
                    if (beat_fire) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign tbl_rd_valid = state == STATE_TABLE;
    assign tbl_rd_tag   = running_tag;

    wire fetch_start = (state == STATE_TABLE) & tbl_rd_done;

    // AR issue
    // Bursts end on 16-beat boundaries, so none crosses 4 KB and the last one
    // before the ring end stops exactly there and wraps to offset 0.
    wire [4:0]  block_room = 5'd16 - {1'b0, ar_offset[3:0]};
    wire [4:0]  burst_beats = (ar_left < {8'd0, block_room}) ? ar_left[4:0] : block_room;
    // At most 256 rows are reserved, so nine bits of the counts are enough.
    wire [8:0]  reserved = issued[8:0] - released;
    wire        landing_room = (reserved + {4'd0, burst_beats}) <= 9'd256;
    wire [23:0] ar_offset_sum = {1'b0, ar_offset} + {19'd0, burst_beats};
    wire        ring_end = ar_offset_sum == {1'b0, cfg_ring_pages, 7'd0};
    wire [27:0] ar_page = cfg_ring_base + {12'd0, ar_offset[22:7]};

    // The size, room and wrap of the next burst are registered, and a burst
    // issues only when they were formed from the current offset and count,
    // so bursts issue at most every other cycle. Rows released meanwhile only
    // add room.
    reg         ar_prepared;
    reg  [4:0]  ar_beats;
    reg         ar_room;
    reg  [22:0] ar_offset_next;

    wire        ar_fire = ar_valid_q & ar_ready;
    wire        ar_issue = fetching
                         & ar_prepared
                         & (ar_left != 13'd0)
                         & ~error_seen
                         & ~assemble_done
                         & ar_room
                         & (~ar_valid_q | ar_ready);

    always @(posedge unit_clk) begin
        if (rst) begin
            ar_prepared <= 1'b0;
        end else begin
            ar_prepared <= ~fetch_start & ~ar_issue;
        end
    end

    always @(posedge unit_clk) begin
        ar_beats       <= burst_beats;
        ar_room        <= landing_room;
        ar_offset_next <= ring_end ? 23'd0 : ar_offset_sum[22:0];
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            ar_valid_q <= 1'b0;
        end else if (ar_issue) begin
            ar_valid_q <= 1'b1;
        end else if (ar_fire) begin
            ar_valid_q <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (ar_issue) begin
            ar_addr_q <= {ar_page, ar_offset[6:0], 5'd0};
            ar_len_q  <= {3'd0, ar_beats} - 8'd1;
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            ar_offset    <= 23'd0;
            ar_left      <= 13'd0;
            issued       <= 13'd0;
            chunk_length <= 13'd0;
        end else if (fetch_start) begin
            ar_offset    <= tbl_offset;
            ar_left      <= tbl_length;
            issued       <= 13'd0;
            chunk_length <= tbl_length;
        end else if (ar_issue) begin
            ar_offset <= ar_offset_next;
            ar_left   <= ar_left - {8'd0, ar_beats};
            issued    <= issued + {8'd0, ar_beats};
        end
    end

    assign ar_valid = ar_valid_q;
    assign ar_addr  = ar_addr_q;
    assign ar_len   = ar_len_q;

    // R beats
    wire r_end = landing_write & r_last;
    wire r_fault = landing_write & r_error;

    always @(posedge unit_clk) begin
        if (rst) begin
            arrived     <= 13'd0;
            bursts_open <= 9'd0;
            error_seen  <= 1'b0;
            error_index <= 13'd0;
            error_event <= 1'b0;
        end else begin
            error_event <= r_fault & ~error_seen;
            if (fetch_start) begin
                arrived     <= 13'd0;
                bursts_open <= 9'd0;
                error_seen  <= 1'b0;
            end else begin
                bursts_open <= bursts_open + {8'd0, ar_fire} - {8'd0, r_end};
                if (landing_write) begin
                    arrived <= arrived + 13'd1;
                end
                if (r_fault & ~error_seen) begin
                    error_seen  <= 1'b1;
                    error_index <= arrived;
                end
            end
        end
    end

    assign ev_r_error = error_event;

    // Section state
    wire [1:0] entry_held = write_pointer - assemble_pointer;
    wire [1:0] entry_unreleased = write_pointer - release_pointer;
    wire       entry_full = (entry_held == 2'd2) | (entry_unreleased == 2'd2);
    wire [1:0] entry_bad;
    wire [1:0] entry_ready;

    // The end comparisons are registered, because they lead into the beat
    // assembly. Each is cleared for the cycle after its end is written, so a
    // flag is never older than its entry and is at most one cycle late.
    generate
        for (b = 0; b < 2; b = b + 1) begin : entry_state
            reg landed;
            reg error_before;

            always @(posedge unit_clk) begin
                if (rst | fetch_start | ((parse_state == PARSE_PUSH) & (write_pointer[0] == b[0]))) begin
                    landed       <= 1'b0;
                    error_before <= 1'b0;
                end else begin
                    landed       <= arrived >= entry_end[b];
                    error_before <= error_seen & (error_index < entry_end[b]);
                end
            end

            assign entry_bad[b] = entry_invalid[b] | error_before;
            assign entry_ready[b] = ~entry_bad[b] & landed;
        end
    endgenerate

    // Header parser
    // The lane streams start after the two header words, each one where the
    // previous ends, so the start words are summed one lane per cycle.
    wire        header_read = fetching & (parse_state == PARSE_READ) & ~landing_write;
    wire        header_unreachable = (section_start >= chunk_length)
                                   | (error_seen & (error_index <= section_start));
    wire [7:0]  lane_words = header_words[8 * sum_index +: 8];
    wire [10:0] sum_next = sum_total + {3'd0, lane_words};
    wire [10:0] section_beats = (sum_total + 11'd3) >> 2;
    wire [12:0] section_end = section_start + {2'd0, section_beats};
    wire        section_invalid = ({21'd0, section_beats} > MAX_SECTION_BEATS) | (section_end > chunk_length);
    wire        slot = write_pointer[0];

    always @(posedge unit_clk) begin
        if (rst) begin
            parse_state   <= PARSE_WAIT;
            section_start <= 13'd0;
            write_pointer <= 2'd0;
        end else if (fetch_start) begin
            parse_state   <= PARSE_WAIT;
            section_start <= 13'd0;
            write_pointer <= 2'd0;
        end else if (fetching) begin
            case (parse_state)
                PARSE_WAIT: begin
                    if (~entry_full & header_unreachable) begin
                        write_pointer <= write_pointer + 2'd1;
                        parse_state   <= PARSE_STOP;
                    end else if (~entry_full & (arrived > section_start)) begin
                        parse_state <= PARSE_READ;
                    end
                end
                PARSE_READ: begin
                    if (header_read) begin
                        parse_state <= PARSE_CAPTURE;
                    end
                end
                PARSE_CAPTURE: begin
                    parse_state <= PARSE_SUM;
                end
                PARSE_SUM: begin
                    if (sum_index == 3'd7) begin
                        parse_state <= PARSE_PUSH;
                    end
                end
                PARSE_PUSH: begin
                    write_pointer <= write_pointer + 2'd1;
                    if (section_invalid | entry_last[slot]) begin
                        parse_state <= PARSE_STOP;
                    end else begin
                        section_start <= section_end;
                        parse_state   <= PARSE_WAIT;
                    end
                end
                default: begin
                    parse_state <= PARSE_STOP;
                end
            endcase
        end
    end

    always @(posedge unit_clk) begin
        if (parse_state == PARSE_CAPTURE) begin
            header_words <= landing_rdata[63:0];
            sum_index    <= 3'd0;
            sum_total    <= 11'd2;
        end else if (parse_state == PARSE_SUM) begin
            sum_index <= sum_index + 3'd1;
            sum_total <= sum_next;
        end
    end

    always @(posedge unit_clk) begin
        if (fetching & (parse_state == PARSE_WAIT) & ~entry_full & header_unreachable) begin
            entry_invalid[slot] <= 1'b1;
        end
        if (parse_state == PARSE_CAPTURE) begin
            entry_start[slot]    <= section_start;
            entry_words[slot]    <= landing_rdata[63:0];
            entry_count_m1[slot] <= landing_rdata[70:64];
            entry_first[slot]    <= landing_rdata[79:72];
            entry_attr[slot]     <= landing_rdata[83:80];
            entry_last[slot]     <= landing_rdata[84];
            entry_invalid[slot]  <= 1'b0;
        end
        if ((parse_state == PARSE_SUM) & (sum_index != 3'd7)) begin
            entry_lane_start[8 * slot + sum_index + 1] <= sum_next[8:0];
        end
        if (parse_state == PARSE_PUSH) begin
            entry_end[slot] <= section_end;
            if (section_invalid) begin
                entry_invalid[slot] <= 1'b1;
            end
        end
    end

    // Release of landing rows
    reg release_go;
    integer j;

    always @* begin
        release_go = (release_pointer != write_pointer) & ~entry_bad[release_pointer[0]];
        for (j = 0; j < 4; j = j + 1) begin
            if (done_pointer[j] == release_pointer) begin
                release_go = 1'b0;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            release_pointer <= 2'd0;
            released        <= 9'd0;
        end else if (fetch_start) begin
            release_pointer <= 2'd0;
            released        <= 9'd0;
        end else if (release_go) begin
            release_pointer <= release_pointer + 2'd1;
            released        <= entry_end[release_pointer[0]][8:0];
        end
    end

    // Lane section pointers
    integer m;

    always @(posedge unit_clk) begin
        if (rst | fetch_start) begin
            for (m = 0; m < 4; m = m + 1) begin
                take_pointer[m] <= 2'd0;
                done_pointer[m] <= 2'd0;
            end
        end else begin
            for (m = 0; m < 4; m = m + 1) begin
                if (lane_take[m]) begin
                    take_pointer[m] <= take_pointer[m] + 2'd1;
                end
                if (lane_done[m]) begin
                    done_pointer[m] <= done_pointer[m] + 2'd1;
                end
            end
        end
    end

    // Landing banks
    // R writes take all four banks and always win, then the header read,
    // then the eight lane streams by a priority that rotates every cycle.

    // First request at or above the rotate position, else the lowest. The
    // mask of those positions is kept in flops beside the rotate count, and
    // from it each pair of requesters gets a flag that says which goes first
    // (bit 8n+m set when requester m goes before n). The keep attribute holds
    // the flags apart in synthesis, so that each pick is two gates deep after
    // the requests.
    (* keep *) wire [63:0] ahead;

    generate
        for (l = 0; l < 8; l = l + 1) begin : order
            for (b = 0; b < 8; b = b + 1) begin : rival
                if (b < l) begin : lower
                    assign ahead[8 * l + b] = rotate_mask[b] | ~rotate_mask[l];
                end else if (b > l) begin : upper
                    assign ahead[8 * l + b] = rotate_mask[b] & ~rotate_mask[l];
                end else begin : self
                    assign ahead[8 * l + b] = 1'b0;
                end
            end
        end
    endgenerate

    function [7:0] rotate_pick;
        input [7:0]  request;
        input [63:0] first;
        integer      n;
        begin
            for (n = 0; n < 8; n = n + 1) begin
                rotate_pick[n] = request[n] & ~(|(request & first[8 * n +: 8]));
            end
        end
    endfunction

    always @(posedge unit_clk) begin
        if (rst) begin
            rotate      <= 3'd0;
            rotate_mask <= 8'hff;
        end else begin
            rotate      <= rotate + 3'd1;
            rotate_mask <= 8'hff << (rotate + 3'd1);
        end
    end

    wire [8*4-1:0] bank_grant;

    generate
        for (b = 0; b < 4; b = b + 1) begin : landing
            wire        header_here = header_read & (b < 2);
            wire [7:0]  candidates;
            wire [7:0]  grant;
            reg  [7:0]  grant_row;
            wire        ce;
            wire [7:0]  addr;
            integer     k;

            for (l = 0; l < 8; l = l + 1) begin : requester
                assign candidates[l] = lane_request[l] & (lane_bank[2 * l +: 2] == b);
            end

            assign grant = (landing_write | header_here) ? 8'd0 : rotate_pick(candidates, ahead);
            assign bank_grant[8 * b +: 8] = grant;

            always @* begin
                grant_row = 8'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    grant_row = grant_row | ({8{grant[k]}} & lane_row[8 * k +: 8]);
                end
            end

            assign ce = landing_write | header_here | (|grant);
            assign addr = landing_write ? arrived[7:0] : (header_here ? section_start[7:0] : grant_row);

            asp_sram_256x64 u_sram (
                .clk   (landing_clk[b]),
                .ce    (ce),
                .we    (landing_write),
                .addr  (addr),
                .wdata (r_data[64 * b +: 64]),
                .rdata (landing_rdata[64 * b +: 64])
            );
        end
    endgenerate

    assign lane_grant = bank_grant[7:0] | bank_grant[15:8] | bank_grant[23:16] | bank_grant[31:24];

    // Unpack lanes. Each has a copy of the root gate, with its own awake flop
    // and reset copy, which also clocks the landing bank of the same index.
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            wire       lane_clk;
            wire       entry = take_pointer[l][0];
            wire       offered = (take_pointer[l] != write_pointer) & entry_ready[entry];
            wire [8:0] start_low = (l == 0) ? 9'd2 : entry_lane_start[8 * entry + l];
            reg        awake;

            (* keep *)
            always @(posedge clk) begin
                awake <= lane_rst[l] | unit_wake | unit_busy;
            end

            asp_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_rst[l] | unit_wake | awake),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            assign landing_clk[l] = lane_clk;

            asp_unpack_lane #(
                .GROUP_SIZE (GROUP_SIZE)
            ) u_lane (
                .clk            (lane_clk),
                .rst            (lane_rst[l]),
                .sec_valid      (offered & fetching),
                .sec_take       (lane_take[l]),
                .sec_base       ({entry_start[entry][7:0], 2'b00}),
                .sec_start_low  (start_low),
                .sec_start_high (entry_lane_start[8 * entry + l + 4]),
                .sec_words_low  (entry_words[entry][8 * l +: 8]),
                .sec_words_high (entry_words[entry][8 * (l + 4) +: 8]),
                .sec_count_m1   (entry_count_m1[entry]),
                .sec_done       (lane_done[l]),
                .rd_request     (lane_request[2 * l +: 2]),
                .rd_bank        (lane_bank[4 * l +: 4]),
                .rd_row         (lane_row[16 * l +: 16]),
                .rd_grant       (lane_grant[2 * l +: 2]),
                .landing_data   (landing_rdata),
                .value_valid    (lane_value_valid[l]),
                .value_data     (lane_value[32 * l +: 32]),
                .value_pop      (lane_pop)
            );
        end
    endgenerate

    // Beat assembly
    wire        assemble_slot = assemble_pointer[0];
    wire        assemble_present = fetching & (assemble_pointer != write_pointer) & ~assemble_done;
    wire        assemble_error = assemble_present & entry_bad[assemble_slot];
    wire        assemble_data = assemble_present & ~entry_bad[assemble_slot] & (&lane_value_valid);
    wire        vertex_last = assemble_index == entry_count_m1[assemble_slot];
    wire        beat_last = assemble_high & vertex_last & entry_last[assemble_slot];
    wire        beat_valid = assemble_error | assemble_data | (state == STATE_BEAT);

    // The vertex number is counted beside the index, so that no adder sits
    // in front of the output register. A section's first vertex is read from
    // its entry, which may still be unwritten when the section before ends.
    reg         assemble_start;
    reg  [7:0]  assemble_vertex;
    wire [7:0]  beat_vertex = assemble_start ? entry_first[assemble_slot] : assemble_vertex;
    reg  [151:0] beat_payload;

    always @* begin
        if (assemble_data) begin
            beat_payload = {STATUS_DATA, beat_last, assemble_high, beat_vertex,
                            entry_attr[assemble_slot], running_tag, lane_value};
        end else begin
            beat_payload = {(fetching ? STATUS_ERROR : beat_status), 1'b1, 1'b0, 8'd0,
                            4'd0, running_tag, 128'd0};
        end
    end

    assign beat_fire = beat_valid & ~skid_valid;
    assign lane_pop = beat_fire & assemble_data;

    always @(posedge unit_clk) begin
        if (rst | fetch_start) begin
            assemble_pointer <= 2'd0;
            assemble_index   <= 7'd0;
            assemble_high    <= 1'b0;
            assemble_done    <= 1'b0;
            assemble_start   <= 1'b1;
        end else if (beat_fire & assemble_error) begin
            assemble_done <= 1'b1;
        end else if (lane_pop) begin
            assemble_high <= ~assemble_high;
            if (assemble_high & vertex_last) begin
                assemble_index   <= 7'd0;
                assemble_pointer <= assemble_pointer + 2'd1;
                assemble_done    <= entry_last[assemble_slot];
                assemble_start   <= 1'b1;
            end else if (assemble_high) begin
                assemble_index <= assemble_index + 7'd1;
                assemble_start <= 1'b0;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (lane_pop & assemble_high) begin
            assemble_vertex <= beat_vertex + 8'd1;
        end
    end

    // Output port
    // The port register takes a beat from the skid entry first. The skid data
    // is loaded with every beat accepted from inside, so that only its valid
    // bit, a port register, depends on ras_ready.
    wire out_free = ~out_valid | ras_ready;

    always @(posedge unit_clk) begin
        if (beat_fire) begin
            skid_payload <= beat_payload;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid | beat_fire;
            end
            skid_valid <= skid_valid ? ~out_free : (beat_fire & ~out_free);
        end
    end

    wire [151:0] out_next = skid_valid ? skid_payload : beat_payload;

    always @(posedge clk) begin
        if (rst) begin
            out_payload[151:128] <= 24'd0;
        end else if (out_free) begin
            out_payload[151:128] <= out_next[151:128];
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            out_payload[127:0] <= out_next[127:0];
        end
    end

    assign ras_valid   = out_valid;
    assign ras_data    = out_payload[127:0];
    assign ras_meshlet = out_payload[135:128];
    assign ras_attr    = out_payload[139:136];
    assign ras_vertex  = out_payload[147:140];
    assign ras_high    = out_payload[148];
    assign ras_last    = out_payload[149];
    assign ras_status  = out_payload[151:150];

endmodule
