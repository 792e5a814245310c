# Baryte-TRK

Baryte-TRK is the carrier tracking chip of a high-altitude space GNSS receiver.
It takes 1 ms prompt correlations of 32 channels from a correlator over an 8-bit
link, tracks each channel's carrier phase with a Kalman filter whose branches
carry both hypotheses of every data bit, keeps the best survivors at each bit
boundary, decides the bits by a 32-deep traceback, and returns phase, frequency
and decided bits on a second 8-bit link. It is built in IHP SG13G2 with a pad
ring and holds nine SRAMs. One layout is sold in two speed grades, with the core
clock at 125 MHz and at 117.6 MHz.

![Final layout](doc/layout.png)

## Status

Release 4.0 is a new base-layer revision that takes back the hold buffers which
clock gating brought into release 3.0, and holds the function of revision 3.1 in
its sources: the command FIFO frees an entry only at its command's frame fall, so
`COMMAND_DROPPED` reports every command that `LINK_RESET` loses (interface
specification, section 4.1). ID reads 0x42540404. Die, pad ring, pad order, pins,
`SURVIVORS`, the SRAMs, the 118 clock gates, scan on eight chains, both speed
grades and every target of 3.0 and 3.1 stay. The hold buffers fell from 2,165 to
359, 35 of them driving scan inputs (release 2.0: 820 and 326), because every hold
repair now repairs missed ends only, the chains are stitched by clock gate, the
flow's hold margins come from measured erosion, and the clock plan hangs the SRAM
and test clocks where their timed arrival is best (specification, section 15).
Release 4.0 is the design of commit 9d8c19d.

`make signoff` on commit 9d8c19d, in a fresh clone with an empty build folder,
rebuilt the layout and ended in **SIGNOFF PASS** for both configurations,
`signoff/baryte_125.toml` at 8.0 ns and `signoff/baryte.toml` at 8.5 ns, each with
the kit's extra DRC rules on, and with the floorplan check and the project's own
checks (11 of 11 in each grade) passing (run 032). The release run of the 125 MHz
grade, `signoff run signoff/baryte_125.toml --release`, run in the same clone with
the committed record (commit 57b06ac), ended in SIGNOFF PASS with 30 checks passed
and nothing open, the record check finding all 18 figures within 2% of
`runs/signoff.csv`; as at every release of over 10,000 cells, its DRC left the
extra rules out. `make handoff` built the 16 views of 4.0, whose abstract's pins
equal release 3.0's, `make handoff-sims` passed on the 4.0 netlist, and `make
equiv` proved the final netlist equal to the RTL. `tb/pending` is empty, and no
miss needs an entry in `signoff/pending`. Later commits hold the sign-off record,
run records and documents only.

The layout picture is the final DEF of revision 4.0 drawn by `flow/picture.tcl`,
reduced to 640 pixels.

### Releases

Each release is rebuilt from a clean checkout of its commit, with `build/` a link
to an empty folder, by the command in the following table. `make signoff` at a
commit builds that commit's layouts and runs its sign-off configurations and own
checks. The lock check compares a project with the locked limits of the day, so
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

### Targets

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
| Testbench, gate-level runs | pass in both grades | 12 of 12 runs at 8.5 ns and 8.0 ns, 24 of 24 netlist runs in each | the same | the same | sign-off 032 | met |
| `COMMAND_DROPPED` at `LINK_RESET` (3.1 function) | every lost command reported | the 3.1 cases with only the ID read changed, on the RTL and the netlists of both grades; an RTL assertion that the write side takes the read pointer only from its synchronizer (fails on such a copy, run 027) | not reported (3.1: reported) | not reported | sign-off 032 (bench, gatesim) | met |
| Mutants | 85% of 30, 70% of 20, in both grades | 29 of 30, 18 of 20 in each | 29 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off 032 | met |
| Line and branch coverage | 90% | 99.43% lines, 99.21% branches at 8.5 ns and 99.34% at 8.0 ns | 99.42%, 99.20% and 99.33% | 99.42%, 99.21% and 99.34% | sign-off 032 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean in both grades, `make equiv` proves the final netlist equal to the RTL, `make lane-equiv` passes | the same | the same | sign-off 032, CI | met |
| Scan shift, MBIST at 8.0 ns with seeded faults, guard, reset X check | pass | pass on the final netlist and the hand-off netlist, both grades | the same | the same | own checks and `make handoff-sims`, run 032 | met |

### Weaknesses and what is not checked

None of the following fails a check.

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
  figure exactly. The two MBIST cases run outside the sign-off's twelve bench runs,
  in `make bench-extra`, and ran in the project's simulator, not in the sign-off's.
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
- The release run was made for the 125 MHz grade only. The 117.6 MHz grade's whole
  sign-off passed in the same clean run.

## Hand-off views

`make handoff` builds the views of revision 4.0 from the final database under
`build/baryte/handoff`, and fails when one is missing or empty. `make
abstract-pins` holds the abstract's size and pins to release 3.0's
(`doc/abstract_pins.txt`). The views listed below were built in the clean clone
of run 032, after its sign-off.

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

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan, revisions 3.1 and 4.0 |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/integration.rst](doc/integration.rst) | Supplies, clocks, reset, test modes, keep-out, hand-off views, revisions |
| [doc/pad_order.rst](doc/pad_order.rst) | Pad ring order, pad cells, signals and bond pad centres (generated) |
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
| `make ci` | The test command: bench, coverage and mutants, the 125 MHz grade's bench, the cases of both grades, the lane arithmetic proof, synthesis, flow through placement at 8.0 ns, equivalence, early sign-off of both grades, floorplan and pad order checks, netlist simulations, the MBIST guard check and its failing copy, the MBIST cases |
| `make synth` | Synthesis into `build/baryte/synth/baryte.v` |
| `make place` | Floorplan, pads, power grid, scan, placement into `build/baryte/place/` |
| `make final` | Clock trees, routing, the post-route repair stage, fill, seal ring and GDS into `build/baryte/final/` |
| `make bench` | The testbench's twelve runs through `signoff` at 8.5 ns (`make bench-125` at 8.0 ns) |
| `make cases` | Regenerates the cases of both grades into `build/cases` and compares them with `tests/cases` |
| `make signoff` | The layout from a clean checkout to GDS, then the sign-off of each grade, each followed by its own checks |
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
| `make bench-extra` | The MBIST refusal and restart cases on the RTL and a netlist at both periods |
| `make handoff` | The hand-off views of the revision 4.0 layout |
| `make handoff-sims` | Scan, MBIST and reset simulations of the hand-off netlist |
| `make pad-order` | Regenerates `doc/pad_order.rst` from the final DEF |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model (`--period 8.0` for those of the 125 MHz grade) |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
