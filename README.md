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

Release 2.0 is a new base-layer revision of the chip, pin compatible with release
1.0: the pad ring, pad order, die and core outline are those of release 1.0. It
holds the change of release 1.1 in its sources (`COMMAND_DROPPED` is set when
`LINK_RESET` meets commands still held on the core side), and ID reads 0x42540204.
Its one layout is built against 8.0 ns and sold in two speed grades, each judged by
its own sign-off configuration: the 125 MHz grade by `signoff/baryte_125.toml` and
the 117.6 MHz grade by `signoff/baryte.toml`. Release 2.0 is the design of commit
6d6639c.

`make signoff` on commit 6d6639c, in a fresh clone with an empty build folder,
rebuilt the layout and ended in **SIGNOFF PASS** for both configurations, with the
floorplan check and the project's own checks passing in both grades (run 019). The
release run of the 125 MHz grade, `signoff run signoff/baryte_125.toml --release`,
run in the same clone with the committed record, ended in SIGNOFF PASS with 30
checks passed and nothing open, the record check finding all 18 figures within 2%
of `runs/signoff.csv`. `tb/pending` is empty. Later commits hold the
sign-off record, run records and documents only.

The layout picture is the final DEF of revision 2.0 drawn by `flow/picture.tcl`,
reduced to 640 pixels.

### Releases

Each release is rebuilt from a clean checkout of its commit, with `build/` a link
to an empty folder, by the command in the following table. `make signoff` at a
commit builds that commit's layouts and runs its sign-off configurations and own
checks. The lock check compares a project with the locked limits of the day, which
from release 2.0 on hold the 125 MHz grade's file, so at an older commit it passes
only with the lock of its own day beside it.

