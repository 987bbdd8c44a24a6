module tap_controller (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic [10:0] idcode_manufacturer,
  output logic        bist_run,
  input  logic [7:0]  bist_done,
  input  logic [79:0] bist_fail
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic       test_logic_reset;
  logic       capture_dr;
  logic       shift_dr;
  logic       update_dr;
  logic       shift_ir;
  logic       select_idcode;
  logic       select_bist_control;
  logic       select_bist_status;
  logic       bypass_bit;
  logic       idcode_out;
  logic       bist_control_out;
  logic       bist_status_out;
  logic       tdo_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts directly, with no release synchronizer, so the first TCK edge after it already counts
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  assign test_logic_reset = state == TEST_LOGIC_RESET;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr = state == SHIFT_DR;
  assign update_dr = state == UPDATE_DR;
  assign shift_ir = state == SHIFT_IR;

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (shift_ir) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = instruction == IDCODE;
  assign select_bist_control = instruction == BIST_CTRL;
  assign select_bist_status = instruction == BIST_STATUS;

  // data registers
  always_ff @(posedge tck) begin
    if (capture_dr) begin
      bypass_bit <= 1'b0;
    end else if (shift_dr) begin
      bypass_bit <= tdi;
    end
  end

  tap_idcode_register u_idcode (
    .tck          (tck),
    .capture      (capture_dr & select_idcode),
    .shift        (shift_dr & select_idcode),
    .tdi          (tdi),
    .manufacturer (idcode_manufacturer),
    .serial_out   (idcode_out)
  );

  tap_bist_control_register u_bist_control (
    .tck              (tck),
    .trst_n           (trst_n),
    .test_logic_reset (test_logic_reset),
    .capture          (capture_dr & select_bist_control),
    .shift            (shift_dr & select_bist_control),
    .update           (update_dr & select_bist_control),
    .tdi              (tdi),
    .serial_out       (bist_control_out),
    .bist_run         (bist_run)
  );

  tap_bist_status_register u_bist_status (
    .tck        (tck),
    .capture    (capture_dr & select_bist_status),
    .shift      (shift_dr & select_bist_status),
    .tdi        (tdi),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .serial_out (bist_status_out)
  );

  // test data out
  always_comb begin
    if (shift_ir) begin
      tdo_next = instruction_shift[0];
    end else if (!shift_dr) begin
      tdo_next = 1'b0;
    end else if (select_idcode) begin
      tdo_next = idcode_out;
    end else if (select_bist_control) begin
      tdo_next = bist_control_out;
    end else if (select_bist_status) begin
      tdo_next = bist_status_out;
    end else begin
      tdo_next = bypass_bit;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= tdo_next;
      tdo_en <= shift_ir | shift_dr;
    end
  end

endmodule
