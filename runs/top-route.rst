Top routing
===========

Runs top-6 to top-8 take the top from its clock tree through global and detailed routing,
fill, extraction and the GDS, with the band's scan chains stitched after global placement.
The tile views come from the tile's ECO database (run tile-6) and are written by the tile flow
alone, one corner a session.

Scan and global route
---------------------

The band's 2,729 flops became scan flops after the power grid. After global placement the
2,380 ``clk`` flops were cut in order along the band into 16 shares of 148 or 149, each
appended to one column chain of the tiles, and the 349 ``pclk`` flops form chain 16. Chains 0
to 15 are 3,568 to 3,573 flops long, four tiles' chains and a band share.

The first global route from the clock tree did not converge. With clock nets held to M6 and M7,
the router dropped the double-spacing rule that the tree builder had put on the band's leaf
nets one net at a time, each after 50 further iterations, and was stopped after about 20
minutes. A probe without those rules cleared the overflow in 9 iterations, so the tree builder
now runs with ``-apply_ndr none``. The trunk and H-tree keep their own double-width,
double-spacing rule. A global layer adjustment of 0.25 left 19 gcells over and was dropped.

Detailed route and extraction (top-6)
-------------------------------------

=========================================  ===============
figure                                     top-6
=========================================  ===============
global route overflow                      0
setup / hold at global route (ps)          +0.1 / +5.0
detailed route                             27 min, 0 violations after 6 iterations
setup WNS after extraction, slow (ps)      -64.0
hold WNS after extraction, fast (ps)       -5.9
pins over the 320 ps slew limit (slow)     529
static drop in the top (signoff)           1.11% of 0.7 V
power at the workload (signoff)            109.9 mW, of which 100.6 mW in the tiles
=========================================  ===============

The extracted route was much slower than its estimate on long nets. The worst setup path runs
from ``u_band.u_timer.dead_mask[188]`` to ``g_tile[15].u_tile/dead_mask[8]`` and ends with a
1.44 ns slew at the tile pin, after an INVx3 drives 70 fF of wire up the channel. A wire from
the tile array down to the band, 175 um long, came out at 42 fF against 30 fF estimated. The
APB read data's upper bits were held low through one shared tie cell, whose routed net gave
1.17 ns of slew at 15 port buffers. Hold missed at the fast corner on ``res_data`` bits.

A signoff run on a copy of this layout, with every check but lock, bench, coverage, mutants,
gatesim and drc, failed structure (the always-zero read data bits, now listed), crossings
(381 crossings unlisted, now listed), slack and electrical. Placement, grid, routing, lvs,
ir, power, macros, corners, parasitics, clocks, sdc, constrained, exceptions and levels
passed. ``structure`` and ``crossings`` then passed with the new entries on the same layout.

Changes for top-7
-----------------

- Every tied pin gets its own tie cell before global placement.
- The flow's constraints set a 200 ps slew limit, so that repair leaves room for the
  extraction's longer wires, and a tile's inputs, which carry no limit of their own, are
  covered too.
- Hold repair at global route works to a 15 ps margin.
- A post-route ECO stage repairs slew, setup and hold on the extracted route, legalizes only
  new and resized cells, and routes the changed nets again.

Second route and sign-off run (top-7)
-------------------------------------

=========================================  ===============  ===============
figure                                     top-6            top-7
=========================================  ===============  ===============
setup / hold at global route (ps)          +0.1 / +5.0      +2.3 / +14.2
hold buffers at global route               296              1,660
detailed route                             27 min, 0        24 min, 0
setup / hold on the extracted route (ps)   -64.0 / -5.9     -24.9 / +10.9
worst slew on the extracted route (ps)     1,193            273
=========================================  ===============  ===============

The one setup miss of top-7 was the scan input of ``u_band.u_claim.g_in[2].r2[8]``, at the
end of a long wire from a tile's chain output. A first ECO repaired it and 124 slew misses
against the flow's 200 ps limit with 129 new buffers, and then routed the 261 changed nets
again. The incremental detailed route reported 1.9 million violations after its first pass
and was stopped, and so was a second try that had changed only 7 nets. An earlier try of the
same stage on top-6, with 5,121 new buffers, spent over 40 minutes in the incremental global
route and was stopped too. The ECO now swaps threshold flavours only, as the tile's does: three
swaps took setup to +2.2 ps with hold at +10.9 ps.

