// Canceller: winner pick and the cancel pass over a stored subframe.
// Once a subframe is closed and the extraction, the updates and the input
// grid writes have drained, we ask for the winners. For a complete and
// stored subframe we then walk the active streams and their positions, two
// cycles a position: the accumulator word is read first, the grid word
// three cycles after the accumulator data arrives, and the grid word is
// written back five cycles after its read. The rotation multiplies each
// 28-bit word by the 12-bit phasor in 14-by-6 pieces, the I part and the Q
// part on alternate cycles.
module pic_cancel
    import pic_pkg::*;
#(
    // edges from the one that registers cancel_read to the one that takes
    // cancel_data
    parameter int ACC_READ_LATENCY = 5
) (
    input  logic                     clk,
    input  logic                     rst_n,

    // subframe
    input  logic                     strobe_accept,
    input  logic                     subframe_closed,
    input  logic                     subframe_complete,
    input  logic                     close_short,
    input  logic                     extract_idle,
    input  logic                     updates_idle,
    input  logic                     grid_write_busy,
    output logic                     cancel_busy,

    // winners
    output logic                     winner_pick,
    input  logic                     winners_valid,
    input  logic [3*STREAMS-1:0]     winners,

    // state of the subframe
    input  logic [STREAMS-1:0]       stream_active,
    input  logic [2*CELL_BITS-1:0]   cfg_cells,
    input  logic [12*STREAMS-1:0]    count,
    input  logic [24*HYPOTHESES-1:0] phasors,
    input  logic [PILOT_SLOTS-1:0]   valid_bits,
    input  logic [2*PILOT_SLOTS-1:0] pilot_bits,

    // accumulator reads
    output logic                     cancel_read,
    output logic [1:0]               cancel_bank,
    output logic [8:0]               cancel_address,
    input  logic [55:0]              cancel_data,
    input  logic                     cancel_data_valid,

    // grid half
    input  logic                     cancel_pending,
    output logic                     cancel_start,
    output logic                     cancel_done,
    output logic                     cancel_grid_valid,
    output logic                     cancel_grid_write,
    output logic                     cancel_grid_upper,
    output logic [8:0]               cancel_grid_address,
    output logic [31:0]              cancel_grid_write_data,
    input  logic [31:0]              cancel_grid_read_data
);

    localparam int CELLS = 2;

    // The pass must not report done before its last write has left.
    localparam int DRAIN_CYCLES = ACC_READ_LATENCY + 9;

    // The pick waits for idle inputs over a few cycles, to cover the
    // registered idle flags of the update engine.
    localparam int SETTLE_CYCLES = 4;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_IDLE,
        WAIT_WINNERS,
        WALK,
        DRAIN
    } cancel_state_t;

    cancel_state_t state;
    logic [2:0]    settle;
    logic [3:0]    drain;
    logic          all_idle;

    // walker
    logic [1:0] walk_stream;
    logic [1:0] walk_symbol;
    logic [3:0] walk_m;
    logic       walk_second;
    logic [7:0] walk_index;
    logic       walk_last_m;
    logic       walk_last_position;
    logic [1:0] next_stream;
    logic       next_stream_found;
    logic [1:0] first_stream;
    logic       first_stream_found;

    assign all_idle = subframe_closed & extract_idle & updates_idle & ~grid_write_busy;
    assign cancel_busy = (state != IDLE);

    always_comb begin
        first_stream = 2'd0;
        first_stream_found = 1'b0;
        for (int s = STREAMS - 1; s >= 0; s--) begin
            if (stream_active[s]) begin
                first_stream = 2'(s);
                first_stream_found = 1'b1;
            end
        end
    end

    always_comb begin
        next_stream = 2'd0;
        next_stream_found = 1'b0;
        for (int s = STREAMS - 1; s >= 0; s--) begin
            if (stream_active[s] && 2'(s) > walk_stream) begin
                next_stream = 2'(s);
                next_stream_found = 1'b1;
            end
        end
    end

    // per-cell constants
    // The fields change only at a strobe, long before a pass, so the walker
    // reads registered copies and the subcarrier base is added up here.
    logic [CELLS-1:0] cell_nrs;
    logic [2:0]       vshift_even [CELLS];
    logic [2:0]       vshift_odd [CELLS];
    logic [6:0]       base_even [CELLS];
    logic [6:0]       base_odd [CELLS];

    for (genvar c = 0; c < CELLS; c++) begin : g_cell
        logic [2:0] vshift;
        logic [6:0] prb_start;

        assign vshift = 3'(cfg_cells[CELL_BITS*c+CELL_ID_LSB+:9] % 9'd6);
        assign prb_start = cell_nrs[c] ? 7'(cfg_cells[CELL_BITS*c+CELL_PRB_LSB+:3]) * 7'd12 : 7'd0;

        always_ff @(posedge clk) begin
            cell_nrs[c] <= cfg_cells[CELL_BITS*c+CELL_NRS_BIT];
            vshift_even[c] <= vshift;
            vshift_odd[c] <= (vshift >= 3'd3) ? vshift - 3'd3 : vshift + 3'd3;
            base_even[c] <= prb_start + 7'(vshift_even[c]);
            base_odd[c] <= prb_start + 7'(vshift_odd[c]);
        end
    end

    assign walk_last_m = cell_nrs[walk_stream[1]] ? (walk_m == 4'd1) : (walk_m == 4'd11);
    assign walk_last_position = walk_last_m & (walk_symbol == 2'd3);

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            settle <= '0;
            drain <= '0;
            winner_pick <= 1'b0;
            cancel_start <= 1'b0;
            cancel_done <= 1'b0;
            walk_stream <= '0;
            walk_symbol <= '0;
            walk_m <= '0;
            walk_second <= 1'b0;
        end else begin
            winner_pick <= 1'b0;
            cancel_start <= 1'b0;
            cancel_done <= 1'b0;
            case (state)
                IDLE: begin
                    settle <= '0;
                    if (subframe_complete || close_short) begin
                        state <= WAIT_IDLE;
                    end
                end
                WAIT_IDLE: begin
                    if (strobe_accept) begin
                        state <= IDLE;
                    end else if (!all_idle) begin
                        settle <= '0;
                    end else if (settle == 3'(SETTLE_CYCLES - 1)) begin
                        winner_pick <= 1'b1;
                        state <= WAIT_WINNERS;
                    end else begin
                        settle <= settle + 3'd1;
                    end
                end
                WAIT_WINNERS: begin
                    if (winners_valid) begin
                        if (cancel_pending) begin
                            cancel_start <= 1'b1;
                            walk_stream <= first_stream;
                            walk_symbol <= '0;
                            walk_m <= '0;
                            walk_second <= 1'b0;
                            if (first_stream_found) begin
                                state <= WALK;
                            end else begin
                                drain <= 4'(DRAIN_CYCLES);
                                state <= DRAIN;
                            end
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                WALK: begin
                    walk_second <= ~walk_second;
                    if (walk_second) begin
                        if (!walk_last_m) begin
                            walk_m <= walk_m + 4'd1;
                        end else begin
                            walk_m <= '0;
                            walk_symbol <= walk_symbol + 2'd1;
                            if (walk_last_position) begin
                                walk_stream <= next_stream;
                                if (!next_stream_found) begin
                                    drain <= 4'(DRAIN_CYCLES);
                                    state <= DRAIN;
                                end
                            end
                        end
                    end
                end
                DRAIN: begin
                    drain <= drain - 4'd1;
                    if (drain == 4'd1) begin
                        cancel_done <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // index 48*s+p of the walker
    always_ff @(posedge clk) begin
        if (state == WAIT_WINNERS) begin
            walk_index <= 8'(first_stream) * 8'(POSITIONS);
        end else if (state == WALK && walk_second) begin
            if (walk_last_position) begin
                walk_index <= 8'(next_stream) * 8'(POSITIONS);
            end else begin
                walk_index <= walk_index + 8'd1;
            end
        end
    end

    // slot of the walker
    // The word of position p of stream s sits at 96*s + 2*p + (w >= 4), which
    // is the walk index 48*s + p with the winner's upper bit appended.
    logic       slot_issue;
    logic       slot_valid;
    logic [2:0] slot_winner;
    logic [9:0] symbol_start;
    logic [6:0] slot_base;
    logic [9:0] re_index;

    assign slot_issue = (state == WALK) & ~walk_second;
    assign slot_valid = slot_issue & valid_bits[walk_index];
    assign slot_winner = winners[3*walk_stream+:3];

    // first RE of the pilot symbol, 72*l
    always_comb begin
        case ({cell_nrs[walk_stream[1]], walk_symbol})
            3'b000: symbol_start = 10'd0;
            3'b001: symbol_start = 10'd288;
            3'b010: symbol_start = 10'd504;
            3'b011: symbol_start = 10'd792;
            3'b100: symbol_start = 10'd360;
            3'b101: symbol_start = 10'd432;
            3'b110: symbol_start = 10'd864;
            default: symbol_start = 10'd936;
        endcase
    end

    assign slot_base = (walk_symbol[0] ^ walk_stream[0]) ? base_odd[walk_stream[1]] : base_even[walk_stream[1]];
    assign re_index = symbol_start + 10'(slot_base) + 10'(walk_m) * 10'd6;

    // accumulator read and slot pipeline
    typedef struct packed {
        logic       valid;
        logic [1:0] stream;
        logic [1:0] bits;
        logic       upper;
        logic [8:0] address;
    } slot_t;

    typedef struct packed {
        logic [1:0] bits;
        logic       upper;
        logic [8:0] address;
    } target_t;

    slot_t slot_pipe [ACC_READ_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_read <= 1'b0;
        end else begin
            cancel_read <= slot_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_issue) begin
            cancel_bank <= slot_winner[1:0];
            cancel_address <= {walk_index, slot_winner[2]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < ACC_READ_LATENCY; i++) begin
                slot_pipe[i] <= '0;
            end
        end else begin
            slot_pipe[0].valid <= slot_valid;
            slot_pipe[0].stream <= walk_stream;
            slot_pipe[0].bits <= pilot_bits[2*walk_index+:2];
            slot_pipe[0].upper <= re_index[9];
            slot_pipe[0].address <= re_index[8:0];
            for (int i = 1; i < ACC_READ_LATENCY; i++) begin
                slot_pipe[i] <= slot_pipe[i-1];
            end
        end
    end

    // operands
    slot_t        arriving;
    logic [2:0]   arriving_winner;
    logic [11:0]  arriving_count;
    logic [23:0]  arriving_phasor;
    logic [3:0]   arriving_shift;
    logic         operand_valid;
    logic         operand_new;
    target_t      operand_target;
    logic [27:0]  operand_in_phase;
    logic [27:0]  operand_quadrature;
    logic [11:0]  factor_in_phase;
    logic [11:0]  factor_quadrature;
    logic [3:0]   operand_shift;

    assign arriving = slot_pipe[ACC_READ_LATENCY-1];
    assign arriving_winner = winners[3*arriving.stream+:3];
    assign arriving_count = count[12*arriving.stream+:12];
    assign arriving_phasor = phasors[24*arriving_winner+:24];

    // ceil(log2(c)), 0 for c of 1
    always_comb begin
        arriving_shift = 4'd0;
        for (int b = 0; b < 12; b++) begin
            if ((arriving_count - 12'd1) >> b != 12'd0) begin
                arriving_shift = 4'(b + 1);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_new <= 1'b0;
        end else begin
            operand_new <= arriving.valid;
            if (arriving.valid) begin
                operand_valid <= 1'b1;
            end else if (!operand_new) begin
                operand_valid <= 1'b0;
            end
        end
    end

    // factors (C, -S) for the I part, then (S, C) for the Q part
    // The second pair is formed from the first, so the multipliers see no
    // select. Negating -S gives S back in 12 bits even for -2,048.
    always_ff @(posedge clk) begin
        if (arriving.valid) begin
            operand_target <= {arriving.bits, arriving.upper, arriving.address};
            operand_in_phase <= cancel_data[27:0];
            operand_quadrature <= cancel_data[55:28];
            factor_in_phase <= arriving_phasor[23:12];
            factor_quadrature <= -arriving_phasor[11:0];
            operand_shift <= arriving_shift;
        end else if (operand_new) begin
            factor_in_phase <= -factor_quadrature;
            factor_quadrature <= factor_in_phase;
        end
    end

    // grid read three cycles after the accumulator data, grid write five
    // edges after the read
    logic        read_due;
    logic        write_due;
    logic [31:0] write_word;
    target_t     write_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_grid_valid <= 1'b0;
            cancel_grid_write <= 1'b0;
        end else begin
            cancel_grid_valid <= read_due | write_due;
            cancel_grid_write <= write_due;
        end
    end

    // rotation, I part in the first cycle and Q part in the second
    // rI = WI*C + WQ*(-S) and rQ = WI*S + WQ*C. Each word is split into a
    // signed upper and an unsigned lower 14 bits, and each factor into a
    // signed upper and an unsigned lower 6 bits. The eight small products
    // are registered, then summed in pairs, which keeps every carry chain
    // near 20 bits.
    logic signed [14:0] word_low_in_phase;
    logic signed [14:0] word_low_quadrature;
    logic signed [13:0] word_high_in_phase;
    logic signed [13:0] word_high_quadrature;
    logic signed [6:0]  factor_low_in_phase;
    logic signed [6:0]  factor_low_quadrature;
    logic signed [5:0]  factor_high_in_phase;
    logic signed [5:0]  factor_high_quadrature;

    assign word_low_in_phase = {1'b0, operand_in_phase[13:0]};
    assign word_low_quadrature = {1'b0, operand_quadrature[13:0]};
    assign word_high_in_phase = operand_in_phase[27:14];
    assign word_high_quadrature = operand_quadrature[27:14];
    assign factor_low_in_phase = {1'b0, factor_in_phase[5:0]};
    assign factor_low_quadrature = {1'b0, factor_quadrature[5:0]};
    assign factor_high_in_phase = factor_in_phase[11:6];
    assign factor_high_quadrature = factor_quadrature[11:6];

    // partial products, word half by factor half
    typedef struct packed {
        logic signed [20:0] low_low;
        logic signed [20:0] low_high;
        logic signed [20:0] high_low;
        logic signed [20:0] high_high;
    } partial_t;

    partial_t partial_in_phase;
    partial_t partial_quadrature;
    logic     partial_valid;
    logic     partial_quadrature_part;
    logic [3:0] partial_shift;
    target_t  partial_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_quadrature_part <= 1'b0;
        end else begin
            partial_valid <= operand_valid;
            partial_quadrature_part <= ~operand_new;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            partial_in_phase.low_low <= 21'(word_low_in_phase * factor_low_in_phase);
            partial_in_phase.low_high <= 21'(word_low_in_phase * factor_high_in_phase);
            partial_in_phase.high_low <= 21'(word_high_in_phase * factor_low_in_phase);
            partial_in_phase.high_high <= 21'(word_high_in_phase * factor_high_in_phase);
            partial_quadrature.low_low <= 21'(word_low_quadrature * factor_low_quadrature);
            partial_quadrature.low_high <= 21'(word_low_quadrature * factor_high_quadrature);
            partial_quadrature.high_low <= 21'(word_high_quadrature * factor_low_quadrature);
            partial_quadrature.high_high <= 21'(word_high_quadrature * factor_high_quadrature);
            partial_shift <= operand_shift;
        end
        if (operand_new) begin
            partial_target <= operand_target;
        end
    end

    // The grid read goes out while the Q part is in the partial products.
    assign read_due = partial_valid & partial_quadrature_part;

    always_ff @(posedge clk) begin
        if (read_due) begin
            cancel_grid_upper <= partial_target.upper;
            cancel_grid_address <= partial_target.address;
        end else if (write_due) begin
            cancel_grid_upper <= write_slot.upper;
            cancel_grid_address <= write_slot.address;
            cancel_grid_write_data <= write_word;
        end
    end

    // products of each word half
    logic signed [26:0] product_low_in_phase;
    logic signed [26:0] product_low_quadrature;
    logic signed [25:0] product_high_in_phase;
    logic signed [25:0] product_high_quadrature;
    logic               product_valid;
    logic               product_quadrature;
    logic [3:0]         product_shift;
    target_t            product_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_quadrature <= 1'b0;
        end else begin
            product_valid <= partial_valid;
            product_quadrature <= partial_quadrature_part;
        end
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            product_low_in_phase <= (27'(partial_in_phase.low_high) <<< 6) + 27'(partial_in_phase.low_low);
            product_low_quadrature <= (27'(partial_quadrature.low_high) <<< 6) + 27'(partial_quadrature.low_low);
            product_high_in_phase <= (26'(partial_in_phase.high_high) <<< 6) + 26'(partial_in_phase.high_low);
            product_high_quadrature <= (26'(partial_quadrature.high_high) <<< 6) + 26'(partial_quadrature.high_low);
            product_shift <= partial_shift;
        end
        if (partial_valid && !partial_quadrature_part) begin
            product_target <= partial_target;
        end
    end

    logic signed [41:0] rotated;
    logic               rotated_valid;
    logic               rotated_quadrature;
    logic [3:0]         rotated_shift;
    target_t            rotated_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_valid <= 1'b0;
            rotated_quadrature <= 1'b0;
        end else begin
            rotated_valid <= product_valid;
            rotated_quadrature <= product_quadrature;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            rotated <= ((42'(product_high_in_phase) + 42'(product_high_quadrature)) <<< 14)
                + 42'(product_low_in_phase) + 42'(product_low_quadrature);
            rotated_shift <= product_shift;
        end
        if (product_valid && !product_quadrature) begin
            rotated_target <= product_target;
        end
    end

    // scale by 2^-(L+10) with round half up, saturate to 16 bits
    // We shift by L+9 first and round the last bit. The rounded value
    // leaves 16 bits exactly when the shifted one is at least 65,535 or at
    // most -65,538, which is tested on the bits instead of after the add.
    logic signed [32:0] scaled;
    logic               scaled_valid;
    logic               scaled_quadrature;
    target_t            scaled_target;
    logic [15:0]        scaled_rounded;
    logic               scaled_over;
    logic               scaled_under;
    logic [15:0]        estimate;
    logic [15:0]        estimate_part;
    logic               estimate_valid;
    logic               estimate_quadrature;
    logic [15:0]        estimate_in_phase;
    target_t            estimate_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
            scaled_quadrature <= 1'b0;
        end else begin
            scaled_valid <= rotated_valid;
            scaled_quadrature <= rotated_quadrature;
        end
    end

    always_ff @(posedge clk) begin
        if (rotated_valid) begin
            scaled <= 33'(rotated >>> (5'(rotated_shift) + 5'd9));
        end
        if (rotated_valid && !rotated_quadrature) begin
            scaled_target <= rotated_target;
        end
    end

    assign scaled_rounded = 16'((scaled[16:0] + 17'd1) >> 1);
    assign scaled_over = ~scaled[32] & ((|scaled[31:16]) | (&scaled[15:0]));
    assign scaled_under = scaled[32] & (~(&scaled[31:17]) | (~scaled[16] & ~(&scaled[15:0])));

    always_comb begin
        if (scaled_over) begin
            estimate = 16'h7fff;
        end else if (scaled_under) begin
            estimate = 16'h8000;
        end else begin
            estimate = scaled_rounded;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_valid <= 1'b0;
            estimate_quadrature <= 1'b0;
        end else begin
            estimate_valid <= scaled_valid;
            estimate_quadrature <= scaled_quadrature;
        end
    end

    always_ff @(posedge clk) begin
        if (scaled_valid) begin
            estimate_part <= estimate;
        end
        if (scaled_valid && !scaled_quadrature) begin
            estimate_target <= scaled_target;
        end
        if (estimate_valid && !estimate_quadrature) begin
            estimate_in_phase <= estimate_part;
        end
    end

    // pilot times the estimate
    // x = g * (a + jb) with a = 1 - 2*alpha and b = 1 - 2*beta, so
    // xI = a * (gI - a*b*gQ) and xQ = b * (gI + a*b*gQ). The bracketed terms
    // are registered and the signs a and b are applied in the subtraction.
    logic signed [17:0] g_in_phase;
    logic signed [17:0] g_quadrature;
    logic signed [17:0] g_sum;
    logic signed [17:0] g_difference;
    logic               same_signs;
    logic signed [17:0] term_in_phase;
    logic signed [17:0] term_quadrature;
    logic               term_valid;
    logic [31:0]        grid_word;

    assign g_in_phase = 18'(signed'(estimate_in_phase));
    assign g_quadrature = 18'(signed'(estimate_part));
    assign g_sum = g_in_phase + g_quadrature;
    assign g_difference = g_in_phase - g_quadrature;
    assign same_signs = (estimate_target.bits[0] == estimate_target.bits[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= estimate_valid & estimate_quadrature;
        end
    end

    // The grid word arrives four edges after its read, with the terms.
    always_ff @(posedge clk) begin
        if (estimate_valid && estimate_quadrature) begin
            term_in_phase <= same_signs ? g_difference : g_sum;
            term_quadrature <= same_signs ? g_sum : g_difference;
            write_slot <= estimate_target;
            grid_word <= cancel_grid_read_data;
        end
    end

    // subtraction from the grid word
    logic signed [17:0] new_in_phase;
    logic signed [17:0] new_quadrature;

    function automatic logic [15:0] saturate16(input logic signed [17:0] value);
        if (!value[17] && (value[16] || value[15])) begin
            saturate16 = 16'h7fff;
        end else if (value[17] && !(value[16] && value[15])) begin
            saturate16 = 16'h8000;
        end else begin
            saturate16 = value[15:0];
        end
    endfunction

    assign write_due = term_valid;
    assign new_in_phase = write_slot.bits[0]
        ? 18'(signed'(grid_word[31:16])) + term_in_phase
        : 18'(signed'(grid_word[31:16])) - term_in_phase;
    assign new_quadrature = write_slot.bits[1]
        ? 18'(signed'(grid_word[15:0])) + term_quadrature
        : 18'(signed'(grid_word[15:0])) - term_quadrature;
    assign write_word = {saturate16(new_in_phase), saturate16(new_quadrature)};

    assert property (@(posedge clk) disable iff (!rst_n) arriving.valid == cancel_data_valid);
    assert property (@(posedge clk) disable iff (!rst_n) !(read_due && write_due));

endmodule
