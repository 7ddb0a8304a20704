// Top-level testbench of the overwrite resolver
`timescale 1ns / 1ps

module resolver_tb;
  import resolver_pkg::*;
  import resolver_ref_pkg::*;

  localparam int READY_RISE_CYCLES = 261;

  // Traffic kinds
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;

  // Completion orders
  localparam int ORDER_DUE = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_REVERSE = 2;

  // Host data faults
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_MISSING = 2;

  // Ports
  logic clk;
  logic rst_n;
  logic host_cmd_valid;
  logic host_cmd_ready;
  logic [127:0] host_cmd_data;
  logic host_wdata_tvalid;
  logic host_wdata_tready;
  logic [255:0] host_wdata_tdata;
  logic host_wdata_tlast;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [63:0] host_rsp_data;
  logic map_req_valid;
  logic map_req_ready;
  logic [127:0] map_req_data;
  logic map_rsp_valid;
  logic map_rsp_ready;
  logic [127:0] map_rsp_data;
  logic eng_desc_valid;
  logic eng_desc_ready;
  logic [127:0] eng_desc_data;
  logic eng_data_tvalid;
  logic eng_data_tready;
  logic [255:0] eng_data_tdata;
  logic eng_data_tlast;
  logic eng_cpl_valid;
  logic eng_cpl_ready;
  logic [63:0] eng_cpl_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  resolver dut (
    .clk,
    .rst_n,
    .host_cmd_valid,
    .host_cmd_ready,
    .host_cmd_data,
    .host_wdata_tvalid,
    .host_wdata_tready,
    .host_wdata_tdata,
    .host_wdata_tlast,
    .host_rsp_valid,
    .host_rsp_ready,
    .host_rsp_data,
    .map_req_valid,
    .map_req_ready,
    .map_req_data,
    .map_rsp_valid,
    .map_rsp_ready,
    .map_rsp_data,
    .eng_desc_valid,
    .eng_desc_ready,
    .eng_desc_data,
    .eng_data_tvalid,
    .eng_data_tready,
    .eng_data_tdata,
    .eng_data_tlast,
    .eng_cpl_valid,
    .eng_cpl_ready,
    .eng_cpl_data,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Run settings
  string test_name = "workload";
  bit trace = 0;
  int unsigned seed = 1;
  real period_ns = 1.0;
  longint watchdog_cycles = 200000;
  longint cycle = 0;
  resolver_reference reference;

  // Random numbers (xorshift, so that both simulators draw the same values)
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [7:0] random_mask(int sectors);
    logic [7:0] mask = 8'd0;
    while (count_ones(mask) < sectors) begin
      mask[random_word() % 8] = 1'b1;
    end
    return mask;
  endfunction

  function automatic map_entry_t random_entry();
    map_entry_t entry;
    int unsigned word = random_word();
    entry.valid_bitmap = word[7:0];
    if (entry.valid_bitmap == 8'd0) entry.valid_bitmap = 8'h81;
    entry.second_bitmap = chance(40) ? (entry.valid_bitmap & word[15:8]) : 8'd0;
    word = random_word();
    entry.flash_address = {word[1:0], random_word()};
    entry.base_length = 7'(random_range(1, 127));
    entry.second_length = (entry.second_bitmap != 8'd0) ? 7'(random_range(1, 127)) : 7'd0;
    return entry;
  endfunction

  // Beat contents: command, beat and serial tag, then words drawn from them
  function automatic logic [255:0] beat_data(int unsigned serial, logic [15:0] command_id,
                                             int beat);
    logic [255:0] data;
    logic [31:0] mix = (serial * 32'h9e37_79b1) ^ (beat * 32'h85eb_ca77) ^ seed ^ 32'h6a09_e667;
    data[255:240] = command_id;
    data[239:224] = beat[15:0];
    data[223:192] = serial;
    for (int word = 0; word < 6; word++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      data[32*word+:32] = mix;
    end
    return data;
  endfunction

  // Failure
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "%s", message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Knobs set by the runs
  int command_gap_percent = 0;
  int data_gap_percent = 0;
  int response_ready_percent = 100;
  int map_request_ready_percent = 100;
  int map_delay_min = 2;
  int map_delay_max = 12;
  int descriptor_ready_percent = 100;
  int data_ready_percent = 100;
  int completion_delay_min = 1;
  int completion_delay_max = 100;
  int completion_order = ORDER_DUE;
  int reverse_batch = 8;
  bit completion_hold = 0;
  bit data_hold = 0;
  bit map_request_hold = 0;
  bit map_response_hold = 0;
  bit descriptor_hold = 0;
  bit response_hold = 0;

  // Host data stop: no beat of this command from this beat on (command 0 stops nothing)
  logic [15:0] data_stop_id = 16'd0;
  int data_stop_beat = 0;

  // Host model
  typedef struct {
    command_t packet;
    int tlast_fault;
    bit directed;
    logic [31:0] expected;
    bit swept;
    bit ranged;
    longint range_low;
    longint range_high;
  } host_item_t;

  typedef struct {
    int index;
    int unsigned serial;
    logic [15:0] command_id;
    int beats;
    int next_beat;
    int tlast_fault;
  } host_write_t;

  host_item_t host_queue[$];
  host_write_t host_writes[$];
  logic [15:0] next_command_id = 16'd1;
  int index_of_id[int];

  // Random traffic
  int traffic_mode = TRAFFIC_NONE;
  int traffic_remaining = 0;
  logic [31:0] pool[$];
  int write_percent = 35;
  int trim_percent = 45;
  int config_percent = 10;
  int sensor_percent = 0;
  int bad_percent = 2;
  int max_write_sectors = 2;
  bit threshold_changes = 0;
  bit counter_clears = 0;
  int busy_target_percent = 3;
  int invalidate_percent = 0;
  int highest_read_address = 12;

  // Opcode 6 became the invalidate: a bad opcode drawn as 6 is sent as 0, with no extra draw,
  // so that the older runs keep their random streams
  int opcode_six_draws = 0;

  // Extents that the firmware model keeps commands away from, around a relocation
  bit stopped_extents[bit [31:0]];

  // Engine model
  typedef struct {
    int index;
    int unsigned serial;
    logic [15:0] command_id;
    int beats;
    int next_beat;
  } egress_write_t;

  typedef struct {
    int index;
    longint due;
  } completion_item_t;

  egress_write_t egress_writes[$];
  completion_item_t completion_items[$];
  int completion_index = -1;
  int bad_completions_pending = 0;
  logic [5:0] bad_completion_entry = 6'd0;
  int completions_sent = 0;

  // Completions held back by command id while the others go on
  bit completion_kept[int];

  // Map manager model
  typedef struct {
    logic [31:0] extent;
    map_entry_t entry;
    longint due;
  } map_response_item_t;

  map_entry_t backing[bit [31:0]];
  map_response_item_t map_responses[$];
  longint last_map_due = 0;
  bit map_response_stray = 0;
  int stray_responses_pending = 0;
  logic [31:0] set_extents[int][$];

  // Reset and port state
  int reset_cycles = 0;
  int reset_hold = 0;
  longint release_cycle = 0;
  bit ports_open = 0;
  bit ports_were_open = 0;
  bit reset_applied = 0;
  longint ports_open_cycle = 0;
  int ready_rise_cycles = 0;
  longint last_progress = 0;
  longint first_accept_after_reset = -1;
  longint last_sensor_cycle = 0;
  longint sensor_answer_cycle = -1;
  longint last_response_cycle = 0;

  // Previous samples for the valid rule
  logic previous_desc_waiting = 0;
  logic [127:0] previous_desc_data;
  logic previous_data_waiting = 0;
  logic [256:0] previous_data_beat;
  logic previous_request_waiting = 0;
  logic [127:0] previous_request_data;
  logic previous_response_waiting = 0;
  logic [63:0] previous_response_data;
  bit response_shown = 0;

  // Responses taken by the host, kept while a phase asks for them
  bit answer_logging = 0;
  logic [63:0] answer_log[$];

  // Staging view and latency qualification
  typedef struct {
    int sectors;
    int started;
    int received;
    bit issued;
    bit reserved;
    bit own_pending;
    longint accept_cycle;
    bit candidate;
    bit disqualified;
    int latency;
    bit in_window;
  } write_info_t;

  write_info_t write_info[int];
  int unissued_writes[$];
  int reserving_writes[$];
  int occupied_slots = 0;

  // Measurement
  bit measuring = 0;
  bit latency_window = 0;
  longint window_start = 0;
  longint window_end = 0;
  int window_commands = 0;
  int window_beats_in = 0;
  int qualified_writes = 0;
  int largest_latency = 0;
  longint latency_total = 0;
  int excluded_busy = 0;
  int excluded_miss = 0;
  int excluded_backpressure = 0;
  int beats_out_total = 0;
  longint first_beat_out = -1;
  longint last_beat_out = -1;
  int window_writes_open = 0;
  longint output_first_cycle = -1;
  longint output_last_cycle = -1;
  int output_beats_before = 0;
  int output_beats_through = 0;

  // Clock
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Keep the design's assertions off until the ready outputs have been low for 4 edges of the
  // first reset, because from a random or unknown start they fire before the reset has acted.
  // Later resets leave them on.
  initial begin
    int closed_edges;
    $assertoff;
    closed_edges = 0;
    while (closed_edges < 4) begin
      @(posedge clk);
      if (rst_n !== 1'b0) begin
        fail("the first reset ended before the ready outputs had been low for 4 edges");
      end
      if ({host_cmd_ready, host_wdata_tready, map_rsp_ready, eng_cpl_ready} === 4'b0000) begin
        closed_edges++;
      end else begin
        closed_edges = 0;
      end
    end
    @(negedge clk);
    $asserton;
    note("assertions on");
  end

  // Queries
  function automatic int data_backlog();
    int total = 0;
    foreach (host_writes[i]) begin
      total += host_writes[i].beats - host_writes[i].next_beat;
    end
    return total;
  endfunction

  function automatic bit sure_hit(logic [31:0] extent);
    int set_index = int'(extent[7:0]);
    if (!set_extents.exists(set_index)) return 0;
    return set_extents[set_index].size() == 1 && set_extents[set_index][0] == extent;
  endfunction

  function automatic bit completion_is_kept(int position);
    return completion_kept.exists(int'(reference.commands[completion_items[position].index].command_id));
  endfunction

  // Writes whose completions are kept back count as quiet once they wait only for them
  function automatic int kept_waiting();
    int total = 0;
    foreach (completion_items[i]) total += int'(completion_is_kept(i));
    return total;
  endfunction

  function automatic bit quiet();
    return ports_open && host_queue.size() == 0 && !host_cmd_valid && host_writes.size() == 0
        && egress_writes.size() == 0 && completion_items.size() == completion_kept.num()
        && kept_waiting() == completion_kept.num() && !eng_cpl_valid
        && map_responses.size() == 0 && !map_rsp_valid && traffic_remaining == 0
        && reference.unclosed_commands() == completion_kept.num()
        && reference.pending_responses() == 0
        && bad_completions_pending == 0 && stray_responses_pending == 0;
  endfunction

  function automatic bit data_stopped();
    return data_stop_id != 16'd0 && host_writes.size() != 0
        && host_writes[0].command_id == data_stop_id && host_writes[0].next_beat >= data_stop_beat;
  endfunction

  function automatic bit holding();
    return completion_hold || data_hold || map_request_hold
        || map_response_hold || descriptor_hold || response_hold;
  endfunction

  // Reset: every model drops what it has outstanding
  task automatic reset_step();
    if (reset_cycles == 0) begin
      host_queue.delete();
      host_writes.delete();
      egress_writes.delete();
      completion_items.delete();
      completion_index = -1;
      map_responses.delete();
      map_response_stray = 0;
      last_map_due = 0;
      write_info.delete();
      unissued_writes.delete();
      reserving_writes.delete();
      occupied_slots = 0;
      set_extents.delete();
      reference.reset(cycle);
      foreach (reference.extents[extent]) begin
        reference.set_entry(extent, backing.exists(extent) ? backing[extent] : map_entry_t'(0));
      end
      reset_hold = random_range(0, 3);
      reset_applied = 1;
      first_accept_after_reset = -1;
    end
    reset_cycles++;
    ports_were_open = ports_open && reset_cycles == 1;
    ports_open = 0;
    previous_desc_waiting = 0;
    previous_data_waiting = 0;
    previous_request_waiting = 0;
    previous_response_waiting = 0;
    response_shown = 0;

    // No port may take a transfer
    if (host_cmd_valid && host_cmd_ready) fail("host_cmd handshake while rst_n is low");
    if (host_wdata_tvalid && host_wdata_tready) fail("host_wdata handshake while rst_n is low");
    if (host_rsp_valid && host_rsp_ready) fail("host_rsp handshake while rst_n is low");
    if (map_req_valid && map_req_ready) fail("map_req handshake while rst_n is low");
    if (map_rsp_valid && map_rsp_ready) fail("map_rsp handshake while rst_n is low");
    if (eng_desc_valid && eng_desc_ready) fail("eng_desc handshake while rst_n is low");
    if (eng_data_tvalid && eng_data_tready) fail("eng_data handshake while rst_n is low");
    if (eng_cpl_valid && eng_cpl_ready) fail("eng_cpl handshake while rst_n is low");
    if (reset_cycles > 1 || ports_were_open) begin
      check_outputs_closed("in reset");
    end

    if (reset_cycles > reset_hold) begin
      host_cmd_valid <= 1'b0;
      host_wdata_tvalid <= 1'b0;
      map_rsp_valid <= 1'b0;
      eng_cpl_valid <= 1'b0;
    end
    host_rsp_ready <= chance(50);
    map_req_ready <= chance(50);
    eng_desc_ready <= chance(50);
    eng_data_tready <= chance(50);
  endtask

  function automatic void check_outputs_closed(string when);
    if ($isunknown({host_cmd_ready, host_wdata_tready, host_rsp_valid, map_req_valid,
                    map_rsp_ready, eng_desc_valid, eng_data_tvalid, eng_cpl_ready})) begin
      fail($sformatf("a valid or ready output is unknown %s", when));
    end
    if (host_cmd_ready || host_wdata_tready || host_rsp_valid || map_req_valid
        || map_rsp_ready || eng_desc_valid || eng_data_tvalid || eng_cpl_ready) begin
      fail($sformatf("a valid or ready output is high %s", when));
    end
  endfunction

  // Host command accepted
  task automatic host_command_taken();
    host_item_t item = host_queue.pop_front();
    command_t packet = item.packet;
    last_progress = cycle;
    if (first_accept_after_reset < 0) first_accept_after_reset = cycle;

    // A fifth invalidate holds the port register until the oldest answer appears
    if (reference.unanswered_invalidates() > 4) begin
      fail($sformatf("command %h taken with %0d invalidates unanswered", packet,
                     reference.unanswered_invalidates()));
    end
    if (packet.opcode == INVALIDATE_OPCODE) begin
      int index = reference.accept_command(packet, cycle);
      string message = reference.check_capacity();
      if (message != "") fail(message);
      index_of_id[int'(packet.command_id)] = index;
      if (item.directed) reference.expect_lookup(index, item.expected[0]);
      if (item.swept) reference.mark_swept(index);
    end else if ((packet.opcode == OPCODE_WRITE || packet.opcode == OPCODE_TRIM)
        && packet.sector_mask != 8'd0) begin
      bit busy = reference.extent_busy(packet.value);
      int index = reference.accept_command(packet, cycle);
      string message = reference.check_capacity();
      if (message != "") fail(message);
      index_of_id[int'(packet.command_id)] = index;
      if (item.directed) reference.expect_lookup(index, item.expected[0]);
      if (item.swept) reference.mark_swept(index);
      if (measuring) window_commands++;
      if (packet.opcode == OPCODE_WRITE) begin
        write_info_t info;
        host_write_t write;
        info = '{default: 0};
        info.sectors = count_ones(packet.sector_mask);
        info.accept_cycle = cycle;
        info.in_window = measuring;
        if (measuring) window_writes_open++;
        info.candidate = latency_window;
        if (info.candidate && busy) begin
          info.candidate = 0;
          excluded_busy++;
        end
        if (info.candidate && !sure_hit(packet.value)) begin
          info.candidate = 0;
          excluded_miss++;
        end
        write_info[index] = info;
        unissued_writes.push_back(index);
        write.index = index;
        write.serial = reference.commands[index].serial;
        write.command_id = packet.command_id;
        write.beats = info.sectors * BEATS_PER_SECTOR;
        write.next_beat = 0;
        write.tlast_fault = item.tlast_fault;
        host_writes.push_back(write);
      end
    end else begin
      logic [9:0] code = packet.value[0] ? sensor_stimulus_pkg::voltage_code
                                         : sensor_stimulus_pkg::temperature_code;
      if (packet.opcode == OPCODE_SENSOR_READ) last_sensor_cycle = cycle;
      reference.accept_packet(packet, cycle, code);
      if (item.directed) reference.expect_value(item.expected);
      if (item.ranged) reference.expect_range(item.range_low, item.range_high);
    end
  endtask

  // Host beat accepted
  task automatic host_beat_taken();
    host_write_t write = host_writes[0];
    last_progress = cycle;
    if (measuring) window_beats_in++;
    write_info[write.index].received++;
    if (write.next_beat % BEATS_PER_SECTOR == 0) begin
      occupied_slots++;
      write_info[write.index].started++;
      write_info[write.index].own_pending = 0;
    end
    if (write.tlast_fault == TLAST_EARLY && write.next_beat == 5) begin
      reference.note_event(EVENT_MISPLACED_TLAST, cycle);
    end
    if (write.tlast_fault == TLAST_MISSING && write.next_beat == write.beats - 1) begin
      reference.note_event(EVENT_MISPLACED_TLAST, cycle);
    end
    host_writes[0].next_beat++;
    if (host_writes[0].next_beat == write.beats) begin
      void'(host_writes.pop_front());
    end
  endtask

  function automatic logic host_tlast(host_write_t write);
    logic last = write.next_beat == write.beats - 1;
    if (write.tlast_fault == TLAST_EARLY && write.next_beat == 5) last = 1'b1;
    if (write.tlast_fault == TLAST_MISSING) last = 1'b0;
    return last;
  endfunction

  // Engine: descriptor handed over
  task automatic descriptor_taken();
    descriptor_t descriptor = eng_desc_data;
    string message;
    int index;
    int position = -1;
    egress_write_t write;
    last_progress = cycle;
    index = reference.check_descriptor(descriptor, cycle, message);
    if (index < 0) fail(message);
    write.index = index;
    write.serial = reference.commands[index].serial;
    write.command_id = descriptor.command_id;
    write.beats = count_ones(descriptor.sector_mask) * BEATS_PER_SECTOR;
    write.next_beat = 0;
    egress_writes.push_back(write);

    // Writes passed by this one hold reservations from now on
    foreach (unissued_writes[i]) begin
      if (unissued_writes[i] == index) begin
        position = i;
        break;
      end
    end
    if (position > 0) begin
      for (int i = 0; i < position; i++) begin
        int older = unissued_writes[i];
        if (!write_info[older].reserved) begin
          write_info[older].reserved = 1;
          reserving_writes.push_back(older);
        end
      end
      if (!write_info[index].reserved && write_info[index].started < write_info[index].sectors) begin
        write_info[index].own_pending = 1;
        reserving_writes.push_back(index);
      end
    end
    if (position >= 0) unissued_writes.delete(position);
    write_info[index].issued = 1;
    write_info[index].latency = int'(cycle - write_info[index].accept_cycle);
    if (write_info[index].candidate) begin
      if (write_info[index].disqualified) begin
        excluded_backpressure++;
      end else begin
        qualified_writes++;
        latency_total += longint'(write_info[index].latency);
        if (write_info[index].latency > largest_latency) begin
          largest_latency = write_info[index].latency;
        end
      end
    end
  endtask

  // Engine: beat taken
  task automatic engine_beat_taken();
    egress_write_t write;
    logic [255:0] expected;
    logic [255:0] seen = eng_data_tdata;
    last_progress = cycle;
    if (egress_writes.size() == 0) begin
      fail($sformatf("beat on eng_data (command %h beat %0d) with no descriptor handed over",
                     seen[255:240], seen[239:224]));
    end
    write = egress_writes[0];
    expected = beat_data(write.serial, write.command_id, write.next_beat);
    if (seen != expected) begin
      fail($sformatf("eng_data beat carries command %h beat %0d, expected command %h beat %0d%s",
                     seen[255:240], seen[239:224], write.command_id, write.next_beat,
                     (seen[255:224] == expected[255:224]) ? " (payload differs)" : ""));
    end
    if (eng_data_tlast != (write.next_beat == write.beats - 1)) begin
      fail($sformatf("eng_data_tlast %0d on beat %0d of %0d (command %h)", eng_data_tlast,
                     write.next_beat, write.beats, write.command_id));
    end
    beats_out_total++;
    if (first_beat_out < 0) first_beat_out = cycle;
    last_beat_out = cycle;

    // Output span of the writes accepted in the measurement window
    if (write_info.exists(write.index) && write_info[write.index].in_window) begin
      if (output_first_cycle < 0) begin
        output_first_cycle = cycle;
        output_beats_before = beats_out_total - 1;
      end
      output_last_cycle = cycle;
      output_beats_through = beats_out_total;
      if (write.next_beat == write.beats - 1) window_writes_open--;
    end
    if (write.next_beat % BEATS_PER_SECTOR == BEATS_PER_SECTOR - 1) begin
      occupied_slots--;
    end
    egress_writes[0].next_beat++;
    if (egress_writes[0].next_beat == write.beats) begin
      completion_item_t item;
      void'(egress_writes.pop_front());
      item.index = write.index;
      item.due = cycle + longint'(random_range(completion_delay_min, completion_delay_max));
      completion_items.push_back(item);
    end
  endtask

  function automatic completion_t make_completion(int index);
    completion_t completion = '0;
    int unsigned word = random_word();
    completion.entry = reference.commands[index].entry;
    if (reference.commands[index].action == ACTION_OVERLAY
        || reference.commands[index].action == ACTION_SPLIT) begin
      completion.flash_address = reference.commands[index].old_entry.flash_address;
      completion.base_length = reference.commands[index].old_entry.base_length;
      completion.second_length = 7'(random_range(1, 127));
    end else begin
      completion.flash_address = {word[1:0], random_word()};
      completion.base_length = 7'(random_range(1, 127));
      completion.second_length = 7'd0;
    end
    return completion;
  endfunction

  // Pick the next completion to send, or -1
  function automatic int pick_completion();
    int chosen = -1;
    int due_count = 0;
    foreach (completion_items[i]) begin
      if (completion_items[i].due <= cycle && !completion_is_kept(i)) due_count++;
    end
    if (due_count == 0) return -1;
    case (completion_order)
      ORDER_RANDOM: begin
        int draw = random_range(0, due_count - 1);
        foreach (completion_items[i]) begin
          if (completion_items[i].due <= cycle && !completion_is_kept(i)) begin
            if (draw == 0) return i;
            draw--;
          end
        end
      end
      ORDER_REVERSE: begin
        bit stale = 0;
        foreach (completion_items[i]) begin
          if (completion_items[i].due + 300 <= cycle && !completion_is_kept(i)) stale = 1;
        end
        if (due_count < reverse_batch && !stale) return -1;
        for (int i = completion_items.size() - 1; i >= 0; i--) begin
          if (completion_items[i].due <= cycle && !completion_is_kept(i)) return i;
        end
      end
      default: begin
        foreach (completion_items[i]) begin
          if (completion_items[i].due <= cycle && !completion_is_kept(i)
              && (chosen < 0 || completion_items[i].due < completion_items[chosen].due)) begin
            chosen = i;
          end
        end
      end
    endcase
    return chosen;
  endfunction

  // Map manager: request taken
  task automatic map_request_taken(bit map_response_taken);
    map_request_t request = map_req_data;
    string message;
    last_progress = cycle;
    if (request.reserved != 0) fail($sformatf("map request %h with reserved bits set", request));
    if (request.kind == MAP_REQUEST_FETCH) begin
      map_response_item_t item;
      int set_index = int'(request.extent[7:0]);
      int outstanding = map_responses.size() + int'(map_rsp_valid && !map_response_stray
                                                    && !map_response_taken);
      bit known = 0;
      message = reference.check_fetch(request.extent, cycle);
      if (message != "") fail(message);
      if (outstanding >= FETCH_SLOTS) begin
        fail($sformatf("fetch of extent %h with %0d fetches already outstanding",
                       request.extent, outstanding));
      end
      if (set_extents.exists(set_index)) begin
        logic [31:0] members[$] = set_extents[set_index];
        foreach (members[i]) begin
          if (members[i] == request.extent) known = 1;
        end
      end
      if (!known) set_extents[set_index].push_back(request.extent);
      item.extent = request.extent;
      item.entry = backing.exists(request.extent) ? backing[request.extent] : map_entry_t'(0);
      item.due = cycle + longint'(random_range(map_delay_min, map_delay_max));
      if (item.due < last_map_due) item.due = last_map_due;
      last_map_due = item.due;
      map_responses.push_back(item);
    end else if (request.kind == MAP_REQUEST_WRITE_THROUGH) begin
      message = reference.check_write_through(request.extent, request.entry, cycle);
      if (message != "") fail(message);
      backing[request.extent] = request.entry;
    end else begin
      fail($sformatf("map request of kind %0d", request.kind));
    end
  endtask

  // Per-cycle view of the staging buffer for the latency qualification
  function automatic int reserved_slots();
    int total = 0;
    foreach (reserving_writes[i]) begin
      int index = reserving_writes[i];
      if (write_info[index].reserved) total += write_info[index].sectors - write_info[index].started;
      if (write_info[index].own_pending) total++;
    end
    return total;
  endfunction

  // Sectors not yet started whose first beat lies within one sector of the next beat on the
  // input, since the input may hold a slot for each of them
  function automatic int claimable_sectors();
    int distance = 0;
    int count = 0;
    foreach (host_writes[i]) begin
      int first = (host_writes[i].next_beat + BEATS_PER_SECTOR - 1) / BEATS_PER_SECTOR
                  * BEATS_PER_SECTOR;
      for (int beat = first; beat < host_writes[i].beats; beat += BEATS_PER_SECTOR) begin
        if (distance + beat - host_writes[i].next_beat > BEATS_PER_SECTOR) return count;
        count++;
      end
      distance += host_writes[i].beats - host_writes[i].next_beat;
    end
    return count;
  endfunction

  function automatic void qualify_waiting_writes();
    int reserved = -1;
    foreach (unissued_writes[position]) begin
      int index = unissued_writes[position];
      int unstaged = 0;
      int own;
      if (!write_info[index].candidate || write_info[index].disqualified) continue;
      if (!eng_desc_ready) begin
        write_info[index].disqualified = 1;
        continue;
      end
      if (position == 0) continue;
      if (reserved < 0) reserved = reserved_slots();
      for (int i = 0; i < position; i++) begin
        int older = unissued_writes[i];
        if (!write_info[older].reserved) begin
          unstaged += write_info[older].sectors - write_info[older].started;
        end
      end
      own = (write_info[index].started < write_info[index].sectors) ? 1 : 0;

      if (STAGING_SLOTS - occupied_slots - reserved - claimable_sectors() < unstaged + own + 1) begin
        write_info[index].disqualified = 1;
      end
    end
  endfunction

  // Traffic
  function automatic host_item_t make_item(command_t packet);
    host_item_t item;
    item.packet = packet;
    item.tlast_fault = 0;
    item.directed = 0;
    item.expected = 32'd0;
    item.swept = 0;
    item.ranged = 0;
    item.range_low = 0;
    item.range_high = 0;
    return item;
  endfunction

  function automatic command_t make_command(logic [3:0] opcode, logic [7:0] mask,
                                            logic [31:0] value, logic [7:0] address);
    command_t packet = '0;
    packet.opcode = opcode;
    packet.command_id = next_command_id;
    packet.sector_mask = mask;
    packet.register_address = address;
    packet.value = value;
    next_command_id++;
    if (next_command_id == 16'd0) next_command_id = 16'd1;
    return packet;
  endfunction

  // The drawn extent of the pool, or the next one that is not stopped
  function automatic logic [31:0] pool_extent(int position);
    for (int i = 0; i < pool.size(); i++) begin
      logic [31:0] extent = pool[(position + i) % pool.size()];
      if (!stopped_extents.exists(extent)) return extent;
    end
    return pool[position];
  endfunction

  function automatic logic [31:0] busy_pool_extent();
    logic [31:0] candidates[$];
    foreach (pool[i]) begin
      if (reference.extent_busy(pool[i])) candidates.push_back(pool[i]);
    end
    if (candidates.size() == 0) return pool[random_range(0, pool.size() - 1)];
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  function automatic host_item_t generate_workload();
    logic [31:0] extent;
    bit busy_target = chance(busy_target_percent);
    extent = busy_target ? busy_pool_extent() : pool[random_range(0, pool.size() - 1)];
    if (data_backlog() < 384) begin
      logic [7:0] mask = reference.extent_busy(extent) ? random_mask(1)
                                                       : random_mask(random_range(1, 4));
      return make_item(make_command(OPCODE_WRITE, mask, extent, 8'd0));
    end
    return make_item(make_command(OPCODE_TRIM, random_mask(random_range(1, 2)), extent, 8'd0));
  endfunction

  function automatic host_item_t generate_random();
    int draw = random_range(0, 99);
    logic [31:0] extent = pool_extent(random_range(0, pool.size() - 1));
    if (draw < invalidate_percent) begin
      return make_item(make_command(INVALIDATE_OPCODE, 8'(random_word()), extent,
                                    8'(random_word())));
    end
    draw -= invalidate_percent;
    if (draw < write_percent) begin
      return make_item(make_command(OPCODE_WRITE, random_mask(random_range(1, max_write_sectors)),
                                    extent, 8'd0));
    end
    draw -= write_percent;
    if (draw < trim_percent) begin
      return make_item(make_command(OPCODE_TRIM, random_mask(random_range(1, 3)), extent, 8'd0));
    end
    draw -= trim_percent;
    if (draw < config_percent) begin
      int kind = random_range(0, 9);
      if (threshold_changes && kind < 3) begin
        logic [31:0] value = random_word();
        return make_item(make_command(OPCODE_CONFIG_WRITE, 8'd0, value, 8'(random_range(1, 2))));
      end
      if (counter_clears && kind == 3) begin
        return make_item(make_command(OPCODE_CONFIG_WRITE, 8'd0, 32'd1,
                                      REGISTER_COUNTER_CLEAR));
      end
      return make_item(make_command(OPCODE_CONFIG_READ, 8'd0, 32'd0,
                                    8'(random_range(0, highest_read_address))));
    end
    draw -= config_percent;
    if (draw < sensor_percent) begin
      logic [31:0] select = 32'(random_range(0, 1));
      return make_item(make_command(OPCODE_SENSOR_READ, 8'd0, select, 8'(random_word())));
    end
    draw -= sensor_percent;
    if (draw < bad_percent) begin
      logic [3:0] opcode = 4'(random_range(5, 16));
      if (opcode == 4'd5) opcode = OPCODE_WRITE;
      if (opcode == INVALIDATE_OPCODE) begin
        opcode = 4'd0;
        opcode_six_draws++;
      end
      return make_item(make_command(opcode, 8'd0, extent, 8'(random_word())));
    end
    return make_item(make_command(OPCODE_TRIM, random_mask(1), extent, 8'd0));
  endfunction

  function automatic void trace_transfers();
    if (host_cmd_valid && host_cmd_ready) $display("%0d command %h", cycle, host_cmd_data);
    if (host_wdata_tvalid && host_wdata_tready) begin
      $display("%0d beat in %h", cycle, host_wdata_tdata[255:224]);
    end
    if (host_rsp_valid && host_rsp_ready) $display("%0d response %h", cycle, host_rsp_data);
    if (map_req_valid && map_req_ready) $display("%0d map request %h", cycle, map_req_data);
    if (map_rsp_valid && map_rsp_ready) $display("%0d map response %h", cycle, map_rsp_data);
    if (eng_desc_valid && eng_desc_ready) $display("%0d descriptor %h", cycle, eng_desc_data);
    if (eng_data_tvalid && eng_data_tready) begin
      $display("%0d beat out %h", cycle, eng_data_tdata[255:224]);
    end
    if (eng_cpl_valid && eng_cpl_ready) $display("%0d completion %h", cycle, eng_cpl_data);
  endfunction

  // One clock edge of every model
  task automatic model_step();
    bit command_taken;
    bit beat_taken;
    bit response_taken;
    bit map_response_taken;
    bit completion_taken;
    cycle++;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still going after %0d cycles",
                                                watchdog_cycles));
    if (rst_n !== 1'b1) begin
      reset_step();
      return;
    end
    if (reset_cycles != 0) begin
      reset_cycles = 0;
      release_cycle = cycle;
    end
    if (!reset_applied) return;

    // Ports open together after the tag sweep
    if (!ports_open) begin
      if (host_cmd_ready === 1'b1) begin
        ports_open = 1;
        ports_open_cycle = cycle;
        ready_rise_cycles = int'(cycle - release_cycle);
        last_progress = cycle;
        $display("ready outputs rose %0d cycles after reset release (cycle %0d)",
                 ready_rise_cycles, cycle);
        if (ready_rise_cycles < READY_RISE_CYCLES - 3
            || ready_rise_cycles > READY_RISE_CYCLES + 3) begin
          fail($sformatf("ready outputs rose %0d cycles after reset, expected %0d",
                         ready_rise_cycles, READY_RISE_CYCLES));
        end
        if (map_rsp_ready !== 1'b1 || eng_cpl_ready !== 1'b1) begin
          fail("host_cmd_ready rose without map_rsp_ready and eng_cpl_ready");
        end
      end else begin
        check_outputs_closed("before the tag sweep has ended");
      end
    end else begin
      if (map_rsp_ready !== 1'b1) fail("map_rsp_ready low out of reset");
      if (eng_cpl_ready !== 1'b1) fail("eng_cpl_ready low out of reset");
      if ($isunknown({host_cmd_ready, host_wdata_tready, host_rsp_valid, map_req_valid,
                      eng_desc_valid, eng_data_tvalid})) begin
        fail("a valid or ready output is unknown");
      end
    end

    // Valid stays high with its data until the transfer
    if (previous_desc_waiting && (!eng_desc_valid || eng_desc_data != previous_desc_data)) begin
      fail("eng_desc_valid fell or its data changed before the transfer");
    end
    if (previous_data_waiting
        && (!eng_data_tvalid || {eng_data_tlast, eng_data_tdata} != previous_data_beat)) begin
      fail("eng_data_tvalid fell or its beat changed before the transfer");
    end
    if (previous_request_waiting
        && (!map_req_valid || map_req_data != previous_request_data)) begin
      fail("map_req_valid fell or its data changed before the transfer");
    end
    if (previous_response_waiting
        && (!host_rsp_valid || host_rsp_data != previous_response_data)) begin
      fail("host_rsp_valid fell or its data changed before the transfer");
    end
    previous_desc_waiting = eng_desc_valid && !eng_desc_ready;
    previous_desc_data = eng_desc_data;
    previous_data_waiting = eng_data_tvalid && !eng_data_tready;
    previous_data_beat = {eng_data_tlast, eng_data_tdata};
    previous_request_waiting = map_req_valid && !map_req_ready;
    previous_request_data = map_req_data;
    previous_response_waiting = host_rsp_valid && !host_rsp_ready;
    previous_response_data = host_rsp_data;
    if (eng_desc_valid && $isunknown(eng_desc_data)) fail("eng_desc_data unknown while valid");
    if (eng_data_tvalid && $isunknown({eng_data_tlast, eng_data_tdata})) begin
      fail("eng_data unknown while valid");
    end
    if (map_req_valid && $isunknown(map_req_data)) fail("map_req_data unknown while valid");
    if (host_rsp_valid && $isunknown(host_rsp_data)) fail("host_rsp_data unknown while valid");

    // Transfers of this edge
    if (trace) trace_transfers();
    command_taken = host_cmd_valid && host_cmd_ready;
    beat_taken = host_wdata_tvalid && host_wdata_tready;
    response_taken = host_rsp_valid && host_rsp_ready;
    map_response_taken = map_rsp_valid && map_rsp_ready;
    completion_taken = eng_cpl_valid && eng_cpl_ready;
    if (host_rsp_valid && !response_shown) begin
      reference.response_presented(host_rsp_data[63:60], cycle);
      response_shown = 1;
      if (host_rsp_data[63:60] == OPCODE_SENSOR_READ) sensor_answer_cycle = cycle;
    end
    if (command_taken) host_command_taken();
    if (beat_taken) host_beat_taken();
    if (response_taken) begin
      string message = reference.check_response(host_rsp_data, cycle);
      last_progress = cycle;
      last_response_cycle = cycle;
      response_shown = 0;
      if (message != "") fail(message);
      if (answer_logging) answer_log.push_back(host_rsp_data);
    end
    if (map_req_valid && map_req_ready) map_request_taken(map_response_taken);
    if (map_response_taken) begin
      last_progress = cycle;
      if (map_response_stray) reference.note_event(EVENT_STRAY_MAP_RESPONSE, cycle);
    end
    if (eng_data_tvalid && eng_data_tready) engine_beat_taken();
    if (eng_desc_valid && eng_desc_ready) descriptor_taken();
    if (completion_taken) begin
      last_progress = cycle;
      completions_sent++;
      if (completion_index >= 0) begin
        reference.complete(eng_cpl_data, cycle);
      end else begin
        reference.note_event(EVENT_BAD_COMPLETION, cycle);
      end
    end
    if (latency_window || unissued_writes.size() != 0) qualify_waiting_writes();

    // Host: next command
    if (!host_cmd_valid || command_taken) begin
      if (host_queue.size() == 0 && traffic_remaining > 0) begin
        host_queue.push_back((traffic_mode == TRAFFIC_WORKLOAD) ? generate_workload()
                                                                : generate_random());
        traffic_remaining--;
      end
      if (host_queue.size() != 0 && !chance(command_gap_percent)) begin
        host_cmd_valid <= 1'b1;
        host_cmd_data <= host_queue[0].packet;
      end else begin
        host_cmd_valid <= 1'b0;
      end
    end

    // Host: next beat
    if (!host_wdata_tvalid || beat_taken) begin
      if (host_writes.size() != 0 && !data_hold && !data_stopped()
          && !chance(data_gap_percent)) begin
        host_wdata_tvalid <= 1'b1;
        host_wdata_tdata <= beat_data(host_writes[0].serial, host_writes[0].command_id,
                                      host_writes[0].next_beat);
        host_wdata_tlast <= host_tlast(host_writes[0]);
      end else begin
        host_wdata_tvalid <= 1'b0;
      end
    end

    // Ready inputs
    host_rsp_ready <= !response_hold && chance(response_ready_percent);
    map_req_ready <= !map_request_hold && chance(map_request_ready_percent);
    eng_desc_ready <= !descriptor_hold && chance(descriptor_ready_percent);
    eng_data_tready <= chance(data_ready_percent);

    // Map manager: next response, in request order
    if (!map_rsp_valid || map_response_taken) begin
      map_response_stray = 0;
      if (stray_responses_pending > 0 && map_responses.size() == 0) begin
        map_response_t stray = '0;
        stray.extent = random_word();
        stray.entry = random_entry();
        map_rsp_valid <= 1'b1;
        map_rsp_data <= stray;
        map_response_stray = 1;
        stray_responses_pending--;
      end else if (map_responses.size() != 0 && map_responses[0].due <= cycle
                   && !map_response_hold) begin
        map_response_item_t item = map_responses.pop_front();
        map_response_t response = '0;
        response.extent = item.extent;
        response.entry = item.entry;
        map_rsp_valid <= 1'b1;
        map_rsp_data <= response;
      end else begin
        map_rsp_valid <= 1'b0;
      end
    end

    // Engine: next completion
    if (!eng_cpl_valid || completion_taken) begin
      int chosen = -1;
      completion_index = -1;
      if (bad_completions_pending > 0) begin
        completion_t bad = '0;
        bad.entry = bad_completion_entry;
        bad.flash_address = {2'b01, random_word()};
        bad.base_length = 7'd9;
        eng_cpl_valid <= 1'b1;
        eng_cpl_data <= bad;
        bad_completions_pending--;
      end else begin
        if (!completion_hold) chosen = pick_completion();
        if (chosen >= 0) begin
          completion_index = completion_items[chosen].index;
          completion_items.delete(chosen);
          eng_cpl_valid <= 1'b1;
          eng_cpl_data <= make_completion(completion_index);
        end else begin
          eng_cpl_valid <= 1'b0;
        end
      end
    end

    // Measurement window
    if (measuring) window_end = cycle;

    // No transfer for a long time while work is outstanding
    if (!holding() && !quiet() && cycle - last_progress > 4000) begin
      fail($sformatf("no transfer on any port for 4000 cycles (%0d commands open, %0d beats to send, %0d writes at the engine)",
                     reference.unclosed_commands(), data_backlog(), egress_writes.size()));
    end
  endtask

  always @(posedge clk) begin
    model_step();
  end

  // Sequence tasks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d commands open, %0d queued, %0d beats to send, %0d writes at the engine, %0d completions, %0d map responses, %0d responses",
                       limit, reference.unclosed_commands(), host_queue.size(), data_backlog(),
                       egress_writes.size(), completion_items.size(), map_responses.size(),
                       reference.pending_responses()));
      end
    end
  endtask

  task automatic wait_open();
    int waited = 0;
    while (!ports_open || rst_n !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) fail("ready outputs did not rise after reset");
    end
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (host_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fail("commands not accepted");
    end
  endtask

  task automatic wait_descriptor(logic [15:0] command_id, int limit = 20000, string what = "");
    int waited = 0;
    while (!index_of_id.exists(int'(command_id))
           || !write_info.exists(index_of_id[int'(command_id)])
           || !write_info[index_of_id[int'(command_id)]].issued) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no descriptor for command %h within %0d cycles%s", command_id, limit,
                       (what == "") ? "" : {": ", what}));
      end
    end
  endtask

  task automatic wait_received(logic [15:0] command_id, int beats, string what);
    int waited = 0;
    while (!index_of_id.exists(int'(command_id)) || received_beats(command_id) < beats) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) fail($sformatf("%s (command %h) did not stage %0d beats", what,
                                        command_id, beats));
    end
  endtask

  task automatic pulse_reset(int length, bit mid_cycle);
    if (mid_cycle) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end else begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic logic [15:0] send(command_t packet);
    host_queue.push_back(make_item(packet));
    return packet.command_id;
  endfunction

  function automatic logic [15:0] send_write(logic [31:0] extent, logic [7:0] mask);
    return send(make_command(OPCODE_WRITE, mask, extent, 8'd0));
  endfunction

  function automatic logic [15:0] send_trim(logic [31:0] extent, logic [7:0] mask);
    return send(make_command(OPCODE_TRIM, mask, extent, 8'd0));
  endfunction

  function automatic void send_faulty_write(logic [31:0] extent, logic [7:0] mask, int fault);
    host_item_t item = make_item(make_command(OPCODE_WRITE, mask, extent, 8'd0));
    item.tlast_fault = fault;
    host_queue.push_back(item);
  endfunction

  // A write (or else a trim) to an extent of the pool; arguments are drawn in a fixed order
  function automatic void send_pool_command(int write_percent_here);
    logic [31:0] extent = pool[random_range(0, pool.size() - 1)];
    if (chance(write_percent_here)) begin
      void'(send_write(extent, random_mask(1)));
    end else begin
      void'(send_trim(extent, random_mask(2)));
    end
  endfunction

  function automatic void send_config_write(logic [7:0] address, logic [31:0] value);
    void'(send(make_command(OPCODE_CONFIG_WRITE, 8'd0, value, address)));
  endfunction

  function automatic void send_config_read(logic [7:0] address);
    void'(send(make_command(OPCODE_CONFIG_READ, 8'd0, 32'd0, address)));
  endfunction

  function automatic void expect_read(logic [7:0] address, logic [31:0] value);
    host_item_t item = make_item(make_command(OPCODE_CONFIG_READ, 8'd0, 32'd0, address));
    item.directed = 1;
    item.expected = value;
    host_queue.push_back(item);
  endfunction

  function automatic void send_sensor_read(bit select);
    void'(send(make_command(OPCODE_SENSOR_READ, 8'd0, {31'd0, select}, 8'(random_word()))));
  endfunction

  function automatic void start_traffic(int mode, int count);
    traffic_mode = mode;
    traffic_remaining = count;
  endfunction

  // Extents spread over sets; most get a random map entry at the map manager
  function automatic void make_pool(int count, int first_set, int set_count, int known_percent);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      logic [31:0] extent;
      int unsigned upper = random_word();
      extent = {upper[23:0], 8'(first_set + (i % set_count))};
      pool.push_back(extent);
      if (chance(known_percent)) place_entry(extent, random_entry());
    end
  endfunction

  function automatic void place_entry(logic [31:0] extent, map_entry_t entry);
    backing[extent] = entry;
    reference.set_entry(extent, entry);
  endfunction

  function automatic logic [31:0] new_extent(int set);
    int unsigned upper = random_word();
    return {upper[23:0], 8'(set)};
  endfunction

  function automatic int latency_of(logic [15:0] command_id);
    return write_info[index_of_id[int'(command_id)]].latency;
  endfunction

  function automatic bit issued(logic [15:0] command_id);
    return write_info[index_of_id[int'(command_id)]].issued;
  endfunction

  function automatic int received_beats(logic [15:0] command_id);
    return write_info[index_of_id[int'(command_id)]].received;
  endfunction

  function automatic longint descriptor_cycle_of(logic [15:0] command_id);
    return reference.commands[index_of_id[int'(command_id)]].descriptor_cycle;
  endfunction

  function automatic logic [1:0] action_of(logic [15:0] command_id);
    return reference.commands[index_of_id[int'(command_id)]].action;
  endfunction

  // Warm the cache with one trim per extent, one at a time
  task automatic warm(logic [31:0] extents[$]);
    foreach (extents[i]) begin
      void'(send_trim(extents[i], 8'h80));
      wait_quiet(2000);
    end
  endtask

  task automatic start_run(int reset_length);
    rst_n = 1'b0;
    repeat (reset_length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_open();
    learn_depth();
  endtask

  // The bench keeps the design's parameters, so the overlap table depth comes from STATUS
  task automatic learn_depth();
    int waited = 0;
    send_config_read(REGISTER_STATUS);
    while (reference.depth == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) fail("no answer to the STATUS read at the start of the run");
    end
    note($sformatf("STATUS gives an overlap table of %0d entries", reference.depth));
  endtask

  task automatic default_knobs();
    command_gap_percent = 0;
    data_gap_percent = 0;
    response_ready_percent = 100;
    map_request_ready_percent = 100;
    map_delay_min = 2;
    map_delay_max = 12;
    descriptor_ready_percent = 100;
    data_ready_percent = 100;
    completion_delay_min = 1;
    completion_delay_max = 100;
    completion_order = ORDER_DUE;
    reverse_batch = 8;
    write_percent = 35;
    trim_percent = 45;
    config_percent = 10;
    sensor_percent = 0;
    bad_percent = 2;
    max_write_sectors = 2;
  endtask

  task automatic random_knobs();
    command_gap_percent = random_range(0, 30);
    data_gap_percent = random_range(0, 30);
    response_ready_percent = random_range(30, 100);
    map_request_ready_percent = random_range(30, 100);
    map_delay_min = random_range(1, 20);
    map_delay_max = map_delay_min + random_range(0, 60);
    descriptor_ready_percent = random_range(30, 100);
    data_ready_percent = random_range(30, 100);
    completion_delay_min = random_range(1, 30);
    completion_delay_max = completion_delay_min + random_range(0, 70);
    completion_order = random_range(0, 2);
  endtask

  function automatic void expect_counter(logic [7:0] address, longint low, longint high);
    host_item_t item = make_item(make_command(OPCODE_CONFIG_READ, 8'd0, 32'd0, address));
    item.ranged = 1;
    item.range_low = low;
    item.range_high = high;
    host_queue.push_back(item);
  endfunction

  // End of every run and phase: nothing open, the map manager's map equal to ours, and the
  // lookup counters against what the map port and the answers showed
  // The lookup counters since the last clear, against what the map port and the answers showed
  int hit_low;
  int hit_high;
  int miss_low;
  int miss_high;
  int invalidate_low;
  int invalidate_high;

  task automatic check_counters();
    wait_quiet(20000);
    reference.counter_bounds(hit_low, hit_high, miss_low, miss_high, invalidate_low,
                             invalidate_high);
    expect_counter(REGISTER_HIT_COUNT, longint'(hit_low), longint'(hit_high));
    expect_counter(REGISTER_MISS_COUNT, longint'(miss_low), longint'(miss_high));
    expect_counter(INVALIDATE_COUNT_ADDRESS, longint'(invalidate_low), longint'(invalidate_high));
    wait_quiet(2000);
  endtask

  task automatic close_phase();
    longint quiet_cycle;
    wait_quiet(20000);
    expect_read(REGISTER_STATUS, {16'd0, 8'd0, 8'(reference.depth)});
    wait_quiet(2000);
    quiet_cycle = cycle;
    check_counters();
    begin
      string message = reference.check_quiet();
      if (message != "") fail(message);
    end
    foreach (reference.extents[extent]) begin
      map_entry_t held = backing.exists(extent) ? backing[extent] : map_entry_t'(0);
      if (held != reference.entry_of(extent)) begin
        fail($sformatf("map manager holds %h for extent %h, expected %h", held, extent,
                       reference.entry_of(extent)));
      end
    end
    $display("actions: recompress %0d, read-merge-recompress %0d, split %0d, overlay %0d",
             reference.action_counts[ACTION_RECOMPRESS],
             reference.action_counts[ACTION_READ_MERGE_RECOMPRESS],
             reference.action_counts[ACTION_SPLIT], reference.action_counts[ACTION_OVERLAY]);
    $display("split candidates: %0d of at most %0d sectors, %0d of more",
             reference.split_candidates_within, SPLIT_SECTOR_LIMIT,
             reference.split_candidates_over);
    $display("commands %0d, beats out %0d, completions %0d, cycles %0d",
             reference.commands.size(), beats_out_total, completions_sent, quiet_cycle);
    $display("overlap table of %0d entries, at least %0d held at once", reference.depth,
             reference.held_peak);
    $display("lookups: predicted %0d (hits %0d, misses %0d), unpredicted %0d",
             reference.lookups_hit + reference.lookups_miss, reference.lookups_hit,
             reference.lookups_miss, reference.lookups_unpredicted + reference.lookups_swept);
    $display("lookups that may have been chained instead %0d, left to the fill-cycle sweep %0d",
             reference.lookups_maybe_chained, reference.lookups_swept);
    $display("counters since the last clear: HIT_COUNT %0d (%0d to %0d), MISS_COUNT %0d (%0d to %0d), INVALIDATE_COUNT %0d (%0d to %0d)",
             reference.range_seen[int'(REGISTER_HIT_COUNT)], hit_low, hit_high,
             reference.range_seen[int'(REGISTER_MISS_COUNT)], miss_low, miss_high,
             reference.range_seen[int'(INVALIDATE_COUNT_ADDRESS)], invalidate_low,
             invalidate_high);
    $display("invalidates answered %0d, relocations %0d, bad opcodes drawn as 6 and sent as 0: %0d",
             reference.invalidate_answers, reference.relocations,
             opcode_six_draws);
  endtask

  task automatic finish_run();
    close_phase();
    $display("BENCH PASS");
    $finish;
  endtask

  // A phase starts like a run of its own: every model and knob as at time 0, the seed's random
  // stream, and the cycle count from zero, so that it repeats the run with that seed
  task automatic restart_bench(int unsigned phase_seed);
    seed = phase_seed;
    random_state = {seed, ~seed} ^ 64'h2545_f491_4f6c_dd1d;
    void'(random_word());
    reference = new();
    cycle = 0;
    watchdog_cycles = 200000;
    sensor_stimulus_pkg::temperature_code = 10'h155;
    sensor_stimulus_pkg::voltage_code = 10'h2aa;

    // Knobs
    default_knobs();
    completion_hold = 0;
    completion_kept.delete();
    data_hold = 0;
    map_request_hold = 0;
    map_response_hold = 0;
    descriptor_hold = 0;
    response_hold = 0;
    data_stop_id = 16'd0;
    data_stop_beat = 0;
    threshold_changes = 0;
    counter_clears = 0;
    busy_target_percent = 3;
    invalidate_percent = 0;
    highest_read_address = 12;
    opcode_six_draws = 0;
    stopped_extents.delete();

    // Host, engine and map manager
    host_queue.delete();
    host_writes.delete();
    next_command_id = 16'd1;
    index_of_id.delete();
    traffic_mode = TRAFFIC_NONE;
    traffic_remaining = 0;
    pool.delete();
    egress_writes.delete();
    completion_items.delete();
    completion_index = -1;
    bad_completions_pending = 0;
    bad_completion_entry = 6'd0;
    completions_sent = 0;
    backing.delete();
    map_responses.delete();
    last_map_due = 0;
    map_response_stray = 0;
    stray_responses_pending = 0;
    set_extents.delete();

    // Reset and port state
    reset_cycles = 0;
    reset_hold = 0;
    release_cycle = 0;
    ports_open = 0;
    ports_were_open = 0;
    reset_applied = 0;
    ports_open_cycle = 0;
    ready_rise_cycles = 0;
    last_progress = 0;
    first_accept_after_reset = -1;
    last_sensor_cycle = 0;
    sensor_answer_cycle = -1;
    last_response_cycle = 0;
    previous_desc_waiting = 0;
    previous_data_waiting = 0;
    previous_request_waiting = 0;
    previous_response_waiting = 0;
    response_shown = 0;

    // Staging view and measurement
    write_info.delete();
    unissued_writes.delete();
    reserving_writes.delete();
    occupied_slots = 0;
    measuring = 0;
    latency_window = 0;
    window_start = 0;
    window_end = 0;
    window_commands = 0;
    window_beats_in = 0;
    qualified_writes = 0;
    largest_latency = 0;
    latency_total = 0;
    excluded_busy = 0;
    excluded_miss = 0;
    excluded_backpressure = 0;
    beats_out_total = 0;
    first_beat_out = -1;
    last_beat_out = -1;
    window_writes_open = 0;
    output_first_cycle = -1;
    output_last_cycle = -1;
    output_beats_before = 0;
    output_beats_through = 0;
    $display("phase with seed %0d", seed);
  endtask

  // Runs
  task automatic run_workload();
    real start_ns;
    real end_ns;
    int window_cycles;
    int output_cycles;
    int output_beats;
    int commands_rate;
    int input_rate;
    int output_rate;
    int waited = 0;
    watchdog_cycles = 50000;
    default_knobs();
    start_run(10);
    reference.require_predicted = 1;

    // One extent a set, so that every extent stays cached once warm
    make_pool(128, 0, 128, 80);
    foreach (pool[i]) begin
      void'(send_trim(pool[i], 8'h80));
    end
    wait_quiet(5000);

    // Sustained mix of writes and trims, some to pending extents
    busy_target_percent = 3;
    start_traffic(TRAFFIC_WORKLOAD, 1000000);
    wait_cycles(2000);
    measuring = 1;
    latency_window = 1;
    window_start = cycle;
    start_ns = $realtime;
    wait_cycles(24000);
    measuring = 0;
    latency_window = 0;
    end_ns = $realtime;
    traffic_remaining = 0;

    // The output rate counts until the last beat of the window's writes has left
    while (window_writes_open > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) fail("the writes of the window did not leave on eng_data");
    end
    window_cycles = int'(window_end - window_start + 1);
    output_cycles = int'(output_last_cycle - output_first_cycle + 1);
    output_beats = output_beats_through - output_beats_before;
    commands_rate = (window_commands * 1000 + window_cycles / 2) / window_cycles;
    input_rate = (window_beats_in * 1000 + window_cycles / 2) / window_cycles;
    output_rate = (output_beats * 1000 + output_cycles / 2) / output_cycles;
    $display("window of %0d cycles from cycle %0d: %0d commands, %0d beats in (%0d per 1,000 cycles)",
             window_cycles, window_start, window_commands, window_beats_in, input_rate);
    $display("output of the window's writes: %0d beats in %0d cycles from cycle %0d to %0d (%0d per 1,000 cycles)",
             output_beats, output_cycles, output_first_cycle, output_last_cycle, output_rate);
    $display("hit latency over %0d qualifying writes: largest %0d, mean %0.2f", qualified_writes,
             largest_latency, qualified_writes == 0 ? 0.0 : real'(latency_total) / qualified_writes);
    $display("writes left out: %0d behind a command to the same extent, %0d not sure to hit, %0d with backpressure",
             excluded_busy, excluded_miss, excluded_backpressure);
    check(qualified_writes >= 20, "too few qualifying writes for the hit latency");
    check(output_beats > 0, "no beat of the window's writes left on eng_data");
    $display("FIGURE commands_per_kcycle %0d", commands_rate);
    $display("FIGURE beats_per_kcycle %0d", output_rate);
    $display("FIGURE hit_latency_cycles %0d", largest_latency);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));
  endtask

  task automatic run_same_extent();
    logic [31:0] extent;
    logic [31:0] stream_extent;
    int rate;
    logic [15:0] trim_ids[$];
    longint trim_span;
    watchdog_cycles = 60000;
    default_knobs();
    descriptor_ready_percent = 90;
    data_ready_percent = 90;
    start_run(10);

    // Writes and trims to one extent, back to back
    extent = new_extent(17);
    place_entry(extent, random_entry());
    repeat (40) begin
      if (chance(60)) begin
        void'(send_write(extent, random_mask(random_range(1, 3))));
      end else begin
        void'(send_trim(extent, random_mask(random_range(1, 2))));
      end
    end
    wait_quiet(30000);

    // A new command around the retire of the extent's last entry
    default_knobs();
    completion_delay_min = 1;
    completion_delay_max = 1;
    for (int offset = -6; offset <= 10; offset++) begin
      int sent;
      completion_hold = 1;
      void'(send_write(extent, random_mask(1)));
      while (completion_items.size() == 0) @(negedge clk);
      sent = completions_sent;
      if (offset < 0) begin
        if (offset % 2 != 0) void'(send_trim(extent, random_mask(1)));
        else void'(send_write(extent, random_mask(1)));
        wait_cycles(-offset);
        completion_hold = 0;
      end else begin
        completion_hold = 0;
        while (completions_sent == sent) @(negedge clk);
        wait_cycles(offset);
        if (offset % 2 != 0) void'(send_trim(extent, random_mask(1)));
        else void'(send_write(extent, random_mask(1)));
      end
      wait_quiet(3000);
    end

    // Sequential 4 KiB writes to one extent
    default_knobs();
    stream_extent = new_extent(33);
    place_entry(stream_extent, random_entry());
    first_beat_out = -1;
    for (int i = 0; i < 32; i++) begin
      void'(send_write(stream_extent, 8'h01 << (i % 8)));
    end
    wait_quiet(40000);
    rate = int'((64'd32 * BEATS_PER_SECTOR * 1000) / (last_beat_out - first_beat_out + 1));
    $display("one-extent stream: %0d beats in %0d cycles", 32 * BEATS_PER_SECTOR,
             last_beat_out - first_beat_out + 1);
    $display("FIGURE one_extent_beats_per_kcycle %0d", rate);

    // Trims streamed to one cached extent, each chained on the one before
    default_knobs();
    stream_extent = new_extent(45);
    place_entry(stream_extent, random_entry());
    void'(send_trim(stream_extent, 8'h80));
    wait_quiet(3000);
    for (int i = 0; i < 300; i++) begin
      trim_ids.push_back(send_trim(stream_extent, random_mask(random_range(1, 2))));
    end
    wait_quiet(20000);
    trim_span = accept_cycle_of(trim_ids[299]) - accept_cycle_of(trim_ids[99]);
    $display("chained trims of one extent: 200 accepted in %0d cycles", trim_span);
    check(trim_span <= 2 * 200 + 8,
          $sformatf("chained trims of one extent took %0d cycles for 200 acceptances, against one every two cycles",
                    trim_span));
  endtask

  // A write to the extent, offset cycles after the held map response is let go (before it when
  // the offset is positive)
  task automatic send_around_response(logic [31:0] extent, int offset);
    if (offset < 0) begin
      map_response_hold = 0;
      wait_cycles(-offset);
      void'(send_write(extent, random_mask(1)));
    end else begin
      void'(send_write(extent, random_mask(1)));
      wait_cycles(offset);
      map_response_hold = 0;
    end
  endtask

  // The bench's tree pseudo-LRU of every set, kept over the names of the extents. Bit 0 picks
  // the half, bits 1 and 2 the way in the low and in the high half, and every fill or hit
  // points them away from its way.
  logic [31:0] replacement_pool[int][string];
  string replacement_ways[MAP_SETS][4];
  logic [2:0] replacement_tree[MAP_SETS];

  function automatic void replacement_use(int set, int way);
    replacement_tree[set][0] = way < 2;
    if (way < 2) replacement_tree[set][1] = way == 0;
    else replacement_tree[set][2] = way == 2;
  endfunction

  // Applies one access; returns the way's former extent on a miss ("" when it was empty), or
  // the accessed name itself on a hit
  function automatic string replacement_access(int set, string name);
    int way;
    string former;
    for (int i = 0; i < 4; i++) begin
      if (replacement_ways[set][i] == name) begin
        replacement_use(set, i);
        return name;
      end
    end
    way = replacement_tree[set][0] ? 2 + int'(replacement_tree[set][2])
                                   : int'(replacement_tree[set][1]);
    former = replacement_ways[set][way];
    replacement_ways[set][way] = name;
    replacement_use(set, way);
    return former;
  endfunction

  // One command to the named extent of every set, then a fetch in exactly the sets where the
  // bench's tree misses. Every set has its own tree, so all 256 run side by side. The step
  // goes in as trims, with one-sector writes in every 64th set when it is a touch.
  task automatic replacement_step(string name, int number, bit touch);
    string step = $sformatf("%s %0d", touch ? "touch" : "fill", number);
    int fetches[MAP_SETS];
    bit hit[MAP_SETS];
    string former[MAP_SETS];
    for (int set = 0; set < MAP_SETS; set++) begin
      logic [31:0] extent = replacement_pool[set][name];
      fetches[set] = reference.fetch_count(extent);
      former[set] = replacement_access(set, name);
      hit[set] = former[set] == name;
      if (touch && set % 64 == 0) void'(send_write(extent, random_mask(1)));
      else void'(send_trim(extent, 8'h01 << (number % 8)));
    end
    wait_quiet(20000);

    for (int set = 0; set < MAP_SETS; set++) begin
      logic [31:0] extent = replacement_pool[set][name];
      if (hit[set]) begin
        check(reference.fetch_count(extent) == fetches[set],
              $sformatf("%s: %s (extent %h) was fetched, but the tree pseudo-LRU keeps it in set %0d",
                        step, name, extent, set));
      end else begin
        check(reference.fetch_count(extent) == fetches[set] + 1,
              $sformatf("%s: %s (extent %h) hit, but by the tree pseudo-LRU set %0d does not hold it",
                        step, name, extent, set));
      end
    end
    if (!hit[0] && former[0] != "") note($sformatf("%s replaces %s in every set", name, former[0]));
  endtask

  // Replacement order in every set. After the fills of P1 to P4 and A to D the set holds A to
  // D whatever it held before. The touches are chosen so that the tree's victims differ from
  // true LRU order.
  task automatic replacement_order();
    string names[$] = '{"P1", "P2", "P3", "P4", "A", "B", "C", "D", "E", "F", "G", "H"};
    string fills[$] = '{"P1", "P2", "P3", "P4", "A", "B", "C", "D"};
    string touches[$] = '{"B", "A", "E", "C", "F", "D", "E", "C", "G", "E", "A", "B", "C",
                          "A", "E", "B", "H", "C", "H", "A", "B", "C"};
    default_knobs();
    completion_delay_min = 1;
    completion_delay_max = 10;
    replacement_pool.delete();
    for (int set = 0; set < MAP_SETS; set++) begin
      for (int way = 0; way < 4; way++) replacement_ways[set][way] = "";
      replacement_tree[set] = 3'b000;
      foreach (names[i]) begin
        logic [31:0] extent = new_extent(set);
        map_entry_t entry = random_entry();
        entry.valid_bitmap = 8'hff;
        place_entry(extent, entry);
        replacement_pool[set][names[i]] = extent;
      end
    end

    foreach (fills[i]) replacement_step(fills[i], i + 1, 0);
    foreach (touches[i]) replacement_step(touches[i], i + 1, 1);
  endtask

  // Set 0 and the eight sets that differ from it in one address bit, four extents each, filled
  // together and read back by hits. An entry bank whose address bit is stuck returns another
  // set's entry, which the descriptor's old entry shows.
  task automatic entry_banks();
    int sets[9] = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
    logic [31:0] extents[$];
    default_knobs();
    completion_delay_min = 1;
    completion_delay_max = 20;
    foreach (sets[i]) begin
      for (int way = 0; way < 4; way++) begin
        logic [31:0] extent = new_extent(sets[i]);
        map_entry_t entry = random_entry();
        entry.valid_bitmap[7] = 1'b1;
        place_entry(extent, entry);
        extents.push_back(extent);
      end
    end

    foreach (extents[i]) void'(send_trim(extents[i], 8'h01));
    wait_quiet(10000);
    foreach (extents[i]) void'(send_write(extents[i], random_mask(1)));
    wait_quiet(20000);
    foreach (extents[i]) begin
      check(reference.fetch_count(extents[i]) == 1,
            $sformatf("extent %h of set %0d missed on its read-back, so its set did not keep four extents",
                      extents[i], extents[i][7:0]));
    end
  endtask

  task automatic run_miss_storm();
    logic [31:0] ways[$];
    logic [31:0] missing;
    logic [31:0] trimmed;
    logic [31:0] fillers[$];
    logic [15:0] ids[$];
    int kept = 0;
    int refetched = 0;
    watchdog_cycles = 120000;
    default_knobs();
    map_request_ready_percent = 70;
    map_delay_min = 2;
    map_delay_max = 40;
    descriptor_ready_percent = 90;
    data_ready_percent = 90;
    start_run(10);

    // Evictions: six extents on each of four sets
    make_pool(24, 40, 4, 80);
    write_percent = 30;
    trim_percent = 65;
    config_percent = 5;
    bad_percent = 0;
    max_write_sectors = 1;
    start_traffic(TRAFFIC_RANDOM, 240);
    wait_quiet(40000);

    // All four ways pinned by younger hits while an older miss waits
    default_knobs();
    for (int i = 0; i < 4; i++) begin
      ways.push_back(new_extent(200));
      place_entry(ways[i], random_entry());
    end
    warm(ways);
    missing = new_extent(200);
    place_entry(missing, random_entry());
    map_delay_min = 80;
    map_delay_max = 80;
    completion_hold = 1;
    ids.push_back(send_write(missing, 8'h01));
    foreach (ways[i]) ids.push_back(send_write(ways[i], random_mask(1)));
    foreach (ids[i]) wait_descriptor(ids[i]);
    completion_hold = 0;
    wait_quiet(5000);
    map_delay_min = 2;
    map_delay_max = 12;
    void'(send_write(missing, 8'h02));
    wait_quiet(5000);
    check(reference.fetch_count(missing) == 2,
          "a fill took a way while all four were pinned (the extent hit afterwards)");
    foreach (ways[i]) begin
      check(reference.fetch_count(ways[i]) == 1, "a pinned way was evicted");
    end

    // A fill and a hit in one set in adjacent slots, completions reversed. The response goes
    // from four cycles ahead of the hit's command to seven behind it, so the hit's compare
    // moves from after the fill through its write cycle to before its victim choice.
    for (int offset = -4; offset < 8; offset++) begin
      logic [31:0] set_ways[$];
      logic [31:0] filled;
      for (int i = 0; i < 4; i++) begin
        set_ways.push_back(new_extent(210 + offset));
        place_entry(set_ways[i], random_entry());
      end
      warm(set_ways);
      warm(set_ways[1:3]);
      filled = new_extent(210 + offset);
      place_entry(filled, random_entry());
      map_delay_min = 1;
      map_delay_max = 1;
      completion_order = ORDER_REVERSE;
      reverse_batch = 2;
      map_response_hold = 1;
      void'(send_write(filled, random_mask(1)));
      while (map_responses.size() == 0) @(negedge clk);
      send_around_response(set_ways[0], offset);
      wait_quiet(5000);
      if (reference.fetch_count(set_ways[0]) == 1) kept++;
      else refetched++;
      completion_order = ORDER_DUE;
      void'(send_write(filled, random_mask(1)));
      void'(send_write(set_ways[0], random_mask(1)));
      wait_quiet(5000);
    end
    note($sformatf("fill and hit in one set: the hit kept its way %0d times and fetched again %0d times",
                   kept, refetched));
    check(kept > 0 && refetched > 0,
          "the hit's compare did not move across the fill, so the fill's write cycle was not reached");

    // A hit in the update cycle of a fill to another way of its set. The hit is on the most
    // recently used way, so the fill takes the least recently used one, and both extents must
    // hit afterwards.
    for (int offset = -4; offset < 8; offset++) begin
      logic [31:0] set_ways[$];
      logic [31:0] filled;
      for (int i = 0; i < 4; i++) begin
        set_ways.push_back(new_extent(224 + offset));
        place_entry(set_ways[i], random_entry());
      end
      warm(set_ways);
      warm(set_ways[1:3]);
      filled = new_extent(224 + offset);
      place_entry(filled, random_entry());
      map_delay_min = 1;
      map_delay_max = 1;
      map_response_hold = 1;
      void'(send_write(filled, random_mask(1)));
      while (map_responses.size() == 0) @(negedge clk);
      send_around_response(set_ways[3], offset);
      wait_quiet(5000);
      void'(send_write(filled, random_mask(1)));
      void'(send_write(set_ways[3], random_mask(1)));
      wait_quiet(5000);
      check(reference.fetch_count(filled) == 1,
            $sformatf("a fill was lost to a hit in its update cycle (offset %0d)", offset));
      check(reference.fetch_count(set_ways[3]) == 1,
            $sformatf("the most recently used way was evicted (offset %0d)", offset));
    end

    // A trim's write-through held back while its way is evicted and refetched
    default_knobs();
    trimmed = new_extent(240);
    place_entry(trimmed, '{flash_address: 34'h1_2345_6789, base_length: 7'd60,
                           second_length: 7'd0, second_bitmap: 8'h00, valid_bitmap: 8'hff});
    warm('{trimmed});
    for (int i = 0; i < 4; i++) begin
      fillers.push_back(new_extent(240));
      place_entry(fillers[i], random_entry());
    end
    map_response_hold = 1;
    foreach (fillers[i]) void'(send_trim(fillers[i], 8'h01));
    while (map_responses.size() < 4) @(negedge clk);
    map_request_hold = 1;
    void'(send_trim(trimmed, 8'h0f));
    wait_cycles(20);
    map_response_hold = 0;
    wait_cycles(40);
    void'(send_write(trimmed, 8'h30));
    wait_cycles(60);
    map_request_hold = 0;
    wait_quiet(5000);
    check(reference.fetch_count(trimmed) == 2, "the trimmed extent was not fetched again");

    // Replacement order, then every way of sets one address bit apart
    replacement_order();
    entry_banks();
  endtask

  // Leaked reservations: with eng_data held, a full-extent write must stage all eight sectors
  // once its descriptor is out. Each slot that stayed reserved keeps one sector off the input.
  task automatic check_full_extent_staged(logic [31:0] extent, string after);
    logic [15:0] id;
    int beats_out = beats_out_total;
    int waited = 0;
    data_ready_percent = 0;
    id = send_write(extent, 8'hff);
    wait_descriptor(id);
    while (received_beats(id) < STAGING_SLOTS * BEATS_PER_SECTOR) begin
      @(negedge clk);
      waited++;
      if (waited > 1500) begin
        fail($sformatf("%s a full-extent write staged only %0d of 8 sectors with eng_data held",
                       after, received_beats(id) / BEATS_PER_SECTOR));
      end
    end
    check(beats_out_total == beats_out, "a beat left on eng_data while eng_data_tready was low");
    data_ready_percent = 100;
    wait_quiet(5000);
  endtask

  // E is issued and held at the engine, and W1, chained behind E, has its sector staged
  task automatic chain_behind_issued(logic [31:0] extent, output logic [15:0] waiting);
    logic [15:0] earlier;
    completion_hold = 1;
    earlier = send_write(extent, 8'h01);
    wait_descriptor(earlier);
    waiting = send_write(extent, 8'h02);
    wait_received(waiting, BEATS_PER_SECTOR, "the chained write");
  endtask

  // The passer W2 misses and stages its first sector before its fetch returns, then passes W1.
  // The input may hold slots for the next two sectors while it waits for their beats, so W2
  // has four sectors to keep one still to come.
  task automatic passer_started_staging(int rounds);
    logic [31:0] chained = new_extent(100);
    logic [15:0] waiting;
    logic [15:0] passer;
    default_knobs();
    completion_delay_min = 1;
    completion_delay_max = 10;
    place_entry(chained, random_entry());
    warm('{chained});
    for (int round = 0; round < rounds; round++) begin
      chain_behind_issued(chained, waiting);
      map_response_hold = 1;
      passer = send_write(new_extent(101 + round), 8'h1e);
      data_stop_id = passer;
      data_stop_beat = BEATS_PER_SECTOR;
      wait_received(passer, BEATS_PER_SECTOR, "the passer's first sector");
      check(!issued(passer), "the passer was issued before its fetch returned");
      map_response_hold = 0;
      wait_descriptor(passer, 200, "the passer did not pass the chained write");
      check(!issued(waiting),
            "the chained write was issued ahead of the passer, so the case was not reached");
      data_stop_id = 16'd0;
      completion_hold = 0;
      wait_quiet(5000);
    end
    check_full_extent_staged(new_extent(110),
                             $sformatf("after %0d passes by a write with a staged sector,", rounds));
  endtask

  // W3 hits and passes W1 and W2, so W2 holds a reservation when its fetch returns and it
  // passes W1 in turn. W2's data wait until then, and W2 has three sectors, because the input
  // may hold slots for the first two.
  task automatic reserved_passer(int rounds);
    logic [31:0] chained = new_extent(120);
    logic [31:0] hit = new_extent(121);
    logic [15:0] waiting;
    logic [15:0] reserved;
    logic [15:0] passer;
    default_knobs();
    completion_delay_min = 1;
    completion_delay_max = 10;
    place_entry(chained, random_entry());
    place_entry(hit, random_entry());
    warm('{chained, hit});
    for (int round = 0; round < rounds; round++) begin
      chain_behind_issued(chained, waiting);
      map_response_hold = 1;
      reserved = send_write(new_extent(122 + round), 8'h07);
      data_stop_id = reserved;
      data_stop_beat = 0;
      passer = send_write(hit, 8'h01 << (round % 8));
      wait_descriptor(passer, 100, "the hit did not pass the two waiting writes");
      check(!issued(waiting) && !issued(reserved),
            "the hit did not pass both waiting writes, so the case was not reached");
      check(latency_of(passer) <= 10,
            $sformatf("a hit passing two waiting writes gave its descriptor after %0d cycles",
                      latency_of(passer)));
      map_response_hold = 0;
      wait_descriptor(reserved, 200, "the reserved write did not pass the chained write");
      check(!issued(waiting),
            "the chained write was issued ahead of the reserved write, so the case was not reached");
      data_stop_id = 16'd0;
      completion_hold = 0;
      wait_quiet(5000);
    end
    check_full_extent_staged(new_extent(131),
                             $sformatf("after %0d passes by a reserved write,", rounds));
  endtask

  // W2 misses and W3 hits behind it, with all data held until W3's turn is decided, so that
  // F - R is known. Alone, W2 of 6 sectors leaves exactly X + own + 1 = 8 and W3 must pass,
  // while 7 leaves no spare slot and W3 must wait. With W1 (2 sectors) issued ahead, the input
  // may already hold W1's two slots, so W3 must pass W2 of 4 and wait behind W2 of 7.
  task automatic spare_slot(int sectors, int set, bit issued_ahead);
    logic [31:0] first = new_extent(set);
    logic [31:0] third = new_extent(set + 1);
    logic [15:0] first_id;
    logic [15:0] waiting_id;
    logic [15:0] third_id;
    bit must_pass = sectors <= (issued_ahead ? 4 : 6);
    default_knobs();
    place_entry(first, random_entry());
    place_entry(third, random_entry());
    if (issued_ahead) warm('{first, third});
    else warm('{third});
    map_delay_min = 100;
    map_delay_max = 100;
    data_hold = 1;
    if (issued_ahead) first_id = send_write(first, 8'h03);
    waiting_id = send_write(new_extent(set + 2), 8'hff >> (8 - sectors));
    third_id = send_write(third, 8'h10);
    wait_descriptor(must_pass ? third_id : waiting_id);
    data_hold = 0;
    wait_quiet(20000);
    if (issued_ahead) begin
      check(descriptor_cycle_of(first_id) < descriptor_cycle_of(third_id),
            "W1's descriptor did not lead");
    end
    if (must_pass) begin
      check(descriptor_cycle_of(third_id) < descriptor_cycle_of(waiting_id),
            $sformatf("W3 did not pass W2 of %0d sectors", sectors));
      check(latency_of(third_id) <= 10,
            $sformatf("W3 passing W2 of %0d sectors gave its descriptor after %0d cycles", sectors,
                      latency_of(third_id)));
    end else begin
      check(descriptor_cycle_of(waiting_id) < descriptor_cycle_of(third_id),
            $sformatf("W3 passed W2 of %0d sectors with no spare slot left", sectors));
    end
  endtask

  task automatic run_staging_full();
    logic [31:0] hit;
    logic [31:0] chain;
    logic [31:0] first;
    logic [31:0] third;
    logic [15:0] id;
    int latency;
    watchdog_cycles = 60000;
    default_knobs();
    data_ready_percent = 60;
    descriptor_ready_percent = 80;
    start_run(10);

    // Full-extent writes with the staging buffer full
    make_pool(5, 60, 5, 70);
    foreach (pool[i]) void'(send_write(pool[i], 8'hff));
    wait_quiet(30000);

    // An 8-sector miss followed by a 1-sector hit
    default_knobs();
    hit = new_extent(90);
    place_entry(hit, random_entry());
    warm('{hit});
    map_delay_min = 80;
    map_delay_max = 80;
    void'(send_write(new_extent(91), 8'hff));
    void'(send_write(hit, 8'h04));
    wait_quiet(10000);

    // A hit behind a miss
    map_delay_min = 60;
    map_delay_max = 60;
    void'(send_write(new_extent(92), 8'h01));
    id = send_write(hit, 8'h02);
    wait_quiet(10000);
    latency = latency_of(id);
    $display("FIGURE hit_behind_miss_latency_cycles %0d", latency);
    check(latency <= 10, $sformatf("hit behind a miss gave its descriptor after %0d cycles", latency));

    // A hit behind a chain
    default_knobs();
    chain = new_extent(93);
    place_entry(chain, random_entry());
    warm('{chain});
    completion_delay_min = 100;
    completion_delay_max = 100;
    void'(send_write(chain, 8'h01));
    void'(send_write(chain, 8'h02));
    id = send_write(hit, 8'h08);
    wait_quiet(10000);
    latency = latency_of(id);
    $display("FIGURE hit_behind_chain_latency_cycles %0d", latency);
    check(latency <= 10, $sformatf("hit behind a chain gave its descriptor after %0d cycles", latency));

    // Commands ahead of data: W1 hits and leaves before its beats, W2 misses, W3 hits
    default_knobs();
    first = new_extent(94);
    third = new_extent(95);
    place_entry(first, random_entry());
    place_entry(third, random_entry());
    warm('{first, third});
    map_delay_min = 100;
    map_delay_max = 100;
    data_hold = 1;
    id = send_write(first, 8'h03);
    void'(send_write(new_extent(96), 8'h7f));
    void'(send_write(third, 8'h10));
    wait_descriptor(id);
    data_hold = 0;
    wait_quiet(20000);

    // The same with W3's turn decided before any data arrive
    spare_slot(6, 140, 0);
    spare_slot(7, 143, 0);
    spare_slot(4, 146, 1);
    spare_slot(7, 149, 1);

    // Passes that used to keep a slot reserved, each followed by a full-extent write
    passer_started_staging(9);
    reserved_passer(9);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 120000;
    default_knobs();
    start_run(10);
    make_pool(48, 100, 16, 70);
    write_percent = 25;
    trim_percent = 55;
    config_percent = 14;
    sensor_percent = 1;
    bad_percent = 2;
    max_write_sectors = 2;
    threshold_changes = 1;
    counter_clears = 1;

    // Random backpressure on every port
    note("random backpressure");
    random_knobs();
    start_traffic(TRAFFIC_RANDOM, 100);
    while (traffic_remaining > 0) @(negedge clk);

    // Overlap table full behind held descriptors
    note("overlap table full");
    random_knobs();
    descriptor_hold = 1;
    for (int i = 0; i < reference.depth + 8; i++) begin
      logic [31:0] extent = (i < pool.size()) ? pool[i] : new_extent(100 + i % 16);
      void'(send_write(extent, random_mask(1)));
    end
    wait_cycles(600);
    note($sformatf("%0d commands open with descriptors held, %0d still offered",
                   reference.unclosed_commands(), host_queue.size()));

    // Every entry must be taken while commands still wait. Commands that have had their
    // write-through have retired, so the open ones are at least the entries in use.
    check(reference.unclosed_commands() >= reference.depth,
          $sformatf("the table took only %0d commands with descriptors held, STATUS gives %0d",
                    reference.unclosed_commands(), reference.depth));
    descriptor_hold = 0;

    // Every fetch slot in use
    note("fetch slots full");
    random_knobs();
    map_delay_min = 150;
    map_delay_max = 250;
    for (int i = 0; i < 12; i++) begin
      logic [31:0] extent = new_extent(160 + i);
      void'(send_trim(extent, random_mask(1)));
    end
    start_traffic(TRAFFIC_RANDOM, 60);
    while (traffic_remaining > 0) @(negedge clk);

    // Responses held back
    note("responses held");
    random_knobs();
    response_hold = 1;
    for (int i = 0; i < 24; i++) send_config_read(8'(random_range(0, 10)));
    start_traffic(TRAFFIC_RANDOM, 60);
    wait_cycles(500);
    response_hold = 0;
    while (traffic_remaining > 0) @(negedge clk);

    // Staging buffer full behind a slow engine
    note("slow engine");
    random_knobs();
    data_ready_percent = 25;
    start_traffic(TRAFFIC_RANDOM, 30);
    while (traffic_remaining > 0) @(negedge clk);
    wait_quiet(40000);
  endtask

  // Release 1.6's three backpressure runs as phases, each from its own seed and reset
  task automatic run_backpressure_phases();
    int unsigned seeds[3] = '{5, 6, 12};
    foreach (seeds[i]) begin
      if (i > 0) close_phase();
      restart_bench(seeds[i]);
      run_backpressure();
    end
  endtask

  task automatic run_completion_order();
    watchdog_cycles = 60000;
    default_knobs();
    start_run(10);
    make_pool(32, 150, 32, 70);

    // Reverse order in batches of eight
    completion_order = ORDER_REVERSE;
    reverse_batch = 8;
    repeat (40) send_pool_command(80);
    wait_quiet(20000);

    // Random order with long delays
    completion_order = ORDER_RANDOM;
    completion_delay_min = 1;
    completion_delay_max = 300;
    descriptor_ready_percent = 80;
    data_ready_percent = 80;
    repeat (40) send_pool_command(80);
    wait_quiet(20000);

    // Completions that name idle entries, and map responses with no fetch
    default_knobs();
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd1);
    wait_quiet(1000);
    bad_completion_entry = 6'd5;
    bad_completions_pending = 1;
    wait_quiet(1000);
    bad_completion_entry = 6'd63;
    bad_completions_pending = 1;
    wait_quiet(1000);
    wait_cycles(20);
    expect_read(REGISTER_ERROR_COUNT, 32'h0000_0002);
    wait_quiet(1000);
    stray_responses_pending = 3;
    wait_quiet(1000);
    wait_cycles(20);
    expect_read(REGISTER_ERROR_COUNT, 32'h0000_0302);
    wait_quiet(1000);
    bad_completion_entry = 6'd17;
    bad_completions_pending = 300;
    wait_quiet(1000);
    wait_cycles(20);
    expect_read(REGISTER_ERROR_COUNT, 32'h0000_03ff);
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd1);
    expect_read(REGISTER_ERROR_COUNT, 32'h0000_0000);
    wait_quiet(1000);

    // The table still works after the bad completions
    repeat (8) send_pool_command(100);
    wait_quiet(5000);
  endtask

  task automatic run_config_sensor();
    logic [31:0] extent;
    logic [31:0] other;
    logic [15:0] second_id;
    logic [15:0] resolving_id;
    logic [7:0] read_only[8] = '{REGISTER_IDENTITY, REGISTER_STATUS, REGISTER_WRITE_COUNT,
                                 REGISTER_TRIM_COUNT, REGISTER_HIT_COUNT, REGISTER_MISS_COUNT,
                                 REGISTER_ERROR_COUNT, REGISTER_SENSOR_RESULT};
    watchdog_cycles = 60000;
    default_knobs();
    start_run(10);

    // Reset values
    expect_read(REGISTER_IDENTITY, IDENTITY_VALUE);
    expect_read(REGISTER_OVERLAY_THRESHOLD, 32'd2);
    expect_read(REGISTER_SPLIT_THRESHOLD, 32'd32);
    expect_read(REGISTER_STATUS, 32'(reference.depth));
    expect_read(REGISTER_WRITE_COUNT, 32'd0);
    expect_read(REGISTER_TRIM_COUNT, 32'd0);
    expect_read(REGISTER_HIT_COUNT, 32'd0);
    expect_read(REGISTER_MISS_COUNT, 32'd0);
    expect_read(REGISTER_ERROR_COUNT, 32'd0);
    expect_read(REGISTER_COUNTER_CLEAR, 32'd0);
    expect_read(REGISTER_SENSOR_RESULT, 32'd0);
    send_config_read(8'h0b);
    send_config_read(8'h80);
    send_config_read(8'hff);
    wait_quiet(2000);

    // Fields, read-only registers and bad addresses
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'hffff_fff5);
    expect_read(REGISTER_OVERLAY_THRESHOLD, 32'd5);
    send_config_write(REGISTER_SPLIT_THRESHOLD, 32'hffff_ff85);
    expect_read(REGISTER_SPLIT_THRESHOLD, 32'd5);
    foreach (read_only[i]) send_config_write(read_only[i], 32'h1234_5678);
    expect_read(REGISTER_IDENTITY, IDENTITY_VALUE);
    expect_read(REGISTER_SENSOR_RESULT, 32'd0);
    send_config_write(8'h0b, 32'd1);
    send_config_write(8'hc0, 32'd1);
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'd2);
    send_config_write(REGISTER_SPLIT_THRESHOLD, 32'd32);
    wait_quiet(2000);

    // Bad opcodes and zero masks. Opcode 6 is the invalidate now, so its place goes to a second
    // opcode 0 and the error count stays 13.
    extent = new_extent(70);
    void'(send(make_command(4'd0, 8'h01, extent, 8'h11)));
    for (int opcode = 6; opcode < 16; opcode++) begin
      logic [3:0] sent = (4'(opcode) == INVALIDATE_OPCODE) ? 4'd0 : 4'(opcode);
      void'(send(make_command(sent, 8'h01, extent, 8'(opcode))));
    end
    void'(send(make_command(OPCODE_WRITE, 8'h00, extent, 8'h00)));
    void'(send(make_command(OPCODE_TRIM, 8'h00, extent, 8'h00)));
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd0);
    expect_read(REGISTER_ERROR_COUNT, 32'h0d00_0000);
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd1);
    expect_read(REGISTER_ERROR_COUNT, 32'd0);
    wait_quiet(2000);

    // Counters of a known sequence
    other = new_extent(71);
    void'(send_write(extent, 8'h01));
    wait_quiet(2000);
    void'(send_write(extent, 8'h02));
    wait_quiet(2000);
    void'(send_trim(extent, 8'h01));
    wait_quiet(2000);
    void'(send_write(other, 8'h01));
    wait_quiet(2000);
    expect_read(REGISTER_WRITE_COUNT, 32'd3);
    expect_read(REGISTER_TRIM_COUNT, 32'd1);
    expect_read(REGISTER_HIT_COUNT, 32'd2);
    expect_read(REGISTER_MISS_COUNT, 32'd2);
    wait_quiet(2000);

    // Every action, and a second split that must merge
    check_action(8'h0f, 8'h00, 7'd50, 8'h0f, ACTION_RECOMPRESS, extent);
    check_action(8'hff, 8'h00, 7'd40, 8'h01, ACTION_OVERLAY, extent);
    check_action(8'hff, 8'h00, 7'd20, 8'h07, ACTION_READ_MERGE_RECOMPRESS, extent);
    check_action(8'hff, 8'h00, 7'd100, 8'h07, ACTION_SPLIT, extent);
    second_id = send_write(extent, 8'h70);
    wait_quiet(2000);
    check(action_of(second_id) == ACTION_READ_MERGE_RECOMPRESS,
          "a second split of one extent did not become read-merge-recompress");
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'd0);
    wait_quiet(2000);
    check_action(8'hff, 8'h00, 7'd20, 8'h01, ACTION_READ_MERGE_RECOMPRESS, extent);
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'd12);
    wait_quiet(2000);
    check_action(8'hff, 8'h01, 7'd20, 8'h7f, ACTION_OVERLAY, extent);
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'd2);
    send_config_write(REGISTER_SPLIT_THRESHOLD, 32'd127);
    wait_quiet(2000);
    check_action(8'hff, 8'h00, 7'd127, 8'h07, ACTION_READ_MERGE_RECOMPRESS, extent);
    send_config_write(REGISTER_SPLIT_THRESHOLD, 32'd0);
    wait_quiet(2000);
    check_action(8'hff, 8'h00, 7'd1, 8'h07, ACTION_SPLIT, extent);
    send_config_write(REGISTER_SPLIT_THRESHOLD, 32'd32);
    wait_quiet(2000);

    // Misplaced tlast
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd1);
    wait_quiet(2000);
    send_faulty_write(new_extent(72), 8'h01, TLAST_EARLY);
    wait_quiet(2000);
    send_faulty_write(new_extent(73), 8'h03, TLAST_MISSING);
    void'(send_write(new_extent(74), 8'h01));
    wait_quiet(2000);
    wait_cycles(20);
    expect_read(REGISTER_ERROR_COUNT, 32'h0002_0000);
    wait_quiet(2000);

    // Sensor reads of both kinds, with packets waiting behind them
    sensor_stimulus_pkg::temperature_code = 10'h123;
    sensor_stimulus_pkg::voltage_code = 10'h2ab;
    send_sensor_read(1'b0);
    expect_read(REGISTER_STATUS, 32'(reference.depth));
    expect_read(REGISTER_SENSOR_RESULT, {21'd0, 1'b0, 10'h123});
    send_sensor_read(1'b1);
    expect_read(REGISTER_SENSOR_RESULT, {21'd0, 1'b1, 10'h2ab});
    send_config_read(REGISTER_IDENTITY);
    wait_quiet(2000);
    expect_read(REGISTER_SENSOR_RESULT, {21'd0, 1'b1, 10'h2ab});
    wait_quiet(2000);

    // A threshold write behind a sensor read must not reach a write that resolves before the
    // sensor answers. The write misses, so that its action is chosen in the conversion.
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd1);
    wait_quiet(2000);
    extent = new_extent(75);
    place_entry(extent, '{flash_address: 34'h0_0200_0000, base_length: 7'd20, second_length: 7'd0,
                          second_bitmap: 8'h00, valid_bitmap: 8'hff});
    map_delay_min = 40;
    map_delay_max = 40;
    resolving_id = send_write(extent, 8'h01);
    send_sensor_read(1'b0);
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'd0);
    send_config_read(REGISTER_WRITE_COUNT);
    repeat (3) void'(send_write(new_extent(76), 8'h01));
    wait_quiet(3000);
    sensor_answer_check(resolving_id, ACTION_OVERLAY);
    map_delay_min = 2;
    map_delay_max = 12;
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'd2);
    wait_quiet(2000);

    // Thresholds and sensor reads in traffic
    make_pool(24, 80, 24, 80);
    write_percent = 35;
    trim_percent = 40;
    config_percent = 18;
    sensor_percent = 4;
    bad_percent = 3;
    max_write_sectors = 2;
    threshold_changes = 1;
    counter_clears = 1;
    random_knobs();
    start_traffic(TRAFFIC_RANDOM, 100);
    wait_quiet(30000);
    sensor_stimulus_pkg::temperature_code = 10'h3c1;
    sensor_stimulus_pkg::voltage_code = 10'h07e;
    start_traffic(TRAFFIC_RANDOM, 60);
    wait_quiet(30000);
  endtask

  // A write handed over before the sensor read ahead of the threshold write was answered
  // must have used the old threshold.
  task automatic sensor_answer_check(logic [15:0] command_id, logic [1:0] old_action);
    int index = index_of_id[int'(command_id)];
    longint descriptor_cycle = reference.commands[index].descriptor_cycle;
    note($sformatf("write %h accepted in cycle %0d, descriptor in cycle %0d, sensor answered in cycle %0d",
                   command_id, reference.commands[index].accept_cycle, descriptor_cycle,
                   sensor_answer_cycle));
    check(descriptor_cycle < sensor_answer_cycle,
          "the write did not resolve within the conversion, so the case was not reached");
    check(action_of(command_id) == old_action,
          $sformatf("write %h gave %s before the sensor answered, so the threshold write behind the sensor read acted early",
                    command_id, action_name(action_of(command_id))));
  endtask

  // A write to a fresh extent with the given old entry; returns the extent
  task automatic check_action(logic [7:0] valid, logic [7:0] second, logic [6:0] base_length,
                              logic [7:0] mask, logic [1:0] action, output logic [31:0] extent);
    logic [15:0] id;
    extent = new_extent(random_range(0, 255));
    place_entry(extent, '{flash_address: 34'h0_0100_0000, base_length: base_length,
                          second_length: (second != 0) ? 7'd9 : 7'd0, second_bitmap: second,
                          valid_bitmap: valid});
    id = send_write(extent, mask);
    wait_quiet(3000);
    check(action_of(id) == action, $sformatf("write of %h over valid %h gave %s, expected %s",
                                             mask, valid, action_name(action_of(id)),
                                             action_name(action)));
  endtask

  task automatic run_reset_alone();
    logic [31:0] first;
    logic [31:0] cached;
    watchdog_cycles = 30000;
    default_knobs();

    // Minimum reset from the start state, and a command waiting for the ready rise
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    first = new_extent(5);
    void'(send_write(first, 8'h01));
    wait_open();
    check(first_accept_after_reset == ports_open_cycle,
          "the first command was not taken in the first cycle of the ready outputs");
    learn_depth();
    send_config_read(REGISTER_IDENTITY);
    wait_quiet(3000);
    check(reference.fetch_count(first) == 1, "the first write after reset did not miss");

    // Traffic, then a minimum reset in it, and the cached extent first after it
    cached = new_extent(6);
    place_entry(cached, random_entry());
    warm('{cached});
    make_pool(32, 20, 32, 70);
    random_knobs();
    sensor_percent = 2;
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(random_range(300, 800));
    traffic_remaining = 0;
    pulse_reset(8, chance(50));
    void'(send_write(cached, 8'h02));
    wait_open();
    check(first_accept_after_reset == ports_open_cycle,
          "the first command after a reset in traffic was not taken at once");
    wait_quiet(5000);
    check(reference.fetch_count(cached) == 2, "a tag from before the reset hit after it");
    start_traffic(TRAFFIC_RANDOM, 60);
    wait_quiet(20000);
  endtask

  task automatic run_reset_traffic();
    watchdog_cycles = 60000;
    default_knobs();
    start_run(10);
    make_pool(40, 120, 20, 70);
    sensor_percent = 2;
    threshold_changes = 1;

    // Resets at random points of random traffic
    for (int round = 0; round < 4; round++) begin
      int length;
      random_knobs();
      map_delay_min = 10;
      map_delay_max = 80;
      start_traffic(TRAFFIC_RANDOM, 100000);
      wait_cycles(random_range(400, 1500));
      traffic_remaining = 0;
      length = random_range(8, 16);
      pulse_reset(length, chance(50));
      send_pool_command(100);
      wait_open();
      check(first_accept_after_reset == ports_open_cycle,
            "the first command after a reset was not taken at once");
    end
    start_traffic(TRAFFIC_RANDOM, 60);
    wait_quiet(20000);

    // A late completion and a late map response find nothing outstanding
    default_knobs();
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd1);
    wait_quiet(1000);
    bad_completion_entry = 6'(random_range(0, reference.depth - 1));
    bad_completions_pending = 1;
    stray_responses_pending = 1;
    wait_quiet(1000);
    wait_cycles(20);
    expect_read(REGISTER_ERROR_COUNT, 32'h0000_0101);
  endtask

  task automatic run_reset_sensor();
    int duration;
    watchdog_cycles = 80000;
    default_knobs();
    start_run(10);

    // One undisturbed read gives the length of a transfer
    send_sensor_read(1'b0);
    wait_quiet(2000);
    duration = int'(last_response_cycle - last_sensor_cycle);
    $display("a sensor read takes %0d cycles from its command to its response", duration);

    // A reset in every cycle of a read, then a read of the other quantity
    for (int offset = 0; offset <= duration + 2; offset++) begin
      bit select = offset[0];
      sensor_stimulus_pkg::temperature_code = 10'(offset * 7 + 1);
      sensor_stimulus_pkg::voltage_code = 10'(1000 - offset * 5);
      wait_cycles(random_range(0, 15));
      send_sensor_read(select);
      wait_sent();
      wait_cycles(offset);
      pulse_reset(8, offset % 3 == 1);
      wait_open();
      send_sensor_read(!select);
      wait_quiet(2000);
    end
  endtask

  // Ways for a write to get its old entry
  localparam int ENTRY_FROM_HIT = 0;
  localparam int ENTRY_FROM_FILL = 1;
  localparam int ENTRY_FROM_RELEASE = 2;

  function automatic string entry_source_name(int source);
    case (source)
      ENTRY_FROM_HIT: return "lookup hit";
      ENTRY_FROM_FILL: return "after a fill";
      default: return "after a release";
    endcase
  endfunction

  task automatic wait_answered();
    int waited = 0;
    while (host_queue.size() != 0 || reference.pending_responses() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) fail("configuration packets not answered");
    end
  endtask

  // Split candidates on both sides of the sector limit
  function automatic void check_split_coverage();
    $display("FIGURE split_candidates_within_limit %0d", reference.split_candidates_within);
    $display("FIGURE split_candidates_over_limit %0d", reference.split_candidates_over);
    check(reference.split_candidates_within > 0,
          $sformatf("no split candidate of at most %0d sectors", SPLIT_SECTOR_LIMIT));
    check(reference.split_candidates_over > 0,
          $sformatf("no split candidate of more than %0d sectors", SPLIT_SECTOR_LIMIT));
  endfunction

  // One write at the split boundary. The old entry keeps data outside the write, and the write
  // is too large for the overlay at either threshold, so only the split rule decides.
  task automatic split_boundary_case(int source, int sectors, int above, bit second_empty,
                                     logic [3:0] overlay);
    logic [31:0] extent;
    logic [7:0] mask;
    logic [7:0] first_mask = 8'd0;
    logic [7:0] old_valid = 8'h7f;
    logic [7:0] old_second;
    logic [6:0] base_length = SPLIT_THRESHOLD_RESET + 7'(above);
    logic [15:0] id;
    logic [15:0] first_id;
    logic [1:0] expected;
    map_entry_t result;
    string second_text;
    string what;

    extent = new_extent(random_range(0, 255));
    mask = random_mask(sectors);
    old_second = second_empty ? 8'd0 : 8'h01 << random_range(0, 6);
    second_text = "set";
    if (second_empty) second_text = "empty";
    what = $sformatf("%s, mask %h, base_length %0d, second bitmap %s, overlay threshold %0d",
                     entry_source_name(source), mask, base_length, second_text, overlay);
    expected = (sectors <= 4 && above > 0 && second_empty) ? ACTION_SPLIT
                                                           : ACTION_READ_MERGE_RECOMPRESS;

    case (source)
      ENTRY_FROM_HIT: begin
        place_entry(extent, '{flash_address: 34'h0_0300_0000, base_length: base_length,
                              second_length: second_empty ? 7'd0 : 7'd9,
                              second_bitmap: old_second, valid_bitmap: old_valid});
        warm('{extent});
        id = send_write(extent, mask);
        wait_quiet(3000);
      end
      ENTRY_FROM_FILL: begin
        place_entry(extent, '{flash_address: 34'h0_0300_0000, base_length: base_length,
                              second_length: second_empty ? 7'd0 : 7'd9,
                              second_bitmap: old_second, valid_bitmap: old_valid});
        id = send_write(extent, mask);
        wait_quiet(3000);
      end
      default: begin
        // An overlay ahead keeps the base image, and a trim of its sector empties the second
        // bitmap again, so the released write sees the base length that we placed.
        place_entry(extent, '{flash_address: 34'h0_0300_0000, base_length: base_length,
                              second_length: 7'd0, second_bitmap: 8'd0,
                              valid_bitmap: old_valid});
        first_mask = 8'h01 << random_range(0, 6);
        if (overlay != OVERLAY_THRESHOLD_RESET) begin
          send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'(OVERLAY_THRESHOLD_RESET));
          wait_answered();
        end
        completion_hold = 1;
        first_id = send_write(extent, first_mask);
        wait_descriptor(first_id, 3000, "first write of a release case");
        check(action_of(first_id) == ACTION_OVERLAY,
              $sformatf("the write ahead of the released one gave %s, expected overlay",
                        action_name(action_of(first_id))));
        if (overlay != OVERLAY_THRESHOLD_RESET) begin
          send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'(overlay));
          wait_answered();
        end
        if (second_empty) begin
          void'(send_trim(extent, first_mask));
          old_valid = old_valid & ~first_mask;
        end else begin
          old_second = first_mask;
        end
        id = send_write(extent, mask);
        wait_sent();
        wait_cycles(30);
        check(!issued(id),
              {"the released write was decided before the write ahead of it completed: ", what});
        completion_hold = 0;
        wait_quiet(3000);
        check(descriptor_cycle_of(id)
              > reference.commands[index_of_id[int'(first_id)]].completion_cycle,
              {"the released write was decided before the completion ahead of it: ", what});
      end
    endcase

    // Where the old entry came from
    check(reference.fetch_count(extent) == 1,
          $sformatf("%0d fetches of the extent, expected 1: %s", reference.fetch_count(extent),
                    what));

    // Action, then the new bitmaps in the write-through
    result = backing[extent];
    check(action_of(id) == expected,
          $sformatf("write gave %s, expected %s: %s", action_name(action_of(id)),
                    action_name(expected), what));
    check(result.valid_bitmap == (old_valid | mask),
          $sformatf("write-through valid bitmap %h, expected %h: %s", result.valid_bitmap,
                    old_valid | mask, what));
    check(result.second_bitmap == ((expected == ACTION_SPLIT) ? mask : 8'd0),
          $sformatf("write-through second bitmap %h, expected %h: %s", result.second_bitmap,
                    (expected == ACTION_SPLIT) ? mask : 8'd0, what));
    note($sformatf("%s: %s", action_name(action_of(id)), what));
  endtask

  task automatic run_split_rule();
    logic [3:0] overlays[2] = '{OVERLAY_THRESHOLD_RESET, 4'd0};
    watchdog_cycles = 100000;
    default_knobs();
    start_run(10);

    // Every boundary case at both overlay thresholds, for each source of the old entry
    foreach (overlays[i]) begin
      send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'(overlays[i]));
      wait_quiet(2000);
      for (int source = ENTRY_FROM_HIT; source <= ENTRY_FROM_RELEASE; source++) begin
        for (int sectors = 4; sectors <= 5; sectors++) begin
          for (int above = 1; above >= 0; above--) begin
            split_boundary_case(source, sectors, above, 1'b1, overlays[i]);
            split_boundary_case(source, sectors, above, 1'b0, overlays[i]);
          end
        end
      end
    end
    send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'(OVERLAY_THRESHOLD_RESET));
    wait_quiet(2000);
    check_split_coverage();
  endtask

  // Random traffic with writes of up to eight sectors, in three phases of fixed thresholds. The
  // data ports run near full rate, because the large writes would otherwise make the run long.
  task automatic run_split_random();
    logic [3:0] overlays[3] = '{4'd2, 4'd0, 4'd1};
    logic [6:0] splits[3] = '{7'd32, 7'd16, 7'd64};
    watchdog_cycles = 100000;
    default_knobs();
    start_run(10);
    make_pool(24, 40, 24, 90);
    write_percent = 45;
    trim_percent = 35;
    config_percent = 12;
    sensor_percent = 0;
    bad_percent = 2;
    max_write_sectors = 8;

    foreach (overlays[phase]) begin
      send_config_write(REGISTER_OVERLAY_THRESHOLD, 32'(overlays[phase]));
      send_config_write(REGISTER_SPLIT_THRESHOLD, 32'(splits[phase]));
      wait_quiet(2000);
      random_knobs();
      data_gap_percent = 0;
      data_ready_percent = random_range(80, 100);
      start_traffic(TRAFFIC_RANDOM, 40);
      wait_quiet(30000);
    end
    check_split_coverage();
  endtask

  // Invalidates

  function automatic logic [15:0] send_invalidate(logic [31:0] extent);
    return send(make_command(INVALIDATE_OPCODE, 8'd0, extent, 8'd0));
  endfunction

  // A write, trim or invalidate whose lookup the case decides: hit (for an invalidate, a cached
  // entry dropped) or miss
  function automatic logic [15:0] send_expecting(logic [3:0] opcode, logic [31:0] extent,
                                                 logic [7:0] mask, bit hit);
    host_item_t item = make_item(make_command(opcode, mask, extent, 8'd0));
    item.directed = 1;
    item.expected = {31'd0, hit};
    host_queue.push_back(item);
    return item.packet.command_id;
  endfunction

  function automatic bit answered_id(logic [15:0] command_id);
    return index_of_id.exists(int'(command_id))
        && reference.answered(index_of_id[int'(command_id)]);
  endfunction

  function automatic longint close_cycle_of(logic [15:0] command_id);
    return reference.commands[index_of_id[int'(command_id)]].close_cycle;
  endfunction

  function automatic longint accept_cycle_of(logic [15:0] command_id);
    return reference.commands[index_of_id[int'(command_id)]].accept_cycle;
  endfunction

  function automatic bit dropped_of(logic [15:0] command_id);
    return reference.commands[index_of_id[int'(command_id)]].dropped;
  endfunction

  task automatic wait_answer(logic [15:0] command_id, int limit, string what);
    int waited = 0;
    while (!answered_id(command_id)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("no answer to %s (invalidate %h) within %0d cycles", what,
                                         command_id, limit));
    end
  endtask

  // The map manager moves the extent and rewrites its entry
  function automatic void relocate_extent(logic [31:0] extent);
    map_entry_t entry = random_entry();
    string message = reference.relocate(extent, entry);
    if (message != "") fail(message);
    backing[extent] = entry;
  endfunction

  // Relocation in the order of the integration notes: no more writes or trims to the extent,
  // an invalidate, its answer, the move, and commands again
  task automatic relocate_in_traffic(logic [31:0] extent);
    logic [15:0] id;
    stopped_extents[extent] = 1'b1;
    id = send_invalidate(extent);
    wait_answer(id, 30000, "the invalidate of a relocation");
    relocate_extent(extent);
    stopped_extents.delete(extent);
  endtask

  // An item sent around the release of a held map response, as send_around_response
  task automatic send_item_around_response(host_item_t item, int offset);
    if (offset < 0) begin
      map_response_hold = 0;
      wait_cycles(-offset);
      host_queue.push_back(item);
    end else begin
      host_queue.push_back(item);
      wait_cycles(offset);
      map_response_hold = 0;
    end
  endtask

  // Four new extents in one set, filled in turn and then touched again except the first, which
  // leaves the first as the victim of the next fill. Four fills in a row take four ways, so the
  // touches hit.
  function automatic void fill_set(int set, ref logic [31:0] set_ways[$]);
    set_ways.delete();
    for (int i = 0; i < 4; i++) begin
      set_ways.push_back(new_extent(set));
      place_entry(set_ways[i], random_entry());
    end
  endfunction

  task automatic warm_set(logic [31:0] set_ways[$]);
    foreach (set_ways[i]) begin
      void'(send_expecting(OPCODE_TRIM, set_ways[i], 8'h80, 1'b0));
      wait_quiet(2000);
    end
    for (int i = 1; i < 4; i++) begin
      void'(send_expecting(OPCODE_TRIM, set_ways[i], 8'h80, 1'b1));
      wait_quiet(2000);
    end
  endtask

  // Registers and the counters of a known sequence
  task automatic invalidate_registers();
    logic [31:0] extent = new_extent(20);
    note("invalidate count, and the counters of a known sequence");
    expect_read(INVALIDATE_COUNT_ADDRESS, 32'd0);
    send_config_write(INVALIDATE_COUNT_ADDRESS, 32'h1234_5678);
    expect_read(INVALIDATE_COUNT_ADDRESS, 32'd0);
    wait_quiet(2000);
    place_entry(extent, random_entry());

    // The mask and register address of an invalidate are ignored
    void'(send(make_command(INVALIDATE_OPCODE, 8'hff, extent, 8'h5a)));
    wait_quiet(2000);
    void'(send_write(extent, 8'h01));
    wait_quiet(2000);
    void'(send(make_command(INVALIDATE_OPCODE, 8'h00, extent, 8'h0d)));
    wait_quiet(2000);
    void'(send_invalidate(extent));
    wait_quiet(2000);
    void'(send_trim(extent, 8'h01));
    wait_quiet(2000);
    expect_read(REGISTER_HIT_COUNT, 32'd1);
    expect_read(REGISTER_MISS_COUNT, 32'd4);
    expect_read(INVALIDATE_COUNT_ADDRESS, 32'd3);
    expect_read(REGISTER_WRITE_COUNT, 32'd1);
    expect_read(REGISTER_TRIM_COUNT, 32'd1);
    expect_read(REGISTER_ERROR_COUNT, 32'd0);
    wait_quiet(2000);
    check(reference.fetch_count(extent) == 2,
          $sformatf("%0d fetches in the known sequence, expected 2", reference.fetch_count(extent)));
    send_config_write(REGISTER_COUNTER_CLEAR, 32'd1);
    expect_read(INVALIDATE_COUNT_ADDRESS, 32'd0);
    expect_read(REGISTER_HIT_COUNT, 32'd0);
    expect_read(REGISTER_MISS_COUNT, 32'd0);
    wait_quiet(2000);
  endtask

  // Back to back with a write or trim, in both orders, on a cached and on a new extent
  task automatic invalidate_back_to_back();
    note("back to back with writes and trims");
    for (int kind = 0; kind < 2; kind++) begin
      logic [3:0] opcode = (kind == 0) ? OPCODE_WRITE : OPCODE_TRIM;
      logic [31:0] cached = new_extent(30 + kind);
      logic [31:0] fresh = new_extent(32 + kind);
      logic [31:0] behind = new_extent(34 + kind);
      logic [15:0] id;
      logic [15:0] first;
      int fetches;
      place_entry(cached, random_entry());
      place_entry(fresh, random_entry());
      place_entry(behind, random_entry());
      warm('{cached});

      // Command, then the invalidate chained behind it
      first = send(make_command(opcode, 8'h02, cached, 8'd0));
      id = send_invalidate(cached);
      wait_quiet(3000);
      check(dropped_of(id), "an invalidate chained behind a hit did not drop the way");
      check(close_cycle_of(id) > close_cycle_of(first),
            "an invalidate was answered before the write-through of the command ahead of it");

      // Invalidate, then the command chained behind it, which must fetch
      warm('{cached});
      fetches = reference.fetch_count(cached);
      id = send_invalidate(cached);
      first = send(make_command(opcode, 8'h04, cached, 8'd0));
      wait_quiet(3000);
      check(reference.fetch_count(cached) == fetches + 1,
            "a command chained behind an invalidate did not fetch its extent");

      // The same on extents that are not cached
      id = send_invalidate(fresh);
      void'(send(make_command(opcode, 8'h08, fresh, 8'd0)));
      wait_quiet(3000);
      check(!dropped_of(id), "an invalidate of an extent never fetched dropped a way");
      void'(send(make_command(opcode, 8'h08, behind, 8'd0)));
      id = send_invalidate(behind);
      wait_quiet(3000);
      check(dropped_of(id), "an invalidate behind a fill did not drop the filled way");
    end
  endtask

  // The invalidate arrives while the write ahead of it waits for its fetch
  task automatic invalidate_fetch_outstanding();
    logic [31:0] extent = new_extent(40);
    logic [15:0] write_id;
    logic [15:0] id;
    int waited = 0;
    note("invalidate while a fetch of its extent is outstanding");
    place_entry(extent, random_entry());
    map_delay_min = 80;
    map_delay_max = 80;
    write_id = send_write(extent, 8'h01);
    while (reference.fetch_count(extent) == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 500) fail("the write ahead of the invalidate did not fetch");
    end
    id = send_invalidate(extent);
    wait_sent();
    check(map_responses.size() != 0, "the fetch was answered before the invalidate was taken");
    wait_quiet(3000);
    check(dropped_of(id), "the invalidate behind the missing write did not drop the filled way");
    check(close_cycle_of(id) > close_cycle_of(write_id),
          "the invalidate was answered before the write-through of the write ahead of it");
    map_delay_min = 2;
    map_delay_max = 12;
  endtask

  // A fill in the invalidate's compare cycle, on another way of the set and on its own way, with
  // the map response let go from four cycles after the invalidate to seven cycles before it
  task automatic invalidate_fill_cycle();
    bit dropped[int];
    bit seen_kept = 0;
    bit seen_dropped = 0;
    note("a fill in the compare cycle of an invalidate");
    for (int way_kind = 0; way_kind < 2; way_kind++) begin
      bit own_way = way_kind[0];
      for (int offset = -4; offset < 8; offset++) begin
        logic [31:0] set_ways[$];
        logic [31:0] filled;
        logic [31:0] target;
        host_item_t item;
        int set = (own_way ? 112 : 96) + offset + 4;
        fill_set(set, set_ways);
        warm_set(set_ways);
        filled = new_extent(set);
        place_entry(filled, random_entry());
        target = own_way ? set_ways[0] : set_ways[3];
        map_delay_min = 1;
        map_delay_max = 1;
        map_response_hold = 1;
        void'(send_write(filled, 8'h01));
        while (map_responses.size() == 0) @(negedge clk);

        // On another way the hit stands. On the fill's own way the outcome turns on the cycle.
        item = make_item(make_command(INVALIDATE_OPCODE, 8'd0, target, 8'd0));
        if (own_way) begin
          item.swept = 1;
        end else begin
          item.directed = 1;
          item.expected = 32'd1;
        end
        send_item_around_response(item, offset);
        wait_quiet(5000);
        if (own_way) dropped[offset] = dropped_of(item.packet.command_id);

        // The filled extent must still hit and the invalidated one miss
        void'(send_write(filled, 8'h02));
        void'(send_write(target, 8'h02));
        wait_quiet(5000);
        check(reference.fetch_count(filled) == 1,
              $sformatf("the extent filled around an invalidate in its set (own way %0d, offset %0d) missed afterwards",
                        own_way, offset));
      end
      map_delay_min = 2;
      map_delay_max = 12;
    end

    // Later invalidates compare earlier against the fill: dropped, then turned into a miss
    foreach (dropped[offset]) begin
      if (dropped[offset]) seen_dropped = 1;
      else seen_kept = 1;
      if (offset > -4) begin
        check(!(dropped[offset - 1] && !dropped[offset]),
              $sformatf("an invalidate dropped its way at offset %0d but not at %0d", offset - 1,
                        offset));
      end
    end
    note($sformatf("invalidate on the fill's way: dropped at %0d offsets of 12", count_set(dropped)));
    check(seen_dropped && seen_kept,
          "the invalidate's compare did not move across the fill, so its write cycle was not reached");
  endtask

  // An invalidate's hit leaves the tree pseudo-LRU alone, and a fill takes the way that the tree
  // names even when an invalidate has emptied another. In a set filled in turn and touched
  // except for its first extent A, the tree names A's way. The invalidate of the second way of
  // A's pair would point the tree at the other pair if it counted as a use.
  task automatic invalidate_tree();
    logic [31:0] set_ways[$];
    logic [31:0] filled;
    note("tree pseudo-LRU after an invalidate");
    fill_set(90, set_ways);
    warm_set(set_ways);
    void'(send_expecting(INVALIDATE_OPCODE, set_ways[2], 8'd0, 1'b1));
    wait_quiet(2000);
    filled = new_extent(90);
    place_entry(filled, random_entry());
    void'(send_expecting(OPCODE_WRITE, filled, 8'h01, 1'b0));
    wait_quiet(2000);
    void'(send_expecting(OPCODE_TRIM, set_ways[1], 8'h01, 1'b1));
    wait_quiet(2000);
    void'(send_expecting(OPCODE_TRIM, set_ways[3], 8'h01, 1'b1));
    wait_quiet(2000);
    void'(send_expecting(OPCODE_TRIM, set_ways[0], 8'h01, 1'b0));
    wait_quiet(2000);
  endtask

  function automatic int count_set(bit flags[int]);
    int total = 0;
    foreach (flags[i]) total += int'(flags[i]);
    return total;
  endfunction

  // A command from 0 to 14 cycles after the invalidate, around its retire: chained or not, it
  // must fetch
  task automatic invalidate_retire_cycle();
    logic [31:0] extent = new_extent(50);
    note("a command around the retire of an invalidate");
    place_entry(extent, random_entry());
    warm('{extent});
    for (int offset = 0; offset < 15; offset++) begin
      int fetches = reference.fetch_count(extent);
      logic [15:0] id = send_invalidate(extent);
      wait_sent();
      wait_cycles(offset);
      if (offset % 2 != 0) void'(send_trim(extent, random_mask(1)));
      else void'(send_write(extent, random_mask(1)));
      wait_quiet(3000);
      check(dropped_of(id), "an invalidate of a cached extent dropped nothing");
      check(reference.fetch_count(extent) == fetches + 1,
            $sformatf("a command %0d cycles after an invalidate did not fetch", offset));
    end
  endtask

  // Overlap table full: an invalidate waits at the port until an entry frees. With host_rsp_ready
  // held low, six invalidates are taken: one answer shown, four outstanding and the fifth in the
  // port register.
  task automatic invalidate_table_full();
    logic [31:0] extent = new_extent(60);
    logic [15:0] id;
    int offered;
    int taken;
    note("invalidates with the overlap table full");
    place_entry(extent, random_entry());
    warm('{extent});
    descriptor_hold = 1;
    for (int i = 0; i < reference.depth; i++) begin
      void'(send_write(new_extent(128 + i % 64), 8'h01));
    end
    id = send_invalidate(extent);
    wait_cycles(400);
    check(host_queue.size() == 1 && host_queue[0].packet.command_id == id,
          "the invalidate was taken while the writes held every entry");
    descriptor_hold = 0;
    wait_answer(id, 5000, "the invalidate behind the full table");
    wait_quiet(10000);

    response_hold = 1;
    offered = 8;
    for (int i = 0; i < offered; i++) void'(send_invalidate(new_extent(128 + i)));
    send_config_read(REGISTER_IDENTITY);
    wait_cycles(400);
    taken = offered + 1 - host_queue.size();
    note($sformatf("%0d of %0d invalidates taken with their answers held", taken, offered));
    check(taken == 6, $sformatf("%0d invalidates taken with answers held, expected 6", taken));
    response_hold = 0;
    wait_quiet(5000);
  endtask

  // Behind a sensor read the answer is not held, while a configuration read waits
  task automatic invalidate_behind_sensor();
    logic [31:0] extent = new_extent(64);
    logic [15:0] id;
    note("invalidate behind a sensor read");
    place_entry(extent, random_entry());
    warm('{extent});
    send_sensor_read(1'b0);
    id = send_invalidate(extent);
    expect_read(REGISTER_IDENTITY, IDENTITY_VALUE);
    wait_quiet(3000);
    check(close_cycle_of(id) < sensor_answer_cycle,
          $sformatf("the invalidate answered in cycle %0d, after the sensor read ahead of it (%0d)",
                    close_cycle_of(id), sensor_answer_cycle));
  endtask

  // The answer waits for the write-through of a command ahead, held at map_req across its
  // retire
  task automatic invalidate_behind_write_through();
    logic [31:0] extent = new_extent(66);
    note("invalidate behind a write-through held at map_req");
    place_entry(extent, random_entry());
    for (int kind = 0; kind < 2; kind++) begin
      logic [15:0] first;
      logic [15:0] id;
      warm('{extent});
      map_request_hold = 1;
      first = (kind == 0) ? send_trim(extent, 8'h01) : send_write(extent, 8'h02);
      wait_sent();
      if (kind != 0) wait_descriptor(first);
      wait_cycles(kind == 0 ? 30 : 400);
      id = send_invalidate(extent);
      wait_sent();
      wait_cycles(100);
      check(!answered_id(id),
            "an invalidate was answered while the write-through ahead of it waited at map_req");
      map_request_hold = 0;
      wait_quiet(3000);
      check(close_cycle_of(id) > close_cycle_of(first),
            "the invalidate's answer came before the write-through ahead of it");
    end
  endtask

  // Relocation as the integration notes give it, and with commands chained behind the
  // invalidate whose fetches wait at map_req until the entry has moved
  task automatic invalidate_relocation();
    logic [31:0] extent = new_extent(70);
    logic [15:0] id;
    logic [15:0] write_id;
    note("relocation");
    place_entry(extent, random_entry());
    warm('{extent});
    id = send_invalidate(extent);
    wait_answer(id, 2000, "the invalidate ahead of a relocation");
    relocate_extent(extent);
    void'(send_write(extent, 8'h01));
    wait_quiet(3000);
    check(reference.fetch_count(extent) == 2, "the first write after the relocation did not fetch");

    map_request_hold = 1;
    id = send_invalidate(extent);
    write_id = send_write(extent, 8'h0c);
    void'(send_trim(extent, 8'h04));
    wait_answer(id, 2000, "an invalidate with commands chained behind it");
    relocate_extent(extent);
    map_request_hold = 0;
    wait_quiet(3000);
    check(reference.fetch_count(extent) == 3,
          "the write chained behind the invalidate did not fetch the moved entry");
  endtask

  // A reset in every cycle of an invalidate, then a write in the first ready cycle, which must
  // miss. Then a minimum reset in traffic with one invalidate waiting for its answer and one
  // chained behind a write.
  task automatic invalidate_resets();
    logic [31:0] extent = new_extent(74);
    logic [31:0] chained = new_extent(75);
    logic [15:0] id;
    logic [15:0] write_id;
    logic [15:0] chained_id;
    logic [15:0] waiting_ids[$];
    int duration;
    note("resets during invalidates");
    place_entry(extent, random_entry());
    place_entry(chained, random_entry());
    warm('{extent});
    id = send_invalidate(extent);
    wait_quiet(2000);
    duration = int'(close_cycle_of(id) - accept_cycle_of(id));
    $display("an invalidate of a cached extent takes %0d cycles from its command to its answer",
             duration);
    for (int offset = 0; offset <= duration + 2; offset++) begin
      warm('{extent});
      id = send_invalidate(extent);
      wait_sent();
      wait_cycles(offset);
      pulse_reset(8, offset % 3 == 1);
      void'(send_write(extent, 8'h01));
      wait_open();
      check(first_accept_after_reset == ports_open_cycle,
            "the first command after a reset during an invalidate was not taken at once");
      wait_quiet(3000);
    end

    // Six invalidates with their answers held, the last in the port register
    response_hold = 1;
    for (int i = 0; i < 6; i++) waiting_ids.push_back(send_invalidate(new_extent(76 + i)));
    wait_sent();
    wait_cycles(20);
    pulse_reset(8, 1'b0);
    response_hold = 0;
    void'(send_write(extent, 8'h01));
    wait_open();
    check(first_accept_after_reset == ports_open_cycle,
          "the first command after a reset with six invalidates waiting was not taken at once");
    wait_quiet(3000);
    foreach (waiting_ids[i]) check(!answered_id(waiting_ids[i]), "an invalidate lost to the reset was answered");

    make_pool(32, 140, 32, 70);
    write_percent = 30;
    trim_percent = 40;
    invalidate_percent = 12;
    config_percent = 10;
    sensor_percent = 2;
    random_knobs();
    warm('{extent, chained});
    start_traffic(TRAFFIC_RANDOM, 100000);
    wait_cycles(random_range(300, 800));
    write_id = send_write(chained, 8'h03);
    chained_id = send_invalidate(chained);
    id = send_invalidate(extent);
    traffic_remaining = 0;
    wait_sent();
    check(!answered_id(id) && !reference.commands[index_of_id[int'(write_id)]].completed,
          "the invalidates were done before the reset, so the case was not reached");
    pulse_reset(8, 1'b1);
    void'(send_write(chained, 8'h01));
    wait_open();
    check(first_accept_after_reset == ports_open_cycle,
          "the first command after a reset in traffic was not taken at once");
    wait_quiet(5000);
    check(!answered_id(id) && !answered_id(chained_id), "an invalidate lost to the reset was answered");
    invalidate_percent = 0;
    default_knobs();
  endtask

  // A write released by an invalidate fetches afresh and must not pin the way that the
  // invalidate cleared. With the other three ways pinned by writes whose completions are held, a
  // fill of another extent of the set can take only that way.
  task automatic invalidate_release_pin();
    logic [31:0] set_ways[$];
    logic [31:0] cleared;
    logic [31:0] filled;
    logic [15:0] id;
    logic [15:0] filled_id;
    logic [15:0] released_id;
    int fetches;
    int waited;
    note("a fill beside a write released by an invalidate");
    fill_set(210, set_ways);
    warm_set(set_ways);
    cleared = set_ways[3];
    filled = new_extent(210);
    place_entry(filled, random_entry());
    map_response_hold = 1;
    completion_hold = 1;

    // Three ways pinned
    for (int i = 0; i < 3; i++) begin
      id = send_expecting(OPCODE_WRITE, set_ways[i], 8'h01, 1'b1);
      wait_descriptor(id, 2000, "a hit that pins its way");
    end

    // The fifth extent misses
    filled_id = send_expecting(OPCODE_WRITE, filled, 8'h02, 1'b0);
    waited = 0;
    while (reference.fetch_count(filled) == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 500) fail("the write to the fifth extent of the set did not fetch");
    end
    wait_cycles(4);

    // Invalidate and the write released by its retire
    fetches = reference.fetch_count(cleared);
    id = send_expecting(INVALIDATE_OPCODE, cleared, 8'd0, 1'b1);
    released_id = send_expecting(OPCODE_WRITE, cleared, 8'h04, 1'b0);
    wait_answer(id, 2000, "the invalidate ahead of the released write");
    check(dropped_of(id), "the invalidate of a cached extent dropped nothing");
    check(accept_cycle_of(released_id) <= accept_cycle_of(id) + 2,
          "the write behind the invalidate was not taken right behind it");
    waited = 0;
    while (reference.fetch_count(cleared) == fetches) begin
      @(negedge clk);
      waited++;
      if (waited > 500) fail("the write released by the invalidate did not fetch");
    end
    wait_cycles(4);

    // Both fills, in request order
    map_response_hold = 0;
    wait_descriptor(filled_id, 2000, "the write to the fifth extent");
    wait_descriptor(released_id, 2000, "the write released by the invalidate");
    wait_cycles(4);
    completion_hold = 0;
    wait_quiet(3000);

    // The filled extent must hit. The map port is held so that a fetch is caught before the map
    // manager takes it.
    map_request_hold = 1;
    id = send_expecting(OPCODE_WRITE, filled, 8'h08, 1'b1);
    waited = 0;
    while (!index_of_id.exists(int'(id)) || !write_info.exists(index_of_id[int'(id)])
           || !write_info[index_of_id[int'(id)]].issued) begin
      @(negedge clk);
      waited++;
      if (map_req_valid) begin
        fail($sformatf("write id %h fetched extent %h, so the fill for write id %h was skipped while write id %h, released by an invalidate, still pinned the cleared way",
                       id, filled, filled_id, released_id));
      end
      if (waited > 2000) fail($sformatf("no descriptor for write id %h of extent %h", id, filled));
    end
    map_request_hold = 0;
    wait_quiet(3000);

    // The released write found every way pinned
    void'(send_expecting(OPCODE_WRITE, cleared, 8'h10, 1'b0));
    wait_quiet(3000);
  endtask

  function automatic int overlap_entry_of(logic [15:0] command_id);
    return int'(reference.commands[index_of_id[int'(command_id)]].entry);
  endfunction

  // A write or trim whose completion is kept back until the case lets it go
  function automatic logic [15:0] send_kept(logic [3:0] opcode, logic [31:0] extent,
                                            logic [7:0] mask, bit hit, ref logic [15:0] kept_ids[$]);
    logic [15:0] id = send_expecting(opcode, extent, mask, hit);
    completion_kept[int'(id)] = 1'b1;
    kept_ids.push_back(id);
    return id;
  endfunction

  // A one-sector write to a fresh extent that keeps the lowest free entry
  task automatic hold_entry(int entry, int set, output logic [15:0] id);
    id = send_write(new_extent(set), 8'h01);
    completion_kept[int'(id)] = 1'b1;
    wait_descriptor(id, 2000, "a write that holds an entry");
    check(overlap_entry_of(id) == entry,
          $sformatf("the write held for entry %0d took entry %0d", entry, overlap_entry_of(id)));
    wait_quiet(3000);
  endtask

  // The pin case with the released write in a chosen entry. Held writes below the target keep
  // their entries. With a held write to free, the invalidate waits behind a write to its extent
  // instead, and the held write is let go between the invalidate and the released write, so
  // that the released write takes the freed entry below the case's own.
  task automatic release_pin_at(int target, int set, logic [15:0] freed);
    logic [31:0] set_ways[$];
    logic [31:0] cleared;
    logic [31:0] filled;
    logic [15:0] phase_ids[$];
    logic [15:0] id;
    logic [15:0] ahead_id;
    logic [15:0] filled_id;
    logic [15:0] released_id;
    int fetches;
    int waited;
    fill_set(set, set_ways);
    warm_set(set_ways);
    cleared = set_ways[3];
    filled = new_extent(set);
    place_entry(filled, random_entry());
    map_response_hold = 1;

    // Three ways pinned
    for (int i = 0; i < 3; i++) begin
      id = send_kept(OPCODE_WRITE, set_ways[i], 8'h01, 1'b1, phase_ids);
      wait_descriptor(id, 2000, "a hit that pins its way");
    end

    // The fifth extent misses
    filled_id = send_kept(OPCODE_WRITE, filled, 8'h02, 1'b0, phase_ids);
    waited = 0;
    while (reference.fetch_count(filled) == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 500) fail("the write to the fifth extent of the set did not fetch");
    end
    wait_cycles(4);

    // Invalidate and the released write
    fetches = reference.fetch_count(cleared);
    if (freed == 16'd0) begin
      id = send_expecting(INVALIDATE_OPCODE, cleared, 8'd0, 1'b1);
      released_id = send_kept(OPCODE_WRITE, cleared, 8'h04, 1'b0, phase_ids);
      wait_answer(id, 2000, "the invalidate ahead of the released write");
      check(accept_cycle_of(released_id) <= accept_cycle_of(id) + 2,
            "the write behind the invalidate was not taken right behind it");
    end else begin
      ahead_id = send_kept(OPCODE_WRITE, cleared, 8'h20, 1'b1, phase_ids);
      wait_descriptor(ahead_id, 2000, "a hit on the extent to be invalidated");
      id = send_expecting(INVALIDATE_OPCODE, cleared, 8'd0, 1'b1);
      wait_sent();
      wait_cycles(4);
      completion_kept.delete(int'(freed));
      waited = 0;
      while (close_cycle_of(freed) < 0) begin
        @(negedge clk);
        waited++;
        if (waited > 2000) fail($sformatf("the held write %h did not retire once let go", freed));
      end
      released_id = send_kept(OPCODE_WRITE, cleared, 8'h04, 1'b0, phase_ids);
      wait_sent();
      wait_cycles(4);
      check(!reference.commands[index_of_id[int'(ahead_id)]].completed,
            "the write ahead of the invalidate completed before the released write was taken");
      completion_kept.delete(int'(ahead_id));
      wait_answer(id, 2000, "the invalidate behind a write, ahead of the released write");
    end
    check(dropped_of(id), "the invalidate of a cached extent dropped nothing");
    waited = 0;
    while (reference.fetch_count(cleared) == fetches) begin
      @(negedge clk);
      waited++;
      if (waited > 500) fail("the write released by the invalidate did not fetch");
    end
    wait_cycles(4);

    // Both fills, in request order, and the released write's entry from its descriptor
    map_response_hold = 0;
    wait_descriptor(filled_id, 2000, "the write to the fifth extent");
    wait_descriptor(released_id, 2000, "the write released by the invalidate");
    check(overlap_entry_of(released_id) == target,
          $sformatf("the released write %h took entry %0d, not entry %0d", released_id,
                    overlap_entry_of(released_id), target));
    wait_cycles(4);
    foreach (phase_ids[i]) completion_kept.delete(int'(phase_ids[i]));
    wait_quiet(3000);

    // The filled extent must hit
    map_request_hold = 1;
    id = send_expecting(OPCODE_WRITE, filled, 8'h08, 1'b1);
    waited = 0;
    while (!index_of_id.exists(int'(id)) || !write_info.exists(index_of_id[int'(id)])
           || !write_info[index_of_id[int'(id)]].issued) begin
      @(negedge clk);
      waited++;
      if (map_req_valid) begin
        fail($sformatf("write id %h fetched extent %h, so the fill for write id %h was skipped while write id %h, released by an invalidate in entry %0d, still pinned the cleared way",
                       id, filled, filled_id, released_id, target));
      end
      if (waited > 2000) fail($sformatf("no descriptor for write id %h of extent %h", id, filled));
    end
    map_request_hold = 0;
    wait_quiet(3000);

    void'(send_expecting(OPCODE_WRITE, cleared, 8'h10, 1'b0));
    wait_quiet(3000);
  endtask

  // The pin case once for every entry of the table. From entry 5 up, held writes fill the
  // entries below the case's own five commands. Entries 0 to 4 lie below those commands, so
  // there a held low entry is freed just before the released write is sent.
  task automatic invalidate_release_walk();
    logic [15:0] held_ids[$];
    logic [15:0] id;
    int held_set = 96;
    note("the released write walked over the overlap entries");
    for (int target = 5; target < reference.depth; target++) begin
      while (held_ids.size() < target - 5) begin
        hold_entry(held_ids.size(), held_set, id);
        held_ids.push_back(id);
        held_set++;
      end
      note($sformatf("released write to entry %0d", target));
      release_pin_at(target, 212 + target, 16'd0);
    end
    completion_kept.delete();
    held_ids.delete();
    wait_quiet(5000);

    // Low entries
    for (int entry = 0; entry < 5; entry++) begin
      hold_entry(entry, held_set, id);
      held_ids.push_back(id);
      held_set++;
    end
    for (int target = 0; target < 5; target++) begin
      note($sformatf("released write to entry %0d", target));
      release_pin_at(target, 212 + target, held_ids[target]);
      if (target < 4) begin
        hold_entry(target, held_set, id);
        held_ids[target] = id;
        held_set++;
      end
    end
    completion_kept.delete();
    wait_quiet(5000);
  endtask

  // Answers that waited together for the response register, in the order the host took them.
  // The first was already in the register. A finished sensor read must leave next, and after
  // that an invalidate answer and a packet's take turns, the invalidate's first unless the
  // answer before was also an invalidate's. A sensor answer is a packet's.
  function automatic void check_answer_turns(string case_name, logic [15:0] held_id,
                                             logic [15:0] invalidate_ids[$],
                                             logic [15:0] packet_ids[$], bit sensor_waits,
                                             logic [15:0] sensor_id);
    int previous_kind;
    int expected_count = 1 + invalidate_ids.size() + packet_ids.size() + int'(sensor_waits);
    string order = "";
    check(answer_log.size() == expected_count,
          $sformatf("%s: %0d answers taken, expected %0d", case_name, answer_log.size(),
                    expected_count));
    foreach (answer_log[i]) begin
      response_t answer = response_t'(answer_log[i]);
      int kind = (answer.opcode == INVALIDATE_OPCODE) ? 0
               : (answer.opcode == OPCODE_SENSOR_READ) ? 2 : 1;
      string kind_name = "a packet's";
      bit allowed;
      string expected;
      if (kind == 0) kind_name = "an invalidate's";
      order = {order, $sformatf(" %s%h", (kind == 0) ? "I" : (kind == 2) ? "S" : "C",
                                answer.command_id)};
      if (i == 0) begin
        check(answer.command_id == held_id,
              $sformatf("%s: the first answer is id %h, expected the held one, id %h", case_name,
                        answer.command_id, held_id));
      end else if (sensor_waits) begin
        check(kind == 2 && answer.command_id == sensor_id,
              $sformatf("%s: answer %0d is id %h, expected the finished sensor read, id %h",
                        case_name, i, answer.command_id, sensor_id));
        sensor_waits = 0;
      end else begin
        if (invalidate_ids.size() != 0 && packet_ids.size() != 0) begin
          if (previous_kind == 0) begin
            allowed = kind == 1 && answer.command_id == packet_ids[0];
            expected = $sformatf("the packet id %h, since the answer before was an invalidate's",
                                 packet_ids[0]);
          end else begin
            allowed = kind == 0 && answer.command_id == invalidate_ids[0];
            expected = $sformatf("the invalidate id %h, since the answer before was a packet's",
                                 invalidate_ids[0]);
          end
        end else if (invalidate_ids.size() != 0) begin
          allowed = kind == 0 && answer.command_id == invalidate_ids[0];
          expected = $sformatf("the invalidate id %h", invalidate_ids[0]);
        end else begin
          allowed = kind == 1 && packet_ids.size() != 0 && answer.command_id == packet_ids[0];
          expected = (packet_ids.size() != 0) ? $sformatf("the packet id %h", packet_ids[0])
                                              : "no answer";
        end
        check(allowed, $sformatf("%s: answer %0d is %s id %h, expected %s (order so far%s)",
                                 case_name, i, kind_name, answer.command_id, expected, order));
        if (kind == 0) void'(invalidate_ids.pop_front());
        else void'(packet_ids.pop_front());
      end
      previous_kind = kind;
    end
    note($sformatf("%s: answers in the order%s", case_name, order));
  endfunction

  task automatic wait_response_shown(string what);
    int waited = 0;
    while (!host_rsp_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 500) fail($sformatf("no answer shown for %s", what));
    end
  endtask

  // Invalidate answers, configuration answers and a finished sensor read wait together behind
  // host_rsp_ready held low, and are then let go. The invalidates are of extents never fetched,
  // so each takes effect within a few cycles.
  task automatic invalidate_answer_turn();
    logic [15:0] held_id;
    logic [15:0] sensor_id;
    logic [15:0] invalidate_ids[$];
    logic [15:0] packet_ids[$];
    note("answer turns behind held responses");
    wait_quiet(3000);
    answer_logging = 1;

    // A configuration answer held: the invalidates' turn comes first
    response_hold = 1;
    answer_log.delete();
    held_id = next_command_id;
    send_config_read(REGISTER_IDENTITY);
    wait_response_shown("the held configuration read");
    invalidate_ids.delete();
    packet_ids.delete();
    for (int i = 0; i < 3; i++) begin
      invalidate_ids.push_back(send_invalidate(new_extent(220 + i)));
      packet_ids.push_back(next_command_id);
      send_config_read((i == 1) ? REGISTER_SPLIT_THRESHOLD : REGISTER_IDENTITY);
    end
    wait_sent();
    wait_cycles(300);
    response_hold = 0;
    wait_quiet(3000);
    check_answer_turns("configuration answer held", held_id, invalidate_ids, packet_ids, 0, 16'd0);

    // An invalidate answer held: the packets' turn comes first
    response_hold = 1;
    answer_log.delete();
    held_id = send_invalidate(new_extent(224));
    wait_response_shown("the held invalidate");
    invalidate_ids.delete();
    packet_ids.delete();
    for (int i = 0; i < 3; i++) begin
      packet_ids.push_back(next_command_id);
      send_config_read(REGISTER_OVERLAY_THRESHOLD);
    end
    for (int i = 0; i < 3; i++) invalidate_ids.push_back(send_invalidate(new_extent(225 + i)));
    wait_sent();
    wait_cycles(300);
    response_hold = 0;
    wait_quiet(3000);
    check_answer_turns("invalidate answer held", held_id, invalidate_ids, packet_ids, 0, 16'd0);

    // A sensor read converts while an invalidate answer is held and more answers queue behind
    // it. The finished sensor read leaves next, then the turns.
    response_hold = 1;
    answer_log.delete();
    sensor_id = next_command_id;
    send_sensor_read(1'b1);
    wait_sent();
    wait_cycles(4);
    held_id = send_invalidate(new_extent(228));
    wait_response_shown("the invalidate behind the sensor read");
    invalidate_ids.delete();
    packet_ids.delete();
    for (int i = 0; i < 2; i++) begin
      packet_ids.push_back(next_command_id);
      send_config_read(REGISTER_SENSOR_RESULT);
      invalidate_ids.push_back(send_invalidate(new_extent(229 + i)));
    end
    packet_ids.push_back(next_command_id);
    send_config_read(REGISTER_IDENTITY);
    wait_sent();
    wait_cycles(600);
    response_hold = 0;
    wait_quiet(3000);
    check_answer_turns("finished sensor read", held_id, invalidate_ids, packet_ids, 1, sensor_id);
    answer_logging = 0;
  endtask

  task automatic run_invalidate_cases();
    watchdog_cycles = 150000;
    default_knobs();
    start_run(10);
    reference.require_predicted = 1;
    invalidate_registers();
    invalidate_back_to_back();
    check_counters();
    invalidate_fetch_outstanding();
    invalidate_fill_cycle();
    invalidate_tree();
    check_counters();
    invalidate_retire_cycle();
    invalidate_table_full();
    check_counters();
    invalidate_behind_sensor();
    invalidate_behind_write_through();
    invalidate_relocation();
    check_counters();
    invalidate_resets();
    invalidate_release_pin();
    invalidate_answer_turn();
    invalidate_release_walk();
  endtask

  // Random invalidates among writes, trims, configuration and sensor packets, with relocations
  // and resets. Every extent has a set of its own, so that every lookup is predicted. A second
  // phase, from its own seed, shares the sets.
  task automatic run_invalidate_random();
    watchdog_cycles = 150000;
    default_knobs();
    start_run(10);
    reference.require_predicted = 1;
    make_pool(40, 0, 40, 70);
    highest_read_address = 13;
    threshold_changes = 1;
    counter_clears = 1;
    for (int round = 0; round < 4; round++) begin
      int length;
      invalidate_percent = 15;
      write_percent = 15;
      trim_percent = 35;
      config_percent = 15;
      sensor_percent = 3;
      bad_percent = 3;

      // The data ports run near full rate, so that a relocation does not wait long for the writes
      // ahead of its invalidate
      random_knobs();
      data_gap_percent = random_range(0, 10);
      data_ready_percent = random_range(70, 100);
      start_traffic(TRAFFIC_RANDOM, 100000);
      repeat (2) begin
        wait_cycles(random_range(100, 600));
        relocate_in_traffic(pool[random_range(0, pool.size() - 1)]);
      end
      wait_cycles(random_range(100, 600));
      traffic_remaining = 0;
      length = random_range(8, 16);
      pulse_reset(length, chance(50));
      send_pool_command(100);
      wait_open();
      check(first_accept_after_reset == ports_open_cycle,
            "the first command after a reset was not taken at once");
    end
    start_traffic(TRAFFIC_RANDOM, 80);
    wait_quiet(20000);
    relocate_in_traffic(pool[0]);
    void'(send_write(pool[0], 8'h01));

    close_phase();
    restart_bench(17);
    invalidate_shared_sets();
  endtask

  // Six extents a set, so that fills, evictions and invalidates of one set meet in random
  // traffic. A lookup that the reference cannot decide is left unpredicted and counted, and the
  // counters are still held to their bounds at the end.
  task automatic invalidate_shared_sets();
    watchdog_cycles = 150000;
    default_knobs();
    start_run(10);
    reference.require_predicted = 0;
    make_pool(36, 200, 6, 70);
    highest_read_address = 13;
    threshold_changes = 1;
    counter_clears = 1;
    for (int round = 0; round < 3; round++) begin
      invalidate_percent = 20;
      write_percent = 15;
      trim_percent = 40;
      config_percent = 12;
      sensor_percent = 2;
      bad_percent = 2;
      random_knobs();
      data_gap_percent = random_range(0, 10);
      data_ready_percent = random_range(70, 100);
      start_traffic(TRAFFIC_RANDOM, 100000);
      wait_cycles(random_range(300, 900));
      relocate_in_traffic(pool[random_range(0, pool.size() - 1)]);
      wait_cycles(random_range(300, 900));
      traffic_remaining = 0;
      wait_quiet(20000);
      check_counters();
    end
    note($sformatf("shared sets: %0d lookups predicted, %0d left unpredicted",
                   reference.lookups_hit + reference.lookups_miss,
                   reference.lookups_unpredicted));
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "same_extent": run_same_extent();
      "miss_storm": run_miss_storm();
      "staging_full": run_staging_full();
      "backpressure": run_backpressure_phases();
      "completion_order": run_completion_order();
      "config_sensor": run_config_sensor();
      "reset_alone": run_reset_alone();
      "reset_traffic": run_reset_traffic();
      "reset_sensor": run_reset_sensor();
      "invalidate_cases": run_invalidate_cases();
      "invalidate_random": run_invalidate_random();
      "split_rule": run_split_rule();
      "split_random": run_split_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  endtask

  initial begin
    rst_n = 1'b0;
    host_cmd_valid = 1'b0;
    host_cmd_data = '0;
    host_wdata_tvalid = 1'b0;
    host_wdata_tdata = '0;
    host_wdata_tlast = 1'b0;
    host_rsp_ready = 1'b0;
    map_req_ready = 1'b0;
    map_rsp_valid = 1'b0;
    map_rsp_data = '0;
    eng_desc_ready = 1'b0;
    eng_data_tready = 1'b0;
    eng_cpl_valid = 1'b0;
    eng_cpl_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace = $test$plusargs("trace");
    random_state = {seed, ~seed} ^ 64'h2545_f491_4f6c_dd1d;
    void'(random_word());
    reference = new();
    sensor_stimulus_pkg::temperature_code = 10'h155;
    sensor_stimulus_pkg::voltage_code = 10'h2aa;
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    run_selected();
  end

endmodule
