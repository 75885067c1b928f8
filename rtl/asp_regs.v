// Core-side register file behind the APB crossing. A request from the pclk
// side arrives through asp_sync, is served in one cycle, and its answer is held
// with ack until the request falls again (four-phase handshake). After its own
// reset the register file serves nothing until it has seen the request low, and
// answers a request left over from before the reset with an error and no effect.
module asp_regs #(
    parameter GROUP_SIZE = 8
) (
    input              clk,
    input              rst,
    input              scan_en,

    input              req,
    input      [11:2]  req_addr,
    input              req_write,
    input      [31:0]  req_wdata,
    input      [3:0]   req_strb,
    output reg         ack,
    output reg [31:0]  resp_rdata,
    output reg         resp_error,
    output reg         irq_level,

    output reg         cfg_enable,
    output reg         cfg_restart,
    output reg [39:12] cfg_ring_base,
    output reg [15:0]  cfg_ring_pages,
    output reg [3:0]   cfg_awid,
    output reg [3:0]   cfg_arid,

    input              st_drained,
    input              st_stalled,
    input      [22:0]  st_head,
    input      [22:0]  st_tail,

    input              ev_b_error,
    input      [39:0]  ev_b_error_addr,
    input      [7:0]   ev_b_error_tag,
    input              ev_r_error,
    input              ev_free_drop,
    input      [7:0]   ev_free_drop_tag
);

    // Ring rule: two of the largest chunks, in 4 KB pages of 128 beats
    localparam integer LANE_BITS = 128 * 32 + ((128 + GROUP_SIZE - 1) / GROUP_SIZE) * 6;
    localparam integer LANE_WORDS = (LANE_BITS + 63) / 64;
    localparam integer SECTION_BEATS = (2 + 8 * LANE_WORDS + 3) / 4;
    localparam integer MIN_PAGES = (2 * 32 * SECTION_BEATS + 127) / 128;

    localparam [15:0] MIN_RING_PAGES = MIN_PAGES[15:0];
    localparam [4:0]  GROUP_FIELD = GROUP_SIZE[4:0];
    localparam [31:0] ID_VALUE = 32'h4153_5001;

    // register map
    localparam [11:0] ADDR_ID           = 12'h000;
    localparam [11:0] ADDR_CTRL         = 12'h004;
    localparam [11:0] ADDR_STATUS       = 12'h008;
    localparam [11:0] ADDR_RING_BASE_LO = 12'h00C;
    localparam [11:0] ADDR_RING_BASE_HI = 12'h010;
    localparam [11:0] ADDR_RING_PAGES   = 12'h014;
    localparam [11:0] ADDR_AXI_ID       = 12'h018;
    localparam [11:0] ADDR_IRQ_STATUS   = 12'h01C;
    localparam [11:0] ADDR_IRQ_ENABLE   = 12'h020;
    localparam [11:0] ADDR_ERR_ADDR_LO  = 12'h024;
    localparam [11:0] ADDR_ERR_ADDR_HI  = 12'h028;
    localparam [11:0] ADDR_ERR_TAG      = 12'h02C;
    localparam [11:0] ADDR_RING_HEAD    = 12'h030;
    localparam [11:0] ADDR_RING_TAIL    = 12'h034;
    localparam [11:0] ADDR_PARAMS       = 12'h038;

    // request synchronizer
    wire req_sync;

    asp_sync u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req),
        .q   (req_sync)
    );

    // Handshake. The settle bits follow the synchronizer out of reset, so
    // req_sync is only trusted once it carries a real sample of req.
    reg [1:0] settle;
    reg       armed;

    wire ready = settle[1] & ~ack;
    wire take = ready & req_sync;
    wire serve = take & armed;
    wire reject = take & ~armed;

    always @(posedge clk) begin
        if (rst) begin
            settle <= 2'b00;
            armed <= 1'b0;
            ack <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            if (ready & ~req_sync) begin
                armed <= 1'b1;
            end
            if (take) begin
                ack <= 1'b1;
            end else if (~req_sync) begin
                ack <= 1'b0;
            end
        end
    end

    // address decode
    wire [11:0] address = {req_addr, 2'b00};

    wire select_ctrl = address == ADDR_CTRL;
    wire select_base_lo = address == ADDR_RING_BASE_LO;
    wire select_base_hi = address == ADDR_RING_BASE_HI;
    wire select_pages = address == ADDR_RING_PAGES;
    wire select_axi_id = address == ADDR_AXI_ID;
    wire select_irq_status = address == ADDR_IRQ_STATUS;
    wire select_irq_enable = address == ADDR_IRQ_ENABLE;

    wire [31:0] byte_mask = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};

    // write checks
    wire enable_next = req_strb[0] ? req_wdata[0] : cfg_enable;
    wire enabling = ~cfg_enable & enable_next;
    wire ring_locked = cfg_enable | ~st_drained;
    wire ring_short = cfg_ring_pages < MIN_RING_PAGES;
    wire ring_write = select_base_lo | select_base_hi | select_pages;

    wire write_error = req_write & (ring_write & ring_locked | select_ctrl & enabling & ring_short);
    wire write = serve & req_write & ~write_error;

    // read data
    reg  [2:0]  irq_status;
    reg  [2:0]  irq_enable;
    reg  [39:0] err_addr;
    reg  [7:0]  err_tag;
    reg  [7:0]  free_tag;
    reg  [31:0] read_data;

    always @* begin
        case (address)
            ADDR_ID:           read_data = ID_VALUE;
            ADDR_CTRL:         read_data = {31'b0, cfg_enable};
            ADDR_STATUS:       read_data = {29'b0, st_stalled, st_drained, cfg_enable};
            ADDR_RING_BASE_LO: read_data = {cfg_ring_base[31:12], 12'b0};
            ADDR_RING_BASE_HI: read_data = {24'b0, cfg_ring_base[39:32]};
            ADDR_RING_PAGES:   read_data = {16'b0, cfg_ring_pages};
            ADDR_AXI_ID:       read_data = {24'b0, cfg_arid, cfg_awid};
            ADDR_IRQ_STATUS:   read_data = {29'b0, irq_status};
            ADDR_IRQ_ENABLE:   read_data = {29'b0, irq_enable};
            ADDR_ERR_ADDR_LO:  read_data = err_addr[31:0];
            ADDR_ERR_ADDR_HI:  read_data = {24'b0, err_addr[39:32]};
            ADDR_ERR_TAG:      read_data = {16'b0, free_tag, err_tag};
            ADDR_RING_HEAD:    read_data = {9'b0, st_head};
            ADDR_RING_TAIL:    read_data = {9'b0, st_tail};
            ADDR_PARAMS:       read_data = {MIN_RING_PAGES, 11'b0, GROUP_FIELD};
            default:           read_data = 32'b0;
        endcase
    end

    // Register clock gate. The registers change only on a request, an event
    // or reset, so the gate stays shut while APB is quiet and no error comes.
    wire regs_clk;
    wire regs_clock_enable = rst | req_sync | ev_b_error | ev_r_error | ev_free_drop;

    asp_clock_gate u_regs_gate (
        .clk         (clk),
        .enable      (regs_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (regs_clk)
    );

    // Response. It is loaded with ack and held until the next request, so the
    // pclk side can sample it at any time while its synchronized ack is high.
    always @(posedge regs_clk) begin
        if (take) begin
            resp_rdata <= (serve & ~req_write) ? read_data : 32'b0;
            resp_error <= reject | write_error;
        end
    end

    // configuration
    always @(posedge regs_clk) begin
        if (rst) begin
            cfg_enable <= 1'b0;
            cfg_ring_base <= 28'b0;
            cfg_ring_pages <= 16'b0;
            cfg_awid <= 4'd0;
            cfg_arid <= 4'd1;
            irq_enable <= 3'b000;
        end else if (write) begin
            if (select_ctrl) begin
                cfg_enable <= enable_next;
            end
            if (select_base_lo) begin
                cfg_ring_base[31:12] <= (cfg_ring_base[31:12] & ~byte_mask[31:12]) | (req_wdata[31:12] & byte_mask[31:12]);
            end
            if (select_base_hi & req_strb[0]) begin
                cfg_ring_base[39:32] <= req_wdata[7:0];
            end
            if (select_pages) begin
                cfg_ring_pages <= (cfg_ring_pages & ~byte_mask[15:0]) | (req_wdata[15:0] & byte_mask[15:0]);
            end
            if (select_axi_id & req_strb[0]) begin
                cfg_awid <= req_wdata[3:0];
                cfg_arid <= req_wdata[7:4];
            end
            if (select_irq_enable & req_strb[0]) begin
                irq_enable <= req_wdata[2:0];
            end
        end
    end

    // Interrupt status and error capture. An event wins over a clear in the
    // same cycle, so no error is lost.
    wire [2:0] irq_event = {ev_free_drop, ev_r_error, ev_b_error};
    wire [2:0] irq_clear = (write & select_irq_status & req_strb[0]) ? req_wdata[2:0] : 3'b000;
    wire [2:0] irq_kept = irq_status & ~irq_clear;

    always @(posedge regs_clk) begin
        if (rst) begin
            irq_status <= 3'b000;
            err_addr <= 40'b0;
            err_tag <= 8'b0;
            free_tag <= 8'b0;
        end else begin
            irq_status <= irq_kept | irq_event;
            if (ev_b_error & ~irq_kept[0]) begin
                err_addr <= ev_b_error_addr;
                err_tag <= ev_b_error_tag;
            end
            if (ev_free_drop) begin
                free_tag <= ev_free_drop_tag;
            end
        end
    end

    // Restart pulse and interrupt level. Both sit on the free-running clock:
    // the pulse must fall in the cycle after the write, and the level feeds
    // a synchronizer, so it must come straight from a flop.
    always @(posedge clk) begin
        if (rst) begin
            cfg_restart <= 1'b0;
            irq_level <= 1'b0;
        end else begin
            cfg_restart <= write & select_ctrl & enabling & st_drained;
            irq_level <= |(irq_status & irq_enable);
        end
    end

endmodule
