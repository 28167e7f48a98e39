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

## Release 2.2

Release 2.2 is the head of this repository and is **signed off**. It is a new layout of both
levels, built from RTL that contains the `DROPS` restart of release 2.1 and
three mends (runs/16_release_2_2.rst):

- `ingress_ready`, `step_ack` and `egress_valid` are low from the fourth
  rising edge of `clk` after `rst_n` falls, so no beat or spike is taken by
  logic in reset (specification, section 7.1).
- The lanes no longer pause while the egress takes every spike at once: a
  tile's spike banks hold the lane's indexes in flight and four waiting
  spikes (specification, section 3.2). The bench checks the cadence at
  `LANES` 2, 4 and 5.
- `UPDATE_CYCLES`, and with it `updates_per_cycle`, counts every cycle of
  the update phase, pauses included (specification, section 10).
- The APB slave's access-phase assertion admits interface case 7.
- A read of `DROPS` returns the count and restarts it, and `ID` reads REV 2
  in bits 7:4 (0x4E504324).

Its code is commit 81a9097; the commits after it change documents and run
records only. One `make signoff SIGNOFF_JOBS=12` of that
commit in a clean checkout with an empty build folder (00:35 to 02:51, 135 minutes, exit 0)
built both levels and gave `SIGNOFF PASS tile: 29 passed` and `SIGNOFF PASS
cluster: 30 passed` with the release bars, each record check matching the
development build's figures in `runs/signoff.csv`, and then ran every own
check of `make release-checks`, all of which passed; its clock budget sheet equals the committed
`runs/clock_budget.rst`. The figures below come
from the development build of the same commit, whose record the release
build matched.

After that sign-off the bench gained the tests spike_drain, ring_wait and
apb_reset_drops, every run now passes at `LANES` 2, 4 and 5, and a failing
case of the flat timing check follows the layout (runs/17_bench_2_2.rst).
The RTL and layout are unchanged. One `make signoff SIGNOFF_JOBS=12` of
commit 1697774 in a clean checkout with an empty build folder (04:41 to
07:07, 146 minutes, exit 0)
rebuilt both levels to the same figures and gave `SIGNOFF PASS tile: 29
passed` and `SIGNOFF PASS cluster: 30 passed` with the release bars, each
record check matching, and then ran every own check of `make
release-checks`, all of which passed. The mutant and coverage figures below
come from that run.

## Release 2.1

Release 2.1 is release 2.0 with ECO 3, a fix made in the metal layers alone
on the spares of its routed cluster, which made the `DROPS` restart
(runs/15_eco3_release_2_1.rst). It is **not signed off**: the ECO's
development build gave `SIGNOFF PASS cluster-eco3: 30 passed`, but no clean
`make signoff` of its last commit was run. Release 2.2 has the change in its
RTL, so the ECO's stage, patch (`eco/drops_restart.patch`), scripts and
sign-off configuration stay in the tree outside the build and CI; they run
at commit d7458c1, whose `make signoff` judges release 2.1.

## Release 2.0

Release 2.0 is a new layout of both levels, built from the RTL with ECO 1's
APB slave, spare cells at both levels and the tile's SRAM clock chains sized
in the routed repair stage (runs/14_release_2_0.rst). It is **signed off**:
its code is commit 5b225a1, and one `make signoff SIGNOFF_JOBS=12` of that
commit in a clean checkout gave `SIGNOFF PASS tile: 29 passed` and
`SIGNOFF PASS cluster: 30 passed` with the release bars, every own check
passing, in 83 minutes. `make signoff` at commit d9b9c6b judges release 2.0
alone.

## Earlier releases

Releases 2.1 and 2.0 are described above. Releases 1.1 to 1.3 are built from commit 007d6a5 with `make signoff`,
which builds the tile and cluster of 1.1, ECO 1 on the routed cluster and
ECO 2 on the routed tile, and judges release 1.3.

