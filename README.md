# Baryte-TRK

Baryte-TRK is the carrier tracking chip of a high-altitude space GNSS receiver.
It takes 1 ms prompt correlations of 32 channels from a correlator over an 8-bit
link, tracks each channel's carrier phase with a Kalman filter whose branches
carry both hypotheses of every data bit, keeps the best survivors at each bit
boundary, decides the bits by a 32-deep traceback, and returns phase, frequency
and decided bits on a second 8-bit link. It is built in IHP SG13G2 with a pad
ring, runs at 117.6 MHz or, in its 125 MHz speed grade, at 125 MHz, and holds nine
SRAMs.

![Final layout](doc/layout.png)

## Status

Revision 2.0 is a new base-layer revision. It holds the change of release 1.1 in
its sources: `COMMAND_DROPPED` is set when `LINK_RESET` meets commands still held
on the core side. ID reads 0x42540204 (bits 31:8 0x425402, metal revision 0). Its
one layout is sold in two speed grades, each judged by its own configuration,
`signoff/baryte.toml` with `clk` at 8.5 ns and `signoff/baryte_125.toml` at 8.0 ns.
Both include `signoff/baryte_common.toml`, which holds the settings they share. The
cases whose outcome depends on the clock period have a folder of their own for
8.0 ns (`tests/cases/NAME_125`), and the others serve both grades.

Release 1.0 is the design of commit 4fd9aef, and release 1.1, a metal-only ECO of
its layout, that of commit acafd30. Both were signed off (runs 011 and 014). The
figures below come from the sign-off of release 1.1 in run 014
(runs/014-release-1.1.rst) unless the row names another run. The layout picture
is the ECO's final DEF drawn by `flow/picture.tcl`, reduced to 640 pixels.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func, shift, capture and mbist, slow and fast corners, 5% OCV | no violation at 8.5 ns, nothing given away against 1.0 | +0.328 ns worst slack (func, slow), as 1.0 | sign-off 014 | met |
| Hold, every mode, slow and fast | no violation, nothing given away against 1.0 | +0.139 ns worst slack, as 1.0 | sign-off 014 | met |
| Paths through the new logic, every mode, slow and fast | no violation | setup +3.88 ns (func and mbist, slow), hold +0.35 ns (fast) | run 013 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,274 cycles | bench `+test=workload` | met |
| Static IR drop per rail at 1.25 x burst power | at most 2% (1.6% at burst power) | VDD 0.571%, VSS 0.485% (0.456% and 0.388% at 75.9 mW) | sign-off 014, `make ir-figures` | met |
| Antenna violations | 0 | 0 | sign-off 014 | met |
| DRC on the final GDS, density included | clean | clean | sign-off 014 | met |
| LVS on the final GDS | clean | 26 of 26 items | sign-off 014 | met |
| ECO: cells added, removed, moved, resized | 0 each | 0 each | sign-off 014, frozen | met |
| ECO: frozen ports, pins, pin order, outline, placement, base layers, clock tree, TopMetal1, TopMetal2 | unchanged | 9 of 9 unchanged | sign-off 014, frozen | met |
| ECO: nets rerouted | recorded | 23 | sign-off 014 | recorded |
| ECO: masks changed | recorded | Via1 to Via4, Metal2 to Metal5 and their fill | run 013 | recorded |
| Planned size | at most 1.5 x 43,500 cells | 41,028 logic cells in the patched synthesis (43,562 with buffers and ties) | sign-off 014 | met |
| Die area | at most 7,746,000 um2 | 7,745,089 um2 (2,783 um square) | sign-off 014 | met |
| Spare cells | about 2% of cell area, 250 um | 7 gates used in group 22; 1.83% left, all 48 groups with free gates, worst register 209 um | run 013 | met |
| Decap | 60% of empty row space | 65.8%, as 1.0 | `make figures`, run 014 | met |
| Keep-out, pad order, macro orientation, scan chains | as planned | all checks pass on the ECO's final layout, 8 chains of 937 or 938 flops | floorplan check, run 014 | met |
| Testbench, gate-level runs | pass | 12 of 12 runs on the patched RTL, 24 of 24 netlist runs | sign-off 014 | met |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off 014 | met |
| Mutants of the new logic | every one killed | 17 of 17 killed, 1 proved equivalent in operation | run 013 | see weaknesses |
| Line and branch coverage | 90% | 6 of 6 items, as 1.0 | sign-off 014 | met |
| Equivalence, RTL match, crossings | proved, clean | ECO netlist proved equal to the patched synthesis and to the patched RTL; crossings clean | sign-off 014, run 013 | met |
| Scan shift, MBIST, reset X check | pass | pass on the ECO's final netlist | own checks, run 014 | met |

