macro-slew-1: clock slew at the macros' clock pins
==================================================

Clock slew is limited to 60 ps at the clock pins. Sign-off's clock check
judges it at TT over 23,383 of the 23,400 clock pins that it counts
(signoff-2-0-2: 58.2 ps at ``u_descriptor_pool.free_map[5][203]``), and
its report does not name the pins it leaves out. The design review's row 11
asked for the slew at every macro clock pin of the final layout, so
``make final-checks`` now reads those pins on their own.

``flow/macro_clock_slew.tcl`` reads the final database and its extracted
SPEF with the typical (TT) libraries of both thresholds and the macros' one
view, and the functional constraints of the layout. It writes the slew of
each clock pin of every block instance (``clk`` of the tables and banks,
``wclk`` and ``rclk`` of the five ingress FIFOs, 22 pins on 17 macros), and
``scripts/check_macro_clock_slew.py`` holds each to 60 ps and the count to
22. ``make final-check-tests`` runs it on five planted reports (one pin at
60.5 ps, one pin missing, one without a value, an unparsed line, an empty
report), and each fails.

The run used two threads on the layouts of the build folder: release 1.0's
final DEF (MD5 4b91e03c, as released), release 1.1's ECO DEF (MD5
c282f1cb) and the grade's final DEF of run fast-3 (MD5 40fdf8df). Each
took about a minute.

=========== ======= ================================= =================================
Layout      Pins    Lowest (ps)                       Highest (ps)
=========== ======= ================================= =================================
1.0         22      15.9 ``g_fifo[4]`` ``wclk``       18.5 ``u_way0`` ``clk``
1.1         22      15.9 ``g_fifo[4]`` ``wclk``       18.5 ``u_way0`` ``clk``
2.0         22      15.3 ``g_fifo[3]`` ``wclk``       18.5 ``g_fifo[1]`` ``rclk``
=========== ======= ================================= =================================

Every macro clock pin is driven by a copy of its nearest leaf buffer placed
at the pin (the specification's clock tree section), so these slews are
well under the limit. The shift mode, whose ``scan_clk`` drives the same
trees, and the slow and fast corners were not read.
