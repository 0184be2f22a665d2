// Unit testbench of the update engine: file, lanes, bank scheduler, banks, metric and phasors
//
// Estimates are pushed into the file and every accumulator word they reach
// is read back through the canceller port and compared with a model of the
// formats in the specification, as are the phasor tables and the winners.
// Two sweeps update one word twice while the first update is still in the
// loop, once with lane 0 first and once with lane 1 first, so that the
// forwarding in the add cycle must select. The bank scheduler's forwarding
// assertion fires in those cycles by design, and the bench prints how many
// cycles it should have fired in.
`timescale 1ns/1ps

module pic_engine_tb;

    localparam int LANES = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.069 clk = ~clk;

    logic        push_valid = 1'b0;
    logic [31:0] push_estimate = '0;
    logic [7:0]  push_tag = '0;
    logic        push_drop;
    logic        strobe_accept = 1'b0;
    logic        phase_restart = 1'b0;
    logic [9:0]  cfg_spacing = '0;
    logic [3:0]  window_restart = '0;
    logic        winner_pick = 1'b0;
    logic        cancel_read = 1'b0;
    logic [1:0]  cancel_bank = '0;
    logic [8:0]  cancel_address = '0;
    logic [55:0] cancel_data;
    logic        cancel_data_valid;
    logic        updates_idle;
    logic [191:0] valid_bits;
    logic [191:0] phasors;
    logic        winners_valid;
    logic [11:0] winners;

    logic [LANES-1:0]      lane_free, take, lane_waiting, lane_start, lane_claim, lane_claim_valid;
    logic [32*LANES-1:0]   take_estimate;
    logic [8*LANES-1:0]    take_tag, lane_claim_index;
    logic [2*LANES-1:0]    lane_start_bank, lane_read_bank, lane_transport_bank, lane_write_bank;
    logic [LANES-1:0]      lane_read_request, lane_forward_request, lane_forward_hit, lane_write_request, lane_idle;
    logic [9*LANES-1:0]    lane_read_address, lane_forward_address, lane_write_address;
    logic [56*LANES-1:0]   lane_read_data, lane_forward_data, lane_write_data;
    logic                  file_empty, metric_idle;
    logic [3:0]            bank_access, bank_write;
    logic [35:0]           bank_address;
    logic [223:0]          bank_write_data, bank_read_data;

    pic_pilot_rf #(.N_LANES(LANES)) u_pilot_rf (
        .clk, .rst_n, .scan_en(1'b0), .push_valid, .push_estimate, .push_tag, .push_drop,
        .lane_free, .take, .take_estimate, .take_tag, .file_empty);

    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
        pic_lane u_unit (
            .clk, .rst_n, .scan_en(1'b0),
            .free(lane_free[lane]), .take(take[lane]),
            .take_estimate(take_estimate[32*lane +: 32]), .take_tag(take_tag[8*lane +: 8]),
            .waiting(lane_waiting[lane]), .start(lane_start[lane]), .start_bank(lane_start_bank[2*lane +: 2]),
            .claim(lane_claim[lane]), .claim_index(lane_claim_index[8*lane +: 8]), .claim_valid(lane_claim_valid[lane]),
            .phasors,
            .read_request(lane_read_request[lane]), .read_bank(lane_read_bank[2*lane +: 2]),
            .read_address(lane_read_address[9*lane +: 9]), .transport_bank(lane_transport_bank[2*lane +: 2]),
            .read_data(lane_read_data[56*lane +: 56]),
            .forward_request(lane_forward_request[lane]), .forward_address(lane_forward_address[9*lane +: 9]),
            .forward_data(lane_forward_data[56*lane +: 56]), .forward_hit(lane_forward_hit[lane]),
            .write_request(lane_write_request[lane]), .write_bank(lane_write_bank[2*lane +: 2]),
            .write_address(lane_write_address[9*lane +: 9]), .write_data(lane_write_data[56*lane +: 56]),
            .idle(lane_idle[lane]));
    end

    pic_bank_sched #(.N_LANES(LANES)) u_bank_sched (
        .clk, .rst_n, .take, .lane_waiting, .lane_start, .lane_start_bank,
        .lane_claim, .lane_claim_index, .lane_claim_valid,
        .lane_read_request, .lane_read_bank, .lane_read_address, .lane_transport_bank, .lane_read_data,
        .lane_forward_request, .lane_forward_address, .lane_forward_data, .lane_forward_hit,
        .lane_write_request, .lane_write_bank, .lane_write_address, .lane_write_data,
        .lane_idle, .file_empty, .metric_idle, .updates_idle,
        .window_restart, .valid_bits,
        .cancel_read, .cancel_bank, .cancel_address, .cancel_data, .cancel_data_valid,
        .bank_access, .bank_write, .bank_address, .bank_write_data, .bank_read_data);

    for (genvar b = 0; b < 4; b++) begin : u_acc_bank
        pic_sram_acc u_wrapper (
            .clk, .rst_n, .access(bank_access[b]), .write(bank_write[b]),
            .address(bank_address[9*b +: 9]), .write_data(bank_write_data[56*b +: 56]),
            .read_data(bank_read_data[56*b +: 56]));
    end

    pic_metric #(.N_LANES(LANES)) u_metric (
        .clk, .rst_n, .scan_en(1'b0), .strobe_accept,
        .update_valid(lane_write_request), .update_bank(lane_write_bank),
        .update_address(lane_write_address), .update_sum(lane_write_data),
        .metric_idle, .winner_pick, .winners_valid, .winners);

    pic_phasor_gen u_phasor_gen (
        .clk, .rst_n, .scan_en(1'b0), .strobe_accept, .phase_restart, .cfg_spacing, .phasors);

    // model
    int table_t [129];
    longint acc_i [4][48][8];
    longint acc_q [4][48][8];
    longint metric_model [4][8];
    logic   valid_model [4][48];
    int     repetition = 0;
    int     errors = 0;
    int     words_checked = 0;
    int     waits = 0;
    int     forward_hits [LANES];
    int     forward_cycles = 0;
    int     in_flight_cases = 0;

    function automatic int sin9(int j);
        int r, q;
        q = (j >> 7) & 3;
        r = j & 127;
        case (q)
            0: return table_t[r];
            1: return table_t[128 - r];
            2: return -table_t[r];
            default: return -table_t[128 - r];
        endcase
    endfunction

    function automatic longint sat(longint value, int width);
        longint high, low;
        high = (longint'(1) <<< (width - 1)) - 1;
        low = -(longint'(1) <<< (width - 1));
        return (value > high) ? high : (value < low) ? low : value;
    endfunction

    function automatic void model_phasor(int h, output int c, output int s);
        int phi, j;
        phi = (repetition * (2 * h - 7) * int'(cfg_spacing)) & 16'hffff;
        j = phi >> 7;
        s = sin9(j);
        c = sin9((j + 128) % 512);
    endfunction

    function automatic void model_update(int stream, int position, shortint ei, shortint eq);
        for (int h = 0; h < 8; h++) begin
            int c, s;
            longint di, dq, base_i, base_q;
            model_phasor(h, c, s);
            di = sat((longint'(ei) * c + longint'(eq) * s + 512) >>> 10, 17);
            dq = sat((longint'(eq) * c - longint'(ei) * s + 512) >>> 10, 17);
            base_i = valid_model[stream][position] ? acc_i[stream][position][h] : 0;
            base_q = valid_model[stream][position] ? acc_q[stream][position][h] : 0;
            acc_i[stream][position][h] = sat(base_i + di, 28);
            acc_q[stream][position][h] = sat(base_q + dq, 28);
            metric_model[stream][h] += ((acc_i[stream][position][h] < 0) ? -acc_i[stream][position][h] : acc_i[stream][position][h])
                                     + ((acc_q[stream][position][h] < 0) ? -acc_q[stream][position][h] : acc_q[stream][position][h]);
        end
        valid_model[stream][position] = 1'b1;
    endfunction

    // forwarding selects, sampled like the scheduler's assertion
    always @(posedge clk) begin
        if (rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_forward_hit[lane]) forward_hits[lane]++;
            end
            if (lane_forward_hit != '0) forward_cycles++;
            if (push_drop) begin
                $display("ERROR pilot dropped at %0t", $time);
                errors++;
            end
        end
    end

    // stimulus, driven between edges
    task automatic offer(int stream, int position, shortint ei, shortint eq);
        @(negedge clk);
        push_valid = 1'b1;
        push_estimate = {16'(ei), 16'(eq)};
        push_tag = {2'(stream), 6'(position)};
        @(negedge clk);
        push_valid = 1'b0;
        model_update(stream, position, ei, eq);
    endtask

    task automatic strobe(logic restart);
        @(negedge clk);
        strobe_accept = 1'b1;
        phase_restart = restart;
        window_restart = restart ? 4'hf : 4'h0;
        @(negedge clk);
        strobe_accept = 1'b0;
        phase_restart = 1'b0;
        window_restart = 4'h0;
        repetition = restart ? 0 : repetition + 1;
        if (restart) begin
            for (int s = 0; s < 4; s++) for (int p = 0; p < 48; p++) valid_model[s][p] = 1'b0;
        end
        for (int s = 0; s < 4; s++) for (int h = 0; h < 8; h++) metric_model[s][h] = 0;
        repeat (30) @(negedge clk);
    endtask

    task automatic check_phasors();
        for (int h = 0; h < 8; h++) begin
            int c, s;
            model_phasor(h, c, s);
            if (phasors[24*h +: 24] !== {12'(c), 12'(s)}) begin
                $display("ERROR phasor %0d at repetition %0d: %h, expected %h", h, repetition, phasors[24*h +: 24], {12'(c), 12'(s)});
                errors++;
            end
        end
    endtask

    task automatic wait_idle();
        repeat (3) @(negedge clk);
        while (!updates_idle) @(negedge clk);
    endtask

    task automatic check_word(int stream, int position);
        for (int h = 0; h < 8; h++) begin
            @(negedge clk);
            cancel_read = 1'b1;
            cancel_bank = 2'(h % 4);
            cancel_address = 9'(2 * (48 * stream + position) + (h >= 4 ? 1 : 0));
            @(negedge clk);
            cancel_read = 1'b0;
            @(negedge clk);
            @(negedge clk);
            @(negedge clk);
            if (!cancel_data_valid) begin
                $display("ERROR cancel_data_valid low four cycles after the request");
                errors++;
            end
            if (cancel_data !== {28'(acc_q[stream][position][h]), 28'(acc_i[stream][position][h])}) begin
                $display("ERROR word s%0d p%0d h%0d: %h, expected %h", stream, position, h, cancel_data,
                         {28'(acc_q[stream][position][h]), 28'(acc_i[stream][position][h])});
                errors++;
            end
            words_checked++;
        end
    endtask

    // Both updates are checked, and a case counts as in flight when the
    // second one forwarded.
    task automatic double_update(int stream, int position, int gap, shortint first_i, shortint first_q,
                                 shortint second_i, shortint second_q);
        int hits_before;

        hits_before = forward_hits[0] + forward_hits[1];
        @(negedge clk);
        push_valid = 1'b1;
        push_estimate = {first_i, first_q};
        push_tag = {2'(stream), 6'(position)};
        @(negedge clk);
        push_valid = 1'b0;
        model_update(stream, position, first_i, first_q);
        repeat (gap) @(negedge clk);
        offer(stream, position, second_i, second_q);
        wait_idle();
        check_word(stream, position);
        if (forward_hits[0] + forward_hits[1] != hits_before) in_flight_cases++;
    endtask

    int hits_lane0_first;

    initial begin
        for (int lane = 0; lane < LANES; lane++) forward_hits[lane] = 0;
        for (int i = 0; i <= 128; i++) table_t[i] = int'($floor(1024.0 * $sin(2.0 * 3.14159265358979323846 * i / 512.0) + 0.5));
        for (int s = 0; s < 4; s++) for (int p = 0; p < 48; p++) valid_model[s][p] = 1'b0;
        for (int s = 0; s < 4; s++) for (int h = 0; h < 8; h++) metric_model[s][h] = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (30) @(negedge clk);
        check_phasors();

        // phasors over a few repetitions
        cfg_spacing = 10'd613;
        strobe(1'b1);
        check_phasors();
        for (int k = 0; k < 5; k++) begin
            strobe(1'b0);
            check_phasors();
        end

        // one update into a cleared word, then a second one on top
        offer(1, 5, 1000, -2000);
        wait_idle();
        check_word(1, 5);
        offer(1, 5, -32768, 32767);
        wait_idle();
        check_word(1, 5);

        // second update taken 1 to 12 cycles after the first, lane 0 first
        for (int gap = 0; gap < 12; gap++) begin
            double_update(2, gap, gap, 300 + gap, -700 * gap, 9000 - gap, 1234);
        end
        hits_lane0_first = forward_hits[1];

        // a filler in lane 0, then the second update 1 to 6 cycles after the first, lane 1 first
        for (int gap = 0; gap < 6; gap++) begin
            offer(3, 40 + gap, -5000, 77 * gap);
            repeat (4) @(negedge clk);
            double_update(3, gap, gap, 20000 - 999 * gap, -31000 + gap, -9000 + 55 * gap, 32767);
            check_word(3, 40 + gap);
        end

        // a queue of twenty pilots over three streams
        for (int n = 0; n < 20; n++) begin
            @(negedge clk);
            push_valid = 1'b1;
            push_estimate = {16'(n * 1111), 16'(5000 - n * 777)};
            push_tag = {2'(n % 3), 6'(20 + n)};
            model_update(n % 3, 20 + n, n * 1111, 5000 - n * 777);
        end
        @(negedge clk);
        push_valid = 1'b0;
        wait_idle();
        for (int n = 0; n < 20; n++) check_word(n % 3, 20 + n);

        // every word written so far, once more
        for (int s = 0; s < 4; s++) begin
            for (int p = 0; p < 48; p++) begin
                if (valid_model[s][p]) check_word(s, p);
            end
        end

        // winners
        @(negedge clk);
        winner_pick = 1'b1;
        @(negedge clk);
        winner_pick = 1'b0;
        while (!winners_valid && waits < 20) begin
            @(negedge clk);
            waits++;
        end
        for (int s = 0; s < 4; s++) begin
            int best;
            best = 0;
            for (int h = 1; h < 8; h++) if (metric_model[s][h] > metric_model[s][best]) best = h;
            if (winners[3*s +: 3] !== 3'(best)) begin
                $display("ERROR winner of stream %0d is %0d, expected %0d", s, winners[3*s +: 3], best);
                errors++;
            end
        end

        // Forwarding must have selected in both directions, or the in-flight
        // cases prove nothing.
        if (hits_lane0_first == 0 || forward_hits[0] == 0) begin
            $display("ERROR forwarding never selected (lane 0 from lane 1 %0d, lane 1 from lane 0 %0d)",
                     forward_hits[0], forward_hits[1]);
            errors++;
        end

        $display("words checked %0d, in-flight cases %0d, forwarded words %0d into lane 0 and %0d into lane 1",
                 words_checked, in_flight_cases, forward_hits[0], forward_hits[1]);
        $display("forward cycles %0d", forward_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
