.. =============================================================================
.. 045-spi-reset-scan-en.rst : SPI reset, edge 40 and scan enable timing
.. =============================================================================

Run 045: SPI transfers met by a reset, the write at edge 40 and scan_en timing
==============================================================================

This run covers the RTL and constraint changes of revision 7.0 (commit 8a65848)
and the first layouts of the three parts made with them, before the
clean-checkout sign-off of run 046. Release 6.1's design (commit 7784a3f) is the
starting point.

1. SPI transfers met by a reset
-------------------------------

``tests/spi_reset_tb.sv`` was written from the interface specification,
sections 5 and 6. It drives the chip's pins, with ``clk`` and ``link_in_clk``
running throughout, in six cases: the first write after power-up with
``spi_cs_n`` high from the start (c), cut reads of ``CLASS_LO``, ``IRQ_MASK`` and
``ID`` at 1 MHz with ``rst_n`` low from 560 ns to 880 ns after edge 1 and
``spi_cs_n`` kept low through 41 edges (a), a whole write of ``IRQ_MASK = 0x2c``
at 10 MHz whose transfer met ``rst_n`` 200 ns after ``spi_cs_n`` fell, edge 1
coming 480 ns after ``rst_n`` rose (b), and a write with ``spi_cs_n`` rising
1 ps after edge 40 (d). After each case it reads every register with a reset
value and writes and reads back ``CLASS_HI``.

On release 6.1's RTL (Baryte-TRK, 8.5 ns) it failed in five cases::

    spi_reset: c_power_up IRQ_MASK (0x04) got 00000000, expected 00000053
    spi_reset: a_class_lo GAIN class 0 K2 (0x11) got 000096e1, expected 00000200
    spi_reset: a_irq_mask CLASS_HI (0x09) got c3a596e1, expected 00000000
    spi_reset: a_id CONTROL (0x01) got 00000001, expected 00000000
    spi_reset: b_whole_write IRQ_MASK (0x04) got 0000002c, expected 00000000
    spi_reset: case d_cs_at_once PASS

The shift logic was released as soon as ``rst_n`` rose, with ``spi_cs_n`` still
low, so the next edge counted as edge 1. In case (a) address bit 6 (0) became
the R/W bit and the rest of the read a write to address {address bits 5:0,
turnaround bit} with the bits driven during the read. Case (c) fails there for
another reason: with ``spi_cs_n`` high from time 0 the reset term ``rst_n &&
!spi_cs_n`` never changes, so the four-state run keeps the shift registers'
unknown start values. The same case passes in a two-state run of that RTL.

The mend holds the shift logic in reset through ``spi_release`` on ``clk``, set
only once ``spi_cs_n``, through a two-stage synchronizer, has been seen high
since the core reset (specification 9.3). With it the bench passes every case on
the RTL of the three parts, at 8.5 ns and at 8.0 ns (``make spi-reset``), and on
their synthesized and final netlists (``make spi-reset-netlist``). ``make
spi-reset-bad`` puts the former release back in a copy of ``reset_ctrl.sv`` and
sees exactly cases (a) and (b) fail and (d) pass, on each part. The locked
testbench passed its twelve runs on each part with burst figures unchanged
(5,274, 10,474 and 5,274 cycles). The new bench also runs in the command's
coverage run (section 5).

2. The write at edge 40
-----------------------

Before the mend ``spi_cs_n`` cleared ``edge_count`` and ``read_op``
asynchronously, and a rise right after edge 40 raced the ``spi_sclk`` tree to the
write holding register's enable through clear-to-output arcs, which the timer
leaves out. Now ``spi_cs_n`` is sampled by its synchronizer alone, so the clear
reaches ``edge_count`` at least two ``clk`` periods after ``spi_cs_n`` rises, and
the paths that remain are ordinary ones: the pad to the synchronizer and
``spi_release`` to the asynchronous clears of the ``spi_clk`` registers, the
latter timed for recovery under the one-period bound between the clocks.

