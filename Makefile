# Madiun-RTU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

include tools/tools.mk

BUILD := build
DESIGNS ?= designs
STAGES := floorplan scan_swap pdn place scan_stitch cts route eco finish
EARLY_STAGE ?= scan_stitch
SIGNOFF := signoff

# Levels
# Each level goes by a short name in targets: tile is rtu_tile, top is rtu, and eco is the top of the patched
# sources in eco/, laid out by the same flow as release 1.1's top, with the spare cells added after its last repair.
DESIGN_tile := rtu_tile
DESIGN_top := rtu
DESIGN_eco := rtu
RESETS_tile := rst_n
RESETS_top := rst_n ring_rst_n
RESETS_eco := $(RESETS_top)

# Build folder and design file of each level
LEVEL_DIR_tile := $(BUILD)
LEVEL_DIR_top := $(BUILD)
LEVEL_DIR_eco := $(BUILD)/eco
DESIGN_FILE_tile := rtu_tile
DESIGN_FILE_top := rtu
DESIGN_FILE_eco := rtu_eco

# Tile views for the top
# The tile's finish stage writes its abstract and a timing view for each corner under these names.
TILE_LEF := $(BUILD)/rtu_tile/rtu_tile.lef
TILE_LIBS := $(BUILD)/rtu_tile/rtu_tile_ss.lib $(BUILD)/rtu_tile/rtu_tile_tt.lib $(BUILD)/rtu_tile/rtu_tile_ff.lib
TILE_VIEWS := $(TILE_LEF) $(TILE_LIBS)

# Sources of a level, from its design file
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
    $(DESIGNS)/$(1).json $(2) 2>/dev/null)

FLOW_SHARED = $(filter-out $(STAGES:%=flow/%.tcl) flow/abstract.tcl %.rst,\
    $(shell find flow -type f 2>/dev/null | sort))
