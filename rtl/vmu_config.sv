// Core configuration copy

module vmu_config (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // Fetch handshake with the ring
  output logic             fetch_request,
  input  logic             fetch_acknowledge,
  input  logic [3:0]       fetch_busy_time,
  input  logic [31:0]      fetch_credits,
  input  logic [2:0][36:0] fetch_hash_mask,
  input  logic             commit_pending,

  // Error counts to the ring
  output logic             status_request,
  input  logic             status_acknowledge,
  output logic [15:0]      status_corrected,
  output logic [15:0]      status_uncorrectable,
  input  logic [15:0]      corrected_count,
  input  logic [15:0]      uncorrectable_count,

  // Configuration copy and dispatch control
  output logic [3:0]       config_busy_time,
  output logic [31:0]      config_credits,
  output logic [2:0][36:0] config_hash_mask,
  output logic             config_load,
  output logic             dispatch_enable,
  output logic             store_enable,
  input  logic             idle
);

  typedef enum logic [1:0] {
    FETCH,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic   acknowledge_synchronized;
  logic   commit_synchronized;
  logic   status_acknowledge_synchronized;
  logic   idle_registered;
  logic   take_copy;
  logic   copy_clock;
  logic   publish;
  logic   publish_clock;

  vmu_sync u_fetch_acknowledge_sync (
    .clk      (clk),
    .data_in  (fetch_acknowledge),
    .data_out (acknowledge_synchronized)
  );

  vmu_sync u_commit_sync (
    .clk      (clk),
    .data_in  (commit_pending),
    .data_out (commit_synchronized)
  );

  // Take the ring's snapshot once it is acknowledged
  assign take_copy = (state == FETCH) & fetch_request & acknowledge_synchronized;

  // Fetch after reset, and after a commit once the request side is idle.
  // A request rises only after the previous acknowledge has fallen, so a
  // fetch abandoned by a core reset never answers the new one. A commit
  // counts only while no acknowledge is up, because the snapshot that
  // clears it may still show as raised for a few cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= FETCH;
      fetch_request <= 1'b0;
      config_load <= 1'b0;
      dispatch_enable <= 1'b0;
      store_enable <= 1'b0;
      idle_registered <= 1'b0;
    end else begin
      config_load <= take_copy;

      // Sample idle only once dispatch is held, because an instruction taken
      // at the edge that drops dispatch_enable shows in idle a cycle later
      idle_registered <= idle & ~dispatch_enable;
      case (state)
        FETCH: begin
          if (take_copy) begin
            state <= RUN;
            fetch_request <= 1'b0;
            dispatch_enable <= 1'b1;
            store_enable <= 1'b1;
          end else if (!acknowledge_synchronized) begin
            fetch_request <= 1'b1;
          end
        end
        RUN: begin
          if (commit_synchronized && !acknowledge_synchronized) begin
            state <= DRAIN;
            dispatch_enable <= 1'b0;
          end
        end
        DRAIN: begin
          if (idle_registered) begin
            state <= FETCH;
          end
        end
        default: begin
          state <= FETCH;
        end
      endcase
    end
  end

  vmu_clock_gate u_copy_gate (
    .clock       (clk),
    .enable      (take_copy),
    .test_enable (test_enable),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    config_busy_time <= fetch_busy_time;
    config_credits <= fetch_credits;
    config_hash_mask <= fetch_hash_mask;
  end

  // Publish the error counts, toggling once the ring has taken the last copy
  vmu_sync u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synchronized)
  );

  assign publish = (status_request == status_acknowledge_synchronized);

  // Keep a pending toggle through a core reset, and keep toggling with the
  // held data. A core reset can be shorter than the ring's synchronizer
  // delay, so taking the toggle back could let the ring copy the data while
  // it changes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_request <= ~status_acknowledge_synchronized;
    end else if (publish) begin
      status_request <= ~status_request;
    end
  end

  vmu_clock_gate u_publish_gate (
    .clock       (clk),
    .enable      (publish & reset_n),
    .test_enable (test_enable),
    .gated_clock (publish_clock)
  );

  always_ff @(posedge publish_clock) begin
    status_corrected <= corrected_count;
    status_uncorrectable <= uncorrectable_count;
  end

endmodule
