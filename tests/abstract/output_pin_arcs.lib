library (output_pin_arcs) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_voltage : 0.7;
  lu_table_template(port_transition) {
    variable_1 : constrained_pin_transition;
    index_1("0,100");
  }
  lu_table_template(port_load) {
    variable_1 : total_output_net_capacitance;
    index_1("0,10");
  }
  cell (forwarding_block) {
    area : 1;
    pin(clk_out) {
      direction : output;
      clock : true;
      capacitance : 0;
    }
    pin(data_in) {
      direction : input;
      capacitance : 1;
      timing() {
        related_pin : "clk_out";
        timing_type : setup_rising;
        rise_constraint(port_transition) {
          values("-200,-150");
        }
        fall_constraint(port_transition) {
          values("-190,-140");
        }
      }
      timing() {
        related_pin : "clk_out";
        timing_type : hold_rising;
        rise_constraint(port_transition) {
          values("250,240");
        }
        fall_constraint(port_transition) {
          values("260,250");
        }
      }
    }
    pin(data_out) {
      direction : output;
      capacitance : 5;
      timing() {
        related_pin : "clk_out";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(port_load) {
          values("300,400");
        }
        cell_fall(port_load) {
          values("310,410");
        }
        rise_transition(port_load) {
          values("10,50");
        }
        fall_transition(port_load) {
          values("10,50");
        }
      }
      timing() {
        related_pin : "clk_out";
        timing_type : rising_edge;
        cell_rise(port_load) {
          values("350,450");
        }
        cell_fall(port_load) {
          values("360,460");
        }
        rise_transition(port_load) {
          values("10,50");
        }
        fall_transition(port_load) {
          values("10,50");
        }
      }
    }
  }
}
