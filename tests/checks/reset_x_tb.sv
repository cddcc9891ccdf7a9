// ============================================================================
// reset_x_tb.sv : control outputs of oolong_pie known after the resets
// ============================================================================

module reset_x_tb #(
  parameter int IN_RESET = 16,
  parameter int WATCH    = 200
);

  // Clocks of the func mode
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.4545 clk = ~clk;
  always #2.0    cfg_clk = ~cfg_clk;

  // Inputs held at X, but for the requests and the mode pins. A valid or a
  // register request at X may start a transfer, after which an unknown
  // output is the right answer; scan_en and test_mode are 0 in func mode.
  logic atom_in_ready;
  logic force_out_valid;
  logic load_ready;
  logic unload_valid;
  logic reg_ack;

  oolong_pie dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .atom_in_data    ('x),
    .atom_in_valid   (1'b0),
    .atom_in_ready   (atom_in_ready),
    .force_out_data  (),
    .force_out_valid (force_out_valid),
    .force_out_ready (1'bx),
    .load_data       ('x),
    .load_valid      (1'b0),
    .load_ready      (load_ready),
    .unload_data     (),
    .unload_valid    (unload_valid),
    .unload_ready    (1'bx),
    .reg_req         (1'b0),
    .reg_write       (1'bx),
    .reg_addr        ('x),
    .reg_wdata       ('x),
    .reg_ack         (reg_ack),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        ()
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int unknown [5];
  int first   [5];

  function automatic logic [4:0] controls();
    return {reg_ack, unload_valid, load_ready, force_out_valid, atom_in_ready};
  endfunction

  task automatic verdict(input bit ok, input string name, input string figure);
    string label;
    if (ok) passed++;
    else failed++;
    label = name;
    while (label.len() < 16) label = {label, " "};
    $display("%s  %s %s", ok ? "PASS" : "FAIL", label, figure);
  endtask

  // One sample of the five outputs at each falling clk edge
  task automatic watch(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      for (int index = 0; index < 5; index++) begin
        if ($isunknown(controls()[index])) begin
          if (unknown[index] == 0) first[index] = int'($realtime * 1000.0);
          unknown[index]++;
        end
      end
    end
  endtask

  initial begin
    string names [5];
    logic  probe;
    names = '{"atom_in_ready", "force_out_valid", "load_ready", "unload_valid", "reg_ack"};
    probe = 1'bx;

    // A two-state simulator cannot show an X, and so cannot judge
    verdict($isunknown(probe), "simulator", $isunknown(probe) ? "holds X" : "holds no X");

    // Both resets asserted with their clocks running, watched from two
    // cfg_clk edges on, through the release of each and long after
    repeat (2) @(posedge cfg_clk);
    watch(IN_RESET);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    watch(WATCH);

    foreach (names[index]) begin
      if (unknown[index] == 0)
        verdict(1'b1, names[index], $sformatf("known in all %0d clk cycles from the resets on", IN_RESET + WATCH));
      else
        verdict(1'b0, names[index], $sformatf("unknown in %0d of %0d cycles, first at %0d ps",
                                              unknown[index], IN_RESET + WATCH, first[index]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) $fatal(1, "reset check failed");
    $finish;
  end

endmodule
