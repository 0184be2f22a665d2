// Self-checking top-level testbench of pic, run from the vectors in tests/cases/NAME
`timescale 1ns / 1ps

module pic_tb;

    // event kinds
    localparam logic [3:0] KIND_END = 4'd0;
    localparam logic [3:0] KIND_RE = 4'd1;
    localparam logic [3:0] KIND_STROBE = 4'd2;
    localparam logic [3:0] KIND_RING_WRITE = 4'd3;
    localparam logic [3:0] KIND_RING_STATUS = 4'd4;
    localparam logic [3:0] KIND_TREADY = 4'd5;
    localparam logic [3:0] KIND_PIC_RESET = 4'd6;
    localparam logic [3:0] KIND_RING_RESET = 4'd7;
    localparam logic [3:0] KIND_BOTH_RESET = 4'd8;
    localparam logic [3:0] KIND_RING_STATUS_EITHER = 4'd9;
    localparam logic [3:0] KIND_RING_RESET_UPDATE = 4'd10;

    // expected output entries
    localparam logic [3:0] RESET_MARKER = 4'd2;

    localparam int MAX_EVENTS = 1 << 21;
    localparam int MAX_BEATS = 1 << 20;
    localparam int MAX_CONFIGS = 1 << 12;
    localparam int MAX_STATUS_LINES = 1 << 13;

    localparam int CHAIN_BITS = 272;
    localparam int CONFIG_BITS = 96;
    localparam int STATUS_BITS = CHAIN_BITS - CONFIG_BITS;

    localparam int RESET_RING_CYCLES = 20;
    localparam int CYCLE_ZERO_EDGE = 8;
    localparam int RING_IDLE_CYCLES = 8;

    // status fields, bit offsets within the status field
    localparam int FIELDS = 20;
    localparam int FIELD_LSB[FIELDS] = '{0, 8, 9, 13, 14, 16, 32, 48, 64, 80, 96,
                                         112, 115, 118, 121, 124, 128, 140, 152, 164};
    localparam int FIELD_WIDTH[FIELDS] = '{8, 1, 4, 1, 2, 16, 16, 16, 16, 16, 16,
                                           3, 3, 3, 3, 4, 12, 12, 12, 12};
    localparam int PILOTS_DROPPED_LSB = 16;

    function automatic string field_name(int field);
        case (field)
            0: return "tag";
            1: return "sf_valid";
            2: return "sf";
            3: return "frame_parity";
            4: return "reserved [111:110]";
            5: return "pilots_dropped";
            6: return "strobes_ignored";
            7: return "res_dropped";
            8: return "subframes_short";
            9: return "subframes_late";
            10: return "subframes_unstored";
            11: return "winner of stream 0";
            12: return "winner of stream 1";
            13: return "winner of stream 2";
            14: return "winner of stream 3";
            15: return "reserved [223:220]";
            16: return "count of stream 0";
            17: return "count of stream 1";
            18: return "count of stream 2";
            default: return "count of stream 3";
        endcase
    endfunction

    // ports
    logic clk_pic = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_pic_n;
    logic rst_ring_n;

    logic [31:0] s_axis_re_tdata = '0;
    logic s_axis_re_tvalid = 1'b0;
    logic s_axis_re_tlast = 1'b0;
    logic sf_strobe = 1'b0;

    logic [31:0] m_axis_re_tdata;
    logic m_axis_re_tvalid;
    logic m_axis_re_tlast;
    logic m_axis_re_tready = 1'b1;

    logic ring_in = 1'b0;
    logic ring_shift = 1'b0;
    logic ring_update = 1'b0;
    logic ring_capture = 1'b0;
    logic ring_out;

    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    pic dut (
        .clk_pic(clk_pic),
        .rst_pic_n(rst_pic_n),
        .clk_ring(clk_ring),
        .rst_ring_n(rst_ring_n),
        .s_axis_re_tdata(s_axis_re_tdata),
        .s_axis_re_tvalid(s_axis_re_tvalid),
        .s_axis_re_tlast(s_axis_re_tlast),
        .sf_strobe(sf_strobe),
        .m_axis_re_tdata(m_axis_re_tdata),
        .m_axis_re_tvalid(m_axis_re_tvalid),
        .m_axis_re_tlast(m_axis_re_tlast),
        .m_axis_re_tready(m_axis_re_tready),
        .ring_in(ring_in),
        .ring_shift(ring_shift),
        .ring_update(ring_update),
        .ring_capture(ring_capture),
        .ring_out(ring_out),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // vectors
    logic [63:0] events [MAX_EVENTS];
    logic [35:0] expected [MAX_BEATS];
    logic [CONFIG_BITS-1:0] configs [MAX_CONFIGS];
    logic [STATUS_BITS-1:0] status_lines [MAX_STATUS_LINES];
    int event_count = 0;
    int beat_count = 0;
    int config_count = 0;
    int status_line_count = 0;
    int ring_reset_after_write [int];
    string test_name = "";
    string case_folder = "";

    // run state
    function automatic realtime requested_period();
        realtime period = 8.138;
        realtime requested;
        if ($value$plusargs("period_ns=%f", requested) && requested > 0.0) begin
            period = requested;
        end
        return period;
    endfunction

    realtime period_ns = requested_period();
    int cycle = -CYCLE_ZERO_EDGE;
    int next_event = 0;
    bit finished = 1'b0;
    bit reset_acted = 1'b0;
    bit ended = 1'b0;
    int end_cycle = 0;
    int end_wait = 0;

    int pic_reset_holds = 0;
    int ring_reset_holds = 0;
    int resets_scheduled = 0;
    int resets_seen = 0;
    assign rst_pic_n = (pic_reset_holds == 0);
    assign rst_ring_n = (ring_reset_holds == 0);

    int ring_queue [$];
    bit ring_busy = 1'b0;
    int ring_edges_out_of_reset = 0;
    int status_reads = 0;

    logic [3:0] tready_mode = 4'd0;
    logic [35:0] tready_argument = '0;
    int tready_start = 0;
    logic [31:0] tready_state = 32'h1;

    int expect_index = 0;
    int beats_received = 0;
    bit stalled = 1'b0;
    logic [31:0] stalled_tdata = '0;
    logic stalled_tlast = 1'b0;

    // verdict
    task automatic fail(string reason);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL %s", reason);
            $finish;
        end
    endtask

    task automatic pass();
        if (!finished) begin
            finished = 1'b1;
            $display("FIGURE cycles %0d", cycle);
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // clocks
    initial begin
        forever begin
            #(period_ns / 2.0);
            clk_pic = ~clk_pic;
        end
    end

    initial begin
        forever begin
            #25.0;
            clk_ring = ~clk_ring;
        end
    end

    // Judge outputs only once the reset has reached every flop, because a
    // gate-level run starts from a random state.
    initial begin
        @(negedge rst_pic_n);
        repeat (4) @(posedge clk_pic);
        reset_acted = 1'b1;
    end

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            ring_edges_out_of_reset <= 0;
        end else if (ring_edges_out_of_reset < 3) begin
            ring_edges_out_of_reset <= ring_edges_out_of_reset + 1;
        end
    end

    // vector files
    function automatic int count_lines(string path);
        int file;
        int lines = 0;
        string line;
        file = $fopen(path, "r");
        if (file == 0) begin
            return -1;
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() > 0 && (line[0] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
                lines++;
            end
        end
        $fclose(file);
        return lines;
    endfunction

    task automatic load_vectors();
        string path;
        int write_event = -1;
        int ends = 0;

        path = {case_folder, "/", test_name, "/events.hex"};
        event_count = count_lines(path);
        if (event_count <= 0 || event_count > MAX_EVENTS) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        $readmemh(path, events, 0, event_count - 1);

        path = {case_folder, "/", test_name, "/out.hex"};
        beat_count = count_lines(path);
        if (beat_count < 0 || beat_count > MAX_BEATS) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        if (beat_count > 0) begin
            $readmemh(path, expected, 0, beat_count - 1);
        end

        path = {case_folder, "/", test_name, "/config.hex"};
        config_count = count_lines(path);
        if (config_count > MAX_CONFIGS) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        if (config_count > 0) begin
            $readmemh(path, configs, 0, config_count - 1);
        end

        path = {case_folder, "/", test_name, "/status.hex"};
        status_line_count = count_lines(path);
        if (status_line_count > MAX_STATUS_LINES || status_line_count % 2 != 0) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        if (status_line_count > 0) begin
            $readmemh(path, status_lines, 0, status_line_count - 1);
        end

        // event checks and ring resets tied to their write
        for (int index = 0; index < event_count; index++) begin
            logic [3:0] kind;
            logic [35:0] argument;
            kind = events[index][39:36];
            argument = events[index][35:0];
            if (index > 0 && events[index][63:40] < events[index - 1][63:40]) begin
                fail($sformatf("events.hex entry %0d goes back in time", index + 1));
                return;
            end
            case (kind)
                KIND_END: ends++;
                KIND_RE, KIND_STROBE, KIND_TREADY, KIND_PIC_RESET, KIND_BOTH_RESET, KIND_RING_RESET_UPDATE: ;
                KIND_RING_WRITE: begin
                    if (argument >= config_count) begin
                        fail($sformatf("events.hex entry %0d names configuration %0d of %0d", index + 1, argument, config_count));
                        return;
                    end
                    write_event = index;
                end
                KIND_RING_STATUS: begin
                    if (2 * argument + 1 >= status_line_count) begin
                        fail($sformatf("events.hex entry %0d names status %0d of %0d", index + 1, argument, status_line_count / 2));
                        return;
                    end
                end
                KIND_RING_STATUS_EITHER: begin
                    if (2 * argument[15:0] + 1 >= status_line_count || 2 * argument[31:16] + 1 >= status_line_count) begin
                        fail($sformatf("events.hex entry %0d names a status beyond %0d", index + 1, status_line_count / 2));
                        return;
                    end
                end
                KIND_RING_RESET: begin
                    if (!argument[35]) begin
                        if (write_event < 0 || ring_reset_after_write.exists(write_event)) begin
                            fail($sformatf("events.hex entry %0d: ring reset with no ring write of its own before it", index + 1));
                            return;
                        end
                        ring_reset_after_write[write_event] = index;
                    end
                end
                default: begin
                    fail($sformatf("events.hex entry %0d has unknown kind %0d", index + 1, kind));
                    return;
                end
            endcase
        end
        if (ends != 1 || events[event_count - 1][39:36] != KIND_END) begin
            fail("events.hex must end with exactly one END event");
            return;
        end
        for (int index = 0; index < beat_count; index++) begin
            if (expected[index][35:32] > RESET_MARKER) begin
                fail($sformatf("out.hex entry %0d has unknown kind %0d", index + 1, expected[index][35:32]));
                return;
            end
        end
    endtask

    // resets
    task automatic hold_pic_reset(int cycles);
        pic_reset_holds++;
        repeat (cycles) @(posedge clk_pic);
        @(negedge clk_pic);
        pic_reset_holds--;
    endtask

    task automatic hold_ring_reset(int ring_cycles);
        ring_reset_holds++;
        repeat (ring_cycles) @(posedge clk_ring);
        @(negedge clk_ring);
        ring_reset_holds--;
    endtask

    // Release both between the edges of either clock: a falling clk_pic
    // edge within 8.2 ns of a falling clk_ring edge is far from both.
    task automatic hold_both_resets(int ring_cycles);
        pic_reset_holds++;
        ring_reset_holds++;
        repeat (ring_cycles) @(posedge clk_ring);
        @(negedge clk_ring);
        @(negedge clk_pic);
        pic_reset_holds--;
        ring_reset_holds--;
    endtask

    task automatic ring_reset_after_update(int delay, int ring_cycles);
        resets_scheduled++;
        if (delay > 0) begin
            repeat (delay) @(posedge clk_ring);
            #1ps;
        end
        hold_ring_reset(ring_cycles);
        resets_scheduled--;
    endtask

    // Expected beats restart after the reset marker that pairs with this reset
    task automatic reset_marker();
        int marker = expect_index;
        resets_seen++;
        while (marker < beat_count && expected[marker][35:32] != RESET_MARKER) begin
            marker++;
        end
        if (marker >= beat_count) begin
            fail($sformatf("reset %0d at cycle %0d has no reset marker left in out.hex", resets_seen, cycle + 1));
            return;
        end
        expect_index = marker + 1;
    endtask

    // ready pattern
    function automatic logic [31:0] xorshift(logic [31:0] state);
        logic [31:0] value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    task automatic drive_tready(int target);
        logic ready = 1'b1;
        case (tready_mode)
            4'd1: begin
                tready_state = xorshift(tready_state);
                ready = ({24'b0, tready_state[7:0]} >= {24'b0, tready_argument[7:0]});
            end
            4'd2: begin
                if (tready_argument[15:0] != 0) begin
                    ready = ((target - tready_start) % int'(tready_argument[15:0]) != 0);
                end
            end
            4'd3: ready = 1'b0;
            default: ready = 1'b1;
        endcase
        m_axis_re_tready = ready;
    endtask

    // inputs of one cycle, set just after the edge before it
    task automatic drive_cycle(int target);
        s_axis_re_tvalid = 1'b0;
        s_axis_re_tdata = '0;
        s_axis_re_tlast = 1'b0;
        sf_strobe = 1'b0;

        while (!ended && next_event < event_count && int'(events[next_event][63:40]) == target) begin
            logic [3:0] kind;
            logic [35:0] argument;
            kind = events[next_event][39:36];
            argument = events[next_event][35:0];
            case (kind)
                KIND_END: begin
                    ended = 1'b1;
                    end_cycle = target;
                    end_wait = int'(argument[31:0]);
                end
                KIND_RE: begin
                    s_axis_re_tvalid = 1'b1;
                    s_axis_re_tdata = argument[31:0];
                    s_axis_re_tlast = argument[32];
                end
                KIND_STROBE: sf_strobe = 1'b1;
                KIND_RING_WRITE, KIND_RING_STATUS, KIND_RING_STATUS_EITHER, KIND_RING_RESET_UPDATE: begin
                    ring_queue.push_back(next_event);
                end
                KIND_TREADY: begin
                    tready_mode = argument[35:32];
                    tready_argument = argument;
                    tready_start = target;
                    tready_state = {argument[31:8], 8'h5a};
                end
                KIND_PIC_RESET: begin
                    reset_marker();
                    fork
                        hold_pic_reset(int'(argument[31:0]));
                    join_none
                end
                KIND_BOTH_RESET: begin
                    reset_marker();
                    fork
                        hold_both_resets(int'(argument[31:0]));
                    join_none
                end
                KIND_RING_RESET: begin
                    if (argument[35]) begin
                        fork
                            hold_ring_reset(int'(argument[15:0]));
                        join_none
                    end
                end
                default: ;
            endcase
            next_event++;
        end

        drive_tready(target);
    endtask

    // ring operations
    task automatic ring_write(int index);
        logic [CHAIN_BITS-1:0] word = {{STATUS_BITS{1'b0}}, configs[events[index][31:0]]};

        for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++) begin
            ring_shift = 1'b1;
            ring_in = word[bit_index];
            @(posedge clk_ring);
            #1ps;
        end
        ring_shift = 1'b0;
        ring_in = 1'b0;

        ring_update = 1'b1;
        @(posedge clk_ring);
        #1ps;
        ring_update = 1'b0;

        if (ring_reset_after_write.exists(index)) begin
            logic [35:0] argument = events[ring_reset_after_write[index]][35:0];
            fork
                ring_reset_after_update(int'(argument[31:16]), int'(argument[15:0]));
            join_none
        end

        repeat (RING_IDLE_CYCLES) @(posedge clk_ring);
    endtask

    // Kind 10 holds rst_ring_n low for arg[15:0] clk_ring cycles and raises
    // ring_update for the first clk_ring edge after the release. The ring
    // reset synchronizer still holds the chain and the handshake in reset at
    // that edge, so the update must be lost. Had it been taken, the cleared
    // chain would reach clk_pic as a configuration with every stream off and
    // tag 0, which the following status reads and output beats would show.
    task automatic ring_reset_update(int index);
        ring_reset_holds++;
        repeat (int'(events[index][15:0])) @(posedge clk_ring);
        @(negedge clk_ring);
        ring_update = 1'b1;
        ring_reset_holds--;
        @(posedge clk_ring);
        #1ps;
        ring_update = 1'b0;
    endtask

    function automatic string status_difference(logic [STATUS_BITS-1:0] read, logic [STATUS_BITS-1:0] want,
                                                logic [STATUS_BITS-1:0] mask);
        string text = "";
        for (int field = 0; field < FIELDS; field++) begin
            logic [STATUS_BITS-1:0] width_mask = ({{(STATUS_BITS-1){1'b0}}, 1'b1} << FIELD_WIDTH[field]) - 1;
            logic [STATUS_BITS-1:0] field_mask = (mask >> FIELD_LSB[field]) & width_mask;
            logic [STATUS_BITS-1:0] read_value = (read >> FIELD_LSB[field]) & field_mask;
            logic [STATUS_BITS-1:0] want_value = (want >> FIELD_LSB[field]) & field_mask;
            if (read_value != want_value) begin
                text = {text, (text == "") ? "" : ", ",
                        $sformatf("%s is %0d, expected %0d", field_name(field), read_value, want_value)};
            end
        end
        return text;
    endfunction

    task automatic ring_status(int index);
        logic [3:0] kind = events[index][39:36];
        logic [35:0] argument = events[index][35:0];
        logic [CHAIN_BITS-1:0] chain = '0;
        logic [STATUS_BITS-1:0] read;
        int first = (kind == KIND_RING_STATUS) ? int'(argument[31:0]) : int'(argument[15:0]);
        int second = (kind == KIND_RING_STATUS) ? first : int'(argument[31:16]);
        string first_text;
        string second_text;
        int matched;

        ring_capture = 1'b1;
        @(posedge clk_ring);
        #1ps;
        ring_capture = 1'b0;
        repeat (RING_IDLE_CYCLES) @(posedge clk_ring);
        #1ps;

        // ring_out is sampled after each edge, ahead of the shift it feeds
        for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++) begin
            chain[bit_index] = ring_out;
            ring_shift = 1'b1;
            @(posedge clk_ring);
            #1ps;
        end
        ring_shift = 1'b0;

        status_reads++;
        read = chain[CHAIN_BITS-1:CONFIG_BITS];
        first_text = status_difference(read, status_lines[2 * first], status_lines[2 * first + 1]);
        second_text = status_difference(read, status_lines[2 * second], status_lines[2 * second + 1]);
        matched = (first_text == "") ? first : second;
        if (first_text != "" && second_text != "") begin
            if (first == second) begin
                fail($sformatf("status read %0d (events.hex entry %0d, status %0d): %s",
                               status_reads, index + 1, first, first_text));
            end else begin
                fail($sformatf("status read %0d (events.hex entry %0d) matches neither status %0d (%s) nor %0d (%s)",
                               status_reads, index + 1, first, first_text, second, second_text));
            end
            return;
        end

        if (first != second && !finished) begin
            $display("status read %0d (events.hex entry %0d) matches status %0d", status_reads, index + 1, matched);
        end
        if (&status_lines[2 * matched + 1][PILOTS_DROPPED_LSB +: 16] && !finished) begin
            $display("FIGURE pilots_dropped %0d", read[PILOTS_DROPPED_LSB +: 16]);
        end
    endtask

    // Each operation starts after a clk_ring edge and is sampled from the
    // next one. It waits for a ring reset tied to the write before it, and
    // its first control lands on the third edge after any ring reset.
    initial begin
        int index;
        forever begin
            @(posedge clk_ring);
            #1ps;
            if (ring_queue.size() != 0 && resets_scheduled == 0 && rst_ring_n && ring_edges_out_of_reset >= 2) begin
                ring_busy = 1'b1;
                index = ring_queue.pop_front();
                if (events[index][39:36] == KIND_RING_WRITE) begin
                    ring_write(index);
                end else if (events[index][39:36] == KIND_RING_RESET_UPDATE) begin
                    ring_reset_update(index);
                end else begin
                    ring_status(index);
                end
                ring_busy = 1'b0;
            end
        end
    end

    // output checks
    task automatic take_beat();
        logic [35:0] entry;
        if (expect_index >= beat_count) begin
            fail($sformatf("beat %0d at cycle %0d (tdata %08h) is beyond the end of out.hex",
                           beats_received + 1, cycle + 1, m_axis_re_tdata));
            return;
        end
        entry = expected[expect_index];
        if (entry[35:32] == RESET_MARKER) begin
            fail($sformatf("beat %0d at cycle %0d (tdata %08h) comes where out.hex entry %0d expects a reset",
                           beats_received + 1, cycle + 1, m_axis_re_tdata, expect_index + 1));
            return;
        end
        if (m_axis_re_tdata != entry[31:0] || m_axis_re_tlast != entry[32]) begin
            fail($sformatf("beat %0d at cycle %0d is tdata %08h tlast %0d, out.hex entry %0d expects tdata %08h tlast %0d",
                           beats_received + 1, cycle + 1, m_axis_re_tdata, m_axis_re_tlast,
                           expect_index + 1, entry[31:0], entry[32]));
            return;
        end
        expect_index++;
        beats_received++;
    endtask

    // Outputs are judged at the falling edge, where they hold what the next
    // rising edge will see.
    always @(negedge clk_pic) begin
        if (reset_acted && !finished) begin
            if ($isunknown(m_axis_re_tvalid)) begin
                fail($sformatf("m_axis_re_tvalid is unknown before cycle %0d", cycle + 1));
            end else if (!rst_pic_n) begin
                if (m_axis_re_tvalid) begin
                    fail($sformatf("m_axis_re_tvalid is high in reset before cycle %0d", cycle + 1));
                end
                stalled = 1'b0;
            end else begin
                if (stalled && (!m_axis_re_tvalid || m_axis_re_tdata != stalled_tdata || m_axis_re_tlast != stalled_tlast)) begin
                    fail($sformatf("m_axis_re changed while stalled before cycle %0d (tvalid %0d, tdata %08h, tlast %0d, held tdata %08h, tlast %0d)",
                                   cycle + 1, m_axis_re_tvalid, m_axis_re_tdata, m_axis_re_tlast, stalled_tdata, stalled_tlast));
                end
                if (m_axis_re_tvalid && m_axis_re_tready) begin
                    take_beat();
                end
                stalled = m_axis_re_tvalid && !m_axis_re_tready;
                stalled_tdata = m_axis_re_tdata;
                stalled_tlast = m_axis_re_tlast;
            end
        end
    end

    // run
    task automatic check_end();
        string missing = "";
        if (expect_index >= beat_count && ring_queue.size() == 0 && !ring_busy && resets_scheduled == 0
            && pic_reset_holds == 0 && ring_reset_holds == 0) begin
            pass();
        end else if (cycle >= end_cycle + end_wait) begin
            if (expect_index < beat_count) begin
                if (expected[expect_index][35:32] == RESET_MARKER) begin
                    missing = $sformatf("out.hex entry %0d expects a reset that never came", expect_index + 1);
                end else begin
                    missing = $sformatf("%0d beats received, out.hex entry %0d not reached", beats_received, expect_index + 1);
                end
            end else begin
                missing = "ring operations or resets still pending";
            end
            fail($sformatf("END at cycle %0d plus %0d: %s", end_cycle, end_wait, missing));
        end
    endtask

    initial begin
        realtime limit_ns;
        int last_cycle;
        int last_wait;

        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases";
        end
        if (!finished) begin
            load_vectors();
        end
        if (finished) begin
            // the verdict is already out
            forever @(posedge clk_pic);
        end
        $display("pic_tb: %s, %0d events, %0d expected beats, clk_pic period %0.3f ns",
                 test_name, event_count, beat_count, period_ns);

        // watchdog
        last_cycle = events[event_count - 1][63:40];
        last_wait = events[event_count - 1][31:0];
        limit_ns = 50.0 * (RESET_RING_CYCLES + 2) + period_ns * (CYCLE_ZERO_EDGE + last_cycle + last_wait + 5000);
        fork
            begin
                #(limit_ns);
                fail($sformatf("watchdog at %0.0f ns", limit_ns));
            end
        join_none

        // Both resets start high and fall ahead of the first clock edge, so
        // that every asynchronously reset flop sees a reset edge even when a
        // gate-level run starts from a random state.
        #(period_ns / 4.0);
        pic_reset_holds = 1;
        ring_reset_holds = 1;

        repeat (RESET_RING_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        @(negedge clk_pic);
        pic_reset_holds = 0;
        ring_reset_holds = 0;

        repeat (CYCLE_ZERO_EDGE - 1) @(posedge clk_pic);
        cycle = -1;
        forever begin
            #1ps;
            drive_cycle(cycle + 1);
            @(posedge clk_pic);
            cycle++;
            if (ended) begin
                check_end();
            end
        end
    end

endmodule
