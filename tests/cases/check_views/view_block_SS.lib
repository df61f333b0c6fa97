/* Small block timing view for the view check tests, slow corner */
library (view_block_SS) {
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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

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
        cell_rise (by_input_slew) { values ("180, 200"); }
        cell_fall (by_input_slew) { values ("185, 205"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (by_input_slew) { values ("220, 240"); }
        cell_fall (by_input_slew) { values ("225, 245"); }
      }
    }

    pin (rst_n) {
      direction : input;
      capacitance : 0.8;
      timing () {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint (by_both_slews) { values ("38, 44", "42, 48"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : removal_rising;
        rise_constraint (by_both_slews) { values ("24, 30", "28, 34"); }
      }
    }

    bus (d) {
      bus_type : bus_2;
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (by_both_slews) { values ("52, 60", "56, 64"); }
        fall_constraint (by_both_slews) { values ("54, 62", "58, 66"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (by_both_slews) { values ("30, 36", "34, 40"); }
        fall_constraint (by_both_slews) { values ("31, 37", "35, 41"); }
      }
    }

    pin (scan_en) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (by_both_slews) { values ("64, 72", "68, 76"); }
        fall_constraint (by_both_slews) { values ("66, 74", "70, 78"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (by_both_slews) { values ("26, 32", "30, 36"); }
        fall_constraint (by_both_slews) { values ("27, 33", "31, 37"); }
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
        cell_rise (by_slew_and_load) { values ("260, 290", "270, 300"); }
        rise_transition (by_slew_and_load) { values ("15, 40", "15, 40"); }
        cell_fall (by_slew_and_load) { values ("255, 285", "265, 295"); }
        fall_transition (by_slew_and_load) { values ("14, 38", "14, 38"); }
      }
      pin (q[0]) {
        timing () {
          related_pin : "rst_n";
          timing_type : clear;
          timing_sense : positive_unate;
          cell_fall (by_slew_and_load) { values ("300, 330", "310, 340"); }
          fall_transition (by_slew_and_load) { values ("14, 38", "14, 38"); }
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
        cell_rise (by_slew_and_load) { values ("40, 70", "50, 80"); }
        rise_transition (by_slew_and_load) { values ("12, 35", "12, 35"); }
        cell_fall (by_slew_and_load) { values ("38, 68", "48, 78"); }
        fall_transition (by_slew_and_load) { values ("11, 33", "11, 33"); }
      }
    }
  }
}
