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

![Cluster layout](runs/cluster.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The layout figures below come from the build of commit 55daba2 (`make
handoff` in `build/`, four threads). No later commit changes an input of the
layout flow, so `make handoff` at the head rebuilds the same layouts. Sign-off
figures come from the whole runs of the sign-off command at both levels on
that build (runs/05_first_signoff.rst), the own checks from their make
targets on it. The design is **not signed off**: neither whole run says
`SIGNOFF PASS`. Every path through a fakeram macro rests on its typical-only
timing view, so those timing figures are estimates.

The RTL is frozen as of commit 67781e2, and the tile outline was derived
from the frozen RTL's scan netlist at 63% utilization (doc/spec.rst, section
8.1; runs/04_rtl_freeze.rst). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Setup at SS, 833 ps | WNS >= 0 | +13.6 ps | +48.7 ps | sign-off `slack`, whole runs |
| Hold at FF | WNS >= 0 | +8.7 ps | +7.0 ps | sign-off `slack`, whole runs |
| Flat timing across both levels, register paths | WNS >= 0 | setup +15.4 ps (SS), hold +8.9 ps (FF) | | `make flat-timing` |
| Skew within a tile | 60 ps | 44.1 ps | | `make check-clocks`, flat, SS |
| SRAM clock lead over their flops | 30 to 40 ps (plan) | 30.5 to 35.2 ps | | final stage clock report, SS |
| Insertion from the cluster pin | 650 ps | | 476.4 ps | `make check-clocks`, flat, SS |
| Skew across the hierarchy | 120 ps | | 75.1 ps (flops and SRAM pins), 49.6 ps (flops) | `make check-clocks`, flat, SS |
| Hold cells | under 7% of cell area | 1.31% | 1.79% | `make check-cells` |
| SLVT share | 32% of cells | 2.86% | 0.96% | `make check-cells` |
| Tile utilization | 63% | 63.0% (scan netlist), 64.5% placed | | floorplan check |
| Channels between tiles | 12 um | | 10.1 um | floorplan check |
| Cluster aspect | 1.3 | | 1.02 (449.9 x 459.5 um) | floorplan check |
| Router DRC markers | 0 | 0 | 0 | final stage |
| Kit DRC beyond a stock block's | 0 | 288 (M4.S.2 inside the fakeram abstracts) | 912, all inside the tiles | sign-off `drc` |
| LVS | pass | pass | pass | sign-off `lvs` |
| Equivalence with the RTL | proved | proved | proved | sign-off `equiv` |
| Static IR drop | 0.5% tile, 2.5% spine, 3% a rail | 1.32% | 6.57% VDD, 6.84% VSS; 7.89% and 8.16% with the tile | sign-off `ir` (the cluster's from a `--only ir` run with refreshed feed points); `make ir-split` |
| Lines and branches covered | 90% | 100%, 100% | 99.85%, 99.65% (2 exclusions) | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Netlist simulation of the bench | pass | open in the whole run; 22 of 22 runs pass in a later `--only gatesim` run with the mended bench | pass | sign-off `gatesim` |
| Scan shift through every chain | pass | 4 chains, 14,131 flops | 18 chains, 63,238 flops | `make tile-scan-sim`, `make cluster-scan-sim` |
| Control outputs known after reset | pass | pass | pass | `make tile-four-state`, `make cluster-four-state` |
| Updates a cycle | 8 | 8.000 | | sign-off `bench`, `+test=workload` |
| Events a cycle | 8 | 8.000 | | sign-off `bench`, `+test=workload` |
| Step length | | 606.5 cycles | | sign-off `bench`, `+test=workload` |
| Ingress to ring write | 9 cycles | 8 cycles | | RTL assertions |
| Threshold to egress | 7 cycles | 6 cycles | | RTL assertions |
| Synthesized cells | 62,000 tile, 28,000 spine (estimates) | 75,567 | 28,040 (329,112 with the tiles) | sign-off `size` |
| Power of the workload at TT | | 151.0 mW | 621.3 mW | sign-off `power` |

The figure definitions are in [doc/verification.rst](doc/verification.rst),
and the clock budget per tile instance is in
[runs/clock_budget.rst](runs/clock_budget.rst).

### Closed

- Specification, interface, integration notes and the review table.
- The whole RTL at full size, with `LANES = 4`, frozen; the tile outline
  derived from its scan netlist.
- The reference model and the cluster testbench. The bench passes at both
  levels, coverage is above 90% at both, and the drawn mutants are caught
  above the bars. The eight survivors left are listed with their reasons in
  doc/verification.rst, section 7.
- Both levels placed, clock trees built, routed with no router marker, with
  a routed ECO stage, GDS, SPEF per corner, and the tile's LEF and Liberty
  per corner, each corner in a session of its own.
- A whole run of the sign-off command at each level, recorded in
  runs/signoff.csv.
- Equivalence, LVS, timing in both modes at all corners, clocks, electrical
  rules and power at both levels in the sign-off command.
- The project's own checks: flat timing, skew and insertion, the clock budget
  sheet, hold cells, SLVT share, utilization, channels, feed points, the scan
  shift and four-state netlist simulations. Each fails on its committed bad
  input.

### Open

Every open item is listed in `signoff/pending` with its figure.

- Static IR drop at both levels: 1.32% in the tile against 0.5%, and 6.57%
  (VDD) and 6.84% (VSS) in the spine against 2.5%, so each rail's sum (7.89%
  and 8.16%) is over 3%. At both levels the worst node is the one at which
  the analysis draws a macro's or a tile's whole current (the tile's table
  macros, the tiles' centres), and why that node connects to the grid so
  weakly is not yet understood. The cluster's whole run could not analyse
  VSS because the committed feed points were stale, and its figures come
  from a later `--only ir` run with the refreshed points.
- Kit DRC: 288 M4.S.2 markers at the tile's fakeram pins, between each
  macro's own supply bar and its own edge pin in the layout that the GDS
  draws from the fakerams' LEF, since the kit has no fakeram layout.
  The cluster's 912 markers are the same ones inside its four tiles.
- Netlist simulation at the tile: its whole run failed because the bench
  judged outputs and the design's assertions before the resets had acted.
  The bench is mended, a later `--only gatesim` run at the tile passes all
  22 runs, and the cluster's whole run passes it, but the tile's whole run
  has not been repeated.
- The cluster's `levels` check stays open while the tile's run is not a
  pass.
- The timer's own check lists four unconstrained endpoints at the cluster:
  `apb_penable`, which the APB slave does not read, and the first stages of
  the three reset synchronizers, which the sign-off command's `constrained`
  check accepts as bounded.
- The locked planned sizes are twice the requirements' estimates (124,000
  cells for a tile and 56,000 for the spine against 62,000 and 28,000), so
  the sign-off size check is looser than the requirements.
