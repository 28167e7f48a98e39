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

## Release 1.0

Release 1.0 is commit 509c4e3. Its layouts and every figure below come from
one `make signoff` of commit 0b0f21b, whose inputs the release commit leaves
unchanged, from a clean checkout with an empty build (runs/07_release.rst).

The design is **not signed off**. The build's whole run at the tile passed
27 checks and failed only on the static drop (0.593% on VDD and 0.508% on
VSS against the tile's 0.5%), and the cluster's passed 28 checks and failed
only on `levels`, which waits for a passing tile run. Every own check passed
except the IR split, for the same tile drop. At the release commit these
three items are listed in `signoff/pending` with their figures, so the same
runs report them as open, and they are under Open below.

After the release, the tile's grid was made denser (M5 columns of each rail
every 2.16 um in place of 4.32, and the table macros' straps 0.216 um wide),
the third grid of runs/06_grid_closure.rst. A partial sign-off run (`--only
ir`) on that tile's layout gave 0.321% on VDD and 0.294% on VSS, within the
tile's 0.5%, and the layouts of both levels closed timing in the flow (tile
+12.7 ps setup, +8.0 ps hold; cluster +19.5 and +8.6 ps). A partial run of
slack, clocks, DRC and LVS on that tile passed (setup +15.7 ps, hold +7.9
ps). No whole run has been made on it, so its other checks and the cluster
above it are not signed off. Since the head of main is expected to close the
drop, `signoff/pending` there no longer lists it; the next `make signoff`
decides.

## Targets and results

Every target of the requirements is set against the figure of the release
build. Sign-off figures come from the whole runs of the sign-off command,
the others from the project's own checks on the same build. Every path
through a fakeram macro, and the macros' power, rest on the kit's
typical-only fakeram views, so those figures are estimates.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Setup at SS, 833 ps (25 ps uncertainty, 5% OCV) | WNS >= 0 | +10.5 ps | +32.8 ps | sign-off `slack` |
| Hold at FF (8 ps uncertainty, 5% OCV) | WNS >= 0 | +9.7 ps | +8.8 ps | sign-off `slack` |
| Flat timing across both levels, all paths | WNS >= 0 at SS and FF |  | setup +15.2 ps (SS), hold +7.9 ps (FF); at the other corners +170.8 and +21.2 ps | `make flat-timing` |
| Port budgets: ingress 333 ps, egress 375 ps, step barrier 458 ps, APB 2.5 ns | met |  | met, in the cluster's setup and hold above | sign-off `slack`, `clocks` |
| Skew within a tile | 60 ps | 54.9 ps (SS), 48.0 ps (FF) |  | `make check-clocks`, flat |
| Skew across the hierarchy | 120 ps |  | 65.7 ps (SS), 73.5 ps (FF) | `make check-clocks`, flat |
| Insertion from the cluster's clock pin | 650 ps |  | 449.4 ps (SS), 294.0 ps (FF) | `make check-clocks`, flat |
| Hold buffers | under 7% of cell area | 1.09% | 2.11% | `make check-cells` |
| SLVT cells | at most 32% | 3.08% | 0.84% | `make check-cells` |
| Tile utilization, fixing the outline | 63% | 63.0% (scan netlist), 64.5% placed; 193.86 x 223.56 um |  | `make check-floorplan` |
| Channels between tiles | at most 12 um |  | 10.1 um | `make check-floorplan` |
| Cluster aspect | at most 1.3 |  | 1.02 (449.9 x 459.5 um) | `make check-floorplan` |
| Static IR drop, 3% a rail (0.5% tile, 2.5% spine) | 3% a rail | **0.593% VDD, 0.508% VSS** (share 0.5%) | 2.16% VDD, 2.35% VSS (share 2.5%); with the tile 2.76% and 2.86% | sign-off `ir`, `make ir-split` |
| Updates and events a cycle | 8 and 8 | 8.000 and 8.000 |  | sign-off `bench`, `+test=workload` |
| Ingress to ring write, threshold to egress | 9 and 7 cycles | 8 and 6 cycles |  | RTL assertions in every bench run |
| Cells as placed | about 276,000 and 64 macros | 84,762 and 16 macros | 371,374 and 64 macros (spine 32,326) | final stage, `make check-cells` |
| Synthesized cells | 62,000 tile, 28,000 spine (estimates) | 75,567 | 28,040 (330,308 with the tiles) | sign-off `size` |
| Kit DRC beyond a stock block's | 0 | 0 | 0 | sign-off `drc` |
| LVS, equivalence with the RTL | pass | pass, pass | pass, pass | sign-off `lvs`, `equiv` |
| Lines and branches covered | 90% | 100%, 100% | 99.85%, 99.65% (2 reasoned exclusions) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Bench on the synthesized and final netlists | pass | 24 of 24 runs | 24 of 24 runs | sign-off `gatesim` |
| Scan shift through every chain | pass | 4 chains, 14,131 flops | 18 chains, 63,238 flops | `make tile-scan-sim`, `make cluster-scan-sim` |
| Control outputs known after reset | pass | pass | pass | `make tile-four-state`, `make cluster-four-state` |
| Router markers | 0 | 0 | 0 | final stage |
| Power of the workload at TT |  | 151.2 mW | 621.4 mW | sign-off `power` |

