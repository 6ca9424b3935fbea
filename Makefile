# Romansh-VSE build, from the project root

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export PDK_ROOT ?= /opt/pdk

TOP := romansh_vse
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# A grade with a clock of its own keeps its constraints in a folder of their own, read after
# the common ones.
SDC_DIR ?= constraints
export SDC_DIR
SDC := $(sort $(wildcard constraints/*.sdc $(if $(filter-out constraints,$(SDC_DIR)),$(SDC_DIR)/*.sdc)))
KIT := $(PDK_ROOT)/sky130A/libs.ref
LIBS := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_ECO := signoff/$(TOP)_eco.toml
SIGNOFF_CORES := 8

# Empty keeps the default of the RTL.
MAX_DISP ?=

STAMPS := build/stamps
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
EQ_DIR := build/eq
FLOW := build/flow
# Scripts of the project's own checks, which no layout stage reads
CHECK_SCRIPTS := scripts/scan_chains.py scripts/scan_shift.py scripts/reset_x.py scripts/simulation.py \
                 scripts/utilization.py scripts/pin_order.py scripts/compare_revisions.py scripts/check_views.py \
                 scripts/net_spans.py
# Writers of the final views, which only the finish and ECO stages read
VIEW_SCRIPTS := flow/views.tcl flow/picture.tcl scripts/stream_gds.py
FLOW_COMMON := flow/setup.tcl flow/settings.tcl \
               $(filter-out scripts/cell_counts.py scripts/stream_gds.py scripts/eco_patch.py $(CHECK_SCRIPTS),$(wildcard scripts/*.py)) \
               $(SDC) tools/tools.mk flow/spares.tcl $(REVISION_SETTINGS)

.PHONY: metal_src synth_metal lint_metal bench_metal mutants_metal layout_metal own_checks_metal views_metal
.PHONY: synth_fast lint_fast placed_fast layout_fast equiv_placed_fast early_fast bench_fast mutants_fast
.PHONY: check_layout_fast own_checks_bad_fast
.PHONY: check_layout_lp own_checks_bad_lp block_delay block_delay_bad synth_lp lint_lp bench_lp placed_lp layout_lp equiv_placed_lp early_lp mutants_lp own_checks_lp views_lp layout_final eco_src synth_eco bench_eco mutants_eco layout_eco own_checks_eco views_eco
.PHONY: all ci signoff lint cases bench bench_final mutants synth equiv equiv_placed early flow layout check_layout check_layout_bad clean FORCE
.PHONY: own_checks own_checks_bad scan_shift reset_x clock_latency utilization
.PHONY: scan_shift_bad reset_x_bad clock_latency_bad utilization_bad compare_revisions compare_revisions_bad

all: flow

# A stamp holds the hash of a stage's inputs and settings and is rewritten only when that hash
# changes, so a stage is redone when its inputs' content changes and never for a new date alone.
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Checks of the RTL and the bench
lint:
	@test -n "$(RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	$(LINT) $(TOP) $(RTL)

$(STAMPS)/cases: $(wildcard model/*.py) rtl/$(TOP).sv rtl_final/$(TOP).sv FORCE
	$(call stamp)

build/cases.log: $(STAMPS)/cases
	python3 model/gen_cases.py 2>&1 | tee $@

cases: build/cases.log

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench -j $(SIGNOFF_CORES)

# The final revision's bench plays the cases in tests/cases/final.
FINAL_VARIANT := -D suffix=-final -D design=designs/$(TOP)_final.json -D synth=build/synth_final -D flow=build/flow_final

bench_final:
	signoff run $(SIGNOFF_CONFIG) $(FINAL_VARIANT) --only lock,design,bench --out build/signoff_bench_final \
	  -j $(SIGNOFF_CORES)

# Synthesis
# A run with its own SYNTH_DIR (a trial size, say) keeps a stamp of its own.
SYNTH_STAMP := $(STAMPS)/$(notdir $(SYNTH_DIR))

$(SYNTH_STAMP): $(RTL) $(SDC) tools/synth.tcl tools/tools.mk scripts/cell_counts.py FORCE
	$(call stamp,MAX_DISP=$(MAX_DISP))

$(NETLIST): $(SYNTH_STAMP)
	@test -n "$(RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) RTL_FILES="$(RTL)" MAX_DISP=$(MAX_DISP) $(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/cell_counts.py $@ $(addprefix --lib ,$(LIBS)) --json $(SYNTH_DIR)/counts.json > $(SYNTH_DIR)/counts.rst
	cat $(SYNTH_DIR)/counts.rst

synth: $(NETLIST)

# Final revision with the hole filler
# Each file in rtl_final/ takes the place of its namesake in rtl/. The netlist is held to the
# outline that the base netlist froze.
RTL_FINAL := $(filter-out $(addprefix rtl/,$(notdir $(wildcard rtl_final/*.sv))),$(RTL)) \
             $(sort $(wildcard rtl_final/*.sv))
SYNTH_FINAL_DIR := build/synth_final

synth_final:
	$(MAKE) synth SYNTH_DIR=$(SYNTH_FINAL_DIR) RTL="$(RTL_FINAL)"
	python3 scripts/outline.py $(SYNTH_FINAL_DIR)/$(TOP).v | tee $(SYNTH_FINAL_DIR)/outline.txt

# ECO revision of the final one
# The patches in eco/ are applied to a copy of the RTL and the bench, so that release 1.0's files
# stay as they are. The ECO netlist is synthesized from the patched copy with the same script.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RTL_ECO := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_eco.json"))["files"]))')
SYNTH_ECO_DIR := build/synth_eco

$(STAMPS)/eco_src: $(wildcard rtl/*.sv rtl_final/*.sv tests/tb/*.sv) $(ECO_PATCHES) FORCE
	$(call stamp)

$(ECO_SRC)/applied: $(STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl rtl_final $(ECO_SRC)/
	cp -r tests/tb $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward < $$patch; done
	touch $@

eco_src: $(ECO_SRC)/applied

synth_eco: eco_src
	$(MAKE) synth SYNTH_DIR=$(SYNTH_ECO_DIR) RTL="$(RTL_ECO)"

bench_eco: eco_src
	signoff run $(SIGNOFF_ECO) --only lock,design,bench --out build/signoff_bench_eco \
	  -j $(SIGNOFF_CORES)

# Low-power revision: the ECO revision's function from its own RTL (rtl_low_power/, with the
# unchanged units of rtl/ and rtl_final/), laid out through the whole flow in the same outline.
# Its bench is the ECO revision's, from the patched copy of the bench.
LP_DESIGN := designs/$(TOP)_low_power.json
RTL_LP := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
SYNTH_LP_DIR := build/synth_lp
FLOW_LP := build/flow_lp
SIGNOFF_LP := signoff/$(TOP)_low_power.toml

synth_lp:
	$(MAKE) synth SYNTH_DIR=$(SYNTH_LP_DIR) RTL="$(RTL_LP)"

lint_lp:
	$(LINT) $(TOP) $(RTL_LP)

# Its layout reads the revision's own settings after the common ones.
LP_LAYOUT := FLOW=$(FLOW_LP) SYNTH_DIR=$(SYNTH_LP_DIR) RTL="$(RTL_LP)" REVISION_SETTINGS=flow/settings_low_power.tcl

placed_lp: synth_lp
	$(MAKE) flow $(LP_LAYOUT)

layout_lp: synth_lp
	$(MAKE) layout $(LP_LAYOUT)

# Its placed netlist's equivalence with its RTL, and the early sign-off of its placed layout
equiv_placed_lp: placed_lp
	$(MAKE) equiv_placed $(LP_LAYOUT) EQ_DIR=build/eq_lp

early_lp: placed_lp
	$(MAKE) $(FLOW_LP)/6_place_repair.def $(LP_LAYOUT)
	signoff run $(SIGNOFF_LP) --early $(FLOW_LP)/6_place_repair.def --out build/signoff_early_lp -j $(SIGNOFF_CORES)

mutants_lp: eco_src
	signoff run $(SIGNOFF_LP) --only coverage,mutants --out build/signoff_mutants_lp -j $(SIGNOFF_CORES)

# The block delay against the shift register that it replaces, and the same check on a block
# delay one stage too long, which must fail
BLOCK_DELAY_FILES := tests/units/block_delay_tb.sv rtl/vse_align_delay.sv rtl/vse_clock_gate.sv \
                     rtl_low_power/vse_block_delay.sv

block_delay:
	@mkdir -p $(OWN)
	$(SIM) $(BLOCK_DELAY_FILES) --top block_delay_tb +seed=1 2>&1 | tee $(OWN)/block_delay.log
	grep -q '^block_delay: PASS' $(OWN)/block_delay.log

block_delay_bad:
	@mkdir -p $(OWN)
	if $(SIM) $(BLOCK_DELAY_FILES) --top block_delay_tb +seed=1 +define+BAD_DEPTH > $(OWN)/block_delay_bad.log 2>&1; then \
	  echo "block_delay passed a delay one stage too long"; exit 1; fi
	grep -q '^block_delay: FAIL' $(OWN)/block_delay_bad.log
	@echo "block_delay fails on the delay one stage too long, as it should"

bench_lp: eco_src
	signoff run $(SIGNOFF_LP) --only lock,design,bench --out build/signoff_bench_lp -j $(SIGNOFF_CORES)

# Metal revision: the low-power revision with the patches of eco/metal/ (STATUS bit 7 and
# revision 0x03), applied to a copy of the low-power sources and of the ECO revision's patched
# bench, so that the low-power files and the fill-limit patches stay as they are. It is made
# on the routed low-power database with the spare cells and metal alone.
METAL_SRC := build/metal/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_DESIGN := designs/$(TOP)_metal.json
RTL_METAL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_metal.json"))["files"]))')
SYNTH_METAL_DIR := build/synth_metal
FLOW_METAL := build/flow_metal
SIGNOFF_METAL := signoff/$(TOP)_metal.toml

$(STAMPS)/metal_src: $(wildcard rtl/*.sv rtl_final/*.sv rtl_low_power/*.sv tests/tb/*.sv) $(ECO_PATCHES) \
                     $(METAL_PATCHES) FORCE
	$(call stamp)

$(METAL_SRC)/applied: $(STAMPS)/metal_src $(ECO_SRC)/applied
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl rtl_final rtl_low_power $(METAL_SRC)/
	cp -r $(ECO_SRC)/tests/tb $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch --forward < $$patch; done
	touch $@

metal_src: $(METAL_SRC)/applied

synth_metal: metal_src
	$(MAKE) synth SYNTH_DIR=$(SYNTH_METAL_DIR) RTL="$(RTL_METAL)"

lint_metal: metal_src
	$(LINT) $(TOP) $(RTL_METAL)

bench_metal: metal_src
	signoff run $(SIGNOFF_METAL) --only lock,design,bench --out build/signoff_bench_metal -j $(SIGNOFF_CORES)

mutants_metal: metal_src
	signoff run $(SIGNOFF_METAL) --only coverage,mutants --out build/signoff_mutants_metal -j $(SIGNOFF_CORES)

# Fast grade: the metal revision's function from its own RTL (rtl_fast/, with the unchanged
# units of the earlier revisions) at a 90 MHz core clock, laid out through the whole flow in the
# same outline with the constraints of constraints/fast/. Its bench is the metal revision's.
FAST_DESIGN := designs/$(TOP)_fast.json
RTL_FAST := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')
SYNTH_FAST_DIR := build/synth_fast
FLOW_FAST := build/flow_fast
SIGNOFF_FAST := signoff/$(TOP)_fast.toml
FAST_SDC_DIR := constraints/fast

synth_fast:
	$(MAKE) synth SYNTH_DIR=$(SYNTH_FAST_DIR) RTL="$(RTL_FAST)" SDC_DIR=$(FAST_SDC_DIR)

lint_fast:
	$(LINT) $(TOP) $(RTL_FAST)

FAST_LAYOUT := FLOW=$(FLOW_FAST) SYNTH_DIR=$(SYNTH_FAST_DIR) RTL="$(RTL_FAST)" \
               REVISION_SETTINGS=flow/settings_fast.tcl SDC_DIR=$(FAST_SDC_DIR)

placed_fast: synth_fast
	$(MAKE) flow $(FAST_LAYOUT)

layout_fast: synth_fast
	$(MAKE) layout $(FAST_LAYOUT)

equiv_placed_fast: placed_fast
	$(MAKE) equiv_placed $(FAST_LAYOUT) EQ_DIR=build/eq_fast

early_fast: placed_fast
	$(MAKE) $(FLOW_FAST)/6_place_repair.def $(FAST_LAYOUT)
	signoff run $(SIGNOFF_FAST) --early $(FLOW_FAST)/6_place_repair.def --out build/signoff_early_fast \
	  -j $(SIGNOFF_CORES)

bench_fast: metal_src
	signoff run $(SIGNOFF_FAST) --only lock,design,bench --out build/signoff_bench_fast -j $(SIGNOFF_CORES)


# The fast RTL against the metal revision's synthesized netlist: the restructured compares and
# the metal function written in must equal the metal revision in every state
.PHONY: equiv_fast_metal

equiv_fast_metal: synth_metal
	$(EQ) --netlist $(SYNTH_METAL_DIR)/$(TOP).v --out build/eq_fast_metal $(RTL_FAST)

# The same proof on a blender whose depth test wraps in 8 bits, which must fail
EQ_FAST_BAD := build/eq_fast_metal_bad

.PHONY: equiv_fast_metal_bad

equiv_fast_metal_bad: synth_metal
	rm -rf $(EQ_FAST_BAD)
	mkdir -p $(EQ_FAST_BAD)
	sed -E 's/\(\{1.b0, left_depth\} > right_reach\)/(left_depth > right_depth + threshold)/' $(BLEND_FAST) \
	  > $(EQ_FAST_BAD)/vse_blend.sv
	if cmp -s $(BLEND_FAST) $(EQ_FAST_BAD)/vse_blend.sv; then echo "the bad blender equals the good one"; exit 1; fi
	if $(EQ) --netlist $(SYNTH_METAL_DIR)/$(TOP).v --out $(EQ_FAST_BAD)/run \
	  $(patsubst $(BLEND_FAST),$(EQ_FAST_BAD)/vse_blend.sv,$(RTL_FAST)) > $(EQ_FAST_BAD).log 2>&1; then \
	  echo "the equivalence check passed a depth test that wraps in 8 bits"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_FAST_BAD).log
	@echo "the equivalence check fails on the depth test that wraps in 8 bits, as it should"

# Coverage and mutants of the fast RTL with the bench at 11.111 ns
mutants_fast: metal_src
	signoff run $(SIGNOFF_FAST) --only coverage,mutants --out build/signoff_mutants_fast -j $(SIGNOFF_CORES)

# Compact derivative: the metal revision's function from the low-power RTL with the metal
# patches, each view's line memory in three banks (rtl_compact/), laid out through the whole
# flow in an outline of its own at 75 MHz. Its bench is the metal revision's.
COMPACT_DESIGN := designs/$(TOP)_compact.json
RTL_COMPACT := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))')
SYNTH_COMPACT_DIR := build/synth_compact
FLOW_COMPACT := build/flow_compact
SIGNOFF_COMPACT := signoff/$(TOP)_compact.toml

.PHONY: synth_compact lint_compact placed_compact layout_compact equiv_placed_compact early_compact
.PHONY: bench_compact mutants_compact

synth_compact: metal_src
	$(MAKE) synth SYNTH_DIR=$(SYNTH_COMPACT_DIR) RTL="$(RTL_COMPACT)"

lint_compact: metal_src
	$(LINT) $(TOP) $(RTL_COMPACT)

COMPACT_LAYOUT := FLOW=$(FLOW_COMPACT) SYNTH_DIR=$(SYNTH_COMPACT_DIR) RTL="$(RTL_COMPACT)" \
                  REVISION_SETTINGS=flow/settings_compact.tcl

placed_compact: synth_compact
	$(MAKE) flow $(COMPACT_LAYOUT)

layout_compact: synth_compact
	$(MAKE) layout $(COMPACT_LAYOUT)

equiv_placed_compact: placed_compact
	$(MAKE) equiv_placed $(COMPACT_LAYOUT) EQ_DIR=build/eq_compact

early_compact: placed_compact
	$(MAKE) $(FLOW_COMPACT)/6_place_repair.def $(COMPACT_LAYOUT)
	signoff run $(SIGNOFF_COMPACT) --early $(FLOW_COMPACT)/6_place_repair.def --out build/signoff_early_compact \
	  -j $(SIGNOFF_CORES)

bench_compact: metal_src
	signoff run $(SIGNOFF_COMPACT) --only lock,design,bench --out build/signoff_bench_compact -j $(SIGNOFF_CORES)

mutants_compact: metal_src
	signoff run $(SIGNOFF_COMPACT) --only coverage,mutants --out build/signoff_mutants_compact -j $(SIGNOFF_CORES)

# Setup paths by class, at the slow corner: a routed layout with the parasitics of a sign-off
# run, or a placed one with wires estimated from placement
PATH_CLASSES = timeout $(CHECK_TIMEOUT) $(PNR) scripts/path_classes.tcl

.PHONY: fast_baseline path_classes_fast

# Where 75 MHz stops: the routed metal revision against the fast grade's limits
fast_baseline:
	signoff run signoff/$(TOP)_fast_baseline.toml --only timing --out build/signoff_fast_baseline -j $(SIGNOFF_CORES) \
	  || true
	@mkdir -p build/fast_baseline
	LAYOUT=$(FLOW_METAL)/final.odb CORNER=ss_100C_1v60 SDC=$(FAST_SDC_DIR)/func.sdc \
	  SPEF=build/signoff_fast_baseline/parasitics/ss_100C_1v60.spef REPORT=build/fast_baseline/classes_ss.tsv \
	  PATHS=build/fast_baseline/paths_ss.rpt $(PATH_CLASSES) 2>&1 | tee build/fast_baseline/classes_ss.log
	grep -q '^path classes ss_100C_1v60: ' build/fast_baseline/classes_ss.log

# The fast grade's placed layout, wires estimated
path_classes_fast: placed_fast
	@mkdir -p $(FLOW_FAST)/classes
	LAYOUT=$(FLOW_FAST)/6_place_repair.odb CORNER=ss_100C_1v60 SDC=$(FAST_SDC_DIR)/func.sdc \
	  REPORT=$(FLOW_FAST)/classes/placed_ss.tsv PATHS=$(FLOW_FAST)/classes/placed_ss.rpt $(PATH_CLASSES) 2>&1 \
	  | tee $(FLOW_FAST)/classes/placed_ss.log
	grep -q '^path classes ss_100C_1v60: ' $(FLOW_FAST)/classes/placed_ss.log

# Equivalence of the synthesized netlist with the RTL
$(STAMPS)/equiv: $(NETLIST) $(RTL) $(EQ_DEPS) FORCE
	$(call stamp,MAX_DISP=$(MAX_DISP))

$(EQ_DIR)/synth/passed: $(STAMPS)/equiv
	$(EQ) --netlist $(NETLIST) --out $(EQ_DIR)/synth --stages $(SYNTH_DIR)/stages \
	  $(if $(MAX_DISP),--parameter MAX_DISP=$(MAX_DISP)) $(RTL)
	touch $@

equiv: $(EQ_DIR)/synth/passed

# Layout stages: each reads the database of the stage before it and writes its own.
# Each layout folder keeps its own stamps, so that both revisions can be built side by side.
FLOW_STAMPS := $(STAMPS)/$(notdir $(FLOW))

define flow_stage
$(FLOW_STAMPS)/$(2): $(3) flow/$(2).tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(FLOW_STAMPS)
	$$(call stamp)

$(FLOW)/$(1)_$(2).odb: $(FLOW_STAMPS)/$(2)
	@mkdir -p $(FLOW)/reports
	BUILD=$(FLOW) NETLIST=$(NETLIST) THREADS=$(PNR_THREADS) REVISION_SETTINGS=$(REVISION_SETTINGS) \
	  $(PNR) flow/$(2).tcl 2>&1 | tee $(FLOW)/$(1)_$(2).log
	@test -f $$@ || { echo "flow/$(2).tcl wrote no $$@"; exit 1; }

.PHONY: $(2)
$(2): $(FLOW)/$(1)_$(2).odb
endef

$(eval $(call flow_stage,1,floorplan,$(NETLIST)))
$(eval $(call flow_stage,2,pdn,$(FLOW)/1_floorplan.odb))
$(eval $(call flow_stage,3,scan_replace,$(FLOW)/2_pdn.odb))
$(eval $(call flow_stage,4,global_place,$(FLOW)/3_scan_replace.odb))
$(eval $(call flow_stage,5,scan_stitch,$(FLOW)/4_global_place.odb))
$(eval $(call flow_stage,6,place_repair,$(FLOW)/5_scan_stitch.odb))
$(eval $(call flow_stage,7,cts,$(FLOW)/6_place_repair.odb))
$(eval $(call flow_stage,8,global_route,$(FLOW)/7_cts.odb))
$(eval $(call flow_stage,9,detail_route,$(FLOW)/8_global_route.odb))
$(eval $(call flow_stage,10,finish,$(FLOW)/9_detail_route.odb $(VIEW_SCRIPTS)))

$(eval $(call flow_stage,11,eco,$(FLOW)/10_finish.odb $(VIEW_SCRIPTS)))

PLACED := $(FLOW)/6_place_repair

flow: place_repair

# Routed layout and its final views (final.odb, .def, .v, .gds, .png)
layout: eco

# The final revision, laid out by the same scripts in the same outline
FLOW_FINAL ?= build/flow_final

layout_final: synth_final
	$(MAKE) layout FLOW=$(FLOW_FINAL) SYNTH_DIR=$(SYNTH_FINAL_DIR) RTL="$(RTL_FINAL)"

# ECO revision: the final revision's routed database with the patch of eco/
# The plan lists the patched netlist's cells that the routed one lacks, and the stage adds
# them. The routed DEF and netlist stand for the start database, whose own bytes vary.
FLOW_ECO := build/flow_eco
ECO_START := $(FLOW_FINAL)/final
TT_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

$(STAMPS)/flow_eco: $(ECO_START).def $(ECO_START).v $(SYNTH_ECO_DIR)/$(TOP).v flow/patch.tcl scripts/eco_patch.py \
                    $(FLOW_COMMON) $(VIEW_SCRIPTS) FORCE
	$(call stamp)

$(FLOW_ECO)/1_patch.odb: $(STAMPS)/flow_eco
	rm -rf $(FLOW_ECO)
	mkdir -p $(FLOW_ECO)/reports
	cp -r $(FLOW_FINAL)/sram $(FLOW_ECO)/
	python3 scripts/eco_patch.py $(ECO_START).v $(SYNTH_ECO_DIR)/$(TOP).v --def $(ECO_START).def --lib $(TT_LIB) \
	  --clock clk --clock clk_reg --skip-port 'scan_out.*' --json $(FLOW_ECO)/patch.json \
	  --tcl $(FLOW_ECO)/patch_edits.tcl --cells $(FLOW_ECO)/patch_cells.txt 2>&1 | tee $(FLOW_ECO)/patch_plan.log
	BUILD=$(FLOW_ECO) START=$(ECO_START).odb THREADS=$(PNR_THREADS) $(PNR) flow/patch.tcl 2>&1 \
	  | tee $(FLOW_ECO)/1_patch.log
	@test -f $@ -a -f $(FLOW_ECO)/final.def || { echo "flow/patch.tcl wrote no $@ or final.def"; exit 1; }
	BUILD=$(FLOW_ECO) PATCH_CELLS=$(FLOW_ECO)/patch_cells.txt QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/patch_picture.tcl < /dev/null 2>&1 | tee $(FLOW_ECO)/patch_picture.log
	@test -f $(FLOW_ECO)/patch.png || { echo "flow/patch_picture.tcl wrote no picture"; exit 1; }

layout_eco: layout_final synth_eco
	$(MAKE) $(FLOW_ECO)/1_patch.odb

# Metal revision: the routed low-power layout with the patch of eco/metal/ on its spare cells
# The plan maps the patch onto spare cells and the stage rewires them and routes the changed
# nets on met1 to met3 alone. Where held metal shuts a spare output in, the stage names it and
# the plan passes over that cell in the next of at most four tries.
METAL_START := $(FLOW_LP)/final
METAL_PLAN = python3 scripts/metal_patch.py $(METAL_START).v $(SYNTH_METAL_DIR)/$(TOP).v --def $(METAL_START).def \
  --lib $(TT_LIB) --plan eco/metal/patch.toml --clock clk --clock clk_reg --skip-port 'scan_out.*' \
  --shut $(FLOW_METAL)/shut_pins.txt --json $(FLOW_METAL)/metal.json --tcl $(FLOW_METAL)/metal_edits.tcl

$(STAMPS)/flow_metal: $(METAL_START).def $(METAL_START).v $(SYNTH_METAL_DIR)/$(TOP).v eco/metal/patch.toml \
                      flow/metal.tcl flow/metal_access.tcl flow/metal_finish.tcl scripts/metal_patch.py \
                      scripts/eco_patch.py scripts/def_splice.py $(FLOW_COMMON) $(VIEW_SCRIPTS) FORCE
	$(call stamp)

$(FLOW_METAL)/1_metal.odb: $(STAMPS)/flow_metal
	rm -rf $(FLOW_METAL)
	mkdir -p $(FLOW_METAL)/reports
	cp -r $(FLOW_LP)/sram $(FLOW_METAL)/
	BUILD=$(FLOW_METAL) START_DEF=$(METAL_START).def THREADS=$(PNR_THREADS) $(PNR) flow/metal_access.tcl 2>&1 \
	  | tee $(FLOW_METAL)/0_access.log
	touch $(FLOW_METAL)/shut_pins.txt
	for try in 1 2 3 4; do \
	  $(METAL_PLAN) 2>&1 | tee $(FLOW_METAL)/plan_$$try.log; \
	  if BUILD=$(FLOW_METAL) START_DEF=$(METAL_START).def THREADS=$(PNR_THREADS) METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" \
	    $(PNR) flow/metal.tcl \
	    > $(FLOW_METAL)/1_metal_$$try.log 2>&1; then break; fi; \
	  tail -5 $(FLOW_METAL)/1_metal_$$try.log; \
	  test -s $(FLOW_METAL)/shut_pin.txt -a $$try -lt 4 || { echo "flow/metal.tcl failed, see $(FLOW_METAL)/1_metal_$$try.log"; exit 1; }; \
	  cat $(FLOW_METAL)/shut_pin.txt >> $(FLOW_METAL)/shut_pins.txt; \
	done
	grep '^metal' $(FLOW_METAL)/1_metal_*.log
	python3 scripts/def_splice.py $(FLOW_METAL)/metal_edit.def $(FLOW_METAL)/metal_route.def \
	  --nets $(FLOW_METAL)/metal_nets.txt --out $(FLOW_METAL)/metal_spliced.def
	BUILD=$(FLOW_METAL) THREADS=$(PNR_THREADS) $(PNR) flow/metal_finish.tcl 2>&1 | tee $(FLOW_METAL)/2_metal_finish.log
	@test -f $@ -a -f $(FLOW_METAL)/final.def || { echo "flow/metal_finish.tcl wrote no $@ or final.def"; exit 1; }

layout_metal: layout_lp synth_metal
	$(MAKE) $(FLOW_METAL)/1_metal.odb

# Netlist and DEF of the placed design, for the equivalence check and the early sign-off
$(PLACED).v $(PLACED).def &: $(PLACED).odb
	printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $< $(PLACED).v $(PLACED).def > $(FLOW)/export.tcl
	$(PNR) $(FLOW)/export.tcl 2>&1 | tee $(FLOW)/export.log

$(STAMPS)/equiv_placed: $(PLACED).v $(RTL) $(EQ_DEPS) FORCE
	$(call stamp,MAX_DISP=$(MAX_DISP))

$(EQ_DIR)/placed/passed: $(STAMPS)/equiv_placed
	$(EQ) --netlist $(PLACED).v --out $(EQ_DIR)/placed $(if $(MAX_DISP),--parameter MAX_DISP=$(MAX_DISP)) $(RTL)
	touch $@

equiv_placed: $(EQ_DIR)/placed/passed

early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out build/signoff_early -j $(SIGNOFF_CORES)

# Placed design against the floorplan and scan targets, and the check's own bad input
# The layout settings that the checks read: the common ones and a revision's own
LAYOUT_SETTINGS = $(addprefix --settings ,flow/settings.tcl $(REVISION_SETTINGS))

check_layout: $(PLACED).def
	python3 scripts/check_layout.py $(PLACED).def $(LAYOUT_SETTINGS)

check_layout_bad:
	@mkdir -p build
	if python3 scripts/check_layout.py tests/cases/layout_bad/layout.def > build/layout_bad.log 2>&1; then \
	  echo "check_layout passed a bad layout"; exit 1; fi
	grep -q '^FAIL outline' build/layout_bad.log
	grep -q '^FAIL macros' build/layout_bad.log
	@echo "check_layout fails on the bad layout, as it should"

# Mutants and coverage of the bench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff_mutants -j $(SIGNOFF_CORES)

mutants_eco: eco_src
	signoff run $(SIGNOFF_ECO) --only coverage,mutants --out build/signoff_mutants_eco -j $(SIGNOFF_CORES)

# What CI runs on every landing
# The compact derivative, the newest configuration, has its bench, coverage and mutants, its
# cycle comparison with the metal revision, its line-memory and drain-step checks with their
# bad inputs, and its flow to placement with the floorplan check, early sign-off and placed
# equivalence, which take the place of the fast grade's. The metal revision keeps its bench,
# mutants and cycle comparison, and the base and fast grade their benches; the base and fast
# grade's coverage and mutant runs, whose RTL and benches are those of releases 1.0 and 1.4.1,
# are left to their whole sign-off in make signoff, as are the ECO and low-power revisions'.
# The metal patch stage needs the routed low-power layout, which only make signoff builds.
ci: lint lint_lp lint_metal lint_fast lint_compact bench bench_metal mutants_metal bench_fast bench_compact \
    mutants_compact block_delay block_delay_bad compare_lp compare_bad compare_metal compare_metal_bad compare_fast \
    compare_fast_bad compare_compact compare_compact_bad compact_assertions_bad compact_drain compact_drain_bad \
    ring_pointer ring_pointer_bad shift_inputs shift_inputs_bad \
    synth check_layout_compact check_layout_bad own_checks_bad_compact equiv_placed_compact early_compact

check_layout_lp: placed_lp
	$(MAKE) check_layout $(LP_LAYOUT)

own_checks_bad_lp: placed_lp
	$(MAKE) own_checks_bad $(LP_LAYOUT)

check_layout_fast: placed_fast
	$(MAKE) check_layout $(FAST_LAYOUT)

own_checks_bad_fast: placed_fast
	$(MAKE) own_checks_bad $(FAST_LAYOUT)

# The project's own checks of what sign-off does not measure. The layout is the final one
# once it is built, else the placed one.
OWN := build/own
LAYOUT_DEF := $(if $(wildcard $(FLOW)/final.def),$(FLOW)/final.def,$(PLACED).def)
STITCHED := $(if $(wildcard $(FLOW)/final.v),$(FLOW)/final.v,$(PLACED).v)
FINAL_NETLIST := $(SYNTH_FINAL_DIR)/$(TOP).v
SIGNOFF_OUT := build/signoff/$(TOP)
DESIGN := design.json
CORNERS := ss_100C_1v60 ff_n40C_1v95
CHECK_TIMEOUT := 900
CLOCK_LATENCY := timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash scripts/clock_latency.tcl

# The final revision's layout, netlist, design, sign-off folder, own checks and views
FINAL_ARGS := FLOW=$(FLOW_FINAL) SYNTH_DIR=$(SYNTH_FINAL_DIR) RTL="$(RTL_FINAL)" DESIGN=designs/$(TOP)_final.json \
              SIGNOFF_OUT=build/signoff/$(TOP)-final OWN=build/own/final VIEWS=build/views/final

.PHONY: picture revision_checks own_checks_final views_final compare_revisions compare_revisions_bad

ECO_ARGS := FLOW=$(FLOW_ECO) SYNTH_DIR=$(SYNTH_ECO_DIR) RTL="$(RTL_ECO)" DESIGN=designs/$(TOP)_eco.json \
            SIGNOFF_OUT=build/signoff/$(TOP)-eco OWN=build/own/eco VIEWS=build/views/eco

# The low-power revision: its own checks, its utilization with the spare cells, and its pins
# and SRAMs against the base revision
LP_ARGS := $(LP_LAYOUT) DESIGN=$(LP_DESIGN) SIGNOFF_OUT=build/signoff/$(TOP)_low_power OWN=build/own/low_power \
           VIEWS=build/views/low_power

# The metal revision: its own checks, its utilization with the spare cells (used ones too),
# its pins and SRAMs against the base revision, and its layers below mcon against the
# low-power revision's GDS
METAL_ARGS := FLOW=$(FLOW_METAL) SYNTH_DIR=$(SYNTH_METAL_DIR) RTL="$(RTL_METAL)" DESIGN=$(METAL_DESIGN) \
              SIGNOFF_OUT=build/signoff/$(TOP)_metal OWN=build/own/metal VIEWS=build/views/metal

# The fast grade: its own checks, its utilization with the spare cells, and its pins and SRAMs
# against the base revision
FAST_ARGS := $(FAST_LAYOUT) DESIGN=$(FAST_DESIGN) SIGNOFF_OUT=build/signoff/$(TOP)_fast OWN=build/own/fast \
             VIEWS=build/views/fast

.PHONY: own_checks_fast views_fast

own_checks_fast:
	status=0; \
	  $(MAKE) revision_checks $(FAST_ARGS) || status=1; \
	  python3 scripts/utilization.py $(FLOW_FAST)/final.def --base $(NETLIST) --final $(SYNTH_FAST_DIR)/$(TOP).v \
	    --spares --name fast || status=1; \
	  python3 scripts/compare_revisions.py $(FLOW)/final.def $(FLOW_FAST)/final.def || status=1; \
	  exit $$status

# The compact derivative: its own checks, its utilization with the spare cells in its own
# outline, and its pins' edges and order against the metal revision's
COMPACT_ARGS := $(COMPACT_LAYOUT) DESIGN=$(COMPACT_DESIGN) SIGNOFF_OUT=build/signoff/$(TOP)_compact \
                OWN=build/own/compact VIEWS=build/views/compact
COMPACT_SETTINGS := --settings flow/settings.tcl --settings flow/settings_compact.tcl

.PHONY: own_checks_compact views_compact check_layout_compact pin_edges_compact pin_edges_bad

own_checks_compact:
	status=0; \
	  $(MAKE) revision_checks $(COMPACT_ARGS) || status=1; \
	  python3 scripts/utilization.py $(FLOW_COMPACT)/final.def --base $(SYNTH_COMPACT_DIR)/$(TOP).v \
	    --final $(SYNTH_COMPACT_DIR)/$(TOP).v --spares --name compact $(COMPACT_SETTINGS) || status=1; \
	  $(MAKE) pin_edges_compact || status=1; \
	  exit $$status

check_layout_compact: placed_compact
	$(MAKE) check_layout $(COMPACT_LAYOUT)

.PHONY: own_checks_bad_compact

own_checks_bad_compact: placed_compact
	$(MAKE) own_checks_bad $(COMPACT_LAYOUT) OWN=build/own/compact

# Pins of the compact layout on the metal revision's edges in its order. The layout is the
# final one once it is built, else the placed one.
COMPACT_DEF = $(if $(wildcard $(FLOW_COMPACT)/final.def),$(FLOW_COMPACT)/final.def,$(FLOW_COMPACT)/6_place_repair.def)

pin_edges_compact:
	python3 scripts/pin_edges.py $(COMPACT_DEF) --reference $(FLOW_METAL)/final.def

# The bad input: the compact layout with the first two west pins' places swapped, which must fail
PIN_EDGES_BAD := build/own/compact/pin_edges_bad

pin_edges_bad:
	@mkdir -p $(PIN_EDGES_BAD)
	python3 tests/cases/pin_edges_swap/swap_pins.py $(COMPACT_DEF) left_y[0] left_y[1] \
	  --out $(PIN_EDGES_BAD)/layout.def
	if python3 scripts/pin_edges.py $(PIN_EDGES_BAD)/layout.def --reference $(FLOW_METAL)/final.def \
	  > $(PIN_EDGES_BAD).log 2>&1; then echo "pin_edges passed two swapped pins"; exit 1; fi
	grep -q '^FAIL pin edges against .*west edge, place [0-9]*: left_y\[[01]\], the reference has left_y\[[01]\]' \
	  $(PIN_EDGES_BAD).log
	@echo "pin_edges fails on two swapped west pins, as it should"

# The bank rules at the macro's pins, seen to fire on two bad copies of the compact line memory
# whose own assertions are taken out, so that only the checker bound into the macro's model can
# stop the run: the write pointer running to word 427 before it wraps, and the read pointer four
# addresses ahead of the write pointer, so that a bank is written in the cycle after its read.
BANK_RULES_BAD := build/own/compact/bank_rules_bad
BANK_RULES_RUN := +test=workload +case_root=tests/cases/final

.PHONY: bank_rules_bad

bank_rules_bad: metal_src
	rm -rf $(BANK_RULES_BAD)
	@mkdir -p $(BANK_RULES_BAD)
	for fault in word_427 read_ahead_4; do \
	  case $$fault in \
	    word_427) edit='s/\(write_word >= LAST_WORD\) \? 9.d0/(write_word >= 9'"'"'d427) ? 9'"'"'d0/' ;; \
	    read_ahead_4) edit='s/\(write_bank == 2.d0\) \? 10.d1 : 10.d2/(write_bank == 2'"'"'d2) ? 10'"'"'d2 : 10'"'"'d1/; s/2.d0: *read_bank = 2.d2;/2'"'"'d0: read_bank = 2'"'"'d1;/; s/2.d1: *read_bank = 2.d0;/2'"'"'d1: read_bank = 2'"'"'d2;/; s/default: read_bank = 2.d1;/default: read_bank = 2'"'"'d0;/' ;; \
	  esac; \
	  mkdir -p $(BANK_RULES_BAD)/$$fault; \
	  sed -E "$$edit" rtl_compact/vse_line_memory.sv | sed '/^  \/\/ Checks\b/,/^  end$$/d' \
	    > $(BANK_RULES_BAD)/$$fault/vse_line_memory.sv; \
	  if cmp -s rtl_compact/vse_line_memory.sv $(BANK_RULES_BAD)/$$fault/vse_line_memory.sv; then \
	    echo "the $$fault copy equals the line memory"; exit 1; fi; \
	  if grep -q 'assert' $(BANK_RULES_BAD)/$$fault/vse_line_memory.sv; then \
	    echo "the $$fault copy still holds the line memory's assertions"; exit 1; fi; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] if f.endswith("rtl_compact/vse_line_memory.sv") else f for f in d["files"]]; \
	    d["bench"]["plusargs"] = [sys.argv[3]]; json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	    $(COMPACT_DESIGN) $(BANK_RULES_BAD)/$$fault/vse_line_memory.sv '$(BANK_RULES_RUN)' \
	    $(BANK_RULES_BAD)/$$fault/design.json; \
	  sed -e 's|^design = "designs/$(TOP)_compact.json"|design = "$(BANK_RULES_BAD)/'$$fault'/design.json"|' \
	    $(SIGNOFF_COMPACT) > $(BANK_RULES_BAD)/$$fault/config.toml; \
	  grep -q "$(BANK_RULES_BAD)/$$fault/design.json" $(BANK_RULES_BAD)/$$fault/config.toml; \
	  if signoff run $(BANK_RULES_BAD)/$$fault/config.toml --only design,bench --out $(BANK_RULES_BAD)/$$fault/run \
	    -j $(SIGNOFF_CORES) > $(BANK_RULES_BAD)/$$fault.log 2>&1; then \
	    echo "the bench passed the $$fault copy"; exit 1; fi; \
	done
	grep -lq 'bank rules: .* selected at word 427, past 426' $(BANK_RULES_BAD)/word_427/run/bench/*.log
	grep -lq 'bank rules: .* selected [0-9.]* ns after its read, in the capture cycle' \
	  $(BANK_RULES_BAD)/read_ahead_4/run/bench/*.log
	@echo "the bank rules at the macro's pins fire on both bad copies, as they should"

own_checks_metal:
	status=0; \
	  $(MAKE) revision_checks $(METAL_ARGS) || status=1; \
	  python3 scripts/utilization.py $(FLOW_METAL)/final.def --base $(NETLIST) --final $(SYNTH_METAL_DIR)/$(TOP).v \
	    --spares --name metal || status=1; \
	  python3 scripts/compare_revisions.py $(FLOW)/final.def $(FLOW_METAL)/final.def || status=1; \
	  $(MAKE) gds_base_layers || status=1; \
	  exit $$status

own_checks_lp:
	status=0; \
	  $(MAKE) revision_checks $(LP_ARGS) || status=1; \
	  python3 scripts/utilization.py $(FLOW_LP)/final.def --base $(NETLIST) --final $(SYNTH_LP_DIR)/$(TOP).v --spares \
	    --name low-power \
	    || status=1; \
	  python3 scripts/compare_revisions.py $(FLOW)/final.def $(FLOW_LP)/final.def || status=1; \
	  exit $$status

# Scan shift, four-state reset and clock insertion of one revision, then the outline of both
own_checks: revision_checks utilization compare_revisions own_checks_final

revision_checks: scan_shift reset_x clock_latency

own_checks_final:
	$(MAKE) revision_checks $(FINAL_ARGS)

# The ECO revision: its own checks, its utilization in the shared outline and its pins and
# SRAMs against the base revision
own_checks_eco:
	status=0; \
	  $(MAKE) revision_checks $(ECO_ARGS) || status=1; \
	  python3 scripts/utilization.py $(FLOW_ECO)/final.def --base $(NETLIST) --final $(SYNTH_ECO_DIR)/$(TOP).v \
	    || status=1; \
	  python3 scripts/compare_revisions.py $(FLOW)/final.def $(FLOW_ECO)/final.def || status=1; \
	  exit $$status

scan_shift: $(STITCHED)
	python3 scripts/scan_shift.py $< --simulator "$(SIM)" --out $(OWN)/scan --timeout $(CHECK_TIMEOUT)

reset_x: $(NETLIST)
	python3 scripts/reset_x.py --rtl . --design $(DESIGN) --simulator "$(SIM)" --out $(OWN)/reset_x/rtl \
	  --timeout $(CHECK_TIMEOUT)
	python3 scripts/reset_x.py --netlist $(NETLIST) --design $(DESIGN) --simulator "$(SIM)" \
	  --out $(OWN)/reset_x/synth --timeout $(CHECK_TIMEOUT)

# One corner a session
clock_latency: $(LAYOUT_DEF)
	@mkdir -p $(OWN)/latency
	status=0; for corner in $(CORNERS); do \
	  log=$(OWN)/latency/$$corner.log; \
	  LAYOUT=$< CORNER=$$corner SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef REPORT=$(OWN)/latency/$$corner.txt \
	    SDC=$(SDC_DIR)/func.sdc \
	    $(CLOCK_LATENCY) > $$log 2>&1 || status=1; \
	  grep -E '^(clk at|latency|port registers|note|PASS|FAIL)' $$log || true; \
	  grep -Eq "^(PASS|FAIL) clock latency $$corner" $$log || echo "FAIL clock latency $$corner: no verdict, see $$log"; \
	  grep -q "^PASS clock latency $$corner" $$log || status=1; \
	done; exit $$status

utilization: $(LAYOUT_DEF) $(NETLIST)
	python3 scripts/utilization.py $(LAYOUT_DEF) --base $(NETLIST) \
	  $(if $(wildcard $(FINAL_NETLIST)),--final $(FINAL_NETLIST))

# Pins, SRAMs, die and core of the two revisions, which must share one outline

compare_revisions:
	python3 scripts/compare_revisions.py $(FLOW)/final.def $(FLOW_FINAL)/final.def

# Each own check on its bad input in tests/cases
own_checks_bad: scan_shift_bad reset_x_bad clock_latency_bad utilization_bad compare_revisions_bad

scan_shift_bad: $(STITCHED)
	python3 scripts/scan_chains.py $< --cut $$(cat tests/cases/scan_link_cut/chain.txt) --copy $(OWN)/scan_bad/netlist.v
	if python3 scripts/scan_shift.py $(OWN)/scan_bad/netlist.v --simulator "$(SIM)" --out $(OWN)/scan_bad \
	  --timeout $(CHECK_TIMEOUT) > $(OWN)/scan_bad.log 2>&1; then \
	  echo "scan_shift passed a netlist with a cut chain"; exit 1; fi
	grep -q "^FAIL chain $$(cat tests/cases/scan_link_cut/chain.txt): the pattern never reaches" $(OWN)/scan_bad.log
	@echo "scan_shift fails on the cut chain, as it should"

reset_x_bad:
	rm -rf $(OWN)/reset_bad
	mkdir -p $(OWN)/reset_bad
	cp -r rtl $(OWN)/reset_bad/
	patch -d $(OWN)/reset_bad -p0 --quiet < tests/cases/reset_x_output_valid/remove_reset.patch
	if python3 scripts/reset_x.py --rtl $(OWN)/reset_bad --simulator "$(SIM)" --out $(OWN)/reset_bad/sim \
	  --timeout $(CHECK_TIMEOUT) > $(OWN)/reset_bad.log 2>&1; then \
	  echo "reset_x passed the RTL without the output reset"; exit 1; fi
	grep -q '^FAIL out_valid is x' $(OWN)/reset_bad.log
	@echo "reset_x fails on the RTL without the output reset, as it should"

clock_latency_bad:
	@mkdir -p $(OWN)/latency_bad
	if LAYOUT=tests/cases/clock_latency_long/layout.def SDC=tests/cases/clock_latency_long/clocks.sdc \
	  CORNER=ss_100C_1v60 REPORT=$(OWN)/latency_bad/ss_100C_1v60.txt $(CLOCK_LATENCY) > $(OWN)/latency_bad.log 2>&1; then \
	  echo "clock_latency passed a tree over the insertion delay"; exit 1; fi
	grep -q '^FAIL clock latency ss_100C_1v60: insertion delay .* is over 3.5 ns' $(OWN)/latency_bad.log
	@echo "clock_latency fails on the long tree, as it should"

utilization_bad: $(NETLIST) $(LAYOUT_DEF)
	@mkdir -p $(OWN)
	if python3 scripts/utilization.py tests/cases/utilization_over/layout.def --base $(NETLIST) \
	  > $(OWN)/utilization_bad.log 2>&1; then \
	  echo "utilization passed an outline too small for the base netlist"; exit 1; fi
	grep -q '^FAIL base utilization' $(OWN)/utilization_bad.log
	if python3 scripts/utilization.py tests/cases/utilization_over/layout.def --base $(NETLIST) --final $(NETLIST) \
	  --spares > $(OWN)/utilization_spares_bad.log 2>&1; then \
	  echo "utilization passed a layout without the spare cells it was asked to count"; exit 1; fi
	grep -q '^FAIL outline and utilization: --spares needs the final netlist and spare cells' $(OWN)/utilization_spares_bad.log
	python3 scripts/utilization.py $(LAYOUT_DEF) --base $(NETLIST) $(LAYOUT_SETTINGS) > $(OWN)/utilization_edge.log 2>&1 \
	  || true
	measured=$$(sed -n 's/^[A-Z]* base utilization: \([0-9.]*\) %.*/\1/p' $(OWN)/utilization_edge.log); \
	  test -n "$$measured" || { echo "no base utilization in $(OWN)/utilization_edge.log"; exit 1; }; \
	  limit=$$(python3 -c "print(round($$measured / 100 - 0.0004, 6))"); \
	  if python3 scripts/utilization.py $(LAYOUT_DEF) --base $(NETLIST) $(LAYOUT_SETTINGS) --base-limit $$limit \
	    > $(OWN)/utilization_edge_bad.log 2>&1; then \
	    echo "utilization passed the base netlist over its limit by 0.04 points"; exit 1; fi; \
	  grep -q "^FAIL base utilization: $$measured %" $(OWN)/utilization_edge_bad.log
	@echo "utilization fails on the small outline, on missing spare cells and on a limit missed by 0.04 points, as it should"

compare_revisions_bad:
	@mkdir -p $(OWN)
	if python3 scripts/compare_revisions.py tests/cases/revision_moved_pin/base.def \
	  tests/cases/revision_moved_pin/final.def > $(OWN)/compare_revisions_bad.log 2>&1; then \
	  echo "compare_revisions passed a moved pin and a turned SRAM"; exit 1; fi
	grep -q '^FAIL pins: 1 of 8 differ: left_c\[2\] ' $(OWN)/compare_revisions_bad.log
	grep -q '^FAIL srams: 1 of 8 differ: u_right_view.u_memory.g_bank\\\[1\\\]' $(OWN)/compare_revisions_bad.log
	grep -q '^PASS die' $(OWN)/compare_revisions_bad.log
	grep -q '^PASS core' $(OWN)/compare_revisions_bad.log
	@echo "compare_revisions fails on the moved pin and the turned SRAM, as it should"

# Every GDS layer below mcon of the metal revision against the low-power revision, and the
# same comparison on a copy of the low-power GDS with one flip-flop moved by 4.6 um, which
# must fail. Either GDS can be given on the command line.
.PHONY: gds_base_layers gds_base_layers_bad

PYTHON_EXE ?= python3
GDS_BASE := $(FLOW_LP)/final.gds
GDS_METAL := $(FLOW_METAL)/final.gds
GDS_MOVED := $(OWN)/gds_moved/moved.gds
GDS_COMPARE := timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/gds_base_layers.py --top $(TOP)

gds_base_layers:
	@mkdir -p $(OWN)
	$(GDS_COMPARE) $(GDS_BASE) $(GDS_METAL) --report $(OWN)/gds_base_layers.txt

gds_base_layers_bad:
	@mkdir -p $(dir $(GDS_MOVED))
	$(PYTHON_EXE) tests/cases/gds_moved/move_cell.py $(GDS_BASE) $(GDS_MOVED) --master sky130_fd_sc_hd__sdfxtp_1 \
	  --dx 4.6
	if $(GDS_COMPARE) $(GDS_BASE) $(GDS_MOVED) > $(OWN)/gds_base_layers_bad.log 2>&1; then \
	  echo "gds_base_layers passed a layout with a moved flip-flop"; exit 1; fi
	grep -q '^FAIL diff.drawing 65/20: shapes [0-9]* and [0-9]*, xor [1-9]' $(OWN)/gds_base_layers_bad.log
	grep -q '^FAIL poly.drawing 66/20: shapes [0-9]* and [0-9]*, xor [1-9]' $(OWN)/gds_base_layers_bad.log
	grep -q '^FAIL li1.drawing 67/20: shapes [0-9]* and [0-9]*, xor [1-9]' $(OWN)/gds_base_layers_bad.log
	grep -q '^SKIP metal layers: mcon.drawing 67/44, .*met1.drawing 68/20' $(OWN)/gds_base_layers_bad.log
	grep -q '^FAIL base layers: [0-9]* of [0-9]* layers differ: .*diff.drawing 65/20, .*poly.drawing 66/20' \
	  $(OWN)/gds_base_layers_bad.log
	@echo "gds_base_layers fails on the moved flip-flop, as it should"

# Hand-off views
# One revision at a time, from a routed layout that these rules never build: a missing layout
# file stops them. The timing views take one session a corner, so run them without -j to keep
# to the pinned thread count.
VIEWS := build/views/base
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_LAYOUT := $(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v \
               $(FLOW)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
VIEW_INPUTS := flow/handoff.tcl flow/settings.tcl $(VIEW_LAYOUT)
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)
VIEW_SDC := $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc)
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pin_order.txt $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBS)
VIEW_TIMERS := --timer "$(PNR)" --timer "openroad -no_init -no_splash -exit"

