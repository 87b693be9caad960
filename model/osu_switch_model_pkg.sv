// Reference model of osu_switch as seen at its ports

package osu_switch_model_pkg;

  localparam int BLOCK_BYTES = 192;
  localparam int BLOCK_BITS = 8 * BLOCK_BYTES;
  localparam int SERVICES = 2048;
  localparam int SLOTS = 256;
  localparam int PORTS = 4;
  localparam int WORDS_PER_BLOCK = 6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LOCATOR = 12'h008;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] REG_DROP_HEADER = 12'h010;
  localparam logic [11:0] REG_DROP_IDLE = 12'h014;
  localparam logic [11:0] REG_DROP_NO_SLOT = 12'h018;
  localparam logic [11:0] REG_DROP_DISABLED = 12'h01C;
  localparam logic [11:0] REG_DROP_CAP = 12'h020;
  localparam logic [11:0] REG_BLOCKS_IN = 12'h024;
  localparam logic [11:0] REG_TIME_OF_DAY = 12'h028;
  localparam logic [11:0] REG_PORT_CAP = 12'h040;
  localparam logic [11:0] REG_PORT_SLOTS = 12'h050;
  localparam logic [11:0] REG_PORT_BLOCKS = 12'h060;
  localparam logic [11:0] REG_CTX_INDEX = 12'h100;
  localparam logic [11:0] REG_CTX_DATA_LO = 12'h104;
  localparam logic [11:0] REG_CTX_DATA_HI = 12'h108;
  localparam logic [11:0] REG_CTX_COMMAND = 12'h10C;

  localparam logic [31:0] ID_VALUE = 32'h4F53_5531;
  localparam logic [31:0] LOCATOR_RESET = 32'h0000_0706;
  localparam logic [31:0] PORT_CAP_RESET = 32'd64;

  localparam int TABLE_ENQUEUE = 0;
  localparam int TABLE_DEQUEUE = 1;
  localparam int TABLE_RATE = 2;

  // drop counters, in the order of their registers
  localparam int DROP_HEADER = 0;
  localparam int DROP_IDLE = 1;
  localparam int DROP_NO_SLOT = 2;
  localparam int DROP_DISABLED = 3;
  localparam int DROP_CAP = 4;
  localparam int DROP_KINDS = 5;

  localparam int LOCATOR_HUNT = 0;
  localparam int LOCATOR_PRESYNC = 1;
  localparam int LOCATOR_SYNC = 2;

  // A block holds a slot from its header check until it is accepted or dropped,
  // and at a header check only the blocks this far back can still be undecided.
  localparam int UNDECIDED_BLOCKS = 3;

  // Bounds on what is left to the design, chosen with margin. A block is decided
  // within DECISION_CYCLES of its last byte at ingress. A stalled port has
  // released at most PREFETCH_BLOCKS blocks ahead of its output, a running one
  // RUNNING_ALLOWANCE. A queue with DEQUEUED_AHEAD blocks outstanding is not
  // empty. A recorded time of day was on the bus at most TOD_LOOKBACK cycles
  // before the acceptance.
  localparam int DECISION_CYCLES = 24;
  localparam int PREFETCH_BLOCKS = 2;
  localparam int RUNNING_ALLOWANCE = 6;
  localparam int DEQUEUED_AHEAD = 8;
  localparam int TOD_LOOKBACK = 40;

  typedef enum int {
    KIND_DATA,
    KIND_IDLE,
    KIND_BAD_CRC,
    KIND_BAD_TYPE
  } block_kind_e;

  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit header_good(input logic [31:0] header);
    return (header[7:0] == crc8(header[31:8])) && (header[20:19] == 2'b01 || header[20:19] == 2'b10);
  endfunction

  function automatic logic [23:0] gray_of(input logic [23:0] value);
    return value ^ (value >> 1);
  endfunction

  // xorshift64* generator, so runs repeat under any simulator
  class random_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  class block;
    int unsigned id;
    logic [10:0] service;
    block_kind_e kind;
    logic [BLOCK_BITS-1:0] bytes;
    longint arrival;
    int index;
    bit presync;
    int presync_position;
    bit accept_possible;
    bit drop_possible;
    bit [DROP_KINDS-1:0] drop_mask;
    bit [PORTS-1:0] ports;
    bit received;
    bit dropped;
    bit flushed;
    int out_port;
    longint first_time;
    longint last_time;

    function new();
      arrival = -1;
      out_port = -1;
      first_time = -1;
      last_time = -1;
    endfunction

    function logic [31:0] header();
      return bytes[BLOCK_BITS-1 -: 32];
    endfunction

    function logic [255:0] word(input int number);
      return bytes[BLOCK_BITS-1-256*number -: 256];
    endfunction

    function bit open();
      return !received && !dropped && !flushed;
    endfunction

    function string describe();
      return $sformatf("block %0d (service %0d, arrival cycle %0d)", id, service, arrival);
    endfunction
  endclass

  class switch_model;
    random_source random;
    int unsigned next_id;
    int errors;

    // service state as written over APB
    bit enable[SERVICES];
    bit [1:0] port[SERVICES];
    bit change_pending[SERVICES];
    bit old_enable[SERVICES];
    bit [1:0] old_port[SERVICES];
    block blocks[SERVICES][$];
    int resolved_accepted[SERVICES];
    logic [10:0] zero_sequence[SERVICES];
    bit used[SERVICES];
    int used_services[$];
    int first_open[SERVICES];
    longint dequeue_base[SERVICES];
    longint dequeued[SERVICES];
    bit rate_written[SERVICES];
    logic [38:0] rate_written_value[SERVICES];
    longint rate_written_cycle[SERVICES];

    // registers kept in core_clk
    logic [31:0] locator_register;
    logic [8:0] port_cap[PORTS];
    logic [10:0] ctx_index;
    logic [31:0] ctx_data_lo;
    logic [6:0] ctx_data_hi;
    logic [31:0] ctx_command;

    // locator as far as the bench knows it
    bit locator_known;
    int locator_state;
    int good_count;
    int bad_count;
    int presync_position;

    // ports; known_full and known_slots are set by a test once a register read has shown the state
    bit known_full;
    int known_slots[PORTS];
    int known_possible[PORTS];
    int known_certain[PORTS];
    bit [PORTS-1:0] port_stalled;
    int open_possible[PORTS];
    int open_certain[PORTS];
    int open_must;
    bit in_transit[PORTS];
    longint stalled_since[PORTS];
    longint port_blocks[PORTS];
    int port_services[PORTS][$];
    longint last_word_times[PORTS][$];

    // counting since the last baseline
    bit counting;
    block counted[$];
    block since_reset[$];
    longint sof_times[$];
    longint init_done_early;
    longint init_done_late;

    // time of day on the bus and its resets
    logic [23:0] tod_values[$];
    longint tod_starts[$];
    longint tod_falls[$];
    longint tod_rises[$];

    function new(input logic [63:0] seed);
      random = new(seed);
      next_id = 1;
      core_reset(0);
    endfunction

    function void error(input string message);
      errors++;
      $display("BENCH FAIL: %s", message);
      if (errors >= 20) $fatal(1, "BENCH FAIL: too many failures");
    endfunction

    // reset of core_clk: queues emptied, contexts and registers cleared
    function void core_reset(input longint now);
      for (int s = 0; s < SERVICES; s++) begin
        foreach (blocks[s][i]) if (blocks[s][i].open()) blocks[s][i].flushed = 1;
        blocks[s].delete();
        resolved_accepted[s] = 0;
        zero_sequence[s] = 0;
        used[s] = 0;
        first_open[s] = 0;
        enable[s] = 0;
        port[s] = 0;
        change_pending[s] = 0;
        old_enable[s] = 0;
        old_port[s] = 0;
        dequeue_base[s] = 0;
        dequeued[s] = 0;
        rate_written[s] = 0;
        rate_written_value[s] = 0;
        rate_written_cycle[s] = 0;
      end
      known_full = 0;
      open_must = 0;
      used_services.delete();
      locator_register = LOCATOR_RESET;
      for (int p = 0; p < PORTS; p++) begin
        port_cap[p] = 9'(PORT_CAP_RESET);
        open_possible[p] = 0;
        open_certain[p] = 0;
        in_transit[p] = 0;
        known_slots[p] = -1;
        port_blocks[p] = 0;
        port_services[p].delete();
        last_word_times[p].delete();
      end
      ctx_index = 0;
      ctx_data_lo = 0;
      ctx_data_hi = 0;
      ctx_command = 0;
      locator_known = 0;
      locator_state = LOCATOR_HUNT;
      good_count = 0;
      bad_count = 0;
      presync_position = 0;
      counting = 0;
      counted.delete();
      since_reset.delete();
      sof_times.delete();
      init_done_early = -1;
      init_done_late = -1;
    endfunction

    function int presync_threshold();
      return (locator_register[3:0] == 0) ? 1 : int'(locator_register[3:0]);
    endfunction

    function int sync_threshold();
      return (locator_register[11:8] == 0) ? 1 : int'(locator_register[11:8]);
    endfunction

    // block construction
    function block make_block(input block_kind_e kind, input logic [10:0] service, input bit zero_payload = 0);
      block made;
      logic [12:0] overhead;
      logic [31:0] header;
      logic [63:0] fill;
      made = new();
      made.id = next_id++;
      made.service = service;
      made.kind = kind;
      overhead = 13'(random.next());
      // Blocks with zero payload differ only in their headers, so a service's
      // zero blocks take distinct overheads to stay apart at the egress.
      if (zero_payload) overhead[10:0] = zero_sequence[service]++;
      case (kind)
        KIND_DATA, KIND_BAD_CRC: overhead[12:11] = 2'b01;
        KIND_IDLE: overhead[12:11] = 2'b10;
        KIND_BAD_TYPE: overhead[12:11] = random.chance(50) ? 2'b00 : 2'b11;
        default: overhead[12:11] = 2'b01;
      endcase
      header = {service, overhead, 8'h00};
      header[7:0] = crc8(header[31:8]);
      if (kind == KIND_BAD_CRC) header[7:0] = header[7:0] ^ (8'h01 << random.below(8));
      made.bytes = '0;
      made.bytes[BLOCK_BITS-1 -: 32] = header;
      if (!zero_payload) begin
        made.bytes[BLOCK_BITS-33 -: 32] = made.id;
        fill = {made.id, ~made.id} ^ 64'hA5A5_0F0F_3C3C_9696;
        for (int b = 8; b < BLOCK_BYTES; b++) begin
          fill = fill ^ (fill << 13);
          fill = fill ^ (fill >> 7);
          fill = fill ^ (fill << 17);
          made.bytes[BLOCK_BITS-1-8*b -: 8] = fill[7:0];
        end
      end
      return made;
    endfunction

    // Adds or removes an open block's share of the slot bounds. Every change to an
    // open block's outcome is bracketed by a removal and an addition.
    function void count_block(block b, input int sign);
      if (!b.open() || !b.accept_possible) return;
      for (int p = 0; p < PORTS; p++) if (b.ports[p]) open_possible[p] += sign;
      if (!b.drop_possible) begin
        open_must += sign;
        if ($countones(b.ports) == 1)
          for (int p = 0; p < PORTS; p++) if (b.ports[p]) open_certain[p] += sign;
      end
    endfunction

    // PORT_SLOTS[p] as read while port p stalls and no block for it is being accepted. Blocks decided
    // later add to it.
    function void slots_read(input int p, input int slots);
      known_slots[p] = slots;
      known_possible[p] = open_possible[p];
      known_certain[p] = open_certain[p];
    endfunction

    // slots port p may hold: open blocks that may be on it, and the block it is sending
    function int possibly_held(input int p);
      if (known_slots[p] >= 0) return known_slots[p] + open_possible[p] - known_possible[p];
      return open_possible[p] + (in_transit[p] ? 1 : 0);
    endfunction

    function int certainly_held(input int p, input longint now);
      int allowance;
      if (known_slots[p] >= 0) return known_slots[p] + open_certain[p] - known_certain[p];
      allowance = (port_stalled[p] && now - stalled_since[p] > 200) ? PREFETCH_BLOCKS : RUNNING_ALLOWANCE;
      return (open_certain[p] > allowance) ? open_certain[p] - allowance : 0;
    endfunction

    // Ports of the service's queue: [3:0] the queue port, [4] set when the queue may be empty.
    function logic [4:0] queue_ports(input int s);
      bit [PORTS-1:0] ports;
      int outstanding;
      int certain;
      ports = 0;
      outstanding = 0;
      certain = 0;
      for (int i = blocks[s].size() - 1; i >= first_open[s]; i--) begin
        if (blocks[s][i].open() && blocks[s][i].accept_possible) begin
          if (outstanding == 0) ports = blocks[s][i].ports;
          outstanding++;
          if (!blocks[s][i].drop_possible && blocks[s][i].first_time < 0) certain++;
        end
      end
      if (outstanding == 0) return 5'b0;
      if (certain >= DEQUEUED_AHEAD) return {1'b0, ports};
      return {1'b1, ports};
    endfunction

    // Decide a data block checked in SYNC, from the queueing rules.
    function void decide_data(block made, input longint now);
      bit [PORTS-1:0] queue_set;
      bit queue_certain;
      bit [PORTS-1:0] accept_ports;
      bit [DROP_KINDS-1:0] drops;
      bit accept;
      int held_upper;
      int held_lower;
      int upper[PORTS];
      int lower[PORTS];
      int undecided[PORTS];
      bit combo_enable[2];
      bit [1:0] combo_port[2];
      int combos;
      logic [4:0] queue_info;

      // Slots of the blocks that may still be undecided count against no port, so
      // they are taken out of the ports' bounds and counted once beside them.
      held_upper = 0;
      held_lower = 0;
      undecided = '{default: 0};
      for (int i = since_reset.size() - 1; i >= 0 && i >= since_reset.size() - UNDECIDED_BLOCKS; i--) begin
        block earlier;
        earlier = since_reset[i];
        if (earlier.arrival + DECISION_CYCLES < now) break;
        if (earlier.kind != KIND_DATA) continue;
        if (!earlier.presync && !earlier.accept_possible && !earlier.drop_mask[DROP_DISABLED]
            && !earlier.drop_mask[DROP_CAP]) continue;
        held_upper++;
        if (earlier.open() && earlier.accept_possible)
          for (int p = 0; p < PORTS; p++) if (earlier.ports[p]) undecided[p]++;
      end
      for (int p = 0; p < PORTS; p++) begin
        int decided;
        upper[p] = possibly_held(p);
        lower[p] = certainly_held(p, now);
        decided = upper[p] - undecided[p];
        held_upper += (decided < int'(port_cap[p])) ? decided : int'(port_cap[p]);
        held_lower += lower[p];
      end

      drops = 0;
      accept = 0;
      accept_ports = 0;
      if (held_lower >= SLOTS || known_full) drops[DROP_NO_SLOT] = 1;
      else begin
        if (held_upper >= SLOTS) drops[DROP_NO_SLOT] = 1;
        queue_info = queue_ports(made.service);
        queue_set = queue_info[3:0];
        queue_certain = !queue_info[4] && queue_set != 0;
        combos = 1;
        combo_enable[0] = enable[made.service];
        combo_port[0] = port[made.service];
        combo_enable[1] = 0;
        combo_port[1] = 0;
        if (change_pending[made.service]) begin
          combos = 2;
          combo_enable[1] = old_enable[made.service];
          combo_port[1] = old_port[made.service];
        end
        for (int c = 0; c < combos; c++) begin
          bit [PORTS-1:0] candidates;
          if (!combo_enable[c]) begin
            drops[DROP_DISABLED] = 1;
            continue;
          end
          candidates = queue_certain ? queue_set : (queue_set | (4'b1 << combo_port[c]));
          for (int p = 0; p < PORTS; p++) begin
            if (!candidates[p]) continue;
            if (upper[p] < int'(port_cap[p])) begin
              accept = 1;
              accept_ports[p] = 1;
            end else if (lower[p] >= int'(port_cap[p])) drops[DROP_CAP] = 1;
            else begin
              accept = 1;
              accept_ports[p] = 1;
              drops[DROP_CAP] = 1;
            end
          end
        end
      end
      made.accept_possible = accept;
      made.drop_possible = (drops != 0);
      made.drop_mask = drops;
      made.ports = accept_ports;
    endfunction

    // Called when the beat with the block's last byte is on the pins.
    function void arrive(block made, input longint now);
      bit good;
      made.arrival = now;
      made.accept_possible = 0;
      made.drop_possible = 0;
      made.drop_mask = 0;
      made.ports = 0;
      good = header_good(made.header());
      if (!locator_known) begin
        made.presync = 1;
        made.presync_position = presync_position++;
        if (made.kind == KIND_DATA && enable[made.service] && !change_pending[made.service]) begin
          decide_data(made, now);
          made.drop_possible = 1;
        end
      end else begin
        case (locator_state)
          LOCATOR_SYNC: begin
            if (good) begin
              bad_count = 0;
              if (made.kind == KIND_IDLE) begin
                made.drop_possible = 1;
                made.drop_mask[DROP_IDLE] = 1;
              end else decide_data(made, now);
            end else begin
              bad_count++;
              made.drop_possible = 1;
              made.drop_mask[DROP_HEADER] = 1;
              if (bad_count >= sync_threshold()) begin
                locator_state = LOCATOR_HUNT;
                good_count = 0;
              end
            end
          end
          LOCATOR_HUNT: begin
            if (good) begin
              locator_state = LOCATOR_PRESYNC;
              good_count = 1;
              // With a threshold of one the header that leaves HUNT may or may not be
              // taken as checked in SYNC, so both outcomes are allowed.
              if (good_count >= presync_threshold()) begin
                locator_state = LOCATOR_SYNC;
                bad_count = 0;
                if (made.kind == KIND_DATA) decide_data(made, now);
                made.drop_possible = 1;
              end
            end else begin
              locator_known = 0;
              presync_position = 0;
            end
          end
          default: begin
            if (good) begin
              good_count++;
              if (good_count >= presync_threshold()) begin
                locator_state = LOCATOR_SYNC;
                bad_count = 0;
                if (made.kind == KIND_IDLE) begin
                  made.drop_possible = 1;
                  made.drop_mask[DROP_IDLE] = 1;
                end else decide_data(made, now);
              end
            end else begin
              locator_known = 0;
              presync_position = 0;
            end
          end
        endcase
      end
      if (made.kind == KIND_DATA) begin
        if (!used[made.service]) begin
          used[made.service] = 1;
          used_services.push_back(int'(made.service));
        end
        made.index = blocks[made.service].size();
        blocks[made.service].push_back(made);
      end
      if (counting && !made.presync) counted.push_back(made);
      since_reset.push_back(made);
      if (!made.accept_possible && !made.drop_possible) made.dropped = 1;
      if (!made.accept_possible && made.drop_possible && made.drop_mask != 0 && $countones(made.drop_mask) == 1)
        made.dropped = 1;
      count_block(made, 1);
    endfunction

    // The bench has seen SYNC in STATUS while only good headers were sent.
    function void locator_synchronized();
      locator_known = 1;
      locator_state = LOCATOR_SYNC;
      bad_count = 0;
      good_count = 0;
    endfunction

    function void start_counting();
      counting = 1;
      counted.delete();
    endfunction

    // egress
    function block first_word(input int p, input logic [255:0] data, input logic [10:0] service,
                              input logic [38:0] rate, input longint now);
      block found;
      int s;
      s = int'(service);
      found = null;
      for (int i = first_open[s]; i < blocks[s].size(); i++) begin
        block candidate;
        candidate = blocks[s][i];
        if (candidate.open() && candidate.accept_possible && candidate.ports[p] && candidate.word(0) == data) begin
          found = candidate;
          break;
        end
      end
      if (found == null) begin
        error($sformatf("port %0d cycle %0d: block of service %0d (header %h, id %0d) was not expected here",
                        p, now, s, data[255:224], data[223:192]));
        return null;
      end
      for (int i = first_open[s]; i < found.index; i++) begin
        block earlier;
        earlier = blocks[s][i];
        if (!earlier.open() || !earlier.ports[p]) continue;
        count_block(earlier, -1);
        earlier.ports[p] = 0;
        if (earlier.ports == 0 || !earlier.accept_possible) begin
          if (!earlier.drop_possible)
            error($sformatf("port %0d cycle %0d: %s lost or overtaken by block %0d", p, now, earlier.describe(),
                            found.id));
          earlier.dropped = 1;
        end
        count_block(earlier, 1);
      end
      if (found.presync) begin
        if (found.presync_position < presync_threshold() - 1)
          error($sformatf("port %0d cycle %0d: %s passed on after only %0d headers", p, now, found.describe(),
                          found.presync_position + 1));
        for (int i = found.index + 1; i < blocks[s].size(); i++)
          if (blocks[s][i].presync && blocks[s][i].open() && blocks[s][i].accept_possible) begin
            count_block(blocks[s][i], -1);
            blocks[s][i].drop_possible = 0;
            count_block(blocks[s][i], 1);
          end
      end
      count_block(found, -1);
      found.received = 1;
      in_transit[p] = 1;
      found.out_port = p;
      port_services[p].push_back(s);
      found.first_time = now;
      found.ports = 4'b1 << p;
      check_rate(found, rate, now);
      advance(s);
      return found;
    endfunction

    function void last_word(block done, input int p, input longint now);
      done.last_time = now;
      in_transit[p] = 0;
      port_blocks[p]++;
      last_word_times[p].push_back(now);
      dequeued[done.service]++;
    endfunction

    function void advance(input int s);
      while (first_open[s] < blocks[s].size() && !blocks[s][first_open[s]].open()) begin
        if (blocks[s][first_open[s]].received) resolved_accepted[s]++;
        first_open[s]++;
      end
    endfunction

    // accepted-count bounds after block number index of service s
    function void count_bounds(input int s, input int index, output longint lower, output longint upper);
      lower = (index >= first_open[s]) ? resolved_accepted[s] : 0;
      upper = lower;
      for (int i = (index >= first_open[s]) ? first_open[s] : 0; i <= index; i++) begin
        block b;
        b = blocks[s][i];
        if (b.received || (b.open() && b.accept_possible && !b.drop_possible)) lower++;
        if (b.received || (b.open() && b.accept_possible)) upper++;
      end
    endfunction

    function bit tod_carried(input logic [23:0] value, input longint from_cycle, input longint to_cycle);
      for (int i = tod_values.size() - 1; i >= 0; i--) begin
        longint start;
        longint stop;
        start = tod_starts[i];
        stop = (i + 1 < tod_values.size()) ? tod_starts[i+1] : to_cycle + 1;
        if (stop < from_cycle) break;
        if (start <= to_cycle && stop >= from_cycle && tod_values[i] == value) return 1;
      end
      return 0;
    endfunction

    // Time of day the core may hold for an event seen between two cycles.
    function bit tod_allowed(input logic [23:0] value, input longint from_cycle, input longint to_cycle);
      if (tod_carried(value, from_cycle - TOD_LOOKBACK, to_cycle)) return 1;
      foreach (tod_falls[k]) begin
        longint hold_end;
        hold_end = (tod_rises[k] < 0) ? to_cycle + 1 : tod_rises[k] + 40;
        if (tod_falls[k] <= to_cycle && hold_end >= from_cycle
            && tod_carried(value, tod_falls[k] - TOD_LOOKBACK, tod_falls[k] + 12)) return 1;
      end
      return 0;
    endfunction

    function bit tod_hold_possible(input longint from_cycle, input longint to_cycle);
      foreach (tod_falls[k]) begin
        longint hold_end;
        hold_end = (tod_rises[k] < 0) ? to_cycle + 1 : tod_rises[k] + 40;
        if (tod_falls[k] <= to_cycle && hold_end >= from_cycle) return 1;
      end
      return 0;
    endfunction

    function bit tod_hold_certain(input longint from_cycle, input longint to_cycle);
      foreach (tod_falls[k])
        if (from_cycle >= tod_falls[k] + 15 && (tod_rises[k] < 0 || to_cycle <= tod_rises[k] + 12)) return 1;
      return 0;
    endfunction

    // The rate word comes from the latest acceptance of the service before the dequeue.
    function void check_rate(block found, input logic [38:0] rate, input longint now);
      int s;
      s = int'(found.service);
      for (int i = found.index; i < blocks[s].size(); i++) begin
        block candidate;
        longint lower;
        longint upper;
        candidate = blocks[s][i];
        if (candidate.arrival > now) break;
        if (!(candidate.received || (candidate.open() && candidate.accept_possible))) continue;
        count_bounds(s, i, lower, upper);
        for (longint count = lower; count <= upper; count++)
          if (rate[38:24] == 15'(count)
              && tod_allowed(rate[23:0], candidate.arrival, candidate.arrival + DECISION_CYCLES))
            return;
      end
      error($sformatf("port %0d cycle %0d: %s carries rate count %0d time %0d, which no acceptance recorded",
                      found.out_port, now, found.describe(), rate[38:24], rate[23:0]));
    endfunction

    // Enqueue context entry after the queues have drained.
    function logic [38:0] enqueue_entry(input int s);
      longint lower;
      longint upper;
      if (blocks[s].size() == 0) lower = 0;
      else count_bounds(s, blocks[s].size() - 1, lower, upper);
      return {enable[s], port[s], 10'b0, 26'(lower)};
    endfunction

    // What one block may have added to a counter read between two cycles
    function void block_count_range(block b, input int kind, input longint from_cycle, input longint to_cycle,
                                    output int lower, output int upper);
      lower = 0;
      upper = 0;
      if (kind < DROP_KINDS) begin
        if (b.drop_mask[kind] && b.arrival <= to_cycle
            && !(b.received) && !(b.open() && !b.drop_possible)) upper = 1;
        if (b.drop_mask == (5'b1 << kind) && !b.accept_possible && b.arrival + DECISION_CYCLES < from_cycle) lower = 1;
      end else begin
        if (b.accept_possible && !b.dropped && b.arrival <= to_cycle) upper = 1;
        if ((b.received || (b.accept_possible && !b.drop_possible)) && b.arrival + DECISION_CYCLES < from_cycle)
          lower = 1;
      end
    endfunction

    // Block counts a register may show when it is read between two cycles.
    function void counter_range(input int kind, input longint from_cycle, input longint to_cycle,
                                output longint lower, output longint upper);
      int block_lower;
      int block_upper;
      lower = 0;
      upper = 0;
      foreach (counted[i]) begin
        block_count_range(counted[i], kind, from_cycle, to_cycle, block_lower, block_upper);
        lower += block_lower;
        upper += block_upper;
      end
    endfunction

    // Absolute counter value since the last core reset. Blocks that end before
    // initialization are ignored. The model does not follow the locator while it
    // hunts, so a block seen then may or may not be counted: as a bad header if the
    // locator was still in SYNC, or by its own kind once it has locked again.
    function void absolute_range(input int kind, input longint from_cycle, input longint to_cycle,
                                 output longint lower, output longint upper);
      int block_lower;
      int block_upper;
      lower = 0;
      upper = 0;
      foreach (since_reset[i]) begin
        block b;
        b = since_reset[i];
        if (b.arrival > to_cycle || (b.presync && b.arrival <= init_done_early)) continue;
        if (!b.presync) begin
          block_count_range(b, kind, from_cycle, to_cycle, block_lower, block_upper);
          lower += block_lower;
          upper += block_upper;
        end else if (kind == DROP_KINDS) begin
          if (b.received) lower++;
          if (b.received || (b.open() && b.accept_possible)) upper++;
        end else if (kind == DROP_HEADER || (kind == DROP_IDLE && b.kind == KIND_IDLE)
                     || (kind > DROP_IDLE && b.kind == KIND_DATA && !b.received)) upper++;
      end
    endfunction

    // Drop counts once every block is resolved.
    function void settled_drops(output longint lower[DROP_KINDS], output longint upper[DROP_KINDS],
                                output longint total, output longint accepted);
      total = 0;
      accepted = 0;
      for (int k = 0; k < DROP_KINDS; k++) begin
        lower[k] = 0;
        upper[k] = 0;
      end
      foreach (counted[i]) begin
        block b;
        b = counted[i];
        if (b.received) accepted++;
        if (!b.dropped || b.drop_mask == 0) continue;
        total++;
        for (int k = 0; k < DROP_KINDS; k++) begin
          if (b.drop_mask[k]) upper[k]++;
          if (b.drop_mask == (5'b1 << k)) lower[k]++;
        end
      end
    endfunction

    // End of traffic: whatever has not come out must have been droppable.
    function void settle(input longint now);
      foreach (used_services[u]) begin
        int s;
        s = used_services[u];
        for (int i = first_open[s]; i < blocks[s].size(); i++) begin
          block b;
          b = blocks[s][i];
          if (!b.open()) continue;
          if (b.accept_possible && !b.drop_possible)
            error($sformatf("cycle %0d: %s never left (ports %b)", now, b.describe(), b.ports));
          count_block(b, -1);
          b.dropped = 1;
        end
        advance(s);
      end
    endfunction

    function int open_blocks();
      return open_must;
    endfunction

    // A rate entry read between two cycles holds the values of an acceptance, or of a write after it.
    function bit rate_entry_allowed(input int s, input logic [38:0] entry, input longint from_cycle,
                                    input longint to_cycle);
      if (rate_written[s] && entry == rate_written_value[s]) begin
        bit replaced;
        replaced = 0;
        foreach (blocks[s][i])
          if (blocks[s][i].received && blocks[s][i].arrival > rate_written_cycle[s]
              && blocks[s][i].arrival + DECISION_CYCLES < from_cycle) replaced = 1;
        if (!replaced) return 1;
      end
      for (int i = blocks[s].size() - 1; i >= 0; i--) begin
        block candidate;
        longint lower;
        longint upper;
        candidate = blocks[s][i];
        if (candidate.arrival > to_cycle) continue;
        if (!(candidate.received || candidate.accept_possible)) continue;
        if (candidate.dropped) continue;
        count_bounds(s, i, lower, upper);
        for (longint count = lower; count <= upper; count++)
          if (entry[38:24] == 15'(count)
              && tod_allowed(entry[23:0], candidate.arrival, candidate.arrival + DECISION_CYCLES))
            return 1;
        // an older acceptance can only be the entry if this one is still undecided
        if (candidate.arrival + DECISION_CYCLES < from_cycle && (candidate.received || !candidate.drop_possible)) break;
      end
      if (!rate_written[s] && entry == 0) begin
        foreach (blocks[s][i])
          if (blocks[s][i].arrival + DECISION_CYCLES < from_cycle && blocks[s][i].received) return 0;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
