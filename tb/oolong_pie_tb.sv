// ============================================================================
// oolong_pie_tb.sv : self-checking top-level bench of oolong_pie
// ============================================================================

module oolong_pie_tb;

  import pie_bench_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string  test_name   = "workload";
  string  case_name   = "";
  real    period_ns   = 0.909;
  int     seed        = 1;
  int     limit_us    = 100;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%d", limit_us));
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
  end

  // Each test starts its alias reads at another place in the list
  function automatic int test_offset(input string test);
    case (test)
      "backpressure": return 0;
      "workload":     return 54;
      "back_to_back": return 80;
      "sorted":       return 110;
      "reset_clk":    return 20;
      "sweeps":       return 40;
      "cluster":      return 70;
      default:        return 95;
    endcase
  endfunction

  function automatic string default_case(input string test);
    case (test)
      "registers":    return "tables";
      "reset_clk":    return "cluster";
      "reset_cfg":    return "faces";
      "backpressure": return "workload";
      default:        return test;
    endcase
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic   clk       = 1'b0;
  logic   cfg_clk   = 1'b0;
  logic   rst_n     = 1'b1;
  logic   cfg_rst_n = 1'b1;
  int     cycle     = 0;

  // Both resets fall at 0.1 ns, ahead of the first edge of either clock. A
  // reset that is low from time 0 makes no falling edge, so the reset
  // synchronizers would keep their start state until the first clk edge, and
  // the RTL's checks would judge registers that no reset has reached.
  initial begin : power_on_reset
    #0.1;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // The clk period comes from +period_ns, split into two whole-picosecond halves.
  realtime clk_period    = 0.909;
  realtime clk_rise_time = 0.0;

  initial begin : clk_source
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps  = int'(period_ns * 1000.0);
    high_ps    = period_ps / 2;
    clk_period = period_ps / 1000.0;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // cfg_clk starts at 1.337 ns so that the two clocks never keep a fixed phase
  initial begin : cfg_clk_source
    #1.337;
    forever begin
      cfg_clk = 1'b1;
      #2.0;
      cfg_clk = 1'b0;
      #2.0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) clk_rise_time = $realtime;

  // Reset acted
  // Outputs are judged only once a reset has been applied for two edges of
  // its domain, because gate-level runs start from random register states.
  int clk_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit clk_checks      = 1'b0;
  bit cfg_checks      = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (clk_reset_edges < 1000) clk_reset_edges <= clk_reset_edges + 1;
      if (clk_reset_edges >= 2) clk_checks <= 1'b1;
    end else begin
      clk_reset_edges <= 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_reset_edges < 1000) cfg_reset_edges <= cfg_reset_edges + 1;
      if (cfg_reset_edges >= 2) cfg_checks <= 1'b1;
    end else begin
      cfg_reset_edges <= 0;
    end
  end

  // The ports are quiet from the first edge after a reset falls, because the
  // reset reaches the synchronized reset at once (Oolong-PIE Interface,
  // section 5). A synchronizer that waits for an edge shows one edge late.
  wire clk_quiet = !rst_n && clk_reset_edges >= 1;
  wire cfg_quiet = !cfg_rst_n && cfg_reset_edges >= 1;

  // Input valids are driven inverted for the high half of each checked
  // cycle (see Ready independent of valid).
  wire  probe_now       = clk_checks && rst_n;
  logic atom_valid_true = 1'b0;
  logic load_valid_true = 1'b0;
  logic probe_inverted  = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [127:0] atom_in_data    = '0;
  logic         atom_in_valid   = 1'b0;
  logic         atom_in_ready;
  logic [113:0] force_out_data;
  logic         force_out_valid;
  logic         force_out_ready = 1'b0;
  logic [127:0] load_data       = '0;
  logic         load_valid      = 1'b0;
  logic         load_ready;
  logic [127:0] unload_data;
  logic         unload_valid;
  logic         unload_ready    = 1'b0;
  logic         reg_req         = 1'b0;
  logic         reg_write       = 1'b0;
  logic [11:0]  reg_addr        = '0;
  logic [31:0]  reg_wdata       = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode       = 1'b0;
  logic [71:0]  scan_out;

  oolong_pie dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .atom_in_data    (atom_in_data),
    .atom_in_valid   (atom_in_valid),
    .atom_in_ready   (atom_in_ready),
    .force_out_data  (force_out_data),
    .force_out_valid (force_out_valid),
    .force_out_ready (force_out_ready),
    .load_data       (load_data),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .unload_data     (unload_data),
    .unload_valid    (unload_valid),
    .unload_ready    (unload_ready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (72'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================
  int     failures        = 0;
  int     accepted        = 0;
  int     results         = 0;
  int     unload_words    = 0;
  int     load_pointer    = 0;
  int     alias_reads     = 0;
  logic [11:0] alias_address [$];
  int     east_hold_fails;
  int     unload_hold_fails;
  int     progress_cycle  = 0;

  localparam int FAIL_PRINT_LIMIT = 40;
  localparam int STALL_LIMIT      = 5000;

  function automatic void fail(input string what);
    failures++;
    if (failures <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL %s case %s at %0.3f ns: %s", test_name, case_name, $realtime, what);
    else if (failures == FAIL_PRINT_LIMIT + 1)
      $display("BENCH FAIL %s: further failures counted but not printed", test_name);
  endfunction

  function automatic void note(input string what);
    $display("BENCH NOTE %s: %s", test_name, what);
  endfunction

  task automatic finish_bench();
    int total;
    total = failures + east_hold_fails + unload_hold_fails;
    $display("BENCH INFO %s case %s: %0d cycles, %0d records accepted, %0d results, %0d unload words",
             test_name, case_name, cycle, accepted, results, unload_words);
    $display("BENCH INFO %0d of %0d register aliases read, from %0d", alias_reads, alias_address.size(),
             test_offset(test_name));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, total);
    $finish;

    // The caller must not go on to print after the verdict
    forever #1000;
  endtask

  always @(posedge clk) begin
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer or acknowledge for %0d cycles", STALL_LIMIT));
      finish_bench();
    end
    if (failures > 500) begin
      fail("too many failures, run stopped");
      finish_bench();
    end
  end

  initial begin : time_limit
    #1;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run exceeded %0d us", limit_us));
    finish_bench();
  end

  // Per-agent random streams, so that the sequence of each agent does not
  // depend on the order in which the simulator runs the agents.
  function automatic logic [31:0] step_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int percent(inout logic [31:0] state);
    return int'(step_random(state) % 100);
  endfunction

  function automatic logic [127:0] junk_word(inout logic [31:0] state);
    return {step_random(state), step_random(state), step_random(state), step_random(state)};
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [43:0]  regs_1   [MAX_REGS];
  logic [43:0]  regs_2   [MAX_REGS];
  logic [127:0] stream_1 [MAX_STREAM];
  logic [127:0] stream_2 [MAX_STREAM];
  logic [113:0] forces_1 [MAX_STREAM];
  logic [113:0] forces_2 [MAX_STREAM];
  logic [127:0] sums_1   [STORED_ATOMS];
  logic [127:0] sums_2   [STORED_ATOMS];
  logic [31:0]  counts_1 [COUNT_FIELDS];
  logic [31:0]  counts_2 [COUNT_FIELDS];
  logic [127:0] stored   [STORED_ATOMS];

  localparam logic [127:0] UNREAD_128 = '1;
  localparam logic [113:0] UNREAD_114 = '1;
  localparam logic [43:0]  UNREAD_44  = '1;
  localparam logic [31:0]  UNREAD_32  = '1;

  function automatic int count_of(input int set, input int field);
    return int'(set == 2 ? counts_2[field] : counts_1[field]);
  endfunction

  function automatic logic [43:0] reg_entry(input int set, input int i);
    return set == 2 ? regs_2[i] : regs_1[i];
  endfunction

  function automatic logic [127:0] stream_record(input int set, input int i);
    return set == 2 ? stream_2[i] : stream_1[i];
  endfunction

  function automatic logic [113:0] force_result(input int set, input int i);
    return set == 2 ? forces_2[i] : forces_1[i];
  endfunction

  function automatic logic [127:0] sum_word(input int set, input int i);
    return set == 2 ? sums_2[i] : sums_1[i];
  endfunction

  // Pass count of a set, from its RUN write
  function automatic int run_passes(input int set);
    int passes;
    passes = -1;
    for (int i = 0; i < count_of(set, COUNT_WRITES); i++)
      if (reg_entry(set, i)[43:32] == REG_RUN) passes = int'(reg_entry(set, i)[15:8]);
    return passes;
  endfunction

  // Files are checked against their counts: a short, long or missing file
  // leaves the sentinel where a word should be, or a word past the end.
  task automatic read_case(input int set);
    string dir;
    string suffix;
    int    records;
    int    writes;
    int    lasts;

    dir    = {"tests/cases/", case_name, "/"};
    suffix = set == 2 ? "2" : "";

    for (int i = 0; i < COUNT_FIELDS; i++) begin
      counts_1[i] = set == 2 ? counts_1[i] : UNREAD_32;
      counts_2[i] = UNREAD_32;
    end
    for (int i = 0; i < MAX_REGS; i++) begin
      if (set == 2) regs_2[i] = UNREAD_44; else regs_1[i] = UNREAD_44;
    end
    for (int i = 0; i < MAX_STREAM; i++) begin
      if (set == 2) begin
        stream_2[i] = UNREAD_128;
        forces_2[i] = UNREAD_114;
      end else begin
        stream_1[i] = UNREAD_128;
        forces_1[i] = UNREAD_114;
      end
    end
    for (int i = 0; i < STORED_ATOMS; i++) begin
      if (set == 2) sums_2[i] = UNREAD_128; else sums_1[i] = UNREAD_128;
      if (set == 1) stored[i] = UNREAD_128;
    end

    if (set == 2) begin
      $readmemh({dir, "counts2.hex"}, counts_2);
      $readmemh({dir, "regs2.hex"}, regs_2);
      $readmemh({dir, "stream2.hex"}, stream_2);
      $readmemh({dir, "forces2.hex"}, forces_2);
      $readmemh({dir, "sums2.hex"}, sums_2);
    end else begin
      $readmemh({dir, "counts.hex"}, counts_1);
      $readmemh({dir, "regs.hex"}, regs_1);
      $readmemh({dir, "stored.hex"}, stored);
      $readmemh({dir, "stream.hex"}, stream_1);
      $readmemh({dir, "forces.hex"}, forces_1);
      $readmemh({dir, "sums.hex"}, sums_1);
    end

    // Counts
    for (int i = 0; i < COUNT_FIELDS; i++)
      if ((set == 2 ? counts_2[i] : counts_1[i]) === UNREAD_32)
        fail($sformatf("counts%s.hex of case %s has no field %0d", suffix, case_name, i));
    writes  = count_of(set, COUNT_WRITES);
    records = count_of(set, COUNT_RECORDS);
    if (writes < 1 || writes > MAX_REGS || records < 1 || records >= MAX_STREAM) begin
      fail($sformatf("case %s set %0d: %0d writes and %0d records are outside the bench's limits",
                     case_name, set, writes, records));
      finish_bench();
    end

    // Lengths
    if (reg_entry(set, writes - 1) === UNREAD_44 || (writes < MAX_REGS && reg_entry(set, writes) !== UNREAD_44))
      fail($sformatf("regs%s.hex does not hold %0d writes", suffix, writes));
    if (stream_record(set, records - 1) === UNREAD_128 || stream_record(set, records) !== UNREAD_128)
      fail($sformatf("stream%s.hex does not hold %0d records", suffix, records));
    if (force_result(set, records - 1) === UNREAD_114 || force_result(set, records) !== UNREAD_114)
      fail($sformatf("forces%s.hex does not hold %0d results", suffix, records));
    for (int i = 0; i < STORED_ATOMS; i++) begin
      if (sum_word(set, i) === UNREAD_128) begin
        fail($sformatf("sums%s.hex does not hold %0d words", suffix, STORED_ATOMS));
        break;
      end
    end
    if (set == 1) begin
      for (int i = 0; i < STORED_ATOMS; i++) begin
        if (stored[i] === UNREAD_128) begin
          fail($sformatf("stored.hex does not hold %0d records", STORED_ATOMS));
          break;
        end
      end
    end

    // Passes
    lasts = 0;
    for (int i = 0; i < records; i++) lasts += int'(atom_last(stream_record(set, i)));
    if (!atom_last(stream_record(set, records - 1)))
      fail($sformatf("stream%s.hex does not end with a record flagged last", suffix));
    if (lasts != count_of(set, COUNT_PASSES) || run_passes(set) != count_of(set, COUNT_PASSES))
      fail($sformatf("case %s set %0d: %0d last flags, RUN count %0d, counts.hex passes %0d",
                     case_name, set, lasts, run_passes(set), count_of(set, COUNT_PASSES)));

    $display("BENCH INFO case %s set %0d: %0d writes, %0d records, %0d passes, %0d kept pairs, %0d near pairs",
             case_name, set, writes, records, count_of(set, COUNT_PASSES),
             count_of(set, COUNT_KEPT), count_of(set, COUNT_NEAR));
  endtask

  // ==========================================================================
  // Router model (west)
  // ==========================================================================
  logic [127:0] west_queue [$];
  int           west_pending       = 0;
  int           west_gap_pct       = 0;
  bit           west_hold          = 1'b1;
  bit           west_idle_valid    = 1'b0;
  bit           west_real          = 1'b0;
  logic [31:0]  west_random        = 32'h1234_5679;
  int           lasts_accepted     = 0;
  int           passes_allowed     = 0;
  int           first_accept_cycle = -1;
  int           last_accept_cycle  = -1;
  int           ready_quiet_until  = -1;
  int           ready_low_cycles   = 0;
  int           pass_end_cycle     = -1;
  int           pass_gap_longest   = 0;
  logic [17:0]  east_index_queue [$];

  // Step 1 of a pass broadcasts 32 load words, one a cycle, before any
  // streamed atom, so the west port stays closed at least that long.
  localparam int STORED_READ_CYCLES = 30;

  // A run is certainly active from the acknowledge of its START, or from its
  // first accepted atom, to its last accepted atom.
  int           run_boundaries [$];
  bit           run_certain      = 1'b0;

  always @(posedge clk) begin : router
    logic         transfer;
    logic         offer;
    logic         valid_next;
    logic [127:0] record;

    transfer = rst_n && atom_in_valid && atom_in_ready === 1'b1;

    if (clk_checks && rst_n) begin
      if (atom_in_ready !== 1'b0 && atom_in_ready !== 1'b1)
        fail("west: atom_in_ready is unknown");
      else if (atom_in_ready && lasts_accepted >= passes_allowed)
        fail($sformatf("west: atom_in_ready is 1 outside a run (%0d of %0d passes streamed)",
                       lasts_accepted, passes_allowed));
      else if (atom_in_ready && cycle <= ready_quiet_until)
        fail("west: atom_in_ready is 1 while the next pass reads its stored atoms");
    end

    if (run_certain && first_accept_cycle >= 0 && atom_in_ready !== 1'b1) ready_low_cycles++;

    if (clk_checks && transfer) begin
      progress_cycle = cycle;
      if (!west_real || west_queue.size() == 0) begin
        fail("west: a record was accepted while none was offered");
      end else begin
        record = west_queue.pop_front();
        west_pending--;
        east_index_queue.push_back(atom_index(record));
        accepted++;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        run_certain     = 1'b1;
        if (pass_end_cycle >= 0 && cycle - pass_end_cycle > pass_gap_longest)
          pass_gap_longest = cycle - pass_end_cycle;
        pass_end_cycle = -1;
        if (atom_last(record)) begin
          lasts_accepted++;
          ready_quiet_until = cycle + STORED_READ_CYCLES;
          pass_end_cycle    = cycle;
          if (run_boundaries.size() > 0 && lasts_accepted >= run_boundaries[0]) begin
            void'(run_boundaries.pop_front());
            run_certain    = 1'b0;
            pass_end_cycle = -1;
          end
        end
      end
    end

    if (!clk_checks || west_queue.size() == 0)
      offer = 1'b0;
    else if (west_hold && west_real && atom_in_valid && !transfer)
      offer = 1'b1;
    else
      offer = west_gap_pct == 0 || percent(west_random) >= west_gap_pct;

    if (offer) begin
      valid_next    = 1'b1;
      atom_in_data  <= west_queue[0];
      west_real     <= 1'b1;
    end else begin
      valid_next    = west_idle_valid && clk_checks && west_queue.size() == 0;
      atom_in_data  <= junk_word(west_random);
      west_real     <= 1'b0;
    end
    atom_valid_true <= valid_next;
    atom_in_valid   <= valid_next ^ probe_now;
  end

  // ==========================================================================
  // East sink
  // ==========================================================================
  logic [113:0] east_expect [$];
  int           east_ready_pct = 100;
  bit           east_stall     = 1'b0;
  logic [31:0]  east_random    = 32'h0BAD_5EED;
  int           run_results    = 0;

  always @(posedge clk) begin : east_sink
    logic [17:0]  index;
    logic [113:0] expected;

    if (clk_checks && rst_n) begin
      if (force_out_valid !== 1'b0 && force_out_valid !== 1'b1) begin
        fail("east: force_out_valid is unknown");
      end else if (force_out_valid && east_index_queue.size() == 0) begin
        fail($sformatf("east: force_out_valid with no record outstanding (data %h)", force_out_data));
      end else if (force_out_valid && force_out_ready) begin
        progress_cycle = cycle;
        index = east_index_queue.pop_front();
        results++;
        run_results++;
        if (result_index(force_out_data) !== index)
          fail($sformatf("east: result %0d carries index %h, the accepted record had %h",
                         run_results - 1, result_index(force_out_data), index));
        if (east_expect.size() == 0) begin
          fail($sformatf("east: result %0d is beyond the case's forces", run_results - 1));
        end else begin
          expected = east_expect.pop_front();
          if (force_out_data !== expected)
            fail($sformatf("east: result %0d (index %h) seen %h expected %h",
                           run_results - 1, index, force_out_data, expected));
        end
      end
    end

    force_out_ready <= !east_stall && (east_ready_pct >= 100 || percent(east_random) < east_ready_pct);
  end

  pie_bench_hold_check #(.PORT("east"), .WIDTH(114)) u_east_hold (
    .clk      (clk),
    .armed    (clk_checks && rst_n),
    .valid    (force_out_valid),
    .ready    (force_out_ready),
    .data     (force_out_data),
    .failures (east_hold_fails)
  );

  // ==========================================================================
  // Atom memory load (north)
  // ==========================================================================
  logic [127:0] load_queue [$];
  int           load_pending = 0;
  logic [31:0]  load_random  = 32'h5EED_0001;

  always @(posedge clk) begin : loader
    if (clk_checks && rst_n) begin
      if (load_ready !== 1'b0 && load_ready !== 1'b1)
        fail("north: load_ready is unknown");
      else if (load_ready && run_certain)
        fail("north: load_ready is 1 during a run");
      if (load_valid && load_ready === 1'b1 && load_queue.size() > 0) begin
        progress_cycle = cycle;
        void'(load_queue.pop_front());
        load_pending--;
        load_pointer = (load_pointer + 1) % STORED_ATOMS;
      end
    end

    if (clk_checks && load_queue.size() > 0) begin
      load_valid_true <= 1'b1;
      load_valid      <= !probe_now;
      load_data       <= load_queue[0];
    end else begin
      load_valid_true <= 1'b0;
      load_valid      <= probe_now;
      load_data       <= junk_word(load_random);
    end
  end

  // ==========================================================================
  // Ports in the clk reset
  // ==========================================================================
  // atom_in_ready and load_ready fall with rst_n, also with test_mode at 1,
  // so that no record is taken at the edge that takes the reset (Oolong-PIE
  // Interface, sections 5.1 and 5.3).

  // Valids at the reset edge
  bit reset_edge_atom_valid = 1'b0;
  bit reset_edge_load_valid = 1'b0;

  always @(posedge clk) begin : reset_quiet
    if (clk_quiet && (atom_in_ready !== 1'b0 || load_ready !== 1'b0 ||
                      force_out_valid !== 1'b0 || unload_valid !== 1'b0))
      fail($sformatf("ports not quiet in the clk reset: atom_in_ready %b, load_ready %b, force_out_valid %b, unload_valid %b",
                     atom_in_ready, load_ready, force_out_valid, unload_valid));

    if (clk_checks && !rst_n && clk_reset_edges == 0) begin
      reset_edge_atom_valid = atom_in_valid === 1'b1;
      reset_edge_load_valid = load_valid === 1'b1;
      if (atom_in_ready !== 1'b0)
        fail($sformatf("west: atom_in_ready %b at the edge that takes the clk reset, atom_in_valid %b, test_mode %b",
                       atom_in_ready, atom_in_valid, test_mode));
      if (load_ready !== 1'b0)
        fail($sformatf("north: load_ready %b at the edge that takes the clk reset, load_valid %b, test_mode %b",
                       load_ready, load_valid, test_mode));
    end
  end

  always @(negedge rst_n) begin : ready_fall
    #0.05;
    if (clk_checks && (atom_in_ready !== 1'b0 || load_ready !== 1'b0))
      fail($sformatf("readies did not fall with rst_n: atom_in_ready %b, load_ready %b, test_mode %b",
                     atom_in_ready, load_ready, test_mode));
  end

  // ==========================================================================
  // Ready independent of valid
  // ==========================================================================
  // In each checked cycle the router and the loader drive both input valids
  // inverted from the rising edge of clk. At the falling edge the readies
  // are sampled and the valids put right, and the readies are compared at
  // the next rising edge. A ready that follows its valid in the same cycle
  // differs between the two halves, while the block's registers only ever
  // see the right valids. Both changes fall on the clock's own edges,
  // because two extra time steps in every cycle took about a third of the
  // bench's running time.
  always @(posedge clk) probe_inverted <= probe_now;

  always @(negedge clk) begin : ready_probe
    logic atom_ready_inverted;
    logic load_ready_inverted;
    logic atom_valid_inverted;
    logic load_valid_inverted;

    if (probe_inverted) begin
      atom_ready_inverted = atom_in_ready;
      load_ready_inverted = load_ready;
      atom_valid_inverted = atom_in_valid;
      load_valid_inverted = load_valid;
      atom_in_valid       = atom_valid_true;
      load_valid          = load_valid_true;
      @(posedge clk);
      if (atom_in_ready !== atom_ready_inverted)
        fail($sformatf("west: atom_in_ready followed atom_in_valid %b in the same cycle", atom_valid_inverted));
      if (load_ready !== load_ready_inverted)
        fail($sformatf("north: load_ready followed load_valid %b in the same cycle", load_valid_inverted));
    end
  end

  // ==========================================================================
  // Force memory unload (north)
  // ==========================================================================
  logic [127:0] unload_expect [$];
  int           unload_pending   = 0;
  int           unload_ready_pct = 100;
  bit           unload_stall     = 1'b0;
  bit           unload_free      = 1'b0;
  logic [31:0]  unload_random    = 32'h5EED_0002;

  always @(posedge clk) begin : unload_sink
    logic [127:0] expected;

    if (clk_checks && rst_n) begin
      if (unload_valid !== 1'b0 && unload_valid !== 1'b1) begin
        fail("north: unload_valid is unknown");
      end else if (unload_valid && unload_expect.size() == 0) begin
        if (!unload_free) fail("north: unload_valid with no UNLOAD outstanding");
      end else if (unload_valid && unload_ready) begin
        progress_cycle = cycle;
        expected = unload_expect.pop_front();
        unload_pending--;
        if (unload_data !== expected)
          fail($sformatf("north: unload word %0d seen %h expected %h",
                         unload_words % STORED_ATOMS, unload_data, expected));
        unload_words++;
      end
    end

    unload_ready <= !unload_stall && (unload_ready_pct >= 100 || percent(unload_random) < unload_ready_pct);
  end

  pie_bench_hold_check #(.PORT("unload"), .WIDTH(128)) u_unload_hold (
    .clk      (clk),
    .armed    (clk_checks && rst_n),
    .valid    (unload_valid),
    .ready    (unload_ready),
    .data     (unload_data),
    .failures (unload_hold_fails)
  );

  // ==========================================================================
  // Register port host
  // ==========================================================================
  logic [31:0] host_random     = 32'h5EED_0003;
  int          host_ack_cycle  = 0;
  bit          host_reading    = 1'b0;
  logic        reg_ack_before  = 1'b0;
  logic [31:0] reg_rdata_before = '0;
  int          request_edges   = 0;

  // A write that the tiles keep is acknowledged once every tile holds it,
  // at the earliest 5 cfg_clk cycles after reg_req rises (Oolong-PIE
  // Interface, section 4.1). The monitor sees reg_ack one edge after it
  // rises, by which time reg_req has been seen at 5 edges.
  localparam int KEPT_ACK_EDGES = 5;

  always @(posedge cfg_clk) begin : register_monitor
    if (cfg_checks && cfg_rst_n) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("register: reg_ack is unknown");
      else if (reg_ack && !reg_ack_before && !reg_req)
        fail("register: reg_ack rose while reg_req is 0");
      else if (!reg_ack && reg_ack_before && reg_req)
        fail("register: reg_ack fell while reg_req is 1");
      if (reg_ack && reg_ack_before && host_reading && reg_rdata !== reg_rdata_before)
        fail($sformatf("register: reg_rdata changed from %h to %h while reg_ack is 1",
                       reg_rdata_before, reg_rdata));
      if (reg_ack && !reg_ack_before && reg_req && reg_write && kept_register(reg_addr)
          && request_edges < KEPT_ACK_EDGES)
        fail($sformatf("register: write of kept register %h acknowledged %0d cfg_clk cycles after reg_req, before every tile holds it",
                       reg_addr, request_edges));
      if (reg_ack && !reg_ack_before) progress_cycle = cycle;
    end
    if (cfg_quiet && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
      fail($sformatf("register: reg_ack %b and reg_rdata %h while cfg_rst_n is 0", reg_ack, reg_rdata));
    reg_ack_before   <= reg_ack;
    reg_rdata_before <= reg_rdata;
    request_edges    <= reg_req ? request_edges + 1 : 0;
  end

  // Four-phase access: request with stable fields, wait for the acknowledge,
  // drop the request and wait for the acknowledge to fall.
  // The host drives its outputs 0.5 ns after the cfg_clk edge, so that every
  // sampler in either simulator sees them settled at the edge.
  localparam real HOST_SKEW_NS = 0.5;

  // A request follows the end of the previous access on the same cfg_clk
  // edge, as a host clocked by cfg_clk would raise it.
  realtime host_edge_time = -1.0;

  task automatic raise_request(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    if ($realtime != host_edge_time) @(posedge cfg_clk);
    #(HOST_SKEW_NS);
    host_reading = !write;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
  endtask

  task automatic drop_request();
    @(posedge cfg_clk);
    #(HOST_SKEW_NS);
    reg_req   = 1'b0;
    reg_write = 1'(step_random(host_random));
    reg_addr  = 12'(step_random(host_random));
    reg_wdata = step_random(host_random);
  endtask

  task automatic wait_ack(input logic level);
    do @(posedge cfg_clk); while (reg_ack !== level);
    host_edge_time = $realtime;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    raise_request(write, address, wdata);
    wait_ack(1'b1);
    rdata          = reg_rdata;
    host_ack_cycle = cycle;
    #(HOST_SKEW_NS);
    reg_req   = 1'b0;
    reg_write = 1'(step_random(host_random));
    reg_addr  = 12'(step_random(host_random));
    reg_wdata = step_random(host_random);
    wait_ack(1'b0);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    note_write(address, data);
  endtask

  // ==========================================================================
  // Register values and aliases
  // ==========================================================================
  // The bench keeps the value that each readable register must return while
  // no write is in flight. A register never written since power-up is
  // unknown and has no entry.
  logic [31:0] shadow [logic [11:0]];

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    if (read_mask(address) != 0) shadow[address] = data & read_mask(address);
    if (address == REG_CONTROL && data[3:0] == CMD_LOAD_RESTART[3:0]) load_pointer = 0;
  endfunction

  function automatic bit write_only(input logic [11:0] address);
    return (address >= 12'h100 && address < 12'h108) || (address >= 12'h200 && address < 12'h220);
  endfunction

  // Registers that the tiles keep (Oolong-PIE Interface, section 4.2)
  function automatic bit kept_register(input logic [11:0] address);
    return (address >= REG_CUTOFF_SQ && address <= REG_NARROW_SHIFT) || write_only(address)
           || (address >= REG_BOX_LO_X && address < REG_BOX_LO_X + 3)
           || (address >= REG_BOX_HI_X && address < REG_BOX_HI_X + 3);
  endfunction

  // Value that an address must read while a run goes on, where the bench
  // knows it
  function automatic bit run_value_known(input logic [11:0] address, output logic [31:0] value);
    value = '0;
    case (address)
      REG_ID:                    value = ID_VALUE;
      REG_CONTROL:               value = '0;
      REG_STATUS, REG_PASS_DONE,
      REG_NEAR_COUNT:            return 1'b0;
      REG_LOAD_PTR:              value = 32'(load_pointer);
      default: begin
        if (write_only(address)) return 1'b0;
        if (read_mask(address) != 0) begin
          if (!shadow.exists(address)) return 1'b0;
          value = shadow[address];
        end
      end
    endcase
    return 1'b1;
  endfunction

  // Every address one bit away from a readable register. A decoder that
  // ignores or sticks one address bit answers on one of them.
  int          alias_next  = 0;

  function automatic void build_aliases();
    logic [11:0] readable [$];
    logic [11:0] other;
    bit          seen [logic [11:0]];
    readable = '{REG_ID, REG_CONTROL, REG_STATUS, REG_RUN, REG_CUTOFF_SQ, REG_NEAR_SQ,
                 REG_NEAR_SHIFT, REG_NARROW_SHIFT, 12'h008, 12'h009, 12'h00A,
                 12'h00C, 12'h00D, 12'h00E, REG_PASS_DONE, REG_LOAD_PTR, REG_NEAR_COUNT};
    foreach (readable[i]) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        other = readable[i] ^ (12'd1 << bit_index);
        if (!seen.exists(other) && !write_only(other) && other != REG_STATUS && other != REG_PASS_DONE
            && other != REG_NEAR_COUNT) begin
          seen[other] = 1'b1;
          alias_address.push_back(other);
        end
      end
    end
  endfunction

  task automatic read_aliases(input int count);
    logic [31:0] expected;
    logic [11:0] address;
    for (int i = 0; i < count; i++) begin
      address    = alias_address[alias_next];
      alias_next = (alias_next + 1) % alias_address.size();
      if (run_value_known(address, expected)) begin
        check_read(address, expected, "read during the run");
        alias_reads++;
      end
    end
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("register: %s (address %h) read %h expected %h", what, address, data, expected));
  endtask

  // Near-pair count
  // The count of a run only rises, to the run's near pairs of the case.
  logic [31:0] near_before = '0;

  function automatic logic [31:0] near_total(input int set);
    return 32'(count_of(set, COUNT_NEAR));
  endfunction

  task automatic check_near_rising(input int set, input string what);
    logic [31:0] count;
    reg_read_word(REG_NEAR_COUNT, count);
    if ($isunknown(count) || count > near_total(set))
      fail($sformatf("register: NEAR_COUNT %s read %0d, above the run's %0d near pairs",
                     what, count, near_total(set)));
    else if (count < near_before)
      fail($sformatf("register: NEAR_COUNT %s fell from %0d to %0d", what, near_before, count));
    near_before = count;
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================
  logic [31:0] run_value        = '0;
  int          run_accept_base  = 0;
  int          run_lasts_base   = 0;
  int          wait_mark        = 0;
  int          stall_marks [$];
  int          stall_from       = 0;
  int          stall_pass       = 0;
  int          stall_taken      = 0;
  bit          background_done  = 1'b1;
  int          background_ack   = 0;
  logic [11:0] background_addr  = '0;
  logic [31:0] background_data  = '0;

  // A write issued on its own thread, for writes that a run holds
  task automatic background_write(input logic [11:0] address, input logic [31:0] data);
    background_addr = address;
    background_data = data;
    background_done = 1'b0;
    fork
      begin
        reg_write_word(background_addr, background_data);
        background_ack  = host_ack_cycle;
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic apply_regs(input int set);
    logic [43:0] entry;
    for (int i = 0; i < count_of(set, COUNT_WRITES); i++) begin
      entry = reg_entry(set, i);
      if (entry[43:32] == REG_RUN) run_value = entry[31:0] & read_mask(REG_RUN);
      reg_write_word(entry[43:32], entry[31:0]);
    end
  endtask

  task automatic check_regs_read_back(input int set);
    logic [43:0] entry;
    logic [31:0] expected [logic [11:0]];
    for (int i = 0; i < count_of(set, COUNT_WRITES); i++) begin
      entry = reg_entry(set, i);
      if (read_mask(entry[43:32]) != 0) expected[entry[43:32]] = entry[31:0] & read_mask(entry[43:32]);
    end
    foreach (expected[address]) check_read(address, expected[address], "read-back");
  endtask

  // The register writes go on while the load streams, since a load holds
  // no write. CLEAR comes last because it holds every write until the
  // force-sum memory is cleared: it then runs during the reads, and START
  // waits for it.
  task automatic prepare(input int set);
    reg_write_word(REG_CONTROL, CMD_LOAD_RESTART);
    for (int i = 0; i < STORED_ATOMS; i++) begin
      load_queue.push_back(stored[i]);
      load_pending++;
    end
    apply_regs(set);
    reg_write_word(REG_CONTROL, CMD_CLEAR);
    wait (load_pending == 0);
    check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after 1,024 loads");
    check_read(REG_RUN, run_value, "RUN");
  endtask

  task automatic queue_stream(input int set);
    for (int i = 0; i < count_of(set, COUNT_RECORDS); i++) begin
      west_queue.push_back(stream_record(set, i));
      west_pending++;
      east_expect.push_back(force_result(set, i));
    end
  endtask

  function automatic void mark_run_started();
    if (run_boundaries.size() > 0 && lasts_accepted < run_boundaries[0]) run_certain = 1'b1;
  endfunction

  task automatic start_run(input int set);
    run_accept_base    = accepted;
    run_lasts_base     = lasts_accepted;
    run_results        = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    ready_low_cycles   = 0;
    pass_gap_longest   = 0;
    near_before        = '0;
    queue_stream(set);
    passes_allowed += run_passes(set);
    run_boundaries.push_back(passes_allowed);
    reg_write_word(REG_CONTROL, CMD_START);
    mark_run_started();
  endtask

  // Polls STATUS, NEAR_COUNT and PASS_DONE while the run goes on, then waits
  // for the last result and checks the end state.
  task automatic finish_run(input int set);
    int          target_lasts;
    int          lasts_before;
    int          deadline;
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] done_before;
    int          passes;

    passes       = run_passes(set);
    target_lasts = run_lasts_base + passes;
    deadline     = cycle + 4 * count_of(set, COUNT_RECORDS) + 300 * passes + 4000;
    done_before  = 0;

    forever begin
      lasts_before = lasts_accepted;
      reg_read_word(REG_STATUS, status);
      if (lasts_before < target_lasts && status !== STATUS_RUN)
        fail($sformatf("register: STATUS read %h during the run, expected 1", status));
      if (status[0] === 1'b1)
        check_near_rising(set, "during the run");
      else
        check_read(REG_NEAR_COUNT, near_total(set), "NEAR_COUNT once STATUS shows the run ended");
      reg_read_word(REG_PASS_DONE, done);
      if (done < done_before || done > passes || done > lasts_accepted - run_lasts_base)
        fail($sformatf("register: PASS_DONE read %0d after %0d, with %0d of %0d passes streamed",
                       done, done_before, lasts_accepted - run_lasts_base, passes));
      done_before = done;
      if (status[0] !== 1'b1) break;
      if (cycle > deadline) begin
        fail($sformatf("run did not end: %0d of %0d records accepted, %0d results",
                       accepted - run_accept_base, count_of(set, COUNT_RECORDS), run_results));
        finish_bench();
      end
      read_aliases(2);
    end

    if (lasts_accepted < target_lasts) begin
      fail($sformatf("run ended with %0d of %0d passes streamed", lasts_accepted - run_lasts_base, passes));
      finish_bench();
    end

    while (east_index_queue.size() > 0 || west_pending > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d results missing at the end of the run", east_index_queue.size()));
        finish_bench();
      end
    end
    if (east_expect.size() != 0 || run_results != count_of(set, COUNT_RECORDS))
      fail($sformatf("run gave %0d results, the case has %0d", run_results, count_of(set, COUNT_RECORDS)));

    check_read(REG_STATUS, 32'd0, "STATUS after the run");
    check_read(REG_PASS_DONE, passes, "PASS_DONE after the run");
    check_read(REG_RUN, run_value, "RUN after the run");
  endtask

  task automatic expect_unload(input int set);
    for (int i = 0; i < STORED_ATOMS; i++) begin
      unload_expect.push_back(sum_word(set, i));
      unload_pending++;
    end
  endtask

  task automatic wait_unload();
    int     deadline;
    deadline = cycle + 12 * STORED_ATOMS;
    while (unload_pending > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("unload stopped with %0d words missing", unload_pending));
        finish_bench();
      end
    end
  endtask

  task automatic unload_and_check(input int set);
    expect_unload(set);
    reg_write_word(REG_CONTROL, CMD_UNLOAD);
    wait_unload();
    check_read(REG_STATUS, 32'd0, "STATUS after the unload");
  endtask

  task automatic expect_zero_unload();
    for (int i = 0; i < STORED_ATOMS; i++) begin
      unload_expect.push_back('0);
      unload_pending++;
    end
  endtask

  // Polls STATUS until no run, clear or unload is in progress
  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          deadline;
    deadline = cycle + 4 * STORED_ATOMS;
    do begin
      reg_read_word(REG_STATUS, status);
      if (cycle > deadline) begin
        fail($sformatf("register: STATUS still %h after %s", status, what));
        break;
      end
    end while (status !== 32'd0);
  endtask

  // Stored atoms again from atom 0, as the load pointer stands after a reset
  task automatic queue_loads(input int count);
    for (int i = 0; i < count; i++) begin
      load_queue.push_back(stored[i]);
      load_pending++;
    end
  endtask

  // Set 2 as set 1 with no pair kept: each result carries its record's
  // index and a zero force
  function automatic void derive_no_pair_set();
    for (int i = 0; i < COUNT_FIELDS; i++) counts_2[i] = counts_1[i];
    counts_2[COUNT_KEPT] = '0;
    counts_2[COUNT_NEAR] = '0;
    for (int i = 0; i < MAX_REGS; i++) regs_2[i] = regs_1[i];
    for (int i = 0; i < count_of(1, COUNT_RECORDS); i++) begin
      stream_2[i] = stream_1[i];
      forces_2[i] = {result_index(forces_1[i]), 96'd0};
    end
  endfunction

  task automatic print_throughput(input int set, input string prefix);
    int     window;
    window = last_accept_cycle - first_accept_cycle + 1;
    if (first_accept_cycle < 0 || window <= 0) begin
      fail("no accepted atoms to measure");
      return;
    end
    $display("BENCH INFO %0d atoms in %0d cycles, atom_in_ready low in %0d of them",
             accepted - run_accept_base, window, ready_low_cycles);
    $display("BENCH INFO longest gap between passes %0d cycles", pass_gap_longest);
    $display("FIGURE %satoms_per_cycle %0.4f", prefix, real'(accepted - run_accept_base) / real'(window));
    if (prefix == "") begin
      $display("FIGURE interactions_per_cycle %0.4f", real'(count_of(set, COUNT_KEPT)) / real'(window));
      $display("FIGURE cycles %0d", window);
    end
  endtask

  function automatic int pass_length(input int set, input int pass);
    return pass_end(set, pass) - (pass == 0 ? -1 : pass_end(set, pass - 1));
  endfunction

  // Position of the last record of a pass
  function automatic int pass_end(input int set, input int pass);
    int seen;
    seen = 0;
    for (int i = 0; i < count_of(set, COUNT_RECORDS); i++) begin
      if (atom_last(stream_record(set, i))) begin
        if (seen == pass) return i;
        seen++;
      end
    end
    return count_of(set, COUNT_RECORDS) - 1;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Assertion and release fall between clock edges on purpose.
  task automatic assert_clk_reset();
    @(posedge clk);
    #0.31;
    drop_clk_reset();
  endtask

  // rst_n falls now, and the bench drops what the reset abandons
  task automatic drop_clk_reset();
    rst_n = 1'b0;
    shadow[REG_RUN] = '0;
    load_pointer = 0;
    passes_allowed = lasts_accepted;
    run_boundaries.delete();
    run_certain = 1'b0;
    west_queue.delete();
    west_pending = 0;
    east_index_queue.delete();
    east_expect.delete();
    load_queue.delete();
    load_pending = 0;
    unload_expect.delete();
    unload_pending = 0;
    first_accept_cycle = -1;
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #0.27;
    rst_n = 1'b1;
  endtask

  // Handshake at the reset edge
  // Returns 0.31 ns into a cycle in which the port is ready and offered a
  // record, which the next edge would take.
  localparam int PORT_NONE  = 0;
  localparam int PORT_WEST  = 1;
  localparam int PORT_NORTH = 2;

  task automatic wait_handshake(input int port);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #0.31;
      if (port == PORT_NONE) break;
      if (port == PORT_WEST && atom_in_ready === 1'b1 && atom_valid_true && west_real) break;
      if (port == PORT_NORTH && load_ready === 1'b1 && load_valid_true) break;
      if (++waited > 2000) begin
        fail($sformatf("no handshake on port %0d in 2000 cycles to reset on", port));
        break;
      end
    end
  endtask

  // The ready itself is judged at the reset edge by reset_quiet
  function automatic void check_handshake_offered(input int port, input string what);
    if ((port == PORT_WEST && !reset_edge_atom_valid) || (port == PORT_NORTH && !reset_edge_load_valid))
      fail($sformatf("%s: no record was offered at the reset edge, so the ready went unchecked", what));
  endfunction

  task automatic reset_on_handshake(input int port, input string what);
    wait_handshake(port);
    drop_clk_reset();
    repeat (3) @(posedge clk);
    release_clk_reset();
    check_handshake_offered(port, what);
  endtask

  // With test_mode at 1 rst_n reaches the registers straight from the pin,
  // so one edge with rst_n low resets the clk domain (Oolong-PIE Interface,
  // section 5.3). test_mode returns to 0 after the second edge that follows
  // the release, once the synchronizer has released too.
  task automatic test_mode_reset(input int port = PORT_NONE);
    logic [1:0] valids_before;

    @(posedge clk);
    #0.31;
    test_mode = 1'b1;
    wait_handshake(port);
    valids_before = {force_out_valid, unload_valid};
    drop_clk_reset();

    // Readies 0 from the fall of rst_n, valids held until the reset edge
    @(negedge clk);
    if ({atom_in_ready, load_ready} !== 2'b00)
      fail($sformatf("readies not 0 from the fall of rst_n with test_mode at 1: atom_in_ready %b, load_ready %b",
                     atom_in_ready, load_ready));
    if ({force_out_valid, unload_valid} !== valids_before)
      fail($sformatf("valids changed before the reset edge with test_mode at 1: force_out_valid, unload_valid %b, were %b",
                     {force_out_valid, unload_valid}, valids_before));
    release_clk_reset();
    check_handshake_offered(port, "test-mode reset");

    // Quiet from the reset edge, and the load port open from the next edge
    // on, also once test_mode is back at 0
    if ({atom_in_ready, load_ready, force_out_valid, unload_valid} !== 4'b0)
      fail($sformatf("ports not quiet after the reset edge with test_mode at 1: atom_in_ready %b, load_ready %b, force_out_valid %b, unload_valid %b",
                     atom_in_ready, load_ready, force_out_valid, unload_valid));
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge clk);
      #0.31;
      if (load_ready !== 1'b1)
        fail($sformatf("north: load_ready is not 1 at edge %0d after the test-mode reset, test_mode %b", edge_number, test_mode));
      if (edge_number == 2) test_mode = 1'b0;
    end
  endtask

  // Register access over a clk reset
  // reg_ack after the third cfg_clk edge that follows the fall of rst_n
  // tells the outcome: at 1 the access was acknowledged and is subject to the
  // reset, at 0 it is pending and is performed once after the release
  // (Oolong-PIE Interface, section 5.1).
  localparam int  RESET_TAKEN_EDGES = 3;
  localparam real CFG_PERIOD_NS     = 4.0;

  // The host keeps reg_req up for a while after reg_ack, so that an
  // acknowledged access that the block performs again after the release
  // shows in its outcome.
  localparam int  ACK_HOLD_EDGES    = 10;

  // An idle access is performed at the third clk edge after reg_req rises.
  // A reset 2.35 ns after reg_req falls just after that edge and is taken
  // before the acknowledge reaches cfg_clk, so the access is pending.
  localparam real FALL_AFTER_PERFORM_NS = 2.35;

  // The request waits for a cfg_clk edge that puts the fall of rst_n 0.1 to
  // 0.4 ns after a clk edge, ahead of the ready probe, and the clk edge that
  // takes the reset 0.1 ns or more from any cfg_clk edge.
  task automatic access_over_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                   input real fall_ns, output bit acknowledged, output logic [31:0] rdata);
    real fall_phase;
    real take_phase;
    int  tries;

    // Phase
    tries = 0;
    forever begin
      @(posedge cfg_clk);
      fall_phase = $realtime + HOST_SKEW_NS + fall_ns - clk_rise_time;
      while (fall_phase >= clk_period) fall_phase -= clk_period;
      take_phase = HOST_SKEW_NS + fall_ns - fall_phase + clk_period;
      while (take_phase >= CFG_PERIOD_NS) take_phase -= CFG_PERIOD_NS;
      if (fall_phase >= 0.1 && fall_phase <= 0.4 && take_phase >= 0.1 && take_phase <= CFG_PERIOD_NS - 0.1)
        break;
      if (++tries >= 40) begin
        fail($sformatf("no cfg_clk edge in 40 gives a reset %0.2f ns after reg_req early in a clk cycle", fall_ns));
        break;
      end
    end

    // Request
    #(HOST_SKEW_NS);
    host_reading = !write;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;

    // Reset
    #(fall_ns);
    drop_clk_reset();
    fork
      begin
        #(2.0 * clk_period);
        rst_n = 1'b1;
      end
    join_none

    // Outcome
    repeat (RESET_TAKEN_EDGES) @(posedge cfg_clk);
    #(HOST_SKEW_NS);
    acknowledged = reg_ack;

    wait_ack(1'b1);
    rdata          = reg_rdata;
    host_ack_cycle = cycle;
    repeat (ACK_HOLD_EDGES) @(posedge cfg_clk);
    drop_request();
    wait_ack(1'b0);
  endtask

  task automatic assert_cfg_reset();
    @(posedge cfg_clk);
    #1.13;
    cfg_rst_n = 1'b0;
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #1.71;
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    repeat (20) @(posedge clk);
    #0.2;
    cfg_rst_n = 1'b1;
    #0.4;
    rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    check_read(REG_ID, ID_VALUE, "ID");
    check_read(REG_STATUS, 32'd0, "STATUS after reset");
    check_read(REG_RUN, 32'd0, "RUN after reset");
    check_read(REG_PASS_DONE, 32'd0, "PASS_DONE after reset");
    check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_single(input string figure_prefix);
    read_case(1);
    prepare(1);
    start_run(1);
    finish_run(1);
    if (figure_prefix != "none") print_throughput(1, figure_prefix);
    unload_and_check(1);
  endtask

  task automatic test_backpressure();
    read_case(1);
    west_gap_pct     = 25;
    west_hold        = 1'b0;
    unload_ready_pct = 60;
    prepare(1);
    wait_mark = accepted + pass_end(1, 0) / 2 + 1;
    fork
      begin
        int     mark_before;
        wait (accepted >= wait_mark);
        east_stall = 1'b1;
        mark_before = accepted;
        repeat (300) @(posedge clk);
        $display("BENCH INFO force_out_ready held at 0 for 400 cycles from atom %0d, %0d accepted in the first 300",
                 mark_before - run_accept_base, accepted - mark_before);
        mark_before = accepted;
        repeat (100) @(posedge clk);
        if (accepted != mark_before)
          fail($sformatf("west: %0d atoms accepted after 300 cycles of force_out_ready at 0",
                         accepted - mark_before));
        if (force_out_valid !== 1'b1) fail("east: no result waiting at the end of the stall");
        east_stall     = 1'b0;
        east_ready_pct = 50;
      end
    join_none
    start_run(1);
    finish_run(1);
    unload_and_check(1);
  endtask

  // force_out_ready is held low from just before the end of each of the
  // first passes, so that the next passes meet a bank still waiting to be sent.
  // The filter holds a pass only for the bank of its own parity. When a short
  // pass ends inside a stall, every tile takes atoms of the next pass into the
  // other bank, so more of them are accepted than the input FIFO and the
  // words that follow broadcast_stop can hold.
  localparam int BROADCAST_HELD = 18;
  localparam int SHORT_PASS     = 30;

  task automatic test_back_to_back();
    read_case(1);
    prepare(1);
    stall_marks.delete();
    for (int pass = 0; pass < count_of(1, COUNT_PASSES) && pass < 4; pass++)
      stall_marks.push_back(accepted + pass_end(1, pass) - 2);
    fork
      begin
        while (stall_marks.size() > 0) begin
          wait_mark = stall_marks.pop_front();
          wait (accepted >= wait_mark);
          east_stall = 1'b1;
          stall_from = accepted;
          stall_pass = lasts_accepted - run_lasts_base;
          repeat (250) @(posedge clk);
          stall_taken = accepted - run_accept_base - pass_end(1, stall_pass) - 1;
          $display("BENCH INFO force_out_ready held at 0 for 250 cycles from atom %0d, %0d accepted in it",
                   stall_from - run_accept_base, accepted - stall_from);
          if (lasts_accepted - run_lasts_base > stall_pass && pass_length(1, stall_pass) <= SHORT_PASS
              && pass_length(1, stall_pass + 1) > BROADCAST_HELD && stall_taken <= BROADCAST_HELD)
            fail($sformatf("west: %0d atoms of pass %0d accepted while the sums of pass %0d waited, at most %0d held before the filters",
                           stall_taken, stall_pass + 1, stall_pass, BROADCAST_HELD));
          east_stall = 1'b0;
        end
      end
    join_none
    start_run(1);
    finish_run(1);
    unload_and_check(1);
  endtask

  task automatic test_sweeps();
    read_case(1);
    read_case(2);
    unload_ready_pct = 70;
    west_idle_valid  = 1'b1;

    // A slow east port keeps the tiles backed up at the ends of the short
    // passes, so that load words of the next pass meet broadcast_stop.
    east_ready_pct   = 35;
    prepare(1);
    start_run(1);
    finish_run(1);
    unload_and_check(1);
    apply_regs(2);
    check_regs_read_back(2);
    start_run(2);
    finish_run(2);
    unload_and_check(2);
  endtask

  // The second run adds to the sums of the first, so one unload checks both
  task automatic test_faces();
    read_case(1);
    read_case(2);
    prepare(1);
    start_run(1);
    finish_run(1);
    apply_regs(2);
    start_run(2);
    finish_run(2);
    unload_and_check(2);
  endtask

  // --------------------------------------------------------------------------
  // registers: writes and commands held behind runs
  // --------------------------------------------------------------------------
  task automatic test_registers();
    logic [43:0] entry;
    int          run_end;

    read_case(1);
    read_case(2);
    west_idle_valid = 1'b1;

    // Field masks, unlisted addresses and command rules, ahead of the case's
    // own writes
    reg_write_word(REG_CUTOFF_SQ, 32'hFFFF_FFFF);
    check_read(REG_CUTOFF_SQ, 32'h0003_FFFF, "CUTOFF_SQ unlisted bits");
    reg_write_word(REG_NEAR_SHIFT, 32'hFFFF_FFF6);
    check_read(REG_NEAR_SHIFT, 32'h0000_0016, "NEAR_SHIFT unlisted bits");
    reg_write_word(12'h00B, 32'h1234_5678);
    check_read(12'h00B, 32'd0, "unlisted address 0x00B");
    check_read(12'h7FF, 32'd0, "unlisted address 0x7FF");
    check_read(REG_CONTROL, 32'd0, "CONTROL");
    reg_write_word(REG_RUN, 32'h0000_0005);
    reg_write_word(REG_CONTROL, CMD_START);
    repeat (60) @(posedge clk);
    check_read(REG_STATUS, 32'd0, "STATUS after START with pass count 0");
    reg_write_word(REG_CONTROL, CMD_CLEAR | CMD_UNLOAD);
    check_read(REG_STATUS, STATUS_CLEAR, "STATUS just after CLEAR and UNLOAD in one write");
    prepare(1);
    check_regs_read_back(1);

    // Run 1: reads, a load and the second set's first write behind it
    start_run(1);
    wait_mark = run_accept_base + 8;
    wait (accepted >= wait_mark);
    check_read(REG_ID, ID_VALUE, "ID during run 1");
    check_read(REG_STATUS, STATUS_RUN, "STATUS during run 1");
    check_read(REG_RUN, run_value, "RUN during run 1");
    check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR during run 1");
    check_read(REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ), "CUTOFF_SQ during run 1");
    check_near_rising(1, "during run 1");
    for (int i = 0; i < 32; i++) begin
      load_queue.push_back(stored[i]);
      load_pending++;
    end
    entry = reg_entry(2, 0);
    background_write(entry[43:32], entry[31:0]);
    wait_mark = run_lasts_base + run_passes(1);
    wait (background_done || lasts_accepted >= wait_mark);
    if (background_done) fail("register: a write during run 1 was acknowledged before its last record");
    wait (background_done);
    if (east_index_queue.size() != 0)
      fail("register: a write during run 1 was acknowledged before its last result");
    check_read(REG_STATUS, 32'd0, "STATUS after the held write");
    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after run 1");
    check_read(REG_PASS_DONE, run_passes(1), "PASS_DONE after run 1");
    if (east_expect.size() != 0 || run_results != count_of(1, COUNT_RECORDS))
      fail($sformatf("run 1 gave %0d results, the case has %0d", run_results, count_of(1, COUNT_RECORDS)));
    wait (load_pending == 0);
    check_read(REG_LOAD_PTR, 32'd32, "LOAD_PTR after 32 loads behind run 1");
    if (entry[43:32] == REG_RUN) run_value = entry[31:0] & read_mask(REG_RUN);
    for (int i = 1; i < count_of(2, COUNT_WRITES); i++) begin
      entry = reg_entry(2, i);
      if (entry[43:32] == REG_RUN) run_value = entry[31:0] & read_mask(REG_RUN);
      reg_write_word(entry[43:32], entry[31:0]);
    end
    check_regs_read_back(2);
    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after the loads and writes behind run 1");

    // Run 2, with the START of run 3 written during it. The START is
    // performed as soon as run 2 ends, so the count of run 2 is never seen
    // whole.
    start_run(2);
    wait_mark = run_accept_base + 2;
    wait (accepted >= wait_mark);
    check_read(REG_STATUS, STATUS_RUN, "STATUS during run 2");
    check_read(REG_RUN, run_value, "RUN during run 2");
    check_read(REG_NEAR_SQ, reg_value(2, REG_NEAR_SQ), "NEAR_SQ during run 2");
    check_near_rising(2, "during run 2");
    run_end = run_lasts_base + run_passes(2);
    queue_stream(2);
    passes_allowed += run_passes(2);
    run_boundaries.push_back(passes_allowed);
    reg_write_word(REG_CONTROL, CMD_START);
    mark_run_started();
    if (lasts_accepted < run_end)
      fail("register: START during run 2 was acknowledged before its last record");

    // Run 3 repeats run 2, with UNLOAD and then CLEAR written during it
    run_end += run_passes(2);
    for (int i = 0; i < STORED_ATOMS; i++) begin
      unload_expect.push_back(sum_sub(sum_add(sum_word(2, i), sum_word(2, i)), sum_word(1, i)));
      unload_pending++;
    end
    unload_ready_pct = 70;
    reg_write_word(REG_CONTROL, CMD_UNLOAD);
    if (lasts_accepted < run_end)
      fail("register: UNLOAD during run 3 was acknowledged before its last record");
    check_read(REG_STATUS, STATUS_UNLOAD, "STATUS during the unload");
    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT after run 3, during the unload");
    reg_write_word(REG_CONTROL, CMD_CLEAR);
    if (unload_pending != 0) fail("register: CLEAR during the unload was acknowledged before its end");
    check_read(REG_STATUS, STATUS_CLEAR, "STATUS during the clear");
    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT during the clear");
    unload_ready_pct = 100;

    // Run 4 repeats run 2 after the clear, with CLEAR written during it
    start_run(2);
    wait_mark = run_accept_base + 2;
    wait (accepted >= wait_mark);
    reg_write_word(REG_CONTROL, CMD_CLEAR);
    if (lasts_accepted < run_lasts_base + run_passes(2))
      fail("register: CLEAR during run 4 was acknowledged before its last record");
    for (int i = 0; i < STORED_ATOMS; i++) begin
      unload_expect.push_back('0);
      unload_pending++;
    end
    reg_write_word(REG_CONTROL, CMD_UNLOAD);
    wait_unload();
    wait_mark = cycle + 2000;
    while (east_index_queue.size() != 0 && cycle < wait_mark) @(posedge clk);
    if (east_index_queue.size() != 0 || east_expect.size() != 0)
      fail("runs 2 to 4 left results outstanding");
    check_read(REG_PASS_DONE, run_passes(2), "PASS_DONE after run 4");
    check_read(REG_STATUS, 32'd0, "STATUS at the end");
    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT after run 4");

    // Only LOAD_RESTART moves the load pointer back
    check_read(REG_LOAD_PTR, 32'd32, "LOAD_PTR after the runs, clears and unloads");
    reg_write_word(REG_CONTROL, CMD_LOAD_RESTART);
    check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after LOAD_RESTART");

    // START with a pass count of 0 keeps the count of the last run
    reg_write_word(REG_RUN, run_value & 32'hFFFF_00FF);
    reg_write_word(REG_CONTROL, CMD_START);
    repeat (60) @(posedge clk);
    check_read(REG_STATUS, 32'd0, "STATUS after the last START with pass count 0");
    check_read(REG_NEAR_COUNT, near_total(2), "NEAR_COUNT after START with pass count 0");
  endtask

  // Last value written to a register by a set, masked as it reads
  function automatic logic [31:0] reg_value(input int set, input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < count_of(set, COUNT_WRITES); i++)
      if (reg_entry(set, i)[43:32] == address) value = reg_entry(set, i)[31:0] & read_mask(address);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // reset_clk: rst_n alone in mid-pass and mid-access
  // --------------------------------------------------------------------------
  // Loads after the test-mode reset write stored atoms 0 to 95 again with
  // their own records. The cluster case runs on block 3, whose atoms are
  // kept over the reset.
  localparam int TEST_RESET_LOADS = 96;

  // Rise of NEAR_COUNT between two reads that shows near pairs flowing
  localparam int NEAR_FLOWING = 8;

  task automatic test_reset_clk();
    int          release_cycle;
    int          mark_results;
    logic [31:0] near_earlier;
    bit          acknowledged;
    logic [31:0] data;

    read_case(1);

    // Mid-pass, with a write held by the run and pending over the reset, and
    // rst_n falling in a cycle in which the west port takes a record
    prepare(1);
    start_run(1);
    wait_mark = run_accept_base + pass_end(1, 0) / 2 + 1;
    wait (accepted >= wait_mark);
    background_write(REG_CUTOFF_SQ, 32'h0001_2345);
    repeat (6) @(posedge cfg_clk);
    wait_handshake(PORT_WEST);
    drop_clk_reset();
    for (int i = 0; i < 8; i++) west_queue.push_back(junk_word(west_random));
    repeat (40) @(posedge clk);
    if (background_done) fail("register: the held write was acknowledged during the clk reset");
    release_clk_reset();
    release_cycle = cycle;
    check_handshake_offered(PORT_WEST, "west, mid-pass reset");
    west_queue.delete();
    wait (background_done);
    if (background_ack < release_cycle) fail("register: the held write was acknowledged before the release");
    check_read(REG_CUTOFF_SQ, 32'h0001_2345, "CUTOFF_SQ written over the reset");
    check_read(REG_RUN, 32'd0, "RUN after the reset");
    check_read(REG_STATUS, 32'd0, "STATUS after the reset");
    check_read(REG_PASS_DONE, 32'd0, "PASS_DONE after the reset");
    check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after the reset");
    check_read(REG_NEAR_COUNT, 32'd0, "NEAR_COUNT after the reset");

    // UNLOAD performed by the clk side, reset before the acknowledge
    // A CLEAR first sets every word to 0. The reset falls just after the
    // perform, so the UNLOAD is pending and sends its 1,024 words once after
    // the release; the port is held until then.
    reg_write_word(REG_CONTROL, CMD_CLEAR);
    wait_idle("the CLEAR ahead of the UNLOAD cut by the reset");
    unload_stall = 1'b1;
    unload_free  = 1'b1;
    access_over_reset(1'b1, REG_CONTROL, CMD_UNLOAD, FALL_AFTER_PERFORM_NS, acknowledged, data);
    unload_free = 1'b0;
    if (acknowledged) begin
      fail("register: an UNLOAD reset just after its perform was acknowledged, it must be pending");
    end else begin
      note("the UNLOAD cut by the reset was pending, with reg_ack 0 at the third cfg_clk edge after rst_n fell");
      expect_zero_unload();
    end
    unload_stall = 1'b0;
    wait_unload();
    check_read(REG_STATUS, 32'd0, "STATUS after an UNLOAD cut by the reset");

    // START acknowledged, reset while the request is still up
    reg_write_word(REG_RUN, 32'h0000_0100);
    passes_allowed = lasts_accepted + 1;
    raise_request(1'b1, REG_CONTROL, CMD_START);
    wait_ack(1'b1);
    assert_clk_reset();
    repeat (20) @(posedge cfg_clk);
    if (reg_ack !== 1'b1) fail("register: an acknowledged access lost reg_ack in the clk reset");
    release_clk_reset();
    repeat (5) @(posedge cfg_clk);
    drop_request();
    wait_ack(1'b0);
    check_read(REG_STATUS, 32'd0, "STATUS after a START cut by the reset");

    // Write issued inside the reset, then accesses in the first cfg_clk
    // cycle after the release
    assert_clk_reset();
    repeat (4) @(posedge clk);
    background_write(REG_NEAR_SQ, 32'h0000_0777);
    repeat (40) @(posedge clk);
    if (background_done) fail("register: a write issued in the clk reset was acknowledged before the release");
    release_clk_reset();
    wait (background_done);
    check_read(REG_NEAR_SQ, 32'h0000_0777, "NEAR_SQ written inside the reset");
    assert_clk_reset();
    repeat (25) @(posedge clk);
    release_clk_reset();
    reg_write_word(REG_RUN, 32'h0000_2A13);
    check_read(REG_RUN, 32'h0000_2A13, "RUN written in the first cycle after the release");
    assert_clk_reset();
    repeat (25) @(posedge clk);
    release_clk_reset();
    check_read(REG_ID, ID_VALUE, "ID read in the first cycle after the release");
    check_read(REG_RUN, 32'd0, "RUN after the second reset");

    // Pending RUN write
    access_over_reset(1'b1, REG_RUN, 32'h0000_0C07, FALL_AFTER_PERFORM_NS, acknowledged, data);
    if (acknowledged) fail("register: a RUN write reset just after its perform was acknowledged, it must be pending");
    note_write(REG_RUN, 32'h0000_0C07);
    check_read(REG_RUN, 32'h0000_0C07, "RUN written pending over the reset");

    // Pending RUN read
    // RUN holds a value first, which the reset clears
    reg_write_word(REG_RUN, 32'h0000_0C07);
    access_over_reset(1'b0, REG_RUN, 32'd0, FALL_AFTER_PERFORM_NS, acknowledged, data);
    if (acknowledged) fail("register: a RUN read reset just after its perform was acknowledged, it must be pending");
    if (data !== 32'd0)
      fail($sformatf("register: RUN read pending over the reset returned %h, expected 0, its value after the release", data));

    // RUN write, reset 6 ns in
    // rst_n falls after the perform and before reg_ack rises, but the edge
    // that takes the reset is the one at which reg_ack rises: the write comes
    // through acknowledged and cleared, though reg_ack was 0 when rst_n fell
    // and when it rose again. The check follows reg_ack, as a host does.
    access_over_reset(1'b1, REG_RUN, 32'h0000_0C07, 6.0, acknowledged, data);
    note($sformatf("a RUN write with rst_n falling 6 ns after reg_req came through %s",
                   acknowledged ? "acknowledged" : "pending"));
    if (!acknowledged) note_write(REG_RUN, 32'h0000_0C07);
    check_read(REG_RUN, acknowledged ? 32'd0 : 32'h0000_0C07, "RUN written with rst_n falling 6 ns after reg_req, as reg_ack told");

    // Acknowledged RUN write
    // reg_ack is seen before rst_n falls and the request stays up past the
    // release: the write is subject to the reset and is not performed again.
    raise_request(1'b1, REG_RUN, 32'h0000_0C07);
    wait_ack(1'b1);
    assert_clk_reset();
    repeat (RESET_TAKEN_EDGES + 1) @(posedge cfg_clk);
    release_clk_reset();
    repeat (ACK_HOLD_EDGES) @(posedge cfg_clk);
    if (reg_ack !== 1'b1) fail("register: a RUN write acknowledged before the clk reset lost reg_ack");
    drop_request();
    wait_ack(1'b0);
    check_read(REG_RUN, 32'd0, "RUN written and acknowledged before the reset");

    // Load handshakes at reset
    queue_loads(64);
    reset_on_handshake(PORT_NORTH, "north, clk reset");
    queue_loads(64);
    test_mode_reset(PORT_NORTH);
    check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after the loads cut by the resets");

    // Run on the stored atoms, tables and box kept over the resets, with
    // only the registers that the episodes changed written again
    reg_write_word(REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ));
    reg_write_word(REG_NEAR_SQ, reg_value(1, REG_NEAR_SQ));
    run_value = reg_value(1, REG_RUN);
    reg_write_word(REG_RUN, run_value);
    start_run(1);

    // A tester's reset in mid-pass: one clk edge with rst_n low and
    // test_mode at 1. The east port is held first and then freed, so that
    // the partial FIFOs are full and credits are being returned at the
    // reset edge.
    wait_mark = run_accept_base + pass_end(1, 0) / 4;
    wait (accepted >= wait_mark);
    east_stall = 1'b1;
    repeat (20) @(posedge clk);
    mark_results = results;
    east_stall = 1'b0;
    wait (results >= mark_results + 3);
    test_mode_reset();
    check_read(REG_RUN, 32'd0, "RUN after the test-mode reset");
    check_read(REG_STATUS, 32'd0, "STATUS after the test-mode reset");
    check_read(REG_PASS_DONE, 32'd0, "PASS_DONE after the test-mode reset");
    check_read(REG_LOAD_PTR, 32'd0, "LOAD_PTR after the test-mode reset");
    check_read(REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ), "CUTOFF_SQ kept over the test-mode reset");

    // First transfers after it: loads below the run's block, then the pass
    // again on the kept atoms and tables after a clear, with the east port
    // held long enough for every partial FIFO to fill, so that a tile left
    // with a wrong credit count overruns its FIFO
    for (int i = 0; i < TEST_RESET_LOADS; i++) begin
      load_queue.push_back(stored[i]);
      load_pending++;
    end
    reg_write_word(REG_RUN, run_value);
    reg_write_word(REG_CONTROL, CMD_CLEAR);
    wait (load_pending == 0);
    check_read(REG_LOAD_PTR, TEST_RESET_LOADS, "LOAD_PTR after the loads that follow the test-mode reset");
    wait_mark = accepted + pass_end(1, 0) / 4;
    fork
      begin
        wait (accepted >= wait_mark);
        east_stall = 1'b1;
        repeat (60) @(posedge clk);
        if (force_out_valid !== 1'b1) fail("east: no result waiting at the end of the stall after the test-mode reset");
        east_stall = 1'b0;
      end
    join_none
    start_run(1);
    finish_run(1);
    unload_and_check(1);

    // Pending CLEAR
    // The run left its sums in the memory, so words that a lost CLEAR leaves
    // are not 0.
    access_over_reset(1'b1, REG_CONTROL, CMD_CLEAR, FALL_AFTER_PERFORM_NS, acknowledged, data);
    if (acknowledged) fail("register: a CLEAR reset just after its perform was acknowledged, it must be pending");
    expect_zero_unload();
    reg_write_word(REG_CONTROL, CMD_UNLOAD);
    wait_unload();
    check_read(REG_STATUS, 32'd0, "STATUS after the unload that follows a CLEAR cut by the reset");

    // Kept setting over the reset
    // rst_n falls 3 ns after reg_req, before the write has reached every
    // tile. The case files hold results for the case's own cutoff alone, so
    // the write is CUTOFF_SQ 0, which keeps no pair: every result must carry
    // its record's index and a zero force.
    access_over_reset(1'b1, REG_CUTOFF_SQ, 32'd0, 3.0, acknowledged, data);
    if (acknowledged) fail("register: a CUTOFF_SQ write reset before it reached every tile was acknowledged");
    note_write(REG_CUTOFF_SQ, 32'd0);
    check_read(REG_CUTOFF_SQ, 32'd0, "CUTOFF_SQ written over the reset");
    derive_no_pair_set();
    reg_write_word(REG_RUN, run_value);
    start_run(2);
    finish_run(2);

    // Kept setting acknowledged first
    // The case's cutoff again, reset once reg_ack is seen, so the results of
    // the next run, up to the second tester's reset, must be the case's.
    raise_request(1'b1, REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ));
    wait_ack(1'b1);
    assert_clk_reset();
    repeat (RESET_TAKEN_EDGES + 1) @(posedge cfg_clk);
    release_clk_reset();
    repeat (ACK_HOLD_EDGES) @(posedge cfg_clk);
    if (reg_ack !== 1'b1) fail("register: a CUTOFF_SQ write acknowledged before the clk reset lost reg_ack");
    drop_request();
    wait_ack(1'b0);
    note_write(REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ));
    check_read(REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ), "CUTOFF_SQ acknowledged before the reset");
    reg_write_word(REG_RUN, run_value);

    // A second tester's reset, once near pairs flow, so that requests are
    // in the crossbar's center registers at the reset edge. The first one
    // falls where the cluster case has none, early in its stream. rst_n
    // falls in a cycle in which the west port takes a record.
    start_run(1);
    forever begin
      near_earlier = near_before;
      check_near_rising(1, "before the second test-mode reset");
      if (near_before >= near_earlier + NEAR_FLOWING) break;
      if (lasts_accepted >= run_lasts_base + run_passes(1)) begin
        fail("no near pairs flowing before the second test-mode reset");
        break;
      end
    end
    test_mode_reset(PORT_WEST);
    check_read(REG_NEAR_COUNT, 32'd0, "NEAR_COUNT after a test-mode reset amid near pairs");
  endtask

  // --------------------------------------------------------------------------
  // reset_cfg: cfg_rst_n alone in mid-pass and mid-access
  // --------------------------------------------------------------------------
  // Kept write given up in a cfg reset
  // A CUTOFF_SQ write of the value it holds waits for a CLEAR, and the host
  // gives it up in a reset of cfg_clk that falls 0.3 ns before the give-up
  // edge and ends 1 ns after it. A NEAR_SQ write follows on the next edge.
  // The clear ends about 59 cfg_clk cycles after the CLEAR's request, so the
  // rounds put the give-up edge 58 to 60 cycles after it, each from eight clk
  // phases. In some the clk side performs the held write in the last clk
  // cycles before it sees the request fall, and the NEAR_SQ write must still
  // wait for every tile (register monitor).
  localparam int GIVE_UP_FIRST  = 58;
  localparam int GIVE_UP_LAST   = 60;
  localparam int GIVE_UP_PHASES = 8;

  task automatic give_up_kept_write(input int give_up_edge, input int phase);
    real         clk_phase;
    realtime     clear_time;
    logic [31:0] near_value;
    int          edges;

    // CLEAR from an edge at the round's clk phase
    do begin
      @(posedge cfg_clk);
      clk_phase = $realtime - clk_rise_time;
    end while (clk_phase < phase * clk_period / GIVE_UP_PHASES
               || clk_phase >= (phase + 1) * clk_period / GIVE_UP_PHASES);
    host_edge_time = $realtime;
    clear_time     = $realtime;
    reg_write_word(REG_CONTROL, CMD_CLEAR);

    // Held write, given up
    raise_request(1'b1, REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ));
    do @(posedge cfg_clk); while ($realtime < clear_time + (give_up_edge - 1) * CFG_PERIOD_NS - 0.1);
    #(CFG_PERIOD_NS - 0.3);
    cfg_rst_n = 1'b0;
    drop_request();
    #(1.0 - HOST_SKEW_NS);
    cfg_rst_n = 1'b1;

    // Next write
    near_value = 32'h0000_1000 + 32'(give_up_edge * 16 + phase);
    @(posedge cfg_clk);
    host_edge_time = $realtime;
    raise_request(1'b1, REG_NEAR_SQ, near_value);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 100);
    #(HOST_SKEW_NS);
    reg_req = 1'b0;
    wait_ack(1'b0);
    note_write(REG_NEAR_SQ, near_value);
    note($sformatf("NEAR_SQ written after a CUTOFF_SQ write given up %0d cfg_clk cycles after a CLEAR, clk phase %0d: reg_ack seen %0d edges after reg_req",
                   give_up_edge, phase, edges));
  endtask

  task automatic test_reset_cfg();
    int     mark_before;
    int     waited;

    read_case(1);
    west_idle_valid = 1'b1;
    prepare(1);
    start_run(1);
    wait_mark = run_accept_base + pass_end(1, 0) / 2 + 1;
    wait (accepted >= wait_mark);

    // UNLOAD held by the run, request up over the cfg reset
    expect_unload(1);
    background_write(REG_CONTROL, CMD_UNLOAD);
    repeat (5) @(posedge cfg_clk);
    assert_cfg_reset();
    repeat (12) @(posedge cfg_clk);
    release_cfg_reset();
    wait (background_done);
    if (lasts_accepted < run_lasts_base + run_passes(1))
      fail("register: the UNLOAD held by the run was acknowledged before the run's last record");
    wait_mark = cycle + 2000;
    while (east_index_queue.size() > 0 && cycle < wait_mark) @(posedge clk);
    if (east_index_queue.size() != 0 || east_expect.size() != 0 || run_results != count_of(1, COUNT_RECORDS))
      fail($sformatf("run gave %0d results, the case has %0d", run_results, count_of(1, COUNT_RECORDS)));
    wait_unload();
    check_read(REG_STATUS, 32'd0, "STATUS after the run and unload");
    check_read(REG_PASS_DONE, run_passes(1), "PASS_DONE after the run");
    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after the run with a cfg reset in it");

    // Acknowledge up when cfg_rst_n falls, request kept: the same access again
    expect_unload(1);
    raise_request(1'b1, REG_CONTROL, CMD_UNLOAD);
    wait_ack(1'b1);
    assert_cfg_reset();
    repeat (8) @(posedge cfg_clk);
    release_cfg_reset();
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1) fail("register: reg_ack did not rise again for the request kept over cfg_rst_n");
    drop_request();
    wait_ack(1'b0);
    wait_unload();
    repeat (150) @(posedge clk);

    // Request dropped inside the cfg reset: the UNLOAD runs at most once
    expect_unload(1);
    mark_before = unload_words;
    raise_request(1'b1, REG_CONTROL, CMD_UNLOAD);
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    drop_request();
    repeat (10) @(posedge cfg_clk);
    release_cfg_reset();
    repeat (200) @(posedge clk);
    if (unload_words == mark_before && unload_valid !== 1'b1) begin
      note("the UNLOAD whose request was dropped in the cfg reset did not take effect");
      unload_expect.delete();
      unload_pending = 0;
    end else begin
      note("the UNLOAD whose request was dropped in the cfg reset took effect");
      wait_unload();
    end
    repeat (150) @(posedge clk);

    // Accesses in the first cfg_clk cycle after the release
    assert_cfg_reset();
    repeat (6) @(posedge cfg_clk);
    release_cfg_reset();
    reg_write_word(REG_NEAR_SQ, 32'h0000_0ABC);
    check_read(REG_NEAR_SQ, 32'h0000_0ABC, "NEAR_SQ written in the first cycle after the release");
    assert_cfg_reset();
    repeat (6) @(posedge cfg_clk);
    release_cfg_reset();
    check_read(REG_ID, ID_VALUE, "ID read in the first cycle after the release");
    check_read(REG_STATUS, 32'd0, "STATUS at the end");
    check_read(REG_NEAR_COUNT, near_total(1), "NEAR_COUNT after the cfg resets and unloads");

    // Kept writes given up around the end of a clear
    for (int give_up_edge = GIVE_UP_FIRST; give_up_edge <= GIVE_UP_LAST; give_up_edge++)
      for (int phase = 0; phase < GIVE_UP_PHASES; phase++)
        give_up_kept_write(give_up_edge, phase);
    check_read(REG_CUTOFF_SQ, reg_value(1, REG_CUTOFF_SQ), "CUTOFF_SQ after the writes given up");
    check_read(REG_NEAR_SQ, 32'h0000_1000 + 32'(GIVE_UP_LAST * 16 + GIVE_UP_PHASES - 1),
               "NEAR_SQ after the writes that follow them");
    check_read(REG_STATUS, 32'd0, "STATUS after the clears");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : test_sequence
    #0;
    west_random   ^= 32'(seed) * 32'h9E37_79B9;
    east_random   ^= 32'(seed) * 32'h85EB_CA6B;
    load_random   ^= 32'(seed) * 32'hC2B2_AE35;
    unload_random ^= 32'(seed) * 32'h27D4_EB2F;
    host_random   ^= 32'(seed) * 32'h1656_67B1;
    $display("BENCH INFO test %s case %s seed %0d clk period %0.3f ns", test_name, case_name, seed, period_ns);
    build_aliases();
    alias_next = test_offset(test_name) % alias_address.size();

    power_up();

    case (test_name)
      "workload":     test_single("");
      "sorted":       test_single("sorted_");
      "cluster",
      "edges":        test_single("none");
      "backpressure": test_backpressure();
      "back_to_back": test_back_to_back();
      "sweeps":       test_sweeps();
      "faces":        test_faces();
      "registers":    test_registers();
      "reset_clk":    test_reset_clk();
      "reset_cfg":    test_reset_cfg();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    finish_bench();
  end

endmodule
