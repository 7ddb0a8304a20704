// Descriptor queue ahead of the engine's descriptor port.
// Two 128x64 register files hold the low and high halves of up to 128 queued
// descriptors. A descriptor that finds the queue empty goes straight into the
// eng_desc register. Queued descriptors are read one cycle ahead into a
// prefetch register, and every handshake is passed to the data egress.
module descriptor_queue
  import resolver_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         descriptor_push_valid,
  input  logic [127:0] descriptor_push_data,

  output logic         eng_desc_valid,
  input  logic         eng_desc_ready,
  output logic [127:0] eng_desc_data,

  output logic         handover_valid,
  output logic [5:0]   handover_entry,
  output logic [7:0]   handover_mask
);

  logic         reset_q;

  logic [6:0]   write_address;
  logic [6:0]   read_address;
  logic [7:0]   stored;
  logic         store;
  logic         fetch;
  logic         read_enable;
  logic         fetch_q;
  logic [127:0] fetch_data;

  logic         prefetch_clk;
  logic         prefetch_valid;
  logic [127:0] prefetch_data;
  logic         prefetch_load;

  logic         output_clk;
  logic         output_load;
  logic         output_fill;
  logic         output_next;
  logic         leaving;
  logic         bypass;
  logic [1:0]   occupied;
  logic [1:0]   held;

  descriptor_t  descriptor_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Queue memories
  regfile_128x64 u_queue_low (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (fetch_data[63:0]),
    .write_enable  (descriptor_push_valid),
    .write_address (write_address),
    .write_data    (descriptor_push_data[63:0])
  );

  regfile_128x64 u_queue_high (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (fetch_data[127:64]),
    .write_enable  (descriptor_push_valid),
    .write_address (write_address),
    .write_data    (descriptor_push_data[127:64])
  );

  // Order of the way out: output register, prefetch, fetch in flight, queue
  assign leaving = eng_desc_valid && eng_desc_ready;
  assign output_load = !eng_desc_valid || eng_desc_ready;
  assign bypass = descriptor_push_valid && output_load && !prefetch_valid && !fetch_q && (stored == '0);
  assign store = descriptor_push_valid && !bypass;

  // A fetch is started only if its data will find room a cycle later
  assign occupied = 2'(eng_desc_valid) + 2'(prefetch_valid) + 2'(fetch_q);
  assign held = occupied - 2'(leaving);
  assign fetch = (stored != '0) && (held <= 2'd1);

  // Every push is written and the head word is read whenever a fetch may
  // follow, so that eng_desc_ready reaches no macro pin. A bypassed
  // descriptor leaves its copy in the free word that the next push takes,
  // and a read without a fetch is not used.
  assign read_enable = (stored != '0) && (occupied <= 2'd2);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      fetch_q <= 1'b0;
    end else begin
      if (store) begin
        write_address <= write_address + 7'd1;
      end
      if (fetch) begin
        read_address <= read_address + 7'd1;
      end
      stored <= stored + 8'(store) - 8'(fetch);
      fetch_q <= fetch;
    end
  end

  // Prefetch register. Every fetched word is loaded, so that eng_desc_ready
  // reaches no clock gate. A word that goes straight on to the port register
  // leaves prefetch_valid low.
  assign prefetch_load = fetch_q && (prefetch_valid || !output_load);

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (fetch_q),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_data <= fetch_data;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      prefetch_valid <= 1'b0;
    end else if (output_load || fetch_q) begin
      prefetch_valid <= prefetch_load;
    end
  end

  // Port register. The gate opens whenever a descriptor is on hand, and the
  // register holds while one waits for eng_desc_ready, so that the
  // port reaches no gate.
  assign output_fill = output_load && (prefetch_valid || fetch_q || bypass);
  assign output_next = prefetch_valid || fetch_q || descriptor_push_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_next),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      if (prefetch_valid) begin
        descriptor_q <= prefetch_data;
      end else if (fetch_q) begin
        descriptor_q <= fetch_data;
      end else begin
        descriptor_q <= descriptor_push_data;
      end
    end
  end

  assign eng_desc_data = descriptor_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      eng_desc_valid <= 1'b0;
    end else if (output_load) begin
      eng_desc_valid <= output_fill;
    end
  end

  // Handover to the data egress
  always_ff @(posedge clk) begin
    if (reset_q) begin
      handover_valid <= 1'b0;
    end else begin
      handover_valid <= leaving;
    end
  end

  always_ff @(posedge clk) begin
    if (leaving) begin
      handover_entry <= descriptor_q.entry;
      handover_mask <= descriptor_q.sector_mask;
    end
  end

  // Invariants
  queue_no_overflow: assert property (@(posedge clk) disable iff (reset_q) !store || (stored < 8'd128));
  fetch_finds_room: assert property (@(posedge clk) disable iff (reset_q) !fetch_q || !prefetch_valid || output_load);
  fetch_reads: assert property (@(posedge clk) disable iff (reset_q) !fetch || read_enable);

endmodule
