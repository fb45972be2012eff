# Khondalite-SCR stub router

`stub_router` is the stub concentrator and router of one detector quadrant in the Level-1 track-trigger back end.
It takes module-local stubs from eight receive links, converts them to global coordinates through four transform
tables, assigns each stub to one or two of three overlapping azimuth sectors, and sends every sector's stubs,
sorted by bunch crossing, to two processing-board slots on six transmit links. It is built as an ASAP7 hard macro
at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), one flat level with 51,781 standard cells (run r15), four
fakeram7_128x64 tables and six fakeregfile_128x64 reorder buffers. The chip carries four instances.

<img src="runs/pictures/r14_units_small.png" width="240" alt="routed stub_router with its cells coloured by unit: link inputs and reorder ports at the west edge around the reorder buffers, output buffers and crossbar in the middle, the pipelines beside the tables on the east edge">

The routed block of release 1.0.2 after leakage recovery, cells coloured by unit (`make picture` on run r14):
link inputs (blue) and reorder ports (orange) along the west edge, where every link pin lies, around the two
staggered columns of reorder buffers (B0 to B5), the output buffers and crossbar (purple) in the middle, frame
control and configuration (vermillion), and pipeline 0 (green) and pipeline 1 (sky blue) beside the tables (T0 to
T3) on the east edge. Clock-tree and delay cells are grey. The data flow runs east to the tables and folds back west
to the transmit pins. The full picture with its legend is `runs/pictures/r14_units.png`.

## Release 1.0.2

Release 1.0.2 is release 1.0.1 (commit `24fb29c`) with one RTL fix and shift constraints that time every
flip-flop.

- RTL: commit `13a75e0`. A link that reported, was disabled and enabled again before the window opened kept its
  report, which counted again once it was enabled, and went to skip, so it never reported again. When the others
  reported frame B after its report of B + 50, the window opened at B + 51 and 50 frames of every link were
  dropped. Now a disabled link loses its report, and a link enabled before the window opens returns to sync
  (review row W4). The run `disable` checks both cases, which fail on release 1.0.1's RTL.
- Constraints: commit `df1948a`. `constraints/shift.sdc` held `scan_en` at 1 on the port. Every clock gate takes
  `scan_en` as its test enable, and OpenSTA passes no clock edge through a gate whose test enable is held at 1, so
  sign-off's shift mode left the 5,127 flip-flops behind clock gates untimed, and the paths from `scan_en` to the
  gates and to `scan_out` were timed in no mode. The file now holds the scan flip-flops' SE pins at 1 and leaves
  `scan_en` free with its budget, and sign-off, the flow, its checks and the views read it alike (review row C12).
  `make test-check-flow` shows the flow check failing on the old reading.
- Testbench: the run `burst` also sends stubs in the overlap of sectors 0 and 1 from one pipeline's links alone,
  where both ports of the slot must write in every cycle. The eight draws of mutants give the figures of release
  1.0.1 (`runs/mutant_draws.rst`).

**Release 1.0.2 is signed off by run r15** (`runs/r15_release.rst`): one `make signoff RELEASE=1 THREADS=12` from
a clean clone of commit `50a87d2`, with an empty build folder, 5,227 s. It built the closed block, its leakage
recovery and the hand-off views, ran `signoff run ... --release` on both configurations and every own script on
both databases. What ships is the recovered block, `eco/7_eco`. The views in `views/` and the rows of
`runs/signoff.csv` come from the record run r14 (`runs/r14_record.rst`), one `make signoff RECORD=1 THREADS=12`
from a clean clone of commit `df1948a`, whose flow differs from `50a87d2`'s only by a comment in the shift
constraints.

| configuration | verdict with `--release` |
|---|---|
| `signoff/stub_router.toml` (closed block, `6_final`) | SIGNOFF PASS, 29 passed, 5 not applicable (frozen, antenna, rebuilt, levels, faults) |
| `signoff/stub_router_eco.toml` (leakage recovery, `eco/7_eco`) | SIGNOFF PASS, 31 passed, 3 not applicable (antenna, levels, faults) |

On the recovered block `rebuilt` found the seven committed views equal to those that the run built (they are byte
for byte the same), and `frozen` found ports, logic, clock tree, placement, pins and every layer as on the closed
block. `record` found every figure of `runs/signoff.csv` equal to r14's. r15 rebuilt every database of r14 byte for
byte. Every own script passed on both databases. No row stands in `signoff/pending`.

The memories have only a typical timing view, so every figure that rests on them is an estimate.

