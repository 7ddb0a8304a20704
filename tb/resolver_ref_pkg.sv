// Reference model of the overwrite resolver, used by the testbench as its scoreboard
`timescale 1ns / 1ps

package resolver_ref_pkg;
  import resolver_pkg::*;

  // Event kinds for the counters
  typedef enum int {
    EVENT_BAD_COMPLETION,
    EVENT_STRAY_MAP_RESPONSE,
    EVENT_MISPLACED_TLAST,
    EVENT_FETCH,
    EVENT_WRITE_THROUGH,
    EVENT_WRITE,
    EVENT_TRIM,
    EVENT_KINDS
  } event_kind_t;

  typedef struct packed {
    int kind;
    longint cycle;
  } event_record_t;

  // Overlap table depths that the specification allows
  localparam int DEPTH_MIN = 24;
  localparam int DEPTH_MAX = 48;

  // Progress of a write or trim
  localparam int COMMAND_WAITING = 0;
  localparam int COMMAND_ISSUED = 1;
  localparam int COMMAND_EXECUTED = 2;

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

    // Split candidates within the sector limit and above it
    int split_candidates_within;
    int split_candidates_over;

    function new();
      depth = 0;
      held_peak = 0;
      write_serial = 0;
      reset(0);
    endfunction

    // Reset: everything in flight is lost, the map manager's map stays
    function void reset(longint cycle);
      clear_record_t clear;
      foreach (extents[extent]) begin
        extents[extent].commands.delete();
        extents[extent].expected_write_throughs.delete();
      end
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

    // Writes and trims: per-extent order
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
      if (packet.opcode == OPCODE_WRITE) begin
        record.serial = write_serial;
        write_serial++;
        note_event(EVENT_WRITE, cycle);
      end else begin
        note_event(EVENT_TRIM, cycle);
      end
      commands.push_back(record);
      index = commands.size() - 1;
      state = state_of(record.extent);
      state.commands.push_back(index);
      open_extents[record.extent] = 1;
      open_count++;
      advance(record.extent);
      return index;
    endfunction

    // Execute trims that have reached the head of their extent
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
        state.current = trimmed_entry(state.current, commands[index].sector_mask);
        state.expected_write_throughs.push_back(state.current);
        commands[index].state = COMMAND_EXECUTED;
      end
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
      outstanding_by_entry[int'(descriptor.entry)] = index;
      action_counts[descriptor.action]++;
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
        if (!commands[state.commands[i]].closed) begin
          commands[state.commands[i]].closed = 1;
          break;
        end
      end
      while (state.commands.size() != 0 && commands[state.commands[0]].closed) begin
        void'(state.commands.pop_front());
        open_count--;
      end
      if (state.commands.size() == 0) open_extents.delete(extent);
      return "";
    endfunction

    function string check_fetch(logic [31:0] extent, longint cycle);
      extent_state state = state_of(extent);
      note_event(EVENT_FETCH, cycle);
      state.fetches++;
      if (state.commands.size() == 0) begin
        return $sformatf("fetch of extent %h with no command of it in flight", extent);
      end
      return "";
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
            REGISTER_SENSOR_RESULT: begin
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
            REGISTER_MISS_COUNT, REGISTER_ERROR_COUNT: begin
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

    // The oldest unanswered packet's response has appeared on host_rsp. Packets behind a
    // sensor read execute only now, so we take one cycle before as their earliest execution.
    function void response_presented(longint cycle);
      if (responses.size() == 0 || responses[0].packet.opcode != OPCODE_SENSOR_READ) begin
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

    function int pending_responses();
      return responses.size();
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
        default: begin
          low = 0;
          high = count_events(EVENT_WRITE, clear.accept_cycle, response_cycle)
              + count_events(EVENT_TRIM, clear.accept_cycle, response_cycle) + 2;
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
      high = accepted - count_events(EVENT_WRITE_THROUGH, reset_cycle, record.accept_cycle);
      if (high > depth) high = depth;
      if (low > depth) low = depth;
    endfunction

    function string check_response(response_t response, longint cycle);
      response_record_t record;
      string where;
      int low;
      int high;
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
      return "";
    endfunction
  endclass

endpackage
