// Ingress stream and APB agent of the osu_switch testbench

package osu_bench_pkg;

  import osu_switch_model_pkg::*;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_IDLE = 1;
  localparam int TRAFFIC_MIX = 2;
  localparam int TRAFFIC_ROTATE = 3;
  localparam int TRAFFIC_BURST = 4;

  // Ingress byte stream: whole blocks back to back, sent 64 bytes a beat
  class ingress_stream;
    virtual osu_bench_if bench;
    switch_model model;
    random_source random;
    logic [7:0] bytes[$];
    block blocks[$];
    longint ends[$];
    longint bytes_pushed;
    longint bytes_sent;
    longint beats_sent;
    int gap_percent;
    longint gap_after_beat;
    int gap_length;
    int gap_left;
    int sof_interval;
    int sof_countdown;
    bit sof_noise;
    int traffic_mode;
    int service_lists[PORTS][$];
    int disabled_services[$];
    int rotate_ports[$];
    int rotate_position;
    int port_weight[PORTS];
    int idle_percent;
    int bad_percent;
    int disabled_percent;
    int zero_percent;
    int consecutive_bad;
    int burst_service;
    int burst_length;
    int burst_other;
    int burst_position;
    bit [PORTS-1:0] burst_other_ports;

    function new(virtual osu_bench_if bench, switch_model model, random_source random);
      this.bench = bench;
      this.model = model;
      this.random = random;
      bytes_pushed = 0;
      bytes_sent = 0;
      beats_sent = 0;
      gap_percent = 0;
      gap_after_beat = -1;
      gap_length = 0;
      gap_left = 0;
      sof_interval = 0;
      sof_countdown = 0;
      sof_noise = 0;
      traffic_mode = TRAFFIC_OFF;
      rotate_position = 0;
      idle_percent = 0;
      bad_percent = 0;
      disabled_percent = 0;
      zero_percent = 0;
      consecutive_bad = 0;
      burst_position = 0;
      burst_other_ports = 0;
      foreach (port_weight[p]) port_weight[p] = 0;
    endfunction

    function void push_bytes(input int count, input bit zeros);
      for (int i = 0; i < count; i++) bytes.push_back(zeros ? 8'h00 : 8'(random.next()));
      bytes_pushed += count;
    endfunction

    function void push_block(block made);
      for (int b = 0; b < BLOCK_BYTES; b++) bytes.push_back(made.bytes[BLOCK_BITS-1-8*b -: 8]);
      bytes_pushed += BLOCK_BYTES;
      blocks.push_back(made);
      ends.push_back(bytes_pushed - 1);
      if (header_good(made.header())) consecutive_bad = 0;
      else consecutive_bad++;
    endfunction

    function block idle_block();
      return model.make_block(KIND_IDLE, 11'(random.next()));
    endfunction

    function block data_block(input int service);
      return model.make_block(KIND_DATA, 11'(service), random.chance(zero_percent));
    endfunction

    function int pick_service(input int p);
      return service_lists[p][random.below(service_lists[p].size())];
    endfunction

    // port drawn in proportion to its weight
    function int weighted_port();
      int roll;
      roll = random.below(port_weight.sum());
      for (int p = 0; p < PORTS; p++) begin
        if (roll < port_weight[p]) return p;
        roll -= port_weight[p];
      end
      return PORTS - 1;
    endfunction

    function block next_traffic_block();
      int roll;
      int p;
      if (traffic_mode == TRAFFIC_IDLE) return idle_block();
      if (traffic_mode == TRAFFIC_BURST) begin
        burst_position = (burst_position + 1) % (burst_length + burst_other);
        if (burst_position < burst_length) return data_block(burst_service);
        do p = random.below(PORTS); while (!burst_other_ports[p] || service_lists[p].size() == 0);
        return data_block(pick_service(p));
      end
      roll = random.below(100);
      if (roll < idle_percent) return idle_block();
      roll -= idle_percent;
      if (roll < bad_percent && consecutive_bad + 1 < model.sync_threshold())
        return model.make_block(random.chance(50) ? KIND_BAD_CRC : KIND_BAD_TYPE, 11'(random.next()));
      roll -= bad_percent;
      if (roll < disabled_percent && disabled_services.size() > 0)
        return data_block(disabled_services[random.below(disabled_services.size())]);
      if (traffic_mode == TRAFFIC_ROTATE) begin
        p = rotate_ports[rotate_position];
        rotate_position = (rotate_position + 1) % rotate_ports.size();
      end else if (port_weight.sum() > 0) p = weighted_port();
      else begin
        do p = random.below(PORTS); while (service_lists[p].size() == 0);
      end
      return data_block(pick_service(p));
    endfunction

    // Beat for the cycle whose rising edge samples it.
    function void next_beat(input longint sample_cycle, output bit valid, output bit sof, output logic [511:0] data);
      if (traffic_mode != TRAFFIC_OFF)
        while (bytes.size() < 2 * BLOCK_BYTES) push_block(next_traffic_block());
      if (gap_left > 0) gap_left--;
      valid = gap_left == 0 && bytes.size() >= 64 && !random.chance(gap_percent);
      sof = 0;
      if (!valid) begin
        for (int i = 0; i < 16; i++) data[32*i +: 32] = random.next();
        sof = sof_noise && random.chance(20);
        return;
      end
      for (int i = 0; i < 64; i++) data[511-8*i -: 8] = bytes.pop_front();
      bytes_sent += 64;
      beats_sent++;
      if (sof_interval > 0) begin
        if (sof_countdown == 0) begin
          sof = 1;
          model.sof_times.push_back(sample_cycle);
          sof_countdown = sof_interval - 1 + random.below(3);
        end else sof_countdown--;
      end
      while (ends.size() > 0 && ends[0] < bytes_sent) begin
        void'(ends.pop_front());
        model.arrive(blocks.pop_front(), sample_cycle);
      end
      if (gap_after_beat >= 0 && beats_sent == gap_after_beat) begin
        gap_left = gap_length + 1;
        gap_after_beat = -1;
      end
    endfunction

    // number of the beat that carries the last byte of the newest block
    function longint last_beat_of_newest();
      return ends[$] / 64 + 1;
    endfunction

    task wait_sent();
      int limit;
      limit = 0;
      while (bytes.size() >= 64) begin
        @(posedge bench.core_clk);
        limit++;
        if (limit > 100000) begin
          model.error("ingress stream never drained");
          break;
        end
      end
    endtask
  endclass

  class register_agent;
    virtual osu_bench_if bench;
    virtual osu_apb_reply_if reply;
    switch_model model;
    random_source random;
    longint transfers;
    logic [31:0] baseline[DROP_KINDS+1];

    function new(virtual osu_bench_if bench, virtual osu_apb_reply_if reply, switch_model model,
                 random_source random);
      this.bench = bench;
      this.reply = reply;
      this.model = model;
      this.random = random;
      transfers = 0;
    endfunction

    function void fail(input string message);
      model.error($sformatf("%s (core cycle %0d)", message, bench.cycle));
    endfunction

    task wait_cycles(input longint count);
      repeat (count) @(posedge bench.core_clk);
    endtask

    // A transfer starts at the next falling pclk edge, or at once when the
    // caller already stands on one (the first cycle after a reset).
    task access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                output logic [31:0] read_data, output bit error, output longint started, output longint ended,
                input bit at_once = 0);
      int waited;
      if (!at_once) @(negedge bench.pclk);
      bench.apb_psel <= 1;
      bench.apb_penable <= 0;
      bench.apb_pwrite <= write;
      bench.apb_paddr <= address;
      bench.apb_pwdata <= write_data;
      started = bench.cycle;
      @(negedge bench.pclk);
      bench.apb_penable <= 1;
      waited = 0;
      forever begin
        @(posedge bench.pclk);
        if (reply.apb_pready === 1'b1) break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB access to %h never ended", address));
          break;
        end
      end
      read_data = reply.apb_prdata;
      error = reply.apb_pslverr;
      ended = bench.cycle;
      transfers++;
      @(negedge bench.pclk);
      bench.apb_psel <= 0;
      bench.apb_penable <= 0;
      bench.apb_paddr <= 12'(random.next());
      bench.apb_pwrite <= random.chance(50);
      bench.apb_pwdata <= random.next();
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] value, output bit error,
                       output longint started, output longint ended);
      access(0, address, 32'h0, value, error, started, ended);
    endtask

    task expect_value(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      read_register(address, value, error, started, ended);
      if (error) fail($sformatf("read of %s (%h) ended with PSLVERR", what, address));
      else if (value !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] value, input string what);
      logic [31:0] unused;
      bit error;
      longint started;
      longint ended;
      access(1, address, value, unused, error, started, ended);
      if (error) fail($sformatf("write of %s (%h) ended with PSLVERR", what, address));
      register_written(address, value);
    endtask

    task expect_error(input bit write, input logic [11:0] address, input logic [31:0] value, input string what);
      logic [31:0] unused;
      bit error;
      longint started;
      longint ended;
      access(write, address, value, unused, error, started, ended);
      if (!error) fail($sformatf("%s of %s (%h) ended without PSLVERR", write ? "write" : "read", what, address));
    endtask

    // shadow of the writable registers
    function void register_written(input logic [11:0] address, input logic [31:0] value);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        REG_LOCATOR: model.locator_register = value & 32'h0000_0F0F;
        REG_CTX_INDEX: model.ctx_index = value[10:0];
        REG_CTX_DATA_LO: model.ctx_data_lo = value;
        REG_CTX_DATA_HI: model.ctx_data_hi = value[6:0];
        REG_CTX_COMMAND: model.ctx_command = value & 32'h0000_0013;
        default: begin
          if (word >= REG_PORT_CAP && word < REG_PORT_CAP + 16) model.port_cap[(word - REG_PORT_CAP) / 4] = value[8:0];
        end
      endcase
    endfunction

    function logic [11:0] counter_address(input int kind);
      case (kind)
        DROP_HEADER: return REG_DROP_HEADER;
        DROP_IDLE: return REG_DROP_IDLE;
        DROP_NO_SLOT: return REG_DROP_NO_SLOT;
        DROP_DISABLED: return REG_DROP_DISABLED;
        DROP_CAP: return REG_DROP_CAP;
        default: return REG_BLOCKS_IN;
      endcase
    endfunction

    function string counter_name(input int kind);
      case (kind)
        DROP_HEADER: return "DROP_HEADER";
        DROP_IDLE: return "DROP_IDLE";
        DROP_NO_SLOT: return "DROP_NO_SLOT";
        DROP_DISABLED: return "DROP_DISABLED";
        DROP_CAP: return "DROP_CAP";
        default: return "BLOCKS_IN";
      endcase
    endfunction

    // context window
    task wait_command(input int table_number, input bit write, output longint done);
      logic [31:0] value;
      bit error;
      longint started;
      int polls;
      polls = 0;
      forever begin
        read_register(REG_CTX_COMMAND, value, error, started, done);
        if (error) fail("CTX_COMMAND read ended with PSLVERR");
        if ((value & 32'h7FFF_FFFF) !== {27'b0, write, 2'b00, 2'(table_number)})
          fail($sformatf("CTX_COMMAND reads %h after command %0d write %0d", value, table_number, write));
        if (!value[31]) break;
        polls++;
        if (polls > 20) begin
          fail("context command stays busy");
          break;
        end
      end
    endtask

    task context_write(input int table_number, input int index, input logic [38:0] entry,
                       output longint started, output longint done);
      logic [31:0] unused;
      bit error;
      longint ended;
      if (model.ctx_index != 11'(index)) write_register(REG_CTX_INDEX, 32'(index), "CTX_INDEX");
      if (model.ctx_data_lo != entry[31:0]) write_register(REG_CTX_DATA_LO, entry[31:0], "CTX_DATA_LO");
      if (model.ctx_data_hi != entry[38:32]) write_register(REG_CTX_DATA_HI, {25'b0, entry[38:32]}, "CTX_DATA_HI");
      access(1, REG_CTX_COMMAND, {27'b0, 1'b1, 2'b00, 2'(table_number)}, unused, error, started, ended);
      if (error) fail("CTX_COMMAND write ended with PSLVERR");
      register_written(REG_CTX_COMMAND, {27'b0, 1'b1, 2'b00, 2'(table_number)});
      wait_command(table_number, 1, done);
    endtask

    task context_read(input int table_number, input int index, output logic [38:0] entry,
                      output longint started, output longint done);
      logic [31:0] unused;
      logic [31:0] low;
      logic [31:0] high;
      bit error;
      longint ended;
      if (model.ctx_index != 11'(index)) write_register(REG_CTX_INDEX, 32'(index), "CTX_INDEX");
      access(1, REG_CTX_COMMAND, {30'b0, 2'(table_number)}, unused, error, started, ended);
      if (error) fail("CTX_COMMAND read command ended with PSLVERR");
      register_written(REG_CTX_COMMAND, {30'b0, 2'(table_number)});
      wait_command(table_number, 0, done);
      read_register(REG_CTX_DATA_LO, low, error, ended, ended);
      if (error) fail("CTX_DATA_LO read ended with PSLVERR");
      read_register(REG_CTX_DATA_HI, high, error, ended, ended);
      if (error) fail("CTX_DATA_HI read ended with PSLVERR");
      if (high[31:7] != 0) fail($sformatf("CTX_DATA_HI reads %h, bits above 6 set", high));
      entry = {high[6:0], low};
      model.ctx_data_lo = low;
      model.ctx_data_hi = high[6:0];
    endtask

    // Enable and port of a service, with the window in which blocks may see either.
    task set_service(input int service, input bit enable, input int port);
      longint started;
      longint done;
      model.old_enable[service] = model.enable[service];
      model.old_port[service] = model.port[service];
      model.change_pending[service] = 1;
      model.enable[service] = enable;
      model.port[service] = 2'(port);
      context_write(TABLE_ENQUEUE, service, {enable, 2'(port), 36'b0}, started, done);
      model.change_pending[service] = 0;
    endtask

    // all three entries of a service whose queue is empty
    task check_context(input int service);
      logic [38:0] entry;
      logic [38:0] expected;
      longint started;
      longint done;
      context_read(TABLE_ENQUEUE, service, entry, started, done);
      expected = model.enqueue_entry(service);
      if ({entry[38:36], entry[25:0]} !== {expected[38:36], expected[25:0]})
        fail($sformatf("enqueue entry of service %0d reads %h, expected enable, port and count of %h", service, entry,
                       expected));
      context_read(TABLE_DEQUEUE, service, entry, started, done);
      expected = {13'b0, 26'(model.dequeue_base[service] + model.dequeued[service])};
      if (entry !== expected)
        fail($sformatf("dequeue entry of service %0d reads %h, expected %h", service, entry, expected));
      context_read(TABLE_RATE, service, entry, started, done);
      if (!model.rate_entry_allowed(service, entry, started, done))
        fail($sformatf("rate entry of service %0d reads %h, which no acceptance recorded", service, entry));
    endtask

    task check_enqueue_in_flight(input int service);
      logic [38:0] entry;
      longint started;
      longint done;
      longint lower;
      longint upper;
      context_read(TABLE_ENQUEUE, service, entry, started, done);
      lower = 0;
      upper = 0;
      foreach (model.blocks[service][i]) begin
        block b;
        b = model.blocks[service][i];
        if ((b.received || (b.accept_possible && !b.drop_possible)) && b.arrival + DECISION_CYCLES < started) lower++;
        if (b.accept_possible && !b.dropped && b.arrival <= done) upper++;
      end
      if (entry[38] !== model.enable[service] || entry[37:36] !== model.port[service])
        fail($sformatf("enqueue entry of service %0d reads enable %b port %0d", service, entry[38], entry[37:36]));
      if (longint'(entry[25:0]) < lower || longint'(entry[25:0]) > upper)
        fail($sformatf("enqueue entry of service %0d reads count %0d, expected %0d to %0d", service, entry[25:0],
                       lower, upper));
    endtask

    task check_dequeue_in_flight(input int service);
      logic [38:0] entry;
      longint started;
      longint done;
      longint lower;
      longint upper;
      context_read(TABLE_DEQUEUE, service, entry, started, done);
      lower = model.dequeue_base[service];
      upper = model.dequeue_base[service];
      foreach (model.blocks[service][i]) begin
        block b;
        b = model.blocks[service][i];
        if (b.received && b.first_time >= 0 && b.first_time < started) lower++;
        if (b.accept_possible && !b.dropped && b.arrival <= done) upper++;
      end
      if (entry[38:26] != 0 || longint'(entry[25:0]) < lower || longint'(entry[25:0]) > upper)
        fail($sformatf("dequeue entry of service %0d reads %h, count expected %0d to %0d", service, entry, lower,
                       upper));
    endtask

    task check_rate_in_flight(input int service);
      logic [38:0] entry;
      longint started;
      longint done;
      context_read(TABLE_RATE, service, entry, started, done);
      if (!model.rate_entry_allowed(service, entry, started, done))
        fail($sformatf("rate entry of service %0d reads count %0d time %0d, not an entry the table held", service,
                       entry[38:24], entry[23:0]));
    endtask

    // registers under traffic, each within what the model allows for its read window
    task check_counter_in_flight(input int kind);
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      longint lower;
      longint upper;
      longint seen;
      read_register(counter_address(kind), value, error, started, ended);
      if (error) begin
        fail($sformatf("%s read ended with PSLVERR", counter_name(kind)));
        return;
      end
      model.counter_range(kind, started, ended, lower, upper);
      seen = longint'(32'(value - baseline[kind]));
      if (kind == DROP_IDLE) begin
        lower -= 1;
        upper += 2;
      end
      if (seen < lower || seen > upper)
        fail($sformatf("%s reads %0d above its baseline under traffic, expected %0d to %0d", counter_name(kind), seen,
                       lower, upper));
    endtask

    task check_tod_register();
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      read_register(REG_TIME_OF_DAY, value, error, started, ended);
      if (error) fail("TIME_OF_DAY read ended with PSLVERR");
      else if (value[31:24] != 0 || !model.tod_allowed(value[23:0], started, ended))
        fail($sformatf("TIME_OF_DAY reads %h, not a time of day driven in cycles %0d to %0d", value, started, ended));
    endtask

    task check_port_blocks_in_flight(input int p);
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      longint lower;
      longint upper;
      read_register(REG_PORT_BLOCKS + 12'(4 * p), value, error, started, ended);
      lower = 0;
      upper = 0;
      foreach (model.last_word_times[p][i]) begin
        if (model.last_word_times[p][i] + 4 < started) lower++;
        if (model.last_word_times[p][i] <= ended) upper++;
      end
      if (error || longint'(value) < lower || longint'(value) > upper)
        fail($sformatf("PORT_BLOCKS[%0d] reads %0d, expected %0d to %0d", p, value, lower, upper));
    endtask

    task check_frame_count();
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      longint lower;
      longint upper;
      read_register(REG_FRAME_COUNT, value, error, started, ended);
      lower = 0;
      upper = 0;
      foreach (model.sof_times[i]) begin
        if (model.sof_times[i] > model.init_done_late && model.sof_times[i] + 12 < started) lower++;
        if (model.sof_times[i] >= model.init_done_early && model.sof_times[i] <= ended) upper++;
      end
      if (error || longint'(value) < lower || longint'(value) > upper)
        fail($sformatf("FRAME_COUNT reads %0d, expected %0d to %0d", value, lower, upper));
    endtask

    task check_status(input int locator_state, input int free_lower, input int free_upper);
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      read_register(REG_STATUS, value, error, started, ended);
      if (error) begin
        fail("STATUS read ended with PSLVERR");
        return;
      end
      if (value[31:17] != 0 || value[7:4] != 0 || !value[0]) fail($sformatf("STATUS reads %h", value));
      if (locator_state >= 0 && int'(value[2:1]) != locator_state)
        fail($sformatf("STATUS reads locator state %0d, expected %0d", value[2:1], locator_state));
      if (int'(value[16:8]) < free_lower || int'(value[16:8]) > free_upper)
        fail($sformatf("STATUS reads %0d free slots, expected %0d to %0d", value[16:8], free_lower, free_upper));
      if (model.tod_hold_certain(started, ended) && value[3]) fail("STATUS shows time of day valid during its hold");
      if (!model.tod_hold_possible(started - 20, ended) && !value[3]) fail("STATUS shows time of day not valid");
    endtask

    task expect_locator(input int low_state, input int high_state);
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      read_register(REG_STATUS, value, error, started, ended);
      if (error || int'(value[2:1]) < low_state || int'(value[2:1]) > high_state)
        fail($sformatf("STATUS reads locator state %0d, expected %0d to %0d", value[2:1], low_state, high_state));
    endtask

    // every register at its reset value, with no valid ingress beat since initialization
    task check_reset_values();
      expect_value(REG_ID, ID_VALUE, "ID");
      expect_value(REG_STATUS, {15'b0, 9'(SLOTS), 4'b0, 1'b1, 2'(LOCATOR_HUNT), 1'b1}, "STATUS");
      expect_value(REG_LOCATOR, LOCATOR_RESET, "LOCATOR");
      expect_value(REG_FRAME_COUNT, 0, "FRAME_COUNT");
      for (int kind = 0; kind <= DROP_KINDS; kind++) expect_value(counter_address(kind), 0, counter_name(kind));
      check_tod_register();
      for (int p = 0; p < PORTS; p++) begin
        expect_value(REG_PORT_CAP + 12'(4 * p), PORT_CAP_RESET, $sformatf("PORT_CAP[%0d]", p));
        expect_value(REG_PORT_SLOTS + 12'(4 * p), 0, $sformatf("PORT_SLOTS[%0d]", p));
        expect_value(REG_PORT_BLOCKS + 12'(4 * p), 0, $sformatf("PORT_BLOCKS[%0d]", p));
      end
      expect_value(REG_CTX_INDEX, 0, "CTX_INDEX");
      expect_value(REG_CTX_DATA_LO, 0, "CTX_DATA_LO");
      expect_value(REG_CTX_DATA_HI, 0, "CTX_DATA_HI");
      expect_value(REG_CTX_COMMAND, 0, "CTX_COMMAND");
    endtask

    // Every baseline is also held to the counts since the last core reset, so a
    // counter that is off by a constant cannot hide behind the differences.
    task take_baseline();
      bit error;
      longint started;
      longint ended;
      longint lower;
      longint upper;
      for (int kind = 0; kind <= DROP_KINDS; kind++) begin
        read_register(counter_address(kind), baseline[kind], error, started, ended);
        if (error) begin
          fail($sformatf("%s read ended with PSLVERR", counter_name(kind)));
          continue;
        end
        model.absolute_range(kind, started, ended, lower, upper);
        if (kind == DROP_IDLE) begin
          lower -= 1;
          upper += 2;
        end
        if (longint'(baseline[kind]) < lower || longint'(baseline[kind]) > upper)
          fail($sformatf("%s reads %0d, expected %0d to %0d since the core reset", counter_name(kind),
                         baseline[kind], lower, upper));
      end
      model.start_counting();
    endtask

    // Counters once every block is resolved. An idle block whose header is on
    // the pins but whose tail is not may be counted on either side of a read.
    task check_settled_counters();
      longint lower[DROP_KINDS];
      longint upper[DROP_KINDS];
      longint total;
      longint accepted;
      longint others;
      logic [31:0] value;
      bit error;
      longint started;
      longint ended;
      longint seen;
      model.settled_drops(lower, upper, total, accepted);
      others = 0;
      for (int kind = 0; kind < DROP_KINDS; kind++) begin
        read_register(counter_address(kind), value, error, started, ended);
        seen = longint'(32'(value - baseline[kind]));
        if (kind != DROP_IDLE) others += seen;
        else begin
          total -= lower[kind];
          lower[kind] -= 1;
          upper[kind] += 1;
        end
        if (error || seen < lower[kind] || seen > upper[kind])
          fail($sformatf("%s counted %0d, expected %0d to %0d", counter_name(kind), seen, lower[kind], upper[kind]));
      end
      if (others != total)
        fail($sformatf("drop counters other than DROP_IDLE add up to %0d, expected %0d", others, total));
      read_register(REG_BLOCKS_IN, value, error, started, ended);
      seen = longint'(32'(value - baseline[DROP_KINDS]));
      if (error || seen != accepted) fail($sformatf("BLOCKS_IN counted %0d, expected %0d", seen, accepted));
    endtask

    task traffic_register_checks();
      check_status(LOCATOR_SYNC, 0, SLOTS);
      for (int kind = 0; kind <= DROP_KINDS; kind++) check_counter_in_flight(kind);
      check_frame_count();
      check_tod_register();
      for (int p = 0; p < PORTS; p++) check_port_blocks_in_flight(p);
    endtask

    task final_checks(input int sample_services[$]);
      check_status(model.locator_known ? model.locator_state : -1, SLOTS, SLOTS);
      for (int p = 0; p < PORTS; p++) begin
        expect_value(REG_PORT_SLOTS + 12'(4 * p), 0, $sformatf("PORT_SLOTS[%0d]", p));
        expect_value(REG_PORT_BLOCKS + 12'(4 * p), 32'(model.port_blocks[p]), $sformatf("PORT_BLOCKS[%0d]", p));
      end
      check_settled_counters();
      check_frame_count();
      check_tod_register();
      foreach (sample_services[i]) check_context(sample_services[i]);
    endtask
  endclass

endpackage
