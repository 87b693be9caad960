// Test sequences of osu_switch_tb, one task for each +test name

// stream start at a chosen byte of a beat, in one of the three beats of a block
function automatic int start_offset(input int beat_offset);
  return beat_offset + 64 * random.below(3);
endfunction

task automatic add_services(input int count, input bit [PORTS-1:0] ports, input int first, input int stride);
  int service;
  service = first;
  for (int p = 0; p < PORTS; p++) begin
    if (!ports[p]) continue;
    for (int k = 0; k < count; k++) begin
      apb.set_service(service, 1, p);
      stream.service_lists[p].push_back(service);
      service = (service + stride) % SERVICES;
    end
  end
endtask

task automatic wait_quiet();
  longint limit;
  stream.traffic_mode = TRAFFIC_OFF;
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  limit = cycle + 40000;
  while (model.open_blocks() > 0 || cycle < last_valid_cycle + 100) begin
    wait_cycles(20);
    if (cycle > limit) begin
      fail($sformatf("%0d blocks never left", model.open_blocks()));
      break;
    end
  end
endtask

// Drain, settle the counters, and start counting again.
task automatic close_segment();
  drain();
  apb.check_settled_counters();
  apb.take_baseline();
endtask

task automatic measure_throughput(input int warmup, input int window, input string figure);
  longint words_before;
  longint cycle_before;
  real per_cycle;
  real gbps;
  wait_cycles(warmup);
  words_before = total_words();
  cycle_before = cycle;
  wait_cycles(window);
  per_cycle = real'(total_words() - words_before) / real'(cycle - cycle_before);
  gbps = per_cycle * 256.0 / core_period_ns;
  $display("FIGURE %s %0.1f", figure, gbps);
  $display("%s: %0.4f words a cycle over %0d cycles", figure, per_cycle, cycle - cycle_before);
  // 460 Gb/s at the 900 MHz core clock
  if (per_cycle < 2.0 * 460.0 / 460.8) fail($sformatf("%s %0.1f is below 460", figure, gbps));
endtask

task automatic reenable_services();
  for (int p = 0; p < PORTS; p++)
    foreach (stream.service_lists[p][k])
      if (!model.enable[stream.service_lists[p][k]]) apb.set_service(stream.service_lists[p][k], 1, p);
endtask

function automatic void sample_of_lists(ref int samples[$]);
  for (int p = 0; p < PORTS; p++)
    if (stream.service_lists[p].size() > 0) samples.push_back(stream.service_lists[p][0]);
endfunction

