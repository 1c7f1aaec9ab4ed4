// Dispatch of one complete collector per cycle into the operand output register (R6).
module grf_dispatch #(
    parameter COLLECTORS = 4
) (
    input                                clk,
    input                                rst_n,

    // COLLECTORS
    input  [COLLECTORS-1:0]              collector_complete,
    input  [COLLECTORS-1:0]              collector_on_time,
    input  [COLLECTORS-1:0]              collector_late,
    input  [COLLECTORS*COLLECTORS-1:0]   collector_older,   // bit m*COLLECTORS+k: m allocated before k
    input  [5*COLLECTORS-1:0]            collector_tag,
    input  [4*COLLECTORS-1:0]            collector_warp,
    input  [3*COLLECTORS-1:0]            collector_src_valid,
    input  [384*COLLECTORS-1:0]          collector_operand,

    // SELECTION
    output [COLLECTORS-1:0]              dispatch,
    output                               dispatch_valid,
    output reg [3:0]                     dispatch_warp,

    // OUTPUT REGISTER
    output reg                           lane_opnd_valid,
    output reg [4:0]                     lane_opnd_tag,
    output reg [383:0]                   lane_opnd_data,
    output reg                           credit_late
);

    genvar  m;
    genvar  k;
    integer n;

    // SELECTION
    // A read that passed R2 four cycles ago goes first. A late read therefore never delays one without a conflict.
    wire [COLLECTORS-1:0] oldest;

    generate
        for (k = 0; k < COLLECTORS; k = k + 1) begin : g_oldest
            wire [COLLECTORS-1:0] older_than;
            for (m = 0; m < COLLECTORS; m = m + 1) begin : g_other
                assign older_than[m] = collector_older[m*COLLECTORS+k];
            end
            assign oldest[k] = collector_complete[k] & ~(|(collector_complete & older_than));
        end
    endgenerate

    assign dispatch = (|collector_on_time) ? collector_on_time : oldest;
    assign dispatch_valid = |collector_complete;

    // OPERAND SELECT
    // A source that is not valid gives zeros.
    reg [4:0]   tag_next;
    reg [383:0] data_next;

    always @* begin
        tag_next = 5'd0;
        dispatch_warp = 4'd0;
        data_next = 384'd0;
        for (n = 0; n < COLLECTORS; n = n + 1) begin
            tag_next = tag_next | ({5{dispatch[n]}} & collector_tag[5*n +: 5]);
            dispatch_warp = dispatch_warp | ({4{dispatch[n]}} & collector_warp[4*n +: 4]);
            data_next[127:0] = data_next[127:0] | ({128{dispatch[n] & collector_src_valid[3*n]}} & collector_operand[384*n +: 128]);
            data_next[255:128] = data_next[255:128] | ({128{dispatch[n] & collector_src_valid[3*n+1]}} & collector_operand[384*n+128 +: 128]);
            data_next[383:256] = data_next[383:256] | ({128{dispatch[n] & collector_src_valid[3*n+2]}} & collector_operand[384*n+256 +: 128]);
        end
    end

    // OUTPUT REGISTER
    // The valid flop equals the credit return's, and keep stops synthesis from
    // merging the two, so that this one drives only the lane port.
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n)
            lane_opnd_valid <= 1'b0;
        else
            lane_opnd_valid <= dispatch_valid;
    end

    always @(posedge clk) begin
        if (!rst_n)
            credit_late <= 1'b0;
        else
            credit_late <= |collector_late;
    end

    always @(posedge clk) begin
        if (dispatch_valid) begin
            lane_opnd_tag <= tag_next;
            lane_opnd_data <= data_next;
        end
    end

endmodule
