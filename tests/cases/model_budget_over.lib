library (model_budget_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(clock_slew) {
    variable_1 : input_net_transition;
    index_1("0,100");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("1,11");
  }
  cell ("model_budget_case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(clock_slew) {
          values("200,220");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_slew) {
          values("240,260");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(clock_slew) {
          values("100,110");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_slew) {
          values("120,130");
        }
      }
    }
    pin("if_req_va[0]") {
      direction : input;
      capacitance : 1.0;
    }
    pin("if_req_va[20]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("100,120", \
                 "90,110");
        }
        fall_constraint(check) {
          values("105,125", \
                 "95,115");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("300,310", \
                 "320,330");
        }
      }
    }
    pin("op_rsp_valid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("500,600", \
                 "520,620");
        }
        cell_fall(delay) {
          values("490,590", \
                 "510,610");
        }
      }
    }
    pin("l2_req_valid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("760,860", \
                 "780,880");
        }
        cell_fall(delay) {
          values("700,800", \
                 "720,820");
        }
      }
    }
    pin("pg_req_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("150,170", \
                 "140,160");
        }
      }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("400,420", \
                 "380,400");
        }
      }
    }
  }
}
