library (block_slow) {
  time_unit : "1ps";
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("386.7,390.9");
        }
      }
    }
    pin("out_gap") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("378.3,382.1");
        }
      }
    }
  }
}