# The finish stage also writes the block views, and merges the stream with its own script
STAGE_INPUTS_finish := flow/abstract.tcl scripts/gds_merge.py
CONSTRAINTS = $(wildcard constraints/*.sdc)

# Content stamps
# A stamp holds the sha256 of a step's inputs and settings and is rewritten only when they change, so that a step
# reruns when content changes and never for a date alone. Each make writes its new stamp to a file of its own,
# because CI's lanes can stamp the same step at the same time.
define stamp
	@mkdir -p $(@D)
	@for input in $(1); do test -e $$input || { echo "$@: missing input $$input"; exit 1; }; done
	@new=$$(mktemp $@.XXXXXX); \
	{ sha256sum $(1); printf '%s\n' "$(2)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth-tile synth-top synth-eco tile top bench unit views view-check signoff ci help
all: top

help:
	@echo "make synth-tile, synth-top            synthesis of each level"
	@echo "make tile-STAGE, top-STAGE            a layout stage: $(STAGES)"
	@echo "make bench, unit                       simulation benches and unit checks"
	@echo "make signoff-early-tile, -top          constraints and taps on the placed layout"
	@echo "make views                             hand-off views of both levels in build/views"
	@echo "make view-check                        the views against the routed layouts"
	@echo "make fairness-check                    the arbiter's worst grant wait in the stress runs (bound 48)"
	@echo "make eco-src                           the sources with the ECO's patches in build/eco/src"
	@echo "make synth-eco, bench-eco              synthesis and benches of the patched sources"
	@echo "make eco-STAGE, eco-spares, eco-repair, eco-finish the patched top's layout stages, spare cells, setup repair and finish stage"
	@echo "make equiv-eco-synth, equiv-eco        the ECO's netlists against the patched RTL"
	@echo "make base-check                        the rebuilt base against release 1.1's sums"
	@echo "make signoff                           sign-off of record: build, sign off and own checks"
	@echo "make ci                                all that CI runs"

# Patched sources of the ECO
# A copy of rtl/, tb/, tests/ and constraints/ with the ECO's patches applied, rebuilt whole when a patch or a source
# changes. The bench patch is optional until it is written; a patch that does not apply cleanly fails the copy.
ECO_SOURCE_DIR := $(BUILD)/eco/src
ECO_SOURCE := $(ECO_SOURCE_DIR)/inputs.sha256
ECO_PATCHES = eco/rtl.patch eco/rtl_returns.patch eco/rtl_stack.patch eco/constraints.patch eco/tb.patch
ECO_SOURCE_FILES = $(shell find rtl tb tests constraints -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

$(BUILD)/eco/src.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCE_FILES))

$(ECO_SOURCE): $(BUILD)/eco/src.sha256
	@rm -rf $(ECO_SOURCE_DIR)
	@mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb tests constraints $(ECO_SOURCE_DIR)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SOURCE_DIR) -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	cp $< $@

.PHONY: eco-src
eco-src: $(ECO_SOURCE)

# Synthesis
# $(1) is the short name of the level, $(2) its top module. The level's build folder, design file and the step that
# must come first (SYNTH_AFTER) go by the short name.
define synth_rules
$(LEVEL_DIR_$(1))/synth/$(2)/inputs.sha256: $(SYNTH_AFTER_$(1)) FORCE
	$$(call stamp,$(DESIGNS)/$(DESIGN_FILE_$(1)).json $$(call design_list,$(DESIGN_FILE_$(1)),files) $$(filter-out %_flow.sdc,$$(CONSTRAINTS)) tools/synth.tcl tools/tools.mk \
	    $$(MACRO_LIBS_$(1)),$$(SLOW_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_LEAK_PRICE) $$(SYNTH_EFFORT))

$(LEVEL_DIR_$(1))/$(2)/synth.v: $(LEVEL_DIR_$(1))/synth/$(2)/inputs.sha256
	@test -n "$$(call design_list,$(DESIGN_FILE_$(1)),files)" || { echo "$(DESIGNS)/$(DESIGN_FILE_$(1)).json lists no files"; exit 1; }
	@mkdir -p $(LEVEL_DIR_$(1))/synth/$(2) $(LEVEL_DIR_$(1))/$(2)
	@echo "synthesis of $(2)"
	SYNTH_TOP=$(2) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(LEVEL_DIR_$(1))/synth/$(2) SYNTH_SDC=constraints/$(2)_func.sdc \
	    SYNTH_FILES="$$(call design_list,$(DESIGN_FILE_$(1)),files)" SYNTH_INCLUDES="$$(call design_list,$(DESIGN_FILE_$(1)),inc)" \
	    SYNTH_RESETS="$$(RESETS_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_MACRO_LIBS="$$(MACRO_LIBS_$(1))" \
	    $$(SYNTH_RUN) 2>&1 | tee $(LEVEL_DIR_$(1))/synth/$(2)/synth.log

synth-$(1): $(LEVEL_DIR_$(1))/$(2)/synth.v
endef

BLACKBOXES_tile :=
MACRO_LIBS_tile :=
BLACKBOXES_top := rtu_tile
MACRO_LIBS_top = $(SRAM_LIB) $(shell ls $(BUILD)/rtu_tile/rtu_tile_ss.lib 2>/dev/null)
BLACKBOXES_eco := $(BLACKBOXES_top)
MACRO_LIBS_eco = $(MACRO_LIBS_top)
SYNTH_AFTER_eco = $(ECO_SOURCE)

$(eval $(call synth_rules,tile,rtu_tile))
$(eval $(call synth_rules,top,rtu))
$(eval $(call synth_rules,eco,rtu))

# Netlist figures
# Count cells, flops and thresholds, and refuse an SLVT share over the limit or a barred cell.
define netlist_figures
	@awk -v level=$(2) -v limit=$(SLVT_SHARE_MAX) ' \
	    match($$0, /^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM) /) { \
	        cell = $$1; cells++; vt = cell; sub(/.*_75t_/, "", vt); count[vt]++; \
	        if (cell ~ /^(DFF|SDF)/) flops++; \
	        if (cell ~ /^(DFFHQx4|DFFLQx4|DFFASRHQN|DHL|DLL)/) barred[cell]++ } \
	    END { \
	        if (!cells) { print level ": no standard cells found"; exit 1 } \
	        share = 100 * count["SL"] / cells; \
	        printf "%s: %d cells, %d flops, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %d%%)\n", \
	            level, cells, flops, count["R"], count["L"], count["SL"], share, limit; \
	        bad = 0; for (cell in barred) { print level ": barred cell " cell " used " barred[cell] " times"; bad = 1 } \
	        if (share > limit) { print level ": SLVT share over the limit"; bad = 1 } \
	        exit bad }' $(1)
endef

.PHONY: netlist-tile netlist-top netlist-eco
netlist-tile: $(BUILD)/rtu_tile/synth.v
	$(call netlist_figures,$<,rtu_tile)

netlist-top: $(BUILD)/rtu/synth.v
	$(call netlist_figures,$<,rtu)

netlist-eco: $(BUILD)/eco/rtu/synth.v
	$(call netlist_figures,$<,rtu)

# Equivalence of each netlist with the RTL
# $(1) is the short name, $(2) the target, $(3) the netlist's stage and $(4) the scan outputs to leave out. The
# final netlist's stitched chains drive scan_out, which the RTL ties low, so those ports leave both sides of its proof.
define equiv_rule
.PHONY: $(2)
$(2): $(LEVEL_DIR_$(1))/$(DESIGN_$(1))/$(3)
	EQUIV_TOP=$(DESIGN_$(1)) EQUIV_NETLIST=$(LEVEL_DIR_$(1))/$(DESIGN_$(1))/$(basename $(3)).v \
	    EQUIV_STAGES=$(LEVEL_DIR_$(1))/synth/$(DESIGN_$(1))/stages EQUIV_DIR=$(BUILD)/equiv/$(2) \
	    EQUIV_FILES="$$(call design_list,$(DESIGN_FILE_$(1)),files)" \
	    EQUIV_LIBS="$$(SLOW_LIBS) $$(MACRO_LIBS_$(1))" EQUIV_CLOCKS="$$(CLOCKS_$(1))" \
	    EQUIV_BLACKBOXES="$$(BLACKBOXES_$(1))" EQUIV_SCAN_OUTPUTS="$(4)" EQUIV_THREADS=$$(THREADS) $$(EQUIV_RUN)
endef

$(eval $(call equiv_rule,tile,equiv-tile,synth.v,))
$(eval $(call equiv_rule,top,equiv-top,synth.v,))
$(eval $(call equiv_rule,tile,equiv-final-tile,finish.odb,scan_out))
$(eval $(call equiv_rule,top,equiv-final-top,finish.odb,scan_out))
$(eval $(call equiv_rule,eco,equiv-eco-synth,synth.v,))
$(eval $(call equiv_rule,eco,equiv-eco,finish.odb,scan_out))

CLOCKS_tile := clk
CLOCKS_top := clk ring_clk
CLOCKS_eco := $(CLOCKS_top)

# Layout stages
# Each stage restarts from the database of the stage before. $(1) is the short name, $(2) the design, $(3) the
# stage and $(4) the file it starts from. The top's stages need the tile's views first, so that the top's netlist
# is built against the tile's timing view.
define stage_rules
$(STAGE_DIR_$(1))/$(3).sha256: $$(EXTRA_INPUTS_$(1)) $$(EXTRA_NEEDS_$(1)) $(4) FORCE
	$$(call stamp,$(4) flow/$(3).tcl $$(STAGE_INPUTS_$(3)) $$(FLOW_SHARED) $$(CONSTRAINTS_$(1)) tools/tools.mk $$(EXTRA_INPUTS_$(1)),$$(THREADS))

$(STAGE_DIR_$(1))/$(3).odb: $(STAGE_DIR_$(1))/$(3).sha256 | $$(TILE_LINK_$(1))
	@test -f flow/$(3).tcl || { echo "flow/$(3).tcl is missing"; exit 1; }
	@mkdir -p $(STAGE_DIR_$(1))/logs
	@echo "$(2): $(3)"
	DESIGN=$(2) BUILD_DIR=$(STAGE_DIR_$(1)) PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=$$(FLOW_SDC_$(1)) \
	    $$(PNR) -log $(STAGE_DIR_$(1))/logs/$(3).log flow/$(3).tcl
	@test -f $$@ || { echo "flow/$(3).tcl wrote no $$@"; exit 1; }

.PHONY: $(1)-$(3)
$(1)-$(3): $(STAGE_DIR_$(1))/$(3).odb
endef

# Folder, constraints and extra inputs of each level's stages
# The patched top's stages run in a folder of their own, since its finish stage starts from the spare cells'
# database in the level's folder. They read the patched copy of the constraints, and need the copy made first
# without taking its stamp as an input, so that a change of the benches alone lays nothing out again.
STAGE_DIR_tile := $(BUILD)/rtu_tile
STAGE_DIR_top := $(BUILD)/rtu
STAGE_DIR_eco := $(BUILD)/eco/layout/rtu
CONSTRAINTS_tile = $(CONSTRAINTS)
CONSTRAINTS_top = $(CONSTRAINTS)
CONSTRAINTS_eco = $(patsubst constraints/%,$(ECO_SOURCE_DIR)/constraints/%,$(CONSTRAINTS))
FLOW_SDC_tile := constraints/rtu_tile_flow.sdc
FLOW_SDC_top := constraints/rtu_flow.sdc
FLOW_SDC_eco := $(ECO_SOURCE_DIR)/constraints/rtu_flow.sdc
EXTRA_INPUTS_tile :=
EXTRA_INPUTS_top = $(TILE_VIEWS)
EXTRA_INPUTS_eco = $(TILE_VIEWS)
EXTRA_NEEDS_eco = $(ECO_SOURCE)
TILE_LINK_eco := $(BUILD)/eco/layout/rtu_tile

# Stage before each stage
PRIOR_scan_swap := floorplan
PRIOR_pdn := scan_swap
PRIOR_place := pdn
PRIOR_scan_stitch := place
PRIOR_cts := scan_stitch
PRIOR_route := cts
PRIOR_eco := route
PRIOR_finish := eco
start_file = $(if $(PRIOR_$(1)),$(PRIOR_$(1)).odb,synth.v)

$(foreach stage,$(STAGES),\
    $(eval $(call stage_rules,tile,rtu_tile,$(stage),$(BUILD)/rtu_tile/$(call start_file,$(stage))))\
    $(eval $(call stage_rules,top,rtu,$(stage),$(BUILD)/rtu/$(call start_file,$(stage)))))
$(foreach stage,$(filter-out finish,$(STAGES)),\
    $(eval $(call stage_rules,eco,rtu,$(stage),$(STAGE_DIR_eco)/$(call start_file,$(stage)))))

$(TILE_VIEWS): $(BUILD)/rtu_tile/finish.odb
	@test -f $@ || { echo "the tile's finish stage wrote no $@"; exit 1; }

tile: tile-finish
top: top-finish

# Patched top
# The patched sources are laid out by the same stages as release 1.1's top, up to the last repair. The spare cells
# are then placed on that database, its setup is repaired by threshold voltage against wires extracted as sign-off
# extracts them, and the finish stage runs on the result in the level's own folder. Every stage takes the tile's
# views from beside its build folder, so both folders get a link to the tile's.
ECO_DIR := $(BUILD)/eco/rtu
SPARES_SCRIPT := eco/spares.tcl
REPAIR_SCRIPTS := eco/parasitics.tcl eco/repair.tcl

$(BUILD)/eco/rtu_tile:
	@mkdir -p $(@D)
	ln -sfn ../rtu_tile $@

$(TILE_LINK_eco):
	@mkdir -p $(@D)
	ln -sfn ../../rtu_tile $@

$(STAGE_DIR_eco)/synth.v: $(ECO_DIR)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/spares.sha256: $(STAGE_DIR_eco)/eco.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(STAGE_DIR_eco)/eco.odb $(SPARES_SCRIPT) eco/settings.tcl $(FLOW_SHARED) $(CONSTRAINTS_eco) \
	    tools/tools.mk $(TILE_VIEWS),$(THREADS))

$(ECO_DIR)/spares.odb: $(ECO_DIR)/spares.sha256 | $(BUILD)/eco/rtu_tile
	@mkdir -p $(ECO_DIR)/logs
	@echo "rtu: spare cells"
	DESIGN=rtu BUILD_DIR=$(ECO_DIR) LAYOUT_DB=$(STAGE_DIR_eco)/eco.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	    SDC_FILE=$(FLOW_SDC_eco) $(PNR) -log $(ECO_DIR)/logs/spares.log $(SPARES_SCRIPT)
	@test -f $@ || { echo "$(SPARES_SCRIPT) wrote no $@"; exit 1; }
	cp $(STAGE_DIR_eco)/scan_chains.json $(ECO_DIR)/scan_chains.json

# The router's own extraction leaves out the vias' resistance, which puts the clock tree's mean arrival, and so the
# ports' reference register, 15 ps early against sign-off's (run 25). OpenROAD extracts the DEF for the repair.
$(ECO_DIR)/eco.sha256: $(ECO_DIR)/spares.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(ECO_DIR)/spares.odb $(ECO_DIR)/spares.def $(REPAIR_SCRIPTS) eco/settings.tcl $(FLOW_SHARED) \
	    $(CONSTRAINTS_eco) tools/tools.mk $(TILE_VIEWS),$(THREADS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sha256 | $(BUILD)/eco/rtu_tile
	@mkdir -p $(ECO_DIR)/logs
	@echo "rtu: parasitics for the repair"
	DESIGN=rtu BUILD_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$(ECO_DIR)/spares.def \
	    SPEF_OUT=$(ECO_DIR)/spares.spef openroad -exit -no_splash -threads $(THREADS) eco/parasitics.tcl \
	    > $(ECO_DIR)/logs/parasitics.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/parasitics.log; exit 1; }
	@test -f $(ECO_DIR)/spares.spef || { echo "eco/parasitics.tcl wrote no $(ECO_DIR)/spares.spef"; exit 1; }
	@echo "rtu: setup repair"
	DESIGN=rtu BUILD_DIR=$(ECO_DIR) LAYOUT_DB=$(ECO_DIR)/spares.odb SPEF=$(ECO_DIR)/spares.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FLOW_SDC_eco) $(PNR) -log $(ECO_DIR)/logs/repair.log eco/repair.tcl
	@test -f $@ || { echo "eco/repair.tcl wrote no $@"; exit 1; }

$(ECO_DIR)/finish.sha256: $(ECO_DIR)/eco.odb $(TILE_VIEWS) FORCE
	$(call stamp,$(ECO_DIR)/eco.odb $(ECO_DIR)/scan_chains.json flow/finish.tcl $(STAGE_INPUTS_finish) $(FLOW_SHARED) \
	    $(CONSTRAINTS_eco) tools/tools.mk $(TILE_VIEWS),$(THREADS))

$(ECO_DIR)/finish.odb: $(ECO_DIR)/finish.sha256 | $(BUILD)/eco/rtu_tile
	@mkdir -p $(ECO_DIR)/logs
	@echo "rtu: finish of the patched top"
	DESIGN=rtu BUILD_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FLOW_SDC_eco) \
	    $(PNR) -log $(ECO_DIR)/logs/finish.log flow/finish.tcl
	@test -f $@ || { echo "flow/finish.tcl wrote no $@"; exit 1; }

.PHONY: eco-spares eco-repair eco-finish
eco-spares: $(ECO_DIR)/spares.odb
eco-repair: $(ECO_DIR)/eco.odb
eco-finish: $(ECO_DIR)/finish.odb

# Databases as DEF
$(BUILD)/%.def: $(BUILD)/%.odb
	DB_IN=$< DEF_OUT=$@ $(PNR_DEF)

# Early sign-off
# Constraints and taps of a level on its placed layout, or on its netlist with EARLY_STAGE=synth.
early_database = $(BUILD)/$(1)/$(if $(filter synth,$(EARLY_STAGE)),synth.v,$(EARLY_STAGE).def)

.PHONY: signoff-early-tile signoff-early-top signoff-early-eco
signoff-early-tile: $(call early_database,rtu_tile) $(ECO_SOURCE)
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_tile.toml --early $< --out $(BUILD)/signoff/rtu_tile.early

signoff-early-top: $(call early_database,rtu)
	$(SIGNOFF) run -j $(THREADS) signoff/rtu.toml --early $< --out $(BUILD)/signoff/rtu.early

signoff-early-eco: $(call early_database,eco/layout/rtu)
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_eco.toml --early $< --out $(BUILD)/signoff/rtu_eco.early

# Macros and supplies of the placed layout
.PHONY: signoff-placed-tile signoff-placed-top signoff-placed-eco
signoff-placed-tile: $(BUILD)/rtu_tile/$(EARLY_STAGE).def
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_tile.toml --only macros,grid -D layout=$(EARLY_STAGE) --out $(BUILD)/signoff/rtu_tile.placed

signoff-placed-top: $(BUILD)/rtu/$(EARLY_STAGE).def
	$(SIGNOFF) run -j $(THREADS) signoff/rtu.toml --only macros,grid -D layout=$(EARLY_STAGE) --out $(BUILD)/signoff/rtu.placed

signoff-placed-eco: $(STAGE_DIR_eco)/$(EARLY_STAGE).def
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_eco.toml --only macros,grid -D layout=layout/rtu/$(EARLY_STAGE) \
	    --out $(BUILD)/signoff/rtu_eco.placed

# Floorplan and scan targets of the placed layout
.PHONY: floorplan-check-tile floorplan-check-top floorplan-check-eco
floorplan-check-tile: $(BUILD)/rtu_tile/$(EARLY_STAGE).def
	DESIGN=rtu_tile BUILD_DIR=$(BUILD)/rtu_tile openroad -exit -no_splash scripts/floorplan_check.tcl

floorplan-check-top: $(BUILD)/rtu/$(EARLY_STAGE).def
	DESIGN=rtu BUILD_DIR=$(BUILD)/rtu openroad -exit -no_splash scripts/floorplan_check.tcl

floorplan-check-eco: $(STAGE_DIR_eco)/$(EARLY_STAGE).def
	DESIGN=rtu BUILD_DIR=$(STAGE_DIR_eco) openroad -exit -no_splash scripts/floorplan_check.tcl

# Routed layout against the pending list
.PHONY: route-check-tile route-check-top route-check-eco
route-check-tile: $(BUILD)/rtu_tile/eco.odb
	python3 scripts/route_check.py rtu_tile $(BUILD)/rtu_tile/reports eco signoff/pending

route-check-top: $(BUILD)/rtu/eco.odb
	python3 scripts/route_check.py rtu $(BUILD)/rtu/reports eco signoff/pending

route-check-eco: $(STAGE_DIR_eco)/eco.odb
	python3 scripts/route_check.py rtu $(STAGE_DIR_eco)/reports eco signoff/pending

# Scan shift and four-state reset simulations of the final netlists
NETLIST_BUILD ?= $(BUILD)/netlist
NETLIST_SIMS := scan-shift-tile scan-shift-top reset-known-tile reset-known-top
.PHONY: $(NETLIST_SIMS)
$(NETLIST_SIMS):
	RTU_NETLIST_INPUTS=$(BUILD) RTU_NETLIST_BUILD=$(NETLIST_BUILD) bash tests/netlist/run.sh $@

# Flat timing of the top with its tiles, flop skew, SLVT share and the routed floorplan
FLAT_TIMING_OUT ?= $(BUILD)/rtu/reports
LIBS_ss = $(SLOW_LIBS)
LIBS_ff = $(FAST_LIBS)
.PHONY: flat-timing-ss flat-timing-ff cell-mix routed-check
flat-timing-ss flat-timing-ff: flat-timing-%: $(BUILD)/rtu/finish.odb $(BUILD)/rtu_tile/finish.odb
	CORNER=$* OUT=$(FLAT_TIMING_OUT) LIBERTY="$(LIBS_$*) $(SRAM_LIB)" \
	    TOP_NETLIST=$(BUILD)/rtu/finish.v TILE_NETLIST=$(BUILD)/rtu_tile/finish.v \
	    TOP_SPEF=$(BUILD)/rtu/finish.spef TILE_SPEF=$(BUILD)/rtu_tile/finish.spef \
	    $(PNR) scripts/flat_timing.tcl

cell-mix: $(BUILD)/rtu_tile/finish.odb $(BUILD)/rtu/finish.odb
	python3 scripts/cell_mix.py --limit $(SLVT_SHARE_MAX) $(BUILD)/rtu_tile/finish.v $(BUILD)/rtu/finish.v

routed-check: $(BUILD)/rtu_tile/finish.def $(BUILD)/rtu/finish.def
	DESIGN=rtu_tile BUILD_DIR=$(BUILD)/rtu_tile STAGE=finish openroad -exit -no_splash scripts/floorplan_check.tcl
	DESIGN=rtu BUILD_DIR=$(BUILD)/rtu STAGE=finish openroad -exit -no_splash scripts/floorplan_check.tcl

# Each kit cell once in each level's stream
.PHONY: gds-cells
gds-cells: $(BUILD)/rtu_tile/finish.odb $(BUILD)/rtu/finish.odb
	$(or $(PYTHON_EXE),python3) scripts/gds_cells_check.py $(BUILD)/rtu_tile/finish.gds
	$(or $(PYTHON_EXE),python3) scripts/gds_cells_check.py $(BUILD)/rtu/finish.gds

# Own checks of the ECO's top
# The same checks as on release 1.1's top, on the ECO's routed top beside the tile.
ECO_NETLIST_SIMS := scan-shift-top-eco reset-known-top-eco
.PHONY: $(ECO_NETLIST_SIMS) flat-timing-ss-eco flat-timing-ff-eco cell-mix-eco routed-check-eco gds-cells-eco
$(ECO_NETLIST_SIMS): %-eco: | $(BUILD)/eco/rtu_tile
	RTU_NETLIST_INPUTS=$(BUILD)/eco RTU_NETLIST_BUILD=$(NETLIST_BUILD)/eco bash tests/netlist/run.sh $*

flat-timing-ss-eco flat-timing-ff-eco: flat-timing-%-eco: $(ECO_DIR)/finish.odb $(BUILD)/rtu_tile/finish.odb
	CORNER=$* OUT=$(ECO_DIR)/reports LIBERTY="$(LIBS_$*) $(SRAM_LIB)" \
	    TOP_NETLIST=$(ECO_DIR)/finish.v TILE_NETLIST=$(BUILD)/rtu_tile/finish.v \
	    TOP_SPEF=$(ECO_DIR)/finish.spef TILE_SPEF=$(BUILD)/rtu_tile/finish.spef \
	    $(PNR) scripts/flat_timing.tcl

cell-mix-eco: $(BUILD)/rtu_tile/finish.odb $(ECO_DIR)/finish.odb
	python3 scripts/cell_mix.py --limit $(SLVT_SHARE_MAX) $(BUILD)/rtu_tile/finish.v $(ECO_DIR)/finish.v

routed-check-eco: $(BUILD)/rtu_tile/finish.def $(ECO_DIR)/finish.def | $(BUILD)/eco/rtu_tile
	DESIGN=rtu_tile BUILD_DIR=$(BUILD)/rtu_tile STAGE=finish openroad -exit -no_splash scripts/floorplan_check.tcl
	DESIGN=rtu BUILD_DIR=$(ECO_DIR) STAGE=finish SPARES=$(ECO_DIR)/reports/eco_spares.txt \
	    openroad -exit -no_splash scripts/floorplan_check.tcl

gds-cells-eco: $(BUILD)/rtu_tile/finish.odb $(ECO_DIR)/finish.odb
	$(or $(PYTHON_EXE),python3) scripts/gds_cells_check.py $(BUILD)/rtu_tile/finish.gds
	$(or $(PYTHON_EXE),python3) scripts/gds_cells_check.py $(ECO_DIR)/finish.gds

# Scan enable in the shift mode
# Setup and hold of scan_en at every pin that its tree reaches, in the shift mode of the patched constraints: the
# tile alone, the ECO's top with the tiles by their timing views as sign-off times it, and the ECO's top flat with
# the tiles' netlist and parasitics. Only the flat run reaches the tiles' flops for setup, since the tile's view has
# no setup arc on scan_en.
SCAN_ENABLE_OUT ?= $(BUILD)/scan_enable
SCAN_ENABLE_RUN = $(PNR) scripts/scan_enable_timing.tcl
.PHONY: scan-enable-ss-tile scan-enable-ff-tile scan-enable-ss-eco scan-enable-ff-eco
.PHONY: scan-enable-ss-flat scan-enable-ff-flat
scan-enable-ss-tile scan-enable-ff-tile: scan-enable-%-tile: $(BUILD)/rtu_tile/finish.odb $(ECO_SOURCE)
	DESIGN=rtu_tile CORNER=$* OUT=$(SCAN_ENABLE_OUT)/rtu_tile LIBERTY="$(LIBS_$*)" \
	    NETLIST=$(BUILD)/rtu_tile/finish.v SPEF=$(BUILD)/rtu_tile/finish.spef \
	    SDC=$(ECO_SOURCE_DIR)/constraints/rtu_tile_shift.sdc $(SCAN_ENABLE_RUN)

scan-enable-ss-eco scan-enable-ff-eco: scan-enable-%-eco: $(ECO_DIR)/finish.odb $(TILE_LIBS) $(ECO_SOURCE)
	DESIGN=rtu CORNER=$* OUT=$(SCAN_ENABLE_OUT)/rtu LIBERTY="$(LIBS_$*) $(SRAM_LIB) $(BUILD)/rtu_tile/rtu_tile_$*.lib" \
	    NETLIST=$(ECO_DIR)/finish.v SPEF=$(ECO_DIR)/finish.spef \
	    SDC=$(ECO_SOURCE_DIR)/constraints/rtu_shift.sdc $(SCAN_ENABLE_RUN)

scan-enable-ss-flat scan-enable-ff-flat: scan-enable-%-flat: $(ECO_DIR)/finish.odb $(BUILD)/rtu_tile/finish.odb $(ECO_SOURCE)
	DESIGN=rtu CORNER=$* OUT=$(SCAN_ENABLE_OUT)/rtu_flat LIBERTY="$(LIBS_$*) $(SRAM_LIB)" \
	    NETLIST=$(ECO_DIR)/finish.v SPEF=$(ECO_DIR)/finish.spef \
	    TILE_NETLIST=$(BUILD)/rtu_tile/finish.v TILE_SPEF=$(BUILD)/rtu_tile/finish.spef \
	    SDC=$(ECO_SOURCE_DIR)/constraints/rtu_shift.sdc $(SCAN_ENABLE_RUN)

# Spare cells of the ECO top
# Every set whole, and every point of the top's control regions within the plan's reach of a set, by Manhattan
# distance: the west strip, the east strip, the north strip over the tile array (core control and the ring), and the
# fetch arbiter's corner of the west strip.
SPARE_KINDS := INVx2_ASAP7_75t_R=2,INVx4_ASAP7_75t_R=1,BUFx4_ASAP7_75t_R=2,NAND2x1_ASAP7_75t_R=2,NOR2x1_ASAP7_75t_R=2,$\
    AOI22x1_ASAP7_75t_R=1,AOI21x1_ASAP7_75t_R=1,SDFHx1_ASAP7_75t_R=2,TIELOx1_ASAP7_75t_R=1
SPARE_REGIONS := --region west_strip 0 0 60 602.64 --region east_strip 316 0 375.84 602.64 \
    --region north_strip 60 587 316 602.64 --region arbiter 0 241 31 323
.PHONY: spare-check-eco
spare-check-eco: $(ECO_DIR)/spares.odb
	python3 scripts/spare_check.py $(ECO_DIR)/reports/eco_spares.txt --kinds $(SPARE_KINDS) --reach 100 $(SPARE_REGIONS)

# Fairness of the fetch arbiter
# The specification bounds a pending slot's wait at 48 grant cycles. The wait is counted inside the arbiter, which
# no port shows, so the sign-off limits carry no goal on it; this check runs tb/run.sh's probe build of the two
# benches that hold the stress runs and reads their FIGURE grant_wait_max against the bound. It fails on a failed
# build or run, a missing figure, a line it cannot read or a time-out (tests/unit/fairness_check).
FAIRNESS_MAX ?= 48
.PHONY: fairness-check
fairness-check:
	RTU_BENCH_THREADS=$(THREADS) python3 scripts/fairness_check.py --max $(FAIRNESS_MAX) --build $(BUILD)/fairness \
	    --log $(BUILD)/fairness/run.log

# Run the patched benches from inside their copy, so that tb/run.sh takes the patched RTL.
.PHONY: fairness-check-eco
fairness-check-eco: $(ECO_SOURCE)
	RTU_BENCH_THREADS=$(THREADS) python3 scripts/fairness_check.py --max $(FAIRNESS_MAX) --root $(ECO_SOURCE_DIR) \
	    --build $(BUILD)/eco/fairness --log $(BUILD)/eco/fairness/run.log

# Power breakdown
# A level's power by unit and class from its sign-off folder, with the activity of sign-off's power check, into
# build/power/LEVEL_CORNER. At TT the total must match sign-off's figure within 0.5%. SIGNOFF_DIR names another
# sign-off folder; at SS and FF the top needs the tile's figure at that corner in TILE_MW.
LEVEL ?= tile
CORNER ?= TT
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --level $(LEVEL) --corner $(CORNER) \
	    --signoff $(or $(SIGNOFF_DIR),$(BUILD)/signoff/$(DESIGN_$(LEVEL))) --out $(BUILD)/power/$(LEVEL)_$(CORNER) \
	    --tile-report $(BUILD)/signoff/rtu_tile/report.json --tile-views $(BUILD)/rtu_tile --lib-dir $(LIB_DIR) \
	    $(if $(TILE_MW),--tile-mw $(TILE_MW))

# Floorplan picture of the routed top for the README
FLOORPLAN_PICTURE := doc/images/rtu_floorplan.png
.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/rtu/finish.def $(TILE_LEF)
	python3 scripts/floorplan_picture.py --def $(BUILD)/rtu/finish.def --lef $(TILE_LEF) --lef $(SRAM_LEF) \
	    $(foreach vt,R L SL,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $(FLOORPLAN_PICTURE)

# Floorplan picture of release 1.2's routed top for the README
ECO_PICTURE := doc/images/rtu_eco.png
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/finish.def $(TILE_LEF)
	python3 scripts/floorplan_picture.py --def $(ECO_DIR)/finish.def --lef $(TILE_LEF) --lef $(SRAM_LEF) \
	    $(foreach vt,R L SL,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $(ECO_PICTURE)

# Configuration, lock, design and bench
.PHONY: validate-tile validate-top validate-eco function-tile function-top function-eco
validate-tile:
	$(SIGNOFF) validate signoff/rtu_tile.toml

validate-top:
	$(SIGNOFF) validate signoff/rtu.toml

validate-eco:
	$(SIGNOFF) validate signoff/rtu_eco.toml

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-tile:
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_tile.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/rtu_tile.function

function-top:
	$(SIGNOFF) run -j $(THREADS) signoff/rtu.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/rtu.function

function-eco: $(ECO_SOURCE)
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/rtu_eco.function

# Hand-off views
# Each level's views come from its final routed database: the stream, netlists and parasitics of the finish stage,
# an abstract and a timing view for each corner, each corner in a session of its own, the constraints of each mode
# and the scan chains. $(1) is the short name, $(2) the design and $(3) what views.py needs besides. The tile's
# abstract and timing views must be those that the top was built with. The tile and release 1.2's top hand off the
# modes' constraints of the ECO's patched copy, and release 1.1's top its own.
VIEWS := $(BUILD)/views
VIEWS_tile := $(VIEWS)
VIEWS_top := $(VIEWS)
VIEWS_eco := $(BUILD)/eco/views
VIEW_SDC_DIR_tile := $(ECO_SOURCE_DIR)/constraints
VIEW_SDC_DIR_top := constraints
VIEW_SDC_DIR_eco := $(ECO_SOURCE_DIR)/constraints
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/abstract.tcl flow/common.tcl scripts/views.tcl scripts/views.py

define view_rules
$(VIEWS_$(1))/$(2)/MANIFEST: $(LEVEL_DIR_$(1))/$(2)/finish.odb $(LEVEL_DIR_$(1))/$(2)/finish.def $(VIEW_SCRIPTS) $$(CONSTRAINTS) flow/settings/$(2).tcl \
    $(if $(filter-out constraints,$(VIEW_SDC_DIR_$(1))),$(ECO_SOURCE))
	@rm -rf $(VIEWS_$(1))/$(2)
	@mkdir -p $(VIEWS_$(1))/$(2)/logs
	$(foreach corner,$(VIEW_CORNERS),@echo "$(2): abstract and timing view at $(corner)"
	@DESIGN=$(2) BUILD_DIR=$(LEVEL_DIR_$(1))/$(2) PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=constraints/$(2)_flow.sdc \
	    ABSTRACT_SOURCE=finish ABSTRACT_CORNER=$(corner) ABSTRACT_DIR=$(VIEWS_$(1))/$(2) \
	    $$(PNR) -log $(VIEWS_$(1))/$(2)/logs/abstract_$(corner).log flow/abstract.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS_$(1))/$(2)/logs/abstract_$(corner).log; exit 1; }
	)
	$(foreach mode,$(VIEW_MODES),@echo "$(2): $(mode) constraints"
	@DESIGN=$(2) BUILD_DIR=$(LEVEL_DIR_$(1))/$(2) PLATFORM_DIR=$$(PLATFORM_DIR) MODE=$(mode) SDC_DIR=$(VIEW_SDC_DIR_$(1)) \
	    OUT=$(VIEWS_$(1))/$(2)/$(2)_$(mode).sdc \
	    $$(PNR) -log $(VIEWS_$(1))/$(2)/logs/constraints_$(mode).log scripts/views.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS_$(1))/$(2)/logs/constraints_$(mode).log; exit 1; }
	)
	python3 scripts/views.py --design $(2) --build $(LEVEL_DIR_$(1))/$(2) --out $(VIEWS_$(1))/$(2) \
	    --rules $$(PLATFORM_DIR)/rcx_patterns.rules $(3)

.PHONY: views-$(1)
views-$(1): $(VIEWS_$(1))/$(2)/MANIFEST
endef

$(eval $(call view_rules,tile,rtu_tile,--read-by-parent $(BUILD)/rtu_tile))
$(eval $(call view_rules,top,rtu,--block rtu_tile=$(BUILD)/rtu_tile --empty fakeram_256x64))
$(eval $(call view_rules,eco,rtu,--block rtu_tile=$(BUILD)/rtu_tile --empty fakeram_256x64))

views: views-tile views-top

# View check
# Each level's timing views against its routed netlist and parasitics at the same corner, and its abstract
# against its DEF. $(1) is the target, $(2) the levels' short names and $(3) the output folder.
define view_check_rule
.PHONY: $(1)
$(1): $(foreach level,$(2),$(VIEWS_$(level))/$(DESIGN_$(level))/MANIFEST $(LEVEL_DIR_$(level))/$(DESIGN_$(level))/finish.def)
	@rm -rf $(3)
	@mkdir -p $(3)
	@status=0; \
	for level in $(foreach level,$(2),$(DESIGN_$(level)):$(LEVEL_DIR_$(level)):$(VIEWS_$(level))); do \
	    IFS=: read -r design folder views <<< "$$$$level"; \
	    for corner in $(VIEW_CORNERS); do \
	        echo "view_check: timing $$$$design at $$$$corner on the routed netlist"; \
	        DESIGN=$$$$design BUILD_DIR=$$$$folder/$$$$design PLATFORM_DIR=$$(PLATFORM_DIR) CORNER=$$$$corner \
	            OUT=$(3)/$$$${design}_$$$$corner.tsv $$(PNR) -log $(3)/$$$${design}_$$$$corner.log \
	            scripts/view_check.tcl > /dev/null || { tail -n 10 $(3)/$$$${design}_$$$$corner.log; status=1; }; \
	    done; \
	    python3 scripts/view_check.py --design $$$$design --views $$$$views/$$$$design --timing $(3) \
	        --def $$$$folder/$$$$design/finish.def | tee $(3)/$$$$design.rpt || status=1; \
	done; \
	exit $$$$status
endef

VIEW_CHECK := $(BUILD)/view_check

$(eval $(call view_check_rule,view-check,tile top,$(VIEW_CHECK)))
$(eval $(call view_check_rule,view-check-eco,tile eco,$(BUILD)/eco/view_check))

$(VIEWS_eco)/rtu/MANIFEST: | $(BUILD)/eco/rtu_tile

# Release 1.1's build
# The rebuilt base must equal the release's files, whose sums eco/base_1_1.sha256 lists as sha256sum prints them
# from the project's root. A file that is missing, unlisted or different fails the check.
BASE_SUMS := eco/base_1_1.sha256
BASE_FILES := rtu_tile/synth.v rtu_tile/finish.v rtu_tile/finish.def rtu/synth.v rtu/finish.v rtu/finish.def

.PHONY: base-check
base-check:
	@test -f $(BASE_SUMS) || { echo "base-check: $(BASE_SUMS) is missing"; exit 1; }
	@failed=0; \
	for file in $(BASE_FILES); do \
	    expected=$$(awk -v path=build/$$file '{ sub(/^\*/, "", $$2) } $$2 == path { print $$1 }' $(BASE_SUMS)); \
	    if [ -z "$$expected" ]; then \
	        echo "FAIL build/$$file: not listed in $(BASE_SUMS)"; failed=$$((failed + 1)); \
	    elif [ ! -f $(BUILD)/$$file ]; then \
	        echo "FAIL build/$$file: missing"; failed=$$((failed + 1)); \
	    elif [ "$$(sha256sum < $(BUILD)/$$file | cut -d ' ' -f 1)" != "$$expected" ]; then \
	        echo "FAIL build/$$file: differs from release 1.1"; failed=$$((failed + 1)); \
	    else \
	        echo "PASS build/$$file"; \
	    fi; \
	done; \
	echo "base-check: $$(( $(words $(BASE_FILES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off
