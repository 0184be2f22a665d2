// Subframe control on clk_pic.
// A registered strobe is accepted when it is the first after reset or comes
// at least 2,048 cycles after the last accepted one. At an accepted strobe
// we apply a pending configuration that has waited 400 cycles, advance the
// subframe number, restart windows and, one cycle later, count the active
// streams. The ring's configuration and status cross through four-phase
// handshakes whose requests are synchronized here. The configuration, loss
// counter and status registers load rarely, so each group sits behind a
// clock gate that opens on its load condition.
module pic_ctrl
    import pic_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    input  logic                          strobe_in,
    output logic                          strobe_accept,
    output logic                          apply_pending,
    output logic [STREAMS-1:0]            stream_active,
    output logic [STREAMS-1:0]            window_restart,
    output logic                          phase_restart,
    output logic [12*STREAMS-1:0]         count,

    output logic [2*CELL_BITS-1:0]        cfg_cells,
    output logic [9:0]                    cfg_spacing,
    output logic [3:0]                    sf_number,

    output logic [2*CELL_BITS-1:0]        pend_cells,
    output logic [3:0]                    pend_sf,
    output logic                          pend_valid,
    output logic                          pend_load,

    input  logic                          close_short,
    input  logic                          close_late,
    input  logic                          re_dropped,
    input  logic                          push_drop,
    input  logic                          subframe_unstored,
    input  logic [3*STREAMS-1:0]          winners,
    input  logic                          cancel_busy,

    input  logic [CONFIG_BITS-1:0]        cfg_shadow,
    input  logic                          cfg_request,
    output logic                          cfg_acknowledge,
    input  logic                          capture_request,
    output logic                          capture_acknowledge,
    output logic [STATUS_BITS-1:0]        status_hold
);

    localparam int CELLS = 2;
    localparam int PORTS = 2;

    // request synchronizers
    logic cfg_request_sync;
    logic capture_request_sync;

    pic_sync u_cfg_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(cfg_request),
        .q(cfg_request_sync)
    );

    pic_sync u_capture_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(capture_request),
        .q(capture_request_sync)
    );

    // strobe acceptance
    // The spacing counter resets to 2,048, so the first strobe after reset
    // is accepted like one that comes after a long gap.
    logic [11:0] spacing_count;
    logic        spacing_ready;
    logic        strobe_ok;
    logic        strobe_ignored;

    assign spacing_ready = (spacing_count == 12'(STROBE_SPACING));
    assign strobe_ok = strobe_in & spacing_ready;
    assign strobe_ignored = strobe_in & ~spacing_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing_count <= 12'(STROBE_SPACING);
        end else if (strobe_ok) begin
            spacing_count <= 12'd1;
        end else if (!spacing_ready) begin
            spacing_count <= spacing_count + 12'd1;
        end
    end

    // field decoding
    // PRB, window length and subframe number are clamped as they enter the
    // pending register, so everything downstream sees the values in use.
    logic [2*CELL_BITS-1:0] shadow_cells;
    logic [3:0]             shadow_reps_log2;
    logic [3:0]             shadow_next_sf;

    always_comb begin
        shadow_cells = cfg_shadow[2*CELL_BITS-1:0];
        for (int c = 0; c < CELLS; c++) begin
            if (cfg_shadow[CELL_BITS*c+CELL_PRB_LSB+:3] > 3'd5) begin
                shadow_cells[CELL_BITS*c+CELL_PRB_LSB+:3] = 3'd5;
            end
        end
    end

    assign shadow_reps_log2 = (cfg_shadow[REPS_LOG2_LSB+:4] > 4'd11) ? 4'd11 : cfg_shadow[REPS_LOG2_LSB+:4];
    assign shadow_next_sf = (cfg_shadow[NEXT_SF_LSB+:4] > 4'd9) ? 4'd9 : cfg_shadow[NEXT_SF_LSB+:4];

    // pending configuration
    logic                   cfg_take;
    logic [3:0]             pend_reps_log2;
    logic [9:0]             pend_spacing;
    logic                   pend_parity;
    logic [7:0]             pend_tag;
    logic [8:0]             pend_age;
    logic                   pend_ready;
    logic                   apply_now;

    assign cfg_take = cfg_request_sync & ~cfg_acknowledge;
    assign pend_ready = (pend_age >= 9'(CONFIG_WAIT));
    assign apply_now = strobe_ok & pend_valid & pend_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_acknowledge <= 1'b0;
        end else if (cfg_take) begin
            cfg_acknowledge <= 1'b1;
        end else if (!cfg_request_sync) begin
            cfg_acknowledge <= 1'b0;
        end
    end

    // The gates of the pending and applied configuration, the loss counters
    // and the status snapshot also open in reset, so that a reset with the
    // clock running clears them even where the reset net saw no edge.
    logic pend_clk;

    pic_clock_gate u_pend_gate (
        .clk(clk),
        .enable(cfg_take | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(pend_clk)
    );

    // The shadow is held stable by the ring from its request until this
    // acknowledge returns, so it is loaded here without its own synchronizer.
    always_ff @(posedge pend_clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_cells <= '0;
            pend_reps_log2 <= '0;
            pend_spacing <= '0;
            pend_sf <= '0;
            pend_parity <= 1'b0;
            pend_tag <= '0;
        end else begin
            pend_cells <= shadow_cells;
            pend_reps_log2 <= shadow_reps_log2;
            pend_spacing <= cfg_shadow[SPACING_LSB+:10];
            pend_sf <= shadow_next_sf;
            pend_parity <= cfg_shadow[FRAME_PARITY_BIT];
            pend_tag <= cfg_shadow[TAG_LSB+:8];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
        end else if (cfg_take) begin
            pend_valid <= 1'b1;
        end else if (apply_now) begin
            pend_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_load <= 1'b0;
        end else begin
            pend_load <= cfg_take;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_age <= '0;
        end else if (cfg_take) begin
            pend_age <= '0;
        end else if (!pend_ready) begin
            pend_age <= pend_age + 9'd1;
        end
    end

    // configuration in force
    logic [3:0] cfg_reps_log2;
    logic [7:0] cfg_tag;
    logic       frame_parity;
    logic       sf_valid;
    logic       cfg_clk;

    pic_clock_gate u_cfg_gate (
        .clk(clk),
        .enable(apply_now | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_cells <= '0;
            cfg_reps_log2 <= '0;
            cfg_spacing <= '0;
            cfg_tag <= '0;
        end else begin
            cfg_cells <= pend_cells;
            cfg_reps_log2 <= pend_reps_log2;
            cfg_spacing <= pend_spacing;
            cfg_tag <= pend_tag;
        end
    end

    // subframe number
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sf_number <= '0;
            frame_parity <= 1'b0;
            sf_valid <= 1'b0;
        end else if (apply_now) begin
            sf_number <= pend_sf;
            frame_parity <= pend_parity;
            sf_valid <= 1'b1;
        end else if (strobe_ok && sf_valid) begin
            if (sf_number == 4'd9) begin
                sf_number <= 4'd0;
                frame_parity <= ~frame_parity;
            end else begin
                sf_number <= sf_number + 4'd1;
            end
        end
    end

    // window restarts
    // A restart of every window comes with the first configuration after
    // reset or a change of spacing or window length.
    logic [STREAMS-1:0]     stream_changed;
    logic                   restart_all;
    logic [2*CELL_BITS-1:0] next_cells;
    logic [3:0]             next_reps_log2;
    logic [STREAMS-1:0]     window_full;
    logic [STREAMS-1:0]     restart_now;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            stream_changed[s] = (pend_cells[CELL_BITS*(s/PORTS)+:CELL_PORTS_LSB] != cfg_cells[CELL_BITS*(s/PORTS)+:CELL_PORTS_LSB])
                | (pend_cells[CELL_BITS*(s/PORTS)+CELL_PORTS_LSB+(s%PORTS)] != cfg_cells[CELL_BITS*(s/PORTS)+CELL_PORTS_LSB+(s%PORTS)])
                | (pend_cells[CELL_BITS*(s/PORTS)+CELL_NRS_BIT+:12] != cfg_cells[CELL_BITS*(s/PORTS)+CELL_NRS_BIT+:12]);
        end
    end

    assign restart_all = ~sf_valid | (pend_spacing != cfg_spacing) | (pend_reps_log2 != cfg_reps_log2);
    assign next_cells = apply_now ? pend_cells : cfg_cells;
    assign next_reps_log2 = apply_now ? pend_reps_log2 : cfg_reps_log2;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            window_full[s] = ((count[12*s+:12] >> next_reps_log2) != 12'd0);
            restart_now[s] = window_full[s]
                | ~next_cells[CELL_BITS*(s/PORTS)+CELL_PORTS_LSB+(s%PORTS)]
                | (apply_now & (restart_all | stream_changed[s]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_accept <= 1'b0;
            apply_pending <= 1'b0;
            phase_restart <= 1'b0;
            window_restart <= '0;
        end else begin
            strobe_accept <= strobe_ok;
            apply_pending <= apply_now;
            phase_restart <= apply_now & restart_all;
            window_restart <= strobe_ok ? restart_now : '0;
        end
    end

    // active streams and counts
    // Both follow one cycle after strobe_accept, from the configuration and
    // subframe number that took effect with it.
    logic [STREAMS-1:0] active_now;
    logic [9:0]         cell_mask [CELLS];

    always_comb begin
        for (int c = 0; c < CELLS; c++) begin
            cell_mask[c] = cfg_cells[CELL_BITS*c+CELL_MASK_LSB+:10];
        end
    end

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            active_now[s] = sf_valid
                & cfg_cells[CELL_BITS*(s/PORTS)+CELL_PORTS_LSB+(s%PORTS)]
                & cell_mask[s/PORTS][sf_number]
                & ~(cfg_cells[CELL_BITS*(s/PORTS)+CELL_NRS_BIT] & (sf_number == 4'd9) & ~frame_parity);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= '0;
            count <= '0;
        end else if (strobe_accept) begin
            stream_active <= active_now;
            for (int s = 0; s < STREAMS; s++) begin
                count[12*s+:12] <= (window_restart[s] ? 12'd0 : count[12*s+:12]) + 12'(active_now[s]);
            end
        end
    end

    // The cancel pass of the previous subframe must be over before the next
    // strobe takes effect.
    assert property (@(posedge clk) disable iff (!rst_n) !(strobe_accept && cancel_busy));

    // loss counters, saturating, each behind its own clock gate
    localparam int LOSS_COUNTERS = 6;

    logic [LOSS_COUNTERS-1:0] loss_event;
    logic [15:0]              loss_count [LOSS_COUNTERS];

    assign loss_event = {subframe_unstored, close_late, close_short, re_dropped, strobe_ignored, push_drop};

    // A gate opens on its event alone and the counter holds at 65,535
    // itself, so that no enable comes from a register behind the gate.
    for (genvar index = 0; index < LOSS_COUNTERS; index++) begin : g_loss_count
        logic        loss_clk;
        logic [15:0] value;

        pic_clock_gate u_gate (
            .clk(clk),
            .enable(loss_event[index] | ~rst_n),
            .test_enable(scan_en),
            .gated_clk(loss_clk)
        );

        always_ff @(posedge loss_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else if (value != 16'hffff) begin
                value <= value + 16'd1;
            end
        end

        assign loss_count[index] = value;
    end

    // status snapshot
    logic capture_take;
    logic [STATUS_BITS-1:0] status_now;

    assign capture_take = capture_request_sync & ~capture_acknowledge;

    always_comb begin
        status_now = '0;
        status_now[ST_TAG_LSB+:8] = cfg_tag;
        status_now[ST_SF_VALID_BIT] = sf_valid;
        status_now[ST_SF_LSB+:4] = sf_number;
        status_now[ST_FRAME_PARITY_BIT] = frame_parity;
        status_now[ST_PILOTS_DROPPED_LSB+:16] = loss_count[0];
        status_now[ST_STROBES_IGNORED_LSB+:16] = loss_count[1];
        status_now[ST_RES_DROPPED_LSB+:16] = loss_count[2];
        status_now[ST_SUBFRAMES_SHORT_LSB+:16] = loss_count[3];
        status_now[ST_SUBFRAMES_LATE_LSB+:16] = loss_count[4];
        status_now[ST_SUBFRAMES_UNSTORED_LSB+:16] = loss_count[5];
        status_now[ST_WINNER_LSB+:3*STREAMS] = winners;
        status_now[ST_COUNT_LSB+:12*STREAMS] = count;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_acknowledge <= 1'b0;
        end else if (capture_take) begin
            capture_acknowledge <= 1'b1;
        end else if (!capture_request_sync) begin
            capture_acknowledge <= 1'b0;
        end
    end

    logic status_clk;

    pic_clock_gate u_status_gate (
        .clk(clk),
        .enable(capture_take | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_hold <= '0;
        end else begin
            status_hold <= status_now;
        end
    end

endmodule
