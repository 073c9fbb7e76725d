/* A two-arc output view in the layout tool's form, with its tables starting at a clock slew of 0.01 ns, for check_abstract.py writer */
library (writer_case) {
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01,0.0966");
    index_2("0.0010338,0.039");
  }
  cell ("cherbourg_vo") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0402;
    }
    bus("res_data") {
      bus_type : res_data;
      direction : output;
    pin("res_data[0]") {
      direction : output;
      capacitance : 0.0010;
      rise_capacitance : 0.001034;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("3.26197,3.43586",\
 "3.3177,3.49159");
        }
        cell_fall(template_1) {
 values("3.18786,3.2819",\
 "3.24359,3.33763");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("4.84788,5.02177",\
 "4.9036,5.07749");
        }
        cell_fall(template_1) {
 values("4.77683,4.92933",\
 "4.83255,4.98505");
        }
      }
    }
    }
  }
}
