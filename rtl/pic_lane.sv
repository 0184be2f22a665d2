// Update lane, one pilot estimate into eight accumulators
//
// A taken entry waits in the operand register until the lane holds a read
// slot. From the slot start S the lane reads hypothesis k at edge S+2+k, adds
// the derotated estimate in the cycle after the read word reaches the lane,
// and writes the sum back exactly five cycles after its read. The derotation
// runs in a pipeline of its own beside the reads, so each derotated estimate
// is ready when its read word arrives. Its products are Booth rows reduced to
// carry-save form in one stage and added, rounded and saturated in the next.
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
    logic [7:0]  operand_index;
    logic        operand_valid;
    logic        valid_sample;
    logic        claim_late;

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
    logic        add_valid_next;
    logic        hit_next;
    logic        read_select;

    logic [23:0]        phasor;
    logic [5:0][2:0]    cosine_digits;
    logic [5:0][2:0]    sine_digits;
    logic [12:0][28:0]  rows_i;
    logic [12:0][28:0]  rows_q;
    logic [1:0][28:0]   reduced_i;
    logic [1:0][28:0]   reduced_q;
    logic [28:0]        partial_sum_i;
    logic [28:0]        partial_carry_i;
    logic [28:0]        partial_sum_q;
    logic [28:0]        partial_carry_q;
    logic [18:0]        product_i;
    logic [18:0]        product_q;
    logic [9:0]         fraction_i_unused;
    logic [9:0]         fraction_q_unused;
    logic [16:0]        derotated_i;
    logic [16:0]        derotated_q;

    logic [55:0] read_sum;
    logic [55:0] forward_sum;
    logic [27:0] base_i;
    logic [27:0] base_q;
    logic [55:0] result;

    // radix-4 Booth digit {negative, one, two} of bits 2j+1, 2j and 2j-1
    function automatic logic [5:0][2:0] booth(input logic [11:0] value);
        logic [12:0] padded;
        logic [2:0]  bits;

        padded = {value, 1'b0};
        for (int digit = 0; digit < 6; digit++) begin
            bits = padded[2*digit +: 3];
            booth[digit][2] = bits[2];
            booth[digit][1] = bits[1] ^ bits[0];
            booth[digit][0] = (bits == 3'b100) | (bits == 3'b011);
        end
    endfunction

    // Row j is digit j times the operand at weight 4^j, kept as the one's
    // complement when negative. The +1 of row j goes into the empty low bits
    // of row j+1, and the +1 of both last rows, with the rounding 512, into
    // row 12.
    function automatic logic [12:0][28:0] booth_rows(
        input logic [15:0]     first,
        input logic [5:0][2:0] first_digits,
        input logic [15:0]     second,
        input logic [5:0][2:0] second_digits
    );
        logic [28:0]     operand;
        logic [5:0][2:0] digits;
        logic [28:0]     magnitude;

        for (int set = 0; set < 2; set++) begin
            operand = (set == 0) ? 29'(signed'(first)) : 29'(signed'(second));
            digits = (set == 0) ? first_digits : second_digits;
            for (int digit = 0; digit < 6; digit++) begin
                magnitude = ({29{digits[digit][1]}} & operand) | ({29{digits[digit][0]}} & {operand[27:0], 1'b0});
                booth_rows[6*set + digit] = (digits[digit][2] ? ~magnitude : magnitude) << (2 * digit);
                if (digit > 0) begin
                    booth_rows[6*set + digit][2*digit - 2] = digits[digit - 1][2];
                end
            end
        end
        booth_rows[12] = '0;
        booth_rows[12][9] = 1'b1;
        booth_rows[12][10] = first_digits[5][2] ^ second_digits[5][2];
        booth_rows[12][11] = first_digits[5][2] & second_digits[5][2];
    endfunction

    // carry-save adder, three rows to two
    function automatic logic [1:0][28:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
        logic [27:0] majority;

        majority = (a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]);
        compress[0] = a ^ b ^ c;
        compress[1] = {majority, 1'b0};
    endfunction

    // thirteen rows to two in five levels
    function automatic logic [1:0][28:0] reduce(input logic [12:0][28:0] rows);
        logic [8:0][28:0] level1;
        logic [5:0][28:0] level2;
        logic [3:0][28:0] level3;
        logic [2:0][28:0] level4;

        for (int group = 0; group < 4; group++) begin
            level1[2*group +: 2] = compress(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
        end
        level1[8] = rows[12];
        for (int group = 0; group < 3; group++) begin
            level2[2*group +: 2] = compress(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
        end
        for (int group = 0; group < 2; group++) begin
            level3[2*group +: 2] = compress(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
        end
        level4[1:0] = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        reduce = compress(level4[0], level4[1], level4[2]);
    endfunction

    // Carry-select adder in blocks of four bits, so that no carry ripples
    // through more than one block. Mapping turns any longer adder into a
    // ripple chain.
    function automatic logic [28:0] add(input logic [28:0] a, input logic [28:0] b);
        logic [4:0] block_zero;
        logic [4:0] block_one;
        logic       carry;

        carry = 1'b0;
        for (int block = 0; block < 7; block++) begin
            block_zero = {1'b0, a[4*block +: 4]} + {1'b0, b[4*block +: 4]};
            block_one = {1'b0, a[4*block +: 4]} + {1'b0, b[4*block +: 4]} + 5'd1;
            add[4*block +: 4] = carry ? block_one[3:0] : block_zero[3:0];
            carry = carry ? block_one[4] : block_zero[4];
        end
        add[28] = a[28] ^ b[28] ^ carry;
    endfunction

    function automatic logic [16:0] saturate17(input logic [18:0] value);
        if (value[18:16] == 3'b000 || value[18:16] == 3'b111) begin
            return value[16:0];
        end
        return value[18] ? 17'h10000 : 17'h0ffff;
    endfunction

    // Saturating sat28(sum + delta). Above bit 16 the sum only moves by the
    // carry out of the low bits less the sign of the delta, so the upper bits
    // are picked from the sum, its increment and its decrement, and overflow
    // is known from that carry and two compares made beside the low add.
    function automatic logic [27:0] accumulate(input logic [27:0] sum, input logic [16:0] delta);
        logic [17:0] low;
        logic [10:0] upper;
        logic        carry;
        logic        up;
        logic        down;
        logic        overflow;

        low = 18'(add({12'd0, sum[16:0]}, {12'd0, delta}));
        carry = low[17];
        up = carry & ~delta[16];
        down = ~carry & delta[16];
        upper = up ? sum[27:17] + 11'd1 : (down ? sum[27:17] - 11'd1 : sum[27:17]);
        overflow = (up & (sum[27:17] == 11'h3ff)) | (down & (sum[27:17] == 11'h400));
        accumulate = overflow ? {delta[16], {27{~delta[16]}}} : {upper, low[16:0]};
    endfunction

    // clock gate, open from the take to the last write-back
    assign busy = take | waiting | active | claim | (|stage_valid);

    pic_clock_gate u_gate (
        .clk(clk),
        .enable(busy),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
    );

    // The operand keeps 48*s + p, which is also the bank word without its
    // half bit. The valid bit read in the claim cycle is sampled every cycle
    // and kept one cycle later, so that no enable sits behind the bank
    // scheduler's valid-bit multiplexer.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_estimate <= '0;
            operand_index <= '0;
            operand_valid <= 1'b0;
            valid_sample <= 1'b0;
            claim_late <= 1'b0;
        end else begin
            if (take) begin
                operand_estimate <= take_estimate;
                operand_index <= 8'(take_tag[7:6]) * 8'd48 + {2'b00, take_tag[5:0]};
            end
            valid_sample <= claim_valid;
            claim_late <= claim;
            if (claim_late) begin
                operand_valid <= valid_sample;
            end
        end
    end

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

    // The free flag is registered from the next state, so that the file's
    // take starts from a flop. A start only comes to a lane that takes or
    // waits, so the next state is free exactly when the lane neither takes
    // nor waits and its run ends by the next step 7. The flag runs on the
    // ungated clock, so that a reset reaches it while the lane clock is off.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= 1'b1;
        end else begin
            free <= ~(waiting | take) & (~active | (step[2:1] == 2'b11));
        end
    end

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

    // Derotation by the conjugate phasor, dI = eI*C + eQ*S and
    // dQ = eQ*C - eI*S. The phasor is registered as Booth digits, and the
    // sine's digits are negated for dQ.
    assign phasor = phasors[24*{stage_half[1], stage_bank[1]} +: 24];

    always_comb begin
        logic [5:0][2:0] negated_sine;

        negated_sine = sine_digits;
        for (int digit = 0; digit < 6; digit++) begin
            negated_sine[digit][2] = ~sine_digits[digit][2];
        end
        rows_i = booth_rows(estimate[31:16], cosine_digits, estimate[15:0], sine_digits);
        rows_q = booth_rows(estimate[15:0], cosine_digits, estimate[31:16], negated_sine);
    end

    assign reduced_i = reduce(rows_i);
    assign reduced_q = reduce(rows_q);

    // The rows are taken modulo 2^29, which holds every sum exactly.
    assign {product_i, fraction_i_unused} = add(partial_sum_i, partial_carry_i);
    assign {product_q, fraction_q_unused} = add(partial_sum_q, partial_carry_q);

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_digits <= '0;
            sine_digits <= '0;
            partial_sum_i <= '0;
            partial_carry_i <= '0;
            partial_sum_q <= '0;
            partial_carry_q <= '0;
            derotated_i <= '0;
            derotated_q <= '0;
        end else begin
            cosine_digits <= booth(phasor[23:12]);
            sine_digits <= booth(phasor[11:0]);
            partial_sum_i <= reduced_i[0];
            partial_carry_i <= reduced_i[1];
            partial_sum_q <= reduced_q[0];
            partial_carry_q <= reduced_q[1];
            derotated_i <= saturate17(product_i);
            derotated_q <= saturate17(product_q);
        end
    end

    // transport from the bank
    assign transport_bank = stage_bank[3];

    // Only the update two cycles older on this bank can hold the same word.
    // The one four cycles older is in the same slot, which reads the other
    // half of the bank four cycles apart, so its address always differs.
    assign hit_next = stage_valid[3] & forward_request & (forward_address == {hold_index, stage_half[3]});

    // The read word is taken when the position is valid and not forwarded.
    // Both selects come from flops, so the add cycle starts with one AND-OR.
    assign add_valid_next = (active && step == 3'd3) ? operand_valid : add_valid;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sum <= '0;
            forward_sum <= '0;
            forward_hit <= 1'b0;
            read_select <= 1'b0;
        end else begin
            read_sum <= read_data;
            forward_sum <= forward_data;
            forward_hit <= hit_next;
            read_select <= add_valid_next & ~hit_next;
        end
    end

    assign base_i = ({28{forward_hit}} & forward_sum[27:0]) | ({28{read_select}} & read_sum[27:0]);
    assign base_q = ({28{forward_hit}} & forward_sum[55:28]) | ({28{read_select}} & read_sum[55:28]);

    // add and saturate
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= {accumulate(base_q, derotated_q), accumulate(base_i, derotated_i)};
        end
    end

    // write-back request
    assign write_request = stage_valid[5];
    assign write_bank = stage_bank[5];
    assign write_address = {write_index, stage_half[5]};
    assign write_data = result;

endmodule
