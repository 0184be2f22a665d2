// Canceller: winner pick and the cancel pass over a stored subframe.
// Once a subframe is closed and the extraction, the updates and the input
// grid writes have drained, we ask for the winners. For a complete and
// stored subframe we then walk the active streams and their positions, two
// cycles a position: the accumulator word is read first, the grid word as
// the accumulator data arrives, and the grid word is written back five
// cycles after its read. Two 28-by-12 multipliers, split into 6-bit halves
// of the phasor, serve the I part and the Q part on alternate cycles.
module pic_cancel
    import pic_pkg::*;
#(
    // edges from the one that registers cancel_read to the one that takes
    // cancel_data
    parameter int ACC_READ_LATENCY = 4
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
    localparam int DRAIN_CYCLES = ACC_READ_LATENCY + 6;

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

    // per-cell fields
    logic [CELLS-1:0] cell_nrs;
    logic [2:0]       cell_prb [CELLS];
    logic [2:0]       vshift_even [CELLS];
    logic [2:0]       vshift_odd [CELLS];

    for (genvar c = 0; c < CELLS; c++) begin : g_cell
        logic [2:0] vshift;

        assign cell_nrs[c] = cfg_cells[CELL_BITS*c+CELL_NRS_BIT];
        assign cell_prb[c] = cfg_cells[CELL_BITS*c+CELL_PRB_LSB+:3];
        assign vshift = 3'(cfg_cells[CELL_BITS*c+CELL_ID_LSB+:9] % 9'd6);

        always_ff @(posedge clk) begin
            vshift_even[c] <= vshift;
            vshift_odd[c] <= (vshift >= 3'd3) ? vshift - 3'd3 : vshift + 3'd3;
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

    // slot of the walker
    logic       slot_issue;
    logic       slot_cell;
    logic       slot_port;
    logic       slot_nrs;
    logic [5:0] slot_position;
    logic [7:0] slot_index;
    logic       slot_valid;
    logic [2:0] slot_winner;
    logic [9:0] symbol_start;
    logic [2:0] slot_vshift;
    logic [6:0] subcarrier;
    logic [9:0] re_index;

    assign slot_issue = (state == WALK) & ~walk_second;
    assign slot_cell = walk_stream[1];
    assign slot_port = walk_stream[0];
    assign slot_nrs = cell_nrs[slot_cell];
    assign slot_position = slot_nrs ? {3'd0, walk_symbol, walk_m[0]} : 6'(walk_symbol) * 6'd12 + 6'(walk_m);
    assign slot_index = 8'(walk_stream) * 8'(POSITIONS) + 8'(slot_position);
    assign slot_valid = slot_issue & valid_bits[slot_index];
    assign slot_winner = winners[3*walk_stream+:3];

    // first RE of the pilot symbol, 72*l
    always_comb begin
        case ({slot_nrs, walk_symbol})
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

    assign slot_vshift = (walk_symbol[0] ^ slot_port) ? vshift_odd[slot_cell] : vshift_even[slot_cell];
    assign subcarrier = slot_nrs
        ? 7'(cell_prb[slot_cell]) * 7'd12 + 7'(walk_m[0]) * 7'd6 + 7'(slot_vshift)
        : 7'(walk_m) * 7'd6 + 7'(slot_vshift);
    assign re_index = symbol_start + 10'(subcarrier);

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
        if (slot_valid) begin
            cancel_bank <= slot_winner[1:0];
            cancel_address <= 9'(walk_stream) * 9'd96 + {2'(0), slot_position, slot_winner[2]};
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
            slot_pipe[0].bits <= pilot_bits[2*slot_index+:2];
            slot_pipe[0].upper <= re_index[9];
            slot_pipe[0].address <= re_index[8:0];
            for (int i = 1; i < ACC_READ_LATENCY; i++) begin
                slot_pipe[i] <= slot_pipe[i-1];
            end
        end
    end

    // operands
    // The grid read leaves with the accumulator data, so the grid word
    // arrives four edges later, just in time for the subtraction.
    logic         operand_valid;
    target_t      operand_target;
    logic         operand_new;
    logic [27:0]  operand_in_phase;
    logic [27:0]  operand_quadrature;
    logic [11:0]  operand_cos;
    logic [11:0]  operand_sin;
    logic [11:0]  operand_sin_negated;
    logic [3:0]   operand_shift;
    slot_t        arriving;
    logic [2:0]   arriving_winner;
    logic [11:0]  arriving_count;
    logic [23:0]  arriving_phasor;
    logic [3:0]   arriving_shift;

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

    always_ff @(posedge clk) begin
        if (arriving.valid) begin
            operand_target <= {arriving.bits, arriving.upper, arriving.address};
            operand_in_phase <= cancel_data[27:0];
            operand_quadrature <= cancel_data[55:28];
            operand_cos <= arriving_phasor[23:12];
            operand_sin <= arriving_phasor[11:0];
            operand_sin_negated <= -arriving_phasor[11:0];
            operand_shift <= arriving_shift;
        end
    end

    // grid read with the accumulator data, grid write five edges later
    logic        write_due;
    logic [31:0] write_word;
    target_t     write_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_grid_valid <= 1'b0;
            cancel_grid_write <= 1'b0;
        end else begin
            cancel_grid_valid <= arriving.valid | write_due;
            cancel_grid_write <= write_due;
        end
    end

    always_ff @(posedge clk) begin
        if (arriving.valid) begin
            cancel_grid_upper <= arriving.upper;
            cancel_grid_address <= arriving.address;
        end else if (write_due) begin
            cancel_grid_upper <= write_slot.upper;
            cancel_grid_address <= write_slot.address;
            cancel_grid_write_data <= write_word;
        end
    end

    // rotation, I part in the first cycle and Q part in the second
    // rI = WI*C + WQ*(-S) and rQ = WI*S + WQ*C, each operand of 12 bits
    // split into a signed upper and an unsigned lower six bits.
    logic [11:0]        factor_in_phase;
    logic [11:0]        factor_quadrature;
    logic signed [27:0] word_in_phase;
    logic signed [27:0] word_quadrature;
    logic signed [6:0]  low_in_phase;
    logic signed [6:0]  low_quadrature;
    logic signed [5:0]  high_in_phase;
    logic signed [5:0]  high_quadrature;
    logic signed [35:0] product_low;
    logic signed [35:0] product_high;
    logic               product_valid;
    logic               product_quadrature;
    logic [3:0]         product_shift;

    assign factor_in_phase = operand_new ? operand_cos : operand_sin;
    assign factor_quadrature = operand_new ? operand_sin_negated : operand_cos;
    assign word_in_phase = operand_in_phase;
    assign word_quadrature = operand_quadrature;
    assign low_in_phase = {1'b0, factor_in_phase[5:0]};
    assign low_quadrature = {1'b0, factor_quadrature[5:0]};
    assign high_in_phase = factor_in_phase[11:6];
    assign high_quadrature = factor_quadrature[11:6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_quadrature <= 1'b0;
        end else begin
            product_valid <= operand_valid;
            product_quadrature <= ~operand_new;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            product_low <= word_in_phase * low_in_phase + word_quadrature * low_quadrature;
            product_high <= word_in_phase * high_in_phase + word_quadrature * high_quadrature;
            product_shift <= operand_shift;
        end
    end

    logic signed [41:0] rotated;
    logic               rotated_valid;
    logic               rotated_quadrature;
    logic [3:0]         rotated_shift;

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
            rotated <= (42'(product_high) <<< 6) + 42'(product_low);
            rotated_shift <= product_shift;
        end
    end

    // scale by 2^-(L+10) with round half up, saturate to 16 bits
    // Shifting by L+9 first and then rounding the last bit gives the same
    // result with a narrower adder.
    logic signed [32:0] scaled;
    logic signed [32:0] scaled_rounded;
    logic [15:0]        estimate;
    logic [15:0]        estimate_part;
    logic               estimate_valid;
    logic               estimate_quadrature;
    logic [15:0]        estimate_in_phase;

    assign scaled = 33'(rotated >>> (5'(rotated_shift) + 5'd9));
    assign scaled_rounded = (scaled + 33'sd1) >>> 1;

    always_comb begin
        if (scaled_rounded > 33'sd32767) begin
            estimate = 16'h7fff;
        end else if (scaled_rounded < -33'sd32768) begin
            estimate = 16'h8000;
        end else begin
            estimate = scaled_rounded[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_valid <= 1'b0;
            estimate_quadrature <= 1'b0;
        end else begin
            estimate_valid <= rotated_valid;
            estimate_quadrature <= rotated_quadrature;
        end
    end

    always_ff @(posedge clk) begin
        if (rotated_valid) begin
            estimate_part <= estimate;
        end
        if (estimate_valid && !estimate_quadrature) begin
            estimate_in_phase <= estimate_part;
        end
    end

    // slot and grid word beside the pipeline
    target_t     middle_slot;
    logic [31:0] grid_word;

    always_ff @(posedge clk) begin
        if (operand_valid && !operand_new) begin
            middle_slot <= operand_target;
        end
        if (rotated_valid && rotated_quadrature) begin
            write_slot <= middle_slot;
            grid_word <= cancel_grid_read_data;
        end
    end

    // pilot times the estimate, subtracted from the grid word
    // x = g * (a + jb) with a = 1 - 2*alpha and b = 1 - 2*beta.
    logic signed [17:0] g_in_phase;
    logic signed [17:0] g_quadrature;
    logic signed [17:0] x_in_phase;
    logic signed [17:0] x_quadrature;
    logic signed [17:0] new_in_phase;
    logic signed [17:0] new_quadrature;

    function automatic logic [15:0] saturate16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            saturate16 = 16'h7fff;
        end else if (value < -18'sd32768) begin
            saturate16 = 16'h8000;
        end else begin
            saturate16 = value[15:0];
        end
    endfunction

    assign write_due = estimate_valid & estimate_quadrature;
    assign g_in_phase = 18'(signed'(estimate_in_phase));
    assign g_quadrature = 18'(signed'(estimate_part));
    assign x_in_phase = (write_slot.bits[0] ? -g_in_phase : g_in_phase) - (write_slot.bits[1] ? -g_quadrature : g_quadrature);
    assign x_quadrature = (write_slot.bits[1] ? -g_in_phase : g_in_phase) + (write_slot.bits[0] ? -g_quadrature : g_quadrature);
    assign new_in_phase = 18'(signed'(grid_word[31:16])) - x_in_phase;
    assign new_quadrature = 18'(signed'(grid_word[15:0])) - x_quadrature;
    assign write_word = {saturate16(new_in_phase), saturate16(new_quadrature)};

    assert property (@(posedge clk) disable iff (!rst_n) arriving.valid == cancel_data_valid);
    assert property (@(posedge clk) disable iff (!rst_n) !(arriving.valid && write_due));

endmodule
