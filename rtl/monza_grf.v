// Monza-GRF register file: eight lane slices under the scheduler channel, residency table and spill-fill engine.
module monza_grf (
    input           clk,
    input           rst_n,

    // SCAN
    input           scan_en,
    input           scan_mode,
    // Chains 32 to 35 run through the top's own flops and are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [35:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [35:0]   scan_out,

    // SCHEDULER
    input           sched_req_valid,
    output          sched_req_ready,
    input  [63:0]   sched_req_data,
    output          sched_evt_valid,
    output [15:0]   sched_evt_data,

    // LANES
    output [7:0]    lane_opnd_valid,
    output [39:0]   lane_opnd_tag,
    output [3071:0] lane_opnd_data,
    input  [7:0]    lane_wb_valid,
    input  [39:0]   lane_wb_tag,
    input  [31:0]   lane_wb_mask,
    input  [1023:0] lane_wb_data,

    // L1 PARTITION
    output          l1_req_valid,
    input           l1_req_ready,
    output          l1_req_write,
    output [39:5]   l1_req_addr,
    output [255:0]  l1_req_data,
    input           l1_rsp_valid,
    output          l1_rsp_ready,
    input  [255:0]  l1_rsp_data
);

    genvar s;

    // RESET
    // Three stages follow the synchronizer on every path, so that the slices and the top
    // leave reset in the same cycle. The third stage has one copy for each top unit and
    // each slice, placed at its load, and keep stops synthesis from merging the copies.
    wire rst_n_sync;
    reg  reset_stage1;
    reg  reset_stage2;

    grf_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (rst_n_sync)
    );

    always @(posedge clk) begin
        reset_stage1 <= rst_n_sync;
        reset_stage2 <= reset_stage1;
    end

    reg reset_sched_in;
    reg reset_issue;
    reg reset_residency;
    reg reset_engine;
    reg reset_l1_port;
    reg reset_spill_bus;
    reg reset_fill_bus;
    reg reset_events;
    reg reset_lockstep;

    (* keep *)
    always @(posedge clk) begin
        reset_sched_in <= reset_stage2;
        reset_issue <= reset_stage2;
        reset_residency <= reset_stage2;
        reset_engine <= reset_stage2;
        reset_l1_port <= reset_stage2;
        reset_spill_bus <= reset_stage2;
        reset_fill_bus <= reset_stage2;
        reset_events <= reset_stage2;
        reset_lockstep <= reset_stage2;
    end

    // Copy k sits at the rst_n pin of slice k.
    wire [7:0] rst_n_slice;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice_reset
            reg reset_stage3;

            (* keep *)
            always @(posedge clk) begin
                reset_stage3 <= reset_stage2;
            end

            assign rst_n_slice[s] = reset_stage3;
        end
    endgenerate

    assign scan_out[35:32] = 4'd0;

    // R1
    wire        live;
    wire        take;
    wire        head_valid;
    wire        head_alloc;
    wire [53:0] head_packet;
    wire [15:0] head_warp_select;
    wire [63:0] head_block_select;
    wire        late_seen;
    wire        late_next;
    wire        event_room_next;

    grf_sched_in u_sched_in (
        .clk               (clk),
        .rst_n             (reset_sched_in),
        .sched_req_valid   (sched_req_valid),
        .sched_req_ready   (sched_req_ready),
        .sched_req_data    (sched_req_data),
        .late_seen         (late_seen),
        .late_next         (late_next),
        .event_room_next   (event_room_next),
        .take              (take),
        .head_valid        (head_valid),
        .head_alloc        (head_alloc),
        .head_packet       (head_packet),
        .head_warp_select  (head_warp_select),
        .head_block_select (head_block_select),
        .live              (live)
    );

    // R2 AND BROADCAST
    wire [1:0]   row_state;
    wire [4:0]   row_count;
    wire [15:0]  row_resident;
    wire [111:0] row_phys;
    wire         row_replay;
    wire         row_filled;
    wire [7:0]   free_count;
    wire [7:0]   slack;

    wire [3:0]   update_warp;
    wire [15:0]  alloc_select;
    wire         alloc_start;
    wire [4:0]   alloc_count;
    wire         alloc_assign;
    wire [3:0]   alloc_block;
    wire         sleep_accept;
    wire         free_accept;
    wire         wake_accept;
    wire         wake_filled;
    wire [3:0]   commit_warp;
    wire         commit_read;
    wire         commit_write;
    wire         commit_replay_write;
    wire         commit_replay_value;
    wire         lost_write;
    wire [3:0]   lost_write_warp;

    wire         touch_valid;
    wire         alloc_busy;
    wire         wake_push;
    wire         wake_queue_empty;
    wire         setup_valid;
    wire [21:0]  setup_base;
    wire [7:0]   setup_threshold;
    wire         access_valid;
    wire         access_write;
    wire [1:0]   access_bank;
    wire [7:0]   access_row;

    wire         credit_return;
    wire         high_seen;
    wire [3:0]   write_return;
    wire [3:0]   write_done;
    wire         wb_valid;
    wire [4:0]   wb_tag;
    wire         overflow_all;

    wire         packet_event_valid;
    wire [3:0]   packet_event_code;
    wire [3:0]   packet_event_warp;
    wire [4:0]   packet_event_tag;
    wire         free_tag_error;
    wire [4:0]   free_tag;

    wire         req_valid;
    wire [3:0]   req_warp;
    wire [4:0]   req_tag;
    wire [2:0]   req_src_valid;
    wire [5:0]   req_src_bank;
    wire [23:0]  req_src_row;
    wire         req_dst_valid;
    wire [1:0]   req_dst_bank;
    wire [7:0]   req_dst_row;
    wire         req_eng_valid;
    wire         req_eng_write;
    wire [1:0]   req_eng_bank;
    wire [7:0]   req_eng_row;

    grf_issue u_issue (
        .clk                 (clk),
        .rst_n               (reset_issue),
        .head_valid          (head_valid),
        .head_alloc          (head_alloc),
        .head_packet         (head_packet),
        .head_warp_select    (head_warp_select),
        .head_block_select   (head_block_select),
        .take                (take),
        .row_state           (row_state),
        .row_count           (row_count),
        .row_resident        (row_resident),
        .row_phys            (row_phys),
        .row_replay          (row_replay),
        .row_filled          (row_filled),
        .free_count          (free_count),
        .slack               (slack),
        .update_warp         (update_warp),
        .alloc_select        (alloc_select),
        .alloc_start         (alloc_start),
        .alloc_count         (alloc_count),
        .alloc_assign        (alloc_assign),
        .alloc_block         (alloc_block),
        .sleep_accept        (sleep_accept),
        .free_accept         (free_accept),
        .wake_accept         (wake_accept),
        .wake_filled         (wake_filled),
        .commit_warp         (commit_warp),
        .commit_read         (commit_read),
        .commit_write        (commit_write),
        .commit_replay_write (commit_replay_write),
        .commit_replay_value (commit_replay_value),
        .lost_write          (lost_write),
        .lost_write_warp     (lost_write_warp),
        .touch_valid         (touch_valid),
        .alloc_busy          (alloc_busy),
        .wake_push           (wake_push),
        .wake_queue_empty    (wake_queue_empty),
        .setup_valid         (setup_valid),
        .setup_base          (setup_base),
        .setup_threshold     (setup_threshold),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_bank         (access_bank),
        .access_row          (access_row),
        .credit_return       (credit_return),
        .high_seen           (high_seen),
        .write_return        (write_return),
        .wb_valid            (wb_valid),
        .wb_tag              (wb_tag),
        .overflow_all        (overflow_all),
        .event_valid         (packet_event_valid),
        .event_code          (packet_event_code),
        .event_warp          (packet_event_warp),
        .event_tag           (packet_event_tag),
        .free_tag_error      (free_tag_error),
        .free_tag            (free_tag),
        .req_valid           (req_valid),
        .req_warp            (req_warp),
        .req_tag             (req_tag),
        .req_src_valid       (req_src_valid),
        .req_src_bank        (req_src_bank),
        .req_src_row         (req_src_row),
        .req_dst_valid       (req_dst_valid),
        .req_dst_bank        (req_dst_bank),
        .req_dst_row         (req_dst_row),
        .req_eng_valid       (req_eng_valid),
        .req_eng_write       (req_eng_write),
        .req_eng_bank        (req_eng_bank),
        .req_eng_row         (req_eng_row)
    );

    // RESIDENCY
    wire         read_done;
    wire [3:0]   read_done_warp;
    wire [15:0]  write_done_warp;

    wire [15:0]  engine_select;
    wire [3:0]   engine_block;
    wire [4:0]   engine_count;
    wire [15:0]  engine_resident;
    wire [6:0]   engine_phys;
    wire         mark;
    wire         release_start;
    wire         release_block;
    wire         release_end;
    wire         fill_pending;
    wire         fill_start;
    wire         fill_finish;
    wire         free_valid;
    wire [6:0]   free_phys;
    wire [3:0]   queue_warp;
    wire [15:0]  queue_select;
    wire         filled_set;
    wire         queue_resident;
    wire [15:0]  asleep;
    wire [15:0]  freeing;
    wire [15:0]  quiet;
    wire [15:0]  occupied;
    wire         free_any;
    wire [6:0]   lowest_free;

    grf_residency u_residency (
        .clk                 (clk),
        .rst_n               (reset_residency),
        .scan_en             (scan_en),
        .head_warp_select    (head_warp_select),
        .head_state          (row_state),
        .head_count          (row_count),
        .head_resident       (row_resident),
        .head_phys           (row_phys),
        .head_replay         (row_replay),
        .head_filled         (row_filled),
        .update_warp         (update_warp),
        .alloc_start         (alloc_start),
        .alloc_count         (alloc_count),
        .alloc_assign        (alloc_assign),
        .alloc_select        (alloc_select),
        .alloc_block         (alloc_block),
        .sleep_accept        (sleep_accept),
        .free_accept         (free_accept),
        .wake_accept         (wake_accept),
        .wake_filled         (wake_filled),
        .commit_warp         (commit_warp),
        .commit_read         (commit_read),
        .commit_write        (commit_write),
        .commit_replay_write (commit_replay_write),
        .commit_replay_value (commit_replay_value),
        .read_done           (read_done),
        .read_done_warp      (read_done_warp),
        .write_done          (write_done),
        .write_done_warp     (write_done_warp),
        .lost_write          (lost_write),
        .lost_write_warp     (lost_write_warp),
        .engine_select       (engine_select),
        .engine_block        (engine_block),
        .engine_count        (engine_count),
        .engine_resident     (engine_resident),
        .engine_phys         (engine_phys),
        .mark                (mark),
        .release_start       (release_start),
        .release_block       (release_block),
        .release_end         (release_end),
        .fill_pending        (fill_pending),
        .fill_start          (fill_start),
        .fill_finish         (fill_finish),
        .free_valid          (free_valid),
        .free_phys           (free_phys),
        .queue_select        (queue_select),
        .filled_set          (filled_set),
        .queue_resident      (queue_resident),
        .asleep              (asleep),
        .freeing             (freeing),
        .quiet               (quiet),
        .occupied            (occupied),
        .free_count          (free_count),
        .slack               (slack),
        .free_any            (free_any),
        .lowest_free         (lowest_free)
    );

    // ENGINE
    wire         fill_done_room;
    wire         advance;
    wire         advance_next;
    wire         request_ready;
    wire         spill_pop;
    wire [7:0]   spill_pop_slice;
    wire         spill_pop_bus;
    wire         spill_pop_next;
    wire         beat_arrive;
    wire [34:0]  spill_addr;
    wire         spill_write_offered;
    wire         fill_request;
    wire [34:0]  fill_addr;
    wire         fill_taken_drained;
    wire         fill_taken_stalled;
    wire         response_take;
    wire [1:0]   response_pair;
    wire         response_ready_next;
    wire [3:0]   fill_valid_pair;

    grf_engine u_engine (
        .clk                 (clk),
        .rst_n               (reset_engine),
        .setup_valid         (setup_valid),
        .setup_base          (setup_base),
        .setup_threshold     (setup_threshold),
        .wake_push           (wake_push),
        .wake_warp           (commit_warp),
        .wake_queue_empty    (wake_queue_empty),
        .touch_valid         (touch_valid),
        .touch_select        (head_warp_select),
        .commit_read         (commit_read),
        .commit_write        (commit_write),
        .commit_warp         (commit_warp),
        .alloc_busy          (alloc_busy),
        .alloc_assign        (alloc_assign),
        .asleep              (asleep),
        .freeing             (freeing),
        .quiet               (quiet),
        .occupied            (occupied),
        .engine_count        (engine_count),
        .engine_resident     (engine_resident),
        .engine_phys         (engine_phys),
        .queue_resident      (queue_resident),
        .free_count          (free_count),
        .free_any            (free_any),
        .lowest_free         (lowest_free),
        .engine_select       (engine_select),
        .engine_block        (engine_block),
        .queue_warp          (queue_warp),
        .queue_select        (queue_select),
        .mark                (mark),
        .release_start       (release_start),
        .release_block       (release_block),
        .release_end         (release_end),
        .fill_pending        (fill_pending),
        .fill_start          (fill_start),
        .fill_finish         (fill_finish),
        .free_valid          (free_valid),
        .free_phys           (free_phys),
        .filled_set          (filled_set),
        .fill_done_room      (fill_done_room),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_bank         (access_bank),
        .access_row          (access_row),
        .advance             (advance),
        .advance_next        (advance_next),
        .request_ready       (request_ready),
        .spill_pop           (spill_pop),
        .spill_pop_slice     (spill_pop_slice),
        .spill_pop_bus       (spill_pop_bus),
        .spill_pop_next      (spill_pop_next),
        .beat_arrive         (beat_arrive),
        .spill_addr          (spill_addr),
        .spill_write_offered (spill_write_offered),
        .fill_request        (fill_request),
        .fill_addr           (fill_addr),
        .fill_taken_drained  (fill_taken_drained),
        .fill_taken_stalled  (fill_taken_stalled),
        .response_take       (response_take),
        .response_pair       (response_pair),
        .response_ready_next (response_ready_next),
        .fill_captured       (fill_valid_pair)
    );

    // L1 PORT AND BUSES
    wire [1023:0] spill_data_slice;
    wire [1023:0] fill_data_pair;
    wire          bus_valid;
    wire [255:0]  bus_data;

    grf_l1_port u_l1_port (
        .clk                 (clk),
        .rst_n               (reset_l1_port),
        .scan_en             (scan_en),
        .l1_req_valid        (l1_req_valid),
        .l1_req_ready        (l1_req_ready),
        .l1_req_write        (l1_req_write),
        .l1_req_addr         (l1_req_addr),
        .l1_req_data         (l1_req_data),
        .l1_rsp_valid        (l1_rsp_valid),
        .l1_rsp_ready        (l1_rsp_ready),
        .bus_valid           (bus_valid),
        .bus_data            (bus_data),
        .advance             (advance),
        .advance_next        (advance_next),
        .request_ready       (request_ready),
        .beat_arrive         (beat_arrive),
        .spill_addr          (spill_addr),
        .spill_write_offered (spill_write_offered),
        .fill_request        (fill_request),
        .fill_addr           (fill_addr),
        .fill_taken_drained  (fill_taken_drained),
        .fill_taken_stalled  (fill_taken_stalled),
        .response_ready_next (response_ready_next),
        .response_take       (response_take)
    );

    grf_spill_bus u_spill_bus (
        .clk          (clk),
        .rst_n        (reset_spill_bus),
        .scan_en      (scan_en),
        .advance      (advance),
        .advance_next (advance_next),
        .pop          (spill_pop_bus),
        .pop_next     (spill_pop_next),
        .spill_data   (spill_data_slice),
        .bus_valid    (bus_valid),
        .bus_data     (bus_data)
    );

    grf_fill_bus u_fill_bus (
        .clk            (clk),
        .rst_n          (reset_fill_bus),
        .scan_en        (scan_en),
        .response_ready (l1_rsp_ready),
        .response_take  (response_take),
        .response_pair  (response_pair),
        .l1_rsp_data    (l1_rsp_data),
        .fill_valid     (fill_valid_pair),
        .fill_data      (fill_data_pair)
    );

    // EVENTS
    wire       wb_mismatch;
    wire [7:0] wb_mismatch_map;
    wire       slice_mismatch;
    wire [7:0] slice_mismatch_map;
    wire       overflow_any;

    grf_events u_events (
        .clk                (clk),
        .rst_n              (reset_events),
        .packet_valid       (packet_event_valid),
        .packet_code        (packet_event_code),
        .packet_warp        (packet_event_warp),
        .packet_tag         (packet_event_tag),
        .fill_done_valid    (filled_set),
        .fill_done_warp     (queue_warp),
        .free_tag_error     (free_tag_error),
        .free_tag           (free_tag),
        .wb_mismatch        (wb_mismatch),
        .wb_mismatch_map    (wb_mismatch_map),
        .slice_mismatch     (slice_mismatch),
        .slice_mismatch_map (slice_mismatch_map),
        .overflow           (overflow_any),
        .sched_evt_valid    (sched_evt_valid),
        .sched_evt_data     (sched_evt_data),
        .event_room_next    (event_room_next),
        .fill_done_room     (fill_done_room)
    );

    // LOCKSTEP
    wire [7:0]   tap_valid;
    wire [39:0]  tap_tag;
    wire [7:0]   credit_valid_slice;
    wire [31:0]  credit_warp_slice;
    wire [7:0]   credit_late_slice;
    wire [7:0]   credit_high_slice;
    wire [31:0]  credit_wdone_slice;
    wire [127:0] credit_wdone_warp_slice;
    wire [7:0]   credit_overflow_slice;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_tap
            grf_wb_tap u_wb_tap (
                .clk           (clk),
                .lane_wb_valid (lane_wb_valid[s]),
                .lane_wb_tag   (lane_wb_tag[5*s +: 5]),
                .tap_valid     (tap_valid[s]),
                .tap_tag       (tap_tag[5*s +: 5])
            );
        end
    endgenerate

    grf_lockstep u_lockstep (
        .clk                (clk),
        .rst_n              (reset_lockstep),
        .live               (live),
        .tap_valid          (tap_valid),
        .tap_tag            (tap_tag),
        .credit_valid       (credit_valid_slice),
        .credit_warp        (credit_warp_slice),
        .credit_late        (credit_late_slice),
        .credit_high        (credit_high_slice),
        .credit_wdone       (credit_wdone_slice),
        .credit_wdone_warp  (credit_wdone_warp_slice),
        .credit_overflow    (credit_overflow_slice),
        .wb_valid           (wb_valid),
        .wb_tag             (wb_tag),
        .wb_mismatch        (wb_mismatch),
        .wb_mismatch_map    (wb_mismatch_map),
        .credit_return      (credit_return),
        .read_done          (read_done),
        .read_done_warp     (read_done_warp),
        .write_return       (write_return),
        .write_done         (write_done),
        .write_done_warp    (write_done_warp),
        .late_seen          (late_seen),
        .late_next          (late_next),
        .high_seen          (high_seen),
        .overflow_all       (overflow_all),
        .overflow_any       (overflow_any),
        .slice_mismatch     (slice_mismatch),
        .slice_mismatch_map (slice_mismatch_map)
    );

    // SLICES
    // The lane buses pass straight between the block's pins and the slices' pins.

    grf_slice u_slice0 (
        .clk               (clk),
        .rst_n             (rst_n_slice[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[0]),
        .credit_warp       (credit_warp_slice[3:0]),
        .credit_late       (credit_late_slice[0]),
        .credit_high       (credit_high_slice[0]),
        .credit_wdone      (credit_wdone_slice[3:0]),
        .credit_wdone_warp (credit_wdone_warp_slice[15:0]),
        .credit_overflow   (credit_overflow_slice[0]),
        .spill_pop         (spill_pop_slice[0]),
        .spill_data        (spill_data_slice[127:0]),
        .fill_valid        (fill_valid_pair[0]),
        .fill_data         (fill_data_pair[127:0]),
        .lane_opnd_valid   (lane_opnd_valid[0]),
        .lane_opnd_tag     (lane_opnd_tag[4:0]),
        .lane_opnd_data    (lane_opnd_data[383:0]),
        .lane_wb_valid     (lane_wb_valid[0]),
        .lane_wb_tag       (lane_wb_tag[4:0]),
        .lane_wb_mask      (lane_wb_mask[3:0]),
        .lane_wb_data      (lane_wb_data[127:0])
    );

    grf_slice u_slice1 (
        .clk               (clk),
        .rst_n             (rst_n_slice[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[1]),
        .credit_warp       (credit_warp_slice[7:4]),
        .credit_late       (credit_late_slice[1]),
        .credit_high       (credit_high_slice[1]),
        .credit_wdone      (credit_wdone_slice[7:4]),
        .credit_wdone_warp (credit_wdone_warp_slice[31:16]),
        .credit_overflow   (credit_overflow_slice[1]),
        .spill_pop         (spill_pop_slice[1]),
        .spill_data        (spill_data_slice[255:128]),
        .fill_valid        (fill_valid_pair[0]),
        .fill_data         (fill_data_pair[255:128]),
        .lane_opnd_valid   (lane_opnd_valid[1]),
        .lane_opnd_tag     (lane_opnd_tag[9:5]),
        .lane_opnd_data    (lane_opnd_data[767:384]),
        .lane_wb_valid     (lane_wb_valid[1]),
        .lane_wb_tag       (lane_wb_tag[9:5]),
        .lane_wb_mask      (lane_wb_mask[7:4]),
        .lane_wb_data      (lane_wb_data[255:128])
    );

    grf_slice u_slice2 (
        .clk               (clk),
        .rst_n             (rst_n_slice[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[2]),
        .credit_warp       (credit_warp_slice[11:8]),
        .credit_late       (credit_late_slice[2]),
        .credit_high       (credit_high_slice[2]),
        .credit_wdone      (credit_wdone_slice[11:8]),
        .credit_wdone_warp (credit_wdone_warp_slice[47:32]),
        .credit_overflow   (credit_overflow_slice[2]),
        .spill_pop         (spill_pop_slice[2]),
        .spill_data        (spill_data_slice[383:256]),
        .fill_valid        (fill_valid_pair[1]),
        .fill_data         (fill_data_pair[383:256]),
        .lane_opnd_valid   (lane_opnd_valid[2]),
        .lane_opnd_tag     (lane_opnd_tag[14:10]),
        .lane_opnd_data    (lane_opnd_data[1151:768]),
        .lane_wb_valid     (lane_wb_valid[2]),
        .lane_wb_tag       (lane_wb_tag[14:10]),
        .lane_wb_mask      (lane_wb_mask[11:8]),
        .lane_wb_data      (lane_wb_data[383:256])
    );

    grf_slice u_slice3 (
        .clk               (clk),
        .rst_n             (rst_n_slice[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[3]),
        .credit_warp       (credit_warp_slice[15:12]),
        .credit_late       (credit_late_slice[3]),
        .credit_high       (credit_high_slice[3]),
        .credit_wdone      (credit_wdone_slice[15:12]),
        .credit_wdone_warp (credit_wdone_warp_slice[63:48]),
        .credit_overflow   (credit_overflow_slice[3]),
        .spill_pop         (spill_pop_slice[3]),
        .spill_data        (spill_data_slice[511:384]),
        .fill_valid        (fill_valid_pair[1]),
        .fill_data         (fill_data_pair[511:384]),
        .lane_opnd_valid   (lane_opnd_valid[3]),
        .lane_opnd_tag     (lane_opnd_tag[19:15]),
        .lane_opnd_data    (lane_opnd_data[1535:1152]),
        .lane_wb_valid     (lane_wb_valid[3]),
        .lane_wb_tag       (lane_wb_tag[19:15]),
        .lane_wb_mask      (lane_wb_mask[15:12]),
        .lane_wb_data      (lane_wb_data[511:384])
    );

    grf_slice u_slice4 (
        .clk               (clk),
        .rst_n             (rst_n_slice[4]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[4]),
        .credit_warp       (credit_warp_slice[19:16]),
        .credit_late       (credit_late_slice[4]),
        .credit_high       (credit_high_slice[4]),
        .credit_wdone      (credit_wdone_slice[19:16]),
        .credit_wdone_warp (credit_wdone_warp_slice[79:64]),
        .credit_overflow   (credit_overflow_slice[4]),
        .spill_pop         (spill_pop_slice[4]),
        .spill_data        (spill_data_slice[639:512]),
        .fill_valid        (fill_valid_pair[2]),
        .fill_data         (fill_data_pair[639:512]),
        .lane_opnd_valid   (lane_opnd_valid[4]),
        .lane_opnd_tag     (lane_opnd_tag[24:20]),
        .lane_opnd_data    (lane_opnd_data[1919:1536]),
        .lane_wb_valid     (lane_wb_valid[4]),
        .lane_wb_tag       (lane_wb_tag[24:20]),
        .lane_wb_mask      (lane_wb_mask[19:16]),
        .lane_wb_data      (lane_wb_data[639:512])
    );

    grf_slice u_slice5 (
        .clk               (clk),
        .rst_n             (rst_n_slice[5]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:20]),
        .scan_out          (scan_out[23:20]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[5]),
        .credit_warp       (credit_warp_slice[23:20]),
        .credit_late       (credit_late_slice[5]),
        .credit_high       (credit_high_slice[5]),
        .credit_wdone      (credit_wdone_slice[23:20]),
        .credit_wdone_warp (credit_wdone_warp_slice[95:80]),
        .credit_overflow   (credit_overflow_slice[5]),
        .spill_pop         (spill_pop_slice[5]),
        .spill_data        (spill_data_slice[767:640]),
        .fill_valid        (fill_valid_pair[2]),
        .fill_data         (fill_data_pair[767:640]),
        .lane_opnd_valid   (lane_opnd_valid[5]),
        .lane_opnd_tag     (lane_opnd_tag[29:25]),
        .lane_opnd_data    (lane_opnd_data[2303:1920]),
        .lane_wb_valid     (lane_wb_valid[5]),
        .lane_wb_tag       (lane_wb_tag[29:25]),
        .lane_wb_mask      (lane_wb_mask[23:20]),
        .lane_wb_data      (lane_wb_data[767:640])
    );

    grf_slice u_slice6 (
        .clk               (clk),
        .rst_n             (rst_n_slice[6]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[27:24]),
        .scan_out          (scan_out[27:24]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[6]),
        .credit_warp       (credit_warp_slice[27:24]),
        .credit_late       (credit_late_slice[6]),
        .credit_high       (credit_high_slice[6]),
        .credit_wdone      (credit_wdone_slice[27:24]),
        .credit_wdone_warp (credit_wdone_warp_slice[111:96]),
        .credit_overflow   (credit_overflow_slice[6]),
        .spill_pop         (spill_pop_slice[6]),
        .spill_data        (spill_data_slice[895:768]),
        .fill_valid        (fill_valid_pair[3]),
        .fill_data         (fill_data_pair[895:768]),
        .lane_opnd_valid   (lane_opnd_valid[6]),
        .lane_opnd_tag     (lane_opnd_tag[34:30]),
        .lane_opnd_data    (lane_opnd_data[2687:2304]),
        .lane_wb_valid     (lane_wb_valid[6]),
        .lane_wb_tag       (lane_wb_tag[34:30]),
        .lane_wb_mask      (lane_wb_mask[27:24]),
        .lane_wb_data      (lane_wb_data[895:768])
    );

    grf_slice u_slice7 (
        .clk               (clk),
        .rst_n             (rst_n_slice[7]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[31:28]),
        .scan_out          (scan_out[31:28]),
        .req_valid         (req_valid),
        .req_warp          (req_warp),
        .req_tag           (req_tag),
        .req_src_valid     (req_src_valid),
        .req_src_bank      (req_src_bank),
        .req_src_row       (req_src_row),
        .req_dst_valid     (req_dst_valid),
        .req_dst_bank      (req_dst_bank),
        .req_dst_row       (req_dst_row),
        .req_eng_valid     (req_eng_valid),
        .req_eng_write     (req_eng_write),
        .req_eng_bank      (req_eng_bank),
        .req_eng_row       (req_eng_row),
        .credit_valid      (credit_valid_slice[7]),
        .credit_warp       (credit_warp_slice[31:28]),
        .credit_late       (credit_late_slice[7]),
        .credit_high       (credit_high_slice[7]),
        .credit_wdone      (credit_wdone_slice[31:28]),
        .credit_wdone_warp (credit_wdone_warp_slice[127:112]),
        .credit_overflow   (credit_overflow_slice[7]),
        .spill_pop         (spill_pop_slice[7]),
        .spill_data        (spill_data_slice[1023:896]),
        .fill_valid        (fill_valid_pair[3]),
        .fill_data         (fill_data_pair[1023:896]),
        .lane_opnd_valid   (lane_opnd_valid[7]),
        .lane_opnd_tag     (lane_opnd_tag[39:35]),
        .lane_opnd_data    (lane_opnd_data[3071:2688]),
        .lane_wb_valid     (lane_wb_valid[7]),
        .lane_wb_tag       (lane_wb_tag[39:35]),
        .lane_wb_mask      (lane_wb_mask[31:28]),
        .lane_wb_data      (lane_wb_data[1023:896])
    );

endmodule
