# lpm_top: the partitions' abstracts feed every stage from synthesis on
lpm_top_lefs = $(BUILD_ROOT)/lpm_bank/views/lpm_bank.lef $(BUILD_ROOT)/lpm_result/views/lpm_result.lef
lpm_top_libs = $(foreach corner,slow fast typical,$(BUILD_ROOT)/lpm_bank/views/lpm_bank_$(corner).lib \
  $(BUILD_ROOT)/lpm_result/views/lpm_result_$(corner).lib)

# make allows a pattern rule once in a chain, so the partitions' views,
# built by the same stage rules, are made by a make of their own.
.PHONY: lpm_top-partition-views
lpm_top-partition-views:
	$(MAKE) --no-print-directory $(PARTITION_VIEWS)-lpm_bank $(PARTITION_VIEWS)-lpm_result
lpm_top_floorplan_INPUTS = $(lpm_top_lefs) $(lpm_top_libs)
lpm_top_floorplan_DEPENDS = lpm_top-partition-views
lpm_top_gplace_INPUTS = $(lpm_top_libs)
lpm_top_place_INPUTS = $(lpm_top_libs)
lpm_top_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef $(abspath $(lpm_top_lefs))

# lpm_top back end: the partitions' views time every stage. The partitions
# are merged into the top's stream from their own GDS, and the default
# table stays an empty cell.
lpm_top_cts_INPUTS = $(lpm_top_lefs) $(lpm_top_libs)
lpm_top_route_INPUTS = $(lpm_top_libs)
lpm_top_finish_INPUTS = $(lpm_top_libs)
lpm_top_fix_INPUTS = $(lpm_top_libs)
lpm_top_trim_INPUTS = $(lpm_top_libs)
lpm_top_block_lefs = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef $(lpm_top_lefs)
lpm_top_block_gds = $(BUILD_ROOT)/lpm_bank/6_final.gds $(BUILD_ROOT)/lpm_result/6_final.gds
gds-lpm_top: trim-lpm_top FORCE
	@$(MAKE) --no-print-directory gds-lpm_bank gds-lpm_result
	@LOG=$(BUILD_ROOT)/lpm_top/logs/gds.log $(STAGE) $(BUILD_ROOT)/lpm_top/6_final.gds \
	  "flow/lpm_top/backend_gds.py $(BUILD_ROOT)/lpm_top/8_trim.def $(lpm_top_block_gds) $(lpm_top_block_lefs)" \
	  $${PYTHON_EXE:-python3} flow/lpm_top/backend_gds.py $(BUILD_ROOT)/lpm_top/8_trim.def \
	  $(BUILD_ROOT)/lpm_top/6_final.gds lpm_top $(addprefix --merge ,$(lpm_top_block_gds)) $(lpm_top_block_lefs)

# The top's sign-off, scan simulation and checks read the partitions' final
# views (final_views/ where a partition has a fix stage), which their own
# make builds.
.PHONY: lpm_top-partition-final-views
lpm_top-partition-final-views:
	$(MAKE) --no-print-directory final-views-lpm_bank final-views-lpm_result
signoff-lpm_top scan-lpm_top: lpm_top-partition-final-views
