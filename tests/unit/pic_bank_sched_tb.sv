// Unit testbench of the bank scheduler's read slots
`timescale 1ns/1ps

module pic_bank_sched_tb #(
    parameter int LANES = 2
);

    import pic_pkg::*;

    localparam int NEVER = 32'h7fff_ffff;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.069 clk = ~clk;

    logic [LANES-1:0]     take = '0;
    logic [LANES-1:0]     lane_waiting = '0;
    logic [LANES-1:0]     lane_start;
    logic [2*LANES-1:0]   lane_start_bank;
    logic [LANES-1:0]     lane_claim_valid;
    logic [56*LANES-1:0]  lane_read_data;
    logic [LANES-1:0]     lane_forward_request;
    logic [9*LANES-1:0]   lane_forward_address;
    logic [56*LANES-1:0]  lane_forward_data;
    logic                 updates_idle;
    logic [PILOT_SLOTS-1:0] valid_bits;
    logic [55:0]          cancel_data;
    logic                 cancel_data_valid;
    logic [3:0]           bank_access;
    logic [3:0]           bank_write;
    logic [35:0]          bank_address;
    logic [223:0]         bank_write_data;

    pic_bank_sched #(.N_LANES(LANES)) u_bank_sched (
        .clk, .rst_n, .take, .lane_waiting, .lane_start, .lane_start_bank,
        .lane_claim('0), .lane_claim_index('0), .lane_claim_valid,
        .lane_read_request('0), .lane_read_bank('0), .lane_read_address('0),
        .lane_transport_bank('0), .lane_read_data,
        .lane_forward_request, .lane_forward_address, .lane_forward_data, .lane_forward_hit('0),
        .lane_write_request('0), .lane_write_bank('0), .lane_write_address('0), .lane_write_data('0),
        .lane_idle('1), .file_empty(1'b1), .metric_idle(1'b1), .updates_idle,
        .window_restart('0), .valid_bits,
        .cancel_read(1'b0), .cancel_bank(2'd0), .cancel_address(9'd0), .cancel_data, .cancel_data_valid,
        .bank_access, .bank_write, .bank_address, .bank_write_data, .bank_read_data('0));

    // The file and the lanes are modelled from their rules, and the expected
    // starts from the slot rule alone. Edges are counted from the end of
    // reset, the first rising edge being edge 1, as the bank phases are.
    int  current_edge = 1;
    int  queue = 0;
    int  free_from [LANES];
    bit  waiting [LANES];
    int  take_edge [LANES];
    int  starts_at [int];
    int  bank_user [int];

    int  errors = 0;
    int  starts = 0;
    int  waited_starts = 0;
    int  reused_slots = 0;
    int  contended_edges = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("edge %0d: %s", current_edge, message);
        end
    endfunction

    function automatic int open_slots(int at);
        int held;
        held = 0;
        for (int back = 1; back < 8; back++) begin
            if (starts_at.exists(at - back)) begin
                held += starts_at[at - back];
            end
        end
        return 2 - held;
    endfunction

    // Every read and write-back of a start is booked on its bank, which
    // must never see two accesses at one edge.
    function automatic void book(int lane, int at, int bank);
        int key;
        key = 4 * at + bank;
        if (bank_user.exists(key)) begin
            fail($sformatf("bank %0d used by lanes %0d and %0d at edge %0d", bank, bank_user[key], lane, at));
        end else begin
            bank_user[key] = lane;
        end
    endfunction

    // One edge of traffic. The offer is written at this edge, so it can be
    // taken from the next edge on.
    task automatic step(bit offer);
        logic [LANES-1:0] expected;
        logic [LANES-1:0] taking;
        int entries;
        int open;
        int requests;
        int bank;
        bit request;

        @(negedge clk);
        entries = queue;
        for (int lane = 0; lane < LANES; lane++) begin
            taking[lane] = (current_edge >= free_from[lane]) && (entries > 0);
            if (taking[lane]) begin
                entries--;
            end
            lane_waiting[lane] = waiting[lane];
        end
        take = taking;
        #1;

        // expected starts
        open = open_slots(current_edge);
        expected = '0;
        requests = 0;
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                request = (pass == 0) ? waiting[lane] : taking[lane];
                requests += int'(request);
                if (request && open > 0) begin
                    expected[lane] = 1'b1;
                    open--;
                end
            end
        end
        if (requests > open_slots(current_edge) && open_slots(current_edge) > 0) begin
            contended_edges++;
        end
        if (lane_start !== expected) begin
            fail($sformatf("lane_start %b, expected %b (take %b, waiting %b, open slots %0d)",
                lane_start, expected, taking, lane_waiting, open_slots(current_edge)));
        end

        // banks of each start
        for (int lane = 0; lane < LANES; lane++) begin
            if (expected[lane] && lane_start[lane]) begin
                bank = int'(lane_start_bank[2*lane +: 2]);
                if (LANES == 2 && lane == 0 && bank != (current_edge + 2) % 4) begin
                    fail($sformatf("lane 0 starts on bank %0d, expected %0d", bank, (current_edge + 2) % 4));
                end
                if (LANES == 2 && lane == 1 && bank != current_edge % 4) begin
                    fail($sformatf("lane 1 starts on bank %0d, expected %0d", bank, current_edge % 4));
                end
                if (bank != (current_edge + 2) % 4 && bank != current_edge % 4) begin
                    fail($sformatf("lane %0d starts on bank %0d, which is neither read slot", lane, bank));
                end
                for (int k = 0; k < 8; k++) begin
                    book(lane, current_edge + 2 + k, (bank + k) % 4);
                    book(lane, current_edge + 7 + k, (bank + k) % 4);
                end
            end
        end

        // advance the model by this edge
        starts_at[current_edge] = $countones(expected);
        for (int lane = 0; lane < LANES; lane++) begin
            if (taking[lane]) begin
                take_edge[lane] = current_edge;
                queue--;
            end
            if (expected[lane]) begin
                starts++;
                if (take_edge[lane] < current_edge) begin
                    waited_starts++;
                end
                waiting[lane] = 1'b0;
                free_from[lane] = current_edge + 8;
            end else if (taking[lane]) begin
                waiting[lane] = 1'b1;
                free_from[lane] = NEVER;
            end
        end
        if (expected != '0 && starts_at.exists(current_edge - 8) && starts_at[current_edge - 8] != 0) begin
            reused_slots++;
        end
        if (offer && queue < FILE_DEPTH) begin
            queue++;
        end
        @(posedge clk);
        current_edge++;
    endtask

    initial begin
        int seed;
        int rate;

        seed = $urandom(17);
        for (int lane = 0; lane < LANES; lane++) begin
            free_from[lane] = 0;
            waiting[lane] = 1'b0;
            take_edge[lane] = 0;
        end

        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;

        // single entries, 8, 7 and 9 edges apart
        repeat (4) begin
            step(1'b1);
            repeat (7) step(1'b0);
        end
        repeat (4) begin
            step(1'b1);
            repeat (6) step(1'b0);
        end
        repeat (4) begin
            step(1'b1);
            repeat (8) step(1'b0);
        end
        repeat (20) step(1'b0);

        // an entry every edge, as in a dense pilot symbol
        repeat (48) step(1'b1);
        repeat (240) step(1'b0);

        // random offers at one in two, four and eight edges
        for (int shift = 1; shift <= 3; shift++) begin
            repeat (1000) begin
                rate = $urandom_range((1 << shift) - 1, 0);
                step(rate == 0);
            end
        end
        repeat (40) step(1'b0);

        $display("lanes %0d: starts %0d, after a wait %0d, on a slot freed that edge %0d, with a request left over %0d",
            LANES, starts, waited_starts, reused_slots, contended_edges);
        if (starts == 0 || reused_slots == 0 || (LANES > 2 && (waited_starts == 0 || contended_edges == 0))) begin
            fail("the traffic did not reach every case of the slot rule");
        end
        if (queue != 0) begin
            fail($sformatf("%0d entries left in the file", queue));
        end
        $display("errors %0d", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
