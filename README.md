# Khondalite-SCR stub router

`stub_router` is the stub concentrator and router of one detector quadrant in the Level-1 track-trigger back end.
It takes module-local stubs from eight receive links, converts them to global coordinates through four transform
tables, assigns each stub to one or two of three overlapping azimuth sectors, and sends every sector's stubs,
sorted by bunch crossing, to two processing-board slots on six transmit links. It is built as an ASAP7 hard macro
at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), one flat level with 51,133 standard cells, four
fakeram7_128x64 tables and six fakeregfile_128x64 reorder buffers. The chip carries four instances.

<img src="runs/pictures/r01_place_pipelines2.png" width="240" alt="placed stub_router: reorder buffers near the west edge, tables on the east edge">

The placed block (run r01c): the reorder buffers stand in two staggered columns near the west edge, where every link
pin lies, and the tables are flush with the east edge.

## Status

The block has been taken from RTL to a routed, filled and streamed layout (run r02). The third run of
`signoff run signoff/stub_router.toml` on it gave SIGNOFF PASS: 29 checks passed, among them slack in both modes at
every corner, DRC, LVS, static IR drop, clocks, equivalence, gate-level simulation and record, and 5 had nothing to
judge. The block is still **not signed off**, because the project's four-state reset check fails (`txN_last` is
unknown for one cycle after reset), which stands in `signoff/pending`. The bench figures are from that run, at
commit `e25e920`; the bench caught 30 of 30 drawn mutants and 20 of 20 in control logic, and covered 100% of lines
and branches.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +16.0 ps at SS, extracted | r02 |
| hold | met in both modes at every corner, 8 ps uncertainty | +6.3 ps at SS, +1.7 ps at FF, extracted | r02 |
| latency, pin to reorder buffer | at most 12 cycles | 11 (`latency_cycles`) | bench `latency` |
| writes into one port | 1.0 per cycle | 1.0 (`port_write_rate`) | bench `burst` |
| sustained workload | 0.2 stubs per link per cycle, no drops | 0.2 and 0 drops (`workload_link_rate`, `workload_drops`) | bench `workload` |
| floorplan | 1.5:1, long edge west, 52% starting utilization | 114.48 x 171.72 um die, 51.5% at the floorplan | r01c |
| port budgets | 400/450 ps links, 500 ps reset, 550 ps err | met, port registers 7.9 ps apart at SS | r02 |
| SLVT share | at most 32% | 0.7% (336 of 51,133 cells) | r02 |
| RVT share after leakage recovery | at least 35% | not run (the recovery ECO is open) | |
| static IR drop | 2% per rail | 1.54% (10.8 mV) at 91.2 mW, an estimate on the macros' stated power | r02 |
| DRC, LVS | clean | clean (the DRC deck ran on 44 of 216 windows, as signoff chooses) | r02 |
| placed cells | about 50,000 | 51,133 routed, 9,424 flip-flops | r02 |

Open: the `txN_last` reset fix in the tx output stage and the sector rotation weakness W1 of the design review
(the sector 1 port writes about 0.70 stubs per cycle when every pipeline holds a stub at all three sector heads),
both RTL changes, then the RTL freeze; the leakage recovery ECO and the hand-off views. The
memories have only a typical timing view, so every figure that rests on them is an estimate.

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
| `make synth`, `make floorplan`, `make place`, `make clock`, `make grt`, `make route`, `make gds` | the flow up to a stage, in `build/flow` |
| `make check-flow`, `make check-targets` | unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies; floorplan and scan targets |
| `make model` | the Murphi models of the frame protocol and the output pipeline |
| `make views` | the hand-off views of the routed block, in `build/flow/views` |
| `make signoff` | the flow to GDS, the full `signoff` run and the own scripts |

Every stage is redone when the content of its inputs changes. `build/` can be a link to a cache folder.

### Hand-off views

`make views` writes the views that chip integration takes from the routed block into `views/` of the flow folder.
They are read from `6_final.odb` and the files that the final stage writes with it, and the database is never
written. The target is redone when the content of its scripts, of `constraints/func.sdc` or of the setup paragraphs
that it reads changes.

| file | contents | written by |
|---|---|---|
| `stub_router.lef` | die size, the shapes of every pin, and an obstruction over each occupied layer | `write_abstract_lef -bloat_occupied_layers` |
| `stub_router_SS.lib`, `stub_router_TT.lib`, `stub_router_FF.lib` | timing model at each corner | `write_timing_model`, one OpenROAD session a corner |
| `stub_router.v` | final netlist without fill and tap cells | `write_verilog` |
| `stub_router.spef` | extracted parasitics | copy of `6_final.spef` |
| `stub_router.sdc` | functional constraints with the reference register of the port budgets written out, so that they read without the `sdc.tcl` of `signoff` | `write_sdc` after `constraints/func.sdc`, with both sign-off corners loaded |
| `stub_router.gds` | streamed layout | copy of `6_final.gds` |

