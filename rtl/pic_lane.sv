// Update lane, one pilot estimate into eight accumulators
//
// A taken entry waits in the operand register until the lane holds a read
// slot. From the slot start S the lane reads hypothesis k at edge S+2+k, adds
// the derotated estimate in the cycle after the read word reaches the lane,
// and writes the sum back exactly five cycles after its read. The derotation
// runs in a pipeline of its own beside the reads, so each derotated estimate
// is ready when its read word arrives.
module pic_lane (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // register file
    output logic          free,
    input  logic          take,
    input  logic [31:0]   take_estimate,
    input  logic [7:0]    take_tag,

    // read slot
    output logic          waiting,
    input  logic          start,
    input  logic [1:0]    start_bank,

    // valid bit, read in the cycle after the take
    output logic          claim,
    output logic [7:0]    claim_index,
    input  logic          claim_valid,

    input  logic [191:0]  phasors,

    // bank reads
    output logic          read_request,
    output logic [1:0]    read_bank,
    output logic [8:0]    read_address,
    output logic [1:0]    transport_bank,
    input  logic [55:0]   read_data,

    // write to the transport bank in the same cycle
    input  logic          forward_request,
    input  logic [8:0]    forward_address,
    input  logic [55:0]   forward_data,
    output logic          forward_hit,

    // write-back
    output logic          write_request,
    output logic [1:0]    write_bank,
    output logic [8:0]    write_address,
    output logic [55:0]   write_data,

    output logic          idle
);

    logic lane_clk;
    logic busy;

    logic [31:0] operand_estimate;
    logic [7:0]  operand_tag;
    logic        operand_valid;
    logic [7:0]  operand_index;

    logic        active;
    logic [2:0]  step;
    logic [1:0]  bank;

    logic [5:1]       stage_valid;
    logic [5:1]       stage_half;
    logic [5:1][1:0]  stage_bank;

    logic [31:0] estimate;
    logic [7:0]  hold_index;
    logic [7:0]  write_index;
    logic        add_valid;

    logic [23:0]        phasor;
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic signed [8:0]  low_i;
    logic signed [8:0]  low_q;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic [20:0]        partial_high_i;
    logic [20:0]        partial_high_q;
    logic [20:0]        partial_low_i;
    logic [20:0]        partial_low_q;
    logic [18:0]        rounded_i;
    logic [18:0]        rounded_q;
    logic [9:0]         fraction_i_unused;
    logic [9:0]         fraction_q_unused;
    logic [16:0]        derotated_i;
    logic [16:0]        derotated_q;

    logic [55:0] read_sum;
    logic [55:0] forward_sum;
    logic [27:0] base_i;
    logic [27:0] base_q;
    logic [28:0] total_i;
    logic [28:0] total_q;
    logic [55:0] result;

    function automatic logic [16:0] saturate17(input logic [18:0] value);
        if (value[18:16] == 3'b000 || value[18:16] == 3'b111) begin
            return value[16:0];
        end
        return value[18] ? 17'h10000 : 17'h0ffff;
    endfunction

    function automatic logic [27:0] saturate28(input logic [28:0] value);
        if (value[28] == value[27]) begin
            return value[27:0];
        end
        return value[28] ? 28'h8000000 : 28'h7ffffff;
    endfunction

    // clock gate, open from the take to the last write-back
    assign busy = take | waiting | active | claim | (|stage_valid);

    pic_clock_gate u_gate (
        .clk(clk),
        .enable(busy),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
    );

    // operand
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_estimate <= '0;
            operand_tag <= '0;
            operand_valid <= 1'b0;
        end else begin
            if (take) begin
                operand_estimate <= take_estimate;
                operand_tag <= take_tag;
            end
            if (claim) begin
                operand_valid <= claim_valid;
            end
        end
    end

    // 48*s + p, also the bank word without its half bit
    assign operand_index = 8'(operand_tag[7:6]) * 8'd48 + {2'b00, operand_tag[5:0]};
    assign claim_index = operand_index;

    // slot and step
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            claim <= 1'b0;
            waiting <= 1'b0;
            active <= 1'b0;
            step <= '0;
            bank <= '0;
        end else begin
            claim <= take;
            waiting <= (waiting | take) & ~start;
            if (start) begin
                active <= 1'b1;
                step <= '0;
                bank <= start_bank;
            end else begin
                active <= active & (step != 3'd7);
                step <= step + 3'd1;
                bank <= bank + 2'd1;
            end
        end
    end

    assign free = ~waiting & (~active | (step == 3'd7));
    assign idle = ~(waiting | active | claim | (|stage_valid));

    // read requests
    assign read_request = active;
    assign read_bank = bank;
    assign read_address = {operand_index, step[2]};

    // update pipeline, stage j holds update k in the cycle after edge S+k+j
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_half <= '0;
            stage_bank <= '0;
        end else begin
            stage_valid <= {stage_valid[4:1], active};
            stage_half <= {stage_half[4:1], step[2]};
            stage_bank <= {stage_bank[4:1], bank};
        end
    end

    // The operand can be replaced at S+8, before the last derotation and
    // write-back of its run, so the parts still needed are copied out here.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate <= '0;
            hold_index <= '0;
            add_valid <= 1'b0;
            write_index <= '0;
        end else if (active) begin
            if (step == 3'd1) begin
                estimate <= operand_estimate;
            end
            if (step == 3'd2) begin
                hold_index <= operand_index;
            end
            if (step == 3'd3) begin
                add_valid <= operand_valid;
            end
            if (step == 3'd4) begin
                write_index <= operand_index;
            end
        end
    end

    // Derotation by the conjugate phasor over two stages. The estimate is
    // split into a signed high byte and an unsigned low byte, so that the
    // first stage holds four 8-by-12 products in pairs and the second adds
    // them, rounds and saturates.
    assign high_i = estimate[31:24];
    assign low_i = {1'b0, estimate[23:16]};
    assign high_q = estimate[15:8];
    assign low_q = {1'b0, estimate[7:0]};
    assign cosine = phasor[23:12];
    assign sine = phasor[11:0];

    assign {rounded_i, fraction_i_unused} = {partial_high_i, 8'd0} + {{8{partial_low_i[20]}}, partial_low_i} + 29'd512;
    assign {rounded_q, fraction_q_unused} = {partial_high_q, 8'd0} + {{8{partial_low_q[20]}}, partial_low_q} + 29'd512;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            phasor <= '0;
            partial_high_i <= '0;
            partial_high_q <= '0;
            partial_low_i <= '0;
            partial_low_q <= '0;
            derotated_i <= '0;
            derotated_q <= '0;
        end else begin
            phasor <= phasors[24*{stage_half[1], stage_bank[1]} +: 24];
            partial_high_i <= 21'(high_i) * 21'(cosine) + 21'(high_q) * 21'(sine);
            partial_low_i <= 21'(low_i) * 21'(cosine) + 21'(low_q) * 21'(sine);
            partial_high_q <= 21'(high_q) * 21'(cosine) - 21'(high_i) * 21'(sine);
            partial_low_q <= 21'(low_q) * 21'(cosine) - 21'(low_i) * 21'(sine);
            derotated_i <= saturate17(rounded_i);
            derotated_q <= saturate17(rounded_q);
        end
    end

    // transport from the bank
    assign transport_bank = stage_bank[3];

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sum <= '0;
            forward_sum <= '0;
            forward_hit <= 1'b0;
        end else begin
            read_sum <= read_data;
            forward_sum <= forward_data;
            forward_hit <= stage_valid[3] & forward_request & (forward_address == {hold_index, stage_half[3]});
        end
    end

    // Only the update two cycles older on this bank can hold the same word.
    // The one four cycles older is in the same slot, which reads the other
    // half of the bank four cycles apart, so its address always differs.
    assign base_i = forward_hit ? forward_sum[27:0] : (add_valid ? read_sum[27:0] : 28'd0);
    assign base_q = forward_hit ? forward_sum[55:28] : (add_valid ? read_sum[55:28] : 28'd0);

    // add and saturate
    assign total_i = {base_i[27], base_i} + {{12{derotated_i[16]}}, derotated_i};
    assign total_q = {base_q[27], base_q} + {{12{derotated_q[16]}}, derotated_q};

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= {saturate28(total_q), saturate28(total_i)};
        end
    end

    // write-back request
    assign write_request = stage_valid[5];
    assign write_bank = stage_bank[5];
    assign write_address = {write_index, stage_half[5]};
    assign write_data = result;

endmodule
