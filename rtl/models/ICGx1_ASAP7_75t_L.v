// Behavioural model of the ICGx1_ASAP7_75t_L clock gate for simulation
module ICGx1_ASAP7_75t_L (
    CLK,
    ENA,
    SE,
    GCLK
);

    input  CLK;
    input  ENA;
    input  SE;
    output GCLK;

    reg enable_latch;

    // Enable latch, transparent while CLK is low
    /* verilator lint_off LATCH */
    always @* begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
