library (tiny_ff_n40C_1v95) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.95;
  voltage_map ("VDD", 1.95);
  voltage_map ("VSS", 0.00);

  cell (tiny) {
    area : 200.0;
    is_macro_cell : true;
    pg_pin ("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin ("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (a) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.02"); }
        fall_constraint (scalar) { values ("0.02"); }
      }
    }
    pin (b) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.02"); }
        fall_constraint (scalar) { values ("0.02"); }
      }
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.6"); }
        cell_fall (scalar) { values ("0.6"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
  }
}
