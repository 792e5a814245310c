# Baryte-TRK

Baryte-TRK is the carrier tracking chip of a high-altitude space GNSS receiver.
It takes 1 ms prompt correlations of 32 channels from a correlator over an 8-bit
link, tracks each channel's carrier phase with a Kalman filter whose branches
carry both hypotheses of every data bit, keeps the best survivors at each bit
boundary, decides the bits by a 32-deep traceback, and returns phase, frequency
and decided bits on a second 8-bit link. It is built in IHP SG13G2 with a pad
ring, runs at 117.6 MHz, and holds nine SRAMs.

![Placed layout](doc/layout.png)

## Status

The design is not signed off. It is synthesized and placed at full size on the
planned floorplan. Clock trees, routing, GDS and the full sign-off run are the next
stage. The figures below come from the runs named, on commit 5eed80f
(`SURVIVORS` = 4).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 8.5 ns | placed setup slack of `clk` +0.33 ns, slow corner, 5% OCV, ideal clocks | `make place` | met at placement |
| Burst of 32 windows | at most 11,760 cycles | 5,274 cycles | bench `+test=workload` | met |
| Cell count | about 31,000 | 40,879 logic cells (43,453 with buffers and ties) | `make synth`, runs/001 | 32% over, open |
| Testbench | 12 runs pass | 12 of 12 | `make bench` | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants`, runs/003 | met |
| Line and branch coverage | 90% | 99.4% lines, 99.1% branches | `signoff --only coverage`, runs/003 | met |
| Equivalence, placed netlist to RTL | proved | proved | `make equiv` | met |
| Utilization at floorplan | 53% | 53.0% | `make check-floorplan` | met |
| Keep-out, pad order, macro orientation, scan chains | as planned | 8 chains of 937 or 938 flops, all checks pass | `make check-floorplan` | met |
| Setup and hold, every mode, slow and fast | no violation | not routed yet | | open |
| Static IR drop | at most 1.6% at burst power | not measured yet | | open |
| Antenna violations | 0 | not routed yet | | open |
| Fill density, DRC, LVS | clean | no GDS yet | | open |
| Spare cells | about 2% of cell area, 250 um | not inserted yet | | open |
| Decap | 60% of empty row space | not inserted yet | | open |

Open items and their reasons are listed in `signoff/pending`. The locked cell limit
of 62,000 is read by the sign-off as the planned size, which allows 93,000 cells,
looser than the requirements' 31,000. `make cells-check` holds the netlist to
46,500 meanwhile.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: units, lane arithmetic, selection, memories, clocks, budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, frame and command formats, SPI registers, resets, contention |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and covering tests |
| [runs/README.rst](runs/README.rst) | Table of the runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, their versions and which runs each step |

## Build and test

The tools needed are the installed synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD and KLayout, Python 3, and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, synthesis, flow through placement, equivalence, early sign-off, floorplan check |
| `make synth` | Synthesis into `build/baryte/synth/baryte.v` |
| `make place` | Floorplan, pads, power grid, scan, placement into `build/baryte/place/` |
| `make bench` | The testbench's twelve runs through `signoff` |
| `make signoff` | Every level from a clean checkout to GDS and the whole sign-off |
| `python3 model/gen_cases.py` | Regenerates the bench cases from the reference model |

`build/` is not committed. Make it a link to a folder under `/var/cache` on a
work machine, so that a fresh clone starts empty.
