/* ------------------------------------------------------------------------------
 * lcu_ff.lib : fast model of a small lcu, alarm_p untimed
 * ------------------------------------------------------------------------------ */

library (lcu_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (lcu) {
    is_macro_cell : true;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 1.20;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.60;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("62.0"); }
        fall_constraint (scalar) { values ("64.0"); }
      }
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.60;
    }
    bus (din) {
      bus_type : bus2;
      direction : input;
      pin (din[1]) {
        capacitance : 0.55;
        timing () {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("48.0"); }
          fall_constraint (scalar) { values ("51.0"); }
        }
      }
      pin (din[0]) {
        capacitance : 0.55;
        timing () {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("47.0"); }
          fall_constraint (scalar) { values ("50.0"); }
        }
      }
    }
    bus (dout) {
      bus_type : bus2;
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("410.0"); }
        cell_fall (scalar) { values ("402.0"); }
      }
    }
    pin (alarm_p) {
      direction : output;
    }
  }
}
