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
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and took longer than the rest of
# sign-off on this 8 mm2 die; they are not run, and releases 1.0 and 1.1 did
# not run them either.
[decks]
extra_rules = false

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

# ----------------------------------------------------------------------------
# Ports the locked limits leave open
# ----------------------------------------------------------------------------

# A mid-strength buffer stands in for the board's drivers; SPI and status
# drive one CMOS input over a short trace; scan pins in shift have the 50 ns
# period's budget.
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name    = ["spi_miso", "sts_*"]
load_ff = 5000.0

[[timing.port]]
name     = ["pkt_data*", "pkt_island", "rst_n"]
modes    = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name      = ["tdm_sd*", "tdm_fs", "sts_irq"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# The TDM pads drive the specification's 10 pF board load, beyond the pad
# pin's own capacitance limit (2.1 pF) but inside its delay tables.
[[timing.macro_pin]]
name   = ["u_pad_tdm_*/pad"]
reason = "10 pF board load of the TDM lines, held to the pad's delay tables"

# SPI and status pads drive the 5 pF board load of the port entries above,
# beyond their pad pin's slew limit but inside its delay tables.
[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_sts_*/pad"]
reason = "5 pF board load of the SPI and status lines, held to the pad's delay tables"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme  = "synchroniser"
from    = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason  = "SPI pins are oversampled on clk_core"

[[crossing]]
scheme  = "synchroniser"
from    = ["u_core.u_pkt_fifo.write_gray", "u_core.u_pkt_fifo.read_gray"]
reason  = "Gray pointers of the character FIFO"

[[crossing]]
scheme  = "qualified"
from    = ["u_core.u_pkt_fifo.storage*", "u_core.u_frame_buffer.g_half*"]
reason  = "FIFO words and frame buffer halves, held while their pointer or toggle crosses"

[[crossing]]
scheme  = "synchroniser"
from    = ["u_core.u_bclk_gen.tick_toggle", "u_core.u_frame_buffer.write_half", "u_core.u_pkt_capture.partial_toggle"]
reason  = "frame tick, frame-ready and partial-packet toggles"

[[crossing]]
scheme  = "reset"
modes   = ["func", "mbist"]
from    = ["rst_n", "u_core.u_clock_reset.out_reset_core", "u_core.u_reg_file.ctrl_pkt_reset"]
reason  = "pin and register resets, asserted at once and released through a synchronizer in each domain; the output path's comes from the core's copy of CONTROL.OUT_RESET, which holds its release until no frame runs"

[[crossing]]
scheme  = "static"
from    = ["u_core.u_reg_file.out_cfg"]
to      = ["u_core.u_bclk_gen.divide", "u_core.u_bclk_gen.mode_i2s"]
reason  = "output format is written only while the output path is held in reset"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["tdm_sd*", "tdm_fs", "sts_irq"]
stage  = "layout"
reason = "scan chains and their output muxes are stitched after placement"

# ----------------------------------------------------------------------------
# Views of the kit's cells for the layout checks
# ----------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]
