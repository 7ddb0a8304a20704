// Reference model of the overwrite resolver, used by the testbench as its scoreboard
`timescale 1ns / 1ps

package resolver_ref_pkg;
  import resolver_pkg::*;

  // Invalidate codes under names of their own, so that the bench also builds against a package
  // without them
  localparam logic [3:0] INVALIDATE_OPCODE = 4'd6;
  localparam logic [7:0] INVALIDATE_COUNT_ADDRESS = 8'h0d;

  // Event kinds for the counters
  typedef enum int {
    EVENT_BAD_COMPLETION,
    EVENT_STRAY_MAP_RESPONSE,
    EVENT_MISPLACED_TLAST,
    EVENT_FETCH,
    EVENT_WRITE_THROUGH,
    EVENT_WRITE,
    EVENT_TRIM,
    EVENT_INVALIDATE,
    EVENT_INVALIDATE_ANSWER,
    EVENT_KINDS
  } event_kind_t;

  typedef struct packed {
    int kind;
    longint cycle;
  } event_record_t;

  // Overlap table depths that the specification allows
  localparam int DEPTH_MIN = 24;
  localparam int DEPTH_MAX = 48;

  // Progress of a write, trim or invalidate
  localparam int COMMAND_WAITING = 0;
  localparam int COMMAND_ISSUED = 1;
  localparam int COMMAND_EXECUTED = 2;

  // Lookup predictions
  localparam int PREDICT_NONE = 0;
  localparam int PREDICT_HIT = 1;
  localparam int PREDICT_MISS = 2;

  // Whether a command looked up: surely, surely not (chained), or either
  localparam int CHAIN_NO = 0;
  localparam int CHAIN_YES = 1;
  localparam int CHAIN_MAYBE = 2;

  typedef struct {
    int unsigned serial;
    logic [3:0] opcode;
    logic [15:0] command_id;
    logic [7:0] sector_mask;
    logic [31:0] extent;
    longint accept_cycle;
    int threshold_low;
    int state;
    bit closed;
    bit completed;
    logic [1:0] action;
    map_entry_t old_entry;
    logic [7:0] new_valid;
    logic [7:0] new_second;
    logic [5:0] entry;
    longint descriptor_cycle;
    longint completion_cycle;
    longint close_cycle;
    bit passed;
    bit fetched;
    int prediction;
    bit after_invalidate;
    bit unchained;
    int blocking_write;
    bit room;
    int chaining;
    bit dropped;
    bit drop_directed;
    bit drop_expected;
    bit swept;
  } command_record_t;

  // A counter clear (COUNTER_CLEAR or reset)
  typedef struct {
    longint accept_cycle;
    longint response_cycle;
    bit is_reset;
    int bad_packets;
  } clear_record_t;

  typedef struct {
    command_t packet;
    longint accept_cycle;
    int bad_packets;
    int clear_index;
    bit threshold_write;
    logic [3:0] status;
    logic [31:0] value;
    bit check_value;
    bit allow_zero;
    longint earliest_execution;
    bit directed;
    logic [31:0] directed_value;
    bit ranged;
    longint range_low;
    longint range_high;
  } response_record_t;

  // Decision table
  function automatic int count_ones(logic [7:0] bits);
    int total = 0;
    for (int i = 0; i < 8; i++) begin
      total += int'(bits[i]);
    end
    return total;
  endfunction

  // Largest write that may split
  localparam int SPLIT_SECTOR_LIMIT = 4;

  function automatic logic [1:0] choose_action(logic [7:0] mask, map_entry_t old_entry,
                                                logic [3:0] overlay_threshold,
                                                logic [6:0] split_threshold);
    int overlay_limit = (overlay_threshold > 4'd8) ? 8 : int'(overlay_threshold);
    if ((old_entry.valid_bitmap & ~mask) == 8'd0) begin
      return ACTION_RECOMPRESS;
    end
    if (count_ones(mask | old_entry.second_bitmap) <= overlay_limit) begin
      return ACTION_OVERLAY;
    end
    if (old_entry.base_length > split_threshold && old_entry.second_bitmap == 8'd0
        && count_ones(mask) <= SPLIT_SECTOR_LIMIT) begin
      return ACTION_SPLIT;
    end
    return ACTION_READ_MERGE_RECOMPRESS;
  endfunction

  // A write that meets the split rule but for its size: split or read-merge-recompress
  // depends on the sector limit alone
  function automatic bit split_candidate(logic [7:0] mask, map_entry_t old_entry,
                                         logic [3:0] overlay_threshold,
                                         logic [6:0] split_threshold);
    int overlay_limit = (overlay_threshold > 4'd8) ? 8 : int'(overlay_threshold);
    return (old_entry.valid_bitmap & ~mask) != 8'd0
        && count_ones(mask | old_entry.second_bitmap) > overlay_limit
        && old_entry.base_length > split_threshold && old_entry.second_bitmap == 8'd0;
  endfunction

  function automatic logic [7:0] new_second_bitmap(logic [1:0] action, logic [7:0] mask,
                                                   map_entry_t old_entry);
    case (action)
      ACTION_OVERLAY: return old_entry.second_bitmap | mask;
      ACTION_SPLIT: return mask;
      default: return 8'd0;
    endcase
  endfunction

  function automatic map_entry_t trimmed_entry(map_entry_t old_entry, logic [7:0] mask);
    map_entry_t result = old_entry;
    result.valid_bitmap = old_entry.valid_bitmap & ~mask;
    result.second_bitmap = old_entry.second_bitmap & ~mask;
    if (result.valid_bitmap == 8'd0) begin
      result = '0;
    end
    return result;
  endfunction

  function automatic map_entry_t completed_entry(completion_t completion, logic [7:0] valid,
                                                 logic [7:0] second);
    map_entry_t result;
    result.flash_address = completion.flash_address;
    result.base_length = completion.base_length;
    result.second_length = completion.second_length;
    result.second_bitmap = second;
    result.valid_bitmap = valid;
    return result;
  endfunction

  function automatic string command_name(logic [3:0] opcode);
    case (opcode)
      OPCODE_WRITE: return "write";
      OPCODE_TRIM: return "trim";
      INVALIDATE_OPCODE: return "invalidate";
      default: return "packet";
    endcase
  endfunction

  function automatic string action_name(logic [1:0] action);
    case (action)
      ACTION_RECOMPRESS: return "recompress";
      ACTION_READ_MERGE_RECOMPRESS: return "read-merge-recompress";
      ACTION_SPLIT: return "split";
      default: return "overlay";
    endcase
  endfunction

  // State of one extent
  class extent_state;
    map_entry_t current;
    int commands[$];
    map_entry_t expected_write_throughs[$];
    int fetches;
    // Since reset: the latest command, and the first one since the latest invalidate
    int last_command;
    int residence_first;
  endclass

  class resolver_reference;
    // Zero until the first STATUS answer of the run gives it
    int depth;
    int early_entries[$];
    int held_peak;
    command_record_t commands[$];
    extent_state extents[bit [31:0]];
    int outstanding_by_entry[int];
    int unsigned write_serial;

    // Extents with commands in flight, and their count, kept so that the per-cycle queries do
    // not walk every extent the run has seen
    bit open_extents[bit [31:0]];
    int open_count;

    // Thresholds: every accepted threshold write appends a value, with the number of sensor
    // reads ahead of it, because it cannot take effect before the last of those is answered.
    logic [3:0] overlay_history[$];
    logic [6:0] split_history[$];
    int sensor_reads_ahead[$];
    int threshold_responses;

    // Registers in packet order
    logic [3:0] overlay_register;
    logic [6:0] split_register;
    logic [31:0] sensor_register;
    int sensor_accepted;
    int sensor_presented;

    // Counters
    int bad_packets;
    clear_record_t clears[$];
    event_record_t timed_events[$];
    longint reset_cycle;

    response_record_t responses[$];
    int action_counts[4];

    // Invalidates waiting for their answers, and the commands of each set since reset
    int invalidates_open[$];
    int invalidates_shown;
    int set_commands[int][$];

    // Lookups by prediction, counted when the command's outcome is seen. A run may require every
    // lookup to be predicted, except those of a sweep whose outcome depends on the cycle.
    bit require_predicted;
    int lookups_hit;
    int lookups_miss;
    int lookups_unpredicted;
    int lookups_maybe_chained;
    int lookups_swept;
    int relocations;
    int invalidate_answers;

    // Values seen by the reads with a range
    logic [31:0] range_seen[int];

    // Split candidates within the sector limit and above it
    int split_candidates_within;
    int split_candidates_over;

    function new();
      depth = 0;
      held_peak = 0;
      write_serial = 0;
      require_predicted = 0;
      lookups_hit = 0;
      lookups_miss = 0;
      lookups_unpredicted = 0;
      lookups_maybe_chained = 0;
      lookups_swept = 0;
      relocations = 0;
      invalidate_answers = 0;
      reset(0);
    endfunction

    // Reset: everything in flight is lost, the map manager's map stays
    function void reset(longint cycle);
      clear_record_t clear;
      foreach (extents[extent]) begin
        extents[extent].commands.delete();
        extents[extent].expected_write_throughs.delete();
        extents[extent].last_command = -1;
        extents[extent].residence_first = -1;
      end
      invalidates_open.delete();
      invalidates_shown = 0;
      set_commands.delete();
      open_extents.delete();
      open_count = 0;
      outstanding_by_entry.delete();
      overlay_history.delete();
      split_history.delete();
      sensor_reads_ahead.delete();
      overlay_history.push_back(OVERLAY_THRESHOLD_RESET);
      split_history.push_back(SPLIT_THRESHOLD_RESET);
      sensor_reads_ahead.push_back(0);
      threshold_responses = 0;
      overlay_register = OVERLAY_THRESHOLD_RESET;
      split_register = SPLIT_THRESHOLD_RESET;
      sensor_register = 32'd0;
      sensor_accepted = 0;
      sensor_presented = 0;
      bad_packets = 0;
      clears.delete();
      clear.accept_cycle = cycle;
      clear.response_cycle = cycle;
      clear.is_reset = 1'b1;
      clear.bad_packets = bad_packets;
      clears.push_back(clear);
      timed_events.delete();
      reset_cycle = cycle;
      responses.delete();
    endfunction

    function extent_state state_of(logic [31:0] extent);
      if (!extents.exists(extent)) begin
        extents[extent] = new();
        extents[extent].current = '0;
        extents[extent].fetches = 0;
        extents[extent].last_command = -1;
        extents[extent].residence_first = -1;
      end
      return extents[extent];
    endfunction

    // The map manager's entry, taken as the current entry at start and after reset
    function void set_entry(logic [31:0] extent, map_entry_t entry);
      extent_state state = state_of(extent);
      state.current = entry;
    endfunction

    function map_entry_t entry_of(logic [31:0] extent);
      extent_state state = state_of(extent);
      return state.current;
    endfunction

    // Depth from STATUS bits 7:0. Descriptors handed over before it was known are checked now.
    function string set_depth(int value);
      if (value < DEPTH_MIN || value > DEPTH_MAX) begin
        return $sformatf("STATUS gives OVERLAP_DEPTH %0d, outside %0d to %0d", value, DEPTH_MIN,
                         DEPTH_MAX);
      end
      depth = value;
      foreach (early_entries[i]) begin
        if (early_entries[i] >= depth) begin
          return $sformatf("a descriptor named entry %0d, beyond the table of %0d", early_entries[i],
                           depth);
        end
      end
      early_entries.delete();
      if (held_peak > depth) begin
        return $sformatf("%0d entries were held at once, beyond the table of %0d", held_peak, depth);
      end
      return "";
    endfunction

    // Entries that are surely held: in each extent, every command from its oldest write that has
    // not completed on. A trim ahead of that write, or a completed write, may already have retired.
    function int held_entries();
      int total = 0;
      extent_state state;
      bit held;
      foreach (open_extents[extent]) begin
        state = extents[extent];
        held = 0;
        foreach (state.commands[i]) begin
          if (commands[state.commands[i]].opcode == OPCODE_WRITE
              && !commands[state.commands[i]].completed) begin
            held = 1;
          end
          if (held) total++;
        end
      end
      return total;
    endfunction

    // A command was accepted: the table must have had a free entry
    function string check_capacity();
      int held = held_entries();
      if (held > held_peak) held_peak = held;
      if (depth != 0 && held > depth) begin
        return $sformatf("command accepted with %0d entries held, beyond the table of %0d", held,
                         depth);
      end
      return "";
    endfunction

    function void note_event(event_kind_t kind, longint cycle);
      event_record_t record;
      record.kind = int'(kind);
      record.cycle = cycle;
      timed_events.push_back(record);
    endfunction

    function int count_events(event_kind_t kind, longint first, longint last);
      int total = 0;
      foreach (timed_events[i]) begin
        if (timed_events[i].kind == int'(kind) && timed_events[i].cycle >= first
            && timed_events[i].cycle <= last) begin
          total++;
        end
      end
      return total;
    endfunction

    // Writes, trims and invalidates: per-extent order
    function int accept_command(command_t packet, longint cycle);
      command_record_t record;
      extent_state state;
      int index;
      record = '{default: 0};
      record.opcode = packet.opcode;
      record.command_id = packet.command_id;
      record.sector_mask = packet.sector_mask;
      record.extent = packet.value;
      record.accept_cycle = cycle;
      record.threshold_low = threshold_responses;
      record.state = COMMAND_WAITING;
      record.descriptor_cycle = -1;
      record.completion_cycle = -1;
      record.close_cycle = -1;
      record.blocking_write = -1;
      if (packet.opcode == OPCODE_WRITE) begin
        record.serial = write_serial;
        write_serial++;
        note_event(EVENT_WRITE, cycle);
      end else if (packet.opcode == OPCODE_TRIM) begin
        note_event(EVENT_TRIM, cycle);
      end else begin
        note_event(EVENT_INVALIDATE, cycle);
      end
      state = state_of(record.extent);

      // Chaining as far as the acceptance tells: unchained when every earlier command of the
      // extent has closed. A write still open here chains the command if it completes three or
      // more cycles later and an entry was free, which is known once the outcome is seen.
      record.unchained = 1;
      foreach (state.commands[i]) begin
        int earlier = state.commands[i];
        if (!commands[earlier].closed) record.unchained = 0;
        if (commands[earlier].opcode == OPCODE_WRITE && !commands[earlier].completed) begin
          record.blocking_write = earlier;
        end
      end
      record.room = depth != 0 && open_count < depth;
      record.prediction = predict(record, state);
      record.after_invalidate = state.last_command >= 0
          && commands[state.last_command].opcode == INVALIDATE_OPCODE;

      commands.push_back(record);
      index = commands.size() - 1;
      if (state.last_command < 0 || record.after_invalidate) state.residence_first = index;
      state.last_command = index;
      state.commands.push_back(index);
      set_commands[int'(record.extent[7:0])].push_back(index);
      if (record.opcode == INVALIDATE_OPCODE) invalidates_open.push_back(index);
      open_extents[record.extent] = 1;
      open_count++;
      return index;
    endfunction

    // Hit or miss of a new command, by the rules that the specification decides. The first
    // lookup after reset or after an invalidate misses, and so does a command released by an
    // invalidate. Otherwise the extent has been in a way since the first command after those,
    // and it still is when no other extent of its set may have filled a way since then and fewer
    // than four others were active, so that no fill of the extent was skipped.
    function int predict(command_record_t record, extent_state state);
      if (state.last_command < 0) return PREDICT_MISS;
      if (commands[state.last_command].opcode == INVALIDATE_OPCODE) return PREDICT_MISS;
      if (set_quiet(record.extent, commands[state.residence_first].accept_cycle,
                    record.accept_cycle)) begin
        return PREDICT_HIT;
      end
      return PREDICT_NONE;
    endfunction

    function bit set_quiet(logic [31:0] extent, longint first, longint last);
      int set_index = int'(extent[7:0]);
      bit others[bit [31:0]];
      if (!set_commands.exists(set_index)) return 1;
      for (int i = 0; i < set_commands[set_index].size(); i++) begin
        int index = set_commands[set_index][i];
        if (commands[index].extent == extent || commands[index].accept_cycle > last) continue;
        if (commands[index].close_cycle >= 0 && commands[index].close_cycle < first) continue;
        if (commands[index].opcode != INVALIDATE_OPCODE
            && (commands[index].fetched || !commands[index].passed)) begin
          return 0;
        end
        others[commands[index].extent] = 1;
      end
      return others.num() < 4;
    endfunction

    // An outcome given by a directed case, where the rules above leave it open (for an
    // invalidate, whether it drops a cached entry), or a lookup left out of the prediction
    function void expect_lookup(int index, bit hit);
      commands[index].prediction = hit ? PREDICT_HIT : PREDICT_MISS;
      commands[index].drop_directed = 1;
      commands[index].drop_expected = hit;
    endfunction

    function void mark_swept(int index);
      commands[index].swept = 1;
    endfunction

    // Chaining once the outcome is seen, when every earlier write of the extent has completed
    function int chaining_of(int index);
      int blocking = commands[index].blocking_write;
      if (commands[index].unchained) return CHAIN_NO;
      if (blocking >= 0 && commands[index].room
          && (!commands[blocking].completed
              || commands[blocking].completion_cycle >= commands[index].accept_cycle + 3)) begin
        return CHAIN_YES;
      end
      return CHAIN_MAYBE;
    endfunction

    // A write has been handed over, a trim written through or an invalidate answered: the
    // outcome of its lookup is known
    function string lookup_seen(int index);
      command_record_t record;
      string what;
      commands[index].chaining = chaining_of(index);
      record = commands[index];
      what = $sformatf("%s id %h of extent %h", command_name(record.opcode), record.command_id,
                       record.extent);
      if (record.opcode != INVALIDATE_OPCODE && record.prediction == PREDICT_MISS
          && !record.fetched) begin
        return $sformatf("%s was predicted to miss, but it went on without a fetch", what);
      end
      if (record.chaining == CHAIN_YES && !(record.after_invalidate
                                            && record.opcode != INVALIDATE_OPCODE)) begin
        return "";
      end
      if (record.swept) begin
        lookups_swept++;
        return "";
      end
      if (record.chaining == CHAIN_MAYBE && !(record.after_invalidate
                                              && record.opcode != INVALIDATE_OPCODE)) begin
        lookups_maybe_chained++;
      end
      case (record.prediction)
        PREDICT_HIT: lookups_hit++;
        PREDICT_MISS: lookups_miss++;
        default: begin
          lookups_unpredicted++;
          if (require_predicted) begin
            return $sformatf("the lookup of %s was not predicted, but this run predicts every lookup",
                             what);
          end
        end
      endcase
      return "";
    endfunction

    // What a command adds to HIT_COUNT and MISS_COUNT, as bounds
    function void counted_lookups(int index, output int hit_low, output int hit_high,
                                  output int miss_low, output int miss_high);
      command_record_t record = commands[index];
      bit counted_miss;
      hit_low = 0;
      hit_high = 0;
      miss_low = 0;
      miss_high = 0;
      if (record.opcode == INVALIDATE_OPCODE) begin
        counted_miss = !record.dropped;
      end else if (record.fetched) begin
        miss_low = 1;
        miss_high = 1;
        return;
      end else begin
        counted_miss = 0;
      end
      if (record.chaining == CHAIN_YES) return;
      if (counted_miss) begin
        miss_high = 1;
        if (record.chaining == CHAIN_NO) miss_low = 1;
      end else begin
        hit_high = 1;
        if (record.chaining == CHAIN_NO) hit_low = 1;
      end
    endfunction

    // Counter bounds at the end of a run, against the last clear: a lookup counts between its
    // acceptance and its close, and an invalidate takes effect before its answer
    function void counter_bounds(output int hit_low, output int hit_high, output int miss_low,
                                 output int miss_high, output int invalidate_low,
                                 output int invalidate_high);
      clear_record_t clear = clears[clears.size()-1];
      hit_low = 0;
      hit_high = 0;
      miss_low = 0;
      miss_high = 0;
      invalidate_low = 0;
      invalidate_high = 0;
      foreach (commands[i]) begin
        int hl;
        int hh;
        int ml;
        int mh;
        bit surely_after;
        bit maybe_after;
        if (commands[i].accept_cycle < reset_cycle || commands[i].close_cycle < 0) continue;
        surely_after = commands[i].accept_cycle >= clear.response_cycle;
        maybe_after = commands[i].close_cycle > clear.accept_cycle;
        counted_lookups(i, hl, hh, ml, mh);
        if (surely_after) begin
          hit_low += hl;
          miss_low += ml;
        end
        if (maybe_after) begin
          hit_high += hh;
          miss_high += mh;
        end
        if (commands[i].opcode == INVALIDATE_OPCODE) begin
          if (surely_after) invalidate_low++;
          if (maybe_after) invalidate_high++;
        end
      end
    endfunction

    // Execute trims and invalidates that have reached the head of their extent. This is done
    // only when an entry is needed, so that a relocation behind an invalidate reaches the trims
    // accepted after it.
    function void advance(logic [31:0] extent);
      extent_state state = state_of(extent);
      foreach (state.commands[i]) begin
        int index = state.commands[i];
        if (commands[index].state == COMMAND_EXECUTED) begin
          continue;
        end
        if (commands[index].opcode == OPCODE_WRITE) begin
          break;
        end
        if (commands[index].opcode == OPCODE_TRIM) begin
          state.current = trimmed_entry(state.current, commands[index].sector_mask);
          state.expected_write_throughs.push_back(state.current);
        end
        commands[index].state = COMMAND_EXECUTED;
      end
    endfunction

    // The map manager moved the extent. Every command of it that is still open must have been
    // accepted after an invalidate that has been answered, and must not have fetched yet.
    function string relocate(logic [31:0] extent, map_entry_t entry);
      extent_state state = state_of(extent);
      longint invalidated = -1;
      foreach (commands[i]) begin
        if (commands[i].extent == extent && commands[i].opcode == INVALIDATE_OPCODE
            && commands[i].closed && commands[i].accept_cycle >= reset_cycle) begin
          invalidated = commands[i].accept_cycle;
        end
      end
      foreach (state.commands[i]) begin
        int index = state.commands[i];
        if (!commands[index].closed && (commands[index].accept_cycle <= invalidated
                                        || invalidated < 0 || commands[index].fetched
                                        || commands[index].passed)) begin
          return $sformatf("extent %h relocated while command id %h may hold its old entry",
                           extent, commands[index].command_id);
        end
      end
      state.current = entry;
      relocations++;
      return "";
    endfunction

    function bit extent_busy(logic [31:0] extent);
      extent_state state = state_of(extent);
      return state.commands.size() != 0;
    endfunction

    function int unclosed_commands();
      return open_count;
    endfunction

    // Descriptor check; returns the command's index, or -1 with a message
    function int check_descriptor(descriptor_t descriptor, longint cycle, output string message);
      extent_state state;
      int index = -1;
      int high;
      bit matched = 0;
      message = "";
      if (!extents.exists(descriptor.extent)) begin
        message = $sformatf("descriptor for extent %h with no command", descriptor.extent);
        return -1;
      end
      advance(descriptor.extent);
      state = extents[descriptor.extent];
      foreach (state.commands[i]) begin
        if (commands[state.commands[i]].state != COMMAND_EXECUTED) begin
          index = state.commands[i];
          break;
        end
      end
      if (index < 0 || commands[index].opcode != OPCODE_WRITE
          || commands[index].state != COMMAND_WAITING) begin
        message = $sformatf("descriptor for extent %h (id %h) while no write of it is next",
                            descriptor.extent, descriptor.command_id);
        return -1;
      end
      if (commands[index].command_id != descriptor.command_id) begin
        message = $sformatf("descriptor id %h for extent %h, expected id %h (acceptance order)",
                            descriptor.command_id, descriptor.extent,
                            commands[index].command_id);
        return -1;
      end
      if (descriptor.sector_mask != commands[index].sector_mask) begin
        message = $sformatf("descriptor id %h mask %h, expected %h", descriptor.command_id,
                            descriptor.sector_mask, commands[index].sector_mask);
        return -1;
      end
      if (descriptor.old_entry != state.current) begin
        message = $sformatf("descriptor id %h extent %h old entry %h, expected %h",
                            descriptor.command_id, descriptor.extent, descriptor.old_entry,
                            state.current);
        return -1;
      end
      if (depth == 0) begin
        early_entries.push_back(int'(descriptor.entry));
      end else if (int'(descriptor.entry) >= depth) begin
        message = $sformatf("descriptor id %h names entry %0d, beyond the table",
                            descriptor.command_id, descriptor.entry);
        return -1;
      end
      if (outstanding_by_entry.exists(int'(descriptor.entry))) begin
        message = $sformatf("descriptor id %h names entry %0d, held by outstanding id %h",
                            descriptor.command_id, descriptor.entry,
                            commands[outstanding_by_entry[int'(descriptor.entry)]].command_id);
        return -1;
      end

      // Any threshold value in effect between acceptance and now
      high = overlay_history.size() - 1;
      while (high > commands[index].threshold_low && sensor_reads_ahead[high] > sensor_presented) begin
        high--;
      end
      for (int k = commands[index].threshold_low; k <= high; k++) begin
        if (choose_action(descriptor.sector_mask, state.current, overlay_history[k],
                          split_history[k]) == descriptor.action) begin
          if (!matched && split_candidate(descriptor.sector_mask, state.current,
                                          overlay_history[k], split_history[k])) begin
            if (count_ones(descriptor.sector_mask) <= SPLIT_SECTOR_LIMIT) begin
              split_candidates_within++;
            end else begin
              split_candidates_over++;
            end
          end
          matched = 1;
        end
      end
      if (!matched) begin
        message = $sformatf(
            "descriptor id %h action %s, expected %s (mask %h, old %h, thresholds %0d/%0d)",
            descriptor.command_id, action_name(descriptor.action),
            action_name(choose_action(descriptor.sector_mask, state.current,
                                      overlay_history[high], split_history[high])),
            descriptor.sector_mask, state.current, overlay_history[high], split_history[high]);
        return -1;
      end

      commands[index].state = COMMAND_ISSUED;
      commands[index].action = descriptor.action;
      commands[index].old_entry = state.current;
      commands[index].new_valid = state.current.valid_bitmap | descriptor.sector_mask;
      commands[index].new_second = new_second_bitmap(descriptor.action, descriptor.sector_mask,
                                                     state.current);
      commands[index].entry = descriptor.entry;
      commands[index].descriptor_cycle = cycle;
      commands[index].passed = 1;
      outstanding_by_entry[int'(descriptor.entry)] = index;
      action_counts[descriptor.action]++;
      message = lookup_seen(index);
      if (message != "") return -1;
      return index;
    endfunction

    function bit entry_outstanding(int entry);
      return outstanding_by_entry.exists(entry);
    endfunction

    function int outstanding_count();
      return outstanding_by_entry.num();
    endfunction

    // Completion of an issued write; the engine model only sends valid ones
    function void complete(completion_t completion, longint cycle);
      int index = outstanding_by_entry[int'(completion.entry)];
      extent_state state = state_of(commands[index].extent);
      outstanding_by_entry.delete(int'(completion.entry));
      state.current = completed_entry(completion, commands[index].new_valid,
                                      commands[index].new_second);
      state.expected_write_throughs.push_back(state.current);
      commands[index].state = COMMAND_EXECUTED;
      commands[index].completed = 1;
      commands[index].completion_cycle = cycle;
      advance(commands[index].extent);
    endfunction

    function string check_write_through(logic [31:0] extent, map_entry_t entry, longint cycle);
      extent_state state;
      map_entry_t expected;
      note_event(EVENT_WRITE_THROUGH, cycle);
      if (extents.exists(extent)) advance(extent);
      if (!extents.exists(extent) || extents[extent].expected_write_throughs.size() == 0) begin
        return $sformatf("write-through of extent %h (%h) with none expected", extent, entry);
      end
      state = extents[extent];
      expected = state.expected_write_throughs.pop_front();
      if (entry != expected) begin
        return $sformatf("write-through of extent %h is %h, expected %h", extent, entry,
                         expected);
      end
      foreach (state.commands[i]) begin
        int index = state.commands[i];
        if (!commands[index].closed && commands[index].opcode != INVALIDATE_OPCODE) begin
          commands[index].closed = 1;
          commands[index].close_cycle = cycle;
          if (commands[index].opcode == OPCODE_TRIM) begin
            string message;
            commands[index].passed = 1;
            message = lookup_seen(index);
            if (message != "") return message;
          end
          break;
        end
      end
      drop_closed(extent);
      return "";
    endfunction

    function void drop_closed(logic [31:0] extent);
      extent_state state = extents[extent];
      while (state.commands.size() != 0 && commands[state.commands[0]].closed) begin
        void'(state.commands.pop_front());
        open_count--;
      end
      if (state.commands.size() == 0) open_extents.delete(extent);
    endfunction

    // An invalidate answer: the oldest invalidate still to be answered, after every command of
    // its extent accepted ahead of it has been written through, with the bit that the
    // prediction gives
    function string check_invalidate_answer(response_t response, longint cycle);
      int index = -1;
      int position = -1;
      string where;
      string message;
      extent_state state;
      bit expected;
      bit known = 1;
      foreach (invalidates_open[i]) begin
        if (commands[invalidates_open[i]].command_id == response.command_id) begin
          index = invalidates_open[i];
          position = i;
          break;
        end
      end
      if (index < 0) begin
        return $sformatf("invalidate answer %h with no invalidate of id %h outstanding", response,
                         response.command_id);
      end
      where = $sformatf("answer to invalidate id %h of extent %h", response.command_id,
                        commands[index].extent);
      if (position != 0) begin
        return $sformatf("%s came before the answer to invalidate id %h, accepted ahead of it",
                         where, commands[invalidates_open[0]].command_id);
      end
      if (response.status != STATUS_OK || response.register_address != 8'd0
          || response.value[31:1] != 31'd0) begin
        return $sformatf("%s: %h, expected status 0, register address 0 and value bits 31:1 zero",
                         where, response);
      end
      state = extents[commands[index].extent];
      foreach (state.commands[i]) begin
        int earlier = state.commands[i];
        if (earlier == index) break;
        if (!commands[earlier].closed) begin
          return $sformatf("%s came before %s id %h, accepted ahead of it, was closed", where,
                           command_name(commands[earlier].opcode), commands[earlier].command_id);
        end
      end
      if (commands[index].drop_directed) begin
        expected = commands[index].drop_expected;
      end else if (commands[index].prediction == PREDICT_HIT) begin
        expected = 1;
      end else if (commands[index].prediction == PREDICT_MISS) begin
        expected = 0;
      end else begin
        known = 0;
      end
      if (known && response.value[0] != expected) begin
        return $sformatf("%s: bit 0 is %0d, but the lookup was predicted to give %0d", where,
                         response.value[0], expected);
      end
      commands[index].dropped = response.value[0];
      commands[index].closed = 1;
      commands[index].close_cycle = cycle;
      commands[index].state = COMMAND_EXECUTED;
      invalidates_open.delete(position);
      if (invalidates_shown > 0) invalidates_shown--;
      note_event(EVENT_INVALIDATE_ANSWER, cycle);
      invalidate_answers++;
      message = lookup_seen(index);
      if (message != "") return message;
      drop_closed(commands[index].extent);
      return "";
    endfunction

    function bit answered(int index);
      return commands[index].closed;
    endfunction

    // Invalidates whose answers have not appeared on host_rsp. Answers come in acceptance order,
    // so the ones shown are the oldest.
    function int unanswered_invalidates();
      return invalidates_open.size() - invalidates_shown;
    endfunction

    // A fetch belongs to the oldest write or trim of the extent that has not been handed over or
    // written through and has not fetched, because commands of one extent take their entries in
    // order. An invalidate never fetches.
    function string check_fetch(logic [31:0] extent, longint cycle);
      extent_state state = state_of(extent);
      note_event(EVENT_FETCH, cycle);
      state.fetches++;
      if (state.commands.size() == 0) begin
        return $sformatf("fetch of extent %h with no command of it in flight", extent);
      end
      foreach (state.commands[i]) begin
        int index = state.commands[i];
        if (commands[index].opcode == INVALIDATE_OPCODE || commands[index].passed
            || commands[index].fetched) begin
          continue;
        end
        commands[index].fetched = 1;
        if (commands[index].prediction == PREDICT_HIT && !commands[index].swept) begin
          return $sformatf("%s id %h of extent %h was predicted to hit, but it fetched",
                           command_name(commands[index].opcode), commands[index].command_id,
                           extent);
        end
        return "";
      end
      return $sformatf("fetch of extent %h with no write or trim of it waiting for its entry",
                       extent);
    endfunction

    function int fetch_count(logic [31:0] extent);
      extent_state state = state_of(extent);
      return state.fetches;
    endfunction

    // Packets answered on host_rsp
    function void accept_packet(command_t packet, longint cycle, logic [9:0] sensor_code);
      response_record_t record;
      logic [31:0] field_value;
      record = '{default: 0};
      record.packet = packet;
      record.accept_cycle = cycle;
      record.clear_index = clears.size() - 1;
      record.status = STATUS_OK;
      record.check_value = 1;
      record.value = 32'd0;
      record.earliest_execution = cycle;
      case (packet.opcode)
        OPCODE_WRITE, OPCODE_TRIM: begin
          record.status = STATUS_BAD_COMMAND;
          bad_packets++;
        end
        OPCODE_CONFIG_WRITE: begin
          case (packet.register_address)
            REGISTER_OVERLAY_THRESHOLD: begin
              overlay_register = packet.value[3:0];
              overlay_history.push_back(overlay_register);
              split_history.push_back(split_register);
              sensor_reads_ahead.push_back(sensor_accepted);
              record.threshold_write = 1;
              record.value = {28'd0, overlay_register};
            end
            REGISTER_SPLIT_THRESHOLD: begin
              split_register = packet.value[6:0];
              overlay_history.push_back(overlay_register);
              split_history.push_back(split_register);
              sensor_reads_ahead.push_back(sensor_accepted);
              record.threshold_write = 1;
              record.value = {25'd0, split_register};
            end
            REGISTER_COUNTER_CLEAR: begin
              record.value = 32'd0;
              record.allow_zero = 1;
              if (packet.value[0]) begin
                clear_record_t clear;
                clear.accept_cycle = cycle;
                clear.response_cycle = -1;
                clear.is_reset = 1'b0;
                clear.bad_packets = bad_packets;
                clears.push_back(clear);
              end
            end
            REGISTER_IDENTITY, REGISTER_STATUS, REGISTER_WRITE_COUNT, REGISTER_TRIM_COUNT,
            REGISTER_HIT_COUNT, REGISTER_MISS_COUNT, REGISTER_ERROR_COUNT,
            REGISTER_SENSOR_RESULT, INVALIDATE_COUNT_ADDRESS: begin
              record.status = STATUS_READ_ONLY;
              record.allow_zero = 1;
              record.check_value = 0;
            end
            default: begin
              record.status = STATUS_BAD_ADDRESS;
            end
          endcase
        end
        OPCODE_CONFIG_READ: begin
          case (packet.register_address)
            REGISTER_IDENTITY: record.value = IDENTITY_VALUE;
            REGISTER_OVERLAY_THRESHOLD: record.value = {28'd0, overlay_register};
            REGISTER_SPLIT_THRESHOLD: record.value = {25'd0, split_register};
            REGISTER_COUNTER_CLEAR: record.value = 32'd0;
            REGISTER_SENSOR_RESULT: record.value = sensor_register;
            REGISTER_STATUS, REGISTER_WRITE_COUNT, REGISTER_TRIM_COUNT, REGISTER_HIT_COUNT,
            REGISTER_MISS_COUNT, REGISTER_ERROR_COUNT, INVALIDATE_COUNT_ADDRESS: begin
              record.check_value = 0;
            end
            default: record.status = STATUS_BAD_ADDRESS;
          endcase
        end
        OPCODE_SENSOR_READ: begin
          field_value = {21'd0, packet.value[0], sensor_code};
          sensor_register = field_value;
          record.value = field_value;
          sensor_accepted++;
        end
        default: begin
          record.status = STATUS_BAD_OPCODE;
          bad_packets++;
        end
      endcase
      record.bad_packets = bad_packets;
      responses.push_back(record);
    endfunction

    // A response has appeared on host_rsp. Unless it is an invalidate's, it is the oldest
    // unanswered packet's. Packets behind a sensor read execute only now, so we take one cycle
    // before as their earliest execution.
    function void response_presented(logic [3:0] opcode, longint cycle);
      if (opcode == INVALIDATE_OPCODE && invalidates_shown < invalidates_open.size()) begin
        invalidates_shown++;
      end
      if (opcode == INVALIDATE_OPCODE || responses.size() == 0
          || responses[0].packet.opcode != OPCODE_SENSOR_READ) begin
        return;
      end
      sensor_presented++;
      for (int i = 1; i < responses.size(); i++) begin
        if (responses[i].earliest_execution < cycle - 1) begin
          responses[i].earliest_execution = cycle - 1;
        end
      end
    endfunction

    // A directed expectation for the newest packet
    function void expect_value(logic [31:0] value);
      responses[responses.size()-1].directed = 1;
      responses[responses.size()-1].directed_value = value;
    endfunction

    // A range for the newest packet, a read of a counter at the end of a run
    function void expect_range(longint low, longint high);
      responses[responses.size()-1].ranged = 1;
      responses[responses.size()-1].range_low = low;
      responses[responses.size()-1].range_high = high;
    endfunction

    function int pending_responses();
      return responses.size() + invalidates_open.size();
    endfunction

    // Value range of a counter register for one read. Packets may wait in their own queue
    // while later writes and trims are accepted, so the counts are bounded by time.
    function void counter_range(response_record_t record, longint response_cycle,
                                logic [7:0] address, output int low, output int high);
      clear_record_t clear = clears[record.clear_index];
      longint lag = 2;
      case (address)
        REGISTER_WRITE_COUNT: begin
          low = count_events(EVENT_WRITE, clear.response_cycle + 1, record.earliest_execution - lag);
          high = count_events(EVENT_WRITE, clear.accept_cycle, response_cycle);
        end
        REGISTER_TRIM_COUNT: begin
          low = count_events(EVENT_TRIM, clear.response_cycle + 1, record.earliest_execution - lag);
          high = count_events(EVENT_TRIM, clear.accept_cycle, response_cycle);
        end
        INVALIDATE_COUNT_ADDRESS: begin
          low = 0;
          high = 0;
          foreach (commands[i]) begin
            if (commands[i].opcode != INVALIDATE_OPCODE || commands[i].accept_cycle < reset_cycle) begin
              continue;
            end
            if (commands[i].accept_cycle >= clear.response_cycle && commands[i].closed
                && commands[i].close_cycle < record.earliest_execution - lag) begin
              low++;
            end
            if (commands[i].accept_cycle < response_cycle
                && (!commands[i].closed || commands[i].close_cycle > clear.accept_cycle)) begin
              high++;
            end
          end
        end
        default: begin
          // A lookup counts between a command's acceptance and its close. A command released by
          // an invalidate counts its miss at the release, long after its acceptance.
          low = 0;
          high = 0;
          foreach (commands[i]) begin
            if (commands[i].accept_cycle >= reset_cycle && commands[i].accept_cycle < response_cycle
                && (!commands[i].closed || commands[i].close_cycle > clear.accept_cycle)) begin
              high++;
            end
          end
          if (address == REGISTER_MISS_COUNT && clear.is_reset) begin
            low = count_events(EVENT_FETCH, clear.response_cycle, record.earliest_execution);
          end
        end
      endcase
    endfunction

    function void error_range(response_record_t record, longint response_cycle, int field,
                              output int low, output int high);
      clear_record_t clear = clears[record.clear_index];
      longint lag = 12;
      event_kind_t kind;
      if (field == 3) begin
        low = record.bad_packets - clear.bad_packets;
        high = low;
      end else begin
        kind = (field == 0) ? EVENT_BAD_COMPLETION :
               (field == 1) ? EVENT_STRAY_MAP_RESPONSE : EVENT_MISPLACED_TLAST;
        low = count_events(kind, clear.response_cycle + lag, record.earliest_execution - lag);
        high = count_events(kind, clear.accept_cycle, response_cycle);
      end
      if (low > 255) low = 255;
      if (high > 255) high = 255;
    endfunction

    // Entries in use: writes ahead of the read that are not completed are certain
    function void in_use_range(response_record_t record, longint response_cycle,
                               output int low, output int high);
      int accepted = 0;
      low = 0;
      foreach (commands[i]) begin
        if (commands[i].accept_cycle < reset_cycle) continue;
        if (commands[i].accept_cycle < record.accept_cycle) begin
          if (commands[i].opcode == OPCODE_WRITE
              && (!commands[i].completed || commands[i].completion_cycle > response_cycle)) begin
            low++;
          end
        end
        if (commands[i].accept_cycle <= response_cycle) accepted++;
      end
      high = accepted - count_events(EVENT_WRITE_THROUGH, reset_cycle, record.accept_cycle)
          - count_events(EVENT_INVALIDATE_ANSWER, reset_cycle, record.accept_cycle);
      if (high > depth) high = depth;
      if (low > depth) low = depth;
    endfunction

    function string check_response(response_t response, longint cycle);
      response_record_t record;
      string where;
      int low;
      int high;
      if (response.opcode == INVALIDATE_OPCODE) return check_invalidate_answer(response, cycle);
      if (responses.size() == 0) begin
        return $sformatf("response %h with no packet outstanding", response);
      end
      record = responses.pop_front();
      where = $sformatf("response to opcode %0d id %h register %h", record.packet.opcode,
                        record.packet.command_id, record.packet.register_address);
      if (response.opcode != record.packet.opcode
          || response.command_id != record.packet.command_id
          || response.register_address != record.packet.register_address) begin
        return $sformatf("%s: header %h, expected opcode %0d id %h register %h", where,
                         response, record.packet.opcode, record.packet.command_id,
                         record.packet.register_address);
      end
      if (response.status != record.status) begin
        return $sformatf("%s: status %0d, expected %0d", where, response.status,
                         record.status);
      end
      if (record.threshold_write) begin
        threshold_responses++;
      end
      if (record.packet.opcode == OPCODE_CONFIG_WRITE
          && record.packet.register_address == REGISTER_COUNTER_CLEAR
          && record.packet.value[0]) begin
        foreach (clears[i]) begin
          if (!clears[i].is_reset && clears[i].response_cycle < 0) begin
            clears[i].response_cycle = cycle;
            break;
          end
        end
      end
      if (record.ranged) begin
        range_seen[int'(record.packet.register_address)] = response.value;
        if (longint'(response.value) < record.range_low
            || longint'(response.value) > record.range_high) begin
          return $sformatf("%s: %0d, expected %0d to %0d", where, response.value,
                           record.range_low, record.range_high);
        end
        return "";
      end
      if (record.directed) begin
        if (response.value != record.directed_value) begin
          return $sformatf("%s: value %h, expected %h", where, response.value,
                           record.directed_value);
        end
        return "";
      end
      if (record.packet.opcode == OPCODE_CONFIG_WRITE
          && record.packet.register_address == REGISTER_COUNTER_CLEAR) begin
        if (response.value != 32'd0 && response.value != {31'd0, record.packet.value[0]}) begin
          return $sformatf("%s: value %h, expected 0", where, response.value);
        end
        return "";
      end
      if (record.status == STATUS_READ_ONLY) begin
        return "";
      end
      if (record.check_value) begin
        if (response.value == record.value) return "";
        return $sformatf("%s: value %h, expected %h", where, response.value, record.value);
      end

      // Registers read in traffic
      case (record.packet.register_address)
        REGISTER_STATUS: begin
          if (depth == 0) begin
            string message = set_depth(int'(response.value[7:0]));
            if (message != "") return $sformatf("%s: %s", where, message);
          end
          if (response.value[7:0] != depth[7:0]) begin
            return $sformatf("%s: depth %0d, expected %0d", where, response.value[7:0], depth);
          end
          in_use_range(record, cycle, low, high);
          if (int'(response.value[15:8]) < low || int'(response.value[15:8]) > high) begin
            return $sformatf("%s: %0d entries in use, expected %0d to %0d", where,
                             response.value[15:8], low, high);
          end
          if (response.value[31:16] != 0) begin
            return $sformatf("%s: reserved bits set in %h", where, response.value);
          end
        end
        REGISTER_ERROR_COUNT: begin
          for (int field = 0; field < 4; field++) begin
            error_range(record, cycle, field, low, high);
            if (int'(response.value[8*field+:8]) < low
                || int'(response.value[8*field+:8]) > high) begin
              return $sformatf("%s: field %0d is %0d, expected %0d to %0d", where, field,
                               response.value[8*field+:8], low, high);
            end
          end
        end
        default: begin
          counter_range(record, cycle, record.packet.register_address, low, high);
          if (longint'(response.value) < longint'(low) || longint'(response.value) > longint'(high)) begin
            return $sformatf("%s: %0d, expected %0d to %0d", where, response.value, low, high);
          end
        end
      endcase
      return "";
    endfunction

    // End of run: every command closed, and the map manager's map equals ours
    function string check_quiet();
      foreach (extents[extent]) begin
        if (extents[extent].commands.size() != 0) begin
          return $sformatf("extent %h still has %0d commands open", extent,
                           extents[extent].commands.size());
        end
        if (extents[extent].expected_write_throughs.size() != 0) begin
          return $sformatf("extent %h still expects %0d write-throughs", extent,
                           extents[extent].expected_write_throughs.size());
        end
      end
      if (responses.size() != 0) begin
        return $sformatf("%0d responses outstanding", responses.size());
      end
      if (invalidates_open.size() != 0) begin
        return $sformatf("%0d invalidates not answered", invalidates_open.size());
      end
      return "";
    endfunction
  endclass

endpackage
