Own checks on the final layout
==============================

``make checks`` runs the project's own scripts on the final netlists of both levels (the
tile's ECO database of tile-6 and the top of top-13) and on the two levels' sign-off runs. Each
prints one line, ``check NAME: PASS`` or ``FAIL``, and fails when it cannot run. Each is seen
to fail on a bad input by ``make checks-selftest``.

=================  ======  ===================================================================
check              result  figures
=================  ======  ===================================================================
reset-x            PASS    no control output unknown in 239 ``clk`` and 24 ``pclk`` samples
                           after both resets, from an all-unknown start
scan-shift         PASS    tile: 4 chains of 855 to 856 flops, every bit out after exactly the
                           chain's length
scan-shift-top     PASS    17 chains of 3,568 to 3,573 flops (0 to 15) and 349 (16), up to
                           3,773 shifts, every link traced and every bit out on time
gating             PASS    97.7% of 57,465 flops behind a clock gate (tile 98.0%, band 92.3%)
slvt               PASS    0.3% of 406,723 cells (tile 0.3%, band 0.6%)
flat-timing        PASS    setup +0.4 ps (func, SS) inside the band; tile edge setup +8.6 ps,
                           band to tile 15; hold +7.2 ps (func, FF) inside a tile; tile edge
                           hold +36.0 ps
clock-tree         PASS    insertion 550.0 ps (limit 600) and skew 59.9 ps at the slow corner,
                           67.2 ps at the fast (limit 100)
ir-combined        PASS    VDD 1.19%, VSS 1.22% (limit 3%): the top's drop at tile 5 plus the
                           tile's own worst
power              PASS    typical corner, 1,000 cycles of each bench run on the final
                           netlists: idle 8.24 mW (4.5%), partial load 41.99 mW (22.9%), full
                           load 183.28 mW; full load also 149.15 mW at SS and 241.51 mW at FF,
                           from the same activity, not judged
=================  ======  ===================================================================

The table is for top-13 and the tile of tile-6 and tile-7 (the same layout), ``make checks``
steps run one after another in the top-13 build, flat timing and the clock tree on the top's
sign-off run. top-11's figures, the layout before, follow where they explain a change; its
flat timing missed setup by 34.9 ps at the tile edge, which ``tile-model`` takes apart and
top-13 closes.

top-14 is top-13 with two more threshold swaps in its ECO. On it flat timing passes with setup
+5.3 ps (func, SS, ``u_band.u_result.mask[24]`` to ``word_slot[2]``), the tile edge at +8.6 ps
and hold at +7.2 ps; the clock tree passes with the same figures as top-13, and so do the top's
scan shift, gating and SLVT. Reset, the tile's scan shift, power and the combined drop were not
run again on it. The release run (top-15c and tile-8c, the layouts of top-14 and tile-7 rebuilt
from a clean checkout) ran all nine checks on them: all passed, with the figures of the table
above and of top-14 (release).

The level that the checks measure is a setting. ``make checks`` (``CHECK_LEVEL=release``)
measures release 1.0's top as above and writes to build/checks. ``make checks
CHECK_LEVEL=eco1`` measures the ECO of release 1.1 instead: the final netlist, parasitics
and chain list in build/eco1, the patched RTL and testbench that designs/mjv_top-eco1.json
names (reset check and power), and the sign-off run of signoff/mjv_top-eco1.toml (flat
timing, clock tree, combined drop), with results in build/checks-eco1. An ECO's checks read
its final files only and fail when one is missing, since its earlier databases are release
1.0's. The tile is release 1.0's at both levels. ``make checks-selftest``, ``make
tile-model-terms``, ``make views`` and ``make views-ports`` take the same setting (views in
build/views-eco1). After the change, ``make checks`` on the release build passed all nine
with the figures of the table, line for line, in 58 minutes.

Release 1.1 (eco1-1)
--------------------

``make checks CHECK_LEVEL=eco1`` on the ECO's build of commit 1cb568f, with flat timing, the
clock tree and the combined drop on the sign-off run eco1-1, steps one after another at four
threads: all nine passed.

=================  ======  ===================================================================
check              result  figures
=================  ======  ===================================================================
reset-x            PASS    no control output unknown in 239 ``clk`` and 24 ``pclk`` samples,
                           on the patched RTL and testbench
