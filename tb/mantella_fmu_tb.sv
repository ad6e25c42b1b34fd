// ============================================================================
// mantella_fmu_tb.sv
// Self-checking top-level testbench of the matcher
// ============================================================================

// Femtosecond precision keeps the 0.46875 ns half period exact and lets reset
// edges be placed clear of both clocks' edges.
`timescale 1ns/1fs

module mantella_fmu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int TABLE_DEPTH  = 256;
  localparam int KP_DEPTH     = 8192;
  localparam int LM_DEPTH     = 4096;
  localparam int RES_DEPTH    = 1024;
  localparam int HEADER_WORDS = 16;
  localparam int FRAME_WORDS  = 16;

  localparam logic [31:0] CASE_MAGIC = 32'h464D5543;
  localparam logic [31:0] ID_VALUE   = 32'h464D5531;

  // frame table fields
  localparam int FIELD_GRID        = 0;
  localparam int FIELD_GATE_THR    = 1;
  localparam int FIELD_RATIO       = 2;
  localparam int FIELD_FLAGS       = 3;
  localparam int FIELD_KP_START    = 4;
  localparam int FIELD_KP_COUNT    = 5;
  localparam int FIELD_LM_START    = 6;
  localparam int FIELD_LM_COUNT    = 7;
  localparam int FIELD_RES_START   = 8;
  localparam int FIELD_RES_COUNT   = 9;
  localparam int FIELD_COUNTERS    = 10;
  localparam int FIELD_PARAMETER   = 15;

  localparam int FLAG_LM_AT_ONCE   = 1 << 0;
  localparam int FLAG_ABORT_LOAD   = 1 << 1;
  localparam int FLAG_ABORT_MATCH  = 1 << 2;
  localparam int FLAG_EARLY_CONFIG = 1 << 3;
  localparam int FLAG_ABORT_FINAL  = 1 << 4;
  localparam int FLAG_ABORT_DONE   = 1 << 5;
  localparam int FLAG_HOLD         = 1 << 6;
  localparam int FLAG_IRQ          = 1 << 7;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_GRID        = 12'h008;
  localparam logic [11:0] REG_GATE_THR    = 12'h00C;
  localparam logic [11:0] REG_RATIO       = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_IRQ_EN      = 12'h018;
  localparam logic [11:0] REG_HWCFG       = 12'h01C;
  localparam logic [11:0] REG_KP_DROPPED  = 12'h020;
  localparam logic [11:0] REG_LM_COUNT    = 12'h024;
  localparam logic [11:0] REG_LM_DROPPED  = 12'h028;
  localparam logic [11:0] REG_CAND_COUNT  = 12'h02C;
  localparam logic [11:0] REG_MATCH_COUNT = 12'h030;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_ABORT      = 32'h2;
  localparam logic [31:0] STATUS_DONE     = 32'h33;

  localparam int PHASE_LOAD  = 0;

  // timing
  localparam real HCLK_START_NS      = 0.313713;
  localparam real HCLK_HIGH_NS       = 1.250;
  localparam real HCLK_LOW_NS        = 1.251;
  localparam real RESET_MIN_NS       = 10.0;
  localparam real RESET_START_NS     = 0.1;
  localparam real EDGE_GUARD_NS      = 0.002;
  localparam real AHB_DRIVE_NS       = 0.2;
  localparam int  RESET_SETTLE_EDGES = 2;
  localparam longint IRQ_WINDOW_HCYCLES = 5;
  localparam longint AHB_WAIT_LIMIT     = 200;
  localparam int  POLL_LIMIT         = 4000;
  localparam longint GRANT_WINDOW    = 64;
  localparam int  CREDIT_DEPTH       = 10;
  localparam longint CHAIN_LATENCY   = 3;
  localparam int  ERROR_MARGIN_HCYCLES = 3;
  localparam longint CORE_RELEASE_HCYCLES = 4;

  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;

  localparam int EAST_TWIN   = 0;
  localparam int EAST_TIED   = 1;
  localparam int EAST_MANUAL = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic [127:0] chain_w_data;
  logic         chain_w_valid;
  logic         chain_w_last;
  logic [1:0]   chain_w_dest;
  wire          chain_w_credit;
  wire  [127:0] chain_e_data;
  wire          chain_e_valid;
  wire          chain_e_last;
  wire  [1:0]   chain_e_dest;
  logic         chain_e_credit;

  logic [255:0] kp_data;
  logic         kp_valid;
  logic         kp_last;
  wire          kp_ready;

  wire  [63:0]  res_data;
  wire          res_valid;
  logic         res_ready;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  mantella_fmu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .chain_w_data   (chain_w_data),
    .chain_w_valid  (chain_w_valid),
    .chain_w_last   (chain_w_last),
    .chain_w_dest   (chain_w_dest),
    .chain_w_credit (chain_w_credit),
    .chain_e_data   (chain_e_data),
    .chain_e_valid  (chain_e_valid),
    .chain_e_last   (chain_e_last),
    .chain_e_dest   (chain_e_dest),
    .chain_e_credit (chain_e_credit),
    .kp_data        (kp_data),
    .kp_valid       (kp_valid),
    .kp_last        (kp_last),
    .kp_ready       (kp_ready),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clock_period_ns;

  initial begin
    clk = 1'b0;
    clock_period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock runs 1 ps slow against 2.5 ns, so its phase to clk
  // walks through every offset instead of repeating every 7.5 ns.
  initial begin
    hclk = 1'b0;
    #(HCLK_START_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_HIGH_NS);
      hclk = 1'b0;
      #(HCLK_LOW_NS);
    end
  end

  longint cycle;
  longint hcycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // ==========================================================================
  // Failure and finish
  // ==========================================================================

  int    error_count;
  int    error_limit;
  bit    run_over;
  string first_error;
  string test_name;

  function automatic void finish_fail(string message);
    if (run_over)
      return;
    run_over = 1'b1;
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (run_over)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit)
      finish_fail(first_error);
  endfunction

  task automatic finish_run();
    if (run_over)
      return;
    if (error_count != 0)
      finish_fail($sformatf("%0d errors, first: %s", error_count, first_error));
    run_over = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void note(string message);
    if (!run_over)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Random patterns
  // ==========================================================================

  // Own generators keep every simulator on the same stimulus.
  function automatic int unsigned draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (draw(state) % 100) < percent;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  case_table [TABLE_DEPTH];
  logic [259:0] case_kp    [KP_DEPTH];
  logic [131:0] case_lm    [LM_DEPTH];
  logic [63:0]  case_res   [RES_DEPTH];

  int frame_count;
  int instance_number;
  int kp_total;

  function automatic int field(int frame, int index);
    return int'(case_table[HEADER_WORDS + FRAME_WORDS * frame + index]);
  endfunction

  function automatic int kp_end(int frame);
    return field(frame, FIELD_KP_START) + field(frame, FIELD_KP_COUNT);
  endfunction

  task automatic load_cases(string name);
    int last;

    for (int i = 0; i < TABLE_DEPTH; i++)
      case_table[i] = '0;
    for (int i = 0; i < KP_DEPTH; i++)
      case_kp[i] = '0;
    for (int i = 0; i < LM_DEPTH; i++)
      case_lm[i] = '0;
    for (int i = 0; i < RES_DEPTH; i++)
      case_res[i] = '0;

    $readmemh({"tests/cases/", name, "_frames.hex"}, case_table);
    $readmemh({"tests/cases/", name, "_kp.hex"}, case_kp);
    $readmemh({"tests/cases/", name, "_lm.hex"}, case_lm);
    $readmemh({"tests/cases/", name, "_res.hex"}, case_res);

    if (case_table[2] !== CASE_MAGIC) begin
      finish_fail($sformatf("case files tests/cases/%s_*.hex missing or unreadable", name));
      return;
    end
    frame_count = int'(case_table[0]);
    instance_number = int'(case_table[1]);

    // every stream must end where the table says
    last = frame_count - 1;
    kp_total = kp_end(last);
    if (case_kp[kp_total - 1][256] !== 1'b1 || case_kp[kp_total - 1][255] !== 1'b1)
      finish_fail("keypoint case file shorter than its frame table");
    for (int frame = 0; frame < frame_count; frame++) begin
      int lm_last;
      int res_last;
      lm_last = field(frame, FIELD_LM_START) + field(frame, FIELD_LM_COUNT) - 1;
      res_last = field(frame, FIELD_RES_START) + field(frame, FIELD_RES_COUNT) - 1;
      if (field(frame, FIELD_LM_COUNT) != 0 && case_lm[lm_last][128] !== 1'b1)
        finish_fail("landmark case file shorter than its frame table");
      if (field(frame, FIELD_RES_COUNT) != 0 && case_res[res_last][63] !== 1'b1)
        finish_fail("result case file shorter than its frame table");
    end
  endtask

  // ==========================================================================
  // Bench state shared by the agents
  // ==========================================================================

  bit enable_issued;      // ENABLE write issued since the last core reset
  bit chain_enabled;      // own beats are taken off the chain
  longint kp_closed_from; // from this cycle until the next Load, kp_ready is low
  bit frame_done_state;
  bit irq_enable_state;
  bit irq_expected;
  longint irq_settle_until;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  function automatic void kp_close();
    if (kp_closed_from > cycle)
      kp_closed_from = cycle;
  endfunction

  function automatic void kp_open();
    kp_closed_from = NEVER;
  endfunction

  function automatic void irq_expect(bit value);
    irq_expected = value;
    irq_settle_until = hcycle + IRQ_WINDOW_HCYCLES;
  endfunction

  function automatic void irq_unsettle();
    irq_settle_until = hcycle + AHB_WAIT_LIMIT + IRQ_WINDOW_HCYCLES;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real distance_to_edge(real now, real start, real high, real low);
    real period;
    real phase;
    real nearest;
    period = high + low;
    phase = now - start;
    phase = phase - $floor(phase / period) * period;
    nearest = phase;
    if (period - phase < nearest)
      nearest = period - phase;
    if ((phase > high ? phase - high : high - phase) < nearest)
      nearest = phase > high ? phase - high : high - phase;
    return nearest;
  endfunction

  // Resets are moved 3 ps off any clock edge so that no simulator has to
  // order a reset change against a clock edge in the same time step.
  task automatic clear_of_edges();
    real half;
    half = clock_period_ns / 2.0;
    while (distance_to_edge($realtime, 0.0, half, half) < EDGE_GUARD_NS
           || distance_to_edge($realtime, HCLK_START_NS, HCLK_HIGH_NS, HCLK_LOW_NS) < EDGE_GUARD_NS)
      #(0.003);
  endtask

  task automatic core_reset_assert();
    clear_of_edges();
    rst_n = 1'b0;
  endtask

  longint core_release_hcycle;

  task automatic core_reset_release();
    clear_of_edges();
    rst_n = 1'b1;
    core_release_hcycle = hcycle;
  endtask

  task automatic fabric_reset_assert();
    clear_of_edges();
    hresetn = 1'b0;
  endtask

  task automatic fabric_reset_release();
    clear_of_edges();
    hresetn = 1'b1;
    irq_expect(irq_expected);
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic fabric_reset_pulse(real length_ns);
    fabric_reset_assert();
    #(length_ns);
    fabric_reset_release();
  endtask

  always @(negedge hresetn) begin
    hsel = 1'b0;
    htrans = 2'b00;
  end

  // ==========================================================================
  // Core-domain monitor
  // ==========================================================================

  int core_reset_edges;

  always @(posedge clk) begin : core_monitor
    if (!rst_n)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;

    if (core_reset_edges >= RESET_SETTLE_EDGES) begin
      if (kp_ready !== 1'b0)
        fail("kp_ready not low during the core reset");
      if (res_valid !== 1'b0)
        fail("res_valid not low during the core reset");
      if (chain_e_valid !== 1'b0)
        fail("chain_e_valid not low during the core reset");
      if (chain_w_credit !== 1'b0)
        fail("chain_w_credit returned a credit during the core reset");
    end else if (rst_n) begin
      if ($isunknown({kp_ready, res_valid, chain_e_valid, chain_w_credit}))
        fail("core control output unknown after reset");
      if (!enable_issued && kp_ready !== 1'b0)
        fail("kp_ready high before the enable bit was written");
      if (cycle >= kp_closed_from && kp_ready !== 1'b0)
        fail("kp_ready high after the end-of-frame record or outside Load");
    end
  end

  // ==========================================================================
  // Keypoint detector
  // ==========================================================================

  int          kp_next;         // beat presented now or next
  int          kp_stop;         // the detector presents no beat from here on
  int          kp_limit;        // beats from here on belong to a frame not yet in Load
  int          kp_gap_percent;
  int          kp_mark_index;
  longint      kp_mark_cycle;
  real         kp_mark_time;
  int unsigned kp_random;

  always @(posedge clk) begin : detector
    if (!rst_n) begin
      kp_valid <= 1'b0;
    end else begin
      if (kp_valid && kp_ready === 1'b1) begin
        if (kp_next >= kp_limit)
          fail($sformatf("keypoint beat %0d taken before the Load of its frame", kp_next));
        if (kp_next == kp_mark_index) begin
          kp_mark_cycle = cycle;
          kp_mark_time = $realtime;
          if (cycle + 1 < kp_closed_from)
            kp_closed_from = cycle + 1;
        end
        kp_next = kp_next + 1;
      end

      if (!(kp_valid && kp_ready !== 1'b1)) begin
        if (kp_next < kp_stop && !chance(kp_random, kp_gap_percent)) begin
          kp_data <= case_kp[kp_next][255:0];
          kp_last <= case_kp[kp_next][256];
          kp_valid <= 1'b1;
        end else begin
          kp_data <= {8{draw(kp_random)}};
          kp_last <= draw(kp_random) % 2 == 0;
          kp_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Host chain sender
  // ==========================================================================

  typedef struct packed {
    logic [31:0]  order;
    logic [131:0] beat;
  } chain_item_t;

  typedef struct packed {
    logic [63:0]  arrival;
    logic [131:0] beat;
  } forward_item_t;

  chain_item_t   own_queue[$];
  chain_item_t   other_queue[$];
  forward_item_t forward_queue[$];

  int          host_credit;
  int          host_gap_percent;
  int          host_starved;
  bit          own_allowed;
  int          own_sent;
  int          own_limit;
  int          push_order;
  bit          west_grant_seen;
  longint      west_credit_cycle;
  int          west_credit_count;
  int unsigned host_random;

  always @(posedge clk) begin : host_sender
    chain_item_t item;
    bit take_own;
    bit take_other;

    if (!rst_n) begin
      host_credit = 0;
      west_grant_seen = 1'b0;
      chain_w_valid <= 1'b0;
    end else begin
      if (chain_w_credit === 1'b1) begin
        host_credit = host_credit + 1;
        west_grant_seen = 1'b1;
        west_credit_cycle = cycle;
        west_credit_count = west_credit_count + 1;
        if (host_credit > CREDIT_DEPTH)
          fail("more chain credits returned to the sender than its ten");
      end

      take_own = own_queue.size() != 0 && own_allowed && own_sent < own_limit;
      take_other = other_queue.size() != 0;
      if (take_own && take_other) begin
        if (own_queue[0].order < other_queue[0].order)
          take_other = 1'b0;
        else
          take_own = 1'b0;
      end

      chain_w_valid <= 1'b0;
      chain_w_data <= {4{draw(host_random)}};
      chain_w_last <= draw(host_random) % 2 == 0;
      chain_w_dest <= 2'(draw(host_random));
      if (take_own || take_other) begin
        if (host_credit == 0) begin
          host_starved = host_starved + 1;
        end else if (!chance(host_random, host_gap_percent)) begin
          // indexed read and delete, because one simulator runs both
          // branches' pop_front() calls of such an if/else
          if (take_own) begin
            item = own_queue[0];
            own_queue.delete(0);
          end else begin
            item = other_queue[0];
            other_queue.delete(0);
          end
          chain_w_data <= item.beat[127:0];
          chain_w_last <= item.beat[128];
          chain_w_dest <= item.beat[130:129];
          chain_w_valid <= 1'b1;
          host_credit = host_credit - 1;
          if (take_own)
            own_sent = own_sent + 1;
          else
            forward_queue.push_back({64'(cycle + 1), item.beat});
        end
      end
    end
  end

  function automatic void push_beat(logic [131:0] beat);
    chain_item_t item;
    item.order = push_order;
    item.beat = beat;
    push_order++;
    if (chain_enabled && int'(beat[130:129]) == instance_number)
      own_queue.push_back(item);
    else
      other_queue.push_back(item);
  endfunction

  function automatic void push_frame_beats(int frame);
    int start;
    start = field(frame, FIELD_LM_START);
    for (int i = start; i < start + field(frame, FIELD_LM_COUNT); i++)
      push_beat(case_lm[i]);
  endfunction

  function automatic void push_synthetic(int count, int dest, bit any_dest, inout int unsigned state);
    logic [131:0] beat;
    for (int i = 0; i < count; i++) begin
      beat[127:0] = {draw(state), draw(state), draw(state), draw(state)};
      beat[128] = i % 5 == 4;
      beat[130:129] = any_dest ? 2'(i) : 2'(dest);
      beat[131] = 1'b0;
      push_beat(beat);
    end
  endfunction

  // ==========================================================================
  // East neighbour
  // ==========================================================================

  int          east_mode;
  int          dut_credit;        // credits the macro holds, as the neighbour counts them
  int          east_owed;
  int          east_grant_left;
  int          east_stall_percent;
  bit          east_hold;
  int          east_manual_credits;
  longint      east_credit_cycle;
  bit          check_latency;
  int          east_received;
  int unsigned east_random;

  always @(posedge clk) begin : east_neighbour
    forward_item_t item;
    bit credit;

    if (!rst_n) begin
      chain_e_credit <= east_mode == EAST_TIED;
      dut_credit = 0;
      east_owed = 0;
      east_grant_left = CREDIT_DEPTH;
    end else begin
      if (chain_e_valid === 1'b1) begin
        east_received = east_received + 1;
        if (east_mode != EAST_TIED) begin
          if (dut_credit <= 0)
            fail("beat sent east without a credit");
          dut_credit = dut_credit - 1;
        end
        if (forward_queue.size() == 0) begin
          fail($sformatf("unexpected beat on the east pins: dest %0d last %0d data %h",
                         chain_e_dest, chain_e_last, chain_e_data));
        end else begin
          item = forward_queue[0];
          forward_queue.delete(0);
          if ({chain_e_dest, chain_e_last, chain_e_data} !== item.beat[130:0])
            fail($sformatf("forwarded beat differs: got dest %0d last %0d data %h, sent dest %0d last %0d data %h",
                           chain_e_dest, chain_e_last, chain_e_data,
                           item.beat[130:129], item.beat[128], item.beat[127:0]));
          else if (check_latency && cycle - longint'(item.arrival) != CHAIN_LATENCY)
            fail($sformatf("chain latency west to east %0d cycles, not %0d",
                           cycle - longint'(item.arrival), CHAIN_LATENCY));
        end
        east_owed = east_owed + 1;
      end

      credit = 1'b0;
      case (east_mode)
        EAST_TIED:
          credit = 1'b1;
        EAST_MANUAL:
          if (east_manual_credits > 0) begin
            credit = 1'b1;
            east_manual_credits = east_manual_credits - 1;
            east_credit_cycle = cycle;
          end
        default:
          // a twin neighbour leaves reset with the macro, so its grant starts with the macro's own
          if (east_grant_left > 0) begin
            if (west_grant_seen) begin
              credit = 1'b1;
              east_grant_left = east_grant_left - 1;
            end
          end else if (east_owed > 0 && !east_hold && !chance(east_random, east_stall_percent)) begin
            credit = 1'b1;
            east_owed = east_owed - 1;
          end
      endcase
      if (credit && east_mode != EAST_TIED)
        dut_credit = dut_credit + 1;
      chain_e_credit <= credit;
    end
  end

  // the host sender, the detector and the east neighbour take the core reset
  always @(negedge rst_n) begin
    enable_issued = 1'b0;
    chain_enabled = 1'b0;
    own_allowed = 1'b0;
    own_queue.delete();
    other_queue.delete();
    forward_queue.delete();
    frame_done_state = 1'b0;
    irq_enable_state = 1'b0;
    irq_expect(1'b0);
    kp_open();
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  int          res_next;
  int          res_end;
  int          res_percent;
  int          res_hold_after;     // records taken before a hold starts, -1 for none
  int          res_hold_left;
  bit          res_holding;
  bit          res_stalled;
  logic [63:0] res_stalled_data;
  bit          res_seen;
  longint      res_first_cycle;
  real         res_first_time;
  int          res_taken;
  int unsigned res_random;

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%h (pair %0d last %0d landmark %0d keypoint %0d distance %0d)", record,
                     record[62], record[63], record[55:48], record[40:32], record[21:0]);
  endfunction

  always @(posedge clk) begin : result_sink
    bit ready;

    if (!rst_n) begin
      res_ready <= 1'b1;
      res_stalled = 1'b0;
      res_holding = 1'b0;
    end else begin
      if (res_stalled && (res_valid !== 1'b1 || res_data !== res_stalled_data))
        fail("result record withdrawn or changed before it was accepted");

      if (res_valid === 1'b1 && !res_seen) begin
        res_seen = 1'b1;
        res_first_cycle = cycle;
        res_first_time = $realtime;
        kp_close();
      end

      if (res_valid === 1'b1 && res_ready) begin
        if (res_next >= res_end) begin
          fail({"unexpected result record ", record_text(res_data)});
        end else begin
          if (res_data !== case_res[res_next])
            fail({"result record ", record_text(res_data), ", expected ", record_text(case_res[res_next])});
          res_next = res_next + 1;
          res_taken = res_taken + 1;
          if (res_data[63]) begin
            frame_done_state = 1'b1;
            if (irq_enable_state)
              irq_expect(1'b1);
          end
        end
      end

      res_stalled = res_valid === 1'b1 && !res_ready;
      res_stalled_data = res_data;

      if (!res_holding && res_hold_after >= 0 && res_taken >= res_hold_after && res_valid === 1'b1) begin
        res_holding = 1'b1;
        res_hold_after = -1;
      end
      if (res_holding) begin
        ready = 1'b0;
        if (res_hold_left > 0)
          res_hold_left = res_hold_left - 1;
        else
          res_holding = 1'b0;
      end else begin
        ready = chance(res_random, res_percent);
      end
      res_ready <= ready;
    end
  end

  // ==========================================================================
  // AHB-Lite monitor
  // ==========================================================================

  bit dut_data_phase;
  bit error_first_seen;
  int fabric_reset_edges;

  bit other_ready;        // hready of another slave's data phase

  assign hready = dut_data_phase ? hreadyout : other_ready;

  always @(posedge hclk) begin : ahb_monitor
    if (!hresetn) begin
      fabric_reset_edges = fabric_reset_edges + 1;
      dut_data_phase <= 1'b0;
      error_first_seen = 1'b0;
      if (fabric_reset_edges >= RESET_SETTLE_EDGES) begin
        if (hreadyout !== 1'b1)
          fail("hreadyout not high during the fabric reset");
        if (hresp !== 1'b0)
          fail("hresp not OKAY during the fabric reset");
        if (irq !== 1'b0)
          fail("irq not low during the fabric reset");
      end
    end else begin
      fabric_reset_edges = 0;
      if ($isunknown({hreadyout, hresp, irq}))
        fail("AHB-Lite output or irq unknown");
      if (dut_data_phase) begin
        if (error_first_seen && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail("ERROR response without its second cycle");
        if (!error_first_seen && hresp === 1'b1 && hreadyout === 1'b1)
          fail("ERROR response without its first cycle");
        error_first_seen = hresp === 1'b1 && hreadyout === 1'b0;
      end else begin
        if (hreadyout !== 1'b1)
          fail("hreadyout low with no transfer to the macro");
        if (hresp !== 1'b0)
          fail("hresp ERROR with no transfer to the macro");
        error_first_seen = 1'b0;
      end
      if (hready === 1'b1)
        dut_data_phase <= hsel && htrans[1];
    end
  end

  always @(posedge hclk) begin : irq_monitor
    if (hresetn && fabric_reset_edges == 0 && hcycle > irq_settle_until && irq !== irq_expected)
      fail($sformatf("irq is %b, expected %b", irq, irq_expected));
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit     ahb_busy;
  longint ahb_address_hcycle;
  real    ahb_complete_time;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // Inputs change AHB_DRIVE_NS after the hclk edge, so the macro samples them
  // at the next edge whatever the order of processes.
  task automatic ahb_step();
    @(posedge hclk);
    #(AHB_DRIVE_NS);
  endtask

  // One transfer. With immediate set, the address phase is driven at once and
  // sampled at the next hclk edge. Otherwise it is driven after that edge.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit select, input bit immediate,
                              output logic [31:0] read_data, output int status);
    longint waited;

    status = AHB_ABANDONED;
    read_data = '0;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;

    if (!immediate)
      ahb_step();
    if (!hresetn) begin
      ahb_busy = 1'b0;
      return;
    end
    hsel = select;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    ahb_address_hcycle = hcycle;

    // address phase taken at an edge with hready high
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_busy = 1'b0;
        return;
      end
      if (hready === 1'b1)
        break;
    end
    #(AHB_DRIVE_NS);
    if (!hresetn) begin
      ahb_busy = 1'b0;
      return;
    end
    ahb_idle();
    hwdata = write ? data : 32'hDEAD_BEEF;
    if (!select) begin
      status = AHB_OKAY;
      ahb_busy = 1'b0;
      return;
    end

    // data phase
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_busy = 1'b0;
        return;
      end
      if (hready === 1'b1)
        break;
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        finish_fail($sformatf("AHB-Lite transfer to %h never completed", address));
        ahb_busy = 1'b0;
        return;
      end
    end
    status = hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
    read_data = hrdata;
    ahb_complete_time = $realtime;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_wait_ready(output bit timed_out);
    timed_out = 1'b0;
    for (longint waited = 0; ; waited++) begin
      @(posedge hclk);
      if (hready === 1'b1)
        break;
      if (waited > AHB_WAIT_LIMIT) begin
        finish_fail("pipelined AHB-Lite transfer never completed");
        timed_out = 1'b1;
        break;
      end
    end
  endtask

  // Two pipelined transfers, the second address phase in the first data phase.
  // A first transfer with first_select low goes to another slave, which
  // inserts other_waits wait states while the second address phase waits.
  task automatic ahb_pair(input bit first_select, input int other_waits,
                          input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                          input bit second_write, input logic [11:0] second_address, input logic [31:0] second_data,
                          output logic [31:0] first_read, output logic [31:0] second_read,
                          output int first_status, output int second_status);
    bit timed_out;

    first_status = AHB_ABANDONED;
    second_status = AHB_ABANDONED;
    first_read = '0;
    second_read = '0;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;

    ahb_step();
    hsel = first_select;
    htrans = 2'b10;
    haddr = first_address;
    hwrite = first_write;
    hsize = 3'd2;
    ahb_wait_ready(timed_out);
    #(AHB_DRIVE_NS);

    hsel = 1'b1;
    haddr = second_address;
    hwrite = second_write;
    hwdata = first_write ? first_data : 32'hDEAD_BEEF;
    if (!first_select) begin
      other_ready = 1'b0;
      repeat (other_waits)
        ahb_step();
      other_ready = 1'b1;
    end
    ahb_wait_ready(timed_out);
    first_status = hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
    first_read = hrdata;
    #(AHB_DRIVE_NS);

    ahb_idle();
    hwdata = second_write ? second_data : 32'hDEAD_BEEF;
    ahb_wait_ready(timed_out);
    second_status = hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
    second_read = hrdata;
    ahb_busy = 1'b0;
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    if (address == REG_CTRL && data[0])
      enable_issued = 1'b1;
    if (address == REG_IRQ_EN || (address == REG_STATUS && data[1]))
      irq_unsettle();
  endfunction

  function automatic void note_write_done(logic [11:0] address, logic [31:0] data);
    if (address == REG_IRQ_EN) begin
      irq_enable_state = data[0];
      irq_expect(frame_done_state & irq_enable_state);
    end
    if (address == REG_STATUS && data[1] && frame_done_state) begin
      frame_done_state = 1'b0;
      irq_expect(1'b0);
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int status;
    note_write(address, data);
    ahb_transfer(1'b1, address, data, 3'd2, 1'b1, 1'b0, ignored, status);
    if (status != AHB_OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, address, status));
    note_write_done(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b1, 1'b0, data, status);
    if (status != AHB_OKAY)
      fail($sformatf("read of %h answered %0d", address, status));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_clk(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(longint count);
    repeat (count) @(posedge hclk);
  endtask

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  int     frame_now;

  task automatic arm_frame(int frame);
    frame_now = frame;
    res_next = field(frame, FIELD_RES_START);
    res_end = res_next + field(frame, FIELD_RES_COUNT);
    res_seen = 1'b0;
    res_taken = 0;
    kp_mark_index = kp_end(frame) - 1;
    own_sent = 0;
    own_limit = 1 << 30;
    own_allowed = (field(frame, FIELD_FLAGS) & FLAG_LM_AT_ONCE) != 0;
    push_frame_beats(frame);
  endtask

  task automatic configure(int frame);
    reg_write(REG_GRID, field(frame, FIELD_GRID));
    reg_write(REG_GATE_THR, field(frame, FIELD_GATE_THR));
    reg_write(REG_RATIO, field(frame, FIELD_RATIO));
    reg_write(REG_IRQ_EN, 32'((field(frame, FIELD_FLAGS) & FLAG_IRQ) != 0));
  endtask

  // Configure and enable after reset, then send the frame's chain traffic
  task automatic enable_frame(int frame);
    configure(frame);
    kp_limit = kp_end(frame);
    kp_open();
    reg_write(REG_CTRL, CTRL_ENABLE | (instance_number << 4));
    chain_enabled = 1'b1;
    arm_frame(frame);
  endtask

  // Clear FRAME_DONE in Done, which enters Load for the next frame
  task automatic next_frame(int frame, bit write_config);
    if (write_config)
      configure(frame);
    kp_limit = kp_end(frame);
    kp_open();
    reg_write(REG_STATUS, 32'h2);
    arm_frame(frame);
  endtask

  task automatic wait_load_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0])
        break;
      if (int'(status[5:4]) != PHASE_LOAD && !status[2])
        fail($sformatf("STATUS %h left Load without LOAD_DONE", status));
      polls++;
      if (polls > POLL_LIMIT) begin
        finish_fail($sformatf("LOAD_DONE of frame %0d never set", frame_now));
        return;
      end
      wait_hclk(3);
    end
    if (int'(status[5:4]) == PHASE_LOAD)
      fail($sformatf("STATUS %h shows LOAD_DONE in Load", status));
    if (kp_next < kp_limit)
      fail("LOAD_DONE set before the end-of-frame keypoint record was taken");
    kp_close();
  endtask

  task automatic wait_records(longint limit);
    longint start;
    start = cycle;
    while (res_next < res_end) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        finish_fail($sformatf("frame %0d: %0d of its result records missing after %0d cycles",
                              frame_now, res_end - res_next, limit));
        return;
      end
    end
  endtask

  task automatic wait_frame_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1])
        break;
      polls++;
      if (polls > POLL_LIMIT) begin
        finish_fail($sformatf("FRAME_DONE of frame %0d never set", frame_now));
        return;
      end
      wait_hclk(2);
    end
    if (status !== STATUS_DONE)
      fail($sformatf("frame %0d: STATUS in Done reads %h, expected %h", frame_now, status, STATUS_DONE));
    kp_close();
  endtask

  task automatic check_counters(int frame);
    logic [11:0] addresses [5];
    string names [5];
    logic [31:0] value;
    addresses = '{REG_KP_DROPPED, REG_LM_COUNT, REG_LM_DROPPED, REG_CAND_COUNT, REG_MATCH_COUNT};
    names = '{"KP_DROPPED", "LM_COUNT", "LM_DROPPED", "CAND_COUNT", "MATCH_COUNT"};
    for (int i = 0; i < 5; i++) begin
      reg_read(addresses[i], value);
      if (value !== 32'(field(frame, FIELD_COUNTERS + i)))
        fail($sformatf("frame %0d: %s reads %0d, expected %0d", frame, names[i], value,
                       field(frame, FIELD_COUNTERS + i)));
    end
  endtask

  // Match and Final of one frame, from Load entry to Done
  task automatic complete_frame(int frame);
    int flags;
    flags = field(frame, FIELD_FLAGS);
    if (!own_allowed) begin
      wait_load_done();
      own_allowed = 1'b1;
    end
    if ((flags & FLAG_EARLY_CONFIG) != 0)
      configure(frame + 1);
    wait_records(400000);
    wait_frame_done();
    if (own_queue.size() != 0)
      fail($sformatf("frame %0d done with %0d own landmark beats unsent", frame, own_queue.size()));
    check_counters(frame);
  endtask

  task automatic wait_grant();
    longint start;
    start = cycle;
    while (host_credit < CREDIT_DEPTH) begin
      @(posedge clk);
      if (cycle - start > GRANT_WINDOW) begin
        finish_fail($sformatf("chain credit grant after reset was %0d, not %0d", host_credit, CREDIT_DEPTH));
        return;
      end
    end
    wait_clk(20);
    if (host_credit != CREDIT_DEPTH)
      fail($sformatf("chain credits held by the sender changed to %0d while idle", host_credit));
  endtask

  task automatic wait_chain_idle(longint limit);
    longint start;
    start = cycle;
    while (own_queue.size() != 0 || other_queue.size() != 0 || forward_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        finish_fail($sformatf("chain traffic stuck: %0d own, %0d other unsent, %0d forwarded beats missing",
                              own_queue.size(), other_queue.size(), forward_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_kp_taken(int index, longint limit);
    longint start;
    start = cycle;
    while (kp_next < index) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        finish_fail($sformatf("keypoint beat %0d never taken", index - 1));
        return;
      end
    end
  endtask

  task automatic wait_own_sent(int count, longint limit);
    longint start;
    start = cycle;
    while (own_sent < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        finish_fail($sformatf("only %0d of %0d own landmark beats sent", own_sent, count));
        return;
      end
    end
  endtask

  // Both resets fall before the first clock edge, so the synchronizers see
  // an asserting edge even when a random start state already holds them low.
  task automatic start_run(real length_ns);
    #(RESET_START_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(length_ns);
    fabric_reset_release();
    core_reset_release();
    wait_grant();
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
  endtask

  // the run's flow and its case files must describe the same frames
  task automatic expect_flag(int frame, int flag, string what);
    if ((field(frame, FIELD_FLAGS) & flag) == 0)
      finish_fail($sformatf("frame %0d of the case files is not the %s frame", frame, what));
  endtask

  task automatic wait_holding(longint limit);
    longint start;
    start = cycle;
    while (!res_holding) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        finish_fail("no result record to hold");
        return;
      end
    end
  endtask

  // Called while rst_n is low, so that the detector restarts cleanly
  task automatic restart_after_core_reset(int frame);
    kp_next = field(frame, FIELD_KP_START);
    kp_stop = kp_total;
  endtask

  task automatic read_lanes(output int lanes);
    logic [31:0] hardware;
    reg_read(REG_HWCFG, hardware);
    lanes = int'(hardware[5:0]);
    if (hardware !== 32'd16 && hardware !== 32'd32)
      fail($sformatf("HWCFG reads %h, not 16 or 32 lanes", hardware));
  endtask

  // Cycles from taking the end-of-frame keypoint record to the first cycle
  // with res_valid high. Match starts after the first and ends before the
  // second, so the window holds every candidate of the frame.
  function automatic longint match_window();
    return res_first_cycle - kp_mark_cycle;
  endfunction

  task automatic print_figure(string name, real cycles, longint candidates, int lanes);
    real per_candidate;
    if (candidates < 1) begin
      fail("too few candidates for the throughput figure");
      return;
    end
    per_candidate = cycles / real'(candidates);
    note($sformatf("%s: %0.1f cycles over %0d candidates, %0.3f cycles a candidate, %0d lanes",
                   name, cycles, candidates, per_candidate, lanes));
    if (per_candidate * lanes < 64.0)
      fail($sformatf("%0.3f cycles a candidate is faster than %0d lanes can be", per_candidate, lanes));
    $display("FIGURE %s %0.2f", name, per_candidate * lanes);
  endtask

  // ==========================================================================
  // workload: sustained matching
  // ==========================================================================

  // Frame 0 is a calibration frame with the keypoints and the first landmarks
  // of frame 1, sent the same way, so the end of Load, the pipeline fill and
  // the latency of the first record are the same in both windows. The figure
  // is LANES x (W1 - W0) / (C1 - C0), with W the match window and C the
  // candidate count of each frame, which leaves the cycles per candidate
  // between the first and the last candidate. The bound LANES x W1 / (C1 - 1)
  // counts those fixed latencies too and is printed beside it.
  task automatic test_workload();
    longint window [2];
    longint candidates [2];
    int lanes;

    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;
    read_lanes(lanes);
    for (int frame = 0; frame < 2; frame++) begin
      if (frame == 0)
        enable_frame(0);
      else
        next_frame(1, 1'b1);
      complete_frame(frame);
      window[frame] = match_window();
      candidates[frame] = longint'(field(frame, FIELD_COUNTERS + 3));
    end
    print_figure("lane_cycles_per_candidate", real'(window[1] - window[0]), candidates[1] - candidates[0],
                 lanes);
    print_figure("lane_cycles_per_candidate_bound", real'(window[1]), candidates[1] - 1, lanes);
    $display("FIGURE match_start_ns %0.1f", kp_mark_time);
    $display("FIGURE match_end_ns %0.1f", res_first_time);
  endtask

  // ==========================================================================
  // typical: four destinations on the chain
  // ==========================================================================

  // One frame, so the figure is the bound LANES x W / (C - 1).
  task automatic test_typical();
    int lanes;
    east_stall_percent = 20;
    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;
    enable_frame(0);
    complete_frame(0);
    wait_chain_idle(20000);
    read_lanes(lanes);
    print_figure("typical_lane_cycles_per_candidate", real'(match_window()),
                 longint'(field(0, FIELD_COUNTERS + 3)) - 1, lanes);
  endtask

  // ==========================================================================
  // frames, gate_corners, conflict: sequences of frames
  // ==========================================================================

  task automatic test_frame_sequence();
    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;
    for (int frame = 0; frame < frame_count; frame++) begin
      res_percent = frame % 3 == 1 ? 70 : 100;
      kp_gap_percent = frame % 4 == 2 ? 20 : 0;
      if (frame == 0)
        enable_frame(0);
      else
        next_frame(frame, (field(frame - 1, FIELD_FLAGS) & FLAG_EARLY_CONFIG) == 0);
      complete_frame(frame);
    end
    wait_chain_idle(20000);
    wait_clk(50);
    if (kp_ready !== 1'b0)
      fail("kp_ready high in Done");
  endtask

  // ==========================================================================
  // chain: latency, rate, credits, held own beats
  // ==========================================================================

  task automatic test_chain();
    int unsigned beats_random;
    int received;
    int starved;
    longint drive;

    beats_random = 32'h1234_5678;
    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;

    // before enable every beat passes, own destination too, in three cycles
    check_latency = 1'b1;
    push_synthetic(1, instance_number, 1'b0, beats_random);
    wait_chain_idle(200);
    push_synthetic(40, 0, 1'b1, beats_random);
    wait_chain_idle(400);

    // one beat a cycle, with credits returned in time
    starved = host_starved;
    push_synthetic(120, (instance_number + 1) % 4, 1'b0, beats_random);
    wait_chain_idle(600);
    if (host_starved != starved)
      fail($sformatf("sender waited %0d cycles for credits at full rate", host_starved - starved));
    wait_clk(CHAIN_LATENCY + 1);
    if (host_credit != CREDIT_DEPTH)
      fail($sformatf("last forwarded beat's credit not back within three cycles: sender holds %0d",
                     host_credit));
    check_latency = 1'b0;

    // credit return three cycles after the credit arrives
    east_mode = EAST_MANUAL;
    push_synthetic(30, (instance_number + 2) % 4, 1'b0, beats_random);
    wait_clk(80);
    if (dut_credit != 0)
      fail($sformatf("%0d east credits unused while beats wait", dut_credit));
    if (host_credit != 0)
      fail($sformatf("sender holds %0d credits while the forward buffer should be full", host_credit));
    for (int pulse = 0; pulse < 3; pulse++) begin
      received = east_received;
      west_credit_count = 0;
      east_manual_credits = 1;
      wait_clk(2);
      drive = east_credit_cycle;
      wait_clk(20);
      if (west_credit_count != 1)
        fail($sformatf("one east credit gave %0d west credits", west_credit_count));
      else if (west_credit_cycle != drive + 1 + CHAIN_LATENCY)
        fail($sformatf("west credit %0d cycles after the east credit arrived, not %0d",
                       west_credit_cycle - drive - 1, CHAIN_LATENCY));
      if (east_received - received != 1)
        fail($sformatf("one east credit released %0d beats", east_received - received));
    end

    // a tied credit saturates the counter at ten
    east_mode = EAST_TIED;
    wait_chain_idle(400);
    wait_clk(30);
    east_mode = EAST_MANUAL;
    dut_credit = CREDIT_DEPTH;
    received = east_received;
    push_synthetic(15, (instance_number + 3) % 4, 1'b0, beats_random);
    wait_clk(80);
    if (east_received - received != CREDIT_DEPTH)
      fail($sformatf("saturated credit counter let %0d beats pass, not %0d", east_received - received,
                     CREDIT_DEPTH));
    east_owed = east_received - received;
    dut_credit = 0;
    east_grant_left = 0;
    east_mode = EAST_TWIN;
    wait_chain_idle(400);

    // interleaved own and other beats
    east_stall_percent = 30;
    enable_frame(0);
    complete_frame(0);

    // three own landmarks fill the slots in Load, the fourth blocks the buffer head
    expect_flag(1, FLAG_HOLD, "held chain");
    kp_stop = kp_end(1) - 1;
    received = east_received;
    next_frame(1, 1'b1);
    wait_kp_taken(kp_stop, 20000);
    wait_clk(300);
    if (east_received - received != field(1, FIELD_PARAMETER))
      fail($sformatf("%0d beats forwarded while own beats wait at the buffer head, expected %0d",
                     east_received - received, field(1, FIELD_PARAMETER)));
    if (host_credit != 0)
      fail($sformatf("sender holds %0d credits behind a blocked buffer head", host_credit));
    kp_stop = kp_total;
    complete_frame(1);

    // long credit starvation on the east side
    east_stall_percent = 0;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          east_hold = i % 2 == 0;
          wait_clk(150);
        end
        east_hold = 1'b0;
      end
      begin
        next_frame(2, 1'b1);
        complete_frame(2);
      end
    join
    wait_chain_idle(20000);
  endtask

  // ==========================================================================
  // core_reset: rst_n alone in mid-traffic
  // ==========================================================================

  // The first access after the reset may still find the core in reset, and
  // it must then answer ERROR and change nothing.
  task automatic first_access_after_core_reset(logic [31:0] grid_value);
    logic [31:0] ignored;
    logic [31:0] value;
    int status;
    int read_status;
    int tries;

    ahb_transfer(1'b1, REG_GRID, grid_value, 3'd2, 1'b1, 1'b1, ignored, status);
    if (status == AHB_ABANDONED)
      fail("write after the core reset abandoned");
    tries = 0;
    do begin
      ahb_transfer(1'b0, REG_GRID, 32'h0, 3'd2, 1'b1, 1'b0, value, read_status);
      tries++;
      if (read_status != AHB_OKAY && ahb_address_hcycle + 1 - core_release_hcycle >= CORE_RELEASE_HCYCLES)
        fail($sformatf("access taken in hclk cycle %0d after rst_n rose answered ERROR",
                       ahb_address_hcycle + 1 - core_release_hcycle));
    end while (read_status != AHB_OKAY && tries < 8);
    if (read_status != AHB_OKAY)
      fail("register reads answer ERROR long after the core reset");
    else if (status == AHB_OKAY && value !== grid_value)
      fail($sformatf("write acknowledged right after the core reset was not performed: GRID %h", value));
    else if (status == AHB_ERROR && value !== 32'h66)
      fail($sformatf("write refused right after the core reset changed GRID to %h", value));
  endtask

  task automatic error_during_core_reset();
    logic [31:0] value;
    int status;
    wait_hclk(ERROR_MARGIN_HCYCLES + 2);
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 1'b1, 1'b0, value, status);
    if (status != AHB_ERROR)
      fail("read during the core reset not answered with ERROR");
    ahb_transfer(1'b1, REG_GRID, 32'h11, 3'd2, 1'b1, 1'b0, value, status);
    if (status != AHB_ERROR)
      fail("write during the core reset not answered with ERROR");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int status;
    int outstanding;
    int unsigned beats_random;

    beats_random = 32'h0BAD_F00D;
    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;

    // mid-load, with keypoint beats and other chain traffic moving
    enable_frame(0);
    wait_kp_taken(field(0, FIELD_KP_START) + 120, 20000);
    east_stall_percent = 50;
    push_synthetic(40, (instance_number + 1) % 4, 1'b0, beats_random);
    wait_clk(12);
    if (forward_queue.size() == 0)
      note("no forwarded beat in flight at the reset");
    core_reset_assert();
    east_stall_percent = 0;
    error_during_core_reset();
    restart_after_core_reset(0);
    core_reset_release();
    first_access_after_core_reset(32'h25);
    wait_grant();
    enable_frame(0);
    complete_frame(0);

    // mid-landmark, with credits outstanding and a read pending
    next_frame(1, 1'b1);
    wait_load_done();
    own_allowed = 1'b1;
    wait_own_sent(40, 20000);
    outstanding = CREDIT_DEPTH - host_credit;
    if (outstanding == 0)
      note("no chain credit outstanding at the reset");
    fork
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, 1'b0, value, status);
      begin
        @(posedge hclk);
        #(0.4);
        core_reset_assert();
      end
    join
    if (status != AHB_ERROR)
      fail($sformatf("read pending when rst_n asserted answered %0d, not ERROR", status));
    restart_after_core_reset(1);
    #(12.0);
    core_reset_release();
    first_access_after_core_reset(32'h25);
    wait_grant();
    enable_frame(1);
    complete_frame(1);

    // mid-result, with a record held by back-pressure
    res_hold_after = 2;
    res_hold_left = 1 << 30;
    next_frame(2, 1'b1);
    wait_load_done();
    own_allowed = 1'b1;
    wait_holding(20000);
    wait_clk(25);
    core_reset_assert();
    res_hold_after = -1;
    res_hold_left = 0;
    restart_after_core_reset(2);
    #(RESET_MIN_NS);
    core_reset_release();
    wait_grant();
    enable_frame(2);
    complete_frame(2);

    next_frame(3, 1'b1);
    complete_frame(3);
    wait_chain_idle(20000);
  endtask

  // ==========================================================================
  // fabric_reset: hresetn alone while the core runs
  // ==========================================================================

  task automatic first_write_after_fabric_reset(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int status;
    note_write(address, data);
    ahb_transfer(1'b1, address, data, 3'd2, 1'b1, 1'b1, ignored, status);
    if (status != AHB_OKAY)
      fail($sformatf("write in the first cycle after the fabric reset answered %0d", status));
    note_write_done(address, data);
    reg_expect(address, data, "write in the first cycle after the fabric reset");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    int status;
    logic [31:0] threshold;

    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;
    res_percent = 80;
    enable_frame(0);
    wait_load_done();
    own_allowed = 1'b1;
    wait_own_sent(60, 20000);

    // a write pending when hresetn asserts
    threshold = field(0, FIELD_GATE_THR);
    fork
      ahb_transfer(1'b1, REG_GATE_THR, 32'h1234, 3'd2, 1'b1, 1'b0, value, status);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(0.7);
        fabric_reset_assert();
        #(RESET_MIN_NS);
        fabric_reset_release();
        first_write_after_fabric_reset(REG_IRQ_EN, 32'h1);
      end
    join
    reg_read(REG_GATE_THR, value);
    if (value !== threshold && value !== 32'h1234)
      fail($sformatf("write pending at the fabric reset left GATE_THR at %h", value));
    reg_expect(REG_CTRL, CTRL_ENABLE | (instance_number << 4), "CTRL kept over the fabric reset");
    reg_expect(REG_GRID, field(0, FIELD_GRID), "GRID kept over the fabric reset");
    reg_expect(REG_RATIO, field(0, FIELD_RATIO), "RATIO kept over the fabric reset");

    // the core finished the frame alone; irq follows FRAME_DONE
    complete_frame(0);
    wait_hclk(IRQ_WINDOW_HCYCLES + 2);
    if (irq !== 1'b1)
      fail("irq not raised after the frame with IRQ_EN set");

    // a fabric reset while irq is high
    fabric_reset_pulse(RESET_MIN_NS);
    reg_expect(REG_STATUS, STATUS_DONE, "STATUS kept over the fabric reset");
    wait_hclk(IRQ_WINDOW_HCYCLES + 2);
    if (irq !== 1'b1)
      fail("irq not restored after the fabric reset");

    // a fabric reset in Load with a read right after it
    res_percent = 100;
    next_frame(1, 1'b1);
    wait_clk(60);
    fabric_reset_pulse(RESET_MIN_NS + 3.3);
    ahb_transfer(1'b0, REG_CTRL, 32'h0, 3'd2, 1'b1, 1'b1, value, status);
    if (status != AHB_OKAY || value !== (CTRL_ENABLE | (instance_number << 4)))
      fail($sformatf("read in the first cycle after the fabric reset: status %0d CTRL %h", status, value));
    complete_frame(1);
    wait_chain_idle(20000);
  endtask

  // ==========================================================================
  // reset_sweep: minimum lengths, both resets, every cycle of a transfer
  // ==========================================================================

  task automatic sweep_point(int kind, real offset, int index);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    int status;
    real asserted;
    bit core;
    bit fabric;

    core = kind != 1;
    fabric = kind != 0;
    written = 32'h1000 + index;
    reg_read(REG_GATE_THR, previous);

    fork
      ahb_transfer(1'b1, REG_GATE_THR, written, 3'd2, 1'b1, 1'b0, value, status);
      begin
        @(posedge hclk);
        #(offset);
        clear_of_edges();
        asserted = $realtime;
        if (core)
          rst_n = 1'b0;
        if (fabric)
          hresetn = 1'b0;
        #(RESET_MIN_NS);
        clear_of_edges();
        if (fabric)
          fabric_reset_release();
        if (core) begin
          rst_n = 1'b1;
          core_release_hcycle = hcycle;
        end
      end
    join

    // outcome of the transfer
    if (fabric && !core) begin
      if (status == AHB_ERROR)
        fail("write cut by the fabric reset answered ERROR");
    end else if (!fabric) begin
      if (status == AHB_ABANDONED)
        fail("write cut by the core reset was abandoned");
      if (status == AHB_OKAY && ahb_complete_time - asserted > ERROR_MARGIN_HCYCLES * 2.501)
        fail($sformatf("write pending %0.2f ns after rst_n asserted completed with OKAY",
                       ahb_complete_time - asserted));
    end

    // the register holds the old or the new value, or its reset value after a core reset
    if (core)
      wait_grant();
    reg_read(REG_GATE_THR, value);
    if (core && value !== 32'h0)
      fail($sformatf("GATE_THR %h after a core reset", value));
    else if (!core && value !== previous && value !== written)
      fail($sformatf("GATE_THR %h after a fabric reset, neither %h nor %h", value, previous, written));

    if (!core) begin
      reg_expect(REG_GRID, 32'h35, "GRID kept over the fabric reset");
      reg_expect(REG_RATIO, 32'h5A, "RATIO kept over the fabric reset");
    end else begin
      reg_expect(REG_GRID, 32'h66, "GRID after a core reset");
      reg_write(REG_GRID, 32'h35);
      reg_write(REG_RATIO, 32'h5A);
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    int status;
    longint length;
    real step;
    real span;
    real offset;
    int index;

    // both resets at their minimum length from the start state
    start_run(RESET_MIN_NS);
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;
    enable_frame(0);
    complete_frame(0);

    // each alone at its minimum length, with an access in the first cycle after it
    core_reset_pulse(RESET_MIN_NS);
    first_access_after_core_reset(32'h35);
    wait_grant();
    reg_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
    reg_write(REG_GRID, 32'h35);
    reg_write(REG_RATIO, 32'h5A);
    fabric_reset_pulse(RESET_MIN_NS);
    first_write_after_fabric_reset(REG_GATE_THR, 32'h0);
    reg_expect(REG_GRID, 32'h35, "GRID after the fabric reset");

    // length of one write, then resets at every step across it
    @(posedge hclk);
    length = hcycle;
    reg_write(REG_GATE_THR, 32'h77);
    length = hcycle - length;
    span = real'(length + 2) * 2.501;
    step = clock_period_ns * 0.83;
    note($sformatf("register write takes %0d hclk cycles; sweeping %0.1f ns", length, span));
    index = 0;
    offset = 0.0;
    while (offset < span) begin
      for (int kind = 0; kind < 3; kind++) begin
        sweep_point(kind, offset, index);
        index++;
      end
      offset += step;
    end

    // frames still run after the sweep, with a core reset at minimum length in mid-load
    wait_grant();
    enable_frame(1);
    wait_kp_taken(field(1, FIELD_KP_START) + 20, 20000);
    core_reset_assert();
    restart_after_core_reset(1);
    #(RESET_MIN_NS);
    core_reset_release();
    wait_grant();
    enable_frame(1);
    complete_frame(1);
    next_frame(2, 1'b1);
    complete_frame(2);
    wait_chain_idle(20000);
  endtask

  // ==========================================================================
  // abort
  // ==========================================================================

  task automatic expect_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS %h", what, value));
  endtask

  task automatic wait_abort_over();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[2])
        break;
      polls++;
      if (polls > POLL_LIMIT) begin
        finish_fail("abort never finished");
        return;
      end
      wait_hclk(3);
    end
    if (status[1])
      fail("FRAME_DONE set by an aborted frame");
  endtask

  task automatic test_abort();
    logic [31:0] ctrl;
    ctrl = CTRL_ENABLE | (instance_number << 4);

    expect_flag(0, FLAG_ABORT_LOAD, "Load abort");
    expect_flag(2, FLAG_ABORT_MATCH, "Match abort");
    expect_flag(4, FLAG_ABORT_FINAL, "Final abort");
    expect_flag(5, FLAG_ABORT_DONE, "Done abort");
    start_run(20.0);

    // abort before enable has no effect
    reg_write(REG_CTRL, CTRL_ABORT);
    reg_expect(REG_CTRL, 32'h0, "CTRL after an abort before enable");
    expect_status(32'hFFFF_FFFF, 32'h0, "abort before enable");

    // mid-load: the detector stops partway, so the abort must wait for the end record
    kp_next = field(0, FIELD_KP_START);
    kp_stop = field(0, FIELD_KP_START) + field(0, FIELD_PARAMETER);
    enable_frame(0);
    wait_kp_taken(kp_stop, 20000);
    wait_clk(10);
    configure(1);
    kp_limit = kp_end(1);
    kp_mark_index = kp_end(1) - 1;
    reg_write(REG_CTRL, ctrl | CTRL_ABORT);
    expect_status(32'h37, 32'h04, "abort in Load with the stream stopped");
    reg_expect(REG_CTRL, ctrl, "CTRL during an abort");
    kp_stop = kp_total;
    wait_abort_over();
    arm_frame(1);
    complete_frame(1);

    // mid-match: the host stops partway, so the abort must wait for the landmark end record
    next_frame(2, 1'b1);
    own_limit = field(2, FIELD_PARAMETER);
    wait_load_done();
    own_allowed = 1'b1;
    wait_own_sent(own_limit, 20000);
    wait_clk(100);
    configure(3);
    reg_write(REG_CTRL, ctrl | CTRL_ABORT);
    expect_status(32'h06, 32'h04, "abort in Match with the landmark stream stopped");
    own_limit = 1 << 30;
    while (own_queue.size() != 0)
      @(posedge clk);
    kp_limit = kp_end(3);
    kp_open();
    wait_abort_over();
    arm_frame(3);
    complete_frame(3);

    // an abort in Final is ignored
    res_hold_after = 0;
    res_hold_left = 1 << 30;
    next_frame(4, 1'b1);
    fork
      complete_frame(4);
      begin
        wait_holding(20000);
        reg_write(REG_CTRL, ctrl | CTRL_ABORT);
        expect_status(32'h37, 32'h21, "abort in Final");
        res_hold_left = 0;
      end
    join

    // an abort in Done is ignored
    next_frame(5, 1'b1);
    complete_frame(5);
    reg_write(REG_CTRL, ctrl | CTRL_ABORT);
    expect_status(32'hFFFF_FFFF, STATUS_DONE, "abort in Done");
    wait_clk(200);
    expect_status(32'hFFFF_FFFF, STATUS_DONE, "abort in Done");
    if (irq !== 1'b1)
      fail("irq dropped by an abort in Done");

    next_frame(6, 1'b1);
    complete_frame(6);
    wait_chain_idle(20000);
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================

  task automatic test_backpressure();
    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;

    // a long hold of the first record, then a sparse ready
    res_hold_after = 0;
    res_hold_left = 700;
    res_percent = 30;
    kp_gap_percent = 50;
    east_stall_percent = 60;
    enable_frame(0);
    complete_frame(0);

    // ready mostly low, sparse keypoints, starved east credits
    res_percent = 10;
    kp_gap_percent = 80;
    east_stall_percent = 0;
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          east_hold = i % 2 == 0;
          wait_clk(200);
        end
        east_hold = 1'b0;
      end
      begin
        next_frame(1, 1'b1);
        complete_frame(1);
      end
    join

    // gaps on the chain and a hold in the middle of the records
    res_percent = 60;
    res_hold_after = 5;
    res_hold_left = 1500;
    kp_gap_percent = 30;
    host_gap_percent = 40;
    next_frame(2, 1'b1);
    complete_frame(2);
    wait_chain_idle(20000);
  endtask

  // ==========================================================================
  // registers
  // ==========================================================================

  task automatic bad_access(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] value;
    int status;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b1, 1'b0, value, status);
    if (status != AHB_ERROR)
      fail($sformatf("%s not answered with ERROR", what));
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [5];
    logic [31:0] value;
    logic [31:0] ignored;
    logic [31:0] ctrl;
    int first_status;
    int second_status;

    start_run(20.0);
    kp_next = field(0, FIELD_KP_START);
    kp_stop = kp_total;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset");
    reg_expect(REG_GRID, 32'h66, "GRID reset");
    reg_expect(REG_GATE_THR, 32'h0, "GATE_THR reset");
    reg_expect(REG_RATIO, 32'h0, "RATIO reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset");
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN reset");
    for (logic [11:0] address = REG_KP_DROPPED; address <= REG_MATCH_COUNT; address += 4)
      reg_expect(address, 32'h0, "counter reset");
    reg_read(REG_HWCFG, value);
    if (value !== 32'd16 && value !== 32'd32)
      fail($sformatf("HWCFG reads %h, not 16 or 32 lanes", value));
    reg_write(REG_HWCFG, ~value);
    reg_expect(REG_HWCFG, value, "HWCFG after a write");
    unmapped = '{12'h034, 12'h038, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end

    // field widths
    reg_write(REG_GRID, 32'hFFFF_FFFF);
    reg_expect(REG_GRID, 32'h77, "GRID width");
    reg_write(REG_GATE_THR, 32'hFFFF_FFFF);
    reg_expect(REG_GATE_THR, 32'hFFFF, "GATE_THR width");
    reg_write(REG_RATIO, 32'hFFFF_FFFF);
    reg_expect(REG_RATIO, 32'hFF, "RATIO width");
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_EN, 32'h1, "IRQ_EN width");
    reg_write(REG_IRQ_EN, 32'h0);
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN cleared");
    reg_write(REG_GRID, 32'hFFFF_FF88);
    reg_expect(REG_GRID, 32'h0, "GRID reserved bits");
    reg_write(REG_GATE_THR, 32'hFFFF_0000);
    reg_expect(REG_GATE_THR, 32'h0, "GATE_THR reserved bits");
    reg_write(REG_RATIO, 32'hFFFF_FF00);
    reg_expect(REG_RATIO, 32'h0, "RATIO reserved bits");
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFE);
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN reserved bits");
    reg_write(REG_CTRL, 32'hFFFF_FFCC);
    reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
    if (kp_ready !== 1'b0)
      fail("kp_ready high after a CTRL write without ENABLE");
    reg_write(REG_GRID, 32'h0000_0012);
    reg_expect(REG_GRID, 32'h12, "GRID");
    reg_write(REG_GATE_THR, 32'hABCD_8421);
    reg_expect(REG_GATE_THR, 32'h8421, "GATE_THR");
    reg_write(REG_RATIO, 32'h0000_015A);
    reg_expect(REG_RATIO, 32'h5A, "RATIO");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CAND_COUNT, 32'h55);
    reg_expect(REG_CAND_COUNT, 32'h0, "CAND_COUNT after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write before enable");

    // size and alignment
    bad_access(1'b1, REG_GRID, 3'd0, "byte write");
    bad_access(1'b1, REG_GRID, 3'd1, "halfword write");
    bad_access(1'b1, REG_GRID, 3'd3, "doubleword write");
    bad_access(1'b1, REG_GRID + 12'd1, 3'd2, "misaligned write");
    bad_access(1'b1, REG_GRID + 12'd2, 3'd2, "misaligned write");
    bad_access(1'b0, REG_ID, 3'd0, "byte read");
    bad_access(1'b0, REG_ID + 12'd3, 3'd2, "misaligned read");
    bad_access(1'b1, 12'h01D, 3'd0, "byte write to an unmapped address");
    reg_expect(REG_GRID, 32'h12, "GRID after refused writes");

    // a transfer for another slave
    ahb_transfer(1'b1, REG_GRID, 32'h44, 3'd2, 1'b0, 1'b0, value, first_status);
    wait_hclk(3);
    reg_expect(REG_GRID, 32'h12, "GRID after a write to another slave");

    // pipelined write then read of one register
    ahb_pair(1'b1, 0, 1'b1, REG_RATIO, 32'h33, 1'b0, REG_RATIO, 32'h0, ignored, value, first_status, second_status);
    if (first_status != AHB_OKAY || second_status != AHB_OKAY || value !== 32'h33)
      fail($sformatf("pipelined write and read of RATIO: %0d %0d %h", first_status, second_status, value));
    ahb_pair(1'b1, 0, 1'b0, REG_ID, 32'h0, 1'b1, REG_RATIO, 32'h44, value, ignored, first_status, second_status);
    if (first_status != AHB_OKAY || second_status != AHB_OKAY || value !== ID_VALUE)
      fail($sformatf("pipelined read of ID and write: %0d %0d %h", first_status, second_status, value));
    reg_expect(REG_RATIO, 32'h44, "RATIO after a pipelined write");
    ahb_pair(1'b1, 0, 1'b1, REG_GRID + 12'd2, 32'h0, 1'b0, REG_GRID, 32'h0, ignored, value, first_status, second_status);
    if (first_status != AHB_ERROR || second_status != AHB_OKAY || value !== 32'h12)
      fail($sformatf("refused write followed by a read: %0d %0d %h", first_status, second_status, value));

    // an address phase held while another slave inserts wait states
    ahb_pair(1'b0, 4, 1'b1, REG_GRID, 32'h0, 1'b1, REG_RATIO, 32'h61, ignored, ignored, first_status, second_status);
    if (second_status != AHB_OKAY)
      fail("write held behind another slave's wait states not answered OKAY");
    reg_expect(REG_RATIO, 32'h61, "RATIO written behind another slave's wait states");
    reg_expect(REG_GRID, 32'h12, "GRID after a write to another slave");
    ahb_pair(1'b0, 3, 1'b0, REG_GRID, 32'h0, 1'b0, REG_ID, 32'h0, ignored, value, first_status, second_status);
    if (second_status != AHB_OKAY || value !== ID_VALUE)
      fail($sformatf("read held behind another slave's wait states: %0d %h", second_status, value));

    // INSTANCE only while disabled, ABORT reads zero, ENABLE sticky
    reg_write(REG_CTRL, 32'h32);
    reg_expect(REG_CTRL, 32'h30, "CTRL with ABORT and INSTANCE");
    reg_write(REG_CTRL, 32'h10);
    reg_expect(REG_CTRL, 32'h10, "CTRL INSTANCE");
    if (kp_ready !== 1'b0)
      fail("kp_ready high before enable");
    ctrl = CTRL_ENABLE | (instance_number << 4);
    enable_frame(0);
    reg_expect(REG_CTRL, ctrl, "CTRL after enable");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, ctrl, "CTRL after writing zero");
    reg_write(REG_CTRL, CTRL_ENABLE | (((instance_number + 1) % 4) << 4));
    reg_expect(REG_CTRL, ctrl, "CTRL INSTANCE written while enabled");

    // early FRAME_DONE write, then the interrupt
    reg_write(REG_STATUS, 32'h3);
    complete_frame(0);
    wait_hclk(IRQ_WINDOW_HCYCLES + 2);
    if (irq !== 1'b1)
      fail("irq not raised in Done");
    reg_write(REG_IRQ_EN, 32'h0);
    wait_hclk(IRQ_WINDOW_HCYCLES + 2);
    reg_write(REG_IRQ_EN, 32'h1);
    wait_hclk(IRQ_WINDOW_HCYCLES + 2);
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, STATUS_DONE, "STATUS after writing LOAD_DONE");

    // next frame: counters cleared on Load entry, early FRAME_DONE write ignored
    kp_stop = kp_end(1) - 1;
    next_frame(1, 1'b1);
    reg_expect(REG_LM_COUNT, 32'h0, "LM_COUNT in Load");
    reg_expect(REG_CAND_COUNT, 32'h0, "CAND_COUNT in Load");
    reg_expect(REG_MATCH_COUNT, 32'h0, "MATCH_COUNT in Load");
    reg_write(REG_STATUS, 32'h2);
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS in Load");
    kp_stop = kp_total;
    wait_load_done();
    own_allowed = 1'b1;
    reg_write(REG_STATUS, 32'h2);
    reg_write(REG_GRID, 32'h0);
    complete_frame(1);
    reg_expect(REG_GRID, 32'h0, "GRID written during a frame");

    // accesses during a core reset
    core_reset_assert();
    error_during_core_reset();
    bad_access(1'b0, REG_STATUS, 3'd2, "read during the core reset");
    #(10.0);
    core_reset_release();
    wait_grant();
    reg_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN after the core reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the core reset");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    int seed;
    real watchdog_us;

    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    kp_valid = 1'b0;
    kp_last = 1'b0;
    kp_data = '0;
    chain_w_valid = 1'b0;
    chain_w_last = 1'b0;
    chain_w_dest = '0;
    chain_w_data = '0;
    chain_e_credit = 1'b0;
    res_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;

    cycle = 0;
    hcycle = 0;
    error_count = 0;
    run_over = 1'b0;
    first_error = "";
    enable_issued = 1'b0;
    chain_enabled = 1'b0;
    kp_closed_from = NEVER;
    frame_done_state = 1'b0;
    irq_enable_state = 1'b0;
    irq_expected = 1'b0;
    irq_settle_until = 0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    kp_next = 0;
    kp_stop = 0;
    kp_limit = 0;
    kp_gap_percent = 0;
    kp_mark_index = -1;
    kp_mark_cycle = 0;
    kp_mark_time = 0.0;
    host_credit = 0;
    host_gap_percent = 0;
    host_starved = 0;
    own_allowed = 1'b0;
    own_sent = 0;
    own_limit = 1 << 30;
    push_order = 0;
    west_grant_seen = 1'b0;
    west_credit_cycle = 0;
    west_credit_count = 0;
    east_mode = EAST_TWIN;
    dut_credit = 0;
    east_owed = 0;
    east_grant_left = CREDIT_DEPTH;
    east_stall_percent = 0;
    east_hold = 1'b0;
    east_manual_credits = 0;
    east_credit_cycle = 0;
    check_latency = 1'b0;
    east_received = 0;
    res_next = 0;
    res_end = 0;
    res_percent = 100;
    res_hold_after = -1;
    res_hold_left = 0;
    res_holding = 1'b0;
    res_stalled = 1'b0;
    res_stalled_data = '0;
    res_seen = 1'b0;
    res_first_cycle = 0;
    res_first_time = 0.0;
    res_taken = 0;
    dut_data_phase = 1'b0;
    other_ready = 1'b1;
    error_first_seen = 1'b0;
    ahb_busy = 1'b0;
    ahb_address_hcycle = 0;
    ahb_complete_time = 0.0;
    core_release_hcycle = 0;
    frame_now = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    error_limit = 1;
    void'($value$plusargs("max_errors=%d", error_limit));
    kp_random = 32'h9E37_79B9 ^ seed;
    host_random = 32'h85EB_CA6B ^ (seed << 3);
    east_random = 32'hC2B2_AE35 ^ (seed << 7);
    res_random = 32'h27D4_EB2F ^ (seed << 11);

    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        finish_fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
      end
    join_none

    load_cases(test_name);
    note($sformatf("run %s, instance %0d, %0d frames, clk %0.4f ns", test_name, instance_number,
                   frame_count, clock_period_ns));

    case (test_name)
      "workload":     test_workload();
      "typical":      test_typical();
      "frames":       test_frame_sequence();
      "gate_corners": test_frame_sequence();
      "conflict":     test_frame_sequence();
      "chain":        test_chain();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_sweep":  test_reset_sweep();
      "abort":        test_abort();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      default:        finish_fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    finish_run();
  end

endmodule
