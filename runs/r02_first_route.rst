=====================================
r02: clock tree, first route and GDS
=====================================

The block at PIPELINES = 2 was taken from its placed database through the clock tree, global and detailed routing,
fill and streaming, and then given to the full sign-off run (``make route gds``, then ``signoff run
signoff/stub_router.toml -j 8``). Every stage ran on eight threads. Timing in the flow uses the SS corner for setup
and the FF corner for hold, both loaded in one session, with the macros' typical view at both.

Clock tree
==========

The first tree (4_clock at commit ``beefbe0``) met setup by 0.13 ps, and its hold repair grew the cell area by
3.0%. Its own log showed where the arrivals went::

    [INFO CTS-0011]  Clock net "clk" for macros has 97 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4297 sinks.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -87.838 | -49406.074 | g_port[3].u_reorder_port.u_reorder_ram.u_macro/wdata_in[17]

The 97 sinks of the "macro" tree are the 97 clock gates: the tree builder puts every clock gate on a tree of its own,
as it does for macros, and balances that tree against the register tree only coarsely. The gates' clock pins spread
from 185 to 286 ps, so the gated registers were clocked from 300 to 374 ps while the free registers sat at 347 to
360 ps. The macros' clock pins had been joined to the nearest leaf net after the tree. That search also matched the
gate tree's leaves (table 1 landed on one, at 286 ps), and each macro clock pin loads 25 fF, which slowed the shared
leaf. The reorder buffers were therefore clocked at 392 to 403 ps, 36 to 47 ps after the mean of the free registers
and later still against the gated port registers that write them, while every macro input needs 50 ps of hold.

Two steps after the tree builder fix this in ``flow/stub_router/clock.tcl``. Each macro clock pin gets a BUFx12 of
its own, fed from the branch above its nearest register leaf whose arrival clocks the macro about 80 ps before the
registers. The macro paths have the room for it: at the tree stage the worst setup slack into the macros is 280 ps
and out of them 605 ps. Then, in up to four rounds, a BUFx2 is put in front of every clock gate whose registers
arrive more than 10 ps before the mean of the free registers (93 buffers in three rounds). The constraints are read
again after both steps, with ``clock_tree_built`` set, so the port budgets count from the new mean arrival.

Arrivals at SS, late, with the tree stage's placement estimate and M5 wire RC on the clock nets (ps):

========================== ===================== =====================
clock pins                 first tree            this run
========================== ===================== =====================
free registers (4,297)     347 to 398, mean 356  354 to 375, mean 365
gated registers (5,127)    300 to 374, mean 345  356 to 383, mean 370
clock gates (97)           185 to 286            245 to 292
reorder buffers (12 pins)  392 to 403            269 to 331
tables (4)                 286 to 387            298 to 343
========================== ===================== =====================

Hold repair at the tree stage then started from -29.1 ps and -14.7 ns over 2,984 endpoints (both modes, SS and
FF), against -87.8 ps and -49.4 ns, and inserted 2,785 delay cells::

    [INFO RSZ-0046] Found 2984 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -29.076 | -14677.787 | g_table[0].u_table_ram.u_macro/wd_in[24]
    final |       0 |    2785 |            0 |    +2.7% |   5.004 |   0.000 | g_pipeline[1].u_transform_pipeline.s6_phi[4]$_DFF_P_/SI

None of them now drives a macro pin directly. Of the 2,785, 2,159 drive only scan-in pins and 150 more drive a
scan-in pin among others, and global route added 305 more, so the block carries 3,090 delay cells, and hold repair
again grew the area by 3.0% in all (2.7% at the tree and 0.3% at global route). The count is set by the scan hops, whose hold is repaired with ``scan_en`` free, and not by the macros,
so balancing the tree moved the worst hold endpoints off the macros without saving cells.

The tree stage ends with setup at +0.07 ps, and legalization after repair leaves hold at -6.3 ps on one scan-in
pin, which the global-route stage repairs.

Global route
============

``flow/lib/global_route.tcl`` routes with the kit's layer adjustment of 0.25 on M2 to M7, then repairs hold (both
modes, both corners) and setup with the global-route parasitics, legalizes, and routes the changed nets again. The
first pass needed four extra iterations and ended with no overflow, so no layer or blockage change was needed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              397005        141799           35.72%             0 /  0 /  0
    M3              568565        237143           41.71%             0 /  0 /  0
    M4              435967         60906           13.97%             0 /  0 /  0
    M5              449379         66742           14.85%             0 /  0 /  0
    M6              318037         29777            9.36%             0 /  0 /  0
    M7              320100          3599            1.12%             0 /  0 /  0
    Total          2489053        539966           21.69%             0 /  0 /  0

With global-route parasitics, func setup at SS read -59.1 ps and -5.46 ns over 353 endpoints before repair, on the
credit counters of link_merge and the link timers. Repair resized 82 cells and added 305 delay cells for hold.

After repair, with global-route parasitics (``5_1_grt_timing.rpt``, worst slack, total negative slack and failing
endpoints):

====== ====== ============== ============== ============= =============
mode   corner setup WNS (ps) setup TNS (ps) hold WNS (ps) hold TNS (ps)
====== ====== ============== ============== ============= =============
func   SS     -0.03          -0.03 (1)      +6.6          0.0
func   FF     +308.6         0.0            +5.0          0.0
shift  SS     +1999.3        0.0            +6.6          0.0
shift  FF     +2527.1        0.0            +5.0          0.0
====== ====== ============== ============== ============= =============

The one setup miss is ``g_link[3].u_link_input.timer[8]``, left after legalization and the incremental reroute that follow repair.

Runtimes on eight threads: the tree stage 485 s, global route with its repair 359 s.

