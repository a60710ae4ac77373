# Tools and their options

THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow corner libraries
# The RVT flops lead, so that the time unit is ps and every flop, tie and clock gate is RVT; logic may take
# any of the three thresholds.
SYNTH_VTS := RVT LVT SLVT
SLOW_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach vt,$(SYNTH_VTS),\
        $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
        $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Fast corner libraries, the same cells at FF
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))

CELL_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef \
    $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib
SRAM_LEF := $(LEF_DIR)/fakeram_256x64.lef

# Barred cells
# The platform's own list (fractional drives), scan flops and larger clock gates (swapped in or instantiated),
# latches, the flops that have no scan twin (DFFHQx4, DFFLQx4, the one with set and clear), and ties that
# are not RVT.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
    DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN* TIE*_ASAP7_75t_L TIE*_ASAP7_75t_SL

# Threshold policy
# Count an SLVT cell 30% larger than its RVT twin for its leakage, which keeps SLVT to the paths that need it;
# make netlist-tile and netlist-top hold each level to at most 28% SLVT cells.
SYNTH_LEAK_PRICE := 0.3
SLVT_SHARE_MAX := 28

SYNTH_EFFORT ?= medium

# Synthesis command: the script reads its settings from the environment
SYNTH_RUN = SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC_DIR=/opt/signoff \
    $(SYNTH) tools/synth.tcl

# Equivalence command: the script reads its settings from the environment
EQUIV_RUN = bash tools/equiv.sh

# Layout database to DEF
PNR_DEF = $(PNR) tools/write_def.tcl
