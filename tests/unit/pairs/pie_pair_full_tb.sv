// ============================================================================
// pie_pair_full_tb.sv : unit bench of the full-precision pair pipeline
// ============================================================================

module pie_pair_full_tb;

  localparam int LATENCY     = 12;
  localparam int MAX_RECORDS = 32768;
  localparam int WATCHDOG    = 400000;
  localparam int ERROR_LIMIT = 10;

  // --------------------------------------------------------------------------
  // Record layout
  // --------------------------------------------------------------------------
  localparam int KIND_LSB  = 0;
  localparam int GAP_LSB   = 4;
  localparam int ADDR_LSB  = 12;
  localparam int DATA_LSB  = 24;
  localparam int DX_LSB    = 56;
  localparam int DY_LSB    = 74;
  localparam int DZ_LSB    = 92;
  localparam int QS_LSB    = 110;
  localparam int QT_LSB    = 122;
  localparam int ROUTE_LSB = 134;
  localparam int SLOT_LSB  = 137;
  localparam int TAG_LSB   = 139;
  localparam int FX_LSB    = 160;
  localparam int FY_LSB    = 192;
  localparam int FZ_LSB    = 224;

  localparam logic [3:0] KIND_PAIR  = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_RESET = 4'd2;
  localparam logic [3:0] KIND_END   = 4'd3;
  localparam logic [3:0] KIND_SHIFT = 4'd4;

  typedef struct packed {
    logic [31:0] fx;
    logic [31:0] fy;
    logic [31:0] fz;
    logic [2:0]  route;
    logic [1:0]  slot;
    logic [5:0]  tag;
    int unsigned due;
  } expected_t;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic        table_write;
  logic [11:0] table_addr;
  logic [31:0] table_data;
  logic [4:0]  shift;
  logic        in_valid;
  logic [17:0] in_dx;
  logic [17:0] in_dy;
  logic [17:0] in_dz;
  logic [11:0] in_qs;
  logic [11:0] in_qt;
  logic [2:0]  in_route;
  logic [1:0]  in_slot;
  logic [5:0]  in_tag;
  logic        out_valid;
  logic [31:0] out_fx;
  logic [31:0] out_fy;
  logic [31:0] out_fz;
  logic [2:0]  out_route;
  logic [1:0]  out_slot;
  logic [5:0]  out_tag;

  pie_pair_full dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_data  (table_data),
    .shift       (shift),
    .in_valid    (in_valid),
    .in_dx       (in_dx),
    .in_dy       (in_dy),
    .in_dz       (in_dz),
    .in_qs       (in_qs),
    .in_qt       (in_qt),
    .in_route    (in_route),
    .in_slot     (in_slot),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_fx      (out_fx),
    .out_fy      (out_fy),
    .out_fz      (out_fz),
    .out_route   (out_route),
    .out_slot    (out_slot),
    .out_tag     (out_tag)
  );

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------
  localparam realtime HALF_PERIOD = 0.4545;

  always #(HALF_PERIOD) clk = ~clk;

  int unsigned now = 0;

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG);
    $fatal(1, "watchdog");
  end

  // --------------------------------------------------------------------------
  // Output checker
  // --------------------------------------------------------------------------
  expected_t   expected [$];
  int unsigned checked = 0;
  int unsigned errors  = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH at cycle %0d: %s", now, message);
    end
  endfunction

  always @(negedge clk) begin
    if (now >= 1) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid unknown");
      end else if (out_valid) begin
        if (expected.size() == 0) begin
          fail("output with no pair in flight");
        end else begin
          expected_t front;
          front = expected.pop_front();
          checked++;
          if (front.due != now) begin
            fail($sformatf("pair due at cycle %0d came out at %0d", front.due, now));
          end
          if ({out_fx, out_fy, out_fz} !== {front.fx, front.fy, front.fz}) begin
            fail($sformatf("force %h %h %h, expected %h %h %h",
                           out_fx, out_fy, out_fz, front.fx, front.fy, front.fz));
          end
          if ({out_route, out_slot, out_tag} !== {front.route, front.slot, front.tag}) begin
            fail($sformatf("route %0d slot %0d tag %0d, expected %0d %0d %0d",
                           out_route, out_slot, out_tag, front.route, front.slot, front.tag));
          end
        end
      end
      if (expected.size() != 0 && expected[0].due < now) begin
        fail($sformatf("no output for the pair due at cycle %0d", expected[0].due));
        void'(expected.pop_front());
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [255:0] records [MAX_RECORDS];
  int unsigned  sent = 0;
  int unsigned  flushed = 0;

  // Inputs change at the falling edge, half a cycle clear of the capture.
  task automatic step();
    @(posedge clk);
    now++;
    @(negedge clk);
  endtask

  task automatic drive_noise();
    in_valid    = 1'b0;
    in_dx       = 18'($urandom);
    in_dy       = 18'($urandom);
    in_dz       = 18'($urandom);
    in_qs       = 12'($urandom);
    in_qt       = 12'($urandom);
    in_route    = 3'($urandom);
    in_slot     = 2'($urandom);
    in_tag      = 6'($urandom);
    table_write = 1'b0;
    table_addr  = 12'($urandom);
    table_data  = $urandom;
  endtask

  task automatic idle();
    drive_noise();
    step();
  endtask

  task automatic send_pair(logic [255:0] record);
    expected_t entry;
    in_valid    = 1'b1;
    in_dx       = record[DX_LSB +: 18];
    in_dy       = record[DY_LSB +: 18];
    in_dz       = record[DZ_LSB +: 18];
    in_qs       = record[QS_LSB +: 12];
    in_qt       = record[QT_LSB +: 12];
    in_route    = record[ROUTE_LSB +: 3];
    in_slot     = record[SLOT_LSB +: 2];
    in_tag      = record[TAG_LSB +: 6];
    table_write = 1'b0;
    entry.fx    = record[FX_LSB +: 32];
    entry.fy    = record[FY_LSB +: 32];
    entry.fz    = record[FZ_LSB +: 32];
    entry.route = record[ROUTE_LSB +: 3];
    entry.slot  = record[SLOT_LSB +: 2];
    entry.tag   = record[TAG_LSB +: 6];
    entry.due   = now + LATENCY;
    expected.push_back(entry);
    sent++;
    step();
  endtask

  task automatic write_table(logic [255:0] record);
    while (expected.size() != 0) begin
      idle();
    end
    drive_noise();
    table_write = 1'b1;
    table_addr  = record[ADDR_LSB +: 12];
    table_data  = record[DATA_LSB +: 32];
    step();
  endtask

  // The tile changes a scale only while its pipelines are empty.
  task automatic set_shift(logic [255:0] record);
    while (expected.size() != 0) begin
      idle();
    end
    drive_noise();
    shift = record[DATA_LSB +: 5];
    step();
  endtask

  task automatic reset_in_flight();
    drive_noise();
    rst_n = 1'b0;
    @(posedge clk);
    now++;
    flushed += expected.size();
    expected.delete();
    @(negedge clk);
    repeat (2) begin
      drive_noise();
      in_valid = 1'b1;
      step();
    end
    rst_n = 1'b1;
  endtask

  initial begin
    string        path;
    logic [255:0] record;
    logic [3:0]   kind;
    bit           ended;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors=FILE");
      $fatal(1, "no vectors");
    end
    for (int index = 0; index < MAX_RECORDS; index++) begin
      records[index] = 'x;
    end
    $readmemh(path, records);

    scan_en = 1'b0;
    rst_n   = 1'b0;
    shift   = 5'($urandom);
    drive_noise();
    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) idle();

    ended = 1'b0;
    for (int index = 0; index < MAX_RECORDS && !ended; index++) begin
      record = records[index];
      kind   = record[KIND_LSB +: 4];
      repeat (int'(record[GAP_LSB +: 8])) idle();
      case (kind)
        KIND_PAIR:  send_pair(record);
        KIND_WRITE: write_table(record);
        KIND_RESET: reset_in_flight();
        KIND_SHIFT: set_shift(record);
        KIND_END:   ended = 1'b1;
        default: begin
          fail($sformatf("record %0d has no known kind", index));
          ended = 1'b1;
        end
      endcase
    end

    while (expected.size() != 0) begin
      idle();
    end
    repeat (LATENCY + 4) idle();

    if (!ended) begin
      fail("no end record");
    end
    if (checked + flushed != sent) begin
      fail($sformatf("%0d pairs sent, %0d checked and %0d lost in reset", sent, checked, flushed));
    end
    $display("pairs sent %0d, checked %0d, lost in reset %0d, errors %0d", sent, checked, flushed, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
