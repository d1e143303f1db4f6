library (nbldpc_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,10,20");
  }
  lu_table_template(load) {
    variable_1 : related_pin_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10");
    index_2("1,4");
  }
  cell ("nbldpc") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("100,110,120");
        }
        cell_fall(tree) {
          values("101,111,121");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("130,140,150");
        }
        cell_fall(tree) {
          values("131,141,151");
        }
      }
    }
    pin("fab_clk") {
      direction : input;
      clock : true;
      capacitance : 1.5;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("50,55,60");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("52,57,62");
        }
      }
    }
    bus("west_data") {
      bus_type : west_data;
      direction : input;
      capacitance : 0.0;
      pin("west_data[0]") {
        direction : input;
        capacitance : 3.2;
        rise_capacitance : 3.2;
        rise_capacitance_range (3.1, 3.2);
        fall_capacitance : 3.19;
        fall_capacitance_range (3.0, 3.19);
      }
      pin("west_data[1]") {
        direction : input;
        capacitance : 7.14;
        rise_capacitance : 7.14;
        rise_capacitance_range (7.0, 7.14);
        fall_capacitance : 7.1;
        fall_capacitance_range (6.9, 7.1);
      }
    }
    pin("west_valid") {
      direction : input;
      capacitance : 2.0;
    }
    bus("east_data") {
      bus_type : east_data;
      direction : output;
      pin("east_data[0]") {
        direction : output;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise(load) {
            values("40,45", \
                   "41,46");
          }
        }
      }
      pin("east_data[1]") {
        direction : output;
      }
    }
    pin("east_valid") {
      direction : output;
    }
    pin("dec_valid") {
      direction : output;
    }
  }
}
