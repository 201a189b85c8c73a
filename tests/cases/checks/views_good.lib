/* views_good.lib      Small timing model within the port budgets */
library (views_good) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(transitions) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(clock_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0,20");
  }
  lu_table_template(clock_tree) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  cell ("irec") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(clock_tree) {
 values("270,280");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
 values("300,310");
        }
      }
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(clock_tree) {
 values("50,52");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
 values("56,58");
        }
      }
    }
    pin("desc_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(transitions) {
 values("150,150",\
 "150,150");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(transitions) {
 values("0,0",\
 "0,0");
        }
      }
    }
    pin("reg_req") {
      direction : input;
      timing() {
        related_pin : "reg_clk";
        timing_type : hold_rising;
        rise_constraint(transitions) {
 values("20,20",\
 "20,20");
        }
      }
      timing() {
        related_pin : "reg_clk";
        timing_type : setup_rising;
        rise_constraint(transitions) {
 values("0,0",\
 "0,0");
        }
      }
    }
    pin("rec_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(clock_load) {
 values("380,390",\
 "380,390");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(clock_load) {
 values("400,410",\
 "400,410");
        }
      }
    }
  }
}
