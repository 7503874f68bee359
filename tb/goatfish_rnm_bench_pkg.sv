// Goatfish-RNM testbench drivers, monitors and runs
package goatfish_rnm_bench_pkg;
  import goatfish_rnm_tb_pkg::*;

  localparam int MIX_RANDOM = 0;
  localparam int MIX_IDIOMS = 1;
  localparam int MIX_HEAVY = 2;
  localparam int MIX_BRANCHY = 3;
  localparam int MIX_WORKLOAD = 4;
  localparam int MIX_LIGHT = 5;
  localparam int MIX_OLD_TAGS = 6;

  localparam int FLUSH_NOW = 0;
  localparam int FLUSH_IN_RESTORE = 1;
  localparam int FLUSH_AFTER_RESTORE = 2;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam int KIND_HEADER = 8'h01;
  localparam int KIND_GROUP = 8'h02;
  localparam int KIND_FLUSH = 8'h03;
  localparam int KIND_COMMIT = 8'h04;
  localparam int KIND_AHB_WRITE = 8'h05;
  localparam int KIND_AHB_READ = 8'h06;
  localparam int KIND_DISPATCH = 8'h10;
  localparam int KIND_END = 8'hFF;
  localparam logic [31:0] CASE_MAGIC = 32'h524E_4D31;

  class goatfish_rnm_bench;
    virtual goatfish_rnm_if bus;

    // clocks and run settings
    real core_half_ns = 0.435;
    real fabric_half_ns = 1.25;
    real fabric_phase_ns = 0.3173;
    string test_name = "";
    int seed = 1;
    longint unsigned cycle_limit = 150000;
    string case_folder = "tests/cases";
    bit trace = 0;
    bit trace_bus = 0;

    rename_scoreboard board = new();
    random_source core_random = new(1);
    random_source test_random = new(2);
    random_source bus_random = new(3);

    longint unsigned cycle = 0;
    longint unsigned fabric_cycle = 0;

    // decode driver
    bit decode_enable = 0;
    bit decode_directed = 0;
    int decode_gap_pct = 0;
    int decode_mix = MIX_RANDOM;
    int hot_registers = 16;
    bit hold_valid_in_reset = 0;
    decode_group_t directed_groups [$];
    bit offer_active = 0;
    bit offer_ended = 0;
    decode_group_t offer = '0;
    int branch_pct = 20;

    typedef struct {
      decode_group_t group;
      longint unsigned accept_cycle;
    } pending_t;
    pending_t pending [$];
    group_record link_record = null;

    // dispatch driver
    int dsp_ready_pct = 100;

    // commit driver
    bit retire_enable = 0;
    int retire_pct = 50;
    int retire_delay = 1;
    int free_pct = 60;
    int free_delay_max = 4;
    int free_low_pct = 0;
    bit free_every_lane = 0;
    bit drain = 0;
    bit commit_directed = 0;

    typedef struct {
      logic [9:0] number;
      longint unsigned ready_cycle;
    } free_t;
    free_t free_queue [$];

    typedef struct {
      logic [SLOTS-1:0] valid;
      logic [10*SLOTS-1:0] registers;
      bit retire;
    } commit_t;
    commit_t commit_queue [$];

    // flush driver
    int flush_pct = 0;
    int flush_ckpt_pct = 50;
    int flush_restore_pct = 30;

    typedef struct {
      logic [7:0] group;
      logic [3:0] keep;
      bit ckpt_valid;
      logic [6:0] ckpt;
      int trigger;
      int delay;
    } flush_request_t;
    flush_request_t flush_queue [$];

    bit restore_running = 0;
    longint unsigned restore_start = 0;
    longint unsigned restore_deadline = 0;
    bit deadline_active = 0;
    int unsigned episode_serial = 0;
    int episode_keep = 0;
    group_record episode_squashed [$];
    longint unsigned release_cycles [$];
    longint unsigned longest_ckpt_restore = 0;
    longint unsigned longest_walk = 0;
    bit episode_walk = 0;

    // core reset tracking
    bit core_live = 0;
    int edges_since_assert = 0;
    int edges_since_release = 0;
    longint unsigned ready_cycle = 0;
    longint unsigned first_accept_cycle = 0;
    bit first_accept_pending = 0;

    // statistics
    longint unsigned accepted_total = 0;
    longint unsigned taken_total = 0;
    longint unsigned retired_total = 0;
    longint unsigned freed_total = 0;
    longint unsigned flushes_accepted = 0;
    longint unsigned flushes_ignored = 0;
    longint unsigned ckpt_flushes = 0;
    longint unsigned walk_flushes = 0;
    longint unsigned dropped_at_link = 0;
    longint unsigned dropped_at_decode = 0;
    longint unsigned ckpt_restores_timed = 0;
    longint unsigned last_progress = 0;
    int keep_seen [16];

    // constant pulses and register shadows
    typedef struct {
      logic [9:0] register_number;
      logic [63:0] value;
    } pulse_t;
    pulse_t const_pulses [$];
    logic [3:0] shadow_idiom_en = 4'hF;
    logic [31:0] shadow_const_lo [CONST_ENTRIES];
    logic [31:0] shadow_const_hi [CONST_ENTRIES];
    bit shadow_const_valid [CONST_ENTRIES];
    logic [8:0] shadow_ecc_inject = 0;
    int ecc_expected = 0;

    // fabric side tracking
    bit fabric_live = 0;
    int fabric_edges_since_assert = 0;
    int fabric_edges_since_release = 0;
    bit data_phase = 0;
    bit data_read = 0;
    bit error_first = 0;
    int wait_states = 0;
    bit bus_pulses_checked = 1;
    real core_reset_time = -1.0;

    // case replay
    bit cases_mode = 0;
    logic [1279:0] case_stimulus [0:2047];
    logic [1279:0] case_expect [0:1023];
    int case_expect_index = 0;

    // ---------------------------------------------------------------------------
    // random groups

    function automatic logic [63:0] random_immediate(logic [4:0] op);
      int choice = core_random.below(100);
      if (op == OP_MOVI && choice < 25) begin
        int valid_entries [$];
        foreach (shadow_const_valid[entry])
          if (shadow_const_valid[entry])
            valid_entries.push_back(entry);
        if (valid_entries.size() > 0) begin
          int entry = valid_entries[core_random.below(valid_entries.size())];
          return {shadow_const_hi[entry], shadow_const_lo[entry]};
        end
      end
      if (choice < 45)
        return 64'(longint'(core_random.range(-600, 600)));
      if (choice < 55)
        case (core_random.below(6))
          0: return 64'd0;
          1: return -64'd512;
          2: return 64'd511;
          3: return 64'd512;
          4: return -64'd513;
          default: return -64'd1;
        endcase
      return core_random.next64();
    endfunction

    function automatic decode_group_t random_slot(decode_group_t group, int slot, int mix);
      logic [4:0] op;
      int choice = core_random.below(100);
      int registers = core_random.chance(80) ? hot_registers : ARCH_REGS;
      int dst;
      int sources [3];

      // junk in an absent slot
      group.op[5 * slot +: 5] = 5'(core_random.next64());
      group.src[18 * slot +: 18] = 18'(core_random.next64());
      group.dst[6 * slot +: 6] = 6'(core_random.next64());
      group.imm[64 * slot +: 64] = core_random.next64();
      group.ctrl[24 * slot +: 24] = 24'(core_random.next64());
      group.src_valid[3 * slot +: 3] = 3'(core_random.next64());
      group.dst_valid[slot] = core_random.chance(50);
      group.slot_valid[slot] = 1'b0;
      if (mix != MIX_HEAVY && core_random.chance(mix == MIX_WORKLOAD ? 4 : 8))
        return group;

      // operation
      case (mix)
        MIX_IDIOMS, MIX_OLD_TAGS:
          op = choice < 30 ? OP_MOVI : choice < 55 ? OP_ADDI : choice < 70 ? OP_SUB : choice < 85 ? OP_XOR
             : choice < 92 ? OP_ADD : 5'(core_random.range(9, 31));
        MIX_HEAVY:
          op = choice < 50 ? OP_ADD : choice < 80 ? OP_OR : OP_OTHER;
        MIX_LIGHT:
          op = choice < 70 ? OP_OTHER : OP_AND;
        default:
          op = choice < 10 ? OP_OTHER : choice < 18 ? OP_ADD : choice < 26 ? OP_SUB : choice < 30 ? OP_AND
             : choice < 34 ? OP_OR : choice < 42 ? OP_XOR : choice < 60 ? OP_MOVI : choice < 78 ? OP_ADDI
             : choice < 84 ? OP_BRANCH : 5'(core_random.range(9, 31));
      endcase

      // operands
      for (int source = 0; source < SOURCES; source++)
        sources[source] = core_random.chance(60) ? core_random.below(registers) : -1;
      if ((op == OP_SUB || op == OP_XOR) && core_random.chance(50)) begin
        sources[0] = core_random.below(registers);
        sources[1] = core_random.chance(80) ? sources[0] : -1;
      end
      if (op == OP_ADDI && core_random.chance(85))
        sources[0] = core_random.below(registers);
      dst = core_random.chance(mix == MIX_HEAVY ? 100 : mix == MIX_LIGHT ? 15 : 85) ? core_random.below(registers) : -1;
      group = with_slot(group, slot, op, dst, sources[0], sources[1], sources[2], random_immediate(op));
      group.ctrl[24 * slot +: 24] = 24'(core_random.next64());
      return group;
    endfunction

    function automatic decode_group_t random_group(int mix);
      decode_group_t group = '0;
      for (int slot = 0; slot < SLOTS; slot++)
        group = random_slot(group, slot, mix);
      if (mix == MIX_BRANCHY || (mix != MIX_HEAVY && core_random.chance(branch_pct))) begin
        int slot = core_random.below(SLOTS);
        group = with_slot(group, slot, OP_BRANCH, mix == MIX_BRANCHY ? -1 : core_random.chance(30) ? 3 : -1,
                 core_random.below(8), -1, -1, core_random.next64());
      end
      if (mix == MIX_BRANCHY)
        for (int slot = 0; slot < SLOTS; slot++)
          if (group.dst_valid[slot] && core_random.chance(75))
            group.dst_valid[slot] = 1'b0;
      return group;
    endfunction

    // ---------------------------------------------------------------------------
    // core side: observe at each edge, then drive the next cycle

    function automatic dispatch_group_t seen_group();
      dispatch_group_t seen;
      seen.slot_valid = bus.dsp_slot_valid;
      seen.src_tag = bus.dsp_src_tag;
      seen.dst_valid = bus.dsp_dst_valid;
      seen.dst_tag = bus.dsp_dst_tag;
      seen.old_tag = bus.dsp_old_tag;
      seen.old_free = bus.dsp_old_free;
      seen.folded = bus.dsp_folded;
      seen.imm = bus.dsp_imm;
      seen.ctrl = bus.dsp_ctrl;
      seen.group = bus.dsp_group;
      seen.ckpt_valid = bus.dsp_ckpt_valid;
      seen.ckpt = bus.dsp_ckpt;
      return seen;
    endfunction

    function automatic void add_squashed_folds(decode_group_t group);
      logic [63:0] counts = board.count_folds(group);
      for (int counter = 0; counter < 4; counter++)
        board.fold_high[counter] += counts[16 * counter +: 16];
    endfunction

    function automatic void observe_dispatch(bit flush_now);
      dispatch_group_t seen;
      if (!bus.dsp_valid) begin
        if (link_record != null)
          fail($sformatf("dispatch withdrew group %0d before it was taken", link_record.predicted.group));
        return;
      end
      seen = seen_group();
      if (link_record == null) begin
        pending_t head;
        int ambiguous = 0;
        if (pending.size() == 0)
          fail($sformatf("dispatch offered group %0d that decode never sent or that a flush dropped", bus.dsp_group));
        head = pending.pop_front();
        if (cycle < head.accept_cycle + 4)
          fail($sformatf("group offered %0d cycles after decode took it", cycle - head.accept_cycle - 1));
        foreach (release_cycles[index])
          if (release_cycles[index] + 2 > head.accept_cycle)
            ambiguous++;
        link_record = board.rename(head.group, ambiguous, seen.ckpt_valid);
        link_record.accept_cycle = head.accept_cycle;
        last_progress = cycle;
        if (cases_mode) begin
          logic [1279:0] word = case_expect[case_expect_index];
          if (word[1279:1272] !== 8'(KIND_DISPATCH))
            fail($sformatf("case expects no group %0d", case_expect_index));
          if (!same_group(dispatch_group_t'(word[$bits(dispatch_group_t)-1:0]), seen, "case file"))
            fail($sformatf("group %0d differs from the case file", case_expect_index));
          case_expect_index++;
        end
      end
      if (!same_group(link_record.predicted, seen, "scoreboard"))
        fail($sformatf("dispatched group %0d differs from the scoreboard", seen.group));
      if (flush_now) begin
        dropped_at_link++;
        link_record = null;
      end
      else if (bus.dsp_ready) begin
        link_record.taken = 1;
        link_record.taken_cycle = cycle;
        taken_total++;
        link_record = null;
      end
    endfunction

    // the offer ends when it is taken or flushed
    function automatic void observe_decode(bit flush_now);
      offer_ended = flush_now;
      if (!(bus.dec_valid && bus.dec_ready))
        return;
      offer_ended = 1;
      if (flush_now) begin
        dropped_at_decode++;
        add_squashed_folds(offer);
        return;
      end
      pending.push_back('{group: offer, accept_cycle: cycle});
      accepted_total++;
      last_progress = cycle;
      if (first_accept_pending) begin
        first_accept_pending = 0;
        first_accept_cycle = cycle;
      end
      if (pending.size() + (link_record != null ? 1 : 0) > HELD_GROUPS)
        fail($sformatf("%0d groups held between decode and dispatch", pending.size() + 1));
    endfunction

    function automatic void observe_commit();
      for (int lane = 0; lane < SLOTS; lane++)
        if (bus.cmt_free_valid[lane]) begin
          board.free(bus.cmt_free_reg[10 * lane +: 10]);
          freed_total++;
        end
      if (bus.cmt_retire) begin
        group_record record;
        if (board.history.size() == 0 || !board.history[0].taken || board.history[0].taken_cycle >= cycle)
          fail($sformatf("retire with %0d groups in flight, the oldest %s", board.history.size(),
                         board.history.size() == 0 ? "absent" : board.history[0].taken ? "taken in this cycle" : "not taken"));
        record = board.retire();

        // old registers of the kept slots go to commit
        for (int slot = 0; slot < record.kept; slot++)
          if (record.predicted.dst_valid[slot] && record.predicted.old_free[slot])
            free_queue.push_back('{number: record.predicted.old_tag[12 * slot + 1 +: 10],
                                   ready_cycle: cycle + longint'(drain ? 0 : core_random.range(0, free_delay_max))});
        if (record.predicted.ckpt_valid)
          release_cycles.push_back(cycle);
        while (release_cycles.size() > 0 && release_cycles[0] + 64 < cycle)
          void'(release_cycles.pop_front());
        retired_total++;
      end
    endfunction

    function automatic void observe_restore_end();
      if (!restore_running)
        return;
      if (bus.dec_ready) begin
        longint unsigned length = cycle - restore_start;
        if (length <= 1)
          fail("dec_ready high in the cycle after the flush edge");
        if (deadline_active) begin
          ckpt_restores_timed++;
          if (length > longest_ckpt_restore)
            longest_ckpt_restore = length;
        end
        else if (length > longest_walk)
          longest_walk = length;
        if (trace)
          $display("  trace %0d: restore ended, %0d cycles", cycle, length);
        restore_running = 0;
        deadline_active = 0;
        episode_squashed.delete();
      end
      else if (deadline_active && cycle >= restore_deadline)
        fail($sformatf("checkpoint restore of the flush at edge %0d not ended: dec_ready low at edge %0d",
                       restore_deadline - 4, cycle - 1));
      else if (cycle - restore_start > 600)
        fail("restore did not end within 600 cycles");
    endfunction

    function automatic void observe_flush();
      int position = board.find(bus.flush_group);
      int keep = bus.flush_keep > 4'(SLOTS) ? SLOTS : int'(bus.flush_keep);
      bit accept;
      keep_seen[bus.flush_keep]++;
      if (!restore_running) begin
        if (position < 0 || !board.history[position].taken)
          fail($sformatf("bench flushed group %0d, which is not in flight", bus.flush_group));
        if (keep > board.history[position].kept)
          fail($sformatf("bench flushed (%0d, %0d), but a restore left only %0d slots of that group", bus.flush_group,
                         keep, board.history[position].kept));
        accept = 1;
      end
      else if (position < 0)
        accept = 0;
      else begin
        int unsigned serial = board.history[position].serial;
        accept = serial < episode_serial || (serial == episode_serial && keep < episode_keep);
      end
      if (position >= 0 && bus.flush_ckpt_valid) begin
        dispatch_group_t predicted = board.history[position].predicted;
        if (!predicted.ckpt_valid || predicted.ckpt != bus.flush_ckpt)
          fail("bench sent a checkpoint that the group does not hold");
      end

      if (trace) begin
        string kind = bus.flush_ckpt_valid ? $sformatf("checkpoint %0d", bus.flush_ckpt) : "walk";
        string outcome = !restore_running ? "starts a restore" : accept ? "older, during a restore" : "ignored";
        $display("  trace %0d: flush (%0d, %0d) %s, %s, %0d groups held", cycle, bus.flush_group, bus.flush_keep,
                 kind, outcome, pending.size());
      end

      // every group inside the block is dropped
      foreach (pending[index])
        add_squashed_folds(pending[index].group);
      pending.delete();
      // Every flush on the pins holds dec_ready low at the next edge, so an ignored
      // one at the last edge of a checkpoint restore moves its end one edge later.
      if (!accept) begin
        flushes_ignored++;
        if (deadline_active && restore_deadline < cycle + 2)
          restore_deadline = cycle + 2;
        return;
      end
      if (!restore_running) begin
        restore_running = 1;
        restore_start = cycle;
      end
      for (int index = position + 1; index < board.history.size(); index++)
        if (board.history[index].taken)
          episode_squashed.push_back(board.history[index]);
      board.restore(position, keep);
      episode_serial = board.history[position].serial;
      episode_keep = keep;
      flushes_accepted++;
      if (bus.flush_ckpt_valid) begin
        ckpt_flushes++;
        deadline_active = 1;
        restore_deadline = cycle + 4;
      end
      else begin
        walk_flushes++;
        deadline_active = 0;
      end
    endfunction

    function automatic void observe_const();
      if (bus.dsp_const_valid)
        const_pulses.push_back('{register_number: bus.dsp_const_reg, value: bus.dsp_const_value});
      else if (bus.dsp_const_reg !== 10'd0 || bus.dsp_const_value !== 64'd0)
        fail("dsp_const_reg or dsp_const_value not 0 while dsp_const_valid is low");
    endfunction

    function automatic void observe_reset();
      edges_since_assert++;
      if (bus.core_rst_n)
        edges_since_release++;
      else
        edges_since_release = 0;
      if (edges_since_assert >= 2 && bus.dsp_valid)
        fail("dsp_valid high during the core reset or initialization");
      if (edges_since_assert >= 2 && bus.dec_ready && edges_since_release < 3)
        fail("dec_ready high before the core reset ended");
      if (bus.core_rst_n && bus.dec_ready && edges_since_assert >= 2) begin
        core_live = 1;
        ready_cycle = cycle;
        last_progress = cycle;
        $display("  core ready %0d cycles after the reset was released", edges_since_release);
      end
      else if (edges_since_release > 300)
        fail("dec_ready did not rise after the core reset");
    endfunction

    // legal flush at a random point
    function automatic bit random_flush(bit retire_now, output flush_request_t request);
      group_record choices [$];
      group_record target;
      int keep;
      request = '{group: 0, keep: 0, ckpt_valid: 0, ckpt: 0, trigger: FLUSH_NOW, delay: 0};
      if (!restore_running) begin
        foreach (board.history[index])
          if (board.history[index].taken && !(retire_now && index == 0))
            choices.push_back(board.history[index]);
        if (choices.size() == 0)
          return 0;
        if (core_random.chance(50))
          target = choices[choices.size() - 1 - core_random.below((choices.size() + 3) / 4)];
        else
          target = choices[core_random.below(choices.size())];
        keep = core_random.range(0, target.kept);
      end
      else begin
        // A younger point in the restored group is legal only while the restore surely
        // runs, which is the cycle after the flush edge; later it may end before this lands.
        bit early = cycle == restore_start;
        int choice = core_random.below(3);
        int point = board.find(board.group_next - 8'd1);
        if (point < 0 || (retire_now && point == 0))
          return 0;
        if (choice < 2 || episode_keep == 0 && point == 0) begin
          target = board.history[point];
          keep = early ? core_random.range(episode_keep, SLOTS) : episode_keep;
        end
        else begin
          foreach (board.history[index])
            if (board.history[index].taken && !(retire_now && index == 0) && !(index == point && episode_keep == 0))
              choices.push_back(board.history[index]);
          if (choices.size() == 0)
            return 0;
          target = choices[core_random.below(choices.size())];
          keep = core_random.range(0, target == board.history[point] ? episode_keep - 1 : target.kept);
        end
      end
      if (keep == SLOTS && core_random.chance(40))
        keep = core_random.range(SLOTS + 1, 15);
      request.group = target.predicted.group;
      request.keep = 4'(keep);
      if (target.predicted.ckpt_valid && core_random.chance(flush_ckpt_pct)) begin
        request.ckpt_valid = 1;
        request.ckpt = target.predicted.ckpt;
      end
      return 1;
    endfunction

    function automatic void drive_idle_commit_flush();
      bus.cmt_free_valid <= '0;
      bus.cmt_free_reg <= '0;
      bus.cmt_retire <= 1'b0;
      bus.flush_valid <= 1'b0;
      bus.flush_group <= '0;
      bus.flush_keep <= '0;
      bus.flush_ckpt_valid <= 1'b0;
      bus.flush_ckpt <= '0;
    endfunction

    function automatic void drive_core();
      bit retire_now = 0;
      logic [SLOTS-1:0] free_valid = '0;
      logic [10*SLOTS-1:0] free_registers = '0;
      flush_request_t request;
      bit flush_now = 0;

      // decode
      if (offer_ended)
        offer_active = 0;
      if (!core_live && !hold_valid_in_reset)
        offer_active = 0;
      if (!offer_active && core_live) begin
        if (decode_directed) begin
          if (directed_groups.size() > 0 && !core_random.chance(decode_gap_pct)) begin
            offer = directed_groups.pop_front();
            offer_active = 1;
          end
        end
        else if (decode_enable && !core_random.chance(decode_gap_pct)) begin
          offer = random_group(decode_mix);
          offer_active = 1;
        end
      end
      bus.dec_valid <= offer_active;
      if (offer_active) begin
        bus.dec_slot_valid <= offer.slot_valid;
        bus.dec_op <= offer.op;
        bus.dec_src_valid <= offer.src_valid;
        bus.dec_src <= offer.src;
        bus.dec_dst_valid <= offer.dst_valid;
        bus.dec_dst <= offer.dst;
        bus.dec_imm <= offer.imm;
        bus.dec_ctrl <= offer.ctrl;
      end
      else begin
        decode_group_t junk = random_group(MIX_RANDOM);
        bus.dec_slot_valid <= junk.slot_valid;
        bus.dec_op <= junk.op;
        bus.dec_src_valid <= junk.src_valid;
        bus.dec_src <= junk.src;
        bus.dec_dst_valid <= junk.dst_valid;
        bus.dec_dst <= junk.dst;
        bus.dec_imm <= junk.imm;
        bus.dec_ctrl <= junk.ctrl;
      end

      // dispatch
      bus.dsp_ready <= core_random.chance(dsp_ready_pct);

      if (!core_live) begin
        drive_idle_commit_flush();
        return;
      end

      // commit
      if (commit_directed) begin
        if (commit_queue.size() > 0) begin
          commit_t entry = commit_queue.pop_front();
          free_valid = entry.valid;
          free_registers = entry.registers;
          retire_now = entry.retire;
        end
      end
      else begin
        if ((retire_enable || drain) && board.history.size() > 0 && board.history[0].taken
            && cycle >= board.history[0].taken_cycle + longint'(drain ? 0 : retire_delay)
            && (drain || core_random.chance(retire_pct)))
          retire_now = 1;
        if ((drain || core_random.chance(free_pct)) && free_queue.size() > 0) begin
          int lanes = drain || free_every_lane ? SLOTS : core_random.range(1, SLOTS);
          for (int lane = 0; lane < SLOTS; lane++) begin
            if (lanes == 0 || free_queue.size() == 0 || free_queue[0].ready_cycle > cycle)
              break;
            if (!drain && !free_every_lane && core_random.chance(100 - (100 * lanes) / (SLOTS - lane)))
              continue;
            if (free_low_pct > 0 && core_random.chance(free_low_pct)) begin
              free_registers[10 * lane +: 10] = 10'(core_random.below(FIRST_POOL_REG));
            end
            else begin
              free_t entry = free_queue.pop_front();
              free_registers[10 * lane +: 10] = entry.number;
            end
            free_valid[lane] = 1'b1;
            lanes--;
          end
        end
      end
      bus.cmt_free_valid <= free_valid;
      bus.cmt_free_reg <= free_registers;
      bus.cmt_retire <= retire_now;

      // flush
      if (flush_queue.size() > 0) begin
        flush_request_t head = flush_queue[0];
        case (head.trigger)
          FLUSH_NOW: flush_now = head.delay <= 0;
          FLUSH_IN_RESTORE: flush_now = restore_running && cycle >= restore_start + longint'(head.delay);
          default: flush_now = !restore_running;
        endcase
        if (head.trigger == FLUSH_NOW && head.delay > 0)
          flush_queue[0].delay--;
        if (flush_now) begin
          request = flush_queue.pop_front();
          if (flush_queue.size() > 0 && flush_queue[0].trigger == FLUSH_NOW)
            flush_queue[0].delay--;
        end
      end
      else if (flush_pct > 0 && !drain && core_random.chance(restore_running ? flush_restore_pct : flush_pct))
        flush_now = random_flush(retire_now, request);
      bus.flush_valid <= flush_now;
      bus.flush_group <= flush_now ? request.group : 8'(core_random.next64());
      bus.flush_keep <= flush_now ? request.keep : 4'(core_random.next64());
      bus.flush_ckpt_valid <= flush_now ? request.ckpt_valid : 1'(core_random.next64());
      bus.flush_ckpt <= flush_now ? request.ckpt : 7'(core_random.next64());
    endfunction

    function void core_edge();
      bit flush_now;
      flush_now = bus.flush_valid;
      offer_ended = 0;
      cycle++;
      current_cycle = cycle;
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: more than %0d cycles", cycle_limit));
      if (core_live && (pending.size() > 0 || link_record != null || restore_running)
          && cycle > last_progress + 2500)
        fail($sformatf("watchdog: no group dispatched for 2500 cycles (%0d held, link %0b, restore %0b)", pending.size(), link_record != null, restore_running));
      if (!core_live)
        observe_reset();
      if (core_live) begin
        observe_dispatch(flush_now);
        observe_decode(flush_now);
        observe_commit();
        observe_restore_end();
        if (flush_now)
          observe_flush();
      end
      if (core_live || edges_since_assert >= 2)
        observe_const();
      drive_core();
    endfunction

    // ---------------------------------------------------------------------------
    // fabric side monitor

    function void fabric_edge();
      fabric_cycle++;
      if (trace_bus)
        $display("  bus %0d: hsel %0b htrans %0d haddr %03h hwrite %0b hsize %0d hwdata %08h | hreadyout %0b hresp %0b hrdata %08h",
                 fabric_cycle, bus.ahb_hsel, bus.ahb_htrans, bus.ahb_haddr, bus.ahb_hwrite, bus.ahb_hsize, bus.ahb_hwdata,
                 bus.ahb_hreadyout, bus.ahb_hresp, bus.ahb_hrdata);
      if (!bus.fabric_rst_n || !fabric_live) begin
        fabric_edges_since_assert++;
        if (bus.fabric_rst_n)
          fabric_edges_since_release++;
        else
          fabric_edges_since_release = 0;
        data_phase = 0;
        error_first = 0;
        if (fabric_edges_since_assert >= 2 && (bus.ahb_hreadyout !== 1'b1 || bus.ahb_hresp !== 1'b0))
          fail($sformatf("ahb_hreadyout %0b, ahb_hresp %0b during the fabric reset (edge %0d after the assertion, %0d after the release)",
                         bus.ahb_hreadyout, bus.ahb_hresp, fabric_edges_since_assert, fabric_edges_since_release));
        if (fabric_edges_since_assert >= 2 && bus.ahb_hrdata !== 32'd0)
          fail("ahb_hrdata not 0 during the fabric reset");
        if (bus.fabric_rst_n && fabric_edges_since_release >= 2)
          fabric_live = 1;
      end
      else begin
        if (data_phase) begin
          if (bus.ahb_hreadyout) begin
            if (bus.ahb_hrdata !== 32'd0 && !(data_read && !bus.ahb_hresp))
              fail("ahb_hrdata not 0 outside the last cycle of an OKAY read");
            if (error_first != bus.ahb_hresp)
              fail("ERROR response that is not two cycles long");
            data_phase = 0;
            error_first = 0;
          end
          else begin
            if (bus.ahb_hrdata !== 32'd0)
              fail("ahb_hrdata not 0 in a wait state");
            if (error_first)
              fail("ERROR response whose second cycle is missing");
            error_first = bus.ahb_hresp;
            wait_states++;
            if (wait_states > 100)
              fail("AHB transfer not completed within 100 fabric cycles");
          end
        end
        else if (bus.ahb_hreadyout !== 1'b1 || bus.ahb_hresp !== 1'b0 || bus.ahb_hrdata !== 32'd0)
          fail("AHB response outside a transfer");
        if (bus.ahb_hsel && bus.ahb_hreadyout && bus.ahb_htrans[1]) begin
          data_phase = 1;
          data_read = !bus.ahb_hwrite;
          wait_states = 0;
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // AHB-Lite master

    task automatic bus_idle();
      bus.ahb_hsel <= bus_random.chance(20);
      bus.ahb_htrans <= bus_random.chance(50) ? 2'b00 : 2'b01;
      bus.ahb_haddr <= 12'(bus_random.next64());
      bus.ahb_hwrite <= 1'(bus_random.next64());
      bus.ahb_hsize <= 3'(bus_random.next64());
    endtask

    // pipelined transfers; status 0 OKAY, 1 ERROR, 2 aborted by the fabric reset
    task automatic ahb_burst(input bit write, input logic [11:0] addresses [$], input logic [31:0] data [$],
                             input logic [2:0] size, input bit at_once, output logic [31:0] read_data [$],
                             output int status [$]);
      int issued = 0;
      int active = -1;
      read_data.delete();
      status.delete();
      if (!at_once)
        @(posedge bus.fabric_clk);
      bus.ahb_hsel <= 1'b1;
      bus.ahb_htrans <= 2'b10;
      bus.ahb_haddr <= addresses[0];
      bus.ahb_hwrite <= write;
      bus.ahb_hsize <= size;
      while (status.size() < addresses.size()) begin
        @(posedge bus.fabric_clk);
        if (!bus.fabric_rst_n) begin
          while (status.size() < addresses.size()) begin
            status.push_back(AHB_ABORTED);
            read_data.push_back(32'd0);
          end
          bus_idle();
          bus.ahb_hwdata <= 32'(bus_random.next64());
          return;
        end
        if (active >= 0) begin
          if (!bus.ahb_hreadyout)
            continue;
          status.push_back(bus.ahb_hresp ? AHB_ERROR : AHB_OKAY);
          read_data.push_back(bus.ahb_hrdata);
          active = -1;
        end
        if (issued < addresses.size() && bus.ahb_hreadyout) begin
          active = issued;
          bus.ahb_hwdata <= write ? data[issued] : 32'(bus_random.next64());
          issued++;
          if (issued < addresses.size()) begin
            bus.ahb_htrans <= 2'b11;
            bus.ahb_haddr <= addresses[issued];
          end
          else
            bus_idle();
        end
      end
      bus.ahb_hwdata <= 32'(bus_random.next64());
    endtask

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int status);
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] results [$];
      int statuses [$];
      addresses.push_back(address);
      values.push_back(data);
      ahb_burst(write, addresses, values, size, 0, results, statuses);
      read_data = results[0];
      status = statuses[0];
    endtask

    function automatic string status_name(int status);
      return status == AHB_OKAY ? "OKAY" : status == AHB_ERROR ? "ERROR" : "aborted";
    endfunction

    task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      int status;
      ahb_access(0, address, 0, 3'd2, value, status);
      if (status != AHB_OKAY || value !== expected)
        fail($sformatf("%s: read of %03h gave %s %08h, expected OKAY %08h", what, address,
                       status_name(status), value, expected));
    endtask

    task automatic access_error(bit write, logic [11:0] address, logic [2:0] size, string what);
      logic [31:0] value;
      int status;
      string kind = "read";
      if (write)
        kind = "write";
      ahb_access(write, address, 32'(bus_random.next64()), size, value, status);
      if (status != AHB_ERROR)
        fail($sformatf("%s: %s of %03h size %0d gave %s, expected ERROR", what, kind, address, size,
                       status_name(status)));
    endtask

    // idle as the registers see it
    function automatic bit block_idle();
      return board.history.size() == 0 && pending.size() == 0 && link_record == null && !restore_running
             && !offer_active && directed_groups.size() == 0;
    endfunction

    function automatic bit predict_write_error(logic [11:0] address);
      int entry;
      if (address[1:0] != 2'b00)
        return 1;
      if (address inside {ADDR_IDIOM_EN, ADDR_ECC_COUNT, ADDR_ECC_INJECT} || (address >= 12'h020 && address <= 12'h02C))
        return 0;
      if (address >= ADDR_CONST_VALUE && address < ADDR_CONST_VALUE + 12'h080) begin
        entry = (address - ADDR_CONST_VALUE) / 8;
        return shadow_const_valid[entry] || !block_idle() || board.const_referenced(entry);
      end
      if (address >= ADDR_CONST_CTRL && address < ADDR_CONST_CTRL + 12'h040)
        return 0;
      return 1;
    endfunction

    // write through the register model, checking the response and dsp_const_*
    task automatic register_write(logic [11:0] address, logic [31:0] data, string what);
      logic [31:0] value;
      int status;
      bit expect_error = predict_write_error(address);
      bit expect_pulse = 0;
      int entry = 0;
      if (address >= ADDR_CONST_CTRL && address < ADDR_CONST_CTRL + 12'h040) begin
        entry = (address - ADDR_CONST_CTRL) / 4;
        expect_pulse = data[0] && !shadow_const_valid[entry];
      end
      if (const_pulses.size() != 0)
        fail("dsp_const_valid pulse without a CONST_CTRL write");
      ahb_access(1, address, data, 3'd2, value, status);
      if (status != (expect_error ? AHB_ERROR : AHB_OKAY))
        fail($sformatf("%s: write of %08h to %03h gave %s, expected %s", what, data, address,
                       status_name(status), expect_error ? "ERROR" : "OKAY"));
      if (!expect_error) begin
        if (address == ADDR_IDIOM_EN) begin
          shadow_idiom_en = data[3:0];
          board.enable = data[3:0];
        end
        else if (address == ADDR_ECC_INJECT)
          shadow_ecc_inject = {data[8], 2'b00, data[5:0]};
        else if (address >= 12'h020 && address <= 12'h02C) begin
          board.fold_low[(address - 12'h020) / 4] = 0;
          board.fold_high[(address - 12'h020) / 4] = 0;
        end
        else if (address >= ADDR_CONST_VALUE && address < ADDR_CONST_VALUE + 12'h080) begin
          entry = (address - ADDR_CONST_VALUE) / 8;
          if (address[2])
            shadow_const_hi[entry] = data;
          else
            shadow_const_lo[entry] = data;
        end
        else if (address >= ADDR_CONST_CTRL && address < ADDR_CONST_CTRL + 12'h040) begin
          shadow_const_valid[entry] = data[0];
          board.const_valid[entry] = data[0];
          board.const_value[entry] = {shadow_const_hi[entry], shadow_const_lo[entry]};
        end
      end

      // the pulse comes while the write crosses, allow a few cycles after the response
      repeat (6) @(posedge bus.core_clk);
      if (expect_pulse) begin
        pulse_t pulse;
        if (const_pulses.size() != 1)
          fail($sformatf("%s: %0d dsp_const_valid pulses for a CONST_CTRL write, expected 1", what, const_pulses.size()));
        pulse = const_pulses.pop_front();
        if (pulse.register_number != 10'(entry + 1) || pulse.value != {shadow_const_hi[entry], shadow_const_lo[entry]})
          fail($sformatf("%s: dsp_const wrote p%0d = %016h, expected p%0d = %016h", what, pulse.register_number,
                         pulse.value, entry + 1, {shadow_const_hi[entry], shadow_const_lo[entry]}));
      end
      else if (const_pulses.size() != 0)
        fail($sformatf("%s: unexpected dsp_const_valid pulse", what));
    endtask

    task automatic set_constant(int entry, logic [63:0] value);
      register_write(ADDR_CONST_VALUE + 12'(8 * entry), value[31:0], "constant low half");
      register_write(ADDR_CONST_VALUE + 12'(8 * entry + 4), value[63:32], "constant high half");
      register_write(ADDR_CONST_CTRL + 12'(4 * entry), 32'd1, "constant valid");
    endtask

    // ---------------------------------------------------------------------------
    // waits and checks

    task automatic run_cycles(int count);
      repeat (count) @(posedge bus.core_clk);
    endtask

    task automatic wait_core_live();
      longint unsigned start = cycle;
      while (!core_live) begin
        @(posedge bus.core_clk);
        if (cycle > start + 400)
          fail("core did not become ready");
      end
      @(posedge bus.core_clk);
    endtask

    // no group between decode and dispatch, and optionally nothing in flight
    // stops random decode and flushes until the next set_traffic
    task automatic wait_quiet(bit retire_all);
      longint unsigned start = cycle;
      decode_enable = 0;
      flush_pct = 0;
      while (directed_groups.size() > 0 || offer_active || pending.size() > 0 || link_record != null
             || restore_running || flush_queue.size() > 0 || commit_queue.size() > 0) begin
        @(posedge bus.core_clk);
        if (cycle > start + 4000)
          fail($sformatf("pipeline did not drain: %0d directed, offer %0b, %0d held, link %0b, restore %0b, %0d flushes, %0d commits, dec_ready %0b",
                         directed_groups.size(), offer_active, pending.size(), link_record != null, restore_running,
                         flush_queue.size(), commit_queue.size(), bus.dec_ready));
      end
      if (retire_all) begin
        drain = 1;
        while (board.history.size() > 0 || free_queue.size() > 0) begin
          @(posedge bus.core_clk);
          if (cycle > start + 8000)
            fail("groups did not retire");
        end
        drain = 0;
      end
      run_cycles(4);
    endtask

    task automatic wait_status_idle();
      logic [31:0] value;
      int status;
      for (int poll = 0; poll < 20; poll++) begin
        ahb_access(0, ADDR_STATUS, 0, 3'd2, value, status);
        if (status == AHB_OKAY && value[1:0] == 2'b11)
          return;
      end
      fail($sformatf("STATUS did not show ready and idle (last %08h)", value));
    endtask

    task automatic check_free_count(string what);
      wait_quiet(1);
      board.check_quiescent(free_queue.size());
      read_expect(ADDR_FREE_COUNT, board.free_registers(), $sformatf("%s free count", what));
      wait_status_idle();
      if (const_pulses.size() != 0)
        fail("dsp_const_valid pulse without a CONST_CTRL write");
      $display("  %s: FREE_COUNT %0d = 1007 - %0d mapped, %0d allocations so far", what,
               board.free_registers(), board.mapped_pool_registers(), board.allocations);
    endtask

    task automatic check_fold_counters(string what);
      string names [4] = '{"FOLD_ZERO", "FOLD_INLINE", "FOLD_CONST", "FOLD_ADDI"};
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      int statuses [$];
      for (int counter = 0; counter < 4; counter++)
        addresses.push_back(ADDR_FOLD_ZERO + 12'(4 * counter));
      ahb_burst(0, addresses, values, 3'd2, 0, values, statuses);
      for (int counter = 0; counter < 4; counter++) begin
        if (statuses[counter] != AHB_OKAY)
          fail($sformatf("%s: read of %s gave %s", what, names[counter], status_name(statuses[counter])));
        if (longint'(values[counter]) < board.fold_low[counter] || longint'(values[counter]) > board.fold_high[counter])
          fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, names[counter], values[counter],
                         board.fold_low[counter], board.fold_high[counter]));
      end
      $display("  %s: fold counters %0d %0d %0d %0d", what, values[0], values[1], values[2], values[3]);
    endtask

    task automatic wait_taken(longint unsigned count);
      longint unsigned start = cycle;
      while (taken_total < count) begin
        @(posedge bus.core_clk);
        if (cycle > start + 5000)
          fail($sformatf("only %0d of %0d groups dispatched", taken_total, count));
      end
    endtask

    // until every queued flush has been sent and its restore has ended
    task automatic wait_restore_end();
      longint unsigned start = cycle;
      int quiet_edges = 0;
      while (quiet_edges < 2) begin
        @(posedge bus.core_clk);
        if (restore_running || flush_queue.size() > 0 || bus.flush_valid)
          quiet_edges = 0;
        else
          quiet_edges++;
        if (cycle > start + 2000)
          fail("restore did not end");
      end
    endtask

    task automatic flush_now(logic [7:0] group, int keep, bit use_ckpt, int trigger, int delay);
      int position = board.find(group);
      flush_request_t request;
      if (position < 0)
        fail($sformatf("bench error: group %0d not in flight", group));
      request.group = group;
      request.keep = 4'(keep);
      request.ckpt_valid = use_ckpt && board.history[position].predicted.ckpt_valid;
      request.ckpt = request.ckpt_valid ? board.history[position].predicted.ckpt : 7'd0;
      request.trigger = trigger;
      request.delay = delay;
      if (use_ckpt && !request.ckpt_valid)
        fail($sformatf("bench error: group %0d holds no checkpoint", group));
      flush_queue.push_back(request);
    endtask

    // hold frees until at least count registers wait to be freed, then stop decode
    task automatic collect_frees(int count);
      longint unsigned start = cycle;
      set_traffic(MIX_HEAVY, 0, 100, 0);
      retire_delay = 1;
      retire_pct = 100;
      free_pct = 0;
      free_delay_max = 0;
      while (free_queue.size() < count) begin
        @(posedge bus.core_clk);
        if (cycle > start + 2000)
          fail("bench error: too few registers to free");
      end
      decode_enable = 0;
      wait_quiet(0);
    endtask

    // free waiting registers through the directed commit path, a number of lanes a cycle
    task automatic free_directed(int count, int lanes);
      commit_directed = 1;
      while (count > 0) begin
        commit_t entry = '{valid: '0, registers: '0, retire: 0};
        for (int lane = 0; lane < lanes && count > 0; lane++) begin
          if (free_queue.size() == 0)
            fail("bench error: no register left to free");
          entry.valid[lane] = 1'b1;
          entry.registers[10 * lane +: 10] = free_queue.pop_front().number;
          count--;
        end
        commit_queue.push_back(entry);
      end
      while (commit_queue.size() > 0)
        @(posedge bus.core_clk);
      run_cycles(2);
      commit_directed = 0;
    endtask

    // Free single registers until F lies at a given entry of the 32-entry row, in which
    // entry n is position (n div 8) mod 4 of a word in bank n mod 8.
    task automatic align_free_count(int row_entry);
      free_directed((row_entry - int'(board.free_count % 32) + 32) % 32, 1);
      if (board.free_count % 32 != row_entry)
        fail($sformatf("bench error: free count %0d, expected entry %0d of a row", board.free_count, row_entry));
    endtask

    // groups that take exactly count registers from the pool
    task automatic push_allocating_groups(int count);
      if (count < 0)
        fail($sformatf("bench error: %0d registers to allocate", count));
      while (count > 0) begin
        decode_group_t group = '0;
        for (int slot = 0; slot < SLOTS && count > 0; slot++) begin
          group = with_slot(group, slot, OP_OTHER, 1 + core_random.below(hot_registers - 1),
                            core_random.below(hot_registers), -1, -1, core_random.next64());
          count--;
        end
        directed_groups.push_back(group);
      end
    endtask

    // Map every architectural register to p0, except that from a round on, register
    // (round + 4k) mod 64 takes constant register p(k+1) by a match of its value.
    task automatic map_constants(int round, logic [63:0] values [CONST_ENTRIES]);
      decode_group_t group = '0;
      int slot = 0;
      for (int register_number = 0; register_number < ARCH_REGS; register_number++) begin
        int offset = (register_number - round + ARCH_REGS) % ARCH_REGS;
        logic [63:0] value = round >= 0 && offset % 4 == 0 ? values[offset / 4] : 64'd0;
        group = with_slot(group, slot, OP_MOVI, register_number, -1, -1, -1, value);
        slot++;
        if (slot == SLOTS || register_number == ARCH_REGS - 1) begin
          directed_groups.push_back(group);
          group = '0;
          slot = 0;
        end
      end
      decode_directed = 1;
      wait_quiet(1);
      decode_directed = 0;
    endtask

    task automatic map_all_to_zero();
      logic [63:0] values [CONST_ENTRIES];
      map_constants(-1, values);
    endtask

    // groups that read every architectural register
    task automatic probe_map();
      decode_directed = 1;
      for (int base = 0; base < ARCH_REGS; base += SOURCES * SLOTS) begin
        decode_group_t group = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          int first = base + SOURCES * slot;
          group = with_slot(group, slot, OP_OTHER, -1, first % 64, (first + 1) % 64, (first + 2) % 64, 64'(first));
        end
        directed_groups.push_back(group);
      end
      wait_quiet(0);
      decode_directed = 0;
    endtask

    // traffic stops at a core reset until set_traffic
    function automatic void clear_bench_state();
      board.reset();
      decode_enable = 0;
      flush_pct = 0;
      pending.delete();
      link_record = null;
      free_queue.delete();
      commit_queue.delete();
      flush_queue.delete();
      directed_groups.delete();
      restore_running = 0;
      deadline_active = 0;
      episode_squashed.delete();
      release_cycles.delete();
      const_pulses.delete();
      shadow_idiom_en = 4'hF;
      shadow_ecc_inject = 0;
      ecc_expected = 0;
      foreach (shadow_const_valid[entry]) begin
        shadow_const_valid[entry] = 0;
        shadow_const_lo[entry] = 0;
        shadow_const_hi[entry] = 0;
      end
    endfunction

    // assert bus.core_rst_n away from a clock edge
    task automatic assert_core_reset();
      bus.core_rst_n = 1'b0;
      core_reset_time = $realtime;
      core_live = 0;
      edges_since_assert = 0;
      edges_since_release = 0;
      first_accept_pending = 1;
      clear_bench_state();
    endtask

    task automatic core_reset(real length_ns);
      @(posedge bus.core_clk);
      #(core_half_ns * 0.37);
      assert_core_reset();
      #(length_ns);
      bus.core_rst_n = 1'b1;
      wait_core_live();
    endtask

    task automatic assert_fabric_reset();
      bus.fabric_rst_n = 1'b0;
      fabric_live = 0;
      fabric_edges_since_assert = 0;
      fabric_edges_since_release = 0;
    endtask

    // returns at the edge that ends the fabric reset, ready for a transfer in the next cycle
    task automatic fabric_reset(real length_ns);
      assert_fabric_reset();
      #(length_ns);
      bus.fabric_rst_n = 1'b1;
      @(posedge bus.fabric_clk);
      @(posedge bus.fabric_clk);
    endtask

    task automatic power_up();
      bus.core_rst_n = 1'b0;
      bus.fabric_rst_n = 1'b0;
      assert_core_reset();
      assert_fabric_reset();
      repeat (8) @(posedge bus.core_clk);
      #0.21;
      bus.fabric_rst_n = 1'b1;
      #0.13;
      bus.core_rst_n = 1'b1;
      wait_core_live();
      repeat (4) @(posedge bus.fabric_clk);
    endtask

    task automatic set_traffic(int mix, int gap_pct, int ready_pct, int flushes);
      decode_mix = mix;
      decode_gap_pct = gap_pct;
      dsp_ready_pct = ready_pct;
      flush_pct = flushes;
      decode_enable = 1;
      retire_enable = 1;
    endtask

    task automatic report_progress(string what);
      $display("  %s: cycle %0d, %0d groups taken, %0d retired, %0d flushes (%0d ignored), %0d registers freed",
               what, cycle, taken_total, retired_total, flushes_accepted, flushes_ignored, freed_total);
    endtask

    // ---------------------------------------------------------------------------
    // directed groups

    task automatic push_idiom_groups();
      decode_group_t group;
      logic [63:0] wide_constant = {shadow_const_hi[0], shadow_const_lo[0]};

      // immediates at the edges of each rule
      group = '0;
      group = with_slot(group, 0, OP_MOVI, 1, -1, -1, -1, 64'd0);
      group = with_slot(group, 1, OP_MOVI, 2, -1, -1, -1, 64'd5);
      group = with_slot(group, 2, OP_MOVI, 3, -1, -1, -1, 64'd511);
      group = with_slot(group, 3, OP_MOVI, 4, -1, -1, -1, -64'd512);
      group = with_slot(group, 4, OP_MOVI, 5, -1, -1, -1, 64'd512);
      group = with_slot(group, 5, OP_MOVI, 6, -1, -1, -1, -64'd513);
      group = with_slot(group, 6, OP_MOVI, 7, -1, -1, -1, 64'd1000);
      if (SLOTS > 7)
        group = with_slot(group, 7, OP_MOVI, 8, -1, -1, -1, wide_constant);
      directed_groups.push_back(group);

      // zeroing idioms and look-alikes
      group = '0;
      group = with_slot(group, 0, OP_SUB, 9, 1, 1, -1, 64'd0);
      group = with_slot(group, 1, OP_XOR, 10, 2, 2, 7, 64'd0);
      group = with_slot(group, 2, OP_SUB, 11, 2, 3, -1, 64'd0);
      group = with_slot(group, 3, OP_XOR, 12, 4, -1, -1, 64'd0);
      group = with_slot(group, 4, OP_ADD, 13, 5, 5, -1, 64'd0);
      group = with_slot(group, 5, OP_AND, 14, 6, 6, -1, 64'd0);
      group = with_slot(group, 6, OP_SUB, 15, -1, 15, 15, 64'd0);
      if (SLOTS > 7)
        group = with_slot(group, 7, OP_XOR, 16, 16, 16, -1, 64'd9);
      directed_groups.push_back(group);

      // folding inside the group
      group = '0;
      group = with_slot(group, 0, OP_MOVI, 1, -1, -1, -1, 64'd5);
      group = with_slot(group, 1, OP_ADDI, 2, 1, -1, -1, 64'd7);
      group = with_slot(group, 2, OP_ADDI, 3, 2, -1, -1, 64'd1);
      group = with_slot(group, 3, OP_MOVI, 4, -1, -1, -1, 64'd500);
      group = with_slot(group, 4, OP_ADDI, 5, 4, -1, -1, 64'd100);
      group = with_slot(group, 5, OP_MOVI, 6, -1, -1, -1, 64'd1000);
      group = with_slot(group, 6, OP_ADDI, 7, 6, -1, -1, -64'd1000);
      if (SLOTS > 7)
        group = with_slot(group, 7, OP_XOR, 8, 9, 9, -1, 64'd0);
      directed_groups.push_back(group);

      // sources from the map are not folded through
      group = '0;
      group = with_slot(group, 0, OP_ADDI, 9, 8, -1, -1, 64'd3);
      group = with_slot(group, 1, OP_XOR, 10, 11, 11, -1, 64'd0);
      group = with_slot(group, 2, OP_ADDI, 10, 10, -1, -1, -64'd3);
      group = with_slot(group, 3, OP_ADDI, 12, -1, 13, -1, 64'd5);
      group = with_slot(group, 4, OP_MOVI, 13, -1, -1, -1, -64'd512);
      group = with_slot(group, 5, OP_ADDI, 14, 13, -1, -1, -64'd1);
      group = with_slot(group, 6, OP_MOVI, 15, -1, -1, -1, 64'd511);
      if (SLOTS > 7)
        group = with_slot(group, 7, OP_ADDI, 15, 15, -1, -1, 64'd1);
      directed_groups.push_back(group);

      // repeated destinations
      group = '0;
      group = with_slot(group, 0, OP_ADD, 20, 21, 22, -1, 64'd0);
      group = with_slot(group, 1, OP_ADD, 20, 20, 20, 20, 64'd0);
      group = with_slot(group, 2, OP_SUB, 20, 20, 20, -1, 64'd0);
      group = with_slot(group, 3, OP_ADD, 21, 20, 20, -1, 64'd0);
      group = with_slot(group, 4, OP_MOVI, 20, -1, -1, -1, 64'd7);
      group = with_slot(group, 5, OP_ADDI, 22, 20, -1, -1, 64'h0000_0100_0000_0000);
      group = with_slot(group, 6, OP_BRANCH, -1, 20, 21, 22, 64'd0);
      if (SLOTS > 7)
        group = with_slot(group, 7, OP_ADDI, 20, 20, -1, -1, -64'd7);
      directed_groups.push_back(group);

      // wide sums, and a fold of a fold
      group = '0;
      group = with_slot(group, 0, OP_MOVI, 30, -1, -1, -1, wide_constant);
      group = with_slot(group, 1, OP_ADDI, 31, 30, -1, -1, -wide_constant);
      group = with_slot(group, 2, OP_ADDI, 32, 30, -1, -1, 64'd1);
      group = with_slot(group, 3, OP_MOVI, 33, -1, -1, -1, 64'h8000_0000_0000_0000);
      group = with_slot(group, 4, OP_ADDI, 34, 33, -1, -1, 64'h8000_0000_0000_0000);
      group = with_slot(group, 5, OP_MOVI, 35, -1, -1, -1, -64'd513);
      group = with_slot(group, 6, OP_ADDI, 36, 35, -1, -1, 64'd2);
      if (SLOTS > 7)
        group = with_slot(group, 7, OP_ADDI, 37, 36, -1, -1, 64'd0);
      directed_groups.push_back(group);

      // an empty group and an absent slot between writers
      group = random_group(MIX_IDIOMS);
      for (int slot = 0; slot < SLOTS; slot++)
        group = without_slot(group, slot);
      directed_groups.push_back(group);
      group = '0;
      group = with_slot(group, 0, OP_MOVI, 40, -1, -1, -1, 64'd9);
      group = without_slot(group, 1);
      group.dst_valid[1] = 1'b1;
      group.dst[6 +: 6] = 6'd40;
      group = with_slot(group, 2, OP_ADDI, 41, 40, -1, -1, 64'd1);
      group = with_slot(group, 3, OP_MOVI, 42, -1, -1, -1, 64'd9);
      group.dst_valid[3] = 1'b0;
      group = with_slot(group, 4, OP_ADDI, 43, 42, -1, -1, 64'd1);
      directed_groups.push_back(group);
    endtask

    // ---------------------------------------------------------------------------
    // runs

    task automatic program_constants();
      set_constant(0, 64'h0123_4567_89AB_CDEF);
      set_constant(1, 64'd1000);
      set_constant(2, 64'd5);
      set_constant(5, -64'd1000);
      set_constant(6, 64'd1000);
      set_constant(9, 64'h8000_0000_0000_0000);
      set_constant(12, 64'd512);
      set_constant(15, -64'd513);
    endtask

    task automatic run_idioms();
      logic [3:0] settings [12] = '{4'hF, 4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'hA, 4'h9, 4'hC, 4'h7, 4'h3, 4'hF};
      power_up();
      program_constants();
      foreach (settings[index]) begin
        wait_quiet(0);
        register_write(ADDR_IDIOM_EN, {28'(test_random.next64()), settings[index]}, "IDIOM_EN");
        read_expect(ADDR_IDIOM_EN, {28'd0, settings[index]}, "IDIOM_EN read back");
        decode_directed = 1;
        decode_gap_pct = 10;
        push_idiom_groups();
        wait_quiet(0);
        decode_directed = 0;
        set_traffic(MIX_IDIOMS, 15, 70, 0);
        hot_registers = index % 2 ? 4 : 12;
        run_cycles(120);
        report_progress($sformatf("IDIOM_EN %1h", settings[index]));
      end
      decode_enable = 0;
      check_free_count("idioms");
      check_fold_counters("idioms");
    endtask

    task automatic run_random();
      power_up();
      for (int entry = 0; entry < 4; entry++)
        set_constant(test_random.below(16), test_random.next64());
      flush_ckpt_pct = 50;
      flush_restore_pct = 30;
      for (int phase = 0; phase < 6; phase++) begin
        hot_registers = phase % 3 == 0 ? 4 : phase % 3 == 1 ? 16 : 64;
        set_traffic(phase == 2 ? MIX_IDIOMS : MIX_RANDOM, phase == 1 ? 0 : 20, phase == 1 ? 100 : phase == 3 ? 30 : 70, 2);
        retire_delay = phase == 4 ? 40 : 1;
        retire_pct = phase == 4 ? 90 : 50;
        free_delay_max = phase == 5 ? 60 : 4;
        run_cycles(1100);
        report_progress($sformatf("phase %0d", phase));
        if (phase % 2 == 1) begin
          decode_enable = 0;
          check_free_count($sformatf("phase %0d", phase));
          check_fold_counters($sformatf("phase %0d", phase));
        end
      end
      decode_enable = 0;
      check_free_count("random");
      check_fold_counters("random");
    endtask

    // flushes whose points are chosen in order, all with checkpoints
    task automatic directed_ckpt_flushes();
      longint unsigned base;
      group_record records [$];
      set_traffic(MIX_BRANCHY, 0, 100, 0);
      retire_enable = 0;
      for (int keep = 0; keep < 16; keep++) begin
        base = taken_total;
        wait_taken(base + 6);
        decode_enable = 0;
        wait_quiet(0);
        records.delete();
        foreach (board.history[index])
          if (board.history[index].predicted.ckpt_valid && board.history[index].kept == SLOTS)
            records.push_back(board.history[index]);
        if (records.size() < 3)
          fail("bench error: too few groups with checkpoints");

        // back to back, each older than the last
        flush_now(records[records.size() - 1].predicted.group, keep, 1, FLUSH_NOW, 0);
        flush_now(records[records.size() - 2].predicted.group, keep, 1, FLUSH_IN_RESTORE, 0);
        flush_now(records[records.size() - 1].predicted.group, 0, 1, FLUSH_IN_RESTORE, 1);
        flush_now(records[records.size() - 3].predicted.group, SLOTS - keep % (SLOTS + 1), 1, FLUSH_NOW, 0);
        wait_restore_end();
        retire_enable = 1;
        decode_enable = 1;
        run_cycles(30);
        retire_enable = 0;
      end
    endtask

    task automatic run_flush_ckpt();
      power_up();
      set_constant(3, 64'h7654_3210_FEDC_BA98);
      flush_ckpt_pct = 90;
      flush_restore_pct = 50;
      branch_pct = 60;
      for (int phase = 0; phase < 4; phase++) begin
        set_traffic(phase == 1 ? MIX_IDIOMS : MIX_RANDOM, phase == 2 ? 0 : 10, phase == 3 ? 40 : 85, phase == 2 ? 8 : 5);
        run_cycles(1200);
        report_progress($sformatf("phase %0d", phase));
        decode_enable = 0;
        check_free_count($sformatf("phase %0d", phase));
      end
      directed_ckpt_flushes();
      decode_enable = 0;
      check_free_count("back-to-back flushes");
      check_fold_counters("flush_ckpt");
      for (int keep = 0; keep < 16; keep++)
        if (keep_seen[keep] == 0)
          fail($sformatf("no flush with flush_keep %0d", keep));
      $display("  %0d checkpoint restores timed, the longest %0d cycles from the flush edge to dec_ready", ckpt_restores_timed,
               longest_ckpt_restore);
    endtask

    // two flushes into one group without a checkpoint, keep decreasing
    task automatic two_flushes_one_group(int first_keep, int second_keep, bit after_end);
      decode_group_t group = random_group(MIX_RANDOM);
      logic [7:0] number;
      bit saved_retire = retire_enable;
      group = with_slot(group, 2, OP_BRANCH, 5, 1, -1, -1, 64'd0);
      group = with_slot(group, 5, OP_BRANCH, 6, 2, -1, -1, 64'd0);
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot != 2 && slot != 5)
          group = with_slot(group, slot, OP_ADD, 1 + slot % 4, 1, 2, -1, 64'd0);
      decode_enable = 0;
      wait_quiet(0);
      retire_enable = 0;
      decode_directed = 1;
      directed_groups.push_back(group);
      for (int index = 0; index < 3; index++)
        directed_groups.push_back(random_group(MIX_HEAVY));
      wait_quiet(0);
      decode_directed = 0;
      number = board.history[board.history.size() - 4].predicted.group;
      flush_now(number, first_keep, 0, FLUSH_NOW, 0);
      flush_now(number, second_keep, 0, after_end ? FLUSH_AFTER_RESTORE : FLUSH_IN_RESTORE, 2);
      decode_enable = 1;
      wait_restore_end();
      decode_enable = 0;
      probe_map();
      retire_enable = saved_retire;
    endtask

    // a walk over a group that writes one register twice
    task automatic walk_repeated_destination(int keep_offset);
      decode_group_t group = random_group(MIX_RANDOM);
      logic [7:0] number;
      bit saved_retire = retire_enable;
      group = with_slot(group, 0, OP_ADD, 1, 2, 3, -1, 64'd0);
      group = with_slot(group, 1, OP_ADD, 1, 1, 4, -1, 64'd0);
      group = with_slot(group, 2, OP_ADDI, 1, 1, -1, -1, 64'd4);
      decode_enable = 0;
      wait_quiet(0);
      retire_enable = 0;
      decode_directed = 1;
      directed_groups.push_back(random_group(MIX_HEAVY));
      directed_groups.push_back(group);
      directed_groups.push_back(random_group(MIX_HEAVY));
      directed_groups.push_back(random_group(MIX_HEAVY));
      wait_quiet(0);
      number = board.history[board.history.size() - 3].predicted.group;
      if (keep_offset < 0)
        flush_now(number - 8'd1, 8, 0, FLUSH_NOW, 0);
      else
        flush_now(number, keep_offset, 0, FLUSH_NOW, 0);
      wait_restore_end();
      probe_map();
      wait_quiet(0);
      decode_directed = 0;
      retire_enable = saved_retire;
    endtask

    task automatic run_flush_walk();
      power_up();
      flush_ckpt_pct = 0;
      flush_restore_pct = 40;
      branch_pct = 40;
      for (int phase = 0; phase < 4; phase++) begin
        set_traffic(phase == 3 ? MIX_IDIOMS : MIX_RANDOM, phase == 0 ? 0 : 10, phase == 0 ? 100 : 75, phase == 0 ? 6 : 3);
        flush_ckpt_pct = phase == 2 ? 30 : 0;
        run_cycles(1000);
        report_progress($sformatf("phase %0d", phase));
        decode_enable = 0;
        check_free_count($sformatf("phase %0d", phase));
      end
      flush_pct = 0;
      retire_enable = 1;
      for (int index = 0; index < 4; index++)
        two_flushes_one_group(6 - index % 2, 3 - index % 3, index % 2 == 1);
      check_free_count("two flushes into one group");
      for (int offset = -1; offset < 3; offset++)
        walk_repeated_destination(offset);
      check_free_count("walks over repeated destinations");
      check_fold_counters("flush_walk");
      $display("  %0d walks, the longest %0d cycles", walk_flushes, longest_walk);
    endtask

    // Drain the pool with F at the start of a row of 32 ring entries, so that every word up to
    // F is written and T stops less than one group short of F. Then free one row at a time and
    // nothing more. Every bank writes one word while its next one still gathers, and all 32
    // registers must be handed out.
    task automatic pool_refilled_by_rows();
      longint unsigned base;
      collect_frees(100);
      align_free_count(0);
      set_traffic(MIX_HEAVY, 0, 100, 0);
      free_pct = 0;
      for (int row = 0; row < 3; row++) begin
        if (row > 0)
          free_directed(32, SLOTS);
        base = cycle;
        while (board.free_registers() >= SLOTS) begin
          @(posedge bus.core_clk);
          if (cycle > base + (row == 0 ? 3000 : 300))
            fail($sformatf("%0d registers in written words were not handed out", board.free_registers()));
        end
        $display("  pool down to %0d registers with F at ring entry %0d after %0d rows", board.free_registers(),
                 board.free_count % RING_ENTRIES, row);
      end
      free_pct = 100;
      run_cycles(200);
      decode_enable = 0;
      free_pct = 60;
      free_delay_max = 4;
      check_free_count("pool refilled a row at a time");
    endtask

    // With the pool full and T at entry 20 of a row, every bank's tail gathers a lap ahead in
    // the word that its head reads from. A checkpoint restore re-reads those words, which must
    // still hold the registers of the old lap.
    task automatic restore_with_full_pool();
      decode_group_t branch = '0;
      int position;
      map_all_to_zero();
      decode_directed = 1;
      push_allocating_groups((20 - int'(board.alloc_count % 32) + 32) % 32);
      wait_quiet(1);
      map_all_to_zero();
      if (board.free_registers() != POOL_REGS || board.alloc_count % 32 != 20)
        fail($sformatf("bench error: %0d free registers, T at entry %0d of a row", board.free_registers(),
                       board.alloc_count % 32));

      retire_enable = 0;
      decode_directed = 1;
      branch = with_slot(branch, 0, OP_BRANCH, -1, 2, -1, -1, 64'd0);
      directed_groups.push_back(branch);
      push_allocating_groups(10);
      wait_quiet(0);
      position = board.history.size() - 1;
      while (position >= 0 && board.history[position].decode !== branch)
        position--;
      if (position < 0 || !board.history[position].predicted.ckpt_valid)
        fail("bench error: no checkpoint with the pool full");
      flush_now(board.history[position].predicted.group, 0, 1, FLUSH_NOW, 0);
      wait_restore_end();
      decode_directed = 0;
      set_traffic(MIX_HEAVY, 0, 100, 0);
      run_cycles(300);
      decode_enable = 0;
      check_free_count("checkpoint restore with the pool full");
    endtask

    task automatic run_full_tables();
      longint unsigned base;
      power_up();

      // every checkpoint in use, then 256 groups in flight
      retire_enable = 0;
      set_traffic(MIX_BRANCHY, 0, 100, 0);
      retire_enable = 0;
      wait_taken(140);
      begin
        int with_ckpt = 0;
        foreach (board.history[index])
          with_ckpt += int'(board.history[index].predicted.ckpt_valid);
        if (with_ckpt != CHECKPOINTS)
          fail($sformatf("%0d checkpoints in use, expected 128", with_ckpt));
      end
      $display("  128 checkpoints in use, groups 128 to 139 went on without one");
      decode_mix = MIX_LIGHT;
      wait_taken(GROUPS);
      run_cycles(200);
      if (board.history.size() != GROUPS || taken_total != GROUPS)
        fail($sformatf("%0d groups in flight, expected a stall at 256", board.history.size()));
      if (bus.dec_ready)
        fail("dec_ready high while 256 groups are in flight");
      $display("  decode stalled with 256 groups in flight and %0d groups held", pending.size());
      flush_now(8'd100, 3, 1, FLUSH_NOW, 0);
      wait_restore_end();
      retire_enable = 1;
      retire_pct = 100;
      decode_mix = MIX_BRANCHY;
      run_cycles(300);
      report_progress("after the stall");
      decode_enable = 0;
      check_free_count("full tables");

      // nearly empty pool with a long commit delay, then refill
      set_traffic(MIX_HEAVY, 0, 100, 0);
      retire_delay = 1;
      retire_pct = 100;
      free_delay_max = 0;
      free_pct = 0;
      base = cycle;
      while (board.free_registers() > 40) begin
        @(posedge bus.core_clk);
        if (cycle > base + 3000)
          fail("pool did not drain");
      end
      run_cycles(300);
      $display("  pool drained to %0d registers, rename stalled with %0d groups held", board.free_registers(),
               pending.size() + (link_record != null));
      free_pct = 100;
      run_cycles(600);
      report_progress("refilled");
      free_pct = 60;
      free_delay_max = 4;
      decode_enable = 0;
      check_free_count("drain and refill");

      pool_refilled_by_rows();
      restore_with_full_pool();

      // more than 1024 allocations after a reset
      core_reset(6 * 2 * core_half_ns);
      set_traffic(MIX_HEAVY, 0, 100, 0);
      retire_delay = 2;
      while (board.allocations < 1400)
        @(posedge bus.core_clk);
      decode_enable = 0;
      check_free_count("1400 allocations after reset");
    endtask

    task automatic ecc_lap(logic [5:0] bit_number, int expected_count);
      int unsigned start;
      register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT");
      read_expect(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT armed");
      start = board.free_count;
      set_traffic(MIX_HEAVY, 0, 100, 0);
      retire_delay = 1;
      retire_pct = 100;
      free_pct = 100;
      free_delay_max = 0;
      while (board.free_count < start + 64)
        @(posedge bus.core_clk);
      read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, bit_number}, "ECC_INJECT after the word was written");
      while (board.alloc_count < start + 96)
        @(posedge bus.core_clk);
      decode_enable = 0;
      wait_quiet(1);
      read_expect(ADDR_ECC_COUNT, expected_count, $sformatf("ECC_COUNT after bit %0d", bit_number));
      $display("  ECC_INJECT bit %0d: ECC_COUNT %0d", bit_number, expected_count);
    endtask

    // Inject into the next word that one bank writes. The word must be read exactly once as T
    // passes it and once more after a checkpoint restore puts the bank's head back into it,
    // so that a missed or repeated read in any bank shows in ECC_COUNT.
    task automatic ecc_bank_lap(int bank, logic [5:0] bit_number);
      int unsigned word_end;
      int position;
      decode_group_t branch = '0;
      collect_frees(40);
      align_free_count(24 + bank);
      register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT");
      word_end = board.free_count;

      // write the word, then bring T to 28 entries before its last one
      set_traffic(MIX_HEAVY, 0, 100, 0);
      free_pct = 100;
      while (board.free_count < word_end + 64)
        @(posedge bus.core_clk);
      read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, bit_number}, "ECC_INJECT after the word was written");
      while (board.alloc_count + 100 < word_end)
        @(posedge bus.core_clk);
      decode_enable = 0;
      wait_quiet(0);
      retire_enable = 0;
      decode_directed = 1;
      push_allocating_groups(int'(word_end - 28 - board.alloc_count));

      // checkpoint with the bank's head in the word, then take T past it
      branch = with_slot(branch, 0, OP_BRANCH, -1, 1, -1, -1, 64'd0);
      directed_groups.push_back(branch);
      push_allocating_groups(48);
      wait_quiet(0);
      position = board.history.size() - 1;
      while (position >= 0 && board.history[position].decode !== branch)
        position--;
      if (position < 0 || !board.history[position].predicted.ckpt_valid
          || board.history[position].alloc_before != word_end - 28)
        fail("bench error: no checkpoint in the injected word");
      flush_now(board.history[position].predicted.group, 0, 1, FLUSH_NOW, 0);
      wait_restore_end();
      decode_directed = 0;

      // pass the word again, with no further read
      set_traffic(MIX_HEAVY, 0, 100, 0);
      while (board.alloc_count < word_end + 40)
        @(posedge bus.core_clk);
      decode_enable = 0;
      wait_quiet(1);
      ecc_expected += 2;
      read_expect(ADDR_ECC_COUNT, ecc_expected, $sformatf("ECC_COUNT after bank %0d, bit %0d", bank, bit_number));
      $display("  ECC_INJECT bank %0d bit %0d: read twice, ECC_COUNT %0d", bank, bit_number, ecc_expected);
    endtask

    // Each architectural register holds each constant register once, as its only holder,
    // while the entry is invalid, so a value write must get ERROR for all 1024 pairs.
    task automatic constant_holders();
      logic [63:0] values [CONST_ENTRIES];
      map_all_to_zero();
      wait_status_idle();
      for (int entry = 0; entry < CONST_ENTRIES; entry++) begin
        values[entry] = {16'hC0DE, 12'(entry), 36'(test_random.next64())};
        register_write(ADDR_CONST_CTRL + 12'(4 * entry), 0, "CONST_CTRL clear");
        set_constant(entry, values[entry]);
      end
      for (int round = 0; round < ARCH_REGS; round++) begin
        map_constants(round, values);
        wait_status_idle();
        for (int entry = 0; entry < CONST_ENTRIES; entry++)
          register_write(ADDR_CONST_CTRL + 12'(4 * entry), 0, "CONST_CTRL clear");
        for (int entry = 0; entry < CONST_ENTRIES; entry++)
          register_write(ADDR_CONST_VALUE + 12'(8 * entry + 4 * (round % 2)), 32'(test_random.next64()),
                         $sformatf("constant value while r%0d holds p%0d", (round + 4 * entry) % ARCH_REGS, entry + 1));
        for (int entry = 0; entry < CONST_ENTRIES; entry++)
          register_write(ADDR_CONST_CTRL + 12'(4 * entry), 1, "CONST_CTRL set");
        if (round % 16 == 15)
          report_progress($sformatf("constant holders, round %0d", round));
      end

      // release the table
      map_all_to_zero();
      for (int entry = 0; entry < CONST_ENTRIES; entry++)
        register_write(ADDR_CONST_CTRL + 12'(4 * entry), 0, "CONST_CTRL clear");
      $display("  every register held every constant register alone, value writes refused");
    endtask

    task automatic run_ahb();
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] results [$];
      int statuses [$];
      logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h240, 12'h300, 12'hFFC};
      logic [63:0] first_value = 64'h5A5A_0F0F_1234_8765;
      logic [63:0] second_value = 64'h0000_0002_0000_0001;
      logic [5:0] ecc_bits [8] = '{6'd7, 6'd43, 6'd0, 6'd19, 6'd45, 6'd28, 6'd39, 6'd40};
      decode_group_t group;
      power_up();

      // reset values
      read_expect(ADDR_STATUS, 32'd3, "STATUS");
      read_expect(ADDR_IDIOM_EN, 32'hF, "IDIOM_EN");
      read_expect(ADDR_FREE_COUNT, 32'd1007, "FREE_COUNT");
      read_expect(ADDR_ECC_COUNT, 32'd0, "ECC_COUNT");
      read_expect(ADDR_ECC_INJECT, 32'd0, "ECC_INJECT");
      for (int entry = 0; entry < CONST_ENTRIES; entry++) begin
        read_expect(ADDR_CONST_VALUE + 12'(8 * entry), 0, "CONST_LO");
        read_expect(ADDR_CONST_VALUE + 12'(8 * entry + 4), 0, "CONST_HI");
        read_expect(ADDR_CONST_CTRL + 12'(4 * entry), 0, "CONST_CTRL");
      end
      check_fold_counters("reset");
      $display("  reset values ok");

      // error responses that change nothing
      register_write(ADDR_IDIOM_EN, 32'h5, "IDIOM_EN");
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          access_error(0, ADDR_IDIOM_EN, 3'(size), "bad size");
          access_error(1, ADDR_IDIOM_EN, 3'(size), "bad size");
          access_error(1, ADDR_CONST_VALUE, 3'(size), "bad size");
        end
      for (int offset = 1; offset < 4; offset++) begin
        access_error(0, ADDR_IDIOM_EN + 12'(offset), 3'd2, "unaligned");
        access_error(1, ADDR_IDIOM_EN + 12'(offset), 3'd2, "unaligned");
        access_error(1, ADDR_CONST_CTRL + 12'(offset), 3'd2, "unaligned");
      end
      foreach (unmapped[index]) begin
        access_error(0, unmapped[index], 3'd2, "unmapped");
        access_error(1, unmapped[index], 3'd2, "unmapped");
      end
      access_error(1, ADDR_STATUS, 3'd2, "read-only");
      access_error(1, ADDR_FREE_COUNT, 3'd2, "read-only");
      read_expect(ADDR_IDIOM_EN, 32'h5, "IDIOM_EN after errors");
      read_expect(ADDR_FREE_COUNT, 32'd1007, "FREE_COUNT after a write");
      read_expect(ADDR_CONST_VALUE, 0, "CONST_LO after errors");
      read_expect(ADDR_CONST_CTRL, 0, "CONST_CTRL after errors");
      read_expect(ADDR_STATUS, 32'd3, "STATUS after a write");
      $display("  bad sizes, unaligned and unmapped addresses, read-only writes ok");

      // address phases without a transfer
      @(posedge bus.fabric_clk);
      for (int index = 0; index < 6; index++) begin
        bus.ahb_hsel <= 1'b1;
        bus.ahb_htrans <= index % 2 ? 2'b01 : 2'b00;
        bus.ahb_hwrite <= 1'b1;
        bus.ahb_haddr <= ADDR_IDIOM_EN;
        bus.ahb_hsize <= 3'd2;
        bus.ahb_hwdata <= 32'hA;
        @(posedge bus.fabric_clk);
      end
      bus_idle();
      read_expect(ADDR_IDIOM_EN, 32'h5, "IDIOM_EN after IDLE and BUSY");

      // pipelined INCR bursts
      addresses.delete();
      values.delete();
      addresses = '{ADDR_IDIOM_EN, ADDR_ECC_COUNT, ADDR_FOLD_ZERO, 12'h024};
      values = '{32'hFFFF_FFFA, 32'h77, 32'h1, 32'h2};
      ahb_burst(1, addresses, values, 3'd2, 0, results, statuses);
      foreach (statuses[index])
        if (statuses[index] != AHB_OKAY)
          fail("burst write not OKAY");
      addresses = '{ADDR_STATUS, ADDR_IDIOM_EN, ADDR_FREE_COUNT, ADDR_ECC_COUNT, 12'h014, ADDR_ECC_INJECT};
      ahb_burst(0, addresses, values, 3'd2, 0, results, statuses);
      if (statuses[4] != AHB_ERROR || results[0] != 32'd3 || results[1] != 32'hA || results[2] != 32'd1007
          || results[3] != 0 || results[5] != 0 || statuses[5] != AHB_OKAY)
        fail("burst read gave wrong data or responses");
      register_write(ADDR_IDIOM_EN, 32'hF, "IDIOM_EN");
      $display("  IDLE, BUSY and INCR bursts ok");

      // constant table rewrites (R5)
      set_constant(3, first_value);
      read_expect(ADDR_CONST_VALUE + 12'd24, first_value[31:0], "CONST_LO[3]");
      read_expect(ADDR_CONST_VALUE + 12'd28, first_value[63:32], "CONST_HI[3]");
      read_expect(ADDR_CONST_CTRL + 12'd12, 1, "CONST_CTRL[3]");
      register_write(ADDR_CONST_CTRL + 12'd12, 1, "CONST_CTRL[3] again");
      register_write(ADDR_CONST_VALUE + 12'd24, 32'h1111, "CONST_LO[3] while valid");
      group = '0;
      group = with_slot(group, 0, OP_MOVI, 7, -1, -1, -1, first_value);
      group = with_slot(group, 1, OP_ADD, 8, 7, 7, -1, 0);
      decode_directed = 1;
      directed_groups.push_back(group);
      wait_quiet(1);
      register_write(ADDR_CONST_CTRL + 12'd12, 0, "CONST_CTRL[3] clear");
      register_write(ADDR_CONST_VALUE + 12'd28, 32'h2222, "CONST_HI[3] while referenced");
      read_expect(ADDR_CONST_VALUE + 12'd28, first_value[63:32], "CONST_HI[3] unchanged");
      group = '0;
      group = with_slot(group, 0, OP_MOVI, 7, -1, -1, -1, first_value);
      group = with_slot(group, 1, OP_MOVI, 9, -1, -1, -1, second_value);
      directed_groups.push_back(group);
      wait_quiet(0);
      register_write(ADDR_CONST_VALUE + 12'd24, second_value[31:0], "CONST_LO[3] while a group is in flight");
      wait_quiet(1);
      wait_status_idle();
      register_write(ADDR_CONST_VALUE + 12'd24, second_value[31:0], "CONST_LO[3] unreferenced");
      register_write(ADDR_CONST_VALUE + 12'd28, second_value[63:32], "CONST_HI[3] unreferenced");
      register_write(ADDR_CONST_CTRL + 12'd12, 1, "CONST_CTRL[3] set");
      group = '0;
      group = with_slot(group, 0, OP_MOVI, 10, -1, -1, -1, second_value);
      group = with_slot(group, 1, OP_MOVI, 11, -1, -1, -1, first_value);
      group = with_slot(group, 2, OP_ADD, 12, 10, 11, -1, 0);
      directed_groups.push_back(group);
      wait_quiet(1);
      set_constant(8, first_value);
      directed_groups.push_back(group);
      wait_quiet(1);
      decode_directed = 0;
      $display("  R5 constant rewrites ok");
      constant_holders();

      // fold counters against the scoreboard
      program_constants();
      set_traffic(MIX_IDIOMS, 10, 80, 0);
      run_cycles(600);
      decode_enable = 0;
      wait_quiet(1);
      check_fold_counters("idiom traffic");
      for (int counter = 0; counter < 4; counter++)
        register_write(ADDR_FOLD_ZERO + 12'(4 * counter), 32'(test_random.next64()), "FOLD clear");
      check_fold_counters("cleared");
      set_traffic(MIX_IDIOMS, 10, 80, 4);
      run_cycles(600);
      decode_enable = 0;
      wait_quiet(1);
      check_fold_counters("idiom traffic with flushes");

      // error injection in every bank, in data and check bits, and past the word
      for (int bank = 0; bank < 8; bank++)
        ecc_bank_lap(bank, ecc_bits[bank]);
      register_write(ADDR_ECC_COUNT, 32'hFFFF_FFFF, "ECC_COUNT clear");
      read_expect(ADDR_ECC_COUNT, 0, "ECC_COUNT cleared");
      ecc_expected = 0;
      ecc_lap(6'd50, 0);
      check_free_count("ahb");
    endtask

    // an access in the first cycle after the fabric reset ends
    task automatic first_access_after_fabric_reset(real length_ns, string what);
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [31:0] results [$];
      int statuses [$];
      fabric_reset(length_ns);
      addresses.push_back(ADDR_ECC_INJECT);
      ahb_burst(0, addresses, values, 3'd2, 1, results, statuses);
      if (statuses[0] != AHB_OKAY || results[0] != {23'd0, shadow_ecc_inject})
        fail($sformatf("%s: first read after the fabric reset gave %s %08h", what, status_name(statuses[0]), results[0]));
    endtask

    // a transfer during the core reset or initialization
    task automatic bus_during_core_reset(int core_cycles, real offset_ns, bit hold_decode);
      logic [31:0] value;
      int status;
      real length = core_cycles * 2 * core_half_ns;
      decode_group_t first = random_group(MIX_HEAVY);
      hold_valid_in_reset = hold_decode;
      fork
        begin
          #(offset_ns);
          assert_core_reset();
          if (hold_decode) begin
            offer = first;
            offer_active = 1;
          end
          #(length);
          bus.core_rst_n = 1'b1;
        end
        begin
          ahb_access(0, ADDR_FREE_COUNT, 0, 3'd2, value, status);
          if (status == AHB_OKAY && $realtime - core_reset_time > 3 * 2 * fabric_half_ns && core_reset_time >= 0)
            fail("transfer in progress at the core reset ended OKAY");
        end
      join
      #(2 * core_half_ns * 3);
      ahb_access(0, ADDR_STATUS, 0, 3'd2, value, status);
      if (status != AHB_ERROR)
        fail("transfer during core initialization did not get ERROR");
      ahb_access(1, ADDR_IDIOM_EN, 32'h3, 3'd2, value, status);
      if (status != AHB_ERROR)
        fail("write during core initialization did not get ERROR");
      wait_core_live();
      hold_valid_in_reset = 0;
      if (hold_decode && first_accept_cycle != ready_cycle)
        fail($sformatf("first decode transfer at edge %0d, dec_ready first high at edge %0d", first_accept_cycle, ready_cycle));
      repeat (4) @(posedge bus.fabric_clk);
      read_expect(ADDR_IDIOM_EN, 32'hF, "IDIOM_EN after the core reset");
      read_expect(ADDR_CONST_CTRL, 0, "CONST_CTRL[0] after the core reset");
      read_expect(ADDR_ECC_INJECT, 0, "ECC_INJECT after the core reset");
    endtask

    task automatic run_resets();
      power_up();
      flush_ckpt_pct = 50;

      // core reset alone in mid-traffic
      for (int round = 0; round < 3; round++) begin
        set_constant(round, 64'h1234_0000_0000_0000 + round);
        register_write(ADDR_IDIOM_EN, 32'h6, "IDIOM_EN");
        set_traffic(MIX_RANDOM, 10, 70, 3);
        run_cycles(300 + test_random.below(300));
        bus_during_core_reset(5 + 4 * round, test_random.below(2000) / 1000.0, 1);
        run_cycles(100);
        wait_quiet(1);
        check_fold_counters("after the core reset");
        set_traffic(MIX_RANDOM, 10, 70, 3);
        run_cycles(300);
        decode_enable = 0;
        check_free_count($sformatf("core reset %0d", round));
      end

      // fabric reset alone in mid-traffic
      register_write(ADDR_IDIOM_EN, 32'hB, "IDIOM_EN");
      for (int round = 0; round < 3; round++) begin
        logic [31:0] value;
        int status;
        set_traffic(MIX_RANDOM, 10, 70, 3);
        run_cycles(200);
        fork
          ahb_access(0, ADDR_FREE_COUNT, 0, 3'd2, value, status);
          begin
            repeat (1 + round) @(posedge bus.fabric_clk);
            #(0.4 + 0.5 * round);
            first_access_after_fabric_reset((4 + 3 * round) * 2 * fabric_half_ns, "fabric reset in traffic");
          end
        join
        if (status != AHB_ABORTED && status != AHB_OKAY)
          fail("transfer cut by the fabric reset gave ERROR");
        run_cycles(300);
        decode_enable = 0;
        check_free_count($sformatf("fabric reset %0d", round));
        check_fold_counters("after the fabric reset");
      end
    endtask

    // fabric reset placed in each cycle of a write; the register keeps the old value or takes the new one
    task automatic sweep_fabric_reset(logic [11:0] address, int steps, real step_ns, string what);
      logic [31:0] patterns [2];
      int old_kept = 0;
      int new_taken = 0;
      logic [31:0] value;
      int status;
      bit is_const = address >= ADDR_CONST_VALUE;
      patterns[0] = is_const ? 32'h5555_5555 : 32'h5;
      patterns[1] = is_const ? 32'hAAAA_AAAA : 32'hA;
      register_write(address, patterns[0], what);
      for (int step = 0; step < steps; step++) begin
        logic [31:0] old_value = patterns[step % 2];
        logic [31:0] new_value = patterns[(step + 1) % 2];
        fork
          ahb_access(1, address, new_value, 3'd2, value, status);
          begin
            @(posedge bus.fabric_clk);
            #(0.07 + step * step_ns);
            first_access_after_fabric_reset(4 * 2 * fabric_half_ns, what);
          end
        join
        ahb_access(0, address, 0, 3'd2, value, status);
        if (status != AHB_OKAY)
          fail($sformatf("%s: read back gave %s", what, status_name(status)));
        if (value == old_value)
          old_kept++;
        else if (value == new_value)
          new_taken++;
        else
          fail($sformatf("%s: step %0d read back %08h, neither old %08h nor new %08h", what, step, value,
                         old_value, new_value));
        if (value != old_value) begin
          patterns[0] = new_value;
          patterns[1] = old_value;
        end
        else begin
          patterns[0] = old_value;
          patterns[1] = new_value;
        end
        if (is_const)
          shadow_const_lo[(address - ADDR_CONST_VALUE) / 8] = value;
        else begin
          shadow_idiom_en = value[3:0];
          board.enable = value[3:0];
        end
      end
      $display("  %s: %0d steps of %.3f ns, old value kept %0d times, new value taken %0d times", what, steps,
               step_ns, old_kept, new_taken);
      if (old_kept == 0 || new_taken == 0)
        fail($sformatf("%s: the sweep did not reach both outcomes", what));
    endtask

    // core reset placed in each cycle of a transfer
    task automatic sweep_core_reset(int steps, real step_ns, bit with_fabric);
      logic [31:0] value;
      int status;
      int errors = 0;
      for (int step = 0; step < steps; step++) begin
        fork
          ahb_access(step % 2, step % 2 ? ADDR_IDIOM_EN : ADDR_FREE_COUNT, 32'h9, 3'd2, value, status);
          begin
            @(posedge bus.fabric_clk);
            #(0.07 + step * step_ns);
            assert_core_reset();
            if (with_fabric)
              assert_fabric_reset();
            #(4 * 2 * core_half_ns + 0.01);
            bus.core_rst_n = 1'b1;
            if (with_fabric) begin
              #(8 * fabric_half_ns - 4 * 2 * core_half_ns);
              bus.fabric_rst_n = 1'b1;
            end
          end
        join
        if (status == AHB_ERROR)
          errors++;
        else if (!with_fabric && status == AHB_OKAY && $realtime - core_reset_time > 3 * 2 * fabric_half_ns)
          fail($sformatf("core reset sweep step %0d: transfer in progress ended OKAY", step));
        wait_core_live();
        repeat (6) @(posedge bus.fabric_clk);
        read_expect(ADDR_STATUS, 32'd3, "STATUS after the minimum core reset");
        read_expect(ADDR_IDIOM_EN, 32'hF, "IDIOM_EN after the minimum core reset");
        read_expect(ADDR_FREE_COUNT, 32'd1007, "FREE_COUNT after the minimum core reset");
      end
      $display("  core reset%s swept over %0d steps of %.3f ns, %0d transfers ended with ERROR",
               with_fabric ? " with the fabric reset" : "", steps, step_ns, errors);
    endtask

    task automatic run_reset_min();
      power_up();
      flush_ckpt_pct = 50;

      // core reset at its minimum from a random state
      set_constant(4, 64'hFEED_0000_0000_0001);
      set_traffic(MIX_RANDOM, 10, 70, 3);
      run_cycles(800);
      core_reset(4 * 2 * core_half_ns + 0.01);
      repeat (4) @(posedge bus.fabric_clk);
      read_expect(ADDR_CONST_CTRL + 12'd16, 0, "CONST_CTRL[4] after the minimum core reset");
      set_traffic(MIX_RANDOM, 10, 70, 3);
      run_cycles(500);
      decode_enable = 0;
      check_free_count("minimum core reset");

      // fabric reset at its minimum in traffic
      register_write(ADDR_IDIOM_EN, 32'hD, "IDIOM_EN");
      set_traffic(MIX_RANDOM, 10, 70, 3);
      run_cycles(200);
      first_access_after_fabric_reset(4 * 2 * fabric_half_ns, "minimum fabric reset");
      run_cycles(300);
      decode_enable = 0;
      check_free_count("minimum fabric reset");
      check_fold_counters("minimum fabric reset");

      // both at their minimum together
      set_traffic(MIX_RANDOM, 10, 70, 3);
      run_cycles(400);
      @(posedge bus.core_clk);
      #0.2;
      assert_core_reset();
      assert_fabric_reset();
      #(4 * 2 * fabric_half_ns);
      bus.core_rst_n = 1'b1;
      bus.fabric_rst_n = 1'b1;
      wait_core_live();
      repeat (6) @(posedge bus.fabric_clk);
      read_expect(ADDR_IDIOM_EN, 32'hF, "IDIOM_EN after both resets");
      read_expect(ADDR_FREE_COUNT, 32'd1007, "FREE_COUNT after both resets");
      set_traffic(MIX_RANDOM, 10, 70, 3);
      run_cycles(300);
      decode_enable = 0;
      check_free_count("both resets");

      // sweeps across a transfer between the clocks
      wait_quiet(1);
      sweep_fabric_reset(ADDR_CONST_VALUE + 12'd112, 28, 0.55, "fabric reset across CONST_LO[14] writes");
      sweep_fabric_reset(ADDR_IDIOM_EN, 12, 1.25, "fabric reset across IDIOM_EN writes");
      sweep_core_reset(10, 1.3, 0);
      sweep_core_reset(6, 2.1, 1);
      set_traffic(MIX_RANDOM, 10, 70, 3);
      run_cycles(300);
      decode_enable = 0;
      check_free_count("after the sweeps");
    endtask

    task automatic run_workload();
      longint unsigned start_cycle;
      longint unsigned start_accepted;
      longint unsigned groups;
      int window = 3000;
      power_up();
      program_constants();
      set_traffic(MIX_WORKLOAD, 0, 100, 0);
      hot_registers = 32;
      retire_delay = 4;
      retire_pct = 100;
      free_pct = 100;
      free_delay_max = 0;
      free_every_lane = 1;
      run_cycles(200);
      start_cycle = cycle;
      start_accepted = accepted_total;
      run_cycles(window);
      groups = accepted_total - start_accepted;
      $display("FIGURE throughput_pct %0d.%0d", groups * 100 / window, (groups * 1000 / window) % 10);
      report_progress("workload");
      if (groups < window)
        fail($sformatf("%0d groups accepted in %0d cycles at full rate", groups, window));
      decode_enable = 0;
      check_free_count("workload");
      check_fold_counters("workload");
    endtask

    // second flush before renaming resumes
    task automatic second_flush_before_resume(bit after_end);
      logic [7:0] base = board.group_next;
      int unsigned allocation_before_50;
      decode_enable = 0;
      wait_quiet(0);
      retire_enable = 0;
      decode_directed = 1;
      for (int index = 0; index <= 60; index++)
        directed_groups.push_back(random_group(index == 50 ? MIX_BRANCHY : MIX_RANDOM));
      wait_quiet(0);
      decode_directed = 0;
      if (board.history[board.find(base + 8'd50)].predicted.ckpt_valid !== 1'b1)
        fail("bench error: group 50 took no checkpoint");
      allocation_before_50 = board.history[board.find(base + 8'd50)].alloc_before;
      flush_now(base + 8'd50, 3, 1, FLUSH_NOW, 0);
      flush_now(base + 8'd49, 8, 0, after_end ? FLUSH_AFTER_RESTORE : FLUSH_IN_RESTORE, 0);
      if (after_end)
        set_traffic(MIX_HEAVY, 0, 100, 0);
      retire_enable = 0;
      wait_restore_end();
      decode_enable = 0;
      if (board.alloc_count != allocation_before_50)
        fail("bench error: scoreboard T is not the state after group 49");
      probe_map();
      decode_directed = 1;
      wait_quiet(0);
      decode_directed = 0;
      retire_enable = 1;
      check_free_count(after_end ? "second flush after the restore ended" : "second flush during the restore");
      set_traffic(MIX_HEAVY, 0, 100, 0);
      run_cycles(900);
      decode_enable = 0;
      check_free_count("long traffic after the second flush");
    endtask

    task automatic run_review();
      power_up();

      // R1: p0, constants and inline tags as old mappings at a high rate
      program_constants();
      free_low_pct = 15;
      set_traffic(MIX_OLD_TAGS, 0, 100, 0);
      hot_registers = 8;
      retire_delay = 1;
      retire_pct = 100;
      free_pct = 90;
      run_cycles(1200);
      decode_enable = 0;
      free_low_pct = 0;
      check_free_count("R1");
      $display("R1 ... ok");

      // R2: flushes with bus.dec_valid in every cycle and bus.dsp_ready high or low
      flush_ckpt_pct = 50;
      flush_restore_pct = 20;
      for (int phase = 0; phase < 2; phase++) begin
        set_traffic(MIX_RANDOM, 0, phase ? 35 : 100, 6);
        hot_registers = 16;
        run_cycles(700);
      end
      decode_enable = 0;
      check_free_count("R2");
      $display("R2 ... ok (%0d groups dropped on the dispatch link, %0d decode transfers dropped)", dropped_at_link,
               dropped_at_decode);

      // R3: walks at full rate, then a long run
      flush_ckpt_pct = 0;
      set_traffic(MIX_HEAVY, 0, 100, 8);
      run_cycles(1000);
      decode_enable = 0;
      check_free_count("R3 walks");
      set_traffic(MIX_HEAVY, 0, 100, 0);
      run_cycles(800);
      decode_enable = 0;
      check_free_count("R3 long run");
      $display("R3 ... ok");

      // R4: two walks into one group, keep decreasing
      retire_enable = 1;
      for (int index = 0; index < 3; index++)
        two_flushes_one_group(6, 3 - index, index == 2);
      check_free_count("R4");
      $display("R4 ... ok");

      // R5: rewrite of a referenced and an unreferenced constant
      begin
        decode_group_t group = '0;
        wait_quiet(1);
        group = with_slot(group, 0, OP_MOVI, 20, -1, -1, -1, 64'd1000);
        decode_directed = 1;
        directed_groups.push_back(group);
        wait_quiet(1);
        register_write(ADDR_CONST_CTRL + 12'd4, 0, "R5 CONST_CTRL[1] clear");
        register_write(ADDR_CONST_VALUE + 12'd8, 32'd2000, "R5 CONST_LO[1] referenced");
        register_write(ADDR_CONST_VALUE + 12'd16, 32'd3000, "R5 CONST_LO[2] valid");
        register_write(ADDR_CONST_CTRL + 12'd28, 0, "R5 CONST_CTRL[7] clear");
        register_write(ADDR_CONST_VALUE + 12'd56, 32'd3000, "R5 CONST_LO[7] unreferenced");
        register_write(ADDR_CONST_CTRL + 12'd28, 1, "R5 CONST_CTRL[7] set");
        group = '0;
        group = with_slot(group, 0, OP_MOVI, 21, -1, -1, -1, 64'd3000);
        group = with_slot(group, 1, OP_MOVI, 22, -1, -1, -1, 64'd1000);
        group = with_slot(group, 2, OP_MOVI, 20, -1, -1, -1, 64'd3000);
        directed_groups.push_back(group);
        wait_quiet(1);
        register_write(ADDR_CONST_VALUE + 12'd8, 32'd2000, "R5 CONST_LO[1] unreferenced");
        read_expect(ADDR_CONST_VALUE + 12'd8, 32'd2000, "R5 CONST_LO[1]");
        decode_directed = 0;
      end
      $display("R5 ... ok");

      // R6: more than 1024 allocations after a reset
      core_reset(5 * 2 * core_half_ns);
      set_traffic(MIX_HEAVY, 0, 100, 0);
      retire_delay = 1;
      retire_pct = 100;
      free_pct = 100;
      while (board.allocations < 1300)
        @(posedge bus.core_clk);
      decode_enable = 0;
      check_free_count("R6");
      $display("R6 ... ok (%0d allocations after reset)", board.allocations);

      // R7: drain the pool with a long commit delay, then refill
      set_traffic(MIX_HEAVY, 0, 100, 0);
      free_pct = 0;
      while (board.free_registers() > 40)
        @(posedge bus.core_clk);
      run_cycles(200);
      $display("  pool down to %0d registers", board.free_registers());
      free_pct = 100;
      run_cycles(500);
      decode_enable = 0;
      free_pct = 60;
      check_free_count("R7");
      $display("R7 ... ok");

      // R9: checkpoint restores after 1 to 60 younger groups
      foreach (keep_seen[keep])
        keep_seen[keep] = 0;
      for (int distance = 1; distance <= 60; distance = distance * 2 + 1) begin
        logic [7:0] number;
        decode_enable = 0;
        wait_quiet(0);
        retire_enable = 0;
        decode_directed = 1;
        directed_groups.push_back(random_group(MIX_BRANCHY));
        for (int index = 0; index < distance; index++)
          directed_groups.push_back(random_group(MIX_RANDOM));
        wait_quiet(0);
        decode_directed = 0;
        number = board.history[board.history.size() - 1 - distance].predicted.group;
        if (!board.history[board.history.size() - 1 - distance].predicted.ckpt_valid)
          fail("bench error: no checkpoint for R9");
        set_traffic(MIX_RANDOM, 0, 100, 0);
        retire_enable = 0;
        flush_now(number, distance % (SLOTS + 2), 1, FLUSH_NOW, 0);
        wait_restore_end();
        retire_enable = 1;
      end
      decode_enable = 0;
      check_free_count("R9");
      $display("R9 ... ok (%0d checkpoint restores, the longest %0d cycles from the flush edge)", ckpt_restores_timed,
               longest_ckpt_restore);

      // second flush before renaming resumes
      $display("second flush before renaming resumes");
      core_reset(5 * 2 * core_half_ns);
      second_flush_before_resume(0);
      second_flush_before_resume(1);
      $display("second flush before renaming resumes ... ok");

      // walk with a repeated destination
      $display("walk with a repeated destination");
      retire_enable = 1;
      walk_repeated_destination(-1);
      walk_repeated_destination(0);
      walk_repeated_destination(1);
      check_free_count("walk with a repeated destination");
      $display("walk with a repeated destination ... ok");

      // fabric reset during a write
      $display("fabric reset during a write");
      wait_quiet(1);
      sweep_fabric_reset(ADDR_IDIOM_EN, 8, 0.9, "fabric reset during an IDIOM_EN write");
      sweep_fabric_reset(ADDR_CONST_VALUE + 12'd120, 8, 0.9, "fabric reset during a CONST_LO[15] write");
      $display("fabric reset during a write ... ok");
    endtask

    // replay of the model's cases
    task automatic replay_case(string name);
      int records;
      int expected;
      logic [1279:0] word;
      for (int index = 0; index < 2048; index++)
        case_stimulus[index] = '0;
      for (int index = 0; index < 1024; index++)
        case_expect[index] = '0;
      $readmemh({case_folder, "/", name, ".stim.hex"}, case_stimulus);
      $readmemh({case_folder, "/", name, ".expect.hex"}, case_expect);
      if (case_stimulus[0][1279:1272] !== 8'(KIND_HEADER) || case_stimulus[0][31:0] !== CASE_MAGIC
          || case_expect[0][1279:1272] !== 8'(KIND_HEADER) || case_expect[0][31:0] !== CASE_MAGIC)
        fail($sformatf("case %s: files missing or unreadable in %s", name, case_folder));
      records = case_stimulus[0][47:32];
      expected = case_expect[0][47:32];
      core_reset(5 * 2 * core_half_ns);
      cases_mode = 1;
      case_expect_index = 1;
      decode_directed = 1;
      commit_directed = 1;
      for (int index = 1; index < records; index++) begin
        word = case_stimulus[index];
        case (int'(word[1279:1272]))
          KIND_GROUP: begin
            while (directed_groups.size() > 3)
              @(posedge bus.core_clk);
            directed_groups.push_back(decode_group_t'(word[$bits(decode_group_t)-1:0]));
          end
          KIND_COMMIT: begin
            longint unsigned start = cycle;
            while (word[11*SLOTS] && !(board.history.size() > 0 && board.history[0].taken
                                 && board.history[0].taken_cycle < cycle)) begin
              @(posedge bus.core_clk);
              if (cycle > start + 2000)
                fail($sformatf("case %s record %0d: retire never became legal", name, index));
            end
            commit_queue.push_back('{valid: word[SLOTS-1:0], registers: word[11*SLOTS-1:SLOTS], retire: word[11*SLOTS]});
            while (commit_queue.size() > 0)
              @(posedge bus.core_clk);

            // let the retire be seen before the next record looks at the oldest group
            @(posedge bus.core_clk);
          end
          KIND_FLUSH: begin
            wait_quiet(0);
            flush_queue.push_back('{group: word[7:0], keep: word[11:8], ckpt_valid: word[12], ckpt: word[19:13],
                                    trigger: FLUSH_NOW, delay: 0});
            wait_restore_end();
          end
          KIND_AHB_WRITE: begin
            wait_quiet(0);
            if (board.history.size() == 0)
              wait_status_idle();
            if (predict_write_error(word[11:0]) != word[44])
              fail($sformatf("case %s record %0d: the scoreboard and the case disagree on ERROR", name, index));
            register_write(word[11:0], word[43:12], $sformatf("case %s record %0d", name, index));
          end
          KIND_AHB_READ: begin
            logic [31:0] value;
            int status;
            wait_quiet(0);
            if (board.history.size() == 0)
              wait_status_idle();
            ahb_access(0, word[11:0], 0, word[47:45], value, status);
            if (status != (word[44] ? AHB_ERROR : AHB_OKAY) || (!word[44] && value !== word[43:12]))
              fail($sformatf("case %s record %0d: read of %03h gave %s %08h, expected %08h", name, index,
                             word[11:0], status_name(status), value, word[43:12]));
          end
          KIND_END: begin
            wait_quiet(0);
            if (case_expect_index != expected - 1 || case_expect[case_expect_index][1279:1272] !== 8'(KIND_END))
              fail($sformatf("case %s: %0d groups dispatched, the case has %0d", name, case_expect_index - 1,
                             expected - 2));
            read_expect(ADDR_FREE_COUNT, 32'(case_expect[case_expect_index][10:0]), $sformatf("case %s final", name));
          end
          default:
            fail($sformatf("case %s record %0d: unknown kind %02h", name, index, word[1279:1272]));
        endcase
      end
      if (case_stimulus[records - 1][1279:1272] !== 8'(KIND_END))
        fail($sformatf("case %s: stimulus does not end with its end record", name));
      cases_mode = 0;
      decode_directed = 0;
      commit_directed = 0;
      $display("  case %s: %0d records, %0d groups match", name, records, case_expect_index - 1);
    endtask

    task automatic run_cases();
      string names [4] = '{"idioms", "flushes", "random_a", "random_b"};
      power_up();
      foreach (names[index])
        replay_case(names[index]);
    endtask


    function new(virtual goatfish_rnm_if bus);
      this.bus = bus;
      foreach (keep_seen[keep])
        keep_seen[keep] = 0;
      foreach (shadow_const_valid[entry]) begin
        shadow_const_valid[entry] = 0;
        shadow_const_lo[entry] = 0;
        shadow_const_hi[entry] = 0;
      end
    endfunction

    // plusargs, before the clocks start
    function void configure();
      real period_ns = 0.87;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("cases=%s", case_folder));
      trace = $test$plusargs("trace");
      trace_bus = $test$plusargs("trace_bus");
      if ($value$plusargs("period_ns=%f", period_ns))
        core_half_ns = period_ns / 2.0;
      core_random = new(64'(seed) * 3 + 1);
      test_random = new(64'(seed) * 3 + 2);
      bus_random = new(64'(seed) * 3 + 3);
    endfunction

    task automatic run();
      bus.core_rst_n = 1'b0;
      bus.fabric_rst_n = 1'b0;
      bus.scan_en = 1'b0;
      bus.scan_in = '0;
      bus.dec_valid = 1'b0;
      bus.dec_slot_valid = '0;
      bus.dec_op = '0;
      bus.dec_src_valid = '0;
      bus.dec_src = '0;
      bus.dec_dst_valid = '0;
      bus.dec_dst = '0;
      bus.dec_imm = '0;
      bus.dec_ctrl = '0;
      bus.dsp_ready = 1'b0;
      bus.cmt_free_valid = '0;
      bus.cmt_free_reg = '0;
      bus.cmt_retire = 1'b0;
      bus.flush_valid = 1'b0;
      bus.flush_group = '0;
      bus.flush_keep = '0;
      bus.flush_ckpt_valid = 1'b0;
      bus.flush_ckpt = '0;
      bus.ahb_hsel = 1'b0;
      bus.ahb_haddr = '0;
      bus.ahb_htrans = 2'b00;
      bus.ahb_hwrite = 1'b0;
      bus.ahb_hsize = 3'd2;
      bus.ahb_hwdata = '0;

      $display("test %s, seed %0d, core_clk %.3f ns, fabric_clk %.3f ns", test_name, seed, 2 * core_half_ns,
               2 * fabric_half_ns);
      case (test_name)
        "idioms": run_idioms();
        "random": run_random();
        "flush_ckpt": run_flush_ckpt();
        "flush_walk": run_flush_walk();
        "full_tables": run_full_tables();
        "ahb": run_ahb();
        "resets": run_resets();
        "reset_min": run_reset_min();
        "workload": run_workload();
        "review": run_review();
        "cases": run_cases();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      report_progress("end");
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage
