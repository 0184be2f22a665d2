// Phasor tables of the eight hypotheses
//
// The current table holds (C_h, S_h) for the phases of this repetition and
// changes only at the edge that takes strobe_accept, when it is loaded from
// the next table or, on a restart of every window, set to (1024, 0). After
// each strobe, and after reset, the next table is computed for the following
// repetition with one quarter-wave lookup, a sine and a cosine per
// hypothesis in two cycles.
module pic_phasor_gen (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          strobe_accept,
    input  logic          phase_restart,
    input  logic [9:0]    cfg_spacing,

    output logic [191:0]  phasors
);

    `include "pic_sine_table.svh"

    localparam logic [23:0] UNITY = {12'd1024, 12'd0};

    logic        current_clk;
    logic [15:0] phase;
    logic [15:0] next_phase;

    logic        busy;
    logic        starting;
    logic [3:0]  step;
    logic [15:0] angle;
    logic [8:0]  lookup_index;
    logic [11:0] lookup_value;
    logic [11:0] sine_hold;

    logic [7:0][23:0] next_table;

    function automatic logic [11:0] sine9(input logic [8:0] index);
        logic [7:0]  offset;
        logic [10:0] value;

        offset = index[7] ? 8'd128 - {1'b0, index[6:0]} : {1'b0, index[6:0]};
        value = SINE_QUARTER[11*offset +: 11];
        return index[8] ? 12'd0 - {1'b0, value} : {1'b0, value};
    endfunction

    // Every hypothesis phase is (2h-7) times one running phase, because a
    // change of spacing always comes with a restart of every window.
    assign next_phase = phase + {6'd0, cfg_spacing};

    // The table gates also open in reset, so that a reset with the clock
    // running loads (1024, 0) even where the reset pin saw no edge.
    pic_clock_gate u_current_gate (
        .clk(clk),
        .enable(strobe_accept | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            phasors <= {8{UNITY}};
        end else if (phase_restart) begin
            phase <= '0;
            phasors <= {8{UNITY}};
        end else begin
            phase <= next_phase;
            phasors <= next_table;
        end
    end

    // next table, sine of hypothesis h at step 2h and cosine at 2h+1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b1;
            starting <= 1'b1;
            step <= '0;
        end else if (strobe_accept) begin
            busy <= 1'b1;
            starting <= 1'b1;
            step <= '0;
        end else if (starting) begin
            starting <= 1'b0;
        end else if (busy) begin
            busy <= (step != 4'd15);
            step <= step + 4'd1;
        end
    end

    // angle runs from -7 to +7 times the next running phase in steps of two
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= '0;
        end else if (starting) begin
            angle <= next_phase - {next_phase[12:0], 3'd0};
        end else if (busy && step[0]) begin
            angle <= angle + {next_phase[14:0], 1'b0};
        end
    end

    assign lookup_index = {angle[15:14] + {1'b0, step[0]}, angle[13:7]};
    assign lookup_value = sine9(lookup_index);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sine_hold <= '0;
        end else if (busy && !starting && !step[0]) begin
            sine_hold <= lookup_value;
        end
    end

    for (genvar hypothesis = 0; hypothesis < 8; hypothesis++) begin : g_next
        logic        entry_clk;
        logic [23:0] entry;

        pic_clock_gate u_gate (
            .clk(clk),
            .enable((busy && !starting && step == {3'(hypothesis), 1'b1}) || !rst_n),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        // A strobe that comes before the first table after reset is done
        // swaps in this reset value.
        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= UNITY;
            end else begin
                entry <= {lookup_value, sine_hold};
            end
        end

        assign next_table[hypothesis] = entry;
    end

endmodule
