/* ----------------------------------------------------------------------------
   blocks.slow.lib : two block views sharing one clock pin name
   ---------------------------------------------------------------------------- */

library (blocks_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);

  cell (core) {
    area : 78000.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6123;
    }
    pin (req_o) {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
  }

  cell (l2slice) {
    area : 20000.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.5871;
    }
  }
}