The figure definitions are in [doc/verification.rst](doc/verification.rst),
and the clock budget per tile instance is in
[runs/clock_budget.rst](runs/clock_budget.rst).

### Closed

- Specification, interface, integration notes and the review table.
- The whole RTL at full size, with `LANES = 4`, frozen; the tile outline
  derived from its scan netlist.
- The reference model and the cluster testbench, with the APB access-phase
  and transfer-count checks in every run and each reset alone in traffic
  with an access in its first cycle after. The bench passes on the RTL and
  on the synthesized and final netlists at both levels, coverage and the
  drawn mutants are above their bars, and the survivors are listed with
  their reasons in doc/verification.rst, section 7.
- Both levels placed, clock trees built and routed with no router marker,
  GDS with the fakerams as black boxes, SPEF per corner, and the tile's LEF
  and Liberty per corner, each corner in a session of its own.
- The hand-off folders of both levels (`make handoff`): GDS, netlists with
  and without physical cells, SPEF and SDC by corner and mode, the tile's
  views and the clock budget sheet.
- In the whole runs of the release build, every sign-off check at the tile
  but the static drop, and at the cluster every check but `levels`, which
  waits for the tile: timing in both modes at all corners, clocks, electrical
  rules, equivalence, LVS, kit DRC, power, the spine's static drop, bench,
  netlist simulation, coverage and mutants.
- The project's own checks: flat timing of every path, skew and insertion,
  the clock budget sheet, hold cells, SLVT share, utilization, channels,
  feed points, the scan shift and four-state netlist simulations. Each
  fails on its committed bad input.

### Open

These items are open in release 1.0. At the head of main, `signoff/pending`
lists those that no later change addresses.

- Static IR drop in the tile: 0.593% on VDD, at a clock leaf buffer, and
  0.508% on VSS, at a table macro, against the tile's 0.5% share, after three
  grids in whole or partial runs (1.32%, 0.78%, 0.59%; runs/06). Each rail of
  tile and spine adds to 2.76% and 2.86%, under the 3% a rail, but the
  tile's share is missed, so the IR split and the cluster's `levels` check
  fail with it. The denser grid at the head passes the tile's share in a
  partial run (0.32% and 0.29%) and waits for a whole run.
- The timer's own check lists four unconstrained endpoints at the cluster:
  `apb_penable`, which the APB slave does not read (the interface,
  section 1.1), and the first stages of the three reset synchronizers,
  which the sign-off command's `constrained` check accepts as bounded.
- The sign-off command's release bars (`--release`) were not applied, since
  neither level passes.
- Every path through a fakeram and the macros' power rest on the kit's
  typical-only fakeram views, so those figures are estimates.

## Building

The flow runs from a clean checkout with the installed tools. `build/` holds
every result and is never committed.

| Command | Result |
|---|---|
| `make ci` | the test command: the checks that CI runs on every landing |
| `make handoff` | both levels from RTL to GDS, and the hand-off folders `build/handoff/tile` and `build/handoff/cluster` |
| `make tile-place`, `make cluster-route` and so on | one level up to one stage |
| `make pictures` | the layout pictures |
| `make check-floorplan` | the floorplan and scan check of the placed levels |
| `make tile-equiv`, `make cluster-equiv` | equivalence of the last netlist with the RTL |
| `make flat-timing`, `make check-clocks`, `make clock-budget` | flat timing of both levels, skew and insertion, the clock budget sheet |
| `make check-cells`, `make check-power-sources` | hold cells and SLVT share, the committed feed points against the grid |
| `make tile-scan-sim`, `make cluster-scan-sim` | scan shift through every chain of the final netlists |
| `make tile-four-state`, `make cluster-four-state` | control outputs known after reset, final netlists |
| `make ir-split` | the IR drop of tile and spine added per rail, from the whole sign-off runs |
| `make signoff` | both levels from a clean build, the sign-off command at each and every own check; `SIGNOFF_FLAGS=--record` records the figures |
| `make ir-paths` | the static drop of the last whole runs split by layer along the worst path |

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
