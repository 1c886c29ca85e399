# Floorplan DEF and LEF abstract of a master, the planner's inputs
read_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/$::env(MASTER).floorplan.def
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(MASTER).floorplan.lef
