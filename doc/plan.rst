Gallinule-RLC specification
===========================

``rlc_ul`` is the LTE RLC uplink receive block of the baseband SoC. It takes
RLC data PDUs of up to 2,048 bearers from the MAC, writes their SDU pieces into
128-byte pages in system memory over AXI4, puts each bearer's PDUs back into SN
order, and hands the pages to PDCP on a 128-bit stream with flags that mark
where each SDU starts and ends. One instance serves every cell of the pool.
The ports, packet formats and beat formats are given in *Gallinule-RLC
interface*. This document gives the rules behind them and the implementation.

The block is one flat level in ASAP7, routed on M1 to M7. ``clk_core`` runs at
1105.92 MHz (904.2 ps) at the slow corner (SS, 0.63 V, 100 C). The level holds
about 80,000 cells and 17 SRAM macros.

Overview and data flow
----------------------

A PDU enters on ``clk_l2`` at the west edge. An input register writes each
beat into five 64x64 two-clock register files, four for the 256 data bits and
one for the start and end flags, byte count, kind and bearer. The core side
reads them on ``clk_core`` and passes the beats to the dispatcher.

The dispatcher gives each whole PDU to an idle parse engine, pushes the
engine's number onto the order FIFO, and asks the reorder manager for the
bearer's mode, its lower window edge and the bytes of the lower-edge SN
already delivered (a mode lookup). The header format depends on the mode, and
the other two fields decide whether the PDU may use the pool's reserve. The
engine decodes the header when the answer arrives, walks the E/LI chain two
LIs per cycle, and writes each SDU piece from byte 0 of a fresh page through
the write master. For every page it also writes a descriptor into the
descriptor pool, linked into one chain per PDU. The engine keeps a record of
the PDU (bearer, SN, framing, SO range, chain head and tail) until the write
responses of all its pages have returned, and goes on with its next PDU
meanwhile.

The reorder manager takes the records in dispatch order and applies the
receive rules with the bearer's context and the directory. A complete PDU at
the lower window edge is handed straight to delivery with its chain, and so is
an AM segment at the lower edge that continues the bytes already delivered.
Any other accepted PDU is filed in the directory under its bearer and SN.
Discarded and dropped PDUs are handed to delivery for release. Delivery reads
chains from the pool at one descriptor per cycle, sends one beat per page to
PDCP, and frees each descriptor as it is read.

A configuration packet waits in the dispatcher until everything ahead of it
has finished, then passes through the reorder manager, and its response beat
leaves through delivery.

The workload of the requirements is a 96-byte PDU with four SDU pieces every 8
core cycles. Its load on each resource is given below.

==================== ============================ ==============================
Resource             Capacity                     Workload need per 8 cycles
==================== ============================ ==============================
Ingress              16 bytes per core cycle      96 bytes in 6 cycles
                     (32 bytes per clk_l2 cycle)
Parse engines        3 engines, measured 6.45     one PDU
                     cycles per workload PDU
AXI W channel        one beat per cycle           4 beats (4 one-beat bursts)
Page pointers        one per cycle                4
Reorder pipeline     one record per 2 cycles      mode lookup and PDU record,
                                                  2 of 4 slots
Descriptor pool      one read per cycle           4 reads, 4 allocations
PDCP port            one beat per cycle           4 beats
==================== ============================ ==============================

Units
-----

==================== ==================== ========== =========================================
Unit                 Module               Clock      Function
==================== ==================== ========== =========================================
Ingress front        ``ingress_front``    clk_l2     input register, FIFO write side, Gray
                                                     write pointer, ``mac_ready``
Ingress back         ``ingress_back``     clk_core   FIFO read side, Gray read pointer, beat
                                                     unpacking
Dispatcher           ``dispatcher``       clk_core   whole PDUs to idle engines, order FIFO,
                                                     mode lookups, configuration barrier
Parse engine (x3)    ``parse_engine``     clk_core   header decode, LI store and walk, piece
                                                     realignment, page and descriptor writes,
                                                     record queue
Write master         ``axi_write_master`` clk_core   page pointer queue, AW and W arbitration
                                                     by whole burst, write responses per
                                                     engine
Descriptor pool      ``descriptor_pool``  clk_core   eight 256x128 banks, free bitmap,
                                                     allocation with reserve, read and free
                                                     ports
Reorder manager      ``reorder_manager``  clk_core   R0 to R4 pipeline, context, directory
                                                     and stash, walks, segment ranges, timers,
                                                     configuration, counters
Delivery             ``delivery``         clk_core   job queue, chain reads, PDCP beats,
                                                     descriptor frees
Reset control        ``reset_control``    both       reset synchronisers and the ingress reset
                                                     handshake
Clock and test       ``rlc_clock_mux``,   all        clock muxes, clock gates, scan output
                     wrappers                        gating
==================== ==================== ========== =========================================

The engine count is the parameter ``ENGINES``, 2 to 6, and is 3. Every
engine carries the same logic and is instantiated without overrides. The first
synthesis, at four engines, gave 119,826 cells against the level's target of
about 80,000. The workload run measured the sustained rate at each count.

======= ============================
ENGINES Cycles per workload PDU
======= ============================
2       9.55
3       6.45
4       6.0
======= ============================

Three is the smallest count that keeps within 8 cycles. With three engines,
one PDU per 8 cycles needs each engine to finish a workload PDU in 24 cycles
on average, which is less than the 32-cycle limit of a single PDU, so the
workload run, not the engine's limit, shows the rate. Four engines gain little
because the ingress carries a workload PDU in 6 cycles.

Memories
~~~~~~~~

============== ================== ===== ================================== ====================
Group          Macro              Count Contents                           Accessed by
============== ================== ===== ================================== ====================
Ingress FIFO   fakeregfile_64x64  5     64 beats of 320 bits (data, flags, ingress front
                                        byte count, kind, bearer)          (write, clk_l2),
                                                                           ingress back (read)
Context        fakeram7_2048x39   2     78 bits per bearer at one address  reorder manager
Directory      fakeram7_2048x39   2     one way each, 2,048 sets           reorder manager
Pool           fakeram_256x128    8     2,048 descriptors of 128 bits      descriptor pool
============== ================== ===== ================================== ====================

Every macro sits behind a wrapper (``regfile_64x64_wrap``,
``sram_2048x39_wrap``, ``sram_256x128_wrap``) that holds its enables low while
``scan_en`` is high, so that scan shift never writes a memory. The macro models
are written for this project and follow the kit's pin names. A write also
returns the old word on the read port, and a cycle without chip enable keeps
the read port unchanged.

Parse engine
~~~~~~~~~~~~

An engine takes one PDU at a time. It buffers four input beats, decodes the
fixed header in the mode that the mode lookup returned, and walks the E/LI
chain into its LI store of 127 entries. The LIs are taken into the store as
their beats arrive, so a header longer than the buffer is held in full before
its payload is cut into pieces. A byte rotator realigns
each piece to byte 0 of its page, and each page is written as one AXI burst.

For each page the engine takes a page pointer from the write master and a
descriptor index from the pool, and writes the descriptor once the page's
length is known. A finished PDU's record joins the engine's record queue of
eight entries, with the count of its pages whose write response is still
outstanding. A record leaves when that count reaches zero. Responses of one
AXI ID return in order, so a counter per queue entry is enough. Because the
record leaves only after the last descriptor and link of its chain have been
written, delivery never reads a descriptor before it holds its page.

