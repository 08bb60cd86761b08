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

# Each OpenROAD run is pinned to its cores, eight by default. A second run at
# once takes CPUS=7-14. The router's result depends on the thread count, so
# a level is always built with the count that make signoff gives it.
CPUS ?= 0-7
THREADS ?= 8
export THREADS
OPENROAD = taskset -c $(CPUS) openroad -no_splash -exit -threads $(THREADS)

export LEVEL FLOW_HOME SDC_FUNC SDC_SHIFT
export BUILD_DIR := $(B)
export MRE_PIPE_VIEWS := $(PARTITION_ROOT)/mre_pipe/views
export MRE_COUNT_VIEWS := $(PARTITION_ROOT)/mre_count/views

.PHONY: synth floorplan pdn gpl place cts grt route eco finish gds views handoff signoff check check-cases scan-flush \
  scan-flush-cases own-checks own-check-cases built-check-cases images ci clean FORCE
synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
gpl: $(B)/gpl.odb
place: $(B)/place.odb
cts: $(B)/cts.odb
grt: $(B)/grt.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
finish: $(B)/final.odb
gds: $(B)/final.gds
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
# The timing views come with the abstract, and the top's stamps hash them too.
PARTITION_LIBS := $(foreach name,$(PARTITIONS),$(foreach corner,fast typical slow,\
  $(PARTITION_ROOT)/$(name)/views/$(name)_$(corner).lib))
$(PARTITION_LIBS): $(PARTITION_VIEWS) ;
PARTITION_GDS := $(foreach name,$(PARTITIONS),$(PARTITION_ROOT)/$(name)/final.gds)
$(PARTITION_GDS): FORCE
	$(MAKE) --no-print-directory gds LEVEL=$(notdir $(@D)) BUILD_ROOT=$(PARTITION_ROOT) NETLIST= \
	  SDC_FUNC=constraints/$(notdir $(@D)).func.sdc
endif

# FLOORPLAN, GRID, PLACEMENT
COMMON := flow/common.tcl flow/settings.tcl flow/platform.tcl

$(STAMPS)/floorplan: $(B)/synth.v $(COMMON) flow/floorplan.tcl $(SDC) $(PARTITION_VIEWS) $(PARTITION_LIBS) FORCE
	$(call stamp,$(FLOW_HOME))
$(B)/floorplan.odb: $(STAMPS)/floorplan
	$(call openroad,floorplan)

# The grid edits (flow/grid.tcl) split the top's M5 to M8 stacks and cut its
# straps beside the partitions. The partitions' stamps leave the file out:
# their grids end at M5, and only the ECO's strap trim at a marker uses it.
# The top's M8 and M9 straps and bumps are in a file of their own.
TOP_GRID := $(if $(filter halyard_mre,$(LEVEL)),flow/grid.tcl)
TOP_PDN := $(if $(filter halyard_mre,$(LEVEL)),flow/pdn_top.tcl)

$(STAMPS)/pdn: $(B)/floorplan.odb $(COMMON) flow/pdn.tcl $(TOP_PDN) $(TOP_GRID) FORCE
	$(call stamp,)
$(B)/pdn.odb: $(STAMPS)/pdn
	$(call openroad,pdn)

# The top's grid step sets a density ceiling over the strip beside the count
# partition, which its global placement step removes after use.
TOP_GPL := $(if $(filter halyard_mre,$(LEVEL)),flow/gpl_top.tcl)

$(STAMPS)/gpl: $(B)/pdn.odb $(COMMON) flow/gpl.tcl $(TOP_GPL) $(SDC) FORCE
	$(call stamp,)
$(B)/gpl.odb: $(STAMPS)/gpl
	$(call openroad,$(if $(TOP_GPL),gpl_top,gpl))

$(STAMPS)/place: $(B)/gpl.odb $(COMMON) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(SDC) FORCE
	$(call stamp,)
$(B)/place.odb: $(STAMPS)/place
	$(call openroad,place)

# CLOCK TREE, ROUTING, FINISH
REPAIR := $(COMMON) flow/timing.tcl

