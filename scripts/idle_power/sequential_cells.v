// Sequential ASAP7 cells for Verilator, which cannot read the kit's UDP models

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(posedge CLK) begin
        Q <= D;
    end
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

// Clock gates: enable latch open while CLK is low
`define ASP_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latch; \
    always @* begin \
        if (!CLK) begin \
            enable_latch = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latch; \
endmodule

/* verilator lint_off LATCH */
`ASP_ICG(ICGx1_ASAP7_75t_R)
`ASP_ICG(ICGx2_ASAP7_75t_R)
`ASP_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASP_ICG(ICGx3_ASAP7_75t_R)
`ASP_ICG(ICGx4DC_ASAP7_75t_R)
`ASP_ICG(ICGx4_ASAP7_75t_R)
`ASP_ICG(ICGx5_ASAP7_75t_R)
`ASP_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASP_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASP_ICG(ICGx8DC_ASAP7_75t_R)
/* verilator lint_on LATCH */
`undef ASP_ICG