Each timing model is written with only its own corner's libraries loaded, because with several corners loaded the
fast model takes the slow clock-to-output. The models are written from the functional constraints without their
driving cells and loads, because `write_timing_model` counts them into every arc. The 10 fF port load alone added
27 ps to the clock-to-output of `tx0_data[0]` at SS and 10 fF to the capacitance of every input. The kit's
extraction rules hold one corner, so every model reads the same parasitics. The models carry no OCV derate (at SS
and 10 fF, `tx0_data[0]` reads 396 ps in the model and 417 ps in flat timing with the 5% derates). They rest on the
typical view of the memories, so their figures are estimates. In functional mode `scan_en` is held low, so it has
no arc, and no model of shift mode is written. Each model gives 10,697 um2 as the area of the block, not the die's
19,658 um2, and lists `VDD` and `VSS` as plain input pins.

The views of run r02 were written from a copy of its final database in about six minutes with four threads. The
LEF is 114.48 x 171.72 um and holds 704 pins (702 signal ports, `VDD` and `VSS`), each with the same shapes as in
the DEF. Its obstructions cover M1 to M7 from x = 0 to 113.4 um, so the east core margin of 1.08 um is left open
to routing at the top. In every model `clk` has its clock-tree paths and 700 of the 701 other signal ports have
timing arcs.

| corner | `tx0_data[0]` clock-to-output, rising, at 1.44 / 11.52 fF | clock-tree path, min to max | `rx0_data[0]` setup / hold |
|---|---|---|---|
| SS | 373.1 / 399.7 ps | 173.7 to 283.9 ps | -159.3 / 188.0 ps |
| TT | 277.5 / 294.9 ps | 135.0 to 213.2 ps | -128.1 / 148.6 ps |
| FF | 222.7 / 235.0 ps | 112.7 to 173.0 ps | -108.7 / 124.9 ps |

The netlist, parasitics and constraints were read back into OpenROAD at SS and at FF, one corner a session, and
the constraints gave no warning. They gave the slack that sign-off gave, +16.0 ps of setup and +6.3 ps of hold at SS and +1.7 ps
of hold at FF. Only setup at FF differs, with +296.1 ps against sign-off's +297.5 ps. That path starts at
`tx1_ready`, and sign-off chooses the reference register at each corner alone.

## Own sign-off scripts

`signoff` does not trace scan chains, simulate the reset in four states or measure the Vt mix, so the project
checks these itself. `make own-checks` runs every script on the newest database of the flow (`6_final.odb`, else
`4_clock.odb`, else `3_scan.odb`), and `make signoff` runs them after `signoff run signoff/stub_router.toml -j 8`
(`make signoff RECORD=1` also records the figures in `runs/signoff.csv`). `make -k own-checks` runs them all even
when one fails. Each script was seen to fail on a planted fault, and `make test-own-checks` repeats those runs.