| target | specification | measured in r15 |
|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +10.1 ps at SS after recovery (+15.3 ps on the closed block) |
| hold | met in both modes at every corner, 8 ps uncertainty | +5.4 ps at FF, +13.0 ps at TT, +20.2 ps at SS after recovery (closed block: +5.6, +7.7, +8.4 ps), the same in func and shift |
| shift mode | 200 MHz, every port with 20% of the period outside | setup slack +2,047.9 ps at SS after recovery (`scan_en` to `scan_out[6]`), +2,190.4 ps on the closed block |
| latency, pin to reorder buffer | at most 12 cycles | 11 (`latency_cycles`, bench `latency`) |
| writes into one port | 1.0 per cycle | 1.0 (`port_write_rate`, bench `burst`) |
| sustained workload | 0.2 stubs per link per cycle, no drops | 0.2 and 0 drops (`workload_link_rate`, `workload_drops`) |
| outline | at most 19,500 um2 (goal), 1.5:1, long edge west, 52% starting utilization | 113.94 x 170.91 um die (19,473.5 um2), core 1.510:1, 51.9% at the floorplan |
| electrical | Liberty's and the SDC's slew and capacitance limits | met; worst slew at SS 309.4 ps after recovery (312.8 ps on the closed block), limit 320 ps |
| SLVT share | at most 32% | 0.8% of 51,781 cells |
| RVT share after leakage recovery | at least 35% | 86.2%; standard-cell leakage at TT 65.5 to 23.1 uW |
| static IR drop, DRC, LVS | 2% per rail, clean, clean | 1.24% (8.70 mV, `VDD`) at 90.59 mW, an estimate on the memories' stated power; DRC clean on the windows that signoff chooses; LVS clean |
| placed cells | about 50,000 | 51,781 routed |

Open or thin in release 1.0.2:

