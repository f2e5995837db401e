read_db $::env(FINAL_ODB)
set lef $::env(RESULTS_DIR)/pvpu_top.lef
write_abstract_lef -bloat_occupied_layers $lef

