// Four-state check: no control output unknown and scan_out low once reset has acted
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
    wire [2:0] controls = {m_axis_re_tvalid, m_axis_re_tlast, ring_out};

    // scan_out, held low while scan_mode is 0
    integer scan_failed = 0;
    integer scan_bit;
    integer scan_unknown [0:7];
    integer scan_high [0:7];
    integer scan_first [0:7];
    reg judging = 1'b0;
    reg [7:0] unknown_seen = 8'd0;
    reg [7:0] high_seen = 8'd0;
    reg [7:0] unknown_now;
    reg [7:0] high_now;
    string failing_bits = "";

    function automatic [7:0] unknown_bits(input [7:0] value);
        integer i;
        for (i = 0; i < 8; i = i + 1)
            unknown_bits[i] = value[i] !== 1'b0 && value[i] !== 1'b1;
    endfunction

    function automatic [7:0] high_bits(input [7:0] value);
        integer i;
        for (i = 0; i < 8; i = i + 1)
            high_bits[i] = value[i] === 1'b1;
    endfunction

    // A bit is charged to a cycle when it was unknown or high at any time
    // since the previous sample, not only at the sample. scan_out[7] follows
    // clk_ring, so a short pulse between clk_pic edges is still counted.
    always @(scan_out)
        if (judging) begin
            unknown_seen = unknown_seen | unknown_bits(scan_out);
            high_seen = high_seen | high_bits(scan_out);
        end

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
        for (scan_bit = 0; scan_bit < 8; scan_bit = scan_bit + 1) begin
            scan_unknown[scan_bit] = 0;
            scan_high[scan_bit] = 0;
            scan_first[scan_bit] = -1;
        end
        judging = 1'b1;

        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge clk_pic);
            checked = checked + 1;
            if ((^controls) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5) $display("unknown control output at cycle %0d: tvalid %b tlast %b ring_out %b",
                                           cycle, m_axis_re_tvalid, m_axis_re_tlast, ring_out);
            end

            unknown_now = unknown_seen | unknown_bits(scan_out);
            high_now = high_seen | high_bits(scan_out);
            unknown_seen = 8'd0;
            high_seen = 8'd0;
            if ((unknown_now | high_now) != 8'd0) begin
                scan_failed = scan_failed + 1;
                if (scan_failed <= 5) $display("scan_out not low at cycle %0d: scan_out %b, unknown bits %b, high bits %b",
                                               cycle, scan_out, unknown_now, high_now);
                for (scan_bit = 0; scan_bit < 8; scan_bit = scan_bit + 1) begin
                    if (unknown_now[scan_bit]) scan_unknown[scan_bit] = scan_unknown[scan_bit] + 1;
                    if (high_now[scan_bit]) scan_high[scan_bit] = scan_high[scan_bit] + 1;
                    if ((unknown_now[scan_bit] || high_now[scan_bit]) && scan_first[scan_bit] < 0)
                        scan_first[scan_bit] = cycle;
                end
            end
        end

        // summary
        for (scan_bit = 7; scan_bit >= 0; scan_bit = scan_bit - 1) begin
            if (scan_first[scan_bit] >= 0) begin
                $display("scan_out[%0d] unknown in %0d cycles, high in %0d cycles, first at cycle %0d",
                         scan_bit, scan_unknown[scan_bit], scan_high[scan_bit], scan_first[scan_bit]);
                failing_bits = {failing_bits, $sformatf(" %0d", scan_bit)};
            end
        end
        if (unknown != 0) $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
        if (scan_failed != 0) $display("XCHECK FAIL scan_out not low in %0d of %0d cycles, bits%s", scan_failed, checked, failing_bits);
        if (unknown == 0 && scan_failed == 0)
            $display("XCHECK PASS %0d cycles, no control output unknown, every scan_out bit low", checked);
        $finish;
    end

endmodule
