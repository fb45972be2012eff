========================================
Khondalite-SCR stub router (stub_router)
========================================

The stub router is the concentrator of one detector quadrant in the Level-1 track-trigger back end. It receives
module-local stubs on eight receive links, converts them to global coordinates with a per-module table, assigns
each stub to one or two of three overlapping azimuth sectors, and sends every sector's stubs, sorted by bunch
crossing, to one of two processing-board slots on six transmit links. The chip carries four instances, one per
quadrant.

The block is an ASAP7 hard macro named ``stub_router``, one flat level, clocked by ``clk`` at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). It contains about 50,000 standard cells, four transform tables (fakeram7_128x64) and six
reorder buffers (fakeregfile_128x64). Every port is synchronous to ``clk``. The reset ``rst_n`` is synchronous and
active low.

The ports and registers, and the outcome wherever requests meet on one resource, are given in the interface
description (Stub router interface). This document fixes the formats, the arithmetic, the frame protocol, the
pipeline and the reset, and derives the sizes of the floorplan.


Data formats
============

Local stub
----------

A receive word with ``rxN_frame`` low is a module-local stub.

======= ======== ===== ================================================
bits    field    width meaning
======= ======== ===== ================================================
31:26   module   6     module on this link
25:20   crossing 6     bunch crossing; bits 25:23 are the frame number, 22:20 the bin
19:12   strip    8     strip address, unsigned
11:7    column   5     column, unsigned
6:0     bend     7     bend in half strips, two's complement
======= ======== ===== ================================================

Control word
------------

A receive word with ``rxN_frame`` high is a control word. Its type is in bits 31:28.

===== ============== ==========================================================================
type  name           fields
===== ============== ==========================================================================
1     frame marker   11:0 frame number (12 bits); 27:12 are zero
2     packet header  27:24 opcode; 8:0 table address or 7:0 register address
3     continuation   17:16 word index; 15:0 data
other reserved       a protocol error on every link
===== ============== ==========================================================================

Headers and continuation words are configuration and are accepted on link 0 only. On links 1 to 7 they are
protocol errors.

Table entry
-----------

Each transform table entry describes one module of one link. Signed fields are two's complement.

======= ============ ===== ==============================================
bits    field        width meaning
======= ============ ===== ==============================================
63:50   phi_offset   14    azimuth of the module origin, unsigned
49:38   radius       12    radius of the module, unsigned
37:25   z_offset     13    z of the module origin, signed
24:15   phi_pitch    10    azimuth per strip, in 1/128 units, signed
14:7    z_pitch      8     z per column, in 1/8 units, signed
6:0     bend_gain    7     bend scale, in 1/16 units, signed
======= ============ ===== ==============================================

Transmit word
-------------

Every transmit word carries its type in bits 63:62.

========= ============== ==================================================================
type      name           fields
========= ============== ==================================================================
0         global stub    as below
1         frame trailer  61:50 frame number, 49:42 stubs written, 41:34 full-bin drops, 33:0 zero
2         reply          61:58 opcode, 57:48 address, 47:40 word index, 39:32 zero, 31:0 data
3         not used
========= ============== ==================================================================

``txN_last`` is high on the trailer that closes a frame and on the last word of a reply, and low on every other
word. The stub count of the trailer counts the stubs of this frame written into this port's reorder buffer. The
drop count counts stubs of this frame refused by a full bin of this port, and saturates at 255.

Global stub:

======= ========= ===== ============================================
bits    field     width meaning
======= ========= ===== ============================================
63:62   type      2     0
61:56   crossing  6     bunch crossing, copied from the local stub
55:42   phi       14    global azimuth, unsigned, modulo 2^14
41:30   r         12    radius
29:17   z         13    global z, signed, modulo 2^13
16:9    bend      8     rescaled bend, signed, saturated
8:6     link      3     receive link
5:0     module    6     module, copied from the local stub
======= ========= ===== ============================================


Arithmetic
==========

The transform is exact integer arithmetic. A product is rounded half up, which is adding half of the last kept unit
and then taking the floor (an arithmetic shift right). With the entry of (link, module)::

    phi  = (phi_offset + floor((strip * phi_pitch + 64) / 128)) mod 2^14
    z    = (z_offset   + floor((column * z_pitch  + 4)  / 8))   mod 2^13, as 13-bit two's complement
    r    = radius
    bend = clamp(floor((bend_in * bend_gain + 8) / 16), -128, 127)

Strip and column are unsigned and the other factors are signed. For example, strip 200 with phi_pitch -3 gives
floor((-600 + 64) / 128) = -5, and bend 63 with bend_gain 63 gives floor(3977 / 16) = 248, which saturates to 127.


Sectors and ports
=================

Sector s (0 to 2) covers the azimuths ``lo_s <= phi <= hi_s`` (unsigned, no wrap, so a sector with lo above hi is
empty). A stub goes to every sector that contains its phi. A stub in no sector is dropped and counted. A set of
boundaries with a point in all three sectors, that is ``max(lo) <= min(hi)``, is refused, so a stub falls in at most
two sectors.

Frame f goes to board slot f mod 2. Port tx(2s + t) carries sector s for slot t. Within a frame a stub goes to
bin ``crossing[2:0]`` of its port.

The boundaries after reset are lo = (0, 5120, 10240) and hi = (6143, 11263, 16383).


Frames
======

Normal operation
----------------

A frame is eight bunch crossings. Each link sends the stubs of a frame in any order and then a frame marker
carrying the frame number. The frame number has 12 bits, and its low three bits equal bits 25:23 of the frame's
stubs. Frame numbers are compared modulo 4096, with a difference taken as a signed 12-bit number.

The block keeps a window of two open frames, F and F + 1. An item (stub or marker) of frame F or F + 1 is admitted
into its pipeline. An item of frame F + 2 or later is held, so the link's ``rxN_ready`` falls once its skid buffer is
full. An item of a frame below F is dropped and counted.

Each link_input tracks its link's expected frame e, the frame whose marker it waits for. A stub is of frame e. A
stub whose bits 25:23 differ from the low bits of e is a protocol error. Items therefore carry their full frame
number through the window gate, and a link that falls eight frames behind is still recognised as behind.

Each admitted stub reaches the output buffer of its pipeline. The buffer stores it once and adds its index to the
FIFO of each of its sectors. A marker is stored once and added to all three FIFOs. A marker at the head of a FIFO
leaves it in the next cycle without a grant and is reported to frame_control. Frame F is complete when the markers
of all eight links have left all three sector FIFOs of their pipelines, and the last write granted before them has
landed in the reorder buffer. The three ports of slot F mod 2 then read the frame out: bins 0 to 7 in order, each
bin's stubs in the order in which they were written, then the trailer. Empty bins take no cycle. The order of
stubs within one bin is free. When all three ports have read their last reorder buffer word, F advances by one,
and frame F + 2 becomes F + 1.

Every frame of a slot has its own reorder buffer contents, because frame F + 2 is held until frame F has been read
out. A head of a sector FIFO therefore never waits for a readout, and back-pressure from a board only delays the
readout and the window.

Link states
-----------

Each link_input is in one of four states.

===== ======================================================================================================
state behaviour
===== ======================================================================================================
sync  after reset: stubs are dropped and counted. The first marker is dropped, its number m is reported to
      frame_control, e becomes m + 1 and the link goes to run. Once the window has opened, a link still in
      sync behaves as skip with e = F.
run   stubs and markers pass as described above.
skip  after a substitute marker: every stub and every marker is dropped and counted, until a marker rejoins the
      link (see below). Stubs of any frame and stale markers are dropped without error.
off   the link is disabled: every receive item is accepted and dropped. The link_input supplies a marker for
      each frame e in turn, e + 1 after it, so the link never holds a frame. A disabled link sets neither the
      timeout nor the protocol cause, and configuration words on rx0 are still decoded.
===== ======================================================================================================

In run, a marker m is handled by its distance from e:

- m = e closes frame e, and e becomes e + 1.
- m > e: the link has skipped frames. Substitute markers for e to m - 1 are inserted, one a cycle, then marker m
  passes and e becomes m + 1. Each substitute marker is counted and sets the timeout cause of ``err``.
- m < e: a protocol error. The marker is dropped.

