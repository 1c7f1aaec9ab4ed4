// R2: packet decode, residency and credit checks, tags, and the broadcast register to the slices.
`include "grf_defs.vh"

module grf_issue (
    input              clk,
    input              rst_n,

    // R1 HEAD
    input              head_valid,
    input              head_alloc,
    input      [53:0]  head_packet,
    input      [15:0]  head_warp_select,
    input      [63:0]  head_block_select,
    output             take,

    // ROW OF THE HEAD WARP
    input      [1:0]   row_state,
    input      [4:0]   row_count,
    input      [15:0]  row_resident,
    input      [111:0] row_phys,
    input              row_replay,
    input              row_filled,
    input      [7:0]   free_count,
    input      [7:0]   slack,

    // CONFIGURATION UPDATES IN R2
    output     [3:0]   update_warp,
    output reg [15:0]  alloc_select,       // warp of the assigning ALLOC, one-hot
    output             alloc_start,
    output     [4:0]   alloc_count,
    output             alloc_assign,
    output     [3:0]   alloc_block,
    output             sleep_accept,
    output             free_accept,
    output             wake_accept,
    output             wake_filled,

    // ISSUE UPDATES ONE CYCLE AFTER R2
    output reg [3:0]   commit_warp,
    output reg         commit_read,
    output reg         commit_write,
    output reg         commit_replay_write,
    output reg         commit_replay_value,
    output             lost_write,
    output reg [3:0]   lost_write_warp,

    // ENGINE
    output             touch_valid,
    output             alloc_busy,
    output reg         wake_push,
    input              wake_queue_empty,
    output             setup_valid,
    output     [21:0]  setup_base,
    output     [7:0]   setup_threshold,
    input              access_valid,
    input              access_write,
    input      [1:0]   access_bank,
    input      [7:0]   access_row,

    // SLICE RETURNS
    input              credit_return,      // every slice returned a credit
    input              high_seen,
    input      [3:0]   write_return,       // every slice wrote a buffered write of bank k
    input              wb_valid,
    input      [4:0]   wb_tag,
    input              overflow_all,

    // EVENTS
    output reg         event_valid,
    output reg [3:0]   event_code,
    output reg [3:0]   event_warp,
    output reg [4:0]   event_tag,
    output             free_tag_error,
    output     [4:0]   free_tag,

    // BROADCAST TO THE SLICES
    output reg         req_valid,
    output reg [3:0]   req_warp,
    output reg [4:0]   req_tag,
    output reg [2:0]   req_src_valid,
    output reg [5:0]   req_src_bank,
    output reg [23:0]  req_src_row,
    output reg         req_dst_valid,
    output reg [1:0]   req_dst_bank,
    output reg [7:0]   req_dst_row,
    output reg         req_eng_valid,
    output reg         req_eng_write,
    output reg [1:0]   req_eng_bank,
    output reg [7:0]   req_eng_row
);

    localparam CREDITS = `GRF_COLLECTORS + 4;

    localparam [3:0] KIND_ISSUE = 4'd1;
    localparam [3:0] KIND_ALLOC = 4'd2;
    localparam [3:0] KIND_FREE = 4'd3;
    localparam [3:0] KIND_SLEEP = 4'd4;
    localparam [3:0] KIND_WAKE = 4'd5;
    localparam [3:0] KIND_SETUP = 4'd6;

    localparam [3:0] EVENT_REPLAY = 4'd1;
    localparam [3:0] EVENT_FILL_DONE = 4'd2;
    localparam [3:0] EVENT_WAKE_REFUSED = 4'd3;
    localparam [3:0] EVENT_ALLOC_REFUSED = 4'd4;
    localparam [3:0] EVENT_TAG_BUSY = 4'd5;
    localparam [3:0] EVENT_ILLEGAL = 4'd6;

    localparam [1:0] WARP_FREE = 2'd0;
    localparam [1:0] WARP_AWAKE = 2'd1;
    localparam [1:0] WARP_ASLEEP = 2'd2;
    localparam [1:0] WARP_FREEING = 2'd3;

    genvar o;
    genvar t;

    // DECODE
    // R1 keeps packet bits 63:18 at 53:8 and bits 7:0 at 7:0.
    wire [3:0]  kind = head_packet[53:50];
    wire [3:0]  warp = head_packet[49:46];
    wire [4:0]  tag = head_packet[45:41];
    wire        restart = head_packet[40];
    wire [3:0]  operand_valid = {head_packet[15], head_packet[23], head_packet[31], head_packet[39]};
    wire [27:0] operand = {head_packet[14:8], head_packet[22:16], head_packet[30:24], head_packet[38:32]};
    wire [4:0]  blocks = head_packet[4:0];

    wire is_issue = kind == KIND_ISSUE;
    wire is_alloc = kind == KIND_ALLOC;
    wire is_free = kind == KIND_FREE;
    wire is_sleep = kind == KIND_SLEEP;
    wire is_wake = kind == KIND_WAKE;
    wire is_setup = kind == KIND_SETUP;
    wire is_unknown = kind > KIND_SETUP;

    wire reads = is_issue & (|operand_valid[2:0]);
    wire writes = is_issue & operand_valid[3];

    // CREDITS
    // A read that passed R2 in the last cycle is already counted.
    reg  [3:0] outstanding;      // reads sent to the slices and not yet returned by all eight

    wire credit_free = (outstanding + {3'd0, commit_read}) < CREDITS;

    // HOLD AND TAKE
    reg        alloc_active;
    reg  [3:0] alloc_warp;
    reg  [3:0] alloc_next;
    reg  [3:0] alloc_last;

    // WRITE BUFFER ENTRIES
    // Every destination that passed R2 keeps an entry of each slice's write buffer until its
    // write is done in all slices, so that a writeback can never find a buffer full.
    reg  [4:0] writes_in_flight;

    wire [2:0] writes_done = {2'd0, write_return[0]} + {2'd0, write_return[1]} + {2'd0, write_return[2]} + {2'd0, write_return[3]};
    wire       entry_free = (writes_in_flight + {4'd0, commit_write}) < 5'd16;

    wire hold = alloc_active | (reads & ~credit_free) | (writes & high_seen) | (writes & ~entry_free);

    assign take = head_valid & ~hold;

    // LOOKUPS
    wire [3:0]  operand_allocated;
    wire [3:0]  operand_resident;
    wire [7:0]  operand_bank;
    wire [31:0] operand_row;

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_lookup
            wire [15:0] block_select = head_block_select[16*o +: 16];
            reg  [6:0]  phys;
            integer     b;

            always @* begin
                phys = 7'd0;
                for (b = 0; b < 16; b = b + 1)
                    phys = phys | ({7{block_select[b]}} & row_phys[7*b +: 7]);
            end

            assign operand_allocated[o] = {1'b0, operand[7*o+3 +: 4]} < row_count;
            assign operand_resident[o] = |(block_select & row_resident);
            assign operand_bank[2*o +: 2] = operand[7*o +: 2] + warp[1:0];
            assign operand_row[8*o +: 8] = {phys, operand[7*o+2]};
        end
    endgenerate

    // TAG TABLE
    reg  [31:0]  tag_held;
    reg  [127:0] tag_warp;
    reg  [4:0]   commit_tag;

    wire tag_busy = tag_held[tag] | (commit_write & (commit_tag == tag));

    // ISSUE OUTCOME
    // The replay bit of the last cycle's ISSUE is not in the table yet, so it is forwarded.
    wire replay_now = (commit_replay_write & (commit_warp == warp)) ? commit_replay_value : row_replay;
    wire in_replay = replay_now & ~restart;
    wire resident = &(~operand_valid | operand_resident);
    wire unallocated = |(operand_valid & ~operand_allocated);
    wire issue_act = take & (reads | writes);
    wire new_replay = ~in_replay & ~unallocated & ~resident;
    wire issue_pass = issue_act & ~in_replay & ~unallocated & resident & ~(writes & tag_busy);
    wire issue_replay = issue_act & (in_replay | new_replay);
    wire issue_illegal = issue_act & ~in_replay & unallocated;
    wire issue_busy = issue_act & ~in_replay & ~unallocated & resident & writes & tag_busy;

    // CONFIGURATION OUTCOME
    wire [15:0] allocated_mask;

    generate
        for (o = 0; o < 16; o = o + 1) begin : g_mask
            assign allocated_mask[o] = row_count > o;
        end
    endgenerate

    wire state_free = row_state == WARP_FREE;
    wire state_awake = row_state == WARP_AWAKE;
    wire state_asleep = row_state == WARP_ASLEEP;
    wire state_freeing = row_state == WARP_FREEING;

    wire blocks_legal = (blocks != 5'd0) & (blocks <= 5'd16);
    wire alloc_fits = ({3'd0, blocks} <= free_count) & ({3'd0, blocks} <= slack);
    wire alloc_act = take & is_alloc;
    wire alloc_illegal = alloc_act & (~blocks_legal | state_awake | state_asleep);
    wire alloc_refused = alloc_act & blocks_legal & (state_freeing | (state_free & ~alloc_fits));

    assign alloc_start = alloc_act & blocks_legal & state_free & alloc_fits;
    assign alloc_count = blocks;

    wire sleep_act = take & is_sleep;
    assign sleep_accept = sleep_act & state_awake & row_filled;

    wire free_act = take & is_free;
    assign free_accept = free_act & ((state_awake & row_filled) | state_asleep);

    // A wake whose blocks are all resident is answered at once unless earlier wakes still wait.
    wire wake_act = take & is_wake;
    wire wake_fits = {3'd0, row_count} <= slack;
    wire wake_away = |(allocated_mask & ~row_resident);
    wire wake_refused = wake_act & state_asleep & ~wake_fits;
    wire wake_done = ~wake_away & wake_queue_empty & ~wake_push;

    assign wake_accept = wake_act & state_asleep & wake_fits;
    assign wake_filled = wake_done;

    wire config_illegal = (sleep_act & ~sleep_accept) | (free_act & ~free_accept) | (wake_act & ~state_asleep);

    assign setup_valid = take & is_setup;
    assign setup_base = head_packet[29:8];
    assign setup_threshold = head_packet[7:0];

    // ALLOC SEQUENCE
    // An accepted ALLOC assigns one block in each of the next n cycles, and R2 holds meanwhile.
    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_active <= 1'b0;
        end else if (alloc_start) begin
            alloc_active <= 1'b1;
        end else if (alloc_active & (alloc_next == alloc_last)) begin
            alloc_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (alloc_start) begin
            alloc_warp <= warp;
            alloc_select <= head_warp_select;
            alloc_next <= 4'd0;
            alloc_last <= blocks[3:0] - 4'd1;
        end else if (alloc_active) begin
            alloc_next <= alloc_next + 4'd1;
        end
    end

    assign update_warp = alloc_active ? alloc_warp : warp;
    assign alloc_assign = alloc_active;
    assign alloc_block = alloc_next;
    assign alloc_busy = alloc_active | head_alloc;

    // ENGINE GUARD
    assign touch_valid = take & (is_issue | is_alloc | is_free | is_sleep | is_wake);

    // COMMIT
    // Counts, tags, credits, replay bits and events of a packet settle in the cycle after R2.
    wire unknown_act = take & is_unknown;
    wire illegal = issue_illegal | alloc_illegal | config_illegal | unknown_act;
    wire event_next = issue_replay | illegal | issue_busy | alloc_refused | wake_refused | (wake_accept & wake_done);

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_read <= 1'b0;
            commit_write <= 1'b0;
            commit_replay_write <= 1'b0;
            wake_push <= 1'b0;
            event_valid <= 1'b0;
        end else begin
            commit_read <= issue_pass & reads;
            commit_write <= issue_pass & writes;
            commit_replay_write <= issue_act & (restart | new_replay);
            wake_push <= wake_accept & ~wake_done;
            event_valid <= event_next;
        end
    end

    always @(posedge clk) begin
        commit_warp <= warp;
        commit_tag <= tag;
        commit_replay_value <= new_replay;
        event_warp <= warp;
        event_tag <= is_issue ? tag : 5'd0;
        if (issue_replay)
            event_code <= EVENT_REPLAY;
        else if (issue_busy)
            event_code <= EVENT_TAG_BUSY;
        else if (alloc_refused)
            event_code <= EVENT_ALLOC_REFUSED;
        else if (wake_refused)
            event_code <= EVENT_WAKE_REFUSED;
        else if (illegal)
            event_code <= EVENT_ILLEGAL;
        else
            event_code <= EVENT_FILL_DONE;
    end

    // CREDIT COUNT
    always @(posedge clk) begin
        if (!rst_n)
            outstanding <= 4'd0;
        else
            outstanding <= outstanding + {3'd0, commit_read} - {3'd0, credit_return};
    end

    // WRITE COUNT
    always @(posedge clk) begin
        if (!rst_n)
            writes_in_flight <= 5'd0;
        else
            writes_in_flight <= writes_in_flight + {4'd0, commit_write} - {2'd0, writes_done};
    end

    // TAG SET AND RELEASE
    wire wb_held = tag_held[wb_tag];
    wire wb_release = wb_valid & wb_held;

    assign free_tag_error = wb_valid & ~wb_held;
    assign free_tag = wb_tag;

    generate
        for (t = 0; t < 32; t = t + 1) begin : g_tag
            always @(posedge clk) begin
                if (!rst_n)
                    tag_held[t] <= 1'b0;
                else if (commit_write & (commit_tag == t))
                    tag_held[t] <= 1'b1;
                else if (wb_release & (wb_tag == t))
                    tag_held[t] <= 1'b0;
            end

            always @(posedge clk) begin
                if (commit_write & (commit_tag == t))
                    tag_warp[4*t +: 4] <= commit_warp;
            end
        end
    endgenerate

    // A slice reports a lost writeback one cycle after the tag lookup here.
    reg lost_held;

    always @(posedge clk) begin
        if (!rst_n)
            lost_held <= 1'b0;
        else
            lost_held <= wb_release;
    end

    always @(posedge clk) begin
        lost_write_warp <= tag_warp[4*wb_tag +: 4];
    end

    assign lost_write = overflow_all & lost_held;

    // BROADCAST REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_eng_valid <= 1'b0;
        end else begin
            req_valid <= issue_pass;
            req_eng_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        req_warp <= warp;
        req_tag <= tag;
        req_src_valid <= operand_valid[2:0];
        req_src_bank <= operand_bank[5:0];
        req_src_row <= operand_row[23:0];
        req_dst_valid <= operand_valid[3];
        req_dst_bank <= operand_bank[7:6];
        req_dst_row <= operand_row[31:24];
        req_eng_write <= access_write;
        req_eng_bank <= access_bank;
        req_eng_row <= access_row;
    end

endmodule