The first timing of the synthesized netlist in ``func`` failed on the first of
these paths, because the bound between ``spi_clk`` and ``clk`` counted the
45 ns input delay of ``spi_cs_n``::

    45.000   45.000 v input external delay
     0.775   46.021 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
             46.021   data arrival time
     8.500    8.500   max_delay
           -37.756   slack (VIOLATED)

``spi_cs_n`` keeps its budget on ``spi_clk``, which the specification's port
limits ask for, and gets a bound of its own to the synchronizer, one ``clk``
period beyond that budget (``crossings.sdc``): +7.244 ns on the synthesized
netlist. The release into the shift logic had +7.732 ns of recovery slack there.

3. scan_en
----------

The ``shift`` mode no longer holds ``scan_en`` by case analysis. It has an input
delay on ``scan_clk`` of 4 ns minimum and 16 ns maximum, and the layout
constraints time its hold instead of waiving it. On the synthesized netlist the
lane clock gate's scan enable had +22.0 ns of setup and +4.76 ns of hold slack
with ideal clocks. The first sign-off timing of the Baryte-TRK layout failed one
item::

    fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [4, 16] ns against the pin edge at slow_1p08V_125C)

The specification's port limits name ``scan_in`` and ``scan_out`` only, so the
configuration adds a ``[[timing.port]]`` entry for ``scan_en`` in ``shift`` with
``input_ns = [4.0, 16.0]``, the budget of interface section 8. With it the sdc
check passed 40 of 40 items. The clocks check, which holds every register on a
port path within 2% of the period (0.8 ns at 40 ns) of the mean arrival, passed
with all scan registers behind ``scan_en``.

4. Layouts
----------

Each part was laid out by the flow of revision 6.0 with the new constraints,
8 threads, in about 5 minutes apiece. The flow's figures, with its own
extraction against the 8.0 ns layout budget, are given in the following table.

==============  ===========================  ======================  ====================
Part            Chains (registers)           Routed setup / hold     After post-route
==============  ===========================  ======================  ====================
Baryte-TRK      936 or 937, scan_en 1,088    -0.564 / +0.062 ns      +0.200 / +0.067 ns
Baryte-TRK8     960 or 961, scan_en 1,116    -0.155 / +0.026 ns      +0.214 / +0.069 ns
Baryte-TRK-C    932 or 933, scan_en 1,083    -0.038 / -0.039 ns      +0.169 / +0.072 ns
==============  ===========================  ======================  ====================

The scan_en column gives the buffers of its tree. Synthesis of Baryte-TRK gave
34,586 cells.

5. Sign-off checks on the layouts
---------------------------------

``signoff run signoff/NAME.toml --only crossings,structure,slack,clocks,electrical,sdc,constrained,exceptions``
passed every item on the three parts (Baryte-TRK's sdc check after the port
entry above). The crossings check lists the release of the shift logic as
``other``, taken on its reason. The figures at 8.5 ns are given in the following
table.

==============  ===========  ==========  ===============
Part            Setup (ns)   Hold (ns)   Timed endpoints
==============  ===========  ==========  ===============
Baryte-TRK      +1.111       +0.062      79,495
Baryte-TRK8     +0.810       +0.056      81,371
Baryte-TRK-C    +1.166       +0.062      79,011
==============  ===========  ==========  ===============

The timed endpoints grew by 7,655, 7,850 and 7,626 against release 6.1,
because the ``shift`` mode now also times the functional paths beside the chains
and the scan enable pins. The coverage run of Baryte-TRK with both extra benches
passed (99.4% of lines and 99.2% of branches by the locked bench alone). It first
failed because the new bench ended in its own verdict line, and the command's
bench reads ``BENCH PASS`` as the last line, which the bench now prints.

6. Not checked here
-------------------

No full sign-off, mutant run, DRC or LVS was run on these layouts. They are the
clean-checkout run's (run 046). The clear-to-output arc from ``spi_release``
through ``edge_count`` to the holding register is still untimed, and the two
``clk`` periods between a rise of ``spi_cs_n`` and that clear rest on the
synchronizer's structure, which the crossings check verifies, not on a timed
path.
