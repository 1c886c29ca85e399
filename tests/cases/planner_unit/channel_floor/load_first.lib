/* A buffer whose delay tables are indexed by output load first */
library (load_first) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  lu_table_template (load_slew_2x2) {
    variable_1 : total_output_net_capacitance ;
    variable_2 : input_net_transition ;
    index_1 ("1.44, 2.88") ;
    index_2 ("5, 10") ;
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.10206 ;
    pin (A) {
      direction : input ;
      capacitance : 0.5065 ;
    }
    pin (Y) {
      direction : output ;
      function : "A" ;
      timing () {
        related_pin : "A" ;
        timing_sense : positive_unate ;
        timing_type : combinational ;
        cell_rise (load_slew_2x2) {
          index_1 ("1.44, 2.88") ;
          index_2 ("5, 10") ;
          values ("24.4071, 26.3042", "29.7048, 31.6256") ;
        }
        cell_fall (load_slew_2x2) {
          index_1 ("1.44, 2.88") ;
          index_2 ("5, 10") ;
          values ("27.6902, 29.3422", "32.3373, 33.9744") ;
        }
      }
    }
  }
}
