// Hash key load sequencer

module idetx_keyload (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         aes_h_valid,
  output logic         aes_h_ready,
  input  logic [2:0]   aes_h_slot,
  input  logic [127:0] aes_h_data,
  input  logic         slot_use_inc,
  input  logic [2:0]   slot_use_inc_slot,
  input  logic         slot_use_dec,
  input  logic [2:0]   slot_use_dec_slot,
  input  logic         hpt_rd_even,
  input  logic         hpt_rd_odd,
  output logic         kl_wr_even,
  output logic         kl_wr_odd,
  output logic [7:0]   kl_addr,
  output logic [127:0] kl_data,
  output logic         kl_hold,
  output logic [7:0]   slot_valid,
  output logic [7:0]   slot_pending,
  output logic         kl_busy,
  output logic         kl_active
);

  // Swap between bus order and GF order (bit reversal inside each byte)
  function automatic logic [127:0] swap_bit_order(input logic [127:0] value);
    logic [127:0] result;
    for (int b = 0; b < 16; b++) begin
      for (int t = 0; t < 8; t++) begin
        result[8*b+t] = value[8*b+7-t];
      end
    end
    return result;
  endfunction

  // One digit step of a most significant digit first multiply:
  // accumulator * x^8 + multiplicand * digit, reduced modulo x^128 + x^7 + x^2 + x + 1
  function automatic logic [127:0] digit_step(
    input logic [127:0] accumulator,
    input logic [127:0] multiplicand,
    input logic [7:0]   digit
  );
    logic [135:0] row [9];
    logic [7:0]   overflow;
    for (int i = 0; i < 8; i++) begin
      row[i] = 136'(multiplicand & {128{digit[i]}}) << i;
    end
    row[8] = {accumulator, 8'h00};
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 0; i + span < 8; i = i + 2 * span) begin
        row[i] = row[i] ^ row[i+span];
      end
    end
    row[0] = row[0] ^ row[8];
    overflow = row[0][135:128];
    return row[0][127:0] ^ 128'(overflow) ^ (128'(overflow) << 1) ^ (128'(overflow) << 2) ^ (128'(overflow) << 7);
  endfunction

  // hash key port registers
  // The key register loads only while idle, so it also holds H as the
  // multiplicand for the whole load.
  logic         request_valid;
  logic [2:0]   request_slot;
  logic [127:0] request_key;
  logic         key_clk;
  logic         busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= aes_h_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= aes_h_slot;
  end

  idetx_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (request_valid & ~busy),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    request_key <= aes_h_data;
  end

  // slot user counters
  logic       count_clk;
  logic [3:0] user_count [8];

  idetx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (slot_use_inc | slot_use_dec | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar s = 0; s < 8; s++) begin : g_count
    logic increment;
    logic decrement;
    assign increment = slot_use_inc && slot_use_inc_slot == 3'(s);
    assign decrement = slot_use_dec && slot_use_dec_slot == 3'(s);
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        user_count[s] <= 4'd0;
      end else begin
        user_count[s] <= user_count[s] + 4'(increment) - 4'(decrement);
      end
    end
  end

  // start after the request has settled
  // A TLP that passed S1 just before the pending bit rose reaches its counter
  // up to two cycles later, so the counter is read three cycles after the request.
  // The registered valid still shows a key in the cycle after its transfer, which
  // busy masks.
  logic [1:0] settle;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (busy || !request_valid) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign start = request_valid && !busy && settle == 2'd3 && user_count[request_slot] == 4'd0;

  // sequencer state
  logic         sequence_clk;
  logic [2:0]   load_slot;
  logic [5:0]   exponent_minus_one;
  logic [3:0]   digit_index;
  logic [127:0] power;
  logic [127:0] product;
  logic [127:0] step;
  logic         multiply_active;
  logic         write_pending;
  logic         write_now;
  logic         complete;
  logic         finish;

  assign step = digit_step(digit_index == 4'd15 ? 128'h0 : product, swap_bit_order(request_key), power[8*digit_index+:8]);
  assign write_now = kl_wr_even | kl_wr_odd;
  assign complete = multiply_active && digit_index == 4'd0 && (!write_pending || write_now);
  assign finish = write_now && !multiply_active && exponent_minus_one == 6'd63;

  idetx_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (start) begin
      load_slot <= request_slot;
      power <= swap_bit_order(request_key);
      exponent_minus_one <= 6'd0;
      digit_index <= 4'd15;
    end else if (complete) begin
      power <= step;
      exponent_minus_one <= exponent_minus_one + 6'd1;
      digit_index <= 4'd15;
    end else if (multiply_active && digit_index != 4'd0) begin
      product <= step;
      digit_index <= digit_index - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      aes_h_ready <= 1'b0;
      multiply_active <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      aes_h_ready <= start;
      if (start) begin
        busy <= 1'b1;
        multiply_active <= 1'b1;
        write_pending <= 1'b1;
      end else begin
        if (finish) begin
          busy <= 1'b0;
        end
        if (complete && exponent_minus_one == 6'd62) begin
          multiply_active <= 1'b0;
        end
        if (complete) begin
          write_pending <= 1'b1;
        end else if (write_now) begin
          write_pending <= 1'b0;
        end
      end
    end
  end

  // table writes
  // H^k goes to the even table when k is even, row slot * 32 + (k - 1) / 2.
  assign kl_wr_even = write_pending && exponent_minus_one[0] && !hpt_rd_even;
  assign kl_wr_odd = write_pending && !exponent_minus_one[0] && !hpt_rd_odd;
  assign kl_addr = {load_slot, exponent_minus_one[5:1]};
  assign kl_data = power;
  assign kl_hold = write_pending;
  assign kl_busy = busy;

  // A presented key counts from the edge that samples it, one edge before its
  // pending bit is set.
  assign kl_active = request_valid | busy;

  // slot flags
  // A new request sets its pending bit even while its own slot finishes a
  // load, so that S1 never sees the slot valid with a key still waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'h00;
      slot_pending <= 8'h00;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (request_valid && request_slot == 3'(s)) begin
          slot_pending[s] <= 1'b1;
        end else if (finish && load_slot == 3'(s)) begin
          slot_pending[s] <= 1'b0;
        end
        if (start && request_slot == 3'(s)) begin
          slot_valid[s] <= 1'b0;
        end else if (finish && load_slot == 3'(s)) begin
          slot_valid[s] <= 1'b1;
        end
      end
    end
  end

  // check the user counters stay in range
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (!(slot_use_inc && slot_use_inc_slot == 3'(s) && !(slot_use_dec && slot_use_dec_slot == 3'(s)) && user_count[s] == 4'd15))
        else $error("idetx_keyload: user count of slot %0d overflows", s);
        assert (!(slot_use_dec && slot_use_dec_slot == 3'(s) && !(slot_use_inc && slot_use_inc_slot == 3'(s)) && user_count[s] == 4'd0))
        else $error("idetx_keyload: user count of slot %0d underflows", s);
      end
    end
  end

endmodule
