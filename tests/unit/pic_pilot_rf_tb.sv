// Unit testbench of the pilot register file: drop path and queue order
//
// The bench models two lanes that are free again eight cycles after a take
// and can be held busy, and keeps its own queue by the file rule of the
// specification. Every take is checked against the oldest queued estimate
// and every push_drop against the rule, in directed cases at 32 entries and
// in a random phase that keeps the file near full.
`timescale 1ns/1ps

module pic_pilot_rf_tb;

    localparam int LANES = 2;
    localparam int DEPTH = 32;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic                 push_valid = 1'b0;
    logic [31:0]          push_estimate = '0;
    logic [7:0]           push_tag = '0;
    logic                 push_drop;
    logic [LANES-1:0]     lane_free;
    logic [LANES-1:0]     take;
    logic [32*LANES-1:0]  take_estimate;
    logic [8*LANES-1:0]   take_tag;
    logic                 file_empty;

    logic [LANES-1:0]     allow = '0;
    int                   lane_busy [LANES];

    logic [39:0] queue [$];
    int          errors = 0;
    int          drops_expected = 0;
    int          drops_seen = 0;
    int          release_writes = 0;
    int          takes_checked = 0;
    logic        drop_pending = 1'b0;
    logic [31:0] serial = '0;

    pic_pilot_rf #(
        .N_LANES(LANES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .push_valid(push_valid),
        .push_estimate(push_estimate),
        .push_tag(push_tag),
        .push_drop(push_drop),
        .lane_free(lane_free),
        .take(take),
        .take_estimate(take_estimate),
        .take_tag(take_tag),
        .file_empty(file_empty)
    );

    always #4.069 clk = ~clk;

    // lanes, free again eight cycles after a take
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_free[lane] = allow[lane] && (lane_busy[lane] == 0);
    end

    // reference queue and checks, sampled before each edge
    always @(posedge clk) begin
        if (rst_n) begin
            int held;
            int taken;
            logic [39:0] front;

            held = queue.size();
            taken = 0;

            if (drop_pending !== push_drop) begin
                $display("ERROR %0t: push_drop is %b, expected %b", $time, push_drop, drop_pending);
                errors++;
            end
            drops_seen += int'(push_drop);

            for (int lane = 0; lane < LANES; lane++) begin
                logic expect_take;

                expect_take = lane_free[lane] && (held - taken > 0);
                if (take[lane] !== expect_take) begin
                    $display("ERROR %0t: lane %0d take is %b, expected %b", $time, lane, take[lane], expect_take);
                    errors++;
                end
                if (expect_take) begin
                    front = queue.pop_front();
                    taken++;
                    takes_checked++;
                    if ({take_estimate[32*lane +: 32], take_tag[8*lane +: 8]} !== front) begin
                        $display("ERROR %0t: lane %0d took %h, expected %h", $time, lane,
                                 {take_estimate[32*lane +: 32], take_tag[8*lane +: 8]}, front);
                        errors++;
                    end
                end
                // nonblocking, so that the file still sees this cycle's lane_free at the edge
                lane_busy[lane] <= expect_take ? 7 : (lane_busy[lane] > 0) ? lane_busy[lane] - 1 : 0;
            end

            drop_pending = 1'b0;
            if (push_valid) begin
                if (held - taken < DEPTH) begin
                    queue.push_back({push_estimate, push_tag});
                    if (held == DEPTH) begin
                        release_writes++;
                    end
                end else begin
                    drops_expected++;
                    drop_pending = 1'b1;
                end
            end

            if (file_empty !== (held == 0)) begin
                $display("ERROR %0t: file_empty is %b with %0d entries", $time, file_empty, held);
                errors++;
            end
        end
    end

    // drive between edges
    task automatic cycle(input logic push, input logic [LANES-1:0] lanes);
        @(negedge clk);
        push_valid = push;
        serial = serial + 32'd1;
        push_estimate = {serial[15:0], ~serial[15:0]};
        push_tag = serial[7:0] ^ 8'h5a;
        allow = lanes;
    endtask

    task automatic drain();
        int guard;

        guard = 0;
        while (queue.size() != 0 && guard < 1000) begin
            cycle(1'b0, '1);
            guard++;
        end
        cycle(1'b0, '1);
        repeat (10) cycle(1'b0, '1);
    endtask

    int drops_before;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_busy[lane] = 0;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // fill to 32 with both lanes held busy
        repeat (DEPTH) cycle(1'b1, '0);
        cycle(1'b0, '0);
        if (queue.size() != DEPTH) begin
            $display("ERROR: file holds %0d entries after the fill", queue.size());
            errors++;
        end

        // full and no release, dropped and counted
        drops_before = drops_expected;
        repeat (3) cycle(1'b1, '0);
        cycle(1'b0, '0);
        if (drops_expected - drops_before != 3) begin
            $display("ERROR: %0d drops at a full file, expected 3", drops_expected - drops_before);
            errors++;
        end

        // full, lane 0 releases in the offer's cycle, written
        drops_before = drops_expected;
        cycle(1'b1, 2'b01);
        cycle(1'b0, '0);
        if (drops_expected != drops_before || release_writes != 1) begin
            $display("ERROR: the offer in a releasing cycle was not written");
            errors++;
        end

        // full again, dropped
        cycle(1'b1, '0);
        cycle(1'b0, '0);

        // both lanes release, one write
        cycle(1'b1, 2'b11);
        cycle(1'b0, '0);

        drain();

        // random traffic near full
        for (int step = 0; step < 6000; step++) begin
            cycle(($urandom_range(99) < 45), (step % 400 < 200) ? 2'(($urandom_range(99) < 15) ? 2'b11 : 2'b00) : 2'(($urandom_range(3))));
        end
        drain();

        if (drops_seen != drops_expected) begin
            $display("ERROR: %0d drops seen, %0d expected", drops_seen, drops_expected);
            errors++;
        end
        if (release_writes < 10 || drops_expected < 10) begin
            $display("ERROR: too few cases, %0d releasing writes and %0d drops", release_writes, drops_expected);
            errors++;
        end

        $display("takes %0d, drops %0d, writes in a releasing cycle at 32 entries %0d", takes_checked, drops_expected, release_writes);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