define view_session
@mkdir -p $(VIEWS)/logs
$(1) FLOW=$(FLOW) VIEWS=$(VIEWS) THREADS=$(PNR_THREADS) $(PNR) flow/handoff.tcl 2>&1 | tee $(VIEWS)/logs/$(2).log
@test -f $@ || { echo "flow/handoff.tcl wrote no $@"; exit 1; }
endef

.PHONY: views views_bad

views: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --def $(FLOW)/final.def --lef $(VIEWS)/$(TOP).lef \
	  $(addprefix --liberty ,$(VIEW_LIBS)) --model-sdc $(VIEWS)/$(TOP)_model.sdc \
	  $(if $(VIEW_REFERENCE),--reference-lef $(VIEW_REFERENCE)) $(VIEW_TIMERS) 2>&1 | tee $(VIEWS)/check_views.log

$(VIEW_LAYOUT):
	@echo "$@ is missing: the views are written from a routed layout, which make layout FLOW=$(FLOW) builds"; exit 1

$(VIEWS)/$(TOP).lef: $(VIEW_INPUTS)
	$(call view_session,VIEW=abstract,abstract)

# The netlist as routed, without fill
$(VIEWS)/$(TOP).v: $(FLOW)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_pin_order.txt: $(FLOW)/final.def scripts/pin_order.py
	@mkdir -p $(VIEWS)
	python3 scripts/pin_order.py $< --out $@

