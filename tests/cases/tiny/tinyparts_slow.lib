library (tinyparts_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;

  cell (TINYPIPE) {
    area : 466.56;
    dont_touch : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin (din) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("-165");
        }
        fall_constraint (scalar) {
          values ("-165");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("195");
        }
        fall_constraint (scalar) {
          values ("195");
        }
      }
    }
    pin (dout) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("230");
        }
        cell_fall (scalar) {
          values ("230");
        }
        rise_transition (scalar) {
          values ("30");
        }
        fall_transition (scalar) {
          values ("30");
        }
      }
    }
  }

  cell (TINYCODER) {
    area : 466.56;
    dont_touch : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin (din) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("-135");
        }
        fall_constraint (scalar) {
          values ("-135");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("165");
        }
        fall_constraint (scalar) {
          values ("165");
        }
      }
    }
    pin (dout) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("240");
        }
        cell_fall (scalar) {
          values ("240");
        }
        rise_transition (scalar) {
          values ("30");
        }
        fall_transition (scalar) {
          values ("30");
        }
      }
    }
  }

}
