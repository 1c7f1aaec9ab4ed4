// Fill bus from the L1 port westward along the north strip, one register stage above each slice pair.
module grf_fill_bus (
    input               clk,
    input               rst_n,
    input               scan_en,
    input               response_ready,  // l1_rsp_ready
    input               response_take,
    input      [1:0]    response_pair,
    input      [255:0]  l1_rsp_data,
    output reg [3:0]    fill_valid,      // per slice pair
    output     [1023:0] fill_data        // pair j at 256j, slice 2j in the low half
);

    genvar j;

    reg [3:1] valid;                     // stage holds a beat that arrived last cycle
    reg [1:0] pair3;                     // target pair of the beat in each stage
    reg [1:0] pair2;
    reg [1:0] pair1;

    // TARGETS
    // A pair's fill_valid is high while its beat sits in the pair's own stage.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 3'd0;
            fill_valid <= 4'd0;
        end else begin
            valid <= {response_take, valid[3:2]};
            fill_valid[3] <= response_take & (response_pair == 2'd3);
            fill_valid[2] <= valid[3] & (pair3 == 2'd2);
            fill_valid[1] <= valid[2] & (pair2 == 2'd1);
            fill_valid[0] <= valid[1] & (pair1 == 2'd0);
        end
    end

    always @(posedge clk) begin
        pair3 <= response_pair;
        pair2 <= pair3;
        pair1 <= pair2;
    end

    // STAGES
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_stage
            wire         stage_clock;
            wire         open;
            wire [255:0] d;
            reg  [255:0] data;

            // The east stage takes l1_rsp_data in every cycle of l1_rsp_ready, because
            // l1_rsp_valid arrives late. Its data are used only in the cycle after a
            // response, so the extra loads are never seen.
            if (j == 3) begin : g_east
                assign open = response_ready;
                assign d = l1_rsp_data;
            end else begin : g_next
                assign open = valid[j+1];
                assign d = fill_data[256*(j+1) +: 256];
            end

            grf_clock_gate u_gate (
                .clk         (clk),
                .enable      (open),
                .test_enable (scan_en),
                .clk_gated   (stage_clock)
            );

            always @(posedge stage_clock) begin
                data <= d;
            end

            assign fill_data[256*j +: 256] = data;
        end
    endgenerate

endmodule
