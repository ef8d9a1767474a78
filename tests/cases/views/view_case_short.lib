library (view_case_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,9");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("view_case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-20,-18", "-19,-17");
        }
        fall_constraint(constraint) {
          values("-22,-20", "-21,-19");
        }
      }
    }
    pin("d[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-20,-18", "-19,-17");
        }
        fall_constraint(constraint) {
          values("-22,-20", "-21,-19");
        }
      }
    }
    }
  }
}
