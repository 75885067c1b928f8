// Sixteen flops on a free-running clock, with no clock gate, so idle power stays close to full load
module free_running (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire [15:0] stage;
  DFFHQNx1_ASAP7_75t_R \stage_reg[0]  (.CLK(clk), .D(data_in), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[1]  (.CLK(clk), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[2]  (.CLK(clk), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[3]  (.CLK(clk), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[4]  (.CLK(clk), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[5]  (.CLK(clk), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[6]  (.CLK(clk), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[7]  (.CLK(clk), .D(stage[6]), .QN(stage[7]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[8]  (.CLK(clk), .D(stage[7]), .QN(stage[8]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[9]  (.CLK(clk), .D(stage[8]), .QN(stage[9]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[10]  (.CLK(clk), .D(stage[9]), .QN(stage[10]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[11]  (.CLK(clk), .D(stage[10]), .QN(stage[11]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[12]  (.CLK(clk), .D(stage[11]), .QN(stage[12]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[13]  (.CLK(clk), .D(stage[12]), .QN(stage[13]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[14]  (.CLK(clk), .D(stage[13]), .QN(stage[14]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[15]  (.CLK(clk), .D(stage[14]), .QN(stage[15]));
  BUFx2_ASAP7_75t_R out_buffer (.A(stage[15]), .Y(data_out));
endmodule
