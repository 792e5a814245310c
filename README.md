# Baryte-TRK

Baryte-TRK is the carrier tracking chip of a high-altitude space GNSS receiver.
It takes 1 ms prompt correlations of 32 channels from a correlator over an 8-bit
link, tracks each channel's carrier phase with a Kalman filter whose branches
carry both hypotheses of every data bit, keeps the best survivors at each bit
boundary, decides the bits by a 32-deep traceback, and returns phase, frequency
and decided bits on a second 8-bit link. It is built in IHP SG13G2 with a pad
ring, runs at 117.6 MHz, and holds nine SRAMs.

![Final layout](doc/layout.png)

## Status

Release 1.0 is the design of commit 4fd9aef. `make signoff` on that commit, in a
fresh clone with an empty build folder, rebuilt the netlist, layout and GDS and
ended in **SIGNOFF PASS** at level `baryte`, with 29 checks passed and the
project's own checks passing (run 010). The release run on the same layout,
`signoff run signoff/baryte.toml --release`, also ended in SIGNOFF PASS, with 30
checks passed and nothing open (run 011).
`signoff/pending` is empty. The RTL has been frozen since commit 959838a
(`SURVIVORS` = 4). Later commits change only documents and run records. The
figures below come from sign-off run 010 (runs/010-closure-signoff.rst) unless
the row names another run, and the layout picture is that run's final DEF drawn
by `flow/picture.tcl` and reduced to 640 pixels with ImageMagick.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in func, shift, capture and mbist, slow and fast corners, 5% OCV | no violation at 8.5 ns | +0.328 ns worst slack (func, slow) | sign-off 010 | met |
| Hold, every mode, slow and fast | no violation | +0.139 ns worst slack | sign-off 010 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,274 cycles | bench `+test=workload` | met |
| Static IR drop per rail at 1.25 x burst power | at most 2% (1.6% at burst power) | VDD 0.571%, VSS 0.485% (0.456% and 0.388% at 75.9 mW) | sign-off 010, `make ir-figures` | met |
| Antenna violations | 0 | 0 | sign-off 010 | met |
| DRC on the final GDS, density included | clean | clean | sign-off 010 | met |
| LVS on the final GDS | clean | 26 of 26 items | sign-off 010 | met |
| Planned size | at most 1.5 x 43,500 cells | 40,889 logic cells (43,528 with buffers and ties) | sign-off 010 | met |
| Die area | at most 7,746,000 um2 | 7,745,089 um2 (2,783 um square) | sign-off 010 | met |
| Spare cells | about 2% of cell area, 250 um | 48 groups of 28 cells, 1.84%, worst register 209 um | `make figures`, run 010 | met |
| Decap | 60% of empty row space | 65.8% | `make figures`, run 010 | met |
| Keep-out, pad order, macro orientation, scan chains | as planned | all checks pass, 8 chains of 937 or 938 flops | `make check-floorplan`, run 010 | met |
| Testbench, gate-level runs | pass | 12 of 12 runs, 24 of 24 netlist runs | sign-off 010 | met |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off 010, runs/009 | met |
| Line and branch coverage | 90% | 99.4% and 99.2% | sign-off 010 | met |
| Equivalence, RTL match, crossings | proved, clean | proved; 7,302 of 7,517 registers proved, 215 points on random runs | sign-off 010, runs/008 | met |
| Scan shift, MBIST, reset X check | pass | pass on the final netlist | `make own-checks`, run 010 | met |

Known weaknesses, none of which fails a check:

- Four mutants of the sign-off's draw survive. They change no output of the RTL
  under any input sequence (runs/009). One of them, the lane clock gate's scan
  enable, is caught by the scan shift simulation of the netlist.
- The rtl check pairs 23 unpacked arrays by value, not by name, because it numbers
  their elements the other way round from synthesis (runs/008). `make equiv`
  proves the whole final netlist equal to the RTL from reset.
- The antenna check cannot judge the inputs of the bond pad and the two output pad
  cells, whose abstracts carry no gate area. The IR drop leaves out the pads' own
  current, and IOVDD and IOVSS are not analysed.
- The hand-off timing models come from the layout flow's extraction, which reads
  slow-corner setup about 0.14 ns worse than the sign-off's.

## Hand-off views

`make handoff` builds the views from the final routed database of `make signoff`
under `build/baryte/handoff`, and fails when one is missing or empty. The views of
release 1.0 were built in the clean clone of run 010, after its sign-off, and are recorded in run 011.

| View | File | Make target | Run |
|---|---|---|---|
| GDS with seal ring and fill | `baryte.gds` | `make handoff` (from `make final`) | 010 |
| LEF abstract | `baryte.lef` | `make handoff` | 011 |
| Netlist, without and with supply pins | `baryte.v`, `baryte_pg.v` | `make handoff` | 011 |
| Liberty, slow, typical and fast | `baryte_CORNER.lib` | `make handoff` | 011 |
| SPEF, slow, typical and fast | `baryte_CORNER.spef` | `make handoff` | 011 |
| SDC of func, shift, capture and mbist | `sdc/MODE.sdc` | `make handoff` | 011 |
| Netlist simulations | `build/checks/handoff_sims.txt` | `make handoff-sims` | 011 |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/integration.rst](doc/integration.rst) | Supplies, clocks, reset, test modes, keep-out, hand-off views |
| [doc/pad_order.rst](doc/pad_order.rst) | Pad ring order, pad cells, signals and bond pad centres (generated) |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | Table of the runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, their versions and which runs each step |

## Build and test

The tools needed are the installed synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, ImageMagick and Python 3, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage, mutants, synthesis, flow through placement, equivalence, early sign-off, floorplan and pad order checks, netlist simulations |
| `make synth` | Synthesis into `build/baryte/synth/baryte.v` |
| `make place` | Floorplan, pads, power grid, scan, placement into `build/baryte/place/` |
| `make final` | Clock trees, routing, the ECO stage, fill, seal ring and GDS into `build/baryte/final/` |
| `make bench` | The testbench's twelve runs through `signoff` |
| `make signoff` | The layout from a clean checkout to GDS, the whole sign-off and the own checks |
| `make handoff` | The hand-off views of the final layout |
| `make handoff-sims` | Scan, MBIST and reset simulations of the hand-off netlist |
| `make pad-order` | Regenerates `doc/pad_order.rst` from the final DEF |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
