# ============================================================================
# Makefile
# Flow stages, layout checks and reports for pongola_kvc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8

# The six-bank block by default. LEVEL=pongola_kvc_nb8 builds the eight-bank
# derivative from its patched sources under build/nb8, with its own flow
# configuration in nb8/flow (make nb8-synth and the other nb8 targets).
LEVEL       ?= pongola_kvc
ifeq ($(LEVEL),pongola_kvc_nb8)
DESIGN_JSON ?= build/nb8/design.json
FLOW_CONFIG := nb8/flow/config.mk
LEVEL_HOME  := build/nb8
else
DESIGN_JSON ?= design.json
FLOW_CONFIG := flow/config.mk
LEVEL_HOME  := build
endif

WORK_HOME   := $(CURDIR)/$(LEVEL_HOME)/flow
STAMPS      := $(WORK_HOME)/stamps
RESULTS     := $(WORK_HOME)/results/asap7/$(LEVEL)/base
REPORTS     := $(WORK_HOME)/reports/asap7/$(LEVEL)/base
LOGS        := $(WORK_HOME)/logs/asap7/$(LEVEL)/base
LAYOUT      := $(LEVEL_HOME)/$(LEVEL)

# The platform assigns DONT_USE_CELLS outright, so the whole list goes on the
# command line: the platform's own entries plus DFFHQx4, which has no scan twin
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
               DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
               WORK_HOME=$(WORK_HOME) \
               NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS='$(DONT_USE)'

# ============================================================================
# Stage inputs
# ============================================================================
RTL_FILES        := $(shell python3 flow/scripts/rtl_files.py $(DESIGN_JSON) files)

SYNTH_INPUTS     := $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/scripts/rtl_files.py flow/hooks/synth_canonicalize.tcl \
                    $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := flow/repair.mk flow/floorplan.mk flow/scripts/macro_place.tcl flow/scripts/pdn.tcl flow/scripts/fastroute.tcl \
                    flow/scripts/set_rc.tcl flow/hooks/post_floorplan.tcl \
                    $(wildcard flow/scripts/scan_swap.tcl flow/scripts/scan_nets.tcl)
PLACE_INPUTS     := flow/place.mk flow/scripts/io_pins.tcl flow/hooks/post_global_place.tcl \
                    $(wildcard flow/scripts/scan_stitch.tcl)
CTS_INPUTS       := flow/cts.mk flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/scripts/clock_gate_split.tcl \
                    flow/scripts/port_clocks.tcl flow/scripts/hold_patch.tcl \
                    flow/scripts/sram_clocks.tcl
ROUTE_INPUTS     := flow/route.mk flow/hooks/pre_global_route.tcl
ECO_INPUTS       := flow/scripts/eco.tcl flow/scripts/eco_apply.tcl
FINISH_INPUTS    :=
GDS_INPUTS       :=

# The derivative's own files join the inputs of the stages that read them
ifeq ($(LEVEL),pongola_kvc_nb8)
SYNTH_INPUTS     += nb8/flow/config.mk
FLOORPLAN_INPUTS += nb8/flow/floorplan.mk nb8/flow/scripts/macro_place.tcl
CTS_INPUTS       += nb8/flow/cts.mk
ECO_INPUTS       += nb8/flow/scripts/eco.tcl nb8/flow/scripts/eco_apply.tcl nb8/flow/scripts/eco_drt.tcl \
                    nb8/flow/scripts/eco_route.tcl
FINISH_INPUTS    += nb8/flow/scripts/eco_swap.tcl nb8/flow/eco_swaps.txt
endif

# The timing ECO's script: the derivative's wraps the released one and routes
# again after DRT-1231 (nb8/flow/scripts/eco_drt.tcl)
ifeq ($(LEVEL),pongola_kvc_nb8)
ECO_SCRIPT       := $(CURDIR)/nb8/flow/scripts/eco.tcl
else
ECO_SCRIPT       := $(CURDIR)/flow/scripts/eco.tcl
endif

# The derivative's listed master swaps (nb8/flow/eco_swaps.txt), applied to
# the routed database before the fill cells
ifeq ($(LEVEL),pongola_kvc_nb8)
FINISH_ARGS      := PRE_FILLCELL_TCL=$(CURDIR)/nb8/flow/scripts/eco_swap.tcl
else
FINISH_ARGS      :=
endif

# ============================================================================
# Stages
# ============================================================================
# A stage runs again when the hash of its inputs, which includes the hash of
# the stage before it, differs from its stamp. That stage and every later one
# are cleaned first. File dates play no part.
#
# run_stage stage, previous stage, inputs, ORFS target, clean targets,
# result file, files linked into build/pongola_kvc. The ECO has no clean
# target of the flow's own: its stamp alone is removed. A stage with no clean
# target (gds) calls the flow for its own target only: the flow called with
# no target builds its default goal by file dates, which in a fresh checkout
# reran synthesis after the final report.
define run_stage
	@mkdir -p $(STAMPS) $(LAYOUT)
	@hash=$$( { cat $(STAMPS)/$(2).sha 2>/dev/null; echo '$(DONT_USE)'; \
	            sha256sum $(patsubst $(CURDIR)/%,%,$(3)) /dev/null; } | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/$(6) ] && [ -f $(STAMPS)/$(1).sha ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(foreach clean,$(5),$(STAMPS)/$(clean).sha) && \
	    $(if $(filter-out eco,$(5)),$(ORFS) $(foreach clean,$(filter-out eco,$(5)),clean_$(clean)) &&,) \
	    $(ORFS) $(4) && \
	    echo "$$hash" > $(STAMPS)/$(1).sha; \
	fi
	@for file in $(7); do ln -f $(RESULTS)/$${file#*:} $(LAYOUT)/$${file%%:*}; done
endef

SYNTH_LINKS     := 1_synth.v:1_2_yosys.v 1_synth.odb:1_synth.odb 1_synth.sdc:1_synth.sdc
FLOORPLAN_LINKS := 2_floorplan.odb:2_floorplan.odb 2_floorplan.sdc:2_floorplan.sdc
PLACE_LINKS     := 3_place.odb:3_place.odb 3_place.sdc:3_place.sdc scan_chains.txt:scan_chains.txt
CTS_LINKS       := 4_cts.odb:4_cts.odb 4_cts.sdc:4_cts.sdc
ROUTE_LINKS     := 5_2_route_drt.odb:5_2_route_drt.odb
ECO_LINKS       := 5_2_route_eco.odb:5_2_route.odb
FINISH_LINKS    := 5_route.odb:5_route.odb 6_final.odb:6_final.odb 6_final.v:6_final.v 6_final.sdc:6_final.sdc
GDS_LINKS       := 6_final.gds:6_final.gds

.PHONY: synth floorplan place cts route eco finish gds

synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),synth,synth floorplan place cts route eco finish,1_synth.odb,$(SYNTH_LINKS))

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,floorplan place cts route eco finish,2_floorplan.odb,$(FLOORPLAN_LINKS))

