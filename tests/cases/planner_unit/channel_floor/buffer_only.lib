/* BUFx2 with invented figures, its four tables cut to two by two */
library (buffer_only) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  nom_voltage : 0.63;
  nom_temperature : 100;
  lu_table_template (slew_load_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("4, 12");
    index_2 ("1, 3");
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.08;
    pin (A) {
      direction : input;
      capacitance : 0.55;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (slew_load_2x2) {
          index_1 ("4, 12");
          index_2 ("1, 3");
          values ("27.55, 33.38", "29.63, 35.49");
        }
        cell_fall (slew_load_2x2) {
          index_1 ("4, 12");
          index_2 ("1, 3");
          values ("31.16, 36.27", "32.98, 38.07");
        }
        rise_transition (slew_load_2x2) {
          index_1 ("4, 12");
          index_2 ("1, 3");
          values ("19.15, 29.82", "19.14, 29.82");
        }
        fall_transition (slew_load_2x2) {
          index_1 ("4, 12");
          index_2 ("1, 3");
          values ("17.17, 24.75", "17.15, 24.74");
        }
      }
    }
  }
}
