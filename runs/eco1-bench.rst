Testbench checks of the candidate-word counter
==============================================

Release 1.1 adds ``CANDIDATE_COUNT`` at 0x098. The reference model and the testbench change
with it as two patches in eco/eco1, ``model.patch`` and ``bench.patch``, which
``make eco1-sources`` applies with the RTL patch to the copy under build/eco1/src. The model
takes 0x098 as the seventh counter and counts it modulo 65,536. The bench adds one to its count
in every cycle in which the model expects a word on the result lane, so the end-of-run counter
reads of all eleven existing runs now compare ``CANDIDATE_COUNT`` with the model exactly. In the
registers run, 0x098 leaves the list of unmapped addresses (0x09A and 0x0A0 take its place) and
joins the counters whose writes and reads during ``rst_n`` must fail.

The new run ``candidates`` (``+test=candidates``) sends crossings in which every stored cluster
is a candidate, so each result window carries eight words. It then checks the following:

- Sixteen reads in traffic each return a count between the model's counts when the read was
  asked for and when it completed. A value that the count held for one cycle only shows that
  the read sampled it at an edge with a word on the lane. At least two reads must do so, and five
  of the sixteen did.
- ``presetn`` alone starts under an open read of 0x098, and the reads after it still lie in the
  model's range, so the count was kept.
- ``rst_n`` alone is applied in traffic. A read while ``STATUS.CLK_RESET`` is set fails with zero
  data, a read started just after ``rst_n`` rises returns zero, and later reads count from zero.
- Four writes to 0x098 (0, 0xFFFF, a random value and bit 16) complete with ``apb_slverr``.
  ``STATUS``, the configuration image and the count are unchanged afterwards.
- Each counter from 0x080 to 0x094 is read straight after a read of 0x098 and returns its own
  value. The run fails if the model's values lie too close together to tell a mixed-up read.

Run times
---------

Times are Verilator's wall time per run. The release 1.0 column is the released bench on the
released RTL (``signoff run signoff/mjv_top.toml --only lock,design,bench``, which passed). The
release 1.1 column is the first ECO run (``--only lock,design,bench``, which passed).

==========  ===============  ===============
run         release 1.0 (s)  release 1.1 (s)
==========  ===============  ===============
workload    0.34             0.42
idle        0.24             0.23
partial     0.21             0.23
random      0.92             1.00
corners     0.67             0.71
registers   3.60             4.04
resets      1.86             1.92
markers     0.46             0.54
sleep       0.46             0.48
handshake   2.51             2.59
sweep       2.14             2.29
candidates  --               0.60
all runs    13.4             15.0
==========  ===============  ===============

The twelve runs stay well inside the bench's 40 seconds. In the later coverage and mutants run
they took 16.7 s in all.

Faults
------

Each fault is a patch under tests/faults that adds one more patch to eco/eco1. Its build is
``make eco1-sources``, so the patched copy is rebuilt with the fault in it. Every fault is
listed in signoff/mjv_top-eco1.toml and must fail the new run. ``--only faults`` gave::

  PASS  faults       7 of 7 items passed, 503 s

========================================  =====================================================================  =========================================
fault                                     first failure in the new run                                           other runs that fail
========================================  =====================================================================  =========================================
``candidate_count_kept_by_rst_n``         ``CANDIDATE_COUNT reads 648, expected 32 to 58``                       registers, resets, handshake
``candidate_count_cleared_by_presetn``    ``CANDIDATE_COUNT reads 16, expected 536 to 560``                      resets
``candidate_count_misses_first_word``     ``CANDIDATE_COUNT reads 72, expected 75 to 104``                       all except idle
``candidate_count_write_accepted``        ``APB write of 098 (data 00000000): expected slverr 1, seen 0``        registers
``candidate_count_released_outputs``      ``APB  read of 098 (data 00000000): expected slverr 0, seen 1``        all
``candidate_count_read_left_done``        ``counter read of 098 completed in access cycle 1, expected 3 to 11``  random, registers, resets, markers, sweep
``candidate_count_selects_window_count``  ``CANDIDATE_COUNT reads 6, expected 24 to 48``                         all
========================================  =====================================================================  =========================================

``candidate_count_released_outputs`` stands for a netlist that takes in the new counter read
but keeps release 1.0's cones for ``apb_ready``, ``apb_slverr`` and ``apb_rdata``. A read of
0x098 then completes at once with ``apb_slverr`` while it still starts a counter read, and the
next counter read returns the new count. ``candidate_count_read_left_done`` leaves the read done
after a read of 0x098, with the same effect on the next read.

Coverage and mutants
--------------------

``signoff run signoff/mjv_top-eco1.toml --only bench,coverage,mutants`` on the patched copy::

  PASS  coverage     3 of 3 items passed, 127 s
  PASS  mutants      2 of 2 items passed, 1108 s

Lines are at 100% (806 of 806) and branches at 99.0% (309 of 312). The three open branches are
the saturation of ``DROP_CANDIDATES``, ``MARKER_ERRORS`` and ``DROP_CROSSINGS``, as in release
1.0. Mutants caught 30 of 30 over all modules (at least 26) and 17 of 20 in control logic (at
least 14). The three control survivors are release 1.0's: the track-sum gate held open by
reset, the jet-sum update on a cycle without a beat, and the schedule's wake logic held awake.

Not checked
-----------

- The wrap from 65,535 to 0 is not simulated. It is proved on the patched status module (run
  record "Formal proof of the candidate-word counter").
- A count that lags the result lane by one cycle (the gate enabled from a registered
  ``res_valid``) passes every run. The interface lets a read sample at any edge between its
  first access cycle and its completion, so from the ports it differs only at the sample edge,
  and the bench cannot see the difference. We tried it on a patched copy, where all twelve runs
  passed, and it is not a listed fault. The counter's proof does see it: the same edit is the
  mutant ``lagging`` of ``make eco1-proof-selftest``, and it fails ``adds_one`` (run record
  "Formal proof of the candidate-word counter").
- In this seed the read under ``presetn`` is abandoned, and the read just after ``rst_n``
  completes with ``apb_slverr``. The other outcome of each, a completed read that the bench would
  check against the model's range, is not reached.
- The default mutant draw has no mutant in the new counter or its select. The seven faults
  above stand in for it.
- Gate-level runs of the new run (``gatesim``) belong to the ECO's full sign-off run and were
  not run here.