$(VIEWS)/$(TOP)_%.spef: $(VIEW_INPUTS)
	$(call view_session,VIEW=parasitics CORNER=$*,parasitics_$*)

# The functional mode's session also writes the models' constraints.
$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_model.sdc &: $(VIEW_INPUTS) $(SDC) $(VIEW_SPEF)
	$(call view_session,VIEW=constraints MODE=func,constraints_func)

$(VIEWS)/$(TOP)_shift.sdc: $(VIEW_INPUTS) $(SDC) $(VIEW_SPEF)
	$(call view_session,VIEW=constraints MODE=shift,constraints_shift)

$(VIEWS)/$(TOP)_%.lib: $(VIEW_INPUTS) $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_model.sdc
	$(call view_session,VIEW=model CORNER=$*,model_$*)

# The view check on its bad input
own_checks_bad: views_bad

views_bad:
	@mkdir -p $(OWN)
	if python3 scripts/check_views.py --def tests/cases/views_bad/layout.def --lef tests/cases/views_bad/abstract.lef \
	  --liberty tests/cases/views_bad/model.lib --liberty tests/cases/views_bad/missing.lib \
	  --model-sdc tests/cases/views_bad/model.sdc --reference-lef tests/cases/views_bad/reference.lef \
	  $(VIEW_TIMERS) > $(OWN)/views_bad.log 2>&1; then \
	  echo "check_views passed the bad views"; exit 1; fi
	grep -q '^FAIL lef size: SIZE 80 BY 60, die 80 by 50 um' $(OWN)/views_bad.log
	grep -q '^FAIL lef pins: .*out_valid missing' $(OWN)/views_bad.log
	grep -q '^FAIL lef obstructions: in_data\[1\] on met3 is covered' $(OWN)/views_bad.log
	grep -q '^FAIL liberty model.lib: .*in_data\[0\] is output, input in the abstract' $(OWN)/views_bad.log
	grep -q '^FAIL liberty missing.lib: .*missing.lib is missing' $(OWN)/views_bad.log
	grep -q '^FAIL timer model.lib (.*): .*furlong' $(OWN)/views_bad.log
	grep -q "^FAIL model constraints model.sdc: line 8: unparsed command 'source'; set_driving_cell on clock port clk " \
	  $(OWN)/views_bad.log
	grep -q '^FAIL lef reference: in_data\[1\] differs from reference.lef in use or shapes' $(OWN)/views_bad.log
	@echo "check_views fails on the bad views, as it should"

