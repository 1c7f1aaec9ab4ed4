// Spill-fill engine: job choice, wake order, bank slots, and spill and fill sequencing.
module grf_engine (
    input              clk,
    input              rst_n,

    // CONFIGURATION
    input              setup_valid,
    input      [21:0]  setup_base,
    input      [7:0]   setup_threshold,

    // R2
    input              wake_push,
    input      [3:0]   wake_warp,
    output             wake_queue_empty,
    input              touch_valid,
    input      [15:0]  touch_select,
    input              commit_read,
    input              commit_write,
    input      [3:0]   commit_warp,
    input              alloc_busy,
    input              alloc_assign,

    // RESIDENCY
    input      [15:0]  asleep,
    input      [15:0]  freeing,
    input      [15:0]  quiet,
    input      [15:0]  occupied,
    input      [4:0]   engine_count,
    input      [15:0]  engine_resident,
    input      [6:0]   engine_phys,
    input              queue_resident,
    input      [7:0]   free_count,
    input              free_any,
    input      [6:0]   lowest_free,
    output reg [15:0]  engine_select,    // warp of the engine's job, one-hot
    output reg [3:0]   engine_block,
    output     [3:0]   queue_warp,
    output reg [15:0]  queue_select,     // queue_warp, one-hot
    output             mark,
    output             release_start,
    output             release_block,
    output             release_end,
    output             fill_pending,     // engine in its fill-start state
    output             fill_start,
    output             fill_finish,
    output             free_valid,
    output     [6:0]   free_phys,
    output             filled_set,

    // EVENTS
    input              fill_done_room,

    // ACCESS CARRIED IN THE BROADCAST
    output reg         access_valid,
    output reg         access_write,
    output reg [1:0]   access_bank,
    output reg [7:0]   access_row,

    // SPILL
    input              advance,
    input              advance_next,
    input              request_ready,
    output reg         spill_pop,
    output     [7:0]   spill_pop_slice,     // copies of spill_pop, one at each slice
    output reg         spill_pop_bus,       // copy of spill_pop for the spill bus
    output             spill_pop_next,
    input              beat_arrive,
    output     [34:0]  spill_addr,
    input              spill_write_offered,

    // FILL
    output             fill_request,
    output     [34:0]  fill_addr,
    input              fill_taken_drained,
    input              fill_taken_stalled,
    input              response_take,
    output     [1:0]   response_pair,
    output             response_ready_next,
    input      [3:0]   fill_captured
);

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] RELEASE_START = 4'd1;
    localparam [3:0] RELEASE_PICK = 4'd2;
    localparam [3:0] RELEASE_FREE = 4'd3;
    localparam [3:0] SPILL_PICK = 4'd4;
    localparam [3:0] SPILL_MARK = 4'd5;
    localparam [3:0] SPILL_RUN = 4'd6;
    localparam [3:0] FILL_PICK = 4'd7;
    localparam [3:0] FILL_START = 4'd8;
    localparam [3:0] FILL_RUN = 4'd9;
    localparam [3:0] RELEASE_END = 4'd10;

    genvar k;

    reg [3:0] state;
    reg [3:0] engine_warp;
    reg [6:0] phys;

    // SPILL AREA AND THRESHOLD
    reg [21:0] base;
    reg [7:0]  threshold;

    always @(posedge clk) begin
        if (!rst_n) begin
            base <= 22'd0;
            threshold <= 8'd128;
        end else if (setup_valid) begin
            base <= setup_base;
            threshold <= (setup_threshold > 8'd128) ? 8'd128 : setup_threshold;
        end
    end

    // WAKE ORDER
    // Warps owed a fill wait in wake order, the oldest in entry 0.
    reg  [63:0] queue;
    reg  [4:0]  queue_count;

    wire queue_nonempty = queue_count != 5'd0;

    assign queue_warp = queue[3:0];
    assign wake_queue_empty = ~queue_nonempty;

    // FILL_DONE leaves in wake order once every block of the oldest woken warp is resident.
    // The check is registered, and it is void for a cycle after the head or its blocks change.
    reg head_done;
    reg head_away;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_done <= 1'b0;
            head_away <= 1'b0;
        end else begin
            head_done <= queue_nonempty & queue_resident & ~filled_set;
            head_away <= queue_nonempty & ~queue_resident & ~filled_set & ~fill_finish;
        end
    end

    assign filled_set = head_done & fill_done_room;

    wire [4:0] queue_write = queue_count - {4'd0, filled_set};
    wire [3:0] queue_next = (wake_push & (queue_write == 5'd0)) ? wake_warp : (filled_set ? queue[7:4] : queue[3:0]);

    always @(posedge clk) begin
        queue_select <= 16'd1 << queue_next;
    end

    always @(posedge clk) begin
        if (!rst_n)
            queue_count <= 5'd0;
        else
            queue_count <= queue_count + {4'd0, wake_push} - {4'd0, filled_set};
    end

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_queue
            wire [3:0] behind;

            if (k == 15) begin : g_last
                assign behind = 4'd0;
            end else begin : g_inner
                assign behind = queue[4*k+4 +: 4];
            end

            always @(posedge clk) begin
                if (wake_push & (queue_write == k))
                    queue[4*k +: 4] <= wake_warp;
                else if (filled_set)
                    queue[4*k +: 4] <= behind;
            end
        end
    endgenerate

    // CANDIDATES
    wire       release_found;
    wire [3:0] release_warp;
    wire       victim_found;
    wire [3:0] victim_warp;

    grf_first_set u_release (
        .bits  (freeing & quiet),
        .found (release_found),
        .index (release_warp)
    );

    grf_first_set u_victim (
        .bits  (asleep & quiet & occupied),
        .found (victim_found),
        .index (victim_warp)
    );

    wire fill_wanted = head_away;
    wire over_threshold = ({1'b0, free_count} + {1'b0, threshold}) < 9'd128;

    // BLOCKS OF THE ENGINE WARP
    wire [15:0] allocated;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_allocated
            assign allocated[k] = engine_count > k;
        end
    endgenerate

    wire       resident_found;
    wire [3:0] resident_block;
    wire       away_found;
    wire [3:0] away_block;

    grf_first_set u_resident (
        .bits  (engine_resident),
        .found (resident_found),
        .index (resident_block)
    );

    grf_first_set u_away (
        .bits  (allocated & ~engine_resident),
        .found (away_found),
        .index (away_block)
    );

    // A warp is not marked or released in a cycle in which R2 takes a packet of it, nor in
    // the next cycle, before a passed ISSUE's counts have settled.
    wire touched = (touch_valid & (|(touch_select & engine_select))) | ((commit_read | commit_write) & (commit_warp == engine_warp));
    wire engine_asleep = |(asleep & engine_select);
    wire engine_quiet = |(quiet & engine_select);

    // BANK SLOTS
    // An engine access keeps its bank from the engine for the next seven cycles.
    reg  [11:0] bank_wait;
    wire [3:0]  bank_free;

    // SPILL READS
    reg  [3:0] read_index;        // next register of the block to read
    reg  [3:0] occupancy;         // rows read and not yet popped, the same in every slice
    reg  [2:0] pending;           // reads on their way to the spill FIFO heads
    reg  [3:0] visible;           // rows that a pop may take
    reg  [1:0] gap;               // bus advances still needed before the next pop
    reg  [4:0] arrive_index;
    wire [5:0] written;

    wire       spill_running = state == SPILL_RUN;
    wire [1:0] read_bank = read_index[1:0] + engine_warp[1:0];
    wire       read_go = spill_running & ~read_index[3] & bank_free[read_bank] & (occupancy != 4'd8);
    wire       spill_done = spill_running & written[5];

    // SPILL POPS
    // All slices pop together every fourth bus advance, so that pair j's beat reaches
    // the east end j stages behind pair 3's and the four beats never meet on the bus.
    // A pop waits for the next cycle's advance, which the L1 port decides from flops.
    wire [1:0] gap_next = spill_pop ? 2'd3 : ((advance & (gap != 2'd0)) ? gap - 2'd1 : gap);
    wire       pop_ready = spill_running & (visible != 4'd0) & (gap_next == 2'd0);
    wire       pop_next = pop_ready & advance_next;
    wire [3:0] visible_kept = visible + {3'd0, pending[2]};
    wire [3:0] occupancy_kept = occupancy + {3'd0, read_go};

    always @(posedge clk) begin
        if (!rst_n) begin
            spill_pop <= 1'b0;
            pending <= 3'd0;
            gap <= 2'd0;
            visible <= 4'd0;
            occupancy <= 4'd0;
        end else begin
            spill_pop <= pop_next;
            pending <= {pending[1:0], read_go};
            gap <= gap_next;
            visible <= visible_kept - {3'd0, pop_next};
            occupancy <= occupancy_kept - {3'd0, pop_next};
        end
    end

    // The slices and the spill bus take copies of spill_pop. A slice's pin has
    // half the period, and a single flop at the east edge left slice 0 at the
    // end of about 750 um of wire (run top-r12: -193.1 ps). The flow sets copy k
    // between the east edge and slice k, so that the wire is shared between
    // this cycle and the next; keep stops synthesis from merging the copies.

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_pop_copy
            reg pop_copy;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) pop_copy <= 1'b0;
                else pop_copy <= pop_next;
            end

            assign spill_pop_slice[c] = pop_copy;
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) spill_pop_bus <= 1'b0;
        else spill_pop_bus <= pop_next;
    end

    assign spill_pop_next = pop_next;
    assign spill_addr = {base, engine_warp, engine_block, arrive_index[4:2], ~arrive_index[1:0]};

    // FILL READS AND WRITES
    wire [5:0] request_index;
    reg  [5:0] response_index;
    reg  [2:0] row_beats;         // beats of the row being gathered
    reg  [3:0] captured;          // pairs holding the row in their fill buffers
    reg  [3:0] write_index;       // next register of the block to write

    wire       fill_running = state == FILL_RUN;
    wire [1:0] write_bank = write_index[1:0] + engine_warp[1:0];
    wire       write_go = fill_running & ~write_index[3] & (&captured) & bank_free[write_bank];
    wire       row_release = access_valid & access_write;

    assign fill_request = fill_running & ~request_index[5];
    assign fill_addr = {base, engine_warp, engine_block, request_index[4:0]};
    assign response_pair = response_index[1:0];

    wire [5:0] response_index_next = response_index + {5'd0, response_take};
    wire [2:0] row_beats_next = row_release ? 3'd0 : row_beats + {2'd0, response_take};

    // The next row may enter only after the last one's fill write has left for the slices.
    assign response_ready_next = fill_running & ~fill_finish & ~response_index_next[5] & ~row_beats_next[2];

    assign fill_finish = fill_running & write_index[3] & row_release;

    // ACCESS REGISTER
    wire       access_go = read_go | write_go;
    wire [1:0] access_next_bank = write_go ? write_bank : read_bank;

    always @(posedge clk) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= access_go;
    end

    always @(posedge clk) begin
        access_write <= write_go;
        access_bank <= access_next_bank;
        access_row <= {phys, write_go ? write_index[2] : read_index[2]};
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            assign bank_free[k] = bank_wait[3*k +: 3] == 3'd0;

            always @(posedge clk) begin
                if (!rst_n)
                    bank_wait[3*k +: 3] <= 3'd0;
                else if (access_go & (access_next_bank == k))
                    bank_wait[3*k +: 3] <= 3'd7;
                else if (!bank_free[k])
                    bank_wait[3*k +: 3] <= bank_wait[3*k +: 3] - 3'd1;
            end
        end
    endgenerate

    // TABLE UPDATES
    // Block numbers are read through the port that an assigning ALLOC also uses, so the two
    // steps that read one wait for the ALLOC. Free blocks are not taken while an ALLOC is in R2.
    wire port_free = ~alloc_assign;

    assign release_start = (state == RELEASE_START) & engine_quiet & ~touched;
    assign release_end = state == RELEASE_END;
    assign release_block = (state == RELEASE_FREE) & port_free;
    assign mark = (state == SPILL_MARK) & port_free & engine_asleep & engine_quiet & ~touched;
    assign fill_pending = state == FILL_START;
    assign fill_start = fill_pending & free_any & ~alloc_busy;

    // A released block's number is registered first and goes back to the free list a cycle later.
    reg release_pending;

    always @(posedge clk) begin
        if (!rst_n)
            release_pending <= 1'b0;
        else
            release_pending <= release_block;
    end

    assign free_valid = release_pending | spill_done;
    assign free_phys = phys;

    // JOB SEQUENCE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (release_found)
                        state <= RELEASE_START;
                    else if (fill_wanted & free_any & ~alloc_busy)
                        state <= FILL_PICK;
                    else if ((fill_wanted & ~free_any & victim_found) | (~fill_wanted & over_threshold & victim_found))
                        state <= SPILL_PICK;
                end
                RELEASE_START: begin
                    if (!engine_quiet)
                        state <= IDLE;
                    else if (release_start)
                        state <= RELEASE_PICK;
                end
                RELEASE_PICK: begin
                    if (resident_found)
                        state <= RELEASE_FREE;
                    else
                        state <= RELEASE_END;
                end
                RELEASE_END: begin
                    state <= IDLE;
                end
                RELEASE_FREE: begin
                    if (release_block)
                        state <= RELEASE_PICK;
                end
                SPILL_PICK: begin
                    if (resident_found)
                        state <= SPILL_MARK;
                    else
                        state <= IDLE;
                end
                // A start refused for R2 goes back to choose again, since R2's packet may
                // have changed the victim. Only the ALLOC's hold on the port is waited out.
                SPILL_MARK: begin
                    if (mark)
                        state <= SPILL_RUN;
                    else if (touched | ~engine_asleep | ~engine_quiet)
                        state <= IDLE;
                end
                SPILL_RUN: begin
                    if (spill_done)
                        state <= IDLE;
                end
                FILL_PICK: begin
                    if (away_found)
                        state <= FILL_START;
                    else
                        state <= IDLE;
                end
                FILL_START: begin
                    if (fill_start)
                        state <= FILL_RUN;
                    else
                        state <= IDLE;
                end
                FILL_RUN: begin
                    if (fill_finish)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // JOB OPERANDS
    wire [3:0] next_warp = release_found ? release_warp : ((fill_wanted & free_any) ? queue_warp : victim_warp);

    // The block number read through the port is taken in every cycle of the two states that
    // read it, so that the load does not wait for the table checks.
    always @(posedge clk) begin
        if (state == IDLE) begin
            engine_warp <= next_warp;
            engine_select <= 16'd1 << next_warp;
        end
        if ((state == RELEASE_PICK) | (state == SPILL_PICK))
            engine_block <= resident_block;
        if (state == FILL_PICK)
            engine_block <= away_block;
        if ((state == SPILL_MARK) | (state == RELEASE_FREE))
            phys <= engine_phys;
        else if (fill_start)
            phys <= lowest_free;
    end

    // COUNTS SET BY L1_REQ_READY
    // l1_req_ready arrives late from the east edge and goes straight into ready_last. Each
    // count that it moves is kept twice, for a drained and for a stalled L1 request, and
    // ready_last picks one of them in the next cycle.
    reg       ready_last;
    reg [5:0] written_after_drain;
    reg [5:0] written_after_stall;
    reg [5:0] request_after_drain;
    reg [5:0] request_after_stall;

    assign written = ready_last ? written_after_drain : written_after_stall;
    assign request_index = ready_last ? request_after_drain : request_after_stall;

    wire counts_clear = (state == SPILL_MARK) | (state == FILL_START);
    wire [5:0] written_plus = written + 6'd1;
    wire [5:0] request_index_plus = request_index + 6'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_last <= 1'b0;
        end else begin
            ready_last <= request_ready;
        end
    end

    always @(posedge clk) begin
        if (!rst_n | counts_clear) begin
            written_after_drain <= 6'd0;
            written_after_stall <= 6'd0;
            request_after_drain <= 6'd0;
            request_after_stall <= 6'd0;
        end else begin
            written_after_drain <= spill_write_offered ? written_plus : written;
            written_after_stall <= written;
            request_after_drain <= fill_taken_drained ? request_index_plus : request_index;
            request_after_stall <= fill_taken_stalled ? request_index_plus : request_index;
        end
    end

    // SPILL AND FILL COUNTERS
    // The counters clear in the state before each run, which leaves the table checks out of their path.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_index <= 4'd0;
            arrive_index <= 5'd0;
            response_index <= 6'd0;
            row_beats <= 3'd0;
            captured <= 4'd0;
            write_index <= 4'd0;
        end else if (counts_clear) begin
            read_index <= 4'd0;
            arrive_index <= 5'd0;
            response_index <= 6'd0;
            row_beats <= 3'd0;
            captured <= 4'd0;
            write_index <= 4'd0;
        end else begin
            read_index <= read_index + {3'd0, read_go};
            arrive_index <= arrive_index + {4'd0, beat_arrive};
            response_index <= response_index_next;
            row_beats <= row_beats_next;
            captured <= write_go ? 4'd0 : (captured | fill_captured);
            write_index <= write_index + {3'd0, write_go};
        end
    end

endmodule
