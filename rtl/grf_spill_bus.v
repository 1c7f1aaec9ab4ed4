// Spill bus along the north strip, one register stage above each slice pair.
module grf_spill_bus (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              advance,
    input              pop,
    input              pop_drained,   // next cycle's pop if the L1 request drains
    input      [1023:0] spill_data,    // FIFO heads, slice s at 128s
    output             bus_valid,
    output     [255:0] bus_data
);

    genvar j;

    reg  [3:0]    valid;
    reg           pop_possible;
    wire [1023:0] stage;

    // A pop loads every stage with its own pair's rows, and otherwise each stage
    // takes the one to its west. Pair j's beat lanes are 8j to 8j+7.
    always @(posedge clk) begin
        if (!rst_n)
            valid <= 4'd0;
        else if (advance)
            valid <= {valid[2:0], 1'b0} | {4{pop}};
    end

    // A stage's gate opens on flops that cover every load, and the load itself
    // enables the data, because advance and pop both wait on l1_req_ready.
    always @(posedge clk) begin
        if (!rst_n)
            pop_possible <= 1'b0;
        else
            pop_possible <= pop_drained;
    end

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_stage
            wire       stage_clock;
            wire       open;
            wire       load;
            reg  [255:0] data;

            if (j == 0) begin : g_west
                assign open = pop_possible;
                assign load = advance & pop;

                always @(posedge stage_clock) begin
                    if (load)
                        data <= spill_data[255:0];
                end
            end else begin : g_next
                assign open = pop_possible | valid[j-1];
                assign load = advance & (pop | valid[j-1]);

                always @(posedge stage_clock) begin
                    if (load)
                        data <= pop ? spill_data[256*j +: 256] : stage[256*(j-1) +: 256];
                end
            end

            grf_clock_gate u_gate (
                .clk         (clk),
                .enable      (open),
                .test_enable (scan_en),
                .clk_gated   (stage_clock)
            );

            assign stage[256*j +: 256] = data;
        end
    endgenerate

    assign bus_valid = valid[3];
    assign bus_data = stage[1023:768];

endmodule
