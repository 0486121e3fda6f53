library (views_small) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell (views_small) {
    pin (clock) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    bus (data_in) {
      bus_type : data_in;
      direction : input;
      capacitance : 1;
    }
    pin (data_out) {
      direction : output;
    }
    pin (VDD) {
      direction : input;
    }
    pin (VSS) {
      direction : input;
    }
  }
}
