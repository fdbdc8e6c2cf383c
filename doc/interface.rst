Gallinule-RLC interface
=======================

``rlc_ul`` receives LTE RLC data PDUs and configuration packets from the MAC
on ``clk_l2``, writes the SDU pieces of each PDU into 128-byte pages in system
memory over AXI4, and hands every page to PDCP on ``clk_core`` in SN order,
together with release, abort, configuration response and status beats. This
document gives everything that can be seen at the ports. The receive rules
themselves (windows, timers, duplicates, segments) are in the specification,
*Gallinule-RLC specification*, section "Receive rules".

Conventions
-----------

Every stream is a valid/ready handshake. A transfer happens on a rising edge
of its clock where valid and ready are both high. Once valid is high, the
sender holds valid and every payload bit until the transfer. Ready may
change freely. All ports are active high except the two resets.

Bytes are numbered in the order in which they are sent on the air. In a beat,
byte lane ``i`` is ``data[8*i+7:8*i]``, so lane 0 carries the first byte. In
each byte, bit 7 is the first bit on the air, as in the RLC header diagrams of
the E-UTRA Radio Link Control protocol specification.

Ports
-----

Clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ====================================================
Port          Dir   Width Description
============= ===== ===== ====================================================
clk_core      in    1     core clock, 1105.92 MHz (1228.8 MHz in the grade)
clk_l2        in    1     MAC clock, 552.96 MHz, asynchronous to clk_core
scan_clk      in    1     scan shift clock, 100 MHz, used only in shift mode
rst_core_n    in    1     core reset, active low, asynchronous assertion
rst_l2_n      in    1     MAC-side reset, active low, asynchronous assertion
test_mode     in    1     0 in functional mode, 1 in scan shift
scan_en       in    1     0 in functional mode, 1 in scan shift
scan_in       in    16    scan chain inputs
scan_out      out   16    scan chain outputs, held at 0 while test_mode is 0
============= ===== ===== ====================================================

