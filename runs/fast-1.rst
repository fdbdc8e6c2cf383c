fast-1: the 1228.8 MHz grade to GDS
====================================

From the trial (run fast-trial-1) the grade was built in steps, each judged
at placement and after the clock tree, with ``clk_core`` at 813.8 ps, scan,
clock gates, OCV and uncertainty in. Slacks below are the flow's own at SS
(estimated wires before routing, extracted after), hold at FF. The steps were
run in build folders of their own with the synthesised netlist and flow of
their row; fast-1 is ``make fast-final`` at commit 20a1943, fast-2 ``make
fast-gds`` at commit ae6fd85 and fast-3 the ECO and final stages of commit
b81937e on fast-2's routed database, eight threads (pinned in
``fast/fast.mk``).

========== ================================================ ========== ============= =============== =========
Step       Change                                           Placed     After the     Routed, final   Hold
                                                            (ps)       tree (ps)     (ps)            (ps)
========== ================================================ ========== ============= =============== =========
trial      release 1.1 at 813.8 ps, release floorplan       -22.1      -65.8         not run         not run
t3         copies of the core reset for the port gates;     +7.8       -37.5         not run         not run
           synthesis at high effort, which now meets the
           clock by its estimate (+4 ps, 72,152 cells)
t4         ``ms_tick`` registered                           -122.5     -49.5         not run         +3.5
t5         allocation region, registers alone               +13.7      +8.2          global route    +5.3
                                                                                     failed
t5b        region with logic that half its nets reach       -155.6     not run       not run         not run
t6         region with the logic it encloses (9,809 cells)  +26.9      +9.5          +14.7           +3.8
t7         as t6, region above the FIFOs                    +26.1      +1.6          not run         not run
pins       as t6, with release 1.1's pins                   +20.7      +1.0          +4.1            +3.5
fast-1     as pins, the tree without skew on purpose        +20.7      +1.3          +7.9            +4.3
fast-2     as fast-1, every port keeps a buffer of its own  +29.0      +5.7          +16.3           +6.9
fast-3     as fast-2, the ECO stage's clock spread pass     +29.0      +5.7          +16.0           +6.9
========== ================================================ ========== ============= =============== =========

Causes and fixes, in order:

- Synthesis at 813.8 ps took its worst path, the core reset register
  through the valid gates to the output ports, as a miss of 43 ps, and then
  built the whole clock for a longer period. With a copy of the reset
  register for each group of port gates it met its estimate, and every later
  figure gained.
- ``ms_tick`` reached the timer scan through seven cells from the north
  edge, with 206 ps left after the tree. It is registered at the port.
- With the tick change the placement drew the free map into the channels
  between the banks (bank 1's map spread from x 144 to 254 um), and its
  search path missed by 122 ps. The free map and the pool's allocation state
  got a region in the north-west corner. The region keeps other cells out,
  so with its registers alone the map's logic stood outside and 4,534 nets
  crossed its edge, which global routing could not carry (t5). Taking in
  every cell that had half its nets in the region pulled in logic of the
  segment unit and the bank address path (t5b). The region now takes the
  cells whose inputs all come from it or whose outputs all go into it (t6).
- A region in the middle of the west band, above the FIFOs, placed as well
  but kept less after the tree (t7), so the north-west corner stays.
- The pin placer orders the pins by the netlist it is given, and moved 828
  of the 839 signal pins of release 1.1. The grade takes them from a table
  written from release 1.0's final DEF (``fast/flow/release_pins.txt``), so
  its pins equal those of releases 1.0 and 1.1 shape for shape. This cost 9
  ps after the tree and 10 ps at the end (t6 against the row pins).
- With those pins the clock tree builder spent skew on timing: 52.7 ps at
  the tree against its limit of 30 ps, which it counts apart from skew on
  purpose, and 39.9 ps of spread over the clock pins at the end, the free map
  registers in the north-west corner 26 ps after the mean. The project's
  final check holds the spread to 30 ps. Built with a limit of 0, the tree
  takes no skew on purpose and repair leaves it as built. The leaf sizing of
  the ECO stage then took the spread from 37.0 to 29.8 ps. Trees built with
  other options on the same placement spread wider after the tree (smaller
  sink clusters 55.8 ps, a shorter buffer distance 53.5 ps, the tree built
  without timing 71.7 ps, against 48.2 ps), and so did the allocation region
  south of the middle (95.6 ps) or above the FIFOs (129.9 ps). The ECO stage
  can now also size a whole branch that lies outside the window; on fast-1 it
  found none.
- The sign-off command's electrical check failed on fast-1 (run
  signoff-2-0-1): the repair of the critical ``pdcp_ready`` path had taken
  out the port's buffer and hung two gates straight on the port. With
  ``set_opt_config -keep_port_buffers 1`` every port keeps its buffer
  (fast-2), and ``pdcp_ready`` drives only its BUFx6f. The placement
  changed with it: setup and hold improved, but the ``clk_core`` spread came
  out at 30.9 ps (insertion 290.4 ps), 0.9 ps over the 30 ps that the final
  check allows. The latest pins are macro clock pins behind the twins of
  their leaf buffers (304.7 ps), the earliest a leaf of 19 registers (273.8
  ps). Leaf sizing in six sizes and two passes made it 33.7 ps, because a
  resized leaf moves its siblings, and is not used.