- The parasitics step reruns on every make, and the tile's and cluster's
  `place.tcl` are identical copies.

## Building

The flow runs from a clean checkout with the installed tools. `build/` holds
every result and is never committed.

| Command | Result |
|---|---|
| `make ci` | the test command: the checks that CI runs on every landing |
| `make handoff` | both levels from RTL to GDS with the hand-off views |
| `make tile-place`, `make cluster-route` and so on | one level up to one stage |
| `make pictures` | the layout pictures |
| `make check-floorplan` | the floorplan and scan check of the placed levels |
| `make tile-equiv`, `make cluster-equiv` | equivalence of the last netlist with the RTL |
| `make flat-timing`, `make check-clocks`, `make clock-budget` | flat timing of both levels, skew and insertion, the clock budget sheet |
| `make check-cells`, `make check-power-sources` | hold cells and SLVT share, the committed feed points against the grid |
| `make tile-scan-sim`, `make cluster-scan-sim` | scan shift through every chain of the final netlists |
| `make tile-four-state`, `make cluster-four-state` | control outputs known after reset, final netlists |
| `make ir-split` | the IR drop of tile and spine added per rail, from the whole sign-off runs |
| `make signoff` | both levels from a clean build, the sign-off command at each and every own check (not yet run end to end as one command; its parts were run one by one for the figures above) |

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
