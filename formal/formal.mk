# ============================================================================
# formal.mk   Proofs of surviving mutants
# ============================================================================

# Each proof compares a unit with a copy that carries one survivor's term,
# and its self-test runs the same harness on a copy with a term that must
# differ. A proof passes only on PASS, and a self-test only on FAIL with a
# trace. An error, a time-out or an undecided run fails both.
FORMAL_DIR    := build/formal
FORMAL_PROOFS := lane_request_plane lane_control_plane lane_fifo_write top_tile_sent lane_prefix_done top_queue_previous
FORMAL_SECONDS ?= 1800

# Copies under build/formal/src
formal-sources:
	python3 formal/mutate.py --out $(FORMAL_DIR)/src

prove-mutants: formal-sources
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  timeout $(FORMAL_SECONDS) sby -f --prefix $(FORMAL_DIR)/$$proof formal/$$proof.sby survivor \
	    > $(FORMAL_DIR)/$$proof.survivor.log 2>&1; \
	  status=$$(head -n 1 $(FORMAL_DIR)/$${proof}_survivor/status 2>/dev/null | cut -d' ' -f1); \
	  echo "prove-mutants: $$proof $${status:-ERROR}"; \
	  test "$$status" = PASS || failed="$$failed $$proof"; \
	done; \
	test -z "$$failed" || { echo "prove-mutants: FAIL:$$failed"; exit 1; }

prove-mutants-selftest: formal-sources
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  timeout $(FORMAL_SECONDS) sby -f --prefix $(FORMAL_DIR)/$$proof formal/$$proof.sby selftest \
	    > $(FORMAL_DIR)/$$proof.selftest.log 2>&1; \
	  status=$$(head -n 1 $(FORMAL_DIR)/$${proof}_selftest/status 2>/dev/null | cut -d' ' -f1); \
	  echo "prove-mutants-selftest: $$proof $${status:-ERROR} (FAIL expected)"; \
	  test "$$status" = FAIL || failed="$$failed $$proof"; \
	done; \
	test -z "$$failed" || { echo "prove-mutants-selftest: FAIL:$$failed"; exit 1; }

.PHONY: formal-sources prove-mutants prove-mutants-selftest