# The top's tree has a step of its own, which the partitions' stamps leave out.
CTS_SCRIPTS := flow/cts.tcl flow/cts_repair.tcl $(if $(filter halyard_mre,$(LEVEL)),flow/cts_top.tcl)

$(STAMPS)/cts: $(B)/place.odb $(REPAIR) $(CTS_SCRIPTS) $(SDC) FORCE
	$(call stamp,)
# The top's tree is repaired in a session of its own.
$(B)/cts.odb: $(STAMPS)/cts
	$(call openroad,cts)
ifeq ($(LEVEL),halyard_mre)
	$(call openroad,cts_repair,REPAIR_INPUT=$(B)/cts_tree.odb)
endif

# The top's second repair on global routes is in a file of its own.
TOP_GRT := $(if $(filter halyard_mre,$(LEVEL)),flow/grt_top.tcl)

$(STAMPS)/grt: $(B)/cts.odb $(REPAIR) flow/grt.tcl $(TOP_GRT) $(SDC) FORCE
	$(call stamp,)
$(B)/grt.odb: $(STAMPS)/grt
	$(call openroad,grt)

$(STAMPS)/route: $(B)/grt.odb $(COMMON) flow/drt.tcl FORCE
	$(call stamp,)
# The detailed route and the ECO may take other cores and threads
# (ROUTE_CPUS, ROUTE_THREADS): make signoff gives the top's every core, since
# the partitions' sign-off runs beside the top's earlier stages only.
ROUTE_CPUS ?= $(CPUS)
ROUTE_THREADS ?= $(THREADS)
$(B)/route.odb $(B)/eco.odb eco-round3: private override CPUS := $(ROUTE_CPUS)
$(B)/route.odb $(B)/eco.odb eco-round3: private override THREADS := $(ROUTE_THREADS)
$(B)/route.odb: $(STAMPS)/route
	$(call openroad,drt)

# The ECO stage mends on extracted parasitics what the repair on global
# routes left and routes the change incrementally; a last round mends what
# the reroute moved by threshold flavour alone, which changes no wire.
# The top's edits of its own clock tree are in a file that the partitions'
# stamps leave out.
TOP_ECO := $(if $(filter halyard_mre,$(LEVEL)),flow/eco_top.tcl)

$(STAMPS)/eco: $(B)/route.odb $(REPAIR) flow/eco.tcl flow/eco_leaves.tcl flow/eco_swap.tcl flow/eco_apply.tcl $(TOP_GRID) $(TOP_ECO) $(SDC) FORCE
	$(call stamp,)
# A round that stops on a pin without access point (FLW-0071) has recorded
# the pin and is run again, four attempts at most; its first attempt starts
# with no recorded pins.
define eco_round
	@mkdir -p $(B)/logs; rm -f $(B)/eco_access_pins_$(3).txt
	@echo "$(LEVEL) eco$(2): log in $(B)/logs/eco$(2).log"
	@start=$$SECONDS; for attempt in 1 2 3 4; do \
	  if $(1) $(OPENROAD) flow/eco.tcl >$(B)/logs/eco$(2).log 2>&1; then break; fi; \
	  if [ $$attempt -lt 4 ] && grep -q 'ERROR FLW-0071' $(B)/logs/eco$(2).log; then \
	    mv $(B)/logs/eco$(2).log $(B)/logs/eco$(2)_attempt$$attempt.log; \
	    echo "$(LEVEL) eco$(2): attempt $$attempt stopped on a pin without access point, run again"; \
	  else tail -30 $(B)/logs/eco$(2).log; echo "$(LEVEL) eco$(2) failed"; exit 1; fi; \
	done; echo "$(LEVEL) eco$(2): $$((SECONDS - start)) s"
endef

# At the top, a flavour round that leaves a pin over its slew limit
# (FLW-0067 with slew violations) hands its database back to one more repair
# round, and a last flavour round decides. The flavour round alone can only
# speed up a driver; the repair round buffers or sizes it and routes the
# change.
$(B)/eco.odb: $(STAMPS)/eco
	$(call eco_round,,,route)
	$(call eco_round,ECO_ROUND=2,_round2,eco)
