// Lockstep checks on the eight writeback copies and on the slices' returns.
module grf_lockstep (
    input              clk,
    input              rst_n,
    input              live,

    // WRITEBACK TAPS
    input      [7:0]   tap_valid,
    input      [39:0]  tap_tag,

    // SLICE RETURNS
    input      [7:0]   credit_valid,
    input      [31:0]  credit_warp,
    input      [7:0]   credit_late,
    input      [7:0]   credit_high,
    input      [31:0]  credit_wdone,
    input      [127:0] credit_wdone_warp,
    input      [7:0]   credit_overflow,

    // WRITEBACK OF SLICE 0
    output             wb_valid,
    output     [4:0]   wb_tag,
    output reg         wb_mismatch,
    output reg [7:0]   wb_mismatch_map,

    // RETURNS SEEN BY ALL SLICES
    output reg         credit_return,      // every slice returned a credit
    output reg         read_done,
    output reg [3:0]   read_done_warp,
    output     [3:0]   write_return,       // every slice wrote a buffered write of bank k
    output reg [3:0]   write_done,
    output reg [15:0]  write_done_warp,
    output             late_seen,
    output             late_next,          // late_seen of the next cycle
    output             high_seen,
    output             overflow_all,
    output             overflow_any,
    output reg         slice_mismatch,
    output reg [7:0]   slice_mismatch_map
);

    genvar s;
    genvar k;

    // RETURNS FOR THE COUNTERS
    // Each half of the strip is reduced on its own side, so that one set of flags crosses
    // the centre. Without keep, synthesis merged one half into the other's gate, which
    // the placer then set beside the west slices, and the east slices' returns crossed
    // the centre twice (run top-r8).
    (* keep *) wire [3:0] west_wdone;
    (* keep *) wire [3:0] east_wdone;
    (* keep *) wire       west_valid;
    (* keep *) wire       east_valid;
    (* keep *) wire       west_late;
    (* keep *) wire       east_late;
    (* keep *) wire       west_high;
    (* keep *) wire       east_high;
    (* keep *) wire       west_overflow_all;
    (* keep *) wire       east_overflow_all;
    (* keep *) wire       west_overflow_any;
    (* keep *) wire       east_overflow_any;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_wdone
            assign west_wdone[k] = credit_wdone[k] & credit_wdone[4+k] & credit_wdone[8+k] & credit_wdone[12+k];
            assign east_wdone[k] = credit_wdone[16+k] & credit_wdone[20+k] & credit_wdone[24+k] & credit_wdone[28+k];
        end
    endgenerate

    assign west_valid = &credit_valid[3:0];
    assign east_valid = &credit_valid[7:4];
    assign west_late = |credit_late[3:0];
    assign east_late = |credit_late[7:4];
    assign west_high = |credit_high[3:0];
    assign east_high = |credit_high[7:4];
    assign west_overflow_all = &credit_overflow[3:0];
    assign east_overflow_all = &credit_overflow[7:4];
    assign west_overflow_any = |credit_overflow[3:0];
    assign east_overflow_any = |credit_overflow[7:4];

    reg [3:0] return_wdone;
    reg       return_late;
    reg       return_high;
    reg       return_overflow_all;
    reg       return_overflow_any;

    assign late_next = west_late | east_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            return_wdone <= 4'd0;
            return_late <= 1'b0;
            return_high <= 1'b0;
            return_overflow_all <= 1'b0;
            return_overflow_any <= 1'b0;
        end else begin
            credit_return <= west_valid & east_valid;
            return_wdone <= west_wdone & east_wdone;
            return_late <= late_next;
            return_high <= west_high | east_high;
            return_overflow_all <= west_overflow_all & east_overflow_all;
            return_overflow_any <= west_overflow_any | east_overflow_any;
        end
    end

    assign write_return = return_wdone;
    assign late_seen = return_late;
    assign high_seen = return_high;
    assign overflow_all = return_overflow_all;
    assign overflow_any = return_overflow_any;

    // A read or write is counted done only when all eight slices return it in the same
    // cycle. A slice out of step leaves the count high and raises SLICE_MISMATCH.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            write_done <= 4'd0;
        end else begin
            read_done <= credit_return;
            write_done <= return_wdone;
        end
    end

    // COPIES BESIDE EACH SLICE
    // Every slice's writeback tap and returns are registered in the strip above it. Warp
    // fields are cleared beside a low valid bit, because the slices do not reset them.
    wire [47:0]  tap_copy;
    wire [199:0] return_copy;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_copy
            reg        copy_valid;
            reg [4:0]  copy_tag;
            reg        copy_credit;
            reg [3:0]  copy_warp;
            reg [3:0]  copy_wdone;
            reg [15:0] copy_wdone_warp;

            wire [3:0] wdone = credit_wdone[4*s +: 4];

            always @(posedge clk) begin
                copy_valid <= tap_valid[s];
                copy_tag <= tap_tag[5*s +: 5];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    copy_credit <= 1'b0;
                    copy_wdone <= 4'd0;
                end else begin
                    copy_credit <= credit_valid[s];
                    copy_wdone <= wdone;
                end
            end

            always @(posedge clk) begin
                copy_warp <= credit_warp[4*s +: 4] & {4{credit_valid[s]}};
                copy_wdone_warp <= credit_wdone_warp[16*s +: 16] & {{4{wdone[3]}}, {4{wdone[2]}}, {4{wdone[1]}}, {4{wdone[0]}}};
            end

            assign tap_copy[6*s +: 6] = {copy_valid, copy_tag};
            assign return_copy[25*s +: 25] = {copy_credit, copy_warp, copy_wdone, copy_wdone_warp};
        end
    endgenerate

    // SLICE 0 AS REFERENCE
    // Slice 0's copies are the one set that runs the length of the strip: to the other
    // slices' comparisons, to R2 for the tag release, and to the outstanding counts.
    wire [5:0]  tap_reference = tap_copy[5:0];
    wire [24:0] return_reference = return_copy[24:0];

    always @(posedge clk) begin
        read_done_warp <= return_reference[23:20];
        write_done_warp <= return_reference[15:0];
    end

    // Taps follow the lanes from the cycle after the block leaves reset, and a copy
    // counts once it was taken in such a cycle.
    reg taking;
    reg comparing;
    reg compared;
    reg settled;

    always @(posedge clk) begin
        if (!rst_n) begin
            taking <= 1'b0;
            comparing <= 1'b0;
            compared <= 1'b0;
            settled <= 1'b0;
        end else begin
            taking <= live;
            comparing <= taking;
            compared <= comparing;
            settled <= compared;
        end
    end

    assign wb_valid = tap_reference[5] & comparing;
    assign wb_tag = tap_reference[4:0];

    // COMPARISONS
    // Each slice is compared with the reference beside its own copies, and only one
    // registered flag per slice and check returns to the centre. The reference is registered
    // again at the centre for the east slices, which hold their own copies a cycle to match.
    // The west slices hold their flags a cycle instead, so that all flags of one cycle's
    // returns arrive together.
    reg [30:0] reference_centre;
    reg [7:1]  tap_differs;
    reg [7:1]  return_differs;

    always @(posedge clk) begin
        reference_centre <= {tap_reference, return_reference};
    end

    generate
        for (s = 1; s < 8; s = s + 1) begin : g_compare
            if (s < 4) begin : g_west
                reg tap_early;
                reg return_early;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        tap_early <= 1'b0;
                        return_early <= 1'b0;
                        tap_differs[s] <= 1'b0;
                        return_differs[s] <= 1'b0;
                    end else begin
                        tap_early <= tap_copy[6*s +: 6] != tap_reference;
                        return_early <= return_copy[25*s +: 25] != return_reference;
                        tap_differs[s] <= tap_early;
                        return_differs[s] <= return_early;
                    end
                end
            end else begin : g_east
                reg [5:0]  tap_held;
                reg [24:0] return_held;

                always @(posedge clk) begin
                    tap_held <= tap_copy[6*s +: 6];
                    return_held <= return_copy[25*s +: 25];
                end

                always @(posedge clk) begin
                    if (!rst_n) begin
                        tap_differs[s] <= 1'b0;
                        return_differs[s] <= 1'b0;
                    end else begin
                        tap_differs[s] <= tap_held != reference_centre[30:25];
                        return_differs[s] <= return_held != reference_centre[24:0];
                    end
                end
            end
        end
    endgenerate

    // MISMATCH MAPS AT THE CENTRE
    // The flags from the far slices are registered at the centre before the event queue
    // merges them. Mismatch events have no fixed order, so these cycles are free.
    wire [7:1] tap_seen = tap_differs & {7{settled}};

    always @(posedge clk) begin
        if (!rst_n) begin
            wb_mismatch <= 1'b0;
            slice_mismatch <= 1'b0;
        end else begin
            wb_mismatch <= |tap_seen;
            slice_mismatch <= |return_differs;
        end
    end

    always @(posedge clk) begin
        wb_mismatch_map <= {tap_seen, 1'b0};
        slice_mismatch_map <= {return_differs, 1'b0};
    end

endmodule
