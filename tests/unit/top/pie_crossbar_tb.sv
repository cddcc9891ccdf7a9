// ============================================================================
// pie_crossbar_tb.sv : random traffic bench for the crossbar
// ============================================================================

module pie_crossbar_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pie_pkg::*;

  localparam int CYCLES           = 20000;
  localparam int PIPELINE_LATENCY = 9;
  localparam int LEG_DELAY        = 3;
  localparam int SERIAL_W         = 32;

  logic                        clk;
  logic                        rst_n;
  logic [TILES-1:0]            out_valid;
  logic [TILES-1:0][LEG_W-1:0] out_data;
  logic [TILES-1:0]            in_valid;
  logic [TILES-1:0][LEG_W-1:0] in_data;

  pie_crossbar dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .out_valid (out_valid),
    .out_data  (out_data),
    .in_valid  (in_valid),
    .in_data   (in_data)
  );

  // --------------------------------------------------------------------------
  // Clock, reset and watchdog
  // --------------------------------------------------------------------------
  initial clk = 1'b0;
  always #0.4545ns clk = ~clk;

  int unsigned cycle;
  int unsigned errors;
  int unsigned seed;
  int          request_percent;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("load=%d", request_percent)) request_percent = 70;
    void'($urandom(seed));
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    #(2 * CYCLES * 1ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Tiles: one request at a time, responses after a fixed latency
  // --------------------------------------------------------------------------
  typedef struct {
    int unsigned sent;
    int unsigned source;
    logic        kind;
    int unsigned route;
  } word_record_t;

  word_record_t      flight [int unsigned];
  int unsigned       serial;
  logic [LEG_W-1:0]  due_word  [TILES][$];
  int unsigned       due_cycle [TILES][$];
  int unsigned       leg_requests [TILES];
  int unsigned       delivered;
  int unsigned       responses_seen;

  function automatic logic [LEG_W-1:0] make_word(logic kind, int unsigned route, int unsigned number);
    logic [LEG_W-1:0] word;
    word = {$urandom(), $urandom(), $urandom(), $urandom()};
    word[LEG_KIND_BIT] = kind;
    word[LEG_ROUTE_LSB +: 3] = 3'(route);
    word[SERIAL_W-1:0] = number;
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle     <= 0;
      out_valid <= '0;
      serial    <= 1;
    end else begin
      int unsigned next_serial;
      next_serial = serial;
      cycle <= cycle + 1;

      // Arrivals
      for (int l = 0; l < TILES; l++) begin
        if (in_valid[l]) begin
          int unsigned number;
          number = in_data[l][SERIAL_W-1:0];
          if (!flight.exists(number)) begin
            $display("BENCH FAIL cycle %0d: leg %0d carries an unknown word %0d", cycle, l, number);
            errors++;
          end else begin
            if (cycle - flight[number].sent != LEG_DELAY) begin
              $display("BENCH FAIL cycle %0d: word %0d took %0d cycles", cycle, number, cycle - flight[number].sent);
              errors++;
            end
            if (flight[number].kind == LEG_RESPONSE && flight[number].route != l) begin
              $display("BENCH FAIL cycle %0d: response %0d for tile %0d on leg %0d", cycle, number, flight[number].route, l);
              errors++;
            end
            if (flight[number].kind == LEG_REQUEST) begin
              leg_requests[l]++;
              due_word[l].push_back(make_word(LEG_RESPONSE, flight[number].route, next_serial));
              due_cycle[l].push_back(cycle + PIPELINE_LATENCY);
              next_serial++;
            end else begin
              responses_seen++;
            end
            flight.delete(number);
            delivered++;
          end
        end
      end

      // Departures
      for (int t = 0; t < TILES; t++) begin
        logic [LEG_W-1:0] word;
        logic             send;
        send = 1'b0;
        word = '0;
        if (due_cycle[t].size() != 0 && due_cycle[t][0] == cycle + 1) begin
          word = due_word[t].pop_front();
          void'(due_cycle[t].pop_front());
          send = 1'b1;
        end else if (cycle < CYCLES - 40 && $urandom_range(99) < request_percent) begin
          word = make_word(LEG_REQUEST, t, next_serial);
          next_serial++;
          send = 1'b1;
        end
        if (send) begin
          flight[word[SERIAL_W-1:0]] = '{sent: cycle + 1, source: t, kind: word[LEG_KIND_BIT],
                                         route: word[LEG_ROUTE_LSB +: 3]};
        end
        out_valid[t] <= send;
        out_data[t]  <= word;
      end
      serial <= next_serial;

      if (cycle == CYCLES) begin
        if (flight.size() != 0) begin
          $display("BENCH FAIL %0d words never arrived", flight.size());
          errors++;
        end
        $display("delivered %0d words, %0d responses", delivered, responses_seen);
        for (int l = 0; l < TILES; l++) $display("leg %0d took %0d requests", l, leg_requests[l]);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
