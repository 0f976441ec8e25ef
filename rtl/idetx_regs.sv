// Control and status registers
module idetx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        err_malformed,
  input  logic        err_slot,
  input  logic        err_framing,
  input  logic        err_tag_count,
  input  logic        halted,
  input  logic [7:0]  slot_valid,
  input  logic [7:0]  slot_pending,
  input  logic        kl_busy,
  input  logic        idle,
  input  logic        tlp_sent,
  output logic [9:0]  credit_limit
);

  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_STATUS       = 10'h001;
  localparam logic [9:0]  WORD_ERROR        = 10'h002;
  localparam logic [9:0]  WORD_DROP_COUNT   = 10'h003;
  localparam logic [9:0]  WORD_CREDIT_LIMIT = 10'h004;
  localparam logic [9:0]  WORD_TLP_COUNT    = 10'h005;
  localparam logic [31:0] ID_VALUE          = 32'h4944_5458;
  localparam logic [9:0]  CREDIT_RESET      = 10'd64;

  logic [9:0]  word;
  logic        write_error;
  logic        write_credit;
  logic [3:0]  error_set;
  logic [3:0]  error;
  logic        dropped;
  logic [15:0] drop_count;
  logic [31:0] tlp_count;
  logic [31:0] read_value;
  logic        error_clk;
  logic        drop_clk;
  logic        credit_clk;
  logic        tlp_clk;
  logic        read_clk;

  // Decode the access
  assign word = reg_addr[11:2];
  assign write_error = reg_req && reg_write && (word == WORD_ERROR);
  assign write_credit = reg_req && reg_write && (word == WORD_CREDIT_LIMIT);
  assign error_set = {err_tag_count, err_framing, err_slot, err_malformed};
  assign dropped = err_malformed || err_slot;

  // Keep the sticky error bits, where a new error wins over a clear in the same cycle
  idetx_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (!rst_n || write_error || (|error_set)),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error <= '0;
    end else if (write_error) begin
      error <= (error & ~reg_wdata[3:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // Count dropped TLPs, saturating
  idetx_clock_gate u_gate_drop (
    .clk         (clk),
    .enable      (!rst_n || (dropped && (drop_count != 16'hffff))),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Hold the credit limit
  idetx_clock_gate u_gate_credit (
    .clk         (clk),
    .enable      (!rst_n || write_credit),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_limit <= CREDIT_RESET;
    end else begin
      credit_limit <= reg_wdata[9:0];
    end
  end

  // Count sent TLPs, wrapping
  idetx_clock_gate u_gate_tlp (
    .clk         (clk),
    .enable      (!rst_n || tlp_sent),
    .test_enable (scan_en),
    .gated_clk   (tlp_clk)
  );

  always_ff @(posedge tlp_clk) begin
    if (!rst_n) begin
      tlp_count <= '0;
    end else begin
      tlp_count <= tlp_count + 32'd1;
    end
  end

  // Select the read value
  always_comb begin
    case (word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_STATUS:       read_value = {8'd0, slot_pending, slot_valid, 5'd0, idle, kl_busy, halted};
      WORD_ERROR:        read_value = {28'd0, error};
      WORD_DROP_COUNT:   read_value = {16'd0, drop_count};
      WORD_CREDIT_LIMIT: read_value = {22'd0, credit_limit};
      WORD_TLP_COUNT:    read_value = tlp_count;
      default:           read_value = '0;
    endcase
  end

  // Register the read data
  idetx_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_value;
  end

endmodule
