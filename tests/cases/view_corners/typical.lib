library (block_typical) {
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
          values("298.5,390.9");
        }
      }
    }
    pin("out_gap") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("288.0,382.1");
        }
      }
    }
  }
}
