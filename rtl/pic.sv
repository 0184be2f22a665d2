// Boxtel-PIC top level
module pic
    import pic_pkg::*;
#(
    parameter int N_LANES = 2
) (
    input  logic        clk_pic,
    input  logic        rst_pic_n,
    input  logic        clk_ring,
    input  logic        rst_ring_n,

    input  logic [31:0] s_axis_re_tdata,
    input  logic        s_axis_re_tvalid,
    input  logic        s_axis_re_tlast,

    input  logic        sf_strobe,

    output logic [31:0] m_axis_re_tdata,
    output logic        m_axis_re_tvalid,
    output logic        m_axis_re_tlast,
    input  logic        m_axis_re_tready,

    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    input  logic        ring_capture,
    output logic        ring_out,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // reset synchronizers
    // In scan_mode the reset pins drive the flops directly, so that the
    // tester controls reset without the synchronizer in the way.
    logic pic_reset_sync_n;
    logic ring_reset_sync_n;
    logic rst_n;
    logic ring_rst_n;

    pic_sync u_pic_reset_sync (
        .clk(clk_pic),
        .rst_n(rst_pic_n),
        .d(1'b1),
        .q(pic_reset_sync_n)
    );

    pic_sync u_ring_reset_sync (
        .clk(clk_ring),
        .rst_n(rst_ring_n),
        .d(1'b1),
        .q(ring_reset_sync_n)
    );

    assign rst_n = scan_mode ? rst_pic_n : pic_reset_sync_n;
    assign ring_rst_n = scan_mode ? rst_ring_n : ring_reset_sync_n;

    // scan is stitched after placement
    assign scan_out = 8'h00;

    // strobe and subframe
    logic                        strobe_in;
    logic                        strobe_accept;
    logic                        apply_pending;
    logic [STREAMS-1:0]          stream_active;
    logic [STREAMS-1:0]          window_restart;
    logic                        phase_restart;
    logic [12*STREAMS-1:0]       count;
    logic [2*CELL_BITS-1:0]      cfg_cells;
    logic [9:0]                  cfg_spacing;
    logic [3:0]                  sf_number;
    logic [2*CELL_BITS-1:0]      pend_cells;
    logic [3:0]                  pend_sf;
    logic                        pend_valid;
    logic                        pend_load;
    logic                        subframe_closed;
    logic                        subframe_complete;
    logic                        close_short;
    logic                        close_late;
    logic                        re_dropped;
    logic                        subframe_unstored;

    // RE being judged
    logic                        re_take;
    logic [3:0]                  re_symbol;
    logic [2:0]                  re_kmod6;
    logic [3:0]                  re_kdiv6;
    logic [16:0]                 re_sum;
    logic [16:0]                 re_difference;

    // sequence windows
    logic [47:0]                 window_current;
    logic [47:0]                 window_next;
    logic [3:0]                  window_symbol;
    logic [1:0]                  window_ready;

    // pilots
    logic                        push_valid;
    logic [31:0]                 push_estimate;
    logic [7:0]                  push_tag;
    logic                        push_drop;
    logic                        extract_idle;
    logic [2*PILOT_SLOTS-1:0]    pilot_bits;
    logic                        file_empty;

    // lanes
    logic [N_LANES-1:0]          lane_free;
    logic [N_LANES-1:0]          lane_take;
    logic [32*N_LANES-1:0]       lane_take_estimate;
    logic [8*N_LANES-1:0]        lane_take_tag;
    logic [N_LANES-1:0]          lane_waiting;
    logic [N_LANES-1:0]          lane_start;
    logic [2*N_LANES-1:0]        lane_start_bank;
    logic [N_LANES-1:0]          lane_claim;
    logic [8*N_LANES-1:0]        lane_claim_index;
    logic [N_LANES-1:0]          lane_claim_valid;
    logic [N_LANES-1:0]          lane_read_request;
    logic [2*N_LANES-1:0]        lane_read_bank;
    logic [9*N_LANES-1:0]        lane_read_address;
    logic [2*N_LANES-1:0]        lane_transport_bank;
    logic [56*N_LANES-1:0]       lane_read_data;
    logic [N_LANES-1:0]          lane_forward_request;
    logic [9*N_LANES-1:0]        lane_forward_address;
    logic [56*N_LANES-1:0]       lane_forward_data;
    logic [N_LANES-1:0]          lane_forward_hit;
    logic [N_LANES-1:0]          lane_write_request;
    logic [2*N_LANES-1:0]        lane_write_bank;
    logic [9*N_LANES-1:0]        lane_write_address;
    logic [56*N_LANES-1:0]       lane_write_data;
    logic [N_LANES-1:0]          lane_idle;

    // accumulator banks
    logic                        updates_idle;
    logic                        metric_idle;
    logic [PILOT_SLOTS-1:0]      valid_bits;
    logic [3:0]                  bank_access;
    logic [3:0]                  bank_write;
    logic [4*9-1:0]              bank_address;
    logic [4*56-1:0]             bank_write_data;
    logic [4*56-1:0]             bank_read_data;

    // winners and phasors
    logic                        winner_pick;
    logic                        winners_valid;
    logic [3*STREAMS-1:0]        winners;
    logic [24*HYPOTHESES-1:0]    phasors;

    // cancel pass
    logic                        cancel_read;
    logic [1:0]                  cancel_bank;
    logic [8:0]                  cancel_address;
    logic [55:0]                 cancel_data;
    logic                        cancel_data_valid;
    logic                        cancel_busy;
    logic                        cancel_pending;
    logic                        cancel_start;
    logic                        cancel_done;
    logic                        cancel_grid_valid;
    logic                        cancel_grid_write;
    logic                        cancel_grid_upper;
    logic [8:0]                  cancel_grid_address;
    logic [31:0]                 cancel_grid_write_data;
    logic [31:0]                 cancel_grid_read_data;

    // grid
    logic                        fill_half;
    logic                        fill_stored;
    logic                        grid_write_valid;
    logic [1:0]                  grid_write_macro;
    logic [8:0]                  grid_write_address;
    logic [31:0]                 grid_write_data;
    logic                        grid_write_busy;
    logic [3:0]                  grid_enable;
    logic [3:0]                  grid_write;
    logic [4*9-1:0]              grid_address;
    logic [4*32-1:0]             grid_write_data_all;
    logic [4*32-1:0]             grid_read_data;
    logic [3:0]                  grid_read_valid;

    // output
    logic                        send_start;
    logic                        send_finished;
    logic                        out_grid_read;
    logic                        out_grid_upper;
    logic [8:0]                  out_grid_address;
    logic [31:0]                 out_grid_read_data;

    // ring crossing
    logic [CONFIG_BITS-1:0]      cfg_shadow;
    logic                        cfg_request;
    logic                        cfg_acknowledge;
    logic                        capture_request;
    logic                        capture_acknowledge;
    logic [STATUS_BITS-1:0]      status_hold;

    // input stage
    pic_re_in u_re_in (
        .clk(clk_pic),
        .rst_n(rst_n),
        .s_axis_re_tdata(s_axis_re_tdata),
        .s_axis_re_tvalid(s_axis_re_tvalid),
        .s_axis_re_tlast(s_axis_re_tlast),
        .sf_strobe(sf_strobe),
        .strobe_in(strobe_in),
        .strobe_accept(strobe_accept),
        .subframe_closed(subframe_closed),
        .subframe_complete(subframe_complete),
        .close_short(close_short),
        .close_late(close_late),
        .re_dropped(re_dropped),
        .re_take(re_take),
        .re_symbol(re_symbol),
        .re_kmod6(re_kmod6),
        .re_kdiv6(re_kdiv6),
        .re_sum(re_sum),
        .re_difference(re_difference),
        .fill_half(fill_half),
        .fill_stored(fill_stored),
        .grid_write_valid(grid_write_valid),
        .grid_write_macro(grid_write_macro),
        .grid_write_address(grid_write_address),
        .grid_write_data(grid_write_data),
        .grid_write_busy(grid_write_busy)
    );

    // sequence generator
    pic_seq_gen u_seq_gen (
        .clk(clk_pic),
        .rst_n(rst_n),
        .strobe_accept(strobe_accept),
        .apply_pending(apply_pending),
        .subframe_closed(subframe_closed),
        .re_symbol(re_symbol),
        .cfg_cells(cfg_cells),
        .sf_number(sf_number),
        .pend_cells(pend_cells),
        .pend_sf(pend_sf),
        .pend_valid(pend_valid),
        .pend_load(pend_load),
        .window_current(window_current),
        .window_next(window_next),
        .window_symbol(window_symbol),
        .window_ready(window_ready)
    );

    // pilot extraction
    pic_pilot_extract u_pilot_extract (
        .clk(clk_pic),
        .rst_n(rst_n),
        .re_take(re_take),
        .re_symbol(re_symbol),
        .re_kmod6(re_kmod6),
        .re_kdiv6(re_kdiv6),
        .re_sum(re_sum),
        .re_difference(re_difference),
        .stream_active(stream_active),
        .cfg_cells(cfg_cells),
        .window_current(window_current),
        .window_next(window_next),
        .window_symbol(window_symbol),
        .window_ready(window_ready),
        .push_valid(push_valid),
        .push_estimate(push_estimate),
        .push_tag(push_tag),
        .extract_idle(extract_idle),
        .pilot_bits(pilot_bits)
    );

    // pilot register file
    pic_pilot_rf #(
        .N_LANES(N_LANES)
    ) u_pilot_rf (
        .clk(clk_pic),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push_valid(push_valid),
        .push_estimate(push_estimate),
        .push_tag(push_tag),
        .push_drop(push_drop),
        .lane_free(lane_free),
        .take(lane_take),
        .take_estimate(lane_take_estimate),
        .take_tag(lane_take_tag),
        .file_empty(file_empty)
    );

    // lanes
    for (genvar lane = 0; lane < N_LANES; lane++) begin : u_lane
        pic_lane u_unit (
            .clk(clk_pic),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .free(lane_free[lane]),
            .take(lane_take[lane]),
            .take_estimate(lane_take_estimate[32*lane+:32]),
            .take_tag(lane_take_tag[8*lane+:8]),
            .waiting(lane_waiting[lane]),
            .start(lane_start[lane]),
            .start_bank(lane_start_bank[2*lane+:2]),
            .claim(lane_claim[lane]),
            .claim_index(lane_claim_index[8*lane+:8]),
            .claim_valid(lane_claim_valid[lane]),
            .phasors(phasors),
            .read_request(lane_read_request[lane]),
            .read_bank(lane_read_bank[2*lane+:2]),
            .read_address(lane_read_address[9*lane+:9]),
            .transport_bank(lane_transport_bank[2*lane+:2]),
            .read_data(lane_read_data[56*lane+:56]),
            .forward_request(lane_forward_request[lane]),
            .forward_address(lane_forward_address[9*lane+:9]),
            .forward_data(lane_forward_data[56*lane+:56]),
            .forward_hit(lane_forward_hit[lane]),
            .write_request(lane_write_request[lane]),
            .write_bank(lane_write_bank[2*lane+:2]),
            .write_address(lane_write_address[9*lane+:9]),
            .write_data(lane_write_data[56*lane+:56]),
            .idle(lane_idle[lane])
        );
    end

    // bank scheduler and accumulator banks
    pic_bank_sched #(
        .N_LANES(N_LANES)
    ) u_bank_sched (
        .clk(clk_pic),
        .rst_n(rst_n),
        .take(lane_take),
        .lane_waiting(lane_waiting),
        .lane_start(lane_start),
        .lane_start_bank(lane_start_bank),
        .lane_claim(lane_claim),
        .lane_claim_index(lane_claim_index),
        .lane_claim_valid(lane_claim_valid),
        .lane_read_request(lane_read_request),
        .lane_read_bank(lane_read_bank),
        .lane_read_address(lane_read_address),
        .lane_transport_bank(lane_transport_bank),
        .lane_read_data(lane_read_data),
        .lane_forward_request(lane_forward_request),
        .lane_forward_address(lane_forward_address),
        .lane_forward_data(lane_forward_data),
        .lane_forward_hit(lane_forward_hit),
        .lane_write_request(lane_write_request),
        .lane_write_bank(lane_write_bank),
        .lane_write_address(lane_write_address),
        .lane_write_data(lane_write_data),
        .lane_idle(lane_idle),
        .file_empty(file_empty),
        .metric_idle(metric_idle),
        .updates_idle(updates_idle),
        .window_restart(window_restart),
        .valid_bits(valid_bits),
        .cancel_read(cancel_read),
        .cancel_bank(cancel_bank),
        .cancel_address(cancel_address),
        .cancel_data(cancel_data),
        .cancel_data_valid(cancel_data_valid),
        .bank_access(bank_access),
        .bank_write(bank_write),
        .bank_address(bank_address),
        .bank_write_data(bank_write_data),
        .bank_read_data(bank_read_data)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : u_acc_bank
        pic_sram_acc u_wrapper (
            .clk(clk_pic),
            .rst_n(rst_n),
            .access(bank_access[bank]),
            .write(bank_write[bank]),
            .address(bank_address[9*bank+:9]),
            .write_data(bank_write_data[56*bank+:56]),
            .read_data(bank_read_data[56*bank+:56])
        );
    end

    // phasor generator
    pic_phasor_gen u_phasor_gen (
        .clk(clk_pic),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .strobe_accept(strobe_accept),
        .phase_restart(phase_restart),
        .cfg_spacing(cfg_spacing),
        .phasors(phasors)
    );

    // metric and winner
    pic_metric #(
        .N_LANES(N_LANES)
    ) u_metric (
        .clk(clk_pic),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .strobe_accept(strobe_accept),
        .update_valid(lane_write_request),
        .update_bank(lane_write_bank),
        .update_address(lane_write_address),
        .update_sum(lane_write_data),
        .metric_idle(metric_idle),
        .winner_pick(winner_pick),
        .winners_valid(winners_valid),
        .winners(winners)
    );

    // canceller
    pic_cancel u_cancel (
        .clk(clk_pic),
        .rst_n(rst_n),
        .strobe_accept(strobe_accept),
        .subframe_closed(subframe_closed),
        .subframe_complete(subframe_complete),
        .close_short(close_short),
        .extract_idle(extract_idle),
        .updates_idle(updates_idle),
        .grid_write_busy(grid_write_busy),
        .cancel_busy(cancel_busy),
        .winner_pick(winner_pick),
        .winners_valid(winners_valid),
        .winners(winners),
        .stream_active(stream_active),
        .cfg_cells(cfg_cells),
        .count(count),
        .phasors(phasors),
        .valid_bits(valid_bits),
        .pilot_bits(pilot_bits),
        .cancel_read(cancel_read),
        .cancel_bank(cancel_bank),
        .cancel_address(cancel_address),
        .cancel_data(cancel_data),
        .cancel_data_valid(cancel_data_valid),
        .cancel_pending(cancel_pending),
        .cancel_start(cancel_start),
        .cancel_done(cancel_done),
        .cancel_grid_valid(cancel_grid_valid),
        .cancel_grid_write(cancel_grid_write),
        .cancel_grid_upper(cancel_grid_upper),
        .cancel_grid_address(cancel_grid_address),
        .cancel_grid_write_data(cancel_grid_write_data),
        .cancel_grid_read_data(cancel_grid_read_data)
    );

    // grid ownership and grid halves
    pic_grid_ctrl u_grid_ctrl (
        .clk(clk_pic),
        .rst_n(rst_n),
        .strobe_accept(strobe_accept),
        .subframe_complete(subframe_complete),
        .close_short(close_short),
        .subframe_unstored(subframe_unstored),
        .fill_half(fill_half),
        .fill_stored(fill_stored),
        .grid_write_valid(grid_write_valid),
        .grid_write_macro(grid_write_macro),
        .grid_write_address(grid_write_address),
        .grid_write_data(grid_write_data),
        .cancel_pending(cancel_pending),
        .cancel_start(cancel_start),
        .cancel_done(cancel_done),
        .cancel_grid_valid(cancel_grid_valid),
        .cancel_grid_write(cancel_grid_write),
        .cancel_grid_upper(cancel_grid_upper),
        .cancel_grid_address(cancel_grid_address),
        .cancel_grid_write_data(cancel_grid_write_data),
        .cancel_grid_read_data(cancel_grid_read_data),
        .send_start(send_start),
        .send_finished(send_finished),
        .out_grid_read(out_grid_read),
        .out_grid_upper(out_grid_upper),
        .out_grid_address(out_grid_address),
        .out_grid_read_data(out_grid_read_data),
        .macro_enable(grid_enable),
        .macro_write(grid_write),
        .macro_address(grid_address),
        .macro_write_data(grid_write_data_all),
        .macro_read_data(grid_read_data),
        .macro_read_valid(grid_read_valid)
    );

    for (genvar half = 0; half < 4; half++) begin : u_grid
        pic_sram_grid u_wrapper (
            .clk(clk_pic),
            .rst_n(rst_n),
            .enable(grid_enable[half]),
            .write(grid_write[half]),
            .address(grid_address[9*half+:9]),
            .write_data(grid_write_data_all[32*half+:32]),
            .read_data(grid_read_data[32*half+:32]),
            .read_valid(grid_read_valid[half])
        );
    end

    // output streamer
    pic_re_out u_re_out (
        .clk(clk_pic),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .send_start(send_start),
        .send_finished(send_finished),
        .out_grid_read(out_grid_read),
        .out_grid_upper(out_grid_upper),
        .out_grid_address(out_grid_address),
        .out_grid_read_data(out_grid_read_data),
        .m_axis_re_tdata(m_axis_re_tdata),
        .m_axis_re_tvalid(m_axis_re_tvalid),
        .m_axis_re_tlast(m_axis_re_tlast),
        .m_axis_re_tready(m_axis_re_tready)
    );

    // register ring
    pic_ring u_ring (
        .clk(clk_ring),
        .rst_n(ring_rst_n),
        .scan_en(scan_en),
        .pic_reset_n(rst_pic_n),
        .ring_in(ring_in),
        .ring_shift(ring_shift),
        .ring_update(ring_update),
        .ring_capture(ring_capture),
        .ring_out(ring_out),
        .cfg_shadow(cfg_shadow),
        .cfg_request(cfg_request),
        .cfg_acknowledge(cfg_acknowledge),
        .capture_request(capture_request),
        .capture_acknowledge(capture_acknowledge),
        .status_hold(status_hold)
    );

    // control
    pic_ctrl u_ctrl (
        .clk(clk_pic),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .strobe_in(strobe_in),
        .strobe_accept(strobe_accept),
        .apply_pending(apply_pending),
        .stream_active(stream_active),
        .window_restart(window_restart),
        .phase_restart(phase_restart),
        .count(count),
        .cfg_cells(cfg_cells),
        .cfg_spacing(cfg_spacing),
        .sf_number(sf_number),
        .pend_cells(pend_cells),
        .pend_sf(pend_sf),
        .pend_valid(pend_valid),
        .pend_load(pend_load),
        .close_short(close_short),
        .close_late(close_late),
        .re_dropped(re_dropped),
        .push_drop(push_drop),
        .subframe_unstored(subframe_unstored),
        .winners(winners),
        .cancel_busy(cancel_busy),
        .cfg_shadow(cfg_shadow),
        .cfg_request(cfg_request),
        .cfg_acknowledge(cfg_acknowledge),
        .capture_request(capture_request),
        .capture_acknowledge(capture_acknowledge),
        .status_hold(status_hold)
    );

endmodule
