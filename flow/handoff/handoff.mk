# Hand-off sets of every revision, packed from the signed-off builds

# These rules build no flow stage. make signoff, and for the ECO revision its
# own stage, must have written every source first.

HANDOFF_ROOT = $(BUILD_ROOT)/handoff
HANDOFF_LEVELS := lpm_bank lpm_result lpm_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_REVISIONS := base eco seed_base seed_eco
HANDOFF_THREADS ?= 2
handoff_openroad = openroad -exit -no_init -threads $(HANDOFF_THREADS)

# Revisions
# A revision's source folder holds a folder per level with the final
# database, the stream and final_views/ (netlist, Liberty and SPEF per
# corner, and the func SDC as written on the final layout). The shift SDC is
# read from the revision's mode SDC folder. The ECO revision edits the top
# only, so its other levels are the base's files. Its stages (eco/eco.mk)
# leave in $(HANDOFF_SOURCE_eco)/lpm_top 3_final.odb, final.gds and
# final_views/ with the base's file names; its mode SDCs are eco/constraints.
HANDOFF_SOURCE_base ?= $(BUILD_ROOT)
HANDOFF_DB_base ?= 7_fix.odb
# The top has a trim stage after its fix stage: its final database is 8_trim
HANDOFF_DB_base_lpm_top ?= 8_trim.odb
HANDOFF_GDS_base ?= 6_final.gds
handoff_sdc_base = constraints/$(1)
HANDOFF_EDITED_base := $(HANDOFF_LEVELS)

HANDOFF_SOURCE_eco ?= $(BUILD_ROOT)/eco
HANDOFF_DB_eco ?= 3_final.odb
HANDOFF_GDS_eco ?= final.gds
handoff_sdc_eco = eco/constraints
HANDOFF_EDITED_eco ?= lpm_top

# The seed revisions of release 1.1 (eco/seed/seed.mk) edit the top only, the
# base's and the ECO revision's each with its parent's mode SDCs. Their
# stages leave the same file names as the ECO revision's.
HANDOFF_SOURCE_seed_base ?= $(BUILD_ROOT)/seed/base
HANDOFF_DB_seed_base ?= 3_final.odb
HANDOFF_GDS_seed_base ?= final.gds
handoff_sdc_seed_base = constraints/$(1)
HANDOFF_EDITED_seed_base ?= lpm_top

HANDOFF_SOURCE_seed_eco ?= $(BUILD_ROOT)/seed/eco
HANDOFF_DB_seed_eco ?= 3_final.odb
# A revision's final database of one level: its own name where one is set
handoff_db = $(or $(HANDOFF_DB_$(1)_$(2)),$(HANDOFF_DB_$(1)))
HANDOFF_GDS_seed_eco ?= final.gds
handoff_sdc_seed_eco = eco/constraints
HANDOFF_EDITED_seed_eco ?= lpm_top

handoff_files = $(1).gds $(1).v $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(1)_func.sdc $(1)_shift.sdc $(1).pins
handoff_paths = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_ROOT)/$(1)/$(level)/,$(call handoff_files,$(level))))
handoff_work = $(HANDOFF_ROOT)/work/$(1)

# Copies
# Each copy goes through a partial file, so an interrupted copy is redone.
# handoff_from.PATH names the source of every file for the manifest.
handoff_copy = mkdir -p $(@D) && cp -f $< $@.partial && mv -f $@.partial $@
define handoff_copy_rule
$(1): $(2)
	@$$(handoff_copy)
handoff_from.$(1) := $(3)
endef

# Files written from a database
# $(1) revision, $(2) level, $(3) the level's build folder, $(4) target folder
define handoff_written_rules
$(4)/$(2)_shift.sdc: $(3)/$(call handoff_db,$(1),$(2)) $(call handoff_sdc_$(1),$(2))/shift.sdc $(3)/final_views/$(2)_slow.spef flow/handoff/mode_sdc.tcl
	@mkdir -p $(call handoff_work,$(1))
	env LEVEL=$(2) HANDOFF_DB=$(3)/$(call handoff_db,$(1),$(2)) HANDOFF_SPEF=$(3)/final_views/$(2)_slow.spef \
	  MODE_SDC=$(call handoff_sdc_$(1),$(2))/shift.sdc SDC_FILE=$$@ \
	  $(handoff_openroad) flow/handoff/mode_sdc.tcl > $(call handoff_work,$(1))/$(2)_shift_sdc.log 2>&1 \
	  || { tail -n 20 $(call handoff_work,$(1))/$(2)_shift_sdc.log; exit 1; }
handoff_from.$(4)/$(2)_shift.sdc := written by flow/handoff/mode_sdc.tcl from $(call handoff_sdc_$(1),$(2))/shift.sdc on $(3)/$(call handoff_db,$(1),$(2))

$(4)/$(2).pins: $(3)/$(call handoff_db,$(1),$(2)) flow/handoff/pin_order.tcl
	@mkdir -p $(call handoff_work,$(1))
	env LEVEL=$(2) PIN_ORDER_DB=$(3)/$(call handoff_db,$(1),$(2)) PIN_ORDER_FILE=$$@ \
	  $(handoff_openroad) flow/handoff/pin_order.tcl > $(call handoff_work,$(1))/$(2)_pin_order.log 2>&1 \
	  || { tail -n 20 $(call handoff_work,$(1))/$(2)_pin_order.log; exit 1; }
