.. ===========================================================================
.. clean_1.rst : first clean sign-off run, stopped
.. ===========================================================================

==========================================
Run clean-1: First Clean Sign-off, Stopped
==========================================

Run clean-1 was the first ``make signoff`` from a fresh clone of commit
19c0f35 with an empty build folder and four threads. The tile was
synthesized, laid out to GDS and signed off in 10 min 11 s, with the same
figures as run tile-s2::

    SIGNOFF PASS render_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

The top then went wrong. make chose the tile's views when it read the
makefiles, and at that moment no routed tile view existed, so the top was
synthesized and laid out against the views of the placed tile, which stand
in for CI. Its typical Liberty view then stopped the run, because the
stand-in has no typical corner::

    [ERROR STA-1000] build/render_top/tile_standin/render_tile_typical.lib
    can't be read: No such file or directory
    === signoff-render_top: FAIL, 845 s

A top built on stand-in views is not the design, so the run was stopped
during the checks that followed.

The fault was in the sign-off target. It now runs each step as a make of its
own, the tile's sign-off before the top is read, and passes
``TILE_VIEWS=handoff`` so that the top can only be built on the routed
tile's views (commit a74d5df). Run clean-2 repeats the clean run with the
fix.

The steps that ran are listed below.

========================= =========== ====================================================
Step                      Wall time   Result
========================= =========== ====================================================
tile synthesis to GDS     1 min 37 s  as run tile-s2
tile sign-off             8 min 32 s  SIGNOFF PASS, setup +24.4 ps, hold +14.6 ps
top on stand-in views     3 min 49 s  built, then stopped at its typical Liberty view
reset simulation          1 s         pass
tile floorplan check      1 s         pass
========================= =========== ====================================================
