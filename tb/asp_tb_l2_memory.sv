// L2 fabric model: AXI4 subordinate with a memory window, back-pressure and error injection
`timescale 1ns/1ps

module asp_tb_l2_memory #(
    parameter int DEPTH = 16384
) (
    input  logic         clk,
    input  logic         fabric_reset,
    input  logic [31:0]  seed,

    input  logic [39:0]  window_base,
    input  logic [31:0]  window_beats,
    input  logic [3:0]   expect_wid,
    input  logic [3:0]   expect_rid,
    input  logic         zero_strobe_ok,

    input  logic [7:0]   aw_ready_pct,
    input  logic [7:0]   w_ready_pct,
    input  logic         w_ready_toggle,
    input  logic [7:0]   ar_ready_pct,
    input  logic [7:0]   r_valid_pct,
    input  logic         r_back_to_back,
    input  logic [15:0]  b_latency_min,
    input  logic [15:0]  b_latency_max,
    input  logic [15:0]  r_latency_min,
    input  logic [15:0]  r_latency_max,
    input  logic         b_hold,

    input  logic         b_error_set,
    input  logic [31:0]  b_error_position,
    input  logic         r_error_set,
    input  logic [31:0]  r_error_position,
    input  logic         r_stall_set,
    input  logic [31:0]  r_stall_position,
    input  logic [15:0]  r_stall_cycles,
    output logic         b_error_armed,
    output logic         r_error_armed,
    output logic         r_stall_armed,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [3:0]   axi_awid,
    input  logic [39:0]  axi_awaddr,
    input  logic [7:0]   axi_awlen,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [255:0] axi_wdata,
    input  logic [31:0]  axi_wstrb,
    input  logic         axi_wlast,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [3:0]   axi_bid,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [3:0]   axi_arid,
    input  logic [39:0]  axi_araddr,
    input  logic [7:0]   axi_arlen,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [3:0]   axi_rid,
    output logic [255:0] axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rlast,

    output logic         w_event,
    output logic         w_event_zero,
    output logic [39:0]  w_event_addr,
    output logic [255:0] w_event_data,
    output logic         b_event,
    output logic         b_event_error,
    output logic [39:0]  b_event_addr,
    output logic [7:0]   b_event_len,
    output logic [31:0]  b_event_count,
    output logic         r_error_event,
    output logic [31:0]  w_owed,
    output logic [31:0]  b_owed,
    output logic [31:0]  r_owed,
    output logic [31:0]  aw_count,
    output logic [31:0]  ar_count,
    output logic [31:0]  w_count,
    output logic [31:0]  errors
);

    logic [255:0] memory [DEPTH];

    // accepted write bursts waiting for W data
    logic [39:0] aw_address_queue [$];
    logic [7:0]  aw_length_queue [$];
    logic        aw_error_queue [$];
    int          write_beat;

    // write responses waiting to be sent
    longint      b_due_queue [$];
    logic [39:0] b_address_queue [$];
    logic [7:0]  b_length_queue [$];
    logic        b_error_queue [$];
    logic [31:0] b_count_queue [$];

    // accepted read bursts
    longint      r_due_queue [$];
    logic [39:0] r_address_queue [$];
    logic [7:0]  r_length_queue [$];
    int          read_beat;

    longint      cycle;
    longint      r_stall_end;
    logic [31:0] random_state;
    logic [31:0] data_beats;
    logic        r_free;

    // After an AXI_ID change, requests already made may still carry the
    // earlier ID, up to the first one that carries the new ID.
    logic [3:0]   wid_now;
    logic [3:0]   wid_earlier;
    logic         wid_changing;
    logic [3:0]   rid_now;
    logic [3:0]   rid_earlier;
    logic         rid_changing;

    // previous-cycle handshake state for the stability rules
    logic         aw_waiting;
    logic [51:0]  aw_held;
    logic         w_waiting;
    logic [288:0] w_held;
    logic         ar_waiting;
    logic [51:0]  ar_held;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic logic chance(input logic [7:0] percent);
        return (next_random() % 100) < percent;
    endfunction

    function automatic longint latency(input logic [15:0] low, input logic [15:0] high);
        if (high <= low)
            return longint'(low);
        return longint'(low) + longint'(next_random() % (high - low + 1));
    endfunction

    function automatic logic [31:0] position(input logic [39:0] address);
        return 32'((address - window_base) >> 5);
    endfunction

    function automatic logic burst_covers(input logic [39:0] address, input logic [7:0] length,
                                          input logic [31:0] target);
        logic [31:0] first;
        first = position(address);
        return target >= first && target <= first + 32'(length);
    endfunction

    // The R beat of the armed ring position waits r_stall_cycles from the
    // cycle in which it could first have been sent.
    function automatic logic r_stalled();
        logic [39:0] address;
        if (!r_stall_armed)
            return 1'b0;
        address = r_address_queue[0] + 40'(read_beat * 32);
        if (position(address) != r_stall_position)
            return 1'b0;
        if (r_stall_end < 0)
            r_stall_end = cycle + longint'(r_stall_cycles);
        return cycle < r_stall_end;
    endfunction

    task automatic report(input string text);
        $display("BENCH FAIL axi: %s at %0t ns", text, $time);
        errors <= errors + 1;
    endtask

    task automatic check_request(input string channel, input logic [39:0] address, input logic [7:0] length,
                                 input logic [3:0] id, input logic [3:0] expected_id, input logic earlier_ok,
                                 input logic [3:0] earlier_id);
        if (length > 8'd15)
            report($sformatf("%s burst of %0d beats", channel, length + 1));
        if (address[4:0] != 5'd0)
            report($sformatf("%s address %h not 32-byte aligned", channel, address));
        if (32'(address[11:5]) + 32'(length) > 32'd127)
            report($sformatf("%s burst at %h, %0d beats, crosses a 4 KB boundary", channel, address, length + 1));
        if (address < window_base || position(address) + 32'(length) >= window_beats)
            report($sformatf("%s burst at %h, %0d beats, outside the ring", channel, address, length + 1));
        if (id != expected_id && !(earlier_ok && id == earlier_id))
            report($sformatf("%s ID %0d, expected %0d", channel, id, expected_id));
    endtask

    initial begin
        for (int index = 0; index < DEPTH; index++)
            memory[index] = '0;
        errors = 0;
    end

    always @(posedge clk) begin
        w_event <= 1'b0;
        b_event <= 1'b0;
        r_error_event <= 1'b0;

        if (fabric_reset) begin
            aw_address_queue.delete();
            aw_length_queue.delete();
            aw_error_queue.delete();
            b_due_queue.delete();
            b_address_queue.delete();
            b_length_queue.delete();
            b_error_queue.delete();
            b_count_queue.delete();
            r_due_queue.delete();
            r_address_queue.delete();
            r_length_queue.delete();
            write_beat = 0;
            read_beat = 0;
            cycle = 0;
            random_state = seed | 32'h1;
            data_beats = 0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_bid <= '0;
            axi_bresp <= '0;
            axi_rvalid <= 1'b0;
            axi_rid <= '0;
            axi_rdata <= '0;
            axi_rresp <= '0;
            axi_rlast <= 1'b0;
            aw_waiting <= 1'b0;
            w_waiting <= 1'b0;
            ar_waiting <= 1'b0;
            aw_held <= '0;
            w_held <= '0;
            ar_held <= '0;
            b_error_armed <= 1'b0;
            r_error_armed <= 1'b0;
            r_stall_armed <= 1'b0;
            r_stall_end = -1;
            w_owed <= 0;
            b_owed <= 0;
            r_owed <= 0;
            aw_count <= 0;
            ar_count <= 0;
            w_count <= 0;
            w_event_zero <= 1'b0;
            w_event_addr <= '0;
            w_event_data <= '0;
            b_event_error <= 1'b0;
            b_event_addr <= '0;
            b_event_len <= '0;
            b_event_count <= '0;
            wid_now <= expect_wid;
            wid_earlier <= expect_wid;
            wid_changing <= 1'b0;
            rid_now <= expect_rid;
            rid_earlier <= expect_rid;
            rid_changing <= 1'b0;
        end else begin
            cycle = cycle + 1;

            if (b_error_set)
                b_error_armed <= 1'b1;
            if (r_error_set)
                r_error_armed <= 1'b1;
            if (r_stall_set) begin
                r_stall_armed <= 1'b1;
                r_stall_end = -1;
            end

            // valid/ready stability
            if (aw_waiting && (!axi_awvalid || aw_held != {axi_awid, axi_awlen, axi_awaddr}))
                report("AW dropped or changed before it was accepted");
            if (w_waiting && (!axi_wvalid || w_held != {axi_wlast, axi_wstrb, axi_wdata}))
                report("W dropped or changed before it was accepted");
            if (ar_waiting && (!axi_arvalid || ar_held != {axi_arid, axi_arlen, axi_araddr}))
                report("AR dropped or changed before it was accepted");
            aw_waiting <= axi_awvalid && !axi_awready;
            aw_held <= {axi_awid, axi_awlen, axi_awaddr};
            w_waiting <= axi_wvalid && !axi_wready;
            w_held <= {axi_wlast, axi_wstrb, axi_wdata};
            ar_waiting <= axi_arvalid && !axi_arready;
            ar_held <= {axi_arid, axi_arlen, axi_araddr};

            // ID changes
            if (expect_wid != wid_now) begin
                wid_earlier <= wid_now;
                wid_now <= expect_wid;
                wid_changing <= 1'b1;
            end else if (axi_awvalid && axi_awready && axi_awid == expect_wid) begin
                wid_changing <= 1'b0;
            end
            if (expect_rid != rid_now) begin
                rid_earlier <= rid_now;
                rid_now <= expect_rid;
                rid_changing <= 1'b1;
            end else if (axi_arvalid && axi_arready && axi_arid == expect_rid) begin
                rid_changing <= 1'b0;
            end

            // write address
            if (axi_awvalid && axi_awready) begin
                check_request("AW", axi_awaddr, axi_awlen, axi_awid, expect_wid, wid_changing || expect_wid != wid_now,
                              expect_wid != wid_now ? wid_now : wid_earlier);
                aw_address_queue.push_back(axi_awaddr);
                aw_length_queue.push_back(axi_awlen);
                aw_error_queue.push_back(b_error_armed && burst_covers(axi_awaddr, axi_awlen, b_error_position));
                if (b_error_armed && burst_covers(axi_awaddr, axi_awlen, b_error_position))
                    b_error_armed <= 1'b0;
                aw_count <= aw_count + 1;
            end

            // write data
            if (axi_wvalid && aw_address_queue.size() == 0 && !axi_awvalid)
                report("W beat driven before its AW was presented");
            if (axi_wvalid && axi_wready) begin
                if (aw_address_queue.size() == 0) begin
                    report("W beat accepted with no burst open");
                end else begin
                    if (axi_wlast != (write_beat == int'(aw_length_queue[0])))
                        report($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", axi_wlast, write_beat,
                                         aw_length_queue[0] + 1));
                    if (axi_wstrb == '0) begin
                        if (!zero_strobe_ok)
                            report("W beat with zero strobes outside a core-reset quiesce");
                    end else if (axi_wstrb != '1) begin
                        report($sformatf("partial write strobes %h", axi_wstrb));
                    end else begin
                        memory[position(aw_address_queue[0] + 40'(write_beat * 32)) % DEPTH] <= axi_wdata;
                        data_beats = data_beats + 1;
                    end
                    w_event <= 1'b1;
                    w_event_zero <= axi_wstrb == '0;
                    w_event_addr <= aw_address_queue[0] + 40'(write_beat * 32);
                    w_event_data <= axi_wdata;
                    w_count <= w_count + 1;
                    if (write_beat == int'(aw_length_queue[0])) begin
                        b_due_queue.push_back(cycle + latency(b_latency_min, b_latency_max));
                        b_address_queue.push_back(aw_address_queue[0]);
                        b_length_queue.push_back(aw_length_queue[0]);
                        b_error_queue.push_back(aw_error_queue[0]);
                        b_count_queue.push_back(data_beats);
                        void'(aw_address_queue.pop_front());
                        void'(aw_length_queue.pop_front());
                        void'(aw_error_queue.pop_front());
                        write_beat = 0;
                    end else begin
                        write_beat = write_beat + 1;
                    end
                end
            end

            // write response
            if (axi_bvalid && axi_bready) begin
                b_event <= 1'b1;
                b_event_error <= axi_bresp[1];
                b_event_addr <= b_address_queue[0];
                b_event_len <= b_length_queue[0];
                b_event_count <= b_count_queue[0];
                void'(b_due_queue.pop_front());
                void'(b_address_queue.pop_front());
                void'(b_length_queue.pop_front());
                void'(b_error_queue.pop_front());
                void'(b_count_queue.pop_front());
                axi_bvalid <= 1'b0;
            end else if (!axi_bvalid && !b_hold && b_due_queue.size() > 0 && b_due_queue[0] <= cycle) begin
                axi_bvalid <= 1'b1;
                axi_bid <= expect_wid;
                axi_bresp <= b_error_queue[0] ? 2'b10 : 2'b00;
            end

            // read address
            if (axi_arvalid && axi_arready) begin
                check_request("AR", axi_araddr, axi_arlen, axi_arid, expect_rid, rid_changing || expect_rid != rid_now,
                              expect_rid != rid_now ? rid_now : rid_earlier);
                r_due_queue.push_back(cycle + latency(r_latency_min, r_latency_max));
                r_address_queue.push_back(axi_araddr);
                r_length_queue.push_back(axi_arlen);
                ar_count <= ar_count + 1;
            end

            // read data, by default with a cycle between beats
            r_free = !axi_rvalid;
            if (axi_rvalid && axi_rready) begin
                axi_rvalid <= 1'b0;
                r_free = r_back_to_back;
                if (axi_rlast) begin
                    void'(r_due_queue.pop_front());
                    void'(r_address_queue.pop_front());
                    void'(r_length_queue.pop_front());
                    read_beat = 0;
                end else begin
                    read_beat = read_beat + 1;
                end
            end
            if (r_free && r_due_queue.size() > 0 && r_due_queue[0] <= cycle && !r_stalled() && chance(r_valid_pct)) begin
                logic [39:0] address;
                address = r_address_queue[0] + 40'(read_beat * 32);
                axi_rvalid <= 1'b1;
                axi_rid <= expect_rid;
                axi_rdata <= memory[position(address) % DEPTH];
                axi_rlast <= read_beat == int'(r_length_queue[0]);
                axi_rresp <= 2'b00;
                if (r_stall_armed && position(address) == r_stall_position)
                    r_stall_armed <= 1'b0;
                if (r_error_armed && position(address) == r_error_position) begin
                    axi_rresp <= 2'b10;
                    r_error_armed <= 1'b0;
                    r_error_event <= 1'b1;
                end
            end

            // ready choices for the next cycle, WREADY optionally alternating
            axi_awready <= chance(aw_ready_pct);
            axi_wready <= aw_address_queue.size() > 0 && (w_ready_toggle ? !axi_wready : chance(w_ready_pct));
            axi_arready <= chance(ar_ready_pct);

            // amounts still owed to or by the block
            begin
                int beats;
                int reads;
                beats = 0;
                foreach (aw_length_queue[index])
                    beats = beats + int'(aw_length_queue[index]) + 1;
                reads = 0;
                foreach (r_length_queue[index])
                    reads = reads + int'(r_length_queue[index]) + 1;
                w_owed <= 32'(beats - write_beat);
                b_owed <= 32'(aw_length_queue.size() + b_due_queue.size());
                r_owed <= 32'(reads - read_beat);
            end
        end
    end

endmodule
