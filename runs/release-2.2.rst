release-2.2: the release run on commit e106137
==============================================

Release 2.2 of ``rlc_ul``, the 1228.8 MHz grade with the receive-rule
mends, is commit e106137 of main, whose sources, scripts and settings are
those of commit 81de491 (the commits between them change the README, the
integration notes and the run records, and add release 2.2's rows to
``runs/signoff.csv``). Releases are named by their commit, and the
repository carries no tags.

``signoff run signoff/rlc_ul_rules.toml --release -j 8`` ran on a clean
clone of e106137 whose build folder was that of run signoff-2-2-2 (the
output of ``make signoff-rules`` on a clean clone of 81de491), from 15:58
to 17:32 on 2026-12-29 (93 minutes, exit 0). Nothing else ran on the
machine. Its memory was not measured.

The verdict lines of the two sign-off calls::

    make signoff-rules:  SIGNOFF PASS rlc_ul_rules: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:           SIGNOFF PASS rlc_ul_rules: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release call applies the release bars, under which an open item fails,
and its record check compared the 18 figures of ``rlc_ul_rules`` with
``runs/signoff.csv`` (20 of 20 items pass). Of the 104 figures in the two
calls' reports, all are equal but two:

=============================== ================== ==================
Figure                          signoff-2-2-2      release-2.2
=============================== ================== ==================
mutants, all                    27 of 30 (90.0%)   26 of 30 (86.7%)
RTL simulation time             14.7 s             14.3 s
=============================== ================== ==================

Mutant 19 (``u_segment.kept_count[0]`` stuck at 0 in ``kept_count >= 3``
of ``reorder_segment.sv``) was proved equivalent in run signoff-2-2-2 by
its sequential proof (property proved after 25 s); in this call the same
proof ended without a result, and the command counted the mutant as a
survivor. The mutants item passed in both, against its bar of 85%; the
control draw is 19 of 20 in both. The survivors of this call are 3, 12,
19, 31 and 103.

Views of release 2.2
--------------------

``make signoff-rules`` wrote the views of release 2.2 from its final
layout into ``build/rules/views``, each Liberty view in a session of its
own corner, read each back (``make rules-view-checks``) and compared the
LEF's pins with release 2.1's (``make rules-lef-pins``).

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
LEF against release 2.1          841 pins (2 supply) and 891 shapes, every
                                 pin shape and the size equal
Liberty against the block        largest difference, model less block: setup
                                 +0.62 ps, hold +0.39 ps, within 10 ps
SDC, func and shift              read on the final netlist, checked
================================ =============================================

Figures of release 2.2 are in run signoff-2-2-2 and in the README's targets
table.
