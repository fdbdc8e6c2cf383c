fast-trial-1: release 1.1 at 813.8 ps
======================================

The patched RTL of release 1.1 was synthesised with ``clk_core`` at 813.8 ps
and placed on a copy of the release floorplan, with scan flops, clock gates,
5% OCV and the 27 ps setup uncertainty in, then taken through the clock tree.
Nothing of the grade's own was applied: no RTL change, the release's synthesis
effort, no free map region, the release flow's settings.

::

  make FAST_BUILD=build/fast_trial FAST_RTL_PATCH= FAST_SYNTH_EFFORT= fast-synth
  make FLOW_BUILD=build/fast_trial/flow NETLIST=build/fast_trial/synth/rlc_ul.v \
    SDC_FILE=fast/constraints/func.sdc FLOW_THREADS=8 cts
  make FAST_BUILD=build/fast_trial fast-paths FAST_PATHS_STAGE=3_place
  make FAST_BUILD=build/fast_trial fast-paths FAST_PATHS_STAGE=4_cts

Synthesis gave 75,035 cells with 23,380 registers and missed the clock by 43
ps by its own estimate. Its worst path ran from the core reset register
``u_reset_control.core_reset_q`` to ``pdcp_valid``: the one register that
resets the whole core also gates the valid and ready outputs, so its large
buffer tree stands between a flop and four output ports. A path missed by so
much relaxes the whole clock in synthesis, so every other cone was built for
a longer period than 813.8 ps.

=================== ============== ============== ==========================
Stage               Worst (ps)     TNS (ps)       Endpoints under 0 ps
=================== ============== ============== ==========================
synthesis estimate  -42.8          not given      not given
placement           -22.1          -323           32
clock tree          -65.8          -9,337         445
=================== ============== ============== ==========================

After the clock tree the repair stopped early, since the miss was over 4% of
the period. The 445 failing endpoints after the tree, by the unit of the
endpoint and path class:

======================== ============================ ===== =========
Unit of the endpoint     Class                        Count Worst (ps)
======================== ============================ ===== =========
u_delivery               port pdcp_* to register      133   -65.8
u_descriptor_pool        register to register         26    -50.2
g_engine[*]              register to register         65    -49.8
u_reorder_manager        port ms_* to register        10    -45.6
u_reorder_manager        register to register         26    -40.5
u_axi_write_master       port axi_* to register       141   -32.9
u_reorder_manager        macro to register            4     -30.4
clock gates (2)          register to gate             2     -17.6
ports                    register to port axi_*       17    -16.2
u_descriptor_pool        macro to macro               10    -13.8
u_descriptor_pool        register to macro            2     -9.4
u_descriptor_pool        macro to register            8     -8.3
u_axi_write_master       register to register         1     -0.3
======================== ============================ ===== =========

::

  slack histogram (ps), the 445 failing endpoints after the tree
     -70 to    -60      8  ########
     -60 to    -50      3  ###
     -50 to    -40     44  ############################################
     -40 to    -30     80  ############################################################
     -30 to    -20     75  ############################################################
     -20 to    -10     93  ############################################################
     -10 to      0    142  ############################################################

Reading the paths:

- ``pdcp_ready`` to ``u_delivery.out_data``: the ready input selects the
  next beat of all 128 data bits. Synthesis, under the relaxed clock, merged
  the ring's read multiplexer behind that select (an OA332 of 73 ps after a
  four-stage buffer chain). The input is launched at the mean clock arrival
  with the late derate, while the capturing flops' clock comes early, which
  costs a port path about 45 ps behind the tree.
- Free map to ``candidate_row`` in the descriptor pool: the 2,048 map
  registers spread along the channels between the pool banks (x 142 to 257
  um, y 43 to 221 um), and the worst search path has two long-wire buffers
  of 42 and 62 ps. The release placed the same map in the north-west corner,
  so where it lands is left to chance.
- Engines: 12 to 15-bit sums and differences (``so_end``, the record
  distance to ``response_count``) built as ripple chains of full adders of
  35 to 50 ps a stage.
- ``ms_tick`` to the timer scan (``now``, ``scan_active``): a port on the
  north edge with 500 ps outside, whose logic went through seven cells.
- Reorder manager: the R3 window and job decision, 22 cells deep.
- ``axi_wready`` to ``axi_wdata``: the same pattern as ``pdcp_ready``, with
  the W skid's select.

Not checked here: routing, extracted timing and hold; the trial stops after
the clock tree, where the repair had given up.
