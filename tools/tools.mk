# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
SIGNOFF := signoff
STA := sta

# laypnr's own commands and options, which the layout scripts in flow/ reach
# through the procedures of this file (sourced by flow/common/load.tcl).
export PNR_STEPS_TCL := $(ROOT)/tools/pnr_steps.tcl

SYNTH_THREADS := 8
EQUIV_THREADS := 8

# KIT
# The flow scripts' platform folder, where the environment does not name it.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

MACROS := fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Flops come from RVT alone, and LVT and SLVT add data cells. The first file
# sets the time unit (ps), so the SRAMs (ns) come last.
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
corner_libs = $(call vt_libs,RVT,$(1)) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
              $(call vt_libs,LVT,$(1)) $(call vt_libs,SLVT,$(1)) $(MACRO_LIBS)

LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Scan has no twin for the Q flops, and scan flops come in after the
# floorplan. Synthesis infers clock gates of the smallest ICG alone, so the
# larger ones stay barred. The xp and x1p cells are left out, as in the stock
# platform.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  *x1p*_ASAP7* *xp*_ASAP7*

# GDS
# KLayout streams a level's DEF and merges in the cells' GDS and its blocks'
# GDS: $(1) the DEF, $(2) the GDS, $(3) the blocks' LEF, $(4) the blocks as
# NAME=GDS, $(5) the log.
PYTHON_EXE ?= python3
merge_gds = $(PYTHON_EXE) flow/common/merge_gds.py $(1) $(2) --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(3) --cells $(CELL_GDS) $(foreach block,$(4),--block $(block)) \
  > $(5) 2>&1 && tail -1 $(5) || { tail -1 $(5); rm -f $(2); false; }

# NETLISTS
SYNTH_DIR := $(BUILD)/synth
LANE_NETLIST := $(SYNTH_DIR)/sgw_lane.v
SGW_NETLIST := $(SYNTH_DIR)/sgw.v
