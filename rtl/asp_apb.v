// APB4 subordinate in the pclk domain. Every access is carried to the core
// register file (asp_regs) by a four-phase handshake. The request rises with
// address and data held in flops, the acknowledge returns through asp_sync,
// and the answer is sampled once the synchronized acknowledge is seen. The
// core reset is synchronized as well, so accesses meet PSLVERR while it lasts.
module asp_apb #(
    parameter GROUP_SIZE = 8
) (
    input          pclk,
    input          prst,
    input          scan_en,

    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0]  apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [31:0]  apb_pwdata,
    input  [3:0]   apb_pstrb,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    output         apb_irq,

    input          clk,
    input          core_rst,
    output         cfg_enable,
    output         cfg_restart,
    output [39:12] cfg_ring_base,
    output [15:0]  cfg_ring_pages,
    output [3:0]   cfg_awid,
    output [3:0]   cfg_arid,
    input          st_drained,
    input          st_stalled,
    input  [22:0]  st_head,
    input  [22:0]  st_tail,
    input          ev_b_error,
    input  [39:0]  ev_b_error_addr,
    input  [7:0]   ev_b_error_tag,
    input          ev_r_error,
    input          ev_free_drop,
    input  [7:0]   ev_free_drop_tag
);

    // APB control input registers
    reg psel_q;
    reg penable_q;

    always @(posedge pclk) begin
        if (prst) begin
            psel_q <= 1'b0;
            penable_q <= 1'b0;
        end else begin
            psel_q <= apb_psel;
            penable_q <= apb_penable;
        end
    end

    // crossings from the core
    wire        ack;
    wire [31:0] resp_rdata;
    wire        resp_error;
    wire        irq_level;
    wire        ack_sync;
    wire        core_rst_sync;

    asp_sync u_ack_sync (
        .clk (pclk),
        .rst (prst),
        .d   (ack),
        .q   (ack_sync)
    );

    asp_sync u_core_rst_sync (
        .clk (pclk),
        .rst (prst),
        .d   (core_rst),
        .q   (core_rst_sync)
    );

    asp_sync u_irq_sync (
        .clk (pclk),
        .rst (prst),
        .d   (irq_level),
        .q   (apb_irq)
    );

    // Handshake states. The two settle states let the synchronizers fill
    // with real samples after reset, and RELEASE waits for ack to fall
    // before the next request so an old answer is never taken for a new one.
    localparam [2:0] SETTLE_FIRST  = 3'd0;
    localparam [2:0] SETTLE_SECOND = 3'd1;
    localparam [2:0] RELEASE       = 3'd2;
    localparam [2:0] IDLE          = 3'd3;
    localparam [2:0] REQUEST       = 3'd4;

    reg  [2:0] state;
    reg        answered;
    reg        req;
    reg [11:2] req_addr;
    reg        req_write;
    reg [31:0] req_wdata;
    reg [3:0]  req_strb;
    reg [31:0] prdata;
    reg        pready;
    reg        pslverr;

    // The registered access phase stays visible for two cycles after pready,
    // so an answered access counts again only from its next setup phase.
    wire wanted = psel_q & (~penable_q | ~answered);

    // An access is refused, or abandoned in flight, once the core reset is
    // seen. Its request may outlive the reset, and asp_regs then answers it
    // with an error instead of serving it.
    wire start = (state == IDLE) & wanted & ~core_rst_sync;
    wire refuse = (state == IDLE) & wanted & core_rst_sync;
    wire answer = (state == REQUEST) & ack_sync;
    wire abort = (state == REQUEST) & ~ack_sync & core_rst_sync;
    wire complete = refuse | answer | abort;

    always @(posedge pclk) begin
        if (prst) begin
            state <= SETTLE_FIRST;
            answered <= 1'b0;
            req <= 1'b0;
            prdata <= 32'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            case (state)
                SETTLE_FIRST: begin
                    state <= SETTLE_SECOND;
                end
                SETTLE_SECOND: begin
                    state <= RELEASE;
                end
                RELEASE: begin
                    if (~ack_sync) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (start) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (answer | abort) begin
                        state <= RELEASE;
                    end
                end
                default: begin
                    state <= SETTLE_FIRST;
                end
            endcase

            answered <= complete | (answered & penable_q);

            if (start) begin
                req <= 1'b1;
            end else if (answer | abort) begin
                req <= 1'b0;
            end

            pready <= complete;
            pslverr <= refuse | abort | (answer & resp_error);
            if (complete) begin
                prdata <= answer ? resp_rdata : 32'b0;
            end
        end
    end

    // Request data, taken straight from the APB inputs, which the manager
    // holds until pready, and kept from the rise of req until the next
    // request. It has no reset because the core may still sample it just
    // after an APB reset.
    always @(posedge pclk) begin
        if (start) begin
            req_addr <= apb_paddr[11:2];
            req_write <= apb_pwrite;
            req_wdata <= apb_pwdata;
            req_strb <= apb_pstrb;
        end
    end

    assign apb_prdata = prdata;
    assign apb_pready = pready;
    assign apb_pslverr = pslverr;

    // core-side register file
    asp_regs #(
        .GROUP_SIZE (GROUP_SIZE)
    ) u_regs (
        .clk              (clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .req              (req),
        .req_addr         (req_addr),
        .req_write        (req_write),
        .req_wdata        (req_wdata),
        .req_strb         (req_strb),
        .ack              (ack),
        .resp_rdata       (resp_rdata),
        .resp_error       (resp_error),
        .irq_level        (irq_level),
        .cfg_enable       (cfg_enable),
        .cfg_restart      (cfg_restart),
        .cfg_ring_base    (cfg_ring_base),
        .cfg_ring_pages   (cfg_ring_pages),
        .cfg_awid         (cfg_awid),
        .cfg_arid         (cfg_arid),
        .st_drained       (st_drained),
        .st_stalled       (st_stalled),
        .st_head          (st_head),
        .st_tail          (st_tail),
        .ev_b_error       (ev_b_error),
        .ev_b_error_addr  (ev_b_error_addr),
        .ev_b_error_tag   (ev_b_error_tag),
        .ev_r_error       (ev_r_error),
        .ev_free_drop     (ev_free_drop),
        .ev_free_drop_tag (ev_free_drop_tag)
    );

endmodule
