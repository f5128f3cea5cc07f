Release 1.1: one clean make signoff (tile-9c, top-16c, eco1-2c)
================================================================

The release is commit 9e5a46d ("Add a one-cycle-late candidate counter to the proof's
self-test: it fails adds_one, so the proof covers the lag that the bench cannot see at the
ports"), which holds the ECO's record in runs/signoff.csv (written by run eco1-1 at commit
b675a2a and unchanged since). This record is its rebuild from a clean checkout, run once
without stopping or moving the clone, and the runs made on that build in the same session.

Conditions
----------

- A fresh ``git clone`` of 9e5a46d into a new folder under /var/cache; ``build/`` a link to an
  empty folder beside it, made by hand; ``HOME`` an empty folder.
- ``make -j 3 signoff SIGNOFF_FLAGS=--release``: the tile, release 1.0's top and the ECO of
  release 1.1 from the committed files to their GDS, ``signoff run --release`` on all three
  (``-j 4`` each), then ``make checks CHECK_LEVEL=eco1``, ``make eco1-proof``, ``make
  eco1-proof-selftest`` and ``make eco1-patch-selftest``. ``--release`` applies the release
  bars, under which an open item fails and the figures are compared with runs/signoff.csv
  (check ``record``).
- Started 2026-12-26 12:55:48 UTC on the 15-core machine. CI (``.ci/run`` on another clone of
  the same commit) ran beside it for its first 14 minutes, and ``make -j 2 views
  CHECK_LEVEL=eco1`` for 12 minutes during the sign-off runs (below).

The lock check compares the locked files with a lock copy found beside the checkout. The
clone's folder had none when the tile's sign-off ran, so that run gave ``lock`` as not
applicable ("nothing was compared"). A link to the lock copy was put beside the clone at
14:10 UTC, before the top's layout had ended, and the top's and the ECO's release runs
compared it (``lock`` passed). ``signoff run signoff/mjv_tile.toml --only lock`` on the same
clone, with an ``--out`` of its own, then passed for the tile too (2 of 2 items).

A first start of the same run, at commit 041271e a minute earlier, was stopped in the tile's
global placement so that the fourth mutant of the counter's proof self-test could go into the
release commit. Its clone and build folder were deleted before the run above started.

Steps and times
---------------

=========================================  ===========  ===================================
step                                       time         note
=========================================  ===========  ===================================
synthesis of both tops                     under 1 min  each with the tile as a black box
tile, synthesis to views                   41 min       detailed routing 31 min (8 threads,
                                                        beside CI)
tile, ``signoff run --release``            17 min       beside the top's layout
top 1.0, floorplan to GDS                  48 min       global route 11.5, detailed route
                                                        19, ECO route 11.5 min (8 threads)
ECO 1.1, patch to GDS                      18 min       patch stage 13 min (its incremental
                                                        route at 8 threads)
top 1.0, ``signoff run --release``         68 min       beside the ECO's run
ECO 1.1, ``signoff run --release``         74 min       drc 67 min from the start, mutants
                                                        58
``make checks CHECK_LEVEL=eco1``           44.5 min     power 23 min, flat timing 16.5 min
proof, proof self-test, patch self-test    under 1 min
whole ``make signoff``                     3 h 47 min   13,601 s, make's own figure; exit
                                                        status 0
=========================================  ===========  ===================================

The layouts repeat. The ECO's final netlist, DEF and scan chain list are byte for byte those of
eco1-1's build (commit 1cb568f), and every figure that sign-off reports at the three levels
equals that of tile-8c, top-15c and eco1-1. The GDS and databases were not compared byte for
byte.

Verdicts
--------

- Tile: **SIGNOFF PASS** mjv_tile, 27 checks passed; not applicable: lock (above), frozen,
  macros, antenna, rebuilt, levels, faults. ``record``: 18 of 18 figures within the bar. Setup
  +12.3 ps, hold +6.5 ps, die 5,314.4 um2.
- Top of release 1.0: **SIGNOFF PASS** mjv_top, 30 checks passed; not applicable: frozen,
  antenna, rebuilt, faults. ``record`` 19 of 19. Setup +5.3 ps (``u_band.u_result.mask[24]``
  to ``word_slot[2]``), hold +4.7 ps.
- ECO of release 1.1: **SIGNOFF PASS** mjv_top-eco1, 32 checks passed; not applicable:
  antenna, rebuilt. ``record`` 19 of 19, ``frozen`` 7 of 7 (ports, pins, pin order, outline,
  placement and clock tree unchanged but for the 328 listed names, every one of which matches
  a change), ``goals`` 8 of 8 (cells added 495 of at most 495, removed 300 of 300, resized 19
  of 19, moved 8 of 19, nets rerouted 1,539 of 1,700), ``faults`` 7 of 7 caught by the run
  ``candidates``, ``levels`` read the tile's run above. Setup +5.3 ps, hold +5.1 ps
  (``cl_data[137]`` into a cluster-lane register at the fast corner), shift-mode setup +508.0
  ps on the counter read. Mutants 30 of 30 and 17 of 20, coverage 100% of lines and 99.0% of
  branches.

