# ============================================================================
# crowley_shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Only clk_core runs in shift. The test clock muxes feed the packet and audio
# domains from it, and the bit clock is held low.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.5  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Test mode selects clk_core at every clock mux and bypasses reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Every chain shifts
set_case_analysis 1 [get_ports scan_en]
# The BIST controller stays idle while the chains shift
set_case_analysis 0 [get_ports mbist_en]
# The tester holds these clock pins low while the test muxes take clk_core
set_case_analysis 0 [get_ports {pkt_clk aud_clk}]

source constraints/crowley_board.sdc

# ----------------------------------------------------------------------------
# Scan ports (clk_core)
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {pkt_data[0] pkt_data[1] pkt_data[2] pkt_data[3] pkt_data[4] pkt_data[5]}]
set scan_outputs [get_ports {tdm_sd[*] tdm_fs sts_irq}]
set_input_delay  -clock clk_core -max 10.0 $scan_inputs
set_input_delay  -clock clk_core -min 1.0  $scan_inputs
set_output_delay -clock clk_core -max 10.0 $scan_outputs
set_output_delay -clock clk_core -min 0.0  $scan_outputs

# The tester drives the reset pin and the packet pins that carry no scan data
# on the shift clock too. In test mode the reset reaches every flop directly,
# so recovery and removal are timed from it.
set tester_inputs [get_ports {rst_n pkt_data[6] pkt_data[7] pkt_data[8] pkt_island}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 1.0  $tester_inputs

# ----------------------------------------------------------------------------
# SPI and status (asynchronous)
# ----------------------------------------------------------------------------

# These pins have no clock outside the chip. A zero delay on clk_core only
# anchors each path, and the bounds below replace its checks.
set spi_inputs    [get_ports {spi_sck spi_cs_n spi_mosi}]
set async_outputs [get_ports {spi_miso sts_lock sts_bist_done sts_bist_fail}]
set_input_delay  -clock clk_core 0.0 $spi_inputs
set_output_delay -clock clk_core 0.0 $async_outputs

# SPI pins reach only synchronizers, bounded as in the functional mode
set_max_delay -ignore_clock_latency 5.0 -from $spi_inputs
# No clock at the host samples the SPI pins, so hold has no meaning
set_false_path -hold -from $spi_inputs
# Outputs that carry no scan data stay asynchronous, bounded as in func
set_max_delay -ignore_clock_latency 8.0 -to [get_ports spi_miso]
# Status pins have no timing at the host, and their bound keeps the pad path short
set_max_delay -ignore_clock_latency 10.0 -to [get_ports {sts_lock sts_bist_done sts_bist_fail}]
# The host samples them on no clock of this chip
set_false_path -hold -to $async_outputs