// sustained traffic on all ports
task automatic test_workload();
  int samples[$];
  run_start(start_offset(1));
  add_services(8, 4'b1111, 37, 61);
  tod_hold_max = 1;
  acquire_sync();
  stream.rotate_ports = {0, 1, 2, 3};
  stream.sof_interval = 96;
  stream.traffic_mode = TRAFFIC_ROTATE;
  fork
    measure_throughput(600, 9000, "throughput_gbps");
    begin
      wait_cycles(1500);
      apb.traffic_register_checks();
      apb.check_enqueue_in_flight(stream.service_lists[1][3]);
      apb.check_rate_in_flight(stream.service_lists[2][5]);
    end
  join
  sample_of_lists(samples);
  finish_run(samples);
endtask

// all traffic on two ports
task automatic test_two_ports();
  int samples[$];
  run_start(start_offset(63));
  add_services(8, 4'b0011, 1500, 7);
  acquire_sync();
  stream.rotate_ports = {0, 1};
  stream.traffic_mode = TRAFFIC_ROTATE;
  measure_throughput(600, 9000, "two_port_throughput_gbps");
  sample_of_lists(samples);
  finish_run(samples);
endtask

// A second block of a service arrives while its only block is dequeued, swept
// over a range of arrival offsets so that some land in the same slot.
task automatic sweep_same_slot();
  for (int variant = 0; variant < 3; variant++) begin
    for (int gap = 0; gap <= 36; gap++) begin
      int p;
      int service;
      p = (gap + variant) % PORTS;
      service = stream.service_lists[p][gap % 2];
      for (int b = 0; b < variant; b++) stream.push_block(stream.data_block(stream.service_lists[p][2 + b % 2]));
      stream.push_block(stream.data_block(service));
      stream.gap_after_beat = stream.last_beat_of_newest();
      stream.gap_length = gap;
      stream.push_block(stream.data_block(service));
      if (gap % 3 == 0) stream.push_block(stream.data_block(service));
      stream.push_block(stream.idle_block());
      stream.wait_sent();
      wait_cycles(30 + 10 * variant);
    end
  end
endtask

// A dequeue re-appends its service to a port's ring while another service's
// first block appends to the same ring, swept over the moment the port resumes.
task automatic sweep_ring_append();
  for (int variant = 0; variant < 2; variant++) begin
    for (int delay = 0; delay < 30; delay++) begin
      int p;
      int filler;
      int first;
      int second;
      p = (delay + variant) % PORTS;
      filler = stream.service_lists[p][delay % 4];
      first = stream.service_lists[p][(delay + 1) % 4];
      second = stream.service_lists[p][(delay + 2) % 4];
      ready_mode[p] = READY_LOW;
      repeat (3) stream.push_block(stream.data_block(filler));
      stream.push_block(stream.data_block(first));
      if (variant == 0) stream.push_block(stream.data_block(first));
      stream.push_block(stream.idle_block());
      stream.wait_sent();
      wait_cycles(30);
      ready_mode[p] = READY_ALWAYS;
      wait_cycles(delay);
      stream.push_block(stream.data_block(second));
      stream.push_block(stream.idle_block());
      stream.wait_sent();
      wait_cycles(70);
    end
  end
endtask

// Round robin among the services queued on a stalled port. Blocks dequeued
// before the stall ends may go first, so the first service is left out.
task automatic check_round_robin();
  int round_services[4];
  int counts[4];
  int expected[$];
  int seen[$];
  int start;
  counts = '{3, 3, 2, 4};
  for (int k = 0; k < 4; k++) round_services[k] = stream.service_lists[2][k];
  ready_mode[2] = READY_LOW;
  wait_cycles(250);
  start = model.port_services[2].size();
  for (int k = 0; k < 4; k++) repeat (counts[k]) stream.push_block(stream.data_block(round_services[k]));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  ready_mode[2] = READY_ALWAYS;
  wait_quiet();
  for (int round = 0; round < 4; round++)
    for (int k = 1; k < 4; k++) if (counts[k] > round) expected.push_back(round_services[k]);
  for (int i = start; i < model.port_services[2].size(); i++)
    if (model.port_services[2][i] != round_services[0]) seen.push_back(model.port_services[2][i]);
  if (seen != expected) begin
    string text;
    text = "";
    foreach (seen[i]) text = {text, $sformatf(" %0d", seen[i])};
    fail($sformatf("port 2 served its services in the order%s, not in round robin", text));
  end
endtask

// Blocks whose last word left port p in a window of cycles
function automatic int blocks_sent(input int p, input longint from_cycle, input longint to_cycle);
  int count;
  count = 0;
  foreach (model.last_word_times[p][i])
    if (model.last_word_times[p][i] >= from_cycle && model.last_word_times[p][i] < to_cycle) count++;
  return count;
endfunction

// Dequeue starts among ports with blocks queued and room for a block go to the
// ports in turn. Every port gets a backlog while all four stall, then they are
// released together and counted over a window.
task automatic check_port_turns();
  int backlog[2][PORTS];
  int window[2];
  longint window_start;
  int sent[PORTS];
  backlog = '{'{60, 60, 60, 60}, '{80, 80, 45, 45}};
  window = '{480, 360};
  for (int phase = 0; phase < 2; phase++) begin
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_LOW;
    wait_cycles(250);
    for (int i = 0; i < 80; i++)
      for (int p = 0; p < PORTS; p++)
        if (i < backlog[phase][p]) stream.push_block(stream.data_block(stream.service_lists[p][i % 4]));
    stream.push_block(stream.idle_block());
    stream.wait_sent();
    wait_cycles(60);

    // all four ready, then ports 0 and 1 ready while 2 and 3 stall half of the time
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = (phase == 1 && p >= 2) ? READY_RANDOM : READY_ALWAYS;
      ready_percent[p] = 50;
    end
    window_start = cycle + 60;
    wait_cycles(60 + window[phase]);
    for (int p = 0; p < PORTS; p++) sent[p] = blocks_sent(p, window_start, window_start + window[phase]);
    $display("blocks sent by port over %0d cycles after a common backlog: %0d %0d %0d %0d", window[phase], sent[0],
             sent[1], sent[2], sent[3]);
    for (int p = 0; p < PORTS; p++) begin
      if (phase == 0 && (sent[p] < window[phase] / 12 - 2 || sent[p] > window[phase] / 12 + 2))
        fail($sformatf("port %0d sent %0d blocks in %0d cycles with all ports backlogged, expected %0d +-2", p,
                       sent[p], window[phase], window[phase] / 12));
      // A port ready half of the time drains a block in 12 cycles on average, as
      // fast as its turns come, so it must get at least two thirds of its share.
      if (phase == 1 && p >= 2 && sent[p] < window[phase] / 18)
        fail($sformatf("port %0d sent %0d blocks in %0d cycles beside two ports that are always served", p,
                       sent[p], window[phase]));
    end
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_ALWAYS;
    wait_quiet();
  end
endtask

task automatic test_same_slot();
  int samples[$];
  run_start(start_offset(32));
  add_services(4, 4'b1111, 101, 211);
  acquire_sync();
  sweep_same_slot();
  wait_quiet();
  apb.check_status(LOCATOR_SYNC, SLOTS, SLOTS);
  sweep_ring_append();
  wait_quiet();
  apb.check_status(LOCATOR_SYNC, SLOTS, SLOTS);
  for (int p = 0; p < PORTS; p++) apb.expect_value(REG_PORT_SLOTS + 12'(4 * p), 0, $sformatf("PORT_SLOTS[%0d]", p));
  check_round_robin();
  check_port_turns();

  // both hazards at random, some blocks with zero payload
  stream.traffic_mode = TRAFFIC_MIX;
  stream.gap_percent = 25;
  stream.zero_percent = 10;
  for (int p = 0; p < PORTS; p++) begin
    ready_mode[p] = READY_RANDOM;
    ready_percent[p] = 60 + 10 * p;
  end
  wait_cycles(4000);
  sample_of_lists(samples);
  finish_run(samples);
endtask

// Enqueue-context writes to a service under back-to-back traffic of that service.
task automatic context_writes_in_traffic(input int service);
  stream.burst_service = service;
  stream.burst_length = 12;
  stream.burst_other = 20;
  stream.burst_other_ports = 4'b1101;
  stream.traffic_mode = TRAFFIC_BURST;
  wait_cycles(200);

  // enable and port kept
  for (int i = 0; i < 16; i++) begin
    apb.set_service(service, 1, 1);
    if (i % 4 == 3) apb.check_enqueue_in_flight(service);
  end

  // port moved back and forth
  for (int i = 0; i < 8; i++) apb.set_service(service, 1, (i % 2 == 0) ? 2 : 1);
  apb.check_enqueue_in_flight(service);

  // enable toggled
  for (int i = 0; i < 6; i++) begin
    apb.set_service(service, i % 2, 1);
    wait_cycles(100);
  end
  apb.set_service(service, 1, 1);
  apb.check_enqueue_in_flight(service);
  apb.check_dequeue_in_flight(service);
  wait_cycles(300);
endtask

// presetn alone and core_rst_n alone in mid-traffic
task automatic apb_reset_idle(input bit odd);
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  if ((apb.transfers % 2 == 1) != odd) apb.expect_value(REG_ID, ID_VALUE, "ID");
  @(negedge pclk);
  presetn <= 0;
  bench.apb_psel <= 0;
  bench.apb_penable <= 0;
  repeat (4) @(negedge pclk);
  presetn <= 1;
  apb.access(0, REG_LOCATOR, 0, value, error, started, ended, 1);
  if (error || value !== model.locator_register)
    fail($sformatf("first read after presetn returns %h (error %b), LOCATOR holds %h", value, error,
                   model.locator_register));
  apb.expect_value(REG_CTX_INDEX, 32'(model.ctx_index), "CTX_INDEX");
  apb.expect_value(REG_CTX_DATA_LO, model.ctx_data_lo, "CTX_DATA_LO");
  apb.expect_value(REG_ID, ID_VALUE, "ID");
endtask

// presetn during the access phase of a transfer
task automatic apb_reset_in_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int cycles_in);
  logic [31:0] value;
  logic [31:0] old_value;
  bit error;
  bit answered;
  longint started;
  longint ended;
  old_value = model.ctx_data_lo;
  @(negedge pclk);
  bench.apb_psel <= 1;
  bench.apb_penable <= 0;
  bench.apb_pwrite <= write;
  bench.apb_paddr <= address;
  bench.apb_pwdata <= data;
  @(negedge pclk);
  bench.apb_penable <= 1;
  answered = 0;
  repeat (cycles_in) begin
    @(posedge pclk);
    if (reply.apb_pready === 1'b1) answered = 1;
    @(negedge pclk);
    if (answered) break;
  end
  presetn <= 0;
  bench.apb_psel <= 0;
  bench.apb_penable <= 0;
  if (answered) $display("note: access to %h ended before presetn", address);
  repeat (3) @(negedge pclk);
  presetn <= 1;
  apb.access(0, REG_CTX_DATA_LO, 0, value, error, started, ended, 1);
  if (error) fail("first read after presetn ended with PSLVERR");
  if (write && address == REG_CTX_DATA_LO) begin
    if (value !== old_value && value !== data)
      fail($sformatf("CTX_DATA_LO reads %h after an interrupted write of %h over %h", value, data, old_value));
    model.ctx_data_lo = value;
  end else if (value !== old_value)
    fail($sformatf("first read after presetn returns %h, CTX_DATA_LO holds %h", value, old_value));
  apb.expect_value(REG_CTX_DATA_LO, model.ctx_data_lo, "CTX_DATA_LO");
  apb.expect_value(REG_LOCATOR, model.locator_register, "LOCATOR");
  apb.expect_value(REG_CTX_INDEX, 32'(model.ctx_index), "CTX_INDEX");
endtask

// presetn falls a given number of half pclk cycles into an access, is held for the
// shortest time allowed, and the next access starts in the first pclk cycle after
// release. The core side may still be finishing the cut-off access then.
task automatic apb_reset_at_phase(input int half_cycles, input bit cut_write, input bit next_write);
  logic [31:0] value;
  logic [31:0] old_value;
  logic [31:0] cut_data;
  logic [31:0] next_data;
  logic [31:0] allowed;
  bit error;
  bit answered;
  longint started;
  longint ended;
  old_value = model.ctx_data_lo;
  cut_data = random.next();
  next_data = random.next();
  allowed = cut_write ? cut_data : old_value;
  @(negedge pclk);
  bench.apb_psel <= 1;
  bench.apb_penable <= 0;
  bench.apb_pwrite <= cut_write;
  bench.apb_paddr <= REG_CTX_DATA_LO;
  bench.apb_pwdata <= cut_data;
  answered = 0;
  for (int half = 0; half < half_cycles && !answered; half++) begin
    if (half % 2 == 0) begin
      @(posedge pclk);
      if (bench.apb_penable === 1'b1 && reply.apb_pready === 1'b1) answered = 1;
    end else begin
      @(negedge pclk);
      bench.apb_penable <= 1;
    end
  end
  presetn <= 0;
  bench.apb_psel <= 0;
  bench.apb_penable <= 0;
  repeat (2) @(posedge pclk);
  @(negedge pclk);
  presetn <= 1;
  apb.access(next_write, REG_CTX_DATA_LO, next_data, value, error, started, ended, 1);
  if (error) fail($sformatf("first access after presetn at half cycle %0d ended with PSLVERR", half_cycles));
  if (next_write) value = next_data;
  else if (value !== old_value && value !== allowed)
    fail($sformatf("CTX_DATA_LO reads %h after presetn at half cycle %0d of a %s of %h over %h", value,
                   half_cycles, cut_write ? "write" : "read", cut_data, old_value));
  model.ctx_data_lo = value;
  apb.expect_value(REG_CTX_DATA_LO, model.ctx_data_lo, "CTX_DATA_LO after presetn in an access");
endtask

// Test mode with functional clocks. The reset synchronizers pass every reset
// port straight through, so each domain follows its port at once.
task automatic resets_in_test_mode();
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  @(negedge pclk);
  test_mode = 1;
  wait_cycles(10);
  apb.expect_value(REG_STATUS, 32'h0001_0009, "STATUS in test mode");

  // time of day: valid drops while tod_rst_n is low
  @(negedge tod_clk);
  tod_rst_n <= 0;
  model.tod_falls.push_back(cycle);
  model.tod_rises.push_back(-1);
  wait_cycles(10);
  apb.expect_value(REG_STATUS, 32'h0001_0001, "STATUS with tod_rst_n low in test mode");
  apb.check_tod_register();
  @(negedge tod_clk);
  tod_rst_n <= 1;
  model.tod_rises[model.tod_rises.size() - 1] = cycle;
  tod_hold_left = 1;
  wait_cycles(20);
  apb.expect_value(REG_STATUS, 32'h0001_0009, "STATUS after tod_rst_n in test mode");
  apb.check_tod_register();

  // APB front end
  @(negedge pclk);
  presetn <= 0;
  bench.apb_psel <= 0;
  bench.apb_penable <= 0;
  repeat (3) @(negedge pclk);
  presetn <= 1;
  apb.access(0, REG_LOCATOR, 0, value, error, started, ended, 1);
  if (error || value !== LOCATOR_RESET)
    fail($sformatf("first read after presetn in test mode returns %h (error %b)", value, error));

  // core: accesses fail while core_rst_n is low, then the contexts are cleared again
  core_reset_assert();
  wait_cycles(5);
  apb.expect_error(0, REG_ID, 0, "ID with core_rst_n low in test mode");
  core_reset_release();
  wait_init();
  apb.check_reset_values();

  @(negedge pclk);
  test_mode = 0;
  wait_cycles(10);
  apb.expect_value(REG_STATUS, 32'h0001_0009, "STATUS after test mode");
endtask

task automatic core_reset_in_traffic(input bit odd);
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  longint reset_cycle;
  int gone;
  gone = 1999 - 2 * (odd ? 1 : 0);
  // the last transfer before the reset enables a service that must not reappear
  if ((apb.transfers % 2 == 1) != odd) apb.expect_value(REG_ID, ID_VALUE, "ID");
  apb.write_register(REG_CTX_INDEX, gone, "CTX_INDEX");
  apb.write_register(REG_CTX_DATA_HI, 32'h0000_0060, "CTX_DATA_HI");
  if ((apb.transfers % 2 == 0) != odd) apb.write_register(REG_CTX_DATA_LO, 32'h0, "CTX_DATA_LO");
  apb.write_register(REG_CTX_COMMAND, 32'h0000_0010, "CTX_COMMAND");
  model.enable[gone] = 1;
  model.port[gone] = 2;
  wait_cycles(50);
  fork
    begin
      apb.read_register(REG_STATUS, value, error, started, ended);
      if (!error && ended > reset_cycle + 2) fail("access in progress at core reset ended without PSLVERR");
    end
    begin
      reset_cycle = 1 << 40;
      repeat (2) @(posedge pclk);
      core_reset_assert();
      reset_cycle = cycle;
      stream.traffic_mode = TRAFFIC_IDLE;
    end
  join
  wait_cycles(25);
  core_reset_release();

  // Idle blocks keep arriving through the first half of initialization and are
  // ignored there. The stream then stops, so every counter must still read 0.
  fork
    begin
      wait_cycles(1000);
      stream.traffic_mode = TRAFFIC_OFF;
    end
  join_none
  @(negedge pclk);
  apb.access(0, REG_ID, 0, value, error, started, ended, 1);
  if (!error) fail("access in the first pclk cycle after core reset ended without PSLVERR");
  model.presync_position = 0;
  wait_init();
  model.presync_position = 0;
  apb.check_reset_values();
  begin
    logic [38:0] entry;
    longint done;
    apb.context_read(TABLE_ENQUEUE, gone, entry, started, done);
    if (entry !== 0) fail($sformatf("enqueue entry of service %0d reads %h after core reset", gone, entry));
    apb.context_read(TABLE_ENQUEUE, stream.service_lists[1][0], entry, started, done);
    if (entry !== 0)
      fail($sformatf("enqueue entry of service %0d reads %h after core reset", stream.service_lists[1][0], entry));
    apb.context_read(TABLE_DEQUEUE, stream.service_lists[2][0], entry, started, done);
    if (entry !== 0)
      fail($sformatf("dequeue entry of service %0d reads %h after core reset", stream.service_lists[2][0], entry));
  end
  stream.disabled_services.push_back(gone);
  reenable_services();
  acquire_sync();
endtask

task automatic test_resets();
  int samples[$];
  run_start(start_offset(0));
  resets_in_test_mode();
  add_services(4, 4'b1111, 640, 19);
  acquire_sync();
  apb.write_register(REG_LOCATOR, 32'h0000_0507, "LOCATOR");
  apb.write_register(REG_CTX_INDEX, 32'h0000_02A5, "CTX_INDEX");
  apb.write_register(REG_CTX_DATA_LO, 32'h1234_5678, "CTX_DATA_LO");
  stream.sof_interval = 64;
  stream.sof_noise = 1;
  stream.traffic_mode = TRAFFIC_MIX;
  stream.gap_percent = 10;
  for (int p = 0; p < PORTS; p++) begin
    ready_mode[p] = READY_RANDOM;
    ready_percent[p] = 70;
  end
  wait_cycles(300);

  // presetn alone
  apb_reset_idle(1);
  wait_cycles(100);
  apb_reset_idle(0);
  apb_reset_in_access(1, REG_CTX_DATA_LO, 32'hCAFE_F00D, 2);
  apb_reset_in_access(0, REG_ID, 0, 1);
  if (apb.transfers % 2 == 0) apb.expect_value(REG_ID, ID_VALUE, "ID");
  apb_reset_in_access(1, REG_CTX_DATA_LO, 32'h0BAD_BEEF, 3);
  for (int half = 0; half < 12; half++) apb_reset_at_phase(half, half % 2 == 0, half % 4 < 2);
  apb.traffic_register_checks();

  // core_rst_n alone, after an odd and after an even number of transfers
  core_reset_in_traffic(1);
  stream.traffic_mode = TRAFFIC_MIX;
  stream.disabled_percent = 5;
  wait_cycles(800);
  apb.traffic_register_checks();
  core_reset_in_traffic(0);
  stream.traffic_mode = TRAFFIC_MIX;
  wait_cycles(800);
  apb_reset_idle(1);
  wait_cycles(400);
  sample_of_lists(samples);
  finish_run(samples);
endtask

// One port stalled while the other three keep their share.
task automatic test_stall();
  int samples[$];
  longint stall_start;
  longint words_before;
  longint words_after;
  longint cycle_before;
  longint cycle_after;
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  run_start(start_offset(62));
  add_services(8, 4'b1111, 555, 37);
  acquire_sync();
  stream.rotate_ports = {0, 1, 2, 3};
  stream.traffic_mode = TRAFFIC_ROTATE;
  wait_cycles(1000);
  ready_mode[3] = READY_LOW;
  stall_start = cycle;
  wait_cycles(3000);
  words_before = words_out[0] + words_out[1] + words_out[2];
  cycle_before = cycle;
  apb.expect_value(REG_PORT_SLOTS + 12'd12, PORT_CAP_RESET, "PORT_SLOTS[3] at its cap");
  model.slots_read(3, PORT_CAP_RESET);
  apb.check_status(LOCATOR_SYNC, SLOTS - int'(PORT_CAP_RESET) - 24, SLOTS - int'(PORT_CAP_RESET));
  for (int p = 0; p < 3; p++) begin
    apb.read_register(REG_PORT_SLOTS + 12'(4 * p), value, error, started, ended);
    if (error || value > 24) fail($sformatf("PORT_SLOTS[%0d] reads %0d while port 3 stalls", p, value));
  end
  apb.check_counter_in_flight(DROP_CAP);
  apb.check_counter_in_flight(DROP_KINDS);
  begin
    logic [38:0] entry;
    longint done;
    apb.context_read(TABLE_ENQUEUE, stream.service_lists[3][2], entry, started, done);
    if (entry[38:34] !== 5'b1_11_11) fail($sformatf("enqueue entry of a stalled service reads %h", entry));
  end
  while (cycle < stall_start + 19000) begin
    wait_cycles(2000);
    apb.expect_value(REG_PORT_SLOTS + 12'd12, PORT_CAP_RESET, "PORT_SLOTS[3] at its cap");
  end
  words_after = words_out[0] + words_out[1] + words_out[2];
  cycle_after = cycle;
  if (real'(words_after - words_before) < 1.5 * real'(cycle_after - cycle_before) - 60.0)
    fail($sformatf("ports 0 to 2 sent %0d words in %0d cycles while port 3 stalled", words_after - words_before,
                   cycle_after - cycle_before));
  $display("ports 0 to 2: %0.3f words a cycle while port 3 stalled",
           real'(words_after - words_before) / real'(cycle_after - cycle_before));
  // A block is decided up to DECISION_CYCLES after its last byte, so the model
  // stops treating the cap as reached that long before the port frees a slot.
  wait_cycles(stall_start + 20000 - DECISION_CYCLES - cycle);
  model.known_slots[3] = -1;
  wait_cycles(DECISION_CYCLES);
  ready_mode[3] = READY_ALWAYS;
  wait_cycles(2500);
  samples.push_back(stream.service_lists[3][0]);
  sample_of_lists(samples);
  finish_run(samples);
endtask

// Every data block for the given ports that arrived in a window must have left.
task automatic check_ports_kept(input bit [PORTS-1:0] ports, input longint from_cycle, input longint to_cycle);
  for (int p = 0; p < PORTS; p++) begin
    int arrived;
    int lost;
    block first_lost;
    if (!ports[p]) continue;
    arrived = 0;
    lost = 0;
    first_lost = null;
    foreach (stream.service_lists[p][k]) begin
      int service;
      service = stream.service_lists[p][k];
      foreach (model.blocks[service][i]) begin
        block b;
        b = model.blocks[service][i];
        if (b.arrival < from_cycle || b.arrival >= to_cycle) continue;
        arrived++;
        if (!b.received) begin
          lost++;
          if (first_lost == null) first_lost = b;
        end
      end
    end
    $display("port %0d: %0d of %0d blocks that arrived in cycles %0d to %0d left", p, arrived - lost, arrived,
             from_cycle, to_cycle);
    if (arrived == 0) fail($sformatf("no block for port %0d arrived in cycles %0d to %0d", p, from_cycle, to_cycle));
    if (lost > 0)
      fail($sformatf("port %0d is ready but lost %0d of %0d blocks that arrived in cycles %0d to %0d, first %s", p,
                     lost, arrived, from_cycle, to_cycle, first_lost.describe()));
  end
endtask

// Stalled ports at their caps, then a window in which no block finds the buffer
// full. Returns the window for the check of the ready ports.
task automatic stalled_window(input bit [PORTS-1:0] stalled, input int window, output longint from_cycle,
                              output longint to_cycle);
  logic [31:0] value;
  logic [31:0] no_slot_before;
  logic [31:0] no_slot_after;
  bit error;
  longint started;
  longint ended;
  for (int p = 0; p < PORTS; p++) begin
    if (!stalled[p]) continue;
    apb.read_register(REG_PORT_SLOTS + 12'(4 * p), value, error, started, ended);
    if (error || value !== PORT_CAP_RESET)
      fail($sformatf("PORT_SLOTS[%0d] reads %0d while port %0d stalls, expected its cap %0d", p, value, p,
                     PORT_CAP_RESET));
    else model.slots_read(p, PORT_CAP_RESET);
  end

  // no-slot drops over the window
  apb.read_register(REG_DROP_NO_SLOT, no_slot_before, error, started, ended);
  if (error) fail("DROP_NO_SLOT read ended with PSLVERR");
  from_cycle = ended;
  wait_cycles(from_cycle + window - cycle);
  apb.read_register(REG_DROP_NO_SLOT, no_slot_after, error, started, ended);
  if (error) fail("DROP_NO_SLOT read ended with PSLVERR");
  to_cycle = started;
  $display("DROP_NO_SLOT reads %0d, then %0d after %0d cycles with ports %b stalled", no_slot_before, no_slot_after,
           to_cycle - from_cycle, stalled);
  if (no_slot_after !== no_slot_before)
    fail($sformatf("DROP_NO_SLOT rose by %0d in %0d cycles with ports %b stalled at their caps",
                   no_slot_after - no_slot_before, to_cycle - from_cycle, stalled));
  apb.check_counter_in_flight(DROP_NO_SLOT);
  apb.check_counter_in_flight(DROP_CAP);
  apb.check_counter_in_flight(DROP_KINDS);

  // The model stops treating the caps as reached before any port frees a slot,
  // since a block is decided up to DECISION_CYCLES after its last byte.
  for (int p = 0; p < PORTS; p++) model.known_slots[p] = -1;
  wait_cycles(DECISION_CYCLES);
endtask

// Behind another test of the same run, a core reset clears the switch and the model alike.
task automatic restart_core();
  stream.traffic_mode = TRAFFIC_OFF;
  foreach (stream.service_lists[p]) stream.service_lists[p].delete();
  stream.rotate_ports.delete();
  core_reset_assert();
  wait_cycles(25);
  core_reset_release();
  model.presync_position = 0;
  wait_init();
  model.presync_position = 0;
  apb.check_reset_values();
endtask

// Two ports stalled at the reset caps, then one stalled beside a port loaded
// beyond its line rate. The ready ports must lose nothing in either case.
task automatic test_two_stalled(input bit after_other = 0);
  int samples[$];
  longint from_cycle;
  longint to_cycle;
  int free_lower;
  if (after_other) restart_core();
  else run_start(start_offset(17));
  ready_mode[1] = READY_LOW;
  ready_mode[3] = READY_LOW;
  add_services(1, 4'b1111, 700, 389);
  acquire_sync();

  // ports 1 and 3 stalled, every port drawn alike
  stream.traffic_mode = TRAFFIC_MIX;
  wait_cycles(3000);
  free_lower = SLOTS - 2 * int'(PORT_CAP_RESET) - 24;
  apb.check_status(LOCATOR_SYNC, (free_lower > 0) ? free_lower : 0, SLOTS - 2 * int'(PORT_CAP_RESET));
  stalled_window(4'b1010, 1500, from_cycle, to_cycle);
  drain();
  check_ports_kept(4'b0101, from_cycle, to_cycle);
  apb.check_settled_counters();
  apb.take_baseline();

  // port 0 stalled, port 3 given one block in five cycles
  ready_mode[0] = READY_LOW;
  stream.port_weight = '{20, 10, 10, 60};
  stream.traffic_mode = TRAFFIC_MIX;
  wait_cycles(4000);
  stalled_window(4'b0001, 1500, from_cycle, to_cycle);
  sample_of_lists(samples);
  finish_run(samples);
  check_ports_kept(4'b0110, from_cycle, to_cycle);
endtask

// Port p stalls and gets blocks of its own services until PORT_SLOTS[p] reads the
// given count. A stalled port reads blocks ahead into its egress FIFO and frees
// their slots, so the count is read back and topped up.
task automatic fill_port(input int p, input int slots);
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  ready_mode[p] = READY_LOW;
  wait_cycles(250);
  for (int round = 0; round < 4; round++) begin
    apb.read_register(REG_PORT_SLOTS + 12'(4 * p), value, error, started, ended);
    if (error || int'(value) >= slots || round == 3) break;
    repeat (slots - int'(value)) stream.push_block(stream.data_block(stream.pick_service(p)));
    stream.push_block(stream.idle_block());
    stream.wait_sent();
    wait_cycles(60);
  end
  if (error || int'(value) != slots)
    fail($sformatf("PORT_SLOTS[%0d] reads %0d while port %0d stalls, expected %0d", p, value, p, slots));
  if (!error) model.slots_read(p, int'(value));
endtask

// A block of a disabled service takes the last free slot and gives it back when
// it is dropped. Three idle blocks and the block under test follow back to back,
// so the slot must be free again at the tested block's header check. The blocks
// go in when the cycle count is the given value modulo 3, so three calls with 0,
// 1 and 2 put the header checks in each cycle of the three-cycle slot.
task automatic last_slot_test(input int phase, input int disabled, input block tested);
  do wait_cycles(1); while (cycle % 3 != phase);
  stream.push_block(stream.data_block(disabled));
  repeat (3) stream.push_block(stream.idle_block());
  stream.push_block(tested);
  repeat (3) stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
endtask

// Every port at or near its cap. Ports 0 to 2 hold ready low and port 3 gets 70% of
// the blocks, beyond its line rate, until the buffer is full. Then ports 0 to 2 at
// their caps and port 3 stalled one slot short of its cap leave exactly one slot
// free, which a block for port 0 must find (dropped for its cap, not for want of a
// slot) and a block for port 3 must take.
task automatic test_full_buffer(input bit after_other = 0);
  int samples[$];
  int disabled;
  logic [31:0] value;
  logic [31:0] no_slot_before;
  logic [31:0] no_slot_after;
  bit error;
  longint started;
  longint ended;
  if (after_other) restart_core();
  else run_start(start_offset(40));
  for (int p = 0; p < 3; p++) ready_mode[p] = READY_LOW;
  add_services(2, 4'b1111, 1200, 97);
  disabled = 1100;
  acquire_sync();

  // Saturated buffer. Gaps in the stream move the header checks through the three
  // cycles of the slot.
  stream.port_weight = '{10, 10, 10, 70};
  stream.gap_percent = 5;
  stream.traffic_mode = TRAFFIC_MIX;
  wait_cycles(3000);
  stream.traffic_mode = TRAFFIC_OFF;
  stream.gap_percent = 0;
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  for (int p = 0; p < 3; p++) begin
    apb.read_register(REG_PORT_SLOTS + 12'(4 * p), value, error, started, ended);
    if (error || value !== PORT_CAP_RESET)
      fail($sformatf("PORT_SLOTS[%0d] reads %0d while port %0d stalls, expected its cap %0d", p, value, p,
                     PORT_CAP_RESET));
    else model.slots_read(p, PORT_CAP_RESET);
  end

  // port 3 empties, then stalls one slot short of its cap
  wait_cycles(800);
  apb.expect_value(REG_PORT_SLOTS + 12'd12, 0, "PORT_SLOTS[3] after port 3 sent its blocks");
  fill_port(3, int'(PORT_CAP_RESET) - 1);
  apb.check_status(LOCATOR_SYNC, 1, 1);

  // block for port 0 at its cap
  apb.read_register(REG_DROP_NO_SLOT, no_slot_before, error, started, ended);
  for (int phase = 0; phase < 3; phase++)
    last_slot_test(phase, disabled, stream.data_block(stream.service_lists[0][phase % 2]));
  apb.read_register(REG_DROP_NO_SLOT, no_slot_after, error, started, ended);
  $display("DROP_NO_SLOT reads %0d, then %0d after three blocks for port 0 with one slot free", no_slot_before,
           no_slot_after);
  if (no_slot_after !== no_slot_before)
    fail($sformatf("DROP_NO_SLOT rose by %0d for blocks that found a slot free", no_slot_after - no_slot_before));
  apb.check_status(LOCATOR_SYNC, 1, 1);

  // block for port 3 under its cap, each followed by a refill of port 3
  for (int phase = 0; phase < 3; phase++) begin
    last_slot_test(phase, disabled, stream.data_block(stream.service_lists[3][phase % 2]));
    apb.read_register(REG_PORT_SLOTS + 12'd12, value, error, started, ended);
    if (error || value !== PORT_CAP_RESET)
      fail($sformatf("PORT_SLOTS[3] reads %0d after a block for port 3 was offered the free slot, expected %0d",
                     value, PORT_CAP_RESET));
    model.known_slots[3] = -1;
    ready_mode[3] = READY_ALWAYS;
    wait_cycles(30);
    fill_port(3, int'(PORT_CAP_RESET) - 1);
    apb.check_status(LOCATOR_SYNC, 1, 1);
  end

  for (int p = 0; p < PORTS; p++) model.known_slots[p] = -1;
  samples.push_back(disabled);
  sample_of_lists(samples);
  finish_run(samples);
endtask

// The context window: enqueue-context writes under back-to-back traffic of their
// service, and reads of every table under full traffic
task automatic test_apb_context();
  int samples[$];
  int probes[$];
  int burst_service;
  int rate_service;
  int dequeue_service;
  logic [38:0] entry;
  logic [38:0] written;
  longint started;
  longint done;
  burst_service = 1234;
  rate_service = 2000;
  dequeue_service = 2001;
  run_start(start_offset(2));
  apb.set_service(burst_service, 1, 1);
  add_services(5, 4'b1111, 77, 129);
  for (int p = 0; p < PORTS; p++) begin
    probes.push_back(stream.service_lists[p][1]);
    repeat (5) stream.service_lists[p].push_back(stream.service_lists[p][1]);
  end
  apb.set_service(rate_service, 1, 0);
  apb.set_service(dequeue_service, 1, 1);
  acquire_sync();
  context_writes_in_traffic(burst_service);

  // writes to idle services
  written = {15'h5A5A, 24'hC3_3C_81};
  apb.context_write(TABLE_RATE, rate_service, written, started, done);
  model.rate_written[rate_service] = 1;
  model.rate_written_value[rate_service] = written;
  model.rate_written_cycle[rate_service] = done;
  apb.context_read(TABLE_RATE, rate_service, entry, started, done);
  if (entry !== written) fail($sformatf("rate entry reads %h after a write of %h", entry, written));
  apb.context_write(TABLE_DEQUEUE, dequeue_service, 39'd1000, started, done);
  model.dequeue_base[dequeue_service] = 1000;
  model.dequeued[dequeue_service] = 0;
  apb.context_read(TABLE_DEQUEUE, dequeue_service, entry, started, done);
  if (entry !== 39'd1000) fail($sformatf("dequeue entry reads %h after a write of 1000", entry));
  apb.context_write(TABLE_ENQUEUE, rate_service, {1'b1, 2'd0, 36'hF_FFFF_FFFF}, started, done);
  apb.context_read(TABLE_ENQUEUE, rate_service, entry, started, done);
  if ({entry[38:36], entry[25:0]} !== {3'b100, 26'd0})
    fail($sformatf("enqueue write changed fields other than enable and port: %h", entry));

  stream.traffic_mode = TRAFFIC_MIX;
  apb.wait_cycles(300);
  begin
    longint write_started;
    longint write_done;
    int service;
    longint lower;
    longint upper;
    service = probes[1];
    apb.context_write(TABLE_DEQUEUE, service, 39'd5000, write_started, write_done);
    apb.wait_cycles(400);
    apb.context_read(TABLE_DEQUEUE, service, entry, started, done);
    // a dequeue-table write and dequeues of the same service meet in either order
    lower = 5000;
    upper = 5000;
    foreach (model.blocks[service][i]) begin
      block b;
      b = model.blocks[service][i];
      if (b.arrival > write_done && b.received && b.first_time < started) lower++;
      if (b.received && b.first_time + DECISION_CYCLES >= write_started && b.first_time <= done) upper++;
      if (b.open() && b.accept_possible && b.arrival <= done) upper++;
    end
    if (longint'(entry) < lower || longint'(entry) > upper)
      fail($sformatf("dequeue entry reads %0d after a write of 5000 under traffic, expected %0d to %0d", entry, lower,
                     upper));
  end
  for (int round = 0; round < 12; round++) begin
    int service;
    service = probes[round % probes.size()];
    apb.check_rate_in_flight(service);
    if (round % 3 == 0) apb.check_enqueue_in_flight(service);
    if (round % 3 == 1 && service != probes[1]) apb.check_dequeue_in_flight(service);
    if (round % 4 == 2) apb.traffic_register_checks();
  end
  wait_quiet();
  apb.context_write(TABLE_DEQUEUE, probes[1], 39'd7000, started, done);
  model.dequeue_base[probes[1]] = 7000;
  model.dequeued[probes[1]] = 0;
  repeat (2) stream.push_block(stream.data_block(rate_service));
  repeat (3) stream.push_block(stream.data_block(dequeue_service));
  wait_quiet();
  samples = probes;
  samples.push_back(burst_service);
  samples.push_back(rate_service);
  samples.push_back(dequeue_service);
  finish_run(samples);
endtask
// tod_rst_n alone in mid-traffic
task automatic test_tod_reset();
  int samples[$];
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  run_start(start_offset(31));
  add_services(6, 4'b1111, 1200, 29);
  tod_hold_max = 4;
  acquire_sync();
  stream.traffic_mode = TRAFFIC_MIX;
  for (int p = 0; p < PORTS; p++) begin
    ready_mode[p] = READY_RANDOM;
    ready_percent[p] = 90;
  end
  for (int round = 0; round < 3; round++) begin
    wait_cycles(400 + 150 * round);
    @(negedge tod_clk);
    tod_rst_n <= 0;
    model.tod_falls.push_back(cycle);
    model.tod_rises.push_back(-1);
    wait_cycles(20);
    apb.check_status(LOCATOR_SYNC, 0, SLOTS);
    apb.check_tod_register();
    repeat (6 + 4 * round) @(negedge tod_clk);
    tod_rst_n <= 1;
    model.tod_rises[model.tod_rises.size() - 1] = cycle;
    tod_hold_left = 1;
    @(negedge pclk);
    apb.access(0, REG_TIME_OF_DAY, 0, value, error, started, ended, 1);
    if (error || !model.tod_allowed(value[23:0], started, ended))
      fail($sformatf("TIME_OF_DAY reads %h right after the time-of-day reset", value));
    apb.check_status(LOCATOR_SYNC, 0, SLOTS);
    wait_cycles(150);
    apb.check_status(LOCATOR_SYNC, 0, SLOTS);
    apb.check_tod_register();
  end
  wait_cycles(500);
  sample_of_lists(samples);
  finish_run(samples);
endtask

// Headers that pass at no offset but the real one, in a stream of zero payload.
function automatic block zero_block(input int service);
  block made;
  logic [31:0] header;
  bit clean;
  do begin
    made = model.make_block(KIND_DATA, 11'(service), 1);
    header = made.header();
    clean = 1;
    for (int shift = 1; shift < 4; shift++) begin
      if (header_good(header >> (8 * shift))) clean = 0;
      if (header_good(header << (8 * shift))) clean = 0;
    end
  end while (!clean);
  return made;
endfunction

function automatic block bad_block(input int number);
  return model.make_block((number % 3 == 0) ? KIND_BAD_CRC : KIND_BAD_TYPE, 11'(random.next()));
endfunction

task automatic test_locator();
  int samples[$];
  int slips[$] = '{31, 1, 62, 3, 46};
  int zero_service;
  int disabled;
  int limit;
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  run_start(-1);
  zero_service = 3;
  disabled = 2047;
  apb.set_service(zero_service, 1, 0);
  add_services(3, 4'b1111, 400, 301);
  stream.disabled_services.push_back(disabled);

  // register map
  apb.expect_error(0, 12'h02C, 0, "unmapped 0x02C");
  apb.expect_error(1, 12'h030, 32'hFFFF_FFFF, "unmapped 0x030");
  apb.expect_error(0, 12'h03C, 0, "unmapped 0x03C");
  apb.expect_error(0, 12'h070, 0, "unmapped 0x070");
  apb.expect_error(1, 12'h0FC, 32'h1, "unmapped 0x0FC");
  apb.expect_error(0, 12'h110, 0, "unmapped 0x110");
  apb.expect_error(1, 12'h800, 32'h5, "unmapped 0x800");
  apb.expect_error(0, 12'hFFC, 0, "unmapped 0xFFC");
  apb.expect_error(0, 12'h080, 0, "unmapped 0x080");
  apb.expect_error(0, 12'h204, 0, "unmapped 0x204");
  apb.expect_error(1, 12'h408, 32'h0000_0102, "unmapped 0x408");
  apb.expect_error(0, 12'h124, 0, "unmapped 0x124");
  apb.write_register(REG_ID, 32'h0, "ID");
  apb.write_register(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
  apb.write_register(REG_FRAME_COUNT, 32'h55, "FRAME_COUNT");
  apb.write_register(REG_DROP_HEADER, 32'h77, "DROP_HEADER");
  apb.write_register(REG_BLOCKS_IN, 32'h77, "BLOCKS_IN");
  apb.write_register(REG_TIME_OF_DAY, 32'h77, "TIME_OF_DAY");
  apb.write_register(REG_PORT_SLOTS + 12'd4, 32'h77, "PORT_SLOTS[1]");
  apb.write_register(REG_PORT_BLOCKS + 12'd8, 32'h77, "PORT_BLOCKS[2]");
  apb.expect_value(REG_ID, ID_VALUE, "ID");
  apb.expect_value(REG_FRAME_COUNT, 0, "FRAME_COUNT");
  apb.expect_value(REG_DROP_HEADER, 0, "DROP_HEADER");
  apb.expect_value(REG_BLOCKS_IN, 0, "BLOCKS_IN");
  apb.expect_value(REG_PORT_SLOTS + 12'd4, 0, "PORT_SLOTS[1]");
  apb.expect_value(REG_PORT_BLOCKS + 12'd8, 0, "PORT_BLOCKS[2]");
  apb.expect_value(12'h001, ID_VALUE, "ID at byte address 1");
  apb.write_register(12'h00B, 32'hFFFF_FFFF, "LOCATOR at byte address 0x00B");
  apb.expect_value(REG_LOCATOR, 32'h0000_0F0F, "LOCATOR");
  apb.write_register(REG_LOCATOR, LOCATOR_RESET, "LOCATOR");
  for (int p = 0; p < PORTS; p++) begin
    apb.write_register(REG_PORT_CAP + 12'(4 * p), 32'hFFFF_FE00 | 32'(p * 40 + 17), $sformatf("PORT_CAP[%0d]", p));
    apb.expect_value(REG_PORT_CAP + 12'(4 * p), 32'(p * 40 + 17), $sformatf("PORT_CAP[%0d]", p));
    apb.write_register(REG_PORT_CAP + 12'(4 * p), PORT_CAP_RESET, $sformatf("PORT_CAP[%0d]", p));
  end
  apb.write_register(REG_CTX_INDEX, 32'hFFFF_F9A5, "CTX_INDEX");
  apb.expect_value(REG_CTX_INDEX, 32'h0000_01A5, "CTX_INDEX");
  apb.write_register(REG_CTX_DATA_HI, 32'hFFFF_FFD5, "CTX_DATA_HI");
  apb.expect_value(REG_CTX_DATA_HI, 32'h0000_0055, "CTX_DATA_HI");
  apb.write_register(REG_CTX_DATA_LO, 32'h89AB_CDEF, "CTX_DATA_LO");
  apb.expect_value(REG_CTX_DATA_LO, 32'h89AB_CDEF, "CTX_DATA_LO");
  apb.expect_error(1, REG_CTX_COMMAND, 32'h0000_0003, "CTX_COMMAND with table 3");
  apb.expect_error(1, REG_CTX_COMMAND, 32'h0000_0013, "CTX_COMMAND write with table 3");
  apb.expect_value(REG_CTX_DATA_LO, 32'h89AB_CDEF, "CTX_DATA_LO after a refused command");
  apb.expect_value(REG_CTX_DATA_HI, 32'h0000_0055, "CTX_DATA_HI after a refused command");
  begin
    logic [38:0] entry;
    longint done;
    apb.context_write(TABLE_RATE, 1111, 39'h55_1234_5678, started, done);
    apb.context_write(TABLE_DEQUEUE, 1112, 39'h00_0345_6789, started, done);
    apb.expect_value(REG_CTX_DATA_LO, 32'h0345_6789, "CTX_DATA_LO after a write command");
    apb.context_read(TABLE_RATE, 1111, entry, started, done);
    if (entry !== 39'h55_1234_5678) fail($sformatf("rate entry reads %h", entry));
    apb.context_read(TABLE_DEQUEUE, 1112, entry, started, done);
    if (entry !== 39'h00_0345_6789) fail($sformatf("dequeue entry reads %h", entry));
    apb.context_read(TABLE_ENQUEUE, 1112, entry, started, done);
    if (entry !== 0) fail($sformatf("enqueue entry of an unused service reads %h", entry));
    apb.context_write(TABLE_RATE, 1111, 0, started, done);
    apb.context_write(TABLE_DEQUEUE, 1112, 0, started, done);

    // every index bit of the cleared tables
    for (int bit_number = 0; bit_number <= 11; bit_number++) begin
      int index;
      index = (bit_number == 11) ? 2046 : (1 << bit_number);
      apb.context_read(TABLE_ENQUEUE, index, entry, started, done);
      if (entry !== 0) fail($sformatf("enqueue entry %0d reads %h after initialization", index, entry));
      if (bit_number % 3 == 0) begin
        apb.context_read(TABLE_DEQUEUE, index, entry, started, done);
        if (entry !== 0) fail($sformatf("dequeue entry %0d reads %h after initialization", index, entry));
        apb.context_read(TABLE_RATE, index, entry, started, done);
        if (entry !== 0) fail($sformatf("rate entry %0d reads %h after initialization", index, entry));
      end
    end
  end
  apb.expect_locator(LOCATOR_HUNT, LOCATOR_HUNT);

  // a write right behind a command either waits for it or is refused and ignored
  for (int i = 0; i < 4; i++) begin
    logic [31:0] unused;
    apb.access(1, REG_CTX_COMMAND, {30'b0, 2'(i % 3)}, unused, error, started, ended);
    if (error) fail("CTX_COMMAND ended with PSLVERR");
    apb.register_written(REG_CTX_COMMAND, {30'b0, 2'(i % 3)});
    apb.access(1, REG_CTX_INDEX, 32'(100 + i), unused, error, started, ended);
    if (!error) apb.register_written(REG_CTX_INDEX, 32'(100 + i));
    else $display("note: CTX_INDEX write refused while the command was busy");
    begin
      longint done;
      apb.wait_command(i % 3, 0, done);
    end
    apb.expect_value(REG_CTX_INDEX, 32'(model.ctx_index), "CTX_INDEX");
    model.ctx_data_lo = 0;
    model.ctx_data_hi = 0;
    apb.expect_value(REG_CTX_DATA_LO, 0, "CTX_DATA_LO after a read of a cleared entry");
  end

  // zero payload from a zero prefix: the locator must find the real boundary
  stream.push_bytes(97, 1);
  stream.sof_interval = 40;
  stream.sof_noise = 1;
  limit = 0;
  forever begin
    repeat (24) stream.push_block(zero_block(zero_service));
    apb.read_register(REG_STATUS, value, error, started, ended);
    if (!error && value[2:1] == LOCATOR_SYNC) break;
    limit++;
    if (limit > 40) begin
      fail("locator never found the boundary in zero payload");
      break;
    end
  end
  repeat (4) stream.push_block(zero_block(zero_service));
  stream.wait_sent();
  model.locator_synchronized();
  stream.push_block(zero_block(zero_service));
  stream.push_block(stream.idle_block());
  wait_quiet();
  apb.take_baseline();
  for (int kind = 0; kind < DROP_KINDS; kind++)
    if (apb.baseline[kind] != 0 && kind != DROP_IDLE)
      fail($sformatf("%s counted %0d before SYNC", apb.counter_name(kind), apb.baseline[kind]));
  if (apb.baseline[DROP_KINDS] != 32'(model.port_blocks[0]))
    fail($sformatf("BLOCKS_IN counted %0d while %0d blocks left", apb.baseline[DROP_KINDS], model.port_blocks[0]));
  if (model.port_blocks[0] == 0) fail("no zero-payload block came out");

  // bad headers below the loss threshold, then loss of sync
  for (int round = 0; round < 2; round++) begin
    for (int i = 0; i < 6; i++) stream.push_block(bad_block(i + round));
    stream.push_block(stream.data_block(stream.service_lists[round][0]));
  end
  stream.push_block(stream.idle_block());
  for (int i = 0; i < 7; i++) stream.push_block(bad_block(i));
  stream.push_block(stream.idle_block());
  stream.push_block(stream.data_block(stream.service_lists[1][1]));
  stream.wait_sent();
  wait_cycles(30);
  apb.expect_locator(LOCATOR_HUNT, LOCATOR_PRESYNC);
  stream.push_block(stream.data_block(stream.service_lists[2][1]));
  stream.push_block(stream.idle_block());
  stream.push_block(stream.data_block(stream.service_lists[3][1]));
  stream.push_block(stream.idle_block());
  stream.push_block(stream.data_block(stream.service_lists[0][1]));
  stream.push_block(stream.data_block(stream.service_lists[1][2]));
  stream.push_block(stream.data_block(stream.service_lists[2][2]));
  stream.push_block(stream.idle_block());
  wait_quiet();
  apb.expect_locator(LOCATOR_SYNC, LOCATOR_SYNC);
  for (int i = 0; i < 7; i++) stream.push_block(bad_block(i + 1));
  for (int i = 0; i < 6; i++) stream.push_block(stream.data_block(stream.service_lists[i % 4][0]));
  stream.push_block(stream.idle_block());
  stream.push_block(stream.data_block(stream.service_lists[3][2]));
  wait_quiet();
  close_segment();

  // thresholds from the LOCATOR register
  apb.write_register(REG_LOCATOR, 32'h0000_0302, "LOCATOR");
  for (int i = 0; i < 2; i++) stream.push_block(bad_block(i));
  stream.push_block(stream.data_block(stream.service_lists[0][0]));
  for (int i = 0; i < 3; i++) stream.push_block(bad_block(i));
  stream.push_block(stream.data_block(stream.service_lists[1][0]));
  stream.push_block(stream.data_block(stream.service_lists[2][0]));
  stream.push_block(stream.data_block(stream.service_lists[3][0]));
  wait_quiet();
  apb.write_register(REG_LOCATOR, 32'h0000_0000, "LOCATOR");
  stream.push_block(bad_block(1));
  stream.push_block(stream.data_block(stream.service_lists[0][1]));
  stream.push_block(stream.data_block(stream.service_lists[1][1]));
  stream.push_block(bad_block(2));
  stream.push_block(stream.data_block(stream.service_lists[2][1]));
  stream.push_block(stream.data_block(stream.service_lists[3][1]));
  wait_quiet();
  apb.write_register(REG_LOCATOR, 32'hFFFF_FFFF, "LOCATOR");
  for (int i = 0; i < 14; i++) stream.push_block(bad_block(i));
  stream.push_block(stream.data_block(stream.service_lists[0][2]));
  for (int i = 0; i < 15; i++) stream.push_block(bad_block(i));
  for (int i = 0; i < 14; i++)
    stream.push_block((i % 2 == 0) ? stream.idle_block() : stream.data_block(stream.service_lists[i % 4][2]));
  stream.push_block(stream.data_block(stream.service_lists[1][2]));
  stream.push_block(stream.idle_block());
  wait_quiet();
  apb.write_register(REG_LOCATOR, LOCATOR_RESET, "LOCATOR");
  close_segment();

  // a bad header in PRESYNC slips the boundary, so the locator hunts again
  for (int i = 0; i < 7; i++) stream.push_block(bad_block(i));
  stream.push_block(stream.idle_block());
  stream.push_block(stream.idle_block());
  stream.push_block(bad_block(4));
  stream.push_block(stream.data_block(stream.service_lists[0][0]));
  wait_quiet();
  acquire_sync();

  // drops in SYNC
  stream.traffic_mode = TRAFFIC_MIX;
  stream.idle_percent = 15;
  stream.bad_percent = 15;
  stream.disabled_percent = 10;
  stream.gap_percent = 15;
  wait_cycles(1500);
  stream.traffic_mode = TRAFFIC_OFF;
  stream.idle_percent = 0;
  stream.bad_percent = 0;
  stream.disabled_percent = 0;
  wait_quiet();

  // no free slot: port 0 may hold every slot and stalls
  apb.write_register(REG_PORT_CAP, 32'd256, "PORT_CAP[0]");
  ready_mode[0] = READY_LOW;
  wait_cycles(250);
  for (int i = 0; i < 264; i++) stream.push_block(stream.data_block(stream.service_lists[0][i % 3]));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  apb.check_status(LOCATOR_SYNC, 0, 0);
  apb.expect_value(REG_PORT_SLOTS, 32'd256, "PORT_SLOTS[0] with every slot taken");
  model.known_full = 1;
  stream.push_block(stream.data_block(disabled));
  stream.push_block(stream.data_block(stream.service_lists[1][0]));
  stream.push_block(stream.data_block(stream.service_lists[0][1]));
  stream.push_block(stream.data_block(disabled));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  model.known_full = 0;
  ready_mode[0] = READY_ALWAYS;
  wait_quiet();
  apb.write_register(REG_PORT_CAP, PORT_CAP_RESET, "PORT_CAP[0]");

  // caps of 5 and 0
  apb.write_register(REG_PORT_CAP + 12'd4, 32'd5, "PORT_CAP[1]");
  apb.write_register(REG_PORT_CAP + 12'd8, 32'd0, "PORT_CAP[2]");
  ready_mode[1] = READY_LOW;
  wait_cycles(250);
  for (int i = 0; i < 12; i++) stream.push_block(stream.data_block(stream.service_lists[1][i % 3]));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  apb.expect_value(REG_PORT_SLOTS + 12'd4, 32'd5, "PORT_SLOTS[1] at its cap");
  model.slots_read(1, 5);
  stream.push_block(stream.data_block(stream.service_lists[1][0]));
  stream.push_block(stream.data_block(disabled));
  for (int i = 0; i < 3; i++) stream.push_block(stream.data_block(stream.service_lists[2][i]));
  stream.push_block(stream.data_block(stream.service_lists[3][0]));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  apb.expect_value(REG_PORT_SLOTS + 12'd8, 32'd0, "PORT_SLOTS[2] with a cap of 0");
  model.known_slots[1] = -1;
  ready_mode[1] = READY_ALWAYS;
  wait_quiet();
  apb.write_register(REG_PORT_CAP + 12'd4, PORT_CAP_RESET, "PORT_CAP[1]");
  apb.write_register(REG_PORT_CAP + 12'd8, PORT_CAP_RESET, "PORT_CAP[2]");

  // slips of the stream, so the locator locks again with the boundary at beat
  // offsets 0, 1, 63, 2 and 48 in turn (33 before the first slip)
  foreach (slips[i]) begin
    close_segment();
    model.locator_known = 0;
    model.presync_position = 0;
    stream.push_bytes(slips[i], 0);
    repeat (10) stream.push_block(stream.idle_block());
    stream.wait_sent();
    wait_cycles(40);
    apb.expect_locator(LOCATOR_HUNT, LOCATOR_PRESYNC);
    acquire_sync();
    for (int k = 0; k < 8; k++) stream.push_block(stream.data_block(stream.service_lists[k % 4][k / 4]));
    stream.push_block(stream.idle_block());
    wait_quiet();
  end
  samples.push_back(zero_service);
  samples.push_back(disabled);
  sample_of_lists(samples);
  finish_run(samples);
endtask

// A port change while the service has blocks queued takes effect with its next first block.
task automatic test_port_change();
  int samples[$];
  int service;
  logic [38:0] entry;
  logic [31:0] value;
  bit error;
  longint started;
  longint done;
  service = 777;
  run_start(start_offset(16));
  apb.set_service(service, 1, 0);
  add_services(3, 4'b1110, 820, 41);
  acquire_sync();

  ready_mode[0] = READY_LOW;
  wait_cycles(250);
  repeat (20) stream.push_block(stream.data_block(service));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  apb.set_service(service, 1, 2);
  apb.context_read(TABLE_ENQUEUE, service, entry, started, done);
  if (entry[38:34] !== 5'b1_10_00 || entry[25:0] !== 26'd20)
    fail($sformatf("enqueue entry after a port change on a full queue reads %h", entry));

  // the cap applies on the queue port, not on the new port
  apb.write_register(REG_PORT_CAP, 32'd15, "PORT_CAP[0]");
  repeat (3) stream.push_block(stream.data_block(service));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  apb.write_register(REG_PORT_CAP, PORT_CAP_RESET, "PORT_CAP[0]");
  repeat (5) stream.push_block(stream.data_block(service));
  stream.push_block(stream.idle_block());
  stream.wait_sent();
  wait_cycles(60);
  apb.read_register(REG_PORT_SLOTS, value, error, started, done);
  if (error || value < 25 - PREFETCH_BLOCKS || value > 25)
    fail($sformatf("PORT_SLOTS[0] reads %0d, expected 25", value));
  apb.expect_value(REG_PORT_SLOTS + 12'd8, 0, "PORT_SLOTS[2]");
  ready_mode[0] = READY_ALWAYS;
  wait_quiet();
  for (int p = 0; p < PORTS; p++) apb.expect_value(REG_PORT_SLOTS + 12'(4 * p), 0, $sformatf("PORT_SLOTS[%0d]", p));
  repeat (3) stream.push_block(stream.data_block(service));
  wait_quiet();
  if (model.port_blocks[2] != 3) fail($sformatf("%0d blocks left on the new port, expected 3", model.port_blocks[2]));

  // port changes racing the queue's emptying
  stream.service_lists[2].push_back(service);
  stream.service_lists[2].push_back(service);
  stream.traffic_mode = TRAFFIC_MIX;
  stream.gap_percent = 20;
  for (int p = 0; p < PORTS; p++) begin
    ready_mode[p] = READY_RANDOM;
    ready_percent[p] = 75;
  end
  for (int i = 0; i < 10; i++) begin
    apb.set_service(service, 1, (i % 2 == 0) ? 3 : 2);
    wait_cycles(150);
  end
  apb.set_service(service, 1, 2);
  wait_cycles(300);
  samples.push_back(service);
  sample_of_lists(samples);
  finish_run(samples);
endtask

// Start block time of each block, for blocks that arrive back to back for the
// given ports at idle, ready ports. Block k can start from block time k + 1, one
// block starts a block time, a port takes no start in the block time after its
// own, and the turn goes to the first port after the one that started last.
function automatic void turn_order(input int ports[$], output int order[$], output int start_slot[$]);
  int waiting[PORTS][$];
  int last;
  int previous;
  order.delete();
  start_slot.delete();
  last = PORTS - 1;
  previous = -1;
  for (int slot = 1; order.size() < ports.size(); slot++) begin
    int chosen;
    if (slot <= ports.size()) waiting[ports[slot - 1]].push_back(slot - 1);
    chosen = -1;
    for (int step = 1; step <= PORTS && chosen < 0; step++)
      if (waiting[(last + step) % PORTS].size() > 0 && (last + step) % PORTS != previous)
        chosen = (last + step) % PORTS;
    previous = chosen;
    if (chosen >= 0) begin
      order.push_back(waiting[chosen].pop_front());
      start_slot.push_back(slot);
      last = chosen;
    end
  end
endfunction

// Blocks back to back at ingress, each of its own service. The first word of a
// block leaves a fixed number of cycles after its start, the same on every port,
// so it must come three cycles later for each block time that its start comes
// after the first block's, or later while its port still sends an earlier block.
task automatic check_turns(input int ports[$]);
  block sent[$];
  int order[$];
  int start_slot[$];
  int on_port[PORTS];
  longint port_free[PORTS];
  longint base;
  string text;
  on_port = '{default: 0};
  port_free = '{default: 0};
  text = "";
  foreach (ports[k]) begin
    sent.push_back(stream.data_block(stream.service_lists[ports[k]][on_port[ports[k]]]));
    on_port[ports[k]]++;
    stream.push_block(sent[k]);
    text = {text, $sformatf(" %0d", ports[k])};
  end
  stream.push_block(stream.idle_block());
  wait_quiet();

  foreach (sent[k]) begin
    if (sent[k].first_time < 0) begin
      fail($sformatf("blocks for ports%s: block %0d never left", text, k));
      return;
    end
    if (sent[k].arrival != sent[0].arrival + 3 * k) begin
      fail($sformatf("blocks for ports%s: block %0d arrived in cycle %0d, not back to back", text, k,
                     sent[k].arrival));
      return;
    end
  end

  turn_order(ports, order, start_slot);
  base = sent[order[0]].first_time - 3 * start_slot[0];
  foreach (order[i]) begin
    longint due;
    int p;
    p = ports[order[i]];
    due = base + 3 * start_slot[i];
    if (sent[order[i]].first_time != due && (due > port_free[p] || sent[order[i]].first_time < due)) begin
      fail($sformatf("blocks for ports%s: block %0d (port %0d) sends its first word in cycle %0d, its turn gives %0d",
                     text, order[i], p, sent[order[i]].first_time, due));
      break;
    end
    port_free[p] = sent[order[i]].last_time;
  end
endtask

// Turns among ports where several want a block in the same slot
task automatic test_port_turns();
  int samples[$];
  run_start(start_offset(47));
  add_services(6, 4'b1111, 900, 23);
  acquire_sync();

  // a port chosen twice in a row meets a newcomer, then a second newcomer
  for (int last = 0; last < PORTS; last++)
    for (int other = 0; other < PORTS; other++) begin
      if (other == last) continue;
      check_turns('{last, last, other});
      for (int third = 0; third < PORTS; third++)
        if (third != last && third != other) check_turns('{last, last, other, third});
    end

  // random sequences of three to eight blocks
  for (int trial = 0; trial < 40; trial++) begin
    int ports[$];
    int count[PORTS];
    int length;
    count = '{default: 0};
    length = 3 + random.below(6);
    while (ports.size() < length) begin
      int p;
      p = (ports.size() == 1 && random.chance(50)) ? ports[0] : random.below(PORTS);
      if (count[p] == 6) continue;
      count[p]++;
      ports.push_back(p);
    end
    check_turns(ports);
  end

  sample_of_lists(samples);
  finish_run(samples);
endtask

// APB accesses back to back: each setup phase comes in the cycle after the
// previous pready, with psel held high. The caller stands on a falling pclk edge.
function automatic logic [31:0] window_value(input logic [11:0] address);
  case (address)
    REG_CTX_INDEX: return 32'(model.ctx_index);
    REG_CTX_DATA_HI: return 32'(model.ctx_data_hi);
    default: return model.ctx_data_lo;
  endcase
endfunction

task automatic read_at_once(input logic [11:0] address, input logic [31:0] expected);
  logic [31:0] value;
  bit error;
  longint started;
  longint ended;
  apb.access(0, address, 0, value, error, started, ended, 1);
  if (error || value !== expected)
    fail($sformatf("back-to-back read of %h returns %h (error %b), expected %h", address, value, error, expected));
endtask

task automatic write_at_once(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit error;
  longint started;
  longint ended;
  apb.access(1, address, data, unused, error, started, ended, 1);
  if (error) fail($sformatf("back-to-back write of %h to %h ended with PSLVERR", data, address));
  else apb.register_written(address, data);
endtask

// Two writes to one register, a read of it, a read of ID and a read of another.
// A write that is lost or carried out again after the next one shows in the
// first read, and an answer given to the wrong access in the read of ID.
task automatic apb_burst(input int rounds);
  logic [11:0] window[3] = '{REG_CTX_DATA_LO, REG_CTX_DATA_HI, REG_CTX_INDEX};
  for (int round = 0; round < rounds; round++) begin
    logic [11:0] address;
    logic [11:0] other;
    address = window[random.below(3)];
    other = window[random.below(3)];
    write_at_once(address, random.next());
    write_at_once(address, random.next());
    read_at_once(address, window_value(address));
    read_at_once(REG_ID, ID_VALUE);
    read_at_once(other, window_value(other));
  end
endtask

// presetn falls a number of half pclk cycles and a fraction of one into a write
// of CTX_DATA_LO that follows the previous access back to back, and is held for
// the shortest time allowed, two pclk cycles, so it rises at any phase of pclk.
// Accesses go on back to back from the first pclk cycle after release.
task automatic apb_reset_in_burst(input int half_cycles, input bit write_first);
  logic [31:0] old_value;
  logic [31:0] cut_data;
  logic [31:0] value;
  bit answered;
  bit error;
  longint started;
  longint ended;
  old_value = model.ctx_data_lo;
  cut_data = random.next();
  bench.apb_psel <= 1;
  bench.apb_penable <= 0;
  bench.apb_pwrite <= 1;
  bench.apb_paddr <= REG_CTX_DATA_LO;
  bench.apb_pwdata <= cut_data;
  answered = 0;
  for (int half = 0; half < half_cycles && !answered; half++) begin
    if (half % 2 == 0) begin
      @(posedge pclk);
      if (bench.apb_penable === 1'b1 && reply.apb_pready === 1'b1) answered = 1;
    end else begin
      @(negedge pclk);
      bench.apb_penable <= 1;
    end
  end
  #(real'(random.below(1000)) / 1000.0 * pclk_low_ns);
  presetn <= 0;
  bench.apb_psel <= 0;
  bench.apb_penable <= 0;
  #(2.0 * (pclk_high_ns + pclk_low_ns) + 0.01);
  presetn <= 1;
  @(negedge pclk);

  // the cut-off write lands once or not at all, and never after a later write
  if (write_first) begin
    write_at_once(REG_CTX_DATA_LO, random.next());
    read_at_once(REG_ID, ID_VALUE);
  end else begin
    apb.access(0, REG_CTX_DATA_LO, 0, value, error, started, ended, 1);
    if (error || (value !== cut_data && (answered || value !== old_value)))
      fail($sformatf("CTX_DATA_LO reads %h (error %b) after presetn at half cycle %0d of a write of %h over %h", value,
                     error, half_cycles, cut_data, old_value));
    model.ctx_data_lo = value;
    write_at_once(REG_CTX_DATA_LO, random.next());
  end
  read_at_once(REG_CTX_DATA_LO, model.ctx_data_lo);
  apb_burst(1);
endtask

// core_rst_n falls during back-to-back accesses to CTX_DATA_LO. An access that
// ends within a pclk cycle of the reset may still be answered; every later one
// ends with PSLVERR, without wait states once it starts after the reset.
task automatic core_reset_in_burst(input real delay_ns);
  longint reset_cycle;
  real pclk_cycles;
  logic [31:0] held;
  pclk_cycles = (pclk_high_ns + pclk_low_ns) / core_period_ns;
  reset_cycle = -1;
  held = model.ctx_data_lo;
  fork
    begin
      #(delay_ns);
      core_reset_assert();
      reset_cycle = cycle;
      stream.traffic_mode = TRAFFIC_IDLE;
    end
    begin
      @(negedge pclk);
      while (reset_cycle < 0 || cycle < reset_cycle + 200) begin
        logic [31:0] data;
        logic [31:0] value;
        bit write;
        bit error;
        longint started;
        longint ended;
        write = random.chance(50);
        data = random.next();
        apb.access(write, REG_CTX_DATA_LO, data, value, error, started, ended, 1);
        if (reset_cycle < 0 || real'(ended - reset_cycle) <= 2.0 * pclk_cycles + 1.0) begin
          if (error && reset_cycle < 0) fail("back-to-back access ended with PSLVERR before the core reset");
          if (!error && write) held = data;
          if (!error && !write && value !== held)
            fail($sformatf("back-to-back read of CTX_DATA_LO returns %h at the core reset, expected %h", value, held));
        end else if (!error) fail("access ended after the core reset without PSLVERR");
        else if (started > reset_cycle && real'(ended - started - 1) > 2.0 * pclk_cycles)
          fail($sformatf("access refused in core reset took %0d core cycles", ended - started));
      end
    end
  join
  core_reset_release();
  fork
    begin
      wait_cycles(1000);
      stream.traffic_mode = TRAFFIC_OFF;
    end
  join_none

  // polls back to back from the first pclk cycle after release
  model.presync_position = 0;
  wait_init(1);
  model.presync_position = 0;
  read_at_once(REG_CTX_DATA_LO, 0);
  read_at_once(REG_ID, ID_VALUE);
  apb.check_reset_values();
  @(negedge pclk);
  apb_burst(2);
  reenable_services();
  acquire_sync();
endtask

task automatic test_apb_back_to_back();
  int samples[$];
  real high_ns[5] = '{5.0, 4.8, 5.2, 4.6, 5.35};
  real low_ns[5] = '{5.0, 4.8, 5.2, 5.3, 4.75};
  run_start(start_offset(15));
  add_services(4, 4'b1111, 1300, 53);
  acquire_sync();
  stream.traffic_mode = TRAFFIC_MIX;
  stream.gap_percent = 10;
  for (int p = 0; p < PORTS; p++) begin
    ready_mode[p] = READY_RANDOM;
    ready_percent[p] = 70;
  end
  wait_cycles(300);

  // pclk periods from 9.6 to 10.4 ns, so the phase against core_clk moves
  for (int setting = 0; setting < 5; setting++) begin
    pclk_high_ns = high_ns[setting];
    pclk_low_ns = low_ns[setting];
    @(negedge pclk);
    apb_burst(3);
    for (int k = 0; k < 7; k++) apb_reset_in_burst((setting + 2 * k) % 14, k % 2 == 1);
  end
  apb.traffic_register_checks();

  // core_rst_n alone, twice, at two points of an access
  core_reset_in_burst(137.3);
  stream.traffic_mode = TRAFFIC_MIX;
  wait_cycles(500);
  pclk_high_ns = 4.8;
  pclk_low_ns = 4.8;
  core_reset_in_burst(371.9);
  stream.traffic_mode = TRAFFIC_MIX;
  wait_cycles(500);
  pclk_high_ns = 5.0;
  pclk_low_ns = 5.0;
  @(negedge pclk);
  apb_burst(2);
  wait_cycles(300);
  sample_of_lists(samples);
  finish_run(samples);
endtask

task automatic run_test(input string name);
  case (name)
    "workload": test_workload();
    "two_ports": test_two_ports();
    "same_slot": test_same_slot();
    "apb_context": test_apb_context();
    "resets": test_resets();
    "stall": begin
      test_stall();
      test_two_stalled(1);
    end
    "two_stalled": test_two_stalled();
    "tod_reset": test_tod_reset();
    "locator": test_locator();
    "port_change": begin
      test_port_change();
      test_full_buffer(1);
    end
    "full_buffer": test_full_buffer();
    "port_turns": test_port_turns();
    "apb_back_to_back": test_apb_back_to_back();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
