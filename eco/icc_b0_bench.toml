# function checks of revision B0 on the copy that eco/apply.sh writes, run from the repository root
include = "signoff/icc.limits.toml"
name = "icc_b0"
design = "$src/design.json"

[vars]
src = "build/b0/src"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
