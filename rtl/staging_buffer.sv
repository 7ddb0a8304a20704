// Staging buffer: eight 4 KiB sector slots in four banks of 256 bits.
// Beat b of the sector in slot s lies in bank b mod 4 at row 32 s + b / 4.
// Read requests walk east through one token register per bank and read their
// bank as they pass it, and the read data merge eastward through one register
// per bank channel. A read that meets a write in its bank stalls the whole
// read pipeline for one cycle, which keeps the beats in order.
module staging_buffer
  import resolver_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          claim_valid,
  input  logic [2:0]                    claim_slot,
  input  logic [5:0]                    claim_entry,
  input  logic [2:0]                    claim_ordinal,
  output logic [STAGING_SLOTS-1:0]      slot_busy,
  output logic [STAGING_SLOTS-1:0][5:0] slot_owner,
  output logic [STAGING_SLOTS-1:0][2:0] slot_ordinal,
  output logic [STAGING_SLOTS-1:0][7:0] slot_written,
  output logic                          slot_release,

  input  logic                          beat_valid,
  input  logic [2:0]                    beat_slot,
  input  logic [6:0]                    beat_index,
  input  logic [255:0]                  beat_data,

  input  logic                          read_valid,
  output logic                          read_ready,
  input  logic [2:0]                    read_slot,
  input  logic [6:0]                    read_beat,
  input  logic                          read_last,

  output logic                          merge_valid,
  output logic [255:0]                  merge_data,
  output logic                          merge_last
);

  localparam int BANKS = 4;

  logic                       reset_q;

  logic                       count_valid;
  logic [2:0]                 count_slot;
  logic                       release_q;
  logic [2:0]                 release_slot;

  logic                       stage_clk;
  logic                       stage_valid;
  logic                       stage_high;
  logic [7:0]                 stage_address;
  logic [255:0]               stage_data;

  logic [BANKS-1:0]           token_valid;
  logic [BANKS-1:0][1:0]      token_bank;
  logic [BANKS-1:0][7:0]      token_row;
  logic [BANKS-1:0]           token_last;
  logic [BANKS-1:0]           token_here;
  logic                       stall;
  logic                       stall_q;

  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0]           bank_read;
  logic [BANKS-1:0]           bank_enable;
  logic [BANKS-1:0][7:0]      bank_address;
  logic [BANKS-1:0][255:0]    bank_write_data;
  logic [BANKS-1:0][255:0]    bank_read_data;

  logic [BANKS-1:0]           read_q;
  logic [BANKS-1:0]           read_last_q;
  logic [BANKS-1:0]           channel_clk;
  logic [BANKS-1:0]           channel_load;
  logic [BANKS-1:0]           channel_valid;
  logic [BANKS-1:0]           channel_last;
  logic [BANKS-1:0][255:0]    channel_data;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Slot table
  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < STAGING_SLOTS; s++) begin
        if (claim_valid && claim_slot == 3'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (release_q && release_slot == 3'(s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      slot_owner[claim_slot] <= claim_entry;
      slot_ordinal[claim_slot] <= claim_ordinal;
    end
  end

  // A beat counts as staged one cycle after the port register, when the beats
  // of banks 2 and 3 are written too, so the count grows in beat order.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_slot <= beat_slot;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGING_SLOTS; s++) begin
      if (claim_valid && claim_slot == 3'(s)) begin
        slot_written[s] <= '0;
      end else if (count_valid && count_slot == 3'(s)) begin
        slot_written[s] <= slot_written[s] + 8'd1;
      end
    end
  end

  // Slot release after the read of its last beat
  always_ff @(posedge clk) begin
    if (reset_q) begin
      release_q <= 1'b0;
    end else begin
      release_q <= bank_read[3] && (token_row[3][4:0] == 5'h1f);
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= token_row[3][7:5];
  end

  assign slot_release = release_q;

  // Second write stage for banks 2 and 3
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_index[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_high <= beat_index[0];
    stage_address <= {beat_slot, beat_index[6:2]};
    stage_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid && beat_index[1];
    end
  end

  // Bank writes
  assign bank_write[0] = beat_valid && (beat_index[1:0] == 2'd0);
  assign bank_write[1] = beat_valid && (beat_index[1:0] == 2'd1);
  assign bank_write[2] = stage_valid && !stage_high;
  assign bank_write[3] = stage_valid && stage_high;

  assign bank_write_data[0] = beat_data;
  assign bank_write_data[1] = beat_data;
  assign bank_write_data[2] = stage_data;
  assign bank_write_data[3] = stage_data;

  // Read tokens
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      token_here[j] = token_valid[j] && (token_bank[j] == 2'(j));
    end
  end

  assign stall = |(token_here & bank_write);
  assign read_ready = !stall;
  assign bank_read = stall ? '0 : token_here;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      token_valid <= '0;
    end else if (!stall) begin
      token_valid[0] <= read_valid;
      for (int j = 1; j < BANKS; j++) begin
        token_valid[j] <= token_valid[j-1] && !token_here[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      token_bank[0] <= read_beat[1:0];
      token_row[0] <= {read_slot, read_beat[6:2]};
      token_last[0] <= read_last;
      for (int j = 1; j < BANKS; j++) begin
        token_bank[j] <= token_bank[j-1];
        token_row[j] <= token_row[j-1];
        token_last[j] <= token_last[j-1];
      end
    end
  end

  // Bank ports
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      bank_enable[j] = bank_write[j] || bank_read[j];
    end
  end

  assign bank_address[0] = bank_write[0] ? {beat_slot, beat_index[6:2]} : token_row[0];
  assign bank_address[1] = bank_write[1] ? {beat_slot, beat_index[6:2]} : token_row[1];
  assign bank_address[2] = bank_write[2] ? stage_address : token_row[2];
  assign bank_address[3] = bank_write[3] ? stage_address : token_row[3];

  // Each bank is a pair of 256x128 macros (low and high half of the beat), or, in the derivative
  // W256 (STAGING_W256 defined), a single 256x256 macro with the same interface and latency
`ifdef STAGING_W256
  sram_256x256 u_bank0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  sram_256x256 u_bank1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  sram_256x256 u_bank2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  sram_256x256 u_bank3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

`else
  sram_256x128 u_bank0_low (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0][127:0]),
    .read_data    (bank_read_data[0][127:0])
  );

  sram_256x128 u_bank0_high (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0][255:128]),
    .read_data    (bank_read_data[0][255:128])
  );

  sram_256x128 u_bank1_low (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1][127:0]),
    .read_data    (bank_read_data[1][127:0])
  );

  sram_256x128 u_bank1_high (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1][255:128]),
    .read_data    (bank_read_data[1][255:128])
  );

  sram_256x128 u_bank2_low (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2][127:0]),
    .read_data    (bank_read_data[2][127:0])
  );

  sram_256x128 u_bank2_high (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2][255:128]),
    .read_data    (bank_read_data[2][255:128])
  );

  sram_256x128 u_bank3_low (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3][127:0]),
    .read_data    (bank_read_data[3][127:0])
  );

  sram_256x128 u_bank3_high (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3][255:128]),
    .read_data    (bank_read_data[3][255:128])
  );

