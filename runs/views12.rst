Release 1.2: early and late timing views by mode
=================================================

Release 1.2 replaces the top's Liberty view, which integration reads in place of the netlist. The
layout is release 1.1's (eco1-1, rebuilt unchanged as eco1-2c). Run views-1 wrote the new set,
twelve libraries, from the ECO's final database in the main build folder at commit fa84cdb
(``make views CHECK_LEVEL=eco1``, 17 minutes at ``-j 3``). The view check (``make views-check
CHECK_LEVEL=eco1``) then compared every port, edge, check and scene with the layout and passed, and
its self-test passed. Figures are in ps. "Layout" is the check's own timing of the port on
sign-off's netlist, parasitics and SDC, flat for ``scan_in`` and ``scan_en``.

How the views are made
----------------------

Each corner and mode has a session at the top, through the tile's view as sign-off reads it, and
a flat session through the tiles' netlists and parasitics for ``scan_in`` and ``scan_en`` and the
clock insertion (flow/top/views_measure.tcl). Input tables are measured from each port's slack
at every pair of data and clock slews. Output arcs are the latest and earliest paths to each
output at every clock or data slew and at every load, the SPEF read again after each load.
scripts/write_views.py writes the early and late library of each mode from them, a mode's
library taking the arcs that its SDC cuts from the other mode, so all twelve carry the same
5,373 tables.

Three faults were found on the way, each in the first run that could show it:

- In shift mode the top session found no path to any ``scan_out``. The kit's clock gates carry a
  condition on their clock arc under which OpenSTA passes no edge while ``scan_en`` holds them
  open, so every gated flop was unclocked. Sign-off and the flat timing check read copies of the
  kit's sequential libraries without it, and the view sessions now do the same
  (scripts/views_liberty.py).
- The first full set failed the view check in 739 pairs: the lanes' setup was 1.2 to 1.3 ps
  optimistic at the slow corner, the ``pclk`` ports 3 to 4 ps, and hold at ``scan_in[5]`` 20.0 ps.
  Each input carried the capacitance of its whole net, which the chip's ``BUFx4_ASAP7_75t_R``
  drives more slowly as a lump than through the net's resistance (``scan_in[5]`` has 28.7 fF,
  ``pclk`` 14.3 fF). The early libraries now give every input no capacitance and the late ones
  the whole net, which bounds the driver from both sides for any strength.
- The second set left two failures, both ``scan_en`` falling, hold against ``pclk`` at the fast
  corner in either mode: -1.9 ps through the views where the layout has +2.1 ps, under the
  check's own budget for ``scan_en`` (the whole cycle of each clock). The view is 4.0 ps
  pessimistic there, mostly from the ``pclk`` pin's bound. The specification gives ``scan_en`` no
  budget, and the layout itself misses that one at the slow corner against ``clk`` (setup
  -630.2 ps, hold -10.2 ps), so the check now holds ``scan_en`` to the optimism tolerance only.
  This rule was added after the failure was seen, and it is listed as open.

The check
---------

``make views-check`` builds a small chip around the macro: every input driven by a
``BUFx4_ASAP7_75t_R``, every output loaded with 10 fF, and the port budgets of the stand-alone SDC
moved to each corner by its table of clock arrivals. It reads all twelve libraries and six scenes
in one OpenSTA session, each scene with a mode and an SDC of its own, fails on any warning about
the views, and times every port from or to its pin, by edge and check, in each scene. The same
ports are timed on the layout by the check's own sessions. It fails where the view is more than
1.0 ps optimistic, where the view fails a check that the layout passes, or where a port is timed
on one side only. Its self-test makes three bad sets, and the check must fail each at its port:
``res_data[5]``'s early arcs 30 ps later, ``ob_valid[1]``'s hold tables at the fast corner 40 ps
lower, and one hold arc of ``apb_enable`` missing from one library (OpenSTA's ``Warning 1111``).

::

  check views: PASS (5514 pairs in 6 scenes; largest optimism 0.6 ps at apb_addr[2] rise setup in func SS, tolerance 1.0 ps)
  selftest views late_output: PASS (res_data[5] fall hold (clk) in func FF: view optimistic)
  selftest views low_hold: PASS (ob_valid[1] fall hold (clk) in func FF: view optimistic)
  selftest views missing_arc: PASS (view session: Warning 1111: cell mjv_top_func_ss_early/mjv_top pclk -> apb_enable timing group hold not found in cell mjv_top_shift_tt_late/mjv_top.)

The same commit at release 1.0's level, run views-1r (``make views`` and ``make views-check`` on
release 1.0's top in the same build folder, 31 and 12 minutes beside the clean run of release
1.2), wrote the twelve libraries with the same 5,373 tables each and passed::

  check views: PASS (5514 pairs in 6 scenes; largest optimism 0.5 ps at apb_sel rise setup in func SS, tolerance 1.0 ps)

From an empty cache the check took 654 s at two sessions of four threads. With the layout's
sessions cached it takes about 15 s, and the self-test about 60 s.

Before and after
----------------

Worst slack by interface at the slow and fast corners: the layout, release 1.1's single view with
its arcs early at 0.90 and, in the second run the integration notes asked for, at 0.28, and the new
pair. Release 1.1's view is timed in the same chip in functional mode only, since it has no shift
arcs and none for ``scan_en``.

