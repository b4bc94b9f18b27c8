/* Bad case for check_views.py, fast corner */
library(bad_fast) {
  cell(bad) {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
    }
    pin("out_a") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("40");
        }
      }
    }
  }
}
