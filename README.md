# Khondalite-SCR stub router

`stub_router` is the stub concentrator and router of one detector quadrant in the Level-1 track-trigger back end.
It takes module-local stubs from eight receive links, converts them to global coordinates through four transform
tables, assigns each stub to one or two of three overlapping azimuth sectors, and sends every sector's stubs,
sorted by bunch crossing, to two processing-board slots on six transmit links. It is built as an ASAP7 hard macro
at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), one flat level with about 46,000 placed standard cells, four
fakeram7_128x64 tables and six fakeregfile_128x64 reorder buffers. The chip carries four instances.

<img src="runs/pictures/r01_place_pipelines2.png" width="240" alt="placed stub_router: reorder buffers near the west edge, tables on the east edge">

The placed block (run r01c): the reorder buffers stand in two staggered columns near the west edge, where every link
pin lies, and the tables are flush with the east edge.

## Status

The RTL, the testbench, the protocol models and the flow through placement and the clock tree are in place. The
block has not been routed or signed off yet, so it is **not signed off**. Figures below come from the runs named;
the bench figures are from `signoff run signoff/stub_router.toml --only lock,design,bench,coverage,mutants` at
commit `6f497e7`, where coverage reached 100% of lines and branches and the bench caught 30 of 30 drawn mutants and
20 of 20 in control logic.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | worst slack -2.2 ps at placement, ideal clock | r01c |
| latency, pin to reorder buffer | at most 12 cycles | 11 (`latency_cycles`) | bench `latency` |
| writes into one port | 1.0 per cycle | 1.0 (`port_write_rate`) | bench `burst` |
| sustained workload | 0.2 stubs per link per cycle, no drops | 0.2 and 0 drops (`workload_link_rate`, `workload_drops`) | bench `workload` |
| floorplan | 1.5:1, long edge west, 52% starting utilization | 114.48 x 171.72 um die, 51.4% at the floorplan, 53.5% placed | r01c |
| port budgets | 400/450 ps links, 500 ps reset, 550 ps err | constraints accepted by `signoff --early` in both modes | CI |
| SLVT share | at most 32% | 0.04% at placement | r01c |
| RVT share after leakage recovery | at least 35% | not run | |
| static IR drop | 2% per rail | not run | |
| setup and hold, every mode and corner | met | not run on a routed layout | |
| DRC, LVS | clean | not run | |

Open: routing, streaming and the full sign-off run; the leakage recovery ECO; the RTL freeze. A known weakness
(W1 of the design review) is listed there: the sector 1 port writes about 0.70 stubs per cycle when every pipeline
holds a stub at all three sector heads.
The memories have only a typical timing view, so every figure that rests on them is an estimate.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block
off), Yosys with read_slang, OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need `rumur` (Debian package).

The test command is `.ci/run`, which installs the Debian packages it uses and runs `make ci`: the bench, coverage
and mutants on the RTL, the flow through global placement with its checks, and `signoff --early` on the placed
database. It takes about 12 minutes with four threads.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make synth`, `make floorplan`, `make place`, `make clock` | the flow up to a stage, in `build/flow` |
| `make check-flow`, `make check-targets` | unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies; floorplan and scan targets |
| `make model` | the Murphi models of the frame protocol and the output pipeline |

Every stage is redone when the content of its inputs changes. `build/` can be a link to a cache folder.

## Documents

- `doc/specification.rst`: formats, arithmetic, frame protocol, pipeline and latency, reset, floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests and runs that cover them
- `doc/protocol_models.rst`: the Murphi models, what they check and what they found
- `runs/index.rst`: the table of runs and their records
