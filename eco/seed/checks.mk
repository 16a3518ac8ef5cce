# Sign-off, own checks and scan simulation of the seed revisions
# (eco/seed/seed.mk builds them). The own checks are the ECO revision's
# scripts, pointed at a seed revision's folder, and the SLVT share of the
# project's checks with the seed top in place of the base's.

seed_config_base := lpm_top_seed
seed_config_eco := lpm_top_eco_seed
SEED_CHECKS_base := disturbance flat_timing clock_tree
SEED_CHECKS_eco := pin_order disturbance flat_timing clock_tree

# Sign-off reports lpm_top_seed and lpm_top_eco_seed, so the runs' suffixes
# are _seed and _eco_seed. A resized cell counts as disturbed in a seed
# revision, and its edit lists the nets that it routed again.
seed_check_env = ECO_REVISION=seed_$(1) ECO_FOLDER=seed/$(1) \
  ECO_SDC=$(seed_sdc_$(1))/func.sdc ECO_RUN_SUFFIX=$(patsubst lpm_top%,%,$(seed_config_$(1))) \
  ECO_ROUTED_LISTS=seed_routed_nets.txt,seed_beyond_nets.txt ECO_COUNT_RESIZED=1 \
  $(if $(filter eco,$(1)),$(seed_pin_orders))
slvt_check_env = CHECKS_OUT=$(BUILD_ROOT)/checks/seed_$(1) CHECKS_TOP_DB=$(SEED_ROOT)/$(1)/lpm_top/3_final.odb \
  CHECKS_REVISION=seed_$(1)

# The ECO seed revision's result pins must stand exactly as in the ECO
# revision, on the notch wall, so the pair is the two hand-off pin files.
seed_pin_orders = PIN_ORDER_BASE=$(BUILD_ROOT)/handoff/eco/lpm_top/lpm_top.pins \
  PIN_ORDER_ECO=$(BUILD_ROOT)/handoff/seed_eco/lpm_top/lpm_top.pins \
  PIN_ORDER_EDGE=notch_wall PIN_ORDER_NAMES="ECO revision,seed revision"

define seed_check_rules
.PHONY: seed-signoff-$(1) seed-checks-$(1) seed-checks-fail-$(1) seed-scan-$(1)
seed-signoff-$(1): seed-gds-$(1) seed-views-$(1)
	signoff run signoff/$(seed_config_$(1)).toml -j $(SIGNOFF_JOBS) --record

# Both scripts run, and the target fails if either did
seed-checks-$(1): seed-views-$(1)
	@status=0; \
	$(call seed_check_env,$(1)) eco/checks/run.sh $(SEED_CHECKS_$(1)) || status=1; \
	$(call slvt_check_env,$(1)) checks/run.sh slvt_share || status=1; \
	exit $$$$status
seed-checks-fail-$(1): seed-views-$(1)
	@status=0; \
	$(call seed_check_env,$(1)) eco/checks/run.sh --bad $(SEED_CHECKS_$(1)) || status=1; \
	$(call slvt_check_env,$(1)) checks/run.sh --bad slvt_share || status=1; \
	exit $$$$status

# Scan shift simulation through every chain of the seed revision's final
# netlist, the partitions' own beside it, then its failure on a broken copy
seed-scan-$(1): seed-views-$(1)
	tests/scan/run.sh lpm_top --revision $(SEED_ROOT)/$(1)
	tests/scan/run.sh lpm_top --bad --revision $(SEED_ROOT)/$(1)
endef
$(foreach revision,$(SEED_REVISIONS),$(eval $(call seed_check_rules,$(revision))))

# The pin files of the ECO seed revision's pin check, after its stages
.PHONY: seed-pin-orders-eco
seed-checks-eco seed-checks-fail-eco: seed-pin-orders-eco
seed-pin-orders-eco: seed-final-eco
	@$(MAKE) --no-print-directory handoff-pins-eco handoff-pins-seed_eco

# Further make targets of the patched bench, beside the four-state and
# coverage runs of the patched copy: make signoff runs each as a part of its
# own, counted at 4 threads, after the patched sources are made
SEED_BENCH_TARGETS ?=

# Pictures of both seed revisions at 1600 px, the cells that the seed ECO
# added marked against the parent's final DEF
.PHONY: pictures-seed
pictures-seed:
	$${PYTHON_EXE:-python3} flow/lpm_top/layout_image.py --new-cells $(BUILD_ROOT)/lpm_top/8_trim.def \
	  $(SEED_ROOT)/base/lpm_top/3_final.def runs/lpm_top_seed.png 1600 $(top_image_lefs)
	$${PYTHON_EXE:-python3} flow/lpm_top/layout_image.py --eco --new-cells $(BUILD_ROOT)/eco/lpm_top/3_final.def \
	  $(SEED_ROOT)/eco/lpm_top/3_final.def runs/lpm_top_eco_seed.png 1600 $(top_image_lefs)
