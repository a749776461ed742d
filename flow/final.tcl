read_db $::env(INPUT)
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/$::env(DESIGN)_pg.v