| script | make target | checks | planted fault (make target) |
|---|---|---|---|
| `scripts/scan_shift.sh` | `scan-shift` | a pseudo-random pattern longer than every chain, shifted with `scan_en` high at 200 MHz through the database's netlist (Icarus, the kit's cell models), comes out of every `scan_out` after exactly the chain's length, with its inversion parity | one flip-flop's SE tied low (`test-scan-shift`) |
| `scripts/reset_x.sh` | `reset-x` | after reset has acted (edge R + 2 on, see the specification's Reset section), `rxN_ready`, `txN_valid`, `txN_last`, `err` and `scan_out` are never X or Z in 500 idle cycles of the synthesized netlist, with every flip-flop and memory starting unknown and `rst_n` low at three edges | the reset pin register's D input tied high (`test-reset-x`) |
| `scripts/vt_shares.tcl` | `vt-shares` | SLVT at most 32% of the standard cells (taps and fill excluded). RVT at least 35% only with `VT_ECO=1`, for the leakage recovery's database | every LVT cell swapped to SLVT, and the closed database run with `VT_ECO=1` (`test-vt-shares`) |
| `scripts/utilization.tcl` | `utilization` | a 1.5:1 core standing on its long west edge, and 52% utilization (cells and macros, taps apart) at the floorplan within one point; reports the final one | a fifth fakeram7_128x64 added to the floorplan (`test-utilization`) |
| `scripts/clock_skew.tcl` | `clock-skew` | insertion delay and skew over every flip-flop and over the registers at the link ports and `err`, one OpenROAD session at each of SS, TT and FF with propagated clocks; fails when a port register lies further from the mean arrival than 5% of the period or 30 ps, whichever is wider | four delay cells in the clock of the register behind `rx0_ready` (`test-clock-skew`) |

The constraints set no `set_max_transition -clock_path`, so no script measures the slew on clock paths. The slew
at register clock pins is judged by `signoff` (60 ps at the typical corner).

The kit ships Verilog models of its RVT cells only. Both simulations map every LVT and SLVT cell to the RVT model of
the same cell and give each flip-flop a 20 ps clock-to-output delay (`tests/cells/`), because with zero-delay cells
a register behind a deeper branch of the clock tree takes its neighbour's new value. The macros use the project's
models in `tb/models/`.

### Results on the routed database

The scripts were run directly (not through make) on `6_final.odb` of run r02. Every chain shifts (eight chains of
1,178 flip-flops, none inverting). SLVT is 0.7% of 51,133 cells and RVT 0%. Utilization is 56.7% of the core in
cells and macros. With extracted parasitics:

| corner | insertion, all 9,424 flip-flops | skew | 683 port registers | furthest from the mean |
|---|---|---|---|---|
| SS | 221.8 to 259.1 ps | 37.3 ps | 229.6 to 236.9 ps | 5.2 ps |
| TT | 158.8 to 185.9 ps | 27.1 ps | 165.9 to 171.2 ps | 4.5 ps |
| FF | 123.7 to 144.7 ps | 21.0 ps | 130.6 to 134.7 ps | 4.2 ps |

The four-state reset check reads the synthesized netlist, so its result below stands for the routed block too.

### Results on the clock-tree database

Scan shift on `4_clock.odb` and on `3_scan.odb`, with the same lengths on both:

| chain | flip-flops | inversion |
|---|---|---|
| 0 to 7 | 1178 each, 9424 in all (every scan flip-flop) | none (even length, no inverter on the chain) |

Four-state reset on `1_synth.v`: **fails**. `tx0_last` to `tx5_last` are X after edge R + 2 and known from edge
R + 3 on. Every other checked output is 0 or 1 from edge R + 2 on. `tx_last` is a data register of the tx output
stage, loaded whenever `tx_valid` is low, and at edge R + 2 it takes the spare entry and upstream words, which are
reset only at that edge.

Vt shares (standard cells, taps and fill excluded):

| database | cells | SLVT | LVT | RVT |
|---|---|---|---|---|
| 3_scan | 44,757 | 0.0% | 100.0% | 0.0% |
| 4_clock | 50,827 | 0.6% | 99.4% | 0.0% |

Utilization (standard cells and macros over the core, taps apart):

| database | core | utilization | taps and fill |
|---|---|---|---|
| 2_floorplan | 112.32 x 169.56 um, 1.510:1 | 51.5% | 0.5% |
| 3_scan | | 52.2% | 0.5% |
| 4_clock | | 56.5% | 0.5% |

Clock on `4_clock.odb`, placement parasitics with clock wires on M5, latency midway between early and late arrival:

| corner | insertion, all 9,424 flip-flops | skew | mean | 683 port registers | port skew | furthest from the mean |
|---|---|---|---|---|---|---|
| SS | 331.9 to 357.5 ps | 25.7 ps | 343.6 ps | 336.3 to 347.4 ps | 11.1 ps | 7.3 ps |
| TT | 238.7 to 257.4 ps | 18.7 ps | 249.0 ps | 245.7 to 254.0 ps | 8.3 ps | 5.0 ps |
| FF | 185.7 to 203.8 ps | 18.0 ps | 195.7 ps | 194.9 to 201.6 ps | 6.7 ps | 5.9 ps |

The port registers lie within 30 ps of the mean at every corner.

Run times with four threads: the scan shift takes about 13 minutes (2,676 shift cycles in Icarus), the reset
simulation under a minute, and each clock corner about 45 s.

Planted faults: every script failed as it must.

| target | result |
|---|---|
| test-scan-shift | chain 6, which holds the flip-flop whose SE was tied low, does not return the pattern; the other seven pass |
| test-reset-x | every checked output X from edge R + 2 on, 500 of 500 cycles |
| test-vt-shares | SLVT 100.0% of 50,827 cells; and RVT 0.0% with `VT_ECO=1` on 4_clock |
| test-utilization | 53.3% at the floorplan |
| test-clock-skew | at SS the late register lies 232.5 ps from the mean (port skew 239.8 ps) |

## Documents

- `doc/specification.rst`: formats, arithmetic, frame protocol, pipeline and latency, reset, floorplan and clocking
- `doc/interface.rst`: ports, registers, and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests and runs that cover them
- `doc/protocol_models.rst`: the Murphi models, what they check and what they found
- `runs/index.rst`: the table of runs and their records
