// Register ring on clk_ring.
// The 272-bit chain shifts toward bit 0, which drives ring_out. An update
// copies the configuration field into the shadow and raises a four-phase
// request to clk_pic, and the shadow stays untouched until the acknowledge
// has returned low. A capture requests a status snapshot from clk_pic and
// loads the status field from its holding register once the synchronized
// acknowledge is seen.
module pic_ring
    import pic_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    pic_reset_n,

    input  logic                    ring_in,
    input  logic                    ring_shift,
    input  logic                    ring_update,
    input  logic                    ring_capture,
    output logic                    ring_out,

    output logic [CONFIG_BITS-1:0]  cfg_shadow,
    output logic                    cfg_request,
    input  logic                    cfg_acknowledge,

    output logic                    capture_request,
    input  logic                    capture_acknowledge,
    input  logic [STATUS_BITS-1:0]  status_hold
);

    logic [CHAIN_BITS-1:0] chain;
    logic                  cfg_acknowledge_sync;
    logic                  capture_acknowledge_sync;
    logic                  cfg_busy;
    logic                  capture_busy;
    logic                  shadow_load;
    logic                  status_load;
    logic                  shadow_clk;
    logic                  pic_running;

    // clk_pic reset as seen on clk_ring
    // This synchronizer has no reset of its own, so that it follows
    // rst_pic_n through a ring reset too.
    pic_sync u_pic_running_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(pic_reset_n),
        .q(pic_running)
    );

    // acknowledge synchronizers
    pic_sync u_cfg_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(cfg_acknowledge),
        .q(cfg_acknowledge_sync)
    );

    pic_sync u_capture_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(capture_acknowledge),
        .q(capture_acknowledge_sync)
    );

    // A transfer lasts until the acknowledge has dropped again.
    assign cfg_busy = cfg_request | cfg_acknowledge_sync;
    assign capture_busy = capture_request | capture_acknowledge_sync;

    // Gating the enable with rst_n keeps an update during a ring reset out
    // of the shadow, since the shadow itself has no reset. An update while
    // clk_pic is in reset is refused and a request in flight is dropped,
    // because clk_pic can't acknowledge it and the ring would stay busy.
    // A capture then loads the holding register on the next edge. It is at
    // its reset value unless clk_pic, already out of reset, has answered.
    assign shadow_load = ring_update & ~cfg_busy & rst_n & pic_running;
    assign status_load = capture_request & (capture_acknowledge_sync | ~pic_running);

    // configuration handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_request <= 1'b0;
        end else if (shadow_load) begin
            cfg_request <= 1'b1;
        end else if (cfg_acknowledge_sync || !pic_running) begin
            cfg_request <= 1'b0;
        end
    end

    // shadow
    pic_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(shadow_load),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        cfg_shadow <= chain[CONFIG_BITS-1:0];
    end

    // capture handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_request <= 1'b0;
        end else if (ring_capture && !capture_busy) begin
            capture_request <= 1'b1;
        end else if (capture_acknowledge_sync || !pic_running) begin
            capture_request <= 1'b0;
        end
    end

    // chain
    // A status load takes the place of a shift in its cycle, for the whole
    // chain, so the configuration field never moves without the status.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain <= '0;
        end else if (status_load) begin
            chain[CHAIN_BITS-1:CONFIG_BITS] <= status_hold;
        end else if (ring_shift) begin
            chain <= {ring_in, chain[CHAIN_BITS-1:1]};
        end
    end

    assign ring_out = chain[0];

endmodule
