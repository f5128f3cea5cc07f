Formal proof of the candidate-word counter
==========================================

Release 1.1 adds ``CANDIDATE_COUNT``, which counts the cycles with ``res_valid`` high modulo
65,536. At eight words a window the count passes 65,535 only after 204,800 cycles, so the
testbench never reaches the wrap. We prove it instead on the patched ``mjv_band_status``, as
``make eco1-sources`` writes it under build/eco1/src/rtl, read together with
``mjv_clock_gate`` and ``mjv_sync`` from the same copy. The properties are bound into the module
from formal/eco1, so the RTL is read as it stands. ``make eco1-proof`` runs SymbiYosys in
build/eco1/proof, with ``multiclock on`` and k-induction on ``smtbmc z3``.

Properties
----------

Registers in the bound checker take the count, ``res_valid`` and ``clk_reset`` at every rising
edge of ``clk``. The assertions compare them with the count after that edge, and they hold at
every solver step, so the count is also seen to stay unchanged between edges.

=================  ========================================================================
property           the count after an edge, given the cycle before it
=================  ========================================================================
``reset_clears``   is 0 when ``clk_reset`` was high
``adds_one``       is the count before plus one, modulo 65,536, when ``res_valid`` was high
                   and ``clk_reset`` low
``wraps``          is 0 when the count before was 0xFFFF, ``res_valid`` high and
                   ``clk_reset`` low
``holds``          is the count before when ``res_valid`` and ``clk_reset`` were low
=================  ========================================================================

The start state is free. Every flop of the module, the count included, may hold any value at
step 0, and no reset is assumed, so the wrap is reached after one edge instead of 65,536. The
cover task shows that each case can happen (``wrap_seen`` from 0xFFFF to 0, ``hold_seen`` and
``reset_seen``, each at step 1), so no assertion holds only because its condition never occurs.

What the model leaves out
-------------------------

- ``mjv_clock_gate`` instantiates the kit's ``ICGx1`` cell, whose Verilog model Yosys cannot
  read. formal/eco1/clock_gate_model.sv gives the cell's function in its place: a latch that is
  open while ``CLK`` is low, on ``ENA`` or ``SE``, and an AND with ``CLK``. Its timing checks
  and delays are not modelled.
- With ``multiclock on``, Yosys replaces each latch and AND with a flop that takes the enable at
  the rising edge of ``clk`` (``replacing clock gate pattern in mjv_band_status with ff``, eight
  times in the prep log). In the solver's steps both forms give a gated edge exactly when the
  enable was high in the step before ``clk`` rises.
- ``scan_en`` is assumed low, so only functional mode is proved. In scan shift the gate is open
  and the counter's flops shift as part of a chain.
- ``clk`` may follow any waveform, and ``res_valid``, ``clk_reset`` and the other inputs may
  change in any solver step. In the block they come from ``clk`` flops, which is a narrower case.
- The proof covers the module alone. That the band connects ``res_valid`` to the result lane's
  output register, and the read path from read select 6 to ``read_value`` and 0x098, are left
  to the testbench.

Runs
----

Both targets ran on 2026-12-26 on the 15-core machine with ``sby -j 2``. The patched
mjv_band_status.sv that they read has SHA-1 299431bf, from eco/eco1/rtl.patch (SHA-1 79cf2773)
on release 1.0's rtl/. The tools were Yosys 0.69 with its built-in ``read_slang``, SBY v0.68
and Z3 4.13.3.

==========================  =========================  ==========================  =========
target and task             engine result              outcome                     wall, s
==========================  =========================  ==========================  =========
``eco1-proof``, prove       basecase and induction     PASS                        0.77
                            pass, depth 8
``eco1-proof``, cover       3 of 3 covers at step 1    PASS                        0.51
``eco1-proof`` in all       make with both tasks       exit status 0               2.0
==========================  =========================  ==========================  =========

::

  engine_0.induction: ##   0:00:00  Trying induction in step 8..
  engine_0.induction: ##   0:00:00  Trying induction in step 7..
  engine_0.induction: ##   0:00:00  Temporal induction successful.
  summary: successful proof by k-induction.
  DONE (PASS, rc=0)

Self-test
---------

``make eco1-proof-selftest`` writes four faulty copies of the patched module with ``sed``
under build/eco1/proof-selftest and runs the same properties on each. It fails unless every
edit changed the file, sby ends in FAIL, and the property that the fault breaks is among those
that fail. An error, an undecided proof or a pass fails the self-test.

============  ==============================================  ==================  =======
mutant        edit                                            failed assertions   wall, s
============  ==============================================  ==================  =======
saturating    the count stops at 0xFFFF                       ``adds_one``,       0.56
                                                              ``wraps``
ungated       the counter's gate enable tied high             ``holds``           0.55
unreset       ``clk_reset`` keeps the count                   ``reset_clears``    0.49
lagging       the gate opens on ``res_valid`` registered      ``adds_one``,       0.41
              once more, so the count is one cycle late       ``wraps``
============  ==============================================  ==================  =======

Each counterexample is two steps long. For the saturating copy the solver starts the count at
0xFFFF with ``res_valid`` high, and after one edge it is still 0xFFFF. The lagging copy is the
counter that the testbench cannot tell from the right one at the ports (run record "Testbench
checks of the candidate-word counter", its list of what the runs do not show): the proof sees it, since ``adds_one`` ties the
count to ``res_valid`` of the same cycle at the module's input, which the band takes from the
result lane's output register. The four mutants ran on 2026-12-26 with the tools above; the
whole target took 2.9 s and exited 0. The first three also ran, with the same outcome, in the
first record of this self-test. We also ran ``eco1-proof`` once with a .sby file that does not
exist. sby wrote no status, and the target stopped with ``task prove gave MISSING``.
