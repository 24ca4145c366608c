// ============================================================================
// csc_tap.sv : IEEE 1149.1 TAP controller and data registers
// ============================================================================

module csc_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  output logic [18:0]  ctrl_mask,
  output logic         ctrl_start,

  input  logic         done_tck,
  input  logic [18:0]  result_done,
  input  logic [18:0]  result_fail,
  input  logic [151:0] result_addr
);

  // ==========================================================================
  // Controller states
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_BIST_ADDR   = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE   = 32'h0C5C_0001;

  tap_state_t state_reg;
  tap_state_t state_next;

  always_comb begin
    state_next = state_reg;
    case (state_reg)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR        : state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR        : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_reg <= TEST_LOGIC_RESET;
    end else begin
      state_reg <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift_reg;
  logic [3:0] ir_reg;

  always_ff @(posedge tck) begin
    if (state_reg == CAPTURE_IR) begin
      ir_shift_reg <= 4'b0001;
    end else if (state_reg == SHIFT_IR) begin
      ir_shift_reg <= {tdi, ir_shift_reg[3:1]};
    end
  end

  // Instruction update, falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_reg <= IR_IDCODE;
    end else if (state_reg == TEST_LOGIC_RESET) begin
      ir_reg <= IR_IDCODE;
    end else if (state_reg == UPDATE_IR) begin
      ir_reg <= ir_shift_reg;
    end
  end

  // ==========================================================================
  // Data register shift path
  // ==========================================================================

  // One shift register serves every data register. tdi enters at the top bit
  // of the selected register, so bits above it are left undefined.
  logic [151:0] dr_shift_reg;
  logic [151:0] dr_capture;
  logic [151:0] dr_shifted;

  always_comb begin
    dr_capture = '0;
    case (ir_reg)
      IR_IDCODE      : dr_capture[31:0] = IDCODE_VALUE;
      IR_BIST_CTRL   : dr_capture[19:0] = {ctrl_start, ctrl_mask};
      IR_BIST_STATUS : dr_capture[37:0] = {result_fail, result_done & {19{done_tck}}};
      IR_BIST_ADDR   : dr_capture       = result_addr;
      default        : dr_capture       = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift_reg[151:1]};
    case (ir_reg)
      IR_IDCODE      : dr_shifted[31] = tdi;
      IR_BIST_CTRL   : dr_shifted[19] = tdi;
      IR_BIST_STATUS : dr_shifted[37] = tdi;
      IR_BIST_ADDR   : dr_shifted     = {tdi, dr_shift_reg[151:1]};
      default        : dr_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state_reg == CAPTURE_DR) begin
      dr_shift_reg <= dr_capture;
    end else if (state_reg == SHIFT_DR) begin
      dr_shift_reg <= dr_shifted;
    end
  end

  // ==========================================================================
  // BIST control register
  // ==========================================================================

  // Update, falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl_mask  <= '0;
      ctrl_start <= 1'b0;
    end else if (state_reg == UPDATE_DR && ir_reg == IR_BIST_CTRL) begin
      ctrl_mask  <= dr_shift_reg[18:0];
      ctrl_start <= dr_shift_reg[19];
    end
  end

  // ==========================================================================
  // Test data out, falling edge
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_reg == SHIFT_DR) begin
      tdo <= dr_shift_reg[0];
    end else if (state_reg == SHIFT_IR) begin
      tdo <= ir_shift_reg[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
