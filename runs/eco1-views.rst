Hand-off views of release 1.1
=============================

``make -j 2 views CHECK_LEVEL=eco1`` wrote release 1.1's hand-off set from the ECO's database
(eco1-1, build of commit 1cb568f) into build/views-eco1 in 11 minutes, without running a layout
stage: the GDS with the tile's cells in it, the LEF abstract, a Liberty view at SS, TT and FF,
the netlists and parasitics of both levels, and the SDC of both modes, 11 files. The tile's
views are release 1.0's. Neither ``make views-ports`` nor ``make tile-model-terms`` had run on
release 1.0's clean build (their records stand from top-13), so both ran here on release 1.1's.

Top view against sign-off
-------------------------

``make views-ports CHECK_LEVEL=eco1`` times the view alone at the port budgets and compares it
with eco1-1's sign-off, in the functional mode. It ran with the view's arcs early at the SDC's
0.95, and again by ``scripts/top_model_ports.py --early-derate`` at 0.90 and at 0.28. A positive
difference is a view more optimistic than sign-off. The inputs and setup do not depend on the
early derate:

=============  ======  ===============  ===========  ==========  ==============  ==========  ==========
interface      corner  setup, sign-off  setup, view  difference  hold, sign-off  hold, view  difference
=============  ======  ===============  ===========  ==========  ==============  ==========  ==========
cluster lanes  SS      +256.1           +254.1       -2.0        +47.1           +44.5       -2.6
               FF      +413.9           +411.5       -2.4        +5.1            +2.1        -3.0
object lanes   SS      +192.7           +190.7       -2.0        +42.9           +40.3       -2.6
               FF      +316.5           +314.2       -2.4        +5.8            +2.8        -3.0
result lane    SS      +278.0           +278.3       +0.2        see below
               FF      +397.6           +397.5       -0.1
APB in         SS      +791.5           +791.7       +0.3        +54.2           +49.0       -5.2
               FF      +1381.6          +1381.7      +0.1        +18.9           +13.5       -5.5
APB out        SS      +791.5           +791.7       +0.3        see below
               FF      +1381.6          +1381.7      +0.1
=============  ======  ===============  ===========  ==========  ==============  ==========  ==========

Hold at the outputs, difference of the view against sign-off at the worst port of each
interface, and at the port furthest from sign-off (ps):

===========  ======  =============  =======  =======  ==================================
interface    corner  at 0.95 (SDC)  at 0.90  at 0.28  furthest port, at 0.90 and 0.28
===========  ======  =============  =======  =======  ==================================
result lane  SS      +20.4          -11.9    -412.9   ``res_data[6]`` -8.8, ``res_valid``
                                                      -412.9
             FF      +10.3          -9.0     -248.3
APB out      SS      +8.1           -2.6     -135.7   ``apb_rdata[14]`` +126.0 and -114.8
             TT      +5.3           -2.1     -96.7    ``apb_rdata[14]`` +84.0 and -79.9
             FF      +4.1           -1.3     -77.1    ``apb_rdata[14]`` +60.2 and -59.3
===========  ======  =============  =======  =======  ==================================

As in release 1.0, the view holds one arc per output, so the early derate that makes every
port's hold pessimistic differs between the APB outputs and the rest. At 0.90 the result lane
and every interface's worst port lie below sign-off, but ``apb_rdata[14]``'s own hold is 126.0
ps optimistic at the slow corner, since its earliest path (316.2 ps from ``apb_addr[0]``) is 0.304
of its latest (1,039.6 ps). At 0.28 no port of any interface is optimistic ("view more than 5 ps
optimistic: nowhere"). Release 1.0 needed 0.30 there; the ECO's copied read-data cone made the
shortest APB path relatively shorter, so integration takes 1.1's APB arcs early at 0.28
(doc/integration.rst).

Tile view against flat timing
-----------------------------

``make tile-model-terms CHECK_LEVEL=eco1`` times the worst paths through the tiles' pins flat
(both levels' sign-off netlists and parasitics) and through the tile's view, in 13 minutes. A
positive difference is a view more optimistic than flat timing:

======  ======  =====  =========  ========  ========  ===========
mode    corner  check  direction  flat      view      view - flat
======  ======  =====  =========  ========  ========  ===========
func    SS      setup  in         +8.3      +6.9      -1.4
func    SS      setup  out        +12.1     +12.7     +0.6
func    SS      hold   in         +134.9    +132.6    -2.3
func    SS      hold   out        +52.5     +43.0     -9.4
func    FF      setup  in         +392.0    +390.0    -2.0
func    FF      setup  out        +335.7    +336.4    +0.7
func    FF      hold   in         +36.0     +28.8     -7.3
func    FF      hold   out        +41.6     +34.5     -7.1
shift   SS      setup  in         +5315.6   +5324.6   +9.0
shift   FF      setup  in         +5583.5   +5606.4   +22.9
======  ======  =====  =========  ========  ========  ===========

The shift mode's other rows equal the functional ones. The worst path into a tile is again a
configuration register into tile 15 (``u_band.u_timer.r2_track[7]`` to
``u_config.fill_r2_track[7]``), at +8.3 ps flat and +6.9 ps through the view. The view is
within 0.7 ps of flat timing or pessimistic everywhere except on scan inputs in shift mode,
where it is up to 22.9 ps optimistic on paths with more than 5.3 ns of slack, the open item that
release 1.0 already lists.
