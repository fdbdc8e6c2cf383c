link-path-1: the descriptor chain's link path on the final layouts
==================================================================

Delivery reads a chain at one descriptor per cycle: the next link in a
bank's read data reaches the bank address inputs in the same cycle, and the
macro's input register is the pipeline register (the design review's row
3). ``make link-path`` (``flow/link_path.tcl``) times every path from the
read data of the eight descriptor banks (1,024 pins) to their address inputs
(64 pins) on the final layout, in ``func`` at the slow corner with the
flow's extracted parasitics and the layout's own constraints, and writes the
worst slack to ``reports/link_path.txt``. It fails when no such path exists.

The run used two threads on the layouts of the build folder: release 1.0's
final DEF (MD5 4b91e03c), release 1.1's ECO DEF (MD5 c282f1cb) and the
grade's final DEF of run fast-3 (MD5 40fdf8df). Each took about 23 s.

=========== ============ ================= ====================
Layout      Period (ps)  Link path (ps)    Worst in ``func``
=========== ============ ================= ====================
1.0         904.2        +65.8             +24.1
1.1         904.2        +65.6             +14.7
2.0         813.8        +40.3             +16.0
=========== ============ ================= ====================

Lines of the grade's path::

    309.8  309.8   clock network delay (propagated)
    239.8  549.6 v u_descriptor_pool.g_bank[6].u_bank.u_macro/rd_out[49] (fakeram_256x128)
     95.8  985.4 ^ _111935_/Y (AO332x1_ASAP7_75t_L)
      0.6  986.0 ^ u_descriptor_pool.g_bank[1].u_bank.u_macro/addr_in[6] (fakeram_256x128)
    -50.0 1026.3   library setup time
           40.3   slack (MET)

The macro read takes 240 ps of the path, and eleven cells the 436 ps
after it. The worst figures in ``func`` are the flow's own, with both
corners of the mode loaded; sign-off's are in the records of the releases.
Placed timing of the path, which the review first named, was not read.
