// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps
module pic_xcheck_tb;

    reg clk_pic = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_pic_n = 1'b1;
    reg rst_ring_n = 1'b1;
    reg [31:0] s_axis_re_tdata = 32'd0;
    reg s_axis_re_tvalid = 1'b0;
    reg s_axis_re_tlast = 1'b0;
    reg sf_strobe = 1'b0;
    reg m_axis_re_tready = 1'b1;
    reg ring_in = 1'b0;
    reg ring_shift = 1'b0;
    reg ring_update = 1'b0;
    reg ring_capture = 1'b0;
    reg scan_en = 1'b0;
    reg scan_mode = 1'b0;
    reg [7:0] scan_in = 8'd0;

    wire [31:0] m_axis_re_tdata;
    wire m_axis_re_tvalid;
    wire m_axis_re_tlast;
    wire ring_out;
    wire [7:0] scan_out;

    pic dut (
        .clk_pic(clk_pic), .rst_pic_n(rst_pic_n), .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
        .s_axis_re_tdata(s_axis_re_tdata), .s_axis_re_tvalid(s_axis_re_tvalid), .s_axis_re_tlast(s_axis_re_tlast),
        .sf_strobe(sf_strobe),
        .m_axis_re_tdata(m_axis_re_tdata), .m_axis_re_tvalid(m_axis_re_tvalid), .m_axis_re_tlast(m_axis_re_tlast),
        .m_axis_re_tready(m_axis_re_tready),
        .ring_in(ring_in), .ring_shift(ring_shift), .ring_update(ring_update), .ring_capture(ring_capture),
        .ring_out(ring_out), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
    );

    always #4.069 clk_pic = ~clk_pic;
    always #25 clk_ring = ~clk_ring;

    integer cycle;
    integer unknown = 0;
    integer checked = 0;
    integer index;

    // controls
    // scan_out is left out: in functional mode it shows the last flop of its
    // chain, which may be a data register without reset, and the tester
    // reads it only in shift mode.
    wire [2:0] controls = {m_axis_re_tvalid, m_axis_re_tlast, ring_out};

    initial begin
        // A run with +no_reset never asserts the resets, which must fail.
        if (!$test$plusargs("no_reset")) begin
            #1 rst_pic_n = 1'b0;
            rst_ring_n = 1'b0;
        end
        #200 rst_pic_n = 1'b1;
        rst_ring_n = 1'b1;

        // a strobe and a short burst, then idle
        repeat (8) @(negedge clk_pic);
        sf_strobe = 1'b1;
        @(negedge clk_pic);
        sf_strobe = 1'b0;
        for (index = 0; index < 100; index = index + 1) begin
            s_axis_re_tvalid = 1'b1;
            s_axis_re_tdata = index * 32'h00010003;
            @(negedge clk_pic);
        end
        s_axis_re_tvalid = 1'b0;
        ring_capture = 1'b1;
        @(negedge clk_ring);
        ring_capture = 1'b0;
    end

    // Outputs are judged from the fourth clk_pic edge after release.
    initial begin
        #201;
        repeat (4) @(posedge clk_pic);
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge clk_pic);
            checked = checked + 1;
            if ((^controls) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5) $display("unknown control output at cycle %0d: tvalid %b tlast %b ring_out %b",
                                           cycle, m_axis_re_tvalid, m_axis_re_tlast, ring_out);
            end
        end
        if (unknown == 0) $display("XCHECK PASS %0d cycles, no control output unknown", checked);
        else $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
        $finish;
    end

endmodule
