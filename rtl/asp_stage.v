// Staging store: eight pack lanes write their words into sixteen SRAM banks,
// and the commit sequencer reads them back four words a cycle, one per quad.
// In each cycle a drain read takes its bank, and the lanes whose next word maps
// to one of the other banks compete for it by a priority that rotates every cycle.
// Grants are combinational, the bank request is registered in the bank cluster,
// and the word read from each quad is registered 3 cycles after its request.
module asp_stage (
    input              clk,
    input              rst,
    input              scan_en,
    input  [7:0]       wr_valid,
    input  [8*64-1:0]  wr_data,
    output [7:0]       wr_grant,
    input              release_valid,
    input  [8*8-1:0]   release_count,
    input  [3:0]       rd_valid,
    input  [4*2-1:0]   rd_bank,
    input  [4*8-1:0]   rd_row,
    output [4*64-1:0]  rd_quad_data
);

    genvar k;
    genvar m;
    genvar b;
    genvar q;

    wire stage_clk;
    wire stage_enable;

    // Lane state
    wire [7:0]       lane_request;
    wire [8*4-1:0]   lane_target_bank;
    wire [7:0]       lane_read_blocked;
    wire [7:0]       lane_lost;
    wire [8*16-1:0]  lane_target_onehot;
    wire [8*8-1:0]   lane_row;

    // Bank requests
    wire [15:0]      read_hit;
    wire [16*8-1:0]  bank_write_select;
    wire [15:0]      bank_write;
    wire [15:0]      bank_ce;
    wire [16*8-1:0]  bank_addr;
    wire [16*64-1:0] bank_wdata;
    wire [16*64-1:0] bank_rdata;
    reg              bank_busy;

    // Read return
    reg  [3:0]       read_valid_bank;
    reg  [3:0]       read_valid_sram;
    reg  [4*2-1:0]   read_bank_bank;
    reg  [4*2-1:0]   read_bank_sram;

    reg  [2:0]       priority_pointer;

    // Root clock gate
    assign stage_enable = rst
                        | (|lane_request)
                        | release_valid
                        | (|rd_valid)
                        | bank_busy
                        | (|read_valid_sram);

    asp_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Drain reads by bank
    generate
        for (q = 0; q < 4; q = q + 1) begin : read_decode
            for (b = 0; b < 4; b = b + 1) begin : member
                assign read_hit[4 * q + b] = rd_valid[q] & (rd_bank[2 * q +: 2] == b[1:0]);
            end
        end
    endgenerate

    // Lane pointers, held counts and target of the head word
    generate
        for (k = 0; k < 8; k = k + 1) begin : lane
            wire [8:0]  next_word;
            wire [1:0]  next_quad;
            wire [1:0]  next_bank;
            wire [7:0]  next_row;
            wire [9:0]  released;
            wire [15:0] target_onehot;
            reg  [8:0]  write_pointer;
            reg  [9:0]  held_count;
            reg  [3:0]  target_bank;
            reg  [7:0]  target_row;

            // The held count never passes 512, so bit 9 alone marks the limit
            assign lane_request[k] = wr_valid[k] & ~held_count[9];
            assign lane_target_bank[4 * k +: 4] = target_bank;
            assign target_onehot = 16'd1 << target_bank;
            assign lane_target_onehot[16 * k +: 16] = target_onehot;
            assign lane_read_blocked[k] = |(target_onehot & read_hit);
            assign lane_row[8 * k +: 8] = target_row;

            assign next_word = write_pointer + 9'd1;

            asp_word_place u_place (
                .lane (k[2:0]),
                .word (next_word),
                .quad (next_quad),
                .bank (next_bank),
                .row  (next_row)
            );

            assign released = release_valid ? {2'b00, release_count[8 * k +: 8]} : 10'd0;

            always @(posedge stage_clk) begin
                if (rst) begin
                    write_pointer <= 9'd0;
                    held_count    <= 10'd0;
                    target_bank   <= {k[1:0], k[2], 1'b0};
                    target_row    <= {k[2:0], 5'd0};
                end else begin
                    held_count <= held_count + {9'd0, wr_grant[k]} - released;
                    if (wr_grant[k]) begin
                        write_pointer <= next_word;
                        target_bank   <= {next_quad, next_bank};
                        target_row    <= next_row;
                    end
                end
            end
        end
    endgenerate

    // Rotating priority among lanes on one bank
    generate
        for (k = 0; k < 8; k = k + 1) begin : arbiter
            wire [2:0] rank = k[2:0] - priority_pointer;
            wire [7:0] beaten_by;

            for (m = 0; m < 8; m = m + 1) begin : rival
                if (m == k) begin : self
                    assign beaten_by[m] = 1'b0;
                end else begin : other
                    wire [2:0] rival_rank = m[2:0] - priority_pointer;
                    assign beaten_by[m] = lane_request[m]
                                        & (lane_target_bank[4 * m +: 4] == lane_target_bank[4 * k +: 4])
                                        & (rival_rank < rank);
                end
            end

            assign lane_lost[k] = |beaten_by;
            assign wr_grant[k] = lane_request[k] & ~lane_read_blocked[k] & ~lane_lost[k];
        end
    endgenerate

    always @(posedge stage_clk) begin
        if (rst) begin
            priority_pointer <= 3'd0;
        end else begin
            priority_pointer <= priority_pointer + 3'd1;
        end
    end

    // Write crossbar and bank requests
    generate
        for (b = 0; b < 16; b = b + 1) begin : bank
            reg [7:0]  write_addr;
            reg [63:0] write_data;
            integer    i;

            for (k = 0; k < 8; k = k + 1) begin : select
                assign bank_write_select[8 * b + k] = wr_grant[k] & lane_target_onehot[16 * k + b];
            end

            always @* begin
                write_addr = 8'd0;
                write_data = 64'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    write_addr = write_addr | ({8{bank_write_select[8 * b + i]}} & lane_row[8 * i +: 8]);
                    write_data = write_data | ({64{bank_write_select[8 * b + i]}} & wr_data[64 * i +: 64]);
                end
            end

            assign bank_write[b] = |bank_write_select[8 * b +: 8];
            assign bank_ce[b] = read_hit[b] | bank_write[b];
            assign bank_addr[8 * b +: 8] = read_hit[b] ? rd_row[8 * (b / 4) +: 8] : write_addr;
            assign bank_wdata[64 * b +: 64] = write_data;

            asp_bank u_bank (
                .clk       (stage_clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .req_ce    (bank_ce[b]),
                .req_we    (bank_write[b]),
                .req_addr  (bank_addr[8 * b +: 8]),
                .req_wdata (bank_wdata[64 * b +: 64]),
                .rdata     (bank_rdata[64 * b +: 64])
            );
        end
    endgenerate

    // Read select pipeline
    always @(posedge stage_clk) begin
        if (rst) begin
            bank_busy       <= 1'b0;
            read_valid_bank <= 4'd0;
            read_valid_sram <= 4'd0;
            read_bank_bank  <= 8'd0;
            read_bank_sram  <= 8'd0;
        end else begin
            bank_busy       <= |bank_ce;
            read_valid_bank <= rd_valid;
            read_valid_sram <= read_valid_bank;
            read_bank_bank  <= rd_bank;
            read_bank_sram  <= read_bank_bank;
        end
    end

    // Quad registers, 4:1 over the banks of each quad
    generate
        for (q = 0; q < 4; q = q + 1) begin : quad
            wire       quad_clk;
            wire [3:0] source = {q[1:0], read_bank_sram[2 * q +: 2]};
            reg [63:0] quad_data;

            asp_clock_gate u_gate (
                .clk         (stage_clk),
                .enable      (read_valid_sram[q] | rst),
                .test_enable (scan_en),
                .gated_clk   (quad_clk)
            );

            always @(posedge quad_clk) begin
                quad_data <= bank_rdata[64 * source +: 64];
            end

            assign rd_quad_data[64 * q +: 64] = quad_data;
        end
    endgenerate

endmodule