scan-shift         PASS    tile: 4 chains of 855 to 856 flops (release 1.0's tile)
scan-shift-top     PASS    17 chains: 3,589 flops in chain 3 (16 more), 3,568 to 3,573 in the
                           other fifteen and 349 in chain 16, up to 3,789 shifts
gating             PASS    97.7% of 57,481 flops (band 92.3% of 2,745)
slvt               PASS    0.3% of 406,918 cells (band 0.7% of 24,742)
flat-timing        PASS    setup +5.3 ps (func, SS, ``u_band.u_result.mask[24]`` to
                           ``word_slot[2]``); tile edge setup +8.3 ps, band to tile 15; hold
                           +7.2 ps (func, FF) inside a tile; tile edge hold +36.0 ps
clock-tree         PASS    insertion 550.0 ps (limit 600), skew 67.2 ps at the fast corner
                           (limit 100)
ir-combined        PASS    VDD 1.19%, VSS 1.22% (limit 3%)
power              PASS    idle 8.25 mW (4.5%), partial load 42.02 mW (22.9%), full load
                           183.31 mW at the typical corner; full load 149.18 mW at SS and
                           241.55 mW at FF
=================  ======  ===================================================================

Against release 1.0 the tile edge's setup moved from +8.6 to +8.3 ps, on a configuration
input into tile 15, and the band's cells, flops and power grew by the counter. In shift mode the
worst setup path is now the counter read from ``read_select`` to ``read_value`` (``pclk`` to
``clk``), at +508.0 ps. The power check took 38 minutes and flat timing 16.

``make checks-selftest CHECK_LEVEL=eco1`` on the same build then gave 10 passed, 0 failed in 18
minutes: each check failed its bad input, made from the ECO's netlists, chain list and sign-off
run (the cut chain at the top, for example, in the ECO's netlist).

Release 1.1's clean run (eco1-2c, commit 9e5a46d) ran all nine again on the rebuilt ECO and its
release sign-off run: all passed with the figures of the table above (release11).

Flat timing (top-11)
--------------------

The one miss is at the tile edge::

  func SS tile edge setup -34.9 ps: u_band.u_timer.r2_track[14]$_SDFF_PP0_/QN ->
    g_tile[15].u_tile/u_config.fill_r2_track[14]$_DFF_P_/D (clk to clk)

The launching register belongs to the band's configuration group, which now takes its clock
through a delay stage on its gate (top-route, fourth route): its clock arrives at 525.8 ps,
against a mean of 483 ps for the group in top-9, where the same path had +16.8 ps. Inside tile 15 the input
passes three hold buffers that the tile's own flow put there for its input hold budget (274
ps of the path's 866 ps of data delay). The top's own timing, which reads the tile's Liberty
view, passes the path, as does sign-off at the top (worst setup +6.7 ps); flat timing, with
each tile's own netlist, extraction and derated clock tree, does not. The record
``tile-model`` traces the difference to the tile's view, which took the input at an ideal slew
and left out the derates. With the view corrected, the top's repair sped up the broadcast in
the band, and in top-13 the same path has +41.1 ps flat and the worst tile-edge setup path
+8.6 ps.

Clock skew (top-11)
-------------------

Over all 57,116 ``clk`` flops the arrival runs from 485.0 ps (``u_band.u_ingress.
tile_cl_valid[48]``) to 557.1 ps (the reset flop ahead of tile 1's root gate) at the slow
corner, without derates: the tiles' flops span 498.7 to 557.1 ps and the band's 485.0 to
542.5 ps. At the fast corner skew is 74.3 ps. The triple-width trunk took about 30 ps off
the tiles' arrivals against top-9 (523.5 to 589.5 ps), and the delay stages on the two early
gated groups lifted the band's earliest flop from 470.5 to 485.0 ps.

Clock skew (top-9)
------------------

Over all 57,116 ``clk`` flops the arrival runs from 470.5 ps (``u_band.u_timer.dead_mask[62]``,
behind the configuration gate) to 589.5 ps (the reset flop ahead of tile 14's root gate) at
the slow corner, without derates. The tiles' flops span 523.5 to 589.5 ps and the band's 470.5
to 571.5 ps, so the band alone spreads over 101 ps. The clock tree stage balanced the band's
groups against their mean at placement (top-clock-tree); after routing its earliest group,
the configuration registers, came out some 50 ps before the tiles. Sign-off's own clock
check, which counts only the top's registers against its port timing, passes. The miss is
open: the cure is a delay stage ahead of the early gated groups at the tree stage, which needs
another route, and there was no time left for one. top-11 has that stage; see above.

Flat timing (top-9)
-------------------

The four sessions (two modes, SS and FF) read the top's netlist and parasitics from its
sign-off run and each tile's from the tile's, 16 times with ``-path``; each took about five
minutes and 6.4 GB. The worst functional setup path is inside the band
(``u_band.u_result.mask[0]`` to ``word_slot[0]``). At the tile edge the worst setup is
``u_band.u_timer.r2_track[14]`` into tile 15's configuration fill register, +16.8 ps, and the
worst hold ``u_band.u_timer.dead_mask[14]`` into tile 1, +13.6 ps. An earlier run on the
placed top with estimated wires had shown -190 ps at the tile edge, on nets from the band to
the far tiles that its repair had not yet buffered.

Power (top-9)
-------------

The bench runs ``idle``, ``partial`` and ``workload`` on the final netlists, recording each
tile's ports; each tile netlist is then replayed alone from its recording and the band from
the top's ports, and every replay matches the recorded outputs. OpenROAD reads the activity
per instance and gives power at the typical corner with each level's extracted parasitics.
The full-load figure covers only the loaded windows, so a tile reads about 10.4 mW here
against the 6.29 mW that sign-off reports over its whole workload run. The simulation has no
delays, so glitches are not counted. The Verilator builds of the top took 38 minutes from
scratch on the shared machine.

``make checks-selftest`` ran in the top-13 build after the checks (19 minutes). In each of the
ten self-tests the check failed on its bad input, as it must: 10 passed, 0 failed.
