# Paternoster-SVU

Paternoster-SVU is the state-vector update cluster of a quantum circuit emulator chip. It holds a 13-qubit
chunk (8,192 amplitudes of 16-bit fixed-point complex) in eight lanes and applies fused two-qubit gates to it
in place, at one four-amplitude tile every 8 cycles a lane. The chunk, the gates and the results travel on
two 256-bit streams to the adjacent mesh router. The design is built in ASAP7 at 1.125 GHz (889 ps), with
one hardened lane (`svu_lane`, four 256x32 SRAMs) placed eight times in an L-shaped top (`svu_cluster`)
around the router.

<img src="doc/images/svu_lane_place.png" width="320" alt="placed svu_lane: banks at the west and east edges, logic between, ports on the south edge">

The picture shows the placed lane of run 003: the SRAM banks at the west and east edges with their pin edges
facing the logic, and the ports along the south edge.

**The design is not signed off.** Both levels are placed and the top is globally routed without overflow; the clock trees, routing, GDS and the whole
sign-off runs are still to come. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV | lane +86 ps setup at detailed placement, top +8.8 ps after global route, with an ideal clock | runs 003, 004 |
| Gate pass, back to back | at most 2,112 cycles | 2,080 cycles (`bench_pass_cycles`) | bench run workload |
| Gate on two lane-select bits | 8 cycles a tile (requirement 3) | 3,130 cycles, 12.2 a tile: listed miss | bench run workload |
| Lane size | about 24,000 cells, limit 48,000 | 23,254 cells, `NUM_PE` = 2 | run 001 |
| Top's own size | about 15,000 cells, limit 30,000 | 20,341 cells | run 001 |
| Lane starting utilization | 54% | 53.9% (core 92.826 x 92.880 um) | run 003 |
| Channels between lanes | at most 12 um | 11.718 um between lanes, 12.0 um along the router | run 004 |
| SLVT share | at most 28% of cells | 0% in the lane and the top | runs 003, 004 |
| Exchange latency (requirement 5) | at most 8 cycles | 7 cycles by the EXCHANGE schedule; no script measures it yet | specification |
| Static IR drop | lane 1.0%, top 1.5% | not run | |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass at both levels; nothing after placement has run | CI |

Bench figures come from the eleven testbench runs under the sign-off tool at the commit that carries this
file. Timing figures before routing rest on the platform's SRAM model, which has a typical view only, and on
an ideal clock, so they are estimates.

## What you need

- The `signoff` command of this machine, which judges every level. Only SIGNOFF PASS is sign-off.
- OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout on the PATH, and
  OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`. `scripts/install.sh` installs the Debian
  packages that are missing and stops if one of these tools is absent.
- Python 3 with its standard library for the reference model and the case generator.

## How to use it

| Command | What it does |
|---|---|
| `make test` | the test command: the CI checks in `scripts/ci.sh` (model self-test; lock, design, bench, coverage and mutants at both levels; the lane flow through global placement with its early sign-off and floorplan check; the top's synthesis with its early sign-off). It ends with `N passed, N failed`. |
| `make model-test` | the reference model's self-test |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make svu_lane-place` | the lane from synthesis to detailed placement (`svu_lane-synth`, `-floorplan`, `-scan`, `-pdn`, `-gpl`, `-place`) |
| `make svu_lane-abstract` | the lane's LEF and its SS, TT and FF Liberty views for the top |
| `make svu_cluster-place`, `make svu_cluster-grt` | the top through placement and global route |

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
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |

## Status

Closed: the specification and review table, the reference model, the RTL of both levels, the testbench
(eleven runs, all passing, with mutants and coverage at the bars), constraints by mode, and both levels
through detailed placement within 45 ps of the period.

Open: clock trees, routing, GDS and views, whole sign-off runs, flat timing across both levels, the lane
port budget file, and the project's scan shift, four-state reset and exchange latency scripts. The gate on
two lane-select bits misses the 8-cycle tile rate and stays a listed miss.
