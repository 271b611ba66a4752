# Maesteg-FRM

Maesteg-FRM is the multitone IQ frequency-response measurement engine of a
production-test transceiver, one engine per RF port. It plays a sparse
multitone stimulus of 1,024 complex samples into the transmit stream,
averages the loopback from the receive stream coherently over 1 to 1,024
periods, and runs a bank of Goertzel recurrences over the averaged period.
Each tone gives its direct and image response as four 32-bit words, which
firmware reads over the register ring to solve gain, phase and IQ leakage.
The block is one flat level, `maesteg_frm`, in IHP SG13G2 at 142 MHz, with
six Goertzel lanes, about 41,000 logic cells (60,564 placed cells with ties,
buffers, the clock tree and hold cells) and 14 SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout of run `route-1`, commit 82f6b5c (`make picture-units PICTURE_STAGE=6_final`): SRAMs grey, Goertzel lane registers in blues, accumulator red, stimulus green, other logic pale.*

**Status.** The design is not signed off. The RTL is complete at its full
size with six lanes, its testbench passes all twelve runs with mutants and
coverage, and the flow takes it to a routed GDS with no router, antenna or
LVS fault. Sign-off of that layout leaves setup at the slow corner 1.73 ns
short on one path group, DRC markers on one macro seam, and slew,
capacitance, fanout and clock-slew misses. Every open item stands in
`signoff/pending` with its figure. The late change (saturating accumulator)
is not started.

**RTL freeze.** The RTL is frozen at commit efb5df4, with the outline fixed
from its placed, scan-inserted netlist (run `place-outline3`): a core of
2,335.68 x 1,459.08 um in a die of 2,355.84 x 1,481.76 um at 52.04%. Later RTL
changes need a reason from a report, a review finding or a failing test.

## Targets and results

Routed figures come from the sign-off command on the routed database of
commit 82f6b5c (run `route-1` in `runs/runs.csv`, recorded in
`runs/signoff_route1.rst`), with the RTL at its freeze commit efb5df4. The
bench figures come from
`signoff run signoff/maesteg_frm.toml --only lock,design,bench,mutants,coverage`
on the frozen RTL.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Setup at slow after placement (func) | within 5% of the period (-0.35 ns) | -0.052 ns (`place-timing3`) | yes |
| Core clock, setup at slow after routing (func) | 142 MHz, 0.21 ns uncertainty, 5% OCV | -1.731 ns on 125 endpoints (ring read path of `frm_regs`) | no |
| Setup at typical and fast (func) | 0 ns or better | +1.931 ns, +2.937 ns | yes |
| Hold at slow, typical and fast (func) | 0 ns or better, 0.05 ns uncertainty | +0.072, +0.053, +0.026 ns | yes |
| Scan shift, setup and hold (shift) | 50 MHz | +4.893 ns, +0.026 ns | yes |
| Ring clock | 25 MHz, 1 ns uncertainty | met in every mode and corner | yes |
| Port budgets | 2.8 ns streams, 3.5 ns sequencer, 18 ns ring | met; port register skew 0.27 ns | yes |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 163 slew, 80 capacitance and 5 fanout misses at slow | no |
| Clock-pin slew at typical | 150 ps | 413 ps on 13 of 7,621 pins | no |
| Static IR drop | at most 3% per rail | 0.14% | yes |
| Power on the workload | | 33.1 mW | |
| DRC and LVS | clean, no waiver | LVS clean; DRC 5,116 markers on the seam between the accumulator sandwiches | LVS only |
| Routing | Metal1 to Metal5, nothing on TopMetal2 | 0 router violations, 0 antenna violations | yes |
| 48-tone analysis after averaging | at most 16,600 cycles | 16,496 cycles | yes |
| Lanes | 4 to 8, planned 6 | 6 | yes |
| Standard cells | about 33,000 | 41,014 logic cells at synthesis, 60,564 placed with ties, buffers, tree and hold cells | over the estimate |
| SRAM macros | 14 | 14 | yes |
| Outline | 1.6:1 at 52% | 2,335.68 x 1,459.08 um core, 52.04% before the tree | yes |
| Gate-level simulation | every run on both netlists | 24 of 24 | yes |
| Equivalence, RTL match, crossings | | pass | yes |
| Bench runs | all pass | 12 of 12 | yes |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | yes |
| Coverage | 90% of lines and branches | 98.99% lines, 97.92% branches | yes |

## Using the repository

The test command is `make ci`, which is what `.ci/run` runs on every landing.
It runs the sign-off command on the sources (lock, design, the 12 bench runs,
mutants and coverage), the flow through detailed placement with its placement
gate and floorplan check, and the early sign-off of the placed database. It
takes about 15 minutes on 8 cores.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make signoff` | Rebuilds everything from a clean checkout to GDS, runs the whole sign-off and the project's own checks |
| `make synth`, `make floorplan`, `make place`, `make place-detail`, `make place-timing` | Flow stages, each saving its database under `build/flow/` |
| `make check-scan` | Scan shift simulation through all eight chains of the newest database |
| `make check-xprop` | Four-state reset simulation of the RTL in Icarus |
| `make views` | Hand-off views from the routed database: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC of each mode |
| `make power-sources` | Feed points of the static drop, from the floorplan's TopMetal1 straps |
| `make picture-units PICTURE_STAGE=...` | Picture of a saved stage with registers coloured by unit |
| `make picture PICTURE_STAGE=...` | Layout picture of a saved stage |

The project needs these tools, all installed on the build machine and none
copied into the repository:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the `ihp-sg13g2` platform (`$FLOW_HOME`), OpenROAD and Yosys with `read_slang`.
- The IHP SG13G2 PDK with its SRAM macros (`$PDK_ROOT/ihp-sg13g2`).
- Verilator 5.046, Icarus Verilog 13 and KLayout.
- Python 3 for the model (`python3 model/frm_model.py` runs its self-test, `python3 model/gen_cases.py` regenerates `tests/cases/`).

`build/` holds every generated file and is never committed. A release run
starts from an empty `build/`.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `maesteg_frm` |
| `tb/` | Self-checking top-level testbench (12 runs, listed in `design.json`) |
| `model/` | Bit-exact reference model, test-case generator and error table |
| `tests/cases/` | Generated test inputs and expected results |
| `tests/scan/`, `tests/xprop/` | Testbenches of the scan shift and four-state checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Flow configuration and the scripts of each stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Plan, interface, review table and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |

The specification is `doc/plan.rst` (design, arithmetic, floorplan and
clocking) with `doc/interface.rst` (ports, ring protocol, register map and
every outcome that firmware and integration see). `doc/design_review.rst`
keeps the review findings and the test or run that covers each.