handoff_from.$(4)/$(2).pins := written by flow/handoff/pin_order.tcl from $(3)/$(call handoff_db,$(1),$(2))
endef

# The top's abstract is written from its database to show the L. The
# partitions are rectangles, and their abstracts are the final views' own.
define handoff_top_abstract_rule
$(4)/$(2).lef: $(3)/$(call handoff_db,$(1),$(2)) flow/handoff/top_abstract.tcl
	@mkdir -p $(call handoff_work,$(1))
	env LEVEL=$(2) HANDOFF_DB=$(3)/$(call handoff_db,$(1),$(2)) ABSTRACT_FILE=$$@ \
	  STOCK_ABSTRACT_FILE=$(call handoff_work,$(1))/$(2)_stock.lef \
	  $(handoff_openroad) flow/handoff/top_abstract.tcl > $(call handoff_work,$(1))/$(2)_abstract.log 2>&1 \
	  || { tail -n 20 $(call handoff_work,$(1))/$(2)_abstract.log; exit 1; }
handoff_from.$(4)/$(2).lef := written by flow/handoff/top_abstract.tcl from $(3)/$(call handoff_db,$(1),$(2))
endef

# A level built in the revision
define handoff_built_level
$(eval handoff_source := $(HANDOFF_SOURCE_$(1))/$(2))
$(eval handoff_target := $(HANDOFF_ROOT)/$(1)/$(2))
$(eval $(call handoff_copy_rule,$(handoff_target)/$(2).gds,$(handoff_source)/$(HANDOFF_GDS_$(1)),copy of $(handoff_source)/$(HANDOFF_GDS_$(1))))
$(foreach file,$(2).v $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef),\
  $(eval $(call handoff_copy_rule,$(handoff_target)/$(file),$(handoff_source)/final_views/$(file),copy of $(handoff_source)/final_views/$(file))))
$(eval $(call handoff_copy_rule,$(handoff_target)/$(2)_func.sdc,$(handoff_source)/final_views/$(2).sdc,copy of $(handoff_source)/final_views/$(2).sdc))
$(if $(filter lpm_top,$(2)),\
  $(eval $(call handoff_top_abstract_rule,$(1),$(2),$(handoff_source),$(handoff_target))),\
  $(eval $(call handoff_copy_rule,$(handoff_target)/$(2).lef,$(handoff_source)/final_views/$(2).lef,copy of $(handoff_source)/final_views/$(2).lef)))
$(eval $(call handoff_written_rules,$(1),$(2),$(handoff_source),$(handoff_target)))
endef

# A level that the revision leaves as in the base
define handoff_base_level
$(foreach file,$(call handoff_files,$(2)),\
  $(eval $(call handoff_copy_rule,$(HANDOFF_ROOT)/$(1)/$(2)/$(file),$(HANDOFF_ROOT)/base/$(2)/$(file),copy of $(HANDOFF_ROOT)/base/$(2)/$(file) (level not edited in this revision))))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(if $(filter $(level),$(HANDOFF_EDITED_$(revision))),\
    $(call handoff_built_level,$(revision),$(level)),\
    $(call handoff_base_level,$(revision),$(level)))))

# Manifest: every file with its size, SHA-256 and source
define handoff_manifest_rule
$(HANDOFF_ROOT)/$(1)/manifest.txt: $(call handoff_paths,$(1))
	@{ echo "Hand-off set of the $(1) revision, written by make handoff (flow/handoff/handoff.mk)"; \
	  echo "level file bytes sha256 source"; \
	  $(foreach path,$(call handoff_paths,$(1)),\
	    printf '%s %s %s %s %s\n' $(notdir $(patsubst %/,%,$(dir $(path)))) $(notdir $(path)) \
	      "$$$$(stat -c %s $(path))" "$$$$(sha256sum < $(path) | cut -c1-64)" "$(handoff_from.$(path))";) \
	} > $$@.partial && mv -f $$@.partial $$@
	@echo "handoff: $(1) revision in $(HANDOFF_ROOT)/$(1), manifest $$@"
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_manifest_rule,$(revision))))

# LEF check of the top's abstract, then its failure on the stock abstract
# and on broken copies
define handoff_check_rule
.PHONY: handoff-check-$(1)
handoff-check-$(1): $(HANDOFF_ROOT)/$(1)/lpm_top/lpm_top.lef
	flow/handoff/check_lef.sh $(HANDOFF_ROOT)/$(1)/lpm_top/lpm_top.lef | tee $(call handoff_work,$(1))/lef_check.log
	flow/handoff/check_lef.sh --bad $(HANDOFF_ROOT)/$(1)/lpm_top/lpm_top.lef $(call handoff_work,$(1))/lpm_top_stock.lef \
	  | tee $(call handoff_work,$(1))/lef_check_bad.log
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_check_rule,$(revision))))

# Targets
.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-pins-,$(HANDOFF_REVISIONS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): $(HANDOFF_ROOT)/$(revision)/manifest.txt handoff-check-$(revision)))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-pins-$(revision): $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/$(revision)/$(level)/$(level).pins)))
