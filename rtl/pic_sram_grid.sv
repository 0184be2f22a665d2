// Grid memory: one 512x32 macro between an input and an output register
module pic_sram_grid (
    input  logic        clk,
    input  logic        rst_n,

    // request, registered here one cycle before the macro acts
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,

    // read data, two cycles after the macro acts
    output logic [31:0] read_data,
    output logic        read_valid
);

    logic        memory_enable;
    logic        write_enable;
    logic        read_enable;
    logic [8:0]  address_q;
    logic [31:0] write_data_q;
    logic [31:0] macro_data;
    logic        read_done;

    // input register
    // The macro pins take flop outputs directly, so the enables are
    // registered decoded rather than formed after the register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            memory_enable <= enable;
            write_enable <= enable & write;
            read_enable <= enable & ~write;
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            address_q <= address;
        end
    end

    always_ff @(posedge clk) begin
        if (enable && write) begin
            write_data_q <= write_data;
        end
    end

    RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

    // output register at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_done <= read_enable;
            read_valid <= read_done;
        end
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            read_data <= macro_data;
        end
    end

endmodule
