library (order_tracker_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  cell (order_tracker) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (spec_valid) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.30"); }
        fall_constraint (scalar) { values ("0.30"); }
      }
    }
    pin (spec_ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("3.00"); }
        cell_fall (scalar) { values ("3.00"); }
        rise_transition (scalar) { values ("0.10"); }
        fall_transition (scalar) { values ("0.10"); }
      }
    }
  }
}
