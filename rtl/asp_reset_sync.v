// Reset synchronizer, bypassed in scan mode
module asp_reset_sync (
    input  clk,
    input  rst_n,
    input  scan_mode,
    output rst_n_sync
);

    // Plain D flops with no asynchronous clear, because the ASAP7 scan
    // flops have none. Assertion therefore also waits for two clock edges.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    assign rst_n_sync = scan_mode ? rst_n : stage2;

endmodule
