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

# HAND-OFF CONSTRAINTS
# The project's SDC of each mode is read on the final database, and its port
# budgets, which count from the mean clock arrival that the signoff helper
# measures, are written as plain figures, one file for each corner. Each
# file is then read back in a plain sta session on the netlist and SPEF,
# where it must give no message and the same port slacks.
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := slow typical fast
HANDOFF_SDC_DIR  := $(DESIGN_DIR)/handoff_sdc
HANDOFF_SDC_TEST := $(HANDOFF_SDC_DIR)/test

handoff_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_libs = $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(firstword $(sort \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(call handoff_tag,$(1))_nldm_2*.lib*))))) \
  $(SRAM_LIBS) $(if $(PARTITION),$(PARTITION_VIEWS)/$(PARTITION)_$(1).lib)
handoff_sdc = $(HANDOFF_SDC_DIR)/$(DESIGN)_$(1)_$(2).sdc

# check_handoff_sdc: SDC, slack table, report, corner
check_handoff_sdc = env CHECK_SDC=$(1) CHECK_SLACKS=$(2) CHECK_REPORT=$(3) CHECK_LIBS="$(call handoff_libs,$(4))" \
  CHECK_NETLIST=$(DESIGN_DIR)/final.v CHECK_SPEF=$(DESIGN_DIR)/final.spef CHECK_DESIGN=$(DESIGN_NAME) \
  sta -threads $(NUM_THREADS) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2)): $(DESIGN_DIR)/final.odb $(DESIGN_DIR)/final.spef $(DESIGN_DIR)/final.v $(SDC_INPUTS) \
  $(call handoff_libs,$(2)) scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(call run_tool,handoff_sdc_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(2))" \
	  HANDOFF_ODB=$(DESIGN_DIR)/final.odb HANDOFF_SPEF=$(DESIGN_DIR)/final.spef HANDOFF_SDC=constraints/$(DESIGN)_$(1).sdc \
	  HANDOFF_OUT=$$@.unchecked $$(OPENROAD) scripts/handoff_sdc.tcl)
	$$(call run_tool,handoff_sdc_check_$(1)_$(2),$$(call check_handoff_sdc,$$@.unchecked,$$@.unchecked.slacks,$$@.check,$(2)))
	@cat $$@.check
	mv $$@.unchecked.slacks $$@.slacks
	mv $$@.unchecked $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner))))

# The negative test gives the check two damaged copies of the functional SDC
# at the slow corner: one with the first nonzero input budget 50 ps larger,
# where the check must name that port's setup slack, and one that sources
# the signoff helper.
HANDOFF_SDC_SAMPLE := $(call handoff_sdc,func,slow)
HANDOFF_SDC_DAMAGE := !changed && $$1 == "set_input_delay" && $$2 > 0 && / -max / \
  { $$2 = sprintf("%.4f", $$2 + 50); changed = 1; port = $$NF; sub(/^[{]/, "", port); sub(/[}]]$$/, "", port); print port > port_file } { print }

$(HANDOFF_SDC_TEST)/result.txt: $(HANDOFF_SDC_SAMPLE) scripts/check_handoff_sdc.tcl
	rm -rf $(HANDOFF_SDC_TEST)
	mkdir -p $(HANDOFF_SDC_TEST)
	awk -v port_file=$(HANDOFF_SDC_TEST)/port.txt '$(HANDOFF_SDC_DAMAGE)' $< > $(HANDOFF_SDC_TEST)/delay.sdc
	test -s $(HANDOFF_SDC_TEST)/port.txt
	@if $(call check_handoff_sdc,$(HANDOFF_SDC_TEST)/delay.sdc,$<.slacks,$(HANDOFF_SDC_TEST)/delay.txt,slow) \
	    > $(HANDOFF_SDC_TEST)/delay.log 2>&1; then \
	  echo "check_handoff_sdc passed an input budget 50 ps larger"; exit 1; fi
	grep -F "FAIL  $$(cat $(HANDOFF_SDC_TEST)/port.txt) setup slack:" $(HANDOFF_SDC_TEST)/delay.txt
	{ echo "source /opt/signoff/sdc.tcl"; cat $<; } > $(HANDOFF_SDC_TEST)/helper.sdc
	@if $(call check_handoff_sdc,$(HANDOFF_SDC_TEST)/helper.sdc,$<.slacks,$(HANDOFF_SDC_TEST)/helper.txt,slow) \
	    > $(HANDOFF_SDC_TEST)/helper.log 2>&1; then \
	  echo "check_handoff_sdc passed an SDC that sources the signoff helper"; exit 1; fi
	grep -E "^FAIL  .*source a file or call the signoff helper" $(HANDOFF_SDC_TEST)/helper.txt
	echo "check_handoff_sdc rejected both bad inputs" > $@

.PHONY: flow-handoff-sdc flow-test-check-handoff-sdc
flow-handoff-sdc: $(HANDOFF_SDC_FILES)

flow-test-check-handoff-sdc: $(HANDOFF_SDC_TEST)/result.txt
	@cat $<

# HAND-OFF VIEWS
# Each level hands off its GDS, netlist, parasitics, the plain SDC of each
# mode and corner and, where the caller names it (HANDOFF_REPORT), its
# hold-buffer report. The partition adds its abstract and the timing views
# that the top is built with, which are written by the top's make.
HANDOFF_DIR    := $(BUILD_ROOT)/handoff/$(DESIGN)
HANDOFF_REPORT ?=
HANDOFF_VIEWS  := $(if $(filter fbc_channel,$(DESIGN)),$(addprefix $(BUILD_ROOT)/fbc_top/partition/fbc_channel,\
  .lef _slow.lib _typical.lib _fast.lib))

# The extractor stamps the SPEF with the time of its run; the hand-off copy
# leaves the time out, so that a rebuild of the same layout gives the same
# file and checksum (the GDS and netlist carry no time).
.PHONY: flow-handoff
flow-handoff: $(DESIGN_DIR)/final.gds $(DESIGN_DIR)/final.v $(DESIGN_DIR)/final.spef $(HANDOFF_SDC_FILES) \
  $(HANDOFF_SDC_TEST)/result.txt $(HANDOFF_REPORT)
	$(if $(HANDOFF_VIEWS),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  DESIGN=fbc_top PARTITION_STAGE=final flow-partition-views)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints
	cp $(DESIGN_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(DESIGN_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	sed -e '1,10s/^\*DATE ".*"$$/*DATE "not recorded"/' $(DESIGN_DIR)/final.spef > $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/constraints/
	$(if $(HANDOFF_VIEWS),cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/)
	$(if $(HANDOFF_REPORT),cp $(HANDOFF_REPORT) $(HANDOFF_DIR)/)
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "$(DESIGN) hand-off views in $(HANDOFF_DIR)"