place: floorplan
	$(call run_stage,place,floorplan,$(PLACE_INPUTS),do-place,place cts route eco finish,3_place.odb,$(PLACE_LINKS))

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),do-cts,cts route eco finish,4_cts.odb,$(CTS_LINKS))

# Global and detailed routing. The router's database is kept as
# 5_2_route_drt.odb, which the ECO reads.
route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),do-5_1_grt do-5_2_route && cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb,route eco finish,5_2_route_drt.odb,$(ROUTE_LINKS))

# Timing ECO on the routed database (flow/scripts/eco.tcl): reads
# 5_2_route_drt.odb and writes 5_2_route.odb, which the fill step reads
eco: route
	$(call run_stage,eco,route,$(ECO_INPUTS),run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco,eco finish,5_2_route.odb,$(ECO_LINKS))

# Fill cells, then the flow's metal fill and final report
finish: eco
	$(call run_stage,finish,eco,$(FINISH_INPUTS),$(FINISH_ARGS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish,finish,6_final.odb,$(FINISH_LINKS))

gds: finish
	$(call run_stage,gds,finish,$(GDS_INPUTS),do-gds,,6_final.gds,$(GDS_LINKS))

# ============================================================================
# ECO 1: READ_HOLDS on the released layout
# ============================================================================
# The patched RTL and testbench are copies under build/eco1; rtl/ and tb/
# stay as released. eco/design.json names the copies from the project root,
# and build/eco1/design.json, from its own folder and without the bench, so
# that a change of the bench does not synthesize again, is what the flow
# reads.
ECO1         := build/eco1
ECO1_JSON    := $(ECO1)/design.json
ECO1_LAYOUT  := $(ECO1)/pongola_kvc

.PHONY: eco1-sources eco1-synth

eco1-sources:
	@rm -rf $(ECO1)/rtl $(ECO1)/tb && mkdir -p $(ECO1)
	@cp -r rtl tb $(ECO1)/
	@patch -s -p1 -d $(ECO1) < eco/rtl.patch
	@if [ -s eco/tb.patch ]; then patch -s -p1 -d $(ECO1) < eco/tb.patch; fi
	@python3 -c 'import json, os, sys; design = json.load(open("eco/design.json")); \
	    relative = lambda names: [os.path.relpath(name, "$(ECO1)") for name in names]; \
	    design["files"] = relative(design["files"]); design["bench"] = None; \
	    json.dump(design, open("$(ECO1_JSON)", "w"), indent=2)'
	@echo "eco1-sources: $(ECO1)/rtl and $(ECO1)/tb patched"

# The patched RTL through the same synthesis as the release, for equivalence
# and for the new logic
eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO1_JSON) WORK_HOME=$(CURDIR)/$(ECO1)/flow \
	    LAYOUT=$(ECO1)/synth

# ECO stages run again when the hash of their inputs, which includes the
# stamps of the release and of the stage before, differs from their stamp
ECO1_FLOW    := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/pongola_kvc/base
ECO1_REPORTS := $(ECO1_FLOW)/reports/asap7/pongola_kvc/base
ECO1_STAMPS  := $(ECO1_FLOW)/stamps
ECO1_OPENROAD := openroad -no_init -no_splash -exit
ECO1_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                FLOW_HOME=$(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                DESIGN_JSON=$(abspath $(ECO1_JSON)) \
                WORK_HOME=$(CURDIR)/$(ECO1_FLOW) \
                NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS='$(DONT_USE)'
ECO1_LIBS    := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*LVT_SS_nldm_2*.lib.gz)) \
                $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*LVT_SS_nldm_220123.lib)

