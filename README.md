# Darmstadtium-NPE

Darmstadtium-NPE is a conductance-based neuron population engine for a
brain-simulation accelerator. One cluster advances 4,096 neurons by one
simulation step at a time. Four hardened tiles, each with four lanes of 256
neurons, update one neuron a lane every two cycles by exponential Euler with
an interpolated table, and deliver synaptic events into eight-slot delay
rings. The spine between them decodes the router's events, merges the spikes
into one address-event stream, runs the step barrier and holds the APB
registers. The design is implemented in ASAP7 at 1.2 GHz (833 ps at the SS
corner) with 64 fakeram macros.

<img src="runs/cluster.png" alt="Layout of the cluster" width="300">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Release 2.0

Release 2.0 is the head of this repository. It is a new layout of both
levels, built straight from the RTL with no ECO stage:

- ECO 1's APB slave, which reads `apb_penable` and takes a transfer only
  after its setup phase (interface, section 1.1), is in the RTL and the
  testbench.
- Both levels carry spare cells for fixes in the metal layers alone, 448 in
  each tile and 540 in the spine, placed after global placement and listed
  in the hand-off folders (specification, section 8.3).
- The routed repair stage sizes the tile's SRAM clock chains in rounds with
  the first buffer of each chain kept, trims them by Vt after their nets are
  routed again, and the final stage fails if the tile's spread exceeds 56
  ps (specification, section 9.1; runs/11_sram_chain_drift.rst).

The sign-off command passes at both levels of the development build, in
which `runs/signoff.csv` was recorded: `SIGNOFF PASS tile: 28 passed` and
`SIGNOFF PASS cluster: 29 passed` (runs/14_release_2_0.rst). Every own check
passes on the same build.

Release 2.0 is **signed off**. Its code is commit 5b225a1, and one `make
signoff SIGNOFF_JOBS=12` of that commit, in a clean checkout with an empty
build folder, built both levels, ran the sign-off command on each with the
release bars and then every own check of the release, and ended with exit
status 0 after 83 minutes: `SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults`, each run's
record check matching `runs/signoff.csv` (runs/14_release_2_0.rst,
section 7).

## Earlier releases

Releases 1.1 to 1.3 are built from commit 007d6a5 with `make signoff`,
which builds the tile and cluster of 1.1, ECO 1 on the routed cluster and
ECO 2 on the routed tile, and judges release 1.3.

| Release | Content | Verdict | Record |
|---|---|---|---|
| 1.3, code 007d6a5 | 1.2 with ECO 2: three SRAM clock buffers at regular Vt on the routed tile | **signed off**: one clean `make signoff` gave `SIGNOFF PASS` at all five configurations, with the release bars on `cluster-eco1`, `tile-eco2` and `cluster-eco2`, and every own check passed; skew within a tile 54.4 to 54.6 ps | runs/13_release_1_3.rst, runs/clock_budget_1_3.rst |
| 1.2, commit 8f0b24d | 1.1 with ECO 1 on the routed cluster | not signed off: the tile skew of 1.1 | runs/09_eco_apb.rst |
| 1.1, commit 995069b | both levels routed | not signed off: skew within a tile 60.9 to 61.1 ps against 60 ps | runs/08_release_1_1.rst |

## Targets and results

