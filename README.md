# Baryte-TRK

Baryte-TRK is the carrier tracking chip of a high-altitude space GNSS receiver.
It takes 1 ms prompt correlations of 32 channels from a correlator over an 8-bit
link, tracks each channel's carrier phase with a Kalman filter whose branches
carry both hypotheses of every data bit, keeps the best survivors at each bit
boundary, decides the bits by a 32-deep traceback, and returns phase, frequency
and decided bits on a second 8-bit link. It is built in IHP SG13G2 with a pad
ring and holds nine SRAMs.

Three parts are built from the one set of sources. They share the pad order,
pad cells, pins' functions, clocks, modes, registers and formats, and are told
apart by the ID register, as given in the following table. Release 7.0 gives
each of them a new layout and keeps its ID.

| Part | `SURVIVORS` | SRAMs (context, traceback) | Die | ID | Grades | Sign-off configurations | Build |
|---|---|---|---|---|---|---|---|
| Baryte-TRK (release 7.0, from 4.0) | 4 | 2P 512 x 32, 2P 512 x 32 | 2,783 um | 0x42540404 | 125 MHz and 117.6 MHz, one layout | `signoff/baryte_125.toml`, `signoff/baryte.toml` | `make`, `build/baryte/` |
| Baryte-TRK8 (release 7.0, from 5.0) | 8 | 2P 512 x 32, 2P 512 x 32 | 2,783 um | 0x42540408 | 117.6 MHz | `signoff/baryte8.toml` | `make PART=baryte8`, `build/baryte8/` |
| Baryte-TRK-C (release 7.0, from 6.0) | 4 | 2P 256 x 32, 2P 512 x 16 | 2,590 um | 0x42540504 | 117.6 MHz | `signoff/baryte_c.toml` | `make PART=baryte_c`, `build/baryte_c/` |

![Final layout of Baryte-TRK-C](doc/layout_baryte_c.png)

The picture is the final DEF of Baryte-TRK-C from run 046, drawn by
`flow/picture.tcl` and reduced to 640 pixels. The final layouts of Baryte-TRK8
and Baryte-TRK from the same run are in [doc/layout_baryte8.png](doc/layout_baryte8.png)
and [doc/layout_baryte.png](doc/layout_baryte.png).

## Status

Release 7.0 mends three faults of the SPI port and the scan timing in every part
and grade, with one new layout of each part (design review, section 11).

- A transfer that `rst_n` met is no longer taken up again. The SPI shift logic
  was released as soon as `rst_n` rose, with `spi_cs_n` still low, so the next
  edge counted as edge 1 and the rest of a cut read could write a register. It
  is now held in reset by `spi_release`, a register on `clk` that follows
  `spi_cs_n` through a two-stage synchronizer and rises only once `spi_cs_n` has
  been seen high since the core reset (specification 9.3, interface
  specification, section 6).
- The write at edge 40 no longer races `spi_cs_n`. Its rise cleared the edge
  count asynchronously through clear-to-output arcs that no mode timed; it now
  reaches the shift logic only through the synchronizer, at least two `clk`
  periods later, and its paths are ordinary timed ones (interface specification,
  section 5.1).
- `scan_en` is timed. The `shift` mode takes it as an input from 4 ns to 16 ns
  after the edge (interface specification, section 8), at the slow and fast
  corners, and the layout times its hold instead of waiving it.