# eco1_stage name, inputs, command, result
define eco1_stage
	@mkdir -p $(ECO1_STAMPS) $(ECO1_LAYOUT)
	@hash=$$( { cat $(STAMPS)/gds.sha $(ECO1_STAMPS)/synth.sha; sha256sum $(2) /dev/null; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ -f $(ECO1_STAMPS)/$(1).sha ] && [ "$$hash" = "$$(cat $(ECO1_STAMPS)/$(1).sha)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(ECO1_STAMPS)/$(1).sha && \
	    $(3) && \
	    echo "$$hash" > $(ECO1_STAMPS)/$(1).sha; \
	fi
endef

.PHONY: eco1-patch eco1-layout eco1-swap eco1 eco1-checks

# Netlist patch: the released layout against the patched synthesis
ECO1_PATCH_DIR := $(ECO1)/patch

eco1-patch: gds eco1-synth
	$(call eco1_stage,patch,eco/eco1_patch.py eco/netlist_dump.tcl,\
	    mkdir -p $(ECO1_PATCH_DIR) && \
	    DUMP_ODB=$(LAYOUT)/6_final.odb DUMP_FILE=$(ECO1_PATCH_DIR)/released.txt $(ECO1_OPENROAD) eco/netlist_dump.tcl \
	        > $(ECO1_PATCH_DIR)/dump_released.log && \
	    DUMP_ODB=$(ECO1)/synth/1_synth.odb DUMP_FILE=$(ECO1_PATCH_DIR)/patched.txt $(ECO1_OPENROAD) eco/netlist_dump.tcl \
	        > $(ECO1_PATCH_DIR)/dump_patched.log && \
	    python3 eco/eco1_patch.py --old $(ECO1_PATCH_DIR)/released.txt --new $(ECO1_PATCH_DIR)/patched.txt \
	        --liberty $(ECO1_LIBS) --patch $(ECO1_PATCH_DIR)/patch.txt --report $(ECO1_PATCH_DIR)/report.txt,\
	    $(ECO1_PATCH_DIR)/patch.txt)

# Cells, scan links and routing on the released database. The released
# database is copied into the ECO's results, and the stage writes
# 5_route.odb there for the flow's final report and GDS.
eco1-layout: eco1-patch
	$(call eco1_stage,layout,eco/eco1_layout.tcl eco/eco1_keepout.tcl $(ECO1_STAMPS)/patch.sha,\
	    cp $(LAYOUT)/6_final.odb $(ECO1_RESULTS)/eco1_released.odb && \
	    cp $(LAYOUT)/6_final.sdc $(ECO1_RESULTS)/eco1_released.sdc && \
	    ECO1_INPUT=eco1_released.odb ECO1_INPUT_SDC=eco1_released.sdc \
	    ECO1_PATCH=$(CURDIR)/$(ECO1_PATCH_DIR)/patch.txt \
	    ECO1_CHAINS=$(CURDIR)/$(LAYOUT)/scan_chains.txt ECO1_CHAINS_OUT=$(CURDIR)/$(ECO1_RESULTS)/scan_chains.txt \
	    ECO1_CHANGES=$(CURDIR)/$(ECO1_REPORTS)/eco1_changes.txt \
	    ECO1_PLACED=$(CURDIR)/$(ECO1_RESULTS)/eco1_placed.odb ECO1_OUTPUT=$(CURDIR)/$(ECO1_RESULTS)/5_route_layout.odb \
	    $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_layout.tcl RUN_LOG_NAME_STEM=eco1_layout && \
	    cp $(ECO1_RESULTS)/eco1_released.sdc $(ECO1_RESULTS)/5_route.sdc,\
	    $(ECO1_RESULTS)/5_route_layout.odb)

# Listed master swaps of eco/eco1_swaps.txt on the routed database, each to a
# master of the same size and pins
eco1-swap: eco1-layout
	$(call eco1_stage,swap,eco/eco1_swaps.txt eco/eco1_swap.tcl nb8/flow/scripts/eco_swap.tcl $(ECO1_STAMPS)/layout.sha,\
	    SWAP_INPUT=$(ECO1_RESULTS)/5_route_layout.odb SWAP_OUTPUT=$(ECO1_RESULTS)/5_route.odb SWAP_LIST=eco/eco1_swaps.txt \
	    $(ECO1_OPENROAD) eco/eco1_swap.tcl > $(ECO1_FLOW)/logs/asap7/pongola_kvc/base/eco1_swap.log && \
	    grep "^eco_swap:" $(ECO1_FLOW)/logs/asap7/pongola_kvc/base/eco1_swap.log,\
	    $(ECO1_RESULTS)/5_route.odb)

# The project's own checks on the ECO's database, with the ECO's chain list
ECO1_CHECKS      := build/checks/eco1
ECO1_OWN_CHECKS  := floorplan-check utilization slvt-share insertion-delay reset-sim scan-flush

eco1-checks:
	@mkdir -p $(ECO1_CHECKS)
	@$(call own_checks,$(ECO1_OWN_CHECKS),$(ECO1_LAYOUT)/6_final.odb,$(ECO1_LAYOUT)/scan_chains.txt,$(ECO1_CHECKS),eco1-)
	@[ "$$(cat $(ECO1_CHECKS)/failed.txt)" = 0 ]

# The flow's final report and GDS of the ECO's database
eco1: eco1-swap
	$(call eco1_stage,finish,$(ECO1_STAMPS)/swap.sha,\
	    $(ECO1_ORFS) do-finish do-gds,\
	    $(ECO1_RESULTS)/6_final.gds)
	@for file in 6_final.odb 6_final.v 6_final.sdc 6_final.gds scan_chains.txt; do \
	    ln -f $(ECO1_RESULTS)/$$file $(ECO1_LAYOUT)/$$file; done
	@ln -f $(ECO1)/synth/1_synth.v $(ECO1_LAYOUT)/1_synth.v

# ============================================================================
# Eight-bank derivative pongola_kvc_nb8
# ============================================================================
# Sources are release 1.2's (rtl/ and tb/ with the ECO 1 patches), with the
# top level renamed and set to eight banks by nb8/rtl.patch and nb8/tb.patch.
# nb8/design.json names the copies from the project root for signoff, and
# build/nb8/design.json, from its own folder and without the bench, is what
# the flow reads. Each stage runs as the six-bank one does, with LEVEL set.
NB8         := build/nb8
NB8_JSON    := $(NB8)/design.json
NB8_STAGES  := synth floorplan place cts route eco finish gds

.PHONY: nb8-sources $(addprefix nb8-,$(NB8_STAGES))

nb8-sources:
	@rm -rf $(NB8)/rtl $(NB8)/tb && mkdir -p $(NB8)
	@cp -r rtl tb $(NB8)/
	@patch -s -p1 -d $(NB8) < eco/rtl.patch
	@patch -s -p1 -d $(NB8) < eco/tb.patch
	@mv $(NB8)/rtl/pongola_kvc.sv $(NB8)/rtl/pongola_kvc_nb8.sv
	@patch -s -p1 -d $(NB8) < nb8/rtl.patch
	@patch -s -p1 -d $(NB8) < nb8/tb.patch
	@python3 -c 'import json, os; design = json.load(open("nb8/design.json")); \
	    relative = lambda names: [os.path.relpath(name, "$(NB8)") for name in names]; \
	    design["files"] = relative(design["files"]); design["bench"] = None; \
	    json.dump(design, open("$(NB8_JSON).new", "w"), indent=2)'
	@cmp -s $(NB8_JSON).new $(NB8_JSON) && rm $(NB8_JSON).new || mv $(NB8_JSON).new $(NB8_JSON)
	@echo "nb8-sources: $(NB8)/rtl and $(NB8)/tb patched"

$(addprefix nb8-,$(NB8_STAGES)): nb8-%: nb8-sources
	$(MAKE) --no-print-directory $* LEVEL=pongola_kvc_nb8

# The project's own checks on the derivative's database, the placed one
# unless ODB names another, in a make of the derivative's level
NB8_CHECKS      ?= build/checks/nb8
NB8_OWN_CHECKS  := floorplan-check utilization slvt-share insertion-delay reset-sim scan-flush

.PHONY: nb8-checks nb8-eco-swap-test

ifeq ($(LEVEL),pongola_kvc_nb8)
nb8-checks:
	@mkdir -p $(NB8_CHECKS)
	@$(call own_checks,$(NB8_OWN_CHECKS),$(ODB),$(CHAINS),$(NB8_CHECKS),nb8-)
	@[ "$$(cat $(NB8_CHECKS)/failed.txt)" = 0 ]

# eco_swap.tcl must refuse a master of another size, a pin that the instance
# does not drive and a line that it cannot read, and apply the project's list.
# It runs as an unchanged copy, one folder below each list, on the timing
# ECO's routed database of the derivative.
NB8_SWAP_CASES := $(CHECKS)/cases/eco_swap
nb8-eco-swap-test:
	@mkdir -p $(NB8_SWAP_CASES)/scripts
	@cp nb8/flow/scripts/eco_swap.tcl $(NB8_SWAP_CASES)/scripts/eco_swap.tcl
	@$(EXPECT_FAILURE); \
	swap() { cp $$1 $(NB8_SWAP_CASES)/eco_swaps.txt && \
	    DATABASE=$(RESULTS)/5_2_route.odb SWAP_SCRIPT=$(NB8_SWAP_CASES)/scripts/eco_swap.tcl \
	    $(OPENROAD) tests/cases/eco_swap_session.tcl; }; \
	expect_failure "is not the size of" swap tests/cases/eco_swaps_other_size.txt && \
	expect_failure "the list does not fit this build" swap tests/cases/eco_swaps_other_pin.txt && \
	expect_failure "cannot read" swap tests/cases/eco_swaps_unreadable.txt && \
	swap nb8/flow/eco_swaps.txt | grep "^eco_swap:"
else
nb8-checks nb8-eco-swap-test:
	@$(MAKE) --no-print-directory $@ LEVEL=pongola_kvc_nb8
endif

# ============================================================================
# Continuous integration
# ============================================================================
# The RTL checks run beside the flow, each part with its own log under
# build/ci. Every part is run and listed, and any failure fails the whole.
SIGNOFF_CONFIG   := signoff/pongola_kvc.toml
CI_BUILD         := build/ci
CI_PARTS         := $(CI_BUILD)/parts.txt
CI_FLOW_CORES    := 6
CI_NB8_CORES     := 8
CI_SIGNOFF_CORES := 4
CI_LAYOUT_PARTS  := ci-place ci-early floorplan-check layout-checks-test

# CI skips the flow's metric reports, which it never reads. They take about
# a quarter of the time up to placement and change nothing in the placed
# block.
CI_PLACE_ARGS    := SKIP_REPORT_METRICS=1

.PHONY: ci ci-function ci-layout ci-early ci-nb8

# ci_part name, command: runs the command and records its result and time
define ci_part
	start=$$(date +%s); \
	if $(2); then result=PASS; else result=FAIL; fi; \
	echo "$(1) $$result $$(( $$(date +%s) - start ))" >> $(CI_PARTS)
endef

ci:
	@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory nb8-sources; \
	$(MAKE) --no-print-directory ci-function > $(CI_BUILD)/function.log 2>&1 & \
	function_job=$$!; \
	$(MAKE) --no-print-directory ci-nb8 > $(CI_BUILD)/nb8.log 2>&1 & \
	nb8_job=$$!; \
	$(MAKE) --no-print-directory ci-layout NUM_CORES=$(CI_FLOW_CORES); \
	wait $$function_job $$nb8_job; \
	echo; \
	echo "==== RTL checks: signoff --only lock,design,bench,coverage,mutants, ECO 1 --only lock,design,bench, counter saturation"; \
	cat $(CI_BUILD)/function.log; \
	echo; \
	echo "==== The derivative: signoff --only lock,design,bench, the flow through placement, signoff --early, floorplan check"; \
	cat $(CI_BUILD)/nb8.log; \
	echo; \
	echo "==== CI parts (seconds)"; \
	while read name result seconds; do printf "%-20s %-5s %6d\n" $$name $$result $$seconds; done < $(CI_PARTS); \
	passed=$$(grep -c " PASS " $(CI_PARTS)); \
	failed=$$(grep -c " FAIL " $(CI_PARTS)); \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

CI_FUNCTION := signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
               -j $(CI_SIGNOFF_CORES) --out $(CI_BUILD)/signoff

CI_ECO1 := $(MAKE) --no-print-directory eco1-sources && \
           signoff run signoff/pongola_kvc_eco1.toml --only lock,design,bench \
           -j $(CI_SIGNOFF_CORES) --out $(CI_BUILD)/signoff_eco1

CI_NB8 := signoff run signoff/pongola_kvc_nb8.toml --only lock,design,bench \
          -j $(CI_SIGNOFF_CORES) --out $(CI_BUILD)/signoff_nb8

# The release's and ECO 1's checks run side by side, each into its own log,
# which is printed after both have ended
ci-function:
	@mkdir -p $(CI_BUILD)
	@( $(call ci_part,signoff-eco1,$(CI_ECO1) > $(CI_BUILD)/signoff-eco1.log 2>&1) ) & \
	eco1_job=$$!; \
	$(call ci_part,signoff-function,$(CI_FUNCTION) > $(CI_BUILD)/signoff-function.log 2>&1); \
	wait $$eco1_job; \
	for part in signoff-function signoff-eco1; do \
	    echo "==== $$part"; cat $(CI_BUILD)/$$part.log; \
	done
	@$(call ci_part,counter-saturation,$(MAKE) --no-print-directory counter-saturation)
	@$(call ci_part,counter-saturation-test,$(MAKE) --no-print-directory counter-saturation-test)

# The checks of the placed block run side by side, each into its own log.
# Without a placed block none of them can run, and each is listed as failed.
ci-layout:
	@mkdir -p $(CI_BUILD)
	@$(call ci_part,place,$(MAKE) --no-print-directory place $(CI_PLACE_ARGS))
	@for part in $(CI_LAYOUT_PARTS); do \
	    if grep -q "^place PASS" $(CI_PARTS); then \
	        ( $(call ci_part,$$part,$(MAKE) --no-print-directory $$part > $(CI_BUILD)/$$part.log 2>&1) ) & \
	    else \
	        echo "$$part FAIL 0" >> $(CI_PARTS); \
	    fi; \
	done; \
	wait; \
	for part in $(CI_LAYOUT_PARTS); do \
	    echo; \
	    echo "==== $$part"; \
	    cat $(CI_BUILD)/$$part.log 2>/dev/null || echo "not run, the block was not placed"; \
	done

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/3_place.odb -j $(NUM_CORES) --out $(CI_BUILD)/early

# The derivative's RTL checks beside its flow through placement, from the
# sources that ci has patched, then signoff --early on its placement and its
# floorplan check
NB8_LEVEL := LEVEL=pongola_kvc_nb8

ci-nb8:
	@mkdir -p $(CI_BUILD)
	@( $(call ci_part,signoff-nb8,$(CI_NB8) > $(CI_BUILD)/signoff-nb8.log 2>&1) ) & \
	bench_job=$$!; \
	$(call ci_part,nb8-place,$(MAKE) --no-print-directory place $(NB8_LEVEL) NUM_CORES=$(CI_NB8_CORES) $(CI_PLACE_ARGS) \
	    > $(CI_BUILD)/nb8-place.log 2>&1); \
	wait $$bench_job
	@if grep -q "^nb8-place PASS" $(CI_PARTS); then \
	    $(call ci_part,nb8-early,signoff run signoff/pongola_kvc_nb8.toml --early $(NB8)/pongola_kvc_nb8/3_place.odb \
	        -j $(CI_NB8_CORES) --out $(CI_BUILD)/nb8_early > $(CI_BUILD)/nb8-early.log 2>&1); \
	    $(call ci_part,nb8-floorplan-check,$(MAKE) --no-print-directory floorplan-check $(NB8_LEVEL) \
	        > $(CI_BUILD)/nb8-floorplan-check.log 2>&1); \
	else \
	    echo "nb8-early FAIL 0" >> $(CI_PARTS); \
	    echo "nb8-floorplan-check FAIL 0" >> $(CI_PARTS); \
	fi
	@for part in signoff-nb8 nb8-place nb8-early nb8-floorplan-check; do \
	    echo "==== $$part"; \
	    tail -n 30 $(CI_BUILD)/$$part.log 2>/dev/null || echo "not run, the derivative was not placed"; \
	done

# ============================================================================
# Checks on the layout
# ============================================================================
# Each check reads the database in ODB, the placed one unless make signoff
# passes the final one. Reports and simulations go under CHECKS.
export FLOW_HOME

ODB           ?= $(LAYOUT)/3_place.odb
FLOORPLAN_ODB := $(LAYOUT)/2_floorplan.odb
CHAINS        := $(RESULTS)/scan_chains.txt
CHECKS        ?= build/checks
LAYOUT_PYTHON := openroad -no_init -no_splash -exit -python
OPENROAD      := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# The derivative's own rules and bad inputs. Its eight banks stand as two
# facing pairs in each of two columns, in bank order, and its signals use M2
# to M7. The spine takes all the height beyond the bank rows and is never
# narrower than the six-bank block's 20 um. Every page is in range at eight
# banks, so the reset simulation's refused DMA request uses beat 132.
ifeq ($(LEVEL),pongola_kvc_nb8)
DESIGN_TOP         := pongola_kvc_nb8
FLOORPLAN_RULES    := --banks 8 --bank-columns 2 --spine-minimum 20 --lowest-layer M2
RESET_SIM_RULES    := -dma_beat 132
LEVEL_LAYOUT_CASES  = && \
    $(LAYOUT_PYTHON) tests/cases/bank_swap.py $(LAYOUT)/3_place.odb $(CHECKS)/cases/bank_swap.odb && \
    expect_failure "bank column 0 holds g_bank" $(LAYOUT_PYTHON) scripts/floorplan_check.py \
        --config $(FLOW_CONFIG) $(FLOORPLAN_RULES) --odb $(CHECKS)/cases/bank_swap.odb && \
    expect_failure "MIN_ROUTING_LAYER = M1" $(LAYOUT_PYTHON) scripts/floorplan_check.py \
        --config tests/cases/floorplan_nb8_m1.mk $(FLOORPLAN_RULES) --odb $(LAYOUT)/3_place.odb && \
    expect_failure "holds pongola_kvc_nb8, but flow/config.mk builds pongola_kvc" \
        $(LAYOUT_PYTHON) scripts/floorplan_check.py --config flow/config.mk --odb $(LAYOUT)/3_place.odb
else
DESIGN_TOP         := pongola_kvc
endif

.PHONY: ci-place floorplan-check utilization slvt-share insertion-delay layout-checks-test insertion-delay-test

# The constraints, the macros and the supplies checked on the placed block,
# one session for each constraint file. A constraint that matches nothing is
# reported by the reader as "not found" in the session's log. In shift mode
# OpenSTA stops the clock at every clock gate whose test enable is held at 1,
# so the gated registers read as unconstrained there although sign-off times
# them, and check_setup binds in func and in the flow's own constraints only.
CI_CHECKS := func:1:0 shift:0:0 flow:1:1

ci-place:
	@jobs=""; \
	for check in $(CI_CHECKS); do \
	    IFS=: read mode setup layout <<< "$$check"; \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_SETUP=$$setup CHECK_LAYOUT=$$layout \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_place_check.tcl RUN_LOG_NAME_STEM=ci_place_$$mode \
	        > /dev/null 2>&1 & \
	    jobs="$$jobs $$mode:$$!"; \
	done; \
	status=0; \
	for job in $$jobs; do \
	    mode=$${job%%:*}; \
	    log=$(LOGS)/ci_place_$$mode.log; \
	    wait $${job#*:} || status=1; \
	    echo "$$mode: $$log"; \
	    grep -E "^(FAIL|Warning|check_setup|constraint check|layout check)|not found" $$log; \
	    grep -m 20 "^  " $$log; \
	    if grep -q "not found" $$log; then \
	        echo "FAIL: constraints/$$mode.sdc names objects that do not exist"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

floorplan-check:
	$(LAYOUT_PYTHON) scripts/floorplan_check.py --config $(FLOW_CONFIG) $(FLOORPLAN_RULES) \
	    --floorplan $(FLOORPLAN_ODB) --odb $(ODB)

utilization:
	$(LAYOUT_PYTHON) scripts/utilization.py $(FLOORPLAN_ODB)

slvt-share:
	$(LAYOUT_PYTHON) scripts/slvt_share.py $(ODB)

insertion-delay:
	tclsh scripts/insertion_delay.tcl -odb $(ODB) -sdc constraints/func.sdc \
	    -report $(CHECKS)/insertion_delay.rpt -work $(CHECKS)/insertion_delay

# expect_failure cause, command: the command must fail, and say why
EXPECT_FAILURE = expect_failure() { \
	    cause="$$1"; shift; \
	    if output=$$("$$@" 2>&1); then echo "FAIL: accepted $$*"; return 1; fi; \
	    if ! grep -q -- "$$cause" <<< "$$output"; then \
	        tail -20 <<< "$$output"; echo "FAIL: $$* failed, but not on '$$cause'"; return 1; \
	    fi; \
	    echo "rejected as expected ($$cause): $$*"; \
	}

# Each layout script must reject its bad input from tests/cases, for the
# stated cause. The placed database, which has no clock tree yet, is the bad
# input of the insertion delay check. The derivative adds those of its own
# floorplan rules.
layout-checks-test:
	@mkdir -p $(CHECKS)/cases
	@$(EXPECT_FAILURE); \
	expect_failure "MAX_ROUTING_LAYER = M9" $(LAYOUT_PYTHON) scripts/floorplan_check.py \
	    --config tests/cases/floorplan_wrong_layers.mk --odb $(LAYOUT)/3_place.odb && \
	expect_failure "off the 53% target" $(LAYOUT_PYTHON) scripts/utilization.py tests/cases/layout_overfull.def && \
	expect_failure "SLVT share over the limit" $(LAYOUT_PYTHON) scripts/slvt_share.py tests/cases/layout_slvt_heavy.def && \
	expect_failure "Clock tree not built" tclsh scripts/insertion_delay.tcl -odb $(LAYOUT)/3_place.odb \
	    -sdc constraints/func.sdc -report $(CHECKS)/cases/insertion_delay_placed.rpt -work $(CHECKS)/cases/insertion_delay && \
	$(LAYOUT_PYTHON) tests/cases/signal_wire_m8.py $(LAYOUT)/3_place.odb $(CHECKS)/cases/signal_wire_m8.odb && \
	expect_failure "signal net wr_valid is routed on \['M8'\]" $(LAYOUT_PYTHON) scripts/floorplan_check.py \
	    --config $(FLOW_CONFIG) --odb $(CHECKS)/cases/signal_wire_m8.odb $(LEVEL_LAYOUT_CASES)

# The database in ODB with a delay chain ahead of its tree must miss the
# limit. This tells a bad tree apart only while the database itself meets it.
insertion-delay-test:
	@mkdir -p $(CHECKS)/cases
	@$(EXPECT_FAILURE); \
	DATABASE=$(ODB) OUTPUT=$(CHECKS)/cases/clock_delay_chain.odb \
	    $(OPENROAD) tests/cases/clock_delay_chain.tcl > $(CHECKS)/cases/clock_delay_chain.log 2>&1 && \
	expect_failure "over the limit" tclsh scripts/insertion_delay.tcl -odb $(CHECKS)/cases/clock_delay_chain.odb \
	    -sdc constraints/func.sdc -report $(CHECKS)/cases/insertion_delay_chain.rpt -work $(CHECKS)/cases/insertion_delay

# ============================================================================
# Scan and reset simulations
# ============================================================================
# Both simulate the netlist of ODB. The chain order is the one that the
# stitch wrote after global placement.
.PHONY: reset-sim scan-flush dft-checks-test dft-checks

reset-sim:
	tclsh scripts/reset_sim.tcl -netlist $(ODB) -top $(DESIGN_TOP) $(RESET_SIM_RULES) -work $(CHECKS)/reset_sim

scan-flush:
	tclsh scripts/scan_flush.tcl -netlist $(ODB) -top $(DESIGN_TOP) -chains $(CHAINS) -work $(CHECKS)/scan_flush

# A netlist that has lost its core reset must show unknown outputs, and one
# with two chain links swapped must fail the flush
dft-checks-test:
	@mkdir -p $(CHECKS)/cases
	@$(EXPECT_FAILURE); \
	netlist=$(CHECKS)/cases/netlist.v; \
	echo "source scripts/gate_models.tcl; database_netlist $(ODB) $(CHECKS)/cases" | tclsh && \
	tclsh tests/cases/reset_drop.tcl $$netlist $(CHECKS)/cases/reset_drop.v rst_n && \
	expect_failure "wr_ready .*UNKNOWN" tclsh scripts/reset_sim.tcl -netlist $(CHECKS)/cases/reset_drop.v \
	    -top $(DESIGN_TOP) $(RESET_SIM_RULES) -work $(CHECKS)/cases/reset_sim && \
	tclsh tests/cases/scan_link_swap.tcl $$netlist $(CHAINS) $(CHECKS)/cases/scan_link_swap.v 0 && \
	expect_failure "MISMATCH chain 0" tclsh scripts/scan_flush.tcl -netlist $(CHECKS)/cases/scan_link_swap.v \
	    -top $(DESIGN_TOP) -chains $(CHAINS) -work $(CHECKS)/cases/scan_flush

dft-checks:
	@status=0; \
	for check in reset-sim scan-flush dft-checks-test; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ============================================================================
# Counter saturation
# ============================================================================
# The register file of release 1.2 alone, in a unit bench that holds all five
# counter events (tests/unit/counter_saturation.cpp). The top-level bench
# cannot reach 0xFFFFFFFF: it may not preload a counter, and a count from 0
# takes 2^32 cycles. The preload run sets the counters below each carry and
# below saturation; the full run counts from the reset, in about 17 minutes.
# The test run must see the preload run fail on a register file whose
# counters wrap (tests/cases/counter_wrap.sed).
SATURATION := build/checks/counter_saturation

.PHONY: counter-saturation counter-saturation-full counter-saturation-test

# saturation_bench folder, sed script or empty, Verilator options: the patched
# register file, changed by the script if one is given, built with the unit
# bench. The preload needs public access to the counters, which makes a cycle
# about four times slower, so the full run is built without it.
define saturation_bench
	rm -rf $(1) && mkdir -p $(1)/src && \
	cp -r rtl $(1)/src/ && patch -s -p1 -d $(1)/src < eco/rtl.patch && \
	$(if $(2),cp $(1)/src/rtl/kvc_register_file.sv $(1)/patched.sv && \
	    sed -i -f $(2) $(1)/src/rtl/kvc_register_file.sv && \
	    ! cmp -s $(1)/patched.sv $(1)/src/rtl/kvc_register_file.sv &&,) \
	verilator --cc --exe --build -O3 $(3) --top-module kvc_register_file -Wno-fatal \
	    -CFLAGS -O2 -Mdir $(1)/obj $(1)/src/rtl/kvc_pkg.sv $(1)/src/rtl/kvc_register_file.sv \
	    $(CURDIR)/tests/unit/counter_saturation.cpp -o counter_saturation > $(1)/build.log 2>&1 || \
	    { tail -20 $(1)/build.log; false; }
endef

counter-saturation:
	@$(call saturation_bench,$(SATURATION)/preload,,--public-flat-rw)
	$(SATURATION)/preload/obj/counter_saturation +mode=preload | tee $(SATURATION)/preload/run.log

counter-saturation-full:
	@$(call saturation_bench,$(SATURATION)/full,)
	$(SATURATION)/full/obj/counter_saturation +mode=full | tee $(SATURATION)/full/run.log

counter-saturation-test:
	@$(call saturation_bench,$(SATURATION)/wrap,tests/cases/counter_wrap.sed,--public-flat-rw)
	@$(EXPECT_FAILURE); \
	expect_failure "read 0x[0-9A-F]*, expected 0xFFFFFFFF" $(SATURATION)/wrap/obj/counter_saturation +mode=preload

# ============================================================================
# Sign-off
# ============================================================================
# Every stage is rebuilt as far as its inputs have changed, then the sign-off
# command and the project's own checks run on the final database. A check
# that fails while signoff/pending lists its target name is open; one that
# passes while listed must lose its row.
OWN_CHECKS      := floorplan-check utilization slvt-share insertion-delay reset-sim scan-flush \
                   layout-checks-test insertion-delay-test dft-checks-test
SIGNOFF_CHECKS  := build/checks/final
SIGNOFF_OUT     := build/signoff/pongola_kvc
ECO1_CONFIG     := signoff/pongola_kvc_eco1.toml
ECO1_OUT        := build/signoff/pongola_kvc_eco1
NB8_CONFIG      := signoff/pongola_kvc_nb8.toml
NB8_OUT         := build/signoff/pongola_kvc_nb8
NB8_FINAL       := build/checks/nb8_final
RELEASE_CORES   := 4
NB8_CORES       := 5

# The derivative's stages run at 8 threads, the count of run r43, since a
# stage repeats exactly only at a fixed count. Its detailed route takes about
# 36 GB, so it runs alone.
NB8_ROUTE_CORES := 8

# own_checks checks, database, chain list, folder, pending key prefix: each
# check's verdict against signoff/pending; the counts go to the folder's
# summary.txt
define own_checks
	failed=0; open=0; passed=0; \
	for check in $(1); do \
	    if $(MAKE) --no-print-directory $$check ODB=$(2) CHAINS=$(3) CHECKS=$(4) \
	           > $(4)/$$check.log 2>&1; then \
	        result=PASS; \
	    else \
	        result=FAIL; \
	    fi; \
	    listed=$$(grep -s "^$(5)$$check[[:space:]]" signoff/pending || true); \
	    case $$result:$${listed:+listed} in \
	        PASS:) passed=$$((passed + 1)); line="PASS";; \
	        PASS:listed) failed=$$((failed + 1)); line="FAIL  passes, so its row in signoff/pending must go";; \
	        FAIL:listed) open=$$((open + 1)); line="OPEN  $${listed#$(5)$$check}";; \
	        FAIL:) failed=$$((failed + 1)); line="FAIL  see $(4)/$$check.log";; \
	    esac; \
	    printf "%-20s %s\n" $$check "$$line"; \
	done; \
	echo "own checks: $$passed passed, $$open open, $$failed failed"; \
	echo "$$failed" > $(4)/failed.txt
