# ECO revision of lpm_top: the late change, made on the base's final
# databases in a build folder of its own, $(BUILD_ROOT)/eco. Only the top is
# edited. The partitions of the ECO revision are the base's final views and
# streams, linked into $(ECO_ROOT) so that the top's settings find them.

ECO_ROOT := $(BUILD_ROOT)/eco
ECO_THREADS := 4
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)
eco_env = env LEVEL=lpm_top BUILD_ROOT=$(ECO_ROOT) NUM_CORES=$(ECO_THREADS)
eco_stage = STAGE_SETTINGS="threads $(ECO_THREADS)" LOG=$(ECO_ROOT)/lpm_top/logs/$(1).log $(STAGE)
eco_sources = $(shell flow/common/sources.sh lpm_top $(1))
eco_partition_views = $(foreach level,lpm_bank lpm_result,$(BUILD_ROOT)/$(level)/final_views/$(level).lef \
  $(foreach corner,slow fast typical,$(BUILD_ROOT)/$(level)/final_views/$(level)_$(corner).lib))

.PHONY: eco-base-lpm_top eco-links-lpm_top eco-groute-lpm_top eco-route-lpm_top eco-final-lpm_top \
  eco-gds-lpm_top eco-views-lpm_top eco-signoff-lpm_top eco-checks eco-checks-fail eco-lpm_top

# Base inputs: the top's final database, the partitions' final views and
# streams
eco-base-lpm_top:
	@$(MAKE) --no-print-directory trim-lpm_top final-views-lpm_bank final-views-lpm_result gds-lpm_bank gds-lpm_result

eco-links-lpm_top: eco-base-lpm_top
	@mkdir -p $(ECO_ROOT)/lpm_top/logs $(ECO_ROOT)/lpm_bank $(ECO_ROOT)/lpm_result
	@ln -sfn ../../lpm_bank/final_views $(ECO_ROOT)/lpm_bank/views
	@ln -sfn ../../lpm_result/final_views $(ECO_ROOT)/lpm_result/views

# Pins, the bank-channel repeaters out, repeaters on the long bits and
# the moved nets' global route
eco-groute-lpm_top: eco-links-lpm_top
	@$(call eco_stage,groute) $(ECO_ROOT)/lpm_top/1_groute.odb \
	  "$(call eco_sources,eco/groute.tcl) eco/constraints/func.sdc $(BUILD_ROOT)/lpm_top/8_trim.odb $(eco_partition_views)" \
	  $(eco_env) ECO_START=$(BUILD_ROOT)/lpm_top/8_trim.odb $(ECO_OPENROAD) eco/groute.tcl

# Detailed route of the moved nets, fill
eco-route-lpm_top: eco-groute-lpm_top
	@$(call eco_stage,route) $(ECO_ROOT)/lpm_top/2_route.odb \
	  "$(call eco_sources,eco/route.tcl) $(ECO_ROOT)/lpm_top/1_groute.odb" \
	  $(eco_env) $(ECO_OPENROAD) eco/route.tcl

# Extraction, timing at every corner with the ECO's budgets, threshold
# voltage mends, final database and DEF
eco-final-lpm_top: eco-route-lpm_top
	@$(call eco_stage,final) $(ECO_ROOT)/lpm_top/3_final.odb \
	  "$(call eco_sources,eco/final.tcl) eco/constraints/func.sdc eco/constraints/shift.sdc \
	   $(ECO_ROOT)/lpm_top/2_route.odb $(ECO_ROOT)/lpm_top/2_route.def $(eco_partition_views)" \
	  $(eco_env) CORNERS="slow typical fast" $(ECO_OPENROAD) eco/final.tcl

# Stream, with the partitions merged from their own final GDS as in the base
eco_block_gds := $(BUILD_ROOT)/lpm_bank/6_final.gds $(BUILD_ROOT)/lpm_result/6_final.gds
eco_block_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef \
  $(BUILD_ROOT)/lpm_bank/final_views/lpm_bank.lef $(BUILD_ROOT)/lpm_result/final_views/lpm_result.lef
eco-gds-lpm_top: eco-final-lpm_top
	@$(call eco_stage,gds) $(ECO_ROOT)/lpm_top/final.gds \
	  "flow/lpm_top/backend_gds.py $(ECO_ROOT)/lpm_top/3_final.def $(eco_block_gds) $(eco_block_lefs)" \
	  $${PYTHON_EXE:-python3} flow/lpm_top/backend_gds.py $(ECO_ROOT)/lpm_top/3_final.def \
	  $(ECO_ROOT)/lpm_top/final.gds lpm_top $(addprefix --merge ,$(eco_block_gds)) $(eco_block_lefs)

# Hand-off views of the ECO revision, one corner a session, timed with the
# ECO's constraints (VIEWS_SDC); the written SDC must carry its budgets
eco-views-lpm_top: eco-final-lpm_top
	@$(call eco_stage,views) $(ECO_ROOT)/lpm_top/final_views/lpm_top.lef \
	  "$(call eco_sources,eco/views.tcl) $(call eco_sources,flow/common/backend_views.tcl) eco/constraints/func.sdc $(ECO_ROOT)/lpm_top/3_final.odb" \
	  sh -c 'for corner in $(VIEW_CORNERS); do \
	    $(eco_env) CORNERS=$$corner FINAL_STAGE=3_final VIEWS_DIR=final_views \
	      $(ECO_OPENROAD) eco/views.tcl || exit 1; done && \
	    grep -q "set_input_delay 550" $(ECO_ROOT)/lpm_top/final_views/lpm_top.sdc'

# Sign-off of the ECO revision
eco-signoff-lpm_top: eco-gds-lpm_top eco-views-lpm_top
	signoff run signoff/lpm_top_eco.toml -j $(SIGNOFF_JOBS) --record

# The ECO revision's own checks, and each one's failure on a broken input
# The pin check compares the two revisions' hand-off pin-order files.
eco_pin_orders = PIN_ORDER_BASE=$(BUILD_ROOT)/handoff/base/lpm_top/lpm_top.pins \
  PIN_ORDER_ECO=$(BUILD_ROOT)/handoff/eco/lpm_top/lpm_top.pins
eco-checks: eco-views-lpm_top
	@$(MAKE) --no-print-directory handoff-pins-base handoff-pins-eco
	$(eco_pin_orders) eco/checks/run.sh pin_order disturbance flat_timing clock_tree
eco-checks-fail: eco-views-lpm_top
	@$(MAKE) --no-print-directory handoff-pins-base handoff-pins-eco
	$(eco_pin_orders) eco/checks/run.sh --bad pin_order disturbance flat_timing clock_tree

eco-lpm_top: eco-signoff-lpm_top eco-checks eco-checks-fail
