# =============================================================================
# baryte_common.toml : sign-off settings common to both speed grades
# =============================================================================

# =============================================================================
# Pad libraries
# =============================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# =============================================================================
# Platform views
# =============================================================================

# The layout reads the pad and bond pad abstracts beside the kit's technology
# and cell views, and the list replaces the kit's own
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# =============================================================================
# Timing
# =============================================================================

# The tester changes scan_en between shift and capture, from 4 ns to 16 ns after
# the edge (interface specification, section 8)
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [4.0, 16.0]

[[timing.macro_pin]]
name   = ["u_pad_cmd_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty capacitance limit but inside their delay tables"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# =============================================================================
# Crossings
# =============================================================================

# Register names below follow the units' RTL, under the instance names
# u_link_fifo, u_cmd_fifo, u_spi_slave and u_reg_file of baryte_core.

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func", "mbist"]
reason = "spi_sclk runs only during transfers, so the SPI registers take rst_n directly and it has long settled before the first spi_sclk edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through reset_sync on clk and on the link clock"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and rst_n reaches every register directly, under the tester's control"

[[crossing]]
scheme = "other"
from   = ["link_in_data*", "link_in_frame", "spi_mosi"]
modes  = ["shift", "capture"]
reason = "the tester holds the functional inputs still through shift and capture and changes them only between patterns"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reg_file.link_reset"]
modes  = ["func", "mbist"]
reason = "LINK_RESET holds the link domain through the link clock's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link_fifo.u_fifo.write_gray*", "u_core.u_link_fifo.u_fifo.read_gray*",
          "u_core.u_cmd_fifo.u_fifo.write_gray*", "u_core.u_cmd_fifo.u_fifo.read_gray*"]
reason = "Gray pointers of the link and command FIFOs, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.spi_write_toggle", "u_core.u_spi_slave.spi_read_toggle"]
reason = "SPI write and read request toggles, each through a two-stage synchronizer into reg_file"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
reason = "spi_cs_n through a two-stage synchronizer on clk, the only place where it is sampled"

[[crossing]]
scheme = "other"
to     = ["u_core.u_spi_slave.*"]
from   = ["u_core.u_reset_ctrl.spi_release"]
modes  = ["func", "mbist"]
reason = "the release of the SPI shift logic changes only while spi_sclk is idle: it falls at least two clk periods after spi_cs_n rises and rises within four clk periods after spi_cs_n falls, 50 ns before the first edge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_fifo.u_fifo.g_entry*", "u_core.u_cmd_fifo.u_fifo.g_entry*"]
reason = "FIFO entries, read only once their write pointer has been synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.spi_write_addr*", "u_core.u_spi_slave.spi_write_data*",
          "u_core.u_spi_slave.spi_read_addr*"]
reason = "held SPI words, taken only after the toggle that announces them has been synchronized"

[[crossing]]
scheme = "other"
from   = ["u_core.u_reg_file.read_word*"]
reason = "read word, loaded 100 ns after the synchronized request and held while spi_slave shifts it out after the turnaround bit"

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "lane_metric"
text   = ["assign clamped = (sum > 28'sd67108863)"]
reason = "a branch starts from a stored metric of at most 0, because metrics are written relative to the best entry, and adds at most 20 rotated I values of at most 32767, so the sum stays below 655,341 and never passes 2^26 - 1"

[[coverage.exclude]]
module = "lane_sincos"
text   = ["default : sine_value = 13'd0;"]
reason = "the table is read at the offset (0 to 255) and at 256 minus the offset (1 to 256), so indices 257 to 511 never occur"

[[coverage.exclude]]
module = "mbist"
text   = ["default: begin"]
reason = "phase resets to PHASE_IDLE and is only assigned the six named states, so the codes 6 and 7 never occur"

# =============================================================================
# Registers paired by value
# =============================================================================

# Synthesis keeps a flip-flop for every bit of these unpacked arrays and names
# each by its element. The rtl check's reading of the RTL numbers the same
# elements the other way round or joins their rows, so it cannot pair them by
# name. What they feed rests on the check's random runs, and make equiv proves
# them with the rest of the netlist.
[[retimed]]
registers = ["u_core.u_lane.valid",
             "u_core.u_lane_sched.tag_channel", "u_core.u_lane_sched.tag_side",
             "u_core.u_lane_sched.tag_coast", "u_core.u_lane_sched.tag_overrun",
             "u_core.u_lane_sched.tag_fresh", "u_core.u_lane_sched.tag_elapsed",
             "u_core.u_lane_sched.tag_class", "u_core.u_lane_sched.tag_bank",
             "u_core.u_lane_sched.arm_tag", "u_core.u_lane_sched.arm_branch",
             "u_core.u_lane_sched.fetch_tag", "u_core.u_lane_sched.fetch_pair",
             "u_core.u_survivor_select.entry_metric", "u_core.u_survivor_select.entry_branch",
             "u_core.u_survivor_select.entry_index", "u_core.u_survivor_select.history_valid",
             "u_core.u_survivor_select.history_kept", "u_core.u_survivor_select.history_best",
             "u_core.u_survivor_select.history_index", "u_core.u_survivor_select.result_phase",
             "u_core.u_survivor_select.result_freq", "u_core.u_survivor_select.result_erased"]
reason    = "unpacked arrays whose elements the rtl check names in another order than synthesis, or with joined rows; every bit keeps its own flip-flop"
