// Adhafera-VMU bench memory

`timescale 1ns / 1ps

package vmu_memory_pkg;
  import vmu_model_pkg::*;

  // Response order on the channels
  typedef enum int {
    ORDER_OLDEST,
    ORDER_RANDOM,
    ORDER_GATHER
  } response_order_t;

  typedef struct {
    int ready;
    bit write;
    logic [36:0] address;
    logic [7:0] tag;
    logic [63:0] data;
    logic [7:0] check;
    longint age;
  } request_t;

  typedef struct {
    int ready;
    logic [36:0] address;
    logic [7:0] tag;
    logic [63:0] data;
    logic [7:0] check;
    longint age;
  } response_t;

  // One response as sent, with the bits that were inverted on the way
  typedef struct {
    int channel;
    logic [7:0] tag;
    logic [63:0] data;
    logic [7:0] check;
    int errors;
  } sent_t;

  class vmu_memory;
    logic [63:0] words[logic [36:0]];
    logic [7:0] checks[logic [36:0]];

    request_t ports[BANKS][$];
    int last_execute[BANKS];
    int credit_due[BANKS][$];
    int last_credit[BANKS];
    response_t pool[$];
    int destination_credits[DESTINATIONS];

    // Latency and back-pressure settings
    int latency_min;
    int latency_max;
    int credit_delay_max;
    int response_delay_min;
    int response_delay_max;
    int response_hold_pct;
    response_order_t order;
    int gather_count;
    int gather_wait;
    int single_permille;
    int double_permille;
    bit hold_responses;

    // Bits to invert in the next response from a given word
    int forced_errors[logic [36:0]];

    // Random numbers, own generator so that the run repeats anywhere
    logic [63:0] state;

    function new(int seed);
      state = mix64(64'(seed) ^ 64'h1234_5678_9ABC_DEF1);
      latency_min = 3;
      latency_max = 3;
      credit_delay_max = 0;
      response_delay_min = 1;
      response_delay_max = 1;
      response_hold_pct = 0;
      order = ORDER_OLDEST;
      gather_count = 4;
      gather_wait = 40;
      single_permille = 0;
      double_permille = 0;
      hold_responses = 0;
      reset();
    endfunction

    function int unsigned rand32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int pick(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % (high - low + 1));
    endfunction

    // Drop every request, response and credit in flight
    function void reset();
      for (int k = 0; k < BANKS; k++) begin
        ports[k].delete();
        credit_due[k].delete();
        last_execute[k] = 0;
        last_credit[k] = 0;
      end
      pool.delete();
      for (int d = 0; d < DESTINATIONS; d++) destination_credits[d] = RESPONSE_CREDITS;
    endfunction

    function logic [63:0] read_word(logic [36:0] address);
      if (words.exists(address)) return words[address];
      return initial_word(address);
    endfunction

    function logic [7:0] read_check(logic [36:0] address);
      if (checks.exists(address)) return checks[address];
      return ecc_check(initial_word(address));
    endfunction

    function void request(int cycle, int port, bit write, logic [36:0] address, logic [7:0] tag,
                          logic [63:0] data, logic [7:0] check, longint age);
      request_t r;
      int ready;
      ready = cycle + pick(latency_min, latency_max);
      if (ready <= last_execute[port]) ready = last_execute[port] + 1;
      last_execute[port] = ready;
      r.ready = ready;
      r.write = write;
      r.address = address;
      r.tag = tag;
      r.data = data;
      r.check = check;
      r.age = age;
      ports[port].push_back(r);
    endfunction

    function int pending_requests();
      int n;
      n = 0;
      for (int k = 0; k < BANKS; k++) n += ports[k].size() + credit_due[k].size();
      return n;
    endfunction

    // Execute every request that is due, in order on each port
    function void execute(int cycle);
      response_t p;
      int due;
      for (int k = 0; k < BANKS; k++) begin
        while (ports[k].size() > 0 && ports[k][0].ready <= cycle) begin
          request_t r;
          r = ports[k].pop_front();
          if (r.write) begin
            words[r.address] = r.data;
            checks[r.address] = r.check;
          end else begin
            p.ready = cycle + pick(response_delay_min, response_delay_max);
            p.address = r.address;
            p.tag = r.tag;
            p.data = read_word(r.address);
            p.check = read_check(r.address);
            p.age = r.age;
            pool.push_back(p);
          end
          due = cycle + 1 + pick(0, credit_delay_max);
          if (due <= last_credit[k]) due = last_credit[k] + 1;
          last_credit[k] = due;
          credit_due[k].push_back(due);
        end
      end
    endfunction

    // Credits to return in the given cycle
    function logic [7:0] credits(int cycle);
      logic [7:0] c;
      c = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (credit_due[k].size() > 0 && credit_due[k][0] <= cycle) begin
          c[k] = 1'b1;
          void'(credit_due[k].pop_front());
        end
      end
      return c;
    endfunction

    function void response_credit(logic [3:0] returned, ref int overflow);
      overflow = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (returned[d]) begin
          destination_credits[d]++;
          if (destination_credits[d] > RESPONSE_CREDITS) begin
            overflow |= 1 << d;
            destination_credits[d] = RESPONSE_CREDITS;
          end
        end
      end
    endfunction

    // Invert one or two of the 72 bits
    function void inject(ref logic [63:0] data, ref logic [7:0] check, input int count);
      int first;
      int second;
      first = pick(0, 71);
      second = first;
      while (count == 2 && second == first) second = pick(0, 71);
      if (first < 64) data[first] = ~data[first];
      else check[first - 64] = ~check[first - 64];
      if (count == 2) begin
        if (second < 64) data[second] = ~data[second];
        else check[second - 64] = ~check[second - 64];
      end
    endfunction

    // Choose the responses of one cycle
    function void respond(int cycle, ref sent_t sent[$]);
      int eligible[$];
      int chosen[$];
      int channels[$];
      int credit[DESTINATIONS];
      int oldest_wait;
      sent_t s;
      sent.delete();
      if (hold_responses) return;
      for (int d = 0; d < DESTINATIONS; d++) credit[d] = destination_credits[d];

      // Collect the responses that are due, oldest first
      foreach (pool[i]) if (pool[i].ready <= cycle) eligible.push_back(i);
      eligible.sort() with (pool[item].age);
      if (eligible.size() == 0) return;

      if (order == ORDER_RANDOM) eligible.shuffle();
      if (order == ORDER_GATHER) begin
        oldest_wait = cycle - pool[eligible[0]].ready;
        if (eligible.size() < gather_count && oldest_wait < gather_wait) return;
      end

      // Take up to four, each within its destination's credits
      foreach (eligible[n]) begin
        int d;
        d = int'(pool[eligible[n]].tag[1:0]);
        if (chosen.size() == CHANNELS) break;
        if (credit[d] == 0) continue;
        if (order == ORDER_RANDOM && pick(0, 99) < response_hold_pct) continue;
        credit[d]--;
        chosen.push_back(eligible[n]);
      end

      // Put the oldest last for a gather, else spread over the channels
      for (int j = 0; j < CHANNELS; j++) channels.push_back(j);
      if (order == ORDER_RANDOM) channels.shuffle();
      if (order == ORDER_GATHER) chosen.reverse();
      foreach (chosen[n]) begin
        response_t p;
        p = pool[chosen[n]];
        s.channel = channels[n];
        s.tag = p.tag;
        s.data = p.data;
        s.check = p.check;
        s.errors = 0;
        if (pick(0, 999) < double_permille) s.errors = 2;
        else if (pick(0, 999) < single_permille) s.errors = 1;
        if (forced_errors.exists(p.address)) begin
          s.errors = forced_errors[p.address];
          forced_errors.delete(p.address);
        end
        if (s.errors > 0) inject(s.data, s.check, s.errors);
        destination_credits[int'(p.tag[1:0])]--;
        sent.push_back(s);
      end
      chosen.sort();
      for (int n = chosen.size() - 1; n >= 0; n--) pool.delete(chosen[n]);
    endfunction
  endclass

endpackage
