/* Planted: the tables of table.lib under a template indexed by the related pin's (the clock's)
   transition, which the data pin's transition does not move (tests/test_handoff_views.py). */
library (blk_table) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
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
  lu_table_template(msm_check_slew) {
    variable_1 : related_pin_transition;
    index_1("10.00000, 20.00000, 40.00000, 80.00000, 160.00000, 320.00000");
  }
  cell (blk) {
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
        timing_type : hold_rising;
        rise_constraint(msm_check_slew) {
          index_1("10.00000, 20.00000, 40.00000, 80.00000, 160.00000, 320.00000");
          values("30.00000,28.00000,25.00000,20.00000,12.00000,0.00000");
        }
        fall_constraint(msm_check_slew) {
          index_1("10.00000, 20.00000, 40.00000, 80.00000, 160.00000, 320.00000");
          values("35.00000,33.00000,29.00000,22.00000,11.00000,-5.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(msm_check_slew) {
          index_1("10.00000, 20.00000, 40.00000, 80.00000, 160.00000, 320.00000");
          values("40.00000,42.00000,47.00000,55.00000,70.00000,95.00000");
        }
        fall_constraint(msm_check_slew) {
          index_1("10.00000, 20.00000, 40.00000, 80.00000, 160.00000, 320.00000");
          values("44.00000,47.00000,53.00000,63.00000,81.00000,110.00000");
        }
      }
    }
  }
}