- The block aims to keep 6 ps of hold for flat chip timing, where its hold may read worse than alone. Sign-off
  reads +5.6 ps at FF on the closed block (`rx0_valid` to link 0's pin register) and +5.4 ps on the recovered
  block, which ships, in both modes; the flow's own report of the closed block read +6.0 ps. Sign-off's own hold
  limit of 0 ps is met at every corner in both modes.
- The `rtl` check rests on 20,000 random cycles for two compare points (`config_word[30]`, `config_word[31]`), not
  on a proof.
- The DRC deck ran on 44 of the die's 216 windows in the release run, as signoff draws them. 14 more draws
  (`--only drc --seed 1` to `8` and `13` to `18`) on the same layout passed and bring it to 172 windows; the other
  44, 34 over memories, seven at the die's edge and three in the core, were not judged (`runs/r15_release.rst`).
- The timing models carry no OCV derate, and every figure that rests on the memories is an estimate.
- 23 survivors of the eight draws of mutants stay listed as weaknesses of the bench, each with a reason from
  reading the RTL; none is proved (`runs/mutant_draws.rst`, review row W2).
- The clock tree spreads over 35.5 ps at SS, between branches behind clock gates and free ones (48.9 ps in
  release 1.0.1, 21.9 ps in release 1.0). The clock stage still balances the gates on the placement estimate
  (review row C11), and no fix was made.
- The bench of release 1.0.2 passes every run on a one-line fault that drops the reset of `reply_valid` in
  config_decoder, which lets a reply that waits for tx0 at a reset reach tx0 after it. The bench after the
  release fails `reset_min` on that fault (review row W5); the RTL of the release resets `reply_valid`.

Release 1.0.2 is commit `50a87d2`. The commits after it change records and documents, and the bench: the run
`reset_min` and the fault list of `make bench-faults` (review row W5). RTL, constraints and flow are those of
`50a87d2`. To rebuild the
hand-off, clone it beside the specification's limits, leave `build/` empty (or make it a link to an empty folder)
and run `make signoff RELEASE=1 THREADS=12`, about 90 minutes on 12 threads of the machine that ran r15.
Detailed routing has been run on 12 threads only for this content, so the release uses 12. The views are then in
`build/flow/views` (LEF, pin file, SS/TT/FF timing models, func and shift constraints, netlist, SPEF and GDS), and
`make views` alone rebuilds them from an existing flow folder. `doc/integration.rst` tells the chip team how to
use them. No script or patch of an earlier ECO or metal change is left outside the flow: the leakage recovery is
the only ECO, and `make signoff` runs it.

## Release 1.0.1

Release 1.0.2 above replaces release 1.0.1 as the hand-off. Release 1.0.1 is release 1.0 (commit `66debe1`) with one RTL fix, one floorplan fix and a stronger testbench.

- RTL: commit `79b0122` sets a port's round-robin pointer past the upper output of the winner's pipeline. The
  bench's run `full_bins`, with every link sending stubs for one port at full rate, found on the frozen RTL that
  rx4 to rx7 sent 24 of their 160 stubs while rx0 to rx3 sent all 160 on ports 0 to 3. With the fix both halves
  send their 160 stubs over the same 284 edges on every port (review row W3).
- Testbench: a twelfth run, `link_states`, and longer `config` and `full_bins` runs (see Testbench). Every draw
  of mutants that was run meets both bars, the default draw and seeds 1, 2, 3 and 7 as well as seeds 19, 31 and
  53, which were held out until their first run (`runs/mutant_draws.rst`, review row W2).
- CI runs a second draw of mutants (seed 1) beside the default one.
- Floorplan: commit `6cbf4bd` takes whichever of the two die widths on the 0.54 um grid brings the core nearest
  52% utilization. Run r10, the first build of the crossbar fix, missed the 19,500 um2 outline goal with a
  114.48 x 171.72 um die at 51.5%, because its netlist held 17.6 um2 more and the rounded width took the next step
  (`runs/r10_record.rst`, review row C10). With the new rule the netlist keeps release 1.0's 113.94 x 170.91 um.

**Release 1.0.1 is signed off by run r13** (`runs/r13_release.rst`): one `make signoff RELEASE=1 THREADS=14`
from a clean clone of commit `24fb29c`, with an empty build folder, 4,412 s. It built the closed block, its leakage
recovery and the hand-off views, ran `signoff run ... --release` on both configurations and every own script on
both databases. What ships is the recovered block, `eco/7_eco`. The views in `views/` and the rows of
`runs/signoff.csv` come from the record run r12 (`runs/r12_record.rst`), one build of the same content from a clean
clone whose rows were renewed by partial sign-off runs with `--record`; r11, its first try on eight threads,
stopped in detailed routing.

| configuration | verdict with `--release` |
|---|---|
| `signoff/stub_router.toml` (closed block, `6_final`) | SIGNOFF PASS, 29 passed, 5 not applicable (frozen, antenna, rebuilt, levels, faults) |
| `signoff/stub_router_eco.toml` (leakage recovery, `eco/7_eco`) | SIGNOFF PASS, 31 passed, 3 not applicable (antenna, levels, faults) |

On the recovered block `rebuilt` found the seven committed views equal to those that the run built (they are byte
for byte the same), and `frozen` found ports, logic, clock tree, placement, pins and every layer as on the closed
block. `record` found every figure of `runs/signoff.csv` equal to r12's. Every own script passed on both
databases. No row stands in `signoff/pending`.

The memories have only a typical timing view, so every figure that rests on them is an estimate.

| target | specification | measured in r13 |
|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +9.6 ps at SS after recovery (+19.2 ps on the closed block) |
| hold | met in both modes at every corner, 8 ps uncertainty | +5.5 ps at FF, +13.2 ps at TT, +16.7 ps at SS after recovery (closed block: +6.0, +8.7, +12.4 ps) |
| latency, pin to reorder buffer | at most 12 cycles | 11 (`latency_cycles`, bench `latency`) |
| writes into one port | 1.0 per cycle | 1.0 (`port_write_rate`, bench `burst`) |
| sustained workload | 0.2 stubs per link per cycle, no drops | 0.2 and 0 drops (`workload_link_rate`, `workload_drops`) |
| outline | at most 19,500 um2 (goal), 1.5:1, long edge west, 52% starting utilization | 113.94 x 170.91 um die (19,473.5 um2), core 1.510:1, 52.0% at the floorplan |
| electrical | Liberty's and the SDC's slew and capacitance limits | met; worst slew at SS 289.5 ps after recovery (292.3 ps on the closed block), limit 320 ps |
| SLVT share | at most 32% | 0.8% of 51,467 cells |
| RVT share after leakage recovery | at least 35% | 85.7%; standard-cell leakage at TT 65.3 to 23.5 uW |
| static IR drop, DRC, LVS | 2% per rail, clean, clean | 1.41% (9.87 mV, `VSS`) at 90.66 mW, an estimate on the memories' stated power; DRC clean on the windows that signoff chooses; LVS clean |
| placed cells | about 50,000 | 51,467 routed |

Open or thin in release 1.0.1:

- The block aims to keep 6 ps of hold for flat chip timing, where its hold may read worse than alone. The closed
  block meets it at every corner (+6.0 ps at FF), but the recovered block, which ships, reads +5.5 ps at FF, since
  the recovery's hold floor is 1 ps. Sign-off's own hold limit of 0 ps is met at every corner in both modes, but
  its shift mode held `scan_en` at 1 on the port and so left the 5,127 flip-flops behind clock gates untimed there
  (review row C12). The flow's own shift timing covered them.
- The `rtl` check rests on 20,000 random cycles for two compare points (`config_word[30]`, `config_word[31]`), not
  on a proof.
- The DRC deck ran on 44 of the die's 216 windows in the release run, as signoff draws them. 24 more draws
  (`--only drc --seed 1` to `24`) on r13's recovered block passed and bring it to 179 windows; the other 37, 27
  over memories and ten at the die's edge, were not judged (`runs/r13_release.rst`).
- The timing models carry no OCV derate, and every figure that rests on the memories is an estimate.
- 23 survivors of the eight draws of mutants stay listed as weaknesses of the bench, each with a reason from
  reading the RTL; none is proved (`runs/mutant_draws.rst`, review row W2).
- The clock tree spreads over 48.9 ps at SS, against 21.9 ps in release 1.0, between branches behind clock gates
  and free ones. Setup and hold are met and the port registers stay within 7.4 ps of the mean arrival. `make
  clock-gates` on r13 shows why: the clock stage balances the gates on the placement estimate, which left them
  from -13.2 to +23.0 ps of the free registers' mean and never delays the free tree for a late gate, and
  extraction moves them by -26.9 to +9.8 ps (`runs/r13_release.rst`, review row C11). No fix was tried. The static
  drop rose from 1.27% to 1.41% on `VSS`; its worst points are four BUFx12 clock buffers that the clock stage placed
  together beside port 1's reorder buffer (`runs/r13_release.rst`), and release 1.0's were not compared.

Release 1.0.1 is commit `24fb29c`; the commits after it up to `c0e9e98` change only records and documents. To
rebuild it, clone it beside the specification's limits, leave `build/` empty (or make it a link to an empty folder)
and run `make signoff RELEASE=1 THREADS=14`, about 75 minutes on 14 threads of the machine that ran r13. Detailed
routing has been run on 14 threads only for this content, so the release uses 14. The views are then in
`build/flow/views` (LEF, pin file, SS/TT/FF timing models, func and shift constraints, netlist, SPEF and GDS), and
`make views` alone rebuilds them from an existing flow folder. `doc/integration.rst` tells the chip team how to
use them.

## Release 1.0

Releases 1.0.1 and 1.0.2 above replace release 1.0 as the hand-off. **Release 1.0 was signed off by run r09**
(`runs/r09_release.rst`): one `make signoff RELEASE=1 THREADS=8` from a clean clone of commit `66debe1`, with an
empty build folder, 12,525 s. It built the closed block, its leakage recovery and the hand-off views, ran `signoff
run ... --release` on both configurations and every own script on both databases.

| configuration | verdict with `--release` |
|---|---|
| `signoff/stub_router.toml` (closed block, `6_final`) | SIGNOFF PASS, 29 passed, 5 not applicable (frozen, antenna, rebuilt, levels, faults) |
| `signoff/stub_router_eco.toml` (leakage recovery, `eco/7_eco`) | SIGNOFF PASS, 31 passed, 3 not applicable (antenna, levels, faults) |

On the recovered block `rebuilt` found the seven committed views in `views/` equal to those that the run built, and
`frozen` found ports, logic, clock tree, placement, pins and every layer as on the closed block. Every own script
passed on both databases. No row stands in `signoff/pending`. The RTL is frozen at commit `6c31193`; later RTL
changes need a reason from a report, a review or a failing test.

The memories have only a typical timing view, so every figure that rests on them is an estimate.

| target | specification | measured in r09 |
|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +10.0 ps at SS after recovery (+15.0 ps on the closed block) |
| hold | met in both modes at every corner, 8 ps uncertainty | +5.2 ps at FF, +8.6 ps at TT, +10.6 ps at SS after recovery (closed block: +6.0, +5.8, +6.0 ps) |
| latency, pin to reorder buffer | at most 12 cycles | 11 (`latency_cycles`, bench `latency`) |
| writes into one port | 1.0 per cycle | 1.0 (`port_write_rate`, bench `burst`) |
| sustained workload | 0.2 stubs per link per cycle, no drops | 0.2 and 0 drops (`workload_link_rate`, `workload_drops`) |
| outline | at most 19,500 um2 (goal), 1.5:1, long edge west, 52% starting utilization | 113.94 x 170.91 um die (19,473.5 um2), core 1.510:1, 51.9% at the floorplan |
| electrical | Liberty's and the SDC's slew and capacitance limits | met; worst slew at SS 290.0 ps after recovery (293.9 ps on the closed block), limit 320 ps |
| SLVT share | at most 32% | 0.8% of 51,807 cells |
| RVT share after leakage recovery | at least 35% | 86.0%; standard-cell leakage at TT 65.4 to 23.2 uW |
| static IR drop, DRC, LVS | 2% per rail, clean, clean | 1.27% (8.87 mV, `VSS`) at 90.64 mW, an estimate on the memories' stated power; DRC clean on the windows that signoff chooses; LVS clean |
| placed cells | about 50,000 | 51,807 routed |

Open or thin in release 1.0:

- The block aims to keep 6 ps of hold for flat chip timing, where its hold may read worse than alone. The closed
  block meets it at SS and FF but reads 5.8 ps at TT, and the recovered block, which ships, reads 5.2 ps at
  FF, since the recovery's hold floor is 1 ps (a 6 ps floor was tried on r08c and did not settle). Sign-off's own
  hold limit of 0 ps is met at every corner in both modes, but its shift mode left the flip-flops behind clock
  gates untimed, as in release 1.0.1 (review row C12).
- The `rtl` check rests on 20,000 random cycles for two compare points (`config_word[30]`, `config_word[31]`), not
  on a proof.
- The DRC deck ran on 44 of the die's 216 windows, as signoff chooses them, not on the whole die.
- The timing models carry no OCV derate, and every figure that rests on the memories is an estimate.
- The bench of release 1.0 is weaker than its `mutants` result suggests. Sign-off's default draw catches 30 of 30
  and 20 of 20, but other draws of `signoff run signoff/stub_router.toml --only mutants --seed N` on commit
  `f5ccba9` fail. Most survivors lie in the link state machine and in frame arithmetic above the low bits, the rest
  in the configuration path, the output buffers and the reorder ports (review row W2). Release 1.0.1's bench
  answers this.

  | draw | all (bar 85%) | control (bar 70%) | verdict |
  |---|---|---|---|
  | default (r09) | 30 of 30 | 20 of 20 | pass |
  | seed 1 | 25 of 30 (2 proved equivalent, 1 set aside) | 17 of 20 (2 proved equivalent) | fail |
  | seed 2 | 23 of 30 (3 proved equivalent) | 17 of 20 (2 proved equivalent) | fail |
  | seed 3 | 28 of 30 | 18 of 20 | pass |
  | seed 7 | 25 of 30 (1 proved equivalent, 1 set aside) | 10 of 20 | fail |
- The crossbar of release 1.0 does not take the pipelines in turn on ports 0 to 3: pipeline 0 wins every cycle in
  which both offer a stub for the port, so the links of pipeline 1 wait while pipeline 0 has stubs for that port.
  No stub is lost and the port still writes one stub per cycle. Release 1.0.1 fixes it (review row W3).

Release 1.0 is commit `66debe1`. To rebuild it, clone that commit beside the specification's limits, leave
`build/` empty and run `make signoff RELEASE=1 THREADS=8`, about 3.5 hours on the eight threads of the machine
that ran r09.

Runs before release 1.0: r08 (`runs/r08_closure.rst`), one `make signoff RECORD=1` of commit `14c550c`, gave
SIGNOFF PASS on both configurations and wrote `runs/signoff.csv`, whose slack rows were renewed from r09's build
(the record run r12 of release 1.0.1 has since renewed the file).
Commit `b85095f` then held the recovery's slew to 290 ps (r08b), and commit `527d57f` moved the launching
flip-flops of seven scan inputs to RVT (r08c), each judged on r08's databases before r09 built them together.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block
off), Yosys with read_slang, OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need `rumur` (Debian package).

