/* Small block timing view for the view check tests, fast corner, with the slow view's times scaled by 0.6 */
library (view_block_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  lu_table_template (by_input_slew) {
    variable_1 : input_net_transition;
    index_1 ("10, 100");
  }
  lu_table_template (by_slew_and_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 100");
    index_2 ("1, 20");
  }
  lu_table_template (by_both_slews) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 100");
    index_2 ("10, 100");
  }
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (view_block) {
    area : 116.64;
    is_macro_cell : true;
    timing_model_type : extracted;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (by_input_slew) { values ("108, 120"); }
        cell_fall (by_input_slew) { values ("111, 123"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (by_input_slew) { values ("132, 144"); }
        cell_fall (by_input_slew) { values ("135, 147"); }
      }
    }

    pin (rst_n) {
      direction : input;
      capacitance : 0.8;
      timing () {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint (by_both_slews) { values ("23, 26", "25, 29"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : removal_rising;
        rise_constraint (by_both_slews) { values ("14, 18", "17, 20"); }
      }
    }

    bus (d) {
      bus_type : bus_2;
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (by_both_slews) { values ("31, 36", "34, 38"); }
        fall_constraint (by_both_slews) { values ("32, 37", "35, 40"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (by_both_slews) { values ("18, 22", "20, 24"); }
        fall_constraint (by_both_slews) { values ("19, 22", "21, 25"); }
      }
    }

    pin (scan_en) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (by_both_slews) { values ("38, 43", "41, 46"); }
        fall_constraint (by_both_slews) { values ("40, 44", "42, 47"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (by_both_slews) { values ("16, 19", "18, 22"); }
        fall_constraint (by_both_slews) { values ("16, 20", "19, 22"); }
      }
    }

    pin (a) {
      direction : input;
      capacitance : 0.5;
    }

    pin (spare) {
      direction : input;
      capacitance : 0.0;
    }

    bus (q) {
      bus_type : bus_2;
      direction : output;
      max_capacitance : 40.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (by_slew_and_load) { values ("156, 174", "162, 180"); }
        rise_transition (by_slew_and_load) { values ("9, 24", "9, 24"); }
        cell_fall (by_slew_and_load) { values ("153, 171", "159, 177"); }
        fall_transition (by_slew_and_load) { values ("8, 23", "8, 23"); }
      }
      pin (q[0]) {
        timing () {
          related_pin : "rst_n";
          timing_type : clear;
          timing_sense : positive_unate;
          cell_fall (by_slew_and_load) { values ("180, 198", "186, 204"); }
          fall_transition (by_slew_and_load) { values ("8, 23", "8, 23"); }
        }
      }
    }

    pin (y) {
      direction : output;
      max_capacitance : 40.0;
      timing () {
        related_pin : "a";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (by_slew_and_load) { values ("24, 42", "30, 48"); }
        rise_transition (by_slew_and_load) { values ("7, 21", "7, 21"); }
        cell_fall (by_slew_and_load) { values ("23, 41", "29, 47"); }
        fall_transition (by_slew_and_load) { values ("7, 20", "7, 20"); }
      }
    }
  }
}
