// Pilot extraction: matches each taken RE against the active streams,
// forms the least-squares estimate and offers it to the register file.
// Every match is decided from the RE counters in the cycle the RE is taken,
// and the offer register loads at the end of that cycle, so an RE
// registered at the port at edge n is offered at edge n + 3. The two cells
// can each have a pilot on one RE, and the second estimate then waits one
// cycle in a two-entry skid buffer. The pilot bits of every match go to a
// 192-entry table that the canceller reads.
module pic_pilot_extract
    import pic_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,

    // RE being judged
    input  logic                     re_take,
    input  logic [3:0]               re_symbol,
    input  logic [2:0]               re_kmod6,
    input  logic [3:0]               re_kdiv6,
    input  logic [16:0]              re_sum,
    input  logic [16:0]              re_difference,

    // configuration in force
    input  logic [STREAMS-1:0]       stream_active,
    input  logic [2*CELL_BITS-1:0]   cfg_cells,

    // sequence windows, 24 bits per cell
    input  logic [47:0]              window_current,
    input  logic [47:0]              window_next,
    input  logic [3:0]               window_symbol,
    input  logic [1:0]               window_ready,

    // register file write port
    output logic                     push_valid,
    output logic [31:0]              push_estimate,
    output logic [7:0]               push_tag,
    output logic                     extract_idle,

    // pilot-bit table, entry 48*s+p in [2i+1:2i] as {beta, alpha}
    output logic [2*PILOT_SLOTS-1:0] pilot_bits
);

    localparam int CELLS = 2;

    // rounded halves of the four candidates
    // A halved value never falls below -32,768, so only the upper clamp is
    // needed.
    function automatic logic [15:0] half_round(input logic signed [17:0] value);
        logic signed [17:0] halved;
        halved = (value + 18'sd1) >>> 1;
        if (halved > 18'sd32767) begin
            half_round = 16'h7fff;
        end else begin
            half_round = halved[15:0];
        end
    endfunction

    logic [15:0] sum_half;
    logic [15:0] sum_negated_half;
    logic [15:0] difference_half;
    logic [15:0] difference_negated_half;

    assign sum_half = half_round({re_sum[16], re_sum});
    assign sum_negated_half = half_round(-{re_sum[16], re_sum});
    assign difference_half = half_round({re_difference[16], re_difference});
    assign difference_negated_half = half_round(-{re_difference[16], re_difference});

    // per-cell constants, registered since they change only at a strobe
    // The copies change at the edge with stream_active, one edge after
    // cfg_cells, so the RE judged in the strobe_accept cycle still sees the
    // configuration of its own subframe.
    logic [CELLS-1:0] cell_nrs;
    logic [2:0]       cell_prb [CELLS];
    logic [1:0]       cell_ports [CELLS];
    logic [2:0]       vshift_even [CELLS];
    logic [2:0]       vshift_odd [CELLS];

    for (genvar c = 0; c < CELLS; c++) begin : g_constant
        logic [2:0] vshift;

        assign vshift = 3'(cfg_cells[CELL_BITS*c+CELL_ID_LSB+:9] % 9'd6);

        always_ff @(posedge clk) begin
            cell_nrs[c] <= cfg_cells[CELL_BITS*c+CELL_NRS_BIT];
            cell_prb[c] <= cfg_cells[CELL_BITS*c+CELL_PRB_LSB+:3];
            cell_ports[c] <= cfg_cells[CELL_BITS*c+CELL_PORTS_LSB+:2];
            vshift_even[c] <= vshift;
            vshift_odd[c] <= (vshift >= 3'd3) ? vshift - 3'd3 : vshift + 3'd3;
        end
    end

    // match per cell
    logic [CELLS-1:0] cell_hit;
    logic [CELLS-1:0] cell_port;
    logic [5:0]       cell_position [CELLS];
    logic [1:0]       cell_bits [CELLS];
    logic [31:0]      cell_estimate [CELLS];
    logic [1:0]       cell_uses_next;

    for (genvar c = 0; c < CELLS; c++) begin : g_cell
        logic       nrs;
        logic [2:0] prb;
        logic [1:0] ports;
        logic       symbol_hit;
        logic [1:0] pilot_symbol;
        logic       range_hit;
        logic [3:0] m;
        logic [2:0] target_port0;
        logic [2:0] target_port1;
        logic       port0_hit;
        logic       port1_hit;
        logic       alpha;
        logic       beta;

        assign nrs = cell_nrs[c];
        assign prb = cell_prb[c];
        assign ports = cell_ports[c] & stream_active[2*c+:2];

        // pilot symbols, CRS 0 4 7 11 and NRS 5 6 12 13
        always_comb begin
            symbol_hit = 1'b1;
            pilot_symbol = 2'd0;
            case ({nrs, re_symbol})
                5'h00: pilot_symbol = 2'd0;
                5'h04: pilot_symbol = 2'd1;
                5'h07: pilot_symbol = 2'd2;
                5'h0b: pilot_symbol = 2'd3;
                5'h15: pilot_symbol = 2'd0;
                5'h16: pilot_symbol = 2'd1;
                5'h1c: pilot_symbol = 2'd2;
                5'h1d: pilot_symbol = 2'd3;
                default: symbol_hit = 1'b0;
            endcase
        end

        // NRS sits in two resource blocks of one PRB
        assign range_hit = ~nrs | (re_kdiv6[3:1] == prb);
        assign m = nrs ? {3'd0, re_kdiv6[0]} : re_kdiv6;

        // port 0 has v = 0 in even pilot symbols, port 1 has v = 3
        assign target_port0 = pilot_symbol[0] ? vshift_odd[c] : vshift_even[c];
        assign target_port1 = pilot_symbol[0] ? vshift_even[c] : vshift_odd[c];
        assign port0_hit = ports[0] & (re_kmod6 == target_port0);
        assign port1_hit = ports[1] & (re_kmod6 == target_port1);

        assign cell_hit[c] = re_take & symbol_hit & range_hit & (port0_hit | port1_hit);
        assign cell_port[c] = port1_hit;
        assign cell_position[c] = nrs ? {3'd0, pilot_symbol, m[0]} : 6'(pilot_symbol) * 6'd12 + 6'(m);

        // window of this pilot symbol, chosen after the bit select
        assign cell_uses_next[c] = (pilot_symbol != window_symbol[2*c+:2]);
        assign alpha = cell_uses_next[c] ? window_next[24*c+2*m] : window_current[24*c+2*m];
        assign beta = cell_uses_next[c] ? window_next[24*c+2*m+1] : window_current[24*c+2*m+1];
        assign cell_bits[c] = {beta, alpha};

        // estimate = RE times the conjugate pilot, halved
        always_comb begin
            case ({alpha, beta})
                2'b00: cell_estimate[c] = {sum_half, difference_negated_half};
                2'b01: cell_estimate[c] = {difference_half, sum_half};
                2'b10: cell_estimate[c] = {difference_negated_half, sum_negated_half};
                default: cell_estimate[c] = {sum_negated_half, difference_half};
            endcase
        end

        // pilot-bit table
        for (genvar p = 0; p < 2; p++) begin : g_port
            for (genvar position = 0; position < POSITIONS; position++) begin : g_entry
                always_ff @(posedge clk) begin
                    if (cell_hit[c] && cell_port[c] == 1'(p) && cell_position[c] == position) begin
                        pilot_bits[2*(POSITIONS*(2*c+p)+position)+:2] <= cell_bits[c];
                    end
                end
            end
        end
    end

    // offer register and skid buffer
    // Queued estimates go out in order: skid entries first, then cell 0,
    // then cell 1.
    logic [39:0] cell_entry [CELLS];
    logic [39:0] skid [2];
    logic [1:0]  skid_count;
    logic [1:0]  new_count;
    logic [2:0]  total;
    logic [39:0] new_first;
    logic [39:0] queue [3];

    for (genvar c = 0; c < CELLS; c++) begin : g_entry
        assign cell_entry[c] = {1'(c), cell_port[c], cell_position[c], cell_estimate[c]};
    end

    assign new_count = 2'(cell_hit[0]) + 2'(cell_hit[1]);
    assign new_first = cell_hit[0] ? cell_entry[0] : cell_entry[1];
    assign total = 3'(skid_count) + 3'(new_count);

    always_comb begin
        case (skid_count)
            2'd0: begin
                queue[0] = new_first;
                queue[1] = cell_entry[1];
                queue[2] = cell_entry[1];
            end
            2'd1: begin
                queue[0] = skid[0];
                queue[1] = new_first;
                queue[2] = cell_entry[1];
            end
            default: begin
                queue[0] = skid[0];
                queue[1] = skid[1];
                queue[2] = new_first;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
            skid_count <= '0;
        end else begin
            push_valid <= (total != 3'd0);
            skid_count <= (total == 3'd0) ? 2'd0 : 2'(total - 3'd1);
        end
    end

    // A skid entry is only read once the count covers it, so the entries
    // load every cycle and keep the match out of their enables.
    always_ff @(posedge clk) begin
        if (total != 3'd0) begin
            {push_tag, push_estimate} <= queue[0];
        end
        skid[0] <= queue[1];
        skid[1] <= queue[2];
    end

    assign extract_idle = ~push_valid & (skid_count == 2'd0);

    // Coincident pilots of two cells are three subcarriers apart or more,
    // so the skid buffer never holds more than one estimate.
    assert property (@(posedge clk) disable iff (!rst_n) total <= 3'd3);

    // A pilot of the next window must find it ready.
    for (genvar c = 0; c < CELLS; c++) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n) !(cell_hit[c] && cell_uses_next[c] && !window_ready[c]));
    end

endmodule
