/* Timing view with faults: an input past its budget, an input without arcs, an output past its budget, a
   clock tree far from the layout's, and read for all three corners, so no corner is faster than another. */
library (view_faults_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_unit : "1V";
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 1.0");
    index_2 ("0.001, 0.3");
  }
  cell (view_faults) {
    pin (cap_valid) {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("4.5"); }
        fall_constraint (scalar) { values ("4.4"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.1"); }
        fall_constraint (scalar) { values ("0.1"); }
      }
    }
    pin (cap_first) {
      direction : input;
      capacitance : 0.004;
    }
    pin (cap_ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_template) { values ("5.0, 5.2", "5.1, 5.3"); }
        cell_fall (delay_template) { values ("5.0, 5.2", "5.1, 5.3"); }
      }
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.02;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("0.5"); }
        cell_fall (scalar) { values ("0.5"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("0.6"); }
        cell_fall (scalar) { values ("0.6"); }
      }
    }
  }
}