ifeq ($(LEVEL),halyard_mre)
	@rm -f $(B)/eco_round3
	@echo "$(LEVEL) eco_swap: log in $(B)/logs/eco_swap.log"; start=$$SECONDS; \
	if $(OPENROAD) flow/eco_swap.tcl >$(B)/logs/eco_swap.log 2>&1; then \
	  echo "$(LEVEL) eco_swap: $$((SECONDS - start)) s"; \
	elif grep -q 'ERROR FLW-0067' $(B)/logs/eco_swap.log && [ -f $(B)/eco_failed.odb ] \
	  && grep -qE '^slew_violations_after [1-9]' $(B)/reports/eco_swap_metrics.txt; then \
	  mv $(B)/eco_failed.odb $(B)/eco.odb; mv $(B)/logs/eco_swap.log $(B)/logs/eco_swap_round2.log; \
	  touch $(B)/eco_round3; echo "$(LEVEL) eco_swap: pins over their slew limit, one more round"; \
	else tail -30 $(B)/logs/eco_swap.log; echo "$(LEVEL) eco_swap failed"; exit 1; fi
	@if [ -f $(B)/eco_round3 ]; then $(MAKE) --no-print-directory eco-round3; fi
else
	$(call openroad,eco_swap)
endif

.PHONY: eco-round3
eco-round3:
	$(call eco_round,ECO_ROUND=2,_round3,eco)
	$(call openroad,eco_swap,,_round3)

$(STAMPS)/finish: $(B)/eco.odb $(REPAIR) flow/finish.tcl $(SDC) FORCE
	$(call stamp,)
$(B)/final.odb: $(STAMPS)/finish
	$(call openroad,finish)
$(B)/final.def $(B)/final.v $(B)/final.spef: $(B)/final.odb

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written beside the DEF. The kit ships no layout for the fakeram and
# fakeregfile macros, which stay empty cells.
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(KIT)/lef/fake*.lef)
GDS_FILES := $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds)
ifeq ($(LEVEL),halyard_mre)
GDS_LEFS += $(foreach name,$(PARTITIONS),$(PARTITION_ROOT)/$(name)/views/$(name).lef)
GDS_FILES += $(PARTITION_GDS)
endif

$(STAMPS)/gds: $(B)/final.odb $(GDS_FILES) FORCE
	$(call stamp,)
$(B)/final.gds: $(STAMPS)/gds
	@echo "$(LEVEL) gds: log in $(B)/logs/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(B)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(B)
	@start=$$SECONDS; GDS_ALLOW_EMPTY='fake.*' taskset -c $(CPUS) klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(B)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >$(B)/logs/gds.log 2>&1 \
	  || { tail -20 $(B)/logs/gds.log; echo "$(LEVEL) gds failed"; exit 1; }; \
	echo "$(LEVEL) gds: $$((SECONDS - start)) s"

# VIEWS
# One session per corner, so that each Liberty view holds only its own
# corner's delays. VIEW_STAGE=place gives early views from a placement.
VIEW_STAGE ?= final
export VIEW_STAGE

VIEW_SPEF := $(if $(filter final,$(VIEW_STAGE)),$(B)/final.spef)

$(STAMPS)/views: $(B)/$(VIEW_STAGE).odb $(VIEW_SPEF) $(COMMON) flow/views.tcl $(SDC) FORCE
	$(call stamp,$(VIEW_STAGE))
$(B)/views/$(LEVEL).lef: $(STAMPS)/views
	@mkdir -p $(@D)
	$(call openroad,views,CORNER=fast WRITE_VIEWS=1,_fast)
	$(call openroad,views,CORNER=typical WRITE_VIEWS=1,_typical)
	$(call openroad,views,CORNER=slow WRITE_VIEWS=1,_slow)

include handoff.mk

