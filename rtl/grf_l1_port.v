// L1 request register with its skid entry, and the response ready.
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
    output             advance_stalled,  // advance of the next cycle if no request drains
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

    // The bus advances on a registered decision, so one beat may arrive after the
    // request register fills. It waits in the skid entry and the bus stops meanwhile.
    reg         skid_valid;
    reg [34:0]  skid_addr;
    reg [255:0] skid_data;

    wire drain = l1_req_valid & l1_req_ready;
    wire room = ~l1_req_valid | l1_req_ready;

    assign beat_arrive = advance & bus_valid;

    // NEXT REQUEST
    // l1_req_ready arrives late from the east edge, so the next request is chosen from flops
    // and the ready only enables its load. The skid entry takes every beat that arrives while
    // it is empty, and holds it as valid only when the request register stays full.
    wire        spill_offered = skid_valid | beat_arrive;
    wire        fill_offered = ~spill_offered & fill_request;
    wire        load = room & (spill_offered | fill_request);
    wire        skid_load = ~skid_valid & beat_arrive;
    wire        skid_valid_next = l1_req_valid & ~l1_req_ready & spill_offered;
    wire [34:0] offered_addr = skid_valid ? skid_addr : (beat_arrive ? spill_addr : fill_addr);

    // The engine's counters are prepared for both values of l1_req_ready. A drain always
    // lets the bus advance and frees the request register.
    assign advance_stalled = ~(l1_req_valid & spill_offered);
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
        end else begin
            l1_req_valid <= load | (l1_req_valid & ~drain);
            if (load)
                l1_req_write <= spill_offered;
            advance <= ~skid_valid_next;
            l1_rsp_ready <= response_ready_next;
        end
    end

    // ADDRESSES
    always @(posedge clk) begin
        if (load)
            l1_req_addr <= offered_addr;
        if (skid_load)
            skid_addr <= spill_addr;
    end

    // DATA
    // The gates open on bus_valid and a copy of skid_valid that drives nothing else.
    // keep on both flops stops synthesis from merging them. advance is always the
    // inverse of skid_valid, so the skid gate is exact. l1_req_ready arrives late
    // and only enables the request data behind its open gate.
    reg  skid_held;
    wire request_clock;
    wire skid_clock;

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid_next;
    end

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n)
            skid_held <= 1'b0;
        else
            skid_held <= skid_valid_next;
    end

    grf_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (skid_held | bus_valid),
        .test_enable (scan_en),
        .clk_gated   (request_clock)
    );

    grf_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (~skid_held & bus_valid),
        .test_enable (scan_en),
        .clk_gated   (skid_clock)
    );

    always @(posedge request_clock) begin
        if (room & spill_offered)
            l1_req_data <= skid_valid ? skid_data : bus_data;
    end

    always @(posedge skid_clock) begin
        skid_data <= bus_data;
    end

    assign response_take = l1_rsp_valid & l1_rsp_ready;

endmodule
