# ===========================================================================
# Makefile : build stages of xlat_slice
# ===========================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
OPENROAD  ?= openroad
PYTHON    ?= python3

# A Python that has the klayout module, for the layout picture
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

BUILD     := build
GRADE_DIR := $(BUILD)/grade
FLOW_DIR  := $(BUILD)/flow
RESULTS   := $(FLOW_DIR)/results
LOGS      := $(FLOW_DIR)/logs
STAMPS    := $(BUILD)/stamps

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC       := constraints/xlat_slice.sdc

export FLOW_HOME THREADS
export PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
export GRADE_LIB_DIR  := $(abspath $(GRADE_DIR)/lib)
export FLOW_BUILD_DIR := $(abspath $(FLOW_DIR))
export SDC_PATH       := $(abspath $(SDC))

.PHONY: all grade synth floorplan global-place place ports tree stitch cts global-route route repair eco finish gds signoff function early check-floorplan ci clean FORCE
all: gds

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage depends on the hashes of its inputs, and each hash file is rewritten
# only when the content changes, so an edit that leaves the content as it was,
# or a fresh checkout, does not redo a stage.
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/%.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(VARS_$*)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

sha = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

# Stage timer and log
define run_stage
@mkdir -p $(LOGS)
@start=$$(date +%s); \
$(2) 2>&1 | tee $(LOGS)/$(1).log; \
echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# ---------------------------------------------------------------------------
# Grade views
# ---------------------------------------------------------------------------
grade: $(GRADE_DIR)/grade_setup.txt

$(GRADE_DIR)/grade_setup.txt: $(call sha,flow/grade_setup.py)
	$(call run_stage,grade,$(PYTHON) flow/grade_setup.py --platform $(PLATFORM_DIR) --out $(GRADE_DIR))
	@touch $@

# The trunk rule is written with the Liberty copies
$(GRADE_DIR)/clock_rule.tcl: $(GRADE_DIR)/grade_setup.txt ;

# ---------------------------------------------------------------------------
# Synthesis (ORFS)
# ---------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

VARS_synth := $(DONT_USE) $(abspath $(RTL_FILES))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  GRADE_DIR=$(abspath $(GRADE_DIR)) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  RESULTS_DIR=$(abspath $(RESULTS)) \
  LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(FLOW_DIR)/reports) \
  OBJECTS_DIR=$(abspath $(FLOW_DIR)/objects) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"

synth: $(RESULTS)/1_synth.v

# The copies that rtl/keep_reg.sv keeps apart come out of synthesis as
# modules of their own. The mapped netlist is flattened here, where no pass
# merges equal registers any more, so that every later stage reads one
# module with the instance names of a flat synthesis.
YOSYS ?= yosys
FLATTEN = read_verilog $(RESULTS)/1_2_yosys.v; hierarchy -top xlat_slice; \
  setattr -mod -unset keep_hierarchy *; flatten; opt_clean; hierarchy -top xlat_slice; \
  write_verilog -nohex -nodec $(RESULTS)/1_synth.v.flat

$(RESULTS)/1_synth.v: $(call sha,$(RTL_FILES) flow/config.mk $(GRADE_DIR)/grade_setup.txt) $(STAMPS)/synth.vars
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@mkdir -p $(RESULTS)
	$(call run_stage,synth,$(ORFS) do-yosys-canonicalize do-yosys)
	$(call run_stage,synth_flatten,$(YOSYS) -q -l $(LOGS)/synth_flatten.yosys.log -p '$(FLATTEN)')
	@grep -q '^module xlat_slice' $@.flat && test "$$(grep -c '^module' $@.flat)" = 1 \
	  || { echo "synth: the flattened netlist is not one module"; exit 1; }
	mv $@.flat $@

# ---------------------------------------------------------------------------
# Floorplan: scan swap, outline and macros, taps, pins, power grid
# ---------------------------------------------------------------------------
FLOORPLAN_SCRIPTS := flow/load.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pins.tcl flow/pdn.tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(call sha,$(RESULTS)/1_synth.v $(SDC) $(FLOORPLAN_SCRIPTS) $(GRADE_DIR)/grade_setup.txt)
	$(call run_stage,2_1_scan_swap,$(openroad) flow/scan_swap.tcl)
	$(call run_stage,2_2_floorplan,$(openroad) flow/floorplan.tcl)
	$(call run_stage,2_3_tapcell,$(openroad) flow/tapcell.tcl)
	$(call run_stage,2_4_pins,$(openroad) flow/pins.tcl)
	$(call run_stage,2_5_pdn,$(openroad) flow/pdn.tcl)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/3_trial_route.txt

