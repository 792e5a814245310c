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

Release 3.0 is a new base-layer revision that lowers the burst power of the
125 MHz grade from release 2.0's 78.4 mW to 60.6 mW, against a limit of 70.5 mW,
by clock gating the register banks that hold their value in most burst cycles
(117 new gates in front of 3,033 registers, hold multiplexers removed). The
function at the ports, both speed grades and every other target are those of
release 2.0, and ID reads 0x42540304. The die, pad ring and pad order of release
1.0 are kept, so the part stays pin compatible. Removing the hold multiplexers
took the standard cells below the utilization window of the 1.0 core, so the core
was resized by release 1.0's rule to 53.02% and centred in the same die. Release
3.0 is the design of commit a863730.

`make signoff` on commit a863730, in a fresh clone with an empty build folder,
rebuilt the layout and ended in **SIGNOFF PASS** for both configurations
(`signoff/baryte_125.toml` at 8.0 ns with the power goal, `signoff/baryte.toml` at
8.5 ns), with the floorplan check and the project's own checks passing in both
grades (run 023). The release run of the 125 MHz grade, `signoff run
signoff/baryte_125.toml --release`, run in the same clone with the committed
record, ended in SIGNOFF PASS with 30 checks passed and nothing open, the record
check finding all 18 figures within 2% of `runs/signoff.csv`. `make handoff` built
the 16 views and `make handoff-sims` passed on the hand-off netlist. `tb/pending`
is empty. Later commits hold the
sign-off record, run records and documents only.

The layout picture is the final DEF of revision 3.0 drawn by `flow/picture.tcl`,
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

Release 1.1 was a metal ECO whose RTL, model and case changes were patches in
`eco/1.1`, applied by `tools/eco.mk` to a copy of the 1.0 sources, with its own
configuration `signoff/baryte_eco1.toml`. Revision 2.0 holds those changes in its
sources, so the patches no longer apply on main, and the three left main after
commit b0b0171. They stand unchanged at commit acafd30, which rebuilds release 1.1.

### Targets

The figures below come from the sign-off of commit a863730 from a clean checkout
in run 023 (runs/023-release-3.0.rst), unless the row names another run. Release
2.0's figures are those of run 019.

| Target | Required | Measured | Release 2.0 | Run | State |
|---|---|---|---|---|---|
| Burst power, 125 MHz grade | at most 70.5 mW | 60.63 mW (registers 28.36, clock 10.06, pads 10.91, logic 8.50, SRAMs 2.81) | 78.45 mW | sign-off 023, `baryte_125` | met |
| Burst power, 117.6 MHz grade | recorded | 57.66 mW | 74.48 mW | sign-off 023, `baryte` | recorded |
| Core clock setup, 125 MHz grade, func, shift, capture and mbist, slow, typical and fast, 5% OCV | no violation at 8.0 ns | +0.537 ns (func and mbist, slow, lane L2 rotate) | +0.530 ns | sign-off 023, `baryte_125` | met |
| Core clock setup, 117.6 MHz grade, every mode and corner | no violation at 8.5 ns | +1.037 ns (the same path) | +1.030 ns | sign-off 023, `baryte` | met |
| Hold, every mode and corner, both grades | no violation | +0.139 ns (shift, func and capture, fast, lane filter to `u_ctx0` data input) | +0.129 ns | sign-off 023 | met |
| Clock gate enables and SRAM inputs at 8.0 ns | no violation | enable setup +2.354 ns, enable hold +0.403 ns, SRAM input hold +0.393 ns slow and +0.139 ns fast | n/a | `make gating-timing`, run 023 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,276 cycles at 8.0 ns, 5,274 at 8.5 ns | the same | bench run `+test=workload` at each period | met |
| Static IR drop per rail at 1.25 x the 125 MHz burst power | at most 2% (1.6% at burst power) | VDD 0.605%, VSS 0.409% (0.484% and 0.328% at 60.6 mW) | 0.643%, 0.503% | sign-off 023, `make ir-figures` | met |
| Antenna violations | 0 | 0 | 0 | sign-off 023 | met |
| DRC on the final GDS, density included | clean | clean, without the kit's extra rules | clean | sign-off 023 | met |
| LVS on the final GDS | clean | 26 of 26 items | 26 of 26 | sign-off 023 | met |
| Planned size | at most 1.5 x 43,500 cells | 34,622 cells in synthesis (33,135 logic) | 41,593 | sign-off 023 | met |
| Die area and pad order of release 1.0 | at most 7,746,000 um2, pin compatible | 7,745,089 um2 (2,783 um square), pad order held to the pad order document | the same | sign-off 023, floorplan check | met |
| Utilization at the floorplan | 53.0 +/- 0.5% | 53.02% (732,921 um2 of standard cells after scan swap on the resized 1,984.32 x 1,984.50 um core) | 52.58% | floorplan check, runs 022 and 023 | met |
| Spare cells | about 2% of cell area, 250 um | 1.87% in 46 groups, worst register 213 um | 1.89%, 211 um | own checks, run 023 | met |
| Decap | 60% of empty row space | 67.0% | 65.6% | own checks, run 023 | met |
| Keep-out, macro orientation, scan chains | as planned | all checks pass, 8 chains of 936 flops, every gated register on a chain | the same | floorplan check, run 023 | met |
| Testbench, gate-level runs | pass in both grades | 12 of 12 runs at 8.5 ns and at 8.0 ns, 24 of 24 netlist runs in each | the same | sign-off 023 | met |
| MBIST start refused, MBIST restart | pass | `mbist_refuse` and `mbist_restart` on the RTL and the final netlist at both periods | n/a | `make bench-extra`, run 023 | met |
| Mutants | 85% of 30, 70% of 20, in both grades | 29 of 30, 18 of 20 in each | 28 of 30, 18 of 20 | sign-off 023 | met |
| Line and branch coverage | 90% | 99.42% lines in both grades, 99.20% branches at 8.5 ns and 99.33% at 8.0 ns | 99.42%, 99.21% and 99.34% | sign-off 023 | met |
| Equivalence, RTL match, crossings | proved, clean | equiv and rtl pass, crossings clean at both periods, `make equiv` proves the final netlist equal to the RTL, `make lane-equiv` the lane equal to release 1.0's | the same | sign-off 023 | met |
| Scan shift, MBIST at 8.0 ns, reset X check | pass | pass on the final netlist; MBIST in 5,134 cycles with both seeded faults found and the macro enables low over every guard cycle; all 118 gate enables known after reset | the same without gates | own checks, run 023 | met |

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
  exact start, which the RTL gives (5,130) but the interface specification does
  not state; a change of the run by more than four cycles fails the case. Its first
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
- A command that the link side has already taken, in its output register or on
  the pins, is still lost at `LINK_RESET` without `COMMAND_DROPPED` (interface
  specification, section 4.1; design review E1).
