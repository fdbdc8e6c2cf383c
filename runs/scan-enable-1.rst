scan-enable-1: the scan_en tree in shift
========================================

Both modes hold ``scan_en`` constant by case analysis (0 in ``func``, 1 in
``shift``), so no run before this one timed its buffer tree. The tree decides
how early the tester must change ``scan_en`` before a capture cycle.

``make scan-enable-arrival`` ran ``flow/scan_enable_arrival.tcl`` with four
threads on the final layout of the build folder, which was built from commit
d7c1e10 and equals the layout of release 1.0 (commit d1558e1, run ci-7). The
script reads the database, the extracted SPEF and the ``shift`` constraints as
they stand, at the slow corner alone (one scene on the SS libraries), and then
lifts the case analysis on ``scan_en`` with ``unset_case_analysis``. A
stripped copy of the constraints was not used, because the port budgets pick
their reference register while the case is in place. Every SE pin of an SDFH
cell is then timed from the ``scan_en`` port on ``scan_clk``, rising and
falling. The run took 11 s.

Lines of ``reports/scan_enable_arrival.txt``::

    se_pins 23179
    se_pins_reached 23179
    scan_en_input_delay_ps 2500.00
    latest_arrival_ps 4959.02 g_engine[0].u_engine.pointers[0][29]$_DFFE_PP_/SE
    latest_tree_delay_ps 2111.28
    largest_se_setup_ps 72.38 u_reorder_manager.u_job_fifo.entries[2][24]$_DFFE_PP_/SE
    worst_slack_scan_clk_ps 5228.31 g_engine[0].u_engine.pointers[0][29]$_DFFE_PP_/SE
    margin_clk_core_ps -3867.49

and of the latest path::

    347.74 ^ g_engine[0].u_engine.lengths[25][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   2847.74 ^ input external delay
   2900.06 ^ scan_en (in)
   4959.02 ^ g_engine[0].u_engine.pointers[0][29]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
  10187.33   data required time
   5228.31   slack (MET)

The input delay counts from the reference register's clock arrival (347.7
ps), as every port budget does. From the port, the tree takes 2,111.3 ps
through 23 buffers and inverters, all but one of them inserted by repair. In a capture cycle
``test_mode`` stays 1 and ``scan_clk`` clocks the capture, so the 10 ns
figure applies. The tester may change ``scan_en`` up to 7.73 ns after a
``scan_clk`` edge, that is 2.27 ns before the capture edge. Against the
``clk_core`` period the same path would miss by 3,867.5 ps, and the tree alone
takes more than two ``clk_core`` periods.

================================== ==================== ====================
Figure                             Before (sign-off)    scan-enable-1
================================== ==================== ====================
``scan_en`` tree timed             no, constant in both yes, ``shift``, SS
                                   modes
SE pins reached from ``scan_en``   not timed            23,179 of 23,179
Latest arrival at an SE pin        not timed            4,959.0 ps
Largest SE setup                   not timed            72.4 ps
Slack at 10 ns (``scan_clk``)      not timed            +5,228.3 ps
Slack at 904.2 ps (``clk_core``)   not timed            -3,867.5 ps
================================== ==================== ====================

The script was seen to fail on two bad inputs, each with a nonzero exit and
no report. With the scan flops taken out of a copy of the database it stopped
with "no SE pin of a scan flop in the layout", and the make target then failed
on its report test. With ``scan_en`` left out of the tester inputs of a copy of
the ``shift`` constraints it stopped with "no path from scan_en reaches an SE
pin".

Not checked: hold on the tree at the fast corner, the clock gates' test enables
and the macro wrappers' enables that ``scan_en`` also drives, and the capture
paths themselves, which no mode times.
