# ============================================================================
# crowley_board.sdc
# Board drivers, loads and derates shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

# A mid-strength buffer stands in for every board driver, clocks included,
# so that the pad input sees a finite edge without naming a board part.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

set_load 10.0 [get_ports tdm_*]

# SPI and status lines go to one CMOS input over a short trace.
set_load 5.0 [get_ports {spi_miso sts_*}]