endef

.PHONY: signoff

# The ECO's layout runs first and alone, since its detailed route takes up
# to 36 GB of the machine's 47, then the derivative's stages, whose detailed
# route also runs alone. Then the three levels are signed off side by side,
# each in its own folder, and the ECO's run waits on nothing else.
signoff: gds
	@mkdir -p $(SIGNOFF_CHECKS) $(ECO1_CHECKS) $(NB8_FINAL)
	@rm -f $(SIGNOFF_CHECKS)/*.status $(ECO1_CHECKS)/*.status $(NB8_FINAL)/*.status
	@$(MAKE) --no-print-directory eco1 > $(ECO1_CHECKS)/eco1_build.log 2>&1; echo $$? > $(ECO1_CHECKS)/eco1_build.status
	@{ $(MAKE) --no-print-directory nb8-floorplan NUM_CORES=8 && \
	   $(MAKE) --no-print-directory nb8-cts NUM_CORES=8 && \
	   $(MAKE) --no-print-directory nb8-route NUM_CORES=$(NB8_ROUTE_CORES) && \
	   $(MAKE) --no-print-directory nb8-gds NUM_CORES=8; } > $(NB8_FINAL)/nb8_build.log 2>&1; \
	echo $$? > $(NB8_FINAL)/nb8_build.status
	@( signoff run $(SIGNOFF_CONFIG) -j $(RELEASE_CORES) --out $(SIGNOFF_OUT) > $(SIGNOFF_CHECKS)/signoff.log 2>&1; \
	   echo $$? > $(SIGNOFF_CHECKS)/signoff.status ) &
	@( if [ "$$(cat $(NB8_FINAL)/nb8_build.status)" != 0 ]; then \
	       echo 1 > $(NB8_FINAL)/signoff.status; \
	   else \
	       signoff run $(NB8_CONFIG) -j $(NB8_CORES) --out $(NB8_OUT) > $(NB8_FINAL)/signoff.log 2>&1; \
	       echo $$? > $(NB8_FINAL)/signoff.status; \
	   fi ) &
	@if [ "$$(cat $(ECO1_CHECKS)/eco1_build.status)" != 0 ]; then \
	    echo 1 > $(ECO1_CHECKS)/signoff.status; \
	else \
	    signoff run $(ECO1_CONFIG) -j $(NUM_CORES) --out $(ECO1_OUT) > $(ECO1_CHECKS)/signoff.log 2>&1; \
	    echo $$? > $(ECO1_CHECKS)/signoff.status; \
	fi
	@while [ ! -f $(SIGNOFF_CHECKS)/signoff.status ] || [ ! -f $(NB8_FINAL)/signoff.status ]; do sleep 20; done
	@echo "==== pongola_kvc (release 1.0)"; cat $(SIGNOFF_CHECKS)/signoff.log
	@$(call own_checks,$(OWN_CHECKS),$(LAYOUT)/6_final.odb,$(CHAINS),$(SIGNOFF_CHECKS),)
	@echo "==== pongola_kvc_eco1 (release 1.2)"
	@if [ "$$(cat $(ECO1_CHECKS)/eco1_build.status)" != 0 ]; then \
	    tail -30 $(ECO1_CHECKS)/eco1_build.log; echo "the ECO's layout failed: see $(ECO1_CHECKS)/eco1_build.log"; \
	else \
	    cat $(ECO1_CHECKS)/signoff.log; \
	fi
	@$(call own_checks,$(ECO1_OWN_CHECKS),$(ECO1_LAYOUT)/6_final.odb,$(ECO1_LAYOUT)/scan_chains.txt,$(ECO1_CHECKS),eco1-)
	@echo "==== pongola_kvc_nb8 (eight-bank derivative)"
	@if [ "$$(cat $(NB8_FINAL)/nb8_build.status)" != 0 ]; then \
	    tail -30 $(NB8_FINAL)/nb8_build.log; echo "the derivative's layout failed: see $(NB8_FINAL)/nb8_build.log"; \
	    echo 1 > $(NB8_FINAL)/failed.txt; \
	else \
	    cat $(NB8_FINAL)/signoff.log; \
	    $(MAKE) --no-print-directory nb8-checks ODB=$(NB8)/pongola_kvc_nb8/6_final.odb NB8_CHECKS=$(NB8_FINAL) || true; \
	fi
	@[ "$$(cat $(SIGNOFF_CHECKS)/signoff.status)" = 0 ] && [ "$$(cat $(SIGNOFF_CHECKS)/failed.txt)" = 0 ] && \
	 [ "$$(cat $(ECO1_CHECKS)/signoff.status)" = 0 ] && [ "$$(cat $(ECO1_CHECKS)/failed.txt)" = 0 ] && \
	 [ "$$(cat $(NB8_FINAL)/signoff.status)" = 0 ] && [ "$$(cat $(NB8_FINAL)/failed.txt)" = 0 ]

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, netlist and SPEF of the final database, a Liberty model at SS and
# at FF each written in a session of its own, the SDC of each mode, the scan
# chain list, and the insertion delay report at SS and at FF. After the colon
# comes the corner of a Liberty step or the mode of an SDC step. The report's
# verdict against the limit belongs to make signoff, so here it is printed,
# and only a report that was not written stops the target.
# Release 1.2 (ECO 1) by default; RELEASE=1.0 writes those of release 1.0
# into build/views_1.0, and RELEASE=nb8 those of the eight-bank derivative
# into build/nb8/views.
RELEASE     ?= 1.2
VIEWS_NAME   := pongola_kvc
ifeq ($(RELEASE),1.0)
VIEWS        := build/views_1.0
VIEWS_LAYOUT := $(LAYOUT)
VIEWS_BUILD  := gds
else ifeq ($(RELEASE),nb8)
VIEWS        := $(NB8)/views
VIEWS_LAYOUT := $(NB8)/pongola_kvc_nb8
VIEWS_BUILD  := nb8-gds
VIEWS_NAME   := pongola_kvc_nb8
else
VIEWS        := build/views
VIEWS_LAYOUT := $(ECO1_LAYOUT)
VIEWS_BUILD  := eco1
endif
VIEWS_ODB   := $(VIEWS_LAYOUT)/6_final.odb
VIEWS_LOGS  := $(VIEWS)/logs
VIEWS_STEPS := layout liberty:SS liberty:FF sdc:func sdc:shift

.PHONY: views

views: $(VIEWS_BUILD)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS_LOGS)
	cp $(VIEWS_LAYOUT)/6_final.gds $(VIEWS)/$(VIEWS_NAME).gds
	cp $(VIEWS_LAYOUT)/scan_chains.txt $(VIEWS)/$(VIEWS_NAME)_scan_chains.txt
	@for view in $(VIEWS_STEPS); do \
	    IFS=: read step value <<< "$$view"; \
	    log=$(VIEWS_LOGS)/$$step$${value:+_$$value}.log; \
	    echo "views: $$step $$value"; \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) VIEWS_STEP=$$step VIEWS_CORNER=$$value VIEWS_MODE=$$value \
	        $(OPENROAD) scripts/write_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^write_views:" $$log || true; \
	done
	@for corner in SS FF; do \
	    name=$${corner,,}; \
	    report=$(VIEWS)/insertion_delay_$$name.rpt; \
	    tclsh scripts/insertion_delay.tcl -odb $(VIEWS_ODB) -sdc constraints/func.sdc -corner $$corner \
	        -spef $(VIEWS)/$(VIEWS_NAME)_$$name.spef -report $$report -work $(VIEWS_LOGS) \
	        > $(VIEWS_LOGS)/insertion_delay_$$name.log 2>&1; \
	    grep -q "^Verdict" $$report 2>/dev/null || { tail -20 $(VIEWS_LOGS)/insertion_delay_$$name.log; exit 1; }; \
	    echo "views: insertion delay at $$corner, $$(grep "^Limit" $$report)"; \
	done
	@ls -l $(VIEWS)

# ============================================================================
# The platform's DRC deck over every window
# ============================================================================
# The drc check of signoff judges a draw of 112 of the die's 560 windows of
# 10 um a run, and its draws seldom reach the windows over the macros. This
# runs the platform's deck, as it lies, on a clip of every window
# (scripts/drc_tiles.py): the window with a 1 um margin, whole cells, and tap
# cells 31 um out for the latch-up rule. Markers outside their window are
# dropped; those of rules that the sign-off runs leave unjudged (named in their
# drc/violations.txt) are counted; any other fails. The deck runs on one
# KLayout process a window, DRC_JOBS at a time (about 45 s each).
DRC_DECK     := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_JOBS     ?= 13
PYTHON_EXE   ?= python3
ifeq ($(RELEASE),1.0)
DRC_GDS      ?= $(LAYOUT)/6_final.gds
DRC_UNJUDGED ?= $(wildcard build/signoff/pongola_kvc/drc/violations.txt build/signoff/drc_seed*/drc/violations.txt)
else ifeq ($(RELEASE),nb8)
DRC_GDS      ?= $(NB8)/pongola_kvc_nb8/6_final.gds
DRC_UNJUDGED ?= $(wildcard build/signoff/pongola_kvc_nb8/drc/violations.txt build/signoff/drc_nb8_seed*/drc/violations.txt)
else
DRC_GDS      ?= $(ECO1_LAYOUT)/6_final.gds
DRC_UNJUDGED ?= $(wildcard build/signoff/pongola_kvc_eco1/drc/violations.txt build/signoff/drc_eco1_seed*/drc/violations.txt)
endif
DRC_TILES    ?= build/checks/drc_tiles_$(RELEASE)