`tests/spi_reset_tb.sv`, written from the interface specification, runs the cut
reads, a whole write after a reset inside its transfer, the first write after
power-up and a write with `spi_cs_n` rising 1 ps after edge 40. On release
6.1's RTL it fails in the cut reads and the whole write (run 045). It passes on
each part's RTL, synthesized and final netlist (`make spi-reset`, `make
spi-reset-netlist`), fails as it should on a copy with the former release (`make
spi-reset-bad`), and is an extra bench of every configuration.

Release 7.0 is commit a051f18: the design of commit 8a65848, the 125 MHz grade's
extra bench mended in 9610a7d, and the records of run 046. In a fresh clone of
8a65848 with an empty build folder, `make signoff SIGNOFF_RECORD="baryte_c
baryte8 baryte baryte_125"`, run whole as one command, built the three parts'
layouts, passed the floorplan check on each, and ran the four configurations two
at a time, each followed by its own checks, in 2 hours 10 minutes (run 046).
`signoff/baryte_c.toml`, `signoff/baryte8.toml` and `signoff/baryte.toml` ended in
**SIGNOFF PASS** (29 checks, the kit's extra DRC rules on, 863 rules) with 20 of
20, 20 of 20 and 18 of 18 own checks. `signoff/baryte_125.toml` failed its
coverage and mutant checks, because its SPI reset bench was given as two runs, the
second without the part's ID, and the command exited 2. After the mend and the
record commit, the same clone at a051f18 ran that grade again
(`make PART=baryte signoff-grade GRADE=baryte_125`): **SIGNOFF PASS** (30 checks,
the record check finding its 18 figures within 2%) with 18 of 18 own checks. No
other configuration's inputs changed between 8a65848 and a051f18. In the same
clone `signoff run signoff/NAME.toml --release` passed with nothing open for each
of the four configurations, each with its own `--out`: SIGNOFF PASS, 30 checks, nothing open and the record check finding all 18 figures within 2% in each (DRC without the extra rules, 591 rules, by the command's rule), 23 to 25 minutes each. In the same clone `make handoff` built the
views of the three parts (16, 14 and 14), `make abstract-pins` held Baryte-TRK's and
Baryte-TRK8's abstracts to release 3.0's 49 pins, `make PART=baryte_c pad-ring`
passed, `make PART=NAME handoff-sims` passed 3 of 3 on each part's hand-off
netlist, `make PART=NAME handoff-xsim` passed every case of each part in four
states behind an MBIST run (19, 15 and 15), and `make pad-order` left both pad
order documents unchanged. `tb/pending` is empty, and no miss needs an entry in
`signoff/pending`. CI (`.ci/run` in a fresh clone with an empty HOME) passed 38
of 38 steps at commit dfef0c0 in about 13 minutes (and at 1c0bc74 in 27 minutes,
with the sign-off running beside it).
Later commits hold the run records and documents only.

Commit 82cc16d states ten outcomes that the interface specification, the
specification and the integration notes had left open: the command byte order,
bad frames before the first good one, the `OVERRUN` status bit of a sample
dropped on a channel that the frame leaves inactive, frames during MBIST, when
`link_in_clk` may stop after a frame, an epoch gap that closes a window whose
side is still held, a sample cut short by its frame's end, the first frame after
`LINK_RESET` is cleared, ignored `link_in_data` and `spi_mosi` bits, and a
dropped sample in a frame that `LINK_RESET` cuts off. It changes documents only:
no design input, test, constraint, configuration or record changed, so release
7.0 and the figures of run 046 stand for it. CI passed 38 of 38 steps at commit
3db2c36, which holds it, in about 13 minutes.

Commit 84e35c3 makes section 5.2 of the interface specification agree with
sections 3.2, 4.2 and 6 and with the parts: the ID paragraph and register row
say that each part of release 7.0 reads the ID of the part that it replaces,
so the whole ID tells the revision up to 6.0 only, and the STATUS `OVERRUN`
row adds a window closed while its side was still held. Documents only, so
release 7.0 and the figures of run 046 stand for it. CI passed 38 of 38 steps at
commit 9e3babc, which holds it, in about 13 minutes.

What stays open is listed under the weaknesses below: Baryte-TRK's 7.0 layout
erodes 4 ps more hold from its post-route stage to sign-off than the stage's
floor allows for (no violation results), the SPI clear-to-output arcs are still
untimed, the parts keep their IDs, and the walk and SPI reset benches run outside
the command's twelve bench runs.

### Releases

Each release is rebuilt from a clean checkout of its commit, with `build/` a link
to an empty folder, by the command in the following table. `make signoff` at a
commit builds that commit's layouts and runs its sign-off configurations and own
checks. At release 5.0 it built both parts and ran the three configurations one
after another; from release 6.0 on it builds the three parts and runs the four
configurations two at a time; release 6.1 is a verification release on those
layouts, and release 7.0 lays out the three parts anew. The lock check compares a project with the locked limits of the day, so
at an older commit it passes only with the lock of its own day beside it.

| Release | Commit | Grade | Sign-off configuration | Rebuild |
|---|---|---|---|---|
| 1.0 | 4fd9aef | 117.6 MHz | `signoff/baryte.toml` | `git checkout 4fd9aef && make signoff` |
| 1.1 | acafd30 | 117.6 MHz | `signoff/baryte_eco1.toml` (and 1.0's `signoff/baryte.toml`) | `git checkout acafd30 && make signoff` |
| 2.0 | 6d6639c | 125 MHz | `signoff/baryte_125.toml` | `git checkout 6d6639c && make signoff` |
| 2.0 | 6d6639c | 117.6 MHz | `signoff/baryte.toml` | the same run |
| 3.0 | a863730 | 125 MHz | `signoff/baryte_125.toml` | `git checkout a863730 && make signoff` |
| 3.0 | a863730 | 117.6 MHz | `signoff/baryte.toml` | the same run |
| 3.1 | d2f1633 | 125 MHz | `signoff/baryte_125_eco31.toml` (and 3.0's two) | `git checkout d2f1633 && make signoff` |
| 3.1 | d2f1633 | 117.6 MHz | `signoff/baryte_eco31.toml` | the same run |
| 4.0 | 9d8c19d | 125 MHz | `signoff/baryte_125.toml` | `git checkout 9d8c19d && make signoff` |
| 4.0 | 9d8c19d | 117.6 MHz | `signoff/baryte.toml` | the same run |
| 5.0 | 34f3fba | 125 MHz and 117.6 MHz, Baryte-TRK | `signoff/baryte_125.toml`, `signoff/baryte.toml` (layout of 4.0) | `git checkout 34f3fba && make signoff` |
| 5.0 | 34f3fba | 117.6 MHz, Baryte-TRK8 | `signoff/baryte8.toml` | the same run |
| 6.0 | a2e1634 | 117.6 MHz, Baryte-TRK-C | `signoff/baryte_c.toml` | `git checkout a2e1634 && make signoff` |
| 6.0 | a2e1634 | 117.6 MHz, Baryte-TRK8 | `signoff/baryte8.toml` (layout of 5.0) | the same run |
| 6.0 | a2e1634 | 125 MHz and 117.6 MHz, Baryte-TRK | `signoff/baryte_125.toml`, `signoff/baryte.toml` (layout of 4.0) | the same run |
| 6.1 | 7784a3f | 117.6 MHz, Baryte-TRK-C | `signoff/baryte_c.toml` (layout of 6.0) | `git checkout 7784a3f && make signoff` |
| 6.1 | 7784a3f | 117.6 MHz, Baryte-TRK8 | `signoff/baryte8.toml` (layout of 5.0) | the same run |
| 6.1 | 7784a3f | 125 MHz and 117.6 MHz, Baryte-TRK | `signoff/baryte_125.toml`, `signoff/baryte.toml` (layout of 4.0) | the same run |
| 7.0 | a051f18 | 125 MHz and 117.6 MHz, Baryte-TRK | `signoff/baryte_125.toml`, `signoff/baryte.toml` | `git checkout a051f18 && make signoff` |
| 7.0 | a051f18 | 117.6 MHz, Baryte-TRK8 | `signoff/baryte8.toml` | the same run |
| 7.0 | a051f18 | 117.6 MHz, Baryte-TRK-C | `signoff/baryte_c.toml` | the same run |

Releases 1.1 and 3.1 were metal ECOs whose RTL, model and case changes were
patches (`eco/1.1`, `eco/3.1`) that make applied to a copy of the sources, with
configurations of their own. Revisions 2.0 and 4.0 hold those changes in their
sources, so the patches, their make rules and configurations left main; they
stand unchanged at commits acafd30 and d2f1633, which rebuild releases 1.1 and 3.1.

The GDS of every release from 1.0 to 3.1 carries a fault of the project's fill,
which their sign-off did not see, since it ran without the kit's extra DRC rules.
The GatPoly fill ends on the edges of the Activ fill and breaks rule GFil.j (run
031). A rebuild of any of these releases by the table above carries the same
fault, so one for manufacture needs the fill of release 4.0 (`flow/gds.py` at
commit 9d8c19d) in place of its own. No such rebuild has been made.

### Targets of Baryte-TRK-C

The figures below come from the sign-off of commit 8a65848 from a clean
checkout in run 046 (runs/046-release-7.0.rst), unless the row names another
run. Release 6.0's figures are those of run 042, which release 6.1 gave again.

| Target | Required | Release 7.0 | Release 6.0 | Run | State |
|---|---|---|---|---|---|
| Core clock setup, every mode and corner, 5% OCV | no violation at 8.5 ns | +1.166 ns (func and mbist, slow, discriminator `x_l5[8]` to `error[6]`) | +1.013 ns | sign-off 046 | met |
| Hold, every mode and corner | no violation | +0.062 ns (every mode, fast, window buffer `write_data[6]` to the data input of `u_win1`) | +0.059 ns | sign-off 046 | met |
| SPI transfers met by a reset, write at edge 40 | interface specification, sections 5.1 and 6 | cut reads, a whole write after a reset in its transfer, the first write after power-up and a write with `spi_cs_n` rising 1 ps after edge 40 pass on the RTL, the synthesized and the final netlist; the cut reads and the whole write fail on a copy with 6.1's release | fails the cut reads and the whole write (run 045) | `make spi-reset`, `spi-reset-netlist`, `spi-reset-bad`, sign-off 046 | met |
| `scan_en` change between shift and capture | timed for setup and hold at both corners | input of the `shift` mode, 4 ns to 16 ns after the edge, slow and fast corners pass | held by case analysis, not timed | sign-off 046 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,274 cycles (44.8%) | 5,274 cycles | bench run `+test=workload_c` | met |
| Function of Baryte-TRK | every command of every case the same but the ID | 14 cases, 347,650 words equal, the 2 ID reads differ; `walk_c` equal to `walk` | the same | `make cases-same`, CI | met |
| ID | 0x42540504, its case failing on 0x42540404 | `spi_c` reads 0x42540504; on a build that reads 0x42540404 exactly its 2 ID reads fail | the same | bench, `make id-bad` | met |
| Burst power | recorded | 57.60 mW | 57.40 mW | sign-off 046 | recorded |
| Burst energy | recorded | 2,582 nJ over 44.8 us | 2,573 nJ | sign-off 046 | recorded |
| Static IR drop per rail at 1.25 x its own burst power | at most 2% (1.6% at burst power) | VDD 0.760%, VSS 0.347% (0.608% and 0.278% at burst power) | VDD 0.616%, VSS 0.333% | sign-off 046, `make ir-figures` | met |
| Cells (sign-off `synth_cells`) | planned 43,500 | 34,450, 7,477 registers | 34,555 | sign-off 046 | recorded |
| Cell area (sign-off `cell_area_um2`) | recorded | 856,232 um2 | 855,018 um2 | sign-off 046 | recorded |
| SRAM macro area | recorded | 958,501 um2 (5 x 96,267, 2 x 88,482, 2 x 150,102) | the same | run 039 | recorded |
| Die | at most 6,708,100 um2 | 2,590 um square, 6,708,100 um2, set by the pad rule (west gaps of 1 um) | the same | sign-off goal, floorplan check | met |
| Core and utilization at the floorplan | 53.0 +/- 0.5%, no smaller than the macro plan | 473 rows of 3,725 sites, 1,788.00 x 1,787.94 um, 52.77% (the 53% rule's 472 x 3,717 is 1.50 um too narrow for the north row) | the same | floorplan check, runs 040 and 046 | met |
| Pad ring | release 1.0's order, cells and sides at the positions that the pad rule gives the die | 65 pads of the final DEF and 49 pins of the abstract equal to the derived table; fails on a pad moved by one pitch and on two pads swapped | the same | `make pad-ring`, `make pad-ring-bad`, own checks 046 | met |
| Keep-out, macros, ring and grid | on the new core by the same queries | keep-out 300 um at the northeast corner, macros flush, mesh 3 um west so that no via reaches into the keep-out | the same | floorplan check, CI | met |
| MBIST | each macro over its own words and bits, seeded fault in each macro type | clean run passes; faults in every word and in word 255 only of `u_ctx2`, at bit 15 of `u_tb0` and in `u_win0` found; 5,134 cycles | the same | own checks 046 | met |
| Context word 255 and decision nibble 3 | written and read on the smaller SRAMs | each context SRAM's word 255 written and read at its pins; 122 decision words with a nonzero nibble 3 written and 320 read on each traceback SRAM in `coast_c` | the same | `make memory-reach`, own checks 046 | met |
| Walks through every survivor index | each index at a walk's start, inside and last step, equal to the model's counts | `walk_c`: index 0 15 starts, 444 inner and 14 last steps; 1: 8, 244, 13; 2: 15, 447, 11; 3: 8, 245, 8; on the RTL and the synthesized and final netlists | the same (release 6.1) | `make walks`, `walks-netlist`, own checks 046 | met |
| Hold buffers, final netlist | at most 820 | 253 | 222 | `make hold-buffers` | met |
| Hold buffers driving a scan input (run 022's count) | at most 326 | 43 | 39 | `make hold-buffers` | met |
| Hold buffers by class | each class's target (specification 15.2) | scan into gated 7, gated into ungated 18, between gates 0, within a bank 0, between leaves 28, from ports 42, SRAM inputs 21, functional 137, gate enables 0 | 7, 16, 0, 0, 18, 33, 18, 130, 0 | `make hold-buffers` | met |
| Hold buffers that drive nothing | none | none | none | `make hold-buffers` | met |
| Hold erosion | measured again, margins kept or re-derived | tree 127 ps (`u_ctx2` B_DIN[27]), global route 81 ps (`u_win1` A_DIN[37]), post-route stage 44 ps over the ends it saw below 0.2 ns (49 ps below 0.3 ns, at a BIST data input of `u_win1` with 0.293 ns), routed to post-route 9 ps; the post-route floor of 0.045 ns holds by the specification's rule (section 15.4) | 176, 89, 38, 9 ps on the release layout (run 043) | `make hold-erosion`, run 046 | met |
| Per-gate clock latency against ungated neighbours | within 0.15 ns | worst +0.097 ns slow, +0.058 ns fast, 118 gates | +0.085 ns, +0.037 ns | `make gate-latency` | met |
| Scan chains | eight, lengths equal within one | 932 or 933 flops, 288.5 mm of scan wire | 931 or 932, 287.3 mm | scan check, `make layout-reach` | met |
| Lane to SRAM pin edges (east-west along Metal5, total) | recorded | `u_win0` 139 um, 1,127 um; `u_win1` 80, 1,069; `u_ctx0` 220, 691; `u_ctx1` 0, 471; `u_ctx2` 162, 293; `u_ctx3` 162, 171; `u_ctx4` 162, 485 | 238, 1,123; 0, 885; 320, 894; 0, 574; 63, 297; 63, 157; 63, 282 | `make layout-reach`, run 046 | recorded |
| Antenna violations | 0 | 0 | 0 | sign-off 046 | met |
| DRC, the kit's extra rules, density and seal ring | clean | clean, 863 rules | clean | sign-off 046 | met |
| LVS | clean | 27 of 27 items (135,030 instances, 46,152 nets, 49 ports) | 27 of 27 | sign-off 046 | met |
| Spare cells | about 2% of cell area within 250 um | 2.06% in 49 groups on a 260 um grid, farthest register 185 um | 2.06%, 188 um | `make figures` | met |
| Decap | at least 60% of the empty row space | 67.3% | 67.2% | `make figures` | met |
| Testbench and gate-level runs | pass | 12 of 12 runs of the part's cases (the command's most), 24 of 24 netlist runs; `walk_c` and the SPI reset bench as extra benches; `walk_c` and the MBIST cases on the RTL and the final netlist in `make bench-extra`; every case in four states on the hand-off netlist after MBIST, 15 of 15 | the same, 15 of 15 in four states | sign-off 046 | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 with both extra benches (the metric clamp's compare bit and the MBIST wait count survive, release 1.0's kinds) | 29 of 30, 19 of 20 | sign-off 046 | met |
| Line and branch coverage | 90% | 99.30% lines, 99.09% branches | 99.29%, 99.09% | sign-off 046 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean with the `spi_cs_n` synchronizer and the release of the shift logic listed | the same | sign-off 046 | met |
| Scan shift, MBIST, guard, reset X check | pass | scan shift through 8 chains, MBIST runs with seeded faults, guard and its failing copy, reset X check, pass on the final netlist (own checks 20 of 20) | 17 of 17 | own checks 046 | met |

### Targets of Baryte-TRK8

The figures below come from the sign-off of commit 8a65848 from a clean
checkout in run 046, unless the row names another run. Release 5.0's figures
are those of run 038, which releases 6.0 and 6.1 gave again.

| Target | Required | Release 7.0 | Release 5.0 | Run | State |
|---|---|---|---|---|---|
| Core clock setup, every mode and corner, 5% OCV | no violation at 8.5 ns | +0.810 ns (func and mbist, slow, discriminator `x_l4[5]` to `y_l5[9]`) | +0.755 ns | sign-off 046 | met |
| Hold, every mode and corner | no violation | +0.056 ns (every mode, fast, command FIFO `write_bin[2]` to the scan data input of a gain register) | +0.040 ns | sign-off 046 | met |
| SPI transfers met by a reset, write at edge 40 | interface specification, sections 5.1 and 6 | the SPI reset bench passes on the RTL, the synthesized and the final netlist, and fails as it should on a copy with 6.1's release | fails the cut reads and the whole write (run 045) | `make spi-reset`, `spi-reset-netlist`, `spi-reset-bad`, sign-off 046 | met |
| `scan_en` change between shift and capture | timed for setup and hold at both corners | input of the `shift` mode, 4 ns to 16 ns after the edge, slow and fast corners pass | not timed | sign-off 046 | met |
| Burst of 32 windows | at most 11,760 cycles | 10,474 cycles (89.1%) | 10,474 cycles | bench run `+test=workload_s8` | met |
| Keep-up margin, 20 frames at 5 us | last fetch before 100 us | 88.4 us, 11.6 us in hand | the same | run 035 | met |
| Idle slot turns, two coasted windows between full ones | recorded | 11 turns, burst 10,112 cycles; none in the workload | the same | `make hazards`, run 035 | recorded |
| Burst power | recorded | 58.15 mW | 58.42 mW | sign-off 046 | recorded |
| Burst energy | recorded | 5,177 nJ over 89.0 us | 5,201 nJ | sign-off 046 | recorded |
| Static IR drop per rail at 1.25 x its own burst power | at most 2% (1.6% at burst power) | VDD 0.454%, VSS 0.402% | VDD 0.578%, VSS 0.404% | sign-off 046, `make ir-figures` | met |
| Cells (sign-off `synth_cells`) | planned 45,100 | 36,355, 7,705 registers | 36,568 | sign-off 046 | recorded |
| Cell area (sign-off `cell_area_um2`) | recorded | 889,332 um2 | 890,705 um2 | sign-off 046 | recorded |
| Utilization at the floorplan | 53.0 +/- 0.5% | 53.06% on a core of 528 rows of 4,158 sites (1,995.84 um) | the same | floorplan check | met |
| Die, pad order, abstract pins | those of 3.0 | 2,783 um die, pad order held, 49 pins of the abstract equal to 3.0's | the same | floorplan check, `make abstract-pins` | met |
| Keep-out, macros, ring and grid | on the new core by the same queries | keep-out 300 um at the northeast corner, macros flush, floorplan check passes | the same | floorplan check, CI | met |
| Hold buffers, final netlist | at most 820 | 374 | 378 | `make hold-buffers` | met |
| Hold buffers driving a scan input (run 022's count) | at most 326 | 39 | 40 | `make hold-buffers` | met |
| Hold buffers by class | each class's target (specification 15.2) | scan into gated 2, gated into ungated 28, between gates 0, within a bank 0, between leaves 32, from ports 50, SRAM inputs 4, functional 258, gate enables 0 | 3, 12, 0, 0, 34, 46, 21, 262, 0 | `make hold-buffers` | met |
| Hold buffers that drive nothing | none | none | none | `make hold-buffers` | met |
| Hold erosion | measured again, margins kept | tree 110 ps (`u_ctx2` B_DIN[11]), global route 55 ps, post-route stage 48 ps below 0.2 ns and 0.3 ns alike (within the derivative's floor of 0.055 ns), routed to post-route 0.4 ps | 113, 107, 50 ps (run 036) | `make hold-erosion`, run 046 | met |
| Per-gate clock latency against ungated neighbours | within 0.15 ns | worst +0.106 ns slow, +0.064 ns fast, 118 gates | +0.118 ns, +0.055 ns | `make gate-latency` | met |
| Scan chains | eight, lengths equal within one | 960 or 961 flops, 322.2 mm of scan wire | 960 or 961, 284.9 mm | scan check, `make layout-reach` | met |
| Lane to SRAM pin edges (east-west along Metal5, total) | recorded | `u_win0` 326 um, 1,408 um; `u_win1` 101, 1,184; `u_ctx0` 425, 927; `u_ctx1` 0, 502; `u_ctx2` 200, 343; `u_ctx3` 200, 203; `u_ctx4` 200, 677 | 387, 1,479; 40, 1,131; 486, 979; 0, 493; 139, 272; 139, 145; 139, 625 | `make layout-reach`, run 046 | recorded |
| Antenna violations | 0 | 0 | 0 | sign-off 046 | met |
| DRC, the kit's extra rules, density and seal ring | clean | clean, 863 rules | clean | sign-off 046 | met |
| LVS | clean | 26 of 26 items (161,212 instances, 48,336 nets, 49 ports) | 26 of 26 | sign-off 046 | met |
| Spare cells | about 2% of cell area within 250 um | 1.85% in 46 groups, farthest register 210 um | 1.85%, 211 um | `make figures` | met |
| Decap | at least 60% of the empty row space | 66.0% | 66.2% | `make figures` | met |
| Testbench and gate-level runs | pass | 12 of 12 runs of the derivative's cases, 24 of 24 netlist runs; `walk_s8` and the SPI reset bench as extra benches; `walk_s8` and the MBIST cases in `make bench-extra`; every case in four states after MBIST, 15 of 15 | the same, 15 of 15 in four states | sign-off 046 | met |
| Walks through every survivor index | each index at a walk's start, inside and last step, equal to the model's counts | `walk_s8`: starts 5 to 12, inner steps 149 to 359, last steps 3 to 15 per index (index 7: 12, 353, 6), on the RTL and the synthesized and final netlists | the same (release 6.1) | `make walks`, `walks-netlist`, own checks 046 | met |
| Hazards of eight survivors | each written and read | context word 511, traceback nibble 7, 14 tied branches, coasted windows of 8, adjacent coasted windows, an early close behind the burst (16 frames dropped with the overrun flag) | the same | `coast_s8`, `overrun_s8`, `make hazards`, own checks 046 | met |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 with both extra benches (a lost reset of `bank_take` and three of 1.0's kinds survive) | 28 of 30, 18 of 20 | sign-off 046 | met |
| Line and branch coverage | 90% | 99.57% lines, 99.47% branches | the same | sign-off 046 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean | the same | sign-off 046 | met |
| Scan shift, MBIST with a seeded fault in each macro type, guard, reset X check | pass | pass on the final netlist (own checks 20 of 20) and the hand-off netlist | the same | own checks 046, `make handoff-sims` | met |

### Targets of Baryte-TRK

The figures below come from the sign-off of commit 8a65848 from a clean
checkout in run 046, and for the 125 MHz grade's coverage and mutants from its
run again at commit 9610a7d, unless the row names another run. Release 4.0's
figures are those of run 032, which releases 5.0 to 6.1 gave again on the same
layout.

| Target | Required | Release 7.0 | Release 4.0 | Run | State |
|---|---|---|---|---|---|
| Core clock setup, 125 MHz grade, every mode and corner, 5% OCV | no violation at 8.0 ns | +0.611 ns (func and mbist, slow, scheduler `tag_channel[0][4]` to selection `next_trace[24][0]`) | +0.563 ns | sign-off 046, `baryte_125` | met |
| Core clock setup, 117.6 MHz grade | no violation at 8.5 ns | +1.111 ns (func and mbist, slow, scheduler `tag_channel[0][4]` to selection `next_trace[24][0]`) | +1.063 ns | sign-off 046, `baryte` | met |
| Hold, every mode and corner, both grades | no violation | +0.062 ns in both (shift and capture, fast, SPI read toggle to its synchronizer in `reg_file`); func and mbist +0.063 ns (`u_ctx4` read register to its own data input) | +0.060 ns | sign-off 046 | met |
| SPI transfers met by a reset, write at edge 40 | interface specification, sections 5.1 and 6 | cut reads, a whole write after a reset in its transfer, the first write after power-up and a write with `spi_cs_n` rising 1 ps after edge 40 pass on the RTL, the synthesized and the final netlist at 8.5 ns and 8.0 ns; the cut reads and the whole write fail on a copy with 6.1's release | fails the cut reads and the whole write (run 045) | `make spi-reset`, `spi-reset-netlist`, `spi-reset-bad`, sign-off 046 | met |
| `scan_en` change between shift and capture | timed for setup and hold at both corners | input of the `shift` mode, 4 ns to 16 ns after the edge, slow and fast corners pass | held by case analysis, not timed | sign-off 046 | met |
| Burst power, 125 MHz grade | at most 70.5 mW | 60.98 mW | 60.90 mW | sign-off 046, `baryte_125` | met |
| Burst power, 117.6 MHz grade | recorded | 57.98 mW | 57.91 mW | sign-off 046, `baryte` | recorded |
| Burst of 32 windows | at most 11,760 cycles | 5,276 cycles at 8.0 ns, 5,274 at 8.5 ns | the same | bench run `+test=workload` | met |
| Static IR drop per rail at 1.25 x the burst power | at most 2% (1.6% at burst power) | VDD 0.533%, VSS 0.406% (125 MHz); VDD 0.503%, VSS 0.383% (117.6 MHz) | 0.548%, 0.456%; 0.517%, 0.430% | sign-off 046, `make ir-figures` | met |
| Cells (sign-off `synth_cells`) | planned 43,500 | 34,484, 7,510 registers | 34,686 | sign-off 046 | recorded |
| Cell area (sign-off `cell_area_um2`) | recorded | 869,876 um2 | 869,353 um2 | sign-off 046 | recorded |
| Hold buffers, final netlist | at most 820 | 351 in both grades (one layout) | 359 | `make hold-buffers` | met |
| Hold buffers driving a scan input (run 022's count) | at most 326 | 42 | 35 | `make hold-buffers` | met |
| Hold buffers by class | each class's target (specification 15.2) | scan into gated 8, gated into ungated 18, between gates 2, within a bank 0, between leaves 37, from ports 42, SRAM inputs 8, functional 236, gate enables 0 | 8, 12, 4, 0, 28, 37, 20, 250, 0 | `make hold-buffers` | met |
| Hold buffers that drive nothing | none | none | none | `make hold-buffers` | met |
| Area of the hold buffers | recorded | 5,441 um2 | 5,427 um2 | `make hold-buffers` | recorded |
| Hold erosion | measured again, margins kept or re-derived | tree 139 ps (`u_ctx2` B_DIN[31]), global route 122 ps (`u_win0` A_DIN[31]), post-route stage 49 ps over the ends it saw below 0.2 ns (54 ps below 0.3 ns), routed to post-route 0.8 ps; the post-route erosion lies 4 ps above the floor of 0.045 ns, so the margin rule of specification 15.4 does not hold for this layout (sign-off hold +0.062 ns) | 86 ps from the tree (run 030) | `make hold-erosion`, run 046 | open |
| Per-gate clock latency against ungated neighbours | within 0.15 ns | worst +0.136 ns slow, +0.052 ns fast, 118 gates | +0.127 ns slow, +0.048 ns fast | `make gate-latency` | met |
| Scan chains | eight, lengths equal within one | 936 or 937 flops, 293.4 mm of scan wire | 936 flops, 313.9 mm | scan check, `make layout-reach` | met |
| Lane to SRAM pin edges (east-west along Metal5, total) | recorded | `u_win0` 381 um, 1,469 um; `u_win1` 34, 1,122; `u_ctx0` 480, 966; `u_ctx1` 0, 486; `u_ctx2` 133, 259; `u_ctx3` 133, 147; `u_ctx4` 133, 627 | 164, 1,292; 252, 1,380; 263, 707; 0, 445; 351, 436; 351, 406; 351, 885 | `make layout-reach`, run 046 | recorded |
| Antenna violations | 0 | 0 | 0 | sign-off 046 | met |
| DRC on the final GDS, the kit's extra rules and density included | clean | clean in both grades, 863 rules | clean, 863 rules | sign-off 046 | met |
| LVS on the final GDS | clean | 26 of 26 items (156,758 instances, 46,898 nets, 49 ports) | 26 of 26 | sign-off 046 | met |
| Die, pad order, abstract pins | those of 3.0 | 2,783 um die, pad order held, 49 pins of the abstract equal to 3.0's | the same | floorplan check, `make abstract-pins` | met |
| Utilization at the floorplan | 53.0 +/- 0.5% | 52.99% (core of 3.0, 525 rows of 4,134 sites) | the same | floorplan check | met |
| Spare cells | about 2% of cell area within 250 um | 1.90% in 46 full groups, farthest register 212 um | 1.90%, 210 um | `make figures` | met |
| Decap | at least 60% of the empty row space | 66.5% | 66.5% | `make figures` | met |
| Testbench, gate-level runs | pass in both grades | 12 of 12 runs at 8.5 ns and 8.0 ns, 24 of 24 netlist runs in each; `walk` and the SPI reset bench as extra benches; `walk` and the MBIST cases in `make bench-extra` at both periods; every case in four states after MBIST, 19 of 19 with the 125 MHz grade's forms | the same, 19 of 19 in four states | sign-off 046 | met |
| Walks through every survivor index | each index at a walk's start, inside and last step, equal to the model's counts | `walk`: index 0 15 starts, 444 inner and 14 last steps; 1: 8, 244, 13; 2: 15, 447, 11; 3: 8, 245, 8; on the RTL and the synthesized and final netlists, at 8.5 and 8.0 ns; release 6.0's cases leave index 3 at zero (`make walks-bad`); fails on an RTL copy taking nibble 0 for index 3 | the same (release 6.1) | `make walks`, `walks-netlist`, own checks 046 | met |
| `COMMAND_DROPPED` at `LINK_RESET` (3.1 function) | every lost command reported | the 3.1 cases with only the ID read changed, on the RTL and the netlists of both grades; an RTL assertion that the write side takes the read pointer only from its synchronizer (fails on such a copy, run 027) | the same | sign-off 046 (bench, gatesim) | met |
| Mutants | 85% of 30, 70% of 20, in both grades | 29 of 30, 18 of 20 in each grade with both extra benches (the metric clamp's compare bit, an MBIST read enable during the run and the MBIST wait count survive, release 1.0's kinds) | 29 of 30, 18 of 20 in each | sign-off 046 | met |
| Line and branch coverage | 90% | 99.43% lines, 99.21% branches at 8.5 ns and 99.34% at 8.0 ns | 99.43%, 99.21% and 99.34% | sign-off 046 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean in both grades with the `spi_cs_n` synchronizer and the release of the shift logic listed, `make lane-equiv` passes | the same | sign-off 046, CI | met |
| Scan shift, MBIST at 8.0 ns with seeded faults, guard, reset X check | pass | pass on the final netlist (own checks 18 of 18 in each grade) and the hand-off netlist | the same | own checks 046, `make handoff-sims` | met |

### Weaknesses and what is not checked

None of the following fails a check.

- Open, tool: the signoff command's bench takes twelve runs at most ("bench/runs:
  13 runs (at most 12)" with the walk case added, run 043), so no configuration
  runs thirteen kinds of bench run, and the walk case is not among the command's
  bench and gate-level runs. With a pending row the design check goes OPEN, which
  no release run accepts, so the bench list keeps its twelve runs. The walk case
  runs as an `[[extra_bench]]` of each configuration, which the command's coverage
  and mutant runs take (not at a release, by its rule), and the own checks stand
  in for its bench and gate-level runs: `make walks` on the RTL, `make
  walks-netlist` on the synthesized and final netlists, and `make bench-extra` on
  the RTL and the final netlist at each grade's period. Tried again at commit
  ecb4084 with the same command version (signoff 1.6d): with the walk case as a
  thirteenth bench run, `--only design,bench` on `signoff/baryte.toml` gave
  "fail bench/runs: 13 runs (at most 12)" in the design check while the bench
  check passed its 13 runs in 22 s, so the row stays open.
- The clear-to-output arcs from `spi_release` through `edge_count` and
  `read_op` to the enable of the SPI write holding register are still not timed,
  since no mode enables such arcs. That the clear comes at least two `clk`
  periods after `spi_cs_n` rises rests on the synchronizer's structure, which the
  crossings check verifies, and the crossings check takes the release into the
  `spi_clk` registers as `other`, on its reason (changes only while `spi_sclk`
  is idle), without verifying it. The recovery of that release is timed under
  the one-period bound between the clocks.
- The SPI reset bench runs as an extra bench of every configuration, which the
  command's coverage and mutant runs take but not a release run, and in the own
  checks on the RTL and the netlists; it is not among the command's twelve bench
  runs (the item above). Its power-up case also fails in four states on the copy
  with the former release, on start values that the former reset term never
  clears, so `make spi-reset-bad` requires only the cut reads and the whole write
  to fail and the write at edge 40 to pass.
- Release 7.0 keeps each part's ID, so a host cannot tell it from revisions 4.0,
  5.0 and 6.0 by the ID. The interface specification (section 6) gives the host
  sequence that avoids the SPI reset fault on the earlier revisions and is
  harmless on 7.0.
- `scan_en`'s earliest change of 4 ns after the edge is a chosen budget that the
  layouts meet, not the least that they would meet. Its port budget stands in the
  project's sign-off configuration, because the specification's port limits name
  only `scan_in` and `scan_out`.
- Walk coverage is measured, not proved: the walk cases take every index at the
  start, inside and at the last step of a walk (at four survivors 8 to 15 starts,
  244 to 447 inner steps and 8 to 14 last steps per index; at eight 5 to 12, 149
  to 359 and 3 to 15; specification, section 6.5). The paths that turn away from
  an earlier window's best come from searched noise seeds; at eight survivors none
  of the first 1,000 seeds gives a path through an earlier window's worst entry,
  so that case takes a non-best entry instead.
- Baryte-TRK-C is not pin compatible with the earlier parts at the die. Its pads
  keep release 1.0's order, cells and signals, but their positions and bond pad
  centres are those of its own 2,590 um die (the Baryte-TRK-C pad order
  document), so a package or board needs its own bond diagram. `make
  abstract-pins`, which holds an abstract to release 3.0's, applies to Baryte-TRK
  and Baryte-TRK8 only; `make pad-ring` holds Baryte-TRK-C's abstract to its
  derived table.
- Baryte-TRK's 7.0 layout erodes by 49 ps from the post-route stage to
  sign-off over the ends that the stage saw below 0.2 ns (at the scan data input
  of a `reg_file` register; 54 ps over the ends below 0.3 ns, at a data input of
  `u_ctx0`), 4 ps more than the stage's floor of 0.045 ns. The margin rule of the
  specification (section 15.4) therefore does not hold for this layout: an end
  that the stage left at its floor could end 4 ps below zero at sign-off. No end
  did, since the sign-off's worst hold is +0.062 ns in both grades, and the
  layout was not changed. Baryte-TRK8 has the floor at 0.055 ns for the same
  reason (run 036); Baryte-TRK's floor is to be raised in the same way at its
  next layout.
- Baryte-TRK-C's SRAM data inputs erode up to 127 ps from the tree's estimate
  and 81 ps from global route on its 7.0 layout (176 and 89 ps on 6.0's), above
  the 0.05 ns margins, which the post-route stage covers. From the post-route
  stage the worst erosion is 44 ps over the ends that the stage saw below 0.2 ns,
  the population of the specification's rule (section 15.4), within the floor of
  0.045 ns by 1 ps. Over the ends below 0.3 ns, which `make hold-erosion` reports,
  it is 49 ps, at a BIST data input of `u_win1` that the stage saw at 0.293 ns
  (run 046). The floor was not raised, since the rule holds and the sign-off's
  hold is +0.062 ns.
- Synthesis removes the six selection registers that held survivor-index bit 2
  for Baryte-TRK-C's context address, which the part drops (run 039). The
  equivalence and rtl checks pass on the part's netlists.
- `make PART=baryte_c id-bad` starts the registers at zero.
- Baryte-TRK8's sign-off hold is +0.056 ns in 7.0 (+0.040 ns in 5.0), at a gain
  register's scan data input in every mode at the fast corner. On the 5.0 layout
  its SRAM data inputs eroded up to 50 ps from the
  post-route stage to sign-off and up to 113 ps from the tree's placement
  estimate (registers 44 and 48 ps), so the derivative's post-route floor was
  raised to 0.055 ns, and the tree and global-route margins of 0.05 ns were kept,
  the later repairs covering the SRAM inputs (run 036); on the 7.0 layout the
  post-route erosion is 48 ps (run 046). On sign-off's parasitics 15 SRAM inputs
  keep less than 0.1 ns of hold at the fast corner in 7.0 (worst +0.068 ns;
  Baryte-TRK-C 19, worst +0.072 ns).
- At eight survivors three window tags stall the lane when two coasted windows
  follow a full one: 11 idle slot turns in the case built for it, whose burst
  still ends at 10,112 cycles. No fourth tag was added. `make hazards` holds the
  stall to two slots of 3 to 8 turns, the estimate of the specification (section
  16.3), not a cycle-exact figure of the model.
- The derivative's keep-up margin is 11.6 us at frames 5 us apart, against 55 us
  at four survivors, and a window that closes early just behind a burst drops 16
  frames with the overrun flag (specification, section 16.7).
- In a four-state simulation a coasted window that reads window SRAM words never
  written since power-up gives unknown `cmd_out_data` bytes from then on, since
  an unknown times a zero gain is unknown (the cases errors, random and overrun,
  and also active, reset_link and spi, at four and eight survivors, and
  reset_core at eight). In silicon the product is zero. The integration notes
  (section 8.1) state when it happens and that an MBIST run first avoids it:
  `make handoff-xsim` runs every case of each part that way on its hand-off
  netlist (19 on Baryte-TRK with the 125 MHz grade's own forms, 15 on each
  derivative, all passing), and `make handoff-xsim-bad` sees errors, random and
  overrun fail without it. Preloading the SRAM models was not run. The RTL was
  not changed.
- The derivative is laid out with the flow's constraints at 8.0 ns, shared with
  Baryte-TRK, although it is sold at 8.5 ns only.
- `make signoff` was not run whole at release 5.0's commit 34f3fba: its grades
  ran two at a time by hand (run 038). From release 6.0 on the command runs two
  grades side by side, and it was run whole (run 042).
- Two new mutants of the derivative's draw were answered: the lost reset of the
  lane's L2 valid bit is caught by a section of `reset_core_s8` whose reset falls
  in a window of one clock period, set from the lane's timing in simulation.
  `make PART=baryte8 reset-window`, one of the derivative's own checks, fails
  unless that reset falls with the last coasted branch (tag 0, branch 7, epoch
  19) in L2, and `make PART=baryte8 reset-window-bad` sees it fail on a copy of
  the case with the reset two cycles early. The lost reset of the window buffer's `bank_take`
  survives: the register reloads from reset-cleared inputs on the first `clk`
  edge, and `clk` runs through every reset, so no sequence at the pins shows it
  (run 037).
- The scan wire's share of the burst power (run 033) was measured on release 4.0
  only.

- Sign-off hold fell from +0.139 ns in 3.0 to +0.060 ns in 4.0 (+0.062 ns in
  7.0), because the flow's hold margins come from the measured erosion between
  each stage and sign-off (specification, section 15.4). The SRAM data inputs eroded by up to 86 ps from
  the tree's placement estimate on the 4.0 layout, above the tree margin of
  50 ps; the global-route and post-route repairs cover them (run 030). On
  sign-off's parasitics 32 SRAM inputs of the 7.0 layout keep less than 0.1 ns
  of hold at the fast corner (worst +0.067 ns), where release 3.0 had none.
- In shift and capture the link registers are clocked about 1 ns (slow corner)
  after the core registers, because the link multiplexer's test input cannot be
  reached as early as the link tree's insertion asks. The paths between them hold
  most of the functional hold buffers (236 in 7.0, 250 in 4.0).
- A restitch of the chains after the clock tree, by leaf cluster and by clock
  arrival, was tried and left out, since it did not lower the buffers between
  leaf clusters (run 029). The scan wire grew by a third with the grouping by
  clock gate. Each scan input hangs on the output net of the register before it,
  so the scan branches toggle with the function in every cycle. In release 4.0
  they drew 2.61 mW of the 60.90 mW burst power at 125 MHz, 2.21 mW of it in the scan
  inputs' own internal power and 0.11 mW in the switching of their own wire.
  Release 3.0's chains drew the same 2.61 mW, so the longer scan wire is not the
  cause of the 0.27 mW rise (run 033).
- The release run (`--release`) leaves the kit's extra DRC rules out by the
  command's rule for over 10,000 cells; their verdict is that of the ordinary
  sign-off run of both grades. The kit's cells, pads and SRAMs are black boxes to
  the deck. The deck marks 860 places inside the kit's I/O cells, each 3 um from
  the edge where the cell meets its bond pad, in both grades and in run 031. They
  break the kit's recommended minimum exit length of 7.0 um for each metal from
  the pad (Pad.fR_M2 to Pad.fR_TM2, the kit's layout rules, section 6.9). The
  sign-off command does not count them because they lie inside black boxes, and
  they stand because they belong to the kit's pad and bond pad cells as
  delivered, which the project does not change. They are given by cell and rule
  in the following table.

  | Kit cell | Cells | Pad.fR_M2 | Pad.fR_M3 | Pad.fR_M4 | Pad.fR_M5 | Pad.fR_TM1 | Pad.fR_TM2 | Markers |
  |---|---|---|---|---|---|---|---|---|
  | `sg13g2_IOPadIn` | 25 | 75 | 25 | 25 | 25 | 25 | 25 | 200 |
  | `sg13g2_IOPadOut16mA` | 10 | 60 | 10 | 10 | 10 | 10 | 10 | 110 |
  | `sg13g2_IOPadOut30mA` | 10 | 90 | 10 | 10 | 10 | 10 | 10 | 140 |
  | `sg13g2_IOPadVdd` | 6 | 144 | 6 | 6 | 6 | 6 | 24 | 192 |
  | `sg13g2_IOPadVss` | 6 | 24 | 6 | 6 | 6 | 6 | 6 | 54 |
  | `sg13g2_IOPadIOVdd` | 4 | 96 | 4 | 4 | 4 | 4 | 16 | 128 |
  | `sg13g2_IOPadIOVss` | 4 | 16 | 4 | 4 | 4 | 4 | 4 | 36 |
  | All | 65 | 505 | 65 | 65 | 65 | 65 | 95 | 860 |
- `mbist_restart` rests on the model's run length of 5,126 to 5,134 cycles from an
  exact start. The interface specification states 5,130 (section 5.5), and the
  model keeps four cycles of margin on either side, so the case does not check the
  figure exactly. The two MBIST cases and the walk case run outside the sign-off's
  twelve bench runs, in `make bench-extra`, and ran in the project's simulator,
  not in the sign-off's (the walk case also as the command's extra bench).
- The guard check was shown failing only at the falling edge of `BIST_EN`.
- Three mutants of the sign-off's draw survive in both grades, of release 1.0's
  kinds (the metric clamp's compare bit, an MBIST read enable during the run and
  the MBIST wait count during the march). They change no output of the RTL under
  any input sequence (runs/009).
- The bench masks `COMMAND_DROPPED` where the set edge may meet the read pointer's
  synchronizer (7 reads at 8.5 ns, 6 at 8.0 ns in `reset_link`), so the near end of
  the two-flop window is not checked exactly. A design that compared the write
  pointer with the unsynchronized read pointer now fails the RTL assertion of run
  027; one that left the synchronizer out altogether is left to the crossings
  check. A release one link edge early is caught only by the step that stops the
  link clock with byte 12 on the pins.
- `COMMAND_DROPPED` can also be set by a command that left whole, when its frame
  fell up to 3 `clk` periods before the set edge (interface specification, section
  4.1). Parts of revisions 1.1, 2.0 and 3.0 (ID 0x4254011x, 0x4254020x and
  0x4254030x) still lose a command already on the link side without the bit.
- The own mutation run of the revision 1.1 logic (run 013) and of the 3.1 lines
  (run 026) were made on their own releases and not repeated on 4.0, which holds
  the same logic in RTL form.
- The rtl check leaves SRAM address inputs unknown in its random runs (run 012),
  and pairs 23 unpacked arrays by value, not by name (runs/008). `make equiv`
  proves the whole final netlist equal to the RTL.
- The antenna check cannot judge the inputs of the bond pad and the two output pad
  cells, whose abstracts carry no gate area. The IR drop leaves out the pads' own
  current, and IOVDD and IOVSS are not analysed.
- The hand-off timing models come from the layout flow's extraction, which reads
  slow-corner setup about 0.14 ns worse than the sign-off's (release 1.1).
- The hold erosion figures behind the margins were taken at the fast corner with
  the flow's constraints, not per sign-off mode.
- The release run of 4.0 was made for the 125 MHz grade only, that of 5.0 for
  Baryte-TRK8 only and that of 6.0 for Baryte-TRK-C only; the release runs of
  releases 6.1 and 7.0 cover all four configurations (runs 044 and 046).

## Hand-off views

`make handoff` builds the views of the three parts from their final databases
under `build/baryte/handoff`, `build/baryte8/handoff` and `build/baryte_c/handoff`
(`make PART=baryte_c handoff-part` builds one), and fails when one is missing or
empty. `make abstract-pins` holds the abstract's size and pins to release 3.0's
(`doc/abstract_pins.txt`), and `make PART=baryte8 abstract-pins` does so for
Baryte-TRK8. Baryte-TRK-C's abstract is held to its derived pad table by `make
PART=baryte_c pad-ring`. The views of the three parts listed below (Baryte-TRK8's
named `baryte8`, with its SDC at 8.5 ns only, and Baryte-TRK-C's named
`baryte_c`) were built from the 7.0 layouts in the clean clone of run 046, 16, 14
and 14 views, where `make abstract-pins` held Baryte-TRK's and Baryte-TRK8's
abstracts to release 3.0's pins and `make PART=baryte_c pad-ring` Baryte-TRK-C's
to its derived table.

| View | File | Make target | Run |
|---|---|---|---|
| GDS with seal ring and fill | `baryte.gds` | `make handoff` | 046 |
| LEF abstract, pins equal to 3.0's | `baryte.lef` | `make handoff`, `make abstract-pins` | 046 |
| Netlist, without and with supply pins | `baryte.v`, `baryte_pg.v` | `make handoff` | 046 |
| Liberty, slow, typical and fast, one session each | `baryte_CORNER.lib` | `make handoff` | 046 |
| SPEF, slow, typical and fast | `baryte_CORNER.spef` | `make handoff` | 046 |
| SDC of func, shift, capture and mbist at 8.0 ns | `sdc/MODE.sdc` | `make handoff` | 046 |
| SDC of func and mbist at 8.5 ns | `sdc/MODE_8p5.sdc` | `make handoff` | 046 |
| Netlist simulations | `build/checks/handoff_sims.txt` | `make handoff-sims` | 046 |
| Baryte-TRK8: GDS, LEF (pins equal to 3.0's), netlists, Liberty and SPEF of three corners, SDC of four modes at 8.5 ns | `build/baryte8/handoff/baryte8*` | `make handoff`, `make PART=baryte8 abstract-pins` | 046 |
| Baryte-TRK8 netlist simulations | `build/checks/baryte8/handoff_sims.txt` | `make PART=baryte8 handoff-sims` | 046 |
| Baryte-TRK-C: GDS, LEF (pins held to the derived pad table), netlists, Liberty and SPEF of three corners, SDC of four modes at 8.5 ns | `build/baryte_c/handoff/baryte_c*` | `make handoff`, `make PART=baryte_c pad-ring` | 046 |
| Baryte-TRK-C netlist simulations | `build/checks/baryte_c/handoff_sims.txt` | `make PART=baryte_c handoff-sims` | 046 |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan, revisions 3.1, 4.0 and 7.0, the derivatives Baryte-TRK8 and Baryte-TRK-C |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/integration.rst](doc/integration.rst) | Supplies, clocks, reset, test modes, keep-out, hand-off views, revisions and parts |
| [doc/pad_order.rst](doc/pad_order.rst) | Pad ring order, pad cells, signals and bond pad centres of Baryte-TRK and Baryte-TRK8 (generated) |
| [doc/pad_order_c.rst](doc/pad_order_c.rst) | The same for Baryte-TRK-C on its 2,590 um die (generated) |
| [doc/abstract_pins.txt](doc/abstract_pins.txt) | Size and pins of release 3.0's abstract (generated) |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plans and changes of every revision, their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | Table of the runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, their versions, which runs each step, and the router's own options |

## Build and test

The tools needed are the installed synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, ImageMagick and Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the 125 MHz grade's bench, the cases of every part, the lane arithmetic proof, synthesis, flow through placement at 8.0 ns, equivalence, early sign-off of both grades, floorplan and pad order checks, netlist simulations, the MBIST guard check and its failing copy, the MBIST cases; for Baryte-TRK8 its synthesis, placement, floorplan check, early sign-off and bench runs; the memory sizes' elaboration, Baryte-TRK-C's cases against Baryte-TRK's, the pad table; for Baryte-TRK-C its synthesis, placement, floorplan and pad-ring checks, early sign-off and bench runs; the walk case with its monitor on the RTL, the judge failing on release 6.0's cases and the walk cases failing on the nibble-0 copy; the SPI reset bench on each part's RTL and its failing copy |
| `make PART=baryte8 TARGET` | Any target below for Baryte-TRK8, in `build/baryte8/` (`PART=baryte_c` for Baryte-TRK-C, in `build/baryte_c/`) |
| `make synth` | Synthesis into `build/baryte/synth/baryte.v` |
| `make place` | Floorplan, pads, power grid, scan, placement into `build/baryte/place/` |
| `make final` | Clock trees, routing, the post-route repair stage, fill, seal ring and GDS into `build/baryte/final/` |
| `make bench` | The testbench's twelve runs (the command's most) through `signoff` at 8.5 ns (`make bench-125` at 8.0 ns) |
| `make cases` | Regenerates the cases of every part and grade into `build/cases` and compares them with `tests/cases` |
| `make cases-same` | Baryte-TRK-C's cases against Baryte-TRK's 8.5 ns cases, every word but the ID read (`make cases-same-bad` shows it failing) |
| `make sizes` | Elaborates the part with its memory sizes and sees elaboration stop on sizes that cannot hold the survivors |
| `make signoff` | Every part's layout from a clean checkout to GDS, then the sign-off of the four grades two at a time, each followed by its own checks (`SIGNOFF_RECORD=GRADE` renews that grade's record) |
| `make equiv` | Proves a netlist equal to the RTL (`EQUIV_NETLIST=build/baryte/final/baryte.v` for the final one) |
| `make hold-buffers` | Hold buffers of the final netlist by class against `signoff/hold_buffers.txt` |
| `make hold-breakdown` | The same with each group's clock latencies and its slack without the buffers |
| `make gate-latency` | Each clock gate's bank latency against its ungated neighbours, both corners |
| `make abstract-pins` | The hand-off abstract's pins against release 3.0's |
| `make lane-equiv` | Proves the lane's L2 to L6 arithmetic equal to release 1.0's for every input |
| `make unit-timing UNIT=lane_discrim` | One lane module synthesized and placed alone at 8.0 ns, with each stage's slack |
| `make worklist` | Failing endpoints of a routed layout at a period, grouped by lane stage and unit |
| `make power-breakdown` | Burst power of the sign-off runs by group, unit and register bank |
| `make gating-timing` | Enable setup and hold at every clock gate and hold at the SRAM inputs, func and mbist, slow and fast |
| `make bench-extra` | The MBIST refusal and restart cases and the walk case on the RTL and a netlist at each grade's period |
| `make walks` | The part's walk case on its RTL with the walk monitor, judged per survivor index against the model (`walks-netlist` on the synthesized and final netlists, `walks-bad` shows the judge failing on release 6.0's cases, `walks-copy-bad` the walk cases failing on an RTL copy whose walk takes nibble 0 for the highest index) |
| `make spi-reset` | The SPI reset bench on the part's RTL (`spi-reset-netlist` on the synthesized and final netlists, `spi-reset-bad` shows it failing on a copy whose shift logic is released as soon as `rst_n` rises) |
| `make handoff` | The hand-off views of the three parts |
| `make hazards` | The derivative's workload, coast and overrun cases on the RTL with the hazard monitor (`make hazards-bad` shows its check failing) |
| `make PART=baryte8 reset-window` | `reset_core_s8`'s core reset must fall with the last coasted branch in L2 (`reset-window-bad` shows it failing) |
| `make PART=baryte_c memory-reach` | Context word 255 and decision nibble 3 written and read at the smaller SRAMs' pins in `coast_c` (`memory-reach-bad` shows the judge failing) |
| `make PART=baryte_c id-bad` | `spi_c` on a build that reads 0x42540404 must fail on its ID reads and nothing else |
| `make handoff-xsim` | Every case of the part in four states on its hand-off netlist after an MBIST run, with a summary per case (`handoff-xsim-bad` shows errors, random and overrun failing without it) |
| `make hold-erosion` | Each repairing stage's hold slack against the final layout on sign-off's fast parasitics |
| `make layout-reach` | Scan chain lengths and wire, and the lane's distance to the SRAM pin edges |
| `make handoff-sims` | Scan, MBIST and reset simulations of the hand-off netlist |
| `make pad-order` | Regenerates the part's pad order document from its final DEF: `doc/pad_order.rst`, Baryte-TRK-C's `doc/pad_order_c.rst` |
| `make pad-table` | The part's pad table from its die side and the pad rule into `build/PART/pads/`, on Baryte-TRK's die held to `doc/pad_order.rst` (`make pad-table-bad` shows the comparison failing) |
| `make pad-ring` | The final DEF's pads and the hand-off abstract's pins against the part's pad table and Baryte-TRK's order (`make pad-ring-placed` for the placed DEF alone, `make pad-ring-bad` shows the check failing on a moved and on a swapped pad) |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model (`--period 8.0` for those of the 125 MHz grade, `--survivors 8` for Baryte-TRK8's, `--base-layers 5 --suffix _c` for Baryte-TRK-C's) |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
