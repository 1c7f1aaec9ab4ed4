`timescale 1ns/1ps
`include "grf_defs.vh"

package grf_model_pkg;

  // SIZES
  localparam int SLICES      = 8;
  localparam int WARPS       = 16;
  localparam int BLOCKS      = 16;
  localparam int PHYS_BLOCKS = 128;
  localparam int TAGS        = 32;
  localparam int COLLECTORS  = `GRF_COLLECTORS;
  localparam int QUEUE_SLOTS = 4;
  localparam int CREDITS     = COLLECTORS + QUEUE_SLOTS;
  localparam int WBUF_DEPTH  = 16;
  localparam int HIGH_MARK   = 8;
  localparam int BEATS       = 32;

  // PACKET KINDS
  localparam int K_NOP   = 0;
  localparam int K_ISSUE = 1;
  localparam int K_ALLOC = 2;
  localparam int K_FREE  = 3;
  localparam int K_SLEEP = 4;
  localparam int K_WAKE  = 5;
  localparam int K_SETUP = 6;

  // EVENT CODES
  localparam int EV_REPLAY         = 1;
  localparam int EV_FILL_DONE      = 2;
  localparam int EV_WAKE_REFUSED   = 3;
  localparam int EV_ALLOC_REFUSED  = 4;
  localparam int EV_TAG_BUSY       = 5;
  localparam int EV_ILLEGAL        = 6;
  localparam int EV_WB_FREE_TAG    = 7;
  localparam int EV_WB_MISMATCH    = 8;
  localparam int EV_SLICE_MISMATCH = 9;
  localparam int EV_OVERFLOW       = 10;

  // BOUNDS
  localparam int EVENT_BOUND   = 48;   // cause to event
  localparam int READ_BOUND    = 64;   // acceptance to operands while the engine is busy
  localparam int FILL_BOUND    = 64;   // last fill beat to FILL_DONE
  localparam int SETTLE_GAP    = 32;   // quiet cycles before the engine counts as idle
  localparam int WRITE_GAP     = 48;   // writeback to array write, upper bound while inexact
  localparam int RELEASE_GAP   = 48;   // zero counts to released blocks
  localparam int RACE_GAP      = 24;   // a spill decided before a WAKE may start this much later
  localparam int RACE_BOUND    = 1000; // WAKE to FILL_DONE when the WAKE met a spill of its warp

  typedef enum int {W_FREE, W_AWAKE, W_ASLEEP, W_FREEING} warp_state_e;
  typedef enum int {B_UNALLOC, B_RESIDENT, B_SPILLING, B_AWAY, B_FILLING} block_state_e;

  typedef struct {
    logic          rst_low;    // rst_n low at some time in the cycle
    logic          rst_n;      // rst_n at the edge
    logic          req_valid;
    logic          req_ready;
    logic [63:0]   req_data;
    logic          evt_valid;
    logic [15:0]   evt_data;
    logic [7:0]    opnd_valid;
    logic [39:0]   opnd_tag;
    logic [3071:0] opnd_data;
    logic [7:0]    wb_valid;
    logic [39:0]   wb_tag;
    logic [31:0]   wb_mask;
    logic [1023:0] wb_data;
    logic          l1_req_valid;
    logic          l1_req_ready;
    logic          l1_req_write;
    logic [34:0]   l1_req_addr;
    logic [255:0]  l1_req_data;
    logic          l1_rsp_valid;
    logic          l1_rsp_ready;
    logic [255:0]  l1_rsp_data;
  } port_sample_t;

  typedef struct {
    logic [63:0] data;
    int          accept;
  } packet_t;

  typedef struct {
    int       warp;
    int       tag;
    int       accept;
    int       eff;         // acceptance as R2 saw it: R2 cycle less one
    bit       exact_eff;
    bit [2:0] src_valid;
    int       src_reg [3];
    int       grant [3];
    int       dispatch;    // cycle of lane_opnd_valid
    bit       has_dst;
  } read_t;

  typedef struct {
    int warp;
    int reg_num;
    int bank;
    int t;
  } wentry_t;

  typedef struct {
    int          t;
    int          warp;
    int          reg_num;
    bit [31:0]   mask;
    bit [1023:0] data;
  } version_t;

  typedef struct {
    bit  held;        // top view, from R2 to the writeback
    int  warp;
    int  reg_num;
    int  accept;
    int  r2;
    int  rid;         // the read that carries it, or -1
    int  earliest;    // first cycle for the writeback, -1 while unknown
    int  released;    // cycle of the writeback that released the tag
  } dst_t;

  typedef struct {
    bit    valid;
    int    rid;
    bit    has_dst;
    int    tag;
    int    warp;
    int    reg_num;
  } request_t;

  typedef struct {
    logic [15:0] data;
    int          cause;
    int          accept;
    bit          optional;
  } event_t;

  typedef struct {
    int warp;
    int due;
    int cause;
  } fill_done_t;

  // PACKETS
  function automatic logic [63:0] pkt_issue(int warp, int tag, bit restart,
                                            bit [2:0] src_valid, int src0, int src1, int src2,
                                            bit dst_valid, int dst);
    logic [63:0] p;
    p = '0;
    p[63:60] = K_ISSUE;
    p[59:56] = warp[3:0];
    p[55:51] = tag[4:0];
    p[50] = restart;
    p[49] = src_valid[0];
    if (src_valid[0]) p[48:42] = src0[6:0];
    p[41] = src_valid[1];
    if (src_valid[1]) p[40:34] = src1[6:0];
    p[33] = src_valid[2];
    if (src_valid[2]) p[32:26] = src2[6:0];
    p[25] = dst_valid;
    if (dst_valid) p[24:18] = dst[6:0];
    return p;
  endfunction

  function automatic logic [63:0] pkt_alloc(int warp, int blocks);
    logic [63:0] p;
    p = '0;
    p[63:60] = K_ALLOC;
    p[59:56] = warp[3:0];
    p[4:0] = blocks[4:0];
    return p;
  endfunction

  function automatic logic [63:0] pkt_warp(int kind, int warp);
    logic [63:0] p;
    p = '0;
    p[63:60] = kind[3:0];
    p[59:56] = warp[3:0];
    return p;
  endfunction

  function automatic logic [63:0] pkt_setup(logic [21:0] base, int threshold);
    logic [63:0] p;
    p = '0;
    p[63:60] = K_SETUP;
    p[39:18] = base;
    p[7:0] = threshold[7:0];
    return p;
  endfunction

  function automatic int bank_of(int warp, int reg_num);
    return (reg_num + warp) & 3;
  endfunction

  function automatic logic [15:0] ev_word(int code, int warp, int low);
    logic [15:0] e;
    e = '0;
    e[15:12] = code[3:0];
    e[11:8] = warp[3:0];
    e[7:0] = low[7:0];
    return e;
  endfunction

  class grf_model;

    // LATENCIES THE INTERFACE LEAVES OPEN
    int credit_lat   = 2;   // lane_opnd cycle to the credit being free in R2
    int high_lat     = 1;   // buffer count cycle to the R2 hold
    int done_lat     = 3;   // write grant cycle to its entry being free in R2
    int late_lat     = 2;   // late collector cycle to sched_req_ready low
    int write_age    = 2;   // cycles in the buffer before a write wins over reads
    bit step2_new    = 1;   // the read allocated this cycle counts as holding a collector
    int alloc_extra  = 1;   // R2 cycles held by an ALLOC beyond one per block

    // STATUS
    int    debug_from = -1;
    int    cycle;
    bit    running;
    bit    exact;           // slice timing predicted cycle by cycle
    bit    broken;          // lockstep deliberately broken, checks off until reset
    string errors[$];

    // RESET TRACKING
    int    fall_edges;
    int    high_edges;

    // SCHEDULER FRONT END
    packet_t   r1[$];
    request_t  r2_req;
    request_t  r3_req;
    int        credits;
    int        credit_ret[$];
    int        alloc_busy_until;
    int        last_late_low;
    bit        late_ring [8];
    int        count_ring [8];
    int        writes_in_flight;    // destinations past R2 whose entries R2 still counts
    int        entry_ret[$];        // cycles in which R2 sees a write done
    int        last_transfer;
    int        accepts[$];

    // WARPS AND BLOCKS
    warp_state_e  wstate [WARPS];
    block_state_e blk [WARPS][BLOCKS];
    bit           replay_mode [WARPS];
    bit           fill_pending [WARPS];
    bit           fill_done_seen [WARPS];
    int           wake_seq [WARPS];
    int           wake_cycle [WARPS];
    int           wake_count;
    int           warp_reads [WARPS];
    int           warp_writes [WARPS];
    int           busy_until [WARPS];
    int           last_read_done [WARPS];
    int           last_wb [WARPS];
    int           zero_since [WARPS];
    logic [21:0]  spill_base;
    int           threshold;
    int           old_threshold;       // before the last SETUP
    int           threshold_set;       // cycle of the last SETUP
    int           last_f;              // F, V and P at the last fit test
    int           last_v;
    int           last_p;

    // ENGINE TRACKING
    bit [31:0]    spill_beats [WARPS][BLOCKS];
    bit [31:0]    fill_beats [WARPS][BLOCKS];
    int           fill_rsp [WARPS][BLOCKS];
    int           spill_done_at [WARPS][BLOCKS];
    int           l1_reads[$];          // block (warp * 16 + block) of each read in flight
    int           last_l1;

    // TAGS
    dst_t         dst [TAGS];
    bit           stag_held [TAGS];
    int           stag_warp [TAGS];
    int           stag_reg [TAGS];
    int           tag_reads [TAGS];     // accepted reads not yet dispatched or dropped

    // SLICE
    read_t        reads [int];
    int           next_rid;
    int           coll[$];
    int           rq[$];
    wentry_t      wbuf[$];
    int           pred_rid;             // read due on lane_opnd in the next cycle
    int           pend_tag [TAGS];      // reads in flight while inexact, by tag

    // VALUES
    bit [1023:0]  val [WARPS][128];
    bit [31:0]    known [WARPS][128];
    version_t     hist[$];

    // EVENTS
    event_t       s1q[$];
    fill_done_t   fdq[$];
    event_t       errq[$];
    int           last_event;

    // OBSERVATIONS FOR THE TESTS
    int           seen_latency [TAGS];
    int           seen_dispatch [TAGS];
    int           dropped_issues[$];    // acceptance cycles of the ISSUEs that R2 dropped
    int           dispatched;
    int           last_dispatch;
    int           wb_count;
    int           last_wb_any;
    logic [15:0]  event_log[$];
    int           event_cycle[$];
    logic [3071:0] opnd_last;
    logic [39:0]  opnd_tag_last;
    bit           opnd_last_ok;
    bit           opnd_seen;            // operands sent since power-up, so the tags are defined
    int           spills_done;
    int           fills_done;
    int           exact_cycles;
    int           max_buffered;
    int           credit_holds;
    int           high_holds;
    int           entry_holds;
    int           alloc_holds;
    int           late_lows;
    int           ready_checks;
    int           words_checked;

    function new();
      cycle = 0;
      running = 0;
      fall_edges = 0;
      high_edges = 0;
      clear_state();
    endfunction

    // STATE
    function void clear_state();
      exact = 1;
      broken = 0;
      r1.delete();
      r2_req = '{default: 0};
      r3_req = '{default: 0};
      credits = CREDITS;
      credit_ret.delete();
      alloc_busy_until = -1;
      last_late_low = -100;
      foreach (late_ring[i]) late_ring[i] = 0;
      foreach (count_ring[i]) count_ring[i] = 0;
      writes_in_flight = 0;
      entry_ret.delete();
      last_transfer = -100;
      accepts.delete();
      for (int w = 0; w < WARPS; w++) begin
        wstate[w] = W_FREE;
        replay_mode[w] = 0;
        fill_pending[w] = 0;
        fill_done_seen[w] = 0;
        wake_seq[w] = 0;
        wake_cycle[w] = -100;
        warp_reads[w] = 0;
        warp_writes[w] = 0;
        busy_until[w] = -100;
        last_read_done[w] = -100;
        last_wb[w] = -100;
        zero_since[w] = -1;
        for (int b = 0; b < BLOCKS; b++) begin
          blk[w][b] = B_UNALLOC;
          spill_beats[w][b] = 0;
          fill_beats[w][b] = 0;
          fill_rsp[w][b] = 0;
          spill_done_at[w][b] = -100;
        end
        for (int r = 0; r < 128; r++) known[w][r] = 0;
      end
      wake_count = 0;
      spill_base = '0;
      threshold = 128;
      old_threshold = 128;
      threshold_set = -100;
      l1_reads.delete();
      last_l1 = -100;
      for (int t = 0; t < TAGS; t++) begin
        dst[t] = '{held: 0, warp: 0, reg_num: 0, accept: 0, r2: 0, rid: -1, earliest: -1, released: -100};
        stag_held[t] = 0;
        stag_warp[t] = 0;
        stag_reg[t] = 0;
        tag_reads[t] = 0;
        pend_tag[t] = -1;
        seen_latency[t] = -1;
        seen_dispatch[t] = -1;
      end
      reads.delete();
      next_rid = 0;
      coll.delete();
      rq.delete();
      wbuf.delete();
      pred_rid = -1;
      hist.delete();
      dropped_issues.delete();
      s1q.delete();
      fdq.delete();
      errq.delete();
      last_event = -100;
      last_dispatch = -100;
      last_wb_any = -100;
      opnd_last_ok = 0;
    endfunction

    function void fail(string msg);
      errors.push_back($sformatf("cycle %0d: %s", cycle, msg));
    endfunction

    // VALUES
    function void value_at(int w, int r, int x, output bit [1023:0] data, output bit [31:0] kn);
      data = val[w][r];
      kn = known[w][r];
      foreach (hist[i]) begin
        if (hist[i].warp == w && hist[i].reg_num == r && hist[i].t <= x) begin
          for (int l = 0; l < 32; l++)
            if (hist[i].mask[l]) data[32*l +: 32] = hist[i].data[32*l +: 32];
          kn |= hist[i].mask;
        end
      end
    endfunction

    function void commit_history();
      int limit;
      limit = cycle;
      foreach (r1[i]) if (r1[i].accept + 1 < limit) limit = r1[i].accept + 1;
      foreach (reads[rid]) if (reads[rid].accept + 1 < limit) limit = reads[rid].accept + 1;
      while (hist.size() > 0 && hist[0].t <= limit) begin
        version_t v;
        v = hist.pop_front();
        for (int l = 0; l < 32; l++)
          if (v.mask[l]) val[v.warp][v.reg_num][32*l +: 32] = v.data[32*l +: 32];
        known[v.warp][v.reg_num] |= v.mask;
      end
    endfunction

    // COUNTS FOR THE FIT RULE
    function int held_blocks();
      int n;
      n = 0;
      for (int w = 0; w < WARPS; w++)
        for (int b = 0; b < BLOCKS; b++)
          if (blk[w][b] == B_RESIDENT || blk[w][b] == B_SPILLING || blk[w][b] == B_FILLING) n++;
      return n;
    endfunction

    // V keeps a block whose spill has started until the spill ends, whatever its warp does
    function int v_blocks();
      int n;
      n = 0;
      for (int w = 0; w < WARPS; w++)
        for (int b = 0; b < BLOCKS; b++)
          if (blk[w][b] == B_SPILLING) n++;
          else if ((wstate[w] == W_ASLEEP || wstate[w] == W_FREEING) && blk[w][b] == B_RESIDENT) n++;
      return n;
    endfunction

    // P drops a block as soon as its fill has taken a physical block
    function int p_blocks();
      int n;
      n = 0;
      for (int w = 0; w < WARPS; w++)
        if (wstate[w] == W_AWAKE)
          for (int b = 0; b < BLOCKS; b++)
            if (blk[w][b] == B_AWAY || blk[w][b] == B_SPILLING) n++;
      return n;
    endfunction

    function bit engine_work();
      bit victims;
      victims = 0;
      for (int w = 0; w < WARPS; w++)
        for (int b = 0; b < BLOCKS; b++) begin
          if (blk[w][b] == B_SPILLING || blk[w][b] == B_FILLING) return 1;
          if (wstate[w] == W_AWAKE && blk[w][b] == B_AWAY) return 1;
          if (wstate[w] == W_ASLEEP && blk[w][b] == B_RESIDENT) victims = 1;
        end
      return victims && held_blocks() > threshold;
    endfunction

    function bit settled();
      if (engine_work()) return 0;
      if (fdq.size() > 0) return 0;
      if (l1_reads.size() > 0) return 0;
      if (cycle - last_l1 < SETTLE_GAP) return 0;
      for (int w = 0; w < WARPS; w++) begin
        if (wstate[w] == W_FREEING) return 0;
        if (wstate[w] == W_AWAKE && fill_pending[w]) return 0;
        for (int b = 0; b < BLOCKS; b++)
          if (cycle - spill_done_at[w][b] < SETTLE_GAP) return 0;
      end
      return 1;
    endfunction

    function bit warp_in_r1(int w);
      foreach (r1[i]) if (r1[i].data[63:60] == K_ISSUE && r1[i].data[59:56] == w) return 1;
      return 0;
    endfunction

    function bit warp_idle(int w);
      return warp_reads[w] == 0 && warp_writes[w] == 0 && cycle >= busy_until[w];
    endfunction

    // A warp that the scheduler can issue to without any doubt about residency
    function bit warp_usable(int w);
      if (wstate[w] != W_AWAKE || replay_mode[w] || fill_pending[w] || !fill_done_seen[w]) return 0;
      for (int b = 0; b < BLOCKS; b++)
        if (blk[w][b] != B_RESIDENT && blk[w][b] != B_UNALLOC) return 0;
      return 1;
    endfunction

    function int blocks_of(int w);
      int n;
      n = 0;
      for (int b = 0; b < BLOCKS; b++) if (blk[w][b] != B_UNALLOC) n++;
      return n;
    endfunction

    function bit tag_free_for_dst(int t);
      return !dst[t].held && tag_reads[t] == 0 && cycle >= dst[t].released + 3;
    endfunction

    function bit tag_free_for_read(int t);
      return !dst[t].held && tag_reads[t] == 0;
    endfunction

    function bit reads_in_flight();
      foreach (tag_reads[t]) if (tag_reads[t] != 0) return 1;
      return r1.size() > 0 || r2_req.valid || r3_req.valid;
    endfunction

    function bit quiet();
      if (reads_in_flight()) return 0;
      foreach (dst[t]) if (dst[t].held) return 0;
      if (s1q.size() > 0 || errq.size() > 0) return 0;
      if (cycle - last_wb_any < 24 || cycle - last_dispatch < 8) return 0;
      return 1;
    endfunction

    function int pending_events();
      int n;
      n = s1q.size();
      foreach (fdq[i]) if (fdq[i].due >= 0) n++;
      foreach (errq[i]) if (!errq[i].optional) n++;
      return n;
    endfunction

    // EVENTS
    function void push_s1(int code, int warp, int tag, int accept);
      event_t e;
      e.data = ev_word(code, warp, tag);
      e.cause = cycle;
      e.accept = accept;
      e.optional = 0;
      s1q.push_back(e);
    endfunction

    function void push_error(int code, int warp, int low);
      event_t e;
      e.data = ev_word(code, warp, low);
      e.cause = cycle;
      e.accept = cycle;
      e.optional = 0;
      errq.push_back(e);
    endfunction

    function void proof_of_passage(int accept);
      for (int t = 0; t < TAGS; t++)
        if (dst[t].held && dst[t].rid < 0 && dst[t].earliest < 0 && dst[t].accept < accept)
          dst[t].earliest = cycle + 2;
    endfunction

    // R1 holds two packets, so once two younger packets are accepted an ISSUE has passed R2
    function void proof_by_acceptance();
      for (int t = 0; t < TAGS; t++) begin
        int younger;
        if (!dst[t].held || dst[t].rid >= 0 || dst[t].earliest >= 0) continue;
        younger = 0;
        foreach (accepts[i])
          if (accepts[i] > dst[t].accept) begin
            younger++;
            if (younger == 2) begin
              dst[t].earliest = accepts[i] + 2;
              break;
            end
          end
      end
    endfunction

    function void check_event(port_sample_t s);
      logic [15:0] d;
      int code;
      if (s.evt_valid !== 1'b1) return;
      d = s.evt_data;
      code = d[15:12];
      event_log.push_back(d);
      event_cycle.push_back(cycle);
      last_event = cycle;
      if (broken) return;
      case (code)
        EV_REPLAY, EV_WAKE_REFUSED, EV_ALLOC_REFUSED, EV_TAG_BUSY, EV_ILLEGAL: begin
          if (s1q.size() == 0) begin
            fail($sformatf("unexpected event %04h", d));
            return;
          end
          if (s1q[0].data !== d) begin
            fail($sformatf("event %04h, expected %04h next", d, s1q[0].data));
            return;
          end
          if (!exact) proof_of_passage(s1q[0].accept);
          void'(s1q.pop_front());
        end
        EV_FILL_DONE: begin
          int w;
          if (fdq.size() == 0) begin
            fail($sformatf("unexpected FILL_DONE %04h", d));
            return;
          end
          w = fdq[0].warp;
          if (d !== ev_word(EV_FILL_DONE, w, 0)) begin
            fail($sformatf("event %04h, expected FILL_DONE %04h next", d, ev_word(EV_FILL_DONE, w, 0)));
            return;
          end
          if (fdq[0].due == -1 || (fdq[0].due == -2 && !fill_complete(w))) begin
            fail($sformatf("FILL_DONE for warp %0d before all its fill beats arrived", w));
            return;
          end
          void'(fdq.pop_front());
          finish_fill(w);
        end
        EV_WB_FREE_TAG, EV_WB_MISMATCH, EV_SLICE_MISMATCH, EV_OVERFLOW: begin
          bit found;
          found = 0;
          for (int i = 0; i < errq.size(); i++) begin
            if (errq[i].data[15:12] != code) continue;
            if (errq[i].data === d) begin
              found = 1;
              errq.delete(i);
              break;
            end
            if (!errq[i].optional) break;
          end
          if (!found) begin
            fail($sformatf("unexpected error event %04h", d));
            return;
          end
          // merged occurrences
          for (int i = errq.size() - 1; i >= 0; i--) begin
            if (errq[i].data[15:12] != code) continue;
            if (errq[i].cause <= cycle - 3) errq.delete(i);
            else errq[i].optional = 1;
          end
        end
        default: fail($sformatf("event with unknown code %04h", d));
      endcase
    endfunction

    function void event_timeouts();
      if (s1q.size() > 0 && cycle > s1q[0].cause + EVENT_BOUND)
        fail($sformatf("event %04h missing, caused in cycle %0d", s1q[0].data, s1q[0].cause));
      if (fdq.size() > 0 && fdq[0].due >= 0 && cycle > fdq[0].due + FILL_BOUND)
        fail($sformatf("FILL_DONE for warp %0d missing", fdq[0].warp));
      if (fdq.size() > 0 && fdq[0].due == -2 && cycle > fdq[0].cause + RACE_BOUND)
        fail($sformatf("FILL_DONE for warp %0d missing after a WAKE during its spill", fdq[0].warp));
      for (int i = errq.size() - 1; i >= 0; i--)
        if (cycle > errq[i].cause + EVENT_BOUND) begin
          if (!errq[i].optional)
            fail($sformatf("event %04h missing, caused in cycle %0d", errq[i].data, errq[i].cause));
          errq.delete(i);
        end
    endfunction

    // ENGINE
    function void finish_fill(int w);
      for (int b = 0; b < BLOCKS; b++)
        if (blk[w][b] == B_FILLING) begin
          blk[w][b] = B_RESIDENT;
          fill_beats[w][b] = 0;
          fill_rsp[w][b] = 0;
          fills_done++;
        end
      fill_pending[w] = 0;
      fill_done_seen[w] = 1;
    endfunction

    function bit fill_complete(int w);
      for (int b = 0; b < BLOCKS; b++) begin
        if (blk[w][b] == B_AWAY) return 0;
        if (blk[w][b] == B_FILLING && fill_rsp[w][b] < BEATS) return 0;
      end
      return 1;
    endfunction

    function void spill_beat(int w, int b, int beat, logic [255:0] data);
      int r;
      int j;
      bit [1023:0] v;
      bit [31:0] kn;
      if (blk[w][b] != B_RESIDENT && blk[w][b] != B_SPILLING) begin
        fail($sformatf("spill write of warp %0d block %0d, which is not resident", w, b));
        return;
      end
      if (blk[w][b] == B_RESIDENT) begin
        int used;
        int waiting;
        if (wstate[w] == W_AWAKE && cycle - wake_cycle[w] < RACE_GAP) begin
          if (fill_done_seen[w])
            fail($sformatf("spill of warp %0d block %0d after its FILL_DONE", w, b));
          fill_pending[w] = 1;
          foreach (fdq[i]) if (fdq[i].warp == w && fdq[i].due >= 0) fdq[i].due = -2;
        end else if (wstate[w] != W_ASLEEP)
          fail($sformatf("spill of warp %0d block %0d while the warp is not asleep", w, b));
        for (int lower = 0; lower < b; lower++)
          if (blk[w][lower] == B_RESIDENT)
            fail($sformatf("spill of warp %0d block %0d before its lower block %0d", w, b, lower));
        if (warp_reads[w] > 0 || last_read_done[w] >= cycle || warp_in_r1(w))
          fail($sformatf("spill of warp %0d block %0d with a read outstanding", w, b));
        if (warp_writes[w] > 0 || last_wb[w] + 2 >= cycle)
          fail($sformatf("spill of warp %0d block %0d with a write outstanding", w, b));
        for (int other = 0; other < w; other++)
          if (wstate[other] == W_ASLEEP && warp_reads[other] == 0 && warp_writes[other] == 0 &&
              cycle - busy_until[other] > 64 && cycle - last_wb[other] > 64)
            for (int ob = 0; ob < BLOCKS; ob++)
              if (blk[other][ob] == B_RESIDENT)
                fail($sformatf("spill of warp %0d while warp %0d is the lower victim", w, other));
        used = held_blocks();
        for (int ow = 0; ow < WARPS; ow++)
          for (int ob = 0; ob < BLOCKS; ob++)
            if (blk[ow][ob] == B_SPILLING) used--;
        waiting = 0;
        for (int ow = 0; ow < WARPS; ow++)
          if (wstate[ow] == W_AWAKE)
            for (int ob = 0; ob < BLOCKS; ob++)
              if (blk[ow][ob] == B_AWAY) waiting++;
        // a spill decided just before a SETUP may start after it
        if (used <= threshold && waiting <= PHYS_BLOCKS - used &&
            !(cycle - threshold_set < RACE_GAP && used > old_threshold))
          fail($sformatf("spill of warp %0d block %0d with %0d blocks in use, threshold %0d, no fill waiting",
                         w, b, used, threshold));
        blk[w][b] = B_SPILLING;
      end
      if (spill_beats[w][b][beat]) begin
        fail($sformatf("spill beat %0d of warp %0d block %0d written twice", beat, w, b));
        return;
      end
      spill_beats[w][b][beat] = 1;
      r = b * 8 + beat / 4;
      j = beat % 4;
      value_at(w, r, cycle, v, kn);
      for (int i = 0; i < 8; i++) begin
        int lane;
        lane = 8 * j + i;
        if (kn[lane] && data[32*i +: 32] !== v[32*lane +: 32])
          fail($sformatf("spill data of warp %0d r%0d lane %0d: %08h, expected %08h",
                         w, r, lane, data[32*i +: 32], v[32*lane +: 32]));
      end
      if (&spill_beats[w][b]) begin
        blk[w][b] = B_AWAY;
        spill_beats[w][b] = 0;
        spill_done_at[w][b] = cycle;
        spills_done++;
      end
    endfunction

    function void fill_request(int w, int b, int beat);
      if (blk[w][b] == B_AWAY) begin
        int first;
        if (wstate[w] != W_AWAKE || !fill_pending[w])
          fail($sformatf("fill read of warp %0d block %0d, which has no WAKE pending", w, b));
        for (int lower = 0; lower < b; lower++)
          if (blk[w][lower] == B_AWAY)
            fail($sformatf("fill of warp %0d block %0d before its lower block %0d", w, b, lower));
        first = w;
        for (int ow = 0; ow < WARPS; ow++)
          if (wstate[ow] == W_AWAKE && fill_pending[ow] && wake_seq[ow] < wake_seq[first])
            for (int ob = 0; ob < BLOCKS; ob++)
              if (blk[ow][ob] == B_AWAY) first = ow;
        if (first != w)
          fail($sformatf("fill of warp %0d ahead of warp %0d, woken earlier", w, first));
        blk[w][b] = B_FILLING;
      end
      if (blk[w][b] != B_FILLING) begin
        fail($sformatf("fill read of warp %0d block %0d, which is not away", w, b));
        return;
      end
      if (fill_beats[w][b][beat]) begin
        fail($sformatf("fill beat %0d of warp %0d block %0d read twice", beat, w, b));
        return;
      end
      fill_beats[w][b][beat] = 1;
      l1_reads.push_back(w * BLOCKS + b);
    endfunction

    function void observe_l1(port_sample_t s);
      if (s.l1_req_valid === 1'b1 && s.l1_req_ready === 1'b1) begin
        logic [39:0] addr;
        int w;
        int b;
        int beat;
        addr = {s.l1_req_addr, 5'b0};
        last_l1 = cycle;
        if (addr[39:18] !== spill_base) begin
          fail($sformatf("L1 request address %010h outside the spill area at %010h", addr, {spill_base, 18'b0}));
          return;
        end
        w = addr[17:14];
        b = addr[13:10];
        beat = addr[9:5];
        if (s.l1_req_write === 1'b1) spill_beat(w, b, beat, s.l1_req_data);
        else fill_request(w, b, beat);
      end
      if (s.l1_rsp_valid === 1'b1 && s.l1_rsp_ready === 1'b1) begin
        int wb;
        last_l1 = cycle;
        if (l1_reads.size() == 0) begin
          fail("L1 response taken with no read outstanding");
          return;
        end
        wb = l1_reads.pop_front();
        fill_rsp[wb / BLOCKS][wb % BLOCKS]++;
        foreach (fdq[i])
          if (fdq[i].due == -1 && fill_complete(fdq[i].warp)) fdq[i].due = cycle;
      end
    endfunction

    // RELEASE OF FREEING WARPS
    function void release_warps();
      for (int w = 0; w < WARPS; w++) begin
        bit moving;
        if (wstate[w] != W_FREEING) continue;
        moving = 0;
        for (int b = 0; b < BLOCKS; b++)
          if (blk[w][b] == B_SPILLING || blk[w][b] == B_FILLING) moving = 1;
        if (warp_reads[w] != 0 || warp_writes[w] != 0 || moving) begin
          zero_since[w] = -1;
          continue;
        end
        if (zero_since[w] < 0) zero_since[w] = cycle;
        if (cycle >= busy_until[w] + RELEASE_GAP && cycle >= zero_since[w] + RELEASE_GAP) begin
          wstate[w] = W_FREE;
          replay_mode[w] = 0;
          zero_since[w] = -1;
          for (int b = 0; b < BLOCKS; b++) blk[w][b] = B_UNALLOC;
        end
      end
    endfunction

    // R2
    function bit high_seen();
      if (!exact) return 0;
      return count_ring[(cycle - high_lat) & 7] >= HIGH_MARK;
    endfunction

    function void r2_step();
      packet_t p;
      int kind;
      if (r1.size() == 0) return;
      if (cycle <= alloc_busy_until) begin
        alloc_holds++;
        return;
      end
      p = r1[0];
      kind = p.data[63:60];
      if (kind == K_ISSUE) begin
        bit is_read;
        bit has_dst;
        is_read = p.data[49] | p.data[41] | p.data[33];
        has_dst = p.data[25];
        if (is_read && credits == 0) begin
          credit_holds++;
          return;
        end
        if (has_dst && high_seen()) begin
          high_holds++;
          return;
        end
        if (has_dst && exact && writes_in_flight >= WBUF_DEPTH) begin
          entry_holds++;
          return;
        end
      end
      void'(r1.pop_front());
      case (kind)
        K_NOP: ;
        K_ISSUE: decode_issue(p);
        K_ALLOC: decode_alloc(p);
        K_FREE: decode_free(p);
        K_SLEEP: decode_sleep(p);
        K_WAKE: decode_wake(p);
        K_SETUP: begin
          spill_base = p.data[39:18];
          old_threshold = threshold;
          threshold_set = cycle;
          threshold = p.data[7:0] > 128 ? 128 : int'(p.data[7:0]);
          check_engine();
        end
        default: push_s1(EV_ILLEGAL, 0, 0, p.accept);
      endcase
    endfunction

    function void drop_read(packet_t p);
      int t;
      t = p.data[55:51];
      if (p.data[49] | p.data[41] | p.data[33]) tag_reads[t]--;
      dropped_issues.push_back(p.accept);
    endfunction

    function void decode_issue(packet_t p);
      int w;
      int t;
      bit [2:0] sv;
      int src [3];
      bit dv;
      int d;
      bit unalloc;
      bit away;
      bit doubt;
      w = p.data[59:56];
      t = p.data[55:51];
      sv = {p.data[33], p.data[41], p.data[49]};
      src[0] = p.data[48:42];
      src[1] = p.data[40:34];
      src[2] = p.data[32:26];
      dv = p.data[25];
      d = p.data[24:18];
      if (sv == 0 && !dv) return;
      if (p.data[50]) replay_mode[w] = 0;
      if (replay_mode[w] && wstate[w] == W_FREEING && zero_since[w] >= 0)
        fail($sformatf("testbench: ISSUE of warp %0d while its release is in doubt", w));
      if (replay_mode[w]) begin
        push_s1(EV_REPLAY, w, t, p.accept);
        drop_read(p);
        return;
      end
      unalloc = 0;
      away = 0;
      doubt = 0;
      for (int k = 0; k < 4; k++) begin
        int r;
        block_state_e st;
        if (k < 3 && !sv[k]) continue;
        if (k == 3 && !dv) continue;
        r = (k < 3) ? src[k] : d;
        st = blk[w][r >> 3];
        if (st == B_UNALLOC) unalloc = 1;
        else if (st == B_AWAY || st == B_SPILLING) away = 1;
        else if (st == B_FILLING) begin
          if (fill_rsp[w][r >> 3] == BEATS) doubt = 1;
          else away = 1;
        end
      end
      if (wstate[w] == W_FREEING) doubt = 1;
      if (unalloc) begin
        push_s1(EV_ILLEGAL, w, t, p.accept);
        drop_read(p);
        return;
      end
      if (doubt && !away) fail($sformatf("testbench: ISSUE of warp %0d while its residency is in doubt", w));
      if (away) begin
        push_s1(EV_REPLAY, w, t, p.accept);
        replay_mode[w] = 1;
        drop_read(p);
        return;
      end
      if (dv && dst[t].held) begin
        push_s1(EV_TAG_BUSY, w, t, p.accept);
        drop_read(p);
        return;
      end
      if (dv && cycle <= dst[t].released + 2)
        fail($sformatf("testbench: tag %0d reused too soon after its writeback", t));

      // pass
      r2_req = '{valid: 1, rid: -1, has_dst: dv, tag: t, warp: w, reg_num: d};
      if (sv != 0) begin
        read_t rd;
        rd.warp = w;
        rd.tag = t;
        rd.accept = p.accept;
        rd.eff = cycle - 1;
        rd.exact_eff = exact;
        rd.src_valid = sv;
        for (int k = 0; k < 3; k++) begin
          rd.src_reg[k] = src[k];
          rd.grant[k] = -1;
        end
        rd.dispatch = -1;
        rd.has_dst = dv;
        reads[next_rid] = rd;
        r2_req.rid = next_rid;
        if (!exact) begin
          if (pend_tag[t] >= 0) fail($sformatf("testbench: two reads in flight with tag %0d", t));
          pend_tag[t] = next_rid;
        end
        next_rid++;
        credits--;
        warp_reads[w]++;
      end
      if (dv) begin
        dst[t].held = 1;
        dst[t].warp = w;
        dst[t].reg_num = d;
        dst[t].accept = p.accept;
        dst[t].r2 = cycle;
        dst[t].rid = r2_req.rid;
        dst[t].earliest = (r2_req.rid < 0 && exact) ? cycle + 2 : -1;
        warp_writes[w]++;
        writes_in_flight++;
      end
    endfunction

    // The engine's own counts are only known within a range while it works. A spill that
    // wrote its last beat may not have ended, the next fill may have taken its block before
    // its first read, and a freeing warp may have released its blocks. Each of these moves F
    // by one block and V or P by the same, so P - F - V is exact and only n <= F of an ALLOC
    // can be in doubt.
    function void fit_counts(output int f, output int v, output int p, output int f_low, output int f_high);
      int recent;
      int freeing;
      bit owed;
      bit filling;
      f = PHYS_BLOCKS - held_blocks();
      v = v_blocks();
      p = p_blocks();
      recent = 0;
      freeing = 0;
      owed = 0;
      filling = 0;
      for (int w = 0; w < WARPS; w++)
        for (int b = 0; b < BLOCKS; b++) begin
          if (blk[w][b] == B_AWAY && cycle - spill_done_at[w][b] < SETTLE_GAP) recent++;
          if (wstate[w] == W_AWAKE && blk[w][b] == B_AWAY) owed = 1;
          if (blk[w][b] == B_FILLING && fill_rsp[w][b] < BEATS) filling = 1;
          if (wstate[w] == W_FREEING && blk[w][b] == B_RESIDENT) freeing++;
        end
      f_low = f - recent - (owed && !filling ? 1 : 0);
      f_high = f + freeing;
      last_f = f;
      last_v = v;
      last_p = p;
    endfunction

    function void decode_alloc(packet_t p);
      int w;
      int n;
      w = p.data[59:56];
      n = p.data[4:0];
      if (wstate[w] == W_FREEING) begin
        if (zero_since[w] >= 0) fail($sformatf("testbench: ALLOC of warp %0d while its release is in doubt", w));
        push_s1(EV_ALLOC_REFUSED, w, 0, p.accept);
        return;
      end
      if (wstate[w] != W_FREE || n < 1 || n > 16) begin
        push_s1(EV_ILLEGAL, w, 0, p.accept);
        return;
      end
      begin
        int f;
        int v;
        int pw;
        int f_low;
        int f_high;
        fit_counts(f, v, pw, f_low, f_high);
        if (n > f_low && n <= f_high)
          fail($sformatf("testbench: ALLOC of warp %0d while the free blocks are in doubt", w));
        if (n > f_high || pw > f - n + v) begin
          push_s1(EV_ALLOC_REFUSED, w, 0, p.accept);
          return;
        end
      end
      wstate[w] = W_AWAKE;
      fill_pending[w] = 0;
      fill_done_seen[w] = 1;
      for (int b = 0; b < BLOCKS; b++) blk[w][b] = (b < n) ? B_RESIDENT : B_UNALLOC;
      for (int r = 0; r < 128; r++) known[w][r] = 0;
      for (int i = hist.size() - 1; i >= 0; i--) if (hist[i].warp == w) hist.delete(i);
      alloc_busy_until = cycle + n - 1 + alloc_extra;
      check_engine();
    endfunction

    function void decode_free(packet_t p);
      int w;
      w = p.data[59:56];
      if (wstate[w] == W_AWAKE && fill_pending[w] && fill_complete(w))
        fail($sformatf("testbench: FREE of warp %0d before its FILL_DONE was seen", w));
      if ((wstate[w] == W_AWAKE && !fill_pending[w]) || wstate[w] == W_ASLEEP) begin
        wstate[w] = W_FREEING;
        zero_since[w] = -1;
      end else
        push_s1(EV_ILLEGAL, w, 0, p.accept);
    endfunction

    function void decode_sleep(packet_t p);
      int w;
      w = p.data[59:56];
      if (wstate[w] == W_AWAKE && fill_pending[w] && fill_complete(w))
        fail($sformatf("testbench: SLEEP of warp %0d before its FILL_DONE was seen", w));
      if (wstate[w] == W_AWAKE && !fill_pending[w]) begin
        wstate[w] = W_ASLEEP;
        check_engine();
      end else
        push_s1(EV_ILLEGAL, w, 0, p.accept);
    endfunction

    function void decode_wake(packet_t p);
      int w;
      bit racing;
      int mine_away;
      int mine_resident;
      w = p.data[59:56];
      if (wstate[w] != W_ASLEEP) begin
        push_s1(EV_ILLEGAL, w, 0, p.accept);
        return;
      end
      mine_away = 0;
      mine_resident = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        if (blk[w][b] == B_AWAY || blk[w][b] == B_SPILLING) mine_away++;
        if (blk[w][b] == B_RESIDENT) mine_resident++;
      end
      begin
        int f;
        int v;
        int pw;
        int f_low;
        int f_high;
        fit_counts(f, v, pw, f_low, f_high);
        if (pw + mine_away > f + v - mine_resident) begin
          push_s1(EV_WAKE_REFUSED, w, 0, p.accept);
          return;
        end
      end
      racing = engine_work();
      wstate[w] = W_AWAKE;
      wake_count++;
      wake_seq[w] = wake_count;
      wake_cycle[w] = cycle;
      fill_done_seen[w] = 0;
      begin
        fill_done_t fd;
        fd.warp = w;
        fd.cause = cycle;
        fd.due = mine_away == 0 ? cycle : -1;
        if (racing && mine_resident > 0) fd.due = -2;
        fdq.push_back(fd);
      end
      fill_pending[w] = mine_away != 0;
      check_engine();
    endfunction

    function void check_engine();
      if (exact && engine_work()) go_inexact();
    endfunction

    // MODES
    // The engine's bank cycles cannot be seen at the ports, so while it may be working the
    // slice timing is not predicted. Reads are then matched by tag and their values checked
    // against every version that their acceptance and dispatch allow. Exact prediction
    // resumes once the engine and the slices are idle.
    function void go_inexact();
      exact = 0;
      foreach (reads[rid]) begin
        if (reads[rid].dispatch >= 0 && rid != pred_rid) continue;
        pend_tag[reads[rid].tag] = rid;
      end
      foreach (wbuf[i]) begin
        warp_writes[wbuf[i].warp]--;
        if (busy_until[wbuf[i].warp] < cycle + WRITE_GAP) busy_until[wbuf[i].warp] = cycle + WRITE_GAP;
      end
      coll.delete();
      rq.delete();
      wbuf.delete();
    endfunction

    function void try_exact();
      if (exact || broken) return;
      if (!settled()) return;
      if (reads_in_flight()) return;
      foreach (pend_tag[t]) if (pend_tag[t] >= 0) return;
      if (cycle - last_transfer < 8 || cycle - last_dispatch < 12) return;
      if (cycle - last_wb_any < 40) return;
      exact = 1;
      coll.delete();
      rq.delete();
      wbuf.delete();
      pred_rid = -1;
      credits = CREDITS;
      credit_ret.delete();
      foreach (late_ring[i]) late_ring[i] = 0;
      foreach (count_ring[i]) count_ring[i] = 0;
      last_late_low = -100;
      // every write that was written back is in the array by now, so R2 counts the held tags
      writes_in_flight = 0;
      entry_ret.delete();
      foreach (dst[t]) if (dst[t].held) writes_in_flight++;
      for (int t = 0; t < TAGS; t++)
        if (dst[t].held && dst[t].rid < 0 && dst[t].earliest < 0) dst[t].earliest = cycle;
      for (int w = 0; w < WARPS; w++)
        if (warp_writes[w] == 0 && busy_until[w] > cycle) busy_until[w] = cycle;
    endfunction

    // SLICE
    function bit complete(int rid, int n);
      for (int k = 0; k < 3; k++)
        if (reads[rid].src_valid[k] && (reads[rid].grant[k] < 0 || reads[rid].grant[k] > n - 2)) return 0;
      return 1;
    endfunction

    function void coll_insert(int rid);
      int at;
      at = coll.size();
      foreach (coll[i])
        if (reads[coll[i]].eff > reads[rid].eff) begin
          at = i;
          break;
        end
      coll.insert(at, rid);
    endfunction

    function bit source_waits(int rid, int k, int n);
      foreach (wbuf[i])
        if (wbuf[i].t <= n - 2 && wbuf[i].warp == reads[rid].warp &&
            wbuf[i].reg_num == reads[rid].src_reg[k] && wbuf[i].t <= reads[rid].eff + 1) return 1;
      return 0;
    endfunction

    function bit unread_at(int rid, int w, int r);
      if (reads[rid].warp != w) return 0;
      for (int k = 0; k < 3; k++)
        if (reads[rid].src_valid[k] && reads[rid].grant[k] < 0 && reads[rid].src_reg[k] == r) return 1;
      return 0;
    endfunction

    function void note(string what);
      if (debug_from >= 0 && cycle >= debug_from) $display("%0d model %s", cycle, what);
    endfunction

    function void grant_source(int rid, int k, int n);
      note($sformatf("grant tag %0d r%0d bank %0d", reads[rid].tag, reads[rid].src_reg[k], bank_of(reads[rid].warp, reads[rid].src_reg[k])));
      for (int j = 0; j < 3; j++)
        if (reads[rid].src_valid[j] && reads[rid].grant[j] < 0 && reads[rid].src_reg[j] == reads[rid].src_reg[k])
          reads[rid].grant[j] = n;
    endfunction

    // The candidate's age is kept in a local because an associative array read with a
    // missing key, even on the untaken side of ||, can add that key in Verilator.
    function int blocker_of(int wi, int alloc_rid, bit holding_only);
      int best;
      int best_eff;
      int cand [$];
      best = -1;
      best_eff = 0;
      foreach (coll[i]) cand.push_back(coll[i]);
      if (alloc_rid >= 0 && (!holding_only || step2_new)) cand.push_back(alloc_rid);
      if (!holding_only) foreach (rq[i]) cand.push_back(rq[i]);
      foreach (cand[i]) begin
        int rid;
        int eff;
        rid = cand[i];
        eff = reads[rid].eff;
        if (eff <= wbuf[wi].t - 2 && unread_at(rid, wbuf[wi].warp, wbuf[wi].reg_num))
          if (best < 0 || eff < best_eff) begin
            best = rid;
            best_eff = eff;
          end
      end
      return best;
    endfunction

    function void grant_write(int wi, int n);
      int w;
      note($sformatf("grant write w%0d r%0d bank %0d from %0d", wbuf[wi].warp, wbuf[wi].reg_num, wbuf[wi].bank, wbuf[wi].t));
      w = wbuf[wi].warp;
      warp_writes[w]--;
      if (busy_until[w] < n + 4) busy_until[w] = n + 4;
      entry_ret.push_back(n + done_lat);
      wbuf.delete(wi);
    endfunction

    function bit grant_read_in(int rid, int b, int n);
      for (int k = 0; k < 3; k++)
        if (reads[rid].src_valid[k] && reads[rid].grant[k] < 0 &&
            bank_of(reads[rid].warp, reads[rid].src_reg[k]) == b && !source_waits(rid, k, n)) begin
          grant_source(rid, k, n);
          return 1;
        end
      return 0;
    endfunction

    function void arbitrate(int b, int n, int alloc_rid);
      int wi;
      wi = -1;
      foreach (wbuf[i])
        if (wbuf[i].bank == b && wbuf[i].t <= n - 2) begin
          wi = i;
          break;
        end

      // aged write
      if (wi >= 0 && n >= wbuf[wi].t + 2 + write_age) begin
        if (blocker_of(wi, alloc_rid, 0) < 0) begin
          grant_write(wi, n);
          return;
        end
        begin
          int rid;
          rid = blocker_of(wi, alloc_rid, 1);
          if (rid >= 0) begin
            for (int k = 0; k < 3; k++)
              if (reads[rid].src_valid[k] && reads[rid].grant[k] < 0 && reads[rid].src_reg[k] == wbuf[wi].reg_num) begin
                grant_source(rid, k, n);
                break;
              end
            return;
          end
        end
      end

      // collector sources, oldest first, then the read allocated now
      foreach (coll[i]) if (grant_read_in(coll[i], b, n)) return;
      if (alloc_rid >= 0 && grant_read_in(alloc_rid, b, n)) return;

      // write
      if (wi >= 0 && blocker_of(wi, alloc_rid, 0) < 0) grant_write(wi, n);
    endfunction

    function void slice_step();
      int n;
      int pick;
      int ontime;
      int oldest;
      int oldest_eff;
      bit late;
      int new_rid;
      int alloc_rid;
      int count;
      n = cycle;

      // destination record
      if (r3_req.valid && r3_req.has_dst) begin
        stag_held[r3_req.tag] = 1;
        stag_warp[r3_req.tag] = r3_req.warp;
        stag_reg[r3_req.tag] = r3_req.reg_num;
      end
      if (!exact) return;

      // dispatch
      pick = -1;
      ontime = -1;
      oldest = -1;
      oldest_eff = 0;
      late = 0;
      foreach (coll[i]) begin
        int rid;
        int eff;
        rid = coll[i];
        eff = reads[rid].eff;
        if (!complete(rid, n)) continue;
        if (eff == n - 5) ontime = rid;
        if (eff <= n - 9) late = 1;
        if (oldest < 0 || eff < oldest_eff) begin
          oldest = rid;
          oldest_eff = eff;
        end
      end
      pick = ontime >= 0 ? ontime : oldest;
      pred_rid = pick;
      if (pick >= 0) note($sformatf("dispatch tag %0d eff %0d", reads[pick].tag, reads[pick].eff));
      if (pick >= 0) reads[pick].dispatch = n + 1;
      late_ring[n & 7] = late;

      // buffered writes seen by the high-water flag
      count = 0;
      foreach (wbuf[i]) if (wbuf[i].t <= n - 2) count++;
      count_ring[n & 7] = count;
      if (count > max_buffered) max_buffered = count;

      // allocation
      new_rid = (r3_req.valid && r3_req.rid >= 0) ? r3_req.rid : -1;
      alloc_rid = -1;
      if (rq.size() > 0) begin
        if (coll.size() < COLLECTORS) alloc_rid = rq.pop_front();
        if (new_rid >= 0) rq.push_back(new_rid);
      end else if (new_rid >= 0) begin
        if (coll.size() < COLLECTORS) alloc_rid = new_rid;
        else rq.push_back(new_rid);
      end
      if (rq.size() > QUEUE_SLOTS) fail("model: request queue overrun, credits lost");
      if (alloc_rid >= 0) note($sformatf("allocate tag %0d eff %0d, %0d queued", reads[alloc_rid].tag, reads[alloc_rid].eff, rq.size()));

      // bank arbitration
      for (int b = 0; b < 4; b++) arbitrate(b, n, alloc_rid);
      if (alloc_rid >= 0) coll_insert(alloc_rid);

      // the dispatched collector frees for the next cycle
      if (pick >= 0)
        foreach (coll[i])
          if (coll[i] == pick) begin
            coll.delete(i);
            break;
          end
    endfunction

    // WRITEBACK
    function void observe_writeback(port_sample_t s);
      logic [7:0] map;
      int t;
      map = 0;
      for (int sl = 1; sl < SLICES; sl++)
        if (s.wb_valid[sl] !== s.wb_valid[0] || (s.wb_valid[sl] === 1'b1 && s.wb_tag[5*sl +: 5] !== s.wb_tag[4:0]))
          map[sl] = 1;
      if (map != 0) begin
        if (!broken) push_error(EV_WB_MISMATCH, 0, map);
        broken = 1;
        exact = 0;
        return;
      end
      if (s.wb_valid[0] !== 1'b1) return;
      t = s.wb_tag[4:0];
      last_wb_any = cycle;
      wb_count++;
      if (!stag_held[t]) begin
        push_error(EV_WB_FREE_TAG, 0, t);
        return;
      end
      begin
        version_t v;
        int w;
        int r;
        w = stag_warp[t];
        r = stag_reg[t];
        v.t = cycle;
        v.warp = w;
        v.reg_num = r;
        v.mask = s.wb_mask;
        v.data = s.wb_data;
        hist.push_back(v);
        stag_held[t] = 0;
        dst[t].held = 0;
        dst[t].released = cycle;
        last_wb[w] = cycle;
        if (exact) begin
          wentry_t e;
          e.warp = w;
          e.reg_num = r;
          e.bank = bank_of(w, r);
          e.t = cycle;
          if (wbuf.size() >= WBUF_DEPTH) fail($sformatf("writeback with tag %0d found the write buffer full", t));
          else wbuf.push_back(e);
        end else begin
          warp_writes[w]--;
          if (busy_until[w] < cycle + WRITE_GAP) busy_until[w] = cycle + WRITE_GAP;
        end
      end
    endfunction

    // OPERANDS
    function void check_read_data(int rid, logic [3071:0] data, int lo, int hi);
      for (int k = 0; k < 3; k++) begin
        int w;
        int r;
        int cand[$];
        bit ok;
        string why;
        w = reads[rid].warp;
        r = reads[rid].src_reg[k];
        if (!reads[rid].src_valid[k]) begin
          for (int sl = 0; sl < SLICES; sl++)
            if (data[384*sl + 128*k +: 128] !== '0)
              fail($sformatf("tag %0d operand %0d is not zero in slice %0d though its source is not valid",
                             reads[rid].tag, k, sl));
          continue;
        end
        cand.push_back(lo);
        foreach (hist[i])
          if (hist[i].warp == w && hist[i].reg_num == r && hist[i].t > lo && hist[i].t <= hi) cand.push_back(hist[i].t);
        ok = 0;
        why = "";
        foreach (cand[c]) begin
          bit [1023:0] v;
          bit [31:0] kn;
          bit match;
          value_at(w, r, cand[c], v, kn);
          match = 1;
          for (int lane = 0; lane < 32 && match; lane++) begin
            logic [31:0] got;
            got = data[384*(lane/4) + 128*k + 32*(lane%4) +: 32];
            if (kn[lane]) words_checked++;
            if (kn[lane] && got !== v[32*lane +: 32]) begin
              match = 0;
              if (why == "")
                why = $sformatf("lane %0d %08h, expected %08h", lane, got, v[32*lane +: 32]);
            end
          end
          if (match) begin
            ok = 1;
            break;
          end
        end
        if (!ok)
          fail($sformatf("tag %0d operand %0d (warp %0d r%0d, accepted in %0d): %s",
                         reads[rid].tag, k, w, r, reads[rid].accept, why));
      end
    endfunction

    function void finish_read(int rid);
      int w;
      int t;
      w = reads[rid].warp;
      t = reads[rid].tag;
      warp_reads[w]--;
      last_read_done[w] = cycle;
      if (busy_until[w] < cycle + 4) busy_until[w] = cycle + 4;
      tag_reads[t]--;
      seen_latency[t] = cycle - reads[rid].accept;
      seen_dispatch[t] = cycle;
      dispatched++;
      last_dispatch = cycle;
      credit_ret.push_back(cycle + credit_lat);
      if (reads[rid].has_dst) begin
        dst[t].earliest = cycle + 1;
      end
      if (!exact) proof_of_passage(reads[rid].accept);
      reads.delete(rid);
    endfunction

    function void check_operands(port_sample_t s);
      logic valid;
      int t;
      for (int sl = 1; sl < SLICES; sl++) begin
        if (s.opnd_valid[sl] !== s.opnd_valid[0]) begin
          fail($sformatf("lane_opnd_valid %02h differs between slices", s.opnd_valid));
          return;
        end
        if ((s.opnd_valid[0] === 1'b1 || opnd_seen) && s.opnd_tag[5*sl +: 5] !== s.opnd_tag[4:0]) begin
          fail($sformatf("lane_opnd_tag %010h differs between slices", s.opnd_tag));
          return;
        end
      end
      valid = s.opnd_valid[0];
      t = s.opnd_tag[4:0];
      if (valid === 1'b1) opnd_seen = 1;
      if (valid !== 1'b1) begin
        if (opnd_last_ok && (s.opnd_tag !== opnd_tag_last || s.opnd_data !== opnd_last))
          fail("lane_opnd_tag or lane_opnd_data changed while lane_opnd_valid is low");
      end
      opnd_last = s.opnd_data;
      opnd_tag_last = s.opnd_tag;
      opnd_last_ok = 1;

      if (exact) begin
        int rid;
        rid = pred_rid;
        pred_rid = -1;
        if (rid < 0) begin
          if (valid !== 1'b0) fail($sformatf("lane_opnd_valid high with tag %0d, expected low", t));
          return;
        end
        if (valid !== 1'b1) begin
          fail($sformatf("lane_opnd_valid low, expected tag %0d (accepted in %0d)", reads[rid].tag, reads[rid].accept));
          return;
        end
        if (t != reads[rid].tag) begin
          fail($sformatf("lane_opnd_tag %0d, expected %0d", t, reads[rid].tag));
          return;
        end
        check_read_data(rid, s.opnd_data, reads[rid].eff + 1, reads[rid].eff + 1);
        finish_read(rid);
        return;
      end

      if (valid !== 1'b1) return;
      if (pend_tag[t] < 0) begin
        fail($sformatf("operands with tag %0d, which has no read in flight", t));
        return;
      end
      begin
        int rid;
        rid = pend_tag[t];
        pend_tag[t] = -1;
        if (pred_rid == rid) pred_rid = -1;
        if (cycle - reads[rid].accept < 6) begin
          fail($sformatf("operands with tag %0d after %0d cycles, fewer than six", t, cycle - reads[rid].accept));
          return;
        end
        if (reads[rid].exact_eff)
          check_read_data(rid, s.opnd_data, reads[rid].eff + 1, reads[rid].eff + 1);
        else
          check_read_data(rid, s.opnd_data, reads[rid].accept + 1, cycle - 5);
        finish_read(rid);
      end
    endfunction

    function void read_timeouts();
      foreach (reads[rid])
        if (cycle - reads[rid].accept > READ_BOUND)
          fail($sformatf("read %0d with tag %0d accepted in %0d not dispatched", rid, reads[rid].tag, reads[rid].accept));
    endfunction

    // READY
    function bit expected_ready();
      bit late_low;
      late_low = 0;
      if (exact && late_ring[(cycle - late_lat) & 7] && cycle - last_late_low >= 8) begin
        late_low = 1;
        last_late_low = cycle;
        late_lows++;
      end
      return r1.size() < 2 && !late_low;
    endfunction

    // RESET
    function bit in_reset();
      return !running;
    endfunction

    function void check_reset_outputs(port_sample_t s);
      if (s.req_ready !== 1'b0) fail("sched_req_ready high in reset");
      if (s.l1_rsp_ready !== 1'b0) fail("l1_rsp_ready high in reset");
      if (s.l1_req_valid !== 1'b0) fail("l1_req_valid high in reset");
      if (s.evt_valid !== 1'b0) fail("sched_evt_valid high in reset");
      if (s.opnd_valid !== 8'h00) fail("lane_opnd_valid high in reset");
    endfunction

    // ONE CLOCK EDGE
    function void clock_edge(port_sample_t s);
      bit exp_ready;
      cycle++;

      if (s.rst_low === 1'b1) begin
        if (running || fall_edges == 0) begin
          running = 0;
          fall_edges = 0;
          clear_state();
        end
      end
      if (!running) begin
        fall_edges++;
        if (s.rst_n !== 1'b1) high_edges = 0;
        else if (s.rst_low === 1'b1) high_edges = 1;
        else high_edges++;
        if (high_edges < 7) begin
          if (fall_edges >= 5) check_reset_outputs(s);
          return;
        end
        running = 1;
        fall_edges = 0;
      end

      // OUTPUTS OF THIS CYCLE
      exp_ready = expected_ready();
      if (exact && !broken && pending_events() == 0 && cycle - last_event > 2) begin
        ready_checks++;
        if (s.req_ready !== exp_ready) fail($sformatf("sched_req_ready %b, expected %b", s.req_ready, exp_ready));
      end
      if (exact) exact_cycles++;
      if (!broken) begin
        check_operands(s);
        check_event(s);
        observe_l1(s);
      end else
        check_event(s);

      // CREDITS BACK
      while (credit_ret.size() > 0 && credit_ret[0] <= cycle) begin
        void'(credit_ret.pop_front());
        credits++;
      end
      while (entry_ret.size() > 0 && entry_ret[0] <= cycle) begin
        void'(entry_ret.pop_front());
        writes_in_flight--;
      end

      // SLICE, THEN R3 AND R2
      slice_step();
      r3_req = r2_req;
      r2_req = '{default: 0};
      r2_step();
      if (s.req_valid === 1'b1 && s.req_ready === 1'b1) begin
        packet_t p;
        p.data = s.req_data;
        p.accept = cycle;
        r1.push_back(p);
        last_transfer = cycle;
        accepts.push_back(cycle);
        if (accepts.size() > 64) void'(accepts.pop_front());
        if (p.data[63:60] == K_ISSUE && (p.data[49] | p.data[41] | p.data[33])) tag_reads[p.data[55:51]]++;
      end
      observe_writeback(s);
      if (!exact) proof_by_acceptance();

      // HOUSEKEEPING
      if (!broken) begin
        event_timeouts();
        read_timeouts();
      end
      release_warps();
      commit_history();
      try_exact();
    endfunction

  endclass

endpackage
