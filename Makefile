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
# Each level goes by a short name in targets: tile is rtu_tile, top is rtu.
DESIGN_tile := rtu_tile
DESIGN_top := rtu
RESETS_tile := rst_n
RESETS_top := rst_n ring_rst_n

# Tile views for the top
# The tile's finish stage writes its abstract and a timing view for each corner under these names.
TILE_LEF := $(BUILD)/rtu_tile/rtu_tile.lef
TILE_LIBS := $(BUILD)/rtu_tile/rtu_tile_ss.lib $(BUILD)/rtu_tile/rtu_tile_tt.lib $(BUILD)/rtu_tile/rtu_tile_ff.lib
TILE_VIEWS := $(TILE_LEF) $(TILE_LIBS)

# Sources of a level, from its design file
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
    $(DESIGNS)/$(1).json $(2) 2>/dev/null)

FLOW_SHARED = $(filter-out $(STAGES:%=flow/%.tcl) flow/abstract.tcl %.rst,$(shell find flow -type f 2>/dev/null | sort))
# The finish stage also writes the block views, and merges the stream with its own script
STAGE_INPUTS_finish := flow/abstract.tcl scripts/gds_merge.py
CONSTRAINTS = $(wildcard constraints/*.sdc)

# Content stamps
# A stamp holds the sha256 of a step's inputs and settings and is rewritten only when they change, so that a step
# reruns when content changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@for input in $(1); do test -e $$input || { echo "$@: missing input $$input"; exit 1; }; done
	@{ sha256sum $(1); printf '%s\n' "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth-tile synth-top tile top bench unit views view-check signoff ci help
all: top

help:
	@echo "make synth-tile, synth-top            synthesis of each level"
	@echo "make tile-STAGE, top-STAGE            a layout stage: $(STAGES)"
	@echo "make bench, unit                       simulation benches and unit checks"
	@echo "make signoff-early-tile, -top          constraints and taps on the placed layout"
	@echo "make views                             hand-off views of both levels in build/views"
	@echo "make view-check                        the views against the routed layouts"
	@echo "make fairness-check                    the arbiter's worst grant wait in the stress runs (bound 48)"
	@echo "make signoff                           sign-off of record: build, sign off and own checks"
	@echo "make ci                                all that CI runs"

# Synthesis
# $(1) is the short name of the level, $(2) its top module.
define synth_rules
$(BUILD)/synth/$(2)/inputs.sha256: FORCE
	$$(call stamp,$(DESIGNS)/$(2).json $$(call design_list,$(2),files) $$(filter-out %_flow.sdc,$$(CONSTRAINTS)) tools/synth.tcl tools/tools.mk \
	    $$(MACRO_LIBS_$(1)),$$(SLOW_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_LEAK_PRICE) $$(SYNTH_EFFORT))

$(BUILD)/$(2)/synth.v: $(BUILD)/synth/$(2)/inputs.sha256
	@test -n "$$(call design_list,$(2),files)" || { echo "$(DESIGNS)/$(2).json lists no files"; exit 1; }
	@mkdir -p $(BUILD)/synth/$(2) $(BUILD)/$(2)
	@echo "synthesis of $(2)"
	SYNTH_TOP=$(2) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(BUILD)/synth/$(2) SYNTH_SDC=constraints/$(2)_func.sdc \
	    SYNTH_FILES="$$(call design_list,$(2),files)" SYNTH_INCLUDES="$$(call design_list,$(2),inc)" \
	    SYNTH_RESETS="$$(RESETS_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_MACRO_LIBS="$$(MACRO_LIBS_$(1))" \
	    $$(SYNTH_RUN) 2>&1 | tee $(BUILD)/synth/$(2)/synth.log

synth-$(1): $(BUILD)/$(2)/synth.v
endef

BLACKBOXES_tile :=
MACRO_LIBS_tile :=
BLACKBOXES_top := rtu_tile
MACRO_LIBS_top = $(SRAM_LIB) $(shell ls $(BUILD)/rtu_tile/rtu_tile_ss.lib 2>/dev/null)

$(eval $(call synth_rules,tile,rtu_tile))
$(eval $(call synth_rules,top,rtu))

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

.PHONY: netlist-tile netlist-top
netlist-tile: $(BUILD)/rtu_tile/synth.v
	$(call netlist_figures,$<,rtu_tile)

netlist-top: $(BUILD)/rtu/synth.v
	$(call netlist_figures,$<,rtu)

# Equivalence of each netlist with the RTL
# $(1) is the short name, $(2) the target, $(3) the netlist's stage and $(4) the scan outputs to leave out. The
# final netlist's stitched chains drive scan_out, which the RTL ties low, so those ports leave both sides of its proof.
define equiv_rule
.PHONY: $(2)
$(2): $(BUILD)/$(DESIGN_$(1))/$(3)
	EQUIV_TOP=$(DESIGN_$(1)) EQUIV_NETLIST=$(BUILD)/$(DESIGN_$(1))/$(basename $(3)).v \
	    EQUIV_STAGES=$(BUILD)/synth/$(DESIGN_$(1))/stages EQUIV_DIR=$(BUILD)/equiv/$(2) \
	    EQUIV_FILES="$$(call design_list,$(DESIGN_$(1)),files)" \
	    EQUIV_LIBS="$$(SLOW_LIBS) $$(MACRO_LIBS_$(1))" EQUIV_CLOCKS="$$(CLOCKS_$(1))" \
	    EQUIV_BLACKBOXES="$$(BLACKBOXES_$(1))" EQUIV_SCAN_OUTPUTS="$(4)" EQUIV_THREADS=$$(THREADS) $$(EQUIV_RUN)
endef

$(eval $(call equiv_rule,tile,equiv-tile,synth.v,))
$(eval $(call equiv_rule,top,equiv-top,synth.v,))
$(eval $(call equiv_rule,tile,equiv-final-tile,finish.odb,scan_out))
$(eval $(call equiv_rule,top,equiv-final-top,finish.odb,scan_out))

CLOCKS_tile := clk
CLOCKS_top := clk ring_clk

# Layout stages
# Each stage restarts from the database of the stage before. $(1) is the short name, $(2) the design, $(3) the
# stage and $(4) the file it starts from. The top's stages need the tile's views first, so that the top's netlist
# is built against the tile's timing view.
define stage_rules
$(BUILD)/$(2)/$(3).sha256: $$(EXTRA_INPUTS_$(1)) $(4) FORCE
	$$(call stamp,$(4) flow/$(3).tcl $$(STAGE_INPUTS_$(3)) $$(FLOW_SHARED) $$(CONSTRAINTS) tools/tools.mk $$(EXTRA_INPUTS_$(1)),$$(THREADS))

$(BUILD)/$(2)/$(3).odb: $(BUILD)/$(2)/$(3).sha256
	@test -f flow/$(3).tcl || { echo "flow/$(3).tcl is missing"; exit 1; }
	@mkdir -p $(BUILD)/$(2)/logs
	@echo "$(2): $(3)"
	DESIGN=$(2) BUILD_DIR=$(BUILD)/$(2) PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=constraints/$(2)_flow.sdc \
	    $$(PNR) -log $(BUILD)/$(2)/logs/$(3).log flow/$(3).tcl
	@test -f $$@ || { echo "flow/$(3).tcl wrote no $$@"; exit 1; }

.PHONY: $(1)-$(3)
$(1)-$(3): $(BUILD)/$(2)/$(3).odb
endef

EXTRA_INPUTS_tile :=
EXTRA_INPUTS_top = $(TILE_VIEWS)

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

$(TILE_VIEWS): $(BUILD)/rtu_tile/finish.odb
	@test -f $@ || { echo "the tile's finish stage wrote no $@"; exit 1; }

tile: tile-finish
top: top-finish

# Databases as DEF
$(BUILD)/%.def: $(BUILD)/%.odb
	DB_IN=$< DEF_OUT=$@ $(PNR_DEF)

# Early sign-off
# Constraints and taps of a level on its placed layout, or on its netlist with EARLY_STAGE=synth.
early_database = $(BUILD)/$(1)/$(if $(filter synth,$(EARLY_STAGE)),synth.v,$(EARLY_STAGE).def)

.PHONY: signoff-early-tile signoff-early-top
signoff-early-tile: $(call early_database,rtu_tile)
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_tile.toml --early $< --out $(BUILD)/signoff/rtu_tile.early

signoff-early-top: $(call early_database,rtu)
	$(SIGNOFF) run -j $(THREADS) signoff/rtu.toml --early $< --out $(BUILD)/signoff/rtu.early

# Macros and supplies of the placed layout
.PHONY: signoff-placed-tile signoff-placed-top
signoff-placed-tile: $(BUILD)/rtu_tile/$(EARLY_STAGE).def
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_tile.toml --only macros,grid -D layout=$(EARLY_STAGE) --out $(BUILD)/signoff/rtu_tile.placed

signoff-placed-top: $(BUILD)/rtu/$(EARLY_STAGE).def
	$(SIGNOFF) run -j $(THREADS) signoff/rtu.toml --only macros,grid -D layout=$(EARLY_STAGE) --out $(BUILD)/signoff/rtu.placed

# Floorplan and scan targets of the placed layout
.PHONY: floorplan-check-tile floorplan-check-top
floorplan-check-tile: $(BUILD)/rtu_tile/$(EARLY_STAGE).def
	DESIGN=rtu_tile BUILD_DIR=$(BUILD)/rtu_tile openroad -exit -no_splash scripts/floorplan_check.tcl

floorplan-check-top: $(BUILD)/rtu/$(EARLY_STAGE).def
	DESIGN=rtu BUILD_DIR=$(BUILD)/rtu openroad -exit -no_splash scripts/floorplan_check.tcl

# Routed layout against the pending list
.PHONY: route-check-tile route-check-top
route-check-tile: $(BUILD)/rtu_tile/eco.odb
	python3 scripts/route_check.py rtu_tile $(BUILD)/rtu_tile/reports eco signoff/pending

route-check-top: $(BUILD)/rtu/eco.odb
	python3 scripts/route_check.py rtu $(BUILD)/rtu/reports eco signoff/pending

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

# Configuration, lock, design and bench
.PHONY: validate-tile validate-top function-tile function-top
validate-tile:
	$(SIGNOFF) validate signoff/rtu_tile.toml

validate-top:
	$(SIGNOFF) validate signoff/rtu.toml

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-tile:
	$(SIGNOFF) run -j $(THREADS) signoff/rtu_tile.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/rtu_tile.function

function-top:
	$(SIGNOFF) run -j $(THREADS) signoff/rtu.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/rtu.function

# Hand-off views
# Each level's views come from its final routed database: the stream, netlists and parasitics of the finish stage,
# an abstract and a timing view for each corner, each corner in a session of its own, the constraints of each mode
# and the scan chains. $(1) is the short name, $(2) the design and $(3) what views.py needs besides. The tile's
# abstract and timing views must be those that the top was built with.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/abstract.tcl flow/common.tcl scripts/views.tcl scripts/views.py

define view_rules
$(VIEWS)/$(2)/MANIFEST: $(BUILD)/$(2)/finish.odb $(BUILD)/$(2)/finish.def $(VIEW_SCRIPTS) $$(CONSTRAINTS) flow/settings/$(2).tcl
	@rm -rf $(VIEWS)/$(2)
	@mkdir -p $(VIEWS)/$(2)/logs
	$(foreach corner,$(VIEW_CORNERS),@echo "$(2): abstract and timing view at $(corner)"
	@DESIGN=$(2) BUILD_DIR=$(BUILD)/$(2) PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=constraints/$(2)_flow.sdc \
	    ABSTRACT_SOURCE=finish ABSTRACT_CORNER=$(corner) ABSTRACT_DIR=$(VIEWS)/$(2) \
	    $$(PNR) -log $(VIEWS)/$(2)/logs/abstract_$(corner).log flow/abstract.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS)/$(2)/logs/abstract_$(corner).log; exit 1; }
	)
	$(foreach mode,$(VIEW_MODES),@echo "$(2): $(mode) constraints"
	@DESIGN=$(2) BUILD_DIR=$(BUILD)/$(2) PLATFORM_DIR=$$(PLATFORM_DIR) MODE=$(mode) OUT=$(VIEWS)/$(2)/$(2)_$(mode).sdc \
	    $$(PNR) -log $(VIEWS)/$(2)/logs/constraints_$(mode).log scripts/views.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS)/$(2)/logs/constraints_$(mode).log; exit 1; }
	)
	python3 scripts/views.py --design $(2) --build $(BUILD)/$(2) --out $(VIEWS)/$(2) \
	    --rules $$(PLATFORM_DIR)/rcx_patterns.rules $(3)

.PHONY: views-$(1)
views-$(1): $(VIEWS)/$(2)/MANIFEST
endef

$(eval $(call view_rules,tile,rtu_tile,--read-by-parent $(BUILD)/rtu_tile))
$(eval $(call view_rules,top,rtu,--block rtu_tile=$(BUILD)/rtu_tile --empty fakeram_256x64))

views: views-tile views-top

# View check
# Each level's timing views against its routed netlist and parasitics at the same corner, and its abstract
# against its DEF.
VIEW_CHECK := $(BUILD)/view_check

view-check: $(VIEWS)/rtu_tile/MANIFEST $(VIEWS)/rtu/MANIFEST $(BUILD)/rtu_tile/finish.def $(BUILD)/rtu/finish.def
	@rm -rf $(VIEW_CHECK)
	@mkdir -p $(VIEW_CHECK)
	@status=0; \
	for design in rtu_tile rtu; do \
	    for corner in $(VIEW_CORNERS); do \
	        echo "view_check: timing $$design at $$corner on the routed netlist"; \
	        DESIGN=$$design BUILD_DIR=$(BUILD)/$$design PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	            OUT=$(VIEW_CHECK)/$${design}_$$corner.tsv $(PNR) -log $(VIEW_CHECK)/$${design}_$$corner.log \
	            scripts/view_check.tcl > /dev/null || { tail -n 10 $(VIEW_CHECK)/$${design}_$$corner.log; status=1; }; \
	    done; \
	    python3 scripts/view_check.py --design $$design --views $(VIEWS)/$$design --timing $(VIEW_CHECK) \
	        --def $(BUILD)/$$design/finish.def | tee $(VIEW_CHECK)/$$design.rpt || status=1; \
	done; \
	exit $$status

# Whole sign-off
# The sign-off of record. Both levels are built to GDS, the sign-off command runs whole on each (the tile first,
# since the top's levels check reads the tile's run), and then the own checks. Each part runs even if another has
# failed, unless it needs a build that failed; the target fails if any part fails, and a level passes only on
# SIGNOFF PASS. SIGNOFF_ARGS goes to both runs of the command (SIGNOFF_ARGS=--release).
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff/logs
OWN_CHECKS := flat-timing-ss:build-top flat-timing-ff:build-top cell-mix:build-top routed-check:build-top \
    scan-shift-tile:build-tile scan-shift-top:build-top reset-known-tile:build-tile reset-known-top:build-top \
    equiv-final-tile:build-tile equiv-final-top:build-top views:build-top view-check:views fairness-check: \
    gds-cells:build-top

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
	part build-tile "" $(MAKE) --no-print-directory $(BUILD)/rtu_tile/finish.def; \
	part build-top build-tile $(MAKE) --no-print-directory $(BUILD)/rtu/finish.def; \
	part signoff-rtu_tile build-tile sign_off rtu_tile; \
	part signoff-rtu build-top sign_off rtu; \
	passed=0; failed=0; missed=""; \
	for entry in $(OWN_CHECKS); do \
	    check=$${entry%%:*}; \
	    part $$check "$${entry#*:}" $(MAKE) --no-print-directory $$check; \
	    if [[ " $$failures " == *" $$check "* ]]; then failed=$$((failed + 1)); missed="$$missed, $$check"; \
	    else passed=$$((passed + 1)); fi; \
	done; \
	{ \
	    for design in rtu_tile rtu; do \
	        if [ -f $(SIGNOFF_LOGS)/signoff-$$design.log ]; then \
	            tail -n 1 $(SIGNOFF_LOGS)/signoff-$$design.log; \
	        else \
	            echo "$$design: not signed off, its build failed"; \
	        fi; \
	    done; \
	    for build in build-tile build-top; do \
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

unit: $(UNIT_CHECKS)
	@test -n "$(UNIT_CHECKS)" || { echo "no unit checks under tests/unit"; exit 1; }

unit-%: FORCE
	RTU_BUILD=$(abspath $(BUILD))/unit bash tests/unit/$*/run.sh

# Checks that CI runs
# Each check is NAME or NAME:NEEDED, where NEEDED is a check that must have passed first; a check whose need
# failed is counted as failed without running. The function checks and the layout flow run side by side in two
# lanes, the function lane on four threads and the layout lane on THREADS.
CI_FUNCTION_CHECKS = validate-tile validate-top function-tile function-top bench fairness-check $(UNIT_CHECKS)

CI_LAYOUT_CHECKS = synth-tile netlist-tile:synth-tile equiv-tile:synth-tile \
    tile-floorplan:synth-tile $(call chain,tile) \
    signoff-early-tile:tile-$(EARLY_STAGE) signoff-placed-tile:tile-$(EARLY_STAGE) \
    floorplan-check-tile:tile-$(EARLY_STAGE) route-check-tile:tile-eco \
    synth-top netlist-top:synth-top equiv-top:synth-top \
    top-floorplan:tile-finish $(call chain,top) \
    signoff-early-top:top-$(EARLY_STAGE) signoff-placed-top:top-$(EARLY_STAGE) \
    floorplan-check-top:top-$(EARLY_STAGE) route-check-top:top-eco \
    equiv-final-tile:tile-finish equiv-final-top:top-finish routed-check:top-finish cell-mix:top-finish \
    flat-timing-ss:top-finish flat-timing-ff:top-finish \
    $(NETLIST_SIMS:%=%:top-finish)

chain = $(foreach stage,$(filter-out floorplan,$(STAGES)),$(1)-$(stage):$(1)-$(PRIOR_$(stage)))

.PHONY: ci-lane
ci-lane:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; failures=""; \
	for entry in $(CI_LIST); do \
	    check=$${entry%%:*}; need=$${entry#*:}; [ "$$need" = "$$entry" ] && need=""; \
	    log=$(BUILD)/ci/$$check.log; \
	    if [ -n "$$need" ] && [[ " $$failures " == *" $$need "* ]]; then \
	        echo "check $$check: failed, not run because $$need failed"; \
	        failed=$$((failed + 1)); failures="$$failures $$check"; continue; \
	    fi; \
	    echo "check $$check: running"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	        echo "check $$check: passed in $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
	    else \
	        echo "check $$check: failed in $$((SECONDS - start)) s, last lines of $$log:"; \
	        tail -n 25 $$log | sed 's/^/    /'; \
	        failed=$$((failed + 1)); failures="$$failures $$check"; \
	    fi; \
	done; \
	echo "$$passed $$failed" > $(BUILD)/ci/$(CI_NAME).counts

ci:
	@rm -f $(BUILD)/ci/function.counts $(BUILD)/ci/layout.counts
	@$(MAKE) --no-print-directory ci-lane CI_NAME=function CI_LIST="$(CI_FUNCTION_CHECKS)" THREADS=4 \
	    2>&1 | sed -u 's/^/[function] /' & \
	$(MAKE) --no-print-directory ci-lane CI_NAME=layout CI_LIST="$(CI_LAYOUT_CHECKS)" \
	    2>&1 | sed -u 's/^/[layout] /'; \
	wait
	@for lane in function layout; do \
	    test -f $(BUILD)/ci/$$lane.counts || { echo "the $$lane lane wrote no counts"; echo "0 passed, 1 failed"; exit 1; }; \
	done
	@awk '{ passed += $$1; failed += $$2 } END { print passed " passed, " failed " failed"; exit failed != 0 }' \
	    $(BUILD)/ci/function.counts $(BUILD)/ci/layout.counts
