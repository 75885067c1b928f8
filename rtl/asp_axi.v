// AXI4 manager on the north edge. The write-data register gathers each beat
// from the four quad registers and the section header, and the beat then waits
// in an eight-beat W FIFO until the AW of its burst has been presented. It
// leaves through two entries that take turns as the W port register, so
// axi_wready moves only a read select and two valid bits. On a core reset
// alone the manager quiesces: it finishes every presented burst with
// zero-strobe beats and takes every owed B and R before it is reset itself.
module asp_axi (
    input              clk,
    input              rst,
    input              scan_en,
    input              quiesce,
    output             quiesce_done,
    input  [3:0]       cfg_awid,
    input  [3:0]       cfg_arid,
    input  [4*64-1:0]  rd_quad_data,
    input              wd_valid,
    input  [4*3-1:0]   wd_src,
    input  [4*6-1:0]   wd_select,
    input  [127:0]     wd_header,
    input              wd_push,
    output             wd_credit,
    input              aw_valid,
    output             aw_ready,
    input  [39:0]      aw_addr,
    input  [7:0]       aw_len,
    output             b_valid,
    output             b_error,
    input              ar_valid,
    output             ar_ready,
    input  [39:0]      ar_addr,
    input  [7:0]       ar_len,
    output             r_valid,
    output [255:0]     r_data,
    output             r_error,
    output             r_last,
    output             axi_awvalid,
    input              axi_awready,
    output [3:0]       axi_awid,
    output [39:0]      axi_awaddr,
    output [7:0]       axi_awlen,
    output             axi_wvalid,
    input              axi_wready,
    output [255:0]     axi_wdata,
    output [31:0]      axi_wstrb,
    output             axi_wlast,
    input              axi_bvalid,
    output             axi_bready,
    input  [3:0]       axi_bid,
    input  [1:0]       axi_bresp,
    output             axi_arvalid,
    input              axi_arready,
    output [3:0]       axi_arid,
    output [39:0]      axi_araddr,
    output [7:0]       axi_arlen,
    input              axi_rvalid,
    output             axi_rready,
    input  [3:0]       axi_rid,
    input  [255:0]     axi_rdata,
    input  [1:0]       axi_rresp,
    input              axi_rlast
);

    genvar i;

    wire interior_clk;
    wire interior_busy;
    wire interior_wake;
    wire interior_enable;
    reg  interior_awake;

    // Port registers
    reg         awvalid_q;
    reg  [3:0]  awid_q;
    reg  [39:0] awaddr_q;
    reg  [7:0]  awlen_q;
    reg  [1:0]  w_valid;
    reg         w_write_ptr;
    reg  [4:0]  w_read_select;
    reg  [255:0] w_data0;
    reg  [255:0] w_data1;
    reg  [31:0] w_strb0;
    reg  [31:0] w_strb1;
    reg         w_last0;
    reg         w_last1;
    reg         arvalid_q;
    reg  [3:0]  arid_q;
    reg  [39:0] araddr_q;
    reg  [7:0]  arlen_q;
    reg         bready_q;
    reg         bvalid_q;
    reg         bresp_q;
    reg         rready_q;
    reg         rvalid_q;
    reg  [255:0] rdata_q;
    reg         rresp_q;
    reg         rlast_q;

    // Interior
    wire [255:0] gather;
    reg          gather_full;
    wire [8*256-1:0] wfifo_bus;
    wire [255:0] wfifo_head;
    reg  [3:0]   wfifo_write_ptr;
    reg  [3:0]   wfifo_read_ptr;
    reg  [4*8-1:0] wfifo_select;
    reg          credit_q;
    reg  [43:0]  awq [0:1];
    reg  [1:0]   awq_count;
    reg          awq_write_ptr;
    reg          awq_read_ptr;
    reg  [43:0]  arq [0:1];
    reg  [1:0]   arq_count;
    reg          arq_write_ptr;
    reg          arq_read_ptr;
    reg  [3:0]   wlen_fifo [0:15];
    reg  [4:0]   wlen_count;
    reg  [3:0]   wlen_write_ptr;
    reg  [3:0]   wlen_read_ptr;
    reg  [3:0]   wbeat;
    reg  [5:0]   b_owed;
    reg  [9:0]   r_owed;
    reg          quiesce_done_q;

    wire [3:0]   wfifo_used = wfifo_write_ptr - wfifo_read_ptr;
    wire [3:0]   wlen_head  = wlen_fifo[wlen_read_ptr];
    wire         w_owed     = (wlen_count != 5'd0);
    wire         w_beat     = w_owed & (quiesce | (wfifo_used != 4'd0));
    wire         w_load     = ~(&w_valid) & w_beat;
    wire         w_pop      = w_load & ~quiesce;
    wire         w_end      = (wbeat == wlen_head);
    wire         aw_free    = ~awvalid_q & (awq_count != 2'd0);
    wire         aw_load    = aw_free & ~quiesce & ~wlen_count[4];
    wire         ar_free    = ~arvalid_q & (arq_count != 2'd0);
    wire         ar_load    = ar_free & ~quiesce;
    wire         aw_push    = aw_valid & ~awq_count[1];
    wire         ar_push    = ar_valid & ~arq_count[1];
    wire [43:0]  awq_head   = awq[awq_read_ptr];
    wire [43:0]  arq_head   = arq[arq_read_ptr];

    // Clock gate of the interior
    assign interior_busy = gather_full
                         | (wfifo_used != 4'd0)
                         | credit_q
                         | (awq_count != 2'd0)
                         | (arq_count != 2'd0)
                         | w_owed
                         | (b_owed != 6'd0)
                         | (r_owed != 10'd0)
                         | bvalid_q
                         | rvalid_q
                         | quiesce_done_q;

    // Requests and responses open the gate straight from their flops, and the
    // interior's own work is registered a cycle ahead.
    assign interior_wake = quiesce | wd_valid | aw_valid | ar_valid | bvalid_q | rvalid_q;

    always @(posedge clk) begin
        interior_awake <= rst | interior_wake | interior_busy;
    end

    assign interior_enable = rst | interior_wake | interior_awake;

    asp_clock_gate u_gate (
        .clk         (clk),
        .enable      (interior_enable),
        .test_enable (scan_en),
        .gated_clk   (interior_clk)
    );

    // Write-data register, edge 4 of the drain pipeline. Its word gates and
    // the FIFO entry gates take the free clock with the interior enable, so
    // that no flop sits behind two gates.
    generate
        for (i = 0; i < 4; i = i + 1) begin : word
            wire       word_clk;
            wire [2:0] source = wd_src[3 * i +: 3];
            wire [5:0] select = wd_select[6 * i +: 6];
            reg [63:0] data;

            asp_clock_gate u_gate (
                .clk         (clk),
                .enable      (interior_enable & wd_valid & (source != 3'd7)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            // A slot with no select bit set takes a zero word
            always @(posedge word_clk) begin
                data <= ({64{select[0]}} & rd_quad_data[63:0])
                      | ({64{select[1]}} & rd_quad_data[127:64])
                      | ({64{select[2]}} & rd_quad_data[191:128])
                      | ({64{select[3]}} & rd_quad_data[255:192])
                      | ({64{select[4]}} & wd_header[63:0])
                      | ({64{select[5]}} & wd_header[127:64]);
            end

            assign gather[64 * i +: 64] = data;
        end
    endgenerate

    // W FIFO
    always @(posedge interior_clk) begin
        if (rst) begin
            gather_full     <= 1'b0;
            wfifo_write_ptr <= 4'd0;
        end else begin
            gather_full <= wd_valid & wd_push;
            if (gather_full) begin
                wfifo_write_ptr <= wfifo_write_ptr + 4'd1;
            end
        end
    end

    // The read side follows the W port entries, so it sits on the free clock
    // with the port registers. Each 64-bit word of the head has its own one-hot
    // copy of the read pointer, so no select bit drives more than 64
    // multiplexer legs.
    always @(posedge clk) begin
        if (rst) begin
            wfifo_read_ptr <= 4'd0;
            wfifo_select   <= {4{8'd1}};
            credit_q       <= 1'b0;
        end else begin
            credit_q <= w_pop;
            if (w_pop) begin
                wfifo_read_ptr <= wfifo_read_ptr + 4'd1;
                wfifo_select   <= {wfifo_select[30:24], wfifo_select[31],
                                   wfifo_select[22:16], wfifo_select[23],
                                   wfifo_select[14:8], wfifo_select[15],
                                   wfifo_select[6:0], wfifo_select[7]};
            end
        end
    end

    // Each entry has its own clock gate, which costs one cell instead of a
    // hold multiplexer on each of its 256 flops.
    generate
        for (i = 0; i < 8; i = i + 1) begin : entry
            localparam [2:0] INDEX = i;
            wire        entry_clk;
            reg [255:0] data;

            asp_clock_gate u_gate (
                .clk         (clk),
                .enable      (interior_enable & gather_full & (wfifo_write_ptr[2:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= gather;
            end

            assign wfifo_bus[256 * i +: 256] = data;
        end
    endgenerate

    // FIFO head
    generate
        for (i = 0; i < 4; i = i + 1) begin : head
            reg [63:0] data;
            integer    e;

            always @* begin
                data = 64'd0;
                for (e = 0; e < 8; e = e + 1) begin
                    data = data | ({64{wfifo_select[8 * i + e]}} & wfifo_bus[256 * e + 64 * i +: 64]);
                end
            end

            assign wfifo_head[64 * i +: 64] = data;
        end
    endgenerate

    assign wd_credit = credit_q;

    // AW and AR queues
    always @(posedge interior_clk) begin
        if (rst) begin
            awq_count     <= 2'd0;
            awq_write_ptr <= 1'b0;
            awq_read_ptr  <= 1'b0;
            arq_count     <= 2'd0;
            arq_write_ptr <= 1'b0;
            arq_read_ptr  <= 1'b0;
        end else begin
            awq_count <= awq_count + {1'b0, aw_push} - {1'b0, aw_load};
            arq_count <= arq_count + {1'b0, ar_push} - {1'b0, ar_load};
            if (aw_push) begin
                awq_write_ptr <= ~awq_write_ptr;
            end
            if (aw_load) begin
                awq_read_ptr <= ~awq_read_ptr;
            end
            if (ar_push) begin
                arq_write_ptr <= ~arq_write_ptr;
            end
            if (ar_load) begin
                arq_read_ptr <= ~arq_read_ptr;
            end
        end
    end

    always @(posedge interior_clk) begin
        if (aw_push) begin
            awq[awq_write_ptr] <= {aw_len[3:0], aw_addr};
        end
        if (ar_push) begin
            arq[arq_write_ptr] <= {ar_len[3:0], ar_addr};
        end
    end

    assign aw_ready = ~awq_count[1];
    assign ar_ready = ~arq_count[1];

    // Bursts presented on AW whose W beats are still owed. The counters follow
    // the W port entries, so they sit on the free clock.
    always @(posedge interior_clk) begin
        if (rst) begin
            wlen_write_ptr <= 4'd0;
        end else if (aw_load) begin
            wlen_write_ptr <= wlen_write_ptr + 4'd1;
        end
    end

    wire [4:0] wlen_count_kept = wlen_count + {4'd0, aw_load};
    wire [4:0] wlen_count_ended = wlen_count_kept - 5'd1;

    always @(posedge clk) begin
        if (rst) begin
            wlen_count    <= 5'd0;
            wlen_read_ptr <= 4'd0;
            wbeat         <= 4'd0;
        end else begin
            wlen_count <= (w_load & w_end) ? wlen_count_ended : wlen_count_kept;
            if (w_load) begin
                if (w_end) begin
                    wlen_read_ptr <= wlen_read_ptr + 4'd1;
                    wbeat         <= 4'd0;
                end else begin
                    wbeat <= wbeat + 4'd1;
                end
            end
        end
    end

    // The free slot at the write pointer takes the length of the queue head
    // whenever the AW register is free, and aw_load only moves the pointer.
    // This keeps the quiesce term off the 64 slot flops.
    always @(posedge interior_clk) begin
        if (aw_free & ~wlen_count[4]) begin
            wlen_fifo[wlen_write_ptr] <= awq_head[43:40];
        end
    end

    // Responses still owed, counted for the quiesce
    always @(posedge interior_clk) begin
        if (rst) begin
            b_owed         <= 6'd0;
            r_owed         <= 10'd0;
            quiesce_done_q <= 1'b0;
        end else begin
            b_owed <= b_owed + {5'd0, aw_load} - {5'd0, bvalid_q};
            r_owed <= r_owed + (ar_load ? {6'd0, arq_head[43:40]} + 10'd1 : 10'd0) - {9'd0, rvalid_q};
            quiesce_done_q <= quiesce & ~awvalid_q & ~w_owed & (w_valid == 2'b00) & (b_owed == 6'd0)
                            & ~arvalid_q & (r_owed == 10'd0) & ~bvalid_q & ~rvalid_q;
        end
    end

    assign quiesce_done = quiesce_done_q;

    // AW port. A new AW loads only into an empty register, so awready and
    // arready reach nothing but their valid flop; bursts come at most every
    // other cycle anyway. The payload follows the queue head while the
    // register is empty, which keeps the quiesce term on the valid flop alone.
    always @(posedge clk) begin
        if (rst) begin
            awvalid_q <= 1'b0;
        end else if (aw_load) begin
            awvalid_q <= 1'b1;
        end else if (axi_awready) begin
            awvalid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            awid_q  <= 4'd0;
            awlen_q <= 8'd0;
        end else if (aw_free) begin
            awid_q  <= cfg_awid;
            awlen_q <= {4'd0, awq_head[43:40]};
        end
    end

    always @(posedge clk) begin
        if (aw_free) begin
            awaddr_q <= awq_head[39:0];
        end
    end

    // W port
    // Two entries take turns as the port register. A beat enters whichever
    // entry is free at the start of the cycle, so axi_wready reaches only the
    // valid bits and the read select, and none of the entry flops.
    wire w_read_ptr = w_read_select[4];
    wire w_take     = axi_wvalid & axi_wready;

    always @(posedge clk) begin
        if (rst) begin
            w_valid       <= 2'b00;
            w_write_ptr   <= 1'b0;
            w_read_select <= 5'd0;
        end else begin
            if (w_load) begin
                w_write_ptr <= ~w_write_ptr;
            end
            w_valid[0] <= (w_valid[0] & ~(w_take & ~w_read_ptr)) | (w_load & ~w_write_ptr);
            w_valid[1] <= (w_valid[1] & ~(w_take & w_read_ptr)) | (w_load & w_write_ptr);
            if (w_take) begin
                w_read_select <= ~w_read_select;
            end
        end
    end

    // A free entry loads the FIFO head in every cycle, and only its valid bit
    // says whether it took a beat.
    always @(posedge clk) begin
        if (~w_valid[0]) begin
            w_data0 <= wfifo_head;
        end
        if (~w_valid[1]) begin
            w_data1 <= wfifo_head;
        end
    end

    // An entry's strobes follow the quiesce until the entry is presented, so a
    // presented beat keeps its strobes and every beat presented during a
    // quiesce has none.
    always @(posedge clk) begin
        if (rst) begin
            w_strb0 <= 32'd0;
            w_strb1 <= 32'd0;
        end else begin
            if (~w_valid[0] | w_read_ptr) begin
                w_strb0 <= {32{~quiesce}};
            end
            if (~w_valid[1] | ~w_read_ptr) begin
                w_strb1 <= {32{~quiesce}};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            w_last0 <= 1'b0;
            w_last1 <= 1'b0;
        end else begin
            if (~w_valid[0]) begin
                w_last0 <= w_owed & w_end;
            end
            if (~w_valid[1]) begin
                w_last1 <= w_owed & w_end;
            end
        end
    end

    // Presented entry. Each 64-bit word has its own copy of the read select.
    generate
        for (i = 0; i < 4; i = i + 1) begin : port_word
            assign axi_wdata[64 * i +: 64] = w_read_select[i] ? w_data1[64 * i +: 64] : w_data0[64 * i +: 64];
        end
    endgenerate

    assign axi_wvalid = w_read_ptr ? w_valid[1] : w_valid[0];
    assign axi_wstrb  = w_read_ptr ? w_strb1 : w_strb0;
    assign axi_wlast  = w_read_ptr ? w_last1 : w_last0;

    // AR port
    always @(posedge clk) begin
        if (rst) begin
            arvalid_q <= 1'b0;
        end else if (ar_load) begin
            arvalid_q <= 1'b1;
        end else if (axi_arready) begin
            arvalid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            arid_q  <= 4'd0;
            arlen_q <= 8'd0;
        end else if (ar_free) begin
            arid_q  <= cfg_arid;
            arlen_q <= {4'd0, arq_head[43:40]};
        end
    end

    always @(posedge clk) begin
        if (ar_free) begin
            araddr_q <= arq_head[39:0];
        end
    end

    // B and R ports, always ready outside reset
    always @(posedge clk) begin
        if (rst) begin
            bready_q <= 1'b0;
            rready_q <= 1'b0;
            bvalid_q <= 1'b0;
            bresp_q  <= 1'b0;
            rvalid_q <= 1'b0;
            rresp_q  <= 1'b0;
            rlast_q  <= 1'b0;
        end else begin
            bready_q <= 1'b1;
            rready_q <= 1'b1;
            bvalid_q <= axi_bvalid & bready_q;
            bresp_q  <= axi_bresp[1];
            rvalid_q <= axi_rvalid & rready_q;
            rresp_q  <= axi_rresp[1];
            rlast_q  <= axi_rlast;
        end
    end

    // R data is captured in every cycle, so axi_rvalid drives no enable.
    // Only a beat that rvalid_q marks is used.
    always @(posedge clk) begin
        rdata_q <= axi_rdata;
    end

    assign axi_awvalid = awvalid_q;
    assign axi_awid    = awid_q;
    assign axi_awaddr  = awaddr_q;
    assign axi_awlen   = awlen_q;
    assign axi_arvalid = arvalid_q;
    assign axi_arid    = arid_q;
    assign axi_araddr  = araddr_q;
    assign axi_arlen   = arlen_q;
    assign axi_bready  = bready_q;
    assign axi_rready  = rready_q;

    assign b_valid = bvalid_q;
    assign b_error = bresp_q;
    assign r_valid = rvalid_q;
    assign r_data  = rdata_q;
    assign r_error = rresp_q;
    assign r_last  = rlast_q;

    // IDs are not checked, because every burst of a direction uses one ID
    wire unused_inputs = &{1'b0, axi_bid, axi_bresp[0], axi_rid, axi_rresp[0], aw_len[7:4], ar_len[7:4]};

endmodule
