/* Planted Liberty view for tests/test_flat_views.py (hand-written, in the form that
   write_timing_model writes). */
library (surat_msm) {
  time_unit : "1ps";
  cell ("surat_msm") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("181.6");
        }
        cell_fall(scalar) {
          values("196.1");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("519.8");
        }
        cell_fall(scalar) {
          values("571.3");
        }
      }
    }
    pin("part_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-150.0");
        }
        fall_constraint(scalar) {
          values("-148.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("310.0");
        }
        fall_constraint(scalar) {
          values("305.0");
        }
      }
    }
    bus("grid_dr_data") {
      bus_type : grid_dr_data;
      direction : output;
      pin("grid_dr_data[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("600.0");
          }
        }
      }
      pin("grid_dr_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("598.0");
          }
        }
      }
    }
  }
}
