release-2.0: the release run on commit b81937e
==============================================

Release 2.0 of ``rlc_ul``, the 1228.8 MHz grade of release 1.1, is commit
b81937e of main. Releases are named by their commit, and the repository
carries no tags. A clean clone of it, with an empty build folder and an
empty HOME, ran two steps in a row; CI of the same commit (run ci-14) ran
beside the first step's project steps for their first 34 minutes. Beside
the sign-off calls ran only a one-thread timing probe of about a minute on
another checkout, during the release call.

======================================================= ====== ========== ========
Step                                                    Exit   Time       Memory
======================================================= ====== ========== ========
``make signoff-fast`` (run signoff-2-0-2)               0      3 h 01     15.4 GB
``signoff run signoff/rlc_ul_fast.toml --release``      0      45 min     16.7 GB
======================================================= ====== ========== ========

The verdict lines of the two sign-off calls::

    make signoff-fast:  SIGNOFF PASS rlc_ul_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:          SIGNOFF PASS rlc_ul_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release call applies the release bars, under which an open item fails,
and its record check compared the 18 figures of ``rlc_ul_fast`` with
``runs/signoff.csv`` as the first call had written it (20 of 20 items pass).
Of the 104 figures in the two calls' reports, all are equal but the RTL
simulation time (13.7 s and 12.5 s). The release 1.0 DEF built by the first
step equals the release-1.0 DEF byte for byte, the ECO DEF the release-1.1
one, and the grade's final DEF that of run fast-3 (MD5 40fdf8df).

Views of release 2.0
--------------------

``make signoff-fast`` wrote the grade's views from its final layout
(``build/fast/flow``) into ``build/fast/views``, with each Liberty view in a
session of its own corner, read each back (``make fast-view-checks``) and
compared the LEF's pins with release 1.1's (``make fast-lef-pins``).

================================ =============================================
Check                            Result
================================ =============================================
GDS                              one top cell, ``rlc_ul``, in the final GDS
                                 and in the view
LEF                              277.884 x 222.75 um, equal to the die; 839
                                 signal pins equal the netlist's ports by
                                 name and direction; 278 west, 391 east, 131
                                 north and 39 south, each on its edge;
                                 ``VDD`` and ``VSS`` with 26 shapes each on
                                 M7; obstructions on M1 to M7; nothing above
                                 M7
LEF against release 1.1          841 pins (2 supply) and 891 shapes, every
                                 pin shape and the size equal
Liberty against the block        largest difference, model less block: setup
                                 +1.42 ps (SS), hold -0.44 ps (FF), within
                                 10 ps
SDC, func and shift              read to the end on the final netlist with
                                 the SPEF, every object found, no endpoint
                                 unconstrained
Netlists, SPEF                   ``rlc_ul.v``, ``rlc_ul_physical.v``,
                                 ``rlc_ul_max.spef``, ``rlc_ul_min.spef``
================================ =============================================

The build reproduced releases 1.0 and 1.1 byte for byte (final DEF MD5
4b91e03c and ECO DEF c282f1cb) before the grade; ``make signoff`` (1.1) and
``make signoff-1.0`` were not run here and stay as recorded in
signoff-1-2, release-1.1, signoff-3 and release-1.0.

Figures of release 2.0 are in run signoff-2-0-2 and in the README's targets
table.