- fast-3 adds a spread pass to the ECO stage, after the leaf sizing. Each
  step takes the group of the earliest or the latest pin and tries its
  buffer, then up to three buffers above it, in the clock buffers of both
  flavours (the slower one holds an early group back by about 5 ps) and, for
  groups of one or two pins, in smaller sizes; a change stays where the
  whole spread narrows, or where it stays as wide and the group leaves the
  end. A first version allowed wider masters: a root buffer of a gated
  branch then moved 13 um in legalisation, and the rerouted wires put its
  eight registers 30 ps later (final spread 28.8 ps against 19.7 ps at the
  step). Masters are now no wider than the buffer they replace, which keeps
  its place (largest move 7 um). The pass made 200 changes, every one at the
  early end, and took the spread from 30.6 to 19.7 ps at the step and to
  20.1 ps in the final stage. The macro clock pins at 304.7 ps stay the
  latest: in an earlier version of the pass no listed size of the latest
  macro's twin or of the buffer above it made that pin earlier.
  The largest clock pin slew at SS is unchanged (60.4 ps, a free map
  register), and the final DEF's MD5 is 40fdf8df.

Lines of ``build/fast/flow/reports/final_summary.txt`` and
``clock_summary.txt`` of fast-1, fast-2 and fast-3::

    setup_slack_ps 7.94
    hold_slack_ps 4.29
    clock_clk_core_pins 23082
    clock_clk_core_insertion_ps 279.3
    clock_clk_core_skew_ps 29.8

    setup_slack_ps 16.32
    hold_slack_ps 6.85
    clock_clk_core_pins 23082
    clock_clk_core_insertion_ps 290.4
    clock_clk_core_skew_ps 30.9

    setup_slack_ps 15.97
    hold_slack_ps 6.85
    clock_clk_core_pins 23082
    clock_clk_core_insertion_ps 291.7
    clock_clk_core_skew_ps 20.1

The sign-off command's slack, clocks and electrical checks passed on t6
(setup +16.7 ps at SS in ``func``, hold +3.9 ps at FF), and its slack check
on the row pins (setup +13.9 ps, hold +3.3 ps).

Other results on the grade's RTL and the layout of t6, whose netlist is the
same as fast-1's synthesis:

================================================ ===============================
Check                                            Result
================================================ ===============================
sign-off bench, 17 runs at 0.8138 and 1.8084 ns  PASS, 6.67 cycles per PDU
                                                 (6,404 cycles, 960 PDUs)
``make fast-unit-benches``                       PASS: pool with delivery 63,887
                                                 checks, reorder manager 76
                                                 cases, reset copies equal to
                                                 the core reset over 400 resets;
                                                 with the tick register never
                                                 set, 3 errors (FAIL), with a
                                                 copy a cycle late, 470 (FAIL)
``make fast-equivalence-synthesis``              EQUIVALENT
``make fast-equivalence`` (t6 final netlist)     EQUIVALENT
``make fast-gate-runs`` (t6)                     scan shift of 16 chains and the
                                                 four-state run PASS
``make fast-view-checks`` (t6)                   PASS, Liberty within 1.4 ps
                                                 setup and 2.7 ps hold
================================================ ===============================

Not run on fast-1 here: the sign-off command in full, the grade's pin
comparison with release 1.1's LEF (on t6 it listed the 828 moved pins, which
led to the pin table), and the views. ``make signoff-fast`` runs them.