views_final:
	$(MAKE) views $(FINAL_ARGS)

# The ECO revision replaces the final one, so its abstract is checked against the final's too.
views_eco: views_final
	$(MAKE) views $(ECO_ARGS) VIEW_REFERENCE=build/views/final/$(TOP).lef

# The low-power revision replaces the ECO revision, so its abstract is checked against the
# final revision's too.
views_lp: views_final
	$(MAKE) views $(LP_ARGS) VIEW_REFERENCE=build/views/final/$(TOP).lef

# The metal revision keeps the low-power revision's abstract.
views_metal: views_lp
	$(MAKE) views $(METAL_ARGS) VIEW_REFERENCE=build/views/low_power/$(TOP).lef

# The fast grade drops in for the metal revision, so its abstract is checked against the
# low-power revision's, which the metal revision keeps.
views_fast: views_lp
	$(MAKE) views $(FAST_ARGS) VIEW_REFERENCE=build/views/low_power/$(TOP).lef

# The compact derivative has an outline of its own, so its abstract has no reference.
views_compact:
	$(MAKE) views $(COMPACT_ARGS)

# The README's picture: the final revision's layout, scaled
picture: $(FLOW_FINAL)/final.png $(FLOW_ECO)/1_patch.odb $(FLOW_LP)/spares.png $(FLOW_METAL)/metal.png \
         $(FLOW_FAST)/final.png $(FLOW_COMPACT)/final.png
	convert $(FLOW_FINAL)/final.png -resize 1200x doc/layout.png
	convert $(FLOW_ECO)/patch.png -resize 1400x -colors 256 doc/eco_patch.png
	convert $(FLOW_LP)/spares.png -resize 1600x -colors 256 doc/low_power_spares.png
	convert $(FLOW_METAL)/metal.png -resize 1600x -colors 256 doc/metal_patch.png
	convert $(FLOW_FAST)/final.png -resize 900x -colors 256 doc/fast_layout.png
	convert $(FLOW_COMPACT)/final.png -resize 900x -colors 256 doc/compact_layout.png

