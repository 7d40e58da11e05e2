// Register-file March C- engine

module vmu_mbist (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        test_hold,

  // TAP handshake
  input  logic        request,
  output logic        acknowledge,
  output logic [13:0] fail,

  // Collar broadcast
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [5:0]  bist_address,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [13:0] collar_fail
);

  // Report completion on the edge that settles the last fail flag: collar
  // register, macro read, compare
  localparam int DRAIN_CYCLES = 3;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic        request_synchronized;
  logic        start;
  logic [2:0]  element;
  logic [5:0]  address;
  logic        second_operation;
  logic [1:0]  drain_count;
  logic        descending;
  logic        two_operations;
  logic        read_value;
  logic        operation_write;
  logic        operation_data;
  logic        last_address;
  logic        last_operation;

  vmu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // Start on a request not yet acknowledged, only while the functional logic
  // is held. A core reset drops the acknowledge, so a request still up then
  // runs again.
  assign start = request_synchronized & ~acknowledge & test_hold;

  // Decode the March C- element
  always_comb begin
    descending = (element == 3'd3) | (element == 3'd4);
    two_operations = (element != 3'd0) & (element != 3'd5);
    read_value = (element == 3'd2) | (element == 3'd4);
    operation_write = (element == 3'd0) | second_operation;
    operation_data = (element == 3'd0) ? 1'b0 : (second_operation ? ~read_value : read_value);
    last_address = descending ? (address == 6'd0) : (address == 6'd63);
    last_operation = ~two_operations | second_operation;
  end

  // Step through elements, addresses and operations
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second_operation <= 1'b0;
      drain_count <= 2'd0;
    end else if (!request_synchronized) begin
      // Abandon a run whose request has fallen, so that a restart never
      // collects the acknowledge of the run before it
      state <= IDLE;
      acknowledge <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second_operation <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
          element <= 3'd0;
          address <= 6'd0;
          second_operation <= 1'b0;
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (!last_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 6'd1 : address + 6'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 6'd63 : 6'd0;
            end else begin
              state <= DRAIN;
              drain_count <= 2'd0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_enable <= (state != IDLE);
      bist_write <= (state == MARCH) & operation_write;
      bist_read <= (state == MARCH) & ~operation_write;
      bist_clear <= (state == CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_data <= operation_data;
  end

  assign fail = collar_fail;

endmodule
