/* ---------------------------------------------------------------------------
   bondpad_70x70.lib : timing view of the passive bond pad
   --------------------------------------------------------------------------- */

/* The bond pad is metal only. Its one pin joins the I/O cell's pad pin to
   the bond wire and has no timing arc, so one view serves every corner. */

library (bondpad_70x70) {
  delay_model             : table_lookup;
  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1nW";
  capacitive_load_unit (1, pf);
  nom_process             : 1.0;
  nom_temperature         : 25.0;
  nom_voltage             : 1.2;

  cell (bondpad_70x70) {
    area       : 4900.0;
    dont_touch : true;
    dont_use   : true;
    pin (pad) {
      direction   : inout;
      capacitance : 0.0;
    }
  }
}
