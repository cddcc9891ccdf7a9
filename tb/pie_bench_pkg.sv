// ============================================================================
// pie_bench_pkg.sv : register map and record helpers for the bench
// ============================================================================

package pie_bench_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h001;
  localparam logic [11:0] REG_STATUS       = 12'h002;
  localparam logic [11:0] REG_RUN          = 12'h003;
  localparam logic [11:0] REG_CUTOFF_SQ    = 12'h004;
  localparam logic [11:0] REG_NEAR_SQ      = 12'h005;
  localparam logic [11:0] REG_NEAR_SHIFT   = 12'h006;
  localparam logic [11:0] REG_NARROW_SHIFT = 12'h007;
  localparam logic [11:0] REG_BOX_LO_X     = 12'h008;
  localparam logic [11:0] REG_BOX_HI_X     = 12'h00C;
  localparam logic [11:0] REG_PASS_DONE    = 12'h010;
  localparam logic [11:0] REG_LOAD_PTR     = 12'h011;
  localparam logic [11:0] REG_NEAR_COUNT   = 12'h012;

  localparam logic [31:0] ID_VALUE         = 32'h5049_4502;
  localparam logic [31:0] CMD_START        = 32'h1;
  localparam logic [31:0] CMD_CLEAR        = 32'h2;
  localparam logic [31:0] CMD_UNLOAD       = 32'h4;
  localparam logic [31:0] CMD_LOAD_RESTART = 32'h8;

  localparam logic [31:0] STATUS_RUN    = 32'h1;
  localparam logic [31:0] STATUS_CLEAR  = 32'h2;
  localparam logic [31:0] STATUS_UNLOAD = 32'h4;

  // --------------------------------------------------------------------------
  // Memories and case limits
  // --------------------------------------------------------------------------
  localparam int STORED_ATOMS = 1024;
  localparam int MAX_REGS     = 1024;
  localparam int MAX_STREAM   = 65536;
  localparam int COUNT_FIELDS = 5;

  // Fields of counts.hex
  localparam int COUNT_WRITES  = 0;
  localparam int COUNT_RECORDS = 1;
  localparam int COUNT_PASSES  = 2;
  localparam int COUNT_KEPT    = 3;
  localparam int COUNT_NEAR    = 4;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  function automatic logic [17:0] atom_index(input logic [127:0] record);
    return record[107:90];
  endfunction

  function automatic logic atom_last(input logic [127:0] record);
    return record[108];
  endfunction

  function automatic logic [17:0] result_index(input logic [113:0] result);
    return result[113:96];
  endfunction

  // Read-back mask of a register, zero for registers that read as 0
  function automatic logic [31:0] read_mask(input logic [11:0] address);
    case (address)
      REG_RUN:                                  return 32'h0000_FF1F;
      REG_CUTOFF_SQ, REG_NEAR_SQ:               return 32'h0003_FFFF;
      REG_NEAR_SHIFT, REG_NARROW_SHIFT:         return 32'h0000_001F;
      12'h008, 12'h009, 12'h00A,
      12'h00C, 12'h00D, 12'h00E:                return 32'h00FF_FFFF;
      default:                                  return 32'h0;
    endcase
  endfunction

  // Force-sum words add and subtract per component, modulo 2^32
  function automatic logic [127:0] sum_add(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] total;
    total = '0;
    for (int k = 0; k < 3; k++) total[32*k +: 32] = a[32*k +: 32] + b[32*k +: 32];
    return total;
  endfunction

  function automatic logic [127:0] sum_sub(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] total;
    total = '0;
    for (int k = 0; k < 3; k++) total[32*k +: 32] = a[32*k +: 32] - b[32*k +: 32];
    return total;
  endfunction

endpackage
