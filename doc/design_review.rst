Design review
=============

The plan was read against the requirements alone by readers who had no part in writing it. Each
finding below is a failing case worked through the plan step by step, and the plan was changed
before design work went on. A second reading of the changed plan found cases 13 to 16. The last
column names the bench run (``+test=NAME``) or the flow run that covers each case. Whether that
run passes is kept in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A commit in cycle 10 of window N reached crossing N's cone flags at cycle 30, and crossing
       N's decision read the image committed for crossing N+2, because every stage loaded from
       one shared image.
     - high
     - The configuration travels with the crossing, as fill, match and decision copies in each
       tile.
     - registers (commits in every cycle of a window during full traffic)
   * - 2
     - Crossing N+2 refills the bank from cycle 54, and crossing N's decision then saw the new
       clusters' valids and hits and gave false candidates.
     - high
     - Each slot's valid, fired-station mask and carried fields are copied into the word buffer
       before the refill, and the decision reads the copy. Each bank's sums are cleared by the
       first beat of its next crossing.
     - workload, random
   * - 3
     - With beat 3 valid and beat 4 absent, a broadcast register that loaded only on a valid beat
       showed beat 3 again with its valids high, so a jet sum of 80 became 160 and jets 6 and 7
       were claimed again as jets 8 and 9.
     - medium
     - In every valid-gated group the valid flop loads every cycle and only the data bits are
       gated.
     - partial, random (absent beats in every position)
   * - 4
     - With six sector-5 clusters stored, four more in one cycle raised a one-bit drop output,
       and the counter, by one.
     - medium
     - The band counts each sector's clusters at the sector decode and drops and counts the excess
       itself. Tiles have no drop output.
     - random (overflows of one to four in one cycle, counters read over APB)
   * - 5
     - Eight words requested over nine cycles left a gap or ran one cycle past the result window.
     - low
     - The eight requests go out in eight consecutive cycles.
     - workload, random (more than eight candidates, checked cycle by cycle)
   * - 6
     - At power-up, gates with unknown or closed enables passed no edge during ``rst_n``, so
       claim-table valids, bank occupancy and ``res_valid`` stayed unknown after reset.
     - high
     - Every clock gate is held open while its domain's synchronized reset is asserted, and each
       reset's minimum length covers its synchronizer, the reset registers and the gates'
       latches.
     - four-state reset simulation, resets, handshake
   * - 7
     - An idle tile's root gate also stopped the registers that capture its cluster valids, the
       marker and ``scan_en``, so the tile never woke, lost its window alignment, and its chains
       did not shift.
     - high
     - The reset register, marker and timer, bank pointer, own valids and wake logic are clocked
       ahead of the root gate. ``scan_en`` goes straight to the scan and test-enable pins.
     - sleep, partial, scan shift simulation with all tiles asleep
   * - 8
     - ``presetn`` alone cleared the request toggle but not the acknowledge, so after an odd
       number of commits the ``clk`` side loaded the reset image, and after an even number it did
       not.
     - medium
     - Both ends of each handshake are reset while either domain is in reset. The ``pclk`` side
       sends its image again when the ``clk`` side leaves reset.
     - resets (``presetn`` after odd and even commit counts), handshake (both resets in each cycle of a transfer)
   * - 9
     - After a realignment, a marker 10 cycles into a window started a crossing that wrote a bank
       still being read, and two crossings' claims met in the reducer.
     - medium
     - A realigning marker is taken only 25 or more cycles after the window started, and the
       straddling crossing is dropped without words and counted.
     - markers
   * - 10
     - Counted from the tile's clock pin, a tile output launched about 200 ps late and used
       355 ps of a 350 ps inside budget.
     - high
     - Budgets on both sides count from the mean clock arrival at the registers, which leaves the
       top about 500 ps of wire.
     - tile sign-off port budgets, flat timing script at the slow and fast corners
   * - 11
     - With tile clock pins at 40, 123, 206 and 289 um, a root at mid-die gave branches of 146,
       63, 20 and 103 um, about 40 ps apart.
     - low
     - The root sits at the midpoint of the pin rows, about 165 um, with every H-tree node in a
       channel.
     - insertion delay and skew from the flat layout after the first top-level tree
   * - 12
     - About 2,800 flops a tile, each 0.073 um2 larger as a scan flop, took a core sized at 60% to
       about 64%.
     - low
     - The 60% counts the cells after scan replacement.
     - CI floorplan check on the placed tile
   * - 13
     - A sleeping tile missed a configuration commit, because its copies sat behind the closed
       root gate.
     - high
     - The root gate opens for the copy-shift edge in every window.
     - sleep
   * - 14
     - The decision copy took the next crossing's thresholds, because the next crossing's first
       beat enters matching before the current one's last beat leaves.
     - high
     - The fill and match copies shift together on one edge, at the end of tile cycle B0 + 2,
       and the decision copy loads on its own crossing's schedule, which is the same edge while
       windows last 25 cycles.
     - sleep (threshold commit between two occupied crossings), registers
   * - 15
     - The first cluster to reach a sleeping tile was stored with stale data, because its data
       flops sat behind the closed gate.
     - high
     - The band sends each tile's cluster valids one cycle ahead of the data, through one more
       band register for cluster and object data. The tile's schedule keeps the latency at 71.
     - sleep
   * - 16
     - A commit never completed while markers were absent, because the compute side loaded only
       at a crossing boundary.
     - medium
     - The compute side takes a commit at once while no window runs.
     - markers

