/* ============================================================================
   ssp_tsensor_tt.lib  --  Thermal sensor timing view, typical corner
   ============================================================================ */

/* The constraints are the sensor's guaranteed limits, given unchanged at
   every corner. CODE may change at any time after CLK rises and is valid
   1.8 ns after it; the timer takes one delay an arc, so this view gives the
   latest (1.8 ns) and the fast view, which hold is judged on, the earliest
   (0 ps). The supply current is static and is written as leakage, so that
   power and IR analysis see the full 1 mW. */

library (ssp_tsensor_tt) {
  technology (cmos);
  delay_model : table_lookup;

  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  leakage_power_unit      : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process     : 1;
  nom_temperature : 25;
  nom_voltage     : 0.7;
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);

  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library      : 1;

  default_max_transition     : 320;
  default_cell_leakage_power : 0;
  default_fanout_load        : 1;
  default_input_pin_cap      : 1;
  default_output_pin_cap     : 0;

  type (ssp_tsensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }

  type (ssp_tsensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from  : 9;
    bit_to    : 0;
    downto    : true;
  }

  cell (ssp_tsensor) {
    area               : 256;
    interface_timing   : true;
    dont_touch         : true;
    dont_use           : true;
    cell_leakage_power : 1000000000;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type      : primary_power;
    }

    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    pin (CLK) {
      direction          : input;
      clock              : true;
      capacitance        : 1.5;
      max_transition     : 320;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    pin (EN) {
      direction          : input;
      capacitance        : 1.0;
      max_transition     : 320;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("300"); }
        fall_constraint (scalar) { values ("300"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("50"); }
        fall_constraint (scalar) { values ("50"); }
      }
    }

    bus (TRIM) {
      bus_type           : ssp_tsensor_trim;
      direction          : input;
      capacitance        : 1.0;
      max_transition     : 320;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("300"); }
        fall_constraint (scalar) { values ("300"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("50"); }
        fall_constraint (scalar) { values ("50"); }
      }
    }

    bus (CODE) {
      bus_type           : ssp_tsensor_code;
      direction          : output;
      max_capacitance    : 46;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin     : "CLK";
        timing_type     : rising_edge;
        timing_sense    : non_unate;
        cell_rise (scalar)       { values ("1800"); }
        cell_fall (scalar)       { values ("1800"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
  }
}
