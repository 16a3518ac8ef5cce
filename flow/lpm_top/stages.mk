# lpm_top: the partitions' abstracts feed every stage from synthesis on
lpm_top_lefs = $(BUILD_ROOT)/lpm_bank/views/lpm_bank.lef $(BUILD_ROOT)/lpm_result/views/lpm_result.lef
lpm_top_libs = $(foreach corner,slow fast typical,$(BUILD_ROOT)/lpm_bank/views/lpm_bank_$(corner).lib \
  $(BUILD_ROOT)/lpm_result/views/lpm_result_$(corner).lib)

lpm_top_synth_DEPENDS = $(PARTITION_VIEWS)-lpm_bank $(PARTITION_VIEWS)-lpm_result
lpm_top_floorplan_INPUTS = $(lpm_top_lefs) $(lpm_top_libs)
lpm_top_floorplan_DEPENDS = $(PARTITION_VIEWS)-lpm_bank $(PARTITION_VIEWS)-lpm_result
lpm_top_gplace_INPUTS = $(lpm_top_libs)
lpm_top_place_INPUTS = $(lpm_top_libs)
lpm_top_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef $(abspath $(lpm_top_lefs))
