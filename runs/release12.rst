Release 1.2: one clean make signoff (tile-10c, top-17c, eco1-3c, views-2c)
===========================================================================

The release is commit fa84cdb ("Write early and late timing views of mjv_top for both modes, and
check them port by port against the layout"). It changes the top's timing views and their check
and nothing of the layout, so release 1.1's record in runs/signoff.csv stands. This record is its
rebuild from a clean checkout, run once without stopping or moving the clone.

Conditions
----------

- A fresh ``git clone`` of fa84cdb into a new folder under /var/cache; ``build/`` a link to an
  empty folder beside it, made by hand; ``HOME`` an empty folder; the lock copy linked beside the
  clone before the run started, so that every configuration compared it.
- ``make -j 3 signoff SIGNOFF_FLAGS=--release``: the tile, release 1.0's top and release 1.1's ECO
  from the committed files to their GDS, ``signoff run --release`` on all three (``-j 4`` each),
  the ECO's timing views beside those runs, then ``make checks CHECK_LEVEL=eco1`` with the view
  check and its self-test, ``make eco1-proof``, ``make eco1-proof-selftest`` and ``make
  eco1-patch-selftest``.
- Started 2026-12-26 19:07:45 UTC on the 15-core machine. CI (``.ci/run`` on another clone of the
  same commit, 858 s) ran beside it at the start, and ``make -j 2 views`` with ``make
  views-check`` at release 1.0's level (views-1r, in the main build folder) for 43 minutes during
  the top's layout.

Steps and times
---------------

Times are from make's log and the files' times.

=========================================  ===========  ===================================
step                                       time         note
=========================================  ===========  ===================================
tile, synthesis to views                   40 min       beside CI
tile, ``signoff run --release``            17 min       beside the top's layout
top 1.0, floorplan to GDS                  47 min
ECO 1.1, patch to GDS                      16 min
top 1.0, ``signoff run --release``         63 min       beside the ECO's run and the views
ECO 1.1, ``signoff run --release``         72 min
``make views CHECK_LEVEL=eco1``            45 min       twelve measuring sessions beside the
                                                        two sign-off runs
``make checks CHECK_LEVEL=eco1``           51 min       power 24 min, flat timing 14 min
view check and its self-test               12 min       beside the own checks
proof, proof self-test, patch self-test    under 1 min
whole ``make signoff``                     3 h 38 min   13,110 s, make's own figure; exit
                                                        status 0
=========================================  ===========  ===================================

The layouts repeat: the tile's netlist, release 1.0's final netlist and DEF, and the ECO's final
netlist, DEF and scan chain list are byte for byte those of the main build folder (eco1-1's
layout). The twelve libraries, the LEF and both SDC files of build/views-eco1 are byte for byte
those of views-1.

Verdicts
--------

- Tile: **SIGNOFF PASS** mjv_tile, 28 checks passed, ``lock`` 2 of 2 among them; not applicable:
  frozen, macros, antenna, rebuilt, levels, faults. ``record`` 18 of 18. Setup +12.3 ps, hold
  +6.5 ps.
- Top of release 1.0: **SIGNOFF PASS** mjv_top, 30 checks passed; not applicable: frozen,
  antenna, rebuilt, faults. ``record`` 19 of 19. Setup +5.3 ps, hold +4.7 ps.
- ECO of release 1.1: **SIGNOFF PASS** mjv_top-eco1, 32 checks passed; not applicable: antenna,
  rebuilt. ``record`` 19 of 19, ``frozen`` 7 of 7, ``goals`` 8 of 8. Setup +5.3 ps, hold +5.1 ps.
- Timing views (views-2c): 20 files in build/views-eco1; the view check passed and its self-test
  failed the check on each of its three bad sets::

    check views: PASS (5514 pairs in 6 scenes; largest optimism 0.6 ps at apb_addr[2] rise setup in func SS, tolerance 1.0 ps)
    selftest views: PASS (the check failed on each bad set at its port)

- Own checks on the ECO's layout, all nine passed::

    check reset-x: PASS (239 clk and 24 pclk samples after release, none unknown, 7 result windows, 1 words, 3 APB transfers)
    check scan-shift: PASS (mjv_tile, 4 chains of 855, 855, 855, 856 flops, up to 1056 shifts, every bit out after exactly the chain's length)
    check gating: PASS (... block (16 tiles and the band) 97.7% of 57481 flops gated; limit at least 92%)
    check slvt: PASS (... block (16 tiles and the band) 0.3% SLVT of 406918 cells; limit at most 25%)
    check power: PASS (idle 8.25 mW = 4.5%, partial 42.02 mW = 22.9% of full load 183.31 mW, 1000 cycles a run)
    check flat-timing: PASS (worst setup 5.3 ps in func SS, worst hold 7.2 ps in func FF)
    check clock-tree: PASS (insertion 550.0 ps (clk func SS), skew 67.2 ps (clk func FF), limits 600 and 100)
    check ir-combined: PASS (VDD 1.19%, VSS 1.22%, limit 3%)

  The top's scan shift check passed as well (17 chains, every bit out after exactly its chain's
  length).
- ``eco1-proof``: PASS; ``eco1-proof-selftest``: every mutant failed on its property;
  ``eco_patch selftest``: PASS.

Not covered
-----------

The view check in this run ran at the ECO's level only. At release 1.0's level the views and the
check ran on the main build folder's layout (views-1r, runs/views12.rst), which equals top-17c's.
What the check leaves out is listed in runs/views12.rst.
