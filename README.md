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

The design is not signed off. It has been taken to a GDS with seal ring and fill,
and the whole sign-off ran on it. The last run (`make signoff` on commit 7eeafda)
ended in SIGNOFF OPEN: 29 checks passed, and DRC is open with 4 fill density
markers over the lane, listed in `signoff/pending`; the project's own checks all
passed. The RTL is frozen at commit 959838a
(`SURVIVORS` = 4); later changes go in as ECOs. The figures below come from
sign-off run 005 (runs/005-first-signoff.rst) on the layout of commit 0c0bf4f,
unless the row names another run. The layout picture is drawn by
`flow/picture.tcl` from that run's final DEF and reduced to 640 pixels.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup in every mode, slow corner with 5% OCV | no violation at 8.5 ns | +0.328 ns worst slack | sign-off 005 | met |
| Hold, slow and fast | no violation | +0.068 ns worst slack | sign-off 005 | met |
| Burst of 32 windows | at most 11,760 cycles | 5,274 cycles | bench `+test=workload` | met |
| Static IR drop | at most 1.6% at burst power | 0.46% at 75.9 mW | sign-off 005 | met |
| Antenna violations | 0 | 0 | sign-off 005 | met |
| DRC on the final GDS | clean | 14 markers, all fill density (Metal2 global 33.6% against 35%, 800 um windows under 25%) | sign-off 005 | open |
| DRC after the fill change | clean | 4 markers: Metal2 global 34.5%, 2 Metal2 and 1 Metal3 window under 25% | second run of 005 | open |
| LVS on the final GDS | clean | 26 of 26 items | sign-off 005 | met |
| Spare cells | about 2% of cell area, 250 um | 1.84%, worst register 209 um | `make figures` | met |
| Decap | 60% of empty row space | 62.0% | `make figures` | met |
| Utilization at floorplan | 53% | 53.0% (56.2% routed) | `make check-floorplan` | met |
| Keep-out, pad order, macro orientation, scan chains | as planned | all checks pass, 8 chains of 937 or 938 flops | `make check-floorplan` | met |
| Cell count | about 31,000 | 40,889 logic cells (43,528 with buffers and ties) | sign-off 005, runs/001 | 32% over, open |
| Testbench, gate-level runs | pass | 12 of 12 runs, 24 of 24 netlist runs | sign-off 005 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off 005, runs/003 | met |
| Line and branch coverage | 90% | 99.4% and 99.2% | sign-off 005 | met |
| Equivalence and crossings | proved, clean | proved, 13 of 13 items | sign-off 005, `make equiv` | met |
| Scan shift, MBIST, reset X check | pass | pass on the final netlist | `make own-checks` | met |

Open items and their reasons are listed in `signoff/pending`. The locked cell limit
of 62,000 is read by the sign-off as the planned size, which allows 93,000 cells,
looser than the requirements' 31,000. `make cells-check` holds the netlist to
46,500 meanwhile. Known weaknesses: LINK_RESET is not swept across a command being
sent on `cmd_out`; two test-mode pins (the SPI clock multiplexer's test input and
the lane clock gate's scan enable) are covered by no bench run; the equivalence of
the final netlist with the RTL rests, for the registers that synthesis joined, on
the project's own proof and on random cycles in the sign-off.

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
