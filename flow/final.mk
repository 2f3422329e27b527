# FINAL DATABASE, NETLIST AND PARASITICS
$(STAMP_DIR)/final.sha: $(DESIGN_DIR)/eco.odb $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call write_stamp,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/layout_image.py $(DESIGN_DIR)/eco.odb,$(PLACE_SETTINGS))

$(DESIGN_DIR)/final.odb $(DESIGN_DIR)/final.def $(DESIGN_DIR)/final.v $(DESIGN_DIR)/final.spef &: $(STAMP_DIR)/final.sha
	$(call run_tool,final,$(OPENROAD) $(FLOW_DIR)/final.tcl)

# GDS
# KLayout reads the DEF with the LEFs that a run-time copy of the kit's
# layer file names by absolute path. A relative path would count from the
# DEF's folder, and a LEF that is not found costs the vias with only a
# warning. So every warning stops the run, as does a cell without layout,
# but two: the DEF's database unit, and short wire ends, which stream_gds.py
# mends. The kit has no layout for the fakeram macros, which stay empty.
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeram.*
STREAM_LEFS      = $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(STAMP_DIR)/gds.sha: $(DESIGN_DIR)/final.def $(PARTITION_GDS) $(MACRO_LEFS) FORCE
	$(call write_stamp,$(FLOW_DIR)/stream_gds.py $(DESIGN_DIR)/final.def $(CELL_GDS) $(PARTITION_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(KLAYOUT_TECH),GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY))

$(DESIGN_DIR)/final.gds: $(STAMP_DIR)/gds.sha
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(KLAYOUT_TECH) > $(DESIGN_DIR)/final.lyt
	$(call run_tool,gds,klayout -zz -r $(FLOW_DIR)/stream_gds.py -rd design=$(DESIGN_NAME) \
	  -rd tech_file=$(DESIGN_DIR)/final.lyt -rd def_file=$(DESIGN_DIR)/final.def -rd cell_gds="$(CELL_GDS)" \
	  -rd partition_gds="$(PARTITION_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(DESIGN_DIR)/final.new.gds)
	@if grep -i '^warning' $(LOG_DIR)/gds.log | grep -v -e 'DEF UNITS does not match reader DBU' -e 'Joining path'; then \
	  echo "$(DESIGN) gds: warnings in $(LOG_DIR)/gds.log"; exit 1; fi
	mv $(DESIGN_DIR)/final.new.gds $@

.PHONY: flow-final
flow-final: $(DESIGN_DIR)/final.odb $(DESIGN_DIR)/final.gds

# HAND-OFF VIEWS
# Each level hands off its GDS, netlist and parasitics, and the sign-off SDC
# of each mode with the constraint files that it sources. The partition adds
# its abstract and the timing views that the top is built with, which are
# written by the top's make.
HANDOFF_DIR   := $(BUILD_ROOT)/handoff/$(DESIGN)
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(if $(filter fbc_channel,$(DESIGN)),$(addprefix $(BUILD_ROOT)/fbc_top/partition/fbc_channel,\
  .lef _slow.lib _typical.lib _fast.lib))

sdc_sourced = $(sort $(foreach file,$(1),$(addprefix $(dir $(file)),\
  $(shell sed -n 's/^ *source .*[ /]\([A-Za-z0-9_]*\.sdc\)\]* *$$/\1/p' $(file)))))
sdc_closure = $(if $(filter-out $(1),$(call sdc_sourced,$(1))),$(call sdc_closure,$(sort $(1) $(call sdc_sourced,$(1)))),$(1))
HANDOFF_SDC = $(call sdc_closure,$(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN)_$(mode).sdc))

.PHONY: flow-handoff
flow-handoff: $(DESIGN_DIR)/final.gds $(DESIGN_DIR)/final.v $(DESIGN_DIR)/final.spef
	$(if $(HANDOFF_VIEWS),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  DESIGN=fbc_top PARTITION_STAGE=final flow-partition-views)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints
	cp $(DESIGN_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(DESIGN_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(DESIGN_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/constraints/
	$(if $(HANDOFF_VIEWS),cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/)
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "$(DESIGN) hand-off views in $(HANDOFF_DIR)"
