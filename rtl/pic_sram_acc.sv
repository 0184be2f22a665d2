// Accumulator bank, 512 x 64 macro with registers at its pins
//
// A request is registered at edge E-1, the macro acts at edge E, and the
// read word is registered at E+1. Only bits [55:0] carry data, the top byte
// is written as zero.
module pic_sram_acc (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        access,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [55:0] write_data,
    output logic [55:0] read_data
);

    logic        request_access;
    logic        request_write;
    logic [8:0]  request_address;
    logic [55:0] request_data;
    logic [63:0] macro_dout;
    logic [7:0]  macro_dout_unused;

    // input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_access <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else begin
            request_access <= access;
            request_write <= write;
            request_address <= address;
            request_data <= write_data;
        end
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(request_access),
        .A_WEN(request_write),
        .A_REN(request_access & ~request_write),
        .A_ADDR(request_address),
        .A_DIN({8'h00, request_data}),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'h000),
        .A_BIST_DIN(64'h0),
        .A_BIST_BM(64'h0)
    );

    assign macro_dout_unused = macro_dout[63:56];

    // output register at the pin edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_dout[55:0];
        end
    end

endmodule
