// Pilot register file, a 32-entry queue of estimates in flops
//
// The extraction stage writes at the tail and the lanes take from the head,
// each free lane in lane order taking the next oldest entry. Every lane has
// its own 32-to-1 multiplexer from the head pointer straight into its operand
// register, so an entry reaches the lane in the cycle it is taken. An offer
// that finds 32 entries with none taken in that cycle is dropped and flagged
// on push_drop, and a write never lands on a queued entry.
module pic_pilot_rf
    import pic_pkg::*;
#(
    parameter int N_LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   push_valid,
    input  logic [31:0]            push_estimate,
    input  logic [7:0]             push_tag,
    output logic                   push_drop,

    input  logic [N_LANES-1:0]     lane_free,
    output logic [N_LANES-1:0]     take,
    output logic [32*N_LANES-1:0]  take_estimate,
    output logic [8*N_LANES-1:0]   take_tag,

    output logic                   file_empty
);

    localparam logic [5:0] FULL = 6'(FILE_DEPTH);

    logic [FILE_DEPTH-1:0] head;
    logic [4:0] tail;
    logic [5:0] occupancy;
    logic [5:0] occupancy_next;
    logic [N_LANES-1:0] held;
    logic       write;

    logic [FILE_DEPTH-1:0][39:0] entries;
    logic [N_LANES:0][5:0]       ahead;

    function automatic logic [FILE_DEPTH-1:0] rotate(input logic [FILE_DEPTH-1:0] value, input logic [5:0] count);
        logic [FILE_DEPTH-1:0] result;

        result = value;
        for (int step = 0; step < N_LANES; step++) begin
            if (6'(step) < count) begin
                result = {result[FILE_DEPTH-2:0], result[FILE_DEPTH-1]};
            end
        end
        return result;
    endfunction

    // takes, oldest entry to the lowest free lane
    assign ahead[0] = 6'd0;

    // The head pointer is one-hot and held[j] is a registered occupancy > j,
    // so a take depends only on the lane's free flag and on the takes of the
    // lanes before it. Those takes choose among fixed rotations of the head
    // ahead of each lane's AND-OR tree.
    for (genvar lane = 0; lane < N_LANES; lane++) begin : g_read
        logic                  available;
        logic [FILE_DEPTH-1:0] select;
        logic [39:0]           read_entry;

        always_comb begin
            available = 1'b0;
            select = '0;
            for (int count = 0; count <= lane; count++) begin
                available = available | ((ahead[lane] == 6'(count)) & held[count]);
                select = select | ({FILE_DEPTH{ahead[lane] == 6'(count)}} & rotate(head, 6'(count)));
            end
        end

        assign take[lane] = lane_free[lane] & available;
        assign ahead[lane + 1] = ahead[lane] + {5'd0, take[lane]};

        // The OR is written as a balanced tree, since a chain in the source
        // stays a chain after mapping.
        always_comb begin
            logic [FILE_DEPTH-1:0][39:0] node;

            for (int index = 0; index < FILE_DEPTH; index++) begin
                node[index] = {40{select[index]}} & entries[index];
            end
            for (int span = 1; span < FILE_DEPTH; span = 2 * span) begin
                for (int index = 0; index + span < FILE_DEPTH; index = index + 2 * span) begin
                    node[index] = node[index] | node[index + span];
                end
            end
            read_entry = node[0];
        end

        assign take_estimate[32*lane +: 32] = read_entry[39:8];
        assign take_tag[8*lane +: 8] = read_entry[7:0];
    end

    // A full file still accepts the offer when a lane takes in the same cycle.
    assign write = push_valid & ((occupancy != FULL) | (take != '0));

    // entries, each behind its own clock gate
    for (genvar index = 0; index < FILE_DEPTH; index++) begin : g_entry
        logic        entry_clk;
        logic [39:0] entry;

        pic_clock_gate u_gate (
            .clk(clk),
            .enable(write && (tail == 5'(index))),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= {push_estimate, push_tag};
        end

        assign entries[index] = entry;
    end

    // pointers and occupancy
    assign occupancy_next = occupancy + {5'd0, write} - ahead[N_LANES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= FILE_DEPTH'(1);
            tail <= '0;
            occupancy <= '0;
            held <= '0;
            push_drop <= 1'b0;
        end else begin
            head <= rotate(head, ahead[N_LANES]);
            tail <= tail + {4'd0, write};
            occupancy <= occupancy_next;
            for (int count = 0; count < N_LANES; count++) begin
                held[count] <= (occupancy_next > 6'(count));
            end
            push_drop <= push_valid & ~write;
        end
    end

    assign file_empty = (occupancy == 6'd0);

endmodule