.PHONY: drc-tiles drc-tiles-judge drc-tiles-test

# drc_tiles gds, folder, clip options: clips, the deck on each, the judgement
define drc_tiles
	rm -rf $(2)
	$(PYTHON_EXE) scripts/drc_tiles.py clip --gds $(1) --folder $(2) $(3)
	cd $(2) && ls *.gds | sed 's/\.gds$$//' | \
	    xargs -P $(DRC_JOBS) -I{} sh -c 'klayout -b -rd in_gds={}.gds -rd report_file=$$PWD/{}.lyrdb -r $(DRC_DECK) > {}.log 2>&1' \
	    || echo "some runs of the deck failed; the judgement lists their windows"
	$(PYTHON_EXE) scripts/drc_tiles.py judge --folder $(2) --unjudged $(DRC_UNJUDGED) --report $(2)/report.txt
endef

drc-tiles:
	$(call drc_tiles,$(DRC_GDS),$(DRC_TILES),$(DRC_CLIP))

# The judgement alone, on the deck's reports of an earlier make drc-tiles,
# once more sign-off runs (such as drc under other seeds) have been read
drc-tiles-judge:
	$(PYTHON_EXE) scripts/drc_tiles.py judge --folder $(DRC_TILES) --unjudged $(DRC_UNJUDGED) --report $(DRC_TILES)/report.txt

