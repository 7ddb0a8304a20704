// Measurement bench of the one-extent gap and the lone hit latency
`timescale 1ns / 1ps

module measure_gap_tb;
  import resolver_pkg::*;

  localparam int STREAM_WRITES = 24;
  localparam int SKIPPED_WRITES = 2;
  localparam int STEADY_WRITES = STREAM_WRITES - SKIPPED_WRITES;
  localparam int COMPLETION_DELAY = 100;
  localparam int MAP_DELAY = 4;
  localparam int SEARCH_CYCLES = 60;
  localparam int LONE_REPEATS = 2;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam logic [31:0] STREAM_EXTENT = 32'h0051_c3a7;
  localparam map_entry_t STREAM_ENTRY = '{
    flash_address: 34'h0_0012_3400,
    base_length: 7'd40,
    second_length: 7'd0,
    second_bitmap: 8'h00,
    valid_bitmap: 8'hff
  };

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

  // Each cycle takes the number of the rising edge that ends it, so a handshake or a high signal
  // belongs to the cycle whose ending edge samples it, and offsets count from a handshake's cycle as 0.
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  // Per command
  typedef struct {
    longint accept;
    longint insert;
    bit chained;
    logic [5:0] entry;
    longint host_last_beat;
    longint descriptor_valid;
    longint descriptor_taken;
    longint first_beat;
    longint last_beat;
    longint completion;
  } record_t;

  record_t records[int];

  // Host
  command_t command_queue[$];
  logic [15:0] next_command_id = 16'd1;

  typedef struct {
    logic [15:0] command_id;
    int beats;
    int next_beat;
  } data_write_t;

  data_write_t data_queue[$];

  // Engine
  typedef struct {
    logic [15:0] command_id;
    logic [5:0] entry;
    int beats;
    int next_beat;
  } engine_write_t;

  typedef struct {
    longint due;
    logic [15:0] command_id;
    completion_t completion;
  } completion_item_t;

  engine_write_t engine_queue[$];
  completion_item_t completion_queue[$];
  completion_item_t completion_offered;
  bit descriptor_seen = 0;
  int completions = 0;

  // Map manager
  typedef struct {
    longint due;
    map_response_t response;
  } map_item_t;

  map_item_t map_queue[$];
  map_entry_t backing[bit [31:0]];
  int fetches = 0;
  int write_throughs = 0;

  // Internal signals, one sample a cycle
  typedef struct {
    bit lookup_slot;
    bit insert_valid;
    logic [5:0] insert_entry;
    bit lookup_valid;
    logic [5:0] lookup_entry;
    bit stage_lookup;
    logic [5:0] stage_entry;
    bit read_stall;
    bit completion_valid;
    logic [5:0] completion_entry;
    logic [63:0] update_wait;
    bit update_pick_valid;
    logic [5:0] update_pick_entry;
    bit take_update;
    bit retire_valid;
    logic [5:0] retire_entry;
    logic [63:0] action_wait;
    bit action_pick_valid;
    logic [5:0] action_pick_entry;
    bit operand_valid;
    logic [5:0] operand_entry;
    bit action_valid;
    logic [5:0] action_entry;
    logic [63:0] issue_wait;
    bit request_valid;
    logic [5:0] request_entry;
    bit issue_valid;
    logic [5:0] issue_entry;
    bit descriptor_valid;
  } probe_t;

  probe_t probes[longint];

  // Steps from a completion to the next descriptor of its extent
  localparam int GAP_PARTS = 13;
  string gap_part_names[GAP_PARTS] = '{
    "u_completion_handler.port_valid_q",
    "u_overlap_table.update_wait[previous]",
    "u_lookup_pipeline.update_pick_valid_q",
    "u_lookup_pipeline.take_update",
    "u_lookup_pipeline.stage_update_q(retire)",
    "u_overlap_table.action_wait[next](release)",
    "u_action_resolver.pick_valid_q",
    "u_action_resolver.operand_valid_q",
    "action_valid",
    "u_overlap_table.issue_wait[next]",
    "u_issue_stage.request_valid_q",
    "issue_valid(descriptor_push)",
    "eng_desc_valid"
  };

  // Steps from a command handshake to its descriptor
  localparam int HIT_PARTS = 8;
  string hit_part_names[HIT_PARTS] = '{
    "insert_valid",
    "u_lookup_pipeline.lookup_valid_q(tag_compare)",
    "u_lookup_pipeline.stage_lookup_q",
    "action_valid",
    "u_overlap_table.issue_wait",
    "u_issue_stage.request_valid_q",
    "issue_valid(descriptor_push)",
    "eng_desc_valid"
  };

  function automatic void fail(string message);
    $display("MEASURE FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "measurement stopped");
  endfunction

  function automatic record_t new_record();
    record_t record;
    record.accept = -1;
    record.insert = -1;
    record.chained = 0;
    record.entry = '0;
    record.host_last_beat = -1;
    record.descriptor_valid = -1;
    record.descriptor_taken = -1;
    record.first_beat = -1;
    record.last_beat = -1;
    record.completion = -1;
    return record;
  endfunction

  function automatic int count_ones(logic [7:0] mask);
    int total = 0;
    for (int i = 0; i < 8; i++) total += int'(mask[i]);
    return total;
  endfunction

  function automatic logic [255:0] beat_data(logic [15:0] command_id, int beat);
    return {command_id, 16'(beat), {7{32'h5a5a_0000 | 32'(beat)}}};
  endfunction

  // Distinct values, as "9 or 10"
  function automatic string join_values(int values[$]);
    int sorted[$];
    string text = "";
    sorted = values;
    sorted.sort();
    for (int i = sorted.size() - 1; i > 0; i--) begin
      if (sorted[i] == sorted[i - 1]) sorted.delete(i);
    end
    foreach (sorted[i]) begin
      if (i == 0) text = $sformatf("%0d", sorted[i]);
      else if (i == sorted.size() - 1) text = {text, $sformatf(" or %0d", sorted[i])};
      else text = {text, $sformatf(", %0d", sorted[i])};
    end
    return text;
  endfunction

  function automatic bit gap_part_seen(int part, probe_t probe, logic [5:0] previous, logic [5:0] next);
    case (part)
      0: return probe.completion_valid && probe.completion_entry == previous;
      1: return probe.update_wait[previous];
      2: return probe.update_pick_valid && probe.update_pick_entry == previous;
      3: return probe.take_update && probe.update_pick_entry == previous;
      4: return probe.retire_valid && probe.retire_entry == previous;
      5: return probe.action_wait[next];
      6: return probe.action_pick_valid && probe.action_pick_entry == next;
      7: return probe.operand_valid && probe.operand_entry == next;
      8: return probe.action_valid && probe.action_entry == next;
      9: return probe.issue_wait[next];
      10: return probe.request_valid && probe.request_entry == next;
      11: return probe.issue_valid && probe.issue_entry == next;
      default: return probe.descriptor_valid;
    endcase
  endfunction

  function automatic bit hit_part_seen(int part, probe_t probe, logic [5:0] entry);
    case (part)
      0: return probe.insert_valid && probe.insert_entry == entry;
      1: return probe.lookup_valid && probe.lookup_entry == entry;
      2: return probe.stage_lookup && probe.stage_entry == entry;
      3: return probe.action_valid && probe.action_entry == entry;
      4: return probe.issue_wait[entry];
      5: return probe.request_valid && probe.request_entry == entry;
      6: return probe.issue_valid && probe.issue_entry == entry;
      default: return probe.descriptor_valid;
    endcase
  endfunction

  function automatic logic [15:0] send_write(logic [31:0] extent, logic [7:0] mask);
    command_t command = '0;
    command.opcode = OPCODE_WRITE;
    command.command_id = next_command_id;
    command.sector_mask = mask;
    command.value = extent;
    command_queue.push_back(command);
    records[int'(next_command_id)] = new_record();
    next_command_id++;
    return command.command_id;
  endfunction

  function automatic bit idle();
    return command_queue.size() == 0 && data_queue.size() == 0 && engine_queue.size() == 0
        && completion_queue.size() == 0 && map_queue.size() == 0
        && !host_cmd_valid && !eng_cpl_valid && !map_rsp_valid && !eng_desc_valid
        && write_throughs == completions && dut.entries_in_use == 8'd0;
  endfunction

  // Internal signals
  task automatic sample_probes();
    probe_t probe;
    probe.lookup_slot = dut.lookup_slot;
    probe.insert_valid = dut.insert_valid;
    probe.insert_entry = dut.insert_entry;
    probe.lookup_valid = dut.u_lookup_pipeline.lookup_valid_q;
    probe.lookup_entry = dut.u_lookup_pipeline.lookup_entry_q;
    probe.stage_lookup = dut.u_lookup_pipeline.stage_lookup_q;
    probe.stage_entry = dut.u_lookup_pipeline.stage_entry_q;
    probe.read_stall = dut.u_staging_buffer.stall;
    probe.completion_valid = dut.completion_valid;
    probe.completion_entry = dut.completion_entry;
    probe.update_wait = 64'(dut.update_wait);
    probe.update_pick_valid = dut.u_lookup_pipeline.update_pick_valid_q;
    probe.update_pick_entry = dut.u_lookup_pipeline.update_pick_entry_q;
    probe.take_update = dut.u_lookup_pipeline.take_update;
    probe.retire_valid = dut.retire_valid;
    probe.retire_entry = dut.retire_entry;
    probe.action_wait = 64'(dut.action_wait);
    probe.action_pick_valid = dut.u_action_resolver.pick_valid_q;
    probe.action_pick_entry = dut.u_action_resolver.pick_entry_q;
    probe.operand_valid = dut.u_action_resolver.operand_valid_q;
    probe.operand_entry = dut.u_action_resolver.operand_entry_q;
    probe.action_valid = dut.action_valid;
    probe.action_entry = dut.action_entry;
    probe.issue_wait = 64'(dut.issue_wait);
    probe.request_valid = dut.u_issue_stage.request_valid_q;
    probe.request_entry = dut.u_issue_stage.request_entry_q;
    probe.issue_valid = dut.issue_valid;
    probe.issue_entry = dut.issue_entry;
    probe.descriptor_valid = eng_desc_valid;
    probes[cycle] = probe;
  endtask

  // Neighbours, one rising edge
  task automatic model_step();
    bit command_taken;
    bit beat_taken;
    bit descriptor_taken;
    bit engine_beat_taken;
    bit completion_taken;
    bit request_taken;
    bit response_taken;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail("watchdog");
    if (rst_n !== 1'b1) return;
    sample_probes();

    command_taken = host_cmd_valid && host_cmd_ready;
    beat_taken = host_wdata_tvalid && host_wdata_tready;
    descriptor_taken = eng_desc_valid && eng_desc_ready;
    engine_beat_taken = eng_data_tvalid && eng_data_tready;
    completion_taken = eng_cpl_valid && eng_cpl_ready;
    request_taken = map_req_valid && map_req_ready;
    response_taken = map_rsp_valid && map_rsp_ready;

    // Host command
    if (command_taken) begin
      command_t command = command_queue.pop_front();
      data_write_t write;
      records[int'(command.command_id)].accept = cycle;
      write.command_id = command.command_id;
      write.beats = count_ones(command.sector_mask) * BEATS_PER_SECTOR;
      write.next_beat = 0;
      data_queue.push_back(write);
    end

    // Overlap table insert
    if (dut.insert_valid) begin
      int id = int'(dut.insert_command_id);
      if (!records.exists(id)) fail($sformatf("insert of unknown command %h", id));
      records[id].insert = cycle;
      records[id].chained = dut.insert_chained;
      records[id].entry = dut.insert_entry;
    end

    // Host beat
    if (beat_taken) begin
      if (data_queue.size() == 0) fail("host beat taken with no write waiting");
      data_queue[0].next_beat++;
      if (data_queue[0].next_beat == data_queue[0].beats) begin
        records[int'(data_queue[0].command_id)].host_last_beat = cycle;
        void'(data_queue.pop_front());
      end
    end

    // Descriptor
    if (eng_desc_valid && !descriptor_seen) begin
      descriptor_t descriptor = eng_desc_data;
      int id = int'(descriptor.command_id);
      if (!records.exists(id)) fail($sformatf("descriptor of unknown command %h", id));
      records[id].descriptor_valid = cycle;
      descriptor_seen = 1;
    end
    if (descriptor_taken) begin
      descriptor_t descriptor = eng_desc_data;
      engine_write_t write;
      int id = int'(descriptor.command_id);
      if (descriptor.entry != records[id].entry) begin
        fail($sformatf("descriptor of command %h names entry %0d, inserted in %0d", id,
                       descriptor.entry, records[id].entry));
      end
      records[id].descriptor_taken = cycle;
      write.command_id = descriptor.command_id;
      write.entry = descriptor.entry;
      write.beats = count_ones(descriptor.sector_mask) * BEATS_PER_SECTOR;
      write.next_beat = 0;
      engine_queue.push_back(write);
      descriptor_seen = 0;
    end

    // Engine beat; the completion is due 100 cycles after the beat with tlast
    if (engine_beat_taken) begin
      engine_write_t write;
      if (engine_queue.size() == 0) fail("beat on eng_data with no descriptor handed over");
      write = engine_queue[0];
      if (eng_data_tdata != beat_data(write.command_id, write.next_beat)) begin
        fail($sformatf("eng_data carries %h, expected command %h beat %0d", eng_data_tdata[255:224],
                       write.command_id, write.next_beat));
      end
      if (eng_data_tlast != (write.next_beat == write.beats - 1)) fail("eng_data_tlast misplaced");
      if (write.next_beat == 0) records[int'(write.command_id)].first_beat = cycle;
      engine_queue[0].next_beat++;
      if (eng_data_tlast) begin
        completion_item_t item;
        item.due = cycle + longint'(COMPLETION_DELAY);
        item.command_id = write.command_id;
        item.completion = '0;
        item.completion.entry = write.entry;
        item.completion.flash_address = 34'h0_0020_0000 + 34'(write.command_id) * 34'h100;
        item.completion.base_length = 7'd24;
        item.completion.second_length = 7'd0;
        completion_queue.push_back(item);
        records[int'(write.command_id)].last_beat = cycle;
        void'(engine_queue.pop_front());
      end
    end

    // Completion
    if (completion_taken) begin
      if (cycle != completion_offered.due) begin
        fail($sformatf("completion of command %h taken in cycle %0d, due in %0d",
                       completion_offered.command_id, cycle, completion_offered.due));
      end
      records[int'(completion_offered.command_id)].completion = cycle;
      completions++;
    end

    // Map manager
    if (request_taken) begin
      map_request_t request = map_req_data;
      if (request.kind == MAP_REQUEST_FETCH) begin
        map_item_t item;
        item.due = cycle + longint'(MAP_DELAY);
        item.response = '0;
        item.response.extent = request.extent;
        item.response.entry = backing.exists(request.extent) ? backing[request.extent] : map_entry_t'(0);
        map_queue.push_back(item);
        fetches++;
      end else if (request.kind == MAP_REQUEST_WRITE_THROUGH) begin
        backing[request.extent] = request.entry;
        write_throughs++;
      end else begin
        fail($sformatf("map request of kind %0d", request.kind));
      end
    end

    // Next command
    if (!host_cmd_valid || command_taken) begin
      if (command_queue.size() != 0) begin
        host_cmd_valid <= 1'b1;
        host_cmd_data <= command_queue[0];
      end else begin
        host_cmd_valid <= 1'b0;
      end
    end

    // Next beat, offered as soon as its write is accepted
    if (!host_wdata_tvalid || beat_taken) begin
      if (data_queue.size() != 0) begin
        host_wdata_tvalid <= 1'b1;
        host_wdata_tdata <= beat_data(data_queue[0].command_id, data_queue[0].next_beat);
        host_wdata_tlast <= data_queue[0].next_beat == data_queue[0].beats - 1;
      end else begin
        host_wdata_tvalid <= 1'b0;
        host_wdata_tlast <= 1'b0;
      end
    end

    // Next map response
    if (!map_rsp_valid || response_taken) begin
      if (map_queue.size() != 0 && map_queue[0].due <= cycle + 1) begin
        map_item_t item = map_queue.pop_front();
        map_rsp_valid <= 1'b1;
        map_rsp_data <= item.response;
      end else begin
        map_rsp_valid <= 1'b0;
      end
    end

    // Next completion, offered in the cycle it is due
    if (!eng_cpl_valid || completion_taken) begin
      if (completion_queue.size() != 0 && completion_queue[0].due <= cycle + 1) begin
        completion_offered = completion_queue.pop_front();
        eng_cpl_valid <= 1'b1;
        eng_cpl_data <= completion_offered.completion;
      end else begin
        eng_cpl_valid <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    model_step();
  end

  // Sequence tasks
  task automatic wait_idle(int limit);
    int waited = 0;
    while (!idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("not idle after %0d cycles", limit));
    end
    repeat (20) @(negedge clk);
  endtask

  // One write to the cached extent with the block idle. The command is offered in the cycle after
  // this negative edge, so the lookup slot seen here is the one of the cycle after the handshake.
  task automatic lone_hit(bit waiting, bit show_parts, output int latency);
    logic [15:0] id;
    record_t record;
    int fetches_before;
    string kind;
    @(negedge clk);
    while (dut.lookup_slot !== !waiting) @(negedge clk);
    fetches_before = fetches;
    id = send_write(STREAM_EXTENT, 8'h10);
    wait_idle(2000);
    record = records[int'(id)];
    if (fetches != fetches_before) fail($sformatf("lone write %h missed", id));
    if (record.insert != record.accept + (waiting ? 2 : 1)) begin
      fail($sformatf("lone write %h inserted %0d cycles after its handshake", id, record.insert - record.accept));
    end
    if (probes[record.accept + 1].lookup_slot != !waiting) begin
      fail($sformatf("lone write %h: cycle 1 is not the intended kind of cycle", id));
    end
    latency = int'(record.descriptor_valid - record.accept);
    kind = waiting ? "waiting_for_lookup" : "lone";
    $display("lone write %h (%s): handshake in cycle %0d, eng_desc_valid high %0d cycles later", id, kind,
             record.accept, latency);
    for (int part = 0; part < HIT_PARTS && show_parts; part++) begin
      int offset;
      offset = -1;
      for (int t = 0; t <= SEARCH_CYCLES; t++) begin
        if (hit_part_seen(part, probes[record.accept + longint'(t)], record.entry)) begin
          offset = t;
          break;
        end
      end
      $display("DETAIL hit_part %s %s %0d", kind, hit_part_names[part], offset);
    end
  endtask

  // Run
  logic [15:0] stream_ids[$];
  int lone_latencies[$];
  int waiting_latencies[$];

  initial begin
    rst_n = 1'b0;
    host_cmd_valid = 1'b0;
    host_cmd_data = '0;
    host_wdata_tvalid = 1'b0;
    host_wdata_tdata = '0;
    host_wdata_tlast = 1'b0;
    host_rsp_ready = 1'b1;
    map_req_ready = 1'b1;
    map_rsp_valid = 1'b0;
    map_rsp_data = '0;
    eng_desc_ready = 1'b1;
    eng_data_tready = 1'b1;
    eng_cpl_valid = 1'b0;
    eng_cpl_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    backing[STREAM_EXTENT] = STREAM_ENTRY;

    // Reset and tag sweep. The design's assertions stay off until the reset has reached every
    // unit, because from an unknown start they fire in the first cycles.
    $assertoff;
    repeat (10) @(posedge clk);
    @(negedge clk);
    $asserton;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (host_cmd_ready !== 1'b1 || map_rsp_ready !== 1'b1 || eng_cpl_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > 2000) fail("ready outputs did not rise");
    end
    $display("ready outputs high in cycle %0d", cycle);

    // Warm the extent
    void'(send_write(STREAM_EXTENT, 8'h01));
    wait_idle(2000);
    if (fetches != 1) fail($sformatf("warm write made %0d fetches", fetches));

    // One-extent stream
    for (int i = 0; i < STREAM_WRITES; i++) begin
      stream_ids.push_back(send_write(STREAM_EXTENT, 8'h01 << (i % 8)));
    end
    wait_idle(STREAM_WRITES * 400);
    if (fetches != 1) fail("a write of the stream missed");
    report_stream();

    // Lone hits
    for (int i = 0; i < LONE_REPEATS; i++) begin
      int latency;
      lone_hit(0, i == 0, latency);
      lone_latencies.push_back(latency);
      lone_hit(1, i == 0, latency);
      waiting_latencies.push_back(latency);
    end
    $display("HIT lone %s", join_values(lone_latencies));
    $display("HIT waiting_for_lookup %s", join_values(waiting_latencies));

    $display("MEASURE DONE");
    $finish;
  end

  // Stream figures from write SKIPPED_WRITES on. A host beat written into a staging bank holds off
  // a read of that bank for a cycle, so the writes whose reads met none are also given apart.
  task automatic report_stream();
    int stalls[$];
    int completion_to_valid[$];
    int valid_in_lookup[$];
    int valid_in_update[$];
    int descriptor_to_beat[$];
    int clean_descriptor_to_beat[$];
    int periods[$];
    int clean_periods[$];
    int offsets[$];
    int stalled_writes;
    int data_margin;
    longint clean_total;
    longint span;
    longint span_cycles;
    longint steady_beats;
    int beats_per_kcycle;
    record_t previous;
    record_t current;

    stalled_writes = 0;
    data_margin = int'(WATCHDOG_CYCLES);
    foreach (stream_ids[k]) begin
      int count;
      string places;
      current = records[int'(stream_ids[k])];
      if (k > 0 && !current.chained) fail($sformatf("stream write %0d was not chained", k));
      count = 0;
      places = "";
      for (longint t = current.descriptor_taken; t <= current.last_beat; t++) begin
        if (probes[t].read_stall) begin
          count++;
          places = {places, $sformatf(" +%0d", t - current.descriptor_taken)};
        end
      end
      stalls.push_back(count);
      if (k >= SKIPPED_WRITES) begin
        stalled_writes += int'(count != 0);
        if (current.descriptor_taken - current.host_last_beat < longint'(data_margin)) begin
          data_margin = int'(current.descriptor_taken - current.host_last_beat);
        end
      end
      $display("stream write %0d: command %h entry %0d, accepted %0d, data in by %0d, descriptor %0d, beats %0d to %0d, completion %0d, read stalls%s",
               k, stream_ids[k], current.entry, current.accept, current.host_last_beat, current.descriptor_taken,
               current.first_beat, current.last_beat, current.completion, (count == 0) ? " none" : places);
    end
    if (data_margin <= 0) fail("the data of a steady write were not in before its descriptor");

    clean_total = 0;
    for (int k = SKIPPED_WRITES; k < STREAM_WRITES; k++) begin
      int gap;
      int beat_delay;
      int period;
      previous = records[int'(stream_ids[k - 1])];
      current = records[int'(stream_ids[k])];
      gap = int'(current.descriptor_valid - previous.completion);
      beat_delay = int'(current.first_beat - current.descriptor_taken);
      period = int'(current.first_beat - previous.first_beat);
      completion_to_valid.push_back(gap);
      if (probes[previous.completion].lookup_slot) valid_in_lookup.push_back(gap);
      else valid_in_update.push_back(gap);
      descriptor_to_beat.push_back(beat_delay);
      periods.push_back(period);
      if (stalls[k] == 0) clean_descriptor_to_beat.push_back(beat_delay);
      if (stalls[k] == 0 && stalls[k - 1] == 0) begin
        clean_periods.push_back(period);
        clean_total += longint'(period);
      end
    end

    span = records[int'(stream_ids[STREAM_WRITES - 1])].first_beat - records[int'(stream_ids[SKIPPED_WRITES - 1])].first_beat;
    span_cycles = records[int'(stream_ids[STREAM_WRITES - 1])].last_beat - records[int'(stream_ids[SKIPPED_WRITES])].first_beat + 1;
    steady_beats = longint'(STEADY_WRITES * BEATS_PER_SECTOR);
    beats_per_kcycle = int'((steady_beats * 1000 + span / 2) / span);

    $display("steady writes %0d to %0d: %0d with a staging read stall, every write's data in at least %0d cycles before its descriptor",
             SKIPPED_WRITES, STREAM_WRITES - 1, stalled_writes, data_margin);
    $display("first beats of writes %0d and %0d are %0d cycles apart; %0d beats from the first beat of write %0d to the last of write %0d take %0d cycles",
             SKIPPED_WRITES - 1, STREAM_WRITES - 1, span, steady_beats,
             SKIPPED_WRITES, STREAM_WRITES - 1, span_cycles);
    $display("GAP completion_to_desc_valid %s", join_values(completion_to_valid));
    $display("GAP desc_to_first_beat %s", join_values(descriptor_to_beat));
    $display("GAP cycles_per_write %s", join_values(periods));
    $display("GAP beats_per_kcycle %0d", beats_per_kcycle);

    for (int part = 0; part < GAP_PARTS; part++) begin
      offsets.delete();
      for (int k = SKIPPED_WRITES; k < STREAM_WRITES; k++) begin
        int offset;
        previous = records[int'(stream_ids[k - 1])];
        current = records[int'(stream_ids[k])];
        offset = -1;
        for (int t = 0; t <= SEARCH_CYCLES; t++) begin
          if (gap_part_seen(part, probes[previous.completion + longint'(t)], previous.entry, current.entry)) begin
            offset = t;
            break;
          end
        end
        if (offset < 0) fail($sformatf("%s not seen after the completion of stream write %0d", gap_part_names[part], k - 1));
        offsets.push_back(offset);
      end
      $display("GAP part %s %s", gap_part_names[part], join_values(offsets));
    end

    $display("DETAIL completion_in_lookup_cycle completion_to_desc_valid %s", join_values(valid_in_lookup));
    $display("DETAIL completion_in_update_cycle completion_to_desc_valid %s", join_values(valid_in_update));
    $display("DETAIL stall_free_writes %0d desc_to_first_beat %s", clean_descriptor_to_beat.size(),
             join_values(clean_descriptor_to_beat));
    $display("DETAIL stall_free_pairs %0d cycles_per_write %s", clean_periods.size(), join_values(clean_periods));
    if (clean_periods.size() != 0) begin
      $display("DETAIL stall_free_pairs beats_per_kcycle %0d",
               int'((longint'(clean_periods.size() * BEATS_PER_SECTOR) * 1000 + clean_total / 2) / clean_total));
    end
  endtask

endmodule