# SIGN-OFF
# Every level is built to GDS, the two partitions side by side and the top
# after them. Each sign-off run reads its files from build/, as the
# configurations name them, and the project's own checks run on the same
# databases. The partitions are signed off while the top is built, and the
# top's run comes last, since it counts their power from their own runs.
# The checks call the scan flush script straight, because a second make
# reading the partitions' stamps while the top's make reads them could race.
# Every check runs even when one fails.
SIGNOFF_LOGS := $(BUILD_ROOT)/signoff_logs
# RECORD=1 writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS := $(if $(filter 1,$(RECORD)),--record)

define level_signoff
signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out build/signoff/$(1) || echo signoff:$(1) >>$(SIGNOFF_LOGS)/failed; \
python3 scripts/scan_flush.py --level $(1) --build build/$(1) --partition-root build --stage final --cpus $(3) \
  || echo scan-flush:$(1) >>$(SIGNOFF_LOGS)/failed; \
$(MAKE) --no-print-directory own-checks LEVEL=$(1) CPUS=$(3) || echo own-checks:$(1) >>$(SIGNOFF_LOGS)/failed
endef

signoff:
	@test "$(BUILD_ROOT)" = build || { echo "signoff reads build/LEVEL: run it with BUILD_ROOT=build"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory gds views LEVEL=mre_pipe NETLIST= SDC_FUNC=constraints/mre_pipe.func.sdc CPUS=0-6 \
	  >$(SIGNOFF_LOGS)/mre_pipe.build.log 2>&1 & pipe=$$!; \
	$(MAKE) --no-print-directory gds views LEVEL=mre_count NETLIST= SDC_FUNC=constraints/mre_count.func.sdc CPUS=7-13 \
	  >$(SIGNOFF_LOGS)/mre_count.build.log 2>&1 & count=$$!; \
	wait $$pipe || { cat $(SIGNOFF_LOGS)/mre_pipe.build.log; wait $$count; exit 1; }; \
	wait $$count || { cat $(SIGNOFF_LOGS)/mre_count.build.log; exit 1; }; \
	cat $(SIGNOFF_LOGS)/mre_pipe.build.log $(SIGNOFF_LOGS)/mre_count.build.log
	@{ $(call level_signoff,mre_pipe,2,11-12); } >$(SIGNOFF_LOGS)/mre_pipe.log 2>&1 & pipe=$$!; \
	{ $(call level_signoff,mre_count,2,13-14); } >$(SIGNOFF_LOGS)/mre_count.log 2>&1 & count=$$!; \
	$(MAKE) --no-print-directory gds views LEVEL=halyard_mre NETLIST= SDC_FUNC=constraints/halyard_mre.func.sdc \
	  CPUS=0-10 THREADS=11 ROUTE_CPUS=0-14 ROUTE_THREADS=15 \
	  || echo build:halyard_mre >>$(SIGNOFF_LOGS)/failed; \
	wait $$pipe $$count; cat $(SIGNOFF_LOGS)/mre_pipe.log $(SIGNOFF_LOGS)/mre_count.log
	@test ! -f $(SIGNOFF_LOGS)/failed || ! grep -q '^build:' $(SIGNOFF_LOGS)/failed || { cat $(SIGNOFF_LOGS)/failed; exit 1; }
	@grep '^sources\.' signoff/halyard_mre.toml | cmp -s - build/halyard_mre/bumps.toml \
	  || { echo "signoff/halyard_mre.toml: power sources differ from build/halyard_mre/bumps.toml"; exit 1; }
	@{ $(call level_signoff,halyard_mre,12,0-11); } 2>&1 | tee $(SIGNOFF_LOGS)/halyard_mre.log
	@if [ -f $(SIGNOFF_LOGS)/failed ]; then echo "failed: $$(tr '\n' ' ' <$(SIGNOFF_LOGS)/failed)"; exit 1; fi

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

# SCAN FLUSH
# A flush pattern through every chain of the stage's netlist in shift mode.
# At the top, SCAN_STAGE also selects the partitions' databases.
SCAN_STAGE ?= place

scan-flush: $(B)/$(SCAN_STAGE).odb
	@mkdir -p $(B)/logs
	python3 scripts/scan_flush.py --level $(LEVEL) --build $(B) --partition-root $(PARTITION_ROOT) \
	  --stage $(SCAN_STAGE) --cpus $(CPUS) | tee $(B)/logs/scan_flush.log

scan-flush-cases:
	@for case in tests/cases/scan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  level=$$(echo $$name | sed -E 's/^scan_(mre_pipe|mre_count|halyard_mre)_.*/\1/'); \
	  out=$(BUILD_ROOT)/$$level/scan_flush_cases/$$name; \
	  mkdir -p $$out; \
	  $(MAKE) --no-print-directory place LEVEL=$$level SDC_FUNC=constraints/$$level.func.sdc || exit 1; \
	  if python3 scripts/scan_flush.py --level $$level --build $(BUILD_ROOT)/$$level --edit $$case \
	      --out $$out --cpus $(CPUS) >$$out/verdict.log 2>&1; then \
	    echo "$$case: the flush passed a broken chain"; exit 1; \
	  fi; \
	  grep 'FAIL chain' $$out/verdict.log || { echo "$$case: the flush stopped without a verdict"; exit 1; }; \
	  echo "$$case: rejected as expected"; \
	done

# OWN CHECKS
# Targets that the sign-off command does not measure: the four-state reset
# run, idle power, SLVT share, channels, insertion delay and flat timing.
own-checks:
	LEVEL_ROOT=$(BUILD_ROOT) CHECK_ROOT=$(BUILD_ROOT)/checks CHECK_CPUS=$(CPUS) scripts/own_checks.sh $(LEVEL)

# The insertion check's bad case needs a built level: the pipe's routed clock
# tree behind six extra buffers at its clk port must be rejected. The idle
# power judgement's cases are under own-check-cases; the open root gates of
# tests/cases/power_open_root_gates.sed gave the pipe figures of
# power_block_over_limit.sh.
built-check-cases:
	@mkdir -p $(BUILD_ROOT)/checks/built_cases
	@test -f $(BUILD_ROOT)/mre_pipe/final.odb || { echo "built-check-cases needs $(BUILD_ROOT)/mre_pipe/final.odb"; exit 1; }
	@if LEVEL_ROOT=$(BUILD_ROOT) CHECK_ROOT=$(BUILD_ROOT)/checks/built_cases CHECK_CPUS=$(CPUS) \
	    scripts/own/insertion.sh mre_pipe --edit tests/cases/insertion_long_root.tcl; then \
	  echo "tests/cases/insertion_long_root.tcl: the insertion check passed a long root"; exit 1; fi
	@echo "tests/cases/insertion_long_root.tcl: rejected as expected"

# Each own check must reject its bad case in tests/cases.
# The flat timing case pairs each level's synthesized netlist with a
# truncated SPEF. Each idle power case writes the three levels' power results
# beside links to the synthesized netlists, and the block judgement must stop
# on it with the line that the case expects.
own-check-cases:
	@for level in $(LEVELS); do \
	  test -f $(BUILD_ROOT)/$$level/synth.v || { echo "own-check-cases needs $(BUILD_ROOT)/$$level/synth.v"; exit 1; }; \
	done
	@mkdir -p $(BUILD_ROOT)/checks
	! BUILD_ROOT=$(BUILD_ROOT)/checks scripts/own/xcheck.sh --replace rtl/mre_reset_sync.sv tests/cases/xcheck_reset_sync_unreset.sv
	! CHECK_ROOT=$(BUILD_ROOT)/checks scripts/own/vt_share.sh mre_pipe --input tests/cases/slvt_heavy_mre_pipe.v
	! CHECK_ROOT=$(BUILD_ROOT)/checks scripts/own/channels.sh --input tests/cases/channels_wide_seam.def --lef tests/cases/channels_wide_seam.lef
	@case=$(BUILD_ROOT)/checks/flatcase; \
	for level in $(LEVELS); do \
	  mkdir -p $$case/$$level; \
	  ln -sf $(CURDIR)/$(BUILD_ROOT)/$$level/synth.v $$case/$$level/final.v; \
	  ln -sf $(CURDIR)/tests/cases/flat_truncated.spef $$case/$$level/final.spef; \
	done; \
	! LEVEL_ROOT=$$case CHECK_ROOT=$$case scripts/own/flat_timing.sh
	@for case in tests/cases/power_block_*.sh; do \
	  tree=$(BUILD_ROOT)/checks/power_cases/$$(basename $$case .sh); \
	  rm -rf $$tree; \
	  for level in $(LEVELS); do \
	    mkdir -p $$tree/$$level; \
	    ln -s $$(realpath $(BUILD_ROOT)/$$level/synth.v) $$tree/$$level/final.v; \
	  done; \
	  (cd $$tree && bash $(CURDIR)/$$case) || { echo "$$case: the case could not be applied"; exit 1; }; \
	  if LEVEL_ROOT=$$tree CHECK_ROOT=$$tree scripts/own/power_idle.sh block >$$tree/block.log 2>&1; then \
	    cat $$tree/block.log; echo "$$case: the block judgement passed bad results"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  grep -E "$$expected" $$tree/block.log || { cat $$tree/block.log; echo "$$case: the block judgement stopped without '$$expected'"; exit 1; }; \
	  echo "$$case: rejected as expected"; \
	done

# IMAGE_STAGE=final draws the routed block. OpenROAD lists the die, the
# blocks and the cells, and KLayout draws them.
IMAGE_STAGE ?= place
images: $(B)/$(IMAGE_STAGE).odb
	IMAGE_INPUT=$< IMAGE_SHAPES=$(B)/image_$(IMAGE_STAGE).txt \
	  $(OPENROAD) scripts/layout_image.tcl >$(B)/logs/image.log 2>&1
	IMAGE_SHAPES=$(B)/image_$(IMAGE_STAGE).txt IMAGE_OUTPUT=runs/$(LEVEL)_$(IMAGE_STAGE).png \
	  taskset -c $(CPUS) klayout -zz -r scripts/layout_image.py >>$(B)/logs/image.log 2>&1

# CONTINUOUS INTEGRATION
# The sign-off groups that need only the sources run at every level in the
# background, while the pipe partition goes from RTL to placement with its
# floorplan check and scan flush, and every own check meets its bad case.
# The early constraint checks of every level come last.
ci:
	@mkdir -p $(BUILD_ROOT)/ci
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 2 --out $(BUILD_ROOT)/ci/$$level \
	    >$(BUILD_ROOT)/ci/$$level.log 2>&1 & \
	done; \
	$(MAKE) --no-print-directory check LEVEL=mre_pipe CPUS=6-13 || status=1; \
	$(MAKE) --no-print-directory check-cases CPUS=6-13 || status=1; \
	$(MAKE) --no-print-directory scan-flush LEVEL=mre_pipe CPUS=6-13 || status=1; \
	$(MAKE) --no-print-directory scan-flush-cases CPUS=6-13 || status=1; \
	$(MAKE) --no-print-directory synth LEVEL=mre_count CPUS=6-13 || status=1; \
	$(MAKE) --no-print-directory synth LEVEL=halyard_mre CPUS=6-13 || status=1; \
	$(MAKE) --no-print-directory own-check-cases CPUS=6-13 || status=1; \
	wait; \
	for level in $(LEVELS); do \
	  cat $(BUILD_ROOT)/ci/$$level.log; \
	  grep -q '^SIGNOFF PARTIAL' $(BUILD_ROOT)/ci/$$level.log || status=1; \
	done; \
	exit $${status:-0}
	signoff run signoff/mre_pipe.toml --early $(BUILD_ROOT)/mre_pipe/place.odb
	signoff run signoff/mre_count.toml --early $(BUILD_ROOT)/mre_count/synth.v
	signoff run signoff/halyard_mre.toml --early $(BUILD_ROOT)/halyard_mre/synth.v

clean:
	rm -rf $(B)

FORCE:
