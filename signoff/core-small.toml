include = "signoff/core.limits.toml"
design = "designs/core-small.json"
cells = 6000

[vars]
result = "start"
results = "build/core-small/results/ihp-sg13g2/core"
odb = "${results}/${result}/6_final.odb"
gds = "${results}/${result}/6_final.gds"

[files]
synth = "${results}/base/1_2_yosys.v"
odb = "${odb}"
gds = "${gds}"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[mode]]
name = "func"
sdc = ["tests/cases/core/flow/func.sdc"]

[[mode]]
name = "test"
sdc = ["tests/cases/core/flow/test.sdc"]

[decks]
density = true
# as at a release of over 10,000 cells: the kit's extra rules take most of a run's time at this size
extra_rules = false
