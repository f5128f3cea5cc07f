ECO of release 1.1 on release 1.0's top (eco1-1)
==================================================

Release 1.1 adds ``CANDIDATE_COUNT`` (0x098) to the band. We built it as a functional ECO on
release 1.0's routed and filled top as make rebuilds it (top-15c), so the tile, the top's ports,
pins and outline, and every cell outside the patch stay as released. Run eco1-1 is the first
whole sign-off run of that layout, ``signoff run signoff/mjv_top-eco1.toml -j 8 --record`` on
the build of commit 1cb568f: SIGNOFF PASS, 31 checks passed, with antenna, rebuilt and record
not applicable (the run wrote the record).

The patch
---------

``make eco1-synth`` synthesizes the patched top with the released script and the tile as a black
box. ``scripts/eco_patch.py`` then compares the patched and released synthesized tops at every
register input, clock-gate input, tile input and output port. An endpoint whose cone is the
same gate for gate is taken as unchanged; every other one is proved by Yosys over the two
netlists cut at registers and ports (``equiv_simple``, one proof an endpoint, no proof leaning
on another). 74 endpoints change: the 18 APB outputs that are combinational from the address
(``apb_rdata[15:0]``, ``apb_ready``, ``apb_slverr``), the inputs of ``read_req``, ``read_done``,
``read_select`` and the 16 ``read_value`` flops, and the new counter's 16 flops and clock gate.
Each changed cone is copied from the patched netlist down to nets that the layout already
holds, found by gate-for-gate identity or by random simulation and a proof (56 nets), which
leaves 388 gates and 17 sequential cells to copy. ``make eco1-patch-selftest`` shows the
comparison finding no change between the released netlist and itself, and exactly one changed
endpoint when a copy moves ``window_count[0]``'s input to its own output (24 s).

``flow/eco1/patch.tcl`` applies the patch to ``build/mjv_top/final.odb``:

.. code-block:: text

   eco1: 965017 fillers taken out
   eco1: 405 cells created from the patch
   eco1: 300 dead cells removed
   eco1: new flops go into chain 3 between u_band.u_status.window_count\[15\]$_SDFF_PP0_ and u_band.u_status.commit_window\[13\]$_SDFF_PP0_
   [INFO RSZ-0034] Found 63 slew violations.
   [INFO RSZ-0038] Inserted 87 buffers in 40 nets.
   eco1: released cells resized by repair_design: 19 (...)
   eco1: 1092 nets to route
   eco1: 0 router violations, 0 antenna violations
   refill: 962917 fillers restored, 2100 covered by new cells
   refill: 1443 fillers added in the gaps

The new gate takes the clock branch of the window counter's gate and gets a copy of that gate's
two levels of buffers (one BUFx12f, then two), so the new flops see the window counter's
insertion delay. The 16 flops join scan chain 3 after the last window counter bit there, which
takes that chain from 3,573 to 3,589 flops. Every other cell is held while the legalizer places
the new ones (largest move 2.3 um), and the touched nets are routed by an incremental global
and detailed route in the same session (five passes, from 2,295 violations to 0). Release 1.0's
setup ECO (``flow/top/eco.tcl``), fill and extraction, and GDS scripts then run unchanged on
build/eco1: the setup ECO found nothing to change.

.. code-block:: text

   eco: before, setup WNS 5.3 ps, hold WNS 4.9 ps
   eco: 0 endpoints under 5 ps of setup slack
   final: setup WNS 5.3 ps, hold WNS 4.9 ps, 122 slew, capacitance or fanout violations

The 122 are the flow's own 200 ps slew margin, missed on the same 122 pins as in release 1.0
(tile pins among them). Sign-off holds slew to the libraries' 320 ps, and ``electrical``
passed.

.. image:: images/mjv_top_eco1_band.png

The picture (``make pictures``) shows the band from x = 30 to 170 um with the ECO's new and
resized cells in green: the APB read path on the left and the new counter beside the status
counters on the right.

Earlier builds
--------------

