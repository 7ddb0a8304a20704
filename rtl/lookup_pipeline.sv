// Cycles alternate between lookup and update, because the map banks have a
// single port. A new command reads its set in a lookup cycle and is compared
// in the following update cycle. One stage register holds the compare result
// for the next lookup cycle and then the write of the coming update cycle,
// which is a fill or else the update and retire of one entry. An
// invalidate's update clears its way's tag and sends a marker after the map
// requests queued before it, in place of a write-through.
module lookup_pipeline
  import resolver_pkg::*;
  import control_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                clk,
  input  logic                reset,
  output logic                lookup_slot,

  input  logic                insert_valid,
  input  logic                insert_trim,
  input  logic                insert_invalidate,
  input  logic [31:0]         insert_extent,
  input  logic [7:0]          insert_mask,
  input  logic [5:0]          insert_entry,
  input  logic                insert_chained,

  output logic                cache_read,
  output logic [7:0]          cache_set,
  output logic                cache_write_tag,
  output logic                cache_clear_tag,
  output logic                cache_write_entry,
  output logic [1:0]          cache_write_way,
  output logic [23:0]         cache_write_tag_value,
  output map_entry_t          cache_write_map_entry,
  input  tag_word_t [3:0]     cache_read_tags,
  input  map_entry_t [3:0]    cache_read_map_entries,

  output logic                plru_update,
  output logic [7:0]          plru_update_set,
  output logic [1:0]          plru_update_way,
  output logic [7:0]          plru_read_set,
  input  logic [2:0]          plru_read_bits,

  output logic                deliver_valid,
  output logic [5:0]          deliver_entry,
  output logic                deliver_found,
  output logic                deliver_cached,
  output logic [1:0]          deliver_way,
  output map_entry_t          deliver_map_entry,
  output logic                retire_valid,
  output logic [5:0]          retire_entry,
  output logic                retire_invalidate,
  output logic [7:0]          pin_query_set,
  input  logic [3:0]          pin_query_ways,
  input  logic [DEPTH-1:0]    update_wait,
  output logic [DEPTH-1:0]    update_read_select,
  input  map_entry_t          update_read_map_entry,
  input  logic [31:0]         update_read_extent,
  input  logic                update_read_trim,
  input  logic                update_read_invalidate,
  input  logic [7:0]          update_read_mask,
  input  logic                update_read_cached,
  input  logic [1:0]          update_read_way,

  output logic                lookup_hit_valid,
  output logic [5:0]          lookup_hit_entry,
  output logic [7:0]          lookup_hit_mask,
  output logic [7:0]          lookup_hit_valid_bitmap,
  output logic [7:0]          lookup_hit_second_bitmap,
  output logic [6:0]          lookup_hit_base_length,

  input  logic                fill_ready,
  input  logic [7:0]          fill_set,
  input  logic [5:0]          fill_entry,
  input  logic [31:0]         fill_extent,
  input  map_entry_t          fill_map_entry,
  output logic                fill_take,
  input  logic                request_room,
  output logic                write_through_valid,
  output logic [31:0]         write_through_extent,
  output map_entry_t          write_through_map_entry,
  output logic                marker_valid,

  output logic                invalidate_take,
  output logic [1:0]          invalidate_slot,
  output logic                invalidate_dropped,

  output logic                count_hit,
  output logic                count_miss
);

  logic             reset_q;
  logic             lookup_slot_q;

  logic             lookup_valid_q;
  logic [5:0]       lookup_entry_q;
  logic [31:0]      lookup_extent_q;
  logic [7:0]       lookup_mask_q;
  logic             lookup_trim_q;
  logic             lookup_invalidate_q;
  logic [3:0]       way_hit;
  logic [1:0]       hit_way;
  map_entry_t       hit_map_entry;

  logic             stage_lookup_q;
  logic             stage_fill_q;
  logic             stage_update_q;
  logic [5:0]       stage_entry_q;
  logic [31:0]      stage_extent_q;
  map_entry_t       stage_map_q;
  logic             stage_cached_q;
  logic [1:0]       stage_way_q;
  logic [7:0]       stage_mask_q;
  logic             stage_trim_q;
  logic             stage_invalidate_q;

  logic [3:0]       fill_pin;
  logic [3:0]       candidate_pins_q;
  logic [2:0]       candidate_tree_q;
  logic             result_same_set_q;
  logic [3:0]       result_pin;
  logic [3:0]       fill_pins;

  logic [DEPTH-1:0] update_candidates;
  logic [DEPTH-1:0] update_after_q;
  logic [DEPTH-1:0] update_rotated;
  logic [VECTOR_WIDTH-1:0] update_lowest;
  logic [VECTOR_WIDTH-1:0] update_rotated_lowest;
  logic [VECTOR_WIDTH-1:0] update_pick;
  logic             update_pick_valid_q;
  logic [DEPTH-1:0] update_pick_select_q;
  logic [5:0]       update_pick_entry_q;
  logic             take_update;
  logic             take_trim_hit;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Slot parity
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_slot_q <= 1'b0;
    end else begin
      lookup_slot_q <= !lookup_slot_q;
    end
  end

  assign lookup_slot = lookup_slot_q;

  // Lookup stage
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= insert_valid && !insert_chained;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      lookup_entry_q <= insert_entry;
      lookup_extent_q <= insert_extent;
      lookup_mask_q <= insert_mask;
      lookup_trim_q <= insert_trim;
      lookup_invalidate_q <= insert_invalidate;
    end
  end

  // Tag compare. A way that the fill of this cycle overwrites does not hit,
  // because the fill replaces the extent that the lookup found there.
  always_comb begin
    for (int way = 0; way < MAP_WAYS; way++) begin
      way_hit[way] = cache_read_tags[way].valid
                  && cache_read_tags[way].tag == lookup_extent_q[31:8]
                  && !(stage_fill_q && stage_cached_q && stage_way_q == 2'(way) && stage_extent_q[7:0] == lookup_extent_q[7:0]);
    end
  end

  always_comb begin
    hit_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};
    hit_map_entry = '0;
    for (int way = 0; way < MAP_WAYS; way++) begin
      hit_map_entry = hit_map_entry | ({64{way_hit[way]}} & cache_read_map_entries[way]);
    end
  end

  // Fill candidate. Its pins and tree bits are read in the update cycle
  // before the choice, and the fill written in that cycle counts as a pin
  // because it reaches the table only at the end of the cycle.
  assign pin_query_set = fill_set;
  assign plru_read_set = fill_set;
  assign fill_pin = (stage_fill_q && stage_cached_q && stage_extent_q[7:0] == fill_set) ? 4'(index_one_hot(6'(stage_way_q))) : 4'd0;

  // The compare stage's set is matched against the fill's a cycle early,
  // which keeps the 8-bit compare off the victim path. The fill's set holds
  // over that cycle, because the fill slot moves on only in lookup cycles.
  always_ff @(posedge clk) begin
    if (!lookup_slot_q) begin
      candidate_pins_q <= pin_query_ways | fill_pin;
      candidate_tree_q <= plru_read_bits;
      result_same_set_q <= lookup_extent_q[7:0] == fill_set;
    end
  end

  // A hit in the stage reaches the table only at the end of this cycle, so
  // its way counts as pinned here.
  assign result_pin = (stage_lookup_q && stage_cached_q && result_same_set_q) ? 4'(index_one_hot(6'(stage_way_q))) : 4'd0;
  assign fill_pins = candidate_pins_q | result_pin;

  // Update pick, without the retiring entry
  always_comb begin
    update_candidates = update_wait;
    if (stage_update_q) begin
      update_candidates = update_candidates & ~DEPTH'(index_one_hot(stage_entry_q));
    end
  end

  // Round robin from the entry updated last. A fixed order starves the high
  // entries while trims and completions fill every update cycle, and the
  // commands to their extents then pile up in chains behind them.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      update_after_q <= '0;
    end else if (take_update) begin
      update_after_q <= DEPTH'(above_lowest(VECTOR_WIDTH'(update_pick_select_q)));
    end
  end

  assign update_rotated = update_candidates & update_after_q;
  assign update_lowest = lowest_one(VECTOR_WIDTH'(update_candidates));
  assign update_rotated_lowest = lowest_one(VECTOR_WIDTH'(update_rotated));
  assign update_pick = (|update_rotated) ? update_rotated_lowest : update_lowest;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      update_pick_valid_q <= 1'b0;
    end else begin
      update_pick_valid_q <= !lookup_slot_q && (|update_candidates);
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_slot_q) begin
      update_pick_select_q <= update_pick[DEPTH-1:0];
      update_pick_entry_q <= one_hot_index(update_pick);
    end
  end

  assign update_read_select = update_pick_select_q;

  // Fills before updates
  assign fill_take = lookup_slot_q && fill_ready;
  assign take_update = lookup_slot_q && !fill_ready && update_pick_valid_q && request_room;

  // A trim that hits joins the update wait a cycle after the pick for the
  // coming update cycle was made. When that pick found nothing, the trim
  // takes the update cycle straight from the stage, which would otherwise
  // stay idle.
  assign take_trim_hit = stage_lookup_q && stage_cached_q && stage_trim_q
                      && !fill_ready && !update_pick_valid_q && request_room;

  // Stage register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_lookup_q <= 1'b0;
      stage_fill_q <= 1'b0;
      stage_update_q <= 1'b0;
    end else begin
      stage_lookup_q <= lookup_valid_q;
      stage_fill_q <= fill_take;
      stage_update_q <= take_update || take_trim_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid_q) begin
      stage_entry_q <= lookup_entry_q;
      stage_extent_q <= lookup_extent_q;
      stage_map_q <= hit_map_entry;
      stage_cached_q <= |way_hit;
      stage_way_q <= hit_way;
      stage_mask_q <= lookup_mask_q;
      stage_trim_q <= lookup_trim_q;
      stage_invalidate_q <= lookup_invalidate_q;
    end else if (fill_take) begin
      stage_entry_q <= fill_entry;
      stage_extent_q <= fill_extent;
      stage_map_q <= fill_map_entry;
      stage_cached_q <= !(&fill_pins);
      stage_way_q <= victim_way(candidate_tree_q, fill_pins);
      stage_invalidate_q <= 1'b0;
    end else if (take_update) begin
      stage_entry_q <= update_pick_entry_q;
      stage_extent_q <= update_read_extent;
      stage_map_q <= update_read_trim ? trimmed_entry(update_read_map_entry, update_read_mask) : update_read_map_entry;
      stage_cached_q <= update_read_cached;
      stage_way_q <= update_read_way;
      stage_invalidate_q <= update_read_invalidate;
    end else if (take_trim_hit) begin
      stage_map_q <= trimmed_entry(stage_map_q, stage_mask_q);
    end
  end

  // Bank access
  assign cache_read = insert_valid;
  assign cache_set = lookup_slot_q ? insert_extent[7:0] : stage_extent_q[7:0];
  assign cache_write_tag = (stage_fill_q || (stage_update_q && stage_invalidate_q)) && stage_cached_q;
  assign cache_clear_tag = stage_update_q && stage_invalidate_q;
  assign cache_write_entry = (stage_fill_q || (stage_update_q && !stage_invalidate_q)) && stage_cached_q;
  assign cache_write_way = stage_way_q;
  assign cache_write_tag_value = stage_extent_q[31:8];
  assign cache_write_map_entry = stage_map_q;

  // Table updates
  assign deliver_valid = stage_lookup_q || stage_fill_q;
  assign deliver_entry = stage_entry_q;
  assign deliver_found = stage_fill_q || stage_cached_q;
  assign deliver_cached = stage_cached_q;
  assign deliver_way = stage_way_q;
  assign deliver_map_entry = stage_map_q;
  assign retire_valid = stage_update_q;
  assign retire_entry = stage_entry_q;
  assign retire_invalidate = stage_update_q && stage_invalidate_q;

  // Hits to the action resolver
  assign lookup_hit_valid = stage_lookup_q && stage_cached_q && !stage_trim_q && !stage_invalidate_q;
  assign lookup_hit_entry = stage_entry_q;
  assign lookup_hit_mask = stage_mask_q;
  assign lookup_hit_valid_bitmap = stage_map_q.valid_bitmap;
  assign lookup_hit_second_bitmap = stage_map_q.second_bitmap;
  assign lookup_hit_base_length = stage_map_q.base_length;

  assign count_hit = stage_lookup_q && stage_cached_q;
  assign count_miss = stage_lookup_q && !stage_cached_q;

  // Pseudo-LRU updates, not by an invalidate's lookup
  assign plru_update = ((stage_lookup_q && !stage_invalidate_q) || stage_fill_q) && stage_cached_q;
  assign plru_update_set = stage_extent_q[7:0];
  assign plru_update_way = stage_way_q;

  // Write-through of every update but an invalidate's, which sends its marker
  assign write_through_valid = stage_update_q && !stage_invalidate_q;
  assign write_through_extent = stage_extent_q;
  assign write_through_map_entry = stage_map_q;
  assign marker_valid = stage_update_q && stage_invalidate_q;

  // An invalidate's answer slot learns in its update cycle whether a way is dropped
  assign invalidate_take = take_update && update_read_invalidate;
  assign invalidate_slot = update_read_mask[1:0];
  assign invalidate_dropped = update_read_cached;

  // Slot and fill invariants
  assert property (@(posedge clk) disable iff (reset_q) insert_valid |-> lookup_slot_q);
  assert property (@(posedge clk) disable iff (reset_q) (stage_fill_q || stage_update_q) |-> !lookup_slot_q);
  assert property (@(posedge clk) disable iff (reset_q) stage_lookup_q |-> lookup_slot_q);
  assert property (@(posedge clk) disable iff (reset_q) lookup_valid_q |-> $onehot0(way_hit));
  assert property (@(posedge clk) disable iff (reset_q) fill_take && !(&fill_pins) |-> !fill_pins[victim_way(candidate_tree_q, fill_pins)]);
  assert property (@(posedge clk) disable iff (reset_q) fill_take |-> fill_set == $past(fill_set));
  assert property (@(posedge clk) disable iff (reset_q) fill_take && stage_lookup_q |-> result_same_set_q == (stage_extent_q[7:0] == fill_set));

endmodule
