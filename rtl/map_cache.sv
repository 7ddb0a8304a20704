// The map cache has a tag bank and an entry bank for each of its four ways,
// and keeps the tree pseudo-LRU bits of every set in flops. After reset it
// clears the valid bit of every tag word and the tree bits of every set, one
// set per cycle, and then raises sweep_done. Tag words are written only by
// fills, by invalidates (valid bit cleared) and by the sweep.
module map_cache
  import resolver_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             cache_read,
  input  logic [7:0]       cache_set,
  input  logic             cache_write_tag,
  input  logic             cache_clear_tag,
  input  logic             cache_write_entry,
  input  logic [1:0]       cache_write_way,
  input  logic [23:0]      cache_write_tag_value,
  input  map_entry_t       cache_write_map_entry,
  output tag_word_t [3:0]  cache_read_tags,
  output map_entry_t [3:0] cache_read_map_entries,

  input  logic             plru_update,
  input  logic [7:0]       plru_update_set,
  input  logic [1:0]       plru_update_way,
  input  logic [7:0]       plru_read_set,
  output logic [2:0]       plru_read_bits,

  output logic             sweep_done
);

  logic       reset_q;
  logic       sweep_active_q;
  logic [7:0] sweep_set_q;
  logic       sweep_done_q;
  logic [7:0] address;
  logic [3:0] tag_enable;
  logic [3:0] tag_write;
  logic [3:0] entry_enable;
  logic [3:0] entry_write;
  tag_word_t  tag_write_word;
  logic [2:0] tree_q [MAP_SETS];

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Tag sweep
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sweep_active_q <= 1'b1;
      sweep_set_q <= 8'd0;
      sweep_done_q <= 1'b0;
    end else if (sweep_active_q) begin
      sweep_set_q <= sweep_set_q + 8'd1;
      if (sweep_set_q == 8'hff) begin
        sweep_active_q <= 1'b0;
        sweep_done_q <= 1'b1;
      end
    end
  end

  assign sweep_done = sweep_done_q;

  // Bank controls
  assign address = sweep_active_q ? sweep_set_q : cache_set;

  always_comb begin
    tag_write_word.valid = !sweep_active_q && !cache_clear_tag;
    tag_write_word.unused = 7'd0;
    tag_write_word.tag = cache_write_tag_value;
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_write[way] = sweep_active_q || (cache_write_tag && cache_write_way == 2'(way));
      tag_enable[way] = tag_write[way] || cache_read;
      entry_write[way] = cache_write_entry && cache_write_way == 2'(way);
      entry_enable[way] = entry_write[way] || cache_read;
    end
  end

  // Banks
  sram_256x32 u_tag_way0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (tag_enable[0]),
    .write_enable (tag_write[0]),
    .address      (address),
    .write_data   (tag_write_word),
    .read_data    (cache_read_tags[0])
  );

  sram_256x32 u_tag_way1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (tag_enable[1]),
    .write_enable (tag_write[1]),
    .address      (address),
    .write_data   (tag_write_word),
    .read_data    (cache_read_tags[1])
  );

  sram_256x32 u_tag_way2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (tag_enable[2]),
    .write_enable (tag_write[2]),
    .address      (address),
    .write_data   (tag_write_word),
    .read_data    (cache_read_tags[2])
  );

  sram_256x32 u_tag_way3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (tag_enable[3]),
    .write_enable (tag_write[3]),
    .address      (address),
    .write_data   (tag_write_word),
    .read_data    (cache_read_tags[3])
  );

  sram_256x64 u_entry_way0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (entry_enable[0]),
    .write_enable (entry_write[0]),
    .address      (address),
    .write_data   (cache_write_map_entry),
    .read_data    (cache_read_map_entries[0])
  );

  sram_256x64 u_entry_way1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (entry_enable[1]),
    .write_enable (entry_write[1]),
    .address      (address),
    .write_data   (cache_write_map_entry),
    .read_data    (cache_read_map_entries[1])
  );

  sram_256x64 u_entry_way2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (entry_enable[2]),
    .write_enable (entry_write[2]),
    .address      (address),
    .write_data   (cache_write_map_entry),
    .read_data    (cache_read_map_entries[2])
  );

  sram_256x64 u_entry_way3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (entry_enable[3]),
    .write_enable (entry_write[3]),
    .address      (address),
    .write_data   (cache_write_map_entry),
    .read_data    (cache_read_map_entries[3])
  );

  // Pseudo-LRU bits, pointed away from the way used
  for (genvar set = 0; set < MAP_SETS; set++) begin : g_tree
    always_ff @(posedge clk) begin
      if (sweep_active_q && sweep_set_q == 8'(set)) begin
        tree_q[set] <= 3'd0;
      end else if (plru_update && plru_update_set == 8'(set)) begin
        tree_q[set][0] <= !plru_update_way[1];
        if (plru_update_way[1]) begin
          tree_q[set][2] <= !plru_update_way[0];
        end else begin
          tree_q[set][1] <= !plru_update_way[0];
        end
      end
    end
  end

  assign plru_read_bits = tree_q[plru_read_set];

  // Banks idle during the sweep
  assert property (@(posedge clk) disable iff (reset_q) sweep_active_q |-> !cache_read && !cache_write_tag && !cache_write_entry);

endmodule
