include = "signoff/demosaic.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/demosaic/1_synth/demosaic.v"
odb = "build/demosaic/final/demosaic.odb"
gds = "build/demosaic/final/demosaic.gds"

[power]
workload = "test=workload"
