include = "signoff/chinook.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/chinook/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chinook/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chinook/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/chinook_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/chinook_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/chinook_mbist.sdc"]
