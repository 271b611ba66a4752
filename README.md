# Maesteg-FRM

Maesteg-FRM is the multitone IQ frequency-response measurement engine of a
production-test transceiver, one engine per RF port. It plays a sparse
multitone stimulus of 1,024 complex samples into the transmit stream,
averages the loopback from the receive stream coherently over 1 to 1,024
periods, and runs a bank of Goertzel recurrences over the averaged period.
Each tone gives its direct and image response as four 32-bit words, which
firmware reads over the register ring to solve gain, phase and IQ leakage.
The block is one flat level, `maesteg_frm`, in IHP SG13G2 at 142 MHz, with
six Goertzel lanes, about 41,000 logic cells (62,154 placed cells with ties,
buffers, the clock tree and hold cells) and 14 SRAM macros. Two revisions are
delivered: the base revision, whose accumulator sums wrap, and the saturating
revision of the late change, made by an ECO on the base's routed database.

![Routed layout](doc/layout.png)

*Routed layout of run `route-4m` (`make picture-units PICTURE_STAGE=6_final`), whose database route-6 and route-7 rebuilt exactly: SRAMs grey, Goertzel lane registers in blues, accumulator red, stimulus green, other logic pale.*

![Saturating revision](doc/layout_eco.png)

*The saturating revision of run `route-7` (`flow/picture_units.tcl` and `flow/picture_units.py` of commit 5796326 on route-7's ECO database, as `make picture-units PICTURE_STAGE=6_final FLOW_VARIANT=eco` runs them): the late change's cells in black, drawn 4 um larger than they are, in the two accumulator bands and beside the register file.*

**Release 1.0.** Both revisions are signed off, from one `make signoff` of
commit 393a5ed in a clean clone with an empty `build/` (run `route-7`,
`runs/route7.rst`): SIGNOFF PASS for `signoff/maesteg_frm.toml` (base) and
for `signoff/maesteg_frm_eco.toml` (saturating revision), with the project's
own checks passing: scan, four-state reset and TopMetal2 on both revisions,
the floorplan check on the base (the ECO keeps its outline, pins and
macros, which the frozen check compares), and the ECO's cell count as the
configuration's goal. `signoff run
--release` then gave SIGNOFF PASS for each configuration in the same
checkout (`runs/release_1_0.rst`). `signoff/pending` is empty. The commits
after 393a5ed change records, documents and the unit picture's script only.

The base is identical to route-4m's and route-6's (same `6_final.v`, same
extraction but for its date). The saturating revision is made by an ECO on
that routed database: 306 cells added, none moved, 2 resized, the clock
tree unchanged but for the overflow flag's four new sinks, setup +0.037 ns
at slow. The late change is larger than the specification's expected size
(about 120 gates and one flop): see `doc/plan.rst`, *Late change*.

**RTL freeze.** The RTL was frozen at commit efb5df4, with the outline fixed
from its placed, scan-inserted netlist (run `place-outline3`): a core of
2,335.68 x 1,459.08 um in a die of 2,355.84 x 1,481.76 um. One change
followed at commit 37ed638, a register stage in the ring read path, for the
reason recorded in `runs/signoff_route1.rst`.

## Targets and results

Figures of both revisions come from run `route-7`, `make signoff` of commit
393a5ed from a clean clone: `signoff run signoff/maesteg_frm.toml --record`
on the base and `signoff run signoff/maesteg_frm_eco.toml --record` on the
saturating revision (`runs/route7.rst`). `runs/signoff.csv` holds the main
figures of both, written by those runs; the base's rows did not change from
route-4m's.

| Target | Specification | Base (route-7) | Saturating (eco-route7) | Met |
|---|---|---|---|---|
| Core clock, setup at slow (func) | 142 MHz, 0.21 ns uncertainty, 5% OCV | +0.038 ns | +0.037 ns | yes |
| Setup at typical and fast (func) | 0 ns or better | +2.447, +2.774 ns | +2.426, +2.774 ns | yes |
| Hold at slow, typical and fast | 0 ns or better, 0.05 ns uncertainty | +0.308, +0.179, +0.101 ns | +0.308, +0.180, +0.075 ns | yes |
| Scan shift, setup (shift) | 50 MHz | +3.913 ns | +3.867 ns | yes |
| Ring clock | 25 MHz, 1 ns uncertainty | met in every mode and corner | met | yes |
| Port budgets | 2.8 ns streams, 3.5 ns sequencer, 18 ns ring | met; port register skew 0.245 ns (limit 0.5) | met; 0.244 ns | yes |
| Slew, capacitance, fanout, port buffers | Liberty limits, fanout 8 | met, 0 pins over | met, 0 pins over | yes |
| Clock-pin slew at typical | 150 ps | 92.6 ps | 92.6 ps | yes |
| Static IR drop | at most 3% per rail | 0.134% | 0.134% | yes |
| Power on the workload | | 38.65 mW | 38.81 mW | |
| DRC and LVS | clean, no waiver | 0 DRC markers with the kit's deck; LVS clean | 0 markers; LVS clean | yes |
| Routing | Metal1 to Metal5, nothing on TopMetal2 | 0 router violations, 0 antenna violations; 0 TopMetal2 shapes | the same | yes |
| 48-tone analysis after averaging | at most 16,600 cycles | 16,496 cycles | 16,496 cycles | yes |
| Lanes | 4 to 8, planned 6 | 6 | 6 | yes |
| Standard cells | about 33,000 (limit 66,000) | 41,116 logic cells, 62,154 placed | 41,194 logic cells, 62,462 placed | over the estimate |
| SRAM macros | 14 | 14 | 14 | yes |
| Outline | die area and core aspect of the freeze | 3,490,789 um2, 1.601:1 | unchanged | yes |
| Cells added or moved by the ECO | at most 400 | | 306 added, 0 moved (2 resized) | yes |
| Frozen design | macros, pins, pin order, outline, clock tree but the flag, grid layers | | 0 changes in the kept items (ports, pins, pin order, outline, clock tree but the flag's four sinks, TopVia1 to TopMetal2); placement is not a kept item; the check's figures count 0 of the start database's cells moved or removed | yes |
| Equivalence, RTL match, crossings, structure | | pass | pass, against the resynthesised patched RTL | yes |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | yes |
| Bench runs | all pass | 12 of 12 | 12 of 12 on the patched RTL | yes |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | yes |
| Coverage | 90% of lines and branches | 98.99% lines, 97.92% branches | 99.02% lines, 98.00% branches | yes |
| Scan, four-state reset, floorplan, TopMetal2 | own checks | pass (7,718 of 7,718 flops on chains) | pass (7,722 of 7,722 flops on chains); the floorplan check runs on the base only | yes |

Nothing of either revision is open. Known weaknesses that pass their checks
are listed in `runs/route7.rst` (the base's worst path, an a21o_1 driving
0.269 pF) and in `doc/verification.rst`.


## Using the repository

The test command is `make ci`, which is what `.ci/run` runs on every landing.
It runs the sign-off command on the sources (lock, design, the 12 bench runs,
mutants and coverage), the port comparison against release 1.0's RTL
(`make check-ports`), the flow through detailed placement with its placement
gate and floorplan check, and the early sign-off of the placed database. It
takes about 20 minutes on 8 cores.

| Target | What it does |
|---|---|
| `make ci` | The landing checks above |
| `make signoff` | Rebuilds both revisions from a clean build to GDS, then runs `signoff-base` and the saturating revision's ECO and `signoff-eco` side by side; each sign-off run writes its figures to `runs/signoff.csv` |
| `make signoff-base`, `make signoff-eco` | Views, the sign-off command and the project's own checks of one revision's routed database |
| `make synth`, `make floorplan`, `make place`, `make place-detail`, `make place-timing` | Flow stages, each saving its database under `build/flow/` |
| `make cts`, `make grt`, `make route`, `make finish` | Clock tree, global routing with its repair, detailed routing with three repair rounds on the extracted wires, fill and GDS |
| `make final-timing` | The flow's last timing report, extracted and read per corner in the functional mode |
| `make eco-src`, `make eco-function`, `make eco-xprop` | The saturating revision's patched sources, its bench, mutants and coverage, and its four-state check |
| `make eco-synth`, `make eco` | Synthesis of the patched RTL, and the ECO on the base's routed database (`FLOW_VARIANT=eco`) |
| `make check-scan` | Scan shift simulation through all eight chains of a database, with the count of flops on chains |
| `make check-xprop` | Four-state reset simulation of the RTL in Icarus |
| `make check-ports` | Every bench run on the RTL of release 1.0 and on `rtl/` in Verilator, with each output port compared in every core and ring cycle (about a minute on 3 threads) |
| `make check-tm2`, `make check-tm2-bad` | TopMetal2 spacing (TM2.bR) on a GDS, and the same check seen to fail on a copy with two close lines |
| `make views` | Hand-off views of a revision (`FLOW_VARIANT=base` or `eco`): GDS, LEF, Liberty at slow and fast, netlist, SPEF per corner, SDC of each mode |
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
| `eco/` | The late change: RTL, model and bench patches, its ECO stage and make targets |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Flow configuration and the scripts of each stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration of each revision, locked limits and the pending list |
| `doc/` | Plan, interface, review table and integration notes |
| `runs/` | Table of runs and the record of each run that decided something |

The specification is `doc/plan.rst` (design, arithmetic, floorplan and
clocking) with `doc/interface.rst` (ports, ring protocol, register map and
every outcome that firmware and integration see). `doc/design_review.rst`
keeps the review findings and the test or run that covers each.
