rules-1: release 2.2's RTL mends, bench and layout
==================================================

Release 2.1 broke eight receive, timer and configuration rules at its ports
(design review rows W1 to W8). The mends form one patch layer on the grade's
RTL (``rules/rtl.patch``), and the testbench gains one review case for each
row (``rules/tb.patch``). The bench ran on the sources of commit c15e63b,
which are those of release 2.2, and the layout on commit c7f561a.

Cause and fix
-------------

* W1. R3 built the poll status beat from the PDU record's own context
  update while the walk that the record started still had to move VR(R) and
  VR(MS). The poll now rides in the walk entry, and the walk's last step
  sends the status beat.
* W2. Both full-set drops of an AM PDU left the poll request set. They now
  clear it.
* W3. The engine checked only the PDU's own length, and the segment end was
  a 15-bit sum that wrapped. The engine now forms SO + L in 16 bits and drops
  the segment at setup, before its first page, or while its pages are
  written once the bytes received pass the limit.
* W4. The dispatcher passed the two low bits of the mode byte, and set up
  never checked the mode. Every mode byte above 2 now reaches R3 as 3, which
  set up answers with status 2.
* W5. Timer records were R0's last choice, and only finish records issued
  while the segment path was busy. A debt count now gives the round two
  issue slots in five, also between the slow path's records once the
  pipeline has drained.
* W6. Nothing handed a range held from offset 0 to delivery when the lower
  edge reached its SN. Entries now carry a ``zero_held`` bit, a walk step
  that reaches such an SN with the delivered offset at 0 (flag registered at
  R2) starts the segment path in a stream mode and holds its SN until the
  path has sent the range, and a step that finds the path taken holds for a
  later slot.
* W7. The re-establishment walk released every range of an incomplete SN.
  It now streams each range in byte order through the same stream mode,
  aborts an SDU cut by a gap or by held bytes that end short of E, and
  releases pieces ahead of a range's first SDU start with reason 4.
* W8. A UM PDU refused a directory entry or descriptors left the window
  where it was, so the SN space could lap. A ``refused`` bit of the engine's
  record and two flags registered at R2 now let such a PDU, and a UM PDU
  that took the reserve off its edge, take the window step as a lost SN.

The first form of W6 and W7 passed the bench but lost a stream request when
a second bearer's step met the segment path one slot after it was taken,
and its finish record could carry an earlier record's bearer into the timer
check. Both were mended before the layout below.

Bench
-----

Each new case ran in ``+test=review`` on release 2.1's RTL (``make
rules-cases-on-release``, grade RTL with 2.2's bench) and on release 2.2's.

========================== ============================================ ========
Case                       Release 2.1                                  2.2
========================== ============================================ ========
``poll_after_walk``        7 errors, status beat VR(R) 1 where 3 due    pass
``poll_full_set_drop``     2 errors, status beat after the drop         pass
``segment_end_limit``      20 errors, segment filed                     pass
``setup_mode_check``       26 errors, status 0 where 2 due              pass
``timer_round_under_load`` expiry 35,924 and 34,414 cycles after the    10,434
                           tick (bound 12,288)                          and
                                                                        10,252
``lower_edge_held_range``  6 errors, SN 1's bytes not sent              pass
``reestablish_whole_sdus`` 19 errors, whole SDUs released               pass
``um_refused_window``      25 errors, old SDU after new                 pass
========================== ============================================ ========

All 12 runs of the bench pass on 2.2's RTL with Verilator (review 6.4 s,
every run together about 19 s). The workload run gives 6,404 cycles for 960
PDUs (6.67 per PDU), as before. The followers run's window_push case
expected SN 0, refused off the edge of a UM bearer, to leave the window;
it now expects the window at VR(UR) 17 and VR(UH) 1, with the parked SN 10
delivered. The grade's unit benches, the reset-copy faults, the timer edge
sweep (48 pairs) and the descriptor checker pass on 2.2's RTL, and the
synthesis of 2.2 is proved equivalent to it.

Layout
------

Synthesis gives 73,345 cells and 23,492 registers (grade 72,199 and
23,383). The first layout of commit c15e63b (final DEF MD5 fc33a282) left
one spare flop, ``spare_engine2d_sdfhx1_3``, alone on a clock leaf that the
tree builder had made for it, and the spare check failed (run ci-20). The
clock tree stage now moves such a flop to the nearest leaf of its clock that
clocks registers (24.8 um away here) and removes the empty leaf buffer.
``make rules-gds`` on 8 threads then gave the layout of commit c7f561a
(final DEF MD5 4cbfe4a8), and the spare check passes on it.

=================================== ===================== =====================
Item (flow, final stage)            Release 2.1 (spare-1) Release 2.2 (rules-1)
=================================== ===================== =====================
Setup slack, SS                     +13.0 ps              +14.6 ps
Hold slack, FF                      +3.7 ps               +3.5 ps
``clk_core`` insertion, spread      282.2 ps, 26.6 ps     275.1 ps, 26.5 ps
``clk_l2`` insertion, spread        279.7 ps, 3.6 ps      279.7 ps, 8.4 ps
Unrouted nets                       0                     0
=================================== ===================== =====================

The worst setup endpoints are an engine's setup sum, +14.6 ps, and
delivery's output register, +18.2 ps. A layout of the form before the W6
and W7 mends gave +20.6 ps and +3.2 ps. The views of the first layout read
back, every bad view failed its check, and its LEF's 841 pins and 891 shapes
equalled release 2.1's.

With ENGINES at 6 (a copy of the RTL with the top's default changed) all 12
runs pass as well, with 6,406 cycles for the workload's 960 PDUs and the
timer round ending 10,404 and 10,252 cycles after the tick. Not reached by any run: the hold of W6's step that meets
a busy segment path.
