# ============================================================================
# crowley_at_speed.sdc
# Clocks and interfaces of the func and mbist modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05  [get_clocks clk_core]

create_clock -name pkt_clk -period 10.0 [get_ports pkt_clk]
set_clock_uncertainty -setup 0.3  [get_clocks pkt_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pkt_clk]

create_clock -name aud_clk -period 40.69 [get_ports aud_clk]
set_clock_uncertainty -setup 1.221 [get_clocks aud_clk]
set_clock_uncertainty -hold  0.05  [get_clocks aud_clk]

# Bit clock as it leaves the pad, timed at divide by 1 (inverted aud_clk)
create_generated_clock -name tdm_bclk -source [get_ports aud_clk] -divide_by 1 -invert [get_ports tdm_bclk]
set_clock_uncertainty -setup 1.221 [get_clocks tdm_bclk]
set_clock_uncertainty -hold  0.05  [get_clocks tdm_bclk]

# Divide by 1 selects the inverted audio clock, so the divided branch is held off
set_case_analysis 1 [get_pins -quiet *u_divide_mux.u_cell/S]

source constraints/crowley_board.sdc

# ----------------------------------------------------------------------------
# Packet bus (pkt_clk)
# ----------------------------------------------------------------------------

set packet_inputs [get_ports {pkt_data[*] pkt_island}]
set_input_delay -clock pkt_clk -max 6.5 $packet_inputs
set_input_delay -clock pkt_clk -min 1.0 $packet_inputs

# ----------------------------------------------------------------------------
# TDM outputs (tdm_bclk)
# ----------------------------------------------------------------------------

# Data leaves on the falling bit-clock edge and is sampled on the rising one,
# with 10% of the period left outside the chip.
set tdm_outputs [get_ports {tdm_sd[*] tdm_fs}]
set_output_delay -clock tdm_bclk -max [expr {0.10 * 40.69}] $tdm_outputs
set_output_delay -clock tdm_bclk -min 0.0 $tdm_outputs

# ----------------------------------------------------------------------------
# SPI and status (asynchronous)
# ----------------------------------------------------------------------------

# These pins have no clock outside the chip. A zero delay on clk_core only
# anchors each path, and the bounds below replace its checks.
set spi_inputs    [get_ports {spi_sck spi_cs_n spi_mosi}]
set async_outputs [get_ports {spi_miso sts_*}]
set_input_delay  -clock clk_core 0.0 $spi_inputs
set_output_delay -clock clk_core 0.0 $async_outputs

# SPI pins are oversampled by synchronizers, so only the wire to them is bounded
set_max_delay -ignore_clock_latency 5.0 -from $spi_inputs
# No clock at the host samples the SPI pins, so hold has no meaning
set_false_path -hold -from $spi_inputs
# SCK rise to MISO at the pin is at most 40 ns: 5.0 ns to the synchronizer,
# three core periods to the MISO register, 0.6 ns of clock skew and this 8.0 ns
set_max_delay -ignore_clock_latency 8.0 -to [get_ports spi_miso]
# Status pins have no timing at the host, and their bound keeps the pad path short
set_max_delay -ignore_clock_latency 10.0 -to [get_ports sts_*]
# The host samples MISO and status on no clock of this chip
set_false_path -hold -to $async_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

set_input_delay -clock clk_core 0.0 [get_ports rst_n]
# Assertion is asynchronous and must reach every flop within one core period
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# Release goes through a synchronizer in each domain, so hold has no meaning
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Gray write pointer and partial toggle into the core, skew held under one period
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pkt_clk] -to [get_clocks clk_core]
# Synchronized crossing into the core, so hold has no meaning
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks clk_core]
# Gray read pointer back to the FIFO write side, skew held under one period
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks pkt_clk]
# Synchronized crossing into the packet domain, so hold has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pkt_clk]

# Frame tick toggle into the core, bounded by one core period
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks aud_clk] -to [get_clocks clk_core]
# Synchronized crossing into the core, so hold has no meaning
set_false_path -hold -from [get_clocks aud_clk] -to [get_clocks clk_core]
# Frame-ready toggle and the buffer half it qualifies, stable a whole frame
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks aud_clk]
# Qualified crossing into the audio domain, so hold has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks aud_clk]
