# ============================================================================
# Makefile
# Flow stages, layout checks and reports for pongola_kvc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
DESIGN_JSON ?= design.json

WORK_HOME   := $(CURDIR)/build/flow
STAMPS      := $(WORK_HOME)/stamps
RESULTS     := $(WORK_HOME)/results/asap7/pongola_kvc/base
REPORTS     := $(WORK_HOME)/reports/asap7/pongola_kvc/base
LOGS        := $(WORK_HOME)/logs/asap7/pongola_kvc/base
LAYOUT      := build/pongola_kvc

# The platform assigns DONT_USE_CELLS outright, so the whole list goes on the
# command line: the platform's own entries plus DFFHQx4, which has no scan twin
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
               WORK_HOME=$(WORK_HOME) \
               NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS='$(DONT_USE)'

# ============================================================================
# Stage inputs
# ============================================================================
RTL_FILES        := $(shell python3 flow/scripts/rtl_files.py $(DESIGN_JSON) files)

SYNTH_INPUTS     := $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/scripts/rtl_files.py \
                    $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := flow/scripts/macro_place.tcl flow/scripts/pdn.tcl flow/scripts/fastroute.tcl \
                    flow/scripts/set_rc.tcl flow/hooks/post_floorplan.tcl \
                    $(wildcard flow/scripts/scan_swap.tcl)
PLACE_INPUTS     := flow/scripts/io_pins.tcl flow/hooks/post_global_place.tcl \
                    $(wildcard flow/scripts/scan_stitch.tcl)
CTS_INPUTS       := flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl
ROUTE_INPUTS     := flow/hooks/pre_global_route.tcl
FINISH_INPUTS    :=
GDS_INPUTS       :=

# ============================================================================
# Stages
# ============================================================================
# A stage runs again when the hash of its inputs, which includes the hash of
# the stage before it, differs from its stamp. That stage and every later one
# are cleaned first. File dates play no part.
#
# run_stage stage, previous stage, inputs, ORFS target, clean targets,
# result file, files linked into build/pongola_kvc
define run_stage
	@mkdir -p $(STAMPS) $(LAYOUT)
	@hash=$$( { cat $(STAMPS)/$(2).sha 2>/dev/null; echo '$(DONT_USE)'; \
	            sha256sum $(patsubst $(CURDIR)/%,%,$(3)) /dev/null; } | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/$(6) ] && [ -f $(STAMPS)/$(1).sha ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(foreach clean,$(5),$(STAMPS)/$(clean).sha) && \
	    $(ORFS) $(foreach clean,$(5),clean_$(clean)) && \
	    $(ORFS) $(4) && \
	    echo "$$hash" > $(STAMPS)/$(1).sha; \
	fi
	@for file in $(7); do ln -f $(RESULTS)/$${file#*:} $(LAYOUT)/$${file%%:*}; done
endef

SYNTH_LINKS     := 1_synth.v:1_2_yosys.v 1_synth.odb:1_synth.odb 1_synth.sdc:1_synth.sdc
FLOORPLAN_LINKS := 2_floorplan.odb:2_floorplan.odb 2_floorplan.sdc:2_floorplan.sdc
PLACE_LINKS     := 3_place.odb:3_place.odb 3_place.sdc:3_place.sdc
CTS_LINKS       := 4_cts.odb:4_cts.odb 4_cts.sdc:4_cts.sdc
ROUTE_LINKS     := 5_route.odb:5_route.odb 5_route.sdc:5_route.sdc
FINISH_LINKS    := 6_final.odb:6_final.odb 6_final.v:6_final.v 6_final.sdc:6_final.sdc
GDS_LINKS       := 6_final.gds:6_final.gds

.PHONY: synth floorplan place cts route finish gds

synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),synth,synth floorplan place cts route finish,1_synth.odb,$(SYNTH_LINKS))

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,floorplan place cts route finish,2_floorplan.odb,$(FLOORPLAN_LINKS))

place: floorplan
	$(call run_stage,place,floorplan,$(PLACE_INPUTS),do-place,place cts route finish,3_place.odb,$(PLACE_LINKS))

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),do-cts,cts route finish,4_cts.odb,$(CTS_LINKS))

route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),do-route,route finish,5_route.odb,$(ROUTE_LINKS))

finish: route
	$(call run_stage,finish,route,$(FINISH_INPUTS),do-finish,finish,6_final.odb,$(FINISH_LINKS))

gds: finish
	$(call run_stage,gds,finish,$(GDS_INPUTS),do-gds,,6_final.gds,$(GDS_LINKS))

# ============================================================================
# Checks on the layout
# ============================================================================
.PHONY: ci-place floorplan-check layout-checks-test utilization slvt-share

# Flow through placement, then the constraints, the macros and the supplies
# checked on the placed block. A constraint that matches nothing is reported
# by the reader as "not found" in the check's log. In shift mode OpenSTA
# stops the clock at every clock gate whose test enable is held at 1, so the
# gated registers read as unconstrained there although sign-off times them:
# check_setup binds in func and in the flow's own constraints.
CI_CHECKS := func:1:0 shift:0:0 flow:1:1

ci-place: place
	@for check in $(CI_CHECKS); do \
	    IFS=: read mode setup layout <<< "$$check"; \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_SETUP=$$setup CHECK_LAYOUT=$$layout \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_place_check.tcl RUN_LOG_NAME_STEM=ci_place_$$mode \
	        | grep -E "^(FAIL|Warning|  |check_setup|constraint check|layout check)|not found" \
	        || exit 1; \
	    if grep -q "not found" $(LOGS)/ci_place_$$mode.log; then \
	        echo "FAIL: constraints/$$mode.sdc names objects that do not exist"; exit 1; \
	    fi; \
	done
	$(MAKE) --no-print-directory floorplan-check

LAYOUT_PYTHON := openroad -no_init -no_splash -exit -python

floorplan-check:
	$(LAYOUT_PYTHON) scripts/floorplan_check.py --config flow/config.mk \
	    --floorplan $(LAYOUT)/2_floorplan.odb --odb $(LAYOUT)/3_place.odb

# Each script must reject its bad input from tests/cases, for the stated cause
layout-checks-test:
	@expect_failure() { \
	    cause="$$1"; shift; \
	    if output=$$($(LAYOUT_PYTHON) "$$@" 2>&1); then echo "FAIL: accepted $$*"; exit 1; fi; \
	    if ! grep -q "$$cause" <<< "$$output"; then echo "FAIL: $$* failed, but not on $$cause"; exit 1; fi; \
	    echo "rejected as expected ($$cause): $$*"; \
	}; \
	expect_failure "MAX_ROUTING_LAYER = M9" scripts/floorplan_check.py \
	    --config tests/cases/floorplan_wrong_layers.mk --odb $(LAYOUT)/3_place.odb && \
	expect_failure "off the 53% target" scripts/utilization.py tests/cases/layout_slvt_heavy.def && \
	expect_failure "SLVT share over the limit" scripts/slvt_share.py tests/cases/layout_slvt_heavy.def

ODB ?= $(LAYOUT)/3_place.odb

utilization:
	$(LAYOUT_PYTHON) scripts/utilization.py $(LAYOUT)/2_floorplan.odb

slvt-share:
	$(LAYOUT_PYTHON) scripts/slvt_share.py $(ODB)
