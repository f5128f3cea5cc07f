Tile routing and sign-off
=========================

Run tile-4 takes the tile from its clock tree through detailed routing, fill, GDS and views
(``make tile-views``) and runs ``signoff run signoff/mjv_tile.toml --record`` on the result.
An earlier route of the same flow (the 01:53 database) had passed setup at +5.7 ps but left
two scan outputs driven straight by their chains' last flops::

  electrical:port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The scan stitching stage now buffers every scan output, and tile-4 is the reroute with that
change. Detailed routing took 37 minutes at 8 threads and ended with no router violation.

=============================  ============  ============
figure                         first route   tile-4
=============================  ============  ============
setup slack, slow (ps)         +5.7          -9.5
hold slack, fast (ps)          +4.5          +6.5
clock latency, slow (ps)       286           285
clock skew (ps)                43            43
port skew (ps)                 23.5          25.0
IR drop (limit 1%)             0.204%        0.204%
power, full-load workload      6.29 mW       6.29 mW
utilization                    67.6%         67.6%
=============================  ============  ============

In tile-4, 24 checks pass, among them equivalence, the RTL comparison (77 of 10,366 compare
points rest on 20,000 random cycles, the rest are proved), gate-level simulation, structure,
crossings, DRC (on 36 of the 64 windows of the die; 11,416 markers lie in rules that stock
blocks break too), LVS, routing, the grid, power and IR drop. Setup misses::

  setup/func/SS: -0.009485 ns, r2_track[13] to u_config.fill_r2_track[13]$_DFF_P_/D; 2 of 6940 endpoints miss

Both failing endpoints are input ports of the configuration bus, which have the tile's 650 ps
outside budget, and the route lost 16 ps against the flow's global-route estimate on them. The
miss was listed in signoff/pending and closed by the ECO below, not by a change to the budget.

Two weaknesses stand: hold inside the tile is only +6.5 ps, against the 4 to 6 ps that flat
timing loses inside a block, and the tile's clock latency of 285 ps is over the plan's 200 ps.
With the top's tree at 259 ps to the tile pins, insertion at every flop is estimated at 559 ps
(top-clock-tree), inside the 600 ps limit.

tile-5: ECO on the routed database
----------------------------------

The stage ``flow/tile/8_eco.tcl`` reads the routed tile with its extracted parasitics, walks
the worst path of every endpoint with less than 10 ps of setup slack, and keeps the
threshold-flavour swap that gains most on it, provided hold through the cell stays at least 10
ps. Six endpoints qualified. Five cells changed from RVT to LVT: four HB2xp67 hold buffers on
input paths (``r2_track[13]``, ``r2_jet[16]``, ``r2_track[6]``, ``tile_id[3]``, each with 51 to
54 ps of hold slack at the fast corner) and one OA222x2 in the claim logic. The flavours share
pins and metal, so no cell moved and the routing stands; one filler beside a swapped cell was
re-placed in the matching flavour.

A first version of the stage legalized the touched cells and rerouted their 15 nets. The
router reported 473, 407 and 401 violations after its first three passes on the reloaded
database and was stopped after about 20 minutes. That is unexplained and is a risk for any
later ECO that has to reroute.

=============================  ============  ============
figure                         tile-4        tile-5
=============================  ============  ============
setup slack, slow (ps)         -9.5          +12.3
setup slack, typical (ps)      +106.5        +118.6
hold slack, fast (ps)          +6.5          +6.5
power, full-load workload      6.29 mW      6.29 mW
router violations              0             0
=============================  ============  ============

tile-6: the same tile, views from the tile flow alone
------------------------------------------------------

The tile's views are now written by the tile flow only (``flow/tile/7_views.tcl``, one corner
a session, from an SDC without driving cells), and the top reads them from there. Run tile-6
is ``signoff run signoff/mjv_tile.toml --record`` on the unchanged ECO database after that
change. It gave SIGNOFF PASS with 26 checks and figures equal to tile-5's, so
``runs/signoff.csv`` did not change. The top's sign-off runs read this run for their check
``levels``.

tile-6c: rebuilt from a clean checkout
--------------------------------------

``make -j 3 signoff`` on a fresh clone with an empty build folder and an empty ``HOME``
rebuilt the tile from synthesis to its views in 43 minutes (detailed routing 33 of them, at
8 threads beside other work), and its sign-off run passed with 27 checks, ``record`` among
them: all 18 recorded figures lie within 2% of tile-5's. The rebuilt ECO netlist is
byte-for-byte the one in this checkout's build folder, and the ECO summary is the same
(setup +12.0 ps and hold +6.4 ps by the flow's own extraction, five swaps). The top's part
of that rebuild is recorded in the top's run record.

Sign-off with the outline goal (tile-7)
---------------------------------------

At the RTL freeze the tile's outline joined its limits as a goal, ``die_area_um2`` at most
5,315 um2. ``signoff run signoff/mjv_tile.toml`` on the same ECO database as tile-6 gave
**SIGNOFF PASS**, 28 checks (goals among them: 5,314.4 um2), in 16 minutes at 4 cores. Its
figures are those of tile-6: setup +12.3 ps, hold +6.5 ps, 3,359.2 um2 of cells. The run was
made in the build of top-13, whose views stage streamed the tile's GDS again, so that the top's
sign-off finds the tile's run on the same GDS.
