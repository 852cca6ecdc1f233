// Roseburg-SWC shared widths, codes and internal words
package swc_pkg;

    // sizing
    localparam int NUM_BANKS = 8;
    localparam int BANK_BITS = 3;
    localparam int NUM_SETS = 256;
    localparam int NUM_WAYS = 4;
    localparam int NUM_STREAMS = 16;
    localparam int QUEUE_DEPTH = 24;
    localparam int QUEUE_INDEX_BITS = 5;
    localparam int TAG_BITS = 22;

    // request opcodes
    localparam logic [2:0] OP_WRITE = 3'd1;
    localparam logic [2:0] OP_READ_CHECK = 3'd2;
    localparam logic [2:0] OP_FLUSH = 3'd3;
    localparam logic [2:0] OP_INVALIDATE = 3'd4;

    // response status
    localparam logic [2:0] ST_HIT = 3'd0;
    localparam logic [2:0] ST_ALLOC = 3'd1;
    localparam logic [2:0] ST_RECLAIM = 3'd2;
    localparam logic [2:0] ST_BYPASS = 3'd3;
    localparam logic [2:0] ST_MISS = 3'd4;
    localparam logic [2:0] ST_QUEUED = 3'd5;
    localparam logic [2:0] ST_BUSY = 3'd6;
    localparam logic [2:0] ST_ERROR = 3'd7;

    // port numbers inside the hub
    localparam logic PORT_HOST = 1'b0;
    localparam logic PORT_BE = 1'b1;

    // one way of a set, 64 bits in the tag macros
    typedef struct packed {
        logic [3:0]  spare;
        logic        flushed;
        logic        owned;
        logic [3:0]  owner;
        logic [15:0] slot;
        logic [7:0]  dirty;
        logic [7:0]  valid;
        logic [21:0] tag;
    } way_t;

    // replacement state of a set, 32 bits in the state macro
    typedef struct packed {
        logic [5:0] spare;
        logic       hot;
        logic [3:0] hot_stream;
        logic [7:0] window;
        logic [5:0] hot_count;
        logic [3:0] handoff;
        logic [2:0] plru;
    } set_state_t;

    // one set as the bank pipeline sees it
    typedef struct packed {
        set_state_t state;
        way_t [3:0] ways;
    } set_image_t;

    // replacement settings from the register file
    typedef struct packed {
        logic       write_through;
        logic [3:0] handoff_threshold;
        logic [5:0] hot_threshold;
        logic [7:0] window;
    } repl_config_t;

    // request from the hub to a bank, registered at issue
    typedef struct packed {
        logic        valid;
        logic        port;
        logic [2:0]  op;
        logic [7:0]  set;
        logic [21:0] tag;
        logic [7:0]  mask;
        logic [3:0]  stream;
        logic [15:0] spare_slot;
        logic        may_alloc;
        // flush queue view of the page at issue
        logic        ho_valid;
        logic [4:0]  ho_index;
        logic [15:0] ho_slot;
        logic [7:0]  ho_mask;
        logic        fc_valid;
        logic [7:0]  fc_mask;
        // flush queue entry reserved for this request's push
        logic [4:0]  flush_index;
    } bank_req_t;

    // result of a bank lookup, back at the hub on the return edge
    typedef struct packed {
        logic        valid;
        logic        port;
        logic [2:0]  op;
        logic [2:0]  status;
        logic [7:0]  valid_mask;
        logic [7:0]  dirty_mask;
        logic [15:0] slot;
        logic        queued;
        logic        spare_taken;
        // flush queue push into the reserved entry
        logic        flush_push;
        logic [4:0]  flush_index;
        logic [7:0]  flush_set;
        logic [21:0] flush_tag;
        logic [7:0]  flush_mask;
        logic [15:0] flush_slot;
        logic [3:0]  flush_owner;
        logic        flush_hand_over;
        // hand-over entry taken back or merged into
        logic        flush_cancel;
        logic        flush_merge;
        logic [4:0]  flush_target;
        logic [7:0]  flush_merge_mask;
        // release of a freed slot
        logic        release_push;
        logic [15:0] release_slot;
        // stream accounting
        logic        occ_inc;
        logic [3:0]  occ_inc_stream;
        logic        occ_dec;
        logic [3:0]  occ_dec_stream;
        logic [2:0]  occ_hot_drop;
        logic        stat_hit;
        logic        stat_miss;
        logic        stat_bypass;
        logic [3:0]  stream;
    } bank_rsp_t;

endpackage
