// ============================================================================
// oolong_pie_unit_tb.sv : development smoke bench for the top level
// ============================================================================

module oolong_pie_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pie_pkg::*;

  localparam int  STREAMED     = 40;
  localparam int  STORED       = 32;
  localparam int  SUM_WORDS    = 1024;
  localparam int  WATCHDOG_NS  = 200000;

  logic                   clk;
  logic                   cfg_clk;
  logic                   rst_n;
  logic                   cfg_rst_n;
  logic [ATOM_W-1:0]      atom_in_data;
  logic                   atom_in_valid;
  logic                   atom_in_ready;
  logic [RESULT_W-1:0]    force_out_data;
  logic                   force_out_valid;
  logic                   force_out_ready;
  logic [ATOM_W-1:0]      load_data;
  logic                   load_valid;
  logic                   load_ready;
  logic [ATOM_W-1:0]      unload_data;
  logic                   unload_valid;
  logic                   unload_ready;
  logic                   reg_req;
  logic                   reg_write;
  logic [REG_ADDR_W-1:0]  reg_addr;
  logic [REG_DATA_W-1:0]  reg_wdata;
  logic                   reg_ack;
  logic [REG_DATA_W-1:0]  reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks, watchdog and error count
  // --------------------------------------------------------------------------
  real         period_ns;
  int unsigned errors;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk = 1'b0;
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #2ns cfg_clk = ~cfg_clk;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Register access, four-phase on cfg_clk, driven on the falling edge
  // --------------------------------------------------------------------------
  task automatic register_access(input logic write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do @(negedge cfg_clk); while (!reg_ack);
    value   = reg_rdata;
    reg_req = 1'b0;
    do @(negedge cfg_clk); while (reg_ack);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, 32'h0, value);
    if (value !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic wait_status_clear(input logic [31:0] mask);
    logic [31:0] value;
    do register_access(1'b0, 12'h002, 32'h0, value); while ((value & mask) != 0);
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  function automatic logic [ATOM_W-1:0] atom_record(input int x, input int y, input int z,
                                                     input int index, input logic last);
    logic [ATOM_W-1:0] record;
    record = '0;
    record[ATOM_X_LSB +: COORD_W]      = COORD_W'(x);
    record[ATOM_Y_LSB +: COORD_W]      = COORD_W'(y);
    record[ATOM_Z_LSB +: COORD_W]      = COORD_W'(z);
    record[ATOM_CHARGE_LSB +: CHARGE_W] = '0;
    record[ATOM_TYPE_LSB +: TYPE_W]    = TYPE_W'(1);
    record[ATOM_INDEX_LSB +: INDEX_W]  = INDEX_W'(index);
    record[ATOM_LAST_BIT]              = last;
    return record;
  endfunction

  // --------------------------------------------------------------------------
  // West and load port drivers
  // --------------------------------------------------------------------------
  logic [ATOM_W-1:0] west_queue [$];
  logic [ATOM_W-1:0] load_queue [$];

  always @(posedge clk) begin
    if (atom_in_valid && atom_in_ready) void'(west_queue.pop_front());
    if (load_valid && load_ready) void'(load_queue.pop_front());
  end

  always @(negedge clk) begin
    atom_in_valid = (west_queue.size() != 0);
    atom_in_data  = atom_in_valid ? west_queue[0] : '0;
    load_valid    = (load_queue.size() != 0);
    load_data     = load_valid ? load_queue[0] : '0;
  end

  // --------------------------------------------------------------------------
  // East and north port sinks with random backpressure
  // --------------------------------------------------------------------------
  int unsigned results;
  int unsigned unloaded;
  logic        sinks_on;

  always @(posedge clk) begin
    if (force_out_valid && force_out_ready) begin
      if (force_out_data[RESULT_INDEX_LSB +: INDEX_W] != INDEX_W'(2000 + results)) begin
        fail($sformatf("result %0d has index %0d", results, force_out_data[RESULT_INDEX_LSB +: INDEX_W]));
      end
      if (force_out_data[PARTIAL_W-1:0] != '0) fail($sformatf("result %0d has a nonzero force", results));
      results++;
    end
    if (unload_valid && unload_ready) begin
      if (unload_data != '0) fail($sformatf("force-sum word %0d is not zero", unloaded));
      unloaded++;
    end
  end

  always @(negedge clk) begin
    force_out_ready = sinks_on && ($urandom_range(3) != 0);
    unload_ready    = sinks_on && ($urandom_range(3) != 0);
  end

  // Ports that must stay low in a reset, from the second edge after it
  // is asserted
  int unsigned clk_reset_edges;
  int unsigned cfg_reset_edges;

  always @(posedge clk) begin
    clk_reset_edges = rst_n ? 0 : clk_reset_edges + 1;
    if (clk_reset_edges > 2 && (atom_in_ready || load_ready || unload_valid || force_out_valid)) begin
      fail("clk port active during reset");
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges > 2 && (reg_ack || reg_rdata != '0)) fail("register port active during reset");
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    int          cycles;

    errors        = 0;
    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    sinks_on      = 1'b0;
    scan_in       = '0;
    repeat (10) @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // Register port
    register_expect(12'h000, 32'h5049_4501);
    register_expect(12'h002, 32'h0);
    register_expect(12'h003, 32'h0);
    register_expect(12'h010, 32'h0);
    register_expect(12'h011, 32'h0);
    register_write(12'h004, 32'hFFFC_0040);
    register_write(12'h005, 32'h0000_0010);
    register_write(12'h006, 32'hFFFF_FFF0);
    register_write(12'h007, 32'h0000_0006);
    for (int axis = 0; axis < 3; axis++) begin
      register_write(12'h008 + 12'(axis), 32'h0);
      register_write(12'h00C + 12'(axis), 32'h0080_0000);
    end
    for (int s = 0; s < 8; s++) register_write(12'h100 + 12'(s), 32'h0);
    for (int s = 0; s < 32; s++) register_write(12'h200 + 12'(s), 32'h0);
    register_expect(12'h004, 32'h0000_0040);
    register_expect(12'h005, 32'h0000_0010);
    register_expect(12'h006, 32'h0000_0010);
    register_expect(12'h007, 32'h0000_0006);
    register_expect(12'h00C, 32'h0080_0000);
    register_expect(12'h001, 32'h0);
    register_expect(12'h7FF, 32'h0);

    // Load block 0
    for (int i = 0; i < STORED; i++) begin
      load_queue.push_back(atom_record(100000 + (i % 4) * 1500, 100000 + ((i / 4) % 4) * 1500,
                                       100000 + (i / 16) * 1500, i, 1'b0));
    end
    while (load_queue.size() != 0) @(posedge clk);
    register_expect(12'h011, STORED);

    // Clear
    register_write(12'h001, 32'h2);
    wait_status_clear(32'h2);

    // One pass over block 0
    sinks_on = 1'b1;
    register_write(12'h003, 32'h0000_0100);
    register_expect(12'h003, 32'h0000_0100);
    register_write(12'h001, 32'h1);
    @(negedge clk);
    if (load_ready) fail("load_ready during a run");
    for (int i = 0; i < STREAMED; i++) begin
      west_queue.push_back(atom_record(100000 + $urandom_range(6000), 100000 + $urandom_range(6000),
                                       100000 + $urandom_range(3000), 2000 + i, i == STREAMED - 1));
    end
    wait_status_clear(32'h1);
    register_expect(12'h010, 32'h1);
    cycles = 0;
    while (results < STREAMED && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (results != STREAMED) fail($sformatf("%0d results for %0d atoms", results, STREAMED));

    // Unload
    register_write(12'h001, 32'h4);
    wait_status_clear(32'h4);
    if (unloaded != SUM_WORDS) fail($sformatf("unloaded %0d words", unloaded));
    register_expect(12'h002, 32'h0);

    // A write pending over a clk reset is performed after the release
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge clk);
        register_write(12'h003, 32'h0000_0207);
      end
    join
    register_expect(12'h003, 32'h0000_0207);
    register_expect(12'h002, 32'h0);
    register_expect(12'h010, 32'h0);
    register_expect(12'h011, 32'h0);
    register_expect(12'h004, 32'h0000_0040);

    // The register port holds its outputs low through a reset of cfg_clk
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    register_expect(12'h000, 32'h5049_4501);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
