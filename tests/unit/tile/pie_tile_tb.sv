// ============================================================================
// pie_tile_tb.sv : tile bench with crossbar loop-back and credits
// ============================================================================

module pie_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pie_pkg::*;

  parameter int NARROW_COUNT = NARROW_PIPELINES;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------
  localparam int TILE             = 5;
  localparam int SPINE_STAGES     = 5;
  localparam int CROSSBAR_STAGES  = 3;
  localparam int REDUCTION_DEPTH  = 4;
  localparam int WORDS_AFTER_STOP = 6;
  localparam int STALL_LIMIT      = 4000;
  localparam int CYCLE_LIMIT      = 200000;
  localparam int DRAIN_CYCLES     = 200;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         broadcast_valid;
  logic         broadcast_kind;
  logic [127:0] broadcast_data;
  logic         broadcast_stop;
  logic         partial_valid;
  logic         partial_kind;
  logic [95:0]  partial_data;
  logic         partial_credit;
  logic         xbar_out_valid;
  logic [109:0] xbar_out_data;
  logic         xbar_in_valid;
  logic [109:0] xbar_in_data;
  logic [7:0]   scan_out;

  always #0.4545 clk = !clk;

  pie_tile #(
    .NARROW_COUNT (NARROW_COUNT)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_id         (3'(TILE)),
    .broadcast_valid (broadcast_valid),
    .broadcast_kind  (broadcast_kind),
    .broadcast_data  (broadcast_data),
    .broadcast_stop  (broadcast_stop),
    .partial_valid   (partial_valid),
    .partial_kind    (partial_kind),
    .partial_data    (partial_data),
    .partial_credit  (partial_credit),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_data   (xbar_out_data),
    .xbar_in_valid   (xbar_in_valid),
    .xbar_in_data    (xbar_in_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  typedef struct {
    logic         barrier;
    int           partials_before;
    logic         kind;
    logic [127:0] data;
  } feed_word_t;

  feed_word_t   feed [$];
  logic [96:0]  expected [$];
  logic [127:0] slot_record [SLOTS];
  logic [31:0]  pass_sum [SLOTS][3];
  longint       cutoff_sq;
  longint       near_sq;
  longint       near_shift;
  longint       narrow_shift;
  longint       box_lo [3];
  longint       box_hi [3];
  longint       narrow_a [8];
  longint       narrow_b [8];
  longint       near_a [16];
  longint       near_b [16];
  longint       near_c [16];
  int           near_pairs;
  int           far_pairs;
  int           manhattan_ties;
  int           atoms;
  int           passes;
  int           errors;
  int           cycle;
  int           idle_cycles;
  int           partials_seen;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  function automatic logic [127:0] make_atom(longint x, longint y, longint z, longint charge,
                                             int kind, int index, bit last);
    logic [127:0] atom;
    atom = '0;
    atom[ATOM_X_LSB +: COORD_W]        = COORD_W'(x);
    atom[ATOM_Y_LSB +: COORD_W]        = COORD_W'(y);
    atom[ATOM_Z_LSB +: COORD_W]        = COORD_W'(z);
    atom[ATOM_CHARGE_LSB +: CHARGE_W]  = CHARGE_W'(charge);
    atom[ATOM_TYPE_LSB +: TYPE_W]      = TYPE_W'(kind);
    atom[ATOM_INDEX_LSB +: INDEX_W]    = INDEX_W'(index);
    atom[ATOM_LAST_BIT]                = last;
    return atom;
  endfunction

  function automatic longint coordinate(logic [127:0] atom, int axis);
    return longint'(atom[axis * COORD_W +: COORD_W]);
  endfunction

  function automatic longint charge_of(logic [127:0] atom);
    return longint'(signed'(atom[ATOM_CHARGE_LSB +: CHARGE_W]));
  endfunction

  function automatic bit padding_of(logic [127:0] atom);
    return atom[ATOM_TYPE_LSB +: TYPE_W] == '0;
  endfunction

  function automatic longint index_of(logic [127:0] atom);
    return longint'(atom[ATOM_INDEX_LSB +: INDEX_W]);
  endfunction

  // --------------------------------------------------------------------------
  // Pair rule and forces
  // --------------------------------------------------------------------------
  function automatic void pair_check(input logic [127:0] s, input logic [127:0] t,
                                     output bit kept, output bit near, output longint d [3]);
    longint coarse_sq;
    longint outside_total;
    longint face_total;
    kept          = 1'b0;
    near          = 1'b0;
    coarse_sq     = 0;
    outside_total = 0;
    face_total    = 0;
    for (int a = 0; a < 3; a++) d[a] = coordinate(s, a) - coordinate(t, a);
    if (padding_of(s) || padding_of(t)) return;
    for (int a = 0; a < 3; a++) begin
      longint p;
      longint u;
      longint coarse;
      p = coordinate(s, a);
      u = coordinate(t, a);
      if (d[a] < -131071 || d[a] > 131071) return;
      coarse     = (d[a] < 0 ? -d[a] : d[a]) >> COARSE_SHIFT;
      coarse_sq += coarse * coarse;
      if (p < box_lo[a]) begin
        outside_total += box_lo[a] - p;
        face_total    += u - box_lo[a] + 1;
      end else if (p >= box_hi[a]) begin
        outside_total += p - box_hi[a] + 1;
        face_total    += box_hi[a] - u;
      end
    end
    if (coarse_sq >= cutoff_sq) return;
    if (face_total == outside_total && outside_total != 0) manhattan_ties++;
    if (!(face_total > outside_total || (face_total == outside_total && index_of(t) < index_of(s)))) return;
    kept = 1'b1;
    near = coarse_sq < near_sq;
  endfunction

  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic void full_force(input longint d [3], input longint qs, input longint qt,
                                     output logic [31:0] force_out [3]);
    longint r2;
    longint u;
    longint segment;
    longint t;
    longint h;
    longint f;
    longint g;
    r2      = d[0] * d[0] + d[1] * d[1] + d[2] * d[2];
    u       = r2 >> near_shift;
    if (u > 65535) u = 65535;
    segment = u >> 12;
    t       = u & 4095;
    h       = near_b[segment] + ((near_c[segment] * t) >>> 12);
    f       = near_a[segment] + ((h * t) >>> 12);
    g       = (qs * qt * f) >>> 24;
    for (int a = 0; a < 3; a++) force_out[a] = 32'(round_half_even(g * d[a], 8));
  endfunction

  function automatic void narrow_force(input longint d [3], input longint qs, input longint qt,
                                       output logic [31:0] force_out [3]);
    longint e [3];
    longint r2;
    longint u;
    longint segment;
    longint t;
    longint f;
    longint g;
    for (int a = 0; a < 3; a++) e[a] = d[a] >>> NARROW_SHIFT;
    r2      = e[0] * e[0] + e[1] * e[1] + e[2] * e[2];
    u       = r2 >> narrow_shift;
    if (u > 65535) u = 65535;
    segment = u >> 13;
    t       = (u >> 1) & 4095;
    f       = narrow_a[segment] + ((narrow_b[segment] * t) >>> 12);
    g       = (qs * qt * f) >>> 16;
    for (int a = 0; a < 3; a++) force_out[a] = 32'(round_half_even(g * e[a], 2));
  endfunction

  // --------------------------------------------------------------------------
  // Broadcast words and their expected partials
  // --------------------------------------------------------------------------
  function automatic void add_word(bit kind, logic [127:0] data);
    feed.push_back('{barrier: 1'b0, partials_before: 0, kind: kind, data: data});
  endfunction

  // Register writes are held at a barrier until every earlier partial is back,
  // as the top holds them until no pass is active.
  function automatic void add_barrier();
    feed.push_back('{barrier: 1'b1, partials_before: expected.size(), kind: 1'b0, data: '0});
  endfunction

  function automatic void add_write(int address, logic [31:0] value);
    logic [127:0] word;
    int           segment;
    word                                    = '0;
    word[BCAST_CMD_MSB:BCAST_CMD_LSB]       = BCAST_CMD_WRITE;
    word[BCAST_ADDR_LSB +: REG_ADDR_W]      = REG_ADDR_W'(address);
    word[REG_DATA_W-1:0]                    = value;
    add_word(1'b1, word);
    if (address == 'h004) cutoff_sq = longint'(value[17:0]);
    if (address == 'h005) near_sq = longint'(value[17:0]);
    if (address == 'h006) near_shift = longint'(value[4:0]);
    if (address == 'h007) narrow_shift = longint'(value[4:0]);
    if (address >= 'h008 && address <= 'h00A) box_lo[address - 'h008] = longint'(value[23:0]);
    if (address >= 'h00C && address <= 'h00E) box_hi[address - 'h00C] = longint'(value[23:0]);
    if (address >= 'h100 && address <= 'h107) begin
      narrow_a[address - 'h100] = longint'(signed'(value[15:0]));
      narrow_b[address - 'h100] = longint'(signed'(value[31:16]));
    end
    if (address >= 'h200 && address <= 'h21F) begin
      segment = (address - 'h200) / 2;
      if (address % 2 == 0) begin
        near_a[segment] = longint'(signed'(value[23:0]));
      end else begin
        near_b[segment] = longint'(signed'(value[15:0]));
        near_c[segment] = longint'(signed'(value[31:16]));
      end
    end
  endfunction

  function automatic void add_load(int tile, int slot, logic [127:0] atom);
    logic [127:0] word;
    word                              = '0;
    word[BCAST_CMD_MSB:BCAST_CMD_LSB] = BCAST_CMD_LOAD;
    word[BCAST_TILE_LSB +: 3]         = 3'(tile);
    word[BCAST_SLOT_LSB +: 2]         = 2'(slot);
    word[ATOM_LAST_BIT-1:0]           = atom[ATOM_LAST_BIT-1:0];
    add_word(1'b1, word);
    if (tile == TILE) slot_record[slot] = atom;
  endfunction

  function automatic void add_atom(logic [127:0] atom);
    logic [31:0] partial [3];
    logic [31:0] pair_force [3];
    bit          kept;
    bit          near;
    longint      d [3];
    add_word(1'b0, atom);
    atoms++;
    for (int a = 0; a < 3; a++) partial[a] = '0;
    for (int t = 0; t < SLOTS; t++) begin
      pair_check(atom, slot_record[t], kept, near, d);
      if (kept) begin
        if (near) begin
          full_force(d, charge_of(atom), charge_of(slot_record[t]), pair_force);
          near_pairs++;
        end else begin
          narrow_force(d, charge_of(atom), charge_of(slot_record[t]), pair_force);
          far_pairs++;
        end
        for (int a = 0; a < 3; a++) begin
          partial[a]     += pair_force[a];
          pass_sum[t][a] -= pair_force[a];
        end
      end
    end
    expected.push_back({1'b0, partial[2], partial[1], partial[0]});
    if (atom[ATOM_LAST_BIT]) begin
      for (int t = 0; t < SLOTS; t++) begin
        expected.push_back({1'b1, pass_sum[t][2], pass_sum[t][1], pass_sum[t][0]});
        for (int a = 0; a < 3; a++) pass_sum[t][a] = '0;
      end
      passes++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Scenario pieces
  // --------------------------------------------------------------------------
  function automatic longint spread(longint center, longint width);
    return center - width + longint'($urandom_range(32'(2 * width)));
  endfunction

  function automatic longint random_signed(int bits);
    return longint'($urandom_range((1 << bits) - 1)) - (longint'(1) << (bits - 1));
  endfunction

  // The scales are drawn so that some pairs clip and others spread over the
  // segments. Bits above 4:0 carry noise.
  function automatic void write_setup(longint cutoff, longint near, longint low, longint high);
    add_write('h004, 32'(cutoff));
    add_write('h005, 32'(near));
    add_write('h006, {27'($urandom), 5'($urandom_range(20, 12))});
    add_write('h007, {27'($urandom), 5'($urandom_range(9, 2))});
    for (int a = 0; a < 3; a++) begin
      add_write('h008 + a, 32'(low));
      add_write('h00C + a, 32'(high));
    end
  endfunction

  function automatic void write_tables();
    for (int s = 0; s < 8; s++) begin
      add_write('h100 + s, {16'(random_signed(16)), 16'(random_signed(16))});
    end
    for (int s = 0; s < 16; s++) begin
      add_write('h200 + 2 * s, 32'(random_signed(24)));
      add_write('h201 + 2 * s, {16'(random_signed(16)), 16'(random_signed(16))});
    end
  endfunction

  // Stored atom 32b + j goes to tile j mod 8, slot j / 8.
  function automatic void load_block(int block, longint center, longint width, int padding_percent);
    for (int j = 0; j < 4 * TILES; j++) begin
      int kind;
      kind = ($urandom_range(99) < 32'(padding_percent)) ? 0 : 1 + $urandom_range(62);
      add_load(j % TILES, j / TILES,
               make_atom(spread(center, width), spread(center, width), spread(center, width),
                         random_signed(12), kind, 32 * block + j, 1'b0));
    end
  endfunction

  function automatic void mixed_pass(int block, int length, longint center, longint low);
    load_block(block, center, 20000, 12);
    for (int n = 0; n < length; n++) begin
      longint x;
      int     roll;
      int     kind;
      roll = $urandom_range(99);
      kind = roll < 6 ? 0 : 1 + $urandom_range(62);
      x    = spread(center, 30000);
      if (roll >= 6 && roll < 10)  x = center + 200000;
      if (roll >= 10 && roll < 30) x = low - longint'($urandom_range(30000));
      add_atom(make_atom(x, spread(center, 30000), spread(center, 30000), random_signed(12),
                         kind, $urandom_range(1023), n == length - 1));
    end
  endfunction

  function automatic void burst_pass(int block, int length, longint center);
    for (int j = 0; j < 4 * TILES; j++) begin
      add_load(j % TILES, j / TILES,
               make_atom(spread(center, 20000), spread(center, 20000), spread(center, 20000),
                         random_signed(12), 1 + $urandom_range(62), 32 * block + j, 1'b0));
    end
    for (int n = 0; n < length; n++) begin
      add_atom(make_atom(spread(center, 20000), spread(center, 20000), spread(center, 20000),
                         random_signed(12), 1 + $urandom_range(62), 4096 + n, n == length - 1));
    end
  endfunction

  // Differences at the range limit, at multiples of the coarse step, and atoms
  // on and beside each box face with ties of the Manhattan rule.
  function automatic void edge_pass(int block, int length, longint low, longint high);
    longint steps [14] = '{0, 1, -1, 511, -511, 512, -512, 513, -513, 131071, -131071,
                           131072, -131072, 65536};
    longint stored [SLOTS][3];
    for (int j = 0; j < 4 * TILES; j++) begin
      longint position [3];
      for (int a = 0; a < 3; a++) begin
        case ($urandom_range(3))
          0:       position[a] = low;
          1:       position[a] = high - 1;
          default: position[a] = low + longint'($urandom_range(32'(high - low - 1)));
        endcase
      end
      if (j % TILES == TILE) begin
        for (int a = 0; a < 3; a++) stored[j / TILES][a] = position[a];
      end
      add_load(j % TILES, j / TILES,
               make_atom(position[0], position[1], position[2], random_signed(12),
                         1 + $urandom_range(62), 32 * block + j, 1'b0));
    end
    for (int n = 0; n < length; n++) begin
      longint position [3];
      int     slot;
      bit     tie;
      slot = $urandom_range(SLOTS - 1);
      tie  = $urandom_range(2) == 0;
      for (int a = 0; a < 3; a++) begin
        longint offset;
        offset = tie ? 20 : longint'($urandom_range(40));
        case (tie ? 2 * $urandom_range(2) : $urandom_range(6))
          0:       position[a] = stored[slot][a] + steps[$urandom_range(13)];
          1:       position[a] = low - offset;
          2:       position[a] = 2 * low - stored[slot][a] - 1 + offset - 20;
          3:       position[a] = high - 1 + offset;
          4:       position[a] = 2 * high - stored[slot][a] - 1 + offset - 20;
          default: position[a] = stored[slot][a] + spread(0, 1000);
        endcase
      end
      add_atom(make_atom(position[0], position[1], position[2], random_signed(12),
                         $urandom_range(9) == 0 ? 0 : 1 + $urandom_range(62),
                         32 * block + $urandom_range(40), n == length - 1));
    end
  endfunction

  // Inside a large box every pair ties at zero, so the range limit and the
  // coarse distance alone decide the pairs that differ on one axis by a step.
  function automatic void range_pass(int block, int length, longint center);
    longint steps [12] = '{131071, -131071, 131072, -131072, 130560, -130560, 131071 - 511,
                           -131071 + 511, 512, -512, 511, -511};
    longint stored [SLOTS][3];
    for (int j = 0; j < 4 * TILES; j++) begin
      longint position [3];
      for (int a = 0; a < 3; a++) position[a] = spread(center, 1000);
      if (j % TILES == TILE) begin
        for (int a = 0; a < 3; a++) stored[j / TILES][a] = position[a];
      end
      add_load(j % TILES, j / TILES,
               make_atom(position[0], position[1], position[2], random_signed(12),
                         1 + $urandom_range(62), 32 * block + j, 1'b0));
    end
    for (int n = 0; n < length; n++) begin
      longint position [3];
      int     slot;
      int     axis;
      slot = $urandom_range(SLOTS - 1);
      axis = $urandom_range(2);
      for (int a = 0; a < 3; a++) position[a] = stored[slot][a];
      position[axis] += steps[$urandom_range(11)];
      add_atom(make_atom(position[0], position[1], position[2], random_signed(12),
                         1 + $urandom_range(62), 4096 + n, n == length - 1));
    end
  endfunction

  // Slot 0 sits apart from the other three. Atoms between them keep four far
  // pairs and keep the far queue full, atoms far away keep none, and atoms on
  // slot 0 add a near pair, so near and far results meet in the window.
  function automatic void collide_pass(int block, int length, longint center, longint apart);
    for (int j = 0; j < 4 * TILES; j++) begin
      longint x;
      x = (j / TILES == 0) ? center : center + apart;
      add_load(j % TILES, j / TILES,
               make_atom(x, center, center, random_signed(12), 1 + $urandom_range(62),
                         32 * block + j, 1'b0));
    end
    for (int n = 0; n < length; n++) begin
      longint x;
      case ($urandom_range(9))
        0, 1:    x = center + spread(0, 300);
        2, 3, 4: x = center - 4 * apart;
        default: x = center + apart / 2 + spread(0, 300);
      endcase
      add_atom(make_atom(x, spread(center, 300), spread(center, 300), random_signed(12),
                         1 + $urandom_range(62), 4096 + n, n == length - 1));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  string test_name;
  int    credit_stall_percent;
  int    feed_gap_percent;

  function automatic void build_scenario();
    longint low;
    longint high;
    longint center;
    low    = 'h400000;
    high   = 'h500000;
    center = low + 30000;
    write_tables();
    case (test_name)
      "burst": begin
        // Every pair is kept: all near for 64 atoms, then all far for 64.
        write_setup(262143, 262143, low, high);
        burst_pass(0, 64, center);
        add_barrier();
        add_write('h005, 32'd0);
        burst_pass(1, 64, center);
      end
      "edges": begin
        // A home box of 3,000 units puts atoms beyond both faces in range.
        write_setup(262143, 4, low, low + 3000);
        for (int p = 0; p < 4; p++) edge_pass(p, 100, low, low + 3000);
        add_barrier();
        write_setup(262143, 30000, low, low + 'h400000);
        range_pass(4, 100, low + 'h200000);
      end
      "collide": begin
        write_setup(10000, 400, low, high);
        for (int p = 0; p < 2; p++) collide_pass(p, 120, center, 30720);
      end
      "passes": begin
        // Short passes back to back press on the two sum banks.
        write_setup(3600, 900, low, high);
        for (int p = 0; p < 24; p++) mixed_pass(p, 1 + $urandom_range(3), center, low);
      end
      default: begin
        write_setup(3600, 900, low, high);
        for (int p = 0; p < 6; p++) mixed_pass(p, 1 + $urandom_range(79), center, low);
        add_barrier();
        write_setup(1600, 1600, low, high);
        for (int p = 6; p < 9; p++) mixed_pass(p, 1 + $urandom_range(79), center, low);
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Model case: words and partials from the reference model
  // --------------------------------------------------------------------------
  localparam int CASE_LINES = 1024;

  logic [128:0] case_words [CASE_LINES];
  logic [96:0]  case_partials [CASE_LINES];

  task automatic read_case(string folder);
    $readmemh({folder, "/words.hex"}, case_words);
    $readmemh({folder, "/partials.hex"}, case_partials);
    for (int n = 1; n <= int'(case_words[0]); n++) begin
      add_word(case_words[n][128], case_words[n][127:0]);
      if (!case_words[n][128]) atoms++;
    end
    for (int n = 1; n <= int'(case_partials[0]); n++) begin
      expected.push_back(case_partials[n]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Feeder with spine delay and stop flag
  // --------------------------------------------------------------------------
  // The feeder sees broadcast_stop one cycle late and its words take
  // SPINE_STAGES cycles to the tile, so six words can follow a rise.
  logic [SPINE_STAGES-1:0]        spine_valid;
  logic [SPINE_STAGES-1:0]        spine_kind;
  logic [SPINE_STAGES-1:0][127:0] spine_data;
  logic                           stop_seen;
  int                             words_after_stop;
  logic                           stop_before;

  assign broadcast_valid = spine_valid[SPINE_STAGES-1];
  assign broadcast_kind  = spine_kind[SPINE_STAGES-1];
  assign broadcast_data  = spine_data[SPINE_STAGES-1];

  always @(posedge clk) begin
    logic issue;
    issue = 1'b0;
    if (!rst_n) begin
      spine_valid <= '0;
      stop_seen   <= 1'b0;
    end else begin
      stop_seen <= broadcast_stop;
      if (feed.size() != 0 && feed[0].barrier && partials_seen >= feed[0].partials_before) begin
        void'(feed.pop_front());
      end
      if (feed.size() != 0 && !feed[0].barrier && !stop_seen
          && $urandom_range(99) >= 32'(feed_gap_percent)) begin
        issue = 1'b1;
      end
      spine_valid <= {spine_valid[SPINE_STAGES-2:0], issue};
      spine_kind  <= {spine_kind[SPINE_STAGES-2:0], issue ? feed[0].kind : 1'b0};
      spine_data  <= {spine_data[SPINE_STAGES-2:0], issue ? feed[0].data : 128'd0};
      if (issue) void'(feed.pop_front());
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      words_after_stop <= 0;
      stop_before      <= 1'b0;
    end else begin
      stop_before <= broadcast_stop;
      if (broadcast_stop && !stop_before) begin
        words_after_stop <= int'(broadcast_valid);
      end else if (broadcast_stop && broadcast_valid) begin
        words_after_stop <= words_after_stop + 1;
        if (words_after_stop + 1 > WORDS_AFTER_STOP) begin
          $display("BENCH ERROR: more than %0d words after broadcast_stop rose", WORDS_AFTER_STOP);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar stand-in: three registers from out leg to in leg
  // --------------------------------------------------------------------------
  logic [CROSSBAR_STAGES-1:0]        leg_valid;
  logic [CROSSBAR_STAGES-1:0][109:0] leg_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      leg_valid <= '0;
    end else begin
      leg_valid <= {leg_valid[CROSSBAR_STAGES-2:0], xbar_out_valid};
      leg_data  <= {leg_data[CROSSBAR_STAGES-2:0], xbar_out_data};
      if (xbar_out_valid && xbar_out_data[LEG_ROUTE_LSB +: 3] != 3'(TILE)) begin
        $display("BENCH ERROR: leg word routed to tile %0d", xbar_out_data[LEG_ROUTE_LSB +: 3]);
        errors++;
      end
    end
  end

  assign xbar_in_valid = leg_valid[CROSSBAR_STAGES-1];
  assign xbar_in_data  = leg_data[CROSSBAR_STAGES-1];

  // --------------------------------------------------------------------------
  // Reduction stand-in: four-entry FIFO returning credits
  // --------------------------------------------------------------------------
  int reduction_count;
  int stall_left;

  always @(posedge clk) begin
    logic drain;
    if (!rst_n) begin
      reduction_count <= 0;
      partial_credit  <= 1'b0;
      stall_left      <= 0;
    end else begin
      drain = reduction_count != 0 && stall_left == 0;
      if (stall_left != 0) begin
        stall_left <= stall_left - 1;
      end else if ($urandom_range(99) < 32'(credit_stall_percent)) begin
        stall_left <= 1 + $urandom_range(40);
      end
      if (partial_valid && reduction_count == REDUCTION_DEPTH && !drain) begin
        $display("BENCH ERROR: partial sent without a credit");
        errors++;
      end
      reduction_count <= reduction_count + int'(partial_valid) - int'(drain);
      partial_credit  <= drain;
    end
  end

  // --------------------------------------------------------------------------
  // Partial checker
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle         <= 0;
      idle_cycles   <= 0;
      partials_seen <= 0;
    end else begin
      cycle       <= cycle + 1;
      idle_cycles <= partial_valid ? 0 : idle_cycles + 1;
      if (partial_valid) begin
        partials_seen <= partials_seen + 1;
        if (expected.size() == 0) begin
          $display("BENCH ERROR: unexpected partial kind %0d %h", partial_kind, partial_data);
          errors++;
        end else begin
          if ({partial_kind, partial_data} !== expected[0]) begin
            if (errors < 10) begin
              $display("BENCH ERROR: partial %0d is kind %0d %h, expected kind %0d %h",
                       partials_seen, partial_kind, partial_data, expected[0][96], expected[0][95:0]);
            end
            errors++;
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int    seed;
    int    total_partials;
    string case_folder;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("credit_stall=%d", credit_stall_percent)) credit_stall_percent = 2;
    if (!$value$plusargs("feed_gap=%d", feed_gap_percent)) feed_gap_percent = 10;
    void'($urandom(seed));
    errors     = 0;
    atoms      = 0;
    passes     = 0;
    near_pairs     = 0;
    far_pairs      = 0;
    manhattan_ties = 0;
    for (int t = 0; t < SLOTS; t++) begin
      for (int a = 0; a < 3; a++) pass_sum[t][a] = '0;
    end
    if ($value$plusargs("case=%s", case_folder)) begin
      test_name = case_folder;
      read_case(case_folder);
    end else begin
      build_scenario();
    end
    total_partials = expected.size();
    $display("BENCH INFO: test %s seed %0d, %0d narrow pipelines, %0d atoms, %0d passes, %0d near and %0d far pairs, %0d Manhattan ties",
             test_name, seed, NARROW_COUNT, atoms, passes, near_pairs, far_pairs, manhattan_ties);

    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    while ((feed.size() != 0 || expected.size() != 0) && cycle < CYCLE_LIMIT
           && !(expected.size() != 0 && idle_cycles > STALL_LIMIT)) begin
      @(posedge clk);
    end
    if (expected.size() != 0) begin
      $display("BENCH ERROR: %0d partials still expected after %0d cycles (idle %0d)",
               expected.size(), cycle, idle_cycles);
      errors++;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (partials_seen != total_partials) begin
      $display("BENCH ERROR: %0d partials seen, %0d expected", partials_seen, total_partials);
      errors++;
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
