// One operand collector: the state of a read and its three operand registers.
module grf_collector (
    input              clk,
    input              rst_n,
    input              scan_en,

    // ALLOCATION
    input              allocate,
    input      [3:0]   alloc_warp,
    input      [4:0]   alloc_tag,
    input      [3:0]   alloc_age,
    input      [2:0]   alloc_src_valid,
    input      [2:0]   alloc_same,
    input      [5:0]   alloc_bank,
    input      [23:0]  alloc_row,
    input      [47:0]  alloc_wait,
    input      [2:0]   alloc_at_head,

    // HEAD WRITE OF EACH BANK
    input      [3:0]   head_load,
    input      [31:0]  head_next_row,

    // ARBITRATION
    input      [15:0]  entry_written,
    input      [2:0]   grant,
    output reg         busy,
    output     [2:0]   ready,
    output reg [5:0]   bank,
    output reg [23:0]  row,
    output reg [2:0]   at_head,

    // BANK READ DATA IN R5
    input      [511:0] bank_data,

    // DISPATCH
    input              dispatch,
    output reg         complete,
    output reg         on_time,
    output reg         late,
    output reg [3:0]   warp,
    output reg [4:0]   tag,
    output reg [2:0]   src_valid,
    output     [383:0] operand
);

    genvar field;
    genvar b;
    genvar lane;

    reg  [2:0]  pending;       // sources still to be granted
    reg  [2:0]  same;          // bit 0: sources 0 and 1, bit 1: 0 and 2, bit 2: 1 and 2
    reg  [47:0] wait_mask;     // buffered writes each source waits for
    reg  [3:0]  age;           // cycles since R2 plus one, held at 9
    reg  [11:0] load_select;   // bank of each operand register loading in R5

    // RECORD
    always @(posedge clk) begin
        if (allocate) begin
            warp <= alloc_warp;
            tag <= alloc_tag;
            src_valid <= alloc_src_valid;
            same <= alloc_same;
            bank <= alloc_bank;
            row <= alloc_row;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (allocate)
            busy <= 1'b1;
        else if (dispatch)
            busy <= 1'b0;
    end

    wire [3:0] age_next = allocate ? alloc_age : ((age != 4'd9) ? age + 4'd1 : age);

    always @(posedge clk) begin
        age <= age_next;
    end

    // SOURCE STATE
    wire [2:0] primary;

    assign primary[0] = alloc_src_valid[0];
    assign primary[1] = alloc_src_valid[1] & ~alloc_same[0];
    assign primary[2] = alloc_src_valid[2] & ~alloc_same[1] & ~alloc_same[2];

    always @(posedge clk) begin
        if (allocate)
            pending <= primary & ~grant;
        else
            pending <= pending & ~grant;
    end

    always @(posedge clk) begin
        if (allocate)
            wait_mask <= alloc_wait;
        else
            wait_mask <= wait_mask & ~{3{entry_written}};
    end

    assign ready[0] = busy & pending[0] & ~(|wait_mask[15:0]);
    assign ready[1] = busy & pending[1] & ~(|wait_mask[31:16]);
    assign ready[2] = busy & pending[2] & ~(|wait_mask[47:32]);

    // SOURCES AGAINST THE HEAD WRITE OF THE NEXT CYCLE
    // A source is compared only with the row that its bank's head register loads,
    // one cycle ahead of the arbitration that uses the result.
    wire [2:0] head_next;

    generate
        for (field = 0; field < 3; field = field + 1) begin : g_head
            wire [1:0] source_bank = bank[2*field +: 2];
            wire [7:0] source_row = row[8*field +: 8];
            assign head_next[field] = head_load[source_bank] ? (source_row == head_next_row[8*source_bank +: 8]) : at_head[field];
        end
    endgenerate

    always @(posedge clk) begin
        if (allocate)
            at_head <= alloc_at_head;
        else
            at_head <= head_next;
    end

    // CROSSBAR SELECT FOR R5
    // A grant to a source also loads every other source that names the same register.
    wire [2:0] same_now = allocate ? alloc_same : same;
    wire [5:0] bank_now = allocate ? alloc_bank : bank;
    wire [2:0] load;
    wire [11:0] load_next;

    assign load[0] = grant[0];
    assign load[1] = grant[1] | (grant[0] & same_now[0]);
    assign load[2] = grant[2] | (grant[0] & same_now[1]) | (grant[1] & same_now[2]);

    generate
        for (field = 0; field < 3; field = field + 1) begin : g_select
            for (b = 0; b < 4; b = b + 1) begin : g_bank
                localparam [1:0] BANK = b;
                assign load_next[4*field+b] = load[field] & (bank_now[2*field +: 2] == BANK);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            load_select <= 12'd0;
        else
            load_select <= load_next;
    end

    // OPERAND REGISTERS
    generate
        for (field = 0; field < 3; field = field + 1) begin : g_operand
            wire [3:0] from_bank = load_select[4*field +: 4];

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                wire        lane_clock;
                reg  [31:0] value;

                grf_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (|from_bank),
                    .test_enable (scan_en),
                    .clk_gated   (lane_clock)
                );

                always @(posedge lane_clock) begin
                    value <= ({32{from_bank[0]}} & bank_data[32*lane +: 32])
                           | ({32{from_bank[1]}} & bank_data[128+32*lane +: 32])
                           | ({32{from_bank[2]}} & bank_data[256+32*lane +: 32])
                           | ({32{from_bank[3]}} & bank_data[384+32*lane +: 32]);
                end

                assign operand[128*field+32*lane +: 32] = value;
            end
        end
    endgenerate

    // DISPATCH STATE
    // The flags are registered one cycle ahead, so that dispatch starts from flops.
    // A busy collector is granted only pending sources and is never allocated, so a
    // collector with nothing pending is complete in the next cycle unless it leaves.
    wire complete_next = rst_n & busy & ~dispatch & ~(|pending);

    always @(posedge clk) begin
        complete <= complete_next;
        on_time <= complete_next & (age_next == 4'd5);
        late <= complete_next & (age_next == 4'd9);
    end

endmodule