The first build left ``res_valid``'s flop driving 150 um to the new gate's enable, 348 ps of
slew against 320, and release 1.0's setup ECO then tried to place a buffer in a row that was
already filled (DPL-0036). The patch stage now runs ``repair_design`` on the patched nets alone
(every other net held by ``dont_touch``) before legalization, with 30% slew and 20% capacitance
margins, since the placement estimate read 5 misses where the routed layout had about 180 on
new cells. Repair with released cells held failed (RSZ-3006: it cannot move the loads of a
held cell), and resizing released cells in place made two overlap (DPL-0033), so resized
released cells are legalized with the new ones and listed as moved.

The second build looped ``apb_slverr``'s port buffer onto its own output. The proofs of net
pairs had run in one Yosys design, where two outputs of one net become aliases and one pair's
proof can rest on another pair that fails. Pairs now run in batches in which no net appears
twice, each output is a gate of its own, and a proof's report must name both sides alike. The
own power check on that build (``make check-power CHECK_LEVEL=eco1``) stopped on the loop in
Verilator, before any sign-off run on it.

Before both, the first patch stage's refill placed new fillers over restored ones, since
``filler_placement`` does not see fillers that a script puts back (DPL-0033 on every gap).
refill.tcl now fills the gaps of the changed rows itself, in a session of its own.

Size and frozen check
---------------------

The goals were set from the patch stage's report before the sign-off run, and ``frozen`` kept
ports, pins, pin order, outline, placement and clock tree, with the 328 names that the ECO's
reports give (300 dead cells, 8 moved released cells, 20 clock-tree cells and flops) as
exceptions (``make eco1-frozen``). Sign-off does not count fillers.

================  ======  =========
figure            goal    eco1-1
================  ======  =========
cells_added       495     495
cells_removed     300     300
cells_resized     19      19
cells_moved       19      8
nets_rerouted     1,700   1,539
================  ======  =========

Slack before and after
----------------------

Before is release 1.0's sign-off run (top-15c), after is eco1-1, both from sign-off's report at
each mode and corner (ps).

=====  ======  ==============  =============  =============  ============
mode   corner  setup before    setup after    hold before    hold after
=====  ======  ==============  =============  =============  ============
func   SS      +5.3            +5.3           +21.0          +23.6
func   FF      +316.7          +316.5         +4.7           +5.1
shift  SS      +565.8          +508.0         +21.0          +23.6
shift  FF      +773.3          +753.2         +10.8          +8.7
=====  ======  ==============  =============  =============  ============

Functional setup is still bound by the band's word-slot path, and hold by a cluster-lane input,
as in release 1.0. The ECO's worst setup path in scan shift is the new read path from
``read_select`` to ``read_value`` (``pclk`` to ``clk``, held to 1.0 ns by the crossing's maximum
delay). At the endpoints that the patch changed or added, sign-off's worst setup is +206.3 ps
(``candidate_count[15]``, func SS) and the worst hold +17.0 ps (``read_req``'s scan input, func
FF), read from the timing tables of eco1-1. With that margin the ECO adds no hold buffer, and
its script has no hold repair of its own. Cell area grew from 3,018.3 to 3,041.4 um2 in the band, wire length from 984,522 to
989,102 um, and sign-off's power at the top fell from 110.56 to 110.19 mW.

What was not run here
---------------------

This run is on an incrementally built database, not on a clean checkout; the clean
``make signoff`` with the release bars comes after this record. Once the record was committed
(b675a2a), ``signoff run signoff/mjv_top-eco1.toml --release`` on the same build, with its own
output folder, gave SIGNOFF PASS with 32 checks: ``record`` compared 19 figures with
runs/signoff.csv and passed, and only antenna and rebuilt were not applicable. It took 83
minutes at six jobs, 50 of them in ``drc``.

A second build of the ECO, from a fresh clone of 1cb568f in a build folder that held only release
1.0's tile, top and synthesis, ran the ECO's stages from ``make eco1-synth`` to ``make eco1-gds``
(patch stage 979 s at 8 threads) and gave a final netlist, DEF, chain list, patch and exception
lists equal byte for byte to this build's.
