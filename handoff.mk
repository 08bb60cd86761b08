# HAND-OFF
# The hand-off copies every level's GDS, abstract, timing views, netlist,
# SPEF and constraints out of BUILD_ROOT, which it only reads. No stage is a
# prerequisite: a missing or stale input stops the target instead of being
# rebuilt. Each mode's SDC is also written back in a session of its own, as
# the tool resolved it.
HANDOFF_ROOT ?= build/handoff
HANDOFF_OPENROAD := taskset -c $(CPUS) openroad -no_splash -exit -threads 1

handoff:
	@test "$$(realpath -m $(HANDOFF_ROOT))" != "$$(realpath -m $(BUILD_ROOT))" \
	  || { echo "HANDOFF_ROOT must not be the build root"; exit 1; }
	@rm -rf $(HANDOFF_ROOT)/manifest.txt $(HANDOFF_ROOT)/logs $(addprefix $(HANDOFF_ROOT)/,$(LEVELS))
	@mkdir -p $(HANDOFF_ROOT)/logs
	taskset -c $(CPUS) python3 scripts/handoff.py collect --build $(BUILD_ROOT) --out $(HANDOFF_ROOT)
	@for level in $(LEVELS); do for mode in func shift; do \
	  log=$(HANDOFF_ROOT)/logs/$${level}_$$mode.log; \
	  echo "$$level $$mode sdc: log in $$log"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD_ROOT)/$$level THREADS=1 \
	  MRE_PIPE_VIEWS=$(BUILD_ROOT)/mre_pipe/views MRE_COUNT_VIEWS=$(BUILD_ROOT)/mre_count/views \
	  MODE_SDC=$(HANDOFF_ROOT)/$$level/constraints/$$level.$$mode.sdc HANDOFF_SDC=$(HANDOFF_ROOT)/$$level/$${level}_$$mode.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl >$$log 2>&1 \
	    || { tail -20 $$log; echo "$$level $$mode sdc failed"; exit 1; }; \
	done; done
	taskset -c $(CPUS) python3 scripts/handoff.py manifest --build $(BUILD_ROOT) --out $(HANDOFF_ROOT)

# Each case breaks a linked copy of the build tree. The hand-off must stop on
# it with the line that the case expects. A case removes a link before it
# writes a file in its place, so that the build tree stays as it is.
HANDOFF_CASE_ROOT ?= build/handoff_cases

.PHONY: handoff-cases
handoff-cases:
	@for case in tests/cases/handoff_*.sh; do \
	  name=$$(basename $$case .sh); tree=$(HANDOFF_CASE_ROOT)/$$name; \
	  rm -rf $$tree; mkdir -p $$tree; \
	  for level in $(LEVELS); do cp -rs $$(realpath $(BUILD_ROOT)/$$level) $$tree/ || exit 1; done; \
	  (cd $$tree && taskset -c $(CPUS) bash $(CURDIR)/$$case) || { echo "$$case: the case could not be applied"; exit 1; }; \
	  if $(MAKE) --no-print-directory handoff BUILD_ROOT=$$tree HANDOFF_ROOT=$$tree/handoff >$$tree/handoff.log 2>&1; then \
	    echo "$$case: the hand-off passed a bad tree"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  grep -E "$$expected" $$tree/handoff.log || { echo "$$case: the hand-off stopped without '$$expected'"; exit 1; }; \
	  echo "$$case: rejected as expected"; \
	done
