// =============================================================================
// pastor_tb_pkg.sv    Bench arithmetic, bus models and scoreboard
// =============================================================================

`timescale 1ns/1ps

package pastor_tb_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int TAPS        = pastor_pkg::TAPS;
  localparam int LIB_TAPS    = 32;
  localparam int PHASES      = 4;
  localparam int BEATS       = 4;
  localparam int SRAMS       = 6;
  localparam int WORDS       = 512;
  localparam int LATENCY     = 13;
  localparam int FILL_GROUPS = (TAPS + 6) / 4;
  localparam int RING        = 64;
  localparam int STREAM      = 1024;
  localparam int MAX_HYPS    = 4000;

  localparam int NEVER   = 32'h7fff_ffff;
  localparam int PENDING = 32'h7fff_fffe;
  localparam int LATER   = 32'h7fff_fffd;

  localparam int MANTISSA [32] = '{  0,  11,  22,  33,  44,  54,  63,  73,
                                    82,  92, 100, 109, 118, 126, 134, 142,
                                   150, 157, 165, 172, 179, 186, 193, 200,
                                   207, 213, 220, 226, 232, 238, 244, 250};

  // Register map
  localparam bit [14:0] ADDR_CTRL    = 15'h4000;
  localparam bit [14:0] ADDR_THETA   = 15'h4004;
  localparam bit [14:0] ADDR_HOLDOFF = 15'h4008;
  localparam bit [14:0] ADDR_STATUS  = 15'h400C;
  localparam bit [14:0] ADDR_LINK    = 15'h4010;

  localparam bit [31:0] CTRL_MASK    = 32'h0000_7F01;
  localparam bit [31:0] THETA_MASK   = 32'h0000_03FF;
  localparam bit [31:0] SPARE_MASK   = 32'h001F_0000;
  localparam bit [31:0] HOLDOFF_MASK = 32'h0000_0FFF;
  localparam bit [31:0] STATUS_MASK  = 32'h0000_7F07;
  localparam bit [31:0] LINK_MASK    = 32'h0000_0003;

  localparam int THETA_RESET = 768;

  // Outcome allowed for a crossing access
  localparam int RULE_OKAY   = 0;
  localparam int RULE_EITHER = 1;
  localparam int RULE_ERROR  = 2;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct {
    bit arm;
    int tmpl;
    int theta;
    int holdoff;
    int spare;
  } cfg_t;

  typedef struct {
    bit     valid;
    int     id;
    int     coef  [TAPS];
    int     upper [TAPS];
    int     lower [TAPS];
    longint st;
    longint et;
  } tset_t;

  typedef struct {
    bit cand;
    int score;
    int phase;
  } group_t;

  typedef enum int {
    ACC_IDLE,
    ACC_FOREIGN,
    ACC_ERROR,
    ACC_LIBRARY,
    ACC_REG_READ,
    ACC_REG_WRITE,
    ACC_STATUS
  } acc_t;

  typedef struct {
    int        id;
    bit        sel;
    bit [1:0]  trans;
    bit [14:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
    acc_t      kind;
    int        rule;
    int        load;
    int        addr_cycle;
    bit        done;
    bit        abandoned;
    bit        error;
    bit [31:0] rdata;
    int        waits;
    int        falls;
    int        since_fall;
    bit        rst_low;
  } xfer_t;

  // ===========================================================================
  // Arithmetic
  // ===========================================================================

  function automatic int log_q58(longint unsigned v);
    int position;
    int fraction;
    position = 63;
    while (position > 0 && !v[position])
      position--;
    if (position >= 5)
      fraction = int'((v >> (position - 5)) & 31);
    else
      fraction = int'((v << (5 - position)) & 31);
    return 256 * position + MANTISSA[fraction];
  endfunction

  function automatic int score_of(longint c, longint ex, longint et);
    int value;
    value = 2 * log_q58(c) - log_q58(ex) - log_q58(et);
    return int'(shortint'(value));
  endfunction

  function automatic tset_t make_set(int id, int coef [LIB_TAPS], int upper [LIB_TAPS],
                                     int lower [LIB_TAPS]);
    tset_t s;
    longint sum_sq;
    s.valid  = 1;
    s.id     = id;
    s.st     = 0;
    sum_sq   = 0;
    for (int i = 0; i < TAPS; i++) begin
      s.coef[i]  = coef[i];
      s.upper[i] = upper[i];
      s.lower[i] = lower[i];
      s.st      += coef[i];
      sum_sq    += coef[i] * coef[i];
    end
    s.et = TAPS * sum_sq - s.st * s.st;
    return s;
  endfunction

  function automatic tset_t empty_set();
    tset_t s;
    s.valid = 0;
    s.id    = 0;
    s.st    = 0;
    s.et    = 0;
    for (int i = 0; i < TAPS; i++) begin
      s.coef[i]  = 0;
      s.upper[i] = 0;
      s.lower[i] = 0;
    end
    return s;
  endfunction

  // Window values against one set, with the candidate test at two thresholds
  function automatic void eval_window(input int x [TAPS], input tset_t s, input int theta_low,
                                      input int theta_high, output bit cand_low,
                                      output bit cand_high, output int score,
                                      output longint corr, output longint energy);
    longint sx;
    longint sxx;
    longint stx;
    longint unsigned lhs;
    bit     in_band;
    sx     = 0;
    sxx    = 0;
    stx    = 0;
    in_band = 1;
    for (int i = 0; i < TAPS; i++) begin
      sx  += x[i];
      sxx += x[i] * x[i];
      stx += s.coef[i] * x[i];
      if (x[i] < s.lower[i] || x[i] > s.upper[i])
        in_band = 0;
    end
    corr      = TAPS * stx - sx * s.st;
    energy    = TAPS * sxx - sx * sx;
    cand_low  = 0;
    cand_high = 0;
    score     = 0;
    if (s.valid && in_band && corr > 0) begin
      lhs       = 1024 * longint'(corr) * longint'(corr);
      cand_low  = lhs >= longint'(energy) * (longint'(theta_low) * s.et);
      cand_high = lhs >= longint'(energy) * (longint'(theta_high) * s.et);
      score     = score_of(corr, energy, s.et);
    end
  endfunction

  // ===========================================================================
  // AHB-Lite decode
  // ===========================================================================

  function automatic acc_t decode(bit sel, bit [1:0] trans, bit [14:0] addr, bit write,
                                  bit [2:0] size);
    if (!sel)
      return ACC_FOREIGN;
    if (!trans[1])
      return ACC_IDLE;
    if (size > 2)
      return ACC_ERROR;
    if (size == 1 && addr[0])
      return ACC_ERROR;
    if (size == 2 && addr[1:0] != 0)
      return ACC_ERROR;
    if (addr < 15'h4000)
      return (addr[4:2] >= 6) ? ACC_ERROR : ACC_LIBRARY;
    case ({addr[14:2], 2'b00})
      ADDR_CTRL, ADDR_THETA, ADDR_HOLDOFF: return write ? ACC_REG_WRITE : ACC_REG_READ;
      ADDR_STATUS:                         return write ? ACC_ERROR : ACC_STATUS;
      ADDR_LINK:                           return write ? ACC_ERROR : ACC_REG_READ;
      default:                             return ACC_ERROR;
    endcase
  endfunction

  function automatic bit [31:0] lane_mask(bit [14:0] addr, bit [2:0] size);
    case (size)
      3'd0:    return 32'hFF << (8 * addr[1:0]);
      3'd1:    return 32'hFFFF << (16 * addr[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_crossing(acc_t kind);
    return kind == ACC_LIBRARY || kind == ACC_REG_WRITE || kind == ACC_STATUS;
  endfunction

  function automatic string hex_word(bit [31:0] value);
    return $sformatf("%08x", value);
  endfunction

  // ===========================================================================
  // Scoreboard hypothesis
  // ===========================================================================

  // One possible history of swaps: bound[j] is the first group computed by
  // the set of load j.
  class Hyp;
    int bound [$];
    int hold;

    function Hyp copy();
      Hyp other;
      other       = new;
      other.bound = bound;
      other.hold  = hold;
      return other;
    endfunction
  endclass

  typedef struct {
    int     cycle;
    bit     valid;
    bit     amb;
    int     pos;
    int     fill_low;
    int     fill_high;
    int     theta_low;
    int     theta_high;
    bit     arm_low;
    bit     arm_high;
    int     hold_low;
    int     hold_high;
    int     cached;
    int     cache_set [4];
    group_t cache     [4];
  } crec_t;

  typedef struct {
    bit trig;
    int phase;
    int tmpl;
    int score;
    int hold_next;
  } decision_t;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  class Scoreboard;

    crec_t  rec    [RING];
    int     stream [STREAM];
    int     stream_count;

    tset_t  sets     [$];
    int     earliest [$];
    int     latest   [$];
    bit     may_skip [$];
    Hyp     hyps     [$];

    cfg_t   cfg;
    cfg_t   options [$];
    int     open_changes;
    int     unsure_until;

    bit     in_reset;
    int     release_cycle;
    int     fill_low;
    int     fill_high;
    int     amb_pos;

    string  fault;
    string  stimulus;

    bit     sustained;
    longint windows_checked;
    longint cycles_checked;
    int     triggers;
    int     max_latency;
    int     last_cycle;
    int     last_phase;
    int     last_tmpl;
    int     last_score;
    int     max_hyps;
    int     trig_groups [$];
    int     trig_phases [$];

    function new();
      Hyp first;
      cfg_t reset_cfg;
      stream_count = 0;
      foreach (stream[i])
        stream[i] = 0;
      foreach (rec[i]) begin
        rec[i].cycle  = -1;
        rec[i].valid  = 0;
        rec[i].cached = 0;
      end
      first      = new;
      first.hold = 0;
      hyps.push_back(first);
      reset_cfg       = default_cfg();
      cfg             = reset_cfg;
      options.push_back(reset_cfg);
      open_changes    = 0;
      unsure_until    = 0;
      in_reset        = 1;
      release_cycle   = 0;
      fill_low        = 0;
      fill_high       = 0;
      amb_pos         = 0;
      fault           = "";
      stimulus        = "";
      sustained       = 0;
      windows_checked = 0;
      cycles_checked  = 0;
      triggers        = 0;
      max_latency     = 0;
      last_cycle      = -1;
      last_phase      = 0;
      last_tmpl       = 0;
      last_score      = 0;
      max_hyps        = 1;
      void'(add_load(empty_set(), -(1 << 30), -(1 << 30), 0, -(1 << 30)));
    endfunction

    static function cfg_t default_cfg();
      cfg_t c;
      c.arm     = 0;
      c.tmpl    = 0;
      c.theta   = THETA_RESET;
      c.holdoff = 0;
      c.spare   = 0;
      return c;
    endfunction

    // -------------------------------------------------------------------------
    // Loads and resets
    // -------------------------------------------------------------------------

    function int add_load(tset_t s, int first, int last, bit skip, int known);
      sets.push_back(s);
      earliest.push_back(first);
      latest.push_back(last);
      may_skip.push_back(skip);
      foreach (hyps[i])
        hyps[i].bound.push_back(known);
      return sets.size() - 1;
    endfunction

    // A LOAD whose address phase is in cycle first
    function int load_open(tset_t s, int first, bit skip);
      return add_load(s, first, NEVER, skip, PENDING);
    endfunction

    // Every load still open has swapped by cycle last
    function void load_close_by(int last);
      for (int j = 0; j < sets.size(); j++)
        if (latest[j] == NEVER && pending_anywhere(j))
          latest[j] = last;
    endfunction

    // Loads before j have swapped by cycle last
    function void load_close_before(int j, int last);
      for (int i = 0; i < j; i++)
        if (latest[i] == NEVER && pending_anywhere(i))
          latest[i] = last;
    endfunction

    function void load_cancel(int j);
      foreach (hyps[i])
        if (hyps[i].bound[j] == PENDING)
          hyps[i].bound[j] = NEVER;
    endfunction

    function bit triggered_at(int n, int phase);
      foreach (trig_groups[i])
        if (trig_groups[i] == n && trig_phases[i] == phase)
          return 1;
      return 0;
    endfunction

    function void load_skippable(int j);
      may_skip[j] = 1;
    endfunction

    function bit pending_anywhere(int j);
      foreach (hyps[i])
        if (hyps[i].bound[j] == PENDING)
          return 1;
      return 0;
    endfunction

    function bit any_pending();
      for (int j = 0; j < sets.size(); j++)
        if (pending_anywhere(j))
          return 1;
      return 0;
    endfunction

    // Live set IDs that STATUS may show
    function void live_options(output bit valid_seen [$], output int id_seen [$]);
      int s;
      valid_seen.delete();
      id_seen.delete();
      foreach (hyps[i]) begin
        s = set_of(hyps[i], LATER);
        valid_seen.push_back(sets[s].valid);
        id_seen.push_back(sets[s].id);
        for (int j = 0; j < sets.size(); j++)
          if (hyps[i].bound[j] == PENDING) begin
            valid_seen.push_back(sets[j].valid);
            id_seen.push_back(sets[j].id);
          end
      end
    endfunction

    function void reset_fall(int k);
      Hyp keep;
      in_reset = 1;
      foreach (rec[i])
        if (rec[i].cycle <= k)
          rec[i].valid = 0;
      keep      = hyps[0];
      keep.hold = 0;
      foreach (keep.bound[j])
        if (keep.bound[j] == PENDING)
          keep.bound[j] = NEVER;
      hyps.delete();
      hyps.push_back(keep);
      void'(add_load(empty_set(), k, k, 0, k));
    endfunction

    function void reset_rise(int k);
      in_reset      = 0;
      release_cycle = k;
      fill_low      = 0;
      fill_high     = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration held by the sample side
    // -------------------------------------------------------------------------

    function void cfg_open(cfg_t next);
      options.push_back(next);
      open_changes++;
    endfunction

    function void cfg_close(cfg_t final_cfg, int k);
      if (open_changes > 0)
        open_changes--;
      cfg = final_cfg;
      options.push_back(final_cfg);
      if (unsure_until < k + 4)
        unsure_until = k + 4;
    endfunction

    function void cfg_settle(cfg_t final_cfg, int k);
      open_changes = 0;
      cfg_close(final_cfg, k);
    endfunction

    // -------------------------------------------------------------------------
    // Cycle records
    // -------------------------------------------------------------------------

    function void add_cycle(int k, bit valid, bit [31:0] data);
      crec_t r;
      cfg_t  only;
      if (open_changes == 0 && k > unsure_until) begin
        options.delete();
        options.push_back(cfg);
      end
      r.cycle  = k;
      r.cached = 0;
      r.valid  = valid && !in_reset;
      r.amb    = r.valid && (k <= release_cycle + 5);
      r.pos    = stream_count;
      if (r.valid) begin
        for (int p = 0; p < PHASES; p++)
          stream[(stream_count + p) % STREAM] = int'($signed(data[8*p +: 8]));
        stream_count += PHASES;
        if (!r.amb && fill_low < FILL_GROUPS)
          fill_low++;
        if (fill_high < FILL_GROUPS)
          fill_high++;
        if (r.amb)
          amb_pos = stream_count;
      end
      r.fill_low   = fill_low;
      r.fill_high  = fill_high;
      r.theta_low  = options[0].theta;
      r.theta_high = options[0].theta;
      r.arm_low    = options[0].arm;
      r.arm_high   = options[0].arm;
      r.hold_low   = options[0].holdoff;
      r.hold_high  = options[0].holdoff;
      foreach (options[i]) begin
        if (options[i].theta < r.theta_low)    r.theta_low  = options[i].theta;
        if (options[i].theta > r.theta_high)   r.theta_high = options[i].theta;
        if (options[i].arm < r.arm_low)        r.arm_low    = options[i].arm;
        if (options[i].arm > r.arm_high)      r.arm_high   = options[i].arm;
        if (options[i].holdoff < r.hold_low)   r.hold_low   = options[i].holdoff;
        if (options[i].holdoff > r.hold_high)  r.hold_high  = options[i].holdoff;
      end
      rec[k % RING] = r;
    endfunction

    function bit has_rec(int n);
      return n >= 0 && rec[n % RING].cycle == n;
    endfunction

    function bit group_valid(int n);
      return has_rec(n) && rec[n % RING].valid;
    endfunction

    function bit amb_at(int n);
      return has_rec(n) && rec[n % RING].amb;
    endfunction

    function int set_of(Hyp h, int n);
      for (int j = h.bound.size() - 1; j >= 0; j--)
        if (h.bound[j] <= n)
          return j;
      return 0;
    endfunction

    // Group best of group n computed by set s
    function group_t group_of(int n, int s);
      int      slot;
      int      x [TAPS];
      int      start;
      bit      cand_low;
      bit      cand_high;
      int      score;
      longint  corr;
      longint  energy;
      group_t  g;
      int      theta_low;
      int      theta_high;
      slot = n % RING;
      for (int i = 0; i < rec[slot].cached; i++)
        if (rec[slot].cache_set[i] == s)
          return rec[slot].cache[i];

      g.cand  = 0;
      g.score = 0;
      g.phase = 0;
      if (sets[s].valid && rec[slot].fill_high >= FILL_GROUPS) begin
        theta_low  = has_rec(n + 7) ? rec[(n + 7) % RING].theta_low  : cfg.theta;
        theta_high = has_rec(n + 7) ? rec[(n + 7) % RING].theta_high : cfg.theta;
        for (int p = 0; p < PHASES; p++) begin
          start = rec[slot].pos + p - (TAPS - 1);
          for (int i = 0; i < TAPS; i++)
            x[i] = stream[(start + i) & (STREAM - 1)];
          eval_window(x, sets[s], theta_low, theta_high, cand_low, cand_high, score, corr, energy);
          if (cand_low != cand_high && stimulus == "")
            stimulus = $sformatf("group %0d phase %0d is a candidate at only one of THETA %0d and %0d",
                                 n, p, theta_low, theta_high);
          if (cand_low && rec[slot].fill_low < FILL_GROUPS && stimulus == "")
            stimulus = $sformatf("group %0d phase %0d is a candidate while the fill count is unsure", n, p);
          if (cand_low && start < amb_pos && stimulus == "")
            stimulus = $sformatf("group %0d phase %0d holds samples captured next to the rst_n release", n, p);
          if (cand_low && (!g.cand || score > g.score)) begin
            g.cand  = 1;
            g.score = score;
            g.phase = p;
          end
        end
      end

      if (rec[slot].cached < 4) begin
        rec[slot].cache_set[rec[slot].cached] = s;
        rec[slot].cache[rec[slot].cached]     = g;
        rec[slot].cached++;
      end
      return g;
    endfunction

    // -------------------------------------------------------------------------
    // Peak rule of one hypothesis
    // -------------------------------------------------------------------------

    function decision_t decide(Hyp h, int n);
      decision_t d;
      group_t    best;
      group_t    other;
      int        set_n;
      int        prev;
      int        next;
      bit        issue;
      crec_t     at_register;
      d.trig      = 0;
      d.phase     = 0;
      d.tmpl      = 0;
      d.score     = 0;
      d.hold_next = (h.hold > 0) ? h.hold - 1 : 0;
      if (!group_valid(n))
        return d;

      set_n = set_of(h, n);
      best  = group_of(n, set_n);
      if (!best.cand)
        return d;

      prev = group_valid(n - 1) ? n - 1 : (group_valid(n - 2) ? n - 2 : -1);
      next = group_valid(n + 1) ? n + 1 : (group_valid(n + 2) ? n + 2 : -1);
      issue = 1;
      if (prev >= 0) begin
        if (set_of(h, prev) != set_n)
          issue = 0;
        else begin
          other = group_of(prev, set_n);
          if (other.cand && other.score >= best.score)
            issue = 0;
        end
      end
      if (next >= 0) begin
        if (set_of(h, next) != set_n)
          issue = 0;
        else begin
          other = group_of(next, set_n);
          if (other.cand && other.score > best.score)
            issue = 0;
        end
      end
      if (!issue || h.hold != 0)
        return d;

      if ((amb_at(n - 2) || amb_at(n - 1) || amb_at(n) || amb_at(n + 1) || amb_at(n + 2))
          && stimulus == "")
        stimulus = $sformatf("peak of group %0d next to a group captured at the rst_n release", n);

      at_register = rec[(n + 12) % RING];
      if (at_register.arm_low != at_register.arm_high && stimulus == "")
        stimulus = $sformatf("peak of group %0d decided while ARM changes", n);
      if (at_register.hold_low != at_register.hold_high && stimulus == "")
        stimulus = $sformatf("peak of group %0d decided while HOLDOFF changes", n);
      if (!at_register.arm_high)
        return d;

      d.trig      = 1;
      d.phase     = best.phase;
      d.tmpl      = sets[set_n].id;
      d.score     = best.score;
      d.hold_next = at_register.hold_high;
      return d;
    endfunction

    // -------------------------------------------------------------------------
    // Hypothesis bookkeeping
    // -------------------------------------------------------------------------

    function int first_pending(Hyp h);
      foreach (h.bound[j])
        if (h.bound[j] == PENDING)
          return j;
      return -1;
    endfunction

    function int last_bound_before(Hyp h, int j);
      for (int i = j - 1; i >= 0; i--)
        if (h.bound[i] != NEVER)
          return h.bound[i];
      return -(1 << 30);
    endfunction

    function void split(int g);
      Hyp next [$];
      Hyp other;
      int j;
      bit drop;
      foreach (hyps[i]) begin
        j    = first_pending(hyps[i]);
        drop = 0;
        if (j >= 0 && g >= earliest[j] && last_bound_before(hyps[i], j) < g) begin
          if (g <= latest[j]) begin
            other          = hyps[i].copy();
            other.bound[j] = g;
            next.push_back(other);
          end
          if (g >= latest[j]) begin
            if (may_skip[j])
              hyps[i].bound[j] = NEVER;
            else
              drop = 1;
          end
        end
        if (!drop)
          next.push_back(hyps[i]);
      end
      hyps = next;
    endfunction

    function bit same_future(Hyp a, Hyp b, int n);
      if (a.hold != b.hold)
        return 0;
      for (int j = a.bound.size() - 1; j >= 0; j--) begin
        if (a.bound[j] <= n - 1 && b.bound[j] <= n - 1)
          return 1;
        if (a.bound[j] != b.bound[j])
          return 0;
      end
      return 1;
    endfunction

    function void merge(int n);
      Hyp kept [$];
      bit dup;
      foreach (hyps[i]) begin
        dup = 0;
        foreach (kept[m])
          if (same_future(kept[m], hyps[i], n)) begin
            dup = 1;
            break;
          end
        if (!dup)
          kept.push_back(hyps[i]);
      end
      hyps = kept;
    endfunction

    // -------------------------------------------------------------------------
    // Output check of cycle k
    // -------------------------------------------------------------------------

    function bit check(int k, bit tv, bit [1:0] tp, bit [6:0] tt, bit [15:0] ts);
      int        n;
      Hyp        kept [$];
      decision_t d;
      decision_t first;
      bit        match;
      bit        have_first;
      n          = k - LATENCY;
      have_first = 0;

      if (!tv && (tp != 0 || tt != 0 || ts != 0)) begin
        fault = $sformatf("cycle %0d: trig_valid low with trig_phase %0d trig_template %0d trig_score %04x",
                          k, tp, tt, ts);
        return 1;
      end

      split(n + 2);
      foreach (hyps[i]) begin
        d = decide(hyps[i], n);
        if (!have_first) begin
          first      = d;
          have_first = 1;
        end
        match = (d.trig == tv);
        if (match && tv)
          match = (d.phase == int'(tp)) && (d.tmpl == int'(tt)) && (16'(d.score) == ts);
        if (match) begin
          hyps[i].hold = d.hold_next;
          kept.push_back(hyps[i]);
        end
      end

      if (stimulus != "") begin
        fault = {"stimulus: ", stimulus};
        return 1;
      end
      if (kept.size() == 0) begin
        if (have_first && first.trig)
          fault = $sformatf("cycle %0d group %0d: expected trigger phase %0d template %0d score %04x, seen %s",
                            k, n, first.phase, first.tmpl, 16'(first.score), seen(tv, tp, tt, ts));
        else
          fault = $sformatf("cycle %0d group %0d: expected no trigger, seen %s", k, n, seen(tv, tp, tt, ts));
        if (hyps.size() > 1)
          fault = $sformatf("%s (none of %0d swap timings fits)", fault, hyps.size());
        return 1;
      end
      hyps = kept;
      merge(n);
      if (hyps.size() > max_hyps)
        max_hyps = hyps.size();
      if (hyps.size() > MAX_HYPS) begin
        fault = "stimulus: too many swap timings open at once";
        return 1;
      end

      if (sustained) begin
        cycles_checked++;
        if (group_valid(n))
          windows_checked += PHASES;
      end
      if (tv) begin
        triggers++;
        if (k - n > max_latency)
          max_latency = k - n;
        last_cycle = n;
        last_phase = tp;
        last_tmpl  = tt;
        last_score = int'($signed(ts));
        trig_groups.push_back(n);
        trig_phases.push_back(tp);
      end
      return 0;
    endfunction

    static function string seen(bit tv, bit [1:0] tp, bit [6:0] tt, bit [15:0] ts);
      if (!tv)
        return "no trigger";
      return $sformatf("trigger phase %0d template %0d score %04x", tp, tt, ts);
    endfunction

  endclass

  // ===========================================================================
  // Library and register file models
  // ===========================================================================

  class BusModel;

    bit [31:0] word   [SRAMS * WORDS];
    bit [31:0] alt    [SRAMS * WORDS];
    bit [3:0]  known  [SRAMS * WORDS];
    bit        unsure [SRAMS * WORDS];
    cfg_t      rf;

    function new();
      foreach (word[i]) begin
        word[i]   = 0;
        alt[i]    = 0;
        known[i]  = 0;
        unsure[i] = 0;
      end
      rf = Scoreboard::default_cfg();
    endfunction

    static function int index(bit [14:0] addr);
      return int'(addr[4:2]) * WORDS + int'(addr[13:5]);
    endfunction

    static function bit [14:0] lib_addr(int tmpl, int beat, int sram);
      return 15'((tmpl << 7) | (beat << 5) | (sram << 2));
    endfunction

    function void write(bit [14:0] addr, bit [31:0] data, bit [31:0] mask);
      int i;
      i         = index(addr);
      word[i]   = (word[i] & ~mask) | (data & mask);
      for (int k = 0; k < 4; k++)
        if (mask[8*k])
          known[i][k] = 1;
      unsure[i] = 0;
    endfunction

    // A write that may or may not have landed
    function void write_maybe(bit [14:0] addr, bit [31:0] data, bit [31:0] mask);
      int i;
      i         = index(addr);
      alt[i]    = (word[i] & ~mask) | (data & mask);
      unsure[i] = 1;
    endfunction

    function tset_t template_set(int tmpl, output bit complete);
      int coef  [LIB_TAPS];
      int upper [LIB_TAPS];
      int lower [LIB_TAPS];
      int i;
      bit [31:0] w;
      complete = 1;
      for (int beat = 0; beat < BEATS; beat++)
        for (int sram = 0; sram < SRAMS; sram++) begin
          i = index(lib_addr(tmpl, beat, sram));
          if (known[i] != 4'hF || unsure[i])
            complete = 0;
          w = word[i];
          for (int k = 0; k < 4; k++) begin
            case (sram)
              0: coef [8*beat + k]     = int'($signed(w[8*k +: 8]));
              1: coef [8*beat + 4 + k] = int'($signed(w[8*k +: 8]));
              2: upper[8*beat + k]     = int'($signed(w[8*k +: 8]));
              3: upper[8*beat + 4 + k] = int'($signed(w[8*k +: 8]));
              4: lower[8*beat + k]     = int'($signed(w[8*k +: 8]));
              default: lower[8*beat + 4 + k] = int'($signed(w[8*k +: 8]));
            endcase
          end
        end
      return make_set(tmpl, coef, upper, lower);
    endfunction

    function bit [31:0] reg_value(bit [14:0] addr);
      case ({addr[14:2], 2'b00})
        ADDR_CTRL:    return (32'(rf.tmpl) << 8) | 32'(rf.arm);
        ADDR_THETA:   return 32'(rf.theta) | (32'(rf.spare) << 16);
        ADDR_HOLDOFF: return 32'(rf.holdoff);
        default:      return 0;
      endcase
    endfunction

    function cfg_t merged(bit [14:0] addr, bit [31:0] data, bit [31:0] mask);
      cfg_t      next;
      bit [31:0] value;
      next  = rf;
      value = (reg_value(addr) & ~mask) | (data & mask);
      case ({addr[14:2], 2'b00})
        ADDR_CTRL: begin
          next.arm  = value[0];
          next.tmpl = int'(value[14:8]);
        end
        ADDR_THETA: begin
          next.theta = int'(value[9:0]);
          next.spare = int'(value[20:16]);
        end
        default: next.holdoff = int'(value[11:0]);
      endcase
      return next;
    endfunction

  endclass

  // ===========================================================================
  // Sample stream
  // ===========================================================================

  localparam int BG_FLAT   = 0;
  localparam int BG_NOISE  = 1;
  localparam int BG_PULSES = 2;

  class Stream;

    int     queue   [$];
    bit     valid_q [$];
    int     mode;
    int     level;
    int     noise;
    int     valid_permille;
    int     shape [8][LIB_TAPS];
    int     shapes;
    int     amp_low;
    int     amp_high;
    int     gap_low;
    int     gap_high;
    int     offset_range;
    longint taken;
    longint mark;

    function new();
      mode           = BG_FLAT;
      level          = 0;
      noise          = 0;
      valid_permille = 1000;
      shapes         = 0;
      amp_low        = 50;
      amp_high       = 100;
      gap_low        = 8;
      gap_high       = 64;
      offset_range   = 0;
      taken          = 0;
      mark           = -1;
    endfunction

    // Marks the sample that will be pushed offset places from now
    function void set_mark(int offset);
      mark = taken + queue.size() + offset;
    endfunction

    static function int clip(int v);
      return (v > 127) ? 127 : ((v < -128) ? -128 : v);
    endfunction

    static function int pick(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low));
    endfunction

    function int noise_sample();
      return clip(level + pick(-noise, noise));
    endfunction

    function void add_shape(int t [LIB_TAPS]);
      for (int i = 0; i < TAPS; i++)
        shape[shapes][i] = t[i];
      shapes++;
    endfunction

    function void refill();
      int which;
      int amp;
      int offset;
      if (mode == BG_PULSES && shapes > 0) begin
        repeat (pick(gap_low, gap_high))
          queue.push_back(noise_sample());
        which  = pick(0, shapes - 1);
        amp    = pick(amp_low, amp_high);
        offset = pick(-offset_range, offset_range);
        for (int i = 0; i < TAPS; i++)
          queue.push_back(clip(level + offset + (shape[which][i] * amp) / 100 + pick(-noise, noise)));
      end
      else if (mode == BG_NOISE || mode == BG_PULSES)
        queue.push_back(noise_sample());
      else
        queue.push_back(level);
    endfunction

    // Phase at which the next pushed sample lands
    function int next_phase();
      return int'((taken + queue.size()) % PHASES);
    endfunction

    function void align(int phase, int fill);
      while (next_phase() != phase)
        queue.push_back(fill);
    endfunction

    // mark_phase is the phase of the marked sample if it goes out now, else -1
    function void next(output bit valid, output bit [31:0] data, output int mark_phase);
      if (valid_q.size() > 0)
        valid = valid_q.pop_front();
      else
        valid = (valid_permille >= 1000) || (int'($urandom_range(999)) < valid_permille);
      data       = $urandom();
      mark_phase = -1;
      if (valid)
        for (int p = 0; p < PHASES; p++) begin
          if (queue.size() == 0)
            refill();
          data[8*p +: 8] = 8'(queue.pop_front());
          if (taken == mark)
            mark_phase = p;
          taken++;
        end
    endfunction

  endclass

  // ===========================================================================
  // Bench environment
  // ===========================================================================

  class Env;

    Scoreboard sb;
    BusModel   bus;
    int        clk_cycle;
    int        hclk_cycle;
    bit        rst_low;
    int        falls;
    int        since_fall;
    int        edge_rule;
    int        edge_falls;
    int        edge_since;
    bit        edge_rst_low;
    int        edge_cycle;
    bit        smp_confirmed;
    bit        down_clear;
    bit        pending_clear;
    string     fault;
    int        errors_seen;
    int        okays_seen;
    bit        trace;

    function new();
      sb            = new;
      bus           = new;
      clk_cycle     = 0;
      hclk_cycle    = 0;
      rst_low       = 1;
      falls         = 0;
      since_fall    = 0;
      edge_rule     = RULE_EITHER;
      edge_falls    = 0;
      edge_since    = 0;
      edge_rst_low  = 1;
      edge_cycle    = 0;
      smp_confirmed = 0;
      down_clear    = 0;
      pending_clear = 0;
      fault         = "";
      errors_seen   = 0;
      okays_seen    = 0;
      trace         = $test$plusargs("trace");
    endfunction

    function void note(string msg);
      if (fault == "")
        fault = msg;
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void hclk_edge();
      hclk_cycle++;
      if (since_fall < (1 << 30))
        since_fall++;
      if (rst_low)
        edge_rule = (since_fall <= 6) ? RULE_EITHER : RULE_ERROR;
      else if (!smp_confirmed)
        edge_rule = RULE_EITHER;
      else
        edge_rule = RULE_OKAY;
      edge_falls   = falls;
      edge_since   = since_fall;
      edge_rst_low = rst_low;
      edge_cycle   = clk_cycle;
    endfunction

    function void rst_fall();
      if (trace)
        $display("%0.1f ns rst_n falls, cycle %0d", $realtime, clk_cycle);
      rst_low       = 1;
      falls++;
      since_fall    = 0;
      smp_confirmed = 0;
      down_clear    = 0;
      pending_clear = 0;
      sb.reset_fall(clk_cycle);
      sb.cfg_open(Scoreboard::default_cfg());
    endfunction

    function void rst_rise();
      if (trace)
        $display("%0.1f ns rst_n rises, cycle %0d", $realtime, clk_cycle);
      rst_low = 0;
      sb.reset_rise(clk_cycle);
    endfunction

    function void bus_reset();
      bus.rf        = Scoreboard::default_cfg();
      down_clear    = 0;
      pending_clear = 0;
    endfunction

    // The resend after the recovery delivers the reset values
    function void bus_release();
      sb.cfg_open(Scoreboard::default_cfg());
    endfunction

    // -------------------------------------------------------------------------
    // Bus hooks
    // -------------------------------------------------------------------------

    function void on_address(ref xfer_t x);
      cfg_t      next;
      tset_t     s;
      bit        complete;
      bit [31:0] mask;
      x.load = -1;
      if (trace)
        $display("%0.1f ns address %04x %s rule %0d", $realtime, x.addr, x.write ? "write" : "read", x.rule);
      if (x.kind != ACC_REG_WRITE || x.rule == RULE_ERROR)
        return;
      mask = lane_mask(x.addr, x.size);
      next = bus.merged(x.addr, x.wdata, mask);
      sb.cfg_open(next);
      if ({x.addr[14:2], 2'b00} == ADDR_CTRL && mask[0] && x.wdata[1]) begin
        s = bus.template_set(next.tmpl, complete);
        if (!complete)
          note($sformatf("stimulus: LOAD of template %0d before it is fully written", next.tmpl));
        x.load = sb.load_open(s, x.addr_cycle, x.rule == RULE_EITHER);
      end
    endfunction

    function void on_abandon(xfer_t x);
      if (x.kind == ACC_LIBRARY && x.write)
        bus.write_maybe(x.addr, x.wdata, lane_mask(x.addr, x.size));
      if (x.load >= 0)
        sb.load_skippable(x.load);
    endfunction

    function void on_complete(xfer_t x);
      bit [31:0] mask;
      mask = lane_mask(x.addr, x.size);
      if (trace)
        $display("%0.1f ns bus %s %04x size %0d wdata %08x rdata %08x %s waits %0d rule %0d", $realtime,
                 x.write ? "write" : "read ", x.addr, x.size, x.wdata, x.rdata, x.error ? "ERROR" : "OKAY ",
                 x.waits, x.rule);
      if (is_crossing(x.kind)) begin
        if (x.error)
          errors_seen++;
        else
          okays_seen++;
      end
      case (x.kind)
        ACC_REG_READ: begin
          if ({x.addr[14:2], 2'b00} == ADDR_LINK)
            check_link(x, mask);
          else
            check_register(x, mask);
        end
        ACC_REG_WRITE: begin
          if (!x.error)
            bus.rf = bus.merged(x.addr, x.wdata, mask);
          if (x.rule != RULE_ERROR)
            sb.cfg_close(bus.rf, clk_cycle);
          if (x.load >= 0) begin
            if (x.error)
              sb.load_cancel(x.load);
            else begin
              sb.may_skip[x.load] = 0;
              sb.load_close_before(x.load, clk_cycle + 3);
            end
          end
        end
        ACC_LIBRARY: begin
          if (x.write) begin
            if (!x.error)
              bus.write(x.addr, x.wdata, mask);
            else if (x.rule == RULE_OKAY && x.falls != falls)
              bus.write_maybe(x.addr, x.wdata, mask);
          end
          else if (!x.error)
            check_library(x, mask);
        end
        ACC_STATUS: begin
          if (!x.error)
            check_status(x, mask);
        end
        default: ;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Read data checks
    // -------------------------------------------------------------------------

    function void check_register(xfer_t x, bit [31:0] mask);
      bit [31:0] fields;
      bit [31:0] expected;
      case ({x.addr[14:2], 2'b00})
        ADDR_CTRL:    fields = CTRL_MASK;
        ADDR_THETA:   fields = THETA_MASK;
        default:      fields = HOLDOFF_MASK;
      endcase
      expected = bus.reg_value(x.addr) & fields & mask;
      if ((x.rdata & mask & ~SPARE_MASK) != expected)
        note($sformatf("read of %04x size %0d: hrdata %s, expected %s in lanes %s", x.addr, x.size,
                       hex_word(x.rdata), hex_word(expected), hex_word(mask)));
    endfunction

    function void check_link(xfer_t x, bit [31:0] mask);
      bit down;
      bit pend;
      bit settled;
      if ((x.rdata & mask & ~LINK_MASK) != 0)
        note($sformatf("LINK reserved bits set: %s", hex_word(x.rdata)));
      if (!mask[0])
        return;
      down    = x.rdata[0];
      pend    = x.rdata[1];
      settled = !x.rst_low && x.since_fall > 8 && x.falls == falls;
      if (down && !pend)
        note($sformatf("LINK reads %s, PENDING clear while SMP_DOWN is set, %0d hclk cycles after rst_n fell",
                       hex_word(x.rdata), x.since_fall));
      if (x.rst_low && x.since_fall > 7 && !down)
        note($sformatf("LINK: SMP_DOWN clear %0d hclk cycles after rst_n fell", x.since_fall));
      if (down_clear && down && settled)
        note("LINK: SMP_DOWN set again with no reset");
      if (pending_clear && pend && settled)
        note("LINK: PENDING set again with no reset");
      if (!down && settled) begin
        down_clear    = 1;
        smp_confirmed = 1;
      end
      if (!pend && settled && !pending_clear) begin
        pending_clear = 1;
        sb.cfg_settle(bus.rf, clk_cycle);
      end
    endfunction

    function void check_library(xfer_t x, bit [31:0] mask);
      int        i;
      bit [31:0] lanes;
      i = BusModel::index(x.addr);
      lanes = mask;
      for (int k = 0; k < 4; k++)
        if (!bus.known[i][k])
          lanes[8*k +: 8] = 0;
      if (bus.unsure[i]) begin
        if ((x.rdata & lanes) == (bus.alt[i] & lanes) && (x.rdata & lanes) != (bus.word[i] & lanes))
          bus.word[i] = bus.alt[i];
        else if ((x.rdata & lanes) != (bus.word[i] & lanes)) begin
          note($sformatf("library read of %04x: hrdata %s, expected %s or %s", x.addr, hex_word(x.rdata),
                         hex_word(bus.word[i] & lanes), hex_word(bus.alt[i] & lanes)));
          return;
        end
        if (lanes == 32'hFFFF_FFFF)
          bus.unsure[i] = 0;
        return;
      end
      if ((x.rdata & lanes) != (bus.word[i] & lanes))
        note($sformatf("library read of %04x size %0d: hrdata %s, expected %s in lanes %s", x.addr, x.size,
                       hex_word(x.rdata), hex_word(bus.word[i] & lanes), hex_word(lanes)));
    endfunction

    function void check_status(xfer_t x, bit [31:0] mask);
      bit busy;
      bit live;
      bit armed;
      int id;
      bit valid_seen [$];
      int id_seen    [$];
      bit found;
      if ((x.rdata & mask & ~STATUS_MASK) != 0)
        note($sformatf("STATUS reserved bits set: %s", hex_word(x.rdata)));
      if (mask != 32'hFFFF_FFFF)
        return;
      busy  = x.rdata[0];
      live  = x.rdata[1];
      armed = x.rdata[2];
      id    = int'(x.rdata[14:8]);
      if (busy && !sb.any_pending())
        note("STATUS: LOAD_BUSY set with no load running");
      if (x.falls != falls)
        return;
      sb.live_options(valid_seen, id_seen);
      found = 0;
      foreach (valid_seen[i])
        if (valid_seen[i] == live && (!live || id_seen[i] == id))
          found = 1;
      if (!found)
        note($sformatf("STATUS: LIVE_VALID %0d LIVE_ID %0d fits no live set (first expected %0d, %0d)",
                       live, id, valid_seen[0], id_seen[0]));
      if (sb.open_changes == 0 && clk_cycle > sb.unsure_until && armed != sb.cfg.arm)
        note($sformatf("STATUS: ARMED %0d, expected %0d", armed, sb.cfg.arm));
      if (!busy)
        sb.load_close_by(clk_cycle + 3);
    endfunction

  endclass

  Env env;

endpackage