# The metal revision's used spare cells and routed nets
$(FLOW_METAL)/metal.png: $(FLOW_METAL)/1_metal.odb flow/metal_picture.tcl
	BUILD=$(FLOW_METAL) QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash flow/metal_picture.tcl \
	  < /dev/null 2>&1 | tee $(FLOW_METAL)/metal_picture.log
	@test -f $@ || { echo "flow/metal_picture.tcl wrote no picture"; exit 1; }

# The low-power revision's band with its spare sets highlighted
$(FLOW_LP)/spares.png: $(FLOW_LP)/final.def flow/spares_picture.tcl
	BUILD=$(FLOW_LP) QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash flow/spares_picture.tcl \
	  < /dev/null 2>&1 | tee $(FLOW_LP)/spares_picture.log
	@test -f $@ || { echo "flow/spares_picture.tcl wrote no picture"; exit 1; }

# Every revision, one whole sign-off run at a time. The own checks, the cycle comparisons and
# the views follow whatever the command's verdict, so that every miss shows.
signoff: layout layout_final layout_eco layout_lp layout_metal layout_fast layout_compact
	status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	  signoff run $(SIGNOFF_CONFIG) $(FINAL_VARIANT) -j $(SIGNOFF_CORES) || status=1; \
	  signoff run $(SIGNOFF_ECO) -j $(SIGNOFF_CORES) || status=1; \
	  signoff run $(SIGNOFF_LP) -j $(SIGNOFF_CORES) || status=1; \
	  signoff run $(SIGNOFF_METAL) -j $(SIGNOFF_CORES) || status=1; \
	  signoff run $(SIGNOFF_FAST) -j $(SIGNOFF_CORES) || status=1; \
	  signoff run $(SIGNOFF_COMPACT) -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) -k own_checks || status=1; \
	  $(MAKE) -k own_checks_eco || status=1; \
	  $(MAKE) -k own_checks_lp || status=1; \
	  $(MAKE) -k own_checks_metal || status=1; \
	  $(MAKE) -k own_checks_fast || status=1; \
	  $(MAKE) -k own_checks_compact || status=1; \
	  $(MAKE) pin_edges_bad bank_rules_bad || status=1; \
	  $(MAKE) gds_base_layers_bad || status=1; \
	  $(MAKE) -k compare_lp compare_eco_final compare_metal compare_fast compare_compact || status=1; \
	  $(MAKE) views || status=1; \
	  $(MAKE) views_final || status=1; \
	  $(MAKE) views_eco || status=1; \
	  $(MAKE) views_lp || status=1; \
	  $(MAKE) views_metal || status=1; \
	  $(MAKE) views_fast || status=1; \
	  $(MAKE) views_compact || status=1; \
	  exit $$status