| Release | Content | Verdict | Record |
|---|---|---|---|
| 2.2, code 81a9097, bench 1697774 | new layout of both levels: `DROPS` restart in the RTL, reset ports low from the fourth `clk` edge, no lane pauses with a free egress, `UPDATE_CYCLES` with pauses | **signed off**: one clean `make signoff` of 81a9097 and one of 1697774 with the new tests, each `SIGNOFF PASS` tile 29 and cluster 30 with the release bars, every own check passed | runs/16_release_2_2.rst, runs/17_bench_2_2.rst |
| 2.1, `make signoff` at d7458c1 | 2.0 with ECO 3 on the spares of its routed cluster: `DROPS` restart, metal layers M1 to M3 alone | not signed off: the ECO's development build gave `SIGNOFF PASS cluster-eco3` 30, no clean release build of its last commit | runs/15_eco3_release_2_1.rst |
| 2.0, code 5b225a1 (`make signoff` at d9b9c6b) | new layout of both levels with spares and the SRAM chain sizing | **signed off**: one clean `make signoff`, `SIGNOFF PASS` tile 29 and cluster 30 with the release bars, every own check passed | runs/14_release_2_0.rst |
| 1.3, code 007d6a5 | 1.2 with ECO 2: three SRAM clock buffers at regular Vt on the routed tile | **signed off**: one clean `make signoff` gave `SIGNOFF PASS` at all five configurations, with the release bars on `cluster-eco1`, `tile-eco2` and `cluster-eco2`, and every own check passed; skew within a tile 54.4 to 54.6 ps | runs/13_release_1_3.rst, runs/clock_budget_1_3.rst |
| 1.2, commit 8f0b24d | 1.1 with ECO 1 on the routed cluster | not signed off: the tile skew of 1.1 | runs/09_eco_apb.rst |
| 1.1, commit 995069b | both levels routed | not signed off: skew within a tile 60.9 to 61.1 ps against 60 ps | runs/08_release_1_1.rst |

## Targets and results