Known weaknesses, none of which fails a check:

- A command that the link side has already taken, in its output register or on
  the pins, is still lost at `LINK_RESET` without `COMMAND_DROPPED` (interface
  specification, section 4.1; design review E1). The change is defined on the
  core clock domain's view.
- One mutant of the new logic, which drops `!link_reset` from the rising edge,
  changes no output. It was proved equal to the release 1.1 RTL with `test_mode`
  at 0; test mode rests on an argument (run 013).
- The bench masks `COMMAND_DROPPED` at the two offsets of each command where the
  set edge may meet the read pointer's synchronizer, so the two-flop window itself
  is not checked. The sweep across a command's formation rests on the lane's
  timing depending only on its state after `rst_n` (run 013).
- The rtl check leaves 82 SRAM address inputs unknown in its random runs, because
  six unreset arrays of `lane_sched` are loaded only by a good frame, which random
  link input never forms. The proof covers them, and no enabled access has an
  unknown address (run 012). The same probe hit the metric saturation assertion of
  `survivor_select` with random full-scale samples, the limit on metric spread
  known since release 1.0.
- Four mutants of the sign-off's draw survive, as in release 1.0. They change no
  output of the RTL under any input sequence (runs/009). One of them, the lane
  clock gate's scan enable, is caught by the scan shift simulation of the netlist.
- The rtl check pairs 23 unpacked arrays by value, not by name (runs/008).
- The antenna check cannot judge the inputs of the bond pad and the two output pad
  cells, whose abstracts carry no gate area. The IR drop leaves out the pads' own
  current, and IOVDD and IOVSS are not analysed.
- The hand-off timing models come from the layout flow's extraction, which reads
  slow-corner setup about 0.14 ns worse than the sign-off's.

## Hand-off views

`make handoff` builds the views from the final database under
`build/baryte/handoff`, and fails when one is missing or empty. The views of
release 1.1 were built in the clean clone of run 014, after its sign-off, and those
of release 1.0 are recorded in run 011.

| View | File | Make target | Run |
|---|---|---|---|
| GDS with seal ring and fill | `baryte.gds` | `make handoff` (from `make final`) | 014 |
| LEF abstract | `baryte.lef` | `make handoff` | 014 |
| Netlist, without and with supply pins | `baryte.v`, `baryte_pg.v` | `make handoff` | 014 |
| Liberty, slow, typical and fast | `baryte_CORNER.lib` | `make handoff` | 014 |
| SPEF, slow, typical and fast | `baryte_CORNER.spef` | `make handoff` | 014 |
| SDC of func, shift, capture and mbist | `sdc/MODE.sdc` | `make handoff` | 014 |
| Netlist simulations | `build/checks/handoff_sims.txt` | `make handoff-sims` | 014 |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/integration.rst](doc/integration.rst) | Supplies, clocks, reset, test modes, keep-out, hand-off views |
| [doc/pad_order.rst](doc/pad_order.rst) | Pad ring order, pad cells, signals and bond pad centres (generated) |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and in the revision 1.1 change, their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | Table of the runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, their versions and which runs each step |

## Build and test

The tools needed are the installed synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, ImageMagick and Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the 125 MHz grade's bench, the cases of both grades, synthesis, flow through placement, equivalence, early sign-off, floorplan and pad order checks, netlist simulations |
| `make synth` | Synthesis into `build/baryte/synth/baryte.v` |
| `make place` | Floorplan, pads, power grid, scan, placement into `build/baryte/place/` |
| `make final` | Clock trees, routing, the post-route repair stage, fill, seal ring and GDS into `build/baryte/final/` |
| `make bench` | The testbench's twelve runs through `signoff` at 8.5 ns (`make bench-125` at 8.0 ns) |
| `make cases` | Regenerates the cases of both grades into `build/cases` and compares them with `tests/cases` |
| `make signoff` | The layout from a clean checkout to GDS, then the sign-off of each grade followed by its own checks |
| `make handoff` | The hand-off views of the final layout |
| `make handoff-sims` | Scan, MBIST and reset simulations of the hand-off netlist |
| `make pad-order` | Regenerates `doc/pad_order.rst` from the final DEF |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model (`--period 8.0` for those of the 125 MHz grade) |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
