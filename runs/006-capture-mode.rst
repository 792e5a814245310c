.. =============================================================================
.. 006-capture-mode.rst : capture mode timed on the routed layout
.. =============================================================================

Run 006: capture mode
=====================

The specification's limits bind ``scan_clk`` in a fourth mode, capture, with
``test_mode`` at 1 and ``scan_en`` at 0. Every register then takes ``scan_clk``
through the test clock multiplexers, so the paths across the link and command
FIFOs and the SPI holding words, which are crossings in func, become paths within
one clock. ``constraints/capture.sdc`` was written and the mode added to
``signoff/baryte.toml``. The timing, sdc, exceptions, constrained and crossings
checks ran on the routed layout of commit 7eeafda with
``signoff run signoff/baryte.toml --only timing,crossings``.

The first try failed two checks::

    FAIL  crossings  unlisted/capture: 14 crossings with no [[crossing]] entry:
          link_in_data[7] (asynchronous) to u_core.u_link_rx.data_q[7] (scan_clk) ...
    FAIL  sdc        input_delay/capture: scan_in[0] ... no [[timing.port]] gives input_ns
                     output_delay/capture: scan_out[0] ... no [[timing.port]] gives output_ns

The scan port budgets of the specification hold in shift only. In capture the scan
inputs reach only deselected scan data pins, and the scan outputs repeat the last
register of each chain, which the tester strobes in the next shift. Capture now
bounds ``scan_in`` as in func (``scan_idle.sdc``) and ``scan_out`` by one shift
period, with no hold relation. The functional inputs, which the tester holds still
through each capture pulse, are listed as a capture-only crossing. The functional
port bounds of shift moved to ``ports_tester.sdc``, shared by both test modes. The
second try passed all five checks.

Capture needed no repair of its own. The flow's constraints leave ``test_mode`` and
``scan_en`` free, so ``scan_clk`` already reaches the link, SPI and core registers
in the layout run and their hold was repaired there. The slack check on the same
layout gave the figures in the following table.

========================  ==============  ==============
Mode and corner           Setup (ns)      Hold (ns)
========================  ==============  ==============
capture, slow             +2.423          +0.193
capture, typical          +4.814          +0.115
capture, fast             +5.986          +0.068
func, slow                +0.328          +0.193
func, fast                +5.060          +0.068
========================  ==============  ==============

The worst hold paths of capture are those of func, into the SRAM inputs. A timing
session of the flow on the same layout (its own extraction, capture constraints)
listed the worst hold path from and to the registers of each unit that a crossing
touches. At the fast corner the least slack was +0.116 ns (``reg_file`` into a
lane gain register), +0.121 ns in ``cmd_fifo``, +0.130 ns from ``spi_slave`` into
the write toggle's synchronizer and +0.150 ns in ``link_fifo``.
