/* ---------------------------------------------------------------------------
 * masters.lib : clock-pin stand-ins for the partition masters
 * --------------------------------------------------------------------------- */

library (masters) {
  delay_model           : table_lookup;
  time_unit             : "1ps";
  capacitive_load_unit  (1, ff);
  voltage_unit          : "1V";
  current_unit          : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit    : "1nW";
  nom_voltage           : 0.7;
  nom_temperature       : 25;
  nom_process           : 1;

  cell (core) {
    area : 1000;
    pin (clk) { direction : input; clock : true; capacitance : 1.0; }
  }
  cell (l2slice) {
    area : 1000;
    pin (clk) { direction : input; clock : true; capacitance : 1.0; }
  }
  cell (hub) {
    area : 1000;
    pin (clk) { direction : input; clock : true; capacitance : 1.0; }
  }
}
