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

## Release 1.1

Release 1.1 is commit 995069b. Its layouts and every figure in the table
below, unless a row names release 1.3, come from one `make signoff` of
commit af6e871 from a clean checkout with an empty build
(runs/08_release_1_1.rst). The release commit adds to it only a fix of the
clock budget sheet, documents and records, so its layouts are the same.

Both levels pass the sign-off command: `SIGNOFF PASS tile: 28 passed` and
`SIGNOFF PASS cluster: 29 passed`. The design is still **not signed off**,
since the skew within each tile, SRAM clock pins included, is 60.9 to 61.1
ps at SS against the tile's 60 ps (54.9 ps in release 1.0), which fails the
own skew check and is marked in the clock budget sheet. Both stand in
`signoff/pending` with the figure and are under Open below. Every other own
check passes. Runs of the sign-off
command with its release bars (`--release`) were not made, since they are
owed only once every own check passes.

Release 1.1 changes, against release 1.0 (commit 509c4e3): a denser tile
grid that brings the tile's drop within its 0.5%; table straps that land
on the macros with the plain via, whose 24 nm landing the kit's deck
accepts at the cluster; hold delay cells kept for hold repair, which took
the cluster's setup from +11.1 to +29.7 ps; the reset inputs timed against
their capturing clocks; and flat timing in scan shift mode.

## Release 1.2 (ECO 1)

Release 1.2 is release 1.1 with ECO 1: the APB slave reads `apb_penable`
and takes a transfer only after its setup phase (interface, section 1.2).
`make` builds it as a stage on the routed cluster of release 1.1, with its
own sign-off configuration `signoff/cluster-eco1.toml` (runs/09_eco_apb.rst).
Release 1.2 is commit 8f0b24d. Its figures come from
one `make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` of commit 77a9fda
from a clean checkout with an empty build; the later commits change only
documents and records.

| Level | Verdict of the sign-off command | Own checks |
|---|---|---|
| Tile (1.1 and 1.2) | `SIGNOFF PASS tile: 28 passed` | skew within a tile fails (61.1 ps) |
| Cluster 1.1 | `SIGNOFF PASS cluster: 29 passed` | skew within a tile fails, sheet marked |
| Cluster 1.2 (ECO 1) | `SIGNOFF PASS cluster-eco1: 30 passed` (frozen and goals included) | flow, frozen, cells, flat timing, clocks but the tile skew, scan shift and four-state pass |

ECO 1 added 141 cells, removed 95, resized and moved none, and rerouted 307
nets; its sign-off slack is +30.8 ps setup (SS) and +12.6 ps hold (FF), and
its flat timing +9.6 ps setup (SS) and +9.7 ps hold (FF, shift mode). The
flow's timer has no unconstrained endpoint on it. Release 1.2 is **not
signed off** for the same reason as 1.1: the tiles are unchanged, and their
skew misses 60 ps by 1.1 ps.

## Release 1.3 (ECO 2)

