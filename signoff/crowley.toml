# ----------------------------------------------------------------------------
# crowley.toml
# Sign-off configuration of the flat level
# ----------------------------------------------------------------------------

include  = "signoff/crowley.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth/crowley.v"
def   = "build/flow/final/crowley.def"
gds   = "build/flow/final/crowley.gds"

# ----------------------------------------------------------------------------
# Corners: the pad cells' Liberty at each corner
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crowley_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/crowley_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crowley_shift.sdc"]
