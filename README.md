# Maesteg-FRM

Maesteg-FRM is the multitone IQ frequency-response measurement engine of a
production-test transceiver, one engine per RF port. It plays a sparse
multitone stimulus of 1,024 complex samples into the transmit stream,
averages the loopback from the receive stream coherently over 1 to 1,024
periods, and runs a bank of Goertzel recurrences over the averaged period.
Each tone gives its direct and image response as four 32-bit words, which
firmware reads over the register ring to solve gain, phase and IQ leakage.
The block is one flat level, `maesteg_frm`, in IHP SG13G2. Release 1.1 is
signed off at 142 MHz, and release 1.2 is the 160 MHz speed grade. The
head is not signed off: no layout of its flow has reached sign-off. Its
last complete run, `route-20`, fails the project's own antenna check, and
its last layout, `route-21`, misses setup by 0.008 ns in the base and was
stopped before sign-off (below).
It has six Goertzel lanes, 45,248 logic cells in release 1.2's base (64,489
placed cells with ties, buffers, the clock tree and hold cells; 40,973 and
63,212 in release 1.1) and 14 SRAM macros. Two revisions are
delivered: the base revision, whose accumulator sums wrap, and the saturating
revision of the late change, made by an ECO on the base's routed database.

![Routed layout](doc/layout.png)

*Routed layout of release 1.1, run `route-12`'s base (`make picture-units PICTURE_STAGE=6_final`; byte for byte the picture of route-10 and route-11, whose DEF it has): SRAMs grey, Goertzel lane registers in blues, accumulator red, stimulus green, other logic pale.*

![Saturating revision](doc/layout_eco.png)

*The saturating revision of run `route-12` (`make picture-units PICTURE_STAGE=6_final FLOW_VARIANT=eco`): the late change's cells in black, drawn 4 um larger than they are, in the two accumulator bands and beside the register file.*

**Release 1.2, the 160 MHz speed grade.** Release 1.2 is the same die,
pins, pin order, SRAMs, function and port budgets as release 1.1, with
`core_clk` at 6.25 ns, under the locked limits of release 1.2. Its clock
tree is built by the flow's own script (`doc/plan.rst`, *Speed grade of 160
MHz*): each clock gate is cloned for groups of up to 16 registers, fed
through `buf_2` leaves of up to 8, with four equal levels above and no delay
buffers or dummy loads. Its figures come from run `route-17`
(`runs/route17.rst`): one `make signoff` of commit 46008fa in a clean clone
with an empty build folder, which built both revisions, the saturating one
with the ECO's fix stage (`make eco-fix`). Both revisions give SIGNOFF
PASS with `--record` and then with `--release` at 6.25 ns, with setup
+0.011 ns at slow in each, and 25.12 mW (base) and 25.20 mW (saturating
revision) on the workload against the goal of 29.0 mW (release 1.1: 20.04
mW at 142 MHz). The project's own checks pass on both. Route-17 repeats
route-16 (`runs/route16.rst`) byte for byte in both revisions' netlists and
DEF and in `runs/signoff.csv`. Release 1.2 is rebuilt from commit
4593e02.

