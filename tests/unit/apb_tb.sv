// APB crossing testbench
`timescale 1ns/1ps
module apb_tb;

  localparam realtime CLK_HALF = 0.5ns;

  // Run pclk 0.02% slow so that its phase against clk sweeps through every alignment
  localparam realtime PCLK_HALF = 5.001ns;
  localparam realtime PCLK_PERIOD = 2 * PCLK_HALF;
  localparam realtime RESET_LENGTH = 4 * PCLK_PERIOD;

  // Run a last pass with clk slower than pclk, to show that the handshake does not rely on the clock ratio
  localparam realtime SLOW_CLK_HALF = 12.5ns;

  // Pulse the core reset below its minimum length, which the APB side can miss
  localparam realtime SHORT_RESET = 1.5ns;
  localparam int      HANG_CYCLES = 20;

  localparam int      TIMEOUT_CYCLES = 100;
  localparam int      RANDOM_ACCESSES = 300;
  localparam realtime OFFSET_STEP = 0.7ns;
  localparam int      OFFSETS = 110;
  localparam int      PHASES = 7;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CREDIT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4944_5458;
  localparam logic [9:0]  CREDIT_RESET = 10'd64;

  typedef enum int {
    CORE,
    APB,
    BOTH,
    CORE_THEN_APB,
    APB_THEN_CORE,
    SHORT_CORE
  } kind_t;

  typedef enum int {
    DONE,
    ERROR,
    ABORTED
  } outcome_t;

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    realtime     at;
  } act_t;

  logic        clk = 1'b0;
  realtime     clk_half = CLK_HALF;
  logic        pclk = 1'b0;
  logic        rst_n_pin = 1'b0;
  logic        presetn_pin = 1'b0;
  logic        rst_n;
  logic        prst_n;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [7:0]  slot_valid = 8'h5a;
  logic [7:0]  slot_pending = 8'h81;
  logic [9:0]  credit_limit;

  act_t        acts [$];
  logic [9:0]  model_credit;
  int          phase_hits [6][PHASES];
  int          outcome_hits [6][3];
  realtime     core_release_at;
  logic        request_at_reset;
  realtime     apb_release_at;
  int          passed = 0;
  int          failed = 0;

  idetx_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n_pin),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  idetx_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_pin (presetn_pin),
    .test_mode   (1'b0),
    .rst_sync_n  (prst_n)
  );

  idetx_apb u_apb (
    .pclk       (pclk),
    .prst_n     (prst_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  idetx_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .err_malformed (1'b0),
    .err_slot      (1'b0),
    .err_framing   (1'b0),
    .err_tag_count (1'b0),
    .halted        (1'b1),
    .slot_valid    (slot_valid),
    .slot_pending  (slot_pending),
    .kl_busy       (1'b0),
    .idle          (1'b1),
    .tlp_sent      (1'b0),
    .credit_limit  (credit_limit)
  );

  always #(clk_half) clk = ~clk;

  initial begin
    #($urandom_range(0, 9000) * 1ps);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("apb_tb: %0t %s", $time, what);
      end
    end
  endtask

  // Log every access that the core performs
  always @(negedge clk) begin
    if (reg_req) begin
      acts.push_back('{write: reg_write, addr: reg_addr, wdata: reg_wdata, at: $realtime});
    end
  end

  // Note when the core logic enters and leaves reset
  always @(negedge rst_n) begin
    request_at_reset = u_apb.request;
  end

  always @(posedge rst_n) begin
    core_release_at = $realtime;
  end

  // Check that apb_ready stays low behind an APB reset
  logic prst_n_before = 1'b0;
  always @(negedge pclk) begin
    if (!prst_n_before) begin
      check(apb_ready === 1'b0, "apb_ready high while the APB logic is in reset");
    end
    prst_n_before = prst_n;
  end

  // Check that address, data and direction hold while a request is open
  logic        request_before = 1'b0;
  logic [44:0] held_before;
  always @(negedge pclk) begin
    if (request_before && u_apb.request) begin
      check({u_apb.write_q, u_apb.addr_q, u_apb.wdata_q} === held_before, "held request changed");
    end
    request_before = u_apb.request;
    held_before = {u_apb.write_q, u_apb.addr_q, u_apb.wdata_q};
  end

  function automatic int count_acts(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int count = 0;
    foreach (acts[i]) begin
      if (acts[i].write == write && acts[i].addr == addr && (!write || acts[i].wdata == wdata)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic realtime last_act_at(input logic write, input logic [11:0] addr);
    realtime at = 0;
    foreach (acts[i]) begin
      if (acts[i].write == write && acts[i].addr == addr) begin
        at = acts[i].at;
      end
    end
    return at;
  endfunction

  // Leave the bus idle, with address and data that the slave must not use
  task automatic idle_bus();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = $urandom;
    apb_addr = $urandom;
    apb_wdata = $urandom;
  endtask

  // Run one APB transfer as a master; it starts and ends at a falling pclk edge
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output outcome_t outcome);
    int waited = 0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      if (!presetn_pin) begin
        outcome = ABORTED;
        idle_bus();
        return;
      end
      if (apb_ready) begin
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        check(1'b0, $sformatf("transfer to %h never ended", addr));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
    rdata = apb_rdata;
    outcome = apb_slverr ? ERROR : DONE;
    @(negedge pclk);
    idle_bus();
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr[11:2])
      10'h000: return ID_VALUE;
      10'h001: return {8'd0, slot_pending, slot_valid, 5'd0, 1'b1, 1'b0, 1'b1};
      10'h004: return {22'd0, model_credit};
      default: return 32'd0;
    endcase
  endfunction

  // Run a transfer that must end without error, and check it against the model
  task automatic clean_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    outcome_t    outcome;
    int          earlier;
    logic [31:0] expected;
    earlier = count_acts(write, addr, wdata);
    expected = model_read(addr);
    apb_access(write, addr, wdata, rdata, outcome);
    check(outcome == DONE, $sformatf("%s: transfer to %h ended with %s", what, addr, outcome.name()));
    check(count_acts(write, addr, wdata) == earlier + 1, $sformatf("%s: core did not act once on %h", what, addr));
    if (!write) begin
      check(rdata === expected, $sformatf("%s: read %h gave %h, expected %h", what, addr, rdata, expected));
    end else begin
      check(rdata === 32'd0, $sformatf("%s: write returned data %h", what, rdata));
      if (addr[11:2] == 10'h004) begin
        model_credit = wdata[9:0];
      end
    end
  endtask

  // Name the handshake phase: 0 idle, 1 access decoded, 2 request crossing, 3 core acting, 4 acknowledge crossing,
  // 5 request and acknowledge falling, 6 waiting for the access phase to end
  function automatic int phase_now();
    int state = int'(u_apb.state);
    if (state == 0 && !u_apb.access) return 0;
    if (state == 0) return 1;
    if (state == 1 && !u_apb.request_synced) return 2;
    if (state == 1 && !u_apb.ack) return 3;
    if (state == 1) return 4;
    if (u_apb.request_synced || u_apb.ack) return 5;
    return 6;
  endfunction

  // Drive the reset pins of one case, each at its minimum length
  task automatic pulse_resets(input kind_t kind);
    int phase = phase_now();
    phase_hits[kind][phase]++;
    case (kind)
      CORE: begin
        rst_n_pin = 1'b0;
        #(RESET_LENGTH);
        rst_n_pin = 1'b1;
      end
      APB: begin
        presetn_pin = 1'b0;
        #(RESET_LENGTH);
        presetn_pin = 1'b1;
      end
      BOTH: begin
        rst_n_pin = 1'b0;
        presetn_pin = 1'b0;
        #(RESET_LENGTH);
        rst_n_pin = 1'b1;
        presetn_pin = 1'b1;
      end
      CORE_THEN_APB: begin
        rst_n_pin = 1'b0;
        #(RESET_LENGTH / 2);
        presetn_pin = 1'b0;
        #(RESET_LENGTH / 2);
        rst_n_pin = 1'b1;
        #(RESET_LENGTH / 2);
        presetn_pin = 1'b1;
      end
      SHORT_CORE: begin
        rst_n_pin = 1'b0;
        #(SHORT_RESET);
        rst_n_pin = 1'b1;
        // A reset this short can pass unseen by the APB side, which then waits for an acknowledge that never comes.
        repeat (HANG_CYCLES) @(negedge pclk);
        if (apb_sel) begin
          presetn_pin = 1'b0;
          #(RESET_LENGTH);
          presetn_pin = 1'b1;
        end
        return;
      end
      default: begin
        presetn_pin = 1'b0;
        #(RESET_LENGTH / 2);
        rst_n_pin = 1'b0;
        #(RESET_LENGTH / 2);
        presetn_pin = 1'b1;
        #(RESET_LENGTH / 2);
        rst_n_pin = 1'b1;
      end
    endcase
  endtask

  // One reset case: transfer A meets the reset, B starts in the first cycle after it, C reads the credit limit
  task automatic reset_case(input kind_t kind, input int step);
    logic [9:0]  credit_old;
    logic [9:0]  credit_new;
    logic        write_a;
    logic [11:0] addr_a;
    logic [31:0] rdata_a;
    logic [31:0] rdata_b;
    logic [31:0] rdata_c;
    outcome_t    outcome_a;
    outcome_t    outcome_b;
    outcome_t    outcome_c;
    bit          core_reset;
    bit          apb_reset;
    bit          served_after;
    logic [9:0]  expected_a;
    int          acts_a;
    string       name;

    name = $sformatf("%s at %0.1f ns", kind.name(), step * OFFSET_STEP / 1ns);
    core_reset = (kind != APB);
    apb_reset = (kind != CORE);

    credit_old = 10'($urandom_range(1, 1023));
    credit_new = credit_old ^ 10'h2a5;
    write_a = step[0];
    addr_a = write_a ? ADDR_CREDIT : ADDR_CREDIT + 12'h1;
    clean_access(1'b1, ADDR_CREDIT, {22'd0, credit_old}, {name, " setup"});
    acts.delete();
    repeat (2) @(negedge pclk);

    // Start A and the resets together
    fork
      apb_access(write_a, addr_a, {22'd0, credit_new}, rdata_a, outcome_a);
      begin
        #(step * OFFSET_STEP);
        pulse_resets(kind);
      end
    join

    // Start B in the first cycle after the last reset pin rises
    @(negedge pclk);
    apb_access(1'b0, ADDR_ID, '0, rdata_b, outcome_b);
    check(outcome_b == DONE && rdata_b === ID_VALUE, $sformatf("%s: B ended with %s, data %h", name, outcome_b.name(), rdata_b));
    check(count_acts(1'b0, ADDR_ID, '0) == (outcome_b == DONE), $sformatf("%s: core acts on B do not match its outcome", name));

    // Check A, now that every reset has ended; only a request that rose during a short core reset may be served after it
    outcome_hits[kind][outcome_a]++;
    acts_a = count_acts(write_a, addr_a, {22'd0, credit_new});
    served_after = core_reset && acts_a == 1 && last_act_at(write_a, addr_a) > core_release_at;
    check(acts_a <= 1, $sformatf("%s: core acted %0d times on A", name, acts_a));
    check(!served_after || (kind == SHORT_CORE && !request_at_reset), $sformatf("%s: core acted on A after its reset", name));
    if (outcome_a == DONE) begin
      check(acts_a == 1, $sformatf("%s: A ended without the core acting", name));
      if (!write_a) begin
        expected_a = served_after ? CREDIT_RESET : credit_old;
        check(rdata_a[9:0] === expected_a, $sformatf("%s: A read %h, expected %h", name, rdata_a, expected_a));
      end
    end
    if (outcome_a == ABORTED) begin
      check(apb_reset, $sformatf("%s: A aborted without an APB reset", name));
    end

    // Read the credit limit back
    apb_access(1'b0, ADDR_CREDIT, '0, rdata_c, outcome_c);
    check(outcome_c == DONE, $sformatf("%s: C ended with %s", name, outcome_c.name()));
    if (core_reset && !(write_a && served_after)) begin
      model_credit = CREDIT_RESET;
    end else if (write_a && acts_a == 1) begin
      model_credit = credit_new;
    end else begin
      model_credit = credit_old;
    end
    check(rdata_c[9:0] === model_credit, $sformatf("%s: credit limit %0d, expected %0d (old %0d, new %0d)",
                                                   name, rdata_c[9:0], model_credit, credit_old, credit_new));
    check(acts.size() == acts_a + (outcome_b == DONE) + 1, $sformatf("%s: %0d core accesses logged", name, acts.size()));
    repeat ($urandom_range(0, 3)) @(negedge pclk);
  endtask

  initial begin
    logic [11:0] addr;
    logic        write;
    int          choice;
    int          lane;
    int          word;
    kind_t       kind_name;
    string       hits;

    $display("apb_tb: both resets at minimum length from a random start");
    #(RESET_LENGTH);
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    model_credit = CREDIT_RESET;
    @(negedge pclk);
    clean_access(1'b0, ADDR_ID, '0, "first access");
    clean_access(1'b0, ADDR_CREDIT, '0, "credit reset value");
    clean_access(1'b0, ADDR_STATUS, '0, "status");

    $display("apb_tb: %0d random transfers, back to back and with gaps", RANDOM_ACCESSES);
    for (int i = 0; i < RANDOM_ACCESSES; i++) begin
      write = $urandom_range(0, 1);
      choice = $urandom_range(0, 3);
      lane = $urandom_range(0, 3);
      word = $urandom_range(0, 5);
      if (choice == 0) begin
        addr = ADDR_CREDIT | {10'd0, lane[1:0]};
      end else if (choice == 1) begin
        addr = {4'd0, word[3:0], 2'd0} | {10'd0, lane[1:0]};
      end else if (choice == 2) begin
        addr = $urandom;
      end else begin
        addr = ADDR_CREDIT;
      end
      clean_access(write, addr, $urandom, "random");
      repeat ($urandom_range(0, 2)) @(negedge pclk);
    end

    $display("apb_tb: each reset alone and both together, swept over a transfer");
    for (int kind = CORE; kind <= SHORT_CORE; kind++) begin
      for (int step = 0; step < OFFSETS; step++) begin
        reset_case(kind_t'(kind), step);
      end
    end

    // Report what the sweeps reached
    for (int kind = CORE; kind <= SHORT_CORE; kind++) begin
      kind_name = kind_t'(kind);
      hits = "";
      for (int phase = 0; phase < PHASES; phase++) begin
        hits = {hits, $sformatf(" %0d", phase_hits[kind][phase])};
      end
      $display("apb_tb: %-13s A done %0d, error %0d, aborted %0d; resets per phase%s", kind_name.name(),
               outcome_hits[kind][DONE], outcome_hits[kind][ERROR], outcome_hits[kind][ABORTED], hits);
    end

    // Check that the sweeps reached every handshake phase
    for (int kind = CORE; kind <= BOTH; kind++) begin
      kind_name = kind_t'(kind);
      for (int phase = 0; phase < PHASES; phase++) begin
        check(phase_hits[kind][phase] > 0, $sformatf("%s reset never hit handshake phase %0d", kind_name.name(), phase));
      end
    end
    for (int phase = 2; phase <= 4; phase++) begin
      check(phase_hits[SHORT_CORE][phase] > 0, $sformatf("short core reset never hit handshake phase %0d", phase));
    end

    $display("apb_tb: %0d random transfers with clk slower than pclk", RANDOM_ACCESSES);
    clk_half = SLOW_CLK_HALF;
    for (int i = 0; i < RANDOM_ACCESSES; i++) begin
      write = $urandom_range(0, 1);
      addr = ($urandom_range(0, 1) == 0) ? ADDR_CREDIT : ADDR_ID;
      clean_access(write, addr, $urandom, "slow clk");
      repeat ($urandom_range(0, 1)) @(negedge pclk);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
