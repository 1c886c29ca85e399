/* A buffer whose input pin has no capacitance */
library (no_capacitance) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  lu_table_template (slew_load_2x2) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("5, 10") ;
    index_2 ("1.44, 2.88") ;
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.10206 ;
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
      function : "A" ;
      timing () {
        related_pin : "A" ;
        timing_sense : positive_unate ;
        timing_type : combinational ;
        cell_rise (slew_load_2x2) {
          index_1 ("5, 10") ;
          index_2 ("1.44, 2.88") ;
          values ("24.4071, 29.7048", "26.3042, 31.6256") ;
        }
        cell_fall (slew_load_2x2) {
          index_1 ("5, 10") ;
          index_2 ("1.44, 2.88") ;
          values ("27.6902, 32.3373", "29.3422, 33.9744") ;
        }
      }
    }
  }
}
