Release 1.0: one clean make signoff (tile-8c, top-15c)
=======================================================

The release is commit 47f6d1d ("Record top-14: the top ECO at its 5 ps margin gives SIGNOFF
PASS with setup +5.3 ps"). This record is its rebuild from a clean checkout, run once without
stopping or moving the clone, and the runs made on that build in the same session.

Conditions
----------

- A fresh ``git clone`` of 47f6d1d into a new folder; ``build/`` a link to an empty folder
  under /var/cache, made by hand; ``HOME`` an empty folder.
- ``make -j 3 signoff SIGNOFF_FLAGS=--release``: both levels from the committed files to
  their GDS and views, ``signoff run --release`` on the tile and then the top (``-j 4``
  each), and ``make checks``. ``--release`` applies the release bars, under which an open
  item fails and the figures are compared with runs/signoff.csv (check ``record``).
- Started 2026-12-25 23:22:08 UTC on the 15-core machine, beside two other sign-off runs of
  the same build at times (below).

A first start, at 22:14 UTC, gave ``SIGNOFF_FLAGS="--release --record"``. signoff refuses to
write the record in a release run (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the tile's sign-off step ended with an error
while the top's layout went on. That run was stopped in the top's detailed routing, its clone
and build folder were deleted, and the run above started from a new clone. Up to that point
its tile's netlist and DEF were already those of tile-7. Before it, ``signoff run --release``
at each level on the build of top-14 (tile-7 and top-14) had given SIGNOFF PASS, 28 and 30
checks, with ``record`` passing: the release bars added no failure.

Steps and times
---------------

=========================================  ===========  ===================================
step                                       time         note
=========================================  ===========  ===================================
synthesis of both levels                   under 1 min  the top with the tile as a black box
tile, synthesis to views                   36 min       detailed routing 27 min (8 threads)
tile, ``signoff run --release``            17 min       beside the top's layout
top, floorplan to GDS                      49 min       global route 12.5, detailed route
                                                        20, ECO route 10.5 min (8 threads)
top, ``signoff run --release``             65 min       beside the top's record run
``make checks``                            45 min       power 25 min, flat timing 14.5 min
whole ``make signoff``                     3 h 15 min   11,678 s, make's own figure; exit
                                                        status 0
=========================================  ===========  ===================================

The layout repeats: the tile's ECO netlist and DEF (its date line aside) are those of tile-7,
and the top's final netlist and DEF are those of top-14. The databases and GDS files are not
byte for byte the same (they were not compared further). Every figure that sign-off reports
equals tile-7's and top-14's.

Verdicts
--------

- Tile: **SIGNOFF PASS** mjv_tile, 28 checks passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults. ``record``: 18 of 18 figures within the bar of runs/signoff.csv.
  Setup +12.3 ps, hold +6.5 ps, die 5,314.4 um2 (goal at most 5,315), 3,359.2 um2 of cells.
- Top: **SIGNOFF PASS** mjv_top, 30 checks passed; not applicable: frozen, antenna, rebuilt,
  faults. ``levels`` read the tile's run above; ``record``: 19 of 19 figures within the bar.
  Setup +5.3 ps (``u_band.u_result.mask[24]`` to ``word_slot[2]``), hold +4.7 ps, die
  128,130 um2 (goal at most 128,200), 10,885 synthesized cells in the band.

Both are release runs, so they also stand as ``signoff run --release`` at each level on this
build: nothing was held open. signoff/pending is empty.

Own checks
----------

``make checks`` ran its nine steps one after another on the rebuilt netlists and the two
release runs: 9 passed, 0 failed. Every figure equals the one recorded for top-13 and top-14
in own-checks, so all nine now stand on the final layout.

=================  ======  ===================================================================
check              result  figures
=================  ======  ===================================================================
reset-x            PASS    239 ``clk`` and 24 ``pclk`` samples after both resets, none unknown
scan-shift         PASS    tile: 4 chains of 855 to 856 flops, every bit out after exactly the
                           chain's length
scan-shift-top     PASS    17 chains of 3,568 to 3,573 flops (0 to 15) and 349 (16), up to
                           3,773 shifts, every bit out after exactly the chain's length
gating             PASS    97.7% of 57,465 flops behind a clock gate (tile 98.0%, band 92.3%)
slvt               PASS    0.3% of 406,723 cells (tile 0.3%, band 0.6%)
power              PASS    typical corner, 1,000 cycles a run: idle 8.24 mW (4.5%), partial
                           load 41.99 mW (22.9%), full load 183.28 mW; full load 149.15 mW at
                           SS and 241.51 mW at FF, not judged
flat-timing        PASS    setup +5.3 ps (func, SS, ``u_band.u_result.mask[24]`` to
                           ``word_slot[2]``); hold +7.2 ps (func, FF, inside tile 13); tile
                           edge setup +8.6 ps (band to tile 15), hold +36.0 ps
clock-tree         PASS    insertion 550.0 ps at a flop of tile 6 (limit 600); skew 59.9 ps at
                           SS and 67.2 ps at FF (limit 100)
ir-combined        PASS    VDD 1.19%, VSS 1.22% (limit 3%)
=================  ======  ===================================================================

Flat timing, slack in ps, as the check prints it::

  slack in ps         setup    hold   tile edge setup/hold   tile inside setup/hold   tile's own run setup/hold
  func   SS            5.3    21.0            8.6    53.8             14.7    26.5                 12.3    26.4
  func   FF          292.3     7.2          335.3    36.0            457.0     7.2                166.9     6.5
  shift  SS          565.8    21.0         5308.6    53.8           9014.7    26.5               9012.3    26.4
  shift  FF          773.3     7.2         5584.7    36.0           9457.0     7.2               9166.9     6.5

Record
------

runs/signoff.csv was written by ``signoff run --record`` at each level on the same build,
from a second clone of 47f6d1d with its own ``--out`` folders and an empty ``HOME``: the tile
(SIGNOFF PASS, 27 checks, ``record`` not applicable in a run that writes it) during the top's
layout, and the top (SIGNOFF PASS, 29 checks) beside the top's release run. Both wrote the
figures that the file already held from tile-7 and top-14, so it is unchanged.

Self-test of the own checks, hand-off views and picture
-------------------------------------------------------

After the run, in the same clone and build folder and in the same session:

- ``make checks-selftest``: 10 passed, 0 failed (14 minutes, beside ``make views``). Each own
  check failed on its bad input, and the shares' counts matched their expected file.
- ``make -j 2 views``: 11 files in build/views in 548 s, without a layout stage: the top's GDS
  with the tile's cells, its LEF, Liberty at the slow, typical and fast corners, the netlists
  and parasitics of both levels, and the SDC of each mode.
- ``make pictures``: the picture of the routed top in the README is this build's.

Not run on this build: the CI target (``make ci``, which CI runs on every landing) and ``make
views-ports`` and ``make tile-model-terms``, whose records stand from top-13.
