// idetx testbench model
package idetx_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_DROP_COUNT = 12'h00c;
  localparam logic [11:0] REG_CREDIT_LIMIT = 12'h010;
  localparam logic [11:0] REG_TLP_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4944_5458;

  // STATUS fields
  localparam int STATUS_HALTED = 0;
  localparam int STATUS_KEY_BUSY = 1;
  localparam int STATUS_IDLE = 2;

  // error register bits
  localparam int ERROR_MALFORMED = 0;
  localparam int ERROR_SLOT = 1;
  localparam int ERROR_FRAMING = 2;
  localparam int ERROR_TAG_COUNT = 3;

  // fate of a TLP, decided when its first beat is accepted
  localparam int FATE_NONE = 0;
  localparam int FATE_SEND = 1;
  localparam int FATE_MAYBE = 2;
  localparam int FATE_DROP = 3;
  localparam int FATE_FATAL = 4;
  localparam int FATE_DISCARD = 5;

  // faults that a TLP can carry on purpose
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_EOP = 1;
  localparam int FAULT_LATE_EOP = 2;
  localparam int FAULT_DWEN_MIDDLE = 3;
  localparam int FAULT_DWEN_LAST = 4;
  localparam int FAULT_SOP_MISSING = 5;
  localparam int FAULT_SOP_INSIDE = 6;
  localparam int FAULT_TAG_COUNT = 7;

  // edges from the last accepted beat of a TLP alone: MAC write without a flush pair, and release
  localparam int MAC_WRITE_EDGE = 7;
  localparam int RELEASE_EDGES = 4;

  // activity that holds STATUS.IDLE low, recorded for each core edge
  localparam int ACTIVITY_NONE = 0;
  localparam int ACTIVITY_MAYBE = 1;
  localparam int ACTIVITY_CERTAIN = 2;
  localparam int ACTIVITY_DEPTH = 4096;

  // STATUS.IDLE lag: edges from the edge at which something starts or stops counting to the first
  // cycle whose STATUS shows it
  localparam int IDLE_FALL_MIN = 0;
  localparam int IDLE_FALL_MAX = 0;
  localparam int IDLE_RISE_MIN = 0;
  localparam int IDLE_RISE_MAX = 0;

  // A key load counts from the first edge that samples aes_h_valid, and SLOT_PENDING shows it one
  // edge later.
  localparam int PENDING_EDGES_MIN = 1;
  localparam int PENDING_EDGES_MAX = 1;

  // sample offsets that a STATUS sweep tries, in edges from the pclk edge that starts its read
  localparam int SWEEP_OFFSET_MIN = -2;
  localparam int SWEEP_OFFSETS = 80;
  localparam int SWEEP_LAGS = PENDING_EDGES_MAX - PENDING_EDGES_MIN + 1;

  // link-layer credit modes
  localparam int CREDIT_IMMEDIATE = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_HOLD = 2;
  localparam int CREDIT_ALWAYS = 3;

  // traffic generator modes
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_FIXED = 3;
  localparam int GEN_READS = 4;

  // Swap the bytes of a 128-bit string: bus order (byte 0 in bits 7:0) to and from the integer
  // form of the GCM specification (byte 0 in bits 127:120, coefficient of x^0 in bit 127).
  function automatic logic [127:0] byte_swap(input logic [127:0] value);
    logic [127:0] result;
    for (int b = 0; b < 16; b++) begin
      result[8 * (15 - b) +: 8] = value[8 * b +: 8];
    end
    return result;
  endfunction

  // multiply in GF(2^128), GCM integer form, x^128 + x^7 + x^2 + x + 1
  function automatic logic [127:0] gf_mul(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] product;
    logic [127:0] shifted;
    product = '0;
    shifted = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        product = product ^ shifted;
      end
      if (shifted[0]) begin
        shifted = (shifted >> 1) ^ {8'he1, 120'd0};
      end else begin
        shifted = shifted >> 1;
      end
    end
    return product;
  endfunction

  // fold one bus-order block into a GHASH accumulator (integer form)
  function automatic logic [127:0] ghash_step(input logic [127:0] accumulator, input logic [127:0] block,
                                              input logic [127:0] hash_key);
    return gf_mul(accumulator ^ byte_swap(block), byte_swap(hash_key));
  endfunction

  // dword enables of the last beat of a D-dword TLP
  function automatic logic [7:0] last_dwen(input int dwords);
    int used;
    used = dwords - 8 * ((dwords - 1) / 8);
    return 8'((9'd1 << used) - 9'd1);
  endfunction

  class Tlp;
    int id;
    logic [7:0] stream;
    logic [2:0] slot;

    // header fields
    logic [2:0] fmt;
    logic [4:0] kind;
    int length;
    int header_dwords;
    int payload_dwords;
    int data_dwords;
    int beats;
    int ks_beats;
    bit malformed;

    // contents as driven
    logic [31:0] dwords[$];
    logic [255:0] in_data[$];
    bit in_sop[$];
    bit in_eop[$];
    logic [7:0] in_dwen[$];
    logic [255:0] keystream[$];
    logic [127:0] ekj0;
    int tag_ks_beats;
    int fault;
    int fault_beat;

    // expectation
    int fate;
    int drop_bit;
    logic [127:0] hash_key;
    logic [95:0] mac;
    logic [255:0] out_data[$];
    bit out_sop[$];
    bit out_eop[$];
    logic [7:0] out_dwen[$];
    bit from_file;

    // timing
    longint accept_first_edge;
    longint accept_last_edge;
    longint out_first_edge;
    longint out_last_edge;

    // ACTIVITY_* while the TLP holds STATUS.IDLE low
    int counted;

    function new();
      id = 0;
      stream = '0;
      slot = '0;
      fmt = '0;
      kind = '0;
      length = 0;
      header_dwords = 0;
      payload_dwords = 0;
      data_dwords = 0;
      beats = 0;
      ks_beats = 0;
      malformed = 1'b0;
      ekj0 = '0;
      tag_ks_beats = 0;
      fault = FAULT_NONE;
      fault_beat = -1;
      fate = FATE_NONE;
      drop_bit = -1;
      hash_key = '0;
      mac = '0;
      from_file = 1'b0;
      accept_first_edge = -1;
      accept_last_edge = -1;
      out_first_edge = -1;
      out_last_edge = -1;
      counted = ACTIVITY_NONE;
    endfunction

    // Decode the sizes from header dword 0.
    function void parse(input logic [31:0] dword0);
      fmt = dword0[7:5];
      kind = dword0[4:0];
      length = int'({dword0[17:16], dword0[31:24]});
      header_dwords = fmt[0] ? 4 : 3;
      if (fmt[1]) begin
        payload_dwords = (length == 0) ? 1024 : length;
      end else begin
        payload_dwords = 0;
      end
      data_dwords = header_dwords + payload_dwords;
      beats = (data_dwords + 7) / 8;
      ks_beats = (payload_dwords + 7) / 8;
      malformed = fmt[2] || (payload_dwords > 128);
      tag_ks_beats = ks_beats;
    endfunction

    // Pack the dwords into input beats; junk fills the lanes that the last beat disables.
    function void build_beats(input logic [255:0] junk);
      in_data.delete();
      in_sop.delete();
      in_eop.delete();
      in_dwen.delete();
      for (int b = 0; b < beats; b++) begin
        logic [255:0] beat;
        beat = junk;
        for (int lane = 0; lane < 8; lane++) begin
          if (8 * b + lane < data_dwords) begin
            beat[32 * lane +: 32] = dwords[8 * b + lane];
          end
        end
        in_data.push_back(beat);
        in_sop.push_back(b == 0);
        in_eop.push_back(b == beats - 1);
        in_dwen.push_back((b == beats - 1) ? last_dwen(data_dwords) : 8'hff);
      end
    endfunction

    // Recover the dwords from input beats read from a vector file.
    function void dwords_from_beats();
      dwords.delete();
      for (int d = 0; d < data_dwords; d++) begin
        if (d / 8 < in_data.size()) begin
          dwords.push_back(in_data[d / 8][32 * (d % 8) +: 32]);
        end else begin
          dwords.push_back('0);
        end
      end
    endfunction

    // Encrypt, hash and lay out the output beats with the hash key of the slot.
    function void expect_output(input logic [127:0] key);
      logic [31:0] out_dwords[$];
      logic [31:0] cipher[$];
      logic [127:0] accumulator;
      logic [127:0] block;
      logic [127:0] tag;
      int out_beats;

      hash_key = key;
      accumulator = '0;

      // header block
      block = '0;
      for (int j = 0; j < header_dwords; j++) begin
        block[32 * j +: 32] = dwords[j];
        out_dwords.push_back(dwords[j]);
      end
      accumulator = ghash_step(accumulator, block, key);

      // payload
      for (int p = 0; p < payload_dwords; p++) begin
        logic [31:0] stream_dword;
        stream_dword = (p / 8 < keystream.size()) ? keystream[p / 8][32 * (p % 8) +: 32] : 32'd0;
        cipher.push_back(dwords[header_dwords + p] ^ stream_dword);
        out_dwords.push_back(dwords[header_dwords + p] ^ stream_dword);
      end
      for (int i = 0; i < (payload_dwords + 3) / 4; i++) begin
        block = '0;
        for (int j = 0; j < 4; j++) begin
          if (4 * i + j < payload_dwords) begin
            block[32 * j +: 32] = cipher[4 * i + j];
          end
        end
        accumulator = ghash_step(accumulator, block, key);
      end

      // length block, bit lengths of AAD and ciphertext
      accumulator = gf_mul(accumulator ^ {64'(32 * header_dwords), 64'(32 * payload_dwords)}, byte_swap(key));

      // mask and truncate
      tag = byte_swap(accumulator) ^ ekj0;
      mac = tag[95:0];
      for (int q = 0; q < 3; q++) begin
        out_dwords.push_back(mac[32 * q +: 32]);
      end

      // output beats
      out_data.delete();
      out_sop.delete();
      out_eop.delete();
      out_dwen.delete();
      out_beats = (out_dwords.size() + 7) / 8;
      for (int b = 0; b < out_beats; b++) begin
        logic [255:0] beat;
        beat = '0;
        for (int lane = 0; lane < 8; lane++) begin
          if (8 * b + lane < out_dwords.size()) begin
            beat[32 * lane +: 32] = out_dwords[8 * b + lane];
          end
        end
        out_data.push_back(beat);
        out_sop.push_back(b == 0);
        out_eop.push_back(b == out_beats - 1);
        out_dwen.push_back((b == out_beats - 1) ? last_dwen(out_dwords.size()) : 8'hff);
      end
    endfunction

    // GHASH pairs, ceil(n/2) with n = ceil(P/4) + 2 blocks
    function int ghash_pairs();
      return ((payload_dwords + 3) / 4 + 3) / 2;
    endfunction

    // A pair beyond the input beats runs as a flush cycle and adds one edge to the MAC.
    function bit needs_flush();
      return ghash_pairs() > beats;
    endfunction

    function string describe();
      return $sformatf("TLP %0d (fmt %b type %b length %0d, %0d+%0d dwords, %0d beats, slot %0d, stream %02h)",
                       id, fmt, kind, length, header_dwords, payload_dwords, beats, slot, stream);
    endfunction
  endclass

endpackage