- The own mutation run of the revision 1.1 logic (run 013) was made on the release
  1.1 sources and was not repeated on revisions 2.0 and 3.0, which hold the same
  logic.
- The bench masks `COMMAND_DROPPED` at the two offsets of each command where the
  set edge may meet the read pointer's synchronizer, so the two-flop window itself
  is not checked (run 013).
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

## Hand-off views

`make handoff` builds the views of revision 3.0 from the final database under
`build/baryte/handoff`, and fails when one is missing or empty. The views listed
below were built in the clean clone of run 023, after its sign-off.

| View | File | Make target | Run |
|---|---|---|---|
| GDS with seal ring and fill | `baryte.gds` | `make handoff` (from `make final`) | 023 |
| LEF abstract | `baryte.lef` | `make handoff` | 023 |
| Netlist, without and with supply pins | `baryte.v`, `baryte_pg.v` | `make handoff` | 023 |
| Liberty, slow, typical and fast | `baryte_CORNER.lib` | `make handoff` | 023 |
| SPEF, slow, typical and fast | `baryte_CORNER.spef` | `make handoff` | 023 |
| SDC of func, shift, capture and mbist at 8.0 ns | `sdc/MODE.sdc` | `make handoff` | 023 |
| SDC of func and mbist at 8.5 ns | `sdc/MODE_8p5.sdc` | `make handoff` | 023 |
| Netlist simulations | `build/checks/handoff_sims.txt` | `make handoff-sims` | 023 |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/integration.rst](doc/integration.rst) | Supplies, clocks, reset, test modes, keep-out, hand-off views |
| [doc/pad_order.rst](doc/pad_order.rst) | Pad ring order, pad cells, signals and bond pad centres (generated) |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, in the revision 1.1 change, in the revision 2.0 plan and stage map and in the revision 3.0 plan and power section, their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | Table of the runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, their versions and which runs each step |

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
| `make signoff` | The layout from a clean checkout to GDS, then the sign-off of each grade followed by its own checks |
| `make lane-equiv` | Proves the lane's L2 to L6 arithmetic equal to release 1.0's for every input |
| `make unit-timing UNIT=lane_discrim` | One lane module synthesized and placed alone at 8.0 ns, with each stage's slack |
| `make worklist` | Failing endpoints of a routed layout at a period, grouped by lane stage and unit |
| `make power-breakdown` | Burst power of the sign-off runs by group, unit and register bank, with the banks ranked for clock gating |
| `make gating-timing` | Enable setup and hold at every clock gate and hold at the SRAM inputs, func and mbist, slow and fast |
| `make bench-extra` | The MBIST refusal and restart cases on the RTL and a netlist at both periods |
| `make handoff` | The hand-off views of the final layout |
| `make handoff-sims` | Scan, MBIST and reset simulations of the hand-off netlist |
| `make pad-order` | Regenerates `doc/pad_order.rst` from the final DEF |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model (`--period 8.0` for those of the 125 MHz grade) |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