``signoff run signoff/mjv_top.toml --record`` on top-7 was stopped during ``drc`` (199 of 266
windows done after 21 minutes, at 6 cores beside other runs). Of the checks that had ended, 22
passed and three failed:

- routing: 16,411 minimum-area markers on M2 and some 11,000 more on M3 to M6. The ECO had
  written its database after extraction, which drops the router's patches. The swaps are now
  applied to the routed database in a session of their own.
- lvs, item gds/wires: four short M2 wires of the database are missing from the GDS, where
  KLayout's DEF reader joins a 3 nm segment to its neighbour
  (``( 142500 * ) ( 142497 * 0 )``). The same layout streamed with ``joined_paths`` set gave
  the same four misses. We expect them to go with the patches, since top-6 passed lvs.
- slack, hold in shift mode: -16.9, -20.3 and -23.6 ps at the slow, typical and fast corners
  from ``scan_in[16]`` to the scan input of ``u_band.u_reset.u_preset_sync.stage1``, the first
  flop of chain 16. The functional constraints cut every path from the chain inputs, so the
  flow never repaired it. They now cut only setup from them.

Third route and the sign-off pass (top-8, top-9)
------------------------------------------------

top-8 is the flow from placement with the functional constraints cutting only setup from the
chain inputs, and with the ECO's swaps applied to the routed database. Global route gave
setup +2.3 ps and hold +14.2 ps (1,661 hold buffers), detailed route 20 minutes and no
violation. On the extracted route the ECO found setup at -34.0 ps and hold at +11.4 ps, and
four buffer swaps left -0.2 ps at the scan input of ``u_band.u_claim.g_group_reg[3].key[18]``,
the end of tile 15's chain 3, where no swap on the path gained. The sign-off run on top-8 (its
drc not finished) failed only ``slack``::

  fail setup/func/SS: -0.00024 ns (at least 0), g_tile[15].u_tile/scan_out[3] to
  u_band.u_claim.g_group_reg[3].key[18]$_DFF_P_/SI; 1 of 11761 endpoints miss

The cell times that scan input in every mode, whatever ``scan_en`` holds. top-9 is top-8 with
the ECO also allowed to swap the capturing flop: ``key[18]`` in SLVT took the endpoint to
+2.0 ps and the top to +1.3 ps by the flow's extraction, with five cells changed in all.

