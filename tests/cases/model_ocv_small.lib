library (model_small) {
  delay_model : "table_lookup";
  time_unit : "1ps";
  cell ("model_small") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("a") {
      bus_type : a;
      direction : input;
    pin("a[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.70692");
        }
        fall_constraint(scalar) {
          values("22.10556");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          index_1("1.44000,  5.76000");
          values("-1.99967, \
                  -1.50000");
        }
        fall_constraint(scalar) {
          values("-6.68825");
        }
      }
    }
    pin("a[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.99967");
        }
        fall_constraint(scalar) {
          values("-6.68825");
        }
      }
    }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("80.75764,83.07014");
        }
      }
    }
  }
}
