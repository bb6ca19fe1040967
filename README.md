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

**The design is not signed off.** The RTL was frozen again after the QUAD pass, which brings a gate on two
lane-select bits to 2,085 cycles. Run 015 drew the lane port budgets again from run 014's routed top and
built both levels on them from a clean checkout of commit b8c8645 (`make signoff`). The lane passes its
whole sign-off run (SIGNOFF PASS once its new figures were recorded). The chain stopped in the top's second
ECO round on an estimator error; the top was finished by hand on the same build from its first ECO round
through a threshold swap stage, and its whole sign-off run there ends SIGNOFF FAIL on two items that only needed the committed open items and recorded figures; run again on that build with them, it ends SIGNOFF OPEN (28 passed; open ir and lvs). Setup is +15.2 ps at SS
and hold +1.7 ps at FF (sign-off), no pin is over a slew limit, and the static IR drop is 1.67% on VDD against 1.5%
(run 014: 3.67%). One item the command cannot take (the wells of the lane instances) is open
(`runs/015_budgets_grid_eco.rst`). Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Lane clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF | setup +57.5 ps at SS, hold +10.6 ps, extracted (sign-off), against the budgets drawn from the routed top of run 014 | run 015 |
| Top clock | as the lane | setup +15.2 ps at SS, hold +1.7 ps at FF (the whole sign-off run; the final stage report reads +12.8 ps and +1.7 ps), after the first ECO round and a threshold swap | run 015 |
| Flat timing | setup and hold at SS and FF across both levels | setup +13.0 ps and hold +7.0 ps at SS; hold -6.3 ps at FF on one endpoint (`u_lane6`'s `ctl_side` copy into the lane), setup +194.8 ps at FF: open | run 015 |
| Lane ports, flat against budget | within 40 ps, or the budget file says why | 28 of 1,232 pins outside: 27 worse by over 40 ps (`wout_data` and `sts_done` of `u_lane6`, `wout_data` of `u_lane4`, `ctl_op`, `ctl_t0` and `ub_valid` of `u_lane2`), and one better by 255 ps that the budget file does not explain: open | run 015 |
| Gate pass, back to back | at most 2,112 cycles | 2,080 cycles (`bench_pass_cycles`) | bench run workload |
| Gate on two lane-select bits | at most 2,112 cycles, 8 a tile (requirement 3) | 2,085 cycles (`bench_ls2_gate_cycles`, QUAD pass), every target order | bench run workload |
| Exchange latency (requirement 5) | at most 8 cycles | QUAD pass: 8 cycles from bank read to the partner's tile register, 5 from the result buffer to the partner's bank write, on 48 lane pairs (`make exchange-latency`) | RTL simulation |
| Lane size | about 24,000 cells, limit 48,000 | 23,430 synthesized | run 015 |
| Top's own size | about 15,000 cells, limit 30,000 | 20,916 synthesized with the per-lane feed copies (run 014); 36,958 after repair, the ECO round and the swap, tree and hold cells included | runs 014, 015 |
| Lane starting utilization and outline | 54%; outline at most 9,300 um2 | 53.9% at the floorplan (die 95.148 x 95.310 um, 9,068.6 um2) | runs 013, 015 |
| Top outline | L around the router quarter; at most 136,000 um2 | 428.568 x 309.960 um bounding box (132,839 um2) | runs 013, 015 |
| Channels between lanes | at most 12 um | 11.880 to 11.988 um between lanes, 12.000 um along the router | run 013 |
| SLVT share | at most 28% of cells | 0% in the lane and the top (`make slvt-share`) | run 015 |
| Static IR drop | lane 1.0%, top 1.5% | lane 0.31%; top VDD 1.67% (open), VSS within the limit (sign-off) | run 015 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (recorded run); top SIGNOFF OPEN on the IR drop (open) and the wells item that the command cannot take (tool row) | run 015 |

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
| `make test` | the test command: the CI checks in `scripts/ci.sh` (model self-test; lock, design, bench, coverage and mutants at both levels; the lane flow through global placement with its scan shift simulation, early sign-off and floorplan check; the four-state reset simulation and the exchange latency; the top's synthesis with its early sign-off, and its placement with the floorplan check). It ends with `N passed, N failed`. |
| `make model-test` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs of the lane (beside the top's build) and the top, and the project's own checks, then the hand-off package with its read-back and the analyses (in run 015, at `NUM_THREADS=12`, the lane took 17 minutes to its views, the top's clock tree stage was reached 10 minutes later, global route took 14 minutes, detailed route 37 and each ECO round 34 to 37; the top's whole sign-off run took 19 minutes at 12 jobs. `SVU_CLUSTER_FINAL_SOURCE=8_eco_vt` takes the final layout from the first ECO round and the threshold swap, as in run 015, whose first round ran the ECO of b8c8645; the ECO as committed estimates the wires again after its slew step changes a cell, so a new first round can differ) |
| `make svu_lane-final` | the lane to GDS (`svu_lane-synth`, `-floorplan`, `-scan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make svu_lane-abstract` | the lane's LEF and its SS, TT and FF Liberty views for the top, from the routed lane |
| `make svu_cluster-final` | the top to GDS with the lane's layout merged in (`svu_cluster-synth` to `-place`, `-cts`, `-grt`, `-route`, the timing ECO's two rounds `-eco`, `-final`; `SVU_CLUSTER_FINAL_SOURCE=8_eco` makes the final database after the first round, `8_eco_vt` after the first round and the threshold swap on lane input drivers, as in run 015, `8_route` without the ECO) |
| `make svu_cluster-handoff` | the top's netlist, parasitics and constraints for integration |
| `make handoff`, `make handoff-check` | the hand-off package of both levels in `build/handoff` with its manifest (`doc/handoff_manifest.rst`), and its read-back, which has a `-negative` target that must fail |
| `make scan-sim`, `make reset-sim`, `make exchange-latency` | the scan shift simulation, the four-state reset simulation and the exchange latency; each has a `-negative` target that must fail |
| `make lvs-wells-case` | the smallest case of the top's open wells item: the lane instances, their taps and n-wells in the merged GDS against the count in the top's sign-off report (`lvs-wells-case-negative`, on the lane's own GDS, must fail) |
| `make flat-timing`, `make lane-budgets`, `make slvt-share` | flat timing of both levels with the port budget comparison, the budget file from the routed top (its final database and extraction, with the lane's routed netlist and SS view), and the SLVT share |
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
the testbench (twelve runs, with mutants and coverage at the bars, in CI), constraints by mode, the lane
port budget file with input transition budgets drawn from the routed top of run 014, the lane of the frozen
RTL built against it and signed off (run 015), the top routed with no router marker and no pin over a slew
limit (run 015), the scan stitch order (the equiv and rtl items pass), the scan shift, four-state reset and
exchange latency checks, and the hand-off package, its read-back check and the analyses (`make handoff` and `make handoff-check` pass on run 015's build; `doc/analysis.rst` still gives the figures of run 012's build, although `make analysis` passes on run 015's).

Open:
- Static IR drop at the top: VDD 1.67% against 1.5%, worst at the first buffers of the clock branches in the
  channel along the router. Run 015 mended the rails at the lane pin fronts, which carried run 014's worst
  drop (3.67%), moved each branch buffer off the root and added an M5 pair there; spreading or sharing those
  branch buffers in the clock tree stage was not tried.
- Flat hold at FF (-6.3 ps, one endpoint into `u_lane6`) and the port budget comparison (28 of 1,232
  pins outside): run 015's top differs from run 014's, from which the budgets were drawn, so they must be
  drawn once more, with the lane and the top built again on them.
- The chain itself: `make signoff` from a clean checkout of b8c8645 stopped in the top's second ECO round
  (EST-0104, since fixed). The top was finished by hand on that build from its first ECO round with the
  threshold swap stage (`SVU_CLUSTER_FINAL_SOURCE=8_eco_vt`), whose second round, run by hand, broke hold
  on the status link input (-9.6 ps at FF). No `make signoff` has run the whole chain unbroken on one
  commit, and the release was not made.
- Hold at the lane-to-crossbar boundary, whose capture registers are clocked 18 ps late against the lane's
  own latency at FF, to be set in the clock tree stage.

One sign-off item is open because the command cannot take the design as built (the taps inside the lanes'
GDS); its row in `signoff/pending` starts with "tool:" and names the check that stands in (the lane's own
whole run). `make lvs-wells-case` shows its smallest case from the merged GDS and the top's sign-off report.
The lane keeps its EXCHANGE pass although no gate issues it any more, so its lines are not
covered and two lane mutants in it survive.

