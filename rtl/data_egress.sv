// Engine data port: the staged beats of each handed-over write, in order.
// Writes are taken in the order of their descriptor handshakes. Their sectors
// are found in the slot table one ahead of the sector being read, and each
// beat is requested as soon as it is staged. A credit count keeps no more
// beats in flight than the output buffer and the port register can hold, so
// eng_data_tready may drop in any cycle. The credit count sees each handshake
// a cycle late, from registers at the pin, and the buffer has one entry more
// to cover that cycle.
module data_egress
  import resolver_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          handover_valid,
  input  logic [5:0]                    handover_entry,
  input  logic [7:0]                    handover_mask,

  input  logic [STAGING_SLOTS-1:0]      slot_busy,
  input  logic [STAGING_SLOTS-1:0][5:0] slot_owner,
  input  logic [STAGING_SLOTS-1:0][2:0] slot_ordinal,
  input  logic [STAGING_SLOTS-1:0][7:0] slot_written,

  output logic                          read_valid,
  input  logic                          read_ready,
  output logic [2:0]                    read_slot,
  output logic [6:0]                    read_beat,
  output logic                          read_last,

  input  logic                          merge_valid,
  input  logic [255:0]                  merge_data,
  input  logic                          merge_last,

  output logic                          eng_data_tvalid,
  input  logic                          eng_data_tready,
  output logic [255:0]                  eng_data_tdata,
  output logic                          eng_data_tlast
);

  // Seven cycles from a request to the port register, that register, and
  // the cycle in which the handshake is registered
  localparam int BUFFER_DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'(BUFFER_DEPTH + 1);

  logic                          reset_q;

  logic [DEPTH-1:0][5:0]         write_entry;
  logic [DEPTH-1:0][3:0]         write_sectors;
  logic [5:0]                    write_head;
  logic [5:0]                    write_tail;
  logic [6:0]                    write_count;
  logic [3:0]                    handover_sectors;

  logic [5:0]                    lookup_entry;
  logic [3:0]                    lookup_sectors;
  logic [2:0]                    lookup_ordinal;
  logic [STAGING_SLOTS-1:0]      lookup_match;
  logic [2:0]                    lookup_slot;
  logic                          lookup_last;
  logic                          lookup_push;

  logic [1:0][2:0]               sector_slot;
  logic [1:0]                    sector_last;
  logic                          sector_head;
  logic [1:0]                    sector_count;
  logic [2:0]                    head_slot;
  logic                          beat_staged;
  logic                          request;
  logic                          sector_done;
  logic [3:0]                    in_flight;
  logic                          tready_q;
  logic                          tvalid_q;
  logic                          transfer_q;

  logic [BUFFER_DEPTH-1:0]       buffer_clk;
  logic [BUFFER_DEPTH-1:0][255:0] buffer_data;
  logic [BUFFER_DEPTH-1:0]       buffer_last;
  logic [2:0]                    buffer_head;
  logic [2:0]                    buffer_tail;
  logic [3:0]                    buffer_count;
  logic                          buffer_empty;
  logic                          buffer_push;
  logic                          buffer_pop;

  logic [255:0]                  head_data;
  logic                          head_last;
  logic                          output_clk;
  logic                          output_load;
  logic                          output_fill;
  logic                          output_next;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Handed-over writes
  always_comb begin
    handover_sectors = '0;
    for (int i = 0; i < SECTORS_PER_EXTENT; i++) begin
      handover_sectors = handover_sectors + 4'(handover_mask[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (handover_valid) begin
      write_entry[write_tail] <= handover_entry;
      write_sectors[write_tail] <= handover_sectors;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (handover_valid) begin
        write_tail <= (write_tail == 6'(DEPTH - 1)) ? 6'd0 : write_tail + 6'd1;
      end
      if (lookup_push && lookup_last) begin
        write_head <= (write_head == 6'(DEPTH - 1)) ? 6'd0 : write_head + 6'd1;
      end
      write_count <= write_count + 7'(handover_valid) - 7'(lookup_push && lookup_last);
    end
  end

  // Slot lookup, one sector ahead
  always_comb begin
    lookup_entry = '0;
    lookup_sectors = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (write_head == 6'(i)) begin
        lookup_entry = write_entry[i];
        lookup_sectors = write_sectors[i];
      end
    end
  end

  assign lookup_last = (4'(lookup_ordinal) == lookup_sectors - 4'd1);

  always_comb begin
    lookup_slot = '0;
    for (int s = 0; s < STAGING_SLOTS; s++) begin
      lookup_match[s] = slot_busy[s] && (slot_owner[s] == lookup_entry) && (slot_ordinal[s] == lookup_ordinal);
      if (lookup_match[s]) begin
        lookup_slot = 3'(s);
      end
    end
  end

  assign lookup_push = (write_count != '0) && (lookup_match != '0) && (sector_count != 2'd2);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_ordinal <= '0;
    end else if (lookup_push) begin
      lookup_ordinal <= lookup_last ? 3'd0 : lookup_ordinal + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_push) begin
      sector_slot[sector_head ^ sector_count[0]] <= lookup_slot;
      sector_last[sector_head ^ sector_count[0]] <= lookup_last;
    end
  end

  // Beat requests
  assign head_slot = sector_slot[sector_head];
  assign beat_staged = (slot_written[head_slot] > {1'b0, read_beat});
  assign read_valid = (sector_count != '0) && beat_staged && (in_flight != CREDITS);
  assign read_slot = head_slot;
  assign read_last = sector_last[sector_head] && (read_beat == 7'(BEATS_PER_SECTOR - 1));
  assign request = read_valid && read_ready;
  assign sector_done = request && (read_beat == 7'(BEATS_PER_SECTOR - 1));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sector_head <= 1'b0;
      sector_count <= '0;
      read_beat <= '0;
    end else begin
      if (sector_done) begin
        sector_head <= !sector_head;
      end
      sector_count <= sector_count + 2'(lookup_push) - 2'(sector_done);
      if (request) begin
        read_beat <= read_beat + 7'd1;
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    tready_q <= eng_data_tready;
    tvalid_q <= eng_data_tvalid;
  end

  assign transfer_q = tvalid_q && tready_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(request) - 4'(transfer_q);
    end
  end

  // Output buffer
  assign output_load = !eng_data_tvalid || eng_data_tready;
  assign buffer_empty = (buffer_count == '0);
  assign buffer_pop = output_load && !buffer_empty;
  assign buffer_push = merge_valid && !(output_load && buffer_empty);
  assign output_fill = buffer_pop || (output_load && merge_valid);
  assign output_next = !buffer_empty || merge_valid;

  // Every beat is written at the tail, which moves only when the beat is not
  // bypassed, so that eng_data_tready reaches no clock gate.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (merge_valid && buffer_tail == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    logic [255:0] entry_data;
    logic         entry_last;

    always_ff @(posedge buffer_clk[i]) begin
      entry_data <= merge_data;
      entry_last <= merge_last;
    end

    assign buffer_data[i] = entry_data;
    assign buffer_last[i] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_tail + 3'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_head + 3'd1;
      end
      buffer_count <= buffer_count + 4'(buffer_push) - 4'(buffer_pop);
    end
  end

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_head == 3'(i)) begin
        head_data = buffer_data[i];
        head_last = buffer_last[i];
      end
    end
  end

  // Port register. The gate opens whenever a beat is on hand, and the
  // register holds while one waits for eng_data_tready, so that the
  // port reaches no gate.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_next),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      if (buffer_empty) begin
        eng_data_tdata <= merge_data;
        eng_data_tlast <= merge_last;
      end else begin
        eng_data_tdata <= head_data;
        eng_data_tlast <= head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      eng_data_tvalid <= 1'b0;
    end else if (output_load) begin
      eng_data_tvalid <= output_fill;
    end
  end

  // Invariants
  writes_no_overflow: assert property (@(posedge clk) disable iff (reset_q) !handover_valid || (write_count < 7'(DEPTH)));
  buffer_no_overflow: assert property (@(posedge clk) disable iff (reset_q) !buffer_push || (buffer_count < 4'(BUFFER_DEPTH)));
  credits_cover_beats: assert property (@(posedge clk) disable iff (reset_q) buffer_count + 4'(eng_data_tvalid) <= in_flight);
  lookup_unique: assert property (@(posedge clk) disable iff (reset_q) (write_count == '0) || ((lookup_match & (lookup_match - 1'b1)) == '0));

endmodule
