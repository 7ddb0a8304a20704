// Write data port, staging slot claims and the issue reservation.
// Accepted writes are kept in acceptance order, which is the order of their
// data. Each sector claims a staging slot by the reservation rule, at most one
// sector ahead of the sector being received, and the port offers beats only
// for sectors that hold a slot. A write may pass older unissued writes when
// their sectors without a slot, one slot of its own and one spare slot fit,
// judged from a sum registered in the cycle before.
module write_ingress
  import resolver_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     host_wdata_tvalid,
  output logic                     host_wdata_tready,
  input  logic [255:0]             host_wdata_tdata,
  input  logic                     host_wdata_tlast,

  input  logic                     write_accept_valid,
  input  logic [5:0]               write_accept_entry,
  input  logic [7:0]               write_accept_mask,

  input  logic                     pass_request_valid,
  input  logic [5:0]               pass_request_entry,
  input  logic [DEPTH-1:0]         pass_request_older,
  output logic                     pass_grant,

  output logic                     error_framing,

  output logic                     claim_valid,
  output logic [2:0]               claim_slot,
  output logic [5:0]               claim_entry,
  output logic [2:0]               claim_ordinal,
  input  logic [STAGING_SLOTS-1:0] slot_busy,
  input  logic                     slot_release,

  output logic                     beat_valid,
  output logic [2:0]               beat_slot,
  output logic [6:0]               beat_index,
  output logic [255:0]             beat_data
);

  localparam int TREE_LEVELS = 6;
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

  logic                            reset_q;

  logic [DEPTH-1:0][5:0]           order_entry;
  logic [5:0]                      order_head;
  logic [5:0]                      order_tail;
  logic [6:0]                      order_count;
  logic [5:0]                      order_next;
  logic                            head_valid;
  logic                            head_advance;
  logic                            order_push;
  logic                            order_pop;

  logic [DEPTH-1:0][3:0]           unstaged;
  logic [DEPTH-1:0]                reserved;
  logic [DEPTH-1:0]                own_reserved;
  logic [DEPTH-1:0]                issued;
  logic [3:0]                      accept_sectors;

  logic [3:0]                      claimed_slots;
  logic [3:0]                      reserved_slots;
  logic [3:0]                      headroom;

  logic [5:0]                      claim_write;
  logic [DEPTH-1:0]                claim_select;
  logic [DEPTH-1:0]                passer_select;
  logic [3:0]                      claim_unstaged;
  logic                            claim_issued;
  logic                            claim_older;
  logic [3:0]                      passer_sectors;
  logic                            passer_held;
  logic                            claim_covered;
  logic                            claim_allowed;
  logic                            claim_fire;
  logic                            claim_last;
  logic [2:0]                      claim_ordinal_q;
  logic [2:0]                      free_slot;

  logic [1:0][2:0]                 sector_slot;
  logic [1:0]                      sector_last;
  logic                            sector_head;
  logic [1:0]                      sector_count;
  logic                            sector_done;
  logic [6:0]                      receive_beat;
  logic                            expected_last;

  logic [8:0]                      offer_credit;
  logic [8:0]                      offer_credit_next;
  logic                            tready_q;
  logic                            offered_q;
  logic                            tvalid_q;
  logic                            port_clk;
  logic [255:0]                    port_data;
  logic                            port_last;

  logic [DEPTH-1:0]                older_open;
  logic [TREE_LEVELS:0][TREE_LEAVES-1:0][8:0] tree;
  logic [8:0]                      older_sectors;
  logic                            claim_in_older;
  logic                            passer_claimed;
  logic [3:0]                      passer_unstaged;
  logic                            passer_own;
  logic                            claim_penalty;
  logic [4:0]                      allowance;
  logic [8:0]                      older_sectors_q;
  logic [5:0]                      request_entry_q;
  logic [DEPTH-1:0]                request_older_q;
  logic                            request_valid_q;
  logic                            request_stable;
  logic                            in_order;
  logic                            passing;
  logic [3:0]                      reserve_added;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Sectors of an accepted write
  always_comb begin
    accept_sectors = '0;
    for (int i = 0; i < SECTORS_PER_EXTENT; i++) begin
      accept_sectors = accept_sectors + 4'(write_accept_mask[i]);
    end
  end

  // Acceptance order
  // The oldest write with sectors to place sits in its own register, so the
  // claim path starts at a register.
  assign head_advance = !head_valid || (claim_fire && claim_last);
  assign order_pop = head_advance && (order_count != '0);
  assign order_push = write_accept_valid && !(head_advance && order_count == '0);

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_tail] <= write_accept_entry;
    end
  end

  always_comb begin
    order_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (order_head == 6'(i)) begin
        order_next = order_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (order_push) begin
        order_tail <= (order_tail == 6'(DEPTH - 1)) ? 6'd0 : order_tail + 6'd1;
      end
      if (order_pop) begin
        order_head <= (order_head == 6'(DEPTH - 1)) ? 6'd0 : order_head + 6'd1;
      end
      order_count <= order_count + 7'(order_push) - 7'(order_pop);
      if (head_advance) begin
        head_valid <= (order_count != '0) || write_accept_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      claim_write <= order_next;
    end else if (head_advance) begin
      claim_write <= write_accept_entry;
    end
  end

  // Entry selects
  always_comb begin
    claim_unstaged = '0;
    passer_sectors = '0;
    for (int e = 0; e < DEPTH; e++) begin
      claim_select[e] = (claim_write == 6'(e));
      passer_select[e] = (pass_request_entry == 6'(e));
      claim_unstaged = claim_unstaged | (claim_select[e] ? unstaged[e] : 4'd0);
      passer_sectors = passer_sectors | (passer_select[e] ? unstaged[e] : 4'd0);
    end
  end

  assign claim_older = |(claim_select & older_open);
  assign passer_held = |(passer_select & (reserved | own_reserved));

  // Slot claim for the next sector on the input
  assign claim_covered = |(claim_select & (reserved | own_reserved));
  assign claim_issued = |(claim_select & issued);
  assign claim_last = (claim_unstaged == 4'd1);
  assign headroom = 4'(STAGING_SLOTS) - claimed_slots - reserved_slots;

  always_comb begin
    if (claim_covered) begin
      claim_allowed = 1'b1;
    end else if (claim_issued) begin
      claim_allowed = (headroom >= 4'd1);
    end else begin
      claim_allowed = (headroom >= 4'd2);
    end
  end

  assign claim_fire = head_valid && (sector_count != 2'd2) && claim_allowed;

  always_comb begin
    free_slot = '0;
    for (int s = STAGING_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  assign claim_valid = claim_fire;
  assign claim_slot = free_slot;
  assign claim_entry = claim_write;
  assign claim_ordinal = claim_ordinal_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      claim_ordinal_q <= '0;
    end else if (claim_fire) begin
      claim_ordinal_q <= claim_last ? 3'd0 : claim_ordinal_q + 3'd1;
    end
  end

  // Issue check
  // The claim of this cycle is taken to come first, so the check sees the
  // slot counts and sector counts after it. A passing write is judged by the
  // sum of the cycle before, which can only have fallen since while the
  // request is unchanged and its older mask has only lost bits. The
  // reservation itself adds the exact sum of the grant cycle.
  assign older_open = pass_request_older & ~issued & ~reserved;
  assign claim_in_older = claim_fire && claim_older;
  assign passer_claimed = claim_fire && (claim_write == pass_request_entry);
  assign passer_unstaged = passer_sectors - 4'(passer_claimed);
  assign passer_own = !passer_held && (passer_unstaged != '0);
  assign claim_penalty = claim_fire && !claim_covered && !claim_in_older;

  always_comb begin
    tree = '0;
    for (int e = 0; e < DEPTH; e++) begin
      tree[0][e] = older_open[e] ? 9'(unstaged[e]) : 9'd0;
    end
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      for (int i = 0; i < (TREE_LEAVES >> level); i++) begin
        tree[level][i] = tree[level-1][2*i] + tree[level-1][2*i+1];
      end
    end
  end

  assign older_sectors = tree[TREE_LEVELS][0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= pass_request_valid && !pass_grant;
    end
  end

  always_ff @(posedge clk) begin
    older_sectors_q <= older_sectors;
    request_entry_q <= pass_request_entry;
    request_older_q <= pass_request_older;
  end

  assign request_stable = request_valid_q
                       && (pass_request_entry == request_entry_q)
                       && ((pass_request_older & ~request_older_q) == '0);
  assign allowance = 5'(headroom) - 5'd1 - 5'(passer_own) - 5'(claim_penalty);
  assign in_order = (pass_request_older == '0);
  assign pass_grant = pass_request_valid && (in_order || (request_stable && !allowance[4] && older_sectors_q <= 9'(allowance[3:0])));
  assign passing = pass_grant && !in_order;

  // A grant implies that the sum fits in the headroom, so four bits hold it
  assign reserve_added = older_sectors[3:0] - 4'(claim_in_older) + 4'(passer_own);

  // Slot counts
  always_ff @(posedge clk) begin
    if (reset_q) begin
      claimed_slots <= '0;
      reserved_slots <= '0;
    end else begin
      claimed_slots <= claimed_slots + 4'(claim_fire) - 4'(slot_release);
      reserved_slots <= reserved_slots - 4'(claim_fire && claim_covered) + (passing ? reserve_added : 4'd0);
    end
  end

  // Per-entry state
  // Every field is written when the entry is accepted, and nothing reads an
  // entry before that, so the fields need no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_accept_valid && write_accept_entry == 6'(e)) begin
        unstaged[e] <= accept_sectors;
        reserved[e] <= 1'b0;
        own_reserved[e] <= 1'b0;
        issued[e] <= 1'b0;
      end else begin
        if (claim_fire && claim_write == 6'(e)) begin
          unstaged[e] <= unstaged[e] - 4'd1;
          own_reserved[e] <= 1'b0;
        end
        if (pass_grant && pass_request_entry == 6'(e)) begin
          issued[e] <= 1'b1;
          own_reserved[e] <= passing && passer_own;
        end
        if (passing && older_open[e]) begin
          reserved[e] <= 1'b1;
        end
      end
    end
  end

  // Claimed sectors in input order
  always_ff @(posedge clk) begin
    if (claim_fire) begin
      sector_slot[sector_head ^ sector_count[0]] <= free_slot;
      sector_last[sector_head ^ sector_count[0]] <= claim_last;
    end
  end

  assign sector_done = beat_valid && (receive_beat == 7'(BEATS_PER_SECTOR - 1));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sector_head <= 1'b0;
      sector_count <= '0;
      receive_beat <= '0;
    end else begin
      if (sector_done) begin
        sector_head <= !sector_head;
      end
      sector_count <= sector_count + 2'(claim_fire) - 2'(sector_done);
      if (beat_valid) begin
        receive_beat <= receive_beat + 7'd1;
      end
    end
  end

  // Beat offers
  // Every offer is counted as taken, and one that found no beat is given back
  // a cycle later, so tready needs no logic behind the input pins.
  assign offer_credit_next = offer_credit
                           + (claim_fire ? 9'(BEATS_PER_SECTOR) : 9'd0)
                           - 9'(tready_q)
                           + 9'(offered_q && !tvalid_q);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      offer_credit <= '0;
      tready_q <= 1'b0;
      offered_q <= 1'b0;
      tvalid_q <= 1'b0;
    end else begin
      offer_credit <= offer_credit_next;
      tready_q <= (offer_credit_next != '0);
      offered_q <= tready_q;
      tvalid_q <= host_wdata_tvalid;
    end
  end

  assign host_wdata_tready = tready_q;

  // Port register
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (tready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= host_wdata_tdata;
    port_last <= host_wdata_tlast;
  end

  assign beat_valid = tvalid_q && offered_q;
  assign beat_slot = sector_slot[sector_head];
  assign beat_index = receive_beat;
  assign beat_data = port_data;

  // Framing check against the sector mask
  assign expected_last = sector_last[sector_head] && (receive_beat == 7'(BEATS_PER_SECTOR - 1));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      error_framing <= 1'b0;
    end else begin
      error_framing <= beat_valid && (port_last != expected_last);
    end
  end

  // Invariants
  function automatic logic [3:0] count_busy(input logic [STAGING_SLOTS-1:0] busy);
    count_busy = '0;
    for (int s = 0; s < STAGING_SLOTS; s++) begin
      count_busy = count_busy + 4'(busy[s]);
    end
  endfunction

  reserve_within_free: assert property (@(posedge clk) disable iff (reset_q) claimed_slots + reserved_slots <= 4'(STAGING_SLOTS));
  reserve_not_negative: assert property (@(posedge clk) disable iff (reset_q) !(claim_fire && claim_covered) || (reserved_slots != '0));
  claimed_matches_slots: assert property (@(posedge clk) disable iff (reset_q) claimed_slots == count_busy(slot_busy));
  order_no_overflow: assert property (@(posedge clk) disable iff (reset_q) !order_push || (order_count < 7'(DEPTH)));
  reserve_exact_fits: assert property (@(posedge clk) disable iff (reset_q) !passing || (older_sectors <= older_sectors_q));
  beat_has_slot: assert property (@(posedge clk) disable iff (reset_q) !beat_valid || (sector_count != '0));

endmodule