The readings also recomputed, and found sound, the 71-cycle latency, the claim round trip, ``r2``
within 17 bits, the phi wrap (1023 against 0 gives 1), ties across a sector boundary, the die of
about 342 x 372 um with 10 um channels, the band's area, the tile's pin count against its edge
tracks, the M7 tracks over the array, the three-input 14-bit add in about 400 ps, the 1% and 2%
split of the static drop, and the idle and partial-load power given the gating. The station rule
was not checked against the reference thesis.

Release 1.1 change
------------------

The plan for the candidate-word counter (``CANDIDATE_COUNT`` at 0x098, added by functional ECO on
release 1.0's routed top) was read once against the requirements, the released project and the
sign-off command's help. Each case below changed the plan before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - With only the registers' cones copied, a read of 0x098 completes at once with
       ``apb_slverr`` and zero data, because ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are
       combinational from the address. The copied ``read_req`` cone still starts a counter read,
       so ``read_done`` stays set and the next read of 0x080 returns the new counter.
     - high
     - Every register input and every output port of the patched and released synthesized tops
       is compared by proof, and every endpoint whose function differs gets its cone (74
       endpoints, the 18 APB outputs among them).
     - ``candidates`` (each counter read straight after 0x098, and the faults
       ``released_outputs`` and ``read_left_done``); ``equiv`` in the ECO's sign-off run
   * - E2
     - ``files.synth`` as the band alone has neither ``mjv_top``'s ports nor its ``u_band.``
       register names, so ``equiv`` fails and ``gatesim`` has no top to simulate.
     - high
     - The patched ``mjv_top`` is synthesized by the released script with the tile as a black
       box (``make eco1-synth``), and that netlist is ``files.synth``.
     - ``equiv`` and ``gatesim`` in the ECO's sign-off run
   * - E3
     - ``[frozen]`` fails ``clock_tree`` on the added gate and flops and ``placement`` on every
       removed cell, and new cells in a filled top displace fillers.
     - high
     - The start is release 1.0's filled final database. Fillers under new cells are removed
       and the gaps refilled, and the ECO's own reports give every removed, moved and added
       clock-tree cell to the exceptions (``make eco1-frozen``). Goals on cells added, removed,
       resized and moved and on nets rerouted are set from the patch's size before sign-off.
     - ``frozen`` and ``goals`` in the ECO's sign-off run
   * - E4
     - A simulated wrap past 65,535 needs 204,800 cycles at eight words a window, about 200
       times the workload run, and the bench's eleven runs already take 17 of their 40 seconds.
     - high
     - The new checks share one new run and the existing runs' end-of-run reads, and the wrap
       is proved on the patched counter module by k-induction.
     - ``make eco1-proof`` and ``make eco1-proof-selftest``
   * - E5
     - A release run before the ECO has a row in runs/signoff.csv fails ``record``.
     - medium
     - ``signoff run --record`` on an ECO build is committed first, and the release run follows
       at that commit.
     - ``record`` in the clean release run (eco1-2c: 19 of 19 figures, run record "Release 1.1:
       one clean make signoff")
   * - E6
     - ``make checks`` reads release 1.0's paths, so it would measure 1.0 while the ECO is
       signed off.
     - medium
     - The level under check is a setting (``CHECK_LEVEL=eco1``), with results in a folder of
       its own, and ``make signoff`` checks the ECO.
     - ``make checks CHECK_LEVEL=eco1``
   * - E7
     - Coverage and mutants in CI run on the released RTL, which no longer changes, and miss the
       patched copy.
     - medium
     - CI runs every function check on the ECO's configuration with its patched copy, and lock,
       design and bench on release 1.0's top.
     - ``make ci``
   * - E8
     - The new gate drives 16 flops, and ``res_valid`` now reaches it from the result lane's
       flop 150 um away (348 ps of slew against 320 in the first ECO build).
     - medium
     - The gate gets a copy of the window counter's two levels of clock buffers, and repair on
       the patched nets buffers far loads and high-fanout cones against the flow's 200 ps.
     - ``slack``, ``electrical`` and ``clocks`` in the ECO's sign-off run; own clock-tree check

Release 1.2 change
------------------

The plan for the early and late timing views by mode was read once against the requirements,
release 1.1's view scripts and integration notes, and the installed OpenSTA. Each case below
changed the plan before the views were written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - OpenSTA builds its timing graph from the cell of the first library read and pairs every
       other scene's library to it by arc set, warning only where an arc is missing. The
       functional library has no ``scan_in`` setup arc and the shift library no lane or APB
       arcs, so one mode's scenes lose arcs whichever is read first. Files of one base name in
       two folders also resolve to the first read.
     - high
     - Every library of the set carries the same arcs: a mode's library takes the arcs that its
       SDC cuts from the other mode (scripts/write_views.py), and every file and library has a
       name of its own (``mjv_top_shift_ff_early``).
     - ``make views-check`` reads all six scenes in one session and fails on any pairing or
       missing-arc warning; its self-test removes one hold arc from one library (views-1,
       views-2c)
   * - V2
     - Sign-off keeps one worst path an endpoint, so a control input that shares decodes with
       other ports (``ob_valid``, ``apb_sel``) has no slack of its own in its reports, and a
       fast-corner hold table of ``ob_valid[1]`` lowered by 40 ps passes a comparison by
       interface.
     - high
     - The view check times the final layout itself, port by port and edge by edge, from or to
       the port on sign-off's netlist, parasitics and SDC.
     - ``make views-check-selftest``, whose second bad set lowers the hold tables of
       ``ob_valid[1]`` at the fast corner by 40 ps (views-1, views-2c)
   * - V3
     - Each mode holds ``scan_en`` constant, so neither writes an arc, yet ``scan_en`` reaches
       the scan enable of every flop and the test enable of every clock gate.
     - medium
     - The view stage times ``scan_en`` without its case analysis, flat, launched from each
       clock in turn, and writes setup and hold tables against ``clk`` and ``pclk`` into every
       library.
     - ``make views-check`` compares them with flat timing (views-1, views-2c); the
       specification gives ``scan_en`` no budget, so only the optimism tolerance applies to it
   * - V4
     - Chains 0 to 15 begin in a tile, and through the tile's functional view the ``scan_in``
       tables would be up to 22.9 ps optimistic in shift mode. Sign-off uses the same view, so
       a comparison with it shows nothing.
     - low
     - The view stage measures ``scan_in`` and ``scan_en`` flat, through the tiles' own netlists
       and parasitics, and the check compares them with its own flat timing.
     - ``make views-check`` (flat reference for ``scan_in`` and ``scan_en``; views-1, views-2c)

Release 1.0's APB figures quoted in the plan (early derate 0.30, paths of 330 and 1,041 ps) were
replaced by release 1.1's (0.28, 316 and 1,040 ps). The reading found sound hold at an output
through the fast early library, setup through the slow late one, the input tables, the APB
combinational arcs, and derates, which ``set_timing_derate`` without ``-cell_check`` does not
apply to check tables and ``write_timing_model`` sets aside, so the view stage applies them
itself. A port path shares no clock path inside the macro, so pessimism removal does not arise.
