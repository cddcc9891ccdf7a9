// ============================================================================
// pie_window.sv : accumulation window, stored-atom sums, partial port
// ============================================================================

module pie_window
  import pie_pkg::*;
#(
  parameter  int FAR_LANES = 1,
  localparam int RESULTS   = FAR_LANES + 1,
  localparam int ENTRIES   = WINDOW_DEPTH,
  localparam int TARGETS   = 2 * SLOTS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Allocation from the filter
  input  logic                                alloc_valid,
  input  logic [LEG_TAG_W-1:0]                alloc_tag,
  input  logic [2:0]                          alloc_far_count,
  input  logic [2:0]                          alloc_near_count,
  input  logic                                alloc_bank,
  input  logic                                alloc_last,

  // Far results
  input  logic [FAR_LANES-1:0]                far_valid,
  input  logic [FAR_LANES-1:0][1:0]           far_slot,
  input  logic [FAR_LANES-1:0][LEG_TAG_W-1:0] far_tag,
  input  logic [FAR_LANES-1:0][PARTIAL_W-1:0] far_force,

  // Near result
  input  logic                                near_valid,
  input  logic [1:0]                          near_slot,
  input  logic [LEG_TAG_W-1:0]                near_tag,
  input  logic [PARTIAL_W-1:0]                near_force,

  // Partial port
  output logic                                partial_valid,
  output logic                                partial_kind,
  output logic [PARTIAL_W-1:0]                partial_data,
  input  logic                                partial_credit,

  // Filter feedback
  output logic                                retire,
  output logic                                bank_sent,
  output logic                                bank_sent_bank
);

  localparam int SUBSETS = 1 << RESULTS;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_held;
  logic [ENTRIES-1:0]                entry_bank;
  logic [ENTRIES-1:0]                entry_last;
  logic [ENTRIES-1:0][2:0]           far_left;
  logic [ENTRIES-1:0][2:0]           near_left;
  logic [ENTRIES-1:0][PARTIAL_W-1:0] entry_force;

  // --------------------------------------------------------------------------
  // Stage 1: group results by entry and by stored-atom sum
  // --------------------------------------------------------------------------
  // Up to three results arrive in one cycle and may share an entry or a sum.
  // Each result carries the total of all results that share its entry, and of
  // all that share its sum. The first result of each entry group updates the
  // entry, so an entry or a sum takes one value a cycle.
  logic [RESULTS-1:0]                result_valid;
  logic [RESULTS-1:0][LEG_TAG_W-1:0] result_tag;
  logic [RESULTS-1:0][1:0]           result_slot;
  logic [RESULTS-1:0][PARTIAL_W-1:0] result_force;
  logic [RESULTS-1:0][ENTRIES-1:0]   result_entry;
  logic [RESULTS-1:0]                result_bank;
  logic [RESULTS-1:0][2:0]           result_target;
  logic [RESULTS-1:0][TARGETS-1:0]   result_target_hit;
  logic [RESULTS-1:0]                result_entry_valid;
  logic [RESULTS-1:0]                result_first;
  logic [SUBSETS-1:0][PARTIAL_W-1:0] subset_total;
  logic [RESULTS-1:0][RESULTS-1:0]   same_entry;
  logic [RESULTS-1:0][RESULTS-1:0]   same_target;

  for (genvar i = 0; i < FAR_LANES; i++) begin : g_far_result
    assign result_valid[i] = far_valid[i];
    assign result_tag[i]   = far_tag[i];
    assign result_slot[i]  = far_slot[i];
    assign result_force[i] = far_force[i];
  end

  assign result_valid[FAR_LANES] = near_valid;
  assign result_tag[FAR_LANES]   = near_tag;
  assign result_slot[FAR_LANES]  = near_slot;
  assign result_force[FAR_LANES] = near_force;

  always_comb begin
    for (int i = 0; i < RESULTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        result_entry[i][e] = result_valid[i] && result_tag[i] == LEG_TAG_W'(e);
      end
      result_bank[i]        = |(result_entry[i] & entry_bank);
      result_entry_valid[i] = |(result_entry[i] & entry_valid);
      result_target[i]      = {result_bank[i], result_slot[i]};
      for (int k = 0; k < TARGETS; k++) begin
        result_target_hit[i][k] = result_valid[i] && result_target[i] == 3'(k);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < SUBSETS; m++) begin
      for (int a = 0; a < 3; a++) begin
        logic [FORCE_W-1:0] total;
        total = '0;
        for (int j = 0; j < RESULTS; j++) begin
          if (m[j]) total = total + result_force[j][a * FORCE_W +: FORCE_W];
        end
        subset_total[m][a * FORCE_W +: FORCE_W] = total;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RESULTS; i++) begin
      result_first[i] = 1'b1;
      for (int j = 0; j < RESULTS; j++) begin
        same_entry[i][j]  = (i == j) || (result_valid[j] && result_tag[j] == result_tag[i]);
        same_target[i][j] = (i == j) || (result_valid[j] && result_target[j] == result_target[i]);
        if (j < i && same_entry[i][j]) result_first[i] = 1'b0;
      end
    end
  end

  // Entries and sums see their selects as register outputs, so that the long
  // decode of a tag stays out of the stage 2 adders. The totals of a result
  // are read only where its group_first or group_target bit is set, which
  // needs the result valid, so each result's totals load through a clock
  // gate of their own only when it is valid.
  logic [RESULTS-1:0][ENTRIES-1:0]   group_entry;
  logic [RESULTS-1:0]                group_first;
  logic [RESULTS-1:0][TARGETS-1:0]   group_target;
  logic [RESULTS-1:0][PARTIAL_W-1:0] group_entry_total;
  logic [RESULTS-1:0][PARTIAL_W-1:0] group_target_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_entry  <= '0;
      group_first  <= '0;
      group_target <= '0;
    end else begin
      group_entry  <= result_entry;
      group_first  <= result_valid & result_first;
      group_target <= result_target_hit;
    end
  end

  for (genvar i = 0; i < RESULTS; i++) begin : g_group
    logic clk_group;

    pie_clock_gate u_gate_group (
      .clk         (clk),
      .enable      (result_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group) begin
      group_entry_total[i]  <= subset_total[same_entry[i]];
      group_target_total[i] <= subset_total[same_target[i]];
    end

    // A total is read only in the cycle after its result loaded it
    group_totals_loaded : assert property (@(posedge clk) disable iff (!rst_n)
      group_first[i] || (|group_target[i]) |-> $past(result_valid[i]));
  end

  // --------------------------------------------------------------------------
  // Stage 2: entry update ports
  // --------------------------------------------------------------------------
  // Each first result of a group reads its entry, adds the group total and
  // writes the entry back in the same cycle. An entry whose held flag is
  // clear reads as zero, so allocation needs no write of the force.
  logic [RESULTS-1:0][PARTIAL_W-1:0] port_read;
  logic [RESULTS-1:0][PARTIAL_W-1:0] port_sum;

  always_comb begin
    for (int p = 0; p < RESULTS; p++) begin
      port_read[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (group_entry[p][e] && entry_held[e]) port_read[p] = port_read[p] | entry_force[e];
      end
      for (int a = 0; a < 3; a++) begin
        port_sum[p][a * FORCE_W +: FORCE_W] = port_read[p][a * FORCE_W +: FORCE_W]
                                            + group_entry_total[p][a * FORCE_W +: FORCE_W];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_retire;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [RESULTS-1:0]   hit;
    logic [RESULTS-1:0]   write;
    logic [PARTIAL_W-1:0] write_data;
    logic [2:0]           far_hits;
    logic                 near_hit;
    logic                 allocate;
    logic                 clk_force;
    logic                 clk_state;

    always_comb begin
      write_data = '0;
      far_hits   = '0;
      for (int p = 0; p < RESULTS; p++) begin
        hit[p]   = group_entry[p][e];
        write[p] = hit[p] && group_first[p];
        if (write[p]) write_data = write_data | port_sum[p];
      end
      for (int p = 0; p < FAR_LANES; p++) begin
        far_hits = far_hits + 3'(hit[p]);
      end
    end

    assign near_hit = hit[FAR_LANES];
    assign allocate = alloc_valid && alloc_tag == LEG_TAG_W'(e);

    pie_clock_gate u_gate_force (
      .clk         (clk),
      .enable      (|write),
      .test_enable (scan_en),
      .gated_clk   (clk_force)
    );

    pie_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (allocate || (|hit)),
      .test_enable (scan_en),
      .gated_clk   (clk_state)
    );

    logic [PARTIAL_W-1:0] force_sum;
    logic [2:0]           far_count;
    logic [2:0]           near_count;
    logic                 bank;
    logic                 last;

    always_ff @(posedge clk_force) begin
      force_sum <= write_data;
    end

    always_ff @(posedge clk_state) begin
      if (allocate) begin
        far_count  <= alloc_far_count;
        near_count <= alloc_near_count;
        bank       <= alloc_bank;
        last       <= alloc_last;
      end else begin
        far_count  <= far_count - far_hits;
        near_count <= near_count - 3'(near_hit);
      end
    end

    assign entry_force[e] = force_sum;
    assign far_left[e]    = far_count;
    assign near_left[e]   = near_count;
    assign entry_bank[e]  = bank;
    assign entry_last[e]  = last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_held[e]  <= 1'b0;
      end else begin
        if (allocate)             entry_valid[e] <= 1'b1;
        else if (entry_retire[e]) entry_valid[e] <= 1'b0;
        if (allocate)             entry_held[e]  <= 1'b0;
        else if (|write)          entry_held[e]  <= 1'b1;
      end
    end

    assign entry_done[e] = entry_valid[e] && far_left[e] == '0 && near_left[e] == '0;

    entry_allocated_free: assert property (@(posedge clk) disable iff (!rst_n)
      allocate |-> !entry_valid[e]);

    entry_result_live: assert property (@(posedge clk) disable iff (!rst_n)
      (|hit) |-> entry_valid[e] && !allocate);

    entry_one_writer: assert property (@(posedge clk) disable iff (!rst_n)
      (write & (write - 1'b1)) == '0);

    entry_far_count_not_negative: assert property (@(posedge clk) disable iff (!rst_n)
      far_hits != '0 |-> far_hits <= far_left[e]);

    entry_near_count_not_negative: assert property (@(posedge clk) disable iff (!rst_n)
      near_hit |-> near_left[e] != '0);
  end

  // --------------------------------------------------------------------------
  // Stage 2: stored-atom sums, two banks of four
  // --------------------------------------------------------------------------
  // A sum whose held flag is clear reads as zero, which clears a bank after it
  // is sent without a write to its registers.
  logic [TARGETS-1:0]                sum_held;
  logic [TARGETS-1:0][PARTIAL_W-1:0] sum_force;
  logic [TARGETS-1:0]                sum_send;

  for (genvar k = 0; k < TARGETS; k++) begin : g_sum
    logic [RESULTS-1:0]   hit;
    logic [PARTIAL_W-1:0] decrement;
    logic [PARTIAL_W-1:0] base;
    logic [PARTIAL_W-1:0] stored;
    logic                 clk_sum;

    always_comb begin
      decrement = '0;
      for (int i = 0; i < RESULTS; i++) begin
        hit[i] = group_target[i][k];
        if (hit[i]) decrement = decrement | group_target_total[i];
      end
    end

    assign base = sum_held[k] ? sum_force[k] : '0;

    pie_clock_gate u_gate_sum (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (clk_sum)
    );

    always_ff @(posedge clk_sum) begin
      for (int a = 0; a < 3; a++) begin
        stored[a * FORCE_W +: FORCE_W] <= base[a * FORCE_W +: FORCE_W]
                                        - decrement[a * FORCE_W +: FORCE_W];
      end
    end

    assign sum_force[k] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n)           sum_held[k] <= 1'b0;
      else if (|hit)        sum_held[k] <= 1'b1;
      else if (sum_send[k]) sum_held[k] <= 1'b0;
    end

    sum_not_sent_while_updated: assert property (@(posedge clk) disable iff (!rst_n)
      !((|hit) && sum_send[k]));
  end

  // --------------------------------------------------------------------------
  // Stage 3: partial port
  // --------------------------------------------------------------------------
  logic [LEG_TAG_W-1:0] head;
  logic [ENTRIES-1:0]   head_entry;
  logic                 head_done;
  logic                 head_last;
  logic                 head_bank;
  logic [PARTIAL_W-1:0] head_force;
  logic [2:0]           credits;
  logic                 credit_return;
  logic                 has_credit;
  logic                 sending;
  logic                 send_bank;
  logic [1:0]           send_slot;
  logic                 send_sum;
  logic [2:0]           send_target;
  logic                 partial_load;
  logic [PARTIAL_W-1:0] partial_next;
  logic                 clk_partial;

  always_comb begin
    head_force = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_entry[e] = head == LEG_TAG_W'(e);
      if (head_entry[e] && entry_held[e]) head_force = head_force | entry_force[e];
    end
  end

  assign head_done = |(head_entry & entry_done);
  assign head_last = |(head_entry & entry_last);
  assign head_bank = |(head_entry & entry_bank);

  // A credit returned in the cycle before is spent at once, so that four
  // credits carry a partial each cycle around the reduction's loop.
  assign has_credit     = credits != '0 || credit_return;
  assign retire         = !sending && head_done && has_credit;
  assign send_sum       = sending && has_credit;
  assign send_target    = {send_bank, send_slot};
  assign partial_load   = retire || send_sum;
  assign bank_sent      = send_sum && send_slot == 2'd3;
  assign bank_sent_bank = send_bank;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_retire
    assign entry_retire[e] = retire && head_entry[e];
  end

  for (genvar k = 0; k < TARGETS; k++) begin : g_send
    assign sum_send[k] = send_sum && send_target == 3'(k);
  end

  always_comb begin
    if (sending) partial_next = sum_held[send_target] ? sum_force[send_target] : '0;
    else         partial_next = head_force;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= '0;
      credits       <= 3'd4;
      credit_return <= 1'b0;
      sending       <= 1'b0;
      send_bank     <= 1'b0;
      send_slot     <= '0;
      partial_valid <= 1'b0;
    end else begin
      credit_return <= partial_credit;
      credits       <= credits - 3'(partial_load) + 3'(credit_return);
      partial_valid <= partial_load;
      if (retire) begin
        head <= (head == LEG_TAG_W'(ENTRIES - 1)) ? '0 : head + 1'b1;
        if (head_last) begin
          sending   <= 1'b1;
          send_bank <= head_bank;
          send_slot <= '0;
        end
      end
      if (send_sum) begin
        send_slot <= send_slot + 1'b1;
        if (send_slot == 2'd3) sending <= 1'b0;
      end
    end
  end

  pie_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    partial_kind <= sending;
    partial_data <= partial_next;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  partial_spends_credit: assert property (@(posedge clk) disable iff (!rst_n)
    partial_load |-> credits != '0 || credit_return);

  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 3'd4);

  results_to_live_entries: assert property (@(posedge clk) disable iff (!rst_n)
    (result_valid & ~result_entry_valid) == '0);

endmodule
