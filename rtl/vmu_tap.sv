// Test access port

module vmu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Test modes
  output logic        scan_mode,
  output logic        bist_mode,

  // BIST handshake
  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic [13:0] bist_fail
);

  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  SCAN = 4'b0010;
  localparam logic [3:0]  BIST = 4'b0011;
  localparam logic [31:0] ID_VALUE = 32'h1ADA_F001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic        acknowledge_first_stage;
  logic        acknowledge_synchronized;
  logic        bist_done;
  logic        start_pending;
  logic        scan_mode_flop;
  logic        bist_mode_flop;
  logic        select_idcode;
  logic        select_bist;
  logic        start_run;

  // Step the 1149.1 state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0000;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      scan_mode_flop <= 1'b0;
      bist_mode_flop <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      scan_mode_flop <= 1'b0;
      bist_mode_flop <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      scan_mode_flop <= (instruction_shift == SCAN);
      bist_mode_flop <= (instruction_shift == BIST);
    end
  end

  // Drive the mode pins through named buffers for case analysis
  BUFx2_ASAP7_75t_R u_scan_mode_buffer (
    .A (scan_mode_flop),
    .Y (scan_mode)
  );

  BUFx2_ASAP7_75t_R u_bist_mode_buffer (
    .A (bist_mode_flop),
    .Y (bist_mode)
  );

  // Synchronize the engine's acknowledge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      acknowledge_first_stage <= 1'b0;
      acknowledge_synchronized <= 1'b0;
    end else begin
      acknowledge_first_stage <= bist_acknowledge;
      acknowledge_synchronized <= acknowledge_first_stage;
    end
  end

  // Request a run with a four-phase handshake. A start while a request is up
  // drops it first and raises it again once the acknowledge has fallen. Only
  // levels cross, so the handshake works at any tck rate, with tck stopped
  // during the run too.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      start_pending <= 1'b0;
    end else if (start_run) begin
      bist_request <= 1'b0;
      start_pending <= 1'b1;
    end else if (start_pending && !bist_request && !acknowledge_synchronized) begin
      bist_request <= 1'b1;
      start_pending <= 1'b0;
    end
  end

  // Take the fail flags once the engine acknowledges the request; it holds
  // them from then until the next run starts
  assign bist_done = bist_request & acknowledge_synchronized;

  assign select_idcode = (instruction == IDCODE);
  assign select_bist = (instruction == BIST);

  always_comb begin
    data_capture = 32'h0000_0000;
    if (select_idcode) begin
      data_capture = ID_VALUE;
    end else if (select_bist && bist_done) begin
      data_capture[15:2] = bist_fail;
      data_capture[1] = |bist_fail;
      data_capture[0] = 1'b1;
    end
  end

  // Capture and shift the selected data register, bit 0 nearest tdo
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'h0000_0000;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_bist) begin
        data_shift[15:0] <= {tdi, data_shift[15:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Start a run on Update-DR with bit 0 set
  assign start_run = (state == UPDATE_DR) & select_bist & data_shift[0];

  // Change tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
