# Paternoster-SVU

Paternoster-SVU is the state-vector update cluster of a quantum circuit emulator chip. It holds a 13-qubit
chunk (8,192 amplitudes of 16-bit fixed-point complex) in eight lanes and applies fused two-qubit gates to it
in place, at one four-amplitude tile every 8 cycles a lane. The chunk, the gates and the results travel on
two 256-bit streams to the adjacent mesh router. The design is built in ASAP7 at 1.125 GHz (889 ps), with
one hardened lane (`svu_lane`, four 256x32 SRAMs) placed eight times in an L-shaped top (`svu_cluster`)
around the router.

<img src="doc/images/svu_lane_routed.png" width="320" alt="routed svu_lane: banks at the west and east edges, logic between, M6 supply straps across, ports on the south edge">

The picture shows the routed lane of run 006: the SRAM banks at the west and east edges with their pin
edges facing the logic, the M6 supply straps that the top joins from M7, and the ports along the south edge.

**The design is not signed off.** Release 1.0 (tag `v1.0`, `doc/release_notes.rst`) is made from run 017's
build. The figures below come from run 029 (`runs/029_hold_eco.rst`) where a row names it: `make signoff`
of commit 704167f, in a folder whose build began as a copy of run 028's, so that only the hold and slew ECO
stage and what follows it ran; the lane and the top's stages before that stage are run 028's
(`runs/028_budgets_from_final_top.rst`, commit 2de4fd1, the budget file drawn from run 027's final top).
The lane passes its whole sign-off run (SIGNOFF PASS). The top's whole sign-off run ends SIGNOFF OPEN with
27 items passed and only the lvs tool row open, which is not signed off. Setup (+14.5 ps at SS), hold
(+3.5 ps at FF), slew, port skew (35.5 ps), IR drop (1.4949% on the worst rail, limit 1.5%), routing, DRC
and every other check pass. The six timing sessions of `make flat-timing` pass; its port budget comparison
(exit criterion 3) fails on 2 of 1,232 pins, so the target fails.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Lane clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF | setup +57.0 ps at SS, hold +14.0 ps at FF (func), extracted (whole sign-off run in `make signoff`), against the budgets drawn from run 027's final top | runs 028, 029 |
| Top clock | as the lane | setup +14.5 ps at SS; hold +3.5 ps at FF, +9.3 ps at TT, +14.9 ps at SS, in both modes; port skew 35.5 ps (whole sign-off run), on the lane of run 028 | run 029 |
| Flat timing | setup and hold at SS and FF across both levels | on run 029's sign-off views (`make flat-timing`): setup +12.1 ps at SS, hold +14.9 ps at SS and +3.5 ps at FF (func and shift); the lane alone setup +56.9 ps at SS, hold +14.0 ps at FF: met | run 029 |
| Lane ports, flat against budget | within 40 ps, or the budget file says why; setup at SS, hold at SS and FF | on run 029's top and run 028's lane, built against the budgets drawn from run 027's final top: 1,230 of 1,232 pins within 40 ps or explained, every setup check among them; 2 outside on hold at SS, whose flat hold slack runs further ahead of budget than the Hold spread lines state (`u_lane6/ctl_side` 292.1 ps against 251 ps, `u_lane7/ctl_t0[0]` 382.8 ps against 332 ps): open | run 029 |
| Gate pass, back to back | at most 2,112 cycles | 2,080 cycles (`bench_pass_cycles`) | bench run workload |
| Gate on two lane-select bits | at most 2,112 cycles (requirement 3) | 2,085 cycles (`bench_ls2_gate_cycles`, QUAD pass), every target order: met | bench run workload |
| Exchange latency (requirement 5) | at most 8 cycles | QUAD pass: 8 cycles from bank read to the partner's tile register, 5 from the result buffer to the partner's bank write, on 48 lane pairs (`make exchange-latency`) | runs 018, 027 |
| Lane size | about 24,000 cells, limit 48,000 | 23,430 synthesized | run 018 |
| Top's own size | about 15,000 cells, limit 30,000 | 21,050 synthesized with the per-lane feed copies; 38,287 placed after repair, the ECO rounds, the wire ECO, the threshold swaps and the hold and slew ECO, tree and hold cells included | run 029 |
| Lane starting utilization and outline | 54%; outline at most 9,300 um2 | 53.9% at the floorplan (die 95.148 x 95.310 um, 9,068.6 um2) | runs 013, 017 |
| Top outline | L around the router quarter; at most 136,000 um2 | 428.568 x 309.960 um bounding box (132,839 um2) | runs 013, 017 |
| Channels between lanes | at most 12 um | 11.880 to 11.988 um between lanes, 12.000 um along the router | run 013 |
| SLVT share | at most 28% of cells | 0% in the lane and the top (`make slvt-share`) | run 027 |
| Static IR drop | lane 1.0%, top 1.5% | lane 0.34% (run 028); top 1.4949% on the worst rail, whole sign-off runs | runs 028, 029 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS against the budgets drawn from run 027's final top; top SIGNOFF OPEN (27 passed; open: the lvs tool row) on that lane; not signed off | run 029 |
| Release runs (`--release`) | nothing open | lane SIGNOFF PASS; top SIGNOFF FAIL (failed: lvs, slack, clocks, electrical), on the build of run 017 at commit c74fd47 | run 017, release 1.0 |

Bench figures come from the twelve testbench runs under the sign-off tool at the commit that carries this
file. The bank macro has only a typical timing view, so every timing figure at the bank pins is an estimate.

## What you need

- The `signoff` command of this machine, which judges every level. Only SIGNOFF PASS is sign-off.
- OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout on the PATH, and
  OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`. `scripts/install.sh` installs the Debian
  packages that are missing and stops if one of these tools is absent.
- Python 3 with its standard library for the reference model and the case generator.

## How to use it

| Command | What it does |
|---|---|
| `make test` | the test command: the CI checks in `scripts/ci.sh` (model self-test; lock, design, bench, coverage and mutants at both levels; the lane flow through global placement with its scan shift simulation, early sign-off and floorplan check; the four-state reset simulation and the exchange latency; the top's synthesis, and its placement with the floorplan check and the early sign-off on the placed database). It ends with `N passed, N failed`. |
| `make model-test` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs of the lane (beside the top's build) and the top, and the project's own checks, then the hand-off package with its read-back and the analyses (in run 021, at `NUM_THREADS=10`, the lane took about 12 minutes to its views and its sign-off run 14 minutes beside the top's build; the top's build 3 hours 58 minutes, of which global route 52 minutes, detailed route 45 and the two ECO rounds 60 and 68; its whole sign-off run 33 minutes at 8 jobs; flat timing 16 minutes; the wire ECO stage added in run 022 took 59 minutes more). The final layout comes by default from the hold and slew ECO stage (`SVU_CLUSTER_FINAL_SOURCE=8_eco_hold`, 2,164 s in run 029), which puts hold buffers at endpoints under 4 ps of hold and repeaters on pins near the slew limit and routes every net again; it runs on the setup threshold swap stage, which swaps RVT cells on paths still missing setup to LVT on the wire ECO's layout; the wire ECO runs on the threshold swap stage on the ECO's second round; the second round passes its input on unchanged when the first left nothing to mend or when its own layout scores worse; a miss that the last stage still finds is printed and left to sign-off. `SIGNOFF_RECORD=1 make signoff` has both sign-off runs write their figures to `runs/signoff.csv` (`--record`) |
| `make svu_lane-final` | the lane to GDS (`svu_lane-synth`, `-floorplan`, `-scan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make svu_lane-abstract` | the lane's LEF and its SS, TT and FF Liberty views for the top, from the routed lane |
| `make svu_cluster-final` | the top to GDS with the lane's layout merged in (`svu_cluster-synth` to `-place`, `-cts`, `-grt`, `-route`, the timing ECO's two rounds, the threshold swap on lane input drivers, the wire ECO, the setup threshold swap and the hold and slew ECO, `-final`; `svu_cluster-eco` makes the ECO's second round; `SVU_CLUSTER_FINAL_SOURCE=8_eco_setup` makes the final database without the hold and slew ECO, `8_eco_vt` the final database without the wire ECO, `8_eco` after the first round alone, `8_eco2` after the second without the swap, `8_route` without the ECO; `SVU_CLUSTER_ECO_ROUNDS=1` runs the swap and the wire ECO on the first round without the second) |
| `make svu_cluster-handoff` | the top's netlist, parasitics and constraints for integration |
| `make handoff`, `make handoff-check` | the hand-off package of both levels in `build/handoff` with its manifest (`doc/handoff_manifest.rst`), and its read-back, which has a `-negative` target that must fail |
| `make scan-sim`, `make reset-sim`, `make exchange-latency` | the scan shift simulation, the four-state reset simulation and the exchange latency; each has a `-negative` target that must fail |
| `make lvs-wells-case` | the smallest case of the top's open wells item: the lane instances, their taps and n-wells in the merged GDS against the count in the top's sign-off report (`lvs-wells-case-negative`, on the lane's own GDS, must fail) |
| `make flat-timing`, `make flat-timing-routed`, `make lane-budgets`, `make slvt-share` | flat timing of both levels with the port budget comparison (`flat-timing-routed` times the top's first detailed route with the extraction that the timing ECO's first round writes of it, before the top's sign-off run; `ROUTED_CLUSTER_DB` and `ROUTED_CLUSTER_SPEF` name another routed stage and its extraction), the budget file from the routed top (by default its final database and extraction, or those named by `BUDGET_CLUSTER_DB` and `BUDGET_CLUSTER_SPEF`, with the lane's routed netlist and its SS and FF views; setup contexts at SS, hold contexts at SS and FF), and the SLVT share; `scripts/view_flat_difference.py` then gives, for each lane input, its flat slack less the top's slack through the lane's timing view |
| `make analysis` | the floorplan and risk analyses of `doc/analysis.rst` from the final build (`analysis-negative` must fail) |

Each stage is redone when the content of its inputs changes, not their dates. Results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/` and `common/` (clock gate wrapper) |
| `sim/` | the project's model of `fakeram7_256x32`, in which a write replaces the word |
| `model/` | the bit-exact reference model and its self-test |
| `tb/`, `tests/` | the top-level testbench, and its generated input cases with their generator |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages of each level, with their make fragments |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, analyses and the hand-off manifest |
| `runs/` | the run table and a record of each run that decided something |

## Status

The RTL is frozen (the specification, section RTL freeze). From then on an RTL change needs a reason from a
report, a review finding or a failing test.

Closed: the specification and review table, the reference model, the RTL of both levels with the QUAD pass,
the testbench (twelve runs, with mutants and coverage at the bars, in CI) and a lane testbench (five
runs), constraints by mode, the lane port budget file with input transition budgets and a hold side, the lane of the
frozen RTL built against it and signed off (runs 016 to 019, run 026 against the budgets with a hold side, and
run 028 against those drawn from run 027's final top), lane timing views that carry the lane's derates on their input checks, the scan stitch
order (the equiv and rtl items pass), the scan shift, four-state reset and exchange latency checks, the
top's static IR drop, port skew and DRC (run 018's whole sign-off run), and the hand-off package with its
read-back check and the analyses (`make handoff`, `make handoff-check` and `make analysis` pass on run
018's build, the analyses at commit 284e110).

Open (each with its row in `signoff/pending`):
- The port budget comparison of exit criterion 3, with its hold side: on run 029's final top and run 028's
  lane, built against the budgets drawn from run 027's final top, 1,230 of 1,232 pins are within 40 ps or
  explained; the 2 outside (`u_lane6/ctl_side`, `u_lane7/ctl_t0[0]`, hold at SS, each with over 360 ps of
  flat hold slack) read more flat hold slack ahead of budget than the Hold spread lines, drawn from run
  027's routes, state.
- Routes at the top (review row 34): the channel corner south of `u_lane5`, where the hub's wires to the west
  lanes turn, has more signal demand than tracks. The global route stage routes clock nets sent far round
  again ahead of the signal nets; signal nets that lose the corner can go round instead, and the timing
  ECO's first round, whose route is incremental, can send its own new nets round (run 025: from 26 such
  nets to 51, and its worst setup path at -633.6 ps ran through one). No stage checks signal nets for
  detours (`scripts/route_detours.py` lists them); on run 027 there were 1 after the first route and 2
  after the first round, and the wire ECO and the setup threshold swap closed the top.

Closed in run 029: the top's sign-off on run 028's lane (SIGNOFF OPEN with only the lvs tool row open:
setup +14.5 ps at SS, hold +3.5 ps at FF, no slew pin) and flat timing on it (setup +12.1 ps, hold +3.5 ps
at FF), with the hold and slew ECO stage (`flow/svu_cluster/eco_hold.tcl`, review row 39), which took run
028's last hold endpoint (-8.7 ps at FF) and slew pin (361.8 ps) with 18 hold buffers and 1 repeater.

Closed in run 028: the budgets drawn from a finished top (run 027's final database), the lane built
against them to SIGNOFF PASS (setup +57.0 ps at SS, hold +14.0 ps at FF), with hold repair that meets the
shift mode's 0 ps hold side as well as the budgets' (review row 38; the lane's first build against these
budgets missed hold in shift by 10.4 ps at FF), and every setup check of the port comparison on the top
built on that lane.

Closed in run 027: the top's sign-off on the lane built against the budgets with a hold side (SIGNOFF OPEN
with only the lvs tool row open: setup +13.8 ps at SS, hold +2.1 ps at FF, every slew pin and lane input
transition within its limit), flat timing on that top and lane (setup +13.8 ps, hold +2.1 ps at FF), and
hold at the lane-to-crossbar boundary (no `wout_` pin outside at FF). The setup threshold swap stage
(`flow/svu_cluster/eco_setup_vt.tcl`) took the wire ECO's -6.3 ps of setup, on `st_ready` into `u_st_if`,
to +13.8 ps by swapping 11 RVT cells to LVT. The whole `make signoff` of this result did not run unbroken
on one commit: its last steps were run by hand after that stage was added (record
`runs/027_top_on_hold_budget_lane.rst`).

Closed in run 022: top setup and hold (+11.4 ps at SS, +3.3 ps at FF; the reset change of review row 32 took
away run 018's -18.8 ps class in run 021), routing and DRC (run 021's M3 spacing fault is gone after the
wire ECO's route), and the record of the top's figures in `runs/signoff.csv`.

Closed in run 018: port skew (16.1 ps against 44.45 ps), and a `make signoff` that ran the whole chain
unbroken on one commit.

One sign-off item is open because the command cannot take the design as built (the taps inside the lanes'
GDS); its row in `signoff/pending` starts with "tool:" and names the check that stands in (the lane's own
whole run). `make lvs-wells-case` shows its smallest case from the merged GDS and the top's sign-off report.
The lane keeps its EXCHANGE pass although no gate issues it any more. The lane testbench covers it and
catches the two lane mutants in it (run 019), but only the cluster testbench counts at a release.

