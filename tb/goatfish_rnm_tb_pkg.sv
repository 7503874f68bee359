// Goatfish-RNM testbench package
package goatfish_rnm_tb_pkg;

  localparam int SLOTS = 7;
  localparam int SOURCES = 3;
  localparam int ARCH_REGS = 64;
  localparam int CONST_ENTRIES = 16;
  localparam int FIRST_POOL_REG = 17;
  localparam int POOL_REGS = 1007;
  localparam int RING_ENTRIES = 1024;
  localparam int GROUPS = 256;
  localparam int CHECKPOINTS = 128;
  localparam int HELD_GROUPS = 6;

  localparam logic [11:0] TAG_ZERO = 12'h001;

  localparam logic [4:0] OP_OTHER = 5'd0;
  localparam logic [4:0] OP_ADD = 5'd1;
  localparam logic [4:0] OP_SUB = 5'd2;
  localparam logic [4:0] OP_AND = 5'd3;
  localparam logic [4:0] OP_OR = 5'd4;
  localparam logic [4:0] OP_XOR = 5'd5;
  localparam logic [4:0] OP_MOVI = 5'd6;
  localparam logic [4:0] OP_ADDI = 5'd7;
  localparam logic [4:0] OP_BRANCH = 5'd8;

  localparam int RULE_NONE = 0;
  localparam int RULE_ZERO = 1;
  localparam int RULE_INLINE = 2;
  localparam int RULE_CONST = 3;
  localparam int RULE_FOLD = 4;
  localparam int RULE_POOL = 5;

  localparam logic [11:0] ADDR_STATUS = 12'h000;
  localparam logic [11:0] ADDR_IDIOM_EN = 12'h004;
  localparam logic [11:0] ADDR_FREE_COUNT = 12'h008;
  localparam logic [11:0] ADDR_ECC_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h010;
  localparam logic [11:0] ADDR_FOLD_ZERO = 12'h020;
  localparam logic [11:0] ADDR_CONST_VALUE = 12'h100;
  localparam logic [11:0] ADDR_CONST_CTRL = 12'h200;

  typedef struct packed {
    logic [SLOTS-1:0]        slot_valid;
    logic [5*SLOTS-1:0]      op;
    logic [3*SLOTS-1:0]      src_valid;
    logic [18*SLOTS-1:0]     src;
    logic [SLOTS-1:0]        dst_valid;
    logic [6*SLOTS-1:0]      dst;
    logic [64*SLOTS-1:0]     imm;
    logic [24*SLOTS-1:0]     ctrl;
  } decode_group_t;

  typedef struct packed {
    logic [SLOTS-1:0]        slot_valid;
    logic [36*SLOTS-1:0]     src_tag;
    logic [SLOTS-1:0]        dst_valid;
    logic [12*SLOTS-1:0]     dst_tag;
    logic [12*SLOTS-1:0]     old_tag;
    logic [SLOTS-1:0]        old_free;
    logic [SLOTS-1:0]        folded;
    logic [64*SLOTS-1:0]     imm;
    logic [24*SLOTS-1:0]     ctrl;
    logic [7:0]   group;
    logic         ckpt_valid;
    logic [6:0]   ckpt;
  } dispatch_group_t;

  // failure reporting
  longint unsigned current_cycle = 0;

  // Stop at once, because the caller would go on with state that no longer holds.
  function automatic void fail(string reason);
    $display("BENCH FAIL: cycle %0d (%.3f ns): %s", current_cycle, $realtime, reason);
    $fatal(0);
  endfunction

  // xorshift generator, identical in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value = next64();
      if (limit <= 1)
        return 0;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic logic [11:0] register_tag(int number, bit ready);
    return {1'b0, 10'(number), ready};
  endfunction

  function automatic logic [11:0] inline_tag(logic [63:0] value);
    return {1'b1, value[9:0], 1'b1};
  endfunction

  function automatic bit fits_inline(logic [63:0] value);
    return $signed(value) >= -64'sd512 && $signed(value) <= 64'sd511;
  endfunction

  function automatic bit is_pool_tag(logic [11:0] tag);
    return tag[11] == 1'b0 && tag[10:1] >= 10'(FIRST_POOL_REG);
  endfunction

  function automatic string tag_name(logic [11:0] tag);
    if (tag[11])
      return $sformatf("#%0d", $signed(tag[10:1]));
    return $sformatf("p%0d%s", tag[10:1], tag[0] ? "r" : "");
  endfunction

  // field access
  function automatic logic [4:0] op_of(decode_group_t group, int slot);
    return group.op[5 * slot +: 5];
  endfunction

  function automatic logic [5:0] src_of(decode_group_t group, int slot, int source);
    return group.src[6 * (3 * slot + source) +: 6];
  endfunction

  function automatic logic [5:0] dst_of(decode_group_t group, int slot);
    return group.dst[6 * slot +: 6];
  endfunction

  function automatic logic [63:0] imm_of(decode_group_t group, int slot);
    return group.imm[64 * slot +: 64];
  endfunction

  // one micro-op into a slot of a group
  function automatic decode_group_t with_slot(decode_group_t group, int slot, logic [4:0] op,
                                            int dst, int src0, int src1, int src2, logic [63:0] imm);
    int sources [3];
    sources[0] = src0;
    sources[1] = src1;
    sources[2] = src2;
    group.slot_valid[slot] = 1'b1;
    group.op[5 * slot +: 5] = op;
    group.dst_valid[slot] = dst >= 0;
    group.dst[6 * slot +: 6] = dst >= 0 ? 6'(dst) : 6'd0;
    for (int source = 0; source < SOURCES; source++) begin
      group.src_valid[3 * slot + source] = sources[source] >= 0;
      group.src[6 * (3 * slot + source) +: 6] = sources[source] >= 0 ? 6'(sources[source]) : 6'd0;
    end
    group.imm[64 * slot +: 64] = imm;
    return group;
  endfunction

  function automatic decode_group_t without_slot(decode_group_t group, int slot);
    group.slot_valid[slot] = 1'b0;
    group.dst_valid[slot] = 1'b0;
    group.src_valid[3 * slot +: 3] = 3'b000;
    return group;
  endfunction

  // compare every field, print the differences
  function automatic bit same_group(dispatch_group_t predicted, dispatch_group_t seen, string where);
    bit same = (predicted === seen);
    if (same)
      return 1;
    $display("  %s: group %0d expected, group %0d seen", where, predicted.group, seen.group);
    if (predicted.ckpt_valid !== seen.ckpt_valid || predicted.ckpt !== seen.ckpt)
      $display("  checkpoint expected %0b/%0d seen %0b/%0d", predicted.ckpt_valid, predicted.ckpt,
               seen.ckpt_valid, seen.ckpt);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (predicted.slot_valid[slot] !== seen.slot_valid[slot])
        $display("  slot %0d slot_valid expected %0b seen %0b", slot, predicted.slot_valid[slot], seen.slot_valid[slot]);
      for (int source = 0; source < SOURCES; source++)
        if (predicted.src_tag[12 * (3 * slot + source) +: 12] !== seen.src_tag[12 * (3 * slot + source) +: 12])
          $display("  slot %0d source %0d tag expected %s (%03h) seen %s (%03h)", slot, source,
                   tag_name(predicted.src_tag[12 * (3 * slot + source) +: 12]),
                   predicted.src_tag[12 * (3 * slot + source) +: 12],
                   tag_name(seen.src_tag[12 * (3 * slot + source) +: 12]),
                   seen.src_tag[12 * (3 * slot + source) +: 12]);
      if (predicted.dst_valid[slot] !== seen.dst_valid[slot])
        $display("  slot %0d dst_valid expected %0b seen %0b", slot, predicted.dst_valid[slot], seen.dst_valid[slot]);
      if (predicted.dst_tag[12 * slot +: 12] !== seen.dst_tag[12 * slot +: 12])
        $display("  slot %0d dst_tag expected %s (%03h) seen %s (%03h)", slot,
                 tag_name(predicted.dst_tag[12 * slot +: 12]), predicted.dst_tag[12 * slot +: 12],
                 tag_name(seen.dst_tag[12 * slot +: 12]), seen.dst_tag[12 * slot +: 12]);
      if (predicted.old_tag[12 * slot +: 12] !== seen.old_tag[12 * slot +: 12])
        $display("  slot %0d old_tag expected %s (%03h) seen %s (%03h)", slot,
                 tag_name(predicted.old_tag[12 * slot +: 12]), predicted.old_tag[12 * slot +: 12],
                 tag_name(seen.old_tag[12 * slot +: 12]), seen.old_tag[12 * slot +: 12]);
      if (predicted.old_free[slot] !== seen.old_free[slot])
        $display("  slot %0d old_free expected %0b seen %0b", slot, predicted.old_free[slot], seen.old_free[slot]);
      if (predicted.folded[slot] !== seen.folded[slot])
        $display("  slot %0d folded expected %0b seen %0b", slot, predicted.folded[slot], seen.folded[slot]);
      if (predicted.imm[64 * slot +: 64] !== seen.imm[64 * slot +: 64])
        $display("  slot %0d imm expected %016h seen %016h", slot, predicted.imm[64 * slot +: 64], seen.imm[64 * slot +: 64]);
      if (predicted.ctrl[24 * slot +: 24] !== seen.ctrl[24 * slot +: 24])
        $display("  slot %0d ctrl expected %06h seen %06h", slot, predicted.ctrl[24 * slot +: 24], seen.ctrl[24 * slot +: 24]);
    end
    if (predicted.group !== seen.group)
      $display("  group number expected %0d seen %0d", predicted.group, seen.group);
    return 0;
  endfunction

  // one renamed group and what the scoreboard knows of it
  class group_record;
    int unsigned serial;
    decode_group_t decode;
    dispatch_group_t predicted;
    int rules [SLOTS];
    logic [11:0] map_before [ARCH_REGS];
    int unsigned alloc_before;
    int ckpt_next_before;
    int kept;
    bit taken;
    longint unsigned accept_cycle;
    longint unsigned taken_cycle;
  endclass

  // renaming rules, free-list ring, checkpoints and history
  class rename_scoreboard;
    logic [11:0] map [ARCH_REGS];
    logic [9:0] ring [RING_ENTRIES];
    int unsigned alloc_count;
    int unsigned free_count;
    logic [7:0] group_next;
    int ckpt_next;
    int ckpt_in_use;
    int unsigned serial_next;
    group_record history [$];
    logic [3:0] enable;
    logic [63:0] const_value [CONST_ENTRIES];
    bit const_valid [CONST_ENTRIES];
    longint unsigned fold_low [4];
    longint unsigned fold_high [4];
    bit owned [RING_ENTRIES];
    longint unsigned allocations;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (map[register])
        map[register] = TAG_ZERO;
      foreach (ring[entry])
        ring[entry] = entry < POOL_REGS ? 10'(FIRST_POOL_REG + entry) : 10'd0;
      foreach (owned[number])
        owned[number] = 0;
      alloc_count = 0;
      free_count = POOL_REGS;
      group_next = 0;
      ckpt_next = 0;
      ckpt_in_use = 0;
      serial_next = 0;
      history.delete();
      enable = 4'hF;
      foreach (const_value[entry]) begin
        const_value[entry] = 0;
        const_valid[entry] = 0;
      end
      clear_fold_counts();
      allocations = 0;
    endfunction

    function void clear_fold_counts();
      foreach (fold_low[counter]) begin
        fold_low[counter] = 0;
        fold_high[counter] = 0;
      end
    endfunction

    function int unsigned free_registers();
      return free_count - alloc_count;
    endfunction

    function int mapped_pool_registers();
      bit seen [RING_ENTRIES];
      int count = 0;
      foreach (seen[number])
        seen[number] = 0;
      foreach (map[register])
        if (is_pool_tag(map[register]) && !seen[map[register][10:1]]) begin
          seen[map[register][10:1]] = 1;
          count++;
        end
      return count;
    endfunction

    function bit const_referenced(int entry);
      foreach (map[register])
        if (map[register][11] == 1'b0 && map[register][10:1] == 10'(entry + 1))
          return 1;
      return 0;
    endfunction

    // new mapping by rules 1 to 4, or RULE_POOL
    function int idiom_rule(decode_group_t group, int slot, int writer_of [ARCH_REGS], int rules [SLOTS],
                            logic [63:0] values [SLOTS], output logic [11:0] tag, output logic [63:0] value);
      logic [4:0] op = op_of(group, slot);
      logic [63:0] imm = imm_of(group, slot);
      bit zero_idiom;
      zero_idiom = (op == OP_SUB || op == OP_XOR) && group.src_valid[3 * slot] && group.src_valid[3 * slot + 1]
                   && src_of(group, slot, 0) == src_of(group, slot, 1);
      zero_idiom = zero_idiom || (op == OP_MOVI && imm == 0);
      tag = 0;
      value = 0;
      if (zero_idiom && enable[0]) begin
        tag = TAG_ZERO;
        return RULE_ZERO;
      end
      if (op == OP_MOVI && enable[1] && fits_inline(imm)) begin
        tag = inline_tag(imm);
        value = imm;
        return RULE_INLINE;
      end
      if (op == OP_MOVI && enable[2])
        for (int entry = 0; entry < CONST_ENTRIES; entry++)
          if (const_valid[entry] && const_value[entry] == imm) begin
            tag = register_tag(entry + 1, 1);
            value = imm;
            return RULE_CONST;
          end
      if (op == OP_ADDI && enable[3] && group.src_valid[3 * slot]) begin
        int writer = writer_of[src_of(group, slot, 0)];
        if (writer >= 0 && rules[writer] inside {RULE_ZERO, RULE_INLINE, RULE_CONST}) begin
          logic [63:0] total = values[writer] + imm;
          if (total == 0 && enable[0]) begin
            tag = TAG_ZERO;
            return RULE_FOLD;
          end
          if (fits_inline(total) && enable[1]) begin
            tag = inline_tag(total);
            value = total;
            return RULE_FOLD;
          end
        end
      end
      return RULE_POOL;
    endfunction

    // fold counts of a group, from its content and the settings alone, 16 bits each
    function logic [63:0] count_folds(decode_group_t group);
      logic [63:0] counts = '0;
      int writer_of [ARCH_REGS];
      int rules [SLOTS];
      logic [63:0] values [SLOTS];
      logic [11:0] tag;
      logic [63:0] value;
      foreach (writer_of[register])
        writer_of[register] = -1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        rules[slot] = RULE_NONE;
        values[slot] = 0;
        if (group.slot_valid[slot] && group.dst_valid[slot]) begin
          rules[slot] = idiom_rule(group, slot, writer_of, rules, values, tag, value);
          values[slot] = value;
          if (rules[slot] != RULE_POOL)
            counts[16 * (rules[slot] - 1) +: 16] += 16'd1;
          writer_of[dst_of(group, slot)] = slot;
        end
      end
      return counts;
    endfunction

    // Checkpoint releases that the block may not have seen yet make the checkpoint
    // optional near 128 in use, and the group then follows what dispatch shows.
    function group_record rename(decode_group_t group, int ambiguous_releases, bit seen_ckpt);
      group_record record = new();
      dispatch_group_t predicted = '0;
      int writer_of [ARCH_REGS];
      logic [63:0] values [SLOTS];
      logic [11:0] tag;
      logic [63:0] value;
      bit branch = 0;
      int counts [4];

      if (history.size() >= GROUPS)
        fail("a group was renamed while 256 groups were in flight");
      record.serial = serial_next++;
      record.decode = group;
      record.map_before = map;
      record.alloc_before = alloc_count;
      record.ckpt_next_before = ckpt_next;
      record.kept = SLOTS;
      foreach (writer_of[register])
        writer_of[register] = -1;
      foreach (counts[counter])
        counts[counter] = 0;

      // slots in order
      for (int slot = 0; slot < SLOTS; slot++) begin
        record.rules[slot] = RULE_NONE;
        values[slot] = 0;
        predicted.slot_valid[slot] = group.slot_valid[slot];
        predicted.imm[64 * slot +: 64] = group.imm[64 * slot +: 64];
        predicted.ctrl[24 * slot +: 24] = group.ctrl[24 * slot +: 24];
        if (!group.slot_valid[slot])
          continue;
        if (op_of(group, slot) == OP_BRANCH)
          branch = 1;
        for (int source = 0; source < SOURCES; source++)
          if (group.src_valid[3 * slot + source]) begin
            int register_number = src_of(group, slot, source);
            int writer = writer_of[register_number];
            predicted.src_tag[12 * (3 * slot + source) +: 12] =
                writer >= 0 ? predicted.dst_tag[12 * writer +: 12] : map[register_number];
          end
        if (group.dst_valid[slot]) begin
          int destination = dst_of(group, slot);
          int writer = writer_of[destination];
          logic [11:0] old_tag = writer >= 0 ? predicted.dst_tag[12 * writer +: 12] : map[destination];
          int rule = idiom_rule(group, slot, writer_of, record.rules, values, tag, value);
          if (rule == RULE_POOL) begin
            logic [9:0] number;
            if (free_count - alloc_count == 0)
              fail("a register was allocated from an empty pool");
            number = ring[alloc_count % RING_ENTRIES];
            if (number < 10'(FIRST_POOL_REG))
              fail($sformatf("ring entry %0d holds p%0d", alloc_count % RING_ENTRIES, number));
            if (owned[number])
              fail($sformatf("p%0d handed out while it has an owner", number));
            owned[number] = 1;
            alloc_count++;
            allocations++;
            tag = register_tag(number, 0);
          end
          else
            counts[rule - 1]++;
          predicted.dst_valid[slot] = 1'b1;
          predicted.dst_tag[12 * slot +: 12] = tag;
          predicted.old_tag[12 * slot +: 12] = old_tag;
          predicted.old_free[slot] = is_pool_tag(old_tag);
          predicted.folded[slot] = rule != RULE_POOL;
          record.rules[slot] = rule;
          values[slot] = value;
          writer_of[destination] = slot;
        end
      end

      // map table and counters
      for (int slot = 0; slot < SLOTS; slot++)
        if (predicted.dst_valid[slot])
          map[dst_of(group, slot)] = predicted.dst_tag[12 * slot +: 12];
      foreach (counts[counter]) begin
        fold_low[counter] += counts[counter];
        fold_high[counter] += counts[counter];
      end

      // checkpoint and group number
      if (branch) begin
        bit take;
        if (ckpt_in_use >= CHECKPOINTS)
          take = 0;
        else if (ckpt_in_use + ambiguous_releases < CHECKPOINTS)
          take = 1;
        else
          take = seen_ckpt;
        if (take) begin
          predicted.ckpt_valid = 1'b1;
          predicted.ckpt = 7'(ckpt_next);
          ckpt_next = (ckpt_next + 1) % CHECKPOINTS;
          ckpt_in_use++;
        end
      end
      predicted.group = group_next;
      group_next = group_next + 8'd1;
      record.predicted = predicted;
      history.push_back(record);
      return record;
    endfunction

    function int find(logic [7:0] number);
      foreach (history[position])
        if (history[position].predicted.group == number)
          return position;
      return -1;
    endfunction

    // restore to the point after the first keep slots of history[position]
    function void restore(int position, int keep);
      group_record record = history[position];
      if (keep > record.kept)
        keep = record.kept;
      map = record.map_before;
      alloc_count = record.alloc_before;
      for (int slot = 0; slot < SLOTS; slot++)
        if (record.predicted.dst_valid[slot]) begin
          if (slot < keep) begin
            map[dst_of(record.decode, slot)] = record.predicted.dst_tag[12 * slot +: 12];
            if (record.rules[slot] == RULE_POOL)
              alloc_count++;
          end
          else if (slot < record.kept && record.rules[slot] == RULE_POOL)
            owned[record.predicted.dst_tag[12 * slot + 1 +: 10]] = 0;
        end
      record.kept = keep;
      while (history.size() > position + 1) begin
        group_record squashed = history.pop_back();
        for (int slot = 0; slot < squashed.kept; slot++)
          if (squashed.predicted.dst_valid[slot] && squashed.rules[slot] == RULE_POOL)
            owned[squashed.predicted.dst_tag[12 * slot + 1 +: 10]] = 0;
      end
      ckpt_next = (record.ckpt_next_before + int'(record.predicted.ckpt_valid)) % CHECKPOINTS;
      ckpt_in_use = 0;
      foreach (history[index])
        ckpt_in_use += int'(history[index].predicted.ckpt_valid);
      group_next = record.predicted.group + 8'd1;
    endfunction

    function void free(logic [9:0] number);
      if (number < 10'(FIRST_POOL_REG))
        return;
      if (!owned[number])
        fail($sformatf("p%0d freed while it has no owner", number));
      owned[number] = 0;
      if (free_count - alloc_count >= POOL_REGS)
        fail("more frees than pool registers");
      ring[free_count % RING_ENTRIES] = number;
      free_count++;
    endfunction

    // the oldest group retires
    function group_record retire();
      group_record record;
      if (history.size() == 0)
        fail("retire with no group in flight");
      record = history.pop_front();
      if (record.predicted.ckpt_valid)
        ckpt_in_use--;
      return record;
    endfunction

    // ownership and counts when nothing is in flight
    function void check_quiescent(int pending_frees);
      int owners = 0;
      int mapped = mapped_pool_registers();
      foreach (owned[number])
        owners += int'(owned[number]);
      if (history.size() != 0 || pending_frees != 0)
        fail("quiescence check with work in flight");
      if (owners != mapped)
        fail($sformatf("%0d pool registers have an owner but %0d are mapped", owners, mapped));
      if (free_registers() != POOL_REGS - mapped)
        fail($sformatf("scoreboard free count %0d, expected %0d", free_registers(), POOL_REGS - mapped));
    endfunction
  endclass

endpackage