# The sign-off of record of release 1.2. Release 1.1's tile and top are built to GDS and the ECO is applied to the
# top, the sign-off command runs whole on each configuration of SIGNOFF_CONFIGS (the tile first, since the top's
# levels check reads the tile's run), and then the own checks. Each part runs even if another has failed, unless it
# needs a build that failed; the target fails if any part fails, and a configuration passes only on SIGNOFF PASS.
# SIGNOFF_ARGS goes to every run of the command (SIGNOFF_ARGS=--release). Release 1.1's top is built but not signed
# off again; SIGNOFF_CONFIGS="rtu_tile rtu rtu_eco" puts its run back.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_CONFIGS ?= rtu_tile rtu_eco
SIGNOFF_BUILD_rtu_tile := build-tile
SIGNOFF_BUILD_rtu := build-top
SIGNOFF_BUILD_rtu_eco := build-eco
OWN_CHECKS := base-check:build-top flat-timing-ss-eco:build-eco flat-timing-ff-eco:build-eco cell-mix-eco:build-eco \
    routed-check-eco:build-eco scan-shift-tile:build-tile scan-shift-top-eco:build-eco reset-known-tile:build-tile \
    reset-known-top-eco:build-eco equiv-final-tile:build-tile equiv-eco-synth:build-eco equiv-eco:build-eco \
    views-tile:build-tile views-eco:build-eco view-check-eco:views-eco fairness-check-eco: gds-cells-eco:build-eco \
    spare-check-eco:build-eco scan-enable-ss-flat:build-eco scan-enable-ff-flat:build-eco

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@failures=""; \
	part() { \
	    name=$$1; need=$$2; shift 2; log=$(SIGNOFF_LOGS)/$$name.log; \
	    if [ -n "$$need" ] && [[ " $$failures " == *" $$need "* ]]; then \
	        echo "part $$name: failed, not run because $$need failed"; failures="$$failures $$name"; return 0; \
	    fi; \
	    echo "part $$name: running"; start=$$SECONDS; \
	    if "$$@" > $$log 2>&1; then \
	        echo "part $$name: passed in $$((SECONDS - start)) s"; \
	    else \
	        echo "part $$name: failed in $$((SECONDS - start)) s, last lines of $$log:"; \
	        tail -n 15 $$log | sed 's/^/    /'; failures="$$failures $$name"; \
	    fi; \
	}; \
	sign_off() { \
	    $(SIGNOFF) run -j $(THREADS) signoff/$$1.toml --out $(BUILD)/signoff/$$1 $(SIGNOFF_ARGS) \
	        && [[ "$$(tail -n 1 $(SIGNOFF_LOGS)/signoff-$$1.log)" == "SIGNOFF PASS"* ]]; \
	}; \
	part build-tile "" $(MAKE) --no-print-directory $(BUILD)/rtu_tile/finish.def $(ECO_SOURCE); \
	part build-top build-tile $(MAKE) --no-print-directory $(BUILD)/rtu/finish.def; \
	part build-eco build-top $(MAKE) --no-print-directory $(ECO_DIR)/finish.def; \
	$(foreach config,$(SIGNOFF_CONFIGS),part signoff-$(config) $(SIGNOFF_BUILD_$(config)) sign_off $(config); )\
	passed=0; failed=0; missed=""; \
	for entry in $(OWN_CHECKS); do \
	    check=$${entry%%:*}; \
	    part $$check "$${entry#*:}" $(MAKE) --no-print-directory $$check; \
	    if [[ " $$failures " == *" $$check "* ]]; then failed=$$((failed + 1)); missed="$$missed, $$check"; \
	    else passed=$$((passed + 1)); fi; \
	done; \
	{ \
	    for config in $(SIGNOFF_CONFIGS); do \
	        if [ -f $(SIGNOFF_LOGS)/signoff-$$config.log ]; then \
	            tail -n 1 $(SIGNOFF_LOGS)/signoff-$$config.log; \
	        else \
	            echo "$$config: not signed off, its build failed"; \
	        fi; \
	    done; \
	    for build in build-tile build-top build-eco; do \
	        [[ " $$failures " != *" $$build "* ]] || echo "$$build: failed"; \
	    done; \
	    echo "own checks: $$passed passed, $$failed failed$${missed:+: $${missed#, }}"; \
	} | tee $(SIGNOFF_LOGS)/summary.txt; \
	[ -z "$$failures" ]

