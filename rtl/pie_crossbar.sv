// ============================================================================
// pie_crossbar.sv : sixteen-leg near-pair crossbar
// ============================================================================

module pie_crossbar
  import pie_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILES-1:0]            out_valid,
  input  logic [TILES-1:0][LEG_W-1:0] out_data,
  output logic [TILES-1:0]            in_valid,
  output logic [TILES-1:0][LEG_W-1:0] in_data,
  output logic [TILES-1:0]            request
);

  localparam int LEG_INDEX_W = $clog2(TILES);

  logic [LEG_INDEX_W-1:0]        pointer;
  logic [TILES-1:0]              center_valid;
  logic [TILES-1:0][LEG_W-1:0]   center_data;
  logic [TILES-1:0]              switch_valid;
  logic [TILES-1:0][LEG_W-1:0]   switch_data;
  logic [TILES-1:0]              is_request;
  logic [TILES-1:0]              leg_free;
  logic [LEG_INDEX_W-1:0]        request_rank [TILES];
  logic [LEG_INDEX_W-1:0]        free_rank [TILES];
  logic [TILES-1:0][TILES-1:0]   select;
  logic [TILES-1:0]              select_valid;
  logic [TILES-1:0][LEG_W-1:0]   select_data;

  // --------------------------------------------------------------------------
  // Edge 1: center in-leg registers, one for each out leg
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid <= '0;
    end else begin
      center_valid <= out_valid;
    end
  end

  for (genvar s = 0; s < TILES; s++) begin : g_center
    pie_gated_register #(
      .WIDTH (LEG_W)
    ) u_center (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (out_valid[s]),
      .data_in  (out_data[s]),
      .data_out (center_data[s])
    );
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  // A response owns the in leg of its route. The requests, in source order,
  // fill the remaining legs in leg order starting at the rotating pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      is_request[s] = center_valid[s] && center_data[s][LEG_KIND_BIT] == LEG_REQUEST;
    end

    for (int l = 0; l < TILES; l++) begin
      leg_free[l] = 1'b1;
      for (int s = 0; s < TILES; s++) begin
        select[l][s] = center_valid[s] && center_data[s][LEG_KIND_BIT] == LEG_RESPONSE
                    && center_data[s][LEG_ROUTE_LSB +: LEG_INDEX_W] == LEG_INDEX_W'(l);
        if (select[l][s]) leg_free[l] = 1'b0;
      end
    end

    for (int s = 0; s < TILES; s++) begin
      request_rank[s] = '0;
      for (int k = 0; k < s; k++) begin
        request_rank[s] = request_rank[s] + LEG_INDEX_W'(is_request[k]);
      end
    end

    for (int l = 0; l < TILES; l++) begin
      free_rank[l] = '0;
      for (int k = 0; k < TILES; k++) begin
        if (LEG_INDEX_W'(k - pointer) < LEG_INDEX_W'(l - pointer)) begin
          free_rank[l] = free_rank[l] + LEG_INDEX_W'(leg_free[k]);
        end
      end
    end

    for (int l = 0; l < TILES; l++) begin
      for (int s = 0; s < TILES; s++) begin
        if (leg_free[l] && is_request[s] && request_rank[s] == free_rank[l]) select[l][s] = 1'b1;
      end
    end
  end

  // Requests loaded into the center registers, for the near-pair count
  assign request = is_request;

  always_comb begin
    for (int l = 0; l < TILES; l++) begin
      select_valid[l] = |select[l];
      select_data[l]  = '0;
      for (int s = 0; s < TILES; s++) begin
        select_data[l] = select_data[l] | ({LEG_W{select[l][s]}} & center_data[s]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge 2: switch registers, edge 3: center out-leg registers
  // --------------------------------------------------------------------------
  // A switch register loads only the word that the allocation gives its leg.
  // Its value is read only by the out-leg register, which loads only where
  // switch_valid is set, that is in the cycle after such a word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_valid <= '0;
      in_valid     <= '0;
    end else begin
      switch_valid <= select_valid;
      in_valid     <= switch_valid;
    end
  end

  for (genvar l = 0; l < TILES; l++) begin : g_leg
    pie_gated_register #(
      .WIDTH (LEG_W)
    ) u_switch (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (select_valid[l]),
      .data_in  (select_data[l]),
      .data_out (switch_data[l])
    );

    pie_gated_register #(
      .WIDTH (LEG_W)
    ) u_leg (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (switch_valid[l]),
      .data_in  (switch_data[l]),
      .data_out (in_data[l])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The words of one cycle differ in kind and route, so each arrival names
  // the word that left a tile port three cycles earlier.
  function automatic logic word_left(
    input logic [LEG_W-1:0]            word,
    input logic [TILES-1:0]            valid,
    input logic [TILES-1:0][LEG_W-1:0] data
  );
    logic found;
    found = 1'b0;
    for (int s = 0; s < TILES; s++) begin
      found = found || (valid[s] && data[s] == word);
    end
    return found;
  endfunction

  function automatic int responses_to(
    input logic [LEG_INDEX_W-1:0]      destination,
    input logic [TILES-1:0]            valid,
    input logic [TILES-1:0][LEG_W-1:0] data
  );
    int total;
    total = 0;
    for (int s = 0; s < TILES; s++) begin
      if (valid[s] && data[s][LEG_KIND_BIT] == LEG_RESPONSE
          && data[s][LEG_ROUTE_LSB +: LEG_INDEX_W] == destination) begin
        total++;
      end
    end
    return total;
  endfunction

  words_conserved : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
    |-> $countones(in_valid) == $countones($past(out_valid, 3)));

  for (genvar l = 0; l < TILES; l++) begin : g_check
    leg_delay : assert property (@(posedge clk) disable iff (!rst_n)
      in_valid[l] |-> word_left(in_data[l], $past(out_valid, 3), $past(out_data, 3)));

    response_route : assert property (@(posedge clk) disable iff (!rst_n)
      in_valid[l] && in_data[l][LEG_KIND_BIT] == LEG_RESPONSE
      |-> in_data[l][LEG_ROUTE_LSB +: LEG_INDEX_W] == LEG_INDEX_W'(l));

    one_response : assert property (@(posedge clk) disable iff (!rst_n)
      responses_to(LEG_INDEX_W'(l), out_valid, out_data) <= 1);

    switch_holds_word : assert property (@(posedge clk) disable iff (!rst_n)
      switch_valid[l] |-> switch_data[l] == $past(select_data[l]));
  end

endmodule
