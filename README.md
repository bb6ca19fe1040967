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

**The design is not signed off.** Run 012 rebuilt both levels from an empty build folder. The lane passes
its whole sign-off run. The top is routed and streamed with the lane merged in, and two rounds of a timing
ECO on the routed database then clock the late broadcast registers earlier, delay an early port leaf,
hold the transitions at the lane inputs, repair, and route the whole design again. On that layout the top's
whole sign-off run ends SIGNOFF OPEN with setup, hold, port clock skew, static IR drop, DRC, routing and
the level check passing. It is open on 2 slew misses (333 and 328 ps against 320 ps) and on three items
where the sign-off command cannot take the design as built. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Lane clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF | setup +10.8 ps at SS, hold +5.5 ps at FF, extracted (sign-off), against the budgets drawn from the routed top of run 012 | run 013 |
| Top clock | as the lane | setup +6.4 ps at SS, hold +4.0 ps at FF, extracted (sign-off, after two ECO rounds); at the ECO's own timing -39.1 ps and -2.1 ps before it | run 012 |
| Flat timing | setup and hold at SS and FF across both levels | setup -13.5 ps at SS (one broadcast path into `u_lane6`), hold +4.0 ps at FF: open | run 012 |
| Lane ports, flat against budget | within 40 ps, or the budget file says why | 87 of 1,232 pins outside: open | run 012 |
| Gate pass, back to back | at most 2,112 cycles | 2,080 cycles (`bench_pass_cycles`) | bench run workload |
| Gate on two lane-select bits | at most 2,112 cycles, 8 a tile (requirement 3) | 2,085 cycles (`bench_ls2_gate_cycles`, QUAD pass), every target order | bench run workload |
| Exchange latency (requirement 5) | at most 8 cycles | QUAD pass: 8 cycles from bank read to the partner's tile register, 5 from the result buffer to the partner's bank write, on 48 lane pairs (`make exchange-latency`) | RTL simulation |
| Lane size | about 24,000 cells, limit 48,000 | 23,434 synthesized (23,430 at sign-off) | run 013 |
| Top's own size | about 15,000 cells, limit 30,000 | 20,307 synthesized, 34,921 after the ECO rounds | run 012 |
| Lane starting utilization and outline | 54%; outline at most 9,300 um2 | 53.9% at the floorplan (die 95.148 x 95.310 um, 9,068.6 um2) | run 013 |
| Top outline | L around the router quarter | 427.38 x 308.88 um bounding box (132,009 um2) | run 008 |
| Channels between lanes | at most 12 um | 11.718 um between lanes, 12.0 um along the router | run 008 |
| SLVT share | at most 28% of cells | 0% in the lane (`make slvt-share`) and the top (final stage report) | run 011 |
| Static IR drop | lane 1.0%, top 1.5% | lane 0.39%; top VDD 1.24%, VSS 1.44% (sign-off) | run 012 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (runs 009, 011 and 012); top SIGNOFF OPEN after two ECO rounds, open on 2 slew pins and the three tool items (run 012) | runs 009, 011, 012 |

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs of the lane (beside the top's build) and the top, and the project's own checks, then the hand-off package with its read-back and the analyses (about 2 hours at `NUM_THREADS=10` in run 011, before the timing ECO joined the chain; in run 012 the lane took 22 minutes to its views at 14 threads, the top 2 hours 36 minutes to GDS with both ECO rounds at 12 threads, and the top's whole sign-off run 21 minutes at 14 jobs) |
| `make svu_lane-final` | the lane to GDS (`svu_lane-synth`, `-floorplan`, `-scan`, `-pdn`, `-gpl`, `-place`, `-cts`, `-grt`, `-route`, `-final`) |
| `make svu_lane-abstract` | the lane's LEF and its SS, TT and FF Liberty views for the top, from the routed lane |
| `make svu_cluster-final` | the top to GDS with the lane's layout merged in (`svu_cluster-synth` to `-place`, `-cts`, `-grt`, `-route`, the timing ECO's two rounds `-eco`, `-final`; `SVU_CLUSTER_FINAL_SOURCE=8_eco` makes the final database after the first round, `8_route` without the ECO) |
| `make svu_cluster-handoff` | the top's netlist, parasitics and constraints for integration |
| `make handoff`, `make handoff-check` | the hand-off package of both levels in `build/handoff` with its manifest (`doc/handoff_manifest.rst`), and its read-back, which has a `-negative` target that must fail |
| `make scan-sim`, `make reset-sim`, `make exchange-latency` | the scan shift simulation, the four-state reset simulation and the exchange latency; each has a `-negative` target that must fail |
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

Closed: the specification and review table, the reference model, the RTL of both levels, the testbench
(twelve runs, with mutants and coverage at the bars, in CI), constraints by mode, the lane port budget file
from the eight placed contexts, the lane routed, streamed and signed off (runs 009, 011 and 012), the top
routed and streamed with the lane merged in, with DRC, routing, levels, setup, hold, clock skew and static
IR drop passing at sign-off after two ECO rounds (run 012), the scan shift, four-state reset and exchange
latency checks (the scan shift simulation passes on the routed layouts of run 012), and one run of
`make signoff` from an empty build folder (run 011).

Open:
- The top's slew misses: 2 pins on the wire repeaters of one u_pass_seq control net.
- Flat timing: one broadcast path into `u_lane6` misses setup by 13.5 ps flat while the top's sign-off run,
  against the lane's timing view, reads +6.4 ps on the same broadcast.
- The port budgets drawn again from the routed top.
- `make signoff` with both ECO rounds in the chain.
- Transitions at the lane inputs: the budget file now gives each input bus a transition budget, which the
  lane's timing views carry as the pins' limit and the timing ECO holds, but run 012's views were written
  before that, so no sign-off run has judged it yet.

Three sign-off items are open because the command cannot take the design as built (lane scan inputs
rewired by scan insertion, and the taps inside the lanes' GDS); their rows in `signoff/pending` start
with "tool:" and name the check that stands in (the scan shift simulation, the gate-level simulation of the
bench, and the lane's own whole run). The signoff 1.6d release was tried on them with the same findings. The gate on two lane-select
bits misses the 8-cycle tile rate and stays a listed miss.
