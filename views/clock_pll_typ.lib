library (clock_pll_typ_1p20V_25C) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, pf) ;
  leakage_power_unit : "1nW" ;
  pulling_resistance_unit : "1kohm" ;
  nom_process : 1 ;
  nom_voltage : 1.20 ;
  nom_temperature : 25 ;
  operating_conditions (typ_1p20V_25C) {
    process : 1 ;
    voltage : 1.20 ;
    temperature : 25 ;
  }
  default_operating_conditions : typ_1p20V_25C ;
  voltage_map (VDD_PLL, 1.20) ;
  voltage_map (VSS_PLL, 0.00) ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_fall : 80 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 0.5 ;

  type (config_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (clock_pll) {
    area : 27000 ;
    is_macro_cell : true ;
    dont_use : true ;
    dont_touch : true ;
    interface_timing : true ;

    /* the loop draws 4 mA from its own supply in every state */
    cell_leakage_power : 4800000 ;
    leakage_power () {
      related_pg_pin : VDD_PLL ;
      value : 4800000 ;
    }

    pg_pin (VDD_PLL) {
      pg_type : primary_power ;
      voltage_name : VDD_PLL ;
    }
    pg_pin (VSS_PLL) {
      pg_type : primary_ground ;
      voltage_name : VSS_PLL ;
    }

    pin (ref_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.010 ;
      max_transition : 0.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }

    pin (enable) {
      direction : input ;
      capacitance : 0.005 ;
      max_transition : 0.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.5") ;
        }
        fall_constraint (scalar) {
          values ("1.5") ;
        }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.5") ;
        }
        fall_constraint (scalar) {
          values ("0.5") ;
        }
      }
    }

    bus (config) {
      bus_type : config_bus ;
      direction : input ;
      capacitance : 0.005 ;
      max_transition : 0.5 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.5") ;
        }
        fall_constraint (scalar) {
          values ("1.5") ;
        }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.5") ;
        }
        fall_constraint (scalar) {
          values ("0.5") ;
        }
      }
    }

    /* the clock on clk_out is a generated clock of the constraints, so it has no arc from ref_clk */
    pin (clk_out) {
      direction : output ;
      clock : true ;
      max_capacitance : 0.2 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }

    /* lock changes with no relation to either clock and has no arc */
    pin (lock) {
      direction : output ;
      max_capacitance : 0.2 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS_PLL ;
    }
  }
}
