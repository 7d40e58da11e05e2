// Adhafera-VMU bench environment

`timescale 1ns / 1ps

package vmu_tb_pkg;
  import vmu_model_pkg::*;
  import vmu_memory_pkg::*;

  // Core-side outputs and the reset, sampled at each falling edge
  typedef struct {
    logic rst_n;
    logic disp_ready;
    logic st_ready;
    logic vrf_valid;
    logic [255:0] vrf_data;
    logic [3:0] vrf_mask;
    logic [3:0] vrf_error;
    logic [7:0] vrf_tag;
    logic [5:0] vrf_index;
    logic vrf_last;
    logic [7:0] mreq_valid;
    logic [7:0] mreq_write;
    logic [295:0] mreq_addr;
    logic [63:0] mreq_tag;
    logic [511:0] mreq_wdata;
    logic [63:0] mreq_wcheck;
    logic [3:0] mrsp_credit;
  } sample_t;

  // Core-side inputs of one cycle
  typedef struct {
    logic disp_valid;
    logic disp_store;
    logic [39:0] disp_base;
    logic [36:0] disp_stride;
    logic [8:0] disp_vl;
    logic [7:0] disp_tag;
    logic st_valid;
    logic [127:0] st_data;
    logic [1:0] st_mask;
    logic vrf_ready;
    logic [7:0] mreq_credit;
    logic [3:0] mrsp_valid;
    logic [31:0] mrsp_tag;
    logic [255:0] mrsp_data;
    logic [31:0] mrsp_check;
  } drive_t;

  // One vector instruction and what the bench saw of it
  class vmu_instr;
    int id;
    bit store;
    logic [39:0] base;
    logic [36:0] stride;
    int vl;
    logic [7:0] tag;
    longint lo;
    longint hi;
    int epoch;
    int accept_cycle;
    int group;
    int seq;
    logic [36:0] address[];
    logic [63:0] value[];
    int sent;
    int last_sent_cycle;
    int drained;
    int response_cycle[];
    logic [63:0] received_data[];
    logic [7:0] received_check[];
    int older_stores[$];

    function new(bit store, logic [39:0] base, logic [36:0] stride, int vl, logic [7:0] tag);
      this.store = store;
      this.base = base;
      this.stride = stride;
      this.vl = vl;
      this.tag = tag;
      this.sent = 0;
      this.drained = 0;
      this.last_sent_cycle = -1;
      byte_range(base, stride, vl, lo, hi);
    endfunction

    function string describe();
      string kind;
      kind = store ? "store" : "load";
      return $sformatf("%s #%0d base %h stride %h vl %0d tag %h", kind, id, base, stride, vl, tag);
    endfunction
  endclass

  class vmu_env;
    int cycle;
    int errors;
    int shown;
    int kind_count[string];
    int error_limit;
    bit verbose;

    // Random numbers
    logic [63:0] state;

    // Configuration: the ring's registers and the copies the core has used
    config_t ring;
    config_t epochs[$];
    int epoch;
    bit commit_pending;
    int commit_cycle;
    int commit_applied_cycle;

    // Reset and test-mode state
    bit in_reset;
    int reset_cycles;
    bit hold;
    int hold_start;
    bit hold_armed;
    bit scan_mode;
    bit hold_coming;
    bit fetch_pending;

    // Instructions
    int next_id;
    vmu_instr by_id[int];
    vmu_instr loads[$];
    vmu_instr stores[$];
    int bank_queue[BANKS][$];
    int pending_elements;
    int group_next;
    int group_base;
    int store_next;
    int store_sent;
    int store_received_cycle[$];
    vmu_reference_memory reference;

    // Requests
    int outstanding[BANKS];
    int last_request[BANKS];
    int slot_owner[256][$];
    int requests;
    int store_requests;

    // Responses and errors
    int corrected;
    int uncorrectable;
    int responses;
    int injected_single;
    int injected_double;
    int shared_destination_cycles;
    int paired_store_cycles;
    bit fetched;

    // Drain
    drive_t current;
    sample_t previous;
    logic previous_ready;
    int beat_start;
    int last_beat_cycle;
    int last_ready_low;
    int head_latency;
    int head_samples;
    int drained_elements;
    int drained_beats;

    // Dispatch driver
    vmu_instr dispatch[$];
    bit dispatch_offered;
    int dispatch_pct;
    int accepted;

    // Store data driver
    int st_next;
    int st_planned;
    int st_limit;
    int st_pct;
    int st_single_pct;
    bit st_offered;
    int salt;

    // Register-file side
    int vrf_ready_pct;
    int vrf_low_until;
    bit junk;

    // Progress
    int last_progress;

    vmu_memory memory;
    sent_t driven[$];
    sent_t next_driven[$];

    function new(int seed);
      state = mix64(64'(seed) ^ 64'hA5A5_0F0F_3C3C_9696);
      memory = new(seed);
      reference = new();
      errors = 0;
      shown = 0;
      error_limit = 20;
      ring = default_config();
      epochs.delete();
      epochs.push_back(ring);
      epoch = 0;
      commit_pending = 0;
      commit_applied_cycle = -1;
      cycle = 0;
      salt = 0;
      head_latency = 0;
      head_samples = 0;
      dispatch_pct = 100;
      st_pct = 100;
      st_single_pct = 0;
      st_limit = -1;
      vrf_ready_pct = 100;
      vrf_low_until = 0;
      junk = 0;
      hold = 0;
      hold_armed = 0;
      drained_elements = 0;
      drained_beats = 0;
      verbose = 0;
      in_reset = 0;
      reset_cycles = 0;
      hold_coming = 0;
      fetch_pending = 0;
      scan_mode = 0;
      hold_start = 0;
      commit_cycle = 0;
      next_id = 0;
      accepted = 0;
      requests = 0;
      store_requests = 0;
      responses = 0;
      injected_single = 0;
      injected_double = 0;
      shared_destination_cycles = 0;
      paired_store_cycles = 0;
      last_progress = 0;
      current = idle_drive();
      clear_core();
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

    function bit chance(int pct);
      return int'(rand32() % 100) < pct;
    endfunction

    function void fail(string message);
      errors++;
      shown++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (shown >= error_limit) begin
        $display("BENCH FAIL: stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    // Count every repeat of one kind of error, but print only the first few
    function void fail_kind(string kind, string message);
      if (!kind_count.exists(kind)) kind_count[kind] = 0;
      kind_count[kind]++;
      if (kind_count[kind] <= 4) begin
        fail(message);
      end else begin
        errors++;
        if (kind_count[kind] == 5) $display("BENCH FAIL cycle %0d: further %s errors counted, not printed", cycle, kind);
      end
    endfunction

    function drive_t idle_drive();
      drive_t d;
      d.disp_valid = 0;
      d.disp_store = 0;
      d.disp_base = '0;
      d.disp_stride = '0;
      d.disp_vl = '0;
      d.disp_tag = '0;
      d.st_valid = 0;
      d.st_data = '0;
      d.st_mask = '0;
      d.vrf_ready = 0;
      d.mreq_credit = '0;
      d.mrsp_valid = '0;
      d.mrsp_tag = '0;
      d.mrsp_data = '0;
      d.mrsp_check = '0;
      return d;
    endfunction

    // Forget all queued work, as a core reset or the BIST hold does
    function void clear_core();
      by_id.delete();
      loads.delete();
      stores.delete();
      for (int k = 0; k < BANKS; k++) begin
        bank_queue[k].delete();
        outstanding[k] = 0;
        last_request[k] = -100;
      end
      for (int s = 0; s < 256; s++) slot_owner[s].delete();
      pending_elements = 0;
      group_next = 0;
      group_base = -1;
      store_next = 0;
      store_sent = 0;
      store_received_cycle.delete();
      st_next = 0;
      st_planned = 0;
      foreach (dispatch[i]) if (dispatch[i].store) st_planned += dispatch[i].vl;
      dispatch_offered = 0;
      st_offered = 0;
      corrected = 0;
      uncorrectable = 0;
      fetched = 0;
      beat_start = -1;
      last_beat_cycle = -100;
      last_ready_low = cycle;
      previous.vrf_valid = 0;
      previous_ready = 1;
      salt++;
    endfunction

    // Test interface: queue instructions
    function vmu_instr load(logic [39:0] base, logic [36:0] stride, int vl, logic [7:0] tag = 8'h00);
      vmu_instr i;
      i = new(0, base, stride, vl, tag);
      dispatch.push_back(i);
      return i;
    endfunction

    function vmu_instr store(logic [39:0] base, logic [36:0] stride, int vl, logic [7:0] tag = 8'h00);
      vmu_instr i;
      i = new(1, base, stride, vl, tag);
      dispatch.push_back(i);
      st_planned += vl;
      return i;
    endfunction

    function void push_load(logic [39:0] base, logic [36:0] stride, int vl, logic [7:0] tag = 8'h00);
      void'(load(base, stride, vl, tag));
    endfunction

    function void push_store(logic [39:0] base, logic [36:0] stride, int vl, logic [7:0] tag = 8'h00);
      void'(store(base, stride, vl, tag));
    endfunction

    function bit idle();
      if (dispatch.size() > 0 || pending_elements > 0 || loads.size() > 0) return 0;
      for (int k = 0; k < BANKS; k++) if (outstanding[k] > 0) return 0;
      return memory.pending_requests() == 0 && memory.pool.size() == 0;
    endfunction

    function bit credits_home();
      for (int k = 0; k < BANKS; k++) if (outstanding[k] > 0) return 0;
      return 1;
    endfunction

    // Nothing queued in the core and every request credit home
    function bit requests_idle();
      return pending_elements == 0 && credits_home();
    endfunction

    // Ring side: register writes and resets
    function void ring_write(logic [6:0] address, logic [63:0] value);
      if (address == REG_COMMIT) begin
        commit_pending = 1;
        commit_cycle = cycle;
        if (verbose) $display("  commit written at cycle %0d", cycle);
      end else begin
        ring = config_write(ring, address, value);
      end
    endfunction

    function void ring_reset(bit active);
      if (active) ring = default_config();
    endfunction

    // A test-mode instruction is being shifted in; the readies may fall from its Update-IR on
    function void hold_expect();
      hold_coming = 1;
    endfunction

    // The BIST or scan instruction took effect in the TAP
    function void hold_begin();
      if (!hold && !hold_armed) begin
        hold_armed = 1;
        hold_start = cycle + 4;
      end
    endfunction

    // Dispatch accepted: expand the instruction and enter its elements
    function void accept(vmu_instr i);
      int bank;
      i.id = next_id++;
      i.epoch = epoch;
      i.accept_cycle = cycle;
      i.address = new[i.vl];
      i.value = new[i.vl];
      by_id[i.id] = i;
      accepted++;
      if (i.store) begin
        i.seq = store_next;
        store_next += i.vl;
        for (int n = 0; n < i.vl; n++) begin
          i.address[n] = element_address(i.base, i.stride, n);
          i.value[n] = store_word(i.seq + n, salt);
          reference.write(i.address[n], i.value[n]);
        end
        stores.push_back(i);
      end else begin
        i.group = group_next;
        group_next += load_groups(i.vl);
        i.response_cycle = new[i.vl];
        i.received_data = new[i.vl];
        i.received_check = new[i.vl];
        for (int n = 0; n < i.vl; n++) begin
          i.address[n] = element_address(i.base, i.stride, n);
          i.value[n] = reference.read(i.address[n]);
          i.response_cycle[n] = -1;
        end
        foreach (stores[s])
          if (stores[s].sent < stores[s].vl && ranges_overlap(i.lo, i.hi, stores[s].lo, stores[s].hi))
            i.older_stores.push_back(stores[s].id);
        loads.push_back(i);
      end
      for (int n = 0; n < i.vl; n++) begin
        bank = bank_of(i.address[n], epochs[i.epoch].hash);
        bank_queue[bank].push_back(i.id * 512 + n);
      end
      pending_elements += i.vl;
      if (verbose) $display("  accept %s at cycle %0d", i.describe(), cycle);
    endfunction

    // One memory request on port k
    function void check_request(int k, const ref sample_t s, ref int store_seqs[$]);
      bit write;
      logic [36:0] address;
      logic [7:0] tag;
      logic [63:0] wdata;
      logic [7:0] wcheck;
      vmu_instr i;
      int n;
      int reference_id;
      int seq;
      config_t c;
      logic [7:0] slot;
      longint age;

      write = s.mreq_write[k];
      address = s.mreq_addr[37*k +: 37];
      tag = s.mreq_tag[8*k +: 8];
      wdata = s.mreq_wdata[64*k +: 64];
      wcheck = s.mreq_wcheck[8*k +: 8];
      requests++;
      last_progress = cycle;

      if (bank_queue[k].size() == 0) begin
        fail($sformatf("port %0d sends %s %h tag %h with no element queued for its bank", k,
                       write ? "store" : "load", address, tag));
        return;
      end
      reference_id = bank_queue[k].pop_front();
      i = by_id[reference_id / 512];
      n = reference_id % 512;
      c = epochs[i.epoch];
      age = longint'(i.id) * 512 + n;

      if (cycle <= i.accept_cycle)
        fail($sformatf("port %0d sends element %0d of %s in the cycle it was dispatched", k, n, i.describe()));
      if (write != i.store || address != i.address[n])
        fail($sformatf("port %0d sends %s %h, expected element %0d of %s at %h", k,
                       write ? "store" : "load", address, n, i.describe(), i.address[n]));

      // Credits and bank-busy time
      if (outstanding[k] >= c.credits[k])
        fail($sformatf("port %0d sends with %0d requests outstanding and %0d credits", k, outstanding[k],
                       c.credits[k]));
      if (cycle - last_request[k] < c.busy)
        fail($sformatf("port %0d sends %0d cycles after its last request, busy time %0d", k,
                       cycle - last_request[k], c.busy));
      outstanding[k]++;
      last_request[k] = cycle;

      if (i.store) begin
        seq = i.seq + n;
        store_requests++;
        if (tag != 8'(seq)) fail($sformatf("port %0d store tag %h, expected sequence %0d", k, tag, seq));
        if (wdata != i.value[n])
          fail($sformatf("port %0d store %h data %h, expected %h", k, address, wdata, i.value[n]));
        if (wcheck != ecc_check(wdata))
          fail($sformatf("port %0d store check bits %h, expected %h", k, wcheck, ecc_check(wdata)));
        if (seq >= store_received_cycle.size() || store_received_cycle[seq] >= cycle)
          fail($sformatf("port %0d sends store element %0d before its data arrived on st_", k, seq));
        store_seqs.push_back(seq);
      end else begin
        if (wdata != 0 || wcheck != 0) fail($sformatf("port %0d load with nonzero write data or check bits", k));
        if (group_base < 0) begin
          group_base = (int'(tag[7:2]) - (i.group + n / 4) % GROUPS + GROUPS) % GROUPS;
          if (group_base != 0) $display("  note: first load group after reset is %0d", group_base);
        end
        slot = load_slot(group_base + i.group, n);
        if (tag != slot) fail($sformatf("port %0d load element %0d of %s in slot %h, expected slot %h", k, n,
                                        i.describe(), tag, slot));
        // A slot stays with its element until the element has left on vrf_
        if (slot_owner[tag].size() > 0) begin
          vmu_instr o;
          o = by_id[slot_owner[tag][0] / 512];
          fail_kind("slot", $sformatf("slot %h given to element %0d of %s before element %0d of %s drained", tag, n,
                                      i.describe(), slot_owner[tag][0] % 512, o.describe()));
        end
        slot_owner[tag].push_back(i.id * 512 + n);
        foreach (i.older_stores[m]) begin
          vmu_instr o;
          o = by_id.exists(i.older_stores[m]) ? by_id[i.older_stores[m]] : null;
          if (o != null && (o.sent < o.vl || o.last_sent_cycle >= cycle))
            fail($sformatf("element %0d of %s sent before the overlapping %s left the range table", n,
                           i.describe(), o.describe()));
        end
      end

      memory.request(cycle, k, write, address, tag, wdata, wcheck, age);
      i.sent++;
      pending_elements--;
      if (i.sent == i.vl) begin
        i.last_sent_cycle = cycle;
        if (i.store) begin
          foreach (stores[m]) if (stores[m] == i) begin
            stores.delete(m);
            break;
          end
          by_id.delete(i.id);
        end
      end
    endfunction

    // Requests of one cycle
    function void check_requests(const ref sample_t s);
      int store_seqs[$];
      for (int k = 0; k < BANKS; k++) begin
        if (s.mreq_valid[k]) begin
          check_request(k, s, store_seqs);
        end else if (s.mreq_write[k] || s.mreq_addr[37*k +: 37] != 0 || s.mreq_tag[8*k +: 8] != 0 ||
                     s.mreq_wdata[64*k +: 64] != 0 || s.mreq_wcheck[8*k +: 8] != 0) begin
          fail($sformatf("port %0d outputs not zero while mreq_valid is low", k));
        end
      end

      // Store elements leave in program order, at most two a cycle
      if (store_seqs.size() > 2) fail($sformatf("%0d store elements sent in one cycle", store_seqs.size()));
      store_seqs.sort();
      foreach (store_seqs[m]) begin
        if (store_seqs[m] != store_sent + m)
          fail($sformatf("store element %0d sent while element %0d is the oldest unsent", store_seqs[m],
                         store_sent));
      end
      store_sent += store_seqs.size();
      if (store_seqs.size() == 2) paired_store_cycles++;
    endfunction

    // A response sent on a channel in this cycle
    function void note_response(input sent_t r);
      vmu_instr i;
      int n;
      responses++;
      last_progress = cycle;
      if (r.errors == 1) injected_single++;
      if (r.errors == 2) injected_double++;
      i = null;
      foreach (slot_owner[r.tag][m]) begin
        vmu_instr o;
        o = by_id[slot_owner[r.tag][m] / 512];
        if (o.response_cycle[slot_owner[r.tag][m] % 512] < 0) begin
          i = o;
          n = slot_owner[r.tag][m] % 512;
          break;
        end
      end
      if (i == null) begin
        fail($sformatf("bench memory answers slot %h that no load element waits for", r.tag));
        return;
      end
      i.response_cycle[n] = cycle;
      i.received_data[n] = r.data;
      i.received_check[n] = r.check;
      if (r.errors == 1) corrected++;
      if (r.errors == 2) uncorrectable++;
    endfunction

    // One cycle of the drain port
    function void check_drain(const ref sample_t s, input bit ready);
      vmu_instr i;
      int first;
      int lanes;
      int group;
      logic [3:0] arrived;
      logic [3:0] allowed;
      logic [63:0] lane_data;
      logic [63:0] want;
      int outcome;
      bit want_error;

      // Outputs hold while the register file stalls
      if (previous.vrf_valid && !previous_ready) begin
        if (!s.vrf_valid || s.vrf_data != previous.vrf_data || s.vrf_mask != previous.vrf_mask ||
            s.vrf_error != previous.vrf_error || s.vrf_tag != previous.vrf_tag ||
            s.vrf_index != previous.vrf_index || s.vrf_last != previous.vrf_last)
          fail("vrf_ outputs changed while vrf_valid was high and vrf_ready low");
      end
      previous = s;
      previous_ready = ready;

      if (!s.vrf_valid) begin
        beat_start = -1;
        if (s.vrf_data != 0 || s.vrf_mask != 0 || s.vrf_error != 0 || s.vrf_tag != 0 || s.vrf_index != 0 ||
            s.vrf_last)
          fail("vrf_ outputs not zero while vrf_valid is low");
        return;
      end
      if (beat_start < 0) beat_start = cycle;

      if (loads.size() == 0) begin
        fail($sformatf("vrf_ beat tag %h index %0d with no load outstanding", s.vrf_tag, s.vrf_index));
        return;
      end
      i = loads[0];
      first = i.drained;
      group = first / 4;
      lanes = (i.vl - group * 4 < 4) ? i.vl - group * 4 : 4;

      // Lanes that may be in this beat, from the responses seen
      arrived = '0;
      for (int l = 0; l < lanes; l++) arrived[l] = (l < first % 4) || (i.response_cycle[group * 4 + l] >= 0 &&
                                                     i.response_cycle[group * 4 + l] < beat_start);
      allowed = beat_lanes(first % 4, lanes, arrived);

      if (s.vrf_tag != i.tag || s.vrf_index != 6'(group)) begin
        fail($sformatf("vrf_ beat tag %h index %0d, expected tag %h index %0d of %s", s.vrf_tag, s.vrf_index,
                       i.tag, group, i.describe()));
        return;
      end
      if (!s.vrf_mask[first % 4] || (s.vrf_mask & ~allowed) != 0 ||
          ((s.vrf_mask >> (first % 4)) & ((s.vrf_mask >> (first % 4)) + 4'd1)) != 0) begin
        fail($sformatf("vrf_ mask %b for %s group %0d, lowest undrained lane %0d, arrived %b", s.vrf_mask,
                       i.describe(), group, first % 4, arrived));
        return;
      end

      for (int l = 0; l < 4; l++) begin
        lane_data = s.vrf_data[64*l +: 64];
        if (!s.vrf_mask[l]) begin
          if (lane_data != 0 || s.vrf_error[l]) fail($sformatf("vrf_ lane %0d outside the mask not zero", l));
          continue;
        end
        outcome = ecc_decode(i.received_data[group * 4 + l], i.received_check[group * 4 + l], want);
        want_error = (outcome == 2);
        if (outcome < 2 && want != i.value[group * 4 + l])
          fail($sformatf("bench memory returned %h for element %0d of %s, model holds %h", want,
                         group * 4 + l, i.describe(), i.value[group * 4 + l]));
        if (lane_data != want || s.vrf_error[l] != want_error)
          fail($sformatf("vrf_ lane %0d element %0d of %s: data %h error %b, expected %h error %b", l,
                         group * 4 + l, i.describe(), lane_data, s.vrf_error[l], want, want_error));
      end
      if (s.vrf_last != (first + $countones(s.vrf_mask) == i.vl))
        fail($sformatf("vrf_last %b on beat ending at element %0d of %s", s.vrf_last,
                       first + $countones(s.vrf_mask) - 1, i.describe()));

      if (!ready) return;
      last_progress = cycle;

      // A beat stops short only at an element that had not arrived in time; under
      // back-pressure the drain may have formed the beat long before it showed
      begin
        int next;
        next = first + $countones(s.vrf_mask);
        if (next < group * 4 + lanes && i.response_cycle[next] >= 0 && i.response_cycle[next] <= beat_start - 12 &&
            last_ready_low < i.response_cycle[next])
          fail($sformatf("vrf_ beat of %s stops before element %0d, which arrived at cycle %0d", i.describe(),
                         next, i.response_cycle[next]));
      end

      // Head latency: the first element of the beat, if it was the head when it arrived
      if (i.response_cycle[first] >= last_beat_cycle && last_ready_low < i.response_cycle[first]) begin
        int latency;
        latency = cycle - i.response_cycle[first];
        head_samples++;
        if (latency > head_latency) head_latency = latency;
        if (latency > 7)
          fail($sformatf("head element %0d of %s left %0d cycles after its response", first, i.describe(),
                         latency));
      end

      for (int l = 0; l < 4; l++) begin
        if (s.vrf_mask[l]) begin
          int slot;
          slot = load_slot(group_base + i.group, group * 4 + l);
          foreach (slot_owner[slot][m]) if (slot_owner[slot][m] == i.id * 512 + group * 4 + l) begin
            slot_owner[slot].delete(m);
            break;
          end
        end
      end
      i.drained += $countones(s.vrf_mask);
      drained_elements += $countones(s.vrf_mask);
      drained_beats++;
      last_beat_cycle = cycle;
      beat_start = -1;
      if (i.drained == i.vl) begin
        if (i.sent != i.vl) fail($sformatf("%s drained before all its elements were sent", i.describe()));
        void'(loads.pop_front());
        by_id.delete(i.id);
      end
    endfunction

    // Ready outputs must stay low; used in reset and in the test hold
    function void check_no_transfer(const ref sample_t s, input string why);
      if (current.disp_valid && s.disp_ready) fail($sformatf("disp_ accepts a transfer %s", why));
      if (current.st_valid && s.st_ready) fail($sformatf("st_ accepts a transfer %s", why));
    endfunction

    // Next inputs of the dispatch port
    function void drive_dispatch(ref drive_t d);
      vmu_instr i;
      if (!dispatch_offered && dispatch.size() > 0 && chance(dispatch_pct))
        dispatch_offered = 1;
      if (dispatch_offered) begin
        i = dispatch[0];
        d.disp_valid = 1;
        d.disp_store = i.store;
        d.disp_base = i.base;
        d.disp_stride = i.stride;
        d.disp_vl = 9'(i.vl);
        d.disp_tag = i.tag;
      end else if (junk) begin
        d.disp_store = 1'(rand32());
        d.disp_base = {rand32(), 8'(rand32())};
        d.disp_stride = {5'(rand32()), rand32()};
        d.disp_vl = 9'(rand32());
        d.disp_tag = 8'(rand32());
      end
    endfunction

    function void drive_store_data(ref drive_t d);
      int available;
      available = st_planned - st_next;
      if (st_limit >= 0 && st_limit - st_next < available) available = st_limit - st_next;
      if (!st_offered && available > 0 && chance(st_pct)) st_offered = 1;
      if (st_offered) begin
        d.st_valid = 1;
        d.st_data[63:0] = store_word(st_next, salt);
        if (available >= 2 && !chance(st_single_pct)) begin
          d.st_mask = 2'b11;
          d.st_data[127:64] = store_word(st_next + 1, salt);
        end else begin
          d.st_mask = 2'b01;
          d.st_data[127:64] = junk ? {rand32(), rand32()} : 64'd0;
        end
      end else if (junk) begin
        d.st_data = {rand32(), rand32(), rand32(), rand32()};
        d.st_mask = 2'(rand32());
      end
    endfunction

    function void drive_memory(ref drive_t d);
      sent_t sent[$];
      d.mreq_credit = memory.credits(cycle + 1);
      memory.respond(cycle + 1, sent);
      next_driven = sent;
      foreach (sent[n]) begin
        int j;
        j = sent[n].channel;
        d.mrsp_valid[j] = 1;
        d.mrsp_tag[8*j +: 8] = sent[n].tag;
        d.mrsp_data[64*j +: 64] = sent[n].data;
        d.mrsp_check[8*j +: 8] = sent[n].check;
      end
      if (junk) begin
        for (int j = 0; j < CHANNELS; j++) begin
          if (!d.mrsp_valid[j]) begin
            d.mrsp_tag[8*j +: 8] = 8'(rand32());
            d.mrsp_data[64*j +: 64] = {rand32(), rand32()};
            d.mrsp_check[8*j +: 8] = 8'(rand32());
          end
        end
      end
    endfunction

    // Effects of the memory inputs driven in this cycle
    function void apply_memory_inputs(const ref sample_t s);
      int overflow;
      for (int k = 0; k < BANKS; k++) begin
        if (current.mreq_credit[k]) begin
          outstanding[k]--;
          if (outstanding[k] < 0) outstanding[k] = 0;
        end
      end
      begin
        int per_destination[DESTINATIONS];
        bit shared;
        shared = 0;
        for (int d = 0; d < DESTINATIONS; d++) per_destination[d] = 0;
        foreach (driven[n]) begin
          note_response(driven[n]);
          per_destination[int'(driven[n].tag[1:0])]++;
          if (per_destination[int'(driven[n].tag[1:0])] > 1) shared = 1;
        end
        if (shared) shared_destination_cycles++;
      end
      memory.response_credit(s.mrsp_credit, overflow);
      if (overflow != 0) fail($sformatf("mrsp_credit %b returns a response credit that was never taken", 4'(overflow)));
    endfunction

    // One core cycle: check what happened, then choose the next inputs
    function drive_t step(const ref sample_t s);
      drive_t d;
      d = idle_drive();

      // Core reset: nothing may be accepted, all queued work is dropped
      if (!s.rst_n) begin
        check_no_transfer(s, "while rst_n is low");
        if (!in_reset) begin
          in_reset = 1;
          reset_cycles = 0;
          memory.reset();
          reference.load_from(memory.words);
          clear_core();
          hold = 0;
          hold_armed = 0;
          hold_coming = 0;
          scan_mode = 0;
          commit_pending = 0;
        end
        reset_cycles++;
        if (reset_cycles > 4 && (s.mreq_valid != 0 || s.vrf_valid))
          fail("mreq_valid or vrf_valid high in the fifth cycle of a core reset");
        drive_dispatch(d);
        drive_store_data(d);
        d.vrf_ready = 1;
        current = d;
        driven = next_driven;
        next_driven.delete();
        cycle++;
        return d;
      end
      // The core fetches its copy after the reset; take the ring's values once the fetch has ended
      if (in_reset) begin
        in_reset = 0;
        fetch_pending = 1;
        last_progress = cycle;
      end
      if (fetch_pending && s.disp_ready) begin
        fetch_pending = 0;
        epochs.push_back(ring);
        epoch = epochs.size() - 1;
      end

      // BIST or scan hold: the core takes nothing until its next reset
      if (hold_armed && cycle >= hold_start) begin
        hold_armed = 0;
        hold = 1;
        reference.load_from(memory.words);
        clear_core();
      end
      if (hold) begin
        check_no_transfer(s, "in a test mode");
        if (!scan_mode && (s.mreq_valid != 0 || s.vrf_valid)) fail("mreq_valid or vrf_valid high in BIST mode");
        memory.execute(cycle);
        begin
          int overflow;
          memory.response_credit(s.mrsp_credit, overflow);
        end
        drive_dispatch(d);
        drive_store_data(d);
        drive_memory(d);
        d.vrf_ready = 1;
        current = d;
        driven = next_driven;
        next_driven.delete();
        cycle++;
        return d;
      end

      // Take the ring's values when dispatch reopens after a commit, so that later ring writes wait for the next one
      if (commit_pending && cycle > commit_cycle && commit_applied_cycle >= commit_cycle && s.disp_ready) begin
        epochs.push_back(ring);
        epoch = epochs.size() - 1;
        commit_pending = 0;
        if (verbose) $display("  configuration of commit at cycle %0d used from cycle %0d", commit_cycle, cycle);
      end

      // Dispatch and store data transfers
      if (current.disp_valid && s.disp_ready) begin
        vmu_instr i;
        i = dispatch.pop_front();
        dispatch_offered = 0;
        accept(i);
        last_progress = cycle;
      end
      if (current.st_valid && s.st_ready) begin
        int count;
        count = (current.st_mask == 2'b11) ? 2 : 1;
        for (int n = 0; n < count; n++) store_received_cycle.push_back(cycle);
        st_next += count;
        st_offered = 0;
        last_progress = cycle;
      end

      // A commit is fetched only when the core is idle with its dispatch held
      if (commit_pending && commit_applied_cycle < commit_cycle && cycle > commit_cycle && requests_idle() &&
          !s.disp_ready)
        commit_applied_cycle = cycle;

      // The store data queue holds 128 elements and st_ready needs two free. An
      // element counts here until its request leaves, so the two prefetched
      // heads of each store data register file are allowed on top.
      if (s.disp_ready) fetched = 1;
      if (s.st_ready && store_received_cycle.size() - store_sent > STORE_QUEUE_ELEMENTS + 4 - 2)
        fail($sformatf("st_ready high with %0d of %0d store data entries taken",
                       store_received_cycle.size() - store_sent, STORE_QUEUE_ELEMENTS));
      if (fetched && !hold_coming && !s.st_ready && store_received_cycle.size() - store_sent < STORE_QUEUE_ELEMENTS - 10)
        fail($sformatf("st_ready low with only %0d of %0d store data entries taken",
                       store_received_cycle.size() - store_sent, STORE_QUEUE_ELEMENTS));

      // Requests of this cycle were sent before the credits of this cycle came back
      check_requests(s);
      apply_memory_inputs(s);
      memory.execute(cycle);
      if (!current.vrf_ready) last_ready_low = cycle;
      check_drain(s, current.vrf_ready);

      // Next inputs
      drive_dispatch(d);
      drive_store_data(d);
      drive_memory(d);
      d.vrf_ready = (cycle + 1 >= vrf_low_until) && chance(vrf_ready_pct);
      current = d;
      driven = next_driven;
      next_driven.delete();
      cycle++;
      return d;
    endfunction
  endclass

  vmu_env env;

endpackage