Detailed route
==============

``flow/lib/detail_route.tcl`` runs the router for up to 64 iterations. The first iteration took 32 minutes and
left 16,223 violations, most of them end-of-line keep-outs, rechecks and shorts on M2. The count fell to 1,933,
1,279, 49 and 2, and the seventh iteration ended clean::

    [INFO DRT-0199]   Number of violations = 16223.
    [INFO DRT-0199]   Number of violations = 1933.
    [INFO DRT-0199]   Number of violations = 1279.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:16:15, elapsed time = 01:41:33, memory = 15612.86 (MB), peak = 18305.62 (MB)
    Total wire length = 310940 um.
    Total number of vias = 541503.

Signals use M2 to M7 (68, 141, 47, 35, 17 and 2 mm). ``flow/lib/final.tcl`` then fills every row with FILLER and
FILLERxp5 cells of the three flavours (259,735 cells, since the placer matches each gap to its neighbours' implant),
runs global_connect and writes 6_final.odb, 6_final.def and 6_final.v before extracting parasitics with the kit's
rules. Decap cells were left out, because they carry M1 shapes that can break spacing to the routed wires. The GDS
is streamed by KLayout with the kit's layer map and a technology file whose LEF paths count from the DEF's folder.
The macros have no layout and stay empty cells (``GDS_ALLOW_EMPTY``)::

    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeram7_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

The flow's own timing on the extracted layout (``6_final_timing.rpt``, one SPEF read for each corner):

====== ====== ============== ============== ============= =============
mode   corner setup WNS (ps) setup TNS (ps) hold WNS (ps) hold TNS (ps)
====== ====== ============== ============== ============= =============
func   SS     +16.0          0.0            +6.3          0.0
func   FF     +299.5         0.0            +1.7          0.0
shift  SS     +2064.4        0.0            +6.3          0.0
shift  FF     +2562.7        0.0            +1.7          0.0
====== ====== ============== ============== ============= =============

Setup gained 16 ps from global route to the extracted layout. The worst setup paths are still the link timers of
rx3, and the worst hold paths scan-in pins and the write data of reorder buffer 0.

=================================== ===========================================
figure                              routed block
=================================== ===========================================
standard cells (no taps, no fill)   51,133, of which 9,424 flip-flops and 3,090 delay cells
standard-cell area                  7,670 um2 (macros 3,130 um2)
Vt mix                              50,797 LVT, 336 SLVT
utilization (cells, taps, macros)   57.3% of the core
overflow at global route            0
router violations                   0
runtime, eight threads              tree 485 s, global route 359 s, detailed route 6,457 s, final 188 s, GDS 19 s
=================================== ===========================================

.. image:: pictures/r02_route.png
   :width: 300

The picture shows the routed and filled block from 6_final.def.

Sign-off
========

``signoff run signoff/stub_router.toml -j 8 --out build/signoff/full`` ran on 6_final.odb and 6_final.gds in 31
minutes. Every check passed except ``record``, because the runs file of the command had no row for the block yet::

    PASS  slack        36 of 36 items passed, 314 s
    PASS  lvs          7 of 7 items passed, 319 s
    PASS  routing      5 of 5 items passed, 926 s
    PASS  drc          3 of 3 items passed, 1166 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 16895 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1169 s
    PASS  clocks       10 of 10 items passed, 1264 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for stub_router: run once with --record, and commit it
    SIGNOFF FAIL stub_router (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A second run with ``--record`` wrote the command's 18 main figures to ``runs/signoff.csv`` (the file is generated
by that command) and then failed ``record`` only on the pending row that no longer covered a failure::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row stub_router:record:run: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared

The row was removed. The third run, on the same database and GDS, judged the block against the recorded figures
and passed every check that applies::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts were not run in this record. The four-state reset simulation still stands in
signoff/pending (``reset_x``), so the block is not signed off until that script passes too.

Its own extraction gave the same functional slack as the flow's (ns). Its shift slack is not the flow's and
measured less: the shift constraints that sign-off read then held ``scan_en`` at 1 on the port, which stops the
clock at every clock gate in OpenSTA, so sign-off's shift mode timed only the flip-flops outside the gates and
not the paths from ``scan_en`` to the gates and to ``scan_out``. The flow held the scan flip-flops' SE pins
instead and timed all of them (+2064.4 ps above). Its hold figures are those of the functional paths:

====== ========= ========= ========= ========= ========= =========
mode   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
====== ========= ========= ========= ========= ========= =========
func   +0.0160   +0.2290   +0.2975   +0.0063   +0.0063   +0.0017
shift  +3.4993   +3.6290   +3.6975   +0.0063   +0.0063   +0.0017
====== ========= ========= ========= ========= ========= =========

The tree reads 316 ps of insertion at SS, 26 ps of skew, 7.9 ps of port skew (at most 50) over the 697 port
registers, and 28.3 ps of clock-pin slew at TT (at most 60). The static drop is 1.54% (10.8 mV, limit 2%) at
91.2 mW, of which 72.4 mW are the macros' stated power. DRC and LVS are clean against the kit's KLayout deck and
the command's own trace, with the macros as black boxes. Every figure that rests on the macros' typical-only views
is an estimate.

Open
====

- the 2,309 delay cells on scan-in pins, which hold the scan hops between neighbouring flip-flops;
- the project's own scripts (``make own-checks``) on 6_final.odb, and the ``reset_x`` miss in signoff/pending;
- the DRC deck ran on 44 of the 216 windows, as the command chooses at this die size;
- the hand-off views (LEF, Liberty written in one session a corner, SPEF, SDC) and the leakage recovery ECO.