``signoff run signoff/mjv_top.toml --record`` on top-9 passed 28 checks, among them slack in
both modes at every corner (setup +1.28 ps, hold +11.4 ps), electrical, clocks (the top's own
registers: latency 521 ps, skew 98 ps), routing, lvs, ir (1.02% against the top's 2%), power
(110.6 mW at the workload, 100.6 mW of it in the tiles by their own run), crossings,
structure, equivalence, the RTL comparison, gate-level simulation, coverage, mutants and
levels. It failed one::

  fail rule/M6.W.3: 19 of 'M6 vertical width may not be an even integer multiple of its
  minimum width' at (254.09, 37.33) in mjv_top, (254.19, 37.33) in mjv_top, (171.44, 36.94)
  in mjv_top and 16 more; stock blocks have none

The markers lie on the clock trunk and H-tree, whose rule doubles the width on M6 and M7: the
router jogged some of those nets vertically on M6, where the deck forbids an even multiple of
the minimum width. The deck ran on 266 of the die's 1,330 windows and took 49 minutes at 6
cores. The miss is listed in ``signoff/pending``. Its cure, an odd width multiple on M6 or no
non-preferred M6 on the trunk's nets, needs another route and sign-off run, which did not fit.

A rebuild of the same commit as top-8 from a clean checkout (``make -j 3 signoff``, the tile
part in tile-6c) gave the same layout faults: the same 19 M6.W.3 markers in drc and the same
-0.24 ps setup miss.

Rebuild from a clean checkout
-----------------------------

``make -j 3 signoff`` ran in a fresh clone with an empty build folder and an empty ``HOME``,
beside the runs above. It was stopped twice to bring the clone up to a fixed ECO stage, and
make then took up from the first stage whose inputs had changed. The three parts took 53
minutes (synthesis and the tile to its views, the top to its clock tree), 33 minutes (the
tile's sign-off run, restarted, and the top's global route) and 107 minutes (the top from
placement to its GDS beside the tile's sign-off run, then the top's sign-off run), 3 hours
13 minutes in all at 8 threads for the flow and 4 cores for each sign-off run, on a machine
shared with other runs. The tile passed (tile-6c). The top failed drc and slack as top-8
did, and ``record``, because ``runs/signoff.csv`` held no row for the top at that commit.
The own checks did not run at the end of it: make skipped them once the top's sign-off run
had failed, and ``make signoff`` now runs them whatever the verdicts.

Fourth route: trunk width and band balance (top-10, top-11)
------------------------------------------------------------

Two changes at the tree stage (``flow/top/cts.tcl``) answer the two misses of top-9:

- The trunk and H-tree rule is now triple width at double spacing on M6 and M7. The kit's
  rules M6.W.3 and M7.W.3 forbid a width across the layer's direction that is an even
  multiple of the minimum, so the double width of the plan cannot be drawn there; triple is
  the nearest legal width at or above it.
- A gated band group more than 20 ps ahead of the band's mean gets a delay stage on its
  gate's clock pin. At the tree stage of top-9 and top-10 the word group (``u_word_gate``)
  and the configuration group (``u_config_gate``), both fed from the band entry because they
  had been late, came out 38 and 52 ps ahead of the band's mean once the band's own tree was
  balanced. One stage each
  took the band's spread at placement from 351-448 ps to 398-444 ps before the band delay,
  and the estimated skew over every flop at the tree stage from 96.1 to 58.3 ps (slow) and
  from 81.8 to 60.6 ps (fast).

The top's stages are now keyed by content as the tile's are, and a clean clone rebuilt the
top's global and detailed route byte for byte (below).

=========================================  ===============  ===============  ===============
figure                                     top-9            top-10           top-11
=========================================  ===============  ===============  ===============
setup / hold at global route (ps)          +2.3 / +14.2     +1.6 / +14.6     same route
hold buffers at global route               1,661            1,534            same route
global route overflow                      0                0                same route
detailed route                             20 min, 0        29 min, 0        same route
setup / hold before the ECO (ps)           -34.0 / +11.4    -11.6 / +2.5     -11.6 / +2.5
ECO                                        5 swaps          5 swaps          5 swaps, 1 buffer
slew over the library limit (functional)   0                1 (406.6 ps)     0
setup / hold after the ECO (ps)            +1.3 / +11.4     +6.5 / +2.5      +6.7 / +2.5
=========================================  ===============  ===============  ===============

Setup and hold here are the flow's own figures on its extraction. The hold figures before and
after the ECO cover both modes at once (the flow's constraints leave ``scan_en`` free); the
worst, +2.5 ps, is a shift path into the configuration group, whose capture clock now comes a
delay stage later: ``u_band.u_ingress.tile_cl_valid[50]`` to the scan input of
``u_band.u_timer.dead_mask[69]``.

In top-10 one net broke the library's 320 ps slew limit: the scan link from tile 15's chain 2
into ``u_band.u_claim.g_group_reg[2].key[14]``, where the last repeater (``wire34798``,
BUFx12f at x = 71 um) drives 221 um of wire, most of it on M2, with 41 fF: 406.6 ps at the
slow corner. The global route's repair had not seen it. The ECO stage now puts a buffer
halfway along every net over a slew or capacitance limit and routes the touched nets by an
incremental global and detailed route, in the session that applies the swaps to the routed
database (``flow/top/eco_apply.tcl``). A probe on top-10 routed one such buffer clean in 14
minutes; the stage itself (top-11) took 12 minutes, with 35 router violations after the
first pass and none after the second. The incremental route that reported 1.9 million
violations in top-7 ran in the session that had extracted the route, which drops the
router's patches from its database; we take that to be its cause, but did not run it again
to show it.

top-10 was not signed off whole. A copy of its layout went through ``signoff run
signoff/mjv_top.toml --only drc`` (57 minutes at 4 cores), which passed every
judged rule on the 266 windows and failed only the pending row for M6.W.3, under which
nothing failed any more. The row was removed.

Sign-off of top-11
~~~~~~~~~~~~~~~~~~

``signoff run signoff/mjv_top.toml --record`` on top-11 gave **SIGNOFF PASS**: 29 checks
passed, and frozen, antenna, rebuilt, faults and record were not applicable. ``runs/signoff.csv``
holds its figures. From its report:

=========================================  ==============================================
figure                                     top-11
=========================================  ==============================================
setup, worst over modes and corners        +6.7 ps, func SS
hold, worst over modes and corners         +2.6 ps, func FF
clock latency / skew, the top's registers  504 ps / 54 ps at SS (sign-off's clock check)
clock slew                                 41.3 ps (limit 60)
worst slew / capacitance                   279.7 ps (limit 320) / 6.5 fF (limit 23.0)
static drop                                VDD 1.00%, VSS 1.02% (limit 2%)
power at the workload, typical corner      110.6 mW, of which 100.6 mW in the tiles
drc                                        0 judged markers on 266 windows; 139,035 in
                                           16 rules that stock blocks break too
routing                                    0 opens, 0 shorts, 0 router violations
=========================================  ==============================================

Worst paths, as the run reports them::

  setup/func/SS  +0.006704 ns  u_band.u_claim.g_in[0].r2[1]$_DFF_P_/QN to
                               u_band.u_claim.g_group_reg[0].key[9]$_DFF_P_/D
  hold/func/SS   +0.015029 ns  u_band.u_ingress.tile_cl_valid[50]$_SDFF_PP0_/QN to
                               u_band.u_timer.dead_mask[69]$_SDFF_PP0_/SI
  hold/func/FF   +0.002596 ns  cl_data[33] to u_band.u_ingress.g_cl_in[0].data[33]$_DFF_P_/D
  hold/shift/FF  +0.008302 ns  u_band.u_claim.g_group_reg[3].key[9]$_DFF_P_/QN to
                               u_band.u_result.column_word[3][14]$_DFF_P_/SI

Hold is the thin side: +2.6 ps on an input port into the ingress registers, whose budget
counts from the tree's mean arrival, and +8 to +15 ps on scan links into the delayed
configuration group. The flow repairs hold to a 15 ps margin at global route, which the
routed wires then eat into.

Fifth route: the tile's view corrected (top-12, top-13)
-------------------------------------------------------

Flat timing of top-11 missed setup by 34.9 ps on a configuration input of tile 15 that the top
passed through the tile's Liberty view; the record ``tile-model`` takes the two apart and
corrects the view. Both runs rebuilt the top from its floorplan on the new views, with the same
scripts otherwise:

- top-12 took the view with derated setup and hold tables over slew, and the tile's output
  arcs early at 0.84. Its output arcs still held the SDC's 10 fF twice. It was timed flat on
  the flow's extraction (setup +1.8 ps, tile edge +14.7 ps, hold +7.1 ps), not signed off.
- top-13 takes the output arcs without the doubled load and early at 0.88, and leaves the
  drivers out of the top's own model sessions. It is the layout of record.

=========================================  ===============  ===============
figure                                     top-12           top-13
=========================================  ===============  ===============
setup / hold at global route (ps)          +0.07 / +14.3    +0.02 / +14.3
hold buffers at global route               1,555            1,558
global route overflow                      0                0
detailed route                             19 min, 0        21 min, 0
setup / hold before the ECO (ps)           -11.5 / +4.4     -6.3 / +4.4
ECO                                        3 swaps, 1       1 swap, 1 buffer
                                           buffer
setup / hold after the ECO (ps)            +1.8 / +4.4      +0.4 / +4.4
=========================================  ===============  ===============

Before its repair at global route, top-13's worst setup was -87 ps, on the configuration
broadcast into the far tiles, which the old view had hidden; the repair took it to +0.02 ps,
and the ECO moved one repeater of ``g_tile[15].u_tile/r2_track[7]`` to SLVT.

Sign-off of top-13
~~~~~~~~~~~~~~~~~~

``signoff run signoff/mjv_top.toml -j 4 --record`` on top-13 gave **SIGNOFF PASS**: 29 checks
passed; frozen, antenna, rebuilt, faults and record were not applicable. It took 64 minutes
beside the own checks. ``runs/signoff.csv`` holds its figures.

=========================================  ===============================================
figure                                     top-13
=========================================  ===============================================
setup, worst over modes and corners        +0.4 ps, func SS
hold, worst over modes and corners         +4.7 ps, func FF
clock latency / skew, the top's registers  505 ps / 43 ps at SS (sign-off's clock check)
clock slew                                 48.2 ps (limit 60)
worst slew / capacitance                   278.7 ps (limit 320) / 6.7 fF (limit 23.0)
static drop                                VDD 1.00%, VSS 1.02% (limit 2%)
power at the workload, typical corner      110.6 mW, of which 100.6 mW in the tiles
drc                                        0 judged markers; 138,216 in rules that stock
                                           blocks break too
