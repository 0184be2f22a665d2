// Metrics of the 32 stream and hypothesis pairs, and the winner pick
//
// Every write-back adds abs(I)+abs(Q) of its new sum to the metric of its
// stream and hypothesis, two cycles after the write request. The adders are
// shared per bank, since a bank takes at most one write a cycle, and each
// adder serves the eight metrics of its two hypotheses. The winner pick
// reuses the adders' read multiplexers and looks at four hypotheses of one
// stream a cycle, the lowest hypothesis winning a tie.
module pic_metric
    import pic_pkg::*;
#(
    parameter int N_LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    strobe_accept,

    // write-backs of the lanes
    input  logic [N_LANES-1:0]      update_valid,
    input  logic [2*N_LANES-1:0]    update_bank,
    input  logic [9*N_LANES-1:0]    update_address,
    input  logic [56*N_LANES-1:0]   update_sum,

    output logic                    metric_idle,

    input  logic                    winner_pick,
    output logic                    winners_valid,
    output logic [3*STREAMS-1:0]    winners
);

    localparam int WIDTH = 36;

    localparam int LANE_BITS = (N_LANES > 2) ? 2 : 1;

    logic [N_LANES-1:0][28:0] magnitude;
    logic [N_LANES-1:0][1:0]  lane_stream;

    logic [3:0]                 hit_valid;
    logic [3:0][LANE_BITS-1:0]  hit_lane;
    logic [3:0][1:0]            hit_stream;
    logic [3:0]                 hit_half;

    logic [3:0]              add_valid;
    logic [3:0][LANE_BITS-1:0] add_lane;
    logic [3:0][28:0]        add_value;
    logic [3:0][1:0]         add_stream;
    logic [3:0]              add_half;
    logic [3:0][29:0]        low_sum;
    logic [3:0][6:0]         high_sum;
    logic [3:0][WIDTH-1:0]   current;
    logic [3:0][WIDTH-1:0]   bank_sum;
    logic [3:0][WIDTH-1:0]   bank_next;

    logic [STREAMS-1:0][HYPOTHESES-1:0][WIDTH-1:0] metric;

    logic             picking;
    logic [2:0]       pick_step;
    logic [2:0]       pick_next;
    logic             candidate_valid;
    logic [2:0]       candidate_step;
    logic [WIDTH-1:0] candidate_value;
    logic [1:0]       candidate_bank;
    logic [WIDTH-1:0] best_value;
    logic [2:0]       best_hypothesis;
    logic             pair_valid;
    logic [2:0]       pair_step;
    logic [WIDTH-1:0] low_value;
    logic             low_bank;
    logic [WIDTH-1:0] high_value;
    logic             high_bank;

    function automatic logic [27:0] magnitude28(input logic [27:0] value);
        return value[27] ? 28'd0 - value : value;
    endfunction

    // abs(I)+abs(Q) of each write-back, and the stream and hypothesis it
    // goes to, sorted by bank
    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
        logic [55:0] sum;
        logic [7:0]  index;

        assign sum = update_sum[56*lane +: 56];
        assign index = update_address[9*lane + 1 +: 8];
        assign lane_stream[lane] = (index >= 8'd144) ? 2'd3 : (index >= 8'd96) ? 2'd2 : (index >= 8'd48) ? 2'd1 : 2'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                magnitude[lane] <= '0;
            end else begin
                magnitude[lane] <= {1'b0, magnitude28(sum[27:0])} + {1'b0, magnitude28(sum[55:28])};
            end
        end
    end

    always_comb begin
        hit_valid = '0;
        hit_lane = '0;
        hit_stream = '0;
        hit_half = '0;
        for (int b = 0; b < 4; b++) begin
            for (int lane = 0; lane < N_LANES; lane++) begin
                if (update_valid[lane] && update_bank[2*lane +: 2] == 2'(b)) begin
                    hit_valid[b] = 1'b1;
                    hit_lane[b] = hit_lane[b] | LANE_BITS'(lane);
                    hit_stream[b] = hit_stream[b] | lane_stream[lane];
                    hit_half[b] = hit_half[b] | update_address[9*lane];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= '0;
            add_lane <= '0;
            add_stream <= '0;
            add_half <= '0;
        end else begin
            add_valid <= hit_valid;
            add_lane <= hit_lane;
            for (int b = 0; b < 4; b++) begin
                add_stream[b] <= hit_valid[b] ? hit_stream[b] : pick_next[2:1];
                add_half[b] <= hit_valid[b] ? hit_half[b] : pick_next[0];
            end
        end
    end

    assign metric_idle = (add_valid == '0);

    // one adder per bank, for hypotheses b and b+4
    for (genvar b = 0; b < 4; b++) begin : g_bank
        assign current[b] = metric[add_stream[b]][{add_half[b], 2'(b)}];
        assign add_value[b] = magnitude[add_lane[b]];

        // carry select on the top seven bits
        assign low_sum[b] = {1'b0, current[b][28:0]} + {1'b0, add_value[b]};
        assign high_sum[b] = current[b][35:29] + 7'd1;
        assign bank_sum[b] = {low_sum[b][29] ? high_sum[b] : current[b][35:29], low_sum[b][28:0]};
        assign bank_next[b] = strobe_accept ? '0 : bank_sum[b];
    end

    // metric registers, each behind its own clock gate, cleared through the
    // data of its bank
    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
        for (genvar hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin : g_hypothesis
            localparam int B = hypothesis % 4;
            localparam bit HALF = hypothesis >= 4;

            logic             metric_clk;
            logic             hit;
            logic [WIDTH-1:0] value;

            assign hit = add_valid[B] & (add_stream[B] == 2'(stream)) & (add_half[B] == HALF);

            pic_clock_gate u_gate (
                .clk(clk),
                .enable(strobe_accept | hit),
                .test_enable(scan_en),
                .gated_clk(metric_clk)
            );

            always_ff @(posedge metric_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= bank_next[B];
                end
            end

            assign metric[stream][hypothesis] = value;
        end
    end

    // Winner pick, step 2*s + half. The step also drives the metric read
    // multiplexers through add_stream and add_half, which no write-back
    // needs while winners are picked.
    assign pick_next = winner_pick ? 3'd0 : pick_step + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            picking <= 1'b0;
            pick_step <= '0;
        end else if (winner_pick) begin
            picking <= 1'b1;
            pick_step <= '0;
        end else if (picking) begin
            picking <= (pick_step != 3'd7);
            pick_step <= pick_step + 3'd1;
        end
    end

    // largest of the four banks over two stages, lowest bank on a tie
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_step <= '0;
            low_value <= '0;
            low_bank <= 1'b0;
            high_value <= '0;
            high_bank <= 1'b0;
        end else begin
            pair_valid <= picking;
            pair_step <= pick_step;
            low_value <= (current[1] > current[0]) ? current[1] : current[0];
            low_bank <= (current[1] > current[0]);
            high_value <= (current[3] > current[2]) ? current[3] : current[2];
            high_bank <= (current[3] > current[2]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_step <= '0;
            candidate_value <= '0;
            candidate_bank <= '0;
        end else begin
            candidate_valid <= pair_valid;
            candidate_step <= pair_step;
            candidate_value <= (high_value > low_value) ? high_value : low_value;
            candidate_bank <= (high_value > low_value) ? {1'b1, high_bank} : {1'b0, low_bank};
        end
    end

    // hypotheses 0 to 3 first, then 4 to 7 against them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_value <= '0;
            best_hypothesis <= '0;
            winners <= '0;
            winners_valid <= 1'b0;
        end else begin
            winners_valid <= candidate_valid & (candidate_step == 3'd7);
            if (candidate_valid && !candidate_step[0]) begin
                best_value <= candidate_value;
                best_hypothesis <= {1'b0, candidate_bank};
            end
            for (int stream = 0; stream < STREAMS; stream++) begin
                if (candidate_valid && candidate_step[0] && candidate_step[2:1] == 2'(stream)) begin
                    winners[3*stream +: 3] <= (candidate_value > best_value) ? {1'b1, candidate_bank} : best_hypothesis;
                end
            end
        end
    end

endmodule
