/* Units only, so that the first Liberty file gives times in ns */
library (units_ns) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  capacitive_load_unit (1, ff) ;
}