The last lines of build/signoff-make.log's sign-off steps::

  SIGNOFF PASS mjv_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mjv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mjv_top-eco1: 32 passed; not applicable: antenna, rebuilt

and of the whole run::

  9 passed, 0 failed
  eco1-proof: PASS
  eco1-proof-selftest: every mutant failed on its property
  eco_patch selftest: PASS (no change against itself; u_band.u_status.window_count[0]$_SDFF_PP0_ D found alone)
  make signoff: 13601 s wall time, exit status 0

signoff/pending is empty.

Own checks on the ECO's layout
------------------------------

``make checks CHECK_LEVEL=eco1`` ran its nine steps one after another on the rebuilt ECO's
netlist, parasitics and chain list, and on the ECO's release run: 9 passed, 0 failed. Every
figure equals the one recorded for eco1-1 (own checks, section "Release 1.1 (eco1-1)").

=================  ======  ===================================================================
check              result  figures
=================  ======  ===================================================================
reset-x            PASS    239 ``clk`` and 24 ``pclk`` samples after both resets, none
                           unknown, on the patched RTL and testbench
scan-shift         PASS    tile: 4 chains of 855 to 856 flops, every bit out after exactly the
                           chain's length
scan-shift-top     PASS    17 chains: 3,589 flops in chain 3, 3,568 to 3,573 in chains 0 to 15
                           otherwise and 349 in chain 16, up to 3,789 shifts, every bit out
                           after exactly the chain's length
gating             PASS    97.7% of 57,481 flops behind a clock gate (tile 98.0%, band 92.3%
                           of 2,745)
slvt               PASS    0.3% of 406,918 cells (tile 0.3%, band 0.7% of 24,742)
power              PASS    typical corner, 1,000 cycles a run: idle 8.25 mW (4.5%), partial
                           load 42.02 mW (22.9%), full load 183.31 mW; full load 149.18 mW at
                           SS and 241.55 mW at FF, not judged
flat-timing        PASS    setup +5.3 ps (func, SS, ``u_band.u_result.mask[24]`` to
                           ``word_slot[2]``); hold +7.2 ps (func, FF, inside tile 13); tile
                           edge setup +8.3 ps (band to tile 15), hold +36.0 ps
clock-tree         PASS    insertion 550.0 ps (limit 600); skew 67.2 ps at FF (limit 100)
ir-combined        PASS    VDD 1.19%, VSS 1.22% (limit 3%)
=================  ======  ===================================================================

Flat timing, slack in ps, as the check prints it::

  slack in ps         setup    hold   tile edge setup/hold   tile inside setup/hold   tile's own run setup/hold
  func   SS            5.3    23.6            8.3    52.5             14.7    26.5                 12.3    26.4
  func   FF          293.3     7.2          335.7    36.0            457.0     7.2                166.9     6.5
  shift  SS          508.0    23.6         5315.6    52.5           9014.7    26.5               9012.3    26.4
  shift  FF          753.2     7.2         5583.5    36.0           9457.0     7.2               9166.9     6.5

In shift mode the worst setup path at the slow corner is the counter read, ``read_select`` to
``read_value`` (+508.0 ps, where release 1.0 had +565.8 ps).

Proof and self-tests
--------------------

In the same run, after the own checks:

- ``make eco1-proof``: PASS. The prove task passed by k-induction at depth 8 (1.3 s), and the
  cover task reached all three covers at step 1 (0.7 s).
- ``make eco1-proof-selftest``: every one of the four mutants (saturating, ungated, unreset and
  lagging) ended in FAIL on its property, 0.6 to 0.7 s each.
- ``make eco1-patch-selftest``: PASS, no change between the released netlist and itself, and
  ``u_band.u_status.window_count[0]``'s D input found alone on the rewired copy.

``make checks-selftest CHECK_LEVEL=eco1`` then ran on the same build, in the same session:
10 passed, 0 failed in 923 s (15 min): each own check failed on its bad input, made from the
ECO's netlists, chain list and sign-off run.

Hand-off views
--------------

``make -j 2 views CHECK_LEVEL=eco1`` ran in the same clone once the ECO's GDS was written, beside
the two sign-off runs: 11 files in build/views-eco1 in 706 s, exit status 0. Against the views of
eco1-1's build (runs/eco1-views.rst) the three Liberty files, the LEF, both netlists and both SDC
files are equal byte for byte, and the two SPEF files differ in their date line only. The GDS
files differ (not compared further). ``views-ports`` and ``tile-model-terms`` were not run again:
their records stand from eco1-1's build, whose netlists and Liberty views these equal.

Not run on this build: the CI target (CI ran on another clone of 9e5a46d, 5 passed in 13.5
minutes) and ``make pictures``.
