// Two-flop synchronizer built from kit flip-flops
module pic_sync #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1_d;
    logic stage1_q;
    logic stage2_q;

    // The kit flop only resets low, so a high reset value is stored inverted.
    assign stage1_d = d ^ RESET_VALUE;
    assign q = stage2_q ^ RESET_VALUE;

    sg13g2_dfrbpq_1 u_stage1 (
        .CLK(clk),
        .RESET_B(rst_n),
        .D(stage1_d),
        .Q(stage1_q)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK(clk),
        .RESET_B(rst_n),
        .D(stage1_q),
        .Q(stage2_q)
    );

endmodule
