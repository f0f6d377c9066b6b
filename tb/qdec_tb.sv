// Self-checking testbench of the decoder top against the bench model.
module qdec_tb;

  import qdec_tb_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_WIN_ROUNDS = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ROWS = 12'h010;
  localparam logic [11:0] ADDR_EVENTS = 12'h014;
  localparam logic [11:0] ADDR_PAIRS = 12'h018;
  localparam logic [11:0] ADDR_DROPPED = 12'h01C;
  localparam logic [11:0] ADDR_WINDOWS = 12'h020;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
  localparam logic [11:0] ADDR_TILES = 12'h038;
  localparam logic [11:0] ADDR_TILE_STAT = 12'h040;
  localparam logic [11:0] ADDR_TILE_MAX = 12'h060;

  localparam int SCAN_CHAINS = 40;
  localparam int RESET_CYCLES = 16;      // rst_n minimum, clk cycles
  localparam int APB_RESET_CYCLES = 4;   // presetn minimum, pclk cycles
  localparam int CLEAR_CYCLES = 64;
  localparam int EITHER_CYCLES = 8;      // after rst_n rises an access may end either way
  localparam int BIST_CYCLES = 2562;     // start accepted to DONE

  localparam int OKAY = 0;
  localparam int SLVERR = 1;
  localparam int LOST = 2;

  localparam int ITEM_ROW = 0;
  localparam int ITEM_FLUSH = 1;
  localparam int ITEM_WIN = 2;

  // Inputs change this long after the clock edge that samples them. Driven on the edge itself, a value set by a
  // waiting process can reach logic clocked on that same edge in the simulator.
  localparam real DRIVE_DELAY = 0.1;
  localparam real APB_DRIVE_DELAY = 1.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   syn_tvalid = 1'b0;
  logic [63:0]            syn_tdata = '0;
  logic                   syn_tready;
  logic                   cor_tvalid;
  logic [63:0]            cor_tdata;
  logic                   cor_tlast;
  logic                   cor_tready = 1'b0;
  logic                   pclk = 1'b0;
  logic                   presetn = 1'b1;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  qdec_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .syn_tvalid  (syn_tvalid),
    .syn_tdata   (syn_tdata),
    .syn_tready  (syn_tready),
    .cor_tvalid  (cor_tvalid),
    .cor_tdata   (cor_tdata),
    .cor_tlast   (cor_tlast),
    .cor_tready  (cor_tready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  typedef struct {
    int          kind;
    logic [63:0] word;
    int          value;
  } item_t;

  qdec_model   model;
  string       test_name = "";
  int unsigned seed = 1;
  int          slots = 48;
  int          errors = 0;
  longint      cycle = 0;
  real         clk_period_ns = 0.943;
  real         pclk_period_ns = 10.0;
  real         next_pclk_rise = 0.0;
  bit          armed = 1'b0;  // outputs are judged once the first reset has begun

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;
    real value;
    value = 0.0;
    if ($value$plusargs("period_ns=%f", value) && value > 0.0) begin
      clk_period_ns = value;
    end
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset, so its phase against clk drifts through every value.
  initial begin
    next_pclk_rise = 3.217;
    #(next_pclk_rise);
    forever begin
      pclk = 1'b1;
      next_pclk_rise = $realtime + pclk_period_ns;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  // RANDOM NUMBERS
  // One generator for every process, seeded from +seed alone, so a run repeats whatever the simulator's own seed.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // 0 to limit, both included
  function automatic int pick(int limit);
    return int'(random_word() % (32'(limit) + 1));
  endfunction

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors == 20) begin
      $display("stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE errors %0d", errors);
    if (errors == 0 && model != null && model.broken) begin
      fail("the bench model found a round without a commit");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
    finish_run();
  end

  // CORRECTION SINK
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          burst_on = 8;
  int          burst_off = 24;
  int          burst_count = 0;
  bit          capture = 1'b0;
  logic [64:0] captured[$];
  int unsigned pairs_received = 0;
  longint      last_pair_cycle = 0;
  logic [31:0] window_halves[$];
  bit          stalled = 1'b0;
  logic [64:0] stalled_word = '0;

  function automatic bit ready_next();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return pick(99) < ready_percent;
      READY_BURSTS: begin
        burst_count = (burst_count + 1) % (burst_on + burst_off);
        return burst_count < burst_on;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void check_form(logic [64:0] word);
    logic [31:0] first;
    logic [31:0] second;
    first = word[31:0];
    second = word[63:32];
    if (first[15:11] != 5'b0) begin
      fail($sformatf("first half %h has reserved or boundary bits set", first));
    end
    if (second != BOUNDARY_HALF) begin
      if (second[15:11] != 5'b0) begin
        fail($sformatf("second half %h has reserved or boundary bits set", second));
      end
      if (second[10:7] != first[10:7]) begin
        fail($sformatf("pair %h joins two bases or two patches", word[63:0]));
      end
    end
  endfunction

  // Every event of the window must appear exactly once over its pairs.
  function automatic void check_window();
    qdec_window window;
    int         tally[logic [31:0]];
    if (model.closed.size() == 0) begin
      fail("cor_tlast with no window closed by the model");
      window_halves.delete();
      return;
    end
    window = model.closed.pop_front();
    foreach (window.events[i]) begin
      tally[window.events[i]] = tally.exists(window.events[i]) ? tally[window.events[i]] + 1 : 1;
    end
    foreach (window_halves[i]) begin
      tally[window_halves[i]] = tally.exists(window_halves[i]) ? tally[window_halves[i]] - 1 : -1;
    end
    foreach (tally[half]) begin
      if (tally[half] > 0) begin
        fail($sformatf("window of patch %0d base %0d: event %h not matched", window.patch, window.base, half));
      end else if (tally[half] < 0) begin
        fail($sformatf("window of patch %0d base %0d: event %h matched %0d extra times", window.patch, window.base, half, -tally[half]));
      end
    end
    window_halves.delete();
  endfunction

  function automatic void receive(logic [64:0] word);
    logic [64:0] want;
    pairs_received++;
    last_pair_cycle = cycle;
    if (model.verbose) begin
      $display("%0.3f ns: transfer %h last %b", $realtime, word[63:0], word[64]);
    end
    if (capture) begin
      captured.push_back(word);
    end
    check_form(word);
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected transfer %h last %b", word[63:0], word[64]));
      return;
    end
    want = model.expected.pop_front();
    if (word !== want) begin
      fail($sformatf("transfer %0d is %h last %b, the model gives %h last %b", pairs_received, word[63:0], word[64], want[63:0], want[64]));
    end
    window_halves.push_back(word[31:0]);
    if (word[63:32] != BOUNDARY_HALF) begin
      window_halves.push_back(word[63:32]);
    end
    if (word[64]) begin
      check_window();
    end
  endfunction

  // CLOCK-EDGE MONITOR
  int reset_low_edges = 0;
  int since_release = CLEAR_CYCLES;
  bit last_held_low = 1'b0;  // cor_tlast low until the first word after a core reset
  bit      bist_watch = 1'b0;
  realtime ready_in_bist = -1.0;  // first syn_tready seen after a BIST start
  longint  ready_in_bist_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed) begin
      if (!rst_n) begin
        // Outputs have synchronous resets, so the first edge in reset may still show the old value.
        if (reset_low_edges > 0 && (syn_tready !== 1'b0 || cor_tvalid !== 1'b0)) begin
          fail($sformatf("syn_tready %b cor_tvalid %b during the core reset", syn_tready, cor_tvalid));
        end
        // cor_tlast need only be low from the second edge, which the third edge samples.
        if ((reset_low_edges > 1 || last_held_low) && cor_tlast !== 1'b0) begin
          fail($sformatf("cor_tlast %b during the core reset", cor_tlast));
        end
        if (reset_low_edges > 1) begin
          last_held_low = 1'b1;
        end
        reset_low_edges++;
        since_release = 0;
        stalled = 1'b0;
      end else begin
        reset_low_edges = 0;
        if (since_release < CLEAR_CYCLES) begin
          since_release++;
          if (syn_tready !== 1'b0) begin
            fail($sformatf("syn_tready high %0d cycles after the core reset, within the memory clear", since_release));
          end
        end
        if (bist_watch && syn_tready === 1'b1 && ready_in_bist < 0.0) begin
          ready_in_bist = $realtime;
          ready_in_bist_cycle = cycle;
        end
        if ($isunknown(syn_tready) || $isunknown(cor_tvalid)) begin
          fail($sformatf("syn_tready %b cor_tvalid %b unknown", syn_tready, cor_tvalid));
        end
        if (cor_tvalid === 1'b1) begin
          last_held_low = 1'b0;
        end else if (last_held_low && cor_tlast !== 1'b0) begin
          fail($sformatf("cor_tlast %b after the core reset, before the first correction word", cor_tlast));
        end
        if (stalled && (cor_tvalid !== 1'b1 || {cor_tlast, cor_tdata} !== stalled_word)) begin
          fail("the correction stream changed before its transfer");
        end
        stalled = 1'b0;
        if (cor_tvalid === 1'b1 && cor_tready) begin
          receive({cor_tlast, cor_tdata});
        end else if (cor_tvalid === 1'b1) begin
          stalled = 1'b1;
          stalled_word = {cor_tlast, cor_tdata};
        end
      end
      cor_tready <= ready_next();
    end
  end

  int preset_low_edges = 0;

  always @(posedge pclk) begin
    if (armed) begin
      if (!presetn) begin
        if (preset_low_edges > 0 && apb_pready !== 1'b0) begin
          fail("apb_pready high during the APB reset");
        end
        preset_low_edges++;
      end else begin
        preset_low_edges = 0;
      end
    end
  end

  // APB MASTER
  int      apb_tickets = 0;
  int      apb_serving = 0;
  realtime apb_setup_time = 0.0;
  realtime apb_access_time = 0.0;
  realtime apb_end_time = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int status);
    int waited;
    int ticket;

    // Requesters take turns in the order they asked.
    ticket = apb_tickets;
    apb_tickets++;
    wait (apb_serving == ticket);
    @(posedge pclk);
    apb_setup_time = $realtime;
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    @(posedge pclk);
    apb_access_time = $realtime;
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;
    status = LOST;
    rdata = '0;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        status = (apb_pslverr === 1'b1) ? SLVERR : OKAY;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          fail($sformatf("APB response at %h is unknown", address));
        end
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("APB transfer at %h got no apb_pready", address));
        break;
      end
    end
    apb_end_time = $realtime;
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_serving++;
    if (status == SLVERR && !write && rdata !== 32'h0) begin
      fail($sformatf("read of %h ended with an error and returned %h", address, rdata));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output int status);
    apb_transfer(1'b0, address, 32'h0, data, status);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, status);
  endtask

  function automatic string status_name(int status);
    return (status == OKAY) ? "OKAY" : (status == SLVERR) ? "SLVERR" : "no response";
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int status;
    apb_read(address, data, status);
    if (status != OKAY) begin
      fail($sformatf("read of %h ended with %s", address, status_name(status)));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected);
    int status;
    apb_write(address, data, status);
    if (status != expected) begin
      fail($sformatf("write of %h to %h ended with %s, expected %s", data, address, status_name(status), status_name(expected)));
    end
  endtask

  task automatic read_error(input logic [11:0] address);
    logic [31:0] data;
    int status;
    apb_read(address, data, status);
    if (status != SLVERR) begin
      fail($sformatf("read of %h ended with %s, expected an error", address, status_name(status)));
    end
  endtask

  // RESETS
  realtime reset_fall_time = -1.0e9;
  realtime reset_rise_time = -1.0e9;

  function automatic void core_reset_seen();
    model.core_reset();
    window_halves.delete();
    reset_generator();
  endfunction

  task automatic core_reset_pulse(int cycles = RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    armed = 1'b1;
    reset_fall_time = $realtime;
    core_reset_seen();
    repeat (cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
  endtask

  task automatic apb_reset_pulse(int cycles = APB_RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b0;
    armed = 1'b1;
    repeat (cycles) begin
      @(posedge pclk);
    end
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Rows wait in front of syn_tready until the memory clear is over.
  int settle_cycles = CLEAR_CYCLES + 8;

  task automatic wait_clear();
    wait_cycles(settle_cycles);
  endtask

  // SYNDROME SOURCE
  item_t       items[$];
  logic [27:0] generator_previous[PATCHES][ROWS_PER_PATCH];
  int          gap_percent = 0;
  int unsigned rows_sent = 0;
  longint      first_row_cycle = -1;
  longint      last_row_cycle = 0;
  bit          source_go = 1'b0;
  bit          source_abort = 1'b0;

  function automatic void reset_generator();
    for (int patch = 0; patch < PATCHES; patch++) begin
      for (int row = 0; row < ROWS_PER_PATCH; row++) begin
        generator_previous[patch][row] = '0;
      end
    end
  endfunction

  function automatic logic [63:0] row_word(int patch, int round, int row, logic [27:0] stab);
    logic [63:0] word;
    word = '0;
    word[27:0] = stab;
    word[30:28] = 3'(row);
    word[34:32] = 3'(patch);
    word[63:48] = 16'(round);
    return word;
  endfunction

  function automatic logic [27:0] random_mask(int permille);
    logic [27:0] mask;
    mask = '0;
    for (int index = 0; index < 28; index++) begin
      mask[index] = pick(999) < permille;
    end
    return mask;
  endfunction

  function automatic void push_row(int patch, int round, int row, logic [27:0] mask);
    item_t item;
    logic [27:0] stab;
    stab = generator_previous[patch][row] ^ mask;
    generator_previous[patch][row] = stab;
    item.kind = ITEM_ROW;
    item.word = row_word(patch, round, row, stab);
    item.value = 0;
    items.push_back(item);
  endfunction

  function automatic void push_flush();
    item_t item;
    item.kind = ITEM_FLUSH;
    item.word = '0;
    item.value = 0;
    items.push_back(item);
  endfunction

  function automatic void push_win(int value);
    item_t item;
    item.kind = ITEM_WIN;
    item.word = '0;
    item.value = value;
    items.push_back(item);
  endfunction

  function automatic void accept_row(logic [63:0] word);
    if (model.verbose) begin
      $display("item row %0d %0d %0d %h", word[34:32], word[63:48], word[30:28], word[27:0]);
    end
    model.take_row(int'(word[34:32]), int'(word[63:48]), int'(word[30:28]), word[27:0]);
    rows_sent++;
    if (first_row_cycle < 0) begin
      first_row_cycle = cycle;
    end
    last_row_cycle = cycle;
  endfunction

  task automatic send_row(logic [63:0] word);
    int waited;
    while (gap_percent > 0 && pick(99) < gap_percent) begin
      syn_tvalid = 1'b0;
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    syn_tvalid = 1'b1;
    syn_tdata = word;
    waited = 0;
    forever begin
      @(posedge clk);
      if (syn_tready === 1'b1) begin
        // A handshake on the edge where the core reset is already low is lost.
        if (rst_n) begin
          accept_row(word);
        end
        break;
      end

      // A row that a core reset cuts off may be withdrawn.
      if (source_abort) begin
        break;
      end
      waited++;
      if (waited == 200000) begin
        fail($sformatf("row %h not taken after %0d cycles", word, waited));
      end
    end
    #(DRIVE_DELAY);
    syn_tvalid = 1'b0;
  endtask

  // Flushes and WIN_ROUNDS writes go between rows with the stream paused, so their place in the row order is defined.
  // The model closes the windows before the write, since pairs can come out before the APB response.
  task automatic send_flush();
    syn_tvalid = 1'b0;
    model.flush();
    if (model.verbose) begin
      $display("item flush");
    end
    write_expect(ADDR_CTRL, 32'h1, OKAY);
  endtask

  task automatic send_win(int value);
    bit valid;
    syn_tvalid = 1'b0;
    valid = value >= 1 && value <= 16;
    write_expect(ADDR_WIN_ROUNDS, 32'(value), valid ? OKAY : SLVERR);
    if (valid) begin
      model.win_rounds = value;
    end
    if (model.verbose) begin
      $display("item win %0d", value);
    end
    read_expect(ADDR_WIN_ROUNDS, 32'(model.win_rounds));
  endtask

  task automatic drive_items();
    item_t item;
    while (items.size() > 0 && !source_abort) begin
      item = items.pop_front();
      case (item.kind)
        ITEM_ROW: send_row(item.word);
        ITEM_FLUSH: send_flush();
        default: send_win(item.value);
      endcase
    end
    syn_tvalid = 1'b0;
  endtask

  // BACKGROUND PROCESSES
  // The stream, the resets and a second APB requester run as processes of their own, started by flags, so
  // that no task needs a fork.
  initial begin
    forever begin
      wait (source_go);
      drive_items();
      source_go = 1'b0;
    end
  end

  bit      core_reset_go = 1'b0;
  realtime core_reset_at = 0.0;
  bit      apb_reset_go = 1'b0;
  realtime apb_reset_at = 0.0;

  initial begin
    forever begin
      wait (core_reset_go);
      if (core_reset_at > $realtime) begin
        #(core_reset_at - $realtime);
      end
      core_reset_pulse();
      core_reset_go = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (apb_reset_go);
      if (apb_reset_at > $realtime) begin
        #(apb_reset_at - $realtime);
      end
      apb_reset_pulse();
      apb_reset_go = 1'b0;
    end
  end

  task automatic start_items();
    source_go = 1'b1;
  endtask

  task automatic core_reset_after(real delay_ns);
    core_reset_at = $realtime + delay_ns;
    core_reset_go = 1'b1;
  endtask

  task automatic apb_reset_after(real delay_ns);
    apb_reset_at = $realtime + delay_ns;
    apb_reset_go = 1'b1;
  endtask

  // DRAIN AND COUNTERS
  // Gives up once no transfer has come for limit cycles.
  task automatic drain(int limit = 20000);
    int waited;
    int unsigned seen;
    waited = 0;
    seen = pairs_received;
    while (model.expected.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (pairs_received != seen) begin
        seen = pairs_received;
        waited = 0;
      end
    end
    if (model.expected.size() > 0) begin
      fail($sformatf("%0d transfers still missing, none for %0d cycles", model.expected.size(), limit));
    end

    // Rows of open windows may still pass the encoder.
    wait_cycles(200);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    read_register(ADDR_ROWS, value);
    if (value !== model.rows) fail($sformatf("%s: ROWS %0d, model %0d", where, value, model.rows));
    read_register(ADDR_EVENTS, value);
    if (value !== model.events) fail($sformatf("%s: EVENTS %0d, model %0d", where, value, model.events));
    read_register(ADDR_PAIRS, value);
    if (value !== model.pairs) fail($sformatf("%s: PAIRS %0d, model %0d", where, value, model.pairs));
    read_register(ADDR_DROPPED, value);
    if (value !== model.dropped) fail($sformatf("%s: DROPPED %0d, model %0d", where, value, model.dropped));
    read_register(ADDR_WINDOWS, value);
    if (value !== model.windows) fail($sformatf("%s: WINDOWS %0d, model %0d", where, value, model.windows));
  endtask

  // Each tile's last window: state, rounds and a round length within the register maximum
  task automatic check_tiles(string where);
    logic [31:0] status;
    logic [31:0] largest;
    for (int tile = 0; tile < PATCHES; tile++) begin
      read_register(ADDR_TILE_STAT + 12'(4 * tile), status);
      read_register(ADDR_TILE_MAX + 12'(4 * tile), largest);
      if (status[1:0] != 2'd0 || status[31:24] != 8'd0 || status[15] || status[7:2] != 6'd0) begin
        fail($sformatf("%s: TILE_STAT %0d is %h with the decoder idle", where, tile, status));
      end
      if (int'(status[14:8]) != model.last_rounds[tile]) begin
        fail($sformatf("%s: tile %0d took %0d rounds, the model %0d", where, tile, status[14:8], model.last_rounds[tile]));
      end
      if (largest[31:8] != 24'd0 || largest[7:0] < status[23:16]) begin
        fail($sformatf("%s: TILE_MAX %0d is %h below its last round %0d", where, tile, largest, status[23:16]));
      end
      if (model.last_rounds[tile] > 0 && status[23:16] == 8'd0) begin
        fail($sformatf("%s: tile %0d reports no round length", where, tile));
      end
    end
  endtask

  task automatic check_empty(string where);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value !== 32'h1) begin
      fail($sformatf("%s: STATUS %h, expected EMPTY alone", where, value));
    end
  endtask

  // START-UP
  task automatic start_up();
    logic [31:0] id;
    apb_reset_after(0.0);
    core_reset_pulse(RESET_CYCLES);
    wait (!apb_reset_go);
    wait_clear();
    read_register(ADDR_ID, id);
    if (id[31:8] !== 24'h51DC01 || id[7:0] < 8'd32 || id[7:0] > 8'd64) begin
      fail($sformatf("ID reads %h", id));
    end else begin
      slots = int'(id[7:0]);
    end
    model = new(slots);
    model.verbose = $test$plusargs("verbose");
    $display("FIGURE slots %0d", slots);
  endtask

  // TRAFFIC
  int generator_round[PATCHES];
  int generator_row[PATCHES];

  function automatic void start_generator(int first_round);
    for (int patch = 0; patch < PATCHES; patch++) begin
      generator_round[patch] = first_round + 16 * patch;
      generator_row[patch] = 0;
    end
  endfunction

  // Rows of all patches interleaved, row by row and round by round
  function automatic void traffic_interleaved(int first_round, int rounds, int permille);
    for (int round = first_round; round < first_round + rounds; round++) begin
      for (int row = 0; row < ROWS_PER_PATCH; row++) begin
        for (int patch = 0; patch < PATCHES; patch++) begin
          push_row(patch, round, row, random_mask(permille));
        end
      end
    end
  endfunction

  function automatic logic [27:0] mask_of_count(int count);
    logic [27:0] mask;
    int index;
    mask = '0;
    for (int taken = 0; taken < count; ) begin
      index = pick(27);
      if (!mask[index]) begin
        mask[index] = 1'b1;
        taken++;
      end
    end
    return mask;
  endfunction

  // Every row with the same number of events, so that the windows of all patches fill and close together
  function automatic void traffic_lockstep(int first_round, int rounds, int per_row);
    for (int round = first_round; round < first_round + rounds; round++) begin
      for (int row = 0; row < ROWS_PER_PATCH; row++) begin
        for (int patch = 0; patch < PATCHES; patch++) begin
          push_row(patch, round, row, mask_of_count(per_row));
        end
      end
    end
  endfunction

  // Random rows with missing, late and far rows, full rows, flushes and WIN_ROUNDS writes
  function automatic void traffic_random(int count, int permille, int special_percent, bit with_writes);
    int patch;
    int choice;
    int density;
    for (int index = 0; index < count; index++) begin
      patch = pick(PATCHES - 1);
      choice = pick(99);
      density = pick(3) == 0 ? pick(2 * permille) : permille;
      if (choice < special_percent) begin
        case (pick(with_writes ? 7 : 4))
          0: push_row(patch, generator_round[patch] - 1 - pick(30), pick(7), random_mask(density));
          1: begin
            generator_round[patch] += 1 + pick(40);
            generator_row[patch] = 0;
          end
          2: generator_row[patch] = (generator_row[patch] + 1) % ROWS_PER_PATCH;
          3: push_row(patch, generator_round[patch], generator_row[patch], random_mask(1000));
          4: push_row(patch, generator_round[patch] + pick(3), 7, random_mask(density));
          5: push_flush();
          default: push_win(pick(5) == 0 ? pick(31) : 1 + pick(15));
        endcase
      end else begin
        push_row(patch, generator_round[patch], generator_row[patch], random_mask(density));
        generator_row[patch]++;
        if (generator_row[patch] == ROWS_PER_PATCH) begin
          generator_row[patch] = 0;
          generator_round[patch]++;
        end
      end
    end
  endfunction

  // Rows of one patch holding exactly the given number of events
  function automatic void traffic_events(int patch, int round, int count);
    int remaining;
    int row;
    logic [27:0] mask;
    remaining = count;
    row = 0;
    while (remaining > 0) begin
      mask = '0;
      for (int taken = 0; taken < 3 && remaining > 0; ) begin
        int index;
        index = pick(27);
        if (!mask[index]) begin
          mask[index] = 1'b1;
          taken++;
          remaining--;
        end
      end
      push_row(patch, round + row / ROWS_PER_PATCH, row % ROWS_PER_PATCH, mask);
      row += 1 + pick(2);
    end
  endfunction

  // Items accepted by the DUT and by the bench model in one go
  task automatic run_items(int limit = 20000);
    start_items();
    wait (!source_go);
    drain(limit);
  endtask

  // TEST: WORKLOAD
  realtime peak_first = -1.0;
  realtime peak_last = -1.0;
  int      polls = 0;
  int      peak_polls = 0;

  task automatic poll_tiles();
    logic [31:0] value;
    int status;
    realtime seen;
    apb_read(ADDR_TILES, value, status);
    seen = apb_end_time;
    polls++;
    if (model.verbose) begin
      $display("%0.1f ns: TILES %h, %0d rows taken", seen, value, rows_sent);
    end
    if (status != OKAY) begin
      fail($sformatf("TILES read ended with %s", status_name(status)));
    end else if (value[7:0] == 8'hFF) begin
      if (peak_first < 0.0) begin
        peak_first = seen;
      end
      peak_last = seen;
      peak_polls++;
    end
  endtask

  task automatic test_workload();
    int rounds;
    longint start;
    int largest;
    int overhead;
    logic [31:0] value;
    rounds = 6;
    void'($value$plusargs("rounds=%d", rounds));
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    traffic_lockstep(100, rounds, 8);
    push_flush();
    start = cycle;
    start_items();
    while (source_go || model.expected.size() > 0) begin
      poll_tiles();
    end
    drain();

    // Figures
    largest = 0;
    for (int tile = 0; tile < PATCHES; tile++) begin
      read_register(ADDR_TILE_MAX + 12'(4 * tile), value);
      if (int'(value[7:0]) > largest) begin
        largest = int'(value[7:0]);
      end
    end
    overhead = largest - 2 * slots;
    $display("workload: %0d rows, %0d events, %0d windows, %0d pairs in %0d cycles; %0d of %0d polls saw all tiles matching",
             model.rows, model.events, model.windows, pairs_received, last_pair_cycle - start, peak_polls, polls);
    $display("FIGURE round_overhead_cycles %0d", overhead);
    $display("FIGURE round_cycles_max %0d", largest);
    if (peak_polls == 0) begin
      fail("no poll of TILES saw all eight tiles matching");
    end else begin
      $display("FIGURE peak_start_ns %0.1f", peak_first);
      $display("FIGURE peak_end_ns %0.1f", peak_last);
    end
    $display("FIGURE workload_rows_per_kcycle %0.1f", 1000.0 * rows_sent / real'(last_row_cycle - first_row_cycle + 1));
    $display("FIGURE workload_pairs_per_kcycle %0.1f", 1000.0 * pairs_received / real'(last_pair_cycle - first_row_cycle + 1));
    $display("FIGURE workload_cycles %0d", last_pair_cycle - start);
    check_counters("workload");
    check_tiles("workload");
    check_empty("workload");
  endtask

  // TEST: SPARSE STREAM
  task automatic test_stream();
    int rounds;
    rounds = 40;
    void'($value$plusargs("rounds=%d", rounds));
    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    traffic_interleaved(7000, rounds, 10);
    push_flush();
    run_items();
    $display("stream: %0d rows in %0d cycles, %0d events, %0d pairs", rows_sent, last_row_cycle - first_row_cycle + 1, model.events, pairs_received);
    $display("FIGURE ingest_rows_per_kcycle %0.1f", 1000.0 * rows_sent / real'(last_row_cycle - first_row_cycle + 1));
    check_counters("stream");
    check_empty("stream");
  endtask

  // TEST: SAME STREAM TWICE
  task automatic test_repeat();
    item_t       stream[$];
    logic [64:0] first[$];
    start_generator(40000);
    traffic_random(600, 120, 8, 1'b0);
    push_win(4);
    traffic_interleaved(41000, 2, 250);
    push_flush();
    push_win(16);
    traffic_random(300, 60, 6, 1'b0);
    push_flush();
    stream = items;

    // First pass: long gaps, random backpressure
    gap_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    capture = 1'b1;
    run_items();
    first = captured;
    captured.delete();
    check_counters("first pass");

    // Second pass after a core reset: short gaps, bursts
    core_reset_pulse();
    wait_clear();
    items = stream;
    gap_percent = 5;
    ready_mode = READY_BURSTS;
    burst_on = 4;
    burst_off = 12;
    run_items();
    check_counters("second pass");
    if (captured.size() != first.size()) begin
      fail($sformatf("the passes gave %0d and %0d transfers", first.size(), captured.size()));
    end
    foreach (first[i]) begin
      if (i < captured.size() && captured[i] !== first[i]) begin
        fail($sformatf("transfer %0d differs between the passes: %h and %h", i, first[i], captured[i]));
        break;
      end
    end
    $display("FIGURE repeat_transfers %0d", first.size());
  endtask

  // TEST: DIRECTED CASES
  function automatic void read_case(string name, ref item_t list[$]);
    int    file;
    string line;
    string word;
    int    patch;
    int    round;
    int    row;
    logic [27:0] stab;
    int    value;
    item_t item;
    file = $fopen({"tests/cases/", name, ".in"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no input file", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      word = "";
      if ($sscanf(line, "%s", word) < 1 || word.len() == 0 || word.getc(0) == "#") begin
        continue;
      end
      item.word = '0;
      item.value = 0;
      if (word == "row" && $sscanf(line, "row %d %d %d %h", patch, round, row, stab) == 4) begin
        item.kind = ITEM_ROW;
        item.word = row_word(patch, round, row, stab);
      end else if (word == "flush") begin
        item.kind = ITEM_FLUSH;
      end else if (word == "win" && $sscanf(line, "win %d", value) == 1) begin
        item.kind = ITEM_WIN;
        item.value = value;
      end else begin
        fail($sformatf("case %s: cannot read '%s'", name, line));
        continue;
      end
      list.push_back(item);
    end
    $fclose(file);
  endfunction

  // The bench model must give exactly the reference model's expected outputs.
  function automatic void cross_check(string name, ref item_t list[$], output int unsigned summary[5]);
    qdec_model   check;
    int          file;
    string       line;
    logic [63:0] data;
    int          last;
    int          index;
    bit          summary_seen;
    int unsigned got[5];
    check = new(slots);
    foreach (list[i]) begin
      case (list[i].kind)
        ITEM_ROW: check.take_row(int'(list[i].word[34:32]), int'(list[i].word[63:48]), int'(list[i].word[30:28]), list[i].word[27:0]);
        ITEM_FLUSH: check.flush();
        default: begin
          if (list[i].value >= 1 && list[i].value <= 16) begin
            check.win_rounds = list[i].value;
          end
        end
      endcase
    end
    foreach (summary[i]) begin
      summary[i] = 0;
    end
    file = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no expected file", name));
      return;
    end
    index = 0;
    summary_seen = 1'b0;
    if ($fgets(line, file) == 0 || line.getc(0) != "#") begin
      fail($sformatf("case %s: the expected file does not start with a comment", name));
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "summary rows %d events %d pairs %d dropped %d windows %d", got[0], got[1], got[2], got[3], got[4]) == 5) begin
        summary = got;
        summary_seen = 1'b1;
      end else if ($sscanf(line, "%h %d", data, last) == 2) begin
        if (index >= check.expected.size()) begin
          fail($sformatf("case %s: the reference gives transfer %0d (%h), the bench model none", name, index, data));
        end else if (check.expected[index] !== {last[0], data}) begin
          fail($sformatf("case %s: transfer %0d is %h %0d in the reference, %h %0d in the bench model",
                         name, index, data, last, check.expected[index][63:0], check.expected[index][64]));
        end
        index++;
      end else if (line.len() > 1) begin
        fail($sformatf("case %s: cannot read '%s'", name, line));
      end
    end
    $fclose(file);
    if (index != check.expected.size()) begin
      fail($sformatf("case %s: %0d transfers in the reference, %0d in the bench model", name, index, check.expected.size()));
    end
    got[0] = check.rows;
    got[1] = check.events;
    got[2] = check.pairs;
    got[3] = check.dropped;
    got[4] = check.windows;
    if (!summary_seen || got != summary) begin
      fail($sformatf("case %s: summary %0d %0d %0d %0d %0d in the reference, %0d %0d %0d %0d %0d in the bench model",
                     name, summary[0], summary[1], summary[2], summary[3], summary[4], got[0], got[1], got[2], got[3], got[4]));
    end
  endfunction

  task automatic test_cases();
    string       names;
    string       name;
    item_t       list[$];
    int unsigned summary[5];
    int          count;
    names = "basic,r2_backlog,r3_counts,r7_rounds,overflow,flush,multi,full_windows";
    void'($value$plusargs("cases=%s", names));
    names = {names, ","};
    count = 0;
    name = "";
    for (int index = 0; index < names.len(); index++) begin
      if (names.getc(index) != ",") begin
        name = {name, names.substr(index, index)};
        continue;
      end
      if (name.len() == 0) begin
        continue;
      end
      list.delete();
      read_case(name, list);
      cross_check(name, list, summary);

      // The same items into the design, with stalls on both streams
      core_reset_pulse();
      wait_clear();
      gap_percent = 20 * (count % 3);
      ready_mode = (count % 2 == 0) ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 50;
      items = list;
      run_items();
      check_counters({"case ", name});
      if (model.rows != summary[0] || model.events != summary[1] || model.pairs != summary[2] ||
          model.dropped != summary[3] || model.windows != summary[4]) begin
        fail($sformatf("case %s: the run does not reach the summary", name));
      end
      $display("case %s: %0d rows, %0d transfers", name, model.rows, model.pairs);
      count++;
      name = "";
    end
    $display("FIGURE cases %0d", count);
  endtask

  // TEST: FIRST WINDOW AFTER A RESET
  task automatic small_window(int patch);
    traffic_events(patch, 300 + pick(1000), 5);
    push_flush();
    run_items();
    if (model.events != 5) begin
      fail($sformatf("the first window holds %0d events, not 5", model.events));
    end
    wait_cycles(300);
    check_counters("first window");
  endtask

  task automatic test_first_window();
    int repeats;
    repeats = 6;
    void'($value$plusargs("repeats=%d", repeats));

    // Straight from the start-up reset
    ready_mode = READY_ALWAYS;
    small_window(pick(7));
    for (int pass = 0; pass < repeats; pass++) begin
      // Busy decoder, then a reset at a random point
      send_win(1 + pick(15));
      start_generator(pick(60000));
      traffic_random(120, 150, 10, 1'b0);
      gap_percent = pick(30);
      ready_mode = READY_RANDOM;
      ready_percent = 10 + pick(60);
      start_items();
      wait_cycles(200 + pick(1500));
      source_abort = 1'b1;
      core_reset_pulse();
      wait (!source_go);
      source_abort = 1'b0;
      items.delete();
      wait_clear();
      gap_percent = 0;
      ready_mode = READY_ALWAYS;
      small_window(pick(7));
    end
    $display("FIGURE first_windows %0d", repeats + 1);
  endtask

  // TEST: CORE RESET ACROSS APB TRANSFERS
  int sweep_okay = 0;
  int sweep_error = 0;
  int sweep_points = 0;

  function automatic bit either_way(realtime access, realtime rise);
    return access >= rise && access <= rise + EITHER_CYCLES * clk_period_ns;
  endfunction

  // One transfer to WIN_ROUNDS, preset to 5, with rst_n falling offset clk cycles after its setup edge.
  task automatic transfer_under_reset(bit write, int offset);
    logic [31:0] data;
    logic [31:0] after;
    int          status;
    realtime     start;
    realtime     setup;
    realtime     fall;
    realtime     rise;
    realtime     access;
    realtime     finish;
    bit          during;
    bit          either;
    string       where;
    write_expect(ADDR_WIN_ROUNDS, 32'd5, OKAY);
    wait_cycles(4);
    start = next_pclk_rise;
    while (start < $realtime + 40.0 + clk_period_ns * (offset < 0 ? -offset : 0)) begin
      start += pclk_period_ns;
    end
    core_reset_after(start + offset * clk_period_ns - $realtime);
    #(start - $realtime - 1.0);
    apb_transfer(write, ADDR_WIN_ROUNDS, 32'd7, data, status);
    setup = apb_setup_time;
    access = apb_access_time;
    finish = apb_end_time;
    wait (!core_reset_go);
    fall = reset_fall_time;
    rise = reset_rise_time;
    wait_clear();
    read_register(ADDR_WIN_ROUNDS, after);
    during = fall < finish && rise > access;
    either = either_way(access, rise);
    where = $sformatf("%s with rst_n low from %0.2f to %0.2f ns around access %0.2f to %0.2f ns",
                      write ? "write" : "read", fall - setup, rise - setup, access - setup, finish - setup);
    sweep_points++;
    if (status == SLVERR) begin
      sweep_error++;
      if (!during && !either) begin
        fail({"error without a core reset: ", where});
      end
      if (write && after !== 32'd15) begin
        fail($sformatf("WIN_ROUNDS %0d after an error: %s", after, where));
      end
    end else if (status == OKAY) begin
      sweep_okay++;
      // The data or effect tells whether the request was served before the fall or after the rise.
      if (write ? (after === 32'd15) : (data === 32'd5)) begin
        if (!(fall > access)) begin
          fail($sformatf("OKAY without effect (WIN_ROUNDS %0d, read %0d): %s", after, data, where));
        end
      end else if (write ? (after === 32'd7) : (data === 32'd15)) begin
        if (!(access >= rise || either)) begin
          fail($sformatf("OKAY served in reset (WIN_ROUNDS %0d, read %0d): %s", after, data, where));
        end
      end else begin
        fail($sformatf("OKAY with WIN_ROUNDS %0d and read %0d: %s", after, data, where));
      end
    end else begin
      fail({"no response: ", where});
    end
    if (!write && after !== 32'd15) begin
      fail($sformatf("WIN_ROUNDS %0d after a read and a core reset", after));
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    int status;
    int length;
    int first;

    // Length of an undisturbed transfer in clk cycles
    apb_read(ADDR_WIN_ROUNDS, data, status);
    length = int'((apb_end_time - apb_setup_time) / clk_period_ns) + 2;
    first = -(RESET_CYCLES + EITHER_CYCLES + 14);
    void'($value$plusargs("first=%d", first));
    $display("sweep: transfer of %0d clk cycles, rst_n falling from %0d to %0d cycles after the setup edge", length - 2, first, length);
    for (int offset = first; offset <= length; offset++) begin
      transfer_under_reset(1'b0, offset);
      transfer_under_reset(1'b1, offset);
    end
    $display("FIGURE sweep_points %0d", sweep_points);
    $display("FIGURE sweep_okay %0d", sweep_okay);
    $display("FIGURE sweep_errors %0d", sweep_error);
    if (sweep_okay == 0 || sweep_error == 0) begin
      fail("the sweep did not reach both outcomes");
    end
  endtask

  // TEST: BIST
  string bank_instance = "g_bank[";
  string memory_instance = "u_previous_round";

  task automatic bist_start_refused(string why);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value[0]) begin
      fail($sformatf("STATUS shows EMPTY with %s", why));
    end
    write_expect(ADDR_BIST_CTRL, 32'h1, SLVERR);
    read_register(ADDR_BIST_STATUS, value);
    if (value[0]) begin
      fail($sformatf("BIST started with %s", why));
    end
  endtask

  longint bist_begun = 0;

  task automatic bist_start();
    logic [31:0] value;
    check_empty("before BIST");
    write_expect(ADDR_BIST_CTRL, 32'h1, OKAY);
    model.clear_decoding();
    reset_generator();

    // The start is accepted no earlier than the access phase of its write.
    bist_begun = cycle - longint'(($realtime - apb_access_time) / clk_period_ns);
    ready_in_bist = -1.0;
    bist_watch = 1'b1;
    read_register(ADDR_BIST_STATUS, value);
    if (value[2:0] != 3'b001 || value[24:16] != 9'd0) begin
      fail($sformatf("BIST_STATUS %h just after the start", value));
    end
    $display("BIST started over APB at cycle %0d, BIST_STATUS %h", bist_begun, value);
    write_expect(ADDR_BIST_CTRL, 32'h1, SLVERR);
  endtask

  task automatic bist_finish(output logic [31:0] result);
    logic [31:0] value;
    int polls_left;
    realtime running;
    polls_left = 2000;
    value = '0;
    running = 0.0;
    while (!value[1] && polls_left > 0) begin
      read_register(ADDR_BIST_STATUS, value);
      if (value[0]) begin
        running = apb_access_time;
      end
      polls_left--;
    end

    // The test was still running when the last BUSY read began.
    if (ready_in_bist >= 0.0 && ready_in_bist < running) begin
      fail($sformatf("syn_tready high at %0.1f ns, with BIST still running at %0.1f ns", ready_in_bist, running));
    end
    if (!value[1]) begin
      fail("BIST did not finish");
    end
    if (value[0] || value[15:3] != 13'd0 || value[31:25] != 7'd0 || value[2] != (value[24:16] != 9'd0)) begin
      fail($sformatf("BIST_STATUS %h at the end", value));
    end
    $display("FIGURE bist_cycles %0d", cycle - bist_begun);
    $display("BIST_STATUS %h read over APB, %0d cycles after the start", value, cycle - bist_begun);
    result = value;

    // Rows stay out until the clear after the test is over.
    polls_left = 1000;
    while (ready_in_bist < 0.0 && polls_left > 0) begin
      @(posedge clk);
      polls_left--;
    end
    bist_watch = 1'b0;
    if (ready_in_bist < 0.0) begin
      fail("syn_tready stayed low after BIST");
    end else begin
      $display("FIGURE bist_ready_cycles %0d", ready_in_bist_cycle - bist_begun);
      if (ready_in_bist_cycle - bist_begun < BIST_CYCLES + CLEAR_CYCLES) begin
        fail($sformatf("syn_tready rose %0d cycles after the BIST start", ready_in_bist_cycle - bist_begun));
      end
    end
  endtask

  // Runs BIST on an empty decoder and returns BIST_STATUS.
  task automatic run_bist(output logic [31:0] result);
    bist_start();
    bist_finish(result);
  endtask

  task automatic stuck_bit_test(string macro_path, int expected_bit, int width);
    logic [31:0] result;
    qdec_sram_fault_pkg::stuck_enable = 1'b1;
    qdec_sram_fault_pkg::stuck_instance = macro_path;
    qdec_sram_fault_pkg::stuck_address = pick(3) == 0 ? -1 : pick(width == 28 ? 63 : 255);
    qdec_sram_fault_pkg::stuck_bit = pick(width - 1);
    qdec_sram_fault_pkg::stuck_value = pick(1);
    run_bist(result);
    qdec_sram_fault_pkg::stuck_enable = 1'b0;
    if (!result[2] || result[24:16] != 9'(1 << expected_bit)) begin
      fail($sformatf("BIST_STATUS %h with bit %0d of %s stuck at %0d, address %0d", result,
                     qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value, qdec_sram_fault_pkg::stuck_address));
    end else begin
      $display("BIST found bit %0d of %s stuck at %0d, address %0d (-1 for every word): failing macros %b",
               qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value,
               qdec_sram_fault_pkg::stuck_address, result[24:16]);
    end
  endtask

  // A stuck bit in each macro in turn, which must set that macro's failing bit alone (bit 0 for the previous-round
  // memory, 1 to 8 for the banks). A clean run at the end must report none.
  task automatic stuck_bit_sweep();
    logic [31:0] result;
    string       macro_path;
    for (int macro = 0; macro < 9; macro++) begin
      macro_path = (macro == 0) ? memory_instance : $sformatf("%s%0d]", bank_instance, macro - 1);
      qdec_sram_fault_pkg::stuck_enable = 1'b1;
      qdec_sram_fault_pkg::stuck_instance = macro_path;
      qdec_sram_fault_pkg::stuck_address = pick(1) == 0 ? -1 : pick(macro == 0 ? 63 : 255);
      qdec_sram_fault_pkg::stuck_bit = pick(macro == 0 ? 27 : 31);
      qdec_sram_fault_pkg::stuck_value = pick(1);
      run_bist(result);
      qdec_sram_fault_pkg::stuck_enable = 1'b0;
      if (!result[2] || result[24:16] != 9'(1 << macro)) begin
        fail($sformatf("BIST_STATUS %h with bit %0d of %s stuck at %0d, address %0d, expected failing macros %b", result,
                       qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value,
                       qdec_sram_fault_pkg::stuck_address, 9'(1 << macro)));
      end
    end
    run_bist(result);
    if (result[2] || result[24:16] != 9'd0) begin
      fail($sformatf("BIST_STATUS %h after a clean run that follows the stuck-bit sweep", result));
    end
    $display("FIGURE bist_macros_swept 9");
  endtask

  task automatic test_bist();
    logic [31:0] result;
    int bank;
    void'($value$plusargs("bank_instance=%s", bank_instance));
    void'($value$plusargs("memory_instance=%s", memory_instance));

    // Pairs held back on the correction port
    ready_mode = READY_LOW;
    traffic_events(2, 500, 9);
    traffic_events(5, 800, 14);
    push_flush();
    drive_items();
    wait (cor_tvalid === 1'b1);
    wait_cycles(3000);
    bist_start_refused("pairs held back");

    // An open window holding events
    traffic_events(6, 900, 3);
    drive_items();
    wait_cycles(100);
    bist_start_refused("an open window");
    push_flush();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_items();
    check_counters("after the refused starts");

    // Pass, with rows waiting at the port during the test
    write_expect(ADDR_WIN_ROUNDS, 32'd6, OKAY);
    model.win_rounds = 6;
    bist_start();
    traffic_events(1, 1200, 6);
    push_flush();
    start_items();
    bist_finish(result);
    wait (!source_go);
    drain();
    if (result[2]) begin
      fail($sformatf("BIST failed with no fault: %h", result));
    end else begin
      $display("BIST passed on all nine macros with rows waiting at the port");
    end
    read_expect(ADDR_WIN_ROUNDS, 32'd6);
    check_counters("after BIST");

    // Stuck bits in one bank and in the previous-round memory
    bank = pick(7);
    stuck_bit_test($sformatf("%s%0d]", bank_instance, bank), 1 + bank, 32);
    stuck_bit_test(memory_instance, 0, 28);

    // A new start clears the failing bits
    run_bist(result);
    if (result[2] || result[24:16] != 9'd0) begin
      fail($sformatf("BIST_STATUS %h after a clean run", result));
    end

    // Every macro's own compare
    stuck_bit_sweep();

    // Decoding again from unknown windows and a cleared memory
    start_generator(3000);
    traffic_random(300, 80, 6, 1'b1);
    push_flush();
    run_items();
    check_counters("decoding after BIST");
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] original;
    logic [11:0] address;
    int window_tile;

    // Reset values
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_WIN_ROUNDS, 32'd15);
    read_expect(ADDR_STATUS, 32'h1);
    for (address = ADDR_ROWS; address <= ADDR_WINDOWS; address += 12'd4) begin
      read_expect(address, 32'h0);
    end
    read_expect(ADDR_BIST_CTRL, 32'h0);
    read_expect(ADDR_BIST_STATUS, 32'h0);
    read_expect(ADDR_TILES, 32'h0);
    for (int tile = 0; tile < PATCHES; tile++) begin
      read_expect(ADDR_TILE_STAT + 12'(4 * tile), 32'h0);
      read_expect(ADDR_TILE_MAX + 12'(4 * tile), 32'h0);
    end

    // Unmapped and unaligned addresses
    for (int index = 0; index < 12; index++) begin
      case (index)
        0: address = 12'h024;
        1: address = 12'h028;
        2: address = 12'h02C;
        3: address = 12'h03C;
        4: address = 12'h080;
        5: address = 12'h0FC;
        6: address = 12'h100;
        7: address = 12'h400;
        8: address = 12'hFFC;
        default: address = 12'((pick(1023 - 32) + 32) * 4);
      endcase
      read_error(address);
      write_expect(address, random_word(), SLVERR);
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_error(ADDR_ID + 12'(offset));
      read_error(ADDR_WIN_ROUNDS + 12'(offset));
      write_expect(ADDR_WIN_ROUNDS + 12'(offset), 32'd3, SLVERR);
      write_expect(ADDR_BIST_CTRL + 12'(offset), 32'h1, SLVERR);
      write_expect(ADDR_CTRL + 12'(offset), 32'h3, SLVERR);
    end
    read_expect(ADDR_WIN_ROUNDS, 32'd15);
    read_expect(ADDR_BIST_STATUS, 32'h0);
    read_expect(ADDR_STATUS, 32'h1);

    // Read-only registers keep their value
    for (address = 12'h000; address <= 12'h07C; address += 12'd4) begin
      if (address == ADDR_CTRL || address == ADDR_WIN_ROUNDS || address == ADDR_BIST_CTRL ||
          (address > ADDR_WINDOWS && address < ADDR_BIST_CTRL) || address == 12'h03C) begin
        continue;
      end
      read_register(address, original);
      write_expect(address, ~original, SLVERR);
      read_expect(address, original);
    end

    // WIN_ROUNDS range
    for (int rounds = 0; rounds < 32; rounds++) begin
      write_expect(ADDR_WIN_ROUNDS, 32'(rounds), (rounds >= 1 && rounds <= 16) ? OKAY : SLVERR);
      if (rounds >= 1 && rounds <= 16) begin
        model.win_rounds = rounds;
      end
      read_expect(ADDR_WIN_ROUNDS, 32'(model.win_rounds));
    end
    send_win(12);

    // Counters over traffic with late rows
    start_generator(20000);
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    traffic_random(250, 90, 12, 1'b0);
    push_flush();
    run_items();
    check_counters("counters");
    check_tiles("counters");
    if (model.dropped == 0) begin
      fail("the traffic dropped no row");
    end

    // A window left open shows on TILES and TILE_STAT
    window_tile = pick(7);
    traffic_events(window_tile, 30000, 7);
    drive_items();
    wait_cycles(200);
    read_expect(ADDR_TILES, 32'(1 << (8 + window_tile)));
    read_expect(ADDR_TILE_STAT + 12'(4 * window_tile), 32'h1, 32'h3);
    read_expect(ADDR_STATUS, 32'h0);
    check_counters("open window");

    // CLEAR, then FLUSH and CLEAR together
    write_expect(ADDR_CTRL, 32'h2, OKAY);
    model.clear_counters();
    wait_cycles(20);
    check_counters("after CLEAR");
    for (int tile = 0; tile < PATCHES; tile++) begin
      read_expect(ADDR_TILE_MAX + 12'(4 * tile), 32'h0);
    end
    read_expect(ADDR_TILE_STAT + 12'(4 * window_tile), 32'h1, 32'h3);
    write_expect(ADDR_CTRL, 32'hFFFF_FFFC, OKAY);
    write_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFE, OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h0);
    read_expect(ADDR_TILE_STAT + 12'(4 * window_tile), 32'h1, 32'h3);
    model.flush();
    write_expect(ADDR_CTRL, 32'h3, OKAY);
    drain();

    // Whether the closing window counts after the clear is not defined, so WINDOWS may read 0 or 1.
    read_register(ADDR_WINDOWS, value);
    if (value > 32'd1) begin
      fail($sformatf("WINDOWS reads %0d after FLUSH and CLEAR of one window", value));
    end
    model.windows = value;
    check_counters("after FLUSH and CLEAR");
    read_expect(ADDR_TILES, 32'h0);
    check_empty("after FLUSH and CLEAR");

    // Counters restart from zero with a core reset
    core_reset_pulse();
    wait_clear();
    read_expect(ADDR_WIN_ROUNDS, 32'd15);
    check_counters("after a core reset");

    // Tile status restarts from zero with a core reset
    for (int tile = 0; tile < PATCHES; tile++) begin
      traffic_events(tile, 40000 + 20 * tile, 6 + tile);
    end
    push_flush();
    run_items();
    check_tiles("before a core reset");
    for (int tile = 0; tile < PATCHES; tile++) begin
      if (model.last_rounds[tile] == 0) begin
        fail($sformatf("tile %0d matched no window before the core reset", tile));
      end
    end
    core_reset_pulse();
    wait_clear();
    for (int tile = 0; tile < PATCHES; tile++) begin
      read_expect(ADDR_TILE_STAT + 12'(4 * tile), 32'h0);
      read_expect(ADDR_TILE_MAX + 12'(4 * tile), 32'h0);
    end
    check_tiles("after a core reset");
  endtask

  // TEST: RESETS
  // Judged once the reset is over, since the access may start before rst_n rises.
  task automatic read_after_core_reset(logic [31:0] expected);
    logic [31:0] data;
    int status;
    realtime access;
    realtime rise;
    apb_read(ADDR_WIN_ROUNDS, data, status);
    access = apb_access_time;
    wait (!core_reset_go);
    rise = reset_rise_time;
    if (status == SLVERR && !(access < rise || either_way(access, rise))) begin
      fail($sformatf("read %0.2f ns after the core reset ended with an error", access - rise));
    end
    if (status == OKAY && (data !== expected || (access < rise && !either_way(access, rise)))) begin
      fail($sformatf("WIN_ROUNDS reads %0d OKAY with the access %0.2f ns after rst_n rose", data, access - rise));
    end
    if (status == LOST) begin
      fail("read after the core reset got no response");
    end
    $display("access %0.2f ns after rst_n rose: %s", access - rise, status_name(status));
  endtask

  // Core reset at the minimum length in mid-traffic, with a read as soon as it ends
  task automatic core_reset_in_traffic(bit early_access);
    start_generator(pick(50000));
    traffic_random(400, 100, 6, 1'b0);
    gap_percent = pick(20);
    ready_mode = READY_RANDOM;
    ready_percent = 30 + pick(60);
    write_expect(ADDR_WIN_ROUNDS, 32'd9, OKAY);
    model.win_rounds = 9;
    start_items();
    wait_cycles(300 + pick(800));
    core_reset_after(0.0);

    // Early: the setup edge comes while rst_n is still low, so the access phase starts right after the rise.
    if (early_access) begin
      #(RESET_CYCLES * clk_period_ns - pclk_period_ns);
    end else begin
      wait (!core_reset_go);
    end
    read_after_core_reset(32'd15);
    wait (!source_go);
    push_flush();
    run_items();
    check_counters("core reset in traffic");
  endtask

  // APB reset at the minimum length while reads of ROWS and the stream go on
  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    int status;
    int lost;
    start_generator(pick(50000));
    traffic_random(400, 100, 6, 1'b0);
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    lost = 0;
    start_items();
    wait_cycles(100 + pick(100));
    apb_reset_after(15.0 + pick(20));
    for (int poll = 0; poll < 12; poll++) begin
      apb_read(ADDR_ROWS, data, status);
      if (status == LOST) begin
        lost++;

        // The first transfer after the release must work.
        wait (presetn === 1'b1);
        read_expect(ADDR_WIN_ROUNDS, 32'(model.win_rounds));
      end else if (status != OKAY || data > model.rows) begin
        fail($sformatf("ROWS read %s %0d with %0d rows taken", status_name(status), data, model.rows));
      end
    end
    if (lost != 1) begin
      fail($sformatf("%0d transfers were cut by presetn, expected one", lost));
    end
    wait (!source_go);
    push_flush();
    run_items();
    check_counters("APB reset in traffic");
  endtask

  // A write in flight when presetn falls may or may not take effect.
  task automatic apb_reset_in_write();
    logic [31:0] data;
    int status;
    int taken;
    realtime start;
    taken = 0;
    for (int offset = 0; offset < 5; offset++) begin
      write_expect(ADDR_WIN_ROUNDS, 32'd3, OKAY);
      start = next_pclk_rise;
      while (start < $realtime + 20.0) begin
        start += pclk_period_ns;
      end
      apb_reset_after(start + offset * pclk_period_ns - $realtime);
      #(start - $realtime - 1.0);
      apb_write(ADDR_WIN_ROUNDS, 32'd11, status);
      wait (!apb_reset_go);
      read_register(ADDR_WIN_ROUNDS, data);
      if (status == OKAY && data !== 32'd11) begin
        fail($sformatf("write ended OKAY but WIN_ROUNDS reads %0d", data));
      end else if (data !== 32'd3 && data !== 32'd11) begin
        fail($sformatf("WIN_ROUNDS reads %0d after a write cut by presetn", data));
      end
      taken += (data == 32'd11) ? 1 : 0;
      model.win_rounds = int'(data);
    end
    $display("FIGURE cut_writes_taken %0d", taken);
  endtask

  task automatic both_resets_in_traffic(int stagger_ns);
    start_generator(pick(50000));
    traffic_random(300, 100, 6, 1'b0);
    gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    start_items();
    wait_cycles(200 + pick(600));
    core_reset_after(stagger_ns < 0 ? -stagger_ns : 0.0);
    apb_reset_after(stagger_ns > 0 ? stagger_ns : 0.0);
    wait (!core_reset_go && !apb_reset_go);
    read_expect(ADDR_WIN_ROUNDS, 32'd15);
    wait (!source_go);
    push_flush();
    run_items();
    check_counters("both resets in traffic");
  endtask

  task automatic test_resets();
    core_reset_in_traffic(1'b1);
    core_reset_in_traffic(1'b0);
    apb_reset_in_traffic();
    apb_reset_in_write();
    both_resets_in_traffic(0);
    both_resets_in_traffic(30);
    both_resets_in_traffic(-30);
    check_empty("resets");
  endtask

  // TEST: WINDOW RULES UNDER RANDOM TRAFFIC
  task automatic test_windows();
    int count;
    count = 1500;
    void'($value$plusargs("rows=%d", count));
    start_generator(65536 - 40);
    gap_percent = 15;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_win(1 + pick(15));
    traffic_random(count, 150, 12, 1'b1);
    push_flush();
    run_items();
    check_counters("windows");
    check_tiles("windows");
    check_empty("windows");
    $display("FIGURE window_rows %0d", model.rows);
    $display("FIGURE window_windows %0d", model.windows);
    $display("FIGURE window_dropped %0d", model.dropped);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("settle=%d", settle_cycles));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    reset_generator();
    model = new(slots);

    start_up();
    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "repeat": test_repeat();
      "cases": test_cases();
      "first_window": test_first_window();
      "reset_sweep": test_reset_sweep();
      "bist": test_bist();
      "registers": test_registers();
      "resets": test_resets();
      "windows": test_windows();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
