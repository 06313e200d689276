# LEF abstract of the routed block

read_db $::env(OUT_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/handoff/$::env(DESIGN).lef
