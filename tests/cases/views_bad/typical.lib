/* Bad case for check_views.py, typical corner */
library(bad_typical) {
  cell(bad) {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
    }
    pin("in_b") {
      direction : input;
    }
    pin("out_a") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("90");
        }
      }
    }
  }
}
