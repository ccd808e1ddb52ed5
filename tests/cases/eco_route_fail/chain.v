// ============================================================================
// chain.v  Six-flop chain for the eco_route failure case
// ============================================================================
module eco_chain (clk, din, dout);
    input  clk;
    input  din;
    output dout;

    wire clk_buffered, din_buffered, q_0, q_1, q_2, q_3, q_4, q_5, d_1, d_2, d_3, d_4, d_5;

    BUFx2_ASAP7_75t_L clk_buffer (.A(clk), .Y(clk_buffered));
    BUFx2_ASAP7_75t_L din_buffer (.A(din), .Y(din_buffered));

    DFFHQNx1_ASAP7_75t_L stage_0 (.CLK(clk_buffered), .D(din_buffered), .QN(q_0));
    INVx1_ASAP7_75t_L    invert_0 (.A(q_0), .Y(d_1));
    DFFHQNx1_ASAP7_75t_L stage_1 (.CLK(clk_buffered), .D(d_1), .QN(q_1));
    INVx1_ASAP7_75t_L    invert_1 (.A(q_1), .Y(d_2));
    DFFHQNx1_ASAP7_75t_L stage_2 (.CLK(clk_buffered), .D(d_2), .QN(q_2));
    INVx1_ASAP7_75t_L    invert_2 (.A(q_2), .Y(d_3));
    DFFHQNx1_ASAP7_75t_L stage_3 (.CLK(clk_buffered), .D(d_3), .QN(q_3));
    INVx1_ASAP7_75t_L    invert_3 (.A(q_3), .Y(d_4));
    DFFHQNx1_ASAP7_75t_L stage_4 (.CLK(clk_buffered), .D(d_4), .QN(q_4));
    INVx1_ASAP7_75t_L    invert_4 (.A(q_4), .Y(d_5));
    DFFHQNx1_ASAP7_75t_L stage_5 (.CLK(clk_buffered), .D(d_5), .QN(q_5));
    NAND2xp5_ASAP7_75t_L out_gate (.A(q_5), .B(din_buffered), .Y(dout));
endmodule
