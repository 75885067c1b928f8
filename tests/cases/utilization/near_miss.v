// Near miss for the utilization check: one SRAM and 26 flops in the
// outline of near_miss.def
module utilization_near_miss (clk, d);
    input clk;
    input d;

    fakeram_256x64 u_sram ();
    DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_2 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_3 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_4 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_5 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_6 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_7 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_8 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_9 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_10 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_11 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_12 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_13 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_14 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_15 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_16 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_17 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_18 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_19 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_20 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_21 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_22 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_23 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_24 (.CLK(clk), .D(d));
    DFFHQNx1_ASAP7_75t_L flop_25 (.CLK(clk), .D(d));
endmodule
