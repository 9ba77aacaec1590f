/* Bad hand-off views case, slow corner: scan_en is missing */
library (views_bad_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;
  operating_conditions ("ss_100C_1v60") {
    process : 1.0;
    temperature : 100.0;
    voltage : 1.6;
    tree_type : balanced_tree;
  }
  default_operating_conditions : "ss_100C_1v60";
  voltage_map("vccd1", 1.60);
  voltage_map("vssd1", 0.00);
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01,0.5");
    index_2("0.001,0.1");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.01,0.5");
    index_2("0.01,0.5");
  }
  cell ("views_bad") {
    pg_pin("vccd1") {
      pg_type : primary_power;
      voltage_name : "vccd1";
    }
    pg_pin("vssd1") {
      pg_type : primary_ground;
      voltage_name : "vssd1";
    }
    pin("clk_ramp") {
      direction : input;
      clock : true;
      capacitance : 0.02;
    }
    pin("clk_ring") {
      direction : input;
      clock : true;
      capacitance : 0.02;
    }
    bus("ring_in_data") {
      direction : input;
      pin("ring_in_data[1]") {
        direction : input;
        capacitance : 0.003;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("1.90,2.10", "1.80,2.00");
          }
          fall_constraint(check) {
            values("2.00,2.20", "1.90,2.10");
          }
        }
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(check) {
            values("-0.50,-0.40", "-0.45,-0.35");
          }
          fall_constraint(check) {
            values("-0.60,-0.50", "-0.55,-0.45");
          }
        }
      }
      pin("ring_in_data[0]") {
        direction : input;
        capacitance : 0.003;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("1.90,2.10", "1.80,2.00");
          }
          fall_constraint(check) {
            values("2.00,2.20", "1.90,2.10");
          }
        }
      }
    }
    bus("trim0") {
      direction : output;
      pin("trim0[1]") {
        direction : output;
        timing() {
          related_pin : "clk_ramp";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("3.00,3.50", "3.10,3.60");
          }
          cell_fall(delay) {
            values("3.05,3.40", "3.15,3.50");
          }
        }
      }
      pin("trim0[0]") {
        direction : output;
        timing() {
          related_pin : "clk_ramp";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("3.00,3.50", "3.10,3.60");
          }
          cell_fall(delay) {
            values("3.05,3.40", "3.15,3.50");
          }
        }
      }
    }
    pin("ring_out_valid") {
      direction : output;
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("2.70,3.20", "2.80,3.30");
        }
        cell_fall(delay) {
          values("2.75,3.10", "2.85,3.20");
        }
      }
    }
  }
}