$(FLOW_DIR)/3_place.odb: $(call sha,$(FLOW_DIR)/2_floorplan.odb $(SDC) flow/load.tcl flow/place.tcl flow/picture.py)
	$(call run_stage,3_place,$(openroad) flow/place.tcl)
	$(call run_stage,3_place_picture,$(KLAYOUT_PYTHON) flow/picture.py $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.png)

# Trial global route of the placed design, kept apart so that a failure
# here leaves the placed database in place
$(FLOW_DIR)/reports/3_trial_route.txt: $(call sha,$(FLOW_DIR)/3_place.odb flow/load.tcl flow/trial_route.tcl)
	$(call run_stage,3_trial_route,$(openroad) flow/trial_route.tcl)

# ---------------------------------------------------------------------------
# Scan stitching, clock trees, routing and final views
# ---------------------------------------------------------------------------
ports: $(FLOW_DIR)/4_1_ports.odb
tree: $(FLOW_DIR)/4_2_tree.odb
stitch: $(FLOW_DIR)/4_3_stitch.odb
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
repair: $(FLOW_DIR)/5_3_repair.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

$(FLOW_DIR)/4_1_ports.odb: $(call sha,$(FLOW_DIR)/3_place.odb $(SDC) flow/load.tcl flow/port_buffers.tcl)
	$(call run_stage,4_1_ports,$(openroad) flow/port_buffers.tcl)

$(FLOW_DIR)/4_2_tree.odb: $(call sha,$(FLOW_DIR)/4_1_ports.odb $(SDC) flow/load.tcl flow/cts.tcl flow/clock_gates.tcl $(GRADE_DIR)/clock_rule.tcl)
	$(call run_stage,4_2_tree,$(openroad) flow/cts.tcl)

$(FLOW_DIR)/4_3_stitch.odb: $(call sha,$(FLOW_DIR)/4_2_tree.odb $(SDC) flow/load.tcl flow/scan_stitch.tcl)
	$(call run_stage,4_3_stitch,$(openroad) flow/scan_stitch.tcl)

$(FLOW_DIR)/4_cts.odb: $(call sha,$(FLOW_DIR)/4_3_stitch.odb $(SDC) flow/load.tcl flow/cts_repair.tcl)
	$(call run_stage,4_4_cts_repair,$(openroad) flow/cts_repair.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(call sha,$(FLOW_DIR)/4_cts.odb $(SDC) flow/load.tcl flow/global_route.tcl)
	$(call run_stage,5_1_global_route,$(openroad) flow/global_route.tcl)

$(FLOW_DIR)/5_route.odb: $(call sha,$(FLOW_DIR)/5_1_grt.odb $(SDC) flow/load.tcl flow/detail_route.tcl)
	$(call run_stage,5_2_detail_route,$(openroad) flow/detail_route.tcl)

# Hold, slew and load repair on the routed database, with the changed nets
# routed again. It is kept out of the chain: on run 12 its detailed route
# grew past the machine's 47 GB within a fifth of its first round and was
# stopped by the kernel.
$(FLOW_DIR)/5_3_repair.odb: $(call sha,$(FLOW_DIR)/5_route.odb $(SDC) flow/load.tcl flow/eco_common.tcl flow/eco_repair.tcl)
	$(call run_stage,5_3_repair,$(openroad) flow/eco_repair.tcl)

# Last setup repair on the routed database, on extracted parasitics
$(FLOW_DIR)/5_3_eco.odb: $(call sha,$(FLOW_DIR)/5_route.odb $(SDC) flow/load.tcl flow/eco_common.tcl flow/eco.tcl flow/eco_apply.tcl)
	$(call run_stage,5_3_eco,$(openroad) flow/eco.tcl)
	$(call run_stage,5_3_eco_apply,$(openroad) flow/eco_apply.tcl)

$(RESULTS)/final.odb: $(call sha,$(FLOW_DIR)/5_3_eco.odb $(SDC) flow/load.tcl flow/finish.tcl flow/picture.py)
	$(call run_stage,6_finish,$(openroad) flow/finish.tcl)
	$(call run_stage,6_picture,$(KLAYOUT_PYTHON) flow/picture.py $(RESULTS)/final.def $(FLOW_DIR)/final.png)

# GDS by the flow's own stream-out, with the LEF paths made absolute so that
# the vias survive wherever the DEF lies. The SRAM abstracts have no layout.
GDS_FILES := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LYT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

$(RESULTS)/final.gds: $(call sha,$(RESULTS)/final.odb)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/objects/klayout.lyt --lef-files $(LYT_LEFS) --reference-dir $(abspath $(RESULTS))
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=xlat_slice \
	  -rd in_def=$(RESULTS)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

# ---------------------------------------------------------------------------
# Sign-off: the signoff command and the project's own checks
# ---------------------------------------------------------------------------
# Every check runs even when one before it fails, and the target fails if any
# did. Sign-off itself exits 0 when every failure is on the pending list.
CHECKS_DIR := $(BUILD)/checks
FLOW_ENV    = PLATFORM_DIR=$(PLATFORM_DIR) GRADE_LIB_DIR=$(GRADE_LIB_DIR) FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) \
              SDC_PATH=$(SDC_PATH) THREADS=$(THREADS)

