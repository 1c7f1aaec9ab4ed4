`timescale 1ns/1ps

interface grf_tb_if;
  logic clk;
  logic rst_n;
endinterface

package grf_bench_pkg;

  import grf_model_pkg::*;

  // READ LATENCY AT THE PORTS
  // A read is timed when the packets and writebacks sent before it, and the operands of
  // older reads, rule out every conflict that the interface specification lists. Its own
  // operands play no part in that decision, which is taken five cycles after its acceptance.
  typedef class grf_write;

  class grf_sent;
    int       accept;
    int       kind;
    bit       read;
    bit       has_dst;
    int       warp;
    int       tag;
    bit [2:0] src_valid;
    int       src_reg [3];
    int       blocks;        // of an ALLOC
    int       r2;            // latest cycle in which it can have passed R2, -1 while unknown
    bit       r2_by_holds;   // r2 follows from the packets ahead and R2's holds
    grf_sent  proof;         // else the read whose operands gave r2
    int       left;          // cycle of lane_opnd with its tag, -1 before
    bit       dropped;
    bit       judged;
    bit       free;          // no conflict possible
    bit       timed;
    grf_write write;
  endclass

  class grf_write;
    int      presented;
    int      warp;
    int      reg_num;
    int      bank;
    grf_sent blockers [$];   // older reads of the same register
    int      floor;          // first cycle after the engine was last busy
    bit      disturbed;      // the engine was busy before the grant could be shown
    int      bound;          // latest cycle of the bank grant, -1 while unknown
  endclass

  class grf_read_latency;

    grf_sent  sent [$];
    grf_write writes [$];
    int       bank_floor [4];   // bound of the last write dropped from the list, by bank
    int       head_r2;          // the same for the last packet dropped from the list
    int       head_blocks;
    int       last_busy;        // last cycle in which the engine could take a bank
    bit       broken;
    int       counted;
    int       longest;

    function new();
      counted = 0;
      longest = 0;
      clear();
    endfunction

    function void clear();
      sent.delete();
      writes.delete();
      foreach (bank_floor[b]) bank_floor[b] = -100;
      head_r2 = -100;
      head_blocks = 0;
      last_busy = -100;
      broken = 0;
    endfunction

    // Bank grants. An aged write wins over every read but an older one of its register, so
    // it is granted by four cycles after its writeback, after the write ahead of it in its
    // bank and after the reads of its register that were in R2 before it.
    function int write_bound(int i);
      grf_write w;
      int bound;
      w = writes[i];
      if (w.disturbed) return -1;
      bound = w.presented + 4;
      if (bound < w.floor) bound = w.floor;
      foreach (w.blockers[j]) begin
        if (w.blockers[j].dropped) continue;
        if (w.blockers[j].left < 0) return -1;
        if (bound < w.blockers[j].left - 2) bound = w.blockers[j].left - 2;
      end
      for (int j = i - 1; j >= -1; j--) begin
        int ahead;
        if (j >= 0 && writes[j].bank != w.bank) continue;
        ahead = j >= 0 ? writes[j].bound : bank_floor[w.bank];
        if (ahead < 0 && j >= 0) return -1;
        if (bound < ahead + 1) bound = ahead + 1;
        break;
      end
      return bound;
    endfunction

    // R2 holds packet i in cycle k unless this shows otherwise
    function bit may_hold(int i, int k);
      grf_sent p;
      int used;
      p = sent[i];
      if (p.kind != K_ISSUE) return 0;
      if (p.read) begin
        used = 0;
        for (int j = 0; j < i; j++)
          if (sent[j].read && !sent[j].dropped && (sent[j].left < 0 || sent[j].left > k - 2)) used++;
        if (used >= CREDITS) return 1;
      end
      if (p.has_dst) begin
        int buffered;
        buffered = 0;
        foreach (writes[j])
          if (writes[j].presented <= k - 3 && (writes[j].bound < 0 || writes[j].bound >= k - 1)) buffered++;
        if (buffered >= HIGH_MARK) return 1;
        used = 0;
        for (int j = 0; j < i; j++)
          if (sent[j].has_dst && !sent[j].dropped &&
              (sent[j].write == null || sent[j].write.bound < 0 || sent[j].write.bound + 4 > k)) used++;
        if (used >= WBUF_DEPTH) return 1;
      end
      return 0;
    endfunction

    function bit find_r2(int i, int n);
      int start;
      start = sent[i].accept + 1;
      if (i > 0) begin
        if (start < sent[i-1].r2 + 1) start = sent[i-1].r2 + 1;
        if (sent[i-1].kind == K_ALLOC && start < sent[i-1].r2 + sent[i-1].blocks + 1)
          start = sent[i-1].r2 + sent[i-1].blocks + 1;
      end else begin
        if (start < head_r2 + 1) start = head_r2 + 1;
        if (start < head_r2 + head_blocks + 1) start = head_r2 + head_blocks + 1;
      end
      if (start < n - 32) start = n - 32;
      for (int k = start; k <= n; k++)
        if (!may_hold(i, k)) begin
          sent[i].r2 = k;
          sent[i].r2_by_holds = 1;
          return 1;
        end
      return 0;
    endfunction

    function void judge(int i);
      grf_sent x;
      int c;
      bit [3:0] banks;
      int occupied;
      x = sent[i];
      x.judged = 1;
      c = x.accept;
      if (broken || last_busy >= c) return;
      if (x.r2 != c + 1 || !x.r2_by_holds) return;

      // its own sources
      banks = 0;
      for (int k = 0; k < 3; k++) begin
        if (!x.src_valid[k]) continue;
        for (int j = 0; j < k; j++)
          if (x.src_valid[j] && x.src_reg[j] != x.src_reg[k] &&
              bank_of(x.warp, x.src_reg[j]) == bank_of(x.warp, x.src_reg[k])) return;
        banks[bank_of(x.warp, x.src_reg[k])] = 1;
      end

      // older packets: R1 empty, a free collector in R4 and no older source in its banks
      occupied = 0;
      for (int j = 0; j < i; j++) begin
        grf_sent q;
        q = sent[j];
        if (q.proof == x || q.r2 < 0 || q.r2 > c) return;
        if (!q.read || q.dropped) continue;
        if (q.left < 0 || q.left > c + 3) occupied++;
        if (q.left < 0 || q.left > c + 5)
          for (int k = 0; k < 3; k++)
            if (q.src_valid[k] && banks[bank_of(q.warp, q.src_reg[k])]) return;
      end
      if (occupied >= COLLECTORS) return;

      // buffered writes: aged ones in its banks, and any to its registers that it must wait for
      foreach (writes[j]) begin
        grf_write w;
        w = writes[j];
        if (w.presented > c + 1) continue;
        if (w.bound >= 0 && w.bound <= c + 2) continue;
        if (w.presented <= c - 1 && banks[w.bank]) return;
        if (w.warp == x.warp)
          for (int k = 0; k < 3; k++)
            if (x.src_valid[k] && x.src_reg[k] == w.reg_num) return;
      end
      x.free = 1;
      counted++;
    endfunction

    // One clock edge, after the model has taken it. Returns why a timed read failed.
    function string sample(port_sample_t s, grf_model m);
      int n;
      string why;
      n = m.cycle;
      why = "";
      if (!m.running || s.rst_low === 1'b1) begin
        clear();
        m.dropped_issues.delete();
        return "";
      end
      if (m.broken) broken = 1;

      // engine
      if (!m.settled()) begin
        last_busy = n;
        foreach (writes[i])
          if (writes[i].bound < 0 || writes[i].bound >= n) writes[i].disturbed = 1;
      end else
        foreach (writes[i])
          if (writes[i].disturbed) begin
            writes[i].disturbed = 0;
            if (writes[i].floor < n) writes[i].floor = n;
          end

      // ISSUEs that R2 dropped
      while (m.dropped_issues.size() > 0) begin
        int a;
        a = m.dropped_issues.pop_front();
        foreach (sent[i]) if (sent[i].accept == a) sent[i].dropped = 1;
      end

      // operands, which also show that every packet up to their read has passed R2
      if (s.opnd_valid === 8'hff && s.opnd_tag === {8{s.opnd_tag[4:0]}}) begin
        int x;
        x = -1;
        for (int i = 0; i < sent.size() && x < 0; i++)
          if (sent[i].read && !sent[i].dropped && sent[i].left < 0 && sent[i].tag == s.opnd_tag[4:0]) x = i;
        if (x >= 0) begin
          sent[x].left = n;
          for (int i = 0; i <= x; i++)
            if (sent[i].r2 < 0) begin
              sent[i].r2 = n - 5;
              sent[i].proof = sent[x];
            end
        end
      end

      // writebacks to a held tag
      if (s.wb_valid === 8'hff && s.wb_tag === {8{s.wb_tag[4:0]}} && m.dst[s.wb_tag[4:0]].released == n) begin
        grf_write w;
        int t;
        bit owner;
        t = s.wb_tag[4:0];
        w = new();
        w.presented = n;
        w.warp = m.stag_warp[t];
        w.reg_num = m.stag_reg[t];
        w.bank = bank_of(w.warp, w.reg_num);
        w.floor = -100;
        w.disturbed = last_busy == n;
        w.bound = -1;
        owner = 0;
        foreach (sent[i]) begin
          grf_sent q;
          q = sent[i];
          if (q.read && !q.dropped && q.left < 0 && q.accept <= n - 2 && q.warp == w.warp &&
              ((q.src_valid[0] && q.src_reg[0] == w.reg_num) || (q.src_valid[1] && q.src_reg[1] == w.reg_num) ||
               (q.src_valid[2] && q.src_reg[2] == w.reg_num)))
            w.blockers.push_back(q);
          if (!owner && q.has_dst && !q.dropped && q.write == null && q.tag == t) begin
            q.write = w;
            owner = 1;
          end
        end
        writes.push_back(w);
      end

      // packets
      if (s.req_valid === 1'b1 && s.req_ready === 1'b1) begin
        grf_sent p;
        p = new();
        p.accept = n;
        p.kind = s.req_data[63:60];
        p.warp = s.req_data[59:56];
        p.tag = s.req_data[55:51];
        p.src_valid = {s.req_data[33], s.req_data[41], s.req_data[49]};
        p.src_reg[0] = s.req_data[48:42];
        p.src_reg[1] = s.req_data[40:34];
        p.src_reg[2] = s.req_data[32:26];
        p.read = p.kind == K_ISSUE && p.src_valid != 0;
        p.has_dst = p.kind == K_ISSUE && s.req_data[25];
        p.blocks = p.kind == K_ALLOC ? int'(s.req_data[4:0]) : 0;
        p.r2 = -1;
        p.left = -1;
        p.write = null;
        p.proof = null;
        sent.push_back(p);
      end

      foreach (writes[i]) writes[i].bound = write_bound(i);
      for (int i = 0; i < sent.size(); i++)
        if (sent[i].r2 < 0 && !find_r2(i, n)) break;
      foreach (sent[i])
        if (sent[i].read && !sent[i].dropped && !sent[i].judged && sent[i].accept == n - 5) judge(i);

      // timing
      foreach (sent[i]) begin
        grf_sent x;
        x = sent[i];
        if (!x.free || x.timed) continue;
        if (x.left >= 0) begin
          x.timed = 1;
          if (x.left - x.accept > longest) longest = x.left - x.accept;
        end else if (n >= x.accept + 6 && why == "")
          why = $sformatf("read with tag %0d accepted in cycle %0d met no conflict but has no operands six cycles later",
                          x.tag, x.accept);
      end

      // forget what can no longer matter
      while (sent.size() > 1) begin
        grf_sent p;
        p = sent[0];
        if (p.r2 < 0 || p.accept >= n - 64) break;
        if (p.read && !p.dropped && (p.left < 0 || p.left >= n - 64 || (p.free && !p.timed))) break;
        if (p.has_dst && !p.dropped && (p.write == null || p.write.bound < 0 || p.write.bound >= n - 64)) break;
        head_r2 = p.r2;
        head_blocks = p.blocks;
        void'(sent.pop_front());
      end
      while (writes.size() > 0 && writes[0].bound >= 0 && writes[0].bound < n - 64) begin
        bank_floor[writes[0].bank] = writes[0].bound;
        void'(writes.pop_front());
      end
      return why;
    endfunction

  endclass

  class grf_bench;

    grf_model        m;
    grf_read_latency timer;

    // RANDOM NUMBERS
    // A private generator keeps every run a function of its seed alone.
    longint unsigned rng;

    function int unsigned rnd();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[47:16];
    endfunction

    function int rnd_range(int lo, int hi);
      return lo + int'(rnd() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return int'(rnd() % 100) < percent;
    endfunction

    function logic [1023:0] rnd_row();
      logic [1023:0] v;
      for (int i = 0; i < 32; i++) v[32*i +: 32] = rnd();
      return v;
    endfunction

    // RUN CONTROL
    string test_name;
    int    watchdog;
    bit    finished;
    string mistimed;    // case named by +mistime=, empty for none

    // +mistime=NAME moves one event of case NAME so that its scenario does not happen, and
    // the case's check that the scenario happened must then fail. No other case changes.
    string mistimings [$] = '{"held_write", "buffer_depth", "buffered_read", "fresh_successor",
                              "spill_in_progress", "spill_counted_in_v", "fill_out_of_p",
                              "wake_over_spill_start", "block_0_away", "replay_at_reset", "aged_successor",
                              "reads_into_reset", "fill_start_refused"};

    function bit mistime(string name);
      return mistimed == name;
    endfunction

    function void finish_fail(string why);
      if (finished) return;
      finished = 1;
      foreach (m.errors[i]) if (i < 8) $display("ERROR %s", m.errors[i]);
      $display("%s", why);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function void check(bit ok, string why);
      if (!ok) finish_fail($sformatf("cycle %0d: %s: %s", m.cycle, test_name, why));
    endfunction

    // SCHEDULER DRIVER
    logic [63:0] pkt_q[$];
    bit          cur_valid;
    logic [63:0] cur_pkt;
    bit          tag_reserved [32];
    int          accepted;
    int          accept_cycle_of [32];
    int          last_accept;
    bit          cur_from_q;
    int          q_accept;

    // LANES
    typedef struct {
      int            at;
      logic [7:0]    valid;
      logic [39:0]   tag;
      logic [31:0]   mask;
      logic [1023:0] data;
    } wb_plan_t;

    wb_plan_t      wb_plan[$];
    int            wb_when [32];
    int            wb_for_r2 [32];
    bit            wb_manual [32];
    bit            wb_fixed [32];
    logic [1023:0] wb_fixed_data [32];
    logic [31:0]   wb_fixed_mask [32];
    int            wb_delay_lo;
    int            wb_delay_hi;
    int            wb_mask_pct;

    // L1 PARTITION
    typedef struct {
      logic [255:0] data;
      int           at;
    } rsp_t;

    logic [255:0]  l1_mem [logic [34:0]];
    rsp_t          rsp_q[$];
    int            l1_ready_pct;
    int            l1_delay_lo;
    int            l1_delay_hi;
    bit            l1_hold_rsp;
    int            l1_rsp_budget;      // responses still allowed while held, -1 for no limit
    int            l1_force_req_ready; // -1 random, else the level
    int            l1_req_budget;      // requests still taken before ready is held low, -1 for no limit

    // GENERATORS
    int   gen_mode;          // 0 off, 1 random traffic, 2 workload
    int   gen_issue_pct;
    int   gen_bank_pct;
    bit   frozen [16];
    int   recent_reg [16][4];
    int   work_pattern;      // 0 banks in rotation, 1 random banks
    int   work_count;        // ISSUEs offered in the phase
    int   work_accepted;
    int   work_start;        // acceptance of the 100th ISSUE
    int   work_end;          // and of the 1,100th
    int   work_warp;

    // TRACE
    bit trace;

    function void trace_cycle(port_sample_t s);
      if (s.req_valid === 1'b1 && s.req_ready === 1'b1)
        $display("%0d packet %016h", m.cycle + 1, s.req_data);
      if (s.opnd_valid[0] === 1'b1)
        $display("%0d operands tag %0d", m.cycle + 1, s.opnd_tag[4:0]);
      if (s.wb_valid !== 8'h00)
        $display("%0d writeback valid %02h tag %0d mask %08h", m.cycle + 1, s.wb_valid, s.wb_tag[4:0], s.wb_mask);
      if (s.evt_valid === 1'b1)
        $display("%0d event %04h", m.cycle + 1, s.evt_data);
      if (s.l1_req_valid === 1'b1 && s.l1_req_ready === 1'b1)
        $display("%0d l1 %s %010h", m.cycle + 1, s.l1_req_write ? "write" : "read", {s.l1_req_addr, 5'b0});
      if (s.l1_rsp_valid === 1'b1 && s.l1_rsp_ready === 1'b1)
        $display("%0d l1 response", m.cycle + 1);
      if (s.rst_low === 1'b1) $display("%0d rst_n low", m.cycle + 1);
    endfunction


    int race_delays [$] = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 40};

    // SAMPLE, MODEL, DRIVE
    bit            rst_dip;
    bit            prev_running;
    logic [3071:0] opnd_of_tag [32];
    int            opnd_seen [8];        // cycles with operands, by slice
    logic          l1_req_valid_seen;
    logic [7:0]    opnd_valid_at [16];   // last 16 cycles, by cycle number
    logic [39:0]   opnd_tag_at [16];
    logic          o_req_valid;
    logic [63:0]   o_req_data;
    logic [7:0]    o_wb_valid;
    logic [39:0]   o_wb_tag;
    logic [31:0]   o_wb_mask;
    logic [1023:0] o_wb_data;
    logic          o_l1_req_ready;
    logic          o_l1_rsp_valid;
    logic [255:0]  o_l1_rsp_data;

    function void on_posedge(port_sample_t s);
      if (trace) trace_cycle(s);
      // The scheduler's traffic is legal in every run, so no writeback may ever be lost.
      // Not checked until reset reaches the logic, because the event port still shows the registers' earlier state.
      if (s.evt_valid === 1'b1 && s.evt_data[15:12] == EV_OVERFLOW && !(m.in_reset() && m.fall_edges < 5))
        finish_fail($sformatf("cycle %0d: %s: OVERFLOW event, a writeback was lost", m.cycle + 1, test_name));
      m.clock_edge(s);
      begin
        string why;
        why = timer.sample(s, m);
        if (why != "") finish_fail($sformatf("cycle %0d: %s: %s", m.cycle, test_name, why));
      end
      if (m.errors.size() > 0) finish_fail($sformatf("%s: reference model mismatch", test_name));
      if (m.cycle > watchdog) finish_fail($sformatf("%s: watchdog at cycle %0d", test_name, m.cycle));
      if (s.opnd_valid[0] === 1'b1) opnd_of_tag[s.opnd_tag[4:0]] = s.opnd_data;
      for (int sl = 0; sl < 8; sl++) if (s.opnd_valid[sl] === 1'b1) opnd_seen[sl]++;
      opnd_valid_at[m.cycle % 16] = s.opnd_valid;
      opnd_tag_at[m.cycle % 16] = s.opnd_tag;
      l1_req_valid_seen = s.l1_req_valid;

      if (prev_running && !m.running) drivers_reset();
      prev_running = m.running;

      drive_scheduler(s);
      drive_lanes();
      drive_l1(s);
    endfunction

    function void drivers_reset();
      pkt_q.delete();
      cur_valid = 0;
      cur_from_q = 0;
      q_accept = -1;
      foreach (tag_reserved[t]) tag_reserved[t] = 0;
      wb_plan.delete();
      foreach (wb_when[t]) begin
        wb_when[t] = -1;
        wb_for_r2[t] = -1;
        wb_manual[t] = 0;
        wb_fixed[t] = 0;
      end
      gen_mode = 0;
      l1_req_budget = -1;
      foreach (frozen[w]) frozen[w] = 0;
    endfunction

    // SCHEDULER
    function void drive_scheduler(port_sample_t s);
      if (cur_valid && s.req_valid === 1'b1 && s.req_ready === 1'b1 && m.running) begin
        cur_valid = 0;
        accepted++;
        last_accept = m.cycle;
        if (cur_from_q) q_accept = m.cycle;
        if (cur_pkt[63:60] == K_ISSUE) begin
          tag_reserved[cur_pkt[55:51]] = 0;
          accept_cycle_of[cur_pkt[55:51]] = m.cycle;
        end
        if (gen_mode == 2 && !cur_from_q) begin
          work_accepted++;
          if (work_accepted == WORK_SKIP) work_start = m.cycle;
          if (work_accepted == WORK_SKIP + WORK_MEASURED) work_end = m.cycle;
        end
      end
      if (!cur_valid && pkt_q.size() > 0) begin
        cur_pkt = pkt_q.pop_front();
        cur_valid = 1;
        cur_from_q = 1;
      end
      if (!cur_valid && gen_mode == 1 && m.running) generate_random();
      if (!cur_valid && gen_mode == 2 && m.running) generate_workload();
      o_req_valid = cur_valid;
      o_req_data = cur_valid ? cur_pkt : {rnd(), rnd()};
    endfunction

    // LANES
    function void plan_writebacks();
      for (int t = 0; t < 32; t++) begin
        int at;
        if (!m.dst[t].held || m.dst[t].earliest < 0 || wb_manual[t]) continue;
        if (wb_for_r2[t] == m.dst[t].r2) continue;
        at = m.dst[t].earliest;
        if (at < m.dst[t].accept + 3) at = m.dst[t].accept + 3;
        wb_when[t] = at + rnd_range(wb_delay_lo, wb_delay_hi);
        wb_for_r2[t] = m.dst[t].r2;
      end
    endfunction

    function void drive_lanes();
      int pick;
      int next;
      next = m.cycle + 1;
      o_wb_valid = 8'h00;
      o_wb_tag = {8{5'(rnd())}};
      o_wb_mask = rnd();
      o_wb_data = rnd_row();
      if (!m.running && m.high_edges < 1) return;
      plan_writebacks();

      // planned by a test
      for (int i = wb_plan.size() - 1; i >= 0; i--)
        if (wb_plan[i].at < next) wb_plan.delete(i);
      foreach (wb_plan[i])
        if (wb_plan[i].at == next) begin
          o_wb_valid = wb_plan[i].valid;
          o_wb_tag = wb_plan[i].tag;
          o_wb_mask = wb_plan[i].mask;
          o_wb_data = wb_plan[i].data;
          wb_plan.delete(i);
          return;
        end
      if (!m.running) return;

      // automatic, the most overdue first
      pick = -1;
      for (int t = 0; t < 32; t++)
        if (wb_when[t] >= 0 && wb_when[t] <= next && m.dst[t].held)
          if (pick < 0 || wb_when[t] < wb_when[pick]) pick = t;
      if (pick < 0) return;
      wb_when[pick] = -1;
      o_wb_valid = 8'hff;
      o_wb_tag = {8{5'(pick)}};
      if (wb_fixed[pick]) begin
        o_wb_mask = wb_fixed_mask[pick];
        o_wb_data = wb_fixed_data[pick];
        wb_fixed[pick] = 0;
      end else begin
        o_wb_mask = chance(wb_mask_pct) ? 32'(rnd()) : 32'hffff_ffff;
        o_wb_data = rnd_row();
      end
    endfunction

    // L1 PARTITION
    // The L1 partition is held in reset until the block leaves reset, so that a request
    // made while the block's reset pipeline fills is discarded too.
    function void drive_l1(port_sample_t s);
      if (vif.rst_n !== 1'b1 || s.rst_low === 1'b1 || !m.running) begin
        rsp_q.delete();
        o_l1_req_ready = 1'b0;
        o_l1_rsp_valid = 1'b0;
        o_l1_rsp_data = '0;
        return;
      end
      if (s.l1_req_valid === 1'b1 && s.l1_req_ready === 1'b1) begin
        if (s.l1_req_write === 1'b1) l1_mem[s.l1_req_addr] = s.l1_req_data;
        else begin
          rsp_t r;
          int at;
          r.data = l1_mem.exists(s.l1_req_addr) ? l1_mem[s.l1_req_addr] : {8{rnd()}};
          at = m.cycle + rnd_range(l1_delay_lo, l1_delay_hi);
          if (rsp_q.size() > 0 && at <= rsp_q[rsp_q.size() - 1].at) at = rsp_q[rsp_q.size() - 1].at + 1;
          r.at = at;
          rsp_q.push_back(r);
        end
      end
      if (s.l1_rsp_valid === 1'b1 && s.l1_rsp_ready === 1'b1) begin
        void'(rsp_q.pop_front());
        if (l1_rsp_budget > 0) l1_rsp_budget--;
      end
      if (s.l1_req_valid === 1'b1 && s.l1_req_ready === 1'b1 && l1_req_budget > 0) l1_req_budget--;

      if (l1_req_budget == 0) o_l1_req_ready = 1'b0;
      else if (l1_force_req_ready >= 0) o_l1_req_ready = l1_force_req_ready[0];
      else o_l1_req_ready = chance(l1_ready_pct);

      // a response stays up until it is taken
      if (s.l1_rsp_valid === 1'b1 && s.l1_rsp_ready !== 1'b1 && rsp_q.size() > 0) begin
        o_l1_rsp_valid = 1'b1;
        o_l1_rsp_data = rsp_q[0].data;
      end else if (rsp_q.size() > 0 && rsp_q[0].at <= m.cycle + 1 && (!l1_hold_rsp || l1_rsp_budget > 0)) begin
        o_l1_rsp_valid = 1'b1;
        o_l1_rsp_data = rsp_q[0].data;
      end else begin
        o_l1_rsp_valid = 1'b0;
        o_l1_rsp_data = {8{rnd()}};
      end
    endfunction

    // RANDOM TRAFFIC
    function int pick_usable_warp();
      int list[$];
      for (int w = 0; w < 16; w++)
        if (!frozen[w] && m.warp_usable(w) && m.blocks_of(w) > 0) list.push_back(w);
      if (list.size() == 0) return -1;
      return list[rnd() % list.size()];
    endfunction

    function bit tag_in_r1(int t);
      foreach (m.r1[i]) if (m.r1[i].data[63:60] == K_ISSUE && m.r1[i].data[55:51] == t) return 1;
      return 0;
    endfunction

    function int pick_tag(bit for_dst);
      int start;
      start = rnd() % 32;
      for (int i = 0; i < 32; i++) begin
        int t;
        t = (start + i) % 32;
        if (tag_reserved[t] || tag_in_r1(t)) continue;
        if (cur_valid && cur_pkt[63:60] == K_ISSUE && cur_pkt[55:51] == t) continue;
        if (for_dst ? m.tag_free_for_dst(t) : m.tag_free_for_read(t)) return t;
      end
      return -1;
    endfunction

    // some registers are drawn from bank 0 alone, so that reads queue up behind conflicts
    function int pick_reg(int w);
      int limit;
      limit = 8 * m.blocks_of(w);
      if (chance(30)) return recent_reg[w][rnd() % 4] % limit;
      if (chance(gen_bank_pct)) return (4 * int'(rnd() % (limit / 4)) + ((4 - w) & 3)) % limit;
      return rnd() % limit;
    endfunction

    function void generate_random();
      int w;
      int t;
      int nsrc;
      int src [3];
      bit [2:0] sv;
      bit dv;
      int d;
      if (!chance(gen_issue_pct)) return;
      w = pick_usable_warp();
      if (w < 0) return;
      nsrc = rnd_range(0, 9);
      nsrc = nsrc == 0 ? 0 : nsrc < 3 ? 1 : nsrc < 6 ? 2 : 3;
      sv = 3'b000;
      for (int k = 0; k < 3; k++) src[k] = 0;
      for (int k = 0; k < nsrc; k++) begin
        int slot;
        slot = rnd() % 3;
        while (sv[slot]) slot = (slot + 1) % 3;
        sv[slot] = 1;
        src[slot] = pick_reg(w);
      end
      dv = chance(65) || nsrc == 0;
      d = pick_reg(w);
      t = pick_tag(dv);
      if (t < 0) return;
      if (dv) begin
        recent_reg[w][rnd() % 4] = d;
      end
      cur_pkt = pkt_issue(w, t, chance(10), sv, src[0], src[1], src[2], dv, d);
      cur_valid = 1;
      cur_from_q = 0;
    endfunction

    // WORKLOAD
    localparam int WORK_BLOCKS   = 8;
    localparam int WORK_SKIP     = 100;
    localparam int WORK_MEASURED = 1000;

    function int reg_in_bank(int w, int bank);
      return 4 * rnd_range(0, 2 * WORK_BLOCKS - 1) + ((bank - w) & 3);
    endfunction

    // Three sources and the destination in four different banks, either turning with the
    // instruction count or drawn afresh for every instruction.
    function void generate_workload();
      int w;
      int t;
      int banks [4];
      if (work_count >= WORK_SKIP + WORK_MEASURED) return;
      t = pick_tag(1);
      if (t < 0) begin
        finish_fail($sformatf("cycle %0d: %s: no free tag for the next ISSUE", m.cycle, test_name));
        return;
      end
      if (work_pattern == 0) begin
        w = work_warp;
        work_warp = (work_warp + 1) % 16;
        for (int k = 0; k < 4; k++) banks[k] = (work_count + 1 + k) % 4;
      end else begin
        w = rnd_range(0, 15);
        for (int k = 0; k < 4; k++) banks[k] = k;
        for (int k = 3; k > 0; k--) begin
          int j;
          int keep;
          j = rnd_range(0, k);
          keep = banks[k];
          banks[k] = banks[j];
          banks[j] = keep;
        end
      end
      cur_pkt = pkt_issue(w, t, 0, 3'b111, reg_in_bank(w, banks[0]), reg_in_bank(w, banks[1]), reg_in_bank(w, banks[2]),
                          1, reg_in_bank(w, banks[3]));
      cur_valid = 1;
      cur_from_q = 0;
      work_count++;
    endfunction

    // TEST HELPERS
    task cycles(int n);
      repeat (n) @(negedge vif.clk);
    endtask

    function void send(logic [63:0] p);
      if (p[63:60] == K_ISSUE) tag_reserved[p[55:51]] = 1;
      pkt_q.push_back(p);
    endfunction

    // until every queued packet has been accepted and has left R1
    task wait_sent(int limit = 400);
      int start;
      bit waiting;
      start = m.cycle;
      waiting = 1;
      while (waiting) begin
        waiting = pkt_q.size() > 0 || (cur_valid && cur_from_q);
        foreach (m.r1[i]) if (m.r1[i].accept <= q_accept) waiting = 1;
        check(m.cycle - start < limit, "packets not accepted");
        if (waiting) @(negedge vif.clk);
      end
    endtask

    // NOPs push the last writes through R2 when the bench cannot see that they have passed
    task wait_quiet(int limit = 2000);
      int start;
      start = m.cycle;
      while (pkt_q.size() > 0 || cur_valid || !m.quiet() || !m.settled() || wb_plan.size() > 0) begin
        check(m.cycle - start < limit, "block did not become quiet");
        if (pkt_q.size() == 0 && !cur_valid)
          foreach (m.dst[t])
            if (m.dst[t].held && m.dst[t].earliest < 0 && !wb_manual[t]) begin
              pkt_q.push_back(64'h0);
              break;
            end
        @(negedge vif.clk);
      end
    endtask

    task wait_settled(int limit = 4000);
      int start;
      start = m.cycle;
      while (!m.settled()) begin
        check(m.cycle - start < limit, "spill-fill engine did not finish");
        @(negedge vif.clk);
      end
    endtask

    task wait_idle_warp(int w, int limit = 400);
      int start;
      start = m.cycle;
      while (!m.warp_idle(w) || pkt_q.size() > 0 || m.warp_in_r1(w) ||
             (cur_valid && cur_pkt[63:60] == K_ISSUE && cur_pkt[59:56] == w)) begin
        check(m.cycle - start < limit, $sformatf("warp %0d did not become idle", w));
        @(negedge vif.clk);
      end
    endtask

    task get_tag(bit for_dst, output int t);
      int start;
      start = m.cycle;
      t = pick_tag(for_dst);
      while (t < 0) begin
        check(m.cycle - start < 400, "no free tag");
        @(negedge vif.clk);
        t = pick_tag(for_dst);
      end
      tag_reserved[t] = 1;
    endtask

    // write one register; the lanes choose the data unless given
    task write_reg(int w, int r);
      int t;
      get_tag(1, t);
      send(pkt_issue(w, t, 0, 3'b000, 0, 0, 0, 1, r));
    endtask

    task write_reg_data(int w, int r, logic [1023:0] data, logic [31:0] mask = '1);
      int t;
      get_tag(1, t);
      wb_fixed[t] = 1;
      wb_fixed_data[t] = data;
      wb_fixed_mask[t] = mask;
      send(pkt_issue(w, t, 0, 3'b000, 0, 0, 0, 1, r));
    endtask

    task read_regs(int w, int r0, int r1 = -1, int r2 = -1, output int t);
      get_tag(0, t);
      send(pkt_issue(w, t, 0, {r2 >= 0, r1 >= 0, 1'b1}, r0, r1 < 0 ? 0 : r1, r2 < 0 ? 0 : r2, 0, 0));
    endtask

    task init_warp(int w, int regs);
      for (int r = 0; r < regs; r++) write_reg(w, r);
    endtask

    task read_back(int w, int regs);
      int t;
      for (int r = 0; r < regs; r += 3) read_regs(w, r, r + 1 < regs ? r + 1 : -1, r + 2 < regs ? r + 2 : -1, t);
    endtask

    function logic [1023:0] pattern(int w, int r, int version);
      logic [1023:0] v;
      for (int l = 0; l < 32; l++) v[32*l +: 32] = {8'(version), 4'(w), 7'(r), 8'(l), 5'h15};
      return v;
    endfunction

    function logic [31:0] opnd_word(logic [3071:0] data, int k, int lane);
      return data[384*(lane/4) + 128*k + 32*(lane%4) +: 32];
    endfunction


    task expect_operand(int t, int k, logic [1023:0] value, logic [31:0] lanes, string what);
      for (int l = 0; l < 32; l++)
        if (lanes[l])
          check(opnd_word(opnd_of_tag[t], k, l) === value[32*l +: 32],
                $sformatf("%s: tag %0d operand %0d lane %0d is %08h, expected %08h",
                          what, t, k, l, opnd_word(opnd_of_tag[t], k, l), value[32*l +: 32]));
    endtask

    function int count_events(logic [15:0] word, int from = 0);
      int n;
      n = 0;
      for (int i = from; i < m.event_log.size(); i++) if (m.event_log[i] === word) n++;
      return n;
    endfunction

    function int count_code(int code, int from = 0);
      int n;
      n = 0;
      for (int i = from; i < m.event_log.size(); i++) if (m.event_log[i][15:12] == code) n++;
      return n;
    endfunction

    // RESET
    // rst_n falls a quarter period after a rising edge and rises a quarter period after the
    // last low edge, so it is low across exactly `edges` rising edges.
    task do_reset(int edges, real phase = 0.25);
      @(posedge vif.clk);
      #(period_ns * phase);
      vif.rst_n = 1'b0;
      repeat (edges) @(posedge vif.clk);
      #(period_ns * 0.25);
      vif.rst_n = 1'b1;
      @(negedge vif.clk);
    endtask

    // first cycle in which a transfer can happen after do_reset returns
    function int first_ready_cycle();
      return m.cycle + 7;
    endfunction

    task wait_running(int limit = 40);
      int start;
      start = m.cycle;
      while (!m.running) begin
        check(m.cycle - start < limit, "block did not leave reset");
        @(negedge vif.clk);
      end
    endtask

    task start_clean(int warps, int blocks);
      do_reset(3);
      wait_running();
      send(pkt_setup(22'h2a5, 128));
      for (int w = 0; w < warps; w++) send(pkt_alloc(w, blocks));
      wait_sent();
    endtask

    // OPERAND CASES
    task case_repeated_source();
      int t;
      test_name = "DR-07 repeated source";
      get_tag(1, t);
      send(pkt_issue(0, t, 0, 3'b011, 1, 1, 0, 1, 6));
      wait_quiet();
      check(m.seen_latency[t] == 6, $sformatf("r6 = r1 * r1 took %0d cycles", m.seen_latency[t]));
      for (int l = 0; l < 32; l++)
        check(opnd_word(opnd_of_tag[t], 0, l) === opnd_word(opnd_of_tag[t], 1, l), "operand fields differ");
      get_tag(0, t);
      send(pkt_issue(1, t, 0, 3'b111, 5, 5, 5, 0, 0));
      wait_quiet();
      check(m.seen_latency[t] == 6, $sformatf("three copies of one source took %0d cycles", m.seen_latency[t]));
    endtask

    task case_late_pair();
      int ta;
      int tb;
      test_name = "DR-06 dispatch order";
      get_tag(0, ta);
      get_tag(0, tb);
      // A reads r0 and r4 of warp 0, both in bank 0; B reads banks 2 and 3 of warp 1
      send(pkt_issue(0, ta, 0, 3'b011, 0, 4, 0, 0, 0));
      send(pkt_issue(1, tb, 0, 3'b011, 1, 2, 0, 0, 0));
      wait_quiet();
      check(accept_cycle_of[tb] == accept_cycle_of[ta] + 1, "A and B not accepted in consecutive cycles");
      check(m.seen_latency[tb] == 6, $sformatf("B took %0d cycles", m.seen_latency[tb]));
      check(m.seen_latency[ta] == 8, $sformatf("A took %0d cycles", m.seen_latency[ta]));
    endtask

    task case_write_twice();
      int tw;
      int tx;
      int tr;
      logic [1023:0] first;
      logic [1023:0] second;
      test_name = "DR-14 register written twice";
      first = pattern(2, 9, 1);
      second = pattern(2, 9, 2);
      get_tag(1, tw);
      get_tag(1, tx);
      wb_manual[tw] = 1;
      wb_manual[tx] = 1;
      send(pkt_issue(2, tw, 0, 3'b000, 0, 0, 0, 1, 9));
      send(pkt_issue(2, tx, 0, 3'b000, 0, 0, 0, 1, 9));
      wait_sent();
      cycles(4);
      wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(tw)}}, mask: '1, data: first});
      wb_plan.push_back('{at: m.cycle + 3, valid: 8'hff, tag: {8{5'(tx)}}, mask: '1, data: second});
      cycles(6);
      wb_manual[tw] = 0;
      wb_manual[tx] = 0;
      read_regs(2, 9, -1, -1, tr);
      wait_quiet();
      expect_operand(tr, 0, second, '1, "second write");

      // a masked second write keeps the first value in the masked lanes
      get_tag(1, tw);
      wb_manual[tw] = 1;
      send(pkt_issue(2, tw, 0, 3'b000, 0, 0, 0, 1, 9));
      wait_sent();
      cycles(4);
      wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(tw)}}, mask: 32'h0f0f_00ff, data: first});
      cycles(4);
      wb_manual[tw] = 0;
      read_regs(2, 9, -1, -1, tr);
      wait_quiet();
      expect_operand(tr, 0, first, 32'h0f0f_00ff, "masked write, written lanes");
      expect_operand(tr, 0, second, ~32'h0f0f_00ff, "masked write, kept lanes");
    endtask

    task case_dependent_read();
      int tw;
      int ta;
      int tb;
      int tc;
      int td;
      int at;
      logic [1023:0] old_value;
      logic [1023:0] new_value;
      test_name = "DR-03 dependent read";
      old_value = pattern(3, 2, 1);
      new_value = pattern(3, 2, 2);
      write_reg_data(3, 2, old_value);
      wait_quiet();
      get_tag(1, tw);
      wb_manual[tw] = 1;
      send(pkt_issue(3, tw, 0, 3'b000, 0, 0, 0, 1, 2));
      wait_sent();
      cycles(4);
      // warp 3 r2 is in bank 1, and so is warp 0 r1, which keeps the bank busy
      get_tag(0, ta);
      get_tag(0, tb);
      get_tag(0, tc);
      get_tag(0, td);
      send(pkt_issue(3, ta, 0, 3'b001, 2, 0, 0, 0, 0));
      send(pkt_issue(3, tb, 0, 3'b001, 2, 0, 0, 0, 0));
      send(pkt_issue(0, tc, 0, 3'b001, 1, 0, 0, 0, 0));
      send(pkt_issue(3, td, 0, 3'b001, 2, 0, 0, 0, 0));
      at = m.cycle + 4;
      wb_plan.push_back('{at: at, valid: 8'hff, tag: {8{5'(tw)}}, mask: '1, data: new_value});
      wait_quiet();
      wb_manual[tw] = 0;
      check(accept_cycle_of[ta] == at - 2 && accept_cycle_of[td] == at + 1, "reads not accepted around the writeback");
      expect_operand(ta, 0, old_value, '1, "read accepted two cycles before the writeback");
      expect_operand(tb, 0, new_value, '1, "read accepted one cycle before the writeback");
      expect_operand(td, 0, new_value, '1, "read accepted one cycle after the writeback");
    endtask

    task case_held_write();
      int tw;
      int tc;
      int tr;
      int at;
      logic [1023:0] old_value;
      logic [1023:0] new_value;
      test_name = "read of a write held by a busy bank";
      old_value = pattern(3, 6, 1);
      new_value = pattern(3, 6, 2);
      write_reg_data(3, 6, old_value);
      wait_quiet();
      get_tag(1, tw);
      wb_manual[tw] = 1;
      send(pkt_issue(3, tw, 0, 3'b000, 0, 0, 0, 1, 6));
      wait_sent();
      cycles(4);
      // warp 0 r1 takes bank 1 in the first cycle that the write to warp 3 r6 could,
      // so the write is still buffered when the read of r6 compares its source
      get_tag(0, tc);
      get_tag(0, tr);
      send(pkt_issue(0, tc, 0, 3'b001, 1, 0, 0, 0, 0));
      send(pkt_issue(3, tr, 0, 3'b001, 6, 0, 0, 0, 0));
      at = m.cycle + 3;
      if (mistime("held_write")) at += 2;
      wb_plan.push_back('{at: at, valid: 8'hff, tag: {8{5'(tw)}}, mask: '1, data: new_value});
      wait_quiet();
      wb_manual[tw] = 0;
      check(accept_cycle_of[tc] == at - 1 && accept_cycle_of[tr] == at, "reads not accepted around the writeback");
      expect_operand(tr, 0, new_value, '1, "read of a write that waited for its bank");
    endtask

    // Writebacks to one bank, one a cycle from two cycles ahead, with the automatic
    // writeback of `extra` slotted in as soon as it is due.
    task feed_backlog(int tags[$], int extra);
      bit extra_done;
      extra_done = extra < 0;
      while (tags.size() > 0 || !extra_done) begin
        if (!extra_done && m.dst[extra].held && m.dst[extra].earliest >= 0 && m.dst[extra].earliest <= m.cycle + 2) begin
          wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(extra)}}, mask: '1, data: rnd_row()});
          extra_done = 1;
        end else if (tags.size() > 0) begin
          int t;
          t = tags.pop_front();
          wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: rnd_row()});
        end
        check(m.cycle < watchdog - 10, "backlog never drained");
        @(negedge vif.clk);
      end
    endtask

    // The read of warp 0 r(8 + bank) names it as source `field`, behind `reads` reads of the
    // same bank, so that the variants leave it in different collectors.
    task case_aged_backlog(int reads, int field, int bank);
      int tags [$];
      int target;
      int tr;
      int ty;
      int t;
      logic [1023:0] old_value;
      test_name = $sformatf("aged writes ahead of an older read, bank %0d", bank);
      target = 8 + bank;
      old_value = pattern(0, target, 1);
      write_reg_data(0, target, old_value);
      wait_quiet();
      // twelve writes to the bank from warp 1
      for (int i = 0; i < 12; i++) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        tags.push_back(t);
        send(pkt_issue(1, t, 0, 3'b000, 0, 0, 0, 1, (bank + 3) % 4 + 4 * (i % 8)));
      end
      wait_sent();
      cycles(4);
      // reads of the bank compete with them, then the read of the target and a younger write of it
      for (int i = 0; i < reads; i++) begin
        get_tag(0, t);
        send(pkt_issue(2, t, 0, 3'b001, (bank + 2) % 4 + 4 * i, 0, 0, 0, 0));
      end
      get_tag(0, tr);
      get_tag(1, ty);
      wb_manual[ty] = 1;
      if (field == 0) send(pkt_issue(0, tr, 0, 3'b001, target, 0, 0, 0, 0));
      else send(pkt_issue(0, tr, 0, 3'b010, 0, target, 0, 0, 0));
      send(pkt_issue(0, ty, 0, 3'b000, 0, 0, 0, 1, target));
      feed_backlog(tags, ty);
      foreach (wb_manual[i]) wb_manual[i] = 0;
      wait_quiet();
      expect_operand(tr, field, old_value, '1, "older read behind aged writes");
      check(m.seen_latency[tr] > 6, "the read met no backlog");
    endtask

    task case_late_collector();
      int tl;
      int t;
      test_name = "late collector behind on-time reads";
      get_tag(0, tl);
      send(pkt_issue(0, tl, 0, 3'b011, 0, 4, 0, 0, 0));
      for (int i = 0; i < 40; i++) begin
        int w;
        w = 1 + i % 3;
        get_tag(0, t);
        // one source per read, in banks 1 to 3 in turn
        send(pkt_issue(w, t, 0, 3'b001, ((i % 3) + 1 - w) & 3, 0, 0, 0, 0));
      end
      wait_quiet();
      check(m.seen_latency[tl] <= 20, $sformatf("late read waited %0d cycles", m.seen_latency[tl]));

      // reads that turn late while still in the request queue
      for (int i = 0; i < 4; i++) begin
        get_tag(0, t);
        send(pkt_issue(0, t, 0, 3'b111, 4 * ((3 * i) % 8), 4 * ((3 * i + 1) % 8), 4 * ((3 * i + 2) % 8), 0, 0));
      end
      for (int i = 0; i < 4; i++) begin
        get_tag(0, tl);
        send(pkt_issue(0, tl, 0, 3'b001, 4 * i, 0, 0, 0, 0));
      end
      for (int i = 0; i < 40; i++) begin
        int w;
        w = 1 + i % 3;
        get_tag(0, t);
        send(pkt_issue(w, t, 0, 3'b001, ((i % 3) + 1 - w) & 3, 0, 0, 0, 0));
      end
      wait_quiet();
      check(m.late_lows > 0, "no read turned late");
    endtask

    // Eight reads of warp 0 in consecutive R2 cycles fill the collectors and the first three
    // queue entries. Writebacks to bank 0, one a cycle from the first read's R2, keep the
    // second read's bank 0 source waiting. The other sources meet only each other in banks 1
    // and 2, so the last three reads leave the queue one a cycle, and the eighth is complete
    // in the seventh cycle after its R2, one cycle before it would be late.
    task case_queue_late_edge();
      int tags [$];
      int reads [8];
      int base;
      int t;
      test_name = "late flag of a read from the third queue entry";
      for (int i = 0; i < 12; i++) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        tags.push_back(t);
        send(pkt_issue(1, t, 0, 3'b000, 0, 0, 0, 1, 3 + 4 * (i % 8)));
      end
      wait_sent();
      cycles(4);
      foreach (reads[i]) get_tag(0, reads[i]);
      send(pkt_issue(0, reads[0], 0, 3'b011, 8, 12, 0, 0, 0));
      send(pkt_issue(0, reads[1], 0, 3'b111, 0, 1, 5, 0, 0));
      send(pkt_issue(0, reads[2], 0, 3'b111, 9, 13, 17, 0, 0));
      send(pkt_issue(0, reads[3], 0, 3'b001, 21, 0, 0, 0, 0));
      send(pkt_issue(0, reads[4], 0, 3'b001, 25, 0, 0, 0, 0));
      send(pkt_issue(0, reads[5], 0, 3'b001, 2, 0, 0, 0, 0));
      send(pkt_issue(0, reads[6], 0, 3'b001, 6, 0, 0, 0, 0));
      send(pkt_issue(0, reads[7], 0, 3'b001, 10, 0, 0, 0, 0));
      base = m.cycle + 2;
      foreach (tags[i])
        wb_plan.push_back('{at: base + 1 + i, valid: 8'hff, tag: {8{5'(tags[i])}}, mask: '1, data: rnd_row()});
      while (wb_plan.size() > 0) @(negedge vif.clk);
      cycles(2);
      foreach (wb_manual[i]) wb_manual[i] = 0;
      wait_quiet();
      for (int i = 0; i < 8; i++)
        check(accept_cycle_of[reads[i]] == base + i, $sformatf("read %0d not accepted in cycle %0d", i, base + i));
      check(m.seen_latency[reads[1]] > 12, "the bank 0 source did not wait for the writes");
      check(m.seen_latency[reads[7]] == 9, $sformatf("the eighth read took %0d cycles", m.seen_latency[reads[7]]));
    endtask

    task run_operands();
      start_clean(4, 4);
      for (int w = 0; w < 4; w++) init_warp(w, 32);
      wait_quiet();
      case_repeated_source();
      case_late_pair();
      case_write_twice();
      case_dependent_read();
      case_held_write();
      for (int bank = 0; bank < 4; bank++) begin
        case_aged_backlog(4, 0, bank);
        for (int reads = 3; reads <= 5; reads++) case_aged_backlog(reads, 1, bank);
      end
      case_late_collector();
      case_queue_late_edge();
      test_name = "read back";
      for (int w = 0; w < 4; w++) read_back(w, 32);
      wait_quiet();
    endtask

    // WRITEBACK CASES
    task spill_warp(int w);
      // sleeps w and spills its blocks by dropping the threshold to zero
      send(pkt_warp(K_SLEEP, w));
      send(pkt_setup(22'h2a5, 0));
      wait_sent();
      wait_settled();
      send(pkt_setup(22'h2a5, 128));
      wait_sent();
    endtask

    task case_write_pressure();
      int t;
      int base_events;
      test_name = "DR-02 writes to one bank during a fill";
      base_events = m.event_log.size();
      send(pkt_alloc(10, 4));
      wait_sent();
      init_warp(10, 32);
      wait_quiet();
      spill_warp(10);
      wait_quiet();
      send(pkt_warp(K_WAKE, 10));
      wait_sent();
      // reads of bank 1 and writes of bank 0 in warp 0, one a cycle
      for (int i = 0; i < 120; i++) begin
        get_tag(1, t);
        send(pkt_issue(0, t, 0, 3'b001, 1 + 4 * (i % 8), 0, 0, 1, 4 * ((i + 1) % 8)));
        while (pkt_q.size() > 1) @(negedge vif.clk);
      end
      wait_quiet(4000);
      check(count_code(EV_OVERFLOW, base_events) == 0, "a writeback was lost");
      check(count_events(ev_word(EV_FILL_DONE, 10, 0), base_events) == 1, "no FILL_DONE for warp 10");
      read_back(0, 32);
      read_back(10, 32);
      wait_quiet();
    endtask

    task case_masked_slice();
      int tr;
      logic [1023:0] old_value;
      logic [1023:0] new_value;
      test_name = "DR-04 one slice masked";
      old_value = pattern(1, 5, 1);
      new_value = pattern(1, 5, 2);
      write_reg_data(1, 5, old_value);
      wait_quiet();
      write_reg_data(1, 5, new_value, 32'hffff_0fff);
      wait_quiet();
      read_regs(1, 5, -1, -1, tr);
      wait_quiet();
      expect_operand(tr, 0, new_value, 32'hffff_0fff, "unmasked slices");
      expect_operand(tr, 0, old_value, 32'h0000_f000, "masked slice 3");
      check(m.seen_latency[tr] == 6, "slices out of step after a masked writeback");
    endtask

    task case_tag_reuse();
      int t;
      int tr;
      int mark;
      int wb_at;
      test_name = "DR-05 tag reuse";
      mark = m.event_log.size();
      get_tag(1, t);
      wb_manual[t] = 1;
      send(pkt_issue(2, t, 0, 3'b000, 0, 0, 0, 1, 12));
      wait_sent();
      cycles(4);
      // the same tag while held
      tag_reserved[t] = 0;
      send(pkt_issue(2, t, 0, 3'b000, 0, 0, 0, 1, 13));
      wait_sent();
      cycles(2);
      // a read without destination may carry a held tag
      send(pkt_issue(2, t, 0, 3'b001, 14, 0, 0, 0, 0));
      wait_sent();
      cycles(8);
      wb_at = m.cycle + 2;
      wb_plan.push_back('{at: wb_at, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: pattern(2, 12, 7)});
      // reuse accepted exactly two cycles after the writeback
      cycles(2);
      wb_manual[t] = 0;
      send(pkt_issue(2, t, 0, 3'b000, 0, 0, 0, 1, 13));
      wait_quiet();
      check(accept_cycle_of[t] == wb_at + 2, "reuse not accepted two cycles after the writeback");
      check(count_events(ev_word(EV_TAG_BUSY, 2, t), mark) == 1, "no TAG_BUSY for the held tag");
      check(count_code(EV_TAG_BUSY, mark) == 1, "TAG_BUSY for the reuse");
      read_regs(2, 12, 13, -1, tr);
      wait_quiet();
      expect_operand(tr, 0, pattern(2, 12, 7), '1, "old writeback went to its own register");
    endtask

    task case_free_tag();
      int mark;
      int t;
      test_name = "writeback to a free tag";
      mark = m.event_log.size();
      t = pick_tag(1);
      check(t >= 0, "no free tag");
      wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: rnd_row()});
      tag_reserved[t] = 1;
      cycles(30);
      tag_reserved[t] = 0;
      check(count_events(ev_word(EV_WB_FREE_TAG, 0, t), mark) == 1, "no WB_FREE_TAG");
    endtask

    task case_mismatch(logic [7:0] valid, int odd_slice);
      int t;
      int mark;
      logic [39:0] tags;
      logic [7:0] map;
      test_name = "DR-04 unequal writeback copies";
      mark = m.event_log.size();
      get_tag(1, t);
      wb_manual[t] = 1;
      send(pkt_issue(3, t, 0, 3'b000, 0, 0, 0, 1, 1));
      wait_quiet_except_tags();
      tags = {8{5'(t)}};
      map = ~valid;
      if (odd_slice >= 0) begin
        tags[5*odd_slice +: 5] = 5'(t + 1);
        map[odd_slice] = 1;
      end
      wb_plan.push_back('{at: m.cycle + 2, valid: valid, tag: tags, mask: '1, data: rnd_row()});
      cycles(30);
      check(count_events(ev_word(EV_WB_MISMATCH, 0, map), mark) == 1,
            $sformatf("no WB_MISMATCH with slice map %02h", map));
      check(count_code(EV_WB_MISMATCH, mark) == 1, "more than one WB_MISMATCH");
      // the slices are now out of step by design; reset restores them
      start_clean(4, 4);
    endtask

    task wait_quiet_except_tags(int limit = 400);
      int start;
      start = m.cycle;
      while (pkt_q.size() > 0 || cur_valid || m.reads_in_flight() || m.cycle - m.last_wb_any < 24) begin
        check(m.cycle - start < limit, "block did not become quiet");
        @(negedge vif.clk);
      end
    endtask

    // Reads of three bank-0 registers fill every slot but one ahead of a read of the first
    // written register, so the first buffered write waits about twenty cycles for that read
    // and the writes behind it pile up.
    task case_high_water();
      int regs [$];
      int warps [$];
      int wtag [$];
      int t;
      int last_read;
      test_name = "write buffer past the high-water mark";
      for (int w = 1; w < 4; w++)
        for (int r = (4 - w) & 3; r < 32; r += 4)
          if (regs.size() < 12) begin
            warps.push_back(w);
            regs.push_back(r);
          end
      foreach (regs[i]) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        wtag.push_back(t);
        send(pkt_issue(warps[i], t, 0, 3'b000, 0, 0, 0, 1, regs[i]));
      end
      wait_sent();
      cycles(4);
      for (int i = 0; i < CREDITS - 1; i++) begin
        get_tag(0, t);
        send(pkt_issue(0, t, 0, 3'b111, 4 * ((3 * i) % 8), 4 * ((3 * i + 1) % 8), 4 * ((3 * i + 2) % 8), 0, 0));
      end
      get_tag(0, last_read);
      send(pkt_issue(warps[0], last_read, 0, 3'b001, regs[0], 0, 0, 0, 0));
      while (tag_reserved[last_read]) @(negedge vif.clk);
      foreach (wtag[i])
        wb_plan.push_back('{at: m.cycle + 2 + i, valid: 8'hff, tag: {8{5'(wtag[i])}}, mask: '1, data: rnd_row()});
      // destination packets that R2 must hold while the flag is up
      cycles(10);
      for (int i = 0; i < 3; i++) write_reg(0, 1 + 4 * i);
      cycles(wtag.size());
      foreach (wb_manual[i]) wb_manual[i] = 0;
      wait_quiet();
      check(m.max_buffered >= 8, $sformatf("only %0d writes buffered", m.max_buffered));
      check(m.high_holds > 0, "no packet met the high-water flag");
      for (int w = 1; w < 4; w++) read_back(w, 32);
      wait_quiet();
    endtask

    // `pile` writes of warps 1 to 3 to bank 0 pile up behind the first, which waits for an
    // older read that is last in the request queue. The reads ahead of it are slowed in bank 1
    // by `slow` older writes that win the bank once aged, so the pile reaches the buffer's depth.
    // The slow writes and the first ISSUEs of the pile take the sixteen entries that R2
    // counts, and the rest of the pile follows the reads, so that R2 passes it as the slow
    // writes leave. The reads carry tags that the pile holds. The lanes write back the slow
    // writes from `lead` cycles after the first read is accepted and the pile once the
    // blocking read is in, one a cycle and each as soon as its ISSUE has passed R2. One write
    // of the pile (number `odd`, if any) goes to bank 3, which the blocking read then also
    // reads. A read of the register of pile write `reread`, if any, follows that write while
    // it is still buffered. A pile longer than the buffer must hold every entry for two cycles
    // or more. Otherwise a writeback one cycle behind the sixteenth would find a free entry,
    // and a bound one too high in R2 would go unseen.
    task case_buffer_depth(int base, int slow, int lead, int odd, int reread = -1, int pile = WBUF_DEPTH);
      int regs [$];
      int warps [$];
      int slow_tag [$];
      int wtag [$];
      int t;
      int tr;
      int first;
      int start;
      int at;
      int slow_next;
      int next;
      int full;
      logic [1023:0] pile_data [$];
      for (int r = 0; r < 32; r++)
        for (int w = 1; w < 4; w++)
          if (((r + w) & 3) == 0 && regs.size() < pile) begin
            warps.push_back(base + w);
            regs.push_back(r);
          end
      first = WBUF_DEPTH - slow;
      start = accepted;

      // slow writes, the first of the pile, reads of bank 1, the blocking read, the rest
      for (int i = 0; i < slow; i++) begin
        int w;
        w = 1 + i % 3;
        get_tag(1, t);
        wb_manual[t] = 1;
        slow_tag.push_back(t);
        send(pkt_issue(base + w, t, 0, 3'b000, 0, 0, 0, 1, ((1 - w) & 3) + 4 * (i / 3)));
      end
      foreach (regs[i]) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        wtag.push_back(t);
        pile_data.push_back(rnd_row());
      end
      for (int i = 0; i <= regs.size(); i++) begin
        if (i == first) begin
          for (int k = 0; k < CREDITS - 1; k++)
            send(pkt_issue(base, wtag[k], 0, 3'b111, 1 + 4 * ((3 * k) % 8), 1 + 4 * ((3 * k + 1) % 8), 1 + 4 * ((3 * k + 2) % 8), 0, 0));
          send(pkt_issue(warps[0], wtag[CREDITS - 1], 0, odd >= 0 ? 3'b011 : 3'b001, regs[0], 8, 0, 0, 0));
        end
        if (i == regs.size()) break;
        if (i == odd) send(pkt_issue(base + 2, wtag[i], 0, 3'b000, 0, 0, 0, 1, 5));
        else send(pkt_issue(warps[i], wtag[i], 0, 3'b000, 0, 0, 0, 1, regs[i]));
      end

      // the lanes, then the read of a buffered write
      at = -1;
      slow_next = 0;
      next = 0;
      full = 0;
      while (next < wtag.size()) begin
        if (buffered_count(warps, regs) == WBUF_DEPTH) full++;
        if (at < 0 && accepted >= start + slow + first) at = m.cycle + 2 + lead;
        if (slow_next < slow) begin
          t = slow_tag[slow_next];
          if (at >= 0 && m.cycle + 2 >= at && m.dst[t].held && m.dst[t].earliest >= 0 && m.dst[t].earliest <= m.cycle + 2) begin
            wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: rnd_row()});
            slow_next++;
          end
        end else begin
          t = wtag[next];
          if (accepted >= start + slow + first + CREDITS && m.dst[t].held && m.dst[t].earliest >= 0 &&
              m.dst[t].earliest <= m.cycle + 2) begin
            wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: pile_data[next]});
            if (next == reread) at = m.cycle + 2;
            next++;
          end
        end
        check(m.cycle < watchdog - 10, "pile never written back");
        @(negedge vif.clk);
      end
      if (reread >= 0) begin
        while (m.cycle < at) @(negedge vif.clk);
        if (mistime("buffered_read")) begin
          while (!buffered(warps[reread], regs[reread])) @(negedge vif.clk);
          while (buffered(warps[reread], regs[reread])) @(negedge vif.clk);
        end
        read_regs(warps[reread], regs[reread], -1, -1, tr);
        while (tag_reserved[tr]) @(negedge vif.clk);
        check(buffered(warps[reread], regs[reread]), "the write left the buffer before the read was accepted");
      end
      cycles(4);
      foreach (wb_manual[i]) wb_manual[i] = 0;
      wait_quiet();
      if (pile > WBUF_DEPTH)
        check(full >= 2, $sformatf("writes of the pile held every entry for %0d cycles", full));
      if (reread >= 0) expect_operand(tr, 0, pile_data[reread], '1, "read of a buffered write");
      for (int w = 1; w < 4; w++) read_back(base + w, 32);
      wait_quiet();
    endtask

    function bit buffered(int w, int r);
      foreach (m.wbuf[i]) if (m.wbuf[i].warp == w && m.wbuf[i].reg_num == r) return 1;
      return 0;
    endfunction

    function int buffered_count(int warps [$], int regs [$]);
      int n;
      n = 0;
      foreach (regs[i]) if (buffered(warps[i], regs[i])) n++;
      return n;
    endfunction

    task buffer_sweep(int base);
      int holds;
      m.max_buffered = 0;
      holds = m.entry_holds;
      for (int lead = 0; lead <= 2; lead++) case_buffer_depth(base, mistime("buffer_depth") ? 0 : 10, lead, -1);
      check(m.max_buffered == WBUF_DEPTH, $sformatf("only %0d writes buffered", m.max_buffered));
      check(m.entry_holds > holds, "no destination waited for a write buffer entry");
      for (int odd = 8; odd <= 12; odd++)
        for (int lead = -4; lead <= 0; lead += 2)
          for (int slow = 6; slow <= 10; slow += 2) case_buffer_depth(base, slow, lead, odd);
    endtask

    // Entry `slot` of the write buffer takes a write to bank 1 in the cycle before the write
    // ahead of it in that bank leaves, so the new head has waited one cycle and a read gets
    // bank 1 in the next. The last read holds the first bank-1 write and the bank-0 writes
    // that fill the lower entries until it gets a collector. The reads ahead of it are slowed
    // in bank 1 by `slow` older writes. `lag` moves the second bank-1 write by a cycle either
    // way. As in case_buffer_depth, the part of the pile that does not fit in the entries that
    // R2 counts follows the reads, and each of its writebacks comes once its ISSUE has passed.
    task case_fresh_successor(int slot, int slow, int lag);
      int regs [$];
      int warps [$];
      int slow_tag [$];
      int pile_tag [$];
      int early;
      int first;
      int second;
      int last;
      int t;
      int at;
      int second_at;
      int slow_next;
      int next;
      int start;
      m.max_buffered = 0;
      for (int r = 0; r < 32; r++)
        for (int w = 1; w < 4; w++)
          if (((r + w) & 3) == 0 && regs.size() < slot - 1) begin
            warps.push_back(w);
            regs.push_back(r);
          end
      early = WBUF_DEPTH - slow - 2;
      if (early > regs.size()) early = regs.size();
      start = accepted;

      // warp 3 r2 and warp 1 r0 are in bank 1, and so are the slow writes to warp 2
      for (int i = 0; i < slow; i++) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        slow_tag.push_back(t);
        send(pkt_issue(2, t, 0, 3'b000, 0, 0, 0, 1, 3 + 4 * (i % 8)));
      end
      get_tag(1, first);
      wb_manual[first] = 1;
      send(pkt_issue(warps[0], first, 0, 3'b000, 0, 0, 0, 1, 2));
      get_tag(1, second);
      wb_manual[second] = 1;
      send(pkt_issue(1, second, 0, 3'b000, 0, 0, 0, 1, 0));
      foreach (regs[i]) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        pile_tag.push_back(t);
      end

      // the first of the pile within the sixteen entries that R2 counts, reads of bank 1 with
      // tags that the pile holds, the last read, then the rest of the pile
      for (int i = 0; i < early; i++) send(pkt_issue(warps[i], pile_tag[i], 0, 3'b000, 0, 0, 0, 1, regs[i]));
      for (int i = 0; i < CREDITS - 1; i++)
        send(pkt_issue(0, pile_tag[i], 0, 3'b111, 1 + 4 * ((3 * i) % 8), 1 + 4 * ((3 * i + 1) % 8), 1 + 4 * ((3 * i + 2) % 8), 0, 0));
      get_tag(0, last);
      send(pkt_issue(warps[0], last, 0, 3'b011, regs[0], 2, 0, 0, 0));
      for (int i = early; i < regs.size(); i++) send(pkt_issue(warps[i], pile_tag[i], 0, 3'b000, 0, 0, 0, 1, regs[i]));

      // the lanes: slow writes from the first read on, then the first bank-1 write and the
      // pile, one a cycle, and the second bank-1 write in the cycle before the last read is
      // allocated
      at = -1;
      second_at = -1;
      slow_next = 0;
      next = -1;
      while (next < int'(pile_tag.size()) || m.cycle + 2 <= second_at) begin
        if (at < 0 && accepted >= start + slow + 2 + early) at = m.cycle + 2;
        if (m.cycle + 2 == second_at) begin
          wb_plan.push_back('{at: second_at, valid: 8'hff, tag: {8{5'(second)}}, mask: '1, data: rnd_row()});
        end else if (slow_next < slow) begin
          t = slow_tag[slow_next];
          if (at >= 0 && m.dst[t].held && m.dst[t].earliest >= 0 && m.dst[t].earliest <= m.cycle + 2) begin
            wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: rnd_row()});
            slow_next++;
          end
        end else if (next < 0) begin
          if (!tag_reserved[last]) begin
            wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(first)}}, mask: '1, data: rnd_row()});
            second_at = m.cycle + 2 + WBUF_DEPTH - 1 + lag;
            next = 0;
          end
        end else if (next < pile_tag.size()) begin
          t = pile_tag[next];
          if (m.dst[t].held && m.dst[t].earliest >= 0 && m.dst[t].earliest <= m.cycle + 2) begin
            wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: rnd_row()});
            next++;
          end
        end
        check(m.cycle < watchdog - 10, "pile never written back");
        @(negedge vif.clk);
      end
      cycles(4);
      foreach (wb_manual[i]) wb_manual[i] = 0;
      wait_quiet();
      check(m.max_buffered >= slot, $sformatf("only %0d writes buffered ahead of entry %0d", m.max_buffered, slot));
      for (int w = 1; w < 4; w++) read_back(w, 32);
      wait_quiet();
    endtask

    // Seventeen writes to bank 0 for sixteen entries. The slow writes drain and R2 passes the
    // pile until sixteen of its writes are counted, while the head waits for the last read.
    // The lanes return those sixteen one a cycle, so that the pile holds every entry for two
    // cycles or more, and R2 must hold the seventeenth until the head is granted. With one
    // count more, R2 would pass it as the last slow write leaves, and its writeback, right
    // behind the sixteenth, would find no free entry. The slow writes come back as soon as
    // they can (lead 0), because one cycle later the head is granted before the seventeenth
    // could come.
    task case_pile_over_depth();
      test_name = "write pile one deeper than the buffer";
      for (int slow = 8; slow <= 12; slow += 2) case_buffer_depth(0, slow, 0, -1, -1, WBUF_DEPTH + 1);
    endtask

    // Warps 0 to 3 hold physical blocks 0 to 15, and warps 8 to 12 blocks 96 to 115, so that
    // the buffered rows have every bit both clear and set. Warps 9 to 12 move every access
    // one bank up.
    task case_full_buffer();
      test_name = "write buffer filled to its depth";
      buffer_sweep(0);
      test_name = "read of a write at the back of the buffer";
      for (int lead = 0; lead <= 2; lead++) case_buffer_depth(0, 10, lead, -1, 14);
      test_name = "write buffer head moved to an entry written one cycle before";
      for (int slot = 5; slot <= 15; slot += 5)
        for (int lag = -1; lag <= 1; lag++) case_fresh_successor(slot, mistime("fresh_successor") ? 0 : 10, lag);
      start_clean(6, 16);
      for (int w = 8; w < 13; w++) send(pkt_alloc(w, 4));
      wait_sent(600);
      for (int w = 8; w < 13; w++) init_warp(w, 32);
      wait_quiet();
      buffer_sweep(8);
      buffer_sweep(9);
      start_clean(4, 4);
    endtask

    // A pile of writes to bank 0 behind a head that waits for the last read in the request
    // queue. The reads ahead of it read bank 0 as well, so that `slow` older writes to bank 0
    // delay them, and the first writes of the pile after the head are to registers that the
    // last three reads have not yet read, so that each takes a step-2 read before it. The
    // lanes write back the slow writes once the reads begin and the pile once the last read is
    // in, one a cycle and each as soon as its ISSUE has passed R2. When no packet is accepted
    // for eight cycles they present what has passed, so that the traffic goes on whatever R2
    // holds. No writeback may be lost.
    task case_pile_past_depth(int slow, int filler);
      int warps [$];
      int regs [$];
      int slow_tag [$];
      int pile_tag [$];
      int base;
      int t;
      int slow_next;
      int pile_next;
      int mark;
      bit stalled;
      logic [1023:0] pile_data [$];
      mark = m.event_log.size();
      base = accepted;

      // Warp w's bank-0 registers are 4k + (4 - w) % 4. The first three of warps 1 and 2 and of
      // warp 3 are read by the last reads, the rest are written only. Warp 4 takes the slow writes.
      warps = '{3, 1, 1, 1, 2, 2, 2, 3, 3};
      regs = '{1, 3, 7, 11, 2, 6, 10, 5, 9};
      for (int i = 0; i < filler; i++) begin
        warps.push_back(1 + i % 3);
        regs.push_back(4 * (3 + i / 3) + ((3 - i % 3) & 3));
      end

      // slow writes, the pile, four reads of warp 0, then the reads of the pile's registers
      for (int i = 0; i < slow; i++) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        slow_tag.push_back(t);
        send(pkt_issue(4, t, 0, 3'b000, 0, 0, 0, 1, 4 * i));
      end
      foreach (regs[i]) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        pile_tag.push_back(t);
        pile_data.push_back(rnd_row());
        send(pkt_issue(warps[i], t, 0, 3'b000, 0, 0, 0, 1, regs[i]));
      end
      for (int i = 0; i < 4; i++)
        send(pkt_issue(0, pile_tag[i], 0, 3'b111, 4 * ((3 * i) % 8), 4 * ((3 * i + 1) % 8), 4 * ((3 * i + 2) % 8), 0, 0));
      send(pkt_issue(1, pile_tag[4], 0, 3'b111, 3, 7, 11, 0, 0));
      send(pkt_issue(2, pile_tag[5], 0, 3'b111, 2, 6, 10, 0, 0));
      send(pkt_issue(3, pile_tag[6], 0, 3'b111, 1, 5, 9, 0, 0));

      // the lanes
      slow_next = 0;
      pile_next = 0;
      while (pile_next < regs.size()) begin
        stalled = m.cycle - last_accept > 8;
        if (slow_next < slow) begin
          t = slow_tag[slow_next];
          if ((accepted > base + slow + regs.size() || stalled) && m.dst[t].held && m.dst[t].earliest >= 0 &&
              m.dst[t].earliest <= m.cycle + 2) begin
            wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: rnd_row()});
            slow_next++;
          end
        end else begin
          t = pile_tag[pile_next];
          if ((accepted >= base + slow + regs.size() + CREDITS || stalled) && m.dst[t].held && m.dst[t].earliest >= 0 &&
              m.dst[t].earliest <= m.cycle + 2) begin
            wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: pile_data[pile_next]});
            pile_next++;
          end
        end
        check(m.cycle < watchdog - 10, "pile never written back");
        @(negedge vif.clk);
      end
      cycles(4);
      foreach (wb_manual[i]) wb_manual[i] = 0;
      wait_quiet();
      check(count_code(EV_OVERFLOW, mark) == 0, "a writeback was lost to a full write buffer");

      // every write of the pile landed
      foreach (regs[i]) begin
        read_regs(warps[i], regs[i], -1, -1, t);
        wait_quiet();
        expect_operand(t, 0, pile_data[i], '1, $sformatf("write %0d of the pile", i));
      end
    endtask

    // A write (S) waits in entry 0 behind a head write (H) to the same bank that waits for
    // the last read in the request queue. A write to bank 2 takes entry 0 first and leaves it,
    // so that H is in entry 1 and S, one cycle younger, in entry 0. When the last read gets a
    // collector its source and then H take bank 1, and S, aged long before, must win bank 1 in
    // the next cycle ahead of the read's second source. `lag` moves the three writebacks by a
    // cycle, so that S has waited each number of cycles modulo four when H leaves.
    task case_aged_successor(int lag);
      int tag_d;
      int tag_h;
      int tag_s;
      int last;
      int t;
      int at;
      get_tag(1, tag_d);
      get_tag(1, tag_h);
      get_tag(1, tag_s);
      wb_manual[tag_d] = 1;
      wb_manual[tag_h] = 1;
      wb_manual[tag_s] = 1;
      send(pkt_issue(2, tag_d, 0, 3'b000, 0, 0, 0, 1, 0));
      send(pkt_issue(3, tag_h, 0, 3'b000, 0, 0, 0, 1, 2));
      send(pkt_issue(1, tag_s, 0, 3'b000, 0, 0, 0, 1, 0));
      wait_sent();
      cycles(4);

      // reads of bank 0, then the last read of warp 3 r2 and r6 in bank 1
      for (int i = 0; i < (mistime("aged_successor") ? 0 : CREDITS - 1); i++) begin
        get_tag(0, t);
        send(pkt_issue(0, t, 0, 3'b111, 4 * ((3 * i) % 8), 4 * ((3 * i + 1) % 8), 4 * ((3 * i + 2) % 8), 0, 0));
      end
      get_tag(0, last);
      send(pkt_issue(3, last, 0, 3'b011, 2, 6, 0, 0, 0));
      while (tag_reserved[last]) @(negedge vif.clk);
      at = m.cycle + 2 + lag;
      wb_plan.push_back('{at: at, valid: 8'hff, tag: {8{5'(tag_d)}}, mask: '1, data: rnd_row()});
      wb_plan.push_back('{at: at + 1, valid: 8'hff, tag: {8{5'(tag_h)}}, mask: '1, data: rnd_row()});
      wb_plan.push_back('{at: at + 2, valid: 8'hff, tag: {8{5'(tag_s)}}, mask: '1, data: rnd_row()});
      cycles(6);
      wb_manual[tag_d] = 0;
      wb_manual[tag_h] = 0;
      wb_manual[tag_s] = 0;
      wait_quiet();
      check(m.seen_latency[last] > 12, "the last read did not wait in the request queue");
    endtask

    // The error events wait behind a stream of ILLEGAL events, and a second mismatch comes
    // while the first may still be queued.
    task case_mismatch_in_burst(int at);
      int mark;
      int first;
      test_name = "WB_MISMATCH during an event burst";
      mark = m.event_log.size();
      for (int i = 0; i < 12; i++) send({4'(7 + i % 9), 60'h0});
      wb_plan.push_back('{at: m.cycle + at, valid: 8'h01, tag: '0, mask: '1, data: rnd_row()});
      wb_plan.push_back('{at: m.cycle + at + 2, valid: 8'h80, tag: '0, mask: '1, data: rnd_row()});
      wait_sent();
      cycles(40);
      first = -1;
      for (int i = m.event_log.size() - 1; i >= mark; i--)
        if (m.event_log[i][15:12] == EV_WB_MISMATCH) first = i;
      check(first >= 0, "no WB_MISMATCH");
      check(m.event_log[first] === ev_word(EV_WB_MISMATCH, 0, 8'hfe),
            $sformatf("first WB_MISMATCH %04h, expected slice map fe", m.event_log[first]));
      check(count_code(EV_WB_MISMATCH, mark) == 1 || count_events(ev_word(EV_WB_MISMATCH, 0, 8'h80), mark) == 1,
            "second mismatch neither merged nor reported with slice map 80");
      start_clean(4, 4);
    endtask

    // Cycles from the first to the last of 21 conflict-free reads at slice 0. A lost credit
    // makes it longer.
    task read_burst(output int span);
      int count;
      int first;
      int start;
      count = opnd_seen[0];
      for (int i = 0; i < 21; i++) send(pkt_issue(1, 8 + i, 0, 3'b001, i, 0, 0, 0, 0));
      start = m.cycle;
      first = -1;
      while (opnd_seen[0] - count < 21 && m.cycle - start < 300) begin
        @(negedge vif.clk);
        if (first < 0 && opnd_seen[0] > count) first = m.cycle;
      end
      span = m.cycle - first;
    endtask

    // A buffered write that only the west slices got delays some of their reads of its
    // bank, so they return those reads' credits in other cycles than the east slices do.
    // The top never takes back such a credit. Each round loses one, and once fewer than
    // seven are left (the credit loop's cycles) the same burst of reads takes longer.
    task case_lost_credits();
      int span_before;
      int span_after;
      test_name = "credits returned out of step are lost";
      read_burst(span_before);
      wait_quiet();
      for (int round = 0; round < CREDITS - 6; round++) begin
        wb_manual[2 + round] = 1;
        send(pkt_issue(0, 2 + round, 0, 3'b000, 0, 0, 0, 1, 4));
        // The model stops counting operands after the first mismatch.
        if (round == 0)
          wait_quiet_except_tags();
        else
          cycles(40);
        wb_plan.push_back('{at: m.cycle + 6, valid: 8'h0f, tag: {8{5'(2 + round)}}, mask: '1, data: rnd_row()});
        for (int i = 0; i < 16; i++) send(pkt_issue(0, 8 + i, 0, 3'b001, 8 * (i % 4), 0, 0, 0, 0));
        cycles(100);
      end
      read_burst(span_after);
      check(count_events(ev_word(EV_WB_MISMATCH, 0, 8'hf0)) > 0, "no WB_MISMATCH with slice map f0");
      check(span_after > span_before,
            $sformatf("a burst of reads took %0d cycles after the slices went out of step, %0d before", span_after, span_before));
      start_clean(4, 4);
    endtask

    task run_writeback();
      start_clean(4, 4);
      for (int w = 0; w < 4; w++) init_warp(w, 32);
      wait_quiet();
      case_masked_slice();
      case_high_water();
      case_tag_reuse();
      case_free_tag();
      case_write_pressure();
      case_pile_over_depth();
      case_full_buffer();
      test_name = "write pile past the buffer depth";
      send(pkt_alloc(4, 4));
      wait_sent();
      for (int w = 0; w < 5; w++) init_warp(w, 32);
      wait_quiet();
      case_pile_past_depth(6, 15);
      test_name = "write buffer head moved to entry 0 after it waited";
      for (int lag = 0; lag < 4; lag++) case_aged_successor(lag);
      case_mismatch(8'h01, -1);
      for (int w = 0; w < 4; w++) init_warp(w, 8);
      wait_quiet();
      case_mismatch(8'hff, 2);
      for (int at = 2; at < 14; at += 3) case_mismatch_in_burst(at);
      case_lost_credits();
    endtask

    // RESIDENCY CASES
    task case_no_victim();
      int t;
      int mark;
      int sleep_sent;
      test_name = "DR-01 wake with no victim";
      start_clean(0, 1);
      mark = m.event_log.size();
      send(pkt_alloc(8, 8));
      wait_sent();
      init_warp(8, 64);
      wait_quiet();
      spill_warp(8);
      wait_quiet();
      for (int w = 0; w < 8; w++) send(pkt_alloc(w, 16));
      wait_sent(600);
      wait_quiet();
      check(m.blocks_of(7) == 16, "the eight warps did not get all blocks");
      send(pkt_warp(K_WAKE, 8));
      get_tag(0, t);
      send(pkt_issue(8, t, 0, 3'b011, 0, 9, 0, 0, 0));
      send(pkt_warp(K_SLEEP, 0));
      sleep_sent = m.cycle;
      wait_sent(60);
      check(m.cycle - sleep_sent < 20, "SLEEP held behind the replayed read");
      cycles(40);
      check(count_events(ev_word(EV_WAKE_REFUSED, 8, 0), mark) == 1, "no WAKE_REFUSED");
      check(count_events(ev_word(EV_REPLAY, 8, t), mark) == 1, "no REPLAY for the read");
      check(count_code(EV_ILLEGAL, mark) == 0, "SLEEP refused");
      send(pkt_warp(K_WAKE, 8));
      wait_sent();
      wait_settled(8000);
      check(count_events(ev_word(EV_FILL_DONE, 8, 0), mark) == 1, "no FILL_DONE");
      send(pkt_issue(8, t, 1, 3'b011, 0, 9, 0, 0, 0));
      wait_quiet();
      read_back(8, 64);
      wait_quiet();
    endtask

    task case_spill_after_write();
      int t;
      int tr;
      test_name = "DR-03 sleep with a write buffered";
      start_clean(4, 2);
      for (int w = 0; w < 4; w++) init_warp(w, 16);
      send(pkt_alloc(9, 1));
      wait_sent();
      init_warp(9, 8);
      wait_quiet();
      get_tag(1, t);
      wb_manual[t] = 1;
      send(pkt_issue(9, t, 0, 3'b000, 0, 0, 0, 1, 3));
      send(pkt_warp(K_SLEEP, 9));
      send(pkt_setup(22'h2a5, 8));
      wait_sent();
      // reads of bank 0 (warp 9 r3 is bank 0) keep the write in the buffer for a while
      for (int i = 0; i < 10; i++) begin
        get_tag(0, tr);
        send(pkt_issue(1, tr, 0, 3'b001, 3 + 4 * (i % 4), 0, 0, 0, 0));
      end
      wb_plan.push_back('{at: m.cycle + 12, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: pattern(9, 3, 4)});
      wait_sent();
      cycles(20);
      wb_manual[t] = 0;
      wait_quiet(6000);
      check(m.spills_done >= 1, "warp 9 was not spilled");
      send(pkt_setup(22'h2a5, 128));
      send(pkt_warp(K_WAKE, 9));
      wait_sent();
      wait_quiet(6000);
      read_regs(9, 3, -1, -1, tr);
      wait_quiet();
      expect_operand(tr, 0, pattern(9, 3, 4), '1, "write buffered at sleep");
    endtask

    task case_replay_mode();
      int ta;
      int tb;
      int tc;
      int td;
      int mark;
      test_name = "replay mode until restart";
      start_clean(4, 2);
      mark = m.event_log.size();
      send(pkt_alloc(4, 2));
      wait_sent();
      init_warp(4, 16);
      wait_quiet();
      // spill block 0 of warp 4 only
      send(pkt_warp(K_SLEEP, 4));
      send(pkt_setup(22'h2a5, 9));
      wait_sent();
      wait_settled();
      send(pkt_setup(22'h2a5, 128));
      wait_sent();
      check(m.blk[4][0] == B_AWAY && m.blk[4][1] == B_RESIDENT, "block 0 alone not spilled");
      // the fill waits for L1 responses that the bench holds back
      l1_hold_rsp = 1;
      l1_rsp_budget = 0;
      send(pkt_warp(K_WAKE, 4));
      get_tag(1, ta);
      get_tag(1, tb);
      get_tag(0, tc);
      get_tag(0, td);
      // A reads r1 (away) and r8, B would overwrite r8, C restarts on r1, D reads r8
      send(pkt_issue(4, ta, 0, 3'b011, 1, 8, 0, 1, 9));
      send(pkt_issue(4, tb, 0, 3'b000, 0, 0, 0, 1, 8));
      send(pkt_issue(4, tc, 1, 3'b001, 1, 0, 0, 0, 0));
      send(pkt_issue(4, td, 0, 3'b001, 8, 0, 0, 0, 0));
      wait_sent();
      cycles(40);
      check(count_events(ev_word(EV_REPLAY, 4, ta), mark) == 1, "A not replayed");
      check(count_events(ev_word(EV_REPLAY, 4, tb), mark) == 1, "younger write of A's source not replayed");
      check(count_events(ev_word(EV_REPLAY, 4, tc), mark) == 1, "restart on an away block not replayed");
      check(count_events(ev_word(EV_REPLAY, 4, td), mark) == 1, "read after the second replay not replayed");
      l1_hold_rsp = 0;
      wait_settled(6000);
      check(count_events(ev_word(EV_FILL_DONE, 4, 0), mark) == 1, "no FILL_DONE");
      send(pkt_issue(4, ta, 1, 3'b011, 1, 8, 0, 1, 9));
      send(pkt_issue(4, tb, 0, 3'b000, 0, 0, 0, 1, 8));
      send(pkt_issue(4, td, 0, 3'b001, 8, 0, 0, 0, 0));
      wait_quiet();
      read_back(4, 16);
      wait_quiet();
    endtask

    task case_sleep_with_read();
      int tags [$];
      int tr;
      int t;
      test_name = "sleeping warp with a read behind aged writes";
      start_clean(4, 2);
      for (int w = 0; w < 4; w++) init_warp(w, 16);
      send(pkt_alloc(5, 1));
      wait_sent();
      init_warp(5, 8);
      wait_quiet();
      // warp 1 writes to bank 2 (r1, r5, ...), and warp 5 r1 is in bank 2 too
      for (int i = 0; i < 12; i++) begin
        get_tag(1, t);
        wb_manual[t] = 1;
        tags.push_back(t);
        send(pkt_issue(1, t, 0, 3'b000, 0, 0, 0, 1, 1 + 4 * (i % 4)));
      end
      wait_sent();
      cycles(4);
      for (int i = 0; i < 4; i++) begin
        get_tag(0, t);
        send(pkt_issue(0, t, 0, 3'b001, 2 + 4 * i, 0, 0, 0, 0));
      end
      get_tag(0, tr);
      send(pkt_issue(5, tr, 0, 3'b001, 1, 0, 0, 0, 0));
      send(pkt_warp(K_SLEEP, 5));
      send(pkt_setup(22'h2a5, 8));
      feed_backlog(tags, -1);
      foreach (wb_manual[i]) wb_manual[i] = 0;
      wait_quiet(6000);
      check(m.seen_latency[tr] > 6, "the read met no backlog");
      check(m.spills_done >= 1, "warp 5 was not spilled");
      send(pkt_setup(22'h2a5, 128));
      send(pkt_warp(K_WAKE, 5));
      wait_sent();
      wait_quiet(6000);
      read_back(5, 8);
      wait_quiet();
    endtask

    task case_config_errors();
      int mark;
      int t;
      test_name = "configuration errors";
      start_clean(2, 2);
      mark = m.event_log.size();
      for (int kind = 7; kind < 16; kind++) send({4'(kind), 60'h0});
      send(pkt_warp(K_SLEEP, 5));
      send(pkt_warp(K_WAKE, 0));
      send(pkt_warp(K_FREE, 6));
      send(pkt_alloc(1, 3));
      send(pkt_warp(K_WAKE, 7));
      send(pkt_warp(K_SLEEP, 1));
      send(pkt_warp(K_SLEEP, 1));
      send(pkt_warp(K_WAKE, 1));
      send(64'h0);
      get_tag(1, t);
      send(pkt_issue(0, t, 0, 3'b001, 40, 0, 0, 1, 2));
      send(pkt_issue(0, t, 0, 3'b000, 0, 0, 0, 0, 0));
      wait_sent();
      wait_quiet();
      check(count_code(EV_ILLEGAL, mark) == 16, $sformatf("%0d ILLEGAL events, expected 16", count_code(EV_ILLEGAL, mark)));
      check(count_events(ev_word(EV_ILLEGAL, 1, 0), mark) == 2, "second SLEEP of warp 1 accepted");
      // allocation beyond the free blocks
      send(pkt_alloc(3, 16));
      for (int w = 4; w < 11; w++) send(pkt_alloc(w, 16));
      send(pkt_alloc(11, 16));
      wait_sent(400);
      wait_quiet();
      check(count_events(ev_word(EV_ALLOC_REFUSED, 10, 0), mark) == 1, "ALLOC past the free blocks accepted");
      // FREE with a read outstanding, then ALLOC of the freeing warp
      get_tag(0, t);
      send(pkt_issue(3, t, 0, 3'b111, 0, 4, 8, 0, 0));
      send(pkt_warp(K_FREE, 3));
      send(pkt_alloc(3, 1));
      wait_sent();
      wait_quiet();
      check(count_events(ev_word(EV_ALLOC_REFUSED, 3, 0), mark) == 1, "ALLOC of a freeing warp accepted");
      send(pkt_alloc(3, 2));
      send(pkt_setup(22'h3ff, 200));
      wait_sent();
      init_warp(3, 16);
      wait_quiet();
      read_back(3, 16);
      wait_quiet();
    endtask

    // two events a cycle for a while, more than one can leave
    task case_event_burst();
      int mark;
      test_name = "event burst";
      mark = m.event_log.size();
      for (int i = 0; i < 24; i++) send({4'(7 + i % 9), 60'h0});
      for (int i = 0; i < 24; i++)
        wb_plan.push_back('{at: m.cycle + 3 + i, valid: 8'hff, tag: {8{5'(i)}}, mask: '1, data: rnd_row()});
      for (int t = 0; t < 32; t++) tag_reserved[t] = 1;
      wait_sent();
      cycles(60);
      for (int t = 0; t < 32; t++) tag_reserved[t] = 0;
      check(count_code(EV_ILLEGAL, mark) == 24, "ILLEGAL events lost in a burst");
      check(count_code(EV_WB_FREE_TAG, mark) >= 1, "no WB_FREE_TAG in a burst");
    endtask

    // The WAKE's fill waits on a stalled L1 port, so its away blocks stay pending and an
    // ALLOC that would leave too little room for them is refused.
    task case_pending_fills();
      int mark;
      test_name = "ALLOC refused for pending fills";
      start_clean(2, 2);
      mark = m.event_log.size();
      send(pkt_alloc(9, 6));
      wait_sent();
      init_warp(9, 48);
      wait_quiet();
      spill_warp(9);
      wait_quiet();
      for (int w = 2; w < 9; w++) send(pkt_alloc(w, 16));
      send(pkt_alloc(10, 4));
      wait_sent(600);
      wait_quiet();
      l1_force_req_ready = 0;
      send(pkt_warp(K_WAKE, 9));
      send(pkt_alloc(11, 4));
      send(pkt_alloc(12, 3));
      send(pkt_warp(K_SLEEP, 9));
      send(pkt_warp(K_FREE, 9));
      wait_sent();
      cycles(30);
      check(count_events(ev_word(EV_ILLEGAL, 9, 0), mark) == 2, "SLEEP or FREE accepted before FILL_DONE");
      check(count_events(ev_word(EV_ALLOC_REFUSED, 11, 0), mark) == 1, "ALLOC accepted over pending fills");
      check(count_events(ev_word(EV_ALLOC_REFUSED, 12, 0), mark) == 1, "small ALLOC accepted over pending fills");
      l1_force_req_ready = -1;
      wait_settled(8000);
      wait_quiet(4000);
      check(count_events(ev_word(EV_FILL_DONE, 9, 0), mark) == 1, "no FILL_DONE for warp 9");
      read_back(9, 48);
      wait_quiet();
    endtask

    // WAKE at a range of delays after a SLEEP that lets the engine spill the same warp,
    // so that it meets the spill at each of its steps
    task case_wake_during_spill();
      int mark;
      test_name = "WAKE during a spill of the same warp";
      start_clean(4, 2);
      send(pkt_alloc(9, 2));
      wait_sent();
      init_warp(9, 16);
      wait_quiet();
      foreach (race_delays[i]) begin
        mark = m.event_log.size();
        send(pkt_warp(K_SLEEP, 9));
        send(pkt_setup(22'h2a5, 8));
        wait_sent();
        cycles(race_delays[i]);
        send(pkt_warp(K_WAKE, 9));
        send(pkt_setup(22'h2a5, 128));
        wait_sent();
        wait_settled(4000);
        wait_quiet(4000);
        check(count_events(ev_word(EV_FILL_DONE, 9, 0), mark) == 1, "no FILL_DONE after the WAKE");
        read_back(9, 16);
        wait_quiet();
      end
    endtask

    // PROTOCOL MODEL CASES
    // awake warps from `first` on, sixteen blocks each, holding `blocks` in all
    task hold_blocks(int first, int blocks);
      for (int w = first; blocks > 0; w++) begin
        send(pkt_alloc(w, blocks > 16 ? 16 : blocks));
        blocks -= 16;
      end
      wait_sent(600);
      wait_quiet();
    endtask

    task write_pattern(int w, int regs, int version);
      for (int r = 0; r < regs; r++) write_reg_data(w, r, pattern(w, r, version));
    endtask

    task expect_pattern(int w, int regs, int version, string what);
      int t;
      for (int r = 0; r < regs; r += 3) begin
        read_regs(w, r, r + 1 < regs ? r + 1 : -1, r + 2 < regs ? r + 2 : -1, t);
        wait_quiet();
        for (int k = 0; k < 3 && r + k < regs; k++)
          expect_operand(t, k, pattern(w, r + k, version), '1, what);
      end
    endtask

    // 125 blocks in use and a threshold of 124, so the engine spills block 0 of warp A
    // alone. L1 takes one beat and then stalls, which keeps the spill going while the WAKE
    // and the ALLOC of the three free blocks pass R2.
    task case_spill_counted_in_v();
      int a;
      int b;
      int mark;
      bit done;
      test_name = "PM-1 ALLOC while a woken warp's block is still spilling";
      a = 8;
      b = 9;
      start_clean(0, 1);
      mark = m.event_log.size();
      hold_blocks(0, 123);
      send(pkt_alloc(a, 2));
      wait_sent();
      write_pattern(a, 16, 1);
      wait_quiet();
      l1_req_budget = 1;
      send(pkt_setup(22'h2a5, 124));
      send(pkt_warp(K_SLEEP, a));
      wait_sent();
      done = 0;
      while (!done) begin
        done = l1_req_budget == 0;
        check(m.cycle < watchdog - 10, "no spill beat of warp A");
        @(negedge vif.clk);
      end
      if (mistime("spill_in_progress")) begin
        l1_req_budget = -1;
        wait_settled(4000);
      end
      check(m.blk[a][0] == B_SPILLING && m.blk[a][1] == B_RESIDENT, "block 0 of warp A alone is not spilling");
      if (mistime("spill_counted_in_v")) begin
        l1_req_budget = -1;
        wait_settled(4000);
      end
      send(pkt_warp(K_WAKE, a));
      send(pkt_alloc(b, 3));
      send(pkt_setup(22'h2a5, 128));
      wait_sent();
      cycles(20);
      check(m.blk[a][0] == B_SPILLING, "the spill ended before the ALLOC");
      check(m.last_f == 3 && m.last_v == 1 && m.last_p == 1,
            $sformatf("ALLOC saw F %0d V %0d P %0d, expected 3 1 1", m.last_f, m.last_v, m.last_p));
      check(count_code(EV_WAKE_REFUSED, mark) == 0, "WAKE refused during the spill");
      check(count_code(EV_ALLOC_REFUSED, mark) == 0, "ALLOC refused while the spilling block counts in V");
      l1_req_budget = -1;
      wait_settled(4000);
      wait_quiet();
      check(count_events(ev_word(EV_FILL_DONE, a, 0), mark) == 1, "no FILL_DONE for warp A");
      expect_pattern(a, 16, 1, "warp A after its spill and fill");
      write_pattern(b, 24, 1);
      wait_quiet();
      expect_pattern(b, 24, 1, "warp B");
    endtask

    // The only block of warp A is away and 125 are held by awake warps. The fill's L1 reads
    // get no answer, so the fill holds its physical block while ALLOC B takes the other two.
    task case_fill_out_of_p();
      int a;
      int b;
      int mark;
      bit done;
      test_name = "PM-2 ALLOC while a fill holds its physical block";
      a = 8;
      b = 9;
      start_clean(0, 1);
      mark = m.event_log.size();
      hold_blocks(0, 125);
      send(pkt_alloc(a, 1));
      wait_sent();
      write_pattern(a, 8, 2);
      wait_quiet();
      spill_warp(a);
      wait_quiet();
      check(m.blk[a][0] == B_AWAY, "warp A not spilled");
      l1_hold_rsp = 1;
      l1_rsp_budget = 0;
      send(pkt_warp(K_WAKE, a));
      wait_sent();
      done = 0;
      while (!done) begin
        done = m.blk[a][0] == B_FILLING;
        check(m.cycle < watchdog - 10, "no fill read for warp A");
        @(negedge vif.clk);
      end
      if (mistime("fill_out_of_p")) begin
        l1_hold_rsp = 0;
        l1_rsp_budget = -1;
        while (m.fill_rsp[a][0] == 0) @(negedge vif.clk);
      end
      send(pkt_alloc(b, 2));
      wait_sent();
      cycles(20);
      check(m.fill_rsp[a][0] == 0, "the fill got data before the ALLOC");
      check(m.last_f == 2 && m.last_v == 0 && m.last_p == 0,
            $sformatf("ALLOC saw F %0d V %0d P %0d, expected 2 0 0", m.last_f, m.last_v, m.last_p));
      check(count_code(EV_ALLOC_REFUSED, mark) == 0, "ALLOC refused while the filling block counts in P");
      l1_hold_rsp = 0;
      l1_rsp_budget = -1;
      wait_settled(4000);
      wait_quiet();
      check(count_events(ev_word(EV_FILL_DONE, a, 0), mark) == 1, "no FILL_DONE for warp A");
      expect_pattern(a, 8, 2, "warp A after its fill");
      write_pattern(b, 16, 2);
      wait_quiet();
      expect_pattern(b, 16, 2, "warp B");
    endtask

    // With threshold 0 warp A is the victim as soon as it sleeps. NOPs between SLEEP and
    // WAKE move the WAKE across the cycle in which the engine starts the spill.
    task case_wake_over_spill_start();
      int a;
      int mark;
      int spilled;
      int kept;
      test_name = "PM-3 WAKE swept over the start of a victim spill";
      a = 8;
      start_clean(2, 2);
      send(pkt_alloc(a, 1));
      wait_sent();
      write_pattern(a, 8, 3);
      wait_quiet();
      send(pkt_setup(22'h2a5, 0));
      wait_sent();
      spilled = 0;
      kept = 0;
      for (int gap = 0; gap < 12; gap++) begin
        int spills_before;
        mark = m.event_log.size();
        spills_before = m.spills_done;
        send(pkt_warp(K_SLEEP, a));
        repeat (mistime("wake_over_spill_start") ? gap + 40 : gap) send(64'h0);
        send(pkt_warp(K_WAKE, a));
        wait_sent();
        wait_settled(4000);
        wait_quiet(4000);
        check(count_events(ev_word(EV_FILL_DONE, a, 0), mark) == 1, $sformatf("no FILL_DONE with the WAKE %0d NOPs after the SLEEP", gap));
        if (m.spills_done > spills_before) spilled++;
        else kept++;
        expect_pattern(a, 8, 3, $sformatf("read after FILL_DONE, WAKE %0d NOPs after the SLEEP", gap));
        check(count_code(EV_REPLAY, mark) == 0, "read after FILL_DONE replayed");
      end
      check(spilled > 0 && kept > 0, $sformatf("the sweep did not cross the spill start (%0d spilled, %0d kept)", spilled, kept));
      send(pkt_setup(22'h2a5, 128));
      wait_sent();
    endtask

    // 126 blocks held by awake warps, warp A's only block away and two blocks free. ALLOC B 1
    // is moved from two packets before the WAKE to nine NOPs after it, and B writes its block
    // while A's fill runs.
    task case_alloc_over_fill_start();
      int a;
      int b;
      int mark;
      test_name = "PM-4 ALLOC swept over the start of a fill";
      a = 8;
      b = 9;
      start_clean(0, 1);
      hold_blocks(0, 126);
      send(pkt_alloc(a, 1));
      wait_sent();
      write_pattern(a, 8, 4);
      wait_quiet();
      for (int gap = -2; gap < 10; gap++) begin
        mark = m.event_log.size();
        spill_warp(a);
        wait_quiet();
        check(m.blk[a][0] == B_AWAY, "warp A not spilled");
        if (gap < 0) begin
          send(pkt_alloc(b, 1));
          repeat (-gap - 1) send(64'h0);
          send(pkt_warp(K_WAKE, a));
        end else begin
          send(pkt_warp(K_WAKE, a));
          repeat (gap) send(64'h0);
          send(pkt_alloc(b, 1));
        end
        write_pattern(b, 8, 20 + gap);
        wait_sent();
        wait_settled(4000);
        wait_quiet(4000);
        check(count_code(EV_ALLOC_REFUSED, mark) == 0 && count_code(EV_WAKE_REFUSED, mark) == 0,
              $sformatf("refused with ALLOC at %0d", gap));
        check(count_events(ev_word(EV_FILL_DONE, a, 0), mark) == 1, $sformatf("no FILL_DONE with ALLOC at %0d", gap));
        expect_pattern(a, 8, 4, $sformatf("warp A with ALLOC B at %0d", gap));
        expect_pattern(b, 8, 20 + gap, $sformatf("warp B with ALLOC B at %0d", gap));
        send(pkt_warp(K_FREE, b));
        wait_sent();
        wait_settled(4000);
        wait_quiet();
      end
    endtask

    // FILL START REFUSED
    // Warp A has blocks 0 and 1 away and blocks 2 and 3 resident. Behind its WAKE, an ALLOC
    // that R2 answers with ILLEGAL stands at R2's head in every third cycle. From two of
    // the three leads the ALLOC meets each of the engine's fill starts, so the start is
    // refused round after round while every row holds live entries. Warp A is allocated
    // first, so that the last ALLOC to use the table's port is another live warp's.
    task case_fill_start_refused();
      int a;
      int mark;
      int held;
      int period;
      test_name = "fill start refused behind ALLOC packets";
      a = 4;
      period = mistime("fill_start_refused") ? 4 : 3;
      start_clean(0, 1);
      send(pkt_alloc(a, 4));
      for (int w = 0; w < 4; w++) send(pkt_alloc(w, 2));
      wait_sent();
      for (int w = 0; w < 4; w++) write_pattern(w, 16, 9);
      write_pattern(a, 32, 9);
      wait_quiet();
      held = 0;
      for (int lead = 0; lead < 3; lead++) begin
        mark = m.event_log.size();
        send(pkt_warp(K_SLEEP, a));
        send(pkt_setup(22'h2a5, 10));
        wait_sent();
        wait_settled();
        send(pkt_setup(22'h2a5, 128));
        wait_sent();
        check(m.blk[a][0] == B_AWAY && m.blk[a][1] == B_AWAY && m.blk[a][2] == B_RESIDENT && m.blk[a][3] == B_RESIDENT,
              "blocks 0 and 1 of warp A alone not spilled");

        // the first fill read is taken as soon as it is offered
        l1_force_req_ready = 1;
        send(pkt_warp(K_WAKE, a));
        repeat (lead) send(64'h0);
        for (int round = 0; round < 16; round++) begin
          send(pkt_alloc(round % 4, 1));
          repeat (period - 1) send(64'h0);
        end
        while (pkt_q.size() > 4 * period) @(negedge vif.clk);
        if (m.blk[a][0] == B_AWAY) held++;
        wait_sent();
        l1_force_req_ready = -1;
        wait_settled(4000);
        wait_quiet(4000);
        check(count_code(EV_ILLEGAL, mark) == 16, $sformatf("%0d ILLEGAL events for 16 ALLOC packets", count_code(EV_ILLEGAL, mark)));
        check(count_events(ev_word(EV_FILL_DONE, a, 0), mark) == 1, $sformatf("no FILL_DONE with the ALLOC packets %0d NOPs behind the WAKE", lead));
        expect_pattern(a, 32, 9, $sformatf("warp A, ALLOC packets %0d NOPs behind the WAKE", lead));
        for (int w = 0; w < 4; w++) expect_pattern(w, 16, 9, $sformatf("warp %0d, ALLOC packets %0d NOPs behind the WAKE", w, lead));
      end
      check(held > 0, $sformatf("no fill start was held behind the ALLOC packets (%0d of 3 leads)", held));

      // the filled blocks and the free list in use afterwards
      write_pattern(a, 32, 10);
      send(pkt_alloc(9, 6));
      wait_sent();
      write_pattern(9, 48, 10);
      wait_quiet();
      expect_pattern(a, 32, 10, "warp A rewritten after its fills");
      expect_pattern(9, 48, 10, "warp 9 allocated after the fills");
      for (int w = 0; w < 4; w++) expect_pattern(w, 16, 9, $sformatf("warp %0d after the fills", w));
    endtask

    // Warp A has block 0 away, its fill stalled on L1, block 1 resident and tag tw held
    task case_check_order();
      int a;
      int tw;
      int t [4];
      int mark;
      test_name = "R2 check order and the end of replay mode";
      a = 4;
      start_clean(4, 2);
      mark = m.event_log.size();
      send(pkt_alloc(a, 2));
      wait_sent();
      write_pattern(a, 16, 6);
      wait_quiet();
      send(pkt_warp(K_SLEEP, a));
      send(pkt_setup(22'h2a5, mistime("block_0_away") ? 8 : 9));
      wait_sent();
      wait_settled();
      send(pkt_setup(22'h2a5, 128));
      wait_sent();
      check(m.blk[a][0] == B_AWAY && m.blk[a][1] == B_RESIDENT, "block 0 alone not spilled");
      l1_hold_rsp = 1;
      l1_rsp_budget = 0;
      send(pkt_warp(K_WAKE, a));
      get_tag(1, tw);
      wb_manual[tw] = 1;
      send(pkt_issue(a, tw, 0, 3'b000, 0, 0, 0, 1, 9));
      for (int i = 0; i < 4; i++) get_tag(0, t[i]);
      send(pkt_issue(a, t[0], 0, 3'b011, 1, 20, 0, 0, 0));
      send(pkt_issue(a, tw, 0, 3'b001, 2, 0, 0, 1, 10));
      send(pkt_issue(a, t[1], 0, 3'b001, 20, 0, 0, 0, 0));
      send(pkt_issue(a, tw, 0, 3'b000, 0, 0, 0, 1, 11));
      send(pkt_issue(a, tw, 1, 3'b000, 0, 0, 0, 1, 12));
      send(pkt_issue(a, t[2], 0, 3'b001, 13, 0, 0, 0, 0));
      send(pkt_issue(a, t[3], 0, 3'b001, 3, 0, 0, 0, 0));
      wait_sent();
      cycles(30);
      check(count_events(ev_word(EV_ILLEGAL, a, t[0]), mark) == 1, "unallocated block not checked ahead of the away one");
      check(count_events(ev_word(EV_REPLAY, a, tw), mark) == 2, "held tag checked ahead of the away block or replay mode");
      check(count_events(ev_word(EV_REPLAY, a, t[1]), mark) == 1, "unallocated block checked ahead of replay mode");
      check(count_events(ev_word(EV_TAG_BUSY, a, tw), mark) == 1, "restart did not leave replay mode");
      check(count_events(ev_word(EV_REPLAY, a, t[3]), mark) == 1, "away block after the restart not replayed");
      wb_manual[tw] = 0;

      // replay mode outlives FILL_DONE and ends with the release
      l1_hold_rsp = 0;
      l1_rsp_budget = -1;
      wait_settled(4000);
      wait_quiet();
      check(count_events(ev_word(EV_FILL_DONE, a, 0), mark) == 1, "no FILL_DONE");
      mark = m.event_log.size();
      send(pkt_issue(a, t[0], 0, 3'b001, 13, 0, 0, 0, 0));
      send(pkt_warp(K_FREE, a));
      wait_sent();
      wait_settled(4000);
      wait_quiet();
      send(pkt_issue(a, t[1], 0, 3'b001, 13, 0, 0, 0, 0));
      send(pkt_alloc(a, 2));
      send(pkt_issue(a, t[2], 0, 3'b001, 13, 0, 0, 0, 0));
      wait_sent();
      wait_quiet();
      check(count_events(ev_word(EV_REPLAY, a, t[0]), mark) == 1, "replay mode ended at FILL_DONE");
      check(count_events(ev_word(EV_ILLEGAL, a, t[1]), mark) == 1, "replay mode kept after the release");
      check(count_code(EV_REPLAY, mark) == 1, "replay mode kept after the release and ALLOC");

      // and with reset
      write_pattern(a, 16, 7);
      wait_quiet();
      send(pkt_warp(K_SLEEP, a));
      send(pkt_setup(22'h2a5, 9));
      wait_sent();
      wait_settled();
      l1_hold_rsp = 1;
      l1_rsp_budget = 0;
      send(pkt_warp(K_WAKE, a));
      if (mistime("replay_at_reset")) begin
        l1_hold_rsp = 0;
        l1_rsp_budget = -1;
        wait_sent();
        wait_settled();
      end
      send(pkt_issue(a, t[3], 0, 3'b001, 0, 0, 0, 0, 0));
      wait_sent();
      cycles(20);
      check(m.replay_mode[a], "warp A not in replay mode before the reset");
      do_reset(2);
      l1_hold_rsp = 0;
      l1_rsp_budget = -1;
      wait_running();
      mark = m.event_log.size();
      send(pkt_alloc(a, 2));
      wait_sent();
      write_pattern(a, 16, 8);
      wait_quiet();
      expect_pattern(a, 16, 8, "warp A after reset");
      check(count_code(EV_REPLAY, mark) == 0, "replay mode kept through reset");
    endtask

    task run_residency();
      case_spill_counted_in_v();
      case_fill_out_of_p();
      case_wake_over_spill_start();
      case_alloc_over_fill_start();
      case_check_order();
      case_config_errors();
      case_event_burst();
      case_pending_fills();
      case_wake_during_spill();
      case_replay_mode();
      case_spill_after_write();
      case_sleep_with_read();
      case_no_victim();
    endtask

    // RESETS
    task quick_check(int w);
      send(pkt_alloc(w, 1));
      wait_sent();
      init_warp(w, 8);
      wait_quiet();
      read_back(w, 8);
      wait_quiet();
    endtask

    task reset_first_cycle(int edges, real phase);
      int mark;
      int e7;
      mark = m.event_log.size();
      do_reset(edges, phase);
      e7 = first_ready_cycle();
      // a packet waits for ready, and a stale writeback comes in the first cycle
      send(pkt_setup(22'h155, 128));
      for (int c = m.cycle + 2; c <= e7; c++)
        wb_plan.push_back('{at: c, valid: 8'hff, tag: {8{5'(c % 32)}}, mask: '1, data: rnd_row()});
      wait_sent(20);
      check(last_accept == e7, $sformatf("first packet accepted in cycle %0d, expected %0d", last_accept, e7));
      cycles(30);
      check(count_code(EV_WB_FREE_TAG, mark) == 1, "writebacks around the end of reset not handled as specified");
      check(count_events(ev_word(EV_WB_FREE_TAG, 0, e7 % 32), mark) == 1, "no WB_FREE_TAG for the first cycle");
    endtask

    task sweep_case(int kind, int offset);
      int x;
      // engine traffic: spill and refill one block of warp 0
      test_name = $sformatf("reset sweep kind %0d offset %0d", kind, offset);
      do_reset(2);
      wait_running();
      send(pkt_setup(22'h155, 128));
      send(pkt_alloc(0, 1));
      wait_sent();
      init_warp(0, 8);
      wait_quiet();
      if (kind == 0) begin
        // scheduler transfer in cycle x
        cycles(3);
        x = m.cycle + 2;
        send(pkt_alloc(1, 2));
      end else begin
        l1_force_req_ready = 0;
        send(pkt_warp(K_SLEEP, 0));
        send(pkt_setup(22'h155, 0));
        wait_sent();
        if (kind == 2) begin
          l1_force_req_ready = -1;
          wait_settled();
          send(pkt_setup(22'h155, 128));
          send(pkt_warp(K_WAKE, 0));
          l1_hold_rsp = 1;
          l1_rsp_budget = 0;
          while (rsp_q.size() < 3) @(negedge vif.clk);
          cycles(4);
          l1_rsp_budget = 1;
          x = m.cycle + 2;
        end else begin
          while (l1_req_valid_seen !== 1'b1) @(negedge vif.clk);
          cycles(2);
          l1_force_req_ready = 1;
          x = m.cycle + 2;
        end
      end
      // rst_n falls inside cycle x + offset
      while (m.cycle < x + offset - 1) @(negedge vif.clk);
      #(period_ns * 0.1);
      vif.rst_n = 1'b0;
      @(posedge vif.clk);
      l1_force_req_ready = -1;
      l1_hold_rsp = 0;
      l1_rsp_budget = -1;
      @(posedge vif.clk);
      #(period_ns * 0.25);
      vif.rst_n = 1'b1;
      @(negedge vif.clk);
      wait_running();
      cycles(4);
      check(l1_req_valid_seen !== 1'b1, "L1 request after reset");
      quick_check(2);
    endtask

    // One-source reads without a conflict dispatch in every cycle while rst_n falls. The
    // block enters reset at the fourth edge after rst_n falls, so all eight slices still
    // dispatch the reads due up to that edge, and none after it. The model does not check
    // these cycles, and a slice whose last reset stage is one short fails only here.
    task case_reads_into_reset(int lag);
      int tags [16];
      int sent_before;
      int first;
      int fall;
      do_reset(2);
      wait_running();
      send(pkt_setup(22'h155, 128));
      send(pkt_alloc(0, 2));
      wait_sent();
      init_warp(0, 16);
      wait_quiet();
      sent_before = accepted;
      for (int i = 0; i < 16; i++) read_regs(0, i, -1, -1, tags[i]);
      while (accepted == sent_before) @(negedge vif.clk);
      first = last_accept;

      // rst_n falls inside cycle fall
      fall = first + 6 + lag;
      if (mistime("reads_into_reset")) fall += 20;
      while (m.cycle < fall - 1) @(negedge vif.clk);
      check(last_accept - first == accepted - sent_before - 1, "reads not accepted in consecutive cycles");
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      repeat (6) @(negedge vif.clk);
      for (int y = fall; y <= fall + 3; y++) begin
        int i;
        i = y - 6 - first;
        check(opnd_valid_at[y % 16] === 8'hff,
              $sformatf("lane_opnd_valid %02h in cycle %0d, edge %0d after rst_n fell", opnd_valid_at[y % 16], y, y - fall + 1));
        check(opnd_tag_at[y % 16] === {8{5'(tags[i])}},
              $sformatf("lane_opnd_tag %010h in cycle %0d, expected tag %0d in every slice", opnd_tag_at[y % 16], y, tags[i]));
      end
      check(opnd_valid_at[(fall + 4) % 16] === 8'h00, "operands after the block entered reset");
      #(period_ns * 0.25);
      vif.rst_n = 1'b1;
      wait_running();
    endtask

    task run_resets();
      test_name = "reset alone";
      do_reset(2);
      wait_running();
      cycles(20);
      do_reset(5, 0.6);
      wait_running();
      cycles(10);
      test_name = "access in the first cycle after reset";
      reset_first_cycle(2, 0.25);
      reset_first_cycle(4, 0.7);
      test_name = "reads dispatched while the block enters reset";
      case_reads_into_reset(0);
      case_reads_into_reset(5);
      test_name = "reset in mid-traffic";
      for (int i = 0; i < 3; i++) begin
        do_reset(2);
        wait_running();
        send(pkt_setup(22'h155, 128));
        for (int w = 0; w < 4; w++) send(pkt_alloc(w, 2));
        wait_sent();
        for (int w = 0; w < 4; w++) init_warp(w, 16);
        wait_quiet();
        gen_issue_pct = 90;
        gen_mode = 1;
        cycles(rnd_range(20, 120));
        do_reset(rnd_range(2, 4), 0.1 * rnd_range(1, 9));
        reset_first_cycle(2, 0.5);
        quick_check(5);
      end
      for (int kind = 0; kind < 3; kind++)
        for (int offset = -1; offset <= 4; offset++) sweep_case(kind, offset);
    endtask

    task run_reset_fill();
      test_name = "reset with fill reads outstanding";
      start_clean(2, 2);
      send(pkt_alloc(6, 3));
      wait_sent();
      init_warp(6, 24);
      wait_quiet();
      spill_warp(6);
      wait_quiet();
      l1_hold_rsp = 1;
      l1_rsp_budget = 5;
      send(pkt_warp(K_WAKE, 6));
      wait_sent();
      while (l1_rsp_budget > 0) @(negedge vif.clk);
      cycles(10);
      check(rsp_q.size() > 0, "no fill read outstanding at reset");
      do_reset(2);
      l1_hold_rsp = 0;
      l1_rsp_budget = -1;
      wait_running();
      cycles(40);
      // the same spill area again, with new contents
      send(pkt_setup(22'h2a5, 128));
      send(pkt_alloc(6, 3));
      send(pkt_alloc(1, 2));
      wait_sent();
      init_warp(6, 24);
      init_warp(1, 16);
      wait_quiet();
      spill_warp(6);
      wait_quiet();
      send(pkt_warp(K_WAKE, 6));
      wait_sent();
      wait_quiet(6000);
      read_back(6, 24);
      read_back(1, 16);
      wait_quiet();
    endtask

    // RANDOM TRAFFIC
    task random_action();
      int w;
      int kind;
      kind = rnd_range(0, 9);
      w = rnd_range(0, 15);
      case (kind)
        0, 1: begin
          if (!m.warp_usable(w)) return;
          frozen[w] = 1;
          wait_idle_warp(w, 2000);
          wait_settled();
          send(pkt_warp(K_SLEEP, w));
          wait_sent();
        end
        2, 3: begin
          if (m.wstate[w] != W_ASLEEP) return;
          wait_settled();
          send(pkt_warp(K_WAKE, w));
          wait_sent();
          frozen[w] = 0;
        end
        4: begin
          if (!(m.wstate[w] == W_ASLEEP || m.warp_usable(w))) return;
          frozen[w] = 1;
          wait_idle_warp(w, 2000);
          wait_settled();
          send(pkt_warp(K_FREE, w));
          wait_sent();
        end
        5, 6: begin
          if (m.wstate[w] != W_FREE) return;
          wait_settled();
          send(pkt_alloc(w, rnd_range(1, 8)));
          wait_sent();
          frozen[w] = 1;
          cycles(4);
          init_warp(w, 8 * m.blocks_of(w));
          frozen[w] = 0;
        end
        7: begin
          wait_settled();
          send(pkt_setup(22'h0c3, rnd_range(24, 140)));
          wait_sent();
        end
        8: send({4'(rnd_range(7, 15)), 60'h0});
        default: begin
          int t;
          t = pick_tag(1);
          if (t < 0) return;
          // writeback to a free tag, kept away from reuse for a while
          tag_reserved[t] = 1;
          wb_plan.push_back('{at: m.cycle + 2, valid: 8'hff, tag: {8{5'(t)}}, mask: '1, data: rnd_row()});
          cycles(8);
          tag_reserved[t] = 0;
        end
      endcase
    endtask

    task random_setup();
      send(pkt_setup(22'h0c3, 128));
      for (int w = 0; w < 6; w++) send(pkt_alloc(w, rnd_range(1, 6)));
      wait_sent();
      for (int w = 0; w < 6; w++) init_warp(w, 8 * m.blocks_of(w));
      wait_quiet();
      gen_issue_pct = rnd_range(60, 95);
      gen_bank_pct = rnd_range(0, 50);
      gen_mode = 1;
    endtask

    // one reset at a random point, whatever the engine is doing
    task run_random(int length);
      int reset_at;
      test_name = "random traffic";
      do_reset(rnd_range(2, 5), 0.1 * rnd_range(1, 9));
      wait_running();
      random_setup();
      reset_at = rnd_range(length / 3, 2 * length / 3);
      while (m.cycle < length) begin
        cycles(rnd_range(40, 160));
        if (reset_at > 0 && m.cycle > reset_at) begin
          reset_at = 0;
          do_reset(rnd_range(2, 4), 0.1 * rnd_range(1, 9));
          wait_running();
          random_setup();
        end else
          random_action();
      end
      gen_mode = 0;
      wait_quiet(6000);
      test_name = "random traffic read back";
      for (int w = 0; w < 16; w++)
        if (m.warp_usable(w)) read_back(w, 8 * m.blocks_of(w));
      wait_quiet();
    endtask

    // WORKLOAD
    // Every phase offers a packet in every cycle and times 1,000 ISSUEs after the first 100.
    // +lane_delay=N runs both patterns at that lane delay alone.
    task run_workload();
      string pattern_name [2] = '{"banks in rotation", "random banks"};
      int delays [$];
      int worst;
      int worst_pattern;
      int worst_delay;
      test_name = "workload";
      do_reset(3);
      wait_running();
      for (int w = 0; w < 16; w++) send(pkt_alloc(w, WORK_BLOCKS));
      wait_sent();
      for (int w = 0; w < 16; w++) init_warp(w, 8 * WORK_BLOCKS);
      wait_quiet();

      begin
        int delay;
        if ($value$plusargs("lane_delay=%d", delay)) delays.push_back(delay);
        else for (int d = 0; d <= 5; d++) delays.push_back(d);
      end
      worst = -1;
      worst_pattern = 0;
      worst_delay = 0;
      for (int pattern = 0; pattern < 2; pattern++)
        foreach (delays[i]) begin
          int used;
          int credit_holds;
          int high_holds;
          int entry_holds;
          credit_holds = m.credit_holds;
          high_holds = m.high_holds;
          entry_holds = m.entry_holds;
          wb_delay_lo = delays[i];
          wb_delay_hi = delays[i];
          work_pattern = pattern;
          work_count = 0;
          work_accepted = 0;
          work_warp = 0;
          gen_mode = 2;
          while (work_accepted < WORK_SKIP + WORK_MEASURED) @(negedge vif.clk);
          gen_mode = 0;
          wait_quiet(2000);
          used = work_end - work_start;
          $display("workload %s, lane delay %0d: %0d cycles per 1,000 instructions; R2 held %0d cycles for credits, %0d for the high-water flag, %0d for write buffer entries",
                   pattern_name[pattern], delays[i], used, m.credit_holds - credit_holds, m.high_holds - high_holds,
                   m.entry_holds - entry_holds);
          if (used > worst) begin
            worst = used;
            worst_pattern = pattern;
            worst_delay = delays[i];
          end
        end

      $display("FIGURE cycles_per_1000_instructions %0d", worst);
      $display("workload: slowest phase %s, lane delay %0d", pattern_name[worst_pattern], worst_delay);
      $display("FIGURE read_latency_cycles %0d", timer.longest);
      check(timer.counted > 0, "no read without a conflict to time");
      check(worst <= 1250, $sformatf("%0d cycles per 1,000 instructions (%s, lane delay %0d), more than 1,250",
                                     worst, pattern_name[worst_pattern], worst_delay));
    endtask


    // SETUP
    virtual grf_tb_if vif;
    real period_ns;

    function new(virtual grf_tb_if tb_if, real period);
      longint unsigned seed;
      vif = tb_if;
      period_ns = period;
      m = new();
      timer = new();
      void'($value$plusargs("debug_from=%d", m.debug_from));
      finished = 0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("mistime=%s", mistimed)) mistimed = "";
      rng = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'h0000_0100_0000_01b3);
      if (rng == 0) rng = 1;
      void'(rnd());
      watchdog = 60000;
      trace = $test$plusargs("trace");

      o_req_valid = 1'b0;
      o_req_data = '0;
      o_wb_valid = '0;
      o_wb_tag = '0;
      o_wb_mask = '0;
      o_wb_data = '0;
      o_l1_req_ready = 1'b0;
      o_l1_rsp_valid = 1'b0;
      o_l1_rsp_data = '0;
      l1_req_valid_seen = 1'b0;
      rst_dip = 0;
      prev_running = 0;
      cur_valid = 0;
      accepted = 0;
      last_accept = -1;
      wb_delay_lo = 0;
      wb_delay_hi = 6;
      wb_mask_pct = 0;
      l1_ready_pct = 70;
      l1_delay_lo = 2;
      l1_delay_hi = 12;
      l1_hold_rsp = 0;
      l1_rsp_budget = -1;
      l1_force_req_ready = -1;
      l1_req_budget = -1;
      gen_mode = 0;
      gen_issue_pct = 80;
      gen_bank_pct = 0;
      work_pattern = 0;
      work_count = 0;
      work_accepted = 0;
      work_start = 0;
      work_end = 0;
      work_warp = 0;
      foreach (accept_cycle_of[t]) accept_cycle_of[t] = -1;
      foreach (recent_reg[w, i]) recent_reg[w][i] = i;
      foreach (opnd_of_tag[t]) opnd_of_tag[t] = '0;
      drivers_reset();
    endfunction

    // MAIN
    task run();
      string known [$];
      string test;
      // rst_n falls before the first edge, so that the synchronizer sees an edge to clear on
      #(period_ns * 0.25);
      vif.rst_n = 1'b0;
      repeat (4) @(posedge vif.clk);
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      wait_running();
      known = mistimings.find(name) with (name == mistimed);
      if (mistimed != "" && known.size() == 0) finish_fail($sformatf("unknown case %s for +mistime", mistimed));

      test = test_name;
      case (test)
        "operands": run_operands();
        "writeback": run_writeback();
        "residency": run_residency();
        "resets": run_resets();
        "reset_fill": run_reset_fill();
        "fill_start": case_fill_start_refused();
        "random": begin
          wb_delay_hi = rnd_range(2, 24);
          wb_mask_pct = rnd_range(0, 30);
          l1_ready_pct = rnd_range(30, 100);
          l1_delay_hi = rnd_range(2, 40);
          run_random(25000);
        end
        "workload": run_workload();
        default: finish_fail($sformatf("unknown test %s", test_name));
      endcase

      cycles(10);
      if (m.errors.size() > 0) finish_fail($sformatf("%s: reference model mismatch", test_name));
      $display("%0d cycles (%0d predicted exactly), %0d packets, %0d reads, %0d writebacks, %0d spills, %0d fills, %0d events",
               m.cycle, m.exact_cycles, accepted, m.dispatched, m.wb_count, m.spills_done, m.fills_done, m.event_log.size());
      $display("%0d ready checks, %0d operand words compared", m.ready_checks, m.words_checked);
      $display("R2 held %0d cycles for credits, %0d for the high-water flag, %0d for write buffer entries, %0d for ALLOC; %0d late holds of ready",
               m.credit_holds, m.high_holds, m.entry_holds, m.alloc_holds, m.late_lows);
      $display("at most %0d writes buffered in a slice", m.max_buffered);
      $display("%0d reads without a conflict timed at the ports, the slowest in %0d cycles", timer.counted, timer.longest);
      if (test != "workload" && timer.counted > 0) $display("FIGURE read_latency_cycles %0d", timer.longest);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
