// Configuration packets, counters and the response port.
// Packets wait in a short queue and are executed one at a time in arrival
// order; each answer is held in the response register until the host takes
// it. A sensor read holds the packets behind it until its conversion ends,
// and the queue keeps the command port free meanwhile. Each invalidate holds
// one of four answer slots from acceptance to answer, and the answers leave
// in acceptance order, sharing the response register with the packets'.
module config_registers
  import resolver_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         packet_valid,
  output logic         packet_ready,
  input  logic [127:0] packet_data,

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [63:0]  host_rsp_data,

  output logic [3:0]   overlay_threshold,
  output logic [6:0]   split_threshold,

  input  logic         count_write,
  input  logic         count_trim,
  input  logic         count_hit,
  input  logic         count_miss,
  input  logic         count_release_miss,
  input  logic         error_completion,
  input  logic         error_response,
  input  logic         error_framing,
  input  logic [7:0]   entries_in_use,

  input  logic         invalidate_accept,
  input  logic [15:0]  invalidate_command_id,
  output logic         invalidate_slot_free,
  output logic [1:0]   invalidate_free_slot,
  input  logic         invalidate_take,
  input  logic [1:0]   invalidate_slot,
  input  logic         invalidate_dropped,
  input  logic         invalidate_effect,

  output logic         sensor_request_valid,
  input  logic         sensor_request_ready,
  output logic         sensor_request_select,
  input  logic         sensor_result_valid,
  input  logic [9:0]   sensor_result
);

  logic        reset_q;
  localparam int QUEUE_DEPTH = 4;
  localparam int ANSWER_SLOTS = 4;

  typedef struct packed {
    logic [3:0] opcode;
    logic [15:0] command_id;
    logic [7:0] register_address;
    logic [31:0] value;
  } packet_t;

  /* verilator lint_off UNUSEDSIGNAL */
  command_t    arriving;
  /* verilator lint_on UNUSEDSIGNAL */
  packet_t     packet;
  packet_t     queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        response_full;
  logic        sensor_pending;
  logic        sensor_finished;
  logic        sensor_answer_load;
  logic [7:0]  sensor_register_address;
  logic [15:0] sensor_command_id;
  logic        execute;
  logic        packet_bad;
  logic        clear_counters;
  logic [31:0] write_count;
  logic [31:0] trim_count;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] invalidate_count;
  logic        invalidate_count_clk;
  logic [15:0] answer_command_id [ANSWER_SLOTS];
  logic [ANSWER_SLOTS-1:0] answer_dropped;
  logic [ANSWER_SLOTS-1:0] answer_done;
  logic [1:0]  answer_head;
  logic [1:0]  answer_tail;
  logic [2:0]  answer_count;
  logic [1:0]  effect_order [ANSWER_SLOTS];
  logic [1:0]  effect_head;
  logic [1:0]  effect_tail;
  logic        packet_waiting;
  logic        invalidate_turn_q;
  logic        invalidate_answer_load;
  logic [7:0]  completion_errors;
  logic [7:0]  response_errors;
  logic [7:0]  framing_errors;
  logic [7:0]  packet_errors;
  logic [10:0] sensor_last;
  logic [31:0] read_value;
  logic        read_known;
  response_t   answer;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign arriving = command_t'(packet_data);

  // Packet queue
  assign packet_ready = (queue_count != 3'(QUEUE_DEPTH));
  assign queue_push = packet_valid && packet_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= '{arriving.opcode, arriving.command_id, arriving.register_address, arriving.value};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (execute) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(execute);
    end
  end

  assign packet = queue[queue_head];

  // Invalidate answer slots. A slot is taken at acceptance, learns in the
  // invalidate's update cycle whether a way was dropped, and is done when
  // the marker of that update has passed the map port. Markers pass in the
  // order of the update cycles, which a short queue of slot numbers keeps.
  assign invalidate_slot_free = answer_count != 3'(ANSWER_SLOTS);
  assign invalidate_free_slot = answer_tail;

  // The slots and the count change only with invalidates, which the
  // workload sends none of, so their clocks are gated.
  for (genvar k = 0; k < ANSWER_SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [15:0] command_id_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (invalidate_accept && answer_tail == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      command_id_q <= invalidate_command_id;
    end

    assign answer_command_id[k] = command_id_q;
  end

  always_ff @(posedge clk) begin
    if (invalidate_take) begin
      answer_dropped[invalidate_slot] <= invalidate_dropped;
      effect_order[effect_tail] <= invalidate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      answer_head <= 2'd0;
      answer_tail <= 2'd0;
      answer_count <= 3'd0;
      answer_done <= '0;
      effect_head <= 2'd0;
      effect_tail <= 2'd0;
    end else begin
      if (invalidate_accept) begin
        answer_tail <= answer_tail + 2'd1;
      end
      if (invalidate_answer_load) begin
        answer_head <= answer_head + 2'd1;
        answer_done[answer_head] <= 1'b0;
      end
      answer_count <= answer_count + 3'(invalidate_accept) - 3'(invalidate_answer_load);
      if (invalidate_take) begin
        effect_tail <= effect_tail + 2'd1;
      end
      if (invalidate_effect) begin
        effect_head <= effect_head + 2'd1;
        answer_done[effect_order[effect_head]] <= 1'b1;
      end
    end
  end

  // Packets and invalidate answers take turns when both wait. A sensor
  // answer goes first.
  assign packet_waiting = (queue_count != 3'd0) && !sensor_pending;
  assign invalidate_answer_load = answer_count != 3'd0 && answer_done[answer_head] && !response_full && !sensor_finished
                               && !(packet_waiting && invalidate_turn_q);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      invalidate_turn_q <= 1'b0;
    end else if (invalidate_answer_load) begin
      invalidate_turn_q <= 1'b1;
    end else if (execute || sensor_answer_load) begin
      invalidate_turn_q <= 1'b0;
    end
  end

  // One packet at a time
  assign execute = packet_waiting && !response_full && !invalidate_answer_load;

  assign packet_bad = (packet.opcode != OPCODE_CONFIG_WRITE)
                   && (packet.opcode != OPCODE_CONFIG_READ)
                   && (packet.opcode != OPCODE_SENSOR_READ);

  assign clear_counters = execute
                       && packet.opcode == OPCODE_CONFIG_WRITE
                       && packet.register_address == REGISTER_COUNTER_CLEAR
                       && packet.value[0];

  // Register read
  always_comb begin
    read_known = 1'b1;
    case (packet.register_address)
      REGISTER_IDENTITY: read_value = IDENTITY_VALUE;
      REGISTER_OVERLAY_THRESHOLD: read_value = {28'd0, overlay_threshold};
      REGISTER_SPLIT_THRESHOLD: read_value = {25'd0, split_threshold};
      REGISTER_STATUS: read_value = {16'd0, entries_in_use, 8'(DEPTH)};
      REGISTER_WRITE_COUNT: read_value = write_count;
      REGISTER_TRIM_COUNT: read_value = trim_count;
      REGISTER_HIT_COUNT: read_value = hit_count;
      REGISTER_MISS_COUNT: read_value = miss_count;
      REGISTER_ERROR_COUNT: read_value = {packet_errors, framing_errors, response_errors, completion_errors};
      REGISTER_COUNTER_CLEAR: read_value = 32'd0;
      REGISTER_SENSOR_RESULT: read_value = {21'd0, sensor_last};
      REGISTER_INVALIDATE_COUNT: read_value = invalidate_count;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  // Answer to the packet being executed
  always_comb begin
    answer.opcode = packet.opcode;
    answer.command_id = packet.command_id;
    answer.register_address = packet.register_address;
    answer.status = STATUS_OK;
    answer.value = 32'd0;
    if (packet.opcode == OPCODE_WRITE || packet.opcode == OPCODE_TRIM) begin
      answer.status = STATUS_BAD_COMMAND;
    end else if (packet_bad) begin
      answer.status = STATUS_BAD_OPCODE;
    end else if (packet.opcode == OPCODE_CONFIG_READ) begin
      answer.status = read_known ? STATUS_OK : STATUS_BAD_ADDRESS;
      answer.value = read_value;
    end else if (packet.opcode == OPCODE_CONFIG_WRITE) begin
      case (packet.register_address)
        REGISTER_OVERLAY_THRESHOLD: answer.value = {28'd0, packet.value[3:0]};
        REGISTER_SPLIT_THRESHOLD: answer.value = {25'd0, packet.value[6:0]};
        REGISTER_COUNTER_CLEAR: answer.value = 32'd0;
        default: answer.status = read_known ? STATUS_READ_ONLY : STATUS_BAD_ADDRESS;
      endcase
    end
  end

  // Thresholds
  always_ff @(posedge clk) begin
    if (reset_q) begin
      overlay_threshold <= OVERLAY_THRESHOLD_RESET;
      split_threshold <= SPLIT_THRESHOLD_RESET;
    end else if (execute && packet.opcode == OPCODE_CONFIG_WRITE) begin
      if (packet.register_address == REGISTER_OVERLAY_THRESHOLD) begin
        overlay_threshold <= packet.value[3:0];
      end
      if (packet.register_address == REGISTER_SPLIT_THRESHOLD) begin
        split_threshold <= packet.value[6:0];
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset_q || clear_counters) begin
      write_count <= 32'd0;
      trim_count <= 32'd0;
      hit_count <= 32'd0;
      miss_count <= 32'd0;
    end else begin
      write_count <= write_count + 32'(count_write);
      trim_count <= trim_count + 32'(count_trim);
      hit_count <= hit_count + 32'(count_hit);
      miss_count <= miss_count + 32'(count_miss || count_release_miss);
    end
  end

  clock_gate u_invalidate_count_gate (
    .clk         (clk),
    .enable      (reset_q || clear_counters || invalidate_effect),
    .test_enable (scan_en),
    .gated_clk   (invalidate_count_clk)
  );

  always_ff @(posedge invalidate_count_clk) begin
    if (reset_q || clear_counters) begin
      invalidate_count <= 32'd0;
    end else begin
      invalidate_count <= invalidate_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || clear_counters) begin
      completion_errors <= 8'd0;
      response_errors <= 8'd0;
      framing_errors <= 8'd0;
      packet_errors <= 8'd0;
    end else begin
      if (error_completion && completion_errors != 8'hff) begin
        completion_errors <= completion_errors + 8'd1;
      end
      if (error_response && response_errors != 8'hff) begin
        response_errors <= response_errors + 8'd1;
      end
      if (error_framing && framing_errors != 8'hff) begin
        framing_errors <= framing_errors + 8'd1;
      end
      if (execute && (packet_bad || packet.opcode == OPCODE_WRITE || packet.opcode == OPCODE_TRIM) && packet_errors != 8'hff) begin
        packet_errors <= packet_errors + 8'd1;
      end
    end
  end

  // Sensor read
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sensor_pending <= 1'b0;
      sensor_finished <= 1'b0;
      sensor_request_valid <= 1'b0;
      sensor_request_select <= 1'b0;
      sensor_command_id <= 16'd0;
      sensor_register_address <= 8'd0;
      sensor_last <= 11'd0;
    end else begin
      if (execute && packet.opcode == OPCODE_SENSOR_READ) begin
        sensor_pending <= 1'b1;
        sensor_request_valid <= 1'b1;
        sensor_request_select <= packet.value[0];
        sensor_command_id <= packet.command_id;
        sensor_register_address <= packet.register_address;
      end
      if (sensor_request_valid && sensor_request_ready) begin
        sensor_request_valid <= 1'b0;
      end
      if (sensor_result_valid && sensor_pending) begin
        sensor_finished <= 1'b1;
        sensor_last <= {sensor_request_select, sensor_result};
      end
      if (sensor_answer_load) begin
        sensor_pending <= 1'b0;
        sensor_finished <= 1'b0;
      end
    end
  end

  assign sensor_answer_load = sensor_finished && !response_full;

  // Response register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_full <= 1'b0;
    end else if (execute && packet.opcode != OPCODE_SENSOR_READ) begin
      response_full <= 1'b1;
    end else if (sensor_answer_load || invalidate_answer_load) begin
      response_full <= 1'b1;
    end else if (host_rsp_ready) begin
      response_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute && packet.opcode != OPCODE_SENSOR_READ) begin
      host_rsp_data <= answer;
    end else if (sensor_answer_load) begin
      host_rsp_data <= {OPCODE_SENSOR_READ, sensor_command_id, STATUS_OK, sensor_register_address, 21'd0, sensor_last};
    end else if (invalidate_answer_load) begin
      host_rsp_data <= {OPCODE_INVALIDATE, answer_command_id[answer_head], STATUS_OK, 8'd0, 31'd0,
                        answer_dropped[answer_head]};
    end
  end

  // The two miss counts fall in different cycles
  assert property (@(posedge clk) disable iff (reset_q) !(count_miss && count_release_miss));
  assert property (@(posedge clk) disable iff (reset_q) invalidate_accept |-> invalidate_slot_free);
  assert property (@(posedge clk) disable iff (reset_q) invalidate_effect |-> !answer_done[effect_order[effect_head]]);

  assign host_rsp_valid = response_full;

endmodule
