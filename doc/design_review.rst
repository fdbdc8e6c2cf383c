Gallinule-RLC design review
===========================

The architecture plan was reviewed before design work by engineers who had no
part in it, working from the requirements and the plan alone. They worked
concrete cases through the plan, recomputed its budgets, and reported only
faults that they could show with a failing case. A second review of the plan
followed, and changes to the architecture get the same review. The plan was
fixed after each, and the specification (*Gallinule-RLC specification*)
describes the design as it now is.

The first review also checked and found sound the ingress, engine and AXI
bandwidth, the 14-bit offset sum, the page pointer and PDCP beat rates, the
timer load, the macro area and outline, the pins per edge, the port budgets,
the grid's share of M6 and M7, the SLVT share and the sign-off capacity at
80,000 cells.

Rows 1 to 16 come from the first review, S1 to S6 from the second, and A to F
are the architecture changes made since. G and H are faults found after the
first integration, by the Murphi message model and by the four-state
simulation. I is the change of floorplan that the first routed layout forced,
J the change that settles row S4, and K a fault found by the four-state
simulation of the routed netlist. L is the change of function of release 1.1,
M and N are faults of the reserve rules that its message model and its new
test found, and R1 to R7 come from the review of that change, made from the
requirements, the changed sections of the specification and the ECO plan
(*Gallinule-RLC release 1.1 ECO*). G1, G2, G6 and G7 come from the review
of the limits and plan of the 1228.8 MHz grade (the specification's section
of that name), and V1 onwards from the review of the grade's changed
sections, made from the requirements, those sections and the grade's RTL.
P1 and P2 are faults of the spare-cell plan of release 2.1 found by its
layouts and trial change, and Q1 onwards come from the review of that plan,
made from the requirements, the specification's sections on spare cells and
the floorplan, and the layout. W1 to W8 are faults of release 2.1's receive
rules, timer round and configuration found at its ports and mended in
release 2.2. Each W row's case is a review case of the bench that fails on
release 2.1's RTL (``make rules-cases-on-release``).
Each test is marked "run" when it has been run, whatever its result, and
"planned" when it has not. Bench runs are named as in the specification's
section on verification, and layout runs as in *Runs*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - The context and directory macros are single-ported, yet R1 read while
       R4 wrote in the same cycle. A duplicate three records behind its
       original missed the forwarding and was filed a second time, so its SDU
       went out twice.
     - serious
     - One record every second cycle, with reads and writes on alternate
       cycles. R3 forwards the result of the record just before it from a
       write-done register. A second PDU of one bearer reaches R3 two cycles
       after the first.
     - Murphi pipeline model (run); ``+test=review``, back-to-back records
       of one bearer and duplicates one to four records behind (run)
   * - 2
     - The engine needs the bearer's mode to decode a header, but the mode
       lived only in the context. A UM 5-bit PDU decoded as UM 10-bit put
       every piece at the wrong offset.
     - serious
     - The dispatcher sends a mode lookup through the reorder pipeline at
       dispatch, and the engine decodes when the answer arrives, within its
       32 cycles.
     - ``+test=review`` with the three modes interleaved (run);
       ``+test=config`` with a mode change followed at once by a PDU (run)
   * - 3
     - Delivery followed descriptor chains at three cycles per descriptor,
       12 cycles for a workload PDU against 8, so the backlog grew until PDUs
       were dropped.
     - serious
     - Chains are read at one descriptor per cycle. The next link reaches the
       bank address in the same cycle, the macro's input register is the
       pipeline register, and the read multiplexers sit in the bank channels.
     - ``+test=workload``, at most 8 cycles per PDU (run); drain rate in
       ``+test=capacity`` (run); timing of the link path on the final
       layouts, +65.8 ps on release 1.0 and +40.3 ps on the grade at SS
       (run link-path-1); placed timing of it was not read
   * - 4
     - With one descriptor per page, the pool held 512 workload PDUs (3.7 us)
       against an 8 ms HARQ round trip, so it ran out in normal operation.
     - serious
     - In-sequence PDUs hold their descriptors only until delivery has sent
       them, a few hundred cycles, so the pool bounds the out-of-order backlog.
       The specification gives the drop rule and its counter.
     - ``+test=capacity``, with loss that fills the pool (run)
   * - 5
     - Only the descriptor writer could link chains, so an SDU over more than
       two PDUs lost its middle (a 1,500-byte SDU over 96-byte PDUs).
     - serious
     - Delivery streams pieces as they come into sequence, with first and
       last flags, and sends an abort beat when an open SDU is abandoned. The
       context keeps one open-SDU bit.
     - ``+test=review`` with an SDU over 17 PDUs (run); ``+test=timers``
       with a UM expiry that skips a piece of an open SDU (run)
   * - 6
     - With the pool full of PDUs waiting behind a missing AM SN, its
       retransmission was refused every time and the bearer stopped for good.
       Two bearers filling each other's directory sets did the same.
     - serious
     - A reserve of 64 descriptors and a four-entry directory stash for PDUs
       at their bearer's lower edge. A lower-edge PDU larger than the free
       reserve is still refused (row S4).
     - Murphi message model, deadlock (run); ``+test=capacity``, pool filled
       and the missing SN sent (run)
   * - 7
     - A segment state of "contiguous from SO 0" cannot hold a hole. With
       [0, 100) and [200, 300) held, [100, 300) delivered bytes 200 to 299
       twice, and the order [200, 300), [0, 100), [100, 200) never completed.
     - serious
     - Up to four SO ranges per SN, read, trimmed against and written back by
       a slow path. A segment that adds nothing is a duplicate, and one that
       would need a fifth range is dropped and counted.
     - ``+test=review`` with both orders and a fifth range (run)
   * - 8
     - ``rst_core_n`` reached ``clk_l2`` only through a synchroniser, so
       ``mac_ready`` stayed high for up to three beats into a FIFO being
       cleared. PDCP was left with a cut SDU and the page source with pages
       the block had lost.
     - serious
     - Either pin resets both FIFO sides through the handshake of row F.
       ``mac_ready`` is a register and is low from at most the fourth
       ``clk_l2`` edge after ``rst_core_n`` falls. Beats accepted meanwhile
       are discarded, as the interface states. PDCP's receive side and the
       page source share ``rst_core_n``.
     - ``+test=reset_core`` in mid-traffic and in each cycle of a FIFO
       transfer, with an access in the first cycle after (run)
   * - 9
     - ``rst_l2_n`` alone cleared the FIFO under an engine halfway through a
       47-beat PDU, which then took another bearer's beats as its own.
     - serious
     - The engine drops a PDU cut by the ingress reset and releases its pages
       (reason 7). The dispatcher discards beats up to the next first beat.
     - ``+test=reset_l2`` in mid-PDU, checking that every page taken leaves
       once (run)
   * - 10
     - Directory entries outlived their window. After a re-establishment a
       new SN 3 hit the stale SN 3, and a UM 5-bit bearer with PDCP stalled
       wrapped its SN space onto entries not yet delivered.
     - serious
     - Set up, release and re-establish clear the bearer's entries by a walk
       before later traffic. A record of a bearer waits while the bearer has a
       walk queued or running, and a step waits while delivery's queue is
       full, so no record passes an entry that is still there.
     - ``+test=config``, re-establishment with held SNs (run);
       ``+test=backpressure``, a UM 5-bit bearer running 40 PDUs with PDCP
       stalled (run)
   * - 11
     - Channels of 10 and 12 um fell under the 14 um blockage rule, leaving
       the interface registers no legal site, and R90 put the long macros'
       clock pins 89 to 163 um from any cell, far over the 60 ps clock slew.
     - serious
     - 16 um channels with rows and taps. MXR90 above and R270 below put the
       clock, address and enable pins at the channel's east mouth, but on
       their side the macros' M4 pins could not be routed (row I). The
       tables now stand upright in face-to-face pairs with those pins at the
       north end of each channel, and every macro clock pin has a copy of
       the nearest leaf buffer of its tree placed at the pin.
     - floorplan check in CI, including the table clock pins at the north
       end of their channels (run); route-r3, every macro clock pin within
       43 um of a leaf buffer, the tables' within 27 um (run); clock slew at
       every macro clock pin of the final layout, at most 18.5 ps at TT on
       releases 1.0, 1.1 and 2.0 (run macro-slew-1)
   * - 12
     - The rotated context and directory macros have north-south M4 rails,
       parallel to the M5 straps, so four macros had no supply connection.
     - serious
     - At first, stacked vias from M6 with M6 straps at most 10 um apart. Since
       row I every macro stands upright, so the tables' rails run east-west
       like those of the banks and FIFOs and the M5 straps join them. The
       stacked vias were dropped.
     - route-r3, the grid joins M4 to M5 on all 17 macros (run); sign-off's
       grid check, which finds every supply pin on a supply net in one
       piece, and its macro check (run: signoff-1-2, 7 of 7 and 15 of 15
       items, and signoff-2-0-2, both pass); in CI neither runs, since the
       macro check alone took 83 minutes in signoff-1-2
   * - 13
     - Each bank column's mouth carried 684 signals against about 535 usable
       tracks.
     - moderate
     - Read data is multiplexed inside each channel, and one write bus is
       shared.
     - congestion map at the first global route (run: route-r3, 384 tracks
       over the derated capacity, tightest spot 104%, closed by the router)
   * - 14
     - The stage budget left out skew, clock derate and the scan flop's real
       delay (about 90 ps), and the delay cells for macro input hold (about
       8,500) were missing from the area forecast.
     - moderate
     - About 700 ps of logic per stage, placement aimed at 640 ps, hold cells
       in the forecast, and macros clocked slightly early where setup allows.
     - placed timing report (run: route-r3, +39.7 ps estimated); hold cell
       count after the first clock tree repair (run: route-r3, 8,955, and
       about 12,600 with those of global routing)
   * - 15
     - A release packet waited only for R4, so it could clear the context
       before delivery had handled the PDU ahead of it.
     - moderate
     - Configuration also waits until delivery is idle.
     - ``+test=config`` and ``+test=review``, release right after an
       in-order PDU of that bearer (run)
   * - 16
     - A PDU limit of 8,192 bytes fell short of the 9,422-byte uplink
       transport block of one 20 MHz carrier.
     - moderate
     - PDUs up to 9,600 bytes. A longer one is dropped and its pages
       released.
     - ``+test=review`` with 9,600 and 9,601-byte PDUs (run)
   * - S1
     - Records waited only for their own write responses, so they overtook
       each other between engines. With engine 0's responses 150 cycles late,
       a UM 5-bit bearer received SN 17 before SN 0, gave SN 0 up, then took
       it as a new SN 32, and lost SN 4, 8, 12 and 16 in the same way.
     - serious
     - Change C. Records enter R0 in dispatch order through the order FIFO,
       and dropped PDUs still send a record.
     - ``+test=backpressure`` with one engine's responses 150 cycles late
       (run); Murphi message model (run)
   * - S2
     - A legal 9,410-byte AM PDU of 153 SDUs has a 230-byte header ahead of
       its payload and fills 153 pages. The engine had no room for its LIs
       and the write master none for its page records, so the engine hung.
     - serious
     - Changes A and E. Each engine keeps up to 127 LIs, and writes page
       descriptors into the pool as pages fill, so a record carries only the
       chain's head and tail. A PDU with more than 127 LIs is dropped before
       any page is written and counted. It is legal, so in AM its SN
       completes only if the transmitting side resegments it into segments
       of at most 127 LIs.
     - ``+test=review`` with 127 and 128 LIs and the 153-SDU PDU (run);
       engine unit bench of ``make unit-benches``, a PDU of 128 LIs dropped
       with reason 1 and no page written (run)
   * - S3
     - Delivery could read a filed PDU's descriptors before they were written.
       SN 7 and SN 6 of 74 pages each were filed, and SN 5 went straight out,
       so delivery's next step read SN 6's chain head while it still held old
       contents.
     - serious
     - Change D. A record leaves its engine only when every page's write
       response has returned, and its chain is complete in the pool before
       then.
     - ``+test=review`` with SN 7 and SN 6 of 74 pages and then SN 5 (run);
       ``make bench-descriptor-check``, a checker bound into the pool that
       flags any descriptor read by delivery before a write since its
       allocation, over the workload, review and capacity runs on release
       1.0's RTL and the grade's: 0 of 14,965 and 15,153 reads (run); the
       checker fires on a planted lost write (run). The fault of the case
       itself, planted back in the engine, is caught by the testbench's own
       response order check and not by this checker, since the engine
       writes each descriptor long before delivery reaches it
   * - S4
     - The lower-edge reserve of 64 descriptors is smaller than a large
       lower-edge PDU. An AM bearer that lost a 153-SDU SN, with the pool down
       to its reserve, had both segments of the retransmission (about 79
       descriptors each) refused every time. The bearer stopped for good and the pool stayed
       full, so other bearers' out-of-order PDUs were dropped too.
     - serious
     - Change J. Lower-edge segments stream to PDCP through a reserve of
       200 descriptors, the most that one PDU takes, which holds only pages
       on their way out.
     - ``+test=capacity``, the 153-SDU SN resent as segments of 78 and 76
       pieces with the pool at its reserve, and a 200-page lower-edge PDU
       (run); the directed cases ``lower_edge_segments`` and
       ``lower_edge_streaming`` in ``+test=review`` (run); ``make
       model-faults``, a lower-edge PDU larger than the reserve in the
       message model (run)
   * - S5
     - Each reset reached the other, running domain asynchronously.
       ``mac_ready`` fell at any point of a ``clk_l2`` cycle while the MAC
       was not in reset, and ``rst_l2_n`` dropped the core ingress reset into
       running logic at any point of a ``clk_core`` cycle.
     - serious
     - Change F. Each pin has its own three-stage synchroniser, and the other
       domain sees it only through two flops. ``mac_ready`` is a register,
       and the core side's reads stop from registers. The minimum reset
       lengths are derived from this handshake.
     - ``+test=reset_core``, ``+test=reset_l2`` and ``+test=reset_both`` at
       the minimum lengths and in each cycle of a crossing (run); the
       sign-off clock-domain crossing check on the final layouts (run:
       signoff-1-2, 10 of 10 items, and signoff-2-0-2, both pass)
   * - S6
     - Bytes 40 to 59 of an AM SN were held in page Q, and a segment with
       bytes 0 to 99 arrived in page P. Trimming it against the held range
       left two parts of P, so PDCP received P, Q, P, or lost one part.
     - serious
     - A new segment is trimmed only at its two ends. A held range that lies
       wholly inside it is removed and its pages released, and the new bytes
       are kept, so no page is split.
     - ``+test=review`` with this case (run)
   * - A
     - Engines write page descriptors into the pool as each page is written,
       and every PDU holds descriptors until delivery. The reserve decision
       moves to the engine and uses the lower edge seen at the mode lookup.
       With the pool at its reserve, an in-sequence PDU that follows its
       predecessor within about 32 cycles does not see itself at the edge and
       is refused.
     - moderate
     - None yet. It happens only with the pool at its reserve, where
       out-of-order PDUs are dropped too, and AM recovers by retransmission.
       Using the reserve for an SN within the bearer's PDUs in flight would
       remove it.
     - ``+test=capacity`` with in-sequence traffic of another bearer while
       the pool is at its reserve (run)
   * - B
     - A new unit, ``descriptor_pool``, with a free bitmap, allocation round
       robin over the eight banks and a delivery read port that is always
       granted. An engine's descriptor write and a delivery read can meet on
       one single-ported bank.
     - minor
     - The read wins and the write waits. Consecutive pages of a chain lie in
       different banks, so delivery never reads one bank in two consecutive
       cycles, and a write waits at most one cycle.
     - ``+test=workload``, at most 8 cycles per PDU (run); ``+test=capacity``
       drain rate (run)
   * - C
     - Records enter R0 in dispatch order (row S1). A dropped PDU that sent
       no record would stop the order FIFO for good, and one long PDU holds
       back the records of the other engines behind it.
     - minor
     - Every PDU, dropped or not, sends one record. PDUs behind a long PDU are
       dispatched only after its last beat, so their records wait only for
       its last write responses, and no throughput is lost.
     - ``+test=review`` with malformed PDUs amid traffic (run);
       ``+test=backpressure`` (run)
   * - D
     - Each engine keeps up to eight finished records waiting for their
       write responses (row S3). At the workload rate each of the three
       engines takes one PDU per 24 cycles, so the queue covers write
       latencies up to about 190 cycles (170 ns), and a longer latency stalls
       the engine.
     - moderate
     - None in the block. The limit is stated for integration, which must
       confirm that the NoC's write latency stays below it.
     - ``+test=workload`` with responses after 40 to 80 cycles (run);
       ``+test=backpressure`` with 150-cycle responses (run)
   * - E
     - Each engine keeps up to 127 LIs (row S2). A legal PDU with 128 or more
       LIs is dropped, and an AM bearer stalls if the transmitting side never
       resegments it.
     - moderate
     - None. A larger store would cost 11 flops per LI in every engine. Such
       PDUs need SDUs of 72 bytes or less on average at the largest PDU size.
     - ``+test=review`` with 127 and 128 LIs (run)
   * - F
     - The reset handshake (row S5). If the ``clk_l2`` side cleared its write
       pointer at the start of its reset, the core side, not yet in reset,
       would see the pointer move back and read stale beats for a cycle or
       two.
     - serious
     - The ``clk_l2`` side stops, waits until it sees the core side's
       ingress reset through a two-flop synchroniser, then clears its write
       pointer, and runs again when the request has gone. The core side stays
       in ingress reset until it sees the ``clk_l2`` side run. The handshake
       then completes on its own after the pins rise, and the minimum reset
       lengths only cover the way of each request.
     - ``+test=reset_l2`` and ``+test=reset_both`` in each cycle of a beat's
       way into the core, checking that no beat reaches an engine twice (run)
   * - G
     - An engine whose PDU was not at the lower edge waited for a descriptor
       while the pool was at its reserve. Records leave in dispatch order, so
       the record of the lower-edge PDU dispatched after it never reached the
       reorder manager, the window never moved, and no descriptor was freed.
       Found as a deadlock by the Murphi message model.
     - serious
     - An engine never waits on the pool. The pool sends registered
       ``pool_low`` and ``pool_empty`` flags, and an engine that needs a
       descriptor while the pool is empty, or at its reserve for a PDU not at
       the lower edge, drops the PDU (release reason 1) and releases its
       pages.
     - Murphi message model (run); ``make model-faults``, an engine that
       waits (run); ``+test=capacity`` (run)
   * - H
     - The ``clk_l2`` reset state machine has three states in a 2-bit
       register. In the four-state simulation it could power up in the
       unused code, which skipped the pointer clear, so the write pointer
       kept its unknown power-up value after the first reset.
     - serious
     - Every state but wait and clear behaves as run, so the first reset
       request from any start passes through clear.
     - four-state runs of the simulator from an unknown start state (run);
       ``make four-state`` on the routed netlist (run), which found row K
   * - I
     - Context and directory macros upright. Laid on their side (row 11),
       their M4 pins lay on a horizontal edge inside the macro's own M4
       obstruction, and the router stopped at 922 violations, nearly all at
       those pins, with extraction refused for two opens and a short
       (route-r1). Upright beside the banks they leave the cells an L-shaped
       region along the west and south edges, and on the same netlist the
       routed wire grew by 20%.
     - moderate
     - The tables stand north-south in face-to-face pairs (MY west and R0
       east of each 16 um channel), backed onto the banks and flush with the
       north edge, and no two macros abut (1 um gaps, blocked for
       placement), since abutting rails and pins left uncounted spacing
       markers and a short (route-r2). The longer wire is accepted: the
       layout routes clean and meets setup and hold at both corners.
     - route-r3, no router violation, no unrouted net, extracted setup
       +11.9 ps at SS and hold +6.9 ps at FF (run); floorplan check in CI
       (run)
   * - J
     - Lower-edge streaming, which settles the second review's case "The
       64-descriptor reserve is too small for a lower-edge segment, so an AM
       bearer can block for good" (row S4). The context keeps the delivered
       offset of the lower-edge SN, and a segment that reaches it goes to
       PDCP at once without a directory entry, so an SDU can leave in parts
       from several segments. The reserve grows to 200 descriptors, the most
       that one PDU takes, and only engines use it. A segment whose mode
       lookup comes before the segment ahead of it has been delivered does
       not see the new offset, and is refused while the pool is at its
       reserve.
     - moderate
     - None needed for progress. The refused segment is sent again and then
       reaches the offset. A segment that leaves a gap is filed only above
       the reserve, and an engine asks for the reserve only for a page
       waiting for its index, so the reserve holds only pages on their way
       to PDCP and always drains.
     - ``+test=capacity`` and the directed case ``lower_edge_segments``
       (run)
   * - K
     - The ``clk_l2`` reset state register had no reset. In the four-state
       simulation of the routed netlist each of its bits fed back through
       its own next-state logic, so the state stayed unknown through the
       power-up reset, and ``pp_ready``, ``axi_awvalid``, ``axi_wvalid``,
       ``mac_ready`` and ``pdcp_valid`` were unknown after it. The RTL hid
       it, because a case on an unknown code takes its default branch.
     - serious
     - The synchronised ``rst_l2_n`` holds the state in wait. The pointer is
       still cleared once the reset has gone.
     - ``make four-state`` on the routed netlist (run);
       ``+test=reset_core``, ``+test=reset_l2`` and ``+test=reset_both``
       (run)
   * - L
     - Row A left a known loss: with the pool at its reserve, an in-sequence
       PDU that follows its predecessor within about 32 cycles does not see
       itself at the lower edge and is dropped, so a UM bearer loses data
       whenever the out-of-order backlog of other bearers fills the pool.
     - moderate
     - Release 1.1: a complete PDU whose SN is the next after a complete PDU
       of its bearer that may use the reserve, and that is among the last
       eight such PDUs in the follower table, may use the reserve. A PDU that
       takes a reserve descriptor is marked in its record, and the reorder
       manager drops a marked record unless it is at the lower edge.
     - ``+test=followers`` (run: fails on release 1.0 with 38 of 40
       in-sequence PDUs dropped, passes on 1.1); ``make model`` (run)
   * - M
     - Found by the message model with the follower rule. UM SN 20 takes the
       pool to its reserve and SN 0, at the lower edge, takes a reserve
       descriptor. SN 20's record pushes the window past SN 0, whose record
       then lies ahead of the new window and is filed, so the directory holds
       one page of the reserve. Release 1.0 has the same fault.
     - moderate
     - Every PDU that takes a reserve descriptor is marked, lower-edge PDUs
       included, so the late record is dropped (reason 1).
     - ``make model`` and ``make model-faults`` (fault ``edge_unmarked``)
       (run); the ``window_push`` case of ``+test=followers`` (run: SN 0 is
       released with reason 1 on 1.1, filed on 1.0)
   * - N
     - Found by ``+test=followers +variant=reset``. An index granted from the
       reserve stays at the head of an engine's index queue when an ingress
       reset cuts its PDU before a page takes it. The next PDU takes it
       without asking and is filed, so 1,849 pages were filed against a
       limit of 1,848. Release 1.0 has the same fault (12 of 12 seeds).
     - moderate
     - The engine flags a reserve index until its queue is empty or the pool
       leaves its reserve, and a PDU that runs while the flag is set is
       marked, so it is dropped unless it is at the lower edge.
     - ``+test=followers`` with its reset variant (run, passes on 1.1 over 8
       seeds)
   * - R1
     - One chain entry per engine, as first planned, is overwritten when the
       engine takes a lower-edge PDU of another bearer: A/10 in engine 0,
       then B/5 in engine 0, then A/11 is no follower and is refused,
       although A/10 is still in engine 0's record queue.
     - serious
     - A shared follower table of eight entries, written in turn, replaces
       the per-engine entries. Eight later reserve PDUs of other bearers
       between two PDUs of a bearer still break the chain, which is a stated
       limit of the specification.
     - the interleaved burst of ``+test=followers`` (run)
   * - R2
     - The first trial of the ECO stage hung new flops on clock leaves and
       scan links of registers up to 86 um away. A release scan net then
       drove a far SI pin (slew 380 ps), a clock leaf gained far loads
       (skew 35.6 ps), and a release path lost 38 ps of setup. The repair
       also shifted a release cell by one site.
     - serious
     - Each new flop is placed beside the register whose clock leaf and
       chain position it takes (at most two new flops a leaf), the tapped
       scan nets may be buffered, and any release cell that the repair moves
       or resizes is put back before routing.
     - ECO trial on the release database (run: skew 26.2 ps, hold +7.1 ps,
       no release cell moved); signoff-1-1 (run: frozen, placement, clocks,
       electrical and slack pass; parasitics failed on unescaped names, see
       that record)
   * - R3
     - A dropped PDU cleared its engine's chain entry even when a different
       PDU had written it.
     - moderate
     - Gone with the shared table: entries are never cleared by a drop, and
       a stale entry only makes a later PDU a follower that is dropped when
       late.
     - ``make model`` (run)
   * - R4
     - The reserve flag of the index queue could stay set after the pool
       left its reserve while a page took the flagged index, and mark a
       later PDU that took no reserve descriptor.
     - moderate
     - The flag is cleared whenever the pool is above its reserve.
     - ``+test=followers`` (run)
   * - R5
     - A marked lower-edge PDU whose edge has moved on (a duplicate copy, or
       a UM timer) is counted as dropped (reason 1), where release 1.0
       counted a duplicate or a PDU outside the window.
     - moderate
     - Accepted and stated in the specification. Keeping the old counts
       would need the window comparison at R3, on a critical path.
     - ``+test=followers`` duplicate variant (run)
   * - R6
     - The ECO adds its flops to the chains of the registers beside them, so
       the 15 ``clk_core`` chains are no longer balanced within one flop.
     - minor
     - Accepted: the new flops go to the nearest few chains with the fewest
       additions. The chain table gives each length, and the shift test uses
       it.
     - ``make eco-checks`` (scan shift of the ECO netlist, run)
   * - R7
     - The ECO plan gave a wrong flop count and no trial figures.
     - minor
     - Corrected in *Gallinule-RLC release 1.1 ECO*.
     - none needed
   * - G1
     - The bench derives the ``clk_l2`` period from ``+period_ns`` (twice the
       core period, slightly off). At the grade's 0.8138 ns ``clk_l2`` would
       run at 613.7 MHz against 552.96 MHz, fail the sign-off clock items of
       the bench and the power run, and feed the engines about 10% more
       beats per core cycle than the grade sees.
     - serious
     - The grade's bench patch (``fast/tb.patch``) has the block's bench and
       the four-state bench take the ``clk_l2`` period from
       ``+l2_period_ns``, whose default keeps the ratio of releases 1.0 and
       1.1. Every run of the grade passes 1.8084 ns, and the workload and
       reset bounds are derived again at that ratio.
     - sign-off's bench check on the grade (runs fast-1 and signoff-2-0-1:
       17 of 17, 6.67 cycles per PDU)
   * - G2
     - The plan forbade any extra cycle in both architectural loops, while
       the requirements allow the window update up to 4 cycles.
     - serious
     - The grade may take up to 4 cycles. It keeps the 2 of releases 1.0
       and 1.1 with the same forwarding, stated in the grade's section.
     - back-to-back cases of the bench on the grade's RTL
       (``duplicates_back_to_back``, ``modes_interleaved``; run fast-1)
   * - G6
     - A crossing bound of 0.81 ns lies within 4 ps of the 813.8 ps period,
       less than the launch skew that ``-ignore_clock_latency`` leaves out,
       so a Gray pointer of ``clk_core`` could change twice in flight.
     - minor
     - Every bound at most 750 ps: the resets and ``scan_in`` at 750 ps, the
       crossings at 600 ps.
     - sign-off's sdc and constrained checks (run signoff-2-0-1: 24 of 24,
       19 of 19)
   * - G7
     - The minimum reset length of 12 core cycles is 9.77 ns at 813.8 ps,
       so the margin against the derived bound shrinks.
     - minor
     - The grade's section restates each reset's bound and margin, with the
       750 ps bound on the pins and the 600 ps bound on the crossings: 9.40
       ns, a margin of 0.37 ns.
     - ``reset_core``, ``reset_l2`` and ``reset_both`` at the grade's clocks
       (run fast-1)
   * - V1
     - The grade's section said that every timer starts and expires one
       ``clk_core`` cycle later than in release 1.1. A UM bearer with
       t-Reordering of 1 ms whose record is in R3 one edge after the sampled
       tick takes the count from before the tick in the grade and from after
       it in release 1.1, so the grade delivers the waiting SN in that tick's
       round and release 1.1 a tick later.
     - minor
     - Restated: the grade behaves as release 1.1 does when ``ms_tick``
       comes one cycle later, so such a timer expires one tick sooner, within
       the t-1 to t ms of t-Reordering. The interface rules hold.
     - a two-manager simulation of the case made by the review (run);
       ``make fast-timer-edge``, the tick swept from four cycles before to
       four after the R3 cycle of a record that starts t-Reordering (UM
       5-bit, UM 10-bit and AM at 1 and 2 ms) on release 1.1's and the
       grade's reorder manager: at every offset the grade expires as
       release 1.1 does one cycle later, and at the case's offset one tick
       sooner (run)
   * - V2
     - The reset copies and ``core_reset_q`` sample the asynchronously
       rising output of the reset synchroniser independently, so in silicon
       they may resolve one edge apart. For one cycle ``pdcp_valid`` may
       still offer its beat while delivery is in reset, or the write master's
       ports go quiet a cycle before the core.
     - minor
     - Accepted and stated in the grade's section: from the second edge the
       three agree, the ports are low from the second edge as the interface
       requires, and the partners share the reset pin. Gating each port with
       ``core_reset_q`` as well would bring back the path that the copies
       remove.
     - none: a zero-delay simulation cannot reach it
   * - V3
     - The grade's class table added up to 414 of the trial's 445 failing
       endpoints. The 17 ``axi_wdata`` registers to their ports, whose
       budget is about 265 ps, stood under "others" with 616 ps.
     - minor
     - Rows added for the output registers, the pool macro paths and the
       clock gate enables.
     - ``make fast-paths`` on the trial (run fast-trial-1)
   * - V4
     - The budget of macro read data to R3 (376 ps) subtracted the flop's
       clock-to-output as well as the read that replaces it.
     - minor
     - 449 ps, derived as in "Timing budget".
     - none needed
   * - V5
     - The engine row quoted engine 1's ``so_end`` slack (+21.4 ps), where
       engine 0's is the worst (+12.0 ps).
     - minor
     - Corrected.
     - ``make fast-paths`` after the tree (run fast-1)
   * - P1
     - With one cluster for each unit, centred on the median of its
       registers, the reorder manager's R3 registers stood 75 to 93 um from
       the nearest spares, and the first form of the trial change missed
       setup by 121 ps.
     - serious
     - 48 clusters spread by k-medians over each unit's registers: 95% of
       every unit's registers lie within 45 um of a cluster (see "Reach").
     - trial change (run spare-trial-1)
   * - P2
     - Spare flops of the ingress cluster alternated between the clocks. Two
       ``clk_l2`` flops in a cluster among ``clk_core`` logic took a leaf of
       their own and widened the ``clk_l2`` spread from 4.8 to 14.4 ps.
     - moderate
     - A cluster's flops take the clock of the register that anchors it, and
       the ingress write side has a cluster of its own.
     - ``make spare-spare-checks`` (every spare flop on a register leaf),
       final clock figures (run spare-1)
   * - Q1
     - A change that takes a ``clk_l2`` value one cycle later
       (``u_ingress_front.write_pointer[3]``) was mapped onto a spare flop
       7.7 um away on the ``clk_core`` tree. Nothing refused the crossing,
       and the 600 ps bound between the clocks let it pass timing. 187 of the
       306 ``clk_l2`` registers lie nearer a ``clk_core`` spare flop.
     - serious
     - The stage takes a spare flop only from the clock of the registers
       that its cells connect, and refuses a change whose cells connect
       registers of both clocks.
     - ``make spare-change-tests``: the same change takes a ``clk_l2`` flop,
       and a gate between the clocks is refused
   * - Q2
     - A spare flop that takes the value of the register beside it
       (``g_engine[0].u_engine.descriptor_write_data[89]``, behind a clock
       gate) missed hold by 13.7 ps at FF in both modes, and the stage did
       not fail on it. 73 of the 192 spare flops would miss hold so against
       their earliest-clocked neighbour within 10 um.
     - moderate
     - The stage times the changed layout and fails on negative setup or
       hold. Such a change puts spare gates in front of D, since no delay
       cell can be added in metal. Stated in "Metal-only changes".
     - ``make spare-change-tests``: the change fails on hold (-13.3 ps)
   * - Q3
     - 18,198 of the 23,377 registers are behind clock gates, whose enables
       are logic. A spare flop that must hold with such a register needs the
       gate's enable as its select, which the change could not name.
     - moderate
     - A source ``enable:REGISTER`` takes the enable net of the clock gate in
       front of the register.
     - ``make spare-change-tests``: a held value of
       ``record_entries[0][40]`` takes its gate's enable
   * - Q4
     - "Reach" gave about 50 ps for a gate 40 um away and 140 ps at 100 um.
       Measured, a select cost 62 ps at 42 um and 169 ps at 74 um, and the
       trial's repeater with 78 um of wire and a NAND2 took 106 ps.
     - minor
     - "Reach" gives the measured figures.
     - trial change (run spare-trial-1)
   * - Q5
     - The kit has no antenna rules and no diode cell, and the stage did not
       report its new wires. The trial's repeater net runs 78 um, most of it
       on M7, into a gate input.
     - minor
     - The stage reports the length and layers of every rerouted net, and
       the specification states that antennas on new wires are not judged.
     - ``reports/change_wires.txt`` of the stage (run spare-trial-1)
   * - Q6
     - The reach table named a run that had no record, "Test" gave release
       1.0's shift length (3,114 cycles) where release 2.1 needs 3,164, and
       the trial's description named an earlier form of the change.
     - minor
     - Corrected.
     - none needed
   * - W1
     - An AM PDU with P that starts a walk (SN 0 after held SNs 1 and 2) sent its
       status beat with VR(R) 1 and VR(MS) 1, before the walk's page beats,
       and VR(MS) 3 where 4 was due after an expiry.
     - serious
     - The poll is carried by the walk and the status beat is built by its last
       step, with the state after the walk.
     - ``+cases=poll_after_walk`` (run rules-1)
   * - W2
     - An AM PDU with P that found both ways of its directory set taken was
       dropped and still sent a status beat.
     - moderate
     - The poll is cleared in both full-set drops.
     - ``+cases=poll_full_set_drop`` (run rules-1)
   * - W3
     - An AM segment with SO + L over 9,600 was filed (SO 9,500 with 101
       bytes), or taken as a duplicate with SO 32,767, since only the PDU's
       own length was checked and the end wrapped in 15 bits.
     - serious
     - The engine drops such a segment from its header, before its first page
       when it can, else while its pages are written (reason 1).
     - ``+cases=segment_end_limit`` (run rules-1)
   * - W4
     - Set up with mode byte 3 was accepted and cleared an AM bearer, and
       mode bytes above 3 set up a mode from their two low bits.
     - moderate
     - Every mode byte above 2 is carried as 3, which set up refuses with
       status 2 and no change.
     - ``+cases=setup_mode_check`` (run rules-1)
   * - W5
     - Under a steady load of segments or in-sequence UM PDUs the round of
       timer checks got no issue slot: an expiry due at the tick came 154 us
       later, or not in 400,000 cycles.
     - serious
     - A timer record goes ahead of other records once the round falls behind
       two slots in five, also while the segment path is busy.
     - ``+cases=timer_round_under_load`` (run rules-1)
   * - W6
     - Bytes held from offset 0 of an AM SN waited when the lower edge moved
       onto the SN by a walk or the fast path, until another PDU of the SN
       arrived.
     - moderate
     - The walk step that reaches such an SN streams its range from offset 0
       before the walk goes on.
     - ``+cases=lower_edge_held_range`` (run rules-1)
   * - W7
     - AM re-establishment released an SDU held whole in a segment of an
       incomplete SN.
     - moderate
     - The re-establishment walk streams each held range of an incomplete SN
       and releases only the pieces of SDUs that cannot be completed.
     - ``+cases=reestablish_whole_sdus`` (run rules-1)
   * - W8
     - A UM bearer whose directory sets were taken by two other bearers lost
       every PDU off its edge without moving its window, lapped its SN space
       and delivered data 32 SNs old after new, joining SDUs of two laps.
     - serious
     - A UM PDU refused a directory entry or descriptors still moves the window
       as a lost SN.
     - ``+cases=um_refused_window``; ``+test=followers``,
       case window_push (run rules-1)