# Cycle-by-cycle comparison of two revisions' output ports over every run of a bench. The ECO
# revision answers 0x02 in ID's low byte and has FILL_LIMIT at 0x08, where the final revision
# answers 0x01 and 0, so reads of those addresses may differ on reg_rdata and nothing else may.
COMPARE := build/compare
CYCLE_COMPARE := python3 scripts/cycle_compare.py --simulator "$(SIM)"
COMPARE_BAD_TOP := $(COMPARE)/bad/romansh_vse_inner.sv

.PHONY: compare_lp compare_eco_final compare_bad

compare_lp: eco_src
	@mkdir -p $(COMPARE)
	$(CYCLE_COMPARE) --bench designs/$(TOP)_eco.json --a low_power=$(LP_DESIGN) --b eco=designs/$(TOP)_eco.json \
	  --out $(COMPARE)/lp 2>&1 | tee $(COMPARE)/lp.log

compare_eco_final: eco_src
	@mkdir -p $(COMPARE)
	$(CYCLE_COMPARE) --bench designs/$(TOP)_final.json --a eco=designs/$(TOP)_eco.json \
	  --b final=designs/$(TOP)_final.json --expect-read 0x00,ID,0xff,0x02,0x01 \
	  --expect-read '0x08,FILL_LIMIT,0x3f,*,0' --out $(COMPARE)/eco_final 2>&1 | tee $(COMPARE)/eco_final.log

# The bad input is the low-power revision with out_valid a cycle late, on one run.
compare_bad: eco_src
	@mkdir -p $(dir $(COMPARE_BAD_TOP))
	sed -E 's/^module romansh_vse\b/module romansh_vse_inner/' rtl_low_power/$(TOP).sv > $(COMPARE_BAD_TOP)
	grep -q '^module romansh_vse_inner' $(COMPARE_BAD_TOP)
	if $(CYCLE_COMPARE) --bench designs/$(TOP)_eco.json --a late_valid=$(LP_DESIGN) --b eco=designs/$(TOP)_eco.json \
	  --replace-a rtl_low_power/$(TOP).sv=$(COMPARE_BAD_TOP),tests/cases/compare_bad/romansh_vse_late_valid.sv \
	  --only '+test=workload +case_root=tests/cases/final' --out $(COMPARE)/bad > $(COMPARE)/bad.log 2>&1; then \
	  echo "cycle_compare passed out_valid a cycle late"; exit 1; fi
	grep -q '^DIFF test=workload,case_root=final: clk cycle [0-9]* ([0-9.]* ns): out_valid late_valid ' $(COMPARE)/bad.log
	grep -q '^FAIL test=workload,case_root=final: .* first out_valid at clk cycle ' $(COMPARE)/bad.log
	grep -q '^FAIL cycle compare: late_valid against eco, 0 of 1 runs alike' $(COMPARE)/bad.log
	@echo "cycle_compare fails on out_valid a cycle late, as it should"

# The metal revision against the low-power revision over every run of the metal bench. ID reads
# 0x03 in its low byte where the low-power revision reads 0x02, and a STATUS read may have bit 7
# set in the metal revision alone. The low-power revision fails the metal bench's checks of both,
# and the log gives each side's bench verdict per run.
COMPARE_METAL_READS := --expect-read 0x00,ID,0xff,0x03,0x02 --expect-read 0x10,STATUS,0x80,0x80,0

.PHONY: compare_metal compare_metal_bad

compare_metal: metal_src
	rm -rf $(COMPARE)/metal
	@mkdir -p $(COMPARE)
	$(CYCLE_COMPARE) --bench $(METAL_DESIGN) --a metal=$(METAL_DESIGN) --b low_power=$(LP_DESIGN) \
	  $(COMPARE_METAL_READS) --out $(COMPARE)/metal 2>&1 | tee $(COMPARE)/metal.log

# Two bad inputs on one run with stalls: the metal revision with its stall also setting STATUS
# bit 6, and the two revisions swapped under the same STATUS allowance, so that bit 7 is set on
# the side where the allowance wants it clear.
COMPARE_METAL_BAD := $(COMPARE)/metal_bad
COMPARE_METAL_RUN := +test=stalls +seed=1 +case_root=tests/cases/final

compare_metal_bad: metal_src
	rm -rf $(COMPARE_METAL_BAD)
	@mkdir -p $(COMPARE_METAL_BAD)
	sed -E 's/\{out_stall, lost_eof,/{out_stall, lost_eof | out_stall,/' $(METAL_SRC)/rtl_low_power/vse_regs.sv \
	  > $(COMPARE_METAL_BAD)/vse_regs.sv
	grep -q 'lost_eof | out_stall' $(COMPARE_METAL_BAD)/vse_regs.sv
	if $(CYCLE_COMPARE) --bench $(METAL_DESIGN) --a leak=$(METAL_DESIGN) --b low_power=$(LP_DESIGN) \
	  --replace-a $(METAL_SRC)/rtl_low_power/vse_regs.sv=$(COMPARE_METAL_BAD)/vse_regs.sv $(COMPARE_METAL_READS) \
	  --only '$(COMPARE_METAL_RUN)' --out $(COMPARE_METAL_BAD)/leak > $(COMPARE)/metal_bad_leak.log 2>&1; then \
	  echo "cycle_compare passed STATUS bit 7 leaking into bit 6"; exit 1; fi
	grep -Eq '^DIFF test=stalls,seed=1,case_root=final( on [a-z_]+ inputs)?: clk_reg cycle [0-9]+ \([0-9.]+ ns\): reg_rdata leak 0x[0-9a-f]{8}, low_power 0x[0-9a-f]{8}, carrying a read of 0x10$$' \
	  $(COMPARE)/metal_bad_leak.log
	grep -q '^FAIL test=stalls,seed=1,case_root=final: .*first reg_rdata at clk_reg cycle ' $(COMPARE)/metal_bad_leak.log
	grep -q '^FAIL cycle compare: leak against low_power, 0 of 1 runs alike' $(COMPARE)/metal_bad_leak.log
	if $(CYCLE_COMPARE) --bench $(METAL_DESIGN) --a low_power=$(LP_DESIGN) --b metal=$(METAL_DESIGN) \
	  --expect-read 0x00,ID,0xff,0x02,0x03 --expect-read 0x10,STATUS,0x80,0x80,0 \
	  --only '$(COMPARE_METAL_RUN)' --out $(COMPARE_METAL_BAD)/swapped > $(COMPARE)/metal_bad_swapped.log 2>&1; then \
	  echo "cycle_compare passed STATUS bit 7 set in the wrong revision"; exit 1; fi
	grep -Eq '^DIFF test=stalls,seed=1,case_root=final( on [a-z_]+ inputs)?: clk_reg cycle [0-9]+ \([0-9.]+ ns\): reg_rdata low_power 0x[0-9a-f]{8}, metal 0x[0-9a-f]{8}, carrying a read of 0x10$$' \
	  $(COMPARE)/metal_bad_swapped.log
	if grep -q '^DIFF .*carrying a read of 0x00' $(COMPARE)/metal_bad_swapped.log; then \
	  echo "cycle_compare took the swapped ID allowance wrongly"; exit 1; fi
	grep -q '^FAIL cycle compare: low_power against metal, 0 of 1 runs alike' $(COMPARE)/metal_bad_swapped.log
	@echo "cycle_compare fails on STATUS bit 7 leaking into bit 6 and on bit 7 set in the wrong revision, as it should"

# The fast grade against the metal revision over every run of the metal bench, both at the fast
# grade's clock. The fast grade adds no pipeline stage, so every port must match in every cycle,
# and the log gives the first out_valid of each, which shows any latency added.
FAST_PERIOD := +period_ns=11.111
BLEND_FAST := $(filter %/vse_blend.sv,$(RTL_FAST))

.PHONY: compare_fast compare_fast_bad

compare_fast: metal_src
	rm -rf $(COMPARE)/fast
	@mkdir -p $(COMPARE)
	$(CYCLE_COMPARE) --bench $(METAL_DESIGN) --a fast=$(FAST_DESIGN) --b metal=$(METAL_DESIGN) --plusargs $(FAST_PERIOD) \
	  --out $(COMPARE)/fast 2>&1 | tee $(COMPARE)/fast.log

# The bad input is the fast grade with the blender's rounding left out, on the blend run.
COMPARE_FAST_BAD := $(COMPARE)/fast_bad
COMPARE_FAST_RUN := +test=blend +case_root=tests/cases/final

compare_fast_bad: metal_src
	rm -rf $(COMPARE_FAST_BAD)
	@mkdir -p $(COMPARE_FAST_BAD)
	sed -E 's/scaled_2\[i\]\[10:1\] \+ 10.\(scaled_2\[i\]\[0\]\)/scaled_2[i][10:1]/' $(BLEND_FAST) \
	  > $(COMPARE_FAST_BAD)/vse_blend.sv
	if cmp -s $(BLEND_FAST) $(COMPARE_FAST_BAD)/vse_blend.sv; then echo "the bad blender equals the good one"; exit 1; fi
	if $(CYCLE_COMPARE) --bench $(METAL_DESIGN) --a unrounded=$(FAST_DESIGN) --b metal=$(METAL_DESIGN) \
	  --replace-a $(BLEND_FAST)=$(COMPARE_FAST_BAD)/vse_blend.sv --plusargs $(FAST_PERIOD) --only '$(COMPARE_FAST_RUN)' \
	  --out $(COMPARE_FAST_BAD)/run > $(COMPARE)/fast_bad.log 2>&1; then \
	  echo "cycle_compare passed the blender without its rounding"; exit 1; fi
	grep -Eq '^DIFF test=blend,case_root=final: clk cycle [0-9]+ \([0-9.]+ ns\): out_(y|c) unrounded ' $(COMPARE)/fast_bad.log
	grep -q '^FAIL cycle compare: unrounded against metal, 0 of 1 runs alike' $(COMPARE)/fast_bad.log
	@echo "cycle_compare fails on the blender without its rounding, as it should"

