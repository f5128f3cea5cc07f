Timing view of the top
======================

Run top-13 is the new layout of the top. ``make -j 2 views`` wrote its hand-off views from the
final database in 9 min 38 s, each corner's Liberty view in a session of its own at 4 threads.
``scripts/top_model_ports.py`` then timed the view alone at the port budgets of the specification
and compared the worst port slacks with the top-13 sign-off run, whose verdict was PASS, at SS,
TT and FF in functional mode. Each comparison took under 4 s. The view's output arcs were taken
early at 0.90 and, for the APB outputs' hold, at 0.30 (``--early-derate``).

Early derate of the view
------------------------

A Liberty arc holds one delay for early and late paths, and ``write_timing_model`` writes the
latest. The views stage now measures, without derates and without output load, the ratio of the
earliest to the latest path of every output arc (995 at each corner) and prints the smallest
ratio of each output bus::

  views: slow corner, res_data from clk, earliest/latest 0.961 (res_data[60] rise from clk, 10 ps slew, 644.3/670.5 ps), 0.95 x r = 0.91
  views: slow corner, scan_out from pclk, earliest/latest 0.951 (scan_out[16] fall from pclk, 10 ps slew, 364.6/383.3 ps), 0.95 x r = 0.90
  views: slow corner, apb_rdata from pclk, earliest/latest 0.317 (apb_rdata[11] fall from pclk, 10 ps slew, 329.9/1041.3 ps), 0.95 x r = 0.30
  views: slow corner, r = 0.317 over 995 output arcs, early derate 0.95 x r = 0.30

The result lane and the scan outputs leave their registers through short paths, so their ratios
lie between 0.951 and 0.973 at every corner, and 0.90 covers them. The APB outputs do not
fit one derate. ``apb_rdata[11]`` comes from a configuration register through three cells, but
also from ``config_req`` through the busy and error decode, eighteen cells. At 0.30, which those
arcs need, the view's hold on the result lane drops 240 to 400 ps below sign-off. The view is
therefore taken at 0.90, and the APB outputs' hold is checked in a second run at 0.30, as
"Integration of mjv_top", section Timing view, now states.

Output wires
------------

The first comparison had the view optimistic for setup at two output ports, although the worst
setup slack of every interface agreed within 1.4 ps. Setup slack of the view less sign-off's:

===============  ======  ==================  ===================
port             corner  before (ps)         with the wire term
===============  ======  ==================  ===================
``res_data[6]``  SS      +5.1                +0.2
                 TT      +4.4                0.0
                 FF      +5.2                -0.1
``apb_ready``    SS      +6.7                +0.3
                 TT      +7.9                +0.2
                 FF      +9.0                +0.1
===============  ======  ==================  ===================

Both pins sit at the end of a long wire from their last buffer. In the flat layout at FF and
without derates, the wire to ``apb_ready`` takes 5.75 ps with no load and 23.28 ps with the
10 fF of sign-off, while the buffer itself slows by only 1.45 ps. ``write_timing_model`` builds
the load axis of an output arc from the buffer's own table, so it charges the load through the
buffer alone and loses the wire's resistance. The views stage now times every output at 10 fF as
well, and adds the part that the table misses to each delay table in proportion to the load
beyond the pin's own capacitance::

  views: fast corner, output wires, largest change 8.5 ps at 10 fF (apb_ready cell_fall)

The Liberty views written by the full ``make views`` are byte for byte those of the step-by-step
builds.

View against sign-off
---------------------

Worst port slack of each interface (ps). The view's arcs are taken early at 0.90, and at 0.30 for
hold at the APB outputs. A positive difference is a view more optimistic than sign-off.

=============  ======  ===============  ===========  ==========  ==============  ==========  ==========
interface      corner  setup, sign-off  setup, view  difference  hold, sign-off  hold, view  difference
=============  ======  ===============  ===========  ==========  ==============  ==========  ==========
cluster lanes  SS      +255.8           +253.9       -2.0        +46.5           +44.0       -2.5
               TT      +359.0           +356.8       -2.3        +20.5           +17.7       -2.8
               FF      +413.7           +411.2       -2.4        +4.7            +1.7        -3.0
object lanes   SS      +193.1           +191.1       -2.0        +42.3           +39.8       -2.5
               TT      +273.4           +271.4       -2.0        +21.2           +18.5       -2.7
               FF      +316.7           +314.3       -2.4        +5.4            +2.4        -3.0
result lane    SS      +277.7           +277.9       +0.2        +122.6          +110.6      -12.0
               TT      +353.3           +353.2       0.0         +84.0           +74.1       -9.9
               FF      +397.5           +397.4       -0.1        +61.9           +53.0       -8.8
APB in         SS      +989.2           +989.5       +0.3        +49.1           +45.1       -4.0
               TT      +1302.7          +1302.9      +0.2        +32.1           +26.7       -5.4
               FF      +1478.5          +1478.6      +0.1        +19.1           +13.7       -5.4
APB out        SS      +989.2           +989.5       +0.3        +179.0          +55.4       -123.5
               TT      +1302.7          +1302.9      +0.2        +124.9          +36.5       -88.4
               FF      +1478.5          +1478.6      +0.1        +91.8           +25.1       -66.7
=============  ======  ===============  ===========  ==========  ==============  ==========  ==========

The inputs' setup and hold arcs carry their 3 ps margin, so the view is 2.0 to 5.4 ps pessimistic
there. The early derate changes only the outputs' hold:

===========  ======  =============  =======  =======
interface    corner  at 0.95 (SDC)  at 0.90  at 0.30
===========  ======  =============  =======  =======
result lane  SS      +20.4          -12.0    -401.5
             TT      +14.2          -9.9     -299.3
             FF      +10.5          -8.8     -241.2
APB out      SS      +13.8          +3.3     -123.5
             TT      +9.4           +1.9     -88.4
             FF      +7.2           +1.5     -66.7
===========  ======  =============  =======  =======

An interface's worst port can hide a port whose view is much further off, so the script also
compares every output port with its own sign-off slack and prints the port with the largest
difference:

===========  ======  =================  ==========  =================  ==========
interface    corner  port, at 0.90      difference  port, at 0.30      difference
===========  ======  =================  ==========  =================  ==========
result lane  SS      ``res_data[6]``    -8.8        ``res_valid``      -401.5
             TT      ``res_data[6]``    -8.6        ``res_valid``      -299.3
             FF      ``res_data[22]``   -7.7        ``res_valid``      -241.2
APB out      SS      ``apb_rdata[11]``  +134.3      ``apb_rdata[11]``  -86.3
             TT      ``apb_rdata[16]``  +89.0       ``apb_rdata[16]``  -61.9
             FF      ``apb_rdata[16]``  +66.5       ``apb_rdata[16]``  -45.0
===========  ======  =================  ==========  =================  ==========

At 0.90 the view is nowhere more than 0.3 ps optimistic for setup, and for hold it is optimistic
only at the APB outputs, by up to 134.3 ps at a single port. At 0.30 no port of the view is
optimistic.

Not run and open
----------------

- Shift mode was not compared. The view is written in functional mode only.
- The per-port comparison covers outputs only. Sign-off lists the worst path of each endpoint, so
  an input's own worst slack is not in its reports.
- The APB outputs need a second hold run at 0.30 in the chip flow. A separate Liberty view for
  early paths would remove it and was not built.
- The wire term is linear in the load and was measured at 10 fF only. The new branches of the
  views stage that stop on an output arc without a path or a delay table without a load axis
  were not seen to fail on a bad input.
