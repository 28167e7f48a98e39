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

## Release 2.1

Release 2.1 is the head of this repository, code commit 6d3bfab. It is release 2.0 with a fix
made in the metal layers alone on its routed cluster, ECO 3, which uses the
spine's spare cells:

- A read of `DROPS` returns the count of dropped events and restarts it in
  one transfer, so no drop is lost or counted twice between samples, and
  `ID` carries the metal revision METAL in bits 7:4, 1 in release 2.1
  (interface, sections 3 and 3.1).
- The fix takes 15 spares and cuts out one inverter, adds, moves and resizes
  no cell, and changes wires and vias on M1, V1, M2, V2 and M3 alone, five
  masks (specification, section 8.4; runs/15_eco3_release_2_1.rst). The
  RTL and bench change is `eco/drops_restart.patch`, applied by make to a
  copy; the frozen RTL and scripts of release 2.0 stay as they are.
- The new bench test fails on the RTL of release 2.0 (19,547 of 39,384
  drops lost) and passes on the patched RTL and both netlists.

The sign-off command passes on the ECO's layout in its development build
(commit 2a1edbd), in which its record was written: `SIGNOFF PASS
cluster-eco3: 30 passed`, with the frozen check showing no change on the
base layers or from V3 up, and every own check of the ECO passes there
(runs/15_eco3_release_2_1.rst).

Release 2.1 is **not signed off**. One `make signoff SIGNOFF_JOBS=12` of
commit 2a1edbd in a clean checkout with an empty build folder (09:40 to
11:18, 98 minutes) built both levels of 2.0 and the ECO and gave `SIGNOFF
PASS tile: 29 passed` and `SIGNOFF PASS cluster: 30 passed` with the release
bars. Its run of `cluster-eco3` failed, since the target built the ECO's
hand-off folder but not the patched sources and their synthesis that the
run reads: every check that reads them failed on the missing files, while
those of the layout passed (frozen, slack, corners, clocks, electrical,
routing, LVS and DRC), and the IR split of the own checks could not read
that run. Commit 6d3bfab makes `make signoff` build them first. A clean
`make signoff` of that commit has not been run; it is the next work.

## Release 2.0

Release 2.0 is a new layout of both levels, built from the RTL with ECO 1's
APB slave, spare cells at both levels and the tile's SRAM clock chains sized
in the routed repair stage (runs/14_release_2_0.rst). It is **signed off**:
its code is commit 5b225a1, and one `make signoff SIGNOFF_JOBS=12` of that
commit in a clean checkout gave `SIGNOFF PASS tile: 29 passed` and
`SIGNOFF PASS cluster: 30 passed` with the release bars, every own check
passing, in 83 minutes. `make signoff` at commit d9b9c6b judges release 2.0
alone; the head builds the same levels of 2.0 and then the ECO.

## Earlier releases

Release 2.0 is described above. Releases 1.1 to 1.3 are built from commit 007d6a5 with `make signoff`,
which builds the tile and cluster of 1.1, ECO 1 on the routed cluster and
ECO 2 on the routed tile, and judges release 1.3.

| Release | Content | Verdict | Record |
|---|---|---|---|
| 2.0, code 5b225a1 (`make signoff` at d9b9c6b) | new layout of both levels with spares and the SRAM chain sizing | **signed off**: one clean `make signoff`, `SIGNOFF PASS` tile 29 and cluster 30 with the release bars, every own check passed | runs/14_release_2_0.rst |
| 1.3, code 007d6a5 | 1.2 with ECO 2: three SRAM clock buffers at regular Vt on the routed tile | **signed off**: one clean `make signoff` gave `SIGNOFF PASS` at all five configurations, with the release bars on `cluster-eco1`, `tile-eco2` and `cluster-eco2`, and every own check passed; skew within a tile 54.4 to 54.6 ps | runs/13_release_1_3.rst, runs/clock_budget_1_3.rst |
| 1.2, commit 8f0b24d | 1.1 with ECO 1 on the routed cluster | not signed off: the tile skew of 1.1 | runs/09_eco_apb.rst |
| 1.1, commit 995069b | both levels routed | not signed off: skew within a tile 60.9 to 61.1 ps against 60 ps | runs/08_release_1_1.rst |

## Targets and results

