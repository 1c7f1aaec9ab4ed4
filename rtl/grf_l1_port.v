// L1 request register with two skid entries, and the response ready.
module grf_l1_port (
    input              clk,
    input              rst_n,
    input              scan_en,

    // L1 REQUESTS
    output reg         l1_req_valid,
    input              l1_req_ready,
    output reg         l1_req_write,
    output reg [39:5]  l1_req_addr,
    output reg [255:0] l1_req_data,

    // L1 RESPONSES
    input              l1_rsp_valid,
    output reg         l1_rsp_ready,

    // SPILL BUS
    input              bus_valid,
    input      [255:0] bus_data,
    output reg         advance,
    output             advance_next,     // next cycle's advance, decided from flops only
    output             request_ready,
    output             beat_arrive,
    input      [34:0]  spill_addr,
    output             spill_write_offered,  // a spill write drains if l1_req_ready is high

    // FILL
    input              fill_request,
    input      [34:0]  fill_addr,
    output             fill_taken_drained,   // fill request taken if l1_req_ready is high
    output             fill_taken_stalled,   // fill request taken if it is low
    input              response_ready_next,
    output             response_take
);

    // The bus advances on a decision made a cycle ahead without l1_req_ready, which
    // arrives late from the east edge, so that the decision can be copied along the
    // strip. It assumes that the request register does not drain, and the two skid
    // entries hold the beats that arrive meanwhile.
    reg         skid_write;      // entry that the next stored beat takes
    reg         skid_read;       // oldest entry
    reg  [1:0]  skid_count;
    wire [69:0] skid_addr;       // entry e at 35e

    wire drain = l1_req_valid & l1_req_ready;
    wire room = ~l1_req_valid | l1_req_ready;
    wire skid_any = skid_count != 2'd0;

    assign beat_arrive = advance & bus_valid;

    // NEXT REQUEST
    // The oldest beat goes first, from a skid entry or straight from the bus. Fill
    // reads go only when no spill beat waits.
    wire        spill_offered = skid_any | beat_arrive;
    wire        fill_offered = ~spill_offered & fill_request;
    wire        load = room & (spill_offered | fill_request);
    wire        take = room & spill_offered;
    wire        skid_take = take & skid_any;
    wire        skid_store = beat_arrive & ~(take & ~skid_any);
    wire [1:0]  skid_count_next = skid_count + {1'b0, skid_store} - {1'b0, skid_take};
    wire [34:0] skid_head_addr = skid_read ? skid_addr[69:35] : skid_addr[34:0];
    wire [34:0] offered_addr = skid_any ? skid_head_addr : (beat_arrive ? spill_addr : fill_addr);

    // A beat that arrives in the next cycle must find an entry even if nothing drains.
    // A fill read is offered only with no beat waiting, so it never stops the bus.
    wire [2:0] held_bound = {2'd0, l1_req_valid} + {1'd0, skid_count} + {2'd0, beat_arrive};

    assign advance_next = held_bound <= 3'd2;

    // The engine's counters are prepared for both values of l1_req_ready.
    assign fill_taken_drained = fill_offered;
    assign fill_taken_stalled = fill_offered & ~l1_req_valid;
    assign spill_write_offered = l1_req_valid & l1_req_write;
    assign request_ready = l1_req_ready;

    // CONTROL
    always @(posedge clk) begin
        if (!rst_n) begin
            l1_req_valid <= 1'b0;
            l1_req_write <= 1'b0;
            advance <= 1'b1;
            l1_rsp_ready <= 1'b0;
            skid_write <= 1'b0;
            skid_read <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            l1_req_valid <= load | (l1_req_valid & ~drain);
            if (load)
                l1_req_write <= spill_offered;
            advance <= advance_next;
            l1_rsp_ready <= response_ready_next;
            skid_write <= skid_write ^ skid_store;
            skid_read <= skid_read ^ skid_take;
            skid_count <= skid_count_next;
        end
    end

    // ADDRESSES
    always @(posedge clk) begin
        if (load)
            l1_req_addr <= offered_addr;
    end

    // DATA
    // Every arriving beat is written into the entry at skid_write, which becomes valid
    // only if the request register does not take the beat. The gates open on flops:
    // skid_held is a copy of skid_any that drives nothing else (keep stops synthesis
    // from merging them), and l1_req_ready only enables the request data.
    reg  skid_held;
    wire request_clock;
    wire [1:0] skid_clock;
    wire [511:0] skid_data;      // entry e at 256e

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n)
            skid_held <= 1'b0;
        else
            skid_held <= skid_count_next != 2'd0;
    end

    grf_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (skid_held | bus_valid),
        .test_enable (scan_en),
        .clk_gated   (request_clock)
    );

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_skid
            reg [34:0]  addr;
            reg [255:0] data;

            grf_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (beat_arrive & (skid_write == e)),
                .test_enable (scan_en),
                .clk_gated   (skid_clock[e])
            );

            always @(posedge skid_clock[e]) begin
                addr <= spill_addr;
                data <= bus_data;
            end

            assign skid_addr[35*e +: 35] = addr;
            assign skid_data[256*e +: 256] = data;
        end
    endgenerate

    always @(posedge request_clock) begin
        if (take)
            l1_req_data <= skid_any ? (skid_read ? skid_data[511:256] : skid_data[255:0]) : bus_data;
    end

    assign response_take = l1_rsp_valid & l1_rsp_ready;

endmodule