`endif

  // Read data merge, eastward
  // The channel registers hold in the cycle after a stall. No bank was read
  // in the stall cycle, so no read data arrive while they hold, and every
  // beat is delayed alike.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_q <= '0;
      stall_q <= 1'b0;
    end else begin
      read_q <= bank_read;
      stall_q <= stall;
    end
  end

  always_ff @(posedge clk) begin
    read_last_q <= token_last;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      channel_valid <= '0;
    end else if (!stall_q) begin
      channel_valid[0] <= read_q[0];
      for (int j = 1; j < BANKS; j++) begin
        channel_valid[j] <= read_q[j] || channel_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      channel_last[0] <= read_last_q[0];
      for (int j = 1; j < BANKS; j++) begin
        channel_last[j] <= read_q[j] ? read_last_q[j] : channel_last[j-1];
      end
    end
  end

  always_comb begin
    channel_load[0] = !stall_q && read_q[0];
    for (int j = 1; j < BANKS; j++) begin
      channel_load[j] = !stall_q && (read_q[j] || channel_valid[j-1]);
    end
  end

  clock_gate u_channel0_gate (
    .clk         (clk),
    .enable      (channel_load[0]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[0])
  );

  clock_gate u_channel1_gate (
    .clk         (clk),
    .enable      (channel_load[1]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[1])
  );

  clock_gate u_channel2_gate (
    .clk         (clk),
    .enable      (channel_load[2]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[2])
  );

  clock_gate u_channel3_gate (
    .clk         (clk),
    .enable      (channel_load[3]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[3])
  );

  always_ff @(posedge channel_clk[0]) begin
    channel_data[0] <= bank_read_data[0];
  end

  always_ff @(posedge channel_clk[1]) begin
    channel_data[1] <= read_q[1] ? bank_read_data[1] : channel_data[0];
  end

  always_ff @(posedge channel_clk[2]) begin
    channel_data[2] <= read_q[2] ? bank_read_data[2] : channel_data[1];
  end

  always_ff @(posedge channel_clk[3]) begin
    channel_data[3] <= read_q[3] ? bank_read_data[3] : channel_data[2];
  end

  assign merge_valid = channel_valid[3] && !stall_q;
  assign merge_data = channel_data[3];
  assign merge_last = channel_last[3];

  // Invariants
  claim_of_free_slot: assert property (@(posedge clk) disable iff (reset_q) !claim_valid || !slot_busy[claim_slot]);
  release_of_busy_slot: assert property (@(posedge clk) disable iff (reset_q) !release_q || slot_busy[release_slot]);
  staged_within_sector: assert property (@(posedge clk) disable iff (reset_q) !count_valid || (slot_written[count_slot] < 8'(BEATS_PER_SECTOR)));
  no_read_data_while_holding: assert property (@(posedge clk) disable iff (reset_q) !stall_q || (read_q == '0));
  merge_without_collision: assert property (@(posedge clk) disable iff (reset_q) stall_q || ((read_q[3:1] & channel_valid[2:0]) == '0));

endmodule
