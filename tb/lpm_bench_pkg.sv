// Stimulus, checks and tests of the lpm_top testbench
package lpm_bench_pkg;
  import lpm_model_pkg::*;

  localparam int HUGE = 1 << 30;

  localparam int PHASE_NORMAL = 0;
  localparam int PHASE_ASSERT = 1;
  localparam int PHASE_HARD = 2;
  localparam int PHASE_RELEASE = 3;
  localparam int PHASE_OPTIONAL = 4;
  localparam int PHASE_DROPPED = 5;

  localparam int MODE_IDLE = 0;
  localparam int MODE_STREAM = 1;
  localparam int MODE_GAPS = 2;

  localparam int FILL_IDLE = 0;
  localparam int FILL_MIXED = 1;
  localparam int FILL_FULL = 2;

  localparam int WORD_NONE = 0;
  localparam int WORD_PASS = 1;
  localparam int WORD_REQUEST = 2;

  localparam int FOCUS_NONE = 0;
  localparam int FOCUS_BUCKET = 1;
  localparam int FOCUS_RESULT = 2;
  localparam int FOCUS_MEMBER = 3;
  localparam int FOCUS_DEFAULT = 4;
  localparam int FOCUS_EXCEPTION = 5;

  typedef struct {
    int           due;
    int           accepted;
    logic [119:0] adjacency;
    logic [7:0]   length;
    logic         from_default;
    logic [15:0]  tag;
    bit           optional;
    bit           either;
    logic [119:0] other_adjacency;
    logic [7:0]   other_length;
    logic         other_default;
  } expected_t;

  typedef struct {
    logic [63:0] word;
    int          ticket;
  } ring_tx_t;

  typedef struct {
    logic [31:0]  address;
    int           length;
    logic [119:0] adjacency;
    int           bank;
    int           bucket;
    int           slot;
  } route_t;

  class lpm_bench;
    virtual lpm_tb_if vif;
    string    test_name = "workload";
    int       seed = 1;
    real      core_period = 1.0;
    real      ring_period = 4.0;
    bit       failed = 0;
    bit       trace = 0;

    lpm_core_model model;
    lpm_ring_model ring_model;

    function new(virtual lpm_tb_if bus);
      vif = bus;
    endfunction

    // Random numbers
    logic [63:0] random_state = 64'h9e3779b97f4a7c15;

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random32() % limit);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [119:0] random120();
      return {random32()[23:0], random32(), random32(), random32()};
    endfunction

    function logic [127:0] random128();
      return {random32(), random32(), random32(), random32()};
    endfunction

    function void fail(string reason);
      if (!failed) begin
        failed = 1;
        $display("BENCH FAIL %s (time %0.3f ns, core cycle %0d, ring cycle %0d)", reason, $realtime,
                 core_cycle, ring_cycle);
      end
      $finish;
    endfunction



    // Core side state
    int          core_cycle = 0;
    bit          core_pin_low = 1;
    int          core_fall = 0;
    int          core_rise = HUGE;
    int          core_reset_request = 0;
    int          core_reset_remaining = 40;
    bit          core_initial = 1;
    bit          core_ready_seen = 0;
    int          core_reset_count = 0;
    bit          offer_in_reset = 0;
    int          reset_after_slot = -1;
    int          reset_after_slot_length = 32;
    int          core_reset_due = -1;
    real         core_release_delay = -1.0;
    real         core_release_time = -1.0;

    expected_t    expected_q [$];
    logic [119:0] held_adjacency = '0;
    logic [7:0]   held_length = '0;
    logic         held_default = 1'b0;
    logic [15:0]  held_tag = '0;
    bit           held_known = 0;

    // Lookup source
    int          lookup_mode = MODE_IDLE;
    int          lookup_gap_percent = 50;
    lookup_t     lookup_q [$];
    bit          lookup_hold = 0;
    int          accepted_total = 0;
    int          accepted_checked = 0;
    int          results_seen = 0;
    int          exceptions_seen = 0;
    int          defaults_seen = 0;
    int          latency_last = -1;

    // Workload measurement
    bit          measure = 0;
    int          measure_count = 0;
    real         measure_first = 0.0;
    real         measure_last = 0.0;

    // Command in the core
    bit           cmd_pending = 0;
    logic [31:0]  cmd_value = '0;
    logic [119:0] cmd_staged = '0;
    bit           cmd_slot_seen = 0;
    bit           cmd_slot_since_reset = 0;
    bit           cmd_applied_at_release = 0;
    bit           cmd_core_reset = 0;
    bit           cmd_ring_reset = 0;
    real          cmd_slot_time = 0.0;
    real          cmd_issue_time = 0.0;
    counts_t      cmd_snapshot;
    int           cmd_snapshot_epoch = 0;
    int           counts_epoch = 0;
    int           ring_snapshot_epoch = -1;
    int           slot_count = 0;
    int           commands_done = 0;
    bit           cmd_uncertain = 0;
    logic [31:0]  uncertain_value = '0;
    logic [119:0] uncertain_staged = '0;

    // Counter read whose slot a core reset followed: the ring side may have
    // copied the first snapshot, or the command repeats and takes a second
    bit           counts_either = 0;
    counts_t      counts_first;
    counts_t      counts_second;

    // Result word that a command may or may not have written
    int           alternative_index = -1;
    logic [127:0] alternative_word = '0;

    // Ring side state
    int          ring_cycle = 0;
    bit          ring_pin_low = 1;
    int          ring_fall = 0;
    int          ring_rise = HUGE;
    int          ring_reset_request = 0;
    int          ring_reset_remaining = 10;
    bit          ring_initial = 1;
    bit          prev_valid = 0;
    logic [63:0] prev_word = '0;
    int          prev_kind = WORD_NONE;
    int          prev_phase = PHASE_NORMAL;
    int          prev_ticket = -1;
    logic [63:0] ring_held = '0;
    bit          ring_held_known = 0;
    int          ring_fill = FILL_IDLE;
    bit          ring_poll = 0;
    int          ring_ticket = 0;
    int          ring_answers = 0;
    int          ring_passed = 0;
    int          ring_reset_count = 0;


    ring_tx_t    ring_tx_q [$];
    logic [63:0] ring_response [int];

    // Tables the generator may use
    int          universe_bucket [4][$];
    int          empty_bucket [4];
    int          universe_vrf [$];
    int          invalid_vrf [$];
    int          result_base = 0;
    int          result_size = 0;
    int          member_base = 0;
    int          member_size = 0;
    int          miss_percent = 8;

    // Focus of the generator on one word
    int          focus_kind = FOCUS_NONE;
    int          focus_bank = 0;
    int          focus_index = 0;
    int          focus_percent = 60;
    int          focus_bank_q [$];
    int          focus_bucket_q [$];
    int          focus_slot_q [$];
    int          focus_hash_q [$];

    // Core window of a cycle relative to the last core reset. The pin goes
    // through two synchronizer stages, so the three cycles after each edge of
    // core_rst_n may go either way at the ports, and the checks allow one more.
    function int core_phase(int c);
      if (c >= core_fall && c < core_fall + 4) return PHASE_ASSERT;
      if (c >= core_fall + 4 && c <= core_rise + 2) return PHASE_HARD;
      if (c > core_rise + 2 && c <= core_rise + 5) return PHASE_RELEASE;
      return PHASE_NORMAL;
    endfunction

    // Ring window of a word driven in cycle x: words in the three cycles after
    // each edge of ring_rst_n may or may not be taken, later ones in reset are dropped
    function int ring_word_phase(int x);
      if (x >= ring_fall && x < ring_fall + 3) return PHASE_OPTIONAL;
      if (x >= ring_fall + 3 && x < ring_rise) return PHASE_DROPPED;
      if (x >= ring_rise && x < ring_rise + 3) return PHASE_OPTIONAL;
      return PHASE_NORMAL;
    endfunction

    function int command_target(logic [31:0] command);
      return int'(command[14:10]);
    endfunction

    // Write slot of the pending command
    function void apply_pending();
      model.apply(cmd_value, cmd_staged);
      if (command_target(cmd_value) == TARGET_COUNTER_READ) begin
        cmd_snapshot = model.snapshot();
        cmd_snapshot_epoch = counts_epoch;
      end
      if (command_target(cmd_value) == TARGET_COUNTER_CLEAR) counts_epoch++;
    endfunction

    function void core_slot(int c);
      if (!cmd_pending) fail($sformatf("in_ready low in cycle %0d outside reset with no table write pending", c));
      if (cmd_slot_since_reset) fail($sformatf("in_ready low in cycle %0d: a second write slot for command %h", c, cmd_value));
      apply_pending();
      cmd_slot_since_reset = 1;
      cmd_slot_seen = 1;
      cmd_slot_time = $realtime;
      slot_count++;
      if (reset_after_slot >= 0) begin
        core_reset_due = c + reset_after_slot;
        reset_after_slot = -1;
      end
    endfunction

    // The first cycle with vif.in_ready high after a core reset
    function void core_ready_after_reset();
      core_ready_seen = 1;
      if (cmd_pending && !cmd_slot_since_reset) begin
        // A slot merged with the reset's low cycles cannot be seen, so the
        // command is applied here and lookups wait until it completes.
        apply_pending();
        cmd_applied_at_release = 1;
        cmd_core_reset = 1;
        lookup_hold = 1;
        if (ring_model.busy == BUSY_SET) ring_model.busy = BUSY_UNKNOWN;
      end
    endfunction

    function bit result_seen(logic [119:0] adjacency, logic [7:0] length, logic from_default, logic [15:0] tag);
      return vif.out_adjacency === adjacency && vif.out_length === length && vif.out_default === from_default && vif.out_tag === tag;
    endfunction

    function void core_check();
      int        c;
      int        phase;
      bit        ready;
      bit        valid;
      expected_t e;
      c = core_cycle;
      phase = core_phase(c);
      ready = vif.in_ready;
      valid = vif.out_valid;
      if (trace && (valid || !ready || core_phase(c) != PHASE_NORMAL)) begin
        $display("trace core %0d phase %0d in_ready %0d out_valid %0d length %0d default %0d tag %h", c, core_phase(c), ready, valid,
                 vif.out_length, vif.out_default, vif.out_tag);
      end
      if (core_initial) begin
        if (phase == PHASE_ASSERT) return;
        core_initial = 0;
      end

      // Results
      while (expected_q.size() > 0 && expected_q[0].due < c) begin
        if (!expected_q[0].optional) fail($sformatf("no result for the lookup accepted in cycle %0d", expected_q[0].accepted));
        void'(expected_q.pop_front());
      end
      if (valid) begin
        if (phase == PHASE_HARD || phase == PHASE_RELEASE) fail("out_valid high during core reset");
        if (expected_q.size() == 0 || expected_q[0].due != c) fail($sformatf("out_valid high in cycle %0d with no lookup due", c));
        e = expected_q.pop_front();
        if (!result_seen(e.adjacency, e.length, e.from_default, e.tag) &&
            !(e.either && result_seen(e.other_adjacency, e.other_length, e.other_default, e.tag))) begin
          fail($sformatf("result of the lookup accepted in cycle %0d: expected adjacency %h length %0d default %0d tag %h%s, seen adjacency %h length %0d default %0d tag %h",
                         e.accepted, e.adjacency, e.length, e.from_default, e.tag,
                         e.either ? $sformatf(" (or adjacency %h length %0d default %0d)", e.other_adjacency, e.other_length, e.other_default) : "",
                         vif.out_adjacency, vif.out_length, vif.out_default, vif.out_tag));
        end
        if (trace && e.either) begin
          $display("trace core %0d either result of cycle %0d: %s word", c, e.accepted,
                   result_seen(e.adjacency, e.length, e.from_default, e.tag) ? "new" : "old");
        end
        latency_last = c - e.accepted;
        results_seen++;
        held_adjacency = vif.out_adjacency;
        held_length = vif.out_length;
        held_default = vif.out_default;
        held_tag = vif.out_tag;
        held_known = 1;
      end else begin
        if (expected_q.size() > 0 && expected_q[0].due == c) begin
          if (!expected_q[0].optional) fail($sformatf("out_valid low in cycle %0d: no result for the lookup accepted in cycle %0d", c, expected_q[0].accepted));
          void'(expected_q.pop_front());
        end
        // The hold is checked in every cycle, core resets included
        if (held_known) begin
          if (!result_seen(held_adjacency, held_length, held_default, held_tag)) begin
            fail($sformatf("outputs changed while out_valid low (core reset phase %0d): adjacency %h length %0d default %0d tag %h, held adjacency %h length %0d default %0d tag %h",
                           phase, vif.out_adjacency, vif.out_length, vif.out_default, vif.out_tag,
                           held_adjacency, held_length, held_default, held_tag));
          end
        end else if (phase == PHASE_NORMAL) begin
          held_adjacency = vif.out_adjacency;
          held_length = vif.out_length;
          held_default = vif.out_default;
          held_tag = vif.out_tag;
          held_known = 1;
        end
      end

      // Ready
      case (phase)
        PHASE_HARD: begin
          if (ready) fail("in_ready high during core reset");
        end
        PHASE_RELEASE: begin
          if (ready && !core_ready_seen) core_ready_after_reset();
          else if (!ready && core_ready_seen) core_slot(c);
        end
        PHASE_NORMAL: begin
          if (!core_ready_seen) begin
            if (ready) core_ready_after_reset();
            else begin
              core_ready_seen = 1;
              if (!cmd_pending) fail($sformatf("in_ready still low in cycle %0d, %0d cycles after core_rst_n rose", c, c - core_rise));
              core_slot(c);
            end
          end else if (!ready) begin
            core_slot(c);
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void core_reset_control();
      if (core_reset_due == core_cycle) begin
        core_reset_request = reset_after_slot_length;
        core_reset_due = -1;
      end
      if (core_reset_remaining > 0) begin
        if (core_release_time >= 0.0 && $realtime >= core_release_time) begin
          core_reset_remaining = 1;
          core_release_time = -1.0;
        end
        core_reset_remaining--;
        if (core_reset_remaining == 0) begin
          vif.core_rst_n = 1'b1;
          core_pin_low = 0;
          core_rise = core_cycle;
          core_ready_seen = 0;
          model.core_reset();
          counts_epoch++;
        end
      end else if (core_reset_request > 0) begin
        vif.core_rst_n = 1'b0;
        core_pin_low = 1;
        core_fall = core_cycle;
        core_rise = HUGE;
        core_reset_remaining = core_reset_request;
        core_reset_request = 0;
        core_reset_count++;
        // Results due once the reset has acted are dropped
        for (int i = expected_q.size() - 1; i >= 0; i--) begin
          if (expected_q[i].due <= core_fall + 3) expected_q[i].optional = 1;
          else expected_q.delete(i);
        end
        if (cmd_pending) begin
          if (command_target(cmd_value) == TARGET_COUNTER_READ && cmd_slot_since_reset) begin
            counts_either = 1;
            counts_first = cmd_snapshot;
          end
          cmd_core_reset = 1;
          cmd_slot_since_reset = 0;
          if (ring_model.busy == BUSY_SET) ring_model.busy = BUSY_UNKNOWN;
        end
      end
    endfunction

    // Key bits that make an entry match
    function logic [127:0] aim_key(logic [127:0] dest, int prefix, logic [36:0] entry);
      int compare;
      compare = (entry[28:24] > 24) ? 24 : int'(entry[28:24]);
      for (int j = 0; j < compare; j++) begin
        if (prefix + j <= 127) dest[127 - prefix - j] = entry[23 - j];
      end
      return dest;
    endfunction

    function logic [127:0] aim_bank(logic [127:0] dest, int bank, int index);
      logic [479:0] bucket;
      logic [36:0]  entry;
      int           slots [$];
      bucket = model.bucket_data(bank, index);
      for (int i = 0; i < SLOTS; i++) begin
        entry = bucket_entry(bucket, i);
        if (entry[30:29] == 2'd1 || entry[30:29] == 2'd2) slots.push_back(i);
      end
      if (slots.size() == 0) return dest;
      entry = bucket_entry(bucket, slots[random_below(slots.size())]);
      return aim_key(dest, int'(bucket[7:0]), entry);
    endfunction

    function lookup_t random_lookup();
      lookup_t q;
      int      bank;
      int      pick;
      q.dest = random128();
      q.tag = random32();
      q.hash = random32();
      if (chance(10)) q.hash = chance(50) ? 16'h0000 : 16'hffff;
      q.vrf = universe_vrf.size() > 0 ? 8'(universe_vrf[random_below(universe_vrf.size())]) : 8'(random32());
      for (int k = 0; k < 4; k++) begin
        q.bucket[8 * k +: 8] = 8'(universe_bucket[k][random_below(universe_bucket[k].size())]);
      end
      if (chance(miss_percent)) begin
        for (int k = 0; k < 4; k++) q.bucket[8 * k +: 8] = 8'(empty_bucket[k]);
        if (invalid_vrf.size() > 0 && chance(40)) q.vrf = 8'(invalid_vrf[random_below(invalid_vrf.size())]);
        return q;
      end
      if (focus_kind != FOCUS_NONE && chance(focus_percent)) begin
        case (focus_kind)
          FOCUS_BUCKET: begin
            q.bucket[8 * focus_bank +: 8] = 8'(focus_index);
            q.dest = aim_bank(q.dest, focus_bank, focus_index);
          end
          FOCUS_RESULT, FOCUS_MEMBER: begin
            if (focus_bank_q.size() > 0) begin
              pick = random_below(focus_bank_q.size());
              bank = focus_bank_q[pick];
              q.bucket[8 * bank +: 8] = 8'(focus_bucket_q[pick]);
              q.dest = aim_key(q.dest, int'(model.bucket_data(bank, focus_bucket_q[pick])[7:0]),
                               bucket_entry(model.bucket_data(bank, focus_bucket_q[pick]), focus_slot_q[pick]));
              if (focus_kind == FOCUS_MEMBER) q.hash = 16'(focus_hash_q[pick]);
              for (int k = 0; k < 4; k++) begin
                if (k != bank && chance(70)) q.bucket[8 * k +: 8] = 8'(empty_bucket[k]);
              end
            end
          end
          FOCUS_DEFAULT, FOCUS_EXCEPTION: begin
            for (int k = 0; k < 4; k++) q.bucket[8 * k +: 8] = 8'(empty_bucket[k]);
            if (focus_kind == FOCUS_DEFAULT) q.vrf = 8'(focus_index);
            else if (invalid_vrf.size() > 0) q.vrf = 8'(invalid_vrf[random_below(invalid_vrf.size())]);
          end
          default: begin
          end
        endcase
        return q;
      end
      if (chance(85)) begin
        bank = random_below(4);
        q.dest = aim_bank(q.dest, bank, int'(q.bucket[8 * bank +: 8]));
        if (chance(25)) begin
          bank = random_below(4);
          q.dest = aim_bank(q.dest, bank, int'(q.bucket[8 * bank +: 8]));
        end
      end
      return q;
    endfunction

    function lookup_t generate_lookup();
      lookup_t        q;
      lookup_result_t r;
      for (int attempt = 0; attempt < 24; attempt++) begin
        q = random_lookup();
        r = model.lookup(q);
        if (!r.unknown && !r.ambiguous) return q;
      end
      fail($sformatf("bench: no lookup found that reads only written words (last: %s)", r.unknown_word));
      return q;
    endfunction

    function lookup_t junk_lookup();
      lookup_t q;
      q.dest = random128();
      q.vrf = random32();
      q.hash = random32();
      q.tag = random32();
      q.bucket = random32();
      return q;
    endfunction

    // The lookup's result with one result word in place of the model's own
    function lookup_result_t lookup_with_result(lookup_t q, int index, logic [127:0] word);
      lookup_result_t r;
      logic [127:0]   kept;
      kept = model.result_table[index];
      model.result_table[index] = word;
      r = model.lookup(q);
      model.result_table[index] = kept;
      return r;
    endfunction

    function void core_drive();
      lookup_t        q;
      lookup_result_t r;
      lookup_result_t other;
      bit             offer;
      bit             from_queue;
      int             phase;
      expected_t      e;
      offer = 0;
      from_queue = 0;
      q = junk_lookup();
      if (core_pin_low) begin
        offer = offer_in_reset || chance(50);
      end else if (!lookup_hold) begin
        if (lookup_q.size() > 0) begin
          q = lookup_q[0];
          offer = 1;
          from_queue = 1;
        end else if (lookup_mode == MODE_STREAM) begin
          q = generate_lookup();
          offer = 1;
        end else if (lookup_mode == MODE_GAPS && chance(lookup_gap_percent)) begin
          q = generate_lookup();
          offer = 1;
        end
      end
      vif.in_valid = offer;
      vif.in_dest = q.dest;
      vif.in_vrf = q.vrf;
      vif.in_hash = q.hash;
      vif.in_tag = q.tag;
      vif.in_bucket = q.bucket;
      if (!(offer && vif.in_ready)) return;

      // Accepted at the edge that ends this cycle
      if (trace) $display("trace core %0d accepted tag %h vrf %0d buckets %h", core_cycle, q.tag, q.vrf, q.bucket);
      if (from_queue) void'(lookup_q.pop_front());
      accepted_total++;
      phase = core_phase(core_cycle);
      if (phase == PHASE_ASSERT || phase == PHASE_HARD || core_initial) return;
      r = model.lookup(q);
      if (r.unknown || r.ambiguous) fail($sformatf("bench: lookup reads an unwritten or ambiguous word (%s)", r.unknown_word));
      model.account(r);
      e.due = core_cycle + LATENCY;
      e.accepted = core_cycle;
      e.adjacency = r.adjacency;
      e.length = r.length;
      e.from_default = r.from_default;
      e.tag = r.tag;
      e.optional = 0;
      e.either = 0;
      if (alternative_index >= 0) begin
        other = lookup_with_result(q, alternative_index, alternative_word);
        if (other.unknown || other.ambiguous) fail($sformatf("bench: lookup reads an unwritten or ambiguous word under the old result word (%s)", other.unknown_word));
        e.either = other.adjacency !== r.adjacency || other.length !== r.length || other.from_default !== r.from_default;
        e.other_adjacency = other.adjacency;
        e.other_length = other.length;
        e.other_default = other.from_default;
      end
      expected_q.push_back(e);
      accepted_checked++;
      if (r.exception) exceptions_seen++;
      if (r.from_default) defaults_seen++;
      if (measure) begin
        if (measure_count == 0) measure_first = $realtime;
        measure_last = $realtime;
        measure_count++;
      end
    endfunction


    // Completion of a core access seen on the ring
    function void command_done();
      if (!cmd_pending) return;
      if (!cmd_slot_seen && !cmd_applied_at_release && !cmd_ring_reset) begin
        fail($sformatf("command %h completed with no write slot", cmd_value));
      end
      if (command_target(cmd_value) == TARGET_COUNTER_READ) begin
        if (counts_either) begin
          counts_second = cmd_snapshot;
          ring_model.counts_known = 0;
          ring_snapshot_epoch = -1;
        end else if (!cmd_ring_reset) begin
          ring_model.counts = cmd_snapshot;
          ring_model.counts_known = 1;
          ring_snapshot_epoch = cmd_snapshot_epoch;
        end else begin
          ring_model.counts_known = 0;
          ring_snapshot_epoch = -1;
        end
        ring_model.counter_read_pending = 0;
      end
      if (cmd_core_reset && cmd_ring_reset) begin
        // The first slot may or may not have written its table
        cmd_uncertain = 1;
        uncertain_value = cmd_value;
        uncertain_staged = cmd_staged;
        lookup_hold = 1;
      end else begin
        lookup_hold = cmd_uncertain;
      end
      cmd_pending = 0;
      commands_done++;
    endfunction

    function void ring_check();
      bit          valid;
      logic [63:0] word;
      string       reason;
      valid = vif.ring_out_valid;
      word = vif.ring_out_data;
      if (trace && (valid || prev_valid)) begin
        $display("trace ring %0d in %0d %h out %0d %h busy %0d pending %0d", ring_cycle, prev_valid, prev_word, valid, word,
                 ring_model.busy, cmd_pending);
      end
      if (ring_initial) begin
        if (ring_cycle < 4) return;
        ring_initial = 0;
      end

      // The acknowledge cannot be seen before its eighteen cycles
      if (ring_model.busy == BUSY_SET && cmd_pending) begin
        if (cmd_core_reset || cmd_ring_reset) begin
          ring_model.busy = BUSY_UNKNOWN;
        end else if (cmd_slot_seen && ($realtime - ring_period / 2.0) >= cmd_slot_time + real'(ACK_CYCLES) * core_period + 4.0) begin
          ring_model.busy = BUSY_UNKNOWN;
        end
      end

      if (prev_phase == PHASE_DROPPED) begin
        if (valid) fail($sformatf("ring_out_valid high during ring reset (word %h)", word));
        ring_held_known = 0;
        return;
      end
      if (!prev_valid) begin
        if (valid) fail($sformatf("ring_out_valid high one cycle after an idle input (word %h)", word));
        if (prev_phase == PHASE_NORMAL) begin
          if (ring_held_known && word !== ring_held) fail($sformatf("ring_out_data changed while ring_out_valid low: %h, held %h", word, ring_held));
          ring_held = word;
          ring_held_known = 1;
        end else begin
          ring_held_known = 0;
        end
        return;
      end
      if (prev_phase == PHASE_OPTIONAL) ring_held_known = 0;
      if (prev_phase == PHASE_OPTIONAL && !valid) return;
      if (prev_kind == WORD_PASS) begin
        if (!valid || word !== prev_word) fail($sformatf("ring word %h not passed unchanged: valid %0d word %h", prev_word, valid, word));
        ring_passed++;
      end else begin
        // An answer next to a ring reset may come from either side of it, so it teaches nothing
        ring_model.learn = prev_phase == PHASE_NORMAL;
        reason = ring_model.check(prev_word, valid, word);
        ring_model.learn = 1;
        if (reason != "") fail($sformatf("ring answer: %s", reason));
        ring_answers++;
        if (prev_ticket >= 0) ring_response[prev_ticket] = word;
        if (ring_model.last_corrected_learned && ring_snapshot_epoch == counts_epoch) begin
          model.learn_corrected(ring_model.learned_snapshot, ring_model.learned_corrected);
        end
        if (ring_model.last_learned_idle) command_done();
      end
      if (prev_phase == PHASE_NORMAL) begin
        ring_held = word;
        ring_held_known = 1;
      end
    endfunction

    function void ring_reset_control();
      if (ring_reset_remaining > 0) begin
        ring_reset_remaining--;
        if (ring_reset_remaining == 0) begin
          vif.ring_rst_n = 1'b1;
          ring_pin_low = 0;
          ring_rise = ring_cycle;
        end
      end else if (ring_reset_request > 0) begin
        vif.ring_rst_n = 1'b0;
        ring_pin_low = 1;
        ring_fall = ring_cycle;
        ring_rise = HUGE;
        ring_reset_remaining = ring_reset_request;
        ring_reset_request = 0;
        if (core_release_delay >= 0.0) begin
          core_release_time = $realtime + core_release_delay;
          core_release_delay = -1.0;
        end
        ring_model.ring_reset(cmd_pending);
        ring_snapshot_epoch = -1;
        if (cmd_pending) cmd_ring_reset = 1;
        ring_held_known = 0;
      end
    endfunction

    function logic [5:0] other_node();
      logic [5:0] id;
      id = random32();
      if (id == vif.ring_node) id = id + 6'd1;
      return id;
    endfunction

    // Reads and refused writes whose answer is the same before and after a ring reset
    function logic [63:0] harmless_request();
      logic [7:0] address;
      bit         write;
      int         pick;
      pick = random_below(6);
      write = 0;
      case (pick)
        0, 1, 2: address = 8'(random_below(5));
        3: address = 8'(8 + random_below(248));
        4: begin
          address = 8'(5 + random_below(3));
          write = 1;
        end
        default: begin
          address = 8'(8 + random_below(248));
          write = 1;
        end
      endcase
      return {vif.ring_node, 1'b0, write, 2'b00, 6'd0, address, 8'(random32()), random32()};
    endfunction

    function logic [63:0] read_request();
      logic [7:0] address;
      address = 8'(random_below(8));
      return {vif.ring_node, 1'b0, 1'b0, 2'b00, 6'd0, address, 8'(random32()), random32()};
    endfunction

    function logic [63:0] foreign_word();
      if (chance(25)) return {vif.ring_node, 1'b1, random32()[24:0], random32()};
      return {other_node(), random32()[25:0], random32()};
    endfunction

    function void ring_drive();
      int          phase;
      bit          valid;
      logic [63:0] word;
      int          kind;
      int          ticket;
      ring_tx_t    tx;
      phase = ring_word_phase(ring_cycle);
      valid = 0;
      word = {random32(), random32()};
      kind = WORD_NONE;
      ticket = -1;
      if (phase == PHASE_NORMAL && ring_tx_q.size() > 0) begin
        tx = ring_tx_q.pop_front();
        valid = 1;
        word = tx.word;
        ticket = tx.ticket;
      end else if (phase == PHASE_NORMAL && ring_poll && (ring_fill != FILL_FULL || chance(50))) begin
        valid = 1;
        word = {vif.ring_node, 1'b0, 1'b0, 2'b00, 6'd0, ADDR_STATUS, 8'(random32()), random32()};
      end else if (ring_fill == FILL_MIXED) begin
        if (chance(55)) begin
          valid = 1;
          if (chance(30)) word = (phase == PHASE_NORMAL) ? read_request() : harmless_request();
          else word = foreign_word();
        end
      end else if (ring_fill == FILL_FULL) begin
        valid = 1;
        if (chance(25)) word = (phase == PHASE_NORMAL && chance(50)) ? read_request() : harmless_request();
        else word = foreign_word();
      end
      if (valid) kind = ring_model.is_request(word) ? WORD_REQUEST : WORD_PASS;

      // A command enters the core once the node takes it
      if (kind == WORD_REQUEST && word[56] && word[47:40] == ADDR_COMMAND) begin
        if (phase != PHASE_NORMAL) fail("bench: command sent during a ring reset window");
        if (ring_model.busy == BUSY_UNKNOWN) fail("bench: command sent while the busy flag is unknown");
        if (ring_model.command_status(word[31:0], ring_model.busy == BUSY_SET) == STATUS_OK) begin
          if (cmd_pending) fail("bench: command accepted while another is pending");
          cmd_pending = 1;
          cmd_value = word[31:0];
          cmd_staged = ring_model.staged_word();
          cmd_slot_seen = 0;
          cmd_slot_since_reset = 0;
          cmd_applied_at_release = 0;
          cmd_core_reset = core_pin_low || core_phase(core_cycle) != PHASE_NORMAL;
          cmd_ring_reset = 0;
          cmd_issue_time = $realtime;
          counts_either = 0;
        end
      end

      vif.ring_in_valid = valid;
      vif.ring_in_data = word;
      prev_valid = valid;
      prev_word = word;
      prev_kind = kind;
      prev_phase = phase;
      prev_ticket = ticket;
    endfunction


    // Ring transactions
    function logic [63:0] request_word(bit write, logic [7:0] address, logic [31:0] data);
      return {vif.ring_node, 1'b0, write, 2'b00, 6'd0, address, 8'(random32()), data};
    endfunction

    task ring_send(logic [63:0] word, output int ticket);
      ring_tx_t tx;
      ticket = ring_ticket;
      ring_ticket++;
      tx.word = word;
      tx.ticket = ticket;
      ring_tx_q.push_back(tx);
    endtask

    task ring_wait(int ticket, output logic [63:0] response);
      int guard;
      guard = 0;
      while (!ring_response.exists(ticket)) begin
        @(posedge vif.ring_clk);
        guard++;
        if (guard > 20000) fail("bench: ring request never answered");
      end
      response = ring_response[ticket];
      ring_response.delete(ticket);
    endtask

    task ring_access(bit write, logic [7:0] address, logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] value);
      int          ticket;
      logic [63:0] response;
      ring_send(request_word(write, address, data), ticket);
      ring_wait(ticket, response);
      status = response[55:54];
      value = response[31:0];
    endtask

    task wait_idle();
      int guard;
      guard = 0;
      while (ring_tx_q.size() > 0) begin
        @(posedge vif.ring_clk);
        guard++;
        if (guard > 3000) fail("bench: ring words never sent");
      end
      @(posedge vif.ring_clk);
      ring_poll = 1;
      while (cmd_pending || ring_model.busy != BUSY_IDLE) begin
        @(posedge vif.ring_clk);
        if (cmd_pending && !cmd_core_reset && !cmd_ring_reset) begin
          if (!cmd_slot_seen && $realtime > cmd_issue_time + 40.0 + 20.0 * core_period) fail($sformatf("no write slot %0.1f ns after command %h was sent", $realtime - cmd_issue_time, cmd_value));
          if (cmd_slot_seen && $realtime > cmd_slot_time + 200.0 + 40.0 * core_period) fail($sformatf("node still busy %0.1f ns after the write slot of command %h", $realtime - cmd_slot_time, cmd_value));
        end
        guard++;
        if (guard > 3000) fail($sformatf("core access %h never completed (busy stays set)", cmd_value));
      end
      ring_poll = 0;
    endtask

    task stage_word(logic [119:0] data);
      int          tickets [4];
      logic [63:0] response;
      logic [31:0] part;
      if (ring_model.staged == 4'hf && ring_model.staged_word() == data) return;
      wait_idle();
      for (int i = 0; i < 4; i++) begin
        part = (i < 3) ? data[32 * i +: 32] : {8'(random32()), data[119:96]};
        ring_send(request_word(1, 8'(i), part), tickets[i]);
      end
      for (int i = 0; i < 4; i++) begin
        ring_wait(tickets[i], response);
      end
    endtask

    // Command with staging, retried when a ring reset has cleared the staged parts
    task run_command(logic [31:0] command, logic [119:0] data, bit wait_done);
      logic [1:0]  status;
      logic [31:0] value;
      int          target;
      target = command_target(command);
      for (int attempt = 0; attempt < 8; attempt++) begin
        wait_idle();
        if (target <= TARGET_EXCEPTION) stage_word(data);
        wait_idle();
        ring_access(1, ADDR_COMMAND, command, status, value);
        if (status == STATUS_OK) begin
          if (wait_done) wait_idle();
          return;
        end
        if (ring_reset_count == 0 && core_reset_count == 0) fail($sformatf("command %h refused with status %0d", command, status));
      end
      fail($sformatf("command %h refused after eight attempts", command));
    endtask

    function logic [31:0] command_word(int target, int index, logic [31:0] flips);
      return (flips & 32'hffff8000) | (32'(target) << 10) | 32'(index & 1023);
    endfunction

    task table_write(int target, int index, logic [119:0] data, logic [31:0] flips = 0, bit wait_done = 1);
      run_command(command_word(target, index, flips), data, wait_done);
    endtask

    task write_bucket(int bank, int index, logic [479:0] bucket);
      for (int w = 0; w < 4; w++) table_write(4 * bank + w, index, bucket[120 * w +: 120]);
    endtask

    task counter_read(output logic [31:0] counts0, output logic [31:0] counts1);
      logic [1:0] status;
      run_command(command_word(TARGET_COUNTER_READ, 0, 0), '0, 1);
      ring_access(0, ADDR_COUNTS0, random32(), status, counts0);
      ring_access(0, ADDR_COUNTS1, random32(), status, counts1);
    endtask

    task counter_clear();
      run_command(command_word(TARGET_COUNTER_CLEAR, random_below(1024), random32()), '0, 1);
    endtask

    task check_last_error(int table_code, int index);
      logic [31:0] counts0;
      logic [31:0] counts1;
      counter_read(counts0, counts1);
      if (!counts1[14] || int'(counts1[12:10]) != table_code || int'(counts1[9:0]) != index) begin
        fail($sformatf("last error: expected table %0d index %0d, COUNTS1 %h", table_code, index, counts1));
      end
    endtask

    task wait_core(int cycles);
      repeat (cycles) @(posedge vif.core_clk);
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(posedge vif.ring_clk);
    endtask

    task core_reset_pulse(int cycles, bit wait_done = 1);
      core_reset_request = cycles;
      @(posedge vif.core_clk);
      while (core_reset_request > 0) @(posedge vif.core_clk);
      if (wait_done) begin
        while (core_reset_remaining > 0) @(posedge vif.core_clk);
        wait_core(8);
      end
    endtask

    task ring_reset_pulse(int cycles, bit wait_done = 1);
      ring_reset_request = cycles;
      ring_reset_count++;
      @(posedge vif.ring_clk);
      while (ring_reset_request > 0) @(posedge vif.ring_clk);
      if (wait_done) begin
        while (ring_reset_remaining > 0) @(posedge vif.ring_clk);
        wait_ring(4);
      end
    endtask

    // Re-issue a command whose first slot may or may not have landed
    task recover_uncertain();
      if (!cmd_uncertain) return;
      wait_idle();
      cmd_uncertain = 0;
      run_command(uncertain_value, uncertain_staged, 1);
      lookup_hold = 0;
    endtask

    task drain();
      int guard;
      lookup_mode = MODE_IDLE;
      guard = 0;
      while (lookup_q.size() > 0) begin
        @(posedge vif.core_clk);
        guard++;
        if (guard > 20000) fail("bench: lookups never accepted");
      end
      wait_idle();
      wait_core(LATENCY + 8);
      if (expected_q.size() != 0) fail($sformatf("%0d results missing at the end", expected_q.size()));
    endtask

    // Table contents
    function logic [119:0] make_result_word();
      logic [119:0] word;
      int           position;
      word = random120();
      if (member_size > 0) begin
        position = random_below(member_size);
        word[8:0] = 9'((member_base + position) % 512);
        word[18:9] = 10'(random_below(member_size - position + 1));
      end
      return word;
    endfunction

    function logic [479:0] make_bucket();
      logic [479:0] bucket;
      int           pick;
      int           prefix;
      int           base_offset;
      int           kind;
      int           length;
      logic [23:0]  suffix;
      bucket = '0;
      pick = random_below(100);
      if (pick < 55) prefix = random_below(105);
      else if (pick < 72) prefix = 105 + random_below(24);
      else if (pick < 87) prefix = random_below(9);
      else if (pick < 94) prefix = 128;
      else prefix = 129 + random_below(127);
      base_offset = random_below(result_size / 2);
      bucket[7:0] = 8'(prefix);
      bucket[17:8] = 10'((result_base + base_offset) % 1024);
      for (int i = 0; i < SLOTS; i++) begin
        pick = random_below(100);
        if (pick < 55) kind = 1;
        else if (pick < 75) kind = 2;
        else if (pick < 90) kind = 0;
        else kind = 3;
        pick = random_below(100);
        if (pick < 65) length = random_below(25);
        else if (pick < 75) length = 25 + random_below(7);
        else length = random_below(5);
        suffix = random32();
        if (i > 0 && chance(12)) begin
          suffix = bucket_entry(bucket, i - 1)[23:0];
          length = int'(bucket_entry(bucket, i - 1)[28:24]);
        end
        // Base and offset each stay under half the pool, so any mix of old and new words reads a written result
        bucket[36 + 37 * i +: 37] = make_entry(suffix, length, kind, random_below(result_size / 2));
      end
      return bucket;
    endfunction

    function logic [26:0] make_default(bit valid);
      logic [26:0] word;
      word = random32();
      word[0] = valid;
      word[1] = valid ? chance(30) : 1'b0;
      word[11:2] = 10'((result_base + random_below(result_size)) % 1024);
      return word;
    endfunction

    function bit in_list(int value, int list [$]);
      foreach (list[i]) if (list[i] == value) return 1;
      return 0;
    endfunction

    task setup_tables(int buckets, int results, int members, int vrfs);
      int index;
      result_base = random_below(1024);
      result_size = results;
      member_base = random_below(512);
      member_size = members;
      table_write(TARGET_EXCEPTION, random_below(1024), random120(), random32());
      for (int i = 0; i < members; i++) table_write(TARGET_MEMBER, (member_base + i) % 512, random120());
      for (int i = 0; i < results; i++) table_write(TARGET_RESULT, (result_base + i) % 1024, make_result_word());
      universe_vrf.delete();
      invalid_vrf.delete();
      for (int i = 0; i < vrfs; i++) begin
        do index = random_below(256); while (in_list(index, universe_vrf));
        universe_vrf.push_back(index);
        if (i == 0 || chance(20)) invalid_vrf.push_back(index);
        table_write(TARGET_DEFAULT, index, 120'(make_default(!in_list(index, invalid_vrf))));
      end
      for (int k = 0; k < 4; k++) begin
        universe_bucket[k].delete();
        empty_bucket[k] = random_below(256);
        write_bucket(k, empty_bucket[k], '0);
        for (int i = 0; i < buckets; i++) begin
          do index = random_below(256); while (index == empty_bucket[k] || in_list(index, universe_bucket[k]));
          universe_bucket[k].push_back(index);
          write_bucket(k, index, make_bucket());
        end
      end
    endtask

    // Focus lists: entries that reach a result word, or a member word with a hash
    function void focus_result(int index);
      logic [479:0] bucket;
      logic [36:0]  entry;
      focus_bank_q.delete();
      focus_bucket_q.delete();
      focus_slot_q.delete();
      focus_hash_q.delete();
      for (int k = 0; k < 4; k++) begin
        foreach (universe_bucket[k][b]) begin
          bucket = model.bucket_data(k, universe_bucket[k][b]);
          for (int i = 0; i < SLOTS; i++) begin
            entry = bucket_entry(bucket, i);
            if ((entry[30:29] == 2'd1 || entry[30:29] == 2'd2) &&
                (int'(bucket[17:8]) + int'(entry[36:31])) % 1024 == index &&
                entry_reaches(k, universe_bucket[k][b], i, 0, 0, index)) begin
              focus_bank_q.push_back(k);
              focus_bucket_q.push_back(universe_bucket[k][b]);
              focus_slot_q.push_back(i);
              focus_hash_q.push_back(random32() & 32'hffff);
            end
          end
        end
      end
      focus_kind = FOCUS_RESULT;
      focus_index = index;
    endfunction

    // An aimed key with the other banks empty reaches the word through this entry
    function bit entry_reaches(int bank, int bucket, int slot, int hash, bit member, int index);
      lookup_t        q;
      lookup_result_t r;
      logic [479:0]   data;
      data = model.bucket_data(bank, bucket);
      for (int attempt = 0; attempt < 32; attempt++) begin
        q = empty_lookup(universe_vrf[0], hash);
        q.bucket[8 * bank +: 8] = 8'(bucket);
        q.dest = aim_key(q.dest, int'(data[7:0]), bucket_entry(data, slot));
        r = model.lookup(q);
        if (!r.unknown && (member ? r.member_index == index : r.result_index == index)) return 1;
      end
      return 0;
    endfunction

    function void focus_member(int index);
      logic [479:0] bucket;
      logic [36:0]  entry;
      logic [127:0] word;
      logic [119:0] data;
      int           result;
      int           distance;
      int           count;
      int           hash;
      focus_bank_q.delete();
      focus_bucket_q.delete();
      focus_slot_q.delete();
      focus_hash_q.delete();
      for (int k = 0; k < 4; k++) begin
        foreach (universe_bucket[k][b]) begin
          bucket = model.bucket_data(k, universe_bucket[k][b]);
          for (int i = 0; i < SLOTS; i++) begin
            entry = bucket_entry(bucket, i);
            result = (int'(bucket[17:8]) + int'(entry[36:31])) % 1024;
            if (entry[30:29] == 2'd2 && model.result_table.exists(result)) begin
              word = model.result_table[result];
              void'(decode128(word, data));
              distance = (index - int'(data[8:0]) + 512) % 512;
              count = int'(data[18:9]);
              if ((count == 0 && distance == 0) || (count > distance)) begin
                hash = (count == 0) ? int'(random32() & 32'hffff) : (distance * 65536 + count - 1) / count;
                if (hash <= 65535 && (int'(data[8:0]) + ((hash * count) >>> 16)) % 512 == index &&
                    entry_reaches(k, universe_bucket[k][b], i, hash, 1, index)) begin
                  focus_bank_q.push_back(k);
                  focus_bucket_q.push_back(universe_bucket[k][b]);
                  focus_slot_q.push_back(i);
                  focus_hash_q.push_back(hash);
                end
              end
            end
          end
        end
      end
      focus_kind = FOCUS_MEMBER;
      focus_index = index;
    endfunction

    // Lookups that make sure the words they read are written
    task push_lookup(lookup_t q);
      lookup_result_t r;
      for (int attempt = 0; attempt < 4; attempt++) begin
        r = model.lookup(q);
        if (!r.unknown) break;
        if (r.member_index >= 0 && !model.member_table.exists(r.member_index)) begin
          table_write(TARGET_MEMBER, r.member_index, random120());
        end else if (r.result_index >= 0 && !model.result_table.exists(r.result_index)) begin
          table_write(TARGET_RESULT, r.result_index, random120());
        end else begin
          fail($sformatf("bench: planned lookup reads an unwritten word (%s)", r.unknown_word));
        end
      end
      if (r.unknown || r.ambiguous) fail($sformatf("bench: planned lookup reads an unwritten word (%s)", r.unknown_word));
      lookup_q.push_back(q);
    endtask

    task wait_lookups();
      int guard;
      guard = 0;
      while (lookup_q.size() > 0) begin
        @(posedge vif.core_clk);
        guard++;
        if (guard > 50000) fail("bench: planned lookups never accepted");
      end
    endtask

    function lookup_t lookup_of(int bucket0, int bucket1, int bucket2, int bucket3,
                                          logic [127:0] dest, int vrf, int hash);
      lookup_t q;
      q.dest = dest;
      q.vrf = 8'(vrf);
      q.hash = 16'(hash);
      q.tag = random32();
      q.bucket = {8'(bucket3), 8'(bucket2), 8'(bucket1), 8'(bucket0)};
      return q;
    endfunction

    function lookup_t empty_lookup(int vrf, int hash);
      return lookup_of(empty_bucket[0], empty_bucket[1], empty_bucket[2], empty_bucket[3], random128(), vrf, hash);
    endfunction

    // Workload: one lookup per cycle after the tables are filled
    task test_workload();
      lookup_t q;
      real     rate;
      setup_tables(6, 40, 16, 6);
      wait_core(30);
      q = generate_lookup();
      push_lookup(q);
      wait_lookups();
      wait_core(LATENCY + 4);
      $display("FIGURE latency_cycles %0d", latency_last);
      measure = 1;
      measure_count = 0;
      lookup_mode = MODE_STREAM;
      wait_core(4000);
      lookup_mode = MODE_IDLE;
      wait_core(2);
      measure = 0;
      rate = real'(measure_count) / (measure_last - measure_first + core_period);
      $display("FIGURE glookups_per_s %0.3f", rate);
      $display("FIGURE workload_start_ns %0.1f", measure_first);
      $display("FIGURE workload_end_ns %0.1f", measure_last + core_period);
    endtask

    function int pool_result();
      return (result_base + random_below(result_size)) % 1024;
    endfunction

    function int pool_member();
      return (member_base + random_below(member_size)) % 512;
    endfunction

    // Rewrite one word of a table under a stream of lookups that read it
    task rewrite_word(int kind, int choice);
      int           target;
      int           bank;
      int           word;
      int           index;
      int           vrf;
      logic [479:0] bucket;
      case (kind)
        0: begin
          target = choice;
          bank = target / 4;
          word = target % 4;
          index = universe_bucket[bank][random_below(universe_bucket[bank].size())];
          bucket = make_bucket();
          focus_kind = FOCUS_BUCKET;
          focus_bank = bank;
          focus_index = index;
          table_write(target, index | (random_below(4) << 8), bucket[120 * word +: 120]);
        end
        1: begin
          index = pool_result();
          focus_result(index);
          table_write(TARGET_RESULT, index, make_result_word());
        end
        2: begin
          index = pool_member();
          focus_member(index);
          table_write(TARGET_MEMBER, index | (random_below(2) << 9), random120());
        end
        3: begin
          vrf = universe_vrf[random_below(universe_vrf.size())];
          focus_kind = FOCUS_DEFAULT;
          focus_index = vrf;
          table_write(TARGET_DEFAULT, vrf | (random_below(4) << 8), (random120() & ~120'h7ffffff) | 120'(make_default(!in_list(vrf, invalid_vrf))));
        end
        4: begin
          focus_kind = FOCUS_EXCEPTION;
          table_write(TARGET_EXCEPTION, random_below(1024), random120(), random32());
        end
        default: begin
          bank = random_below(4);
          index = universe_bucket[bank][random_below(universe_bucket[bank].size())];
          focus_kind = FOCUS_BUCKET;
          focus_bank = bank;
          focus_index = index;
          write_bucket(bank, index, make_bucket());
        end
      endcase
    endtask

    // Writes between lookups to every table, over words that hold data
    task test_writes();
      logic [31:0] counts0;
      logic [31:0] counts1;
      setup_tables(3, 24, 12, 4);
      lookup_mode = MODE_STREAM;
      focus_percent = 70;
      for (int n = 0; n < 60; n++) begin
        if (n < 16) rewrite_word(0, n);
        else if (n < 21) rewrite_word(n - 16, random_below(16));
        else rewrite_word(random_below(6), random_below(16));
        wait_core(5 + random_below(25));
        focus_kind = FOCUS_NONE;
        if (n % 4 == 3) lookup_mode = chance(50) ? MODE_GAPS : MODE_STREAM;
      end
      // Every common-prefix length from 0 to 136, one bank after another
      lookup_mode = MODE_GAPS;
      lookup_gap_percent = 30;
      for (int prefix = 0; prefix <= 136; prefix++) begin
        logic [479:0] bucket;
        int           bank;
        int           index;
        bank = prefix % 4;
        index = universe_bucket[bank][0];
        bucket = model.bucket_data(bank, index);
        bucket[7:0] = 8'(prefix);
        focus_kind = FOCUS_BUCKET;
        focus_bank = bank;
        focus_index = index;
        table_write(4 * bank, index, bucket[119:0]);
        focused_lookups(3);
      end
      focus_kind = FOCUS_NONE;
      lookup_mode = MODE_IDLE;
      address_buckets();
      every_default();
      lookup_mode = MODE_STREAM;
      wait_core(200);
      counter_read(counts0, counts1);
    endtask

    // A bucket of eight-bit entries under a prefix of 96 bits
    function logic [479:0] octet_bucket(int prefix, int base, int octets [$], int kinds [$], int offsets [$]);
      logic [479:0] bucket;
      bucket = '0;
      bucket[7:0] = 8'(prefix);
      bucket[17:8] = 10'(base);
      foreach (octets[i]) begin
        bucket[36 + 37 * i +: 37] = make_entry({8'(octets[i]), 16'(random32())}, 8, kinds[i], offsets[i]);
      end
      return bucket;
    endfunction

    function logic [127:0] ipv4(logic [31:0] address);
      return {80'd0, 16'hffff, address};
    endfunction

    function logic [119:0] group_word(int base, int count);
      logic [119:0] word;
      word = random120();
      word[8:0] = 9'(base);
      word[18:9] = 10'(count);
      return word;
    endfunction

    // ECMP groups, defaults, ties and the exception adjacency
    task test_ecmp();
      int           group_bucket;
      int           tie_bucket [4];
      int           octets [$];
      int           kinds [$];
      int           offsets [$];
      int           counts [8];
      int           bases [8];
      int           hashes [$];
      int           vrf_record;
      int           vrf_group;
      int           vrf_none;
      logic [479:0] bucket;
      logic [26:0]  word;
      logic [31:0]  counts0;
      logic [31:0]  counts1;
      lookup_t      q;

      setup_tables(2, 16, 8, 3);

      // Groups at result indices 1020 to 1023 and 0 to 4, across the wrap
      counts = '{1, 512, 0, 512, 3, 511, 0, 2};
      bases = '{0, 0, 0, 511, 0, 0, 0, 510};
      bases[0] = random_below(512);
      bases[1] = random_below(512);
      bases[2] = random_below(512);
      bases[4] = random_below(512);
      for (int s = 0; s < 8; s++) begin
        octets.push_back(10 + s);
        kinds.push_back(s == 6 ? 1 : 2);
        offsets.push_back(s < 3 ? s : s + 2);
      end
      for (int s = 0; s < 8; s++) begin
        table_write(TARGET_RESULT, (1020 + offsets[s]) % 1024, group_word(bases[s], counts[s]));
      end
      do group_bucket = random_below(256); while (group_bucket == empty_bucket[1] || in_list(group_bucket, universe_bucket[1]));
      write_bucket(1, group_bucket, octet_bucket(96, 1020, octets, kinds, offsets));

      hashes = '{0, 65535, 32768, 32767, 1, 128, 65408};
      for (int s = 0; s < 8; s++) begin
        for (int h = 0; h < hashes.size() + 3; h++) begin
          q = lookup_of(empty_bucket[0], group_bucket, empty_bucket[2], empty_bucket[3],
                        ipv4({8'(10 + s), random32()[23:0]}), universe_vrf[0],
                        h < hashes.size() ? hashes[h] : int'(random32() & 32'hffff));
          push_lookup(q);
        end
      end
      wait_lookups();

      // Defaults: a record, a group of 512 and a missing one
      vrf_record = universe_vrf[1];
      vrf_group = universe_vrf[2];
      vrf_none = universe_vrf[0];
      word = make_default(1);
      word[1] = 1'b0;
      word[11:2] = 10'(1020 + 6);
      table_write(TARGET_DEFAULT, vrf_record, 120'(word));
      word = make_default(1);
      word[1] = 1'b1;
      word[11:2] = 10'(1021);
      table_write(TARGET_DEFAULT, vrf_group, 120'(word));
      word = make_default(0);
      table_write(TARGET_DEFAULT, vrf_none, 120'(word));
      invalid_vrf.delete();
      invalid_vrf.push_back(vrf_none);
      for (int h = 0; h < hashes.size(); h++) begin
        push_lookup(empty_lookup(vrf_record, hashes[h]));
        push_lookup(empty_lookup(vrf_group, hashes[h]));
        push_lookup(empty_lookup(vrf_none, hashes[h]));
      end
      wait_lookups();
      table_write(TARGET_EXCEPTION, 0, random120(), 0);
      for (int h = 0; h < 4; h++) push_lookup(empty_lookup(vrf_none, h));
      table_write(TARGET_EXCEPTION, 0, random120(), 0, 0);
      for (int h = 0; h < 4; h++) push_lookup(empty_lookup(vrf_none, h));
      wait_lookups();
      wait_idle();

      // Groups of random size under random hashes
      for (int g = 0; g < 30; g++) begin
        int count;
        int base;
        count = (g < 4) ? (g == 0 ? 1 : g == 1 ? 512 : g == 2 ? 256 : 511) : 1 + random_below(512);
        base = random_below(512);
        table_write(TARGET_RESULT, 1021, group_word(base, count));
        for (int h = 0; h < 4; h++) begin
          q = lookup_of(empty_bucket[0], group_bucket, empty_bucket[2], empty_bucket[3],
                        ipv4({8'd11, random32()[23:0]}), universe_vrf[0],
                        h == 0 ? 65535 : int'(random32() & 32'hffff));
          push_lookup(q);
        end
      end
      wait_lookups();

      // Banks of equal matched length: banks 0 and 2 at 112, banks 1 and 3 at 120
      for (int k = 0; k < 4; k++) begin
        do tie_bucket[k] = random_below(256); while (tie_bucket[k] == empty_bucket[k] || in_list(tie_bucket[k], universe_bucket[k]) || (k == 1 && tie_bucket[k] == group_bucket));
        bucket = '0;
        bucket[7:0] = 8'(k == 0 ? 100 : k == 2 ? 104 : k == 1 ? 98 : 104);
        bucket[17:8] = 10'((result_base + k) % 1024);
        write_bucket(k, tie_bucket[k], bucket);
      end
      for (int n = 0; n < 12; n++) begin
        logic [127:0] dest;
        dest = random128();
        for (int k = 0; k < 4; k++) begin
          bucket = '0;
          bucket[7:0] = 8'(k == 0 ? 100 : k == 2 ? 104 : k == 1 ? 98 : 104);
          bucket[17:8] = 10'((result_base + k) % 1024);
          // Equal entries in slots 3 and 9 of every bucket, the lower one wins
          for (int s = 0; s < SLOTS; s++) begin
            int length;
            length = (k == 0) ? 12 : (k == 2) ? 8 : (k == 1) ? 22 : 16;
            if (s == 3 || s == 9) begin
              bucket[36 + 37 * s +: 37] = make_entry({dest[127 - int'(bucket[7:0]) -: 24]}, length, 1, s % 4);
            end else begin
              bucket[36 + 37 * s +: 37] = make_entry(random32(), random_below(25), random_below(4), random_below(4));
            end
          end
          if (n % 3 == 0) begin
            // Entry lengths past 24 compare 24 bits and keep their own length
            bucket[36 + 37 * 10 +: 37] = make_entry({dest[127 - int'(bucket[7:0]) -: 24]}, 24 + n % 8, 1, 2);
          end
          write_bucket(k, tie_bucket[k], bucket);
        end
        push_lookup(lookup_of(tie_bucket[0], tie_bucket[1], tie_bucket[2], tie_bucket[3], dest, universe_vrf[1], random32()));
        push_lookup(lookup_of(tie_bucket[0], empty_bucket[1], tie_bucket[2], empty_bucket[3], dest, universe_vrf[1], random32()));
        push_lookup(lookup_of(empty_bucket[0], tie_bucket[1], empty_bucket[2], tie_bucket[3], dest, universe_vrf[1], random32()));
        wait_lookups();
      end

      // Matched length wraps past 255: a prefix of 250 with a 10-bit entry gives 4
      bucket = '0;
      bucket[7:0] = 8'd250;
      bucket[17:8] = 10'(result_base);
      bucket[36 +: 37] = make_entry(24'd0, 10, 1, 1);
      write_bucket(0, tie_bucket[0], bucket);
      bucket = '0;
      bucket[7:0] = 8'd0;
      bucket[17:8] = 10'(result_base);
      bucket[36 +: 37] = make_entry(24'h000000, 3, 1, 2);
      bucket[36 + 37 +: 37] = make_entry(24'h000000, 5, 1, 3);
      write_bucket(1, tie_bucket[1], bucket);
      for (int n = 0; n < 8; n++) begin
        logic [127:0] dest;
        dest = random128();
        dest[127 -: 5] = (n < 4) ? 5'b00011 : 5'b00000;
        push_lookup(lookup_of(tie_bucket[0], tie_bucket[1], empty_bucket[2], empty_bucket[3], dest, universe_vrf[1], random32()));
      end
      wait_lookups();
      every_length();
      bank_choice();

      lookup_mode = MODE_STREAM;
      wait_core(300);
      lookup_mode = MODE_IDLE;
      counter_read(counts0, counts1);
    endtask

    // Clean data of a stored word
    function logic [119:0] clean_data(logic [127:0] word);
      logic [119:0] data;
      void'(decode128(word, data));
      return data;
    endfunction

    function logic [31:0] single_flip(int data_bits, bit on_data);
      if (on_data) return {8'd0, 1'b1, 7'(random_below(data_bits)), 16'd0};
      return {8'(1 << random_below(data_bits == 27 ? 7 : 8)), 24'd0};
    endfunction

    function logic [31:0] double_flip(int data_bits, bit on_data);
      int first;
      int second;
      int checks;
      checks = (data_bits == 27) ? 7 : 8;
      if (on_data) return {8'(1 << random_below(checks)), 1'b1, 7'(random_below(data_bits)), 16'd0};
      first = random_below(checks);
      do second = random_below(checks); while (second == first);
      return {8'((1 << first) | (1 << second)), 24'd0};
    endfunction

    // The lookup reads the word that the focus names
    function bit uses_focus(lookup_t q, lookup_result_t r);
      case (focus_kind)
        FOCUS_BUCKET: return int'(q.bucket[8 * focus_bank +: 8]) == focus_index;
        FOCUS_RESULT: return r.result_index == focus_index;
        FOCUS_MEMBER: return r.member_index == focus_index;
        FOCUS_DEFAULT: return r.winner < 0 && int'(q.vrf) == focus_index;
        FOCUS_EXCEPTION: return r.exception;
        default: return 1;
      endcase
    endfunction

    task focused_lookups(int count);
      int saved_focus;
      int saved_miss;
      saved_focus = focus_percent;
      saved_miss = miss_percent;
      focus_percent = 100;
      miss_percent = 0;
      for (int n = 0; n < count; n++) begin
        lookup_t        q;
        lookup_result_t r;
        for (int attempt = 0; attempt < 64; attempt++) begin
          q = generate_lookup();
          r = model.lookup(q);
          if (uses_focus(q, r)) break;
        end
        if (!uses_focus(q, r)) fail($sformatf("bench: no lookup reads the focused word (focus %0d bank %0d index %0d, %0d entries)", focus_kind, focus_bank, focus_index, focus_bank_q.size()));
        push_lookup(q);
      end
      wait_lookups();
      focus_percent = saved_focus;
      miss_percent = saved_miss;
    endtask

    // A member word that some entry reaches, with its focus list set
    function int reachable_member();
      for (int attempt = 0; attempt < 64; attempt++) begin
        int index;
        index = pool_member();
        focus_member(index);
        if (focus_bank_q.size() > 0) return index;
      end
      return -1;
    endfunction

    function int reachable_result();
      for (int attempt = 0; attempt < 64; attempt++) begin
        int index;
        index = pool_result();
        focus_result(index);
        if (focus_bank_q.size() > 0) return index;
      end
      return -1;
    endfunction

    // Errors planted through the flip fields of every table
    task test_errors();
      int           bank;
      int           word;
      int           index;
      int           vrf;
      logic [119:0] data;
      logic [31:0]  counts0;
      logic [31:0]  counts1;
      logic [26:0]  default_data;
      logic [127:0] stored;

      setup_tables(2, 16, 8, 3);
      counter_clear();
      counter_read(counts0, counts1);

      // Bucket words of every bank
      for (int target = 0; target < 16; target++) begin
        bank = target / 4;
        word = target % 4;
        index = universe_bucket[bank][0];
        data = clean_data(model.bucket_table[lpm_core_model::bucket_key(bank, index, word)]);
        focus_kind = FOCUS_BUCKET;
        focus_bank = bank;
        focus_index = index;
        table_write(target, index, data, single_flip(120, target % 2 == 0));
        focused_lookups(5);
        table_write(target, index, data, double_flip(120, target % 2 == 0));
        focused_lookups(5);
        check_last_error(bank, index);
        if (target % 4 == 0) begin
          // A flip bit past the data flips nothing
          table_write(target, index, data, {8'd0, 1'b1, 7'(120 + random_below(8)), 16'd0});
          focused_lookups(3);
        end
        table_write(target, index, data, 0);
      end
      focus_kind = FOCUS_NONE;

      // Default words
      vrf = universe_vrf[universe_vrf.size() - 1];
      if (in_list(vrf, invalid_vrf)) begin
        default_data = make_default(1);
        invalid_vrf.delete(invalid_vrf.size() - 1);
        for (int i = 0; i < invalid_vrf.size(); i++) if (invalid_vrf[i] == vrf) invalid_vrf.delete(i);
        table_write(TARGET_DEFAULT, vrf, 120'(default_data));
      end
      void'(decode34(model.default_table[vrf], default_data));
      focus_kind = FOCUS_DEFAULT;
      focus_index = vrf;
      table_write(TARGET_DEFAULT, vrf, 120'(default_data), single_flip(27, 1));
      focused_lookups(4);
      table_write(TARGET_DEFAULT, vrf, 120'(default_data), single_flip(27, 0));
      focused_lookups(4);
      // Bit 31 of the check flip has no default check bit, and bits past 26 flip nothing
      table_write(TARGET_DEFAULT, vrf, 120'(default_data), {1'b1, 7'd0, 1'b1, 7'(27 + random_below(101)), 16'd0});
      focused_lookups(4);
      table_write(TARGET_DEFAULT, vrf, 120'(default_data), double_flip(27, 1));
      focused_lookups(4);
      check_last_error(TABLE_DEFAULT, vrf);
      table_write(TARGET_DEFAULT, vrf, 120'(default_data), double_flip(27, 0));
      focused_lookups(3);
      table_write(TARGET_DEFAULT, vrf, 120'(default_data), 0);

      // Result words
      index = reachable_result();
      if (index < 0) fail("bench: no entry reaches the result pool");
      data = clean_data(model.result_table[index]);
      table_write(TARGET_RESULT, index, data, single_flip(120, 1));
      focused_lookups(5);
      table_write(TARGET_RESULT, index, data, single_flip(120, 0));
      focused_lookups(3);
      table_write(TARGET_RESULT, index, data, double_flip(120, 1));
      focused_lookups(5);
      check_last_error(TABLE_RESULT, index);
      table_write(TARGET_RESULT, index, data, 0);

      // Member words
      index = reachable_member();
      if (index >= 0) begin
        data = clean_data(model.member_table[index]);
        table_write(TARGET_MEMBER, index, data, single_flip(120, 1));
        focused_lookups(5);
        table_write(TARGET_MEMBER, index, data, double_flip(120, 0));
        focused_lookups(5);
        check_last_error(TABLE_MEMBER, index);
        table_write(TARGET_MEMBER, index, data, 0);
      end else begin
        $display("lpm_tb: no group entry reaches the member pool with this seed");
      end
      focus_kind = FOCUS_NONE;

      // Two tables in one lookup: the lowest code is kept
      begin
        int           index1;
        int           index3;
        logic [119:0] data1;
        logic [119:0] data3;
        index1 = universe_bucket[1][0];
        index3 = universe_bucket[3][0];
        data1 = clean_data(model.bucket_table[lpm_core_model::bucket_key(1, index1, 2)]);
        data3 = clean_data(model.bucket_table[lpm_core_model::bucket_key(3, index3, 0)]);
        table_write(4 * 1 + 2, index1, data1, double_flip(120, 1));
        table_write(4 * 3 + 0, index3, data3, double_flip(120, 0));
        for (int n = 0; n < 4; n++) begin
          push_lookup(lookup_of(universe_bucket[0][0], index1, universe_bucket[2][0], index3, random128(), universe_vrf[0], random32()));
        end
        wait_lookups();
        check_last_error(1, index1);
        table_write(4 * 1 + 2, index1, data1, 0);
        for (int n = 0; n < 4; n++) begin
          push_lookup(lookup_of(universe_bucket[0][0], index1, universe_bucket[2][0], index3, random128(), universe_vrf[0], random32()));
        end
        wait_lookups();
        check_last_error(3, index3);
        table_write(4 * 3 + 0, index3, data3, 0);
      end

      // A corrected word in a lookup that also meets an uncorrectable one
      index = reachable_result();
      if (index >= 0) begin
        data = clean_data(model.result_table[index]);
        table_write(TARGET_RESULT, index, data, double_flip(120, 1));
        bank = focus_bank_q[0];
        word = random_below(4);
        begin
          int           other;
          logic [119:0] other_data;
          other = (bank + 1) % 4;
          other_data = clean_data(model.bucket_table[lpm_core_model::bucket_key(other, universe_bucket[other][0], word)]);
          table_write(4 * other + word, universe_bucket[other][0], other_data, single_flip(120, 1));
          focused_lookups(4);
          table_write(4 * other + word, universe_bucket[other][0], other_data, 0);
        end
        table_write(TARGET_RESULT, index, data, 0);
      end
      focus_kind = FOCUS_NONE;

      // Single errors at every bit position of the 128-bit code and the default word
      begin
        int           result_index;
        int           member_index;
        logic [119:0] result_data;
        logic [119:0] member_data;
        logic [31:0]  flip;
        result_index = reachable_result();
        member_index = reachable_member();
        result_data = (result_index >= 0) ? clean_data(model.result_table[result_index]) : '0;
        member_data = (member_index >= 0) ? clean_data(model.member_table[member_index]) : '0;
        for (int position = 0; position < 128; position++) begin
          flip = (position < 120) ? {8'd0, 1'b1, 7'(position), 16'd0} : {8'(1 << (position - 120)), 24'd0};
          if (position % 3 == 1 && result_index >= 0) focus_result(result_index);
          if (position % 3 == 2 && member_index >= 0) focus_member(member_index);
          if (position % 3 == 1 && result_index >= 0 && focus_bank_q.size() > 0) begin
            table_write(TARGET_RESULT, result_index, result_data, flip);
          end else if (position % 3 == 2 && member_index >= 0 && focus_bank_q.size() > 0) begin
            table_write(TARGET_MEMBER, member_index, member_data, flip);
          end else begin
            bank = position % 4;
            word = (position / 4) % 4;
            index = universe_bucket[bank][0];
            data = clean_data(model.bucket_table[lpm_core_model::bucket_key(bank, index, word)]);
            focus_kind = FOCUS_BUCKET;
            focus_bank = bank;
            focus_index = index;
            table_write(4 * bank + word, index, data, flip);
          end
          focused_lookups(2);
        end
        if (result_index >= 0) table_write(TARGET_RESULT, result_index, result_data, 0);
        if (member_index >= 0) table_write(TARGET_MEMBER, member_index, member_data, 0);
        for (int k = 0; k < 4; k++) begin
          for (int w = 0; w < 4; w++) begin
            table_write(4 * k + w, universe_bucket[k][0],
                        clean_data(model.bucket_table[lpm_core_model::bucket_key(k, universe_bucket[k][0], w)]), 0);
          end
        end
        focus_kind = FOCUS_DEFAULT;
        focus_index = vrf;
        for (int position = 0; position < 34; position++) begin
          flip = (position < 27) ? {8'd0, 1'b1, 7'(position), 16'd0} : {8'(1 << (position - 27)), 24'd0};
          table_write(TARGET_DEFAULT, vrf, 120'(default_data), flip);
          focused_lookups(2);
        end
        table_write(TARGET_DEFAULT, vrf, 120'(default_data), 0);
        focus_kind = FOCUS_NONE;
      end
      sweep_syndromes();

      lookup_mode = MODE_STREAM;
      wait_core(200);
      lookup_mode = MODE_IDLE;
      counter_read(counts0, counts1);
      counter_clear();
      counter_read(counts0, counts1);
      if (counts0 != 32'd0 || counts1[31:16] != 16'd0) fail($sformatf("counters not cleared: COUNTS0 %h COUNTS1 %h", counts0, counts1));
    endtask

    // Isolated lookups with random gaps, with write slots among them
    task test_gaps();
      int percents [5];
      setup_tables(3, 24, 12, 4);
      percents = '{3, 12, 35, 70, 95};
      lookup_mode = MODE_GAPS;
      for (int n = 0; n < 30; n++) begin
        lookup_gap_percent = percents[random_below(5)];
        rewrite_word(1 + random_below(5), random_below(16));
        focus_kind = FOCUS_NONE;
        wait_core(10 + random_below(80));
      end
      lookup_mode = MODE_IDLE;
      wait_core(30);
      for (int n = 0; n < 80; n++) begin
        push_lookup(generate_lookup());
        wait_lookups();
        wait_core(random_below(4) == 0 ? 0 : random_below(30));
      end
    endtask

    // Routes placed by a model of the pivot stage

    route_t       routes [$];
    int           pivot_bucket [int];
    int           bucket_fill [int];
    int           bucket_base [int];
    int           bank_buckets [4];
    int           route_results = 0;

    function logic [31:0] prefix_of(logic [31:0] address, int length);
      if (length == 0) return 32'd0;
      return address & ~((32'd1 << (32 - length)) - 32'd1);
    endfunction

    function int pivot_key(int bank, logic [31:0] address);
      return (bank << 24) | int'(bank == 0 ? 32'd0 : address >> (32 - 8 * bank));
    endfunction

    function int pivot_of(int bank, logic [31:0] address);
      int key;
      key = pivot_key(bank, address);
      return pivot_bucket.exists(key) ? pivot_bucket[key] : empty_bucket[bank];
    endfunction

    // Bank k holds IPv4 lengths 8k to 8k + 24 under a common prefix of 96 + 8k bits
    function bit place_route(int index, int forced_bank);
      int order [$];
      int bank;
      int key;
      int bucket;
      for (int k = 0; k < 4; k++) begin
        if (routes[index].length >= 8 * k && routes[index].length <= 8 * k + 24 && (forced_bank < 0 || forced_bank == k)) begin
          order.insert(random_below(order.size() + 1), k);
        end
      end
      foreach (order[i]) begin
        bank = order[i];
        key = pivot_key(bank, routes[index].address);
        if (!pivot_bucket.exists(key)) begin
          if (bank_buckets[bank] >= 20) continue;
          do bucket = random_below(256); while (bucket == empty_bucket[bank] || bucket_fill.exists((bank << 8) | bucket));
          pivot_bucket[key] = bucket;
          bucket_fill[(bank << 8) | bucket] = 0;
          bucket_base[(bank << 8) | bucket] = (result_base + route_results) % 1024;
          route_results += SLOTS;
          bank_buckets[bank]++;
        end
        bucket = pivot_bucket[key];
        if (bucket_fill[(bank << 8) | bucket] >= SLOTS) continue;
        routes[index].bank = bank;
        routes[index].bucket = bucket;
        routes[index].slot = bucket_fill[(bank << 8) | bucket];
        bucket_fill[(bank << 8) | bucket]++;
        return 1;
      end
      return 0;
    endfunction

    function bit route_exists(logic [31:0] address, int length);
      foreach (routes[i]) if (routes[i].address == address && routes[i].length == length) return 1;
      return 0;
    endfunction

    function int longest_route(logic [31:0] address);
      int best;
      best = -1;
      foreach (routes[i]) begin
        if (prefix_of(address, routes[i].length) == routes[i].address &&
            (best < 0 || routes[i].length > routes[best].length)) best = i;
      end
      return best;
    endfunction

    task check_route_key(logic [31:0] address, int vrf, logic [119:0] default_adjacency);
      lookup_t        q;
      lookup_result_t r;
      int             best;
      logic [119:0]   adjacency;
      logic [7:0]     length;
      bit             from_default;
      q = lookup_of(pivot_of(0, address), pivot_of(1, address), pivot_of(2, address), pivot_of(3, address),
                    ipv4(address), vrf, random32());
      r = model.lookup(q);
      best = longest_route(address);
      if (best >= 0) begin
        adjacency = routes[best].adjacency;
        length = 8'(96 + routes[best].length);
        from_default = 0;
      end else begin
        adjacency = default_adjacency;
        length = 0;
        from_default = 1;
      end
      if (r.unknown || r.adjacency != adjacency || r.length != length || r.from_default != from_default) begin
        fail($sformatf("bench: route table build for %0d.%0d.%0d.%0d gives length %0d, the route list gives %0d",
                       address[31:24], address[23:16], address[15:8], address[7:0], r.length, length));
      end
      push_lookup(q);
    endtask

    task test_routes();
      int           clusters [4];
      int           seconds [4];
      int           thirds [3];
      int           vrf;
      int           default_index;
      int           length;
      int           prefix;
      int           key;
      logic [31:0]  address;
      logic [119:0] default_adjacency;
      logic [479:0] bucket;
      route_t       route;
      lookup_t      q;
      lookup_result_t r;

      result_base = random_below(1024);
      result_size = 0;
      member_size = 0;
      for (int k = 0; k < 4; k++) begin
        universe_bucket[k].delete();
        empty_bucket[k] = random_below(256);
        bank_buckets[k] = 0;
      end
      table_write(TARGET_EXCEPTION, 0, random120(), 0);

      // Route list: three given routes and random ones in a few clusters
      clusters = '{10, 172, 192, 1 + random_below(223)};
      seconds = '{1, 9, 16, random_below(256)};
      thirds = '{2, 3, random_below(256)};
      route.adjacency = '0;
      route.bank = -1;
      route.bucket = -1;
      route.slot = -1;
      route.address = {8'd10, 8'd1, 8'd2, 8'd0};
      route.length = 24;
      routes.push_back(route);
      route.address = {8'd10, 8'd1, 8'd3, 8'd0};
      routes.push_back(route);
      route.address = {8'd10, 8'd9, 8'd0, 8'd0};
      route.length = 16;
      routes.push_back(route);
      if (!place_route(0, 1) || !place_route(1, 1) || !place_route(2, 2)) fail("bench: given routes not placed");
      for (int n = 0; n < 90; n++) begin
        address = {8'(clusters[random_below(4)]), 8'(seconds[random_below(4)]), 8'(thirds[random_below(3)]), 8'(random32())};
        length = chance(20) ? 1 + random_below(32) : 8 + random_below(25);
        route.address = prefix_of(address, length);
        route.length = length;
        if (route_exists(route.address, length)) continue;
        routes.push_back(route);
        if (!place_route(routes.size() - 1, -1)) void'(routes.pop_back());
      end
      foreach (routes[i]) routes[i].adjacency = random120();

      // Buckets and result words
      foreach (pivot_bucket[k]) begin
        int bank;
        int index;
        bank = k >> 24;
        index = pivot_bucket[k];
        bucket = '0;
        bucket[7:0] = 8'(96 + 8 * bank);
        bucket[17:8] = 10'(bucket_base[(bank << 8) | index]);
        foreach (routes[i]) begin
          if (routes[i].bank == bank && routes[i].bucket == index) begin
            logic [23:0] suffix;
            suffix = '0;
            for (int j = 0; j < 24; j++) begin
              if (8 * bank + j < 32) suffix[23 - j] = routes[i].address[31 - 8 * bank - j];
            end
            bucket[36 + 37 * routes[i].slot +: 37] = make_entry(suffix, routes[i].length - 8 * bank, 1, routes[i].slot);
            table_write(TARGET_RESULT, (bucket_base[(bank << 8) | index] + routes[i].slot) % 1024, routes[i].adjacency);
          end
        end
        write_bucket(bank, index, bucket);
        universe_bucket[bank].push_back(index);
      end
      for (int k = 0; k < 4; k++) write_bucket(k, empty_bucket[k], '0);

      // One VRF with a default record
      vrf = random_below(256);
      universe_vrf.delete();
      invalid_vrf.delete();
      universe_vrf.push_back(vrf);
      default_index = (result_base + 1023) % 1024;
      default_adjacency = random120();
      table_write(TARGET_RESULT, default_index, default_adjacency);
      table_write(TARGET_DEFAULT, vrf, {93'd0, 15'(random32()), 10'(default_index), 1'b0, 1'b1});
      $display("lpm_tb: %0d routes in %0d, %0d, %0d and %0d buckets", routes.size(),
               bank_buckets[0], bank_buckets[1], bank_buckets[2], bank_buckets[3]);

      // Key 10.9.9.9 must take the /16 of bank 2, not the /24s of bank 1
      address = {8'd10, 8'd9, 8'd9, 8'd9};
      q = lookup_of(pivot_of(0, address), pivot_of(1, address), pivot_of(2, address), pivot_of(3, address),
                    ipv4(address), vrf, 0);
      r = model.lookup(q);
      if (longest_route(address) < 0 || routes[longest_route(address)].length < 16 || r.length < 8'd112) begin
        fail("bench: key 10.9.9.9 does not resolve to 10.9.0.0/16 or longer in the built tables");
      end
      check_route_key(address, vrf, default_adjacency);
      check_route_key({8'd10, 8'd1, 8'd2, 8'd77}, vrf, default_adjacency);
      check_route_key({8'd10, 8'd1, 8'd3, 8'd200}, vrf, default_adjacency);
      check_route_key({8'd10, 8'd1, 8'd4, 8'd1}, vrf, default_adjacency);
      wait_lookups();

      // Keys inside every route, in the clusters and anywhere
      foreach (routes[i]) begin
        for (int n = 0; n < 2; n++) begin
          address = routes[i].address | (random32() & ((routes[i].length == 0) ? 32'hffffffff : ((32'd1 << (32 - routes[i].length)) - 1)));
          check_route_key(address, vrf, default_adjacency);
        end
        if (i % 8 == 7) wait_lookups();
      end
      for (int n = 0; n < 160; n++) begin
        address = {8'(clusters[random_below(4)]), 8'(seconds[random_below(4)]), 8'(thirds[random_below(3)]), 8'(random32())};
        if (n % 4 == 3) address = random32();
        check_route_key(address, vrf, default_adjacency);
        if (n % 16 == 15) wait_lookups();
      end
      wait_lookups();
    endtask

    task expect_status(logic [1:0] status, logic [1:0] expected, string what);
      if (status != expected) fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
    endtask

    // Ring protocol
    task test_ring();
      logic [119:0] result_word;
      logic [1:0]  status;
      logic [31:0] value;
      logic [63:0] response;
      int          tickets [8];
      logic [31:0] parts [4];
      int          address;

      setup_tables(1, 8, 4, 2);
      lookup_mode = MODE_GAPS;
      lookup_gap_percent = 30;
      ring_fill = FILL_MIXED;

      // Staging registers read back
      wait_idle();
      result_word = make_result_word();
      for (int i = 0; i < 4; i++) begin
        parts[i] = (i < 3) ? result_word[32 * i +: 32] : {8'(random32()), result_word[119:96]};
        ring_access(1, 8'(i), parts[i], status, value);
        expect_status(status, STATUS_OK, "staging write");
        ring_access(0, ADDR_STATUS, random32(), status, value);
      end
      for (int i = 0; i < 4; i++) ring_access(0, 8'(i), random32(), status, value);
      ring_access(0, ADDR_COMMAND, random32(), status, value);

      // Second command while one is outstanding
      ring_send(request_word(1, ADDR_COMMAND, command_word(TARGET_RESULT, pool_result(), 0)), tickets[0]);
      ring_send(request_word(1, ADDR_COMMAND, command_word(TARGET_MEMBER, pool_member(), 0)), tickets[1]);
      ring_send(request_word(0, ADDR_STATUS, random32()), tickets[2]);
      ring_send(request_word(1, ADDR_COMMAND, command_word(TARGET_COUNTER_READ, 0, 0)), tickets[3]);
      ring_send(request_word(0, ADDR_COMMAND, random32()), tickets[4]);
      for (int i = 0; i < 5; i++) begin
        ring_wait(tickets[i], response);
        if (i == 1 || i == 3) expect_status(response[55:54], STATUS_RETRY, "second command while busy");
      end
      wait_idle();

      // Staging while a command is outstanding clears the staged parts
      ring_send(request_word(1, ADDR_COMMAND, command_word(TARGET_RESULT, pool_result(), 0)), tickets[0]);
      ring_send(request_word(1, 8'(2), random32()), tickets[1]);
      ring_send(request_word(0, ADDR_STATUS, random32()), tickets[2]);
      ring_send(request_word(1, 8'(0), random32()), tickets[3]);
      for (int i = 0; i < 4; i++) begin
        ring_wait(tickets[i], response);
        if (i == 1 || i == 3) expect_status(response[55:54], STATUS_RETRY, "staging while busy");
      end
      wait_idle();
      ring_access(1, ADDR_COMMAND, command_word(TARGET_RESULT, pool_result(), 0), status, value);
      expect_status(status, STATUS_ERROR, "command with no staged parts");
      for (int i = 0; i < 4; i++) begin
        if (i == 2) continue;
        ring_access(1, 8'(i), parts[i], status, value);
      end
      ring_access(1, ADDR_COMMAND, command_word(random_below(16), universe_bucket[0][0], 0), status, value);
      expect_status(status, STATUS_ERROR, "command with three staged parts");
      ring_access(1, ADDR_COMMAND, command_word(TARGET_EXCEPTION, 0, 0), status, value);
      expect_status(status, STATUS_ERROR, "exception adjacency with three staged parts");
      ring_access(1, 8'(2), parts[2], status, value);
      ring_access(0, ADDR_STATUS, random32(), status, value);
      ring_access(1, ADDR_COMMAND, command_word(TARGET_EXCEPTION, 0, 0), status, value);
      expect_status(status, STATUS_OK, "command after restaging");
      wait_idle();

      // Counter commands need no staged parts
      ring_send(request_word(1, ADDR_COMMAND, command_word(TARGET_RESULT, pool_result(), 0)), tickets[0]);
      ring_send(request_word(1, 8'(1), random32()), tickets[1]);
      ring_wait(tickets[0], response);
      ring_wait(tickets[1], response);
      wait_idle();
      counter_read(parts[0], parts[1]);
      counter_clear();

      // Targets 22 to 31 and bad addresses
      stage_word(make_result_word());
      for (int target = 22; target < 32; target++) begin
        ring_access(1, ADDR_COMMAND, command_word(target, random_below(1024), random32()), status, value);
        expect_status(status, STATUS_ERROR, "refused target");
      end
      for (int n = 0; n < 12; n++) begin
        address = (n == 0) ? 8 : (n == 1) ? 255 : 8 + random_below(248);
        ring_access(n % 2, 8'(address), random32(), status, value);
        expect_status(status, STATUS_ERROR, "unmapped address");
      end
      for (int a = ADDR_STATUS; a <= ADDR_COUNTS1; a++) begin
        ring_access(1, 8'(a), random32(), status, value);
        expect_status(status, STATUS_ERROR, "write to a read-only register");
      end
      ring_access(0, ADDR_STATUS, random32(), status, value);

      // Every register reads while a command is outstanding
      ring_send(request_word(1, ADDR_COMMAND, command_word(TARGET_MEMBER, pool_member(), 0)), tickets[0]);
      for (int a = 0; a < 8; a++) ring_send(request_word(0, 8'(a), random32()), tickets[a == 0 ? 1 : 2]);
      wait_idle();
      ring_response.delete();

      // Words of other nodes in every slot while commands complete
      ring_fill = FILL_FULL;
      for (int n = 0; n < 8; n++) begin
        rewrite_word(random_below(6), random_below(16));
        focus_kind = FOCUS_NONE;
      end
      counter_read(parts[0], parts[1]);

      // Answers and foreign words pass unchanged, and an idle ring holds its last word
      for (int n = 0; n < 24; n++) begin
        case (n % 4)
          0: ring_send({vif.ring_node, 1'b1, random32()[24:0], random32()}, tickets[0]);
          1: ring_send({other_node(), 1'b0, random32()[24:0], random32()}, tickets[0]);
          2: ring_send({other_node(), 58'h3ffffffffffffff}, tickets[0]);
          default: ring_send({other_node(), 58'd0}, tickets[0]);
        endcase
      end
      wait_ring(30);
      ring_fill = FILL_IDLE;
      wait_ring(30);
      ring_fill = FILL_MIXED;
      wait_ring(30);
    endtask

    // Core reset alone, in mid-traffic
    task test_core_reset();
      logic [1:0]  status;
      logic [31:0] value;
      logic [31:0] counts0;
      logic [31:0] counts1;
      setup_tables(3, 24, 12, 4);
      ring_fill = FILL_MIXED;
      lookup_mode = MODE_STREAM;

      // Minimum length under a full stream, the ring answering meanwhile
      wait_core(40 + random_below(40));
      core_reset_pulse(32, 0);
      for (int i = 0; i < 4; i++) ring_access(0, 8'(random_below(8)), random32(), status, value);
      while (core_reset_remaining > 0) @(posedge vif.core_clk);
      wait_core(60);
      counter_read(counts0, counts1);

      // A command taken during the core reset waits for its end
      wait_core(random_below(20));
      core_reset_pulse(32, 0);
      wait_core(2);
      rewrite_word(random_below(6), random_below(16));
      wait_core(60);
      focus_kind = FOCUS_NONE;

      // A longer reset under random gaps, then one that starts right after another
      lookup_mode = MODE_GAPS;
      lookup_gap_percent = 60;
      wait_core(random_below(30));
      core_reset_pulse(45);
      lookup_mode = MODE_STREAM;
      core_reset_pulse(32, 0);
      while (core_reset_remaining > 0) @(posedge vif.core_clk);
      wait_core(1 + random_below(6));
      core_reset_pulse(32);
      wait_core(100);

      // Resets at each phase of the output stream
      for (int n = 0; n < 6; n++) begin
        wait_core(18 + random_below(20));
        core_reset_pulse(32 + random_below(3));
        wait_core(20);
      end
      counter_read(counts0, counts1);
    endtask

    // Ring reset alone, in mid-traffic
    task test_ring_reset();
      int          target;
      int          index;
      logic [1:0]  status;
      logic [31:0] value;
      logic [31:0] counts0;
      logic [31:0] counts1;
      int          tickets [4];
      logic [63:0] response;
      setup_tables(2, 16, 8, 3);
      lookup_mode = MODE_STREAM;
      ring_fill = FILL_MIXED;
      wait_core(200);
      counter_read(counts0, counts1);
      stage_word(random120());

      // Minimum length, then an access in the first cycle after it
      wait_ring(random_below(8));
      ring_reset_pulse(8, 0);
      ring_send(request_word(1, 8'(0), random32()), tickets[0]);
      ring_send(request_word(0, ADDR_STATUS, random32()), tickets[1]);
      ring_send(request_word(0, ADDR_COUNTS0, random32()), tickets[2]);
      ring_send(request_word(0, ADDR_COUNTS1, random32()), tickets[3]);
      for (int i = 0; i < 4; i++) begin
        ring_wait(tickets[i], response);
        if (i == 0) expect_status(response[55:54], STATUS_OK, "first access after a ring reset");
      end
      ring_access(1, ADDR_COMMAND, command_word(TARGET_RESULT, pool_result(), 0), status, value);
      expect_status(status, STATUS_ERROR, "command after a ring reset forgot the staged parts");
      wait_ring(10);

      // Ring reset while a command is in the core
      for (int offset = 0; offset < 14; offset++) begin
        rewrite_word(offset < 6 ? offset : random_below(6), random_below(16));
        target = offset % 2 == 0 ? TARGET_RESULT : random_below(16);
        index = offset % 2 == 0 ? pool_result() : universe_bucket[target / 4 % 4][0];
        send_command_now(command_word(target, index, 0), word_for_target(target, index), tickets[0]);
        wait_ring(offset);
        ring_reset_pulse(8);
        collect(tickets[0]);
        wait_idle();
        wait_core(30);
        focus_kind = FOCUS_NONE;
      end

      // Longer reset under a full ring
      ring_fill = FILL_FULL;
      wait_ring(random_below(10));
      ring_reset_pulse(12);
      rewrite_word(1, 0);
      focus_kind = FOCUS_NONE;
      ring_fill = FILL_MIXED;
      counter_read(counts0, counts1);
      wait_core(100);
    endtask

    // Both resets from a random state, and resets during a ring-to-core transfer
    task both_resets(int skew);
      if (skew >= 0) begin
        ring_reset_request = 8;
        ring_reset_count++;
        wait_core(skew);
        core_reset_request = 32;
      end else begin
        core_reset_request = 32;
        wait_core(-skew);
        ring_reset_request = 8;
        ring_reset_count++;
      end
      wait_core(2);
      while (core_reset_request > 0 || ring_reset_request > 0 || core_reset_remaining > 0 || ring_reset_remaining > 0) @(posedge vif.core_clk);
      wait_core(8);
    endtask

    // Well-formed data for a target, so that later lookups read only written words
    function logic [119:0] word_for_target(int target, int index);
      logic [479:0] bucket;
      if (target < 16) begin
        bucket = make_bucket();
        return bucket[120 * (target % 4) +: 120];
      end
      if (target == TARGET_RESULT) return make_result_word();
      if (target == TARGET_DEFAULT) return 120'(make_default(!in_list(index, invalid_vrf)));
      return random120();
    endfunction

    // Send a command and return once it is on the ring, before the node has answered
    task send_command_now(logic [31:0] command, logic [119:0] data, output int ticket);
      wait_idle();
      if (command_target(command) <= TARGET_EXCEPTION) stage_word(data);
      wait_idle();
      ring_send(request_word(1, ADDR_COMMAND, command), ticket);
      while (ring_tx_q.size() > 0) @(posedge vif.core_clk);
      if (!cmd_pending) fail($sformatf("bench: command %h not taken by the node model", command));
    endtask

    task start_command(output int ticket);
      int kind;
      int target;
      int index;
      kind = random_below(6);
      target = kind == 0 ? TARGET_RESULT : kind == 1 ? TARGET_MEMBER : kind == 2 ? TARGET_EXCEPTION : random_below(16);
      index = kind == 0 ? pool_result() : kind == 1 ? pool_member() : universe_bucket[target / 4 % 4][random_below(universe_bucket[target / 4 % 4].size())];
      send_command_now(command_word(target, index, 0), word_for_target(target, index), ticket);
    endtask

    task collect(int ticket);
      logic [63:0] response;
      ring_wait(ticket, response);
      expect_status(response[55:54], STATUS_OK, "command");
    endtask

    task test_resets();
      int kind;
      int ticket;
      setup_tables(2, 16, 8, 3);
      lookup_mode = MODE_GAPS;
      lookup_gap_percent = 70;
      ring_fill = FILL_MIXED;

      // Random episodes at minimum length
      for (int n = 0; n < 12; n++) begin
        wait_core(random_below(60));
        kind = n % 3;
        if (kind == 0) core_reset_pulse(32);
        else if (kind == 1) ring_reset_pulse(8);
        else both_resets(random_below(9) - 4);
        wait_idle();
        recover_uncertain();
        if (chance(50)) rewrite_word(random_below(6), random_below(16));
        focus_kind = FOCUS_NONE;
      end

      // Ring reset, and both resets, in each ring cycle of a transfer
      for (int offset = 0; offset < 14; offset++) begin
        start_command(ticket);
        wait_ring(offset);
        ring_reset_pulse(8);
        collect(ticket);
        wait_idle();
        recover_uncertain();
        wait_core(20);
      end
      for (int offset = 0; offset < 14; offset++) begin
        start_command(ticket);
        wait_ring(offset);
        both_resets(offset % 3);
        collect(ticket);
        wait_idle();
        recover_uncertain();
        wait_core(20);
      end

      // Core reset in every third core cycle of a transfer
      for (int offset = 0; offset < 48; offset += 3) begin
        start_command(ticket);
        wait_core(offset);
        core_reset_pulse(32);
        collect(ticket);
        wait_idle();
        recover_uncertain();
        wait_core(10);
      end
      wait_core(100);
    endtask

    // Core reset in every cycle from command capture to acknowledge
    task test_reset_sweep();
      logic [1:0]   status;
      logic [31:0]  value;
      int           kind;
      int           target;
      int           index;
      int           vrf;
      logic [479:0] bucket;
      logic [119:0] data;
      int           ticket;

      setup_tables(2, 16, 8, 3);
      lookup_mode = MODE_GAPS;
      lookup_gap_percent = 60;
      for (int offset = 0; offset < 50; offset++) begin
        kind = offset % 5;
        focus_kind = FOCUS_NONE;
        case (kind)
          0: begin
            target = (offset / 5) % 16;
            index = universe_bucket[target / 4][random_below(universe_bucket[target / 4].size())];
            bucket = make_bucket();
            data = bucket[120 * (target % 4) +: 120];
          end
          1: begin
            target = TARGET_RESULT;
            index = reachable_result();
            if (index < 0) index = pool_result();
            data = make_result_word();
          end
          2: begin
            target = TARGET_MEMBER;
            index = reachable_member();
            if (index < 0) index = pool_member();
            data = random120();
          end
          3: begin
            target = TARGET_DEFAULT;
            index = universe_vrf[random_below(universe_vrf.size())];
            data = 120'(make_default(!in_list(index, invalid_vrf)));
          end
          default: begin
            target = TARGET_EXCEPTION;
            index = 0;
            data = random120();
          end
        endcase
        // The offset counts from the core cycle after the command is sent
        send_command_now(command_word(target, index, 0), data, ticket);
        wait_core(offset);
        core_reset_pulse(32);
        collect(ticket);
        wait_idle();
        if (kind == 0) begin
          focus_kind = FOCUS_BUCKET;
          focus_bank = target / 4;
          focus_index = index;
        end else if (kind == 3) begin
          focus_kind = FOCUS_DEFAULT;
          focus_index = index;
        end else if (kind == 4) begin
          focus_kind = FOCUS_EXCEPTION;
        end else if (kind == 1) begin
          focus_result(index);
        end else begin
          focus_member(index);
        end
        if (kind == 0 || kind >= 3 || focus_bank_q.size() > 0) focused_lookups(6);
        focus_kind = FOCUS_NONE;
      end
      wait_core(60);
    endtask

    // Targeted tables: spare indices, sensitive buckets and aimed keys

    function bit in_result_pool(int index);
      return ((index - result_base + 1024) % 1024) < result_size;
    endfunction

    function bit in_member_pool(int index);
      return ((index - member_base + 512) % 512) < member_size;
    endfunction

    // A bucket index that the generator never picks
    function int spare_bucket(int bank);
      int index;
      do index = random_below(256); while (index == empty_bucket[bank] || in_list(index, universe_bucket[bank]));
      return index;
    endfunction

    // A VRF with a valid default, for lookups that miss every bank
    function int valid_vrf();
      foreach (universe_vrf[i]) begin
        if (!in_list(universe_vrf[i], invalid_vrf)) return universe_vrf[i];
      end
      return -1;
    endfunction

    // Twelve full-length record entries with random suffixes. With zero
    // offsets under a base whose low six bits are zero, and records at the
    // base with each bit inverted, a wrong bit in any field but the reserved
    // one changes the result of a key aimed at its entry.
    function logic [479:0] full_bucket(int prefix, int base, bit zero_offsets);
      logic [479:0] bucket;
      bucket = '0;
      bucket[7:0] = 8'(prefix);
      bucket[17:8] = 10'(base);
      for (int s = 0; s < SLOTS; s++) begin
        bucket[36 + 37 * s +: 37] = make_entry(random32(), 24, 1, zero_offsets ? 0 : random_below(result_size / 2));
      end
      return bucket;
    endfunction

    // A lookup aimed at one slot of one bank, with the other banks empty
    function lookup_t slot_lookup(int bank, int index, int slot, int vrf);
      lookup_t      q;
      logic [479:0] bucket;
      q = empty_lookup(vrf, random32());
      q.bucket[8 * bank +: 8] = 8'(index);
      bucket = model.bucket_data(bank, index);
      q.dest = aim_key(q.dest, int'(bucket[7:0]), bucket_entry(bucket, slot));
      return q;
    endfunction

    // The slot that holds a bit of a bucket word, any slot for the header
    function int slot_of_bit(int word, int position);
      int b;
      b = 120 * word + position;
      if (b < 36) return random_below(SLOTS);
      return (b - 36) / 37;
    endfunction

    // Aligned key bits L to L + 23, zero past the key's end
    function logic [23:0] aligned_bits(logic [127:0] dest, int prefix);
      logic [23:0] bits;
      for (int j = 0; j < 24; j++) bits[23 - j] = key_bit(dest, prefix + j);
      return bits;
    endfunction

    // Flip fields for every nonzero syndrome of the 128-bit code: each data
    // bit, each check bit, and a data bit with a check bit for every even one
    logic [31:0] syndrome_flips [$];

    function void build_syndrome_flips();
      int pairs [$];
      syndrome_flips.delete();
      for (int i = 0; i < 120; i++) syndrome_flips.push_back({8'd0, 1'b1, 7'(i), 16'd0});
      for (int j = 0; j < 8; j++) syndrome_flips.push_back({8'(1 << j), 24'd0});
      for (int s = 1; s < 256; s++) begin
        if ($countones(s[7:0]) % 2 != 0) continue;
        pairs.delete();
        for (int i = 0; i < 120; i++) begin
          for (int j = 0; j < 8; j++) begin
            if ((column8[i] ^ 8'(1 << j)) == s[7:0]) pairs.push_back(i * 8 + j);
          end
        end
        if (pairs.size() == 0) fail($sformatf("bench: no data and check bit pair gives syndrome %h", s));
        begin
          int pick;
          pick = pairs[random_below(pairs.size())];
          syndrome_flips.push_back({8'(1 << (pick % 8)), 1'b1, 7'(pick / 8), 16'd0});
        end
      end
    endfunction

    // Every syndrome in every bucket word of every bank, in a result record and in a member record
    task sweep_syndromes();
      int           vrf;
      int           group_vrf;
      int           base;
      int           index [4];
      int           result_index;
      int           group_index;
      int           member_index;
      int           indices [$];
      int           order [$];
      logic [119:0] data;
      logic [31:0]  flip;
      logic [26:0]  word;
      lookup_t      q;

      build_syndrome_flips();
      vrf = valid_vrf();
      if (vrf < 0) fail("bench: no VRF with a valid default");

      // Result words at a base and at the base with each of its bits inverted
      for (int m = 0; m < 16; m++) order.insert(random_below(order.size() + 1), m);
      base = -1;
      foreach (order[n]) begin
        bit clash;
        clash = in_result_pool(64 * order[n]);
        for (int b = 0; b < 10; b++) if (in_result_pool((64 * order[n]) ^ (1 << b))) clash = 1;
        if (!clash) begin
          base = 64 * order[n];
          break;
        end
      end
      if (base < 0) fail("bench: no result base clear of the pool");
      indices.push_back(base);
      for (int b = 0; b < 10; b++) indices.push_back(base ^ (1 << b));
      foreach (indices[i]) table_write(TARGET_RESULT, indices[i], random120());
      result_index = base;

      // Clean words in the rest of the result and member tables, so that
      // CORRECTED is exact even where a lookup meets an uncorrectable word
      for (int i = 0; i < 1024; i++) if (!model.result_table.exists(i)) table_write(TARGET_RESULT, i, random120());
      for (int i = 0; i < 512; i++) if (!model.member_table.exists(i)) table_write(TARGET_MEMBER, i, random120());
      if (!model.results_clean()) fail("bench: result or member words still hold errors before the sweep");

      // Bucket words
      for (int k = 0; k < 4; k++) begin
        index[k] = spare_bucket(k);
        write_bucket(k, index[k], full_bucket(random_below(105), base, 1));
      end
      for (int target = 0; target < 16; target++) begin
        int bank;
        int w;
        bank = target / 4;
        w = target % 4;
        data = clean_data(model.bucket_table[lpm_core_model::bucket_key(bank, index[bank], w)]);
        foreach (syndrome_flips[n]) begin
          flip = syndrome_flips[n];
          table_write(target, index[bank], data, flip);
          push_lookup(slot_lookup(bank, index[bank], flip[23] ? slot_of_bit(w, int'(flip[22:16])) : 3 * w, vrf));
          wait_lookups();
        end
        check_last_error(bank, index[bank]);
        table_write(target, index[bank], data, 0);
      end

      // Result record, reached through bank 0
      data = clean_data(model.result_table[result_index]);
      foreach (syndrome_flips[n]) begin
        table_write(TARGET_RESULT, result_index, data, syndrome_flips[n]);
        push_lookup(slot_lookup(0, index[0], random_below(SLOTS), vrf));
        wait_lookups();
      end
      check_last_error(TABLE_RESULT, result_index);
      table_write(TARGET_RESULT, result_index, data, 0);

      // Member record, reached through a group default of one member
      do group_index = random_below(1024); while (in_result_pool(group_index) || in_list(group_index, indices));
      do member_index = random_below(512); while (in_member_pool(member_index));
      do group_vrf = random_below(256); while (in_list(group_vrf, universe_vrf));
      table_write(TARGET_RESULT, group_index, group_word(member_index, 1));
      word = make_default(1);
      word[1] = 1'b1;
      word[11:2] = 10'(group_index);
      table_write(TARGET_DEFAULT, group_vrf, 120'(word));
      data = random120();
      table_write(TARGET_MEMBER, member_index, data);
      foreach (syndrome_flips[n]) begin
        table_write(TARGET_MEMBER, member_index, data, syndrome_flips[n]);
        push_lookup(empty_lookup(group_vrf, random32()));
        wait_lookups();
      end
      check_last_error(TABLE_MEMBER, member_index);
      table_write(TARGET_MEMBER, member_index, data, 0);
      push_lookup(empty_lookup(group_vrf, random32()));
      wait_lookups();
    endtask

    // Buckets at an index and at that index with each bit inverted, in every
    // bank, so that a stuck address bit at any macro folds two of them
    task address_buckets();
      int           vrf;
      int           first;
      int           indices [$];
      logic [479:0] bucket;
      vrf = valid_vrf();
      if (vrf < 0) fail("bench: no VRF with a valid default");
      for (int k = 0; k < 4; k++) begin
        bit clash;
        do begin
          first = random_below(256);
          indices.delete();
          indices.push_back(first);
          for (int b = 0; b < 8; b++) indices.push_back(first ^ (1 << b));
          clash = 0;
          foreach (indices[i]) if (indices[i] == empty_bucket[k] || in_list(indices[i], universe_bucket[k])) clash = 1;
        end while (clash);
        foreach (indices[i]) begin
          bucket = full_bucket(random_below(105), (result_base + random_below(result_size / 2)) % 1024, 0);
          write_bucket(k, indices[i], bucket);
        end
        // One slot held wholly in each macro word
        foreach (indices[i]) begin
          push_lookup(slot_lookup(k, indices[i], 1, vrf));
          push_lookup(slot_lookup(k, indices[i], 4, vrf));
          push_lookup(slot_lookup(k, indices[i], 7, vrf));
          push_lookup(slot_lookup(k, indices[i], 10, vrf));
        end
        wait_lookups();
      end
    endtask

    // A distinct default in every VRF, 0 to 255, then a lookup of each that misses every bank
    task every_default();
      int          order [$];
      logic [26:0] word;
      for (int v = 0; v < 256; v++) order.insert(random_below(order.size() + 1), v);
      universe_vrf.delete();
      invalid_vrf.delete();
      foreach (order[n]) begin
        word = make_default(!chance(10));
        word[26:12] = 15'(order[n]);
        table_write(TARGET_DEFAULT, order[n], 120'(word));
        universe_vrf.push_back(order[n]);
        if (!word[0]) invalid_vrf.push_back(order[n]);
      end
      for (int v = 0; v < 256; v++) begin
        push_lookup(empty_lookup(v, random32()));
        if (v % 32 == 31) wait_lookups();
      end
      wait_lookups();
    endtask

    // Key that differs from an entry's aim in aligned bit m, where that bit is inside the key
    function bit near_key(lookup_t aimed, int prefix, int m, output lookup_t q);
      q = aimed;
      if (prefix + m > 127) return 0;
      q.dest[127 - prefix - m] = ~q.dest[127 - prefix - m];
      return 1;
    endfunction

    // Every slot with every stored length 0 to 31, each with a key that
    // matches, keys that miss in the last and in a random compared bit, and
    // one that differs only in the first bit past the compare
    task every_length();
      int           vrf;
      int           index [4];
      int           prefix;
      int           length;
      int           compare;
      logic [479:0] bucket;
      lookup_t      aimed;
      lookup_t      q;
      vrf = valid_vrf();
      if (vrf < 0) fail("bench: no VRF with a valid default");
      for (int k = 0; k < 4; k++) index[k] = spare_bucket(k);
      for (int round = 0; round < 32; round++) begin
        for (int k = 0; k < 4; k++) begin
          prefix = (round % 8 == 0) ? 0 : (round % 8 == 1) ? 104 : random_below(105);
          bucket = '0;
          bucket[7:0] = 8'(prefix);
          bucket[17:8] = 10'((result_base + random_below(result_size / 2)) % 1024);
          for (int s = 0; s < SLOTS; s++) begin
            bucket[36 + 37 * s +: 37] = make_entry(random32(), (round + 3 * s + 7 * k) % 32, 1, random_below(result_size / 2));
          end
          write_bucket(k, index[k], bucket);
        end
        for (int k = 0; k < 4; k++) begin
          bucket = model.bucket_data(k, index[k]);
          prefix = int'(bucket[7:0]);
          for (int s = 0; s < SLOTS; s++) begin
            length = int'(bucket_entry(bucket, s)[28:24]);
            compare = (length > 24) ? 24 : length;
            aimed = slot_lookup(k, index[k], s, vrf);
            push_lookup(aimed);
            if (compare > 0 && near_key(aimed, prefix, compare - 1, q)) push_lookup(q);
            if (compare > 1 && near_key(aimed, prefix, random_below(compare - 1), q)) push_lookup(q);
            if (compare < 24 && near_key(aimed, prefix, compare, q)) push_lookup(q);
          end
        end
        wait_lookups();
      end
    endtask

    // A bank that matches beats every lower bank that misses, whatever the
    // lower bank's prefix and entry lengths, and a lower bank wins a tie
    task bank_choice();
      int           vrf;
      int           index [4];
      int           winner;
      int           mode;
      int           prefix [4];
      int           length [4];
      int           matched;
      int           slot;
      logic [127:0] dest;
      logic [479:0] bucket;
      logic [23:0]  bits;
      vrf = valid_vrf();
      if (vrf < 0) fail("bench: no VRF with a valid default");
      for (int k = 0; k < 4; k++) index[k] = spare_bucket(k);
      for (int round = 0; round < 24; round++) begin
        winner = 1 + round % 3;
        mode = (round / 3) % 8;
        dest = random128();

        // Winner's prefix and entry length: 0 and 0, a wrap to 0, or random
        case (mode)
          0, 4: begin
            prefix[winner] = 0;
            length[winner] = 0;
          end
          1: begin
            length[winner] = 1 + random_below(6);
            prefix[winner] = 256 - length[winner];
          end
          default: begin
            prefix[winner] = random_below(105);
            length[winner] = random_below(32);
          end
        endcase
        matched = (prefix[winner] + length[winner]) % 256;

        for (int k = 0; k < 4; k++) begin
          bucket = '0;
          if (k == winner) begin
            bucket[7:0] = 8'(prefix[k]);
            bucket[17:8] = 10'((result_base + random_below(result_size / 2)) % 1024);
            bits = aligned_bits(dest, prefix[k]);
            slot = random_below(SLOTS);
            for (int s = 0; s < SLOTS; s++) begin
              if (s == slot) bucket[36 + 37 * s +: 37] = make_entry(bits, length[k], 1, random_below(result_size / 2));
              else bucket[36 + 37 * s +: 37] = make_entry(bits ^ 24'h800000, 1 + random_below(31), 1, random_below(result_size / 2));
            end
          end else if (k < winner || mode == 6) begin
            // Misses: record entries off in the first bit, and entries that
            // agree with the key but are empty, all at the winner's lengths
            case (mode)
              2, 6: begin
                prefix[k] = prefix[winner];
                length[k] = length[winner];
              end
              3: begin
                length[k] = 1 + random_below(31);
                prefix[k] = (matched - length[k] + 256) % 256;
              end
              5: begin
                prefix[k] = matched;
                length[k] = 1 + random_below(31);
              end
              default: begin
                prefix[k] = chance(50) ? 0 : random_below(256);
                length[k] = 1 + random_below(31);
              end
            endcase
            bucket[7:0] = 8'(prefix[k]);
            bucket[17:8] = 10'((result_base + random_below(result_size / 2)) % 1024);
            bits = aligned_bits(dest, prefix[k]);
            for (int s = 0; s < SLOTS; s++) begin
              if (s % 3 == 0) bucket[36 + 37 * s +: 37] = make_entry(bits, chance(50) ? length[k] : 31, chance(50) ? 0 : 3, random_below(result_size / 2));
              else bucket[36 + 37 * s +: 37] = make_entry(bits ^ 24'h800000, length[k] == 0 ? 1 : length[k], 1, random_below(result_size / 2));
            end
          end else if (mode == 7 && matched > 0) begin
            // A higher bank with an equal or shorter match
            prefix[k] = random_below(matched + 1);
            length[k] = matched - prefix[k];
            if (length[k] > 31) begin
              length[k] = 31;
              prefix[k] = matched - 31;
            end
            if (k == 3 && prefix[k] > 0) prefix[k] = prefix[k] - 1;
            bucket[7:0] = 8'(prefix[k]);
            bucket[17:8] = 10'((result_base + random_below(result_size / 2)) % 1024);
            bits = aligned_bits(dest, prefix[k]);
            bucket[36 + 37 * random_below(SLOTS) +: 37] = make_entry(bits, length[k], 1, random_below(result_size / 2));
          end
          write_bucket(k, index[k], bucket);
        end

        // Every bank, the winner over empty lower banks, and the winner over the lower banks alone
        for (int variant = 0; variant < 3; variant++) begin
          int pick [4];
          for (int k = 0; k < 4; k++) begin
            pick[k] = index[k];
            if (variant == 1 && k < winner) pick[k] = empty_bucket[k];
            if (variant == 2 && k > winner) pick[k] = empty_bucket[k];
          end
          push_lookup(lookup_of(pick[0], pick[1], pick[2], pick[3], dest, vrf, random32()));
        end
        wait_lookups();
      end
    endtask

    // Core resets under a lookup offered in every cycle, in reset too. Each
    // reset falls one cycle later after the end of the last than the one
    // before, so that the resets meet the pipeline at every fill.
    task test_output_hold();
      recover_uncertain();
      setup_tables(3, 24, 12, 4);
      ring_fill = FILL_MIXED;
      lookup_mode = MODE_STREAM;
      offer_in_reset = 1;
      wait_core(LATENCY + 20 + random_below(10));
      for (int offset = 0; offset < 30; offset++) begin
        core_reset_pulse(offset % 3 == 2 ? 33 + random_below(24) : 32, 0);
        while (core_reset_remaining > 0) @(posedge vif.core_clk);
        wait_core(offset);
      end
      wait_core(LATENCY + 10);
      offer_in_reset = 0;
    endtask

    function logic [63:0] counts_words(counts_t counts);
      logic [63:0] words;
      words = '0;
      words[15:0] = saturate(counts.corrected_low);
      words[31:16] = saturate(counts.uncorrectable);
      words[63:48] = saturate(counts.no_default);
      words[46] = counts.last_valid;
      words[44:42] = counts.last_table[2:0];
      words[41:32] = counts.last_index[9:0];
      return words;
    endfunction

    // A core reset in each core cycle from a counter read's slot to 34
    // cycles after it, at the minimum length and longer. Before each read,
    // lookups that miss a default or meet a corrected default word make the
    // counts nonzero, and STAGE1 holds bit 15, which COUNTS1 never has. A
    // reset that falls up to 13 cycles after the slot acts before the
    // acknowledge rises, so the command repeats and takes the cleared
    // counters. From cycle 22 on the acknowledge has been high for over a
    // ring cycle, and the ring side keeps the slot's snapshot. Between the
    // two either one may be read.
    task test_counter_reset();
      int           vrf_none;
      int           vrf_corrected;
      int           ticket;
      logic [26:0]  word;
      logic [119:0] staged;
      logic [1:0]   status;
      logic [31:0]  counts0;
      logic [31:0]  counts1;
      logic [63:0]  first;
      logic [63:0]  second;
      logic [63:0]  seen;
      bit           known;
      string        rule;
      recover_uncertain();
      setup_tables(1, 8, 4, 2);
      ring_fill = FILL_IDLE;
      lookup_mode = MODE_IDLE;
      vrf_none = universe_vrf[0];
      vrf_corrected = universe_vrf[1];
      word = make_default(0);
      table_write(TARGET_DEFAULT, vrf_none, 120'(word));
      word = make_default(1);
      word[1] = 1'b0;
      table_write(TARGET_DEFAULT, vrf_corrected, 120'(word), single_flip(27, chance(50)));
      staged = random120();
      staged[47] = 1'b1;
      stage_word(staged);
      core_reset_pulse(32);

      for (int offset = 0; offset <= 34; offset++) begin
        for (int longer = 0; longer < 2; longer++) begin
          repeat (1 + random_below(3)) push_lookup(empty_lookup(vrf_none, random32()));
          repeat (1 + random_below(3)) push_lookup(empty_lookup(vrf_corrected, random32()));
          wait_lookups();
          wait_core(LATENCY + 4);
          stage_word(staged);
          reset_after_slot = offset;
          reset_after_slot_length = longer ? 33 + random_below(24) : 32;
          send_command_now(command_word(TARGET_COUNTER_READ, random_below(1024), random32()), '0, ticket);
          collect(ticket);
          while (reset_after_slot >= 0 || core_reset_due >= 0 || core_reset_request > 0 || core_reset_remaining > 0) begin
            @(posedge vif.core_clk);
          end
          wait_core(8);
          wait_idle();
          if (!counts_either) fail("bench: the counter read saw no core reset after its slot");
          ring_access(0, ADDR_COUNTS0, random32(), status, counts0);
          ring_access(0, ADDR_COUNTS1, random32(), status, counts1);
          seen = {counts1, counts0};
          first = counts_words(counts_first);
          second = counts_words(counts_second);
          if (offset <= 13) begin
            known = seen == second;
            rule = "the repeated read's";
          end else if (offset >= 22) begin
            known = seen == first;
            rule = "the slot's";
          end else begin
            known = seen == first || seen == second;
            rule = "either";
          end
          if (trace) $display("trace counter read reset at offset %0d: %s", offset, seen == first ? "first" : seen == second ? "second" : "neither");
          if (!known) begin
            fail($sformatf("COUNTS0 %h COUNTS1 %h after a %0d-cycle core reset %0d cycles after the counter read's slot: expected %s, where the slot's snapshot is %h %h and the repeated read's %h %h",
                           counts0, counts1, reset_after_slot_length, offset, rule,
                           first[31:0], first[63:32], second[31:0], second[63:32]));
          end
          ring_model.counts = (seen == first) ? counts_first : counts_second;
          ring_model.counts_known = 1;
        end
      end
    endtask

    // A command accepted during a core reset, then a ring reset, with
    // core_rst_n released 0 to 25 ns after ring_rst_n falls. The command's
    // result word must then hold the old or the new word, and bank 0
    // bucket 0, which a command register cleared by the ring reset would
    // name, must be unchanged. The staged word, written there, would match
    // every key at length 0.
    task test_command_reset();
      int           vrf_bucket;
      int           vrf_target;
      int           target;
      int           ticket;
      logic [26:0]  word;
      logic [119:0] data;
      logic [127:0] old_word;
      recover_uncertain();
      setup_tables(1, 8, 4, 2);
      ring_fill = FILL_IDLE;
      lookup_mode = MODE_IDLE;
      write_bucket(0, 0, '0);
      vrf_bucket = universe_vrf[0];
      vrf_target = universe_vrf[1];
      word = make_default(1);
      word[1] = 1'b0;
      table_write(TARGET_DEFAULT, vrf_bucket, 120'(word));
      do target = random_below(1024); while (target == int'(word[11:2]));
      table_write(TARGET_RESULT, target, random120());
      word[11:2] = 10'(target);
      table_write(TARGET_DEFAULT, vrf_target, 120'(word));

      for (int delay = 0; delay <= 25; delay++) begin
        data = random120();
        data[35:0] = {18'd0, 10'(random32()), 8'd0};
        data[72:36] = make_entry(random32(), 0, 1, random_below(64));
        wait_idle();
        stage_word(data);
        old_word = model.result_table[target];

        // Core reset held until the ring reset has fallen
        core_reset_pulse(1000, 0);
        wait_core(4);
        send_command_now(command_word(TARGET_RESULT, target, 0), data, ticket);
        collect(ticket);
        while (core_cycle < core_fall + 32) @(posedge vif.core_clk);
        core_release_delay = real'(delay);
        ring_reset_pulse(delay % 4 == 3 ? 9 + random_below(4) : 8);
        while (core_reset_remaining > 0) @(posedge vif.core_clk);
        wait_core(8);
        wait_idle();
        if (!cmd_uncertain) fail("bench: the command did not meet both resets");

        // Target and bank 0 bucket 0 before the command is repeated
        lookup_hold = 0;
        alternative_index = target;
        alternative_word = old_word;
        for (int n = 0; n < 2; n++) push_lookup(empty_lookup(vrf_target, random32()));
        for (int n = 0; n < 3; n++) begin
          push_lookup(lookup_of(0, empty_bucket[1], empty_bucket[2], empty_bucket[3], random128(), vrf_bucket, random32()));
        end
        wait_lookups();
        wait_core(LATENCY + 4);
        alternative_index = -1;
        recover_uncertain();
        push_lookup(empty_lookup(vrf_target, random32()));
        push_lookup(lookup_of(0, empty_bucket[1], empty_bucket[2], empty_bucket[3], random128(), vrf_target, random32()));
        wait_lookups();
        wait_core(LATENCY + 4);
      end
    endtask

    // A run names one test, or several separated by commas, run one after another
    string test_list [$];

    function void split_tests(string names);
      int start;
      test_list.delete();
      start = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          test_list.push_back(names.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "writes": test_writes();
        "ecmp": test_ecmp();
        "errors": test_errors();
        "gaps": test_gaps();
        "routes": test_routes();
        "ring": test_ring();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "output_hold": test_output_hold();
        "counter_reset": test_counter_reset();
        "command_reset": test_command_reset();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Whole run of one test
    task run();
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      trace = $test$plusargs("trace");
      random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
      for (int i = 0; i < 8; i++) void'(random32());
      vif.ring_node = 6'(random32());
      build_columns();
      model = new();
      ring_model = new(vif.ring_node);
      $display("lpm_tb: test %s seed %0d core period %0.3f ns ring node %0d", test_name, seed, core_period, vif.ring_node);

      // Both resets from time zero
      while (core_reset_remaining > 0 || ring_reset_remaining > 0) @(posedge vif.core_clk);
      wait_core(10);

      split_tests(test_name);
      foreach (test_list[i]) begin
        run_test(test_list[i]);
        drain();
      end
      $display("lpm_tb: %0d lookups checked, %0d exceptions, %0d defaults, %0d write slots, %0d commands, %0d ring answers, %0d words passed, %0d core resets, %0d ring resets",
               accepted_checked, exceptions_seen, defaults_seen, slot_count, commands_done, ring_answers, ring_passed,
               core_reset_count, ring_reset_count);
      $display("FIGURE cycles %0d", core_cycle);
      if (!failed) $display("BENCH PASS");
      $finish;
    endtask

    function void core_step();
      core_cycle++;
      core_check();
      core_reset_control();
      core_drive();
    endfunction

    function void ring_step();
      ring_cycle++;
      ring_check();
      ring_reset_control();
      ring_drive();
    endfunction

  endclass

endpackage
