// Codes that the sensor model returns, set by the testbench
package sensor_stimulus_pkg;

  logic [9:0] temperature_code = 10'd0;
  logic [9:0] voltage_code = 10'd0;

endpackage