OWN_CHECKS := \
  "scan shift|$(PYTHON) scripts/scan_shift.py $(RESULTS)/final.v --out $(CHECKS_DIR)/scan_shift" \
  "reset four-state|$(PYTHON) scripts/reset_xprop.py $(RESULTS)/final.v --out $(CHECKS_DIR)/reset_xprop" \
  "clock tree|$(OPENROAD) -python -exit scripts/check_clock_tree.py $(RESULTS)/final.odb --spef $(RESULTS)/final.spef" \
  "layout|$(OPENROAD) -python -exit scripts/check_layout.py $(FLOW_DIR) $(RESULTS)/final.odb" \
  "derate SS|DERATE_CORNER=SS DERATE_ODB=$(RESULTS)/final.odb DERATE_SPEF=$(RESULTS)/final.spef DERATE_DIR=$(CHECKS_DIR) $(OPENROAD) -no_init -exit scripts/report_derate.tcl" \
  "derate FF|DERATE_CORNER=FF DERATE_ODB=$(RESULTS)/final.odb DERATE_SPEF=$(RESULTS)/final.spef DERATE_DIR=$(CHECKS_DIR) $(OPENROAD) -no_init -exit scripts/report_derate.tcl" \
  "hand-off views|$(MAKE) --no-print-directory handoff"

signoff: $(RESULTS)/final.gds
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	@failed=0; \
	signoff run signoff/xlat_slice.toml -j 4 --out $(BUILD)/signoff/xlat_slice 2>&1 | tee $(LOGS)/signoff.log || failed=1; \
	for entry in $(OWN_CHECKS); do \
	  name=$${entry%%|*}; command=$${entry#*|}; \
	  echo "=== $$name"; \
	  if env $(FLOW_ENV) bash -c "$$command" > "$(CHECKS_DIR)/$${name// /_}.log" 2>&1; then \
	    echo "PASS  $$name"; \
	  else \
	    echo "FAIL  $$name (log $(CHECKS_DIR)/$${name// /_}.log)"; failed=1; \
	  fi; \
	  tail -n 25 "$(CHECKS_DIR)/$${name// /_}.log"; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Quick global placement for the landing checks
# ---------------------------------------------------------------------------
global-place: $(FLOW_DIR)/3_1_global_place.odb

$(FLOW_DIR)/3_1_global_place.odb: $(call sha,$(FLOW_DIR)/2_floorplan.odb $(SDC) flow/load.tcl flow/global_place.tcl)
	$(call run_stage,3_1_global_place,$(openroad) flow/global_place.tcl)

# ---------------------------------------------------------------------------
# Checks run in CI
# ---------------------------------------------------------------------------
# Sign-off exits 0 when every failure is on the pending list. The check list
# is a variable because a comma inside a call would split its arguments.
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

function: grade
	$(call run_stage,function,signoff run signoff/xlat_slice.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function)

early: $(FLOW_DIR)/3_1_global_place.odb
	$(call run_stage,early,signoff run signoff/xlat_slice.toml --early $(FLOW_DIR)/3_1_global_place.odb --out $(FLOW_DIR)/early)

check-floorplan: $(FLOW_DIR)/3_1_global_place.odb
	$(call run_stage,check_floorplan,$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_DIR) $(FLOW_DIR)/3_1_global_place.odb)

ci: function global-place early check-floorplan

clean:
	rm -rf $(FLOW_DIR) $(GRADE_DIR) $(STAMPS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
include flow/handoff.mk