MAC ingress (west edge, ``clk_l2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ====================================================
Port          Dir   Width Description
============= ===== ===== ====================================================
mac_valid     in    1     beat valid
mac_ready     out   1     beat accepted
mac_data      in    256   32 byte lanes, lane 0 first
mac_sop       in    1     first beat of a packet
mac_eop       in    1     last beat of a packet
mac_bytes     in    6     valid bytes in this beat, 1 to 32, in lanes 0 up
mac_kind      in    1     0: RLC data PDU, 1: configuration packet
mac_bearer    in    11    bearer, 0 to 2047, sampled on the first beat
============= ===== ===== ====================================================

Every beat but the last of a packet carries 32 bytes. A packet of one beat
has ``mac_sop`` and ``mac_eop`` both high. ``mac_kind`` and ``mac_bearer`` are
read on the first beat only. A beat with ``mac_bytes`` of 0 or over 32, or a
middle beat with fewer than 32 bytes, is outside this interface and its
effect is undefined.

AXI4 write master (east edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ====================================================
Port          Dir   Width Description
============= ===== ===== ====================================================
axi_awid      out   4     number of the engine, 0 to 2
axi_awaddr    out   39    byte address, page number times 128
axi_awlen     out   8     beats minus one, 0 to 3
axi_awsize    out   3     always 5 (32 bytes)
axi_awburst   out   2     always 1 (INCR)
axi_awvalid   out   1
axi_awready   in    1
axi_wdata     out   256   lane 0 is the lowest address
axi_wstrb     out   32    one bit per lane
axi_wlast     out   1     last beat of the burst
axi_wvalid    out   1
axi_wready    in    1
axi_bid       in    4
axi_bresp     in    2     0 or 1: done, 2 or 3: error
axi_bvalid    in    1
axi_bready    out   1
============= ===== ===== ====================================================

Page pointers (east edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ====================================================
Port          Dir   Width Description
============= ===== ===== ====================================================
pp_valid      in    1     a free page is offered
pp_ready      out   1     the page is taken
pp_ptr        in    32    page number; the page starts at byte pp_ptr * 128
============= ===== ===== ====================================================

PDCP output and tick (north edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ====================================================
Port          Dir   Width Description
============= ===== ===== ====================================================
pdcp_valid    out   1     beat valid
pdcp_ready    in    1     beat accepted
pdcp_data     out   128   one beat, formats below
ms_tick       in    1     one-cycle pulse every millisecond
============= ===== ===== ====================================================

MAC packets
-----------

RLC data PDU
~~~~~~~~~~~~

A packet with ``mac_kind`` 0 holds one RLC data PDU of 1 to 9,600 bytes, header
first, for the bearer on ``mac_bearer``. The header is decoded by the mode that
the bearer was set up with:

============ ============================================== ==============
Mode         Fixed header                                   Bytes
============ ============================================== ==============
UM, 5-bit    FI(2) E(1) SN(5)                               1
UM, 10-bit   R(3) FI(2) E(1) SN(10)                         2
AM           D/C(1) RF(1) P(1) FI(2) E(1) SN(10)            2
AM segment   as AM with RF 1, then LSF(1) SO(15)            4
============ ============================================== ==============

When E is 1, a chain of E(1) LI(11) elements follows, two in three bytes; an
odd count is padded with four zero bits. The data field follows the header.
Each LI gives the length of one SDU piece, and the last piece takes the rest of
the data field. FI bit 1 set means that the first piece does not start an SDU;
FI bit 0 set means that the last piece does not end one.

A PDU is dropped, and every page that it has taken is released, when:

* the bearer is not set up, or an AM PDU has D/C 0 (control PDUs are handled
  outside the block);
* its header leaves no byte for the data field;
* it is longer than 9,600 bytes, or its LIs add up to the data field's length
  or more, or an LI is 0;
* it has more than 127 LIs (128 pieces);
* it is an AM segment whose SO plus data field length is over 9,600;
* an AXI write of one of its pages ends in an error response;
* the descriptor pool or the directory has no room for it (see the
  specification's section on pool and directory capacity).

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet with ``mac_kind`` 1 is one beat of 8 or more bytes. It acts on the
bearer on ``mac_bearer``.

===== ============ ===========================================================
Byte  Field        Values
===== ============ ===========================================================
0     opcode       1 set up, 2 release, 3 re-establish, 4 query, 5 counters
1     mode         set up only: 0 UM 5-bit SN, 1 UM 10-bit SN, 2 AM
2     t_reordering set up only: t-Reordering in ms, 0 to 255
3     tag          any value, returned in the response
4-7   reserved     0
===== ============ ===========================================================

Set up aborts an open SDU, clears the bearer's state, releases anything it
holds and sets the mode and timer. Release clears the bearer's state, releases
everything it holds, aborts an open SDU and marks it not set up. Re-establish
delivers, in SN order, every SDU that can be reassembled from what the bearer
holds, releases the rest, aborts an open SDU and then restarts the bearer's
window from SN 0 with the same mode and timer. Query returns the window state.
Counters returns the four drop counters and clears them; its bearer is ignored.
Release, re-establish and query of a bearer that is not set up change nothing
and return status 1, with mode, lower, highest and ms at 0. An unknown opcode,
or a set up with a mode byte above 2, changes nothing and returns status 2. Every packet
gets exactly one response beat, in the order in which the packets arrived,
except a packet lost in the ingress FIFO by a reset (see "Resets").

A configuration packet takes effect after every PDU that arrived before it has
been processed and every beat that they cause has left on the PDCP port, and
before any PDU that arrives after it. It also waits until a round of timer
checks in progress has ended.

Page writes
-----------

Each SDU piece is written from byte 0 of a fresh page taken from the page
pointer stream. A piece of more than 128 bytes continues at byte 0 of another
page. Each page is one AXI burst of one to four beats: ``axi_awaddr`` is the
page number times 128, ``axi_awlen`` is the number of beats minus one, and
``axi_wstrb`` marks the bytes of the piece. No two bursts write the same page
while both are outstanding.

``axi_awid`` is the number of the engine that writes the page. Bursts of one
ID complete in order; responses of different IDs may come in any order. W
beats of one burst are sent together, in the order of the bursts' AW
transfers, and a burst's AW transfer is never later than its first W beat.
A response with ``axi_bresp`` 2 or 3 drops the PDU that the page belongs to.

A page is handed to PDCP only after the write response for it has returned.

PDCP beats
----------

Bits 127:124 of ``pdcp_data`` give the beat's type. Bits not listed are 0.

Page beat (type 1)
~~~~~~~~~~~~~~~~~~

=========== ====== ============================================================
Bits        Field  Meaning
=========== ====== ============================================================
123:113     bearer bearer
112:103     sn     SN of the PDU that the page came from
102         first  the page's first byte starts an SDU
101         last   the page's last byte ends an SDU
100:94      offset first byte of the piece in the page, 0 to 127
93:86       bytes  bytes of the piece in the page, 1 to 128
31:0        ptr    page number
=========== ====== ============================================================

An SDU is the bytes of the page beats from one with ``first`` set up to and
including the next one with ``last`` set, on that bearer, in the order sent.
Offset is 0 except where an AM segment overlaps bytes already held (see the
specification's section on segments). The beats of one PDU are consecutive on
the port. Beats of other bearers may come between two PDUs of a bearer, also
inside an SDU that spans several PDUs.

Release beat (type 2)
~~~~~~~~~~~~~~~~~~~~~

=========== ====== ============================================================
Bits        Field  Meaning
=========== ====== ============================================================
123:113     bearer bearer of the PDU that the page was taken for
103:100     reason 1 dropped PDU, 2 duplicate, 3 outside window, 4 bearer
                   released or re-established, 5 lost piece of an SDU whose
                   start was skipped, 6 AXI error, 7 ingress reset
31:0        ptr    page number; its contents are not needed
=========== ====== ============================================================

Abort beat (type 3)
~~~~~~~~~~~~~~~~~~~

=========== ====== ============================================================
Bits        Field  Meaning
=========== ====== ============================================================
123:113     bearer bearer
112:103     sn     the SN that was skipped, the SN whose first page starts the
                   next SDU, or, when a configuration packet clears the bearer,
                   VR(UH) or VR(H), where the clearing ended
=========== ====== ============================================================

The SDU that was open on the bearer (pages sent with ``first`` but without a
closing ``last``) is abandoned. PDCP frees its pages.

Configuration response (type 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ========== ========================================================
Bits        Field      Meaning
=========== ========== ========================================================
123:113     bearer     bearer of the packet
111:104     opcode     opcode of the packet
103:96      tag        tag of the packet
95:94       status     0 done, 1 bearer not set up, 2 unknown opcode or mode
93:92       mode       mode of the bearer (query)
89:80       lower      lower window edge, VR(R) or VR(UR) (query)
79:70       highest    VR(H) or VR(UH) (query)
69:60       ms         VR(MS) in AM, else equal to lower (query)
63:0        counters   counters opcode: four 16-bit counters, see below
=========== ========== ========================================================

Mode, lower, highest and ms are 0 in every response other than query and
counters. A counters response carries ``counters`` and leaves bits 93:64 at 0,
and every other response leaves bits 59:0 at 0. From bit 63 down, the counters
are PDUs dropped, duplicate PDUs, PDUs outside the window and segments
dropped. Each saturates at 65,535.

Status beat (type 5)
~~~~~~~~~~~~~~~~~~~~

Sent for an AM bearer when t-Reordering expires, and at once after every AM
PDU with the poll bit P that is not dropped, so that the software that builds
the STATUS PDU has the receiving state. That software applies the protocol's
delay of a status report.

=========== ====== ============================================================
Bits        Field  Meaning
=========== ====== ============================================================
123:113     bearer bearer
103:100     reason 1 t-Reordering expired, 2 poll
89:80       lower  VR(R)
79:70       high   VR(H)
69:60       ms     VR(MS)
=========== ====== ============================================================

Page ownership
--------------

Every page number taken on the page pointer stream leaves on the PDCP stream
exactly once, in a page beat or in a release beat, unless ``rst_core_n`` is
asserted first. Pages held when ``rst_core_n`` is asserted are lost with the
system's page source, which shares that reset.

Resets
------

``rst_core_n`` resets everything on ``clk_core``: the AXI, page pointer and
PDCP sides, the engines, the reorder manager with its context and directory,
and the delivery unit. ``rst_l2_n`` resets the MAC side of the ingress FIFO.
Either reset also resets both sides of the ingress FIFO, through a handshake
between the two clocks.

=================== ===========================================================
Reset               Minimum length while both clocks run
=================== ===========================================================
rst_core_n          12 clk_core cycles (10.9 ns, 9.77 ns in the 1228.8 MHz grade)
rst_l2_n            6 clk_l2 cycles (10.9 ns)
=================== ===========================================================

The specification derives these lengths from the synchronisers and the
handshake. When both resets are asserted together, each must meet its own
minimum, and they may be released in either order.

``rst_l2_n`` is also the reset of the MAC's sending side, and the MAC offers
no beat while it is low. The page source, PDCP's receive side and the NoC
port on the AXI side share ``rst_core_n`` in the same way. No transfer can
therefore happen in the part of a cycle between a pin's fall and the edge at
which the block's ports go low.

While the logic behind a port is in reset, the port neither accepts nor
offers a transfer. ``mac_ready`` is the output of a register. It is low from
the first ``clk_l2`` edge after ``rst_l2_n`` falls, and from at most the
fourth ``clk_l2`` edge after ``rst_core_n`` falls, because the core's request
reaches ``clk_l2`` through a two-flop synchroniser. Beats accepted between the
fall of ``rst_core_n`` and that edge are discarded with the FIFO. ``mac_ready``
rises only when both FIFO sides are out of reset and the core has cleared its
2,048 contexts and directory sets, about 2,060 clk_core cycles after
``rst_core_n`` rises. ``pp_ready``, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready`` and ``pdcp_valid`` are low from the second ``clk_core`` edge
after ``rst_core_n`` falls until the core reset ends. ``rst_l2_n`` alone
leaves them running.

An ingress reset, caused by either pin, discards every packet still in the
ingress FIFO, without a response, release beat or counter. A PDU that an
engine was receiving is dropped and its pages released (reason 7), and beats
are discarded up to the next first beat of a packet. After ``rst_l2_n`` alone,
bearer state and filed PDUs are kept. After ``rst_core_n``, no bearer is set
up.

The NoC port must share ``rst_core_n`` because a burst can be cut by it, so
that no write response for a burst issued before the reset can arrive after
it. A write response for an ID that has no burst outstanding is accepted and
ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Two PDUs of one bearer in consecutive packets
     - processed in packet order, whatever engine and AXI order
   * - A PDU and a configuration packet of one bearer
     - in packet order
   * - Page beats of several bearers
     - each PDU's beats are consecutive on the port; PDUs of different
       bearers may come in any order
   * - Release beats against page beats
     - order free
   * - A drop and the response of a later configuration packet
     - the drop's release beats come first
   * - ms_tick while a timer check is pending
     - the tick is counted, none lost
   * - Status beats of several bearers caused by one tick
     - in bearer order, from bearer 0 up
   * - Write responses of different engines
     - any order
   * - Two AM segments of one SN
     - in packet order; the rule for overlapping bytes is in the
       specification's section on segments