Every target of the requirements is set against the figure of release 2.2,
from its development build at commit 81a9097 (`make signoff
SIGNOFF_FLAGS=--record RELEASE_BARS=`, runs/16_release_2_2.rst): sign-off
figures from the whole runs of both levels, the others from the project's
own checks on the same build. The figures of releases 2.1, 2.0 and 1.3 are
in runs/15_eco3_release_2_1.rst, runs/14_release_2_0.rst and
runs/13_release_1_3.rst. Every path through a fakeram macro, and the
macros' power, rest on the kit's typical-only fakeram views, so those
figures are estimates.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Setup at SS, 833 ps (25 ps uncertainty, 5% OCV) | WNS >= 0 | +9.8 ps | +38.3 ps | sign-off `slack` |
| Hold at FF (8 ps uncertainty, 5% OCV) | WNS >= 0 | +7.4 ps | +10.0 ps | sign-off `slack` |
| Flat timing across both levels, all paths | WNS >= 0 at SS and FF |  | functional: setup +2.8 ps (SS), hold +7.4 ps (FF); shift: setup +468.3 ps (SS), hold +7.4 ps (FF) | `make flat-timing` |
| Port budgets: ingress 333 ps, egress 375 ps, step barrier 458 ps, APB 2.5 ns | met |  | met, in the cluster's setup and hold above | sign-off `slack`, `clocks` |
| Skew within a tile | 60 ps (56 ps in the flow) | 46.7 ps (SS), 44.8 ps (FF); 46.7 ps in the final stage |  | `make check-clocks`, flat; final stage |
| SRAM clock lead on the launching registers | 30 to 40 ps | 31.3 to 37.4 ps (SS) |  | final stage |
| Skew across the hierarchy | 120 ps |  | 56.6 ps (SS), 64.1 ps (FF) | `make check-clocks`, flat |
| Insertion from the cluster's clock pin | 650 ps |  | 440.4 ps (SS), 284.5 ps (FF) | `make check-clocks`, flat |
| Hold buffers | under 7% of cell area | 1.09% (1.09% without spares) | 1.03% (1.04%) | `make check-cells` |
| SLVT cells | at most 32% | 4.15% (4.18% without spares) | 0.34% (0.34%) | `make check-cells` |
| Tile utilization, fixing the outline | 63% | 63.2% (scan netlist, no spares), 64.6% placed (64.5% without spares); 193.86 x 223.56 um |  | `make check-floorplan` |
| Channels between tiles | at most 12 um |  | 10.1 um | `make check-floorplan` |
| Cluster aspect | at most 1.3 |  | 1.02 (449.9 x 459.5 um) | `make check-floorplan` |
| Static IR drop, 3% a rail (0.5% tile, 2.5% spine) | 3% a rail | 0.417% VDD, 0.414% VSS (share 0.5%) | 2.16% VDD, 2.35% VSS (share 2.5%); with the tile 2.58% and 2.77% | sign-off `ir`, `make ir-split` |
| Updates and events a cycle, sustained workload with `egress_ready` high | 8 and 8 | 8.000 and 8.000, with 7.08% of updates firing; updates counted over every cycle of the update phase, pauses included |  | sign-off `bench`, `+test=workload` |
| Lane cadence, one index every two cycles with a free egress | `LANES` 2 to 5 | 2, 4 and 5: one spike every 16 or 2 cycles as fired, step as without spikes |  | `make lane-cadence` |
| Ingress to ring write, threshold to egress | 9 and 7 cycles | 8 and 6 cycles |  | RTL assertions in every bench run |
| Cells as placed | about 276,000 and 64 macros | 86,284 and 16 macros (448 spares) | 378,071 and 64 macros (spine 32,935, 540 spares) | final stage, `make check-cells` |
| Synthesized cells, buffers and ties aside | 62,000 tile, 28,000 spine (estimates) | 76,554 | 28,166 | sign-off `size` |
| Kit DRC beyond a stock block's | 0 | 0 | 0 | sign-off `drc` |
| LVS, equivalence with the RTL | pass | pass, pass | pass, pass | sign-off `lvs`, `equiv`, `rtl` |
| Lines and branches covered | 90% | 100%, 100% | 99.86%, 99.65% (3 reasoned exclusions) | sign-off `coverage`, release build of 1697774 |
| Mutants caught, all and control | 85% and 70% | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off `mutants`, release build of 1697774 |
| Bench on the synthesized and final netlists | pass | 24 of 24 runs | 24 of 24 runs | sign-off `gatesim` |
| Scan shift through every chain | pass | 4 chains, 14,307 flops | 18 chains, 63,944 flops | `make tile-scan-sim`, `make cluster-scan-sim` |
| Control outputs known after reset | pass | pass | pass | `make tile-four-state`, `make cluster-four-state` |
| Router markers | 0 | 0 | 0 | final stage |
| Power of the workload at TT |  | 151.3 mW | 621.2 mW | sign-off `power` |

The figure definitions are in [doc/verification.rst](doc/verification.rst),
and the clock budget per tile instance is in
[runs/clock_budget.rst](runs/clock_budget.rst).

### Closed

- Specification, interface, integration notes and the review tables,
  including the review of the spare cells and the SRAM clock chain sizing.
- The whole RTL at full size, with `LANES = 4`: ECO 1's APB slave and
  release 2.1's `DROPS` restart in the source, the reset ports low from the
  fourth `clk` edge of a core reset, spike banks that let the lanes run
  with a free egress at `LANES` 2 to 5, and `UPDATE_CYCLES` with the pauses;
  the tile outline derived from the frozen scan netlist.
- The reference model and the cluster testbench, with the tests
  reset_ports, lane_cadence and apb_ready_reset, each failing on the RTL
  before its mend, passing on the RTL and on the synthesized and final
  netlists of both levels in the sign-off runs, and the access-phase
  assertion's failing case (`make apb-ready-case`).
- The tests spike_drain and ring_wait, which catch the two mutants of the
  cluster's draw that survived for want of a test, on the draw and on seven
  copies of the RTL (`make mutant-cases`), and apb_reset_drops, an APB
  reset in a read of `DROPS`. Every run passes at `LANES` 2, 4 and 5
  (`make lanes-bench`).
- Both levels placed with their spare groups, clock trees built and routed
  with no router marker, GDS with the fakerams as black boxes, SPEF per
  corner, and the tile's LEF and Liberty per corner, each corner in a
  session of its own.
