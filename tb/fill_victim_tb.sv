// Directed test of the fill's victim when both ways of the older pair are pinned
`timescale 1ns / 1ps

module fill_victim_tb;
  import resolver_pkg::*;

  localparam logic [7:0] SET = 8'h5c;
  localparam int EXTENTS = 5;
  localparam logic [31:0] EXTENT_NUMBERS[EXTENTS] = '{
    32'h0000_115c, 32'h0001_225c, 32'h0012_335c, 32'h0123_445c, 32'h1234_555c
  };
  localparam int COMPLETION_DELAY = 20;
  localparam int MAP_DELAY = 4;
  localparam int SETTLE_CYCLES = 10;
  localparam int STEP_LIMIT = 2000;
  localparam longint WATCHDOG_CYCLES = 20000;

  // Reset values of the threshold registers
  localparam int OVERLAY_THRESHOLD = 2;
  localparam int SPLIT_THRESHOLD = 32;
  localparam int SPLIT_SECTOR_LIMIT = 4;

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

  longint cycle = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  // Per write
  typedef struct {
    logic [31:0] extent;
    logic [7:0] mask;
    bit hold;
    bit expect_miss;
    int model_way;
    int fetches_before;
    longint accept;
    longint descriptor;
    longint last_beat;
    longint completion;
    longint write_through;
    logic [5:0] entry;
    map_entry_t old_entry;
    logic [1:0] action;
    logic [7:0] new_valid;
    logic [7:0] new_second;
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
  completion_item_t held_queue[$];
  completion_item_t completion_offered;

  // Map manager
  typedef struct {
    longint due;
    map_response_t response;
  } map_item_t;

  typedef struct {
    logic [15:0] command_id;
    logic [31:0] extent;
    map_entry_t entry;
  } write_through_t;

  map_item_t map_queue[$];
  map_entry_t backing[bit [31:0]];
  int fetch_count[bit [31:0]];
  int fetches = 0;
  int expected_fetches = 0;

  // Expected map state at the ports
  map_entry_t current_entry[bit [31:0]];
  write_through_t expected_write_throughs[$];

  // Reference copy of set SET
  logic [31:0] model_extent[4];
  bit model_valid[4];
  bit [2:0] model_tree;
  bit [3:0] model_pins;

  function automatic void fail(string message);
    $display("FILL VICTIM FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "fill victim test stopped");
  endfunction

  function automatic int count_ones(logic [7:0] mask);
    int total = 0;
    for (int i = 0; i < 8; i++) total += int'(mask[i]);
    return total;
  endfunction

  function automatic logic [255:0] beat_data(logic [15:0] command_id, int beat);
    return {command_id, 16'(beat), {7{32'ha5a5_0000 | 32'(beat)}}};
  endfunction

  function automatic string entry_text(map_entry_t entry);
    return $sformatf("{flash %h, base %0d, second %0d, second bitmap %h, valid %h}", entry.flash_address,
                     entry.base_length, entry.second_length, entry.second_bitmap, entry.valid_bitmap);
  endfunction

  // Action and new bitmaps from the old entry and the sector mask
  function automatic logic [1:0] expected_action(map_entry_t old, logic [7:0] mask, output logic [7:0] new_valid,
                                                 output logic [7:0] new_second);
    new_valid = old.valid_bitmap | mask;
    if ((old.valid_bitmap & ~mask) == 8'd0) begin
      new_second = 8'd0;
      return ACTION_RECOMPRESS;
    end
    if (count_ones(mask | old.second_bitmap) <= OVERLAY_THRESHOLD) begin
      new_second = old.second_bitmap | mask;
      return ACTION_OVERLAY;
    end
    if (int'(old.base_length) > SPLIT_THRESHOLD && old.second_bitmap == 8'd0 && count_ones(mask) <= SPLIT_SECTOR_LIMIT) begin
      new_second = mask;
      return ACTION_SPLIT;
    end
    new_second = 8'd0;
    return ACTION_READ_MERGE_RECOMPRESS;
  endfunction

  // Victim from the tree bits and pins
  function automatic int reference_victim(bit [2:0] tree, bit [3:0] pins);
    int pair;
    int way;
    pair = tree[0] ? 1 : 0;
    if (pins[2 * pair] && pins[2 * pair + 1]) pair = 1 - pair;
    way = 2 * pair + (tree[1 + pair] ? 1 : 0);
    if (pins[way]) way = way ^ 1;
    return way;
  endfunction

  function automatic void reference_touch(int way);
    model_tree[0] = way < 2;
    if (way < 2) model_tree[1] = way == 0;
    else model_tree[2] = way == 2;
  endfunction

  // Hit or fill of one lookup in the reference set
  function automatic void reference_lookup(int id);
    logic [31:0] extent = records[id].extent;
    int way = -1;
    string kind;
    for (int i = 0; i < 4; i++) begin
      if (model_valid[i] && model_extent[i] == extent) way = i;
    end
    records[id].expect_miss = way < 0;
    if (way < 0 && model_pins != 4'b1111) begin
      way = reference_victim(model_tree, model_pins);
      model_extent[way] = extent;
      model_valid[way] = 1;
    end
    if (way >= 0) begin
      reference_touch(way);
      model_pins[way] = 1;
    end
    records[id].model_way = way;
    kind = records[id].expect_miss ? "fills" : "hits";
    $display("cycle %0d: write %h to extent %h, reference %s way %0d, tree bits %b, pins %b", cycle, id[15:0],
             extent, kind, way, model_tree, model_pins);
  endfunction

  function automatic logic [15:0] send_write(logic [31:0] extent, logic [7:0] mask, bit hold);
    command_t command = '0;
    record_t record;
    int id = int'(next_command_id);
    command.opcode = OPCODE_WRITE;
    command.command_id = next_command_id;
    command.sector_mask = mask;
    command.value = extent;
    command_queue.push_back(command);
    record.extent = extent;
    record.mask = mask;
    record.hold = hold;
    record.expect_miss = 0;
    record.model_way = -1;
    record.fetches_before = fetch_count.exists(extent) ? fetch_count[extent] : 0;
    record.accept = -1;
    record.descriptor = -1;
    record.last_beat = -1;
    record.completion = -1;
    record.write_through = -1;
    record.entry = '0;
    record.old_entry = '0;
    record.action = '0;
    record.new_valid = '0;
    record.new_second = '0;
    records[id] = record;
    reference_lookup(id);
    if (records[id].expect_miss) expected_fetches++;
    next_command_id++;
    return command.command_id;
  endfunction

  // New flash address and lengths, distinct for every write
  function automatic completion_t engine_completion(logic [15:0] command_id, logic [5:0] entry, logic [1:0] action);
    completion_t completion = '0;
    completion.entry = entry;
    completion.flash_address = 34'h0_0400_0000 + (34'(command_id) << 12);
    completion.base_length = 7'd16 + 7'(command_id);
    completion.second_length = (action == ACTION_OVERLAY || action == ACTION_SPLIT) ? 7'd2 + 7'(command_id % 4) : 7'd0;
    return completion;
  endfunction

  // Descriptor against the expected map state
  function automatic void check_descriptor(descriptor_t descriptor);
    int id = int'(descriptor.command_id);
    int fetched;
    logic [1:0] action;
    logic [7:0] new_valid;
    logic [7:0] new_second;
    map_entry_t expected;
    if (!records.exists(id)) fail($sformatf("descriptor of unknown command %h", descriptor.command_id));
    if (records[id].descriptor >= 0) fail($sformatf("second descriptor of write %h", descriptor.command_id));
    if (descriptor.extent != records[id].extent || descriptor.sector_mask != records[id].mask) begin
      fail($sformatf("descriptor of write %h carries extent %h mask %h, sent %h mask %h", descriptor.command_id,
                     descriptor.extent, descriptor.sector_mask, records[id].extent, records[id].mask));
    end
    expected = current_entry[records[id].extent];
    if (descriptor.old_entry != expected) begin
      fail($sformatf("write %h to extent %h: descriptor old entry %s, expected %s", descriptor.command_id,
                     descriptor.extent, entry_text(descriptor.old_entry), entry_text(expected)));
    end
    fetched = fetch_count.exists(descriptor.extent) ? fetch_count[descriptor.extent] : 0;
    fetched -= records[id].fetches_before;
    if (fetched != int'(records[id].expect_miss)) begin
      fail($sformatf("write %h to extent %h: %0d fetches, expected a %s", descriptor.command_id, descriptor.extent,
                     fetched, records[id].expect_miss ? "miss" : "hit"));
    end
    action = expected_action(expected, descriptor.sector_mask, new_valid, new_second);
    if (descriptor.action != action) begin
      fail($sformatf("write %h to extent %h: action %0d, expected %0d", descriptor.command_id, descriptor.extent,
                     descriptor.action, action));
    end
    records[id].descriptor = cycle;
    records[id].entry = descriptor.entry;
    records[id].old_entry = expected;
    records[id].action = action;
    records[id].new_valid = new_valid;
    records[id].new_second = new_second;
    $display("cycle %0d: descriptor of write %h, extent %h, action %0d, old entry %s", cycle,
             descriptor.command_id, descriptor.extent, descriptor.action, entry_text(descriptor.old_entry));
  endfunction

  // New map entry of a taken completion
  function automatic void apply_completion(logic [15:0] command_id, completion_t completion);
    int id = int'(command_id);
    write_through_t expected;
    expected.command_id = command_id;
    expected.extent = records[id].extent;
    expected.entry.flash_address = completion.flash_address;
    expected.entry.base_length = completion.base_length;
    expected.entry.second_length = completion.second_length;
    expected.entry.second_bitmap = records[id].new_second;
    expected.entry.valid_bitmap = records[id].new_valid;
    current_entry[expected.extent] = expected.entry;
    expected_write_throughs.push_back(expected);
    records[id].completion = cycle;
    if (records[id].model_way >= 0) model_pins[records[id].model_way] = 0;
  endfunction

  function automatic void check_write_through(map_request_t request);
    int index = -1;
    write_through_t expected;
    foreach (expected_write_throughs[i]) begin
      if (index < 0 && expected_write_throughs[i].extent == request.extent) index = i;
    end
    if (index < 0) fail($sformatf("write-through of extent %h with no completion of it", request.extent));
    expected = expected_write_throughs[index];
    if (request.entry != expected.entry) begin
      fail($sformatf("write-through of extent %h (write %h): entry %s, expected %s", request.extent,
                     expected.command_id, entry_text(request.entry), entry_text(expected.entry)));
    end
    expected_write_throughs.delete(index);
    records[int'(expected.command_id)].write_through = cycle;
  endfunction

  // Fill way inside the design, printed but never checked
  task automatic report_fill();
    if (dut.u_lookup_pipeline.stage_fill_q && dut.u_lookup_pipeline.stage_extent_q[7:0] == SET) begin
      if (dut.u_lookup_pipeline.stage_cached_q) begin
        $display("cycle %0d: design fills extent %h into way %0d", cycle, dut.u_lookup_pipeline.stage_extent_q,
                 dut.u_lookup_pipeline.stage_way_q);
      end else begin
        $display("cycle %0d: design skips the fill of extent %h", cycle, dut.u_lookup_pipeline.stage_extent_q);
      end
    end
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
    report_fill();
    if (host_rsp_valid === 1'b1) fail("response on host_rsp, where no packet was sent");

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

    // Host beat
    if (beat_taken) begin
      if (data_queue.size() == 0) fail("host beat taken with no write waiting");
      data_queue[0].next_beat++;
      if (data_queue[0].next_beat == data_queue[0].beats) void'(data_queue.pop_front());
    end

    // Descriptor
    if (descriptor_taken) begin
      descriptor_t descriptor = eng_desc_data;
      engine_write_t write;
      check_descriptor(descriptor);
      write.command_id = descriptor.command_id;
      write.beats = count_ones(descriptor.sector_mask) * BEATS_PER_SECTOR;
      write.next_beat = 0;
      engine_queue.push_back(write);
    end

    // Engine beat; held writes park their completion until released
    if (engine_beat_taken) begin
      engine_write_t write;
      if (engine_queue.size() == 0) fail("beat on eng_data with no descriptor handed over");
      write = engine_queue[0];
      if (eng_data_tdata != beat_data(write.command_id, write.next_beat)) begin
        fail($sformatf("eng_data carries %h, expected write %h beat %0d", eng_data_tdata[255:224],
                       write.command_id, write.next_beat));
      end
      if (eng_data_tlast != (write.next_beat == write.beats - 1)) fail("eng_data_tlast misplaced");
      engine_queue[0].next_beat++;
      if (eng_data_tlast) begin
        completion_item_t item;
        int id = int'(write.command_id);
        item.due = cycle + longint'(COMPLETION_DELAY);
        item.command_id = write.command_id;
        item.completion = engine_completion(write.command_id, records[id].entry, records[id].action);
        records[id].last_beat = cycle;
        if (records[id].hold) held_queue.push_back(item);
        else completion_queue.push_back(item);
        void'(engine_queue.pop_front());
      end
    end

    // Completion
    if (completion_taken) apply_completion(completion_offered.command_id, completion_offered.completion);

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
        fetch_count[request.extent] = (fetch_count.exists(request.extent) ? fetch_count[request.extent] : 0) + 1;
        fetches++;
        $display("cycle %0d: fetch of extent %h", cycle, request.extent);
      end else if (request.kind == MAP_REQUEST_WRITE_THROUGH) begin
        check_write_through(request);
        backing[request.extent] = request.entry;
        $display("cycle %0d: write-through of extent %h, entry %s", cycle, request.extent, entry_text(request.entry));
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

    // Next beat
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

    // Next completion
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
  task automatic wait_retired(logic [15:0] command_id);
    int waited = 0;
    while (records[int'(command_id)].write_through < 0) begin
      @(negedge clk);
      waited++;
      if (waited > STEP_LIMIT) fail($sformatf("no write-through of write %h after %0d cycles", command_id, STEP_LIMIT));
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic wait_sent(logic [15:0] command_id);
    int waited = 0;
    while (records[int'(command_id)].last_beat < 0) begin
      @(negedge clk);
      waited++;
      if (waited > STEP_LIMIT) fail($sformatf("data of write %h not sent after %0d cycles", command_id, STEP_LIMIT));
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic release_held(logic [15:0] command_id);
    int index = -1;
    completion_item_t item;
    foreach (held_queue[i]) begin
      if (held_queue[i].command_id == command_id) index = i;
    end
    if (index < 0) fail($sformatf("no held completion of write %h", command_id));
    item = held_queue[index];
    held_queue.delete(index);
    item.due = cycle + 1;
    completion_queue.push_back(item);
    $display("cycle %0d: completion of write %h released, flash %h, base %0d, second %0d", cycle, command_id,
             item.completion.flash_address, item.completion.base_length, item.completion.second_length);
  endtask

  // Run
  logic [15:0] first_writes[4];
  logic [15:0] held_way2;
  logic [15:0] held_way3;
  logic [15:0] way0_write;
  logic [15:0] fifth_write;
  logic [15:0] check_id;
  logic [31:0] check_order[$];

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
    model_tree = '0;
    model_pins = '0;
    for (int i = 0; i < 4; i++) begin
      model_valid[i] = 0;
      model_extent[i] = '0;
    end

    // Map manager's entries, all in set SET
    for (int k = 0; k < EXTENTS; k++) begin
      map_entry_t entry;
      entry.flash_address = 34'h0_0100_0000 * 34'(k + 1);
      entry.base_length = 7'd40 + 7'(k);
      entry.second_length = 7'd0;
      entry.second_bitmap = 8'h00;
      entry.valid_bitmap = 8'hff >> k;
      backing[EXTENT_NUMBERS[k]] = entry;
      current_entry[EXTENT_NUMBERS[k]] = entry;
      if (EXTENT_NUMBERS[k][7:0] != SET) fail("extent outside the set");
    end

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

    // Fill the set
    for (int k = 0; k < 4; k++) begin
      first_writes[k] = send_write(EXTENT_NUMBERS[k], 8'h01 << k, 0);
      wait_retired(first_writes[k]);
    end
    for (int i = 0; i < 4; i++) begin
      if (!model_valid[i]) fail($sformatf("setup: way %0d of the reference set is empty", i));
      $display("way %0d holds extent %h", i, model_extent[i]);
    end

    // Pin the high pair
    held_way2 = send_write(model_extent[2], 8'h02, 1);
    wait_sent(held_way2);
    held_way3 = send_write(model_extent[3], 8'h04, 1);
    wait_sent(held_way3);

    // Point the tree at the high pair
    way0_write = send_write(model_extent[0], 8'h08, 0);
    wait_retired(way0_write);
    if (model_tree[0] !== 1'b1 || model_pins !== 4'b1100) begin
      fail($sformatf("setup: tree bits %b and pins %b do not name a pinned high pair", model_tree, model_pins));
    end

    // Fifth extent, filled into the low pair
    fifth_write = send_write(EXTENT_NUMBERS[4], 8'h10, 0);
    if (records[int'(fifth_write)].model_way >= 2 || records[int'(fifth_write)].model_way < 0) begin
      fail($sformatf("setup: reference fills way %0d", records[int'(fifth_write)].model_way));
    end
    wait_retired(fifth_write);

    // Held completions
    release_held(held_way2);
    release_held(held_way3);
    wait_retired(held_way2);
    wait_retired(held_way3);

    // Every extent once more. The fifth goes first, because a fill into a pinned way leaves
    // that way with the fifth extent's tag and the entry of the write released there.
    check_order.push_back(EXTENT_NUMBERS[4]);
    for (int k = 0; k < 4; k++) check_order.push_back(EXTENT_NUMBERS[k]);
    foreach (check_order[i]) begin
      check_id = send_write(check_order[i], 8'h20, 0);
      wait_retired(check_id);
    end

    // Nothing left over
    if (held_queue.size() != 0) fail("held completions left");
    if (expected_write_throughs.size() != 0) begin
      fail($sformatf("%0d write-throughs missing, the first of extent %h", expected_write_throughs.size(),
                     expected_write_throughs[0].extent));
    end
    if (fetches != expected_fetches) fail($sformatf("%0d fetches, expected %0d", fetches, expected_fetches));

    $display("FILL VICTIM PASS");
    $finish;
  end

endmodule
