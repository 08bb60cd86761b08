SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= halyard_mre
LEVELS := halyard_mre mre_pipe mre_count
PARTITIONS := mre_pipe mre_count
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

BUILD_ROOT ?= build
PARTITION_ROOT ?= $(BUILD_ROOT)
B := $(BUILD_ROOT)/$(LEVEL)
STAMPS := $(B)/stamps
FLOW_HOME ?= /opt/orfs/flow
SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc
SDC := $(SDC_FUNC) $(filter-out %.func.sdc %.shift.sdc,$(wildcard constraints/$(LEVEL).*.sdc constraints/mre_environment.sdc))

# Each OpenROAD run is pinned to eight cores. A second run at once takes
# CPUS=7-14.
CPUS ?= 0-7
OPENROAD := taskset -c $(CPUS) openroad -no_splash -exit -threads 8

export LEVEL FLOW_HOME SDC_FUNC SDC_SHIFT
export BUILD_DIR := $(B)
export MRE_PIPE_VIEWS := $(PARTITION_ROOT)/mre_pipe/views
export MRE_COUNT_VIEWS := $(PARTITION_ROOT)/mre_count/views

.PHONY: synth floorplan pdn gpl place views check check-cases images ci clean FORCE
synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
gpl: $(B)/gpl.odb
place: $(B)/place.odb
views: $(B)/views/$(LEVEL).lef

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the inputs' hashes and settings, and is rewritten only
# when these differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) $(@F): inputs changed"; fi
endef

define openroad
	@mkdir -p $(B)/logs
	@echo "$(LEVEL) $(1)$(3): log in $(B)/logs/$(1)$(3).log"
	@start=$$SECONDS; $(2) $(OPENROAD) flow/$(1).tcl >$(B)/logs/$(1)$(3).log 2>&1 \
	  || { tail -30 $(B)/logs/$(1)$(3).log; echo "$(LEVEL) $(1)$(3) failed"; exit 1; }; \
	echo "$(LEVEL) $(1)$(3): $$((SECONDS - start)) s"
endef

# SYNTHESIS
# NETLIST names a netlist to take as it is, in place of synthesis.
ifdef NETLIST
$(STAMPS)/synth: $(NETLIST) FORCE
	$(call stamp,netlist)
$(B)/synth.v: $(STAMPS)/synth
	cp $(NETLIST) $@
else
$(STAMPS)/synth: $(wildcard rtl/*.sv) flow/synth.tcl flow/platform.tcl FORCE
	$(call stamp,$(FLOW_HOME))
$(B)/synth.v: $(STAMPS)/synth
	@mkdir -p $(B)/logs
	@echo "$(LEVEL) synth: log in $(B)/logs/synth.log"
	@start=$$SECONDS; OUT_DIR=$(B) THREADS=8 taskset -c $(CPUS) yosys -q -l $(B)/logs/synth.log -c flow/synth.tcl \
	  || { tail -20 $(B)/logs/synth.log; exit 1; }; \
	echo "$(LEVEL) synth: $$((SECONDS - start)) s"
endif

# PARTITION VIEWS
# The top reads each partition's abstract and timing views, made by that
# partition's own run.
ifeq ($(LEVEL),halyard_mre)
PARTITION_VIEWS := $(foreach name,$(PARTITIONS),$(PARTITION_ROOT)/$(name)/views/$(name).lef)
$(PARTITION_VIEWS): FORCE
	$(MAKE) --no-print-directory views LEVEL=$(basename $(@F)) BUILD_ROOT=$(PARTITION_ROOT) NETLIST= \
	  SDC_FUNC=constraints/$(basename $(@F)).func.sdc
endif

# FLOORPLAN, GRID, PLACEMENT
COMMON := flow/common.tcl flow/settings.tcl flow/platform.tcl

$(STAMPS)/floorplan: $(B)/synth.v $(COMMON) flow/floorplan.tcl $(SDC) $(PARTITION_VIEWS) FORCE
	$(call stamp,$(FLOW_HOME))
$(B)/floorplan.odb: $(STAMPS)/floorplan
	$(call openroad,floorplan)

$(STAMPS)/pdn: $(B)/floorplan.odb $(COMMON) flow/pdn.tcl FORCE
	$(call stamp,)
$(B)/pdn.odb: $(STAMPS)/pdn
	$(call openroad,pdn)

$(STAMPS)/gpl: $(B)/pdn.odb $(COMMON) flow/gpl.tcl $(SDC) FORCE
	$(call stamp,)
$(B)/gpl.odb: $(STAMPS)/gpl
	$(call openroad,gpl)

$(STAMPS)/place: $(B)/gpl.odb $(COMMON) flow/place.tcl $(wildcard flow/scan_swap.tcl) $(SDC) FORCE
	$(call stamp,)
$(B)/place.odb: $(STAMPS)/place
	$(call openroad,place)

# VIEWS
# One session per corner, so that each Liberty view holds only its own
# corner's delays.
$(STAMPS)/views: $(B)/place.odb $(COMMON) flow/views.tcl $(SDC) FORCE
	$(call stamp,)
$(B)/views/$(LEVEL).lef: $(STAMPS)/views
	@mkdir -p $(@D)
	$(call openroad,views,CORNER=fast,_fast)
	$(call openroad,views,CORNER=typical,_typical)
	$(call openroad,views,CORNER=slow,_slow)

# CHECKS
# The floorplan check passes only a layout that meets every target. Each bad
# case in tests/cases must be rejected with at least one FAIL line.
check: $(B)/place.odb
	@CHECK_INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl >$(B)/logs/check.log 2>&1; status=$$?; \
	grep -E '^(level|PASS|FAIL|SKIP|[0-9]+ failed)' $(B)/logs/check.log; exit $$status

check-cases:
	@mkdir -p $(BUILD_ROOT)
	@for case in tests/cases/*.def; do \
	  log=$(BUILD_ROOT)/check-$$(basename $$case .def).log; \
	  if CHECK_INPUT=$$case $(OPENROAD) scripts/check_floorplan.tcl >$$log 2>&1; then \
	    echo "$$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log || { echo "$$case: the check stopped without a verdict"; exit 1; }; \
	  echo "$$case: rejected as expected"; \
	done

images: $(B)/place.odb
	IMAGE_INPUT=$< IMAGE_OUTPUT=runs/$(LEVEL)_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_image.tcl >$(B)/logs/image.log 2>&1

# CONTINUOUS INTEGRATION
# Sign-off groups that need only the sources, the pipe partition from RTL to
# placement with the floorplan check on it and on the bad cases, and the early
# constraint checks of every level.
ci:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD_ROOT)/ci/$$level || exit 1; \
	done
	$(MAKE) --no-print-directory check LEVEL=mre_pipe
	$(MAKE) --no-print-directory check-cases
	$(MAKE) --no-print-directory synth LEVEL=mre_count
	$(MAKE) --no-print-directory synth LEVEL=halyard_mre
	signoff run signoff/mre_pipe.toml --early $(BUILD_ROOT)/mre_pipe/place.odb
	signoff run signoff/mre_count.toml --early $(BUILD_ROOT)/mre_count/synth.v
	signoff run signoff/halyard_mre.toml --early $(BUILD_ROOT)/halyard_mre/synth.v

clean:
	rm -rf $(B)

FORCE:
