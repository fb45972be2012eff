=======================
Stub router interface
=======================

Every port of ``stub_router`` is synchronous to the rising edge of ``clk``. Inputs are sampled at the edge and
outputs change only after it. Formats of the words are given in the specification (Stub router, Data formats).

Ports
=====

============= ===== ===== ====== ==========================================================================
port          dir   width edge   description
============= ===== ===== ====== ==========================================================================
clk           in    1     south  core clock, 1.0 GHz in func and 200 MHz in shift
rst_n         in    1     south  synchronous reset, active low
scan_en       in    1     south  scan shift enable, also the test enable of every clock gate
scan_in       in    8     south  scan chain inputs
scan_out      out   8     south  scan chain outputs, low while scan_en is low
err           out   1     south  sticky error flag, the OR of the error status bits
rxN_data      in    32    west   local stub or control word, N = 0 to 7
rxN_frame     in    1     west   high for a control word
rxN_valid     in    1     west   the sender offers a word
rxN_ready     out   1     west   the block can take a word, driven by a register
txN_data      out   64    west   global stub, frame trailer or reply, N = 0 to 5
txN_last      out   1     west   high on a frame trailer and on the last word of a reply
txN_valid     out   1     west   the block offers a word
txN_ready     in    1     west   the board can take a word
============= ===== ===== ====== ==========================================================================

A word is transferred at an edge at which valid and ready are both high. On receive, a link may offer a stub at
most every second cycle, and a sender may withdraw a word that has not been transferred. The block may hold
``rxN_ready`` low for any number of cycles. On transmit, once
``txN_valid`` is high, ``txN_data``, ``txN_last`` and ``txN_valid`` hold until the word is taken. Port tx(2s + t)
carries sector s for board slot t, and slot t carries the frames with frame number mod 2 equal to t.

Timing at the ports, from the mean clock arrival at the registers:

============================== ============= ====================
ports                          func          shift (5 ns period)
============================== ============= ====================
rxN_data, rxN_frame, rxN_valid input 400 ps  input 1000 ps
txN_ready                      input 400 ps  input 1000 ps
rst_n                          input 500 ps  input 1000 ps
rxN_ready, txN_*               output 450 ps output 1000 ps
err                            output 550 ps output 1000 ps
scan_en, scan_in, scan_out     held by case  input or output 1000 ps
============================== ============= ====================

Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF.

Reset
-----

With ``rst_n`` first sampled low at edge R and first sampled high again at edge X, every ``rxN_ready``,
``txN_valid`` and ``txN_last`` is low after edge R + 1. Receive words transferred up to edge R + 1 are discarded.
``rxN_ready`` rises at edge X + 2 at the earliest. The minimum reset is one edge with ``rst_n`` low. The tables keep
their contents over reset only as far as the macros do, and must be written after power-up.


Registers
=========

Registers are reached by configuration packets on rx0 (opcodes 3 and 4). Data are 16 bits. Counters count up,
wrap at 2^16, and are cleared by reset only.

======== ========== ===== ================= ==============================================================
address  name       width after reset       description
======== ========== ===== ================= ==============================================================
0x00     error      4     0                 error causes, see below. A write clears each bit written as 1
0x01     link_en    8     0xFF              link enable mask, bit N for rxN
0x02     timeout    16    1024              frame timeout in cycles. Zero is refused
0x03     window     12    0                 read only: F, the oldest open frame, 0 until the window opens
0x04     lo0        14    0                 sector 0 lower boundary
0x05     hi0        14    6143              sector 0 upper boundary
0x06     lo1        14    5120              sector 1 lower boundary
0x07     hi1        14    11263             sector 1 upper boundary
0x08     lo2        14    10240             sector 2 lower boundary
0x09     hi2        14    16383             sector 2 upper boundary
0x10+N   accepted   16    0                 read only: stubs of link N admitted into the pipeline
0x18+N   dropped    16    0                 read only: stubs and markers of link N dropped by link_input or
                                                link_merge (other control words and stubs in no sector are not
                                                counted here)
0x20+N   substitute 16    0                 read only: substitute markers supplied for link N, those of a
                                                disabled link included. A marker is counted when it passes the
                                                window gate, or is dropped there as below the window
0x28+P   written    16    0                 read only: stubs written into the reorder buffer of port P
0x30+P   full       16    0                 read only: stubs of port P dropped by a full bin
0x38     nosector   16    0                 read only: stubs in no sector, all pipelines
======== ========== ===== ================= ==============================================================

A read of any other address returns 0, and a write to a read-only or unknown address has no effect. Both set the
configuration cause. Unused high bits read as 0, and bits above a register's width are ignored on a write. A
register write takes effect within 16 cycles of its packet's start (see Where requests meet), and a read in a later
packet returns the value written.

Error causes (register 0x00):

=== ============= =====================================================================================
bit name          set by
=== ============= =====================================================================================
0   timeout       a substitute marker of an enabled link (frame timeout or skipped frames)
1   protocol      a marker out of sequence, a stub of the wrong frame, a reserved control word, or a
                  configuration word on links 1 to 7
2   configuration a packet error, or an access to an unknown or read-only register
3   boundary      a refused register value (a point in all three sectors, a zero timeout)
=== ============= =====================================================================================

``err`` is high while any bit is set. When a cause is set in the same cycle as a write clears it, the set wins.

Replies
-------

A register read returns one reply word (type 2) with ``txN_last`` high, the opcode in bits 61:58, the address in
57:48, word index 0 and the data in bits 15:0. A table read returns two words with word index 0 and 1, entry bits
63:32 and then 31:0, with ``txN_last`` on the second. The two words of a table-read reply may be separated by idle
cycles. No other word comes between them.


Where requests meet
===================

================================= =======================================================================
meeting                           outcome
================================= =======================================================================
two links on one pipeline         link_merge takes them in round-robin order. The order of stubs from
                                  different links is free.
several outputs on one port       the port's round-robin arbiter grants one a cycle. The order within a bin
                                  is free. Bins are read out in order.
a stub in two sectors             it is written to both sector ports of its slot, each once.
a full bin                        the 17th and later stubs granted into a bin are dropped and counted in the
                                  trailer and in register 0x30+P. Which stubs of the bin are kept is free.
a table write and stubs of the    stubs admitted before the write slot read the old entry and later ones the
same table                        new. A stub transferred before the packet header, and not held, reads the
                                  old entry. A stub transferred 8 or more cycles after the packet's start
                                  reads the new one. Between those the version is free, but every stub reads
                                  one whole entry.
a boundary write during traffic   as for a table write, in every pipeline. A stub is assigned by one whole
                                  set of boundaries.
a reply and a readout on tx0      when port 0 is between frames the reply goes first. A reply never splits
                                  a readout.
two configuration packets         served one at a time. A packet starts at the latest of three edges: the
                                  transfer of its last word, the service of the previous request, and the
                                  admission of a substitute marker that link 0's frame timeout inserts ahead
                                  of it. A read is served when the last word of its reply has been
                                  transferred on tx0, at the latest, and a write 12 cycles after its start.
                                  A header that arrives earlier waits, holding link 0.
a header inside a packet          the incomplete packet is abandoned with a configuration error, and the
                                  header starts a new packet.
a counter read and an increment   the value is the counter at some cycle between the header and the reply.
an error set and an error clear   the set wins.
a disabled link and its items     items already admitted are delivered. Later items are dropped and counted.
a reset and a packet in flight    the rest of the packet is discarded until the next header.
================================= =======================================================================
