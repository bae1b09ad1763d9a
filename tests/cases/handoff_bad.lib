library (handoff_bad_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  /* The setup and hold arcs of pin a are missing. */
  cell (handoff_bad) {
    area : 116.64;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (a) {
      direction : input;
      capacitance : 1.0;
    }
    pin (b) {
      direction : input;
      capacitance : 1.0;
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("50"); }
        cell_fall (scalar) { values ("50"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
