// Power-up reset from an unknown state: no control output may stay X or Z
`timescale 1ns/1ps

module pontoise_asp_fourstate_tb;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          prst_n = 1'b0;
    reg  [255:0] wide_zero = 256'd0;

    wire         ing_ready;
    wire         ras_req_ready;
    wire         ras_free_ready;
    wire         ras_valid;
    wire [127:0] ras_data;
    wire [7:0]   ras_meshlet;
    wire [3:0]   ras_attr;
    wire [7:0]   ras_vertex;
    wire         ras_high;
    wire         ras_last;
    wire [1:0]   ras_status;
    wire         axi_awvalid;
    wire [3:0]   axi_awid;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire         axi_wvalid;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    wire         axi_bready;
    wire         axi_arvalid;
    wire [3:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire         axi_rready;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         apb_irq;
    wire [15:0]  scan_out;

    pontoise_asp dut (
        .clk              (clk),
        .pclk             (pclk),
        .rst_n            (rst_n),
        .prst_n           (prst_n),
        .ing_valid        (1'b0),
        .ing_ready        (ing_ready),
        .ing_data         (wide_zero),
        .ing_meshlet      (8'd0),
        .ing_attr         (4'd0),
        .ing_last_vertex  (1'b0),
        .ing_last_attr    (1'b0),
        .ras_req_valid    (1'b0),
        .ras_req_ready    (ras_req_ready),
        .ras_req_meshlet  (8'd0),
        .ras_free_valid   (1'b0),
        .ras_free_ready   (ras_free_ready),
        .ras_free_meshlet (8'd0),
        .ras_valid        (ras_valid),
        .ras_ready        (1'b1),
        .ras_data         (ras_data),
        .ras_meshlet      (ras_meshlet),
        .ras_attr         (ras_attr),
        .ras_vertex       (ras_vertex),
        .ras_high         (ras_high),
        .ras_last         (ras_last),
        .ras_status       (ras_status),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (1'b1),
        .axi_awid         (axi_awid),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (1'b1),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_bvalid       (1'b0),
        .axi_bready       (axi_bready),
        .axi_bid          (4'd0),
        .axi_bresp        (2'd0),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (1'b1),
        .axi_arid         (axi_arid),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_rvalid       (1'b0),
        .axi_rready       (axi_rready),
        .axi_rid          (4'd0),
        .axi_rdata        (wide_zero),
        .axi_rresp        (2'd0),
        .axi_rlast        (1'b0),
        .apb_psel         (1'b0),
        .apb_penable      (1'b0),
        .apb_pwrite       (1'b0),
        .apb_paddr        (12'd0),
        .apb_pwdata       (32'd0),
        .apb_pstrb        (4'd0),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .apb_irq          (apb_irq),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out)
    );

    always #0.5 clk = ~clk;

    initial begin
        #3.37;
        forever #5 pclk = ~pclk;
    end

    // control outputs, one bit each
    wire [16:0] control = {ing_ready, ras_req_ready, ras_free_ready, ras_valid, ras_last, ras_status,
                           axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready,
                           apb_pready, apb_pslverr, apb_irq, 1'b0};

    reg [16:0] unknown = 17'd0;
    integer    samples = 0;
    integer    passed;
    integer    failed;
    integer    index;

    task report(input integer bit_index, input [8*16-1:0] name);
        begin
            if (unknown[bit_index]) begin
                $display("FAIL %0s is X or Z after reset", name);
                failed = failed + 1;
            end else begin
                $display("pass %0s", name);
                passed = passed + 1;
            end
        end
    endtask

    // Both resets low together at the minimum length (16 clk and 4 pclk
    // periods), released off the clock edges.
    initial begin
        #40.3;
        rst_n = 1'b1;
        #0.2;
        prst_n = 1'b1;
        #200;
        repeat (500) begin
            @(posedge clk);
            #0.25;
            for (index = 0; index < 17; index = index + 1)
                if (control[index] !== 1'b0 && control[index] !== 1'b1)
                    unknown[index] = 1'b1;
            samples = samples + 1;
        end
        passed = 0;
        failed = 0;
        report(16, "ing_ready");
        report(15, "ras_req_ready");
        report(14, "ras_free_ready");
        report(13, "ras_valid");
        report(12, "ras_last");
        if (unknown[11] || unknown[10])
            unknown[11] = 1'b1;
        report(11, "ras_status");
        report(9, "axi_awvalid");
        report(8, "axi_wvalid");
        report(7, "axi_wlast");
        report(6, "axi_bready");
        report(5, "axi_arvalid");
        report(4, "axi_rready");
        report(3, "apb_pready");
        report(2, "apb_pslverr");
        report(1, "apb_irq");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
