/* Hand-written late view of a block "blk" for tests/test_handoff_views.py: clock-to-output
   500 ps, setup 33 ps, hold 44 ps, each different from the other view's values, so that a
   report shows which view gave it. */
library (blk_late) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("33"); }
        fall_constraint(scalar) { values("33"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("44"); }
        fall_constraint(scalar) { values("44"); }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("500"); }
        cell_fall(scalar) { values("500"); }
        rise_transition(scalar) { values("10"); }
        fall_transition(scalar) { values("10"); }
      }
    }
  }
}
