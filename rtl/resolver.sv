// Compressed-extent overwrite resolver.
// Commands take an overlap entry, look up their extent in the map cache and
// are resolved into engine descriptors in command order; write data wait in
// the staging buffer and follow their descriptor. The top holds the reset
// synchronizer, the reset pipeline and the gating of the handshake outputs.
module resolver
  import resolver_pkg::*;
#(
  parameter int OVERLAP_DEPTH = 35
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [127:0] host_cmd_data,

  input  logic         host_wdata_tvalid,
  output logic         host_wdata_tready,
  input  logic [255:0] host_wdata_tdata,
  input  logic         host_wdata_tlast,

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [63:0]  host_rsp_data,

  output logic         map_req_valid,
  input  logic         map_req_ready,
  output logic [127:0] map_req_data,
  input  logic         map_rsp_valid,
  output logic         map_rsp_ready,
  input  logic [127:0] map_rsp_data,

  output logic         eng_desc_valid,
  input  logic         eng_desc_ready,
  output logic [127:0] eng_desc_data,

  output logic         eng_data_tvalid,
  input  logic         eng_data_tready,
  output logic [255:0] eng_data_tdata,
  output logic         eng_data_tlast,

  input  logic         eng_cpl_valid,
  output logic         eng_cpl_ready,
  input  logic [63:0]  eng_cpl_data,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int DEPTH = OVERLAP_DEPTH;

  // Reset
  logic reset_n_sync;
  logic reset_stage;
  logic reset_stage_q;
  logic ready_q;
  logic port_enable;
  logic sweep_done;

  reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_stage <= !reset_n_sync;
    reset_stage_q <= reset_stage;
  end

  always_ff @(posedge clk) begin
    if (reset_stage_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= sweep_done;
    end
  end

  // The synchronizer's output drops every handshake output as soon as rst_n falls.
  assign port_enable = reset_n_sync && ready_q;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Ungated handshake outputs
  logic host_cmd_ready_unit;
  logic host_wdata_tready_unit;
  logic host_rsp_valid_unit;
  logic map_req_valid_unit;
  logic map_rsp_ready_unit;
  logic eng_desc_valid_unit;
  logic eng_data_tvalid_unit;
  logic eng_cpl_ready_unit;

  assign host_cmd_ready = host_cmd_ready_unit && port_enable;
  assign host_wdata_tready = host_wdata_tready_unit && port_enable;
  assign host_rsp_valid = host_rsp_valid_unit && port_enable;
  assign map_req_valid = map_req_valid_unit && port_enable;
  assign map_rsp_ready = map_rsp_ready_unit && port_enable;
  assign eng_desc_valid = eng_desc_valid_unit && port_enable;
  assign eng_data_tvalid = eng_data_tvalid_unit && port_enable;
  assign eng_cpl_ready = eng_cpl_ready_unit && port_enable;

  // Handshakes as the units see them, gated by the registered enable alone so
  // that the synchronizer's asynchronous assertion reaches no flop. A transfer
  // that a unit counts in the cycles before its reset stage acts is cleared by
  // that reset, and the neighbour saw the ready or valid output low.
  logic host_cmd_valid_seen;
  logic host_wdata_tvalid_seen;
  logic host_rsp_ready_seen;
  logic map_req_ready_seen;
  logic map_rsp_valid_seen;
  logic eng_desc_ready_seen;
  logic eng_data_tready_seen;
  logic eng_cpl_valid_seen;

  assign host_cmd_valid_seen = host_cmd_valid && ready_q;
  assign host_wdata_tvalid_seen = host_wdata_tvalid && ready_q;
  assign host_rsp_ready_seen = host_rsp_ready && ready_q;
  assign map_req_ready_seen = map_req_ready && ready_q;
  assign map_rsp_valid_seen = map_rsp_valid && ready_q;
  assign eng_desc_ready_seen = eng_desc_ready && ready_q;
  assign eng_data_tready_seen = eng_data_tready && ready_q;
  assign eng_cpl_valid_seen = eng_cpl_valid && ready_q;

  // Command ingress to overlap table
  logic        lookup_slot;
  logic        entry_available;
  logic [5:0]  insert_entry;
  logic        insert_valid;
  logic        insert_trim;
  logic        insert_invalidate;
  logic [31:0] insert_extent;
  logic [7:0]  insert_mask;
  logic [15:0] insert_command_id;
  logic        insert_chained;
  logic [7:0]  entries_in_use;

  // Configuration packets
  logic         packet_valid;
  logic         packet_ready;
  logic [127:0] packet_data;

  // Data group handshake
  logic             write_accept_valid;
  logic [5:0]       write_accept_entry;
  logic [7:0]       write_accept_mask;
  logic             pass_request_valid;
  logic [5:0]       pass_request_entry;
  logic [DEPTH-1:0] pass_request_older;
  logic             pass_grant;
  logic             descriptor_push_valid;
  logic [127:0]     descriptor_push_data;

  // Counters
  logic count_write;
  logic count_trim;
  logic count_hit;
  logic count_miss;
  logic count_release_miss;
  logic error_completion;
  logic error_response;
  logic error_framing;
  logic [3:0] overlay_threshold;
  logic [6:0] split_threshold;

  // Lookup pipeline to overlap table
  logic             deliver_valid;
  logic [5:0]       deliver_entry;
  logic             deliver_found;
  logic             deliver_cached;
  logic [1:0]       deliver_way;
  map_entry_t       deliver_map_entry;
  logic             retire_valid;
  logic [5:0]       retire_entry;
  logic             retire_invalidate;
  logic [7:0]       pin_query_set;
  logic [3:0]       pin_query_ways;
  logic [DEPTH-1:0] update_wait;
  logic [DEPTH-1:0] update_read_select;
  map_entry_t       update_read_map_entry;
  logic [31:0]      update_read_extent;
  logic             update_read_trim;
  logic             update_read_invalidate;
  logic [7:0]       update_read_mask;
  logic             update_read_cached;
  logic [1:0]       update_read_way;

  // Map port to overlap table
  logic [DEPTH-1:0] fetch_wait;
  logic [DEPTH-1:0] fetch_read_select;
  logic [31:0]      fetch_read_extent;
  logic             fetch_start_valid;
  logic [5:0]       fetch_start_entry;

  // Action resolver to overlap table
  logic [DEPTH-1:0] action_wait;
  logic [DEPTH-1:0] action_read_select;
  logic [7:0]       action_read_mask;
  logic [7:0]       action_read_valid_bitmap;
  logic [7:0]       action_read_second_bitmap;
  logic [6:0]       action_read_base_length;
  logic             action_valid;
  logic [5:0]       action_entry;
  logic [1:0]       action_code;
  logic [7:0]       action_new_valid_bitmap;
  logic [7:0]       action_new_second_bitmap;

  // Issue stage to overlap table
  logic [DEPTH-1:0] issue_wait;
  logic [DEPTH-1:0] issue_read_select;
  logic [1:0]       issue_read_action;
  logic [15:0]      issue_read_command_id;
  logic [7:0]       issue_read_mask;
  logic [31:0]      issue_read_extent;
  map_entry_t       issue_read_map_entry;
  logic             issue_valid;
  logic [5:0]       issue_entry;

  // Completion handler to overlap table
  logic [DEPTH-1:0] completion_wait;
  logic             completion_valid;
  logic [5:0]       completion_entry;
  logic [33:0]      completion_flash_address;
  logic [6:0]       completion_base_length;
  logic [6:0]       completion_second_length;

  // Lookup pipeline to map cache
  logic             cache_read;
  logic [7:0]       cache_set;
  logic             cache_write_tag;
  logic             cache_clear_tag;
  logic             cache_write_entry;
  logic [1:0]       cache_write_way;
  logic [23:0]      cache_write_tag_value;
  map_entry_t       cache_write_map_entry;
  tag_word_t [3:0]  cache_read_tags;
  map_entry_t [3:0] cache_read_map_entries;
  logic             plru_update;
  logic [7:0]       plru_update_set;
  logic [1:0]       plru_update_way;
  logic [7:0]       plru_read_set;
  logic [2:0]       plru_read_bits;

  // Lookup pipeline, map port and action resolver
  logic             lookup_hit_valid;
  logic [5:0]       lookup_hit_entry;
  logic [7:0]       lookup_hit_mask;
  logic [7:0]       lookup_hit_valid_bitmap;
  logic [7:0]       lookup_hit_second_bitmap;
  logic [6:0]       lookup_hit_base_length;
  logic             fill_ready;
  logic [7:0]       fill_set;
  logic [5:0]       fill_entry;
  logic [31:0]      fill_extent;
  map_entry_t       fill_map_entry;
  logic             fill_take;
  logic             request_room;
  logic             write_through_valid;
  logic [31:0]      write_through_extent;
  map_entry_t       write_through_map_entry;
  logic             marker_valid;
  logic             marker_done;

  // Invalidate answers
  logic             invalidate_slot_free;
  logic [1:0]       invalidate_free_slot;
  logic             invalidate_accept;
  logic             invalidate_take;
  logic [1:0]       invalidate_slot;
  logic             invalidate_dropped;

  // Staging
  logic                          claim_valid;
  logic [2:0]                    claim_slot;
  logic [5:0]                    claim_entry;
  logic [2:0]                    claim_ordinal;
  logic [STAGING_SLOTS-1:0]      slot_busy;
  logic [STAGING_SLOTS-1:0][5:0] slot_owner;
  logic [STAGING_SLOTS-1:0][2:0] slot_ordinal;
  logic [STAGING_SLOTS-1:0][7:0] slot_written;
  logic                          slot_release;
  logic                          beat_valid;
  logic [2:0]                    beat_slot;
  logic [6:0]                    beat_index;
  logic [255:0]                  beat_data;
  logic                          read_valid;
  logic                          read_ready;
  logic [2:0]                    read_slot;
  logic [6:0]                    read_beat;
  logic                          read_last;
  logic                          merge_valid;
  logic [255:0]                  merge_data;
  logic                          merge_last;
  logic                          handover_valid;
  logic [5:0]                    handover_entry;
  logic [7:0]                    handover_mask;

  // Sensor
  logic       sensor_request_valid;
  logic       sensor_request_ready;
  logic       sensor_request_select;
  logic       sensor_result_valid;
  logic [9:0] sensor_result_value;
  logic       sensor_clk;
  logic       sensor_start;
  logic       sensor_select;
  logic [9:0] sensor_result;
  logic       sensor_done;

  // Commands
  command_ingress u_command_ingress (
    .clk                (clk),
    .reset              (reset_stage),
    .scan_en            (scan_en),
    .lookup_slot        (lookup_slot),
    .host_cmd_valid     (host_cmd_valid_seen),
    .host_cmd_ready     (host_cmd_ready_unit),
    .host_cmd_data      (host_cmd_data),
    .entry_available    (entry_available),
    .insert_entry       (insert_entry),
    .insert_valid       (insert_valid),
    .insert_trim        (insert_trim),
    .insert_invalidate  (insert_invalidate),
    .insert_extent      (insert_extent),
    .insert_mask        (insert_mask),
    .insert_command_id  (insert_command_id),
    .invalidate_slot_free (invalidate_slot_free),
    .invalidate_slot    (invalidate_free_slot),
    .invalidate_accept  (invalidate_accept),
    .packet_valid       (packet_valid),
    .packet_ready       (packet_ready),
    .packet_data        (packet_data),
    .write_accept_valid (write_accept_valid),
    .write_accept_entry (write_accept_entry),
    .write_accept_mask  (write_accept_mask),
    .count_write        (count_write),
    .count_trim         (count_trim)
  );

  overlap_table #(
    .DEPTH (DEPTH)
  ) u_overlap_table (
    .clk                       (clk),
    .reset                     (reset_stage),
    .scan_en                   (scan_en),
    .insert_valid              (insert_valid),
    .insert_trim               (insert_trim),
    .insert_invalidate         (insert_invalidate),
    .insert_extent             (insert_extent),
    .insert_mask               (insert_mask),
    .insert_command_id         (insert_command_id),
    .entry_available           (entry_available),
    .insert_entry              (insert_entry),
    .insert_chained            (insert_chained),
    .entries_in_use            (entries_in_use),
    .deliver_valid             (deliver_valid),
    .deliver_entry             (deliver_entry),
    .deliver_found             (deliver_found),
    .deliver_cached            (deliver_cached),
    .deliver_way               (deliver_way),
    .deliver_map_entry         (deliver_map_entry),
    .retire_valid              (retire_valid),
    .retire_entry              (retire_entry),
    .retire_invalidate         (retire_invalidate),
    .count_release_miss        (count_release_miss),
    .pin_query_set             (pin_query_set),
    .pin_query_ways            (pin_query_ways),
    .fetch_wait                (fetch_wait),
    .fetch_read_select         (fetch_read_select),
    .fetch_read_extent         (fetch_read_extent),
    .fetch_start_valid         (fetch_start_valid),
    .fetch_start_entry         (fetch_start_entry),
    .action_wait               (action_wait),
    .action_read_select        (action_read_select),
    .action_read_mask          (action_read_mask),
    .action_read_valid_bitmap  (action_read_valid_bitmap),
    .action_read_second_bitmap (action_read_second_bitmap),
    .action_read_base_length   (action_read_base_length),
    .action_valid              (action_valid),
    .action_entry              (action_entry),
    .action_code               (action_code),
    .action_new_valid_bitmap   (action_new_valid_bitmap),
    .action_new_second_bitmap  (action_new_second_bitmap),
    .issue_wait                (issue_wait),
    .issue_read_select         (issue_read_select),
    .issue_read_action         (issue_read_action),
    .issue_read_command_id     (issue_read_command_id),
    .issue_read_mask           (issue_read_mask),
    .issue_read_extent         (issue_read_extent),
    .issue_read_map_entry      (issue_read_map_entry),
    .issue_valid               (issue_valid),
    .issue_entry               (issue_entry),
    .completion_wait           (completion_wait),
    .completion_valid          (completion_valid),
    .completion_entry          (completion_entry),
    .completion_flash_address  (completion_flash_address),
    .completion_base_length    (completion_base_length),
    .completion_second_length  (completion_second_length),
    .update_wait               (update_wait),
    .update_read_select        (update_read_select),
    .update_read_map_entry     (update_read_map_entry),
    .update_read_extent        (update_read_extent),
    .update_read_trim          (update_read_trim),
    .update_read_invalidate    (update_read_invalidate),
    .update_read_mask          (update_read_mask),
    .update_read_cached        (update_read_cached),
    .update_read_way           (update_read_way)
  );

  lookup_pipeline #(
    .DEPTH (DEPTH)
  ) u_lookup_pipeline (
    .clk                      (clk),
    .reset                    (reset_stage),
    .lookup_slot              (lookup_slot),
    .insert_valid             (insert_valid),
    .insert_trim              (insert_trim),
    .insert_invalidate        (insert_invalidate),
    .insert_extent            (insert_extent),
    .insert_mask              (insert_mask),
    .insert_entry             (insert_entry),
    .insert_chained           (insert_chained),
    .cache_read               (cache_read),
    .cache_set                (cache_set),
    .cache_write_tag          (cache_write_tag),
    .cache_clear_tag          (cache_clear_tag),
    .cache_write_entry        (cache_write_entry),
    .cache_write_way          (cache_write_way),
    .cache_write_tag_value    (cache_write_tag_value),
    .cache_write_map_entry    (cache_write_map_entry),
    .cache_read_tags          (cache_read_tags),
    .cache_read_map_entries   (cache_read_map_entries),
    .plru_update              (plru_update),
    .plru_update_set          (plru_update_set),
    .plru_update_way          (plru_update_way),
    .plru_read_set            (plru_read_set),
    .plru_read_bits           (plru_read_bits),
    .deliver_valid            (deliver_valid),
    .deliver_entry            (deliver_entry),
    .deliver_found            (deliver_found),
    .deliver_cached           (deliver_cached),
    .deliver_way              (deliver_way),
    .deliver_map_entry        (deliver_map_entry),
    .retire_valid             (retire_valid),
    .retire_entry             (retire_entry),
    .retire_invalidate        (retire_invalidate),
    .pin_query_set            (pin_query_set),
    .pin_query_ways           (pin_query_ways),
    .update_wait              (update_wait),
    .update_read_select       (update_read_select),
    .update_read_map_entry    (update_read_map_entry),
    .update_read_extent       (update_read_extent),
    .update_read_trim         (update_read_trim),
    .update_read_invalidate   (update_read_invalidate),
    .update_read_mask         (update_read_mask),
    .update_read_cached       (update_read_cached),
    .update_read_way          (update_read_way),
    .lookup_hit_valid         (lookup_hit_valid),
    .lookup_hit_entry         (lookup_hit_entry),
    .lookup_hit_mask          (lookup_hit_mask),
    .lookup_hit_valid_bitmap  (lookup_hit_valid_bitmap),
    .lookup_hit_second_bitmap (lookup_hit_second_bitmap),
    .lookup_hit_base_length   (lookup_hit_base_length),
    .fill_ready               (fill_ready),
    .fill_set                 (fill_set),
    .fill_entry               (fill_entry),
    .fill_extent              (fill_extent),
    .fill_map_entry           (fill_map_entry),
    .fill_take                (fill_take),
    .request_room             (request_room),
    .write_through_valid      (write_through_valid),
    .write_through_extent     (write_through_extent),
    .write_through_map_entry  (write_through_map_entry),
    .marker_valid             (marker_valid),
    .invalidate_take          (invalidate_take),
    .invalidate_slot          (invalidate_slot),
    .invalidate_dropped       (invalidate_dropped),
    .count_hit                (count_hit),
    .count_miss               (count_miss)
  );

  map_cache u_map_cache (
    .clk                    (clk),
    .reset                  (reset_stage),
    .scan_en                (scan_en),
    .cache_read             (cache_read),
    .cache_set              (cache_set),
    .cache_write_tag        (cache_write_tag),
    .cache_clear_tag        (cache_clear_tag),
    .cache_write_entry      (cache_write_entry),
    .cache_write_way        (cache_write_way),
    .cache_write_tag_value  (cache_write_tag_value),
    .cache_write_map_entry  (cache_write_map_entry),
    .cache_read_tags        (cache_read_tags),
    .cache_read_map_entries (cache_read_map_entries),
    .plru_update            (plru_update),
    .plru_update_set        (plru_update_set),
    .plru_update_way        (plru_update_way),
    .plru_read_set          (plru_read_set),
    .plru_read_bits         (plru_read_bits),
    .sweep_done             (sweep_done)
  );

  map_port #(
    .DEPTH (DEPTH)
  ) u_map_port (
    .clk                     (clk),
    .reset                   (reset_stage),
    .scan_en                 (scan_en),
    .lookup_slot             (lookup_slot),
    .map_req_valid           (map_req_valid_unit),
    .map_req_ready           (map_req_ready_seen),
    .map_req_data            (map_req_data),
    .map_rsp_valid           (map_rsp_valid_seen),
    .map_rsp_ready           (map_rsp_ready_unit),
    .map_rsp_data            (map_rsp_data),
    .fetch_wait              (fetch_wait),
    .fetch_read_select       (fetch_read_select),
    .fetch_read_extent       (fetch_read_extent),
    .fetch_start_valid       (fetch_start_valid),
    .fetch_start_entry       (fetch_start_entry),
    .fill_ready              (fill_ready),
    .fill_set                (fill_set),
    .fill_entry              (fill_entry),
    .fill_extent             (fill_extent),
    .fill_map_entry          (fill_map_entry),
    .fill_take               (fill_take),
    .request_room            (request_room),
    .write_through_valid     (write_through_valid),
    .write_through_extent    (write_through_extent),
    .write_through_map_entry (write_through_map_entry),
    .marker_valid            (marker_valid),
    .marker_done             (marker_done),
    .error_response          (error_response)
  );

  action_resolver #(
    .DEPTH (DEPTH)
  ) u_action_resolver (
    .clk                       (clk),
    .reset                     (reset_stage),
    .lookup_slot               (lookup_slot),
    .lookup_hit_valid          (lookup_hit_valid),
    .lookup_hit_entry          (lookup_hit_entry),
    .lookup_hit_mask           (lookup_hit_mask),
    .lookup_hit_valid_bitmap   (lookup_hit_valid_bitmap),
    .lookup_hit_second_bitmap  (lookup_hit_second_bitmap),
    .lookup_hit_base_length    (lookup_hit_base_length),
    .action_wait               (action_wait),
    .action_read_select        (action_read_select),
    .action_read_mask          (action_read_mask),
    .action_read_valid_bitmap  (action_read_valid_bitmap),
    .action_read_second_bitmap (action_read_second_bitmap),
    .action_read_base_length   (action_read_base_length),
    .overlay_threshold         (overlay_threshold),
    .split_threshold           (split_threshold),
    .action_valid              (action_valid),
    .action_entry              (action_entry),
    .action_code               (action_code),
    .action_new_valid_bitmap   (action_new_valid_bitmap),
    .action_new_second_bitmap  (action_new_second_bitmap)
  );

  issue_stage #(
    .DEPTH (DEPTH)
  ) u_issue_stage (
    .clk                   (clk),
    .reset                 (reset_stage),
    .scan_en               (scan_en),
    .insert_valid          (insert_valid),
    .insert_trim           (insert_trim),
    .insert_invalidate     (insert_invalidate),
    .insert_entry          (insert_entry),
    .issue_wait            (issue_wait),
    .issue_read_select     (issue_read_select),
    .issue_read_action     (issue_read_action),
    .issue_read_command_id (issue_read_command_id),
    .issue_read_mask       (issue_read_mask),
    .issue_read_extent     (issue_read_extent),
    .issue_read_map_entry  (issue_read_map_entry),
    .issue_valid           (issue_valid),
    .issue_entry           (issue_entry),
    .pass_request_valid    (pass_request_valid),
    .pass_request_entry    (pass_request_entry),
    .pass_request_older    (pass_request_older),
    .pass_grant            (pass_grant),
    .descriptor_push_valid (descriptor_push_valid),
    .descriptor_push_data  (descriptor_push_data)
  );

  completion_handler #(
    .DEPTH (DEPTH)
  ) u_completion_handler (
    .clk                      (clk),
    .reset                    (reset_stage),
    .scan_en                  (scan_en),
    .eng_cpl_valid            (eng_cpl_valid_seen),
    .eng_cpl_ready            (eng_cpl_ready_unit),
    .eng_cpl_data             (eng_cpl_data),
    .completion_wait          (completion_wait),
    .completion_valid         (completion_valid),
    .completion_entry         (completion_entry),
    .completion_flash_address (completion_flash_address),
    .completion_base_length   (completion_base_length),
    .completion_second_length (completion_second_length),
    .error_completion         (error_completion)
  );

  // Write data and staging
  write_ingress #(
    .DEPTH (DEPTH)
  ) u_write_ingress (
    .clk                (clk),
    .reset              (reset_stage),
    .scan_en            (scan_en),
    .host_wdata_tvalid  (host_wdata_tvalid_seen),
    .host_wdata_tready  (host_wdata_tready_unit),
    .host_wdata_tdata   (host_wdata_tdata),
    .host_wdata_tlast   (host_wdata_tlast),
    .write_accept_valid (write_accept_valid),
    .write_accept_entry (write_accept_entry),
    .write_accept_mask  (write_accept_mask),
    .pass_request_valid (pass_request_valid),
    .pass_request_entry (pass_request_entry),
    .pass_request_older (pass_request_older),
    .pass_grant         (pass_grant),
    .error_framing      (error_framing),
    .claim_valid        (claim_valid),
    .claim_slot         (claim_slot),
    .claim_entry        (claim_entry),
    .claim_ordinal      (claim_ordinal),
    .slot_busy          (slot_busy),
    .slot_release       (slot_release),
    .beat_valid         (beat_valid),
    .beat_slot          (beat_slot),
    .beat_index         (beat_index),
    .beat_data          (beat_data)
  );

  staging_buffer u_staging_buffer (
    .clk           (clk),
    .reset         (reset_stage),
    .scan_en       (scan_en),
    .claim_valid   (claim_valid),
    .claim_slot    (claim_slot),
    .claim_entry   (claim_entry),
    .claim_ordinal (claim_ordinal),
    .slot_busy     (slot_busy),
    .slot_owner    (slot_owner),
    .slot_ordinal  (slot_ordinal),
    .slot_written  (slot_written),
    .slot_release  (slot_release),
    .beat_valid    (beat_valid),
    .beat_slot     (beat_slot),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_slot     (read_slot),
    .read_beat     (read_beat),
    .read_last     (read_last),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data),
    .merge_last    (merge_last)
  );

  // Descriptors and engine data
  descriptor_queue u_descriptor_queue (
    .clk                   (clk),
    .reset                 (reset_stage),
    .scan_en               (scan_en),
    .descriptor_push_valid (descriptor_push_valid),
    .descriptor_push_data  (descriptor_push_data),
    .eng_desc_valid        (eng_desc_valid_unit),
    .eng_desc_ready        (eng_desc_ready_seen),
    .eng_desc_data         (eng_desc_data),
    .handover_valid        (handover_valid),
    .handover_entry        (handover_entry),
    .handover_mask         (handover_mask)
  );

  data_egress #(
    .DEPTH (DEPTH)
  ) u_data_egress (
    .clk             (clk),
    .reset           (reset_stage),
    .scan_en         (scan_en),
    .handover_valid  (handover_valid),
    .handover_entry  (handover_entry),
    .handover_mask   (handover_mask),
    .slot_busy       (slot_busy),
    .slot_owner      (slot_owner),
    .slot_ordinal    (slot_ordinal),
    .slot_written    (slot_written),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .read_last       (read_last),
    .merge_valid     (merge_valid),
    .merge_data      (merge_data),
    .merge_last      (merge_last),
    .eng_data_tvalid (eng_data_tvalid_unit),
    .eng_data_tready (eng_data_tready_seen),
    .eng_data_tdata  (eng_data_tdata),
    .eng_data_tlast  (eng_data_tlast)
  );

  // Registers and sensor
  config_registers #(
    .DEPTH (DEPTH)
  ) u_config_registers (
    .clk                   (clk),
    .reset                 (reset_stage),
    .scan_en               (scan_en),
    .packet_valid          (packet_valid),
    .packet_ready          (packet_ready),
    .packet_data           (packet_data),
    .host_rsp_valid        (host_rsp_valid_unit),
    .host_rsp_ready        (host_rsp_ready_seen),
    .host_rsp_data         (host_rsp_data),
    .overlay_threshold     (overlay_threshold),
    .split_threshold       (split_threshold),
    .count_write           (count_write),
    .count_trim            (count_trim),
    .count_hit             (count_hit),
    .count_miss            (count_miss),
    .count_release_miss    (count_release_miss),
    .error_completion      (error_completion),
    .error_response        (error_response),
    .error_framing         (error_framing),
    .entries_in_use        (entries_in_use),
    .invalidate_accept     (invalidate_accept),
    .invalidate_command_id (insert_command_id),
    .invalidate_slot_free  (invalidate_slot_free),
    .invalidate_free_slot  (invalidate_free_slot),
    .invalidate_take       (invalidate_take),
    .invalidate_slot       (invalidate_slot),
    .invalidate_dropped    (invalidate_dropped),
    .invalidate_effect     (marker_done),
    .sensor_request_valid  (sensor_request_valid),
    .sensor_request_ready  (sensor_request_ready),
    .sensor_request_select (sensor_request_select),
    .sensor_result_valid   (sensor_result_valid),
    .sensor_result         (sensor_result_value)
  );

  sensor_interface u_sensor_interface (
    .clk            (clk),
    .reset          (reset_stage),
    .request_valid  (sensor_request_valid),
    .request_ready  (sensor_request_ready),
    .request_select (sensor_request_select),
    .result_valid   (sensor_result_valid),
    .result_value   (sensor_result_value),
    .sensor_clk     (sensor_clk),
    .sensor_start   (sensor_start),
    .sensor_select  (sensor_select),
    .sensor_result  (sensor_result),
    .sensor_done    (sensor_done)
  );

  thermal_voltage_sensor u_sensor (
    .clk    (sensor_clk),
    .start  (sensor_start),
    .select (sensor_select),
    .result (sensor_result),
    .done   (sensor_done)
  );

endmodule
