// Output streamer: reads a grid half in RE order into the east-edge FIFO.
// A read is issued only while a FIFO entry is free for it, counting reads
// in flight, so the FIFO never overflows and m_axis_re_tready reaches only
// the FIFO and the output register beside it. Each FIFO entry has its own
// clock gate, open only when a return is written into it.
module pic_re_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // grid reads
    input  logic        send_start,
    output logic        send_finished,
    output logic        out_grid_read,
    output logic        out_grid_upper,
    output logic [8:0]  out_grid_address,
    input  logic [31:0] out_grid_read_data,

    // AXI4-Stream master
    output logic [31:0] m_axis_re_tdata,
    output logic        m_axis_re_tvalid,
    output logic        m_axis_re_tlast,
    input  logic        m_axis_re_tready
);

    localparam int DEPTH = 8;
    localparam logic [9:0] LAST_RE = 10'd1007;

    // Read data reaches us four edges after the read leaves this block
    // (grid input register, macro, output register at the pins, and the
    // transport to here).
    localparam int READ_LATENCY = 4;

    // read issue
    logic       sending;
    logic [9:0] index;
    logic [3:0] outstanding;
    logic       issue;
    logic       pop;

    assign issue = sending & (outstanding < 4'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            index <= '0;
            out_grid_read <= 1'b0;
            send_finished <= 1'b0;
        end else begin
            out_grid_read <= issue;
            send_finished <= issue & (index == LAST_RE);
            if (send_start) begin
                sending <= 1'b1;
                index <= '0;
            end else if (issue) begin
                index <= index + 10'd1;
                if (index == LAST_RE) begin
                    sending <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            out_grid_upper <= index[9];
            out_grid_address <= index[8:0];
        end
    end

    // reads in flight
    logic [READ_LATENCY-1:0] flight_valid;
    logic [READ_LATENCY-1:0] flight_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= '0;
            flight_last <= '0;
        end else begin
            flight_valid <= {flight_valid[READ_LATENCY-2:0], issue};
            flight_last <= {flight_last[READ_LATENCY-2:0], issue & (index == LAST_RE)};
        end
    end

    // return register
    logic        return_valid;
    logic        return_last;
    logic [31:0] return_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
            return_last <= 1'b0;
        end else begin
            return_valid <= flight_valid[READ_LATENCY-1];
            return_last <= flight_last[READ_LATENCY-1];
        end
    end

    always_ff @(posedge clk) begin
        if (flight_valid[READ_LATENCY-1]) begin
            return_data <= out_grid_read_data;
        end
    end

    // FIFO
    logic [32:0] entry [DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  fill;

    assign pop = (fill != 4'd0) & (~m_axis_re_tvalid | m_axis_re_tready);

    // entries, each behind its own clock gate
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        entry_clk;
        logic [32:0] value;

        pic_clock_gate u_gate (
            .clk(clk),
            .enable(return_valid & (write_pointer == 3'(index))),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= {return_last, return_data};
        end

        assign entry[index] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fill <= '0;
            outstanding <= '0;
        end else begin
            if (return_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            fill <= fill + 4'(return_valid) - 4'(pop);
            outstanding <= outstanding + 4'(issue) - 4'(pop);
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_re_tvalid <= 1'b0;
            m_axis_re_tlast <= 1'b0;
        end else if (pop) begin
            m_axis_re_tvalid <= 1'b1;
            m_axis_re_tlast <= entry[read_pointer][32];
        end else if (m_axis_re_tready) begin
            m_axis_re_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            m_axis_re_tdata <= entry[read_pointer][31:0];
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(return_valid && fill == 4'(DEPTH) && !pop));

endmodule
