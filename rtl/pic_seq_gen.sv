// Gold sequence windows for the two cells.
// Each cell has its own generator that runs the x1 and x2 registers 16
// steps a cycle from the seed of one pilot symbol to c(2*offset) and keeps
// the next 24 bits, in at most 137 cycles. While a subframe is open it
// prepares the window of the next pilot symbol, and once it is closed the
// first window of the next subframe for the configuration in force and for
// a pending one. The strobe picks one of those two as the current window.
module pic_seq_gen
    import pic_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   strobe_accept,
    input  logic                   apply_pending,
    input  logic                   subframe_closed,
    input  logic [3:0]             re_symbol,

    // configuration in force
    input  logic [2*CELL_BITS-1:0] cfg_cells,
    input  logic [3:0]             sf_number,

    // pending configuration
    input  logic [2*CELL_BITS-1:0] pend_cells,
    input  logic [3:0]             pend_sf,
    input  logic                   pend_valid,
    input  logic                   pend_load,

    // windows, 24 bits per cell, bit j is c(2*offset + j)
    output logic [47:0]            window_current,
    output logic [47:0]            window_next,
    output logic [3:0]             window_symbol,
    output logic [1:0]             window_ready
);

    localparam int CELLS = 2;

    localparam logic [1:0] TASK_NEXT = 2'd0;
    localparam logic [1:0] TASK_FORCE = 2'd1;
    localparam logic [1:0] TASK_PENDING = 2'd2;

    // 1,600 steps of 16
    localparam logic [7:0] SEED_STEPS = 8'd100;

    function automatic logic [30:0] step_x1(input logic [30:0] state);
        logic [46:0] bits;
        bits = {16'd0, state};
        for (int i = 0; i < 16; i++) begin
            bits[31+i] = bits[3+i] ^ bits[i];
        end
        step_x1 = bits[46:16];
    endfunction

    function automatic logic [30:0] step_x2(input logic [30:0] state);
        logic [46:0] bits;
        bits = {16'd0, state};
        for (int i = 0; i < 16; i++) begin
            bits[31+i] = bits[3+i] ^ bits[2+i] ^ bits[1+i] ^ bits[i];
        end
        step_x2 = bits[46:16];
    endfunction

    // close detection
    logic closed_before;
    logic close_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed_before <= 1'b1;
        end else begin
            closed_before <= subframe_closed;
        end
    end

    assign close_event = subframe_closed & ~closed_before;

    for (genvar c = 0; c < CELLS; c++) begin : g_cell
        logic        busy;
        logic        seeding;
        logic [1:0]  task_kind;
        logic [7:0]  steps;
        logic [1:0]  chunk;
        logic [2:0]  pair_shift;
        logic [30:0] x1;
        logic [30:0] x2;
        logic [31:0] collected;
        logic [15:0] sequence_bits;
        logic [23:0] window_done;

        logic [23:0] current;
        logic [23:0] upcoming;
        logic [23:0] force_window;
        logic [23:0] pending_window;
        logic [1:0]  current_symbol;
        logic        upcoming_ready;
        logic        force_request;
        logic        pending_request;

        // requests
        logic       open;
        logic       next_request;
        logic       start;
        logic [1:0] start_kind;
        logic       abort;
        logic       finish;

        assign open = ~subframe_closed;
        assign next_request = open & (current_symbol != 2'd3) & ~upcoming_ready;

        always_comb begin
            start = 1'b0;
            start_kind = TASK_NEXT;
            if (open) begin
                start = next_request;
            end else if (pending_request && pend_valid) begin
                start = 1'b1;
                start_kind = TASK_PENDING;
            end else if (force_request) begin
                start = 1'b1;
                start_kind = TASK_FORCE;
            end
        end

        // A strobe, a close or a newer pending configuration makes the
        // running task useless, and it is dropped to free the generator.
        assign abort = strobe_accept
            | ((task_kind == TASK_NEXT) & ~open)
            | ((task_kind == TASK_PENDING) & pend_load);
        assign finish = busy & ~abort & (steps == 8'd0) & (chunk == 2'd2);

        // seed of the task
        logic [8:0]  cell_id;
        logic        nrs;
        logic [7:0]  offset;
        logic [3:0]  subframe;
        logic [1:0]  pilot_symbol;
        logic [4:0]  slot;
        logic [2:0]  slot_symbol;
        logic [7:0]  symbol_factor;
        logic [9:0]  cell_factor;
        logic [7:0]  seed_symbol_factor;
        logic [9:0]  seed_cell_factor;
        logic [17:0] seed_product;
        logic [30:0] seed;

        always_comb begin
            if (start_kind == TASK_PENDING) begin
                cell_id = pend_cells[CELL_BITS*c+CELL_ID_LSB+:9];
                nrs = pend_cells[CELL_BITS*c+CELL_NRS_BIT];
                offset = pend_cells[CELL_BITS*c+CELL_OFFSET_LSB+:8];
                subframe = pend_sf;
                pilot_symbol = 2'd0;
            end else if (start_kind == TASK_FORCE) begin
                cell_id = cfg_cells[CELL_BITS*c+CELL_ID_LSB+:9];
                nrs = cfg_cells[CELL_BITS*c+CELL_NRS_BIT];
                offset = cfg_cells[CELL_BITS*c+CELL_OFFSET_LSB+:8];
                subframe = (sf_number == 4'd9) ? 4'd0 : sf_number + 4'd1;
                pilot_symbol = 2'd0;
            end else begin
                cell_id = cfg_cells[CELL_BITS*c+CELL_ID_LSB+:9];
                nrs = cfg_cells[CELL_BITS*c+CELL_NRS_BIT];
                offset = cfg_cells[CELL_BITS*c+CELL_OFFSET_LSB+:8];
                subframe = sf_number;
                pilot_symbol = current_symbol + 2'd1;
            end
        end

        // pilot symbols 0 4 7 11 (CRS) and 5 6 12 13 (NRS) as slot and l'
        assign slot = {subframe, pilot_symbol[1]};
        assign slot_symbol = nrs ? 3'd5 + 3'(pilot_symbol[0]) : {pilot_symbol[0], 2'b00};
        assign symbol_factor = 8'd7 * (8'(slot) + 8'd1) + 8'(slot_symbol) + 8'd1;
        assign cell_factor = {cell_id, 1'b1};
        assign seed_product = 18'(seed_symbol_factor) * 18'(seed_cell_factor);
        assign seed = {3'd0, seed_product, 10'd0} | 31'(seed_cell_factor);

        // generator
        assign sequence_bits = x1[15:0] ^ x2[15:0];
        assign window_done = 24'({sequence_bits[7:0], collected} >> {pair_shift, 1'b0});

        // The seed factors are registered at the start and the product loads
        // x2 one cycle later, to keep the task select out of the multiplier.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy <= 1'b0;
                seeding <= 1'b0;
                task_kind <= TASK_NEXT;
            end else if (busy && abort) begin
                busy <= 1'b0;
                seeding <= 1'b0;
            end else if (finish) begin
                busy <= 1'b0;
            end else if (!busy && start && !strobe_accept) begin
                busy <= 1'b1;
                seeding <= 1'b1;
                task_kind <= start_kind;
            end else begin
                seeding <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (!busy && start) begin
                seed_symbol_factor <= symbol_factor;
                seed_cell_factor <= cell_factor;
                steps <= SEED_STEPS + 8'(offset[7:3]);
                chunk <= 2'd0;
                pair_shift <= offset[2:0];
            end else if (seeding) begin
                x1 <= 31'd1;
                x2 <= seed;
            end else if (busy) begin
                x1 <= step_x1(x1);
                x2 <= step_x2(x2);
                if (steps != 8'd0) begin
                    steps <= steps - 8'd1;
                end else begin
                    chunk <= chunk + 2'd1;
                end
                if (steps == 8'd0 && chunk == 2'd0) begin
                    collected[15:0] <= sequence_bits;
                end
                if (steps == 8'd0 && chunk == 2'd1) begin
                    collected[31:16] <= sequence_bits;
                end
            end
        end

        // requests and window buffers
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                force_request <= 1'b0;
            end else if (strobe_accept) begin
                force_request <= 1'b0;
            end else if (close_event) begin
                force_request <= 1'b1;
            end else if (finish && task_kind == TASK_FORCE) begin
                force_request <= 1'b0;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending_request <= 1'b0;
            end else if (pend_load) begin
                pending_request <= 1'b1;
            end else if (finish && task_kind == TASK_PENDING) begin
                pending_request <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (finish && task_kind == TASK_FORCE) begin
                force_window <= window_done;
            end
            if (finish && task_kind == TASK_PENDING) begin
                pending_window <= window_done;
            end
        end

        // current and upcoming window
        logic [3:0] current_symbol_number;
        logic       symbol_passed;

        always_comb begin
            case ({cfg_cells[CELL_BITS*c+CELL_NRS_BIT], current_symbol})
                3'b000: current_symbol_number = 4'd0;
                3'b001: current_symbol_number = 4'd4;
                3'b010: current_symbol_number = 4'd7;
                3'b011: current_symbol_number = 4'd11;
                3'b100: current_symbol_number = 4'd5;
                3'b101: current_symbol_number = 4'd6;
                3'b110: current_symbol_number = 4'd12;
                default: current_symbol_number = 4'd13;
            endcase
        end

        assign symbol_passed = (re_symbol > current_symbol_number);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                current_symbol <= 2'd0;
                upcoming_ready <= 1'b0;
            end else if (strobe_accept) begin
                current_symbol <= 2'd0;
                upcoming_ready <= 1'b0;
            end else if (upcoming_ready && symbol_passed) begin
                current_symbol <= current_symbol + 2'd1;
                upcoming_ready <= 1'b0;
            end else if (finish && task_kind == TASK_NEXT) begin
                upcoming_ready <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (strobe_accept) begin
                current <= apply_pending ? pending_window : force_window;
            end else if (upcoming_ready && symbol_passed) begin
                current <= upcoming;
            end
            if (finish && task_kind == TASK_NEXT) begin
                upcoming <= window_done;
            end
        end

        // The window chosen at a strobe must be complete by then.
        assert property (@(posedge clk) disable iff (!rst_n) !(strobe_accept && apply_pending && pending_request));
        assert property (@(posedge clk) disable iff (!rst_n) !(strobe_accept && !apply_pending && force_request));

        assign window_current[24*c+:24] = current;
        assign window_next[24*c+:24] = upcoming;
        assign window_symbol[2*c+:2] = current_symbol;
        assign window_ready[c] = upcoming_ready;
    end

endmodule