# Compact derivative against the metal revision over every run of the metal bench. Both answer
# ID and STATUS alike, so no read is allowed to differ, and every port must match in every cycle.
COMPACT_MEMORY := rtl_compact/vse_line_memory.sv

.PHONY: compare_compact compare_compact_bad

compare_compact: metal_src
	rm -rf $(COMPARE)/compact
	@mkdir -p $(COMPARE)
	$(CYCLE_COMPARE) --bench $(METAL_DESIGN) --a compact=$(COMPACT_DESIGN) --b metal=$(METAL_DESIGN) \
	  --out $(COMPARE)/compact 2>&1 | tee $(COMPARE)/compact.log

# The bad input is the compact line memory with bank 1 reading one word past the ring's address,
# on the workload run. The simulator then also reports the word_in_ring assertion.
COMPARE_COMPACT_BAD := $(COMPARE)/compact_bad
COMPARE_COMPACT_RUN := +test=workload +case_root=tests/cases/final

compare_compact_bad: metal_src
	rm -rf $(COMPARE_COMPACT_BAD)
	@mkdir -p $(COMPARE_COMPACT_BAD)
	sed -E "s/(bank_address\[b\] = write_this \? write_word : )read_word;/\1(b == 1) ? read_word + 9'd1 : read_word;/" \
	  $(COMPACT_MEMORY) > $(COMPARE_COMPACT_BAD)/vse_line_memory.sv
	grep -q "(b == 1) ? read_word + 9'd1 : read_word;" $(COMPARE_COMPACT_BAD)/vse_line_memory.sv
	if $(CYCLE_COMPARE) --bench $(METAL_DESIGN) --a offset=$(COMPACT_DESIGN) --b metal=$(METAL_DESIGN) \
	  --replace-a $(COMPACT_MEMORY)=$(COMPARE_COMPACT_BAD)/vse_line_memory.sv --only '$(COMPARE_COMPACT_RUN)' \
	  --out $(COMPARE_COMPACT_BAD)/run > $(COMPARE)/compact_bad.log 2>&1; then \
	  echo "cycle_compare passed a bank reading one word off"; exit 1; fi
	grep -Eq '^DIFF test=workload,case_root=final( on [a-z_]+ inputs)?: clk cycle [0-9]+ \([0-9.]+ ns\): out_[a-z]+ offset ' \
	  $(COMPARE)/compact_bad.log
	grep -q '^FAIL test=workload,case_root=final: ' $(COMPARE)/compact_bad.log
	grep -q '^FAIL cycle compare: offset against metal, 0 of 1 runs alike' $(COMPARE)/compact_bad.log
	@echo "cycle_compare fails on a bank reading one word off, as it should"

# The line memory's assertions of the compact derivative, each seen to fire on a copy of the line
# memory with one fault, in the metal bench's workload run under the simulator:
# - one_access_per_bank: the read bank taken equal to the write bank, so that every write meets
#   a read;
# - word_in_ring: a ring of 1,284 words, wrapping after word 427 instead of 426;
# - no_edge_after_read: the read pointer at ring address m + 4 instead of m + 5, so that the bank
#   read on one memory step is written on the next, its capture step.
# The simulator reports every failed assertion and goes on. The faulted assertion must fail
# first and no other assertion of the line memory may fail. Unknown read data of the
# simulator's SRAM model can then set off assertions of later units as well.
COMPACT_CHECKS := build/compact
BENCH_MODELS := tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/models/sky130_fd_sc_hd__sdlclkp_1.v
ASSERTION_RUN := +test=workload +case_root=tests/cases/final
ASSERTION_FAULT_one_access_per_bank := s/(2'd0: +read_bank = )2'd2;/\12'd0;/; s/(2'd1: +read_bank = )2'd0;/\12'd1;/; \
  s/(default: read_bank = )2'd1;/\12'd2;/