The test command is `.ci/run`, which installs the Debian packages it uses and runs `make ci`: the bench, coverage
and mutants on the RTL, a second draw of mutants (`--seed 1`) beside them, the bench on the listed one-line RTL
faults and that script's planted fault, the flow through global placement with its checks, and `signoff --early`
on the placed database. On commit `f02280e` it took 441 s with eight threads,
from a clean clone with an empty `HOME`, with nothing else running on the machine.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make bench-faults` | the bench on each one-line RTL fault of `tests/bench/rtl_faults.txt`: the run that the list names must pass on the RTL as it is and fail on a copy with the fault (Verilator, in `build/bench_faults`) |
| `make test-bench-faults` | the same script on a fault that changes nothing, where it must fail |
| `make synth`, `make floorplan`, `make place`, `make clock`, `make grt`, `make route`, `make gds` | the flow up to a stage, in `build/flow` |
| `make check-flow`, `make check-targets` | unconstrained endpoints, unclocked registers and unmatched constraints in both modes, each SDC read as sign-off reads it; illegal macros, unconnected supplies; floorplan and scan targets |
| `make test-check-flow`, `make test-check-targets` | each check on a planted fault, where it must fail: an output delay on a port that does not exist, shift constraints that hold `scan_en` itself at 1 (which stops the clock at every clock gate), a moved link pin |
| `make model` | the Murphi models of the frame protocol and the output pipeline |
| `make views` | the hand-off views of the leakage-recovered block, in `build/flow/views` (`make views-commit` copies the text views into `views/`) |
| `make signoff` | the flow to GDS, the leakage recovery and the views, `signoff run` on both configurations and the own scripts on both databases (`RECORD=1` records both runs, `RELEASE=1` gives them `--release`) |
| `make eco` | the leakage recovery on `6_final.odb`, in `build/flow/eco`, with the Vt shares |
| `make signoff-eco` | `make eco`, then `signoff run signoff/stub_router_eco.toml` on its database and GDS |

Every stage is redone when the content of its inputs changes. `build/` can be a link to a cache folder.

### Testbench

The bench (`tb/`) is a self-checking class that drives every pin at the falling edge and judges each transfer on
tx against its scoreboard and the reference model (`model/stub_router_model.sv`): every stub's global word, port and
bin, the bin order and trailer of every readout, every reply, and `err` in every cycle in which its causes are
known. Registers and counters are read back through rx0 and tx0 and compared with their exact values wherever the
specification fixes them. It has twelve runs, named by `+test=NAME`.

| run | behaviour |
|---|---|
| `workload` | one stub per link every five cycles over eight frames across the wrap of the frame number, a fifth of them in an overlap; the link rate and drops, and the activity for power |
| `sector_order` | the same with each crossing sent in azimuth order |
| `burst` | 128 stubs of one frame for port 0 at the links' top rate; the port's write rate. Then overlap bursts, one port against busy sectors, and one pair of links at a time with every stub in sectors 0 and 1, where both ports of the slot must write in every cycle |
| `latency` | one stub in an otherwise empty frame; pin to reorder buffer in cycles |
| `backpressure` | random, toggling and bursty `txN_ready`, `tx0_ready` held low in a readout and behind replies |
| `reset` | skewed links cut by a reset inside a packet, then a reset after which rx7 stays silent |
| `reset_min` | one-edge resets at power-up, in mid-traffic and twice in a row; then one while a register read's reply waits behind a readout with `tx0_ready` low, after which no word of that reply may reach tx0 |
| `silent_link` | a link silent for eight frames, a skipped and a repeated marker, a skip of exactly eight frames |
| `disable` | a silent link disabled and `err` cleared, a busy link disabled in a burst and enabled again, a link disabled before the window opens, and a link that reported, was disabled and enabled again before the window opened, which must report again |
| `config` | registers, boundaries at their extremes, packet and protocol errors and writes during traffic; then table reads from all four tables alternating between the pipelines and during traffic, rx0 stubs of all 64 modules between packets, every opcode, the frame timeout with each single bit, read-only and unknown addresses, stubs in no sector, and every counter read back in a crossed order |
| `full_bins` | overfull bins; then sparse frames over every pair of bins and empty frames on every port, full-bin drops of 16 to 272 in one frame, both pipelines at full rate on each port in turn, one buffer entry at two heads, every order of frame completion, reorder buffers read after long idle periods, and a reset with full queues |
| `link_states` | every link state and transition on every link: the window opened by timeout at frames 0x7FF, 0xFFF and 0x0FF with links that jump, catch up or never report, marker jumps of 1 to 257 frames, frame timeouts of 33 and 2,049 cycles, disable and enable from sync, run and skip, a stale marker and a stub of the wrong frame on each link alone, markers racing the expiry of the timer, and reports racing the opening of the window |

All twelve runs take 2.3 s together in Verilator (`signoff --only bench` on commit `f5b9e23`).

`tests/bench/rtl_faults.txt` lists one-line RTL faults that passed every run of an earlier bench, each with the run
that now fails on it. `make bench-faults` builds the bench with Verilator on the RTL as it is and on a copy with each
fault, and requires that run to pass on the first and fail on the second; CI runs it. The list holds one fault, the
lost reset of `reply_valid` in config_decoder, on which `reset_min` sees two reply words reach tx0 after the reset
(review row W5).

### Hand-off views

`make views` writes the views that chip integration takes into `views/` of the flow folder. They describe what
ships, the leakage-recovered database `eco/7_eco.odb`, so `make eco` runs first when that is out of date, and the
database is never written. The target is redone when the content of its scripts, of either mode's constraints or
of the setup paragraphs that it reads changes. `make views-commit` copies the text views into `views/` of the
repository. Each of them names its generator in its first line, and `signoff/stub_router_eco.toml` lists them under
`[[rebuilt]]`, so that sign-off compares them with a fresh build. The netlist, parasitics and stream stay in the
build folder.

| file | contents | written by |
|---|---|---|
| `stub_router.lef` | die size, the shapes of every pin, and an obstruction over each occupied layer | `write_abstract_lef -bloat_occupied_layers` |
| `stub_router.pins` | every signal port with its direction, edge, layer, centre and size in um, counterclockwise from the north end of the west edge | `flow/lib/abstract.tcl` |
| `stub_router_SS.lib`, `stub_router_TT.lib`, `stub_router_FF.lib` | timing model at each corner, with the die area and `VDD` and `VSS` as pg_pin groups | `write_timing_model`, one OpenROAD session a corner, then `scripts/liberty_view.py` |
| `stub_router_func.sdc`, `stub_router_shift.sdc` | constraints of each mode with the reference register of the port budgets written out, so that they read without the `sdc.tcl` of `signoff` | `write_sdc` after `constraints/func.sdc` or `constraints/shift.sdc`, one session a mode with both sign-off corners loaded |
| `stub_router.v` | final netlist without fill and tap cells | `write_verilog` |
| `stub_router.spef` | extracted parasitics | copy of `6_final.spef` |
| `stub_router.gds` | streamed layout | copy of `eco/7_eco.gds` |

The recovery only swaps cells between Vt flavours of one footprint and keeps every wire and via, and the SPEF holds
no pin capacitance, so the parasitics of the closed block are shipped unchanged.

The pin file is checked before the target completes (`scripts/check_pins.tcl`). Every link pin must be on the west
edge on M4 or M6, each link's pins must stand together, and the links must run rx0, tx0 ... rx5, tx5, rx6, rx7 from
north to south in the file. `make test-views` runs the check on a copy with the lines of `rx1_valid` and
`tx1_valid` swapped and on one with `tx2_data[5]` moved to the south edge, and fails unless the check fails on both.

`write_timing_model` gives the cell area as the block's area and lists the supplies as input pins, so
`scripts/liberty_view.py` corrects every model to the die area and to pg_pin groups, with a voltage map at the
corner's voltage. Each model is then read by OpenSTA in a fresh OpenROAD session and by Yosys (`read_liberty -lib`),
and the target fails on an error or on a supply that is still a port.

Each timing model is written with only its own corner's libraries loaded, because with several corners loaded the
fast model takes the slow clock-to-output. The models are written from the functional constraints without their
driving cells and loads, because `write_timing_model` counts them into every arc. The 10 fF port load alone added
27 ps to the clock-to-output of `tx0_data[0]` at SS and 10 fF to the capacitance of every input. The kit's
extraction rules hold one corner, so every model reads the same parasitics. The models carry no OCV derate (at SS
and 10 fF, `tx0_data[0]` reads 396 ps in the model and 417 ps in flat timing with the 5% derates). They rest on the
typical view of the memories, so their figures are estimates. In functional mode `scan_en` is held low, so it has
no arc, and no model of shift mode is written.

The views in `views/` were written by the build of the record run r14 from its recovered block and copied by
`make views-commit`. The release run r15 wrote the same seven files byte for byte (`make views`, 236 s on 12
threads), and its `rebuilt` check passed on them. Each model gives 19,473.5 um2, the die area, as its area and has
702 signal pins besides `VDD` and `VSS`; the pin file holds 702 ports, 682 of them link pins, and the LEF 704 pins.
The LEF and the pin file are byte for byte those of release 1.0; the timing models and the constraints differ, as
the netlist and the clock tree did. The shift constraints name the SE pin of every scan flip-flop in a case
analysis and give `scan_en` its budget like every input.

The paragraphs below were measured on earlier copies and are kept with the run they name. On a copy of the final
database of run r02 (51,133 cells, die 114.48 x 171.72 um) and a leakage recovery of it to 88.0% RVT, which is not a
recorded run, `make -j4 views THREADS=1` wrote the ten files in 2.5 to 3 minutes. Builds from an empty views folder
at one and at two threads a session gave the same files byte for byte. A fresh extraction of the recovered database
gave the same SPEF as the copy except for its date and the cell names in its `*D` entries, which the copy gives in
their flavours before the recovery.

Before the views moved to the recovered database, those of run r02 were written from the same copy of its final
database in about six minutes with four threads. The LEF is 114.48 x 171.72 um and holds 704 pins (702 signal
ports, `VDD` and `VSS`), each with the same shapes as in the DEF. Its obstructions cover M1 to M7 from x = 0 to
113.4 um, so the east core margin of 1.08 um is left open to routing at the top. In every model `clk` has its
clock-tree paths and 700 of the 701 other signal ports have timing arcs.

| corner | `tx0_data[0]` clock-to-output, rising, at 1.44 / 11.52 fF | clock-tree path, min to max | `rx0_data[0]` setup / hold |
|---|---|---|---|
| SS | 373.1 / 399.7 ps | 173.7 to 283.9 ps | -159.3 / 188.0 ps |
| TT | 277.5 / 294.9 ps | 135.0 to 213.2 ps | -128.1 / 148.6 ps |
| FF | 222.7 / 235.0 ps | 112.7 to 173.0 ps | -108.7 / 124.9 ps |

The netlist, parasitics and constraints were read back into OpenROAD at SS and at FF, one corner a session, and the
constraints gave no warning. They gave the slack that sign-off gave, +16.0 ps of setup and +6.3 ps of hold at SS
and +1.7 ps of hold at FF. Only setup at FF differs, with +296.1 ps against sign-off's +297.5 ps. That path starts
at `tx1_ready`, and sign-off chooses the reference register at each corner alone.

### Leakage recovery

`make eco` moves cells of the closed block to RVT in rounds of falling slack and undoes every swap that takes a path
below 10 ps of setup or 1 ps of hold at any corner and mode, or whose driver puts a pin over 290 ps of slew, the
threshold of the routed Vt stage and 30 ps under Liberty's 320 ps (`flow/lib/eco_leakage.tcl`, settings in
`flow/stub_router/eco.tcl` and the setup paragraph of the routed Vt swaps). Drivers of nets already over 290 ps are
left out. The flavours share footprints, so the routing stays as it is.
`signoff/stub_router_eco.toml` judges the result with the block's limits and a `[frozen]` table that keeps ports,
logic, clock tree, placement, pins and every layer of the closed database. `make signoff` runs the recovery and
judges both databases. In the release run r15 RVT rose from 0.6% to 86.2%, TT leakage of the standard cells fell
from 65.5 to 23.1 uW and that of the block from 1,354.7 to 1,312.0 uW, as the memories take 1,289.0 uW (release
1.0.1, run r13: 0.9% to 85.7%, 65.3 to 23.5 uW; release 1.0, run r09: 0.7% to 86.0%, 65.4 to 23.2 uW).

## Own sign-off scripts

`signoff` does not trace scan chains, simulate the reset in four states or measure the Vt mix, so the project
checks these itself. `make own-checks` runs every script on the newest database of the flow (`6_final.odb`, else
`4_clock.odb`, else `3_scan.odb`), and `make own-checks-all` runs them on `6_final` and again on `eco/7_eco` with
its own netlist and the RVT bar. `make signoff` runs `make own-checks-all` beside its two `signoff` runs. The
reset check runs on the synthesized netlist and on each final netlist. `make -k own-checks` runs them all even
when one fails. Each script was seen to fail on a planted fault, and `make test-own-checks` repeats those runs.

| script | make target | checks | planted fault (make target) |
|---|---|---|---|
| `scripts/scan_shift.sh` | `scan-shift` | a pseudo-random pattern longer than every chain, shifted with `scan_en` high at 200 MHz through the database's netlist (Icarus, the kit's cell models), comes out of every `scan_out` after exactly the chain's length, with its inversion parity | one flip-flop's SE tied low (`test-scan-shift`) |
| `scripts/reset_x.sh` | `reset-x` | after reset has acted (edge R + 2 on, see the specification's Reset section), `rxN_ready`, `txN_valid`, `txN_last`, `err` and `scan_out` are never X or Z in 500 idle cycles of the synthesized netlist and of each final netlist, with every flip-flop and memory starting unknown and `rst_n` low at three edges | the reset pin register's D input tied high (`test-reset-x`) |
| `scripts/vt_shares.tcl` | `vt-shares` | SLVT at most 32% of the standard cells (taps and fill excluded). RVT at least 35% only with `VT_ECO=1`, for the leakage recovery's database | every LVT cell swapped to SLVT, and the closed database run with `VT_ECO=1` (`test-vt-shares`) |
| `scripts/utilization.tcl` | `utilization` | a 1.5:1 core standing on its long west edge, and 52% utilization (cells and macros, taps apart) at the floorplan within one point; reports the final one | a fifth fakeram7_128x64 added to the floorplan (`test-utilization`) |
| `scripts/clock_skew.tcl` | `clock-skew` | insertion delay and skew over every flip-flop and over the registers at the link ports and `err`, one OpenROAD session at each of SS, TT and FF with propagated clocks; fails when a port register lies further from the mean arrival than 5% of the period or 30 ps, whichever is wider | four delay cells in the clock of the register behind `rx0_ready` (`test-clock-skew`) |

`make clock-gates` (`scripts/clock_gate_offsets.tcl`) is a report, not a check, and gives no verdict: at SS it
lists each clock gate's flip-flops against the free ones by their mean arrival, with extracted parasitics on a
routed database and with the placement estimate that the clock stage balances on.

`scripts/drc_windows.py` is a report too: it reads which of the die's windows each output folder of signoff's
drc check covered, and maps their union.

The constraints set no `set_max_transition -clock_path`, so no script measures the slew on clock paths. The slew
at register clock pins is judged by `signoff` (60 ps at the typical corner).

The kit ships Verilog models of its RVT cells only. Both simulations map every LVT and SLVT cell to the RVT model of
the same cell and give each flip-flop a 20 ps clock-to-output delay (`tests/cells/`), because with zero-delay cells
a register behind a deeper branch of the clock tree takes its neighbour's new value. The macros use the project's
models in `tb/models/`.

### Results of run r15

`make signoff` ran every script on both databases of the release run r15 (`6_final` and `eco/7_eco`, and
`1_synth.v`, `6_final.v` and `eco/7_eco.v` for the reset), and every script passed, with the figures of the record
run r14. Every chain shifts: chains 0, 2, 4 and 6 hold 1,177 flip-flops and invert, chains 1, 3, 5 and 7 hold
1,178 and do not, 9,420 in all (release 1.0 had eight chains of 1,178, none inverting; the crossbar fix of release
1.0.1 took four flip-flops out). No control output is unknown from edge R + 2 to R + 501 with `rst_n` low at three
edges. SLVT is 0.8% of 51,781 cells on both; RVT is 0.6% on the closed block and 86.2% after recovery. The core is
111.78 x 168.75 um (1.510:1), with 51.9% utilization at the floorplan and 57.1% at the end. With extracted
parasitics, on the recovered block (the closed block reads within 0.1 ps):

| corner | insertion, all 9,420 flip-flops | skew | 683 port registers | furthest from the mean |
|---|---|---|---|---|
| SS | 200.0 to 235.5 ps | 35.5 ps | 213.7 to 217.7 ps | 2.8 ps |
| TT | 142.6 to 168.8 ps | 26.2 ps | 154.0 to 156.9 ps | 1.5 ps |
| FF | 110.6 to 131.4 ps | 20.8 ps | 120.7 to 123.1 ps | 1.7 ps |

Release 1.0.1 (run r13) read 48.9, 36.1 and 29.0 ps of skew at SS, TT and FF with the port registers within 7.4 ps
of the mean, and release 1.0 (run r09) 21.9, 16.0 and 13.5 ps within 5.2 ps. The spread lies between gated and
free branches of the tree, and `make clock-gates` traced it to the clock stage's balance on the placement estimate
(`runs/r13_release.rst`, review row C11). On r14's closed block the report puts the gates at -16.0 to +19.5 ps of
the free flip-flops' mean at SS, against -28.1 to +20.7 ps in r13 (`runs/r14_record.rst`).

The four-state reset check failed on run r02 (`tx0_last` to `tx5_last` X at edge R + 2), which asked for the reset
of `txN_last` in commit `6c31193`.

The scan shift takes about 13 minutes (2,676 shift cycles in Icarus), the reset simulation under a minute, and each
clock corner about 80 s with eight threads.

Planted faults, run on the databases of run r02: every script failed as it must.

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
- `doc/integration.rst`: views, orientation, clock, reset, scan, power, routing and keep-out for the chip
- `doc/design_review.rst`: the review findings and the tests and runs that cover them
- `doc/protocol_models.rst`: the Murphi models, what they check and what they found
- `runs/index.rst`: the table of runs and their records
