/* Interface model of the ISP PLL. Pin loads, the LOCK delay and the supply power are
   budget figures for the block's timing and IR-drop analysis, not characterization. */
library (isp_pll_ss_0p63v_100c) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;

  operating_conditions (SS_0p63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
    tree_type : balanced_tree;
  }
  default_operating_conditions : SS_0p63V_100C;

  voltage_map (VDDA, 0.63);
  voltage_map (VSSA, 0.0);

  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_max_transition : 0.320;

  slew_derate_from_library : 1.0;
  slew_lower_threshold_pct_fall : 20.0;
  slew_upper_threshold_pct_fall : 80.0;
  slew_lower_threshold_pct_rise : 20.0;
  slew_upper_threshold_pct_rise : 80.0;
  input_threshold_pct_fall : 50.0;
  input_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;

  type (isp_pll_refdiv) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  type (isp_pll_fbdiv) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  type (isp_pll_postdiv) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }

  cell (isp_pll) {
    area : 576.0;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* 1 mW drawn from VDDA, the figure the IR-drop analysis uses at every corner */
    cell_leakage_power : 1000.0;
    leakage_power () {
      value : 1000.0;
      related_pg_pin : VDDA;
    }

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }

    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 0.0020;
      max_transition : 0.320;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    bus (REFDIV) {
      bus_type : isp_pll_refdiv;
      direction : input;
      capacitance : 0.0010;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    bus (FBDIV) {
      bus_type : isp_pll_fbdiv;
      direction : input;
      capacitance : 0.0010;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    bus (POSTDIV) {
      bus_type : isp_pll_postdiv;
      direction : input;
      capacitance : 0.0010;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* clock source of clk_core, no arc from REFCLK */
    pin (CLKOUT) {
      direction : output;
      clock : true;
      max_capacitance : 0.030;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* LOCK is launched by the reference clock and synchronized in the core domain */
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.020;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REFCLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("0.220");
        }
        cell_fall (scalar) {
          values ("0.220");
        }
        rise_transition (scalar) {
          values ("0.060");
        }
        fall_transition (scalar) {
          values ("0.060");
        }
      }
    }
  }
}
