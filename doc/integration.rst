Integration of mjv_top
======================

``mjv_top`` is the jet-veto matcher as one hard macro on ASAP7. It computes on ``clk`` at 1.0 GHz,
is set up over APB on ``pclk`` at 100 MHz, and has no other clock. Sixteen copies of the hardened
tile ``mjv_tile`` stand in a 4 x 4 array above a band of top-level logic along the south edge, and
every pin except ``clk`` lies beside that band. What the ports carry, cycle by cycle, is given in
"Interface of the jet-veto matcher". Each figure below names the run that gave it, as listed in
"Runs". Run top-14 is the top's signed-off layout, top-13 with three threshold swaps more in its
ECO, and tile-7 the tile's (the layout of tile-6). Figures named top-13 hold for top-14. Release
1.0 (commit 47f6d1d) is the clean rebuild of these two layouts, unchanged, as runs tile-8c and
top-15c, which passed sign-off under the release bars and every own check.

Release 1.1
-----------

Release 1.1 (commit 9e5a46d) adds the read-only register ``CANDIDATE_COUNT`` at 0x098 ("Interface
of the jet-veto matcher", section Registers). It is built as an ECO on release 1.0's routed top
(run eco1-1), so most of what integration holds stays as it was. Its clean rebuild (run eco1-2c,
with tile-9c and top-16c) gave the same layout and passed sign-off under the release bars and
every own check, and its views equal eco1-1's (Liberty, LEF, netlists and SDC byte for byte).

======================================  =================================================================
view or property                        release 1.1 against release 1.0
======================================  =================================================================
ports, pin shapes, pin order, outline   unchanged (sign-off's ``frozen`` check), so the LEF abstract is
                                        the same
the tile and its views                  unchanged
GDS, DEF, netlist, parasitics           new: 495 cells added and 300 removed in the band, 1,539 nets
                                        rerouted, every other cell in place
top's Liberty view                      new: the APB outputs ``apb_rdata``, ``apb_ready`` and
                                        ``apb_slverr`` are combinational from the address and their
                                        cones changed, so their arcs must be taken from 1.1's view;
                                        their early derate is 0.28 (0.95 x 0.304, ``apb_rdata[14]``
                                        from ``apb_addr[0]`` at the slow corner), not 0.30, and 0.90
                                        stays for every other output
scan                                    chain 3 has 3,589 flops (16 more); the other 16 chains are as in
                                        release 1.0
register map                            0x098 reads ``CANDIDATE_COUNT``; in release 1.0 it completes with
                                        ``apb_slverr``
timing at sign-off                      setup +5.3 ps and hold +5.1 ps, as in release 1.0 (top-15c:
                                        +5.3 and +4.7)
======================================  =================================================================

The tables below are release 1.0's where they name a run of it. ``make views CHECK_LEVEL=eco1``
writes the release 1.1 set from the ECO's database into build/views-eco1.

Outline and views
-----------------

The die is 342.144 x 374.490 um (128,130 um2) with its origin at the southwest corner, and the
positions on this page are for the macro placed R0 (top-13). The band fills the rows from y =
1.08 to 31.59 um, and the tiles, each 72.90 um square, start at y = 41.85 um. Signals are routed
on M2 to M7 and the supply mesh covers the whole die on M8 and M9, so no layer is left for chip
wiring across the macro.

The flow hands over the routed GDS, DEF, netlist and parasitics of the top (``make top-gds``), the
tile's GDS, LEF, netlist, parasitics and a Liberty view for each corner (``make tile-views``), and
the constraints of both modes in ``constraints/``. ``make views`` collects the macro's own set in
``build/views``: its GDS with the tile's cells in it, an abstract LEF, a Liberty view for each
corner (see Timing view), the netlists and parasitics of both levels, and the constraints of both
modes with their port delays written as numbers for the slow corner.

Pins
----

Every signal pin is 0.024 um wide and 0.192 um deep at the die edge. Positions are pin centres
along the edge, from the DEF of top-11 (top-13 has the same floorplan).

======  ============================================================  =====  ====================  ==========
edge    pins, in order along the edge                                 layer  position (um)         pitch (um)
======  ============================================================  =====  ====================  ==========
south   ``cl_bx``, then for each cluster lane i ``cl_valid[i]`` and   M5     x = 117.708 to        0.384
        ``cl_data[48i]`` to ``cl_data[48i+47]``                              192.972
south   for each object lane i ``ob_valid[i]`` and ``ob_data[40i]``   M5     x = 193.356 to        0.384
        to ``ob_data[40i+39]``                                               224.460
east    ``res_bx``, ``res_valid``, ``res_data[0]`` to                 M4     y = 3.324 to 28.284   0.384
        ``res_data[63]``
west    ``scan_in[0]`` to ``[16]``, ``scan_out[0]`` to ``[16]``,      M4     y = 1.644 to 10.284   0.24
        ``scan_en``, ``rst_n``, ``presetn``
west    ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,     M4     y = 10.524 to         0.24
        ``apb_wdata``, ``pclk`` (y = 21.804), ``apb_rdata``,                 29.964
        ``apb_ready``, ``apb_slverr``
north   ``clk``                                                       M5     x = 5.004             --
======  ============================================================  =====  ====================  ==========

Buses run from bit 0 upward, west to east on the south edge and south to north on the east and
west edges. The supply pins are described under Supply.

Clocks
------

``clk`` enters at the northwest corner. A trunk of buffers runs from the pin along the north margin
and down the centre channel to the root, from where an H-tree of equal branches reaches the
sixteen tile clock pins and one branch feeds the band. ``pclk`` enters on the west edge among the
APB pins and clocks only the west end of the band. The two clocks are asynchronous, and every
path between them is a synchronizer or a held handshake.

Insertion delay is the arrival of the rising edge at a flop's clock pin, counted from the macro's
clock pin. The figures marked flat are timed through both levels, with each tile's own netlist
and parasitics, and without derates.

======================================  ==================  ==================  ==============
figure                                  SS                  FF                  run
======================================  ==================  ==================  ==============
``clk``, every flop (flat)              490.1 to 550.0 ps   294.9 to 362.2 ps   top-13, tile-7
``clk`` skew over every flop (flat)     59.9 ps             67.2 ps             top-13, tile-7
``clk``, mean at the port registers     504.8 ps            308.7 ps            top-13
``pclk``, every flop (flat)             168.7 to 194.1 ps   96.8 to 111.0 ps    top-13
``pclk``, mean at the port registers    180.7 ps            103.4 ps            top-13
======================================  ==================  ==================  ==============

At the typical corner the means at the port registers are 379.4 ps (``clk``) and 131.0 ps
(``pclk``). The port registers of ``clk`` lie within 25.0 ps of their mean at the slow corner
(limit 50 ps). The specification caps insertion at 600 ps and skew at 100 ps so that the
neighbours' trees can match the macro's. The port budgets below count from the mean at the port
registers, so a neighbour's interface registers must see the same edge as those. That is the
edge at the macro's ``clk`` pin, delayed by 504.8 ps at the slow corner and by 308.7 ps at the
fast (top-13).

Port budgets
------------

A budget is the share of the cycle outside the macro, given as an input or output delay from the
mean clock arrival at the port registers. The maximum bounds setup. The minimum is 0 for every
port and bounds hold, so new data may reach an input pin at the reference edge and no earlier.
Sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF.

=============  ===========================================  =========================  ==================
interface      ports                                        clock                      outside, maximum
=============  ===========================================  =========================  ==================
cluster lanes  ``cl_bx``, ``cl_valid``, ``cl_data``         ``clk``                    400 ps in
object lanes   ``ob_valid``, ``ob_data``                    ``clk``                    500 ps in
result lane    ``res_bx``, ``res_valid``, ``res_data``      ``clk``                    450 ps out
APB            ``apb_*``                                    ``pclk``                   4 ns in, 4 ns out
scan, shift    ``scan_in``, ``scan_out``                    ``clk`` (chains 0 to 15)   4 ns in, 4 ns out
mode only                                                   and ``pclk`` (16), 10 ns
resets         ``rst_n``, ``presetn``                       asynchronous               1.0 ns to the
                                                                                       first synchronizer
                                                                                       stage, no hold
=============  ===========================================  =========================  ==================

The macro's own share is the rest of the cycle, for example 600 ps from the cluster pins to the
ingress registers, and it also covers the 30 ps setup uncertainty and the derates. In top-13 the
thinnest port slack is hold on the cluster lanes, +4.7 ps at the fast corner (``cl_data[137]``).
The result lane has +285.6 ps of setup at the slow corner and +57.1 ps of hold at the fast, and
the scan outputs +5,479 ps and +65.9 ps in shift mode. Sign-off holds ``scan_en`` constant in each mode, so its change is not
timed there. The layout flow gave it the whole ``clk`` cycle from the reference edge.

Timing view
-----------

The Liberty view of each corner is written in functional mode from the final layout. Its inputs
carry setup and hold tables over data and clock slew, measured with the sign-off derates. Its
outputs carry clock-to-output arcs, and the APB outputs also combinational arcs from the APB
inputs, because ``apb_ready``, ``apb_slverr`` and the read data are decoded from the transfer's
address and control within the access phase.

A Liberty arc holds one delay for early and late paths, and each output arc of the view is the
latest path. A chip flow must therefore take the view's arcs early at 0.95 x r instead of 0.95,
where r is the smallest ratio of the earliest to the latest path of an arc. ``make views``
measures r on the final layout without derates and without output load, at each clock slew of
the view (10, 40 and 80 ps) and at each data slew for the combinational arcs, and prints it in
its log. The figures below are from top-13.

=================================  ==============  =====  =====  =====
outputs                            arcs from       SS     TT     FF
=================================  ==============  =====  =====  =====
``res_bx``, ``res_valid``,         ``clk``         0.961  0.965  0.968
``res_data``
``scan_out[0]`` to ``[15]``        ``clk``         0.962  0.965  0.967
``scan_out[16]``                   ``pclk``        0.951  0.955  0.957
``apb_rdata``                      ``pclk``        0.317  0.335  0.347
``apb_rdata``                      APB inputs      0.330  0.339  0.350
``apb_ready``, ``apb_slverr``      ``pclk``        0.388  0.408  0.425
``apb_ready``, ``apb_slverr``      APB inputs      0.445  0.447  0.442
=================================  ==============  =====  =====  =====

The view's arcs are taken early at 0.90, which is 0.95 x 0.951 rounded down, from
``scan_out[16]`` at the slow corner (top-13)::

  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */mjv_top]

The APB outputs are the exception. ``apb_rdata[11]`` leaves its configuration register through
three cells, but it is also gated by the busy and error decode, eighteen cells from
``config_req``. Its earliest path is 330 ps against a latest of 1,041 ps at the slow corner. The
APB arcs need 0.30, and at 0.30 the view puts the result lane's hold at -179.3 ps at the fast
corner, against +61.9 ps in sign-off (top-13). Hold at the APB outputs is therefore checked in a
second run with the view's arcs early at 0.30, and every other check comes from the run at 0.90.
At 0.90 the view overstates hold at ``apb_rdata[11]`` by 134.3 ps at the slow corner, and at
0.30 it lies below sign-off at every APB output (top-13).

``write_timing_model`` leaves out the resistance of the wire between an output's last buffer and
its pin, through which the chip's load is charged. ``make views`` therefore measures each
output's delay at a 10 fF load and adds the difference to its tables in proportion to the load.
The largest such term is 8.5 ps, at ``apb_ready`` at the fast corner (top-13).

Supply
------

``VDD`` and ``VSS`` each have 16 pin shapes on M9, vertical straps 1.6 um wide on a 21.6 um pitch
running from y = 1.071 to 373.419 um. The ``VDD`` straps are centred at x = 5.68 + 21.6k um and the
``VSS`` straps at x = 3.08 + 21.6k um, for k = 0 to 15 (top-13). Horizontal M8 straps of the same
width and pitch lie under them, and M7, M6 and M5 straps carry the mesh down to the band's rails
and to each tile's M5 supply straps. The chip connects its grid to the M9 straps.

The static drop limit of 3% per rail is shared between the levels, because their drops add.
Sign-off computes each level with ideal supplies at its own pins, at 0.7 V.

==========================  =====  ==========================  ==========================  ==============
level                       limit  VDD                         VSS                         run
==========================  =====  ==========================  ==========================  ==============
top, down to the tile pins  2%     0.999% (6.99 mV), tile 5    1.018% (7.12 mV), tile 5    top-13
tile, inside                1%     0.193% (1.35 mV)            0.204% (1.43 mV)            tile-6
both together               3%     1.19%                       1.22%                       top-13, tile-7
==========================  =====  ==========================  ==========================  ==============

The drop of the chip's own grid down to the M9 straps comes on top of these figures.

Power
-----

Standard-cell power is measured on the final netlists of top-13 and tile-7 with their extracted
parasitics. The testbench runs each load on the netlists, and its activity is averaged over 1,000
cycles of ``clk``, from 325 to 1,325 ns of each run. The window starts at the first falling edge
after cycle 324, where the testbench's loaded windows begin. The simulation has no delays, so
glitches are not counted. The slow and fast figures take the full load's activity from that
simulation with the kit's libraries of the corner and the same parasitics, since the flow
extracts one set for every corner.

===========================  =======  ==============  ==========  ===========  ============  ===========
load (bench run)             corner   16 tiles (mW)   band (mW)   total (mW)   current (mA)  of full load
===========================  =======  ==============  ==========  ===========  ============  ===========
idle (``idle``)              TT       6.75            1.49        8.24         11.8          4.5%
partial load (``partial``)   TT       35.00           6.99        41.99        60.0          22.9%
full load (``workload``)     TT       167.21          16.07       183.28       261.8         100%
full load (``workload``)     SS       135.91          13.24       149.15       236.7         --
full load (``workload``)     FF       221.14          20.38       241.51       313.6         --
===========================  =======  ==============  ==========  ===========  ============  ===========

All figures are from top-13 and tile-7 (top-11 gave the same, but for 20.37 and 241.50 mW at
FF). Currents are at the corner's supply: 0.70 V at TT, 0.63 V
at SS (100 C) and 0.77 V at FF (0 C). Sign-off's own power figure of 110.6 mW at TT (top-13) is
lower because it averages over the whole workload run of 2,091 ns, start-up included.

Resets
------

``rst_n`` resets the compute side and ``presetn`` the APB side. Each is asynchronous at its pin and
reaches only its own two-flop synchronizer. Both clocks must run while a reset is held.

=============  ================================  ============================================
reset          minimum length                    first access after it rises
=============  ================================  ============================================
``rst_n``      16 ``clk`` and 4 ``pclk`` cycles  markers and clusters from ``clk`` cycle 4
``presetn``    16 ``clk`` and 4 ``pclk`` cycles  an APB transfer with its setup cycle in
                                                 ``pclk`` cycle 4 or later
=============  ================================  ============================================

Cycle 0 is the first rising edge of the clock after the reset rises. At the nominal clocks the
``pclk`` count is the longer one, 40 ns. What each reset clears alone and together is given in
"Interface of the jet-veto matcher", section Resets.

Configuration over APB
----------------------

The registers are written into an image on the APB side and take effect only when the image is
committed. The full rules, with every error case, are in "Interface of the jet-veto matcher",
sections APB, Registers and Configuration transfer. A normal set-up runs as follows:

1. After both resets, read ``STATUS`` (0x004) until ``CLK_RESET`` and ``BUSY`` are both clear.
   When the compute side leaves reset the APB side sends its image once by itself, with ``BUSY``
   set until it is taken.
2. Write the configuration registers (0x010 to 0x028, and ``DEAD_MASK`` at 0x040 + 4s). A write
   while ``BUSY`` is set completes with ``apb_slverr`` and changes nothing.
3. Write ``CTRL`` (0x000) with ``COMMIT`` (0x1), or with ``COMMIT`` and ``REALIGN`` (0x3) to make
   the crossing timer wait for a realigning marker.
4. Read ``STATUS`` until ``BUSY`` clears. The compute side takes the image at the end of a
   window's cycle 24, or at once while no window runs, so a change never applies to part of a
   crossing.
5. Where the exact crossing matters, read ``COMMIT_WINDOW`` (0x090), the number of the first
   window that uses the new image.

For example, narrowing the veto cone during traffic takes a write of ``R2_VETO`` (0x018), a write
of 0x1 to ``CTRL``, and reads of ``STATUS`` until it returns 0. Counter reads take two to ten
``pclk`` cycles to complete.

Scan
----

The macro has 17 scan chains. ``scan_en`` high selects every flop's scan input and opens every
clock gate, so all chains shift with the tiles asleep. The kit's scan flop has only an inverting
output, so each chain inverts once a flop, and a chain of odd length returns its input inverted.

=======  ===========================  ===========  ===============  =========================================
chain    ports                        shift clock  flops (top-13)   content
=======  ===========================  ===========  ===============  =========================================
0 to 15  ``scan_in[c]``,              ``clk``      3,568 (c mod 4   chain c mod 4 of the four tiles in
         ``scan_out[c]``                           = 0), 3,569      column c div 4 (855 or 856 flops each,
                                                   (1, 2), 3,573    tile-6), then 148 or 149 band flops
                                                   (3)
16       ``scan_in[16]``,             ``pclk``     349              every ``pclk`` flop of the band
         ``scan_out[16]``
=======  ===========================  ===========  ===============  =========================================

Both clocks shift at 10 ns. The project's scan shift check simulated every chain of the top-13
netlist with ``rst_n`` and ``presetn`` held high, and every bit came out after exactly its chain's
length.

Sign-off conditions
-------------------

Both levels were signed off (top-13, tile-7) in a functional mode and a scan shift mode, with setup
and hold timed at all three corners and one set of extracted parasitics for all of them.

======  =======  ===========
corner  supply   temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

=======================================  ==================================================
setting                                  value
=======================================  ==================================================
``clk`` period                           1.0 ns functional, 10 ns in shift
``pclk`` period                          10 ns in both modes
clock uncertainty                        30 ps setup, 10 ps hold, both clocks
on-chip variation                        cells and wires derated by 0.95 early and 1.05 late
crossings between the clocks             1.0 ns maximum delay, without clock latency and
                                         without hold
slew and capacitance                     the libraries' limits (320 ps slew), and at most
                                         60 ps of slew on the clock tree at TT
=======================================  ==================================================

In top-14 the worst setup slack was +5.3 ps (functional, SS), the worst hold slack +4.7 ps
(functional, FF) and the worst clock slew 48.2 ps. The top times the tiles through the tile's
Liberty views, written from the tile's routed database with derated setup and hold tables over
slew, and takes the tile's clock-to-output arcs early at 0.88 instead of 0.95
("Specification of the jet-veto matcher", section "Timing model of the tile").

Open items
----------

- Setup at the top is met by +5.3 ps (top-14) on the band's word-slot path, and hold by +4.7 ps
  on a cluster-lane input.
- In scan shift the top times the tiles through their functional Liberty view, up to 24.5 ps
  optimistic on scan-input paths with more than 5.3 ns of slack; flat timing covers that mode.
- The Liberty view holds one delay an arc, so hold at the APB outputs needs its own run with
  the view's arcs early at 0.30 (see Timing view). A separate view for early paths would remove
  that run.
- DRC ran on 266 of the top's 1,330 windows (top-11) and on 36 of the tile's 64 (tile-6). The kit
  has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting
  devices, and it has no antenna rules.
- No SDC limits the slew on clock paths, so the clock-path slew check does not apply. The largest
  clock slew timed flat was 78.9 ps at the slow corner (top-13), inside a tile.
- The slow and fast power figures rest on the typical corner's simulated activity and on one set
  of parasitics.
