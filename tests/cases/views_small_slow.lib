library (views_small_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  nom_temperature : 100.0;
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
          rise_constraint(scalar) { values("30"); }
          fall_constraint(scalar) { values("30"); }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("12"); }
          fall_constraint(scalar) { values("12"); }
        }
      }
      pin("data_in[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("30"); }
          fall_constraint(scalar) { values("30"); }
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(load) { values("110,130"); }
        cell_fall(load) { values("110,130"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load) { values("120,140"); }
        cell_fall(load) { values("120,140"); }
      }
    }
  }
}
