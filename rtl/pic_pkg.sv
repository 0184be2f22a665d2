// Shared sizes and ring field positions
package pic_pkg;

    localparam int STREAMS = 4;
    localparam int HYPOTHESES = 8;
    localparam int POSITIONS = 48;
    localparam int PILOT_SLOTS = STREAMS * POSITIONS;

    localparam int SUBFRAME_RES = 1008;
    localparam int STROBE_SPACING = 2048;
    localparam int RE_DEADLINE = 1400;
    localparam int CONFIG_WAIT = 400;

    localparam int FILE_DEPTH = 32;

    // ring chain
    localparam int CHAIN_BITS = 272;
    localparam int CONFIG_BITS = 96;
    localparam int STATUS_BITS = CHAIN_BITS - CONFIG_BITS;

    // cell fields, offsets within a cell's 33 bits
    localparam int CELL_BITS = 33;
    localparam int CELL_ID_LSB = 0;
    localparam int CELL_PORTS_LSB = 9;
    localparam int CELL_NRS_BIT = 11;
    localparam int CELL_PRB_LSB = 12;
    localparam int CELL_OFFSET_LSB = 15;
    localparam int CELL_MASK_LSB = 23;

    // global fields
    localparam int REPS_LOG2_LSB = 66;
    localparam int SPACING_LSB = 70;
    localparam int NEXT_SF_LSB = 80;
    localparam int FRAME_PARITY_BIT = 84;
    localparam int TAG_LSB = 85;

    // status fields, offsets within the status field (chain bit minus 96)
    localparam int ST_TAG_LSB = 0;
    localparam int ST_SF_VALID_BIT = 8;
    localparam int ST_SF_LSB = 9;
    localparam int ST_FRAME_PARITY_BIT = 13;
    localparam int ST_PILOTS_DROPPED_LSB = 16;
    localparam int ST_STROBES_IGNORED_LSB = 32;
    localparam int ST_RES_DROPPED_LSB = 48;
    localparam int ST_SUBFRAMES_SHORT_LSB = 64;
    localparam int ST_SUBFRAMES_LATE_LSB = 80;
    localparam int ST_SUBFRAMES_UNSTORED_LSB = 96;
    localparam int ST_WINNER_LSB = 112;
    localparam int ST_COUNT_LSB = 128;

endpackage
