include = "signoff/l2.limits.toml"
design = "designs/l2.json"
cells = 24000

[vars]
result = "start"
results = "build/l2/results/ihp-sg13g2/l2"
odb = "${results}/${result}/6_final.odb"
gds = "${results}/${result}/6_final.gds"

[files]
synth = "${results}/base/1_2_yosys.v"
odb = "${odb}"
gds = "${gds}"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["tests/cases/l2/flow/func.sdc"]

[[mode]]
name = "test"
sdc = ["tests/cases/l2/flow/test.sdc"]

[decks]
density = true
# as at a release of over 10,000 cells: the kit's extra rules take most of a run's time at this size
extra_rules = false
