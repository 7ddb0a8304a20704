// Internal types and helpers of the control units
package control_pkg;

  import resolver_pkg::*;

  // One-hot entry state, so that each wait vector comes straight from flops
  typedef struct packed {
    logic chained;
    logic lookup;
    logic fetch_wait;
    logic fetching;
    logic action;
    logic resolved;
    logic issued;
    logic update;
  } entry_state_t;

  localparam entry_state_t STATE_IDLE = '0;
  localparam entry_state_t STATE_CHAINED = '{chained: 1'b1, default: 1'b0};
  localparam entry_state_t STATE_LOOKUP = '{lookup: 1'b1, default: 1'b0};
  localparam entry_state_t STATE_FETCH_WAIT = '{fetch_wait: 1'b1, default: 1'b0};
  localparam entry_state_t STATE_FETCHING = '{fetching: 1'b1, default: 1'b0};
  localparam entry_state_t STATE_ACTION = '{action: 1'b1, default: 1'b0};
  localparam entry_state_t STATE_RESOLVED = '{resolved: 1'b1, default: 1'b0};
  localparam entry_state_t STATE_ISSUED = '{issued: 1'b1, default: 1'b0};
  localparam entry_state_t STATE_UPDATE = '{update: 1'b1, default: 1'b0};

  // Widest entry vector that the helpers take
  localparam int VECTOR_WIDTH = 64;

  // Lowest set bit as a one-hot vector
  function automatic logic [VECTOR_WIDTH-1:0] lowest_one(input logic [VECTOR_WIDTH-1:0] vector);
    logic [VECTOR_WIDTH-1:0] below;
    below = vector << 1;
    for (int span = 1; span < VECTOR_WIDTH; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  // Every bit above the lowest set bit
  function automatic logic [VECTOR_WIDTH-1:0] above_lowest(input logic [VECTOR_WIDTH-1:0] vector);
    logic [VECTOR_WIDTH-1:0] above;
    above = vector << 1;
    for (int span = 1; span < VECTOR_WIDTH; span = span * 2) begin
      above = above | (above << span);
    end
    return above;
  endfunction

  function automatic logic [5:0] one_hot_index(input logic [VECTOR_WIDTH-1:0] one_hot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < VECTOR_WIDTH; i++) begin
      index = index | ({6{one_hot[i]}} & 6'(i));
    end
    return index;
  endfunction

  function automatic logic [VECTOR_WIDTH-1:0] index_one_hot(input logic [5:0] index);
    return VECTOR_WIDTH'(1) << index;
  endfunction

  // Map entry after a trim
  function automatic map_entry_t trimmed_entry(input map_entry_t entry, input logic [7:0] mask);
    map_entry_t result;
    result = entry;
    result.valid_bitmap = entry.valid_bitmap & ~mask;
    result.second_bitmap = entry.second_bitmap & ~mask;
    if (result.valid_bitmap == 8'd0) begin
      result = '0;
    end
    return result;
  endfunction

  // Victim from the tree bits. Bit 0 points to the older pair, and bits 1
  // and 2 to the older way within the low and the high pair.
  function automatic logic [1:0] victim_way(input logic [2:0] tree, input logic [3:0] pinned);
    logic high_pair;
    logic low_way;
    logic high_way;
    if (tree[0]) begin
      high_pair = !(pinned[2] && pinned[3]);
    end else begin
      high_pair = pinned[0] && pinned[1];
    end
    low_way = tree[1] ? !pinned[1] : pinned[0];
    high_way = tree[2] ? !pinned[3] : pinned[2];
    return high_pair ? {1'b1, high_way} : {1'b0, low_way};
  endfunction

endpackage
