// Spill bus along the north strip, one register stage above each slice pair.
module grf_spill_bus (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              advance,
    input              advance_next,
    input              pop,
    input              pop_next,
    input      [1023:0] spill_data,    // FIFO heads, slice s at 128s
    output             bus_valid,
    output     [255:0] bus_data
);

    genvar j;

    reg  [3:0]    valid;
    wire [3:0]    valid_next = advance ? ({valid[2:0], 1'b0} | {4{pop}}) : valid;
    wire [1023:0] stage;

    // A pop loads every stage with its own pair's rows, and otherwise each stage
    // takes the one to its west. Pair j's beat lanes are 8j to 8j+7.
    always @(posedge clk) begin
        if (!rst_n)
            valid <= 4'd0;
        else
            valid <= valid_next;
    end

    // Each stage has its own load and select flops, set a cycle ahead from
    // advance_next and pop_next, so that no flop drives the enables of more than
    // one stage across the strip. The load flop opens the stage's clock gate,
    // which is then exact. keep stops synthesis from merging the copies.
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_stage
            wire       stage_clock;
            wire       load_next;
            reg        load;
            reg  [255:0] data;

            if (j == 0) begin : g_west
                assign load_next = advance_next & pop_next;

                always @(posedge stage_clock) begin
                    data <= spill_data[255:0];
                end
            end else begin : g_next
                reg select;

                assign load_next = advance_next & (pop_next | valid_next[j-1]);

                (* keep *)
                always @(posedge clk) begin
                    select <= pop_next;
                end

                always @(posedge stage_clock) begin
                    data <= select ? spill_data[256*j +: 256] : stage[256*(j-1) +: 256];
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n)
                    load <= 1'b0;
                else
                    load <= load_next;
            end

            grf_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .clk_gated   (stage_clock)
            );

            assign stage[256*j +: 256] = data;
        end
    endgenerate

    assign bus_valid = valid[3];
    assign bus_data = stage[1023:768];

endmodule
