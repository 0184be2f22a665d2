// Input stage: RE and strobe port registers, subframe framing, grid writes.
// An RE is judged one cycle after the port register, in the cycle in which
// strobe_accept for a strobe registered with it is high, so that RE still
// belongs to the subframe before the strobe. The counters hold the index,
// symbol and subcarrier of the next RE, and the extraction reads them with
// the RE in that cycle. Taken REs go to the grid half that pic_grid_ctrl
// gives us, through a transport register toward the east end of the strip.
module pic_re_in
    import pic_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // ports
    input  logic [31:0] s_axis_re_tdata,
    input  logic        s_axis_re_tvalid,
    input  logic        s_axis_re_tlast,
    input  logic        sf_strobe,

    // control
    output logic        strobe_in,
    input  logic        strobe_accept,
    output logic        subframe_closed,
    output logic        subframe_complete,
    output logic        close_short,
    output logic        close_late,
    output logic        re_dropped,

    // RE being judged, to extraction and the sequence generator
    output logic        re_take,
    output logic [3:0]  re_symbol,
    output logic [2:0]  re_kmod6,
    output logic [3:0]  re_kdiv6,
    output logic [16:0] re_sum,
    output logic [16:0] re_difference,

    // grid writes
    input  logic        fill_half,
    input  logic        fill_stored,
    output logic        grid_write_valid,
    output logic [1:0]  grid_write_macro,
    output logic [8:0]  grid_write_address,
    output logic [31:0] grid_write_data,
    output logic        grid_write_busy
);

    localparam logic [9:0]  LAST_RE = 10'(SUBFRAME_RES - 1);
    localparam logic [10:0] DEADLINE = 11'(RE_DEADLINE + 1);

    // port registers
    logic        port_valid;
    logic        port_last;
    logic [31:0] port_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_last <= 1'b0;
            strobe_in <= 1'b0;
        end else begin
            port_valid <= s_axis_re_tvalid;
            port_last <= s_axis_re_tlast;
            strobe_in <= sf_strobe;
        end
    end

    always_ff @(posedge clk) begin
        if (s_axis_re_tvalid) begin
            port_data <= s_axis_re_tdata;
        end
    end

    // alignment stage
    // Sum and difference of I and Q are formed here, since every estimate
    // is one of them, negated or not, halved.
    logic        held_valid;
    logic        held_last;
    logic [31:0] held_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_last <= 1'b0;
        end else begin
            held_valid <= port_valid;
            held_last <= port_valid & port_last;
        end
    end

    always_ff @(posedge clk) begin
        if (port_valid) begin
            held_data <= port_data;
            re_sum <= {port_data[31], port_data[31:16]} + {port_data[15], port_data[15:0]};
            re_difference <= {port_data[31], port_data[31:16]} - {port_data[15], port_data[15:0]};
        end
    end

    // framing
    logic        open;
    logic [9:0]  index;
    logic [10:0] timer;
    logic        late_now;
    logic        complete_now;
    logic        tlast_short;
    logic        strobe_short;
    logic        closing;

    assign late_now = open & (timer == DEADLINE);
    assign re_take = held_valid & open & ~late_now;
    assign complete_now = re_take & (index == LAST_RE);
    assign tlast_short = re_take & held_last & (index != LAST_RE);
    assign closing = complete_now | tlast_short | late_now;
    assign strobe_short = strobe_accept & open & ~closing;
    assign subframe_closed = ~open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
        end else if (strobe_accept) begin
            open <= 1'b1;
        end else if (closing) begin
            open <= 1'b0;
        end
    end

    // The timer counts the edges since the strobe's port register, so an RE
    // registered up to 1,400 edges after the strobe is still taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer <= DEADLINE;
        end else if (strobe_accept) begin
            timer <= 11'd1;
        end else if (timer != DEADLINE) begin
            timer <= timer + 11'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subframe_complete <= 1'b0;
            close_short <= 1'b0;
            close_late <= 1'b0;
            re_dropped <= 1'b0;
        end else begin
            subframe_complete <= complete_now;
            close_short <= tlast_short | late_now | strobe_short;
            close_late <= late_now;
            re_dropped <= held_valid & ~re_take;
        end
    end

    // RE index, symbol and subcarrier of the next RE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
            re_symbol <= '0;
            re_kdiv6 <= '0;
            re_kmod6 <= '0;
        end else if (strobe_accept) begin
            index <= '0;
            re_symbol <= '0;
            re_kdiv6 <= '0;
            re_kmod6 <= '0;
        end else if (re_take) begin
            index <= index + 10'd1;
            if (re_kmod6 != 3'd5) begin
                re_kmod6 <= re_kmod6 + 3'd1;
            end else begin
                re_kmod6 <= '0;
                if (re_kdiv6 != 4'd11) begin
                    re_kdiv6 <= re_kdiv6 + 4'd1;
                end else begin
                    re_kdiv6 <= '0;
                    re_symbol <= re_symbol + 4'd1;
                end
            end
        end
    end

    // grid write and transport
    // The half is attached one stage after the RE is taken, because
    // pic_grid_ctrl assigns the new half one cycle after strobe_accept.
    logic        write_valid;
    logic [9:0]  write_index;
    logic [31:0] write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            grid_write_valid <= 1'b0;
        end else begin
            write_valid <= re_take;
            grid_write_valid <= write_valid & fill_stored;
        end
    end

    always_ff @(posedge clk) begin
        if (re_take) begin
            write_index <= index;
            write_data <= held_data;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            grid_write_macro <= {fill_half, write_index[9]};
            grid_write_address <= write_index[8:0];
            grid_write_data <= write_data;
        end
    end

    assign grid_write_busy = write_valid | grid_write_valid;

endmodule
