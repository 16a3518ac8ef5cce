# Ostracod-LPM build: the same stage targets for every level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Thread counts
# Detailed routing repeats exactly only at the same thread count, so each
# level's count is fixed here and hashed with every stage's inputs.
THREADS_lpm_bank := 4
THREADS_lpm_result := 4
THREADS_lpm_top := 12
threads = $(THREADS_$*)

BUILD_ROOT ?= build
export BUILD_ROOT
PARTITIONS := lpm_bank lpm_result

# The top is built on the partitions' routed views. CI starts it early on
# their placed abstracts (PARTITION_VIEWS=abstract), in a build root of its own.
PARTITION_VIEWS ?= routed-views
STAGE = STAGE_SETTINGS=threads=$(threads) flow/common/stage.sh
OPENROAD = openroad -exit -no_init -threads $(threads)

# A level's own additions: more OPENROAD_STAGES entries, and for a stage
# LEVEL_STAGE_INPUTS (files hashed with its inputs, another level's views
# say) and LEVEL_STAGE_DEPENDS (targets built first)
-include $(wildcard flow/*/stages.mk)

.PHONY: all FORCE
all: $(addprefix abstract-,$(PARTITIONS))
FORCE:

# Synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the floorplan swaps
# them for SDFH. The platform sets DONT_USE_CELLS itself, so only make's
# command line can extend it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD_ROOT)/$*/orfs \
  NUM_CORES=$(threads) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
orfs_results = $(BUILD_ROOT)/$*/orfs/results/asap7/$*/base

# Inputs: the level's config.mk, its RTL files and its SDC
synth-%: FORCE
	@rtl="$$($(orfs) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')"; \
	test -n "$$rtl"; \
	LOG=$(BUILD_ROOT)/$*/logs/synth.log $(STAGE) $(BUILD_ROOT)/$*/synth.v \
	  "flow/$*/config.mk $$rtl $(wildcard constraints/$*/*.sdc)" \
	  flow/common/synth.sh $* "$(orfs)" $(orfs_results)

# Openroad stages
# Each entry STAGE:PREVIOUS gives a target STAGE-LEVEL that runs
# flow/LEVEL/STAGE.tcl (or flow/common/STAGE.tcl) on PREVIOUS's output and
# writes build/LEVEL/STAGE.odb. stage.sh redoes a stage only when the
# content of its inputs changes: the stage script with every script and
# SDC that it sources or reads, the previous output and LEVEL_STAGE_INPUTS.
OPENROAD_STAGES += floorplan:synth pdn:floorplan gplace:pdn place:gplace
stage_script = $(firstword $(wildcard flow/$*/$(1).tcl) flow/common/$(1).tcl)
stage_inputs = $(shell flow/common/sources.sh $* $(call stage_script,$(1))) $(2) $($*_$(1)_INPUTS)
stage_output = $(if $(filter synth,$(1)),synth.v,$(1).odb)
define run_stage
	@LEVEL=$* LOG=$(BUILD_ROOT)/$*/logs/$(1).log $(STAGE) $(BUILD_ROOT)/$*/$(3) \
	  "$(call stage_inputs,$(1),$(2))" \
	  env LEVEL=$* $(OPENROAD) $(call stage_script,$(1))
endef
define openroad_stage
$(1)-%: $(2)-% $$$$($$$$*_$(1)_DEPENDS) FORCE
	$$(call run_stage,$(1),$$(BUILD_ROOT)/$$*/$(call stage_output,$(2)),$(1).odb)
endef

.SECONDEXPANSION:
.SECONDARY:
$(foreach entry,$(OPENROAD_STAGES),$(eval $(call openroad_stage,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

# Abstracts for the next level up: a LEF and one Liberty model a corner,
# each corner in a session of its own
VIEW_CORNERS := typical fast slow
abstract-%: place-% $$($$*_abstract_DEPENDS) FORCE
	@LEVEL=$* LOG=$(BUILD_ROOT)/$*/logs/abstract.log $(STAGE) $(BUILD_ROOT)/$*/views/$*.lef \
	  "$(call stage_inputs,abstract,$(BUILD_ROOT)/$*/place.odb)" \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	    env LEVEL=$* CORNERS=$$corner $(OPENROAD) $(call stage_script,abstract) || exit 1; done'

# Back end of a partition: clock tree, route, then hold repair on the
# extracted wiring, fill and the final database; GDS through KLayout and the
# routed views for the top, each corner in a session of its own
$(foreach entry,cts:place route:cts,$(eval $(call openroad_stage,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

# The finish stage runs in two sessions: the repair, reroute and fill, then
# the SLVT mend of setup on the extracted final database (finish_vt.tcl),
# which a level's finish_settings.tcl asks for or not.
finish-%: route-% $$($$*_finish_DEPENDS) FORCE
	@LEVEL=$* LOG=$(BUILD_ROOT)/$*/logs/finish.log $(STAGE) $(BUILD_ROOT)/$*/6_final.odb \
	  "$(call stage_inputs,finish,$(BUILD_ROOT)/$*/route.odb $(BUILD_ROOT)/$*/route.spef $(BUILD_ROOT)/$*/synth.v) $(shell flow/common/sources.sh $* flow/common/finish_vt.tcl)" \
	  sh -c 'env LEVEL=$* $(OPENROAD) $(call stage_script,finish) && env LEVEL=$* $(OPENROAD) flow/common/finish_vt.tcl'


# Closing fixes of a routed level: where the level has a flow/LEVEL/fix.tcl,
# it edits the finish stage's final database, timed on that stage's
# extraction (finish_vt.spef), and routes the edited nets again (7_fix.odb
# and its DEF). Its closing figures are taken in a second session on a fresh
# extraction (fix_report.tcl). The level's final database, which the stream,
# the views and sign-off read, is then 7_fix, else 6_final. The stream keeps
# the name 6_final.gds either way.
final_stage = $(if $(wildcard flow/$*/trim.tcl),8_trim,$(if $(wildcard flow/$*/fix.tcl),7_fix,6_final))
fix-%: finish-% FORCE
	@if [ -f flow/$*/fix.tcl ]; then \
	  LEVEL=$* LOG=$(BUILD_ROOT)/$*/logs/fix.log $(STAGE) $(BUILD_ROOT)/$*/7_fix.odb \
	    "$(call stage_inputs,fix,$(BUILD_ROOT)/$*/6_final.odb $(BUILD_ROOT)/$*/finish_vt.spef) $(shell flow/common/sources.sh $* flow/common/fix_report.tcl)" \
	    sh -c 'env LEVEL=$* $(OPENROAD) flow/$*/fix.tcl && env LEVEL=$* $(OPENROAD) flow/common/fix_report.tcl'; \
	fi

# Trim stage: where the level has a flow/LEVEL/trim.tcl, an ECO on the fix
# stage's routed database for what its reroute left (8_trim.odb and its
# DEF), timed at every corner on the fix stage's extraction, with its
# closing figures from a second session (trim_report.tcl). The level's final
# database is then 8_trim.
trim-%: fix-% FORCE
	@if [ -f flow/$*/trim.tcl ]; then \
	  LEVEL=$* LOG=$(BUILD_ROOT)/$*/logs/trim.log $(STAGE) $(BUILD_ROOT)/$*/8_trim.odb \
	    "$(call stage_inputs,trim,$(BUILD_ROOT)/$*/7_fix.odb $(BUILD_ROOT)/$*/7_fix.spef) $(shell flow/common/sources.sh $* flow/common/trim_report.tcl)" \
	    sh -c 'env LEVEL=$* CORNERS="slow typical fast" $(OPENROAD) flow/$*/trim.tcl && env LEVEL=$* CORNERS="slow typical fast" $(OPENROAD) flow/common/trim_report.tcl'; \
	fi

gds-%: trim-% FORCE
	@LOG=$(BUILD_ROOT)/$*/logs/gds.log $(STAGE) $(BUILD_ROOT)/$*/6_final.gds \
	  "flow/common/backend_gds.py $(BUILD_ROOT)/$*/$(final_stage).def" \
	  $${PYTHON_EXE:-python3} flow/common/backend_gds.py $(BUILD_ROOT)/$*/$(final_stage).def $(BUILD_ROOT)/$*/6_final.gds $* \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Views of the routed level from the finish stage's database: the next
# level up is built on these
routed-views-%: finish-% FORCE
	@LEVEL=$* LOG=$(BUILD_ROOT)/$*/logs/views.log $(STAGE) $(BUILD_ROOT)/$*/views/$*.lef \
	  "$(call stage_inputs,backend_views,$(BUILD_ROOT)/$*/6_final.odb)" \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	    env LEVEL=$* CORNERS=$$corner $(OPENROAD) flow/common/backend_views.tcl || exit 1; done'

# Final views: those of the level's final database (the trim stage's, else
# the fix stage's), in final_views/, where the level has a fix stage, else
# the routed views themselves. Sign-off, the scan simulation and the
# project's checks read these.
final-views-%: trim-% FORCE
	@if [ -f flow/$*/fix.tcl ]; then \
	  LEVEL=$* LOG=$(BUILD_ROOT)/$*/logs/final_views.log $(STAGE) $(BUILD_ROOT)/$*/final_views/$*.lef \
	    "$(call stage_inputs,backend_views,$(BUILD_ROOT)/$*/$(final_stage).odb)" \
	    sh -c 'for corner in $(VIEW_CORNERS); do \
	      env LEVEL=$* CORNERS=$$corner FINAL_STAGE=$(final_stage) VIEWS_DIR=final_views $(OPENROAD) flow/common/backend_views.tcl || exit 1; done'; \
	else \
	  $(MAKE) --no-print-directory routed-views-$*; \
	fi

# Sign-off of one level, on what the stages above built. Each whole run
# writes its figures to runs/signoff.csv, which the next run's record check
# compares with.
SIGNOFF_JOBS ?= 6
signoff-%: gds-% final-views-% FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record

# Every level to GDS and its whole sign-off run, the ECO and seed revisions
# with theirs, the project's own checks, the scan and bench runs and the
# hand-off sets of every revision. flow/common/signoff_all.sh runs the
# independent parts side by side, each at its pinned thread count and all
# within SIGNOFF_CORES, and keeps their wall times in runs/. Each part runs
# even when an unrelated one fails, and the target fails at the end if any
# did, naming them.
OWN_CHECKS := flat_timing slvt_share utilization clock_tree eco_whatif
SIGNOFF_CORES ?= 15
.PHONY: signoff checks checks-fail
signoff:
	@SIGNOFF_MAKE='$(MAKE_COMMAND)' SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	  THREADS_lpm_bank=$(THREADS_lpm_bank) THREADS_lpm_result=$(THREADS_lpm_result) THREADS_lpm_top=$(THREADS_lpm_top) \
	  ECO_THREADS=$(ECO_THREADS) SEED_THREADS=$(SEED_THREADS) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  SEED_BENCH_TARGETS='$(SEED_BENCH_TARGETS)' flow/common/signoff_all.sh

# Release: each configuration again with the release bars, after make
# signoff has recorded its figures. A release run compares with the record
# and cannot write it, so RELEASE_PARALLEL of them run side by side, each
# with SIGNOFF_JOBS jobs and a folder of its own.
RELEASE_CONFIGS := lpm_bank lpm_result lpm_top lpm_top_eco lpm_top_seed lpm_top_eco_seed
RELEASE_PARALLEL ?= 2
.PHONY: release
release:
	@mkdir -p $(BUILD_ROOT)/signoff
	@printf '%s\n' $(RELEASE_CONFIGS) | xargs -P $(RELEASE_PARALLEL) -I{} sh -c \
	  'signoff run signoff/{}.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD_ROOT)/signoff/{}_release \
	    > $(BUILD_ROOT)/signoff/{}_release.log 2>&1; echo "{} $$?"' > $(BUILD_ROOT)/signoff/release_status.txt || true
	@failed=""; \
	for name in $(RELEASE_CONFIGS); do \
	  tail -n 1 $(BUILD_ROOT)/signoff/$${name}_release.log | sed "s/^/$$name: /"; \
	  grep -qx "$$name 0" $(BUILD_ROOT)/signoff/release_status.txt || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed"; exit 1; fi; \
	echo "make release: every configuration passed with the release bars"

# The project's own checks on the final databases and views, and each
# check's failure on a broken input
checks:
	checks/run.sh $(OWN_CHECKS)
checks-fail:
	checks/run.sh --bad $(OWN_CHECKS)

# Scan shift simulation through every chain of the final netlist, then its
# failure on a broken copy (run.sh --bad exits 0 only when the check fails)
scan-%: final-views-% FORCE
	tests/scan/run.sh $*
	tests/scan/run.sh $* --bad

# The same on the placed netlist, before routing
scan-placed-%: place-% FORCE
	env LEVEL=$* $(OPENROAD) flow/common/placed_netlist.tcl
	tests/scan/run.sh $* --views $(BUILD_ROOT)/$*/placed_netlist
	tests/scan/run.sh $* --bad --views $(BUILD_ROOT)/$*/placed_netlist

# Floorplan and scan targets, on the placed database
check-%: place-% FORCE
	env LEVEL=$* $(OPENROAD) flow/check/check.tcl

# The check must fail on a database with a mirrored macro turned to R0, a pin
# moved to another edge and a scan chain cut, and must name all three
check-fail-%: place-% FORCE
	env LEVEL=$* $(OPENROAD) flow/check/mutate.tcl
	@if env LEVEL=$* CHECK_DB=$(BUILD_ROOT)/$*/check/mutant.odb $(OPENROAD) flow/check/check.tcl \
	    > $(BUILD_ROOT)/$*/check/mutant.log 2>&1; then \
	  echo "check-fail: the check passed a mutated database"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD_ROOT)/$*/check/mutant.log
	@for item in macro_orientation 'pins cand' scan_chains; do \
	  grep -q "^FAIL $$item" $(BUILD_ROOT)/$*/check/mutant.log || \
	    { echo "check-fail: the check missed the fault in $$item"; exit 1; }; \
	done
	@echo "check-fail: the check failed on the mutated database, as it must"

# Run record of a placed level: a small layout picture and an excerpt of the
# placed reports, both under runs/
lef_files = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
runs-%: place-% FORCE
	@mkdir -p runs
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(BUILD_ROOT)/$*/place.def runs/$*_place.png 400 \
	  $(lef_files) $($*_IMAGE_LEFS) 2>/dev/null
	@{ echo "$* at placement (written by make runs-$* from the placed reports)"; echo; \
	  cat $(BUILD_ROOT)/$*/floorplan.txt; echo; \
	  sed -n '/^== /,/^worst slack/p' $(BUILD_ROOT)/$*/place_report.txt; echo; \
	  sed -n '/^Startpoint/,/slack (/p' $(BUILD_ROOT)/$*/place_report.txt | sed -n '1,/slack (/p'; echo; \
	  sed -n '/^Global route estimate/,$$p' $(BUILD_ROOT)/$*/place_report.txt; echo; \
	  grep '^chain' $(BUILD_ROOT)/$*/scan_chains.txt | cut -d' ' -f1-6; \
	} > runs/$*_place.txt
	@echo "runs: runs/$*_place.png runs/$*_place.txt"

# Pictures of the routed top for runs/, from the final DEF of each revision
top_image_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x34.lef) \
  $(abspath $(BUILD_ROOT)/lpm_bank/final_views/lpm_bank.lef $(BUILD_ROOT)/lpm_result/final_views/lpm_result.lef)
.PHONY: pictures-lpm_top
pictures-lpm_top:
	$${PYTHON_EXE:-python3} flow/lpm_top/layout_image.py $(BUILD_ROOT)/lpm_top/8_trim.def runs/lpm_top_final.png 1600 $(top_image_lefs)
	$${PYTHON_EXE:-python3} flow/lpm_top/layout_image.py --eco $(BUILD_ROOT)/eco/lpm_top/3_final.def runs/lpm_top_eco.png 1600 $(top_image_lefs)

# Worst setup and hold paths of a level's last sign-off run, for runs/
paths-%: FORCE
	python3 flow/common/path_excerpt.py $(BUILD_ROOT)/signoff/$* runs/$*_paths.txt

# Continuous integration: the bank from a clean build (under build/ci)
# through global placement, held to its constraints, macro legality,
# supplies and the floorplan and scan targets
CI_ROOT := build/ci
.PHONY: ci-place
ci-place:
	rm -rf $(CI_ROOT)/lpm_bank
	$(MAKE) --no-print-directory BUILD_ROOT=$(CI_ROOT) gplace-lpm_bank
	for mode in func shift; do \
	  env BUILD_ROOT=$(CI_ROOT) LEVEL=lpm_bank MODE=$$mode STAGE_DB=gplace $(OPENROAD) flow/common/ci_checks.tcl || exit 1; \
	done
	env BUILD_ROOT=$(CI_ROOT) LEVEL=lpm_bank CHECK_DB=$(CI_ROOT)/lpm_bank/gplace.odb $(OPENROAD) flow/check/check.tcl

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(PARTITIONS) lpm_top) $(CI_ROOT)

# The ECO revision (eco/eco.mk), made on the base's final databases, the seed
# revisions of 1.1 (eco/seed), made on both, and the hand-off sets of every
# revision (flow/handoff/handoff.mk)
-include eco/eco.mk
-include eco/seed/seed.mk
-include eco/seed/checks.mk
-include flow/handoff/handoff.mk
