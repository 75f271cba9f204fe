library (views_shift_small_shift_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.77;
  nom_temperature : 0.0;
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  type ("scan_port") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_shift_small") {
    pin("clk") {
      direction : input;
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("142"); }
        cell_fall(scalar) { values("142"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("214"); }
        cell_fall(scalar) { values("214"); }
      }
    }
    pin("test_mode") {
      direction : input;
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "scan_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("513"); }
        fall_constraint(scalar) { values("513"); }
      }
      timing() {
        related_pin : "scan_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("208"); }
        fall_constraint(scalar) { values("208"); }
      }
    }
    pin("data_in") {
      direction : input;
    }
    pin("data_out") {
      direction : output;
    }
    bus("scan_in") {
      bus_type : scan_port;
      direction : input;
      pin("scan_in[1]") {
        direction : input;
        timing() {
          related_pin : "scan_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("-77"); }
          fall_constraint(scalar) { values("-77"); }
        }
        timing() {
          related_pin : "scan_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("143"); }
          fall_constraint(scalar) { values("143"); }
        }
      }
      pin("scan_in[0]") {
        direction : input;
        timing() {
          related_pin : "scan_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) { values("-77"); }
          fall_constraint(scalar) { values("-77"); }
        }
        timing() {
          related_pin : "scan_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) { values("143"); }
          fall_constraint(scalar) { values("143"); }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_port;
      direction : output;
      pin("scan_out[1]") {
        direction : output;
        timing() {
          related_pin : "scan_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(load) { values("440,460"); }
          cell_fall(load) { values("440,460"); }
        }
        timing() {
          related_pin : "scan_clk";
          timing_type : rising_edge;
          cell_rise(load) { values("469,489"); }
          cell_fall(load) { values("469,489"); }
        }
      }
      pin("scan_out[0]") {
        direction : output;
        timing() {
          related_pin : "scan_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(load) { values("398,418"); }
          cell_fall(load) { values("398,418"); }
        }
        timing() {
          related_pin : "scan_clk";
          timing_type : rising_edge;
          cell_rise(load) { values("423,443"); }
          cell_fall(load) { values("423,443"); }
        }
      }
    }
  }
}
