Own checks on the final layout
==============================

``make checks`` runs the project's own scripts on the final netlists of both levels (the
tile's ECO database of tile-6 and the top of top-9) and on the two levels' sign-off runs. Each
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
slvt               PASS    0.3% of 407,241 cells
flat-timing        PASS    setup +1.3 ps (func, SS), hold +6.9 ps (func, FF); tile edge
                           +16.8 / +13.6 ps; inside the tiles hold +6.9 ps against +6.5 ps in
                           the tile's own run
clock-tree         FAIL    insertion 589.5 ps (limit 600) at the slow corner, but skew 119.0
                           ps at the slow corner and 105.4 ps at the fast (limit 100)
ir-combined        PASS    VDD 1.19%, VSS 1.22% (limit 3%): the top's drop at tile 5 plus the
                           tile's own worst
power              PASS    typical corner, 1,000 cycles of each bench run on the final
                           netlists: idle 8.25 mW (4.5%), partial load 42.07 mW (22.9%), full
                           load 183.38 mW, of which 167.21 mW in the 16 tiles
=================  ======  ===================================================================

Clock skew
----------

Over all 57,116 ``clk`` flops the arrival runs from 470.5 ps (``u_band.u_timer.dead_mask[62]``,
behind the configuration gate) to 589.5 ps (the reset flop ahead of tile 14's root gate) at
the slow corner, without derates. The tiles' flops span 523.5 to 589.5 ps and the band's 470.5
to 571.5 ps, so the band alone spreads over 101 ps. The clock tree stage balanced the band's
groups against their mean at placement (top-clock-tree); after routing its earliest group,
the configuration registers, came out some 50 ps before the tiles. Sign-off's own clock
check, which counts only the top's registers against its port timing, passes. The miss is
open: the cure is a delay stage ahead of the early gated groups at the tree stage, which needs
another route, and there was no time left for one.

Flat timing
-----------

The four sessions (two modes, SS and FF) read the top's netlist and parasitics from its
sign-off run and each tile's from the tile's, 16 times with ``-path``; each took about five
minutes and 6.4 GB. The worst functional setup path is inside the band
(``u_band.u_result.mask[0]`` to ``word_slot[0]``). At the tile edge the worst setup is
``u_band.u_timer.r2_track[14]`` into tile 15's configuration fill register, +16.8 ps, and the
worst hold ``u_band.u_timer.dead_mask[14]`` into tile 1, +13.6 ps. An earlier run on the
placed top with estimated wires had shown -190 ps at the tile edge, on nets from the band to
the far tiles that its repair had not yet buffered.

Power
-----

The bench runs ``idle``, ``partial`` and ``workload`` on the final netlists, recording each
tile's ports; each tile netlist is then replayed alone from its recording and the band from
the top's ports, and every replay matches the recorded outputs. OpenROAD reads the activity
per instance and gives power at the typical corner with each level's extracted parasitics.
The full-load figure covers only the loaded windows, so a tile reads about 10.4 mW here
against the 6.29 mW that sign-off reports over its whole workload run. The simulation has no
delays, so glitches are not counted. The Verilator builds of the top took 38 minutes from
scratch on the shared machine.

Not run at the end: ``make checks-selftest``. Each self-test was seen to fail on its bad
input when its check was written: the flat and clock-tree self-tests on the placed top with
estimated wires, the power self-test on top-6, the top's scan-shift self-test on an earlier
globally routed top, and the others on the tile of tile-6.
