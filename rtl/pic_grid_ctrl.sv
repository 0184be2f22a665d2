// Grid half ownership and the request multiplexers of the four grid macros.
// Half A is u_grid[0] and u_grid[1], half B u_grid[2] and u_grid[3]. A half
// goes from free to filling at a strobe, then waits for and runs its cancel
// pass, waits for and runs its output, and is free again once its last read
// is issued, or at once when its subframe is closed short. The owner of a
// half drives both of its macros.
module pic_grid_ctrl (
    input  logic         clk,
    input  logic         rst_n,

    // subframe events
    input  logic         strobe_accept,
    input  logic         subframe_complete,
    input  logic         close_short,
    output logic         subframe_unstored,

    // input stage
    output logic         fill_half,
    output logic         fill_stored,
    input  logic         grid_write_valid,
    input  logic [1:0]   grid_write_macro,
    input  logic [8:0]   grid_write_address,
    input  logic [31:0]  grid_write_data,

    // canceller
    output logic         cancel_pending,
    input  logic         cancel_start,
    input  logic         cancel_done,
    input  logic         cancel_grid_valid,
    input  logic         cancel_grid_write,
    input  logic         cancel_grid_upper,
    input  logic [8:0]   cancel_grid_address,
    input  logic [31:0]  cancel_grid_write_data,
    output logic [31:0]  cancel_grid_read_data,

    // output streamer
    output logic         send_start,
    input  logic         send_finished,
    input  logic         out_grid_read,
    input  logic         out_grid_upper,
    input  logic [8:0]   out_grid_address,
    output logic [31:0]  out_grid_read_data,

    // grid macros, element j for u_grid[j]
    output logic [3:0]   macro_enable,
    output logic [3:0]   macro_write,
    output logic [35:0]  macro_address,
    output logic [127:0] macro_write_data,
    input  logic [127:0] macro_read_data,
    input  logic [3:0]   macro_read_valid
);

    localparam int HALVES = 2;

    typedef enum logic [2:0] {
        FREE,
        FILLING,
        WAIT_CANCEL,
        CANCELLING,
        WAIT_OUTPUT,
        SENDING
    } half_state_t;

    half_state_t state [HALVES];
    half_state_t state_next [HALVES];
    logic        last_cancelled;
    logic        strobe_late;
    logic        fill_half_next;
    logic        fill_stored_next;
    logic        unstored_next;
    logic        send_next;

    // The strobe is taken one cycle late, together with the close pulses
    // that pic_re_in raises for the edge of strobe_accept, so that a
    // subframe closed by the strobe frees its half before the new one
    // looks for a free half.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_late <= 1'b0;
        end else begin
            strobe_late <= strobe_accept;
        end
    end

    // next states
    always_comb begin
        for (int h = 0; h < HALVES; h++) begin
            state_next[h] = state[h];
        end
        fill_half_next = fill_half;
        fill_stored_next = fill_stored;
        unstored_next = 1'b0;
        send_next = 1'b0;

        // close of the filling subframe
        if (fill_stored && subframe_complete) begin
            state_next[fill_half] = WAIT_CANCEL;
        end
        if (fill_stored && close_short) begin
            state_next[fill_half] = FREE;
        end

        // cancel pass
        for (int h = 0; h < HALVES; h++) begin
            if (cancel_start && state[h] == WAIT_CANCEL) begin
                state_next[h] = CANCELLING;
            end
            if (cancel_done && state[h] == CANCELLING) begin
                state_next[h] = WAIT_OUTPUT;
            end
        end

        // output, oldest waiting half first
        for (int h = 0; h < HALVES; h++) begin
            if (send_finished && state[h] == SENDING) begin
                state_next[h] = FREE;
            end
        end
        if (state[0] != SENDING && state[1] != SENDING) begin
            if (state[0] == WAIT_OUTPUT && (state[1] != WAIT_OUTPUT || last_cancelled)) begin
                state_next[0] = SENDING;
                send_next = 1'b1;
            end else if (state[1] == WAIT_OUTPUT) begin
                state_next[1] = SENDING;
                send_next = 1'b1;
            end
        end

        // new subframe takes the lowest free half
        if (strobe_late) begin
            if (state_next[0] == FREE) begin
                state_next[0] = FILLING;
                fill_half_next = 1'b0;
                fill_stored_next = 1'b1;
            end else if (state_next[1] == FREE) begin
                state_next[1] = FILLING;
                fill_half_next = 1'b1;
                fill_stored_next = 1'b1;
            end else begin
                fill_stored_next = 1'b0;
                unstored_next = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int h = 0; h < HALVES; h++) begin
                state[h] <= FREE;
            end
            fill_half <= 1'b0;
            fill_stored <= 1'b0;
            subframe_unstored <= 1'b0;
            send_start <= 1'b0;
        end else begin
            for (int h = 0; h < HALVES; h++) begin
                state[h] <= state_next[h];
            end
            fill_half <= fill_half_next;
            fill_stored <= fill_stored_next;
            subframe_unstored <= unstored_next;
            send_start <= send_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_cancelled <= 1'b0;
        end else if (cancel_done) begin
            last_cancelled <= (state[1] == CANCELLING);
        end
    end

    assign cancel_pending = (state[0] == WAIT_CANCEL) | (state[1] == WAIT_CANCEL);

    // macro requests by ownership
    // A half that is neither cancelling nor sending belongs to the input
    // stage, which also covers its last writes after the close pulse.
    logic [HALVES-1:0] cancelling;
    logic [HALVES-1:0] sending;

    for (genvar h = 0; h < HALVES; h++) begin : g_owner
        assign cancelling[h] = (state[h] == CANCELLING);
        assign sending[h] = (state[h] == SENDING);
    end

    for (genvar j = 0; j < 4; j++) begin : g_macro
        localparam int H = j / 2;
        localparam logic UPPER = 1'(j % 2);

        always_comb begin
            if (cancelling[H]) begin
                macro_enable[j] = cancel_grid_valid & (cancel_grid_upper == UPPER);
                macro_write[j] = cancel_grid_write;
                macro_address[9*j+:9] = cancel_grid_address;
                macro_write_data[32*j+:32] = cancel_grid_write_data;
            end else if (sending[H]) begin
                macro_enable[j] = out_grid_read & (out_grid_upper == UPPER);
                macro_write[j] = 1'b0;
                macro_address[9*j+:9] = out_grid_address;
                macro_write_data[32*j+:32] = grid_write_data;
            end else begin
                macro_enable[j] = grid_write_valid & (grid_write_macro == 2'(j));
                macro_write[j] = 1'b1;
                macro_address[9*j+:9] = grid_write_address;
                macro_write_data[32*j+:32] = grid_write_data;
            end
        end
    end

    // read data
    // The last read of a sent half returns after the half is free again, so
    // read data is steered by the cancelling state alone.
    always_comb begin
        cancel_grid_read_data = '0;
        out_grid_read_data = '0;
        for (int j = 0; j < 4; j++) begin
            if (macro_read_valid[j] && cancelling[j/2]) begin
                cancel_grid_read_data = cancel_grid_read_data | macro_read_data[32*j+:32];
            end
            if (macro_read_valid[j] && !cancelling[j/2]) begin
                out_grid_read_data = out_grid_read_data | macro_read_data[32*j+:32];
            end
        end
    end

endmodule