**The head: not signed off.** The head's RTL and flow differ from release
1.2's. The sequencer takes a start that arrives up to two port cycles
before a `seq_done` with two measurements outstanding, as the interface
states (release 1.2 drops a start two cycles before). Its last run that
reached sign-off is `route-20` (`runs/route20.rst`): one `make signoff` of commit 8609c89 in
a clean clone with an empty build folder, which built both revisions. Both
give SIGNOFF PASS with `--record` and `--release` at 6.25 ns, but `make
signoff` ends with an error, because the project's antenna check (`make
check-antenna`) fails on both revisions on one standard-cell gate at 200.01
against the kit's 200. The head's flow has three mends since:

- The antenna stage (`flow/antenna_gates.tcl`, in `make route` and `make
  eco`) adds every gate input's own ratio (a cell's Metal1 pin, an SRAM's
  ANTENNAMAXAREACAR) to the flow's count and puts a diode by each pin
  within 10% of the rule.
- The tree builder (`flow/clock_build.tcl`) gives each side of a cut along
  a macro row the parts it needs, so no level-3 net straddles a row.
- The base's routing ends with a fix stage (`make route-fix`, after the
  antenna stage): `eco/fix.tcl`, which the saturating revision already runs
  after its ECO, buffers the slowest stage of each path that still misses
  setup at slow on its own extraction, and the antenna stage runs again on
  the result.

Run `route-21` (`runs/route21.rst`) is one `make signoff` of b028a36 in a
clean clone, with the first two mends. It built the base to its GDS and was
stopped in the saturating revision's ECO, before either sign-off run. Its
base, read with the flow's own final timing and slow extraction (which give
sign-off's figures on route-20's base):

- setup -0.008 ns at slow, hold +0.060 ns: the antenna stage's reroute of
  33 diode nets took 16 ps from a path whose `o21ai_1` drives 0.067 pF, and
  no extraction followed it. This is the miss that the fix stage mends; on
  a copy of route-21's base stages it buffered that cell, and the final
  timing read +0.015 ns setup and +0.060 ns hold at slow, with `make
  check-antenna` passing its GDS.
- `make check-antenna` on the base GDS: pass, 0 markers (route-20: 12).
- tree at slow: mean arrival 1.784 ns, spread 0.525 ns (1.540 to 2.065 ns),
  against release 1.2's 1.773 ns and 0.545 ns and the plan's 1.6 ns and
  0.4 ns. The spread is within release 1.2's, and the mean is 11 ps later
  (`runs/tree_route21.txt`).

While any row stays in `signoff/pending` (the antenna gate, the tree's mean
arrival and spread, the surviving mutant and the utilization), the head is
not signed off. The table below is route-20's, the last run of the head's
RTL that reached sign-off; it ran the flow before these mends.


## The head: targets and results

Figures of both revisions come from run `route-20` (`runs/route20.rst`),
one `make signoff` of 8609c89 from an empty build folder: the two `signoff
run ... --record` runs inside it, the two `--release` runs on the same
databases, and the project's own checks. Excerpts: `runs/tree_route20.txt`
(`scripts/tree_report.tcl` on the base's final database with sign-off's
slow extraction), `runs/paths_route20_base.txt`,
`runs/paths_route20_eco.txt`, `runs/slack_bands_route20_base.txt` and
`runs/slack_bands_route20_eco.txt` (`scripts/worst_paths.py` and
`scripts/slack_bands.py` on each sign-off run). `runs/signoff.csv` holds
the rows of the two `--record` runs. Release 1.2's column is route-17's
base (its table is below).

| Target | Specification | Base (route-20) | Saturating (route-20) | Release 1.2 base (route-17) | Met |
|---|---|---|---|---|---|
| Core clock, setup at slow (func) | 160 MHz (6.25 ns), 0.21 ns uncertainty, 5% OCV | +0.015 ns | +0.016 ns | +0.011 ns | yes |
| Worst setup path at slow | | accumulator `sample_select_high[2]` to Goertzel `sample_hold[24]` (+0.015 ns) | accumulator `add_valid` to `g_bank[6].address[3]` (+0.016 ns) | Goertzel lane 3 `word_tone` to `operand_imag[20]` | |
| Setup at typical and fast (func) | 0 ns or better | +1.869, +2.175 ns | +1.905, +2.175 ns | +1.615, +1.940 ns | yes |
| Hold at slow, typical and fast (func) | 0 ns or better, 0.05 ns uncertainty | +0.156, +0.093, +0.051 ns | +0.156, +0.093, +0.050 ns | +0.158, +0.094, +0.054 ns | yes |
| Scan shift, setup at slow (shift) | 50 MHz | +3.020 ns | +3.017 ns | +3.095 ns | yes |
| Ring clock, port budgets, port register skew | 25 MHz; 2.8, 3.5 and 18 ns; 0.5 ns | met; port register skew 0.202 ns | met; 0.202 ns | met; 0.223 ns | yes |
| Clock-pin slew at typical | 150 ps | 110.3 ps | 110.3 ps | 107.8 ps | yes |
| Static IR drop | at most 3% per rail | 0.093% | 0.093% | 0.086% | yes |
| Power on the workload at typical | at most 29.0 mW | 25.31 mW (clock tree 10.70 mW) | 25.39 mW (clock tree 10.72 mW) | 25.12 mW | yes |
| DRC, LVS, routing layers, TopMetal2 | clean, Metal1 to Metal5 | 0 DRC markers, LVS clean, 0 router violations; TopMetal2 check pass | 0 DRC markers, LVS clean, 0 router violations; TopMetal2 check pass | the same | yes |
| Antenna rule Ant.b (kit's 200), `make check-antenna` | within the kit's rules | sign-off's antenna check passes; own check fails: 12 markers on one gate, 200.01 on Metal4 | the same gate and markers | sign-off passes; own check fails at 255 (stimulus SRAM 2 `A_ADDR[7]`) | no, on pending (`antenna-gate-cumulative`) |
| Antenna stage (SRAM inputs only in route-20) | | 3 diodes (`ant_macro_0` to `ant_macro_2`), 0 SRAM inputs exposed after | 0 added, 0 exposed | no stage | |
| 48-tone analysis after averaging | at most 16,600 cycles | 16,496 | 16,496 | 16,496 | yes |
| Standard cells, SRAMs, outline | 14 SRAMs, the freeze's die | 45,330 logic cells, 64,719 placed; 14 SRAMs; 3,490,789 um2 | 45,489 logic cells, 64,960 placed; 14 SRAMs; unchanged | 45,248 logic cells, 64,489 placed | yes |
| Core utilization, placed and scan-inserted | 52% at 1.6:1, fixed at RTL freeze | 53.93% | the base's placement | 53.84% | no, on pending (`floorplan-utilization`) |
| Late change by ECO | at most 400 cells added or moved, frozen keep list, proved against the resynthesised patched RTL | | 229 added by `eco/eco.tcl`, 0 moved, 0 base cells resized, none by `eco/fix.tcl`; frozen 11 of 11; equiv and rtl pass | 231 added | yes |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% lines and branches | 27 of 30, 20 of 20; 99.05%, 98.06% | 27 of 30, 20 of 20; 99.08%, 98.14% | 27 of 30, 20 of 20; 99.05%, 98.06% | yes |
| Scan, four-state reset, floorplan | own checks | pass (8,152 of 8,152 flops on the eight chains, 0 unknown outputs after reset); the floorplan check reads OPEN on utilization only | pass (8,160 of 8,160 flops on chains, 0 unknown outputs of the patched RTL after reset, TopMetal2; the floorplan check runs on the base only) | pass | yes |
| Sign-off verdict | SIGNOFF PASS with --record, then --release | SIGNOFF PASS (29 passed), --release SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed), --release SIGNOFF PASS (31 passed) | both PASS | yes |
| Clock tree, mean arrival and spread at slow | at most 1.6 ns and 0.4 ns (plan) | 1.773 ns, 0.586 ns (1.525 to 2.111 ns); 8 cells from the port; 420 hold cells | 1.774 ns, 0.587 ns over 8,043 registers | 1.773 ns, 0.545 ns; 394 hold cells | no, on pending |

What is open in the head: one `make signoff` of both revisions with the
three mends, from a clean checkout, then `--release`; until then the
antenna miss (`antenna-gate-cumulative`) stays listed. The tree's mean
arrival (1.784 ns on route-21's base, later than release 1.2's 1.773 ns)
and spread (0.525 ns) miss the plan's targets, and the surviving mutant
`rtl-mutant-skid_select-reset` and the core utilization
(`floorplan-utilization`) stay listed. Sign-off's antenna check passes
route-20's gate, because it leaves out the pin's own Metal1 as the flow's
count did (the tool row `antenna-diode-per-layer`, where `make
check-antenna` stands in).

The ECO's fix stage (`eco/fix.tcl`, `make eco-fix`) stays in the flow: on
route-20 the routed change met setup at slow (+0.016 ns on its own
extraction) and the stage found nothing to buffer (`FLW-0952`). No script
or patch of an earlier ECO or metal change is run by the head's build.

## Release 1.2: targets and results

Figures of both revisions come from run `route-17` (`runs/route17.rst`),
one `make signoff` of 46008fa from an empty build folder: the two `signoff
run ... --record` runs inside it, the two `--release` runs on the same
databases, and the project's own checks. Route-17's databases are
route-16's byte for byte, so the excerpts written from route-16 hold for
both: `scripts/tree_report.tcl` on the base's final database with
sign-off's slow extraction (`runs/tree_route16.txt`),
`scripts/worst_paths.py` and `scripts/slack_bands.py` on each sign-off
run's timing (`runs/paths_route16_base.txt`, `runs/paths_route16_eco.txt`,
`runs/slack_bands_route16_base.txt`, `runs/slack_bands_route16_eco.txt`).
`runs/signoff.csv` holds the rows of the two `--record` runs, which
route-17 left unchanged. Release 1.1's column is route-12 at 142 MHz.

| Target | Specification | Base (route-17) | Saturating (route-17) | Release 1.1 (route-12) | Met |
|---|---|---|---|---|---|
| Core clock, setup at slow (func) | 160 MHz (6.25 ns), 0.21 ns uncertainty, 5% OCV | +0.011 ns | +0.011 ns | +0.018 ns at 7.042 ns | yes |
| Worst setup paths at slow | | Goertzel lane 3 `word_tone` to `operand_imag[20]` (+0.011 ns); `add_valid` to `g_bank[6].address[1]` (+0.012 ns) | the same Goertzel path (+0.011 ns); `add_valid` to `g_bank[6].address[1]` at +0.043 ns | SRAM reads of accumulator bank 5 | |
| Setup at typical and fast (func) | 0 ns or better | +1.615, +1.940 ns | +1.614, +1.940 ns | +2.212, +2.753 ns | yes |
| Hold at slow, typical and fast (func) | 0 ns or better, 0.05 ns uncertainty | +0.158, +0.094, +0.054 ns | +0.157, +0.093, +0.054 ns | +0.252, +0.160, +0.098 ns | yes |
| Scan shift, setup at slow (shift) | 50 MHz | +3.095 ns | +3.060 ns | +3.775 ns | yes |
| Ring clock, port budgets, port register skew | 25 MHz; 2.8, 3.5 and 18 ns; 0.5 ns | met; port register skew 0.223 ns | met; 0.224 ns | met; 0.443 ns | yes |
| Clock-pin slew at typical | 150 ps | 107.8 ps | 107.8 ps | 111.8 ps | yes |
| Static IR drop | at most 3% per rail | 0.086% | 0.086% | 0.120% | yes |
| Power on the workload at typical | at most 29.0 mW | 25.12 mW (clock tree 10.54 mW) | 25.20 mW (clock tree 10.56 mW) | 20.04 mW at 142 MHz | yes |
| DRC, LVS, routing layers, TopMetal2 | clean, Metal1 to Metal5 | 0 DRC markers, LVS clean, 0 router violations; TopMetal2 check pass | 0 DRC markers, LVS clean, 0 router violations; TopMetal2 check pass | the same | yes |
| 48-tone analysis after averaging | at most 16,600 cycles | 16,496 | 16,496 | 16,496 | yes |
| Standard cells, SRAMs, outline | 14 SRAMs, the freeze's die | 45,248 logic cells, 64,489 placed; 14 SRAMs; 3,490,789 um2 | 45,470 logic cells, 64,748 placed; 14 SRAMs; unchanged | 40,973 logic cells, 63,212 placed | yes |
| Core utilization, placed and scan-inserted | 52% at 1.6:1, fixed at RTL freeze | 53.84% | the base's placement | within a point of 52% | no, on pending (`floorplan-utilization`) |
| Late change by ECO | at most 400 cells added or moved, frozen keep list, proved against the resynthesised patched RTL | | 231 added (230 by `eco/eco.tcl`, 1 by `eco/fix.tcl`), 0 moved, 6 base cells resized in place; frozen 11 of 11; equiv and rtl pass | 306 added | yes |
| Mutants and coverage | 85% of 30, 70% of 20 in control; 90% lines and branches | 27 of 30, 20 of 20; 99.05%, 98.06% | 27 of 30, 20 of 20; 99.08%, 98.14% | 28 of 30; 99.02%, 98.01% | yes |
| Scan, four-state reset, floorplan | own checks | pass (`make check-scan`: all eight chains shift through); the floorplan check passed every other target (its utilization is the row above) | pass (scan, four-state reset, TopMetal2; the floorplan check runs on the base only) | pass | yes |
| Sign-off verdict | SIGNOFF PASS with --record, then --release | SIGNOFF PASS (29 passed), --release SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed), --release SIGNOFF PASS (31 passed) | both PASS | yes |

The clock tree against the plan's targets (`doc/plan.rst`, *Speed grade of
160 MHz*), on the base's final
database at slow with sign-off's extraction (`runs/tree_route16.txt`,
which route-17's tree report repeats line for line; the
saturating revision adds eight flops on existing leaves):

| Tree figure | Target | Route-16 and route-17 | Release 1.1 (route-12) | Met |
|---|---|---|---|---|
| Mean core_clk register arrival | at most 1.6 ns | 1.773 ns | 2.436 ns (sign-off's figure 2.32 ns) | no, on pending |
| Cells from the port to any register | at most 12 | 8 | 10 to 18 | yes |
| Spread of register arrivals, SRAMs apart | at most 0.4 ns | 0.545 ns (1.531 to 2.076 ns) | 0.833 ns | no, on pending |
| Delay buffers and dummy loads | none unless named | 0 and 0 | 43 and 524 | yes |
| Hold cells | under half of route-12's 2,905 | 394, by unit and cause in the excerpt | 2,905 | yes |
| SRAM lead over its read registers at slow | by design | 0.526 ns least (result store) | 0.039 ns mean on bank 5 | yes |

Four tree designs missed the mean and the spread: t4, t9 and t10 on global
routes and t13, routed as route-15 and route-16 (`runs/speed_grade.rst`).
The trunk and four levels take about 1.2 ns before the gate and leaf
stages, and the slowest gate clones drive up to five leaf buffers over
200 um; the best figures are route-16's, above. Setup endpoints at slow by
slack band and unit are in the slack-band excerpts: the base has 6
endpoints under 0.1 ns (5 in the Goertzel bank, 1 in the accumulator).

What is open in release 1.2: the tree's mean arrival and spread (pending rows
`clock-tree-mean-arrival` and `clock-tree-spread`), the surviving mutant
`rtl-mutant-skid_select-reset` (`runs/rtl_160.rst`), the core utilization
of 53.84% against the specification's 52% (`floorplan-utilization`, the
160 MHz RTL in the outline frozen before it), and one antenna
(`antenna-sram-address-cumulative`, `runs/route17.rst`). Stimulus SRAM 2's
`A_ADDR[7]` input reaches a cumulative ratio of 255 on Metal3 against the
kit's 200 in both revisions, because its net joins the driver only through
a Metal5 jumper. The flow's antenna check leaves out the SRAM pin's own
Metal2 and reads 192, and the kit's deck counts the driver's drain, so
sign-off passes it. The kit's deck run with diodes counted only where they
join at or below each layer shows it. A diode beside the pin cleared it
on a copy of route-16's base, but that change to the base is not in
release 1.2. Route-20's SRAM antenna stage left no SRAM input over the
rule (route-20, above).

## Targets and results of release 1.1

Release 1.1 was signed off at 142 MHz under release 1.1's limits. Figures
of both revisions come from run `route-12` (`runs/route12.rst`),
from the two `signoff run ... --record` runs inside its `make signoff`;
each `--release` run read the same figures, and `runs/signoff.csv` holds
the rows that the two `--record` runs wrote. The project's own checks ran
in the same targets. Route-12 has route-11's and route-10's base netlist,
DEF and sign-off figures (`runs/route10.rst`, `runs/route11.rst`).
Release 1.0's figures are in `runs/route7.rst`.

| Target | Specification | Base (route-12) | Saturating (eco-route12) | Met |
|---|---|---|---|---|
| Core clock, setup at slow (func) | 142 MHz, 0.21 ns uncertainty, 5% OCV | +0.018 ns | +0.004 ns | yes |
| Setup at typical and fast (func) | 0 ns or better | +2.212, +2.753 ns | +2.206, +2.752 ns | yes |
| Hold at slow, typical and fast | 0 ns or better, 0.05 ns uncertainty | +0.252, +0.160, +0.098 ns | +0.254, +0.161, +0.098 ns | yes |
| Scan shift, setup at slow (shift) | 50 MHz | +3.775 ns | +3.765 ns | yes |
| Ring clock | 25 MHz, 1 ns uncertainty | met in every mode and corner | met | yes |
| Port budgets | 2.8 ns streams, 3.5 ns sequencer, 18 ns ring | met | met | yes |
| Port register skew at slow | 0.5 ns (func), 0.6 ns (shift) | 0.443 ns, 0 of 145 port registers over | 0.445 ns, 0 of 145 port registers over | yes |
| Clock-pin slew at typical | 150 ps | 111.8 ps, 0 of 7720 pins over | 111.8 ps, 0 of 7724 pins over | yes |
| Slew, capacitance, fanout, port buffers | Liberty limits, fanout 8 | met, 0 pins over | met, 0 pins over | yes |
| Static IR drop | at most 3% per rail | 0.120% | 0.121% | yes |
| Power on the workload | at most 29.0 mW (release 1.0: 38.65 mW) | 20.04 mW | 20.10 mW | yes |
| DRC and LVS | clean, no waiver | 0 DRC markers with the kit's deck; LVS clean | 0 markers; LVS clean | yes |
| Routing | Metal1 to Metal5, nothing on TopMetal2 | 0 router violations, 0 antenna violations; TopMetal2 check pass | the same | yes |
| 48-tone analysis after averaging | at most 16,600 cycles | 16496 cycles | 16496 cycles | yes |
| Lanes | 4 to 8, planned 6 | 6 | 6 | yes |
| Standard cells | about 33,000 (limit 66,000) | 40,973 logic cells, 63,212 placed | 41,122 logic cells, 63,526 placed | over the estimate |
| SRAM macros | 14 | 14 | 14 | yes |
| Outline | die area and core aspect of the freeze | 3,490,789 um2, 1.601:1 | unchanged | yes |
| Cells added or moved by the ECO | at most 400 | | 306 added, 0 moved; 8 base cells resized in place | yes |
| Frozen design | macros, pins, pin order, outline, clock tree but the flag, placement, grid layers | | 11 of 11 items passed with placement kept (0 changes) | yes |
| Equivalence, RTL match, crossings, structure | | pass | pass, against the resynthesised patched RTL | yes |
| Gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | yes |
| Bench runs | all pass | 12 of 12 | 12 of 12 on the patched RTL | yes |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | yes |
| Coverage | 90% of lines and branches | 99.02% lines, 98.01% branches | 99.04% lines, 98.08% branches | yes |
| Scan, four-state reset, floorplan, TopMetal2 | own checks | pass (7,720 of 7,720 flops on chains) | pass (7,724 of 7,724 flops on chains); the floorplan check runs on the base only | yes |
| Ports against release 1.0 | own check | every output port equal in every cycle of the 12 bench runs (`make check-ports`, on the release's RTL) | | yes |

Power before and after, from the sign-off power check of each run (typical
corner, whole workload run, mW; `runs/route10_power.txt` is the breakdown
by `scripts/power_breakdown.tcl` of route-10's base, which route-11's and
route-12's bases repeat; the saturating revision reads 20.10 mW in all):

| Group | Release 1.0 (route-7) | Release 1.1 base (route-10 to route-12) |
|---|---|---|
| Clock tree | 19.80 (2,906 cells, all buf_16) | 6.81 (891 buf_2, 72 buf_4, 1,269 buf_8, 28 buf_16, 524 inverters; 43 delay buffers) |
| Registers | 13.15 (1,216 on the free-running clock) | 8.27 (637 on the free-running clock at 3.10 mW, 7,083 gated at 5.17 mW) |
| Clock gates | 0.10 (43) | 0.11 (48) |
| SRAMs | 1.18 | 1.18 |
| Other logic | 4.42 | 3.68 |
| All | 38.65 | 20.04 |

The tree: registers sit 11 to 19 cells below `core_clk` (median 13; release
1.0 14 to 18), the mean register clock arrival at slow is 2.32 ns (release
1.0 2.31 ns), and 43 delay buffers remain (45 in release 1.0, 72 on
route-9), eight of them ahead of the free-running register tree.

What is open: the tree has about the insertion delay and the delay
buffers of release 1.0, not less, and its free-running register tree is
one level deeper (19 against 18), where release 1.1 aimed at fewer levels,
less insertion delay and no delay chains; the SRAMs' early clock of the
plan (0.35 ns) holds for the stimulus SRAMs, the result store and the tone
table but not for the accumulator banks, one of which sign-off times 0.226
ns late, giving the base's worst setup path (+0.018 ns). The saturating
revision meets setup at slow by 4 ps (the clamp after the wrapped sign).
Known weaknesses that pass their checks are listed in `runs/route12.rst`,
`runs/route11.rst`, `runs/route10.rst`, `runs/route9.rst` and
`doc/verification.rst`.


## Known limitations

The BIST ports of the 14 SRAM macros are tied inactive inside the block and
no pin reaches them, so the chip's memory BIST cannot test these memories,
and with the pins frozen this will not change in either revision. The chip
can read and write the stimulus SRAMs and the tone table over the register
ring and read the result store. The accumulator banks can only be checked
indirectly, through a capture and analysis with a known stimulus whose
results are compared with the bit-exact model (`doc/integration.rst`,
*Memory test*).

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
| `make eco-synth`, `make eco` | Synthesis of the patched RTL, and the ECO on the base's routed database (`FLOW_VARIANT=eco`), its last setup misses buffered by `make eco-fix` |
| `make check-floorplan` | Floorplan and scan targets on the placed database (run by `make place-detail` and `make signoff`); a miss listed in `signoff/pending` reads OPEN and passes, as utilization does |
| `make check-scan` | Scan shift simulation through all eight chains of a database, with the count of flops on chains |
| `make check-xprop` | Four-state reset simulation of the RTL in Icarus |
| `make check-ports` | Every bench run on the RTL of release 1.0, with the function mends in `tests/ports` applied, and on `rtl/` in Verilator, with each output port compared in every core and ring cycle (about a minute on 3 threads) |
| `make check-tm2`, `make check-tm2-bad` | TopMetal2 spacing (TM2.bR) on a GDS, and the same check seen to fail on a copy with two close lines |
| `make views` | Hand-off views of a revision (`FLOW_VARIANT=base` or `eco`): GDS, LEF, Liberty at slow and fast, netlist, SPEF per corner, SDC of each mode |
| `make power-sources` | Feed points of the static drop, from the floorplan's TopMetal1 straps |
| `make picture-units PICTURE_STAGE=...` | Picture of a saved stage with registers coloured by unit |
| `make picture PICTURE_STAGE=...` | Layout picture of a saved stage |
| `make tree-report TREE_STAGE=... TREE_SPEF=...` | The core_clk tree's figures at slow: register arrivals, cells from the port, SRAM leads, clock edges and hold cells by unit |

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
