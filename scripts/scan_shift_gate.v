// Clock gate of the kit, which Yosys leaves out when it reads the Liberty
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK) enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