- The tile's SRAM clock chains within their bounds after the final
  extraction: leads 31.3 to 37.4 ps, spread 46.7 ps at SS against the
  stage's 56 ps.
- The hand-off folders of both levels with their spare lists.
- The project's own checks: flat timing of every path in both modes, skew
  within a tile and across the hierarchy, insertion, clock budget, tile
  views against flat timing, hold cells, SLVT share, utilization, channels,
  feed points, spare lists, the scan shift and four-state netlist
  simulations, the lane cadence at three `LANES` settings. Each fails on
  its bad input or on the RTL before its mend.
- Release 2.0 signed off by its release build with the release bars.
- Releases 1.1 to 1.3 as above; release 1.3 signed off.

### Open

- The mutants that survive the draws are argued, not proved, to change no
  output (doc/verification.rst, section 7). The fourth delayed-write entry
  was valid in no run, so a fault in it has no test.
- The trial of ECO 1 made from spares alone, which the review of 2.0 asks
  for, was not run (doc/design_review.rst, section 3).
- The sign-off command's DRC samples windows of the die. In the runs of
  release 2.2's development build they covered 9 of the tile's 16 spare
  groups and 18 of the spine's 20, in part or whole, two of the tile's four
  table macros in part (5% and 49%) and, at the cluster, 1% of one of the
  sixteen (`make drc-windows`). The rest was not checked by the sign-off
  DRC; the router's DRC over the die gave 0.
- apb_reset_drops cuts a read of `DROPS` at falling `pclk` edges only, so
  the exact edge at which the core takes the read is not located
  (Darmstadtium-NPE cluster verification, section 3.8).
- Several tests still name fixed lanes and indexes, so at `LANES` 2 and 5
  they reach fewer lanes or indexes than at 4, although every run passes
  there (Darmstadtium-NPE cluster verification, section 3.9).
- The flat setup slack of the functional mode is +2.8 ps, in the tile's
  neuron datapath, against +13.9 ps in release 2.0.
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
| `make signoff` | judges release 2.2: both levels from a clean build, the sign-off command with the release bars on the tile and then on the cluster, then `make release-checks`; `SIGNOFF_FLAGS=--record RELEASE_BARS=` records the figures, and without it each run compares its figures with `runs/signoff.csv` |
| `make release-checks` | the own checks of the release: hand-off folders with the spare lists, floorplan, flow, cells, feed points, flat timing, clocks, clock budget, tile views against flat timing, scan shift, four-state, the IR split, the lane cadence, every bench run at `LANES` 2 and 5, the APB ready case and the mutant cases |
| `make lane-cadence` | the bench's lane cadence test on copies of the RTL at `LANES` 2, 4 and 5 |
| `make lanes-bench` | every run of the bench on copies of the RTL at `LANES` 2 and 5 |
| `make apb-ready-case` | the bench with a master that leaves the bus before `apb_pready` without a reset; passes only if the access-phase assertion fires |
| `make lead-probe` | the tile's SRAM clock leads by stage, at SS and FF |
| `make ir-paths` | the static drop of the last whole runs split by layer along the worst path |

Release 2.1 is built from commit d7458c1 and release 2.0 from commit
d9b9c6b, whose `make signoff` judges each.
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
| `eco/` | the RTL and bench patch of ECO 3 (release 2.1), which its build at commit d7458c1 applies to a copy |
| `designs/` | the design files of the tile's sign-off and of ECO 3's, which names the patched copy |
| `model/`, `tb/` | the reference model, the cluster testbench, and in `tb/scan/` the netlist benches for scan shift and reset |
| `flow/` | constraints by mode and the layout stages of both levels |
| `signoff/` | sign-off configuration of both levels, the locked limits and the pending list |
| `scripts/` | the project's own checks, the CI script, pictures, the GDS merge and the netlist cell models |
| `runs/` | the table of runs, run records and the layout pictures |
| `doc/` | specification, interface, integration notes, verification plan, review table |
| `tools/` | everything that names the tools |