ASSERTION_LINES_one_access_per_bank := 3
ASSERTION_FAULT_word_in_ring := s/\(write_word >= LAST_WORD\)/(write_word >= 9'd427)/; \
  s/\(read_sum > 10'\(LAST_WORD\)\) \? 9'\(read_sum - 10'd427\)/(read_sum > 10'd427) ? 9'(read_sum - 10'd428)/
ASSERTION_LINES_word_in_ring := 2
ASSERTION_FAULT_no_edge_after_read := s/(2'd0: +read_bank = )2'd2;/\12'd1;/; s/(2'd1: +read_bank = )2'd0;/\12'd2;/; \
  s/(default: read_bank = )2'd1;/\12'd0;/; s/\(write_bank == 2'd0\) \? 10'd1/(write_bank != 2'd2) ? 10'd1/
ASSERTION_LINES_no_edge_after_read := 4

define assertion_fires
	sed -E "$(ASSERTION_FAULT_$(1))" $(COMPACT_MEMORY) > $(COMPACT_CHECKS)/assertions/$(1).sv
	test $$(diff $(COMPACT_MEMORY) $(COMPACT_CHECKS)/assertions/$(1).sv | grep -c '^>') = $(ASSERTION_LINES_$(1)) || \
	  { echo "$(1): the fault does not change $(ASSERTION_LINES_$(1)) lines"; exit 1; }
	if $(SIM) --top romansh_vse_tb $(BENCH_MODELS) \
	  $(patsubst $(COMPACT_MEMORY),$(COMPACT_CHECKS)/assertions/$(1).sv,$(RTL_COMPACT)) \
	  $(METAL_SRC)/tests/tb/romansh_vse_tb.sv $(ASSERTION_RUN) > $(COMPACT_CHECKS)/assertions/$(1).log 2>&1; then \
	  echo "$(1): the bench passed the faulty line memory"; exit 1; fi
	$(SIM_FAILURES) $(COMPACT_CHECKS)/assertions/$(1).log | sed -n 1p | \
	  grep -Eq ' romansh_vse_tb\.dut\.u_(left|right)_view\.u_memory\.$(1)$$'
	if $(SIM_FAILURES) $(COMPACT_CHECKS)/assertions/$(1).log | grep '\.u_memory\.' | grep -v '\.u_memory\.$(1)$$'; then \
	  echo "$(1): another assertion of the line memory failed as well"; exit 1; fi
	@echo "$(1) fails first on its faulty line memory, $$($(SIM_FAILURES) $(COMPACT_CHECKS)/assertions/$(1).log | \
	  grep -c 'u_memory\.$(1)$$') times, and no other assertion of the line memory fails"

endef

.PHONY: compact_assertions_bad compact_drain compact_drain_bad

compact_assertions_bad: metal_src
	rm -rf $(COMPACT_CHECKS)/assertions
	@mkdir -p $(COMPACT_CHECKS)/assertions
	$(foreach name,one_access_per_bank word_in_ring no_edge_after_read,$(call assertion_fires,$(name)))

# Drain steps between a flushed tail row and the next frame's first memory step: the model's
# case of three unlike frames, played on the compact derivative and on the metal revision with
# the RTL's assertions on. The runs put 0, 1, 2, 3 or 100 drain steps at each frame turn, overlap
# the tail rows, stall the output across the capture step after each flush row and the step
# after it, and reset the core among the drain steps of the first turn. Each play checks its
# output pixels and its drain steps (the planned number at each turn, none before the first
# memory step after a core reset and the step control's window after the last frame), the column
# count against the memory steps since the core reset in every cycle, and that no bank is
# written before a pending stage holds a word. The two designs must match at every port in
# every cycle.
DRAIN_BENCH := tests/compact/drain_tb.sv
DRAIN_RUNS := tests/compact/drain_bench.json
DRAIN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("$(DRAIN_RUNS)"))["bench"]["plusargs"]))')
DRAIN_RUN := +case_root=tests/cases/final +case=back_to_back_content +drains=0,1,2,3
DRAIN_STALL_RUN := $(DRAIN_RUN) +stall=3

compact_drain: metal_src
	rm -rf $(COMPACT_CHECKS)/drain
	@mkdir -p $(COMPACT_CHECKS)
	$(CYCLE_COMPARE) --bench $(DRAIN_RUNS) --a compact=$(COMPACT_DESIGN) --b metal=$(METAL_DESIGN) \
	  --out $(COMPACT_CHECKS)/drain 2>&1 | tee $(COMPACT_CHECKS)/drain.log
	grep -q '^PASS cycle compare: compact against metal, $(DRAIN_COUNT) of $(DRAIN_COUNT) runs alike; BENCH PASS in $(DRAIN_COUNT) of $(DRAIN_COUNT) compact runs and $(DRAIN_COUNT) of $(DRAIN_COUNT) metal runs;' \
	  $(COMPACT_CHECKS)/drain.log
	grep -h '^frame turn\|^flush row\|^play' $(COMPACT_CHECKS)/drain/*/compact.log

# Eight bad inputs, each of which a play must fail with its own error:
# - capture, select: copies of the compact line memory with the capture flops loading on memory
#   steps only, or with the bank select and the read flags advancing on memory steps only,
#   either of which loses the last read of a flushed tail row when a drain step follows it;
# - stall: a copy with the bank select and the read flags advancing on every clk edge, which
#   loses a read when a stall comes before its capture step and passes the plays without stalls;
# - first_writes: a copy with pending_valid[3] read as 1 (survivor 29 of the mutant check, here in
#   both views), which writes on memory steps 1 to 3 after a core reset;
# - no_drain: a copy of the step control without drain steps, which the count of drain steps
#   must find;
# - drain_window, reset_drain: copies of the step control with drain_pending held at 1 from the
#   first edge (survivor 100 as the mutant check builds it), which drains without end after the
#   last frame, or with its reset value alone at 1, which drains once after a core reset;
# - column_skip: a copy of the step control whose column count skips column 641 of every flush
#   row, which the column invariant must find.
DRAIN_BAD := $(COMPACT_CHECKS)/drain_bad
DRAIN_FAULT_capture := s/\.enable \(\(step & read_done\[b\]\) \| rst\)/.enable ((access \& read_done[b]) | rst)/
DRAIN_FAULT_select := 0,/always_ff @\(posedge step_clk\)/s//always_ff @(posedge live_clk)/
DRAIN_FAULT_stall := 0,/always_ff @\(posedge step_clk\)/s//always_ff @(posedge clk)/
DRAIN_FAULT_first_writes := s/pending_valid <= \{pending_valid\[3:1\], 1'b1\};/pending_valid <= {1'b1, pending_valid[2:1], 1'b1};/
DRAIN_FAULT_no_drain := s/ \| \(~stored_valid & column_zero & drain_pending\)//
DRAIN_FAULT_drain_window := s/drain_pending <= 1'b0;/drain_pending <= 1'b1;/; \
  s/drain_pending <= \(drain_count > DRAIN_BITS'\(1\)\);/drain_pending <= 1'b1;/
DRAIN_FAULT_reset_drain := s/drain_pending <= 1'b0;/drain_pending <= 1'b1;/
DRAIN_FAULT_column_skip := /^        FLUSH: begin$$/,/^        default: begin$$/s/col <= col \+ 11'd1;/col <= col + ((col == 11'd640) ? 11'd2 : 11'd1);/
STEP_CONTROL := rtl/vse_step_control.sv

# $(1) the fault, $(2) the file it is made in, $(3) the lines it changes, $(4) the error that the
# play with plan $(5) must report, $(6) the variable that holds the run's plusargs
define drain_fails
	sed -E "$(DRAIN_FAULT_$(1))" $(2) > $(DRAIN_BAD)/$(1).sv
	test $$(diff $(2) $(DRAIN_BAD)/$(1).sv | grep -c '^>') = $(3)
	$(SIM) --top drain_tb $(BENCH_MODELS) $(patsubst $(2),$(DRAIN_BAD)/$(1).sv,$(RTL_COMPACT)) \
	  $(DRAIN_BENCH) $($(6)) > $(DRAIN_BAD)/$(1).log 2>&1 || true
	tail -1 $(DRAIN_BAD)/$(1).log | grep -qx 'BENCH FAIL' || \
	  { echo "drain bench did not fail the fault $(1)"; exit 1; }
	grep '^play' $(DRAIN_BAD)/$(1).log
	grep -q '^ERROR .*, $(5) planned: $(4)' $(DRAIN_BAD)/$(1).log
	@echo "drain bench fails on the fault $(1), as it should"

endef

compact_drain_bad: metal_src
	rm -rf $(DRAIN_BAD)
	@mkdir -p $(DRAIN_BAD)
	$(call drain_fails,capture,$(COMPACT_MEMORY),1,output pixel,1 drain steps,DRAIN_RUN)
	$(call drain_fails,select,$(COMPACT_MEMORY),1,output pixel,1 drain steps,DRAIN_RUN)
	$(call drain_fails,stall,$(COMPACT_MEMORY),1,output pixel,0 drain steps and 3-cycle stalls,DRAIN_STALL_RUN)
	$(call drain_fails,first_writes,$(COMPACT_MEMORY),1,memory step 1 after the core reset writes,0 drain steps,DRAIN_RUN)
	$(call drain_fails,no_drain,$(STEP_CONTROL),1,frame turn 1: 0 drain steps,1 drain steps,DRAIN_RUN)
	$(call drain_fails,drain_window,$(STEP_CONTROL),2,after the last frame: [0-9]* drain steps. expected 128,0 drain steps,DRAIN_RUN)
	$(call drain_fails,reset_drain,$(STEP_CONTROL),1,drain step before the first memory step after the core reset,0 drain steps,DRAIN_RUN)
	$(call drain_fails,column_skip,$(STEP_CONTROL),1,column count 642 after,0 drain steps,DRAIN_RUN)

# The ring pointers of the compact line memory from each of the 2,048 write-pointer states,
# set without a reset, and a copy whose write pointer wraps only at bank 2, word 426, as a free
# counter would, which must fail
RING_POINTER := $(COMPACT_CHECKS)/ring_pointer
RING_POINTER_FILES := tests/units/ring_pointer_tb.sv $(BENCH_MODELS) rtl/vse_clock_gate.sv rtl/vse_sram_512x32.sv

.PHONY: ring_pointer ring_pointer_bad

ring_pointer:
	@mkdir -p $(RING_POINTER)
	$(SIM) --top ring_pointer_tb $(RING_POINTER_FILES) $(COMPACT_MEMORY) > $(RING_POINTER)/good.log 2>&1 || \
	  { tail -20 $(RING_POINTER)/good.log; exit 1; }
	tail -3 $(RING_POINTER)/good.log
	tail -1 $(RING_POINTER)/good.log | grep -qx 'BENCH PASS'

ring_pointer_bad:
	@mkdir -p $(RING_POINTER)
	sed -E "s/\(write_bank >= 2'd2\)/(write_bank == 2'd2)/; s/\(write_word >= LAST_WORD\)/(write_word == LAST_WORD)/" \
	  $(COMPACT_MEMORY) > $(RING_POINTER)/free_counter.sv
	test $$(diff $(COMPACT_MEMORY) $(RING_POINTER)/free_counter.sv | grep -c '^>') = 2
	$(SIM) --top ring_pointer_tb $(RING_POINTER_FILES) $(RING_POINTER)/free_counter.sv > $(RING_POINTER)/bad.log 2>&1 || true
	tail -1 $(RING_POINTER)/bad.log | grep -qx 'BENCH FAIL' || \
	  { echo "the ring pointer bench did not fail a free counter"; exit 1; }
	grep -q '^ERROR .*: not in the ring after 3 memory steps' $(RING_POINTER)/bad.log
	@echo "the ring pointer bench fails on a free counter, as it should"

# Scan shift with free video inputs on each configuration, with the RTL's assertions on. The bench
# plays the workload case until both line memories and the pipeline hold pixels of frame 1, slows
# clk to 40 ns and raises scan_en for 400 clk edges, at each of which the video inputs, out_ready
# and scan_in take random values. scan_en then falls, clk returns to the configuration's period
# and a core reset follows two edges later, so the state that the shift leaves also runs a few
# functional edges with the inputs quiet. After the reset the whole case must match expected.hex
# and status.hex. The bench cannot see the RTL's assertions, so a run passes only with exit 0,
# BENCH PASS and no failed assertion in its log. All seven runs are made, each prints one line.
SHIFT_BENCH := tests/scan/shift_inputs_tb.sv
SHIFT_INPUTS := build/shift_inputs
SHIFT_CONFIGS := base final eco low_power metal fast compact
SHIFT_TIMEOUT := 300
SHIFT_SEED := 1
SHIFT_RTL_base := $(RTL)
SHIFT_RTL_final := $(RTL_FINAL)
SHIFT_RTL_eco := $(RTL_ECO)
SHIFT_RTL_low_power := $(RTL_LP)
SHIFT_RTL_metal := $(RTL_METAL)
SHIFT_RTL_fast := $(RTL_FAST)
SHIFT_RTL_compact := $(RTL_COMPACT)
SHIFT_ARGS_base := +case_root=tests/cases
SHIFT_ARGS_final := +case_root=tests/cases/final
SHIFT_ARGS_eco := +case_root=tests/cases/final
SHIFT_ARGS_low_power := +case_root=tests/cases/final
SHIFT_ARGS_metal := +case_root=tests/cases/final
SHIFT_ARGS_fast := +case_root=tests/cases/final $(FAST_PERIOD)
SHIFT_ARGS_compact := +case_root=tests/cases/final

# First failed assertion of a log, with the shift edge it fired at
SHIFT_FIRST = $(SIM_FAILURES) $(1) | awk 'FNR == NR { if (/^shift: scan_en high/) { edges = $$5; start = $$12 }; next } \
  scope == "" { time = $$1; scope = $$2 } \
  END { if (scope == "") exit 1; edge = int((time - start) / 40000) + 1; \
        where = start == "" ? "before the shift ended" : time < start ? "before the shift" : \
                edge > edges ? "after the shift" : "at shift edge " edge; \
        printf "%s fails first, %s (%s ps)\n", scope, where, time }' $(1) -

# $(1) the configuration, $(2) its folder, $(3) its files
define shift_play
	@mkdir -p $(2)
	if timeout $(SHIFT_TIMEOUT) $(SIM) --top shift_inputs_tb $(BENCH_MODELS) $(3) $(SHIFT_BENCH) $(SHIFT_ARGS_$(1)) \
	  +seed=$(SHIFT_SEED) > $(2)/sim.log 2>&1; then echo 0 > $(2)/exit; else echo $$? > $(2)/exit; fi

endef

define shift_verdict
	@log=$(2)/sim.log; \
	  if [ "$$(cat $(2)/exit)" = 0 ] && grep -qx 'BENCH PASS' $$log && [ -z "$$($(SIM_FAILURES) $$log)" ]; then \
	    echo "PASS shift_inputs $(1): $$(grep -m1 '^case .* after the shift:' $$log)" | tee $(2)/verdict; \
	  else \
	    echo "FAIL shift_inputs $(1): exit $$(cat $(2)/exit), $$(grep -m1 -E '^BENCH (PASS|FAIL)$$' $$log || \
	      echo 'no bench verdict'), $$($(SIM_FAILURES) $$log | wc -l) failed assertions, \
	      $$($(call SHIFT_FIRST,$$log) || echo 'none')" | tee $(2)/verdict; \
	  fi

endef

.PHONY: shift_inputs shift_inputs_bad

shift_inputs: metal_src
	rm -rf $(SHIFT_INPUTS)
	$(foreach config,$(SHIFT_CONFIGS),$(call shift_play,$(config),$(SHIFT_INPUTS)/$(config),$(SHIFT_RTL_$(config))))
	$(foreach config,$(SHIFT_CONFIGS),$(call shift_verdict,$(config),$(SHIFT_INPUTS)/$(config)))
	test $$(cat $(SHIFT_INPUTS)/*/verdict | grep -c '^PASS') = $(words $(SHIFT_CONFIGS))

# The same bench on copies of each configuration's guarded files without the scan_en term of
# their checks, three lines in each configuration (the line memory, the warp window, and the
# output stage or the hole filler). Each run must report the assertion named below first. Both
# views fire at the same edge, so either may be reported. The first one depends on the seed: with
# seed 4 the low-power filler's partner_present comes before its line memory.
SHIFT_BAD := build/shift_inputs_bad
SHIFT_GUARDS := 3
SHIFT_FAILS_base := u_(left|right)_view\.u_memory\.one_access_per_bank
SHIFT_FAILS_final := u_(left|right)_view\.u_memory\.one_access_per_bank
SHIFT_FAILS_eco := u_(left|right)_view\.u_memory\.one_access_per_bank
SHIFT_FAILS_low_power := u_(left|right)_view\.u_memory\.one_access_per_bank
SHIFT_FAILS_metal := u_(left|right)_view\.u_memory\.one_access_per_bank
SHIFT_FAILS_fast := u_(left|right)_view\.u_memory\.one_access_per_bank
SHIFT_FAILS_compact := u_fill\.partner_present

define shift_fails
	rm -rf $(SHIFT_BAD)/$(1)
	@mkdir -p $(SHIFT_BAD)/$(1)
	files=; for file in $(SHIFT_RTL_$(1)); do \
	  if grep -q ' && !scan_en' $$file; then \
	    mkdir -p $(SHIFT_BAD)/$(1)/$$(dirname $$file); \
	    sed 's/ && !scan_en//' $$file > $(SHIFT_BAD)/$(1)/$$file; \
	    diff $$file $(SHIFT_BAD)/$(1)/$$file >> $(SHIFT_BAD)/$(1)/guards.diff || true; \
	    file=$(SHIFT_BAD)/$(1)/$$file; \
	  fi; \
	  files="$$files $$file"; \
	done; \
	test $$(grep -c '^>' $(SHIFT_BAD)/$(1)/guards.diff) = $(SHIFT_GUARDS) || \
	  { echo "$(1): taking out the scan_en guards does not change $(SHIFT_GUARDS) lines"; exit 1; }; \
	if timeout $(SHIFT_TIMEOUT) $(SIM) --top shift_inputs_tb $(BENCH_MODELS) $$files $(SHIFT_BENCH) $(SHIFT_ARGS_$(1)) \
	  +seed=$(SHIFT_SEED) > $(SHIFT_BAD)/$(1)/sim.log 2>&1; then echo "$(1): the shift passed without the scan_en guards"; exit 1; fi
	$(SIM_FAILURES) $(SHIFT_BAD)/$(1)/sim.log | sed -n 1p | grep -Eq ' shift_inputs_tb\.dut\.$(SHIFT_FAILS_$(1))$$'
	@echo "$(1) without the scan_en guards: $$($(call SHIFT_FIRST,$(SHIFT_BAD)/$(1)/sim.log)), as it should"

endef

shift_inputs_bad: metal_src
	$(foreach config,$(SHIFT_CONFIGS),$(call shift_fails,$(config)))

# Empties the build area, whichever configurations wrote it, with no list of folders to keep up.
# build/ may be a link to a cache folder: find -H follows that one link only, so the link stays
# and what it points to is emptied, while links inside the build area are removed, not followed.
# With no build/ there is nothing to remove.
clean:
	if [ -d build ]; then find -H build -mindepth 1 -delete; fi
