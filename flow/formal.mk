# Formal proof of release 1.1's candidate-word counter on the patched mjv_band_status
# sby runs from the repository root, because the .sby file names its sources from there.

ECO1_PROOF := $(ECO1)/proof
ECO1_PROOF_SELFTEST := $(ECO1)/proof-selftest
ECO1_PROOF_SBY := formal/eco1/candidate_count.sby

# A proof passes only on sby's PASS. FAIL, UNKNOWN, ERROR, a time-out or a missing status
# file stop make.
.PHONY: eco1-proof
eco1-proof: eco1-sources
	rm -rf $(ECO1_PROOF)
	mkdir -p $(ECO1_PROOF)
	for task in prove cover; do \
	  TIMEFORMAT="$$task %R s wall"; \
	  { time sby -j 2 -f -d $(ECO1_PROOF)/$$task $(ECO1_PROOF_SBY) $$task > $(ECO1_PROOF)/$$task.log 2>&1; } 2>> $(ECO1_PROOF)/times.txt || true; \
	  grep -E 'summary|DONE' $(ECO1_PROOF)/$$task.log || true; \
	  status=$$(cut -d' ' -f1 $(ECO1_PROOF)/$$task/status 2>/dev/null || echo MISSING); \
	  if [ "$$status" != PASS ]; then \
	    echo "eco1-proof: task $$task gave $$status, see $(ECO1_PROOF)/$$task.log"; \
	    exit 1; \
	  fi; \
	done
	cat $(ECO1_PROOF)/times.txt
	@echo "eco1-proof: PASS"

# Each mutant breaks one property and must end in sby's FAIL on that property. A sed that
# matches nothing, or any other outcome of sby, fails the self-test.
.PHONY: eco1-proof-selftest
eco1-proof-selftest: eco1-sources
	rm -rf $(ECO1_PROOF_SELFTEST)
	mkdir -p $(addprefix $(ECO1_PROOF_SELFTEST)/,saturating ungated unreset lagging)

	# Mutated copies of the patched module
	sed "s/candidate_count <= candidate_count + 16'd1;/candidate_count <= candidate_count + 16'(candidate_count != 16'hFFFF);/" \
	  $(ECO1_SRC)/rtl/mjv_band_status.sv > $(ECO1_PROOF_SELFTEST)/saturating/mjv_band_status.sv
	sed "s/\.enable     (res_valid || clk_reset)/.enable     (1'b1)/" \
	  $(ECO1_SRC)/rtl/mjv_band_status.sv > $(ECO1_PROOF_SELFTEST)/ungated/mjv_band_status.sv
	sed "s/candidate_count <= '0;/candidate_count <= candidate_count;/" \
	  $(ECO1_SRC)/rtl/mjv_band_status.sv > $(ECO1_PROOF_SELFTEST)/unreset/mjv_band_status.sv
	# A count one cycle behind the result lane: the gate opens on a registered res_valid. The
	# bench cannot tell it from the ports, since a read may sample the count at any edge while
	# it is open; the proof's adds_one must.
	sed -e "s/\.enable     (res_valid || clk_reset)/.enable     (res_valid_late || clk_reset)/" \
	  -e "s|^  // Candidate words sent, counted modulo 2^16 like window_count$$|  logic res_valid_late;\n  always_ff @(posedge clk) res_valid_late <= res_valid;\n&|" \
	  $(ECO1_SRC)/rtl/mjv_band_status.sv > $(ECO1_PROOF_SELFTEST)/lagging/mjv_band_status.sv

	for pair in saturating:wraps ungated:holds unreset:reset_clears lagging:adds_one; do \
	  mutant=$${pair%%:*}; \
	  property=$${pair#*:}; \
	  folder=$(ECO1_PROOF_SELFTEST)/$$mutant; \
	  if cmp -s $(ECO1_SRC)/rtl/mjv_band_status.sv $$folder/mjv_band_status.sv; then \
	    echo "eco1-proof-selftest: the $$mutant edit changed nothing"; \
	    exit 1; \
	  fi; \
	  TIMEFORMAT="$$mutant %R s wall"; \
	  { time sby -j 2 -f -d $$folder/sby $(ECO1_PROOF_SBY) $$mutant > $$folder/sby.log 2>&1; } 2>> $(ECO1_PROOF_SELFTEST)/times.txt || true; \
	  grep -E 'failed assertion|DONE' $$folder/sby.log || true; \
	  status=$$(cut -d' ' -f1 $$folder/sby/status 2>/dev/null || echo MISSING); \
	  if [ "$$status" != FAIL ]; then \
	    echo "eco1-proof-selftest: $$mutant gave $$status, not FAIL"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "failed assertion .*u_candidate_count_props\.$$property " $$folder/sby.log; then \
	    echo "eco1-proof-selftest: $$mutant failed, but not on $$property"; \
	    exit 1; \
	  fi; \
	done
	cat $(ECO1_PROOF_SELFTEST)/times.txt
	@echo "eco1-proof-selftest: every mutant failed on its property"
