======================================
r04: leakage recovery on the r03 block
======================================

The closed block of run r03 is 99.3% LVT, and the specification asks for at least 35% RVT after recovery. The
recovery is a stage on the routed database (``make eco``, ``flow/lib/eco_leakage.tcl`` with the settings in
``flow/stub_router/eco.tcl``). Every LVT cell other than the clock-tree buffers and clock gates is a candidate. In
rounds of falling slack (300 ps down to 25 ps) the cells whose worst path has that much slack move to their RVT
twin, and after each round every swap that takes an end below 10 ps of setup or 1 ps of hold at SS, TT or FF, in
func or shift, or that breaks a slew or capacitance limit, is undone. Where an end starts below a floor, its starting
slack is the floor. The L, SL and R cells of the kit share size, site and pins, so a swap needs no new placement or
routing and only the stream is redone.

``make signoff-eco THREADS=8`` ran the stage on the clone of run r03, streamed ``eco/7_eco.gds``, and ran
``signoff run signoff/stub_router_eco.toml``. That configuration has the block's limits, design, macros and modes, and
a ``[frozen]`` table that starts from ``6_final.odb`` and keeps ports, logic, clock tree, placement, pins, outline
and every layer from V0 to V9. The stage took 928 s on eight threads. Its rounds, from the stage log::

    round at 300 ps: 28236 cells to R
    round at 200 ps: 9151 cells to R
    round at 100 ps: 2717 cells to R
    settle pass 1: 128 ends under the floors, 295 swaps undone
    round at 35 ps: 986 cells to R
    settle pass 1: 706 ends under the floors, 673 swaps undone

Results
=======

============================ ================================ ================================
figure                       closed block (r03)               after recovery
============================ ================================ ================================
SLVT, LVT, RVT of 51,308     0.7%, 99.3%, 0.0%                0.7%, 11.3%, 88.1%
leakage at TT, whole block   1,356.3 uW                       1,310.5 uW
leakage at TT, std. cells    67.2 uW                          21.5 uW
leakage at TT, memories      1,289.0 uW                       1,289.0 uW
setup slack, func, SS        +7.0 ps                          +7.4 ps
hold slack, func, FF         +0.4 ps                          +4.5 ps
hold slack, func, SS         +7.8 ps                          +14.0 ps
power at TT (workload)       91.18 mW                         90.64 mW
static IR drop               1.25%                            1.25%
============================ ================================ ================================

Leakage is ``report_power`` at TT with the functional constraints and the extracted parasitics, read by the stage
before and after the swaps. The other figures are from the two sign-off runs. Hold slack grew where RVT cells,
which are slower, now sit on the shortest paths.

The first sign-off run of the ECO passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` had no
row for ``stub_router_eco``. ``frozen`` passed with no change to any kept item or layer. A second run with
``RECORD=1`` wrote those rows and gave SIGNOFF PASS with 29 checks passed.

What is thin or unchecked
=========================

- The memories take 98% of the TT leakage after recovery, on their stated typical view, so the swaps save 68% of
  the standard cells' leakage and 3.4% of the block's.
- The ECO spends setup slack down to its own floor of 10 ps at SS, and holds ends that start lower at their
  starting slack.
- The rounds at 35 and 25 ps undo most of what they swap.
