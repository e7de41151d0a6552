// =============================================================================
// pastor_trg_tb.sv    Self-checking top-level testbench of the trigger
// =============================================================================

`timescale 1ns/1ps

module pastor_trg_tb;

  import pastor_tb_pkg::*;

  // ===========================================================================
  // Template IDs
  // ===========================================================================

  localparam int T_ZERO    = 0;
  localparam int T_SINE    = 1;
  localparam int T_GAUSS   = 2;
  localparam int T_DAMPED  = 3;
  localparam int T_STEP    = 4;
  localparam int T_RAMP    = 5;
  localparam int T_PLUS    = 6;
  localparam int T_MINUS   = 7;
  localparam int T_TILT    = 8;
  localparam int T_BAND    = 9;
  localparam int T_COPY    = 10;
  localparam int T_EDGE    = 11;
  localparam int T_SPIKE   = 12;
  localparam int T_LATE    = 13;
  localparam int T_UNIT    = 14;
  localparam int T_ALT1    = 15;
  localparam int T_ALT     = 16;
  localparam int T_PAIR1   = 17;
  localparam int T_PAIR    = 18;
  localparam int T_SUM     = 19;
  localparam int T_SCRATCH = 20;
  localparam int T_LAST    = 127;

  // ===========================================================================
  // Ports
  // ===========================================================================

  // clk and hclk start low, so that no start state gives them an edge at time 0
  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        trig_valid;
  logic [1:0]  trig_phase;
  logic [6:0]  trig_template;
  logic [15:0] trig_score;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        hsel;
  logic [14:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  pastor_trg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .trig_valid    (trig_valid),
    .trig_phase    (trig_phase),
    .trig_template (trig_template),
    .trig_score    (trig_score),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pastor_ahb_master u_bus (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string  test;
  int     seed;
  real    clk_half;
  real    clk_start;
  real    hclk_start;
  real    deadline_ns;
  bit     failed;
  Stream  stream;
  longint valid_groups;
  int     mark_cycle;
  int     mark_phase;

  // Model cases, each line with a sentinel bit above it
  localparam int CASE_LINES = 9000;

  bit [33:0] case_samples  [CASE_LINES];
  bit [26:0] case_expected [CASE_LINES];
  bit [32:0] case_words    [32];
  bit [32:0] case_config   [4];
  string     case_name;
  int        replay_base;
  int        replay_lines;
  bit        replay_pending;

  int lib_coef  [128][LIB_TAPS];
  int lib_upper [128][LIB_TAPS];
  int lib_lower [128][LIB_TAPS];

  // The outputs are checked from the first assertion of rst_n on. Before it,
  // a netlist started from random or all-ones state may show anything.
  bit reset_seen;

  function automatic void fail(string msg);
    if (!failed)
      $display("BENCH FAIL %s (at %0.1f ns, test %s)", msg, $realtime, test);
    failed = 1;
    $finish;
  endfunction

  function automatic void require(bit condition, string msg);
    if (!condition)
      fail(msg);
  endfunction

  initial begin
    real period;
    reset_seen = 0;
    clk       = 0;
    hclk      = 0;
    rst_n     = 1;
    smp_valid = 0;
    smp_data  = 0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = 0;
    failed    = 0;
    valid_groups = 0;
    mark_cycle   = -1;
    mark_phase   = -1;
    replay_base    = -1;
    replay_lines   = 0;
    replay_pending = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 13.333;
    void'($urandom(seed * 7919 + test.len()));
    clk_half    = period / 2.0;
    hclk_start  = 1.0 + 19.0 * ((seed * 0.6180339887) - $floor(seed * 0.6180339887));
    clk_start   = 0.7 + 12.0 * ((seed * 0.4142135623) - $floor(seed * 0.4142135623));
    deadline_ns = 2.0e6;
    env         = new;
    stream      = new;
    fork
      begin
        #(clk_start);
        forever begin
          clk = 1;
          #(clk_half);
          clk = 0;
          #(clk_half);
        end
      end
      begin
        #(hclk_start);
        forever begin
          hclk = 1;
          #(10.0);
          hclk = 0;
          #(10.0);
        end
      end
    join_none

    // Power-on reset
    // rst_n falls only after clk has run with it high, so that the reset
    // synchronizer's output is high and falls too. From a random start that
    // output can begin low and make no edge, and then the partitions' set
    // tags, which have an asynchronous reset and a gated clock, keep their
    // start values.
    repeat (3)
      @(posedge clk);
    #(clk_half / 2.0);
    rst_n = 0;
    env.rst_fall();
    reset_seen = 1;
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < deadline_ns)
      #(1000.0);
    fail($sformatf("watchdog after %0.0f ns", deadline_ns));
  end

  // ===========================================================================
  // Sample side
  // ===========================================================================

  always @(posedge clk)
    env.clk_cycle++;

  always @(negedge clk) begin
    bit        valid;
    bit [31:0] data;
    int        hit;
    int        line;
    if (reset_seen && env.sb.check(env.clk_cycle, trig_valid, trig_phase, trig_template, trig_score))
      fail(env.sb.fault);
    if (replay_base >= 0) begin
      line = env.clk_cycle - replay_base - LATENCY;
      if (line >= 0 && line < replay_lines
          && {trig_valid, trig_phase, trig_template, trig_score} != case_expected[line][25:0])
        fail($sformatf("case %s line %0d: pins %07x, model %07x", case_name, line,
                       {trig_valid, trig_phase, trig_template, trig_score}, case_expected[line][25:0]));
    end
    if (replay_pending) begin
      replay_base    = env.clk_cycle;
      replay_pending = 0;
    end
    stream.next(valid, data, hit);
    smp_valid = valid;
    smp_data  = data;
    env.sb.add_cycle(env.clk_cycle, valid, data);
    if (valid)
      valid_groups++;
    if (hit >= 0) begin
      mark_cycle = env.clk_cycle;
      mark_phase = hit;
    end
    if (env.fault != "")
      fail(env.fault);
  end

  always @(negedge hclk)
    if (env.fault != "")
      fail(env.fault);

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic clk_cycles(int n);
    repeat (n)
      @(posedge clk);
  endtask

  task automatic hclk_cycles(int n);
    repeat (n)
      @(posedge hclk);
  endtask

  task automatic groups(int n);
    longint target;
    target = valid_groups + n;
    while (valid_groups < target)
      @(posedge clk);
  endtask

  task automatic drained();
    while (stream.queue.size() > 0 || stream.valid_q.size() > 0)
      @(posedge clk);
  endtask

  // Pads the stream so that the sample pushed offset places after the padding
  // lands on phase, and marks that sample
  task automatic place_mark(int offset, int phase, int fill);
    stream.align(((phase - offset) % PHASES + PHASES) % PHASES, fill);
    set_mark(offset);
  endtask

  function automatic void set_mark(int offset);
    stream.set_mark(offset);
    mark_cycle = -1;
    mark_phase = -1;
  endfunction

  // Any delay, nudged off the clock edges so that no input changes on an variant
  task automatic async_delay(real ns);
    real t;
    real clk_phase;
    real hclk_phase;
    #(ns);
    repeat (4) begin
      t          = $realtime;
      clk_phase  = (t - clk_start) - clk_half * $floor((t - clk_start) / clk_half);
      hclk_phase = (t - hclk_start) - 10.0 * $floor((t - hclk_start) / 10.0);
      if (clk_phase > 0.05 && clk_phase < clk_half - 0.05 && hclk_phase > 0.05 && hclk_phase < 9.95)
        return;
      #(0.137);
    end
  endtask

  function automatic real pick_ns(real low, real high);
    return low + (high - low) * ($urandom_range(100000) / 100000.0);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic rst_assert();
    rst_n = 0;
    env.rst_fall();
  endtask

  task automatic rst_release();
    rst_n = 1;
    env.rst_rise();
  endtask

  task automatic rst_pulse(real low_ns);
    rst_assert();
    async_delay(low_ns);
    rst_release();
  endtask

  // ===========================================================================
  // Bus access
  // ===========================================================================

  function automatic xfer_t make_xfer(bit write, bit [14:0] addr, bit [2:0] size, bit [31:0] data);
    xfer_t x;
    x.id        = -1;
    x.sel       = 1;
    x.trans     = ($urandom_range(3) == 0) ? 2'b11 : 2'b10;
    x.addr      = addr;
    x.write     = write;
    x.size      = size;
    x.wdata     = data;
    x.kind      = ACC_IDLE;
    x.rule      = RULE_OKAY;
    x.load      = -1;
    x.done      = 0;
    x.abandoned = 0;
    x.error     = 0;
    x.rdata     = 0;
    x.waits     = 0;
    x.falls     = 0;
    x.since_fall = 0;
    x.rst_low   = 0;
    return x;
  endfunction

  function automatic xfer_t other_xfer(bit sel, bit [1:0] trans);
    xfer_t x;
    x       = make_xfer(1'($urandom()), 15'($urandom()), 3'($urandom_range(2)), $urandom());
    x.sel   = sel;
    x.trans = trans;
    return x;
  endfunction

  task automatic issue(xfer_t x, output int id);
    u_bus.issue(x, id);
  endtask

  task automatic access(bit write, bit [14:0] addr, bit [2:0] size, bit [31:0] data, output xfer_t r);
    int id;
    u_bus.issue(make_xfer(write, addr, size, data), id);
    u_bus.wait_for(id, r);
  endtask

  // Lane placement for sub-word writes
  function automatic bit [31:0] on_lanes(bit [14:0] addr, bit [2:0] size, bit [31:0] value);
    case (size)
      3'd0:    return {4{value[7:0]}};
      3'd1:    return {2{value[15:0]}};
      default: return value;
    endcase
  endfunction

  function automatic bit [31:0] from_lanes(bit [14:0] addr, bit [2:0] size, bit [31:0] value);
    case (size)
      3'd0:    return 32'(value[8*addr[1:0] +: 8]);
      3'd1:    return 32'(value[16*addr[1] +: 16]);
      default: return value;
    endcase
  endfunction

  task automatic write(bit [14:0] addr, bit [31:0] value, bit [2:0] size = 2);
    xfer_t r;
    access(1, addr, size, on_lanes(addr, size, value), r);
    require(!r.error && !r.abandoned, $sformatf("write of %04x did not complete with OKAY", addr));
  endtask

  task automatic read(bit [14:0] addr, output bit [31:0] value, input bit [2:0] size = 2);
    xfer_t r;
    access(0, addr, size, $urandom(), r);
    require(!r.error && !r.abandoned, $sformatf("read of %04x did not complete with OKAY", addr));
    value = from_lanes(addr, size, r.rdata);
  endtask

  task automatic expect_error(bit write, bit [14:0] addr, bit [2:0] size);
    xfer_t r;
    access(write, addr, size, $urandom(), r);
    require(r.error, $sformatf("%s of %04x size %0d did not get ERROR", write ? "write" : "read", addr, size));
  endtask

  task automatic wait_link_clear();
    bit [31:0] value;
    repeat (300) begin
      read(ADDR_LINK, value);
      if (value[1:0] == 2'b00 && env.pending_clear)
        return;
      hclk_cycles($urandom_range(1, 4));
    end
    fail("LINK did not clear after a reset");
  endtask

  task automatic wait_load_done();
    bit [31:0] value;
    repeat (200) begin
      read(ADDR_STATUS, value);
      if (!value[0])
        return;
    end
    fail("LOAD_BUSY did not clear");
  endtask

  function automatic bit [31:0] ctrl_word(int tmpl, bit load, bit arm);
    return (32'(tmpl) << 8) | (32'(load) << 1) | 32'(arm);
  endfunction

  task automatic load(int tmpl);
    write(ADDR_CTRL, ctrl_word(tmpl, 1, env.bus.rf.arm));
    wait_load_done();
  endtask

  // Configuration changes are made while the windows are flat, since the
  // change reaches the sample side at a time the bus does not fix.
  task automatic quiet_write(bit [14:0] addr, bit [31:0] value);
    int saved_mode;
    saved_mode   = stream.mode;
    stream.mode  = BG_FLAT;
    stream.queue.delete();
    groups(10);
    clk_cycles(26);
    write(addr, value);
    clk_cycles(6);
    stream.mode = saved_mode;
  endtask

  // Flat stream at a level, held until every window and decision is flat
  task automatic settle_level(int level);
    stream.mode  = BG_FLAT;
    stream.level = level;
    drained();
    groups(10);
    clk_cycles(LATENCY + 4);
  endtask

  task automatic go_quiet();
    stream.mode = BG_FLAT;
    stream.queue.delete();
    groups(10);
    clk_cycles(26);
  endtask

  // ===========================================================================
  // Templates
  // ===========================================================================

  function automatic int clip8(real v);
    int r;
    r = int'(v);
    return (r > 127) ? 127 : ((r < -128) ? -128 : r);
  endfunction

  function automatic void shape_sine(output int t [LIB_TAPS], input real amp, input real period,
                                     input real phase, input real offset);
    for (int i = 0; i < LIB_TAPS; i++)
      t[i] = clip8(offset + amp * $sin(2.0 * 3.14159265358979 * i / period + phase));
  endfunction

  function automatic void shape_gauss(output int t [LIB_TAPS], input real amp, input real center,
                                      input real width, input real offset);
    for (int i = 0; i < LIB_TAPS; i++)
      t[i] = clip8(offset + amp * $exp(-((i - center) * (i - center)) / (2.0 * width * width)));
  endfunction

  function automatic void shape_damped(output int t [LIB_TAPS], input real amp, input real period,
                                       input real decay);
    for (int i = 0; i < LIB_TAPS; i++)
      t[i] = clip8(amp * $exp(-i / decay) * $sin(2.0 * 3.14159265358979 * (i + 1) / period));
  endfunction

  function automatic void open_envelope(output int upper [LIB_TAPS], output int lower [LIB_TAPS]);
    for (int i = 0; i < LIB_TAPS; i++) begin
      upper[i] = 127;
      lower[i] = -128;
    end
  endfunction

  // Envelope around copies scaled between amp_low and amp_high percent
  function automatic void band_envelope(input int t [LIB_TAPS], input int amp_low, input int amp_high,
                                        input int margin, output int upper [LIB_TAPS],
                                        output int lower [LIB_TAPS]);
    int a;
    int b;
    for (int i = 0; i < LIB_TAPS; i++) begin
      a        = (t[i] * amp_low) / 100;
      b        = (t[i] * amp_high) / 100;
      upper[i] = clip8(((a > b) ? a : b) + margin);
      lower[i] = clip8(((a < b) ? a : b) - margin);
    end
  endfunction

  function automatic bit [31:0] pack4(int v [LIB_TAPS], int first);
    bit [31:0] w;
    for (int k = 0; k < 4; k++)
      w[8*k +: 8] = 8'(v[first + k]);
    return w;
  endfunction

  // Writes all 24 words of a template with words, halfwords or bytes
  task automatic put_template(int id, int coef [LIB_TAPS], int upper [LIB_TAPS], int lower [LIB_TAPS],
                              int style = 0);
    bit [31:0] w;
    bit [14:0] a;
    int        size;
    for (int i = 0; i < LIB_TAPS; i++) begin
      lib_coef[id][i]  = coef[i];
      lib_upper[id][i] = upper[i];
      lib_lower[id][i] = lower[i];
    end
    for (int beat = 0; beat < BEATS; beat++)
      for (int sram = 0; sram < SRAMS; sram++) begin
        case (sram / 2)
          0:       w = pack4(coef,  8 * beat + 4 * (sram % 2));
          1:       w = pack4(upper, 8 * beat + 4 * (sram % 2));
          default: w = pack4(lower, 8 * beat + 4 * (sram % 2));
        endcase
        a    = BusModel::lib_addr(id, beat, sram);
        size = (style == 3) ? $urandom_range(2) : style;
        case (size)
          0: for (int k = 0; k < 4; k++)
               write(a + 15'(k), 32'(w[8*k +: 8]), 0);
          1: for (int k = 0; k < 2; k++)
               write(a + 15'(2 * k), 32'(w[16*k +: 16]), 1);
          default: write(a, w);
        endcase
      end
  endtask

  task automatic put_open(int id, int coef [LIB_TAPS], int style = 0);
    int upper [LIB_TAPS];
    int lower [LIB_TAPS];
    open_envelope(upper, lower);
    put_template(id, coef, upper, lower, style);
  endtask

  task automatic put_random(int id, int style);
    int coef  [LIB_TAPS];
    int upper [LIB_TAPS];
    int lower [LIB_TAPS];
    for (int i = 0; i < LIB_TAPS; i++) begin
      coef[i]  = int'($urandom_range(255)) - 128;
      upper[i] = int'($urandom_range(255)) - 128;
      lower[i] = int'($urandom_range(255)) - 128;
    end
    put_template(id, coef, upper, lower, style);
  endtask

  // Pushes a copy of a template scaled by amp percent plus an offset
  task automatic push_copy(int id, int amp, int offset, int noise = 0);
    for (int i = 0; i < TAPS; i++)
      stream.queue.push_back(Stream::clip(offset + (lib_coef[id][i] * amp) / 100
                                          + Stream::pick(-noise, noise)));
  endtask

  task automatic push_flat(int level, int count);
    repeat (count)
      stream.queue.push_back(level);
  endtask

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  task automatic bring_up();
    clk_cycles(6);
    async_delay(pick_ns(1.0, 30.0));
    rst_release();
    while (!hresetn)
      @(posedge hclk);
    wait_link_clear();
  endtask

  task automatic write_library();
    int coef  [LIB_TAPS];
    int upper [LIB_TAPS];
    int lower [LIB_TAPS];

    // Background pattern of template 0, checked after resets
    for (int i = 0; i < LIB_TAPS; i++)
      coef[i] = 17 * i - 100;
    put_open(T_ZERO, coef);

    shape_sine(coef, 90.0, 8.0, 0.0, 0.0);
    put_open(T_SINE, coef);

    shape_gauss(coef, 100.0, (TAPS - 1) / 2.0, TAPS / 8.0, -30.0);
    band_envelope(coef, 40, 120, 14, upper, lower);
    put_template(T_GAUSS, coef, upper, lower);

    shape_damped(coef, 110.0, 9.0, 14.0);
    put_open(T_DAMPED, coef);
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    write_library();
    quiet_write(ADDR_THETA, 700);
    quiet_write(ADDR_HOLDOFF, 12);
    quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));

    stream.mode         = BG_PULSES;
    stream.noise        = 4;
    stream.amp_low      = 55;
    stream.amp_high     = 110;
    stream.gap_low      = 6;
    stream.gap_high     = 90;
    stream.offset_range = 6;
    stream.add_shape(lib_coef[T_GAUSS]);
    stream.add_shape(lib_coef[T_DAMPED]);
    stream.add_shape(lib_coef[T_SINE]);

    load(T_GAUSS);
    clk_cycles(20);
    env.sb.sustained = 1;
    clk_cycles(1500);
    load(T_DAMPED);
    clk_cycles(1500);
    load(T_SINE);
    clk_cycles(1200);
    load(T_GAUSS);
    clk_cycles(1200);
    env.sb.sustained = 0;
    require(env.sb.triggers >= 50, $sformatf("workload gave only %0d triggers", env.sb.triggers));
    $display("FIGURE scores_per_cycle %0.3f",
             real'(env.sb.windows_checked) / real'(env.sb.cycles_checked));
  endtask

  // ===========================================================================
  // Run: findings
  // ===========================================================================

  // R1: a template whose coefficients sum to +1 on clipped input
  task automatic finding_clipped_input();
    int coef [LIB_TAPS];
    int sum;
    int base;
    sum = 0;
    for (int i = 0; i < LIB_TAPS; i++)
      coef[i] = 77;
    for (int i = 0; i < TAPS - 1; i++) begin
      coef[i] = (i % 3 == 0) ? 40 : -23;
      sum    += coef[i];
    end
    coef[TAPS - 1] = 1 - sum;
    put_open(T_TILT, coef);
    go_quiet();
    load(T_TILT);
    quiet_write(ADDR_THETA, 1023);
    quiet_write(ADDR_CTRL, ctrl_word(T_TILT, 0, 1));

    base = env.sb.triggers;
    stream.mode  = BG_NOISE;
    stream.level = 0;
    stream.noise = 3;
    repeat (3) begin
      push_flat(127, 44);
      push_flat(-128, 44);
      push_flat(127, 60);
    end
    drained();
    clk_cycles(20);
    require(env.sb.triggers == base, "R1: clipped input triggered at THETA 1023");

    quiet_write(ADDR_THETA, 0);
    for (int level = 0; level < 2; level++) begin
      stream.mode  = BG_FLAT;
      stream.level = (level == 0) ? 127 : -128;
      groups(10);
      clk_cycles(LATENCY + 4);
      base = env.sb.triggers;
      clk_cycles(100);
      require(env.sb.triggers == base, "R1: clipped input triggered at THETA 0");
    end
  endtask

  // R2: the exact match of a step wins over the larger C one sample later
  task automatic finding_step(int phase);
    int     x [TAPS];
    int     y [TAPS];
    bit     cand_low;
    bit     cand_high;
    int     score_exact;
    int     score_late;
    longint corr_exact;
    longint corr_late;
    longint energy;
    tset_t  s;
    int     base;

    // The vector must show the case: larger C, lower score
    s = make_set(T_STEP, lib_coef[T_STEP], lib_upper[T_STEP], lib_lower[T_STEP]);
    for (int i = 0; i < TAPS; i++) begin
      x[i] = (i < TAPS / 2) ? -40 : 40;
      y[i] = (i < TAPS / 2 - 1) ? -40 : ((i < TAPS - 1) ? 40 : 127);
    end
    eval_window(x, s, 512, 512, cand_low, cand_high, score_exact, corr_exact, energy);
    eval_window(y, s, 512, 512, cand_low, cand_high, score_late, corr_late, energy);
    require(corr_late > corr_exact && score_late < score_exact && cand_low, "R2: step vector does not show the case");

    settle_level(-40);
    base = env.sb.triggers;
    place_mark(TAPS + TAPS / 2 - 1, phase, -40);
    push_flat(-40, TAPS);
    push_flat(40, TAPS / 2);
    push_flat(127, 1);
    push_flat(40, 3);
    push_flat(-40, 40);
    drained();
    clk_cycles(20);
    require(mark_cycle >= 0 && mark_phase == phase, "R2: mark lost");
    require(env.sb.triggered_at(mark_cycle, phase),
            $sformatf("R2: no trigger on the exact match (group %0d phase %0d, last trigger group %0d phase %0d)",
                      mark_cycle, phase, env.sb.last_cycle, env.sb.last_phase));
    require(env.sb.triggers == base + 1,
            $sformatf("R2: %0d triggers for one step", env.sb.triggers - base));
  endtask

  // R13: a ramp against a ramp template gives equal scores for every
  // window inside it, so only its first window may trigger.
  task automatic finding_plateau(int phase);
    int base;
    settle_level(60);
    base = env.sb.triggers;
    place_mark(8 + TAPS - 1, phase, 60);
    push_flat(60, 8);
    for (int j = 0; j < TAPS + 17; j++)
      stream.queue.push_back(-40 + 2 * j);
    push_flat(-60, 40);
    drained();
    clk_cycles(20);
    require(mark_cycle >= 0 && mark_phase == phase, "R13: mark lost");
    require(env.sb.triggered_at(mark_cycle, phase),
            $sformatf("R13: no trigger on the first window of the plateau (group %0d phase %0d)", mark_cycle, phase));
    require(env.sb.triggers == base + 1,
            $sformatf("R13: %0d triggers for one plateau", env.sb.triggers - base));
  endtask

  // R4: a pulse whose flank and peak groups are split by gaps
  task automatic finding_gap(int gap_before, int gap_after, int shift);
    settle_level(-30);
    stream.align(0, -30);
    push_flat(-30, 20);
    push_copy(T_GAUSS, 100, 0);
    push_flat(-30, 40);
    repeat ((20 + TAPS - 1) / PHASES + shift)
      stream.valid_q.push_back(1);
    repeat (gap_before)
      stream.valid_q.push_back(0);
    stream.valid_q.push_back(1);
    repeat (gap_after)
      stream.valid_q.push_back(0);
    repeat (20)
      stream.valid_q.push_back(1);
    drained();
    clk_cycles(16);
  endtask

  task automatic run_findings();
    int coef  [LIB_TAPS];
    int upper [LIB_TAPS];
    int lower [LIB_TAPS];
    int base;
    write_library();

    // R1
    finding_clipped_input();

    // R2
    for (int i = 0; i < LIB_TAPS; i++)
      coef[i] = (i < TAPS / 2) ? -20 : 20;
    put_open(T_STEP, coef);
    go_quiet();
    load(T_STEP);
    quiet_write(ADDR_THETA, 512);
    quiet_write(ADDR_CTRL, ctrl_word(T_STEP, 0, 1));
    finding_step(1);
    finding_step(3);
    finding_step(0);

    // R13
    for (int i = 0; i < LIB_TAPS; i++)
      coef[i] = 4 * i - 2 * (TAPS - 1);
    put_open(T_RAMP, coef);
    go_quiet();
    load(T_RAMP);
    quiet_write(ADDR_THETA, 1000);
    finding_plateau(3);
    finding_plateau(1);
    finding_plateau(0);

    // R4 on the wide pulse, then a random gap pattern
    go_quiet();
    load(T_GAUSS);
    quiet_write(ADDR_THETA, 300);
    for (int holdoff = 0; holdoff < 4; holdoff++) begin
      quiet_write(ADDR_HOLDOFF, holdoff);
      for (int before_gap = 0; before_gap < 3; before_gap++)
        for (int after_gap = 0; after_gap < 3; after_gap++)
          for (int shift = 0; shift < 2; shift++)
            finding_gap(before_gap, after_gap, shift);
    end
    quiet_write(ADDR_HOLDOFF, 0);
    stream.mode           = BG_PULSES;
    stream.noise          = 3;
    stream.amp_low        = 60;
    stream.amp_high       = 105;
    stream.gap_low        = 4;
    stream.gap_high       = 40;
    stream.shapes         = 0;
    stream.add_shape(lib_coef[T_GAUSS]);
    stream.valid_permille = 500;
    clk_cycles(600);
    for (int i = 0; i < 400; i++) begin
      stream.valid_q.push_back(i % 2 == 0);
    end
    clk_cycles(600);
    stream.valid_permille = 1000;

    // THETA 0 accepts every C > 0 window
    go_quiet();
    load(T_SINE);
    quiet_write(ADDR_THETA, 0);
    base = env.sb.triggers;
    stream.mode  = BG_NOISE;
    stream.level = 0;
    stream.noise = 40;
    clk_cycles(300);
    require(env.sb.triggers > base + 20, "THETA 0: too few triggers on noise");

    // THETA 1023 passes exact copies only
    quiet_write(ADDR_THETA, 1023);
    go_quiet();
    load(T_DAMPED);
    base = env.sb.triggers;
    stream.mode  = BG_NOISE;
    stream.noise = 2;
    repeat (6) begin
      push_flat(0, Stream::pick(20, 40));
      push_copy(T_DAMPED, 100, 0);
      push_flat(0, 10);
      push_copy(T_DAMPED, 90, 3, 5);
    end
    drained();
    clk_cycles(20);
    require(env.sb.triggers >= base + 6, "THETA 1023: exact copies did not trigger");

    // Holdoff on peaks every second cycle, then 4095
    quiet_write(ADDR_THETA, 768);
    go_quiet();
    load(T_SINE);
    for (int holdoff = 0; holdoff < 4; holdoff++) begin
      quiet_write(ADDR_HOLDOFF, holdoff);
      stream.mode  = BG_FLAT;
      stream.level = 0;
      for (int j = 0; j < 240; j++)
        stream.queue.push_back(clip8(90.0 * $sin(2.0 * 3.14159265358979 * j / 8.0)) + Stream::pick(-2, 2));
      drained();
      clk_cycles(20);
    end
    // Closed envelopes
    lib_coef[T_BAND] = lib_coef[T_GAUSS];
    for (int i = 0; i < LIB_TAPS; i++) begin
      upper[i] = lib_coef[T_GAUSS][i] + 3;
      lower[i] = lib_coef[T_GAUSS][i] - 3;
    end
    lower[7] = upper[7] + 1;
    put_template(T_BAND, lib_coef[T_GAUSS], upper, lower, 3);
    go_quiet();
    load(T_BAND);
    quiet_write(ADDR_THETA, 600);
    stream.mode  = BG_FLAT;
    stream.level = -40;
    for (int variant = 0; variant < 6; variant++) begin
      push_flat(-40, 30);
      for (int i = 0; i < TAPS; i++) begin
        if (i == 11 && variant == 0)
          stream.queue.push_back(upper[i]);
        else if (i == 11 && variant == 1)
          stream.queue.push_back(upper[i] + 1);
        else if (i == 20 && variant == 2)
          stream.queue.push_back(lower[i]);
        else if (i == 20 && variant == 3)
          stream.queue.push_back(lower[i] - 1);
        else if (i == 7 && variant == 4)
          stream.queue.push_back(upper[i]);
        else
          stream.queue.push_back(lib_coef[T_GAUSS][i] + ((variant == 5) ? 4 : 0));
      end
    end
    push_flat(-40, 40);
    drained();
    clk_cycles(20);

    // The same band with one tap fixed, so that copies can pass
    lower[7] = upper[7] - 6;
    put_template(T_BAND, lib_coef[T_GAUSS], upper, lower, 0);
    go_quiet();
    load(T_BAND);
    base = env.sb.triggers;
    for (int variant = 0; variant < 4; variant++) begin
      push_flat(-40, 30);
      for (int i = 0; i < TAPS; i++)
        stream.queue.push_back(lib_coef[T_GAUSS][i] + ((variant == 0) ? 3 : ((variant == 1) ? -3 : 0)));
    end
    push_flat(-40, 40);
    drained();
    clk_cycles(20);
    require(env.sb.triggers >= base + 3, "closed envelope: copies inside the band did not trigger");

    // HOLDOFF 4095, last because the counter outlives a change of HOLDOFF
    go_quiet();
    load(T_SINE);
    quiet_write(ADDR_THETA, 768);
    quiet_write(ADDR_HOLDOFF, 4095);
    base = env.sb.triggers;
    stream.mode         = BG_PULSES;
    stream.shapes       = 0;
    stream.add_shape(lib_coef[T_SINE]);
    stream.noise        = 2;
    stream.amp_low      = 80;
    stream.amp_high     = 100;
    stream.gap_low      = 40;
    stream.gap_high     = 200;
    stream.offset_range = 0;
    clk_cycles(4300);
    require(env.sb.triggers == base + 2, $sformatf("HOLDOFF 4095: %0d triggers in 4300 cycles",
                                                     env.sb.triggers - base));
  endtask

  // ===========================================================================
  // Run: swap
  // ===========================================================================

  task automatic sine_stream(int amp, int offset, int count);
    for (int j = 0; j < count; j++)
      stream.queue.push_back(clip8(offset + amp * $sin(2.0 * 3.14159265358979 * j / 8.0))
                             + Stream::pick(-2, 2));
  endtask

  task automatic run_swap();
    int        coef [LIB_TAPS];
    int        ids  [2];
    int        base;
    int        id;
    xfer_t     r;
    bit [31:0] value;
    write_library();

    // A and B, coefficient sums of about +1000 and -1000
    shape_sine(coef, 40.0, 8.0, 0.0, 1000.0 / TAPS);
    put_open(T_PLUS, coef);
    shape_sine(coef, 40.0, 8.0, 3.14159265358979 / 2.0, -1000.0 / TAPS);
    put_open(T_MINUS, coef);
    put_open(T_COPY, lib_coef[T_PLUS]);

    quiet_write(ADDR_THETA, 768);
    quiet_write(ADDR_CTRL, ctrl_word(T_PLUS, 0, 1));
    load(T_PLUS);

    // Peaks every second cycle while the sets swap back and forth
    stream.mode  = BG_FLAT;
    stream.level = 30;
    base = env.sb.triggers;
    for (int swap = 0; swap < 10; swap++) begin
      sine_stream(40, 30, 400);
      clk_cycles(Stream::pick(10, 40));
      load((swap % 2 == 0) ? T_MINUS : T_PLUS);
      drained();
    end
    require(env.sb.triggers > base + 100, "swap: too few triggers around the swaps");

    // LOAD while a load runs, with accesses queued behind
    for (int round = 0; round < 4; round++) begin
      sine_stream(40, 30, 300);
      clk_cycles(Stream::pick(5, 30));
      issue(make_xfer(1, ADDR_CTRL, 2, ctrl_word(T_MINUS, 1, 1)), ids[0]);
      issue(make_xfer(0, BusModel::lib_addr(T_SINE, round, round), 2, 0), id);
      issue(make_xfer(1, ADDR_CTRL, 2, ctrl_word(T_PLUS, 1, 1)), ids[1]);
      issue(make_xfer(0, ADDR_STATUS, 2, 0), id);
      u_bus.wait_for(ids[0], r);
      u_bus.wait_for(ids[1], r);
      wait_load_done();
      drained();
    end

    // A library write behind a LOAD of the same template lands after the load
    sine_stream(40, 30, 200);
    clk_cycles(10);
    issue(make_xfer(1, ADDR_CTRL, 2, ctrl_word(T_COPY, 1, 1)), ids[0]);
    issue(make_xfer(1, BusModel::lib_addr(T_COPY, 1, 0), 2, 32'h8080_8080), ids[1]);
    u_bus.wait_for(ids[0], r);
    u_bus.wait_for(ids[1], r);
    wait_load_done();
    drained();
    sine_stream(40, 30, 300);

    // A library write to the live template leaves the live set alone
    write(BusModel::lib_addr(T_COPY, 2, 1), 32'h7F7F_7F7F);
    drained();
    sine_stream(40, 30, 200);
    load(T_COPY);
    drained();
    sine_stream(40, 30, 200);
    drained();
    read(BusModel::lib_addr(T_COPY, 1, 0), value);
    clk_cycles(20);
  endtask

  // ===========================================================================
  // Run: bus
  // ===========================================================================

  task automatic run_bus();
    bit [31:0] value;
    bit [14:0] a;
    int        ids [$];
    int        id;
    xfer_t     r;
    xfer_t     x;

    // Reset values
    read(ADDR_CTRL, value);
    read(ADDR_THETA, value);
    read(ADDR_HOLDOFF, value);
    read(ADDR_STATUS, value);
    require(value == 0, $sformatf("STATUS after reset reads %08x", value));
    read(ADDR_LINK, value);

    // Registers with every size
    write(ADDR_THETA, 32'hFFFF_FFFF);
    write(ADDR_HOLDOFF, 32'hFFFF_FFFF);
    write(ADDR_CTRL, 32'hFFFF_FFFD);
    for (int reg_index = 0; reg_index < 3; reg_index++) begin
      a = ADDR_CTRL + 15'(4 * reg_index);
      for (int k = 0; k < 4; k++)
        read(a + 15'(k), value, 0);
      read(a, value, 1);
      read(a + 15'(2), value, 1);
      read(a, value);
      write(a + 15'(1), $urandom(), 0);
      write(a + 15'(3), $urandom(), 0);
      write(a + 15'(2), $urandom(), 1);
      read(a, value);
      write(a, $urandom() & ~32'h2, 1);
      write(a, $urandom() & ~32'h2, 0);
      read(a, value);
      for (int k = 0; k < 4; k++)
        read(a + 15'(k), value, 0);
    end
    read(ADDR_STATUS + 15'(1), value, 0);
    read(ADDR_STATUS + 15'(2), value, 1);
    read(ADDR_LINK + 15'(3), value, 0);
    write(ADDR_CTRL, ctrl_word(0, 0, 0));
    write(ADDR_THETA, 768);
    write(ADDR_HOLDOFF, 0);

    // Library in all six SRAMs with every size
    write_library();
    for (int id_index = 0; id_index < 4; id_index++)
      put_random(30 + id_index, id_index);
    for (int tmpl = 30; tmpl < 34; tmpl++)
      for (int beat = 0; beat < BEATS; beat++)
        for (int sram = 0; sram < SRAMS; sram++) begin
          a = BusModel::lib_addr(tmpl, beat, sram);
          case ($urandom_range(2))
            0: read(a + 15'($urandom_range(3)), value, 0);
            1: read(a + 15'(2 * $urandom_range(1)), value, 1);
            default: read(a, value);
          endcase
        end
    put_random(T_LAST, 2);
    for (int sram = 0; sram < SRAMS; sram++)
      read(BusModel::lib_addr(T_LAST, 3, sram), value);

    // Errors, each without effect
    for (int size = 3; size < 8; size++) begin
      expect_error(1, ADDR_THETA, 3'(size));
      expect_error(0, ADDR_CTRL, 3'(size));
      expect_error(1, BusModel::lib_addr(30, 0, 0), 3'(size));
    end
    expect_error(1, ADDR_CTRL + 15'(1), 1);
    expect_error(1, ADDR_THETA + 15'(3), 1);
    expect_error(0, ADDR_HOLDOFF + 15'(1), 2);
    expect_error(1, ADDR_CTRL + 15'(2), 2);
    expect_error(1, BusModel::lib_addr(30, 1, 2) + 15'(2), 2);
    expect_error(0, BusModel::lib_addr(30, 1, 2) + 15'(1), 1);
    expect_error(1, 15'h4014, 2);
    expect_error(0, 15'h4018, 2);
    expect_error(1, 15'h5000, 2);
    expect_error(0, 15'h7FFC, 2);
    expect_error(1, 15'h7FFF, 0);
    expect_error(1, ADDR_STATUS, 2);
    expect_error(1, ADDR_LINK, 2);
    expect_error(1, ADDR_LINK, 0);
    for (int sram = 6; sram < 8; sram++) begin
      expect_error(1, BusModel::lib_addr(30, 1, sram), 2);
      expect_error(0, BusModel::lib_addr(30, 1, sram), 2);
      expect_error(1, BusModel::lib_addr(T_LAST, 3, sram) + 15'(1), 0);
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      read(BusModel::lib_addr(30, 1, sram), value);
      read(BusModel::lib_addr(T_LAST, 3, sram), value);
    end
    read(ADDR_CTRL, value);
    read(ADDR_THETA, value);
    read(ADDR_HOLDOFF, value);

    // Back-to-back mixes with IDLE, BUSY, SEQ and other slaves
    u_bus.cancel_on_error = 1;
    repeat (30) begin
      ids.delete();
      repeat (12) begin
        case ($urandom_range(11))
          0:  x = other_xfer(0, 2'b10);
          1:  x = other_xfer(1, 2'b00);
          2:  x = other_xfer(1, 2'b01);
          3:  x = make_xfer(0, ADDR_CTRL + 15'(4 * $urandom_range(2)), 2, 0);
          4:  x = make_xfer(0, ADDR_LINK, 2, 0);
          5:  x = make_xfer(0, ADDR_STATUS, 2, 0);
          6:  x = make_xfer(1, BusModel::lib_addr(30 + $urandom_range(3), $urandom_range(3), $urandom_range(5)),
                            2, $urandom());
          7:  x = make_xfer(0, BusModel::lib_addr(30 + $urandom_range(3), $urandom_range(3), $urandom_range(5)),
                            2, 0);
          8:  x = make_xfer(1, 15'h4020 + 15'(4 * $urandom_range(100)), 2, 0);
          9:  x = make_xfer(1, ADDR_HOLDOFF, 2, $urandom_range(4095));
          10: x = other_xfer(0, 2'b11);
          default: x = make_xfer(0, BusModel::lib_addr(T_LAST, 3, 6), 2, 0);
        endcase
        issue(x, id);
        ids.push_back(id);
      end
      foreach (ids[i])
        if (ids[i] >= 0) begin
          u_bus.wait_for(ids[i], r);
        end
    end
    u_bus.cancel_on_error = 0;
    write(ADDR_HOLDOFF, 0);

    // LOAD while a load runs, with library accesses queued behind
    write(ADDR_CTRL, ctrl_word(0, 0, 1));
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      issue(make_xfer(1, ADDR_CTRL, 2, ctrl_word(30 + round, 1, 1)), id);
      ids.push_back(id);
      issue(make_xfer(0, BusModel::lib_addr(31, round, 5 - round), 2, 0), id);
      ids.push_back(id);
      issue(make_xfer(1, BusModel::lib_addr(32, round, round), 2, $urandom()), id);
      ids.push_back(id);
      issue(make_xfer(1, ADDR_CTRL, 0, ctrl_word(33 - round, 1, 1)), id);
      ids.push_back(id);
      issue(make_xfer(0, ADDR_STATUS, 2, 0), id);
      ids.push_back(id);
      issue(make_xfer(1, ADDR_CTRL + 15'(1), 0, ctrl_word(T_LAST, 0, 0)), id);
      ids.push_back(id);
      issue(make_xfer(1, ADDR_CTRL, 1, ctrl_word(T_LAST, 1, 1)), id);
      ids.push_back(id);
      foreach (ids[i])
        u_bus.wait_for(ids[i], r);
      wait_load_done();
      read(ADDR_STATUS, value);
      require(value[1] && value[14:8] == 7'(T_LAST), $sformatf("STATUS after loads reads %08x", value));
    end
    read(ADDR_CTRL, value);
    read(ADDR_LINK, value);
  endtask

  // ===========================================================================
  // Run: sample_reset
  // ===========================================================================

  task automatic check_template_zero();
    bit [31:0] value;
    for (int beat = 0; beat < BEATS; beat++)
      for (int sram = 0; sram < SRAMS; sram += 5)
        read(BusModel::lib_addr(T_ZERO, beat, sram), value);
  endtask

  task automatic pulses_on(int shape);
    stream.mode         = BG_PULSES;
    stream.shapes       = 0;
    stream.add_shape(lib_coef[shape]);
    stream.noise        = 3;
    stream.amp_low      = 70;
    stream.amp_high     = 100;
    stream.gap_low      = 10;
    stream.gap_high     = 60;
    stream.offset_range = 0;
    stream.level        = 0;
  endtask

  // Crossing accesses back to back until stop is set
  bit traffic_stop;

  task automatic traffic();
    xfer_t x;
    xfer_t r;
    int    id;
    while (!traffic_stop) begin
      case ($urandom_range(4))
        0: x = make_xfer(0, ADDR_STATUS, 2, 0);
        1: x = make_xfer(0, BusModel::lib_addr(T_ZERO, $urandom_range(3), $urandom_range(5)), 2, 0);
        2: x = make_xfer(1, BusModel::lib_addr(T_SCRATCH, $urandom_range(3), $urandom_range(5)), 2, $urandom());
        3: x = make_xfer(0, ADDR_LINK, 2, 0);
        default: x = make_xfer(1, ADDR_HOLDOFF, 2, 0);
      endcase
      issue(x, id);
      u_bus.wait_for(id, r);
    end
  endtask

  // One access, then rst_n at a chosen point of its handshake
  task automatic rst_during(int kind, real delay_ns, real low_ns);
    xfer_t     x;
    xfer_t     r;
    int        id;
    bit [14:0] a;
    bit [31:0] value;
    a = BusModel::lib_addr(T_SCRATCH, $urandom_range(3), $urandom_range(5));
    case (kind)
      0:       x = make_xfer(1, a, 2, $urandom());
      1:       x = make_xfer(1, ADDR_CTRL, 2, ctrl_word(T_DAMPED, 1, 1));
      2:       x = make_xfer(1, ADDR_THETA, 2, 600 + $urandom_range(200));
      3:       x = make_xfer(0, ADDR_STATUS, 2, 0);
      default: x = make_xfer(0, a, 2, 0);
    endcase
    @(posedge hclk);
    issue(x, id);
    async_delay(10.0 + delay_ns);
    rst_pulse(low_ns);
    u_bus.wait_for(id, r);
    wait_link_clear();

    // Effects
    case (kind)
      0: begin
        read(a, value);
        write(a, $urandom());
        read(a, value);
      end
      1: begin
        read(ADDR_STATUS, value);
        require(!value[1], $sformatf("LOAD before rst_n left a live set (STATUS %08x)", value));
        clk_cycles(60);
      end
      2: read(ADDR_THETA, value);
      default: ;
    endcase
    read(ADDR_STATUS, value);
    require(value[2] == env.bus.rf.arm, "ARMED did not return after rst_n");
    check_template_zero();
  endtask

  // rst_n falls again delay_ns after its release, while the recovery and
  // the resend of the first reset may still be running
  task automatic rst_in_recovery(real delay_ns);
    bit [31:0] value;
    rst_pulse(pick_ns(30.0, 100.0));
    async_delay(delay_ns);
    rst_assert();
    hclk_cycles(8);
    read(ADDR_LINK, value);
    require(value[0], $sformatf("LINK reads %08x with rst_n low again %0.1f ns after its release",
                                value, delay_ns));
    async_delay(pick_ns(10.0, 60.0));
    rst_release();
    wait_link_clear();
    read(ADDR_STATUS, value);
    require(!value[1] && value[2] == env.bus.rf.arm,
            $sformatf("STATUS after rst_n in the recovery reads %08x", value));
  endtask

  task automatic run_sample_reset();
    bit [31:0] value;
    int        base;
    int        id;
    xfer_t     r;
    xfer_t     x;
    int        duration;
    write_library();
    put_random(T_SCRATCH, 0);
    quiet_write(ADDR_THETA, 700);
    quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));
    load(T_GAUSS);
    pulses_on(T_GAUSS);
    clk_cycles(300);
    require(env.sb.triggers > 0, "no trigger before the reset");

    // R5 and R6: rst_n alone mid-traffic, with accesses base, during and after
    for (int round = 0; round < 3; round++) begin
      traffic_stop = 0;
      fork
        traffic();
      join_none
      clk_cycles(Stream::pick(20, 80));
      async_delay(pick_ns(0.0, 13.0));
      rst_assert();
      base = env.sb.triggers;
      async_delay(pick_ns(20.0, 600.0));
      rst_release();
      clk_cycles(200);
      traffic_stop = 1;
      while (!u_bus.idle())
        @(posedge hclk);
      wait_link_clear();
      require(env.sb.triggers == base, "R5: trigger after rst_n before a new LOAD");
      read(ADDR_STATUS, value);
      require(!value[1] && value[2], $sformatf("STATUS after rst_n reads %08x", value));
      load(T_GAUSS);
      clk_cycles(300);
      require(env.sb.triggers > base, "R5: no trigger after the LOAD that followed rst_n");
    end

    // R6: access presented in the first hclk cycle after rst_n rises
    for (int round = 0; round < 6; round++) begin
      rst_assert();
      clk_cycles(Stream::pick(2, 30));
      @(negedge hclk);
      x = make_xfer(1'(round % 2), (round % 3 == 0) ? ADDR_STATUS : BusModel::lib_addr(T_SCRATCH, 0, round % 6),
                    2, $urandom());
      if (round % 3 == 1)
        x = make_xfer(1, ADDR_HOLDOFF, 2, 0);
      @(posedge hclk);
      issue(x, id);
      @(negedge hclk);
      async_delay(pick_ns(0.5, 9.0));
      rst_release();
      u_bus.wait_for(id, r);
      wait_link_clear();
      check_template_zero();
    end

    // R5: fill count with smp_valid low over the reset and the LOAD
    stream.mode           = BG_FLAT;
    stream.level          = -30;
    stream.queue.delete();
    stream.valid_permille = 0;
    clk_cycles(20);
    rst_pulse(pick_ns(30.0, 200.0));
    wait_link_clear();
    load(T_GAUSS);
    clk_cycles(20);
    base = env.sb.triggers;
    set_mark(TAPS - 1);
    push_copy(T_GAUSS, 100, 0);
    push_flat(127, 40);
    push_copy(T_GAUSS, 100, 0);
    push_flat(127, 40);
    repeat (40)
      stream.valid_q.push_back(1);
    drained();
    clk_cycles(20);
    require(!env.sb.triggered_at(mark_cycle, mark_phase) && env.sb.triggers > base,
            "R5: the exact match before the fill count ends triggered, or the later one did not");
    stream.valid_permille = 1000;

    // R7 and S2: rst_n in each phase of each kind of handshake
    x = make_xfer(1, BusModel::lib_addr(T_SCRATCH, 0, 0), 2, 32'h1234_5678);
    issue(x, id);
    u_bus.wait_for(id, r);
    duration = 20 * (r.waits + 1);
    pulses_on(T_DAMPED);
    for (int kind = 0; kind < 5; kind++)
      for (real delay = -8.0; delay < duration + 60.0; delay += 6.1 + 0.37 * kind)
        rst_during(kind, delay, pick_ns(15.0, 150.0));

    // rst_n again across the recovery handshake of the one before
    for (real delay = 0.0; delay < 200.0; delay += 6.3)
      rst_in_recovery(delay);
    load(T_DAMPED);
    base = env.sb.triggers;
    clk_cycles(300);
    require(env.sb.triggers > base, "no trigger after the LOAD that followed the recovery sweep");
  endtask

  // ===========================================================================
  // Run: fabric_reset
  // ===========================================================================

  // One access, then hresetn after a number of hclk cycles
  task automatic hreset_during(int kind, int delay, int low, inout int live_id);
    xfer_t     x;
    xfer_t     r;
    xfer_t     first;
    int        id;
    int        first_id;
    bit [14:0] a;
    bit [14:0] b;
    bit [31:0] value;
    int        target;
    a      = BusModel::lib_addr(T_SCRATCH, $urandom_range(3), $urandom_range(5));
    b      = BusModel::lib_addr(T_ZERO, $urandom_range(3), $urandom_range(5));
    target = (live_id == T_GAUSS) ? T_DAMPED : T_GAUSS;
    case (kind)
      0:       x = make_xfer(1, a, 2, $urandom());
      1:       x = make_xfer(0, a, 2, 0);
      2:       x = make_xfer(1, ADDR_CTRL, 2, ctrl_word(target, 1, 0));
      3:       x = make_xfer(1, ADDR_CTRL, 2, ctrl_word(T_SINE, 0, 0));
      default: x = make_xfer(1, ADDR_HOLDOFF, 2, $urandom_range(4095));
    endcase
    case (kind)
      1:       first = make_xfer(0, b, 2, 0);
      2:       first = make_xfer(0, ADDR_STATUS, 2, 0);
      3:       first = make_xfer(1, ADDR_THETA, 2, 500 + $urandom_range(300));
      default: first = make_xfer(1, BusModel::lib_addr(T_ZERO, 3, 0), 2, env.bus.word[BusModel::index(
                               BusModel::lib_addr(T_ZERO, 3, 0))]);
    endcase
    @(posedge hclk);
    issue(x, id);
    hclk_cycles(delay);
    fork
      u_bus.bus_reset(low);
    join_none
    @(negedge hclk);
    issue(first, first_id);
    u_bus.wait_for(id, r);
    u_bus.wait_for(first_id, r);
    require(!r.abandoned && !r.error, "access in the first cycle after hresetn did not complete");
    wait_link_clear();

    // Effects
    read(ADDR_THETA, value);
    read(ADDR_CTRL, value);
    require(value[0] == 0, "ARM set after hresetn");
    read(ADDR_STATUS, value);
    require(!value[2], "ARMED still set after hresetn and the resend");
    if (kind == 0)
      read(a, value);
    if (kind == 2) begin
      wait_load_done();
      read(ADDR_STATUS, value);
      require(value[14:8] == 7'(live_id) || value[14:8] == 7'(target),
              $sformatf("LOAD cut by hresetn left template %0d live", value[14:8]));
      live_id = int'(value[14:8]);
    end
    check_template_zero();
  endtask

  task automatic run_fabric_reset();
    bit [31:0] value;
    int        base;
    int        live_id;
    int        id;
    xfer_t     r;
    write_library();
    put_random(T_SCRATCH, 0);
    quiet_write(ADDR_THETA, 700);
    quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));
    load(T_GAUSS);
    live_id = T_GAUSS;
    pulses_on(T_GAUSS);
    clk_cycles(200);

    // S5: triggers go on during hresetn, and stop once the resend lands
    base = env.sb.triggers;
    fork
      u_bus.bus_reset(150);
    join_none
    clk_cycles(120);
    go_quiet();
    require(env.sb.triggers > base, "no trigger while hresetn was low");
    while (!hresetn)
      @(posedge hclk);
    wait_link_clear();
    read(ADDR_STATUS, value);
    require(!value[2] && value[1] && value[14:8] == 7'(T_GAUSS),
            $sformatf("STATUS after hresetn reads %08x", value));
    base = env.sb.triggers;
    pulses_on(T_GAUSS);
    clk_cycles(300);
    require(env.sb.triggers == base, "trigger after hresetn with ARM reset");
    quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));
    pulses_on(T_GAUSS);
    clk_cycles(300);
    require(env.sb.triggers > base, "no trigger after ARM was written again");
    go_quiet();

    // S3, S4 and R7: hresetn in each phase of each kind of handshake
    for (int kind = 0; kind < 5; kind++)
      for (int delay = 0; delay < 14; delay++)
        hreset_during(kind, delay, 1 + $urandom_range(3), live_id);

    // Triggers resume with whichever template is live
    quiet_write(ADDR_THETA, 700);
    quiet_write(ADDR_CTRL, ctrl_word(live_id, 0, 1));
    base = env.sb.triggers;
    pulses_on(live_id);
    clk_cycles(400);
    require(env.sb.triggers > base, "no trigger after the hresetn sweep");

    // Both resets, released in either order, with an access after each
    for (int order = 0; order < 2; order++) begin
      go_quiet();
      rst_assert();
      fork
        u_bus.bus_reset(8);
      join_none
      if (order == 0) begin
        @(negedge hclk);
        while (!hresetn)
          @(negedge hclk);
        issue(make_xfer(0, ADDR_STATUS, 2, 0), id);
        hclk_cycles(5);
        async_delay(pick_ns(1.0, 15.0));
        rst_release();
      end
      else begin
        hclk_cycles(2);
        async_delay(pick_ns(1.0, 15.0));
        rst_release();
        issue(make_xfer(0, ADDR_STATUS, 2, 0), id);
      end
      u_bus.wait_for(id, r);
      while (!hresetn)
        @(posedge hclk);
      wait_link_clear();
      read(ADDR_STATUS, value);
      require(value == 0, $sformatf("STATUS after both resets reads %08x", value));
      quiet_write(ADDR_THETA, 700);
      quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));
      load(T_GAUSS);
      base = env.sb.triggers;
      pulses_on(T_GAUSS);
      clk_cycles(300);
      require(env.sb.triggers > base, "no trigger after both resets");
    end
  endtask


  // ===========================================================================
  // Run: ranges
  // ===========================================================================

  // Each tap on its bounds and one step past them, at every phase. The
  // template alternates steeply, so only the aligned window can pass.
  task automatic envelope_sweep();
    int coef  [LIB_TAPS];
    int upper [LIB_TAPS];
    int lower [LIB_TAPS];
    int sample;
    int base;
    int passing;
    for (int i = 0; i < LIB_TAPS; i++) begin
      coef[i]  = ((37 * i + 11) % 161) - 80;
      upper[i] = coef[i] + 3;
      lower[i] = coef[i] - 3;
    end
    put_template(T_EDGE, coef, upper, lower);
    quiet_write(ADDR_THETA, 900);
    quiet_write(ADDR_CTRL, ctrl_word(T_EDGE, 0, 1));
    load(T_EDGE);
    settle_level(-110);

    base   = env.sb.triggers;
    passing = 0;
    for (int phase = 0; phase < PHASES; phase++)
      for (int tap = 0; tap < TAPS; tap++)
        for (int variant = 0; variant < 4; variant++) begin
          case (variant)
            0:       sample = lower[tap] - 1;
            1:       sample = upper[tap] + 1;
            2:       sample = lower[tap];
            default: sample = upper[tap];
          endcase
          if (variant >= 2)
            passing++;
          stream.align((phase + 1) % PHASES, -110);
          push_flat(-110, 8);
          for (int i = 0; i < TAPS; i++)
            stream.queue.push_back((i == tap) ? sample : coef[i]);
        end
    push_flat(-110, 40);
    drained();
    clk_cycles(LATENCY + 4);
    require(env.sb.triggers - base == passing,
            $sformatf("envelope: %0d triggers for %0d windows passing the bounds", env.sb.triggers - base, passing));
  endtask

  // Template with a few non-zero taps and open bounds
  task automatic put_taps(int id, int taps [$], int values [$]);
    int coef [LIB_TAPS];
    for (int i = 0; i < LIB_TAPS; i++)
      coef[i] = 0;
    foreach (taps[k])
      coef[taps[k]] = values[k];
    put_open(id, coef, 2);
  endtask

  task automatic put_alternating(int id, int amp);
    int coef [LIB_TAPS];
    for (int i = 0; i < LIB_TAPS; i++)
      coef[i] = (i % 2 == 0) ? amp : -amp;
    put_open(id, coef, 2);
  endtask

  // Flat padding, then one window whose last sample lands on phase
  task automatic push_window(int level, int window [TAPS], int phase);
    stream.align(((phase - TAPS + 1) % PHASES + PHASES) % PHASES, level);
    push_flat(level, 8);
    for (int i = 0; i < TAPS; i++)
      stream.queue.push_back(window[i]);
  endtask

  function automatic void flat_window(output int window [TAPS], input int level);
    for (int i = 0; i < TAPS; i++)
      window[i] = level;
  endfunction

  task automatic finish_block(int base, int expected, string what);
    push_flat(stream.level, 40);
    drained();
    clk_cycles(LATENCY + 4);
    require(env.sb.triggers - base >= expected,
            $sformatf("%s: %0d triggers for %0d matching windows", what, env.sb.triggers - base, expected));
  endtask

  // Every sample value in every lane. Each window is flat with a step of one
  // at tap 2, an exact match of the spike template with Ex = 23, so an error
  // in any square moves the score.
  task automatic level_sweep();
    int window [TAPS];
    int base;
    put_taps(T_SPIKE, '{2}, '{100});
    go_quiet();
    load(T_SPIKE);
    quiet_write(ADDR_THETA, 900);
    base = env.sb.triggers;
    for (int phase = 0; phase < PHASES; phase++)
      for (int level = -128; level < 127; level++) begin
        flat_window(window, level);
        window[2]    = level + 1;
        stream.level = level;
        push_window(level, window, phase);
      end
    finish_block(base, 255 * PHASES, "level sweep");
  endtask

  // St across its range. Each template is K + r(i) with small r, and each
  // window c + r(i) matches it with C = Ex = Et, which is small against the
  // Sx * St term, so an error in St moves the score.
  task automatic sum_sweep();
    int coef   [LIB_TAPS];
    int window [TAPS];
    int offset [LIB_TAPS];
    int level;
    int base;
    quiet_write(ADDR_THETA, 900);
    for (int round = 0; round < 12; round++) begin
      level = -120 + 20 * round + Stream::pick(0, 19);
      for (int i = 0; i < LIB_TAPS; i++) begin
        offset[i] = Stream::pick(-7, 7);
        coef[i]   = level + offset[i];
      end
      put_open(T_SUM, coef, 2);
      go_quiet();
      load(T_SUM);
      base = env.sb.triggers;
      for (int phase = 0; phase < PHASES; phase++) begin
        level        = (phase % 2 == 0) ? 60 : -60;
        stream.level = level;
        for (int i = 0; i < TAPS; i++)
          window[i] = level + offset[i];
        push_window(level, window, phase);
      end
      finish_block(base, PHASES, "St sweep");
    end
  endtask

  // Leading ones of C and Ex in every position, at THETA 0. The unit spike
  // gives C = 23d - e for a step d at its tap and e eight taps later, the
  // alternating templates C = 576 A and 73152 A for a window A s(i).
  task automatic leading_sweep();
    int window [TAPS];
    int values [$];
    int amps   [$];
    int base;
    int count;
    int d;
    values = '{1, 2, 3, 5, 7, 11, 16, 23, 40, 64, 100, 128, 200, 256, 400, 512, 800, 1024, 1600, 2048, 2900};
    amps   = '{1, 2, 3, 4, 5, 6, 8, 11, 13, 16, 21, 27, 34, 45, 55, 64, 72, 89, 100, 113, 127};
    quiet_write(ADDR_THETA, 0);

    put_taps(T_UNIT, '{12}, '{1});
    go_quiet();
    load(T_UNIT);
    base  = env.sb.triggers;
    count = 0;
    stream.level = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      foreach (values[k]) begin
        d = values[k] / 23 + 1;
        flat_window(window, 0);
        window[12] = d;
        window[20] = 23 * d - values[k];
        push_window(0, window, phase);
        count++;
      end
      foreach (amps[k]) begin
        flat_window(window, 0);
        window[12] = amps[k];
        push_window(0, window, phase);
        count++;
      end
    end
    finish_block(base, count, "leading ones, unit spike");

    for (int scale = 0; scale < 2; scale++) begin
      put_alternating(scale ? T_ALT : T_ALT1, scale ? 127 : 1);
      go_quiet();
      load(scale ? T_ALT : T_ALT1);
      base  = env.sb.triggers;
      count = 0;
      for (int phase = 0; phase < PHASES; phase++)
        foreach (amps[k]) begin
          for (int i = 0; i < TAPS; i++)
            window[i] = (i % 2 == 0) ? amps[k] : -amps[k];
          push_window(0, window, phase);
          count++;
        end
      finish_block(base, count, "leading ones, alternating");
    end
  endtask

  // Windows exactly on the threshold (1024 C^2 = THETA Ex Et) and one THETA
  // step either side, at many magnitudes. The pair template is +T at tap 3
  // and -T at tap 20, and a window with a at tap 3, -a at tap 20 and a
  // zero-sum remainder (g, h, -g-h) has rho^2 = a^2 / (a^2 + g^2 + gh + h^2).
  // Negative remainders sit right after tap 3 and positive ones right after
  // tap 20, so that no shifted window nearby has C > 0.
  task automatic threshold_sweep();
    int     window [TAPS];
    int     thetas [$];
    int     parts  [$];
    int     scales [$];
    bit     seen   [1024];
    int     a;
    int     g;
    int     h;
    int     rest   [3];
    int     low;
    int     high;
    int     widest;
    int     base;
    int     count;
    int     theta;
    foreach (seen[i])
      seen[i] = 0;
    for (int a_try = 1; a_try < 16; a_try++)
      for (int g_try = 0; g_try < 16; g_try++)
        for (int h_try = -15; h_try < 16; h_try++) begin
          int q;
          q = g_try * g_try + g_try * h_try + h_try * h_try;
          if (q > 0 && (1024 * a_try * a_try) % (a_try * a_try + q) == 0) begin
            theta = (1024 * a_try * a_try) / (a_try * a_try + q);
            if (theta >= 2 && theta <= 1022 && !seen[theta]) begin
              seen[theta] = 1;
              thetas.push_back(theta);
              parts.push_back(a_try);
              parts.push_back(g_try);
              parts.push_back(h_try);
            end
          end
        end
    require(thetas.size() >= 20, "threshold: too few exact solutions");
    scales = '{1, 2, 3, 5, 8, 13, 21, 34, 55, 89};

    for (int amp = 0; amp < 2; amp++) begin
      put_taps(amp ? T_PAIR : T_PAIR1, '{3, 20}, amp ? '{127, -127} : '{1, -1});
      go_quiet();
      load(amp ? T_PAIR : T_PAIR1);
      stream.level = 0;
      foreach (thetas[t])
        for (int step = -1; step <= 1; step++) begin
          quiet_write(ADDR_THETA, thetas[t] + step);
          a       = parts[3 * t];
          g       = parts[3 * t + 1];
          h       = parts[3 * t + 2];
          rest[0] = g;
          rest[1] = h;
          rest[2] = -g - h;
          widest  = a;
          foreach (rest[i])
            if (rest[i] > widest || -rest[i] > widest)
              widest = (rest[i] > 0) ? rest[i] : -rest[i];
          base  = env.sb.triggers;
          count = 0;
          for (int phase = 0; phase < PHASES; phase++)
            foreach (scales[k]) begin
              if (scales[k] * widest > 127)
                continue;
              flat_window(window, 0);
              window[3]  = scales[k] * a;
              window[20] = -scales[k] * a;
              low  = 4;
              high = 21;
              foreach (rest[i])
                if (rest[i] > 0)
                  window[high++] = scales[k] * rest[i];
                else if (rest[i] < 0)
                  window[low++] = scales[k] * rest[i];
              push_window(0, window, phase);
              count++;
            end
          finish_block(base, (step <= 0) ? count : 0, $sformatf("threshold %0d", thetas[t] + step));
        end
    end
  endtask

  task automatic run_ranges();
    write_library();
    quiet_write(ADDR_CTRL, ctrl_word(T_ZERO, 0, 1));
    envelope_sweep();
    level_sweep();
    sum_sweep();
    leading_sweep();
    threshold_sweep();
  endtask

  // ===========================================================================
  // Run: neighbours
  // ===========================================================================

  // Two spikes four samples apart give candidates in two groups of one
  // phase. With the spike at tap 2 the later window is the exact match, with
  // the spike at tap 21 the earlier one. gap invalid cycles separate them.
  task automatic spike_pair(int level, int first, int second, int phase, int gap, int tap);
    int position;
    int group;
    drained();
    position = 8 + (((phase - (TAPS - 1 - tap)) % PHASES) + PHASES) % PHASES;
    push_flat(level, position);
    stream.queue.push_back(level + first);
    push_flat(level, 3);
    stream.queue.push_back(level + second);
    push_flat(level, TAPS + 8);
    group = (position + TAPS - 1 - tap) / PHASES;
    repeat (group + 1)
      stream.valid_q.push_back(1);
    repeat (gap)
      stream.valid_q.push_back(0);
    repeat (TAPS / PHASES + 4)
      stream.valid_q.push_back(1);
  endtask

  task automatic run_neighbours();
    int firsts  [$];
    int seconds [$];
    write_library();
    quiet_write(ADDR_THETA, 0);
    quiet_write(ADDR_CTRL, ctrl_word(T_ZERO, 0, 1));
    firsts  = '{100, 57, 33, 12, 120};
    seconds = '{1, 2, 3, 5, 8, 13, 20, 40, 90};
    for (int order = 0; order < 2; order++) begin
      put_taps(order ? T_LATE : T_SPIKE, order ? '{21} : '{2}, '{100});
      go_quiet();
      load(order ? T_LATE : T_SPIKE);
      stream.mode  = BG_FLAT;
      stream.level = -20;
      for (int phase = 0; phase < PHASES; phase++)
        for (int gap = 0; gap < 3; gap++)
          foreach (firsts[i])
            foreach (seconds[j])
              if (order == 0)
                spike_pair(-20, firsts[i], seconds[j], phase, gap, 2);
              else
                spike_pair(-20, seconds[j], firsts[i], phase, gap, 21);
      drained();
      clk_cycles(LATENCY + 4);
    end
  endtask


  // ===========================================================================
  // Run: restart
  // ===========================================================================

  // rst_n while valid groups fill the pipeline, then a LOAD with smp_valid
  // low and an exact match in the last group that the fill count holds back.
  // With test_mode high rst_n bypasses its synchronizer, and these resets
  // then last well over the two clk edges that test mode requires.
  task automatic fill_after_traffic(bit bypass);
    int base;
    pulses_on(T_GAUSS);
    clk_cycles(40);
    async_delay(pick_ns(0.0, 13.0));
    test_mode = bypass;
    rst_assert();
    stream.valid_permille = 0;
    stream.valid_q.delete();
    stream.queue.delete();
    stream.mode  = BG_FLAT;
    stream.level = -30;
    async_delay(bypass ? pick_ns(45.0, 200.0) : pick_ns(20.0, 200.0));
    rst_release();
    wait_link_clear();
    load(T_GAUSS);
    clk_cycles(20);

    base = env.sb.triggers;
    set_mark(TAPS - 1);
    push_copy(T_GAUSS, 100, 0);
    push_flat(127, 40);
    push_copy(T_GAUSS, 100, 0);
    push_flat(127, 40);
    repeat (40)
      stream.valid_q.push_back(1);
    drained();
    clk_cycles(LATENCY + 4);
    require(!env.sb.triggered_at(mark_cycle, mark_phase) && env.sb.triggers > base,
            "fill: the match before the fill count ends triggered, or the later one did not");
    stream.valid_permille = 1000;
    test_mode = 0;
  endtask


  // Short rst_n pulses, stepped one cycle at a time across a LOAD. A pulse
  // is low for low_ns, or over edges rising clk edges when edges is not zero.
  // The loader runs two cycles into its reset while the partitions are
  // already held, so a swap issued then must be dropped everywhere. A LOAD
  // after each pulse must make every phase match again.
  task automatic short_reset_sweep(real low_ns, int edges);
    xfer_t x;
    xfer_t r;
    int    id;
    int    base;
    int    cycles;
    x = make_xfer(1, ADDR_CTRL, 2, ctrl_word(T_DAMPED, 1, 1));
    issue(x, id);
    u_bus.wait_for(id, r);
    cycles = (20 * (r.waits + 2)) / 13 + 8;
    for (int step = 0; step < cycles; step++) begin
      go_quiet();
      @(posedge hclk);
      issue(make_xfer(1, ADDR_CTRL, 2, ctrl_word((step % 2) ? T_DAMPED : T_GAUSS, 1, 1)), id);
      clk_cycles(step);
      async_delay(1.0);
      rst_assert();
      if (edges > 0) begin
        clk_cycles(edges);
        async_delay(1.0);
      end else begin
        async_delay(low_ns);
      end
      rst_release();
      u_bus.wait_for(id, r);
      wait_link_clear();
      load(T_GAUSS);
      base = env.sb.triggers;
      stream.level = -30;
      for (int phase = 0; phase < PHASES; phase++) begin
        stream.align(((phase - TAPS + 1) % PHASES + PHASES) % PHASES, -30);
        push_flat(-30, 12);
        push_copy(T_GAUSS, 100, 0);
      end
      push_flat(-30, 20);
      drained();
      clk_cycles(LATENCY + 4);
      require(env.sb.triggers - base == PHASES,
              $sformatf("short rst_n at step %0d: %0d triggers for one match per phase", step,
                        env.sb.triggers - base));
    end
  endtask

  task automatic run_restart();
    write_library();
    quiet_write(ADDR_THETA, 700);
    quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));
    load(T_GAUSS);
    for (int round = 0; round < 4; round++)
      fill_after_traffic(round % 2);
  endtask

  task automatic run_short_reset();
    link_read_sweep();
    write_library();
    quiet_write(ADDR_THETA, 700);
    quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));
    load(T_GAUSS);
    short_reset_sweep(3.0, 0);
    short_reset_sweep(16.0, 0);
  endtask

  // With test_mode high nothing stretches rst_n, so the pulses are the
  // shortest that a tester may give, low over two clk edges.
  task automatic run_bypass_reset();
    write_library();
    quiet_write(ADDR_THETA, 700);
    quiet_write(ADDR_CTRL, ctrl_word(T_GAUSS, 0, 1));
    load(T_GAUSS);
    test_mode = 1;
    short_reset_sweep(0.0, 2);
    test_mode = 0;
  endtask


  // ===========================================================================
  // Run: link_read
  // ===========================================================================

  localparam int LINK_AHEAD = 4;
  localparam int LINK_TAIL  = 8;
  localparam int LINK_LIMIT = 400;

  // Earliest and latest read, counted in hclk cycles from the fall, at
  // which SMP_DOWN first shows and LINK first reads clear again
  int link_down_first;
  int link_down_last;
  int link_clear_first;
  int link_clear_last;

  // Step of the order 0, 3, 2, 0 that a LINK read reaches from stage, or
  // -1 where the read breaks the order
  function automatic int link_stage(int stage, bit [1:0] value);
    case (value)
      2'b11:   return (stage <= 1) ? 1 : -1;
      2'b10:   return (stage == 1 || stage == 2) ? 2 : -1;
      2'b00:   return (stage >= 2) ? 3 : ((stage == 0) ? 0 : -1);
      default: return -1;
    endcase
  endfunction

  // LINK is read in every hclk cycle across one rst_n pulse that falls
  // offset_ns after an hclk edge. After the fall the reads must show 0,
  // then 3 (SMP_DOWN and PENDING), then 2 (PENDING alone), then 0, never
  // going back a step.
  task automatic link_read_pulse(real offset_ns, real low_ns);
    int        ids [$];
    int        id;
    int        fall;
    int        stage;
    int        reached;
    int        since;
    int        early;
    int        clear_reads;
    bit [1:0]  last;
    bit [31:0] value;
    xfer_t     r;

    // Reads queued ahead, one address phase on every hclk edge
    @(posedge hclk);
    repeat (LINK_AHEAD) begin
      issue(make_xfer(0, ADDR_LINK, 2, 0), id);
      ids.push_back(id);
    end
    fall = env.falls + 1;
    fork
      begin
        hclk_cycles(3);
        async_delay(offset_ns);
        rst_pulse(low_ns);
      end
    join_none

    // One read taken, one more queued
    stage       = 0;
    since       = 0;
    early       = 0;
    clear_reads = 0;
    last        = 2'b00;
    while (clear_reads < LINK_TAIL) begin
      u_bus.wait_for(ids.pop_front(), r);
      issue(make_xfer(0, ADDR_LINK, 2, 0), id);
      ids.push_back(id);
      value = r.rdata;
      require(!r.error && (value & ~LINK_MASK) == 0,
              $sformatf("LINK read gave %s%08x", r.error ? "ERROR, " : "", value));
      if (r.falls != fall) begin
        require(value == 0, $sformatf("LINK reads %08x before rst_n falls", value));
        early++;
        require(early <= 16, "rst_n did not fall within 16 LINK reads");
        continue;
      end

      require(r.since_fall == since + 1,
              $sformatf("LINK reads %0d and %0d hclk cycles after rst_n fell are not back to back",
                        since, r.since_fall));
      since = r.since_fall;
      require(!(value[0] && !value[1]),
              $sformatf("LINK reads %08x, SMP_DOWN set with PENDING clear, %0d hclk cycles after rst_n fell (low %0.1f ns)",
                        value, since, low_ns));
      reached = link_stage(stage, value[1:0]);
      require(reached >= 0,
              $sformatf("LINK reads %0d after %0d, %0d hclk cycles after rst_n fell (low %0.1f ns)",
                        value[1:0], last, since, low_ns));
      require(reached > 0 || since <= 7,
              $sformatf("LINK reads 0 %0d hclk cycles after rst_n fell (low %0.1f ns)", since, low_ns));
      require(since <= LINK_LIMIT,
              $sformatf("LINK reads %0d %0d hclk cycles after rst_n fell (low %0.1f ns)", value[1:0],
                        since, low_ns));
      if (reached == 1 && stage == 0) begin
        link_down_first = (since < link_down_first) ? since : link_down_first;
        link_down_last  = (since > link_down_last) ? since : link_down_last;
      end
      if (reached == 3 && stage == 2) begin
        link_clear_first = (since < link_clear_first) ? since : link_clear_first;
        link_clear_last  = (since > link_clear_last) ? since : link_clear_last;
      end
      if (reached == 3)
        clear_reads++;
      stage = reached;
      last  = value[1:0];
    end

    // Reads still queued
    while (ids.size() > 0) begin
      u_bus.wait_for(ids.pop_front(), r);
      require(r.rdata == 0, $sformatf("LINK reads %08x after it read clear", r.rdata));
    end
  endtask

  // Pulses from 3 ns, below both clock periods, to 300 clk cycles. Each
  // width falls at offsets 2.5 ns apart over 40 ns, which is three clk and
  // two hclk periods, so that the fall meets every phase of both clocks.
  task automatic link_read_sweep();
    real widths [$];
    int  falls;
    widths = '{3.0, 13.0, 27.0, 60.0, 250.0, 4000.0};
    go_quiet();
    foreach (widths[w]) begin
      link_down_first  = NEVER;
      link_down_last   = 0;
      link_clear_first = NEVER;
      link_clear_last  = 0;
      falls            = (widths[w] > 1000.0) ? 4 : 16;
      for (int step = 0; step < falls; step++)
        link_read_pulse(0.3 + step * 40.0 / falls, widths[w]);
      $display("LINK across rst_n low %0.1f ns, %0d falls: SMP_DOWN from hclk cycle %0d to %0d, clear from %0d to %0d",
               widths[w], falls, link_down_first, link_down_last, link_clear_first, link_clear_last);
    end
  endtask


  // ===========================================================================
  // Run: cases
  // ===========================================================================

  task automatic run_case(string name);
    int        lines;
    int        expected_lines;
    int        words;
    int        id;
    bit [31:0] theta;
    bit [31:0] holdoff;
    bit        arm;

    foreach (case_samples[i])
      case_samples[i] = 34'h2_0000_0000;
    foreach (case_expected[i])
      case_expected[i] = 27'h400_0000;
    foreach (case_words[i])
      case_words[i] = 33'h1_0000_0000;
    foreach (case_config[i])
      case_config[i] = 33'h1_0000_0000;
    $readmemh({"tests/cases/", name, "_samples.hex"}, case_samples);
    $readmemh({"tests/cases/", name, "_expected.hex"}, case_expected);
    $readmemh({"tests/cases/", name, "_template.hex"}, case_words);
    $readmemh({"tests/cases/", name, "_config.hex"}, case_config);
    lines = 0;
    while (lines < CASE_LINES && !case_samples[lines][33])
      lines++;
    expected_lines = 0;
    while (expected_lines < CASE_LINES && !case_expected[expected_lines][26])
      expected_lines++;
    words = 0;
    while (words < 32 && !case_words[words][32])
      words++;
    require(lines > 0 && expected_lines > 0 && words == BEATS * SRAMS && !case_config[2][32],
            $sformatf("case %s: files missing or short", name));
    if (env.trace)
      $display("%0.1f ns case %s, %0d lines", $realtime, name, lines);
    id = 100;
    for (int i = expected_lines - 1; i >= 0; i--)
      if (case_expected[i][25])
        id = int'(case_expected[i][22:16]);
    theta   = case_config[0][31:0];
    holdoff = case_config[1][31:0];
    arm     = case_config[2][0];

    // Reset, configure and load with smp_valid low
    stream.valid_permille = 0;
    stream.valid_q.delete();
    stream.queue.delete();
    clk_cycles(LATENCY + 4);
    rst_pulse(pick_ns(20.0, 120.0));
    wait_link_clear();
    write(ADDR_THETA, theta);
    write(ADDR_HOLDOFF, holdoff);
    write(ADDR_CTRL, ctrl_word(id, 0, arm));
    for (int i = 0; i < words; i++)
      write(BusModel::lib_addr(id, i / SRAMS, i % SRAMS), case_words[i][31:0]);
    load(id);
    clk_cycles(8);

    // Lines, checked against the model and the scoreboard
    @(posedge clk);
    for (int i = 0; i < lines; i++) begin
      stream.valid_q.push_back(case_samples[i][32]);
      if (case_samples[i][32])
        for (int p = 0; p < PHASES; p++)
          stream.queue.push_back(int'($signed(case_samples[i][8*p +: 8])));
    end
    case_name      = name;
    replay_lines   = expected_lines;
    replay_pending = 1;
    drained();
    clk_cycles(LATENCY + 4);
    replay_base = -1;
  endtask

  task automatic run_cases();
    string names [$];
    int    base;
    names = '{"r1_clip_offset", "r2_step_rank", "r4_gap_one", "r4_gap_two", "r4_alternate",
              "r13_plateau", "holdoff_0", "holdoff_4095", "theta_0", "theta_1023", "env_open",
              "env_band", "env_closed", "noise", "fill_start", "arm_off", "sustained",
              "gaps_random"};
    base = env.sb.triggers;
    foreach (names[i])
      run_case(names[i]);
    stream.valid_permille = 1000;
    require(env.sb.triggers > base + 100, "cases: too few triggers");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    #1;
    wait (reset_seen);
    bring_up();
    case (test)
      "workload":     run_workload();
      "findings":     run_findings();
      "swap":         run_swap();
      "bus":          run_bus();
      "sample_reset": run_sample_reset();
      "fabric_reset": run_fabric_reset();
      "cases":        run_cases();
      "envelope":     envelope_sweep();
      "restart":      run_restart();
      "ranges":       run_ranges();
      "neighbours":   run_neighbours();
      "short_reset":  run_short_reset();
      "bypass_reset": run_bypass_reset();
      "link_read":    link_read_sweep();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    // Drain
    go_quiet();
    while (!u_bus.idle())
      @(posedge hclk);
    clk_cycles(LATENCY + 4);
    if (env.sb.triggers > 0)
      $display("FIGURE latency_cycles %0d", env.sb.max_latency);
    $display("triggers %0d, crossing accesses %0d OKAY %0d ERROR, at most %0d swap timings open",
             env.sb.triggers, env.okays_seen, env.errors_seen, env.sb.max_hyps);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
