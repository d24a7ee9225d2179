/* Planted Liberty view for tests/test_flat_views.py (hand-written): the late view of the
   tile beside msm_tile_slow.lib, its setup times 4 ps and hold times 3 ps larger, its
   clock-to-output the latest. */
library (msm_tile_late) {
  time_unit : "1ps";
  cell ("msm_tile") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("186.3");
        }
        cell_fall(scalar) {
          values("195.4");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("248.0");
        }
        cell_fall(scalar) {
          values("273.2");
        }
      }
    }
    pin("stall") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-47.72");
        }
        fall_constraint(scalar) {
          values("-40.11");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("78.50");
        }
        fall_constraint(scalar) {
          values("83.77");
        }
      }
    }
    pin("acc_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("314.5");
        }
      }
    }
  }
}