A link that skips frames must send the marker of its new frame before any stub of that frame. Stubs sent before
that marker are taken as frame e. They are dropped as protocol errors, except after a skip of a multiple of eight
frames, where their frame bits match e and they are admitted into frame e. The substitute markers of the skip still
set ``err`` in that case.

In skip, a marker m rejoins the link when it shows that the link's next frame is e or later:

- m + 1 = e: the link goes to run. The marker itself is dropped, because frame m was closed by a substitute.
- m + 1 > e: substitute markers for e to m - 1 are inserted, then marker m passes, e becomes m + 1, and the link
  goes to run.
- m + 1 < e: the marker is stale and dropped, and the link stays in skip.

Disabling a link (clearing its bit in the link enable register) moves it to off. Items that it still holds are
dropped and counted, and a marker for e is supplied behind the last item already admitted. Enabling it after the
window has opened moves it to skip with its current e, so it rejoins at its next real marker. Enabling it before the
window opens moves it to sync: its earlier report no longer counts toward M, and it must report again.

Frame timeout
-------------

Each enabled link has a timer that counts only while its expected frame e equals F, the oldest open frame, and the
link's marker for F has not passed. It starts from zero when e becomes F. It does not count in a cycle in which an
item of that link is held inside the block (by the window, by credits, or, on link 0, by a configuration header
that waits for the previous request's service), so back-pressure never causes a timeout. When the count reaches the value of the frame
timeout register, the link_input inserts a substitute marker for e behind the last item admitted from the link,
counts it, sets the timeout cause of ``err``, and goes to skip with e + 1. A count at or above the value expires,
also when the value is lowered. A link in sync after the window has opened is timed in the same way, with e = F.

A link whose e is below F is timed as well, because a silent link that has fallen behind would otherwise hold the
window for good. When its timer expires, e becomes F without a substitute marker, since the frames below F are
already closed, and the link is timed again at F. Every change of e restarts the timer.

A substitute marker of a disabled link (state off) sets no error, so ``err`` can still report faults on the links
that remain enabled.

Reset and resynchronization
---------------------------

After reset every enabled link starts in sync and frame_control has no window. The window opens at F = M + 1, where
M is the highest frame number reported by the enabled links. It opens when every enabled link has reported, or
when the frame timeout has counted from the end of reset, whichever comes first. If no enabled link has reported
by then, the window opens at the first report. A link that reports a number below M runs with e below F, and its
items are dropped as below the window until it reaches F. Reports that arrive after the window has opened are not
counted toward M. In the first cycle of the open window every link realigns: a link in sync, or one whose e lies
above F because its report raced the opening, goes to skip with e = F, and a link in off takes e = F, so that a
link disabled before the window opened still supplies the marker of F.

When the frame timeout ends the wait, the window opens at edge X + T + 13, or 13 cycles after the transfer of a
report counted later. X is the edge at which ``rst_n`` is first sampled high again (see Reset), and T is the value
of the frame timeout register. A report transferred up to 3 cycles before the window opens counts toward M. One
transferred in the last 2 cycles before it opens is taken without counting toward M, and its link goes to skip
with e = F only if its e then lies above F. A later one finds its link in skip.

Configuration words are taken in rx0's order and pass in every link state. A packet behind rx0 items held at the
window gate waits with them, so a silent link that holds the window is closed by its frame timeout before such a
packet can disable it. After reset config_decoder discards continuation words until a header arrives, because the
sender may still hold the rest of a packet cut by the reset.


Flow control
============

Each link_input has a two-entry skid buffer behind its pin register, and ``rxN_ready`` is driven by a register.
``rxN_ready`` is high when the skid buffer can take every item that can arrive before the ready change reaches the
sender. A link may send at most one stub every two cycles. Markers and control words do not count toward that rate.

Each pipeline serves a fixed group of links and reads the tables of those links, so no table is read by two
pipelines. The block is built with PIPELINES = 2.

========== ============================ ==================================
PIPELINES  links of pipeline k          tables of pipeline k
========== ============================ ==================================
2          4k to 4k + 3                 2k and 2k + 1
3          0 to 3, then 4 and 5, then   0 and 1, then 2, then 3
           6 and 7
4          2k and 2k + 1                k
========== ============================ ==================================

link_merge takes one item per cycle from its links in round-robin order. A configuration access to the pipeline's
table or sector boundaries takes the slot ahead of the links. link_merge admits a stub or marker only when its
credit counter, which starts at the number of output buffer entries, is above zero. Admission decrements it, and
each entry that the output buffer frees returns one credit through a register.

The credit loop spans the admission (edge 2 of the stage table), the buffer write (edge 8), the earliest pop (edge 9)
and two registers on the return path, so an entry is unavailable for at least ten cycles. A pipeline can be offered
one item per cycle, so the buffer needs ten entries to run at full rate with no waiting head. It has 16, and the
remaining six cover heads that wait for a contended port.

Each pipeline has two crossbar outputs. Each presents the head of a different sector FIFO. When all three FIFOs
hold a stub at the head, the sector left out rotates every cycle. The crossbar has a round-robin arbiter per port
over all 2 x PIPELINES outputs. A grant pops the head in the same cycle and updates the bin pointer of the port
and bin. A stub whose bin already holds sixteen stubs is granted, dropped and counted. A port writes at most one
stub per cycle.

On transmit, ``txN_valid``, ``txN_data`` and ``txN_last`` change only at a clock edge, and once ``txN_valid`` is
high they hold until the word is taken. A word is taken at an edge at which ``txN_valid`` and ``txN_ready`` are
both high. The ``txN_ready`` pin drives the enable of the output register and one spare entry directly, and every
other register sees a registered copy, so a port sends one word per cycle while ``txN_ready`` stays high.


Configuration
=============

Packets arrive on link 0 as control words, each packet a header followed by its continuation words with nothing
between them. Continuation words carry word indices 0, 1, 2 and 3 in that order.

====== ============== ============== ================================================================
opcode request        continuation   effect
====== ============== ============== ================================================================
1      table write    4 words        writes entry {index 0, 1, 2, 3} = bits {63:48, 47:32, 31:16, 15:0}
2      table read     none           reply of two words: bits 63:32, then 31:0
3      register write 1 word         writes the 16-bit data to the register
4      register read  none           reply of one word, data in bits 15:0
====== ============== ============== ================================================================

The table address is {link, module}. Table j holds links 2j and 2j + 1 at address {link[0], module}. A write
takes effect after its last continuation word, through the write slot of the pipeline that serves the link. Stubs
admitted before that slot read the old entry and those admitted after it read the new one. A boundary write is
copied into every pipeline in the same way.

A packet error abandons the packet without effect and sets the configuration cause of ``err``: an unknown opcode, a
continuation word outside a packet or out of order, a header before the previous packet is complete, or a stub or
marker between the words of a packet. The stub or marker is still processed. A stub or marker between the words of
a packet abandons it also while rx0 is disabled. A reserved control word between the words of a packet sets the
protocol cause only, and the packet goes on. After reset, continuation words are discarded without error until the
first header. A register write with a refused value (a boundary set with a point in all three sectors, a frame
timeout of zero) has no effect and sets the boundary cause of ``err``.

config_decoder serves one packet at a time. A header waits, holding link 0, until the previous request has been
served, as the interface description defines it (Stub router interface, Where requests meet).

Replies leave on tx0 between frames. When port 0 is between frames and both a reply and a readout are pending,
the reply goes first. A reply never splits a readout. Without contention, a read transferred from 8 cycles before
to 4 cycles after the marker that completes a frame of slot 0 may go before or after that frame's readout.


Pipeline and latency
====================

A stub transferred at the receive pins at edge 1 (``rxN_valid`` and ``rxN_ready`` high at that edge) is written into
its reorder buffer at edge 11 when it meets no contention. Counting both the transfer edge and the write edge, the
latency is 11 cycles against the limit of 12.

==== ================================================================ ===============
edge register                                                         place
==== ================================================================ ===============
1    pin register of link_input                                        link I/O column
2    merge register: frame check, skid bypass, round robin, window     pipeline column
3    table address, captured by the table macro's input register       tables
4    table data register                                               pipeline column
5    products, first stage                                             pipeline column
6    products, second stage, rounded                                   pipeline column
7    offsets, bend saturation, global stub, sector mask                pipeline column
8    output buffer write                                               spine
9    arbitration, bin-pointer update, pop                              spine
10   write data at the port                                            port column
11   reorder buffer write, captured by the macro                       port column
==== ================================================================ ===============

A marker passes the same registers up to edge 8 and leaves the FIFO heads at edge 9 when they are empty. Completion
is registered at the edge after the last marker leaves. The first readout address is captured by the reorder buffer
at the following edge, and the first word is in the tx output register one edge later. Without contention and with
``txN_ready`` high, the first word of a frame is therefore taken 12 cycles after the transfer of the frame's last
marker on its receive link (marker at edge 1, the word taken at edge 13).

The testbench figure ``latency_cycles`` is measured from the ports in a run whose frame holds one stub on link 0,
whose other links have sent their markers earlier, and whose link 0 marker follows the stub two cycles later. With
the stub transferred at edge t and its tx word taken at edge t + 14, the stub was written at t + 10, and::

    latency_cycles = (edge of the tx transfer) - t - 3

which gives 11. The constant 3 is the readout part of that run (completion, readout address, output register, the
transfer edge) less the two cycles between the stub and its marker.


Reset
=====

``rst_n`` is captured by a pin register and fanned out by one more register in each unit. Only control state is
reset: valid bits, state machines, pointers, credits, counters, the window and the configuration registers. Table
and reorder buffer contents and data registers are not, so the tables must be written after power-up.

With ``rst_n`` first sampled low at edge R and first sampled high again at edge X:

- every ``rxN_ready``, ``txN_valid`` and ``txN_last`` is low after edge R + 1, cleared from the pin register a
  cycle ahead of the units;
- the units are held in reset at every edge from R + 2 to X + 1;
- an item transferred on rx up to edge R + 1 is discarded by the reset;
- a reply word not transferred on tx0 by edge R + 1 is discarded, so a request taken before the reset may go
  unanswered;
- ``rxN_ready`` rises at edge X + 2 at the earliest, so the first transfer after reset is at edge X + 3;
- ``txN_valid`` stays low until the first word after reset.

Every reset register clears in one edge, so the minimum reset is ``rst_n`` low at one rising edge of ``clk``.


Floorplan and clocking
======================

The core is a 1.5:1 rectangle with its long edge on the west, at 52% starting utilization of standard cells and
macros over the core area. The macros take 4 x 361.2 + 6 x 280.9 = 3,130 um2. At PIPELINES = 2 the synthesized
netlist, with its flip-flops swapped to scan flip-flops, holds 6,662 um2 of standard cells, so the cells and macros
take 9,792 um2 and need 18,830 um2 of core at 52%. On the placement grid the core is 111.78 x 168.75 um (18,863 um2,
51.9%) in a die of 113.94 x 170.91 um.

The link I/O column is 14 um wide. The two reorder buffer columns stand 14 um apart, because the channel between
them carries the pins of the odd buffers and the rx buses. Every macro has a halo of 1.08 um and a channel of
4.32 um on its pin side, which holds about five delay cells for each input, the hold repair that a fakeram input
needs at every corner.

Data enters and leaves on the west edge, so the floorplan folds back on itself. The columns, west to east, are the
link I/O registers, the six port slices with their reorder buffers in two staggered columns, the spine with the
output buffers, crossbar and frame_control, the pipelines at the height of their links, and the four tables flush
with the east edge. config_decoder sits at the north end of the spine, near rx0 and tx0. All macro pins face west.

Every link pin is on the west edge, alternating between M4 and M6, with the links from north to south in the order
rx0, tx0, rx1, tx1 ... rx5, tx5, rx6, rx7. ``clk`` sits at the centre of the south edge, with ``rst_n``, ``scan_en``,
``scan_in``, ``scan_out`` and ``err`` beside it. Signals route on M1 to M7.

One clock tree is built from the south-edge clock pin, with the macros' clock pins on the register tree. Registers
with a common enable are gated by clock_gate (an ICG whose test enable is ``scan_en``). In shift mode (200 MHz,
``scan_en`` high) every clock gate is open, and the memories' write enables are held off. The design has eight scan
chains. Each chain reaches its ``scan_out`` pin through an AND gate with ``scan_en``, so that the pin stays low in
function instead of showing a data register that reset does not clear.
