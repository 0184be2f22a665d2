// Unit testbench of the canceller: winner pick, cancel pass and the abort on a strobe
`timescale 1ns/1ps

module pic_cancel_tb;
    import pic_pkg::*;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.069 clk = ~clk;

    logic                     strobe_accept = 1'b0;
    logic                     subframe_closed = 1'b1;
    logic                     subframe_complete = 1'b0;
    logic                     close_short = 1'b0;
    logic                     extract_idle = 1'b1;
    logic                     updates_idle = 1'b1;
    logic                     grid_write_busy = 1'b0;
    logic                     cancel_busy;
    logic                     winner_pick;
    logic                     winners_valid;
    logic [3*STREAMS-1:0]     winners;
    logic [STREAMS-1:0]       stream_active = '0;
    logic [2*CELL_BITS-1:0]   cfg_cells = '0;
    logic [12*STREAMS-1:0]    count = '0;
    logic [24*HYPOTHESES-1:0] phasors = '0;
    logic [PILOT_SLOTS-1:0]   valid_bits = '0;
    logic [2*PILOT_SLOTS-1:0] pilot_bits = '0;
    logic                     cancel_read;
    logic [1:0]               cancel_bank;
    logic [8:0]               cancel_address;
    logic [55:0]              cancel_data;
    logic                     cancel_data_valid;
    logic                     cancel_pending = 1'b0;
    logic                     cancel_start;
    logic                     cancel_done;
    logic                     cancel_grid_valid;
    logic                     cancel_grid_write;
    logic                     cancel_grid_upper;
    logic [8:0]               cancel_grid_address;
    logic [31:0]              cancel_grid_write_data;
    logic [31:0]              cancel_grid_read_data;

    pic_cancel dut (
        .clk, .rst_n,
        .strobe_accept, .subframe_closed, .subframe_complete, .close_short,
        .extract_idle, .updates_idle, .grid_write_busy, .cancel_busy,
        .winner_pick, .winners_valid, .winners,
        .stream_active, .cfg_cells, .count, .phasors, .valid_bits, .pilot_bits,
        .cancel_read, .cancel_bank, .cancel_address, .cancel_data, .cancel_data_valid,
        .cancel_pending, .cancel_start, .cancel_done,
        .cancel_grid_valid, .cancel_grid_write, .cancel_grid_upper, .cancel_grid_address,
        .cancel_grid_write_data, .cancel_grid_read_data);

    // subframe setups
    typedef struct {
        logic [STREAMS-1:0]     active;
        logic [2*CELL_BITS-1:0] cells;
        logic [12*STREAMS-1:0]  count;
        logic [3*STREAMS-1:0]   winners;
    } setup_t;

    function automatic logic [CELL_BITS-1:0] cell_fields(int id, logic nrs, int prb);
        logic [CELL_BITS-1:0] fields;

        fields = '0;
        fields[CELL_ID_LSB+:9] = 9'(id);
        fields[CELL_PORTS_LSB+:2] = 2'b11;
        fields[CELL_NRS_BIT] = nrs;
        fields[CELL_PRB_LSB+:3] = 3'(prb);
        fields[CELL_MASK_LSB+:10] = '1;
        return fields;
    endfunction

    function automatic setup_t make_setup(logic [3:0] active, logic [CELL_BITS-1:0] cell0, logic [CELL_BITS-1:0] cell1,
                                          int count0, int count1, int count2, int count3,
                                          int winner0, int winner1, int winner2, int winner3);
        setup_t setup;

        setup.active = active;
        setup.cells = {cell1, cell0};
        setup.count = {12'(count3), 12'(count2), 12'(count1), 12'(count0)};
        setup.winners = {3'(winner3), 3'(winner2), 3'(winner1), 3'(winner0)};
        return setup;
    endfunction

    setup_t current;
    int     errors = 0;
    string  phase = "reset";
    string  printed_phase = "";
    int     printed = 0;

    // at most eight messages a phase
    task automatic fail(input string message);
        errors++;
        if (phase != printed_phase) begin
            printed_phase = phase;
            printed = 0;
        end
        printed++;
        if (printed <= 8) begin
            $display("ERROR %0t (%s): %s", $time, phase, message);
        end
    endtask

    // spec side: RE of a position, shift and cancel formula
    function automatic int re_index(int stream, int position);
        logic [CELL_BITS-1:0] fields;
        int id;
        int prb;
        int vshift;
        int symbol;
        int m;
        int v;

        fields = current.cells[CELL_BITS*(stream/2)+:CELL_BITS];
        id = int'(fields[CELL_ID_LSB+:9]);
        prb = int'(fields[CELL_PRB_LSB+:3]);
        if (prb > 5) prb = 5;
        vshift = id % 6;
        if (fields[CELL_NRS_BIT]) begin
            symbol = position / 2;
            m = position % 2;
        end else begin
            symbol = position / 12;
            m = position % 12;
        end
        v = ((symbol % 2 == 1) ^ (stream % 2 == 1)) ? 3 : 0;
        if (fields[CELL_NRS_BIT]) begin
            int symbols [4] = '{5, 6, 12, 13};
            return 72 * symbols[symbol] + 12 * prb + 6 * m + (v + vshift) % 6;
        end else begin
            int symbols [4] = '{0, 4, 7, 11};
            return 72 * symbols[symbol] + 6 * m + (v + vshift) % 6;
        end
    endfunction

    function automatic int positions_of(int stream);
        return current.cells[CELL_BITS*(stream/2)+CELL_NRS_BIT] ? 8 : 48;
    endfunction

    function automatic int shift_of(int repetitions);
        int shift;

        shift = 0;
        while ((1 << shift) < repetitions) shift++;
        return shift;
    endfunction

    function automatic longint sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return value;
    endfunction

    function automatic logic [31:0] cancel_word(logic [31:0] grid_word, logic [55:0] sum, logic [23:0] phasor,
                                                int repetitions, logic [1:0] bits);
        longint sum_in_phase;
        longint sum_quadrature;
        longint cosine;
        longint sine;
        longint rotated_in_phase;
        longint rotated_quadrature;
        longint g_in_phase;
        longint g_quadrature;
        longint a;
        longint b;
        longint x_in_phase;
        longint x_quadrature;
        int     shift;

        sum_in_phase = longint'(signed'(sum[27:0]));
        sum_quadrature = longint'(signed'(sum[55:28]));
        cosine = longint'(signed'(phasor[23:12]));
        sine = longint'(signed'(phasor[11:0]));
        rotated_in_phase = sum_in_phase * cosine - sum_quadrature * sine;
        rotated_quadrature = sum_in_phase * sine + sum_quadrature * cosine;

        shift = shift_of(repetitions) + 10;
        g_in_phase = sat16((rotated_in_phase + (64'sd1 <<< (shift - 1))) >>> shift);
        g_quadrature = sat16((rotated_quadrature + (64'sd1 <<< (shift - 1))) >>> shift);

        a = bits[0] ? -1 : 1;
        b = bits[1] ? -1 : 1;
        x_in_phase = a * g_in_phase - b * g_quadrature;
        x_quadrature = b * g_in_phase + a * g_quadrature;
        return {16'(sat16(longint'(signed'(grid_word[31:16])) - x_in_phase)),
                16'(sat16(longint'(signed'(grid_word[15:0])) - x_quadrature))};
    endfunction

    function automatic logic [31:0] grid_fill(int seed, int index);
        logic [31:0] hash;

        hash = 32'(index + 1) * 32'h9e3779b9 ^ 32'(seed) * 32'h85ebca6b;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2c1b3c6d;
        return hash ^ (hash >> 12);
    endfunction

    // accumulator banks, data four cycles after cancel_read
    logic [55:0] bank_word [4][512];
    logic [3:0]  bank_valid;
    logic [55:0] bank_data [4];
    logic [55:0] noise;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_valid <= '0;
        end else begin
            bank_valid <= {bank_valid[2:0], cancel_read};
            bank_data[0] <= bank_word[cancel_bank][cancel_address];
            for (int i = 1; i < 4; i++) begin
                bank_data[i] <= bank_data[i-1];
            end
        end
        noise <= {$urandom, $urandom};
    end

    assign cancel_data_valid = bank_valid[3];
    assign cancel_data = bank_valid[3] ? bank_data[3] : noise;

    // grid half, read data three cycles after the request and zero otherwise
    logic [31:0] grid [1024];
    logic [2:0]  grid_valid;
    logic [31:0] grid_data [3];
    logic        grid_reload = 1'b0;
    int          grid_seed = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_valid <= '0;
        end else begin
            grid_valid <= {grid_valid[1:0], cancel_grid_valid & ~cancel_grid_write};
            grid_data[0] <= grid[{cancel_grid_upper, cancel_grid_address}];
            grid_data[1] <= grid_data[0];
            grid_data[2] <= grid_data[1];
            if (cancel_grid_valid && cancel_grid_write) begin
                grid[{cancel_grid_upper, cancel_grid_address}] <= cancel_grid_write_data;
            end
        end
        if (grid_reload) begin
            for (int i = 0; i < 1024; i++) begin
                grid[i] <= grid_fill(grid_seed, i);
            end
        end
    end

    assign cancel_grid_read_data = grid_valid[2] ? grid_data[2] : '0;

    // metric, winners twelve cycles after the pick
    logic [11:0] pick_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_delay <= '0;
            winners_valid <= 1'b0;
            winners <= '0;
        end else begin
            pick_delay <= {pick_delay[10:0], winner_pick};
            winners_valid <= pick_delay[11];
            if (pick_delay[11]) begin
                winners <= current.winners;
            end
        end
    end

    // expected pass
    logic [10:0] expected_reads [$];
    logic [9:0]  expected_grid_reads [$];
    logic [41:0] expected_writes [$];
    logic [31:0] expected_grid [1024];

    // output checks, sampled at every edge
    logic allow_pick = 1'b0;
    logic allow_start = 1'b0;
    logic expect_quiet = 1'b1;
    logic in_pass = 1'b0;
    logic idle_before = 1'b0;
    int   picks = 0;
    int   starts = 0;
    int   dones = 0;
    int   writes = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (winner_pick) begin
                picks++;
                if (!allow_pick) fail("winner_pick not expected");
                if (!idle_before) fail("winner_pick while the inputs were busy");
                allow_pick = 1'b0;
            end

            if (cancel_start) begin
                starts++;
                if (!allow_start) fail("cancel_start not expected");
                allow_start = 1'b0;
                in_pass = 1'b1;
            end

            if (in_pass && !cancel_busy && !cancel_done) fail("cancel_busy low during the pass");
            if (expect_quiet && cancel_busy) fail("cancel_busy high while the unit should be idle");

            if (cancel_read) begin
                if (!in_pass) fail("cancel_read outside a pass");
                if (expected_reads.size() == 0) begin
                    fail("cancel_read beyond the valid positions");
                end else if ({cancel_bank, cancel_address} !== expected_reads[0]) begin
                    fail($sformatf("read bank %0d address %0d, expected bank %0d address %0d", cancel_bank,
                                   cancel_address, expected_reads[0][10:9], expected_reads[0][8:0]));
                    void'(expected_reads.pop_front());
                end else begin
                    void'(expected_reads.pop_front());
                end
            end

            if (cancel_grid_valid) begin
                if (!in_pass) fail("grid access outside a pass");
                if (!cancel_grid_write) begin
                    if (expected_grid_reads.size() == 0) begin
                        fail("grid read beyond the valid positions");
                    end else begin
                        if ({cancel_grid_upper, cancel_grid_address} !== expected_grid_reads[0]) begin
                            fail($sformatf("grid read at %0d, expected %0d", {cancel_grid_upper, cancel_grid_address},
                                           expected_grid_reads[0]));
                        end
                        void'(expected_grid_reads.pop_front());
                    end
                end else begin
                    writes++;
                    if (expected_writes.size() == 0) begin
                        fail("grid write beyond the valid positions");
                    end else begin
                        if ({cancel_grid_upper, cancel_grid_address, cancel_grid_write_data} !== expected_writes[0]) begin
                            fail($sformatf("grid write %h at %0d, expected %h at %0d", cancel_grid_write_data,
                                           {cancel_grid_upper, cancel_grid_address}, expected_writes[0][31:0],
                                           expected_writes[0][41:32]));
                        end
                        void'(expected_writes.pop_front());
                    end
                end
            end

            if (cancel_done) begin
                dones++;
                if (!in_pass) fail("cancel_done outside a pass");
                if (expected_writes.size() != 0) fail($sformatf("cancel_done with %0d writes left", expected_writes.size()));
                in_pass = 1'b0;
            end

            idle_before = subframe_closed & extract_idle & updates_idle & ~grid_write_busy;
        end
    end

    // sequence
    task automatic tick(int cycles = 1);
        repeat (cycles) @(negedge clk);
    endtask

    // The state of a subframe changes at its strobe, as the control does it.
    task automatic apply_setup(input setup_t setup, input int seed);
        current = setup;
        stream_active = setup.active;
        cfg_cells = setup.cells;
        count = setup.count;
        for (int i = 0; i < PILOT_SLOTS; i++) begin
            valid_bits[i] = ($urandom % 4) != 0;
            pilot_bits[2*i+:2] = 2'($urandom);
        end
        for (int h = 0; h < HYPOTHESES; h++) begin
            phasors[24*h+:24] = 24'($urandom);
        end
        for (int bank = 0; bank < 4; bank++) begin
            for (int address = 0; address < 512; address++) begin
                int stream;
                int width;
                longint in_phase;
                longint quadrature;

                stream = (address < 384) ? address / 96 : 0;
                width = ($urandom % 8 == 0) ? 28 : shift_of(int'(setup.count[12*stream+:12])) + 13;
                if (width > 28) width = 28;
                in_phase = longint'($urandom) % (64'sd1 <<< (width - 1));
                quadrature = longint'($urandom) % (64'sd1 <<< (width - 1));
                if ($urandom % 2) in_phase = -in_phase;
                if ($urandom % 2) quadrature = -quadrature;
                bank_word[bank][address] = {28'(quadrature), 28'(in_phase)};
            end
        end
        grid_seed = seed;
        grid_reload = 1'b1;
        tick();
        grid_reload = 1'b0;
        for (int i = 0; i < 1024; i++) begin
            expected_grid[i] = grid_fill(seed, i);
        end
        tick(20);
    endtask

    task automatic open_subframe(input setup_t setup, input int seed);
        strobe_accept = 1'b1;
        tick();
        strobe_accept = 1'b0;
        subframe_closed = 1'b0;
        extract_idle = 1'b0;
        updates_idle = 1'b0;
        apply_setup(setup, seed);
    endtask

    // Closing pulse, then the extraction, updates and grid writes drain. The
    // updates report idle for one cycle in the middle of their tail.
    task automatic close_subframe(input logic complete, input int tail);
        subframe_complete = complete;
        close_short = ~complete;
        subframe_closed = 1'b1;
        expect_quiet = 1'b0;
        for (int i = 0; i < tail; i++) begin
            extract_idle = (i >= 3);
            updates_idle = (i >= tail - 2) || (i == tail / 2);
            grid_write_busy = (i < tail - 4);
            tick();
            subframe_complete = 1'b0;
            close_short = 1'b0;
        end
        extract_idle = 1'b1;
        updates_idle = 1'b1;
        grid_write_busy = 1'b0;
    endtask

    task automatic prepare_pass();
        expected_reads.delete();
        expected_grid_reads.delete();
        expected_writes.delete();
        for (int stream = 0; stream < STREAMS; stream++) begin
            int winner;

            if (!current.active[stream]) continue;
            winner = int'(current.winners[3*stream+:3]);
            for (int position = 0; position < positions_of(stream); position++) begin
                int slot;
                int address;
                int re;

                slot = POSITIONS * stream + position;
                if (!valid_bits[slot]) continue;
                address = 96 * stream + 2 * position + (winner >= 4 ? 1 : 0);
                re = re_index(stream, position);
                expected_reads.push_back({2'(winner % 4), 9'(address)});
                expected_grid_reads.push_back(10'(re));
                expected_grid[re] = cancel_word(expected_grid[re], bank_word[winner % 4][address],
                                                phasors[24*winner+:24], int'(current.count[12*stream+:12]),
                                                pilot_bits[2*slot+:2]);
                expected_writes.push_back({10'(re), expected_grid[re]});
            end
        end
    endtask

    task automatic wait_for(ref int counter, input int target, input int limit, input string what);
        int waited;

        waited = 0;
        while (counter < target && waited < limit) begin
            tick();
            waited++;
        end
        if (counter < target) fail($sformatf("no %s within %0d cycles", what, limit));
    endtask

    // A closed subframe runs to its pick, and a stored one through its pass.
    task automatic finish_subframe(input logic stored);
        int passes;
        int total;

        total = expected_writes.size();
        passes = dones;
        allow_pick = 1'b1;
        wait_for(picks, picks + 1, 16, "winner_pick");
        allow_pick = 1'b0;
        if (stored) begin
            allow_start = 1'b1;
            wait_for(starts, starts + 1, 20, "cancel_start");
            allow_start = 1'b0;
            wait_for(dones, passes + 1, 2 * 4 * POSITIONS + 64, "cancel_done");
            if (expected_reads.size() != 0) fail($sformatf("%0d accumulator reads missing", expected_reads.size()));
            if (expected_grid_reads.size() != 0) fail($sformatf("%0d grid reads missing", expected_grid_reads.size()));
            for (int i = 0; i < 1008; i++) begin
                logic [9:0] location;

                location = 10'(i);
                if (grid[location] !== expected_grid[i]) begin
                    fail($sformatf("RE %0d holds %h after the pass, expected %h", i, grid[location], expected_grid[i]));
                end
            end
            $display("%s: pass of %0d writes checked", phase, total);
        end else begin
            tick(24);
        end
        tick(2);
        expect_quiet = 1'b1;
        tick(20);
    endtask

    // Strobe while the unit waits for its pick. The strobe opens the next
    // subframe, so subframe_closed falls after it, while every other input
    // is idle and the pass is still asked for.
    task automatic abort_wait(input setup_t next, input int seed);
        if (dut.state.name() != "WAIT_IDLE") fail($sformatf("state %s at the abort strobe", dut.state.name()));
        expected_reads.delete();
        expected_grid_reads.delete();
        expected_writes.delete();
        allow_pick = 1'b0;
        allow_start = 1'b0;
        strobe_accept = 1'b1;
        tick();
        strobe_accept = 1'b0;
        subframe_closed = 1'b0;
        extract_idle = 1'b1;
        updates_idle = 1'b1;
        grid_write_busy = 1'b0;
        expect_quiet = 1'b1;
        if (dut.state.name() != "IDLE") fail($sformatf("state %s after the abort strobe", dut.state.name()));
        apply_setup(next, seed);
        tick(20);
        expect_quiet = 1'b0;
    endtask

    setup_t crs_nrs;
    setup_t crs_short;
    setup_t crs_pair;
    setup_t shared_res;
    int     aborted_picks;
    int     aborted_starts;
    int     aborted_dones;
    int     aborted_writes;

    initial begin
        crs_nrs = make_setup(4'b0110, cell_fields(7, 1'b0, 0), cell_fields(200, 1'b1, 3), 1, 5, 1, 1, 0, 5, 2, 0);
        crs_short = make_setup(4'b0001, cell_fields(13, 1'b0, 0), cell_fields(0, 1'b0, 0), 2, 1, 1, 1, 3, 0, 0, 0);
        crs_pair = make_setup(4'b1010, cell_fields(8, 1'b0, 0), cell_fields(21, 1'b1, 5), 1, 3, 1, 9, 0, 6, 0, 1);
        shared_res = make_setup(4'b1001, cell_fields(7, 1'b0, 0), cell_fields(10, 1'b0, 0), 2048, 1, 1, 3, 7, 0, 0, 4);

        tick(5);
        rst_n = 1'b1;
        tick(10);

        // normal subframe, one CRS and one NRS stream
        phase = "normal";
        open_subframe(crs_nrs, 1);
        close_subframe(1'b1, 24);
        cancel_pending = 1'b1;
        prepare_pass();
        finish_subframe(1'b1);
        cancel_pending = 1'b0;

        // short subframe: a pick and no pass
        phase = "short";
        open_subframe(crs_short, 2);
        close_subframe(1'b0, 12);
        finish_subframe(1'b0);

        aborted_picks = picks;
        aborted_starts = starts;
        aborted_dones = dones;
        aborted_writes = writes;

        // The spacing and deadline rules keep an accepted strobe away from a
        // waiting pick at the top level, so only this bench reaches the abort.
        // First a strobe while the updates are still busy.
        phase = "abort busy";
        open_subframe(crs_pair, 3);
        cancel_pending = 1'b1;
        subframe_complete = 1'b1;
        subframe_closed = 1'b1;
        expect_quiet = 1'b0;
        tick();
        subframe_complete = 1'b0;
        tick(6);
        abort_wait(shared_res, 4);

        // Then a strobe in the settle, with every input idle since the close.
        phase = "abort settle";
        extract_idle = 1'b1;
        updates_idle = 1'b1;
        subframe_complete = 1'b1;
        subframe_closed = 1'b1;
        tick();
        subframe_complete = 1'b0;
        tick(2);
        abort_wait(shared_res, 5);

        if (picks != aborted_picks || starts != aborted_starts || dones != aborted_dones || writes != aborted_writes) begin
            fail($sformatf("aborted subframes gave %0d picks, %0d starts, %0d done, %0d grid writes",
                           picks - aborted_picks, starts - aborted_starts, dones - aborted_dones, writes - aborted_writes));
        end
        cancel_pending = 1'b0;

        // The subframe opened by the last abort strobe runs normally. Its
        // two CRS cells share every RE.
        phase = "after abort";
        close_subframe(1'b1, 16);
        cancel_pending = 1'b1;
        prepare_pass();
        finish_subframe(1'b1);
        cancel_pending = 1'b0;

        $display("picks %0d, passes %0d, grid writes %0d", picks, dones, writes);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #100us;
        $display("ERROR: watchdog expired in phase %s", phase);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
