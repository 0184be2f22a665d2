// Bank scheduler, the fixed slots of the lanes on the four accumulator banks
//
// Two read slots run on every bank in turn: a lane starting in slot 0 at edge
// S reads bank (S+2+k) mod 4 at edge S+2+k, one in slot 1 bank (S+k) mod 4,
// and each write lands five edges after its read, so every bank sees at most
// one access a cycle. With more lanes than slots a lane that has taken an
// entry waits for the next slot to fall free. The scheduler also keeps the
// 192 valid bits and gives the canceller a read port once updates are idle.
module pic_bank_sched
    import pic_pkg::*;
#(
    parameter int N_LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // lanes
    input  logic [N_LANES-1:0]      take,
    input  logic [N_LANES-1:0]      lane_waiting,
    output logic [N_LANES-1:0]      lane_start,
    output logic [2*N_LANES-1:0]    lane_start_bank,

    input  logic [N_LANES-1:0]      lane_claim,
    input  logic [8*N_LANES-1:0]    lane_claim_index,
    output logic [N_LANES-1:0]      lane_claim_valid,

    input  logic [N_LANES-1:0]      lane_read_request,
    input  logic [2*N_LANES-1:0]    lane_read_bank,
    input  logic [9*N_LANES-1:0]    lane_read_address,
    input  logic [2*N_LANES-1:0]    lane_transport_bank,
    output logic [56*N_LANES-1:0]   lane_read_data,

    output logic [N_LANES-1:0]      lane_forward_request,
    output logic [9*N_LANES-1:0]    lane_forward_address,
    output logic [56*N_LANES-1:0]   lane_forward_data,
    input  logic [N_LANES-1:0]      lane_forward_hit,

    input  logic [N_LANES-1:0]      lane_write_request,
    input  logic [2*N_LANES-1:0]    lane_write_bank,
    input  logic [9*N_LANES-1:0]    lane_write_address,
    input  logic [56*N_LANES-1:0]   lane_write_data,

    input  logic [N_LANES-1:0]      lane_idle,
    input  logic                    file_empty,
    input  logic                    metric_idle,
    output logic                    updates_idle,

    // windows
    input  logic [STREAMS-1:0]      window_restart,
    output logic [PILOT_SLOTS-1:0]  valid_bits,

    // Canceller read port, only while updates_idle holds. cancel_data is
    // valid with cancel_data_valid four cycles after the cycle in which
    // cancel_read is high.
    input  logic                    cancel_read,
    input  logic [1:0]              cancel_bank,
    input  logic [8:0]              cancel_address,
    output logic [55:0]             cancel_data,
    output logic                    cancel_data_valid,

    // accumulator banks
    output logic [3:0]              bank_access,
    output logic [3:0]              bank_write,
    output logic [4*9-1:0]          bank_address,
    output logic [4*56-1:0]         bank_write_data,
    input  logic [4*56-1:0]         bank_read_data
);

    logic [1:0]      cycle;
    logic [1:0]      slot_busy;
    logic [1:0][2:0] slot_age;
    logic [1:0]      slot_open;
    logic [1:0]      slot_start;
    logic [N_LANES-1:0] lane_slot;

    logic [3:0] bank_conflict;

    logic [PILOT_SLOTS-1:0] valid_set;

    logic [2:0]      cancel_pending;
    logic [2:0][1:0] cancel_bank_delay;

    // slot assignment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= '0;
        end else begin
            cycle <= cycle + 2'd1;
        end
    end

    // A slot started at edge S may start again at S+8.
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign slot_open[slot] = ~slot_busy[slot] | (slot_age[slot] == 3'd7);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_busy[slot] <= 1'b0;
                slot_age[slot] <= '0;
            end else if (slot_start[slot]) begin
                slot_busy[slot] <= 1'b1;
                slot_age[slot] <= '0;
            end else begin
                slot_busy[slot] <= slot_busy[slot] & (slot_age[slot] != 3'd7);
                slot_age[slot] <= slot_age[slot] + 3'd1;
            end
        end
    end

    // A waiting lane took its entry earlier, so it goes ahead of lanes that
    // take now, and those follow in lane order. With two lanes nobody waits
    // and lane i always gets slot i.
    always_comb begin
        logic [1:0] available;
        logic       request;

        available = slot_open;
        slot_start = '0;
        lane_start = '0;
        lane_slot = '0;
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < N_LANES; lane++) begin
                request = (pass == 0) ? lane_waiting[lane] : take[lane];
                if (request && available[0]) begin
                    available[0] = 1'b0;
                    slot_start[0] = 1'b1;
                    lane_start[lane] = 1'b1;
                    lane_slot[lane] = 1'b0;
                end else if (request && available[1]) begin
                    available[1] = 1'b0;
                    slot_start[1] = 1'b1;
                    lane_start[lane] = 1'b1;
                    lane_slot[lane] = 1'b1;
                end
            end
        end
    end

    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_start
        assign lane_start_bank[2*lane +: 2] = lane_slot[lane] ? cycle + 2'd1 : cycle + 2'd3;
    end

    // bank requests
    always_comb begin
        logic [2:0] requests;

        bank_access = '0;
        bank_write = '0;
        bank_address = '0;
        bank_write_data = '0;
        bank_conflict = '0;
        for (int b = 0; b < 4; b++) begin
            requests = '0;
            for (int lane = 0; lane < N_LANES; lane++) begin
                if (lane_read_request[lane] && lane_read_bank[2*lane +: 2] == 2'(b)) begin
                    requests = requests + 3'd1;
                    bank_address[9*b +: 9] = bank_address[9*b +: 9] | lane_read_address[9*lane +: 9];
                end
                if (lane_write_request[lane] && lane_write_bank[2*lane +: 2] == 2'(b)) begin
                    requests = requests + 3'd1;
                    bank_write[b] = 1'b1;
                    bank_address[9*b +: 9] = bank_address[9*b +: 9] | lane_write_address[9*lane +: 9];
                    bank_write_data[56*b +: 56] = bank_write_data[56*b +: 56] | lane_write_data[56*lane +: 56];
                end
            end
            if (cancel_read && cancel_bank == 2'(b)) begin
                requests = requests + 3'd1;
                bank_address[9*b +: 9] = bank_address[9*b +: 9] | cancel_address;
            end
            bank_access[b] = (requests != 3'd0);
            bank_conflict[b] = (requests > 3'd1);
        end
    end

    // read data and forwarding source for each lane's transport bank
    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_transport
        logic [1:0] transport;

        assign transport = lane_transport_bank[2*lane +: 2];
        assign lane_read_data[56*lane +: 56] = bank_read_data[56*transport +: 56];
        assign lane_forward_request[lane] = bank_write[transport];
        assign lane_forward_address[9*lane +: 9] = bank_address[9*transport +: 9];
        assign lane_forward_data[56*lane +: 56] = bank_write_data[56*transport +: 56];
    end

    // valid bits, read and set in the cycle after the take
    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_claim
        logic [7:0] index;

        assign index = lane_claim_index[8*lane +: 8];
        assign lane_claim_valid[lane] = (index < 8'(PILOT_SLOTS)) & valid_bits[index];
    end

    always_comb begin
        valid_set = '0;
        for (int lane = 0; lane < N_LANES; lane++) begin
            for (int pilot = 0; pilot < PILOT_SLOTS; pilot++) begin
                if (lane_claim[lane] && lane_claim_index[8*lane +: 8] == 8'(pilot)) begin
                    valid_set[pilot] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_bits <= '0;
        end else begin
            for (int pilot = 0; pilot < PILOT_SLOTS; pilot++) begin
                if (window_restart[pilot / POSITIONS]) begin
                    valid_bits[pilot] <= 1'b0;
                end else if (valid_set[pilot]) begin
                    valid_bits[pilot] <= 1'b1;
                end
            end
        end
    end

    // canceller read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_pending <= '0;
            cancel_bank_delay <= '0;
            cancel_data_valid <= 1'b0;
        end else begin
            cancel_pending <= {cancel_pending[1:0], cancel_read};
            cancel_bank_delay <= {cancel_bank_delay[1:0], cancel_bank};
            cancel_data_valid <= cancel_pending[2];
        end
    end

    // The selected word is registered once more, because the canceller sits
    // in the stream channel and the way there from the north banks takes a
    // cycle of its own through the center corridor.
    always_ff @(posedge clk) begin
        if (cancel_pending[2]) begin
            cancel_data <= bank_read_data[56*cancel_bank_delay[2] +: 56];
        end
    end

    // idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            updates_idle <= 1'b0;
        end else begin
            updates_idle <= file_empty & (&lane_idle) & metric_idle;
        end
    end

    // A forwarding match means that one word was updated twice within the
    // loop, which the strobe spacing rules exclude.
    assert property (@(posedge clk) disable iff (!rst_n) lane_forward_hit == '0);

    assert property (@(posedge clk) disable iff (!rst_n) bank_conflict == '0);

endmodule
