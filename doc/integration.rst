========================
Stub router integration
========================

``stub_router`` is an ASAP7 hard macro with one clock (``clk``), a synchronous reset, eight scan chains and a
supply on M7. The chip carries four instances, one per detector quadrant, and each sits with its west edge toward
the quadrant's link block, because every receive and transmit link has its pins on that edge. The block is handed
over from the leakage-recovered database (``eco/7_eco`` of the flow folder), which has the placement, wiring and
pins of the closed block.

Every figure names the run that gave it. Run r15 is the release run of release 1.0.2: one ``make signoff
RELEASE=1`` from a clean clone of commit ``50a87d2`` built the closed block, its leakage recovery and these views,
and ``signoff run --release`` passed on both. Release 1.0.2 is release 1.0.1 with a fix of the resynchronization
(a link disabled and enabled again before the window opens must report again) and shift constraints that time
every flip-flop; its record run r14 wrote the committed views. Run r13 was the release run of release 1.0.1
(commit ``24fb29c``, a fix of the crossbar's round robin), r09 that of release 1.0 (commit ``66debe1``), and r08,
r08b and r08c the runs before it. The memories
(fakeram7_128x64, fakeregfile_128x64) have a typical timing view only, which sign-off uses at every corner with a
10% derate, so every figure that rests on them is marked as an estimate.

===== ========== ========================= =================== =============== ============= ==============
run   database   sign-off                  setup slack, SS     hold slack, FF  hold slack,   standard cells
                                                                               SS
===== ========== ========================= =================== =============== ============= ==============
r15   6_final    SIGNOFF PASS, 29 checks,  +15.3 ps, estimate  +5.6 ps,        +8.4 ps,      51,781
                 release                                       estimate        estimate
r15   eco/7_eco  SIGNOFF PASS, 31 checks,  +10.1 ps, estimate  +5.4 ps,        +20.2 ps,     51,781
                 release                                       estimate        estimate
r13   6_final    SIGNOFF PASS, 29 checks,  +19.2 ps, estimate  +6.0 ps,        +12.4 ps,     51,467
                 release                                       estimate        estimate
r13   eco/7_eco  SIGNOFF PASS, 31 checks,  +9.6 ps, estimate   +5.5 ps,        +16.7 ps,     51,467
                 release                                       estimate        estimate
r09   6_final    SIGNOFF PASS, 29 checks,  +15.0 ps, estimate  +6.0 ps,        +6.0 ps,      51,807
                 release                                       estimate        estimate
r09   eco/7_eco  SIGNOFF PASS, 31 checks,  +10.0 ps, estimate  +5.2 ps,        +10.6 ps,     51,807
                 release                                       estimate        estimate
r08   6_final    SIGNOFF PASS, 28 checks   +15.0 ps, estimate  +3.4 ps,        +6.0 ps,      51,807
                                                               estimate        estimate
r08   eco/7_eco  SIGNOFF PASS, 29 checks   +10.0 ps, estimate  +4.2 ps,        +10.6 ps,     51,807
                                                               estimate        estimate
r08b  eco/7_eco  SIGNOFF PASS, 31 checks   +10.0 ps, estimate  +4.2 ps,        +10.6 ps,     51,807
                                                               estimate        estimate
r08c  6_final    six checks only, all      +15.0 ps, estimate  +6.0 ps,        +6.0 ps,      51,807
                 passed                                        estimate        estimate
r08c  eco/7_eco  five checks only, all     +10.0 ps, estimate  +5.2 ps,        +10.6 ps,     51,807
                 passed                                        estimate        estimate
===== ========== ========================= =================== =============== ============= ==============

Slack is in functional mode with extracted parasitics and 5% OCV. Hold at TT, which the table leaves out, is
+7.7 ps on r15's closed block and +13.0 ps on its recovered block (r13: +8.7 and +13.2 ps; r09: +5.8 and +8.6 ps).
In r15 shift mode reads the same hold as functional mode at every corner, with every flip-flop timed, and its
setup slack at SS is +2,047.9 ps after recovery (``scan_en`` to ``scan_out[6]``). Sign-off's shift mode in r13
and before held ``scan_en`` at 1, which stops the clock at every clock gate, so it did not time the flip-flops
behind the gates. Rows r09 to r08c are release 1.0. Run r08c is commit ``527d57f``, whose routed Vt stage also moves the
launching flip-flops of seven scan inputs to RVT, rerun from r08's routed database with the recovery of
``b85095f``. Only six checks were run on its closed block (``slack``, ``electrical``, ``routing``, ``lvs``,
``drc``, ``clocks``) and five on its recovered block (``slack``, ``electrical``, ``frozen``, ``lvs``,
``rebuilt``).


Views
=====

``make views`` reads ``eco/7_eco.odb`` and writes every view into ``views/`` of the flow folder. The text views are
committed under ``views/`` at the top of the repository, each with a first line naming its generator. They were
written by the build of the record run r14, and the release run r15 wrote the same seven files byte for byte, which
its ``rebuilt`` check confirmed. Their LEF and pin file equal release 1.0's; their timing models and constraints
differ, as the netlist and the clock tree did. The shift constraints hold the scan flip-flops' SE pins at 1 by
name and give ``scan_en`` its budget like every input. The netlist, parasitics and stream are build products and are not
committed.

=============== =================================== ==================================================== =========
view            file                                contents                                             kept
=============== =================================== ==================================================== =========
abstract        ``stub_router.lef``                 outline, every pin's shapes, an obstruction over     committed
                                                    each occupied layer (``write_abstract_lef
                                                    -bloat_occupied_layers``)
timing models   ``stub_router_SS.lib``,             one ``write_timing_model`` session a corner, in      committed
                ``stub_router_TT.lib``,             functional mode
                ``stub_router_FF.lib``
constraints     ``stub_router_func.sdc``,           the block's constraints with the reference register  committed
                ``stub_router_shift.sdc``           of the port budgets written out by name
pin file        ``stub_router.pins``                every signal port with its direction, edge, layer,   committed
                                                    centre and size in um, counterclockwise from the
                                                    north end of the west edge
netlist         ``stub_router.v``                   final netlist without fill and tap cells             build
parasitics      ``stub_router.spef``                the closed block's ``6_final.spef``                  build
layout          ``stub_router.gds``                 stream of ``eco/7_eco``                              build
=============== =================================== ==================================================== =========

The leakage recovery swaps cells between Vt flavours of one footprint and keeps every wire and via, which the
``frozen`` check of runs r08, r08b, r09, r13 and r15 confirmed, so the closed block's SPEF describes the recovered block. The
supplies are straps of the block's grid and stand in the LEF only, not in the pin file.

The timing models are written without the constraints' port drivers and loads, so the chip's own drivers and loads
apply. They carry no OCV derate, and the chip applies its own. Each rests on the memories' typical view, so its arcs
are estimates. ``scan_en`` is held low in functional mode, so it has no arc, and no model of shift mode is written.
Each model gives the die area as the cell's area and ``VDD`` and ``VSS`` as power and ground pins, with a voltage
map at the corner's supply (0.63 V at SS, 0.7 V at TT, 0.77 V at FF). The memories have no layout in the kit, so
they stay empty cells in the stream.


Outline and pins
================

===== ======================= ======================= ========================================
run   die                     core                    pins
===== ======================= ======================= ========================================
r15   113.94 x 170.91 um      111.78 x 168.75 um      704 (702 signal ports, ``VDD``, ``VSS``)
r13   113.94 x 170.91 um      111.78 x 168.75 um      704 (702 signal ports, ``VDD``, ``VSS``)
r09   113.94 x 170.91 um      111.78 x 168.75 um      704 (702 signal ports, ``VDD``, ``VSS``)
===== ======================= ======================= ========================================

========================================= ====== ======== =====================================================
pins                                      edge   layer    placement
========================================= ====== ======== =====================================================
``rxN_*`` (N = 0 to 7), ``txN_*``         west   M4, M6   682 pins, north to south in the order rx0, tx0, rx1,
(N = 0 to 5)                                              tx1 ... rx5, tx5, rx6, rx7, each link's bits together
                                                          from the highest, then valid, frame or last, and ready.
                                                          The layers alternate pin by pin, starting with M4 at
                                                          the north end
``clk``, ``rst_n``, ``scan_en``, ``err``  south  M5       ``clk`` at the centre, ``rst_n`` 2 um west of it,
                                                          ``scan_en`` 2 um and ``err`` 4 um east of it
``scan_in[c]``, ``scan_out[c]``           south  M5       1 um west and east of x = (c + 0.5) x die width / 8
``VDD``, ``VSS``                          top    M7       straps over the full height (see Power)
========================================= ====== ======== =====================================================

The link pins fill the west edge from 1.5 um below the north corner to 1.5 um above the south corner, which on the
die puts them about 0.247 um apart, and each layer carries one pin about every 0.49 um. Each pin lies on its
layer's track of the kit (M4 at 0.012 + 0.048k um, M6 at 0.016 + 0.064k um, M5 at 0.012 + 0.048k um). A link pin
reaches 0.24 um into the block. The pin file gives the exact centres.


Instances and orientation
=========================

All four instances are placed at orientation N, each with its quadrant's link block to its west. That is the only
orientation that keeps the links on the west edge in the link block's order. With the instance origin on a
multiple of 0.192 um in x and y (the common period of the M4 and M6 tracks, and of the M5 and M7 tracks), every pin
also lies on the chip's tracks.

============= ================ =========== ============================================ ============== ============
orientation   transform        link edge   link pins, north to south                    ``clk``,       use
                                                                                        scan, ``err``
============= ================ =========== ============================================ ============== ============
N             none             west        rx0, tx0 ... rx5, tx5, rx6, rx7, each bus    south          every
                                           from its highest bit                                        instance
FS            mirror in x      west        reversed: rx7, rx6, tx5, rx5 ... tx0, rx0,   north          not used
(MX)          (y to -y)                    each link from its ready, then bit 0 up
FN            mirror in y      east        as for N                                     south,         only with
(MY)          (x to -x)                                                                 reversed       the link
                                                                                        east to west   block east
S             rotation by      east        reversed, as for FS                          north          not used
(R180)        180 degrees
E, W, FE, FW  quarter turns    north or    not usable                                   not usable     not possible
                               south
============= ================ =========== ============================================ ============== ============

A mirrored instance keeps its pins but reverses their sequence along the mirrored axis. In FS and S the link block
would have to present rx7 at the north end, and the layer sequence reverses with it (rx7_ready, on M6, comes first).
The mirror also takes the M4 and M6 pins off the kit's track grid. A pin at offset o on a layer of pitch p lands on
a chip track (made by the kit's track script from the chip origin) only if the instance origin satisfies Y0 + H - 2o
= 0 modulo p, where H is the die height. With o = 0.012 and p = 0.048 on M4, and o = 0.016 and p = 0.064 on M6, the
two conditions differ by 0.008 um modulo 0.016 um, so no origin meets both, and one of the two layers is reached off
its tracks. FN is free of this for the link pins, because their y positions stay as they are. A quarter turn is not
possible, because the kit's M2 to M7 carry wires only in their preferred direction (``RIGHTWAYONGRIDONLY``), which a
rotated block would cross.


Clock
=====

``clk`` is the only clock. One tree inside the block clocks every flip-flop, the clock gates and the memories. It
runs at 1.0 GHz in functional mode, and the same pin carries the 200 MHz shift clock while ``scan_en`` is high.

Every port budget counts from the mean clock arrival at the block's registers (Stub router interface, Ports).
The constraints find that mean at each corner and take the register nearest to it as the reference of every input
and output delay, and the SDC views name that register. A register of the link block meets a link's budget as
given when its clock arrives at the block's ``clk`` pin arrival plus the mean insertion below, and any difference
comes out of that link's budget.

======= ======= ======================== ========== ======================== ==================
corner  run     insertion, all           mean       port registers (683)     furthest port
                flip-flops                                                   register from
                                                                             the mean
======= ======= ======================== ========== ======================== ==================
SS      r15     200.0 to 235.5 ps        216.5 ps   213.7 to 217.7 ps        2.8 ps
TT      r15     142.6 to 168.8 ps        155.4 ps   154.0 to 156.9 ps        1.5 ps
FF      r15     110.6 to 131.4 ps        121.3 ps   120.7 to 123.1 ps        1.7 ps
SS      r13     183.8 to 232.7 ps        208.1 ps   208.1 to 215.4 ps        7.4 ps
TT      r13     131.1 to 167.2 ps        149.2 ps   149.9 to 155.2 ps        6.0 ps
FF      r13     101.7 to 130.7 ps        116.6 ps   117.7 to 121.7 ps        5.2 ps
SS      r09     220.1 to 242.0 ps        231.0 ps   229.5 to 236.2 ps        5.2 ps
TT      r09     157.4 to 173.5 ps        166.2 ps   165.9 to 170.7 ps        4.5 ps
FF      r09     122.0 to 135.5 ps        130.0 ps   130.5 to 134.3 ps        4.3 ps
======= ======= ======================== ========== ======================== ==================

Insertion is measured from the ``clk`` pin to each flip-flop's clock pin, midway between early and late arrival,
with propagated clocks and extracted parasitics, by ``scripts/clock_skew.tcl`` (one OpenROAD session a corner), on
the recovered blocks of runs r15 (9,420 flip-flops, release 1.0.2), r13 (9,420, release 1.0.1) and r09 (9,424,
release 1.0). The closed blocks read within 0.1 ps of these, since no recovery swaps a cell that drives a clock,
and r14 gave r15's figures. The release 1.0.2 tree is 14.5 ps shorter at the mean than release 1.0's and spreads
over 35.5 ps at SS against 21.9 ps (48.9 ps in release 1.0.1), between branches behind clock gates and free ones
(review row C11); the port registers stay within 2.8 ps of the mean, which the chip's budgets use.
The port registers are the flip-flops behind every link input and ahead of every link output and ``err``. The memories' view enters these figures only as the load of
their clock pins, each of which has a buffer of its own.

The constraints set no limit on clock-path slew. Sign-off judges the slew at register clock pins against 60 ps at
the typical corner.


Reset
=====

``rst_n`` is active low and synchronous to ``clk``. It is captured by a register at the pin, so the chip drives it
from a register on the same clock, within the input budget of ``rst_n`` (Stub router interface, Ports). The
minimum reset is ``rst_n`` low at one rising edge of ``clk``. The exact cycles are defined in the specification
(Stub router, Reset). With ``rst_n`` first sampled low at edge R and first sampled high again at edge X:

=================== ==========================================================================================
edge                ports
=================== ==========================================================================================
up to R + 1         receive words transferred are discarded by the reset
by R + 1            a reply word not yet transferred on tx0 is discarded, and its request goes unanswered
after R + 1         every ``rxN_ready``, ``txN_valid`` and ``txN_last`` is low
after R + 2         ``err`` is low. The units stay in reset through edge X + 1
X + 2               ``rxN_ready`` rises at the earliest
X + 3               the first receive transfer after reset
after reset         ``txN_valid`` stays low until the first word after reset (a reply or a frame readout)
=================== ==========================================================================================

``txN_data`` is a data register and is not reset, so it is undefined while ``txN_valid`` is low. The tables and
reorder buffers are not reset either, and the tables must be written through rx0 after power-up.

The four-state simulation of the synthesized netlist and of both final netlists (runs r08, r09, r13 and r15) found no control output
unknown from edge R + 2 to R + 501, with every flip-flop and memory starting unknown and ``rst_n`` low at three edges.


Scan
====

The block has eight chains of SDFH flip-flops, stitched by location after global placement. ``scan_en`` selects
the scan input of every flip-flop and is also the test enable of every clock gate, so the chip holds it low in
function. The functional constraints fix it by case analysis, and no timing model has an arc from it. In shift
mode every clock gate is open, the memories' write enables are held off, and every port has 1000 ps (20% of the
5 ns period) outside the block. The shift constraints hold the scan flip-flops' SE pins at 1 and leave ``scan_en``
free, so its paths to the clock gates, the memories' write enables and ``scan_out`` are timed against that budget
(r15, after recovery: +2,047.9 ps of setup at SS to ``scan_out[6]``, +2,792.4 ps to a clock gate's test
enable). The memories are not on the chains.

========= ======== ====================== ================================= ==================================
run       chains   flip-flops per chain   shift                             polarity
========= ======== ====================== ================================= ==================================
r15, r13  8        1,177 on chains 0, 2,  200 MHz, every chain returns its  ``scan_out[c]`` is ``scan_in[c]``
                   4 and 6, 1,178 on      pattern after exactly its length  after the chain's length, inverted
                   chains 1, 3, 5 and 7                                     on chains 0, 2, 4 and 6, not
                   (9,420 in all)                                           inverted on 1, 3, 5 and 7
r09       8        1,178 (9,424 in all)   200 MHz, every chain returns its  ``scan_out[c]`` is ``scan_in[c]``
                                          pattern after exactly its length  after 1,178 cycles, not inverted
========= ======== ====================== ================================= ==================================

The shift was simulated on both routed databases of runs r08, r09, r13 and r15 with Icarus and the kit's cell models
(``scripts/scan_shift.sh``). From run r05 on, each chain reaches its ``scan_out`` pin through an AND gate with
``scan_en``, so ``scan_out`` is low in function. The four-state reset checks of r09, r13 and r15 found every control output and
``scan_out`` known from edge R + 2 in the synthesized netlist and in both final netlists.


Power
=====

``VDD`` and ``VSS`` are pins on M7 only. They are the block's top straps, which run over the full height of the die
and are reached from the chip's grid on M8 with V7 vias. Their geometry follows the block's power setup
(``flow/stub_router/setup.tcl``, power grid), and every strap of one net has the same shape.

====================== ============================================================================
strap                  value
====================== ============================================================================
layer, direction       M7, vertical, y = 0 to the die height
width                  0.544 um
pitch                  10.8 um per net
spacing                0.64 um from a ``VSS`` strap to the ``VDD`` strap east of it
first ``VSS`` centre   x = 3.08 um from the west die edge (1.08 um core margin plus 2.0 um offset)
first ``VDD`` centre   x = 4.264 um
count                  11 per net, the last ``VDD`` centre at x = 112.264 um
====================== ============================================================================

The chip's M8 straps of both nets cross the block over its whole height, and each is connected to every M7 strap
of its net that it crosses. Below M7 the block has M6 straps at 5.4 um pitch, M5 straps at 5.4 um pitch (2.4 um
over the memories), and rails on M1 and M2.

Sign-off fed each net over its M7 pins, which span the straps' whole length, so the block's static drop below is
its own share. The chip grid's drop to those pins adds to it, and so does the drop along an M7 strap between two M8
crossings. If the chip holds 2% per rail from its supply to the cells, its grid may drop at most 0.75% (about
5.3 mV at 0.7 V) at the block's pins with release 1.0.2's 1.25% (r15); release 1.0.1's 1.41% left 0.59% and
release 1.0's 1.27% left 0.73%.

===== ========== ======================= ======================= ============ ======================= ==========
run   database   static drop, ``VDD``    static drop, ``VSS``    limit        power for the analysis  basis
===== ========== ======================= ======================= ============ ======================= ==========
r15   6_final    1.25% (8.73 mV)         1.13% (7.92 mV)         2% per rail  91.12 mW                estimate
r15   eco/7_eco  1.24% (8.70 mV)         1.13% (7.90 mV)         2% per rail  90.59 mW                estimate
r13   6_final    1.24% (8.69 mV)         1.41% (9.89 mV)         2% per rail  91.18 mW                estimate
r13   eco/7_eco  1.24% (8.67 mV)         1.41% (9.87 mV)         2% per rail  90.66 mW                estimate
r09   6_final    1.06% (7.43 mV)         1.27% (8.9 mV)          2% per rail  91.16 mW                estimate
r09   eco/7_eco  1.06% (7.42 mV)         1.27% (8.87 mV)         2% per rail  90.64 mW                estimate
r08   6_final    1.06% (7.43 mV)         1.27% (8.9 mV)          2% per rail  91.16 mW                estimate
r08   eco/7_eco  1.06% (7.42 mV)         1.27% (8.87 mV)         2% per rail  90.64 mW                estimate
===== ========== ======================= ======================= ============ ======================= ==========

===== ============= ============================ ==================== ================ ==========
run   database      power at TT, workload        leakage at TT,       of which         of which
                                                 whole block          standard cells   memories
===== ============= ============================ ==================== ================ ==========
r15   6_final       91.12 mW                     1,354.7 uW           65.5 uW          1,289.0 uW
r15   eco/7_eco     90.59 mW                     1,312.0 uW           23.1 uW          1,289.0 uW
r13   6_final       91.18 mW                     1,354.4 uW           65.3 uW          1,289.0 uW
r13   eco/7_eco     90.66 mW                     1,312.4 uW           23.5 uW          1,289.0 uW
r09   6_final       91.16 mW                     1,354.6 uW           65.4 uW          1,289.0 uW
r09   eco/7_eco     90.64 mW                     1,312.1 uW           23.2 uW          1,289.0 uW
r08   6_final       91.16 mW                     1,354.6 uW           65.4 uW          1,289.0 uW
r08   eco/7_eco     90.64 mW                     1,312.0 uW           23.0 uW          1,289.0 uW
r08b  eco/7_eco     90.64 mW                     1,312.1 uW           23.2 uW          1,289.0 uW
===== ============= ============================ ==================== ================ ==========

Every figure of both tables is an estimate. The power of the sustained workload counts 2.5 mW for each table and
3 mW for each reorder buffer (28 mW in all) as the memories' stated power, and their leakage comes from their
typical view. The power at the workload and the drop are sign-off's; the leakage figures were read by the
recovery stage on each database. Four instances take about 362.3 mW at the workload (r15; 362.6 mW in r13 and
r09).


Routing and keep-out
====================

====== ============================================================================================
layers over the block
====== ============================================================================================
M1-M7  blocked. The block routes its signals on M2 to M7, and the abstract obstructs M1 to M7
M8-M9  free for chip signals and the chip's grid
====== ============================================================================================

The abstract's obstruction ends at the east core edge, so it leaves the 1.08 um east core margin open on M1 to M7
(x = 0 to 112.86 um in the abstract of run r08). The chip treats the whole outline as blocked on those layers.

The block keeps a margin of 1.08 um inside its die edge free of cells, and the chip adds a placement halo of
1.08 um on every side. That equals the block's core margin and the halo it gives its own memories, four 0.27 um
rows or twenty 0.054 um sites, and is far wider than any spacing rule of the kit's M1 to M7. It keeps the chip's
cells and their M1 and M2 rails clear of the block's edge and leaves room for the router at the west pins.

The link wires leave the west pins on the pins' own layers, M4 and M6, toward the link block. Horizontal chip
supply straps on M4 or M6 in the channel between the two blocks would each cover link tracks, so the channel must
have none. Vertical straps on M5 and M7 do not block them.


Configuration and the error flag
================================

Each instance is configured through its own link 0. Configuration packets arrive on rx0 as control words
(``rx0_frame`` high), and replies leave on tx0 between frames. The formats, registers and error causes are given in
the specification (Stub router, Configuration) and the interface description (Stub router interface, Registers).

==================== ====================================================================================
item                 at the ports
==================== ====================================================================================
request              a header (type 2) followed by its continuation words (type 3, word index 0 to 3) on
                     rx0, with nothing between them
reply                type 2 words on tx0, ``tx0_last`` high on the last word. When port 0 is between frames
                     and both are pending, the reply goes ahead of the readout. A reply never splits a
                     readout
packets in flight    one at a time. A header holds rx0 until the previous request has been served, as the
                     interface description defines it (Stub router interface, Where requests meet)
after reset          continuation words are discarded until the first header
link states          packets are taken in rx0's order and pass in every link state. A packet behind rx0 items
                     held at the window gate waits with them, so a silent link that holds the window is
                     closed by its frame timeout before such a packet can disable it
``err``              a register, high while any error cause is set, low after reset. Writing 1 to a cause
                     bit of register 0x00 clears it, and a cause set in the same cycle wins
==================== ====================================================================================

The quadrant's link block therefore inserts the configuration words into rx0 and separates the replies on tx0
from frame data by their type (bits 63:62 of the transmit word). ``err`` is sticky and is meant for the chip's
status logic. Its output budget is in the interface description (Stub router interface, Ports).


What these notes rest on
========================

The figures of release 1.0.2 come from the record of its release run r15 (its sign-off reports, the stage logs and
the own scripts) and, for the views, from the record run r14. Those of release 1.0.1 come from the record of its
release run r13 and, for the views, from the record run r12. Those of release 1.0 come from the records of runs r09
and r08 and from the sign-off run, stage logs and own scripts of r08b on the recovery of commit ``b85095f``. The
power straps were read from the final DEF and the abstract of run r02, and their positions follow from the power
setup, whose offset and pitch place the same 11 straps per net on the die of r08, r09, r13 and r15, which is the same
113.94 x 170.91 um. The halo rests on the block's core margin, its own memory
halo and the kit's placement grid.

Not checked:

- No chip-level run exists. The orientations, the 0.192 um origin grid, the halo, the channel at the west pins, the
  chip grid's drop and the routing above the block have not been tried in a chip.
- The chip's wires on M8 and M9 couple onto the block's M7 wires, which neither the block's SPEF nor its timing
  models contain.
- The abstract carries no antenna data, so the antenna effect of the chip's link wires on the block's pin
  registers is not covered.
- Shift-mode timing at the chip level has no model.