| Release | Commit | Grade | Sign-off configuration | Rebuild |
|---|---|---|---|---|
| 1.0 | 4fd9aef | 117.6 MHz | `signoff/baryte.toml` | `git checkout 4fd9aef && make signoff` |
| 1.1 | acafd30 | 117.6 MHz | `signoff/baryte_eco1.toml` (and 1.0's `signoff/baryte.toml`) | `git checkout acafd30 && make signoff` |
| 2.0 | 6d6639c | 125 MHz | `signoff/baryte_125.toml` | `git checkout 6d6639c && make signoff` |
| 2.0 | 6d6639c | 117.6 MHz | `signoff/baryte.toml` | the same run |

Release 1.1 was a metal ECO whose RTL, model and case changes were patches in
`eco/1.1`, applied by `tools/eco.mk` to a copy of the 1.0 sources, with its own
configuration `signoff/baryte_eco1.toml`. Revision 2.0 holds those changes in its
sources, so the patches no longer apply on main, and the three left main after
commit b0b0171. They stand unchanged at commit acafd30, which rebuilds release 1.1.

### Targets

The figures below come from the sign-off of commit 6d6639c from a clean
checkout in run 019 (runs/019-release-2.0.rst), unless the row names another run.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock setup, 125 MHz grade, func, shift, capture and mbist, slow and fast corners, 5% OCV | no violation at 8.0 ns | +0.530 ns (func and mbist, slow, `u_ctx2` read register) | sign-off 019, `baryte_125` | met |
| Core clock setup, 117.6 MHz grade, every mode and corner | no violation at 8.5 ns | +1.030 ns (the same path) | sign-off 019, `baryte` | met |
| Hold, every mode, slow and fast, both grades | no violation | +0.129 ns (shift, fast, link FIFO pointer synchronizer) | sign-off 019 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,276 cycles at 8.0 ns, 5,274 at 8.5 ns | bench `+test=workload_125`, `+test=workload` | met |
| Static IR drop per rail at 1.25 x the 125 MHz burst power | at most 2% (1.6% at burst power) | VDD 0.643%, VSS 0.503% (0.515% and 0.402% at 78.4 mW) | sign-off 019, `make ir-figures` | met |
| Antenna violations | 0 | 0 | sign-off 019 | met |
| DRC on the final GDS, density included | clean | clean, without the kit's extra rules | sign-off 019 | met |
| LVS on the final GDS | clean | 26 of 26 items | sign-off 019 | met |
| Planned size | at most 1.5 x 43,500 cells | 41,593 cells in synthesis (39,065 logic) | sign-off 019 | met |
| Die area, outline and pad order of release 1.0 | at most 7,746,000 um2, pin compatible | 7,745,089 um2 (2,783 um square), pad order held to the pad order document | sign-off 019, floorplan check | met |
| Standard cells after scan swap, utilization 53.0 +/- 0.5% | at most 824,930 um2 (53.5% of the core less the macros) | 787,509 um2, 52.58% (18,668 um2 below release 1.0's 806,178) | floorplan check, runs 017 and 019 | met |
| Spare cells | about 2% of cell area, 250 um | 1.89% in 48 groups, worst register 211 um | own checks, run 019 | met |
| Decap | 60% of empty row space | 65.6% | own checks, run 019 | met |
| Keep-out, pad order, macro orientation, scan chains | as planned | all checks pass, 8 chains of 936 flops | floorplan check, run 019 | met |
| Testbench, gate-level runs | pass in both grades | 12 of 12 runs at 8.5 ns and at 8.0 ns, 24 of 24 netlist runs in each | sign-off 019 | met |
| Mutants | 85% of 30, 70% of 20, in both grades | 28 of 30, 18 of 20 in each | sign-off 019 | met |
| Line and branch coverage | 90% | 99.42% lines in both grades, 99.21% branches at 8.5 ns and 99.34% at 8.0 ns | sign-off 019 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean at both periods, `make equiv` proves the final netlist equal to the RTL, `make lane-equiv` the new lane arithmetic equal to release 1.0's | sign-off 019, run 017 | met |
| Scan shift, MBIST at 8.0 ns, reset X check | pass | pass on the final netlist, MBIST in 5,134 cycles with both seeded faults found | own checks, run 019 | met |
| Power over the burst | recorded | 78.4 mW at 8.0 ns, 74.5 mW at 8.5 ns | sign-off 019 | recorded |

### Weaknesses and what is not checked

None of the following fails a check.

- DRC runs without the kit's extra rules. Both configurations set
  `[decks] extra_rules = false`, and the sign-off command leaves those rules out
  by itself at a release of over 10,000 cells. They run on one core and took most
  of a 47-minute DRC run on this die. The kit's main and density rules run in full.
- Utilization at the floorplan is 52.58%, 0.08% above the lower edge of the
  floorplan check's 53.0 +/- 0.5%. The faster discriminator is smaller than release
  1.0's, and any further saving of about 3,300 um2 of standard cells would fail the
  check unless the outline, which is fixed, could shrink.
- A command that the link side has already taken, in its output register or on
  the pins, is still lost at `LINK_RESET` without `COMMAND_DROPPED` (interface
  specification, section 4.1; design review E1). The change is defined on the
  core clock domain's view.
- The own mutation run of the revision 1.1 logic (run 013, 17 of 17 killed, one
  mutant proved equal to the RTL with `test_mode` at 0 and test mode resting on an
  argument) was made on the release 1.1 sources and was not repeated on revision
  2.0, which holds the same logic.
- The bench masks `COMMAND_DROPPED` at the two offsets of each command where the
  set edge may meet the read pointer's synchronizer, so the two-flop window itself
  is not checked. The sweep across a command's formation rests on the lane's
  timing depending only on its state after `rst_n` (run 013).
- The rtl check leaves 82 SRAM address inputs unknown in its random runs, because
  six unreset arrays of `lane_sched` are loaded only by a good frame, which random
  link input never forms (run 012). 162 of its 25,276 compare points, in the lane
  arithmetic, rest on 20,000 random cycles and not on a proof. `make equiv`
  proves the whole final netlist equal to the RTL, and `make lane-equiv` proves
  the new L2 to L6 arithmetic equal to release 1.0's.
- Four mutants of the sign-off's draw survive in both grades, of the same kinds as
  in release 1.0 (the metric clamp's compare, the lane clock gate's scan enable,
  an MBIST read enable and an MBIST wait count). They change no output of the RTL
  under any input sequence (runs/009). The lane clock gate's scan enable is caught
  by the scan shift simulation of the netlist.
- The rtl check pairs 23 unpacked arrays by value, not by name (runs/008).
- The antenna check cannot judge the inputs of the bond pad and the two output pad
  cells, whose abstracts carry no gate area. The IR drop leaves out the pads' own
  current, and IOVDD and IOVSS are not analysed.
- The hand-off timing models come from the layout flow's extraction, which reads
  slow-corner setup about 0.14 ns worse than the sign-off's (release 1.1).
- The unit timing of the discriminator (run 017) leaves out clock skew and routed
  parasitics. The chip's sign-off judges the routed layout.

## Hand-off views

`make handoff` builds the views of revision 2.0 from the final database under
`build/baryte/handoff`, and fails when one is missing or empty. The views listed
below were built in the clean clone of run 019, after its sign-off.

| View | File | Make target | Run |
|---|---|---|---|
| GDS with seal ring and fill | `baryte.gds` | `make handoff` (from `make final`) | 019 |
| LEF abstract | `baryte.lef` | `make handoff` | 019 |
| Netlist, without and with supply pins | `baryte.v`, `baryte_pg.v` | `make handoff` | 019 |
| Liberty, slow, typical and fast | `baryte_CORNER.lib` | `make handoff` | 019 |
| SPEF, slow, typical and fast | `baryte_CORNER.spef` | `make handoff` | 019 |
| SDC of func, shift, capture and mbist at 8.0 ns | `sdc/MODE.sdc` | `make handoff` | 019 |
| SDC of func and mbist at 8.5 ns | `sdc/MODE_8p5.sdc` | `make handoff` | 019 |
| Netlist simulations | `build/checks/handoff_sims.txt` | `make handoff-sims` | 019 |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/integration.rst](doc/integration.rst) | Supplies, clocks, reset, test modes, keep-out, hand-off views |
| [doc/pad_order.rst](doc/pad_order.rst) | Pad ring order, pad cells, signals and bond pad centres (generated) |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, in the revision 1.1 change and in the revision 2.0 plan and stage map, their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | Table of the runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, their versions and which runs each step |

## Build and test

The tools needed are the installed synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, ImageMagick and Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the 125 MHz grade's bench, the cases of both grades, the lane arithmetic proof, synthesis, flow through placement at 8.0 ns, equivalence, early sign-off of both grades, floorplan and pad order checks, netlist simulations |
| `make synth` | Synthesis into `build/baryte/synth/baryte.v` |
| `make place` | Floorplan, pads, power grid, scan, placement into `build/baryte/place/` |
| `make final` | Clock trees, routing, the post-route repair stage, fill, seal ring and GDS into `build/baryte/final/` |
| `make bench` | The testbench's twelve runs through `signoff` at 8.5 ns (`make bench-125` at 8.0 ns) |
| `make cases` | Regenerates the cases of both grades into `build/cases` and compares them with `tests/cases` |
| `make signoff` | The layout from a clean checkout to GDS, then the sign-off of each grade followed by its own checks |
| `make lane-equiv` | Proves the lane's L2 to L6 arithmetic equal to release 1.0's for every input |
| `make unit-timing UNIT=lane_discrim` | One lane module synthesized and placed alone at 8.0 ns, with each stage's slack |
| `make worklist` | Failing endpoints of a routed layout at a period, grouped by lane stage and unit |
| `make handoff` | The hand-off views of the final layout |
| `make handoff-sims` | Scan, MBIST and reset simulations of the hand-off netlist |
| `make pad-order` | Regenerates `doc/pad_order.rst` from the final DEF |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model (`--period 8.0` for those of the 125 MHz grade) |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