A PDU may use the pool's reserve when the mode lookup gives its SN as the
lower window edge and the PDU is complete (RF 0), or is a segment whose SO is
at or below the delivered offset that the lookup gives (see "Lower-edge
streaming"). A complete PDU may also use it as a follower, when its SN is the
next SN after a complete PDU of its bearer that may use the reserve and is
still held in an engine (see "Pool and directory capacity"). Its pages then go
straight to delivery or are released, and never wait in the directory. The
engine fetches up to two descriptor indexes ahead and keeps them for its next
PDU. It asks with ``allocate_reserve`` only for a page that has waited a cycle
for its index, so that an index kept for a later PDU never comes from the
reserve.

A follower table (``follower_table``) beside the engines holds eight entries,
each for one of the last complete PDUs that may use the reserve: its bearer,
the SN that follows it (modulo 32 for UM 5-bit SNs and 1,024 otherwise) and a
valid bit. Entries are written in turn and cleared only by the core reset. In
the first cycle after its header is decoded, an engine sends its bearer and SN
to the table, which compares them with every entry. On a match with a complete
PDU, the engine sets its reserve flag, unless the lookup already set it. In
the next cycle a complete PDU whose reserve flag is set, and which is not
being dropped, writes the next entry. Mode answers reach the engines at most
one every second cycle, so at most one engine asks and one writes in a cycle,
and a PDU decoded right after its predecessor already finds the predecessor's
entry.

A PDU that takes a descriptor from the reserve is marked in its record
(``drop_reason`` 1 with ``drop`` 0, see "Record formats"), whether it is at the
lower edge or a follower. It takes one either by asking with
``allocate_reserve`` while ``pool_low`` is set, or by taking an index that was
granted from the reserve to an earlier PDU. Such an index stays at the head of
the engine's index queue when its PDU is dropped or cut before a page takes
it, and the next PDU takes it without asking. The engine flags it (a reserve
request while ``pool_low`` was set, answered by a grant) until the queue is
empty, or until the pool leaves its reserve, and a PDU that runs while the
flag and ``pool_low`` are set is marked.
Release 1.0 marked neither, so a lower-edge PDU whose window a record ahead of
it had moved, or the PDU after a cut lower-edge PDU, could be filed with a
descriptor of the reserve.

An engine never waits on the pool beyond a few cycles of arbitration. When it
needs a descriptor and the pool's flags show the pool empty, or at its reserve
while the PDU may not use the reserve, the engine drops the PDU (release
reason 1), releases the pages that it has written, and goes on with its next
PDU. Waiting could deadlock the block, as the message model showed (see
"Verification").

The offset loop is the engine's critical loop. The running payload offset is
updated every cycle as the offset plus two masked LIs, a 14-bit three-input
sum built as a carry-save stage and one fast adder, with the LI extraction and
masking ahead of it in the same cycle. A 96-byte PDU with four pieces takes at
most 32 cycles of an engine, from its first beat to its record entering the
queue.

Write master
~~~~~~~~~~~~

The write master keeps a queue of page pointers taken from the ``pp_`` stream
and hands them to the engines. It grants the AW and W channels to one engine
for a whole burst at a time, round robin, and sends the burst's AW transfer no
later than its first W beat. ``axi_awid`` is the engine number. Write
responses are routed back to the engine named by ``axi_bid`` as done or error.

Descriptor pool
~~~~~~~~~~~~~~~

The pool holds 2,048 descriptors in eight banks of 256. A free bitmap of 8 x
256 bits has one find-first per bank, and allocation goes round robin over the
banks, so consecutive pages of a chain land in different banks. Allocation
requests come from the engines and from the reorder manager. A request without
``allocate_reserve`` is granted only while more than 200 descriptors are free
(the reserve, ``DESC_RESERVE`` in ``rlc_pkg``). A request with it is granted
while any descriptor is free. Only engines set it. Two registered flags go to
every engine: ``pool_low`` while 200 or fewer descriptors are free, and
``pool_empty`` while none is. They are registered together with the free
count, and ``pool_low`` also gates the pool's own grants.

Writes from the engines and the reorder manager are arbitrated per bank.
Delivery has a read port of fixed latency that is always granted. Its read data
arrives in the next cycle, and the next link goes combinationally to the bank
address, with the macro's input register as the pipeline register, so a chain
is read at one descriptor per cycle. The reorder manager has a second read
port for the segment slow path, which yields to delivery. Delivery and the
reorder manager each have a free port.

Reorder manager
~~~~~~~~~~~~~~~

The context and directory macros are single-ported, so all their reads and
writes pass through one five-stage pipeline that issues a record every second
cycle. R0 selects a record and hashes bearer and SN. R1 presents the bearer's
context address and the directory set to the four macros. R2 registers the
read data. R3 applies the receive rules and decides the directory update. R4
writes back. Reads fall on one phase and writes on the other. The only record
that writes after a later record has read is the one issued just before it,
so R3 takes its inputs through a forwarding mux from that record's result,
held in a write-done register, when the two have the same bearer or the same
directory set. A second PDU of one bearer reaches R3 two cycles after the
first, within the limit of four.

R0 chooses among these records, highest priority first:

1. initialisation writes after a reset, until all 2,048 addresses of the four
   macros are cleared (2,048 cycles)
2. the end of a segment slow path
3. a configuration operation, once the dispatcher's barrier has been met and
   no walk is queued
4. a timer record, when the round of checks has fallen behind its share
5. a record that has to be issued again
6. a walk step, unless the previous record was a step
7. a mode lookup
8. the PDU record of the engine at the head of the order FIFO
9. a walk step
10. timer records

Steps thus take every other slot while lookups and records wait, and every
slot otherwise. The round's share is two slots in five: a debt count grows by
two in each issue slot and falls by five with each timer record, and from a
debt of three the timer record goes first. While the segment slow path is
busy, a timer record that is behind its share may take a slot that the end
record does not, once the pipeline has drained, with a walk left free for the
end record and never for the slow path's own bearer.

A record whose handling moves the lower edge over further SNs, or moves VR(MS),
starts a walk. Up to four walks are queued in registers of the reorder
manager, each with its bearer, next SN, end and purpose, and each step is a
record that looks up one SN. A step hands a held SN to delivery and clears its
directory entry, or skips a missing SN, and writes the new edge into the
context. A PDU record or timer record of a bearer that has a walk queued or a
step in flight waits until the walk has ended. Records of other bearers go
on, and a new record is issued only while the walk queue has room for the
walk that it may start. Every PDU is therefore processed completely before
the next PDU of its bearer. A step waits while delivery's job queue is full.
The same walk serves in-sequence delivery after a gap fills, the UM window
push and expiry skips, the AM VR(MS) update, re-establishment and the clearing
of a bearer.

An AM PDU with RF 1, one for an SN that already holds segments, and one for
the lower-edge SN after part of it has been delivered take the segment slow
path. The pipeline holds while the manager reads the SN's range and heads
descriptors through its pool read port, walks the new chain to find the cut
pages, rewrites their descriptors, writes the merged ranges back and issues
release jobs for the pages that are cut or covered. At the lower edge it hands
the bytes that follow on from the delivered offset to delivery instead, and
reads the first and last pages of that chain for its framing flags. A new
segmented SN takes its range and heads descriptors before any page is touched,
so a refusal leaves the chain whole. The segment rules are given under "AM
segments".

Context (78 bits per bearer, two macros at the bearer's address):

================ ==== ==========================================================
Field            Bits Meaning
================ ==== ==========================================================
configured       1    bearer is set up
mode             2    0 UM 5-bit SN, 1 UM 10-bit SN, 2 AM
t_reordering     8    t-Reordering in ms
lower            10   VR(UR) or VR(R)
highest          10   VR(UH) or VR(H)
timer_sn         10   VR(UX) or VR(X)
status_edge      10   VR(MS), AM only
timer_running    1    t-Reordering running
timer_start      8    millisecond count at start
sdu_open         1    an SDU is open at PDCP
walking          1    a walk of the bearer is queued or in flight
delivered        14   bytes of the lower-edge SN sent to PDCP, AM only
(unused)         2    written 0
================ ==== ==========================================================

Directory entry (39 bits per way, two ways at the set's address). The set is
the bearer with its halves swapped, ``{bearer[4:0], bearer[10:5]}``, XOR the
SN. The 1,024 SNs of one bearer therefore fall in 1,024 different sets.

================ ==== ==========================================================
Field            Bits Meaning
================ ==== ==========================================================
valid            1    entry in use
bearer           11   bearer
sn               10   SN
head             11   first descriptor of the chain, or the range descriptor
                      of a segmented SN
segmented        1    the SN holds segments
complete         1    every byte of the SN is held
starts           1    byte 0 of the held bytes starts an SDU
ends             1    the last held byte ends an SDU
inner            1    an SDU starts after byte 0
(unused)         1    written 0
================ ==== ==========================================================

The stash holds four more entries in flops, for SNs at their bearer's lower
edge whose set is full.

Delivery
~~~~~~~~

Delivery takes jobs from the reorder manager in order. A stream job names a
chain and carries the bearer, the SN and two flags computed at R3 from the
bearer's open-SDU bit and the chain's framing bits. One asks for an abort beat
ahead of the pages, and the other for the release of the pages ahead of the
first page that starts an SDU, with reason 5, or with the job's own reason
when it has one (reason 4 in re-establishment). A release job
names a chain and a reason. A beat job carries a finished beat (configuration
response, status or abort). Delivery reads one descriptor per cycle, sends one
beat per cycle while PDCP is ready, and frees each descriptor through its free
port. It reports idle when its job queue is empty and no job is in progress.

Internal interfaces
-------------------

Every internal stream is a valid/ready handshake on ``clk_core`` unless stated
otherwise. Signal names are those of ``rlc_ul``.

======================== ========================== =============================================
Interface                Between                    Content and rules
======================== ========================== =============================================
FIFO write               ingress front to macros    ``fifo_write``, ``fifo_write_address``,
                         (clk_l2)                   320-bit ``fifo_write_data``
FIFO pointers            ingress front, ingress     7-bit Gray ``write_pointer_gray`` and
                         back                       ``read_pointer_gray``, each synchronised by
                                                    two flops in the reading domain
Ingress reset            reset control to ingress   ``l2_ingress_stop``, ``l2_ingress_reset``
                         front (clk_l2)             and ``l2_pointer_clear`` from the state
                                                    machine, ``l2_core_ready``
Resets                   reset control to clk_core  ``core_reset``, and ``core_ingress_reset``
                         units                      to the ingress back, dispatcher and engines
Ingress beats            ingress back to            ``ingress_valid``, ``ingress_ready``,
                         dispatcher                 ``ingress_beat_t``
Engine beats             dispatcher to engines      ``engine_start``, per-engine valid and
                                                    ready, one shared ``engine_beat`` bus,
                                                    ``engine_idle``
Mode lookup              dispatcher to reorder      ``lookup_bearer``, ``lookup_engine``
                         manager
Mode answer              reorder manager to         ``mode_valid`` (one cycle), ``mode_engine``,
                         engines                    ``mode_answer_t``, broadcast
Order FIFO               dispatcher to reorder      engine numbers in dispatch order
                         manager
Configuration            dispatcher to reorder      opcode, mode, t_reordering, tag, bearer,
                         manager                    and ``reorder_idle`` back
Page pointers            write master to engines    per-engine ``pointer_valid`` and
                                                    ``pointer_ready``, shared ``pointer``
Page writes              engines to write master    page pointer and beat count, then W beats
                                                    (data, strobe, last); ``response_done`` and
                                                    ``response_error`` back, one cycle each
Allocation               engines and reorder        per-client request, reserve and grant, one
                         manager to pool            shared ``allocate_index`` for the granted
                                                    client, ``pool_low`` and ``pool_empty`` to
                                                    every engine
Descriptor writes        engines and reorder        per-client index and 128-bit data
                         manager to pool
Delivery reads           delivery to pool           ``delivery_read_valid`` and index, data in
                                                    the next cycle, never refused
Manager reads            reorder manager to pool    valid, ready, index, data
Frees                    delivery and reorder       two ports of one index per cycle, and
                         manager to pool            ``free_count`` to the reorder manager
Records                  engines to reorder         ``pdu_record_t`` per engine, taken in the
                         manager                    order of the order FIFO
Jobs                     reorder manager to         ``job_t``, and ``delivery_idle`` back
                         delivery
======================== ========================== =============================================

Record formats
~~~~~~~~~~~~~~

The records are declared in ``rlc_pkg``.

Page descriptor (``page_desc_t``, kind 0):

=========== ==== ==============================================================
Field       Bits Meaning
=========== ==== ==============================================================
kind        2    0 page, 1 ranges, 2 heads
so          15   offset of the page's first byte in the SN's data field,
                 segment SO included
next        11   next descriptor of the chain
chain_end   1    last page of the chain
sdu_last    1    the page's last byte ends an SDU
sdu_first   1    the page's first byte starts an SDU
bytes       8    bytes of the piece in the page, 1 to 128
offset      7    first byte of the piece in the page
ptr         32   page number
(spare)     50   written 0
=========== ==== ==============================================================

``sdu_first`` is set on the first page of a piece that starts an SDU (every
piece but the first, and the first when FI bit 1 is 0). ``sdu_last`` is set on
the last page of a piece that ends an SDU (every piece but the last, and the
last when FI bit 0 is 0).

A segmented SN uses two more descriptors, which the directory entry reaches
through its ``head``.

=========== ============ ========================================================
Descriptor  Bits         Content
=========== ============ ========================================================
range       127:126      kind 1
            125          E is known (LSF seen), and is the end of the last range
            124:114      index of the heads descriptor
            111:0        four ranges, each a 14-bit start and a 14-bit end
                         (range i at bits 28 i + 27 to 28 i), empty when start
                         equals end
heads       127:126      kind 2
            87:0         head and tail descriptor of each range's chain, 11 bits
                         each (range i at bits 22 i + 21 to 22 i)
=========== ============ ========================================================


PDU record (``pdu_record_t``): ``drop`` and ``drop_reason``, ``bearer``,
``mode``, ``sn``, ``rf``, ``lsf``, ``poll``, ``fi``, ``so_start`` and
``so_end`` (the byte range), ``has_pages``, the chain's ``head`` and ``tail``,
and the counts of ``pages`` and ``pieces``. A dropped PDU still sends its
record, so that the order FIFO advances and its pages are released. A record
with ``drop`` 0 has ``drop_reason`` 0, except one that took a descriptor from
the reserve (see "Parse engine"), whose ``drop_reason`` is 1. The reorder
manager drops such a record with that reason unless its SN is at the lower
edge when it is processed.

Mode answer (``mode_answer_t``): ``configured``, ``mode``, ``lower`` and
``delivered``.

Job (``job_t``): ``kind`` (stream, release, beat), ``bearer``, ``sn``,
``reason``, ``abort_first``, ``orphan_head``, ``head`` and a 128-bit ``beat``.

Header formats and the LI walk
------------------------------

The fields are those of the *Evolved Universal Terrestrial Radio Access
(E-UTRA); Radio Link Control (RLC) protocol specification* (sections "UMD
PDU", "AMD PDU", "AMD PDU segment" and "Parameters"). Bit 7 of each byte is the first
on the air.

============ ============================ ================================= ============
Format       Byte 0                       Following bytes                   Fixed bytes
============ ============================ ================================= ============
UM, 5-bit    FI[7:6] E[5] SN[4:0]                                           1
UM, 10-bit   R[7:5] FI[4:3] E[2]          byte 1: SN[7:0]                   2
             SN[9:8] in [1:0]
AM           D/C[7] RF[6] P[5] FI[4:3]    byte 1: SN[7:0]                   2
             E[2] SN[9:8] in [1:0]
AM segment   as AM, RF 1                  byte 1: SN[7:0], byte 2: LSF[7]   4
                                          SO[14:8] in [6:0], byte 3:
                                          SO[7:0]
============ ============================ ================================= ============

The R bits of UM are ignored. When the fixed header's E is 1, E/LI elements
follow in pairs of three bytes. In a pair at byte n, the first element is E1 =
bit 7 of byte n with LI1 from bits 6:0 of byte n and bits 7:4 of byte n + 1,
and the second is E2 = bit 3 of byte n + 1 with LI2 from bits 2:0 of byte
n + 1 and byte n + 2. An element's E tells whether another element follows.
With an odd count K, the chain ends after LI1 of the last pair and four zero
bits pad it, so the chain takes ceil(1.5 K) bytes. The data field follows it.

The walk reads one pair per cycle. It masks LI2 when E1 is 0, and masks both
after the chain has ended, adds the unmasked LIs to the running offset, and
stores them. Piece k starts at the sum of the LIs before it, and the last
piece takes the rest of the data field. The walk checks that no LI is 0, that
there are at most 127 LIs, and, at the PDU's last beat, that the LIs leave at
least one byte for the last piece.

Page writing
------------

Each piece is written from byte 0 of a fresh page. A piece of more than 128
bytes continues at byte 0 of the next page, so a piece of b bytes takes
ceil(b / 128) pages, and each page is one burst of ceil(bytes / 32) beats with
the strobe marking the piece's bytes. The engine fills the page's descriptor
with the page number, the byte count, offset 0, the byte offset ``so`` of the
page in the SN's data field, the framing flags, and the link to the next page
of the PDU, or ``chain_end`` on its last page. Offsets other than 0 appear
only after segment trimming.

A PDU with k pieces and D data bytes takes at most k + (D - k) / 128 pages,
so a PDU of up to 9,600 bytes with up to 128 pieces takes at most 200 pages.
The 8-bit page count of the record holds this.

Receive rules
-------------

The rules follow the receive operations of the *Evolved Universal Terrestrial
Radio Access (E-UTRA); Radio Link Control (RLC) protocol specification*
(sections "UM data transfer" and "AM data transfer", "Receive operations"),
with its state variables ("State variables") and its handling of re-established
entities ("Re-establishment procedure"). Where this document is silent, that
specification applies. The block implements the receiving side only. STATUS
PDUs are built outside the block from status beats.

Window state
~~~~~~~~~~~~

Each bearer's context holds the state variables of its mode.

============== ============ ================ ===================================
Variable       UM           AM               Meaning
============== ============ ================ ===================================
lower edge     VR(UR)       VR(R)            earliest SN still awaited
highest        VR(UH)       VR(H)            one above the highest SN received
timer SN       VR(UX)       VR(X)            SN that started t-Reordering
status edge    (none)       VR(MS)           first SN not complete at or after
                                             VR(X), for status reporting
============== ============ ================ ===================================

============== =========== =========== =========
Mode           SN modulus  Window W    Base
============== =========== =========== =========
UM, 5-bit SN   32          16          VR(UH) - W
UM, 10-bit SN  1024        512         VR(UH) - W
AM             1024        512         VR(R)
============== =========== =========== =========

SNs are compared after subtracting the base modulo the SN modulus, so "x < y"
means ``(x - base) mod M < (y - base) mod M``. In UM the reordering window is
VR(UH) - W <= x < VR(UH). In AM the receiving window is VR(R) <= x < VR(MR),
with VR(MR) = VR(R) + 512. An SN is *held* while the bearer has pages of it
filed in the directory. An AM SN is *complete* when every byte of its data
field is held.

A new bearer, and a bearer after re-establishment, starts with every variable
at 0, no SN held and t-Reordering stopped.

Order of processing
~~~~~~~~~~~~~~~~~~~

PDUs are processed in the order in which they arrived at the MAC port,
whatever engine parses them and whenever their write responses return. Each
PDU is processed completely, including every SN that it delivers or skips and
the timer rules, before the next PDU of its bearer. The reference model may
therefore apply the rules below atomically per PDU. Only the drops for want of
a descriptor or directory entry, and the order of beats of different bearers,
depend on timing. A configuration packet is applied at its place in the same
order.

UM reception
~~~~~~~~~~~~

A UM PDU with SN x is handled as follows.

1. It is discarded as a duplicate when x is held.
2. It is discarded as outside the window when VR(UH) - W <= x < VR(UR).
3. Otherwise it is accepted. When x lies outside the reordering window, VR(UH)
   becomes x + 1, and VR(UR) becomes VR(UH) - W if it now lies below that.
4. The lower edge then moves. Every SN below the new VR(UR) that was passed
   over is delivered if held and skipped if not, in SN order. Then, while SN
   VR(UR) is held (x included), it is delivered and VR(UR) advances by one.
   An accepted PDU that is not delivered is filed.
5. If t-Reordering is running, it is stopped when VR(UX) <= VR(UR), or when
   VR(UX) lies outside the reordering window and is not equal to VR(UH).
6. If t-Reordering is not running (also when step 5 stopped it) and VR(UH) >
   VR(UR), it is started and VR(UX) becomes VR(UH).

A UM PDU that is dropped for want of a directory entry or descriptors, or
because it took descriptors from the reserve and is not at the lower edge,
still takes steps 3 to 6 with its SN counted as lost. It is not filed, and
its SN is skipped when the lower edge passes it, so that the window keeps
moving with the SNs received and never laps the SN space.

When t-Reordering expires, VR(UR) moves to the first SN at or after VR(UX)
that is not held. SNs passed over are delivered if held and skipped if not,
in SN order. Then, if VR(UH) > VR(UR), t-Reordering is started again with
VR(UX) = VR(UH).

AM reception
~~~~~~~~~~~~

An AM data PDU (D/C 1) with SN x is handled as follows.

1. It is discarded as outside the window when x does not satisfy VR(R) <= x <
   VR(MR).
2. It is discarded as a duplicate when every byte that it carries is already
   held for x. Otherwise it is accepted, and bytes already held are trimmed
   from it as described under "AM segments".
3. If x >= VR(H), VR(H) becomes x + 1.
4. If SN VR(MS) is complete, VR(MS) moves to the first later SN that is not
   complete.
5. If x = VR(R) and x is now complete, VR(R) moves to the first later SN that
   is not complete, and every SN passed over is delivered in SN order. VR(MR)
   follows VR(R). An accepted PDU that is not delivered is filed.
6. If t-Reordering is running, it is stopped when VR(X) = VR(R), or when VR(X)
   lies outside the receiving window and is not equal to VR(MR).
7. If t-Reordering is not running (also when step 6 stopped it) and VR(H) >
   VR(R), it is started and VR(X) becomes VR(H).

When t-Reordering expires, VR(MS) moves to the first SN at or after VR(X) that
is not complete, a status beat with reason 1 is sent, and, if VR(H) > VR(MS),
t-Reordering is started again with VR(X) = VR(H). AM never skips an SN and
never moves VR(R) on expiry.

After an AM PDU with the poll bit P set has been handled, whether it was
accepted or discarded as a duplicate or outside the window, a status beat with
reason 2 is sent at once with the state that results. It carries no SN. The
software that builds the STATUS PDU applies the protocol's delay of a
triggered status report. A PDU that is dropped for one of the faults in the
table of drops sends no status beat.

Duplicate discard
~~~~~~~~~~~~~~~~~

In UM a PDU is a duplicate when its SN is held. SNs that have been delivered
or skipped lie below VR(UR), so a late copy of them is discarded as outside
the window. In AM a PDU is a duplicate when all of its bytes are held for its
SN. A delivered SN lies below VR(R), so a late copy is outside the window. When
two copies of one SN arrive, the first in arrival order is kept. Every page of
a discarded PDU is released with reason 2 (duplicate) or 3 (outside window),
and the matching counter is incremented once per PDU.

AM segments
~~~~~~~~~~~

An AM PDU with RF 0 carries bytes [0, L) of its SN's data field, where L is
the length of its own data field, and gives the field's end E = L. An AM PDU
segment (RF 1) carries bytes [SO, SO + L). When its LSF is 1, it also gives
E = SO + L. The SN is complete when the held bytes are exactly [0, E).

For each SN the block holds up to four disjoint byte ranges that do not touch,
each as a chain of pages in byte order, and E once it is known. An accepted
PDU is merged into them in this order:

1. **Trim at the ends.** If its first byte lies inside a held range, the new
   bytes start at that range's end. If its last byte lies inside a held range,
   the new bytes end at that range's start. Only the two ends are cut. Pages
   that lie wholly in a cut part are released (reason 2). The page that holds a
   cut keeps the rest of its bytes, with its offset and byte count adjusted in
   its descriptor, and loses its ``first`` flag at the head cut or its ``last``
   flag at the tail cut.
2. **Remove covered ranges.** A held range that lies wholly inside the trimmed
   new bytes is removed, and its pages are released (reason 2). The new bytes
   are kept, so no page is ever split into two parts.
3. **Join.** The new range and every held range that it touches become one
   range, by linking their chains in byte order.
4. **Count.** If the result would have more than four ranges, the PDU is
   dropped instead. Its pages are released (reason 1), the segments-dropped
   counter is incremented, and the held ranges stay as they were.

A PDU with RF 0 for an SN with held segments is trimmed and merged by the same
steps, and held ranges that it covers are removed. With [0, 50) and [200, 240)
held and E 240, for example, it is trimmed to [50, 200) and joined with both
ranges. A segment with SO 0 and LSF 1 for an SN with nothing held is handled
exactly as a PDU with RF 0.

A segment is dropped, with its pages released (reason 1) and the
segments-dropped counter incremented, when its last byte lies beyond an E
already known, or when it gives an E below a byte already held.

For example, bytes [40, 60) of an SN are held in page Q. A segment carrying bytes
[0, 100) without LSF arrives in page P. Neither end lies inside a held range,
so nothing is trimmed. The held range lies wholly inside [0, 100), so it is
removed and Q is released. P is kept whole, and PDCP later receives P once.

Lower-edge streaming
~~~~~~~~~~~~~~~~~~~~

The bytes of an AM bearer's lower-edge SN are sent to PDCP as soon as they
follow on from those already sent, so that completing the SN never needs a
free descriptor. The context holds ``delivered``, the byte offset in the data
field of the lower-edge SN below which every byte has been sent. It is 0 after
set up and re-establishment, and whenever the lower edge moves to a new SN.
UM bearers have no segments, and their ``delivered`` stays 0.

At the lower-edge SN, [0, delivered) counts as one more held range when a PDU
is trimmed, so a PDU that starts below the offset is cut there. A PDU that
lies wholly below the offset is a duplicate whatever E it gives, and is not
dropped for an E below a held byte. The range is not one of the four, which
are all above the offset.

After trimming, the new bytes are joined with the held ranges that touch them.
When the joined range starts at ``delivered``, it is handed to delivery at
once, in byte order, and ``delivered`` moves to its end. It takes no
directory entry, range descriptor or heads descriptor, and the held ranges
that it takes along leave the SN's entry, which is freed with its two
descriptors when no range is left. When the joined range reaches a known E,
the SN is complete, ``delivered`` returns to 0 and the lower edge moves as for
any complete SN. When the lower edge moves onto an SN, by the fast path or a
walk, and that SN holds a range from offset 0, the range is handed to delivery
in the same way before the walk ends. A PDU of the lower-edge SN that leaves a
gap above the offset is filed like any other segment, and its range and heads descriptors come from
above the pool's reserve.

An SDU can thus reach PDCP in parts streamed from several segments. The
framing flags and the open-SDU bit apply to each part as to a whole SN (see
"Streaming delivery"), so a part that begins inside an SDU while none is open
is released up to its first page that starts an SDU (reason 5).

For example, the lower-edge SN gets a segment [0, 150) and then [300, 400).
The first goes to PDCP at once and ``delivered`` becomes 150. The second leaves
a gap and is filed. A segment [100, 300) is cut to [150, 300), joined with
[300, 400) and sent, and ``delivered`` becomes 400.

t-Reordering
~~~~~~~~~~~~

An 8-bit millisecond count is incremented by every ``ms_tick`` pulse. Starting
t-Reordering stores the count in the context and sets its running bit. After
each tick, every set-up bearer is checked once by a timer record, in bearer
order from bearer 0 up, so the status beats of one tick leave in bearer order.
A timer has expired when it is running and ``(count - start) mod 256 >=
t_reordering``. The expiry is then handled as above. A timer therefore expires
at the check after the t-th tick that follows its start, which is between t -
1 and t milliseconds after it started, and t-Reordering 0 expires at the first
check. The 2,048 checks use free issue slots of the reorder pipeline. When
other records fill the slots, a timer record goes ahead of them once the round
has fallen behind a share of two slots in five, so the round ends within about
10,500 cycles (8.5 us) of the tick under any load. Every tick that arrives before the checks have
ended is counted, and one further full round of checks follows.

Fast path and filing
~~~~~~~~~~~~~~~~~~~~

A PDU whose SN equals the lower edge, and whose SN is complete once the PDU has
been merged (always so in UM), is handed to delivery at once with its chain.
It takes no directory entry. This is the normal case of in-sequence traffic.
An AM segment of the lower-edge SN that follows on from the delivered bytes is
handed over in the same way (see "Lower-edge streaming").
If the lower edge then reaches further held SNs, they are delivered by a walk
(see "Reorder manager").

A PDU that took descriptors from the reserve (see "Record formats") is dropped
before the receive rules are applied unless its SN is the lower edge, so it is
never filed. A marked duplicate is therefore counted as dropped (reason 1). A
UM PDU dropped this way still moves the window (see "UM reception"). The test is registered at R2 from the forwarded context
(lower edge, mode and walking flag) and the segment path's busy flag, and the
record is dropped at R3. Records issue every second cycle and only a finish
record issues while the segment path is busy, so the busy flag at R2 is the
one at R3. The test compares the SN with the lower edge rather than
subtracting, which keeps it off the R2 paths that the subtractions load.

Any other accepted PDU is filed. A new SN takes a free way of its directory set
(two ways, set chosen by a hash of bearer and SN). When both ways are taken and
the SN is the bearer's lower edge, it takes an entry of the four-entry stash.
When no entry is free, the PDU is dropped (reason 1, PDUs-dropped counter). A
new segmented SN also takes a range and a heads descriptor, which are granted
only above the pool's reserve. When the pool is at its reserve before both are
granted, the segment is dropped in the same way and a descriptor already
granted is freed. A later PDU of an SN already filed updates its entry. A filed SN keeps its pages
in the descriptor pool until it is delivered, skipped, cleared by
configuration, or removed because a later PDU covered it.

Streaming delivery
~~~~~~~~~~~~~~~~~~

Delivery sends each delivered SN's pages as page beats, one beat per page, in
byte order, with the SN of the PDU that they came from. A page beat's ``first``
flag is set when its first byte starts an SDU, and its ``last`` flag when its
last byte ends one. An SDU that spans several PDUs is therefore streamed as its
PDUs come into sequence, and PDCP joins the pages from ``first`` to ``last``.
The beats of one SN are consecutive on the port, except those of an AM
lower-edge SN that is sent in parts. Beats of other bearers may come between
two SNs of one bearer, and between two parts of one SN.

The context keeps one bit per bearer that tells whether an SDU is open at
PDCP, that is, whether the last page sent ended without ``last``.

* When an SN's pages begin in the middle of an SDU (the first page has no
  ``first`` flag) and no SDU is open, the start of that SDU was lost. Its pages
  up to the first page with ``first`` are released with reason 5, and
  delivery goes on from that page.
* When an SN's first page has ``first`` while an SDU is open, an abort beat
  with that SN is sent before it.
* When UM skips an SN while an SDU is open, an abort beat with the skipped SN
  is sent, and the open bit is cleared.
* When a configuration packet clears a bearer that has an SDU open, an abort
  beat is sent with the SN where the clearing ended, VR(UH) or VR(H).

The open bit is set when the last page sent for the bearer has no ``last``
flag, and cleared when it has one or when an abort beat is sent.

Configuration
~~~~~~~~~~~~~

Set up and release clear the bearer's held SNs, releasing their pages (reason
4) and aborting an open SDU. Set up then starts the window as for a new
bearer. Re-establish follows the "Re-establishment procedure" of the receiving
side. In UM it walks from VR(UR) up to VR(UH), delivering held SNs and
skipping missing ones, as on expiry. In AM it walks from VR(R) up to VR(H)
and delivers, in SN order, every SDU that can be reassembled from the held
bytes. A complete SN is delivered whole. The held ranges of an incomplete SN
are streamed in byte order as the parts of a lower-edge SN are, so the SDUs
that they hold whole reach PDCP. A range that follows on from the bytes
already sent continues the open SDU. An SDU left open where the walk meets a
missing SN, or missing bytes of an SN (a gap before a range, or held bytes that
end short of E), is aborted with that SN. Pieces of an incomplete SN whose SDU
cannot be completed are released with reason 4, those of a complete SN by the
rules above. An SDU still open at the end is aborted, and the window restarts
at 0 with the same mode and t-Reordering. Set up, release and re-establish all leave
``delivered`` at 0.

Drops, releases and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every page that is not delivered is released on the PDCP port with a release
beat. The table gives every cause.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cause
     - Release reason
     - Counter
   * - Bearer not set up, or AM PDU with D/C 0
     - none taken
     - PDUs dropped
   * - No data byte, more than 127 LIs, an LI of 0
     - none taken
     - PDUs dropped
   * - LIs that leave no byte for the last piece, PDU over 9,600 bytes, AM
       segment with SO + L over 9,600
     - 1, none taken when found before the first page
     - PDUs dropped
   * - No free descriptor, no free directory entry
     - 1
     - PDUs dropped
   * - PDU that took reserve descriptors and is not at the lower edge when
       processed
     - 1
     - PDUs dropped
   * - AXI error response on a page of the PDU
     - 6
     - PDUs dropped
   * - PDU cut by an ingress reset
     - 7
     - PDUs dropped
   * - Duplicate
     - 2
     - duplicate PDUs
   * - Outside the window
     - 3
     - PDUs outside the window
   * - Segment needing a fifth range, or with an E that contradicts the held
       bytes
     - 1
     - segments dropped
   * - Bytes trimmed from a segment, held range covered by a later PDU
     - 2
     - none
   * - Piece of an SDU whose start was lost
     - 5
     - none
   * - Held SN cleared by set up or release, piece of an incomplete SN that
       re-establishment cannot complete
     - 4
     - none

"None taken" means that the PDU is dropped before its first page is written,
so no release beat is sent. Each counter is 16 bits wide, saturates at
65,535, and is cleared when the counters opcode reads it. Each dropped or
discarded PDU increments one counter once. A PDU dropped for a fault counted
as PDUs dropped (an AXI error response on one of its pages, for example) is not
subject to the receive rules, even when it is also a duplicate or outside the
window. It is counted once, as dropped, and sends no status beat, even with P
set. Only a UM PDU dropped for want of a directory entry or descriptors moves
the window, as "UM reception" describes.

Configuration packets and responses
-----------------------------------

A configuration packet is one beat with ``mac_kind`` 1. Its fields, opcodes,
statuses and response format are given in *Gallinule-RLC interface*, and the
effect of each opcode on a bearer under "Configuration" in the receive rules.

The dispatcher holds the packet, and dispatches no later packet, until every
engine is idle, the order FIFO is empty, the reorder manager has no record in
flight and delivery is idle. The operation then enters the reorder pipeline as
a configuration record. Set up, release and re-establish start a walk of the
bearer from its lower edge up to its highest SN received, which takes about
1,024 cycles for a 512-SN window, and write the context when it ends. Query
reads the context. Counters reads the four counters and clears them in the
same cycle, so no event is lost between the read and the clear. The response
beat is queued to delivery as a beat job behind every beat that the operation
caused. A packet therefore takes effect after every PDU that arrived before
it, and its response follows every beat that those PDUs caused.

Limits of a PDU
---------------

A PDU may be up to 9,600 bytes long. This holds the largest uplink transport
block of one 20 MHz carrier (9,422 bytes), and the 14-bit running offset
covers it. A PDU that goes past 9,600 bytes is dropped
at its 9,601st byte, its pages are released, and the rest of its beats are
discarded.

A PDU may carry up to 127 LIs (128 pieces), which is what the engine's LI
store holds. A PDU with more LIs is dropped when the walk reaches its 128th
LI, before any page is written, and the PDUs-dropped counter is incremented.
Such a PDU is legal in the protocol specification. Only a PDU of many small
SDUs reaches the limit, since a 9,422-byte PDU needs SDUs of 72 bytes or less
on average to carry more than 128 of them. In UM its SDUs are lost. In AM the
SN completes only if the transmitting side sends it again in segments of at most
127 LIs each, and otherwise the bearer stalls at that SN.

Pool and directory capacity
---------------------------

The descriptor pool holds 2,048 descriptors, one per page, or 256 KB of
payload. Every PDU holds its descriptors from the time its pages are written
until delivery has sent or released them. An in-sequence PDU holds them only
for a few hundred cycles. At the workload rate (4 pages per 8 cycles) a
residence of 300 cycles ties up about 150 descriptors, so the pool mainly
bounds the out-of-order backlog of all bearers together. At the peak rate the
whole pool is about 4,100 cycles (3.7 us) of traffic.

A PDU that may not use the reserve is refused a descriptor while 200 or fewer
are free, and any PDU is refused while none is free. The engine then drops it
at once, its pages are released (reason 1) and the PDUs-dropped counter is
incremented. An AM bearer recovers such a PDU by retransmission, and a UM
bearer loses it. Each engine also keeps up to two descriptor indexes fetched
ahead, which count as taken, so out-of-order PDUs can be refused with up to
2 x ``ENGINES`` (6) pages fewer than 1,848 filed.

The last 200 descriptors are a reserve for the PDUs that let filed SNs leave,
and are shared by all bearers. An engine may use the reserve when the mode
lookup gives its SN as the lower edge and the PDU is complete, or is a
segment whose SO is at or below the delivered offset that the lookup gives.
Only engines use it. The reorder manager's range and heads descriptors are
granted only above it, so nothing is ever filed in the reserve. The reserve
therefore holds only pages on their way to PDCP, and it always drains. Its
size is the most pages that one PDU can take (see "Page writing"), so a
lower-edge PDU or segment always fits once the reserve is free. One that is
refused while other lower-edge traffic holds part of the reserve finds it free
at a later retransmission.

The lower edge that an engine sees at its lookup does not yet include PDUs of
the bearer that are still in engines, since the reorder manager takes their
records only after their write responses. In-sequence traffic therefore
arrives with SNs above the edge that the lookup gives. A complete PDU whose
SN is the next after a complete PDU of its bearer that may use the reserve,
and that is among the last eight such PDUs, may use the reserve as a follower
(see "Parse engine"). Followers chain, so back-to-back in-sequence PDUs of one
bearer keep the reserve through any number of engines, and PDUs of other
bearers in between break the chain only when eight complete PDUs that may use
the reserve come between two PDUs of the bearer.

Records reach the reorder manager in dispatch order, so a follower is
processed after its predecessor. If the predecessor was delivered, the
follower is at the lower edge and is delivered at once as well. If the
predecessor was dropped after all (bad header, refused descriptor, AXI error,
ingress reset, duplicate or outside the window) or a timer moved the edge, the
follower is no longer at the edge. A follower whose record shows that it took
descriptors from the reserve is then dropped by the reorder manager, with its
pages released (reason 1) and the PDUs-dropped counter incremented, as the
engine would have dropped it without the follower rule. The same holds for a
lower-edge PDU whose window moved on before its record was processed, for
example by a UM window push of a PDU dispatched before it. A PDU that took no
descriptor from the reserve is handled like any other PDU. Nothing is
therefore filed in the reserve, and it still drains. While a walk of the
bearer is queued or in flight, or the segment slow path is busy, the record
is issued again as any other record, and the rule applies once it ends.

The follower rule has these limits.

* A predecessor is seen only while it is among the last eight complete PDUs
  that may use the reserve. When eight later such PDUs, of any bearers, are
  decoded before the follower's header, the follower is refused as before
  while the pool is at its reserve. At the workload rate eight PDUs take 64
  cycles, against write responses of up to 190 cycles, so this happens only
  when more than eight bearers stream in sequence at the same time.
* A segment is never a follower and never a predecessor, since the engine
  cannot tell whether it completes its SN. The lower-edge segment that follows
  the one before it too closely to see its bytes delivered is still refused
  while the pool is at its reserve, and an AM bearer recovers it by
  retransmission.
* Followers share the reserve with the lower-edge PDU. The reserve holds one
  PDU of the largest size, so a lower-edge PDU of more than 200 pages less
  the pages that followers hold is refused when the pool runs empty. The
  followers then leave (delivered or dropped), and the retransmission of an
  AM PDU finds the reserve free again unless new followers take it first.
* An entry that has gone stale (its PDU long delivered or dropped) can make a
  later PDU a follower. Such a PDU is not at the edge when it is processed, so
  it is dropped if it took reserve descriptors, as it would have been refused
  without the rule.
* A PDU that took a reserve descriptor at the lower edge and whose SN the edge
  has passed when its record is processed (a duplicate copy, or a UM timer or
  window push ahead of it) is counted as dropped (reason 1), where release 1.0
  counted a duplicate or a PDU outside the window (reasons 2 and 3). Keeping
  the old counts would put a window comparison on the critical R3 path.

This settles the case of an AM bearer whose lower-edge SN is resent as large
segments while the pool is full of the bearer's own filed PDUs. Each segment
that reaches the delivered offset takes the reserve and streams to PDCP at
once, without a directory entry or range descriptor, so the SN completes, the
lower edge moves and the filed PDUs leave. A segment that leaves a gap is
filed only above the reserve, and is refused while the pool is full. The
missing bytes then come again in a retransmission, which reaches the offset
and streams.

The directory has 2 x 2,048 entries, one per filed SN, and the stash four
more. Because each filed SN holds at least one descriptor, the pool limits the
filed SNs to 2,048 before the directory's size does, and the directory limits
them only through sets whose two ways are taken. The hash places the SNs of
one bearer in different sets, so two ways collide only across bearers. A new
SN whose set is full is dropped (reason 1, PDUs dropped), unless it is at its
bearer's lower edge and the stash has room.

Resets
------

Each clock domain has its own reset pin, asserted asynchronously and released
through a three-stage synchroniser (``rlc_reset_sync``). All logic uses
synchronous resets from the synchronised signals, because the kit's scan flops
have no asynchronous reset. The two sides of the ingress FIFO are reset
together as the ingress reset, through a handshake in ``reset_control``. Every
signal of the handshake that crosses between the clocks passes a two-flop
synchroniser, so a domain that is not itself being reset never sees an
asynchronous edge.

Handshake
~~~~~~~~~

The ``clk_l2`` side has a reset request while ``rst_l2_n`` is asserted, as its
synchroniser gives it, or while the core request (``rst_core_n``
synchronised) is seen through a two-flop synchroniser. A state machine of
three states runs the write side of the FIFO.

======= =============================================== ===========================
State   Write side                                      Next state
======= =============================================== ===========================
run     takes beats and writes them                     wait, on a request
wait    discards the input register, writes nothing,    clear, once the core
        holds the write pointer                         side's ingress reset is
                                                        seen through a two-flop
                                                        synchroniser
clear   as wait, and clears the write pointer           run, when the request has
                                                        gone
======= =============================================== ===========================

The write pointer is held until the core side is itself in reset, so the core
side never sees it move back while it reads. The fourth code of the state
register is not used, and every code other than wait and clear behaves as
run. A machine that powers up in that code therefore takes the first reset
request through clear like any other. While the synchronised ``rst_l2_n`` is
asserted, the state is held in wait. The register is then known after a
reset in a four-state simulation of the netlist too, where a code that feeds
back through its own next-state logic would stay unknown. The pointer is
cleared once ``rst_l2_n`` has gone, because the core side's ingress reset
lasts until the l2 side runs again.

``ingress_front`` receives three signals from the machine: ``stop`` (the
request, or any state but run), ``rst`` (wait or clear) and ``pointer_clear``
(clear). ``mac_ready`` is a register loaded with FIFO space AND the core's
ready signal AND NOT ``stop``, and nothing else drives the port.

The core side of the FIFO is in ingress reset while the core request is
asserted or while the l2 side's ``rst`` is seen through a two-flop
synchroniser, so it stays in reset until it sees the l2 side run again. The
core's ready signal (both sides out of reset, the core reset ended, and the
context and directory cleared) reaches ``clk_l2`` through two flops.

Once the l2 side has left run, the handshake completes on its own. The l2
side waits for the core side whatever the pins do, stays in clear while a
request lasts, and the core side leaves its ingress reset only after the l2
side runs. When both pins are low, the l2 side leaves clear only when both
requests have gone, so the pins may rise in either order.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

============= ================================================= ==========================================
Reset         Clears                                            Keeps
============= ================================================= ==========================================
rst_core_n    every clk_core register: dispatcher, engines,     nothing of the bearers. The FIFO, pool and
              write master with its page pointer queue, pool    macro contents are left as they are and
              bitmap (all free), reorder manager, delivery,     are never read before they are written.
              counters and millisecond count. Then clears the
              context and directory (2,048 cycles), so no
              bearer is set up. Causes the ingress reset.
rst_l2_n      the ingress front, through the ingress reset that bearer state, filed SNs, records, counters
              it causes
Ingress reset both FIFO sides. Packets still in the FIFO are    everything else in clk_core
              lost without a response or counter. The PDU that
              an engine was receiving is dropped (reason 7) and
              the dispatcher discards beats up to the next
              first beat of a packet.
============= ================================================= ==========================================

Pages taken by the block are lost with ``rst_core_n``. The page source, PDCP's
receive side and the NoC port on the AXI side share that reset, the NoC port
because a burst can be cut by it. The MAC shares ``rst_l2_n``.

Ports during reset
~~~~~~~~~~~~~~~~~~

While the logic behind a port is in reset, the port neither accepts nor
offers a transfer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Held low
   * - ``mac_ready``
     - from the first ``clk_l2`` edge after a request reaches ``clk_l2``,
       which is the first edge after ``rst_l2_n`` falls, or at most the
       fourth edge after ``rst_core_n`` falls, until the l2 side runs and the
       core's ready signal has arrived
   * - ``pp_ready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``,
       ``pdcp_valid``
     - from the second ``clk_core`` edge after ``rst_core_n`` falls until the
       core reset ends (the synchroniser asserts as the pin falls, the core
       reset register takes it at the first edge, and the port registers at
       the second)

The partners of these ports share the pins, and offer or take nothing while
a pin is low, so no transfer happens between a pin's fall and the edge at
which the ports go low. Beats accepted in the ``clk_l2`` cycles after
``rst_core_n`` falls and before ``mac_ready`` falls are lost with the FIFO.
``mac_ready`` rises about 2,060 ``clk_core`` cycles after ``rst_core_n`` rises
(release, 2,048 initialisation cycles, and the crossing to ``clk_l2``).

Minimum lengths
~~~~~~~~~~~~~~~

Tc = 0.9042 ns and Tl = 1.8084 ns. The bounds take the worst case of each
synchroniser, in which the first flop resolves late and adds one cycle. A
reset synchroniser asserts its output as its pin falls and holds it until the
third edge after the pin rises, which comes at least 2 cycles after it. Because the handshake
completes on its own, a pin's minimum length only has to carry its own request
to the place where it must be taken.

``rst_l2_n`` must stay low until ``mac_ready`` has fallen, because the MAC
shares the pin and must not leave reset and offer a beat while ``mac_ready``
is still high. The ready register takes ``stop`` at the first ``clk_l2`` edge
after the pin falls, or at the second when the pin falls so close to the first
that the register resolves late. The bound is 2 Tl = 3.62 ns. The ingress
reset itself needs no more, since the synchroniser holds the request for two
edges after the pin rises and the state machine has left run by then.

``rst_core_n`` must hold the core side in ingress reset until the l2 side's
``rst`` arrives back in ``clk_core``. A gap would let the core side run with
its cleared read pointer against the old write pointer and read stale beats.
The core request asserts as the pin falls, on a path that the constraints bound
rather than clock, and reaches the two flops into ``clk_l2`` at most 0.8 ns
later. The state machine leaves run at most 4 Tl after that. Its ``rst``
crosses back within the 0.6 ns bound on the crossings and is seen in
``clk_core`` at most 3 Tc later. The release is clocked, and the synchronised
core request ends at least 2 Tc after the pin rises. The pin must therefore be low for at least
4 Tl + 3 Tc - 2 Tc + 0.8 ns + 0.6 ns = 4 Tl + Tc + 1.4 ns = 9.54 ns (10.5 Tc).
This also covers the two ``clk_core`` edges that take the core ports low.

============= ==================== =================== ==========================
Reset         Derived bound        Specified minimum   Margin
============= ==================== =================== ==========================
rst_core_n    9.54 ns (10.5 Tc)    12 clk_core cycles  1.31 ns (1.45 Tc)
                                   (10.9 ns)
rst_l2_n      3.62 ns (2 Tl)       6 clk_l2 cycles     4 Tl
                                   (10.9 ns)
============= ==================== =================== ==========================

Both clocks must run during a reset. When both pins are low together, each
must meet its own minimum. In ``shift`` mode the synchronisers are bypassed
and the pins drive the resets directly.

Clocks and modes
----------------

============ ============ ======================== ============== ================================
Clock        Frequency    Source                   Uncertainty    Domain
                                                   setup / hold
============ ============ ======================== ============== ================================
clk_core     1105.92 MHz  baseband PLL, 36 x 30.72 27 / 10 ps     everything but the ingress front
                          MHz
clk_l2       552.96 MHz   MAC PLL, asynchronous    54 / 10 ps     ingress front and FIFO writes
                          to clk_core
scan_clk     100 MHz      tester                   54 / 10 ps     every scan flop in shift
============ ============ ======================== ============== ================================

Only three things cross between ``clk_l2`` and ``clk_core``: the FIFO macros
(written on one clock, read on the other), the two 7-bit Gray pointers, and
the four signals of the reset handshake (the core request, the core side's
ingress reset and the core's ready signal into ``clk_l2``, and the l2 side's
``rst`` into ``clk_core``). Each pointer and handshake bit passes two flops in
the receiving domain. The crossings are constrained by a maximum delay without
clock latency, and hold is not checked on them.

============ ============= =========== =================================================
Mode         ``test_mode`` ``scan_en`` Clocks
============ ============= =========== =================================================
``func``     0             0           clk_core and clk_l2 on their trees
``shift``    1             1           a mux at the root of each tree selects scan_clk
============ ============= =========== =================================================

The clock mux (``rlc_clock_mux``) is not glitch-free, because its select
changes only between modes, with the clocks stopped or the block in reset.
Clock gates are the kit's ICG cell behind a wrapper, with their test enable on
``scan_en``.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle whose width is 1.25 times its height. Standard cells
and macros fill 66% of the core, counted on the scan-inserted netlist before
placement. The RTL was frozen at commit b895193, and the outline below is
fixed from the netlist of that commit, in the floorplan script as numbers.
After the freeze, an RTL change needs a reason from a report, a review or a
failing test, given in its commit, and the floorplan check still holds the
netlist to 66% within half a point on this outline.

================================ ============== ======================================
Item                             Value          Derivation
================================ ============== ======================================
Ingress FIFO macros              1,170.4 um2    5 x 8.36 x 28 um (LEF)
Context and directory macros     13,547.9 um2   4 x 20.33 x 166.6 um (LEF)
Descriptor banks                 11,235.8 um2   8 x 16.72 x 84 um (LEF)
Macro area                       25,954 um2     sum
Cell area                        14,160 um2     netlist of commit b895193 after the
                                                scan swap (74,346 cells)
Core area                        60,779 um2     (cells + macros) / 0.66
Core height H                    220.590 um     sqrt(core area / 1.25), in whole
                                                rows of 0.27 um (817 rows)
Core width                       275.724 um     1.25 H, in whole sites of 0.054 um
                                                (5,106 sites)
Utilisation                      65.95%         (cells + macros) / (275.724 x 220.590)
================================ ============== ======================================

The ratio holds for the core. The die adds a margin of 1.08 um (four rows) on
every side, so it measures 277.884 x 222.750 um. The buffers, port buffers
and hold delay cells that repair adds after the outline is fixed are not
counted in it, and bring the core to about 71% at the final stage.

Arrangement
~~~~~~~~~~~

The macros form one block against the north and east core edges, with the
descriptor banks in the north-east and the context and directory macros
directly west of them. The standard cells fill the rest, an L-shaped region
made of a strip about 57 um high along the south edge and a band about 67 um
wide along the west edge. The 256-bit data path runs through it: the input
register strip and the FIFOs in the south-west corner, the dispatcher and the
three engines in the west band and the south strip, and the write master
along the south edge beside its AXI and page pointer pins. The channels
between the macros carry the macros' interface registers, part of the reorder
manager and the descriptor pool, the bank read multiplexers and the leaf
clock buffers.

====================== ========================================= =============== ===========================
Group                  Arrangement                               Orientation     Place on the present outline
                                                                                 (um from the die's south-west
                                                                                 corner)
====================== ========================================= =============== ===========================
Context and directory  two face-to-face pairs standing           MY west of each x 68 to 183, y 60 to 227
                       north-south, a 16 um channel inside each  channel, R0
                       pair, flush with the north core edge and  east of it
                       backed onto the banks
Descriptor banks       four face-to-face pairs standing          MY west of each x 184 to 284, y 58 to 227
                       north-south in a 2 x 2 grid, 16 um        channel, R0
                       channels, flush with the north and east   east of it
                       core edges
Ingress FIFOs          two columns facing each other across a    MY west, R0     x 16 to 49, y 11 to 97
                       16 um channel, behind a 15 um strip of    east
                       input registers, 10 um above the south
                       core edge
====================== ========================================= =============== ===========================

All three macro types have their signal pins on M4 along one long edge, the
west edge in R0. The context, directory and bank macros have their read data
at the south end of that edge and their clock, chip enable, write enable and
address pins at the north end. Each pair is mirrored so that both pin edges
face the channel between them. The clock, address and enable pins of the
context and directory macros and of the upper bank row therefore lie at the
north end of their channels, against the core edge, and those of the lower
bank row half-way up the bank channels, which run through both rows.

Every macro stands upright, so its M4 pins lie on a vertical edge and each
is reached by an M4 track that runs straight into it. The context and
directory macros were first laid on their side (MXR90 above and R270 below a
horizontal channel) to bring their control pins to the channel's east end.
On their side their pins lie on a horizontal edge, which the horizontal M4
tracks only run along, inside the macro's own M4 obstruction, and the router
left 922 violations, nearly all at those pins (run route-r1 in *Runs*).
Upright, the same netlist routed without a violation (run route-r3).

No two macros abut. Between the pairs, between the two bank rows, between
the tables and the banks, and between the FIFOs of a column there is a gap
of 1 um, which the snap of the pins to the M4 and M5 tracks widens by up to
40 nm. A macro's M4 supply rails stop 48 nm short of its edge, which is too
close to the obstruction of an abutting macro, and a pin at the end of an
edge can touch the next macro. Abutting macros left spacing markers between
rails and obstructions that the router does not count, and a short from a
bank's first read data pin to the bank below (run route-r2).

Every macro has a 2 um halo. Any other gap under 14 um between macros or
against the core edge, the 1 um gaps included, is blocked for placement and
holds no rows, because such rows would get no taps. The floorplan script
places the macros by query from the outline, so the coordinates above scale
with it. The floorplan check in CI holds the placed layout to this
arrangement: orientation and pin side of every macro, the 16 um channels,
the table clock pins at the north end of their channels, the blocked gaps
and halos, the pin edges and the routing layers.

The descriptor pool's free map (``free_map``, 2,048 scan flops) has no region
or guide of its own, and timing-driven global placement put it in the north
end of the west band, against the north and west core edges. Its flops span x
1.9 to 58.7 um and y 161.1 to 221.3 um around a centroid at (30.4, 191.0), with
the 64 find-first registers (``candidate_row``) among them. Placement did not
draw it towards its clients. The engines take a descriptor from it for every
page, and the allocated index runs from the find-first registers through the
bank and client selection to the engines' index queues within one cycle,
across 285 um. The frees of the delivery side come in over a shorter wire. A
free is registered at delivery's output, again 33 um on at the pool's free
port, and then crosses 122 um to the map, 145 um in a straight line from
delivery's register. The banks whose descriptors the map tracks lie 166 to
334 um away.

The distances below are Manhattan distances from the free map's centroid,
taken between cell centres on the final DEF built from commit d7c1e10, whose
layout equals that of release 1.0 (commit d1558e1, run ci-7). The engines and
delivery are represented by their registers.

================================== ========================== ============
Group                              Centroid (um)              From the
                                                              free map (um)
================================== ========================== ============
Engines 0, 1 and 2                 (126.8, 58.0)              229.4
Engine 0                           (146.9, 32.3)              275.2
Engine 1                           (83.9, 80.6)               163.8
Engine 2                           (149.7, 61.0)              249.2
Engines' index queues              (171.9, 47.6)              284.9
(``indexes``, ``index_count``)
Banks 0 to 3, upper row            x 185.2, 218.0, 235.7,     166.2 to 249.4
                                   268.4, y 179.7
Banks 4 to 7, lower row            x 185.2, 218.0, 235.7,     251.2 to 334.4
                                   268.4, y 94.7
All eight banks                    (226.8, 137.2)             250.3
Delivery                           (195.3, 202.1)             175.9
Delivery's free port               (151.1, 215.7)             145.3
(``free_valid``, ``free_index``)
Pool's register of that port       (123.1, 220.7)             122.4
================================== ========================== ============

======== ============================ ===================== ===================
Edge     Ports                        Layers                Budget
======== ============================ ===================== ===================
West     ``mac_`` (278 pins)          M4, M6                810 ps in and out
East     ``axi_``, ``pp_`` (391 pins) M4, M6                400 ps in and out
North    ``pdcp_``, ``ms_tick``       M5, M7, above the     450 ps, tick 500 ps
         (131 pins)                   banks
South    clocks, resets, test and     M5, M7                2.5 ns in shift
         scan (39 pins)
======== ============================ ===================== ===================

Every port is driven or sampled by a register next to its pin. Port budgets
are taken from the mean clock arrival at the port registers.

Power grid
~~~~~~~~~~

The core grid is fed from the SoC grid through the block's M7 straps, which
are its supply pins ``VDD`` and ``VSS``. Each strap layer carries pairs of a
``VDD`` and a ``VSS`` strap.

======= ============ =========== ============= ========== ==========
Layer   Direction    Width (um)  Spacing in    Pitch of   Offset
                                 a pair (um)   pairs (um) (um)
======= ============ =========== ============= ========== ==========
M1, M2  follow-pin   0.018       none          0.54       0
M5      vertical     0.12        0.072         5.4        0.3
M6      horizontal   0.288       0.096         5.4        0.513
M7      vertical     0.544       0.128         10.8       2.0
======= ============ =========== ============= ========== ==========

Vias join M2 to M5, M5 to M6 and M6 to M7. The V6 arrays have a cut pitch of
0.34 by 0.08 um, because the DRC deck asks for 45 nm between V6 cuts and the
default array leaves 34 nm. Every macro stands upright, so its M4 supply
rails run east-west, under the M5 straps, and a macro grid over the 2 um
halo joins them from M5. No macro needs M6 straps or stacked vias of its own.

M6 and M7 also carry signals, so straps may take at most 30% of their tracks.
At the 64 nm track pitch of both layers, a pair of straps of width w at pitch
P takes about 2 (w + 0.064 um) / P of the tracks, 13% on M6 and 11% on M7.
The grid share check in CI measures 14.0% and 11.6% on the present outline.
Static IR drop must stay within 3% per rail at the typical corner, with each
macro taken at 3 mW. Signal and clock routing ends at M7.

Timing budget
-------------

A flop-to-flop stage on ``clk_core`` at the slow corner is budgeted as follows.

============================================ ==========
Item                                         ps
============================================ ==========
Period                                       904.2
Setup uncertainty                            -27
Clock skew                                   -30
Derate on the unshared clock path            about -20
Scan flop clock-to-output and setup          about -90
Left for logic and wire                      737
With 5% OCV on the data path (/ 1.05)        about 700
Aim for the placed netlist                   640
============================================ ==========

The 60 ps between placement and the budget is kept for routing. The macros
have only a typical timing view, which is derated by 10%, so a read costs 240
ps. A read replaces the flop's clock-to-output, and about 530 ps of logic
remain after it. These macro figures are estimates. Macro inputs need about 65
ps of hold. The clock tree clocks the macros at the level of the register
leaves (see "Clock tree"), and delay cells cover their hold. Cells are LVT,
with SLVT on at most 25% of the cells where timing needs it.

Clock targets
~~~~~~~~~~~~~

``clk_core`` insertion delay is aimed at 300 ps and its skew at 30 ps at the
slow corner, with the macro clock pins balanced on the register tree.
``clk_l2`` has the same targets on its smaller tree. The final stage measures
each clock's mean arrival and the spread of arrivals over all its clock pins,
macros included, in functional mode at the slow corner without the timing
derates, and ``make final-checks`` holds ``clk_core`` to both aims. Clock slew
is limited to 60 ps at the clock pins, which the sign-off command's clock
check measures on the final layout at TT. ``make final-checks`` also reads the
slew at the 22 clock pins of the 17 macros at TT and holds each to 60 ps
(at most 18.5 ps on the final layouts of releases 1.0, 1.1 and 2.0, run
macro-slew-1). The tree builder aims at about 33 ps at
the registers. The constraints set no limit on clock-path slew of their own,
so no project script measures the other pins of the trees.

Clock tree
~~~~~~~~~~

Each domain has one tree, rooted at the output of its clock mux, where the
register clock net begins. For the build alone, the clocks are defined on the
mux outputs. Built from the clock ports instead, the port nets got trees of
their own with the mux pins as sinks, and the registers lay 94 ps apart.
Built on each register clock net as a root of its own, the branches behind
clock gates were not balanced against the free-running ones, and the
``clk_core`` arrivals spread over 190 ps (run ci-3 in *Runs*). From the mux
output the builder balances gated and free-running branches together. The
clock ports and the muxes stand in the middle of the south edge, because a
tree fed from the south-west corner needed 130 um more trunk.

========================= =====================================================
Item                      Setting
========================= =====================================================
Roots                     the clock mux outputs, one per domain
Root buffer               BUFx24 (SLVT)
Buffers                   BUFx12f, BUFx16f, BUFx24 (SLVT)
Skew limit                30 ps
Gate clones               none
Non-default rule          double spacing on M4 to M7 for the trunk nets
Layers                    M4 to M7, wires estimated on M5 before routing
Leaf sizing               in the ECO stage, from extracted arrivals, leaves
                          more than 12 ps from the mean (see below)
Macro clock pins          22 (the 12 context, directory and bank macros, and
                          the write and read clocks of the five FIFOs)
========================= =====================================================

SLVT buffers took about 100 ps off the insertion delay, against LVT ones, for
under 600 cells.

The trunk nets, which are the nets above the leaf buffers and clock gates (55
in ``clk_core`` and 10 in ``clk_l2``), are routed with twice the spacing on M4
to M7, to reduce coupling onto the clock. They keep the default width. The
sign-off command reads the DEF with the kit's nine metal layers, and its reader
refuses a non-default rule that names only the seven layers of this block
(run signoff-1). The final stage therefore writes the DEF without the rule,
while the database keeps it. Because the rule sets spacing alone, the wires of
the DEF and the GDS are the same with or without it. A rule of double width
would change the wires' shapes and would have to travel with the DEF, so it is
not used. Leaf nets keep the default rule, because they are many and short and
end among the registers. The trunks are therefore not shielded and not widened.
The risk is electromigration on the trunks, which cannot be judged here since
the kit's technology LEF gives no current-density limits, and coupling onto
the leaf nets, which the extracted timing of every run includes.

The macro clock pins are taken off their nets before the tree is built,
because the tree builder would put them on a tree of their own and could
clock them well ahead of the registers. Once the register tree stands, each
macro clock pin gets a buffer of its own, a copy of the nearest free-running
leaf buffer of its domain, placed at the pin and driven from that leaf
buffer's input. The macro thus sits at the level of the register leaves. Hung
on a leaf net instead, it would add its 25 fF and its wire to that net and
make the macro and the leaf's registers late.

Every step after the tree times both modes, each at both corners, so that
hold on the scan paths (scan inputs to the chain heads, and flop to flop
along the chains with the clock gates open) is repaired with the functional
paths. Every input and output port that switches gets a buffer after the
chains are stitched, and each ``scan_out`` gets one by name, since it is
constant in ``func``, where the port buffering is timed. Every repair before
detailed routing cuts wires at 80 um. The sign-off timer reads the slew that
a long wire adds at its far loads, which the flow's own timer leaves out: a
BUFx2 net of 130 um read 132 ps in the flow and 332 ps at sign-off, over the
320 ps limit (run signoff-1). Repair after the tree and again on global routes sizes
cells, fixes setup, and pads hold with delay cells. The hold margin is 5 ps
at registers and 20 ps at macro inputs, because the macros' hold figures come
from a typical view alone and their pins crowd one edge, where routing
detours. The margin at a macro pin replaces the clock's 10 ps of hold
uncertainty, so the repair adds that back. On global routes, repair keeps a
margin of 10% on slew and capacitance, because routed wires came out up to 5%
over the slew limit.

The routed database then passes an ECO stage in two steps. First the clock
leaves are sized from extracted arrivals. Routing moves some leaf groups to the
ends of the spread, mostly the small gated groups (a clock gate, a BUFx24 and
eight registers), whose arrivals rose by up to 14 ps over the mean when
detailed routing began at M2. Every leaf buffer whose registers lie more than
12 ps from the mean arrival of its clock is tried in the three clock buffer
sizes, and the size that brings its registers nearest that window is kept.
The resized buffers are legalised with every other cell held, and their nets
are routed again. On the layout of run signoff-3 this changed 89 buffers (88
BUFx24 to BUFx12f behind clock gates, one leaf to BUFx16f) and took the
``clk_core`` spread from 34.8 ps to 26.1 ps on the extracted routes. The
repair that follows then sees the clock arrivals that the layout keeps.

Then the routes are extracted again, the violations are reported, and a
routed repair sizes and adds cells, routes the touched nets again and extracts
again, in rounds, keeping a round only if it gains. It aims at 3 ps of hold at registers and 10 ps at macro inputs. Extraction
found hold misses of up to 13 ps that the estimate on global routes had not
shown.

The design is one flat level, so timing is closed on the whole block at once
and no flat timing across a hierarchy is needed.

1228.8 MHz grade
----------------

The grade runs ``clk_core`` at 1228.8 MHz, 40 times the 30.72 MHz sample
rate, with a period of 813.8 ps at the slow corner. It has the function,
ports and ordering rules of release 1.1 and drops into its outline, pins, pin
order and supply straps. Everything else stays as specified above:
``clk_l2`` and ``scan_clk``, the corners and modes, the uncertainties and
derates, scan and clock gating, and the port budgets in ps, which are delays
outside the block and so leave less time inside. The grade is a new layout of
the patched RTL of release 1.1 with the three changes below.

Budget
~~~~~~

A flop-to-flop stage is budgeted as in "Timing budget", with 90.4 ps less.

============================================ ========== ==========
Item                                         904.2 ps   813.8 ps
============================================ ========== ==========
Setup uncertainty, skew, unshared derate     -77        -77
Scan flop clock-to-output and setup          about -90  about -90
Left for logic and wire                      737        647
With 5% OCV on the data path (/ 1.05)        about 700  about 616
Aim for the placed netlist                   640        556
============================================ ========== ==========

A port's budget counts from the mean clock arrival at the registers, taken
late, while the flop that captures an input is clocked early. Behind the tree
the two differ by about 45 ps at an arrival of 300 ps (run fast-trial-1).
With the 27 ps uncertainty and a flop's setup of about 25 ps, an input has
this much left for its pin wire, port buffer and logic:

======================== ======= ================ =========================
Input                    Outside Inside, period   Left behind the tree
                                 less outside and and setup, / 1.05
                                 uncertainty
======================== ======= ================ =========================
``axi_``, ``pp_``        400     386.8            about 300
``pdcp_ready``           450     336.8            about 253
``ms_tick``              500     286.8            about 206
======================== ======= ================ =========================

The trial (run fast-trial-1) synthesised release 1.1 at 813.8 ps and placed it
on the release floorplan. After the clock tree 445 endpoints missed, by up to
65.8 ps. Each class, its budget and the change made for it:

=============================== ======== =========== ============================================
Class (endpoints after the      Trial    Budget      Change
tree)                           (ps)     (ps)
=============================== ======== =========== ============================================
core reset register to the      -42.8    230 to 280  RTL: the port gates take copies of the
valid and ready outputs         (synth.              reset register (below). Synthesis had taken
(synthesis's estimate)          est.)                the whole clock as missed by this path and
                                                     built every cone for a longer period.
``pdcp_ready`` to the beat      -65.8    253         none of its own: synthesised at the full
register of delivery (133)                           period, the ready input is the last select
free map to the find-first      -50.2    616         floorplan: the allocation region (below)
registers (26)
engines: sums and record        -49.8    616         none of its own: synthesised and repaired
distances (65)                                       for the full period, the same ripple sums
                                                     meet with faster cells (``so_end``: +12.0
                                                     ps after the tree, worst engine)
``ms_tick`` to the timer scan   -45.6    206         RTL: the tick is registered at the port
(10)                                                 (below)
reorder manager R3 (26)         -40.5    616         synthesis at the full period
``axi_wready`` and others to    -32.9    300         synthesis at the full period
the write master (141)
macro read data to R3 (4)       -30.4    449         synthesis at the full period
``axi_wdata`` registers to      -16.2    about 265   none of its own: repair places them by the
their ports (17)                                     east pins
pool macro paths (20)           -13.8    449         synthesis at the full period
clock gate enables (2) and a    -17.6    616         synthesis at the full period
write master path (1)
=============================== ======== =========== ============================================

Synthesis for the grade runs at high effort, which builds at medium and high
and keeps the better. The clock tree keeps the release's cells, roots and
rule, but is built with a skew limit of 0, so that the builder takes no skew
on purpose and repair leaves the tree as built. With the release's limit of
30 ps the builder spent skew on timing, and the spread over the clock pins
ended at 39.9 ps. The ECO stage sizes leaves as in the releases, and may
also size the buffer at the top of a whole branch that lies outside its
window. It then runs a spread pass: step by step, the buffer of the group
that holds the earliest or the latest ``clk_core`` pin, and up to three
buffers above it, are tried in the clock buffers of both flavours (LVT holds
a group back by about 5 ps) and, for groups of one or two pins, in smaller
sizes, never wider than the buffer replaced, so that it keeps its place; a
change stays where the whole spread narrows, or where it stays as wide and
the group leaves the end. Every port keeps the buffer that placement gives
it, since the repair of the ``pdcp_ready`` path had otherwise wired the
port straight to two gates, which the sign-off command's electrical check
refuses. Without the spread pass the grade's tree came out at 290.4 ps of
insertion and 30.9 ps of spread (run fast-2); with it, at 291.7 ps and
20.1 ps (run fast-3). Repair may use SLVT cells within the 25%
share. Setup repair goes on past the worst endpoint, so that endpoints within
reach close too.

Registers
~~~~~~~~~

Every register of release 1.1 stays, with its name, in its unit. The grade
adds three.

========================================== ==========================================
Register                                   Function
========================================== ==========================================
``u_reset_control.delivery_port_reset_q``  copy of ``core_reset_q``, gates
                                           ``pdcp_valid``
``u_reset_control.master_port_reset_q``    copy of ``core_reset_q``, gates
                                           ``pp_ready``, ``axi_awvalid``,
                                           ``axi_wvalid`` and ``axi_bready``
``u_reorder_manager.tick``                 ``ms_tick`` registered at the port
========================================== ==========================================

The copies load the output of the core reset synchroniser on the same edge as
``core_reset_q``, so in simulation each holds its value in every cycle and the
ports behave as in release 1.1. A unit bench of the reset control
(``fast/tb/reset_copies_tb.sv``, in ``make fast-unit-benches``) checks this in
every cycle over 400 resets of either pin or both at the grade's clocks, and
fails when a copy loads one cycle late. ``make fast-unit-bench-faults`` plants
each copy stuck at 0 and at 1 in a copy of the reset control and requires the
bench to fail on each (delivery copy stuck at 0: 10,148 errors; stuck at 1:
8,496). The synchroniser's output rises as the pin
falls, asynchronously, so in silicon the three registers may resolve that edge
one cycle apart: for one cycle a port may still offer its last beat while the
core is in reset, or go quiet a cycle before the core. From the second edge
they agree, as *Gallinule-RLC interface* requires, and the partners share the
reset pin. ``core_reset_q`` resets the whole core and drives a large
buffer tree, and the port gates behind it were the slowest path of the trial's
synthesis.

The timer scan counts the registered tick, so the grade behaves as release
1.1 does when ``ms_tick`` comes one ``clk_core`` cycle later. A timer started
in the cycle after the tick pulse takes the count from before the tick, where
release 1.1 takes the count after it, and so expires one tick sooner. Its
duration stays within the t-1 to t ms of "t-Reordering". The register is
cleared in reset, so a tick during a core reset is lost, as before, and a tick
in the first cycle after reset is counted one cycle later. A tick while a
timer check is pending is counted, as *Gallinule-RLC interface* requires. The unit bench of the reorder manager (``make fast-unit-benches``)
checks t-Reordering and the AM timers through the changed scan, and fails
when the register never takes the tick. ``make fast-timer-edge`` runs one
bench of the reorder manager on release 1.1's RTL and on the grade's, with
``ms_tick`` sampled from four cycles before to four after the R3 cycle of a
record that starts t-Reordering (UM 5-bit, UM 10-bit and AM, 1 and 2 ms). At
every offset the grade's timer expires at the tick where release 1.1's does
with the tick one cycle later, and with the tick sampled one edge before the
record's R3 cycle it expires one tick sooner. Every expiry lies at the t-th
tick after the count that the start took.

Loops
~~~~~

The running payload offset still updates in one cycle, as offset plus two
masked length indicators, and the engine is unchanged. The reorder manager's
pipeline is unchanged too: a second PDU of one bearer reaches R3 two cycles
after the first, through the same forwarding mux, so the grade takes 2 of the
4 cycles that the requirements allow.

Floorplan
~~~~~~~~~

The macros, pins and grid stay where release 1.1 has them. The descriptor
pool's allocation state (the free map, the find-first registers, the bank and
client pointers, the free count and the registered free ports, 2,172
registers) is held in a region in the north-west corner, x 1.1 to 56.0 um and
y 140.0 to 221.7 um, with the 9,809 logic cells that it encloses: a cell joins
when all its inputs come from the region or all its outputs go into it, nets of
more than 16 pins aside. Left to placement, the map spread along the bank
channels in the trial (x 142 to 257 um) and in one build of the grade, where
its search path missed by 122 ps at placement. The north-west corner is the one
free area that no macro pin, port group or data path of the west band needs.
A region in the band's middle, above the FIFOs (y 100 to 172 um), was 20 um
nearer the engines and placed as well (+26.1 ps against +26.9 ps), but left
1.6 ps after the tree against 9.5 ps (run fast-1). The allocation reaches the
engines' index queues, about 200 um away, in one cycle, which the timing of
the grade's layout includes.

Resets
~~~~~~

With Tc = 0.8138 ns and the grade's 0.75 ns bound on the pins, the bound of
``rst_core_n`` is 4 Tl + Tc + 1.35 ns = 9.40 ns, 11.5 clk_core cycles. The
specified minimum stays 12 ``clk_core`` cycles, 9.77 ns at the grade's clock,
a margin of 0.37 ns (0.45 cycles). ``rst_l2_n`` is unchanged at 2 Tl =
3.62 ns against 6 ``clk_l2`` cycles (10.9 ns).

The grade's constraints bound every asynchronous input by 750 ps, the resets
and ``scan_in`` (800 ps in the releases), and keep 600 ps on the crossings
between the clocks. Each is short of the 813.8 ps period by more than the
30 ps of skew that ``-ignore_clock_latency`` leaves out.

Workload
~~~~~~~~

The ingress carries a workload PDU in three ``clk_l2`` cycles, which are 6
``clk_core`` cycles in the releases and 6.67 at the grade's ratio of 2.22. The
grade's workload run measured 6.67 cycles per PDU (6,404 cycles for 960
PDUs), under the limit of 8, so the ingress sets the rate.

Spare cells
-----------

Release 2.1 is the 1228.8 MHz grade laid out again with spare cells in its
base layers, so that a later fix of a few gates can be made in the routing
layers alone. Its function, RTL, synthesized netlist and constraints are
those of the grade. The spare cells, their tie cells and a delay at the
``clk_l2`` root (see "Clock balance in shift") are all that it adds ahead of
the flow's own repair.

Mix
~~~

The mix follows the fixes that the block has needed or lists. A missed
condition, such as a qualifier on an enable or a select, takes one to three
gates (most rows of *Gallinule-RLC design review*, and the reason change of
row R5). A value that must be held one cycle longer or taken one cycle later
takes a flop a bit and often a select (the grade's register on ``ms_tick``
and its two copies of the core reset, row V1). A changed compare takes XOR or
XNOR gates and a NAND or NOR tree. One cluster therefore holds a fix of one
flop and three gates with room to spare, and neighbouring clusters together
hold a fix of a few bits. Release 1.1's follower table (882 cells and 195
flops) and the other changes of structure in the review are far beyond the
spares and still need new base layers (*Gallinule-RLC integration*, "Known
limitations").

================ ======= ================================================
Cell (LVT)       Count   Use
================ ======= ================================================
SDFHx1           4       a flop a bit of a held or delayed value
INVx1, INVx2     2, 1    polarity, the value of a register from its QN
BUFx4            1       a repeater on a long wire
NAND2x1, NOR2x1  2, 2    qualifiers
AND2x2, OR2x2    1, 1    qualifiers without an inversion
NAND3x1          1       three-term conditions, compare trees
AOI21x1, OAI21x1 1, 1    a condition on a set or a clear
AO22x1           2       two-way selects, or an AO21 with one input twice
XOR2x1, XNOR2x1  1, 1    compares and toggles
TIELOx1          4       ties, at most 12 inputs each
================ ======= ================================================

A cluster holds 21 spare cells and 4 tie cells, and the 48 clusters hold
1,008 spare cells (192 flops) and 192 tie cells, 163.8 um2 in all. That is
1.08% of the standard-cell area at placement and 0.94% at the final stage,
after repair and the clock tree, at the lower end of the 1 to 3% that
is common, because the flops that take most of it are sized for fixes of a
few bits. The cells are LVT, so that SLVT stays for repair. Every spare flop
is a scan flop, as every other register is.

Clusters
~~~~~~~~

Each unit that holds logic gets clusters in proportion to its registers:
ten for each engine, six for the reorder manager with the follower table,
four for the descriptor pool, three for the write master, two for delivery,
two for the read side of the ingress with the dispatcher, and one for the
write side of the ingress, 48 in all. The spare stage
runs after global placement. It spreads a unit's clusters over the unit's
registers by k-medians in Manhattan distance, starting from the register
nearest the median of their places and then each time from the register
farthest from every anchor so far, and takes the register nearest each
group's median as the anchor. A cluster is laid in four rows of about 3.5 um
around its anchor. Detailed placement legalises it together with the cells
around it, and its cells then stay fixed. A cluster whose anchor lies in the
pool's region joins the region, which keeps other cells out. A cluster is
named after its unit and a letter (``engine0a`` to ``engine0j``), and its
cells after the cluster, kind and number (``spare_engine0a_nand2x1_1``).

Reach
~~~~~

The registers of a unit spread far beyond its middle, because every engine
and the reorder manager keep registers beside the macros and ports that they
serve. A fix takes the nearest free spare of the kind it needs, in whichever
cluster. The distances below are Manhattan distances from each register to
the nearest cluster's centre on the final layout of release 2.1
(``scripts/spare_reach.py``, run spare-1 in *Runs*).

=============================== ========= ======== ========== ========== ==========
Unit                            Registers Clusters Farthest   Farthest   95% of the
                                                   from its   from any   registers
                                                   own (um)   (um)       within (um)
=============================== ========= ======== ========== ========== ==========
Engine 0                        4,869     10       75.5       42.3       25.3
Engine 1                        4,869     10       60.7       36.7       28.6
Engine 2                        4,869     10       79.3       35.7       24.8
Reorder manager, follower table 3,202     6        89.7       64.7       31.4
Descriptor pool                 2,475     4        69.6       61.1       44.5
Write master                    1,017     3        100.6      34.4       27.8
Delivery                        999       2        109.3      62.7       41.3
Ingress read side, dispatcher   755       2        100.1      34.1       28.5
Ingress write side              306       1        79.9       38.8       34.4
=============================== ========= ======== ========== ========== ==========

A spare gate on a path costs its own delay and the wire to and from the
cluster. At the slow corner a NAND2x1 driving one input takes about 20 ps,
and 100 um of unbuffered wire on M2 and M3 (32 ohm and 0.17 fF per um, the
flow's wire estimate) adds about 28 ps of wire delay and 17 fF of load to
its driver. Measured on the layout, a select 42 um from its register cost
62 ps and one 74 um away 169 ps (timed on estimated wires), and a BUFx4 with
78 um of routed wire and a NAND2 behind it took 106 ps in the trial change
(run spare-trial-1). Such a detour fits the far registers of the units,
which mostly have several hundred ps of slack (an engine register 42 um
from the nearest cluster had +553 ps), but not the reorder manager's R3
decision, whose paths have about 150 ps. A fix there takes a spare flop that
registers the new term beside its sources, as the trial does, or waits for
new base layers.

Connection
~~~~~~~~~~

Every input of a spare gate is tied low through a tie cell of its own
cluster, and its outputs are open. A spare flop has its D input tied in the
same way, its clock on the tree of the register that anchors its cluster
(``clk_l2`` in the write side's cluster, ``clk_core`` elsewhere), its scan
enable on the ``scan_en`` tree and its scan input and output in a chain. The flops are
created before the clock tree is built, so the tree builder places them on
its leaves as ordinary sinks and balances them. They add 192 clock pins to
about 23,400 (0.8%) and a like share of the sequential clock power, and a
flop taken into use later is clocked like the registers beside it, with no
clock wire to add in metal. The kit's scan flop has no reset pin. A fix that
needs a reset gates D with the unit's reset, as the RTL's synchronous resets
do.

Gates and ties carry the dont-touch attribute and fixed places, so repair,
the clock tree, the routed ECO stage and the fill never size, move or remove
them. The flops are fixed in place but carry no dont-touch, which the tree
builder refuses. Repair cannot size them, because scan flops are not among
its cells. A check on the final layout compares every spare cell's master
and place with those of the spare stage, and checks the ties, the open
outputs and the flops' clock, scan enable and chain.

Scan
~~~~

The spare flops join the scan chains. They are created before the chains
are stitched by location, so each chain takes the flops along its strip: the
``clk_l2`` chain holds 319 flops (315 in the grade) and each ``clk_core``
chain 1,550 (1,537 or 1,538). A spare flop that a fix takes keeps
its scan input, scan enable and place in its chain, and only its D input is
rewired, so the chain order stays as it is and the flop stays scanned. The
scan shift simulation of the final netlist flushes every chain, the spare
flops included.

Utilisation
~~~~~~~~~~~

The floorplan check measures the scan netlist at 65.98% of the frozen
outline's core, within half a point of the 66% that fixed it. The spare cells
add 163.8 um2, 0.27 points, which puts the netlist with its spares at
66.25%. After placement and its repair, the same script reads 67.51% with the
spares against 67.29% for the grade, and 71.45% at the final stage against
71.64%, since repair added fewer cells to this layout.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change of function on the spares is written as the cells that it takes, by
kind and unit, the sources of their inputs, and the registers whose D input
or whose output loads it replaces. A source is the QN output or the D input
net of an existing register, the enable of the clock gate in front of a
register, a port, a tie, or another cell of the change. Register names are
kept by synthesis, so a change is written at register boundaries, and a spare
flop names the register of the changed RTL that it holds. The metal-only
stage picks, for each cell, the free spare of its kind nearest the median of
the places that it connects, breaks and joins the nets on a copy of the
routed database, removes the wires of every net that it touches and routes
them again, and writes the DEF, GDS and netlist. It then times the changed
layout in both modes at both corners on extracted wires and reports the
wire length and layers of every rerouted net.

The stage refuses a change that needs a kind of which the unit has no free
spare, and one whose cells connect registers of both clocks. A spare flop is
taken only from the tree of the registers that its cells connect, so a
``clk_l2`` value takes a flop of the write side's cluster however near a
``clk_core`` flop lies. The stage fails if a cell was added, removed, moved
or resized, if a net is left unrouted or the router leaves a violation, and
if setup or hold slack is negative. A metal-only change gets no delay cells,
and the spare flops sit on free-running leaves while most registers are
behind clock gates with earlier clocks, so a spare flop that takes a value
straight from a register beside it can miss hold (-13.3 ps at FF in the
stage's own test). Such a change puts spare gates in front of the flop's D.
The kit has no antenna rules and no diode cell, so antennas on the new wires
are not judged. The sign-off command's frozen check, which keeps the base
layers (the same cells in the same places, fill included), judges the
result.

Clock balance in shift
~~~~~~~~~~~~~~~~~~~~~~

In ``shift``, ``scan_clk`` drives both trees. The ``clk_l2`` tree clocks
about 330 registers and 5 macros against 23,200 registers on ``clk_core``, so
the builder gives it fewer levels, and its arrival depends on how the build
comes out. In the grade it stood about 18 ps ahead of ``clk_core``, and the
arrivals in ``shift`` spread over 33.7 ps. In release 2.1 the flow measures
both trees' mean arrivals once the trees are built and puts buffers at the
``clk_l2`` root, BUFx4f in LVT while the gap exceeds 12 ps and then in SLVT,
until the gap is under 5 ps. In ``func`` the two clocks are asynchronous, so
the delay moves only the ``clk_l2`` port budgets, which follow the tree.

Test
----

Every flop is scanned except the stages of the reset synchronisers, which
have an asynchronous reset. The two-flop synchronisers of the crossings are
scanned. There are 16 chains on ``scan_in`` and ``scan_out``. Each chain keeps
to one clock tree. One chain holds the ``clk_l2`` domain, and the other 15
were balanced within one flop over ``clk_core`` in release 1.0. The ECO of
release 1.1 puts each of its 195 flops into the chain of the register beside
it, so those chains now hold 1,528 to 1,566 flops (*Gallinule-RLC release 1.1
ECO*). The flops are swapped for scan
flops after the floorplan and stitched by location after a first global
placement. No chain ends on the first stage of a synchroniser.

In ``shift``, ``scan_en`` selects the scan inputs, the clock gates are held
open through their test enable, the macro wrappers hold the chip enables low,
and the reset synchronisers are bypassed. ``scan_en`` is distributed on a
buffer tree. ``scan_out`` is gated by ``test_mode``, so it is 0 in ``func``.
The scan ports have 2.5 ns of input and output delay on ``scan_clk``. A scan
shift simulation flushes a pattern through every chain of the final netlist.

Releases 1.0, 1.1 and 2.0 hold no spare cells, so a change of function in
them needs new base layers and a full mask set. Release 2.1 carries spare
cells for metal-only changes (see "Spare cells"), and its spare flops are
scan flops in the chains.

Gate-level simulations
~~~~~~~~~~~~~~~~~~~~~~

Two simulations run on the routed netlist ``build/flow/final.v`` in the
simulator with four-state values. They use the kit's behavioural cell models
and the project's own macro models, with specify blocks off, and every register
starts unknown. The kit models one threshold only, so the models are renamed at
run time for the L and SL cells of the netlist, in the build folder. The
netlist and its chain table are copied into the build folder before a run,
because a layout run may rewrite them meanwhile.

Scan shift
^^^^^^^^^^

The block is held in shift mode for the whole run: ``test_mode`` and
``scan_en`` are 1, ``clk_core`` and ``clk_l2`` are stopped low, both reset pins
are held low and every other input is 0. ``scan_clk`` runs at 100 MHz. Each
``scan_in`` bit carries 32 zeros, a single one (the marker), 31 zeros and then
a 32-bit LFSR sequence seeded for its chain, so that no two chains carry the
same stream. The run lasts 64 cycles plus twice the longest chain, which is
3,114 cycles on release 1.0's netlist, 3,140 on the grade's and 3,164 on
release 2.1's.

``scan_out`` is sampled before every rising edge of ``scan_clk``. For a chain
of length L in ``scan_chains.txt``, every sample from cycle L on must equal the
chain's input of L cycles before, inverted when L is odd. Each SDFH stage
inverts, and the buffers and inverter pairs that repair adds between stages
keep the value, so the flops are the only inverting stages. An unknown sample
counts as wrong. The cycle at which the marker leaves is printed as a hint to
the length actually found.

=========================== ===================================================
Fault                       How it shows
=========================== ===================================================
chain cut                   unknown values from cycle L on
chain shorter or longer     the sequence arrives early or late
stuck scan input            a constant where the sequence should be
two chains swapped          each output carries the other chain's sequence
chains crossed part way     the tail of one chain carries the other's sequence
extra inverting stage       every sample has the wrong polarity
=========================== ===================================================

Four-state reset
^^^^^^^^^^^^^^^^

The block runs in functional mode (``test_mode`` and ``scan_en`` 0) with the
clocks of the block's testbench, ``clk_core`` at 0.9042 ns and ``clk_l2`` at
2.0022 times that. Both reset pins are low from time 0. ``rst_core_n`` rises
0.37 of a cycle after the 14th ``clk_core`` edge, and ``rst_l2_n`` 0.21 of a
``clk_l2`` period later. The peers then idle as in that testbench: the page
source offers pages, ``axi_awready``, ``axi_wready`` and ``pdcp_ready`` are
high, and no MAC beat, write response or ``ms_tick`` arrives. The run lasts
5,000 ``clk_core`` cycles after the release (``FOUR_STATE_CYCLES``).

Every output of ``clk_core`` is sampled on each falling edge of ``clk_core``
from the release of ``rst_core_n``, and ``mac_ready`` on each falling edge of
``clk_l2`` from the release of ``rst_l2_n``. A sample that holds X or Z fails
when its rule applies.

============================================= ===================================
Outputs                                       Must be known
============================================= ===================================
mac_ready, pp_ready, axi_awvalid, axi_wvalid, every cycle
axi_bready, pdcp_valid
axi_awsize, axi_awburst                       every cycle
scan_out                                      every cycle
axi_awid, axi_awaddr, axi_awlen               while axi_awvalid is 1
axi_wdata, axi_wstrb, axi_wlast               while axi_wvalid is 1
pdcp_data                                     while pdcp_valid is 1
============================================= ===================================

The valid and ready outputs are control outputs because they decide
transfers, so an unknown one can make a peer take or lose a beat. The AXI
fields ``axi_awsize`` and ``axi_awburst`` are fixed by the interface, and
``scan_out`` is held at 0 in functional mode. The other fields are payload,
which has no meaning while its valid is low and comes from registers without
reset, so it is checked only with its valid. With idle inputs no valid rises,
so the payload rules are not exercised by this run. ``mac_ready`` must also be
high at the end, because an output held in reset would otherwise pass.

Both run from make (``make scan-shift`` and ``make four-state``, on
``build/flow/final.v`` unless ``SIM_NETLIST`` names another netlist), and
``make netlist-sim-tests`` runs each on bad netlists made from the netlist
under test: two chains swapped at their inputs, two chains crossed half way,
a scan input left open, a scan input on a tie-low cell, a flop bypassed, an
inverter added between two stages, a chain table one flop short, and for the
four-state run the driver of ``axi_bready`` with its inputs cut. The target
passes only if every run fails and its log names the fault. The scan shift
takes about 4 s and the four-state run about 5 s on four threads.

Verification
------------

The reorder protocol is model-checked with two Murphi models (``make model``,
outside CI). They were written alongside the reorder manager's RTL rather than
before it.

* The message model has two bearers (bearer 0 AM, bearer 1 UM), four SNs with
  a window of two, two engines, a follower table of two entries, a pool of
  three descriptors with a reserve of two, and two directory ways. It covers
  new PDUs, AM retransmissions (the same PDU, with its page count fixed at
  first transmission), loss, UM timer expiry, PDUs cut in an engine after
  their header is decoded (a bad header or an ingress reset), the drop rule of
  the pool and the follower rule, with the table written in turn and left
  unchanged by a drop, the mark in the PDU record and the reorder manager's
  drop of a marked record that is not at the lower edge. Two entries is the
  smallest table whose write pointer moves. An engine holds its PDU until the
  record is processed, so two engines write at most one entry between a
  predecessor and a follower decoded while the predecessor is still held, and
  only the entries of processed predecessors are overwritten in the model.
  HARQ duplicates of UM PDUs and the release of the UM bearer by configuration
  are switched off (``DUPLICATES`` and ``RELEASES`` are 0) to keep the run
  under five minutes. Each was run separately without the liveness property
  and gave no error. The model checks that every page is free, held or
  delivered exactly once, that the directory never holds more descriptors than
  the pool less its reserve, that no marked record is filed, that a PDU
  allowed the reserve is refused only while other traffic holds part of it,
  that a follower whose predecessor was among the last two table writes at its
  decode is delivered when its SN is the lower edge as its record is
  processed, that each bearer delivers its SNs in order, and that every page
  comes back (no deadlock). AM segments and the engines' indexes fetched ahead
  are outside it, and are covered by the bench and the reference model.
* The pipeline model runs R0 to R4 cycle by cycle with two bearers, eight SNs
  with a window of four, two sets of two ways and six records (duplicates and
  out-of-order SNs among them), with the write-done forwarding and nothing
  else. The stash, the segment slow path and timers are left out.
  It compares context and directory after every record with the atomic rule,
  and checks one record every second cycle and that every walk ends.

What the models find, and what their writer had to decide, is entered in this
document, and each counterexample becomes a bench case. The message model
found a deadlock when an engine waited for a descriptor. With the pool at its
reserve, an engine whose PDU was not at the lower edge waited, and since
records leave in dispatch order, the record of the lower-edge PDU dispatched
after it could not reach the reorder manager. The window never moved and no
descriptor was freed. The engine's drop rule under "Parse engine" removes the
deadlock, and ``+test=capacity`` fills the pool and sends the refused PDUs
again.

``make model-faults`` checks that the models can fail. It plants ten faults in
copies of the models and fails unless each is found: in the message model an
engine that waits for a descriptor, a lower-edge PDU larger than the reserve, a
lower-edge PDU left unmarked when it takes a reserve descriptor, a marked record
filed when late, a marked follower dropped although at the lower edge, followers
refused the reserve, a mark set only by the first page, a follower table whose
write pointer never advances and a table entry never written; and in the
pipeline model the pipeline without its forwarding. A fault whose edit leaves
the model unchanged fails the check.

A Python reference model implements the receive rules atomically per PDU, the
page and beat formats and the counters. It writes the directed cases in
``tests/cases``, each a stimulus file and the beats that it must give. The
testbench carries its own SystemVerilog copy of the same rules and feeds it
every packet as its last beat is accepted. Both models agree on the cases.

The top-level testbench is self-checking and written from this document and
*Gallinule-RLC interface*. It compares, for each bearer in order, the SDUs
joined from the page beats and the abort beats, checks configuration responses
and status beats in the order sent, and checks that each response leaves after
every beat caused by earlier packets. Status beats of one tick are compared in
bearer order. It sends ``ms_tick`` only while the block is quiet and sends no
packet for 11,100 clk_core cycles after it, the 10 us in which the timer checks
end, so expiries are compared exactly. At the end of each run, and of each case
within a run, it checks at the ports that every page pointer taken and written
left exactly once, in a page or a release beat.

The bench also checks the port rules: valid and payload held until the
transfer on AXI and PDCP, AXI burst shape and strobes, no page handed over
before its write response, ``mac_ready`` changing only on ``clk_l2`` edges, and
the port levels during each reset. The MAC model drops ``mac_valid`` as soon as
``rst_l2_n`` falls and gives up a packet that it has begun, because the pin is
the MAC's own reset. The resets are applied at their minimum lengths (12
clk_core and 6 clk_l2 cycles) at a phase unrelated to either clock.

The bench has eleven runs, each named by its plusargs (``+period_ns`` is added
by the runner). Every run has a watchdog of 400,000 clk_core cycles, restarted
for each directed case, and fails unless it has checked a minimum number of
SDUs (at least one for each case). The last line of a run is ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Content
   * - ``+test=workload``
     - 1,600 PDUs of 96 bytes with four pieces over 64 bearers of all modes,
       MAC valid and PDCP ready always high, pages always offered, write
       responses after 40 to 80 cycles. Prints ``FIGURE window_cycles`` and
       ``FIGURE window_pdus`` over the middle 60% of the PDUs, fails above 8
       cycles per PDU, and gives the activity for power.
   * - ``+test=random +seed=1 +packets=480``
     - random traffic on 12 bearers of all three modes with loss,
       duplicates, reordering, AM segments with overlap, polls, MAC bubbles
       and a tick every 100 packets, then a query of every bearer and the
       counters
   * - ``+test=timers``
     - t-Reordering expiry in each mode, status beats for expiry and poll, a
       UM expiry that skips a piece of an open SDU, a UM 5-bit window pushed
       past a missing SN, two ticks within one round of checks, an in-order
       PDU of a third bearer that must reach PDCP within 600 cycles while two
       UM 10-bit windows are pushed past 489 missing SNs, then random traffic
       with ticks
   * - ``+test=config``
     - set up, release, re-establish (with held SNs), query, counters and an
       unknown opcode amid traffic, a mode change followed at once by a PDU,
       a release right after an in-order PDU
   * - ``+test=backpressure``
     - in-order UM 5-bit traffic at one PDU per 8 cycles with the write
       responses of AXI ID 0 150 cycles late, a UM 5-bit bearer running 40
       PDUs with PDCP stalled, random traffic against stalls on PDCP, AXI and
       page pointers
   * - ``+test=axi_error``
     - AXI error responses on marked pages, the drops they cause (release
       reason 6) and the retransmission of the AM SNs
   * - ``+test=reset_core``
     - ``rst_core_n`` alone three times in mid-traffic with a tick in the
       first cycle after, and once in each of 14 cycles of a beat's way into
       the core, each followed by new bearers and traffic
   * - ``+test=reset_l2``
     - ``rst_l2_n`` alone three times in mid-traffic, once in the middle of a
       47-beat PDU, and once in each of 12 cycles of a beat's way into the
       core. Packets that may have been lost in the FIFO are sent again.
   * - ``+test=reset_both``
     - test mode after power-up (a reset pulse with the functional clocks
       running changes nothing, rst_l2_n takes mac_ready low on scan_clk,
       three patterns flushed through all 16 chains come out in either
       polarity within 4,096 scan_clk cycles), then both resets together,
       released in either order, in mid-traffic and in each of 10 cycles of
       a beat's way into the core
   * - ``+test=review +cases=LIST``
     - a directed case for each design-review finding with the bench's model
       (back-to-back records and duplicates one to four records behind,
       interleaved modes, an SDU over 17 PDUs, segment orders, a fifth range
       and a held range inside a segment, lower-edge segments streamed as
       they arrive, 9,600 and 9,601-byte PDUs, 127 and 128 LIs and a 153-SDU
       PDU, long filed PDUs with a short lower-edge PDU behind them,
       malformed PDUs, two bearers sharing both ways of directory sets with
       duplicates, segments and walks through way 1), then every case of
       ``tests/cases``, each from its own reset
   * - ``+test=capacity``
     - SN 0 of an AM bearer, 9,410 bytes with 153 SDUs of 60 bytes, dropped
       for its 152 LIs, and the pool filled behind it until out-of-order PDUs
       are refused. The filed PDUs must then hold 1,839 to 1,848
       descriptors, which is the pool less its reserve, less the six indexes
       that the engines may hold fetched ahead and three pages of a refused
       PDU. In-order PDUs of another bearer follow, and a lower-edge PDU of
       200 pages (72 pieces of 129 bytes and 56 short ones in 9,600 bytes)
       must be taken whole into the reserve. SN 0 is then sent again as two
       segments of 78 and 76 pieces, the second once the first has passed.
       Neither may be refused, every SDU of SN 0 must arrive, and the window
       must drain (``FIGURE drain_beats`` and ``FIGURE drain_cycles``, at
       least 1,022 page beats). The refused PDUs are sent again at the end.
   * - ``+test=followers``
     - release 1.1 only. The pool is held at its reserve by out-of-order
       PDUs of two AM bearers, then in-sequence PDUs of one bearer are sent
       back to back through different engines (UM 5-bit with sizes from 1 to
       1,200 bytes, alone and with out-of-order PDUs of another bearer in
       between, then UM 10-bit and AM), and none may be dropped. Variants
       whose predecessor is dropped after all (a PDU over 9,600 bytes, an LI
       of 0, an AXI error, a duplicate, an ingress reset in mid-PDU) may drop
       the followers but must not file one, and the pool must come back to
       its level. The cases of the message model follow: a UM window push
       past a lower-edge PDU that took a reserve descriptor, a follower whose
       predecessor turns out bad, a follower at the edge of a UM 10-bit
       bearer, and a two-page follower split across the reserve line. A
       200-page lower-edge PDU must then still be taken whole, and the
       PDUs-dropped counter must match every drop. On release 1.0 this run
       fails (38 of 40 in-sequence PDUs of the first burst dropped).

``LIST`` is ``duplicates_back_to_back``, ``modes_interleaved``,
``long_sdu_and_timeout``, ``segment_orders``, ``reestablish_held``,
``um5_wrap_pdcp_stall``, ``release_after_pdu``, ``pdu_length_limit``,
``um5_slow_axi_id``, ``many_lis``, ``lower_edge_segments``,
``lower_edge_streaming``, ``segment_trim``, ``am_timer_poll`` and
``clearing_and_status``, separated by commas. Each case and its file format
are described in *Directed cases*. The lower-edge case of the second review
is covered by ``+test=capacity`` and the case ``lower_edge_segments``, which
files SN 1 to 115 with 1,840 pages and sends SN 0 as two segments of 78 and
76 pages.

From release 2.2 ``LIST`` also holds the cases below, which are written in
the testbench itself rather than in ``tests/cases``. Each fails on the RTL of
release 2.1 (``make rules-cases-on-release``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Input and check
   * - ``poll_after_walk``
     - SNs 1 and 2, then SN 0 with P: the status beat follows the three SNs'
       page beats with VR(R), VR(H) and VR(MS) at 3. With t-Reordering 0,
       after an expiry, SN 3 then SN 2 with P: VR(MS) 4 in the status beat
       and in a query.
   * - ``poll_full_set_drop``
     - SN 5 with P of an AM bearer whose directory set is taken by two other
       bearers: one page released with reason 1, counted as dropped, no
       status beat, window unchanged.
   * - ``segment_end_limit``
     - segments ending at 9,601 (SO 9,500), at 32,768 (SO 32,767, with P)
       and at 9,601 from SO 8,000 (1,601 bytes): dropped and counted, no
       other release reason, no status beat, nothing filed, every page
       written released. A segment ending at exactly 9,600 is taken.
   * - ``setup_mode_check``
     - set up with mode bytes 3, 4 and 255, on a bearer not set up and on an
       AM bearer holding data: status 2, and the query shows no change.
   * - ``timer_round_under_load``
     - an AM bearer's expiry due at a tick, while twelve AM bearers send
       overlapping segments, and then while twelve UM bearers send PDUs at
       the port's full rate: the status beat within 12,288 cycles of the
       tick.
   * - ``lower_edge_held_range``
     - SN 1's segment [0, 70) with a whole 60-byte SDU, then SN 0: both SDUs
       and the 10-byte part sent when SN 0 is delivered, ``delivered`` 70.
   * - ``reestablish_whole_sdus``
     - the same segment without SN 0, then re-establishment: the 60-byte SDU
       delivered, its 10-byte successor released or sent and aborted.
   * - ``um_refused_window``
     - a UM 5-bit bearer whose 32 directory sets are taken by two AM bearers
       receives a full lap of SNs: the refused PDUs move its window, no SDU
       older than one delivered, no SDU joined from two laps.

The reference model keeps the delivered offset of each AM bearer's lower-edge
SN and streams as "Lower-edge streaming" gives. Its unit tests cover a partial
SDU streamed and completed by a later segment, a held range joined after
streaming, a segment trimmed at the offset or lying wholly below it, a segment
that leaves a gap, the lower edge moving on completion with the offset back
at 0, and re-establishment and release with an SN delivered in part.

Three unit benches run from make (``make unit-benches``). The parse engine's
bench measures the 32-cycle limit for a 96-byte PDU with four pieces. The
reorder manager's bench drives records, lookups and configuration straight
into the manager, with a pool that grants every request and a delivery model
that expands each job into beats at once. Its streaming cases check that a
lower-edge segment is sent with no descriptor taken, that a segment leaving a
gap takes a range and a heads descriptor, that the next segment is cut at the
offset and sent with the held range that it reaches, that bytes below the
offset are released as a duplicate, that a part continuing a closed SDU is
released with reason 5, that the lookup gives the offset and the lower edge
after each step, and that the manager never asks for the reserve. They also
check re-establishment and release with an SDU delivered in part.

``make bench-descriptor-check`` runs the testbench's workload, review and
capacity runs with a checker bound into the descriptor pool
(``checks/descriptor_written.sv``). It keeps one bit per descriptor, cleared
when the descriptor is allocated and set when a write to it is accepted, and
fails the run when delivery reads a descriptor whose bit is clear, or when a
run checks fewer than 1,000 reads. ``make bench-descriptor-check-test``
drops every write to descriptor 0 in a copy of the top level and requires the
checker to fail each run.

The runs also work in the simulator with four-state values. The routed netlist
is run in the simulator twice more (see *Gate-level simulations*): a scan
shift through every chain, and a four-state run in which no control output
may be unknown after reset. Coverage of lines and branches is measured over
the runs by the sign-off command's coverage check, in CI.
