library (views_small_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.77;
  nom_temperature : 0.0;
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_small") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("15"); }
          fall_constraint(scalar) { values("15"); }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("6"); }
          fall_constraint(scalar) { values("6"); }
        }
      }
      pin("data_in[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("15"); }
          fall_constraint(scalar) { values("15"); }
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(load) { values("55,75"); }
        cell_fall(load) { values("55,75"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load) { values("60,80"); }
        cell_fall(load) { values("60,80"); }
      }
    }
  }
}
