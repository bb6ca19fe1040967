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
lane-select bits to 2,085 cycles. Run 016 (`runs/016_views_budgets_branches.rst`) put the lane's derates
onto the input checks of its timing views, which had left them out (flat timing had read every lane input
up to 12 ps worse than the top did through the view), drew the lane port budgets from run 015's routed
top, and moved the first buffers of the clock branches onto the supply straps of the channel along the
router. The lane built against the new budgets passes its whole sign-off run (SIGNOFF PASS, recorded). The
top was built from clean checkouts but did not close: its first ECO round split clock branch wires that
the router had taken round a lane, one register leaf was then clocked about 145 ps late, and hold missed
by 108.0 ps at FF, so the chain stopped at the threshold swap stage and no `make signoff` ran. On that
layout the static IR drop is within its limit (VDD 1.26%, VSS 1.50%; run 015: VDD 1.67%) and flat timing
between the levels passes (top to lane hold +17.5 ps at FF; run 015: -6.3 ps), while slack and slew fail
inside the top. The last whole sign-off run of the top is run 015's (SIGNOFF OPEN on ir and the lvs tool
row). Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Lane clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF | setup +61.4 ps at SS, hold +8.2 ps, extracted (sign-off), against the budgets drawn from the routed top of run 015 | run 016 |
| Top clock | as the lane | run 016, after its first ECO round: setup -6.8 ps at SS, hold -108.0 ps at FF (single sign-off check), open; run 015: setup +15.2 ps, hold +1.7 ps (whole sign-off run), after the first ECO round and a threshold swap | runs 016, 015 |
| Flat timing | setup and hold at SS and FF across both levels | between the levels: top to lane hold +17.5 ps at FF (run 015: -6.3 ps); inside the top hold -108.0 ps at FF and setup -6.8 ps at SS, as the top's own run: open | run 016 |
| Lane ports, flat against budget | within 40 ps, or the budget file says why | 34 of 1,232 pins outside, 33 worse by over 40 ps (`wout_` of `u_lane0`, `u_lane4` and `u_lane3`, `ctl_` and `ub_data[55]` of `u_lane2` and `u_lane3`, `u_lane4/rst_n`), on a top that was not closed: open | run 016 |
| Gate pass, back to back | at most 2,112 cycles | 2,080 cycles (`bench_pass_cycles`) | bench run workload |
| Gate on two lane-select bits | at most 2,112 cycles, 8 a tile (requirement 3) | 2,085 cycles (`bench_ls2_gate_cycles`, QUAD pass), every target order | bench run workload |
| Exchange latency (requirement 5) | at most 8 cycles | QUAD pass: 8 cycles from bank read to the partner's tile register, 5 from the result buffer to the partner's bank write, on 48 lane pairs (`make exchange-latency`) | RTL simulation |
| Lane size | about 24,000 cells, limit 48,000 | 23,430 synthesized | run 016 |
| Top's own size | about 15,000 cells, limit 30,000 | 20,916 synthesized with the per-lane feed copies (run 014); 36,922 after repair and the first ECO round, tree and hold cells included (run 016) | runs 014, 016 |
| Lane starting utilization and outline | 54%; outline at most 9,300 um2 | 53.9% at the floorplan (die 95.148 x 95.310 um, 9,068.6 um2) | runs 013, 015 |
| Top outline | L around the router quarter; at most 136,000 um2 | 428.568 x 309.960 um bounding box (132,839 um2) | runs 013, 015 |
| Channels between lanes | at most 12 um | 11.880 to 11.988 um between lanes, 12.000 um along the router | run 013 |
| SLVT share | at most 28% of cells | 0% in the lane and the top (`make slvt-share`) | run 015 |
| Static IR drop | lane 1.0%, top 1.5% | lane 0.37%; top VDD 1.26%, VSS 1.50% (1.4964%), on the layout of the first ECO round (single sign-off check; run 015: VDD 1.67%) | run 016 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (recorded run, run 016); top: no whole sign-off run on run 016's layout, whose single checks fail slack and electrical (open); run 015's top ended SIGNOFF OPEN on ir and the lvs tool row | runs 016, 015 |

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs of the lane (beside the top's build) and the top, and the project's own checks, then the hand-off package with its read-back and the analyses (in run 015, at `NUM_THREADS=12`, the lane took 17 minutes to its views, the top's clock tree stage was reached 10 minutes later, global route took 14 minutes, detailed route 37 and each ECO round 34 to 37; the top's whole sign-off run took 19 minutes at 12 jobs. the final layout comes by default from the threshold swap stage on the ECO's second round (`SVU_CLUSTER_FINAL_SOURCE=8_eco_vt`), and the second round passes its input on unchanged when the first left nothing but lane inputs over budget to mend; a miss that the swap stage still finds is printed and left to sign-off) |
| `make svu_lane-final` | the lane to GDS (`svu_lane-synth`, `-floorplan`, `-scan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make svu_lane-abstract` | the lane's LEF and its SS, TT and FF Liberty views for the top, from the routed lane |
| `make svu_cluster-final` | the top to GDS with the lane's layout merged in (`svu_cluster-synth` to `-place`, `-cts`, `-grt`, `-route`, the timing ECO's two rounds and the threshold swap on lane input drivers, `-final`; `svu_cluster-eco` makes the ECO's second round; `SVU_CLUSTER_FINAL_SOURCE=8_eco` makes the final database after the first round alone, `8_eco2` after the second without the swap, `8_route` without the ECO) |
| `make svu_cluster-handoff` | the top's netlist, parasitics and constraints for integration |
| `make handoff`, `make handoff-check` | the hand-off package of both levels in `build/handoff` with its manifest (`doc/handoff_manifest.rst`), and its read-back, which has a `-negative` target that must fail |
| `make scan-sim`, `make reset-sim`, `make exchange-latency` | the scan shift simulation, the four-state reset simulation and the exchange latency; each has a `-negative` target that must fail |
| `make lvs-wells-case` | the smallest case of the top's open wells item: the lane instances, their taps and n-wells in the merged GDS against the count in the top's sign-off report (`lvs-wells-case-negative`, on the lane's own GDS, must fail) |
| `make flat-timing`, `make lane-budgets`, `make slvt-share` | flat timing of both levels with the port budget comparison, the budget file from the routed top (its final database and extraction, with the lane's routed netlist and SS view), and the SLVT share; `scripts/view_flat_difference.py` then gives, for each lane input, its flat slack less the top's slack through the lane's timing view |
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
port budget file with input transition budgets drawn from the routed top of run 015, the lane of the frozen
RTL built against it and signed off (run 016), lane timing views that carry the lane's derates on their
input checks (flat timing between the levels passes on run 016), the scan stitch order (the equiv and rtl
items pass), the scan shift, four-state reset and exchange latency checks, and the hand-off package, its
read-back check and the analyses (`make handoff` and `make handoff-check` pass on run 015's build;
`doc/analysis.rst` still gives the figures of run 012's build, although `make analysis` passes on run
015's). The top's static IR drop is within its limit on run 016's layout after its first ECO round (single
sign-off check; no whole run).

Open:
- Top timing and slew (run 016): the clock tree stage steps each branch to a lagging register leaf along
  the straight line from the root, and the router takes some of those wires round `u_lane5` (about
  237 um for 120 um). The ECO's slew step split ten of them halfway on the straight line; after its full
  route one leaf was clocked about 145 ps late, hold missed by 108.0 ps at FF, and 34 pins were over the
  slew limit. With the slew step splitting a routed wire halfway along its route, the round run again
  clocks no leaf late but ends at -26.2 ps of setup, -42.8 ps of hold (scan paths between `u_ustore`
  copies whose clocks differ by about 80 ps) and 27 slew pins. The ECO's second round stopped on
  GRT-0703.
- The port budget comparison (34 of 1,232 pins outside on run 016's unclosed top).
- The chain itself: `make signoff` did not run in run 016, since the top's chain stopped at the threshold
  swap stage on the hold miss; run 015's stopped in the second ECO round. No `make signoff` has run the
  whole chain unbroken on one commit, and the release was not made.
- Hold at the lane-to-crossbar boundary, whose capture registers are clocked 18 ps late against the lane's
  own latency at FF, to be set in the clock tree stage.

One sign-off item is open because the command cannot take the design as built (the taps inside the lanes'
GDS); its row in `signoff/pending` starts with "tool:" and names the check that stands in (the lane's own
whole run). `make lvs-wells-case` shows its smallest case from the merged GDS and the top's sign-off report.
The lane keeps its EXCHANGE pass although no gate issues it any more, so its lines are not
covered and two lane mutants in it survive.