# Benches and unit checks
UNIT_CHECKS := $(patsubst tests/unit/%/run.sh,unit-%,$(wildcard tests/unit/*/run.sh))

bench:
	@test -f tb/run.sh || { echo "tb/run.sh is missing"; exit 1; }
	bash tb/run.sh

# Run the patched copy's benches, which take the copy's RTL and cases.
.PHONY: bench-eco
bench-eco: $(ECO_SOURCE)
	cd $(ECO_SOURCE_DIR) && RTU_BENCH_BUILD=$(abspath $(BUILD))/eco/bench bash tb/run.sh

unit: $(UNIT_CHECKS)
	@test -n "$(UNIT_CHECKS)" || { echo "no unit checks under tests/unit"; exit 1; }

unit-%: FORCE
	RTU_BUILD=$(abspath $(BUILD))/unit bash tests/unit/$*/run.sh

# Checks that CI runs
# Each check is NAME or NAME:NEEDED, where NEEDED is a check that must have passed first; a check whose need
# failed is counted as failed without running. The checks run in lanes side by side, each lane in its order. A
# check whose need is in another lane waits for it, and fails if every other lane ends without running it. A lane
# that stops early counts one failure more, so that no lane waits on it for ever. The function lanes run on four
# threads. The layout lanes run on THREADS, because every layout stage's stamp holds the thread count, and a lane
# on another count would lay the design out again.
# The fairness checks build their two benches again, so they run in lanes of their own beside the benches.
CI_LANES := function function-eco bench bench-eco fairness fairness-eco layout layout-eco checks eco-checks
CI_FUNCTION_LANES := function function-eco bench bench-eco fairness fairness-eco

CI_CHECKS_function = validate-tile validate-top validate-eco function-tile function-top $(UNIT_CHECKS)
CI_CHECKS_function-eco = function-eco:eco-src
CI_CHECKS_bench = bench
CI_CHECKS_bench-eco = bench-eco:eco-src
CI_CHECKS_fairness = fairness-check
CI_CHECKS_fairness-eco = fairness-check-eco:eco-src

# Layout flow
# Both tops' synthesis reads the tile's timing view, so it must follow the tile's finish stage. The patched top is
# laid out in a lane of its own beside release 1.1's, and its lane makes the patched sources first for every lane.
CI_CHECKS_layout = synth-tile tile-floorplan:synth-tile $(call chain,tile) \
    synth-top:tile-finish top-floorplan:synth-top $(call chain,top)
CI_CHECKS_layout-eco = eco-src synth-eco:tile-finish eco-floorplan:synth-eco \
    $(filter-out eco-finish:%,$(call chain,eco)) eco-spares:eco-eco eco-repair:eco-spares eco-finish:eco-repair

# Checks of the base levels
CI_CHECKS_checks = netlist-tile:synth-tile equiv-tile:synth-tile \
    signoff-early-tile:tile-finish signoff-placed-tile:tile-finish floorplan-check-tile:tile-finish \
    route-check-tile:tile-finish equiv-final-tile:tile-finish \
    netlist-top:synth-top equiv-top:synth-top \
    signoff-placed-top:top-finish floorplan-check-top:top-finish route-check-top:top-finish \
    equiv-final-top:top-finish routed-check:top-finish cell-mix:top-finish \
    flat-timing-ss:top-finish flat-timing-ff:top-finish $(NETLIST_SIMS:%=%:top-finish)

# Checks of the patched top
# Release 1.1's top's early sign-off runs here while the patched top's stages run.
CI_CHECKS_eco-checks = netlist-eco:synth-eco equiv-eco-synth:synth-eco signoff-early-top:top-finish \
    signoff-early-eco:eco-scan_stitch signoff-placed-eco:eco-scan_stitch floorplan-check-eco:eco-scan_stitch \
    route-check-eco:eco-eco equiv-eco:eco-finish cell-mix-eco:eco-finish routed-check-eco:eco-finish \
    flat-timing-ss-eco:eco-finish flat-timing-ff-eco:eco-finish $(ECO_NETLIST_SIMS:%=%:eco-finish) \
    spare-check-eco:eco-spares scan-enable-ss-flat:eco-finish scan-enable-ff-flat:eco-finish

chain = $(foreach stage,$(filter-out floorplan,$(STAGES)),$(1)-$(stage):$(1)-$(PRIOR_$(stage)))

CI_STATUS := $(BUILD)/ci/status

.PHONY: ci-lane
ci-lane:
	@mkdir -p $(CI_STATUS)
	@passed=0; failed=0; \
	trap 'echo "$$passed $$((failed + 1))" > $(BUILD)/ci/$(CI_NAME).counts' EXIT; \
	for entry in $(CI_LIST); do \
	    check=$${entry%%:*}; need=$${entry#*:}; [ "$$need" = "$$entry" ] && need=""; \
	    log=$(BUILD)/ci/$$check.log; \
	    if [ -n "$$need" ] && [ ! -f $(CI_STATUS)/$$need ]; then \
	        echo "check $$check: waiting for $$need"; \
	        until [ -f $(CI_STATUS)/$$need ]; do \
	            ended=$$(find $(BUILD)/ci -maxdepth 1 -name '*.counts' | wc -l); \
	            [ $$ended -ge $$(( $(words $(CI_LANES)) - 1 )) ] && [ ! -f $(CI_STATUS)/$$need ] && break; \
	            sleep 10; \
	        done; \
	    fi; \
	    if [ -n "$$need" ] && [ "$$(cat $(CI_STATUS)/$$need 2> /dev/null)" != passed ]; then \
	        echo "check $$check: failed, not run because $$need $$([ -f $(CI_STATUS)/$$need ] && echo failed || echo never ran)"; \
	        failed=$$((failed + 1)); echo failed > $(CI_STATUS)/$$check; continue; \
	    fi; \
	    echo "check $$check: running"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	        echo "check $$check: passed in $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
	        echo passed > $(CI_STATUS)/$$check; \
	    else \
	        echo "check $$check: failed in $$((SECONDS - start)) s, last lines of $$log:"; \
	        tail -n 25 $$log | sed 's/^/    /'; \
	        failed=$$((failed + 1)); echo failed > $(CI_STATUS)/$$check; \
	    fi; \
	done; \
	trap - EXIT; \
	echo "$$passed $$failed" > $(BUILD)/ci/$(CI_NAME).counts

ci:
	@rm -rf $(CI_STATUS) $(CI_LANES:%=$(BUILD)/ci/%.counts)
	@$(foreach lane,$(CI_LANES),\
	$(MAKE) --no-print-directory ci-lane CI_NAME=$(lane) CI_LIST="$(CI_CHECKS_$(lane))" \
	    THREADS=$(if $(filter $(lane),$(CI_FUNCTION_LANES)),4,$(THREADS)) 2>&1 | sed -u 's/^/[$(lane)] /' & \
	) wait
	@for lane in $(CI_LANES); do \
	    test -f $(BUILD)/ci/$$lane.counts || { echo "the $$lane lane wrote no counts"; echo "0 passed, 1 failed"; exit 1; }; \
	done
	@awk '{ passed += $$1; failed += $$2 } END { print passed " passed, " failed " failed"; exit failed != 0 }' \
	    $(CI_LANES:%=$(BUILD)/ci/%.counts)
