/* Thermal and voltage sensor, slow corner */
library (thermal_voltage_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;

  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  voltage_map (VDD_SENSOR, 0.63);
  voltage_map (VSS_SENSOR, 0);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  default_max_transition : 320;
  default_fanout_load : 1;
  default_input_pin_cap : 1;
  default_inout_pin_cap : 1;
  default_output_pin_cap : 0;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;

  lu_table_template (sensor_output_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 80, 320");
    index_2 ("1.44, 5.76, 23.04, 46.08");
  }

  lu_table_template (sensor_constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 320");
    index_2 ("10, 320");
  }

  type (sensor_result_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_voltage_sensor) {
    area : 900;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDD_SENSOR) {
      voltage_name : VDD_SENSOR;
      pg_type : primary_power;
    }
    pg_pin (VSS_SENSOR) {
      voltage_name : VSS_SENSOR;
      pg_type : primary_ground;
    }

    /* The data sheet's 0.5 mW, drawn at every corner */
    cell_leakage_power : 500;
    leakage_power () {
      related_pg_pin : VDD_SENSOR;
      value : 500;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS_SENSOR;
    }

    pin (start) {
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS_SENSOR;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint_template) {
          values ("2000, 2000", "2000, 2000");
        }
        fall_constraint (sensor_constraint_template) {
          values ("2000, 2000", "2000, 2000");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint_template) {
          values ("300, 300", "300, 300");
        }
        fall_constraint (sensor_constraint_template) {
          values ("300, 300", "300, 300");
        }
      }
    }

    pin (select) {
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS_SENSOR;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint_template) {
          values ("2000, 2000", "2000, 2000");
        }
        fall_constraint (sensor_constraint_template) {
          values ("2000, 2000", "2000, 2000");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint_template) {
          values ("300, 300", "300, 300");
        }
        fall_constraint (sensor_constraint_template) {
          values ("300, 300", "300, 300");
        }
      }
    }

    /* Held at the data sheet's bound over the whole load range */
    bus (result) {
      bus_type : sensor_result_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS_SENSOR;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_output_template) {
          values ("3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000");
        }
        cell_fall (sensor_output_template) {
          values ("3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000");
        }
        rise_transition (sensor_output_template) {
          values ("40, 60, 130, 230", \
                  "40, 60, 130, 230", \
                  "40, 60, 130, 230");
        }
        fall_transition (sensor_output_template) {
          values ("40, 60, 130, 230", \
                  "40, 60, 130, 230", \
                  "40, 60, 130, 230");
        }
      }
    }

    pin (done) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS_SENSOR;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_output_template) {
          values ("3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000");
        }
        cell_fall (sensor_output_template) {
          values ("3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000");
        }
        rise_transition (sensor_output_template) {
          values ("40, 60, 130, 230", \
                  "40, 60, 130, 230", \
                  "40, 60, 130, 230");
        }
        fall_transition (sensor_output_template) {
          values ("40, 60, 130, 230", \
                  "40, 60, 130, 230", \
                  "40, 60, 130, 230");
        }
      }
    }
  }
}
