// Adhafera-VMU reference model

`timescale 1ns / 1ps

package vmu_model_pkg;

  // Address and configuration sizes
  localparam int WORD_BITS = 37;
  localparam int BYTE_BITS = 40;
  localparam int BANKS = 8;
  localparam int CHANNELS = 4;
  localparam int DESTINATIONS = 4;
  localparam int GROUPS = 64;
  localparam int RESPONSE_CREDITS = 6;
  localparam int STORE_QUEUE_ELEMENTS = 128;
  localparam longint WORD_MASK = (64'd1 << WORD_BITS) - 1;
  localparam longint SPACE_BYTES = 64'd1 << BYTE_BITS;

  // Ring register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_BUSY = 7'h01;
  localparam logic [6:0] REG_CREDITS = 7'h02;
  localparam logic [6:0] REG_HASH0 = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h06;
  localparam logic [6:0] REG_COMMIT = 7'h07;
  localparam logic [63:0] ID_VALUE = 64'h564D_5501;

  // TAP instructions and registers
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ADA_F001;

  // Configuration held by the ring and copied by the core
  typedef struct {
    int busy;
    int credits[BANKS];
    logic [36:0] hash[3];
  } config_t;

  function automatic config_t default_config();
    config_t c;
    c.busy = 2;
    for (int k = 0; k < BANKS; k++) c.credits[k] = 8;
    c.hash[0] = 37'd1;
    c.hash[1] = 37'd2;
    c.hash[2] = 37'd4;
    return c;
  endfunction

  // Register value as the ring reads it back
  function automatic logic [63:0] config_register(config_t c, logic [6:0] address);
    logic [63:0] value;
    value = '0;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_BUSY: value[3:0] = 4'(c.busy);
      REG_CREDITS: for (int k = 0; k < BANKS; k++) value[4*k +: 4] = 4'(c.credits[k]);
      7'h03, 7'h04, 7'h05: value[36:0] = c.hash[address - REG_HASH0];
      default: value = '0;
    endcase
    return value;
  endfunction

  // Apply a ring write to the configuration
  function automatic config_t config_write(config_t c, logic [6:0] address, logic [63:0] value);
    config_t n;
    n = c;
    case (address)
      REG_BUSY: n.busy = (value[3:0] == 0) ? 1 : int'(value[3:0]);
      REG_CREDITS:
        for (int k = 0; k < BANKS; k++)
          n.credits[k] = (value[4*k +: 4] == 0) ? 1 : int'(value[4*k +: 4]);
      7'h03, 7'h04, 7'h05: n.hash[address - REG_HASH0] = value[36:0];
      default: ;
    endcase
    return n;
  endfunction

  // SEC-DED column of data bit i
  function automatic logic [7:0] ecc_column(int i);
    int found;
    int want;
    int weight;
    found = 0;
    want = (i < 56) ? i : i - 56;
    weight = (i < 56) ? 3 : 5;
    for (int v = 0; v < 256; v++) begin
      if ($countones(8'(v)) == weight) begin
        if (found == want) return 8'(v);
        found++;
      end
    end
    return 8'h00;
  endfunction

  // Data bits that feed each check bit, eight masks of 64 bits
  function automatic logic [511:0] ecc_masks_build();
    logic [511:0] masks;
    logic [7:0] column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      column = ecc_column(i);
      for (int c = 0; c < 8; c++)
        if (column[c]) masks[64*c + i] = 1'b1;
    end
    return masks;
  endfunction

  localparam logic [511:0] ECC_MASKS = ecc_masks_build();

  // Columns of the 64 data bits, eight bits each
  function automatic logic [511:0] ecc_columns_build();
    logic [511:0] columns;
    for (int i = 0; i < 64; i++) columns[8*i +: 8] = ecc_column(i);
    return columns;
  endfunction

  localparam logic [511:0] ECC_COLUMNS = ecc_columns_build();

  function automatic logic [7:0] ecc_check(logic [63:0] data);
    logic [7:0] check;
    for (int c = 0; c < 8; c++) check[c] = ^(data & ECC_MASKS[64*c +: 64]);
    return check;
  endfunction

  // Decode a received word: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_decode(logic [63:0] data, logic [7:0] check, output logic [63:0] corrected);
    logic [7:0] syndrome;
    syndrome = check ^ ecc_check(data);
    corrected = data;
    if (syndrome == 0) return 0;
    if ($countones(syndrome) == 1) return 1;
    for (int i = 0; i < 64; i++) begin
      if (ECC_COLUMNS[8*i +: 8] == syndrome) begin
        corrected[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  // Word address of element i
  function automatic logic [36:0] element_address(logic [39:0] base, logic [36:0] stride, int i);
    longint signed step;
    longint signed word;
    step = longint'(signed'(stride));
    word = longint'({27'd0, base[39:3]}) + longint'(i) * step;
    return 37'(word & WORD_MASK);
  endfunction

  function automatic int bank_of(logic [36:0] address, logic [36:0] hash[3]);
    int bank;
    bank = 0;
    for (int n = 0; n < 3; n++) if (^(address & hash[n])) bank |= 1 << n;
    return bank;
  endfunction

  // Byte range of an instruction, half open, 41 bits so that 2^40 fits
  function automatic void byte_range(logic [39:0] base, logic [36:0] stride, int vl,
                                     output longint lo, output longint hi);
    longint signed d;
    longint signed start;
    d = 64'sd8 * longint'(vl - 1) * longint'(signed'(stride));
    start = longint'({24'd0, base[39:3], 3'b000});
    lo = start + ((d < 0) ? d : 0);
    hi = start + ((d > 0) ? d : 0) + 8;
    if (lo < 0 || hi > SPACE_BYTES) begin
      lo = 0;
      hi = SPACE_BYTES;
    end
  endfunction

  function automatic bit ranges_overlap(longint lo_a, longint hi_a, longint lo_b, longint hi_b);
    return (lo_a < hi_b) && (lo_b < hi_a);
  endfunction

  // Load data queue slot of element i, for a load whose first group is first_group
  function automatic logic [7:0] load_slot(int first_group, int i);
    int group;
    group = (first_group + i / 4) % GROUPS;
    return 8'(4 * group + i % 4);
  endfunction

  function automatic int load_groups(int vl);
    return (vl + 3) / 4;
  endfunction

  // Mix function for memory contents and store data
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Contents of a word that no store has written
  function automatic logic [63:0] initial_word(logic [36:0] address);
    return mix64({27'h5A5A5A5, address});
  endfunction

  // Store data of element number seq after the core reset numbered salt
  function automatic logic [63:0] store_word(int seq, int salt);
    return mix64({32'(salt) ^ 32'hC0DE_0000, 32'(seq)});
  endfunction

  // Memory as program order leaves it: every word holds the data of the
  // youngest older store to it, else its initial contents
  class vmu_reference_memory;
    logic [63:0] words[logic [36:0]];

    function logic [63:0] read(logic [36:0] address);
      if (words.exists(address)) return words[address];
      return initial_word(address);
    endfunction

    function void write(logic [36:0] address, logic [63:0] data);
      words[address] = data;
    endfunction

    // Take the contents of a memory whose stores may have been cut short
    function void load_from(logic [63:0] contents[logic [36:0]]);
      words = contents;
    endfunction
  endclass

  // Lanes of one drain beat: from the lowest undrained lane, every arrived element up to the first missing one
  function automatic logic [3:0] beat_lanes(int first_lane, int lane_count, logic [3:0] arrived);
    logic [3:0] lanes;
    lanes = '0;
    for (int l = first_lane; l < lane_count; l++) begin
      if (!arrived[l]) break;
      lanes[l] = 1'b1;
    end
    return lanes;
  endfunction

  // Ring node

  typedef struct packed {
    logic valid;
    logic [7:0] data;
  } ring_byte_t;

  typedef struct packed {
    logic care;
    logic valid;
    logic [7:0] data;
  } ring_expect_t;

  typedef enum int {
    FRAME_FORWARDED,
    FRAME_READ,
    FRAME_WRITE,
    FRAME_PARTIAL
  } frame_kind_t;

  typedef struct {
    frame_kind_t kind;
    int start;
    logic [6:0] address;
    logic [63:0] value;
  } ring_frame_t;

  // Ring byte as driven, with the node's reset and the register write it completes
  typedef struct {
    logic valid;
    logic [7:0] data;
    bit reset;
    bit apply;
    logic [6:0] address;
    logic [63:0] value;
  } ring_input_t;

  // The expected output of a byte stream is planned with look-ahead over the
  // whole stream, because a node that takes a frame only learns at byte 1
  // whether it answers (read) or stays silent (write). Bytes of a partial
  // frame are not predicted.
  //
  // A stream may hold the node's ring_rst_n low while bytes reset_from to
  // reset_to are driven. The release passes a two-stage synchronizer, so the
  // node samples bytes up to reset_to + 2 in reset. After that it drops every
  // frame until it has sampled ring_in_valid low, in its last reset cycle or
  // later.
  class vmu_ring_node;
    // Split a stream into frames, with the cycle of byte 0
    static function void frames(ring_byte_t stream[$], ref ring_frame_t found[$]);
      int i;
      int run;
      ring_frame_t f;
      found.delete();
      i = 0;
      while (i < stream.size()) begin
        if (!stream[i].valid) begin
          i++;
          continue;
        end
        run = 0;
        while (i + run < stream.size() && stream[i + run].valid && run < 10) run++;
        f.start = i;
        f.address = stream[(i + 1 < stream.size()) ? i + 1 : i].data[6:0];
        f.value = '0;
        if (run < 10) begin
          f.kind = FRAME_PARTIAL;
        end else begin
          for (int b = 0; b < 8; b++) f.value[8*b +: 8] = stream[i + 2 + b].data;
          if (stream[i].data[7] || stream[i].data[6:0] != 0) f.kind = FRAME_FORWARDED;
          else if (stream[i + 1].data[7]) f.kind = FRAME_WRITE;
          else f.kind = FRAME_READ;
        end
        found.push_back(f);
        i += run;
      end
    endfunction

    // Expected node output for a byte stream, one entry more than the stream
    static function void plan(ring_byte_t stream[$], config_t c, ref ring_input_t in[$], ref ring_expect_t out[$],
                              input int reset_from = -1, input int reset_to = -1);
      ring_frame_t found[$];
      logic [63:0] value;
      ring_input_t b;
      ring_expect_t idle;
      int last_reset;
      bit reset_seen;

      in.delete();
      out.delete();
      idle.care = 1;
      idle.valid = 0;
      idle.data = '0;
      foreach (stream[t]) begin
        b.valid = stream[t].valid;
        b.data = stream[t].valid ? stream[t].data : 8'h00;
        b.reset = (reset_from >= 0 && t >= reset_from && t <= reset_to);
        b.apply = 0;
        b.address = '0;
        b.value = '0;
        in.push_back(b);
      end
      for (int t = 0; t <= stream.size(); t++) out.push_back(idle);

      last_reset = reset_to + 2;
      reset_seen = 0;
      frames(stream, found);
      foreach (found[f]) begin
        int s;
        bit settled;
        s = found[f].start;

        // Leave a frame cut by the reset unpredicted, and drop those that start
        // in reset or follow it without a low cycle
        if (reset_from >= 0 && s + 9 >= reset_from) begin
          if (!reset_seen) begin
            reset_seen = 1;
            c = default_config();
          end
          if (s < reset_from) begin
            for (int j = s + 1; j <= s + 10 && j < out.size(); j++) out[j].care = 0;
            continue;
          end
          settled = 0;
          for (int t = last_reset; t < s; t++) if (!stream[t].valid) settled = 1;
          if (!settled) continue;
        end

        case (found[f].kind)
          FRAME_FORWARDED: begin
            for (int j = 0; j < 10; j++) begin
              out[s + 1 + j].valid = 1;
              out[s + 1 + j].data = stream[s + j].data;
            end
            if (!stream[s].data[7]) out[s + 1].data = stream[s].data - 8'd1;
          end
          FRAME_READ: begin
            value = config_register(c, found[f].address);
            out[s + 1].valid = 1;
            out[s + 1].data = 8'h80;
            out[s + 2].valid = 1;
            out[s + 2].data = stream[s + 1].data;
            for (int j = 0; j < 8; j++) begin
              out[s + 3 + j].valid = 1;
              out[s + 3 + j].data = value[8*j +: 8];
              if (found[f].address == REG_STATUS) out[s + 3 + j].care = 0;
            end
          end
          FRAME_WRITE: begin
            value = config_register(c, found[f].address);
            out[s + 1].valid = 1;
            out[s + 1].data = 8'h80;
            out[s + 2].valid = 1;
            out[s + 2].data = stream[s + 1].data;
            for (int j = 0; j < 8; j++) begin
              out[s + 3 + j].valid = 1;
              out[s + 3 + j].data = value[8*j +: 8];
              if (found[f].address == REG_STATUS) out[s + 3 + j].care = 0;
            end
            in[s + 9].apply = 1;
            in[s + 9].address = found[f].address;
            in[s + 9].value = found[f].value;
            if (found[f].address != REG_COMMIT) c = config_write(c, found[f].address, found[f].value);
          end
          default: begin
            for (int j = s + 1; j <= s + 10 && j < out.size(); j++) out[j].care = 0;
          end
        endcase
      end
    endfunction

    // Bytes of one request frame
    static function void request(ref ring_byte_t stream[$], input logic [6:0] hop, input bit write,
                                 input logic [6:0] address, input logic [63:0] value);
      stream.push_back({1'b1, 1'b0, hop});
      stream.push_back({1'b1, write, address});
      for (int b = 0; b < 8; b++) stream.push_back({1'b1, value[8*b +: 8]});
    endfunction
  endclass

endpackage
