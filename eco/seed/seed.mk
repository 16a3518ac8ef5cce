# Revision 1.1, the member seed: the RTL, model and bench changes are
# patches (eco/seed/*.patch) that make applies to copies of rtl/, model/, tb/
# and tests/ under SEED_SRC. The 1.0 sources are not edited. The copy is
# made again only when a source or a patch changes, so that runs reading it
# are left alone.
# designs/lpm_top_seed.json names the copies, so SEED_SRC stays at this path
# whatever BUILD_ROOT is.
SEED_SRC := build/seed/src
SEED_PATCHES := $(sort $(wildcard eco/seed/*.patch))

.PHONY: seed-sources
seed-sources:
	@flow/common/stage.sh $(SEED_SRC)/applied.txt "$$(find rtl model tb tests -type f | sort) $(SEED_PATCHES)" \
	  $(MAKE) --no-print-directory seed-sources-apply
.PHONY: seed-sources-apply
seed-sources-apply:
	@rm -rf $(SEED_SRC).tmp
	@mkdir -p $(SEED_SRC).tmp
	@cp -r rtl model tb tests $(SEED_SRC).tmp/
	@for patch in $(SEED_PATCHES); do \
	  patch -s -p1 -d $(SEED_SRC).tmp --no-backup-if-mismatch < $$patch || { echo "seed-sources: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $(SEED_SRC).tmp/applied.txt; \
	done
	@rm -rf $(SEED_SRC) && mv $(SEED_SRC).tmp $(SEED_SRC)
	@echo "seed-sources: $(SEED_SRC) holds rtl, model, tb and tests with $(notdir $(SEED_PATCHES))"

# Netlist of the patched RTL: the top's own synthesis settings and thread
# count, on the patched copies, in a work folder of its own. It is files.synth
# of both seed revisions, and the ECO stage copies the changed cones from it.
SEED_ROOT := $(BUILD_ROOT)/seed
seed_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lpm_top/config.mk \
  WORK_HOME=$(CURDIR)/$(SEED_ROOT)/orfs \
  BUILD_ROOT=$(BUILD_ROOT) NUM_CORES=$(THREADS_lpm_top) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
  VERILOG_FILES='$(sort $(abspath $(wildcard $(SEED_SRC)/rtl/*.sv)))'
.PHONY: seed-synth
seed-synth: seed-sources
	@mkdir -p $(SEED_ROOT)/lpm_top
	@BUILD_ROOT=$(SEED_ROOT) LOG=$(SEED_ROOT)/lpm_top/logs/synth.log \
	  STAGE_SETTINGS=threads=$(THREADS_lpm_top) flow/common/stage.sh $(SEED_ROOT)/lpm_top/synth.v \
	  "flow/lpm_top/config.mk $(sort $(wildcard $(SEED_SRC)/rtl/*.sv)) $(wildcard constraints/lpm_top/*.sdc)" \
	  flow/common/synth.sh lpm_top "$(seed_orfs)" $(SEED_ROOT)/orfs/results/asap7/lpm_top/base

# Cone plan: the released and the patched netlists, flattened, give the
# changed registers and the gates to copy (eco/seed/cone_plan.py)
SEED_CONES := $(SEED_ROOT)/cones
seed_liberty = $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib,$(foreach vt,LVT RVT SLVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
define seed_flatten
	@mkdir -p $(SEED_CONES)
	@{ for lib in $(seed_liberty) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib; do \
	    echo "read_liberty -lib $$lib"; done; \
	  echo "read_verilog $(1)"; echo "hierarchy -top lpm_top"; \
	  echo "setattr -mod -unset keep_hierarchy *"; echo "flatten"; echo "write_json $(2)"; \
	} > $(2).ys
	@TMPDIR=/tmp yosys -q -s $(2).ys > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef
.PHONY: seed-plan
seed-plan: seed-synth
	@$(MAKE) --no-print-directory synth-lpm_top
	@LOG=$(SEED_CONES)/plan.log flow/common/stage.sh $(SEED_CONES)/plan.tcl \
	  "eco/seed/cone_plan.py $(BUILD_ROOT)/lpm_top/synth.v $(SEED_ROOT)/lpm_top/synth.v" \
	  $(MAKE) --no-print-directory seed-plan-run
.PHONY: seed-plan-run
seed-plan-run:
	$(call seed_flatten,$(BUILD_ROOT)/lpm_top/synth.v,$(SEED_CONES)/released.json)
	$(call seed_flatten,$(SEED_ROOT)/lpm_top/synth.v,$(SEED_CONES)/patched.json)
	python3 eco/seed/cone_plan.py plan $(SEED_CONES)/released.json $(SEED_CONES)/patched.json \
	  $(SEED_CONES)/plan.tcl $(SEED_CONES)/plan_report.txt $(seed_liberty)

# Seed revisions
# base: the member seed on the base's final database; eco: on the ECO
# revision's. Each is built in $(SEED_ROOT)/REVISION, where the partitions'
# final views are linked so that the top's settings find them. Only the top
# is edited.
SEED_REVISIONS := base eco
# 8 threads: the plain route covers the whole die in its first two rounds,
# about 14,000 s at 4 threads on the top (runs/seed_eco.rst), longer than
# what a working session leaves after the start databases are built
SEED_THREADS := 8
seed_start_base = $(BUILD_ROOT)/lpm_top/8_trim.odb
seed_start_eco = $(BUILD_ROOT)/eco/lpm_top/3_final.odb
seed_sdc_base = constraints/lpm_top
seed_sdc_eco = eco/constraints
seed_parent_base = trim-lpm_top
seed_parent_eco = eco-final-lpm_top
seed_openroad = openroad -exit -no_init -threads $(SEED_THREADS)
seed_env = env LEVEL=lpm_top BUILD_ROOT=$(SEED_ROOT)/$(1) NUM_CORES=$(SEED_THREADS)
seed_stage = STAGE_SETTINGS="threads $(SEED_THREADS)" LOG=$(SEED_ROOT)/$(1)/lpm_top/logs/$(2).log flow/common/stage.sh
seed_sources = $(shell flow/common/sources.sh lpm_top $(1))

define seed_revision_rules
.PHONY: seed-links-$(1) seed-edit-$(1) seed-route-$(1) seed-final-$(1) seed-gds-$(1) seed-views-$(1)
seed-links-$(1):
	@$(MAKE) --no-print-directory $(seed_parent_$(1)) final-views-lpm_bank final-views-lpm_result gds-lpm_bank gds-lpm_result
	@mkdir -p $(SEED_ROOT)/$(1)/lpm_top/logs $(SEED_ROOT)/$(1)/lpm_bank $(SEED_ROOT)/$(1)/lpm_result
	@ln -sfn ../../../lpm_bank/final_views $(SEED_ROOT)/$(1)/lpm_bank/views
	@ln -sfn ../../../lpm_result/final_views $(SEED_ROOT)/$(1)/lpm_result/views

# The plan applied, cells placed, clock and scan joined, global route
seed-edit-$(1): seed-links-$(1) seed-plan
	@$(call seed_stage,$(1),edit) $(SEED_ROOT)/$(1)/lpm_top/1_edit.odb \
	  "$(call seed_sources,eco/seed/edit.tcl) eco/seed/tile_usage.py eco/seed/near_nets.py eco/seed/compare.sh eco/seed/cone_plan.py $(SEED_CONES)/plan.tcl $(SEED_CONES)/patched.json $(seed_start_$(1)) $(eco_partition_views)" \
	  sh -c '$(call seed_env,$(1)) SEED_START=$(seed_start_$(1)) SEED_PLAN=$(SEED_CONES)/plan.tcl \
	    SEED_SDC=$(seed_sdc_$(1))/func.sdc $(seed_openroad) eco/seed/edit.tcl && \
	    eco/seed/compare.sh $(SEED_ROOT)/$(1)/lpm_top/1_edit.v $(SEED_CONES)/patched.json \
	      $(SEED_ROOT)/$(1)/lpm_top/reports/seed_edit_compare.txt'

# Detailed route of the touched nets (plain, or held: eco/seed/route.tcl), fill
seed-route-$(1): seed-edit-$(1)
	@$(call seed_stage,$(1),route) $(SEED_ROOT)/$(1)/lpm_top/2_route.odb \
	  "$(call seed_sources,eco/seed/route.tcl) $(call seed_sources,eco/seed/hold_scratch.tcl) eco/seed/hold_route.tcl \
	   eco/seed/hold_wires.tcl eco/seed/hold_check.tcl eco/seed/near_nets.py eco/seed/splice_def.py eco/seed/rerouted.py \
	   $(SEED_ROOT)/$(1)/lpm_top/1_edit.odb" \
	  $(call seed_env,$(1)) $(seed_openroad) eco/seed/route.tcl

# Extraction, timing at every corner with the parent's constraints, mends,
# final database and DEF
seed-final-$(1): seed-route-$(1)
	@$(call seed_stage,$(1),final) $(SEED_ROOT)/$(1)/lpm_top/3_final.odb \
	  "$(call seed_sources,eco/seed/final.tcl) $(seed_sdc_$(1))/func.sdc $(SEED_ROOT)/$(1)/lpm_top/2_route.odb \
	   $(SEED_ROOT)/$(1)/lpm_top/2_route.def $(eco_partition_views)" \
	  $(call seed_env,$(1)) SEED_SDC=$(seed_sdc_$(1))/func.sdc CORNERS="slow typical fast" \
	  $(seed_openroad) eco/seed/final.tcl

# Stream, with the partitions merged from their own final GDS
seed-gds-$(1): seed-final-$(1)
	@$(call seed_stage,$(1),gds) $(SEED_ROOT)/$(1)/lpm_top/final.gds \
	  "flow/lpm_top/backend_gds.py $(SEED_ROOT)/$(1)/lpm_top/3_final.def $(eco_block_gds) $(eco_block_lefs)" \
	  $$$${PYTHON_EXE:-python3} flow/lpm_top/backend_gds.py $(SEED_ROOT)/$(1)/lpm_top/3_final.def \
	  $(SEED_ROOT)/$(1)/lpm_top/final.gds lpm_top $(addprefix --merge ,$(eco_block_gds)) $(eco_block_lefs)

# Views, one corner a session, timed with the parent's constraints
seed-views-$(1): seed-final-$(1)
	@$(call seed_stage,$(1),views) $(SEED_ROOT)/$(1)/lpm_top/final_views/lpm_top.lef \
	  "$(call seed_sources,eco/seed/views.tcl) $(call seed_sources,flow/common/backend_views.tcl) $(seed_sdc_$(1))/func.sdc $(SEED_ROOT)/$(1)/lpm_top/3_final.odb" \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	    $(call seed_env,$(1)) CORNERS=$$$$corner FINAL_STAGE=3_final VIEWS_DIR=final_views \
	      SEED_SDC=$(seed_sdc_$(1))/func.sdc $(seed_openroad) eco/seed/views.tcl || exit 1; done'
endef
$(foreach revision,$(SEED_REVISIONS),$(eval $(call seed_revision_rules,$(revision))))

# The edit stage's register comparison fails on the 1.0 base's final
# netlist, which lacks the seed
.PHONY: seed-compare-fail
seed-compare-fail: seed-plan
	@mkdir -p $(SEED_ROOT)/compare_fail
	eco/seed/compare.sh $(BUILD_ROOT)/lpm_top/final_views/lpm_top.v $(SEED_CONES)/patched.json \
	  $(SEED_ROOT)/compare_fail/report.txt --bad