Every target of the requirements is set against the figure of release 2.1.
Its tile is that of release 2.0, and its figures are those of the
development build of 2.0 (commit 5b225a1), which its release build matched.
The cluster's figures are those of the ECO's layout in its development build
(commit 2a1edbd), in which the ECO's record was written: sign-off figures
from the whole run of `signoff/cluster-eco3.toml`, the others from the
project's own checks on the same build (runs/15_eco3_release_2_1.rst). The
figures of release 2.0's cluster are in runs/14_release_2_0.rst, those of
release 1.3 in runs/13_release_1_3.rst. Every path
through a fakeram macro, and the macros' power, rest on the kit's
typical-only fakeram views, so those figures are estimates.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Setup at SS, 833 ps (25 ps uncertainty, 5% OCV) | WNS >= 0 | +20.6 ps | +25.0 ps (+43.6 ps in 2.0) | sign-off `slack` |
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
| Cells as placed | about 276,000 and 64 macros | 85,558 and 16 macros (448 spares) | 375,324 and 64 macros (spine 33,092, with 526 spares left after ECO 3) | final stage, `make check-cells` |
| Synthesized cells, buffers and ties aside | 62,000 tile, 28,000 spine (estimates) | 75,274 | 28,252 | sign-off `size` |
| Kit DRC beyond a stock block's | 0 | 0 | 0 | sign-off `drc` |
| LVS, equivalence with the RTL | pass | pass, pass | pass, pass | sign-off `lvs`, `equiv`, `rtl` |
| Lines and branches covered | 90% | 100%, 100% | 99.86%, 99.65% (2 reasoned exclusions) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Bench on the synthesized and final netlists | pass | 24 of 24 runs | 24 of 24 runs | sign-off `gatesim` |
| Scan shift through every chain | pass | 4 chains, 14,131 flops | 18 chains, 63,240 flops | `make tile-scan-sim`, `make cluster-scan-sim` |
| Control outputs known after reset | pass | pass | pass | `make tile-four-state`, `make cluster-four-state` |
| Router markers | 0 | 0 | 0 (router DRC over the die after the ECO's splice) | final stage |
| Power of the workload at TT |  | 151.6 mW | 622.7 mW | sign-off `power` |
| ECO 3: cells added, removed, moved, resized; nets rerouted | 0; at most 35 (its own goals) |  | 0, 0, 0, 0; 35 | sign-off `goals`, `frozen` |
| ECO 3: layers changed | base and V3 up unchanged |  | M1, V1, M2, V2, M3 (5 masks) | sign-off `frozen`, `make eco-layers` |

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
- ECO 3 of release 2.1 on the spares of the routed cluster: `DROPS` read
  and restart, the `ID` revision, 15 spares used, one inverter cut, changes
  on M1 to M3 alone, the reviewed plan (doc/design_review.rst, section 4),
  the bench patch with the new test failing on 2.0's RTL, the ECO's whole
  sign-off run (`SIGNOFF PASS cluster-eco3: 30 passed`), eqcheck, every own
  check, and the hand-off folder with the spare list after the fix.
- Release 2.0 signed off by its release build with the release bars.
- Releases 1.1 to 1.3 as above; release 1.3 signed off.

### Open

- The trial of ECO 1 made from spares alone, which the review of 2.0 asks
  for, was not run; ECO 3 is the one fix made on the spares
  (doc/design_review.rst, section 3).
- The sign-off command's DRC samples windows of the die. In the runs of
  release 2.0 they covered 10 of the tile's 16 spare groups and 15 of the
  spine's 20, in part or whole, one of the tile's four table macros in part
  and, at the cluster, 1% of two of the sixteen (`make drc-windows`). In the
  ECO's run they covered the 12 spares that it took from group 09 and 22 of
  its 34 changed nets whole, 11 nets in part, and neither the 3 inverters it
  took from group 19 nor that group's tie net (`make drc-windows-eco`). The
  rest was not checked by the sign-off DRC; the router's DRC over the die
  gave 0.
- An APB reset during a read of `DROPS` is not tested.
- Three nets that the ECO cut keep stubs above M3, which the router's wiring
  check lists as 16 dead ends (specification, section 8.4).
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
| `make signoff` | judges release 2.1: both levels of 2.0 from a clean build and the ECO, the sign-off command with the release bars on the tile, on the cluster of 2.0 and on the ECO, then `make release-checks` and `make eco-release-checks`; `SIGNOFF_FLAGS=--record RELEASE_BARS=` records the figures, and without it each run compares its figures with `runs/signoff.csv` |
| `make release-checks` | the own checks of the release: hand-off folders with the spare lists, floorplan, flow, cells, feed points, flat timing, clocks, clock budget, tile views against flat timing, scan shift, four-state and the IR split |
| `make eco-handoff` | ECO 3 on the routed cluster of 2.0 and its hand-off folder `build/handoff/cluster-eco3`, with the spare list after the fix |
| `make eco-checks`, `make eco-release-checks` | the own checks on the ECO's layout; with the bench case on both RTLs, the changed layers and the IR split of its run |
| `make eco-drops-case`, `make eco-layers`, `make drc-windows-eco` | the new bench test on the RTL of 2.0 (must fail) and 2.1; the ECO's wiring by layer; the ECO's items against the DRC windows |
| `make lead-probe` | the tile's SRAM clock leads by stage, at SS and FF |
| `make ir-paths` | the static drop of the last whole runs split by layer along the worst path |

Release 2.0 is built from commit d9b9c6b, whose `make signoff` judges it.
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
| `eco/` | the RTL and bench patch of ECO 3, which make applies to a copy |
| `designs/` | the design files of the tile's sign-off and of the ECO's, which names the patched copy |
| `model/`, `tb/` | the reference model, the cluster testbench, and in `tb/scan/` the netlist benches for scan shift and reset |
| `flow/` | constraints by mode and the layout stages of both levels |
| `signoff/` | sign-off configuration of both levels, the locked limits and the pending list |
| `scripts/` | the project's own checks, the CI script, pictures, the GDS merge and the netlist cell models |
| `runs/` | the table of runs, run records and the layout pictures |
| `doc/` | specification, interface, integration notes, verification plan, review table |
| `tools/` | everything that names the tools |
