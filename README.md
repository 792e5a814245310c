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
apart by the ID register, as given in the following table.

| Part | `SURVIVORS` | SRAMs (context, traceback) | Die | ID | Grades | Sign-off configurations | Build |
|---|---|---|---|---|---|---|---|
| Baryte-TRK (release 4.0) | 4 | 2P 512 x 32, 2P 512 x 32 | 2,783 um | 0x42540404 | 125 MHz and 117.6 MHz, one layout | `signoff/baryte_125.toml`, `signoff/baryte.toml` | `make`, `build/baryte/` |
| Baryte-TRK8 (release 5.0) | 8 | 2P 512 x 32, 2P 512 x 32 | 2,783 um | 0x42540408 | 117.6 MHz | `signoff/baryte8.toml` | `make PART=baryte8`, `build/baryte8/` |
| Baryte-TRK-C (release 6.0) | 4 | 2P 256 x 32, 2P 512 x 16 | 2,590 um | 0x42540504 | 117.6 MHz | `signoff/baryte_c.toml` | `make PART=baryte_c`, `build/baryte_c/` |

![Final layout of Baryte-TRK-C](doc/layout_baryte_c.png)

The picture is the final DEF of Baryte-TRK-C from run 042, drawn by
`flow/picture.tcl` and reduced to 640 pixels. The final layouts of Baryte-TRK8
and of Baryte-TRK (release 4.0) are in [doc/layout_baryte8.png](doc/layout_baryte8.png)
and [doc/layout_4.0.png](doc/layout_4.0.png).

## Status

