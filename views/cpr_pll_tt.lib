library (cpr_pll_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  voltage_map (AVDD, 0.7);
  voltage_map (AVSS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;

  type (setting_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 20;
    bit_from : 19;
    bit_to : 0;
    downto : true;
  }

  cell (cpr_pll) {
    area : 1350;
    is_macro_cell : true;
    cell_leakage_power : 6000000000;
    leakage_power () {
      related_pg_pin : AVDD;
      value : 6000000000;
    }
    pg_pin (AVDD) {
      voltage_name : AVDD;
      pg_type : primary_power;
    }
    pg_pin (AVSS) {
      voltage_name : AVSS;
      pg_type : primary_ground;
    }
    pin (ref_clk) {
      direction : input;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      capacitance : 1.164;
      clock : true;
    }
    pin (reset_n) {
      direction : input;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      capacitance : 0.776;
    }
    bus (setting) {
      bus_type : setting_bus;
      direction : input;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      capacitance : 0.582;
    }
    pin (clk_out) {
      direction : output;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      max_capacitance : 20;
    }
    pin (lock) {
      direction : output;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      max_capacitance : 10;
    }
  }
}
