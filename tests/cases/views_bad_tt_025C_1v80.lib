/* Bad hand-off views case, typical corner: it carries the slow corner's operating conditions */
library (views_bad_tt_025C_1v80) {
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
            values("0.90,1.00", "0.85,0.95");
          }
          fall_constraint(check) {
            values("0.95,1.05", "0.90,1.00");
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
            values("0.90,1.00", "0.85,0.95");
          }
          fall_constraint(check) {
            values("0.95,1.05", "0.90,1.00");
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
            values("1.60,1.90", "1.65,1.95");
          }
          cell_fall(delay) {
            values("1.62,1.85", "1.68,1.90");
          }
        }
      }
      pin("trim0[0]") {
        direction : output;
        timing() {
          related_pin : "clk_ramp";
          timing_type : rising_edge;
          cell_rise(delay) {
            values("1.60,1.90", "1.65,1.95");
          }
          cell_fall(delay) {
            values("1.62,1.85", "1.68,1.90");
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
          values("1.40,1.70", "1.45,1.75");
        }
        cell_fall(delay) {
          values("1.42,1.65", "1.48,1.70");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.004;
    }
  }
}