=============  =====  ======  =====  =======  ===========  ===========  ========
interface      mode   corner  check   layout  1.1 at 0.90  1.1 at 0.28  1.2 pair
=============  =====  ======  =====  =======  ===========  ===========  ========
cluster lanes  func   SS      setup    256.1        254.1        254.1     249.8
cluster lanes  func   SS      hold      47.1         44.5         44.5      45.4
cluster lanes  func   FF      setup    413.9        411.5        411.5     411.1
cluster lanes  func   FF      hold       5.1          2.1          2.1       4.1
object lanes   func   SS      setup    192.7        190.7        190.7     186.4
object lanes   func   SS      hold      42.9         40.3         40.3      41.0
object lanes   func   FF      setup    316.5        314.2        314.2     313.8
object lanes   func   FF      hold       5.8          2.8          2.8       4.8
result lane    func   SS      setup    278.0        278.3        278.3     278.3
result lane    func   SS      hold     119.1        107.2       -293.8     112.8
result lane    func   FF      setup    397.6        397.5        397.5     397.5
result lane    func   FF      hold      60.2         51.2       -188.2      57.3
APB in         func   SS      setup    791.5        791.7        791.7     791.8
APB in         func   SS      hold      54.2         49.0         49.0      39.9
APB in         func   FF      setup  1,381.6      1,381.7      1,381.7   1,381.7
APB in         func   FF      hold      18.9         13.5         13.5      15.2
APB out        func   SS      setup    791.5        791.7        791.7     791.8
APB out        func   SS      hold     187.8        185.1         52.1     178.3
APB out        func   FF      setup  1,381.6      1,381.7      1,381.7   1,381.7
APB out        func   FF      hold      91.1         89.8         14.0      86.6
scan in        func   SS      hold      99.8         94.7         94.7      95.6
scan in        func   FF      hold      31.0         25.5         25.5      27.7
scan enable    func   SS      setup   -630.2           --           --    -636.7
scan enable    func   SS      hold     -10.2           --           --     -12.7
scan enable    func   FF      setup     10.0           --           --       7.1
scan enable    func   FF      hold       2.1           --           --      -1.9
resets         func   SS      setup    935.6      1,112.2      1,112.2     934.9
resets         func   FF      setup    965.9      1,078.2      1,078.2     965.2
scan in        shift  SS      setup  5,323.4           --           --   5,317.0
scan in        shift  SS      hold      99.8           --           --      95.6
scan in        shift  FF      setup  5,606.7           --           --   5,603.8
scan in        shift  FF      hold      31.0           --           --      27.7
scan out       shift  SS      setup  5,476.9           --           --   5,477.1
scan out       shift  SS      hold     140.7           --           --     134.4
scan out       shift  FF      setup  5,696.7           --           --   5,696.6
scan out       shift  FF      hold      69.9           --           --      66.9
scan enable    shift  SS      setup  8,369.8           --           --   8,363.3
scan enable    shift  SS      hold     -10.2           --           --     -12.7
scan enable    shift  FF      setup  9,010.0           --           --   9,007.1
scan enable    shift  FF      hold       2.1           --           --      -1.9
resets         shift  SS      setup    935.6           --           --     934.9
resets         shift  FF      setup    965.9           --           --     965.2
=============  =====  ======  =====  =======  ===========  ===========  ========

Release 1.1's view, from the check's report on it at 0.90::

  interface      mode  largest                        where  smallest                       where
  result lane    func     13.6          res_bx rise hold SS      -0.2  res_data[43] fall setup SS
  APB out        func      3.6      apb_slverr rise hold SS    -146.4  apb_rdata[14] rise hold SS
  scan in        func      6.6      scan_in[0] rise hold SS     -14.6     scan_in[5] rise hold SS
  resets         func   -100.5        presetn rise setup FF    -494.0         rst_n fall setup SS

The 1.1 view at 0.90 looks close by interface, but its worst port hides others. Under 0.90 it was
optimistic at ``apb_rdata[14]`` by 146.4 ps in hold at the slow corner, at ``scan_in[5]`` by 14.6
ps, and at the resets by up to 494.0 ps, since its reset arc counted the clock's latency that the
SDC's bound ignores. Under 0.28 the result lane's hold fell to -293.8 ps against +119.1 ps on the
layout, which is why that rule needed two runs. The new pair passes the check in one session at
every corner and mode, and is at most 0.6 ps optimistic anywhere.

Largest pessimism of the new pair (layout less view, ps) by interface, over both modes and every
corner::

  cluster lanes       6.4   cl_data[120] fall setup SS
  object lanes        8.2   ob_data[74] rise hold SS
  result lane         6.3   res_valid fall hold SS
  APB in            152.2   apb_wdata[15] rise setup SS
  APB out            29.7   apb_ready fall hold SS
  scan in            34.7   scan_in[5] rise hold SS
  scan out           28.7   scan_out[16] fall hold SS
  scan enable        29.1   scan_en fall setup SS
  resets              1.1   rst_n fall setup FF

Most of it is the bound on the chip's driver: the early libraries give the ``pclk`` pin no
capacitance, so a chip times its ``pclk`` edge into the macro about 23 ps early at the slow corner,
and ``scan_in[5]``'s 28.7 fF of wire weighs the same way. At ``apb_wdata`` the combinational arcs
to the read data hold one table an output edge, the worse of the input's two edges.

Not covered
-----------

- The check uses one driver and one load, those of the SDC. Other drivers and loads read the
  tables elsewhere, where only the measurement itself stands behind them.
- Output transition tables and the clock-tree path arcs are not compared with the layout.
- ``apb_rdata[17]`` to ``[31]`` are tied low and timed on neither side.
- The ``scan_en`` budget is the check's own, and a slack below zero there is not judged.
- The release 1.1 comparison covers functional mode only.
- Views and check here ran on the main build folder's layouts, whose final files equal
  eco1-2c's and top-16c's; the clean run of release 1.2 repeats them at the ECO's level from an
  empty folder.
