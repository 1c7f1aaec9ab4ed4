// Residency table of 16 warps by 16 blocks, warp states, outstanding counts and the free list.
module grf_residency (
    input              clk,
    input              rst_n,
    input              scan_en,

    // R2 LOOKUP
    input      [15:0]  head_warp_select,
    output     [1:0]   head_state,
    output     [4:0]   head_count,
    output     [15:0]  head_resident,
    output     [111:0] head_phys,
    output             head_replay,
    output             head_filled,

    // R2 UPDATES
    input      [3:0]   update_warp,
    input              alloc_start,
    input      [4:0]   alloc_count,
    input              alloc_assign,
    input      [15:0]  alloc_select,
    input      [3:0]   alloc_block,
    input              sleep_accept,
    input              free_accept,
    input              wake_accept,
    input              wake_filled,

    // ISSUE UPDATES
    input      [3:0]   commit_warp,
    input              commit_read,
    input              commit_write,
    input              commit_replay_write,
    input              commit_replay_value,

    // RETURNS FROM ALL SLICES
    input              read_done,
    input      [3:0]   read_done_warp,
    input      [3:0]   write_done,
    input      [15:0]  write_done_warp,
    input              lost_write,
    input      [3:0]   lost_write_warp,

    // ENGINE
    input      [15:0]  engine_select,
    input      [3:0]   engine_block,
    output     [4:0]   engine_count,
    output     [15:0]  engine_resident,
    output     [6:0]   engine_phys,
    input              mark,
    input              release_start,
    input              release_block,
    input              release_end,
    input              fill_pending,
    input              fill_start,
    input              fill_finish,
    input              free_valid,
    input      [6:0]   free_phys,
    input      [15:0]  queue_select,     // oldest woken warp, one-hot
    input              filled_set,
    output             queue_resident,
    output     [15:0]  asleep,
    output     [15:0]  freeing,
    output     [15:0]  quiet,
    output     [15:0]  occupied,

    // FREE BLOCKS
    output reg [7:0]   free_count,
    output     [7:0]   slack,          // free plus sleeping blocks, less the blocks owed a fill
    output             free_any,
    output     [6:0]   lowest_free
);

    localparam [1:0] WARP_FREE = 2'd0;
    localparam [1:0] WARP_AWAKE = 2'd1;
    localparam [1:0] WARP_ASLEEP = 2'd2;
    localparam [1:0] WARP_FREEING = 2'd3;

    genvar  w;
    genvar  g;

    // FREE LIST
    // Each group of eight blocks keeps a registered flag for a free block in it, so that the
    // lowest free block comes from flops through short encoders. The block taken is found
    // again as a one-hot map, which is shallower than decoding lowest_free.
    reg  [127:0] free_map;
    reg  [15:0]  group_any;
    wire [15:0]  group_lowest;      // lowest group with a free block, one-hot
    wire [47:0]  group_first;
    wire [127:0] lowest_map;
    wire [127:0] free_next;
    reg  [6:0]   lowest_index;
    integer      j;

    assign free_any = |group_any;

    always @* begin
        lowest_index = 7'd0;
        for (j = 0; j < 16; j = j + 1)
            lowest_index = lowest_index | ({7{group_lowest[j]}} & {j[3:0], group_first[3*j +: 3]});
    end

    assign lowest_free = lowest_index;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            wire [7:0] bits = free_map[8*g +: 8];
            wire [2:0] upper;
            wire       first_group;

            if (g == 0) begin : g_west
                assign first_group = group_any[0];
            end else begin : g_next
                assign first_group = group_any[g] & ~|group_any[g-1:0];
            end

            assign group_lowest[g] = first_group;

            assign group_first[3*g+2] = ~|bits[3:0];
            assign upper = group_first[3*g+2] ? bits[6:4] : bits[2:0];
            assign group_first[3*g+1] = ~|upper[1:0];
            assign group_first[3*g] = group_first[3*g+1] ? ~upper[2] : ~upper[0];

            assign lowest_map[8*g] = first_group & bits[0];
            assign lowest_map[8*g+1] = first_group & bits[1] & ~bits[0];
            assign lowest_map[8*g+2] = first_group & bits[2] & ~|bits[1:0];
            assign lowest_map[8*g+3] = first_group & bits[3] & ~|bits[2:0];
            assign lowest_map[8*g+4] = first_group & bits[4] & ~|bits[3:0];
            assign lowest_map[8*g+5] = first_group & bits[5] & ~|bits[4:0];
            assign lowest_map[8*g+6] = first_group & bits[6] & ~|bits[5:0];
            assign lowest_map[8*g+7] = first_group & bits[7] & ~|bits[6:0];

            always @(posedge clk) begin
                if (!rst_n)
                    group_any[g] <= 1'b1;
                else
                    group_any[g] <= |free_next[8*g +: 8];
            end
        end
    endgenerate

    wire         take_block = alloc_assign | fill_start;
    wire [127:0] take_map = {128{take_block}} & lowest_map;
    wire [127:0] give_map = free_valid ? (128'd1 << free_phys) : 128'd0;

    assign free_next = (free_map & ~take_map) | give_map;

    always @(posedge clk) begin
        if (!rst_n)
            free_map <= {128{1'b1}};
        else
            free_map <= free_next;
    end

    always @(posedge clk) begin
        if (!rst_n)
            free_count <= 8'd128;
        else
            free_count <= free_count + {7'd0, free_valid} - {7'd0, take_block};
    end

    // SLACK
    // A block being spilled stays counted until its spill ends, and a block being filled
    // stops being owed once it holds its physical block, so the two moves leave slack alone.
    // R2's change settles a cycle later, and the next packet's fit checks see it already.
    reg  [7:0] slack_settled;
    reg  [4:0] slack_rise;
    reg  [4:0] slack_fall;

    wire free_from_awake = free_accept & (head_state == WARP_AWAKE);

    always @(posedge clk) begin
        if (!rst_n) begin
            slack_settled <= 8'd128;
            slack_rise <= 5'd0;
            slack_fall <= 5'd0;
        end else begin
            slack_settled <= slack;
            slack_rise <= (sleep_accept | free_from_awake) ? head_count : 5'd0;
            slack_fall <= alloc_start ? alloc_count : (wake_accept ? head_count : 5'd0);
        end
    end

    assign slack = slack_settled + {3'd0, slack_rise} - {3'd0, slack_fall};

    // WARP STATE
    wire [31:0]   state_all;
    wire [79:0]   count_all;
    wire [15:0]   replay_all;
    wire [15:0]   filled_all;
    wire [255:0]  resident_all;
    wire [1791:0] phys_all;

    wire [1:0] r2_state = (alloc_start | wake_accept) ? WARP_AWAKE : (sleep_accept ? WARP_ASLEEP : WARP_FREEING);
    wire       r2_state_write = alloc_start | sleep_accept | free_accept | wake_accept;
    wire       engine_resident_write = mark | release_block | fill_finish;

    wire [15:0] alloc_bit_select = 16'd1 << alloc_block;
    wire [15:0] engine_bit_select = 16'd1 << engine_block;

    generate
        for (w = 0; w < 16; w = w + 1) begin : g_warp
            reg [1:0]  state;
            reg [4:0]  count;
            reg        replay;
            reg        filled;         // no fill owed since the last WAKE
            reg [15:0] resident;
            reg        has_resident;

            wire update_hit = update_warp == w;
            wire commit_hit = commit_warp == w;
            wire engine_hit = engine_select[w];
            wire [15:0] alloc_bit = (update_hit & alloc_assign) ? alloc_bit_select : 16'd0;
            wire [15:0] engine_bit = (engine_hit & engine_resident_write) ? engine_bit_select : 16'd0;

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= WARP_FREE;
                    count <= 5'd0;
                    replay <= 1'b0;
                    filled <= 1'b0;
                    resident <= 16'd0;
                end else begin
                    if (update_hit & r2_state_write)
                        state <= r2_state;
                    else if (engine_hit & release_end)
                        state <= WARP_FREE;
                    if (update_hit & alloc_start)
                        count <= alloc_count;
                    else if (engine_hit & release_start)
                        count <= 5'd0;
                    // The release also ends replay mode, and it wins over an ISSUE's
                    // replay bit that settles in the same cycle, since that ISSUE came first.
                    if (engine_hit & release_start)
                        replay <= 1'b0;
                    else if (commit_hit & commit_replay_write)
                        replay <= commit_replay_value;
                    if (update_hit & (alloc_start | wake_accept))
                        filled <= alloc_start | wake_filled;
                    else if (queue_select[w] & filled_set)
                        filled <= 1'b1;
                    resident <= (resident & ~engine_bit) | (engine_bit & {16{fill_finish}}) | alloc_bit;
                end
            end

            assign state_all[2*w +: 2] = state;
            assign count_all[5*w +: 5] = count;
            assign replay_all[w] = replay;
            assign filled_all[w] = filled;
            assign resident_all[16*w +: 16] = resident;

            // A victim may still show here for a cycle after its last block has left, and the
            // engine then finds no resident block and chooses again.
            always @(posedge clk) begin
                has_resident <= |resident;
            end

            assign asleep[w] = state == WARP_ASLEEP;
            assign freeing[w] = state == WARP_FREEING;
            assign occupied[w] = has_resident;
        end
    endgenerate

    // READ PORTS
    // The engine's block-number port also serves an assigning ALLOC, whose entries are
    // written through it, and the engine waits for the ALLOC.
    wire [15:0] port_select = alloc_assign ? alloc_select : engine_select;

    reg  [136:0] head_row;
    reg  [111:0] port_phys;
    reg  [20:0]  engine_row;
    reg  [20:0]  queue_row;
    integer      i;

    always @* begin
        head_row = 137'd0;
        port_phys = 112'd0;
        engine_row = 21'd0;
        queue_row = 21'd0;
        for (i = 0; i < 16; i = i + 1) begin
            head_row = head_row | ({137{head_warp_select[i]}} & {state_all[2*i +: 2], count_all[5*i +: 5], replay_all[i],
                                                               filled_all[i], resident_all[16*i +: 16], phys_all[112*i +: 112]});
            port_phys = port_phys | ({112{port_select[i]}} & phys_all[112*i +: 112]);
            engine_row = engine_row | ({21{engine_select[i]}} & {count_all[5*i +: 5], resident_all[16*i +: 16]});
            queue_row = queue_row | ({21{queue_select[i]}} & {count_all[5*i +: 5], resident_all[16*i +: 16]});
        end
    end

    assign {head_state, head_count, head_replay, head_filled, head_resident, head_phys} = head_row;

    assign engine_count = engine_row[20:16];
    assign engine_resident = engine_row[15:0];
    assign engine_phys = port_phys[7*engine_block +: 7];

    wire [15:0] queue_allocated;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_queue_mask
            assign queue_allocated[g] = queue_row[20:16] > g;
        end
    endgenerate

    assign queue_resident = &(queue_row[15:0] | ~queue_allocated);

    // PHYSICAL BLOCKS
    // A write stores the whole row read through the port with one entry replaced,
    // so that the row's clock gate is its only enable. The gate opens from flops in every
    // cycle of the engine's fill-start state, because the fill's own start condition is too
    // deep for a gate enable. A start refused there reloads the row as it was.
    wire         phys_write = alloc_assign | fill_start;
    wire [3:0]   phys_block = alloc_assign ? alloc_block : engine_block;
    wire [15:0]  phys_select = 16'd1 << phys_block;
    wire [111:0] phys_row;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_entry
            assign phys_row[7*g +: 7] = (phys_write & phys_select[g]) ? lowest_free : port_phys[7*g +: 7];
        end

        for (w = 0; w < 16; w = w + 1) begin : g_row
            wire        row_clock;
            reg [111:0] phys;

            grf_clock_gate u_gate (
                .clk         (clk),
                .enable      ((alloc_assign | fill_pending) & port_select[w]),
                .test_enable (scan_en),
                .clk_gated   (row_clock)
            );

            always @(posedge row_clock) begin
                phys <= phys_row;
            end

            assign phys_all[112*w +: 112] = phys;
        end
    endgenerate

    // OUTSTANDING READS AND WRITES
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_outstanding
            reg  [3:0] reads;
            reg  [5:0] writes;

            wire read_up = commit_read & (commit_warp == w);
            wire read_down = read_done & (read_done_warp == w);
            wire write_up = commit_write & (commit_warp == w);
            wire [2:0] write_down = {2'd0, write_done[0] & (write_done_warp[3:0] == w)}
                                  + {2'd0, write_done[1] & (write_done_warp[7:4] == w)}
                                  + {2'd0, write_done[2] & (write_done_warp[11:8] == w)}
                                  + {2'd0, write_done[3] & (write_done_warp[15:12] == w)}
                                  + {2'd0, lost_write & (lost_write_warp == w)};

            always @(posedge clk) begin
                if (!rst_n) begin
                    reads <= 4'd0;
                    writes <= 6'd0;
                end else begin
                    reads <= reads + {3'd0, read_up} - {3'd0, read_down};
                    writes <= writes + {5'd0, write_up} - {3'd0, write_down};
                end
            end

            assign quiet[w] = (reads == 4'd0) & (writes == 6'd0);
        end
    endgenerate

endmodule
