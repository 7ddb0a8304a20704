// Every write, trim and invalidate holds one overlap entry from acceptance
// until it retires, and the entries of one extent form a chain in acceptance
// order. In
// the cycle of an insert the new extent is compared with every valid chain
// tail, and the new entry is chained behind the match or sent to the lookup.
// The other units move an entry through its states by index and read its
// fields through one-hot read ports.
module overlap_table
  import resolver_pkg::*;
  import control_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             insert_valid,
  input  logic             insert_trim,
  input  logic             insert_invalidate,
  input  logic [31:0]      insert_extent,
  input  logic [7:0]       insert_mask,
  input  logic [15:0]      insert_command_id,
  output logic             entry_available,
  output logic [5:0]       insert_entry,
  output logic             insert_chained,
  output logic [7:0]       entries_in_use,

  input  logic             deliver_valid,
  input  logic [5:0]       deliver_entry,
  input  logic             deliver_found,
  input  logic             deliver_cached,
  input  logic [1:0]       deliver_way,
  input  map_entry_t       deliver_map_entry,
  input  logic             retire_valid,
  input  logic [5:0]       retire_entry,
  input  logic             retire_invalidate,
  output logic             count_release_miss,

  input  logic [7:0]       pin_query_set,
  output logic [3:0]       pin_query_ways,

  output logic [DEPTH-1:0] fetch_wait,
  input  logic [DEPTH-1:0] fetch_read_select,
  output logic [31:0]      fetch_read_extent,
  input  logic             fetch_start_valid,
  input  logic [5:0]       fetch_start_entry,

  output logic [DEPTH-1:0] action_wait,
  input  logic [DEPTH-1:0] action_read_select,
  output logic [7:0]       action_read_mask,
  output logic [7:0]       action_read_valid_bitmap,
  output logic [7:0]       action_read_second_bitmap,
  output logic [6:0]       action_read_base_length,
  input  logic             action_valid,
  input  logic [5:0]       action_entry,
  input  logic [1:0]       action_code,
  input  logic [7:0]       action_new_valid_bitmap,
  input  logic [7:0]       action_new_second_bitmap,

  output logic [DEPTH-1:0] issue_wait,
  input  logic [DEPTH-1:0] issue_read_select,
  output logic [1:0]       issue_read_action,
  output logic [15:0]      issue_read_command_id,
  output logic [7:0]       issue_read_mask,
  output logic [31:0]      issue_read_extent,
  output map_entry_t       issue_read_map_entry,
  input  logic             issue_valid,
  input  logic [5:0]       issue_entry,

  output logic [DEPTH-1:0] completion_wait,
  input  logic             completion_valid,
  input  logic [5:0]       completion_entry,
  input  logic [33:0]      completion_flash_address,
  input  logic [6:0]       completion_base_length,
  input  logic [6:0]       completion_second_length,

  output logic [DEPTH-1:0] update_wait,
  input  logic [DEPTH-1:0] update_read_select,
  output map_entry_t       update_read_map_entry,
  output logic [31:0]      update_read_extent,
  output logic             update_read_trim,
  output logic             update_read_invalidate,
  output logic [7:0]       update_read_mask,
  output logic             update_read_cached,
  output logic [1:0]       update_read_way
);

  logic             reset_q;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_trim;
  logic [DEPTH-1:0] entry_invalidate;
  logic [DEPTH-1:0] release_fetch;
  logic             release_miss_q;
  logic [DEPTH-1:0] entry_cached;
  logic [31:0]      entry_extent [DEPTH];
  logic [7:0]       entry_mask [DEPTH];
  logic [15:0]      entry_command_id [DEPTH];
  logic [1:0]       entry_way [DEPTH];
  map_entry_t       entry_map [DEPTH];
  logic [1:0]       entry_action [DEPTH];
  logic [DEPTH-1:0] tail_match;
  logic [5:0]       match_entry;
  logic [DEPTH-1:0] free_select_q;
  logic [DEPTH-1:0] insert_select;
  logic [DEPTH-1:0] retire_select;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] taken_valid;
  logic [DEPTH-1:0] free_kept;
  logic [DEPTH-1:0] free_taken;
  logic [6:0]       in_use_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Chain tail match
  assign insert_chained = |tail_match;
  assign match_entry = one_hot_index(VECTOR_WIDTH'(tail_match));
  assign insert_select = insert_valid ? free_select_q : '0;
  assign retire_select = retire_valid ? DEPTH'(index_one_hot(retire_entry)) : '0;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         valid_q;
    logic         tail_q;
    logic         cached_q;
    logic [1:0]   way_q;
    entry_state_t state_q;
    logic [31:0]  extent_q;
    logic         trim_q;
    logic         invalidate_q;
    logic [7:0]   mask_q;
    logic [15:0]  command_id_q;
    logic [5:0]   predecessor_q;
    map_entry_t   map_q;
    logic [1:0]   action_q;
    logic [7:0]   new_valid_q;
    logic [7:0]   new_second_q;
    logic         insert_here;
    logic         deliver_here;
    logic         release_here;
    logic         action_here;
    logic         fetch_start_here;
    logic         issue_here;
    logic         completion_here;
    logic         map_load;
    logic         static_clk;
    logic         map_clk;
    logic         action_clk;

    assign insert_here = insert_select[i];
    assign deliver_here = deliver_valid && deliver_entry == 6'(i);
    assign release_here = retire_valid && state_q.chained && predecessor_q == retire_entry;
    assign action_here = action_valid && action_entry == 6'(i);
    assign fetch_start_here = fetch_start_valid && fetch_start_entry == 6'(i);
    assign issue_here = issue_valid && issue_entry == 6'(i);
    assign completion_here = completion_valid && completion_entry == 6'(i);
    assign map_load = (deliver_here && deliver_found) || release_here || completion_here;

    // Fields written only at insert
    clock_gate u_static_gate (
      .clk         (clk),
      .enable      (insert_here),
      .test_enable (scan_en),
      .gated_clk   (static_clk)
    );

    always_ff @(posedge static_clk) begin
      extent_q <= insert_extent;
      trim_q <= insert_trim;
      invalidate_q <= insert_invalidate;
      mask_q <= insert_mask;
      command_id_q <= insert_command_id;
      predecessor_q <= match_entry;
    end

    // Map entry, old then new
    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_load),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (completion_here) begin
        map_q <= {completion_flash_address, completion_base_length, completion_second_length, new_second_q, new_valid_q};
      end else begin
        map_q <= deliver_map_entry;
      end
    end

    // Action and new bitmaps
    clock_gate u_action_gate (
      .clk         (clk),
      .enable      (action_here),
      .test_enable (scan_en),
      .gated_clk   (action_clk)
    );

    always_ff @(posedge action_clk) begin
      action_q <= action_code;
      new_valid_q <= action_new_valid_bitmap;
      new_second_q <= action_new_second_bitmap;
    end

    // Pin. Behind an invalidate the way no longer holds the extent.
    always_ff @(posedge clk) begin
      if (insert_here) begin
        cached_q <= 1'b0;
      end else if ((deliver_here && deliver_found) || release_here) begin
        cached_q <= deliver_cached && !retire_invalidate;
        way_q <= deliver_way;
      end
    end

    // Valid, kept beside the state for the tail match
    always_ff @(posedge clk) begin
      if (reset_q) begin
        valid_q <= 1'b0;
      end else if (insert_here) begin
        valid_q <= 1'b1;
      end else if (retire_select[i]) begin
        valid_q <= 1'b0;
      end
    end

    // Chain tail
    always_ff @(posedge clk) begin
      if (insert_here) begin
        tail_q <= 1'b1;
      end else if (insert_valid && tail_match[i]) begin
        tail_q <= 1'b0;
      end
    end

    // State. A hit is delivered and resolved in the same cycle, so the
    // action comes first. An invalidate never fetches, and a write or trim
    // released by an invalidate fetches its extent afresh.
    always_ff @(posedge clk) begin
      if (reset_q) begin
        state_q <= STATE_IDLE;
      end else if (insert_here) begin
        state_q <= insert_chained ? STATE_CHAINED : STATE_LOOKUP;
      end else if (retire_select[i]) begin
        state_q <= STATE_IDLE;
      end else if (action_here) begin
        state_q <= STATE_RESOLVED;
      end else if (deliver_here) begin
        if (invalidate_q) begin
          state_q <= STATE_UPDATE;
        end else if (!deliver_found) begin
          state_q <= STATE_FETCH_WAIT;
        end else begin
          state_q <= trim_q ? STATE_UPDATE : STATE_ACTION;
        end
      end else if (release_here) begin
        if (invalidate_q) begin
          state_q <= STATE_UPDATE;
        end else if (retire_invalidate) begin
          state_q <= STATE_FETCH_WAIT;
        end else begin
          state_q <= trim_q ? STATE_UPDATE : STATE_ACTION;
        end
      end else if (fetch_start_here) begin
        state_q <= STATE_FETCHING;
      end else if (issue_here) begin
        state_q <= STATE_ISSUED;
      end else if (completion_here) begin
        state_q <= STATE_UPDATE;
      end
    end

    assign tail_match[i] = valid_q && tail_q && extent_q == insert_extent;

    assign entry_valid[i] = valid_q;
    assign entry_trim[i] = trim_q;
    assign entry_invalidate[i] = invalidate_q;
    assign release_fetch[i] = release_here && !invalidate_q;
    assign entry_cached[i] = cached_q;
    assign entry_extent[i] = extent_q;
    assign entry_mask[i] = mask_q;
    assign entry_command_id[i] = command_id_q;
    assign entry_way[i] = way_q;
    assign entry_map[i] = map_q;
    assign entry_action[i] = action_q;

    assign fetch_wait[i] = state_q.fetch_wait;
    assign issue_wait[i] = state_q.resolved;
    assign completion_wait[i] = state_q.issued;

    // An entry that a retire releases into its action or its update waits
    // already in the retire's update cycle, in which the picks for the next
    // update cycle are made. Its map entry, way and pin are loaded at the end
    // of that cycle and read after it, as for any other pick.
    assign action_wait[i] = state_q.action || (release_here && !invalidate_q && !trim_q && !retire_invalidate);
    assign update_wait[i] = state_q.update || (release_here && (invalidate_q || (trim_q && !retire_invalidate)));

    // Events match the state
    assert property (@(posedge clk) disable iff (reset_q)
      deliver_here |-> state_q.lookup || state_q.fetching);
    assert property (@(posedge clk) disable iff (reset_q)
      action_here |-> !trim_q && !invalidate_q && (state_q.action || state_q.lookup));
    assert property (@(posedge clk) disable iff (reset_q)
      fetch_start_here |-> state_q.fetch_wait && !invalidate_q);
    assert property (@(posedge clk) disable iff (reset_q)
      issue_here |-> state_q.resolved);
    assert property (@(posedge clk) disable iff (reset_q)
      completion_here |-> state_q.issued);
    assert property (@(posedge clk) disable iff (reset_q)
      retire_select[i] |-> state_q.update);
    assert property (@(posedge clk) disable iff (reset_q)
      $onehot0(state_q) && valid_q == (state_q != STATE_IDLE));
  end

  // Free entry for the next cycle. It is found both with and without this
  // cycle's insert, and the insert chooses at the end, which keeps the
  // encoder off the insert path.
  assign kept_valid = entry_valid & ~retire_select;
  assign taken_valid = kept_valid | free_select_q;
  assign free_kept = DEPTH'(lowest_one(VECTOR_WIDTH'(~kept_valid)));
  assign free_taken = DEPTH'(lowest_one(VECTOR_WIDTH'(~taken_valid)));

  always_ff @(posedge clk) begin
    free_select_q <= insert_valid ? free_taken : free_kept;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      entry_available <= 1'b0;
    end else begin
      entry_available <= insert_valid ? !(&taken_valid) : !(&kept_valid);
    end
  end

  assign insert_entry = one_hot_index(VECTOR_WIDTH'(free_select_q));

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_use_q <= 7'd0;
    end else begin
      in_use_q <= in_use_q + 7'(insert_valid) - 7'(retire_valid);
    end
  end

  assign entries_in_use = {1'b0, in_use_q};

  // A command released by an invalidate counts as a miss. The count is
  // delayed by two cycles into the next update cycle, in which no lookup
  // compares, so that it never meets the lookup's own count.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      release_miss_q <= 1'b0;
      count_release_miss <= 1'b0;
    end else begin
      release_miss_q <= retire_valid && retire_invalidate && (|release_fetch);
      count_release_miss <= release_miss_q;
    end
  end

  // Ways pinned in the queried set
  always_comb begin
    pin_query_ways = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_cached[i] && entry_extent[i][7:0] == pin_query_set) begin
        pin_query_ways = pin_query_ways | (4'd1 << entry_way[i]);
      end
    end
  end

  // Read ports
  always_comb begin
    fetch_read_extent = 32'd0;
    for (int i = 0; i < DEPTH; i++) begin
      fetch_read_extent = fetch_read_extent | ({32{fetch_read_select[i]}} & entry_extent[i]);
    end
  end

  always_comb begin
    action_read_mask = 8'd0;
    action_read_valid_bitmap = 8'd0;
    action_read_second_bitmap = 8'd0;
    action_read_base_length = 7'd0;
    for (int i = 0; i < DEPTH; i++) begin
      action_read_mask = action_read_mask | ({8{action_read_select[i]}} & entry_mask[i]);
      action_read_valid_bitmap = action_read_valid_bitmap | ({8{action_read_select[i]}} & entry_map[i].valid_bitmap);
      action_read_second_bitmap = action_read_second_bitmap | ({8{action_read_select[i]}} & entry_map[i].second_bitmap);
      action_read_base_length = action_read_base_length | ({7{action_read_select[i]}} & entry_map[i].base_length);
    end
  end

  always_comb begin
    issue_read_action = 2'd0;
    issue_read_command_id = 16'd0;
    issue_read_mask = 8'd0;
    issue_read_extent = 32'd0;
    issue_read_map_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_read_action = issue_read_action | ({2{issue_read_select[i]}} & entry_action[i]);
      issue_read_command_id = issue_read_command_id | ({16{issue_read_select[i]}} & entry_command_id[i]);
      issue_read_mask = issue_read_mask | ({8{issue_read_select[i]}} & entry_mask[i]);
      issue_read_extent = issue_read_extent | ({32{issue_read_select[i]}} & entry_extent[i]);
      issue_read_map_entry = issue_read_map_entry | ({64{issue_read_select[i]}} & entry_map[i]);
    end
  end

  always_comb begin
    update_read_map_entry = '0;
    update_read_extent = 32'd0;
    update_read_trim = 1'b0;
    update_read_invalidate = 1'b0;
    update_read_mask = 8'd0;
    update_read_cached = 1'b0;
    update_read_way = 2'd0;
    for (int i = 0; i < DEPTH; i++) begin
      update_read_map_entry = update_read_map_entry | ({64{update_read_select[i]}} & entry_map[i]);
      update_read_extent = update_read_extent | ({32{update_read_select[i]}} & entry_extent[i]);
      update_read_trim = update_read_trim | (update_read_select[i] & entry_trim[i]);
      update_read_invalidate = update_read_invalidate | (update_read_select[i] & entry_invalidate[i]);
      update_read_mask = update_read_mask | ({8{update_read_select[i]}} & entry_mask[i]);
      update_read_cached = update_read_cached | (update_read_select[i] & entry_cached[i]);
      update_read_way = update_read_way | ({2{update_read_select[i]}} & entry_way[i]);
    end
  end

  // Tail and free entry invariants
  assert property (@(posedge clk) disable iff (reset_q) insert_valid |-> $onehot0(tail_match));
  assert property (@(posedge clk) disable iff (reset_q) insert_valid |-> entry_available);
  assert property (@(posedge clk) disable iff (reset_q) entry_available |-> $onehot(free_select_q) && !(|(free_select_q & entry_valid)));

endmodule
