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

The figures below come from the build of commit 24688e2 (`make handoff` in
`build/`, four threads), from the flow's own reports with extracted
parasitics and 5% derates, unless the last column names another source. The
design is **not signed off**: no whole run of the sign-off command has been
made yet. Every path through a fakeram macro rests on its typical-only
timing view, so those timing figures are estimates.

| Target | Limit | Tile | Cluster | Source |
|---|---|---|---|---|
| Setup at SS, 833 ps | WNS >= 0 | +10.5 ps | +40.7 ps | final stage, SS |
| Hold at FF | WNS >= 0 | +9.3 ps | +7.5 ps | final stage, FF |
| Sign-off slack, clocks, electrical | pass | pass (run tile E) | slack passes; electrical fails at `rst_n`, which has no port buffer | `signoff --only slack,clocks,electrical` (runs/signoff_excerpts.rst) |
| Skew within a tile | 60 ps | 47.5 ps | | spread of flops and SRAM clock pins, SS |
| SRAM clock lead over their flops | 30 to 40 ps (plan) | 29.7 to 39.3 ps | | one table macro leads by 29.7 ps |
| Insertion from the cluster pin | 650 ps | | 441 ps | spine flops, SS |
| Skew across the hierarchy | 120 ps | | about 53 ps, estimated | tile pin arrival plus tile insertion against spine flops; no flat run yet |
| Hold buffers | under 7% of cell area | 1.32% | 1.94% | final stage |
| SLVT share | 32% of cells | 3.5% | 0.8% | final stage |
| Tile utilization | 63% | 60.2% (scan netlist), 61.4% placed | | floorplan check; outline refixed at RTL freeze |
| Channels between tiles | 12 um | | 10.1 um | floorplan check |
| Cluster aspect | 1.3 | | 1.02 (467.4 x 459.5 um) | floorplan check |
| Router DRC markers | 0 | 0 | 0 | final stage |
| Equivalence with the RTL | proved | proved | proved | `make tile-equiv`, `make cluster-equiv` |
| Static IR drop | 0.5% tile, 2.5% spine | not analysed | not analysed | open |
| Updates a cycle | 8 | 8.000 | | bench `+test=workload` |
| Events a cycle | 8 | 8.003 | | bench `+test=workload` |
| Step length | | 606.5 cycles | | bench `+test=workload` |
| Ingress to ring write | 9 cycles | 8 cycles | | RTL assertions |
| Threshold to egress | 7 cycles | 6 cycles | | RTL assertions |
| Synthesized cells | 62,000 tile, 28,000 spine (estimates) | 75,583 | 28,044 | synthesis, SS |

The figure definitions are in [doc/verification.rst](doc/verification.rst).

### Closed

- Specification, interface, integration notes and the review table, with the
  second review's five cases settled in the specification.
- The whole RTL at full size, with `LANES = 4` (runs/01_trial_synthesis.rst).
- The reference model and the cluster testbench: all eleven runs pass on the
  RTL in the sign-off bench check, and the drawn mutants are caught at both
  levels above the bars (tile 26 of 30 and 16 of 20, cluster 26 of 30 and
  17 of 20).
- Both levels placed, clock trees built, routed with no router marker, with
  an ECO stage, GDS, SPEF per corner, and the tile's LEF and Liberty per
  corner.
- Equivalence of both final netlists with the RTL.

### Open

- No whole sign-off run at either level, so coverage, gate-level
  simulation, power, IR drop, DRC, LVS and the `levels` check are not judged
  yet. `signoff/pending` lists each item.
- The project's own scripts for flat timing, hierarchy skew, the IR split,
  the scan shift simulation, the four-state netlist simulation and the clock
  budget sheet are not written yet.
- Surviving mutants are not yet answered by better tests
  (doc/verification.rst lists them).
- At the cluster, `rst_n` enters its synchronizer with no port buffer, which
  the sign-off command's electrical check fails.
- The timer's own check lists four unconstrained endpoints at the cluster:
  `apb_penable`, which the APB slave does not read, and the first stages of
  the three reset synchronizers, which the sign-off command's `constrained`
  check accepts as bounded.
- The locked planned sizes are twice the requirements' estimates (124,000
  cells for a tile and 56,000 for the spine against 62,000 and 28,000), so
  the sign-off size check is looser than the requirements; see
  `signoff/pending`.
- RTL freeze and the frozen tile outline are still to come.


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
| `model/`, `tb/` | the reference model and the cluster testbench |
| `flow/` | constraints by mode and the layout stages of both levels |
| `signoff/` | sign-off configuration of both levels, the locked limits and the pending list |
| `scripts/` | the project's own checks, pictures and the GDS merge |
| `runs/` | the table of runs, run records and the layout pictures |
| `doc/` | specification, interface, integration notes, verification plan, review table |
| `tools/` | everything that names the tools |
