// Boxtel-PIC top level
module pic (
    input  logic        clk_pic,
    input  logic        rst_pic_n,
    input  logic        clk_ring,
    input  logic        rst_ring_n,

    input  logic [31:0] s_axis_re_tdata,
    input  logic        s_axis_re_tvalid,
    input  logic        s_axis_re_tlast,

    input  logic        sf_strobe,

    output logic [31:0] m_axis_re_tdata,
    output logic        m_axis_re_tvalid,
    output logic        m_axis_re_tlast,
    input  logic        m_axis_re_tready,

    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    input  logic        ring_capture,
    output logic        ring_out,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    assign scan_out = 8'h00;

endmodule
