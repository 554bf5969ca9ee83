// IEEE 1149.1 TAP controller with the BIST and core-wrapper instructions.
module tap_controller
  import expander_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              wrapper_intest,
  output logic              wrapper_extest,
  output logic              bist_start,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_pass,
  input  logic [MACROS-1:0] bist_fail
);

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // TRST is taken without a synchronizer, so the TAP resets with TCK stopped
  // and follows TMS from the first edge after the release.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (next_state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // WRAPPER MODE
  // Only the three wrapper instructions change the mode, so BIST and IDCODE
  // accesses can follow an external test setup.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wrapper_intest <= 1'b0;
      wrapper_extest <= 1'b0;
    end
    else if (next_state == TEST_LOGIC_RESET) begin
      wrapper_intest <= 1'b0;
      wrapper_extest <= 1'b0;
    end
    else if (state == UPDATE_IR) begin
      case (ir_shift)
        IR_WRAPPER_INTEST: begin
          wrapper_intest <= 1'b1;
          wrapper_extest <= 1'b0;
        end
        IR_WRAPPER_EXTEST: begin
          wrapper_intest <= 1'b0;
          wrapper_extest <= 1'b1;
        end
        IR_WRAPPER_FUNCTIONAL: begin
          wrapper_intest <= 1'b0;
          wrapper_extest <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // BIST STATUS FROM THE CORE
  // Pass and fail are captured only while the synchronized done is high,
  // because they are stable only then.
  logic        running_sync;
  logic        done_sync;
  logic [15:0] bist_status;

  synchronizer u_running_sync (
    .clk (tck),
    .d   (bist_running),
    .q   (running_sync)
  );

  synchronizer u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  assign bist_status = {bist_fail & {MACROS{done_sync}}, bist_pass & done_sync, done_sync, running_sync};

  // DATA REGISTERS
  // One shift register serves every data register. Its length follows the
  // instruction and it is read from bit 0.
  logic [31:0] dr_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_BIST_STATUS:  dr_shift[15:0] <= bist_status;
        IR_BIST_CONTROL: dr_shift[0] <= bist_start;
        default:         dr_shift[0] <= 1'b0;
      endcase
    end
    else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:        dr_shift[0] <= tdi;
      endcase
    end
  end

  // BIST START LEVEL
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_start <= 1'b0;
    else if (next_state == TEST_LOGIC_RESET)
      bist_start <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_BIST_CONTROL)
      bist_start <= dr_shift[0];
  end

  // TDO
  // TDO changes on the falling edge of TCK and is low outside the shift states.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