# A copy of the GDS with a 10 nm wide M2 bar in window c05 r05, over a macro,
# must fail on M2.W.1
drc-tiles-test:
	@mkdir -p $(DRC_TILES)_case
	$(PYTHON_EXE) tests/cases/drc_narrow_m2.py $(DRC_GDS) $(DRC_TILES)_case/narrow_m2.gds
	@$(EXPECT_FAILURE); \
	expect_failure "judged marker c05_r05 M2.W.1" $(MAKE) --no-print-directory drc-tiles \
	    DRC_GDS=$(DRC_TILES)_case/narrow_m2.gds DRC_TILES=$(DRC_TILES)_case/tiles DRC_CLIP="--windows c05_r05"

# ============================================================================
# Model checks
# ============================================================================
# The Murphi models run outside CI. They need rumur (Debian package rumur).
.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "make model needs rumur: apt-get install rumur"; exit 1; }
	$(MAKE) --no-print-directory -f model/model.mk model

# Worst setup paths by class on a stage's database
REPORT_STAGE ?= 3_place

path-classes:
	REPORT_STAGE=$(REPORT_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/path_classes.tcl \
	    RUN_LOG_NAME_STEM=path_classes_$(REPORT_STAGE) > /dev/null
	@echo "report: $(LOGS)/path_classes_$(REPORT_STAGE).log"

# Cells by unit from a hierarchical synthesis of its own
UNITS_HOME := $(CURDIR)/$(LEVEL_HOME)/units

unit-cells:
	$(MAKE) --no-print-directory synth WORK_HOME=$(UNITS_HOME) LAYOUT=$(LEVEL_HOME)/units/layout \
	    SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	python3 scripts/unit_cells.py $(UNITS_HOME)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(LEVEL)

# IR feed points from the grid of the floorplan, for signoff's [power]
ifeq ($(LEVEL),pongola_kvc_nb8)
POWER_SOURCES := signoff/power_sources_nb8.toml
else
POWER_SOURCES := signoff/power_sources.toml
endif

power-sources:
	$(LAYOUT_PYTHON) scripts/power_sources.py $(LAYOUT)/2_floorplan.odb > $(POWER_SOURCES)
