`timescale 1ns / 1ps

// Self-checking top-level testbench of osu_switch

module osu_switch_tb;

  import osu_switch_model_pkg::*;
  import osu_bench_pkg::*;

  // clocks and resets
  logic core_clk;
  logic tod_clk;
  logic pclk;
  logic core_rst_n;
  logic tod_rst_n;
  logic presetn;

  // ingress
  logic in_valid;
  logic in_sof;
  logic [511:0] in_data;

  // egress
  logic out_valid [PORTS];
  logic out_ready [PORTS];
  logic [255:0] out_data [PORTS];
  logic out_first [PORTS];
  logic out_last [PORTS];
  logic [10:0] out_service [PORTS];
  logic [38:0] out_rate [PORTS];

  // time of day and test
  logic [23:0] tod_gray;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  osu_switch dut (
      .core_clk    (core_clk),
      .tod_clk     (tod_clk),
      .pclk        (pclk),
      .core_rst_n  (core_rst_n),
      .tod_rst_n   (tod_rst_n),
      .presetn     (presetn),
      .in_valid    (in_valid),
      .in_sof      (in_sof),
      .in_data     (in_data),
      .out0_valid  (out_valid[0]),
      .out0_ready  (out_ready[0]),
      .out0_data   (out_data[0]),
      .out0_first  (out_first[0]),
      .out0_last   (out_last[0]),
      .out0_service(out_service[0]),
      .out0_rate   (out_rate[0]),
      .out1_valid  (out_valid[1]),
      .out1_ready  (out_ready[1]),
      .out1_data   (out_data[1]),
      .out1_first  (out_first[1]),
      .out1_last   (out_last[1]),
      .out1_service(out_service[1]),
      .out1_rate   (out_rate[1]),
      .out2_valid  (out_valid[2]),
      .out2_ready  (out_ready[2]),
      .out2_data   (out_data[2]),
      .out2_first  (out_first[2]),
      .out2_last   (out_last[2]),
      .out2_service(out_service[2]),
      .out2_rate   (out_rate[2]),
      .out3_valid  (out_valid[3]),
      .out3_ready  (out_ready[3]),
      .out3_data   (out_data[3]),
      .out3_first  (out_first[3]),
      .out3_last   (out_last[3]),
      .out3_service(out_service[3]),
      .out3_rate   (out_rate[3]),
      .apb_psel    (bench.apb_psel),
      .apb_penable (bench.apb_penable),
      .apb_pwrite  (bench.apb_pwrite),
      .apb_paddr   (bench.apb_paddr),
      .apb_pwdata  (bench.apb_pwdata),
      .apb_prdata  (reply.apb_prdata),
      .apb_pready  (reply.apb_pready),
      .apb_pslverr (reply.apb_pslverr),
      .tod_gray    (tod_gray),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
  );

  osu_bench_if bench ();
  osu_apb_reply_if reply ();

  assign bench.core_clk = core_clk;
  assign bench.pclk = pclk;
  assign bench.tod_clk = tod_clk;

  // protocol assertions
  logic checker_active;

  for (genvar p = 0; p < PORTS; p++) begin : port_checks
    osu_egress_checker u_checker (
        .clk    (core_clk),
        .active (checker_active),
        .valid  (out_valid[p]),
        .ready  (out_ready[p]),
        .data   (out_data[p]),
        .first  (out_first[p]),
        .last   (out_last[p]),
        .service(out_service[p]),
        .rate   (out_rate[p])
    );
  end

  switch_model model;
  register_agent apb;
  random_source random;
  string test_name;
  real core_period_ns;
  longint cycle;

  function automatic void fail(input string message);
    model.error($sformatf("%s (core cycle %0d)", message, cycle));
  endfunction

  // clocks
  initial begin
    core_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));

    // A run at its own core_clk period names it +core_period_ns, because a
    // +period_ns of the run would compete with the one that sign-off appends.
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    core_clk = 0;
    #0.3;
    forever begin
      core_clk = 1;
      #(core_period_ns / 2.0);
      core_clk = 0;
      #(core_period_ns - core_period_ns / 2.0);
    end
  end

  initial begin
    tod_clk = 0;
    #1.7;
    forever begin
      tod_clk = 1;
      #3.2;
      tod_clk = 0;
      #3.2;
    end
  end

  real pclk_high_ns;
  real pclk_low_ns;

  initial begin
    pclk_high_ns = 5.0;
    pclk_low_ns = 5.0;
    pclk = 0;
    #2.9;
    forever begin
      pclk = 1;
      #(pclk_high_ns);
      pclk = 0;
      #(pclk_low_ns);
    end
  end

  // core cycle count and egress monitor
  block current_block [PORTS];
  int word_index [PORTS];
  logic [10:0] block_service [PORTS];
  logic [38:0] block_rate [PORTS];
  longint words_out [PORTS];
  bit monitor_active;
  bit outputs_quiet;
  longint quiet_since;
  longint last_valid_cycle;

  initial begin
    cycle = 0;
    bench.cycle = 0;
    monitor_active = 0;
    outputs_quiet = 1;
    last_valid_cycle = 0;
    for (int p = 0; p < PORTS; p++) begin
      current_block[p] = null;
      word_index[p] = 0;
      words_out[p] = 0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    bench.cycle <= cycle + 1;
    for (int p = 0; p < PORTS; p++) begin
      if (outputs_quiet && scan_en !== 1'b1 && cycle > quiet_since + 2 && out_valid[p] !== 1'b0)
        fail($sformatf("port %0d valid while core_clk is in reset or initializing", p));
      if (monitor_active && out_valid[p]) last_valid_cycle = cycle;
      if (monitor_active && out_valid[p] && out_ready[p]) monitor_word(p);
    end
  end

  function automatic void monitor_word(input int p);
    longint now;
    now = cycle + 1;
    words_out[p]++;
    if (word_index[p] == 0) begin
      if (!out_first[p]) fail($sformatf("port %0d: first word of a block without first", p));
      block_service[p] = out_service[p];
      block_rate[p] = out_rate[p];
      current_block[p] = model.first_word(p, out_data[p], out_service[p], out_rate[p], now);
      if (current_block[p] != null && current_block[p].service != out_service[p])
        fail($sformatf("port %0d: service %0d beside a block of service %0d", p, out_service[p],
                       current_block[p].service));
    end else begin
      if (out_first[p]) fail($sformatf("port %0d: first set on word %0d", p, word_index[p]));
      if (out_service[p] !== block_service[p] || out_rate[p] !== block_rate[p])
        fail($sformatf("port %0d: service or rate changed within a block at word %0d", p, word_index[p]));
    end
    if (out_last[p] !== (word_index[p] == WORDS_PER_BLOCK - 1))
      fail($sformatf("port %0d: last is %b on word %0d", p, out_last[p], word_index[p]));
    if (current_block[p] != null && out_data[p] !== current_block[p].word(word_index[p]))
      fail($sformatf("port %0d: word %0d of %s differs: %h", p, word_index[p], current_block[p].describe(),
                     out_data[p][255:192]));
    word_index[p]++;
    if (word_index[p] == WORDS_PER_BLOCK) begin
      if (current_block[p] != null) model.last_word(current_block[p], p, now);
      current_block[p] = null;
      word_index[p] = 0;
    end
  endfunction

  function automatic void monitor_reset();
    for (int p = 0; p < PORTS; p++) begin
      current_block[p] = null;
      word_index[p] = 0;
    end
  endfunction

  function automatic longint total_words();
    return words_out[0] + words_out[1] + words_out[2] + words_out[3];
  endfunction

  // APB outputs while presetn is asserted
  int presetn_low_edges;

  initial presetn_low_edges = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b0) presetn_low_edges <= presetn_low_edges + 1;
    else presetn_low_edges <= 0;
    if (presetn === 1'b0 && presetn_low_edges >= 2
        && (reply.apb_pready !== 1'b0 || reply.apb_pslverr !== 1'b0 || reply.apb_prdata !== 32'h0))
      fail($sformatf("APB outputs %b %b %h while presetn is asserted", reply.apb_pready, reply.apb_pslverr,
                     reply.apb_prdata));
  end

  // egress ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  int ready_mode [PORTS];
  int ready_percent [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_ALWAYS;
      ready_percent[p] = 100;
      out_ready[p] = 0;
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic ready;
      case (ready_mode[p])
        READY_ALWAYS: ready = 1;
        READY_LOW: ready = 0;
        default: ready = random.chance(ready_percent[p]);
      endcase
      if (ready_mode[p] == READY_LOW && !model.port_stalled[p]) begin
        model.port_stalled[p] = 1;
        model.stalled_since[p] = cycle;
      end
      if (ready_mode[p] != READY_LOW) model.port_stalled[p] = 0;
      out_ready[p] <= ready;
    end
  end

  // ingress stream
  ingress_stream stream;

  initial begin
    in_valid = 0;
    in_sof = 0;
    in_data = '0;
  end

  always @(negedge core_clk) begin
    bit valid;
    bit sof;
    logic [511:0] data;
    stream.next_beat(cycle + 1, valid, sof, data);
    in_valid <= valid;
    in_sof <= sof;
    in_data <= data;
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // time of day
  logic [23:0] tod_count;
  int tod_hold_max;
  int tod_hold_left;

  initial begin
    tod_count = 24'h000000;
    tod_hold_max = 1;
    tod_hold_left = 1;
    tod_gray = 0;
  end

  function automatic void tod_start(input logic [23:0] value);
    tod_count = value;
    tod_gray = gray_of(value);
    model.tod_values.push_back(value);
    model.tod_starts.push_back(cycle);
  endfunction

  always @(negedge tod_clk) begin
    tod_hold_left--;
    if (tod_hold_left <= 0) begin
      tod_count <= tod_count + 1;
      tod_gray <= gray_of(tod_count + 1);
      model.tod_values.push_back(tod_count + 1);
      model.tod_starts.push_back(cycle);
      tod_hold_left = 1 + random.below(tod_hold_max);
    end
  end

  // run setup
  longint core_release_cycle;

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n <= 0;
    checker_active <= 0;
    monitor_active = 0;
    outputs_quiet = 1;
    quiet_since = cycle + 2;
    monitor_reset();
    model.core_reset(cycle);
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n <= 1;
    core_release_cycle = cycle + 1;
    model.init_done_early = cycle;
  endtask

  // Poll STATUS until initialization ends; every access before then fails.
  // Back to back, each poll starts in the cycle after the previous pready, and a
  // refused poll must end without wait states.
  task automatic wait_init(input bit back_to_back = 0);
    logic [31:0] value;
    bit error;
    longint started;
    longint ended;
    if (back_to_back) @(negedge pclk);
    forever begin
      apb.access(0, REG_STATUS, 0, value, error, started, ended, back_to_back);
      if (!error) break;
      if (back_to_back && real'(ended - started - 1) * core_period_ns > 2.0 * (pclk_high_ns + pclk_low_ns))
        fail($sformatf("refused access during initialization took %0d core cycles", ended - started));
      model.init_done_early = started;
      if (cycle > core_release_cycle + 4000) begin
        fail("initialization never ended");
        break;
      end
    end
    if (ended < core_release_cycle + 1500)
      fail($sformatf("access succeeded %0d cycles after core reset", ended - core_release_cycle));
    if (!value[0]) fail($sformatf("STATUS reads %h after initialization", value));
    model.init_done_late = ended;
    model.presync_position = 0;
    outputs_quiet = 0;
    monitor_active = 1;
    checker_active <= 1;
  endtask

  // Blocks begin offset bytes into the stream, so every block boundary of the run
  // falls at byte offset % 64 of a beat until a test slips the stream.
  task automatic run_start(input int offset);
    presetn = 0;
    core_rst_n = 0;
    tod_rst_n = 0;
    checker_active = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 16'(random.next());
    quiet_since = 0;
    tod_hold_max = 16;
    begin
      logic [23:0] start;
      start = 24'(random.next());
      if (start < 24'h100000) start = start | 24'h800000;
      tod_start(start);
    end

    // The test pins move only while every domain is in reset, where they cannot disturb traffic.
    repeat (2) @(negedge pclk);
    scan_en = 1;
    test_mode = 1;
    @(negedge pclk);
    scan_en = 0;
    test_mode = 0;

    // With scan_en high every flop takes its scan input, and the outputs carry
    // no meaning (interface, scan shift), so the quiet check pauses while it is
    // high and starts again here.
    quiet_since = cycle;
    repeat (3) @(negedge tod_clk);
    tod_rst_n = 1;
    repeat (3) @(negedge pclk);
    presetn = 1;
    core_reset_release();
    if (offset >= 0) stream.push_bytes(offset, 0);
    wait_init();
    apb.check_reset_values();
  endtask

  // Lock the locator on idle blocks, then take counter baselines at rest.
  task automatic acquire_sync();
    logic [31:0] value;
    bit error;
    longint started;
    longint ended;
    longint limit;
    stream.traffic_mode = TRAFFIC_IDLE;
    limit = cycle + 12000;
    forever begin
      apb.read_register(REG_STATUS, value, error, started, ended);
      if (!error && value[2:1] == LOCATOR_SYNC) break;
      if (cycle > limit) begin
        fail($sformatf("locator never reached SYNC (STATUS %h)", value));
        break;
      end
    end
    wait_cycles(12);
    model.locator_synchronized();
    stream.traffic_mode = TRAFFIC_OFF;
    stream.wait_sent();
    stream.push_block(stream.idle_block());
    stream.wait_sent();
    wait_cycles(40);
    apb.take_baseline();
  endtask

  // Stop traffic, open every port, wait for all blocks the model expects.
  task automatic drain();
    longint limit;
    stream.traffic_mode = TRAFFIC_OFF;
    stream.gap_percent = 0;
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_ALWAYS;
    stream.push_block(stream.idle_block());
    stream.wait_sent();
    limit = cycle + 40000;
    while (model.open_blocks() > 0 || cycle < last_valid_cycle + 300) begin
      wait_cycles(50);
      if (cycle > limit) begin
        fail($sformatf("%0d blocks never left", model.open_blocks()));
        break;
      end
    end
    model.settle(cycle);
  endtask

  task automatic finish_run(input int sample_services[$]);
    longint lower[DROP_KINDS];
    longint upper[DROP_KINDS];
    longint total;
    longint accepted;
    drain();
    apb.final_checks(sample_services);
    model.settled_drops(lower, upper, total, accepted);
    $display("blocks out by port: %0d %0d %0d %0d", model.port_blocks[0], model.port_blocks[1],
             model.port_blocks[2], model.port_blocks[3]);
    $display("since the last baseline: %0d accepted, %0d dropped (%0d %0d %0d %0d %0d by counter)", accepted, total,
             upper[0], upper[1], upper[2], upper[3], upper[4]);
    $display("%0d APB transfers, %0d core cycles", apb.transfers, cycle);
  endtask

  // tests
  `include "osu_switch_tests.svh"

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 3_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("BENCH FAIL: watchdog at %0t in test %s", $realtime, test_name);
    $fatal(1, "BENCH FAIL");
  end

  initial begin
    logic [63:0] seed;
    presetn = 0;
    core_rst_n = 0;
    tod_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 64'h0;
    foreach (test_name[i]) seed = {seed[55:0], 8'(test_name[i])} ^ (seed >> 29);
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    model = new(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
    apb = new(bench, reply, model, random);
    stream = new(bench, model, random);
    bench.apb_psel = 0;
    bench.apb_penable = 0;
    bench.apb_pwrite = 0;
    bench.apb_paddr = 0;
    bench.apb_pwdata = 0;
    run_test(test_name);
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failures in test %s", model.errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
