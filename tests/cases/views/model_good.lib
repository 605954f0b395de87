library (order_tracker_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.03900");
  }
  cell ("order_tracker") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0162;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.00900");
        }
        cell_fall(scalar) {
          values("2.02800");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.47800");
        }
        cell_fall(scalar) {
          values("2.59800");
        }
      }
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0325;
    }
    pin("spec_valid") {
      direction : input;
      capacitance : 0.0014;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.50100");
        }
        fall_constraint(scalar) {
          values("0.55200");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.20000");
        }
        fall_constraint(scalar) {
          values("1.24400");
        }
      }
    }
    pin("reg_req") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.49400");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.35600");
        }
      }
    }
    pin("res_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("3.40000,3.51000,3.58000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("3.42000,3.52000,3.59000");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("1.40000,1.50000,1.56000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("1.38000,1.48000,1.55000");
        }
      }
    }
  }
}