Release 6.1 is a verification release on the layouts of release 6.0: no part's
RTL, constraints, flow scripts, settings or floorplan changed, and the three
parts' synthesized netlists and final DEFs built from its commit equal those of
release 6.0 (commit a2e1634) byte for byte (run 044). Until 6.1 no traceback walk
of any case at four survivors passed through survivor 3. Each part now has a walk
case (`walk`, `walk_s8`, `walk_c`), built by the model from the selection and walk
rules (specification, section 6.5), whose walks take every survivor index at
their start, inside and at their last step, and a walk monitor whose judge fails
on any zero count and on counts other than the model's (`make walks`, `make
walks-netlist`). It passes on each part's RTL, synthesized and final netlist; the
judge fails on release 6.0's cases at four survivors (`make walks-bad`), and the
walk cases fail on a copy of the RTL whose walk takes nibble 0 for the highest
index, at four and at eight survivors (`make walks-copy-bad`). Every case of each
part now runs in four states on its hand-off netlist after an MBIST run (`make
handoff-xsim`, 19, 15 and 15 cases, all passing; integration notes, section 8.1),
and Baryte-TRK-C's hold erosion was measured on its release layout (margins
kept; specification, section 17.7). The signoff command's bench takes twelve
runs at most, which the parts' other cases fill, so the walk case is not among
its bench and gate-level runs. It runs there as an extra bench, which the
command's coverage and mutant runs take (not at a release), and the own checks
run it on the RTL and the netlists (see the open items below).

Release 6.1 is the design of commit 7784a3f. In a fresh clone of that commit
with an empty build folder, `make signoff SIGNOFF_RECORD="baryte_c baryte8 baryte
baryte_125"`, run whole as one command, built the three parts' layouts, passed
the floorplan check on each, and ran the four sign-off configurations two at a
time, each followed by its own checks, in 2 hours 8 minutes, with exit 0 (run
044). `signoff/baryte_c.toml` and `signoff/baryte8.toml` ended in **SIGNOFF
PASS** (29 checks, the kit's extra DRC rules on, 863 rules) with 17 of 17 own
checks, and `signoff/baryte.toml` and `signoff/baryte_125.toml` in **SIGNOFF
PASS** (29 checks, extra rules on) with 15 of 15; the walk checks are among the
own checks of every grade. The four records came out equal to the committed
`runs/signoff.csv`. In the same clone `signoff run signoff/NAME.toml --release`
passed with nothing open for each of the four configurations, two at a time,
each with its own `--out`: SIGNOFF PASS, 30 checks, nothing open and the record check finding all 18 figures within 2% in each (DRC without the extra rules, 591 rules, by the command's rule). In the same clone `make handoff` built the views of the three parts (16, 14 and 14), `make PART=baryte_c pad-ring` passed, `make PART=NAME handoff-sims` passed 3 of 3 on each part's hand-off netlist, and `make PART=NAME handoff-xsim` passed every case of each part in four states behind an MBIST run (19, 15 and 15). `tb/pending` is
empty, and no miss needs an entry in `signoff/pending`. CI (`.ci/run` in a fresh
clone with an empty HOME) passed 34 of 34 steps at commit 23e9728 in about 13
minutes (and at 741c76b in 21 minutes with the sign-off running beside it). Later commits hold run records and documents
only. The figures of the targets tables below are unchanged from release 6.0
unless a row names run 043 or 044.

Release 6.0 adds Baryte-TRK-C, a cost-down part with the function of release 4.0
at four survivors, cycle for cycle, on the kit's 256 x 32 context SRAMs and
512 x 16 traceback SRAMs (958,501 um2 of macros against 1,354,756 um2). Its core
is sized by the 53% rule but no smaller than its north row of macros needs, 473
rows of 3,725 sites (52.77%), and its die is set by release 1.0's pad rule at
2,590 um square, 13.4% less area than 2,783 um (specification, section 17). The
context depth, the traceback width and the ID's base-layer field are chosen per
part beside `SURVIVORS` (`design_c.json`), with the package defaults of the
other parts, and elaboration stops on sizes that cannot hold the survivors
(`make sizes`). The part's cases are Baryte-TRK's with the ID read changed
(`make cases-same`), and its pads are held to a table derived from the die and
the pad rule (`make pad-ring`). Baryte-TRK and Baryte-TRK8 stay on main: their
synthesized netlists and final DEFs built from main equal those of release 5.0
(commit 34f3fba) byte for byte (runs 039 and 042).

Release 6.0 is the design of commit a2e1634. In a fresh clone of that commit
with an empty build folder, `make signoff SIGNOFF_RECORD=baryte_c`, run whole as
one command, built the three parts' layouts, passed the floorplan check on each,
and ran the four sign-off configurations two at a time, each followed by its own
checks, in 2 hours 2 minutes, with exit 0 (run 042). `signoff/baryte_c.toml` ended in **SIGNOFF PASS** (29 checks, the kit's extra DRC rules on, 863 rules) with its 15 own checks passing, `signoff/baryte8.toml` in SIGNOFF PASS (30 checks) with 15 of 15, and `signoff/baryte.toml` and `signoff/baryte_125.toml` each in SIGNOFF PASS (30 checks, extra DRC rules on) with 11 of 11. The record of `baryte_c` was committed
(5199ef7), and the release run, `signoff run signoff/baryte_c.toml --release`,
in the same clone, ended in SIGNOFF PASS with 30 checks passed and nothing open, the record check finding all 18 figures within 2% of `runs/signoff.csv` (DRC without the extra rules, 591 rules, as for every release of over 10,000 cells). In the same clone `make handoff` built the views of the three parts (16, 14 and 14), `make PART=baryte_c pad-ring` held Baryte-TRK-C's final pads and abstract pins to its derived table, `make PART=baryte_c handoff-sims` passed 3 of 3 on its hand-off netlist, and `make PART=baryte_c handoff-xsim` passed 3 of 3 (`handoff-xsim-bad` saw the three fail without the MBIST run). `tb/pending` is empty,
and no miss needs an entry in `signoff/pending`. CI (`.ci/run` in a fresh clone
with an empty HOME) passed 31 of 31 steps at commit 0724814 in about 12 minutes. Later commits hold the record, run records and
documents only.

### Releases

Each release is rebuilt from a clean checkout of its commit, with `build/` a link
to an empty folder, by the command in the following table. `make signoff` at a
commit builds that commit's layouts and runs its sign-off configurations and own
checks. At release 5.0 it built both parts and ran the three configurations one
after another; from release 6.0 on it builds the three parts and runs the four
configurations two at a time; release 6.1 is a verification release on those
layouts. The lock check compares a project with the locked limits of the day, so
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

The figures below come from the sign-off of commit a2e1634 from a clean checkout
in run 042 (runs/042-release-6.0.rst), unless the row names another run.
Baryte-TRK's figures at 117.6 MHz are those of release 4.0 (run 032), which the
same run gave again.

| Target | Required | Baryte-TRK-C | Baryte-TRK, 4.0, 117.6 MHz | Run | State |
|---|---|---|---|---|---|
| Core clock setup, every mode and corner, 5% OCV | no violation at 8.5 ns | +1.013 ns (func and mbist, slow, discriminator `y_l4[0]` to `y_l5[10]`) | +1.063 ns | sign-off 042 | met |
| Hold, every mode and corner | no violation | +0.059 ns (shift and capture, fast, command FIFO `g_entry[1].word[69]` to `read_data[69]`); func and mbist +0.068 ns (lane filter `next_rate[0]` to the data input of `u_ctx2`) | +0.060 ns | sign-off 042 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,274 cycles (44.8%) | 5,274 cycles | bench run `+test=workload_c` | met |
| Function of Baryte-TRK | every command of every case the same but the ID | 14 cases, 347,650 words equal, the 2 ID reads differ | n/a | `make cases-same` | met |
| ID | 0x42540504, its case failing on 0x42540404 | `spi_c` reads 0x42540504; on a build that reads 0x42540404 exactly its 2 ID reads fail | 0x42540404 | bench, `make id-bad` | met |
| Burst power | recorded | 57.40 mW | 57.91 mW | sign-off 042 | recorded |
| Burst energy | recorded | 2,573 nJ over 44.8 us | 2,596 nJ over 44.8 us | sign-off 042 | recorded |
| Static IR drop per rail at 1.25 x its own burst power | at most 2% (1.6% at burst power) | VDD 0.616%, VSS 0.333% (0.493% and 0.266% at burst power) | VDD 0.517%, VSS 0.430% | sign-off 042, `make ir-figures` | met |
| First synthesis | recorded | 34,584 cells, 7,473 flops (32 traceback read registers and 6 selection registers fewer, 5 compare enables more) | 34,715 cells, 7,506 flops | run 039 | recorded |
| Cells (sign-off `synth_cells`) | planned 43,500 | 34,555 | 34,686 | sign-off 042 | recorded |
| Cell area (sign-off `cell_area_um2`) | recorded | 855,018 um2 | 869,353 um2 | sign-off 042 | recorded |
| SRAM macro area | recorded | 958,501 um2 (5 x 96,267, 2 x 88,482, 2 x 150,102) | 1,354,756 um2 | run 039 | recorded |
| Die | at most 6,708,100 um2 | 2,590 um square, 6,708,100 um2, set by the pad rule (west gaps of 1 um) | 2,783 um, 7,745,089 um2 | sign-off goal, floorplan check | met |
| Core and utilization at the floorplan | 53.0 +/- 0.5%, no smaller than the macro plan | 473 rows of 3,725 sites, 1,788.00 x 1,787.94 um, 52.77% (the 53% rule's 472 x 3,717 is 1.50 um too narrow for the north row) | 525 x 4,134, 1,984.32 x 1,984.50 um, 52.99% | floorplan check, run 040 | met |
| Pad ring | release 1.0's order, cells and sides at the positions that the pad rule gives the die | 65 pads of the final DEF and 49 pins of the abstract equal to the derived table; fails on a pad moved by one pitch and on two pads swapped | pad order document, 49 pins equal to 3.0's | `make pad-ring`, `make pad-ring-bad` | met |
| Keep-out, macros, ring and grid | on the new core by the same queries | keep-out 300 um at the northeast corner, macros flush, mesh 3 um west so that no via reaches into the keep-out | the same | floorplan check, CI | met |
| MBIST | each macro over its own words and bits, seeded fault in each macro type | clean run passes; faults in every word and in word 255 only of `u_ctx2`, at bit 15 of `u_tb0` and in `u_win0` found; 5,134 cycles as on Baryte-TRK | the same run length | own checks, `make handoff-sims` | met |
| Context word 255 and decision nibble 3 | written and read on the smaller SRAMs | each context SRAM's word 255 written and read at its pins; 122 decision words with a nonzero nibble 3 written and 320 read on each traceback SRAM (`coast_c`'s walks do not pass survivor 3; `walk_c`'s do, next row) | n/a | `make memory-reach` on `coast_c` | met |
| Walks through every survivor index | each index at a walk's start, inside and last step, equal to the model's counts | `walk_c`: index 0 15 starts, 444 inner and 14 last steps; 1: 8, 244, 13; 2: 15, 447, 11; 3: 8, 245, 8; on the RTL and the synthesized and final netlists; the walk fails on an RTL copy taking nibble 0 for index 3 | the same counts (`walk`) | `make walks`, `walks-netlist`, runs 043 and 044 | met |
| Hold buffers, final netlist | at most 820 | 222 | 359 | `make hold-buffers` | met |
| Hold buffers driving a scan input (run 022's count) | at most 326 | 39 | 35 | `make hold-buffers` | met |
| Hold buffers by class | each class's target (specification 15.2) | scan into gated 7, gated into ungated 16, between gates 0, within a bank 0, between leaves 18, from ports 33, SRAM inputs 18, functional 130, gate enables 0 | 8, 12, 4, 0, 28, 37, 20, 250, 0 | `make hold-buffers` | met |
| Hold buffers that drive nothing | none | none | none | `make hold-buffers` | met |
| Hold erosion | measured again, margins kept or re-derived | release layout: SRAM inputs 176 ps from the tree, 89 ps from global route; 38 ps from the post-route stage, within its floor of 0.045 ns, so 4.0's margins are kept (first layout, run 041: 122, 80, 35 ps) | 86 ps from the tree (run 030) | `make hold-erosion`, run 043 | met |
| Per-gate clock latency against ungated neighbours | within 0.15 ns | worst +0.085 ns slow, +0.037 ns fast, 118 gates | +0.127 ns slow, +0.048 ns fast | `make gate-latency` | met |
| Scan chains | eight, lengths equal within one | 931 or 932 flops, 287.3 mm of scan wire | 936 flops, 313.9 mm | scan check, `make layout-reach` | met |
| Lane to SRAM pin edges (east-west along Metal5, total) | recorded | `u_win0` 238 um, 1,123 um; `u_win1` 0, 885; `u_ctx0` 320, 894; `u_ctx1` 0, 574; `u_ctx2` 63, 297; `u_ctx3` 63, 157; `u_ctx4` 63, 282 | 164, 1,292; 252, 1,380; 263, 707; 0, 445; 351, 436; 351, 406; 351, 885 | `make layout-reach`, run 040 | recorded |
| Antenna violations | 0 | 0 | 0 | sign-off 042 | met |
| DRC, the kit's extra rules, density and seal ring | clean | clean, 863 rules | clean | sign-off 042 | met |
| LVS | clean | 27 of 27 items (135,512 instances, 46,001 nets, 49 ports) | 26 of 26 | sign-off 042 | met |
| Spare cells | about 2% of cell area within 250 um | 2.06% in 49 groups on a 260 um grid, farthest register 188 um | 1.90%, 210 um | `make figures` | met |
| Decap | at least 60% of the empty row space | 67.2% | 66.5% | `make figures` | met |
| Testbench and gate-level runs | pass | 12 of 12 runs of the part's cases (the command's most), 24 of 24 netlist runs; `walk_c` and the MBIST cases on the RTL and the final netlist in `make bench-extra`; every case in four states after MBIST, 15 of 15 | the same, 19 of 19 in four states | sign-off 044, runs 043 and 044 | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 with `walk_c` as extra bench (the metric clamp's compare bit and the MBIST wait count survive, release 1.0's kinds); the draw's traceback mutants are caught | 29 of 30, 18 of 20 | sign-off 044 | met |
| Line and branch coverage | 90% | 99.29% lines, 99.09% branches | 99.43%, 99.21% | sign-off 044 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean | the same | sign-off 042 | met |
| Scan shift, MBIST, guard, reset X check | pass | scan shift through 8 chains, MBIST runs with seeded faults, guard and its failing copy, reset X check, pass on the final netlist (own checks 17 of 17 with the walk checks, run 044) | the same | own checks, `make handoff-sims` | met |

### Targets of Baryte-TRK8

The figures below come from the sign-off of commit 34f3fba from a clean
checkout in run 038 (runs/038-release-5.0.rst), unless the row names another run.
Baryte-TRK's figures at 117.6 MHz are those of release 4.0 (run 032), which the
same run gave again.

| Target | Required | Baryte-TRK8 | Baryte-TRK, 4.0, 117.6 MHz | Run | State |
|---|---|---|---|---|---|
| Core clock setup, every mode and corner, 5% OCV | no violation at 8.5 ns | +0.755 ns (func and mbist, slow, selection `final_metric[0][1]` to the data input of `u_ctx3`) | +1.063 ns | sign-off 038 | met |
| Hold, every mode and corner | no violation | +0.040 ns (every mode, fast, lane filter `next_phase[18]` to the data input of `u_ctx0`) | +0.060 ns | sign-off 038 | met |
| Burst of 32 windows | at most 11,760 cycles | 10,474 cycles (89.1%) | 5,274 cycles | bench run `+test=workload_s8` | met |
| Keep-up margin, 20 frames at 5 us | last fetch before 100 us | 88.4 us, 11.6 us in hand | 55 us in hand | run 035 | met |
| Idle slot turns, two coasted windows between full ones | recorded | 11 turns, burst 10,112 cycles; none in the workload | n/a | `make hazards`, run 035 | recorded |
| Burst power | recorded | 58.42 mW | 57.91 mW | sign-off 038 | recorded |
| Burst energy | recorded | 5,201 nJ over 89.0 us | 2,596 nJ over 44.8 us | sign-off 038 | recorded |
| Static IR drop per rail at 1.25 x its own burst power | at most 2% (1.6% at burst power) | VDD 0.578%, VSS 0.404% | VDD 0.517%, VSS 0.430% | sign-off 038, `make ir-figures` | met |
| First synthesis at 8 | recorded | 36,597 cells (run 001 on the first RTL: 45,104), 7,701 flops, 195 added in selection and the scheduler | 34,715 cells, 7,506 flops | run 034 | recorded |
| Cells (sign-off `synth_cells`) | planned 45,100 | 36,568 | 34,686 | sign-off 038 | recorded |
| Cell area (sign-off `cell_area_um2`) | recorded | 890,705 um2 | 869,353 um2 | sign-off 038 | recorded |
| Utilization at the floorplan | 53.0 +/- 0.5% | 53.06% on a core of 528 rows of 4,158 sites (1,995.84 um), 53.67% on 4.0's core | 52.99% | floorplan check | met |
| Die, pad order, abstract pins | those of 3.0 | 2,783 um die, pad order held, 49 pins equal to 3.0's | the same | floorplan check, `make abstract-pins` | met |
| Keep-out, macros, ring and grid | on the new core by the same queries | keep-out 300 um at the northeast corner, macros flush, floorplan check passes | the same | floorplan check, CI | met |
| Hold buffers, final netlist | at most 820 | 378 | 359 | `make hold-buffers` | met |
| Hold buffers driving a scan input (run 022's count) | at most 326 | 40 | 35 | `make hold-buffers` | met |
| Hold buffers by class | each class's target (specification 15.2) | scan into gated 3, gated into ungated 12, between gates 0, within a bank 0, between leaves 34, from ports 46, SRAM inputs 21, functional 262, gate enables 0 | 8, 12, 4, 0, 28, 37, 20, 250, 0 | `make hold-buffers` | met |
| Hold buffers that drive nothing | none | none | none | `make hold-buffers` | met |
| Per-gate clock latency against ungated neighbours | within 0.15 ns | worst +0.118 ns slow, +0.055 ns fast, 118 gates | +0.127 ns slow, +0.048 ns fast | `make gate-latency` | met |
| Scan chains | eight, lengths equal within one | 960 or 961 flops, 284.9 mm of scan wire | 936 flops, 313.9 mm | scan check, `make layout-reach` | met |
| Lane to SRAM pin edges (east-west along Metal5, total) | recorded | `u_win0` 387 um, 1,479 um; `u_win1` 40, 1,131; `u_ctx0` 486, 979; `u_ctx1` 0, 493; `u_ctx2` 139, 272; `u_ctx3` 139, 145; `u_ctx4` 139, 625 | 164, 1,292; 252, 1,380; 263, 707; 0, 445; 351, 436; 351, 406; 351, 885 | `make layout-reach`, run 036 | recorded |
| Antenna violations | 0 | 0 | 0 | sign-off 038 | met |
| DRC, the kit's extra rules, density and seal ring | clean | clean, 863 rules | clean | sign-off 038 | met |
| LVS | clean | 26 of 26 items | 26 of 26 | sign-off 038 | met |
| Spare cells | about 2% of cell area within 250 um | 1.85% in 46 groups, farthest register 211 um | 1.90%, 210 um | `make figures` | met |
| Decap | at least 60% of the empty row space | 66.2% | 66.5% | `make figures` | met |
| Testbench and gate-level runs | pass | 12 of 12 runs of the derivative's cases, 24 of 24 netlist runs (sign-off 038, again in 044); `walk_s8` and the MBIST cases in `make bench-extra`; every case in four states after MBIST, 15 of 15 (runs 043, 044) | the same | sign-off 038 and 044 | met |
| Walks through every survivor index | each index at a walk's start, inside and last step, equal to the model's counts | `walk_s8`: starts 5 to 12, inner steps 149 to 359, last steps 3 to 15 per index (index 7: 12, 353, 6), on the RTL and the synthesized and final netlists; fails on an RTL copy taking nibble 0 for index 7 | n/a | `make walks`, `walks-netlist`, runs 043 and 044 | met |
| Hazards of eight survivors | each written and read | context word 511, traceback nibble 7, 14 tied branches, coasted windows of 8, adjacent coasted windows, an early close behind the burst (16 frames dropped with the overrun flag) | n/a | `coast_s8`, `overrun_s8`, `make hazards`, run 035 | met |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 (a lost reset of `bank_take` and three of 1.0's kinds survive), the same with `walk_s8` as extra bench | 29 of 30, 18 of 20 | sign-off 038 and 044 | met |
| Line and branch coverage | 90% | 99.57% lines, 99.47% branches | 99.43%, 99.21% | sign-off 038 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean, `make equiv` proves the final netlist equal to the RTL | the same | sign-off 038 | met |
| Scan shift, MBIST with a seeded fault in each macro type, guard, reset X check | pass | pass on the final and the hand-off netlist | the same | own checks, `make handoff-sims` | met |

### Targets of Baryte-TRK, release 4.0

The figures below come from the sign-off of commit 9d8c19d from a clean
checkout in run 032 (runs/032-release-4.0.rst), unless the row names another run.
Release 3.0's figures are those of runs 023 and 026, release 2.0's those of run 019.

| Target | Required | Measured, revision 4.0 | Release 3.0 | Release 2.0 | Run | State |
|---|---|---|---|---|---|---|
| Hold buffers, final netlist | at most 820 | 359 in both grades (one layout) | 2,165 | 820 | `make hold-buffers`, run 032 | met |
| Hold buffers driving a scan input (run 022's count) | at most 326 | 35 | 1,513 | 326 | `make hold-buffers`, run 032 | met |
| Hold buffers by class | each class's target, summing to 820 (specification 15.2) | scan into gated 8, gated into ungated 12, between gates 4, within a bank 0, between leaves 28, from ports 37, SRAM inputs 20, functional 250 | 132, 104, 1,267, 14, 68, 62, 126, 392 | not classed | `make hold-buffers`, run 032 | met |
| Hold buffers that drive nothing | none | none | none | not checked | `make hold-buffers`, run 032 | met |
| Area of the hold buffers | recorded | 5,427 um2 | 20,120 um2 | not taken | `make hold-buffers`, run 032 | recorded |
| Cell area (sign-off `cell_area_um2`) | recorded | 869,353 um2 | 880,746 um2 | 911,952 um2 | sign-off 032 | recorded |
| Burst power, 125 MHz grade | at most 70.5 mW | 60.90 mW | 60.63 mW | 78.4 mW | sign-off 032, `baryte_125` | met |
| Burst power, 117.6 MHz grade | recorded | 57.91 mW | 57.66 mW | 74.5 mW | sign-off 032, `baryte` | recorded |
| Core clock setup, 125 MHz grade, every mode and corner, 5% OCV | no violation at 8.0 ns | +0.563 ns (func and mbist, slow, lane rotate `vector_x[0]` to discriminator `y_l4[13]`) | +0.537 ns | +0.530 ns | sign-off 032, `baryte_125` | met |
| Core clock setup, 117.6 MHz grade | no violation at 8.5 ns | +1.063 ns (the same path) | +1.037 ns | +1.030 ns | sign-off 032, `baryte` | met |
| Hold, every mode and corner, both grades | no violation | +0.060 ns in both (every mode, fast, lane filter `next_phase[15]` to the data input of `u_ctx0`) | +0.139 ns | +0.129 ns | sign-off 032 | met |
| Per-gate clock latency against ungated neighbours | within 0.15 ns | worst +0.127 ns slow, +0.048 ns fast, 118 gates | not taken | n/a | `make gate-latency`, run 032 | met |
| Scan wire of the eight chains | recorded | 313.9 mm, 182 entries into gated banks | 235.3 mm, 2,487 entries | not taken | `scripts/scan_wire.py`, runs 029 and 030 | recorded |
| Burst of 32 windows | at most 11,760 cycles | 5,276 cycles at 8.0 ns, 5,274 at 8.5 ns | the same | 5,276, 5,274 | bench run `+test=workload` | met |
| Static IR drop per rail at 1.25 x the burst power | at most 2% (1.6% at burst power) | VDD 0.548%, VSS 0.456% (125 MHz); VDD 0.517%, VSS 0.430% (117.6 MHz) | 0.605%, 0.409% | 0.643%, 0.503% | sign-off 032, `make ir-figures` | met |
| Antenna violations | 0 | 0 | 0 | 0 | sign-off 032 | met |
| DRC on the final GDS, the kit's extra rules and density included | clean | clean in both grades, 863 rules | clean without the extra rules | clean without the extra rules | sign-off 032, `--only drc` run 031 | met |
| LVS on the final GDS | clean | 26 of 26 items | 26 of 26 | 26 of 26 | sign-off 032 | met |
| Die, pad order, abstract pins | those of 3.0 | 2,783 um die, pad order held, 49 pins of the abstract equal to 3.0's | 7,745,089 um2 | the same die | floorplan check, `make abstract-pins`, run 032 | met |
| Utilization at the floorplan | 53.0 +/- 0.5% | 52.99% (core of 3.0, 525 rows of 4,134 sites) | 53.02% | 52.58% | floorplan check | met |
| Spare cells | about 2% of cell area within 250 um | 1.90% in 46 full groups, farthest register 210 um | 1.87%, 213 um | 1.89%, 211 um | `make figures`, run 032 | met |
| Decap | at least 60% of the empty row space | 66.5% | 65.6% | 65.6% | `make figures`, run 032 | met |
| Testbench, gate-level runs | pass in both grades | 12 of 12 runs at 8.5 ns and 8.0 ns, 24 of 24 netlist runs in each (again in sign-off 044); `walk` and the MBIST cases in `make bench-extra` at both periods; every case in four states after MBIST, 19 of 19 with the 125 MHz grade's forms (runs 043, 044) | the same | the same | sign-off 032 and 044 | met |
| Walks through every survivor index (release 6.1) | each index at a walk's start, inside and last step, equal to the model's counts | `walk`: index 0 15 starts, 444 inner and 14 last steps; 1: 8, 244, 13; 2: 15, 447, 11; 3: 8, 245, 8; on the RTL and the synthesized and final netlists, at 8.5 and 8.0 ns; release 6.0's cases leave index 3 at zero (`make walks-bad`); fails on an RTL copy taking nibble 0 for index 3 | no walk through index 3 | the same | `make walks`, `walks-netlist`, runs 043 and 044 | met |
| `COMMAND_DROPPED` at `LINK_RESET` (3.1 function) | every lost command reported | the 3.1 cases with only the ID read changed, on the RTL and the netlists of both grades; an RTL assertion that the write side takes the read pointer only from its synchronizer (fails on such a copy, run 027) | not reported (3.1: reported) | not reported | sign-off 032 (bench, gatesim) | met |
| Mutants | 85% of 30, 70% of 20, in both grades | 29 of 30, 18 of 20 in each | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off 032 | met |
| Line and branch coverage | 90% | 99.43% lines, 99.21% branches at 8.5 ns and 99.34% at 8.0 ns | 99.42%, 99.20% and 99.33% | 99.42%, 99.21% and 99.34% | sign-off 032 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean in both grades, `make equiv` proves the final netlist equal to the RTL, `make lane-equiv` passes | the same | the same | sign-off 032, CI | met |
| Scan shift, MBIST at 8.0 ns with seeded faults, guard, reset X check | pass | pass on the final netlist and the hand-off netlist, both grades | the same | the same | own checks and `make handoff-sims`, run 032 | met |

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
  the RTL and the final netlist at each grade's period.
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
- Baryte-TRK-C's SRAM data inputs erode up to 176 ps from the tree's estimate
  and 89 ps from global route on its release layout (122 and 80 ps on its first
  layout), above the 0.05 ns margins, which the post-route stage covers (38 ps
  from there, within its floor of 0.045 ns; run 043).
- Synthesis removes the six selection registers that held survivor-index bit 2
  for Baryte-TRK-C's context address, which the part drops (run 039). The
  equivalence and rtl checks pass on the part's netlists.
- `make PART=baryte_c id-bad` starts the registers at zero.
- Baryte-TRK8's sign-off hold is +0.040 ns, at the data inputs of `u_ctx0` in
  every mode at the fast corner. Its SRAM data inputs eroded up to 50 ps from the
  post-route stage to sign-off and up to 113 ps from the tree's placement
  estimate (registers 44 and 48 ps), so the derivative's post-route floor was
  raised to 0.055 ns, and the tree and global-route margins of 0.05 ns were kept,
  the later repairs covering the SRAM inputs (run 036). In the flow's extraction
  30 SRAM inputs keep less than 0.1 ns of hold at the fast corner (worst
  +0.065 ns).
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

- Sign-off hold fell from +0.139 ns in 3.0 to +0.060 ns, because the flow's hold
  margins now come from the measured erosion between each stage and sign-off
  (specification, section 15.4). The SRAM data inputs eroded by up to 86 ps from
  the tree's placement estimate on the 4.0 layout, above the tree margin of
  50 ps; the global-route and post-route repairs cover them (run 030). In the
  flow's extraction 13 SRAM inputs keep less than 0.1 ns of hold at the fast
  corner (worst +0.067 ns), where release 3.0 had none.
- In shift and capture the link registers are clocked about 1 ns (slow corner)
  after the core registers, because the link multiplexer's test input cannot be
  reached as early as the link tree's insertion asks. The paths between them hold
  most of the 250 functional hold buffers.
- A restitch of the chains after the clock tree, by leaf cluster and by clock
  arrival, was tried and left out, since it did not lower the buffers between
  leaf clusters (run 029). The scan wire grew by a third with the grouping by
  clock gate. Each scan input hangs on the output net of the register before it,
  so the scan branches toggle with the function in every cycle. They draw
  2.61 mW of the 60.90 mW burst power at 125 MHz, 2.21 mW of it in the scan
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
  Baryte-TRK8 only and that of 6.0 for Baryte-TRK-C only; release 6.1's release
  runs cover all four configurations (run 044).

## Hand-off views

`make handoff` builds the views of the three parts from their final databases
under `build/baryte/handoff`, `build/baryte8/handoff` and `build/baryte_c/handoff`
(`make PART=baryte_c handoff-part` builds one), and fails when one is missing or
empty. `make abstract-pins` holds the abstract's size and pins to release 3.0's
(`doc/abstract_pins.txt`), and `make PART=baryte8 abstract-pins` does so for
Baryte-TRK8. Baryte-TRK-C's abstract is held to its derived pad table by `make
PART=baryte_c pad-ring`. The views of Baryte-TRK listed below were built in the
clean clone of run 032, those of Baryte-TRK8 (named `baryte8`, with its SDC at
8.5 ns only) in that of run 038, and those of Baryte-TRK-C (named `baryte_c`) in
that of run 042. All three parts' views were built again from the same layouts
in the clean clone of release 6.1 (run 044).

| View | File | Make target | Run |
|---|---|---|---|
| GDS with seal ring and fill | `baryte.gds` | `make handoff` | 032 |
| LEF abstract, pins equal to 3.0's | `baryte.lef` | `make handoff`, `make abstract-pins` | 032 |
| Netlist, without and with supply pins | `baryte.v`, `baryte_pg.v` | `make handoff` | 032 |
| Liberty, slow, typical and fast, one session each | `baryte_CORNER.lib` | `make handoff` | 032 |
| SPEF, slow, typical and fast | `baryte_CORNER.spef` | `make handoff` | 032 |
| SDC of func, shift, capture and mbist at 8.0 ns | `sdc/MODE.sdc` | `make handoff` | 032 |
| SDC of func and mbist at 8.5 ns | `sdc/MODE_8p5.sdc` | `make handoff` | 032 |
| Netlist simulations | `build/checks/handoff_sims.txt` | `make handoff-sims` | 032 |
| Baryte-TRK8: GDS, LEF (pins equal to 3.0's), netlists, Liberty and SPEF of three corners, SDC of four modes at 8.5 ns | `build/baryte8/handoff/baryte8*` | `make handoff`, `make PART=baryte8 abstract-pins` | 038 |
| Baryte-TRK8 netlist simulations | `build/checks/baryte8/handoff_sims.txt` | `make PART=baryte8 handoff-sims` | 038 |
| Baryte-TRK-C: GDS, LEF (pins held to the derived pad table), netlists, Liberty and SPEF of three corners, SDC of four modes at 8.5 ns | `build/baryte_c/handoff/baryte_c*` | `make handoff`, `make PART=baryte_c pad-ring` | 042 |
| Baryte-TRK-C netlist simulations | `build/checks/baryte_c/handoff_sims.txt` | `make PART=baryte_c handoff-sims` | 042 |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan, revisions 3.1 and 4.0, the derivatives Baryte-TRK8 and Baryte-TRK-C |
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
| `make ci` | The test command: bench, coverage and mutants, the 125 MHz grade's bench, the cases of every part, the lane arithmetic proof, synthesis, flow through placement at 8.0 ns, equivalence, early sign-off of both grades, floorplan and pad order checks, netlist simulations, the MBIST guard check and its failing copy, the MBIST cases; for Baryte-TRK8 its synthesis, placement, floorplan check, early sign-off and bench runs; the memory sizes' elaboration, Baryte-TRK-C's cases against Baryte-TRK's, the pad table; for Baryte-TRK-C its synthesis, placement, floorplan and pad-ring checks, early sign-off and bench runs; the walk case with its monitor on the RTL, the judge failing on release 6.0's cases and the walk cases failing on the nibble-0 copy |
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
| `make handoff` | The hand-off views of both parts |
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