Release 1.3 is release 1.2 with ECO 2, a clock ECO on the routed tile of
release 1.1: the last buffer before three early SRAM clock pins goes from
low to regular Vt, with the same layout, so that no cell moves and no net
is routed again (runs/10_eco_skew.rst). The skew within each tile falls
from 60.9 to 61.1 ps to 54.4 to 54.6 ps at SS, and every SRAM leads its
launching registers by 30 to 40 ps as planned. The cluster is that of
release 1.2, streamed with the new tile. `make` builds ECO 2 as a stage of
its own with its own sign-off configurations, `signoff/tile-eco2.toml`
(with `[frozen]` and the ECO's targets) and `signoff/cluster-eco2.toml`.

Release 1.3 is signed off. Its code is commit 007d6a5, and its figures
come from one `make signoff SIGNOFF_JOBS=10` of that commit, started in a
clean checkout with an empty build folder, which built every layout and ran
the sign-off command on the five configurations, the three of release 1.3
with the release bars, and then `make release-checks`
(runs/13_release_1_3.rst). It took 170 minutes and ended with exit status 0.
Every figure that the sign-off command records equals that of the build of
commit ac74870 in `runs/signoff.csv`.

| Configuration | Verdict of the sign-off command | Own checks of release 1.3 |
|---|---|---|
| Tile 1.1, the start of ECO 2 | `SIGNOFF PASS tile: 29 passed` | floorplan |
| Cluster 1.1, the start of ECO 1 | `SIGNOFF PASS cluster: 30 passed` | floorplan, feed points |
| Cluster 1.2 (ECO 1), release bars | `SIGNOFF PASS cluster-eco1: 31 passed` (frozen and goals included) | flow, frozen list |
| Tile 1.3 (ECO 2), release bars | `SIGNOFF PASS tile-eco2: 30 passed` (frozen and goals included) | frozen list, flow, cells |
| Cluster 1.3, release bars | `SIGNOFF PASS cluster-eco2: 30 passed` (levels reads the tile's run) | hand-off folders, cells, flat timing in both modes, skew 54.4 to 54.6 ps within a tile, insertion, clock budget, tile views against flat timing, scan shift, four-state, IR split |

ECO 2 resized three cells by Vt and added, removed and moved none, and
rerouted no net. The tile's sign-off slack stays at +13.8 ps setup (SS) and
+9.5 ps hold (FF), and flat timing of release 1.3 is that of 1.2: +9.6 ps
setup (SS) and +9.7 ps hold (FF, shift mode). The own checks of releases
1.1 and 1.2 moved to `make checks-1.1-1.2`, which `make signoff` does not
call; their tile skew still fails them, as `signoff/pending` lists.

## Targets and results

Every target of the requirements is set against the figure of the release
build. Sign-off figures come from the whole runs of the sign-off command,
the others from the project's own checks on the same build. Every path
through a fakeram macro, and the macros' power, rest on the kit's
typical-only fakeram views, so those figures are estimates.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Setup at SS, 833 ps (25 ps uncertainty, 5% OCV) | WNS >= 0 | +13.8 ps | +29.7 ps | sign-off `slack` |
| Hold at FF (8 ps uncertainty, 5% OCV) | WNS >= 0 | +9.5 ps | +6.7 ps | sign-off `slack` |
| Flat timing across both levels, all paths | WNS >= 0 at SS and FF |  | functional: setup +9.6 ps (SS), hold +6.7 ps (FF); shift: setup +466.4 ps (SS), hold +6.7 ps (FF) | `make flat-timing` |
| Port budgets: ingress 333 ps, egress 375 ps, step barrier 458 ps, APB 2.5 ns | met |  | met, in the cluster's setup and hold above | sign-off `slack`, `clocks` |
| Skew within a tile | 60 ps | 1.1 and 1.2: **60.9 to 61.1 ps (SS)**, 45.8 ps (FF); 1.3: 54.4 to 54.6 ps (SS), 45.8 ps (FF) |  | `make check-clocks`, `make skew-clocks`, flat |
| Skew across the hierarchy | 120 ps |  | 1.1 and 1.2: 72.8 ps (SS), 59.9 ps (FF); 1.3: 66.3 ps (SS), 59.9 ps (FF) | `make check-clocks`, `make skew-clocks`, flat |
| Insertion from the cluster's clock pin | 650 ps |  | 444.5 ps (SS), 286.9 ps (FF) | `make check-clocks`, flat |
| Hold buffers | under 7% of cell area | 1.03% | 0.84% | `make check-cells` |
| SLVT cells | at most 32% | 2.67% | 0.14% | `make check-cells` |
| Tile utilization, fixing the outline | 63% | 63.0% (scan netlist), 64.6% placed; 193.86 x 223.56 um |  | `make check-floorplan` |
| Channels between tiles | at most 12 um |  | 10.1 um | `make check-floorplan` |
| Cluster aspect | at most 1.3 |  | 1.02 (449.9 x 459.5 um) | `make check-floorplan` |
| Static IR drop, 3% a rail (0.5% tile, 2.5% spine) | 3% a rail | 0.417% VDD, 0.414% VSS (share 0.5%) | 2.16% VDD, 2.35% VSS (share 2.5%); with the tile 2.58% and 2.76% | sign-off `ir`, `make ir-split` |
| Updates and events a cycle | 8 and 8 | 8.000 and 8.000 |  | sign-off `bench`, `+test=workload` |
| Ingress to ring write, threshold to egress | 9 and 7 cycles | 8 and 6 cycles |  | RTL assertions in every bench run |
| Cells as placed | about 276,000 and 64 macros | 85,107 and 16 macros | 372,331 and 64 macros (spine 31,903) | final stage, `make check-cells` |
| Synthesized cells | 62,000 tile, 28,000 spine (estimates) | 75,567 | 28,040 (330,308 with the tiles) | sign-off `size` |
| Kit DRC beyond a stock block's | 0 | 0 | 0 | sign-off `drc` |
| LVS, equivalence with the RTL | pass | pass, pass | pass, pass | sign-off `lvs`, `equiv` |
| Lines and branches covered | 90% | 100%, 100% | 99.85%, 99.65% (2 reasoned exclusions) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Bench on the synthesized and final netlists | pass | 24 of 24 runs | 24 of 24 runs | sign-off `gatesim` |
| Scan shift through every chain | pass | 4 chains, 14,131 flops | 18 chains, 63,238 flops | `make tile-scan-sim`, `make cluster-scan-sim` |
| Control outputs known after reset | pass | pass | pass | `make tile-four-state`, `make cluster-four-state` |
| Router markers | 0 | 0 | 0 | final stage |
| Power of the workload at TT |  | 151.1 mW | 620.6 mW | sign-off `power` |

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
- The whole sign-off runs of the release build at both levels: `SIGNOFF
  PASS` at the tile (28 checks) and at the cluster (29 checks), with timing
  in both modes at all corners, clocks, electrical rules, equivalence, LVS,
  kit DRC, power, the static drop of tile and spine, bench, netlist
  simulation, coverage, mutants and the cluster's `levels`.
- The project's own checks but the skew within a tile: flat timing of every
  path in both modes, skew across the hierarchy and insertion, hold cells,
  SLVT share, utilization, channels, feed points, the IR split, the scan
  shift and four-state netlist simulations. Each fails on its committed bad
  input.
- ECO 1 (release 1.2) and ECO 2 (release 1.3) as stages on the routed
  databases, each with its own sign-off configuration, `[frozen]` table and
  targets, all passed in the release build of 1.3, with their hand-off
  folders, equivalence and own checks.
- Release 1.3 is signed off: one `make signoff` of commit 007d6a5 from a
  clean checkout gave `SIGNOFF PASS` at all five configurations, with the
  release bars on the three of release 1.3, and every own check of the
  release passed (runs/13_release_1_3.rst).

### Open

Release 1.3 has no open item of its own. The first two items hold for
releases 1.1 and 1.2 alone, and `signoff/pending` lists them with their
figures.

- Skew within each tile of releases 1.1 and 1.2, flops and SRAM clock pins:
  60.9 to 61.1 ps at SS against 60 ps (`make check-clocks`). The routed
  repair sizes each SRAM clock chain against the registers that launch into
  that SRAM, not against the tile's latest flop (runs/10_eco_skew.rst).
  Release 1.3 mends it with ECO 2: 54.4 to 54.6 ps (`make skew-clocks`).
- The timer's own check lists one unconstrained endpoint at the cluster of
  release 1.1, `apb_penable`, which its APB slave does not read (the
  interface, section 1.1). Releases 1.2 and 1.3 read it.
- Runs of the sign-off command with its release bars (`--release`) on the
  tile and cluster of release 1.1. The bars were run on the three
  configurations of release 1.3, `cluster-eco1` (the cluster of release
  1.2) among them.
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
| `make eco-handoff`, `make eco-checks` | ECO 1 on the routed cluster, its hand-off folder `build/handoff/cluster-eco1` and its own checks |
| `make skew-handoff`, `make skew-checks`, `make skew-equiv` | ECO 2 on the routed tile, the folders `build/handoff/tile-eco2` and `build/handoff/cluster-eco2`, the own checks and equivalence of release 1.3 |
| `make signoff` | judges release 1.3: every layout from a clean build, the sign-off command on the tile and cluster of release 1.1 (the ECOs' starts) and, with the release bars, on `cluster-eco1`, `tile-eco2` and `cluster-eco2`, then `make release-checks`; `SIGNOFF_FLAGS=--record` records the figures, and without it each run compares its figures with `runs/signoff.csv` |
| `make release-checks` | the own checks of release 1.3: hand-off folders, floorplan, feed points, the flow's and frozen checks of both ECOs, `make skew-checks`, the clock budget and the IR split of the runs of release 1.3 |
| `make checks-1.1-1.2` | the own checks of releases 1.1 and 1.2, which `make signoff` does not call; the tile skew that both inherit fails them, as `signoff/pending` lists |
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