routing                                    0 router violations
die area                                   128,130 um2 (goal at most 128,200)
=========================================  ===============================================

Worst paths, as the run reports them::

  setup/func/SS  +0.000406 ns  u_band.u_result.mask[24]$_SDFF_PP0_/QN to
                               u_band.u_result.word_slot[0]$_SDFF_PP0_/D
  hold/func/FF   +0.004654 ns  cl_data[137] to u_band.u_ingress.g_cl_in[2].data[41]$_DFF_P_/D
  hold/shift/FF  +0.010787 ns  u_band.u_result.column_word[0][63]$_DFF_P_/QN to
                               u_band.u_ingress.tile_cl_valid[14]$_SDFF_PP0_/SI

The setup path is inside the band's result unit, the candidate mask into the word slot
select, which has been the band's own worst since top-9 (+0.4 ps flat as well). Setup is met
with almost no margin there: the ECO stage moves a cell one flavour step only, and its 5 ps
margin left this endpoint at +0.4 ps once the one swap on the broadcast was made. Hold is the
input lane's port path again, +4.7 ps against +2.6 ps in top-11.

ECO at its margin (top-14)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage selected its endpoints with ``find_timing_paths -slack_max`` in seconds, while
the command takes the session's unit, picoseconds, so its 5 ps margin had been 0 ps and in
top-13 it treated only the one failing endpoint. With the margin in picoseconds, top-14 reran
the ECO on top-13's detailed route (the stages before it are unchanged):

