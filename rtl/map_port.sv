// Fetches and write-throughs leave through one in-order request queue, so a
// fetch never passes a write-through. Each fetch holds one of eight slots,
// which are allocated in order, and each response fills the oldest slot that
// has none. A slot is freed when the lookup pipeline takes its entry for the
// fill. An invalidate's marker passes through the queue like a request and is
// dropped at the port register, which tells that every request ahead of it
// has been handed over.
module map_port
  import resolver_pkg::*;
  import control_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             lookup_slot,

  output logic             map_req_valid,
  input  logic             map_req_ready,
  output logic [127:0]     map_req_data,
  input  logic             map_rsp_valid,
  output logic             map_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     map_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [DEPTH-1:0] fetch_wait,
  output logic [DEPTH-1:0] fetch_read_select,
  input  logic [31:0]      fetch_read_extent,
  output logic             fetch_start_valid,
  output logic [5:0]       fetch_start_entry,

  output logic             fill_ready,
  output logic [7:0]       fill_set,
  output logic [5:0]       fill_entry,
  output logic [31:0]      fill_extent,
  output map_entry_t       fill_map_entry,
  input  logic             fill_take,

  output logic             request_room,
  input  logic             write_through_valid,
  input  logic [31:0]      write_through_extent,
  input  map_entry_t       write_through_map_entry,
  input  logic             marker_valid,
  output logic             marker_done,

  output logic             error_response
);

  localparam int QUEUE_DEPTH = 4;

  logic             reset_q;
  logic             accept_q;

  logic             push;
  logic             push_write_through;
  logic             push_marker;
  logic             head_marker;
  logic [31:0]      push_extent;
  map_entry_t       push_map_entry;
  logic             pop;
  logic             bypass;
  logic             output_load;
  logic             output_fill;
  logic [2:0]       queue_count_q;
  logic [1:0]       queue_write_q;
  logic [1:0]       queue_read_q;
  logic             queue_write_through [QUEUE_DEPTH];
  logic             queue_marker [QUEUE_DEPTH];
  logic [31:0]      queue_extent [QUEUE_DEPTH];
  map_entry_t       queue_map_entry [QUEUE_DEPTH];
  logic [2:0]       occupancy;
  logic             request_valid_q;
  logic [1:0]       request_kind_q;
  logic [31:0]      request_extent_q;
  map_entry_t       request_map_entry_q;
  logic             request_clk;

  logic [VECTOR_WIDTH-1:0] fetch_lowest;
  logic             fetch_pick_valid_q;
  logic [DEPTH-1:0] fetch_pick_select_q;
  logic [5:0]       fetch_pick_entry_q;

  logic [2:0]       allocate_pointer_q;
  logic [2:0]       response_pointer_q;
  logic [2:0]       head_pointer_q;
  logic [2:0]       head_next;
  logic [7:0]       head_set_q;
  logic             head_ready_q;
  logic [3:0]       allocated_q;
  logic [3:0]       outstanding_q;
  logic [FETCH_SLOTS-1:0] slot_responded_q;
  logic [5:0]       slot_entry [FETCH_SLOTS];
  logic [31:0]      slot_extent [FETCH_SLOTS];
  map_entry_t       slot_map_entry [FETCH_SLOTS];
  logic             response_valid_q;
  map_entry_t       response_map_entry_q;
  logic             response_clk;
  logic             response_store;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Responses are always taken
  always_ff @(posedge clk) begin
    accept_q <= !reset_q;
  end

  assign map_rsp_ready = accept_q;

  // Request queue. Fetches push in lookup cycles and write-throughs and
  // markers in update cycles, so there is at most one push a cycle.
  assign push = fetch_start_valid || write_through_valid || marker_valid;
  assign push_write_through = write_through_valid;
  assign push_marker = marker_valid;
  assign push_extent = write_through_valid ? write_through_extent : fetch_read_extent;
  assign push_map_entry = write_through_valid ? write_through_map_entry : '0;
  assign pop = request_valid_q && map_req_ready;
  assign output_fill = queue_count_q != 3'd0 || push;
  assign output_load = (!request_valid_q || pop) && output_fill;
  assign bypass = push && queue_count_q == 3'd0 && (!request_valid_q || pop);
  assign occupancy = queue_count_q + 3'(request_valid_q);

  // A write-through or marker is chosen a cycle before its push, in which a
  // fetch may still take a place, so the update asks for two free places.
  assign request_room = occupancy <= 3'(QUEUE_DEPTH - 1);

  // Every push is written into the free place at the write pointer, which
  // moves only when the push is not bypassed, so that map_req_ready reaches
  // no clock gate.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        store;
    logic        entry_clk;
    logic        write_through_q;
    logic        marker_q;
    logic [31:0] extent_q;
    map_entry_t  map_entry_q;

    assign store = push && queue_write_q == 2'(k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_through_q <= push_write_through;
      marker_q <= push_marker;
      extent_q <= push_extent;
      map_entry_q <= push_map_entry;
    end

    assign queue_write_through[k] = write_through_q;
    assign queue_marker[k] = marker_q;
    assign queue_extent[k] = extent_q;
    assign queue_map_entry[k] = map_entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_count_q <= 3'd0;
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
    end else begin
      if (push && !bypass) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (output_load && queue_count_q != 3'd0) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(push && !bypass) - 3'(output_load && queue_count_q != 3'd0);
    end
  end

  // Port register. A marker that would load it is dropped instead. The
  // drop is told a cycle later, because it follows map_req_ready, whose
  // budget leaves too little time to reach the answer slots.
  assign head_marker = queue_count_q != 3'd0 ? queue_marker[queue_read_q] : push_marker;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      marker_done <= 1'b0;
    end else begin
      marker_done <= output_load && head_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid_q <= 1'b0;
    end else if (!request_valid_q || pop) begin
      request_valid_q <= (queue_count_q != 3'd0 || push) && !head_marker;
    end
  end

  // The gate opens whenever a request is on hand, and the register holds
  // while one waits for map_req_ready, so that the port reaches no gate.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (output_fill),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (output_load) begin
      if (queue_count_q != 3'd0) begin
        request_kind_q <= queue_write_through[queue_read_q] ? MAP_REQUEST_WRITE_THROUGH : MAP_REQUEST_FETCH;
        request_extent_q <= queue_extent[queue_read_q];
        request_map_entry_q <= queue_map_entry[queue_read_q];
      end else begin
        request_kind_q <= push_write_through ? MAP_REQUEST_WRITE_THROUGH : MAP_REQUEST_FETCH;
        request_extent_q <= push_extent;
        request_map_entry_q <= push_map_entry;
      end
    end
  end

  assign map_req_valid = request_valid_q;
  assign map_req_data = {request_kind_q, 30'd0, request_extent_q, request_map_entry_q};

  // Fetch pick and request
  assign fetch_lowest = lowest_one(VECTOR_WIDTH'(fetch_wait));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fetch_pick_valid_q <= 1'b0;
    end else begin
      fetch_pick_valid_q <= !lookup_slot && (|fetch_wait);
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_slot) begin
      fetch_pick_select_q <= fetch_lowest[DEPTH-1:0];
      fetch_pick_entry_q <= one_hot_index(fetch_lowest);
    end
  end

  assign fetch_read_select = fetch_pick_select_q;
  assign fetch_start_valid = fetch_pick_valid_q && allocated_q != 4'(FETCH_SLOTS) && occupancy != 3'(QUEUE_DEPTH + 1);
  assign fetch_start_entry = fetch_pick_entry_q;

  // Response port register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= map_rsp_valid && accept_q;
    end
  end

  // Loaded in every accepting cycle, so that map_rsp_valid reaches no clock gate
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (accept_q),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_map_entry_q <= map_rsp_data[63:0];
  end

  // A response with no fetch outstanding is dropped
  assign response_store = response_valid_q && outstanding_q != 4'd0;
  assign error_response = response_valid_q && outstanding_q == 4'd0;

  // Fetch slots
  for (genvar k = 0; k < FETCH_SLOTS; k++) begin : g_slot
    logic       allocate_here;
    logic       store_here;
    logic       allocate_clk;
    logic       store_clk;
    logic [5:0] entry_q;
    logic [31:0] extent_q;
    map_entry_t map_entry_q;

    assign allocate_here = fetch_start_valid && allocate_pointer_q == 3'(k);
    assign store_here = response_store && response_pointer_q == 3'(k);

    clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      entry_q <= fetch_pick_entry_q;
      extent_q <= fetch_read_extent;
    end

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_here),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      map_entry_q <= response_map_entry_q;
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        slot_responded_q[k] <= 1'b0;
      end else if (store_here) begin
        slot_responded_q[k] <= 1'b1;
      end else if (fill_take && head_pointer_q == 3'(k)) begin
        slot_responded_q[k] <= 1'b0;
      end
    end

    assign slot_entry[k] = entry_q;
    assign slot_extent[k] = extent_q;
    assign slot_map_entry[k] = map_entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      allocate_pointer_q <= 3'd0;
      response_pointer_q <= 3'd0;
      head_pointer_q <= 3'd0;
      allocated_q <= 4'd0;
      outstanding_q <= 4'd0;
    end else begin
      if (fetch_start_valid) begin
        allocate_pointer_q <= allocate_pointer_q + 3'd1;
      end
      if (response_store) begin
        response_pointer_q <= response_pointer_q + 3'd1;
      end
      head_pointer_q <= head_next;
      allocated_q <= allocated_q + 4'(fetch_start_valid) - 4'(fill_take);
      outstanding_q <= outstanding_q + 4'(fetch_start_valid) - 4'(response_store);
    end
  end

  // Oldest slot for the fill. Its set and ready bit have registers of their
  // own, because the set addresses the tree bits and the ready bit steers
  // the whole stage register of the lookup pipeline.
  assign head_next = head_pointer_q + 3'(fill_take);

  always_ff @(posedge clk) begin
    if (fetch_start_valid && allocate_pointer_q == head_next) begin
      head_set_q <= fetch_read_extent[7:0];
    end else begin
      head_set_q <= slot_extent[head_next][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_ready_q <= 1'b0;
    end else begin
      head_ready_q <= slot_responded_q[head_next] || (response_store && response_pointer_q == head_next);
    end
  end

  assign fill_set = head_set_q;
  assign fill_ready = head_ready_q;
  assign fill_entry = slot_entry[head_pointer_q];
  assign fill_extent = slot_extent[head_pointer_q];
  assign fill_map_entry = slot_map_entry[head_pointer_q];

  assert property (@(posedge clk) disable iff (reset_q) $onehot0({fetch_start_valid, write_through_valid, marker_valid}));
  assert property (@(posedge clk) disable iff (reset_q) push |-> occupancy != 3'(QUEUE_DEPTH + 1) || pop);
  assert property (@(posedge clk) disable iff (reset_q) fill_take |-> allocated_q != 4'd0);
  assert property (@(posedge clk) disable iff (reset_q) allocated_q != 4'd0 |-> fill_set == fill_extent[7:0]);
  assert property (@(posedge clk) disable iff (reset_q) fill_ready == slot_responded_q[head_pointer_q]);

endmodule