Every target of the requirements is set against the figure of release 2.0,
from the development build of the code of commit 5b225a1, in which its
record was written, and the release build's record checks matched them.
Sign-off figures come from the whole runs of the sign-off command, the
others from the project's own checks on the same build. The figures of
release 1.3 are in runs/13_release_1_3.rst. Every path
through a fakeram macro, and the macros' power, rest on the kit's
typical-only fakeram views, so those figures are estimates.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Setup at SS, 833 ps (25 ps uncertainty, 5% OCV) | WNS >= 0 | +20.6 ps | +43.6 ps | sign-off `slack` |
| Hold at FF (8 ps uncertainty, 5% OCV) | WNS >= 0 | +8.6 ps | +6.8 ps | sign-off `slack` |
| Flat timing across both levels, all paths | WNS >= 0 at SS and FF |  | functional: setup +13.9 ps (SS), hold +6.6 ps (FF); shift: setup +467.7 ps (SS), hold +6.6 ps (FF) | `make flat-timing` |
| Port budgets: ingress 333 ps, egress 375 ps, step barrier 458 ps, APB 2.5 ns | met |  | met, in the cluster's setup and hold above | sign-off `slack`, `clocks` |
| Skew within a tile | 60 ps (56 ps in the flow) | 55.5 to 55.7 ps (SS), 53.0 ps (FF); 55.6 ps in the final stage |  | `make check-clocks`, flat; final stage |
| SRAM clock lead on the launching registers | 30 to 40 ps | 30.8 to 37.3 ps (SS) |  | final stage |
| Skew across the hierarchy | 120 ps |  | 62.5 ps (SS), 69.3 ps (FF) | `make check-clocks`, flat |
| Insertion from the cluster's clock pin | 650 ps |  | 445.6 ps (SS), 293.7 ps (FF) | `make check-clocks`, flat |
| Hold buffers | under 7% of cell area | 1.14% (1.14% without spares) | 1.10% (1.11%) | `make check-cells` |
| SLVT cells | at most 32% | 3.30% (3.32% without spares) | 0.35% (0.36%) | `make check-cells` |
| Tile utilization, fixing the outline | 63% | 63.0% (scan netlist, no spares), 64.5% placed (64.4% without spares); 193.86 x 223.56 um |  | `make check-floorplan` |
| Channels between tiles | at most 12 um |  | 10.1 um | `make check-floorplan` |
| Cluster aspect | at most 1.3 |  | 1.02 (449.9 x 459.5 um) | `make check-floorplan` |
| Static IR drop, 3% a rail (0.5% tile, 2.5% spine) | 3% a rail | 0.417% VDD, 0.414% VSS (share 0.5%) | 2.17% VDD, 2.36% VSS (share 2.5%); with the tile 2.58% and 2.77% | sign-off `ir`, `make ir-split` |
| Updates and events a cycle | 8 and 8 | 8.000 and 8.000 |  | sign-off `bench`, `+test=workload` |
| Ingress to ring write, threshold to egress | 9 and 7 cycles | 8 and 6 cycles |  | RTL assertions in every bench run |
| Cells as placed | about 276,000 and 64 macros | 85,558 and 16 macros (448 spares) | 375,324 and 64 macros (spine 33,092 with 540 spares) | final stage, `make check-cells` |
| Synthesized cells, buffers and ties aside | 62,000 tile, 28,000 spine (estimates) | 75,274 | 28,252 | sign-off `size` |
| Kit DRC beyond a stock block's | 0 | 0 | 0 | sign-off `drc` |
| LVS, equivalence with the RTL | pass | pass, pass | pass, pass | sign-off `lvs`, `equiv`, `rtl` |
| Lines and branches covered | 90% | 100%, 100% | 99.86%, 99.65% (2 reasoned exclusions) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Bench on the synthesized and final netlists | pass | 24 of 24 runs | 24 of 24 runs | sign-off `gatesim` |
| Scan shift through every chain | pass | 4 chains, 14,131 flops | 18 chains, 63,240 flops | `make tile-scan-sim`, `make cluster-scan-sim` |
| Control outputs known after reset | pass | pass | pass | `make tile-four-state`, `make cluster-four-state` |
| Router markers | 0 | 0 | 0 | final stage |
| Power of the workload at TT |  | 151.6 mW | 622.7 mW | sign-off `power` |

The figure definitions are in [doc/verification.rst](doc/verification.rst),
and the clock budget per tile instance is in
[runs/clock_budget.rst](runs/clock_budget.rst).

### Closed

- Specification, interface, integration notes and the review tables,
  including the review of the spare cells and the SRAM clock chain sizing.
- The whole RTL at full size, with `LANES = 4`, frozen, and ECO 1's APB
  slave folded in as the interface's section 1.1 specifies; the tile
  outline derived from the frozen scan netlist.
- The reference model and the cluster testbench with ECO 1's access-phase
  tests, passing on the RTL and on the synthesized and final netlists.
- Both levels placed with their spare groups, clock trees built and routed
  with no router marker, GDS with the fakerams as black boxes, SPEF per
  corner, and the tile's LEF and Liberty per corner, each corner in a
  session of its own.
- The tile's SRAM clock chains within their bounds after the final
  extraction: leads 30.8 to 37.3 ps, spread 55.6 ps at SS against the
  stage's 56 ps.
