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

Release 3.1 is a metal-only ECO of release 3.0 that removes the rest of erratum
E1: from revision 3.1 on, every command that `LINK_RESET` discards, empties from
the command FIFO or its output register, or cuts off on the pins sets
`COMMAND_DROPPED` (interface specification, section 4.1). The command FIFO frees
an entry only at its command's frame fall, so the pointer that crosses into the
core clock domain counts the commands in the output register and on the pins. The
change was built from 24 spare gates of five spare groups of the 3.0 layout, with
no cell added, removed, moved or resized, and 60 nets rerouted on Metal2 to Metal5.
Base layers, placement, clock trees, scan chains, die, pad ring and pad order are
those of release 3.0, so 3.1 parts can be made from the 3.0 base-layer masks. Both
speed grades and every target of 3.0 stay, the 125 MHz burst power goal of 70.5 mW
included. ID reads 0x42540314. Release 3.1 is the design of commit d2f1633.

`make signoff` on commit d2f1633, in a fresh clone with an empty build folder,
rebuilt the 3.0 layout and the 3.1 ECO and ended in **SIGNOFF PASS** for all four
configurations: `signoff/baryte_125_eco31.toml` and `signoff/baryte_eco31.toml` for
revision 3.1 at 8.0 ns and 8.5 ns, and `signoff/baryte_125.toml` and
`signoff/baryte.toml` for release 3.0, with the floorplan check and the project's
own checks passing on both layouts (run 026). The release run of the 125 MHz grade
of 3.1, `signoff run signoff/baryte_125_eco31.toml --release`, run in the same
clone with the committed record (commit 05daa2b), ended in SIGNOFF PASS with 31
checks passed and nothing open, the record check finding all 18 figures within 2%
of `runs/signoff.csv`. `make
handoff` built the 16 views of 3.1, whose abstract equals release 3.0's, and `make
handoff-sims` passed on the 3.1 netlist. `tb/pending` is empty. Later commits hold
the sign-off record, run records and documents only.

The layout picture is the final DEF of revision 3.0 drawn by `flow/picture.tcl`,
reduced to 640 pixels. At that size the ECO's wires do not show; the ECO area is
drawn in [runs/025-eco31-area.png](runs/025-eco31-area.png) by
`scripts/eco_picture.py`.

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

Release 1.1 was a metal ECO whose RTL, model and case changes were patches in
`eco/1.1`, applied by `tools/eco.mk` to a copy of the 1.0 sources, with its own
configuration `signoff/baryte_eco1.toml`. Revision 2.0 holds those changes in its
sources, so the patches no longer apply on main, and the three left main after
commit b0b0171. They stand unchanged at commit acafd30, which rebuilds release 1.1.
Release 3.1 is built the same way: make applies the patches of `eco/3.1` (RTL,
model, cases) to a copy of the 3.0 sources in `build/eco31/src`, synthesizes the
copy, and runs the ECO script `eco/3.1/metal.tcl` on the 3.0 final database
(`tools/eco31.mk`). The 3.0 sources on main stay as they are, so `make signoff`
rebuilds release 3.0 as well.

### Targets

The figures below come from the sign-off of commit d2f1633 from a clean checkout
in run 026 (runs/026-release-3.1.rst), unless the row names another run. Release
3.0's figures are those of run 023; the same clean run of run 026 gave them again.

| Target | Required | Measured, revision 3.1 | Release 3.0 | Run | State |
|---|---|---|---|---|---|
| Cells added, removed, moved, resized against 3.0 | 0 | 0, 0, 0, 0; 24 spare gates rewired, 84 pins changed, 60 nets rerouted | n/a | sign-off 026 (goals, frozen), `make eco-netlist-diff` | met |
| Frozen against 3.0's final DEF | ports, pins, pin order, outline, placement, base layers, clock tree, TopMetal1 and 2 unchanged | 9 of 9 items | n/a | sign-off 026 | met |
| Mask layers changed | metal only | Via1 to Via4 and Metal2 to Metal5 with fill; Activ, GatPoly, Cont, Metal1 and the top metals unchanged | n/a | `make eco-masks`, run 026 | met |
| Burst power, 125 MHz grade | at most 70.5 mW | 60.63 (registers 28.36, clock 10.06, pads 10.91, logic 8.50, SRAMs 2.80) mW | 60.63 mW | sign-off 026, `baryte_125_eco31` | met |
| Burst power, 117.6 MHz grade | recorded | 57.66 mW | 57.66 mW | sign-off 026, `baryte_eco31` | recorded |
| Core clock setup, 125 MHz grade, every mode and corner, 5% OCV | no violation at 8.0 ns | +0.537 ns (func and mbist, slow, lane L2 rotate) | +0.537 ns | sign-off 026, `baryte_125_eco31` | met |
| Core clock setup, 117.6 MHz grade, every mode and corner | no violation at 8.5 ns | +1.037 ns (the same path) | +1.037 ns | sign-off 026, `baryte_eco31` | met |
| Hold, every mode and corner, both grades | no violation | +0.136 ns (shift, func and capture, fast, lane filter to `u_ctx0` data input) | +0.139 ns | sign-off 026 | met |
| Paths through the new logic | no violation | link domain setup above 16.6 ns and hold +0.356 ns; `read_word[4]` setup +2.58 ns, hold +0.45 ns (flow extraction, 8.0 ns) | n/a | ECO stage, run 025 | met |
| Clock gate enables and SRAM inputs at 8.0 ns | no violation | enable setup +2.359 ns, enable hold +0.405 ns, SRAM input hold +0.393 ns slow and +0.136 ns fast, on the sign-off's parasitics | enable setup +2.354 ns, enable hold +0.403 ns | `make gating-timing` on the ECO layout, run 026 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,276 cycles at 8.0 ns, 5,274 at 8.5 ns | the same | bench run `+test=workload` at each period | met |
| Static IR drop per rail at 1.25 x the 125 MHz burst power | at most 2% (1.6% at burst power) | VDD 0.605%, VSS 0.409% (0.484% and 0.328% at 60.6 mW) | 0.605%, 0.409% | sign-off 026, `make ir-figures` | met |
| Antenna violations | 0 | 0 | 0 | sign-off 026 | met |
| DRC on the final GDS, density included | clean | clean, without the kit's extra rules | clean | sign-off 026 | met |
| LVS on the final GDS | clean | 26 of 26 items | 26 of 26 | sign-off 026 | met |
| Die area, pad order, abstract | those of 3.0 | the same die and pad order, LEF equal to 3.0's | 7,745,089 um2 | floorplan check, `make eco-lef`, run 026 | met |
| Spare cells left | about 2% of cell area, 250 um | 1.84% in 46 groups, every group with free gates, worst register 213.5 um | 1.87%, 213 um | ECO stage, run 025 | met |
| Testbench, gate-level runs | pass in both grades | 12 of 12 runs at 8.5 ns and at 8.0 ns on the patched RTL, 24 of 24 netlist runs in each | the same | sign-off 026 | met |
| `COMMAND_DROPPED` at `LINK_RESET` (revision 3.1) | every lost command reported | `reset_link` in both grades: the set edge over the load, every byte and the frame's fall, a command in the output register behind one on the pins, the link clock stopped with a command in the output register or on the pins, an idle link; on the RTL and the ECO's netlist | fails on the 3.0 RTL (29 STATUS reads of `reset_link`, the ID read of `spi`) | sign-off 026 (bench, gatesim) | met |
| Mutants | 85% of 30, 70% of 20, in both grades | 29 of 30, 18 of 20 in each | 29 of 30, 18 of 20 | sign-off 026 | met |
| Mutants of the 3.1 lines | all killed | 16 of 16 (`make eco-mutants`), after one better case | n/a | run 026 | met |
| Line and branch coverage | 90% | 99.42% lines in both grades, 99.20% branches at 8.5 ns and 99.34% at 8.0 ns | 99.42%, 99.20% and 99.33% | sign-off 026 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean in both grades, `make eco-equiv` proves the ECO's final netlist equal to the patched RTL | the same against 3.0's RTL | sign-off 026, run 025 | met |
| Scan shift, MBIST at 8.0 ns, reset X check | pass | pass on the ECO's final netlist, both grades | the same | own checks, run 026 | met |

### Weaknesses and what is not checked

None of the following fails a check.

- DRC runs without the kit's extra rules. Both configurations set
  `[decks] extra_rules = false`, and the sign-off command leaves those rules out
  by itself at a release of over 10,000 cells. They run on one core and took most
  of a 47-minute DRC run on this die. The kit's main and density rules run in full.
- The hold buffers rose from release 2.0's 820 to 2,165, 1,513 of them on the
  scan inputs of gated banks, where a chain passes from an ungated register into a
  gated one across the gate's insertion (run 022). They are timed and pass, and
  they toggle only when the register before them changes.
- `mbist_restart` rests on the model's run length of 5,126 to 5,134 cycles from an
  exact start. The interface specification now states 5,130 (section 5.5), and the
  model keeps four cycles of margin on either side, so the case does not check the
  figure exactly; a change of the run by more than four cycles fails it. Its first
  window SRAM write comes 44 to 48 cycles after the run, because a frame begun
  during the run is discarded, so the very first cycles after the run see no SRAM
  access. The two MBIST cases run outside the sign-off's twelve bench runs, in
  `make bench-extra`, and ran in the project's simulator, not in the sign-off's.
- The guard check was shown failing only at the falling edge of `BIST_EN`; at the
  rising edge the registered test port keeps two quiet cycles even without the
  waits.
- Three mutants of the sign-off's draw survive in both grades, of release 1.0's
  kinds (the metric clamp's compare bit, an MBIST read enable during the run and
  the MBIST wait count during the march). They change no output of the RTL under
  any input sequence (runs/009). The run-009 proof of the wait count was made on
  release 1.0's MBIST engine, whose control state 3.0 keeps unchanged.
- The power estimate of the work list (run 020) counts edges with a new value,
  a lower bound of a gate's open share; the figure that counts is the sign-off's.
  Glitch power is left out, since the activity comes from a run without cell delays.
- Parts of revisions 1.1, 2.0 and 3.0 (ID 0x4254011x, 0x4254020x and 0x4254030x)
  still lose a command that the link side has already taken, in its output
  register or on the pins, at `LINK_RESET` without `COMMAND_DROPPED` (interface
  specification, section 4.2; design review E1). Revision 3.1 reports it. A host
  tells them apart by the whole ID (integration notes, section 4).
- In revision 3.1 `COMMAND_DROPPED` can also be set by a command that left whole,
  when its frame fell up to 3 `clk` periods before the set edge, so a set bit does
  not prove a loss (interface specification, section 4.1).
- The old next-state gates of the release pointer stay in the 3.1 layout with no
  load, since a metal ECO removes no cell. The 3.0 worst hold path (lane filter to
  `u_ctx0`), which the ECO does not touch, reads 3.3 ps less in 3.1 under the
  sign-off's extraction; only the 60 rerouted nets differ between the two DEFs.
- The own mutation run of the revision 1.1 logic (run 013) was made on the release
  1.1 sources and was not repeated on revisions 2.0 and 3.0, which hold the same
  logic.
- The bench masks `COMMAND_DROPPED` where the set edge may meet the read pointer's
  synchronizer, since the set edge is known only to within 2 `clk` periods of edge
  40: in revision 3.1 in the fall sweep of `reset_link` (7 reads at 8.5 ns, 6 at 8.0
  ns). The near end of the two-flop window is therefore not checked, and a design
  that compared the write pointer with the unsynchronized read pointer would pass.
  A release one link edge early is caught only by the step that stops the link
  clock with byte 12 on the pins, whose outcome the bench reads as a command cut
  after 11 bytes (model description, section 4).
- The rtl check leaves SRAM address inputs unknown in its random runs, because six
  unreset arrays of `lane_sched` are loaded only by a good frame (run 012), and
  some of its compare points in the lane arithmetic rest on random cycles and not
  on a proof. `make equiv` proves the whole final netlist equal to the RTL. The
  rtl check pairs 23 unpacked arrays by value, not by name (runs/008).
- The antenna check cannot judge the inputs of the bond pad and the two output pad
  cells, whose abstracts carry no gate area. The IR drop leaves out the pads' own
  current, and IOVDD and IOVSS are not analysed.
- The hand-off timing models come from the layout flow's extraction, which reads
  slow-corner setup about 0.14 ns worse than the sign-off's (release 1.1).
- The release run (`--release`) was made for the 125 MHz grade of revision 3.1 only.
  The 117.6 MHz grade's whole sign-off passed in the same clean run.

## Hand-off views

`make handoff` builds the views of revision 3.1 from the ECO's final database under
`build/eco31/handoff`, and fails when one is missing or empty. `make eco-lef`
compares its abstract with release 3.0's. The views listed below were built in the
clean clone of run 026, after its sign-off.

| View | File | Make target | Run |
|---|---|---|---|
| GDS with seal ring and fill | `baryte.gds` | `make handoff` (from `make eco-final`) | 026 |
| LEF abstract, equal to 3.0's | `baryte.lef` | `make handoff`, `make eco-lef` | 026 |
| Netlist, without and with supply pins | `baryte.v`, `baryte_pg.v` | `make handoff` | 026 |
| Liberty, slow, typical and fast | `baryte_CORNER.lib` | `make handoff` | 026 |
| SPEF, slow, typical and fast | `baryte_CORNER.spef` | `make handoff` | 026 |
| SDC of func, shift, capture and mbist at 8.0 ns | `sdc/MODE.sdc` | `make handoff` | 026 |
| SDC of func and mbist at 8.5 ns | `sdc/MODE_8p5.sdc` | `make handoff` | 026 |
| Netlist simulations | `build/checks/handoff_sims.txt` | `make handoff-sims` | 026 |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/integration.rst](doc/integration.rst) | Supplies, clocks, reset, test modes, keep-out, hand-off views |
| [doc/pad_order.rst](doc/pad_order.rst) | Pad ring order, pad cells, signals and bond pad centres (generated) |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, in the revision 1.1 change, in the revision 2.0 plan and stage map, in the revision 3.0 plan and power section and in the revision 3.1 plan and interface section, their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | Table of the runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, their versions and which runs each step |

## Build and test

The tools needed are the installed synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, ImageMagick and Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the 125 MHz grade's bench, the cases of both grades, the bench of both grades of revision 3.1 and its patched cases, the lane arithmetic proof, synthesis, flow through placement at 8.0 ns, equivalence, early sign-off of both grades, floorplan and pad order checks, netlist simulations, the MBIST guard check and its failing copy, the MBIST cases |
| `make synth` | Synthesis into `build/baryte/synth/baryte.v` |
| `make place` | Floorplan, pads, power grid, scan, placement into `build/baryte/place/` |
| `make final` | Clock trees, routing, the post-route repair stage, fill, seal ring and GDS into `build/baryte/final/` |
| `make bench` | The testbench's twelve runs through `signoff` at 8.5 ns (`make bench-125` at 8.0 ns) |
| `make cases` | Regenerates the cases of both grades into `build/cases` and compares them with `tests/cases` |
| `make signoff` | The 3.0 layout and the 3.1 ECO from a clean checkout to GDS, then the sign-off of each grade of each, followed by its own checks and the ECO's comparisons with 3.0 |
| `make eco-final` | The patched copy, the ECO on the 3.0 final database and its GDS into `build/eco31/final/` |
| `make eco-equiv` | Proves the ECO's final netlist equal to the patched RTL |
| `make eco-bench`, `make eco-bench-125` | The testbench on the patched RTL and cases at 8.5 ns and 8.0 ns |
| `make eco-mutants` | Mutants of the revision 3.1 lines against the 125 MHz grade's bench |
| `make lane-equiv` | Proves the lane's L2 to L6 arithmetic equal to release 1.0's for every input |
| `make unit-timing UNIT=lane_discrim` | One lane module synthesized and placed alone at 8.0 ns, with each stage's slack |
| `make worklist` | Failing endpoints of a routed layout at a period, grouped by lane stage and unit |
| `make power-breakdown` | Burst power of the sign-off runs by group, unit and register bank, with the banks ranked for clock gating |
| `make gating-timing` | Enable setup and hold at every clock gate and hold at the SRAM inputs, func and mbist, slow and fast |
| `make bench-extra` | The MBIST refusal and restart cases on the RTL and a netlist at both periods |
| `make handoff` | The hand-off views of the revision 3.1 layout |
| `make handoff-sims` | Scan, MBIST and reset simulations of the hand-off netlist |
| `make pad-order` | Regenerates `doc/pad_order.rst` from the final DEF |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model (`--period 8.0` for those of the 125 MHz grade) |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
