// Simulation model of the thermal and voltage sensor
module thermal_voltage_sensor (
  input  logic       clk,
  input  logic       start,
  input  logic       select,
  output logic [9:0] result,
  output logic       done
);

  logic       voltage_selected;
  logic [2:0] edges_left;

  // The data sheet gives no power-up state, so nothing is reset here and the
  // outputs are only defined once the first conversion has ended.
  always_ff @(posedge clk) begin
    if (start) begin
      done <= 1'b0;
      voltage_selected <= select;
      edges_left <= 3'd4;
    end else if (edges_left != 3'd0) begin
      edges_left <= edges_left - 3'd1;
      if (edges_left == 3'd1) begin
        done <= 1'b1;
        result <= voltage_selected ? sensor_stimulus_pkg::voltage_code : sensor_stimulus_pkg::temperature_code;
      end
    end
  end

endmodule