- The hand-off folders of both levels with their spare lists.
- The project's own checks: flat timing of every path in both modes, skew
  within a tile and across the hierarchy, insertion, clock budget, tile
  views against flat timing, hold cells, SLVT share, utilization, channels,
  feed points, spare lists, the scan shift and four-state netlist
  simulations. Each fails on its committed bad input.
- Release 2.0 signed off by its release build with the release bars.
- Releases 1.1 to 1.3 as above; release 1.3 signed off.

### Open

- No fix in the metal layers has been tried with the spares; the trial of
  ECO 1 made from spares alone, which the review asks for, was not run
  (doc/design_review.rst, section 3).
- The sign-off command's DRC samples windows of the die. In the runs of the
  development build and of the release build, which drew the same windows,
  they covered 10 of the tile's 16 spare groups and 15 of
  the spine's 20, in part or whole, one of the tile's four table macros in
  part and, at the cluster, 1% of two of the sixteen (`make drc-windows`);
  the rest was not checked by DRC.
- Every path through a fakeram and the macros' power rest on the kit's
  typical-only fakeram views, so those figures are estimates.

## Building

The flow runs from a clean checkout with the installed tools. `build/` holds
every result and is never committed.

| Command | Result |
|---|---|
| `make ci` | the test command: the checks that CI runs on every landing |
| `make handoff` | both levels from RTL to GDS, and the hand-off folders `build/handoff/tile` and `build/handoff/cluster`, each with its list of spare cells |
| `make tile-place`, `make cluster-route` and so on | one level up to one stage |
| `make pictures` | the layout pictures |
| `make check-floorplan` | the floorplan and scan check of the placed levels |
| `make tile-equiv`, `make cluster-equiv` | equivalence of the last netlist with the RTL |
| `make flat-timing`, `make check-clocks`, `make clock-budget` | flat timing of both levels, skew and insertion, the clock budget sheet |
| `make check-cells`, `make check-power-sources` | hold cells and SLVT share, the committed feed points against the grid |
| `make tile-scan-sim`, `make cluster-scan-sim` | scan shift through every chain of the final netlists |
| `make tile-four-state`, `make cluster-four-state` | control outputs known after reset, final netlists |
| `make ir-split` | the IR drop of tile and spine added per rail, from the whole sign-off runs |
| `make signoff` | judges the head's release: both levels from a clean build, the sign-off command on each with the release bars, then `make release-checks`; `SIGNOFF_FLAGS=--record RELEASE_BARS=` records the figures, and without it each run compares its figures with `runs/signoff.csv` |
| `make release-checks` | the own checks of the release: hand-off folders with the spare lists, floorplan, flow, cells, feed points, flat timing, clocks, clock budget, tile views against flat timing, scan shift, four-state and the IR split |
| `make lead-probe` | the tile's SRAM clock leads by stage, at SS and FF |
| `make ir-paths` | the static drop of the last whole runs split by layer along the worst path |

Releases 1.1 to 1.3 are built from commit 007d6a5, whose `make signoff`
builds the tile and cluster of 1.1, ECO 1 and ECO 2 and judges release 1.3.

Each layout stage saves a database and reruns only when the content of its
inputs changes. The make include, the synthesis script and the notes on
versions and on which tool runs each step are in [tools/](tools/README.rst).

## Tools needed

- `signoff`, the installed sign-off command. It is the project's sign-off:
  only its `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), and OpenROAD and KLayout for pictures
  and the GDS merge.
- The ASAP7 platform of the installed OpenROAD flow scripts (`$FLOW_HOME`).
- Python 3 and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file, and `rtl/models/` with the macros' simulation models |
| `model/`, `tb/` | the reference model, the cluster testbench, and in `tb/scan/` the netlist benches for scan shift and reset |
| `flow/` | constraints by mode and the layout stages of both levels |
| `signoff/` | sign-off configuration of both levels, the locked limits and the pending list |
| `scripts/` | the project's own checks, the CI script, pictures, the GDS merge and the netlist cell models |
| `runs/` | the table of runs, run records and the layout pictures |
| `doc/` | specification, interface, integration notes, verification plan, review table |
| `tools/` | everything that names the tools |
