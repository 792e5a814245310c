# =============================================================================
# crossings.sdc : bounds between the asynchronous clocks
# =============================================================================

# Every crossing passes a synchronizer or a word that is held still until a
# synchronized pointer or toggle announces it. Each pair of clocks is bounded
# by one period of the faster clock, which keeps the bits of a Gray pointer or
# a held word within one capture edge of each other. Hold has no meaning
# between unrelated clocks.

# Link to core: link_fifo write pointer and words, cmd_fifo read pointer
set_max_delay $::clk_period -ignore_clock_latency \
  -from [get_clocks link_clk] -to [get_clocks clk]
# Synchronized crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

# Core to link: cmd_fifo write pointer and words, link_fifo read pointer and
# LINK_RESET into its reset synchronizer
set_max_delay $::clk_period -ignore_clock_latency \
  -from [get_clocks clk] -to [get_clocks {link_clk cmd_clk}]
# Synchronized crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks {link_clk cmd_clk}]

# SPI to core: write and read request toggles, and the write holding word,
# which stays still for 4 us after its toggle
set_max_delay $::clk_period -ignore_clock_latency \
  -from [get_clocks spi_clk] -to [get_clocks clk]
# spi_cs_n into its synchronizer. Its input delay on spi_clk counts in the
# bound, so the path from the pad gets one core clock period beyond it.
set_max_delay [expr {$::spi_input_max + $::clk_period}] -ignore_clock_latency \
  -from [get_ports spi_cs_n] -to [get_clocks clk]
# Synchronized crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks clk]

# Core to SPI: the read word of reg_file, loaded 100 ns after the request and
# held while spi_slave shifts it out, and the release of the shift logic,
# which changes only while spi_sclk is idle
set_max_delay $::clk_period -ignore_clock_latency \
  -from [get_clocks clk] -to [get_clocks spi_clk]
# Held word, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_clk]
