// Sensor clock, conversion start and result capture.
// The divider runs sensor_clk from the falling edge of clk. We drive the
// sensor's inputs only in the core cycle that starts half a cycle after a
// sensor rising edge (count 8), and capture its outputs eight core edges
// after that sensor edge (count 15). Both are multicycle paths in func.
module sensor_interface (
  input  logic       clk,
  input  logic       reset,

  input  logic       request_valid,
  output logic       request_ready,
  input  logic       request_select,
  output logic       result_valid,
  output logic [9:0] result_value,

  output logic       sensor_clk,
  output logic       sensor_start,
  output logic       sensor_select,
  input  logic [9:0] sensor_result,
  input  logic       sensor_done
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_STARTED,
    STATE_WAIT
  } state_t;

  logic       reset_q;
  logic [3:0] count;
  logic       enable_cycle;
  logic       capture_cycle;
  state_t     state;
  logic       start_q;
  logic       select_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Divider, held at zero in reset
  clock_divider u_clock_divider (
    .clk         (clk),
    .reset       (reset_q),
    .count       (count),
    .divided_clk (sensor_clk)
  );

  // Half-cycle paths from the falling-edge counter
  assign enable_cycle = (count == 4'd8);
  assign capture_cycle = (count == 4'd15);

  // Sensor input flops, changed only in enable cycles or while the divider is held
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_q <= 1'b0;
      select_q <= 1'b0;
    end else if (enable_cycle) begin
      if (state == STATE_IDLE && request_valid) begin
        start_q <= 1'b1;
        select_q <= request_select;
      end else begin
        start_q <= 1'b0;
      end
    end
  end

  assign sensor_start = start_q;
  assign sensor_select = select_q;

  // Conversion sequence
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (enable_cycle && request_valid) begin
            state <= STATE_STARTED;
          end
        end
        STATE_STARTED: begin
          if (enable_cycle) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (capture_cycle && sensor_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign request_ready = (state == STATE_IDLE) && enable_cycle;

  // Result capture
  always_ff @(posedge clk) begin
    if (reset_q) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= (state == STATE_WAIT) && capture_cycle && sensor_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      result_value <= '0;
    end else if (capture_cycle && state == STATE_WAIT && sensor_done) begin
      result_value <= sensor_result;
    end
  end

  // Multicycle enables
  start_in_enable_cycle: assert property (@(posedge clk) $changed(start_q) |-> $past(enable_cycle || reset_q));
  select_in_enable_cycle: assert property (@(posedge clk) $changed(select_q) |-> $past(enable_cycle || reset_q));
  result_in_capture_cycle: assert property (@(posedge clk) $changed(result_value) |-> $past(capture_cycle || reset_q));

endmodule
