/* Bad hand-off views case, fast corner: slow clock-to-output at trim0, no hold arc at
   ring_in_data[1], an empty table at ring_out_valid */
library (views_bad_ff_n40C_1v95) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.95;
  operating_conditions ("ff_n40C_1v95") {
    process : 1.0;
    temperature : -40.0;
    voltage : 1.95;
    tree_type : balanced_tree;
  }
  default_operating_conditions : "ff_n40C_1v95";
  voltage_map("vccd1", 1.95);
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
            values("0.45,0.50", "0.42,0.48");
          }
          fall_constraint(check) {
            values("0.48,0.52", "0.45,0.50");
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
            values("0.45,0.50", "0.42,0.48");
          }
          fall_constraint(check) {
            values("0.48,0.52", "0.45,0.50");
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
          values("0.95,1.10", "1.00,1.15");
        }
        cell_fall(delay) {
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.004;
    }
  }
}