=========================================  ===============  ===============
figure                                     top-13           top-14
=========================================  ===============  ===============
endpoints under the margin                 1                3
ECO                                        1 swap, 1        3 swaps, 1
                                           buffer           buffer
setup / hold after the ECO, flow (ps)      +0.4 / +4.4      +5.3 / +4.4
setup / hold by sign-off (ps)              +0.4 / +4.7      +5.3 / +4.7
flat timing setup / hold (ps)              +0.4 / +7.2      +5.3 / +7.2
=========================================  ===============  ===============

The two new swaps are ``_12775_`` (to OA211x2 LVT) on the word-slot path and ``_09727_`` (to
AO222x2 LVT) on a claim key. ``signoff run signoff/mjv_top.toml -j 4 --record`` on top-14 (68 minutes) gave
**SIGNOFF PASS**, 29 checks, and ``runs/signoff.csv`` now holds its figures. Its worst setup
path is the next word-slot bit, ``u_band.u_result.mask[24]`` to ``word_slot[2]``, at +5.3 ps;
hold and everything else are as in top-13. Flat timing and the clock tree were checked again on it, and so were
the top's scan shift, gating and SLVT; reset, the tile's scan shift, power and the combined drop
were not run again, since the ECO only changed three cells' threshold flavour.

Rebuild from a clean checkout (top-11)
--------------------------------------

``make -j 3 signoff`` ran in a fresh clone with an empty build folder and an empty ``HOME``,
in three parts, because the clone was brought up to two fixes made while it ran; each part
took up from the first stage whose inputs had changed content:

- commit 55a5b06 (tree and trunk changes), 95 minutes: synthesis, the tile to its views, the
  tile's sign-off run (SIGNOFF PASS), and the top to its GDS with the ECO of top-10. Stopped
  as the top's sign-off run began.
- commit 7c8bc51 (the buffer ECO), 24 minutes: the top's ECO, final stage and GDS again, and
  the tile's sign-off run begun again. Stopped as the top's sign-off run began.
- commit 5349d19 (the pending M6.W.3 row removed), 7,665 s (2 hours 8 minutes, make's own
  figure): the tile's sign-off run (SIGNOFF PASS, 27 checks), the top's (SIGNOFF PASS, 30
  checks, among them ``record``, which found the clean top's figures matching runs/signoff.csv),
  and ``make checks``: 8 passed and flat timing failed, with the figures of own-checks.
  During the top's sign-off run the clone was moved to commit 50e1dcb, which changed only
  ``runs/signoff.csv`` (the figures of top-11) and the layout picture.

About 4 hours 7 minutes in all, on a machine shared with the runs above and CI. The top's
global route, detailed route and ECO database came out byte for byte as in the main build,
and so did the tile's views. make signoff ends with exit status 1, since flat timing fails.
