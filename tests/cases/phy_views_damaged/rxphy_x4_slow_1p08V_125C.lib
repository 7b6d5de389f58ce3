/* ============================================================================
   rxphy_x4_slow_1p08V_125C.lib: PHY timing view with a short arc
   ============================================================================ */

library (rxphy_x4_slow_1p08V_125C) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  voltage_map (VDD, 1.08);
  voltage_map (VDDA, 1.08);
  voltage_map (VSS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  default_max_transition : 1;
  default_max_capacitance : 0.2;
  default_fanout_load : 1;
  default_input_pin_cap : 0.004;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;

  lu_table_template (phy_drive) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
    index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
  }
  type (bus_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }
  type (bus_20) {
    base_type : array;
    data_type : bit;
    bit_width : 20;
    bit_from : 19;
    bit_to : 0;
    downto : true;
  }
  type (bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (bus_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (rxphy_x4) {
    area : 315000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.021;
      max_transition : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    bus (rx_p) {
      bus_type : bus_4;
      direction : input;
      capacitance : 0.0525;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    bus (rx_n) {
      bus_type : bus_4;
      direction : input;
      capacitance : 0.0525;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    bus (ctl) {
      bus_type : bus_20;
      direction : input;
      capacitance : 0.0042;
      max_transition : 1;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("5.29");
        }
        fall_constraint (scalar) {
          values ("5.29");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }

    bus (rxd) {
      bus_type : bus_64;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29" \
          );
        }
        cell_fall (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29" \
          );
        }
        rise_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204" \
          );
        }
        fall_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843" \
          );
        }
      }
    }

    bus (rxk) {
      bus_type : bus_8;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0" \
          );
        }
        cell_fall (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0", \
            "5.0, 5.0, 5.0, 5.0, 5.0, 5.0, 5.0" \
          );
        }
        rise_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204" \
          );
        }
        fall_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843" \
          );
        }
      }
    }

    bus (rxv) {
      bus_type : bus_4;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29" \
          );
        }
        cell_fall (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29" \
          );
        }
        rise_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204" \
          );
        }
        fall_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843" \
          );
        }
      }
    }

    bus (rxe) {
      bus_type : bus_4;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29" \
          );
        }
        cell_fall (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29", \
            "5.29, 5.29, 5.29, 5.29, 5.29, 5.29, 5.29" \
          );
        }
        rise_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204", \
            "0.0618, 0.069, 0.078, 0.096, 0.1501, 0.2402, 0.4204" \
          );
        }
        fall_transition (phy_drive) {
          index_1 ("0.02, 0.05, 0.1, 0.2, 0.5, 1");
          index_2 ("0.001, 0.005, 0.01, 0.02, 0.05, 0.1, 0.2");
          values ( \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843", \
            "0.0616, 0.0681, 0.0762, 0.0924, 0.1411, 0.2222, 0.3843" \
          );
        }
      }
    }
  }
}
