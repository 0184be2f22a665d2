// Shift bench for the scan chains of a pic netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real HALF_PERIOD = 20.0;
    localparam int MAX_CYCLES = 65536;

    logic        clk_pic = 1'b0;
    logic        clk_ring = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    logic [7:0]  scan_out;
    logic [31:0] m_axis_re_tdata;
    logic        m_axis_re_tvalid;
    logic        m_axis_re_tlast;
    logic        ring_out;

    pic dut (
        .clk_pic(clk_pic),
        .rst_pic_n(1'b1),
        .clk_ring(clk_ring),
        .rst_ring_n(1'b1),
        .s_axis_re_tdata(32'h0),
        .s_axis_re_tvalid(1'b0),
        .s_axis_re_tlast(1'b0),
        .sf_strobe(1'b0),
        .m_axis_re_tdata(m_axis_re_tdata),
        .m_axis_re_tvalid(m_axis_re_tvalid),
        .m_axis_re_tlast(m_axis_re_tlast),
        .m_axis_re_tready(1'b0),
        .ring_in(1'b0),
        .ring_shift(1'b0),
        .ring_update(1'b0),
        .ring_capture(1'b0),
        .ring_out(ring_out),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Stimulus and response hold one line a cycle with a bit for each
    // chain, chain 7 first. The clk_pic chains shift first with clk_ring
    // stopped, then chain 7 alone, so a chain with a flop on the other
    // clock cannot pass.
    int cycles;
    string stimulus_file;
    string response_file;
    logic [7:0] stimulus [MAX_CYCLES];
    int response;

    task automatic shift(input bit ring);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = stimulus[cycle];
            #(HALF_PERIOD);
            $fdisplay(response, "%b", scan_out);
            if (ring) clk_ring = 1'b1;
            else clk_pic = 1'b1;
            #(HALF_PERIOD);
            clk_pic = 1'b0;
            clk_ring = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file) ||
            !$value$plusargs("response=%s", response_file)) begin
            $display("scan_shift_tb: +cycles, +stimulus and +response are required");
            $fatal(1);
        end
        if (cycles > MAX_CYCLES) $fatal(1, "at most %0d cycles", MAX_CYCLES);
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) $fatal(1, "cannot write %s", response_file);

        #(HALF_PERIOD);
        shift(1'b0);
        shift(1'b1);
        $fclose(response);
        $finish;
    end

endmodule
