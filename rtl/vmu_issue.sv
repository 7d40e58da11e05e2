// Issue pick

module vmu_issue (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       head_valid,
  input  logic [7:0][45:0] head_data,
  input  logic [1:0]       store_valid,
  input  logic [7:0]       mreq_credit,
  input  logic [3:0]       config_busy_time,
  input  logic [31:0]      config_credits,
  input  logic             config_load,
  output logic [7:0]       issue,
  output logic [1:0]       store_pop,
  output logic             credits_home
);

  logic [7:0][3:0] credit;
  logic [7:0][3:0] timer;
  logic [7:0]      available;
  logic [7:0]      store;
  logic [7:0]      oldest;
  logic [7:0]      second;
  logic [7:0]      home;
  logic            send_oldest;
  logic            send_second;
  logic [7:0]      next_sequence;
  logic [7:0]      following_sequence;
  logic [1:0]      sent_count;
  logic [3:0]      restart;

  // Restart the busy timer so the next send comes busy_time cycles later
  assign restart = (config_busy_time == 4'd0) ? 4'd0 : config_busy_time - 4'd1;

  // Find the oldest unsent store element, then the second oldest beside it
  for (genvar bank = 0; bank < 8; bank++) begin : g_ready
    assign store[bank] = head_data[bank][45];
    assign available[bank] = head_valid[bank] & (credit[bank] != 4'd0) & (timer[bank] == 4'd0);
    assign oldest[bank] = available[bank] & store[bank] & (head_data[bank][44:37] == next_sequence)
                        & store_valid[next_sequence[0]];
    assign second[bank] = available[bank] & store[bank] & (head_data[bank][44:37] == following_sequence)
                        & store_valid[following_sequence[0]];
  end

  assign send_oldest = |oldest;
  assign send_second = send_oldest & (|second);

  // Send loads freely and stores in sequence order
  assign issue = available & (~store | oldest | (second & {8{send_oldest}}));

  // Pop the data of the stores sent from their register files
  assign store_pop[0] = next_sequence[0] ? send_second : send_oldest;
  assign store_pop[1] = next_sequence[0] ? send_oldest : send_second;
  assign sent_count = 2'(send_oldest) + 2'(send_second);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_sequence <= '0;
      following_sequence <= 8'd1;
    end else begin
      next_sequence <= next_sequence + 8'(sent_count);
      following_sequence <= following_sequence + 8'(sent_count);
    end
  end

  // Take a credit per send, return one per credit pulse, reload on a fetch
  for (genvar bank = 0; bank < 8; bank++) begin : g_port
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[bank] <= '0;
        timer[bank] <= '0;
      end else begin
        if (config_load) begin
          credit[bank] <= config_credits[4 * bank +: 4];
        end else begin
          credit[bank] <= credit[bank] - 4'(issue[bank]) + 4'(mreq_credit[bank]);
        end
        if (issue[bank]) begin
          timer[bank] <= restart;
        end else if (timer[bank] != 4'd0) begin
          timer[bank] <= timer[bank] - 4'd1;
        end
      end
    end

    assign home[bank] = (credit[bank] == config_credits[4 * bank +: 4]);
  end

  assign credits_home = &home;

endmodule
