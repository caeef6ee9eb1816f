// Reference model of the Lehigh-TTD tables and insertion engine.
package ttd_reference;

  // SIZES
  localparam int TIER1_SLOTS = 5;
  localparam int MAX_SLOTS = 5;
  localparam int BUCKETS = 256;
  localparam int MAX_MOVES = 8;
  localparam bit [15:0] LFSR_START = 16'hACE1;

  // OUTCOMES
  localparam bit [2:0] INSERTED = 3'd0;
  localparam bit [2:0] UPDATED = 3'd1;
  localparam bit [2:0] DELETED = 3'd2;
  localparam bit [2:0] NOT_FOUND = 3'd3;
  localparam bit [2:0] FULL = 3'd4;
  localparam bit [2:0] BAD_COMMAND = 3'd5;

  // TYPES
  typedef struct packed {
    bit [31:0] dst;
    bit [31:0] src;
    bit [1:0]  tunnel;
    bit [31:0] vni;
  } key_t;

  typedef bit [97:0] tier_key_t;  // right-aligned

  typedef struct packed {
    bit        valid;
    bit [1:0]  action;
    bit [11:0] vrf;
    tier_key_t key;
  } word_t;

  typedef struct packed {
    bit        hit;
    bit [1:0]  action;
    bit [11:0] vrf;
  } value_t;

  typedef struct packed {
    bit [1:0]  action;
    bit [11:0] vrf;
    bit [1:0]  tier;
  } decision_t;

  typedef struct packed {
    bit        deletion;
    bit [1:0]  tier;
    key_t      key;
    bit [1:0]  action;
    bit [11:0] vrf;
    bit [7:0]  id;
  } command_t;

  typedef struct packed {
    bit       table_id;
    bit [7:0] bucket;
    bit [2:0] slot;
  } place_t;

  typedef struct packed {
    bit [2:0]                outcome;
    bit [3:0]                moves;    // victims chosen, also for a full walk
    place_t [MAX_MOVES-1:0]  path;
    word_t [MAX_MOVES-1:0]   victims;
    place_t                  target;   // free slot, or the slot of a present key
    word_t                   entry;
    bit [15:0]               lfsr;     // state after the command
  } plan_t;

  // HASHES
  function automatic int key_width(int tier);
    if (tier == 1)
      return 98;
    if (tier == 2)
      return 66;
    return 34;
  endfunction

  function automatic int slot_count(int tier);
    return tier == 1 ? TIER1_SLOTS : 2;
  endfunction

  function automatic tier_key_t tier_key(int tier, key_t key);
    if (tier == 1)
      return {key.dst, key.src, key.tunnel, key.vni};
    if (tier == 2)
      return {32'd0, key.dst, key.tunnel, key.vni};
    return {64'd0, key.dst, key.tunnel};
  endfunction

  // lookup key of a tier key, wildcard fields taken from fill
  function automatic key_t lookup_key(int tier, tier_key_t tkey, key_t fill);
    key_t key;
    key = fill;
    if (tier == 1) begin
      key.dst = tkey[97:66];
      key.src = tkey[65:34];
      key.tunnel = tkey[33:32];
      key.vni = tkey[31:0];
    end else if (tier == 2) begin
      key.dst = tkey[65:34];
      key.tunnel = tkey[33:32];
      key.vni = tkey[31:0];
    end else begin
      key.dst = tkey[33:2];
      key.tunnel = tkey[1:0];
    end
    return key;
  endfunction

  function automatic bit [7:0] crc8(tier_key_t data, int width, bit [7:0] poly, bit [7:0] start);
    bit [7:0] crc;
    bit feedback;
    crc = start;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? poly : 8'h00);
    end
    return crc;
  endfunction

  function automatic bit [7:0] bucket_of(int tier, int table_id, tier_key_t tkey);
    bit [7:0] poly;
    bit [7:0] start;
    case (tier * 2 + table_id)
      2: begin poly = 8'h07; start = 8'h00; end
      3: begin poly = 8'h31; start = 8'hFF; end
      4: begin poly = 8'h1D; start = 8'h5A; end
      5: begin poly = 8'h9B; start = 8'hA5; end
      6: begin poly = 8'h2F; start = 8'h3C; end
      default: begin poly = 8'hD5; start = 8'hC3; end
    endcase
    return crc8(tkey, key_width(tier), poly, start);
  endfunction

  // both buckets of a lookup key as {table 0, table 1}
  function automatic bit [15:0] bucket_pair(int tier, key_t key);
    tier_key_t tkey;
    tkey = tier_key(tier, key);
    return {bucket_of(tier, 0, tkey), bucket_of(tier, 1, tkey)};
  endfunction

  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic bit [31:0] record_word(bit [7:0] id, bit [2:0] outcome, bit [3:0] moves);
    return {1'b1, 15'd0, moves, 1'b0, outcome, id};
  endfunction

  // TABLES AND ENGINE
  // The hashes are package functions, copied into the few methods below. Callers outside
  // use the methods, so that the hashes are not copied and unrolled at every call.
  // No method calls another method inside a loop, because Verilator 5.046 then folds
  // variables written in the loop to their value before it.
  class table_model;
    word_t     slots [4][2][BUCKETS][MAX_SLOTS];  // tiers 1 to 3
    bit [15:0] lfsr;

    function new();
      reset();
    endfunction

    static function bit [15:0] pair_of(int tier, key_t key);
      return bucket_pair(tier, key);
    endfunction

    // KEY PLACEMENT
    // The hashes are affine in the key bits, so placing a key in two given buckets means
    // solving 16 equations over the 32 dst bits. The reduced equations of each tier are
    // kept, with the row operations that produced them. Tiers 1 and 3 have polynomial
    // pairs with a common factor (x + 1), so half of their bucket pairs cannot be reached.
    static bit [31:0] reduced_rows [4][16];
    static bit [15:0] row_operations [4][16];
    static int        pivot_columns [4][16];
    static int        ranks [4];
    static bit        prepared [4];

    static function void prepare_placement(int tier);
      bit [15:0] columns [32];
      bit [31:0] rows [16];
      bit [15:0] operations [16];
      bit [15:0] zero_pair;
      bit [31:0] swap_row;
      bit [15:0] swap_operation;
      key_t      probe;
      int        rank;
      int        row;

      probe = '0;
      zero_pair = bucket_pair(tier, probe);
      for (int j = 0; j < 32; j++) begin
        probe = '0;
        probe.dst[j] = 1'b1;
        columns[j] = bucket_pair(tier, probe) ^ zero_pair;
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 32; j++)
          rows[i][j] = columns[j][i];
        operations[i] = 16'd1 << i;
        pivot_columns[tier][i] = 0;
      end

      rank = 0;
      for (int column = 0; column < 32 && rank < 16; column++) begin
        row = -1;
        for (int i = rank; i < 16; i++)
          if (row < 0 && rows[i][column])
            row = i;
        if (row >= 0) begin
          swap_row = rows[row];
          rows[row] = rows[rank];
          rows[rank] = swap_row;
          swap_operation = operations[row];
          operations[row] = operations[rank];
          operations[rank] = swap_operation;
          for (int i = 0; i < 16; i++)
            if (i != rank && rows[i][column]) begin
              rows[i] = rows[i] ^ rows[rank];
              operations[i] = operations[i] ^ operations[rank];
            end
          pivot_columns[tier][rank] = column;
          rank++;
        end
      end
      for (int i = 0; i < 16; i++) begin
        reduced_rows[tier][i] = rows[i];
        row_operations[tier][i] = operations[i];
      end
      ranks[tier] = rank;
      prepared[tier] = 1'b1;
    endfunction

    // changes dst so that the tier key falls into the two buckets; free dst bits come from free_bits
    static function bit place_key(int tier, key_t base, bit [7:0] bucket0, bit [7:0] bucket1,
                                  bit [31:0] free_bits, output key_t placed);
      bit [15:0] residue;
      bit [15:0] rhs;
      bit [31:0] pivot_mask;
      bit [31:0] free;
      bit [31:0] solution;
      int        rank;

      if (!prepared[tier])
        prepare_placement(tier);
      rank = ranks[tier];
      placed = base;
      residue = {bucket0, bucket1} ^ bucket_pair(tier, base);
      for (int i = 0; i < 16; i++)
        rhs[i] = ^(row_operations[tier][i] & residue);
      for (int i = rank; i < 16; i++)
        if (rhs[i])
          return 0;
      pivot_mask = '0;
      for (int i = 0; i < rank; i++)
        pivot_mask[pivot_columns[tier][i]] = 1'b1;
      free = free_bits & ~pivot_mask;
      solution = free;
      for (int i = 0; i < rank; i++)
        solution[pivot_columns[tier][i]] = rhs[i] ^ (^(reduced_rows[tier][i] & free));
      placed.dst = base.dst ^ solution;
      return 1;
    endfunction

    // core reset and the clear that follows it
    function void reset();
      for (int tier = 0; tier < 4; tier++)
        for (int side = 0; side < 2; side++)
          for (int bucket = 0; bucket < BUCKETS; bucket++)
            for (int slot = 0; slot < MAX_SLOTS; slot++)
              slots[tier][side][bucket][slot] = '0;
      lfsr = LFSR_START;
    endfunction

    // lowest (table, slot) holding the key
    function bit find(int tier, tier_key_t tkey, output place_t place);
      bit [7:0] bucket;
      place = '0;
      for (int side = 0; side < 2; side++) begin
        bucket = bucket_of(tier, side, tkey);
        for (int slot = 0; slot < slot_count(tier); slot++)
          if (slots[tier][side][bucket][slot].valid && slots[tier][side][bucket][slot].key == tkey) begin
            place.table_id = side[0];
            place.bucket = bucket;
            place.slot = slot[2:0];
            return 1;
          end
      end
      return 0;
    endfunction

    function value_t value(int tier, tier_key_t tkey);
      place_t place;
      word_t word;
      value_t result;
      result = '0;
      if (find(tier, tkey, place)) begin
        word = slots[tier][place.table_id][place.bucket][place.slot];
        result.hit = 1'b1;
        result.action = word.action;
        result.vrf = word.vrf;
      end
      return result;
    endfunction

    function decision_t decide(key_t key);
      value_t first;
      value_t second;
      value_t third;
      decision_t result;
      first = value(1, tier_key(1, key));
      second = value(2, tier_key(2, key));
      third = value(3, tier_key(3, key));
      result = '0;
      if (first.hit)
        result = {first.action, first.vrf, 2'd1};
      else if (second.hit)
        result = {second.action, second.vrf, 2'd2};
      else if (third.hit)
        result = {third.action, third.vrf, 2'd3};
      return result;
    endfunction

    function int occupancy(int tier);
      int count;
      count = 0;
      for (int side = 0; side < 2; side++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          for (int slot = 0; slot < slot_count(tier); slot++)
            if (slots[tier][side][bucket][slot].valid)
              count++;
      return count;
    endfunction

    // what a command will do, without doing it
    function plan_t plan(command_t command);
      plan_t     result;
      tier_key_t tkey;
      place_t    place;
      bit [7:0]  bucket;
      int        tier;
      int        side;
      int        moves;
      int        eligible [MAX_SLOTS];
      int        count;
      int        victim;
      int        free;
      bit        taken;
      bit [15:0] state;

      result = '0;
      result.lfsr = lfsr;
      tier = command.tier;
      if (tier == 0 || (!command.deletion && command.action == 2'd3)) begin
        result.outcome = BAD_COMMAND;
        return result;
      end
      tkey = tier_key(tier, command.key);
      if (!command.deletion) begin
        result.entry.valid = 1'b1;
        result.entry.action = command.action;
        result.entry.vrf = command.vrf;
        result.entry.key = tkey;
      end

      // PROBE
      if (find(tier, tkey, place)) begin
        result.outcome = command.deletion ? DELETED : UPDATED;
        result.target = place;
        return result;
      end
      if (command.deletion) begin
        result.outcome = NOT_FOUND;
        return result;
      end
      for (side = 0; side < 2; side++) begin
        bucket = bucket_of(tier, side, tkey);
        free = -1;
        for (int s = slot_count(tier) - 1; s >= 0; s--)
          if (!slots[tier][side][bucket][s].valid)
            free = s;
        if (free >= 0) begin
          result.outcome = INSERTED;
          result.target.table_id = side[0];
          result.target.bucket = bucket;
          result.target.slot = free[2:0];
          return result;
        end
      end

      // SEARCH
      side = 0;
      bucket = bucket_of(tier, 0, tkey);
      moves = 0;
      state = lfsr;
      result.outcome = FULL;
      forever begin
        if (moves == MAX_MOVES)
          break;
        count = 0;
        for (int s = 0; s < slot_count(tier); s++) begin
          taken = 1'b0;
          for (int i = 0; i < moves; i++)
            if (result.path[i].table_id == side[0] && result.path[i].bucket == bucket && result.path[i].slot == s[2:0])
              taken = 1'b1;
          if (!taken) begin
            eligible[count] = s;
            count++;
          end
        end
        if (count == 0)
          break;
        victim = eligible[state[2:0] % count];
        state = lfsr_step(state);
        result.path[moves].table_id = side[0];
        result.path[moves].bucket = bucket;
        result.path[moves].slot = victim[2:0];
        result.victims[moves] = slots[tier][side][bucket][victim];
        moves++;
        side = 1 - side;
        bucket = bucket_of(tier, side, result.victims[moves-1].key);
        free = -1;
        for (int s = slot_count(tier) - 1; s >= 0; s--)
          if (!slots[tier][side][bucket][s].valid)
            free = s;
        if (free >= 0) begin
          result.outcome = INSERTED;
          result.target.table_id = side[0];
          result.target.bucket = bucket;
          result.target.slot = free[2:0];
          break;
        end
      end
      result.moves = moves[3:0];
      result.lfsr = state;
      return result;
    endfunction

    // writes in the engine's order: last victim first, new entry last
    function void commit(command_t command, plan_t result);
      place_t place;
      int tier;
      tier = command.tier;
      lfsr = result.lfsr;
      if (result.outcome == UPDATED || result.outcome == DELETED || (result.outcome == INSERTED && result.moves == 0)) begin
        place = result.target;
        slots[tier][place.table_id][place.bucket][place.slot] = result.entry;
      end else if (result.outcome == INSERTED) begin
        place = result.target;
        slots[tier][place.table_id][place.bucket][place.slot] = result.victims[result.moves-1];
        for (int i = int'(result.moves) - 1; i > 0; i--) begin
          place = result.path[i];
          slots[tier][place.table_id][place.bucket][place.slot] = result.victims[i-1];
        end
        place = result.path[0];
        slots[tier][place.table_id][place.bucket][place.slot] = result.entry;
      end
    endfunction

    function bit [31:0] execute(command_t command, output plan_t result);
      result = plan(command);
      commit(command, result);
      return record_word(command.id, result.outcome, result.outcome == INSERTED ? result.moves : 4'd0);
    endfunction
  endclass

  // TYPE DISABLE
  // Edges count clk rising edges, and a write that completes at pclk edge P is dated by
  // the count at P, so c1 is that count plus 1. A decision registered at c2 or earlier
  // uses the old bit of its type, at c4 or later the new one, and at c3 either.
  localparam int OLD_UNTIL = 2;
  localparam int NEW_FROM = 4;

  typedef struct packed {
    int       written;   // clk edges up to P
    bit [3:0] previous;
    bit [3:0] value;
  } type_change_t;

  class type_setting;
    bit [3:0]     settled;    // in force for every decision from now on
    type_change_t changes [$];

    function new();
      settled = '0;
    endfunction

    function bit [3:0] latest();
      if (changes.size() > 0)
        return changes[changes.size() - 1].value;
      return settled;
    endfunction

    function void change(int written, bit [3:0] value);
      type_change_t entry;
      entry.written = written;
      entry.previous = latest();
      entry.value = value;
      changes.push_back(entry);
    endfunction

    // changes whose window is over for a decision registered at edge now
    function void settle(int now);
      while (changes.size() > 0 && now >= changes[0].written + NEW_FROM) begin
        settled = changes[0].value;
        void'(changes.pop_front());
      end
    endfunction

    // values of one type's bit that a decision registered at edge due may use: [1] set, [0] clear
    function bit [1:0] seen_by(bit [1:0] tunnel, int due);
      bit       value;
      bit [1:0] options;
      value = settled[tunnel];
      options = 2'b00;
      foreach (changes[i])
        if (due >= changes[i].written + NEW_FROM)
          value = changes[i].value[tunnel];
        else if (due > changes[i].written + OLD_UNTIL)
          options[changes[i].value[tunnel]] = 1'b1;
      options[value] = 1'b1;
      return options;
    endfunction
  endclass

endpackage
